r43: release 4.0
================

``make -k signoff`` from a clean checkout of commit b25cb3d, with an empty HOME: r39's RTL, round 2's stage margins
(205, 89, 64 and 23 ps, r41) and the layer RC table and ratio reference fitted on r41, at the default seed 1 and 8
threads. The layout is that of every later commit of release 4.0, which change only sign-off's configuration, the
hand-off constraints' writer, documents and records (see below). Final DEF md5 5647015578b0..., picture
``r43-release-4.0/routed.png``, area split ``r43-release-4.0/area-split.txt``.

Stages
------

==============  ========  ==========  ==========
stage           WNS (ps)  hold (ps)   design area
==============  ========  ==========  ==========
synthesis       (+108)    n/a         n/a
placement       +111.3    n/a         13,402 um2
clock tree      +80.9     +8.1        13,595 um2
global route    +34.0     +5.4        13,565 um2
route           +15.3     +4.9        13,565 um2
sign-off        +19.4     +3.1        13,565 um2
==============  ========  ==========  ==========

The synthesis figure is its own estimate against its 205 ps margin. No endpoint fails at any stage, so every class
of r37 is closed: the prepass class went from -57.0 ps on 1,303 endpoints at sign-off (r37) to none.

Sign-off
--------

======================================  ==============  ==============
figure                                  r36 (3.0)       r43 (4.0)
======================================  ==============  ==============
core clock period                       909 ps          833 ps
setup slack at SS, func / shift         +14.0 ps        +19.4 / +484.7 ps
hold slack at FF, both modes            +5.9 ps         +3.1 ps
standard-cell area (goal 7,600 um2)     7,162.60        7,285.49
of it: synthesized logic                5,731.27        6,077.06
of it: setup repair, net                286.48          127.82
of it: hold buffers                     173.01          64.94
of it: clock tree, gates, resizing      159.80          205.83
hold buffers                            2,372           887
power on the workload (goal 81.0 mW)    74.34 mW        79.26 mW
standard-cell power (goal 16.7 mW)      13.45 mW        15.11 mW
clock power                             3.76 mW         4.72 mW
leakage                                 1.47 mW         1.40 mW
instances                               44,638          45,034
synthesized cells                       37,962          40,822
SLVT share                              28.6%           17.8%
clock insertion (max at SS), skew,      220, 22.4,      224, 23.1,
slew                                    43.2 ps         50.0 ps (TT)
port-register skew (SS)                 9.0 ps          5.8 ps
IR drop, worst rail (VSS)               2.65%           2.84%
======================================  ==============  ==============

The drop of 2.84% at 79.3 mW stays under the 2.9% at which the plan strengthens the grid, so the grid is release
3.0's. The skew is 2.8% of the period. Bench, coverage (97.60% of lines, 96.97% of branches), both mutant draws (30
of 30 and 20 of 20), gate-level runs, equivalence, crossings, structure, DRC, LVS, routing, power, drop, clocks,
constraints and the goals passed.

Two checks failed in this first run and were answered without touching the layout:

- rtl: ten registers of the input stage (the record queues' done bits and the heads' complete bits) had next
  states that differ from the RTL's when compared register by register from any state. The equivalence checker
  proves the placed netlist equal to the RTL from reset with the registers free (``make equivalence`` on this
  build: EQUIVALENT), so they are listed under ``[[retimed]]`` with that reason.
- record: the recorded figures were release 3.0's (909 ps). They are recorded again from this build
  (``signoff run --record``).

The hand-off views failed to build: the hand-off constraints dropped the ``source`` of the core period's file but
kept ``$core_period``. They now carry ``set core_period 833`` in its place; with that, the views build, the scan
check passes through all nine chains (1,193 or 1,194 flops a core chain, 93 on the APB chain), and the abstract,
Liberty and constraints compare with release 3.0's as the integration notes say. ``signoff run
signoff/pqd_base.toml --only frozen`` holds ports, pins, pin order and outline to release 1.1's final DEF (md5
34bc5339...): 4 of 4.

Project checks
--------------

- pass: floorplan and scan targets, cells (SLVT 17.8%, utilization 59.7%), latency at 833 ps, four-state X on the
  RTL and the synthesized and placed netlists, scan shift, counters, invariants, Liberty arcs, layer lengths,
  stage margins (every endpoint that passes after the tree with its 64 ps margin passes at sign-off), and every
  check's bad input.
- RC correlation: M7's estimate is +7.0% from OpenRCX (limit 5%), every other layer within 1.5%; the 500 worst
  endpoints agree within 16.8 ps. Open.
- Layer ratios: M7 +6.1% from the reference of r41-s2 to r41-s4 (1.328 against 1.252; global route 18,550 um,
  detailed 13,970 um), every other layer within 1.5%. Open.
- Clock gates at FF: -5.8 to +8.5 ps; ``u_level_prepass.g_slot[2]`` at +8.5 and ``u_index_decoder.g_entry[1]``
  at -5.8 ps exceed 5 ps. Open.
- Gates' early clocks: -27.9 to +36.3 ps against the routed tree; three gates exceed 20 ps. Open.
- Port hold (``make port-hold``): 158 hold buffers on 88 input ports; the worst port path ends 25.6 ps above zero
  (``apb_rst_n`` to a reset synchronizer, shift mode), the west input's 21.4 ps.

The four open checks stand in ``signoff/pending`` with these figures.

Clean rebuild and release bars
------------------------------

Release 4.0 is commit 9ddd934. ``make -k signoff`` from a clean checkout of it, with an empty HOME, built the same
final DEF byte for byte (md5 5647015578b0...) in 38 minutes 29 seconds and ended SIGNOFF PASS with 29 checks, the
lock and the record compared; the four pending project checks failed, so make exited 2. ``signoff run
signoff/pqd.toml --release`` on that build passed, 29 checks in 26 minutes 52 seconds. The lines are in
``r43-release-4.0/clean-rebuild.txt``. CI (``.ci/run``, clean clone, empty HOME) passed 10 of 10 steps in 521 s on
that commit.
