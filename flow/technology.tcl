read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# hardened partitions
if {[info exists partition_views]} {
  dict for {partition views} $partition_views {
    read_lef $views/$partition.lef
  }
}
