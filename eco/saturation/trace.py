"""Saturating field 14: compare the counter's worst setup path, and every net's capacitance, before and after the patch.

Usage: trace.py RELEASED_TRACE PATCHED_TRACE RELEASED_SPEF PATCHED_SPEF CHANGED_NETS

The traces are trace.tcl's outputs on release 1.2's top and on the patched top. The script prints the slack, the
clock side, each stage's cell and wire delay and effective load in both, and for every held net of the path the
coupling capacitance that the patched SPEF gives it to the changed nets. It then counts the held nets whose total
capacitance differs between the two SPEF files, split by whether the patched SPEF couples them to a changed net.
It stops with an error on a trace line or SPEF section that it does not read.
"""
import re
import sys


def read_trace(path):
    figures, stages = {}, []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("slack", "launch_clock", "capture_clock", "crpr", "setup") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] == "cell" and len(fields) == 8:
                stages.append(("cell", fields[1], fields[2], float(fields[3]), float(fields[5]), fields[7]))
            elif fields[0] == "wire" and len(fields) == 4:
                stages.append(("wire", fields[1], fields[2], float(fields[3]), None, None))
            else:
                sys.exit(f"trace: unread line in {path}: {line.rstrip()}")
    missing = {"slack", "launch_clock", "capture_clock", "crpr", "setup"} - set(figures)
    if missing or not stages:
        sys.exit(f"trace: {path} lacks {sorted(missing) or 'stages'}")
    return figures, stages


def read_spef(path):
    """Each net's total capacitance in fF and its coupling capacitance to each other net."""
    names, nets = {}, {}
    scale = None
    net, section, in_map = None, None, False
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"total": float(fields[2]) * scale, "coupling": {}}
                nets[names.get(fields[1], fields[1])] = net
                section = None
            elif net is None:
                continue
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line[1:4]
            elif line.startswith("*END"):
                net = None
            elif section == "CAP":
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(":")[0]
                    other = names.get(other, other)
                    net["coupling"][other] = net["coupling"].get(other, 0.0) + float(fields[3]) * scale
                elif len(fields) != 3:
                    sys.exit(f"trace: unread capacitance line in {path}: {line.rstrip()}")
    if scale is None or not nets:
        sys.exit(f"trace: {path} has no capacitance unit or no nets")
    return nets


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    released, released_stages = read_trace(sys.argv[1])
    patched, patched_stages = read_trace(sys.argv[2])
    released_nets = read_spef(sys.argv[3])
    patched_nets = read_spef(sys.argv[4])
    with open(sys.argv[5]) as channel:
        changed = set(channel.read().split())
    if [s[:3] for s in released_stages] != [s[:3] for s in patched_stages]:
        sys.exit("trace: the worst path is not the same path in both databases")

    print(f"slack {released['slack']:+.2f} -> {patched['slack']:+.2f} ps ({patched['slack'] - released['slack']:+.2f})")
    launch = patched["launch_clock"] - released["launch_clock"]
    capture = patched["capture_clock"] - released["capture_clock"]
    crpr = patched["crpr"] - released["crpr"]
    setup = patched["setup"] - released["setup"]
    print(f"launching clock {launch:+.2f} ps, capturing clock {capture:+.2f} ps, reconvergence credit {crpr:+.2f} ps, "
          f"setup figure {setup:+.2f} ps: clock side {capture + crpr - launch + setup:+.2f} ps of slack")
    cells = wires = 0.0
    print("stage                                              delay released -> patched    effective load (fF)    "
          "coupling to changed nets (fF)")
    for old, new in zip(released_stages, patched_stages):
        kind, start, end, delay, ceff, net = old
        change = new[3] - delay
        if kind == "cell":
            cells += change
            coupling = patched_nets.get(net, {"coupling": {}})["coupling"]
            toward = {other: value for other, value in coupling.items() if other in changed}
            listed = ", ".join(f"{other} {value:.3f}" for other, value in sorted(toward.items())) or "none"
            print(f"  {start} -> {end}: {delay:.2f} -> {new[3]:.2f} ({change:+.2f}), "
                  f"{ceff:.4f} -> {new[4]:.4f} ({new[4] - ceff:+.4f}), {listed}")
        else:
            wires += change
    print(f"cells {cells:+.2f} ps, wires {wires:+.2f} ps, data path {cells + wires:+.2f} ps")

    near = {name for name, net in patched_nets.items() if name not in changed and changed & set(net["coupling"])}
    for label, group in (("coupled to a changed net", near),
                         ("not coupled to a changed net", set(released_nets) - near - changed)):
        moves = sorted(((patched_nets[name]["total"] - released_nets[name]["total"], name)
                        for name in group if name in patched_nets), key=lambda item: -abs(item[0]))
        moved = [item for item in moves if abs(item[0]) >= 0.0005]
        largest = ", ".join(f"{name} {value:+.3f}" for value, name in moved[:4])
        print(f"held nets {label}: {len(moves)}, {len(moved)} of them with another total capacitance "
              f"(at least 0.0005 fF); largest {largest or 'none'}")


if __name__ == "__main__":
    main()
