Runs
====

Each run that decided something has a record below. Up to r04, figures are from the placed database at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derates and 27 ps of setup uncertainty;
hold is read at the fast corner (FF) before the clock tree. The macros have a typical view only, so every figure
that passes through them is an estimate.

Instances count placed standard cells without taps and endcaps (3,400) and without the ten macros. Area is the
layout's cell area with macros. The placements have no overflow or DRC count.

====================  =========  ========  =========  =========  ========  =====  ==========  =========
Run                   Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  Instances
====================  =========  ========  =========  =========  ========  =====  ==========  =========
r00-first-synthesis   synthesis  (-38)     n/a        n/a        n/a       n/a    11,635      36,862
r00, LANES = 3        synthesis  (-28)     n/a        n/a        n/a       n/a    9,974       35,732
r01-first-placement   placement  -65.6     -70,687    -5.3       not run   n/a    13,093      43,451
r02-synthesis-effort  placement  -20.8     -217       +0.1       not run   n/a    12,902      41,242
r03-current-rtl       placement  +15.6     0          -4.9       not run   n/a    12,888      40,980
r04-latest-rtl        placement  +19.6     0          -5.4       not run   n/a    12,950      41,475
r05-route-bring-up    route      +6.3      0          +7.0       0         0      13,245      44,475
r06-first-signoff     sign-off   +17.6     0          -40.3      0         161    13,183      43,849
r07-signoff           sign-off   -7.0      -7.7       +6.0       0         152    13,378      45,769
r08-supply-grid       sign-off   +9.8      0          +6.6       0         0      13,312      45,438
r09-signoff           sign-off   +12.5     0          +6.1       0         0      13,261      44,514
r10-clean-rebuild     sign-off   +16.5     0          +6.8       0         0      13,207      44,078
r11-review-changes    route      +3.0      0          +7.7       0         0      13,354      45,382
r12 (build b7)        route      +24.6     0          +7.7       0         0      13,350      45,021
r13-signoff           sign-off   +26.8     0          +5.4       0         0      13,350      45,021
r14-release           sign-off   +26.8     0          +5.4       0         0      13,350      45,021
r16-release-1.1       sign-off   +26.8     0          +5.4       n/a       0      13,389      45,310
r17-base-start        sign-off   +30.8     0          +6.4       0         0      13,356      44,707
r18a-layer-use        route      +22.6     0          +7.9       0         0      13,371      45,088
r18b-spare-cells      sign-off   +21.1     0          +5.6       0         0      13,449      45,886
r19-clock-gates       sign-off   +15.3     0          +2.6       0         0      13,479      46,490
r20-calibration       route      +5.9      0          +8.0       0         0      13,551      n/r
r21 (after r20)       route      +10.4     0          +7.3       0         0      n/r         n/r
r22-m7-correlation    sign-off   +11.7     0          +5.5       0         0      13,705      n/r
r23 (calibration)     route      +17.6     0          +5.7       0         0      13,711      n/r
r24                   route      +16.5     0          +7.8       0         0      13,716      n/r
r25                   route      +24.4     0          +7.8       0         0      13,633      48,037
r26-release-2.0       sign-off   +24.8     0          +5.7       0         0      13,633      48,037
r27 (calibration)     route      +23.3     0          +8.0       0         0      13,633      n/r
r28-release-2.0       sign-off   +27.1     0          +5.4       0         0      13,782      49,264
r29-release-2.1       sign-off   +27.1     0          +5.4       n/a       0      13,782      49,264
r30-base-3.0          route      +13.0     0          +7.9       0         0      13,625      46,837
r31 (seeds 1 to 3)    route      +2.5      0          n/r        0         0      13,547      n/r
r32 (seeds 1 to 3)    route      +2.9      0          +6.9       0         0      13,547      n/r
r33                   sign-off   +12.4     0          +6.1       0         0      13,425      44,369
r34 (seeds 1 to 3)    route      +6.3      0          +4.2       0         0      13,405      n/r
r35 (= r34 seed 1)    route      +6.3      0          +4.2       0         0      13,431      44,686
r36-release-3.0       sign-off   +14.0     0          +5.9       0         0      13,442      44,638
r37-base-4.0          sign-off   -56.9     -40,440    +7.4       0         n/r    13,723      47,730
r38-hold-repair       sign-off   -52.6     -39,270    +0.3       0         n/r    13,590      45,657
r39 (new RTL)         sign-off   +12.9     0          +1.7       0         n/r    13,582      45,373
r40 (seeds 2 to 4)    route      +4.9      0          +4.8       0         0      13,562      45,281
r41 (seeds 2 to 4)    route      +15.0     0          +2.0       0         0      13,563      45,168
r42 (seeds 2 to 4)    route      +19.0     0          +1.1       0         0      13,588      45,609
r43-release-4.0       sign-off   +19.4     0          +3.1       0         0      13,565      45,034
r44 (seeds 2 to 4)    route      +20.5     0          -3.3       0         0      13,607      45,776
r56-release-4.1       sign-off   +18.2     0          +1.9       0         0      13,585      45,774
r57 (= r56 rebuilt)   sign-off   +18.2     0          +1.9       0         0      13,585      45,774
r58 (pqd_tall)        sign-off   +13.3     0          +3.8       840       0      13,586      n/r
r59 (seeds 2 to 5)    route      -1.0      n/r        +3.4       n/r       0      n/r         n/r
r60 (seeds 2 to 5)    route      +14.0     0          +3.7       n/r       0      n/r         n/r
r61 (pqd rebuilt)     sign-off   +18.2     0          +1.9       0         0      13,585      45,774
r62 (seeds 2 to 5)    route      +15.4     0          +3.1       n/r       0      n/r         n/r
r63-release-5.0       sign-off   +34.5     0          +4.0       35        0      13,589      45,548
r64 (pqd)             sign-off   -2.3      -2.3       -4.3       n/r       0      13,689      n/r
r64 (pqd_tall)        sign-off   +40.5     0          +3.5       n/r       0      13,629      45,572
r65-release-5.1 pqd   sign-off   +5.4      0          +2.8       n/r       0      13,690      47,292
r65 pqd_tall          sign-off   +40.5     0          +3.5       n/r       0      13,629      45,572
r66-release-5.2 pqd   sign-off   +18.2     0          +1.9       n/r       0      13,585      45,774
r66 pqd_tall          sign-off   +34.5     0          +4.0       n/r       0      13,589      45,548
====================  =========  ========  =========  =========  ========  =====  ==========  =========

