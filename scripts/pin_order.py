#!/usr/bin/env python3
"""Write the pin order of a placed block from its DEF: edge, position and layer of every port."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.def_file).read()

# DIE AREA
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not die or not units:
    sys.exit("pin_order: no DIEAREA or UNITS in " + arguments.def_file)
scale = float(units.group(1))
left, bottom, right, top = (int(value) / scale for value in die.groups())

# PINS
section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not section:
    sys.exit("pin_order: no PINS section in " + arguments.def_file)
rows = []
for entry in section.group(1).split(";"):
    name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
    if not name:
        continue
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    if not place or not layer:
        sys.exit("pin_order: pin without place or layer: " + name.group(1))
    x = int(place.group(1)) / scale
    y = int(place.group(2)) / scale
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    position = y if edge in ("west", "east") else x
    rows.append((edge, position, name.group(1).replace("\\", ""), layer.group(1)))

if not rows:
    sys.exit("pin_order: no signal pins in " + arguments.def_file)

# Each edge is listed from its low end, south to north or west to east
edge_order = {"west": 0, "north": 1, "east": 2, "south": 3}
rows.sort(key=lambda row: (edge_order[row[0]], row[1]))
with open(arguments.output, "w") as output:
    output.write("# edge  position_um  layer  port\n")
    for edge, position, name, layer in rows:
        output.write(f"{edge:6s} {position:10.3f}  {layer:4s}  {name}\n")
print(f"pin_order: {len(rows)} pins written to {arguments.output}")
