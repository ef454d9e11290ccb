#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from contextlib import nullcontext
from threading import Lock

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TOP = "amu"
PARTITION = "amu_collect"
INSTANCES = [f"u_collect{index}" for index in range(4)]
MACROS = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32", PARTITION]
CORNERS = {"slow": ("SS", "SS"), "fast": ("FF", "FF")}
VTS = ["LVT", "RVT", "SLVT"]

# Port registers within 5% of the period or 30 ps of the mean at ASAP7. The tighter of the two is held here.
SKEW_SHARE = 0.05
SKEW_LIMIT_PS = 30.0

parser = argparse.ArgumentParser(description="Flat timing and port-register clock arrival across the hierarchy")
parser.add_argument("check", choices=["timing", "skew"])
parser.add_argument("--build", default="build")
parser.add_argument("--work")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--extractor", default="", help="command line of the timer that extracts a routed database")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--inputs-only", action="store_true", help="print the inputs and stop")
parser.add_argument("--flat-only", action="store_true", help="leave out the per-level runs")
parser.add_argument("--top-sdc", help="functional SDC of the top in place of the committed one")
parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=FILE",
                    help="parasitics of one partition instance in place of the partition's own")
options = parser.parse_args()


NAME = "flat-timing" if options.check == "timing" else "port-skew"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def stamp(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return os.path.getmtime(path)


def require_newer(path, layout):
    if stamp(path) < stamp(layout):
        fail(f"{path} is older than its layout {layout}")


build = os.path.abspath(options.build)
work = os.path.abspath(options.work or os.path.join(build, "flat_timing"))
os.makedirs(work, exist_ok=True)
kit = os.path.join(build, "platform", "asap7", "lib", "NLDM")
rules = os.path.join(build, "platform", "asap7", "rcx_patterns.rules")


# INPUTS
# A sign-off run's own netlist and parasitics are taken when they are as new as the routed layout; else the
# flow's netlist, with parasitics extracted here from the routed database.
def level_inputs(level):
    results = os.path.join(build, level, "flow", "results", "asap7", level, "base")
    database = os.path.join(results, "6_final.odb")
    stamp(database)
    run = os.path.join(build, "signoff", level)
    netlist = os.path.join(run, "layout", "final.v")
    spefs = {corner: os.path.join(run, "parasitics", f"{name}.spef") for corner, (_, name) in CORNERS.items()}
    whole = all(os.path.isfile(path) for path in [netlist, *spefs.values()])
    if whole and os.path.getmtime(netlist) >= os.path.getmtime(os.path.join(results, "6_final.def")):
        require_newer(netlist, os.path.join(results, "6_final.def"))
        for spef in spefs.values():
            require_newer(spef, os.path.join(run, "layout", "final.odb"))
        return {"source": f"sign-off run {run}", "netlist": netlist, "spef": spefs}
    netlist = os.path.join(results, "6_final.v")
    require_newer(netlist, database)
    spef = os.path.join(work, level, "extracted.spef")
    if not os.path.isfile(spef) or os.path.getmtime(spef) < os.path.getmtime(database):
        if not options.extractor:
            fail(f"{spef} must be extracted from {database}, and no extractor was given")
        os.makedirs(os.path.dirname(spef), exist_ok=True)
        log = os.path.join(work, level, "extract.log")
        environment = dict(os.environ, EXTRACT_ODB=database, EXTRACT_RULES=rules, EXTRACT_SPEF=spef)
        command = shlex.split(options.extractor) + [os.path.join(HERE, "extract.tcl")]
        with open(log, "w") as output:
            if subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode:
                fail(f"extraction of {database} failed, see {log}")
    require_newer(spef, database)
    return {"source": f"flow results {results}, parasitics extracted here", "netlist": netlist,
            "spef": {corner: spef for corner in CORNERS}}


def cell_libraries(corner):
    tag = CORNERS[corner][0]
    names = []
    for vt in VTS:
        names += [f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz", f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz"]
    names += [f"{macro}.lib" for macro in MACROS[:3]]
    paths = [os.path.join(kit, name) for name in names]
    for path in paths:
        stamp(path)
    return paths


partition = level_inputs(PARTITION)
top = level_inputs(TOP)
partition_database = os.path.join(build, PARTITION, "flow", "results", "asap7", PARTITION, "base", "6_final.odb")
views = {corner: os.path.join(build, PARTITION, "views", f"{PARTITION}_{corner}.lib") for corner in CORNERS}
for view in views.values():
    require_newer(view, partition_database)

sdc = {
    PARTITION: {"func": ["constraints/amu_collect_func.sdc", "constraints/func_scan_off.sdc"],
                "shift": ["constraints/amu_collect_shift.sdc"]},
    TOP: {"func": [options.top_sdc or "constraints/amu_func.sdc", "constraints/func_scan_off.sdc"],
          "shift": ["constraints/amu_shift.sdc"]},
}
instance_spef = dict(entry.split("=", 1) for entry in options.instance_spef)
for instance, path in instance_spef.items():
    if instance not in INSTANCES:
        fail(f"{instance} is no partition instance")
    stamp(path)

print(f"{PARTITION}: {partition['source']}")
print(f"  netlist {partition['netlist']}")
for corner, path in partition["spef"].items():
    print(f"  {corner} parasitics {path}")
print(f"{TOP}: {top['source']}")
print(f"  netlist {top['netlist']}")
for corner, path in top["spef"].items():
    print(f"  {corner} parasitics {path}")
for corner, path in views.items():
    print(f"  {corner} partition view {path}")
for instance, path in instance_spef.items():
    print(f"  {instance} parasitics replaced by {path}")
if options.inputs_only:
    sys.exit(0)


# SESSIONS
flat_lock = Lock()


def session(kind, mode, corner):
    libraries = cell_libraries(corner)
    if kind == PARTITION:
        netlists = [partition["netlist"]]
        parasitics = ["{}", partition["spef"][corner]]
        boundary = []
        derates = []
    elif kind == TOP:
        libraries.append(views[corner])
        netlists = [top["netlist"]]
        parasitics = ["{}", top["spef"][corner]]
        boundary = INSTANCES
        derates = []
    else:
        netlists = [partition["netlist"], top["netlist"]]
        parasitics = ["{}", top["spef"][corner]]
        for instance in INSTANCES:
            parasitics += [instance, instance_spef.get(instance, partition["spef"][corner])]
        boundary = INSTANCES
        derates = [os.path.join(ROOT, path) for path in sdc[PARTITION]["func"][:1]]
    constraints = [os.path.join(ROOT, path) for path in sdc[PARTITION if kind == PARTITION else TOP][mode]]
    folder = os.path.join(work, "sessions", f"{kind}_{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = {
        "FLAT_OUT": folder,
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_TOP": PARTITION if kind == PARTITION else TOP,
        "FLAT_PARASITICS": " ".join(parasitics),
        "FLAT_SDC": " ".join(constraints),
        "FLAT_DERATE_SDC": " ".join(derates),
        "FLAT_BOUNDARY": " ".join(boundary),
        "FLAT_MACROS": " ".join(MACROS),
        "FLAT_MODE": mode,
    }
    inputs = libraries + netlists + [path for path in parasitics if path not in INSTANCES + ["{}"]] + constraints + derates
    inputs += [os.path.join(HERE, "session.tcl")]
    key = {"environment": environment, "inputs": {path: stamp(path) for path in inputs}}
    key_file = os.path.join(folder, "key.json")
    summary = os.path.join(folder, "summary.tsv")
    if os.path.isfile(key_file) and os.path.isfile(summary) and json.load(open(key_file)) == key:
        return kind, mode, corner, folder, 0.0, True
    for stale in [key_file, summary]:
        if os.path.exists(stale):
            os.remove(stale)
    # A flat session takes about 6 GB. One runs at a time, and only while 16 GB are free, since a sign-off
    # run beside it can take 30 GB.
    with flat_lock if kind == "flat" else nullcontext():
        while kind == "flat" and available_gb() < 16.0:
            time.sleep(20)
        begun = time.time()
        threads = max(1, options.threads // 2)
        with open(os.path.join(folder, "session.log"), "w") as output:
            command = ["sta", "-no_splash", "-threads", str(threads), "-exit", os.path.join(HERE, "session.tcl")]
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=output,
                                    stderr=subprocess.STDOUT).returncode
    if status or not os.path.isfile(summary) or "session done" not in open(os.path.join(folder, "session.log")).read():
        fail(f"timing session {kind} {mode} {corner} ended with status {status}, see {folder}/session.log")
    json.dump(key, open(key_file, "w"))
    return kind, mode, corner, folder, time.time() - begun, False


def available_gb():
    for line in open("/proc/meminfo"):
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 2 ** 20
    return 0.0


modes = options.modes.split(",")
corners = options.corners.split(",")
kinds = ["flat"] if options.flat_only else ["flat", PARTITION, TOP]
if options.check == "skew" and options.flat_only:
    fail("the flat port group is taken from the per-level runs, so skew needs them")
jobs = [(kind, mode, corner) for kind in kinds for mode in modes for corner in corners]
folders = {}
with ThreadPoolExecutor(max_workers=2) as pool:
    for kind, mode, corner, folder, seconds, reused in pool.map(lambda job: session(*job), jobs):
        folders[kind, mode, corner] = folder
        note = "reused, inputs unchanged" if reused else f"{seconds:.0f} s"
        print(f"session {kind:11s} {mode:5s} {corner:4s} {note}")


def read_summary(folder):
    figures = {}
    crossings = []
    periods = {}
    for line in open(os.path.join(folder, "summary.tsv")):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("setup", "hold"):
            figures[fields[0], fields[1]] = None if fields[2] == "none" else float(fields[2])
        elif fields[0].startswith("crossing_"):
            crossings.append((fields[0][9:], float(fields[1]), *fields[2:]))
        elif fields[0] == "period":
            periods[fields[1]] = float(fields[2])
    return figures, crossings, periods


def signoff_figure(level, check, mode, corner):
    report = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(report):
        return None
    value = json.load(open(report)).get("figures", {}).get(f"{check}_slack_{mode}_{CORNERS[corner][1]}_ns")
    return None if value is None else value * 1000.0


def show(value):
    return "      -" if value is None else f"{value:7.1f}"


# PORT REGISTER CLOCK ARRIVAL
arrival_cache = {}


# A register with no arrival fails. Shift sessions hold the clock gates' test enables at 0 for the timer (see
# the session script), since it propagates no clock edge through a gate whose test enable is held at 1.
def arrivals(folder):
    if folder in arrival_cache:
        return arrival_cache[folder]
    rows = []
    missing = []
    for line in open(os.path.join(folder, "arrivals.tsv")):
        clock, group, where, pin, early, late = line.rstrip("\n").split("\t")
        if early == "none" or late == "none":
            missing.append(pin)
            continue
        rows.append((clock, group, where, pin, (float(early) + float(late)) / 2.0))
    if missing:
        failures.append(f"{len(missing)} registers have no clock arrival in {folder}, first {missing[0]}")
    arrival_cache[folder] = rows
    return rows


# Flat, the group is the top's registers on its ports and on the partition pins, as found with the top alone,
# and each instance's registers on the partition's ports, as found with the partition alone
def flat_members(mode, corner):
    names = set()
    for row in arrivals(folders[TOP, mode, corner]):
        if row[1] in ("port", "boundary"):
            names.add(row[3])
    inner = [row[3] for row in arrivals(folders[PARTITION, mode, corner]) if row[1] == "port"]
    for instance in INSTANCES:
        names.update(f"{instance}/{name}" for name in inner)
    return names


# FLAT TIMING
failures = []
if options.check == "timing":
    print()
    print("slack in ps        flat WNS    TNS | partition alone | top alone       | flat - worst level | sign-off run")
    for mode in modes:
        for corner in corners:
            flat, crossings, _ = read_summary(folders["flat", mode, corner])
            level = {}
            if not options.flat_only:
                level = {kind: read_summary(folders[kind, mode, corner])[0] for kind in (PARTITION, TOP)}
            for check in ("setup", "hold"):
                wns = flat[check, "wns"]
                tns = flat[check, "tns"]
                row = f"{mode:5s} {corner:4s} {check:5s} {show(wns)} {tns:7.1f} |"
                worst_level = None
                for kind in (PARTITION, TOP):
                    if kind in level:
                        value = level[kind][check, "wns"]
                        row += f" {show(value)} TNS {level[kind][check, 'tns']:5.1f} |"
                        if value is not None and value < 0:
                            failures.append(f"{kind} alone {mode} {corner} {check} {value:.1f} ps")
                        if value is not None:
                            worst_level = value if worst_level is None else min(worst_level, value)
                    else:
                        row += "       -           |"
                difference = None if wns is None or worst_level is None else wns - worst_level
                reference = [signoff_figure(kind, check, mode, corner) for kind in (PARTITION, TOP)]
                row += f" {show(difference)}            | {show(reference[0])} {show(reference[1])}"
                print(row)
                if wns is not None and wns < 0:
                    failures.append(f"flat {mode} {corner} {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            for check in ("setup", "hold"):
                rows = [row for row in crossings if row[0] == check]
                print(f"  worst {len(rows)} {check} paths across a partition boundary, {mode} {corner}:")
                for _, slack, start_level, start, end_level, end in rows:
                    print(f"    {slack:7.1f}  {start_level:10s} {start}  ->  {end_level:10s} {end}")
    print("sign-off run columns: partition, top (ps, from each level's report once its run has finished)")

    # A register that the clock does not reach is untimed, so its paths are unchecked
    for folder in folders.values():
        arrivals(folder)


if options.check == "skew":
    print()
    print("clock arrival in ps, midway between early and late; registers on port paths against their mean")
    print("run         mode  corner clock    all registers min/mean/max  | port group  n  min/mean/max         worst off  limit")
    for kind in kinds:
        for mode in modes:
            for corner in corners:
                folder = folders[kind, mode, corner]
                _, _, periods = read_summary(folder)
                rows = arrivals(folder)
                if kind == "flat":
                    names = flat_members(mode, corner)
                    rows = [(clock, "port" if pin in names else "other", where, pin, time)
                            for clock, _, where, pin, time in rows]
                for clock in sorted(periods):
                    everything = [row[4] for row in rows if row[0] == clock]
                    members = [row for row in rows if row[0] == clock and row[1] == "port"]
                    if not everything:
                        failures.append(f"{kind} {mode} {corner} {clock}: no register found")
                        continue
                    limit = min(SKEW_SHARE * periods[clock], SKEW_LIMIT_PS)
                    line = (f"{kind:11s} {mode:5s} {corner:6s} {clock:8s} {min(everything):7.1f} "
                            f"{sum(everything) / len(everything):7.1f} {max(everything):7.1f} |")
                    if not members:
                        print(line + " no port register")
                        continue
                    mean = sum(row[4] for row in members) / len(members)
                    offs = sorted(members, key=lambda row: -abs(row[4] - mean))
                    values = [row[4] for row in members]
                    line += (f" {len(members):5d} {min(values):7.1f} {mean:7.1f} {max(values):7.1f} "
                             f"{offs[0][4] - mean:+8.1f} {limit:6.1f}")
                    print(line)
                    outside = [row for row in offs if abs(row[4] - mean) > limit]
                    if outside:
                        places = sorted({row[2] for row in outside})
                        failures.append(f"{kind} {mode} {corner} {clock}: {len(outside)} port registers more than "
                                        f"{limit:.1f} ps from the mean {mean:.1f} ps (in {', '.join(places)}), "
                                        f"worst {outside[0][3]} at {outside[0][4]:.1f} ps")
                    if kind == "flat":
                        for place in ["top"] + INSTANCES:
                            part = [row[4] for row in members if row[2] == place]
                            if part:
                                print(f"{'':33s}{place:10s} {len(part):5d} {min(part):7.1f} "
                                      f"{sum(part) / len(part):7.1f} {max(part):7.1f}")

print()
if failures:
    for failure in failures:
        print(f"  {failure}")
    fail(f"{len(failures)} finding(s)")
print(f"{NAME}: PASS")
