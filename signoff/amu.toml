include = ["signoff/amu.limits.toml", "signoff/amu_partition_$partition.toml"]
design = "designs/amu.json"

# The partition's views exist once it has been laid out; before that (-D partition=rtl) it stands as its RTL ports
[vars]
partition = "views"

[files]
synth = "build/amu/synth/amu.v"
def = "build/amu/flow/results/asap7/amu/base/6_final.def"
gds = "build/amu/flow/results/asap7/amu/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/amu_func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "test_mode"]
modes = ["func"]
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
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins; each enters a three-stage reset synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_ring.u_core.acknowledge_toggle", "u_ingress.u_credit.started"]
reason = "ring handshake toggles in both directions and the core's ingress-started level, each into a three-stage bit synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_code", "u_ring.hold_address", "u_ring.hold_data", "u_ring.u_core.answer_status", "u_ring.u_core.answer_data"]
reason = "command and answer words are held from before their toggle flips until the far side has captured them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after global placement"
