# the worst hold check from each input port over every mode and corner, with the hold buffers on its path and their
# delay in that scene: PORT_HOLD_DB the database, PORT_HOLD_SPEF_DIR (optional) a sign-off run's parasitics folder, else placement estimates;
# PORT_HOLD_TSV the output
source flow/libraries.tcl
set_thread_count 4
read_db $::env(PORT_HOLD_DB)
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
source $level_build/tech/rc.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(PORT_HOLD_SPEF_DIR)]} {
  foreach corner $tech_corners {
    read_spef -corner $corner $::env(PORT_HOLD_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set out [open $::env(PORT_HOLD_TSV) w]
puts $out "port\thold_buffers\tbuffer_delay_ps\tworst_hold_ps\tworst_scene\tworst_endpoint"
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $block_clocks} continue

  # the worst hold check from the port over every mode and corner, and the hold buffers on the path to it
  set worst ""
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay min -from $port -scene [get_name $scene]] {
      if {$worst eq "" || [get_property $path slack] < [get_property [lindex $worst 0] slack]} {
        set worst [list $path [get_name $scene]]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [format "%s\t0\t0.0\tNaN\t-\t-" $name]
    continue
  }
  lassign $worst path scene
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [regexp {^hold\d+$} [get_name [get_cells -of_objects $pin]]]} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%s\t%s" $name $count $delay [get_property $path slack] $scene \
    [get_full_name [get_property $path endpoint]]]
}
close $out
