source flow/level.tcl
source $level_build/tech/tech.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(RC_DEF)
set rules $tech_platform/rcx_patterns.rules
set out_dir $::env(RC_DIR)
file mkdir $out_dir

# one resistor a wire or via shape, so that each carries its own layer
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# resistance, ground plus coupling capacitance and length of every net by layer, from the shapes of its resistors
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_dir/rcx_layers.tsv w]
puts $out "net\tkind\tmacro\tlayer\tlength_um\tvias\tres_ohm\tcap_ff"
set unwired 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if {$kind ni {signal clock}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unwired
    continue
  }
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  set layers [dict create]
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getUpperLayer]
      set length 0.0
      set vias 1
    } else {
      set layer [$shape getTechLayer]
      set length [expr {double([$shape getLength]) / $dbu}]
      set vias 0
    }
    set name [$layer getName]
    if {![dict exists $layers $name]} {
      dict set layers $name {0.0 0 0.0 0.0}
    }
    lassign [dict get $layers $name] sum_length sum_vias sum_res sum_cap
    dict set layers $name [list [expr {$sum_length + $length}] [expr {$sum_vias + $vias}] \
      [expr {$sum_res + [$rseg getResistance 0]}] [expr {$sum_cap + [$rseg getCapacitance 0 1]}]]
  }
  set total_length 0.0
  dict for {name sums} $layers {
    puts $out [format "%s\t%s\t%d\t%s\t%.4f\t%d\t%.4f\t%.6f" [$net getName] $kind $macro $name {*}$sums]
    set total_length [expr {$total_length + [lindex $sums 0]}]
  }

  # the net's own totals, against which the attribution by layer is checked
  set total_cap [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  puts $out [format "%s\t%s\t%d\ttotal\t%.4f\t0\t%.4f\t%.6f" [$net getName] $kind $macro $total_length \
    [$net getTotalResistance] $total_cap]
}
close $out
set out [open $out_dir/rcx_unwired.txt w]
puts $out "unwired $unwired"
close $out

