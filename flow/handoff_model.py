# ----------------------------------------------------------------------------
# handoff_model.py  Subsystem model against flat timing, and its exceptions
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

harness = commands.add_parser("harness", help="harness netlist and constraints of the model check")
harness.add_argument("--netlist", required=True, help="hand-off netlist of the subsystem")
harness.add_argument("--design", default="corr_top")
harness.add_argument("--timer-sdc", required=True, help="func constraints as the timer holds them")
harness.add_argument("--transition", required=True, type=float, help="slew at every input, ns")
harness.add_argument("--out", required=True)

check = commands.add_parser("check", help="model arcs against the netlist's, and the exceptions list")
check.add_argument("--timer-sdc", required=True, action="append", help="MODE=FILE, each mode as the timer holds it")
check.add_argument("--model", required=True, action="append", help="CORNER=LIBERTY of the subsystem")
check.add_argument("--arcs", required=True, action="append", help="CORNER=MODEL_RECORD,NETLIST_RECORD")
check.add_argument("--tolerance", required=True, type=float, help="ns")
check.add_argument("--report", required=True, help="per-arc report")
check.add_argument("--exceptions", required=True, help="list of the exceptions that the model cannot carry")
check.add_argument("--view-mode", default="func", help="mode whose constraints the views are written from")

args = parser.parse_args()

# ----------------------------------------------------------------------------
# Constraints as the timer writes them
# ----------------------------------------------------------------------------
# Commands that the model's arcs or the chip's own constraints stand for.
# Path exceptions and case analysis are listed, and any other command fails
# the list, which could not say what it does to the arcs.
PLAIN = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
    "set_input_transition", "set_timing_derate", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_operating_conditions", "group_path",
}
PATHS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"}
KNOWN = PATHS | {"set_case_analysis"}


def sdc_commands(path):
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line.split()[0], " ".join(line.split())


def options(line):
    found = {}
    for part in re.split(r"\s(?=-[a-z_]+\b)", line)[1:]:
        name, _, value = part.partition(" ")
        found.setdefault(name, []).append(value)
    return found


def objects(text):
    found = []
    for kind, names in re.findall(r"get_(ports|clocks|pins|cells|nets) \{([^}]*)\}", text):
        found += [(kind, name) for name in names.split()]
    return found


