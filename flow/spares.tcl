source flow/libraries.tcl
read_db $level_build/flow/scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster contents, in the order they stand in the row
set masters {}
set cluster_width 0
foreach name $block_spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend masters $master
  incr cluster_width [$master getWidth]
}
set tie_low [lindex $tech_tie_low 0]
if {$tie_low ni $block_spare_cells} {
  error "spares: the cluster has no $tie_low to tie its inputs"
}

# free spans of each row, between the taps and end caps already fixed there and clear of macros and placement
# blockages; the rows themselves stop at the macros' halos
set spans {}
set blocked {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox]
  } elseif {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [[$row getSite] getWidth]
  set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  set taken [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
  foreach box $keep_outs {
    if {[$box yMin] < $y + $row_height && $y < [$box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  foreach interval [concat $taken [list [list $end $end]]] {
    lassign $interval from to
    if {$from > $x} {
      lappend spans [list $y $x [expr {min($from, $end)}] [$row getOrient] $site [lindex [$row getOrigin] 0]]
    }
    set x [expr {max($x, $to)}]
  }
}

# tiles no larger than the reach on either side, across the whole core
set reach [expr {round($block_spare_reach * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $reach))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $reach))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $tile_rows}]
puts [format "spares: %d x %d tiles of %.2f x %.2f um, clusters %.2f um wide" $columns $tile_rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$cluster_width / double($dbu)}]]

# each tile's cluster goes to the free span nearest its centre, on the site grid; a tile whose nearest room lies
# outside it, over a macro, gets none, since its neighbours reach its rows
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {[$core yMin] + ($tile_row + 0.5) * $pitch_y}]
    set best {}
    set best_distance Inf
    foreach span $spans {
      lassign $span y from to orient site origin
      if {$to - $from < $cluster_width} {
        continue
      }
      set x [expr {min(max($centre_x - $cluster_width / 2.0, $from), $to - $cluster_width)}]
      set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
      if {$x + $cluster_width > $to} {
        set x [expr {$x - $site}]
      }
      set distance [expr {hypot($x + $cluster_width / 2.0 - $centre_x, $y + $row_height / 2.0 - $centre_y)}]
      if {$distance < $best_distance} {
        set best [list $x $y $orient]
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best x y
    set middle_x [expr {$x + $cluster_width / 2.0}]
    set middle_y [expr {$y + $row_height / 2.0}]
    if {abs($middle_x - $centre_x) > $pitch_x / 2 || abs($middle_y - $centre_y) > $pitch_y / 2} {
      continue
    }
    lappend clusters [list $column $tile_row {*}$best]

    # the span is taken
    set spans [lmap span $spans {
      lassign $span span_y from to
      if {$span_y == $y && $from <= $x && $x < $to} {
        lreplace $span 1 2 [expr {$x + $cluster_width}] $to
      } else {
        set span
      }
    }]
  }
}

# cells made, placed, fixed and tied; every input goes to the cluster's tie-low cell, the flop's clock among them,
# so that the flop is never clocked and joins no chain. The flop gets no dont_touch, since a dont_touch flop stops
# the clock tree builder; no repair reaches it, as it has no clock and drives nothing.
set count 0
foreach cluster $clusters {
  lassign $cluster column tile_row x y orient
  set stem ${block_spare_prefix}${column}_${tile_row}
  set cells {}
  foreach master $masters {
    set name ${stem}_[regsub {_ASAP7_75t_\w+$} [$master getName] {}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    dict set cells [$master getName] $inst
    incr count
  }
  set low [odb::dbNet_create $block ${stem}_low]
  [[dict get $cells $tie_low] findITerm [lindex $tech_tie_low 1]] connect $low
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
puts "spares: [llength $clusters] clusters, $count cells"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# every point of the rows, sampled every half micron, within the reach of each cell of a cluster, measured to the
# centres of its end cells; clusters further off in y than the reach cannot serve a row and are not tried
set half [expr {$dbu / 2}]
set first_half [expr {[[lindex $masters 0] getWidth] / 2.0}]
set last_half [expr {[[lindex $masters end] getWidth] / 2.0}]
set farthest 0.0
set where {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set point_y [expr {$row_y + $row_height / 2.0}]
  set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
  set near {}
  foreach cluster $clusters {
    lassign $cluster - - x y
    set offset [expr {$y + $row_height / 2.0 - $point_y}]
    if {abs($offset) <= $reach} {
      lappend near [list [expr {$x + $first_half}] [expr {$x + $cluster_width - $last_half}] $offset]
    }
  }
  for {set point_x $row_x} {$point_x <= $row_end} {incr point_x $half} {
    set nearest Inf
    foreach cluster $near {
      lassign $cluster first last offset
      set nearest [expr {min($nearest, hypot(max($point_x - $first, $last - $point_x), $offset))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set where [list $point_x $point_y]
    }
  }
}
puts [format "spares: farthest row point %.1f um from the cells of a cluster, at (%.1f, %.1f)" [expr {$farthest / $dbu}] \
  [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
if {$farthest > $reach} {
  error "spares: a row point lies beyond the $block_spare_reach um reach"
}

write_db $level_build/flow/spares.odb
write_def $level_build/flow/spares.def
