source flow/libraries.tcl
read_db build/flow/groute.odb
set ::clock_tree_built 1
read_sdc constraints/pqd_func.sdc
set_propagated_clock [all_clocks]
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# fill every row before the wires are laid, so that the router sees the fill cells' metal and sign-off finds no gap
filler_placement $tech_fill_cells
global_connect
check_placement

# the page buffers' M4 pins stand 24 nm from the ends of their M4 supply pins, and a via dropped from an M5 track
# onto such a pin breaks the spacing to them (420 markers on the mirrored buffer); M5 is kept off the pin column, so
# that the router enters these pins along M4
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_column [expr {int(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge_x [$box xMax]
    set from_x [expr {$edge_x - $pin_column}]
  } else {
    set from_x [$box xMin]
    set edge_x [expr {$from_x + $pin_column}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $from_x [$box yMin] $edge_x [$box yMax]
}

# detailed route on M2 to M7
file mkdir build/flow/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc build/flow/reports/route_drc.rpt -verbose 1
set remaining [finish_route]
puts "route: $remaining router markers left"
check_wiring

write_db build/flow/route.odb
write_def build/flow/route.def

# timing on extracted wires, at the slow corner for setup and the fast one for hold
extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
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
