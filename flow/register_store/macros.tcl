set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# find the slices and the output store
# The index of a slice is its instance name's, and that of an output-store macro the slice index of its
# generate block.
array set slices {}
array set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "store_slice" && [regexp {(\d+)$} [$inst getName] -> index]} {
    set slices($index) $inst
  } elseif {$master in $macros && [regexp {g_slice\\?\[(\d+)} [$inst getName] -> index]} {
    set stores($index) $inst
  }
}
if {[lsort [array names slices]] ne {0 1 2 3} || [lsort [array names stores]] ne {0 1 2 3}} {
  error "expected slices 0 to 3 and one output-store macro each, found [array names slices] and [array names stores]"
}

# slices
# Slices 0 and 1 form the lower row with their ALU ports on the south edge. Slices 3 and 2 form the upper
# row, mirrored about the x axis, so their ALU ports face north and their north edges face the band.
set slice_places {
  0 {west lower R0}
  1 {east lower R0}
  2 {east upper MX}
  3 {west upper MX}
}
foreach {index place} $slice_places {
  lassign $place column row orientation
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  place_macro -macro_name [$slices($index) getName] -location [list $x $y] -orientation $orientation
}

# output store
# Each macro stands in the band over a lane fifth of its own slice, lane 1 for the lower row and lane 3 for
# the upper, so that its halo hides few slice pins (the middle fifth holds the dense shared ports), and the
# centre stays free for the scheduler and the edges for the port registers. The pins face west, towards the
# drain and the tile port.
set store_width [microns [[$stores(0) getMaster] getWidth]]
set store_height [microns [[$stores(0) getMaster] getHeight]]
set band_bottom [expr {$lower_y + $slice_height}]
set track_pitch [microns [[[$block getTech] findLayer M4] getPitchY]]
set store_y [expr {$band_bottom + round(($band_height - $store_height) / 2 / $row_height) * $row_height}]
# The macros' signal pins lie on M4 tracks when y is a whole number of M4 pitches as well as of rows.
while {round($store_y * $dbu) % round($track_pitch * $dbu) != 0} {
  set store_y [expr {$store_y + $row_height}]
}
foreach index {0 1 2 3} {
  set slice_x [microns [[$slices($index) getBBox] xMin]]
  set fifth [expr {$index in {0 1} ? 1 : 3}]
  set centre [expr {$slice_x + ($fifth + 0.5) * $slice_width / 5}]
  set x [expr {$core_left + round(($centre - $store_width / 2 - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$stores($index) getName] -location [list $x $store_y] -orientation R0 -exact
}

# channels and rows
# The channels between the slices stay plain. Rows are cut within half a channel and a site of every block,
# so no cell or tap lands in a channel, and a blockage keeps the placer out of it.
cut_rows -halo_width_x [expr {$channel / 2 + $site_width}] -halo_width_y $macro_halo
foreach row {lower upper} {
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  odb::dbBlockage_create $block \
    [expr {round(($west_x + $slice_width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round(($y + $slice_height) * $dbu)}]
}
