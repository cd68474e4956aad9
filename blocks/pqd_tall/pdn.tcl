# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M8 and M9 straps with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M8 pairs fill the 4.7 um gaps between M6 pairs, so that no stack of one net crosses the other's M6 strap
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.092

# M9 pairs run the height of the block every 7.2 um; the bumps stand on three of them, VSS at 19.38, 55.38 and
# 91.38 um and VDD 3 um east of each
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 3.9

# the rail stacks are four cuts wide, which leaves most M3 tracks under the wide M5 straps free
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M6}

# M5 joins M8 through stacks, and M7 stays free for signals. Eight rows keep the stacks' M6 and M7 pads under the
# deck's 640 nm, and two columns keep every V6 cut on an edge of its M7 pad. Cut pitches above M6 are set because
# pdngen's default arrays break the deck's via spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over every M4 pin strip, joined to the core's M6 and M8 straps; at 0.12 um their vias keep the
# M4 pads one cut tall, where the wide-cut via of a 0.216 um strap leaves 96 nm pads, which the deck refuses
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.12 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 2
