include = ["signoff/amu.limits.toml", "signoff/amu_partition_$partition.toml", "signoff/amu_bumps.toml"]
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

[[inserted]]
hold = { "u_collect*/scan_in*" = 0 }
stage = "layout"
reason = "the top's chains are stitched into the partitions' scan inputs after synthesis; those pins feed only the partitions' scan flip-flops, which scan_en = 0 holds in capture"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "rsp0_flit[267]", "rsp0_flit[268]", "rsp0_flit[269]", "rsp0_flit[270]", "rsp0_flit[271]", "rsp0_flit[272]",
  "rsp0_flit[273]", "rsp0_flit[274]", "rsp0_flit[275]", "rsp0_flit[276]", "rsp0_flit[277]", "rsp0_flit[278]",
  "rsp0_flit[279]", "rsp0_flit[280]", "rsp0_flit[281]", "rsp0_flit[282]", "rsp0_flit[283]", "rsp0_flit[284]",
  "rsp0_flit[285]", "rsp0_flit[286]", "rsp0_flit[287]", "rsp1_flit[267]", "rsp1_flit[268]", "rsp1_flit[269]",
  "rsp1_flit[270]", "rsp1_flit[271]", "rsp1_flit[272]", "rsp1_flit[273]", "rsp1_flit[274]", "rsp1_flit[275]",
  "rsp1_flit[276]", "rsp1_flit[277]", "rsp1_flit[278]", "rsp1_flit[279]", "rsp1_flit[280]", "rsp1_flit[281]",
  "rsp1_flit[282]", "rsp1_flit[283]", "rsp1_flit[284]", "rsp1_flit[285]", "rsp1_flit[286]", "rsp1_flit[287]",
  "rsp2_flit[267]", "rsp2_flit[268]", "rsp2_flit[269]", "rsp2_flit[270]", "rsp2_flit[271]", "rsp2_flit[272]",
  "rsp2_flit[273]", "rsp2_flit[274]", "rsp2_flit[275]", "rsp2_flit[276]", "rsp2_flit[277]", "rsp2_flit[278]",
  "rsp2_flit[279]", "rsp2_flit[280]", "rsp2_flit[281]", "rsp2_flit[282]", "rsp2_flit[283]", "rsp2_flit[284]",
  "rsp2_flit[285]", "rsp2_flit[286]", "rsp2_flit[287]", "rsp3_flit[267]", "rsp3_flit[268]", "rsp3_flit[269]",
  "rsp3_flit[270]", "rsp3_flit[271]", "rsp3_flit[272]", "rsp3_flit[273]", "rsp3_flit[274]", "rsp3_flit[275]",
  "rsp3_flit[276]", "rsp3_flit[277]", "rsp3_flit[278]", "rsp3_flit[279]", "rsp3_flit[280]", "rsp3_flit[281]",
  "rsp3_flit[282]", "rsp3_flit[283]", "rsp3_flit[284]", "rsp3_flit[285]", "rsp3_flit[286]", "rsp3_flit[287]",
]
reason = "reserved bits of the member response header, which the interface defines as ignored on input"
