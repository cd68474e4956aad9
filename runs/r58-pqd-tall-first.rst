r58: first layouts of pqd_tall
==============================

The first layouts of the derivative ``pqd_tall`` on ``pqd``'s layer RC and stage margin tables, placement seed 1.
r58-b1 to r58-b3 were built at 4 threads in a scratch tree of commit c1f7902 whose ``block/`` folder held the
derivative's files; r58 is the same floorplan built from its own block folder (commit 5742245) at 8 threads. The
synthesized netlist is release 4.1's (39,553 cells). Picture ``r58-pqd-tall-first/routed.png``.

Builds
------

=======  ===============================================  ============  ============  ==============  ==========
build    change                                           place WNS /   global route  routed WNS /    sign-off
                                                          hold (ps)     overflow      ECO hold (ps)
=======  ===============================================  ============  ============  ==============  ==========
r58-b1   first floorplan                                  +30.3 / -6.6  886 / 840     +16.1 / +5.4    hold -5.9
r58-b2   each lane's registers held beside its pair       +22.6 / -4.8  976 / 704     +13.1 / +5.8    not run
r58-b3   r58-b1, ECO hold repair on the kit's vias        as r58-b1     as r58-b1     +16.1 / +1.3    record only
r58      r58-b3 from the block folder, 8 threads          +30.3 / -6.6  as r58-b1     +16.1 / +1.3    record only
=======  ===============================================  ============  ============  ==============  ==========

Overflow is the global route's first and final count of tracks over the adjusted capacity; the detailed router left
no marker on any build.

r58-b1 failed hold at FF on 27 macro inputs, the worst at lane 3's hi macro:

::

    fail hold/func/FF: -0.005871 ns (at least 0), u_broadcast.g_slice[3].dict_addr_slice[7]$_DFF_P_/QN to
      u_lane[3].u_gather.u_dict_hi.u_macro/addr_in[7]; 27 of 20170 endpoints miss

The ECO stage timed the same path at +5.4 ps; read with sign-off's SPEF it gives -5.8 ps, so the difference lies in
the parasitics. Sign-off extracts with the kit's via resistances (8.2 to 17.2 ohm a cut), the flow with the table's
(0.4 to 0.6 ohm). The macro's clock arrives 18 ps later than in the flow, through a 165 um leaf net of the tree and
two more buffers, because the registers nearest lane 3's macros are the index prepass's. The ECO stage's 5 ps margin
covers ``pqd``'s 2.9 ps (r39), not 11 ps. From r58-b3 on, the ECO stage repairs hold on the kit's via resistances
(``block_eco_hold_rc kit``; ``pqd`` keeps ``table``, so its layout does not move): it read -7.4 ps, added 74 hold
buffers, and sign-off passed hold at +3.8 ps.

r58-b2 held each lane's registers beside its pair in a region 14 um wide. The index prepass and decoder then moved
100 um south of their page buffer, the global route's wire grew from 441,010 to 515,947 um and the congestion moved
into the page buffers' channel (110% of what detailed routing can fill), while the macros' hold did not improve.
The regions were taken out again.

Sign-off
--------

======================================  ==============  ==============
figure                                  pqd r56         pqd_tall r58
======================================  ==============  ==============
die area                                23,531 um2      24,021 um2
setup slack at SS, func / shift         +18.2 / +467.4  +13.3 / +514.2 ps
hold slack at FF, both modes            +1.9 ps         +3.8 ps
standard-cell area (goal 7,600 um2)     7,306.1         7,323.9
power on the workload (goal 81.0 mW)    78.90 mW        78.67 mW
standard-cell power (goal 16.7 mW)      14.76 mW        14.46 mW
static drop, worst rail                 2.84%           1.88%
mean clock arrival at SS, skew          234.8, 35.9 ps  210.7, 36.0 ps
routed wire                             340,902 um      333,431 um
======================================  ==============  ==============

``signoff run signoff/pqd_tall.toml -j 8`` on r58 passed 28 checks with the four goals and the die-area goal met,
and failed only ``record``, since ``runs/signoff.csv`` had no row for ``pqd_tall`` yet
(``r58-pqd-tall-first/signoff.txt``).

Congestion and layer use
------------------------

The global route's overflow against the adjusted capacity is 886 tracks against 51 on ``pqd``, 790 of it on M3 and
M7, the vertical layers whose capacity the flow cuts by 0.45 and 0.75. Every edge keeps free tracks and the detailed
router leaves no marker. The hot spots are the level prepass and decoder on the west side and the index prepass and
decoder on the east side: data flows north to south, so the long wires are vertical, and M7 carries 44,578 um of
routed wire against ``pqd``'s 20,793 um (M5 54,563 against 37,250 um). The macros take 814 of r58-b1's 1,067 hold
buffers, against 270 of 810 on ``pqd``, because their clocks join branches of registers far away.

The project's checks on r58 measure how far ``pqd``'s tables carry (r59 record, with the calibration round): each
layer's capacitance estimate against OpenRCX is off by up to 28.2% (M5) and the layer ratios by up to 17.9% (M7),
while the 500 worst endpoints agree within 18.4 ps. The clock checks fail as they do on ``pqd``: 20 of 145 gates stand
beyond 5 ps (-7.9 to +7.8 ps; skew 24.5 ps at SS, ``make check-clocks``), and two gates' trial early clocks are more than 20 ps off the
routed tree (``make check-gate-latency``). ``make handoff`` wrote the views under the cell name ``pqd_tall`` and read
them back at every corner (538 pins in the abstract and in each view), and the scan check of the routed netlist
passed all nine chains.
