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

set_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
unset_dont_use $hold_buffers
estimate_parasitics -placement
source flow/repair_setup.tcl
repair_setup
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
