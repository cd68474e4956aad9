source flow/libraries.tcl
read_db build/flow/global_place.odb

# scan chains by location: eight on core_clk cut along the strip, one on apb_clk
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

set flops {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# core flops in eight runs along the strip, each run walked in columns of 5 um, up and down in turn
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {5 * $dbu}]
proc walk {members column} {
  set ordered {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {$x / $column}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend ordered [list $band $key $inst]
  }
  return [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $member 2 }]
}
set core [lsort -integer -index 0 [dict get $flops core_clk]]
set length [expr {int(ceil([llength $core] / 8.0))}]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [walk [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] $column]
}
lappend chains [walk [dict get $flops apb_clk] $column]

# a chain must not end on a synchronizer's first flop, which would then drive scan_out straight
set chains [lmap chain $chains {
  if {[string match *stage_first* [[lindex $chain end] getName]]} {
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
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out leaves its constant, whose tie cell and buffers then drive nothing and go
  set port [$block findBTerm "scan_out\[$index\]"]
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

write_db build/flow/stitch.odb
write_def build/flow/stitch.def
