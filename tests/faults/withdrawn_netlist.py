import glob
import os
import sys

ALLOW = {"fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"}

# Macro views of the installed platform, before the build deletes any
root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
stems = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(root, "fake*.lef")))
withdrawn = [stem for stem in stems if stem.endswith("_256x" + str(2 * 64))]
outside = [stem for stem in stems if stem not in ALLOW and stem not in withdrawn]
if not withdrawn or not outside:
    sys.exit("withdrawn_netlist: the platform lists no macro outside the allow list")

# A netlist that instances the withdrawn shape and one other view outside the list, written to stdout only
print("module amu_collect (input clk_core);")
for number, master in enumerate([withdrawn[0], outside[0]]):
    print(f"  {master} u_bad{number} (.clk(clk_core));")
print("endmodule")
