r64: first layouts of release 5.1's RTL
=======================================

``make -k signoff LEVELS=pqd`` and ``make -k signoff LEVELS=pqd_tall``, each from its own clean checkout of commit
d97fce3 (PAGE_DONE and PAGES_DONE from the lanes' page-end pulse) beside the locked limits, at seed 1 and 8 threads,
side by side. Both levels keep their tables (``pqd``'s of release 4.1, ``pqd_tall``'s of release 5.0).

``pqd``
-------

The RTL change moves every placement, and the layout differs from release 4.1's throughout: 39,138 synthesized
cells (39,553 in r56), routed wire 354,450 um (340,902).

==============  ========  =========  ===========
stage           WNS (ps)  hold (ps)  design area
==============  ========  =========  ===========
placement       +30.0     n/a        13,406 um2
clock tree      +11.9     +8.0       13,758 um2
global route    +21.2     +5.2       13,681 um2
route           -3.0      -5.1       13,681 um2
ECO             +3.0      +5.3       13,689 um2
==============  ========  =========  ===========

Final DEF md5 511f148f56b735f7fbf7c17e7a164b89. ``signoff run signoff/pqd.toml -j 8`` ended SIGNOFF FAIL with 27
checks passed, failing ``slack`` and ``record``:

- setup at SS, func: -2.3 ps on one endpoint, ``u_in_stream.port_read`` to ``u_in_stream.pages_in_flight[7]``
  (740 ps of logic through the flight counter's adder; not a path that the RTL change touched);
- hold at FF, both modes: -4.3 ps on three scan inputs of ``u_in_stream.index_end`` (-7.8 ps in all), where the
  capture register's leaf clock arrives 28.5 ps after the launch register's;
- record: setup slack -2.3 ps against the recorded +18.2 (within 16.7), and wire 354,450 um against 340,900
  (within 6,820).

The ECO stage had read +3.0 ps and +5.3 ps. Timed on the same database (``final.odb``) in the router's timer,
OpenRCX with the layer RC table's via resistances gave +3.0 ps (setup) and +5.4 ps (hold at the worst of the three
endpoints), with the kit's via resistances -17.4 ps and -5.5 ps, and sign-off's own SPEF -2.8 ps and -4.3 ps. The
table's via resistances (0.4 to 0.6 ohm a cut, fitted to the estimates) make the ECO stage read routed paths
better than sign-off, by 5.8 ps of setup and 9.7 ps of hold here; on release 4.1 the difference was 2.9 ps, which
the ECO stage's 5 ps hold margin covered.

The timing ECO that followed (commit 8c5aca5, ``flow/fix.tcl``, ``doc/flow.rst``) was tried first on a copy of this
database with sign-off's SPEF: one Vt swap on the setup path and 18 hold buffers, 0 router markers, and sign-off's
``slack`` and ``electrical`` checks on the result passed with +5.4 ps and +2.8 ps. Release build r65 makes the same
edits from a clean checkout.

``pqd_tall``
------------

==============  ========  =========  ===========
stage           WNS (ps)  hold (ps)  design area
==============  ========  =========  ===========
placement       +35.5     n/a        13,341 um2
clock tree      +13.5     +8.0       13,627 um2
global route    +23.3     +5.5       13,626 um2
route           +23.1     +3.0       13,626 um2
ECO             +23.1     +4.5       13,629 um2
==============  ========  =========  ===========

Final DEF md5 058a622f9bc995dd5bac1a20c6f728fc. ``signoff run signoff/pqd_tall.toml -j 8`` ended SIGNOFF PASS, 29
checks with the lock and release 5.0's record compared (within its bounds): setup +40.5 ps, hold +3.5 ps, cell area
7,363.3 um2, power 78.88 mW, cells 14.66 mW, 40,908 synthesized cells. r65 rebuilt it with the timing ECO stage in
the flow, which found nothing to mend, and its final DEF is this one byte for byte.
