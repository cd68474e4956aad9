source flow/libraries.tcl
source flow/stage_margin.tcl
read_db $level_build/flow/route.odb
set ::clock_tree_built 1
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source flow/groute_layers.tcl
set rules $tech_platform/rcx_patterns.rules
set edited 0

proc limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# setup and the limits on extracted wires, in the functional mode alone, so that the repair spends nothing on shift
# paths that the constraints leave no time
extract_for_timing $rules
set setup_slack [worst_slack -max]
puts [format "eco: functional setup %.1f ps, %d slew, load or fanout misses" $setup_slack [limit_misses]]
if {![setup_repair_open route] && ($setup_slack < 0 || [limit_misses] > 0)} {
  remove_fillers
  set edited 1
  set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]

  # the wires are final, so the stage margins' allowance for wires to come does not apply here
  set eco_setup_margin 2
  repair_routed_setup $eco_setup_margin $rules M2 $tech_top_signal_layer
  puts [format "eco: functional setup %.1f ps after repair" [worst_slack -max]]
}

# hold in every mode
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode

# extracted again, so that the further modes' scenes are timed on the routed wires as well. A block may repair hold
# on the kit's via resistances, which sign-off's extraction uses, in place of the table's
if {$block_eco_hold_rc eq "kit"} {
  source $level_build/tech/rc_kit.tcl
} elseif {$block_eco_hold_rc ne "table"} {
  error "eco: block_eco_hold_rc is '$block_eco_hold_rc', not table or kit"
}
extract_for_timing $rules
set hold_slack [worst_slack -min]
puts [format "eco: hold %.1f ps in both modes" $hold_slack]

# this extraction read hold 2.9 ps more hopeful than sign-off's at a macro's data input (r39), so the repair aims
# past zero by more than that
set eco_hold_margin 5
if {$hold_slack < $eco_hold_margin} {
  if {!$edited} {
    remove_fillers
    set edited 1
  }
  global_route -start_incremental -critical_nets_percentage $groute_critical_nets
  set_dont_use [split [string trim [read [open $level_build/tech/cells/hold.dont_use]]] "\n"]
  repair_hold $eco_hold_margin {*}[hold_repair_options]
  detailed_placement
  global_route -end_incremental
  # priced by the kit's figures, as in the route stage
  source $level_build/tech/rc_kit.tcl
  route_detailed_untimed -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
    -output_drc $level_build/flow/reports/eco_drc.rpt
  source $level_build/tech/rc.tcl
}
if {$block_eco_hold_rc eq "kit"} {
  source $level_build/tech/rc.tcl
}

# the fill goes back in, and the routes are checked once more
if {$edited} {
  filler_placement $tech_fill_cells
  global_connect
  check_placement
  puts "eco: [route_finish] router markers left"
  extract_for_timing $rules
} else {
  puts "eco: nothing fails, no edits"
}
route_check

write_db $level_build/flow/eco.odb
write_def $level_build/flow/eco.def
write_db $level_build/flow/final.odb
write_def $level_build/flow/final.def

# timing on extracted wires
extract_for_timing $rules
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > $level_build/flow/reports/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $level_build/flow/reports/eco_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks $level_build/flow/reports/final_endpoints.tsv
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "slack %s: setup %.1f, hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_design_area
