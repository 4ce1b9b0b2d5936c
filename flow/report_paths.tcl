proc report_worst_paths {file count} {
  set report [open $file w]
  puts $report [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    if {![[get_property $path_end startpoint] is_top_level_port]} {
      incr levels -1
    }
    puts $report [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] $levels $start \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $report
}
