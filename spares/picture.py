#!/usr/bin/env python3
"""Picture of a spared layout with the spare-cell pool marked

  picture.py FINAL_DEF OUT_PNG TITLE LEF...
Draws the die, the blocks and every cell from the final DEF, and in green the spare and tie cells whose names
start with spare_.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from picture import components, lef_sizes  # noqa: E402


def main():
    final_def, out_png, title = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    final, die = components(final_def)

    # One layer for the die, blocks, cells and the pool each
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(title)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "block", "cell", "spare"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    spares = 0
    for name, (master, x, y, orient) in final.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes and not master.startswith(("polc_", "fakeram", "fakeregfile")):
            sys.exit(f"picture: no size for {master}")
        width, height = sizes.get(master, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if name.startswith("spare_"):
            kind = "spare"
            spares += 1
        elif master.startswith(("polc_", "fakeram", "fakeregfile")):
            kind = "block"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    if not spares:
        sys.exit(f"picture: no spare cells in {final_def}")
    print(f"picture: {len(final)} cells in {final_def}, {spares} of them spare or tie cells")

    # Draw them, the pool last and enlarged, so that each cluster shows at this scale
    grown = db.Region(top.shapes(layers["spare"])).sized(1500)
    top.shapes(layers["spare"]).clear()
    top.shapes(layers["spare"]).insert(grown)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": (0xffffff, 0x000000), "block": (0x9db4d0, 0x9db4d0), "cell": (0xb0b0b0, 0xb0b0b0),
               "spare": (0x10a030, 0x10a030)}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0"
        properties.fill_color, properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_png, 800, round(800 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"picture: wrote {out_png}")


if __name__ == "__main__":
    main()
