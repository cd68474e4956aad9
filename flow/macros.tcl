source flow/libraries.tcl
read_db $level_build/flow/floorplan.odb

source $level_block/macros.tcl

# every macro placed and fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      error "macros: [$inst getName] was not placed"
    }
  }
}

write_db $level_build/flow/macros.odb
write_def $level_build/flow/macros.def
