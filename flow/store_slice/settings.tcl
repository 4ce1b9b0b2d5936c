set clock_period_ps 938
set macros {fakeregfile_128x64 fakeram_256x128}
set blackboxes {}

# synthesis
# Logic and flops map to LVT, which also gives the clock buffers. SLVT is kept for timing repair on the
# worst paths (at most 32% of cells) and RVT for leakage recovery where slack allows.
set synth_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# floorplan
set target_utilization 0.56
set aspect_ratio 1.4
set growth_allowance 0.15
set core_margin 0.54
set macro_halo 2.0
set north_band 10.8
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6
set strap_pitch 5.4

# placement
set place_density 0.62
set max_utilization 0.70

# scan
set scan_chains 16
set port_buffers 1
set slvt_share_limit 0.32

# clock tree and timing repair
# Every mode is repaired at both corners. The hold margin covers the difference between the flow's
# estimates and extracted timing, and the few picoseconds that the top's flat timing loses.
set repair_corners {ss ff}
set clock_buffer BUFx12_ASAP7_75t_L
set leaf_buffer_distance 15
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
# Hold at global route came out 11 ps better than extracted at FF on a register pair in the result path.
set route_hold_margin 20

# routing
# At placement the global router used 43% of M2 and M3 and at most 20% above, so the adjustments leave
# the pin layers the most room for the detailed router.
set layer_adjustments {M2 0.3 M3 0.3 M4 0.15 M5 0.1 M6 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
