# setup slack of every endpoint at the slow corner in the functional mode, one line each, for the stage margins
proc write_endpoint_slacks {path} {
  set out [open $path w]
  puts $out "endpoint\tslack_ps"
  foreach timing_path [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $timing_path endpoint]
    puts $out [format "%s\t%.1f" [get_full_name $pin] [get_property $timing_path slack]]
  }
  close $out
}
