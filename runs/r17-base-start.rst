r17: the starting build of release 2.0
======================================

Release 1.1's change is folded into ``rtl/``, the model, the bench and the cases (commit 621a4c1), and the block was
laid out again by the release's flow, unchanged, and signed off with release 2.0's power goals in the
configuration (commit b79a912). ``make signoff`` at that commit took 22 minutes 11 seconds (8 threads) and stopped
at the RC correlation check. The build measures where the power goes before any power measure, and shows the
layer RC table failing on a new layout.

Sign-off
--------

27 checks passed, and the two power goals failed as expected, as did ``record``, since the new figure
``cell_power_mw`` is not yet in ``runs/signoff.csv``::

    FAIL  goals        3 of 5 items passed, 0 s
            fail cell_power_mw: 17.045 (at most 15.3)
            fail power_mw: 77.938 (at most 76.2)
    SIGNOFF FAIL pqd (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt,
    levels, faults

Setup slack at SS is +30.8 ps and hold at FF +6.4 ps, 44,707 instances are placed (24.6% SLVT), utilization is
58.8%, the static drop 2.75%, and the clock reaches the core registers after 194 ps at SS with 30.3 ps of skew and
10.3 ps at the port registers. The global route ended with no overflow against the real tracks, and the router
left no marker.

Power split
-----------

``scripts/power_split.py build/signoff_full`` splits sign-off's per-instance power table (workload test, mode
func, TT). Standard cells take 17.05 mW of the 77.94 mW; the macros 60.89 mW.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - register clock pins (estimate)
     - 8.68
     - 50.9%
   * - clock buffers
     - 3.97
     - 23.3%
   * - combinational logic
     - 3.18
     - 18.7%
   * - register internal power from data
     - 0.27
     - 1.6%
   * - register output switching
     - 0.61
     - 3.5%
   * - clock gates (85)
     - 0.18
     - 1.1%
   * - leakage
     - 0.17
     - 1.0%

The clock-pin estimate takes, per cell, the median internal power of the clocked flops whose output never
toggles: 1.32 uW for SDFHx1 at RVT and LVT, 1.59 uW at SLVT, 2.35 uW for SDFHx4 at SLVT. Sign-off's own grouping
gives 4.16 mW of clock power, 9.59 mW sequential, 3.30 mW combinational and 1.45 mW of leakage, macros included.
Synthesis flattens the gates' names, so a gate is counted to the unit of the nearest registers that its output
reaches.

.. list-table::
   :header-rows: 1

   * - unit
     - flops clocked
     - flops gated
     - clock pins
     - other registers
     - combinational
     - clock tree
     - total mW
   * - u_index_prepass
     - 1,265
     - 0
     - 1.85
     - 0.04
     - 0.39
     - 0.68
     - 3.03
   * - u_compact
     - 656
     - 320
     - 0.82
     - 0.31
     - 0.59
     - 0.35
     - 2.07
   * - u_level_prepass
     - 900
     - 0
     - 1.30
     - 0.02
     - 0.07
     - 0.48
     - 1.91
   * - u_in_stream
     - 752
     - 0
     - 1.03
     - 0.04
     - 0.43
     - 0.36
     - 1.86
   * - u_index_decoder
     - 604
     - 0
     - 0.81
     - 0.07
     - 0.43
     - 0.32
     - 1.65
   * - u_out_stream
     - 656
     - 324
     - 0.87
     - 0.13
     - 0.13
     - 0.27
     - 1.40
   * - u_level_decoder
     - 424
     - 0
     - 0.55
     - 0.02
     - 0.09
     - 0.23
     - 0.90
   * - u_null_align
     - 245
     - 0
     - 0.32
     - 0.05
     - 0.25
     - 0.26
     - 0.89
   * - four gather lanes
     - 523
     - 2,048
     - 0.67
     - 0.18
     - 0.31
     - 0.95
     - 2.12
   * - u_core_regs
     - 285
     - 0
     - 0.37
     - 0.01
     - 0.01
     - 0.15
     - 0.54
   * - the rest
     - 51
     - 534
     - 0.10
     - 0.01
     - 0.48
     - 0.09
     - 0.69

The register groups that cost most and are written one entry or word a cycle at most are the prepasses'
descriptor queues (1,248 flops, 1.79 mW), their word windows (768 flops, 1.16 mW) and the decoders' group queues
(432 flops, 0.56 mW). The plan's Power section takes its measure from this table.

Layer RC correlation
--------------------

The correlation check, on the release's fitted table, failed on M7::

    layer  route_um  estimate_fF  openrcx_fF  error
    M2         55170      10456.9     10391.8   +0.6%
    M3         76566      10969.4     10529.5   +4.2%
    M4         88571      12927.2     12773.6   +1.2%
    M5         13275       3823.2      3788.5   +0.9%
    M6         69445      10099.8     10539.4   -4.2%
    M7         32962       3163.7      3623.9  -12.7%
    FAIL M7 estimate -12.7% from OpenRCX, beyond 5%
    slack: estimate minus extraction mean +0.5 ps, |difference| median 1.6, 90% 4.5, 99% 6.5, worst 11.6 ps

Against sign-off's detailed-route lengths (M2 60,838, M3 73,788, M4 77,637, M5 26,429, M6 59,287, M7 23,434 um),
the global route laid 0.91, 1.04, 1.14, 0.50, 1.17 and 1.41 times the length on M2 to M7. The fitted M5 and M7
capacitances absorb the share of the layers on the builds they were fitted on, and on a new layout the share
moves. This is the cause that the per-layer adjustments of release 2.0 address. ``make signoff`` stopped here, so
the stage margin checks did not run on this build.
