source flow/libraries.tcl
read_db $::env(HOLD_DB)

# hold buffers in series in front of each endpoint given, counted back from its data pin
set endpoints [open $::env(HOLD_ENDPOINTS)]
gets $endpoints header
set out [open $::env(HOLD_TSV) w]
puts $out "endpoint\thold_buffers"
while {[gets $endpoints line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [get_ports $name]
  }
  if {$pin eq ""} {
    error "hold_chain: no pin or port $name"
  }
  set buffers 0
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^hold\d+$} [get_full_name $cell]]} {
      break
    }
    incr buffers
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  puts $out "$name\t$buffers"
}
close $out
close $endpoints
