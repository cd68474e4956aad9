====
Flow
====

The layout flow takes the synthesized netlist of a block through floorplan, macro and pin placement, taps, the
supply grid, scan insertion, spare cells, global placement, scan stitching, placement, clock tree synthesis, global
route, detailed route, an ECO stage and a timing ECO on sign-off's own extraction, each a Tcl script in ``flow/``
that reads the database of the stage before and saves its own. The technology set-up (``flow/techsetup.py``) writes layers, tracks, routing limits, corners, Vt
libraries and cell lists into the level's ``build/LEVEL/tech`` from the installed ASAP7 kit at build time. Two
tables in the block's tables folder (``blocks/pqd/tables`` for ``pqd``) tune the flow to the block: the layer RC
that the estimates use, and the setup margin that each stage's repair aims past zero. Both are generated files with
their own make targets, and the sections below give how they were made and checked.

Functional ECO on a released layout
===================================

A level's layout can be a change of the RTL made on a layout that was released, so that the placement, the clock
tree and the figures that rest on them stay as they were signed off. Release 5.2 is made so on both levels: release
5.1's change of the RTL (EVENTS.PAGE_DONE and PAGES_DONE from the gather lanes' page-end pulse) on ``pqd``'s release
4.1 layout and on ``pqd_tall``'s release 5.0 layout. Laid out anew (release 5.1, r65), the same RTL had moved
``pqd``'s M5 beyond its layer RC table and its length-ratio reference, which were fitted on release 4.1's
placement, and the clock tree builder, which moves a gate's branch by a whole buffer level on small placement
changes, had moved the clock gates' balance, their early clocks and the skew on both levels.

The block's settings name the commit that builds the released layout, the md5 of its final DEF and the change
(Taking the flow to a new block, Settings). make then:

- builds that commit in a worktree of its own, ``build/LEVEL/base/src``, through its GDS at 8 threads and seed 1,
  the settings that the release was built at, and fails unless its final DEF has the md5 given. Commit 0f402b2
  builds both released layouts byte for byte (``pqd`` 70444c73..., ``pqd_tall`` 35d25ab2...);
- runs the change, ``eco/NAME/edit.tcl``, on that routed database. It writes ``build/LEVEL/flow/final.odb`` and
  ``final.def``, from which the GDS, the hand-off views, sign-off and the project's checks go on as for any
  layout. The head's synthesis of the RTL is sign-off's ``files.synth``, which its equivalence check compares
  with the final netlist;
- takes the released layout's own stage files for the checks that read a stage before the final layout: the
  trial tree's early clocks of the clock gates (``make check-gate-latency``), the stage endpoint tables and the
  synthesis endpoint table of the stage margins (``make check-stage-margins``), and the global-route database of
  the layer-length check's bad input;
- runs the floorplan check on the final layout (``make check-floorplan-final``), the X-check and the scan check
  on the synthesized and the routed netlists (``make checks-routed``), and holds the change to the layers that it
  may touch: the supply nets' wiring as released, and every net wired anew on M2 to M7 and V1 to V6 alone
  (``make base-eco-layers``, ``eco/check_layers.py``), a check that must fail on a copy of the final layout with
  an M1 wire and a V7 via on the change's two nets and a supply wire moved (``make base-eco-layers-test``);
- has the equivalence checker prove the routed netlist equal to the head's RTL, scan held off, with the head's
  synthesis as its guide (``make equivalence-final``), a proof that must fail on the routed netlist with the
  change's moves undone and name the read data or the interrupt among its suspects (``make
  equivalence-final-bad``, ``tests/cases/eco/undo_moves.py``). It does so on ``pqd``; on ``pqd_tall`` the same
  run ends inconclusive when its 300 s budget runs out, naming no suspect, so the change's settings
  (``eco/page_done/settings.txt``) hold that bad input to ``pqd``.

Sign-off's configuration of each level holds its layout frozen to the released one (ports, pins and their order,
outline, placement, base layers, clock tree, and the wires of M8 and M9), with goals on the cells added, removed,
resized and moved and the nets routed again. The continuous integration runs the head's stages through global
placement, as before; the change needs the released layout routed, which is left to ``make signoff``.

The change of release 5.2 (``eco/page_done/edit.tcl``)
------------------------------------------------------

Null alignment's page-done register (``u_null_align.ev_page_done``) and gather lane 0's page-end register
(``u_lane[0].u_gather.page_done``) are scan flip-flops with an inverting output. Every load of the first's output
but the next flip-flop of its scan chain moves to the second's output, in the same polarity: on both levels an
inverter and an OR3 of the core registers, which start EVENTS.PAGE_DONE and PAGES_DONE's increment. The released
register stays where it stands, clocked and on its chain, and drives nothing else; sign-off's equivalence, RTL
and structure checks pass with it, the RTL check pairing every register of the RTL. Two nets are routed again,
priced by the kit's figures as in the route stage.

The lane register lies 75 to 90 um from those loads. On the router's extraction with the kit's via resistances
the moved paths read +91.9 ps of setup at SS on ``pqd`` (its lane register is an x2 flip-flop) and -16.1 ps on
``pqd_tall``, whose x1 register drove the wire with a slew of 180 ps. A free spare buffer beside the register
made both worse (+48.5 and -19.6 ps), since the spare is an LVT x2 buffer and the register's own delay stayed.
Where the moved paths keep less than 10 ps of setup at SS, the script therefore gives the lane register the SLVT
flavor of its own master, with the same pins and outline: ``pqd_tall``'s then reads +59.2 ps, and ``pqd``'s keeps
its master. The swap is the one resized cell of ``pqd_tall`` and changes its base layers at that cell only (its
threshold implant), which its sign-off configuration excepts.

Timing ECO on sign-off's extraction
===================================

The ECO stage (``flow/eco.tcl``) times the routed wires on OpenRCX's extraction with the layer RC table's via
resistances, which were fitted to the estimates, 0.4 to 0.6 ohm a cut against the kit's 17.2. On ``pqd``'s first
build of release 5.1 (r64) it read +3.0 ps of setup and +5.4 ps of hold where sign-off read -2.3 ps (one endpoint,
``u_in_stream.port_read`` to ``pages_in_flight[7]``) and -4.3 ps (three scan inputs of ``u_in_stream.index_end``).
The timing ECO (``flow/fix.tcl``, stage ``fix``) therefore has sign-off extract the ECO stage's layout (``signoff
run --only parasitics``, into ``build/LEVEL/signoff/fix``) and times it on that SPEF of each corner, in both modes.
Where setup at SS or hold at FF misses 3 ps there, it sizes, swaps and buffers cells where they stand, with the
other cells locked and the clock tree untouched, pads hold, and routes only the nets that the edits touch; where
nothing misses, the ECO stage's layout stands byte for byte. On r64's database it read -2.8 ps and -4.3 ps, swapped
one cell's Vt and added 18 hold buffers, and sign-off's slack and electrical checks then read +5.4 ps and +2.8 ps.
The stage makes no setup repair in an open build (``OPEN_FROM``).

Layer RC
========

