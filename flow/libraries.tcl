source flow/level.tcl
source $level_build/tech/tech.tcl
source $level_block/block.tcl
source tools/router.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# every corner, macros last
define_corners {*}$tech_corners
foreach corner $tech_corners {
  foreach lib [concat $tech_libs($corner) $tech_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
