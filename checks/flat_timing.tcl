set mode $::env(MODE)
set corner $::env(CORNER)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set result $::env(RESULT)

# libraries of one corner
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach family $families {
    read_liberty $libdir/asap7sc7p5t_[format $family $vt [string toupper $corner]]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $libdir/$macro.lib
}

# both levels, flat
read_verilog $slice_netlist
read_verilog $top_netlist
link_design register_store
set slices [get_cells -filter "ref_name == store_slice" *]
if {[llength $slices] != 4} {
  error "expected 4 slice instances, found [llength $slices]"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
set ::clock_tree_built 1
read_sdc constraints/register_store/$mode.sdc

# With scan_en held at 1 on the clock gates, OpenSTA passes no clock edge through them, and the registers
# behind them go untimed. The constant therefore stays on the flops' scan enables alone.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# Slacks come in the libraries' unit, ps.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $result w]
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
close $file
report_checks -path_delay min -group_path_count 3 -digits 1 > [file rootname $result]_hold.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > [file rootname $result]_setup.txt
