r51 to r55: fitted rounds
=========================

The fitted builds are placement seeds 2 to 5 at 4 threads; the release seed (1, 8 threads) is never among them.
Each build was held to both correlation figures (every layer's capacitance estimate within 5% of OpenRCX, the 500
worst endpoints within 25 ps) and to the 3% ratios before any refit.

Rounds
------

==========================  ============  =========================================  ==========================
round (commit)              table from    refit on the round, largest moves           outcome
==========================  ============  =========================================  ==========================
r51 (9dbde07)               r46           M2 +1.9%, M5 -2.5%, M6 -2.0% (capacitance)  next round on r51's refit
r53 (dc16393)               r51           M5 +1.2%, M6 +1.0%                          stopped, see below
r55 (079600d)               r51           M5 +1.5%, M7 +1.2%, others within 0.6%      table kept
==========================  ============  =========================================  ==========================

Resistance moved by 0.04% at most in every refit. r53 met every figure but one endpoint of r53-s5 (26.0 ps at
``u_null_align.level_here[4]``); its first open builds stopped on a fault of the rule that counts their hold
buffers (commit 229d008 mended it), and its release-seed build r54 failed sign-off: 93 hold checks at FF up to
-14.3 ps, which the router's own timing of the same SPEF read at +5.5 ps, behind a clock branch
(``clkbuf_3_3__f_core_clk``, 66 ps in sign-off's single-corner session against 46 ps in the router's three-corner
one), and the clock-pin slew limit (68.9 ps at TT against 60; r52 already failed it at 68.7 ps). Gates driving 36
registers over 100 um of wire had been left unbuffered; a 55 ps slew limit at the registers in the tree builder
(commit 079600d) took the worst clock pin to 58.6 ps on seed 1. Holding clock nets to M4-M7, or leaving them off
their guides, did not lower the slew (67.2 and 68.5 ps on the same placements). r55 is the round of the final flow.

The refit on r55 moves M5's capacitance by 1.5% and M7's by 1.2%, a little more than the 1% at which the plan
freezes the tables, and every other layer by 0.6% at most. It was not made into another round: the table that r55
was built with (fitted on r51) is the release's, and the moves are listed here.

r55 and the release build
-------------------------

=========  ============================================  ===================  ==========  ============
build      capacitance against OpenRCX                   500 worst endpoints  ratios vs    M7 ratio
                                                                              reference
=========  ============================================  ===================  ==========  ============
r55-s2     M5 -2.3%, M7 -2.0%, others within 1.3%        19.4 ps              -1.5%       0.821
r55-s3     M7 -1.7%, others within 0.6%                  12.8 ps              -1.4%       0.820
r55-s4     M5 -2.7%, M7 -1.8%, others within 1.3%        15.3 ps              -1.6%       0.819
r55-s5     M5 -1.5%, others within 0.8%                  15.2 ps              +1.3%       0.843
r56-s1     M5 -1.7%, M7 +1.1%, others within 1.0%        23.1 ps              +1.2%       0.842
=========  ============================================  ===================  ==========  ============

Every build meets both correlation figures and the 3% ratios against the reference fitted on r51 (M7 0.832).
Over the five, every layer's ratio stays within 1.7% of its mean (M7 0.819 to 0.843, mean 0.829; M5 1.6%, the
others 0.8% at most; ``make layer-ratio-spread``), so the detailed route's layer use meets the 2% asked of it on this
population, where the same flow on r46 read 2.2% and on r45's rebuilt placements 2.5%.

Stage margins measured open
---------------------------

Each r55 build's synthesis, placement, clock-tree and global-route databases were carried to extraction with no
later setup repair (``make open-builds``), and the fit taken over the endpoints that each stage left within 50 ps
above its margin (``make stage-margins-open``, table 205, 89, 64 and 23 ps):

============  =====  ========  ===========  ==========  =====================================================
stage         table  open fit  window       99th pct.   endpoint with the largest drift
                               endpoints
============  =====  ========  ===========  ==========  =====================================================
synthesis     205    181       2,184        122.8       ``s_axis_tready`` (r55-s3)
placement     89     95        4,036        64.2        ``u_out_stream.u_output_gate.u_icg/ENA`` (r55-s2)
clock tree    64     21        8,030        9.6         ``u_in_stream.port_buffer[0][6]`` (r55-s4)
global route  23     20        6,366        13.0        ``u_index_prepass.queue[433]`` (r55-s2)
============  =====  ========  ===========  ==========  =====================================================

Measured open, the clock tree's drift falls from the 93 to 106 ps of release 4.0's rounds to 21 ps and the global
route's stays about 20 ps: the later repairs no longer lift the window's endpoints back to their margins. The hold
buffers of the window endpoints are the same in the open and the normal builds but for 7 of 2,184 at synthesis.
Placement's fit exceeds the table by 6 ps, at one clock gate's enable (the next is 70.4 ps at the 99.9th
percentile), so by the rule the table would go to a round with 95 ps at placement; that round was not made, and the
item stands in ``signoff/pending`` (``stage_margins_open``). ``make check-stage-margins`` passes on every build.
Synthesis's largest drift is still the port path to ``s_axis_tready``, which now has 89.8 ps at extraction on seed
1 (52.5 ps before the port gate change) and 236.9 ps at synthesis.

Reset paths on r56-s1 (``make reset-paths``, ps): port path 236.9, 113.2, 87.0, 91.3 and 89.8 at synthesis,
placement, clock tree, global route and extraction; worst recovery path 224.8, 100.2, 113.4, 133.9 and 137.7.
