# clock delay between the clock muxes
# At the top one clock reaches the registers through several clock muxes: in func the core clock those of the
# core and of each slice, in the test modes the scan clock those of the core and of the APB registers. The APB
# tree is a few buffers deep, a slice's pin stands right behind its mux, and the core's tree is several
# hundred ps deep, so the early groups would need hold buffers on every path into the core, and those buffers
# then cost setup in func. This step measures, at SS in the mode that it is given, the mean clock arrival of
# the registers behind each mux, and puts a chain of clock buffers right behind every mux whose registers
# arrive earlier than the latest group, until the groups' means lie within half a buffer. A hardened partition
# counts as its registers: its pin's arrival plus the mean arrival inside it, which its timing view's folder
# gives. With one group, as in the slice, the database passes unchanged.
#
# In capture one tester clock reaches all five groups through their own ports. Each slice's port gets a
# trunk of clock buffers to its mux, and buffers ahead of the mux's scan input then bring each slice to the
# offset from the core that it has in func, less capture_clock_lead, at SS and FF alike, because buffers
# behind the mux would also delay func, which the first step balanced.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
source flow/netlist_checks.tcl
read_db $::env(INPUT_DB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(MODE).sdc
estimate_parasitics -placement
set block [ord::get_db_block]
source flow/clock_groups.tcl

proc ss_mean {groups key} {
  return [mean [dict get $groups $key ss]]
}

set ahead [expr {$::env(MODE) eq "capture"}]
if {![info exists partition_clock_offset]} {
  set partition_clock_offset 0
}
# The core tree's trunk buffers stood 26 to 39 um apart in top-route-14.
if {![info exists scan_trunk_spacing]} {
  set scan_trunk_spacing 35
}
# A capture_clock_lead of 30 ps left the slices' capture clocks 50 ps ahead of func at global route, 20 ps
# more than this step had read, and the paths from slice 1 into the output store missed hold at FF by
# 10.7 ps (top-route-15). With none, they stood within 12 ps of func at both corners there (top-route-16).
if {![info exists capture_clock_lead]} {
  set capture_clock_lead 0
}

# Each new buffer goes right behind the mux, so the chain grows from the mux towards the tree.
if {![info exists clock_delay_buffer]} {
  set clock_delay_buffer $clock_buffer
}
set buffer_master [[ord::get_db] findMaster $clock_delay_buffer]
set added 0

# a new clock buffer and a new clock net for its output, both still unconnected
proc new_delay_buffer {} {
  global block buffer_master added
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$::env(MODE)_$added]
  set net [odb::dbNet_create $block clock_delay_net_$::env(MODE)_$added]
  $net setSigType CLOCK
  incr added
  return [list $buffer $net]
}

proc add_delay {root count} {
  global block
  set mux [$block findInst $root]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [new_delay_buffer] buffer net
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# the port that a net comes from through buffers, or ""
proc source_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set cell [$driver getInst]
    if {![buffer_cell $cell]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
}

# the mux's input from one of the ports
proc port_input {root ports} {
  global block
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] in $ports} {
      return $iterm
    }
  }
  error "no input of $root comes from [join $ports {, }]"
}

# Each new buffer goes right ahead of the mux's input from the ports, so the chain grows from the mux
# towards the port.
proc add_input_delay {root ports count} {
  global block
  set input [port_input $root $ports]
  set mux [$block findInst $root]
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    lassign [new_delay_buffer] buffer new_net
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $input connect $new_net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
  }
}

proc remove_input_delay {root ports} {
  remove_buffer [[[[port_input $root $ports] getNet] getFirstOutput] getInst]
}

# The newest buffer of a chain, right behind the mux, comes out again.
proc remove_delay {root} {
  global block
  set mux [$block findInst $root]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      remove_buffer [$iterm getInst]
      return
    }
  }
}

# scan clock trunks
# The slices' scan clock ports stood together on the west edge, 70 to 300 um from their muxes, and the design
# repair left at most two buffers on each wire. Wire delay shrinks less from SS to FF than the core tree's
# cell delay, so a slice balanced at SS in capture clocked 21 ps later against the core at FF than it does in
# func, and the ALU ready inputs missed hold (top-route-14, flat timing). The ports now stand beside the muxes,
# and each wire is rebuilt as a trunk of clock buffers at most scan_trunk_spacing (um) apart, the spacing of
# the core tree's trunk, along the port's row and then the mux's column.
proc build_trunk {root ports} {
  global block buffer_master scan_trunk_spacing
  set input [port_input $root $ports]
  set net [$input getNet]
  set chain {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      error "buffer [$inst getName] ahead of $root drives more than the trunk"
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  $input disconnect
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $input connect $net
  $net setSigType CLOCK

  set port [lindex [$net getBTerms] 0]
  set box [$port getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$input getInst] getLocation] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set units [$block getDbUnitsPerMicron]
  set count [expr {max(1, int(ceil($length / double($scan_trunk_spacing * $units))))}]
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {$i * $length / double($count)}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set name clock_trunk_[$port getName]_$i
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    set source [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $new_net
    $input connect $new_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  return $count
}

proc route_for_timing {} {
  global layer_adjustments
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

# test clock ports
# A test clock's port drove its muxes directly over a long wire. Each gets its clock buffer at the port
# before the groups are measured, so that the balance holds once the wire is driven. In capture the slices'
# ports get their trunks first.
set changed 0
set trunks [dict create]
if {$ahead} {
  set groups [group_arrivals]
  dict for {key values} $groups {
    lassign $key clock root
    if {[dict exists $partition_roots $root]} {
      set ports [lmap port [get_property [get_clocks $clock] sources] {get_full_name $port}]
      dict set trunks $root [build_trunk $root $ports]
      set changed 1
    }
  }
  detailed_placement
}
if {$::env(MODE) ne "func"} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      if {[buffer_clock_port [get_full_name $port] $clock_buffer clock_port_]} {
        set changed 1
      }
    }
  }
  if {$changed} {
    estimate_parasitics -placement
  }
}