The estimates of placement and global route take one resistance and one capacitance per micron for each routing
layer and one resistance for each via layer (``set_layer_rc``), and one pair for signal and for clock wires
(``set_wire_rc``). The block's ``tables/layer_rc.tsv`` holds the fitted values beside the platform's, and the
technology set-up writes ``build/LEVEL/tech/rc.tcl`` from it.

The reference is OpenRCX with the kit's rules (``rcx_patterns.rules``), the extraction that sign-off's parasitics
use. OpenRCX runs on the routed DEF with one resistor for each wire or via shape, so that the resistance and the
ground plus coupling capacitance of each resistor belong to the layer of its shape. The capacitance fit uses
every routed signal and clock net, as the correlation check does, and the resistance fit leaves out the nets on
macro pins, whose pin shapes are far from a routed wire. The nets on macro pins carry a third of M7's capacitance
on a sixth of its global-route length, and a fit without them fell 6% to 10% short on M7 (r23, r24).

- The capacitance of a layer is its extracted capacitance over its global-route length, since the estimate
  multiplies the global-route length. The global routes are those that the global-route stage saved with the nets
  (or the ECO stage, for the nets it routed again), which the correlation check reads from the final database.
- The resistance of a layer is its extracted resistance over its detailed wire length. This is the layer's own
  value (within 1% of the platform's on M5 to M7, 32% below it on M2).
- A via layer gets the mean extracted resistance of its vias, about 0.5 ohm against the platform's 8 to 17 ohm.
- M1, V7, V8, M8 and M9 carry no signal wiring and keep the platform's values.
- The wire values for placement are the fitted layer values weighted by the global-route length of each layer,
  over signal nets and over clock nets.

``make layer-rc-save RUN=name`` keeps a routed build's extraction and global routes under ``build/LEVEL/rc_runs``, and
``make layer-rc`` fits the table over the builds kept there. The present table was fitted over builds r41-s2 to
r41-s4, three placements of the release 4.0 flow (placement seeds 2 to 4) made on the stage margins that release 4.0
adopts, and is frozen; the ratio reference of ``make check-layer-ratios`` is the mean of the same three builds
(``make layer-ratios-mean``), so that the table, the reference and the margins rest on one population, and the
release build (seed 1) is none of them (r41 record). On the refitted table every layer of the three builds is
within 2.4% of OpenRCX and within 2.1% of the reference ratio; the 500 worst endpoints agree within 25 ps on two of
them and miss on r41-s2 by two endpoints of the index decoder's queue (31.1 ps). Release 3.0's table was fitted
the same way over r32-s1 to r32-s3 (r31 record). Release 2.0's table was
fitted on one calibration build, r27, whose ratio was the reference, and M5 then moved 3.5% from it on the next
placement. ``make layer-rc-save`` keeps each build's layer lengths with its extraction, since a refitted table
changes the technology set-up and every stage is then built again.
The fit error in the table is the relative RMS error of each net's estimate on a layer, weighted by the larger of
estimate and extraction; it is large (0.4 to 0.8) because the router moves wire between layers when it details
the global routes, so one net's estimate on one layer says little, while the layer totals agree.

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
detailed router puts on M5, and a refit on those routes made M5 dearer still (r18a). Capacity plays no part. With a
quarter held back on every layer, the global route fills at most 37% of what it sees on a layer, and the detailed
router at most 79% of a gcell's tracks in 99 gcells of 100. With timing the detailed router also chose layers by
slack with the table in use: from one global route it laid 26,371 um on M5 with the fitted table and 30,329 um
with the platform's, so its share of M5 and M7 moved with every refit, and in r18a three refits on one placement
had not settled it. It therefore routes without timing too (``route_detailed_untimed`` in ``tools/router.tcl``),
at a cost of about 8 ps of setup slack in r18a, which the ECO stage repairs where it is needed. Without timing the
detailed router still prices layers and vias by the RC in force: from r26's global routes it laid 12,874 um on M7
under r23's fit, 13,687 um under r20's table and 12,365 um under the kit's values, while the global route was the
same, to the micron, under both tables (r27 record). A refit after a calibration build therefore moved the routed
split that it was fitted on, which is what M7 missed on r25 and r26. The route stage and the ECO's reroute now run
the detailed router under the kit's RC (``build/LEVEL/tech/rc_kit.tcl``, which the technology set-up writes from the
platform's values) and load the fitted table again for timing, so neither router's split depends on the fitted
table. ``make layer-lengths`` writes the global-route and routed length of each layer and their ratio on the final
database to ``build/LEVEL/flow/checks/layer_lengths.tsv``, and ``make signoff`` runs it.

=====  ======  ======  ======  ======  ======  ======  ==========
       with timing (r18a old)   without (r18a new)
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

Lengths are in um, from the same clock-tree database. Without timing M5 still stayed short of the routed length
(0.73 to 0.81 over the runs of r18a), because the global route kept the vertical wire of nets of 40 to 160 um on
M3 and M7 where the detailed router lays it on M5. No layer is near full, so an adjustment moves wire only where it
leaves a layer fewer tracks than the global router would use. M3 and M7 therefore keep less capacity (0.45 and
0.75), which moves that wire to M5, and the horizontal layers keep a quarter back (r22 record). The detailed
router's split does not follow the global route's: with M7 at 0.75 it laid 13,137 um on M7 and 29,936 um on M5
from r22's clock-tree database, as with 0.25. M2 reads low because the global routes leave out the wiring to the
pins, which the estimate adds.

=====  ==========  ======  ======  ======  =====
Layer  adjustment  global  routed  ratio   r28
=====  ==========  ======  ======  ======  =====
M2     0.25        50,350  63,227  0.796   0.805
M3     0.45        78,993  80,057  0.987   0.998
M4     0.25        90,042  85,300  1.056   1.052
M5     0.25        29,584  32,383  0.914   0.882
M6     0.25        64,428  60,216  1.070   1.064
M7     0.75        16,332  12,365  1.321   1.341
=====  ==========  ======  ======  ======  =====

The lengths are those of calibration build r27 in um, and the last column gives release 2.0's build r28. M3 to M6
are within 10% of the routed length. M2 is not, for the pin wiring, and M7 is not: its global route stays 1.32 to
1.34 times the routed length, since the adjustment moves its wire in steps of whole tracks (0.8 leaves half of
0.75's wire, r22 record).

The table was refitted on calibration build r20, with 0.25 on every layer, then on r23 with the present
adjustments, and then on r27 with the detailed route under the kit's RC (r20, r22 and r27 records). Each build
after the calibration must keep every layer's ratio of global-route to detailed-route length within 3% of the
calibration build's ratio (the block's ``tables/layer_ratios.tsv``): on a layer where the ratio moves by more, the
fitted capacitance no longer holds the 5% correlation. ``make check-layer-ratios`` checks it on the final database, and
``make check-layer-ratios-test`` shows it failing on the calibration lengths with M5's global route 5% shorter;
``make signoff`` runs both. On r28 M7 holds it (+1.5%) and passes its correlation (+1.6%), but M5's ratio moved
by -3.5%: its global route fell 4.1% while its routed length fell 0.6%, and the RC correlation still passes on
M5 at -3.9%. The global route's share of M5 and M7 moves by about 3% between builds whose placements differ (r27
record), which leaves little room under the 3% limit; M5's ratio stays open (r28 record).

