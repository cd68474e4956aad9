r11: review changes on the frozen design
========================================

The frozen design was changed for the review findings R3-1, R3-2 and R3-4 (design review, review of the frozen
design): ``s_axis_tready`` comes from a register through a two-entry input buffer at the west port, the five array
reads that could pass their array's end are in range, and a header or dictionary at the head of the input buffer
ends the open page whatever CTRL.ENABLE holds (finding R3-1a of the review of the change). Build b1 laid out the
first two changes on the flow as it stood (platform layer RC, margins of 10, 10 and 5 ps); its routed picture is
``r11-review-changes/routed.png``.

Checks that the old RTL fails
-----------------------------

The CI flow check and the timing-view check of R3-1 were each run once on the r10 layout, and failed as they
should::

    ci: FAIL constraints/pqd_func.sdc: input s_axis_tuser[0] reaches output s_axis_tready through logic
    ci: FAIL constraints/pqd_func.sdc: input s_axis_tuser[1] reaches output s_axis_tready through logic
    ci: 137 inputs traced to the outputs, 390 reset paths to the port gates allowed
    ci: 2 failures

    FAIL s_axis_tuser[0] -> s_axis_tready: combinational arc from an input (4 groups)
    FAIL s_axis_tuser[1] -> s_axis_tready: combinational arc from an input (2 groups)
    399 outputs, 390 input-to-output pairs from apb_rst_n core_rst_n allowed, 2 failures

On the new RTL a timing session on the synthesized netlist found 780 input-to-output paths, all from
``core_rst_n`` (710) or ``apb_rst_n`` (70) to their gated ports.

Synthesis and equivalence
-------------------------

The synthesis log had five range warnings (SV-276) before and none after. Synthesis gave 38,001 cells (9,548
registers) against 37,124 (9,393); the input buffer holds 155 of the new registers. Equivalence of b1's placed
netlist with the RTL was proved with the reference's x free, so no compare point rests on a don't-care
(``tools/equivalence.rst``): 1,537 compare points, 9 s.

The bounds that rest on invariants (run header length at most 5 bytes in each prepass, chunks of at most 8
groups, at most four values taken a cycle in the null alignment) are asserted in ``tb/pqd_invariants.sv``, which
``make check-invariants`` runs over every bench run. Each assertion was seen to fail with its bound lowered by
one in a local copy of the bench.

Bench, coverage and mutants
---------------------------

Every bench run passes on the new RTL, the workload at 4.000 values a cycle; coverage is 97.4% of lines and 97.3%
of branches. The bench now follows the interface's flow control: a waiting beat and at most one more are
accepted, ``s_axis_tready`` must not be high while the buffer is full, must rise within the cycles the interface
gives, and must not move while ``s_axis_tvalid`` is low and the other input-stream ports change.

The draw was run with ``signoff run signoff/pqd.toml --only mutants --seed 3
-j 6`` on the RTL of main at aefa748 (the two-entry input buffer, and the open
page ended by a header or dictionary at the head of the buffer while ENABLE is
0) with the bench of commit 188e430, whose flow-control checks follow the
input buffer. Nine mutants survived: six of the 30 drawn over all modules and
three of the 20 in control logic. Sign-off proved two more of the first 30
equivalent and replaced them.

.. list-table:: Draw results
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
   * - seed 3, bench 188e430
     - 188e430
     - 24 of 30 (80%, bar 85%), FAIL
     - 17 of 20 (85%, bar 70%)
   * - seed 3, bench 64c1a84
     - 64c1a84
     - 25 of 30 (83.3%, bar 85%), FAIL
     - 17 of 20 (85%, bar 70%)
   * - default draw, bench 64c1a84
     - 64c1a84
     - 30 of 30 (100%)
     - 20 of 20 (100%)

One survivor (19) changes a port under inputs that the interface allows, and
the directed run now catches it. The other eight cannot change a port, for
the reasons in the table. Each reason was worked out from the RTL around the
mutated line. Sign-off's own proof did not decide any of them within its time
limit, and no formal proof was run here.

