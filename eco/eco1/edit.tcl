source flow/libraries.tcl
read_db build/flow/final.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
source build/eco1/cones.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir build/eco1/flow/reports

# the released layout, as it stands before the change
set released_insts {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
global_route -start_incremental

# fill and decap are taken out and recorded; after the new cells are placed, each goes back where no new cell
# overlaps it, and only the gaps left get new fill
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill] fill and decap cells taken out"


# connections; a released net that gains or loses a pin is rerouted
set touched {}
proc attach {inst pin net} {
  global touched released_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[dict exists $released_nets [$old getName]]} {
      dict set touched [$old getName] 1
    }
    $iterm disconnect
  }
  $iterm connect $net
  if {[dict exists $released_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}

proc released_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the release has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_inst {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# a port's signal is taken behind its input buffer, where it has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# new registers are scan flops of the synthesized flop's threshold voltage; each takes its clock leaf and scan
# enable from a released register of the same kind beside it, so the clock tree is not rebuilt
set sisters {
  {u_lane\[(\d)\]\.u_gather\.filtered} {u_lane[\1].u_gather.index_range$_DFF_P_}
  {u_core_regs\.values_filtered\[(\d+)\]} {u_core_regs.values_sent[\1]$_DFF_P_}
  {u_core_regs\.filtered_sum\[(\d+)\]} {u_core_regs.values_sent[\1]$_DFF_P_}
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master
  set sister ""
  set plain [string map {\\[ [ \\] ]} $name]
  foreach {pattern replacement} $sisters {
    if {[regexp "^$pattern" $plain]} {
      regsub "^$pattern.*" $plain $replacement sister
    }
  }
  if {$sister eq ""} {
    error "eco: no released register is named beside $name"
  }
  set sister [released_inst $sister]
  regsub {^DFFHQNx1_} $master SDFHx1_ master
  set inst [new_inst $name $master]
  attach $inst CLK [pin_net $sister CLK]
  attach $inst SE [pin_net $sister SE]
  dict set new_registers $name [list $inst $sister]
}
foreach cell $eco_cells {
  new_inst {*}$cell
}

# the copied cones
foreach connection $eco_pins {
  lassign $connection name pin kind reference source_pin
  set inst [[ord::get_db_block] findInst $name]
  switch $kind {
    net {
      set net [new_net $reference]
    }
    register {
      set net [pin_net [released_inst $reference] $source_pin]
    }
    port {
      set net [port_net $reference]
    }
  }
  attach $inst $pin $net
}

proc register_qn {name} {
  return [pin_net [released_inst $name] QN]
}

# a gate of the change; its output net takes its name, since instances and nets share one name space in a netlist
proc gate {name master args} {
  set inst [new_inst eco1_$name $master]
  foreach {pin net} $args {
    attach $inst $pin $net
  }
  set output [new_net eco1_${name}_out]
  attach $inst Y $output
  return $output
}

# VALUES_FILTERED. The synthesized count is a carry chain of 26 gates, which missed setup by 106 ps once routed, so the count is
# built here as a 3-bit add of the sum into the low bits and an increment of bits 31:3 by the carry out of bit 2,
# whose prefix terms come straight from the count's flops. The flops give inverted outputs, so the terms are ORs of
# the inverted bits.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set count_n {}
for {set bit 0} {$bit < 32} {incr bit} {
  set name [escaped "u_core_regs.values_filtered\[$bit\]\$_DFF_P_"]
  set sister [released_inst [escaped "u_core_regs.values_sent\[$bit\]\$_DFF_P_"]]
  set inst [new_inst $name SDFHx1_ASAP7_75t_R]
  attach $inst CLK [pin_net $sister CLK]
  attach $inst SE [pin_net $sister SE]
  attach $inst QN [new_net eco1_count_n$bit]
  dict set new_registers $name [list $inst $sister]
  lappend count_n [pin_net $inst QN]
}
set sum_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend sum_n [pin_net [lindex [dict get $new_registers [escaped "u_core_regs.filtered_sum\[$bit\]\$_DFF_P_"]] 0] QN]
}

# the core registers' synchronous reset: the synchronizer's output, or the raw reset while scan_mode is 1
set scan_mode [port_net scan_mode]
set scan_mode_n [gate scan_mode_n INVx1_ASAP7_75t_R A $scan_mode]
set reset_synced [gate reset_synced INVx1_ASAP7_75t_R A [register_qn {u_core_reset_sync.stage_second$_DFF_P_}]]
set running [gate running AO22x1_ASAP7_75t_R A1 $scan_mode A2 [port_net core_rst_n] B1 $scan_mode_n B2 $reset_synced]

# bits 2:0 and the carry into bit 3; a full adder given inverted inputs gives the true sum and carry
proc full_adder {name a b carry_in} {
  set inst [new_inst eco1_$name FAx1_ASAP7_75t_R]
  attach $inst A $a
  attach $inst B $b
  attach $inst CI $carry_in
  set sum [new_net eco1_${name}_sum]
  set carry [new_net eco1_${name}_carry]
  attach $inst SN $sum
  attach $inst CON $carry
  return [list $sum $carry]
}
set next0 [gate next0 XOR2x1_ASAP7_75t_L A [lindex $count_n 0] B [lindex $sum_n 0]]
set carry1_n [gate carry1_n OR2x2_ASAP7_75t_R A [lindex $count_n 0] B [lindex $sum_n 0]]
lassign [full_adder add1 [lindex $count_n 1] [lindex $sum_n 1] $carry1_n] next1 carry2
set carry2_n [gate carry2_n INVx1_ASAP7_75t_R A $carry2]
lassign [full_adder add2 [lindex $count_n 2] [lindex $sum_n 2] $carry2_n] next2 carry3
set carry3_n [gate carry3_n INVx1_ASAP7_75t_R A $carry3]

# bits 31:3: bit i toggles with the carry when bits i-1:3 are all 1, that is when no inverted bit among them is 1;
# the bits go in groups of four, with the groups' ORs combined ahead of each group
set groups {}
for {set group 0} {$group < 7} {incr group} {
  set base [expr {3 + 4 * $group}]
  lappend groups [gate group$group OR4x1_ASAP7_75t_R A [lindex $count_n $base] B [lindex $count_n [expr {$base + 1}]] \
    C [lindex $count_n [expr {$base + 2}]] D [lindex $count_n [expr {$base + 3}]]]
}
set ahead [list {} [lindex $groups 0]]
lappend ahead [gate ahead2 OR2x2_ASAP7_75t_R A [lindex $groups 0] B [lindex $groups 1]]
lappend ahead [gate ahead3 OR3x1_ASAP7_75t_R A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]]
lappend ahead [gate ahead4 OR4x1_ASAP7_75t_R A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] \
  D [lindex $groups 3]]
