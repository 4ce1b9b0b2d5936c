set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
# The router runs on a level's route_threads, or eight. The slice's routed databases and views came out the
# same byte for byte at four and at eight threads, and at eight the route stage took under half the time.
set_thread_count [expr {[info exists route_threads] ? $route_threads : 8}]
read_db $build/8_route_global.odb

# M1 carries the cells' pins and rails, so signal wires start on M2.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/9_route_detail_drc.rpt \
  -save_guide_updates \
  -verbose 1

# fill
# The filler placer keeps each threshold implant with fill of its own flavor, so every flavor is offered.
set fill_masters {}
foreach cell $fill_cells {
  foreach flavor {L R SL} {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/9_route_detail.odb
