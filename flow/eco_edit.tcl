# the route of an edited database, shared by the ECO rounds (flow/eco.tcl) and the top's flat hold stage
# (flow/eco_flat.tcl)

# Each net of a cell that stands within clearance (database units) of one of the given cells joins the dict
# that touched_name names, net name to net, in the order found. The cells are found through buckets of 5 um.
proc add_nearby_nets {block cells clearance touched_name} {
  upvar 1 $touched_name touched
  set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
      for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
        dict lappend buckets $x,$y $inst
      }
    }
  }
  set nearby [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $clearance}]
    set right [expr {[$box xMax] + $clearance}]
    set bottom [expr {[$box yMin] - $clearance}]
    set top [expr {[$box yMax] + $clearance}]
    for {set x [expr {$left / $bucket_size}]} {$x <= $right / $bucket_size} {incr x} {
      for {set y [expr {$bottom / $bucket_size}]} {$y <= $top / $bucket_size} {incr y} {
        if {![dict exists $buckets $x,$y]} {
          continue
        }
        foreach other [dict get $buckets $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $left && [$other_box xMin] <= $right && [$other_box yMax] >= $bottom
              && [$other_box yMin] <= $top} {
            dict set nearby [$other getName] $other
          }
        }
      }
    }
  }
  dict for {name inst} $nearby {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# the router's markers in a report of detailed_route
proc markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# The route runs in a session of its own, and with ROUTE_ALL set that session destroys every signal wire
# first. A route of the touched nets can stop on a pin without access (DRT-1231) on a net whose wires were
# kept, or end with markers around them, and a second route in the session that stopped kept its 11,283
# markers through 64 iterations (top-route-14's database). A fresh session then routes every net of the
# edited database. The database in memory is written as ${stem}_edited.odb, and the route writes output_db.
proc route_edited {stem output_db route_all prefix} {
  write_db ${stem}_edited.odb
  set route [list env INPUT_DB=${stem}_edited.odb OUTPUT_DB=$output_db DRC_REPORT=${stem}_drc.rpt \
    openroad -no_init -exit flow/eco_route.tcl]
  if {$route_all} {
    exec env ROUTE_ALL=1 {*}[lrange $route 1 end] > ${stem}_route_all.log 2>@1
    puts "$prefix: [markers ${stem}_drc.rpt] markers after the route of every net"
  } elseif {[catch {exec {*}$route > ${stem}_route.log 2>@1}] || [markers ${stem}_drc.rpt]} {
    puts "$prefix: the route of the touched nets failed, see ${stem}_route.log; every net is routed again"
    exec env ROUTE_ALL=1 {*}[lrange $route 1 end] > ${stem}_route_all.log 2>@1
    puts "$prefix: [markers ${stem}_drc.rpt] markers after the route of every net"
  } else {
    puts "$prefix: 0 markers after the route of the touched nets"
  }
}
