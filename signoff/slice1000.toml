# Lookup slice sign-off, speed grade 1000, on the same layouts as grade 900
include = "signoff/slice1000.limits.toml"
name = "slice1000-$rev"
design = "designs/slice1000.json"

[vars]
rev = "a"

[files]
synth = "build/slice/synth/cls_slice.v"
def = "build/slice/$rev/final/cls_slice.def"
gds = "build/slice/$rev/final/cls_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice1000_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Port budgets
# West headers: the top's 445 ps, the abutting wire, 40 ps of skew between the levels and 25 ps of clock derate
[[timing.port]]
name = "hdr_*"
input_ns = [0.0, 0.525]

# East data ports: 602 ps outside the slice, 300 ps inside and 65 ps for skew and derate, in
# 1000 ps less 33 ps of uncertainty
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.602]
output_ns = [0.0, 0.602]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.602]

[[timing.port]]
name = "ts_*"
input_ns = [0.0, 0.602]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.602]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.602]

# Tied at the top; timed like the other east inputs
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.602]

# The reset keeps 710 ps outside at both grades: the top's port budget, its buffered net to the six
# slices, and skew and derate; its first register is reached within the 257 ps left
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.71]

# Scan ports shift at 10 ns, and keep the east budget in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.602]
output_ns = [0.0, 0.602]

# The top's drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAMs, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Scan flip-flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"
