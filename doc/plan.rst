======================
Rastatt-PQD block plan
======================

Rastatt-PQD decodes and filters dictionary-encoded Parquet data pages of flat
columns. Page bytes arrive on a 64-bit AXI4-Stream at the west edge and are
written into two page buffers. A prepass finds the run headers of both hybrid
streams, two run decoders deliver eight definition levels and four dictionary
indices a cycle, and null alignment pairs each present level with an index.
Four gather lanes look each index up in their own copy of the dictionary and of
the filter bitmap. Compaction packs the values that are present and selected
into 256-bit beats, which leave at the east edge with a 16-bit page offset for
each value. Firmware loads the bitmap over APB.

The block is one flat level, ``pqd``, in ASAP7, timed at 833 ps (1.2 GHz) at
SS, 0.63 V, 100 C, with hold also checked at FF. What is seen at the ports and
registers is specified in the interface document (Rastatt-PQD interface); this
plan gives the structure behind it.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``pqd``
     - top level, wiring only
     - both
   * - ``pqd_in_stream``
     - west input buffer, section decode, header checks, page-buffer and
       dictionary write addresses, pages in flight
     - core_clk
   * - ``pqd_prepass`` (x2)
     - hybrid run-header parser and its descriptor queue
     - core_clk
   * - ``pqd_level_decoder``
     - eight levels a cycle from at most two runs
     - core_clk
   * - ``pqd_index_decoder``
     - four indices a cycle from at most two runs
     - core_clk
   * - ``pqd_null_align``
     - one index to each present level, page offsets, issue to the lanes
     - core_clk
   * - ``pqd_dict_broadcast``
     - register slices that carry dictionary writes and bitmap loads along
       the strip
     - core_clk
   * - ``pqd_gather_lane`` (x LANES)
     - address register, two dictionary macros, 512-bit bitmap, read register
     - core_clk
   * - ``pqd_compact``
     - drops nulls and filtered values, packs four values a beat
     - core_clk
   * - ``pqd_out_stream``
     - east output register and two-entry skid buffer
     - core_clk
   * - ``pqd_apb_slave``
     - APB3 slave, request and acknowledge handshake to the core domain
     - apb_clk
   * - ``pqd_core_regs``
     - control, status, events and counters in the core domain
     - core_clk
   * - ``pqd_sram_1r1w_128x64``
     - wrapper of ``fakeregfile_128x64``
     - core_clk
   * - ``pqd_sram_1rw_256x64``
     - wrapper of ``fakeram_256x64``
     - core_clk
   * - ``pqd_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on scan_en
     -
   * - ``pqd_sync``
     - two-flop synchronizer
     -
   * - ``pqd_reset_sync``
     - reset synchronizer and port gate, with scan bypass
     -

LANES is 4. Three lanes would be taken only if the four-lane block, placed,
were more than 25% over 50,000 instances and three lanes came nearer; the
first synthesis counts both (see the runs record).

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - use
   * - ``u_level_buf``
     - fakeregfile_128x64 (1R1W)
     - 128 x 64
     - definition-level ring, 1 KB
   * - ``u_index_buf``
     - fakeregfile_128x64 (1R1W)
     - 128 x 64
     - index ring, 1 KB
   * - ``u_lane[n].u_dict_lo``, ``u_lane[n].u_dict_hi``
     - fakeram_256x64 (1RW)
     - 256 x 64 each
     - dictionary entries 0 to 255 and 256 to 511

Both macros have one typical-only Liberty view (218 ps clock to output, 50 ps
setup and hold), so every figure that depends on them is an estimate, and
their cells are derated by 10% in timing. The kit's simulation model of
fakeregfile_128x64 has the wrong ports, and the kit's fakeram_256x64 model ORs
writes into the array, so the project keeps its own models of both. The write
mask of the 1R1W macro is tied high, and its read port reads only words written
at least one cycle earlier. The fakeram read data holds while ``ce_in`` is low,
which the stall relies on.

Dataflow
========

Input and page buffers
----------------------

``pqd_in_stream`` takes the west port into a two-entry input buffer whose
ready is a register, so no path runs from an input port to ``s_axis_tready``.
A beat that has to wait (a header while the bitmap is not ready, a dictionary
beat while a page is in flight) waits at the head of this buffer, and the port
closes once the beat behind it has arrived. In steady streaming the buffer
holds one beat and adds one cycle ahead of the section decode, outside the
latency bound. A beat taken from the head has its header checked or its
dictionary entry counted, and enters a second two-entry skid buffer, which
keeps the page-buffer stall away from the head. The section decode follows
that skid buffer. Level and index bytes go to their page buffer, which is a
ring of 128 words with write and read pointers. The input stalls only while
the buffer that a beat is for is full, and a decoder reads only words written
at least one cycle earlier. A page's level section may
be written into words that the previous page's level decoder has released.
This cannot deadlock, because every index of the previous page is already
written when the next page's levels arrive, and a page's level section is at
most 1 KB, which the header checks before the page is accepted.

