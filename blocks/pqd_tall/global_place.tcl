# the core reset synchronizer under its port, in the page buffers' pin channel in the middle of the north edge,
# beside s_axis_tready, whose port gate its second stage drives. Left free in pqd it went 290 um from that port
# (r43), over wire that synthesis does not see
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

