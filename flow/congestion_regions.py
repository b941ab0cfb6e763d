# ----------------------------------------------------------------------------
# congestion_regions.py  Global-route overflow by slice region
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: congestion_regions.py 'LEF ...' DEF CONGESTION_REPORT")
lef_files, def_file, report_file = sys.argv[1].split(), sys.argv[2], sys.argv[3]

# Memory sizes from their LEF
sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*MACRO (RM_IHPSG13_\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None

# ----------------------------------------------------------------------------
# Memories from the DEF
# ----------------------------------------------------------------------------
units = None
memories = []
with open(def_file) as text:
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            name, master, x, y = found.groups()
            width, height = sizes[master]
            x0, y0 = int(x) / units, int(y) / units
            memories.append((name, x0, y0, x0 + width, y0 + height))
if units is None or len(memories) != 5:
    sys.exit(f"FAIL: found {len(memories)} memories and units {units} in {def_file}")

# West stack, east stack and the corridor between them
west = [m for m in memories if m[1] < min(m[1] for m in memories) + 1.0]
east = [m for m in memories if m not in west]
west_right = max(m[3] for m in west)
east_left = min(m[1] for m in east)
stack_top = max(m[4] for m in memories)


def region(x, y):
    if y > stack_top:
        return "lanes"
    if west_right < x < east_left:
        return "corridor"
    for stack in (west, east):
        for memory in stack:
            if memory[1] <= x <= memory[3] and memory[2] <= y <= memory[4]:
                return "over memories"
    return "channels"


# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
totals = {}
edges = {}
with open(report_file) as text:
    overflow = None
    for line in text:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            x0, y0, x1, y1 = map(float, found.groups())
            key = region((x0 + x1) / 2, (y0 + y1) / 2)
            totals[key] = totals.get(key, 0) + overflow
            edges[key] = edges.get(key, 0) + 1
            overflow = None

print(f"{'region':<16}{'gcells':>8}{'overflow':>10}")
for key in ("corridor", "channels", "over memories", "lanes"):
    print(f"{key:<16}{edges.get(key, 0):>8}{totals.get(key, 0):>10}")
