# the instances of hardened partitions, whose views the settings name
set partitions {}
if {[info exists partition_views]} {
  foreach inst [get_cells *] {
    if {[dict exists $partition_views [get_property $inst ref_name]]} {
      lappend partitions $inst
    }
  }
}

# A partition's timing view gives each output one clock-to-output arc, the late one, which hold is timed by as
# well, so the views hold outputs that miss hold in flat timing. The ECO's hold repair, and every session that
# judges hold as it does, derates the partitions' arcs early by eco_partition_early_derate.
proc derate_partitions_early {} {
  global partitions eco_partition_early_derate
  if {[info exists eco_partition_early_derate] && [llength $partitions]} {
    set_timing_derate -early -cell_delay $eco_partition_early_derate $partitions
  }
}
