e01: equivalence of the placed netlist
======================================

``make equivalence`` compares the placed netlist (``build/flow/place.v``, scan outputs taken off, ``scan_en`` held
at 0) with a reference written from the RTL, guided by the inner stages of synthesis. No attempt has given an
answer yet, so equivalence is a listed miss: an undecided proof is not a pass.

==================================================  ==================  =====================================
Job                                                 Netlist             Result
==================================================  ==================  =====================================
no reset named                                      placed (r03)        no answer after 720 s, the checker
                                                                        asks for the reset
both resets named, held 8 cycles (committed job)    placed (r03)        no answer, time budget spent
registers paired one to one                         placed (r03)        5,257 registers found no partner
resets named, registers without reset left free     synthesized (r03)   no answer after 1,500 s
both resets named, held 8 cycles (committed job)    placed (r04)        no answer, time budget spent
==================================================  ==================  =====================================

No difference was shown at a port; the checker found no relation between the registers of the two designs
within its budget. The synthesized netlist, which repair has not touched, does not finish either, so the cause
lies between the reference and the synthesis stages rather than in placement. The checker's own lines are kept
in ``tools/equivalence.rst``. Still to try: a reference written by the synthesis run itself, with the same
reading options, so that its register names match the stages, and a comparison of the placed netlist against
the synthesized one with registers paired by name.
