import re
from collections import defaultdict

from netlist import Aliases, fail

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Chain:
    def __init__(self, index):
        self.index = index
        self.own_flops = []
        self.block_flops = 0
        self.inversions = 0
        self.output = None
        self.block = None

    @property
    def length(self):
        return len(self.own_flops) + self.block_flops

    @property
    def inverted(self):
        return self.inversions % 2 == 1


# CONNECTIVITY
class Connectivity:
    def __init__(self, module):
        self.module = module
        self.aliases = Aliases(module.assigns)
        self.loads = defaultdict(list)
        self.pins = {}
        for cell, instance, pins in module.instances:
            for pin, connected in pins.items():
                for bit, net in enumerate(connected):
                    net = self.aliases.find(net)
                    self.loads[net].append((cell, instance, pin, bit, len(connected)))
                    self.pins[(instance, pin, bit)] = net

    def net(self, name):
        return self.aliases.find(name)

    def pin_net(self, instance, pin, bit=0):
        return self.pins.get((instance, pin, bit))


# CHAIN WALK
# From a net, the buffer and inverter tree behind it is searched for the one scan input it feeds: a scan flop's
# SI, a block's scan input pin or a scan output port.
def next_stop(connectivity, net, outputs, block_names, block_ranges):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            stops.append(("port", outputs[current], inversions))
        for cell, instance, pin, bit, width in connectivity.loads[current]:
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif cell in block_names and pin == "scan_in":
                high, low = block_ranges[cell]
                index = high - bit if high >= low else low + bit
                stops.append(("block", (instance, cell, index), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                following = connectivity.pin_net(instance, "Y")
                if following is not None:
                    pending.append((following, inversions + (1 if INVERTER.match(cell) else 0)))
    return stops


def discover(module, blocks=None):
    """Chains of one module, keyed by scan input index; blocks maps a module name to its own chains."""
    blocks = blocks or {}
    connectivity = Connectivity(module)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{module.name}: no scan_in or scan_out bus in the netlist")
    high, low = module.ranges["scan_in"]
    indices = range(min(high, low), max(high, low) + 1)
    outputs = {}
    out_high, out_low = module.ranges["scan_out"]
    for index in range(min(out_high, out_low), max(out_high, out_low) + 1):
        outputs[connectivity.net(f"scan_out[{index}]")] = index
    block_ranges = {name: blocks[name]["range"] for name in blocks}

    chains = {}
    used_flops = set()
    for index in indices:
        chain = Chain(index)
        net = connectivity.net(f"scan_in[{index}]")
        while True:
            stops = next_stop(connectivity, net, outputs, set(blocks), block_ranges)
            if len(stops) != 1:
                where = chain.own_flops[-1] if chain.own_flops else f"scan_in[{index}]"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                fail(f"{module.name} chain {index}: after {where} the chain reaches {found}, not exactly one scan input")
            kind, name, inversions = stops[0]
            chain.inversions += inversions
            if kind == "port":
                chain.output = name
                break
            if kind == "flop":
                if name in used_flops:
                    fail(f"{module.name} chain {index}: flop {name} is reached twice")
                used_flops.add(name)
                chain.own_flops.append(name)
                chain.inversions += 1
                net = connectivity.pin_net(name, "QN")
                if net is None:
                    fail(f"{module.name} chain {index}: flop {name} has no QN net")
                continue
            instance, cell, pin_index = name
            if chain.block is not None:
                fail(f"{module.name} chain {index}: passes through a second block {instance}")
            inner = blocks[cell]["chains"].get(pin_index)
            if inner is None:
                fail(f"{module.name} chain {index}: block {instance} has no chain on scan_in[{pin_index}]")
            chain.block = (instance, pin_index, inner.output)
            chain.block_flops = inner.length
            chain.inversions += inner.inversions
            out_high, out_low = blocks[cell]["out_range"]
            bit = out_high - inner.output if out_high >= out_low else inner.output - out_low
            net = connectivity.pin_net(instance, "scan_out", bit)
            if net is None:
                fail(f"{module.name} chain {index}: block {instance} scan_out[{inner.output}] is unconnected")
        chains[index] = chain

    reached = [chain.output for chain in chains.values()]
    if len(set(reached)) != len(reached):
        fail(f"{module.name}: two chains end on one scan output")
    return chains


# STITCH REPORT
def stitch_counts(log_path):
    counts = {}
    try:
        with open(log_path) as log:
            for line in log:
                found = re.match(r"Scan chain (\d+): (\d+) flops", line)
                if found:
                    counts[int(found.group(1))] = int(found.group(2))
    except OSError:
        fail(f"stitch log {log_path} is missing")
    if not counts:
        fail(f"stitch log {log_path} reports no chain")
    return counts
