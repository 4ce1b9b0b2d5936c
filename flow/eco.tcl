set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/netlist_checks.tcl
source flow/net_names.tcl
source flow/route_fill.tcl
source flow/eco_edit.tcl
set corners $repair_corners
source flow/corners.tcl
# A first round runs on the detailed route. A level can run more rounds, each on the one before: each
# extracts the routed result of the last, so its repairs see the wires of the cells that the last one added.
if {[info exists ::env(INPUT_DB)]} {
  set input_db $::env(INPUT_DB)
  set output_db $::env(OUTPUT_DB)
} else {
  set input_db $build/9_route_detail.odb
  set output_db $build/9_eco.odb
}
set stem [file rootname $output_db]
read_db $input_db
# A later round's input holds the last round's repeaters, whose nets carry their names.
puts "eco: [name_nets_apart [ord::get_db_block]] nets renamed apart from instances"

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
set ::env(INPUT_DB) $input_db
set ::env(SPEF_FILE) ${stem}_before.spef
exec openroad -no_init -exit flow/extract.tcl > ${stem}_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner ${stem}_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -min -digits 1

# test modes' hold misses, listed on this round's input (see test modes' hold below)
if {![info exists eco_test_hold_modes]} {
  set eco_test_hold_modes {}
}
foreach mode $eco_test_hold_modes {
  exec env SDC_FILE=constraints/$level/$mode.sdc HOLD_LIST=${stem}_hold_$mode.txt INPUT_DB=$input_db \
    SPEF_FILE=${stem}_before.spef openroad -no_init -exit flow/mode_hold.tcl > ${stem}_hold_$mode.log 2>@1
}

source flow/partitions.tcl

# slice inputs
# Uncertainty set on a pin takes the place of the clock's, for setup and hold alike, so both are set.
if {[info exists eco_partition_setup_uncertainty]} {
  foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[sta::is_clock $pin]} {
        set_clock_uncertainty -setup $eco_partition_setup_uncertainty $pin
        set_clock_uncertainty -hold $eco_partition_hold_uncertainty $pin
      }
    }
  }
  report_worst_slack -max -digits 1
}

# func hold at the test modes' listed pins on this round's input (see test modes' hold below)
# The partitions' early derate set here stands for the session, so the hold repair times them the same way.
# It moves no setup path.
proc corner_hold {pin corner} {
  set paths [find_timing_paths -path_delay min -scenes $corner -to $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

derate_partitions_early
set input_hold [dict create]
foreach mode $eco_test_hold_modes {
  set file [open ${stem}_hold_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} {
      foreach {corner lack} [lrange $line 1 end] {
        dict set input_hold [lindex $line 0] $corner [corner_hold $pin $corner]
      }
    }
  }
  close $file
}

# edits
# Only new, resized and moved cells move: every other placed cell is locked around the legalizer.
remove_fillers
set placed_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
set before [llength [$block getInsts]]
set eco_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
set_dont_use $eco_dont_use
unset_dont_use $hold_buffers

# slew and capacitance repair
# As at global route, the design's transition limit covers the slices' inputs, which their views leave open.
set_max_transition 320 [current_design]
# repair_design stopped here on RSZ-0074, a net that it could not find in the global routes. Instead the
# driver of each net whose extracted slew comes within eco_slew_margin percent of its limit, or whose load
# comes within eco_cap_margin percent of the driver's capacitance limit, takes the next wider cell of its own
# function and threshold voltage, until both clear their margins. The capacitance margin covers what the
# detailed route after the ECO adds to a net: a net repaired to its limit here can end a few hundredths of a
# femtofarad over it at sign-off.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 5
}
if {![info exists eco_cap_margin]} {
  set eco_cap_margin 0
}

