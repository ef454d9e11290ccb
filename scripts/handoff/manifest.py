#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Manifest of the hand-off: path, size and source of every file")
parser.add_argument("handoff", help="hand-off folder")
parser.add_argument("sources", help="record of the copies: path in the hand-off, then its source, tab separated")
parser.add_argument("--build", default="build")
arguments = parser.parse_args()


def verdict(level):
    run = os.path.join(arguments.build, "signoff", level)
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        return "no sign-off run"
    with open(report) as file:
        line = f"sign-off run {run}, SIGNOFF " + json.load(file)["verdict"]
    layout = os.path.join(arguments.build, level, "flow", "results", "asap7", level, "base", "6_final.def")
    if os.path.getmtime(report) < os.path.getmtime(layout):
        line += ", older than the routed layout"
    return line


# RECORDED SOURCES
sources = {}
with open(arguments.sources) as file:
    for line in file:
        path, source = line.rstrip("\n").split("\t", 1)
        sources[path] = source

# Every file in the hand-off must have a recorded source, and every recorded file must be there
present = sorted(os.path.relpath(os.path.join(folder, name), arguments.handoff)
                 for folder, _, names in os.walk(arguments.handoff) for name in names)
present = [path for path in present if path != "MANIFEST.txt"]
unrecorded = [path for path in present if path not in sources]
missing = [path for path in sources if path not in present]
if unrecorded or missing:
    sys.exit("manifest: files without a source: " + " ".join(unrecorded) + "; recorded but absent: " + " ".join(missing))

# MANIFEST
def described(path, source):
    level = path.split("/")[0]
    if source.startswith(os.path.join(arguments.build, "signoff", level) + "/"):
        return f"{source}, {verdict(level)}"
    if source.startswith(os.path.join(arguments.build, level, "views") + "/"):
        return f"views step {source}"
    if source.startswith(os.path.join(arguments.build, level, "flow", "results") + "/"):
        return f"routed layout {source}"
    return source


levels = sorted({path.split("/")[0] for path in sources})
with open(os.path.join(arguments.handoff, "MANIFEST.txt"), "w") as manifest:
    for level in levels:
        manifest.write(f"# {level}: {verdict(level)}\n")
    manifest.write("# path, size in bytes, source\n")
    for path in sorted(sources):
        size = os.path.getsize(os.path.join(arguments.handoff, path))
        manifest.write(f"{path}\t{size}\t{described(path, sources[path])}\n")
print(f"manifest: {len(sources)} files in {os.path.join(arguments.handoff, 'MANIFEST.txt')}")
