source flow/level.tcl
source $level_build/tech/tech.tcl
source $level_block/block.tcl
set corner $::env(READ_CORNER)
set handoff $level_build/handoff
file mkdir $handoff/read

# a top of one instance, each port of the block wired to a top port of its own name
set netlist [open $handoff/$block_cell.v]
set declarations {}
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
    lappend declarations "  $direction $range$port;"
    lappend ports $port
  } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
set top_name ${block_cell}_top
set top_file $handoff/read/top_$corner.v
set top [open $top_file w]
puts $top "module $top_name ([join $ports {, }]);"
puts $top [join $declarations "\n"]
puts $top "  $block_cell u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $top "endmodule"
close $top

# the block by its abstract and its view of this corner alone
read_lef $tech_lef
read_lef $handoff/$block_cell.lef
read_liberty $handoff/${block_cell}_$corner.lib
read_verilog $top_file
link_design $top_name

# the abstract's signal pins against the view's
set master [[ord::get_db] findMaster $block_cell]
set abstract_pins [lsort [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  $mterm getName
}]]
set view_pins [lsort [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]]
set apart [concat [lmap pin $abstract_pins { if {$pin in $view_pins} { continue } ; set pin }] \
  [lmap pin $view_pins { if {$pin in $abstract_pins} { continue } ; set pin }]]
puts "read: $block_cell cell at $corner: [llength $abstract_pins] pins in the abstract, [llength $view_pins] in the view,\
  [llength $apart] in one only"
if {[llength $apart]} {
  puts "read: pins in one only: [lrange $apart 0 19]"
}

# arcs and checks of the view
set roles {}
foreach arc_set [[get_lib_cells */$block_cell] timing_arc_sets] {
  dict incr roles [$arc_set role]
}
puts "read: $block_cell cell at $corner: arcs [join [lmap {role count} $roles { string cat "$role $count" }] {, }]"

# the block's clocks at the top (with the core period they are written with), each asynchronous to the others, with every port at the clock edge
set constraints [open $handoff/${block_cell}_$block_mode.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[string match create_clock* $line] || [string match "set core_period *" $line]} {
    eval $line
  }
}
close $constraints
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group [get_name $clock] }]]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} { continue } ; set port }]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
sta::with_output_to_variable setup { report_worst_slack -max -digits 1 }
sta::with_output_to_variable hold { report_worst_slack -min -digits 1 }
regexp {worst slack max (\S+)} $setup -> setup_slack
regexp {worst slack min (\S+)} $hold -> hold_slack
puts "read: $block_cell cell at $corner, ports at the clock edge: setup $setup_slack ps, hold $hold_slack ps"
if {[llength $apart]} {
  exit 1
}
