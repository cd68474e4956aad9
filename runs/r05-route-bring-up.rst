r05: clock tree and first route
===============================

The first pass of the new back-end stages (``flow/cts.tcl``, ``flow/groute.tcl``, ``flow/route.tcl``) on the r03
placement. Two settings were decided here: how the macros hang on the core clock tree, and how the router reaches
the page buffers' pins.

Macro clock pins
----------------

The macro clock pins are taken off the clock before the tree is built, as planned, and joined afterwards to the
register tree. Joined straight to the leaf net whose registers lie nearest, each macro added 25 fF (50 fF for a page
buffer, with its read and write clocks) to a leaf that already drove up to 64 flops::

    [INFO CTS-0903] Estimated: skew of core_clk 61.4 ps, slew 115.8 ps, ...
    [INFO CTS-0904] Round 1 kept: skew of core_clk 55.6 ps, slew 115.8 ps, ...

Sign-off allows 60 ps of clock slew at ASAP7's typical corner, so each macro now gets a buffer of its own beside its
clock pins, of the same size as that leaf's buffer and driven from the leaf buffer's input net. The macro is then a
sibling of the registers of its channel::

    [INFO CTS-0903] Estimated: skew of core_clk 43.3 ps, slew 55.2 ps, ...
    [INFO CTS-0904] Round 1 kept: skew of core_clk 42.5 ps, slew 55.2 ps, ...

Routed, the macro clock pins arrive 2 ps before to 12 ps after the mean register arrival at SS.

Page buffer pins
----------------

The first detailed route ended with 426 markers, all on M4 at x = 10.39 um, the pin edge of the mirrored level
buffer::

    [WARNING DRT-9910] 426 violations are left after 7 rounds; this layout does not close.
    violation type: Corner Spacing   srcs: net:_09970_ net:VDD   bbox = (10.3920, 1.4640) - (10.4050, 1.4880) on Layer M4

The fakeregfile's M4 signal pins stand 24 nm from the ends of its M4 supply pins. On the mirrored macro an M5 track
falls on the pin column, and the router dropped vias there whose M4 pads break the spacing to the supply pins (the
index buffer, in R0, has no track there and was reached along M4). ``flow/route.tcl`` now puts an M5 obstruction
over the 0.1 um pin column of both page buffers, so that the router enters along M4.

Result
------

============================  ==============  ==============
Figure                        before          after
============================  ==============  ==============
Clock slew at SS (core)       115.8 ps        55.2 ps
Core clock skew (tree)        55.6 ps         42.5 ps
Hold buffers after the tree   2,163           1,848
Router markers                426             0
============================  ==============  ==============

At global route the overflow was 10 gcell edges over the adjusted capacity, all with free tracks. With the
router's extraction the routed block read +6.3 ps of setup at SS and +7.0 ps of hold at FF. The r03 placement was
replaced by a new synthesis before sign-off ran, so these figures went no further.
