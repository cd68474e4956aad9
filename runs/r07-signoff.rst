r07: sign-off of the r04 placement
==================================

The r04 placement (the latest RTL) taken through the back-end stages as r06 left them: port buffers at the start
of the clock tree stage, hold repaired in both modes at the tree and at global route, and an ECO round on the
routed block. The routed picture is ``r07-signoff/routed.png`` and the report's main lines are in
``r07-signoff/signoff.txt``.

Layout
------

===========================  ==========  ==========  ==========  ==========  ============
Figure (SS setup, FF hold)   tree        global      routed      ECO         sign-off
===========================  ==========  ==========  ==========  ==========  ============
Worst setup slack (func)     -91.8 ps    -75.1 ps    -2.3 ps     -1.2 ps     -7.0 ps
Total negative slack (func)  -9.4 ns     -7.6 ns     -2.3 ps     -1.2 ps     -7.7 ps
Worst hold slack (modes)     +8.0 ps     +5.9 ps     -10.1 ps    +6.6 ps     +6.0 ps
Router markers                                       0           0           0
Instances                    43,829      45,547      45,547      45,769      45,769
Hold buffers                 1,209       2,926       2,926       3,148       3,148
===========================  ==========  ==========  ==========  ==========  ============

The tree and global-route figures are estimates; every path that misses there is a raw-reset port gate
(``core_rst_n`` to ``s_axis_tready`` and to the east outputs), which the global-route estimate reads 30 to 70 ps
worse than extraction does. Global routing ended with 7 gcell edges over the adjusted capacity, all with free
tracks. The ECO stage repaired the routed block once (``repair_routed_timing``, then hold in both modes with
incremental routing), which took setup from -2.3 to -1.2 ps and hold from -10.1 to +6.6 ps by the router's
extraction.

The clock tree, as sign-off reads it: 199 ps of core clock latency, 23.9 ps of skew, 9.8 ps of port-register skew
and 33.9 ps of clock slew at TT. The project's checks pass: registers on port paths lie within 8 ps of the mean
arrival, the macro clock pins within 15 ps, SLVT is 23.5% of 45,769 instances and utilization 58.3%.

Sign-off
--------

SIGNOFF OPEN, with 25 checks passed and every failing item on the open list (``signoff/pending``). The block is
not signed off. The items that still fail:

* ``slack/output_setup/func/SS``: -7.0 ps on two endpoints, ``core_rst_n`` to ``s_axis_tready``. The raw reset is
  timed from the mean clock arrival (214 ps) under a bound that ignores the output's latency, and runs 190 um from
  the north pin to the west port through both port buffers and 13 repeaters. Three attempts missed it: setup repair
  at the tree and at global route with the far ends set apart (``-close_reachable``), a routed repair
  (-2.3 to -1.2 ps by the router, still -7.0 ps at sign-off), and moving the path's 25 nets to M5 to M7 (-15 ps by
  the router, not kept).
* ``slack/output_setup/shift/*``: -342 ps at SS, ``apb_rst_n`` to ``apb_prdata``, a constraint that left no time.
  With the revised shift constraints (3.0 ns on the APB ports) a later ``--only slack,electrical`` run on the same
  layout passes every shift item, and the rows are gone from the open list.
* ``crossings/reset/core_rst_n``: the raw core reset reaches ``u_in_stream`` registers through the port gate (RTL).
* ``ir``: 8.4% on VDD and 10.2% on VSS, both at ``u_level_buf``, with 77.6 mW (60.9 mW in the macros).
* ``drc/rule/M6.W.2``: 152 markers at the M5-to-M8 supply stacks.

Shift-mode hold, the port buffers, the unread APB address bits and the unlisted crossings of r06 now pass; the
bench, coverage, mutants and gate-level simulation pass on the revised RTL.

A repeat of the same run, after ``rtl/pqd_in_stream.sv`` had been revised, failed ``rtl/registers`` on
``u_in_stream.start_waiting``: the layout is older than that revision and is to be rebuilt from its synthesis.

Unchecked
---------

The macro figures rest on their typical-only views and are estimates. The scan chains were not flushed in
simulation. DRC ran on 50 of the die's 248 windows.
