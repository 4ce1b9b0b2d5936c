include = "signoff/register_store.limits.toml"
design = "designs/register_store.json"

[files]
synth = "build/register_store/1_synth.v"
odb = "build/register_store/6_final.odb"
gds = "build/register_store/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/register_store/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/register_store/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/register_store/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "mix_start_ns"
