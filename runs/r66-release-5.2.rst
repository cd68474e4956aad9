r66: release 5.2, both levels
=============================

``make -k signoff LEVELS=pqd`` and ``make -k signoff LEVELS=pqd_tall``, each from its own clean checkout of commit
974916e beside the locked limits, side by side. Release 5.2 is release 5.1's RTL (PAGE_DONE and PAGES_DONE from the
lanes' page-end pulse) on the layouts released before release 5.1, each changed by a functional ECO
(``eco/page_done/edit.tcl``; Flow, Functional ECO on a released layout): ``pqd``'s release 4.1 layout and
``pqd_tall``'s release 5.0 layout. The project's extraction, reset paths and area splits were run again on the same
builds at commit ff86172, which holds 3914344 (the SPEF written in a session of its own), and at 7e5e81a (reset
paths and area split reading the released layout's stages); later commits change records, documents and the
pending list, but no input of either layout.

Pictures ``r66-release-5.2/pqd-routed.png`` and ``pqd_tall-routed.png``; the ECO's lines, area splits, reset paths
and sign-off excerpts in ``r66-release-5.2/``.

Released layouts and the change
-------------------------------

Each checkout built commit 0f402b2 in a worktree of its own (8 threads, seed 1) and held its final DEF to the
level's md5: ``pqd`` 70444c73310732d9888af5647be1391e (release 4.1, r56) and ``pqd_tall``
35d25ab2b5580b75a5f1e5bc0bec3286 (release 5.0, r63), both byte for byte. The change then moved the two loads of
null alignment's page-done register, an inverter and an OR3 at the head of EVENTS.PAGE_DONE and PAGES_DONE's
increment, to gather lane 0's page-end register and routed the two nets again (``pqd-eco.txt``,
``pqd_tall-eco.txt``):

============================================  =================================  =================================
                                              pqd                                pqd_tall
============================================  =================================  =================================
released register (stays on its chain)        (169.40, 53.73) um                 (46.71, 117.72) um
lane register                                 (236.63, 48.06) um, SDFHx2 RVT     (43.96, 63.99) um, SDFHx1 RVT
moved loads                                   ``_48667_/C``, ``_47137_/A``       ``_51439_/C``, ``_47502_/A``
nets routed again                             ``_09488_``, ``_09585_``           ``_09488_``, ``_09585_``
router markers, wiring faults after           0, 0                               1, 1 (as on r63: one loop)
moved paths' setup at SS, router's RC         +91.9 ps, register kept            -16.1 ps; +59.2 ps with the
                                                                                 register's SLVT flavor
moved paths' hold at FF                       +70.0 ps                           +52.0 ps
final DEF md5                                 e8bf98f062788874de5cb6cd2e64feef   1a69c6a2a465980f7dd4c84c81b1112d
============================================  =================================  =================================

Both final DEFs equal those of the development builds made in the working tree before the commit. A free spare
buffer beside the lane register, tried first on both levels in the working tree, made the moved paths slower
(+48.5 ps on ``pqd``, -19.6 ps on ``pqd_tall``): the spare is an LVT x2 buffer, and the register's own delay
(127 ps to a falling output at SS on ``pqd_tall``) stayed. The change script's read of the whole layout on
``pqd_tall`` (``layout SS: setup -10.0``) is the released layout's own on this extraction: the same timing of the
released database gives the same worst path, the reset synchronizer to ``m_axis_tuser[1]``; sign-off's worst setup is
+34.5 ps on r63 and on r66. ``pqd``'s read of hold at FF (-4.7 ps) was not set beside the released database's;
sign-off reads +1.9 ps there, as on r56.

Sign-off
--------

======================================  =================  =================  =================  =================
figure                                  pqd r56 (4.1)      pqd r66 (5.2)      pqd_tall r63 (5.0) pqd_tall r66 (5.2)
======================================  =================  =================  =================  =================
setup slack at SS, func / shift         +18.2 / +467.4 ps  +18.2 / +467.4 ps  +34.5 / +474.9 ps  +34.5 / +474.9 ps
hold slack at FF, both modes            +1.9 ps            +1.9 ps            +4.0 ps            +4.0 ps
standard-cell area (goal 7,600 um2)     7,306.14           7,306.14           7,323.36           7,323.36
power on the workload (goal 81.0 mW)    78.90 mW           78.90 mW           78.70 mW           78.70 mW
standard-cell power (goal 16.7 mW)      14.76 mW           14.76 mW           14.48 mW           14.48 mW
instances                               45,774             45,774             45,548             45,548
routed wire                             340,902 um         340,926 um         340,929 um         340,965 um
static drop, worst rail                 2.84%              2.84%              1.87%              1.87%
frozen: cells added, removed, resized,  n/a                0, 0, 0, 0; 2      n/a                0, 0, 1, 0; 2
moved; nets rerouted
======================================  =================  =================  =================  =================

