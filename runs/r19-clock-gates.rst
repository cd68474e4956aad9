r19: clock gates on the prepasses' and decoders' storage
========================================================

The plan's Power section, reviewed first (``doc/design_review.rst``, DR2-P1 to DR2-P6), gates the clock of the
prepasses' descriptor queues and word windows and the decoders' group queues entry by entry: 60 clock gates, each
enable from registers, each entry keeping its write condition as a data enable. The build is r17's flow on that
RTL (commit e65b0a0), laid out with ``make build/flow/final.gds`` in 5 minutes 41 seconds and signed off with
``signoff run signoff/pqd.toml -j 8``.

Power
-----

Standard cells fell from 17.05 mW to 13.09 mW, and sign-off's total from 77.94 mW to 73.99 mW; both goals
passed::

    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=73.993 ... cell_power_mw=13.086

.. list-table::
   :header-rows: 1

   * - kind (``scripts/power_split.py``)
     - r17 (mW)
     - r19 (mW)
     - change
   * - register clock pins (estimate)
     - 8.68
     - 5.57
     - -3.10
   * - clock buffers
     - 3.97
     - 3.13
     - -0.84
   * - combinational logic
     - 3.18
     - 3.14
     - -0.04
   * - register data and output switching
     - 0.87
     - 0.76
     - -0.11
   * - clock gates
     - 0.18
     - 0.31
     - +0.13
   * - leakage
     - 0.17
     - 0.18
     - +0.01
   * - standard cells
     - 17.05
     - 13.09
     - -3.96

The plan expected 3.0 mW from the clock pins, at most 0.9 mW from the tree and 0.13 mW more in the gates; the
build gave 3.1, 0.84 and 0.13. The index prepass went from 3.03 to 0.91 mW and the level prepass from 1.91 to
0.57 mW, with 1,200 and 816 of their flops now behind gates. Sign-off's own grouping gives clock power 3.44 mW
(4.16), sequential 6.39 mW (9.59) and leakage 1.47 mW (1.45), macros included.

Other figures
-------------

Setup slack at SS is +15.3 ps (r17 +30.8) and hold at FF +2.6 ps (+6.4). The clock reaches the core registers
after 200 ps with 21.8 ps of skew, 12.3 ps at the port registers and a 46.0 ps slew. 46,490 instances are placed
(r17 44,707), 25.1% SLVT, at 59.3% utilization, and the static drop is 2.68%. Hold repair added 4,547 buffers
against r17's 2,502: the gated branches of the tree reach their flops later than the free ones that launch into
them. That costs area but little power, since the combinational total barely moved.

What failed
-----------

Sign-off's rtl check could not read the new RTL::

    ERROR rtl          0 of 1 items passed, 80 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

Once the entries are written from one always block each, the reader takes the unpacked queue arrays for memories.
The queues are now packed arrays, as the word windows already were (commit after e65b0a0); the function is the
same. ``record`` failed because ``cell_power_mw`` is new and the power moved beyond the recorded figure, which
the release's ``--record`` run rewrites.
