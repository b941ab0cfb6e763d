# ----------------------------------------------------------------------------
# gds_merge.py  Layout GDS from the final DEF and the kit's GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

lef_files = sys.argv[1].split()
tech_file, *gds_files = sys.argv[2].split()
def_file, gds_file = sys.argv[3], sys.argv[4]

# Cells of the memories' bit kit that are empty in their own GDS
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_.*")

# ----------------------------------------------------------------------------
# DEF with its LEF files
# ----------------------------------------------------------------------------
# The technology's LEF paths would count from the DEF's folder, where no LEF
# lies, and the signal vias would then be lost with a warning only. Every
# path is given absolute instead.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name
print(f"merge: {design} read from {def_file}, {len(lef_files)} LEF files")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------
# The DEF reader names the LEF's vias VIA_*, which stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"merge: read {path}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.name != design and not allowed_empty.fullmatch(cell.name)]
for name in empty:
    print(f"merge: cell {name} has no layout")

# The kit's map writes every pin on its drawing datatype as well as on the
# pin datatype (2), so the rule deck sees the metal under it unchanged.
merged.write(gds_file)
print(f"merge: wrote {gds_file}, {len(empty)} cells without layout")
sys.exit(1 if empty else 0)
