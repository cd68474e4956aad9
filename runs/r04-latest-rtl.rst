r04: placement of the latest RTL
================================

The RTL was revised again after r03 (``pqd_in_stream``, ``pqd_prepass`` and both decoders). Synthesis, layout
scripts and settings are those of r03; the SDC only lost a load that it put on the input ``m_axis_tready``.
The core grew with the synthesized area (5,758.6 um2 of cells by the layout's sizes) to 302.62 x 75.87 um.

Result
------

=========================  ==========  ==========
Figure                     r03         r04
=========================  ==========  ==========
Worst setup slack (SS)     +15.6 ps    +19.6 ps
Total negative slack (SS)  0           0
Worst hold slack (FF)      -4.9 ps     -5.4 ps
Synthesized cells          36,862      38,704
Placed cells               40,980      41,475
SLVT share of cells        24.5%       25.1%
Placed utilization         57.0%       56.4%
=========================  ==========  ==========

The worst path is the null alignment loop, from ``u_null_align.level_here[1]`` to ``u_null_align.wanted[0]``,
28 cells with a full adder in the present count::

    58.3   u_null_align.level_here[1]/QN (SDFHx1, SLVT)
    162.4  _44530_/SN (FAx1)
    616.0  _44648_/Y (AO332x1)
    831.9  u_null_align.wanted[0]/D          required 851.5, slack +19.6

``s_axis_tready`` now has +31.5 ps. The index prepass (``u_index_prepass.state[1]``, +19.7 ps) is next.

Checks on this database: the flow's own checks after global placement pass in both modes, the floorplan check
passes (nine chains hold all 9,393 flops), and sign-off's early run passes lock, placement, constrained,
exceptions and sdc (verdict PARTIAL, as an early run gives). The picture is ``r04-latest-rtl/placed.png``.

Hold against ideal clocks misses by up to 5.4 ps at macro data inputs (``u_level_buf.u_macro``,
``u_lane[3].u_gather.u_dict_hi.u_macro``), which need 50 ps; that is repaired behind the clock tree.

Unchecked
---------

Clock tree, routing and extraction have not run; figures through the macros rest on their typical-only view and
are estimates. Equivalence of this placed netlist is not proved: see the runs table.