Detailed route on the global route's layers
-------------------------------------------

Without timing the detailed router keeps a net to its guides' layers only when the net is routed first; every
other net is laid by the router's own wire and via costs. On release 4.0's flow it therefore brought the long
vertical runs that the global route put on M7 in the standard-cell rows and over the macros down to M5, and lifted
other nets from M3 and M4 to M7, while in the channels between the macros, where M5 is full of the macros' pin
nets, it followed the global route. About 1,400 nets lost their M7 wire and 700 gained some, and which ones
depended on the placement: M7's routed length moved by 5.6% about its mean over five placements of release 4.0's
flow while its global route stayed within 1% (r45 record, ``make net-layers``).

The route stage (``flow/route.tcl``) now routes every net first, on its guides' layers, and holds the nets whose
guides stay below M7 to M2-M6 (``route_detailed_on_guides`` and ``route_keep_layers`` in ``tools/router.tcl``).
Of nine attempts at the cause, judged on the same five placements before any table was fitted, this one left the
smallest spread, 2.5% on M7 and at most 1.8% on every other layer (r45). The detailed router then lays a little
more on M7 than the global route, since a net may use M7 wherever its M7 guides reach (ratio 0.84), and M7 carries
about 6% of the routed wire against 4% before; its share of the global route is unchanged. ``make
layer-ratio-spread`` gives each layer's spread over saved builds against the 2% that a change to the layer use
must meet. On the five builds of release 4.1's final flow (r55-s2 to r55-s5 and the release build r56-s1) every
layer stays within 1.7% of its mean (M7 0.819 to 0.843).

The tables of release 4.1 were fitted in rounds on seeds 2 to 5: the calibration round r46 on release 4.0's table,
then r51 on r46's refit, and r53 and r55 on r51's (r46 and r51 records). The refit on r55 moves M5's capacitance by
1.5%, M7's by 1.2% and every other layer and every resistance by 0.6% at most; the table fitted on r51 is the
release's. The placement wire values are fitted on nets of 20 um or more, as the global-route estimate of those
nets on the fitted layers over the placement estimate's own length of them, since long nets reach M5 to M7 and run
longer than the placement's trees (r48); the refit adds a placement estimate of every net with unit wire
capacitance to the saved runs for it. Clock nets keep to their guides like the others; the tree is built with a
55 ps slew limit at the registers, without which gates driving far-apart registers were left unbuffered (r54).

RC correlation
==============

``make check-rc-correlation`` holds the global-route estimate to OpenRCX on the final routed block, and ``make
signoff`` runs it. In one router session on the final database the saved global routes are estimated with
``build/LEVEL/tech/rc.tcl``, and the setup slack of every endpoint is taken at SS in the functional mode with
propagated clocks, first on the estimate and then with the OpenRCX SPEF read.

- Capacitance: for each layer, the global-route length on it times its capacitance (the check confirms that these
  add up to what the estimate gives every net), against the OpenRCX capacitance on that layer. The target is 5%.
- Slack: the 500 endpoints with the worst extracted setup slack, each one's slack on the estimate against its
  extracted slack. The target is 25 ps.

The check fails on either target, on a routed net that the SPEF leaves unannotated, and on an input that is
missing or cannot be read. It writes ``build/LEVEL/flow/checks/rc_correlation.rpt``. ``make check-rc-correlation-test``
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

Clock gates before the tree
===========================

Before the clock tree is built, the clocks are ideal, so a clock gate's clock pin and the registers behind it see
the same edge. Under the tree the gate stands above its branch and sees the clock earlier than the free registers
that launch its enable, by the delay of the branch below it. The tree also sizes the gate up to drive that branch,
which lengthens its setup time and loads its enable more, and the registers' clock pins get a real edge. On
release 2.0's placement the enables lost 58 to 232 ps across the tree (110 ps on the mean), which is what set its
placement margin of 152 ps.

The stages before the tree time each gate's enable against the clock that the gate will see, while the registers
behind it keep the leaves' arrival:

- Synthesis builds the block twice. The first, quick build counts the registers behind each gate, and the second
  takes each gate's clock pin early by the block's rule, ``block_gate_early`` in the block's ``block.tcl``: 12.2 ps plus
  18.3 ps for each doubling of the registers. The rule is the enable slack that release 2.0's gates lost across a
  trial tree of its placement, fitted over all 145 gates (r28, a residual of 25 ps standard deviation).
  ``flow/gate_latency.py`` writes the file, ``build/LEVEL/synth/gate_latency.sdc``, which global placement also reads.
- A trial tree (``flow/gate_tree.tcl``) is built on the stitched placement as the clock-tree stage builds it, and
  thrown away. It writes ``build/LEVEL/flow/gate_latency.tcl``: each gate's clock pin as early as the trial tree clocks
  it against the mean arrival of the free registers of its clock at SS, and each clock's edge at the registers as
  the mean edge at their clock pins. ``build/LEVEL/flow/gate_latency.tsv`` gives each gate's size in the trial tree.
- Placement sets each gate to that size, so that the enables are repaired for the setup time and the load of the
  gates that the tree will keep, and then reads the latencies. The tree may size the gates again. Held at the
  trial's sizes with ``set_dont_touch``, they left r33's tree with 37.4 ps of skew at SS, but the r34 builds
  showed that the skew moves from build to build by as much without the hold (r31 record).

A latency on a pin replaces the clock's latency there and carries through the gate to every register behind it,
so each gate's output is given a latency of 0, the registers' arrival, beside the early latency on its clock pin.
The clock-tree stage removes every gate latency when it starts and fails unless every clock is propagated, so
the tree and the clock-tree margin are timed as built. ``flow/`` names no instance of the block: the gates are
found by their cell and their registers by walking the clock net.

``make gate-enable-release-2.0`` builds release 2.0's placement from its own commit, takes the gates' sizes and
early clocks from a trial tree of its stitched placement, and sets each enable's slack on the placed database
with them beside its slack under a tree built on that placement, both as the present flow builds them. On r28
the change is -89.1 to +46.6 ps, -25.7 ps on the mean with a standard deviation of 19.0 ps, against -110 ps on
the mean with ideal clocks; 21 gates are within 10 ps and 69 within 25 ps. The worst enable after the tree, the
output register's gate, changes by -53.4 ps. The plan asked for about 10 ps, which this does not meet. The rest
comes from the repairs between the stitched and the placed database, which move the cells that the gates'
branches reach, and from the registers that launch the enables, whose edges come later than the free registers'
mean. With the gates held at the trial's sizes and the tree's skew limit at 30 ps the figures were -10.4 ps on
the mean and 71 gates within 10 ps, and without the hold at 30 ps -14.7 ps and 40 gates (r30 record). On the 3.0
builds the enables no longer set a stage margin (r31 record).

``make check-gate-latency`` compares, on every build, each gate's early clock in the trial tree with the routed
tree's (``scripts/check_gate_latency.py`` on the latency table of the clock check) and fails beyond 20 ps;
``make backend-checks-test`` shows it failing on a hand-made table. On the release build r36 the difference is
-9.1 to +21.8 ps, so the check fails on two gates of ``u_compact`` and stands in ``signoff/pending``.

