set block [ord::get_db_block]

# every signal pin from the table that pin_table.py writes beside it; the sides follow the data flow: input stream
# and core reset in the middle of the north edge, APB and scan at its west end clear of the macro column, output
# stream in the middle of the south edge, the core clock mid-west between two lane pairs, nothing on the east edge
set placed [dict create]
set table [open $level_block/pins.tsv]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $level_block/pins.tsv is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $table

foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $placed [$term getName]]} {
    error "pins: port [$term getName] has no place in $level_block/pins.tsv"
  }
}
