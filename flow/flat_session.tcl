# A flat timing session of the cluster: the top's netlist and extraction with each slice's netlist and
# extraction, in one mode (MODE) at one corner (CORNER). With ROLE=reference the session instead reads the
# top's database alone, with the slices by their Liberty views as the sign-off reads them, writes to REFERENCE
# the register that each port budget counts from, and exits; the flat session then takes the same registers.
# The flat timing check and the flow's flat hold stage both source this file.
set mode $::env(MODE)
set corner $::env(CORNER)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set slice_views $::env(SLICE_VIEWS)
set top_netlist $::env(TOP_NETLIST)
set top_database $::env(TOP_DATABASE)
set top_spef $::env(TOP_SPEF)
set reference $::env(REFERENCE)
# the mode's constraints, unless the caller names others in flat_sdc
if {![info exists flat_sdc]} {
  set flat_sdc constraints/register_store/$mode.sdc
}

# libraries of one corner
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach family $families {
    read_liberty $libdir/asap7sc7p5t_[format $family $vt [string toupper $corner]]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $libdir/$macro.lib
}

# With scan_en held at 1 on the clock gates, OpenSTA passes no clock edge through them, and the registers
# behind them go untimed. In shift the constant therefore stays on the flops' scan enables alone.
proc hold_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# port budget reference
# The top's database alone, its slices and macros by their Liberty as the sign-off reads them, gives the
# register that each budget counts from. A session of netlists would count the slices' clock pins as
# registers. The flat session below takes the same registers.
if {$::env(ROLE) eq "reference"} {
  read_liberty $slice_views/store_slice_$corner.lib
  read_db $top_database
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $flat_sdc
  # The registers are picked again once the clock gates pass the clock in shift, as the sign-off times them.
  if {$mode eq "shift"} {
    hold_scan_enable
  }
  set file [open $reference w]
  foreach clock [dict keys $::port_reference_used] {
    set words [at_mean_arrival $clock]
    set pin [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : ""}]
    if {$pin ne "" && [get_full_name [get_pins $pin]] ne $pin} {
      error "reference pin $pin of $clock is not found again by its name"
    }
    puts $file [join [list $clock [expr {$pin eq "" ? "none" : $pin}] [format %.1f [mean_clock_arrival $clock]]] "\t"]
  }
  close $file
  exit
}
set ::port_reference_pins [dict create]
set file [open $reference]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] clock pin mean
  dict set ::port_reference_pins $clock [expr {$pin eq "none" ? "" : $pin}]
  lappend references [list $clock $pin $mean]
}
close $file
if {![dict size $::port_reference_pins]} {
  error "$reference names no port budget reference"
}

# both levels, flat
read_verilog $slice_netlist
read_verilog $top_netlist
link_design register_store
set slices [get_cells -filter "ref_name == store_slice" *]
if {[llength $slices] != 4} {
  error "expected 4 slice instances, found [llength $slices]"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
set ::clock_tree_built 1
read_sdc $flat_sdc

# The budgets here take their registers by name, so no at_mean_arrival propagates the clocks as it does in the
# sign-off's sessions. They are propagated here.
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
  hold_scan_enable
}

