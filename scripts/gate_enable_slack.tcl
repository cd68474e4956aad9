source flow/libraries.tcl
read_db $::env(GATE_DB)
set_mode $block_mode
read_sdc $block_sdc
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set_wire_rc -clock -layer M5
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]

# before the tree: the gates at the trial tree's sizes, with their early clocks, as placement takes them
set block [ord::get_db_block]
foreach line [lrange [split [string trim [read [open $::env(GATE_TABLE)]]] "\n"] 1 end] {
  lassign [split $line "\t"] gate clock early master tree_master
  if {$tree_master ne [[[$block findInst $gate] getMaster] getName]} {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $tree_master]
  }
}
set gates [get_cells -filter "ref_name =~ ICG*"]
estimate_parasitics -placement
source $::env(GATE_LATENCY)
set before {}
foreach gate $gates {
  dict set before [get_full_name $gate] [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]
}

# after the tree, as the clock-tree stage builds it on this placement
unset_clock_latency [get_pins -of_objects $gates -filter "lib_pin_name =~ *CLK"]
source flow/clock_tree.tcl
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out [open $::env(GATE_OUT) w]
puts $out "gate\tbefore_ps\tafter_ps"
foreach gate $gates {
  set name [get_full_name $gate]
  puts $out [format "%s\t%.1f\t%.1f" $name [dict get $before $name] \
    [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]]
}
close $out
