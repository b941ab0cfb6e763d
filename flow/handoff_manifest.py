# ----------------------------------------------------------------------------
# handoff_manifest.py  Manifest of the hand-off folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--signoff-runs", required=True)
parser.add_argument("--runs", required=True, help="run table (runs/runs.rst)")
parser.add_argument("--stage", action="append", required=True, help="LEVEL=FINAL_STAGE")
args = parser.parse_args()

handoff = Path(args.handoff)
build = Path(args.build)
stages = dict(entry.split("=", 1) for entry in args.stage)
corners = ("slow", "typ", "fast")
modes = ("func", "shift")

# ----------------------------------------------------------------------------
# Files of the hand-off, and how each was made
# ----------------------------------------------------------------------------
views = {}
for level in stages:
    final = f"{level}/final.def"
    views[f"{level}/{level}.gds"] = ("gds", "-", f"copy of {level}/final.gds")
    views[f"{level}/{level}.v"] = ("netlist", "-", f"flow/handoff_netlist.tcl from {final}")
    views[f"{level}/{level}.pg.v"] = ("netlist with supplies", "-", f"flow/handoff_netlist.tcl from {final}")
    for corner in corners:
        views[f"{level}/{level}_{corner}.spef"] = ("spef", corner, f"flow/handoff_parasitics.tcl from {final}")
    for mode in modes:
        views[f"{level}/{level}.{mode}.sdc"] = ("sdc", mode, f"flow/handoff_sdc.py from signoff/{level}.toml")

slice_views = "corr_slice/views"
views["corr_slice/corr_slice.lef"] = ("lef", "-", f"copy of {slice_views}/corr_slice.lef (flow/abstract.tcl)")
views["corr_slice/corr_slice_stub.v"] = ("stub", "-", f"copy of {slice_views}/corr_slice.v (flow/abstract.tcl)")
for corner in corners:
    views[f"corr_slice/corr_slice_{corner}.lib"] = (
        "liberty", corner, f"copy of {slice_views}/corr_slice_{corner}.lib (flow/timing_view.tcl)")
top_stage = f"corr_top/{stages['corr_top']}.odb"
views["corr_top/corr_top.lef"] = ("lef", "-", f"flow/handoff_abstract.tcl from {top_stage}")
for corner in corners:
    views[f"corr_top/corr_top_{corner}.lib"] = ("liberty", corner, f"flow/handoff_liberty.tcl from {top_stage}")

present = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
present.discard("manifest.tsv")
missing = sorted(set(views) - present)
extra = sorted(present - set(views))
if missing or extra:
    for name in missing:
        print(f"manifest: {name} is missing")
    for name in extra:
        print(f"manifest: {name} is no hand-off view")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for chunk in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Commit, runs and sign-off
# ----------------------------------------------------------------------------
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
tree = "clean" if not changes.strip() else f"modified ({len(changes.splitlines())} paths)"


# The last row of a level in the run table is its state. The table's
# columns follow the rule under its title line.
def last_run(level):
    lines = Path(args.runs).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("=") and index + 1 < len(lines) and lines[index + 1].split()[:2] == ["Record", "Level"]:
            rule = line
            break
    else:
        return "none (no run table)"
    spans, start = [], None
    for position, character in enumerate(rule + " "):
        if character == "=" and start is None:
            start = position
        elif character != "=" and start is not None:
            spans.append((start, position))
            start = None
    found = None
    for line in lines[index + 3:]:
        if line.startswith("="):
            break
        cells = [line[a:b].strip() for a, b in spans]
        if len(cells) > 2 and cells[1] == level:
            found = cells
    if not found:
        return "none (not in the run table)"
    stage_word = stages[level].split("_", 1)[-1]
    if found[2] != stage_word:
        return f"none (the last run, {found[0]}, reached {found[2]}, not {stage_word})"
    return found[0]


def signoff_run(level):
    path = Path(args.signoff_runs) / level / "report.json"
    if not path.is_file():
        return "none"
    summary = json.loads(path.read_text())
    recorded = summary.get("inputs", {}).get(f"build/{level}/final.def")
    if recorded != digest(build / level / "final.def"):
        return f"none ({path.parent} judged another layout)"
    return f"{path.parent} (SIGNOFF {summary.get('verdict', '?')})"


runs = {level: last_run(level) for level in stages}
signoff = {level: signoff_run(level) for level in stages}

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
columns = ["file", "level", "view", "corner_or_mode", "bytes", "sha256", "commit", "tree",
           "stage", "run", "signoff_run", "made_by"]
rows = ["\t".join(columns)]
for name in sorted(views):
    view, corner_or_mode, made_by = views[name]
    level = name.split("/", 1)[0]
    path = handoff / name
    rows.append("\t".join([name, level, view, corner_or_mode, str(path.stat().st_size), digest(path),
                           commit, tree, stages[level], runs[level], signoff[level], made_by]))
(handoff / "manifest.tsv").write_text("\n".join(rows) + "\n")
print(f"manifest: {len(rows) - 1} files, commit {commit[:12]} ({tree})")
for level in stages:
    print(f"manifest: {level} at {stages[level]}, run {runs[level]}, sign-off {signoff[level]}")