Release 2.0's builds are judged on the layer RC correlation of each layer and, from the calibration build on, on
each layer's ratio of global-route to detailed-route length (DR2-1). The worst layer is the one furthest from
OpenRCX in the correlation check; the ratios run over M2 to M7, and the change is the largest against the
calibration build's ratio (r20 for r21 and r22, r23 for r24 to r26, r27 for r28 and r29). n/r marks a figure that was not recorded,
and [*] the first fit on r23, which left out the nets on macro pins.

=================  ==================  =====================  ===============  ================
Run                RC table            worst layer            ratios M2 to M7  largest change
=================  ==================  =====================  ===============  ================
r17-base-start     release 1.x         M7 -12.7%              0.50 to 1.41     n/a
r20-calibration    release 1.x         M5 +33.2%              0.73 to 1.66     calibration
r21                fitted on r20       M6 -2.2%               0.73 to 1.70     M7 +2.4%
r22                fitted on r20       M7 -5.4%               0.74 to 1.61     M7 -2.8%
r23 (calibration)  fitted on r20       M5 +37.5%              0.78 to 1.18     calibration
r24                fitted on r23 [*]   M7 -6.4%               n/r              n/r
r25, r26           fitted on r23       M7 +6.7%               0.77 to 1.27     M7 +7.3%
r27 (calibration)  fitted on r23       M7 +8.5%               0.80 to 1.32     calibration
r28                fitted on r27       M5 -3.9%               0.81 to 1.34     M5 -3.5%
r29 (ECO on r28)   fitted on r27       M5 -4.0%               0.81 to 1.34     M5 -3.6%
r31 (seeds 1-3)    fitted on r27       M7 -7.1%               0.81 to 1.28     n/r
r32 (seeds 1-3)    fitted on r27       n/r                    0.81 to 1.30     M7 +2.4% [m]
r34 (seeds 1-3)    fitted on r32       M7 -10.4%              0.82 to 1.30     M7 -10.5% [m]
r36                fitted on r32       M5 -1.6%               0.82 to 1.24     M7 -2.7% [m]
r40 (seeds 2-4)    fitted on r32       M6 -3.7%               0.80 to 1.26     M6 -2.4% [m]
r41 (seeds 2-4)    fitted on r32       M6 -3.9%               0.81 to 1.28     M7 -3.7% [m]
r41, refitted      fitted on r41       M7 -2.4%               0.81 to 1.28     M7 -2.1% [n]
r42 (seeds 2-4)    fitted on r41       M7 +8.8%               0.81 to 1.36     M7 +8.3% [n]
r43                fitted on r41       M7 +7.0%               0.82 to 1.33     M7 +6.1% [n]
r44 (seeds 2-4)    fitted on r41       n/r                    n/r              M7 +5.1% [n]
r46 (seeds 2-5)    fitted on r41       calibration [c]        n/r              M7 2.2% [s]
r49 (seeds 2-5)    fitted on r46       M7 -4.5%               n/r              n/r
r50 (seed 1)       fitted on r46       M2 -1.3%               n/r              n/r
r51 (seeds 2-5)    fitted on r46       in record              n/r              n/r
r53 (seeds 2-5)    fitted on r51       in record              n/r              n/r
r55 (seeds 2-5)    fitted on r51       M5 -2.7%               n/r              -1.6% [o]
r56 (seed 1)       fitted on r51       M5 -1.7%               0.83 to 1.15     +1.2% [o]
=================  ==================  =====================  ===============  ================

