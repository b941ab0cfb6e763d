# ----------------------------------------------------------------------------
# handoff_sdc.py  Constraints of each mode as sign-off reads them
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration of the level")
parser.add_argument("level")
parser.add_argument("out", help="folder of the level's hand-off views")
parser.add_argument("--free", help="also write the func mode's constraints without port drivers here")
args = parser.parse_args()

with open(args.config, "rb") as channel:
    config = tomllib.load(channel)
modes = config.get("mode", [])
if not modes:
    sys.exit(f"sdc: {args.config} names no mode")

# ----------------------------------------------------------------------------
# One file for each mode
# ----------------------------------------------------------------------------
# Sign-off reads a mode's files in order on the routed layout, after its
# parasitics, with the clock tree taken as built, its own variables set and
# on-chip variation analysis. Corner variables cannot stand in one file for
# all corners, so constraints that read them are refused.
for mode in modes:
    name = mode["name"]
    if set(mode) - {"name", "sdc", "vars"}:
        sys.exit(f"sdc: mode {name} has settings that this writer does not carry: {sorted(set(mode) - {'name', 'sdc', 'vars'})}")
    files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
    lines = [
        f"# Written by flow/handoff_sdc.py from {args.config}, mode {name}.",
        "# Sign-off's settings come first, then the mode's constraints unchanged.",
        "# Read the parasitics before this file, because the port budgets count",
        "# from the mean clock arrival that the timer finds while it reads them.",
        "# The constraints source sign-off's helper by its installed path. Sign-off",
        "# also times recovery, removal and clock gating, which the timer's own",
        "# settings switch on.",
        "",
        "set ::clock_tree_built 1",
        "set_operating_conditions -analysis_type on_chip_variation",
    ]
    for variable, value in mode.get("vars", {}).items():
        lines += [f"set ::{variable} {{{value}}}", f"set ::env({variable}) {{{value}}}"]
    for file in files:
        text = Path(file).read_text()
        if re.search(r"SIGNOFF_(CORNER|ROLE)", text):
            sys.exit(f"sdc: {file} reads the corner, so one file cannot serve every corner")
        lines += ["", text.rstrip("\n")]
    sdc = Path(args.out) / f"{args.level}.{name}.sdc"
    sdc.write_text("\n".join(lines) + "\n")
    print(f"sdc: {sdc} from {', '.join(files)}")

# ----------------------------------------------------------------------------
# Functional constraints without port drivers
# ----------------------------------------------------------------------------
# A timing model would count the driving cell of every input into its arcs,
# so the Liberty views are written from a copy without set_driving_cell.
if args.free:
    func = [mode for mode in modes if mode["name"] == "func"]
    if len(func) != 1:
        sys.exit(f"sdc: {args.config} has no single func mode")
    files = func[0]["sdc"] if isinstance(func[0]["sdc"], list) else [func[0]["sdc"]]
    kept = [f"# Written by flow/handoff_sdc.py from {', '.join(files)} without set_driving_cell."]
    dropped = 0
    for file in files:
        for line in Path(file).read_text().splitlines():
            if re.match(r"\s*set_driving_cell\b", line):
                if line.rstrip().endswith("\\"):
                    sys.exit(f"sdc: {file} continues a set_driving_cell line, which this writer cannot drop")
                dropped += 1
                continue
            kept.append(line)
    Path(args.free).write_text("\n".join(kept) + "\n")
    print(f"sdc: {args.free} without {dropped} set_driving_cell lines")
