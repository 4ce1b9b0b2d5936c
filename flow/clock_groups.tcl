# clock groups behind the clock muxes
# A group is the set of registers whose clock comes from one root: the first cell up the tree that is neither
# a buffer, an inverter nor a clock gate (a clock mux at the top), or the port. A hardened partition counts as
# its registers, its pin's arrival plus the mean arrival inside it that its timing view's folder gives for
# each corner.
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean arrival inside each partition, in ps, by corner
set inner_arrival [dict create]
if {[info exists partition_views]} {
  dict for {partition views} $partition_views {
    foreach corner $corners {
      set file [open $views/${partition}_${corner}_clock.txt]
      dict set inner_arrival $partition $corner [string trim [read $file]]
      close $file
    }
  }
}
set partition_roots [dict create]

# {clock root} -> {corner -> list of arrivals in ps}
proc group_arrivals {} {
  global inner_arrival partition_roots
  set groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corner_times} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[[$iterm getInst] getMaster] getName]
      set root [clock_root [$iterm getNet]]
      if {[dict exists $inner_arrival $master]} {
        dict set partition_roots $root 1
      }
      dict for {corner time} $corner_times {
        set arrival [expr {$time * 1e12}]
        if {[dict exists $inner_arrival $master]} {
          set arrival [expr {$arrival + [dict get $inner_arrival $master $corner]}]
        }
        dict update groups [list $clock $root] group {
          dict lappend group $corner $arrival
        }
      }
    }
  }
  return $groups
}

# {clock root} -> {count N corner mean ...}, and for each clock the reference root: the group of the level's
# own registers with the most registers.
proc group_means {groups} {
  global partition_roots
  set means [dict create]
  dict for {key corner_lists} $groups {
    set entry [dict create count [llength [lindex [dict values $corner_lists] 0]]]
    dict for {corner values} $corner_lists {
      dict set entry $corner [mean $values]
    }
    dict set means $key $entry
  }
  return $means
}

proc reference_root {means clock} {
  global partition_roots
  set best ""
  set most 0
  dict for {key entry} $means {
    lassign $key group_clock root
    if {$group_clock eq $clock && $root ne "port" && ![dict exists $partition_roots $root]
        && [dict get $entry count] > $most} {
      set best $root
      set most [dict get $entry count]
    }
  }
  return $best
}

# Each group's mean arrival at every corner, and its offset from its clock's reference group.
proc write_clock_groups {path} {
  global corners
  set means [group_means [group_arrivals]]
  set file [open $path w]
  set header [format "%-14s %-40s %9s" clock root registers]
  foreach corner $corners {
    append header [format "  %8s %8s" ${corner}_ps ${corner}_off]
  }
  puts $file $header
  foreach key [lsort [dict keys $means]] {
    lassign $key clock root
    set entry [dict get $means $key]
    set reference [reference_root $means $clock]
    set line [format "%-14s %-40s %9d" $clock $root [dict get $entry count]]
    foreach corner $corners {
      set offset [expr {$reference eq "" ? 0.0 :
        [dict get $entry $corner] - [dict get $means [list $clock $reference] $corner]}]
      append line [format "  %8.1f %8.1f" [dict get $entry $corner] $offset]
    }
    puts $file $line
  }
  close $file
}
