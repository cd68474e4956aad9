# core area from the synthesized cells and the macros at 52% utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# outline 2:1, long edges west and east, on whole rows and sites. The first synthesis of the RTL gave 5,941.3 um2 of
# cells, so the rule asks for (5,941.3 + 6,179.7) / 0.52 = 23,310 um2; 804 rows of 1,989 sites give 23,316 um2, and
# with the margin below a die of 109.57 x 219.24 um
set row_height 0.270
set site_width 0.054
set rows 804
set sites 1989
puts [format "floorplan: %.1f%% of the core for the synthesized cells and macros (%.0f um2 by the rule at 52%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}] $core_area]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

# margin of four rows for the pins and the ends of the supply straps
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $tech_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
