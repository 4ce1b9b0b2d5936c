set level $::env(LEVEL)
set routed $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_DIR)/$level
set step $::env(STEP)
source flow/$level/settings.tcl

# The partitions' views are taken from beside the routed databases that are handed off, so that the top is
# timed and modelled on the slices it was built with.
if {[info exists partition_views]} {
  dict for {partition views} $partition_views {
    dict set partition_views $partition $routed/$partition/views
  }
}

# abstract
if {$step eq "abstract"} {
  read_db $routed/$level/10_final.odb
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
  exit
}

# timing view of one corner
# As for the slice's views, the functional constraints are read without a driving cell on the inputs, and
# scan_en and test_mode are freed so that the view also carries the chains' ports. Each corner has a
# session of its own: with several loaded, every view takes the slow corner's clock-to-output.
if {$step eq "liberty"} {
  set corner $::env(CORNER)
  set corners [list $corner]
  source flow/corners.tcl
  set_thread_count $::env(HANDOFF_THREADS)
  read_db $routed/$level/10_final.odb
  read_spef $routed/$level/10_final.spef
  set ::clock_tree_built 1
  set ::timing_views 1
  read_sdc constraints/$level/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  write_timing_model -library_name ${level}_$corner -cell_name $level $output/${level}_$corner.lib

  set file [open $output/${level}_${corner}_clock.txt w]
  puts $file [format "%.1f" [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e12}]]
  close $file
  exit
}

# constraints and timing of one mode
set mode $::env(MODE)
set corners $repair_corners
source flow/corners.tcl
source flow/report_paths.tcl
set_thread_count $::env(HANDOFF_THREADS)
read_db $routed/$level/10_final.odb
foreach corner $corners {
  read_spef -corner $corner $routed/$level/10_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# The reference pins that the port budgets count from are resolved here, on the routed layout, so the
# written file needs neither the project's procedures nor the sign-off tool's.
write_sdc -no_timestamp $output/${level}_$mode.sdc

set reports $output/timing
file mkdir $reports

# As in the flow's own reports, scan_en is freed in shift, because OpenSTA passes no clock through a clock gate
# whose test enable is held at 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# slack by corner
set report [open $reports/${mode}_summary.txt w]
foreach corner $corners {
  puts $report [format "%-8s %-3s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
    $mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${mode}_hold.txt
if {$mode eq "func"} {
  report_worst_paths $reports/func_worst_paths.txt 30
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 > $reports/func_clock_latency_$corner.txt
  }
}

# worst path of each port group
if {$level eq "register_store"} {
  set port_groups {
    decoder {dec_*}
    attribute_tile {attr_* tile_*}
    alu {alu_* res_*}
    apb {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
    scan {scan_in* scan_out*}
    reset {rst_n presetn}
  }
} else {
  set port_groups {
    top_facing {rst_n iss_* rd_* cmp_* aw_* ow_* bist_*}
    alu {alu_* res_*}
    scan {scan_in* scan_out*}
  }
}
proc append_line {name text} {
  set file [open $name a]
  puts $file $text
  close $file
}

set table $reports/${mode}_ports.txt
set paths $reports/${mode}_port_paths.txt
file delete $table $paths
append_line $table [format "%-15s %-6s %-3s %-5s %9s  %-40s %s" group side corner check slack_ps startpoint endpoint]
foreach {group patterns} $port_groups {
  foreach side {input output} {
    set members [get_ports -quiet -filter "direction == $side" $patterns]
    if {![llength $members]} {
      continue
    }
    set through [expr {$side eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        set found [find_timing_paths $through $members -path_delay $delay -scenes $corner \
          -group_path_count 1 -sort_by_slack]
        if {![llength $found]} {
          append_line $table [format "%-15s %-6s %-3s %-5s %9s" $group $side $corner $check unconstrained]
          continue
        }
        set path [lindex $found 0]
        append_line $table [format "%-15s %-6s %-3s %-5s %9.1f  %-40s %s" $group $side $corner $check \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        append_line $paths "$group ${side}s, worst $check path at [string toupper $corner]"
        report_checks $through $members -path_delay $delay -scenes $corner -fields {fanout cap slew} \
          -digits 1 >> $paths
      }
    }
  }
}

# chain crossings between shift groups
if {$mode eq "shift" && $level eq "register_store"} {
  set report [open $reports/shift_crossings.txt w]
  puts $report [format "%-12s %-12s %-3s %9s %9s" from to corner setup_ps hold_ps]
  foreach {from to} {scan_clk_s3 scan_clk_s2 scan_clk_s2 scan_clk_s1 scan_clk_s1 scan_clk_s0 scan_clk_s0 scan_clk_top} {
    foreach corner $corners {
      set slacks {}
      foreach delay {max min} {
        set found [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $found]} {
          error "no path from $from to $to: the chains do not cross there"
        }
        lappend slacks [get_property [lindex $found 0] slack]
      }
      puts $report [format "%-12s %-12s %-3s %9.1f %9.1f" $from $to $corner {*}$slacks]
    }
  }
  close $report
}
