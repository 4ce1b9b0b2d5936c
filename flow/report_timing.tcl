set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
source flow/report_paths.tcl
read_db $build/$stage.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  # A fresh session may hold no global routes, so they are made again, as the stage made them.
  if {![grt::have_routes]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
  }
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
}
read_sdc constraints/$level/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# clock groups behind the muxes, at a level with partitions
if {$mode in {func capture} && [info exists partition_views]} {
  source flow/netlist_checks.tcl
  source flow/clock_groups.tcl
  write_clock_groups $build/${stage}_clock_groups_$mode.txt
}

# slack by corner
set report [open $build/${stage}_timing_$mode.txt w]
foreach corner $corners {
  puts $report [format "%-8s %-3s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
    $mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/${stage}_paths_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/${stage}_paths_${mode}_hold.txt
if {$mode ne "func"} {
  exit
}

# design figures
report_worst_paths $build/${stage}_worst_paths.txt 30
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.txt
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 1 > $build/${stage}_clock_skew_$corner.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $build/${stage}_clock_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $build/${stage}_clock_latency_$corner.txt
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set fill_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    incr vt_count($vt)
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set report [open $build/${stage}_summary.txt w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "fill_area_um2 %.1f" $fill_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report "hold_buffers $hold_cells"
puts $report [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $report [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
foreach vt {L R SL} {
  puts $report "vt_${vt}_cells $vt_count($vt)"
}
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $vt_count(SL) / $cells}]]
close $report
