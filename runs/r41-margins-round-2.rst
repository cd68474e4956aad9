r41: stage margins and layer RC, round 2
=========================================

The same three placements (seeds 2, 3 and 4, 4 threads) made on round 2's table of 205, 89, 64 and 23 ps (r40's
fit, commit a985e1e), with release 3.0's layer RC table still in force.

Builds
------

=========  =========  ==========  ============  =======  ======================  ==========================
build      area um2   instances   hold buffers  SLVT     ECO setup / hold (ps)   router extraction, 500
                                                                                 worst endpoints (ps)
=========  =========  ==========  ============  =======  ======================  ==========================
r41-s2     7,261.9    44,987      850           17.8%    +21.2 / +3.7, repaired  +29.9 to +64.4
r41-s3     7,272.9    44,994      729           13.9%    +20.6 / +2.0, repaired  +29.4 to +57.4
r41-s4     7,283.8    45,168      957           15.7%    +15.0 / +6.4            +25.4 to +57.2
=========  =========  ==========  ============  =======  ======================  ==========================

Against round 1 the area is the same within 25 um2 and the SLVT share falls by 6 to 8 points: with 205 ps off its
period synthesis builds faster logic of its own (200 um2 more of Liberty area), and the later repairs need fewer
low-threshold swaps. The worst endpoints on the router's extraction gain 10 to 18 ps.

Fit
---

``make stage-margins`` over the three builds, 549 endpoints within 50 ps of failing on the extraction:

============  ========  =============  ===========  ==============================================
stage         table     fit (largest)  99th pct.    endpoint with the largest drift
============  ========  =============  ===========  ==============================================
synthesis     205 ps    117 ps         87.3 ps      ``u_in_stream.ev_level_length`` (r41-s4)
placement     89 ps     128 ps         123.3 ps     ``u_index_decoder.queue_index[212]`` (r41-s3)
clock tree    64 ps     93 ps          82.9 ps      ``u_null_align.level_here[9]`` (r41-s3)
global route  23 ps     25 ps          21.3 ps      ``u_index_decoder.queue_index[104]`` (r41-s2)
============  ========  =============  ===========  ==============================================

The fit exceeds the table at placement, clock tree and global route, so by the rule round 3 is made on 205, 128,
93 and 25 ps (r42). The figures grow with the table: placement's fit went 89 then 128 ps for tables of 59 and 89
ps. The largest drifts come from endpoints that placement leaves far above its margin and the global-route
estimate brings down by up to 90 ps, after which that stage's repair takes them to its own margin: on r41-s3
``u_index_decoder.queue_index[212]`` reads 166.5 ps at placement, 105.8 ps after the tree, 51.7 ps at global
route and 38.5 ps extracted, and ``u_null_align.level_here[9]`` 134.2, 127.0, 37.2 and 34.5 ps. The hold repair is
no longer among the causes (r38). A larger placement margin lifts more endpoints above it, and the global route
brings more of them into the 50 ps window, so the rule does not reach a fixed point on this flow.

Layer RC and ratios
-------------------

With release 3.0's table, r41-s2 misses M7's ratio (-3.7%, limit 3%) and two of its 500 worst endpoints differ
from extraction by more than 25 ps (30.6 ps at worst, ``u_index_decoder.queue_index[248]``); r41-s3 and r41-s4
meet both figures. The table and the ratio reference are fitted on these three builds (commit b25cb3d). With them
every layer of every build is within 2.4% of OpenRCX and within 2.1% of the reference ratio, and M7's ratio is
1.226, 1.254 and 1.275 against the reference 1.252. The endpoint figure still misses on r41-s2: two endpoints of the
index decoder's queue at up to 31.1 ps against 25 ps; r41-s3 and r41-s4 are within 20.5 and 14.9 ps.