Dictionary beats are written to every lane through the broadcast slices, one
entry a cycle, and wait while any page is in flight.

Prepass
-------

Each stream has a prepass that parses the run headers and queues a descriptor
for each run: kind, bit offset in the buffer, value count, and the RLE value,
with marks for the start and end of a section. Neither prepass stalls the
input. A prepass reads its stream through the page buffer's read port in the
cycles that its decoder leaves free, so when its queue is full it simply falls
behind the writer and catches up later. An earlier form of the plan let the
index prepass stall the input on a full queue of 16; at each page change the
lanes then starved for about a hundred cycles while the next page's header and
level section came in (see the design review).

The queue needs to cover only the prepass's own read latency at the decoder's
highest run rate. The level decoder takes up to two runs a cycle, and a
prepass needs three cycles from its read request to a queued descriptor, so
six entries keep the decoder busy; the queue has 16 to absorb header bursts.

Decoders and null alignment
---------------------------

The level decoder delivers eight levels a cycle and the index decoder four
indices a cycle, each from at most two runs, into small queues of decoded
groups. A group that would span three runs is delivered short, so four values a
cycle hold for runs of four or more. Each decoder passes on its section's end
mark after the last element.

A value is present when its definition level equals the header's max_level;
with a level width of 0 every value is present. Null alignment keeps a
16-level window and an 8-index window. Its one-cycle loop is only the window
advance: the present count of the first levels, the shift, and the refill from
the queues. It stops a page at the header's level count and then discards
what is left of both sections up to their end marks, which removes the padding
of the last bit-packed group. When the level section ends before the level
count, or a present level meets the end of the index section, the page ends
early: its values up to that point stand, the page gets its page-end group and
``m_axis_tlast``, and an event is set. Each issue group carries a page-end bit,
and a page that ends on nulls issues an empty group with that bit set.

Gather lanes, compaction and output
-----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - register at its end
   * - issue
     - null alignment, west third
     - issue register (index, offset, valid per lane)
   * - transport
     - along the strip
     - lane input slice, not counted in the latency
   * - G0
     - lane
     - gather address register
   * - G1
     - lane
     - macro read (inside the macro), bitmap bit register
   * - G2
     - lane
     - read register: value chosen by index bit 8, keep bit, offset
   * - G3
     - east end
     - compaction input register
   * - G4
     - east end
     - packed beat register
   * - G5
     - east end
     - output register, which drives the east port

From the gather address register to the east port is five cycles, or six for a
value that waits one cycle in the remainder, against the limit of six.
Compaction emits a beat when it holds four values of one page, when its oldest
value has waited one cycle, or at a page end, so no value waits longer. The
remainder holds up to four values, and compaction raises the stall when the
next group could overflow it.

Flow control is a registered stall that holds every stage from issue to G4 at
once and holds each macro's read by dropping its chip enable.
``m_axis_tready`` reaches only the output skid buffer, whose two entries cover
the cycle that the registered stall takes to act.

A page is in flight from the acceptance of its header until its page-end group
has left the lanes, because a held read waits at a macro's output. The same
pulse sets EVENTS.PAGE_DONE and counts PAGES_DONE: the lanes count a filtered
or out-of-range value as its group leaves G1, so by then every count of the
page is in, whatever the east port does, and the page's last beat is still at
least two stages (G3, G4) from the port. Dictionary
writes wait until no page is in flight. Every dictionary section clears the
bitmap-ready flag, and the next page header waits until firmware has loaded the
bitmap and set the flag again. Firmware can also clear the flag itself before
it changes the bitmap of the same dictionary, so that no page is filtered with
part of an old bitmap and part of a new one. Bitmap writes are accepted only
while the flag is clear and no page is in flight.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - source
   * - core_clk
     - 833 ps (909 ps up to release 3.0)
     - 10 ns
     - north edge, mid-length
   * - apb_clk
     - 10 ns
     - 10 ns
     - north edge, west end

The clocks are asynchronous. APB accesses cross by a four-phase request and
acknowledge handshake through ``pqd_sync``, with address and data held stable
while the request is high, and the core's interrupt level crosses through a
synchronizer.