lappend ahead [gate ahead5 OR2x2_ASAP7_75t_R A [lindex $ahead 4] B [lindex $groups 4]]
lappend ahead [gate ahead6 OR3x1_ASAP7_75t_R A [lindex $ahead 4] B [lindex $groups 4] C [lindex $groups 5]]
lappend ahead [gate ahead7 OR4x1_ASAP7_75t_R A [lindex $ahead 4] B [lindex $groups 4] C [lindex $groups 5] \
  D [lindex $groups 6]]
set next [list $next0 $next1 $next2 [gate next3 XNOR2x1_ASAP7_75t_L A [lindex $count_n 3] B $carry3]]
for {set bit 4} {$bit < 32} {incr bit} {
  set group [expr {($bit - 3) / 4}]
  set base [expr {3 + 4 * $group}]
  set inside [lrange $count_n $base [expr {$bit - 1}]]
  set before [lindex $ahead $group]
  set terms [concat [expr {$before eq "" ? {} : [list $before]}] $inside]
  switch [llength $terms] {
    1 {
      set blocked [lindex $terms 0]
    }
    2 {
      set blocked [gate blocked$bit OR2x2_ASAP7_75t_R A [lindex $terms 0] B [lindex $terms 1]]
    }
    3 {
      set blocked [gate blocked$bit OR3x1_ASAP7_75t_R A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]
    }
    4 {
      set blocked [gate blocked$bit OR4x1_ASAP7_75t_R A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] \
        D [lindex $terms 3]]
    }
  }
  set toggle [gate toggle$bit NOR2x1_ASAP7_75t_R A $carry3_n B $blocked]
  lappend next [gate next$bit XNOR2x1_ASAP7_75t_L A [lindex $count_n $bit] B $toggle]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set d [gate d$bit AND2x2_ASAP7_75t_R A $running B [lindex $next $bit]]
  attach [lindex [dict get $new_registers [escaped "u_core_regs.values_filtered\[$bit\]\$_DFF_P_"]] 0] D $d
}

# read data: VALUES_FILTERED at word 8 and the new ID at word 0. The released read data is 0 at word 8, so each bit
# only has the count ORed in; bit 0 of ID falls and bit 1 rises
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [register_qn "u_core_regs.address\[$bit\]\$_DFFE_PP_"]
}
set execute_n [register_qn {u_core_regs.execute$_DFF_P_}]
set write_n [register_qn {u_core_regs.write$_DFFE_PP_}]
set high_zero [gate read_high_zero AND4x1_ASAP7_75t_R A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] \
  D [lindex $address 6]]
