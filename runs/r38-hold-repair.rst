r38: hold repair on the port paths
==================================

Release 3.0's r34 put six hold buffers (173 ps) on the path from ``s_axis_tdata[8]`` to
``u_in_stream.port_buffer[1][19]`` for a check that ended 53 ps above zero at sign-off. r37, the first 833 ps
build, shows the same pattern at a smaller scale: four buffers on that path and on ``s_axis_tdata[4]``, ending 28.5
ps above zero, and 215 hold buffers on the paths of 87 input ports. r34 was not rebuilt; the causes below were
found on r37's databases, each stage probed before and after its hold repair.

Causes
------

The reference pin was ruled out first. ``at_mean_arrival`` picks a different register with no parasitics, with
placement estimates and with sign-off's SPEF, but at FF those three registers' clocks arrive within 2 ps of each
other on the routed tree. Corner and derate were not the cause either. The west input's need is real: the port
registers' clock arrives up to 20 ps after the reference register's, and with the late derate on the capture
clock, the early one on the reference, 10 ps of uncertainty and the hold time, the tree stage measured -13.6 ps
(FF) and -14.9 ps (shift at FF) on ``s_axis_tdata[8]`` before its repair.

Two causes made the repair pad further:

* Mode. At global route and in the ECO, the shift mode's scenes were defined after the stage's parasitics were
  estimated (or extracted), so they were timed without wires. At global route the repair found 468 endpoints
  short and added 1,557 buffers; with the shift scenes given the global routes' parasitics it found 68 and added
  710 (same database).
* The repair's own target. By default the router's hold repair also keeps slack in hand at ends that already meet
  the margin. At global route the path from ``s_axis_tdata[8]`` met the 5 ps margin by 11.5 ps in every scene
  (worst 16.5 ps, shift at FF, scan enable free) and still got a fourth buffer at its register's D pin. Padding
  only the ends that miss the margin, the same stage added 104 buffers.

Fix
---

Commit 251a2e2: the global-route stage estimates its parasitics again once the shift mode's scenes exist, the ECO
extracts again before it reads hold, and every hold repair (tree stage, global route, ECO) pads only the ends
that miss its margin (``repair_hold`` in the router's include, commit 41a0743). The margins stay 8, 5 and 2 ps.

Results
-------

Same RTL and seed as r37, timed by ``signoff run --only parasitics,slack,clocks``; port figures by ``make
port-hold`` on sign-off's parasitics.

==================================  ===========  ===============  ==================
figure                              r37          shift scenes     and missed only
                                                 with wires       (r38)
==================================  ===========  ===============  ==================
hold buffers                        2,951        1,967            1,219
of them on input port paths         215 on 87    202 on 81        156 on 79
worst port over-repair (ps)         28.5         28.5             19.6
hold slack at sign-off              met          met              met
standard-cell area (um2)            7,444.0      7,371.6          7,311.3
setup at sign-off (ps)              -56.9        -53.1            -52.6
==================================  ===========  ===============  ==================

The worst port path left, ``s_axis_tdata[40]``, has three buffers and ends 19.6 ps above zero. The tree stage
put them there against its 8 ps margin on placement estimates, and one buffer is 11 to 12 ps at FF, so its
granularity and the margin account for the rest. The tree stage's own repair is unchanged in its margin and
still adds the most: 1,003 of the 1,219 buffers.