Scan chains and hold
====================

On release 2.0, 2,630 of the 4,535 hold buffers stood at scan inputs, most on shifts from a register behind one
clock gate to a register behind another (r28). The launch and capture clocks of such a shift part above both
gates, so the derates of two long branches count against hold, while a shift between registers behind the same
gate parts at the gate or below it. ``flow/stitch.tcl`` therefore walks each chain's run of the strip as before
but takes all the flops behind one gate together, from where the walk first meets them. On the first 3.0 build
(r30) the shifts between gated branches fell from 4,474 to 603, the hold buffers at scan inputs from 2,630 to
459, and all hold buffers to 2,753. The release build r36 has 2,372 hold buffers.

Hold repair
===========

Hold is repaired after the tree (8 ps margin, placement estimates), at global route (5 ps, global-route
estimates) and in the ECO stage (2 ps, extracted wires), each time in both modes with the scan enable freed in
the functional one. Each repair pads only the ends that miss its margin (``repair_hold`` in ``tools/router.tcl``).
By default the router's hold repair also keeps slack in hand at ends that already meet the margin. The shift
mode's scenes are defined after the tree, so the global-route and ECO stages estimate or extract their
parasitics again once those scenes exist, or the shift mode would be timed without wires.

Both settings came from the port paths of the first 833 ps build (r38). There the west input's registers took up
to four buffers, ending 28.5 ps above zero at sign-off, and the global-route stage added 1,557 buffers where 104
mend the ends that miss its margin on its own parasitics. With both changes the same RTL has 1,219 hold buffers
against 2,951, 156 of them on 79 input ports, and the worst port path ends 19.6 ps above zero, about one buffer
and the tree stage's margin.

Clock tree across the gates
===========================

For each gate, the mean arrival of its registers at FF less the mean arrival of the free registers of the same
clock within 20 um of their centre (the ten nearest where fewer lie there) is reported by ``make check-clocks``,
which fails beyond 5 ps. On release 2.0 (r28) the offsets were -7.9 to +4.2 ps, -1.4 ps on the mean: the tree
builder already balances the branches behind gates against the rest, so the plan's expectation of gated branches
late by the gate's delay did not hold there, and the extra hold buffers had the cause above.

The tree builder spends skew on timing up to its limit, which was 30 ps. On the 3.0 builds that left gates'
registers up to 11 ps off the free ones near them and up to 36 ps of skew at SS (r34). At 20 ps (``clock_tree_build``
and ``clock_tree_balance`` in ``flow/clock_tree.tcl``) the release build r36 has its gates' registers within -6.3
to +3.8 ps, -2.3 ps on the mean, and sign-off's skew of 22.4 ps against release 2.0's 25.2 ps, for 220 ps of
insertion delay against 207 ps and 3.76 mW of clock power against 3.50 mW. Seven gates stay between -5.1 and -6.3
ps, all earlier than the free registers, so ``make check-clocks`` fails on them and stands in ``signoff/pending``.

At 833 ps the release 4.0 build r43 has its gates' registers within -5.8 to +8.5 ps, two gates beyond 5 ps, 23.1
ps of skew at SS, 224 ps of insertion delay and 4.72 mW of clock power. Three changes were tried against the two
clock checks and not kept (r39 record): trial trees taken again inside placement after its repairs, a sizing step
after the tree for gates off by more than 3 ps, and the port buffers in the trial. The tree builder repeats exactly
on the same placement but moves a gate's branch by a whole buffer level on small changes, which neither a trial
nor a sizing step follows.

Stage margins
=============

Each stage times the block with its own estimate of wires and clocks, so a repair that stops at zero slack can
leave endpoints that fail once the block is routed and extracted. The setup margin of a stage is the slack that
its repair leaves beyond zero. The block's ``tables/stage_margins.tsv`` gives it for synthesis, placement, clock
tree and global route. Synthesis aims at that much less than the period of the clock that the macros share; the other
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

``make margins-save RUN=name`` keeps a build's endpoint slacks under ``build/LEVEL/drift``, and ``make stage-margins``
fits the table over the builds named in ``MARGIN_RUNS``. ``make check-stage-margins`` counts, for each stage, the
endpoints that meet the stage's margin there but fail at extracted sign-off. It fails when the clock-tree stage
has any, when an endpoint that fails at sign-off was not timed after the tree, and on a missing or unreadable
report. ``make check-stage-margins-test`` shows it failing on hand-made reports under ``tests/cases/margins``.

The table is fitted in rounds. The builds of a round are made with one table, the method is run over them, and
where its figure exceeds the table at a stage the larger figure goes into the next table and new builds are made
on it; the table adopted is one that its own fitted builds were made with. Each round has three placements (seeds
2 to 4), and the release build (seed 1) is never among them.

============  =========  =======  =========  =======  =========  =======  =========  =======
stage         round 1    fit on   round 2    fit on   round 3    fit on   round 4    fit on
              table      r40      table      r41      table      r42      table      r44 [*]
============  =========  =======  =========  =======  =========  =======  =========  =======
synthesis     0 ps       205 ps   205 ps     117 ps   205 ps     109 ps   205 ps     105 ps
placement     59 ps      89 ps    89 ps      128 ps   128 ps     128 ps   128 ps     138 ps
clock tree    34 ps      64 ps    64 ps      93 ps    93 ps      99 ps    99 ps      106 ps
global route  12 ps      23 ps    23 ps      25 ps    25 ps      27 ps    27 ps      34 ps
area (um2)    7,258 to            7,262 to            7,295 to            7,314 to
              7,283               7,284               7,351               7,365
============  =========  =======  =========  =======  =========  =======  =========  =======

[*] over r44-s2 and r44-s3 only: r44-s4 has no endpoint within 50 ps of failing.

Round 1's table is release 3.0's. Release 4.0 uses round 2's table. The rounds do not reach a fixed point: the fit
on round 2's builds exceeds round 2's table at placement, clock tree and global route, and on round 3's builds the
clock tree's fit still exceeds round 3's table by 6 ps and the global route's by 2 ps, while placement's equals it
(r41 and r42 records). A fourth round, made after the release build, exceeds its table again at placement, clock
tree and global route (r44). The fit grows with the table (placement 89, 128, 128 and 138 ps for tables of 59, 89,
128 and 128 ps). The largest drifts are at endpoints that placement leaves far above its margin, that
the global-route estimate brings down by up to 90 ps, and that the global-route repair then takes only to its own
margin, such as ``u_index_decoder.queue_index[212]`` (166.5 ps at placement, 38.5 ps extracted, r41). A larger
placement margin lifts more endpoints far above it, so more of them end in the window. Synthesis's 205 ps comes
from one port path of round 1, the core reset synchronizer to ``s_axis_tready`` through the port gate at the west
edge, whose wire synthesis does not see; the next largest drift there was 33 ps. Round 2's table costs no area
against round 1's (the builds are within 25 um2) and 6 to 8 points less SLVT, because synthesis then builds faster
logic of its own.

