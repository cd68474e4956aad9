r37: release 3.0 at 833 ps, the first 4.0 build
=================================================

Release 3.0's RTL and flow with the core period alone changed (commit 96b61d8: 0.833 ns in the design's
description, which both modes' constraints, the benches and the simulator's make include now read), built by
``make final`` at 8 threads and seed 1, and timed by ``signoff run --only parasitics,slack,corners,clocks,electrical``.
The stage margins are release 3.0's (0, 59, 34 and 12 ps).

Setup fails at SS in the functional mode by 56.9 ps on 1,304 of 20,051 endpoints (TNS -40.44 ns). Hold passes in
both modes, as do the parasitics, corners and electrical checks. Synthesis estimated the miss at 60 ps.

Failing endpoints by class
--------------------------

``make path-classes`` sorts the worst path to each failing endpoint (``r37-base-4.0/classes.tsv``). Every class
that the plan names was searched; those not listed had no failing endpoint at any stage.

=================  ==================================  =========  ========  ==========
stage              class                               endpoints  WNS (ps)  TNS (ps)
=================  ==================================  =========  ========  ==========
placement          prepass parse and queues            1,185      -30.0     -15,089
placement          other (input stage)                 1          -3.5      -4
clock tree         prepass parse and queues            1,287      -42.8     -28,527
clock tree         decoders                            2          -9.4      -17
global route       prepass parse and queues            1,292      -47.7     -33,705
sign-off           prepass parse and queues            1,303      -57.0     -41,414
sign-off           decoders                            1          -0.5      -1
=================  ==================================  =========  ========  ==========

No endpoint of the null-alignment window advance, the lane transport from G2 to G3, the macro read through the
index bit 8 select, the stall fan-out, the clock gates' enables, the port paths or the crossings fails at any
stage. Within 30 ps of failing at sign-off lie the decoders' inputs from the prepass queue heads (57 endpoints from
-0.5 ps), the null-alignment window (from +15.9 ps), the east port's ``m_axis_tready`` paths (+18.7 ps) and one
input-stage register (+19.0 ps).

The prepass class holds the queue entries (1,229 endpoints at the tree) and the parse loop itself: ``position``,
``remaining``, ``state`` and ``queue_write`` at -34 to -39 ps, and the input stage's record pop pointers at -41 ps.
Its paths start at ``u_index_prepass.position`` (701 at the tree) and at ``u_in_stream.level_pop_pointer`` (584),
run 33 to 36 levels of SLVT logic over 740 to 760 ps, and end in the queue's write select, a fan-out of 16
entries. The cells are already SLVT and sized, and wire is a small share, so the logic depth is the cause. The worst
path at sign-off (``r37-base-4.0/worst-setup-path.txt``) also has its launch clock 37 ps after its capture clock:
the queue entry is clocked through its clock gate from a shorter branch of the tree.

Area, Vt and hold
-----------------

``make area-split`` on the final database (``r37-base-4.0/area-split.txt``):

======================  ========  =========
kind (um2)              r36       r37
======================  ========  =========
synthesized logic       5,731.3   5,838.7
setup repair, net       286.5     424.1
hold buffers            173.0     215.7
clock                   159.8     160.3
total                   7,162.6   7,444.0
======================  ========  =========

2,951 hold buffers (r36: 2,372), SLVT 30.6% of 47,730 instances, utilization 60.4%. 87 input ports have hold
buffers on their paths (215 in all); the worst ends 28.5 ps above zero (``s_axis_tdata[4]``, four buffers). The
layout picture is ``r37-base-4.0/routed.png``.

Not run here: the bench, coverage, mutants, equivalence, power, drop, DRC and LVS; the period alone changed.
