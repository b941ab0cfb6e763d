#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_proof_trace.py  Witness and cycle table of a proof's trace
# ----------------------------------------------------------------------------
"""Usage: unit_proof_trace.py witness MODEL.aig CEX.txt OUT.aiw
       unit_proof_trace.py table TRACE.vcd OUT.txt"""

import re
import sys


def witness(model, cex, target):
    """AIGER witness of the prover's trace, on the model as written."""
    with open(model, "rb") as handle:
        header = handle.readline().split()
    inputs, latches = int(header[2]), int(header[3])

    # The prover may have merged registers, so only the inputs are taken
    # from its trace. Every register of the model starts at 0.
    values = {}
    frames = 0
    with open(cex) as handle:
        for line in handle:
            match = re.match(r"pi(\d+)@(\d+)=([01])", line.strip())
            if match:
                index, frame, value = int(match[1]), int(match[2]), match[3]
                values[(index, frame)] = value
                frames = max(frames, frame + 1)
    if frames == 0:
        sys.exit(f"unit_proof_trace.py: no input values in {cex}")
    if max(index for index, _ in values) >= inputs:
        sys.exit(f"unit_proof_trace.py: {cex} names more inputs than {model} has")

    with open(target, "w") as handle:
        handle.write("1\nb0\n" + "0" * latches + "\n")
        for frame in range(frames):
            handle.write("".join(values.get((index, frame), "0") for index in range(inputs)) + "\n")
        handle.write(".\n")
    print(frames)


def read_vcd(path):
    names = {}
    steps = []
    current = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$var":
                names.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if current:
                    steps.append(dict(current))
            elif words[0][0] in "01xz" and len(words) == 1:
                current[words[0][1:]] = words[0][0]
            elif words[0][0] == "b":
                current[words[1]] = words[0][1:]
    steps.append(dict(current))
    return names, steps


def same(first, second):
    if first is None or second is None or set(first + second) - set("01"):
        return first == second
    return int(first, 2) == int(second, 2)


def shown(bits):
    if bits is None:
        return "-"
    if len(bits) == 1 or set(bits) - set("01"):
        return bits
    return hex(int(bits, 2))


def table(vcd, target):
    """One line for each cycle: the miter's inputs and both designs' outputs."""
    names, steps = read_vcd(vcd)
    by_name = {name: code for code, all_names in names.items() for name in all_names}
    inputs = sorted(name for name in by_name if name.startswith("u_miter.in_") and name != "u_miter.in_clk")
    outputs = sorted(name[len("u_miter.gold_"):] for name in by_name if name.startswith("u_miter.gold_"))

    # The simulator writes one time for each step of the model and one more
    # for the state after the last, which has no inputs.
    cycles = steps[:-1]

    with open(target, "w") as handle:
        handle.write(f"# Written by checks/unit_proof_trace.py from {vcd}, the prover's trace replayed\n"
                     "# in the simulator of Yosys. A step is one cycle of clk. The outputs of the reset\n"
                     "# cycles are not compared where each design powers up in a state of its own.\n")
        for number, step in enumerate(cycles):
            fields = [f"{name[len('u_miter.in_'):]}={shown(step.get(by_name[name]))}" for name in inputs]
            differ = []
            for name in outputs:
                gold = step.get(by_name[f"u_miter.gold_{name}"])
                gate = step.get(by_name.get(f"u_miter.gate_{name}"))
                if not same(gold, gate):
                    differ.append(f"{name} golden {shown(gold)} candidate {shown(gate)}")
            handle.write(f"step {number:4d}  " + " ".join(fields) + "\n")
            for line in differ:
                handle.write(f"           differs: {line}\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "witness":
        witness(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "table":
        table(*sys.argv[2:])
    else:
        sys.exit(__doc__)
