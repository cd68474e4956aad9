r63: release 5.0, pqd_tall
==========================

``make -k signoff LEVELS="pqd_tall pqd"`` from a clean checkout of commit 2b4b6bc beside the locked limits, at the
default seed 1 and 8 threads: ``pqd_tall``'s own block folder with the layer RC table and ratio reference fitted on
r60 and the stage margins fitted on r59 (138, 70, 83 and 50 ps). Final DEF md5 35d25ab2b5580b75a5f1e5bc0bec3286,
picture ``r63-release-5.0/routed.png``, area split ``r63-release-5.0/area-split.txt``. Later commits change records,
documents, the pending list and the recorded figures, but no input of the layout.

Stages
------

==============  ========  ==========  ==========
stage           WNS (ps)  hold (ps)   design area
==============  ========  ==========  ==========
synthesis       (+102)    n/a         n/a
placement       +29.2     n/a         13,342 um2
clock tree      +9.1      +8.0        13,581 um2
global route    -5.5      +5.3        13,586 um2
route           +3.3      -1.4        13,586 um2
ECO             +3.1      +5.7        13,589 um2
sign-off        +34.5     +4.0        13,589 um2
==============  ========  ==========  ==========

The synthesis figure is its own estimate with its 138 ps margin taken off the period; synthesis now makes 40,856
cells against 39,553 at ``pqd``'s 205 ps. The layout stages' slack is the flow's own, at SS and FF in the functional
mode. From the global route on, the flow's worst paths are the core reset synchronizer's paths to the output
stream's ports, 217 um south of it, which sign-off times 31 ps better (below).

Sign-off
--------

======================================  ==============  ==============
figure                                  pqd r56         pqd_tall r63
======================================  ==============  ==============
die area (goal 23,760 to 24,240 um2)    23,531 um2      24,021 um2
setup slack at SS, func / shift         +18.2 / +467.4  +34.5 / +474.9 ps
hold slack at FF, both modes            +1.9 ps         +4.0 ps
standard-cell area (goal 7,600 um2)     7,306.14        7,323.36
of it: synthesized logic                5,941.31        6,055.56
of it: setup repair, net                294.06          167.17
of it: hold buffers                     59.46           77.99
of it: clock tree, gates, resizing      195.44          190.18
hold buffers                            810             1,028
power on the workload (goal 81.0 mW)    78.90 mW        78.70 mW
standard-cell power (goal 16.7 mW)      14.76 mW        14.48 mW
clock power; leakage                    4.51; 1.40 mW   4.34; 1.42 mW
instances                               45,774          45,548
SLVT share                              17.8%           12.8%
utilization                             59.8%           58.3%
clock insertion at SS (max)             244.2 ps        246.7 ps
core clock skew (make check-clocks)     31.1 ps SS      28.2 ps SS, 22.4 TT
sign-off's clock skew figure            35.9 ps         36.5 ps
port-register skew (sign-off, SS)       16.9 ps         15.3 ps
clock slew (sign-off)                   38.7 ps         46.0 ps
static drop, worst rail                 2.84%           1.87%
routed wire                             340,902 um      340,929 um
======================================  ==============  ==============

``signoff run signoff/pqd_tall.toml -j 8`` passed 28 checks, with the four goals and the die-area goal met, and failed
only ``record``, since ``runs/signoff.csv`` had no row for ``pqd_tall``
(``r63-release-5.0/signoff.txt``). ``signoff run signoff/pqd_tall.toml --record -j 8`` on the same build then ended
SIGNOFF PASS, 28 checks, and wrote ``pqd_tall``'s rows of ``runs/signoff.csv`` (``r63-release-5.0/record.txt``).
``signoff run signoff/pqd_tall.toml --release -j 8`` on it then ended SIGNOFF PASS, 29 checks with the lock and the
record compared, in 1,149 seconds (``r63-release-5.0/release.txt``).

Worst paths
-----------

Sign-off's worst path runs from the core reset synchronizer's second stage (``u_core_reset_sync.stage_second``,
under ``core_rst_n`` at the north edge) to ``m_axis_tuser[1]`` at the south edge, +34.5 ps, with the output budget
taken from the clock of ``u_index_prepass.slot[190]`` (251.9 ps at SS). The project's own timing of sign-off's
parasitics (``make LEVEL=pqd_tall worst-paths``) reads the same ten reset-to-output paths at -8.2 to -6.8 ps
(``r63-release-5.0/worst-paths.txt``), because it takes the output budget from another register's clock; the flow's
ECO stage read +3.1 ps. The difference was not worked out in release 5.0 and stands in the README's open list.

Project checks
--------------

- pass: floorplan and scan targets (die 109.57 x 219.24 um, pins, macro columns, chains north to south), cells
  (SLVT 12.8%), the layer ratios (every layer within 0.8% of r60's reference), four-state X, latency, scan shift
  through the nine chains on the routed netlist, Liberty arcs, and every check's bad input.
- Clock gates at FF: -11.4 to +5.8 ps, 8 of 145 beyond 5 ps (the level prepass's slot gates at -11.4 and -9.1 ps).
  Open.
- Gates' early clocks: -27.4 to +45.7 ps against the routed tree, ten gates beyond 20 ps. Open.
- RC correlation, stage margins and reset paths: not run. The project's extraction (OpenRCX, ``make
  check-rc-correlation``) ends on signal 11 in its coupling pass on this layout, as on r59-s5's open build; both
  carry one router marker, which sign-off's routing and DRC checks pass. Open.

``pqd``
-------

The same ``make -k signoff`` then built ``pqd`` from the same checkout: its final DEF is release 4.1's byte for byte
(md5 70444c73310732d9888af5647be1391e), and its sign-off run ended SIGNOFF PASS, 29 checks, with the lock and the
record compared (``r63-release-5.0/pqd-signoff.txt``). r61, the same target from a clean checkout of commit 8dae36c,
gave the same DEF and the same verdict (``r61-pqd-rebuilt/signoff.txt``).

Open items
----------

Each open item stands in ``signoff/pending`` under a ``tall_`` row. The tool row of the rtl check
(``rtl_mirrored_entries``) was tried again on r63 without the ``[[retimed]]`` entry: the same ten input-stage
registers fail (``r63-release-5.0/rtl-retry.txt``).
