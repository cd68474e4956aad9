source flow/libraries.tcl
source flow/stage_margin.tcl
read_db build/flow/place.odb
set_mode $block_mode
read_sdc $block_sdc
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set_wire_rc -clock -layer M5
set_dont_use [split [string trim [read [open build/tech/cells/repair.dont_use]]] "\n"]
estimate_parasitics -placement

# a buffer at each port that switches, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macro clock pins come off the clock before the tree is built, since the tree builder would put them on a macro
# tree of their own, clocked well ahead of the registers that feed them
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# register trees, low-Vt buffers only
set clock_buffers [split [string trim [exec grep -v {^#} build/tech/cells/clock.txt]] "\n"]
clock_tree_build $clock_buffers BUFx16f_ASAP7_75t_L 30 50

# nets of the core tree that clock registers and are reached through buffers alone, not through clock gates
proc ungated_leaves {block port} {
  set leaves {}
  set visit [list [[$block findBTerm $port] getNet]]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend visit [$out getNet]
          }
        }
      } elseif {[string match {[SD]DF*} $name]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# each macro gets a buffer of its own beside its clock pins, as a sibling of the leaf buffer whose registers lie
# nearest, so that it is clocked with the registers of its channel; a macro clock pin loads as much as fifty flops,
# which on a shared leaf slowed the edge to over 100 ps
set leaves [ungated_leaves $block $block_macro_clock]
puts "cts: [llength $leaves] ungated leaf nets on $block_macro_clock"
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach sink [$net getITerms] {
      if {![string match {[SD]DF*} [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  foreach iterm $iterms {
    $iterm connect $parent
  }
  set load_pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $load_pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock]
  puts [format "cts: %s clocked beside %s, %.1f um from its nearest register" [$inst getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
clock_tree_balance 30 50

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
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
repair_close_reachable
repair_timing -setup -setup_margin [stage_margin clock_tree]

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
set_dont_use [split [string trim [read [open build/tech/cells/hold.dont_use]]] "\n"]
unset_case_analysis [get_ports $block_scan_enable]
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
set_case_analysis 0 [get_ports $block_scan_enable]
set_dont_use [split [string trim [read [open build/tech/cells/repair.dont_use]]] "\n"]

# legal rows
detailed_placement
check_placement
global_connect

write_db build/flow/cts.odb
write_def build/flow/cts.def

# reports at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
file mkdir build/flow/reports
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > build/flow/reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > build/flow/reports/cts_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks build/flow/reports/cts_endpoints.tsv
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
