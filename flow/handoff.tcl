source flow/level.tcl
source $level_build/tech/tech.tcl
source $level_block/block.tcl
source tools/router.tcl
set_thread_count 4

# one corner a session: with several loaded, each view takes the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
# the release's views by default; a later release's layout is named by HANDOFF_DB and HANDOFF_DIR
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$level_build/handoff"}]
foreach lib [concat $tech_libs($corner) $tech_macro_libs] {
  read_liberty $lib
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$level_build/flow/final.odb"}]
source $level_build/tech/rc.tcl
extract_for_timing $tech_platform/rcx_patterns.rules

# the views' constraints are the hand-off's without the input drivers, which write_timing_model would count into
# every arc
set constraints [open $out/${block_cell}_$block_mode.sdc]
set text [read $constraints]
close $constraints
set views_sdc [open $out/views/${block_cell}_$block_mode.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $views_sdc $line
  }
}
close $views_sdc
read_sdc $out/views/${block_cell}_$block_mode.sdc
set_propagated_clock [all_clocks]

# the views carry the block's cell name, where it differs from the RTL's top module that the database keeps: the
# design's name is replaced on each line that a pair of expressions (before, after) frames
proc cell_view {path frames} {
  global block_design block_cell
  if {$block_cell eq $block_design} {
    return
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {before after} $frames {
    if {![regsub -line -all "^($before)$block_design\\M($after)" $text "\\1$block_cell\\2" text]} {
      error "handoff: $path has no line $before$block_design$after"
    }
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# parasitics and timing view of this corner
write_spef $out/${block_cell}_$corner.spef
cell_view $out/${block_cell}_$corner.spef {{\*DESIGN "} {"$}}
write_timing_model -library_name ${block_cell}_$corner -cell_name $block_cell $out/${block_cell}_$corner.lib

# abstract and netlist, once
if {$corner eq "TT"} {
  write_abstract_lef $out/$block_cell.lef
  cell_view $out/$block_cell.lef {{MACRO } {$} {\s*FOREIGN } { } {END } {$}}
  set physical [list $tech_tap_cell]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] && [lsearch -exact $physical $name] < 0} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $out/$block_cell.v
  cell_view $out/$block_cell.v {{module } {}}
}
