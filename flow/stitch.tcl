source flow/libraries.tcl
read_db $level_build/flow/global_place.odb

# scan chains by location, as many on each clock as the block's plan gives
set block [ord::get_db_block]

# the clock port that reaches a flop, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the clock gate that drives a flop's clock, through buffers, or "" for a flop on the free tree
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# spare flops have their clock tied and stay out of the chains until an ECO uses them
set flops [dict map {port count} $block_scan_chains { list }]
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${block_spare_prefix}* [$inst getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  switch $block_scan_flow {
    east { set along $x; set across $y }
    west { set along [expr {-$x}]; set across $y }
    south { set along [expr {-$y}]; set across $x }
    north { set along $y; set across $x }
    default { error "stitch: block_scan_flow is '$block_scan_flow', not east, west, north or south" }
  }
  dict lappend flops $port [list $along $across $inst]
  dict set gate_of $inst [clock_gate [$inst findITerm CLK]]
}

# each clock's flops in runs along the data flow, each run walked in bands of 5 um across it, to and fro. The flops
# behind one clock gate follow each other from where the walk first meets them: a shift from one gated branch to
# another has its launch and capture clocks parted above both gates, where the derates of two long branches count
# against hold, and such shifts took most of release 2.0's hold buffers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {5 * $dbu}]
proc walk {members column gate_of} {
  set ordered {}
  foreach member $members {
    lassign $member along across inst
    set band [expr {$along / $column}]
    set key [expr {$band % 2 ? -$across : $across}]
    lappend ordered [list $band $key $inst]
  }
  set walked [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $member 2 }]
  set groups {}
  foreach inst $walked {
    set gate [dict get $gate_of $inst]
    if {$gate ne ""} {
      dict lappend groups $gate $inst
    }
  }
  set chain {}
  foreach inst $walked {
    set gate [dict get $gate_of $inst]
    if {$gate eq ""} {
      lappend chain $inst
    } elseif {[dict exists $groups $gate]} {
      lappend chain {*}[dict get $groups $gate]
      dict unset groups $gate
    }
  }
  return $chain
}
set chains {}
dict for {port count} $block_scan_chains {
  set members [dict get $flops $port]

  # several chains of one clock are cut from its flops in the order of the data flow
  if {$count > 1} {
    set members [lsort -integer -index 0 $members]
  }
  set length [expr {int(ceil([llength $members] / double($count)))}]
  for {set run 0} {$run < $count} {incr run} {
    lappend chains [walk [lrange $members [expr {$run * $length}] [expr {($run + 1) * $length - 1}]] $column \
      $gate_of]
  }
}

# a chain must not end on a synchronizer's first flop, which would then drive the scan output straight
set chains [lmap chain $chains {
  if {[string match $block_sync_first [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

# the output of a flop, given a net if it has none
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set previous [[$block findBTerm "$block_scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # the scan output leaves its constant, whose tie cell and buffers then drive nothing and go
  set port [$block findBTerm "$block_scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old ne "NULL" && $old ne $previous && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$input eq "" ? "NULL" : $input}]
  }
  puts "stitch: chain $index has [llength $chain] flops"
  incr index
}

write_db $level_build/flow/stitch.odb
write_def $level_build/flow/stitch.def
