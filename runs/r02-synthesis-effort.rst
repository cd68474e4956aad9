r02: synthesis at high effort
=============================

Same RTL as r01 (the 17 files of ``design.json``, unchanged between the runs) and the same layout scripts, with
synthesis at high effort. Synthesis took 1 min 40 s in place of 10 s. Its own estimate of the miss fell from
313 ps to 38 ps, at the same area (11,670 um2 with macros).

Result
------

=========================  ==========  ==========
Figure                     r01         r02
=========================  ==========  ==========
Worst setup slack (SS)     -65.6 ps    -20.8 ps
Total negative slack (SS)  -70,687 ps  -217 ps
Failing endpoints          1,723       52
Worst hold slack (FF)      -5.3 ps     +0.1 ps
Placed cells               43,451      41,242
SLVT share of cells        24%         19%
Placed utilization         58%         57%
=========================  ==========  ==========

The placed worst slack meets the placement target of -45 ps. The picture is ``r02-synthesis-effort/placed.png``.

Remaining paths
---------------

``s_axis_tready`` is computed from ``s_axis_tuser`` in the same cycle (``pqd_in_stream``: the full check of
the page buffer that the incoming beat is for). Both ports have a 360 ps budget, which leaves 162 ps for the
logic between them, and the path needs 183::

    360.0  s_axis_tuser[0] (in)
    457.6  _38229_/Y (OR2x2)
    498.7  _38230_/Y (OA211x2)
    542.8  s_axis_tready (out)     required 522.0, slack -20.8

This is a combinational path across the west interface, which the budgets of the limits do not allow for. The
ready should come from a register (the skid buffer of the unit), so that it no longer depends on the beat that
it answers.

``pqd_prepass`` (index instance, 42 endpoints, level instance 6): from ``position`` to ``queue[*][*]`` the header
parser is 35 cells deep, worst -17.1 ps. The two-headers-a-cycle decode of a run header's length from the byte
position carries into the queue write in one cycle; a register between the header decode and the queue write
removes it.

One endpoint each in ``u_null_align``, ``u_index_decoder`` and ``u_compact`` misses by less than 10 ps.

Unchecked
---------

No clock tree yet, so hold is against ideal clocks; the macro inputs are at +0.1 ps with the 50 ps macro hold
and will need buffers after the tree. Nothing has been routed.
