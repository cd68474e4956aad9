r15: survivors of the seed-3 mutant draw
========================================

The third mutant draw (``signoff run signoff/pqd.toml --only mutants --seed 3``) catches 25 of 30 on release 1.0,
under the bar of 26, and r11 answered its eight survivors by reasoning alone. Each survivor is now answered by a
proof or by a run that shows it changing a port, on the RTL and bench of release 1.0 (neither changed).

The draw was first run again with ``-j 4 --out build/signoff/mut_s3`` at commit e6e90c6. It took 261 s (4 min
22 s in all) and left the same eight survivors as r11::

    FAIL  mutants      1 of 2 items passed, 261 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Each mutation was written by hand as a patch to a copy of the RTL (``tests/cases/mutants/seed3_N.patch``), from
the change that sign-off's ``mutants.csv`` gives. For each, a legal bench case was looked for first, and none was
found: the reasons are in the table. Each was then compared with the RTL at the ports of the smallest module, or
wrapper of modules, that holds it, with every input of that module free. ``make mutant-proofs`` runs every row of
``tests/cases/mutants/proofs.tsv`` whose outcome is settled, in two to three minutes.

The equivalence checker was used first. Where it gave no answer, the open tools stood in: Yosys builds a miter
of the two copies, and sby runs PDR on it, or k-induction over a stated relation of the two copies' registers.
Macros are cut out, so both copies read the same data and their pins are compared. The formal runs start from
zeros, as sign-off's own proofs do; the equivalence checker starts from the module's reset. The only input
constraint is ``scan_en`` and ``scan_mode`` at 0 (interface document, section Test ports), on the rows that name
it.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 7 30 12 51

   * - mutant
     - change
     - outcome
     - answered by
   * - 2
     - ``pqd_index_decoder.sv:172``: ``desc_count[0] > 17'd4`` becomes ``> 17'd5`` in ``count_b``
     - proved
     - equivalence checker at the ports of ``pqd_index_decoder``, 52 compare points, 8 s (row ``seed3_2``)
   * - 6
     - ``pqd_gather_lane.sv:37``, lane 0, bitmap word 15: the write valid stuck at 1 in the word's clock gate
       enable
     - open, changes a port
     - PDR at the ports of ``u_broadcast`` and lane 0, 6 s (row ``seed3_6``). The trace writes BITMAP15 and
       asserts the core reset at the edge where the broadcast slice takes the word number and data: the slice
       keeps them with its valid cleared, the mutant's lane loads the data a cycle later, and the RTL's keeps the
       old word. A later page reads the two differently. The interface document (section Clocks and resets) leaves
       the bitmap undefined after a core reset until it is reloaded, so no bench can judge this, and no proof holds
       without a constraint that the interface does not give.
   * - 11
     - ``pqd_dict_broadcast.sv:115``: lane n reads the dictionary size of slice n xor 2
     - open
     - The sizes differ only for three cycles after a dictionary beat is taken, so only the timing of the whole
       block keeps a value out of the lanes then. On the whole block the equivalence checker gave no answer
       within a budget of 1800 s (row ``seed3_11``, 1328 s), and PDR none in 3600 s (row ``seed3_11_formal``).
   * - 12
     - ``pqd_out_stream.sv:50``: ``skid_count[1]`` stuck at 0 in ``from_input``
     - proved
     - equivalence checker at the ports of ``pqd_east`` (``tests/mutants/pqd_east.sv``: compaction and output
       stream, wired as in ``pqd``), 385 compare points, 37 s (row ``seed3_12``)
   * - 14
     - ``pqd_clock_gate.sv:8``, lane 2, bitmap word 10: the gate's clock inverted, so the word loads at the
       falling edge inside the write cycle
     - open
     - Only a page that reads the word within the write cycle sees the change, which the refusal of bitmap
       writes while a page is in flight and the BITMAP_READY handshake rule out. On the whole block the
       equivalence checker gave no answer within a budget of 1800 s (row ``seed3_14``, 1284 s), and PDR none in
       3600 s (row ``seed3_14_formal``).
   * - 92
     - ``pqd_in_stream.sv:593``: the page state is not written in a cycle with the skid buffer empty
     - proved
     - k-induction (depth 8) at the ports of ``u_in_stream``, 11 s (row ``seed3_92``): every register pair but
       ``page`` is equal, and ``tests/cases/mutants/seed3_92.sv`` states where the pages may differ (the golden's
       closed, a header or dictionary waiting or at the head of the skid buffer, the records closed) with six
       invariants of the module that the induction needs. All are proved, none assumed.
   * - 108
     - ``pqd_index_decoder.sv:260``: ``run_value`` takes the head descriptor's value when no run continues
     - proved
     - equivalence checker at the ports of ``pqd_index_decoder``, 52 compare points, 56 s (row ``seed3_108``)
   * - 109
     - ``pqd_gather_lane.sv:37``, lane 3, bitmap word 5: the write valid inverted in the word's clock gate
       enable
     - open, changes a port
     - PDR at the ports of ``u_broadcast`` and lane 3, 7 s (row ``seed3_109``): the trace sends two bitmap writes
       to lane 3 on consecutive cycles, and the mutant misses the write to word 5. In the block, bitmap writes
       come from APB accesses many core cycles apart, and a page cannot read word 5 in the cycle after a write;
       these rest on APB and page timing. As for 6, a write to BITMAP5 that meets a core reset leaves lane 3's
       slice with the word and its valid cleared, which the mutant then loads and the RTL does not: this is read
       from the RTL, not traced, and again changes only contents the interface leaves undefined.

