r30: the area split and the first 3.0 build
============================================

Release 3.0 starts from release 2.1's function folded into the RTL (commit 5ad1908) and release 2.0's layout flow.
Before any change, ``make area-split-releases`` split the standard-cell area of release 1.1 (r16) and release 2.0
(r28), each rebuilt by make from its own commit (75a0192 and a38c940; r28's final DEF came out byte for byte as
recorded, md5 6d9f87d2...). Both totals equal sign-off's ``cell_area_um2`` (7,110.23 and 7,502.49 um2). The whole
table is ``r30-base-3.0/area-split-r16-r28.txt``; its main rows:

=====================================  =========  =========  ==========
kind (um2)                             r16        r28        change
=====================================  =========  =========  ==========
synthesized logic                      5,714.25   5,879.12   +164.87
of it the two prepasses' logic         1,080.80   1,229.30   +148.50
setup repair, net                      274.88     326.17     +51.29
hold buffers                           219.50     327.26     +107.76
clock tree, gates and their resizing   116.10     158.05     +41.95
ports, ties and spares                 51.61      113.58     +61.97
release 1.1's ECO cells                38.42      0          -38.42
total                                  7,110.23   7,502.49   +392.26
=====================================  =========  =========  ==========

r16 has 3,003 hold buffers and r28 4,535. (The 2,502 and 4,547 quoted for releases 1.1 and 2.0 are r17's and
r19's.) The prepasses' logic grew with the 60 clock gates' enables and with synthesis aiming 145 ps short of the
clock.

Where the hold buffers stand
----------------------------

On r28, 2,630 hold buffers feed scan inputs. Sorted by the clock branches of the shift's two ends:

======================================  =======  ============
shift                                   shifts   hold buffers
======================================  =======  ============
both ends behind one clock gate         2,474    11
free register to free register          1,926    144
free register to gated register         286      232
gated register to free register         465      349
behind two different clock gates        4,474    1,894
======================================  =======  ============

The clocks of a shift between two gated branches part above both gates, so the derates of both branches count
against hold. Each gate's registers arrive within -7.9 to +4.2 ps of the free registers near them at FF (-1.4 ps
on the mean), so the gated branches are not late, as the plan had expected. The scan chains now take the flops
behind one gate together (commit 54a5e8c's stitching).

The enables before the tree
---------------------------

A trial tree on r28's placement, built as the clock-tree stage builds it, shows each enable losing 58 to 232 ps
across the tree (110 ps on the mean) against ideal clocks. A gate's clock pin sees the clock 28 to 95 ps before
the free registers at SS, the tree sizes the gate up (``ICGx1`` to ``ICGx8DC``, a setup time of 92 ps against 53
ps, and more load on the enable), and the launching registers get a real edge. A latency for the whole loss on the
gate's clock pin agreed poorly from the stitched to the placed database (standard deviation 23 ps), since the
tree sized the gates differently on the two. The flow keeps the clock's early arrival alone (6 ps standard
deviation between the two), the trial tree's gate sizes and the leaf edge on the ideal clocks.

``make gate-enable-release-2.0`` sets each enable's slack on r28's placed database, with the gates' sizes and early
clocks from a trial tree of its stitched placement, beside its slack under a tree built on the placed database.
The flow changed three times while this was measured:

========================================================  ==========  =========  ============  ============
flow                                                      mean (ps)   sd (ps)    within 10 ps  within 25 ps
========================================================  ==========  =========  ============  ============
ideal clocks, release 2.0                                 -109.6      28.6       0             0
gates held at the trial's sizes, tree skew limit 30 ps    -10.4       12.7       71            127
gates not held, 30 ps                                     -14.7       20.3       40            112
gates not held, 20 ps (the flow of r36)                   -25.7       19.0       21            69
========================================================  ==========  =========  ============  ============

The last, as the target gives it now::

    145 gates: enable slack after the tree less before, min / mean / max -89.1 / -25.7 / +46.6 ps, standard deviation 19.0 ps
      within 10 ps: 21 of 145
      within 25 ps: 69 of 145
    the ten worst enables after the tree:
        -53.4 ps  u_out_stream.u_output_gate.u_icg: before 181.9, after 128.5
        -39.6 ps  u_compact.u_rest_gate.u_icg: before 177.2, after 137.6
        -37.2 ps  u_compact.u_beat_gate.u_icg: before 252.1, after 214.9
        -59.4 ps  u_index_decoder.g_entry[7].u_entry_gate.u_icg: before 348.8, after 289.4
        -45.9 ps  u_index_decoder.g_entry[3].u_entry_gate.u_icg: before 340.5, after 294.6
        -31.7 ps  u_compact.g_input[0].u_gate.u_icg: before 333.2, after 301.5
        -60.8 ps  u_lane[0].u_gather.u_read_gate.u_icg: before 363.0, after 302.2
         -4.1 ps  u_index_prepass.g_slot[1].u_slot_gate.u_icg: before 309.4, after 305.3
        -87.1 ps  u_compact.g_input[3].u_gate.u_icg: before 394.6, after 307.5
         -6.7 ps  u_index_prepass.g_slot[2].u_slot_gate.u_icg: before 320.1, after 313.4

The plan asked for about 10 ps, which none of the flows meets. The gates were held first and then released,
because the hold left the 3.0 trees' skew and gate offsets no better (r31 record), and the tree's skew limit fell
to 20 ps for the balance across the gates (r36 record), which costs the agreement here. A latency measured from the
registers that launch each enable, instead of the free registers' mean, did no better (-12.6 ps on the mean, 63
within 10 ps, with the gates held). Synthesis has no placement, so it takes each gate's whole loss by a rule on its
register count, 12.2 ps plus 18.3 ps a doubling, fitted on r28's trial tree with a residual of 25 ps standard
deviation.

The first build
---------------

r30 is the first build with the folded RTL, the grouped scan chains, synthesis's rule and the trial tree's early
clocks, on release 2.0's margins and layer RC table (the flow of commit 54a5e8c without ``set_dont_touch`` on the
gates, at 8 threads, seed 1). Sign-off was not run on it; its timing figures, and r28's beside them, are the ECO
stage's on the router's own extraction, and its area is the area split (``r30-base-3.0/area-split-r28-r30.txt``).

===================================  =========  =========
figure                               r28        r30
===================================  =========  =========
standard-cell area (um2)             7,502.49   7,345.81
synthesized logic (um2)              5,879.12   5,840.11
hold buffers                         4,535      2,753
hold buffers at scan inputs          2,630      459
shifts between two gated branches    4,474      603
setup at SS, routed (ps)             +30.3      +13.0
hold at FF, routed (ps)              +7.0       +7.9
gate offsets at FF (ps)              -7.9/+4.2  -8.3/+8.0
===================================  =========  =========

Each gate's early clock in the trial tree was within -13.3 to +19.7 ps of the routed tree's (``make
check-gate-latency`` holds it within 20 ps). A trial tree with ``-max_skew`` at 15 ps in place of 30 ps left the
gate offsets as they were (-8.4 to +9.4 ps, on the placement estimate), so the tree's settings stay.
