=================
Integration notes
=================

``pqd`` is a flat hard block for a 4:1 strip between the host DMA (north) and
the flash sequencer (south). Its input stream enters on the west edge from the
decompressor, its output stream leaves on the east edge towards the
aggregation engine, and its APB and scan ports sit at the west end of the
north edge. Nothing is pinned on the south edge.

Views
=====

``make handoff`` builds the views from a clean checkout into ``build/handoff``:
the GDS, the LEF abstract, Liberty timing views for SS, TT and FF, the routed
netlist, SPEF for each corner, and the SDC of each mode. The SRAM macros have
only typical timing views, so every timing view that passes through them is an
estimate.

Boundary
========

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - budget in func
     - load
   * - ``s_axis_*``
     - west
     - 360 ps in and out of 909 ps
     - 4 fF
   * - ``m_axis_*``
     - east
     - 450 ps in and out of 909 ps
     - 10 fF
   * - ``apb_*``
     - north, west end
     - 5.0 ns in and out of 10 ns
     - 4 fF
   * - ``scan_*``
     - north, west end
     - 3.0 ns in and out of 10 ns, shift only
     - 4 fF
   * - ``core_clk``, ``core_rst_n``
     - north, mid-length
     -
     -

Budgets count from the mean clock arrival at the block's registers, and every
input is assumed to be driven by ``BUFx4_ASAP7_75t_L``. ``s_axis_tready`` comes
from a register, gated only by the raw ``core_rst_n``, and the input-stream
ports go straight to the registers of a two-entry input buffer. No input
reaches an output without a register in func mode, apart from the two resets
to their port gates, so the Liberty view has no combinational arc between the
streams and the source may drive ``s_axis_tuser`` anywhere within its budget.

Signals use M1 to M7. The supplies VDD and VSS are pinned on M9 straps; M8 and
M9 carry power only. The static drop inside the block is held to 3% of the
supply with 2.5 mW for each dictionary macro and 2.0 mW for each page buffer.

Clocks and resets
=================

``core_clk`` and ``apb_clk`` are asynchronous. Either reset can be asserted at
any time; each is synchronized inside the block, and the ports close at once
on assertion. In scan shift, ``scan_mode`` and ``scan_en`` are 1, both clocks
run at 10 ns, and nine chains run from ``scan_in[n]`` to ``scan_out[n]``:
chains 0 to 7 on ``core_clk`` and chain 8 on ``apb_clk``.

Firmware start-up
=================

After a core reset:

#. Write CTRL.ENABLE (with CTRL.RESYNC if the west neighbour may be in the
   middle of a section).
#. Send the dictionary section.
#. Write BITMAP0 to BITMAP15 for the predicate, then set CTRL.BITMAP_READY.
#. Send pages. Pages that break the block's limits are dropped and counted,
   and are left to firmware.

To change the predicate for the same dictionary, clear CTRL.BITMAP_READY,
wait until STATUS.PAGE_IN_FLIGHT is 0, write the bitmap, and set the flag
again.
