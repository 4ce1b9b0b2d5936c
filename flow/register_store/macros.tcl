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
# The band's east-west traffic is lightest near the west and east edges: the attribute port enters at the east
# edge and reaches every slice, and the scheduler in the centre feeds every lane of every slice. A macro
# blocks M1 to M4 over its whole height, so the macros stand as two back-to-back pairs near the edges, the
# west pair for slices 0 and 3 and the east pair for slices 1 and 2. A strip of macro_edge_strip stays between
# each pair and its edge for the edge ports, their buffers and the pins of the outer macro, whose pins face
# that edge. The inner macro is mirrored, so its pins face the centre. Rows above and below the macros,
# macro_clearance high, carry the rest of the band's traffic on M2 and M4.
set store_width [microns [[$stores(0) getMaster] getWidth]]
set store_height [microns [[$stores(0) getMaster] getHeight]]
set band_bottom [expr {$lower_y + $slice_height}]
set track_pitch [microns [[[$block getTech] findLayer M4] getPitchY]]
set store_y [expr {$band_bottom + round(($band_height - $store_height) / 2 / $row_height) * $row_height}]
# The macros' signal pins lie on M4 tracks when y is a whole number of M4 pitches as well as of rows.
while {round($store_y * $dbu) % round($track_pitch * $dbu) != 0} {
  set store_y [expr {$store_y + $row_height}]
}
set core_right [microns [$core xMax]]
proc on_site {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
set west_outer [on_site [expr {$core_left + $macro_edge_strip}]]
set west_inner [on_site [expr {$west_outer + $store_width + 2 * $macro_halo}]]
set east_outer [on_site [expr {$core_right - $macro_edge_strip - $store_width}]]
set east_inner [on_site [expr {$east_outer - 2 * $macro_halo - $store_width}]]
set store_places [list \
  0 [list $west_outer R0] \
  3 [list $west_inner MY] \
  1 [list $east_inner R0] \
  2 [list $east_outer MY]]
foreach {index place} $store_places {
  lassign $place x orientation
  place_macro -macro_name [$stores($index) getName] -location [list $x $store_y] -orientation $orientation -exact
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
