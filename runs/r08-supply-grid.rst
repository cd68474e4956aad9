r08: supply grid
================

The supply grid of ``flow/pdn.tcl`` was redrawn for the two items that r07 left open on it: the M6 width rule at the
supply stacks and the static drop on both rails. Every variant was judged on a copy of the r07 routed database, its
grid and signal wires removed and the grid drawn again. The drop of each variant was estimated by running, outside
the project, a copy of the drop script that the r07 sign-off run had generated, with its layer resistances, the
instance power of the r07 sign-off (77.6 mW, 60.9 mW of it in the macros) and the bump points of ``signoff/pqd.toml``.
That copy is not part of the project and its figures are estimates, not sign-off results; the kept grid was judged
by the whole sign-off run r09.

That way of judging a grid is withdrawn: a script generated in a sign-off run's build folder is not a tool of the
project. Grid variants are judged with the router's own power-grid analysis, or with ``signoff run --only ir`` into
a folder of their own. In those terms the kept grid was chosen as follows. Sign-off's ir item read 8.4% and 10.2% on
the r07 grid (r07), 1.78% and 2.42% on the mesh through M7 (a layout built with it, then dropped because the
floorplan check refuses supply straps on M7), and 2.01% and 2.68% on the kept grid (r09 and r10). The choices among
the narrower variants (strap widths and pitches of M5 and M9) were judged again with the router's own static drop
analysis (``make grid-drop``) on placed databases of the current design, each built from ``block/pdn.tcl`` with
the one change named, at the sign-off sources and the timer's default activity (94.8 mW at TT):

