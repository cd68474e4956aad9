source flow/libraries.tcl
set_thread_count 4
read_db $::env(RC_DB)
set ::clock_tree_built 1
set_mode $block_mode
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source flow/groute_layers.tcl
set out_dir $::env(RC_DIR)
file mkdir $out_dir

# nets that already have wires are left as they are, so the estimates take the global routes saved with them by
# the global-route stage or the ECO's reroute
global_route -critical_nets_percentage $groute_critical_nets

# the estimate's own length on each layer and via count on the via layer above it: one estimate a layer, with unit
# capacitance on that layer, unit resistance on its via layer and nothing elsewhere
set via_layers {}
foreach layer $tech_layers {
  set via_layers [linsert $via_layers end [string map {M V} $layer]]
}
set via_layers [lrange $via_layers 0 end-1]
foreach probe $tech_layers {
  foreach layer $tech_layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $probe ? 1 : 0}]
  }
  foreach via $via_layers {
    set_layer_rc -via $via -resistance [expr {$via eq [string map {M V} $probe] ? 1 : 0}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/groute_$probe.spef
  foreach scene [get_scenes] {
    if {[get_name $scene] ne "SS"} {
      file delete $out_dir/groute_${probe}_[get_name $scene].spef
    }
  }
}
# the placement estimate's own length of each net: unit capacitance on the wire values and nothing on the layers
foreach layer $tech_layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement -spef_file $out_dir/place_length.spef
foreach scene [get_scenes] {
  if {[get_name $scene] ne "SS"} {
    file delete $out_dir/place_length_[get_name $scene].spef
  }
}
source $::env(RC_TCL)
