# store_slice: one of the four identical slices of the register store (hardened partition)
kind = "block"
kit = "asap7"
cells = 23000                      # the requirement's size of a slice ("about 23,000 cells"); sign-off allows 1.5 times it

[limits]
ir_drop_pct = 0.4                  # slice share (0.5%) of 3% at 1.25x peak, as an upper bound at the workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.6  # full access, estimate
macro_mw.fakeram_256x128 = 2.4     # full access, estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                  # 1066 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                   # scan shift and capture at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: request to operands registered at the ALU port, no conflicts
max = 5

[[goal]]
figure = "die_area_um2"            # outline frozen at RTL freeze: 56% utilization of the placed scan netlist
max = 12708                        # 133.326 x 95.31 um die
