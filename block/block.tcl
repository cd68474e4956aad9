# design
set block_design pqd

# functional mode, in which the repairs close setup
set block_mode func
set block_sdc constraints/pqd_func.sdc

# further modes, timed for hold beside it
set block_hold_modes {shift constraints/pqd_shift.sdc}

# the clock whose register tree the macros join
set block_macro_clock core_clk

# before the tree, synthesis times a clock gate's enable this many ps early at SS, plus the second figure for each
# doubling of the registers behind it: the enable slack that release 2.0's gates lost across a trial tree on its
# placement (r28, fitted over all 145 gates)
set block_gate_early {12.2 18.3}

# raw resets, the only inputs that may reach an output in the functional mode, through the port gates
set block_reset_ports {core_rst_n apb_rst_n}

# test controls, held by case analysis in the functional mode; the repairs free them, so that scan_en gets its
# buffer tree
set block_scan_enable scan_en
set block_test_controls {scan_en scan_mode}

# scan chains: the count on each clock port, cut along the strip, on ports scan_in[n] and scan_out[n] in this order
set block_scan_chains {core_clk 8 apb_clk 1}
set block_scan_in scan_in
set block_scan_out scan_out

# the reset synchronizers stay plain flops, out of the chains: scan_mode bypasses them in test, so their state
# reaches nothing that a test observes, and shifting through them would pulse the functional reset
set block_scan_exclude {^u_\w*reset\w*sync\.}

# a chain must not end on a synchronizer's first flop, which would then drive scan_out straight
set block_sync_first *stage_first*

# macros that the kit ships without a layout; they stay empty cells in the GDS, which sign-off reads as black boxes
# by their LEF
set block_black_boxes {fakeram_256x64 fakeregfile_128x64}

# spare cells for metal-only changes: a cluster of these, in this order along one row, in every tile of the core
# that is no larger than the reach on either side and has room for one
set block_spare_prefix spare_
set block_spare_reach 25.0
set block_spare_cells {TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
