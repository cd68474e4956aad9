source flow/libraries.tcl
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]
source $level_build/tech/rc.tcl
extract_for_timing $tech_platform/rcx_patterns.rules

# registers that launch to or capture from the ports with budgets; clocks, resets and scan ports have none
set budget_ports [get_ports $block_budget_ports]
set port_registers {}
foreach port [get_ports -filter "direction == input" $budget_ports] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach port [get_ports -filter "direction == output" $budget_ports] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[$pin instance] ne "NULL"} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}

source flow/clock_gates.tcl
set gate_of [gated_registers]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the rising-edge latency of every clock pin of a register, macro or clock gate, midway between early and late, as
# sign-off takes it
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == CLK"]
set out [open $::env(LATENCY_TSV) w]
puts $out "clock\tperiod_ps\tcorner\tpin\tkind\tport\tlatency_ps\tgate\tx_um\ty_um"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set head "($name ^) r "
  foreach pin [concat [all_registers -clock $clock -clock_pins] $gate_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind register
    if {[string match fake* $master]} {
      set kind macro
    } elseif {[string match ICG* $master]} {
      set kind gate
    }
    set port [dict exists $port_registers [get_full_name $cell]]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set gate [expr {[dict exists $gate_of [$inst getName]] ? [string map {\\ ""} [dict get $gate_of [$inst getName]]] : "-"}]
    lassign [$inst getLocation] x y
    foreach corner $tech_corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        continue
      }
      puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%d\t%.2f\t%s\t%.2f\t%.2f" $name $period $corner [get_full_name $pin] \
        $kind $port [expr {($early + $late) / 2}] $gate [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
close $out
