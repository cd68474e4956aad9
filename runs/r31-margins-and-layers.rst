r31 to r34: the stage margins and the layer RC of release 3.0
==============================================================

Release 3.0's stage margins and layer RC table are fitted on builds of differing placement, made from one commit
at placement seeds 1, 2 and 3 (``make ... PLACE_SEED=N FLOW_THREADS=4``), each in a worktree of its own, and
judged on a release build that is none of them.

r31: the margins set by a reset path
------------------------------------

r31-s1 to r31-s3 were built at commit 54a5e8c, on release 2.0's margins (145, 152, 78 and 35 ps) and layer RC
table. The fit (``make stage-margins``) gave 111, 132, 37 and 23 ps, but the synthesis and placement margins came
from four output ports alone, ``m_axis_tuser[52]`` and ``[58]``, on the raw reset's bounded path through the port
gates. Without them the largest drifts were -33.5 ps at synthesis and 53.9 ps at placement, so the clock gates'
enables no longer set either margin. On r31-s2 that path arrived at 263 ps after placement and at 433 ps after
the tree::

       0.00    1.78 v core_rst_n (in)
      29.27   31.05 v hold57920/Y (BUFx2_ASAP7_75t_R)
      28.16   59.21 v hold57921/Y (BUFx2_ASAP7_75t_R)
      28.63   87.83 v hold57922/Y (BUFx2_ASAP7_75t_R)
      30.82  118.65 v hold57923/Y (BUFx2_ASAP7_75t_R)
      19.55  138.20 v input10995/Y (BUFx6f_ASAP7_75t_SL)
    ...
             432.98   data arrival time

The clock-tree stage's hold repair had put four buffers on the port net for the shift mode's hold check into the
core reset synchronizer's first flop (27 ps of slack with them at FF), and the port gates' paths took them too.
The port nets of the raw resets are now kept out of hold repair (commit f81915b), so those buffers go on the
synchronizer's branch: on r31-s2's placement the path then arrived at 289 ps after the tree.

r32: the tables
---------------

r32-s1 to r32-s3 continued r31's builds from the clock tree at commit a4ac815. The margins, the layer RC table
and the ratio reference were fitted on them (commit 84d1c11):

============  =========  ========  ===============  =========================================
stage         release    release   largest drift    endpoint with the largest drift
              2.0        3.0
============  =========  ========  ===============  =========================================
synthesis     145 ps     0 ps      -33.5 ps         ``u_index_decoder.release_word[7]``
placement     152 ps     59 ps     58.7 ps          ``u_level_prepass.queue[197]``
clock tree    78 ps      34 ps     33.8 ps          ``u_level_prepass.queue[561]``
global route  35 ps      12 ps     11.2 ps          ``u_index_prepass.queue[117]``
============  =========  ========  ===============  =========================================

Synthesis is now pessimistic at every endpoint within 50 ps of failing, so it gets no margin. Each build's ratio
of global-route to detailed-route length and its area, hold buffers and slack on the router's extraction:

=====================  ========  ========  ========  ========
figure                 r32-s1    r32-s2    r32-s3    mean
=====================  ========  ========  ========  ========
M2 ratio               0.815     0.809     0.823     0.816
M3 ratio               0.986     0.987     0.986     0.986
M4 ratio               1.062     1.053     1.055     1.057
M5 ratio               0.911     0.914     0.931     0.919
M6 ratio               1.032     1.063     1.041     1.045
M7 ratio               1.303     1.264     1.251     1.273
area (um2)             7,300.5   7,382.0   7,267.9
hold buffers           2,284     2,846     2,477
setup at SS (ps)       +17.0     +2.9      +12.5
=====================  ========  ========  ========  ========

Every layer of every build is within 3% of the mean, the largest M7 on r32-s1 (+2.4%). On release 2.0's table
the capacitance estimate had missed M7 by -5.6% and -7.1% on r31-s2 and r31-s3.

M5 and M7 between placements
----------------------------

