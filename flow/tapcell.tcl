set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/2_floorplan.odb

# The halo matches the keep-outs of the floorplan, so no row reaches into them.
set tap_master TAPCELL_ASAP7_75t_[string index $synth_vt 0]
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build/3_tapcell.odb
