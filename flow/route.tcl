source flow/libraries.tcl
read_db $level_build/flow/groute.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# fill every row before the wires are laid, so that the router sees the fill cells' metal and sign-off finds no gap
filler_placement $tech_fill_cells
global_connect
check_placement

# the block's own preparation, such as keep-outs at macro pins
if {[file exists $level_block/route.tcl]} {
  source $level_block/route.tcl
}

# each net keeps to the layers of its global route. Left to itself the untimed detailed router lays the long vertical
# runs that the global route put on M7 in the rows and over the macros on M5, and takes M7 for other nets by chance,
# so its M7 length moved by 5.6% against an unchanged global route (r45). Nets whose guides stay below the top layer
# are held below it.
set tech_db [ord::get_db_tech]
set top_level [[$tech_db findLayer $tech_top_signal_layer] getRoutingLevel]
set guided_nets {}
set below_top {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guide_top 0
  foreach guide [$net getGuides] {
    set guide_top [expr {max($guide_top, [[$guide getLayer] getRoutingLevel])}]
  }
  if {$guide_top == 0} {
    continue
  }
  lappend guided_nets [$net getName]
  if {$guide_top < $top_level} {
    lappend below_top [$net getName]
  }
}
set below_range M2-[[$tech_db findRoutingLayer [expr {$top_level - 1}]] getName]
route_keep_layers [get_nets $below_top] $below_range
puts "route: [llength $guided_nets] nets on their guides' layers, [llength $below_top] of them on $below_range"

# detailed route on M2 to M7, without timing, so that the share of each layer does not move with the layer RC table
# (doc/flow.rst). Even without timing the router prices layers and vias by the RC in force, so it routes under the
# kit's figures, and the fitted table comes back for timing.
file mkdir $level_build/flow/reports
source $level_build/tech/rc_kit.tcl
route_detailed_on_guides $guided_nets -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc $level_build/flow/reports/route_drc.rpt -verbose 1
source $level_build/tech/rc.tcl
set remaining [route_finish]
puts "route: $remaining router markers left"
route_check

write_db $level_build/flow/route.odb
write_def $level_build/flow/route.def

# timing on extracted wires, at the slow corner for setup and the fast one for hold
extract_for_timing $tech_platform/rcx_patterns.rules
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > $level_build/flow/reports/route_setup.rpt
report_checks -path_delay max -corner SS -group_path_count 200 -format end > $level_build/flow/reports/route_setup_end.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $level_build/flow/reports/route_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks $level_build/flow/reports/route_endpoints.tsv
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
foreach tag $tech_vt_tags {
  set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag"]]
  puts "vt $tag: $count"
}
