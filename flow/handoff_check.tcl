set handoff $::env(HANDOFF_DIR)
set step $::env(STEP)
set result [open $::env(RESULT) w]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set top register_store
set views $handoff/$top

# abstract and timing view in a wrapper
# OpenROAD links the wrapper against the top's LEF and Liberty alone, as a chip's floorplan would.
if {$step eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/$top.lef
  read_liberty $views/${top}_ss.lib
  read_verilog $::env(WRAPPER)
  puts "check: link begins"
  link_design cluster_wrapper
  puts "check: link ends"
  set master [[ord::get_db] findMaster $top]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set inst [[ord::get_db_block] findInst u_cluster]
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  puts $result "lef_signal_pins $signals"
  puts $result "wrapper_connections $connected"
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $result [format "lef_size_um %.3f %.3f" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
  close $result
  exit
}

# One corner's view in OpenSTA: the clock-to-output and the input setup that the wrapper sees.
if {$step eq "liberty"} {
  set corner $::env(CORNER)
  read_liberty $views/${top}_$corner.lib
  read_verilog $::env(WRAPPER)
  puts "check: link begins"
  link_design cluster_wrapper
  puts "check: link ends"
  create_clock -name clk -period 938 [get_ports clk]
  # The view's clock-to-output arcs count from the clock pin and include the block's insertion delay, and
  # its clk pin carries that insertion as clock tree path arcs. With an ideal clock OpenSTA takes the
  # clock tree path off each arrival, so the figure read was the arc less the view's max_clock_tree_path,
  # whose rise value write_timing_model gave as 564.8 ps at SS against 208.0 ps at TT in top-route-18 (and
  # 277.1 ps at SS in top-route-14): tile_data[95] read 415.4 ps at SS for an arc of 980.1 ps. The clock
  # is propagated, as a chip's timing of the placed block has it, so the figure is the arc itself.
  set_propagated_clock [get_clocks clk]
  set data_inputs [get_ports {dec_* attr_* tile_* alu_* res_*} -filter "direction == input"]
  set data_outputs [get_ports {dec_* attr_* tile_* alu_* res_*} -filter "direction == output"]
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk $data_outputs
  foreach {name ports} [list input $data_inputs output $data_outputs] {
    set through [expr {$name eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $through $ports -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $result "${name}_setup_slack_ps none"
      continue
    }
    puts $result [format "%s_setup_slack_ps %.1f %s" $name [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
  close $result
  exit
}

# one mode's written constraints on the handed-off netlist and parasitics, at SS
set level $::env(LEVEL)
set mode $::env(MODE)
set families {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach family $families {
    read_liberty $libdir/asap7sc7p5t_[format $family $vt]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $libdir/$macro.lib
}
if {$level eq $top} {
  read_liberty $handoff/store_slice/store_slice_ss.lib
}
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/$level.spef
puts "check: read_sdc begins"
read_sdc $handoff/$level/${level}_$mode.sdc
puts "check: read_sdc ends"

# The written file, read and written again, must come back with the same commands.
write_sdc -no_timestamp $::env(RESULT).sdc

if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
puts $result [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $result [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $result
