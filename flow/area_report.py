# ----------------------------------------------------------------------------
# area_report.py  Area of both levels by unit, region and cut
# ----------------------------------------------------------------------------

import datetime
import hashlib
import os
import re
import sys
from collections import defaultdict

if len(sys.argv) != 4:
    sys.exit("usage: area_report.py 'LEF ...' BUILD OUTPUT")
lef_files, build, output = sys.argv[1].split(), sys.argv[2], sys.argv[3]

SLICE = os.path.join(build, "corr_slice")
TOP = os.path.join(build, "corr_top")
SOURCES = {
    "slice_synth": os.path.join(SLICE, "1_synth.v"),
    "slice_place": os.path.join(SLICE, "4_place.def"),
    "slice_final": os.path.join(SLICE, "final.def"),
    "top_synth": os.path.join(TOP, "1_synth.v"),
    "top_place": os.path.join(TOP, "4_place.def"),
    "top_final": os.path.join(TOP, "final.def"),
}
missing = [path for path in SOURCES.values() if not os.path.isfile(path)]
if missing:
    sys.exit("FAIL: missing " + " ".join(missing))

SETTINGS = "flow/settings/corr_top.tcl"
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "clk"}
SCAN_PINS = {"SCD", "SCE", "scan_in", "scan_en", "scan_mode"}
RESET_PINS = {"RESET_B", "rst_n"}

# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------
masters = {}
layer_direction = {}
for lef in lef_files:
    macro = None
    pin = None
    layer = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None:
                layer_direction[layer] = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                layer = None
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                base = re.sub(r"\[\d+\]$", "", pin)
                masters[macro]["pins"][base] = words[1]
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None


def area_of(master):
    width, height = masters[master]["size"]
    return width * height


def is_output(master, pin):
    direction = masters[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), "INPUT")
    return direction == "OUTPUT"


def is_sequential(master):
    return bool(re.match(r"sg13g2_(s?df|dl[lh]|slgcp)", master))


def is_register(master):
    return bool(re.match(r"sg13g2_(s?df|dl[lh])", master))


def is_block(master):
    return masters[master]["class"] == "BLOCK"


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.cells = {}
        self.places = {}
        self.pins = defaultdict(list)
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.port_direction = {}
        self.port_places = {}
        self.clock_nets = set()
        self.wires = {}
        self.regions = {}
        self.tracks = {}
        self.rows = []
        self.die = None

    def connect(self, cell, pin, net):
        if cell == "PIN":
            if self.port_direction.get(pin) == "INPUT":
                self.drivers[net] = ("PIN", pin)
            else:
                self.sinks[net].append(("PIN", pin))
            return
        master = self.cells[cell]
        if is_output(master, pin):
            self.drivers[net] = (cell, pin)
            self.outputs[cell].append(net)
        else:
            self.sinks[net].append((cell, pin))
            self.inputs[cell].append((net, pin))