r11 held that none of the eight could change a port. Its reasons for 6 and 109 missed a bitmap write that meets
a core reset.

Checks that must fail
---------------------

Each prover was run on patches that do change a port, and each reports the difference::

    ok   bad_count_b            equivalence differs (expected differs)      7 s
    ok   bad_from_input         equivalence differs (expected differs)      5 s
    ok   bad_malformed          formal      differs (expected differs)     11 s
    ok   bad_malformed_relation formal      differs (expected differs)      5 s

``bad_count_b`` compares ``count_b`` with 0 instead of 4 (the neighbour of survivor 2), ``bad_from_input`` holds
``skid_count[0]`` at 0 (the neighbour of 12), and ``bad_malformed`` holds EVENTS.MALFORMED's pulse at 0; the last
runs it under the relation of 92, where only a trace from the start that parts the ports counts as a difference.

Draws and bench
---------------

No bench case was added, because none of the eight changes a port where the interface defines its value. The
draws after the change ran on the same bench, with ``-j 4`` and their own ``--out`` folders (``mut_s3_after``,
``mut_default_after``), on a machine that other runs kept at a load of about 20, so their times are longer:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - time
   * - seed 3, before (e6e90c6)
     - 25 of 30 (83.3%, bar 85%), FAIL
     - 17 of 20 (85%, bar 70%)
     - 261 s
   * - seed 3, after
     - 25 of 30 (83.3%, bar 85%), FAIL, the same eight survivors
     - 17 of 20 (85%, bar 70%)
     - 315 s
   * - default draw, after
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 155 s

``--only bench,coverage`` passes: all 12 runs, 10.1 s of simulation, coverage 97.4% of lines (1,519 of 1,559)
and 97.3% of branches (619 of 636). The seed-3 draw stays below its bar and is kept as a listed miss, with 6, 11,
14 and 109 open.

What failed on the way
----------------------

- On the whole block the equivalence checker gave no answer in 300 s for every survivor but 2, and none in 600 s
  for ``bad_count_b``, which changes a port; the jobs were moved to module ports (Equivalence runs, section
  Mutant jobs).
- The checker refuses a candidate of Yosys word cells and an x on a gate pin, so the mutant's reference is mapped
  to gate cells with its x set to 0.
- On survivor 92 the checker gave no answer at the module's ports in 300 s, and PDR none in 1800 s (every clock
  edge a step) or in nine minutes (a cycle a step). The first relations failed the induction step on states that
  no run reaches (a waiting flag with no header at the head, skid pointers out of step with the count, a page
  code of 3); each was added as a proved invariant.
- The first miters left the module's arrays unmapped, which start unequal, and failed at step 0. Survivor 6 with
  ``scan_en`` free differed through the scan enable opening every clock gate, before the reset case was found.

Not run
-------

No whole-block proof was tried for 6 and 109, which differ after a reset-cut write whatever the rest of the block
does. The survivors were not simulated with the bench beyond the draw. Neither the RTL nor the bench changed, so
no synthesis, layout, gate-level simulation or full sign-off was run.