set middle_zero [gate read_middle_zero AND4x1_ASAP7_75t_R A [lindex $address 5] B [lindex $address 4] \
  C [lindex $address 2] D [lindex $address 1]]
set bit3 [gate read_bit3 INVx1_ASAP7_75t_R A [lindex $address 3]]
set execute_bit3 [gate read_execute_bit3 NOR2x1_ASAP7_75t_R A [lindex $address 3] B $execute_n]
set execute_zero3 [gate read_execute_zero3 NOR2x1_ASAP7_75t_R A $bit3 B $execute_n]
set read8 [gate read_read8 AND3x1_ASAP7_75t_R A [lindex $address 0] B $write_n C $execute_bit3]
set read0 [gate read_read0 AND3x1_ASAP7_75t_R A [lindex $address 0] B $write_n C $execute_zero3]
set word8_n [gate read_word8_n NAND3x1_ASAP7_75t_R A $high_zero B $middle_zero C $read8]
set word0 [gate read_word0 AND3x1_ASAP7_75t_R A $high_zero B $middle_zero C $read0]
set word0_n [gate read_word0_n NAND3x1_ASAP7_75t_R A $high_zero B $middle_zero C $read0]
for {set bit 0} {$bit < 32} {incr bit} {
  set response [released_inst "u_core_regs.response_data\[$bit\]\$_DFFE_PP_"]
  set released_d [pin_net $response D]
  set count [gate read_count$bit NOR2x1_ASAP7_75t_R A $word8_n B [lindex $count_n $bit]]
  switch $bit {
    0 {
      set d [gate read_d$bit AO21x1_ASAP7_75t_R A1 $released_d A2 $word0_n B $count]
    }
    1 {
      set d [gate read_d$bit OR3x1_ASAP7_75t_R A $released_d B $word0 C $count]
    }
    default {
      set d [gate read_d$bit OR2x2_ASAP7_75t_R A $released_d B $count]
    }
  }
  attach $response D $d
}

# scan: the chains are traced from their inputs; between two flops a hop may pass hold buffers, and the flop's
# output may also feed functional inverters, so each hop is searched a few cells deep
proc next_hop {net end} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set found {}
    set further {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $end} {
          return end
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $current]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [pin_net $inst Y]
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    } elseif {[llength $found] > 1} {
      error "eco: net [$net getName] reaches several scan inputs"
    }
    set frontier $further
  }
  error "eco: no scan input or output follows net [$net getName]"
}
proc trace_chain {index} {
  global block_scan_in block_scan_out
  set block [ord::get_db_block]
  set net [[$block findBTerm "$block_scan_in\[$index\]"] getNet]
  set end "$block_scan_out\[$index\]"
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set hop [next_hop $net $end]
    if {$hop eq "end"} {
      return $flops
    }
    lappend flops $hop
    set net [pin_net [lindex $hop 0] QN]
  }
  error "eco: chain $index does not end"
}

set core_chains [dict get $block_scan_chains $block_macro_clock]
set chains {}
set lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [trace_chain $index]
  lappend chains $chain
  lappend lengths [llength $chain]
}
puts "eco: core chains before the change: $lengths"

# each lane's flag joins its sister's chain as a run of its own; the counter's flops go to the shortest chains in
# turn, so the chains stay balanced, and each chain takes them as one run. A run is spliced in after the chain's flop
# nearest to it, through a buffer beside that flop, so that the functional net there gains no long scan wire.
set runs {}
set counter_runs [lrepeat $core_chains {}]
dict for {name entry} $new_registers {
  lassign $entry inst sister
  if {[string match u_lane* $name]} {
    for {set index 0} {$index < $core_chains} {incr index} {
      if {[lsearch -index 0 [lindex $chains $index] $sister] >= 0} {
        lappend runs [list $index [list $inst]]
        lset lengths $index [expr {[lindex $lengths $index] + 1}]
      }
    }
  }
}
dict for {name entry} $new_registers {
  lassign $entry inst sister
  if {![string match u_lane* $name]} {
    set shortest 0
    for {set index 1} {$index < $core_chains} {incr index} {
      if {[lindex $lengths $index] < [lindex $lengths $shortest]} {
        set shortest $index
      }
    }
    lset counter_runs $shortest end+1 $inst
    lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  }
}
for {set index 0} {$index < $core_chains} {incr index} {
  if {[llength [lindex $counter_runs $index]]} {
    lappend runs [list $index [lindex $counter_runs $index]]
  }
}
puts "eco: core chains after the change: $lengths"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tap 0
foreach entry $runs {
  lassign $entry index run
  set sx 0
  set sy 0
  foreach inst $run {
    lassign [center [lindex [dict get $new_registers [$inst getName]] 1]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $run]}]
  set cy [expr {$sy / [llength $run]}]
  set chain [trace_chain $index]
  set best 0
  set best_distance inf
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    set candidate [lindex $chain $position 0]
    if {![dict exists $released_insts [$candidate getName]]} {
      continue
    }
    lassign [center $candidate] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }

  # the run goes between flop best and the next, whose scan input keeps whatever buffers feed it
  set next [lindex $chain [expr {$best + 1}] 0]
  set previous [gate scan_tap$tap BUFx2_ASAP7_75t_R A [pin_net $next SI]]
  incr tap
  foreach inst $run {
    attach $inst SI $previous
    set previous [pin_net $inst QN]
  }
  attach $next SI $previous
  puts [format "eco: chain %d takes %d flops after %s" $index [llength $run] [[lindex $chain $best 0] getName]]
}

