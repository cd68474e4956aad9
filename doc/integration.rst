=================
Integration notes
=================

``pqd`` is a flat hard block for a 4:1 strip between the host DMA (north) and
the flash sequencer (south). Its input stream enters on the west edge from the
decompressor, its output stream leaves on the east edge towards the
aggregation engine, and its APB and scan ports sit at the west end of the
north edge. Nothing is pinned on the south edge.

Views
=====

``make handoff`` builds the views from a clean checkout, from the routed and
signed-off layout, into ``build/LEVEL/handoff``. The views of releases 1.0, 1.1, 2.0,
2.1 and 3.0 are built the same way from their own commits, a9b3ed7, 75a0192,
a38c940 (which builds release 2.1's into ``build/eco2/handoff``) and afb2ed3.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - corners and modes
   * - layout
     - ``pqd.gds``
     - the routed DEF streamed with the kit's cell layouts
     - one
   * - abstract
     - ``pqd.lef``
     - ``write_abstract_lef`` on the routed database
     - one
   * - timing
     - ``pqd_SS.lib``, ``pqd_TT.lib``, ``pqd_FF.lib``
     - ``write_timing_model`` on extracted wires, one corner to a session
     - each corner, func
   * - netlist
     - ``pqd.v``
     - the routed netlist without fill, decap and tap cells
     - one
   * - parasitics
     - ``pqd_SS.spef``, ``pqd_TT.spef``, ``pqd_FF.spef``
     - extraction with the kit's rules
     - each corner
   * - constraints
     - ``pqd_func.sdc``, ``pqd_shift.sdc``
     - the project's constraints with the budgets' reference registers
       written in
     - each mode

Each timing view is written in a session that holds that corner's libraries
alone, because with several corners loaded every view takes the slow corner's
clock-to-output. The views are written from the functional constraints without
``set_driving_cell``, since the timing model would otherwise count the driver
of the clock ports into every arc. The timing model also leaves out the path
exceptions that have ``-to`` or ``-through``, so where such an exception
relaxes a port's path in the block (the bound on ``apb_psel`` and
``apb_penable`` into the core synchronizers, for one), the view may be tighter
than the block. The kit has one set of extraction rules for every corner, so
the three SPEF files agree to within rounding.

The project's own constraints measure each budget from the mean clock
arrival at the block's registers through the sign-off command's helper. The
hand-off constraints are the same text with the helper's result written in:
the register nearest the mean at all three corners is named as the reference
pin of each budget, so the files read in any OpenSTA session that has the
netlist, and contain no ``source``.

Both macros have one typical-only Liberty view, which every corner uses with
the 10% derate of the constraints. Every arc of the SS and FF views that
passes through a macro (its clock-to-output, setup and hold), and every
internal path that starts or ends at one, is therefore an estimate. The GDS
holds the macros as empty cells, because the kit ships no layout for them,
and the macros' own layouts must be merged in at chip level.

``make handoff-read`` reads the views into fresh sessions as chip integration
would. At each corner the block is linked as one cell of a top by its
abstract and its Liberty view, the abstract's pins are compared with the
view's, and the view's arcs are counted and timed with every port at the
clock edge. The routed netlist is also timed flat, in each mode, with the
kit's libraries, the SPEF and the hand-off constraints. In the shift mode a
plain OpenSTA session leaves the registers behind the clock gates untimed,
because a clock gate whose test enable is held at 1 passes no clock edge in
that timer. Sign-off times them.

``make check-liberty-arcs`` fails on any combinational arc of the SS view from
an input to an output, other than from ``core_rst_n`` and ``apb_rst_n``
through the port gates.

The hand-off also contains the design and the means to rebuild it:

* the RTL, listed in ``design.json``;
* the flow scripts in ``flow/`` and each level's settings and design
  scripts in ``blocks/LEVEL/``;
* the technology set-up, which is derived from the installed ASAP7 kit, and
  the cell lists in ``flow/cells/``;
* each level's RC and stage margin tables, in the folder that its
  ``block_tables`` setting names (``blocks/pqd/tables`` for ``pqd``);
* the signed-off GDS, which ``make signoff`` builds as
  ``build/LEVEL/flow/final.gds``.

Release 1.1
===========

Release 1.1 adds one read-only register, VALUES_FILTERED at offset 0x020, and
ID reads 0x5051_4402 (release 1.0 reads 0x5051_4401 and has no register at
0x020, which reads 0 there). Firmware can tell the releases apart by ID. No
other register, port, timing budget or behaviour at the ports changes
(``doc/interface.rst``, Registers).

