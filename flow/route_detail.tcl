set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/route_fill.tcl
read_db $build/8_route_global.odb

# M1 carries the cells' pins and rails, so signal wires start on M2.
set_routing_layers -signal $signal_layers -clock $clock_layers
route_and_fill $build/9_route_detail_drc.rpt

write_db $build/9_route_detail.odb
