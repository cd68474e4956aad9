# the core reset synchronizer beside its port at the middle of the north edge. Left free, placement took it to the
# east end (x = 288 um in r43), and its second stage then reached s_axis_tready at the west end over 290 um of wire
# that synthesis does not see; from the middle every port and recovery path spans at most half the strip
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_box [[$block findBTerm core_rst_n] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set half_width [expr {5 * $dbu}]
set depth [expr {round(5.4 * $dbu)}]
set region [odb::dbRegion_create $block core_reset_sync]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$port_x - $half_width}] [expr {[$core yMax] - $depth}] \
  [expr {$port_x + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region core_reset_sync]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members != 3} {
  error "global placement: the core reset synchronizer has $members registers, not 3"
}
