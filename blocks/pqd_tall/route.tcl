# the page buffers' M4 pins stand 24 nm from the ends of their M4 supply pins, and a via dropped from an M5 track
# onto such a pin breaks the spacing to them (420 markers on the mirrored buffer); M5 is kept off the pin column, so
# that the router enters these pins along M4
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_column [expr {int(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge_x [$box xMax]
    set from_x [expr {$edge_x - $pin_column}]
  } else {
    set from_x [$box xMin]
    set edge_x [expr {$from_x + $pin_column}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $from_x [$box yMin] $edge_x [$box yMax]
}
