set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_right - $die_left}]

set layer [[$block getTech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitchX] / double($dbu)}]
set track_offset [expr {[$layer getOffsetX] / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth [expr {4 * $pin_width}]

# sides and lanes
# Lane j of every lane-sliced bus sits in one fifth of its edge, lanes 0 and 1 west of the middle fifth and
# lanes 2 and 3 east of it. The middle fifth takes the buses that every lane uses, and the clock its centre.
set north_prefixes {iss_ rd_ cmp_ aw_ ow_ bist_ rst_n scan_ test_mode}
set south_prefixes {alu_ res_}
set lane_buses {aw_data ow_data ow_mask alu_src0 alu_src1 alu_src2 res_data res_mask}
set lane_fifths {0 1 3 4}
set shared_fifth 2

array set bus_width {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set bus_width($base) [expr {max([info exists bus_width($base)] ? $bus_width($base) : 0, $bit + 1)}]
  }
}

array set fifth_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk"} {
    continue
  }
  set side ""
  foreach prefix $north_prefixes {
    if {[string match $prefix* $name]} {
      set side north
    }
  }
  foreach prefix $south_prefixes {
    if {[string match $prefix* $name]} {
      set side south
    }
  }
  if {$side eq ""} {
    error "port $name has no edge assigned"
  }
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  if {$base in $lane_buses} {
    set lane_width [expr {$bus_width($base) / 4}]
    set fifth [lindex $lane_fifths [expr {$bit / $lane_width}]]
    set key [list [expr {$bit % $lane_width}] $base]
  } else {
    set fifth $shared_fifth
    set key [list $base $bit]
  }
  lappend fifth_pins($side,$fifth) [list $key $name]
}

proc track_x {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# placement
set fifth_width [expr {$die_width / 5.0}]
foreach side {north south} {
  set y [expr {$side eq "north" ? $die_top : 0.0}]
  for {set fifth 0} {$fifth < 5} {incr fifth} {
    if {![info exists fifth_pins($side,$fifth)]} {
      continue
    }
    set pins [lsort -dictionary -index 0 $fifth_pins($side,$fifth)]
    set count [llength $pins]
    set start [expr {$die_left + $fifth * $fifth_width}]
    set step [expr {$fifth_width / $count}]
    if {$step < 2 * $track_pitch} {
      error "$count pins do not fit in fifth $fifth of the $side edge"
    }
    for {set i 0} {$i < $count} {incr i} {
      set x [track_x [expr {$start + ($i + 0.5) * $step}]]
      place_pin -pin_name [lindex $pins $i 1] -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
  }
}

# clock
# The top's tree arrives from the middle band, which the north edge faces. The pin takes the centre of the
# edge, or the gap next to it when a shared pin is there.
set shared_count [llength $fifth_pins(north,$shared_fifth)]
set clock_x [expr {$die_left + $die_width / 2.0}]
if {$shared_count % 2} {
  set clock_x [expr {$clock_x + $fifth_width / $shared_count / 2.0}]
}
place_pin -pin_name clk -layer $pin_layer -location [list [track_x $clock_x] $die_top] \
  -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
