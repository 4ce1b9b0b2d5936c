set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 4
}

# hold misses of a test mode
# The ECO's repairs time func alone. This session times the same database and extraction in another mode,
# with the partitions' arcs derated early as the ECO's hold repair has them, and lists each data pin of a
# cell whose hold slack lies under eco_hold_margin, with the delay (ps) that it lacks at each corner.
read_db $::env(INPUT_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/partitions.tcl
derate_partitions_early
report_worst_slack -min -digits 1

# A session's paths last only until the next search, so each corner's are read out before the next.
set lacks [dict create]
set ports [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $name]]} {
      dict set ports $name 1
      continue
    }
    dict set lacks $name $corner [format %.1f [expr {$eco_hold_margin - [get_property $path slack]}]]
  }
}

set file [open $::env(HOLD_LIST) w]
dict for {name corner_lacks} $lacks {
  set line [list $name]
  foreach corner $corners {
    lappend line $corner [expr {[dict exists $corner_lacks $corner] ? [dict get $corner_lacks $corner] : "0.0"}]
  }
  puts $file [join $line " "]
}
close $file
puts "mode_hold: [dict size $lacks] pins listed, [dict size $ports] ports left to their budgets"