Release 3.0's table (0, 59, 34 and 12 ps) was fitted over r32-s1 to r32-s3, three placements of release 3.0's flow
made on release 2.0's margins, and builds made on it drifted 118, 210, 104 and 15 ps (r34), the largest at an
input-port register that the hold repair after the tree had padded. The hold repair now pads only ends that miss
its margin (section Hold repair), and no hold buffer is among the largest drifts of r40 or r41.

Margins measured open
---------------------

From release 4.1 a stage's drift is its estimate's error alone. Each fitted build's synthesis, placement,
clock-tree and global-route databases are also carried to routing and extraction with no further setup repair
(``OPEN_FROM=STAGE``, ``make open-builds``, each in a build folder of its own). Hold repair and legalization stay in
those builds, since they change cells and wires that the estimate did not see, and their hold repair may break
setup, so that an endpoint near zero slack still gets the hold buffers that the normal build gives it; the hold
buffers in front of every window endpoint are counted in both builds. The margin of a stage is then the largest
drift, its own slack less the open build's extracted slack, over the endpoints that the stage left within 50 ps
above its margin (``make stage-margins-open``). Measured so, the drift depends on the table only through the cells
that the stage itself sized. The rule of the rounds stays: the table adopted is the one that the fitted builds were
made with, and their fit must not exceed it at any stage. ``make check-stage-margins`` still holds every normal
build to the property that every endpoint passing after the clock tree with its margin passes at extracted
sign-off.

On release 4.1's fitted round (r55, seeds 2 to 5, table 205, 89, 64 and 23 ps) the open fit is 181, 95, 21 and 20
ps. The clock tree's and the global route's drifts fall from 93 to 106 ps and 25 to 34 ps in release 4.0's rounds
to 21 and 20 ps, since no later repair lifts their endpoints back to the margin, and the window endpoints' hold
buffers are the same in the open builds but for 7 of 2,184 at synthesis. Placement's fit exceeds its table by 6 ps
at one clock gate's enable, so by the rule the next round would be made with 95 ps there; that round was not made
(r51 record). Synthesis's largest drift is the core reset's port path to ``s_axis_tready``.

Spare cells
===========

The block carries clusters of spare cells, so that a logic fix after tape-out can be made in the metal and via
layers alone. Every point of the standard-cell rows must have a whole cluster within 25 um
(``block_spare_reach``), measured from the point to the centre of each cell of the cluster.

The spares stage (``flow/spares.tcl``) runs after scan insertion and before global placement. It divides the core
into equal tiles no larger than the reach on either side, and puts one cluster in each tile, at the free span of
a row nearest the tile's centre, between the taps and clear of the macros, whose halos the rows already leave
out. A row point is then at most half a tile's diagonal from its own tile's centre, which is 15 um for this
core's tiles, and the rest of the reach covers the cluster's length and clusters that a macro pushes off the
centre. A tile whose nearest room lies outside it, over a dictionary macro, gets no cluster, since its neighbours
reach its rows. The stage samples every row every half micron and stops with an error if any point has no
cluster whose cells all lie within the reach.

A cluster is one run of eleven cells along a row, 4.97 um long and 1.34 um2:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - width (um)
   * - tie low, drives every input of the cluster
     - ``TIELOx1_ASAP7_75t_L``
     - 0.162
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 0.216
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 0.270
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 0.324
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 0.324
   * - AOI22
     - ``AOI22x1_ASAP7_75t_L``
     - 0.540
   * - OAI22
     - ``OAI22x1_ASAP7_75t_L``
     - 0.540
   * - XOR2
     - ``XOR2x2_ASAP7_75t_L``
     - 0.594
   * - 2:1 mux, as AND-OR with the select and its complement
     - ``AO22x1_ASAP7_75t_L``
     - 0.486
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1.350
   * - tie high, a spare constant
     - ``TIEHIx1_ASAP7_75t_L``
     - 0.162

Every spare is LVT. The threshold voltage lies in the base layers, so a spare keeps its flavour through any metal
fix, and the same cells must serve both kinds of fix that the block may need: a gate or a buffer put into a path
of 909 ps at SS, and delay added to a hold path at FF. LVT lies between the two. The kit's Liberty gives these
delays at SS, at 30 ps input slew into 10 fF, which is a gate's pin load and about 45 um of wire at the fitted
0.19 fF/um of M2, the way out to a spare at the reach and back:

.. list-table::
   :header-rows: 1

   * - cell
     - SLVT (ps)
     - LVT (ps)
     - RVT (ps)
   * - ``INVx2``
     - 31.3
     - 37.1
     - 45.9
   * - ``BUFx2``
     - 39.9
     - 48.4
     - 62.0
   * - ``NAND2x1``
     - 56.9
     - 67.3
     - 83.9
   * - ``AOI22x1``
     - 58.5
     - 70.4
     - 89.6
   * - ``XOR2x2``
     - 56.2
     - 67.5
     - 86.9
   * - ``AO22x1``
     - 68.3
     - 81.6
     - 105.1
   * - ``SDFHx1``, clock to QN
     - 93.3
     - 114.3
     - 149.2

An LVT gate is 6 to 13 ps slower than SLVT at SS and 9 to 24 ps faster than RVT. At FF, into 2 fF, the buffer gives
13.5 ps of hold delay in SLVT, 15.8 ps in LVT and 19.9 ps in RVT. The SLVT share does not decide: SLVT spares would
add 1.2 points to the placed 25.3%, within the specification's 35%. Nor does leakage: the 46 clusters leak 0.5 uW at
TT in LVT (r18b) and would leak about 4 uW in SLVT, against 17 mW in the cells. SLVT was left out for the reason that
the hold list leaves it out, since it pads a hold path least, and RVT because it costs every setup fix about a
quarter more delay.

The gates are x1, the smallest drive that the repair list allows, since the fractional drives are too weak for the
slow corner. The inverter and the buffer are x2, because a fix uses them to drive a longer net or to split a load.
The XOR2 is x2 because the kit's ``XOR2x2`` is narrower than its ``XOR2x1`` (0.594 against 0.648 um) and stronger.
The kit has no 2:1 mux among its cells. ``AO22x1`` is the nearest, a select of two inputs when it is given the
select and its complement, and synthesis used AO22 643 times in this block; the complement comes from the net that
already carries it or from the cluster's inverter. The flip-flop is ``SDFHx1``, the scan twin that the scan stage
puts in for ``DFFHQNx1``. Every cell of the cluster is in the repair list (``flow/cells/repair.txt``).

The cells are created with odb and named ``spare_COLUMN_ROW_CELL`` after their tile and master. They are placed
FIRM, which DEF writes as FIXED, so global placement, the legalizer, the filler and the ECO stage work around them
and never move them. Every spare but the flip-flop, and every spare tie net, is dont_touch, so that no repair
resizes, removes or buffers them; the repairs report the spare tie nets as too heavily loaded and leave them. The
flip-flop gets no dont_touch, because a dont_touch flip-flop stops the clock tree builder. It has no clock and
drives nothing, so no repair reaches it. Every input of a cluster, the flip-flop's clock, data, scan input and
scan enable among them, is tied to the cluster's tie-low cell, and every output is left open. The tie-high cell
is a spare constant. The supplies join through the global connection rules.

