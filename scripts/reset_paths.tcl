source flow/libraries.tcl

# the core reset's port path and its worst recovery paths, from the reset synchronizer's second stage, at one stage:
# the synthesized netlist without wires, placement, clock tree and global route on their estimates, or the routed
# block on sign-off's extraction. The stages before the final layout are read from RESET_STAGE_DIR, which is the
# released layout's folder where the level's layout is a functional ECO on it
set stage $::env(RESET_STAGE)
array set databases {synthesis floorplan placement place clock_tree cts global_route groute extracted final}
if {$stage eq "extracted"} {
  read_db $level_build/flow/final.odb
} else {
  read_db $::env(RESET_STAGE_DIR)/$databases($stage).odb
}
if {$stage in {clock_tree global_route extracted}} {
  set ::clock_tree_built 1
}
read_sdc $block_sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $level_build/tech/rc.tcl
switch $stage {
  placement - clock_tree { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted { read_spef $::env(RESET_SPEF) }
}

set source [get_pins -hier $block_reset_release/CLK]
if {[llength $source] != 1} {
  error "reset paths: [llength $source] second stages of the core reset synchronizer at $stage"
}
set port [find_timing_paths -path_delay max -corner SS -from $source -to [get_ports $block_reset_output]]
if {[llength $port] != 1} {
  error "reset paths: no path to $block_reset_output at $stage"
}
set paths [concat $port [find_timing_paths -path_delay max -corner SS -from $source -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1]]
set out [open $::env(RESET_PATHS) a]
foreach path $paths kind [concat port [lrepeat [expr {[llength $paths] - 1}] recovery]] {
  puts $out [format "%s\t%s\t%s\t%.1f" $stage $kind [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $out
