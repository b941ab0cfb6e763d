# ----------------------------------------------------------------------------
# def_wires.py  Routed paths of each net ordered from its root
# ----------------------------------------------------------------------------
"""The router can begin a net's wire on a junction, with a later path ending
on that junction. OpenROAD's DEF reader can then leave the first path
unjoined, and extraction reads the net as open (_31407_ of the slice with
retimed lanes). The paths of such nets are written again from a plain
segment that begins on a point of no other path, and every later path
begins on a point of an earlier one, with plain segments turned round where
needed. The geometry is unchanged, and every other net is left as written."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def points(path):
    """The points of a path, with the * of DEF resolved."""
    found, x, y = [], None, None
    for match in POINT.finditer(path):
        x = x if match.group(1) == "*" else match.group(1)
        y = y if match.group(2) == "*" else match.group(2)
        found.append((x, y))
    return found


def reversible(path):
    """A plain segment of points alone, without a via, patch or extension."""
    body = path.split(None, 1)
    if len(body) != 2:
        return False
    rest = POINT.sub("", body[1]).strip()
    return rest == "" and len(points(path)) >= 2 and len(POINT.findall(path)) == len(re.findall(r"\(", path))


def reverse(path):
    layer, _ = path.split(None, 1)
    return " ".join([layer] + [f"( {x} {y} )" for x, y in reversed(points(path))])


def order(paths):
    """Paths in an order in which each begins on a point already written."""
    first = points(paths[0])
    segments = [path for path in paths if len(points(path)) >= 2]
    if not first or not any(points(path)[-1] == first[0] for path in segments[1:]):
        return paths, False
    remaining = list(paths)
    for index, path in enumerate(remaining):
        found = points(path)
        for end in (found[-1], found[0]) if reversible(path) else ():
            if not any(end in points(other) for other in segments if other is not path):
                remaining.pop(index)
                ordered = [path if end == found[0] else reverse(path)]
                break
        else:
            continue
        break
    else:
        return paths, False
    known = set(points(ordered[0]))
    moved = True
    while remaining:
        for index, path in enumerate(remaining):
            found = points(path)
            if found and found[0] in known:
                chosen = path
                break
            if reversible(path) and found[-1] in known:
                chosen = reverse(path)
                moved = True
                break
        else:
            index, chosen = 0, remaining[0]
        if index != 0:
            moved = True
        remaining.pop(index)
        ordered.append(chosen)
        known.update(points(chosen))
    return ordered, moved


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
args = parser.parse_args()

text = Path(args.def_file).read_text()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"def wires: {args.def_file} has no NETS section")

statements = re.split(r"(?<=;)(\s*\n)", text[start:end])
changed = 0
output = []
for statement in statements:
    routed = re.search(r"\+ ROUTED\s+(.*?)(?=\s*(?:\+ (?!ROUTED)\w|;))", statement, re.S)
    if not routed:
        output.append(statement)
        continue
    paths = [" ".join(path.split()) for path in re.split(r"\s+NEW\s+", routed.group(1))]
    ordered, moved = order(paths)
    if not moved:
        output.append(statement)
        continue
    changed += 1
    indent = "\n      NEW "
    output.append(statement[:routed.start(1)] + indent.join(ordered) + statement[routed.end(1):])

Path(args.def_file).write_text(text[:start] + "".join(output) + text[end:])
print(f"def wires: {changed} nets with their paths ordered from the root in {args.def_file}")
