set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
source flow/netlist_checks.tcl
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
  if {[[[$iterm getInst] getMaster] getName] in $macros} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# partition clock muxes
# The placer left each slice's test clock mux at the west edge beside the scan clock ports, up to 300 um
# from the slice's clock pin, and neither the tree builder nor the repair buffers a clock net with one sink:
# the slices' pins saw 130 to 460 ps of wire. Each such mux moves next to its partition's clock pin, where
# the tree reaches it, and the design repair below buffers the scan clock's net to it.
if {[info exists partition_views]} {
  foreach inst [$block getInsts] {
    if {![dict exists $partition_views [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        continue
      }
      set mux [[[$iterm getNet] getFirstOutput] getInst]
      lassign [$iterm getAvgXY] found x y
      $mux setLocation $x $y
      $mux setPlacementStatus PLACED
    }
  }
  detailed_placement
}

# clock gate copies
# The tree builder gives each clock gate a subtree of its own and clocks the gate that much earlier than its
# registers: 200 ps for the 512 registers of one gate in the top's first tree, which the gate's enable then
# lost. A gate with more than gate_cluster_size registers is split by location, halving its registers along
# the longer side of their box until each group holds at most that many, and each further group gets a copy
# of the gate with the same clock, enable and test enable, placed at the group's centre. Each register keeps
# the same gating function, and each subtree stays shallow.
if {[info exists gate_cluster_size]} {
  set gate_report [open $build/7_cts_gate_copies.txt w]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] <= $gate_cluster_size} {
      continue
    }
    set groups [split_by_location $sinks $gate_cluster_size]
    copy_driver $gate GCLK $groups copy CLOCK
    puts $gate_report [format "%-50s %4d registers  %2d gates" [$gate getName] [llength $sinks] [llength $groups]]
  }
  close $gate_report
}

# tree
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# delay buffers ahead of the test clock muxes
# At a level with partitions the tree builder balanced the clock muxes on the clock port's net against each
# other by chains of delay buffers ahead of them (25 before the slices' muxes), which the test clocks bypass,
# so each slice stood a chain's delay apart between func and capture. Those chains come out, and the clock
# delay step balances the groups behind the muxes, where both modes share the delay.
if {[info exists partition_views]} {
  set delay_buffers {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $clock_buffer} {
        lappend nets [[$inst findITerm Y] getNet]
        if {[string match delaybuf* [$inst getName]]} {
          lappend delay_buffers $inst
        }
      }
    }
  }
  foreach inst $delay_buffers {
    remove_buffer $inst
  }
  puts "delay buffers ahead of the clock muxes removed: [llength $delay_buffers]"
}

# leaf buffers
# The builder leaves a leaf buffer at its branch point, which for an outlying group of registers was
# 45 um away, and their clock pins saw 84 ps of slew at TT. Such a buffer moves to the middle of its
# registers with its dummy loads, and the long wire moves ahead of it, where it drives one buffer input.
set leaf_report [open $build/7_cts_leaf_buffers.txt w]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set dummy_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match SDF* [[$load getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummy_loads $load
    } else {
      set xs {}
      break
    }
  }
  if {![llength $xs]} {
    continue
  }
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
  if {$distance > $leaf_buffer_distance * $units} {
    $inst setLocation [expr {$center_x - [[$inst getMaster] getWidth] / 2}] $center_y
    foreach load $dummy_loads {
      $load setLocation $center_x $center_y
    }
    puts $leaf_report [format "%-50s %3d registers  moved %6.1f um" [$inst getName] [llength $xs] \
      [expr {$distance / double($units)}]]
  }
}
close $leaf_report

# register tree
# The builder puts the clock gates on a tree of their own and the free registers on another. Each macro
# gets a buffer of its own beside the nearest leaf buffer of the register tree. Hung on a tree net
# directly, the macro pins stretched it over the row of macros and slowed every leaf behind it by up to
# 200 ps. The buffer takes its input from macro_clock_lead levels above that leaf buffer, so the macro is
# clocked ahead of the registers that launch its address and data, and their paths hold without buffers.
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
    set source_net [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_lead} {incr level} {
      set driver [$source_net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
        break
      }
      set source_net [[[$driver getInst] findITerm A] getNet]
    }
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_nets [$macro getName] $net
    puts $macro_report [format "%-45s %-22s beside %-28s %6.1f um  from %s" [$macro getName] [$buffer getName] \
      [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}] [$source_net getName]]
  }
  $iterm connect [dict get $macro_nets [$macro getName]]
}
close $macro_report
global_connect

