source flow/libraries.tcl
read_db build/flow/final.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source flow/groute_layers.tcl
source build/eco2/terms.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir build/eco2/flow/reports

# the change: spare gates by the master's name, each input on a term of the released netlist or on another gate's
# output. ID bit 0 is read data bit 0 ORed with the ID address. STATUS bit 2 is read data bit 2 ORed with the header
# wait at the STATUS address, where the wait is a valid head at a section start without a discard, both kind bits
# low and BITMAP_READY low. An AO22 with both inputs of a pair on one net ORs two 2-input ANDs, and an OAI22 so
# wired is a NAND2. The ID bit's gate is chosen first: with the status bit's AO22 chosen first, both AO22 came from
# the clusters beside the register block and left its northern rows without a free AO22 within the reach.
set gates {
  read_0      AO22x1  {A1 read_data_0 A2 read_data_0 B1 address_low_zero B2 address_high_zero}
  wait_n      NAND2x1 {A head_start_user_low_1 B head_user_low_0}
  status_n    OAI22x1 {A1 bitmap_ready_low A2 bitmap_ready_low B1 address_status B2 address_status}
  wait_status NOR2x1  {A wait_n B status_n}
  read_2      AO22x1  {A1 read_data_2 A2 read_data_2 B1 wait_status B2 wait_status}
}

# each gate's output takes over every load of the read data bit that it replaces
set replaces {read_2 read_data_2 read_0 read_data_0}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: the release has no net $name"
  }
  return $net
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

# the free spares: a spare is free while its output drives nothing
set free {}
foreach inst [$block getInsts] {
  if {![string match "${block_spare_prefix}*" [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    lappend free $inst
  }
}
puts "eco: [llength $free] free spares"

# each gate takes the free spare of its master nearest the drivers of its input nets, the other gates that it joins
# and, for the last gate of a bit, the loads that it takes over; a second pass chooses again with every other gate
# placed. A term carried by several nets joins the one nearest the spare.
proc anchors_of {gate} {
  global gates chosen eco_terms replaces
  set anchors {}
  foreach {other master pins} $gates {
    if {$other eq $gate} {
      foreach source [lsort -unique [dict values $pins]] {
        if {[dict exists $chosen $source]} {
          lappend anchors [list [center [dict get $chosen $source]]]
        } elseif {[dict exists $eco_terms $source]} {
          set points {}
          foreach name [dict get $eco_terms $source] {
            lappend points [driver_point [find_net $name]]
          }
          lappend anchors $points
        }
      }
    } elseif {$gate in [dict values $pins] && [dict exists $chosen $other]} {
      lappend anchors [list [center [dict get $chosen $other]]]
    }
  }
  if {[dict exists $replaces $gate]} {
    foreach point [load_points [find_net [lindex [dict get $eco_terms [dict get $replaces $gate]] 0]]] {
      lappend anchors [list $point]
    }
  }
  return $anchors
}

proc cost_at {gate inst} {
  set here [center $inst]
  set cost 0
  foreach points [anchors_of $gate] {
    set nearest inf
    foreach point $points {
      set nearest [expr {min($nearest, [distance $here $point])}]
    }
    set cost [expr {$cost + $nearest}]
  }
  return $cost
}

proc choose {gate master} {
  global free chosen
  set best ""
  set best_cost inf
  foreach inst $free {
    if {[string match "${master}_*" [[$inst getMaster] getName]]} {
      set cost [cost_at $gate $inst]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free $master spare is left"
  }
  dict set chosen $gate $best
  set free [lsearch -all -inline -not -exact $free $best]
}

set chosen {}
foreach pass {1 2} {
  foreach {gate master pins} $gates {
    if {[dict exists $chosen $gate]} {
      lappend free [dict get $chosen $gate]
      dict unset chosen $gate
    }
    choose $gate $master
  }
}
foreach {gate master pins} $gates {
  set inst [dict get $chosen $gate]
  lassign [center $inst] x y
  puts [format "eco: %s takes %s at (%.2f, %.2f), %.1f um from what it joins" $gate [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([cost_at $gate $inst]) / $dbu}]]
}

# the nets whose pins change are routed again; spares and their tie nets are dont_touch, so that no repair reaches
# them, and are so again after the change
set touched {}
proc connect_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  dict set touched [$net getName] $net
}

global_route -start_incremental

# outputs first, on nets named after the gates, then the inputs from the tie-low net to their terms
set term_nets {}
foreach {gate master pins} $gates {
  set inst [dict get $chosen $gate]
  set output [odb::dbNet_create $block eco2_$gate]
  connect_pin $inst Y $output
  dict set term_nets $gate $output
}
foreach {gate master pins} $gates {
  set inst [dict get $chosen $gate]
  set here [center $inst]
  foreach {pin source} $pins {
    if {[dict exists $term_nets $source]} {
      set net [dict get $term_nets $source]
    } else {
      set net ""
      set nearest inf
      foreach name [dict get $eco_terms $source] {
        set candidate [find_net $name]
        set length [distance $here [driver_point $candidate]]
        if {$length < $nearest} {
          set net $candidate
          set nearest $length
        }
      }
    }
    connect_pin $inst $pin $net
    puts [format "eco: %s/%s on %s (%s)" [$inst getName] $pin [$net getName] $source]
  }
}
dict for {gate term} $replaces {
  set released [find_net [lindex [dict get $eco_terms $term] 0]]
  set output [dict get $term_nets $gate]
  foreach iterm [$released getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [dict values $chosen]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $output
      dict set touched [$released getName] $released
      puts "eco: $name moves from [$released getName] to [$output getName]"
    }
  }
}

# the touched nets lose their wires and are routed again, priced by the kit's figures as in the route stage
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
source build/tech/rc_kit.tcl
route_detailed_untimed -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc build/eco2/flow/reports/eco_drc.rpt
source build/tech/rc.tcl
puts "eco: [route_finish] router markers left"
route_check
check_placement

write_db build/eco2/flow/final.odb
write_def build/eco2/flow/final.def

# timing on extracted wires
extract_for_timing $tech_platform/rcx_patterns.rules
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "slack %s: setup %.1f, hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
