source flow/libraries.tcl
read_db build/flow/groute.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# fill every row before the wires are laid, so that the router sees the fill cells' metal and sign-off finds no gap
filler_placement $tech_fill_cells
global_connect
check_placement

# the block's own preparation, such as keep-outs at macro pins
if {[file exists block/route.tcl]} {
  source block/route.tcl
}

# detailed route on M2 to M7, layers chosen without timing as in the global route, so that the share of each layer
# does not move with the layer RC table (doc/flow.rst). Even without timing the router prices layers and vias by the
# RC in force, so it routes under the kit's figures, and the fitted table comes back for timing.
file mkdir build/flow/reports
source build/tech/rc_kit.tcl
route_detailed_untimed -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc build/flow/reports/route_drc.rpt -verbose 1
source build/tech/rc.tcl
set remaining [route_finish]
puts "route: $remaining router markers left"
route_check

write_db build/flow/route.odb
write_def build/flow/route.def

# timing on extracted wires, at the slow corner for setup and the fast one for hold
extract_for_timing $tech_platform/rcx_patterns.rules
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > build/flow/reports/route_setup.rpt
report_checks -path_delay max -corner SS -group_path_count 200 -format end > build/flow/reports/route_setup_end.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > build/flow/reports/route_hold.rpt
source flow/endpoint_slacks.tcl
write_endpoint_slacks build/flow/reports/route_endpoints.tsv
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
