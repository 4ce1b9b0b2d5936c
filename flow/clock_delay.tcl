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
# In capture one tester clock reaches all five groups through their own ports, and a slice's registers would
# clock well before the core's, whose tree is deeper. The capture step balances each slice with buffers ahead
# of its mux, on the input from the scan clock port, because buffers behind the mux would also delay func,
# which the first step balanced. The core's and the APB registers' muxes share one scan clock port, which the
# shift step balanced, and are left alone.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners ss
source flow/corners.tcl
source flow/netlist_checks.tcl
read_db $::env(INPUT_DB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(MODE).sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# The instance that a register's clock net comes from: the first cell up the tree that is neither a buffer,
# an inverter nor a clock gate, or "port".
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[buffer_cell $cell] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# mean arrival inside each partition, in ps
set inner_arrival [dict create]
if {[info exists partition_views]} {
  dict for {partition views} $partition_views {
    set file [open $views/${partition}_ss_clock.txt]
    dict set inner_arrival $partition [string trim [read $file]]
    close $file
  }
}

# {clock root} -> list of arrivals in ps
proc group_arrivals {} {
  global inner_arrival partition_roots
  set groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set arrival [expr {[dict get $corners ss] * 1e12}]
      set master [[[$iterm getInst] getMaster] getName]
      set root [clock_root [$iterm getNet]]
      if {[dict exists $inner_arrival $master]} {
        set arrival [expr {$arrival + [dict get $inner_arrival $master]}]
        dict set partition_roots $root 1
      }
      dict lappend groups [list $clock $root] $arrival
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set partition_roots [dict create]
set ahead [expr {$::env(MODE) eq "capture"}]
if {![info exists partition_clock_offset]} {
  set partition_clock_offset 0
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

# test clock ports
# A test clock's port drove its muxes directly over a long wire. Each gets its clock buffer at the port
# before the groups are measured, so that the balance holds once the wire is driven.
set changed 0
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
set groups [group_arrivals]
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach clock $clocks {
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
  # In capture the slices follow the latest of the groups that the step leaves alone.
  set references {}
  foreach root $roots {
    if {!$ahead || ![dict exists $partition_roots $root]} {
      lappend references $root
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap root $references {mean [dict get $groups [list $clock $root]]}]]
  set ports [lmap port [get_property [get_clocks $clock] sources] {get_full_name $port}]
  foreach root $roots {
    if {$ahead && ![dict exists $partition_roots $root]} {
      puts $report [format "%-14s %-40s %5d registers  %7.1f ps  left alone" $clock $root \
        [llength [dict get $groups [list $clock $root]]] [mean [dict get $groups [list $clock $root]]]]
      continue
    }
    set target [expr {$latest + ([dict exists $partition_roots $root] ? $partition_clock_offset : 0)}]
    set before [mean [dict get $groups [list $clock $root]]]
    set step 20.0
    set count 0
    set now $before
    # Up to eight rounds. The first adds half the buffers that a guessed step calls for and measures the step;
    # each later one adds the whole buffers that the measured step calls for, so the chain grows from below.
    for {set round 0} {$round < 8 && $target - $now > $step / 2} {incr round} {
      set more [expr {max(1, int(($target - $now) / $step * ($round ? 1.0 : 0.5)))}]
      if {$ahead} {
        add_input_delay $root $ports $more
      } else {
        add_delay $root $more
      }
      incr count $more
      set changed 1
      estimate_parasitics -placement
      set last $now
      set now [mean [dict get [group_arrivals] [list $clock $root]]]
      # The first buffer behind a mux also takes the pin's load off the mux and gains only a few ps, so a
      # measured step counts for at least 15 ps, about a buffer's delay at SS.
      set step [expr {max(15.0, ($now - $last) / $more)}]
    }
    # A last buffer that overshoots by more than half a step comes out again.
    if {$count && $now - $target > $step / 2} {
      if {$ahead} {
        remove_input_delay $root $ports
      } else {
        remove_delay $root
      }
      incr count -1
      estimate_parasitics -placement
      set now [mean [dict get [group_arrivals] [list $clock $root]]]
    }
    puts $report [format "%-14s %-40s %5d registers  %7.1f -> %7.1f ps  target %7.1f ps  %2d buffers" $clock \
      $root [llength [dict get $groups [list $clock $root]]] $before $now $target $count]
  }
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

if {!$changed} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  exit
}
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)
