#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py  Strict antenna check of a level's GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

RATIO_LIMIT     = 200.0
TOLERATED_RATIO = 220.0

# Cumulative ratio that the kit's deck stores for each metal and via level
RATIO_TAGS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1":      "sum_v1",
    "Via2":      "sum_v1_v2",
    "Via3":      "sum_v1_v3",
    "Via4":      "sum_v1_v4",
    "TopVia1":   "sum_v1_tv1",
    "TopVia2":   "sum_v1_tv2",
}

EXPECTED_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.b_{level}" for level in RATIO_TAGS if "Metal" in level] + \
    [f"Ant.d_{level}" for level in RATIO_TAGS if "Via" in level]

GATPOLY  = (5, 0)
ACTIV    = (1, 0)
CONT     = (6, 0)
METAL1   = (8, 0)
M1_LABEL = (8, 25)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------
# The kit's deck lets any diode on the finished net protect every level, so
# a driver that only a higher metal joins hides the antenna. The copy holds
# every gate to Ant.b and Ant.d, and lets a level's area drop out only when
# a diode is joined at or below that level. Each edit must match exactly
# once, so that a changed kit deck stops the check instead of quietly running
# the kit's own rules.
def derive_deck(kit_deck, strict_deck):
    with open(kit_deck) as deck_file:
        text = deck_file.read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"FAIL deck: '{pattern}' matched {count} times in {kit_deck}, not once")
    with open(strict_deck, "w") as deck_file:
        deck_file.write(text)


