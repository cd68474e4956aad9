# synthesis: gatesyn tools/synth.tcl OUT_DIR LANES RTL_FILES..
set out [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

source flow/level.tcl
source $level_build/tech/tech.tcl
source $level_block/block.tcl
source flow/stage_margin.tcl
set_thread_count 8

# registers stay as written, under their own polarity, so that sign-off's rtl check and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cell libraries at the slow corner, macros last
set dont_use [split [string trim [read [open $level_build/tech/cells/synthesis.dont_use]]] "\n"]
read_liberty -dont_use $dont_use $tech_libs(SS)
read_liberty $tech_macro_libs
read_lef -tech $tech_lef
read_lef -library [concat $tech_cell_lefs $tech_macro_lefs]
set_tie_cells -high $tech_tie_high -low $tech_tie_low

read_rtl -top $block_design -parameter LANES=$lanes {*}$sources
# the constraints read the core period from the design's description at the repository's root; an SDC command that
# fails here is only a warning (SDC-002), so the clocks are checked against that description before going on
read_sdc -read_dir /opt/signoff -read_dir [pwd] $block_sdc
set described [open design.json]
set pattern "\"port\"\\s*:\\s*\"$block_macro_clock\"\\s*,\\s*\"period_ns\"\\s*:\\s*(\[0-9.\]+)"
if {![regexp $pattern [read $described] -> described_period]} {
  error "synthesis: design.json describes no period for $block_macro_clock"
}
close $described
set read_period [get_property [get_clocks $block_macro_clock] period]
if {abs($read_period - 1000.0 * $described_period) > 0.5} {
  error "synthesis: $block_macro_clock period $read_period ps read from $block_sdc, $described_period ns described"
}
puts "synthesis: $block_macro_clock period $read_period ps"

# a quick first build counts the registers behind each clock gate; the full build then times each gate's enable
# against the early clock that the gate will see under the tree
if {[info exists ::env(SYNTH_COUNT_ONLY)]} {
  synthesize -effort low
  write_netlist $out/$block_design.v
  exit
}
if {[info exists ::env(SYNTH_GATE_LATENCY)]} {
  read_sdc $::env(SYNTH_GATE_LATENCY)
}

# the synthesis margin of the stage table is taken off the period of the clock that the macros share
set margin [stage_margin synthesis]
if {$margin > 0} {
  set period [get_property [get_clocks $block_macro_clock] period]
  set_layout_estimate -figures [list aim [expr {1.0 - $margin / $period}]]
}
puts "synthesis: setup margin $margin ps"

# medium effort gave the clock up as out of reach (313 ps short by its estimate); high effort comes within 38 ps
synthesize -effort high -stages $out/stages
write_netlist $out/$block_design.v
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_checks -path_count 3 >> $out/timing.rpt
report_checks -path_count 1000000 -format end > $out/endpoints.rpt
report_wns
report_tns
