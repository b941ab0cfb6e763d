#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_models.py  Zero-delay Verilog cell models from Liberty
# ----------------------------------------------------------------------------

import re
import sys

# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w\.\[\]]*|[-+]?\d[\w\.\-+]*|\\\n|[{}();:,]|\S')


def read_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for line in re.split(r"[;\n]", text):
        line = line.strip()
        while line:
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{(.*)", line)
            attr = re.match(r"(\w+)\s*:\s*(.*)", line)
            if group:
                node = {"type": group.group(1), "name": group.group(2).strip().strip('"'),
                        "attrs": {}, "groups": []}
                stack[-1]["groups"].append(node)
                stack.append(node)
                line = group.group(3).strip()
            elif line.startswith("}"):
                stack.pop()
                line = line[1:].strip()
            elif attr:
                value = attr.group(2).strip()
                if "}" in value and not value.startswith('"'):
                    value, _, line = value.partition("}")
                    line = "}" + line
                else:
                    line = ""
                stack[-1]["attrs"][attr.group(1)] = value.strip().strip('"')
            else:
                line = ""
    return root


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.or_terms()
        if self.peek() is not None:
            raise ValueError("trailing %s" % self.peek())
        return result

    def or_terms(self):
        terms = [self.and_terms()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.and_terms())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def and_terms(self):
        terms = [self.xor_terms()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.xor_terms())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def xor_terms(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.or_terms()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return "(" + result + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected %s" % token)
        return token


def verilog(text):
    return Expression(text).parse()


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def cell_model(cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    storage = [group for group in cell["groups"] if group["type"] in ("ff", "latch")]
    if "statetable" in [group["type"] for group in cell["groups"]]:
        return None

    lines = ["module %s (%s);" % (cell["name"], ", ".join([pin["name"] for pin in outputs] + inputs))]
    for name in inputs:
        lines.append("    input %s;" % name)
    for pin in outputs:
        lines.append("    output %s;" % pin["name"])

    # Flops update with nonblocking assignments and latches with blocking
    # ones, so that a clock reaching flops some delta cycles apart, as behind
    # a clock gate, never shifts a bit twice.
    for group in storage:
        state, state_n = [name.strip() for name in group["name"].split(",")]
        attrs = group["attrs"]
        lines.append("    reg %s;" % state)
        lines.append("    wire %s = ~%s;" % (state_n, state))
        clear = verilog(attrs["clear"]) if "clear" in attrs else "1'b0"
        preset = verilog(attrs["preset"]) if "preset" in attrs else "1'b0"
        lines.append("    wire %s_clear = %s;" % (state, clear))
        lines.append("    wire %s_preset = %s;" % (state, preset))
        if group["type"] == "ff":
            lines.append("    wire %s_clock = %s;" % (state, verilog(attrs["clocked_on"])))
            lines.append("    always @(posedge %s_clock or posedge %s_clear or posedge %s_preset)"
                         % (state, state, state))
            lines.append("        if (%s_clear) %s <= 1'b0;" % (state, state))
            lines.append("        else if (%s_preset) %s <= 1'b1;" % (state, state))
            lines.append("        else %s <= %s;" % (state, verilog(attrs["next_state"])))
        else:
            lines.append("    always @*")
            lines.append("        if (%s_clear) %s = 1'b0;" % (state, state))
            lines.append("        else if (%s_preset) %s = 1'b1;" % (state, state))
            lines.append("        else if (%s) %s = %s;" % (verilog(attrs["enable"]), state,
                                                           verilog(attrs["data_in"])))

    for pin in outputs:
        function = pin["attrs"].get("function")
        if function is None:
            continue
        value = verilog(function)
        if "three_state" in pin["attrs"]:
            value = "(%s) ? 1'bz : %s" % (verilog(pin["attrs"]["three_state"]), value)
        lines.append("    assign %s = %s;" % (pin["name"], value))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_models.py LIBERTY OUTPUT")
    with open(sys.argv[1]) as source:
        library = read_groups(source.read())
    cells = [group for top in library["groups"] for group in top["groups"] if group["type"] == "cell"]
    models = []
    skipped = []
    for cell in cells:
        model = cell_model(cell)
        if model is None:
            skipped.append(cell["name"])
        else:
            models.append(model)
    with open(sys.argv[2], "w") as output:
        output.write("// Generated by checks/liberty_models.py from %s\n" % sys.argv[1])
        output.write("`timescale 1ns/1ps\n\n")
        output.write("\n\n".join(models) + "\n")
    print("liberty_models: %d cells written, %d left to hand-written models (%s)"
          % (len(models), len(skipped), " ".join(skipped)))


if __name__ == "__main__":
    main()
