r59: calibration round of pqd_tall on pqd's tables
===================================================

Four placements of commit 5742245 (seeds 2 to 5, 4 threads), the derivative's first block folder with ``pqd``'s
layer RC table, layer ratio reference and stage margins (205, 89, 64 and 23 ps), as a new block has them before it
fits its own. With r58 (seed 1, 8 threads) they measure how far ``pqd``'s tables carry to another outline. The flow
was frozen before the round: no stage script or setting changed after it.

How far pqd's tables carry
--------------------------

Each layer's capacitance estimate on the global route against OpenRCX on the routed wires (``make
check-rc-correlation``, bound 5%), the largest difference among the 500 worst endpoints (bound 25 ps), and each
layer's ratio of global-route to routed length against ``pqd``'s reference (``make check-layer-ratios``, bound 3%):

=======  ======================================  ==========  =====================================
build    capacitance against OpenRCX             500 worst   ratio against pqd's reference
=======  ======================================  ==========  =====================================
r58      M3 +10.9, M5 +28.2, M6 -11.1, M7 -20.2  18.4 ps     M3 +4.9, M5 +17.1, M6 -6.1, M7 -17.9
r59-s2   M3 +12.2, M5 +25.8, M6 -13.1, M7 -18.3  11.2 ps     M3 +6.4, M5 +15.9, M6 -7.2, M7 -18.3
r59-s3   M3 +11.6, M5 +25.6, M6 -13.1, M7 -18.9  14.1 ps     M3 +5.5, M5 +15.7, M6 -7.6, M7 -18.4
r59-s4   M3 +10.7, M5 +26.5, M6 -14.3, M7 -17.9  14.8 ps     M3 +5.1, M5 +16.5, M6 -8.7, M7 -17.1
r59-s5   M3 +11.4, M5 +25.7, M6 -13.8, M7 -19.1  14.6 ps     M3 +5.6, M5 +15.4, M6 -8.0, M7 -17.9
=======  ======================================  ==========  =====================================

Figures are percent. M2 and M4 stay within 5.5% of OpenRCX and 2.3% of the reference on every build. The total
capacitance is within 1.3%, and the 500 worst endpoints agree within 25 ps on every build, so timing stays usable,
but the estimate of each layer misses by up to 28% because the tall block uses its layers otherwise: its long wires
run north to south, and the detailed router takes far more of them to M7 than the global route puts there (routed M7
is 1.46 times its global-route length, against 1.20 on ``pqd``), and far fewer to M5. The table's values are
capacitance over global-route length, so they carry only as far as the ratio of the two routes does.

Setup slack at the ECO stage (SS, the flow's own extraction) was +12.8, +5.1, -1.0 and +5.0 ps on seeds 2 to 5; hold
at FF +5.7, +3.4, +5.4 and +4.6 ps. Sign-off was not run on these builds.

Open drift on pqd's margins
---------------------------

Each build's synthesis, placement, clock-tree and global-route databases were carried to extraction with no later
setup repair (``make open-builds``), and the drift fitted over the endpoints that each stage left within 50 ps above
its margin (``make stage-margins-open``):

============  =====  ========  ==========================  ===================================================
stage         table  open fit  p50 / p99 (ps), by seed     largest drift
============  =====  ========  ==========================  ===================================================
synthesis     205    138       -81 to -151 / 77 to 99      r59-s4, ``u_in_stream.port_buffer[0][42]``
placement     89     70        31 to 34 / 44 to 55         r59-s2, ``u_index_buf.u_macro/ren_in``
clock tree    64     83        -5 to 22 / 3 to 70          r59-s4, ``u_level_decoder.queue_present[13]``
global route  23     50        -5 to 3 / 9 to 29           r59-s4, ``u_index_prepass.queue[268]``
============  =====  ========  ==========================  ===================================================

The clock tree and global route drift past ``pqd``'s margins, both at the prepasses and decoders, whose long
vertical wires the tree and the global route see late. Synthesis and placement stay within theirs.

Seed 5's open build from placement stopped in extraction: OpenRCX ended on signal 11 in ``extMeasure::measureRC``,
twice on the same routed DEF, which carries one router marker. The margin fit is therefore over seeds 2 to 4; seed
5's layer RC figures above come from its normal build, which extracted without fault.

Refit
-----

The derivative now has tables of its own in ``blocks/pqd_tall/tables`` (commit 8dae36c): the layer RC table refitted
on the four builds, the ratio reference their mean, and the stage margins their open fit (138, 70, 83 and 50 ps).
Against ``pqd``'s table the capacitance per micron moves by M2 +5.0%, M3 -10.3%, M4 +4.6%, M5 -20.6%, M6 +15.7% and
M7 +22.8%; resistance by 1.1% at most. The fitted builds are r60.
