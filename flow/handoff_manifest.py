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
parser.add_argument("--layouts", required=True, help="final DEF digest of each recorded run")
parser.add_argument("--stage", action="append", required=True, help="LEVEL=FINAL_STAGE")
parser.add_argument("--library", action="append", default=[], help="kit Liberty file that the views were timed with")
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
        for corner in corners:
            views[f"{level}/{level}.{mode}_{corner}.sdc"] = (
                "sdc", f"{mode}/{corner}", f"flow/handoff_sdc.tcl from signoff/{level}.toml and {level}_{corner}.spef")

slice_views = "corr_slice/views"
views["corr_slice/corr_slice.lef"] = ("lef", "-", f"copy of {slice_views}/corr_slice.lef (flow/abstract.tcl)")
views["corr_slice/corr_slice_stub.v"] = ("stub", "-", f"copy of {slice_views}/corr_slice.v (flow/abstract.tcl)")
for corner in corners:
    views[f"corr_slice/corr_slice_{corner}.lib"] = (
        "liberty", corner, f"copy of {slice_views}/corr_slice_{corner}.lib (flow/timing_view.tcl)")
top_stage = f"corr_top/{stages['corr_top']}.odb"
final = "corr_top/final.def"
views["corr_top/corr_top.lef"] = ("lef", "-", f"flow/handoff_abstract.tcl from {top_stage}")
for corner in corners:
    views[f"corr_top/corr_top_{corner}.lib"] = (
        "liberty", corner, f"flow/handoff_liberty.tcl from {final} and corr_top_{corner}.spef")
views["corr_top/corr_top_model_exceptions.txt"] = (
    "model exceptions", "-", "flow/handoff_model.py from the subsystem's resolved constraints")

present = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
present.discard("manifest.tsv")
present.discard("libraries.tsv")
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


# A layout is known by the digest of its final DEF, which the run record
# lists for each run that was built to the end. The run is never taken
# from the table's last row, since the views can come from a later build.
def recorded_runs():
    known = {}
    for line in Path(args.layouts).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or len(fields[3]) != 64:
            sys.exit(f"manifest: {args.layouts} has a line that does not read: {line}")
        run, level, stage, sha = fields
        known[(level, sha)] = (run, stage)
    return known


def layout_run(level, known):
    sha = digest(build / level / "final.def")
    if (level, sha) not in known:
        return f"none (final.def {sha[:12]} is in no run of {args.layouts})"
    run, stage = known[(level, sha)]
    if stage != stages[level]:
        return f"none ({run} ended at {stage}, the views come from {stages[level]})"
    return run


def signoff_run(level):
    path = Path(args.signoff_runs) / level / "report.json"
    if not path.is_file():
        return "none"
    summary = json.loads(path.read_text())
    recorded = summary.get("inputs", {}).get(f"build/{level}/final.def")
    if recorded != digest(build / level / "final.def"):
        return f"none ({path.parent} judged another layout)"
    return f"{path.parent} (SIGNOFF {summary.get('verdict', '?')})"


known = recorded_runs()
runs = {level: layout_run(level, known) for level in stages}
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

# The kit's libraries that the hand-off timing read. Revisions of the kit
# differ in their tables, so the views' figures hold only with these files.
library_rows = ["\t".join(["file", "bytes", "sha256"])]
for name in args.library:
    path = Path(name)
    if not path.is_file():
        print(f"FAIL manifest: library {name} is missing")
        sys.exit(1)
    library_rows.append("\t".join([path.name, str(path.stat().st_size), digest(path)]))
if len(library_rows) == 1:
    print("FAIL manifest: no library of the hand-off timing is named")
    sys.exit(1)
(handoff / "libraries.tsv").write_text("\n".join(library_rows) + "\n")
print(f"manifest: {len(library_rows) - 1} library files in libraries.tsv")

# A hand-off is made only from a recorded layout.
unrecorded = [level for level in stages if runs[level].startswith("none")]
if unrecorded:
    print(f"FAIL manifest: no recorded run built the layout of {', '.join(unrecorded)}")
    sys.exit(1)
