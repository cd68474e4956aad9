# failing setup paths of one build stage at SS in the functional mode, one line each with its start point, end point,
# slack and the pins that sort it into a path class (scripts/path_classes.py): CLASS_STAGE is placement, clock_tree,
# global_route or signoff; CLASS_DB the stage's database; CLASS_SPEF, for signoff, the sign-off run's SS parasitics;
# CLASS_TSV the output
source flow/libraries.tcl
set_thread_count 4
set stage $::env(CLASS_STAGE)
read_db $::env(CLASS_DB)
if {$stage ne "placement"} {
  set ::clock_tree_built 1
}
set_mode $block_mode
read_sdc $block_sdc
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
switch $stage {
  placement {
    # the clock gates' early clocks under the tree, as placement timed them
    source $level_build/flow/gate_latency.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  clock_tree {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    set_propagated_clock [all_clocks]
    source flow/groute_layers.tcl
    global_route -critical_nets_percentage $groute_critical_nets
    estimate_parasitics -global_routing
  }
  signoff {
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
  }
  default {
    error "path_classes: unknown stage $stage"
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1

# the worst path to each failing endpoint, with the pins it passes: a macro output, a clock gate's enable, a port
set out [open $::env(CLASS_TSV) w]
puts $out "stage\tstartpoint\tendpoint\tslack_ps\tdata_ps\tlevels\tmacro_pins\tstart_clock\tend_clock"
foreach path [find_timing_paths -path_delay max -corner SS -slack_max [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}] -group_path_count 1000000 \
                -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set macro_pins {}
  set levels 0
  set first ""
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] && [get_property $pin direction] eq "output"} {
      lappend macro_pins $name
    }
    if {[get_property $pin direction] eq "output"} {
      incr levels
    }
    if {$first eq ""} { set first [get_property $point arrival] }
    set last [get_property $point arrival]
  }
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%s\t%s\t%s" $stage $start $end [get_property $path slack] \
    [expr {$last - $first}] $levels [join $macro_pins ","] $start_clock $end_clock]
}
close $out
