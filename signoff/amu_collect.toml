include = "signoff/amu_collect.limits.toml"
design = "designs/amu_collect.json"

[files]
synth = "build/amu_collect/synth/amu_collect.v"
def = "build/amu_collect/flow/results/asap7/amu_collect/base/6_final.def"
gds = "build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/amu_collect_func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_collect_shift.sdc"]

# PORT BUDGETS
# Derived from the top: registered on both sides, the top keeps 60% of the cycle to reach the far pair of
# partitions; the ready signals are combinational on one side and split the cycle evenly.
[[timing.port]]
name = ["rsp_ready", "cpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate, so test mode changes nothing inside it; the port stays so that every level has the same test interface"
