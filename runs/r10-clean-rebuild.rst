r10: clean rebuild and sign-off
===============================

``make signoff`` was run in a fresh clone of the repository at commit b5f7e28, with an empty build folder: the
frozen RTL, the outline fixed at 280 rows of 5,564 sites, and the reset synchronizers kept out of the scan chains
as plain flip-flops. It synthesized, laid out and streamed the block, ran the whole sign-off in both modes and
every project check, and ended in 16 minutes 25 seconds (8 threads) with exit 0. The routed picture is
``r10-clean-rebuild/routed.png`` and the verdict lines are in ``r10-clean-rebuild/signoff.txt``.

========================  =========  ==========  ==========  ==========  ==========  ==========
Figure                    placement  tree        global      routed      ECO         sign-off
========================  =========  ==========  ==========  ==========  ==========  ==========
Worst setup slack (func)  +21.1 ps   -15.0 ps    +2.9 ps     +6.9 ps     +6.9 ps     +16.5 ps
Worst hold slack          -4.7 ps    +8.0 ps     +6.3 ps     +7.3 ps     +7.3 ps     +6.8 ps
========================  =========  ==========  ==========  ==========  ==========  ==========

The figures before sign-off are the flow's estimates (ideal clocks at placement, the router's extraction after
routing); sign-off extracts the layout afresh. Nine chains hold 9,385 scan flops (1,162 in each of chains 0 to 6,
1,158 in chain 7 and 93 on apb_clk); the eight flip-flops of the reset synchronizers are not on them.

Sign-off: SIGNOFF PASS, 29 checks passed, 5 not applicable.

=========================  ================================================================
Figure                     Value
=========================  ================================================================
setup slack, func SS       +16.5 ps (shift SS +564 ps)
hold slack, FF             +6.8 ps
static drop                2.01% (14.1 mV) on VDD, 2.68% (18.8 mV) on VSS, at ``u_level_buf``
power                      77.0 mW (workload), estimates for the macros
instances                  44,078 placed, 37,114 synthesized
utilization                58.1%
clock tree (sign-off)      193 ps insertion, 25.5 ps skew, 7.7 ps port-register skew, 34.1 ps
coverage, mutants          97.1% lines, 97.0% branches; 100% of both mutant draws
=========================  ================================================================

The project's checks all passed on this build, each also failing its bad input: clocks (core_clk at SS
184.9 to 209.6 ps insertion, port registers within 8.8 ps of the mean), SLVT 18.8% and utilization 58.1%, the
floorplan and scan targets, latency (6 cycles at keep rates of 100%, 25% and 1%), four-state X at the control
outputs, and scan shift through all nine chains on the placed and the routed netlist.

Unchecked: DRC ran on 50 of the die's 248 windows; the macros have no layout, so DRC and LVS take them as their
LEF pins; their timing and power views are typical only, so every figure through them is an estimate. The RTL
check proved all but 4 of 29,461 compare points (``u_in_stream.index_pop_pointer``), which rest on 20,000
random cycles.
