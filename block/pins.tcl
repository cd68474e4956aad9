set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc ports {pattern} {
  set names [lmap term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { $term getName } else { continue }
  }]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# input stream west, output stream east
set_io_pin_constraint -pin_names [ports s_axis_*] -region left:*
set_io_pin_constraint -pin_names [ports m_axis_*] -region right:*

# control and test at the west end of the north edge
set west_end [expr {min(60.0, $die_width / 5.0)}]
set_io_pin_constraint -pin_names [concat [ports apb_*] [ports scan_*]] -region top:0-$west_end

# core clock and reset mid-north
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [concat [ports core_clk] [ports core_rst_n]] \
  -region top:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]

# nothing on the south edge, which faces the flash sequencer
place_pins -hor_layers M4 -ver_layers M5 -exclude bottom:* -corner_avoidance 2.0
