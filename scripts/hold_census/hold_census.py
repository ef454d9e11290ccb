#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32", "amu_collect"]
VTS = ["LVT", "RVT", "SLVT"]

parser = argparse.ArgumentParser(description="Hold buffers of the top: where their chains end, and what the paths need")
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", help="routed netlist of the top; default: the sign-off run's, else the flow's")
parser.add_argument("--spef", help="its parasitics at the corner; default: the sign-off run's")
parser.add_argument("--corner", default="FF", choices=["FF", "SS", "TT"])
parser.add_argument("--work")
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()


def fail(message):
    print(f"hold-census: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


# INPUTS
build = os.path.abspath(options.build)
run = os.path.join(build, "signoff", "amu")
netlist = need(options.netlist or os.path.join(run, "layout", "final.v"))
spef = need(options.spef or os.path.join(run, "parasitics", f"{options.corner}.spef"))
kit = os.path.join(build, "platform", "asap7", "lib", "NLDM")
tag = options.corner
libraries = []
for vt in VTS:
    libraries += [f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz", f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz"]
libraries = [need(os.path.join(kit, name)) for name in libraries + [f"{macro}.lib" for macro in MACROS[:3]]]
view = {"FF": "fast", "SS": "slow", "TT": "typical"}[tag]
libraries.append(need(os.path.join(build, "amu_collect", "views", f"amu_collect_{view}.lib")))
root = os.path.dirname(os.path.dirname(HERE))
constraints = [need(os.path.join(root, "constraints", name)) for name in ("amu_func.sdc", "func_scan_off.sdc")]
work = os.path.abspath(options.work or os.path.join(build, "hold_census", tag))
os.makedirs(work, exist_ok=True)

environment = dict(os.environ, CENSUS_LIBS=" ".join(libraries), CENSUS_NETLIST=netlist, CENSUS_TOP="amu",
                   CENSUS_SPEF=spef, CENSUS_SDC=" ".join(constraints), CENSUS_OUT=work, CENSUS_MACROS=" ".join(MACROS))
with open(os.path.join(work, "session.log"), "w") as log:
    status = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit",
                             os.path.join(HERE, "census.tcl")], env=environment, stdout=log,
                            stderr=subprocess.STDOUT).returncode
summary_path = os.path.join(work, "summary.tsv")
if status or not os.path.isfile(summary_path):
    fail(f"the timing session ended with status {status}, see {work}/session.log")
summary = dict(line.rstrip("\n").split("\t") for line in open(summary_path))
if summary.get("done") != "1":
    fail(f"the timing session stopped early, see {work}/session.log")


# PATHS
POINT = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        head = block.split("\n")[0]
        start = head.split(" (")[0].strip()
        kind = "port" if "input port" in head else ("partition" if re.match(r"u_collect\d/", start) else "register")
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.split("\n")
        arrival_line = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if arrival_line is None or slack is None:
            fail(f"unparsed path to {end}")
        launch_clock = capture_clock = None
        hold_delay = 0.0
        hold_count = 0
        for line in lines[:arrival_line]:
            point = POINT.match(line)
            if not point:
                continue
            delay, time, pin = float(point.group(1)), float(point.group(2)), point.group(3)
            if pin.split("/")[0].startswith("hold") and pin.endswith("/Y"):
                hold_delay += delay
                hold_count += 1
            if re.search(r"/(CLK|clk|clk_core)$", pin):
                launch_clock = time
        crpr = 0.0
        for line in lines[arrival_line + 1:]:
            point = POINT.match(line)
            if point and re.search(r"/(CLK|clk|clk_core)$", point.group(3)):
                capture_clock = float(point.group(2))
            if "clock reconvergence pessimism" in line:
                crpr = float(line.split()[0])
        paths.append({"start": start, "kind": kind, "end": end, "slack": float(slack.group(1)),
                      "hold_delay": hold_delay, "hold_count": hold_count, "launch": launch_clock,
                      "capture": capture_clock, "crpr": crpr})
    return paths


def unit(name):
    return name.split("/")[0].split(".")[0]


ends_path = os.path.join(work, "hold_ends.rpt")
paths = parse(open(ends_path).read()) if os.path.isfile(ends_path) else []
if int(summary["chain_ends"]) and not paths:
    fail("chain ends were found but no path to them was reported")

print(f"hold-census at {tag}: {netlist}")
print(f"  hold buffers {summary['hold_cells']}, chains {summary['chains']}, chain ends {summary['chain_ends']}, "
      f"timed paths to them {len(paths)}")

# Arrival of the core clock at the top's registers
arrivals = []
for line in open(os.path.join(work, "arrivals.tsv")):
    name, early, late = line.rstrip("\n").split("\t")
    if early == "none" or late == "none":
        fail(f"no clock arrival at {name}")
    arrivals.append((float(early), float(late)))
middle = [(early + late) / 2 for early, late in arrivals]
print(f"  clk_core at {len(arrivals)} registers, midway between early and late: min {min(middle):.1f}, "
      f"mean {statistics.mean(middle):.1f}, max {max(middle):.1f} ps (spread {max(middle) - min(middle):.1f})")

groups = defaultdict(list)
for path in paths:
    groups[path["kind"], unit(path["end"])].append(path)
print()
print("  start      end unit      ends  hold cells  buffer delay  slack  slack without  capture - launch  CRPR")
print("                                             mean ps       mean   buffers, mean  clock, mean ps    mean")
for (kind, where), members in sorted(groups.items(), key=lambda item: -sum(p["hold_delay"] for p in item[1])):
    skews = [p["capture"] - p["launch"] for p in members if p["capture"] is not None and p["launch"] is not None]
    print(f"  {kind:10s} {where:12s} {len(members):5d} {sum(p['hold_count'] for p in members):10d} "
          f"{statistics.mean(p['hold_delay'] for p in members):12.1f} {statistics.mean(p['slack'] for p in members):7.1f} "
          f"{statistics.mean(p['slack'] - p['hold_delay'] for p in members):13.1f} "
          f"{statistics.mean(skews) if skews else float('nan'):16.1f} {statistics.mean(p['crpr'] for p in members):6.1f}")

worst = parse(open(os.path.join(work, "hold_worst.rpt")).read())
print()
print("  worst hold paths")
for path in worst[:10]:
    print(f"    {path['slack']:7.2f}  {path['start']}  ->  {path['end']}")
print("hold-census: done")
