r39: the prepass and input-stage changes at 833 ps
===================================================

r37's failing endpoints all lay in one class, the prepasses' parse step and descriptor queues, on paths of 33 to 36
levels that were already SLVT and sized. Two RTL changes answer it, each keeping its unit's behaviour at its ports
cycle for cycle (the plan's Release 4.0 section gives them in full):

* commit 7b232e6, input stage: the record queues' heads, full flags and pop pointers are registers, and the pop
  picks one of two prepared values (r37: 584 failing paths started at ``u_in_stream.level_pop_pointer`` and
  ``index_pop_pointer``, at -40.1 and -42.1 ps after the tree);
* commit 6eed4d3, prepass: the queue's write selects depend on the write pointer alone, the run headers, their
  fits and ends are formed at every byte offset and selected once, the chunk size is one-hot, and the section end
  and the level counts use word differences and one three-input sum (r37: ``queue[*]`` at -42.8 ps and
  ``position``, ``remaining``, ``state``, ``queue_write`` at -34 to -39 ps after the tree).

Each was checked against release 3.0's module by a differential simulation that drove both with the same random
inputs and compared the outputs every cycle (input stage: 26 million cycles over seven seeds with resets in the
middle; prepass: 2 million cycles a copy, every parser state reached; descriptors compared where valid), with no
mismatch; both tests caught deliberately broken copies. Those benches are not part of the repository. The locked
bench gives the same cycle counts as on release 3.0's RTL.

Build
-----

Commit 6eed4d3 with the flow of commit da58b43, seed 1, 8 threads; slack in ps at SS in the functional mode:

==============  ========  ========  ==========
stage           r37 WNS   r39 WNS   r39 TNS
==============  ========  ========  ==========
synthesis       (-60)     (+3)      n/a
placement       -30.0     +65.8     0
clock tree      -42.8     +49.5     0
global route    -47.7     +35.9     0
route           -58.5     +21.0     0
sign-off        -56.9     +12.9     0
==============  ========  ========  ==========

The synthesis figures are its own estimate. No class of r37 fails at any stage. Synthesis's latest path now runs
from the level prepass's ``queue_read`` into the level decoder.

The first sign-off of this build failed hold by 2.0 ps at FF in both modes, at
``u_lane[0].u_gather.u_dict_lo.u_macro/wd_in[19]`` from a broadcast slice, where the ECO stage's extraction read
+0.9 ps and the stage repaired only below zero. With the earlier repairs padding only the ends that miss (r38),
that gap showed, so the ECO stage now repairs below 5 ps and aims at 5 ps (commit da58b43). Rebuilt from the ECO
stage, sign-off (``--only parasitics,slack,power,ir``) passes every slack item:

=======================================  ==============
figure                                   r39
=======================================  ==============
setup, SS (both modes)                   +12.9 ps
hold, FF (both modes)                    +1.7 ps
standard-cell area                       7,303.1 um2
hold buffers                             908
SLVT share                               19.9% of 45,373
power on the workload at TT              79.09 mW
standard-cell power                      14.94 mW
clock power                              4.57 mW
static drop, worst rail (VSS)            2.848%
=======================================  ==============

Release 3.0 had 22 hold buffers per thousand instances and 28.6% SLVT; r37 62 and 30.6%. The static drop of
2.848% at 79.1 mW stays under the 2.9% at which the plan would strengthen the grid, so the grid is release 3.0's.
The bench, coverage (97.6% of lines, 97.0% of branches) and both mutant draws (30 of 30 and 20 of 20 caught)
passed on this RTL (``signoff run --only design,bench,coverage,mutants``).

Clock tree checks
-----------------

On this build seven gates' registers lie 5.1 to 6.8 ps before the free registers near them at FF (``make
check-clocks``, bound 5 ps), and four gates' trial early clocks are 20 to 47 ps off the routed tree's (``make
check-gate-latency``, bound 20 ps). Three changes were tried on r37's and this build's databases and none was
kept:

* Trial trees taken again inside placement, after its repairs, with the port buffers that the tree stage adds,
  and the enables repaired again on them. On r37 the early-clock misses fell from 14 gates (21 to 61 ps) to one
  (20.8 ps), but the second repair moved the early clocks once more (by up to 54 ps), so the check then compared
  the routed tree with a trial that no repair had used. A trial inside the placement session also came out up to
  22 ps off a tree built in a session of its own, and placement took three minutes longer.
* A balance step after the tree that sizes each gate off by more than 3 ps at FF (half to one and a half times
  its area) or its leaf buffers: it mended 33 gates on the tree stage's estimate, but the routed check still
  failed nine gates (-7.9 to +10.9 ps) against ten, since a late branch whose gate is already the fastest cell
  can't be sped up that way, and routing moves the offsets by about 2 ps (up to 7).
* The port buffers in the trial on the stitched placement: the early-clock misses rose from four to ten on this
  RTL.

The cause of both misses lies in the tree builder itself: built twice on the same input it repeats exactly, but a
small change of the placement (the port buffers alone moved 32 gates by more than 10 ps) moves a gate's branch by
a whole buffer level, 25 to 60 ps. The two rows stay in ``signoff/pending`` with the release build's figures.
