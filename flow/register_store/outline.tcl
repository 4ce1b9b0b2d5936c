set db [ord::get_db]
set slice_master [$db findMaster store_slice]
set store_master [$db findMaster [lindex $macros 0]]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_count [llength [get_cells -filter "ref_name == [lindex $macros 0]" *]]

set site_width 0.054
set row_height 0.27

# slice grid
# A slice's x is a whole number of sites and of M5 tracks, so its pins stay on the top's tracks in both
# orientations. Its y is a whole number of rows.
set slice_step [expr {8 * $site_width}]
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
set west_x [grid_up $core_margin $slice_step]
set east_x [grid_up [expr {$west_x + $slice_width + $slice_channel}] $slice_step]
set channel [expr {$east_x - $west_x - $slice_width}]
set lower_y [expr {$core_margin + [grid_up $port_strip $row_height]}]

# band
# The band takes the top's own cells and the output store at the band utilization, but never less than
# the height of a macro with its halo and clearance on both sides.
set core_width [expr {[grid_up [expr {$east_x + $slice_width - $core_margin}] $site_width]}]
set store_area [expr {$store_count * $store_width * $store_height}]
set band_area [expr {($cell_area * (1.0 + $growth_allowance) + $store_area) / $band_utilization}]
set band_for_area [expr {$band_area / $core_width}]
set band_for_macros [expr {$store_height + 2 * ($macro_halo + $macro_clearance)}]
set band_height [grid_up [expr {max($band_for_area, $band_for_macros)}] $row_height]
set upper_y [expr {$lower_y + $slice_height + $band_height}]
set core_height [grid_up [expr {$upper_y + $slice_height + $port_strip - $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set report [open $build/2_floorplan_size.txt w]
puts $report [format "slice                    %9.3f x %.3f um" $slice_width $slice_height]
puts $report [format "slice columns at x       %9.3f and %.3f um" $west_x $east_x]
puts $report [format "channel between slices   %9.3f um" $channel]
puts $report [format "top cell area            %9.1f um2" $cell_area]
puts $report [format "allowance for scan/repair %8.0f %%" [expr {100 * $growth_allowance}]]
puts $report [format "output store area        %9.1f um2" $store_area]
puts $report [format "band for area at %2.0f %%    %9.2f um" [expr {100 * $band_utilization}] $band_for_area]
puts $report [format "band for macros          %9.2f um" $band_for_macros]
puts $report [format "band                     %9.2f um, from y %.2f to %.2f" $band_height \
  [expr {$lower_y + $slice_height}] $upper_y]
puts $report [format "port strips              %9.2f um" [expr {$lower_y - $core_margin}]]
puts $report [format "core                     %9.2f x %.2f um, %.1f um2" \
  $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                      %9.2f x %.2f um" $die_width $die_height]
close $report
