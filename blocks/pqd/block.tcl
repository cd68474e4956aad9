# design
set block_design pqd

# the name that the hand-off views carry: netlist module, abstract, Liberty cell, GDS top cell and SPEF design
set block_cell pqd

# the tables that the estimates and repairs read (layer RC, layer ratios, stage margins); a block may name another
# block's tables until it has fitted its own
set block_tables blocks/pqd/tables

# the layout as a functional ECO on a released routed layout: the commit that builds that layout (release 4.1's, byte for
# byte at 8 threads and seed 1), the md5 of its final DEF, and the change (eco/NAME/edit.tcl) that makes the head's
# RTL on it. Where block_base_commit is empty, the head's stages build the layout from the floorplan on
set block_base_commit 0f402b2
set block_base_def_md5 70444c73310732d9888af5647be1391e
set block_base_eco page_done

# functional mode, in which the repairs close setup
set block_mode func
set block_sdc constraints/pqd_func.sdc

# further modes, timed for hold beside it
set block_hold_modes {shift constraints/pqd_shift.sdc}

# the clock whose register tree the macros join
set block_macro_clock core_clk

# every clock port
set block_clocks {core_clk apb_clk}

# before the tree, synthesis times a clock gate's enable this many ps early at SS, plus the second figure for each
# doubling of the registers behind it: the enable slack that release 2.0's gates lost across a trial tree on its
# placement (r28, fitted over all 145 gates)
set block_gate_early {12.2 18.3}

# raw resets, the only inputs that may reach an output in the functional mode, through the port gates
set block_reset_ports {core_rst_n apb_rst_n}
set block_reset_asserted 0

# the core reset synchronizer's last stage and the output that it reaches through the port gate, whose paths make
# reset-paths reports
set block_reset_release u_core_reset_sync.stage_second*
set block_reset_output s_axis_tready

# ports with budgets in the functional constraints, whose registers the clock checks list apart
set block_budget_ports {s_axis_* m_axis_* apb_p* apb_irq}

# test controls, held by case analysis in the functional mode; the repairs free them, so that scan_en gets its
# buffer tree
set block_scan_enable scan_en
set block_test_controls {scan_en scan_mode}

# scan chains: the count on each clock port, cut along the strip, on ports scan_in[n] and scan_out[n] in this order
set block_scan_chains {core_clk 8 apb_clk 1}
set block_scan_in scan_in
set block_scan_out scan_out

# the data flow's direction (east, west, north or south): the chains of a clock are cut in its order, and each is
# walked in bands of 5 um across it
set block_scan_flow east

# the reset synchronizers stay plain flops, out of the chains: scan_mode bypasses them in test, so their state
# reaches nothing that a test observes, and shifting through them would pulse the functional reset
set block_scan_exclude {^u_\w*reset\w*sync\.}

# a chain must not end on a synchronizer's first flop, which would then drive scan_out straight
set block_sync_first *stage_first*

# global placement's target density, below the core's free density so that lanes keep their logic near their pairs
set block_place_density 0.60

# the RC that the ECO stage repairs hold on: the table's (table) or the kit's via resistances (kit)
set block_eco_hold_rc table

# macros that the kit ships without a layout; they stay empty cells in the GDS, which sign-off reads as black boxes
# by their LEF
set block_black_boxes {fakeram_256x64 fakeregfile_128x64}

# spare cells for metal-only changes: a cluster of these, in this order along one row, in every tile of the core
# that is no larger than the reach on either side and has room for one
set block_spare_prefix spare_
set block_spare_reach 25.0
set block_spare_cells {TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}

# bad inputs of the floorplan and scan checks, with the lines that each check must print on them: the floorplan
# check's failures, and the scan check's sound chains (each line's start) and its failures
set block_floorplan_bad tests/cases/floorplan/bad_place.def
set block_floorplan_bad_lines {orientation {south edge} halo {are not fixed} {is incomplete} {complete spare cluster, over}}
set block_scan_bad tests/cases/scan/bad_chains.v
set block_scan_bad_sound {{chain 0: 4 flops} {chain 1: 4 flops} {chain 2: 4 flops} {chain 4: 4 flops} {chain 7: 4 flops}}
set block_scan_bad_lines {{chain 3: 0 mismatches, [1-9]} {chain 5: c5_f2 has SE from TIELO} {chain 6 does not reach}
  {chain 8 does not reach} {spare flop spare_c8_f1 is on a chain}}

# project checks

# outline: the long edge over the short one, within the tolerance, and the die area in um2
set block_check_aspect 4
set block_check_aspect_tolerance 0.1
set block_check_long_edges {north south}
set block_check_die_area {23531 23532}

# the core is sized for the first figure of the synthesized cells and macros; placement may fill it to the second
set block_check_utilization {0.52 0.70}

# macro counts accepted, each with the case it stands for
set block_check_macro_counts {10 {} 8 {at three lanes}}

# by instance pattern, the edge that a macro stands against and its orientations there; a macro that matches
# several rules takes that of its nearest edge
set block_check_macros {* south {R0 MY}}
set block_check_macro_edge_distance 0.5
set block_check_macro_halo 1.0

# a lane's two dictionary macros, paired by the pattern's group, stand on one edge at most this many um apart. No
# edge is given a count of pairs, because the block may also be built with three lanes
set block_check_macro_pair {^u_lane\[(\d+)\]\..*u_dict_}
set block_check_pair_gap 10.0
set block_check_edge_pairs {}

# pins by port prefix: edge, and span along it as fractions from its west or south end ({} for anywhere)
set block_check_pins {
  s_axis_ west {}
  m_axis_ east {}
  apb_ north {0.0 0.25}
  scan_ north {0.0 0.25}
  core_clk north {0.4 0.6}
  core_rst_n north {0.4 0.6}
}
set block_check_bare_edge south
set block_check_min_pins 500

# the chains of one clock follow each other towards this edge
set block_check_scan_direction east

# SLVT share of the instances, signal layers, and the layer of the supply pins
set block_check_slvt_share 0.35
set block_check_signal_layers {M1 M7}
set block_check_supply_pins M9
