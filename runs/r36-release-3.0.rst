r35 and r36: release 3.0
========================

r35 is the first build at commit 578ce61, on r32's tables, at 8 threads and placement seed 1. Its final DEF is byte
for byte r34-s1's (md5 e14d67f3...), which was built at 2 threads, so the layout does not depend on the thread
count. Its sign-off was stopped when the tree's skew limit changed. On r35's placement, a trial tree at the tree
builder's skew limit of 30 ps left each gate's registers -5.7 to +11.0 ps off the free ones near them and 24.4 ps
of skew at SS; at 20 ps, -5.6 to +2.3 ps and 16.1 ps, for 24 ps more insertion delay. The limit is now 20 ps
(commit 92dbd56).

r36 is release 3.0: commit 92dbd56 at 8 threads and seed 1 (final DEF md5 4c90b29c...). ``signoff run
signoff/pqd.toml -j 8 --record`` ended SIGNOFF PASS with 27 checks and the three goals met (``r36-release-3.0/
signoff.txt``; it ran in a worktree where the lock check had nothing to compare with, so it was not
applicable there). The area split against r28 is ``r36-release-3.0/area-split-r28-r36.txt``.

========================================  ===========  ===========
figure                                    r29 (2.1)    r36 (3.0)
========================================  ===========  ===========
setup slack at SS, both modes             +27.1 ps     +14.0 ps
hold slack at FF, both modes              +5.4 ps      +5.9 ps
standard-cell area (goal 7,250 um2)       7,502.49     7,162.60
of it: synthesized logic                  5,879.12     5,731.27
of it: setup repair, net                  326.17       286.48
of it: hold buffers                       327.26       173.01
hold buffers                              4,535        2,372
power on the workload (goal 76.2 mW)      74.28 mW     74.34 mW
standard-cell power (goal 15.3 mW)        13.39 mW     13.45 mW
clock power                               3.50 mW      3.76 mW
leakage                                   1.44 mW      1.47 mW
instances                                 49,264       44,638
synthesized cells                         39,959       37,962
clock insertion, skew, slew               207, 25.2,   220, 22.4,
                                          46.9 ps      43.2 ps
port-register skew                        7.8 ps       9.0 ps
IR drop, worst rail                       2.66%        2.65%
stage margins (ps)                        145/152/     0/59/34/12
                                          78/35
========================================  ===========  ===========

The project's checks on r36 (``make -k`` of every check that ``make signoff`` runs, in the same worktree):

- pass: floorplan and scan targets, cells (SLVT 28.6%), latency, four-state X on the RTL and the netlists, scan
  shift through nine chains, counters, invariants, Liberty arcs, RC correlation, layer lengths, layer ratios,
  stage margins, and every check's bad input.
- RC correlation: every layer's capacitance estimate within 1.6% of OpenRCX (M2 -0.3%, M3 +1.0%, M4 -1.2%, M5
  -1.6%, M6 +1.2%, M7 -0.1%), and the 500 worst endpoints within 8.4 ps.
- Layer ratios against the mean of r32-s1 to r32-s3: M2 +0.1%, M3 +1.1%, M4 -1.1%, M5 -2.2%, M6 +0.6%, M7 -2.7%,
  so M5's row leaves ``signoff/pending``.
- Stage margins: every endpoint that passes after the tree with its 34 ps margin also passes at sign-off.
- fail, in ``signoff/pending``: ``make check-clocks`` on the gates' balance, seven gates between -5.1 and -6.3 ps
  (bound 5 ps), the whole range -6.3 to +3.8 ps, -2.3 ps on the mean; ``make check-gate-latency``, the trial's early
  clock within -9.1 to +21.8 ps of the routed tree's (bound 20 ps), over on ``u_compact.g_input[1].u_gate``.

The pins section and the die area of r36's DEF are byte for byte r28's, so the pins, pin order, positions and
outline are release 2.0's and 2.1's. The hand-off views were built in the same worktree (``make check-scan-routed``
writes them): 540 pins in the abstract, as on release 2.1.

Clean rebuild
-------------

A clean clone of commit afb2ed3 with an empty HOME rebuilt r36 byte for byte with ``make -k signoff`` in 45
minutes 53 seconds (8 threads): SIGNOFF PASS with 29 checks, the lock and the record compared among them, and
every project check passing but the two in ``signoff/pending``, so make exited 2. ``signoff run signoff/pqd.toml
--release -j 7`` on that build, run beside it, ended SIGNOFF PASS (29 checks) in 33 minutes 55 seconds. Sign-off's
frozen check of ``signoff/pqd_base.toml`` held that build's ports, pins, pin order and outline to release 1.1's
final layout (md5 34bc5339..., as ``make check-base-pins`` builds it): 4 of 4. The verdict lines are in
``r36-release-3.0/clean-rebuild.txt``.