set report [open $build/7_cts_clock_delay_$::env(MODE).txt w]

# balance in func and shift
# Every group with registers of the level's own follows the latest of them at SS, on placement parasitics.
set groups [group_arrivals]
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach clock [expr {$ahead ? {} : $clocks}] {
  set roots {}
  dict for {key values} $groups {
    lassign $key group_clock root
    if {$group_clock eq $clock && $root ne "port"} {
      lappend roots $root
    }
  }
  if {[llength $roots] < 2} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap root $roots {ss_mean $groups [list $clock $root]}]]
  foreach root $roots {
    set target [expr {$latest + ([dict exists $partition_roots $root] ? $partition_clock_offset : 0)}]
    set before [ss_mean $groups [list $clock $root]]
    set step 20.0
    set count 0
    set now $before
    # Up to eight rounds. The first adds half the buffers that a guessed step calls for and measures the step;
    # each later one adds the whole buffers that the measured step calls for, so the chain grows from below.
    for {set round 0} {$round < 8 && $target - $now > $step / 2} {incr round} {
      set more [expr {max(1, int(($target - $now) / $step * ($round ? 1.0 : 0.5)))}]
      add_delay $root $more
      incr count $more
      set changed 1
      estimate_parasitics -placement
      set last $now
      set now [ss_mean [group_arrivals] [list $clock $root]]
      # The first buffer behind a mux also takes the pin's load off the mux and gains only a few ps, so a
      # measured step counts for at least 15 ps, about a buffer's delay at SS.
      set step [expr {max(15.0, ($now - $last) / $more)}]
    }
    # A last buffer that overshoots by more than half a step comes out again.
    if {$count && $now - $target > $step / 2} {
      remove_delay $root
      incr count -1
      estimate_parasitics -placement
      set now [ss_mean [group_arrivals] [list $clock $root]]
    }
    puts $report [format "%-14s %-40s %5d registers  %7.1f -> %7.1f ps  target %7.1f ps  %2d buffers" $clock \
      $root [llength [dict get $groups [list $clock $root] ss]] $before $now $target $count]
  }
}

# capture balance
# Each slice takes the offset from the core's registers that it has in func, at SS and at FF, less
# capture_clock_lead, and both are read on global-route parasitics. Buffers ahead of the mux's scan input
# move both corners at once, so the chain aims at the middle: the mean of the two corners' errors. The
# core's and the APB registers' muxes share one scan clock port, which the shift step balanced, and are
# left alone.
proc capture_errors {means clock reference func_offsets} {
  global partition_roots capture_clock_lead corners
  set errors [dict create]
  dict for {key entry} $means {
    lassign $key group_clock root
    if {$group_clock ne $clock || ![dict exists $partition_roots $root]} {
      continue
    }
    set corner_errors {}
    foreach corner $corners {
      set offset [expr {[dict get $entry $corner] - [dict get $means [list $clock $reference] $corner]}]
      set target [expr {[dict get $func_offsets $root $corner] - $capture_clock_lead}]
      lappend corner_errors $corner [expr {$offset - $target}]
    }
    dict set errors $root $corner_errors
  }
  return $errors
}

proc mean_error {corner_errors} {
  return [mean [dict values $corner_errors]]
}