The change is a functional ECO on release 1.0's routed layout: 289 cells are
added in free sites, no cell of release 1.0 is removed, resized or moved, and
the outline, pins and their order are unchanged. ``make signoff`` and ``make
handoff`` at commit 75a0192 build both releases and their views with the same
scripts. Chip integration takes release 1.1's in place of release 1.0's:

* the GDS, netlist and SPEF describe the new layout;
* the abstract keeps its size, pins and pin shapes; only its obstructions
  follow the new wires;
* the timing views keep their pins and their 1,831 arcs at each corner, with
  figures from the new layout;
* the hand-off constraints of both modes are unchanged, word for word.

The scan chains keep their ports and the order of their flops; the 39 new
flops lengthen chains 0 to 7 to 1,185 or 1,186 flops, and chain 8 is unchanged.

Release 2.0
===========

Release 2.0 is a new layout of release 1.1's function. The register map, the
ID (0x5051_4402), the ports, the interface's behaviour, the clocks, modes,
constraints and port budgets are release 1.1's, and the release 1.1 bench
passes unchanged. The outline, pin sides, pin order and pin positions are
release 1.1's too: the pins are placed from a table written from release
1.1's final layout, and ``make check-base-pins`` builds release 1.1 from its
commit and holds the new layout's ports, pins, pin order and outline to it
with sign-off's frozen check (r26, r28). The macros keep their places.

For integration the differences are these:

* standard cells take less power on the workload, from the clock gates on the
  prepasses' and decoders' storage (the plan, Power), and the block's total
  falls with them (figures in the README);
* 46 clusters of spare cells, 506 cells named ``spare_*``, are placed and
  fixed over the rows, inputs tied low and outputs open; they are not in the
  scan chains, hold no state that a test reads, and draw only leakage;
* the abstract's obstructions, the timing views' figures, the netlist, the
  SPEF and the GDS describe the new layout, while the views keep release
  1.1's pins and arcs;
* the nine scan chains keep their ports; they are stitched again by location,
  so the order of flops within a chain is not release 1.1's.

A later fix that needs only a few gates can be made on this layout in the
metal and via layers alone, from the spare cells (the flow document, Spare
cells).

Release 2.1
===========

Release 2.1 adds STATUS bit 2, HEADER_WAITING, which is 1 while a page header
waits at the head of the input buffer because CTRL.BITMAP_READY is 0, and ID
reads 0x5051_4403. Releases 2.0 and earlier read 0 at STATUS bit 2, so
firmware can tell the releases apart by ID (``doc/interface.rst``, Registers).
No other register, port, timing budget or behaviour at the ports changes.

The change is a metal-only ECO on release 2.0's routed layout: five spare
cells are connected in place, and only the wiring of the nets that they join
changes, on M2 to M7 with vias V1 to V6. No cell is added, removed, resized or
moved, and the fill, the supply grid and the clock tree are release 2.0's
(r29). ``make handoff`` builds release 2.0's views in ``build/handoff`` and
release 2.1's in ``build/eco2/handoff``, with the same scripts. Chip
integration takes release 2.1's in place of release 2.0's:

* the GDS, netlist and SPEF describe the changed wiring;
* the abstract's size, pins and pin shapes are release 2.0's, byte for byte;
  only its obstructions follow the new wires (r29);
* the timing views keep their 540 pins and their arcs at each corner (1,944
  at SS, 1,945 at TT and 1,946 at FF, as in release 2.0), with figures from
  the changed layout;
* the hand-off constraints of both modes are release 2.0's, word for word;
* the scan chains, their ports and the order of their flops are unchanged.

Release 3.0
===========

Release 3.0 is release 2.1's function laid out again: the programming
interface, ID 0x5051_4403 and STATUS.HEADER_WAITING are release 2.1's, and no
register, port, timing budget or behaviour at the ports changes. Chip
integration takes release 3.0's views in place of release 2.1's (run r36):

* the abstract's size (302.616 x 77.76 um), its 540 pins and every pin's
  shapes are release 2.1's, text for text, and the DEF's pins and die area
  byte for byte; its obstructions follow the new layout;
* the timing views keep the same pins and the same number of arcs at each
  corner, with figures from the new layout;
* the hand-off constraints of both modes are release 2.1's but for the
  register that each mode's port budgets take as the mean clock arrival,
  which the sign-off helper picks from the layout;
