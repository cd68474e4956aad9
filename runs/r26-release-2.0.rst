r26: release 2.0
================

r26 was release 2.0's first build. r28, built after the cause of its M7 misses was found (r27 record), took its
place; the README's figures are r28's.

r26 is release 2.0's build: ``make build/flow/final.gds`` at commit c92620b, which gave r25's final DEF byte for
byte, then ``signoff run signoff/pqd.toml -j 8 --record`` (20 minutes), which wrote the release's figures into
``runs/signoff.csv`` and ended::

    SIGNOFF PASS pqd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict lines are in ``r26-release-2.0/signoff.txt``. Setup slack at SS is +24.8 ps and hold at FF +5.7 ps;
48,037 instances are placed, 22.6% SLVT, at 60.0% utilization; the static drop is 1.99% on VDD and 2.65% on VSS;
the clock reaches the core registers after 205 ps with 26.4 ps of skew, 7.1 ps at the port registers and a
47.4 ps slew. Coverage is 97.46% of lines and 96.87% of branches, and the mutant draws catch 100% and 95% in
control logic.

Power
-----

Sign-off's total is 74.06 mW against the goal of 76.2, and the standard cells take 13.16 mW against 15.3::

    figures: ... power_mw=74.058 ... cell_power_mw=13.163

.. list-table::
   :header-rows: 1

   * - kind (``scripts/power_split.py``)
     - r17 (mW)
     - r26 (mW)
   * - clock buffers
     - 3.97
     - 3.17
   * - clock gates
     - 0.18
     - 0.33
   * - register clock pins (estimate)
     - 8.68
     - 5.54
   * - register data and output switching
     - 0.87
     - 0.78
   * - combinational logic
     - 3.18
     - 3.20
   * - leakage
     - 0.17
     - 0.15
   * - standard cells
     - 17.05
     - 13.16

Sign-off's own grouping, macros included, gives clock power 4.16 mW before and 3.50 mW after, leakage 1.45 and
1.44 mW. The SLVT share fell from 24.6% to 22.6%. The 506 spare cells draw 0.5 uW of leakage.

Project checks
--------------

Run on r26 with ``make -k`` (every check of ``make signoff`` but sign-off itself, which had just run):

- RC correlation: M2 to M6 within 1.4%, the 500 worst endpoints within 22.1 ps; M7 +6.7%, failed.
- Layer ratios against calibration build r23: M2 to M6 within 1.3%; M7 +7.3%, failed.
- Stage margins: 20,441 endpoints at sign-off, none with negative slack, and none that passes after the tree with
  its 78 ps margin fails there; every stage's drift stayed within its margin.
- Every other check passed: clocks, cells, floorplan with the spare rule (every row point within 17.5 um of a
  complete cluster), latency (6 cycles at every keep rate), four-state X, scan, the counters' bench, invariants,
  and each check's bad input.

Both M7 misses stand in ``signoff/pending``; the cause is in the r22 record. ``make check-base-pins`` passed on
r26: its ports, pins, pin order and outline equal release 1.1's final layout built from commit 75a0192::

    PASS  frozen       4 of 4 items passed, 110 s

From a clean checkout
---------------------

``make -k signoff`` in a fresh clone of commit 4e2c6c0, with an empty build folder and 8 threads, rebuilt the
block to GDS in 27 minutes 26 seconds and gave r26's final DEF byte for byte (md5 7de267ef...). Sign-off ended
``SIGNOFF PASS pqd: 29 passed``, the ``record`` check now among them. Every project check passed but the two on
M7, the same figures as above (correlation +6.7%, ratio +7.3%), so make ended with exit 2. ``signoff run
signoff/pqd.toml --release`` then passed on that build in 15 minutes 24 seconds, 29 checks, since the open rows
are the project's own.
