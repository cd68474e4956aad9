r06: first routed block and full sign-off
=========================================

A second placement of the r03 RTL, after a new synthesis, taken through the clock tree, global and detailed
route, the ECO stage (no edits) and the GDS merge, then the whole sign-off in both modes. The routed picture is
``r06-first-signoff/routed.png`` and the report's main lines are in ``r06-first-signoff/signoff.txt``.

Layout
------

After the tree the worst paths were the raw-reset port gates: ``core_rst_n`` to ``s_axis_tready`` (-50.5 ps) and to
every east output. ``core_rst_n`` is timed from the mean register arrival (about 210 ps at SS), while its bound
(``set_max_delay 909 -ignore_clock_latency``) ignores the latency on the output side, so these paths get 909 - 450 -
210 ps to cross half the strip. Repair closed them at global route (-8.0 ps on one endpoint), and the routed block
read +4.4 ps with the router's extraction. Sign-off's own extraction read +17.6 ps at SS.

===========================  ==========  ==========  ==========  ============
Figure (SS setup, FF hold)   tree        global      routed      sign-off
===========================  ==========  ==========  ==========  ============
Worst setup slack            -50.5 ps    -8.0 ps     +4.4 ps     +17.6 ps
Total negative slack         -13.5 ns    -8 ps       0           0
Worst hold slack             +5.9 ps     +6.7 ps     +5.4 ps     +5.0 ps
Router markers                                       0           0
Instances                    41,869      43,849      43,849      43,849
===========================  ==========  ==========  ==========  ============

Global routing ended with 2 gcell edges over the adjusted capacity, both with free tracks.

Sign-off
--------

SIGNOFF FAIL, with 18 checks passed. The failures and what followed:

* ``electrical/port_buffers``: 366 ports met logic directly. ``flow/cts.tcl`` now starts with ``buffer_ports``.
* ``slack/hold/shift/*``: -40 ps at SS on the first flop of four chains (``scan_in`` to ``SI``) and on the APB
  reset synchronizer. The flow repaired hold in the functional mode only, where ``scan_in`` is a false path. The
  stages now add the shift mode (``read_sdc -mode shift``, scenes at SS and FF) before every hold repair.
* ``slack/output_setup/shift/*``: -207 ps, ``apb_rst_n`` to ``apb_prdata``. The shift constraints give this port
  gate 5.0 ns in and 5.0 ns out of a 10 ns period and no bound, so no layout meets it; reported to the constraints'
  owner.
* ``structure/unread_input``: ``apb_paddr[1:0]``, which the interface ignores; listed under ``[[allow]]``.
* ``crossings/unlisted``: the crossings were entered from the report's drafts. The raw core reset also reaches
  ``u_in_stream`` registers through the ``s_axis_tready`` port gate, which the reset scheme does not allow (RTL).
* ``ir``: 8.6% on VDD and 10.2% on VSS against 3%, with 77 mW, 61 mW of it in the macros. Macro supply pins read 30
  to 71 mV even beside a bump, so most of the drop lies between M9 and the macros' M4 pins (supply grid).
* ``drc/rule/M6.W.2``: 161 M6 pads 1.0 um tall where the M5-to-M8 supply stacks cross the M8 straps (supply grid).
* ``bench``, ``coverage``, ``mutants``, ``gatesim``: the directed test stalls the east port in page 78 on the RTL.
* ``record``: no figures had been recorded yet.

Unchecked
---------

The macro figures rest on their typical-only views and are estimates. The scan chains were not flushed in
simulation.
