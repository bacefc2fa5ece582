#!/usr/bin/env python3
"""Picture of a patched top around the saturating counter

  picture.py FINAL_DEF CHANGED_NETS PATCH OUT_PNG TITLE LEF...
Draws the cells near the patch in grey, the pool's remaining spares in green, the spares that the patch takes in
red, the counter's registers in orange and the changed nets' wiring in blue.
"""

import importlib.util
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# The release 1.1 picture's DEF and LEF readers, and the wiring reader of the ECO
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_picture", os.path.join(here, "..", "picture.py"))
eco_picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_picture)
components, lef_sizes = eco_picture.components, eco_picture.lef_sizes
sys.path.insert(0, here)
from wires import nets_section, routing  # noqa: E402

MARGIN = 8000
WIRE_WIDTH = 70
GROWTH = 600


def main():
    final_def, changed_list, patch, out_png, title = sys.argv[1:6]
    sizes = lef_sizes(sys.argv[6:])
    cells, die = components(final_def)
    changed = open(changed_list).read().split()
    taken = {f"spare_{words[1]}_{words[2]}" for words in (line.split() for line in open(patch)) if words[:1] == ["spare"]}
    _, nets, _ = nets_section(final_def)

    # One layer for the cells, the pool, the taken spares, the registers and the wires each
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(title)
    names = ["cell", "pool", "wire", "register", "taken"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}

    # Wires of the changed nets, which also bound the picture
    wires = db.Region()
    for name in changed:
        for _, items in routing(nets[name]):
            points = [(item[1], item[2]) for item in items if item[0] == "point"]
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires.insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], WIRE_WIDTH).polygon())
            for x, y in points:
                wires.insert(db.Box(x - WIRE_WIDTH, y - WIRE_WIDTH, x + WIRE_WIDTH, y + WIRE_WIDTH))
    if wires.is_empty():
        sys.exit(f"picture: no wiring of the changed nets in {final_def}")
    window = wires.bbox().enlarged(MARGIN, MARGIN)

    counts = dict.fromkeys(names, 0)
    for name, (master, x, y, orient) in cells.items():
        if master.startswith(("FILLER", "TAPCELL")) or not window.contains(db.Point(x, y)):
            continue
        width, height = sizes.get(master, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if name in taken:
            kind = "taken"
        elif name.startswith("spare_"):
            kind = "pool"
        elif re.search(r"commands_saturated", name):
            kind = "register"
        else:
            kind = "cell"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)
    top.shapes(layers["wire"]).insert(wires)

    # Enlarge the taken spares and the registers, so that they show at this scale
    for kind in ("taken", "register"):
        grown = db.Region(top.shapes(layers[kind])).sized(GROWTH)
        top.shapes(layers[kind]).clear()
        top.shapes(layers[kind]).insert(grown)
    if counts["taken"] != len(taken):
        sys.exit(f"picture: {counts['taken']} of the {len(taken)} taken spares lie in the window")
    print(f"picture: {counts['cell']} cells, {counts['pool']} spares of the pool, {counts['taken']} taken spares and "
          f"{counts['register']} registers in {window.width() / 1000:.0f} x {window.height() / 1000:.0f} um")

    # Draw the marked cells over the wires, and the wires over the other cells
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"cell": 0xc8c8c8, "pool": 0x10a030, "taken": 0xd02020, "register": 0xf09000, "wire": 0x2050d0}
    for index, name in enumerate(names, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
    view.save_image(out_png, 800, round(800 * window.height() / window.width()))
    print(f"picture: wrote {out_png}")


if __name__ == "__main__":
    main()