Each clock has its own active-low reset. ``pqd_reset_sync`` passes the raw
reset through two plain flip-flops, and the functional registers use that
copy, which is asserted and released on the clock. An asynchronous assertion
therefore never reaches part of a register bank inside its setup window. The
ports are gated by the raw reset ANDed with a third flip-flop that releases one
cycle after the functional reset, so they close at once and open last. The
core reset also has its own synchronizer in the APB domain, through which any
access that a core reset overlaps ends with PSLVERR, at every address, but for
two limits: an access that begins within two core_clk cycles after the reset
ends may also end with PSLVERR, and a reset that begins less than three apb_clk
cycles plus three core_clk cycles before the edge that ends an access may leave
it without error, the access having taken effect before the reset. ASAP7's scan flip-flops
have no asynchronous reset, so no register uses one.

After a core reset the input stays closed until firmware sets CTRL.ENABLE.
Firmware knows whether the reset cut a section, which the block cannot tell
once its state is cleared, so it chooses between a start at a section
boundary and a discard through the next ``s_axis_tlast`` (CTRL.RESYNC).

Modes are ``func`` and ``shift``. In ``shift`` scan_en and scan_mode are 1, both
clocks run at 10 ns, and the reset synchronizers are bypassed. Clock gates are
ICGs with their test enable on scan_en. There are nine chains: eight on
core_clk and one on apb_clk, stitched by location after the first global
placement, and no chain ends on a synchronizer's first stage. The reset
synchronizers stay plain flip-flops outside the chains, because scan_mode
bypasses them, so their state reaches nothing that a test observes, and
shifting through them would pulse the functional reset.

Power
=====

