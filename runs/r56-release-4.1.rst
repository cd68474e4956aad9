r56: release 4.1
================

``make -k signoff`` from a clean checkout of commit 079600d, with an empty HOME: release 4.0's RTL, constraints,
outline, pins and macros, the detailed router taking every net first on its global route's layers, the layer RC
table fitted on r51, the stage margins 205, 89, 64 and 23 ps, and the clock tree's 55 ps slew limit at the
registers, at the default seed 1 and 8 threads. Final DEF md5 70444c73310732d9888af5647be1391e, picture
``r56-release-4.1/routed.png``, area split ``r56-release-4.1/area-split.txt``. Later commits of release 4.1 change
records, documents, the pending list, the recorded figures and the hand-off read-back, but no input of the layout.

Stages
------

==============  ========  ==========  ==========
stage           WNS (ps)  hold (ps)   design area
==============  ========  ==========  ==========
synthesis       (+49)     n/a         n/a
placement       +32.5     n/a         13,321 um2
clock tree      +29.5     +8.1        13,612 um2
global route    +34.8     +5.5        13,585 um2
route           +18.4     -1.5        13,585 um2
ECO             +18.4     +5.2        13,585 um2
sign-off        +18.2     +1.9        13,585 um2
==============  ========  ==========  ==========

The synthesis figure is its own estimate of the layout, with its 205 ps margin taken off the period. Slack at the
layout stages is the flow's own at SS (setup) and FF (hold), in the functional mode. The route stage misses hold by
1.5 ps on 115 endpoints; the ECO stage adds four hold buffers and ends at +5.2 ps.

Sign-off
--------

======================================  ==============  ==============
figure                                  r43 (4.0)       r56 (4.1)
======================================  ==============  ==============
core clock period                       833 ps          833 ps
setup slack at SS, func / shift         +19.4 / +484.7  +18.2 / +467.4 ps
hold slack at FF, both modes            +3.1 ps         +1.9 ps
standard-cell area (goal 7,600 um2)     7,285.49        7,306.14
of it: synthesized logic                6,077.06        5,941.31
of it: setup repair, net                127.82          294.06
of it: hold buffers                     64.94           59.46
of it: clock tree, gates, resizing      205.83          195.44
hold buffers                            887             810
power on the workload (goal 81.0 mW)    79.26 mW        78.90 mW
standard-cell power (goal 16.7 mW)      15.11 mW        14.76 mW
clock power                             4.72 mW         4.51 mW
leakage                                 1.40 mW         1.40 mW
instances                               45,034          45,774
synthesized cells                       40,822          39,553
SLVT share                              17.8%           17.8%
utilization                             59.7%           59.8%
clock insertion (max at SS)             224 ps          244.2 ps
clock skew (make check-clocks)          23.1 ps         22.9 ps TT, 31.1 ps SS
sign-off's clock skew figure            n/a             35.9 ps
port-register skew (SS)                 5.8 ps          16.9 ps
clock slew                              50.0 ps         38.7 ps (TT)
IR drop, worst rail (VSS)               2.84%           2.84%
======================================  ==============  ==============

``signoff run signoff/pqd.toml -j 8`` first failed only ``record``, on release 4.0's figures, and was run again
with ``--record``: SIGNOFF PASS, 27 checks, with the four goals met (``r56-release-4.1/signoff.txt``). The lock was
not compared in that run, since the checkout had no locked limits beside it.

Ten worst endpoints
-------------------

All ten lie in the index decoder, from the window register to the queue index (``r56-release-4.1/worst-paths.txt``,
sign-off's parasitics at SS):

========  ==========================================  ============================================
slack     startpoint                                  endpoint
========  ==========================================  ============================================
18.1 ps   ``u_index_decoder.stage_window[55]``        ``u_index_decoder.queue_index[34]``
21.6 ps   ``u_index_decoder.stage_window[40]``        ``u_index_decoder.queue_index[212]``
22.6 ps   ``u_index_decoder.stage_window[55]``        ``u_index_decoder.queue_index[106]``
23.0 ps   ``u_index_decoder.stage_window[55]``        ``u_index_decoder.queue_index[142]``
23.8 ps   ``u_index_decoder.stage_window[55]``        ``u_index_decoder.queue_index[214]``
========  ==========================================  ============================================

The next five are 24.6 to 26.9 ps on the same two window bits.

Reset paths
-----------

The core reset's port path to ``s_axis_tready`` goes through its own kept gate. Its slack at SS is 236.9, 113.2,
87.0, 91.3 and 89.8 ps from synthesis to extraction, and the worst recovery path at extraction is 137.7 ps
(``r56-release-4.1/reset-paths.txt``).

What stayed open
----------------

- Clock gate balance (``make check-clocks``): 22 of 145 gates beyond 5 ps, -9.9 to +5.7 ps, against two on r43.
- Gates' early clocks (``make check-gate-latency``): seven gates beyond 20 ps, up to 46.8 ps.
- Stage margins measured open on r55: placement's fit is 95 ps against its table's 89 ps, at one endpoint.
- Layer RC table: the last refit moves M5 by +1.5% and M7 by +1.2%, against about 1%.
- The rtl check's mirrored done bits (a tool row): tried again with signoff 1.6d without the ``[[retimed]]`` entry,
  the same ten registers fail (``r56-release-4.1/rtl-retry.txt``).

Each stands in ``signoff/pending`` with these figures. Both correlation figures and the 3% ratios pass on r56 and
on the four fitted builds (r51 record).

Clean rebuild and release bars
------------------------------

Release 4.1's layout was built again as r57: ``make -k signoff`` from a clean clone of commit c748bbb at seed 1 and
8 threads, beside the locked limits. The final DEF is r56's byte for byte (md5 70444c73310732d9888af5647be1391e); the
layout took 3 minutes 41 seconds and the whole target 22 minutes 28 seconds on this machine. Its sign-off run passed
28 checks and failed only the lock, because the locked limits had gained the derivative's file
(``pqd_tall.limits.toml``) after that commit; the project checks failed only on the two clock rows above.

Commit c1f7902 adds that file and nothing else. ``signoff run signoff/pqd.toml --release -j 8`` on r57 from that
commit ended SIGNOFF PASS, 29 checks passed, with the lock and the record compared, in 866 seconds
(``r56-release-4.1/release.txt``).
