import re
import sys

# Turn every macro about its vertical axis and move every pin to the south edge, so that orientation and
# pin edges must both fail
source, target = sys.argv[1], sys.argv[2]
with open(source) as placed:
    text = placed.read()

die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
bottom = die.group(2)
flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
macros = re.compile(r"^(\s*-\s+\S+\s+fakeram\S+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*\S+\s+\S+\s*\)\s*)(\w+)", re.M | re.S)
text = macros.sub(lambda found: found.group(1) + flipped.get(found.group(2), found.group(2)), text)

pins_start = text.index("\nPINS")
pins_end = text.index("END PINS")
pins = re.sub(r"(\+\s+PLACED\s*\(\s*\S+\s+)(\S+)", lambda found: found.group(1) + bottom, text[pins_start:pins_end])
with open(target, "w") as bad:
    bad.write(text[:pins_start] + pins + text[pins_end:])