def failed(message):
    print(f"FAIL {message}")
    return 1


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
# The harness has the subsystem's ports and one instance of it. Its
# constraints are the func mode's clocks, uncertainty, derates and loads,
# without exceptions or port budgets, and with one slew at every input.
if args.command == "harness":
    text = Path(args.netlist).read_text()
    module = re.search(rf"^module {args.design} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL inputs: {args.netlist} has no module {args.design}")
    ports = [name.strip() for name in module.group(1).split(",")]
    declared = dict((name, line) for line, name in re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\w+));", module.group(2), re.M))
    if set(ports) != set(declared):
        sys.exit(f"FAIL inputs: the port list of {args.design} and its declarations differ")
    lines = [f"module {args.design}_harness ({', '.join(ports)});"]
    lines += [f"  {declared[name]};" for name in ports]
    lines += [f"  {args.design} u_top ({', '.join(f'.{name}({name})' for name in ports)});", "endmodule"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "harness.v").write_text("\n".join(lines) + "\n")

    common = [f"# Written by flow/handoff_model.py from {args.timer_sdc}."]
    for command, line in sdc_commands(args.timer_sdc):
        if command in {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_timing_derate"}:
            common.append(line)
    if not any(line.startswith("create_clock") for line in common):
        sys.exit(f"FAIL inputs: {args.timer_sdc} creates no clock")
    common.append(f"set_input_transition {args.transition} [all_inputs]")
    (out / "harness.sdc").write_text("\n".join(common) + "\n")
    print(f"model harness: {len(ports)} ports, {len(common) - 2} constraints, in {out}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Model views and arc records
# ----------------------------------------------------------------------------
failures = 0
SETUP = {"setup", "late", "through_late"}


def liberty_pins(path):
    text = Path(path).read_text()
    pins = {}
    parts = re.split(r"\n\s*pin\(\"?([^\")]+)\"?\)\s*\{", text)
    for name, body in zip(parts[1::2], parts[2::2]):
        direction = re.search(r"direction : (\w+);", body)
        arcs = set(re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', body))
        tree = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"', body)
        latency = float(tree.group(1).split(",")[0]) if tree else None
        pins[name] = (direction.group(1) if direction else "", arcs, latency)
    return pins


def read_record(path, view):
    ports, arcs, finished = {}, {}, False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, None, f"{view} session left no record ({error})"
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc":
            arcs[tuple(fields[1:4])] = float(fields[4])
        elif fields[0] == "end":
            finished = True
    if not finished:
        return None, None, f"{view} session did not finish ({path})"
    return ports, arcs, None


models = dict(item.split("=", 1) for item in args.model)
modes = dict(item.split("=", 1) for item in args.timer_sdc)
records = {}
for item in args.arcs:
    corner, files = item.split("=", 1)
    records[corner] = files.split(",")

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
exceptions = []
budgets = {}
for mode, path in modes.items():
    try:
        listed = list(sdc_commands(path))
    except OSError as error:
        failures += failed(f"exceptions: {mode} constraints cannot be read ({error})")
        continue
    for command, line in listed:
        if command in {"set_input_delay", "set_output_delay"}:
            found = options(line)
            clock = objects(" ".join(found.get("-clock", [])))
            reference = objects(" ".join(found.get("-reference_pin", [])))
            port = re.search(r"\[get_ports \{([^}]*)\}\]$", line)
            key = (mode, command, clock[0][1] if clock else "", reference[0][1] if reference else "")
            budgets.setdefault(key, set()).update(port.group(1).split() if port else [])
        elif command in PLAIN:
            continue
        elif command in KNOWN:
            exceptions.append((mode, command, line))
        else:
            failures += failed(f"exceptions: {mode} holds {command}, which this list cannot judge")

# A false path from ports alone, in the mode that the views are written
# from, removes that side of their arcs.
cuts = set()
for mode, command, line in exceptions:
    found = options(line)
    if mode != args.view_mode or command != "set_false_path" or "-to" in found or "-through" in found:
        continue
    starts = objects(" ".join(found.get("-from", [])))
    if any(kind != "ports" for kind, name in starts):
        continue
    sides = {"setup", "hold"} - ({"hold"} if "-setup" in found else set()) - ({"setup"} if "-hold" in found else set())
    cuts.update((name, side) for kind, name in starts for side in sides)

# ----------------------------------------------------------------------------
# Arcs, corner by corner
# ----------------------------------------------------------------------------
report = ["\t".join(["corner", "port", "clock", "figure", "model", "netlist", "difference", "verdict"])]
differences = {}
for corner, (model_record, netlist_record) in records.items():
    model_ports, model_arcs, problem = read_record(model_record, f"model {corner}")
    if not problem:
        netlist_ports, netlist_arcs, problem = read_record(netlist_record, f"netlist {corner}")
    if problem:
        failures += failed(f"arcs/{corner}: {problem}")
        continue
    pins = liberty_pins(models[corner]) if corner in models and Path(models[corner]).exists() else {}
    if not pins:
        failures += failed(f"ports/{corner}: the model view of {corner} is missing or has no pins")
    for port in sorted(set(netlist_ports) | set(model_ports) | set(pins)):
        where = [name for name, found in (("netlist", netlist_ports), ("model session", model_ports), ("model view", pins)) if port not in found]
        if where:
            failures += failed(f"ports/{corner}: {port} is missing in the {' and the '.join(where)}")

    beyond = []
    counted = {"compared": 0, "cut": 0, "missing": 0}
    worst = (0.0, "none")
    for key in sorted(set(model_arcs) | set(netlist_arcs)):
        port, clock, figure = key
        side = "setup" if figure in SETUP else "hold"
        model = model_arcs.get(key)
        netlist = netlist_arcs.get(key)
        name = f"{port} {figure} against {clock}"
        if model is not None and netlist is not None:
            difference = model - netlist
            differences[(corner, port, side)] = max(differences.get((corner, port, side), 0.0), abs(difference))
            counted["compared"] += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, name)
            verdict = "pass"
            if abs(difference) > args.tolerance:
                verdict = "FAIL"
                beyond.append((abs(difference), f"arcs/{corner}: {name} is {model:.4f} ns on the model and {netlist:.4f} ns flat ({difference:+.4f})"))
            report.append("\t".join([corner, port, clock, figure, f"{model:.6f}", f"{netlist:.6f}", f"{difference:+.6f}", verdict]))
        elif model is None and (port, side) in cuts:
            counted["cut"] += 1
            report.append("\t".join([corner, port, clock, figure, "-", f"{netlist:.6f}", "-", "cut by a false path"]))
        else:
            missing = "model" if model is None else "netlist"
            counted["missing"] += 1
            failures += failed(f"arcs/{corner}: {name} is missing in the {missing}")
            report.append("\t".join([corner, port, clock, figure, "-" if model is None else f"{model:.6f}",
                                     "-" if netlist is None else f"{netlist:.6f}", "-", f"FAIL missing in the {missing}"]))

    # The report holds every arc; the worst ten beyond the tolerance are printed.
    for size, line in sorted(beyond, reverse=True)[:10]:
        print(f"FAIL {line}")
    if len(beyond) > 10:
        print(f"FAIL arcs/{corner}: {len(beyond) - 10} more arcs beyond the tolerance in {args.report}")
    failures += len(beyond)
    print(f"arcs/{corner}: {counted['compared']} arcs compared, {len(beyond)} beyond {args.tolerance} ns, "
          f"{counted['cut']} cut by false paths, {counted['missing']} missing, worst {worst[0]:+.4f} ns ({worst[1]})")
    if not counted["compared"]:
        failures += failed(f"arcs/{corner}: no arc was compared")

Path(args.report).write_text("\n".join(report) + "\n")

# ----------------------------------------------------------------------------
# Exceptions list
# ----------------------------------------------------------------------------
# Each entry is a constraint as the timer holds it, with what it does to
# the model's arcs, found from the model views and the arcs compared above.
views = [liberty_pins(path) for path in models.values() if Path(path).exists()]
arcs_of = {}
latencies = {}
for pins in views:
    for name, (direction, arcs, latency) in pins.items():
        arcs_of.setdefault(name, set()).update(arcs)
        if latency is not None:
            latencies[name] = max(latency, latencies.get(name, latency))


def clocks_of(port, types):
    return sorted({clock for clock, kind in arcs_of.get(port, set()) if kind in types})


SIDE_TYPES = {
    "setup": {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"},
    "hold": {"hold_rising", "hold_falling", "removal_rising", "removal_falling"},
}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}


def names(ports):
    groups = {}
    for port in ports:
        base, _, bit = port.partition("[")
        if bit and not bit[:-1].isdigit():
            base, bit = port, ""
        groups.setdefault(base, []).append(int(bit[:-1]) if bit else None)
    words = []
    for base, bits in sorted(groups.items()):
        if None in bits:
            words.append(base)
        else:
            words.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    return ", ".join(words)


def effect(mode, command, line):
    found = options(line)
    starts = objects(" ".join(found.get("-from", [])))
    ends = objects(" ".join(found.get("-to", [])))
    through = objects(" ".join(found.get("-through", [])))
    if command == "set_case_analysis":
        held = [name for kind, name in objects(line)]
        value = line.split()[1]
        own = sorted({clock for port in held for clock in clocks_of(port, SIDE_TYPES["setup"] | SIDE_TYPES["hold"])})
        always = all(any(kind == "set_case_analysis" and port in [name for item, name in objects(text)]
                         for other_mode, kind, text in exceptions if other_mode == mode_name)
                     for port in held for mode_name in modes)
        text = (f"Holds {names(held)} at {value}. The model is written with the pin free, so that one view "
                f"serves both modes, and it carries the arcs of both.")
        if own:
            text += (f" Its own setup and hold arcs against {', '.join(own)} are in the model"
                     + (", though neither mode times them." if always else "."))
        return text + f" The chip must hold {names(held)} at {value} in this mode itself."

    side = "hold" if command == "set_min_delay" or "-hold" in found else "setup"
    value = line.split()[-1] if command in {"set_max_delay", "set_min_delay", "set_multicycle_path"} else ""
    if starts and ends and not through and all(kind == "clocks" for kind, name in starts + ends):
        sources = [name for kind, name in starts]
        targets = [name for kind, name in ends]
        held = {name for other, kind, text in exceptions if other == mode and kind == "set_case_analysis"
                for item, name in objects(text)}
        crossing = []
        for (budget_mode, budget, clock, reference), ports in budgets.items():
            if budget_mode != mode:
                continue
            for port in ports - held:
                if budget == "set_input_delay" and clock in sources and set(clocks_of(port, SIDE_TYPES[side])) & set(targets):
                    crossing.append(port)
                if budget == "set_output_delay" and clock in targets and set(clocks_of(port, OUTPUT_TYPES)) & set(sources):
                    crossing.append(port)
        path = f"from {' and '.join(sources)} registers to {' and '.join(targets)} registers"
        if not crossing:
            return (f"Acts only on paths inside the subsystem, {path}. No port is launched on one of these "
                    f"clocks and captured on the other, so no arc of the model changes.")
        return (f"Acts on paths {path}, and on the ports {names(crossing)}, whose budgets and model arcs face "
                f"these clocks. The model leaves it out, so the chip must set it again on these ports.")

    if starts and not ends and not through and all(kind == "ports" for kind, name in starts):
        ports = [name for kind, name in starts]
        if command == "set_false_path":
            sides = [item for item in ("setup", "hold") if not (item == "setup" and "-hold" in found) and not (item == "hold" and "-setup" in found)]
            texts = []
            for item in sides:
                kept = [port for port in ports if clocks_of(port, SIDE_TYPES[item])]
                if kept:
                    texts.append(f"The model still carries {item} arcs from {names(kept)}, so the chip must cut them again.")
                else:
                    texts.append(f"The model has no {item} arcs from {names(ports)}, so these paths are cut at the chip as well.")
            return " ".join(texts)
        bound = {"set_max_delay": f"the bound of {float(value):g} ns", "set_min_delay": f"the bound of {float(value):g} ns",
                 "set_multicycle_path": f"the multiplier of {value}"}[command]
        if "-ignore_clock_latency" in found:
            bound += ", with clock latency ignored,"
        timed = [port for port in ports if clocks_of(port, SIDE_TYPES[side])]
        text = ""
        if timed:
            against = sorted({clock for port in timed for clock in clocks_of(port, SIDE_TYPES[side])})
            spread = [differences[key] for key in differences if key[1] in timed and key[2] == side]
            if spread and max(spread) <= args.tolerance:
                text = (f"The model's {side} arcs from {names(timed)} against {', '.join(against)} are those of a "
                        f"synchronous input and count the clock latency inside the subsystem. They equal flat timing "
                        f"without the exception within {args.tolerance} ns, so {bound} is not in the model.")
            elif spread:
                text = (f"The model's {side} arcs from {names(timed)} against {', '.join(against)} differ from flat "
                        f"timing without the exception by up to {max(spread):.4f} ns, and {bound} is not in the model.")
            else:
                text = f"The model's {side} arcs from {names(timed)} were not compared, and {bound} is not in the model."
        untimed = [port for port in ports if port not in timed]
        if untimed:
            text += f" {names(untimed)} has no {side} arcs in the model."
        text += " The chip must set the exception again on its paths into these ports."
        if timed and "-ignore_clock_latency" in found:
            latency = [latencies[clock] for clock in against if clock in latencies]
            text += (" Set on the model's pins, the bound would also take in the clock latency that the model's arcs "
                     "count, which the subsystem's own bound leaves out, and so be looser by that latency"
                     + (f" (up to {max(latency):.3f} ns in the model's clock tree arcs)." if latency else "."))
        return text.strip()

    named = ", ".join(f"{kind} {name}" for kind, name in starts + through + ends)
    return (f"Names {named}, which the model cannot hold, since its arcs run between its own pins. "
            f"The chip must set it again where it still applies.")


entries = []
for mode, command, line in exceptions:
    entries.append((mode, line, effect(mode, command, line)))
for (mode, budget, clock, reference), ports in budgets.items():
    if reference:
        entries.append((mode, f"{budget} -clock {clock} -reference_pin {reference} ({len(ports)} port{'s' if len(ports) > 1 else ''})",
                        f"The budgets of {names(ports)} count from the clock pin {reference} inside the subsystem. "
                        f"The model's arcs count from its own pin {clock}, so the chip sets its own delays at these ports."))

sources = ", ".join(f"{Path(path).name} ({mode})" for mode, path in modes.items())
lines = [f"# Written by flow/handoff_model.py from {sources} and {', '.join(Path(path).name for path in models.values())}.",
         f"# Each entry is a constraint as the timer holds it, and what it does to the model's arcs.",
         f"# The views are written from the {args.view_mode} constraints with the test pins free. Reference",
         f"# pins of port budgets are those that the constraints name, resolved at one corner.", ""]
for mode, line, text in entries:
    lines.append(f"{mode:6s}{line}")
    lines += textwrap.wrap(text, width=78, initial_indent="      ", subsequent_indent="      ")
    lines.append("")
Path(args.exceptions).write_text("\n".join(lines))
print(f"exceptions: {len(entries)} entries in {args.exceptions}")
if not entries:
    failures += failed("exceptions: the constraints hold no exception, which the timer's copy cannot be")

sys.exit(1 if failures else 0)
