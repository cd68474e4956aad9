r42: stage margins, round 3
============================

The same three placements (seeds 2, 3 and 4, 4 threads) made on round 3's table of 205, 128, 93 and 25 ps (each
stage's larger figure of round 2's table and of r41's fit, commit e7212c9 on a branch of its own) and on the layer
RC table fitted on r41. Release 4.0 was already being built on round 2's table when this round ran, and keeps it.

Builds
------

=========  =========  ==========  ============  =======  ======================  ==========================
build      area um2   instances   hold buffers  SLVT     route setup / hold      router extraction, 500
                                                         (ps)                    worst endpoints (ps)
=========  =========  ==========  ============  =======  ======================  ==========================
r42-s2     7,351.4    45,852      972           22.6%    +26.1 / +1.1            +35.8 to +73.1
r42-s3     7,308.8    45,609      750           15.1%    +19.0 / +5.4            +28.0 to +59.3
r42-s4     7,294.6    45,458      886           16.0%    +20.8 / +5.0            +32.5 to +65.0
=========  =========  ==========  ============  =======  ======================  ==========================

Round 3's table costs 11 to 90 um2 against round 2's builds at the same seeds.

Fit
---

============  ========  =============  ===========  ==============================================
stage         table     fit (largest)  99th pct.    endpoint with the largest drift
============  ========  =============  ===========  ==============================================
synthesis     205 ps    109 ps         84.9 ps      ``u_in_stream.ev_level_length`` (r42-s3)
placement     128 ps    128 ps         125.7 ps     ``u_index_decoder.queue_index[136]`` (r42-s4)
clock tree    93 ps     99 ps          87.2 ps      ``u_null_align.level_here[10]`` (r42-s3)
global route  25 ps     27 ps          19.5 ps      ``u_index_decoder.queue_index[172]`` (r42-s3)
============  ========  =============  ===========  ==============================================

Placement's fit equals the table and synthesis's lies below it, but the clock tree's exceeds it by 6 ps and the
global route's by 2 ps, so round 3 does not reach a fixed point either; a fourth round was not made. The endpoints
behind the largest drifts are the same kinds as in r41 (the index decoder's queue, the null-alignment window).

Layer RC and ratios
-------------------

On the table and reference fitted on r41, r42-s2 meets every figure. r42-s3 misses the endpoint figure by three
endpoints (26.5 ps at worst, limit 25 ps). r42-s4 misses M7 by +8.8% in capacitance and +8.3% in its ratio: its
global route has 18,468 um on M7 like the others (18,263 to 18,485 um), but the detailed router laid 13,620 um
there against 14,202 to 14,835 um, so the global-route estimate overstates M7. M7's routed length thus still moves
with the placement, now in the detailed route, and was not worked to its cause in release 4.0.
