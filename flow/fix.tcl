# timing ECO on the routed database, timed on sign-off's own extraction of it: the ECO stage's layout is extracted
# by sign-off (its SPEF of each corner, in FIX_SPEF_DIR), every setup miss of the functional mode at SS and every
# hold miss of either mode at FF that those parasitics show is mended with a margin, and only the nets that the
# edits touch are routed again. The ECO stage times the routed wires on the layer RC table's via resistances, which
# were fitted to the estimates, so it can read a path several ps better than sign-off does (r64).
source flow/libraries.tcl
source flow/stage_margin.tcl
read_db $level_build/flow/eco.odb
set ::clock_tree_built 1
set spef_dir $::env(FIX_SPEF_DIR)

# aims past zero, as the ECO stage does: nets that an edit touches are timed on the estimate until they are
# extracted again, and sign-off's extraction of them can differ by a few ps
set fix_setup_margin 3
set fix_hold_margin 3

# the functional mode times the corners' own scenes, which read each corner's SPEF; the further modes' scenes name
# the same files
foreach corner $tech_corners {
  set spef $spef_dir/$corner.spef
  if {![file exists $spef]} {
    error "fix: sign-off's extraction $spef is missing"
  }
  read_spef -corner $corner $spef
  read_spef -name spef_$corner $spef
}
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs] -spef spef_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode

proc report_slacks {when} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "fix: %s, %s: setup %.1f ps, hold %.1f ps" $when $name [worst_slack -max -scene $name] \
      [worst_slack -min -scene $name]]
  }
}

report_slacks "on sign-off's extraction"
set setup_slack [worst_slack -max -scene SS]
set hold_slack [worst_slack -min]
# an open build makes no setup repair after its stage, as in the ECO stage
set mend_setup [expr {$setup_slack < $fix_setup_margin && ![setup_repair_open route]}]
set mend_hold [expr {$hold_slack < $fix_hold_margin}]
if {!$mend_setup && !$mend_hold} {
  puts "fix: nothing to mend, no edits"
  write_db $level_build/flow/fix.odb
  exit
}

# the cells as they stand, so that only new and resized cells move when the edits are legalized
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -critical_nets_percentage 0
# cells are sized, swapped or buffered where they stand; the clock tree and the other cells stay
if {$mend_setup} {
  set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]
  set_mode $block_mode
  repair_setup_in_place $fix_setup_margin
  puts [format "fix: functional setup %.1f ps after repair" [worst_slack -max -scene SS]]
}
if {[worst_slack -min] < $fix_hold_margin} {
  set_dont_use [split [string trim [read [open $level_build/tech/cells/hold.dont_use]]] "\n"]
  repair_hold $fix_hold_margin {*}[hold_repair_options]
  puts [format "fix: hold %.1f ps after repair" [worst_slack -min]]
}
set locked {}
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr edited
  }
}
puts "fix: $edited cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
# priced by the kit's figures, as in the route stage
source $level_build/tech/rc_kit.tcl
route_detailed_untimed -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc $level_build/flow/reports/fix_drc.rpt
filler_placement $tech_fill_cells
global_connect
check_placement
puts "fix: [route_finish] router markers left"
route_check
report_slacks "after the edits, untouched nets on sign-off's extraction"

write_db $level_build/flow/fix.odb
write_def $level_build/flow/fix.def
write_db $level_build/flow/final.odb
write_def $level_build/flow/final.def
report_design_area
