r18b: spare cells
=================

Release 1.x has no spare cells, so no change after tape-out can be made in the metal layers alone (review finding
R4-3). This build adds the spares stage of the flow (the flow document, Spare cells) between scan insertion and
global placement, and takes the block from the RTL of the head to GDS with it: ``make place``, then ``make gds``,
with 8 threads, in an empty build folder.

The stage put 46 clusters of eleven LVT cells on a grid of 13 by 4 tiles (23.11 x 18.90 um); the six tiles over
the dictionary macros of lanes 0 to 2 have none. That is 506 cells, 46 of each master, and 61.7 um2::

    spares: 13 x 4 tiles of 23.11 x 18.90 um, clusters 4.97 um wide
    spares: 46 clusters, 506 cells
    spares: farthest row point 17.5 um from the cells of a cluster, at (1.1, 37.7)

Placement
---------

The head without spares is commit b79a912, whose RTL and flow equal those of the base of this change, placed by
the same flow. Its figures are from its placement log; this build's from its own.

===============================================  ==============  ===========
figure at placement                              without spares  with spares
===============================================  ==============  ===========
worst setup slack at SS (ps)                     +54.2           +50.5
total negative slack (ps)                        0               0
worst hold slack at FF, before the tree (ps)     -5.4            +0.4
instances, taps included                         44,903          45,387
design area (um2), utilization                   13,027, 57%     13,083, 58%
buffers inserted, cells resized by setup repair  1,802, 18,239   1,675, 15,934
legalized wire length (um)                       269,332         273,134
===============================================  ==============  ===========

The spares add 56 um2 of placed area and 484 instances net, and setup repair did a little less work. The worst
setup slack is 3.7 ps lower. No spare lies on a timed path, since none drives anything, so the difference comes
from global placement working around the clusters. The floorplan check passes on
this placement and fails on the head's, which has no spares::

    FAIL row point (11.4, 1.5) um lies beyond the cells of any complete spare cluster, over the 25 um reach

Routed layout
-------------

The clock tree, routing and the ECO stage left every spare in place and unchanged: the 506 cells of the final
DEF have the masters, places and FIXED status of the spare stage's DEF, the router left no marker, and the ECO
stage found nothing to mend. ``make check-floorplan`` on the final DEF gives the same 17.5 um, ``make
backend-checks`` passes (45,886 instances, SLVT 24.3%, utilization 59.2%), and the repairs of every stage report
the 46 spare tie nets as too heavily loaded and leave them, as their dont_touch asks.

Sign-off was run on this layout in five parts, each with its own output folder, not as a whole:

==============================  ==================================================
``--only``                      result
==============================  ==================================================
``logic``                       size, structure, equiv, rtl, crossings pass;
                                frozen has nothing to judge
``placement,grid,power,ir``     pass; 78.01 mW, drop 2.08% VDD and 2.75% VSS
``timing``                      8 checks pass; setup +21.1 ps, hold +5.6 ps
``gatesim``                     24 items pass, on the synthesized and final netlists
``routing,lvs``                 pass
==============================  ==================================================

No check needed an entry for the spares. The rtl check pairs the RTL's 9,587 registers and proves all but two
compare points (``u_index_prepass.queue[1][13]`` and ``[14]``), which rest on its random cycles; both lie in
logic that no spare touches. The 506 spares draw 0.50 uW, all leakage, of the 78.01 mW. The largest load that the
electrical check finds is 6.7 fF, on a net of the block, so each spare tie net of 24 pins is below it.

Setup at sign-off is 21.1 ps, against 26.8 ps for release 1.1 (r16). The head has not been routed without spares
since, so how much of that difference the clusters' effect on placement makes is not known.

``make ci`` passed on this build, 7 steps in 3 minutes 53 seconds with the layout already built. Not run: the DRC
deck, macros, and the whole sign-off.
