====
Flow
====

The layout flow takes the synthesized netlist of a block through floorplan, macro and pin placement, taps, the
supply grid, scan insertion, global placement, scan stitching, placement, clock tree synthesis, global route,
detailed route and an ECO stage, each a Tcl script in ``flow/`` that reads the database of the stage before and
saves its own. The technology set-up (``flow/techsetup.py``) writes layers, tracks, routing limits, corners, Vt
libraries and cell lists into ``build/tech`` from the installed ASAP7 kit at build time. Two tables in
``flow/tables`` tune the flow to the block: the layer RC that the estimates use, and the setup margin that each
stage's repair aims past zero. Both are generated files with their own make targets, and the sections below give
how they were made and checked.

Layer RC
========

The estimates of placement and global route take one resistance and one capacitance per micron for each routing
layer and one resistance for each via layer (``set_layer_rc``), and one pair for signal and for clock wires
(``set_wire_rc``). ``flow/tables/layer_rc.tsv`` holds the fitted values beside the platform's, and the technology
set-up writes ``build/tech/rc.tcl`` from it.

The reference is OpenRCX with the kit's rules (``rcx_patterns.rules``), the extraction that sign-off's parasitics
use. OpenRCX runs on the routed DEF with one resistor for each wire or via shape, so that the resistance and the
ground plus coupling capacitance of each resistor belong to the layer of its shape. The fit uses every routed
signal and clock net that has no macro pin.

- The capacitance of a layer is its extracted capacitance over its global-route length, since the estimate
  multiplies the global-route length. The global routes are those that the global-route stage saved with the nets
  (or the ECO stage, for the nets it routed again), which the correlation check reads from the final database.
