set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle_x [expr {($core_x + $core_right) / 2}]
set middle_y [expr {($core_y + $core_top) / 2}]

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

# the macros' pins lie on M4 along one edge; a macro's y origin on the M4 pitch puts every pin on a track
proc on_m4_pitch {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

# page buffers at the north end, in the middle of the edge under the input pins, pin edges facing across one channel
set buffer_width 8.36
set buffer_height 33.6
set channel 10.0
set level_x [expr {$middle_x - $channel / 2 - $buffer_width}]
set index_x [expr {$middle_x + $channel / 2}]
set buffer_y [expr {$core_top - $buffer_height}]
place_macro -macro_name [[macros_of $block fakeregfile_128x64 *u_level_buf*] getName] \
  -location [list $level_x $buffer_y] -orientation MY
place_macro -macro_name [[macros_of $block fakeregfile_128x64 *u_index_buf*] getName] \
  -location [list $index_x $buffer_y] -orientation R0

# dictionary macros in two columns against the west and east edges, pin edges facing the core. Each lane's two
# macros stand together, lo above hi, and the column's two lanes meet at mid-height, where the core clock enters
# from the west. The broadcast slices run lane 0 to 3, so the lanes go down the west column and up the east one.
set dictionary_width 16.72
set dictionary_height 42.0
set gap 2.016
set column_height [expr {4 * $dictionary_height + 3 * $gap}]
set column_y [on_m4_pitch [expr {$middle_y - $column_height / 2}]]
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
if {[dict size $lanes] != 4} {
  error "macros: [dict size $lanes] lanes, the columns are drawn for 4"
}

# lane: column, and its pair's place counted from the south
set places {0 {west 1} 1 {west 0} 2 {east 0} 3 {east 1}}
foreach lane [lsort -integer [dict keys $lanes]] {
  lassign [dict get $places $lane] side pair
  if {$side eq "west"} {
    set x $core_x
    set orientation MY
  } else {
    set x [expr {$core_right - $dictionary_width}]
    set orientation R0
  }
  set hi_y [expr {$column_y + 2 * $pair * ($dictionary_height + $gap)}]
  set lo_y [expr {$hi_y + $dictionary_height + $gap}]
  place_macro -macro_name [[dict get $lanes $lane hi] getName] -location [list $x $hi_y] -orientation $orientation
  place_macro -macro_name [[dict get $lanes $lane lo] getName] -location [list $x $lo_y] -orientation $orientation
}
puts [format "macros: 10 placed, dictionary columns from %.3f to %.3f um, lanes meeting at %.3f um" $column_y \
  [expr {$column_y + $column_height}] [expr {$column_y + 2 * ($dictionary_height + $gap) - $gap / 2}]]
