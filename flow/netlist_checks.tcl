proc buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A clock port whose net reaches anything but a buffer gets a clock buffer at the port. Returns 1 if it did.
proc buffer_clock_port {name master prefix} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![buffer_cell [$iterm getInst]]} {
      set direct 1
    }
  }
  if {!$direct} {
    return 0
  }
  set units [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set buffer [insert_buffer -buffer_cell $master -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
    -buffer_name $prefix$name -net_name $prefix$name]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  return 1
}

proc combinational_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc signal_connections {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        dict set connections [$inst getName] [[$iterm getMTerm] getName] \
          [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
  }
  return $connections
}

proc fanout_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend cells [$load getInst]
      }
    }
  }
  return $cells
}

proc find_loop {block} {
  array set state {}
  foreach start [$block getInsts] {
    if {[info exists state($start)] || ![combinational_cell $start]} {
      continue
    }
    set state($start) 1
    set stack [list [list $start [fanout_cells $start] 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] inst next index
      if {$index >= [llength $next]} {
        set state($inst) 2
        set stack [lrange $stack 0 end-1]
        continue
      }
      lset stack end 2 [expr {$index + 1}]
      set successor [lindex $next $index]
      if {[info exists state($successor)]} {
        if {$state($successor) == 1} {
          return [$successor getName]
        }
        continue
      }
      if {![combinational_cell $successor]} {
        set state($successor) 2
        continue
      }
      set state($successor) 1
      lappend stack [list $successor [fanout_cells $successor] 0]
    }
  }
  return ""
}

# write_verilog gives a net the name of the port that it holds, so a net that keeps a port's name
# after the port has left it is joined to that port in the netlist, with a second driver.
proc check_netlist {block} {
  set faults {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        incr drivers
      }
    }
    if {$drivers > 1} {
      lappend faults "net [$net getName] has $drivers drivers"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
      lappend faults "net [$net getName] has the name of a port that it does not hold"
    }
  }
  set loop [find_loop $block]
  if {$loop ne ""} {
    lappend faults "combinational loop through $loop"
  }
  if {[llength $faults]} {
    error "netlist check failed:\n  [join $faults "\n  "]"
  }
  puts "netlist check: one driver a net, port names held, no loop"
}

# A buffer comes out: its loads move to its input net, and its output net goes with it.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Sinks {x y iterm} are halved along the longer side of their box until each group holds at most limit and,
# where a span is given, has a box of at most that half perimeter, in database units.
proc split_by_location {sinks limit {span ""}} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && ($span eq "" || $width + $height <= $span))} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# A driver keeps the first group of the sinks on its output and stands at that group's centre. Each further
# group gets a copy of the driver, named with the suffix and the group's number, with the same input nets,
# on a net of its own of the given signal type, at the group's centre.
proc copy_driver {inst output groups suffix type} {
  set block [$inst getBlock]
  set net [[$inst findITerm $output] getNet]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_$suffix$index"]
      $copy_net setSigType $type
      [$copy findITerm $output] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $copy setLocation [expr {$center_x - [[$copy getMaster] getWidth] / 2}] $center_y
    $copy setPlacementStatus PLACED
    incr index
  }
}
