# setup margin of a stage in ps, from the first two columns of the table; comment lines start with '#'
proc stage_margin {stage} {
  set table $::block_tables/stage_margins.tsv
  set file [open $table]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^#|^\s*$}]
  close $file
  if {[lrange [split [lindex $lines 0] "\t"] 0 1] ne {stage margin_ps}} {
    error "$table: the header must begin with stage and margin_ps"
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name margin
    if {$name eq $stage} {
      if {![string is double -strict $margin]} {
        error "$table: $stage has margin '$margin'"
      }
      return $margin
    }
  }
  error "$table: no margin for $stage"
}

# an open build, for the stage margins, is carried from the stage named in OPEN_FROM to extraction without the later
# stages' setup repair; its hold repairs may break setup, so that hold buffers on the window's paths are not held back
proc setup_repair_open {stage} {
  set order {synthesis placement clock_tree global_route route}
  if {![info exists ::env(OPEN_FROM)] || $::env(OPEN_FROM) eq ""} {
    return 0
  }
  set from [lsearch -exact $order $::env(OPEN_FROM)]
  if {$from < 0 || $from > 3} {
    error "OPEN_FROM: '$::env(OPEN_FROM)' is not one of [lrange $order 0 3]"
  }
  set at [lsearch -exact $order $stage]
  if {$at < 0} {
    error "setup_repair_open: no stage '$stage'"
  }
  if {$at > $from} {
    puts "open build from $::env(OPEN_FROM): no setup repair at $stage"
    return 1
  }
  return 0
}

proc hold_repair_options {} {
  if {[info exists ::env(OPEN_FROM)] && $::env(OPEN_FROM) ne ""} {
    return -allow_setup_violations
  }
  return {}
}
