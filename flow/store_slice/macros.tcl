set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# The macros' signal pins lie on M4 tracks when the macro's y is a multiple of the M4 pitch, so a macro row
# is the nearest row that also meets that.
set track_pitch [expr {[[[$block getTech] findLayer M4] getPitchY] / double($dbu)}]
proc snap_row {value} {
  global core_bottom row_height track_pitch dbu
  set nearest [expr {round(($value - $core_bottom) / $row_height)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach row [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      set y [expr {$core_bottom + $row * $row_height}]
      if {round($y * $dbu) % round($track_pitch * $dbu) == 0} {
        return $y
      }
    }
  }
  error "no row near $value lies on the M4 tracks"
}

# find the banks
set temporary_macros {}
set attribute_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {lappend temporary_macros [$inst getName]}
    fakeram_256x128 {lappend attribute_macros [$inst getName]}
  }
}
set temporary_macros [lsort -dictionary $temporary_macros]
if {[llength $temporary_macros] != 8 || [llength $attribute_macros] != 1} {
  error "expected 8 temporary and 1 attribute macro, found [llength $temporary_macros] and [llength $attribute_macros]"
}
set temporary_width [expr {[[[$block findInst [lindex $temporary_macros 0]] getMaster] getWidth] / double($dbu)}]
set temporary_height [expr {[[[$block findInst [lindex $temporary_macros 0]] getMaster] getHeight] / double($dbu)}]
set attribute_width [expr {[[[$block findInst [lindex $attribute_macros 0]] getMaster] getWidth] / double($dbu)}]
set attribute_height [expr {[[[$block findInst [lindex $attribute_macros 0]] getMaster] getHeight] / double($dbu)}]

# attribute bank
# Flush with the west core edge, so no row segment is left between macro and edge. Mirrored so that
# its pins, which the kit puts on the west side, face east into the first channel.
set attribute_y [snap_row [expr {$core_bottom + ($core_top - $core_bottom - $attribute_height) / 2}]]
place_macro -macro_name [lindex $attribute_macros 0] -location [list $core_left $attribute_y] -orientation MY -exact

# temporary banks
# Back-to-back pairs in one row across the upper half, below the band of north port registers. The first
# macro of a pair keeps its pins on the west side, the second is mirrored, and the five channels between
# the attribute bank, the pairs and the east edge are of equal width.
set pair_count [expr {[llength $temporary_macros] / 2}]
set channel [expr {($core_right - $core_left - $attribute_width - 2 * $pair_count * $temporary_width) / ($pair_count + 1)}]
set temporary_y [snap_row [expr {$core_top - $north_band - $temporary_height}]]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [expr {$core_left + $attribute_width + ($pair + 1) * $channel + 2 * $pair * $temporary_width}]
  set x [snap $x $core_left $site_width]
  place_macro -macro_name [lindex $temporary_macros [expr {2 * $pair}]] -location [list $x $temporary_y] -orientation R0 -exact
  # The macro width is no whole number of sites, so the mirrored macro stands up to one site apart.
  set mirrored_x [expr {$core_left + ceil(($x + $temporary_width - $core_left) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [lindex $temporary_macros [expr {2 * $pair + 1}]] \
    -location [list $mirrored_x $temporary_y] -orientation MY -exact
}
