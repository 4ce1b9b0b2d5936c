set build $::env(BUILD_DIR)
read_db $build/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bump array
# Bumps stand at 50 um pitch over the whole cluster, centred on the die, VDD and VSS in a checkerboard.
# Each feeds the M9 straps of its net under its 16 um pad, at three points along each strap.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
# As many as fit with every pad on the die.
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - $pitch * ($columns - 1)) / 2}]
set y0 [expr {($die_height - $pitch * ($rows - 1)) / 2}]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap left bottom right top
      set middle [expr {($left + $right) / 2}]
      if {abs($middle - $x) > $pad / 2 || $bottom > $y - $pad / 2 || $top < $y + $pad / 2} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
      }
      incr found
    }
    if {!$found} {
      error "no $net strap under the bump at $x $y"
    }
    dict incr bumps $net
  }
}

set file [open signoff/register_store.bumps.toml w]
puts $file "# written by flow/register_store/bumps.tcl from the top's power grid: make LEVEL=register_store bumps"
puts $file "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at ${pitch} um pitch, ${pad} um pads"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point [dict get $points $net] {
    puts $file "  $point,"
  }
  puts $file "\]"
}
close $file
