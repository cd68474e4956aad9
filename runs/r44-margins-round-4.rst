r44: stage margins, round 4
============================

The same three placements (seeds 2, 3 and 4, 4 threads) made on round 4's table of 205, 128, 99 and 27 ps (each
stage's larger figure of round 3's table and of r42's fit, commit 33e64bd on a branch of its own) and the layer RC
table fitted on r41. It was made after release 4.0's build, for the record of the rounds; release 4.0 keeps round
2's table.

=========  =========  ==========  ============  =======  ======================  ==========================
build      area um2   instances   hold buffers  SLVT     route setup / hold      router extraction, 500
                                                         (ps)                    worst endpoints (ps)
=========  =========  ==========  ============  =======  ======================  ==========================
r44-s2     7,328.6    45,776      984           12.9%    +20.5 / +3.0            +32.7 to +58.0
r44-s3     7,313.8    45,533      738           17.7%    +21.2 / +4.7            +31.3 to +58.2
r44-s4     7,365.3    45,881      889           26.9%    +57.5 / -3.3, repaired  +64.1 to +109.6
=========  =========  ==========  ============  =======  ======================  ==========================

r44-s4 has no endpoint within 50 ps of failing on its extraction, so the method cannot take it (``make
stage-margins`` stops on it). Over r44-s2 and r44-s3 (367 endpoints in the window) the fit is 105, 138, 106 and 34
ps: above round 4's table at placement (138 ps, ``u_in_stream.ev_level_length``), clock tree (106 ps,
``u_index_decoder.queue_index[212]``) and global route (34 ps, ``u_index_decoder.queue_index[176]``). Four rounds
give placement fits of 89, 128, 128 and 138 ps and clock-tree fits of 64, 93, 99 and 106 ps, so the rule does not
settle on this flow.

On the table fitted on r41, r44-s3 misses the endpoint figure (14 endpoints over 25 ps, 34.5 ps at worst) and
r44-s4 M7's ratio (+5.1%); r44-s2 meets every figure.