The spares of run r18b are these:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tiles, and their size
     - 13 by 4, 23.11 x 18.90 um; the six over the dictionary macros of lanes 0 to 2 hold no cluster
   * - clusters, and cells of each master
     - 46, and 46 of each of the eleven
   * - spare cells among the instances (fill, taps and macros left out)
     - 506 of 41,979 placed (1.2%), 506 of 45,886 routed (1.1%)
   * - spare area
     - 61.7 um2, 0.27% of the 22,714 um2 core
   * - farthest row point from every cell of a complete cluster
     - 17.5 um, at the west end of the core, beside the level page buffer
   * - spares moved or lost from the spare stage to the final layout
     - none

The checks that see the spares treat them as follows.

.. list-table::
   :header-rows: 1

   * - check
     - treatment
     - reason
   * - scan stitching (``flow/stitch.tcl``)
     - flops with the spare prefix are not stitched
     - their clock is tied, so a chain through one would not shift; a spare flop joins a chain only when a later
       full layout stitches it
   * - the flow's CI check of endpoints
     - the tied clock pins of spare flops are excepted from the unclocked register pins, and counted (46)
     - a spare flop is an unclocked register until an ECO uses it
   * - ``make check-floorplan``
     - every cluster complete and fixed, every row point within the reach of every cell of a complete cluster;
       spare flops are neither chained flops nor reset synchronizers
     - the spare rule itself; it fails on ``tests/cases/floorplan/bad_place.def`` (a loose, incomplete cluster)
       and on the head's placed layout before the spares, which has none
   * - ``make check-scan``
     - spare flops are left out of the flops that every chain must hold, and a spare flop on a chain fails
     - as for stitching; ``tests/cases/scan/bad_chains.v`` runs a chain through a spare flop and must fail on it
   * - ``make check-cells``
     - the spares count as instances
     - they are LVT, so the SLVT share only falls
   * - equivalence checker (``make equivalence``)
     - no setting
     - the spares' outputs are open, so they reach no compare point: the placed netlist is proved on the same
       1,537 compare points as the head's without spares, and the 46 further registers are the spare flops
   * - sign-off: structure, equiv, rtl, crossings
     - no entry
     - an open output is no net, a tie net of the cluster is driven once and read, and the flops are unclocked
       registers that reach nothing; the rtl check pairs the RTL's 9,587 registers and leaves the spares out
   * - sign-off: placement, grid, power, ir
     - no entry
     - the spares are placed on rows, their supply pins on the grid, and their leakage counts in the power
   * - sign-off: constrained, clocks, electrical, slack (early and final)
     - no entry
     - an unclocked register with tied inputs is no unconstrained endpoint there, and a tie net of 24 pins within
       5 um meets every limit
   * - sign-off: gatesim, routing, lvs
     - no entry
     - the spares simulate as cells that drive nothing, and their tie nets are routed and traced like any other
   * - sign-off: frozen, in a later ECO's configuration
     - ``keep`` with ``placement`` and ``base_layers``
     - a metal-only change moves, adds and resizes no cell, so both hold with the spares in use; a used spare's
       changed connections are the ECO's own and are counted in ``nets_rerouted`` (release 2.1, run r29)
   * - ``make check-floorplan`` on a changed layout
     - a spare in use is one whose output drives a net. It must stay fixed, and its cluster counts in the reach
       rule as before; with spares in use every row point must also have a free cell of each master within the
       reach
     - the reach rule is kept by the spares' places, which a metal fix does not move, while the second rule says
       whether the next fix still finds each gate within the reach; it fails on a layout with a spare in use
       moved off its place and the last free AO22 of the north-east rows taken (``make
       check-floorplan-spares-test``)

Metal-only ECO
--------------

A metal-only change uses the spares where they stand and changes only the signal wiring on M2 to M7 and the vias
V1 to V6. M1 stays as the cells draw it, since the router starts at M2 and reaches the pins through V1, and the
base layers, the cells' places, the fill and the supply grid stay as they are. Release 2.1 is the first such
change (run r29; its folder ``eco/eco2/`` and configuration are in commit a38c940, where ``make eco2`` makes
it). A change has a folder of its own under ``eco/`` and is named to ``eco/eco.mk`` by ``ECO``. The procedure is:

