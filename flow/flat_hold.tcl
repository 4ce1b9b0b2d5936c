# Flat hold misses at the slices' inputs
# The top's repairs time each slice by its Liberty view, and a view cannot show how a path from the top
# meets the registers inside the slice: top-route-21's final database met hold at every slice input by the
# views, while flat timing read -0.7 ps at FF in capture from alu_ready[3] into slice 3. This session times
# the cluster flat (flow/flat_session.tcl) in one mode at one corner and lists in HOLD_LIST each slice input
# that a path from the top crosses with a hold slack under eco_flat_hold_margin (ps), with the delay that it
# lacks, and in SETUP_LIST each slice input's flat setup slack. Paths that start inside a slice are the
# slice's own or the views' (the top derates the slices' arcs early for them) and are only counted.
# The margin covers the route of the touched nets after the stage's buffers: the ECO rounds' routes of
# touched nets have moved a hold slack by a few picoseconds.
set eco_flat_hold_margin 5
source flow/flat_session.tcl
set slices [lmap cell [get_cells -filter "ref_name == store_slice" *] {get_full_name $cell}]

# the slice that a pin lies in, or "" for a pin of the top
proc slice_of {pin} {
  global slices
  foreach slice $slices {
    if {[string first $slice/ [get_full_name $pin]] == 0} {
      return $slice
    }
  }
  return ""
}

set lacks [dict create]
set counts [dict create top 0 slice 0 crossing 0]
foreach path [find_timing_paths -path_delay min -slack_max $eco_flat_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set start_slice [slice_of [lindex $points 0]]
  set end_slice [slice_of [lindex $points end]]
  if {$end_slice eq ""} {
    dict incr counts top
    continue
  }
  if {$start_slice ne ""} {
    dict incr counts slice
    continue
  }
  # The first pin of the path inside the slice lies on the net of the slice input that the path crosses.
  set entry ""
  foreach pin $points {
    if {[slice_of $pin] ne ""} {
      set entry $pin
      break
    }
  }
  set net [get_full_name [get_nets -of_objects [get_pins $entry]]]
  set port [get_pins -quiet $net]
  if {![llength $port] || [get_property $port direction] ne "input"} {
    error "the path to [get_full_name [lindex $points end]] enters its slice at [get_full_name $entry], whose net\
      $net is no input of the slice"
  }
  dict incr counts crossing
  set lack [expr {$eco_flat_hold_margin - $slack}]
  if {![dict exists $lacks $net] || [dict get $lacks $net] < $lack} {
    dict set lacks $net $lack
  }
}

# flat setup of every slice input: the worst setup slack of the paths through it, from the slice's leaf pins on
# its net, against which the stage measures what a hold buffer there would cost
set file [open $::env(SETUP_LIST) w]
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction==input"] {
    set name [get_full_name $pin]
    set worst ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==input"] {
      set slack [get_property $load slack_max]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $file [format "%s %s %.1f" $name $corner $worst]
    }
  }
}
close $file

set file [open $::env(HOLD_LIST) w]
dict for {pin lack} $lacks {
  puts $file [format "%s %s %.1f" $pin $corner $lack]
}
close $file
puts "flat_hold: $mode $corner, [dict size $lacks] slice inputs listed from [dict get $counts crossing] paths;\
  [dict get $counts slice] paths from inside a slice and [dict get $counts top] to the top under\
  $eco_flat_hold_margin ps left"
