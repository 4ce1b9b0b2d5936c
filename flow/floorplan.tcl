set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/libraries.tcl

source flow/technology.tcl
read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A level built around hardened partitions takes its outline from their arrangement.
if {[file exists flow/$level/outline.tcl]} {
  source flow/$level/outline.tcl
} else {
  set placed_area [expr {$cell_area * (1.0 + $growth_allowance) + $macro_area}]
  set core_area [expr {$placed_area / $target_utilization}]

  set site_width 0.054
  set row_height 0.27
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  set report [open $build/2_floorplan_size.txt w]
  puts $report [format "synthesized cell area    %9.1f um2" $cell_area]
  puts $report [format "allowance for scan/repair %8.0f %%" [expr {100 * $growth_allowance}]]
  puts $report [format "macro area               %9.1f um2" $macro_area]
  puts $report [format "placed area (planned)    %9.1f um2" $placed_area]
  puts $report [format "target utilization       %9.0f %%" [expr {100 * $target_utilization}]]
  puts $report [format "core                     %9.2f x %.2f um (%.2f:1), %.1f um2" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_width * $core_height}]]
  puts $report [format "die                      %9.2f x %.2f um" $die_width $die_height]
  close $report
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
source flow/$level/macros.tcl

# keep-outs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
  $inst setPlacementStatus FIRM
}

# pins
source flow/$level/pins.tcl

write_db $build/2_floorplan.odb
