source flow/libraries.tcl
read_db build/eco1/flow/final.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source build/tech/rc.tcl
extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules

# the worst paths into the change's registers and through its gates, setup at SS and hold at FF
set registers [get_cells {u_core_regs.values_filtered* u_core_regs.filtered_sum* *u_gather.filtered* u_core_regs.response_data*}]
set report build/eco1/flow/reports/new_logic.rpt
report_checks -path_delay max -corner SS -to [get_pins -of_objects $registers -filter "direction == input"] \
  -group_path_count 3 -fields {fanout cap slew} > $report
report_checks -path_delay max -corner SS -through [get_pins eco1_*/Y] -group_path_count 3 >> $report
report_checks -path_delay min -corner FF -to [get_pins -of_objects $registers -filter "direction == input"] \
  -group_path_count 3 >> $report
foreach {kind corner} {max SS min FF} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner \
    -to [get_pins -of_objects $registers -filter "direction == input"]] 0]
  puts [format "new logic %s at %s: %.1f ps to %s" $kind $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
