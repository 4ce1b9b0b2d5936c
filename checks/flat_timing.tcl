set result $::env(RESULT)
set scan_clocks {scan_clk_top scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}
# Capture with the five groups clocked apart has constraints of this check's own.
if {$::env(MODE) eq "capture_groups"} {
  set flat_sdc checks/flat_timing.sdc
}
source flow/flat_session.tcl

# Slacks come in the libraries' unit, ps.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $result w]
foreach item $references {
  lassign $item clock pin mean
  puts $file [format "%-8s %-3s reference %-12s %s mean_ps %s" $mode $corner $clock $pin $mean]
}
puts $file [format "%-8s %-3s setup_wns_ps %s hold_wns_ps %s" $mode $corner \
  [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]]]

# chain crossings between shift groups
if {$mode eq "shift"} {
  foreach {from to} {scan_clk_s3 scan_clk_s2 scan_clk_s2 scan_clk_s1 scan_clk_s1 scan_clk_s0 scan_clk_s0 scan_clk_top} {
    set slack [worst min -from [get_clocks $from] -to [get_clocks $to]]
    if {$slack eq ""} {
      error "no path from $from to $to: the chains do not cross there"
    }
    puts $file [format "%-8s %-3s crossing %-12s -> %-12s hold_wns_ps %s" $mode $corner $from $to $slack]
  }
}

# capture groups
# Each group's own paths must be timed, or its clock reached none of its registers. Every pair of groups with
# paths between them is reported apart.
if {$mode eq "capture_groups"} {
  foreach clock $scan_clocks {
    if {![llength [all_registers -clock [get_clocks $clock]]]} {
      error "$clock reaches no register"
    }
  }
  foreach from $scan_clocks {
    foreach to $scan_clocks {
      set setup [worst max -from [get_clocks $from] -to [get_clocks $to]]
      set hold [worst min -from [get_clocks $from] -to [get_clocks $to]]
      if {$from eq $to && ($setup eq "" || $hold eq "")} {
        error "no path within the group of $from"
      }
      if {$setup eq "" && $hold eq ""} {
        continue
      }
      if {$setup eq "" || $hold eq ""} {
        error "from $from to $to, setup [expr {$setup eq "" ? "untimed" : $setup}] and hold [expr {$hold eq "" ? "untimed" : $hold}]"
      }
      set kind [expr {$from eq $to ? "group" : "crossing"}]
      puts $file [format "%-8s %-3s %-8s %-12s -> %-12s setup_wns_ps %s hold_wns_ps %s" $mode $corner $kind $from $to \
        $setup $hold]
    }
  }
}
close $file
report_checks -path_delay min -group_path_count 3 -digits 1 > [file rootname $result]_hold.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > [file rootname $result]_setup.txt

# clock paths into the slices
# The hold path from alu_ready[0] into slice 0, with both clock paths expanded, shows where the slice's
# registers stand against the reference register of the port budgets in each mode and corner.
report_checks -path_delay min -from [get_ports {alu_ready[0]}] -format full_clock_expanded -digits 1 \
  > [file rootname $result]_alu_ready.txt
