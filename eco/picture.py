#!/usr/bin/env python3
"""Picture of an ECO'd top with the ECO's cells marked

  picture.py FINAL_DEF START_DEF OUT_PNG LEF...
Draws the die, the blocks and every cell from the final DEF, and in red the cells that the start DEF lacks.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    found = {}
    die = None
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                if "(" in words:
                    at = words.index("(")
                    found[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
    return found, die


def main():
    final_def, start_def, out_png = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    final, die = components(final_def)
    start, _ = components(start_def)
    print(f"picture: {len(final)} cells in {final_def}, {len(start)} in {start_def}")

    # One layer for the die, blocks, cells and the ECO's cells each
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("polc_top")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "block", "cell", "eco"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    added = 0
    for name, (master, x, y, orient) in final.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if name not in start:
            kind = "eco"
            added += 1
        elif master.startswith(("polc_", "fakeram", "fakeregfile")):
            kind = "block"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    print(f"picture: {added} cells that the start lacks")

    # Draw them, the ECO's cells last and enlarged, so that each shows at this scale
    grown = db.Region(top.shapes(layers["eco"])).sized(1500)
    top.shapes(layers["eco"]).clear()
    top.shapes(layers["eco"]).insert(grown)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": (0xffffff, 0x000000), "block": (0x9db4d0, 0x9db4d0), "cell": (0xb0b0b0, 0xb0b0b0),
               "eco": (0xd01010, 0xd01010)}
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
