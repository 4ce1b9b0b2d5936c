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
set core_margin 0.54
set macro_halo 2.0
set north_band 10.8
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6
set strap_pitch 5.4
# The M5 straps that feed the rows stand at half the M6 pitch, and at 0.216 um they are the widest that
# still leave M5 four fifths of its tracks. Narrow straps at 5.4 um gave 0.94% of drop at the workload,
# against 0.4%. Halving the pitch took a third off it, and the wider straps another third.
set rail_strap_pitch 2.7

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
set macro_clock_lead 1
set leaf_buffer_distance 15
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
# A 20 ps margin at global route added 3,100 hold buffers, most of them on shift paths between flops of one
# clock leaf. The few paths that extraction makes worse than this margin are mended on the routed database.
set route_hold_margin 8
# The port budgets count from the mean clock arrival at the slice's registers, and the sign-off holds the port
# registers within 46.9 ps of it at SS. The ECO moves a port register further than this from the mean to a
# nearer leaf.
set eco_port_skew 40

# routing
# The detailed routes (the route stage and the ECO stage) run on this many threads. At four and at eight the
# routed databases and the views came out the same byte for byte, and eight took under half the route stage's
# time and three fifths of the ECO stage's.
set route_threads 8
# At placement the global router used 43% of M2 and M3 and at most 20% above, so the adjustments leave
# the pin layers the most room for the detailed router.
set layer_adjustments {M2 0.3 M3 0.3 M4 0.15 M5 0.1 M6 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
