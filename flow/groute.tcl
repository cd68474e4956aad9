source flow/libraries.tcl
source flow/stage_margin.tcl
read_db $level_build/flow/cts.odb
set ::clock_tree_built 1
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $level_build/tech/rc.tcl
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]

# signals on M2 to M7 above the M1 rails, clocks on M4 to M7; M8 and M9 carry only the supply
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source flow/groute_layers.tcl

file mkdir $level_build/flow/reports
global_route -critical_nets_percentage $groute_critical_nets \
  -congestion_report_file $level_build/flow/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, then route the changed nets again
global_route -start_incremental
unset_case_analysis [get_ports $block_test_controls]
repair_design
set_case_analysis 0 [get_ports $block_test_controls]
if {![setup_repair_open global_route]} {
  repair_close_reachable
  repair_timing -setup -setup_margin [stage_margin global_route]
}

# hold in every mode, with the scan enable also freed in the functional one
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode

# the further modes' scenes get the global routes' parasitics too: defined after the estimate, they were timed without
# wires, and the repair put 1,557 hold buffers where 710 mend what their parasitics show (r37)
estimate_parasitics -global_routing
set_dont_use [split [string trim [read [open $level_build/tech/cells/hold.dont_use]]] "\n"]
unset_case_analysis [get_ports $block_scan_enable]
repair_hold 5 -max_buffer_percent 30 {*}[hold_repair_options]
set_case_analysis 0 [get_ports $block_scan_enable]
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $level_build/flow/reports/groute_congestion_final.rpt

write_db $level_build/flow/groute.odb
write_def $level_build/flow/groute.def

# reports at the slow corner for setup and the fast one for hold
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > $level_build/flow/reports/groute_setup.rpt
report_checks -path_delay max -corner SS -group_path_count 200 -format end > $level_build/flow/reports/groute_setup_end.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $level_build/flow/reports/groute_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks $level_build/flow/reports/groute_endpoints.tsv
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
puts "groute: after repair"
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
