include = ["signoff/register_store.limits.toml", "signoff/register_store.bumps.toml"]
design = "designs/register_store.json"
# The top's layout holds its four slices, about 170,000 cells in all, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/register_store/1_synth.v"
odb = "build/register_store/10_final.odb"
gds = "build/register_store/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/register_store/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/register_store/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/register_store/capture.sdc"]

# budgets that the specification sets beyond the locked ones (Register store specification, Timing budgets)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.5, 3.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "attr_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "tile_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "alu_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "mix_start_ns"

[[macro]]
name = "store_slice"
lef = "build/store_slice/views/store_slice.lef"
gds = "build/store_slice/10_final.gds"
lib = { slow = "build/store_slice/views/store_slice_ss.lib", typical = "build/store_slice/views/store_slice_tt.lib", fast = "build/store_slice/views/store_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched after global placement"

# clock-domain crossings (Register store specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_core.acknowledge", "u_reset_control.stretch_active"]
reason = "the four-phase handshake between pclk and clk: its request and acknowledge, and the stretched core reset into pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_control.u_presetn_sync.first_stage"]
modes = ["func"]
reason = "presetn is asynchronous at its pin and enters a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_pin_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin and enters a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["capture"]
reason = "in capture the tester holds both resets high, so the synchronizers' first stages take no edge from them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_addr", "u_apb_regs.command_data", "u_apb_regs.command_write"]
to = ["u_apb_regs.u_core.bist_start", "u_apb_regs.u_core.clear_counters", "u_apb_regs.u_core.response_data"]
reason = "the command registers are held stable from the request until the acknowledge returns, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core.response_data"]
to = ["u_apb_regs.prdata"]
reason = "the response is held stable until the request falls, and prdata takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.prdata"]
to = ["scan_out"]
modes = ["func"]
reason = "in func, scan_out carries the ends of the chains, which have no function there, and the path from these pclk registers is bounded by the maximum delay from pclk to clk"
