e01: equivalence of the placed netlist
======================================

``make equivalence`` compares the placed netlist (``build/flow/place.v``: placed, repaired and scan-stitched, scan
outputs taken off, ``scan_en`` held at 0) with a reference written from the RTL, guided by the inner stages of
synthesis. Both resets are held for 8 cycles at the start, registers are matched by behaviour rather than one to
one, and the two clock domains are compared without judging glitches or crossings.

Result
------

The placed netlist behind the r07 sign-off is equal to the RTL it was synthesized from. The proof passed in 12
to 15 s of wall time with 8 threads and 1.6 GB, exit code 0, and the checker's certificate was accepted by its
proof replay. All 1,537 compare points (390 outputs, 892 macro pins, 255 register inputs) were compared.

The claim rests on these assumptions, each named in the pass line:

* ``scan_en`` is held at 0. ``scan_mode`` stays free.
* The run starts from both resets. Registers without a reset may power up in any state.
* An x in the reference may take any value. The reference holds x where the RTL reads past the end of an array
  (five places that synthesis warns about) and where a case statement selects no branch, and synthesis is free
  to put any value there.
* Glitches on clocks and resets and the crossings between the two clocks are not checked.

Cause and fix
-------------

Every earlier attempt treated the reference's x as a value that the netlist had to match whatever it held. The
netlist holds one chosen value at each of these points, so no relation between the registers could exist and
the search ran until its budget was spent. The checker's hint about registers left unset by the reset was a
wrong turn: it did not help on its own, and was not needed once x was taken as don't care. The job's time
budget went from 1,800 s to 300 s, which also bounds CI when a netlist is wrong.

=================================================  ==================  ====================================
Job                                                Netlist             Result
=================================================  ==================  ====================================
no reset named                                     placed (r03)        no answer after 720 s, the checker
                                                                       asks for the reset
both resets named, held 8 cycles                   placed (r03)        no answer, time budget spent
registers paired one to one                        placed (r03)        5,257 registers found no partner
resets named, registers without reset left free    synthesized (r03)   no answer after 1,500 s
both resets named, held 8 cycles                   placed (r04)        no answer, time budget spent
registers without reset left free                  placed (r07)        no answer after 600 s
x as don't care, registers without reset free      placed (r07)        equal, 14 s
x as don't care (committed job)                    placed (r07)        equal, 12 to 15 s
registers paired one to one                        placed (r07)        7,533 registers found no partner
paired, complement allowed, plain controls         placed (r07)        7,489 registers found no partner
committed job, one gate changed (NOR2 to OR2)      placed (r07)        difference at ``apb_prdata[0]``, 184 s
committed job, reference from the later RTL        placed (r07)        no answer after 300 s (fails)
=================================================  ==================  ====================================

Pairing registers one to one does not work on this netlist. Every flip-flop of the library stores the
complement of its D input, both those from synthesis and the scan flops that replaced them, and pairing also
cannot be combined with x taken as don't care. A comparison in two steps (RTL against the synthesized netlist,
then the synthesized netlist against the placed one) was not needed.

Open points
-----------

The proof covers the netlist in the build at the time of r07 and the RTL it came from. The RTL has changed
since (the raw core reset kept out of the input's registers), and neither synthesis nor layout was rerun here,
so the first proof of the committed RTL is the next CI run, which synthesizes and places it before the check.
The faulty netlist with one gate swapped in an AO21 deep in the datapath ended with no answer after 600 s: it
fails, but no trace was shown. The checker's own lines are kept with the tool files, under Equivalence runs.
