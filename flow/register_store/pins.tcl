set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc pin_shape {layer_name} {
  global block dbu
  set layer [[$block getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list $depth $width]
  }
  return [list $width $depth]
}

# ALU pins
# Every ALU port bit of the top connects straight to one pin of a slice. The port takes that pin's x on the
# cluster edge that the slice's ALU side faces, so lanes keep the slice's order and the wire runs straight
# across the port strip.
set alu_shape [pin_shape $alu_pin_layer]
set alu_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "store_slice"} {
    continue
  }
  set y [expr {[$inst getOrient] eq "MX" ? $die_top : 0.0}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(alu|res)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "slice pin [$inst getName]/[[$iterm getMTerm] getName] does not reach a port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $alu_pin_layer -location [list $x $y] \
      -pin_size $alu_shape -force_to_die_boundary
    incr alu_pins
  }
}
puts "ALU pins placed: $alu_pins"

# band edges
# The west edge takes, from south to north, the tile write-back, the clock and resets, the decoder, APB and
# test ports. The east edge takes the attribute port, with the data of the lower slices south of its control
# pins and that of the upper slices north of them. Each slice's scan clock enters at the end of the band
# nearest its clock mux, about 70 um away, where the west edge's test ports lay 70 to 300 um from the muxes.
set west_groups {scan_clk_s0 tile_ {clk rst_n pclk presetn} dec_ {psel penable pwrite paddr pwdata prdata pready pslverr}
  {test_mode scan_en scan_clk_top scan_in scan_out} scan_clk_s3}
set east_groups {scan_clk_s1 lower_attr_data {attr_valid attr_ready attr_addr} upper_attr_data scan_clk_s2}

proc group_of {name groups} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$base eq "attr_data"} {
    set base [expr {$bit < 256 ? "lower_attr_data" : "upper_attr_data"}]
  }
  for {set group 0} {$group < [llength $groups]} {incr group} {
    foreach prefix [lindex $groups $group] {
      if {[string match $prefix* $base]} {
        return $group
      }
    }
  }
  return -1
}

set edge_pins(west) {}
set edge_pins(east) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(alu|res)_} $name]} {
    continue
  }
  set west [group_of $name $west_groups]
  set east [group_of $name $east_groups]
  if {$west >= 0} {
    lappend edge_pins(west) [list $west $name]
  } elseif {$east >= 0} {
    lappend edge_pins(east) [list $east $name]
  } else {
    error "port $name has no edge assigned"
  }
}

set layer [[$block getTech] findLayer $edge_pin_layer]
set track_pitch [expr {[$layer getPitchY] / double($dbu)}]
set track_offset [expr {[$layer getOffsetY] / double($dbu)}]
set edge_shape [pin_shape $edge_pin_layer]
set band_top [expr {$band_bottom + $band_height}]
foreach side {west east} {
  set x [expr {$side eq "west" ? 0.0 : $die_right}]
  set pins [lsort -integer -index 0 [lsort -dictionary -index 1 $edge_pins($side)]]
  set count [llength $pins]
  set step [expr {$band_height / $count}]
  if {$step < 2 * $track_pitch} {
    error "$count pins do not fit on the band's $side edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$band_bottom + ($i + 0.5) * $step}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $pins $i 1] -layer $edge_pin_layer -location [list $x $y] \
      -pin_size $edge_shape -force_to_die_boundary
  }
  puts "$side pins placed: $count"
}
