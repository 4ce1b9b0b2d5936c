set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
# sta takes its thread count on the command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
  source $platform/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $libdir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $libdir/$macro.lib
}

# hardened partitions
if {[info exists partition_views]} {
  dict for {partition views} $partition_views {
    read_liberty $views/${partition}_[string tolower $corner].lib
  }
}