proc electrical_drivers {} {
  global eco_slew_margin eco_cap_margin
  set drivers [dict create]
  foreach {check margin} [list -max_slew $eco_slew_margin -max_capacitance $eco_cap_margin] {
    sta::redirect_string_begin
    report_check_types $check -max_count 1000
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]
          || $slack >= $limit * $margin / 100.0} {
        continue
      }
      set net [get_nets -of_objects [sta::find_pin $name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}

# the masters of an instance's function and threshold voltage that the stage may use, its own among them
proc same_kind_masters {inst} {
  global eco_dont_use
  set pattern {^(.*?)x[0-9p]+f?(_.*)$}
  if {![regexp $pattern [[$inst getMaster] getName] -> function suffix]} {
    return {}
  }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name -> other other_suffix] || $other ne $function || $other_suffix ne $suffix} {
        continue
      }
      set allowed 1
      foreach excluded $eco_dont_use {
        if {[string match $excluded $name]} {
          set allowed 0
        }
      }
      if {$allowed || $master eq [$inst getMaster]} {
        lappend masters $master
      }
    }
  }
  return $masters
}

proc stronger_master {inst} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach master [same_kind_masters $inst] {
    if {[$master getWidth] > $width && ($best eq "" || [$master getWidth] < [$best getWidth])} {
      set best $master
    }
  }
  return $best
}

set units [$block getDbUnitsPerMicron]
set resized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach inst [electrical_drivers] {
    set master [stronger_master $inst]
    if {$master ne ""} {
      puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName] for slew or load"
      $inst swapMaster $master
      incr changed
    }
  }
  incr resized $changed
  if {!$changed} {
    break
  }
}

