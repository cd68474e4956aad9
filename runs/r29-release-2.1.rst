r29: release 2.1, a metal-only ECO on r28 with its spare cells
=================================================================

r29 is release 2.1: STATUS.HEADER_WAITING and ID 0x5051_4403 made in metal and vias alone on release 2.0's
routed database (r28, final DEF md5 6d9f87d2...). ``make eco2`` at this record's commit wrote the released
netlist, found the change's terms in it, rewired five spares and routed the touched nets again, in 28 seconds
(final DEF md5 5eeb44d0...).

Terms and spares
----------------

The plan's header-wait term (the input stage's hold-back condition) does not exist as a net: synthesis merged it
into the accept logic. ``eco/find_terms.py`` found every other term by its function on 8,192 random register
states; the wait was built from a net that carries a valid head at a section start without a discard and with
kind bit 1 low (``_20820_``), which includes the head's valid bit as DR21-1 asks, and the inverted kind bit 0.

=====================  ================================================  ======================
term                   function                                          net
=====================  ================================================  ======================
read_data_0            read data bit 0 before the response register      ``_17742_``
read_data_2            read data bit 2 before the response register      ``_17777_``
address_high_zero      address bits 9:2 all 0                            ``_17212_``, ``net8895``
address_low_zero       address bits 0, 1, 8 and 9 all 0                 ``_17218_``
address_status         address = 2 (STATUS)                              ``_17213_``
head_start_user_low_1  valid head, section start, no discard, kind[1] 0  ``_20820_``
head_user_low_0        kind[0] 0                                         ``net1682``
bitmap_ready_low       CTRL.BITMAP_READY 0                               ``_09424_``
=====================  ================================================  ======================

===========  =====================  =======  =================  ==========================================
gate         spare                  cluster  from what it joins  function
===========  =====================  =======  =================  ==========================================
read_0       ``spare_5_3_AO22x1``   5_3      44.7 um            read_data_0 OR (ID address)
wait_n       ``spare_5_2_NAND2x1``  5_2      12.1 um            NOT (header at the head, kind bit 0 low)
status_n     ``spare_5_2_OAI22x1``  5_2      48.9 um            NOT (BITMAP_READY low AND STATUS address)
wait_status  ``spare_5_2_NOR2x1``   5_2      3.4 um             header waiting AND STATUS address
read_2       ``spare_5_2_AO22x1``   5_2      52.6 um            read_data_2 OR wait_status
===========  =====================  =======  =================  ==========================================

The distance is the sum of Manhattan distances from the spare to the drivers of its input nets, the other gates
it joins and the loads that it takes over. The two clusters lie between the input stage's head logic (about
x = 130, y = 47 um) and the register block's read path (about x = 137, y = 64 um).

Two earlier choices failed the floorplan check's new rule for spares in use (every row point keeps a free cell of
each master within 25 um). With the status bit's AO22 chosen first, both AO22 came from clusters 5_3 and 6_3 and
the row point (140.6, 76.5) um had no free AO22 within 25 um. Gates built from AOI22 and inverters in 5_3 and 6_3
left the same corner without a free AOI22 or inverter (26 um). The ID bit's gate is now chosen first, which takes
its AO22 from 5_3 and the status bit's from 5_2.

Routing
-------

Fifteen nets were routed again: the eight terms' nets (``_17212_`` among them, ``net8895`` being left as it was),
the five new output nets and the tie-low nets of clusters 5_2 and 5_3. The detailed router left no marker and
rerouted no other net: sign-off's frozen check counts 15 nets rerouted, and ``make eco2-layers`` finds the same
15 nets wired anew, all on M2 to M7 with vias V1 to V6, and the supply nets' wiring equal to r28's.

The new logic's worst paths on the router's extraction (``make eco2``, ``build/eco2/flow/reports``)::

    new logic setup SS: 249.5 ps to u_core_regs.response_data[2]$_DFFE_PP_/D
    new logic hold FF: 72.7 ps to u_core_regs.response_data[0]$_DFFE_PP_/D
    new logic setup shift_SS: 9340.5 ps to u_core_regs.response_data[2]$_DFFE_PP_/D

The slowest runs from ``u_core_regs.address[8]`` through the released read-data decode, ``spare_5_2_AO22x1``
(62.8 ps) and the response register's select, arriving at 802.9 ps against 1,052.5 ps required.

Sign-off
--------

A first run of the new configuration, ``--only logic,timing,layout,decks`` on an earlier choice of spares, failed
one item of the frozen check::

    fail layer/M1: 14 changes: _09424_ (VIA12 new at 127.899 48.447), _17213_ (VIA12 new at 127.737 48.447), ...

Every change was a new V1 via on a spare's pin, whose bottom shape lies on M1; the layout has no signal wire on
M1. M1 was taken out of the frozen layers, which keep M8 and M9, and ``eco/check_layers.py`` holds M1 and the
supply grid instead. ``signoff run signoff/pqd_eco2.toml -j 8 --record`` on r29 then ended (15 minutes 37
seconds)::

    PASS  frozen       9 of 9 items passed, 202 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS pqd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 15
(goals 0, 0, 0, 0 and 100). The verdict lines are in ``r29-release-2.1/signoff.txt``. Beside r28:

