r46 to r50: calibration round and the builds before the fitted round
=====================================================================

r46: calibration round
----------------------

Four placements (seeds 2 to 5, 4 threads) of commit 96e4921, the first with the detailed route on the global
route's layers (r45), built with release 4.0's layer RC table, which they were expected to miss:

=========  =====================================================  =================  ========  ==========
build      capacitance estimate against OpenRCX, old table        500 worst          M7 ratio  M7 routed
                                                                  endpoints                    (um)
=========  =====================================================  =================  ========  ==========
r46-s2     M2 +11.3%, M3 +24.1%, M4 +23.5%, M6 -3.4%, M7 -29.0%   within 11.2 ps     0.839     21,862
r46-s3     M2 +10.6%, M3 +24.0%, M4 +24.4%, M6 -2.1%, M7 -29.0%   27.5 ps            0.844     20,547
r46-s4     M2 +12.4%, M3 +26.4%, M4 +25.1%, M6 -5.2%, M7 -31.0%   within 12.9 ps     0.820     21,913
r46-s5     M2 +11.1%, M3 +24.5%, M4 +25.0%, M6 -4.0%, M7 -27.7%   within 17.5 ps     0.850     21,092
=========  =====================================================  =================  ========  ==========

Each layer's ratio of global-route to routed length spreads 2.2% (M7) and at most 1.3% (the others) about its mean
over the four (``make layer-ratio-spread``). The nets that keep to their guides keep away from their neighbours,
so M2 to M4 carry less coupling than before, and M7 carries more wire per micron of global route.

The layer RC table and the ratio reference were refitted on the four (commit 9eb919d). Against release 4.0's table,
capacitance per micron moved M2 -10.2%, M3 -19.8%, M4 -19.7%, M5 +2.5%, M6 +3.8% and M7 +41.2%, and resistance by
0.9% at most. The reference ratios are 0.845, 1.081, 1.151, 0.837, 0.886 and 0.838 on M2 to M7.

r47 and r48: release 4.0's RTL on the refitted table
----------------------------------------------------

r47 is a first fitted round (seeds 2 to 5 at 9eb919d), r48 the release seed at 8 threads. Every layer of the five
was within 2.1% of OpenRCX, the 500 worst endpoints within 21.1, 19.5, 24.3, 18.2 and 20.4 ps, and every ratio within
2.3% of the reference. The round was stopped before its open builds, for two findings on r48:

- ``make reset-paths`` showed the core reset's port path to ``s_axis_tready`` with 52.5 ps at extraction, running
  from the synchronizer (now at the middle of the north edge) to x = 237 um and back to the west port: synthesis
  had shared the port gate's registered term with the gates of the reset tree's root, which placement puts among
  the root's loads. The term became a kept wire of its own (commit b37c903, plan section Release 4.1). A build of
  seed 1 with it gave 96.7 ps at extraction and the worst recovery path 105.3 ps against 106.4 ps.
- ``make check-clocks`` read the clock gates' registers at -8.6 to +8.3 ps from the free ones near them at FF,
  13 gates beyond 5 ps, against -5.8 to +8.5 ps and 2 gates on r43. The gated leaf nets now keep to their global
  routes, which lay many of them on M2 to M4, where the detailed router had lifted them to M5 to M7. Holding every
  clock net to M4-M7 in both routers, tried on r48's clock-tree database, gave -9.5 to +5.9 ps with 9 gates beyond
  5 ps and raised the port registers' offset from +5.1 to +7.5 ps at SS, so it was not taken.

The ten largest drops of setup slack from placement to global route were read on r48, each stage re-timed from its
own database; the drop is split into the clock-tree stage's repairs (placement against the clock-tree database,
both with ideal clocks), the tree (ideal against propagated clocks), the global-route estimate (the clock-tree
database against its global route before repair) and the global route's repair (ps):

=================================================  =====  =====  =====  ==========  ===========  =====  ======
endpoint (D pin)                                   place  route  drop   tree stage  clock tree   route  route
                                                                        repairs                  estim. repair
