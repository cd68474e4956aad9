source flow/libraries.tcl
read_db $level_build/flow/pdn.odb

# every flop becomes its scan twin of the same drive and Vt; chains are stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $block_scan_enable]
if {$scan_enable eq "NULL"} {
  error "scan: no net $block_scan_enable"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  if {[regexp $block_scan_exclude [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin of $name"
  }
  # the masters differ in pins, so the flop is made anew under its own name and nets
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  # each flop is a chain of one, scan in from its own output, until the chains are stitched by location
  if {[dict get $nets QN] ne "NULL"} {
    [$inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

# no other plain flop may stay
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![regexp $block_scan_exclude [$inst getName]]} {
    error "scan: [$inst getName] is still a plain flop"
  }
}
puts "scan: $swapped flops swapped to scan flops"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $level_build/flow/scan.odb
write_def $level_build/flow/scan.def
