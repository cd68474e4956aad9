r12: layer RC fit and stage margins
===================================

Builds b2 to b7 fitted the layer RC to extraction, set the stage margins from drift, and were each checked for RC
correlation on the final routed block (``make check-rc-correlation``). All are the RTL of r11 with the open page
ended at the head of the input buffer; b0 is the r10 layout rebuilt, and b1 the layout of r11. The picture of b7
is ``r13-signoff/routed.png``; the builds before it were overwritten by the next and have no picture.

The layer RC was fitted four ways before the per-layer target held on the next build:

#. Resistance and capacitance over global-route length, on the r10 database, its global routes made with the
   platform's values. It met both targets on r10 itself (within 2.1% a layer), but b2, built on it, missed 5% on
   M2 (-6.6%), M4 (+5.3%) and M7 (-5.7%).
#. The same, pooled over r10 and b2. Build b3 (also the first on the stage margins) missed on M5 (-5.1%) and M7
   (-9.2%).
#. The same, over the global routes that the correlation check makes with the table in use, pooled over b2 and
   b3, since the router picks layers by their resistance. Build b4 met every layer but M5 (-6.4%).
#. Resistance over detailed length, capacitance over the global routes of the table in use. Comparing the builds
   showed the cause of the misses: per detailed micron, each layer's extracted capacitance and resistance stayed
   within 2.5% from r10 to b4, but the global router laid only 53 to 61% of the detailed M5 length, and M5's
   resistance fitted over global-route length (0.032 to 0.034 kohm/um, against 0.019 extracted per detailed
   micron) made it avoid M5 more with every refit. With resistance per detailed length, capacitance was fitted on
   r10's routes (b5: M2 -6.1%, M5 -15.5%), then on b5's own (b6: M5 -9.0%, the rest within 2.2%), then on b5
   and b6 together (b7: every layer within 4.3%).

==========  ===========  =========  ==========  ==========  ==========  ===========  =========================
Build       table        placement  tree        global      routed      extracted    RC correlation, worst
==========  ===========  =========  ==========  ==========  ==========  ===========  =========================
b0 (r10)    platform     +21.1 ps   -15.0 ps    +2.9 ps     +6.9 ps     +7.8 ps      M7 +51.4%
b1 (r11)    platform     +19.7 ps   +10.0 ps    +7.8 ps     +3.0 ps     +7.9 ps      not checked
b2          fit 1        +37.6 ps   +27.9 ps    +12.7 ps    +10.6 ps    +16.5 ps     M2 -6.6%
b3          fit 2        +53.7 ps   +41.4 ps    +35.1 ps    +26.5 ps    +34.0 ps     M7 -9.2%
b4          fit 3        +53.2 ps   +34.8 ps    +30.0 ps    +22.9 ps    +29.6 ps     M5 -6.4%
b5          fit 4, r10   +46.8 ps   +32.9 ps    +26.6 ps    +20.1 ps    +26.9 ps     M5 -15.5%
b6          fit 4, b5    +53.7 ps   +35.1 ps    +26.2 ps    +21.9 ps    +28.5 ps     M5 -9.0%
b7          fit 4, b5+6  +45.8 ps   +37.7 ps    +31.1 ps    +24.6 ps    +30.9 ps     M5 -4.3% (pass)
==========  ===========  =========  ==========  ==========  ==========  ===========  =========================

Figures are the worst setup slack at SS in the functional mode after each stage's repair; extracted is the
OpenRCX slack of the correlation check. From b3 on the stages repair to the stage margins (44, 66, 38 and 28 ps,
against 0, 10, 10 and 5 ps before). The fitted RC alone (b1 to b2, the same RTL but for one term) took the
routed slack from +3.0 to +10.6 ps and the extracted one from +7.9 to +16.5 ps; the margins then (b2 to b3) gave
another 16 to 18 ps, with no more cell area (13,359 against 13,410 um2). The slack of the 500 worst endpoints stayed within 10 ps of
extraction on every build checked, with the platform's values too (21.8 ps at worst on r10).

Stage margins
-------------

The margins were fitted over b0, b1 and b2 with the rule in the flow document (largest drift to extracted slack
over endpoints within 50 ps of failing). With synthesis aiming 44 ps short of the period, synthesis judged the
clock out of reach (its estimate missed by 299 ps on one path) and aimed at what it could reach; it gave 37,992
cells against 38,939 on b2, and every later stage still had more slack. On b4 to b7 the check passes; one
endpoint of b5 (of 1,109 in the window) drifted past the placement margin and one past the clock-tree margin.

Nothing failed at extracted sign-off on any build, so the check of the stage margins cannot yet have failed on a
real build; it was seen to fail on the hand-made reports of ``make check-stage-margins-test``.
