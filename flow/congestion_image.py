# ----------------------------------------------------------------------------
# congestion_image.py  Global-route congestion drawn over the layout
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    lefs = sys.argv[1].split()
    def_file, report, picture = sys.argv[2:5]

    # Layout with macros and cells as outlines
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Congestion boxes, in three bands of overflow
    bands = [(1, 3, 0xffe000), (4, 9, 0xff8000), (10, 10**6, 0xff0000)]
    layers = [layout.layer(1000 + index, 0) for index in range(len(bands))]
    scale = 1.0 / layout.dbu
    overflow = 0
    box = None
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as text:
        for line in text:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = pattern.search(line)
            if found and overflow > 0:
                x0, y0, x1, y1 = (round(float(value) * scale) for value in found.groups())
                for index, (low, high, _) in enumerate(bands):
                    if low <= overflow <= high:
                        top.shapes(layers[index]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    view.add_missing_layers()
    for node in view.each_layer():
        node.visible = node.source_layer < 1000
        node.fill_color = 0x303030
        node.frame_color = 0x606060
    for index, (_, _, color) in enumerate(bands):
        node = lay.LayerProperties()
        node.source = f"{1000 + index}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    # An optional window in um, such as the memory basin
    if len(sys.argv) > 5:
        x0, y0, x1, y1 = (float(value) for value in sys.argv[5].split())
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    view.save_image(picture, 1600, 900)

main()
