import re

from chains import SCAN_FLOP
from netlist import Aliases, fail

# SHIFT CONE
# With SE high a scan flop ignores D, so logic that feeds only D pins plays no part in shifting. Every cell in
# the fan-in of a scan flop's SI, SE and CLK, of every other sequential cell and of every output port is kept,
# and the rest is dropped from the simulated copy. The whole top with its four partitions was still in the
# simulator's compile after 15 minutes; its shift cone builds in about 8.
STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def shift_cone(module, directions, block_inputs):
    """Instance names kept and input ports read; directions gives each cell's output pins, block_inputs the
    inputs that each block reads while shifting."""
    aliases = Aliases(module.assigns)
    drivers = {}
    for cell, instance, pins in module.instances:
        if cell not in directions:
            fail(f"{module.name}: no pin directions for cell {cell}")
        for pin in directions[cell]:
            for net in pins.get(pin, []):
                drivers[aliases.find(net)] = (cell, instance, pins)

    def inputs(cell, pins):
        if SCAN_FLOP.match(cell):
            names = [pin for pin in pins if pin != "D" and pin not in directions[cell]]
        elif cell in block_inputs:
            names = [pin for pin in pins if pin in block_inputs[cell]]
        else:
            names = [pin for pin in pins if pin not in directions[cell]]
        return [aliases.find(net) for pin in names for net in pins[pin]]

    # Every output port is a root, so that a block's kept copy drives all that its parent may read
    pending = []
    for cell, instance, pins in module.instances:
        if SCAN_FLOP.match(cell) or cell in block_inputs:
            pending.append((cell, instance, pins))
    for port, kind in module.directions.items():
        if kind == "output":
            high, low = module.ranges.get(port, (None, None))
            names = [port] if high is None else [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            pending += [drivers[aliases.find(name)] for name in names if aliases.find(name) in drivers]

    kept = set()
    used_ports = set()
    while pending:
        cell, instance, pins = pending.pop()
        if instance in kept:
            continue
        kept.add(instance)
        for net in inputs(cell, pins):
            if net in drivers:
                pending.append(drivers[net])
            else:
                used_ports.add(re.sub(r"\[\d+\]$", "", net))
    return kept, used_ports


def write_cone(path, target, module, kept):
    with open(path) as source:
        text = source.read()
    start = text.index(";", text.index(f"module {module.name}")) + 1
    end = text.rindex("endmodule")
    pieces = [text[:start]]
    dropped = 0
    seen = 0
    for statement in re.finditer(r"[^;]*;", text[start:end]):
        found = STATEMENT.match(statement.group(0))
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
            seen += 1
            instance = found.group(2)
            instance = instance[1:] if instance.startswith("\\") else instance
            if instance not in kept:
                dropped += 1
                continue
        pieces.append(statement.group(0))
    if seen != len(module.instances):
        fail(f"{path}: {seen} instance statements found, {len(module.instances)} instances read")
    pieces.append("\n" + text[end:])
    with open(target, "w") as output:
        output.write("".join(pieces))
    return dropped


# Output pins of every module in a model file, ANSI or not
def model_outputs(path):
    with open(path) as model:
        text = model.read()
    found = {}
    for name, body in re.findall(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.S | re.M):
        found[name] = set(re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    return found
