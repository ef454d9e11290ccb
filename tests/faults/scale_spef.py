import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = ""
scaled = 0
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if line.startswith("*"):
            section = line.split()[0]
        elif section in ("*CAP", "*RES") and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writing.write(line)
if scaled == 0:
    sys.exit(f"{source}: no capacitance or resistance found")
print(f"{target}: {scaled} values scaled by {factor}")
