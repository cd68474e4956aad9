=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults with a failing case. A
second reading of the plan added the cases R2-1 to R2-6. The plan and the
interface document have been changed for every accepted finding. Each row
names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - The page buffers had no occupancy control. Long east backpressure
       during a 9-bit bit-packed run let the writer wrap onto unread index
       words, and a full 1 KB level section of the next page overwrote levels
       still needed.
     - Each buffer is a ring with write and read pointers. The input stalls
       while the target buffer is full, and decoders read only words written
       at least a cycle earlier.
     - bench ``test=backpressure``
   * - DR-2
     - high
     - The padding of the last bit-packed group shifted every index of the
       next page, runs that fell short hung the block, and width 0 was not
       covered.
     - The header's level count ends the page, and the leftover levels and
       indices are discarded up to each section's end mark. A short section
       ends the page early (see R2-2). Index width 0 gives index 0, and level
       width 0 makes every value present.
     - bench ``test=random``, ``test=directed``, ``test=limits``
   * - DR-3
     - high
     - A bitmap load takes about 1 us of APB writes, and nothing held the
       first page of a column chunk, so it was filtered with the previous
       chunk's bitmap.
     - A dictionary section clears the bitmap-ready flag and the next header
       waits until firmware sets it. Bitmap writes while a page is in flight
       end with PSLVERR, and dictionary writes wait for pages in flight.
     - bench ``test=dict``
   * - DR-4
     - medium
     - Compaction had no page-end mark, so a page's tail shared a beat with
       the next page, and a remainder of three could not hold a tail and the
       next group.
     - Each issue group carries a page-end bit, a page that ends on nulls
       issues an empty group, and the remainder holds four values and can
       raise the stall.
     - bench ``test=random`` (the bench checks that no beat mixes pages)
   * - DR-5
     - high
     - With full beats only, a filter that kept one value in four made the
       first survivor wait eight cycles from the gather address register.
     - Compaction emits at four values, when its oldest value has waited a
       cycle, or at a page end.
     - bench ``test=latency``; ``make check-latency`` measures 6 cycles at
       keep rates of 100%, 25% and 1%
   * - DR-6
     - high
     - LANES was chosen by whichever count lay nearer the estimate.
     - LANES is 4; three lanes only if the placed four-lane block is more than
       25% over 50,000 instances and three lanes come nearer.
     - first synthesis at both settings (runs record)
   * - DR-7
     - medium
     - The drawn core held the planned cells at 43.5%, not 52%.
     - The outline is derived from the first synthesis's area, and the
       regions scale with the measured width.
     - floorplan run and the floorplan check in CI
   * - DR-8
     - medium
     - The cell ceiling of 100,000 lets a netlist three times the plan pass.
     - No change: the ceiling is twice the planned size, because synthesis
       settings alone move the count by half. The planned 50,000 instances are
       tracked in every run.
     - runs table
   * - DR-9
     - high
     - A core reset in mid-dictionary made the next beat look like the start
       of a dictionary; a reset mid-section read a data byte as the index
       width; the cut east page never got tlast.
     - Ports are gated by the asynchronously asserted reset. After a core
       reset the input is closed until firmware enables it, optionally with a
       discard through the next tlast (see R2-5). The dictionary and bitmap
       are invalid until reloaded, and the interface document states what
       the east side sees.
     - bench ``test=resets``
   * - DR-10
     - high
     - In func mode the scan ports had no budget, so each scan output was an
       unconstrained endpoint.
     - Scan ports are false paths in func because they carry no functional
       data; scan_en and scan_mode are held by case analysis in both modes.
     - early sign-off run in both modes in CI
   * - DR-11
     - medium
     - A core reset during an APB read ended it OKAY with cleared data, and a
       write could be performed after the reset.
     - The core reset reaches the APB domain through its own synchronizer, and
       any access that it overlaps ends with PSLVERR; such a write may or may
       not have taken effect. The window: a reset that begins less than three
       apb_clk cycles plus three core_clk cycles before the edge that ends the
       access (32.5 ns at 833 ps) may leave it without error, the access having
       taken effect before the reset.
     - bench ``test=apbcore``, which fails an access that ends without PSLVERR
       when the reset overlapped it and began before that window
   * - R2-1
     - high
     - A 16-entry index descriptor queue that stalls the input starves the
       lanes at every page change: back-to-back pages of 4,000 values with
       2-bit bit-packed levels (126 beats) and index runs of four reach only
       about 3.6 values a cycle.
     - Neither prepass stalls the input. Each reads its stream through the
       buffer's read port in free cycles, so a full queue only makes it fall
       behind the writer, and the index buffer, not the queue, carries the
       work across the page change.
     - bench ``test=workload``
   * - R2-2
     - high
     - A page with too few indices could not be detected at tlast, because
       the present count is not known there; it hung or took the next page's
       indices.
     - Each decoder passes an end mark after its section. A present level that
       meets the index end mark ends the page with tlast and sets
       INDICES_SHORT; beats already sent stand.
     - bench ``test=directed``
   * - R2-3
     - high
     - The header did not say which definition level means present, so a
       width of 2 could not tell a maximum of 2 from 3.
     - The header carries max_level, and a value is present when its level
       equals it.
     - bench ``test=directed``, ``test=random``
   * - R2-4
     - medium
     - Firmware changing the bitmap of the same dictionary could have a page
       filtered with half of the old bitmap and half of the new.
     - Firmware can clear bitmap-ready, which holds the next header, and
       bitmap writes are accepted only while the flag is clear and no page is
       in flight.
     - bench ``test=dict``
   * - R2-5
     - high
     - The rule to discard through the next tlast after a core reset threw
       away the first dictionary after power-up.
     - After a core reset the input stays closed until firmware sets
       CTRL.ENABLE, with or without CTRL.RESYNC.
     - bench ``test=resets``
   * - R2-6
     - high
     - The asynchronous assertion of a reset reached synchronously reset
       registers inside their setup window, so part of an APB write request
       could be captured.
     - Functional registers take a copy of the reset that is asserted and
       released through two flip-flops; only the port gates use the raw
       reset, and they release last.
     - crossings check at sign-off (r07 found the raw reset still reaching
       the input's registers through the gated ready; mended, and r09
       passes); bench ``test=resets``

