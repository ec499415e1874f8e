include = "signoff/nat_slice.limits.toml"
design = "designs/nat_slice.json"

[files]
synth = "build/nat_slice/synth.v"
def = "build/nat_slice/final.def"
gds = "build/nat_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nat_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the slice's own port budgets: 500 ps to the outside on each side, which
# leaves the top about 300 ps for a crossing on M7
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
