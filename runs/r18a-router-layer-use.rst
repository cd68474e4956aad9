r18a: router layer use
======================

The global router laid about half the M5 length that the detailed router lays, and the fitted M5 capacitance of the
layer RC table carried the difference. This record finds why and changes how the global router chooses layers. All
runs start from the clock-tree database of release 1.0 (build b7, r14) and repeat the global-route and
detailed-route stages in scratch copies of ``flow/groute.tcl`` and ``flow/route.tcl`` at 4 threads. The ECO stage
ran only on run *new*. The flow as it stood (run *old*) reproduced b7 exactly at 4 threads: the same overflow,
lengths and route slack (+24.6 ps), and M5 at -4.3% in the RC correlation. Further global routes on the same
database tried one cause at a time.

Cause
-----

The global router chose layers with timing (its default), pricing each layer by resistance and capacitance from the
RC table in use. The table's capacitance is fitted over global-route length, so on M5 it is 0.288 fF/um against the
kit's 0.172, and on M7 0.096 against 0.147. M5 looked dear and M7 cheap, and the router laid the vertical wire of
long nets on M7, where the detailed router puts it on M5. A table refitted on those routes gives M5 a higher
capacitance still. Capacity played no part, since no layer is near full, and neither the adjustment nor the M5 and
M6 supply straps moved M5 by more than 1,100 um.

====================================================  ========  ========  =====================================
Global route on the clock-tree database               M5 (um)   M7 (um)   note
====================================================  ========  ========  =====================================
flow as it stood                                      11,999    33,309    20 edges over the adjusted capacity
the fitted table with M5 at the kit's capacitance     16,696    31,005
the platform's table                                  19,142    25,651
one resistance and capacitance on every layer         21,116    21,124
without timing (``-critical_nets_percentage 0``)      21,263    21,464    the same with one RC on every layer
no adjustment on any layer                            11,218    31,573
M5 and M6 supply straps taken out                     13,099    34,526
M7 adjustment 0.9                                     18,744    15,152    1,049 edges over, M3 +10,900 um
adjustment 1 minus the detailed router's use (p99)    13,487    32,699    879 edges over
detailed route of run *old*                           25,804    20,248
====================================================  ========  ========  =====================================

The global route fills at most 37% of the capacity it sees on any layer (M4) and 5.7% on M5. Against the tracks
of each gcell, the detailed router of run *old* fills on average 10% (M2), 11% (M3), 16% (M4), 5% (M5), 16% (M6)
and 6% (M7), and in 99 gcells of 100 at most 47, 53, 66, 45, 79 and 45%. Adjustments derived from that use
(M2 0.55, M3 0.45, M4 0.35, M5 0.55, M6 0.2, M7 0.55) left the layer split as it was and overflowed, with
timing and without it (122 edges over), so every layer keeps 0.25.

In run *old* the estimate had 13,500 um less M5 than extraction. 13,600 um of that is in the 4,028 nets of 20 to
160 um, whose vertical wire the global route laid on M7 (23,000 um against 17,100 um routed) and M3. Nets under
10 um have 1,600 um more M5 in the estimate than routed, and nets on macro pins 1,700 um less.

The detailed router chooses layers by slack too, with the same table. From one global route it laid 26,371 um on
M5 and 19,947 um on M7 with the fitted table, 30,329 and 16,142 um with the platform's, and 29,052 and 13,497 um
without timing, which cost 8 ps of setup slack. Its share of M5 against M7 therefore moves when the table is refitted.

Fix
---

``flow/groute_layers.tcl`` holds the layer settings of every global route: the adjustment of each layer and
global routing without timing. The global-route stage, the ECO stage and the RC correlation's script source it.
Run *new* is the committed flow on the present table. Three refits of the table on run *new* and the runs after it,
pooled as ``make layer-rc`` pools saved builds, were made in scratch and not committed; run *refit 3* is built on
the third.

