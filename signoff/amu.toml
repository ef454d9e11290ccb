include = "signoff/amu.limits.toml"
design = "designs/amu.json"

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

# SHIFT PORT BUDGETS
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

[[macro]]
name = "amu_collect"
lef = "build/amu_collect/views/amu_collect.lef"
gds = "build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds"
lib = { slow = "build/amu_collect/views/amu_collect_slow.lib", typical = "build/amu_collect/views/amu_collect_typical.lib", fast = "build/amu_collect/views/amu_collect_fast.lib" }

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