- the released netlist is written from the routed database, and ``eco/find_terms.py`` finds the nets that carry
  each term that the change joins by their function: every net is simulated on 8,192 random register states
  and compared with the term written over the released registers (release 2.1's ``eco/eco2/terms.py``). A register is the
  complement of its flip-flop's QN. A term that no net carries stops the ECO, and where synthesis merged it into
  a larger gate it is rebuilt from smaller terms that do exist.
- each gate of the change takes the free spare of its master nearest the drivers of its input nets, the other
  gates that it joins and the loads that it takes over, in a second pass with every other gate placed. A spare
  is free while its output drives nothing.
- on the routed database, after ``global_route -start_incremental``, each input that a gate uses is taken from
  the cluster's tie-low net to its term; unused inputs stay tied. The spares and their tie nets are dont_touch,
  so the script clears that flag for each connection and sets it again. The gate's output drives a new net,
  which takes over the loads of the released net that it replaces.
- ``odb::dbWire_destroy`` is called on every net whose pins changed, the spare tie nets among them,
  ``global_route -end_incremental`` lays their guides again, and ``detailed_route`` routes them under the kit's
  RC, as the route stage does. The fill is not taken out: the spares' places hold no fill, and the router works
  around it.

The spares are never moved or resized, and no cell is added: a change that needs a cell that no cluster within
reach holds is not metal-only. A spare flip-flop that an ECO puts to use keeps its scan pins tied, so it
stays out of the chains until a later full layout stitches it. After the change the project's checks and
sign-off run as on any routed layout, with a configuration of the change's own that holds the released layout
frozen, and ``eco/check_layers.py`` holds the supply nets to the released layout and every net wired anew to M2
to M7 and V1 to V6. Sign-off's frozen layers are given M8 and M9 only, because the check counts each new V1 via
on a spare's pin as a change of M1 (run r29). The masks that such a change touches are therefore M1 to M7 and V1
to V6: each new V1 via draws its landing on M1 over the spare's pin, although no M1 wire is drawn.

Taking the flow to a new block
==============================

The project holds one or more signoff levels, each a block with a folder of its own, ``blocks/LEVEL/``, and
``LEVELS`` in the Makefile lists them (``pqd pqd_tall``). The make variable ``LEVEL`` picks the level to build
(``pqd`` by default) and is passed to every stage as the environment variable of the same name. Every file built
for a level stands under ``build/LEVEL/``: the technology set-up, synthesis, the stage databases, stamps, checks,
hand-off views, CI logs and sign-off output, so that two levels share no built file. Work that rests on the RTL
alone (the bench, coverage and mutants, the checks of the RTL, the differential runs) stands in
``build/function/``. ``make LEVEL=NAME`` fails at once, naming the folder, where ``blocks/NAME/block.tcl`` is
missing.

Every stage and project Tcl script sources ``flow/level.tcl``, directly or through ``flow/libraries.tcl``. It gives
``level``, the block folder ``level_block`` and the build folder ``level_build``, and fails where ``LEVEL`` is unset
or the block folder is missing. Python scripts take their paths as arguments from the Makefile, or the level from
``LEVEL`` (``scripts/block_settings.py``). No script names a build folder or a block folder by itself.

A block folder holds the settings ``block.tcl``, the design scripts ``floorplan.tcl``, ``macros.tcl``,
``pins.tcl`` with ``pins.tsv``, ``pdn.tcl`` and, where needed, ``global_place.tcl`` and ``route.tcl``, and its
tables. The design scripts are sourced by the stage of the same name after it has read its database:
``floorplan.tcl`` (the outline), ``macros.tcl`` (macro placement), ``pins.tcl`` (for ``pqd`` each pin placed from
``pins.tsv``, which ``make pin-table`` writes from release 1.1's final layout; a new block may start from pin
constraints and ``place_pins``), ``pdn.tcl`` (supply connections and grid definitions), ``global_place.tcl``
(placement regions) and ``route.tcl`` (keep-outs before detailed routing, such as those at the page buffers'
pins). A level also brings its sign-off configuration ``signoff/LEVEL.toml``, and constraints of its own where
they differ. ``design.json`` and the RTL are shared, so synthesis, sign-off and the benches see the top module
``pqd`` on every level.

Settings
--------

``block.tcl`` holds only ``set`` commands, because the Makefile reads it with ``tclsh`` as well. Its last section,
headed ``project checks``, holds the targets of ``scripts/check_floorplan.py`` and ``scripts/check_scan.py``.

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
     - ``pqd``
   * - ``block_design``
     - RTL top module, and the name of the netlists and databases
     - ``pqd``
   * - ``block_cell``
     - cell name of the hand-off views: netlist module, LEF macro, Liberty cell, GDS top cell, SPEF design
     - ``pqd``
   * - ``block_tables``
     - folder of the layer RC, layer ratio and stage margin tables
     - ``blocks/pqd/tables``
   * - ``block_mode``, ``block_sdc``
     - functional mode, in which the repairs close setup, and its SDC
     - ``func``, ``constraints/pqd_func.sdc``
   * - ``block_hold_modes``
     - further modes and their SDC, timed for hold beside the functional one
     - ``shift constraints/pqd_shift.sdc``
   * - ``block_macro_clock``
     - clock port whose register tree the macros join; synthesis takes its margin off this clock's period and
       holds that period to ``design.json``
     - ``core_clk``
   * - ``block_clocks``
     - every clock port
     - ``core_clk apb_clk``
   * - ``block_gate_early``
     - early clock of a clock gate before the tree, in ps, and its addition for each doubling of its registers
     - ``12.2 18.3``
   * - ``block_reset_ports``, ``block_reset_asserted``
     - raw resets, the only inputs that may reach an output in the functional mode, and their asserted level
     - ``core_rst_n apb_rst_n``, ``0``
   * - ``block_reset_release``, ``block_reset_output``
     - the core reset synchronizer's last stage, and the output that it reaches through the port gate
     - ``u_core_reset_sync.stage_second*``, ``s_axis_tready``
   * - ``block_budget_ports``
     - ports with budgets in the functional constraints
     - ``s_axis_* m_axis_* apb_p* apb_irq``
   * - ``block_scan_enable``, ``block_test_controls``
     - scan enable, and the ports held by case analysis in the functional mode and freed for repair
     - ``scan_en``, ``scan_en scan_mode``
   * - ``block_scan_chains``, ``block_scan_in``, ``block_scan_out``
     - chains on each clock port in chain order, and the scan port buses
     - ``core_clk 8 apb_clk 1``, ``scan_in``, ``scan_out``
   * - ``block_scan_flow``
     - direction of the data flow, in whose order a clock's chains are cut and across which each is walked
     - ``east``
   * - ``block_scan_exclude``, ``block_sync_first``
     - flip-flops kept out of the chains, and synchronizer first stages, which must not end a chain
     - the reset synchronizers, ``*stage_first*``
   * - ``block_place_density``
     - target density of global placement
     - ``0.60``
   * - ``block_eco_hold_rc``
     - the RC on which the ECO stage repairs hold: the table's (``table``) or the kit's via resistances, which
       sign-off's extraction uses (``kit``)
     - ``table`` (``pqd_tall``: ``kit``)
   * - ``block_base_commit``, ``block_base_def_md5``, ``block_base_eco``
     - the commit whose build gives the released routed layout that the level's layout is made on by a functional
       ECO, the md5 of that layout's final DEF, and the change (``eco/NAME/edit.tcl``); with an empty commit the
       head's stages build the layout
     - ``0f402b2``, release 4.1's md5 (``pqd_tall``: release 5.0's), ``page_done``
   * - ``block_black_boxes``
     - macros that the kit ships without a layout
     - ``fakeram_256x64 fakeregfile_128x64``
   * - ``block_spare_prefix``, ``block_spare_reach``, ``block_spare_cells``
     - name prefix of the spare cells, the largest distance from a row to a cluster and the tile size, in um, and
       the cells of one cluster in row order, the tie-low cell among them
     - ``spare_``, ``25.0``, the eleven cells of the table under Spare cells
   * - ``block_floorplan_bad``, ``block_floorplan_bad_lines``
     - bad layout of the floorplan check, and the failures that the check must print on it
     - ``tests/cases/floorplan/bad_place.def``, six failures
   * - ``block_scan_bad``, ``block_scan_bad_sound``, ``block_scan_bad_lines``
     - bad netlist of the scan check, the chains that must pass on it and the failures that it must print
     - ``tests/cases/scan/bad_chains.v``, chains 0, 1, 2, 4 and 7, five failures

Files that read the settings
----------------------------

