r14: release 1.0
================

``make signoff`` was run in a fresh clone of commit a9b3ed7 with an empty build folder. It synthesized the RTL,
laid the block out to GDS on the fitted layer RC and the stage margins, ran the whole sign-off in both modes at
every corner, and ran every project check with its bad input, the RC correlation and the stage margins among
them. It ended in 19 minutes 31 seconds (8 threads) with exit 0 and SIGNOFF PASS, 29 checks passed and 5 not
applicable; the verdict lines are in ``r14-release/signoff.txt`` and the routed picture is
``r14-release/routed.png``. ``signoff run signoff/pqd.toml --release`` then ran on the same build: SIGNOFF PASS again, 29 checks passed and 5 not applicable, with nothing open, in 13 minutes.

Every stage reproduced build b7 (r12, r13) exactly, so the figures of r13 stand for this run: setup +26.8 ps
and hold +5.4 ps at sign-off, static drop 2.05% and 2.72%, 77.9 mW, 37,982 synthesized cells and 45,021 routed
instances, SLVT 24.8%, utilization 58.8%, 4.000 values a cycle, coverage 97.4% and 97.3%, both mutant draws at
100%, and every output, register and macro input of the final netlist proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - project check
     - result
   * - layer RC correlation
     - every layer within 4.3% (M2 -1.2%, M3 +1.2%, M4 +1.4%, M5 -4.3%, M6 +0.0%, M7 -1.8%); the 500 worst endpoints within 9.4 ps
   * - stage margins
     - no endpoint passes a stage's margin and fails at extracted sign-off (worst extracted slack +30.9 ps)
   * - clocks, cells, floorplan and scan targets
     - pass
   * - latency, four-state X, scan shift
     - 6 cycles; no unknown control output; all nine chains shift
   * - bench runs with checks inside the block
     - 12 of 12
   * - timing view arcs
     - 390 reset pairs; no other input reaches an output

The open list is empty. The third mutant draw (``--seed 3``, not part of sign-off's run) stays at 25 of 30, as
r11 records, and the macros' figures are estimates on their typical-only views.

The same ``make signoff`` was run again from a clean clone of commit 1166645, which adds to the release only
documents, run records and the grid study target: SIGNOFF PASS, 29 checks passed, with every project check
passing and the same figures.
