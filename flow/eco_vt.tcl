set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/net_names.tcl
set corners $repair_corners
source flow/corners.tcl

# Threshold-voltage trim on the routed database
# Each ECO round that adds cells routes every signal wire again, and the new wires move long paths by 10 to
# 20 ps, so a round that meets setup on its own extraction can miss after its route. This stage changes no
# wire. A cell of the design's LVT logic on a path within eco_vt_setup_margin (ps) of a setup miss takes its
# SLVT twin, which has the same outline and pins, so the routed wires stand as they are; a swap that takes
# the hold slack at the cell's pins below eco_hold_margin (or lower than it was, where it was less) is undone.
# The stage repeats on the new timing until no path within the margin has a cell left to swap, or for
# eco_vt_rounds rounds. Flops are swapped too, since a path whose logic is all SLVT can still gain the faster
# clock to output of its launching flop, and the hold check at the flop's output covers every path it
# starts. Ahead of that, cells on the test modes' thin hold paths take their RVT twins (hold candidates
# below).
set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
set stem [file rootname $output_db]
read_db $input_db
puts "eco_vt: [name_nets_apart [ord::get_db_block]] nets renamed apart from instances"
set block [ord::get_db_block]

if {![info exists eco_vt_setup_margin]} {
  set eco_vt_setup_margin 3
}
if {![info exists eco_vt_rounds]} {
  set eco_vt_rounds 10
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 4
}

# extracted timing, as the ECO rounds time it
set ::env(SPEF_FILE) ${stem}_before.spef
exec openroad -no_init -exit flow/extract.tcl > ${stem}_extract.log 2>@1
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner ${stem}_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# As in the ECO rounds' hold repair, the partitions' arcs are derated early.
source flow/partitions.tcl
derate_partitions_early

set eco_vt_exclude [concat $dont_use {ICG* *_ASAP7_75t_R}]

# the twin of an LVT cell in the threshold voltage of the suffix, SLVT unless given, or "" where the cell has
# none that the stage may use or that matches its outline and pins
proc vt_twin {inst {suffix SL} {exclude ""}} {
  global eco_vt_exclude
  if {$exclude eq ""} {
    set exclude $eco_vt_exclude
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  set twin_name ${base}_ASAP7_75t_$suffix
  foreach excluded $exclude {
    if {[string match $excluded $twin_name] || [string match $excluded $name]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin]
        || [[$mterm getBBox] yMin] != [[$other getBBox] yMin] || [[$mterm getBBox] xMax] != [[$other getBBox] xMax]
        || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
      return ""
    }
  }
  return $twin
}

