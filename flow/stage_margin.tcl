# setup margin of a stage in ps, from the first two columns of the table; comment lines start with '#'
proc stage_margin {stage} {
  set table flow/tables/stage_margins.tsv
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
