# the clock gate above each register, by name: the tree is walked down from each gate's output through buffers and
# inverters
proc gated_registers {} {
  set gate_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set visit {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend visit [$iterm getNet]
      }
    }
    while {[llength $visit]} {
      set net [lindex $visit 0]
      set visit [lrange $visit 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set master [[[$sink getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          foreach out [[$sink getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend visit [$out getNet]
            }
          }
        } else {
          dict set gate_of [[$sink getInst] getName] [$inst getName]
        }
      }
    }
  }
  return $gate_of
}