=================================================  =====  =====  =====  ==========  ===========  =====  ======
``u_core_regs.u_enable_sync.stage_first``          762.9  545.0  217.9  73.6        132.2        12.1   0.0
``u_apb_reset_sync.stage_first``                   5783   5572   211.8  79.7        130.1        2.0    0.0
``u_core_regs.u_select_sync.stage_first``          754.4  564.1  190.3  57.0        131.1        2.2    0.0
``u_compact.g4_value[3][58]``                      353.4  174.4  179.0  83.6        30.9         2.6    61.9
``u_broadcast.bm_valid[3]``                        415.7  238.0  177.7  149.1       24.6         -9.5   13.5
``u_compact.g4_value[3][17]``                      306.6  129.8  176.8  71.6        25.0         9.2    71.0
``u_compact.g4_value[3][3]``                       298.1  121.8  176.3  67.6        25.9         10.3   72.5
``u_compact.g4_value[3][54]``                      309.5  134.4  175.1  68.3        24.4         9.9    72.5
``u_compact.g4_value[3][33]``                      313.4  138.9  174.5  69.1        24.7         8.3    72.4
``u_compact.g4_value[3][1]``                       309.5  135.3  174.2  67.5        25.2         9.2    72.3
=================================================  =====  =====  =====  ==========  ===========  =====  ======

None of the ten is near failing (121.8 ps at least after the global route). The three synchronizer inputs lose 130
ps to the tree because their bounds ignore the capture clock's latency and take the launch's (a constraint effect,
which a placement with the mean latencies as ideal latency does not change), and 57 to 80 ps to an input buffer on an
85 um net. At the compaction registers the clock-tree stage's repair resized the launching registers and a 62-load
select buffer for area on paths that met (cts.log: 14,347 instances resized), and the global route's repair did the
same again (62 to 72 ps); the tree adds 24 to 31 ps of skew against ideal clocks. The global-route estimate itself
accounts for at most 12 ps at these ten. Over the 2,935 endpoints below 150 ps on the unrepaired global route,
placement read 33.3 ps better on average, of which ideal clocks account for about 24 ps. Over all nets, though, the placement estimate gave nets of 20 um or more 12% to 17% less capacitance
than the global route, since they reach M5 to M7 and run longer than the placement's trees, and at
``u_compact.g4_value[0][44]`` the unrepaired global route read 146 ps below placement. The placement wire values are
now the global-route estimate of those nets on the fitted layers over the placement's own length of them (commit
9dbde07): 0.1685 fF/um and 0.02344 kohm/um against 0.1444 and 0.02303, fitted on r46 with the layers' rows unchanged.
Re-timing r48's clock-tree database with 1.13 times the old capacitance moved the estimate's mean error against the
global route from +7.0 to -1.2 ps on the critical endpoints.

Not done: giving placement each register's clock latency from the trial tree (about 24 ps of the remaining bias),
buffering the ports before the placement repair, and a global route inside placement, which caught the worst
single drops (146 ps at ``u_compact.g4_value[0][44]``) better than any scalar but was only re-timed, not built.

r49 and r50: with the port gate
-------------------------------

r49 (seeds 2 to 5 at b37c903) and r50 (seed 1, 8 threads) were built before the placement wire values changed and
were stopped before their open builds. Their figures, on the table fitted on r46:

=========  ======================  ===================  ========
build      worst layer             500 worst endpoints  M7 ratio
=========  ======================  ===================  ========
r49-s2     M5 -1.2%                11.9 ps              0.838
r49-s3     M4 -1.5%                21.8 ps              0.836
r49-s4     M7 -4.5%                20.7 ps              0.803
r49-s5     M5 +3.1%                19.2 ps              0.824
r50-s1     M2 -1.3%                30.2 ps, 9 over 25   0.838
=========  ======================  ===================  ========

r49-s4 lays 22,077 um on M7 against 21,353 um on the reference, a ratio 4.2% below it, so the spread left by the
detailed route (r45) still reaches the 3% band on some placements. On r50-s1 nine index-decoder queue endpoints read
more than 25 ps better on the estimate than extracted, at worst ``u_index_decoder.queue_index[118]`` by 30.4 ps:
the launching register's output net (``_04139_``, 40 um of global route, 24.5 um of it on M4) was routed with 14 um
on M6 and 8 um on M2, and extracted 6.99 fF of wire against 5.21 fF estimated, which slowed the register by 9.6
ps; its clock branch (``clknet_1_0__f_core_clk``, 93 um on M4 in the global route, 49 um on M6 and 18 um on M2
routed) arrived 8.8 ps later. A net that keeps to its guides' layers may still use any of them anywhere its
guides reach, so single nets move between the horizontal layers by up to a third of their capacitance.
