source flow/level.tcl
source $level_build/tech/tech.tcl
source $level_block/block.tcl
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set handoff $level_build/handoff

# the kit's cells and the macros' views at this corner, the routed netlist, its parasitics and the hand-off
# constraints, nothing of the flow's own
foreach lib [concat $tech_libs($corner) $tech_macro_libs] {
  read_liberty $lib
}
read_verilog $handoff/$block_cell.v
link_design $block_cell
read_spef $handoff/${block_cell}_$corner.spef
read_sdc $handoff/${block_cell}_$mode.sdc

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts $unconstrained
set endpoints [llength [regexp -all -inline -line {^\s+\S+$} $unconstrained]]

sta::with_output_to_variable setup { report_worst_slack -max -digits 1 }
sta::with_output_to_variable hold { report_worst_slack -min -digits 1 }
regexp {worst slack max (\S+)} $setup -> setup_slack
regexp {worst slack min (\S+)} $hold -> hold_slack
puts "read: $block_cell flat, $mode at $corner: setup $setup_slack ps, hold $hold_slack ps, $endpoints unconstrained endpoints"
