set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
read_db $build/7_cts.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build/8_route_global_congestion.rpt \
  -verbose

# repair on routed wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
unset_dont_use $hold_buffers
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# The slices' timing views set no transition limit on their inputs, so the repair left the nets into them
# alone (976 ps of slew and 325 ps of wire on a slice's aw_data pin). The design's limit covers them.
set_max_transition 320 [current_design]
# scan_en and test_mode are freed for the design repair, as in placement and the clock tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/repair_setup.tcl
repair_setup
repair_timing -hold -hold_margin $route_hold_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_route_global_congestion_repair.rpt

write_db $build/8_route_global.odb
