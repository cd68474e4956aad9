r16: release 1.1, the VALUES_FILTERED ECO
==========================================

Release 1.1 adds VALUES_FILTERED at 0x020 and reads ID as 0x5051_4402 (``doc/interface.rst``, Registers). The
RTL change is ``eco/eco1/rtl.patch``: each gather lane registers a filtered flag beside its INDEX_RANGE pulse, the
register block sums the four flags into a 3-bit register and adds that to the 32-bit count a cycle later, and the
read data gains the new word. It was made as a functional ECO on the routed database of release 1.0 as ``make``
rebuilds it (the final DEF of r14), by ``make eco1``: ``eco/eco1/edit.tcl``, then the release's own ECO stage
``flow/eco.tcl``. Release 1.0's RTL, constraints and flow are unchanged, and its final DEF was rebuilt byte for byte
after the ECO stage learned to take another database.

``signoff run signoff/pqd_eco1.toml --record`` on that layout ended SIGNOFF PASS, 29 checks passed, in 25 minutes
(8 threads, beside another sign-off run), with its ``[frozen]`` check and the ECO's own goals passing, and wrote
release 1.1's figures into ``runs/signoff.csv``. The patched bench, coverage and mutants are those of
``eco/eco1/test.patch``.

Release 1.1 is commit 75a0192. ``make signoff`` in a fresh clone of it, with an empty build folder and 8 threads,
built release 1.0 to GDS, made the ECO on its database, and signed both off: it ended with exit 0 after 37
minutes 36 seconds, SIGNOFF PASS for ``signoff/pqd.toml`` (29 passed) and for ``signoff/pqd_eco1.toml`` (30 passed,
the ``record`` check now among them), with every project check of both releases passing. Both final DEFs were
byte for byte those of this record's build. ``signoff run signoff/pqd_eco1.toml --release`` then passed on that
build in 12 minutes 37 seconds, 30 checks passed, nothing open. The verdict lines and the frozen figures against
the ECO's goals are in ``r16-release-1.1/signoff.txt``.

The same ``make signoff`` was run again from a clean clone of commit d62b905, which adds to release 1.1 only this
record, its verdict lines and the README: exit 0 after 32 minutes 13 seconds, SIGNOFF PASS for both
configurations, every project check passing and the same two final DEFs; ``--release`` on the ECO's configuration
passed again in 11 minutes 1 second. CI (``.ci/run``, empty HOME) passed on d62b905 in 8 minutes 36 seconds, 9
steps.

How the gate-level change was made
----------------------------------

The patched RTL is synthesized with the release's script (38,161 cells against 37,982). Three parts of the change
were then taken in three ways, each for its reason.

