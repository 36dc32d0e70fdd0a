# Classifier top sign-off
include = ["signoff/top.limits.toml", "signoff/top-$rev.bumps.toml"]
name = "top-$rev"
patience = 4
design = "designs/top.json"

[vars]
rev = "a"
slice_views = "build/slice/$rev/views"

[files]
synth = "build/top/synth/cls_top.v"
def = "build/top/$rev/final/cls_top.def"
gds = "build/top/$rev/final/cls_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

# The top's own budgets beside the specification's
# The reset controller releases core_rst_n in the same cycle as the header extractor's
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.445]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports carry no data in functional mode and leave the cycle to the wires to the north edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The APB slave takes the command at the setup phase and answers no earlier than 4 pclk cycles
# later, so apb_pready only rises in the access phase; the testbench asserts that
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access at the end of its setup phase and raises apb_pready at least 4 pclk cycles later, always in the access phase, so the enable carries nothing that the slave needs; the top testbench asserts that apb_pready is never high without apb_psel and apb_penable"

# The slice, hardened once and placed six times
[[macro]]
name = "cls_slice"
report = "build/signoff/slice-$rev/report.json"
lef = "$slice_views/cls_slice.lef"
gds = "build/slice/$rev/final/cls_slice.gds"
lib = { slow = "$slice_views/cls_slice_ss.lib", typical = "$slice_views/cls_slice_tt.lib", fast = "$slice_views/cls_slice_ff.lib" }

# SRAMs inside the slice, simulated by the project's own models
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

# APB crossings, a four-phase request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request$*"]
reason = "the APB request, into u_config_engine.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_engine.acknowledge$*", "core_rst_q$*"]
reason = "the core's acknowledge and its registered reset state, into u_apb_slave.u_acknowledge_sync and u_core_running_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.command_*"]
reason = "the command words change only while request and acknowledge are low, and the core captures them behind a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_config_engine.response_*"]
reason = "the response words change only while the acknowledge is low, and the APB side takes them when the synchronized acknowledge is seen"
