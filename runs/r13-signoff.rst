r13: sign-off of build b7
=========================

Build b7 (r12) is the review changes of r11 on the fitted layer RC and the stage margins. The whole sign-off ran
on it in both modes at every corner, and the project's checks ran on it with their bad inputs. The routed picture
is ``r13-signoff/routed.png`` and the verdict lines are in ``r13-signoff/signoff.txt``.

Sign-off passed every check but ``record``, whose figures had moved with the review changes: synthesized cells
37,982 against 37,114 recorded, and 1,142 endpoints under exceptions against 1,150. The figures were then renewed
with ``--record`` (r14 runs on them).

.. list-table::
   :header-rows: 1

   * - figure
     - b7
     - r10
   * - setup slack, func SS
     - +26.8 ps (shift SS +641 ps)
     - +16.5 ps
   * - hold slack, FF
     - +5.4 ps
     - +6.8 ps
   * - static drop
     - 2.05% (14.3 mV) on VDD, 2.72% (19.1 mV) on VSS, at the level buffer
     - 2.01%, 2.68%
   * - power (workload, TT)
     - 77.9 mW: cells 17.0, macros 60.9 (36.9 from their Liberty views and 24.0 from the specification)
     - 77.0 mW
   * - synthesized cells
     - 37,982 (37,744 without buffers and ties)
     - 37,114
   * - clock tree
     - 196 ps insertion, 19.2 ps skew, 6.7 ps port-register skew (core clock at SS), 40.3 ps slew
     - 193 ps, 25.5 ps, 7.7 ps, 34.1 ps
   * - equivalence with the RTL
     - every output, register and macro input proved; none rests on random cycles
     - 4 points on random cycles
   * - coverage, mutants
     - 97.4% lines, 97.3% branches; 30 of 30 and 20 of 20
     - 97.1%, 97.0%; 30 of 30 and 20 of 20

The worst hold path is a scan hop in the index prepass (``u_index_prepass.queue[9][28]`` QN to
``queue[10][28]`` SI) at FF. Hold repair aims at 5 ps past zero at global route and 2 ps in the ECO, and the
flow's extraction read +0.6 ps of worst hold on b7, so the ECO mended nothing; sign-off's reads +5.4 ps. The 1.4 ps given up
against r10 is the placement of that hop, not a change of the hold targets.

The power figure counts each macro twice: sign-off adds the specification's power of each macro (2.5 mW for a
dictionary macro, 2.0 mW for a page buffer, 24 mW for the ten) to the power of its typical-only Liberty view
(36.9 mW for the ten on this workload). The static drop is computed at that power, so it is pessimistic by the
Liberty share of the macros' current.

Project checks on b7: clocks (port registers near the mean), SLVT 24.8% of 45,021 instances and utilization
58.8%, the floorplan and scan targets, latency of 6 cycles at keep rates of 100%, 25% and 1%, four-state X at the
control outputs, scan shift through all nine chains on the placed and routed netlists, the bench runs with the
checks inside the block, the timing view's arcs (390 reset pairs allowed, no other), RC correlation (every layer
within 4.3%, the 500 worst endpoints within 9.4 ps) and the stage margins (no endpoint passes a stage's margin and
fails at extracted sign-off). Each also failed its bad input. SLVT was 20.6% on b1, before the stage margins,
and 18.8% on r10; the margins' repair took it to 24.8%.

The DRC deck ran on 50 of the die's 248 windows, as on every run. The macros have no layout, so DRC and LVS take
them as their LEF pins, and their timing and power views are typical only: every figure through them is an
estimate.

Hand-off views read back
------------------------

``make handoff`` built the views of b7 and ``make handoff-read`` read them into fresh sessions as chip integration
would: the LEF abstract and each corner's Liberty view as one cell of a top (OpenROAD), and the routed netlist
with the kit's libraries, that corner's SPEF and the stand-alone hand-off SDC (OpenSTA)::

    read: pqd cell at SS: 538 pins in the abstract, 538 in the view, 0 in one only
    read: pqd cell at SS: arcs width 2, period 2, min clock tree path 2, max clock tree path 2, Reg Clk to Q 798, combinational 780, hold 123, setup 126
    read: pqd cell at SS, ports at the clock edge: setup 513.6 ps, hold 8.1 ps
    read: pqd flat, func at SS: setup 27.1 ps, hold 20.0 ps, 9 unconstrained endpoints
    read: pqd flat, shift at SS: setup 641.6 ps, hold 20.0 ps, 8605 unconstrained endpoints
    read: pqd flat, func at FF: setup 224.8 ps, hold 7.7 ps, 9 unconstrained endpoints

The combinational arcs all start at ``core_rst_n`` or ``apb_rst_n`` (``make check-liberty-arcs``: 390 reset
pairs, no other input). The flat functional setup, 27.1 ps, is within 0.3 ps of sign-off's 26.8 ps. The nine
unconstrained endpoints in the functional mode are the scan inputs fed from ``scan_in``, which the constraints
leave out. In the shift mode plain OpenSTA passes no clock edge through a clock gate whose enable is held at 1,
so the 8,605 registers behind the gates are untimed there; sign-off times them.
