#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_cases.py  Small GDS cases for the strict antenna check
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

CELL_LIBRARY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

METAL1   = (8, 0)
VIA1     = (19, 0)
METAL2   = (10, 0)
VIA2     = (29, 0)
METAL3   = (30, 0)
GATPOLY  = (5, 0)
ACTIV    = (1, 0)

VIA_SIZE   = 190
WIRE_WIDTH = 200
ROW_PITCH  = 20000


class Case:
    def __init__(self, name, kit):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.cells = {}
        for cell_name in ("sg13g2_inv_1", "sg13g2_antennanp"):
            cell = self.layout.create_cell(cell_name)
            cell.copy_tree(kit.cell(cell_name))
            self.cells[cell_name] = cell
        self.rows = 0
        self.nets = {}
        self.blocks = {}

    def layer(self, spec):
        return self.layout.layer(*spec)

    def box(self, spec, left, bottom, right, top):
        self.top.shapes(self.layer(spec)).insert(db.Box(left, bottom, right, top))

    # Instance names go in GDS property 1, as the flow's DEF reader writes them
    def place(self, cell_name, instance_name, x, y):
        names = self.layout.properties_id([[1, instance_name]])
        self.top.insert(db.CellInstArray(self.cells[cell_name].cell_index(), db.Trans(x, y)), names)

    def via1_on_pin(self, cell_name, x, y):
        pin = pin_box(self.layout, self.cells[cell_name], "A").moved(x, y)
        center = pin.center()
        half = VIA_SIZE // 2
        self.box(VIA1, center.x - half, center.y - half, center.x + half, center.y + half)
        return center

    def m2_wire(self, start, length):
        half = WIRE_WIDTH // 2
        self.box(METAL2, start.x - half, start.y - half, start.x + length, start.y + half)

    def via2(self, x, y):
        half = VIA_SIZE // 2
        self.box(METAL2, x - half - 50, y - half - 50, x + half + 50, y + half + 50)
        self.box(VIA2, x - half, y - half, x + half, y + half)

    def next_row(self):
        y = self.rows * ROW_PITCH
        self.rows += 1
        return y

    # ------------------------------------------------------------------------
    # Gate nets
    # ------------------------------------------------------------------------
    def gate_wire(self, name, length):
        row = self.next_row()
        self.place("sg13g2_inv_1", f"u_{name}_gate", 0, row)
        start = self.via1_on_pin("sg13g2_inv_1", 0, row)
        self.m2_wire(start, length)
        self.nets[name] = [(f"u_{name}_gate", "A")]
        return start, row

    def gate_wire_with_diode(self, name, length):
        start, row = self.gate_wire(name, length)
        diode_x = 3000
        self.place("sg13g2_antennanp", f"u_{name}_diode", diode_x, row)
        self.nets[name].append((f"u_{name}_diode", "A"))
        diode_pin = self.via1_on_pin("sg13g2_antennanp", diode_x, row)
        half = WIRE_WIDTH // 2
        self.box(METAL2, diode_pin.x - half, start.y - half, diode_pin.x + half, diode_pin.y + half)

    # The diode is joined by a Metal3 strap alone, so the gate sees the whole
    # Metal2 wire unprotected while Metal2 is etched.
    def gate_wire_with_late_diode(self, name, length):
        start, row = self.gate_wire(name, length)
        diode_x = length + 5000
        self.place("sg13g2_antennanp", f"u_{name}_diode", diode_x, row)
        self.nets[name].append((f"u_{name}_diode", "A"))
        diode_pin = self.via1_on_pin("sg13g2_antennanp", diode_x, row)
        self.via2(diode_pin.x, diode_pin.y)
        wire_end = start.x + length - WIRE_WIDTH
        self.via2(wire_end, start.y)
        self.box(METAL3, wire_end - 200, min(start.y, diode_pin.y) - 200,
                 diode_pin.x + 200, max(start.y, diode_pin.y) + 200)

    # The gate sits in a block of its own, as a slice input does at the top,
    # and the long wire is drawn in the top cell alone.
    def gate_in_block(self, name, length):
        block = self.layout.create_cell(f"{self.top.name}_block")
        names = self.layout.properties_id([[1, "u_gate"]])
        block.insert(db.CellInstArray(self.cells["sg13g2_inv_1"].cell_index(), db.Trans()), names)
        pin = pin_box(self.layout, self.cells["sg13g2_inv_1"], "A").center()
        half = VIA_SIZE // 2
        block.shapes(self.layer(VIA1)).insert(db.Box(pin.x - half, pin.y - half, pin.x + half, pin.y + half))
        stub = 2000
        block.shapes(self.layer(METAL2)).insert(
            db.Box(pin.x - WIRE_WIDTH // 2, pin.y - WIRE_WIDTH // 2, pin.x + stub, pin.y + WIRE_WIDTH // 2))
        self.blocks[block.name] = {"in": [("u_gate", "A"), ("PIN", "in")]}

        row = self.next_row()
        names = self.layout.properties_id([[1, "u_block"]])
        self.top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, row)), names)
        self.m2_wire(db.Point(pin.x + stub, pin.y + row), length)
        self.nets[name] = [("u_block", "in")]

    def gate_area_um2(self):
        gates = (region(self.cells["sg13g2_inv_1"], self.layout, GATPOLY)
                 & region(self.cells["sg13g2_inv_1"], self.layout, ACTIV))
        return gates.area() * self.layout.dbu ** 2

    def pin_area_um2(self):
        pin = pin_box(self.layout, self.cells["sg13g2_inv_1"], "A")
        return pin.area() * self.layout.dbu ** 2

    def write(self, output):
        self.layout.write(os.path.join(output, f"{self.top.name}.gds"))
        write_def(os.path.join(output, f"{self.top.name}.def"), self.top.name, self.nets)
        for block, nets in self.blocks.items():
            write_def(os.path.join(output, f"{block}.def"), block, nets)


