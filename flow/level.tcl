# the level being built, named by LEVEL, with its block folder and its build folder
if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "LEVEL is not set: name the level to build, as make does"
}
set level $::env(LEVEL)
set level_block blocks/$level
set level_build build/$level
if {![file isfile $level_block/block.tcl]} {
  error "level $level has no block folder: $level_block/block.tcl is missing"
}
