include = "signoff/store_slice.limits.toml"
design = "designs/store_slice.json"

[files]
synth = "build/store_slice/1_synth.v"
odb = "build/store_slice/10_final.odb"
gds = "build/store_slice/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/store_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/store_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/store_slice/capture.sdc"]

# port budgets derived from the top's (Register store specification, Timing budgets)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.5, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [1.1, 1.9]

[[timing.port]]
name = "alu_*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after global placement"

[power]
workload = "test=random,seed=1"
