r45: M7 at its cause
====================

Release 4.0's builds lay 18,263 to 18,550 um of global route on M7, within 1%, but the detailed router lays 13,620
to 15,109 um there, so M7's ratio of global-route to routed length moves with the placement. Four builds were
rebuilt from their own commits to compare the two routes net by net: two that missed the M7 figures (r43, the
release build, from 9ddd934 at 8 threads, whose final DEF came out byte for byte as before, md5 5647015578b0;
r42-s4) and two that met them (r41-s3 from a985e1e, r42-s2 from b25cb3d with round 3's margins, both at 4
threads). ``scripts/net_layers.py`` gives the table below; the full output is in
``r45-m7-layer-use/net-layers-m7.txt``.

Net by net
----------

M7 by region, global route / detailed route in um (per-net global-route lengths count one gcell more per wire than
the layer totals):

=============  =============  ==============  ==============  ==============  ===============================
build          over macros    channels        rows            all             nets that lose / gain M7
=============  =============  ==============  ==============  ==============  ===============================
r43 (missed)   3,954 / 1,195  10,820 / 9,396  9,396 / 3,378   24,170 / 13,970  1,426 lose 10,626; 716 gain 5,104
r42-s4 (miss)  3,841 / 1,092  10,845 / 8,486  9,316 / 4,043   24,003 / 13,620  1,408 lose 10,690; 687 gain 4,743
r41-s3 (met)   3,535 / 1,139  10,391 / 8,877  9,453 / 4,398   23,379 / 14,414  1,284 lose 9,563; 684 gain 5,044
r42-s2 (met)   3,770 / 1,259  9,834 / 8,526   10,419 / 5,050  24,024 / 14,835  1,389 lose 10,005; 699 gain 4,874
=============  =============  ==============  ==============  ==============  ===============================

- The detailed router does not keep a net on its global route's layers. About 1,400 nets that the global route
  put on M7 get no M7 at all, and their wire goes to M5 (on r43 their M5 grows from 5,086 to 10,340 um). About
  700 nets that the global route kept off M7 get 4,700 to 5,100 um there, taken from M3 and M4 (their M3 falls
  from 11,220 to 4,206 um on r43).
- By region, the detailed route follows the global route in the channels between the macros (78% to 87% of it),
  where M5 is full of the macros' pin nets, but lays 36% to 48% of it in the standard-cell rows and under a third
  over the macros, where M5 has room. The builds that missed lay less M7 in the rows (3,378 and 4,043 um) than those that
  met (4,398 and 5,050 um).
- By kind, every kind moves the same way (unnamed logic, lane data, control and macro pins lose M7 in the rows).
  Clock nets are the exception: the detailed router lays 1,800 to 2,460 um of clock wire on M7 against 1,000 to
  1,500 um of global route, and this is the most variable part (r41-s3 2,458, r42-s4 1,802 um).

Cause
-----

The route stage runs the detailed router without timing (``route_detailed_untimed``), so that its split between
layers does not follow the fitted layer RC table (r18a). In that mode the router keeps only the nets that it routes
first to their guides' layers; every other net is laid by the router's own wire and via costs under the kit's RC,
which bring long vertical runs down from M7 to M5 wherever M5 has room and lift other nets from M3 and M4 to M7
where that clears a spacing conflict. The global route, which chooses layers with their resistance in view, puts
long vertical runs on M7. Neither the router's log nor its settings show a per-net layer choice. Which nets move
depends on the placement, so M7's routed length moved by 5.6% about its mean over five placements while the global
route stayed within 1%. Congestion is not the reason: the global route fills at most 37% of any layer.

Attempts
--------

Each attempt was judged on the global-route databases of the rebuilt builds, detailed-routed again with the
attempt (about 30 s each); spread is the largest distance of a build's ratio from the mean over the builds:

=====================================================  ==========  =========  =============  ================
attempt                                                placements  M7 spread  other layers   M7 routed (um)
=====================================================  ==========  =========  =============  ================
release 4.0's route                                    5           5.6%       M5 1.5%        13,620 to 15,109
nets without M7 guides held to M2-M6                   3           4.4%       M5 1.0%        9,296 to 9,932
the same, and nets with M7 guides routed first         3           3.0%       M5 0.6%        12,489 to 13,019
every net first on its guides, no range                5           2.6%       M5 1.6%        32,154 to 33,656
every net first, those without M7 guides on M2-M6      5           2.5%       M5 1.8%        21,676 to 22,784
every net first and held to its own guides' top layer  5           3.3%       M5 1.6%        18,617 to 19,614
clocks held to M4-M6 in the detailed route             5           7.7%       M5 1.9%        12,780 to 14,663
global route again with one resistance on every layer  5           6.1%       M5 2.3%        13,397 to 15,214
clocks on M4-M6 in both routers, global route again    5           4.4%       M3 1.1%        12,487 to 13,425
=====================================================  ==========  =========  =============  ================

The placements are r43, r41-s3, r42-s4, r42-s2 and r41-s2 (the first three for the shorter rows). The flow takes
the attempt with the smallest spread (commit 96e4921): every net is routed first and keeps to its guides' layers,
and the nets whose guides stay below M7 are held to M2-M6. On the calibration round r46, four new placements made
with it, M7 spreads 2.2% (0.820 to 0.850) and every other layer within 1.3% (``make layer-ratio-spread``). Neither
figure meets the 2% that a change needs to be accepted; the attempts above reduce the spread from 5.6% to 2.2%
to 2.5% and the flow goes on with the best of them, as the plan allows after three attempts.

What moved with it:

- The detailed router now lays slightly more on M7 than the global route (ratio 0.838 against 1.252), because a
  net that keeps to its guides may use M7 anywhere that its M7 guides reach. On r43's placement M7 carries 6.2%
  of the routed wire against 4.0% before; its share of the global route is unchanged (5.4%). It stays a signal layer.
- The first nets keep away from their neighbours, so M2 to M4 carry less coupling: the old table overestimated
  their capacitance by 11% to 26% on r46, and the refit lowered it (r46 record).
- Detailed routing takes 30 to 55 s instead of 15 s, with no marker left.

Not done: the remaining spread comes from nets whose M7 guides cover more than their global-route wire; trimming
the guides to the global route's segments was not tried.
