#!/usr/bin/env python3
# Synthetic spare-cell pool for the check tests

import argparse
import re
import sys

# Masters and pins of each kind (inputs, outputs)
KINDS = {
    "inv": ("INVx1_ASAP7_75t_R", ["A"], ["Y"]),
    "inv_strong": ("INVx4_ASAP7_75t_R", ["A"], ["Y"]),
    "buf": ("BUFx2_ASAP7_75t_R", ["A"], ["Y"]),
    "buf_strong": ("BUFx6f_ASAP7_75t_R", ["A"], ["Y"]),
    "nand2": ("NAND2xp5_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "nor2": ("NOR2xp33_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "ao21": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"], ["Y"]),
    "ao22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], ["Y"]),
    "oa21": ("OA21x2_ASAP7_75t_R", ["A1", "A2", "B"], ["Y"]),
    "oa22": ("OA22x2_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], ["Y"]),
    "xor2": ("XOR2xp5_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "sdff": ("SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], ["QN"]),
    "dff": ("DFFHQNx1_ASAP7_75t_R", ["CLK", "D"], ["QN"]),
    "fa": ("FAx1_ASAP7_75t_R", ["A", "B", "CI"], ["CON", "SN"]),
    "maj": ("MAJx2_ASAP7_75t_R", ["A", "B", "C"], ["Y"]),
}
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
GENERAL = ["inv", "inv_strong", "buf", "buf_strong", "nand2", "nor2", "ao21", "ao22", "oa21", "oa22", "xor2", "sdff"]
ARITHMETIC = ["fa", "maj"]
LEFT_OUT = re.compile(r"(TAPCELL|FILLER|DECAP|TIE|fake|polc_partition)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.MULTILINE)


# Put clusters at the cell centres of tiles, the fullest tile first and then the tile farthest from those taken
def tile_centres(points, columns, rows, clusters, die):
    width, height = die
    tiles = {}
    for x, y in points:
        key = (min(int(x * columns / width), columns - 1), min(int(y * rows / height), rows - 1))
        tiles.setdefault(key, []).append((x, y))
    centres = {key: (sum(x for x, _ in members) // len(members), sum(y for _, y in members) // len(members))
               for key, members in tiles.items()}
    taken = [min(tiles, key=lambda key: (-len(tiles[key]), key))]
    while len(taken) < min(clusters, len(tiles)):
        def gap(key):
            return min((centres[key][0] - centres[other][0]) ** 2 + (centres[key][1] - centres[other][1]) ** 2
                       for other in taken)
        taken.append(max(sorted(tiles), key=gap))
    return [centres[key] for key in sorted(taken)]


# Lay out the clusters and connect each spare's inputs to its cluster's tie nets
def build_pool(text, arguments):
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = (int(die.group(3)), int(die.group(4)))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    logic = []
    adders = []
    for name, master, x, y in COMPONENT.findall(components):
        if LEFT_OUT.match(master):
            continue
        logic.append((int(x), int(y)))
        if re.match(r"(FAx|MAJx)", master):
            adders.append((int(x), int(y)))

    general_kinds = GENERAL + (["dff"] if arguments.top else [])
    general_kinds = [kind for kind in general_kinds if kind not in arguments.leave_out]
    arithmetic_kinds = [kind for kind in ARITHMETIC if kind not in arguments.leave_out]
    pitch, row = 1512, 270
    cells = []
    general_centres = tile_centres(logic, *arguments.general_grid, arguments.general_clusters, die)
    arithmetic_centres = tile_centres(adders, *arguments.arithmetic_grid, arguments.arithmetic_clusters, die)
    for prefix, kinds, centres, ties in (("g", general_kinds, general_centres, 2),
                                         ("a", arithmetic_kinds, arithmetic_centres, 1)):
        for number, (x, y) in enumerate(centres):
            cluster = f"spare_{prefix}{number:02d}"
            for tie in range(ties):
                cells.append((f"{cluster}_tie{tie}", TIE_MASTER, x - pitch, y + row * tie, {"L": f"{cluster}_lo{tie}"}))
            for index, kind in enumerate(kinds):
                master, inputs, _ = KINDS[kind]
                net = f"{cluster}_lo{index * ties // len(kinds)}"
                cells.append((f"{cluster}_{kind}", master, x + pitch * (index % 4), y + row * (index // 4),
                              {pin: net for pin in inputs}))
    return cells


def apply_changes(cells, arguments):
    changed = []
    for name, master, x, y, pins in cells:
        for spare, new_x, new_y in arguments.move:
            if name == spare:
                x, y = int(float(new_x) * 1000), int(float(new_y) * 1000)
        for spare, new_master in arguments.cell:
            if name == spare:
                master = new_master
        for spare, pin, net in arguments.tie:
            if name == spare:
                pins = dict(pins, **{pin: net})
        changed.append((name, master, x, y, pins))
    return changed


def write_def(text, cells, path):
    count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.MULTILINE).group(1))
    lines = "".join(f"    - {name} {master} + SOURCE DIST + PLACED ( {x} {y} ) N ;\n"
                    for name, master, x, y, _ in cells)
    text = re.sub(r"^COMPONENTS\s+\d+", f"COMPONENTS {count + len(cells)}", text, count=1, flags=re.MULTILINE)
    text = text.replace("END COMPONENTS", lines + "END COMPONENTS", 1)

    nets = {}
    for name, _, _, _, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
    count = int(re.search(r"^NETS\s+(\d+)", text, re.MULTILINE).group(1))
    lines = "".join(f"    - {net} {' '.join(connections)} + USE SIGNAL ;\n" for net, connections in nets.items())
    text = re.sub(r"^NETS\s+\d+", f"NETS {count + len(nets)}", text, count=1, flags=re.MULTILINE)
    text = text.replace("\nEND NETS", "\n" + lines.rstrip("\n") + "\nEND NETS", 1)
    open(path, "w").write(text)


def write_verilog(text, cells, module, path):
    nets = sorted({net for *_, pins in cells for net in pins.values()})
    lines = [f" wire {net};" for net in nets]
    for name, master, _, _, pins in cells:
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {name} ({connections});")
    header = text.index(f"module {module} ")
    end = text.index("endmodule", header)
    open(path, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Add a synthetic spare-cell pool to a copy of a final DEF and netlist")
    parser.add_argument("def_in")
    parser.add_argument("verilog_in")
    parser.add_argument("def_out", help="the DEF copy, or - for none")
    parser.add_argument("verilog_out")
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", action="store_true", help="add the dff kind of the top's clusters")
    parser.add_argument("--general-grid", type=int, nargs=2, default=(6, 6), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--arithmetic-grid", type=int, nargs=2, default=(4, 4), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--general-clusters", type=int, default=32)
    parser.add_argument("--arithmetic-clusters", type=int, default=16)
    parser.add_argument("--leave-out", action="append", default=[], metavar="KIND")
    parser.add_argument("--move", action="append", nargs=3, default=[], metavar=("SPARE", "X_UM", "Y_UM"))
    parser.add_argument("--cell", action="append", nargs=2, default=[], metavar=("SPARE", "MASTER"))
    parser.add_argument("--tie", action="append", nargs=3, default=[], metavar=("SPARE", "PIN", "NET"))
    arguments = parser.parse_args()

    text = open(arguments.def_in).read()
    cells = apply_changes(build_pool(text, arguments), arguments)
    if arguments.def_out != "-":
        write_def(text, cells, arguments.def_out)
    write_verilog(open(arguments.verilog_in).read(), cells, arguments.module, arguments.verilog_out)
    general = sum(1 for name, *_ in cells if name.startswith("spare_g") and "_tie" not in name)
    arithmetic = sum(1 for name, *_ in cells if name.startswith("spare_a") and "_tie" not in name)
    copies = arguments.verilog_out if arguments.def_out == "-" else f"{arguments.def_out} and {arguments.verilog_out}"
    print(f"add_spares: {copies} with {general} general spares, "
          f"{arithmetic} arithmetic spares and {len(cells) - general - arithmetic} tie cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
