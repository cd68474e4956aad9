source flow/libraries.tcl
read_db $level_build/flow/pins.odb

# rows stop 1 um short of every macro; taps every 25 um keep each cell within the kit's 30 um
tapcell -distance 25 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $level_build/flow/taps.odb
write_def $level_build/flow/taps.def
