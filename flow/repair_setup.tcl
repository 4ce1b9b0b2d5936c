# setup repair of one stage
# setup_repair_passes bounds the passes over the failing endpoints where a level sets it; 0 skips the repair.
proc repair_setup {} {
  global setup_repair_passes max_utilization
  set bound {}
  if {[info exists setup_repair_passes]} {
    if {$setup_repair_passes == 0} {
      return
    }
    set bound [list -max_passes $setup_repair_passes]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization [expr {100 * $max_utilization}] {*}$bound
}
