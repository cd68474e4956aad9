source flow/libraries.tcl
read_db $level_build/flow/place.odb
read_sdc $block_sdc
source $level_build/tech/rc.tcl
set out_dir $level_build/flow/grid

# static drop at the typical corner on the placed database, with the cells' power at the timer's default activity
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner TT -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.csv
}