if {$ahead && [dict size $trunks]} {
  set func_offsets [dict create]
  set file [open $build/7_1_func_groups.txt]
  foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    set words [regexp -all -inline {\S+} $line]
    set root [lindex $words 1]
    foreach corner $corners {
      dict set func_offsets $root $corner [lindex $words [expr {4 + 2 * [lsearch $corners $corner]}]]
    }
  }
  close $file
  route_for_timing
  set clock [lindex $clocks 0]
  set means [group_means [group_arrivals]]
  set reference [reference_root $means $clock]
  set ports [lmap port [get_property [get_clocks $clock] sources] {get_full_name $port}]
  set before [capture_errors $means $clock $reference $func_offsets]
  set errors $before
  set state [dict map {root corner_errors} $before {list [mean_error $corner_errors] 0 12.0}]
  for {set round 0} {$round < 6} {incr round} {
    set moves [dict create]
    dict for {root entry} $state {
      lassign $entry error count step
      if {-$error > $step / 2} {
        dict set moves $root [expr {max(1, int(-$error / $step * ($round ? 1.0 : 0.5)))}]
      } elseif {$count && $error > $step / 2} {
        dict set moves $root -1
      }
    }
    if {![dict size $moves]} {
      break
    }
    global_route -start_incremental
    dict for {root more} $moves {
      if {$more > 0} {
        add_input_delay $root $ports $more
      } else {
        remove_input_delay $root $ports
      }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set means [group_means [group_arrivals]]
    set errors [capture_errors $means $clock $reference $func_offsets]
    dict for {root more} $moves {
      lassign [dict get $state $root] error count step
      set now [mean_error [dict get $errors $root]]
      # A buffer counts for at least 8 ps, about its delay midway between SS and FF.
      if {$more > 0} {
        set step [expr {max(8.0, ($now - $error) / $more)}]
      }
      dict set state $root [list $now [expr {$count + $more}] $step]
    }
    # A chain that overshot once only comes back by one buffer.
    dict for {root more} $moves {
      if {$more < 0} {
        dict set state $root [lreplace [dict get $state $root] 2 2 1e9]
      }
    }
  }
  puts $report [format "%-40s %6s %6s  %-26s %-26s" root trunk delay "error before (ps)" "error after (ps)"]
  dict for {root entry} $state {
    lassign $entry error count
    set line [format "%-40s %6d %6d " $root [dict get $trunks $root] $count]
    foreach errors [list $before $errors] {
      append line " "
      foreach corner $corners {
        append line [format " %s %6.1f" $corner [dict get $errors $root $corner]]
      }
      append line [format " mean %6.1f" [mean_error [dict get $errors $root]]]
    }
    puts $report $line
  }
  puts $report [format "reference %s at %s; error = offset from the reference - (func offset - %s ps)" $reference \
    [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $means [list $clock $reference] $corner]}] ", "] \
    $capture_clock_lead]
}

# clock gates
# The tree builder balances gated branches against the free registers coarsely: at SS in func the mean
# arrivals behind the top's 172 clock gates spread from 476 to 605 ps around the clock's 559 ps, and the beat
# buffer's registers, which the tile port loads, stood 83 ps early. In func, every gate whose registers arrive
# more than gate_balance_skew (ps) before the clock's mean gets clock buffers ahead of its clock pin, all gates
# in each round, until its registers lie within half a buffer of that mean.
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    } elseif {[buffer_cell $cell] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# the clock's mean arrival over its registers and {gate -> arrivals}, in ps
proc gate_arrivals {clock} {
  set groups [dict create]
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set arrival [expr {[dict get $corners ss] * 1e12}]
    lappend all $arrival
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      dict lappend groups $gate $arrival
    }
  }
  return [list [mean $all] $groups]
}

proc add_gate_delay {gate count} {
  global block
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  for {set i 0} {$i < $count} {incr i} {
    set input [$pin getNet]
    lassign [new_delay_buffer] buffer net
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
}

if {$::env(MODE) eq "func" && [info exists gate_balance_skew]} {
  foreach clock [lmap clock [all_clocks] {sta::get_name $clock}] {
    lassign [gate_arrivals $clock] target groups
    set early [dict create]
    dict for {gate values} $groups {
      if {$target - [mean $values] > $gate_balance_skew} {
        dict set early $gate [list [mean $values] [mean $values] 0 20.0 0]
      }
    }
    for {set round 0} {$round < 8} {incr round} {
      set added_now 0
      dict for {gate state} $early {
        lassign $state before now count step more
        if {$target - $now > $step / 2} {
          set more [expr {max(1, int(($target - $now) / $step * ($round ? 1.0 : 0.5)))}]
          add_gate_delay $gate $more
          dict set early $gate [list $before $now [expr {$count + $more}] $step $more]
          incr added_now
        } else {
          dict set early $gate [list $before $now $count $step 0]
        }
      }
      if {!$added_now} {
        break
      }
      set changed 1
      estimate_parasitics -placement
      set groups [lindex [gate_arrivals $clock] 1]
      dict for {gate state} $early {
        lassign $state before now count step more
        if {$more} {
          set last $now
          set now [mean [dict get $groups $gate]]
          set step [expr {max(15.0, ($now - $last) / $more)}]
          dict set early $gate [list $before $now $count $step 0]
        }
      }
    }
    dict for {gate state} $early {
      lassign $state before now count
      puts $report [format "%-14s %-50s %4d registers  %7.1f -> %7.1f ps  mean %7.1f ps  %2d buffers" $clock $gate \
        [llength [dict get $groups $gate]] $before $now $target $count]
    }
  }
}
close $report

if {$changed} {
  detailed_placement
  check_placement -verbose
  write_db $::env(OUTPUT_DB)
} else {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
}

# The capture step takes each group's offset in func from here, read on global-route parasitics.
if {$::env(MODE) eq "func" && [dict size $partition_roots]} {
  route_for_timing
  write_clock_groups $build/7_1_func_groups.txt
}
