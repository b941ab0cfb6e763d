# ----------------------------------------------------------------------------
# handoff_checks.py  Hand-off views against the subsystem's sign-off run
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

views = commands.add_parser("views", help="views handed over against the files that sign-off read")
views.add_argument("--config", required=True, help="sign-off configuration of the subsystem")
views.add_argument("--report", required=True, help="report.json of the subsystem's sign-off run")
views.add_argument("--build", required=True, help="build folder in use")
views.add_argument("--handoff", required=True)
views.add_argument("--stage-inputs", required=True, help="inputs file of the subsystem's final stage")
views.add_argument("--level", default="corr_top")
views.add_argument("--block", default="corr_slice")

slack = commands.add_parser("slack", help="worst slack on the hand-off views against sign-off's")
slack.add_argument("--report", required=True)
slack.add_argument("--tolerance", required=True, type=float, help="ns")
slack.add_argument("records", nargs="+", help="MODE/CORNER=RECORD of each timing session")

budgets = commands.add_parser("budgets", help="resolved port budgets against the constraints that sign-off timed")
budgets.add_argument("--signoff-timing", required=True, help="timing folder of the subsystem's sign-off run")
budgets.add_argument("--handoff", required=True, help="hand-off folder, or a copy of it")
budgets.add_argument("--level", default="corr_top")

args = parser.parse_args()
failures = 0


def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    failures += not passed


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for chunk in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def load_report(path):
    try:
        with open(path) as channel:
            return json.load(channel)
    except (OSError, ValueError) as error:
        report("report", False, f"{path} cannot be read ({error})")
        return None


# ----------------------------------------------------------------------------
# Views that sign-off read
# ----------------------------------------------------------------------------
# The configuration names files in the default build folder, for which the
# build in use stands. Each view handed over must equal that file, and the
# file must be the one whose digest the subsystem's sign-off run recorded.
def resolve(named):
    return Path(args.build) / named[len("build/"):] if named.startswith("build/") else Path(named)


def compare(item, handed, named, inputs):
    local = resolve(named)
    missing = [str(path) for path in (handed, local) if not path.is_file()]
    if missing:
        report(item, False, f"{', '.join(missing)} missing")
        return
    handed_digest = digest(handed)
    if digest(local) != handed_digest:
        report(item, False, f"{handed} differs from {local}, which {args.config} names")
    elif named not in inputs:
        report(item, False, f"the sign-off run recorded no digest of {named}")
    elif inputs[named] != handed_digest:
        report(item, False, f"{handed} differs from the {named} that the sign-off run read")
    else:
        report(item, True, f"{handed.name} equals {named} as sign-off read it ({handed_digest[:12]})")


