set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# A partition whose views are not written yet stays a black box here, so its paths go untimed.
if {[info exists partition_views]} {
  foreach partition [dict keys $partition_views] {
    if {![file exists [dict get $partition_views $partition]/${partition}_ss.lib]} {
      puts "note: no timing view of $partition, its paths are not timed"
      dict unset partition_views $partition
    }
  }
}
source flow/libraries.tcl
source flow/report_paths.tcl

read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macros]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macros]

# Without wires the slack is optimistic. It ranks the paths that the RTL sets.
set report [open $build/1_synth_summary.txt w]
puts $report "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_worst_paths $build/1_synth_worst_paths.txt 30
report_checks -path_delay max -group_path_count 3 -digits 1 > $build/1_synth_timing.txt