.. list-table:: Survivors of the first seed-3 draw
   :header-rows: 1

   * - mutant
     - place
     - change
     - outcome
   * - 2
     - ``pqd_index_decoder.sv:172``
     - ``desc_count[0] > 17'd4`` becomes ``> 17'd5``, so a descriptor of five
       indices gives ``count_b`` 5 instead of 4
     - Cannot change a port. ``take_b`` is the smaller of ``count_b`` and
       ``spare``, and ``spare`` is at most ``limit``, which is at most 4
       (``need_left`` is 4 or ``headroom[2:0]`` with headroom at most 4), so
       ``take_b`` is the same.
   * - 6
     - ``pqd_gather_lane.sv:37``, lane 0, bitmap word 15
     - the clock gate enable of the word ignores the lane's write valid, so
       the word loads whenever the lane's broadcast word number is 15
     - Cannot change a port. The lane's word number and data are loaded
       together and only by an accepted bitmap write, so whenever the number
       is 15 the data is that of the latest write to word 15, which the word
       already holds. The bitmap is undefined after a core reset until it is
       loaded.
   * - 11
     - ``pqd_dict_broadcast.sv:115``
     - lane n reads the dictionary size of pipeline stage n xor 2, so lanes 0
       and 1 see a new size two cycles late and lanes 2 and 3 two cycles early
     - Cannot change a port under the interface. The size changes only when a
       dictionary beat is taken, which waits until no page is in flight, so
       the lanes hold no value then. A page taken after the dictionary reaches
       the gather lanes only after its header, a page-buffer write, the
       prepass, both decoders and null alignment, which is longer than the
       three cycles by which the lanes' sizes settle.
   * - 12
     - ``pqd_out_stream.sv:50``
     - ``skid_count == 2'd0`` is true for a count of 2 in ``from_input``
     - Cannot change a port. The count is 2 only with the output register
       full, so the occupancy is 3. The compactor's registered stall allows a
       push only when the previous occupancy plus the previous push is at
       most 2, and occupancy rises by at most that push, so a push never
       meets a full skid buffer.
   * - 14
     - ``pqd_clock_gate.sv:8``, lane 2, bitmap word 10
     - the clock of the word's clock gate is inverted, so the word loads at
       the falling edge inside the write cycle instead of the next rising
       edge
     - Cannot change a port under the interface. The data is stable through
       the write cycle, so the word gets the same value half a cycle earlier.
       No page can read the bitmap that soon after a write, because a bitmap
       write is refused while a page is in flight and a header waits for a
       later write of BITMAP_READY.
   * - 19
     - ``pqd_index_decoder.sv:117``
     - bit 4 of ``run_end_word`` is held at 0, so a page that takes its last
       index inside a run releases the page buffer up to a word 16 places
       short when the run ends in a word with bit 4 set
     - Caught by the directed run, step "index sections that trickle in and
       go on past the page's last value, inside a long RLE run" (commit
       c663047). When the rest of the section arrives after the cut, the
       prepass may not fetch past the short release and no descriptor ever
       frees it, so the run stops on its stall watchdog at core cycle
       88,491. Before, every cut met a prepass queue holding a descriptor,
       whose pop moved the release forward again.
   * - 92
     - ``pqd_in_stream.sv:593``
     - the page state is no longer written in a cycle with the skid buffer
       empty, so it stays open while a header or dictionary beat waits at the
       head of the input buffer
     - Cannot change a port. The closes of the level and index records in
       that cycle still happen, because they sit in the record block, which
       the mutant leaves alone. The next beat out of the skid buffer is the
       waiting beat. Whether it is a header, a dictionary beat or a discarded
       beat, it sets the page state without reading the stale value, except
       in closes that the already cleared open flags turn into no-ops.
   * - 108
     - ``pqd_index_decoder.sv:260``
     - in the logic of ``run_value_next`` alone, the branch that loads run b
       is always taken, so ``run_value`` takes the head descriptor's value
       when no run continues
     - Cannot change a port. ``run_value`` is read only while ``run_valid``
       is 1, and every step that sets ``run_valid`` loads ``run_value`` from
       the descriptor in the same cycle.
   * - 109
     - ``pqd_gather_lane.sv:37``, lane 3, bitmap word 5
     - the write valid is inverted in the word's clock gate enable, so the
       word loads in every cycle with the lane's word number at 5 and no
       write valid, and not in the write cycle itself
     - Cannot change a port under the interface. Number and data are loaded
       together, so the word takes the data of the latest write to word 5 in
       the cycle after it. Two bitmap writes are at least one APB handshake
       apart, many core cycles, and no page reads the bitmap that soon.

After the new step, the second seed-3 draw leaves the other eight (2, 6, 11, 12, 14, 92,
108, 109), so the seed-3 draw stays below its bar of 26 caught over all
modules. It is kept as a listed miss. The design and the draw are unchanged,
and the default draw stays at 100%.

The reasons for 11, 14 and 109 rest on the timing of APB accesses and of page
decoding that the interface allows, and the reason for 6 on the bitmap being
undefined until it is loaded. They are not proofs over arbitrary inputs at the
block's pins. The reasons for 2, 12, 92 and 108 hold for any input.


Layout of b1
------------

========================  =========  ==========  ==========  ==========  ==========
Figure                    placement  tree        global      routed      extracted
========================  =========  ==========  ==========  ==========  ==========
Worst setup slack (func)  +19.7 ps   +10.0 ps    +7.8 ps     +3.0 ps     +7.9 ps
Worst hold slack          -1.5 ps    +8.0 ps     +7.2 ps     +7.7 ps
========================  =========  ==========  ==========  ==========  ==========

The extracted figure is OpenRCX with the kit's rules, in the correlation check's session. The ECO stage found
-20.8 ps of hold in the shift mode and mended it with 109 buffers. Utilization rose from 58% to 59%.
