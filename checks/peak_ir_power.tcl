set level $::env(LEVEL)
set mode $::env(MODE)
source flow/$level/settings.tcl

# A hand-off from another build folder links the slices by the views beside that folder's slice database, not
# by the folder that the settings name.
if {$::env(SLICE_VIEWS) ne "" && [info exists partition_views]} {
  dict set partition_views store_slice $::env(SLICE_VIEWS)
}

set corners tt
source flow/corners.tcl
read_db $::env(DATABASE)

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# peak activity
# Clock nets take two transitions a period from the SDC's clocks, and the mode's case analysis holds its
# constant nets. Every other net and input gets the peak rate, counted against the fastest clock.
set_power_activity -global -activity $::env(ACTIVITY) -duty 0.5
set_power_activity -input -activity $::env(ACTIVITY) -duty 0.5
report_power -digits 4

# instance powers
# A slice has no power view at the top, and its peak is set from its own run.
set scene [sta::cmd_scene]
set output [open $::env(OUTPUT) w]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set total 0.0
  if {[get_property $cell liberty_cell] ne ""} {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
  }
  puts $output "[$inst getName] [[$inst getMaster] getName] $total"
}
close $output
