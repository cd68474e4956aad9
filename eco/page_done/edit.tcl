# Release 5.2: release 5.1's change of the RTL made on the released routed database of the level by a functional
# ECO. EVENTS.PAGE_DONE and PAGES_DONE take the gather lanes' page-end pulse (lane 0's register page_done) in place
# of null alignment's page-done register (ev_page_done), which the RTL removes. Both registers are scan flip-flops
# with an inverting output (QN), so every load of the released register's output but the next flip-flop of its scan
# chain moves to the lane register's output, in the same polarity. The released register stays where it is, clocked
# and on its chain, and drives nothing else. The lane register lies 75 to 90 um from those loads, at the head of
# PAGES_DONE's increment: where the moved paths then keep less than 10 ps of setup at SS on the router's
# extraction, the lane register takes the SLVT flavor of its own master, whose pins and outline are the same. No
# other cell is added, removed, resized or moved; the nets whose pins change are routed again, priced by the kit's
# figures as in the route stage.
source flow/libraries.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source flow/groute_layers.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $level_build/flow/reports
file mkdir $reports

# the register that the RTL names, under the name that synthesis gave it (the RTL name, '$' and the kind of flop)
proc find_register {rtl_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "$rtl_name\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers are named $rtl_name in the released layout, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getMTerm] getName] ne "QN"} {
        error "eco: [$inst getName] drives its output on [[$iterm getMTerm] getName], not QN"
      }
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc point {inst} {
  set box [$inst getBBox]
  global dbu
  format "(%.2f, %.2f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

set released [find_register "u_null_align.ev_page_done"]
set lane [find_register "u_lane\\\[0\\\].u_gather.page_done"]
set released_net [output_net $released]
set lane_net [output_net $lane]
puts "eco: released register [$released getName] at [point $released] drives [$released_net getName]"
puts "eco: lane register [$lane getName] at [point $lane] drives [$lane_net getName]"

# the loads that move: every input on the released register's output but a scan input (SI), which is the
# register's successor on its chain
set loads {}
foreach iterm [$released_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "eco: [[$iterm getInst] getName]/SI stays on [$released_net getName], the scan chain"
    continue
  }
  lappend loads $iterm
}
if {![llength $loads]} {
  error "eco: nothing reads [$released_net getName] but its scan chain"
}
set touched [list $released_net $lane_net]
foreach net $touched {
  if {[$net isDoNotTouch]} {
    error "eco: net [$net getName] is dont_touch"
  }
}

global_route -start_incremental
foreach iterm $loads {
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect $lane_net
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] at [point $inst] moves from [$released_net getName] to [$lane_net getName]"
}

# the touched nets lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
global_route -end_incremental
source $level_build/tech/rc_kit.tcl
route_detailed_untimed -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc $reports/eco_drc.rpt
puts "eco: [route_finish] router markers left"
puts "eco: [route_check] wiring faults"
check_placement

# the paths through the moved loads on extracted wires with the kit's via resistances: setup at SS and hold at FF in
# both modes, and the worst of the whole layout
dict for {mode sdc} $block_hold_modes {
  read_sdc -mode $mode $sdc
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $tech_libs($corner) $tech_macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $block_mode
extract_for_timing $tech_platform/rcx_patterns.rules
set moved_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]

proc moved_setup {} {
  global moved_pins
  set paths [find_timing_paths -path_delay max -scene SS -through $moved_pins]
  if {![llength $paths]} {
    error "eco: no timed path runs through the moved loads"
  }
  get_property [lindex $paths 0] slack
}

# the lane register's SLVT flavor where the moved paths keep less than 10 ps of setup at SS
set eco_setup_aim 10
set slack [moved_setup]
puts [format "eco: moved paths' setup at SS %.1f ps" $slack]
set master [[$lane getMaster] getName]
if {$slack < $eco_setup_aim} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    error "eco: the lane register's master $master has no faster flavor"
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    error "eco: no master ${stem}SL"
  }
  replace_cell [get_cells [$lane getName]] [$faster getName]
  puts "eco: [$lane getName] takes [$faster getName] in place of $master"
  puts [format "eco: moved paths' setup at SS %.1f ps after the swap" [moved_setup]]
} else {
  puts "eco: [$lane getName] keeps $master"
}
check_placement

write_db $level_build/flow/final.odb
write_def $level_build/flow/final.def

report_checks -path_delay max -through $moved_pins -group_path_count 3 -fields {fanout cap slew} > $reports/new_logic.rpt
report_checks -path_delay min -through $moved_pins -group_path_count 3 -fields {fanout cap slew} >> $reports/new_logic.rpt
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach {kind label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -scene $name -through $moved_pins]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "eco: moved paths %s %s: %.1f ps to %s" $label $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts [format "eco: layout %s: setup %.1f, hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