# released cells keep their sizes: repairs may only size and add the change's own cells
set_dont_touch [get_cells *]
unset_dont_touch [get_cells {eco1_* u_core_regs.values_filtered* u_core_regs.filtered_sum* *u_gather.filtered*}]

# placement: each new cell starts at the mean of what it connects to, released cells fixed, and is then legalized
# into free sites with every released cell locked
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
set position {}
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $new_registers $name]} {
    dict set position $name [center [lindex [dict get $new_registers $name] 1]]
  } else {
    dict set position $name [center [released_inst {u_core_regs.execute$_DFF_P_}]]
  }
}
proc neighbours {inst} {
  global released_insts released_nets
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[dict exists $released_nets [$net getName]]} {
      # a released net pulls only towards its driver, or its port
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $released_insts [[$other getInst] getName]]} {
          lappend points [list fixed [center [$other getInst]]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    } else {
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI}} {
          continue
        }
        if {[dict exists $released_insts $name]} {
          lappend points [list fixed [center [$other getInst]]]
        } else {
          lappend points [list new $name]
        }
      }
    }
  }
  return $points
}
set links {}
foreach inst $new_insts {
  dict set links [$inst getName] [neighbours $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $new_registers $name]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set count 0
    foreach point [dict get $links $name] {
      lassign $point kind where
      if {$kind eq "new"} {
        set where [dict get $position $where]
      }
      set sx [expr {$sx + [lindex $where 0]}]
      set sy [expr {$sy + [lindex $where 1]}]
      incr count
    }
    if {$count} {
      dict set position $name [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_released {locked} {
  global released_insts status
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released_insts $name]} {
      continue
    }
    if {$locked} {
      set status($name) [$inst getPlacementStatus]
      if {$status($name) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      $inst setPlacementStatus $status($name)
    }
  }
}
global_connect
lock_released 1
detailed_placement
lock_released 0

# the new nets get buffers for their loads; released cells and the nets that the change leaves alone are not
# touched
estimate_parasitics -placement
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $released_nets $name] && ![dict exists $touched $name] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco: $held released nets held, [dict size $touched] released nets touched"
set_dont_use [split [string trim [read [open build/tech/cells/repair.dont_use]]] "\n"]

# the estimate comes before the wires, so the limits are kept with a margin: with none, the count's reset net left
# the router at 320.5 ps of slew against 320
lock_released 1
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
lock_released 0
check_placement

# fill goes back where it still fits, and the rest of the free sites get new fill
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed {}
foreach entry $fill {
  lassign $entry name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set overlap 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement $tech_fill_cells
global_connect
check_placement
set report [open build/eco1/flow/reports/removed_fill.txt w]
puts $report [join [lsort $removed] "\n"]
close $report
puts "eco: [llength $removed] fill and decap cells removed under new cells"

# every net that the change made or touched is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[dict exists $touched [$net getName]] || ![dict exists $released_nets [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $tech_top_signal_layer \
  -output_drc build/eco1/flow/reports/edit_drc.rpt -verbose 1
set remaining [finish_route]
puts "eco: $remaining router markers left"
check_wiring

write_db build/eco1/flow/edit.odb
write_def build/eco1/flow/edit.def

extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} > build/eco1/flow/reports/edit_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > build/eco1/flow/reports/edit_hold.rpt
report_checks -path_delay max -corner SS -through [get_pins -quiet eco1_*/*] -group_path_count 10 \
  > build/eco1/flow/reports/edit_new_logic.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
