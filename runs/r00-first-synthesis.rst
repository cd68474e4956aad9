r00: first synthesis at three and four lanes
============================================

The complete RTL was synthesized at the slow corner with both settings of the top's parameter LANES, by
``make lanes`` (``build/synth/lanes3``, ``build/synth/lanes4``), at high effort and with every register kept
under its own name.

Counts
------

=====  =========  =========  ================  =====================  ===================
LANES  Cells      Registers  Area with macros  Macros                 Estimated miss (ps)
=====  =========  =========  ================  =====================  ===================
4      36,862     9,391      11,634.8 um2      10                     38
3      35,732     8,523      9,973.9 um2       8                      28
=====  =========  =========  ================  =====================  ===================

Cells include the macros and the clock gates. A lane costs about 1,130 cells and 870 registers, mostly its
512-bit bitmap. Placed, the four-lane block has 40,296 standard cells (r03), well under the 62,500 (25% over
50,000) at which three lanes would be considered, so LANES stays at 4 and keeps four values a cycle.

Outline
-------

The core is sized from this synthesis: the layout's footprint of the synthesized cells (5,580.7 um2, from the
kit's LEF sizes; Liberty gives 5,455.1) plus the ten macros (6,179.7 um2), over 0.52, is 22,616 um2. At 4:1
with whole rows (0.27 um) and sites (0.054 um) that is 279 rows of 5,560 sites:

==================  ======================
Core                300.24 x 75.33 um
Die                 302.40 x 77.49 um
Margin, each side   1.08 um (four rows)
Lane band           80.1 to 259.8 um from the core's west edge
==================  ======================

The lane band starts at 80 um scaled by the core width over 300 um (a factor of 1.001 here) and holds four pairs
of 16.72 um macros with a 10 um pin channel in each pair and 2 um between pairs.
