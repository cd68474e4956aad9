r09: sign-off on the current RTL
================================

The block rebuilt from synthesis with ``make gds`` on the current RTL, in which the input's accept no longer reads the
raw reset and the leftover index is fixed, on the current constraints (``core_rst_n`` timed from the ideal clock edge
under its 909 ps bound, APB ports at 3.0 ns in shift) and on the r08 supply grid. Nothing else in the flow changed.
The routed picture is ``r09-signoff/routed.png`` and the report's main lines are in ``r09-signoff/signoff.txt``.

Layout
------

Synthesis gave 37,124 cells (9,393 registers, 11,686 um2 of Liberty area) and estimated a miss of 31 ps.

===========================  ==========  ==========  ==========  ==========  ==========  ============
Figure (SS setup, FF hold)   placement   tree        global      routed      ECO         sign-off
===========================  ==========  ==========  ==========  ==========  ==========  ============
Worst setup slack (func)     +20.7 ps    -10.0 ps    -0.0 ps     +3.7 ps     +3.7 ps     +12.5 ps
Total negative slack (func)  0           -10.0 ps    -0.0 ps     0           0           0
Worst hold slack             -4.3 ps     +8.0 ps     +7.7 ps     +6.8 ps     +2.3 ps     +6.1 ps
Router markers                                                   0           0           0
Instances                    40,339      42,622      44,514      44,514      44,514      44,514
SLVT share                   23.2%       18.2%       21.0%       21.0%       21.0%       21.0%
===========================  ==========  ==========  ==========  ==========  ==========  ============

The placement, tree and global-route figures are estimates, and the ECO stage's hold figure covers both modes. At
global route the repair took setup from -5.2 ps (TNS -9.9 ps) to -0.0 ps, and the routing ended with 27 gcell edges
over the adjusted capacity by one track each, all with free tracks, against 7 in r07; the denser M5 straps of the new
grid are the likely cause. The ECO stage found nothing to mend: setup +3.7 ps, no slew, load or fanout miss, and hold
+2.3 ps in both modes by the router's extraction.

The clock tree, as sign-off reads it: 204 ps of core clock latency at SS, 20.1 ps of skew, 8.6 ps of port-register
skew and 34.5 ps of clock slew at TT. Utilization is 58.4% of the core.

Sign-off
--------

SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and faults not applicable. A first whole
run, made with ``--record``, passed and renewed ``runs/signoff.csv``. ``make signoff`` then repeated it with the
figures compared (record passed), and every project check that it runs passed, each test of a check failing its bad
input as it should (see ``signoff.txt``).

=======================  ==================================  ==================================
Item                     r07                                 r09
=======================  ==================================  ==================================
Setup, func SS           -7.0 ps (core_rst_n, open)          +12.5 ps
Hold, both modes FF      +6.0 ps                             +6.1 ps
Reset crossing           raw reset at 215 registers (open)   pass
IR drop, VDD             8.42% (59 mV, open)                 2.02% (14.1 mV)
IR drop, VSS             10.24% (72 mV, open)                2.68% (18.7 mV)
DRC, judged markers      152 of M6.W.2 (open)                0
Power                    77.6 mW                             77.1 mW (60.9 mW in the macros)
=======================  ==================================  ==================================

Both rails drop most at a supply pin of the level buffer at the west end, which lies 40 to 60 um from the nearest
VSS bump, as r08 estimated (2.01% and 2.67%). The open list, ``signoff/pending``, is empty and has been removed.

Unchecked
---------

The macro figures, power and IR drop among them, rest on their typical-only views and the specification's macro power,
and are estimates. The deck ran on 50 of the die's 248 windows; 85,268 markers lie in the 13 rules that stock blocks
break too (V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2 among them) and were not judged. The scan chains were not flushed
in simulation.