# clock drivers on the straps
# The tree builder stacked the root buffers side by side at a macro's edge, where the rails are fed from
# one side, and their current gave the slice's worst drop (0.41% on VSS). Every clock buffer that drives
# no register moves to the nearest M5 strap pair that no other such buffer takes in its row, so it draws
# its current right at a via stack. The legalizer then clears the cells that it lands on.
set strap_x {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
set core_x [[$block getCoreArea] xMin]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
set driver_report [open $build/7_cts_clock_drivers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_register 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach strap $strap_x {
    if {[dict exists $taken $y,$strap]} {
      continue
    }
    if {$best eq "" || abs($strap - $x - $width / 2) < abs($best - $x - $width / 2)} {
      set best $strap
    }
  }
  dict set taken $y,$best 1
  set new_x [expr {$core_x + round(($best - $width / 2 - $core_x) / double($site)) * $site}]
  $inst setLocation $new_x $y
  puts $driver_report [format "%-40s moved %6.2f um to the strap at x %.2f um" [$inst getName] \
    [expr {($new_x - $x) / double($units)}] [expr {$best / double($units)}]]
}
close $driver_report

# scan chain order
# The chains were stitched by location before the tree existed, so most shift paths crossed from one
# clock leaf to another and needed a hold buffer each, three quarters of all hold buffers. Each chain
# keeps its flops, and its flops on one leaf now follow each other: such a shift path shares the clock
# path up to the leaf buffer and holds without a buffer. Only SI pins and the inputs of the scan_out
# port buffers move. Every functional net keeps its pins, because a flop's QN feeds logic as well.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[buffer_cell $inst]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc remove_dead_buffers {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
    return
  }
  set inst [$driver getInst]
  set input [[[$inst findITerm A] getNet] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_dead_buffers $input
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set functional [signal_connections $block]
set chain_ends [dict create]
set old_nets {}
set chain_report [open $build/7_cts_scan_chains.txt w]
# A level's own segment starts at scan_in, or behind the partition whose chain end it follows.
proc chain_start {chain} {
  set block [ord::get_db_block]
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [$block getInsts] {
    set end [$inst findITerm "scan_out\[$chain\]"]
    if {[[$inst getMaster] isBlock] && $end ne "NULL" && [next_flop [$end getNet]] ne ""} {
      set start [$end getNet]
    }
  }
  return $start
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set flop [next_flop [chain_start $chain]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # The port buffer at scan_out takes the new last flop, and the port stays on its own net.
  set port_net [$scan_out getNet]
  set end_buffer [[$port_net getFirstOutput] getInst]
  if {![buffer_cell $end_buffer] || [llength [$port_net getITerms]] != 1} {
    error "scan_out\[$chain\] is not driven by a port buffer of its own"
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
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    error "chain $chain ends on synchronizer stage [[lindex $order end] getName]"
  }

  # rewire
  # All old shift nets are let go first and swept only once the chain is whole, so that a net that
  # the new order uses again keeps its buffers.
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    set moved_pins([$flop getName]/SI) 1
    $si disconnect
  }
  set end_input [$end_buffer findITerm A]
  lappend old_nets [[$end_input getNet] getName]
  set moved_pins([$end_buffer getName]/A) 1
  $end_input disconnect

  set shift_net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
  }
  $end_input connect $shift_net
  dict set chain_ends $chain [list [lindex $order end] $end_buffer]
  puts $chain_report [format "chain %2d  %4d flops  %3d leaves  %s -> %s" $chain [llength $order] [dict size $leaves] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report
foreach name $old_nets {
  remove_dead_buffers $name
}

# reorder checks
# Every pin but the moved ones keeps its net, and each chain runs from its scan_in to its scan_out
# through every flop once.
set faults {}
dict for {name pins} $functional {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  dict for {pin net} $pins {
    if {[info exists moved_pins($name/$pin)]} {
      continue
    }
    set now [[$inst findITerm $pin] getNet]
    set now [expr {$now eq "NULL" ? "" : [$now getName]}]
    if {$now ne $net} {
      lappend faults "$name/$pin moved from $net to $now"
    }
  }
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [dict get $chain_ends $chain] last end_buffer
  set flop [next_flop [chain_start $chain]]
  set count 0
  set previous ""
  while {$flop ne ""} {
    incr count
    set previous $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  incr chained $count
  if {$previous ne $last || [[$end_buffer findITerm A] getNet] ne [[$last findITerm QN] getNet]} {
    lappend faults "chain $chain does not end at scan_out\[$chain\]"
  }
}
if {$chained != $flop_count} {
  lappend faults "chains hold $chained of $flop_count scan flops"
}
if {[llength $faults]} {
  error "scan reorder changed the netlist:\n  [join $faults "\n  "]"
}
check_netlist $block

# constraints on the built tree
# The port budgets count from the registers' mean arrival, which the SDC measures once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# functional repair
set_dont_use [concat $dont_use {SDF* ICG* DFF* *_ASAP7_75t_R}]
unset_dont_use $hold_buffers

# The new order joins each SI to the previous flop's QN net, which can now span a leaf's whole area. The
# resizer passes over a net that case analysis holds, so the test controls and scan clocks are freed for this
# repair: held, the test enables of the clock gate copies stayed unbuffered (1.1 ns of slew after routing).
set test_ports [get_ports -quiet {scan_en test_mode scan_clk_*}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
detailed_placement

# Until the clock delay step, the partitions' registers stand early by the delay that it adds, so with
# partitions the timing repair waits for the repair stages behind that step.
if {![info exists partition_views]} {
  estimate_parasitics -placement
  source flow/repair_setup.tcl
  repair_setup
  repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
  detailed_placement
}
check_placement -verbose
check_netlist $block

write_db $build/7_1_cts.odb
