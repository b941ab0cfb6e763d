#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof_model.py  One step per clock cycle, common power-up
# ----------------------------------------------------------------------------
"""Usage: mutant_proof_model.py IN.json OUT.json TOP CLOCK_NET"""

import json
import os
import re
import sys

SIDES = ("u_miter.gold.", "u_miter.gate.")
SINKS = {"$dff", "$aldff", "$adff", "$dlatch", "$ff", "$assert", "$assume", "$check", "$cover"}


def number(value):
    return format(value, "032b")


class Module:
    def __init__(self, module):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.last = 0
        for net in self.netnames.values():
            self.last = max([self.last] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                self.last = max([self.last] + [bit for bit in bits if isinstance(bit, int)])
        self.names = {}
        for name, net in self.netnames.items():
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.names.setdefault(bit, []).append(f"{name}[{index}]")
        self.serial = 0

    def bits(self, width):
        new = list(range(self.last + 1, self.last + 1 + width))
        self.last += width
        return new

    def add(self, kind, parameters, ports, connections):
        self.serial += 1
        name = f"$mutant_proof${self.serial}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: number(value) for key, value in parameters.items()},
            "attributes": {},
            "port_directions": ports,
            "connections": connections,
        }
        return name

    def mux(self, select, when_low, when_high, output=None):
        output = output or self.bits(len(when_low))
        self.add("$mux", {"WIDTH": len(when_low)},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": when_low, "B": when_high, "S": select, "Y": output})
        return output

    def flop(self, clock, data, output=None):
        output = output or self.bits(len(data))
        self.add("$dff", {"WIDTH": len(data), "CLK_POLARITY": 1},
                 {"CLK": "input", "D": "input", "Q": "output"},
                 {"CLK": clock, "D": data, "Q": output})
        return output

    def name(self, new, old, suffix):
        """Public names for new bits, formed from the bits they stand for."""
        for new_bit, old_bit in zip(new, old):
            known = sorted(self.names.get(old_bit, []))
            if known:
                wire = f"{known[0]}{suffix}"
                self.netnames[wire] = {"hide_name": 0, "bits": [new_bit], "attributes": {}}
                self.names.setdefault(new_bit, []).append(f"{wire}[0]")


def key_of(names, shared=True, shared_names=None):
    """Name of a bit with the side taken out, the same in both designs."""
    keys = []
    for name in names:
        for prefix in SIDES:
            if name.startswith(prefix):
                bare = name[len(prefix):]
                together = shared or (shared_names is not None and shared_names.search(bare))
                keys.append(bare if together else name)
    return min(keys) if keys else None


def main():
    source, target, top, clock_net = sys.argv[1:5]
    with open(source) as handle:
        design = json.load(handle)
    module = Module(design["modules"][top])
    cells = module.cells
    clock = module.netnames[clock_net]["bits"]

    # Every bit of a mux, by its output bit
    muxes = {}
    for cell in cells.values():
        if cell["type"] == "$mux":
            connections = cell["connections"]
            for index, bit in enumerate(connections["Y"]):
                muxes[bit] = (connections["S"][0], connections["A"][index], connections["B"][index])

    def source(bits):
        """A mux from constants 0 and 1 passes its select."""
        if len(bits) != 1:
            return bits
        bit = bits[0]
        while bit in muxes and muxes[bit][1:] == ("0", "1"):
            bit = muxes[bit][0]
        return [bit]

    def resolve(bits, selects, value):
        """Bits as they are while every select in selects stands at value."""
        resolved = []
        for bit in bits:
            while bit in muxes and muxes[bit][0] in selects:
                bit = muxes[bit][2 if value else 1]
            resolved.append(bit)
        return resolved

    # A latch's input may be written as a mux on the clock, which is read
    # only while the clock is low.
    def while_low(bits):
        return resolve(bits, set(clock), 0)

    def is_clock_low_latch(cell):
        enable = cell["connections"]["EN"]
        polarity = int(cell["parameters"]["EN_POLARITY"], 2)
        return enable == clock and polarity == 0

    # ------------------------------------------------------------------------
    # Clock gates: a latch open while the clock is low, and an AND
    # ------------------------------------------------------------------------
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != "$and":
            continue
        inputs = [cell["connections"]["A"], cell["connections"]["B"]]
        if clock not in inputs:
            continue
        other = inputs[1] if inputs[0] == clock else inputs[0]
        for latch_name, latch in cells.items():
            if latch["type"] == "$dlatch" and latch["connections"]["Q"] == other and is_clock_low_latch(latch):
                gates[tuple(cell["connections"]["Y"])] = (name, latch_name, tuple(while_low(latch["connections"]["D"])))
    print(f"clock gates: {len(gates)}")

    # A latch row's input may be written as a mux on its gated clock, which
    # is read only while that clock is high.
    gated = {gate: set(clock_bits) for clock_bits, gate in gates.items()}
    for bit in muxes:
        if tuple(source([bit])) in gates:
            gated[gates[tuple(source([bit]))]].add(bit)

    # The gate's latch holds the enable from the rising edge, so a flip-flop
    # behind it loads only when the enable was high before that edge.
    opened = {}
    counts = {"gated flip-flops": 0, "latch rows": 0, "clock-low latches": 0}
    for name, cell in list(cells.items()):
        connections = cell["connections"]
        if "CLK" in connections and tuple(source(connections["CLK"])) in gates:
            enable = list(gates[tuple(source(connections["CLK"]))][2])
            connections["CLK"] = clock
            connections["D"] = module.mux(enable, connections["Q"], connections["D"])
            counts["gated flip-flops"] += 1

    # A latch behind a gate is open in the first half of each cycle that
    # follows an enable, so its value for the cycle is taken from its input.
    for name, cell in list(cells.items()):
        if cell["type"] != "$dlatch":
            continue
        connections = cell["connections"]
        gate = gates.get(tuple(source(connections["EN"])))
        if gate and int(cell["parameters"]["EN_POLARITY"], 2) == 1:
            if gate not in opened:
                opened[gate] = module.flop(clock, list(gate[2]))
                module.name(opened[gate], cells[gate[1]]["connections"]["Q"], "_open")
            hold = module.flop(clock, connections["Q"])
            module.name(hold, connections["Q"], "_hold")
            module.mux(opened[gate], hold, resolve(connections["D"], gated[gate], 1), connections["Q"])
            del cells[name]
            counts["latch rows"] += 1

    for gate in gates.values():
        cells.pop(gate[0], None)
        cells.pop(gate[1], None)

    # A latch open while the clock is low passes what it holds at the edge.
    for name, cell in list(cells.items()):
        if cell["type"] == "$dlatch" and is_clock_low_latch(cell):
            connections = cell["connections"]
            data = while_low(connections["D"])
            module.flop(clock, data, connections["Q"])
            del cells[name]
            counts["clock-low latches"] += 1

    # The clocks are no signals in this model, so no logic that reaches a
    # register or a check may read them.
    clock_like = set(clock)
    for bits in gated.values():
        clock_like.update(bits)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    drivers[bit] = name
    live = set()
    pending = [bit for cell in cells.values() if not cell["type"].startswith("$") or cell["type"] in SINKS
               for port, bits in cell["connections"].items()
               if cell["port_directions"][port] == "input" and port != "CLK" for bit in bits]
    while pending:
        bit = pending.pop()
        if bit in live or bit not in drivers:
            continue
        live.add(bit)
        cell = cells[drivers[bit]]
        if cell["type"] in SINKS:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                if clock_like.intersection(bits):
                    sys.exit(f"mutant_proof_model.py: {drivers[bit]} reads a clock as data")
                pending.extend(bits)

    left = sorted({cell["type"] for cell in cells.values() if "latch" in cell["type"]})
    if left:
        sys.exit(f"mutant_proof_model.py: cells of unknown timing: {', '.join(left)}")

    # ------------------------------------------------------------------------
    # Common power-up
    # ------------------------------------------------------------------------
    # A register of the golden and its namesake in the mutant show one value
    # in the first step, also where a reset holds it, which can only allow
    # more. What the register itself holds then is never seen, so it starts
    # at 0 in both designs and the prover can pair the two. Two different
    # designs, such as a unit and its earlier release, are two chips, so
    # PROOF_START=own gives each register of each design its own value.
    shared_start = os.environ.get("PROOF_START", "shared") != "own"
    # Memories must start with the same words in both, or fields that no
    # write has reached differ, so a register whose name PROOF_SHARED_START
    # matches keeps one start value for both designs.
    pattern = os.environ.get("PROOF_SHARED_START", "")
    shared_names = re.compile(pattern) if pattern else None
    fixed = set()
    for net in module.netnames.values():
        if "init" in net["attributes"]:
            fixed.update(bit for bit in net["bits"] if isinstance(bit, int))

    start_index = {}
    sides = {}
    flops = []
    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$aldff", "$adff"):
            continue
        keys = [key_of(module.names.get(bit, []), shared_start, shared_names) for bit in cell["connections"]["Q"]]
        if fixed.intersection(cell["connections"]["Q"]) or not any(keys):
            continue
        flops.append((cell, keys))

    first = module.bits(1)
    module.add("$initstate", {}, {"Y": "output"}, {"Y": first})
    for cell, keys in flops:
        for key, bit in zip(keys, cell["connections"]["Q"]):
            key = key or f"unnamed {bit}"
            start_index.setdefault(key, len(start_index))
            sides.setdefault(key, set()).update(prefix for prefix in SIDES
                                                for name in module.names.get(bit, []) if name.startswith(prefix))
    start = module.bits(len(start_index))
    module.add("$anyconst", {"WIDTH": len(start_index)}, {"Y": "output"}, {"Y": start})
    module.netnames["mutant_proof_start"] = {"hide_name": 0, "bits": start, "attributes": {}}

    for cell, keys in flops:
        shown = cell["connections"]["Q"]
        raw = module.bits(len(shown))
        cell["connections"]["Q"] = raw
        values = [start[start_index[key or f"unnamed {bit}"]] for key, bit in zip(keys, shown)]
        module.mux(first, raw, values, shown)

    shared = sum(1 for seen in sides.values() if len(seen) == 2)
    for key, seen in sorted(sides.items()):
        if len(seen) != 2 and shared_start:
            print(f"start value of one design only: {key}")
    print(", ".join(f"{count} {what}" for what, count in counts.items())
          + f"; start values: {len(start_index)}, {shared} shared by both designs")

    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