# The DEF holds only the nets, which name the gates in the report
def write_def(path, design, nets):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        joined = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {net} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as def_file:
        def_file.write("\n".join(lines) + "\n")


def region(cell, layout, spec):
    return db.Region(cell.begin_shapes_rec(layout.layer(*spec)))


def pin_box(layout, cell, pin_name):
    labels = db.Texts(cell.begin_shapes_rec(layout.layer(8, 25)))
    for shape in cell.shapes(layout.layer(8, 2)).each():
        box = shape.bbox()
        for text in labels.each():
            if text.string == pin_name and box.contains(text.position()):
                return box
    raise SystemExit(f"antenna_cases: no pin {pin_name} in {cell.name}")


# Metal2 length in database units for a given cumulative ratio
def wire_length(case, ratio):
    metal_um2 = ratio * case.gate_area_um2() - case.pin_area_um2()
    return int(metal_um2 / (WIRE_WIDTH * case.layout.dbu) / case.layout.dbu) - WIRE_WIDTH // 2


def main(arguments):
    if len(arguments) != 1:
        print("usage: antenna_cases.py OUTPUT_DIR")
        return 1
    output = arguments[0]
    os.makedirs(output, exist_ok=True)

    kit = db.Layout()
    kit.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), CELL_LIBRARY))

    # Breaks the rule four ways
    bad = Case("antenna_bad", kit)
    bad.gate_wire("long_wire", wire_length(bad, 800))
    bad.gate_wire_with_late_diode("late_diode", wire_length(bad, 600))
    bad.gate_wire("near_limit", wire_length(bad, 210))
    bad.gate_in_block("block_wire", wire_length(bad, 500))
    bad.write(output)

    # Keeps to the rule
    clean = Case("antenna_clean", kit)
    clean.gate_wire("short_wire", wire_length(clean, 60))
    clean.gate_wire_with_diode("diode_wire", wire_length(clean, 800))
    clean.write(output)

    # A report cut off part way, as a stopped run leaves it
    with open(os.path.join(output, "antenna_unreadable.lyrdb"), "w") as report_file:
        report_file.write('<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n'
                          ' <top-cell>antenna_clean</top-cell>\n <categories>\n  <category>\n')

    print(f"antenna cases: gate {bad.gate_area_um2():.4f} um2, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
