include = ["signoff/nat_top.limits.toml", "signoff/nat_top_bumps.toml"]
design = "designs/nat_top.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/nat_top/synth.v"
def = "build/nat_top/final.def"
gds = "build/nat_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nat_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "nat_slice"
lef = "build/nat_slice/nat_slice.lef"
gds = "build/nat_slice/final.gds"
lib = { slow = "build/nat_slice/nat_slice_ss.lib", fast = "build/nat_slice/nat_slice_ff.lib", typical = "build/nat_slice/nat_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and leaves reset through its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en holds every scan flop on its data input, so the slices' scan inputs load no register; the equivalence check with scan_en at 0 proves that scan_in reaches no register or output"

# The scan ports carry nothing in functional mode, where scan_en holds every
# scan flop on its data input; the tester side is static there, so 100 ps
# covers it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