Review of the frozen design
===========================

The design frozen at RTL freeze was read again after its first full sign-off
(r10): RTL, constraints, flow scripts, run records, pictures and documents.
No flow was run for the review. The findings R3-1 to R3-8 follow. R3-1
changed the architecture at the west port, so the change was reviewed once
more by a reviewer who had only the requirements, the plan and the interface
document. That review worked the cases below through the RTL and a unit
testbench of the input stream, and found R3-1a and R3-1b.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R3-1
     - high
     - ``s_axis_tready`` was combinational from ``s_axis_tuser``. At chip
       integration the path from the decompressor's register through the
       section decode and back crosses two blocks, the timing view carried a
       combinational arc, and the integration notes asked for a
       ``s_axis_tuser`` stable from the start of each cycle, against the
       360 ps input budget.
     - A two-entry input buffer at the west port; ``s_axis_tready`` comes from
       a register, gated only by the raw reset and CTRL.ENABLE. A beat that
       waits does so at the head of the buffer. The interface document gives
       the new flow control cycle by cycle.
     - bench ``test=dict``, ``test=resets``, ``test=backpressure``
       (4.000 values a cycle on ``test=workload``); the CI flow's check of
       input-to-output paths and the timing view's arc check, both seen to
       fail on the old RTL
   * - R3-1a
     - low
     - A header or dictionary beat that reached the head of the buffer while
       CTRL.ENABLE was 0 did not end the open page, and after RESYNC and
       ENABLE the page never ended.
     - The mark that ends the page no longer depends on ENABLE.
     - unit testbench of the review; bench ``test=dict``
   * - R3-1b
     - low
     - ``s_axis_tready`` also fell while the stage behind the buffer was full
       (a full page buffer, or four page records queued), which the flow
       control table did not list.
     - The interface document lists the hold and qualifies when a waiting
       beat is taken.
     - bench ``test=backpressure``
   * - R3-2
     - medium
     - Five array reads (prepass, null alignment) could pass their array's
       end. RTL simulation gave x there, synthesis any value, and the
       equivalence proof took them as don't-cares.
     - Each index is in range by its width, a padded array or a masked
       index; the bounds that rest on invariants (run header length, chunk
       size, values taken a cycle) are asserted inside the block.
     - synthesis log without range warnings; equivalence with the
       reference's x free (every compare point proved); ``make
       check-invariants``
   * - R3-3
     - medium
     - The third mutant draw (``--seed 3``) caught 24 of 30.
     - The one survivor that can change a port under allowed inputs (an
       index decoder release word) is caught by a new directed step. Eight
       survivors cannot change a port; each is listed with its reason in
       the run record. The draw now catches 25 of 30, below the bar of 26.
     - r11 record; default draws at 100%
   * - R3-4
     - low
     - A run header of more than three bytes among leftover indices set
       MALFORMED in the RTL but not in the model.
     - The interface document settles it: the index section is parsed as it
       arrives, so such a header sets MALFORMED; leftover levels are not
       parsed. The model follows the RTL.
     - bench ``test=directed`` (steps 12 to 14)
   * - R3-5
     - medium
     - The RC correlation and stage margin targets were unmeasured but not
       on the open list.
     - Each had a row in the open list until its script passed.
     - ``make check-rc-correlation``, ``make check-stage-margins``
   * - R3-6
     - low
     - Test inputs written by the project stood outside ``tests/cases``.
     - Moved there; the harnesses stay beside their checks.
     - ``make check-floorplan-test``, ``make checks``
   * - R3-7
     - low
     - The power and drop figures did not say that the macros count twice.
     - Where power and drop are reported, the composition is stated: the
       macros' typical-only Liberty power plus the specification's macro
       power, so the drop figure is pessimistic.
     - README, r13 record
   * - R3-8
     - low
     - Grid variants were judged with a copy of a script from a sign-off
       run's build folder.
     - That estimate is withdrawn. The kept grid's choice is recorded in
       terms of sign-off's ir item, and the narrower variants were judged
       again with the router's own drop analysis, where the kept grid reads
       the least on both rails.
     - r08 record, ``make grid-drop``

Review of release 1.0
=====================

