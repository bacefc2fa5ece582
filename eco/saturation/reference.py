"""Saturating field 14: apply the patch to the equivalence reference.

reference.py REFERENCE PATCH LAYOUT_NETLIST OUTPUT

The reference is release 1.1's, the released synthesized top with release 1.1's edits. The patch's spares are
added as new cells of the masters that the layout gives them, their unnamed inputs tied low as in the layout,
and its moves rewire the same pins.
"""

import re
import sys


def instance_span(text, name):
    """Find an instance by its name, escaped or plain, and return the span of its statement."""
    pattern = r'^\s*\w+\s+' + re.escape(name) + r'\s*\(.*?\);'
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f'reference: no instance {name}')
    return match.span()


def main():
    reference, patch, layout, output = sys.argv[1:5]
    text = open(reference).read()
    layout_text = open(layout).read()
    spares, moves = [], []
    for line in open(patch):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'spare':
            spares.append(words[1:])
        elif words[0] == 'move':
            moves.append(words[1:])
        else:
            sys.exit(f'reference: unread line in {patch}: {line.strip()}')

    # Masters and input pins of the taken spares, from the layout
    new_nets = set()
    cells = []
    for cluster, kind, *connections in spares:
        name = f'spare_{cluster}_{kind}'
        start, end = instance_span(layout_text, name)
        statement = layout_text[start:end]
        master = statement.split()[0]
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', statement))
        wanted = dict(connection.split('=') for connection in connections)
        for pin in pins:
            if pin not in wanted:
                wanted[pin] = "1'b0"
        new_nets |= {net for net in wanted.values() if net.startswith('eco2_')}
        cells.append(f' {master} {name} (' + ',\n    '.join(f'.{pin}({net})' for pin, net in sorted(wanted.items())) + ');')

    # Rewire the moved pins
    for inst, pin, old, new in moves:
        bit = re.fullmatch(r'register:(\d+)', inst)
        if bit:
            inst = next(match.group(1) for match in re.finditer(r'^\s*\w+\s+(\\u_integrator\.commands_saturated\[(\d+)\]\S*)', text, re.M)
                        if match.group(2) == bit.group(1))
        start, end = instance_span(text, inst)
        statement = text[start:end]
        connection = f'.{pin}({old})'
        if connection not in statement:
            sys.exit(f'reference: {inst}/{pin} is not on {old}')
        text = text[:start] + statement.replace(connection, f'.{pin}({new})') + text[end:]
        new_nets.add(new)

    # Declare the new nets and add the cells before the module ends
    new_nets = sorted(net for net in new_nets if net.startswith('eco2_'))
    declarations = ''.join(f' wire {net};\n' for net in new_nets)
    first_instance = re.search(r'^\s*\w+\s+\\?\S+\s*\(\.', text, re.M)
    text = text[:first_instance.start()] + declarations + text[first_instance.start():]
    end = text.rindex('endmodule')
    text = text[:end] + '\n'.join(cells) + '\n' + text[end:]
    with open(output, 'w') as handle:
        handle.write(text)
    print(f'reference: {len(cells)} spares and {len(moves)} moved pins in {output}, {len(new_nets)} new nets')


if __name__ == '__main__':
    main()
