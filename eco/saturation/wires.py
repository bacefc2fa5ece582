"""Saturating field 14: the changed nets' wiring, and the check of the patched DEF.

wires.py encode ROUTED_DEF CHANGED_NETS TOP_LAYER WIRES_TCL
    writes the routed changed nets' wiring as commands that rebuild it in the edited database
wires.py check START_DEF ROUTED_DEF FINAL_DEF CHANGED_NETS
    checks that the patched DEF keeps every other net's wiring, and every section but its nets, as released,
    and that each changed net is wired exactly as routed
wires.py masks START_DEF FINAL_DEF CHANGED_NETS OUT_TSV
    lists each metal and via mask that the patch changes, with the nets whose wiring leaves it or comes onto it
"""

import re
import sys


def nets_section(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS \d+ ;$', text, re.M)
    end = re.search(r'^END NETS$', text, re.M)
    if not start or not end:
        sys.exit(f'wires: {path} has no NETS section')
    entries = {}
    for match in re.finditer(r'^\s*- (\S+) .*?;\s*$', text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return text[:start.start()], entries, text[end.end():]


def routing(entry):
    """Split an entry's routing into paths of (layer, items), an item being a point, a via or a rectangle."""
    match = re.search(r'\+ ROUTED (.*?)(?:\n\s*\+ (?!ROUTED)|;\s*$)', entry, re.S)
    if not match:
        return []
    paths = []
    tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)'
                        r'|\bNEW\s+(\w+)|^(\w+)|\b(VIA\w+)\b', match.group(1).strip(), re.M)
    x = y = None
    for point_x, point_y, extension, rx1, ry1, rx2, ry2, new_layer, first_layer, via in tokens:
        if new_layer or first_layer:
            paths.append([new_layer or first_layer, []])
            x = y = None
        elif via:
            paths[-1][1].append(('via', via))
        elif rx1:
            paths[-1][1].append(('rect', int(rx1), int(ry1), int(rx2), int(ry2)))
        else:
            if extension:
                sys.exit(f'wires: a point with an extension is not handled: {entry[:80]}')
            x = x if point_x == '*' else int(point_x)
            y = y if point_y == '*' else int(point_y)
            paths[-1][1].append(('point', x, y))
    return paths


def encode(routed_def, changed_list, top_layer, wires_tcl):
    with open(changed_list) as handle:
        changed = handle.read().split()
    _, routed, _ = nets_section(routed_def)
    top = int(top_layer[1:])
    lines = ['# Wiring of the changed nets, written by eco/saturation/wires.py from the router\'s DEF', '']
    for name in changed:
        paths = routing(routed[name])
        layers = {layer for layer, _ in paths}
        vias = {item[1] for _, items in paths for item in items if item[0] == 'via'}
        if any(int(layer[1:]) > top for layer in layers) or any(int(via[-1]) > top for via in vias):
            sys.exit(f'wires: {name} is routed above {top_layer}')
        if not paths:
            sys.exit(f'wires: {name} has no routing')
        lines.append(f'saturation_wire {{{name}}} {{')
        for layer, items in paths:
            words = []
            for item in items:
                if item[0] == 'point':
                    words.append(f'p {item[1]} {item[2]}')
                elif item[0] == 'via':
                    words.append(f'v {item[1]}')
                else:
                    words.append('r ' + ' '.join(str(value) for value in item[1:]))
            lines.append(f'    {{{layer} {{{" ".join("{" + word + "}" for word in words)}}}}}')
        lines.append('}')
    with open(wires_tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'wires: {len(changed)} nets written to {wires_tcl}')


def check(start_def, routed_def, final_def, changed_list):
    with open(changed_list) as handle:
        changed = set(handle.read().split())
    start_head, released, start_tail = nets_section(start_def)
    _, routed, _ = nets_section(routed_def)
    final_head, final, final_tail = nets_section(final_def)
    failures = []

    # Sections other than the nets
    if final_head != start_head:
        failures.append('the sections before NETS differ from release 1.2')
    if final_tail != start_tail:
        failures.append('the sections after NETS differ from release 1.2')

    # Held and changed nets
    held = 0
    for name, entry in final.items():
        if name in changed:
            if routing(entry) != routing(routed[name]):
                failures.append(f'changed net {name} is not wired as routed')
        else:
            held += 1
            if released.get(name) != entry:
                failures.append(f'held net {name} differs from release 1.2')
    missing = set(released) - set(final)
    failures += [f'released net {name} is missing' for name in sorted(missing)]
    for failure in failures[:20]:
        print(f'wires: {failure}')
    print(f'wires: {held} held nets and {len(changed)} changed nets checked, {len(failures)} failures')
    if failures:
        sys.exit(1)


def shapes(entry):
    """Metal layers and vias of a net's wiring, each with its shapes."""
    found = {}
    for layer, items in routing(entry):
        current = layer
        points = []
        for item in items:
            if item[0] == 'point':
                points.append(item[1:])
            elif item[0] == 'via':
                found.setdefault(item[1], set()).add(points[-1] if points else None)
                current = f'M{item[1][-1]}'
            else:
                found.setdefault(current, set()).add(('rect', points[-1] if points else None) + item[1:])
        if len(points) > 1:
            found.setdefault(layer, set()).update(zip(points, points[1:]))
        elif points:
            found.setdefault(layer, set()).add(points[0])
    return found


def masks(start_def, final_def, changed_list, output):
    with open(changed_list) as handle:
        changed = handle.read().split()
    _, released, _ = nets_section(start_def)
    _, final, _ = nets_section(final_def)
    removed, added = {}, {}
    for name in changed:
        before = shapes(released[name]) if name in released else {}
        after = shapes(final[name])
        for layer in set(before) | set(after):
            if before.get(layer, set()) - after.get(layer, set()):
                removed.setdefault(layer, []).append(name)
            if after.get(layer, set()) - before.get(layer, set()):
                added.setdefault(layer, []).append(name)
    order = sorted(set(removed) | set(added), key=lambda layer: (int(re.sub(r'\D', '', layer)[-1]), layer.startswith('VIA')))
    lines = ['mask\tnets_removed\tnets_added\tremoved_from\tadded_to']
    for layer in order:
        lines.append(f'{layer}\t{len(removed.get(layer, []))}\t{len(added.get(layer, []))}\t'
                     f'{",".join(sorted(removed.get(layer, [])))}\t{",".join(sorted(added.get(layer, [])))}')
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'wires: {len(order)} masks changed by {len(changed)} nets in {output}: {" ".join(order)}')


if __name__ == '__main__':
    if sys.argv[1:2] == ['encode'] and len(sys.argv) == 6:
        encode(*sys.argv[2:])
    elif sys.argv[1:2] == ['check'] and len(sys.argv) == 6:
        check(*sys.argv[2:])
    elif sys.argv[1:2] == ['masks'] and len(sys.argv) == 6:
        masks(*sys.argv[2:])
    else:
        sys.exit(__doc__)