- The lane flags and the sum register: ``eco/cones.py`` copies the D cones of these seven new registers from the
  patched netlist, back to registers and ports that the release has under the same names (the lanes' G1 flops,
  the compactor's registered stall, the reset synchronizer, ``core_rst_n`` and ``scan_mode``). The cones are 27
  gates.
- The count: the patched synthesis builds it as a carry chain of 26 gates, which missed setup by 106 ps once
  routed (synthesis had given the clock up as out of reach, as for the release, r12). ``edit.tcl`` builds it by
  hand instead: a 3-bit add of the sum into bits 2:0, and bits 31:3 incremented by the carry out of bit 2 with
  prefix terms taken straight from the count's flops, 131 gates and about seven levels.
- The read data: in the patched netlist the cone of the 32 response registers is 156 gates that read 220
  registers, so copying it would add 156 cells and leave the release's own read multiplexer to be swept. The
  release's read data is 0 at word 8, so each response bit only needs the count ORed in when word 8 is read, and
  bits 0 and 1 of ID are flipped at word 0: 74 gates, and no cell removed.

Each new flop is a scan flop that takes its clock leaf and scan enable from a released register of the same
kind beside it (``values_sent[n]`` for the count and the sum, ``index_range`` for each lane's flag), so no clock
buffer moves. Each lane's flag is spliced into its sister register's chain and the 35 register-block flops into
the shortest chains in turn, each run through a new buffer beside the chain flop it follows. New cells were
placed from the mean of what they connect to and legalized with every released cell locked. Fill and decap were
taken out first and put back wherever no new cell overlaps them; the gaps left got new fill. The 382 new and
changed nets were routed incrementally, and the release's ECO stage then found no setup, hold, slew or load miss
to repair.

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off's ``frozen`` check)
     - goal
     - ECO
   * - cells added
     - 300 at most
     - 289: 39 flops, 27 copied gates, 131 count gates, 74 read-data gates, 12 scan buffers, 6 repair buffers
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets rerouted
     - 500 at most
     - 434 (382 new or changed, the rest moved by the router as neighbours)

Fill and decap are not logic and are not counted there: 363 of them lay under new cells; 254 are gone and 109
sites were refilled with smaller fill under the same names, and 167 new fill cells close the gaps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - release 1.1 (this run)
   * - setup at SS, hold at FF (sign-off)
     - +26.8 ps, +5.4 ps
     - +26.8 ps, +5.4 ps
   * - setup and hold after routing (the router's extraction)
     - +24.6 ps, +7.7 ps
     - +24.6 ps, +7.7 ps
   * - static drop VDD, VSS
     - 2.05%, 2.72%
     - 2.05%, 2.72%
   * - power on the workload at TT
     - 77.9 mW
     - 77.9 mW
   * - SLVT share (``make check-cells``)
     - 24.8%
     - 24.6%
   * - routed instances, cell area
     - 45,021, 7,071 um2
     - 45,310, 7,110 um2
   * - wire length
     - 317,445 um
     - 321,568 um
   * - clock insertion, skew, port-register skew, slew
     - 196 ps, 19.2 ps, 6.7 ps, 40.3 ps
     - 196 ps, 19.3 ps, 8.4 ps, 40.3 ps
   * - scan chains 0 to 7
     - 1,181 flops (chain 7: 1,180)
     - 1,186 flops (chains 6 and 7: 1,185)
   * - coverage, mutants (default draws)
     - 97.4%, 97.3%; 30 of 30, 20 of 20
     - 97.45%, 97.34%; 30 of 30, 20 of 20

The worst paths into the change's registers and through its gates (``build/eco1/flow/reports/new_logic.rpt``, the
router's timing on extracted wires, without sign-off's derates)::

    new logic max at SS: 141.8 ps to u_core_regs.response_data[20]$_DFFE_PP_/D
    new logic min at FF: 11.4 ps to u_core_regs.values_filtered[4]$_DFF_P_/SI

The picture ``r16-release-1.1/eco1_routed.png`` shows the new cells in green over the released layout, and
``eco1_register_block.png`` the register block, where most of them lie.

Project checks on the ECO
-------------------------

``make eco1-checks`` and ``make eco1-rc`` on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the routed netlist
     - all nine chains shift (chains 0 to 7: 1,186 or 1,185 flops; chain 8: 93)
   * - four-state X, with the new ID and a read of VALUES_FILTERED (``eco/eco1/checks.patch``)
     - no unknown control output on the patched RTL, its synthesis and the routed netlist
   * - latency
     - 6 cycles at keep rates of 100%, 25% and 1%
   * - timing view arcs (SS)
     - 390 reset pairs, no other input reaches an output
   * - clocks, cells, floorplan
     - pass; the floorplan check now leaves fill and decap out of the utilization, 58.9%
   * - layer RC correlation
     - M2 -1.6%, M3 +0.9%, M4 +1.0%, M5 -4.2%, M6 +0.8%, M7 -1.2%; 500 worst endpoints within 9.6 ps
   * - stage margins (release 1.0's stage tables against the ECO's extracted slack)
     - no endpoint passes a stage's margin and fails at sign-off; the new flops' endpoints have no stage entry
   * - equivalence of the routed netlist with the patched RTL
     - proved from reset by the equivalence checker, in 10 s

Sign-off's rtl check passes, but leaves one compare point of unchanged logic
(``u_index_prepass.queue[10][3]``) to 20,000 random cycles at its conflict limit, where r14 proved every point;
sign-off's equiv check proves the routed netlist equal to the patched synthesis at every point, and the
equivalence checker proves the whole routed netlist equal to the patched RTL, so no point rests on random
cycles alone.

What failed on the way
----------------------

- The chain trace stopped where a flop's output feeds hold buffers and a functional inverter at once; hops are
  now searched a few cells deep.
- The synthesized count missed setup by 106 ps (above); the count was built by hand.
- A run spliced straight onto ``u_level_decoder.stage_window[77]``'s output loaded a critical net with a long scan
  wire, and setup fell to +0.1 ps; every run now starts at a buffer beside that flop.
- Sign-off's netlist reader refused the layout, because a gate and its output net had the same name; the nets got
  their own names.
- After routing, the count's reset net had 320.5 ps of slew against 320; the edit's repair now keeps 20% margin.
  The first such layout went through the release's ECO stage, whose repair took all fill out and put it back.
- The edit's ``repair_design`` shifted two released cells by one site to make room for a buffer, although they
  were marked don't-touch, and the restored fill then overlapped them; released cells are now locked through the
  repair as well.

Not run, or weak
----------------

The bench counts reach about 159,000, so bits 18 to 31 of the count and its wrap are never exercised; no mutant
was drawn there, but one would survive (as for the release's counters). That a count lands no later than the
cycle in which PAGE_DONE is set is checked only as seen from APB. The bench runs with checks inside the block
(``make check-invariants``) were not run on the patched copy. DRC ran on 50 of the die's 248 windows. The macros
keep their typical-only views, so the power, the drop and the paths through them are estimates.
