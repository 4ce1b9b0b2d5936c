# clock delay between the test clock muxes
# In shift and capture one scan clock reaches a level's registers through several clock muxes, at the top the
# core clock's and the APB clock's. The APB tree is a few buffers deep and the core's tree several hundred ps,
# so every path from an APB register to the core would need hold buffers in the test modes, and those buffers
# then break the bound on the APB-to-core crossing in func. This step measures, at SS in shift, the mean
# clock arrival of the registers behind each mux, and puts a chain of clock buffers right behind every mux
# whose registers arrive earlier than the latest group, until the groups' means lie within half a buffer.
# With one group, as in the slice, the database passes unchanged.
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

# The instance that a register's clock comes from: the first cell up the tree that is neither a buffer, an
# inverter nor a clock gate, or "port".
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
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

# {clock root} -> list of arrivals in ps
proc group_arrivals {} {
  set groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      dict lappend groups [list $clock [clock_root $inst]] [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each new buffer goes right behind the mux, so the chain grows from the mux towards the tree.
if {![info exists clock_delay_buffer]} {
  set clock_delay_buffer $clock_buffer
}
set buffer_master [[ord::get_db] findMaster $clock_delay_buffer]
set added 0
proc add_delay {root count} {
  global block buffer_master added
  set mux [$block findInst $root]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master clock_delay_$added]
    set net [odb::dbNet_create $block clock_delay_net_$added]
    $net setSigType CLOCK
    incr added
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

set report [open $build/7_cts_clock_delay.txt w]
set groups [group_arrivals]
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set changed 0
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
  set target [tcl::mathfunc::max {*}[lmap root $roots {mean [dict get $groups [list $clock $root]]}]]
  foreach root $roots {
    set before [mean [dict get $groups [list $clock $root]]]
    set step 20.0
    set count 0
    set now $before
    # Up to six rounds. The first adds half the buffers that a guessed step calls for and measures the step;
    # each later one adds what the measured step calls for.
    for {set round 0} {$round < 6 && $target - $now > $step / 2} {incr round} {
      set more [expr {max(1, int(round(($target - $now) / $step * ($round ? 1.0 : 0.5))))}]
      add_delay $root $more
      incr count $more
      set changed 1
      estimate_parasitics -placement
      set last $now
      set now [mean [dict get [group_arrivals] [list $clock $root]]]
      set step [expr {max(1.0, ($now - $last) / $more)}]
    }
    puts $report [format "%-14s %-40s %5d registers  %7.1f -> %7.1f ps  target %7.1f ps  %2d buffers" $clock \
      $root [llength [dict get $groups [list $clock $root]]] $before $now $target $count]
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
