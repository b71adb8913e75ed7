include = "signoff/pqs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/pqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pqs_capture.sdc"]

# scan ports carry test-mode budgets in func mode too, so that every port of
# the one flow SDC is constrained; case analysis holds scan_en and test_mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# fakeram macros with our own models: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement; the RTL has only the ports"

[power]
workload = "test=workload,seed=1"
