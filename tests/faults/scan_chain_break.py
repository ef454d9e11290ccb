import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))

from chains import discover
from netlist import read_verilog

source, target, chain_index = sys.argv[1], sys.argv[2], int(sys.argv[3])
level = os.path.basename(source)[:-2]
module = read_verilog(source)[level]
chain = discover(module)[chain_index]
flop = chain.own_flops[len(chain.own_flops) // 2]

# The scan input of the flop in the middle of the chain is tied low
with open(source) as netlist:
    text = netlist.read()
name = re.escape(f"\\{flop} ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
found = re.search(r"\s" + name + r"\s*\(", text)
if not found:
    sys.exit(f"scan_chain_break: instance {flop} not found in {source}")
end = text.index(";", found.end())
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[found.end():end])
if count != 1:
    sys.exit(f"scan_chain_break: {flop} has {count} SI connections")
with open(target, "w") as netlist:
    netlist.write(text[:found.end()] + statement + text[end:])
print(f"scan_chain_break: chain {chain_index} broken at flop {len(chain.own_flops) // 2} of "
      f"{len(chain.own_flops)}, {flop}, SI tied low")
