set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
read_db $build/6_place.odb
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock gates
# The clock_gate wrapper names the kit's RVT gate. A gate is clocked well ahead of its registers, so its
# setup time binds on enables that come from ports, and every gate takes its LVT twin, 14 ps faster there.
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_[string index $synth_vt 0]]
  }
}

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from the registers, so
# their clock pins leave the clock net here and join the register tree once it is built.
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# tree
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# register tree
# The builder puts the clock gates on a tree of their own and the free registers on another. Each macro
# gets a buffer of its own beside the nearest leaf buffer of the register tree, on the same input net, so
# it is clocked with the registers around it. Hung on that net directly, the macro pins stretched it over
# the row of macros and slowed every leaf behind it by up to 200 ps.
set tree_nets [list $clock_net]
set leaf_buffers {}
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $clock_buffer} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    } elseif {[string match SDF* [$master getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register && [$net getFirstOutput] ne "NULL"} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_nets [dict create]
set macro_report [open $build/7_cts_macro_clocks.txt w]
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  if {![dict exists $macro_nets [$macro getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_nets [$macro getName] $net
    puts $macro_report [format "%-45s %-22s beside %-28s %6.1f um" [$macro getName] [$buffer getName] \
      [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
  $iterm connect [dict get $macro_nets [$macro getName]]
}
close $macro_report
global_connect

# scan chain order
# The chains were stitched by location before the tree existed, so most shift paths crossed from one
# clock leaf to another and needed a hold buffer each, three quarters of all hold buffers. Each chain
# keeps its flops, and its flops on one leaf now follow each other: such a shift path shares the clock
# path up to the leaf buffer and holds without a buffer.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[llength [$inst getITerms]] <= 4 && [$inst findITerm Y] ne "NULL" && [$inst findITerm A] ne "NULL"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc remove_dead_buffers {net} {
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_dead_buffers $input
}

set chain_report [open $build/7_cts_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set flop [next_flop [$scan_in getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  set direction [expr {[lindex [[lindex $flops 0] getLocation] 0] <= [lindex [[lindex $flops end] getLocation] 0] ? 1 : -1}]

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set placed {}
    set sum 0.0
    foreach flop $members {
      set x [lindex [$flop getLocation] 0]
      lappend placed [list [expr {$direction * $x}] $flop]
      set sum [expr {$sum + $x}]
    }
    lappend groups [list [expr {$direction * $sum / [llength $members]}] [lsort -real -index 0 $placed]]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach entry [lindex $group 1] {
      lappend order [lindex $entry 1]
    }
  }
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set shift_net [$scan_in getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    remove_dead_buffers $old_net
    $si connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_buffers $old_net
  $scan_out connect $shift_net
  puts $chain_report [format "chain %2d  %4d flops  %3d leaves  %s -> %s" $chain [llength $order] [dict size $leaves] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

# constraints on the built tree
# The port budgets count from the registers' mean arrival, which the SDC measures once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# functional repair
set_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
unset_dont_use $hold_buffers
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement -verbose

write_db $build/7_1_cts.odb
