set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set_thread_count 4
source $platform/liberty_suppressions.tcl

# The kit ships a second SIMPLE library at FF whose arcs differ from SS and TT, so each family is read by
# the release that every corner has.
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach family $families {
      read_liberty -corner $corner $libdir/asap7sc7p5t_[format $family $vt [string toupper $corner]]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $libdir/$macro.lib
  }
  # Without its views a hardened partition stands untimed: the top's tree balanced the slices' clock pins,
  # not their registers, and no repair saw a path across a slice's edge.
  if {[info exists partition_views]} {
    dict for {partition views} $partition_views {
      read_liberty -corner $corner $views/${partition}_$corner.lib
    }
  }
}
