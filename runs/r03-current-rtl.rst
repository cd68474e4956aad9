r03: placement of the current RTL
=================================

The decoders were revised after r02 (``pqd_level_decoder``, ``pqd_index_decoder``), and the scan chains are now
stitched by location after global placement. The functional SDC puts ``scan_in[8]`` and ``scan_out[8]`` on
``apb_clk``, the clock of their chain: on ``core_clk`` the first flop of chain 8 was an unbounded crossing, which
sign-off's early run reported::

    FAIL  constrained  18 of 19 items passed
          fail crossings/func: core_clk to apb_clk: no bound on the paths to u_apb_reset_sync.stage_first$_DFF_P_/SI

After the change the early run passes every check that it makes (lock, placement, constrained, exceptions,
sdc; verdict PARTIAL). Synthesis, layout scripts and settings are as in r02.

Result
------

=========================  ==========  ==========
Figure                     r02         r03
=========================  ==========  ==========
Worst setup slack (SS)     -20.8 ps    +15.6 ps
Total negative slack (SS)  -217 ps     0
Worst hold slack (FF)      +0.1 ps     -4.9 ps
Placed cells               41,242      40,980
SLVT share of cells        19.2%       24.5%
Placed utilization         57%         57.0%
=========================  ==========  ==========

The worst setup paths end at ``u_null_align.wanted[1]`` (+15.6 ps) and at the index prepass queue
(``u_index_prepass.queue[*]``, +17.9 ps), both logic-deep paths inside one unit. The floorplan check passes:
ten macros in R0 or MY on the south edge with clear halos, pins on their edges, nine scan chains holding all
9,391 flops (eight of 1,162 or fewer on ``core_clk``, one of 98 on ``apb_clk``). The picture is
``r03-current-rtl/placed.png``.

Hold is read against ideal clocks; the worst is a macro data input at the fast corner, where the macros need
50 ps, and will be repaired behind the clock tree.

Unchecked
---------

Routing, the clock tree and extraction have not run; the macro figures rest on their typical-only view and are
estimates.
