# synthesis of pqd: gatesyn tools/synth.tcl OUT_DIR LANES RTL_FILES..
set out [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

source build/tech/tech.tcl
set_thread_count 8

# registers stay as written, under their own polarity, so that sign-off's rtl check and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cell libraries at the slow corner, macros last
set dont_use [split [string trim [read [open build/tech/cells/synthesis.dont_use]]] "\n"]
read_liberty -dont_use $dont_use $tech_libs(SS)
read_liberty $tech_macro_libs
read_lef -tech $tech_lef
read_lef -library [concat $tech_cell_lefs $tech_macro_lefs]
set_tie_cells -high $tech_tie_high -low $tech_tie_low

read_rtl -top pqd -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/pqd_func.sdc

# medium effort gave the clock up as out of reach (313 ps short by its estimate); high effort comes within 38 ps
synthesize -effort high -stages $out/stages
write_netlist $out/pqd.v
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_checks -path_count 3 >> $out/timing.rpt
report_wns
report_tns