if args.command == "views":
    with open(args.config, "rb") as channel:
        config = tomllib.load(channel)
    summary = load_report(args.report)
    inputs = summary.get("inputs", {}) if summary else {}
    if summary and not inputs:
        report("report", False, f"{args.report} records no inputs")
    handoff = Path(args.handoff)
    level = args.level

    # The layout that sign-off judged: the DEF that the netlists and
    # parasitics come from, and the GDS handed over
    files = config.get("files", {})
    for key in ("def", "gds"):
        if key not in files:
            report(f"files/{key}", False, f"{args.config} names no {key}")
            continue
        handed = handoff / level / f"{level}.gds" if key == "gds" else resolve(files[key])
        compare(f"files/{key}", handed, files[key], inputs)

    # The block's macro views, the GDS among them as LVS reads it
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == args.block]
    if len(macros) != 1:
        report("macro", False, f"{args.config} has {len(macros)} [[macro]] entries for {args.block}")
    else:
        macro = macros[0]
        block = handoff / args.block
        expected = {"gds": block / f"{args.block}.gds", "lef": block / f"{args.block}.lef"}
        for corner, short in (("slow", "slow"), ("typical", "typ"), ("fast", "fast")):
            expected[f"lib/{corner}"] = block / f"{args.block}_{short}.lib"
        for key, handed in expected.items():
            kind, _, corner = key.partition("/")
            named = macro.get(kind)
            if isinstance(named, dict):
                named = named.get(corner)
            if not named:
                report(f"macro/{key}", False, f"the {args.block} macro names no {key}")
                continue
            compare(f"macro/{key}", handed, named, inputs)

    # The block views that the subsystem's final stage was built on, by the
    # digests that its inputs file records
    try:
        lines = Path(args.stage_inputs).read_text().splitlines()
    except OSError as error:
        report("built", False, f"{args.stage_inputs} cannot be read ({error})")
        lines = []
    recorded = [line.split() for line in lines if re.fullmatch(r"[0-9a-f]{64}\s+\S+", line)]
    for key, name in (("lef", f"{args.block}.lef"), ("lib/slow", f"{args.block}_slow.lib"),
                      ("lib/fast", f"{args.block}_fast.lib")):
        digests = [value for value, path in recorded if path.endswith(f"/{args.block}/views/{name}")]
        handed = handoff / args.block / name
        if len(digests) != 1:
            report(f"built/{key}", False, f"{args.stage_inputs} records {len(digests)} digests of {name}, not one")
        elif not handed.is_file():
            report(f"built/{key}", False, f"{handed} missing")
        elif digests[0] != digest(handed):
            report(f"built/{key}", False, f"{handed} differs from the {name} that the subsystem was built on")
        else:
            report(f"built/{key}", True, f"{name} is the view that the subsystem was built on ({digests[0][:12]})")

    print(f"handoff views: {'all passed' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------------
# Resolved port budgets
# ----------------------------------------------------------------------------
# Sign-off keeps the constraints of each scene as its timer held them, in a
# folder named after the mode and the corner's full name
# (func/slow_1p08V_125C). Every port delay of a resolved file, with its
# reference pin, must stand there as well, and no other.
def port_delays(path):
    text = path.read_text()
    return {" ".join(line.split()) for line in text.splitlines()
            if re.match(r"set_(input|output)_delay\b", line)}


if args.command == "budgets":
    level = args.level
    files = sorted(Path(args.handoff, level).glob(f"{level}.*_*.sdc"))
    if not files:
        report("budgets", False, f"{args.handoff}/{level} holds no resolved constraints")
    for path in files:
        mode, corner = path.name[len(level) + 1:-len(".sdc")].rsplit("_", 1)
        scene = f"{mode}/{corner}"
        folders = sorted(Path(args.signoff_timing, mode).glob(f"{corner}_*"))
        if len(folders) != 1 or not (folders[0] / "effective.sdc").is_file():
            report(f"budgets/{scene}", False, f"{args.signoff_timing}/{mode} holds no single {corner} scene with its constraints")
            continue
        handed, timed = port_delays(path), port_delays(folders[0] / "effective.sdc")
        if not handed:
            report(f"budgets/{scene}", False, f"{path.name} holds no port delay")
        elif handed != timed:
            apart = sorted(handed - timed) + sorted(timed - handed)
            report(f"budgets/{scene}", False,
                   f"{len(handed - timed)} port delays of {path.name} and {len(timed - handed)} of sign-off's differ, first {apart[0]}")
        else:
            report(f"budgets/{scene}", True,
                   f"{len(handed)} port delays of {path.name} equal those that sign-off timed at {folders[0].name}")
    print(f"handoff budgets: {'all passed' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
# Each record gives the scene, the worst setup and hold slack and the
# drivers without parasitics, counting apart those whose net the SPEF
# holds. The report's figure of a scene is named after its mode and the
# corner's full name (setup_slack_func_slow_1p08V_125C_ns).
REPORT_ROUNDING = 0.00005


def signoff_groups(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return None
    found, group = {}, None
    for line in lines:
        heading = re.match(r"^Path Group: (.+)$", line)
        if heading:
            group = heading.group(1)
            continue
        slack_line = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if slack_line and group is not None:
            found.setdefault(group, float(slack_line.group(1)))
            group = None
    return found


summary = load_report(args.report)
figures = summary.get("figures", {}) if summary else {}
for entry in args.records:
    expected, _, path = entry.partition("=")
    fields = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        report("records", False, f"{path} cannot be read ({error})")
        continue
    groups = {}
    for number, line in enumerate(lines, 1):
        parts = line.split("\t")
        if len(parts) == 4 and parts[0] == "group":
            try:
                groups[(parts[1], parts[2])] = float(parts[3])
            except ValueError:
                report("records", False, f"line {number} of {path} does not read")
            continue
        if len(parts) != 2:
            report("records", False, f"line {number} of {path} does not read")
            continue
        fields[parts[0]] = parts[1]
    try:
        mode, corner = fields["scene"].split("/")
        values = {check: float(fields[check]) for check in ("setup", "hold")}
        wired = int(fields["unannotated_wired"])
    except (KeyError, ValueError):
        report("records", False, f"{path} lacks the scene, a slack or the parasitics count")
        continue

    scene = f"{mode}/{corner}"
    if scene != expected:
        report("records", False, f"{path} is the record of {scene}, not of {expected}")
        continue
    report(f"parasitics/{scene}", wired == 0,
           f"{wired} extracted nets without parasitics" if wired else
           f"every extracted net annotated ({fields.get('unannotated', '?')} drivers of nets that the SPEF does not hold)")
    for check, value in values.items():
        pattern = re.compile(rf"^{check}_slack_{mode}_{corner}(_\w+)?_ns$")
        names = [name for name in figures if pattern.match(name)]
        if len(names) != 1:
            report("figures", False, f"the report gives {len(names)} figures for {check} in {scene}, not one")
            continue
        signed_off = figures[names[0]]
        if not isinstance(signed_off, (int, float)):
            report("figures", False, f"{names[0]} is no number ({signed_off!r})")
            continue
        apart = abs(value - signed_off)
        report(f"slack/{scene}/{check}", apart <= args.tolerance,
               f"{value:.6f} ns against sign-off's {signed_off:.6f} ns ({names[0]}), "
               f"{apart * 1000:.3f} ps apart, tolerance {args.tolerance * 1000:.3f} ps")

        # Each path group's worst path, against the first path of that group
        # in sign-off's report, which gives slack to 0.1 ps
        folders = sorted((Path(args.report).parent / "timing" / mode).glob(f"{corner}_*"))
        if len(folders) != 1:
            report(f"slack/{scene}/{check}", False, f"sign-off has {len(folders)} timing folders for {scene}, not one")
            continue
        signed_groups = signoff_groups(folders[0] / f"{check}.rpt")
        if signed_groups is None:
            report(f"slack/{scene}/{check}", False, f"{folders[0] / f'{check}.rpt'} cannot be read")
            continue
        handed_groups = {group: slack for (figure, group), slack in groups.items() if figure == check}
        for group in sorted(set(signed_groups) | set(handed_groups)):
            if group not in handed_groups or group not in signed_groups:
                side = "the hand-off timing" if group not in handed_groups else "sign-off's report"
                report(f"slack/{scene}/{check}", False, f"path group {group} is missing from {side}")
                continue
            apart = abs(handed_groups[group] - signed_groups[group])
            report(f"slack/{scene}/{check}", apart <= args.tolerance + REPORT_ROUNDING,
                   f"path group {group}: {handed_groups[group]:.6f} ns against sign-off's {signed_groups[group]:.4f} ns, "
                   f"{apart * 1000:.3f} ps apart")

print(f"handoff slack: {'all passed' if failures == 0 else 'FAIL'}")
sys.exit(1 if failures else 0)