The findings on release 1.0 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R4-1
     - medium
     - The third mutant draw (``--seed 3``) catches 25 of 30, under the bar
       of 26, and its eight survivors rested on reasoning. Four of them (6,
       11, 14 and 109) were said to change no port only under the APB and
       page timing that the interface allows, which no test or proof
       showed.
     - No bench case can catch any of the eight, since none changes a port
       where the interface defines its value. 2, 12, 92 and 108 are proved
       to change no port of their module for any input. 6 and 109 do change
       a port after a bitmap write that meets a core reset, but only through
       bitmap contents that the interface leaves undefined until reloaded,
       so no proof can hold for them either. 11 and 14 need the timing of
       the whole block, where no proof finished. These four stay open, and
       the draw stays at 25 of 30.
     - r15 record; ``make mutant-proofs``
   * - R4-2
     - medium
     - The global route used one adjustment of 0.25 on every signal layer
       and laid only 53 to 61% of the detailed router's M5 length. The
       fitted M5 capacitance (0.288 fF/um against the kit's 0.172, M7 0.096
       against 0.147) absorbed that share, so M5 met its 5% correlation on
       two of the last six builds, and the starting build of release 2.0
       missed M7 by 12.7% (r17).
     - Both routers choose layers without timing, so that their split
       does not follow the table; M3 and M7 keep less capacity, which
       brings M3 to M6 within 10% of the routed length; the layer RC is
       refitted on one named calibration build and frozen (``doc/flow.rst``,
       Layer use). Without timing the detailed router still chose layers by
       the table in force, so a refit moved M7's routed length; it now
       routes under the kit's RC, and M7 passes both figures on r28. M5's
       ratio moved 3.5% from the calibration build's on r28 and stays open.
     - r20, r22, r27 and r28 records; ``make layer-lengths``, ``make check-layer-ratios``
       and ``make check-rc-correlation``
       on every later build
   * - R4-3
     - medium
     - Release 1.x has no spare cells, so no change can be made in metal
       alone.
     - Spare-cell clusters over the standard-cell area, placed and fixed
       before the clock tree (``doc/flow.rst``, Spare cells).
     - ``make check-floorplan`` and its bad layout, CI; r18b record

Review of release 1.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R5-1
     - low
     - The route, ECO, clock tree and global route scripts called commands
       of the router's own outside ``tools/``, so a change of router meant
       editing the flow.
     - Every such command stands behind a small procedure in ``tools/``,
       and ``make tools-check`` fails on one called elsewhere.
     - ``make tools-check`` and its bad input, CI
   * - R5-2
     - medium
     - The bench never drives VALUES_SENT or VALUES_FILTERED past about
       159,000, so bits 18 to 31 and the wrap are never exercised, and a
       fault in the upper count bits passes every bench run.
     - A bench of the register block behind the APB slave counts both
       registers across bits 18, 24 and 31 and the wrap at four a cycle,
       and fails on three mutants of the upper bits.
     - ``make check-counters`` and ``make check-counters-bad``, CI

Review of the release 2.0 plan
==============================

The plan's section for release 2.0 was reviewed once by a reviewer who had
only the requirements and the plan, hunting failures at limits and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR2-1
     - high
     - A 10% window on global-route against detailed-route length does not
       hold the 5% capacitance correlation: with the RC fitted where M5's
       ratio is 1.04, a later build at 0.95 is inside the window and misses
       by 8.7%. Release 1.x missed M5 on four of five builds with a ratio
       spread of about 7%.
     - The 10% figure stays as the aim of the layer adjustments. Each later
       build's per-layer ratio must stay within 3% of the calibration
       build's, and every build is judged on the correlation figures
       themselves.
     - runs table: per-layer ratio and worst correlation of every 2.0 build
   * - DR2-2
     - medium
     - The first build with new adjustments is estimated with the old
       fitted table (M5 0.288, M7 0.096 fF/um), so it misses by 28 to 99%
       on M5 and M7, and judging it after a refit on itself proves nothing.
     - One named calibration build, recorded before and after the refit.
       The refitted table is frozen from it, and the count of judged builds
       starts at the next one.
     - r20, r22 and r27 records; the correlation check on each later build
   * - DR2-3
     - low
     - The plan said M5 met its 5% on the last build alone, where the
       record gives two of the last six builds.
     - Sentence corrected.
     - none needed

Review of the power measure
===========================

The plan's Power section, with its clock gates on the prepasses' and
decoders' storage, was reviewed before the RTL change landed by one
reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR2-P1
     - high
     - If a decoder's stage register could be valid while its group queue
       is full, or a window word could return while the window is full, a
       gate enable without the write condition would overwrite an unread
       entry under long east backpressure.
     - Every entry keeps its write condition as a data enable behind the
       gate. The decoders' and windows' gate enables are exactly the
       release 1.1 write conditions, which the room check and the read
       limit already keep off unread entries.
     - ``make equivalence-release-1.1``; bench ``test=backpressure``
   * - DR2-P2
     - medium
     - The equivalence checker proves the netlist equal to its own RTL, so
       a fault in the new RTL would pass it, and the workload may never
       fill a queue.
     - The synthesized netlist is also proved equal to release 1.1's RTL.
     - ``make equivalence-release-1.1``
   * - DR2-P3
     - low
     - A descriptor queue's gate enable held at 1 is redundant, since the
       data enable still holds the entry, so its stuck-at faults are
       untestable and its mutant survives any test.
     - No design change. The faults are redundant and the mutant is
       equivalent, and the plan says so.
     - plan, Power
   * - DR2-P4
     - low
     - The clock-tree saving took the whole tree's average per sink,
       trunk and apb_clk tree included, so 0.8 mW was an upper bound.
     - Given as an upper bound of 0.9 mW; the goal holds without it
       (14.2 mW with no tree saving).
     - plan, Power; r19 power split
   * - DR2-P5
     - low
     - The SLVT option was put at 0.25 mW; 743 flops at 0.27 uW give
       0.20 mW.
     - Corrected.
     - none needed
   * - DR2-P6
     - low
     - The plan spoke of five groups where its table has six.
     - Corrected.
     - none needed

