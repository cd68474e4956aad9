# the parasitics for timing, extracted as sign-off does, from the routed DEF read afresh: extracted a second time in
# the session of scripts/rcx_layers.tcl, OpenRCX ended on signal 11 while writing a port of pqd_tall's release 5.0
# layout (r63, and that layout with release 5.2's change), and wrote the SPEF when the DEF was extracted once
source flow/level.tcl
source $level_build/tech/tech.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(RC_DEF)
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $::env(RC_DIR)/rcx.spef