* the GDS, netlist and SPEF describe the new layout; the scan chains keep
  their ports and lengths, but the order of their flops is new, since the
  flops behind one clock gate now follow each other (``doc/flow.rst``, Scan
  chains and hold).

Release 4.0
===========

Release 4.0 is release 3.0's block closed at 833 ps (1.2 GHz) at SS, for the
controller's faster part: function, programming interface, ID 0x5051_4403,
ports and behaviour at the ports are release 3.0's. The locked limit on the
core clock is a longest period, so release 4.0 also serves the 1.1 GHz part;
release 3.0 serves the 1.1 GHz part only. Against release 3.0's views (run
r36), release 4.0's (run r43) differ as follows:

* the abstract's size (302.616 x 77.76 um), its 540 pins and every pin's
  shapes are release 3.0's, text for text, and the DEF's pins section and die
  area byte for byte; its obstructions follow the new layout;
* the timing views keep the same 538 pins and 1,835 arcs at each corner, with
  figures from the new layout;
* the hand-off constraints set ``core_period`` to 833 ps and take the core
  clock's period and the bounds of one core period on the reset and the APB
  crossings from it (833, 5,833 and 10,833 ps against 909, 5,909 and 10,909
  ps); each mode's budgets name another register as the mean clock arrival,
  which the sign-off helper picks from the layout; the port budgets are
  unchanged;
* the GDS, netlist and SPEF describe the new layout, with 65 more registers in
  the input stage; the scan chains keep their ports, and their lengths follow
  the registers.

Release 4.1
===========

Release 4.1 is release 4.0's block laid out again with a flow whose estimates
hold on every placement: RTL, constraints, period (833 ps), function,
programming interface, ID 0x5051_4403, ports and behaviour at the ports are
release 4.0's. One kept wire was added in the core reset synchronizer
(``doc/plan.rst``, Release 4.1); it changes no register and no behaviour.
Against release 4.0's views, release 4.1's (run r56) differ as follows:

* the abstract's size (302.616 x 77.76 um), its 540 pins, their directions and
  every pin's shapes are release 4.0's, text for text, and the DEF's pins
  section and die area byte for byte; its obstructions follow the new layout.
  The release 4.0 views compared were built from release 4.0's own commit
  with ``make handoff-views`` at seed 1 and 4 threads, so their obstructions
  are not r43's, whose build used 8;
* the timing views keep the same 538 pins and 1,835 arcs at each corner
  (read back by ``make handoff``: 798 clock-to-output, 780 combinational, 126
  setup, 123 hold, two each of width, period and the clock tree paths), with
  figures from the new layout; read as a cell at TT with every port at the
  clock edge, 544.1 ps of setup and 42.5 ps of hold remain;
* the hand-off constraints of both modes are release 4.0's but for the
  registers that each mode's port budgets take as the mean clock arrival
  (core clock: ``u_out_stream.g_skid[1].entry[320]``, APB clock:
  ``u_apb.state[1]``), which the sign-off helper picks from the layout; the
  port budgets and the core period are unchanged;
* the GDS, netlist and SPEF describe the new layout; the scan chains keep
  their ports and lengths.

Release 5.0
===========

Release 5.0 adds a second hard block of the same RTL, ``pqd_tall``, for a
slot whose stream edges are its short edges. Its function, programming
interface, ID (0x5051_4403), clocks, modes, port budgets and behaviour at the
ports are ``pqd``'s; only the outline and the pins' sides differ. Its views
carry the cell name ``pqd_tall`` (netlist module, LEF macro, Liberty cell, GDS
top cell and SPEF design), so that one chip can hold both outlines. ``make
LEVEL=pqd_tall handoff`` builds them into ``build/pqd_tall/handoff`` and reads
them back under that name. ``pqd`` is release 4.1's, byte for byte.

.. list-table::
   :header-rows: 1

   * - item
     - ``pqd``
     - ``pqd_tall``
   * - cell name
     - ``pqd``
     - ``pqd_tall``
   * - abstract size
     - 302.616 x 77.76 um
     - 109.566 x 219.24 um
   * - input stream ``s_axis_*``
     - west edge
     - north edge, middle, over the page buffers' channel
   * - output stream ``m_axis_*``
     - east edge
     - south edge, middle
   * - APB, scan, test, ``apb_clk``, ``apb_rst_n``
     - north edge, west end
     - north edge, west end, east of the west macro column
   * - ``core_rst_n``
     - north edge, mid-length
     - north edge, beside the input stream
   * - ``core_clk``
     - north edge, mid-length
     - west edge, mid-height, on M4
   * - edge with no pins
     - south
     - east
   * - pin layers
     - M5 on the north edge, M4 on the west and east edges
     - M5 on the north and south edges, M4 for ``core_clk``
   * - timing views
     - ``pqd_SS.lib``, ``pqd_TT.lib``, ``pqd_FF.lib``
     - ``pqd_tall_SS.lib``, ``pqd_tall_TT.lib``, ``pqd_tall_FF.lib``
   * - constraints
     - ``pqd_func.sdc``, ``pqd_shift.sdc``
     - ``pqd_tall_func.sdc``, ``pqd_tall_shift.sdc``