Review of the release 2.1 plan
==============================

The plan's section for release 2.1 was reviewed once by a reviewer who had
only the requirements and the plan. The reviewer worked the take cycle,
RESYNC, ENABLE at 0, an APB reset alone, scan shift, the ID decode, setup of
the new path at SS and hold at FF, the frozen keys, the spare count and
equivalence against the patched RTL through the plan and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR21-1
     - high
     - The plan took HEADER_WAITING from the input stage's header-wait
       term, which has no head-valid bit. After a core reset that cut a
       header wait the head is empty, but its kind field still reads
       header, so STATUS bit 2 reads 1 with an empty buffer (and X on a
       four-state gate-level run if the field is not reset).
     - The bit includes the head's valid bit. The ECO forms it from a net
       that carries the valid head at a section start without a discard
       (r29).
     - bench ``test=resets`` (STATUS from the first APB cycle after a core
       reset that cut a header wait) and ``test=dict``; ``make
       eco2-mutants`` at commit a38c940, ``make
       check-header-wait-mutants`` from release 3.0 (the bit without the
       valid bit fails both); the
       equivalence checker on the ECO's routed netlist
   * - DR21-2
     - low
     - The plan said wires on M1 to M7 change, while the spare procedure
       keeps M1 as the cells draw it and routes from M2.
     - Only M2 to M7 and V1 to V6 change; M1 stays.
     - ``make eco2-layers`` and its bad input at commit a38c940; sign-off's
       frozen check (``base_layers``, and the layers M8 and M9), r29
   * - DR21-3
     - low
     - The test "read in the cycle in which the header is taken" can't be
       set up: a take follows the BITMAP_READY write, and the next APB read
       executes more than 20 core cycles later, so the test could not fail.
     - The take-cycle rule is an assertion at the register block's read in
       the patched bench, and on the bit that the read takes in every core
       cycle.
     - ``make eco2-invariants`` and ``make eco2-mutants`` at commit a38c940,
       ``make check-invariants`` and ``make check-header-wait-mutants`` from
       release 3.0 (a bit one cycle late on BITMAP_READY passes the bench and
       fails the assertion)


Review of release 2.0
=====================

The findings on release 2.0 and its records follow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R6-1
     - high
     - Synthesis and placement time the clock gates' enables against an
       ideal clock. Under the tree a gate's clock arrives before the clocks
       of the registers that launch its enable, so each enable lost 58 to
       232 ps across the tree, and the stage margins of 145 and 152 ps that
       this set cost 154 um2 of cells on every path.
     - The stages before the tree take each gate's early clock, from a rule
       on its register count in synthesis and from a trial tree in
       placement, with the gate at the trial tree's size and kept so; the
       gate's output gets the registers' arrival back; the margins are
       fitted again on 3.0 builds.
     - ``make gate-enable-release-2.0``, ``make check-gate-latency``;
       r31 record (margins), r36 (``make check-stage-margins``)
   * - R6-2
     - medium
     - Release 2.0 has 4,535 hold buffers against release 1.1's 3,003. The
       plan put this down to gated branches reaching their registers late,
       but on r28 each gate's registers arrive within -7.9 to +4.2 ps of the
       free registers near them; 2,630 of the buffers stand at scan inputs,
       most on shifts between two gated branches, whose clocks part above
       both gates.
     - The scan chains take the flops behind one gate together. The clock
       check reports each gate's registers against the free ones near them.
     - r30 record (hold buffers by place); ``make check-clocks`` and its
       bad input; r36 hold-buffer count
   * - R6-3
     - medium
     - M5's ratio of global-route to routed length moved 3.5% from the
       calibration build's on r28, against 3%, after three calibrations.
     - The cause was found: the M7 adjustment leaves two tracks on each
       gcell edge, and where a placement fills those edges in the channels
       between macros the global route puts the rest on M5, which the
       detailed route does not follow. Every layer at 0.25 held M5 between
       r28 and r30 but not among the 3.0 builds, and left M7 to the detailed
       router, so the table is refitted over three builds of differing
       placement and the reference is their mean.
     - r31 record (ratios of each build); ``make check-layer-ratios`` on r36

Review of release 2.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R7-1
     - medium
     - One CTRL write that clears ENABLE and sets RESYNC while a beat waits
       has its outcome in the interface, but the model predicted an armed
       discard and no test covered it; the four-state X bench did not read
       STATUS.
     - The model follows the interface, a case of its own tests the write,
       and the X bench reads STATUS after every reset.
     - ``make check-ctrl-write`` (the case on the RTL, two mutants that arm
       the discard caught), the extra bench of sign-off; ``make check-xprop``

