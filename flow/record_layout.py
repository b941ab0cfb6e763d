# ----------------------------------------------------------------------------
# record_layout.py  Final DEF digest of a recorded run
# ----------------------------------------------------------------------------

import argparse
import hashlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", help="run name as the run table gives it (top 31, AQ)")
parser.add_argument("level")
parser.add_argument("stage", help="final stage of the level's flow")
parser.add_argument("--build", default="build")
parser.add_argument("--layouts", default="runs/layouts.tsv")
args = parser.parse_args()

hasher = hashlib.sha256(Path(args.build, args.level, "final.def").read_bytes())
layouts = Path(args.layouts)
if not layouts.exists():
    layouts.write_text(
        "# Written by flow/record_layout.py: run, level, final stage and the sha256 of\n"
        "# the level's final DEF. The hand-off manifest names its run from this file.\n")
with layouts.open("a") as channel:
    channel.write(f"{args.run}\t{args.level}\t{args.stage}\t{hasher.hexdigest()}\n")
print(f"record_layout: {args.run} {args.level} {args.stage} {hasher.hexdigest()}")
