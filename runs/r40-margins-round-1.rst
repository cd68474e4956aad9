r40: stage margins and layer RC, round 1
=========================================

Three placements of the 4.0 RTL and flow (commit 072e39c: r39's RTL, its ECO fix and release 3.0's stage margin
table of 0, 59, 34 and 12 ps), at global placement seeds 2, 3 and 4 and 4 threads each, made by ``make final``,
``make margins-save`` and ``make layer-rc-save`` in worktrees of their own. Seed 1 is the release build's and is
not among them. A first attempt at this round rebuilt all three at the defaults (seed 1, 8 threads), because the
later make calls did not pass the seed and the stage stamps sent the layout back; every call now gets the same
seed and thread count, and each build's stamp shows its own seed.

Builds
------

=========  =========  ==========  ============  =======  ======================  ==========================
build      area um2   instances   hold buffers  SLVT     ECO setup / hold (ps)   router extraction, 500
                                                                                 worst endpoints (ps)
=========  =========  ==========  ============  =======  ======================  ==========================
r40-s2     7,281.1    45,146      1,121         24.6%    +4.9 / -1.6, repaired   +12.1 to +45.4
r40-s3     7,283.1    45,281      974           19.7%    +10.2 / +5.0            +19.2 to +44.4
r40-s4     7,258.5    45,163      933           23.7%    +14.7 / +3.9, repaired  +24.5 to +47.0
=========  =========  ==========  ============  =======  ======================  ==========================

Layer RC and ratios
-------------------

With release 3.0's layer RC table and ratio reference, every layer of every build is within both figures: the
global-route estimate's wire capacitance within -2.1 to +2.7% (r40-s2), -1.9 to +1.0% (s3) and -3.7 to +1.0% (s4)
of OpenRCX (limit 5%), and each layer's ratio of global-route to routed length within 2.4% of the reference
(limit 3%). M7's ratio is 1.251, 1.256 and 1.244 on the three placements, and its capacitance -2.1, -0.3 and
-0.3% from OpenRCX. r34-s3's miss of M7 (-10.4% and -10.5%) is not seen on these placements. The lane transport
never failed at 833 ps (r37, r39), so no repeater was added in the macro channels where that miss was traced to
full M7 edges.

Fit
---

``make stage-margins`` over the three builds, 2,273 endpoints within 50 ps of failing on the extraction:

============  ========  =============  ===========  ====================================  =========
stage         table     fit (largest)  99th pct.    endpoint with the largest drift       next table
============  ========  =============  ===========  ====================================  =========
synthesis     0 ps      205 ps         12.9 ps      ``s_axis_tready`` (r40-s3)            205 ps
placement     59 ps     89 ps          75.9 ps      ``s_axis_tready`` (r40-s3)            89 ps
clock tree    34 ps     64 ps          60.3 ps      ``m_axis_tdata[35]`` (r40-s2)         64 ps
global route  12 ps     23 ps          12.9 ps      ``u_in_stream.index_record_end[4]``   23 ps
============  ========  =============  ===========  ====================================  =========

The fit exceeds the table at every stage, so the fit becomes round 2's table (commit a985e1e). Synthesis's figure
is one endpoint: the path from the core reset synchronizer's second stage to ``s_axis_tready`` through the port
gate at the west edge, 240.7 ps at synthesis and 35.9 ps on the extraction of r40-s3. Synthesis places nothing,
so it sees neither the wire to the west edge (four inverters and the gate, about 200 ps) nor the 36 ps by which
that register's clock arrives after the port's reference register. The next largest drift at synthesis is 33.3
ps. Synthesis at a 205 ps margin aims at 628 ps and met its estimate with 108 ps to spare, for 200 um2 more of
Liberty area than at 0 ps (12,169.3 against 11,968.7 um2, macros included).