Review of the release 3.0 plan
==============================

The plan's section for release 3.0 was reviewed once by a reviewer who had
only the requirements and the plan. The power headroom for balancing the
tree, the pins and outline kept from release 2.0, and the locked 2.1 bench
with the model's change tested outside the locked cases were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR3-1
     - high
     - A goal of 7,190 um2 left 2 um2 of room against about 500 more hold
       buffers than release 1.1, and the growth lay elsewhere than the plan
       said: 154 um2 with the margins of r26 and 148 um2 with the RC refit
       of r27.
     - The goal is 7,250 um2: release 2.0 less the margins' 154 um2 and
       about 100 um2 of hold buffers. No margin is set below its drift.
     - ``cell_area_um2`` goal of ``signoff/pqd.toml``; area split in the
       r30 and r36 records
   * - DR3-2
     - high
     - An early latency on a gate's clock pin carries through the gate to
       its registers, which would then move early as well, and left at the
       clock-tree stage it would time the model, not the tree.
     - The gate's output gets the registers' arrival back; the clock-tree
       stage removes every gate latency and fails unless the clocks are
       propagated; release 2.0's enables are compared before and after the
       tree first.
     - ``make gate-enable-release-2.0`` (-25.7 ps on the mean, 21 of 145
       gates within 10 ps: the 10 ps asked is not met, r30 record); the
       clock-tree stage's log
   * - DR3-3
     - medium
     - A reference ratio averaged over three builds while the table stays
       fitted on one detaches the two.
     - The table is refitted over the same three builds whose mean is the
       reference, and the release build is not one of them.
     - r31 record; ``make check-layer-ratios`` and ``make
       check-rc-correlation`` on r36
   * - DR3-4
     - medium
     - Latencies copied from release 2.0's tree go stale once the tree
       changes, and a list of the block's instances can't go with the flow.
     - The values come from the build itself (a trial tree, a rule on the
       register count), are written under ``build/`` and are compared with
       the routed tree on every build.
     - ``make check-gate-latency`` (within -9.1 to +21.8 ps on r36 against
       its 20 ps, open)
   * - DR3-5
     - medium
     - Gated and free registers within release 1.1's skew may pass on
       release 2.0's tree and still costs about a hold buffer a path.
     - Each gate's registers are held within about 5 ps of the free ones
       near them at FF, the clock's skew within release 2.0's 25.2 ps, and
       the tree is judged on the hold-buffer count and standard-cell power.
     - ``make check-clocks``; r36 record (within -6.3 to +3.8 ps, open)