[m] against the mean of r32-s1 to r32-s3, the reference of release 3.0. [n] against the mean of r41-s2 to r41-s4,
with the table refitted on them. [c] the calibration round of the detailed route on the global route's layers, on
the old table, which it was expected to miss (r46 record). [s] the spread of M7's ratio about its mean over the
round (``make layer-ratio-spread``). [o] against r51's reference (M7 0.832); over r55-s2 to r55-s5 and r56 every
layer's ratio stays within 1.7% of its mean. with the table refitted on them. Rows r31, r32 and r34 give the worst of
their three builds; r32's change is each build's own ratio against the mean of the three.

r17 is release 1.1's RTL laid out by the release's flow, the power split before any measure. r18a and r18b were
made side by side on that starting point: the routers' layer choice on release 1.0's clock-tree database, and the
spare cells. r19 adds the clock gates. r20 and r21 are the first calibration and the first build on its table;
r22 to r26 apply the stage margins derived from r21, calibrate again on r23 with new layer adjustments, and end
on r26, which r25 equals byte for byte. r27 finds that the detailed router chose layers by the RC table in force,
routes under the kit's RC from then on, and is the third calibration build; r28, the first build on its table, is
release 2.0's build. Rows r17 to r19, r26 and r28 give sign-off's figures, r20 to r25 and r27 the router's own
extraction. Their area is the flow's design area.

Rows from r05 on come from the routed block. Their WNS and TNS are functional setup at SS and their hold is the
worst of both modes at FF, as sign-off's extraction reads them (r05: the router's extraction). Shift-mode setup,
which its constraints leave no time on ``apb_rst_n`` to ``apb_prdata``, is in the records. Overflow counts gcell
edges beyond the real tracks at the end of global routing, and DRC the router's markers plus the markers of the
kit's deck in the windows that sign-off checked.

r18a routes b7's clock-tree database again with the global router choosing layers without timing, on the layer RC
table of r12, which is yet to be refitted for it. Its row gives the flow's own extraction.

