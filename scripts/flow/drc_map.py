import collections
import re
import sys

# The router writes at most 10,000 markers of each type, so the map is a sample where a type
# reaches that cap; the counts by type say which ones do.
BIN_X = 25.0
BIN_Y = 20.0

if len(sys.argv) != 2:
    sys.exit("usage: drc_map.py 5_route_drc.rpt")

types = collections.Counter()
layers = collections.Counter()
bins = collections.Counter()
kind = None
unparsed = 0
with open(sys.argv[1]) as report:
    for line in report:
        found = re.match(r"violation type:\s*(.*)", line)
        if found:
            kind = found.group(1).strip()
            continue
        found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
        if found:
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            types[kind] += 1
            layers[found.group(5)] += 1
            bins[(int(x // BIN_X), int(y // BIN_Y))] += 1
        elif not line.strip().startswith("srcs:") and line.strip():
            unparsed += 1

if unparsed or not bins:
    sys.exit(f"drc_map: {unparsed} unparsed lines, {sum(bins.values())} markers")

print(f"markers {sum(types.values())}")
for name, count in types.most_common():
    print(f"type {name} {count}")
for name, count in layers.most_common():
    print(f"layer {name} {count}")

columns = max(key[0] for key in bins) + 1
rows = max(key[1] for key in bins) + 1
print(f"map of {BIN_X:.0f} x {BIN_Y:.0f} um bins from x = 0 (left) and y = 0 (bottom row), hundreds of markers, '.' under 50")
for row in range(rows - 1, -1, -1):
    cells = []
    for column in range(columns):
        count = bins[(column, row)]
        cells.append("%3s" % ("." if count < 50 else round(count / 100)))
    print("%4.0f " % (row * BIN_Y) + " ".join(cells))
