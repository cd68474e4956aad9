source flow/libraries.tcl
read_db build/eco2/flow/final.odb
set ::clock_tree_built 1
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode
source build/tech/rc.tcl
extract_for_timing $tech_platform/rcx_patterns.rules

# the worst paths through the gates of the change, setup at SS and hold at FF, and the worst of the whole layout
set new_nets [get_nets eco2_*]
set report build/eco2/flow/reports/new_logic.rpt
report_checks -path_delay max -corner SS -through $new_nets -group_path_count 3 -fields {fanout cap slew} > $report
report_checks -path_delay min -corner FF -through $new_nets -group_path_count 3 -fields {fanout cap slew} >> $report
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach {kind label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -scene $name -through $new_nets]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "new logic %s %s: %.1f ps to %s" $label $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts [format "layout %s: setup %.1f, hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
