source flow/libraries.tcl
read_db build/flow/groute.odb

# the router's own command and option, called straight
detailed_route -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc build/flow/reports/route_drc.rpt -verbose 1
puts "route: [finish_route] router markers left"
extract_parasitics -for_timing \
  -ext_model_file $tech_platform/rcx_patterns.rules
