source flow/libraries.tcl
read_db build/flow/taps.odb
source build/tech/rc.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M8 and M9 straps with the block's supply pins on M9
# M8 pairs sit in the 4.7 um gaps between M6 pairs, so that no stack of one net crosses the other's M6 strap
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.4 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run alike, so M8 joins the M5 straps through stacks that fall between the M6 straps, and M7 stays free for
# signals; cut pitches above M6 are set because pdngen's default arrays break the deck's via spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/pdn.odb
write_def build/flow/pdn.def