Review of release 3.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R8-1
     - high
     - The hold repair after the tree put six buffers (173 ps) on the path
       from ``s_axis_tdata[8]`` to ``u_in_stream.port_buffer[1][19]`` in
       r34 for a check that ended 53 ps over; at 833 ps that is a third of
       the west input's budget.
     - Causes found (r38): the shift mode's scenes were timed without
       wires at global route and in the ECO, and the router's hold repair
       by default also pads ends that already meet its margin. Both
       removed; the ECO then repairs below 5 ps (r39).
     - ``make port-hold`` (worst over-repair 28.5 ps on r37, 19.6 ps on
       r38; its bad input); r38 and r39 records
   * - R8-2
     - high
     - Release 3.0's margins, fitted on builds made with larger margins,
       were smaller than the drift of builds made on them (r34: 118, 210,
       104 and 15 ps against 0, 59, 34 and 12).
     - The table adopted is the one that its fitted builds were made with,
       and the fit on them must not exceed it; the larger figures become the
       next table. The hold over-repair behind r34's largest drifts was
       fixed first (R8-1).
     - r40 to r42 and r44 records (each round's table, fit, cells and area;
       no fixed point after four rounds, open); ``make check-stage-margins``
       on the release build r43 and its bad inputs
   * - R8-3
     - medium
     - M7's routed length moved by itself between placements: r34-s3
       missed M7's capacitance by 10.4% and its ratio by 10.5%.
     - Every fitted build is held to both correlation figures and the 3%
       ratios before the table is frozen, and the release build to both.
     - r40 to r42 records (each fitted build's figures); ``make
       check-rc-correlation`` and ``make check-layer-ratios`` on the
       release build r43 (M7 +7.0% and +6.1%, open)
   * - R8-4
     - medium
     - Release 3.0's two checks of the tree stand in ``signoff/pending``:
       seven gates' registers 5.1 to 6.3 ps before the free ones near them
       at FF, and one gate's trial early clock 21.8 ps off the routed tree.
     - Worked at the causes without closing them (r39 record): the tree
       builder moves a gate's branch by a whole buffer level (25 to 60 ps)
       on small changes of the placement, so a trial tree predicts the
       routed one only where nothing moves; the rows stay open with 4.0's
       figures.
     - ``make check-clocks``, ``make check-gate-latency`` and their bad
       inputs; ``signoff/pending``

Review of the release 4.0 plan
==============================

The plan's section for release 4.0 was reviewed once by a reviewer who had
only the requirements and the plan. Register paths at -62 ps before any
change, the port budgets, the crossings' bounds of one core period, shift and
hold independent of the core period, six cycles of latency with none to
spare, the SLVT room and the static drop were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR4-1
     - high
     - The rule "repeat until a fit no longer exceeds the margins that its
       builds used" stops at once on release 2.0's margins and so adopts
       release 3.0's table, whose own builds drifted 118, 210, 104 and 15
       ps; with the margins' area and 5% for the clock, area is about 7,675
       um2 against a goal of 7,500.
     - The table adopted is the one its fitted builds were made with, and
       their fit must not exceed it; the hold over-repair is fixed first;
       each round's area is recorded. The area goal is 7,600 um2.
     - ``cell_area_um2`` goal of ``signoff/pqd.toml`` (7,285.49 um2 on
       r43); r40 to r42 and r44 records
   * - DR4-2
     - medium
     - At 833 ps sign-off's total is about 78.7 mW, so release 3.0's 76.2
       mW goal fails at once, and scaling the fixed 24.0 mW with the clock
       would let about 2 mW of extra macro power pass.
     - The 4.0 goals replace 3.0's three: 16.7 mW in the cells and 81.0 mW
       in all, the fixed 24.0 mW unscaled.
     - ``power_mw`` and ``cell_power_mw`` goals of ``signoff/pqd.toml``
       (79.26 and 15.11 mW on r43)
   * - DR4-3
     - medium
     - On 3.0's flow r34-s3 missed M7's capacitance by 10.4% and its ratio
       by 10.5%, and repeaters on the lane transport would add long wires
       through the macro channels where M7's edges are full.
     - The lane transport never failed at 833 ps (r37, r39), so no
       repeater was added; the fitted builds and the release build are
       held to both figures (R8-3).
     - r40 to r43 records; ``make check-rc-correlation`` and ``make
       check-layer-ratios`` (M7 missed on r42-s4 and on r43, open)
   * - DR4-4
     - low
     - 0.909 ns also stood in the simulator's make include and in the
       latency, counter and four-state benches as a constant.
     - The core period is set once, in ``design.json``; the constraints
       read it, and the make include and the benches take it by plusarg.
       A bench run without the plusarg stops at time 0.
     - ``make check-latency``, ``make check-counters``, ``make
       check-xprop`` in CI

Review of release 4.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R9-1
     - high
     - Release 4.0's build missed M7's capacitance estimate by +7.0% and
       its ratio by +6.1%, and r42-s4 by +8.8% and +8.3%, while the global
       route laid the same M7 length within 1% on every build.
     - Cause (r45): without timing the detailed router keeps only the nets
       that it routes first to their guides' layers, and laid the long
       vertical runs of the rows and the macros on M5 and other nets on M7
       by its own costs. Every net is now routed first on its guides'
       layers, and nets without M7 guides are held to M2-M6; of nine
       attempts this one left the smallest spread (2.5% against 5.6%).
     - r45 record (net-by-net table, attempts); ``make net-layers``,
       ``make layer-ratio-spread`` and its bad input; every layer within 1.7% of its mean over r55-s2 to r55-s5 and r56-s1
   * - R9-2
     - medium
     - r41-s2 read two index-decoder queue endpoints 31.1 and 26.4 ps
       better on the estimate than extracted.
     - Cause: the capture registers' gated clock nets (40 registers each)
       were globally routed on M2 to M4 and laid on M5 to M7, so the
       estimate put their clock 15 to 17 ps late with 12 ps more slew.
       Removed with R9-1's fix, since the nets keep their layers; single
       nets still move between the horizontal layers within their guides.
     - r45 and r46 records; ``make check-rc-correlation`` on every build
       (r55 and r56: 12.8 to 23.1 ps at worst)
   * - R9-3
     - high
     - The stage margins grew with the table over four rounds, because the
       later stages' repairs lifted each stage's window endpoints back to
       their own margins.
     - Each stage's drift is measured open: its database is carried to
       extraction with no later setup repair, and hold repair may break
       setup there.
     - ``make open-builds`` and ``make stage-margins-open`` (r55: 181, 95, 21 and 20 ps against 205, 89, 64 and 23 ps; placement open);
       ``make check-stage-margins`` on every build
   * - R9-4
     - medium
     - The differential runs that showed release 4.0's input stage and
       prepass equal to release 3.0's at their ports were not in the
       repository.
     - ``make diff-in-stream`` (26 M cycles) and ``make diff-prepass`` (2 M
       cycles), outside CI, each against release 3.0's module taken from
       its commit.
     - ``make diff-in-stream-bad`` and ``make diff-prepass-bad`` (a one-line
       change caught at cycles 425 and 2,560)
   * - R9-5
     - low
     - The ``[[retimed]]`` entry said synthesis forms the ten input-stage
       registers otherwise than the RTL.
     - Synthesis leaves them as written: cut at every register, each next
       state equals the RTL's from any state once the one-bit unpacked done
       bits are paired by entry. The rtl check pairs entry k with 3 - k; the
       entry says so and ``signoff/pending`` lists it as a tool row.
     - ``make equivalence`` (from reset); ``signoff/pending``
       (``rtl_mirrored_entries``)

Review of the release 4.1 plan
==============================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR41-1
     - high
     - A change to M7 judged on two placements cannot tell a fix from
       nothing: release 4.0's flow spread M7 by about 4.3% and had two
       placements that met.
     - A change is judged on the spread of every layer's ratio over at
       least four placements before any table is fitted, against 2%.
     - r45 (five placements, each attempt); r46 (four new placements,
       M7 2.2%); ``make layer-ratio-spread``
   * - DR41-2
     - high
     - A change to the layer use moves M7's ratio, which the fitted
       capacitance carries, so builds made with the old table are repaired
       and measured with an estimate about 20% off.
     - The first builds after the change are a calibration round (r46); the
       fitted builds are made with its refit, and the tables freeze only
       when a refit on them moves no layer by more than about 1%.
     - r46, r51 and r53 records (each refit's moves)
   * - DR41-3
     - medium
     - In an open build a hold repair that keeps setup would leave out the
       window endpoints' hold buffers and record their drift too small.
     - The open builds' hold repair may break setup
       (``-allow_setup_violations``), and each window endpoint's hold
       buffers are counted there and in the normal build.
     - ``make stage-margins-open`` (hold buffers more / fewer / same for
       every stage and build)
   * - DR41-4
     - medium
     - Moving the reset synchronizer to the west edge lengthens every
       recovery path towards the east end, and a second synchronizer could
       open the port a cycle early.
     - The synchronizer stays one resolving point, placed at the middle
       of the north edge beside its port; the port gate's registered term is
       a kept wire apart from the reset tree's root. The ports open as in
       release 4.0.
     - ``make reset-paths`` on every build (r56: port path 89.8 ps and worst recovery path 137.7 ps at extraction); locked bench
   * - DR41-5
     - low
     - If figures stay open, releasing seed 1 and listing another build's
       figures would describe a database that does not ship.
     - The release goes from the best routed database of the five with its
       own figures; the record says when it is a fitted build.
     - the release is the release seed r56-s1, which meets every figure; README

Review of release 4.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R10-1
     - medium
     - Release 4.1 had no ``--release`` run and no release record of its
       own, and r56's final DEF md5 was committed nowhere.
     - Release 4.1's layout was rebuilt from a clean checkout (r57, final
       DEF md5 70444c73..., r56's byte for byte) and ``signoff run
       signoff/pqd.toml --release`` passed on it, 29 checks with the lock
       and the record compared; r56 has its own record.
     - r56 record (clean rebuild and release bars); README
   * - R10-2
     - medium
     - The tree's 55 ps slew limit at the registers is set for the whole
       tree; 22 of 145 gates stand beyond 5 ps on the release build and the
       skew is 31.1 ps at SS, while the cause named in r51 (gates driving 36
       registers over 100 um of wire) was not worked where it lies.
     - Open on ``pqd``, whose layout release 5.0 keeps byte for byte. The
       same tree checks run on ``pqd_tall``, whose tree is built by the same
       settings, and their figures stand in its pending rows.
     - ``make check-clocks`` on both levels; ``signoff/pending``
   * - R10-3
     - medium
     - Placement's open fit exceeds its table at one clock gate's enable,
       seven gates' trial early clocks are up to 46.8 ps off the routed tree,
       and the trial tree is built without the 55 ps limit, so the two rows
       may share a cause.
     - Open on ``pqd``, as R10-2. ``make check-gate-latency`` and the open
       fit run on ``pqd_tall`` too.
     - ``make check-gate-latency``, ``make stage-margins-open`` on both
       levels; ``signoff/pending``
   * - R10-4
     - low
     - Synthesis's 205 ps margin is still set by one port path (236.9 ps;
       the 99th percentile is 122.8 ps).
     - Open on ``pqd`` for a later release. ``pqd_tall`` fits its own
       synthesis margin from its open builds.
     - ``make reset-paths``; r59 record
   * - R10-5
     - medium
     - The claim that a new block takes the flow with its own folder had
       never been tried.
     - The flow takes a block from ``blocks/LEVEL`` and builds it into
       ``build/LEVEL``; every file that named ``pqd`` reads the level's
       settings; ``pqd`` rebuilds byte for byte; ``pqd_tall`` was built from
       its own folder and signoff configuration alone.
     - ``doc/flow.rst`` (Taking the flow to a new block); r58, r61; CI's two
       layout lanes

Review of the release 5.0 plan
==============================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR5-1
     - high
     - The derivative's builds were held to both correlation figures, the
       3% ratios and a 1% table freeze with no round limit, on a flow that
       may not move ``pqd``'s layout.
     - The freeze bound is about 1% or twice the standard error of the
       layer's four-build mean, whichever is larger; the flow was frozen
       before the calibration round; at most three fitted rounds; ``pqd``'s
       listed rows are the derivative's too where its figures miss.
     - r59 (calibration), r60 and later rounds' records; ``signoff/pending``
   * - DR5-2
     - medium
     - Both levels kept the top module ``pqd``, so their views would carry
       one name with two abstracts.
     - The hand-off views of ``pqd_tall`` carry the cell name ``pqd_tall``
       (``block_cell``): netlist module, LEF macro, Liberty cell, GDS top
       cell and SPEF design are renamed at hand-off, while sign-off, the
       equivalence checker and the benches see the RTL's module ``pqd``.
     - ``make LEVEL=pqd_tall handoff`` (views read back under the cell
       name at every corner); doc/integration.rst
   * - DR5-3
     - medium
     - The derivative's slot, budgets and limits had no stated source.
     - Its slot has the same neighbours in the same relation, so the
       specification's budgets stand; its limits, with the die area, are
       locked before any layout.
     - the lock (``signoff lock``); ``signoff/pqd_tall.toml``
   * - DR5-4
     - low
     - The outline took ``pqd``'s die area instead of the specification's
       52% rule.
     - The outline is sized by the rule from the first synthesis: 804 rows
       of 1,989 sites, a die of 109.57 x 219.24 um (24,021 um2).
     - ``make LEVEL=pqd_tall check-floorplan``; sign-off's goals
       (die area)
   * - DR5-5
     - note
     - APB, scan and ``core_clk`` on the west edge would have only M5 and
       above over the macro column.
     - APB, scan, test and the resets stand at the north edge's west end,
       and ``core_clk`` enters the west edge where its two lane pairs meet.
     - ``make LEVEL=pqd_tall check-floorplan`` (pin sides and spans)

Review of release 5.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R11-1
     - high
     - With the east port held, a read of VALUES_FILTERED after
       EVENTS.PAGE_DONE read 1 missed the page's last filtered values (a page
       of 26 values, 10 filtered: 8 counted at LANES = 4, 5 at LANES = 3),
       because PAGE_DONE and PAGES_DONE came from null alignment's issue of
       the page's end group, while the stall held the last groups ahead of G1,
       where the lanes count them.
     - PAGE_DONE and PAGES_DONE come from the lanes' page-end pulse, which
       also ends the page's flight: every count of the page is in by then, and
       the page's last beat is at least two stages from the east port. Both
       levels were laid out again.
     - bench ``test=donefiltered`` (sign-off extra bench run);
       ``make check-page-done`` at LANES = 4 and 3, which fails the earlier
       RTL; CI
   * - R11-2
     - medium
     - The bench's core-reset case let an access end without PSLVERR when the
       reset began within 35 ns of the negative edge at which ``apb_pready``
       is seen, a margin that no document gave, so it could not fail a design
       that missed resets over the last four APB cycles of an access.
     - The bench takes the synchronizers' window: an access overlapped by a
       reset that began at least three ``apb_clk`` plus three ``core_clk``
       cycles before the edge that ends it must end with PSLVERR.
     - bench ``test=apbcore`` at 0.833 and 0.909 ns
   * - R11-3
     - medium
     - The interface said that every access overlapped by a core reset ends
       with PSLVERR, which the synchronizers cannot give at the end of an
       access, and left open the empty end beat after filtered values, the
       timing of PAGE_DONE against the last beat, DICT_VALID during a load,
       a dropped page's discard without an index section, and other cases.
     - The interface states each rule where a reader looks for it: the core
       reset's window, empty end beats, DICT_VALID, PAGE_DONE and PAGES_DONE,
       ``apb_irq``'s delay, header and section cases, RESYNC during a page,
       pages taken in while the east port is held, and the throughput
       figure's conditions. The RTL is unchanged by it.
     - ``doc/interface.rst``; plan, Clocks, resets and modes; DR-11

