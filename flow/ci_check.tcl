source flow/libraries.tcl
read_db $level_build/flow/stitch.odb

# constraints that match nothing: every pattern of every query in the SDC is counted as it is read
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {"-quiet" ni $args && [llength $args] && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [::ci_QUERY {*}$options -quiet $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [::ci_QUERY {*}$args]
  }]
}
set mode $::env(CHECK_MODE)
set sdc [expr {$mode eq $block_mode ? $block_sdc : [dict get $block_hold_modes $mode]}]
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::ci_$query $query
}
set failures 0
foreach miss $unmatched {
  puts "ci: FAIL $sdc: constraint matches nothing: $miss"
  incr failures
}

# unconstrained endpoints; a scan input fed only from a scan input port counts as excepted, since the SDC declares
# those ports false in the functional mode, and so does the clock pin of a spare flop, which is tied until an ECO
# uses the flop
source $level_build/tech/rc.tcl
estimate_parasitics -placement
sta::with_output_to_variable setup_report {
  check_setup -verbose
}
set excepted 0
set spare_clocks 0
set heading ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^\s+(\S+)/CLK$} $line -> inst] && [string match ${block_spare_prefix}* $inst] &&
      [string match "*unclocked*" $heading]} {
    incr spare_clocks
    continue
  }
  if {[regexp {^\s+(\S+/SI)$} $line -> endpoint]} {
    set starts [lmap start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] { get_full_name $start }]
    if {[llength $starts] && [lsearch -not -glob $starts ${block_scan_in}*] < 0} {
      incr excepted
      continue
    }
  }
  if {[regexp {^Warning: There (?:are|is) (\d+)} $line -> count] && $count > 0} {
    set heading $line
  } elseif {[regexp {^\s+\S} $line]} {
    puts "ci: FAIL $sdc: unconstrained or unchecked: [string trim $line] ($heading)"
    incr failures
  }
}
puts "ci: $excepted scan inputs fed from $block_scan_in are excepted"
puts "ci: $spare_clocks tied clock pins of spare flops are excepted"

# in the functional mode no input may reach an output through logic alone, save the raw resets through the port
# gates; unconstrained paths count too, so that a false path hides none
if {$mode eq $block_mode} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set reset_paths 0
  set inputs 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    incr inputs
    set paths [find_timing_paths -from $port -to [all_outputs] -unconstrained -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set output [get_full_name [get_property $path endpoint]]
      if {$name in $block_reset_ports} {
        incr reset_paths
      } else {
        puts "ci: FAIL $sdc: input $name reaches output $output through logic"
        incr failures
      }
    }
  }
  puts "ci: $inputs inputs traced to the outputs, $reset_paths reset paths to the port gates allowed"
}

# macros: placed, fixed, inside the core, on the grid, apart, in R0 or MY
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round($tech_grid * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "ci: FAIL macro $name is not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "ci: FAIL macro $name is [$inst getOrient], not R0 or MY"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "ci: FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "ci: FAIL macro $name overlaps $other"
      incr failures
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci: [expr {[llength $boxes] / 2}] macros checked"

# supplies: every supply pin on its net, and both grids whole; cells are not yet legal, so the grid is judged
# as at the floorplan
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$open_supplies < 10} {
        puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "ci: FAIL $open_supplies supply pins are not connected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: FAIL grid $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "ci: $failures failures"
  exit 1
}
puts "ci: $sdc: constraints, endpoints, macros and supplies pass"
