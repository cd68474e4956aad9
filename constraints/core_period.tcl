# the core clock's period in ps, as core_period: read from the design's description (design.json), the one place
# where it is set, as the period of its first clock; both modes' constraints source this file
set core_period_source [file join [file dirname [file dirname [file normalize [info script]]]] design.json]
set core_period_channel [open $core_period_source]
set core_period_text [read $core_period_channel]
close $core_period_channel
if {![regexp {"clocks"\s*:\s*\[\s*\{\s*"port"\s*:\s*"core_clk"\s*,\s*"period_ns"\s*:\s*([0-9]+\.?[0-9]*)} \
        $core_period_text -> core_period_ns]} {
  error "core_period.tcl: $core_period_source gives no period for core_clk as its first clock"
}
set core_period [expr {round($core_period_ns * 1000.0)}]
unset core_period_source core_period_channel core_period_text core_period_ns
