# ----------------------------------------------------------------------------
# handoff_sdc.py  Sign-off constraints by mode, and their resolved copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

modes_parser = commands.add_parser("modes", help="write each mode's constraints as sign-off reads them")
modes_parser.add_argument("config", help="sign-off configuration of the level")
modes_parser.add_argument("level")
modes_parser.add_argument("out", help="folder for the files of each mode")
modes_parser.add_argument("--free", help="also write the func mode's constraints without port drivers here")

check_parser = commands.add_parser("check", help="resolved constraints hold plain SDC only")
check_parser.add_argument("files", nargs="+", help="LEVEL.MODE_CORNER.sdc")

args = parser.parse_args()


def mode_files(mode):
    return mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]


# ----------------------------------------------------------------------------
# Constraints of each mode as sign-off reads them
# ----------------------------------------------------------------------------
# Sign-off reads a mode's files in order on the routed layout, after its
# parasitics, with the clock tree taken as built, its own variables set and
# on-chip variation analysis. The timer then resolves every port budget at
# one corner, and flow/handoff_sdc.tcl writes the result out. Corner
# variables would make the source differ by corner, so they are refused.
def write_modes():
    with open(args.config, "rb") as channel:
        config = tomllib.load(channel)
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"sdc: {args.config} names no mode")

    for mode in modes:
        name = mode["name"]
        unknown = sorted(set(mode) - {"name", "sdc", "vars"})
        if unknown:
            sys.exit(f"sdc: mode {name} has settings that this writer does not carry: {unknown}")
        lines = [
            f"# {args.level}.{name}.signoff.sdc, mode {name} of {args.config}",
            "",
            "set ::clock_tree_built 1",
            "set_operating_conditions -analysis_type on_chip_variation",
        ]
        for variable, value in mode.get("vars", {}).items():
            lines += [f"set ::{variable} {{{value}}}", f"set ::env({variable}) {{{value}}}"]
        for file in mode_files(mode):
            text = Path(file).read_text()
            if re.search(r"SIGNOFF_(CORNER|ROLE)", text):
                sys.exit(f"sdc: {file} reads the corner, so one source cannot serve every corner")
            lines += ["", text.rstrip("\n")]
        sdc = Path(args.out) / f"{args.level}.{name}.signoff.sdc"
        sdc.write_text("\n".join(lines) + "\n")
        print(f"sdc: {sdc} from {', '.join(mode_files(mode))}")

    # A timing model would count the driving cell of every input into its
    # arcs, so the Liberty views are written from a copy without
    # set_driving_cell.
    if args.free:
        func = [mode for mode in modes if mode["name"] == "func"]
        if len(func) != 1:
            sys.exit(f"sdc: {args.config} has no single func mode")
        files = mode_files(func[0])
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


# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# The commands that the timer writes, and the analysis setting that the
# header adds. Anything else would need the project's scripts or Tcl.
PLAIN = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_sense", "set_data_check",
}
HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")
ABSOLUTE = re.compile(r"(?:^|[\s{\"'=])(/[\w.+-]+(?:/[\w.+-]*)*)")
NAME = re.compile(r"(?P<level>\w+)\.(?P<mode>\w+)_(?P<corner>slow|typ|fast)\.sdc$")
failures = 0


def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    failures += not passed


# Commands with their continuation lines joined, by first line number
def commands_of(text):
    found = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        found.append((start, pending + line))
        pending = ""
    if pending:
        found.append((start, pending))
    return found


# Tcl does not substitute inside braces, so names such as
# {u_lane.phase[16]$_DFFE_PP_/CLK} are no variables.
def unbraced(command):
    depth, kept = 0, []
    for character in command:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def check_file(path):
    name = path.name
    match = NAME.search(name)
    if not match:
        report("name", False, f"{name} is not named LEVEL.MODE_CORNER.sdc")
    try:
        text = path.read_text()
    except OSError as error:
        report("read", False, f"{path} cannot be read ({error})")
        return

    # Header: the corner and parasitics of the references, and each mean
    header = [line for line in text.splitlines() if line.startswith("#")][:12]
    resolved = [line for line in header if line.startswith("# References resolved at ")]
    if not resolved:
        report("header", False, f"{name} does not say where its references were resolved")
    elif not match:
        report("header", False, f"{name} names no corner to hold {resolved[0][2:]!r} against")
    else:
        corner = match["corner"]
        expected = f"# References resolved at the {corner} corner on {match['level']}_{corner}.spef"
        report("header", resolved[0].startswith(expected),
               f"{name}: {resolved[0][2:]}" if resolved[0].startswith(expected) else
               f"{name} has {resolved[0][2:]!r}, not the {corner} corner and its parasitics")
    means = dict(re.findall(r"^# Mean arrival of (\S+) +(-?\d+\.\d+) ns", text, re.M))

    # Commands
    problems = {"source": [], "helper": [], "path": [], "variable": [], "command": []}
    referenced = set()
    delays = unreferenced = 0
    for number, command in commands_of(text):
        stripped = command.strip()
        if stripped.startswith("#"):
            if HELPERS.search(stripped):
                problems["helper"].append(number)
            if ABSOLUTE.search(stripped):
                problems["path"].append(number)
            continue
        if not stripped:
            continue
        outside = unbraced(stripped)
        word = stripped.split()[0]
        if word == "source":
            problems["source"].append(number)
        if HELPERS.search(stripped):
            problems["helper"].append(number)
        if ABSOLUTE.search(stripped):
            problems["path"].append(number)
        if "$" in outside or word in ("set", "unset", "global", "upvar", "variable"):
            problems["variable"].append(number)
        elif word not in PLAIN and word != "source":
            problems["command"].append(number)
        if word in ("set_input_delay", "set_output_delay"):
            delays += 1
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", stripped)
            if "-reference_pin" in stripped and clock:
                referenced.add(clock[1])
            else:
                unreferenced += 1

    texts = {
        "source": "sources another file",
        "helper": "calls sign-off's SDC procedures",
        "path": "names an absolute path",
        "variable": "sets or reads a Tcl variable",
        "command": "runs a command that is not plain SDC",
    }
    for item, numbers in problems.items():
        lines = ", ".join(str(number) for number in numbers[:5]) + (" ..." if len(numbers) > 5 else "")
        report(item, not numbers, f"{name} {texts[item]} at line {lines}" if numbers else f"{name} has none")

    # Every port budget counts from a resolved register, whose clock's
    # mean stands in the header.
    report("references", delays > 0 and unreferenced == 0,
           f"{name}: {unreferenced} of {delays} port delays without a reference pin" if unreferenced or not delays
           else f"{name}: {delays} port delays, each with a reference pin")
    missing = sorted(referenced - set(means))
    if missing:
        report("means", False, f"{name} gives no mean arrival for {', '.join(missing)}")
    elif referenced:
        report("means", True, f"{name}: " + ", ".join(f"{clock} {means[clock]} ns" for clock in sorted(referenced)))


if args.command == "modes":
    write_modes()
    sys.exit(0)

for file in args.files:
    check_file(Path(file))
print(f"handoff sdc: {'all passed' if failures == 0 else 'FAIL'}")
sys.exit(1 if failures else 0)
