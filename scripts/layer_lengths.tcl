source flow/level.tcl
source $level_build/tech/tech.tcl
read_db $::env(LENGTHS_DB)

# the signal layers between the ends of the range
lassign [split $tech_signal_layers -] bottom top
set layers [lrange $tech_layers [lsearch -exact $tech_layers $bottom] [lsearch -exact $tech_layers $top]]
if {[llength $layers] < 2} {
  error "no signal layers in '$tech_signal_layers'"
}

# the saved global routes, which the estimates use, and the drawn wires, by layer
foreach kind {global detailed} {
  sta::redirect_string_begin
  report_wire_length -summary -${kind}_route
  set report($kind) [sta::redirect_string_end]
  foreach layer $layers {
    if {![regexp -line "^$layer\\s+(\[0-9.\]+)um\\s" $report($kind) -> length($kind,$layer)]} {
      error "no $kind route length on $layer in:\n$report($kind)"
    }
  }
}

set lines {}
foreach layer $layers {
  if {$length(detailed,$layer) <= 0} {
    error "no detailed wire on $layer"
  }
  lappend lines [format "%s\t%.1f\t%.1f\t%.3f" $layer $length(global,$layer) $length(detailed,$layer) \
    [expr {$length(global,$layer) / $length(detailed,$layer)}]]
}
set out [open $::env(LENGTHS_TSV) w]
puts $out [join [concat [list "layer\tglobal_um\tdetailed_um\tratio"] $lines] "\n"]
close $out
puts [join $lines "\n"]