- The resistance of a layer is its extracted resistance over its detailed wire length. This is the layer's own
  value (within 1% of the platform's on M5 to M7, 32% below it on M2).
- A via layer gets the mean extracted resistance of its vias, about 0.5 ohm against the platform's 8 to 17 ohm.
- M1, V7, V8, M8 and M9 carry no signal wiring and keep the platform's values.
- The wire values for placement are the fitted layer values weighted by the global-route length of each layer,
  over signal nets and over clock nets.

``make layer-rc-save RUN=name`` keeps a routed build's extraction and global routes under ``build/rc_runs``, and
``make layer-rc`` fits the table over the builds kept there. The present table was fitted over builds b5 and b6
. The fit error in the table is the relative RMS error of each net's estimate on a layer, weighted by
the larger of estimate and extraction; it is large (0.4 to 0.8) because the router moves wire between layers when
it details the global routes, so one net's estimate on one layer says little, while the layer totals agree.

How the method was reached is in the run record r12. Capacitance and resistance were first both taken over the
global-route length. That made M5's resistance carry the shortfall of global-route length on M5, where the global
router lays about half the length that the detailed router does. Each refit raised M5's resistance, the router
then put less wire there, and the next build's estimate fell short on M5 again.

Layer use
---------

The estimate is right on a layer only where the global route lays as much wire there as the detailed router. The
global router chooses layers without timing (``flow/groute_layers.tcl``, which every stage that routes globally
sources). With timing it priced each layer by the table in use, whose capacitance on M5 carried the global route's
own shortfall there (0.288 fF/um against the kit's 0.172), so it laid on M7 the vertical wire of long nets that the
detailed router puts on M5, and a refit on those routes made M5 dearer still (r18). Capacity plays no part. With a
quarter held back on every layer, the global route fills at most 37% of what it sees on a layer, and the detailed
router at most 79% of a gcell's tracks in 99 gcells of 100. With timing the detailed router also chose layers by
slack with the table in use: from one global route it laid 26,371 um on M5 with the fitted table and 30,329 um
with the platform's, so its share of M5 and M7 moved with every refit, and in r18 three refits on one placement
had not settled it. It therefore routes without timing too (``route_detailed_untimed`` in ``tools/router.tcl``),
at a cost of about 8 ps of setup slack in r18, which the ECO stage repairs where it is needed. Neither router's
split between layers then depends on the table, and one refit on one calibration build holds for the builds
after it. ``make layer-lengths`` writes the global-route and routed length of each layer and their ratio on the final
database to ``build/flow/checks/layer_lengths.tsv``, and ``make signoff`` runs it.

=====  ======  ======  ======  ======  ======  ======  ==========
       with timing (r18 old)   without (r18 new)
-----  ----------------------  ----------------------  ----------
Layer  global  routed  ratio   global  routed  ratio   adjustment
=====  ======  ======  ======  ======  ======  ======  ==========
M2     41,963  62,428  0.67    46,671  62,589  0.75    0.25
M3     72,965  72,854  1.00    76,080  72,928  1.04    0.25
M4     86,114  78,065  1.10    84,952  78,128  1.09    0.25
M5     12,689  25,804  0.49    21,343  26,371  0.81    0.25
M6     65,006  58,615  1.11    61,822  58,354  1.06    0.25
M7     32,746  20,248  1.62    21,427  19,947  1.07    0.25
=====  ======  ======  ======  ======  ======  ======  ==========

Lengths are in um, from the same clock-tree database. M5 stays short of the routed length (0.73 to 0.81 over the
runs of r18), because the global route keeps the vertical wire of nets of 40 to 160 um on M3 where the detailed
router lifts it to M5. M2 reads low because the global routes leave out the wiring to the pins, which the
estimate adds (0.97 there). The present table was fitted on the global router's old layer choice and fails the
correlation check on r18 new (M5 +53.8%, M7 -38.8%), so it must be refitted on a build of this flow. Three refits
on that placement in r18 brought every layer within 1.0% but M5 (-4.4%) and M7 (+5.1%), with M5 at 0.189 and M7 at
0.146 fF/um, near the kit's values.

RC correlation
==============

``make check-rc-correlation`` holds the global-route estimate to OpenRCX on the final routed block, and ``make
signoff`` runs it. In one router session on the final database the saved global routes are estimated with
``build/tech/rc.tcl``, and the setup slack of every endpoint is taken at SS in the functional mode with
propagated clocks, first on the estimate and then with the OpenRCX SPEF read.

- Capacitance: for each layer, the global-route length on it times its capacitance (the check confirms that these
  add up to what the estimate gives every net), against the OpenRCX capacitance on that layer. The target is 5%.
- Slack: the 500 endpoints with the worst extracted setup slack, each one's slack on the estimate against its
  extracted slack. The target is 25 ps.

The check fails on either target, on a routed net that the SPEF leaves unannotated, and on an input that is
missing or cannot be read. It writes ``build/flow/checks/rc_correlation.rpt``. ``make check-rc-correlation-test``
runs it with ``tests/cases/rc/m4_heavy.tcl`` (M4 capacitance a fifth too high) and passes only if the check fails
on M4.

The check on build b7, the layout that sign-off judged in r13, built on the present table:

=====  ==================  ===============  =================  ======
Layer  global route (um)   estimate (fF)    OpenRCX (fF)       error
=====  ==================  ===============  =================  ======
M2     55,455              10,510.9         10,639.1           -1.2%
M3     73,317              10,503.9         10,376.5           +1.2%
M4     89,229              13,023.2         12,839.2           +1.4%
M5     12,107              3,486.7          3,644.6            -4.3%
M6     69,398              10,093.0         10,088.4           +0.0%
M7     30,547              2,931.9          2,984.4            -1.8%
All                        50,549.7         50,572.2           -0.0%
=====  ==================  ===============  =================  ======

The 500 worst endpoints have 30.9 to 50.2 ps of extracted slack. The estimate differs from extraction by +0.4 ps
on average, and by at most 1.2 ps for half of them, 3.8 ps for nine in ten, 4.8 ps at the 99th percentile and 9.4
ps at the worst. Both targets are met.

M5 is the weak layer. The global router lays 47 to 61% of the M5 length that the detailed router does, and that
share moved by up to 10% from one build to the next, so the estimate on M5 missed 5% on four of the five builds
checked from b2 to b6 (r12). On b7 it is 4.3% short, within the target by 0.7 point; a rebuild that changes the
placement can miss it again.

Stage margins
=============

Each stage times the block with its own estimate of wires and clocks, so a repair that stops at zero slack can
leave endpoints that fail once the block is routed and extracted. The setup margin of a stage is the slack that
its repair leaves beyond zero. ``flow/tables/stage_margins.tsv`` gives it for synthesis, placement, clock tree and
global route. Synthesis aims at that much less than the period of the clock that the macros share; the other
stages give it to ``repair_timing -setup_margin``. The ECO stage keeps a margin of 2 ps of its own.

Every stage writes the setup slack of each endpoint at SS in the functional mode: synthesis from its own
estimate, placement on the placement estimate with ideal clocks, clock tree with propagated clocks, and global
route on the global-route estimate, each after its repair. The reference is the slack on OpenRCX extraction of the
final layout, from the correlation check. The drift of an endpoint at a stage is its slack there minus its
extracted slack, so a positive drift means that the stage was optimistic.

The margin of a stage is its largest drift over the endpoints that end within 50 ps of failing (about a twentieth
of the period), over every build kept, rounded up to a whole picosecond. Endpoints further out are seldom
repaired, and their drift says little about a critical path. The largest drift is taken, not a percentile,
because the target asks that every endpoint which meets the clock-tree margin also meets timing at sign-off. A
stage that is pessimistic gets no negative margin.

``make margins-save RUN=name`` keeps a build's endpoint slacks under ``build/drift``, and ``make stage-margins``
fits the table over the builds named in ``MARGIN_RUNS``. ``make check-stage-margins`` counts, for each stage, the
endpoints that meet the stage's margin there but fail at extracted sign-off. It fails when the clock-tree stage
has any, when an endpoint that fails at sign-off was not timed after the tree, and on a missing or unreadable
report. ``make check-stage-margins-test`` shows it failing on hand-made reports under ``tests/cases/margins``.

The present table was fitted over builds b0, b1 and b2, the builds made before the flow took its margins from
the table (then 0, 10, 10 and 5 ps), with 3,901 endpoints in the window. Builds b3 to b7 were then made on it.

============  ======  ==============  ===============  ===============  ================================================
Stage         Margin  Drift, median   99th percentile  Largest          Endpoint with the largest drift
============  ======  ==============  ===============  ===============  ================================================
synthesis     44 ps   -67.5 ps        -21.5 ps         43.5 ps (b0)     ``s_axis_tready``
placement     66 ps   6.3 ps          33.7 ps          66.0 ps (b2)     ``u_in_stream.index_end[3][7]``
clock tree    38 ps   -5.3 ps         19.6 ps          37.9 ps (b2)     ``u_in_stream.index_end[3][7]``
global route  28 ps   -6.9 ps         4.0 ps           27.3 ps (b0)     ``u_index_decoder.queue_read[3]``
============  ======  ==============  ===============  ===============  ================================================

Synthesis is pessimistic at most endpoints, by about 70 ps at the median, since the later stages repair what it
leaves. Its margin comes from a single endpoint of b0, the
old combinational ``s_axis_tready``. With that margin synthesis judged the clock out of reach and aimed at what
it could reach, yet every later stage of b3 to b7 had more slack than before (r12).

On the builds made with the table, no endpoint fails at extracted sign-off, so the check passes on each of them:
b4 to b7 have 29.6, 26.9, 28.5 and 30.9 ps of worst extracted slack. Of the endpoints in their windows, one in
b5 (of 1,109) drifted past the placement margin and one past the clock-tree margin; none did in b4, b6 or b7. The
check cannot fail on a build that meets timing at sign-off, so its result on these builds only shows that the
margins left no endpoint short.

Taking the flow to a new block
==============================

The stage scripts in ``flow/`` name no object of ``pqd``. Each stage reads the block's settings from
``block/block.tcl`` and sources the block's own design scripts from ``block/`` where the layout is the block's
choice. A new block brings its own ``block/`` folder, constraints, ``design.json`` and sign-off configuration,
and takes the rest as it is.

``block/block.tcl`` holds only ``set`` commands, because the Makefile reads it with ``tclsh`` as well.

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
     - ``pqd``
   * - ``block_design``
     - top module, and the name of the netlist and of every hand-off file
     - ``pqd``
   * - ``block_mode``, ``block_sdc``
     - functional mode, in which the repairs close setup, and its SDC
     - ``func``, ``constraints/pqd_func.sdc``
   * - ``block_hold_modes``
     - further modes and their SDC, timed for hold beside the functional one
     - ``shift constraints/pqd_shift.sdc``
   * - ``block_macro_clock``
     - clock port whose register tree the macros join; synthesis takes its margin off this clock's period
     - ``core_clk``
   * - ``block_reset_ports``
     - raw resets, the only inputs that may reach an output in the functional mode
     - ``core_rst_n apb_rst_n``
   * - ``block_scan_enable``, ``block_test_controls``
     - scan enable, and the ports held by case analysis in the functional mode and freed for repair
     - ``scan_en``, ``scan_en scan_mode``
   * - ``block_scan_chains``, ``block_scan_in``, ``block_scan_out``
     - chains on each clock port in chain order, and the scan port buses
     - ``core_clk 8 apb_clk 1``, ``scan_in``, ``scan_out``
   * - ``block_scan_exclude``, ``block_sync_first``
     - flip-flops kept out of the chains, and synchronizer first stages, which must not end a chain
     - the reset synchronizers, ``*stage_first*``
   * - ``block_black_boxes``
     - macros that the kit ships without a layout
     - ``fakeram_256x64 fakeregfile_128x64``

The block's design scripts are sourced by the stage of the same name after it has read its database:
``block/floorplan.tcl`` (the outline), ``block/macros.tcl`` (macro placement), ``block/pins.tcl`` (pin
constraints and ``place_pins``), ``block/pdn.tcl`` (supply connections and grid definitions) and, where needed,
``block/route.tcl`` (keep-outs before detailed routing, such as those at the page buffers' pins).

The block also supplies its RTL list and top in ``design.json``, an SDC for each mode and ``signoff/NAME.toml``.
The functional SDC holds the test controls at 0 by case analysis, and its port budgets count from the mean clock
arrival through the sign-off helper, so that they follow the tree when the stages read the SDC again after it is
built. The scan ports stand in the RTL, one bit for each chain, with the outputs tied off, since the stitch
stage rewires them. The synthesis script and the equivalence job in ``tools/`` name the design's scan outputs and
the clocks, and are adapted with the block, as are the project's checks in ``scripts/`` and ``tests/``, which know
this block's ports and registers.

The block takes the stage scripts, the Makefile and ``flow/backend.mk``, the technology set-up and the cell lists
in ``flow/cells/`` as they are. The flow assumes ASAP7's plain flip-flops ``DFFHQN`` with the scan twins ``SDFH``,
the supplies ``VDD`` and ``VSS``, and the slow and fast corners for hold. The thread count stays at 8, because
the repairs give exactly the same layout only at a fixed thread count. The layer RC and stage margin tables are
read as they are, but both were fitted on ``pqd``: a new block should be built once and have both refitted on its
own builds, since the share of wire that the router moves between layers, and the drift of a stage, follow the
block's wire lengths and tree depth.
