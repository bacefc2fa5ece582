#!/usr/bin/env python3
"""ECO edits for the STATUS fields 14 and 15

Writes the netlist edits that bring a released top layout to the patched RTL, as Tcl for the ECO step:
  eco_edits.py PATCHED_NETLIST RELEASED_NETLIST LAYOUT_NETLIST LAYOUT_DEF OUT_TCL OUT_SUMMARY LEF...
"""

import math
import re
import sys
from collections import defaultdict

PREFIX = "eco1_"
FLOP = re.compile(r"^(DFF|SDF)")


def parse_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def parse_netlist(path):
    """Instances as name -> (master, {pin: [nets]}), and the module's ports"""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    ports = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)
        if head[0] in ("input", "output", "inout", "wire"):
            if head[0] != "wire":
                names = head[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(names.strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_edits: can't read statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+)|(?:[^()\s]*))\s*\)", connections):
            if net.startswith("{"):
                nets = [n.strip() for n in net.strip("{}").split(",")]
            else:
                nets = [net] if net else []
            pins[pin] = [n[1:] if n.startswith("\\") else n for n in nets]
        instances[name] = (master, pins)
    return instances, ports


def parse_def_places(path):
    places = {}
    in_components = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("- "):
                words = line.split()
                if "FILLER" in words[2]:
                    continue
                if "(" in words:
                    at = words.index("(")
                    name = words[1].replace("\\[", "[").replace("\\]", "]")
                    places[name] = (int(words[at + 1]), int(words[at + 2]))
    return places


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(name):
    return "{" + def_name(name) + "}"


def nets_of(instances, outputs):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin, index)
                else:
                    loads[net].append((name, pin, index))
    return drivers, loads


def main():
    patched_path, released_path, layout_path, def_path, out_tcl, out_summary = sys.argv[1:7]
    outputs = parse_lef_outputs(sys.argv[7:])

    patched, patched_ports = parse_netlist(patched_path)
    released, _ = parse_netlist(released_path)
    layout, layout_ports = parse_netlist(layout_path)
    # Without a layout, as for the synthesized netlist, every cell stands at the origin
    places = parse_def_places(def_path) if def_path != "-" else defaultdict(lambda: (0, 0))
    print(f"eco_edits: {len(patched)} patched cells, {len(released)} released, {len(layout)} in the layout")

    patched_drivers, patched_loads = nets_of(patched, outputs)
    layout_drivers, layout_loads = nets_of(layout, outputs)

    # New registers: in the patched netlist and not in the released one
    def is_flop(instances, name):
        return bool(FLOP.match(instances[name][0]))

    released_flops = {name for name in released if is_flop(released, name)}
    new_flops = sorted(name for name in patched if is_flop(patched, name) and name not in released_flops)
    for name in new_flops:
        if name in layout:
            raise SystemExit(f"eco_edits: {name} is new but already in the layout")
    print(f"eco_edits: {len(new_flops)} new registers")

    # Copy each new register's fan-in cone up to registers and ports
    cone = []
    seen = set()
    leaves = set()
    stack = [net for name in new_flops for net in patched[name][1]["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched_ports and net not in patched_drivers:
            leaves.add(net)
            continue
        if net not in patched_drivers:
            raise SystemExit(f"eco_edits: net {net} has no driver in the patched netlist")
        driver, pin, _ = patched_drivers[net]
        master = patched[driver][0]
        if FLOP.match(master):
            if driver not in new_flops:
                leaves.add(net)
            continue
        if master.startswith(("polc_", "fakeram", "fakeregfile", "ICG")):
            raise SystemExit(f"eco_edits: the cone of a new register reaches {master} {driver}")
        cone.append(driver)
        for input_pin, nets in patched[driver][1].items():
            if input_pin not in outputs[master]:
                stack.extend(nets)
    cone = sorted(set(cone))
    print(f"eco_edits: {len(cone)} logic cells in the new registers' cones, {len(leaves)} nets from the released logic")

    # Released nets that each leaf stands for, through the layout's buffers
    def layout_net_of_leaf(net):
        if net in patched_ports:
            return net
        driver, pin, _ = patched_drivers[net]
        if driver not in layout:
            raise SystemExit(f"eco_edits: register {driver} is not in the layout")
        return layout[driver][1][pin][0]

    # Hold buffers delay their copy on purpose, so only load and repair buffers count.
    def buffered_copies(root):
        copies = [root]
        for net in copies:
            for name, pin, _ in layout_loads.get(net, ()):
                master = layout[name][0]
                if master.startswith("BUF") and not name.startswith("hold"):
                    copies.append(layout[name][1]["Y"][0])
        return copies

    # Names of the new cells and nets
    new_cell_names = {}
    for name in cone:
        new_cell_names[name] = PREFIX + re.sub(r"\W", "_", name).strip("_")
    for name in new_flops:
        new_cell_names[name] = name
    new_net_names = {}

    def new_net(net):
        if net not in new_net_names:
            new_net_names[net] = PREFIX + "n" + re.sub(r"\W", "_", net).strip("_")
        return new_net_names[net]

    # Place the new cells at the centre of what they connect to
    def place_of_layout_net(net):
        points = []
        for name, pin, _ in layout_loads.get(net, ()) + ([layout_drivers[net]] if net in layout_drivers else []):
            if name in places:
                points.append(places[name])
        return points

    new_cells = cone + new_flops
    fixed_points = defaultdict(list)
    neighbours = defaultdict(set)
    for name in new_cells:
        for pin, nets in patched[name][1].items():
            if pin == "CLK":
                continue
            for net in nets:
                if net in leaves:
                    driver, driver_pin, _ = patched_drivers.get(net, (None, None, None))
                    if driver in places:
                        fixed_points[name].append(places[driver])
                    continue
                others = [n for n, _, _ in patched_loads.get(net, ())]
                if net in patched_drivers:
                    others.append(patched_drivers[net][0])
                for other in others:
                    if other != name and other in new_cell_names:
                        neighbours[name].add(other)
                    elif other != name and other in places and other in layout:
                        fixed_points[name].append(places[other])
    every_fixed = [point for points in fixed_points.values() for point in points] or [(0, 0)]
    centre = (sum(x for x, _ in every_fixed) / len(every_fixed), sum(y for _, y in every_fixed) / len(every_fixed))
    position = {name: centre for name in new_cells}
    for _ in range(50):
        for name in new_cells:
            points = list(fixed_points[name]) + [position[other] for other in neighbours[name]]
            if points:
                position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Choose for each leaf the buffered copy nearest its new loads
    leaf_choice = {}
    for net in sorted(leaves):
        root = layout_net_of_leaf(net)
        loads = [n for n, _, _ in patched_loads.get(net, ()) if n in position]
        if not loads:
            continue
        target = (sum(position[n][0] for n in loads) / len(loads), sum(position[n][1] for n in loads) / len(loads))
        best = root
        best_distance = None
        for copy in buffered_copies(root):
            driver = layout_drivers.get(copy)
            if copy in layout_ports and copy == root:
                point = target
            elif driver and driver[0] in places:
                point = places[driver[0]]
            else:
                continue
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best_distance is None or distance < best_distance:
                best, best_distance = copy, distance
        leaf_choice[net] = best

    # Registers that launch into each new register's cone
    launching = defaultdict(set)
    launching_new = defaultdict(set)
    for name in new_flops:
        stack = list(patched[name][1]["D"])
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in patched_drivers:
                continue
            visited.add(net)
            driver = patched_drivers[net][0]
            if FLOP.match(patched[driver][0]):
                if driver in layout:
                    launching[name].add(driver)
                else:
                    launching_new[name].add(driver)
                continue
            for pin, nets in patched[driver][1].items():
                if pin not in outputs[patched[driver][0]]:
                    stack.extend(nets)

    # Group the new registers by clock, with their siblings' leaves
    # The ECO step picks each register's leaf once the new cells are placed.
    clock_domains = {}
    clock_of = {}
    launch_leaves = set()
    for name in new_flops:
        clock = patched[name][1]["CLK"][0]
        if clock not in clock_domains:
            siblings = [n for n, pin, _ in patched_loads[clock] if pin == "CLK" and n not in new_flops and n in layout]
            if not siblings:
                raise SystemExit(f"eco_edits: no released register shares the clock of {name}")
            leaves_of_clock = sorted({layout[n][1]["CLK"][0] for n in siblings})
            kind = "free" if clock in patched_ports else "gated"
            clock_domains[clock] = (f"{kind}{len(clock_domains)}", leaves_of_clock)
        clock_of[name] = clock_domains[clock][0]
        if clock in patched_ports:
            launch_leaves |= {layout[n][1]["CLK"][0] for n in launching[name]}

    # Write the edits
    lines = []
    for name in new_cells:
        master = patched[name][0]
        x, y = position[name]
        lines.append(f"eco_cell {master} {tcl(new_cell_names[name])} {int(x)} {int(y)}")
    for name in new_cells:
        master, pins = patched[name]
        for pin, nets in pins.items():
            if not nets:
                continue
            net = nets[0]
            if pin == "CLK":
                continue
            elif net in leaves:
                target = leaf_choice[net]
            elif net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                raise SystemExit(f"eco_edits: constant at {name}/{pin}")
            else:
                target = new_net(net)
            lines.append(f"eco_connect {tcl(new_cell_names[name])} {pin} {tcl(target)}")

    for clock, (domain, leaves_of_clock) in sorted(clock_domains.items(), key=lambda item: item[1][0]):
        lines.append(f"eco_clock_domain {domain} {{{' '.join(tcl(leaf) for leaf in leaves_of_clock)}}}")
    lines.append(f"eco_launch_leaves {{{' '.join(tcl(leaf) for leaf in sorted(launch_leaves))}}}")
    # New registers that launch into one another on one clock share their released launchers
    group = {name: name for name in new_flops}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for name in new_flops:
        for other in launching_new[name]:
            if clock_of[other] == clock_of[name]:
                group[root(other)] = root(name)
    group_launching = defaultdict(set)
    for name in new_flops:
        group_launching[root(name)] |= launching[name]
    for name in new_flops:
        own_leaves = sorted({layout[n][1]["CLK"][0] for n in group_launching[root(name)]})
        lines.append(f"eco_clock {tcl(name)} {clock_of[name]} {{{' '.join(tcl(leaf) for leaf in own_leaves)}}}")

    # Let the STATUS reply's second payload beat carry the new snapshot bits
    # Bits 127 to 96 of the output and skid registers are 0 in that beat in the released logic, so an AND-OR in
    # front of each D adds the snapshot bit without touching the released gates.
    def register(prefix):
        found = [n for n in layout if n.startswith(prefix + "$") or n.startswith(prefix + "$_")]
        if len(found) != 1:
            raise SystemExit(f"eco_edits: {len(found)} registers named {prefix}")
        return found[0]

    def q_bar(prefix):
        return layout[register(prefix)][1]["QN"][0]

    gate_lines = []
    gate_count = 0

    def gate(master, name, pins, at):
        nonlocal gate_count
        gate_count += 1
        gate_lines.append(f"eco_cell {master} {tcl(PREFIX + 'g_' + name)} {int(at[0])} {int(at[1])}")
        for pin, net in pins.items():
            gate_lines.append(f"eco_connect {tcl(PREFIX + 'g_' + name)} {pin} {tcl(net)}")

    select_nets = {
        "tag_valid_bar": q_bar("u_integrator.tag_valid[5]"),
        "tag_kind_1_bar": q_bar("u_integrator.tag_kind[5][1]"),
        "tag_kind_0_bar": q_bar("u_integrator.tag_kind[5][0]"),
        "tag_pair_1_bar": q_bar("u_integrator.tag_pair[5][1]"),
        "tag_pair_0_bar": q_bar("u_integrator.tag_pair[5][0]"),
        "header_pending_bar": q_bar("u_command_output.header_pending"),
        "queue_count_0_bar": q_bar("u_command_output.queue_count[0]"),
        "queue_count_1_bar": q_bar("u_command_output.queue_count[1]"),
        "owner_0_bar": q_bar("u_command_output.owner[0]"),
        "owner_1_bar": q_bar("u_command_output.owner[1]"),
        "status_pending_bar": q_bar("u_packet_decoder.status_pending"),
        "status_step_1_bar": q_bar("u_command_output.status_step[1]"),
        "skid_valid_bar": q_bar("u_command_output.skid_valid"),
    }
    n = select_nets
    control = [places[register(prefix)] for prefix in ("u_command_output.owner[0]", "u_command_output.status_step[1]",
                                                         "u_command_output.skid_valid", "u_command_output.header_pending")]
    middle = (sum(x for x, _ in control) / len(control), sum(y for _, y in control) / len(control))
    gate("INVx1_ASAP7_75t_R", "tag_kind_1", {"A": n["tag_kind_1_bar"], "Y": PREFIX + "tag_kind_1"}, middle)
    gate("OR3x1_ASAP7_75t_R", "no_beat_a", {"A": n["tag_valid_bar"], "B": PREFIX + "tag_kind_1", "C": n["tag_kind_0_bar"],
                                            "Y": PREFIX + "no_beat_a"}, middle)
    gate("OR3x1_ASAP7_75t_R", "no_beat", {"A": PREFIX + "no_beat_a", "B": n["tag_pair_1_bar"], "C": n["tag_pair_0_bar"],
                                          "Y": PREFIX + "no_beat"}, middle)
    gate("AND4x1_ASAP7_75t_R", "no_command", {"A": n["header_pending_bar"], "B": n["queue_count_0_bar"],
                                              "C": n["queue_count_1_bar"], "D": PREFIX + "no_beat",
                                              "Y": PREFIX + "no_command"}, middle)
    gate("NAND2x1_ASAP7_75t_R", "status_owner", {"A": n["owner_1_bar"], "B": n["status_pending_bar"],
                                                 "Y": PREFIX + "status_owner"}, middle)
    gate("INVx1_ASAP7_75t_R", "status_step_1", {"A": n["status_step_1_bar"], "Y": PREFIX + "status_step_1"}, middle)
    gate("AND4x1_ASAP7_75t_R", "status_payload_1", {"A": PREFIX + "no_command", "B": n["owner_0_bar"],
                                                    "C": PREFIX + "status_owner", "D": PREFIX + "status_step_1",
                                                    "Y": PREFIX + "status_payload_1"}, middle)
    gate("AND2x2_ASAP7_75t_R", "status_payload_1_direct", {"A": PREFIX + "status_payload_1", "B": n["skid_valid_bar"],
                                                           "Y": PREFIX + "status_payload_1_direct"}, middle)
    changed_registers = []
    for bit in range(96, 128):
        snapshot = f"u_command_output.snapshot[{bit + 128}]$_DFF_P_"
        if snapshot not in new_flops:
            raise SystemExit(f"eco_edits: {snapshot} is not among the new registers")
        snapshot_bar = new_net(patched[snapshot][1]["QN"][0])
        gate("INVx1_ASAP7_75t_R", f"snapshot_{bit + 128}", {"A": snapshot_bar, "Y": f"{PREFIX}snapshot_{bit + 128}"},
             position[snapshot])
        for kind, select in (("skid_data", "status_payload_1"), ("cmd_data", "status_payload_1_direct")):
            name = register(f"u_command_output.{kind}[{bit}]")
            old_d = layout[name][1]["D"][0]
            new_d = f"{PREFIX}{kind}_{bit}_d"
            gate_lines.append(f"eco_disconnect {tcl(name)} D")
            gate("AO21x1_ASAP7_75t_R", f"{kind}_{bit}", {"A1": PREFIX + select, "A2": f"{PREFIX}snapshot_{bit + 128}",
                                                         "B": old_d, "Y": new_d}, places[name])
            gate_lines.append(f"eco_connect {tcl(name)} D {tcl(new_d)}")
            changed_registers.append(name)

    with open(out_tcl, "w") as out:
        out.write("# ECO edits, written by eco/eco_edits.py\n")
        out.write("\n".join(lines + gate_lines) + "\n")

    touched = {leaf_choice[net] for net in leaf_choice}
    touched |= {layout[name][1]["D"][0] for name in changed_registers}
    summary = [
        f"new registers {len(new_flops)}",
        f"logic cells in their cones {len(cone)}",
        f"cells for the second payload beat {gate_count}",
        f"cells added before repair {len(new_cells) + gate_count}",
        f"released registers with a new D {len(changed_registers)}",
        f"released nets with new loads {len(touched)}",
        f"clock domains of the new registers {len(clock_domains)}",
    ]
    with open(out_summary, "w") as out:
        out.write("\n".join(summary) + "\n")
    print("eco_edits: " + "; ".join(summary))


if __name__ == "__main__":
    main()