==============================================  ========  ========
Grid (placed database of build b7's design)     VDD       VSS
==============================================  ========  ========
kept: M5 0.408 um every 2.7 um, M9 every 7.2    1.69%     2.60%
kept, but M9 every 10.8 um                      1.75%     2.94%
kept, but M5 every 5.4 um                       2.00%     2.74%
kept, but M5 0.216 um                           1.70%     2.72%
==============================================  ========  ========

The kept grid reads the least drop on both rails, so the choice stands. Sign-off's ir item on the routed b7 read
2.05% and 2.72% (r13), at the workload's power with the specification's macro power added. The table further below is kept only as the record of what was
tried with the withdrawn estimate. The unchanged grid read the same 8.42% and 10.24% there as in sign-off. The
deck was run on each kept grid alone, over the whole die.

Causes
------

M6 and M8 both run across the strip, so the r07 grid joined its M8 straps to the M5 straps through stacks. Each stack
filled the whole crossing, and left an M6 pad as tall as the 1.0 um M8 strap, over the deck's 640 nm (M6.W.2).

Most of the drop lay in two places. Over the macros the core's M5 straps stop, so the macro grid's M5 straps (0.12 um
every 5.4 um) reached the grid only through the M6 straps, which carried the current sideways to the nearest core M5
strap and its stack. The macro pins therefore read 29 to 72 mV, while the cells averaged 18 mV (VDD) and 16 mV (VSS).
The rest was spreading: M8 (1.0 um every 10.8 um) and M9 (1.6 um every 21.6 um) give each net 4.3 and 5.4 ohms a
square, and the page buffers at the west end lie 40 to 60 um from the nearest VSS bump.

First fix: a mesh through M7
----------------------------

A mesh that joins adjacent layers only, with M7 straps of 0.288 um every 2.7 um between M6 and M8, M8 straps of 1.6 um
every 5.4 um, M9 straps of 1.8 um every 10.8 um, and macro M5 straps every 1.08 um, read 1.84% and 2.42%. At 0.288 um
an M7 strap takes the kit's wide V6 cut, which spans it; at 0.544 um it takes arrays of small cuts, and each of them
breaks V6.M7.AUX.2. The layout built with it (the current RTL from synthesis, on the constraints that still left
``core_rst_n`` unclocked) passed sign-off's ir and drc items (1.78% and 2.42%, no judged marker), setup (+9.8 ps),
hold (+6.6 ps) and the reset crossing, but ``make check-floorplan`` refuses supply straps on M7, which the plan keeps
for signals. That grid was therefore dropped. The same run failed exceptions (12 of 36 matched no path) on those
constraints, which were revised after it, and every open row, since nothing failed under them any more.

Kept grid
---------

The kept grid uses the plan's layers and joins M5 to M8 through stacks again, limited so that their pads stay legal:

============  =======================  ======================  ===============================================
Layer         r07                      r08                     Note
============  =======================  ======================  ===============================================
M1, M2        rails, 0.018 um          unchanged               rail stacks to M5 at most four cuts wide
M5            0.12 um, 5.4 um pitch    0.408 um, 2.7 um
M6            0.288 um, 5.4 um         unchanged
M8            1.0 um, 10.8 um          1.6 um, 5.4 um          a pair fills each gap between M6 pairs
M9            1.6 um, 21.6 um          2.0 um, 7.2 um          every third pair covers the bump columns
Macro M5      0.12 um, 5.4 um          0.12 um, 1.08 um        stacks to M8 as well as vias to M6
============  =======================  ======================  ===============================================

Each M5-to-M8 stack has at most eight rows of cuts, so that its M6 and M7 pads are 0.58 um tall, and at most two
columns, so that every V6 cut lies on an edge of its M7 pad (V6.M7.AUX.2, which stock blocks do not break). A stack is
drawn only where its whole crossing clears the other net's M6 strap, so each M8 pair must fit the 4.7 um gap between
M6 pairs. With M6 straps of 0.544 um the gap takes M8 straps of 1.4 um only, which lost 0.2 point. The M9 pitch of 7.2
um is the densest that pdngen allows for 2.0 um straps 1.0 um apart which still covers the source points, so the
sources are unchanged. Over the macros, 0.216 um M5 straps would take the wide V4 cut, whose M4 pad on a 96 nm pin
strip is 96 nm tall, an even multiple of the minimum width (M4.W.3); the straps stay at 0.12 um. Rail stacks four cuts
wide keep M3 tracks free under the wide M5 straps and changed the drop by less than 0.01 point.

On the kept grid alone the deck marks only V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which stock blocks break too and
sign-off does not judge.

Drop by variant (withdrawn estimates)
-------------------------------------

==================================================  ========  ========  ===============  ===============
Grid (r07 database and power)                       VDD       VSS       Cells, average   Macro pins, max
==================================================  ========  ========  ===============  ===============
r07 grid                                            8.42%     10.24%    18.3 / 15.7 mV   59.0 / 71.7 mV
mesh through M7 (dropped)                           1.84%     2.42%     4.3 / 4.3 mV     12.9 / 16.9 mV
stacks, M5 0.216 um every 5.4 um, M9 1.8 um, 10.8   2.20%     3.46%     5.1 / 4.9 mV     15.4 / 24.2 mV
as above, M5 every 2.7 um                           2.17%     3.27%     4.8 / 4.4 mV     15.2 / 22.9 mV
as above, M5 0.408 um                               2.16%     3.10%     4.7 / 4.2 mV     15.1 / 21.7 mV
as above, M9 2.0 um                                 2.09%     2.99%     4.5 / 4.1 mV     14.6 / 20.9 mV
as above, M9 every 7.2 um (kept)                    2.01%     2.67%     4.3 / 3.8 mV     14.1 / 18.7 mV
kept, but M5 every 5.4 um                           2.04%     2.81%     4.5 / 4.1 mV     14.2 / 19.7 mV
kept, but M5 0.216 um                               2.03%     2.78%     4.4 / 3.9 mV     14.2 / 19.5 mV
==================================================  ========  ========  ===============  ===============

Pairs of figures are VDD / VSS. With the kept grid the worst point of both rails is a pin of the level buffer at the
west end. The worst cell reads 10.4 mV on VDD and 16.1 mV on VSS. The layout built on this grid is r09.