Lengths by ``make layer-lengths`` (the router's own measure of the saved global routes and of the wires):

=====  ======  ======  =====  ======  ======  =====  ======  ======  =====  ==========
       old                    new                    refit 3
-----  ---------------------  ---------------------  ---------------------  ----------
Layer  global  routed  ratio  global  routed  ratio  global  routed  ratio  adjustment
=====  ======  ======  =====  ======  ======  =====  ======  ======  =====  ==========
M2     41,963  62,428  0.672  46,671  62,589  0.746  46,354  62,675  0.740  0.25
M3     72,965  72,854  1.002  76,080  72,928  1.043  76,054  73,345  1.037  0.25
M4     86,114  78,065  1.103  84,952  78,128  1.087  85,086  77,957  1.091  0.25
M5     12,689  25,804  0.492  21,343  26,371  0.809  21,323  28,075  0.760  0.25
M6     65,006  58,615  1.109  61,822  58,354  1.059  61,953  58,356  1.062  0.25
M7     32,746  20,248  1.617  21,427  19,947  1.074  21,417  17,666  1.212  0.25
=====  ======  ======  =====  ======  ======  =====  ======  ======  =====  ==========

The estimate's own lengths, which the RC correlation multiplies, add the wire to the pins, mostly on M2. Against
the extracted lengths they give M2 to M7 ratios of 0.89, 1.01, 1.14, 0.47, 1.18 and 1.51 in run *old*, 0.97,
1.05, 1.12, 0.76, 1.13 and 0.94 in run *new*, and 0.97, 1.04, 1.12, 0.72, 1.13 and 1.07 in run *refit 3*.

===============================================  ==============  ===========================  ===============
                                                 old             new                          refit 3
===============================================  ==============  ===========================  ===============
global route: edges over the adjusted capacity   20, then 5      3, then 4                    3, then 9
global route: setup, hold after repair (ps)      +31.1, +7.2     +23.8, +6.7                  +28.5, +6.3
detailed route: markers left                     0               0                            0
route: setup, hold, router's extraction (ps)     +24.6, +7.7     +22.6, +7.9                  +27.3, +8.1
worst of the 500 endpoints at OpenRCX (ps)       +30.9           +28.5                        +33.5
RC correlation                                   pass, M5 -4.3%  fail: M5 +53.8%, M7 -38.8%,  fail: M7 +5.1%,
                                                                 M2 +7.6%, M3 +5.5%,          M5 -4.4%
                                                                 M6 -5.3%
===============================================  ==============  ===========================  ===============

No edge is over the real tracks in any run. On the present table run *new* fails the RC correlation, since the
table still carries the old shortfall. Its estimate is pessimistic, so repair spent more and the route ended 2 ps
lower. The refits converge. M5 went from -13.3% to -6.2% and -4.4%, M7 from +27.5% to +9.2% and +5.1%, and the
fitted capacitance settles near the kit's values (M5 0.177, 0.188 and 0.189 fF/um, M7 0.166, 0.149 and 0.146).
Through the refits the global route kept its M5 and M7 lengths to within 20 um and the other layers' to within
1%. Only the detailed router's share moved, M5 by up to 2,800 um and M7 by up to 3,400 um.

Open
----

The target of a global-route length within 10% of the routed length on every layer is not met. M5 stays at 0.73
to 0.81 of the routed length over the four runs of the new flow, and M2 at 0.74 by the router's measure (0.97 in
the estimate, which adds the pin wiring). M7 comes to 1.21 to 1.30 on the refitted tables. In run *new* the
estimate has 6,200 um less M5 than extraction, 6,300 um of it in the 2,024 nets of 40 to 160 um, whose vertical
wire the global route keeps on M3 (21,200 um against 15,400 um routed) where the detailed router lifts it to M5.

The layer RC table must be refitted on a calibration build of this flow before the correlation check can pass.
After three scratch refits of this one placement, M7 was still 0.1 point outside 5%. How far the layer shares
move between placements was not measured. The ECO stage ran once on run *new* and found nothing to mend, so its
global route with the new settings has not run. The RC correlation's script makes no new global route on the
final database, because every net has wires. It reads the routes that the global-route stage saved.
