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