Release 1.1 takes 77.9 mW at TT on the workload test: 60.9 mW in the macros
(36.9 mW from their typical-only Liberty views and 24.0 mW from the
specification's figures, which sign-off adds) and 17.0 mW in standard cells.
Release 2.0 takes the standard cells to at most 15.3 mW on the same case,
corner, mode and activity window, with every other target held, so that
sign-off's total is at most 76.2 mW. Both are goals in the sign-off
configuration.

The starting build of release 2.0 (run r17, the release 1.1 RTL laid out by the
release's flow) takes 17.05 mW in standard cells. ``scripts/power_split.py``
splits sign-off's per-instance power table by kind. A flop whose output never
toggles on the workload spends its internal power on its clock pin alone, and
the median of those flops, per cell, stands for the clock-pin power of every
clocked flop of that cell.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - register clock pins (estimate)
     - 8.68
     - 50.9%
   * - clock buffers
     - 3.97
     - 23.3%
   * - combinational logic
     - 3.18
     - 18.7%
   * - register data and output switching
     - 0.87
     - 5.1%
   * - clock gates
     - 0.18
     - 1.1%
   * - leakage
     - 0.17
     - 1.0%

Half the power is the clock pins of flops, and a quarter the tree that drives
them. An SDFHx1 at RVT takes 1.32 uW on its clock pin at 1.1 GHz whatever its
data does. Of the 9,587 flops, 6,361 are clocked every cycle, and six groups
among them are storage written one entry or word at a time. Their data enables
only recirculate the value in the other entries, so the clock is spent there
for nothing.

.. list-table::
   :header-rows: 1

   * - storage
     - flops
     - mW (r17)
     - written per cycle
   * - descriptor queues of both prepasses, 16 entries each
     - 1,248
     - 1.79
     - up to two entries
   * - word windows of both prepasses, 8 and 4 words
     - 768
     - 1.16
     - at most one word
   * - group queues of both decoders, 8 entries each
     - 432
     - 0.56
     - at most one entry

Each entry or word gets its own clock gate (``pqd_clock_gate``, test enable on
scan_en), 60 gates in all, and keeps its release 1.1 write condition as a data
enable behind the gate. Every gate enable comes from registers alone, so that
it settles early in the cycle. A window word is clocked when the read-return
register and the tail pointer select it, and a decoder entry when the stage
register is valid and the write pointer selects it. Each is exactly the
release 1.1 write condition, which the decoders' room check and the window's
read limit already keep from reaching an unread entry. A descriptor queue is
written by the parser, whose push and advance settle late in the cycle, so an
entry is clocked whenever the write pointer or the write pointer plus one
selects it (two of the 16 entries a cycle). Each gate enable therefore holds in
every cycle that writes its entry, and the synthesized netlist of release 2.0
is proved equal to release 1.1's RTL as well as to its own.

Expected saving, from the table of r17: the queues' clock pins lose 14 of 16
cycles (1.57 mW), the windows 7 of 8 and 3 of 4 (0.97 mW) and the decoder
queues 7 of 8 (0.49 mW), 3.0 mW in all. The clock tree below the new gates
toggles only with them, which saves at most 0.9 mW (0.41 uW of tree power a
sink is the whole tree's average, trunk included). The 60 gates add about
0.13 mW. Standard cells should then take between 13.3 mW and 14.2 mW, the
upper figure with no saving in the tree. No function, register or existing
clock gate is removed, and the block's latency, pipeline and interface are
unchanged. A gate enable held at 1 is a redundant fault for scan and an
equivalent mutant, since the data enable still holds the entry.

The measure was built in r19 and kept for release 2.0: the cells took 13.09 mW
there, 13.16 mW in r26 and 13.39 mW in release 2.0's build r28, against
17.05 mW in r17, and sign-off's total fell from 77.94 mW to 74.28 mW.

Other measures were weighed and not chosen, since the first reaches the goal
with margin. SLVT flops take 1.59 uW on the clock pin against 1.32 at RVT, and
the 743 that synthesis and repair chose would save about 0.20 mW at RVT, at
the cost of their setup slack. Power recovery on the combinational logic
(3.2 mW) would save a few tenths of a milliwatt at most, and leakage is 1% of
the total at TT.

Floorplan
=========

The outline is 4:1 with the long edges north and south, and data flows west to
east. The core area is the synthesis's cell area plus the macros' area, over
0.52. For the frozen RTL that is (5,631.8 + 6,179.7) um2 / 0.52 = 22,714 um2,
which on whole rows and sites of ASAP7 (0.270 um by 0.054 um) gives 280 rows of
5,564 sites, a core of 300.46 x 75.60 um. Four rows of margin on each side for
the pins and the strap ends make a die of 302.62 x 77.76 um (23,531 um2). The
region edges of the plan's first drawing scale with the measured width.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
   * - first tenth
     - the two page buffers against the south edge, facing each other across
       a shared pin channel; input stream logic and the APB slave above them
   * - up to about a quarter, full height
     - prepasses, decoders, null alignment, core registers
   * - up to about seven eighths
     - four lane pairs of dictionary macros against the south edge, lane 0
       westmost; lane logic and bitmaps in the band above its pair
   * - east end, full height
     - compaction and the output stream

In a lane pair the west macro is mirrored (MY) so that both pin edges face a
shared channel of about 10 um, which holds the address and read registers.
Pairs are 2 um apart back to back. Macros keep R0 or MY, sit on the
manufacturing grid, and have a 1 um halo. Nothing is pinned on the south edge.

Signals use M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps, which also
reach the macros' M4 pins, and M8 and M9 straps, which carry the block's supply
pins on M9. Static drop is held to 3% with 2.5 mW per dictionary macro and
2.0 mW per page buffer.

The block is flat, so there is one level and no flat timing across a hierarchy
to run.

Timing
======

Placed timing at SS is judged with scan flip-flops, clock gates, 5% OCV and
27 ps of setup uncertainty. The risks are the null alignment loop, the
lane-to-east transport (lane 0 is about 180 um from the compaction input), the
read path from a macro through the index-bit-8 select, the stall fan-out along
the strip, and the hold of every macro input (50 ps at every corner). The
broadcasts are cut by register slices, so none of them spans the strip in one
cycle. SLVT is held to 35% of instances.

RTL freeze
==========

The RTL is frozen as of commit cc7aabc. The whole sign-off run r09 passed on it,
and none of its reports called for a further RTL change. The outline is fixed
with it: a die of 302.62 x 77.76 um (23,531 um2) and a core of 300.46 x 75.60 um,
derived at 52% utilization from that RTL's synthesis, which reaches 58.4% once
routed. A later RTL change needs a reason from a report, a review finding or a
failing test.

The input buffer at the west port, the bounded array reads in the prepass
and null alignment, and the page end marked at the head of the input buffer
whatever CTRL.ENABLE holds came after the freeze, each for a finding of the
review of the frozen design (R3-1, R3-2 and R3-1a). Synthesis of the RTL just
before them (commit f0fdaf6) gave 37,124 cells, 9,393 of them registers, and
11,685.9 um2. With them it gives 38,001 cells, 9,548 of them registers, and
11,765.3 um2, which is 51.8% of the fixed core; with the synthesis margin of
the flow's stage table it gives 37,982 cells (r12). The outline stays as
fixed.

Release 2.0 changes the RTL once more, for the power split of r17 (the Power
section, reviewed as DR2-P1 to DR2-P6): clock gates on the prepasses' and
decoders' storage, and the queues held in packed arrays. The synthesized
netlist is proved equal to release 1.1's RTL (``make
equivalence-release-1.1``), and the outline and pins are release 1.1's.

Release 2.1
===========

Release 2.1 adds STATUS bit 2, HEADER_WAITING, and the ID 0x5051_4403, so that
firmware can tell it from release 2.0 and see a header held back by
CTRL.BITMAP_READY (``doc/interface.rst``). It is made in metal and vias alone
on release 2.0's routed database, with the spare cells, and the head's RTL,
constraints and flow stay release 2.0's; the RTL and test changes are patches
in the ECO's folder of commit a38c940 (reviewed as DR21-1 to DR21-3).

The bit is the head's valid bit AND no discard AND a section start AND the
head's kind a header AND NOT BITMAP_READY, read through the core register
block's read path like the other STATUS bits. The head's valid bit is needed
because the kind field is not reset: after a core reset that cut a header
wait, the kind still reads header over an empty buffer. The input stage's
hold-back term, which the bit could have been formed from, exists in the
netlist only merged into its accept logic, so the ECO builds the bit from a net
that carries the valid head at a section start without a discard, with kind
bit 1 low, and from kind bit 0 and BITMAP_READY. The new ID needs the ID
address ORed into read data bit 0. Five spare gates serve both (run r29), from
two clusters between the input stage's head logic and the read path.

No cell is added, removed, resized or moved, the fill, the supply grid and M1
stay, and at most 100 nets may be rerouted; these goals stood in the ECO's
sign-off configuration of that commit. The new paths run from the address and input stage
registers to the response register within one core cycle, with about 250 ps to
spare at SS.

Release 3.0
===========

Release 3.0 is a new base: release 2.1's function laid out again, with the
programming interface of release 2.1 (ID 0x5051_4403, STATUS.HEADER_WAITING).
The changes of release 2.1's RTL and test patches are folded into the RTL, the
model, the case generator and its cases, the counter bench and the four-state X
bench, so that the bench and its cases are release 2.1's. The ECO's folder and
configuration leave the head; the generic ECO scripts stay for the next
metal-only change, and the three mutants of the header-wait term stay a test of
the head (``make check-header-wait-mutants``). The outline, pin sides, pin order
and positions, macro placement, scan ports, clocks, modes, constraints, port
budgets, the 46 spare clusters and the 60 clock gates stay release 2.0's.
Releases 2.0 and 2.1 are rebuilt from commit a38c940 (``make signoff`` there
builds both).

The standard-cell area goal is 7,250 um2 against release 2.0's 7,502 um2: the
154 um2 that the stage margins of 145 and 152 ps cost and about 100 um2 of hold
buffers are taken back, while the 148 um2 that the layer RC refit added stays
(review DR3-1). Both power goals stay. The area is taken back at its causes:

- The clock gates' enables are timed before the clock tree against the clock
  that each gate will see under it, so that the stage margins no longer carry
  the gates' early clock (``doc/flow.rst``, Clock gates before the tree;
  reviewed as DR3-2 and DR3-4). No register is added on an enable path.
- The scan chains take the flops behind one clock gate together, since most of
  release 2.0's extra hold buffers stood on shifts between gated branches
  (``doc/flow.rst``, Scan chains and hold). The chains, their count, their
  ports and the shift order's rules are otherwise release 2.0's.
- The clock tree is held so that each gate's registers arrive with the free
  registers near them (DR3-5), and the layer ratios are worked on at their
  cause (DR3-3).

Release 4.0
===========

Release 4.0 is release 3.0's block closed at 833 ps (1.2 GHz) at SS, for the
controller's faster part. Function, programming interface and ID
(0x5051_4403) are release 3.0's, and so are the outline, pin sides, pin order
and positions, macros and their placement, spare clusters and scan ports, so
the abstract is unchanged and either grade fits the same slot. The locked
limit on core_clk is a longest period, so one layout closed at 833 ps serves
the 1.1 GHz part as well. The port budgets are the neighbours' own delays and
stay absolute (360 ps west, 450 ps east, 5.0 ns on APB); the bounds tied to
one core period, on the reset and the APB crossings, follow the period.

The core period is set once, as the first clock of ``design.json``. Both
modes' constraints read it from there, and the benches of the project take it
by plusarg from the Makefile, which reads the same file. The goals are a
period of at most 0.833 ns, 7,600 um2 of standard cells (release 3.0's 7,162.6
um2 and about 6% for a 9% faster clock and its margins), 16.7 mW of
standard-cell power (15.3 mW scaled by 1.2/1.1) and 81.0 mW in all, which adds
the macros' Liberty power scaled the same way and the fixed 24.0 mW for the
ten macros.

At 833 ps with nothing else changed (run r37), every failing endpoint but one
lay in the prepasses' parse step and descriptor queues, 33 to 36 levels of
SLVT logic over 740 to 760 ps from ``position`` and from the input stage's
record pop pointers. The logic depth was the cause, so two units changed, each
keeping its behaviour at its ports cycle for cycle:

- The input stage's record queues (``pqd_in_stream``) give their head from
  registers that always hold the entry at the pop pointer, written on the edge
  that writes that entry or pops the queue, and the full flags are registers
  too. The pop from the prepass picks one of two prepared values, one
  multiplexer ahead of the registers. It removes the pop pointer's decode and
  the four-entry read from the paths into the parse step (r37: 584 failing
  paths started at the pop pointers, at -40.1 and -42.1 ps after the tree);
  65 registers are added.
- The prepass (``pqd_prepass``) writes the two queue slots after the write
  pointer on every step that advances, selected by the write pointer alone,
  so the pushes no longer steer the 16 x 46 write selects; it forms the first
  and second run headers, their fits and their ends at every byte offset and
  selects them once by the offset; it takes the chunk size as a one-hot choice
  over precomputed results; and it computes the section end from word
  differences and the level counts of two runs with one three-input sum (r37:
  the queue entries at -42.8 ps and the loop registers at -34 to -39 ps after
  the tree). Slots past the write pointer now hold the last value written, so
  the descriptor fields differ from release 3.0's only while their valid bit
  is low.

No register is added on a data path, the six-cycle bound from the gather
address register to the east port is untouched, and the null-alignment loop
keeps its one-cycle advance. The netlist is proved equal to this RTL by the
equivalence checker in CI and by sign-off's rtl check, and the locked bench
passes unchanged with the same cycle counts.

Release 4.1
===========

Release 4.1 is release 4.0 laid out again with a flow whose estimates agree
with extraction on every placement. Function, ID (0x5051_4403), constraints,
the core period of 833 ps and release 4.0's four goals stay, and so do the
outline, pins, pin order, macros, spare clusters and scan ports, so the
abstract is release 4.0's. Release 4.0 stays buildable from commit 9ddd934.

The RTL changes in one place. The reset-path report of every stage
(``make reset-paths``) showed the port path from the core reset
synchronizer's second stage to ``s_axis_tready`` running through the gates
that form the core reset tree's root: synthesis shared the second stage's
term of the port gate with the root's multiplexer, placement put those gates
among the root's loads at the east end, and the path crossed the strip twice,
from the synchronizer to x = 237 um and back to the west port (52.5 ps of
slack at extraction on seed 1). The registered part of the port gate
(``stage_second & port_open``) is now a kept wire of its own in
``pqd_reset_sync``, so the gate is placed on the way to the ports, and the
synchronizer itself is placed beside its port at the middle of the north
edge. On seed 1 the port path then has 96.7 ps at extraction and the worst
recovery path 105.3 ps against 106.4 ps. The logic is unchanged: the ports
still close with the raw reset and open one cycle after the registers, with
one resolving point, so the locked bench's accesses in the first cycle after
each reset see what they saw on release 4.0.

The differential runs that show release 4.0's input stage and prepass equal to
release 3.0's at their ports are repository targets outside CI (``make
diff-in-stream``, 26 million cycles, and ``make diff-prepass``, 2 million
cycles, each with a ``-bad`` target that shows a one-line change caught). Both
copies get the same random traffic, with pages, dictionaries, malformed
sections, back-pressure and resets in mid-traffic, and every output is
compared at every rising edge; a prepass descriptor field is compared only
while its valid bit is set. Both copies start from all-zero storage, so
behaviour from differing power-up contents is not covered, and neither are
unknown values, scan mode, or record sequences that the input stage cannot
produce.

