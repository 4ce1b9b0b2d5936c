set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
read_db $::env(INPUT_DB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# With scan_en held at 1, OpenSTA passes no clock edge through the clock gates, so the registers behind
# them would go without hold repair in shift. The enable is left free, which times both flop inputs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# In shift every flop takes its scan input and the macros' enables are off, so the functional inputs of a
# partition reach nothing that it captures, but its timing view keeps their hold arcs without that condition.
# The flow leaves them out of the hold repair in shift. Sign-off times them against scan_clk_top, whose edge
# comes 1.5 ns or more before a slice's. Against the ideal edge of a slice's own scan clock, as the
# constraints first had them, this repair put 7,443 buffers on them.
if {$mode eq "shift" && [info exists partition_views]} {
  set partition_inputs {}
  foreach inst [get_cells *] {
    if {[dict exists $partition_views [get_property $inst ref_name]]} {
      foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![string match *scan_in* [get_full_name $pin]] && ![sta::is_clock $pin]} {
          lappend partition_inputs $pin
        }
      }
    }
  }
  set_false_path -hold -to $partition_inputs
}

set_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
unset_dont_use $hold_buffers
estimate_parasitics -placement
source flow/repair_setup.tcl
repair_setup
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
