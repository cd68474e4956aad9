source scripts/fit_layer_rc.tcl
source flow/endpoint_slacks.tcl

# setup slack on the global routes, then on the wires as OpenRCX extracted them
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
foreach scene [get_scenes] {
  if {[get_name $scene] ne "SS"} {
    file delete $out_dir/estimate_[get_name $scene].spef
  }
}
report_worst_slack -max -digits 1
write_endpoint_slacks $out_dir/endpoints_estimate.tsv

read_spef $::env(RC_SPEF)
sta::redirect_file_begin $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# drivers that the SPEF left on estimates, each with whether its net has routed metal
set block [ord::get_db_block]
set out [open $out_dir/annotation.txt w]
set report [open $out_dir/annotation.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts $out "$kind\t$count"
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set term [$block findITerm $driver]
    if {$term eq "NULL"} {
      set term [$block findBTerm $driver]
    }
    set wired unknown
    if {$term ne "NULL"} {
      set net [$term getNet]
      set wired [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
    }
    puts $out "driver\t$driver\t$wired"
  }
}
close $report
close $out
report_worst_slack -max -digits 1
write_endpoint_slacks $out_dir/endpoints_openrcx.tsv
