r65: release 5.1, both levels
=============================

``make -k signoff LEVELS=pqd`` and ``make -k signoff LEVELS=pqd_tall``, each from its own clean checkout of commit
8c5aca5 beside the locked limits, at seed 1 and 8 threads, side by side: release 5.1's RTL (PAGE_DONE and
PAGES_DONE from the lanes' page-end pulse) and the flow with the timing ECO on sign-off's extraction after the ECO
stage. Both levels keep their tables (``pqd``'s of release 4.1, ``pqd_tall``'s of release 5.0). Later commits change
records, documents, the pending list and the sign-off record, but no input of either layout.

Pictures ``r65-release-5.1/pqd-routed.png`` and ``pqd_tall-routed.png``; area splits, the timing ECO's lines,
reset paths and sign-off excerpts in ``r65-release-5.1/``.

Layouts
-------

Every stage up to the ECO stage gave r64's databases byte for byte. The timing ECO then read sign-off's extraction:

- ``pqd``: setup -2.8 ps at SS (``u_in_stream.port_read`` to ``pages_in_flight[7]``), hold -4.3 ps at FF (scan
  inputs of ``u_in_stream.index_end``); it swapped one cell's Vt and added 18 hold buffers (19 cells), left 0
  router markers, and read +5.0 ps and +3.2 ps on the untouched nets. Final DEF md5
  19ac4e22b8b8af4ef26d983c60a5f4fc.
- ``pqd_tall``: setup +13.3 ps, hold +3.3 ps, nothing to mend; its final DEF is r64's byte for byte (md5
  058a622f9bc995dd5bac1a20c6f728fc).

Sign-off
--------

======================================  =================  =================
figure                                  pqd r65            pqd_tall r65
======================================  =================  =================
die area                                23,531 um2         24,021 um2
setup slack at SS, func                 +5.4 ps            +40.5 ps
hold slack at FF, both modes            +2.8 ps            +3.5 ps
standard-cell area (goal 7,600 um2)     7,410.88           7,363.34
of it: synthesized logic                5,863.61           6,072.80
of it: setup repair, net                450.24             190.43
of it: hold buffers                     84.56 (1,092)      78.80 (1,082)
of it: clock tree, gates, resizing      187.57             186.68
power on the workload (goal 81.0 mW)    78.87 mW           78.88 mW
standard-cell power (goal 16.7 mW)      14.71 mW           14.66 mW
instances                               47,292             45,572
synthesized cells                       39,128             40,908
routed wire                             354,456 um         338,350 um
static drop, VDD / VSS                  2.13% / 2.85%      1.83% / 1.16%
======================================  =================  =================

``signoff run signoff/pqd.toml -j 8`` (in ``make signoff``) passed 28 checks with the four goals met and failed only
``record``: routed wire 354,456 um against release 4.1's 340,902 (within 6,820), which the RTL change's new
placement gives (``r65-release-5.1/pqd-signoff.txt``). ``signoff run signoff/pqd_tall.toml -j 8`` ended SIGNOFF PASS,
29 checks, within release 5.0's record (``pqd_tall-signoff.txt``). ``signoff run --record -j 6`` on each then ended
SIGNOFF PASS, 28 checks, and wrote both levels' rows of ``runs/signoff.csv`` (``pqd-record.txt``,
``pqd_tall-record.txt``).

Project checks
--------------

================================================  ==============================  ==============================
check                                             pqd r65                         pqd_tall r65
================================================  ==============================  ==============================
floorplan, scan, cells, four-state X, latency,    pass                            pass
scan shift (routed), Liberty arcs, stage margins
clock gates at FF (about 5 ps)                    -9.8 to +15.9 ps, 54 of 145     -7.2 to +15.0 ps, 19 of 145
                                                  beyond (open)                   beyond (open)
core clock skew, SS / TT (make check-clocks)      49.1 / 37.1 ps                  30.5 / 25.6 ps
gates' early clocks (20 ps)                       -25.0 to +31.5 ps, 17 beyond    -22.1 to +26.1 ps, 5 beyond
                                                  (open)                          (open)
capacitance against OpenRCX (5%)                  M5 +6.3% (open), others 2.2%    every layer within 1.2%
500 worst endpoints (25 ps)                       19.6 ps                         12.3 ps
global-route over routed length (3%)              M5 +6.0% (open), others 1.4%    every layer within 1.9%
reset port path, synthesis / extracted            293.5 / 123.3 ps                236.6 / 60.9 ps
worst recovery path, extracted                    132.9 ps                        113.2 ps
================================================  ==============================  ==============================

``pqd``'s layer RC table and ratio reference were fitted on release 4.1's placements; the RTL change moved every
placement, and M5 now stands beyond both bounds on this build. They were not refitted: a refit takes a calibration
round and fitted rounds, and release 5.1's one change is the RTL's. The project's extraction ran on
``pqd_tall``'s r65 (it had ended on signal 11 on r63). The rtl check's tool row was tried again on ``pqd``'s r65
without the ``[[retimed]]`` entry: the same ten input-stage registers fail (``rtl-retry.txt``).

Release bars
------------

``signoff run signoff/pqd.toml --release -v -j 7`` and ``signoff run signoff/pqd_tall.toml --release -v -j 7``, side
by side on the same builds with the new record rows, both ended SIGNOFF PASS, 29 checks each with the lock and the
record compared (``pqd-release.txt``, ``pqd_tall-release.txt``). Sign-off's port-register skew at SS is 17.2 ps on
``pqd`` and 11.7 ps on ``pqd_tall`` (bound 41.65 ps); shift-mode setup at SS is +495.2 and +447.7 ps.