def clean(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    netlist = Netlist()
    instance = None
    connections = []
    statement = ""
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if found and instance is None:
                direction = "INPUT" if found.group(1) == "input" else "OUTPUT"
                if found.group(2):
                    high, low = map(int, re.findall(r"\d+", found.group(2)))
                    for bit in range(low, high + 1):
                        netlist.port_direction[f"{found.group(3)}[{bit}]"] = direction
                else:
                    netlist.port_direction[found.group(3)] = direction
                continue
            found = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\($", line)
            if found and instance is None and found.group(1) in masters:
                instance = (found.group(1), clean(found.group(2)))
                connections = []
                statement = ""
                continue
            if instance is None:
                continue
            if re.match(r"\s*\);", line):
                master, name = instance
                netlist.cells[name] = master
                for pin, expression in connections:
                    nets = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+", expression)
                    nets = [clean(net) for net in nets]
                    if len(nets) == 1:
                        bits = [(pin, nets[0])]
                    else:
                        bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                    for bit_pin, net in bits:
                        if "'" in net:
                            continue
                        netlist.pins[name].append((bit_pin, net))
                instance = None
                continue
            statement += line.strip()
            found = re.match(r"\.(\w+)\((.*)\),?$", statement)
            if found:
                connections.append((found.group(1), found.group(2)))
                statement = ""

    for name, pins in netlist.pins.items():
        for pin, net in pins:
            netlist.connect(name, pin, net)
    for port, direction in netlist.port_direction.items():
        netlist.connect("PIN", port, port)
    return netlist


def def_statements(text, end):
    statement = []
    for line in text:
        if line.startswith(end):
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, wires=False):
    netlist = Netlist()
    units = 1000
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
                netlist.die = numbers
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                netlist.rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith("TRACKS"):
                words = line.split()
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                netlist.tracks[(layer, axis)] = (start / units, count, step / units)
            elif line.startswith("REGIONS"):
                for statement in def_statements(text, "END REGIONS"):
                    name = statement.split()[1]
                    numbers = [int(word) / units for word in re.findall(r"-?\d+", statement.split(name, 1)[1])]
                    netlist.regions[name] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(text, "END COMPONENTS"):
                    words = statement.split()
                    name, master = clean(words[1]), words[2]
                    netlist.cells[name] = master
                    found = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if found:
                        netlist.places[name] = (int(found.group(2)) / units, int(found.group(3)) / units, found.group(4))
            elif line.startswith("PINS"):
                for statement in def_statements(text, "END PINS"):
                    words = statement.split()
                    name = words[1]
                    found = re.search(r"DIRECTION (\w+)", statement)
                    netlist.port_direction[name] = found.group(1) if found else "INPUT"
                    found = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if found and "USE POWER" not in statement and "USE GROUND" not in statement:
                        netlist.port_places[name] = (int(found.group(1)) / units, int(found.group(2)) / units)
            elif line.startswith("NETS"):
                for statement in def_statements(text, "END NETS"):
                    head, _, routing = statement.partition("+ ROUTED")
                    name = clean(head.split()[1])
                    for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if cell == "PIN":
                            netlist.connect("PIN", pin, name)
                        else:
                            netlist.connect(clean(cell), pin, name)
                    if "USE CLOCK" in statement:
                        netlist.clock_nets.add(name)
                    if wires and routing:
                        netlist.wires[name] = route_segments(routing, units)
    return netlist


def route_segments(routing, units):
    segments = []
    for path in re.split(r"\bNEW\b", routing):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT" or words[index] == "VIRTUAL":
                index = words.index(")", index) + 1
                continue
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                points.append((x, y))
                index = close + 1
                continue
            index += 1
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return segments


# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
def register_path(name):
    return re.sub(r"\$_.*$", "", name)


def slice_unit(name, master):
    path = register_path(name)
    found = re.match(r"g_lane\[(\d+)\]\.u_lane\.", path)
    if found:
        return f"u_lanes[{found.group(1)}]"
    if re.match(r"g_lane\[\d+\]\.", path):
        return "lane select"
    for unit in ("u_memory", "u_results", "u_reset_sync"):
        if path.startswith(unit + "."):
            return unit
    if path.startswith("scan_"):
        return "scan tree"
    return "corr_slice own"


def slice_function(name):
    path = register_path(name)
    rules = (
        (r"u_results\.g_entry\[", "result entries"),
        (r"u_results\.g_dump\[", "dump buffers"),
        (r"u_results\.res_data\[", "result output register"),
        (r"u_results\.", "result FIFO control"),
        (r"g_lane\[\d+\]\.u_lane\.accumulator\[", "lane accumulators"),
        (r"g_lane\[\d+\]\.u_lane\.(frequency|stream|signal_type|offset|phase|code_phase|lfsr|active)\b",
         "lane channel state"),
        (r"g_lane\[\d+\]\.u_lane\.u_carrier\.", "lane carrier replica stages"),
        (r"g_lane\[\d+\]\.u_lane\.", "lane pipeline"),
        (r"g_lane\[\d+\]\.planes\[", "lane select registers"),
        (r"u_memory\.g_buffer\[", "channel-state buffers"),
        (r"u_memory\.(nco|code|acc_e|acc_p|acc_l)_read\[", "SRAM read registers"),
        (r"u_memory\.(nco|code|acc_e|acc_p|acc_l)_(addr|wdata|enable|write|mask_select)\b",
         "SRAM address and write registers"),
        (r"u_memory\.(\w+_forward|mem_addr|addr_1|addr_2)\b", "request copies for forwarding"),
        (r"u_memory\.", "memory control"),
        (r"blk_(data|tag|valid)_q\b", "block bus port registers"),
        (r"st_(req|addr|data)_q\b", "state-write port registers"),
        (r"u_reset_sync\.", "reset synchronizer"),
    )
    for pattern, label in rules:
        if re.match(pattern, path):
            return label
    return "run timing and other"


def top_unit(name, master):
    path = register_path(name)
    if master == "corr_slice":
        return "slices"
    if path.startswith("scan_"):
        return "scan tree"
    found = re.match(r"u_broadcast\.g_spine\[(\d+)\]\.", path)
    if found:
        return f"u_broadcast spine {found.group(1)}"
    if path.startswith("u_broadcast."):
        return "u_broadcast read"
    found = re.match(r"(u_\w+?)\.", path)
    if found and found.group(1) in ("u_core_reset", "u_apb_reset", "u_fe_reset", "u_sample_reset",
                                    "u_front_end_ready"):
        return "resets and synchronizers"
    if found:
        return found.group(1)
    if path.startswith("g_lockup"):
        return "g_lockup"
    return "corr_top own"


def top_function(name):
    path = register_path(name)
    rules = (
        (r"u_broadcast\.read_register", "ring read register"),
        (r"u_broadcast\.address_", "ring address stage"),
        (r"u_broadcast\.g_spine\[(\d+)\]", "spine registers"),
        (r"u_result_port\d\.", "result port registers"),
        (r"u_result\.(take_data|take_valid|take_slice)", "result take register"),
        (r"u_result\.(packet|beat)", "result packet register"),
        (r"u_result\.axis_", "AXI output register"),
        (r"u_result\.", "result control and drop counters"),
        (r"u_ring\.g_entry\[", "ring block buffer"),
        (r"u_ring\.", "ring control"),
        (r"u_transpose\.", "transpose planes"),
        (r"u_sample_fifo\.", "sample FIFO"),
        (r"u_state_write\.", "state-write port"),
        (r"u_registers\.st_", "state-write staging registers"),
        (r"u_registers\.", "control and status registers"),
        (r"u_apb_bridge\.", "APB bridge"),
        (r"u_replay\.", "replay"),
        (r"g_lockup", "scan lockup latches"),
        (r"scan_lockup", "scan lockup latches added by the flow"),
    )
    for pattern, label in rules:
        if re.match(pattern, path):
            return label
    return "reset synchronizers and other"


def is_named(name, master):
    if is_block(master) or is_sequential(master):
        return True
    return bool(re.match(r"(u_|g_)", name)) or "$_" in name


# ----------------------------------------------------------------------------
# Attribution of unnamed cells
# ----------------------------------------------------------------------------
# An unnamed cell belongs to the units whose registers, memories or ports
# its output reaches through other unnamed cells. Where it reaches several,
# the unit that also feeds it is taken, and otherwise it is shared equally.
def attribute(netlist, unit_of):
    named = {}
    for cell, master in netlist.cells.items():
        if master.startswith(FILLERS) or master == "sg13g2_antennanp":
            continue
        if is_named(cell, master):
            named[cell] = unit_of(cell, master)

    def sink_token(cell, pin):
        if cell == "PIN":
            return "@scan" if pin.startswith("scan_") else "@port"
        master = netlist.cells[cell]
        if master == "corr_slice":
            pin = re.sub(r"\[\d+\]$", "", pin)
            if pin in CLOCK_PINS:
                return "@clock"
            if pin in SCAN_PINS or pin == "scan_out":
                return "@scan"
            if pin in RESET_PINS:
                return "@reset"
            return "@slice"
        if is_sequential(master) or is_block(master):
            if pin in CLOCK_PINS:
                return "@clock"
            if pin in SCAN_PINS:
                return "@scan"
            if pin in RESET_PINS:
                return "@reset"
        if cell in named:
            return named[cell]
        return None

    forward = {}
    backward = {}

    def cone(start, memo, step):
        stack = [(start, iter(step(start)))]
        found = {start: set()}
        while stack:
            cell, pending = stack[-1]
            advanced = False
            for token, other in pending:
                if token is not None:
                    found[cell].add(token)
                elif other in memo:
                    found[cell] |= memo[other]
                elif other not in found:
                    found[other] = set()
                    stack.append((other, iter(step(other))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                memo[cell] = frozenset(found[cell])
                if stack:
                    found[stack[-1][0]] |= memo[cell]
        return memo[start]

    def forward_step(cell):
        for net in netlist.outputs[cell]:
            for sink, pin in netlist.sinks[net]:
                token = sink_token(sink, pin)
                yield (token, None) if token else (None, sink)

    def backward_step(cell):
        for net, pin in netlist.inputs[cell]:
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            source, _ = driver
            if source == "PIN":
                yield "@port", None
            elif source in named:
                yield named[source], None
            else:
                yield None, source

    shares = {}
    for cell, master in netlist.cells.items():
        if master.startswith(FILLERS):
            continue
        if master == "sg13g2_antennanp":
            shares[cell] = {"antenna diodes": 1.0}
            continue
        if cell in named:
            shares[cell] = {named[cell]: 1.0}
            continue
        clocked = [net for net, _ in netlist.inputs[cell] if net in netlist.clock_nets]
        if clocked and len(clocked) == len(netlist.inputs[cell]):
            shares[cell] = {"clock tree": 1.0}
            continue
        reach = cone(cell, forward, forward_step)
        real = {token for token in reach if not token.startswith("@")}
        if not real:
            source = {token for token in cone(cell, backward, backward_step) if not token.startswith("@")}
            if reach & {"@port", "@slice"} and len(source) == 1:
                real = source
            elif "@clock" in reach:
                real = {"clock tree"}
            elif "@scan" in reach:
                real = {"scan tree"}
            elif "@reset" in reach:
                real = {"reset tree"}
            elif source:
                real = source
            else:
                real = {"unattributed"}
        elif len(real) > 1:
            source = cone(cell, backward, backward_step)
            common = real & source
            if common:
                real = common
        shares[cell] = {unit: 1.0 / len(real) for unit in sorted(real)}
    return shares


def tally(netlist, shares, function_of=None):
    units = defaultdict(lambda: defaultdict(float))
    functions = defaultdict(dict)
    for cell, share in shares.items():
        master = netlist.cells[cell]
        area = area_of(master)
        for unit, part in share.items():
            row = units[unit]
            if is_block(master):
                row["macros"] += part
                row["macro_area"] += part * area
                continue
            row["cells"] += part
            row["area"] += part * area
            if is_register(master):
                row["flops"] += part
                row["flop_area"] += part * area
                if function_of:
                    function = functions[function_of(cell)]
                    function["flops"] = function.get("flops", 0) + 1
                    function["area"] = function.get("area", 0.0) + area
                    function.setdefault("units", set()).add(unit)
    return units, functions


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(netlist, cell):
    x, y, orientation = netlist.places[cell]
    width, height = masters[netlist.cells[cell]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def region_use(netlist, shares, boxes, blocked):
    """Cell area, cell count and free area in each named box."""
    use = {name: {"cells": 0, "area": 0.0, "units": defaultdict(float)} for name in boxes}
    for cell, share in shares.items():
        master = netlist.cells[cell]
        if is_block(master) or cell not in netlist.places:
            continue
        x0, y0, x1, y1 = box_of(netlist, cell)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        for name, box in boxes.items():
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                use[name]["cells"] += 1
                use[name]["area"] += area_of(master)
                for unit, part in share.items():
                    use[name]["units"][unit] += part * area_of(master)
                break
    for name, box in boxes.items():
        whole = (box[2] - box[0]) * (box[3] - box[1])
        use[name]["size"] = whole
        use[name]["free"] = whole - sum(overlap(box, other) for other in blocked)
    return use


def track_count(netlist, layer, axis, low, high):
    start, count, step = netlist.tracks[(layer, axis)]
    first = max(0, int((low - start) / step + 1 - 1e-9))
    last = min(count - 1, int((high - start) / step))
    return max(0, last - first + 1)


def tcl_setting(path, name):
    with open(path) as text:
        found = re.search(r"^set\s+" + name + r"\s+(\{[^}]*\}|\S+)", text.read(), re.M)
    if not found:
        sys.exit(f"FAIL: {name} is not set in {path}")
    return found.group(1).strip("{}").split()


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
lines = []


def write(text=""):
    lines.append(text)


def heading(text, mark):
    write(text)
    write(mark * len(text))
    write()


def paragraph(text):
    words = text.split()
    line = ""
    for word in words:
        if len(line) + len(word) + 1 > 76:
            write(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    write(line)
    write()


def table(header, rows, align=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    write(rule)
    for index, row in enumerate(cells):
        parts = []
        for column, value in enumerate(row):
            if column and index and re.match(r"([-+]?[\d,.]+%?|--)$", value):
                parts.append(value.rjust(widths[column]))
            else:
                parts.append(value.ljust(widths[column]))
        write("  ".join(parts).rstrip())
        if index == 0:
            write(rule)
    write(rule)
    write()


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{os.path.relpath(path, build)} {stamp:%Y-%m-%d %H:%M} UTC sha256 {digest.hexdigest()[:12]}"


# ----------------------------------------------------------------------------
# Slice by unit
# ----------------------------------------------------------------------------
slice_synth = read_verilog(SOURCES["slice_synth"])
slice_synth_shares = attribute(slice_synth, slice_unit)
slice_units, slice_functions = tally(slice_synth, slice_synth_shares, slice_function)

slice_place = read_def(SOURCES["slice_place"])
slice_place_shares = attribute(slice_place, slice_unit)
slice_place_units, slice_place_functions = tally(slice_place, slice_place_shares, slice_function)

slice_final = read_def(SOURCES["slice_final"])
slice_final_shares = attribute(slice_final, slice_unit)
slice_final_units, _ = tally(slice_final, slice_final_shares)

# ----------------------------------------------------------------------------
# Subsystem by unit
# ----------------------------------------------------------------------------
top_synth = read_verilog(SOURCES["top_synth"])
top_units, top_functions = tally(top_synth, attribute(top_synth, top_unit), top_function)

top_place = read_def(SOURCES["top_place"])
top_place_units, top_place_functions = tally(top_place, attribute(top_place, top_unit), top_function)

top_final = read_def(SOURCES["top_final"], wires=True)
top_final_shares = attribute(top_final, top_unit)
top_final_units, _ = tally(top_final, top_final_shares)

# ----------------------------------------------------------------------------
# Checks of what was read
# ----------------------------------------------------------------------------
def check(condition, message):
    if not condition:
        sys.exit(f"FAIL: {message}")


for key, netlist in (("slice_synth", slice_synth), ("slice_place", slice_place), ("slice_final", slice_final)):
    found = sum(1 for master in netlist.cells.values() if is_block(master))
    check(found == 5, f"{SOURCES[key]} holds {found} SRAMs, not 5")
for key, netlist in (("top_synth", top_synth), ("top_place", top_place), ("top_final", top_final)):
    slices = sorted(cell for cell, master in netlist.cells.items() if master == "corr_slice")
    found = sum(1 for master in netlist.cells.values() if is_block(master) and master != "corr_slice")
    check(slices == ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], f"{SOURCES[key]} holds slices {slices}")
    check(found == 4, f"{SOURCES[key]} holds {found} ring SRAMs, not 4")
for key in ("slice_place", "slice_final", "top_place", "top_final"):
    netlist = {"slice_place": slice_place, "slice_final": slice_final,
               "top_place": top_place, "top_final": top_final}[key]
    unplaced = [cell for cell in netlist.cells if cell not in netlist.places]
    check(not unplaced, f"{SOURCES[key]} leaves {len(unplaced)} cells unplaced, {unplaced[:3]}")
check(top_final.wires, f"{SOURCES['top_final']} holds no routed wires")
for label, units in (("slice synthesis", slice_units), ("slice placement", slice_place_units),
                     ("slice final", slice_final_units), ("subsystem synthesis", top_units),
                     ("subsystem placement", top_place_units), ("subsystem final", top_final_units)):
    whole = sum(row["area"] for row in units.values())
    lost = units.get("unattributed", {}).get("area", 0.0)
    check(lost <= 0.005 * whole, f"{label}: {lost:.0f} of {whole:.0f} um2 unattributed")
for label, synth, place in (("slice", slice_functions, slice_place_functions),
                            ("subsystem", top_functions, top_place_functions)):
    registers = sum(row["flops"] for row in synth.values())
    placed = sum(row["flops"] for name, row in place.items() if "added by the flow" not in name)
    check(registers == placed, f"{label}: {registers} registers synthesized, {placed} placed")

# ----------------------------------------------------------------------------
# Subsystem floorplan
# ----------------------------------------------------------------------------
die_width, die_height = top_final.die[2], top_final.die[3]
row_height = min(b[1] - a[1] for a, b in zip(sorted(top_final.rows), sorted(top_final.rows)[1:]) if b[1] > a[1])
top_halo = float(tcl_setting(SETTINGS, "macro_halo")[0])

slice_boxes = {name: box_of(top_final, name) for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3")}
ring_boxes = [box_of(top_final, cell) for cell, master in top_final.cells.items()
              if is_block(master) and master != "corr_slice"]
spine_low = max(slice_boxes["u_slice0"][3], slice_boxes["u_slice1"][3])
spine_high = min(slice_boxes["u_slice2"][1], slice_boxes["u_slice3"][1])
spine_middle = (spine_low + spine_high) / 2
lower_ring = [box for box in ring_boxes if box[1] < spine_middle]
upper_ring = [box for box in ring_boxes if box[1] >= spine_middle]
ring_low = min(box[1] for box in lower_ring) - top_halo
ring_high = max(box[3] for box in upper_ring) + top_halo
ring_gap = (max(box[3] for box in lower_ring) + min(box[1] for box in upper_ring)) / 2
west_pair = [box for box in ring_boxes if box[0] < die_width / 2]
east_pair = [box for box in ring_boxes if box[0] >= die_width / 2]
ring_edges = [min(box[0] for box in west_pair) - top_halo, max(box[2] for box in west_pair) + top_halo,
              min(box[0] for box in east_pair) - top_halo, max(box[2] for box in east_pair) + top_halo]
ring_blocked = [(box[0] - top_halo, box[1] - top_halo, box[2] + top_halo, box[3] + top_halo) for box in ring_boxes]

bands = [("lower band", spine_low, ring_low), ("ring", ring_low, ring_high), ("upper band", ring_high, spine_high)]
columns = [("west end", 0.0, ring_edges[0]), ("west pair", ring_edges[0], ring_edges[1]),
           ("corridor", ring_edges[1], ring_edges[2]), ("east pair", ring_edges[2], ring_edges[3]),
           ("east end", ring_edges[3], die_width)]

# Utilization of each band and column
spine_boxes = {}
for band, low, high in bands:
    for column, left, right in columns:
        spine_boxes[(band, column)] = (left, low, right, high)
spine_use = region_use(top_final, top_final_shares, spine_boxes, ring_blocked)

outside_boxes = {
    "left corridor": (0.0, 0.0, slice_boxes["u_slice0"][0], die_height),
    "channel between slices": (slice_boxes["u_slice0"][2], 0.0, slice_boxes["u_slice1"][0], die_height),
    "margins": (0.0, 0.0, die_width, die_height),
}
outside_shares = {}
for cell, share in top_final_shares.items():
    if cell in top_final.places and not is_block(top_final.cells[cell]):
        x0, y0, x1, y1 = box_of(top_final, cell)
        if not spine_low <= (y0 + y1) / 2 < spine_high:
            outside_shares[cell] = share
outside_use = region_use(top_final, outside_shares, outside_boxes, list(slice_boxes.values()))

halves = {"west half": (0.0, spine_low, die_width / 2, spine_high),
          "east half": (die_width / 2, spine_low, die_width, spine_high)}
half_use = region_use(top_final, top_final_shares, halves, ring_blocked)

# ----------------------------------------------------------------------------
# Wires across the spine's cuts
# ----------------------------------------------------------------------------
CLASSES = ["read", "bus 0", "bus 1", "bus 2", "bus 3", "results", "path", "state", "APB", "samples",
           "replay", "scan", "clock", "reset", "other"]
UNIT_CLASS = {
    "u_broadcast read": "read", "u_result": "path", "u_state_write": "state", "u_registers": "APB",
    "u_apb_bridge": "APB", "u_sample_fifo": "samples", "u_transpose": "samples", "u_ring": "samples",
    "u_replay": "replay", "resets and synchronizers": "reset", "reset tree": "reset", "g_lockup": "scan",
    "scan tree": "scan", "clock tree": "clock",
}
PORT_CLASS = {"fe_": "samples", "apb_pclk": "clock", "apb_": "APB", "axis_": "path", "scan_": "scan",
              "rst_n": "reset", "clk": "clock"}
SLICE_PIN_CLASS = {"blk_": "bus", "res_": "results", "st_": "state", "scan_": "scan", "rst_n": "reset",
                   "clk": "clock"}


def net_class(net):
    if net in top_final.clock_nets:
        return "clock"
    ends = list(top_final.sinks[net])
    if net in top_final.drivers:
        ends.append(top_final.drivers[net])
    for cell, pin in ends:
        if cell != "PIN" and top_final.cells[cell] == "corr_slice":
            for prefix, label in SLICE_PIN_CLASS.items():
                if pin.startswith(prefix):
                    return f"bus {cell[-1]}" if label == "bus" else label
    for cell, pin in ends:
        if cell == "PIN":
            for prefix, label in PORT_CLASS.items():
                if pin.startswith(prefix):
                    return label
    sinks = [(cell, pin) for cell, pin in top_final.sinks[net] if cell != "PIN"]
    if sinks and all(pin in SCAN_PINS for _, pin in sinks):
        return "scan"
    if sinks and all(pin in RESET_PINS for _, pin in sinks):
        return "reset"
    driver = top_final.drivers.get(net)
    if driver is None or driver[0] == "PIN":
        return "other"
    if is_block(top_final.cells[driver[0]]):
        return "read"
    share = top_final_shares.get(driver[0], {})
    if not share:
        return "other"
    labels = {unit_class(unit) for unit in share}
    if len(labels) == 1:
        return labels.pop()
    if all(label == "read" or label.startswith("bus") for label in labels):
        return "read"
    return unit_class(max(sorted(share), key=share.get))


def unit_class(unit):
    found = re.match(r"u_broadcast spine (\d+)", unit)
    if found:
        return f"bus {found.group(1)}"
    if unit.startswith("u_result_port"):
        return "results"
    return UNIT_CLASS.get(unit, "other")


def band_of(y):
    for band, low, high in bands:
        if low <= y < high:
            return band
    return None


def column_of(x):
    for column, left, right in columns:
        if left <= x < right:
            return column
    return None


# Cuts sit half a database unit off the grid, so that no wire ends on one.
cut_xs = sorted(set([200.0 * step for step in range(1, int(die_width / 200.0) + 1)] + ring_edges))
cut_ys = [("spine bottom", spine_low + 1.0), ("lower band top", ring_low), ("between ring rows", ring_gap),
          ("upper band bottom", ring_high), ("spine top", spine_high - 1.0)]
across = defaultdict(lambda: defaultdict(int))
upright = defaultdict(lambda: defaultdict(int))
upright_layers = defaultdict(lambda: defaultdict(int))
for net, segments in top_final.wires.items():
    label = None
    for layer, (x1, y1), (x2, y2) in segments:
        if y1 == y2 and x1 != x2:
            band = band_of(y1)
            if band is None:
                continue
            low, high = min(x1, x2), max(x1, x2)
            for index, x in enumerate(cut_xs):
                if low < x + 0.0005 < high:
                    label = label or net_class(net)
                    across[(index, band)][label] += 1
        elif x1 == x2 and y1 != y2:
            column = column_of(x1)
            low, high = min(y1, y2), max(y1, y2)
            for name, y in cut_ys:
                if low < y + 0.0005 < high:
                    label = label or net_class(net)
                    upright[(name, column)][label] += 1
                    upright_layers[name][layer] += 1

signal_range = tcl_setting(SETTINGS, "signal_layers")[0].split("-")
routing_layers = list(layer_direction)
signal_layers = routing_layers[routing_layers.index(signal_range[0]):routing_layers.index(signal_range[1]) + 1]
adjustments = tcl_setting(SETTINGS, "layer_adjustments")
adjustment = {adjustments[index]: float(adjustments[index + 1]) for index in range(0, len(adjustments), 2)}


def band_tracks(low, high):
    raw = 0
    usable = 0.0
    for layer in signal_layers:
        if layer_direction[layer] != "HORIZONTAL":
            continue
        count = track_count(top_final, layer, "Y", low, high)
        raw += count
        usable += count * (1.0 - adjustment.get(layer, 0.0))
    return raw, usable


# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------
slice_halo = float(tcl_setting("flow/settings/corr_slice.tcl", "macro_halo")[0])
core_x0 = min(row[0] for row in slice_final.rows)
core_x1 = max(row[2] for row in slice_final.rows)
core_y0 = min(row[1] for row in slice_final.rows)
slice_row = min(b[1] - a[1] for a, b in zip(sorted(slice_final.rows), sorted(slice_final.rows)[1:]) if b[1] > a[1])
core_y1 = max(row[1] for row in slice_final.rows) + slice_row
memory = {role: box_of(slice_final, f"u_memory.u_{role}.u_macro") for role in ("nco", "code", "acc_e", "acc_p", "acc_l")}
west_x1 = max(memory[role][2] for role in ("nco", "code"))
east_x0 = min(memory[role][0] for role in ("acc_e", "acc_p", "acc_l"))
basin_top = max(box[3] for box in memory.values())
memory_blocked = [(box[0] - slice_halo, box[1] - slice_halo, box[2] + slice_halo, box[3] + slice_halo)
                  for box in memory.values()]


def strip(role, x0, x1):
    box = memory[role]
    return (x0, max(core_y0, box[1] - slice_halo), x1, box[3] + slice_halo)


def register_strip(role):
    region = slice_final.regions.get(f"{role}_cells")
    if not region:
        sys.exit(f"FAIL: no region {role}_cells in {SOURCES['slice_final']}")
    return tuple(region)


slice_regions = {}
slice_regions["nco strip"] = strip("nco", core_x0, west_x1)
slice_regions["channel above nco"] = (core_x0, memory["nco"][3] + slice_halo, west_x1, memory["code"][1] - slice_halo)
slice_regions["code strip"] = strip("code", core_x0, west_x1)
slice_regions["register strip above code"] = register_strip("code")
slice_regions["acc_e strip"] = strip("acc_e", east_x0, core_x1)
slice_regions["channel above acc_e"] = (east_x0, memory["acc_e"][3] + slice_halo, core_x1, memory["acc_p"][1] - slice_halo)
slice_regions["acc_p strip"] = strip("acc_p", east_x0, core_x1)
slice_regions["channel above acc_p"] = (east_x0, memory["acc_p"][3] + slice_halo, core_x1, memory["acc_l"][1] - slice_halo)
slice_regions["acc_l strip"] = strip("acc_l", east_x0, core_x1)
slice_regions["register strip above acc_l"] = register_strip("acc_l")
slice_regions["corridor"] = (west_x1, core_y0, east_x0, basin_top)
slice_regions["lanes, west"] = (core_x0, max(memory["code"][3] + slice_halo, register_strip("code")[3]),
                                west_x1, core_y1)
slice_regions["lanes, centre"] = (west_x1, basin_top, east_x0, core_y1)
slice_regions["lanes, east"] = (east_x0, max(memory["acc_l"][3] + slice_halo, register_strip("acc_l")[3]),
                                core_x1, core_y1)
slice_use = region_use(slice_final, slice_final_shares, slice_regions, memory_blocked)
slice_place_use = region_use(slice_place, slice_place_shares, slice_regions, memory_blocked)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def unit_names(units):
    groups = defaultdict(list)
    for unit in sorted(units):
        found = re.match(r"(.*?)(\d+)(\]?)$", unit)
        if found:
            groups[(found.group(1), found.group(3))].append(int(found.group(2)))
        else:
            groups[(unit, None)].append(None)
    names = []
    for (prefix, suffix), indexes in groups.items():
        if suffix is None:
            names.append(prefix)
        elif len(indexes) == 1:
            names.append(f"{prefix}{indexes[0]}{suffix}")
        else:
            names.append(f"{prefix}{min(indexes)}..{max(indexes)}{suffix}")
    return ", ".join(names)


def ordered(units, order):
    return [unit for unit in order if unit in units] + sorted(unit for unit in units if unit not in order)


def unit_table(synth, place, final, order, macro_label):
    rows = []
    totals = defaultdict(float)
    for unit in ordered(set(synth) | set(place) | set(final), order):
        if unit == "slices":
            continue
        row = synth.get(unit, {})
        values = [row.get("cells", 0), row.get("area", 0.0), row.get("flops", 0), row.get("flop_area", 0.0),
                  place.get(unit, {}).get("flop_area", 0.0), place.get(unit, {}).get("area", 0.0),
                  final.get(unit, {}).get("area", 0.0)]
        for key, value in zip(("cells", "area", "flops", "flop_area", "scan", "place", "final"), values):
            totals[key] += value
        rows.append([unit] + [number(value) for value in values])
    macros = sum(row.get("macros", 0) for row in synth.values() if row is not synth.get("slices"))
    macro_area = sum(row.get("macro_area", 0.0) for unit, row in synth.items() if unit != "slices")
    rows.append(["standard cells"] + [number(totals[key]) for key in ("cells", "area", "flops", "flop_area",
                                                                       "scan", "place", "final")])
    rows.append([f"{macro_label} ({macros:.0f})", "", number(macro_area), "", "", "", number(macro_area),
                 number(macro_area)])
    table(["unit", "cells", "area um2", "flip-flops", "flip-flop um2", "placed flip-flop um2", "placed um2",
           "final um2"], rows)
    return totals, macro_area


def function_table(synth, place, order):
    rows = []
    for function in ordered(set(synth) | set(place), order):
        row = synth.get(function, {})
        placed = place.get(function, {})
        units = row.get("units", set()) | placed.get("units", set())
        rows.append([function, unit_names(units), number(row.get("flops", placed.get("flops", 0))),
                     number(row.get("area", 0.0)),
                     number(placed.get("area", 0.0)),
                     percent(placed.get("area", 0.0) - row["area"], row["area"]) if row else "--"])
    total = sum(row["area"] for row in synth.values())
    total_placed = sum(row.get("area", 0.0) for row in place.values())
    rows.append(["all", "", number(sum(row["flops"] for row in synth.values())), number(total),
                 number(total_placed), percent(total_placed - total, total)])
    table(["function", "units", "flip-flops", "synthesized um2", "placed um2", "growth"], rows)


SLICE_ORDER = ["u_lanes[0]", "u_lanes[1]", "u_lanes[2]", "u_lanes[3]", "lane select", "u_memory", "u_results",
               "corr_slice own", "u_reset_sync", "clock tree", "scan tree", "reset tree", "antenna diodes",
               "unattributed"]
SLICE_FUNCTIONS = ["result entries", "dump buffers", "result output register", "result FIFO control",
                   "lane channel state", "lane carrier replica stages", "lane pipeline", "lane accumulators",
                   "channel-state buffers", "SRAM read registers", "SRAM address and write registers",
                   "request copies for forwarding", "memory control", "block bus port registers",
                   "lane select registers", "state-write port registers", "run timing and other",
                   "reset synchronizer"]
TOP_ORDER = ["u_sample_fifo", "u_transpose", "u_ring", "u_replay", "u_broadcast read", "u_broadcast spine 0",
             "u_broadcast spine 1", "u_broadcast spine 2", "u_broadcast spine 3", "u_result_port0",
             "u_result_port1", "u_result_port2", "u_result_port3", "u_result", "u_state_write", "u_registers",
             "u_apb_bridge", "resets and synchronizers", "g_lockup", "corr_top own", "clock tree", "scan tree",
             "reset tree", "antenna diodes", "unattributed"]
TOP_FUNCTIONS = ["ring read register", "ring address stage", "spine registers", "result port registers",
                 "result take register", "result packet register", "AXI output register",
                 "result control and drop counters", "ring block buffer", "ring control", "transpose planes",
                 "sample FIFO", "state-write port", "state-write staging registers",
                 "control and status registers", "APB bridge", "replay", "scan lockup latches",
                 "scan lockup latches added by the flow", "reset synchronizers and other"]

location = build
write(f".. Written by flow/area_report.py from the build in {location}.")
write(".. Files read, with their dates and the start of their SHA-256:")
for path in SOURCES.values():
    write(f"..   {fingerprint(path)}")
write()
heading("Area of release 1.0", "=")

slice_width = slice_boxes["u_slice0"][2] - slice_boxes["u_slice0"][0]
slice_height = slice_boxes["u_slice0"][3] - slice_boxes["u_slice0"][1]
spine_height = spine_high - spine_low
paragraph(f"Release 1.0 places four slices of {number(slice_width, 2)} by {number(slice_height, 2)} um "
          f"about a spine {number(spine_height, 2)} um high, in an outline of {number(die_width, 2)} by "
          f"{number(die_height, 2)} um ({die_width * die_height / 1e6:.2f} mm2). This record gives where that "
          "area goes, by unit of the RTL, by region of each floorplan and by the wires that cross the spine. "
          "It is written by a script from the build named in its first lines.")

# Outline
heading("1 Outline", "-")
outside_height = die_height - spine_height
corridor_area = slice_boxes["u_slice0"][0] * outside_height
channel_area = (slice_boxes["u_slice1"][0] - slice_boxes["u_slice0"][2]) * outside_height
slices_area = 4 * slice_width * slice_height
spine_area = die_width * spine_height
margin_area = die_width * die_height - slices_area - spine_area - corridor_area - channel_area
die_area = die_width * die_height
paragraph("The table below divides the subsystem outline into its parts. The left corridor, the channel "
          "between the slice columns and the margins are counted over the height outside the spine.")
rows = []
for part, area in (("four slices", slices_area), ("spine", spine_area), ("left corridor", corridor_area),
                   ("channel between slice columns", channel_area), ("margins", margin_area)):
    rows.append([part, f"{area / 1e6:.3f}", percent(area, die_area)])
rows.append(["outline", f"{die_area / 1e6:.3f}", "100.0%"])
table(["part", "area mm2", "share"], rows)

# Slice by unit
heading("2 Slice cells by unit", "-")
paragraph("Synthesis flattens the slice, and only registers, clock gates and memories keep the names of "
          "their RTL instances. Every other cell is given to the units whose registers, memories or ports "
          "its output reaches through unnamed cells. A cell that reaches several units goes to the one "
          "that also feeds it, and is otherwise shared equally between them. Cells that reach only clock, "
          "scan or reset pins form the clock, scan and reset trees. The same rule is applied to the placed "
          "and final databases, whose repair, hold and tree cells carry no RTL names. \"lane select\" is the "
          "stream selection of each lane in corr_slice, and \"corr_slice own\" its port registers and run "
          "timing.")
paragraph("The table below gives the slice by unit: the synthesized cells and their area, the flip-flops "
          "among them, and the area of each unit as placed (scan flip-flops and repair) and in the final "
          "database (clock tree, hold cells and ECO). Fill cells are left out.")
slice_totals, slice_macros = unit_table(slice_units, slice_place_units, slice_final_units, SLICE_ORDER, "SRAMs")

heading("3 Slice flip-flops by function", "-")
paragraph("The table below splits the slice's flip-flops by the function that the RTL gives them. The placed "
          "area is that of the scan flip-flops that replace them after the floorplan.")
function_table(slice_functions, slice_place_functions, SLICE_FUNCTIONS)

# Subsystem by unit
heading("4 Subsystem cells by unit", "-")
paragraph("The table below gives the subsystem's own logic by unit, attributed as in section 2. The four "
          "slices are left out. \"u_broadcast read\" holds the ring address stage and the ring read register, "
          "and each \"u_broadcast spine\" row one slice's copy of the block bus.")
top_totals, top_macros = unit_table(top_units, top_place_units, top_final_units, TOP_ORDER, "ring SRAMs")

heading("5 Subsystem flip-flops by function", "-")
paragraph("The table below splits the subsystem's own flip-flops and latches by function.")
function_table(top_functions, top_place_functions, TOP_FUNCTIONS)

# Spine
heading("6 Spine", "-")
paragraph(f"The spine lies between y {number(spine_low, 2)} and {number(spine_high, 2)} um. The ring "
          "band holds the four ring SRAMs with their halos, and the lower and upper bands lie between it "
          "and the slices' pin edges. Across, the spine is divided at the halo edges of the two SRAM pairs "
          "into a west end, the west pair, the corridor between the pairs, the east pair and an east end. "
          "The table below gives the bands with the horizontal tracks that a vertical cut through each "
          "crosses on the signal layers, raw and less the layer adjustments of the global route, and the "
          "most wires that any cut of section 6.4 finds in that band. The router's own capacity, which "
          "also takes off pins and obstructions, is not read here.")
rows = []
for index, (band, low, high) in enumerate(bands):
    raw, usable = band_tracks(low, high)
    worst = max(((sum(across[(cut, band)].values()), x) for cut, x in enumerate(cut_xs)), default=(0, 0))
    if band == "ring":
        rows.append([band, number(low, 2), number(high, 2), number(high - low, 2),
                     number((high - low) / row_height, 1), "--", "--", number(worst[0]), number(worst[1], 0), "--"])
        continue
    rows.append([band, number(low, 2), number(high, 2), number(high - low, 2), number((high - low) / row_height, 1),
                 number(raw), number(usable), number(worst[0]), number(worst[1], 0), percent(worst[0], usable)])
table(["band", "from y um", "to y um", "height um", "rows", "tracks", "usable", "most wires", "at x um",
       "of usable"], rows)
paragraph("The SRAMs block the tracks of Metal3 over the ring band, so its tracks are left out.")

heading("6.1 Utilization of the spine", "~")
paragraph("The table below gives the standard-cell area placed in each part of the spine in the final "
          "database, against the area less the ring SRAMs and their halos.")
rows = []
for band, _, _ in bands:
    for column, _, _ in columns:
        use = spine_use[(band, column)]
        rows.append([band, column, number(use["size"]), number(use["free"]), number(use["area"]),
                     percent(use["area"], use["free"]), number(use["cells"])])
    size = sum(spine_use[(band, column)]["size"] for column, _, _ in columns)
    free = sum(spine_use[(band, column)]["free"] for column, _, _ in columns)
    area = sum(spine_use[(band, column)]["area"] for column, _, _ in columns)
    cells = sum(spine_use[(band, column)]["cells"] for column, _, _ in columns)
    rows.append([band, "all", number(size), number(free), number(area), percent(area, free), number(cells)])
size = sum(use["size"] for use in spine_use.values())
free = sum(use["free"] for use in spine_use.values())
area = sum(use["area"] for use in spine_use.values())
rows.append(["spine", "all", number(size), number(free), number(area), percent(area, free),
             number(sum(use["cells"] for use in spine_use.values()))])
table(["band", "part", "area um2", "free um2", "cells um2", "utilization", "cells"], rows)

paragraph("The table below gives the cells placed outside the spine in the final database, with the three "
          "largest units of each part.")
rows = []
for name, use in outside_use.items():
    top = sorted(use["units"].items(), key=lambda item: -item[1])[:3]
    rows.append([name, number(use["cells"]), number(use["area"]),
                 ", ".join(f"{unit} {number(value)}" for unit, value in top)])
table(["part", "cells", "cells um2", "largest units, um2"], rows)

heading("6.2 Units in the spine", "~")
paragraph("The table below gives the cell area of each unit in each part of the spine, all bands together, "
          "in the final database.")
rows = []
spine_units = set()
for use in spine_use.values():
    spine_units |= set(use["units"])
for unit in ordered(spine_units, TOP_ORDER):
    values = [sum(spine_use[(band, column)]["units"].get(unit, 0.0) for band, _, _ in bands)
              for column, _, _ in columns]
    if sum(values) < 1.0:
        continue
    rows.append([unit] + [number(value) for value in values] + [number(sum(values))])
table(["unit"] + [column for column, _, _ in columns] + ["spine"], rows)

paragraph(f"The table below splits the spine at the centre of the die (x {number(die_width / 2, 2)} um) "
          "and gives the units that fill each half.")
rows = []
for unit in ordered(set(half_use["west half"]["units"]) | set(half_use["east half"]["units"]), TOP_ORDER):
    west = half_use["west half"]["units"].get(unit, 0.0)
    east = half_use["east half"]["units"].get(unit, 0.0)
    if west + east < 1.0:
        continue
    rows.append([unit, number(west), number(east)])
rows.append(["all", number(half_use["west half"]["area"]), number(half_use["east half"]["area"])])
rows.append(["utilization", percent(half_use["west half"]["area"], half_use["west half"]["free"]),
             percent(half_use["east half"]["area"], half_use["east half"]["free"])])
table(["unit", "west half um2", "east half um2"], rows)

heading("6.3 Interfaces", "~")
paragraph("Each routed signal net of the final database is given one interface: the slice pin or top pin "
          "that it touches, else the unit of its driver. The names in the tables below stand for these "
          "interfaces:")
for label, text in (("read", "ring SRAM outputs, the address stage, the ring read register and the buffers "
                             "that serve the spine registers of more than one slice"),
                    ("bus N", "block bus of slice N, from the buffers that serve its spine registers alone "
                              "to its pins"),
                    ("results", "slice result pins and the result port registers"),
                    ("path", "result path: the selection of the four slices' results, the take, packet "
                             "and AXI output registers, and the AXI pins"),
                    ("state", "state writes from the port to the slices"),
                    ("APB", "APB bridge, registers and pins"),
                    ("samples", "sample FIFO, transpose, ring writes and the sample pins"),
                    ("replay", "replay control"),
                    ("scan", "scan chains, enable tree and lockup latches"),
                    ("clock", "clock nets"), ("reset", "reset synchronizers and trees"),
                    ("other", "anything else")):
    write(f"* {label}: {text}")
write()

heading("6.4 Vertical cuts", "~")
paragraph("A vertical cut crosses the spine from its lower edge to its upper edge at one x. The table below "
          "counts the wire segments that cross each cut in each band, every 200 um and at the halo edges "
          "of the SRAM pairs. A net that crosses twice counts twice.")
rows = []
for index, x in enumerate(cut_xs):
    counts = [sum(across[(index, band)].values()) for band, _, _ in bands]
    rows.append([number(x, 2), column_of(x) or "", *[number(count) for count in counts], number(sum(counts))])
table(["x um", "part", "lower band", "ring", "upper band", "spine"], rows)

for band in ("lower band", "upper band", "ring"):
    paragraph(f"The table below splits the wires across each vertical cut of the {band} by interface.")
    rows = []
    for index, x in enumerate(cut_xs):
        counts = across[(index, band)]
        rows.append([number(x, 0)] + [str(counts.get(label, 0)) for label in CLASSES] + [str(sum(counts.values()))])
    table(["x um"] + CLASSES + ["all"], rows)

heading("6.5 Horizontal cuts", "~")
paragraph("A horizontal cut crosses the spine from its west end to its east end at one y. The cuts lie 1 um "
          "inside the spine's edges, at the halo edges of the ring band and between the two rows of ring "
          "SRAMs. The table below counts the wire segments that cross each cut in each part, with the "
          "vertical tracks of that part on the signal layers. Over the SRAMs only TopMetal1 can carry a "
          "vertical wire, so in the two pair columns these tracks hold for the bands alone, and the wires "
          "across the ring band's halo edges are mostly those that reach the SRAMs' pins.")
rows = []
for name, y in cut_ys:
    counts = [sum(upright[(name, column)].values()) for column, _, _ in columns]
    rows.append([name, number(y, 2)] + [number(count) for count in counts] + [number(sum(counts))])
tracks = []
for column, left, right in columns:
    tracks.append(sum(track_count(top_final, layer, "X", left, right) for layer in signal_layers
                      if layer_direction[layer] == "VERTICAL"))
rows.append(["tracks", ""] + [number(count) for count in tracks] + [number(sum(tracks))])
table(["cut", "y um"] + [column for column, _, _ in columns] + ["all"], rows)

paragraph("The table below gives the layers of those wires.")
vertical_layers = [layer for layer in signal_layers if layer_direction[layer] == "VERTICAL"]
rows = []
for name, _ in cut_ys:
    rows.append([name] + [number(upright_layers[name].get(layer, 0)) for layer in vertical_layers] +
                [number(sum(upright_layers[name].values()) - sum(upright_layers[name].get(layer, 0)
                                                                for layer in vertical_layers))])
table(["cut"] + vertical_layers + ["other layers"], rows)

paragraph("The table below splits the wires across the ring band's halo edges and between its two rows "
          "of SRAMs by interface and part. A wire between the rows in a pair column runs over an SRAM.")
rows = []
for name, _ in cut_ys[1:4]:
    for column, _, _ in columns:
        counts = upright[(name, column)]
        if not counts:
            continue
        rows.append([name, column] + [str(counts.get(label, 0)) for label in CLASSES] + [str(sum(counts.values()))])
table(["cut", "part"] + CLASSES + ["all"], rows)

# Slice regions
heading("7 Slice regions", "-")
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
paragraph(f"The slice's core is {number(core_x1 - core_x0, 2)} by {number(core_y1 - core_y0, 2)} um. The "
          "strips are the SRAMs with their halos across the width of their stack, the channels lie between "
          "the strips, and the register strips above code and acc_l are the regions that hold those "
          "SRAMs' registers. The lane region is the rest above the stacks and the corridor. The table "
          "below gives each region's area, its area less the SRAMs and halos, and the standard-cell area "
          "in it with its utilization, as placed and in the final database.")
rows = []
lane_parts = ("register strip above code", "register strip above acc_l", "lanes, west", "lanes, centre",
              "lanes, east")
for name, use in slice_use.items():
    box = slice_regions[name]
    placed = slice_place_use[name]["area"]
    rows.append([name, f"{number(box[2] - box[0], 2)} x {number(box[3] - box[1], 2)}", number(use["size"]),
                 number(use["free"]), number(placed), percent(placed, use["free"]), number(use["area"]),
                 percent(use["area"], use["free"])])
lane_free = sum(slice_use[name]["free"] for name in lane_parts)
lane_area = sum(slice_use[name]["area"] for name in lane_parts)
lane_placed = sum(slice_place_use[name]["area"] for name in lane_parts)
lane_size = sum(slice_use[name]["size"] for name in lane_parts)
rows.append(["lane region, all", "", number(lane_size), number(lane_free), number(lane_placed),
             percent(lane_placed, lane_free), number(lane_area), percent(lane_area, lane_free)])
all_free = sum(use["free"] for use in slice_use.values())
all_area = sum(use["area"] for use in slice_use.values())
all_placed = sum(use["area"] for use in slice_place_use.values())
rows.append(["core", "", number(core_area), number(all_free), number(all_placed), percent(all_placed, all_free),
             number(all_area), percent(all_area, all_free)])
table(["region", "size um", "area um2", "free um2", "placed um2", "placed", "final um2", "final"], rows)

paragraph("The table below gives the cell area of each unit in the lane region, the channels, the register "
          "strips and the corridor of the final slice.")
groups = {"lanes": ("lanes, west", "lanes, centre", "lanes, east"),
          "channels": ("channel above nco", "channel above acc_e", "channel above acc_p"),
          "register strips": ("register strip above code", "register strip above acc_l"),
          "corridor": ("corridor",),
          "SRAM strips": ("nco strip", "code strip", "acc_e strip", "acc_p strip", "acc_l strip")}
slice_units_placed = set()
for use in slice_use.values():
    slice_units_placed |= set(use["units"])
rows = []
for unit in ordered(slice_units_placed, SLICE_ORDER):
    values = [sum(slice_use[name]["units"].get(unit, 0.0) for name in names if name in slice_use)
              for names in groups.values()]
    if sum(values) < 1.0:
        continue
    rows.append([unit] + [number(value) for value in values])
table(["unit"] + list(groups), rows)

# Summary
heading("8 Figures for a review", "-")
slice_memory_core = sum(overlap((core_x0, core_y0, core_x1, core_y1), box) for box in memory_blocked)
slice_memory_area = sum(area_of(master) for master in slice_final.cells.values() if is_block(master))
final_cells_slice = sum(row["area"] for row in slice_final_units.values())
place_cells_slice = sum(row["area"] for row in slice_place_units.values())
top_core = (min(row[0] for row in top_final.rows), min(row[1] for row in top_final.rows),
            max(row[2] for row in top_final.rows), max(row[1] for row in top_final.rows) + row_height)
top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
final_cells_top = sum(row["area"] for unit, row in top_final_units.items() if unit != "slices")
place_cells_top = sum(row["area"] for unit, row in top_place_units.items() if unit != "slices")
ring_area = sum(area_of(master) for master in top_final.cells.values() if is_block(master) and master != "corr_slice")
ring_blocked_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in ring_blocked)
top_free = top_core_area - 4 * slice_width * slice_height - ring_blocked_area
slice_pins = defaultdict(list)
for port, (x, y) in slice_final.port_places.items():
    for prefix, label in (("blk_", "block bus"), ("st_", "state writes"), ("res_", "results")):
        if port.startswith(prefix):
            slice_pins[label].append(x)
            break
    else:
        slice_pins["clock, reset and scan"].append(x)
paragraph("The table below collects the area figures of both levels. Utilization is the standard-cell area "
          "over the core less the SRAMs, their halos and, at the subsystem, the slices.")
rows = [
    ["slice", "outline", f"{number(slice_width, 2)} x {number(slice_height, 2)} um",
     number(slice_width * slice_height)],
    ["slice", "core", f"{number(core_x1 - core_x0, 2)} x {number(core_y1 - core_y0, 2)} um", number(core_area)],
    ["slice", "five SRAMs", "", number(slice_memory_area)],
    ["slice", "SRAMs and halos in the core", f"halo {number(slice_halo, 2)} um", number(slice_memory_core)],
    ["slice", "standard cells, synthesized", "", number(slice_totals["area"])],
    ["slice", "standard cells, placed", percent(place_cells_slice, core_area - slice_memory_core),
     number(place_cells_slice)],
    ["slice", "standard cells, final", percent(final_cells_slice, core_area - slice_memory_core),
     number(final_cells_slice)],
    ["slice", "lane region", percent(lane_area, lane_free), number(lane_size)],
    ["slice", "channels", "", number(sum(slice_use[name]["size"] for name in groups["channels"]))],
    ["slice", "corridor", "", number(slice_use["corridor"]["size"])],
    ["subsystem", "outline", f"{number(die_width, 2)} x {number(die_height, 2)} um", number(die_area)],
    ["subsystem", "core", f"{number(top_core[2] - top_core[0], 2)} x {number(top_core[3] - top_core[1], 2)} um",
     number(top_core_area)],
    ["subsystem", "four slices", "", number(slices_area)],
    ["subsystem", "four ring SRAMs", "", number(ring_area)],
    ["subsystem", "ring SRAMs and halos", f"halo {number(top_halo, 2)} um", number(ring_blocked_area)],
    ["subsystem", "spine", f"{number(spine_height, 2)} um high", number(spine_area)],
    ["subsystem", "standard cells, synthesized", "", number(top_totals["area"])],
    ["subsystem", "standard cells, placed", percent(place_cells_top, top_free), number(place_cells_top)],
    ["subsystem", "standard cells, final", percent(final_cells_top, top_free), number(final_cells_top)],
]
for level, netlist in (("slice", slice_final), ("subsystem", top_final)):
    delays = [area_of(master) for master in netlist.cells.values() if master.startswith("sg13g2_dlygate")]
    rows.append([level, "hold delay cells, final", f"{len(delays):,} cells", number(sum(delays))])
rows.sort(key=lambda row: row[0] != "slice")
table(["level", "figure", "size or share", "area um2"], rows)

paragraph("The slice's signal pins lie on its north edge. The table below gives the span of each group.")
rows = []
for label, xs in slice_pins.items():
    rows.append([label, number(len(xs)), number(min(xs), 2), number(max(xs), 2), number(max(xs) - min(xs), 2)])
table(["pins", "count", "from x um", "to x um", "span um"], rows)

paragraph("The subsystem's signal pins lie on its left and bottom edges. The table below gives the span "
          "of each group.")
top_pins = defaultdict(list)
for port, (x, y) in top_final.port_places.items():
    distances = {"left": x, "bottom": y, "right": die_width - x, "top": die_height - y}
    edge = min(distances, key=distances.get)
    group = "rst_n" if port == "rst_n" else re.match(r"[a-z]+", port).group(0)
    top_pins[(edge, group)].append(y if edge == "left" else x)
rows = []
for (edge, group), places in sorted(top_pins.items()):
    rows.append([edge, group, number(len(places)), number(min(places), 2), number(max(places), 2),
                 number(max(places) - min(places), 2)])
table(["edge", "pins", "count", "from um", "to um", "span um"], rows)

with open(output, "w") as text:
    text.write("\n".join(lines).rstrip() + "\n")
print(f"area_report: wrote {output}")
