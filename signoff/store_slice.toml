include = "signoff/store_slice.limits.toml"
design = "designs/store_slice.json"

[files]
synth = "build/store_slice/1_synth.v"
odb = "build/store_slice/6_final.odb"
gds = "build/store_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/store_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/store_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/store_slice/capture.sdc"]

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
