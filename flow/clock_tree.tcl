set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macro clock pins come off the clock before the tree is built, since the tree builder would put them on a macro
# tree of their own, clocked well ahead of the registers that feed them
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# register trees, low-Vt buffers only; the tree builder spends skew on timing up to its limit, and at 30 ps that left
# clock gates' registers up to 11 ps off the free ones near them and 24 ps of skew at SS on r35's placement, against
# 2 ps and 16 ps at 20 ps. Without a limit at the registers it left gates driving 36 registers over 100 um of wire
# unbuffered, and the clock pins reached 69 ps of slew at TT against sign-off's 60 (r52, r54); with 55 ps there,
# 58.6 ps at worst on r54's placement
set clock_buffers [split [string trim [exec grep -v {^#} $level_build/tech/cells/clock.txt]] "\n"]
clock_tree_build $clock_buffers BUFx16f_ASAP7_75t_L 20 50 55

# nets of the core tree that clock registers and are reached through buffers alone, not through clock gates
proc ungated_leaves {block port} {
  set leaves {}
  set visit [list [[$block findBTerm $port] getNet]]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend visit [$out getNet]
          }
        }
      } elseif {[string match {[SD]DF*} $name]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# each macro gets a buffer of its own beside its clock pins, as a sibling of the leaf buffer whose registers lie
# nearest, so that it is clocked with the registers of its channel; a macro clock pin loads as much as fifty flops,
# which on a shared leaf slowed the edge to over 100 ps
set leaves [ungated_leaves $block $block_macro_clock]
puts "cts: [llength $leaves] ungated leaf nets on $block_macro_clock"
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach sink [$net getITerms] {
      if {![string match {[SD]DF*} [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  foreach iterm $iterms {
    $iterm connect $parent
  }
  set load_pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $load_pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock]
  puts [format "cts: %s clocked beside %s, %.1f um from its nearest register" [$inst getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
clock_tree_balance 20 50
