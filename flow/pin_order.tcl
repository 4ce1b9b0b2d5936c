set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge, layer and centre of every signal pin
set rows {}
set supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply [$bterm getName]
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "$name has [llength $pins] pins, not one pin of one shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } else {
    error "$name does not touch the die edge"
  }
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit -
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list [lsearch {south east north west} $edge] $along $name $direction $edge \
    [[$box getTechLayer] getName] $x $y $bus $bit]
}

# South and north run west to east, east and west south to north.
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set file [open $output w]
puts $file "# written by flow/pin_order.tcl from $::env(ORIGIN)"
puts $file "# [llength $rows] signal pins. The supply pins ([join [lsort $supply] {, }]) are in the LEF abstract."
puts $file [format "%-18s %-9s %-6s %-5s %9s %9s %-14s %s" pin direction edge layer x_um y_um bus bit]
foreach row $rows {
  lassign $row order along name direction edge layer x y bus bit
  puts $file [format "%-18s %-9s %-6s %-5s %9.3f %9.3f %-14s %s" $name $direction $edge $layer $x $y $bus $bit]
}
close $file
