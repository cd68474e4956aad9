# placement
proc place_timing_driven {density seed} {
  global_placement -timing_driven -density $density -random_seed $seed
}

# clock tree
# the sink slew limit makes the tree builder buffer below a clock gate whose registers lie far apart
proc clock_tree_build {buffers root_buffer max_skew max_slew max_sink_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew \
    -max_sink_slew $max_sink_slew
}

proc clock_tree_balance {max_skew max_slew} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# repair
# the repairs that follow close every end that can meet, where some cannot
proc repair_close_reachable {} {
  set_opt_config -close_reachable 1
}

# hold repair that pads only the ends that miss the margin; by default the repair also keeps slack in hand at ends
# that already meet it, which at global route put 606 buffers on paths above the margin (r37)
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# setup repair of a routed design that sizes, swaps and buffers cells where they stand, a few at a time and each
# timed, without moving other cells, taking out buffers or touching the clock tree
proc repair_setup_in_place {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_last_gasp -skip_gate_cloning \
    -skip_buffer_removal
}

# setup and limits on the routed design, rerouted and extracted again after each round; hold is left to the caller
proc repair_routed_setup {setup_margin rules bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold -all_gains -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# routing
# detailed route that picks layers without timing, so that its split between layers does not follow the layer RC
# table in use; OpenROAD's options pass through
proc route_detailed_untimed {args} {
  detailed_route {*}$args -no_timing
}

# detailed route without timing in which the nets given are routed first and keep to their guides' layers
proc route_detailed_on_guides {nets args} {
  detailed_route {*}$args -first_nets $nets -no_timing
}

# a range of routing layers for the nets given, which both routers and the repairs keep to where they can
proc route_keep_layers {nets range} {
  set_net_routing -layers $range $nets
}

# the markers left after detailed routing are mended; returns the count that remains
proc route_finish {} {
  finish_route
}

# opens, dead ends and rings by metal alone; returns the fault count
proc route_check {} {
  check_wiring
}

# extraction
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