r30 is the first build of release 3.0 (release 2.1's function folded in, the scan chains grouped by clock gate,
the gates' early clocks before the tree), on release 2.0's tables. r31, r32 and r34 are each three builds of one
commit at placement seeds 1 to 3: r31 and r32 on release 2.0's margins, r32 after the fix of the reset path that
set r31's margins, and r34 on the tables fitted on r32. Their rows give the worst of the three and the router's
own extraction. r33 is the first build on r32's tables, r35 equals r34's seed-1 build byte for byte at another
thread count, and r36, with the tree's skew limit at 20 ps, is release 3.0. Their area is the layout's cell area
with the macros (the flow's design area for the route rows).

From r37 on, the core period is 833 ps (release 4.0). r37 is release 3.0's RTL and flow at that period, r38 the
same with the hold repair's fixes, and r39 the prepass and input-stage changes; their sign-off rows come from
``signoff run --only`` of the timing checks, without DRC. r40 to r42 are the margin rounds, three placements each
at seeds 2 to 4; their rows give the worst of the three on the router's extraction, and the area of that build.
r43 is release 4.0, built at seed 1 from a clean checkout and signed off in full, and r44 a fourth margin round made
after it; r44-s4's hold row is its route stage's, which the ECO stage repaired.

From r45 on the detailed router routes every net first on its global route's layers (r45 record: M7 net by net
and each attempt's spread). r46 is the calibration round of that flow (seeds 2 to 5), r47 and r48 the builds that
read the placement-to-global-route drops, r49 and r50 the builds with the reset port gate's kept wire, r51, r53 and
r55 the fitted rounds (seeds 2 to 5, 4 threads) and r52 and r54 release-seed builds that failed sign-off on clock
slew and, r54, on hold at FF (r51 record). r56 is release 4.1, built at seed 1 and 8 threads from a clean checkout
of commit 079600d and signed off in full. The route rows of r45 to r55 are in their records. r57 is r56 built again from a
clean clone of commit c748bbb (the same final DEF byte for byte), on which ``signoff run --release`` passed (r56
record). r58 to r63 are the derivative ``pqd_tall``: r58 its first
layouts on ``pqd``'s tables, r59 its calibration round, r60 and r62 its fitted rounds (seeds 2 to 5, 4 threads; the
figures of a round are its worst build's) and r63 its release build. The derivative's global-route overflow counts
tracks over the flow's adjusted capacity, with free tracks left on every edge (r58 record); r61 is ``pqd`` built again at commit 8dae36c,
byte for byte release 4.1's. r59 to r62 were not signed off. r64 is release 5.1's RTL laid out on both levels (commit d97fce3), whose ``pqd`` missed
sign-off's slack by 2.3 ps of setup and 4.3 ps of hold; r65, from commit 8c5aca5 with the timing ECO on sign-off's
extraction, is release 5.1's build of both levels (``pqd_tall``'s final DEF is r64's byte for byte).
r66 is release 5.2: release 5.1's RTL made by a functional ECO on the released layouts of both levels (r56's and
r63's, rebuilt byte for byte from commit 0f402b2), with two nets routed again on each; its incremental global
route gives no overflow figure, and its area and instances are the released layouts'.

r16 is release 1.1, the functional ECO on release 1.0's routed database. Its global route is incremental, for the
changed nets alone, and reports no overflow figure. r29 is release 2.1, the metal-only ECO on r28 with five spare
cells, whose incremental global route likewise gives no overflow figure.

r11 lays out the review changes on the flow as it stood, and r12 the builds b2 to b7 that fitted the layer RC and
set the stage margins; their route rows give the flow's own extraction. r13 is the whole sign-off of b7, and r14 release 1.0: ``make signoff`` and ``--release`` from a clean checkout of
a9b3ed7, which reproduced b7.

r10 is ``make signoff`` from a clean checkout of the frozen RTL, with the outline fixed and the reset synchronizers
out of the scan chains; it passed sign-off in 16 minutes. r08 and r09 place the same RTL. r08 chose the supply grid: its row is a layout whose grid has M7 straps, which
the floorplan check refuses, built before ``core_rst_n`` was timed from the ideal clock edge. r09 is the design on
the grid that was kept and the current constraints, and passed sign-off.

The synthesis row gives the synthesis estimate of the miss in brackets; its instance count includes the macros
and the 9,391 registers, and its area is Liberty's. The target for placement is a worst setup slack of -45 ps or
better at SS. r01 and r02 placed one revision of the RTL, r00 and r03 the next, whose decoders were revised, and r04 the
latest.

Equivalence of the placed netlist with the RTL is proved in every CI run (e01-equivalence records how).

r18b adds the spare cells to the head and routes it; its sign-off ran in parts, without the decks, so its DRC
column gives the router's markers alone.

r15 answers the survivors of the third mutant draw (``--seed 3``) with proofs and traces at module ports. It
built no layout, so it has no row in the table.
