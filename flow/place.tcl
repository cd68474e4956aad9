source flow/libraries.tcl
source flow/stage_margin.tcl
read_db $level_build/flow/stitch.odb
read_sdc $block_sdc

# each clock gate at the size that a trial tree of this placement gave it, so that its enable is repaired for that
# gate's setup time and load, and timed against the clock that the gate will see under the tree. The tree may size
# the gates again: held at the trial's sizes, they left the tree's skew at 37 ps and its gates' registers up to 21 ps
# off the free ones near them (r32, r33)
set block [ord::get_db_block]
foreach line [lrange [split [string trim [read [open $level_build/flow/gate_latency.tsv]]] "\n"] 1 end] {
  lassign [split $line "\t"] gate clock early master tree_master
  if {$tree_master ne $master} {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $tree_master]
  }
}
source $level_build/flow/gate_latency.tcl
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set_wire_rc -clock -layer M5
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]
estimate_parasitics -placement

# slew, load and fanout; repair leaves the nets of held ports alone, so the test controls are freed for it, which
# gives the scan enable its buffer tree
unset_case_analysis [get_ports $block_test_controls]
repair_design
set_case_analysis 0 [get_ports $block_test_controls]

# setup at the slow corner, aiming past zero for the wires still to come
estimate_parasitics -placement
if {![setup_repair_open placement]} {
  repair_timing -setup -setup_margin [stage_margin placement]
}

# legal rows
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $level_build/flow/place.odb
write_def $level_build/flow/place.def
write_verilog -remove_cells [list $tech_tap_cell] $level_build/flow/place.v

# reports at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
file mkdir $level_build/flow/reports
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $level_build/flow/reports/place_setup_end.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > $level_build/flow/reports/place_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $level_build/flow/reports/place_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks $level_build/flow/reports/place_endpoints.tsv
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
foreach tag $tech_vt_tags {
  set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag"]]
  puts "vt $tag: $count"
}
