set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
read_db $build/9_route_detail.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# extracted timing
# Hold at global route reads a few picoseconds better than after extraction on short register pairs, so the
# last misses are mended here on the routed database, with its own parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -min -digits 1

# edits
# Only new and resized cells move: every other placed cell is locked around the legalizer.
remove_fillers
set placed_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
set before [llength [$block getInsts]]
set eco_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
set_dont_use $eco_dont_use
unset_dont_use $hold_buffers

# slew repair
# As at global route, the design's transition limit covers the slices' inputs, which their views leave open.
set_max_transition 320 [current_design]
# repair_design stopped here on RSZ-0074, a net that it could not find in the global routes. Instead the
# driver of each net whose extracted slew comes within eco_slew_margin percent of its limit takes the next
# wider cell of its own function and threshold voltage, until the slew clears that margin.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 5
}

proc slew_drivers {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit slew slack]
        || $slack >= $limit * $margin / 100.0} {
      continue
    }
    set net [get_nets -of_objects [sta::find_pin $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

proc stronger_master {inst} {
  global eco_dont_use
  set pattern {^(.*?)x[0-9p]+f?(_.*)$}
  if {![regexp $pattern [[$inst getMaster] getName] -> function suffix]} {
    return ""
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name -> other other_suffix] || $other ne $function || $other_suffix ne $suffix
          || [$master getWidth] <= $width} {
        continue
      }
      set allowed 1
      foreach excluded $eco_dont_use {
        if {[string match $excluded $name]} {
          set allowed 0
        }
      }
      if {$allowed && ($best eq "" || [$master getWidth] < [$best getWidth])} {
        set best $master
      }
    }
  }
  return $best
}

set resized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach inst [slew_drivers $eco_slew_margin] {
    set master [stronger_master $inst]
    if {$master ne ""} {
      puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName] for slew"
      $inst swapMaster $master
      incr changed
    }
  }
  incr resized $changed
  if {!$changed} {
    break
  }
}

# port register clocks
# The port budgets count from the registers' mean clock arrival, but the tree builder balances the free
# registers against the gated branches, and a branch at the far end of a heavily loaded tree net runs late.
# A port register clocked further than eco_port_skew (ps) from the mean at some corner moves to the nearest
# leaf net within eco_leaf_distance (um), behind the same clock gates, whose registers lie within
# eco_port_skew. Its data paths are repaired with the others below.
source flow/netlist_checks.tcl
set moved_registers 0

proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if {[buffer_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the largest distance from the mean in ps over the corners
proc worst_offset {times means} {
  set worst 0.0
  dict for {corner time} $times {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  return [expr {$worst * 1e12}]
}

if {[info exists eco_port_skew]} {
  if {![info exists eco_leaf_distance]} {
    set eco_leaf_distance 25
  }
  set units [$block getDbUnitsPerMicron]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
      lappend data_inputs $port
    }
  }
  set port_registers [dict create]
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }

  set clock_report [open $build/9_eco_port_clocks.txt w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set corner_times [dict create]
    set leaf_times [dict create]
    dict for {pin times} $pins {
      set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
      dict for {corner time} $times {
        dict lappend corner_times $corner $time
        dict lappend leaf_times [list [$net getName] $corner] $time
      }
    }
    set means [dict map {corner values} $corner_times {mean $values}]
    set leaf_means [dict create]
    dict for {key values} $leaf_times {
      lassign $key name corner
      dict set leaf_means $name $corner [mean $values]
    }

    dict for {pin times} $pins {
      set offset [worst_offset $times $means]
      if {![dict exists $port_registers [get_full_name [$pin instance]]] || $offset <= $eco_port_skew} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set root [clock_root [$iterm getNet]]
      lassign [$inst getLocation] x y
      set best ""
      dict for {name leaf_times} $leaf_means {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [clock_root $net] ne $root} {
          continue
        }
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($units)}]
        set leaf_offset [worst_offset $leaf_times $means]
        if {$distance <= $eco_leaf_distance && $leaf_offset <= $eco_port_skew
            && ($best eq "" || $distance < $best_distance)} {
          set best $net
          set best_offset $leaf_offset
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts $clock_report [format "%-50s %5.1f ps from the mean, no leaf within reach" [$inst getName] $offset]
        continue
      }
      puts $clock_report [format "%-50s %5.1f ps from the mean, to %-32s %5.1f ps, %5.1f um away" [$inst getName] \
        $offset [$best getName] $best_offset $best_distance]
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
    }
  }
  close $clock_report
}

# setup and hold repair
# A moved register loses the clock lead that its input paths had, so setup is repaired first where
# registers moved, with a margin for the rerouted clock wire. The hold margin covers the difference
# between this session's extraction and the sign-off's.
set eco_setup_margin 5
set eco_hold_margin 4
if {$moved_registers} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $max_utilization}]

# legalization
set locked {}
dict for {name master} $placed_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The detailed router does not mend the old wires of nets that gained or lost a pin: run on them, it drew
# a million markers. Every signal wire goes, and the detailed router starts again from the updated guides,
# which keep the other nets' paths. A fresh global route instead lost 39 ps of setup at SS.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, $resized resized, $moved_registers registers moved, $rerouted nets routed again"

detailed_route \
  -output_drc $build/9_eco_drc.rpt \
  -save_guide_updates \
  -verbose 1

# fill
set fill_masters {}
foreach cell $fill_cells {
  foreach flavor {L R SL} {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/9_eco.odb
