set clock_period_ps 938
set macros {fakeram_256x128}
# The slice is a hardened partition, and its macros stay out of the top.
set blackboxes {store_slice fakeregfile_128x64}

# synthesis
# The same Vt plan as the slice: LVT logic, flops and clock, SLVT for repair only.
set synth_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# partition views
# A folder with store_slice.lef and a store_slice_CORNER.lib for each corner, written from the routed slice.
set partition_views {store_slice build/store_slice/views}

# floorplan
set core_margin 0.54
set slice_channel 6.0
set port_strip 4.0
set growth_allowance 0.15
set band_utilization 0.55
set macro_halo 2.0
# Rows of this height above and below the output-store macros carry the band's east-west traffic on M2 and M4
# past them, and slice pins behind a macro reach the band's rows through them.
set macro_clearance 10.0
# Between each pair of output-store macros and its edge: the edge ports, their buffers and the outer macro's pins.
set macro_edge_strip 12.0
set edge_pin_layer M4
set alu_pin_layer M5
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# M5 straps at rail_strap_pitch cross the band's rows and the output-store macros, M6 straps at strap_pitch join
# them, M7 at upper_strap_pitch reaches down to both, and the M8 and M9 meshes take the deck's widest straps.
set rail_strap_pitch 2.7
set strap_pitch 5.4
set upper_strap_pitch 5.4
set mesh_width 2.0
set mesh_pitch 6.0

# placement
set place_density 0.60
# The slices count as macros in the repair's utilization, which starts near 78% here.
set max_utilization 0.85
set port_buffers 1

# scan
set scan_chains 16
set slvt_share_limit 0.32

# clock tree and timing repair
# Each slice's clock pin is driven from its group's clock mux with no tree of the top's in between, so the
# slice's own insertion delay stands against the top's tree.
set repair_corners {ss ff}
set clock_buffer BUFx12_ASAP7_75t_L
# A clock gate drives at most this many registers; larger ones are split into copies by location.
set gate_cluster_size 64
set macro_clock_lead 1
set leaf_buffer_distance 15
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
# A clock gate whose registers arrive more than this (ps) before the clock's mean gets delay ahead of it.
set gate_balance_skew 20
# A port register clocked further than this (ps) from the mean moves to a nearer leaf in the ECO stage.
set eco_port_skew 40
# The ECO stage gives a repeater or a second driver to each net whose slew no wider driver mends, to each
# slice input over eco_partition_slew (ps), and to each clock leaf net whose registers see more than
# eco_clock_slew (ps), both at SS. The clock limit is the sign-off's at TT, held at SS, where slews read about
# a tenth slower.
set eco_long_nets 1
set eco_partition_slew 150
set eco_clock_slew 60
# A slice output that drives more than this (fF), the load of the slice's own budgets, gets a repeater at the
# pin, since the view's clock-to-output grows by about 2 ps a fF beyond it.
set eco_partition_load 10
# The ECO widens the driver of each net whose load comes within this share (percent) of its capacitance limit.
# After the detailed route that follows the ECO, one net of top-route-10 read 23.08 fF at FF against its
# driver's 23.04.
set eco_cap_margin 5
# The ECO widens the driver of each net whose slew comes within this share (percent) of its limit. In
# top-route-16 one net that the second round had left under 95% of the limit read 338 ps at FF against 320
# after that round's route of every net. At 15%, ten nets of top-route-16's final database would be listed.
set eco_slew_margin 15
# The ECO's hold repair derates the slices' arcs early to this. Flat timing gives a slice's early clock to
# output about 0.86 of the slow view's arc, and 0.04 less covers capture, where the slices' outputs hold worse
# than in func, which the repair times.
set eco_partition_early_derate 0.82
# The ECO times setup at the slices' clock pins with this uncertainty (ps), the func clock's 30 and 30 more. A
# slice's view times its inputs' setup against the slice's late clock, and flat timing read an input 25 ps
# worse than the view. Hold there keeps the clock's 10.
set eco_partition_setup_uncertainty 60
set eco_partition_hold_uncertainty 10
# The ECO lists the hold misses of these test modes in sessions of their own and mends them with hold buffers.
# Flat timing of the cluster read capture hold at FF 17.8 ps worse than the views, whose hold the flow's own
# capture repair after the tree had met.
set eco_test_hold_modes {capture}
# Flat timing can read a hold about 12 ps worse than sign-off's on a register to macro path of the top.
set eco_hold_margin 10
# At 20 ps the repair on the global route met 6,539 endpoints and had not ended its first pass after 25
# minutes. As in the slice, the ECO stage mends what extraction shows.
set route_hold_margin 8

# routing
# The detailed routes (the route stage and each ECO round) run on this many threads, since at four each takes
# about an hour here.
set route_threads 8
set layer_adjustments {M2 0.3 M3 0.3 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# The first tree (before the clock gates were split) left 1,282 endpoints failing by up to 273 ps, and setup
# repair had not ended its first pass after 10 minutes, so each stage after placement makes at most two passes.
set setup_repair_passes 2
