import re
import sys

source, target = sys.argv[1], sys.argv[2]

# Every RVT and LVT cell outside the flops becomes its SLVT twin
with open(source) as netlist:
    text = netlist.read()
text, count = re.subn(r"^(\s*)((?!SDF|DFF|ICG)\w+?)_ASAP7_75t_(?:R|L)(\s)", r"\1\2_ASAP7_75t_SL\3", text, flags=re.M)
with open(target, "w") as netlist:
    netlist.write(text)
print(f"vt_slvt_netlist: {count} cells moved to SLVT")
