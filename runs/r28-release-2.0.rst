r28: release 2.0 on the table fitted on r27
=============================================

r28 is the first build on the table fitted on calibration build r27, and release 2.0's build: ``make
build/flow/final.gds`` at commit b27d7cc (3 minutes 5 seconds). The table changed the technology set-up's RC, so
every stage from the supply grid on was built again; synthesis was not, and its netlist is r26's (39,587 cells).
Final DEF md5 6d9f87d2.... The ECO stage found hold at -4.3 ps on four endpoints in the router's extraction and
mended it with 160 hold buffers.

Sign-off
--------

``make -k signoff`` on that build (15 minutes 52 seconds) ran sign-off without ``--record``. Every check passed
but ``record``, which held the figures to r26's in ``runs/signoff.csv``::

    fail cell_area_um2: 7502.5, recorded as 7354.1 (within 147)
    SIGNOFF FAIL pqd (not signed off): 28 passed; failed: record; ...

The cell area grew by 2.0% with the new placement. ``signoff run signoff/pqd.toml -j 8 --record`` then recorded
r28's figures as the release's and ended::

    SIGNOFF PASS pqd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict lines are in ``r28-release-2.0/signoff.txt``. Beside r26 (the earlier build of release 2.0) and r16
(release 1.1):

=====================================  ===========  ===========  ===========
figure                                 r16          r26          r28
=====================================  ===========  ===========  ===========
setup slack at SS                      +26.8 ps     +24.8 ps     +27.1 ps
hold slack at FF                       +5.4 ps      +5.7 ps      +5.4 ps
power on the workload at TT            77.9 mW      74.06 mW     74.28 mW
standard-cell power                    17.0 mW      13.16 mW     13.39 mW
routed instances                       45,310       48,037       49,264
SLVT share                             24.6%        22.6%        26.6%
utilization                            58.9%        60.0%        60.7%
static drop VDD / VSS                  2.05/2.72%   1.99/2.65%   1.99/2.66%
clock insertion at SS (largest)        196 ps       205 ps       207 ps
clock skew / port-register skew        19.3/8.4 ps  26.4/7.1 ps  25.2/7.8 ps
clock slew                             40.3 ps      47.4 ps      46.9 ps
coverage, lines / branches             97.45/97.34  97.46/96.87  97.46/96.87
mutants, both draws                    100/100%     100/95%      100/95%
=====================================  ===========  ===========  ===========

The port-register skew is the functional mode's worst corner (``make check-clocks``); sign-off's own figure,
11.4 ps, is the shift mode's.

Power
-----

``scripts/power_split.py`` on r28's sign-off:

=====================================  =========  =========  =========
kind                                   r17 (mW)   r26 (mW)   r28 (mW)
=====================================  =========  =========  =========
clock buffers                          3.97       3.17       3.16
clock gates                            0.18       0.33       0.32
register clock pins (estimate)         8.68       5.54       5.62
register data and output switching     0.87       0.78       0.80
combinational logic                    3.18       3.20       3.29
leakage                                0.17       0.15       0.20
standard cells                         17.05      13.16      13.39
=====================================  =========  =========  =========

Sign-off's own grouping, macros included, gives clock power 3.48 mW and leakage 1.49 mW (r17: 4.16 and 1.45).
The standard cells take 13.39 mW against the goal of 15.3, and the block 74.28 mW against 76.2. Leakage rose with
the SLVT share: r28's placement on the new table chose 12,724 SLVT cells where r26's chose 10,645.

Project checks
--------------

From ``make -k signoff`` on r28, with ``make check-base-pins`` run after it:

- RC correlation, every layer and the 500 worst endpoints within their targets::

      M2         63232      10809.6     10619.5   +1.8%
      M3         79028      11856.0     11727.1   +1.1%
      M4         91913      14527.9     14546.1   -0.1%
      M5         28010       4538.0      4724.1   -3.9%
      M6         67356      10724.2     10771.2   -0.4%
      M7         12871       1846.5      1817.6   +1.6%
      slack: 500 worst endpoints, extracted 36.0 to 48.1 ps
      slack: ... worst 9.6 ps at u_level_prepass.state[2]$_DFFE_PP_/D
      PASS

- Layer ratios against calibration build r27: M5 fails::

      M2     0.805  0.796        +1.1%
      M3     0.998  0.987        +1.1%
      M4     1.052  1.056        -0.4%
      M5     0.882  0.914        -3.5%
      FAIL M5 ratio -3.5% from the calibration build's, beyond 3%
      M6     1.064  1.070        -0.6%
      M7     1.341  1.321        +1.5%

  M5's global route fell from 29,584 to 28,376 um (-4.1%) and its routed length from 32,383 to 32,190 um
  (-0.6%). The ratio was -2.7% after the route stage; the ECO's incremental global route of the nets that its
  hold buffers touched took it to -3.5%. The r27 record gives the movement of the global route's share between
  two placements.
- Stage margins: every endpoint that passes after the clock tree with its 78 ps margin passes at sign-off; no
  drift above a margin.
- Clocks, cells, floorplan (spare clusters within 17.5 um), scan through the nine chains on the routed netlist,
  latency, four-state X at the control outputs, invariants, counters, Liberty arcs of the hand-off views: pass,
  and each fails its bad input.
- Pins and outline against release 1.1's final DEF, sign-off's frozen check: PASS, 4 of 4.

Clean checkout
--------------

``make -k signoff`` in a clean clone of commit 2f0ca7b (8 threads, 20 minutes 37 seconds) rebuilt r28's final DEF
byte for byte (md5 6d9f87d2...) and ended ``SIGNOFF PASS pqd: 29 passed`` (the record compared and passed). Every
project check passed but the layer ratios, with M5 at -3.5% as above, so make exited 2. ``signoff run
signoff/pqd.toml --release -j 8`` on that build: ``SIGNOFF PASS pqd: 29 passed`` (13 minutes 24 seconds).

M5's ratio stays open in ``signoff/pending``, so release 2.0 is not signed off on r28.
