r22 to r26: the stage margins, the second calibration and M7
=============================================================

r22 is the first build on the stage margins derived from r21 (commit ef54d5b). Its whole sign-off passed but for
``record`` (28 checks), with setup +11.7 ps, hold +5.5 ps, 13.38 mW in the cells and 74.27 mW in all, but the RC
correlation missed M7, although every layer's length ratio was within 3% of r20's::

    M7         19859       1973.3      2084.9   -5.4%
    FAIL M7 estimate -5.4% from OpenRCX, beyond 5%

    M7     1.611  1.657        -2.8%

The margins made synthesis aim 145 ps short of the clock: it gave 39,587 cells against r21's 38,150, and the
layout changed with them. M7 carries 4% of the wire, and the global route laid 1.61 times the routed length there
and 0.74 times on M5.

The layer adjustments
---------------------

Global routes alone on r22's clock-tree database, without timing, with M7's adjustment raised (lengths in um):

=========================  ======  ======  ======  =========================
adjustments                M3      M5      M7      edges over the adjustment
=========================  ======  ======  ======  =========================
0.25 on every layer        78,520  22,193  22,246  8
M7 0.6                     79,751  24,035  19,177  9
M7 0.75                    81,702  26,049  14,959  6
M7 0.8, 0.85 or 0.9        84,401  29,863   8,549  4
M7 0.75, M3 0.35           80,719  26,759  15,369  17
M7 0.75, M3 0.45           78,066  28,820  16,085  22
=========================  ======  ======  ======  =========================

r22 routed 79,142 um on M3, 29,858 um on M5 and 13,830 um on M7. The vertical wire that the global route put on
M7 and M3 went to M5 as their capacity fell, in steps of whole tracks (0.8 to 0.9 is one step), and every edge
over its adjusted capacity still had free tracks. A detailed route of r22's clock-tree database with M7 at 0.75
laid 13,137 um on M7 and 29,936 um on M5, as before: the detailed router's split does not follow the global
route's. M3 0.45 and M7 0.75 were taken (commit 69a046a), which bring M3, M4, M5 and M6 within 10%.

The second calibration
----------------------

r23 is the calibration build with these adjustments, on r20's table (commit 69a046a). Before the refit::

    M2         65482      11595.1     11441.4   +1.3%
    M3         79311      11692.9     11776.4   -0.7%
    M4         94224      14684.7     14538.6   +1.0%
    M5         28467       6100.0      4436.6  +37.5%
    M6         67611      10364.5     10609.1   -2.3%
    M7         13107       1302.4      2039.4  -36.1%

Its length ratios, kept as the calibration (``flow/tables/layer_ratios.tsv``), are 0.779, 0.999, 1.080, 0.954,
1.078 and 1.183 on M2 to M7. The first refit (commit fe1a179) left M7 10.4% short on r23 itself, and r24, built on
it, missed M7 by 6.4%. The fit took the nets on macro pins out, but the check judges every net, and those nets
carry a third of M7's capacitance on a sixth of its global-route length (0.243 fF/um against 0.140). The fit now
takes every net for the capacitance (commit 1ad92e6), which reproduces r23's layer totals, and gives M5 0.156 and
M7 0.156 fF/um against the kit's 0.172 and 0.147.

r25 and r26
-----------

r25 is the first build on that table. It passed the slack target and every layer but M7::

    M2         64405      11253.4     11409.3   -1.4%
    M3         79504      11805.0     11910.4   -0.9%
    M4         93629      14446.8     14453.2   -0.0%
    M5         29344       4573.4      4587.9   -0.3%
    M6         68681      10777.0     10643.4   +1.3%
    M7         13283       2066.9      1936.3   +6.7%
    FAIL M7 estimate +6.7% from OpenRCX, beyond 5%
    slack: 500 worst endpoints, extracted 30.5 to 45.5 ps
    slack: ... worst 22.1 ps at u_index_decoder.queue_index[25]$_DFFE_PP_/D

    M7     1.269  1.183        +7.3%
    FAIL M7 ratio +7.3% from the calibration build's, beyond 3%

The global route's M7 length moved by 1%; the detailed router's fell from 13,596 um to 12,874 um. By kind of net,
its M7 wire on clock nets fell from 3,199 to 1,677 um while signal nets rose from 7,166 to 8,067 um, and the
global route lays only about 600 um of clock wire on M7. The detailed router's M7 length moves by 5% to 10%
between builds of the same flow for small causes: r22's clock-tree database taken through global route, its
repair and detailed route again with r23's table, at 4 threads, laid 12,404 um on M7, against 13,596 um in r23. Routing the clocks on M4 to M6 alone, tried on the clock-tree
databases of r22 and r25, left their routed M7 lengths within 1.6% of each other (11,893 and 11,704 um) against
3.8% with M7, but their ratios of global to routed length 4.4% apart against 2.0%, so it was not taken. The same
routes at 4 and 8 threads gave the same lengths. One calibration build cannot fit a layer whose routed length moves by more than the 5%
target from build to build, and M7 stays open.

``make margins-save RUN=r25`` and a fit over r21 and r25 left the stage margins as they were, since r21's drifts
are the larger at every stage (commit c92620b). r26 rebuilt the block from synthesis at that commit and gave r25's
final DEF byte for byte (md5 7de267ef...). r26 is release 2.0's build.
