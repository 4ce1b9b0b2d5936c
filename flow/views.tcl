set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set view $::env(VIEW)
source flow/$level/settings.tcl
set views $build/views

# abstract and netlist
if {$view eq "abstract"} {
  set_thread_count 4
  read_db $build/10_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # supply pin pieces
  # The top's drop analysis feeds a block's supply pin at the centre of each of its shapes, so M6 strap pins as
  # long as the slice put its whole current on the slice's middle column (3.76% of drop at the top against
  # 0.6% in its rows). Each strap pin is written as pieces of one strap pitch, which spreads the current along
  # the strap as the slice's rows draw it.
  set file [open $views/$level.lef]
  set lef [read $file]
  close $file
  set pieces {}
  set net ""
  foreach line [split $lef "\n"] {
    regexp {^  PIN (\S+)} $line -> net
    if {$net in {VDD VSS} && [regexp {^(\s*RECT)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $line -> \
      indent left bottom right top] && $right - $left > $top - $bottom} {
      for {set x $left} {$x < $right - 0.001} {set x [expr {$x + $strap_pitch}]} {
        lappend pieces [format "%s %.3f %s %.3f %s ;" $indent $x $bottom [expr {min($x + $strap_pitch, $right)}] $top]
      }
      continue
    }
    if {[regexp {^  END (\S+)} $line]} {
      set net ""
    }
    lappend pieces $line
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $pieces "\n"]
  close $file
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$level.v
  exit
}

# timing view of one corner
set corners [list $view]
source flow/corners.tcl
read_db $build/10_final.odb
read_spef $build/10_final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/views.sdc

# The functional constraints hold scan_en and test_mode, which would leave the chains' ports without
# arcs. Both are freed, so the view carries the shift and capture paths for the top.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# The mean clock arrival of the registers inside, in ps, which the top's clock delay step adds to the pin's.
set file [open $views/${level}_${view}_clock.txt w]
puts $file [format "%.1f" [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $view] * 1e12}]]
close $file