Review of release 5.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R12-1
     - high
     - Release 5.1 laid its one change of the RTL out on new placements of
       both levels. On ``pqd`` M5's capacitance estimate stood at +6.3% from
       OpenRCX and its length ratio at +6.0% (bounds 5% and 3%), since the
       tables were fitted on release 4.1's placement, and 54 of 145 clock
       gates stood beyond 5 ps with 49.1 ps of skew at SS (release 4.1: 22
       by its record, 31.1 ps); ``pqd_tall``'s gates and skew moved the same
       way (19 against 8, 30.5 against 28.2 ps).
     - Release 5.2 makes the same RTL on the released layouts by a functional
       ECO (Flow, Functional ECO on a released layout): two loads move from
       null alignment's page-done register to the lane's page-end register,
       no cell is added, removed or moved, and every figure is the released
       layout's (run r66).
     - sign-off's frozen check and the change's goals;
       ``make check-rc-correlation``, ``check-layer-ratios``,
       ``check-clocks``, ``check-gate-latency``; ``make equivalence-final``
   * - R12-2
     - medium
     - The project's OpenRCX run ended on signal 11 on ``pqd_tall``'s release
       5.0 layout, so its correlation, stage-margin and reset-path checks did
       not run on the released layout: the script extracted the DEF twice in
       one session before writing the SPEF.
     - The SPEF is written from the DEF read afresh in a session of its own
       (``scripts/rcx_spef.tcl``); ``pqd``'s SPEF is unchanged.
     - ``make LEVEL=pqd_tall check-rc-correlation`` on r66
   * - R12-3
     - low
     - The layout made by the change keeps the released register, clocked on
       its scan chain, with its next-state logic, though the RTL removes it;
       and the equivalence checker's bad input (the change undone) ends
       inconclusive on ``pqd_tall`` at its 300 s budget.
     - None: a change that moves no cell leaves the register in place, and
       sign-off's equivalence, RTL and structure checks pass with it. The
       bad input stands on ``pqd``, where it fails as it should.
     - ``make equivalence-final-bad`` (``pqd``)
