source flow/libraries.tcl
source flow/stage_margin.tcl
read_db $level_build/flow/place.odb
set_mode $block_mode
read_sdc $block_sdc

# the clock gates' latencies of the stages before stay out: the tree is timed as built
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name =~ *CLK"]
unset_clock_latency $gate_pins
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set_wire_rc -clock -layer M5
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]
estimate_parasitics -placement

# a buffer at each port that switches, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# the register trees, with the macros clocked beside their channels' registers
source flow/clock_tree.tcl

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "cts: [get_name $clock] is not propagated"
  }
}
estimate_parasitics -placement
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF

# slew, load and fanout; the test controls are freed, so that the scan enable keeps its buffer tree
unset_case_analysis [get_ports $block_test_controls]
repair_design
set_case_analysis 0 [get_ports $block_test_controls]
detailed_placement

# setup at the slow corner; the raw-reset paths to the port gates lie far behind the rest after the tree, and the
# repair is told to close the other ends too rather than stop at those
estimate_parasitics -placement
if {![setup_repair_open clock_tree]} {
  repair_close_reachable
  repair_timing -setup -setup_margin [stage_margin clock_tree]
}

# the further modes for hold, in which the scan ports and chains are timed
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode

# hold in every mode, with the scan enable also freed in the functional one, since held at 1 it stops the clock gates'
# edges in this timer and leaves the chains behind them untimed in shift; delay cells and small buffers only, and
# every macro input gets its 50 ps with a little to spare
set_dont_use [split [string trim [read [open $level_build/tech/cells/hold.dont_use]]] "\n"]
unset_case_analysis [get_ports $block_scan_enable]

# the raw resets' port nets stay as they are, so that hold buffers for the reset synchronizers' inputs in shift
# go on the synchronizers' branch: on the port net they delayed every port gate's bounded path too, by 170 ps
set_dont_touch [get_nets -of_objects [get_ports $block_reset_ports]]
estimate_parasitics -placement
repair_hold 8 -max_buffer_percent 30 {*}[hold_repair_options]
set_case_analysis 0 [get_ports $block_scan_enable]
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]

# legal rows
detailed_placement
check_placement
global_connect

write_db $level_build/flow/cts.odb
write_def $level_build/flow/cts.def

# reports at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
file mkdir $level_build/flow/reports
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > $level_build/flow/reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $level_build/flow/reports/cts_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks $level_build/flow/reports/cts_endpoints.tsv
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "slack %s: setup %.1f, hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
foreach tag $tech_vt_tags {
  set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag"]]
  puts "vt $tag: $count"
}
