source flow/libraries.tcl
read_db build/flow/floorplan.odb

source block/macros.tcl

# every macro placed and fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      error "macros: [$inst getName] was not placed"
    }
  }
}

write_db build/flow/macros.odb
write_def build/flow/macros.def