The r56 and r63 columns are those runs' records. ``signoff run signoff/pqd.toml -j 8`` (in ``make signoff``) passed
29 checks, the frozen check and the change's goals among them, and failed only ``record``: routed wire 340,926 um
against release 5.1's 354,456 (within 7,089), which release 5.1's new placement had given (``pqd-signoff.txt``).
``signoff run signoff/pqd_tall.toml -j 8`` ended SIGNOFF PASS, 30 checks (``pqd_tall-signoff.txt``); its frozen
check, run before the lane register was excepted from the base layers, had failed there on that one cell (SDFHx1
RVT gone, SDFHx1 SLVT new at the same place). ``signoff run --record -j 8`` on each then ended SIGNOFF PASS, 29
checks, and wrote both levels' rows of ``runs/signoff.csv`` (``pqd-record.txt``, ``pqd_tall-record.txt``).
Sign-off's equivalence, RTL and structure checks pass with the released register in place: the RTL check pairs
every register of the RTL, and the released register reaches nothing but its chain.

Project checks
--------------

================================================  ==============================  ==============================
check                                             pqd r66                         pqd_tall r66
================================================  ==============================  ==============================
floorplan (final layout), scan, cells, four-state pass                            pass
X, latency, scan shift (routed), Liberty arcs,
stage margins, the change's layers and bad input
clock gates at FF (about 5 ps)                    -9.9 to +5.7 ps, 21 of 145      -11.4 to +5.8 ps, 7 of 145
                                                  beyond (open)                   beyond (open)
core clock skew, SS / TT (make check-clocks)      31.1 / 22.9 ps                  28.2 / 22.4 ps
gates' early clocks (20 ps)                       7 beyond (open)                 9 beyond (open)
capacitance against OpenRCX (5%)                  every layer within 1.6%         every layer within 0.8%
                                                  (M5 -1.6%)
500 worst endpoints (25 ps)                       23.1 ps                         16.5 ps
global-route over routed length (3%)              every layer within 1.2%         every layer within 0.8%
reset port path, synthesis / extracted            236.9 / 89.8 ps                 242.2 / 108.6 ps
worst recovery path, extracted                    137.7 ps                        133.7 ps
================================================  ==============================  ==============================

The clock figures are the released trees': the same check run on the released databases (0f402b2's builds) gives
21 and 7 gates beyond 5 ps and 31.1 and 28.2 ps of skew. The records of r56 and r63 give 22 and 8 gates; a count of
FAIL lines over make's log gives one more, the line of the check's own bad input. Against release 5.1 (r65): 54 and
19 gates, 49.1 and 30.5 ps, 17 and 5 early clocks, M5 +6.3% and +6.0% on ``pqd``. ``pqd_tall``'s early clocks (9)
are release 5.0's tree, with more gates beyond 20 ps than release 5.1's layout (5).

The project's OpenRCX run first ended on signal 11 on ``pqd_tall`` (in its SPEF writer, at a port), as on r63. The
same DEF extracted once wrote its SPEF; the script had extracted it twice in one session. With the SPEF written from
the DEF read afresh (commit 3914344) the check ran on both levels; ``pqd``'s SPEF equals the earlier one but for its
date line. The stage margins pass on both; the reset paths and area split first read the head's stages and
synthesis, which a layout made on a released one does not have, and now read the released layout's (``pqd``'s
figures are r56's: 236.9, 113.2, 87.0, 91.3 and 89.8 ps). The area split equals r56's and r63's row for row:
``pqd`` 5,941.31 synthesized, 294.06 setup repair, 59.46 hold buffers (810), 195.44 clock; ``pqd_tall`` 6,055.56,
167.17, 77.99 (1,028), 190.18.

The equivalence checker then proved each level's routed netlist equal to the head's RTL from reset, scan held off
(``make equivalence-final``, with the rules of commit 906e6f5, 58 s on ``pqd``). With the change's two moves undone in the
routed netlist (``tests/cases/eco/undo_moves.py``) the run on ``pqd`` failed after its 300 s budget and named
``apb_irq`` among the suspects, with 7,290 points that differ; on ``pqd_tall`` it ended inconclusive at the budget
and named none, so that bad input stands on ``pqd`` alone. A first bad input, the released layout's placed
netlist, had also failed on ``pqd`` with ``apb_irq`` and ``apb_prdata[0]`` as suspects and ended without one on
``pqd_tall``.

The rtl check's tool row was tried again on ``pqd``'s r66 without the ``[[retimed]]`` entry: the same ten
input-stage registers fail (``rtl-retry.txt``).

Release bars
------------

``signoff run signoff/pqd.toml --release -j 8`` and ``signoff run signoff/pqd_tall.toml --release -j 8``, side by
side on the same builds with the new record rows, both ended SIGNOFF PASS, 30 checks each with the lock, the record
(19 of 19 items), the frozen check (9 of 9 on ``pqd``, 10 of 10 on ``pqd_tall`` with its one excepted cell) and the
twelve goals compared, in 21 minutes each (``pqd-release.txt``, ``pqd_tall-release.txt``). Sign-off's port-register
skew at SS is 20.6 ps on ``pqd`` and 15.3 ps on ``pqd_tall`` (bound 41.65 ps), its clock skew figure 35.9 and
36.5 ps.
