r20 and r21: the layer RC calibration build, and the first build on its table
=============================================================================

r20 is the calibration build of release 2.0: the clock gates of r19, the spare cells of r18b, and both routers
choosing layers without timing (r18a, and ``doc/flow.rst``, Layer use), laid out on the release's old layer RC
table (commit cc8f1ad, ``make build/flow/final.gds``, 5 minutes 13 seconds). It was extracted, judged on the old
table, and the table was refitted on it alone and frozen (commit fa5d950). r21 is the same design rebuilt on the
frozen table, the first build that the correlation targets judge.

Before and after the refit
--------------------------

The old table was fitted on builds whose routers chose layers by the table itself, so r20 missed on five layers,
as the plan expected::

    layer  route_um  estimate_fF  openrcx_fF  error
    M2         60338      11436.4     10637.9   +7.5%
    M3         80611      11548.9     11819.7   -2.3%
    M4         89363      13042.9     13816.6   -5.6%
    M5         22591       6506.1      4882.9  +33.2%
    M6         67174       9769.6     10457.3   -6.6%
    M7         21655       2078.5      2191.6   -5.2%
    slack: estimate minus extraction mean +0.1 ps, |difference| median 1.6, 90% 4.0, 99% 10.6, worst 13.6 ps

``make layer-rc-save RUN=r20`` and ``make layer-rc LAYER_RC_RUNS=r20`` refitted the table. The same layout and
global routes estimated with it::

    M2         60338      10684.4     10637.9   +0.4%
    M3         80611      11884.5     11819.7   +0.5%
    M4         89363      13927.2     13816.6   +0.8%
    M5         22591       4840.8      4882.9   -0.9%
    M6         67174      10297.5     10457.3   -1.5%
    M7         21655       2151.8      2191.6   -1.8%
    slack: estimate minus extraction mean +2.2 ps, |difference| median 2.7, 90% 5.1, 99% 8.1, worst 9.4 ps

The fit on r20 proves nothing by itself (design review DR2-2); r21 is the test.

The refitted capacitances against the kit's
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - kit (fF/um)
     - fitted on r20
     - global over detailed length (r20)
     - OpenRCX per routed um
   * - M2
     - 0.185
     - 0.177
     - 0.755
     - 0.173
   * - M3
     - 0.154
     - 0.147
     - 1.000
     - 0.149
   * - M4
     - 0.189
     - 0.156
     - 1.072
     - 0.172
   * - M5
     - 0.172
     - 0.214
     - 0.733
     - 0.152
   * - M6
     - 0.176
     - 0.153
     - 1.077
     - 0.180
   * - M7
     - 0.147
     - 0.099
     - 1.657
     - 0.153

The fitted value is OpenRCX's capacitance over the global route's length, so it departs from the kit's figure by
two factors. The larger is the length ratio: M5 is fitted 25% above the kit because the global route lays 0.73 of
the routed length there, and M7 33% below because it lays 1.66 times as much. The smaller is OpenRCX's own
capacitance per routed micron, 9% and 12% under the kit's figure on M4 and M5, 6% under on M2 and within 4% on
the others. One figure a layer cannot follow how many neighbours a wire has, and OpenRCX's coupling does; M5 is the most
sparsely filled signal layer here (r18a). M2's ratio reads low because the global routes leave out the wiring into the pins, which the estimate adds
(M2 route length 60,338 um in the correlation check against 46,336 um of saved global route). The earlier table
had M5 at 0.288 and M7 at 0.096: with the routers choosing by timing, the global route laid only half the routed M5
length.

r21 on the frozen table
-----------------------

The table was frozen and r21 rebuilt from synthesis on it (setup +10.4 ps and hold +7.3 ps by the router's
extraction). Both correlation targets passed, and every layer's length ratio stayed within 2.4% of r20's::

    M2         61579      10904.2     10924.3   -0.2%
    M3         80827      11916.3     11953.1   -0.3%
    M4         90669      14130.7     13993.6   +1.0%
    M5         22662       4856.1      4895.1   -0.8%
    M6         66936      10261.0     10492.6   -2.2%
    M7         21602       2146.5      2149.7   -0.2%
    slack: 500 worst endpoints, extracted 19.8 to 32.3 ps
    slack: estimate minus extraction mean +3.2 ps, |difference| median 3.0, 90% 5.3, 99% 9.1, worst 18.1 ps
    PASS

    layer  ratio  calibration  change
    M2     0.754  0.755        -0.1%
    M3     1.001  1.000        +0.1%
    M4     1.078  1.072        +0.6%
    M5     0.731  0.733        -0.3%
    M6     1.078  1.077        +0.1%
    M7     1.697  1.657        +2.4%
    pass every layer within 3% of the calibration build

The global route's length stays 10% or more from the routed length on M2 (0.75), M5 (0.73) and M7 (1.66 to
1.70), so the plan's aim of 10% is not met on those layers. No layer is near its capacity (r18a), so the
adjustments, all still 0.25, do not move the split. The global route keeps the vertical wire of nets of 40 to 160
um on M3 and M7 where the detailed router, without timing, lays it on M5. What holds the correlation is that the
split no longer moves with the table: r21's ratios are r20's within 2.4%, where the timing-driven routers of r18a
moved M7's by 13% over three refits.

Stage margins
-------------

``make margins-save RUN=r21`` kept r21's endpoint slacks, and ``make stage-margins MARGIN_RUNS=r21`` derived the
margins again by the release's method (the largest drift of the endpoints within 50 ps of failing at extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.x (b0 to b2)
     - r21
     - endpoint with the largest drift
   * - synthesis
     - 44 ps
     - 145 ps
     - ``u_out_stream.u_output_gate.u_icg/ENA``
   * - placement
     - 66 ps
     - 152 ps
     - ``u_out_stream.u_output_gate.u_icg/ENA``
   * - clock tree
     - 38 ps
     - 78 ps
     - ``u_index_decoder.queue_index[90]/D``
   * - global route
     - 28 ps
     - 35 ps
     - ``u_in_stream.ev_level_length/D``

The median drifts are small (27.1 ps at placement, 9.6 ps after the tree), but the largest grew. The worst
endpoints of synthesis and placement are clock-gate enables: both stages time the gate against an ideal clock,
and once the tree is built the gate's clock arrives well before its registers' clocks, so the enable has that much
less time. The new gates of release 2.0 add many such checks. The table was regenerated from r21 as the method
gives it, and r22 was built on it.

r20's table did not stay: the layer adjustments were set again after r22, and the table was refitted on a second
calibration build, r23, whose record is r22's.
