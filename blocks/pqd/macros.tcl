set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# macros by master, page buffers and dictionary pairs
proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern of $master matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# the plan draws the strip 300 um wide; regions scale with the measured width
set scale [expr {$core_width / 300.0}]
set halo 1.0
set channel 10.0

# page buffers at the west end against the south edge, pin edges facing across one channel
set buffer_width 8.36
set level_x [expr {$core_x + $halo}]
set index_x [expr {$level_x + $buffer_width + $channel}]
place_macro -macro_name [[macros_of $block fakeregfile_128x64 *u_level_buf*] getName] \
  -location [list $level_x $core_y] -orientation MY
place_macro -macro_name [[macros_of $block fakeregfile_128x64 *u_index_buf*] getName] \
  -location [list $index_x $core_y] -orientation R0

# dictionary pairs from 80 um (scaled) eastwards, lane 0 westmost, 2 um between pairs
set dictionary_width 16.72
set pair_pitch [expr {2 * $dictionary_width + $channel + 2 * $halo}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_lane\\?\[(\d+)\\?\].*u_dict_(lo|hi)} [$inst getName] -> lane half]} {
    error "macros: [$inst getName] belongs to no lane"
  }
  dict set lanes $lane $half $inst
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set west_x [expr {$core_x + 80.0 * $scale + $lane * $pair_pitch}]
  set east_x [expr {$west_x + $dictionary_width + $channel}]
  place_macro -macro_name [[dict get $lanes $lane lo] getName] -location [list $west_x $core_y] -orientation MY
  place_macro -macro_name [[dict get $lanes $lane hi] getName] -location [list $east_x $core_y] -orientation R0
}
set lane [dict size $lanes]
puts "macros: [expr {$lane * 2 + 2}] placed, $lane lanes, pair pitch $pair_pitch um"
