import os
import re
import shutil
import subprocess
import sys

# Stitched stages in flow order, with the key file that marks each as complete
STAGES = [
    ("3_1_place_gp_skip_io", "3_1_place_gp_skip_io.key"),
    ("3_2_place_iop", "3_2_place_iop.key"),
    ("3_3_place_gp", "3_3_place_gp.key"),
    ("3_4_place_resized", "3_4_place_resized.key"),
    ("3_5_place_dp", "3_5_place_dp.key"),
    ("3_6_place_repair_timing", "3_6_place_repair_timing.key"),
    ("4_1_cts", "4_1_cts.key"),
    ("5_1_grt", "5_1_grt.key"),
    ("5_2_route", "5_2_route.key"),
    ("5_3_fillcell", "5_3_fillcell.key"),
    ("6_final", "6_1_fill.key"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit(f"FAIL: {message}")


def results_dir(build, level):
    return os.path.join(build, level, "flow", "results", "asap7", level, "base")


# The stitch runs as a hook of one placement step; the last step log that reports chains holds it
def stitch_log(build, level):
    logs = os.path.join(build, level, "flow", "logs", "asap7", level, "base")
    found = None
    for name in sorted(os.listdir(logs)) if os.path.isdir(logs) else []:
        if name.endswith(".log"):
            with open(os.path.join(logs, name), errors="replace") as log:
                if "Scan chain 0:" in log.read():
                    found = os.path.join(logs, name)
    if found is None:
        fail(f"{level}: no step log in {logs} reports the scan stitch")
    return found


# LATEST STAGE
# A stage counts when its key is present and its database is no older than the stage before it. A later
# stage left from an earlier run, while an earlier step runs again, is stale and ends the search.
def latest_stage(build, level):
    results = results_dir(build, level)
    chosen = None
    previous_time = 0.0
    for stage, key in STAGES:
        database = os.path.join(results, f"{stage}.odb")
        if not (os.path.isfile(os.path.join(results, key)) and os.path.isfile(database)):
            break
        stamp = os.path.getmtime(database)
        if stamp < previous_time:
            break
        chosen = stage
        previous_time = stamp
    if chosen is None:
        fail(f"{level}: no stitched stage in {results} (run the flow through placement first)")
    return chosen


# NETLIST OF A STAGE
# The final step's own netlist is taken when it is current; any other stage is written from its database.
def stage_netlist(build, level, work, writer):
    stage = latest_stage(build, level)
    results = results_dir(build, level)
    database = os.path.join(results, f"{stage}.odb")
    flow_netlist = os.path.join(results, f"{stage}.v")
    target = os.path.join(work, f"{level}.v")
    source_file = os.path.join(work, f"{level}.source")
    source = f"{database} {os.path.getsize(database)} {os.path.getmtime(database)}"
    os.makedirs(work, exist_ok=True)

    if os.path.isfile(target) and os.path.isfile(source_file) and open(source_file).read() == source:
        return stage, target
    if os.path.isfile(flow_netlist) and os.path.getmtime(flow_netlist) >= os.path.getmtime(database):
        shutil.copyfile(flow_netlist, target)
    else:
        if not writer:
            fail(f"{level}: stage {stage} has no netlist and no netlist writer was given")
        environment = dict(os.environ, RESULTS_DIR=results, STEP=stage, NETLIST_FILE=target)
        command = writer.split() + [os.path.join(HERE, "write_netlist.tcl")]
        log = os.path.join(work, f"{level}_netlist.log")
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
        if status.returncode != 0 or not os.path.isfile(target):
            fail(f"{level}: writing the netlist of {stage} failed, log in {log}")
    with open(source_file, "w") as output:
        output.write(source)
    return stage, target


# VERILOG NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0

    def net_expression(start):
        # net, net[bit], constant or {list}; returns a list of bit names and the next position
        token = tokens[start]
        if token == "{":
            items = []
            position = start + 1
            while tokens[position] != "}":
                part, position = net_expression(position)
                items += part
                if tokens[position] == ",":
                    position += 1
            return items, position + 1
        if token == ")":
            return [], start
        if "'" in token:
            return [token], start + 1
        name = token[1:] if token.startswith("\\") else token
        name = f"\\{name}" if token.startswith("\\") else name
        if tokens[start + 1] == "[":
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        return bits(name, module.ranges), start + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        module.ports.append(tokens[position])
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if width:
                        module.ranges[name] = width
                    if token != "wire":
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = net_expression(position + 1)
            right, position = net_expression(position + 1)
            module.assigns += list(zip(left, right))
            position += 1
        elif module is not None:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            instance = tokens[position]
            instance = instance[1:] if instance.startswith("\\") else instance
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    connected, position = net_expression(position + 3)
                    pins[pin] = connected
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, instance, pins))
            position += 2
        else:
            position += 1
    return modules


# NET ALIASES
class Aliases:
    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while name != root:
            name, self.parent[name] = self.parent[name], root
        return root
