r01: first placement of the full design
=======================================

The first complete RTL (17 files, LANES = 4) was synthesized at the synthesis tool's default effort and taken
through floorplan, macros, pins, taps, grid, scan swap, global placement, scan stitching, repair and detailed
placement with ``make place``.

Result
------

=========================  ==========
Worst setup slack (SS)     -65.6 ps
Total negative slack (SS)  -70,687 ps
Failing endpoints          1,723
Worst hold slack (FF)      -5.3 ps
SLVT share of cells        24%
=========================  ==========

Failing endpoints by unit: ``u_index_prepass`` 716, ``u_level_prepass`` 599, ``u_level_decoder`` 222,
``u_index_decoder`` 175, ``u_in_stream`` 9, ``u_null_align`` 1 and the port ``s_axis_tready``.

Worst path
----------

From ``u_in_stream.level_pop_pointer[0]`` to ``u_level_prepass.queue[15][0]``, 38 cells deep, nearly all of
them SLVT already::

    0.0    u_in_stream.level_pop_pointer[0]/CLK (SDFHx4, SLVT)
    46.7   .../QN
    313.7  remap8898/Y (AND2x4)                    fan-out 9
    773.8  remap9516/Y (INVx4)                     fan-out 11
    842.9  _60676_/Y (OR2x6)                       fan-out 13
    903.8  u_level_prepass.queue[15][0]/D          required 838.2, slack -65.6

Diagnosis
---------

The synthesis log reported the clock out of reach (313 ps short by its own estimate) and said that it then aims
only at what is in reach. Logic depth, not wire, sets these paths: the worst one has 0.9 ns of cells and a few
picoseconds of wire, and repair had already turned most of it to SLVT.

Fix
---

Synthesis at high effort (``tools/synth.tcl``), which its log suggested for a miss of this size; see r02.
