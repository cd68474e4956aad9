source flow/level.tcl
source $level_build/tech/tech.tcl
read_db $::env(NETS_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out_dir $::env(NETS_DIR)
file mkdir $out_dir

# macros and rows, in microns
set out [open $out_dir/macros.tsv w]
puts $out "name\tmaster\txl\tyl\txh\tyh"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
close $out
set core [$block getCoreArea]
set out [open $out_dir/core.tsv w]
puts $out "xl\tyl\txh\tyh"
puts $out [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
close $out

# each net's kind, pins and guides
set out [open $out_dir/nets.tsv w]
puts $out "net\ttype\tpins\tmacro_pins\tunit"
set guides [open $out_dir/guides.tsv w]
puts $guides "net\tlayer\txl\tyl\txh\tyh"
set routed {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set pins 0
  set macro_pins 0
  set unit -
  foreach iterm [$net getITerms] {
    incr pins
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr macro_pins
    }
    # the unit of the first register or cell that keeps its RTL name
    if {$unit eq "-" && [regexp {^(u_[^.]+)\.} [$inst getName] -> name]} {
      set unit $name
    }
  }
  incr pins [llength [$net getBTerms]]
  if {$unit eq "-" && [llength [$net getBTerms]] > 0} {
    set unit port
  }
  puts $out "[$net getName]\t$type\t$pins\t$macro_pins\t$unit"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$net getName] [[$guide getLayer] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  lappend routed [$net getName]
}
close $out
close $guides

# lengths by layer of both routes, as the layer ratio check measures them
report_wire_length -net $routed -global_route -detailed_route -verbose -file $out_dir/lengths.csv
