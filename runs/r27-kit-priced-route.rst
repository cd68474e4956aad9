r27: the detailed route priced by the kit's RC, and the third calibration
=========================================================================

r25 and r26 missed M7: its ratio of global-route to routed length moved 7.3% from calibration build r23's, and
its estimate came out 6.7% over OpenRCX. The r22 record put that down to the detailed router's M7 length moving
between builds for small causes. The experiments below find the cause, which is the layer RC table itself.

What moves the routed split
---------------------------

Each experiment starts from r26's saved databases, at commit c92620b, with the route stage's own settings.

- Seed. Detailed routes of r26's global-route database with the router's seed at 1, 2 and 3 laid 12,870 to 12,880
  um on M7, against 12,874 um at the default. Given the global routes, the detailed router is stable.
- Table. The same database routed again with r20's table loaded (M5 0.214, M7 0.099 fF/um, the table that r23 was
  built on) laid 13,687 um on M7 and 30,522 um on M5, against 12,874 and 31,336 um with r23's fit (M5 0.156, M7
  0.156), which r26 was built on. With the kit's values it laid 12,365 um on M7 and 32,383 um on M5. The route runs
  without timing, but the router still prices layers and vias by the RC in force.
- Global route. A global route of r26's clock-tree database gave the same lengths, to the micron, with r20's table
  and with r23's fit. The two tables differ in capacitance; their resistances differ by under 1%.

r23 laid 13,596 um on M7. r26's global routes, routed under the table that r23 was built on, lay 13,687 um: 0.7%
apart, where r26 itself laid 12,874. The refit on r23 changed the table that the next build was routed under, and
so moved the routed split that it had been fitted on. The netlist and placement changes between r23 and r26 moved
M7 by under 1%.

The change
----------

Commit b8fb520: the technology set-up also writes the kit's RC (``build/tech/rc_kit.tcl``, from the platform's
values), the route stage and the ECO's reroute run the detailed router under it, and the fitted table is loaded
again for timing. Neither router's split then depends on the fitted table (``doc/flow.rst``, Layer use).

r27, the calibration build
--------------------------

r27 is that commit's flow on r23's table (``make build/flow/final.gds``; only the route, ECO and GDS stages were
redone, which the stages before them do not feed). Final DEF md5 5fe2271f...; the router's extraction gave setup
+23.3 ps and hold +8.0 ps, and the ECO stage found nothing to mend. Its lengths::

    layer  global_um  detailed_um  ratio
    M2     50350.4    63226.5      0.796
    M3     78992.6    80057.4      0.987
    M4     90042.2    85299.5      1.056
    M5     29583.5    32382.5      0.914
    M6     64428.2    60216.3      1.070
    M7     16332.2    12364.8      1.321

Against r23's table, before the refit (``make check-rc-correlation``)::

    M2         64405      11253.4     11010.2   +2.2%
    M3         79504      11805.0     11927.5   -1.0%
    M4         93629      14446.8     14799.2   -2.4%
    M5         29344       4573.4      4754.2   -3.8%
    M6         68681      10777.0     10935.3   -1.4%
    M7         13283       2066.9      1905.6   +8.5%
    FAIL M7 estimate +8.5% from OpenRCX, beyond 5%
    slack: ... worst 15.7 ps at u_index_prepass.queue[548]$_DFFE_PP_/D

``make layer-ratios-save RUN=r27``, ``make layer-rc-save RUN=r27`` and ``make layer-rc LAYER_RC_RUNS=r27``
refitted the table and froze it with r27's ratios (commit b27d7cc). The same layout and global routes estimated
with the new table: every layer within 0.1% of OpenRCX, the 500 worst endpoints within 14.7 ps. The fitted
capacitances are M2 0.171, M3 0.150, M4 0.158, M5 0.162, M6 0.159 and M7 0.143 fF/um, against the kit's 0.185,
0.154, 0.189, 0.172, 0.176 and 0.147: M3, M5 and M7 within 6% of the kit's, M2 8%, M6 10% and M4 17% below it,
since the fit divides OpenRCX's capacitance by the estimate's own length on each layer. That length is 10% and
14% over the routed length on M4 and M6 and 9% under it on M5, and per routed micron OpenRCX gives 3% to 14% less
than the kit's figure on M2 to M5 and 3% and 5% more on M6 and M7.

What was tried and not taken
----------------------------

The global route's own share of M5 and M7 moves between builds too. Global and detailed routes of the clock-tree
databases of r27 and of r28 (the next build), without the repairs between them, moved M5's ratio by -0.5% and
M7's by -2.5%; the global route's M5 fell 3.2% and its M7 3.2%, with 1.5% less wire in all. Routing each net on a
layer pair set by its half-perimeter (under 15 um on M2 to M4, 15 to 40 um on M4 and M5, longer on M6 and M7,
every adjustment 0.25) brought the ratios on M3 to M7 to between 0.94 and 1.05, but moved them by up to 2.9%
between the same two databases, and the detailed route took 3.5 minutes with 14,478 markers after its first
pass, against seconds. It was not taken. A full global route in place of the incremental one after the repairs
raised M5 by 0.6% on r28's and 0.7% on r27's, the same on both, so it would not change the ratios' movement.
