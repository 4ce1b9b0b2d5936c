# detailed route and fill, for the route stage and each ECO round alike
# The router runs on a level's route_threads, or eight. The slice's routed databases and views came out the
# same byte for byte at four and at eight threads, and at eight the route stage took under half the time.
proc route_and_fill {drc_report} {
  global route_threads fill_cells
  set_thread_count [expr {[info exists route_threads] ? $route_threads : 8}]
  detailed_route \
    -output_drc $drc_report \
    -save_guide_updates \
    -verbose 1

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
}