Release 5.0
===========

Release 5.0 adds a second level, ``pqd_tall``: release 4.1's RTL (top module
``pqd``, ID 0x5051_4403), its two modes, clocks and constraints laid out in a
2:1 outline for a slot whose stream edges are its short edges. The neighbours
stand in the same relation as in ``pqd``'s slot, so the port budgets stay
(360 ps at ``s_axis_*``, 450 ps at ``m_axis_*``, 5.0 ns at ``apb_*``), and so
do release 4.0's four goals, the core period of 833 ps and every other target
of ``pqd``. The hand-off views carry the cell name ``pqd_tall``. ``pqd``
stays as released in 4.1 and rebuilds byte for byte.

``pqd_tall`` is release 4.1's RTL, modes and constraints laid out in a 2:1
outline with the long edges west and east. Data enters at the north edge and
leaves at the south edge, so the units stand in bands from north to south in
the order in which the data passes them. The block's own scripts and settings
stand in its block folder; the stage scripts are ``pqd``'s.

Outline
-------

The core is sized by the specification's rule, the first synthesis's cells and
the macros over 0.52: (5,941.3 + 6,179.7) um2 / 0.52 = 23,310 um2. At 2:1 with
four rows of margin on every side this is 804 rows of 1,989 sites of ASAP7
(0.270 um by 0.054 um).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 107.406 x 217.080 um, 23,316 um2
   * - die
     - 109.566 x 219.240 um, 24,021 um2 (the specification's 23,760 to 24,240 um2)
   * - margin for pins and strap ends
     - 1.08 um (four rows)
   * - synthesized cells and macros, share of the core
     - 52.2%

Regions
-------

The region table gives where placement puts each unit's registers on the
first build (run r58-b3, the middle 80% of each unit's registers). Only the
macros and the core reset synchronizer are placed by the block's scripts.

.. list-table::
   :header-rows: 1

   * - region, north to south
     - contents
   * - north end, y = 184 to 218 um
     - the two page buffers in the middle of the edge under the input pins,
       facing each other across a pin channel of 10 um; the input stage in
       the channel and east of it
   * - upper band, y = 100 to 208 um
     - the level prepass and decoder on the west side (x = 20 to 46 um) and
       the index prepass and decoder on the east side (x = 54 to 86 um), each
       below its page buffer; the APB slave and core registers on the west
       side at y = 120 to 138 um
   * - middle, y = 40 to 94 um
     - null alignment and the address, bitmap and read registers of all four
       lanes
   * - south end
     - compaction (y = 19 to 93 um) and the output stream in the bottom
       16 um along the output pins
   * - west and east edges, y = 22.6 to 196.7 um
     - the eight dictionary macros, four to a side, with the broadcast slices
       along the columns' inner edges

The dictionary macros stand in two columns against the west and east core
edges, each with its pin edge facing the core, so the west column is mirrored
(MY) and the east column keeps R0. Each lane's two macros stand together, lo
above hi, 2.016 um apart, which keeps every macro origin on the M4 pitch and so
every macro pin on an M4 track. The two lanes of a column meet at mid-height,
2.016 um apart, and the columns are centred on the core's height, which leaves
a band of 21.5 um of rows at each end of both columns. The broadcast slices run
from lane 0 to lane 3, so the lanes go down the west column and up the east
one and no slice reaches further than one pair or the width of the core.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - origin (um)
   * - ``u_level_buf``
     - MY
     - 41.423, 184.560
   * - ``u_index_buf``
     - R0
     - 59.783, 184.560
   * - lane 0, hi and lo (west, north pair)
     - MY
     - 1.080, 110.640 and 1.080, 154.656
   * - lane 1, hi and lo (west, south pair)
     - MY
     - 1.080, 22.608 and 1.080, 66.624
   * - lane 2, hi and lo (east, south pair)
     - R0
     - 91.766, 22.608 and 91.766, 66.624
   * - lane 3, hi and lo (east, north pair)
     - R0
     - 91.766, 110.640 and 91.766, 154.656

Macros keep R0 or MY and a halo of 1 um, as in ``pqd``. The page buffers' M5
keep-out over their pin columns before detailed routing is ``pqd``'s.

The lanes' registers were first meant to stand beside their pairs. Placement
takes them instead to the south half, next to compaction, because the
prepasses and decoders fill the upper band from column to column. Held beside
their pairs by placement regions (run r58-b2), the lanes pushed the index
prepass and decoder 100 um south of their page buffer, the global route's wire
grew from 441,010 to 515,947 um (17%) and its congestion moved into the page
buffers' channel (110% of what detailed routing can fill there). The lanes are
therefore left to placement. Each lane's read-select logic still stands beside
its hi macro, and the 64 read bits of its lo macro travel about 45 um down the
pair to it, since the two macros of a lane cannot face each other.

Pins
----

Pins on the north and south edges are on M5 and the core clock is on M4, as
``pqd``'s pins are. Every M5 pin stands on every second M5 track, clear by
0.1 um of the core grid's M5 strap pairs, so that its wire enters the core on
its own track. ``pin_table.py`` in the block folder writes the pin table from
these rules.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - span (um)
   * - scan, test, APB, ``apb_clk``, ``apb_rst_n`` (104 pins)
     - north, west end, east of the west column
     - 19.98 to 36.30
   * - input stream (77 pins) and ``core_rst_n``
     - north, middle, over the page buffers' channel
     - 48.92 to 60.64, ``core_rst_n`` at 54.78
   * - output stream (355 pins), one value after another with its offset
       and keep bits
     - south, middle
     - 26.75 to 83.58
   * - ``core_clk``
     - west, mid-height, between lane 0's and lane 1's pairs
     - y = 109.644
   * - none
     - east
     -

The core reset synchronizer is held in a region 10 um wide and 5.4 um deep
under ``core_rst_n``, which is the page buffers' channel, so its second stage
reaches the port gate of ``s_axis_tready`` at once. Its recovery paths reach
the south end, about 217 um away. On its first routed build (r58-b3, ``make reset-paths``,
extracted) the port path has 132.5 ps of slack and the worst recovery path
138.4 ps, against 89.8 ps and 137.7 ps on ``pqd``'s r56.

The core clock enters between the west column's two pairs. The farthest
register stands 132 um from the clock pin (184 um along x and y), against
170 um (227 um) from ``pqd``'s pin at the middle of its north edge, and
sign-off's mean insertion delay at SS is 211 ps against ``pqd``'s 235 ps.

Supply grid
-----------

The grid is ``pqd``'s: M1 and M2 rails, M5 and M6 straps, M8 and M9 strap
pairs, the same widths, pitches and offsets, and the same macro grid, cut to
the outline. The M9 pairs run the height of the block every 7.2 um, VSS at
4.98 um and VDD at 7.98 um from the west edge and every 7.2 um after. The bumps
stand in three columns on three of these pairs, 36 um apart, with a bump every
43.2 um down each column, alternating between the rails and offset by one bump
from column to column, which gives each rail a bump about every 50 um as in
``pqd``. Each bump is a 16 um pad on one M9 strap, fed at three points along
it.

.. list-table::
   :header-rows: 1

   * - column
     - VSS strap (um)
     - VDD strap (um)
     - rails from the south, at y = 23.2, 66.4, 109.6, 152.8 and 196.0 um
   * - west
     - 19.38
     - 22.38
     - VDD, VSS, VDD, VSS, VDD
   * - middle
     - 55.38
     - 58.38
     - VSS, VDD, VSS, VDD, VSS
   * - east
     - 91.38
     - 94.38
     - VDD, VSS, VDD, VSS, VDD

Scan chains
-----------

The nine chains (eight on core_clk, one on apb_clk) are cut along the data
flow from the north edge and walked in bands of 5 um across it, back and forth
in turn, with the flops behind one clock gate kept together as in ``pqd``. The
block setting ``block_scan_flow`` (``south``) gives the stitching stage the
direction; ``pqd`` sets ``east``, which is its former order.

Hold at the macros
------------------

The ECO stage repairs hold on extraction with the kit's via resistances
(``block_eco_hold_rc`` is ``kit``), which sign-off's extraction uses, rather
than the layer RC table's 0.4 to 0.6 ohm a cut. The macros of a tall column are
clocked at the end of long branches, and on the table's figures the ECO stage
read +5.4 ps at lane 3's address pins where sign-off read -5.9 ps (run
r58-b1). ``pqd`` keeps the table's figures (``table``). On either level, what
the ECO stage leaves missing on sign-off's own extraction is mended by the
timing ECO that follows it (``doc/flow.rst``, Timing ECO on sign-off's
extraction).

Release 5.2
===========

Release 5.2 is release 5.1's RTL (EVENTS.PAGE_DONE and PAGES_DONE from the
gather lanes' page-end pulse; Gather lanes, compaction and output) on the
layouts that were released before it: ``pqd``'s release 4.1 layout and
``pqd_tall``'s release 5.0 layout, each changed by a functional ECO. Release
5.1 had laid the change out on new placements, and on them ``pqd``'s M5 stood
beyond its layer RC table and length-ratio reference, which were fitted on
release 4.1's placement, and both levels' clock gates, early clocks and skew
moved with the clock tree. A change this small needs no new placement: it moves
two loads from one register's output to another's.

Goals of the release, set before its first sign-off run:

- every figure no worse than on the released layout that it is made on,
  release 4.1's for ``pqd`` and release 5.0's for ``pqd_tall``, both
  correlation figures met on ``pqd``, and every target of release 5.1;
- no cell added, removed or moved; no cell resized on ``pqd``, one at most on
  ``pqd_tall`` (the lane register's Vt, where its paths need it); at most 20
  nets routed again, in sign-off's frozen check against the released layout;
- the released layouts rebuilt byte for byte from their commit (0f402b2),
  with their final DEFs' md5 checked at every build.

The method and the change stand in Flow, Functional ECO on a released layout.
The released register (null alignment's page-done register) stays on its scan
chain and drives nothing else, so the chains, their lengths and the scan ports
are unchanged. Outlines, pins, pin layers, modes and the views' names are those
of the released layouts.