=====================================  ===========  ===========
figure                                 r28 (2.0)    r29 (2.1)
=====================================  ===========  ===========
setup slack at SS                      +27.1 ps     +27.1 ps
hold slack at FF                       +5.4 ps      +5.4 ps
power on the workload at TT            74.28 mW     74.28 mW
standard-cell power                    13.39 mW     13.39 mW
routed instances                       49,264       49,264
SLVT share                             26.6%        26.6%
utilization                            60.7%        60.7%
static drop VDD / VSS                  1.99/2.66%   1.99/2.66%
clock insertion / skew / slew          207/25.2/46.9 ps  same
coverage, lines / branches             97.46/96.87  97.46/96.87
mutants, both draws                    100/95%      100/95%
=====================================  ===========  ===========

The project's checks on r29 (``make -k eco2-checks eco2-rc eco2-layer-ratios eco2-layers eco2-layers-test
check-floorplan-spares-test``): latency 6 cycles; four-state X at the control outputs passes on the patched RTL,
its synthesis and the routed netlist; scan shift passes through all nine chains of the routed netlist (1,184 to
1,186 flops a core chain, 93 on apb_clk, as on r28); the timing view has no arc from an input to an output but
the resets'; clock insertion, skew and port-register offsets equal to r28's to 0.1 ps; SLVT 26.6%; the floorplan check passes,
with 5 spares in use and every master free within 24.8 um of every row point; the equivalence checker proves the
routed netlist equal to the patched RTL (and the patched synthesis, in CI); stage margins pass; RC correlation
within 4.0% on every layer (M5 -4.0%) and 9.6 ps on the 500 worst endpoints. The counter bench (``make
check-counters`` with the patched copy's register block and bench) passes.

One check fails, as on r28: M5's ratio of global-route to routed length is 0.881 against calibration build r27's
0.914 (-3.6%, limit 3%). It stands in ``signoff/pending`` with r28's -3.5%.

Bench
-----

The patched bench passes on the RTL and, in sign-off's gatesim, on the ECO's netlists, with coverage and both
mutant draws as on release 2.0. ``make eco2-invariants`` passes all twelve runs with the take-cycle assertion,
which saw 309 executed STATUS reads (17 of them with a header waiting) and 567 headers taken. ``make eco2-mutants``:
the bit without the head's valid bit fails ``test=dict`` and ``test=resets`` (``read of 008 gave 00140005,
expected 00140001``), the bit without the header kind fails ``test=dict`` and ``test=limits``, and a bit that
follows BITMAP_READY one cycle late passes the bench and fails the assertion in both of its runs.

Not covered: the bench does not write one CTRL write that clears ENABLE and sets RESYNC while a beat waits (the
interface gives its outcome; the model would predict an armed discard instead), and the X-check bench does not
read STATUS.

Clean rebuild
-------------

``make -k signoff`` from a clean clone of commit a38c940 (8 threads, ``build/`` a link to an empty folder) took
1 hour 25 minutes 42 seconds: synthesis and layout of release 2.0 to GDS in 10 minutes, its sign-off in 28, the
ECO in under a minute, release 2.1's sign-off in 32, and the project's checks and hand-off views of both releases
in the rest. Its first 26 minutes ran beside a CI trial. Both final DEFs were byte-identical to the development builds
(release 2.0 md5 6d9f87d2..., r28; release 2.1 md5 5eeb44d0..., r29). Sign-off ended SIGNOFF PASS pqd (29 passed,
the record compared) and SIGNOFF PASS pqd_eco2 (30 passed, the record compared with this record's row, the frozen
check 9 of 9 and the goals 10 of 10). Every project check of both releases passed but the two layer-ratio checks
on M5 (-3.5% on release 2.0, -3.6% on release 2.1), so make exited 2. ``signoff run signoff/pqd_eco2.toml
--release -j 8`` on that build then ended SIGNOFF PASS pqd_eco2, 30 passed, in 28 minutes 47 seconds. The
verdict lines are in ``r29-release-2.1/clean-rebuild.txt``.

The same from a clean clone of commit 928b7bb, which adds CI's two lanes and the stamps written through a file of
each shell's own, alone on the machine: 1 hour 31 minutes 1 second, both final DEFs byte-identical again, SIGNOFF
PASS pqd (29 passed) and SIGNOFF PASS pqd_eco2 (30 passed, frozen 9 of 9, goals 10 of 10, records compared), the
two M5 ratio checks the only failures (-3.5% and -3.6%), make exit 2; ``signoff run signoff/pqd_eco2.toml
--release -j 8`` on that build: SIGNOFF PASS pqd_eco2, 30 passed, in 26 minutes 22 seconds.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit c177827 with an empty HOME passed all 12 steps in 16 minutes 5 seconds,
alone on this machine: the layout lane in 11 minutes (flow through placement 256 s, equivalence 54 s, early
sign-off 248 s, floorplan 11 s, project checks 94 s) and the function lane in 16 (bench 295 s, patched bench 332
s, its assertions 27 s, the new term's mutants 66 s, the patched synthesis's equivalence 239 s). Run in one lane,
as on a38c940, the steps before the last took 22 minutes, which is why the two lanes were made.