The global route's M5 moved between release 2.0's r28 and the first 3.0 build r30 by 9.6% while its routed length
moved 6.2%, which took M5's ratio from 0.882 to 0.910. No small set of nets explains it: 131 nets trade M5 for M7
at about the same length, for -5% of the change, and the congestion reports' 400 nets for +641 um of +2,658. The
change lies beside full M7 edges: with M7's adjustment at 0.75 each gcell edge keeps two M7 tracks, 5,287 of
22,409 used M7 edges are full on r28, the full edges in the channels between the macros rose from 2,994 on r28 to
3,885 on r30, and where they are full the global route puts the rest of the vertical wire on M5. M5 beside a full
M7 edge grew from 10,488 to 12,987 um (94% of the change), while M5 elsewhere moved by 0.9 to 2.3% between the
five builds read (r28, r30 and the three seed builds). The detailed router, which
has every track, does not follow. The critical-nets share is 0 and scaling the layers' resistance changed no
length, so timing plays no part.

Global routes alone on the clock-tree databases tried the settings: every layer at 0.25 held M5 within 0.3% from
r28 to r30, but its spread over r30 and the three seed builds (2.6%) was no better than the flow's (1.8%), it
brings the ratios back to M5 0.70 and M7 1.86, and M7's ratio follows the detailed router, whose M7 moved by 24%
between r28 and the seed-2 build. Other M7 and M3 adjustments left M5 at 3.3% or more. The movement comes from the
placements, so the adjustments stay and the table and the reference rest on the three r32 builds. One detailed
route of r28's clock-tree database at 0.25 laid 31,620 um on M5 and 11,892 um on M7, against 32,191 and 11,804 at
the flow's settings: the detailed split barely follows the global route.

r33 and r34
-----------

r33 is the first build on r32's tables (commit 84d1c11, 8 threads, seed 1). Its area is 7,145.7 um2 with 2,275
hold buffers, and its whole sign-off passed (``signoff/pqd.toml``, its figures below), but the gates held at the
trial tree's sizes left its tree with 37.4 ps of skew at SS and 24.3 ps at FF, its gates' registers -9.4 to +10.2
ps off the free ones near them at FF, and the trial's early clocks -23.8 to +22.8 ps off the routed tree's. The
r32 builds showed the same (-12.2 to +21.0 ps, and up to +45.9 ps), and r30, built without the hold, 20.2 ps,
-8.3 to +8.0 ps and -13.3 to +19.7 ps. Placement now sets the gates to the trial tree's sizes without holding them
(commit 578ce61).

r34-s1 to r34-s3 are seeds 1 to 3 at that commit on r32's tables, at 2 threads:

=====================  ========  ========  ========
figure                 r34-s1    r34-s2    r34-s3
=====================  ========  ========  ========
area (um2)             7,151.8   7,161.8   7,125.4
hold buffers           2,583     2,507     2,050
setup at SS (ps)       +6.3      +7.2      +7.7
skew at SS / FF (ps)   26.9/21.1 35.8/27.2 29.2/19.7
gate offsets (ps)      -10.9/+7.4 -10.5/+10.1 -7.4/+5.8
trial early clock (ps) -24.2/+24.6 -28.3/+15.7 -28.4/+9.6
M5 ratio               0.899     0.892     0.914
M7 ratio               1.299     1.245     1.139
M7 capacitance         +3.8%     -0.2%     -10.4%
=====================  ========  ========  ========

So the hold on the gates' sizes was not what widened the tree: the skew and the gate offsets move from build to
build by as much. M7's routed length moves by itself: on r34-s3 its ratio is 10.5% under the reference and its
capacitance estimate 10.4% off, while M5 is within 3% on all three.

The margins on the smaller margins
----------------------------------

The method fitted over r34 gives 118, 210, 104 and 15 ps. With the smaller margins more endpoints end within 50 ps
of failing (165 over the placement margin of 59 ps, 83 of them ``u_index_decoder.queue_index``), and the largest
drifts come from endpoints that placement had left far from failing: ``u_in_stream.port_buffer[1][19]`` had 245
ps of slack after placement and 36 ps after routing, having taken six hold buffers (173 ps) after the tree for a
hold check from ``s_axis_tdata[8]`` that ended 53 ps over. So the method's margins are not at a fixed point: those
fitted on builds made with larger margins (r32) are smaller than the drift of builds made on them (r34). The
release build uses r32's table, as release 2.0 used the table fitted on builds made with release 1.x's margins;
r34's larger drift stays open with this cause (README), and every r34 build met setup on the router's extraction.
