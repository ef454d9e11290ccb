#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Pin order of a routed level, edge by edge, from its DEF")
parser.add_argument("def_file")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.def_file).read()

# DESIGN, UNITS AND DIE AREA
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not design or not die or not units:
    sys.exit("pin_order: no DESIGN, DIEAREA or UNITS in " + arguments.def_file)
scale = float(units.group(1))
left, bottom, right, top = (int(value) / scale for value in die.groups())

# Offsets of a pin shape under each DEF orientation (W turns 90 degrees counterclockwise, E 270)
ORIENTATION = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}

# PINS
section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not section:
    sys.exit("pin_order: no PINS section in " + arguments.def_file)
rows = []
for entry in section.group(1).split(";"):
    name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
    if not name:
        continue
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    pin = name.group(1).replace("\\", "")
    shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
    if not shape or not place:
        sys.exit("pin_order: pin without a placed shape: " + pin)
    layer = shape.group(1)
    x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
    dx, dy = ORIENTATION[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
    x = (int(place.group(1)) + dx) / scale
    y = (int(place.group(2)) + dy) / scale
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    rows.append((pin, edge, layer, x, y))

if not rows:
    sys.exit("pin_order: no signal pins in " + arguments.def_file)

# West and east run from north to south, north and south from west to east
edges = ["west", "east", "north", "south"]
along = {"west": lambda row: -row[4], "east": lambda row: -row[4],
         "north": lambda row: row[3], "south": lambda row: row[3]}
rows.sort(key=lambda row: (edges.index(row[1]), along[row[1]](row), row[0]))
counts = {edge: sum(1 for row in rows if row[1] == edge) for edge in edges}

width = max(len(row[0]) for row in rows)
with open(arguments.output, "w") as output:
    output.write(f"# Pin order of {design.group(1)}, from its routed DEF.\n")
    output.write(f"# Die from ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um.\n")
    output.write("# One pin a line: name, edge, layer, and the x and y of the pin shape's centre in um,\n")
    output.write("# measured from the die origin. Edges follow in the order west, east, north, south.\n")
    output.write("# West and east pins are listed from north to south, north and south pins from west to east.\n")
    output.write("# Pins per edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in edges) + ".\n")
    output.write(f"# {'pin':{width - 2}s}  edge   layer  x_um        y_um\n")
    for pin, edge, layer, x, y in rows:
        output.write(f"{pin:{width}s}  {edge:5s}  {layer:5s}  {x:10.3f}  {y:10.3f}\n")
print(f"pin_order: {len(rows)} pins written to {arguments.output} ("
      + ", ".join(f"{edge} {counts[edge]}" for edge in edges) + ")")