# long nets
# Where even the widest cell of the driver's kind leaves the slew over the margin, the wire is too long for
# one driver. A net with one distant load gets a repeater halfway along it, and a net with several loads gets
# a repeater at the centre of each half of them. A copy of the driver would leave the driver's own driver
# both halves' wires. A clock leaf net whose registers see more than eco_clock_slew (ps) is split by location
# into groups of at most eco_clock_span (um) of half perimeter, one for its buffer and one for each copy of
# it, each at its group's centre, so that all keep one depth. Halving such a net once can still leave a
# half's buffer far from its registers. Each slice input over eco_partition_slew (ps) counts as a long net,
# since the slices' views were written with a sharp edge at their inputs and hide what a slow edge costs the
# hold buffers inside. A slice output that drives more than eco_partition_load (fF) gets a repeater at its
# pin. A level turns all this on with eco_long_nets, and the slice leaves it off.
if {![info exists eco_repeater]} {
  set eco_repeater BUFx4f_ASAP7_75t_L
}
# A split clock leaf's groups span at most this half perimeter (um).
if {![info exists eco_clock_span]} {
  set eco_clock_span 40
}
# A load nearer its driver than this (um) has a weak driver rather than a long wire, and gets a wider one.
if {![info exists eco_repeater_distance]} {
  set eco_repeater_distance 20
}
set long_nets [dict create]
if {[info exists eco_long_nets] && $eco_long_nets} {
  foreach inst [electrical_drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set long_nets [[$iterm getNet] getName] slew
      }
    }
  }
}
if {[info exists eco_long_nets] && $eco_long_nets && [info exists eco_partition_slew]} {
  foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {![sta::is_clock $pin] && [get_property $pin slew_max] > $eco_partition_slew} {
        dict set long_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] partition
      }
    }
  }
}
if {[info exists eco_long_nets] && $eco_long_nets && [info exists eco_partition_load]} {
  foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      sta::redirect_string_begin
      report_net [get_full_name $net]
      regexp {Total capacitance:\s+([0-9.]+)} [sta::redirect_string_end] -> load
      if {$load > $eco_partition_load} {
        dict set long_nets [[sta::sta_to_db_net $net] getName] output
      }
    }
  }
}
if {[info exists eco_long_nets] && $eco_long_nets && [info exists eco_clock_slew]} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      dict set long_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] clock
    }
  }
}
set long_report [open ${stem}_long_nets.txt w]
set repeaters 0
set split_nets 0
dict for {name reason} $long_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} {
    puts $long_report [format "%-50s %-9s left: no driver of the design's own" $name $reason]
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [lindex $sinks 0] x y
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
  if {$reason eq "output"} {
    set location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]]
    insert_buffer -buffer_cell $eco_repeater -load_pins [get_pins -of_objects [get_nets $name] -filter "direction==input"] \
      -location $location -buffer_name eco_repeater -net_name eco_repeater
    puts $long_report [format "%-50s %-9s repeater at the pin, %d sinks" $name $reason [llength $sinks]]
    incr repeaters
  } elseif {[llength $sinks] == 1 && $distance < $eco_repeater_distance} {
    set master ""
    if {![[[$driver getInst] getMaster] isBlock]} {
      set master [stronger_master [$driver getInst]]
    }
    if {$master eq ""} {
      puts $long_report [format "%-50s %-9s left: %.1f um from %s, a block or the widest of its kind" \
        $name $reason $distance [[$driver getInst] getName]]
    } else {
      [$driver getInst] swapMaster $master
      puts $long_report [format "%-50s %-9s driver to %s, %.1f um" $name $reason [$master getName] $distance]
      incr resized
    }
  } elseif {[llength $sinks] == 1} {
    set location [list [expr {($driver_x + $x) / 2.0 / $units}] [expr {($driver_y + $y) / 2.0 / $units}]]
    set load [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    insert_buffer -buffer_cell $eco_repeater -load_pins $load -location $location \
      -buffer_name eco_repeater -net_name eco_repeater
    puts $long_report [format "%-50s %-9s repeater at %.1f %.1f" $name $reason {*}$location]
    incr repeaters
  } elseif {$reason eq "clock" && [buffer_cell [$driver getInst]]} {
    set groups [split_by_location $sinks [llength $sinks] [expr {$eco_clock_span * $units}]]
    copy_driver [$driver getInst] [[$driver getMTerm] getName] $groups split [$net getSigType]
    puts $long_report [format "%-50s %-9s split between %s and %d copies, %d sinks" $name $reason \
      [[$driver getInst] getName] [expr {[llength $groups] - 1}] [llength $sinks]]
    incr split_nets
  } elseif {[llength $sinks] > 1} {
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    foreach group [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}]] {
      set xs [lmap sink $group {lindex $sink 0}]
      set ys [lmap sink $group {lindex $sink 1}]
      # A half of one sink gets its repeater halfway to it, as a net of one distant load does. A repeater at
      # the sink's own pin would leave the driver the whole wire.
      if {[llength $group] == 1} {
        lappend xs $driver_x
        lappend ys $driver_y
      }
      set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]]
      set loads [lmap sink $group {dict get $sta_pins [lindex $sink 2]}]
      insert_buffer -buffer_cell $eco_repeater -load_pins $loads -location $location \
        -buffer_name eco_repeater -net_name eco_repeater
      incr repeaters
    }
    puts $long_report [format "%-50s %-9s a repeater for each half of its %d sinks" $name $reason [llength $sinks]]
    incr split_nets
  } else {
    puts $long_report [format "%-50s %-9s left: %d sinks behind %s" $name $reason [llength $sinks] \
      [[[$driver getInst] getMaster] getName]]
  }
}
close $long_report

# test clock ports
# The tree builder starts clk and pclk with a buffer of its own at the port, and the clock delay step gives
# the top's test clocks theirs before it balances the groups. A clock port that still drives its loads
# directly, whether the mode's or a test clock, which func holds low, gets the clock buffer here.
set clock_ports [get_ports -quiet scan_clk_*]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports $source
  }
}
set port_buffers 0
foreach port $clock_ports {
  incr port_buffers [buffer_clock_port [get_full_name $port] $clock_buffer eco_port_]
}
puts "eco: $repeaters repeaters, $split_nets nets split, $port_buffers clock port buffers"