# a cell that drives a clock net stays as the tree stage left it
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the least hold slack (ps) at the cell's pins
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the least setup slack (ps) at the cell's pins
proc setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst slack by corner, from a path search. sta::worst_slack read -1,348.7 ps at SS after the first
# round's swaps in top-route-14, where a path search of the same session and the next extraction both read
# +2.7 ps: its tally of worst endpoints is left stale by swapMaster.
proc worst_path_slack {corner delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc slacks {} {
  global corners
  set text {}
  foreach corner $corners {
    append text [format " %s setup %.1f hold %.1f" $corner [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
  return $text
}

# hold candidates of a test mode
# A session with VT_HOLD_LIST set times its own mode's constraints, lists every logic cell on a path that
# holds by less than eco_vt_hold_margin (ps) with its RVT twin, and ends. The ECO rounds repair hold in func
# only, and these paths are slower in RVT at the cost of setup slack that the func session checks.
if {![info exists eco_vt_hold_margin]} {
  set eco_vt_hold_margin 3
}
if {![info exists eco_vt_hold_setup_guard]} {
  set eco_vt_hold_setup_guard 50
}
set hold_exclude [concat $dont_use {SDF* DFF* ICG*}]
if {[info exists ::env(VT_HOLD_LIST)]} {
  set listed [dict create]
  set bare {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $eco_vt_hold_margin] {
    set cells {}
    set has_logic 0
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {[$db_inst getName] ni $cells} {
        lappend cells [$db_inst getName]
      }
      if {[drives_clock $db_inst]} {
        continue
      }
      if {[dict exists $listed [$db_inst getName]]} {
        set has_logic 1
        continue
      }
      set twin [vt_twin $db_inst R $hold_exclude]
      if {$twin ne ""} {
        dict set listed [$db_inst getName] [$twin getName]
        set has_logic 1
      }
    }
    if {!$has_logic && [llength $cells]} {
      lappend bare $cells
    }
  }
  # A path with no logic cell, a scan chain's wire from one register's output to the next one's scan input
  # (u_apb_regs.u_core.tile_count[2] to u_apb_regs.prdata[3] at -2.6 ps in shift and capture at FF, after
  # top-route-17's last route of every net), has only its two registers to slow: its other cells, if any,
  # have no twin that the list may take. Each cell of the path is tried in its RVT twin and put back; of
  # those whose least hold slack at their own pins in this mode (the inputs they capture on included) the
  # swap raises, the one with the larger slack after it is listed. The func session then guards setup as for
  # every listed cell.
  foreach cells [lsort -unique $bare] {
    set best ""
    set best_after -1e9
    foreach name $cells {
      set db_inst [$block findInst $name]
      set twin [vt_twin $db_inst R $dont_use]
      if {[dict exists $listed $name] || $twin eq "" || [drives_clock $db_inst]} {
        continue
      }
      set now [hold_slack $db_inst]
      set original [$db_inst getMaster]
      $db_inst swapMaster $twin
      set after [hold_slack $db_inst]
      $db_inst swapMaster $original
      puts [format "eco_vt: register %s in %s, hold at its pins %.1f -> %.1f ps" $name [$twin getName] $now $after]
      if {$after > $now && $after > $best_after} {
        set best $name
        set best_twin [$twin getName]
        set best_after $after
      }
    }
    if {$best ne ""} {
      dict set listed $best $best_twin
      puts [format "eco_vt: %s listed for its RVT twin (%.1f ps after)" $best $best_after]
    }
  }
  set file [open $::env(VT_HOLD_LIST) w]
  dict for {name twin} $listed {
    puts $file "$name $twin"
  }
  close $file
  puts "eco_vt: [dict size $listed] hold candidates"
  exit
}

set swap_report [open ${stem}_swaps.txt w]
puts $swap_report "before:[slacks]"
set swapped 0
set undone 0

# hold swaps
# A listed cell takes its RVT twin where the setup slack at its pins in func stays above
# eco_vt_hold_setup_guard, and goes back where the swap takes that slack below half of it.
set slowed 0
if {[info exists ::env(VT_HOLD_LISTS)]} {
  foreach list_file $::env(VT_HOLD_LISTS) {
    set file [open $list_file]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      # Names hold escaped brackets (tile_count\[2\]), which a Tcl list would read as plain ones, so the
      # line is split on its space.
      lassign [split $line " "] name twin_name
      set db_inst [$block findInst $name]
      set twin [[ord::get_db] findMaster $twin_name]
      if {$db_inst eq "NULL" || $twin eq "NULL"} {
        error "eco_vt: $list_file names $name in $twin_name, which the database does not hold"
      }
      if {[[$db_inst getMaster] getName] eq $twin_name} {
        continue
      }
      set setup_before [setup_slack $db_inst]
      if {$setup_before < $eco_vt_hold_setup_guard} {
        puts $swap_report [format "hold %-50s kept: setup %.1f ps" $name $setup_before]
        continue
      }
      set original [$db_inst getMaster]
      $db_inst swapMaster $twin
      set setup_after [setup_slack $db_inst]
      if {$setup_after < $eco_vt_hold_setup_guard / 2.0} {
        $db_inst swapMaster $original
        puts $swap_report [format "hold %-50s kept: setup %.1f ps would fall to %.1f" $name $setup_before $setup_after]
      } else {
        puts $swap_report [format "hold %-50s %s to %s" $name [$original getName] $twin_name]
        incr slowed
      }
    }
  }
}
puts "eco_vt: $slowed cells to RVT for hold;[slacks]"
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $eco_vt_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $candidates [$db_inst getName]] || [drives_clock $db_inst]} {
        continue
      }
      set twin [vt_twin $db_inst]
      if {$twin ne ""} {
        dict set candidates [$db_inst getName] [list $db_inst $twin]
      }
    }
  }
  if {![dict size $candidates]} {
    puts "eco_vt: round $round, no cell left to swap on a path within $eco_vt_setup_margin ps"
    break
  }
  set trials {}
  dict for {name candidate} $candidates {
    lassign $candidate db_inst twin
    set hold_before [hold_slack $db_inst]
    set original [$db_inst getMaster]
    $db_inst swapMaster $twin
    lappend trials [list $db_inst $original $hold_before]
  }
  set kept 0
  foreach trial $trials {
    lassign $trial db_inst original hold_before
    set hold_after [hold_slack $db_inst]
    if {$hold_after < min($eco_hold_margin, $hold_before)} {
      $db_inst swapMaster $original
      puts $swap_report [format "round %d %-50s kept %s: hold %.1f ps would fall to %.1f" $round [$db_inst getName] \
        [$original getName] $hold_before $hold_after]
      incr undone
    } else {
      puts $swap_report [format "round %d %-50s %s to %s" $round [$db_inst getName] [$original getName] \
        [[$db_inst getMaster] getName]]
      incr kept
    }
  }
  incr swapped $kept
  puts "eco_vt: round $round, [dict size $candidates] candidates, $kept swapped;[slacks]"
  if {!$kept} {
    break
  }
}
puts $swap_report "after:[slacks]"
puts $swap_report "swapped $swapped undone $undone rounds $round slowed $slowed"
close $swap_report
puts "eco_vt: $swapped cells to SLVT, $undone undone for hold"

write_db $output_db
# No wire changed, so the router markers of the input's last route stand for this database.
file copy -force [file rootname $input_db]_drc.rpt ${stem}_drc.rpt
