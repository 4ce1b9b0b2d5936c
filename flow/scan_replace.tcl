set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/4_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# shift-in tie
# Every SI pin waits on one tie net until the chains are stitched after global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_[string index $synth_vt 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# flop swap
# The kit's scan_replace does not handle ASAP7. SDFH keeps the flop's clock, data and inverted output, so the
# swap moves each connection across by pin name and keeps the instance name for the chains and for signoff.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
global_connect
puts "scan flops: $swapped"

set report [open $build/5_scan_replace.txt w]
puts $report "scan flops $swapped"
close $report

write_db $build/5_scan.odb