# port register clocks
# The port budgets count from the registers' mean clock arrival, but the tree builder balances the free
# registers against the gated branches, and a branch at the far end of a heavily loaded tree net runs late.
# A port register clocked further than eco_port_skew (ps) from the mean at some corner moves to the nearest
# leaf net within eco_leaf_distance (um), behind the same clock gates, whose registers lie within
# eco_port_skew. Its data paths are repaired with the others below.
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

  set clock_report [open ${stem}_port_clocks.txt w]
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
# Setup is repaired first, since a moved register loses the clock lead that its input paths had, and the
# extracted wires leave some endpoints short where the global-route repair stopped. The repair buffers as
# well as resizing, because threshold voltage and size alone leave such endpoints failing. The hold margin
# covers the difference between this session's extraction and the sign-off's.
set eco_setup_margin 5
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 4
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]

# partition clocks
# The tree stage places each partition's clock pin by its views' mean inner arrival, but a partition's inputs
# can still miss setup while its outputs have slack to spare, or the other way round. Where a partition's
# worst input or output misses setup, the buffer that drives its clock pin takes the size of its kind and
# threshold voltage that gives the larger of the two worst slacks, as long as the clock pin's slew stays
# within eco_clock_slew and the hold slack at the partition's inputs and outputs keeps eco_hold_margin (or,
# where it was less, does not fall). Setup is then repaired again. The trim times func only, although the
# same buffers carry the scan clock in capture, whose hold the sign-off judges.
proc partition_slacks {inst} {
  set slacks [dict create setup_in 1e9 setup_out 1e9 hold_in 1e9 hold_out 1e9]
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "INF" && $slack < [dict get $slacks ${kind}_$side]} {
        dict set slacks ${kind}_$side $slack
      }
    }
  }
  return $slacks
}

set trimmed 0
set trim_report [open ${stem}_partition_clocks.txt w]
foreach inst $partitions {
  set db_inst [sta::sta_to_db_inst $inst]
  set slacks [partition_slacks $inst]
  if {min([dict get $slacks setup_in], [dict get $slacks setup_out]) >= 0} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
    }
  }
  set driver [[sta::sta_to_db_net [get_nets -of_objects $clock_pin]] getFirstOutput]
  if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
    puts $trim_report [format "%-12s left: its clock pin has no buffer of its own" [$db_inst getName]]
    continue
  }
  set buffer [$driver getInst]
  set original [$buffer getMaster]
  set best $original
  set best_score [expr {min([dict get $slacks setup_in], [dict get $slacks setup_out])}]
  foreach master [same_kind_masters $buffer] {
    $buffer swapMaster $master
    set trial [partition_slacks $inst]
    set score [expr {min([dict get $trial setup_in], [dict get $trial setup_out])}]
    set hold_kept 1
    foreach side {in out} {
      if {[dict get $trial hold_$side] < min($eco_hold_margin, [dict get $slacks hold_$side])} {
        set hold_kept 0
      }
    }
    if {$hold_kept && [get_property $clock_pin slew_max] <= $eco_clock_slew && $score > $best_score + 1} {
      set best $master
      set best_score $score
    }
  }
  $buffer swapMaster $best
  set final [partition_slacks $inst]
  puts $trim_report [format "%-12s %-28s %s to %s: setup in %.1f out %.1f ps, then %.1f and %.1f ps" \
    [$db_inst getName] [$buffer getName] [$original getName] [$best getName] \
    [dict get $slacks setup_in] [dict get $slacks setup_out] [dict get $final setup_in] [dict get $final setup_out]]
  if {$best ne $original} {
    incr trimmed
  }
}
close $trim_report
if {$trimmed} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
}

repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $max_utilization}]

