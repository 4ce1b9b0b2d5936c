# Flat hold stage of the top, on the routed database after the threshold-voltage trim
# The ECO rounds time each slice by its Liberty view, which cannot show how a path from the top meets the
# registers inside the slice (see flow/flat_hold.tcl). This stage runs in two steps around the flat sessions:
#   STEP=prepare writes the input's netlist, extraction and database (named apart as the sessions read them);
#   STEP=edit reads the flat sessions' lists (HOLD_LISTS), puts hold buffers ahead of each listed slice input
#   until its hold slack by the views has grown at each corner by what it lacked flat, routes the touched nets
#   with the other wires kept, and writes OUTPUT_DB.
# A buffer adds the same delay to every path through the pin, so the growth is measured on the views' func
# hold at the pin, as the ECO rounds measure the test modes' misses, and its cost to setup on the views' func
# setup at SS. A pin keeps what it had, and the report says so, where its flat setup slack less that cost, or
# its setup slack by the views, would fall under eco_setup_margin. The ECO rounds time setup at the slices'
# inputs with a wider uncertainty in place of flat timing; this stage has the flat slack and times the views
# with the clock's own uncertainty, as the sign-off does.
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/net_names.tcl
source flow/netlist_checks.tcl
source flow/eco_edit.tcl
set corners $repair_corners
source flow/corners.tcl
set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
set stem [file rootname $output_db]
read_db $input_db
puts "eco_flat: [name_nets_apart [ord::get_db_block]] nets renamed apart from instances"
set block [ord::get_db_block]

if {$::env(STEP) eq "prepare"} {
  write_db ${stem}_before.odb
  write_verilog -remove_cells {FILLER* TAPCELL*} ${stem}_before.v
  exec env INPUT_DB=${stem}_before.odb SPEF_FILE=${stem}_before.spef openroad -no_init -exit flow/extract.tcl \
    > ${stem}_extract.log 2>@1
  exit
}
if {$::env(STEP) ne "edit"} {
  error "STEP is $::env(STEP), neither prepare nor edit"
}

# The lists: each slice input with the delay (ps) that it lacks at each corner, the most of any mode; and each
# slice input's flat setup slack at SS, the least of any mode.
proc read_list {list body} {
  global corners
  set file [open $list]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 1] ni $corners || ![string is double -strict [lindex $line 2]]} {
      error "$list: unparsed line: $line"
    }
    uplevel 1 [list lassign $line name corner value]
    uplevel 1 $body
  }
  close $file
}
set lacks [dict create]
foreach list $::env(HOLD_LISTS) {
  read_list $list {
    if {![dict exists $lacks $name $corner] || [dict get $lacks $name $corner] < $value} {
      dict set lacks $name $corner $value
    }
  }
}
set flat_setup [dict create]
foreach list $::env(SETUP_LISTS) {
  read_list $list {
    if {$corner eq "ss" && (![dict exists $flat_setup $name] || [dict get $flat_setup $name] > $value)} {
      dict set flat_setup $name $value
    }
  }
}
if {![dict size $flat_setup]} {
  error "the setup lists give no flat setup slack at ss"
}
puts "eco_flat: [dict size $lacks] slice inputs listed"

# timing by the views, as the ECO rounds have it
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $corners {
  read_spef -corner $corner ${stem}_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/partitions.tcl
derate_partitions_early
set eco_setup_margin 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc corner_slack {delay pin corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -to $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
proc corner_hold {pin corner} {
  return [corner_slack min $pin $corner]
}

# edits
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] 1
  }
}
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set new_cells {}
set report [open ${stem}_buffers.txt w]
dict for {name corner_lacks} $lacks {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "listed slice input $name is not found in $input_db"
  }
  if {![dict exists $flat_setup $name]} {
    error "$name has no flat setup slack at ss in the setup lists"
  }
  set setup_before [corner_slack max $pin ss]
  if {$setup_before eq ""} {
    error "$name has no setup check by the views at ss"
  }
  set before [dict create]
  dict for {corner lack} $corner_lacks {
    dict set before $corner [corner_hold $pin $corner]
    if {[dict get $before $corner] eq ""} {
      error "$name has no hold check by the views at $corner, so a buffer's delay cannot be measured there"
    }
  }
  set added {}
  set met 0
  while {!$met && [llength $added] < 2} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins $pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name flat_hold -net_name flat_hold]
    lappend added [sta::sta_to_db_inst $buffer]
    foreach master $hold_buffers {
      [lindex $added end] swapMaster [[ord::get_db] findMaster $master]
      set met 1
      dict for {corner lack} $corner_lacks {
        if {[corner_hold $pin $corner] - [dict get $before $corner] < $lack} {
          set met 0
        }
      }
      if {$met} {
        break
      }
    }
  }
  set setup [corner_slack max $pin ss]
  set setup_flat [expr {[dict get $flat_setup $name] - ($setup_before - $setup)}]
  set gains [lmap {corner lack} $corner_lacks {
    format "%s lacked %.1f gained %.1f" $corner $lack [expr {[corner_hold $pin $corner] - [dict get $before $corner]}]
  }]
  set figures [format "setup %.1f ps by the views, %.1f flat" $setup $setup_flat]
  if {$setup < $eco_setup_margin || $setup_flat < $eco_setup_margin} {
    foreach inst [lreverse $added] {
      remove_buffer $inst
    }
    puts $report [format "%-32s left with %d buffers: %s; %s" $name [llength $added] $figures [join $gains ", "]]
    continue
  }
  lappend new_cells {*}$added
  puts $report [format "%-32s %s, %s, %s; %s" $name [join [lmap inst $added {[$inst getMaster] getName}] " "] \
    [expr {$met ? "met" : "short"}] $figures [join $gains ", "]]
}
close $report
puts "eco_flat: [llength $new_cells] hold buffers"

# legalization: only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Only the wires of the nets that the edits touched go: the nets of each new buffer and of every cell within
# eco_route_clearance (um) of it, as in the ECO rounds. The detailed router keeps the other wires.
if {![info exists eco_route_clearance]} {
  set eco_route_clearance 1.0
}
set touched [dict create]
add_nearby_nets $block $new_cells [expr {round($eco_route_clearance * $units)}] touched
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_flat: [dict size $touched] nets routed again"

# routing, in a session of its own as in the ECO rounds (flow/eco_edit.tcl)
route_edited $stem $output_db 0 eco_flat