Each file below named a file, port, register or figure of ``pqd`` up to release 4.1 and reads it from the level
now. ``pqd``'s settings keep the old values, and its layout rebuilt with them is release 4.1's, every stage's DEF
and the synthesized netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - named
     - reads now
   * - ``flow/*.tcl``, ``scripts/*.tcl``, ``eco/netlist.tcl``
     - ``build/flow``, ``build/tech``, ``build/synth``, ``block/``
     - ``level_build`` and ``level_block`` of ``flow/level.tcl``
   * - ``flow/stage_margin.tcl``
     - ``flow/tables/stage_margins.tsv``
     - ``block_tables``
   * - ``flow/techsetup.py``
     - ``build/tech``, ``flow/tables/layer_rc.tsv``
     - the tech folder and the table, as arguments
   * - ``flow/global_place.tcl``
     - the density 0.60
     - ``block_place_density``
   * - ``flow/stitch.tcl``
     - chains cut in order of x and walked in columns along the strip
     - ``block_scan_flow``
   * - ``flow/handoff.tcl``, ``flow/handoff_sdc.tcl``
     - views named ``pqd``
     - ``block_cell``; ``flow/gds_cell.py`` names the GDS top cell
   * - ``flow/gds.py``, ``scripts/check_cells.py``
     - ``build/tech/tech.tcl``
     - the level's set-up, as an argument
   * - ``tools/synth.tcl``
     - ``core_clk`` in the period check
     - ``block_macro_clock``
   * - ``tools/tools.mk``, ``tools/equivalence.mk``, ``tools/equivalence.yaml``
     - tops, clocks, resets, ``scan_en``, ``scan_out``
     - ``block_design``, ``block_clocks``, ``block_reset_ports``, ``block_reset_asserted``, ``block_scan_enable``,
       ``block_scan_out``, written into the level's job file
   * - ``scripts/fit_layer_rc.tcl``
     - ``constraints/pqd_func.sdc`` and the mode ``func``
     - ``block_sdc``, ``block_mode``
   * - ``scripts/clock_latency.tcl``
     - the budget ports
     - ``block_budget_ports``
   * - ``scripts/port_hold.tcl``
     - ``core_clk``, ``apb_clk``
     - ``block_clocks``
   * - ``scripts/reset_paths.tcl``
     - ``u_core_reset_sync``, ``s_axis_tready``
     - ``block_reset_release``, ``block_reset_output``
   * - ``scripts/path_classes.py``
     - ``core_rst_n``, ``apb_rst_n``
     - ``block_reset_ports``, as an argument
   * - ``scripts/handoff_cell.tcl``, ``scripts/handoff_flat.tcl``
     - ``pqd`` views in ``build/handoff``
     - ``block_cell``, in the level's hand-off folder
   * - ``scripts/check_floorplan.py``, ``scripts/check_scan.py``
     - sides, outline, macro edges, pins and chains of ``pqd``
     - the ``project checks`` section and the scan settings
   * - ``scripts/mutant_proofs.py``, ``tools/mutant_equivalence.mk``
     - ``build/tech``, ``build/mutants``
     - the set-up and work folder, as arguments
   * - ``Makefile``, ``flow/backend.mk``, ``scripts/*.mk``, ``eco/eco.mk``
     - ``block/``, ``build/``, ``flow/tables``, ``signoff/pqd.toml``, hand-off files named ``pqd``
     - ``BLOCK_DIR``, ``BUILD``, ``TABLES``, ``SIGNOFF_CONFIG`` and ``CELL`` of the level
   * - ``signoff/pqd.toml``
     - ``build/synth``, ``build/flow``
     - ``build/pqd/``

The project's RTL-level steps (the bench, coverage, mutants, the latency, counter and invariant checks, the
differential runs and their tests) name the RTL's modules and ports and read ``design.json``, which every level
shares. Three diagnostics still know ``pqd``'s RTL or floorplan: ``scripts/path_classes.py`` sorts paths by its
units, ``scripts/net_layers.py`` takes its macros to stand in one row along the south edge, and the targets of
earlier releases (``make pin-table``, ``check-base-pins``, ``gate-enable-release-2.0``,
``area-split-releases``) rebuild ``pqd``'s own history.

Tables
------

The three tables stand in the folder that ``block_tables`` names, ``blocks/pqd/tables`` for ``pqd``. A new block
may name another block's folder until it has fitted its own. The fitting targets (``make layer-rc``,
``layer-ratios-save``, ``layer-ratios-mean``, ``stage-margins``) write only a tables folder inside the level's own
block folder, and stop otherwise, so that a level that reads another block's tables never rewrites them. Both
tables were fitted on ``pqd``: a new block is built once and has both refitted on its own builds, since the share
of wire that the router moves between layers, and the drift of a stage, follow the block's wire lengths and tree
depth.

Hand-off cell name
------------------

The databases, the netlists and the GDS that sign-off reads keep the RTL's top module. ``make handoff`` writes the
views under ``block_cell`` where it differs: the Liberty cell by the timing model's own cell name, and the
netlist module, the LEF macro and the SPEF design by a replacement of that line alone in ``flow/handoff.tcl``,
which fails where the line is missing. ``flow/gds_cell.py`` writes the GDS with its top cell renamed. ``make
handoff-read`` reads every view back under the cell name, the GDS by its top cell, and the scan check of the
routed netlist takes a copy with the RTL's module name, which its bench instantiates.

Building and signing off the levels
-----------------------------------

``make`` builds ``pqd``, and ``make LEVEL=NAME TARGET`` any level's target. ``make signoff`` builds and signs off
every level of ``LEVELS`` in turn (``make LEVEL=NAME signoff-level`` for one), each at ``FLOW_THREADS``; a level
without a block folder is named and fails the run after the others. Each level's sign-off configuration is
``signoff/LEVEL.toml``, and every sign-off run writes to its own folder under ``build/LEVEL/signoff/``. ``make
ci`` runs a layout lane for every level that has a block folder, beside one function lane, and names each level
that has none. With two layout lanes each takes 4 threads, and from a clean build the two lanes take about 5
minutes side by side, as long as the function lane.

The block takes the stage scripts, the Makefile and ``flow/backend.mk``, the technology set-up and the cell lists
in ``flow/cells/`` as they are. The flow assumes ASAP7's plain flip-flops ``DFFHQN`` with the scan twins ``SDFH``,
the supplies ``VDD`` and ``VSS``, and the slow and fast corners for hold. The repairs give exactly the same layout
only at a fixed thread count and seed.

A block at another period, like ``pqd`` release 4.0 at 833 ps after release 3.0 at 909 ps, changes the first
clock's ``period_ns`` in ``design.json`` and nothing else by hand. Both modes' constraints read the period there
(``constraints/core_period.tcl``), with the bounds of one core period on the reset and the APB crossings, and the
Makefile passes it to the project's benches. The port budgets are absolute and stay. The stage margins and the layer
RC table are fitted again on builds at the new period, since a tighter clock leaves more endpoints in the margin
window and more repair, and the clock gates' early clocks and the tree are rebuilt by the flow itself.

What another block's tables give
--------------------------------

``pqd_tall``'s first builds (r58, seed 1, and the calibration round r59, seeds 2 to 5) were made on ``pqd``'s
tables, as a new block is before it has its own. They show what the next block can expect from tables that are not
its own:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - on ``pqd``'s tables (five builds)
   * - each layer's capacitance estimate against OpenRCX
     - 5%
     - M3 +10.7 to +12.2%, M5 +25.6 to +28.2%, M6 -11.1 to -14.3%, M7 -17.9 to -20.2%; M2 and M4 within 5.5%
   * - the 500 worst endpoints, estimate against extraction
     - 25 ps
     - 11.2 to 18.4 ps
   * - each layer's ratio of global-route to routed length against the reference
     - 3%
     - M3 +4.9 to +6.4%, M5 +15.4 to +17.1%, M6 -6.1 to -8.7%, M7 -17.1 to -18.4%
   * - open drift at synthesis, placement, clock tree, global route (seeds 2 to 4)
     - the table, 205, 89, 64, 23 ps
     - 138, 70, 83, 50 ps

The total capacitance and the timing carry, while the split between layers does not: the tall block's long wires
run north to south, and the detailed router takes 1.46 times their global-route length to M7 where ``pqd``'s takes
1.20 times. A block whose long wires run the other way, or whose macros stand elsewhere, should expect the same:
each layer's estimate off by up to about 30%, the ratios by up to about 20%, and the late stages' drift up to twice
their margins, until its own calibration round has been fitted.