def run_deck(strict_deck, gds, top, report, log, threads):
    command = ["klayout", "-b", "-r", strict_deck,
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"FAIL deck: klayout did not start ({error})")
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        raise CheckError(f"FAIL deck: klayout exited with {result.returncode} after {minutes:.1f} min, see {log}")

    # klayout exits with 0 even when the report could not be written
    with open(log, errors="replace") as log_file:
        errors = [line.strip() for line in log_file if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"FAIL deck: {errors[0]}")
    return minutes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def read_report(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"FAIL report: no report at {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        raise CheckError(f"FAIL report: {path} is not readable ({error})")
    if report.top_cell_name != top:
        raise CheckError(f"FAIL report: {path} is of cell '{report.top_cell_name}', not {top}")

    categories = {category.name(): category for category in report.each_category()}
    missing = [name for name in EXPECTED_CATEGORIES if name not in categories]
    if missing:
        raise CheckError(f"FAIL report: {path} lacks the rules {', '.join(missing)}")

    items = []
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        cell = report.cell_by_id(item.cell_id())
        polygon = None
        values = {}
        for value in item.each_value():
            if value.tag_id:
                values[report.tag_name(value.tag_id)] = value.float() if value.is_float() else None
            elif value.is_polygon():
                polygon = value.polygon()
            elif value.is_box():
                polygon = db.DPolygon(value.box())
        items.append({"rule": category.name(), "description": category.description,
                      "cell": cell.name(), "polygon": polygon, "values": values})
    return items


def rule_limit(item):
    match = re.search(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", item["description"])
    return float(match.group(1)) if match else None


def rule_rank(rule):
    level = rule.partition("_")[2]
    return (rule.partition("_")[0], list(RATIO_TAGS).index(level) if level in RATIO_TAGS else -1)


def rule_ratio(item):
    level = item["rule"].partition("_")[2]
    tag = RATIO_TAGS.get(level)
    return item["values"].get(tag) if tag else None


# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The report gives gates only. A gate is traced down the GDS hierarchy to a
# cell pin (instance names are GDS property 1, as the DEF reader writes
# them), and the pin to its net in the level's DEF, up through block ports.
class DefNets:
    def __init__(self, path):
        self.design = None
        self.net_of_pin = {}
        self.ports = {}
        statement = None
        in_nets = False
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    self.design = words[1]
                elif words[0] == "NETS":
                    in_nets = True
                elif in_nets and words[:2] == ["END", "NETS"]:
                    break
                elif in_nets:
                    if words[0] == "-":
                        statement = words
                    elif statement is not None:
                        statement += words
                    if statement is not None and ("+" in statement or ";" in statement):
                        self.add_net(statement)
                        statement = None
        if self.design is None:
            raise CheckError(f"FAIL names: {path} has no DESIGN line")

    def add_net(self, words):
        name = unescape(words[1])
        for start in range(2, len(words) - 3):
            if words[start] == "(" and words[start + 3] == ")":
                instance, pin = unescape(words[start + 1]), words[start + 2]
                if instance == "PIN":
                    self.ports[name] = pin
                else:
                    self.net_of_pin[(instance, pin)] = name
            if words[start] in ("+", ";"):
                break


def unescape(name):
    return name.replace("\\", "")


class GateTracer:
    def __init__(self, gds, def_paths):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.pin_gates = {}
        self.nets = {}
        for path in def_paths:
            if not os.path.isfile(path):
                raise CheckError(f"FAIL names: no DEF at {path}")
            nets = DefNets(path)
            self.nets[nets.design] = nets

    def layer(self, spec):
        return self.layout.find_layer(*spec)

    def region(self, cell, spec):
        index = self.layer(spec)
        return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()

    def is_leaf(self, cell):
        index = self.layer(GATPOLY)
        return index is not None and not cell.shapes(index).is_empty()

    # Gates of each input pin of a standard cell, through poly, contact and
    # the pin's own Metal1
    def gates_by_pin(self, cell):
        if cell.cell_index() in self.pin_gates:
            return self.pin_gates[cell.cell_index()]
        poly = self.region(cell, GATPOLY).merged()
        contacts = self.region(cell, CONT)
        metal1 = self.region(cell, METAL1).merged()
        gates = poly & self.region(cell, ACTIV)
        pins = {}
        label_index = self.layer(M1_LABEL)
        if label_index is not None:
            for text in db.Texts(cell.begin_shapes_rec(label_index)).each():
                spot = db.Region(db.Box(text.position(), text.position()).enlarged(1, 1))
                pin_metal = metal1.interacting(spot)
                pin_gates = gates.interacting(poly.interacting(contacts.interacting(pin_metal)))
                if not pin_gates.is_empty():
                    pins[text.string] = pin_gates
        self.pin_gates[cell.cell_index()] = pins
        return pins

    # Instance path and pin of the gate that covers a point of a cell
    def locate(self, cell, point, path):
        probe = db.Box(point, point).enlarged(1, 1)
        for instance in cell.each_overlapping_inst(probe):
            child = instance.cell
            for trans in instance.cell_inst.each_cplx_trans():
                local = trans.inverted() * point
                if not child.bbox().contains(local):
                    continue
                name = instance.property(1) or child.name
                step = path + [(name, child.name)]
                if self.is_leaf(child):
                    for pin, gates in self.gates_by_pin(child).items():
                        if gates.interacting(db.Region(db.Box(local, local).enlarged(1, 1))).count():
                            return step, pin
                    return step, None
                found = self.locate(child, local, step)
                if found:
                    return found
        return None

    def name(self, item):
        cell = self.layout.cell(item["cell"])
        if cell is None or item["polygon"] is None:
            return f"{item['cell']}: gate not located"
        polygon = item["polygon"].to_itype(self.layout.dbu)
        point = polygon.decompose_trapezoids()[0].bbox().center()
        found = self.locate(cell, point, [])
        if not found or found[1] is None:
            return f"{item['cell']}: gate at {item['polygon'].bbox().center()}"
        path, pin = found
        instances = [name for name, _ in path]
        parents = [item["cell"]] + [cell_name for _, cell_name in path[:-1]]

        # Climb from the cell pin through block ports to the highest net
        level, instance, net, entry = len(path) - 1, instances[-1], None, None
        while True:
            nets = self.nets.get(parents[level])
            upper = nets.net_of_pin.get((instance, pin)) if nets else None
            if upper is None:
                break
            net = upper
            port = nets.ports.get(net)
            if port is None or level == 0:
                break
            entry = f"{instances[level - 1]}/{port}"
            level, instance, pin = level - 1, instances[level - 1], port
        if net is None:
            return f"{'/'.join(instances)}/{pin}"
        named = "/".join(instances[:level] + [net])
        return f"{named} (into {entry})" if entry else named


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(items, tracer):
    groups = {}
    for item in items:
        ratio = rule_ratio(item)
        net = tracer.name(item)
        key = (item["rule"], net)
        group = groups.setdefault(key, {"ratio": ratio, "limit": rule_limit(item), "gates": 0, "unread": False})
        group["gates"] += 1
        if ratio is None:
            group["unread"] = True
        elif group["ratio"] is None or ratio > group["ratio"]:
            group["ratio"] = ratio

    over, tolerated, notes = [], [], []
    for (rule, net), group in sorted(groups.items(), key=lambda entry: (rule_rank(entry[0][0]), entry[0][1])):
        ratio, limit, gates = group["ratio"], group["limit"], group["gates"]
        where = f"{rule} {net}"
        if group["unread"] or limit is None:
            over.append(f"FAIL {where}: no ratio or limit in the report ({gates} gates)")
        elif ratio <= limit:
            notes.append(f"note: {where}: ratio {ratio:.1f} at the limit of {limit:g}, passes")
        elif limit == RATIO_LIMIT and ratio <= TOLERATED_RATIO:
            tolerated.append(f"FAIL {where}: ratio {ratio:.1f} against {limit:g}, {gates} gates (within {TOLERATED_RATIO:g})")
        else:
            over.append(f"FAIL {where}: ratio {ratio:.1f} against {limit:g}, {gates} gates")
    return over, tolerated, notes


def main(arguments):
    parser = argparse.ArgumentParser(prog="antenna_strict.py")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge this report instead of running the deck")
    options = parser.parse_args(arguments)

    output = os.path.abspath(options.out)
    os.makedirs(output, exist_ok=True)
    report = os.path.join(output, f"{options.top}.lyrdb")
    log = os.path.join(output, f"{options.top}.klayout.log")
    strict_deck = os.path.join(output, "antenna_strict.drc")
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECKS, "antenna.drc")

    try:
        if not os.path.isfile(options.gds):
            raise CheckError(f"FAIL input: no GDS at {options.gds}")
        if not options.report and not os.path.isfile(kit_deck):
            raise CheckError(f"FAIL deck: no kit deck at {kit_deck}")
        if options.report:
            report = options.report
            print(f"antenna strict {options.top}: judging {report} without a run")
        else:
            derive_deck(kit_deck, strict_deck)
            if os.path.exists(report):
                os.remove(report)
            minutes = run_deck(strict_deck, os.path.abspath(options.gds), options.top, report, log, options.threads)
            print(f"antenna strict {options.top}: deck ran {minutes:.1f} min on {options.gds}")
        items = read_report(report, options.top)
        print(f"antenna strict {options.top}: {len(items)} gate markers in {report}")
        tracer = GateTracer(options.gds, options.defs) if items else None
        over, tolerated, notes = judge(items, tracer)
    except CheckError as error:
        print(error)
        print(f"antenna strict {options.top}: FAIL")
        return 1

    for line in over + tolerated + notes:
        print(line)
    if over or tolerated:
        print(f"antenna strict {options.top}: FAIL ({len(over)} over the limit, "
              f"{len(tolerated)} within {TOLERATED_RATIO:g})")
        return 1
    print(f"antenna strict {options.top}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
