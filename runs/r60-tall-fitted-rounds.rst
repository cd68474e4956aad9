r60 and r62: fitted rounds of pqd_tall
======================================

The fitted builds are placement seeds 2 to 5 at 4 threads, made with the derivative's own tables; the release seed
(1, 8 threads) is never among them. r60 was built from commit 8dae36c (tables fitted on the calibration round r59),
r62 from commit 2b4b6bc (layer RC table and ratio reference refitted on r60, stage margins kept).

Rounds
------

========================  ======================  ========================================  ======================
round (commit)            table from              refit on the round, largest moves         outcome
========================  ======================  ========================================  ======================
r60 (8dae36c)             r59, margins 138, 70,   capacitance M5 -2.5% (2 SE 1.0%), M7      next round on r60's
                          83, 50 ps               +4.1% (2 SE 2.5%); open fit 185, 87, 22,  layer refit
                                                  21 ps
r62 (2b4b6bc)             r60 (layers), r59       capacitance within 0.84% on every layer   layer table frozen;
                          (margins)               (M5 -0.84%, M2 -0.80%, M6 +0.77%);        margins open
                                                  open fit 183, 73, 76, 46 ps
========================  ======================  ========================================  ======================

Resistance moved by 0.15% at most in both refits. The freeze bound is about 1%, or twice the standard error of the
layer's four-build mean where that is larger: on r62 every layer's move is within it, so the layer RC table and the
ratio reference fitted on r60 stay. r62 was started before r60's open builds had ended, with the calibration
round's margins, to keep the release within the session; r60's open fit then exceeded that table at synthesis (185
against 138 ps) and placement (87 against 70 ps).

Builds
------

Each layer's capacitance estimate against OpenRCX (bound 5%), the 500 worst endpoints (bound 25 ps), each layer's
ratio against the round's reference (bound 3%), and setup and hold at the ECO stage (the flow's own extraction):

=======  =====================================  ==========  =====================================  ==============
build    capacitance, largest layers (%)        500 worst   ratios, largest layers (%)             setup / hold
=======  =====================================  ==========  =====================================  ==============
r60-s2   M6 +2.2, M7 -1.8, M5 +1.3              10.8 ps     M6 +1.8, M2 +1.2, M5 +1.0              +38.9 / +3.7
r60-s3   M7 -5.5, M5 +2.5                       12.6 ps     M7 -3.5, M5 +2.1, M2 +1.8              +14.0 / +5.9
r60-s4   M7 -6.4, M5 +2.3, M6 -1.9              19.5 ps     M7 -4.8, M2 +2.8, M5 +1.9              +25.5 / +6.7
r60-s5   M5 +3.9, M6 +2.7, M3 -2.0              19.4 ps     M5 +3.2, M6 +2.8, M3 -1.4              +31.0 / +6.3
r62-s2   M2 +1.1, every layer within 1.1        18.7 ps     M6 -1.1, M2 +1.0                       +27.0 / +4.9
r62-s3   M5 +2.1, M6 +1.8, M3 -1.1              24.5 ps     M6 +2.3, M5 +1.9, M2 +1.0              +18.0 / +6.1
r62-s4   M4 +0.9, M6 -1.7                       29.2 ps     M6 -1.2, M4 +0.5, M3 +0.6              +17.4 / +3.1
r62-s5   M6 -2.4, M2 +1.6, M3 -1.1              26.0 ps     M2 +2.2, M6 -1.9, M3 -0.6              +15.4 / +7.1
=======  =====================================  ==========  =====================================  ==============

r60 missed the capacitance bound on M7 (s3, s4) and the ratio bound on M7 (s3, s4) and M5 (s5): its table came from
the calibration round, whose synthesis ran with ``pqd``'s 205 ps margin, while r60's ran with 138 ps, so the
netlists and their wire differ. On r62 every layer of every build meets both the 5% and the 3% bounds.

The 500 worst endpoints miss on r62-s4 (29.2 ps, 208 endpoints beyond 25 ps) and r62-s5 (26.0 ps). The estimate is
pessimistic by 12 to 18 ps on the mean, and the worst endpoints are output ports (``m_axis_tkeep[1]``,
``m_axis_tdata[23]``): with setup repair at the later stages now working to the smaller margins, the output stream's
port paths end nearest zero, and their estimate differs most. This was not worked further in release 5.0.

Each layer's ratio over the four builds of a round, about its mean (``make layer-ratio-spread``, bound 2%): r60 M7
2.5% and M6 2.4%, the others within 1.4%; r62 M6 2.7%, M7 0.6%, the others within 1.3%.

The check that every endpoint that passes after the clock tree with its margin (83 ps) also passes at extraction
(``make check-stage-margins``) passed on all eight builds.

What stays open
---------------

- The stage margins did not freeze: r60's open fit exceeds the table at synthesis and placement (185 and 87 against
  138 and 70 ps), and so does r62's (183 and 73 ps); clock tree and global route stay within theirs on both (r62: 76
  and 46 against 83 and 50 ps). Synthesis's largest drifts are output ports of the output stream, the same paths
  that end nearest zero at sign-off. A third fitted round was not made within release 5.0.
- The 500 worst endpoints miss the 25 ps bound on two of r62's four builds.
- M6's ratio spreads 2.7% about its mean over r62, beyond 2%.