Both abstracts have 538 signal pins and the supply pins on M9. The timing
views of ``pqd_tall`` have the same arcs as ``pqd``'s (798 clock-to-output,
780 combinational, 126 setup, 123 hold at each corner), with its own figures.
The pin positions stand in ``blocks/pqd_tall/pins.tsv``, which
``blocks/pqd_tall/pin_table.py`` writes.

Release 5.1
===========

Release 5.1 lays out both levels again from one RTL change: EVENTS.PAGE_DONE
and PAGES_DONE are set when a page's end group leaves the gather lanes, after
every count of the page, so a read of VALUES_FILTERED once PAGE_DONE has been
seen holds every value of the page while the east port is held. PAGE_DONE,
PAGES_DONE and an interrupt enabled on PAGE_DONE now wait with the page while
the east port is held, and come no later than the cycle in which the page's
last beat is accepted. Names, outlines, pins, pin layers, modes and the views'
file names are release 5.0's; the views are written from the new layouts.

Release 5.2
===========

Release 5.2 has release 5.1's function on the layouts released before it:
``pqd``'s release 4.1 layout and ``pqd_tall``'s release 5.0 layout, each
changed by a functional ECO that moves the two loads of one register's output
to another register's output and routes those two nets again (Flow, Functional
ECO on a released layout). Every cell stays where it stood, with its clock tree;
on ``pqd_tall`` one flip-flop takes the SLVT flavor of its master. Names,
outlines, pins, pin layers, modes and the views' file names are unchanged; the
views are written from the changed layouts, whose clock trees are the released
ones.

Boundary
========

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - budget in func
     - load
   * - ``s_axis_*``
     - west
     - 360 ps in and out of the core period
     - 4 fF
   * - ``m_axis_*``
     - east
     - 450 ps in and out of the core period
     - 10 fF
   * - ``apb_*``
     - north, west end
     - 5.0 ns in and out of 10 ns
     - 4 fF
   * - ``scan_*``
     - north, west end
     - 3.0 ns in and out of 10 ns, shift only
     - 4 fF
   * - ``core_clk``, ``core_rst_n``
     - north, mid-length
     -
     -

Budgets count from the mean clock arrival at the block's registers, and every
input is assumed to be driven by ``BUFx4_ASAP7_75t_L``. ``s_axis_tready`` comes
from registers (the input buffer's room flag and CTRL.ENABLE), gated only by the
raw ``core_rst_n``, and the input-stream
ports go straight to the registers of a two-entry input buffer. No input
reaches an output without a register in func mode, apart from the two resets
to their port gates, so the Liberty view has no combinational arc between the
streams and the source may drive ``s_axis_tuser`` anywhere within its budget.

Signals use M1 to M7. The supplies VDD and VSS are pinned on M9 straps; M8 and
M9 carry power only. The static drop inside the block is held to 3% of the
supply with 2.5 mW for each dictionary macro and 2.0 mW for each page buffer.

Clocks and resets
=================

``core_clk`` and ``apb_clk`` are asynchronous. Either reset can be asserted at
any time; each is synchronized inside the block, and the ports close at once
on assertion. In scan shift, ``scan_mode`` and ``scan_en`` are 1, both clocks
run at 10 ns, and nine chains run from ``scan_in[n]`` to ``scan_out[n]``:
chains 0 to 7 on ``core_clk`` and chain 8 on ``apb_clk``.

Firmware start-up
=================

After a core reset:

#. Write CTRL.ENABLE (with CTRL.RESYNC if the west neighbour may be in the
   middle of a section).
#. Send the dictionary section.
#. Write BITMAP0 to BITMAP15 for the predicate, then set CTRL.BITMAP_READY.
#. Send pages. Pages that break the block's limits are dropped and counted,
   and are left to firmware.

To change the predicate for the same dictionary, clear CTRL.BITMAP_READY,
wait until STATUS.PAGE_IN_FLIGHT is 0, write the bitmap, and set the flag
again.