# test modes' hold
# Each listed pin gets hold buffers ahead of it, the smallest first and then the next larger, and a second
# in series where the largest is not enough, until its func hold slack has grown at every corner by what it
# lacked in the test mode, since a buffer adds the same delay to the path in either mode. The growth counts
# from the round's input, so the func repair's own buffers count towards it: counted from after that repair,
# top-route-16's first round added 814 buffers for capture, most on paths out of the slices that the func
# repair had buffered already. A pin whose func setup slack would fall under eco_setup_margin keeps what it
# had, and the report says so.
set test_buffers 0
set test_report [open ${stem}_hold_test_modes.txt w]
foreach mode $eco_test_hold_modes {
  set file [open ${stem}_hold_$mode.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set name [lindex $line 0]
    set lacks [lrange $line 1 end]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $test_report [format "%-8s %-60s left: not found" $mode $name]
      continue
    }
    # A pin that func does not time for hold at some corner has no func slack to measure a buffer by, and
    # is left.
    set func_hold [dict create]
    set met 1
    dict for {corner lack} $lacks {
      dict set func_hold $corner [dict get $input_hold $name $corner]
      set now [corner_hold $pin $corner]
      if {$now eq "" || [dict get $func_hold $corner] eq "" || $now - [dict get $func_hold $corner] < $lack} {
        set met 0
      }
    }
    if {"" in [dict values $func_hold]} {
      puts $test_report [format "%-8s %-60s left: no func hold path at every corner" $mode $name]
      continue
    }
    if {$met} {
      puts $test_report [format "%-8s %-60s met by the func repair, lacked %s" $mode $name $lacks]
      continue
    }
    set added {}
    while {!$met && [llength $added] < 2} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins $pin \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name test_hold -net_name test_hold]
      lappend added [sta::sta_to_db_inst $buffer]
      foreach master $hold_buffers {
        [lindex $added end] swapMaster [[ord::get_db] findMaster $master]
        set met 1
        dict for {corner lack} $lacks {
          set after [corner_hold $pin $corner]
          if {$after eq "" || $after - [dict get $func_hold $corner] < $lack} {
            set met 0
          }
        }
        if {$met} {
          break
        }
      }
    }
    set setup [get_property $pin slack_max]
    if {$setup < $eco_setup_margin} {
      foreach inst [lreverse $added] {
        remove_buffer $inst
      }
      puts $test_report [format "%-8s %-60s left: func setup %.1f ps with %d buffers" $mode $name $setup [llength $added]]
      continue
    }
    incr test_buffers [llength $added]
    puts $test_report [format "%-8s %-60s %s, lacked %s, %s" $mode $name \
      [join [lmap inst $added {[$inst getMaster] getName}] " "] $lacks [expr {$met ? "met" : "short"}]]
  }
}
close $test_report
puts "eco: $test_buffers hold buffers for the test modes"

# legalization
set locked {}
dict for {name placed} $placed_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $placed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the wires of the nets that the edits touched go: each net whose pins changed, and every net of a cell
# that was added, resized or moved or that stands within eco_route_clearance (um) of one. The detailed router
# keeps the other wires as they are and routes these from the updated guides. With the neighbours' wires kept,
# the first such route of top-route-14's ECO stopped on a flop's scan enable next to a new cell that had no
# access point left (DRT-1231).
if {![info exists eco_route_clearance]} {
  set eco_route_clearance 1.0
}
global_route -end_incremental
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set units [$block getDbUnitsPerMicron]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" && (![dict exists $placed_masters $name]
      || [dict get $placed_masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]])} {
    lappend changed_cells $inst
  }
}
add_nearby_nets $block $changed_cells [expr {round($eco_route_clearance * $units)}] touched
# The slice's round (1,591 of its 28,628 nets) routed clean in 6.5 minutes this way, while the top's first
# round of top-route-14 (18,986 of its 62,856 nets) stopped with DRT-1231 after 23 minutes and had to route
# every net again. Above eco_route_touched_share (percent) of the routed nets, every wire goes at once.
if {![info exists eco_route_touched_share]} {
  set eco_route_touched_share 10
}
set routed_nets [dict size $routed_pins]
set route_all [expr {100.0 * [dict size $touched] / $routed_nets > $eco_route_touched_share}]
set rerouted $routed_nets
if {!$route_all} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, $resized resized, $repeaters repeaters,\
  $split_nets nets split, $moved_registers registers moved, $rerouted nets routed again"

# routing, in a session of its own (flow/eco_edit.tcl)
route_edited $stem $output_db $route_all eco
