# register_store: the top of one shading cluster's register store, with four store_slice instances
kind = "block"
kit = "asap7"
cells = 16000                      # the requirement's size of the top's own logic ("about 16,000 cells");
                                   # sign-off allows 1.5 times it at synthesis

[limits]
ir_drop_pct = 2.0                  # top share (2.5%) of 3% at 1.25x peak, as an upper bound at the workload

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.4     # full access, estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                  # 1066 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                   # scan shift and capture at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "alu_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "attr_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[goal]]
figure = "bench_ipc"               # FIGURE ipc: the workload run, eight-task mix
min = 0.85                         # the figure for 6 collector entries, held at every entry count
