#!/usr/bin/env python3
# Next-state check of STATUS field 14
# usage: tests/saturation/cone_check.py NETLIST [--rule saturate|wrap] [--module polc_top] [--lib-dir DIR]

import argparse
import glob
import gzip
import os
import re
import sys
import time

COUNTER = r"u_integrator\.commands_saturated\[(\d+)\]"
SLICE = r"u_integrator\.g_assembly\[(\d+)\]\.slice_clipped\[(\d+)\]"
DATAPATH = r"u_integrator\.u_datapath_(low|high)\.next_state\[(\d+)\]"
CORE_RESET = r"u_core_reset_sync\.stage_2"

# Tag stage of a leaving command beat (UPDATE, DRAIN_LATENCY + 3) and the tag kind of a final pass
UPDATE = 5
KIND_FINAL = 1
TAG = r"u_integrator\.tag_(valid|kind|pair)\[%d\](?:\[(\d+)\])?" % UPDATE

WIDTH = 16
COUNTS = 1 << WIDTH
CLIP_ABOVE = 8388479
CLIP_BELOW = -8388736

# Nets that the specification names, with their function of c3, U, beat and reset
NAMED_NETS = [
    ("eco1_n23348", "c3 inverted", lambda c3, upper, beat, reset, saturate: ~c3),
    ("eco1_n09029", "beat inverted", lambda c3, upper, beat, reset, saturate: ~beat),
    ("eco1_n09047", "core reset inverted", lambda c3, upper, beat, reset, saturate: ~reset),
    ("eco1_n23335", "hold enable",
     lambda c3, upper, beat, reset, saturate: (~beat & ~reset) | (saturate & upper & c3 & beat & ~reset)),
    ("eco2_hold_raw", "~beat & ~reset", lambda c3, upper, beat, reset, saturate: ~beat & ~reset),
    ("eco2_beat_live", "beat & ~reset", lambda c3, upper, beat, reset, saturate: beat & ~reset),
    ("eco2_upper_n", "~U", lambda c3, upper, beat, reset, saturate: ~upper),
    ("eco2_overflow", "c3 & U", lambda c3, upper, beat, reset, saturate: c3 & upper),
]

CONSTANTS = {"1'b0": "0", "1'b1": "mask", "1'h0": "0", "1'h1": "mask"}


class CheckError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def liberty_files(lib_dir):
    files = sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib*")))
    if not files:
        raise CheckError(f"no typical-corner Liberty files in {lib_dir}")
    return files


def read_liberty(lib_dir, masters):
    """Pin directions and output functions of the masters named"""
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
    direction_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in liberty_files(lib_dir):
        if not (set(masters) - set(cells)):
            break
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    if cell:
                        cells[cell] = {}
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    cells[cell][pin] = {"direction": None, "function": None}
                    continue
                if pin is None:
                    continue
                match = direction_re.match(line)
                if match:
                    cells[cell][pin]["direction"] = match.group(1)
                    continue
                match = function_re.match(line)
                if match:
                    cells[cell][pin]["function"] = match.group(1)
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise CheckError("masters not found in Liberty: " + ", ".join(missing))
    return cells


def python_expression(function, pins):
    """Liberty function as a Python expression over bit vectors held in ints"""
    tokens = re.findall(r"\w+|[!*+|&^()]|\S", function)
    out = []
    for token in tokens:
        if token in pins:
            out.append(f"v_{token}")
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        else:
            raise CheckError(f"unparsed Liberty function: {function}")
    return " ".join(out)


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise CheckError(f"module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = body[body.index(";") + 1:]
    instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    for match in instance_re.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[name.lstrip("\\")] = (master, dict(connection_re.findall(connections)))
    if not instances:
        raise CheckError(f"no instances read from {path}")
    return instances


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


class Cone:
    """Combinational fan-in of a set of nets, cut at register outputs"""

    def __init__(self, instances, lib_dir):
        self.instances = instances
        counter_names = {}
        for name, (master, pins) in instances.items():
            match = re.fullmatch(COUNTER + r"\S*", name)
            if match and is_register(master):
                counter_names[int(match.group(1))] = name
        if sorted(counter_names) != list(range(WIDTH)):
            raise CheckError(f"counter registers found for bits {sorted(counter_names)}, want 0 to {WIDTH - 1}")
        self.counter = [counter_names[bit] for bit in range(WIDTH)]
        self.d_nets = [instances[name][1]["D"] for name in self.counter]

        # Walk back from the D pins to find the masters in use
        output_pins = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "S", "CO"}
        rough_drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in output_pins:
                    rough_drivers.setdefault(net, []).append(name)
        masters = set(instances[name][0] for name in self.counter)
        stack = list(self.d_nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name in rough_drivers.get(net, []):
                master, pins = instances[name]
                masters.add(master)
                if not is_register(master):
                    stack.extend(pins.values())
        self.library = read_liberty(lib_dir, masters)

        # Map each net to its driver by the Liberty's pin directions
        self.drivers = {}
        for name, (master, pins) in instances.items():
            if master not in self.library:
                continue
            for pin, net in pins.items():
                info = self.library[master].get(pin)
                if info is None:
                    raise CheckError(f"{name}: pin {pin} not in {master}")
                if info["direction"] == "output":
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

        # Collect the cone's cells and its register leaves
        self.cells = {}
        self.leaves = {}
        stack = list(self.d_nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in CONSTANTS:
                continue
            if net not in self.drivers:
                raise CheckError(f"net {net} in the cone has no driver from a known cell")
            name, pin = self.drivers[net]
            master, pins = instances[name]
            if is_register(master):
                if pin != "QN":
                    raise CheckError(f"{name}: leaf taken from pin {pin}, only QN is handled")
                self.leaves[net] = name
                continue
            self.cells[name] = (master, pins)
            for input_pin, input_net in pins.items():
                if self.library[master][input_pin]["direction"] == "input":
                    stack.append(input_net)

    def support(self):
        """Leaf registers behind every net of the cone"""
        memo = {}

        def walk(net):
            if net in memo:
                return memo[net]
            if net in CONSTANTS:
                return frozenset()
            if net in self.leaves:
                memo[net] = frozenset([self.leaves[net]])
                return memo[net]
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            result = frozenset()
            for pin, input_net in pins.items():
                if self.library[master][pin]["direction"] == "input":
                    result |= walk(input_net)
            memo[net] = result
            return result

        for net in self.d_nets:
            walk(net)
        return memo

    def compile(self, inputs, outputs):
        """A Python function from the input nets' vectors to the output nets' vectors"""
        order = []
        placed = set(inputs)
        names = {}

        def variable(net):
            if net in CONSTANTS:
                return CONSTANTS[net]
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        def visit(net):
            if net in placed or net in CONSTANTS:
                return
            if net in self.leaves:
                raise CheckError(f"leaf {self.leaves[net]} is not among the inputs")
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.library[master][pin]["direction"] == "input":
                    visit(input_net)
            for pin, output_net in pins.items():
                info = self.library[master][pin]
                if info["direction"] != "output" or output_net in placed:
                    continue
                if not info["function"]:
                    raise CheckError(f"{master}: pin {pin} has no function")
                expression = python_expression(info["function"], self.library[master])
                for input_pin, input_net in pins.items():
                    if self.library[master][input_pin]["direction"] == "input":
                        expression = re.sub(r"\bv_%s\b" % input_pin, variable(input_net), expression)
                order.append(f"    {variable(output_net)} = ({expression}) & mask")
                placed.add(output_net)

        for net in outputs:
            visit(net)
        lines = ["def evaluate(mask, " + ", ".join(variable(net) for net in inputs) + "):"]
        lines += order
        lines.append("    return (" + ", ".join(variable(net) for net in outputs) + ",)")
        scope = {}
        exec("\n".join(lines), scope)
        return scope["evaluate"], len(order)


def bit_plane(bit, length):
    """Vector over index i (0 to 2^length - 1) of bit 'bit' of i"""
    if bit < 3:
        byte = {0: 0xAA, 1: 0xCC, 2: 0xF0}[bit]
        return int.from_bytes(bytes([byte]) * ((1 << length) // 8), "little")
    run = (1 << bit) // 8
    return int.from_bytes((b"\x00" * run + b"\xff" * run) * ((1 << length) // (2 * (1 << bit))), "little")


def vector_of(values, bit):
    """Vector over index i of bit 'bit' of values[i]"""
    return int("".join("1" if (value >> bit) & 1 else "0" for value in reversed(values)), 2)


def range_vector(low, high):
    """Bits low to high - 1 set"""
    return ((1 << high) - 1) ^ ((1 << low) - 1)


def first_index(vector):
    return (vector & -vector).bit_length() - 1


def clip_reference(length, low_bit):
    """Clip flag over the state's upper bits, with the bits below low_bit at 0 and at all 1"""
    top = 1 << length
    half = top >> 1
    above = -(-(CLIP_ABOVE + 1) // (1 << low_bit))
    below = -(-(CLIP_BELOW) // (1 << low_bit)) - 1
    # x >> low_bit at or above 'above', or at or below 'below', as a signed field
    for fill in (0, (1 << low_bit) - 1):
        for edge in (above - 1, above, below, below + 1):
            value = (edge << low_bit) | fill
            expected = edge >= above or edge <= below
            if (value > CLIP_ABOVE or value < CLIP_BELOW) != expected:
                raise CheckError(f"clip flag depends on bits below {low_bit} at x = {value}")
    vector = 0
    if above < half:
        vector |= range_vector(above, half)
    if below >= -half:
        vector |= range_vector(half, top + below + 1)
    return vector


def check_clip_flags(cone, support):
    """Find the clip flag of each datapath half and prove it over every state"""
    flags = {}
    failures = 0
    for half in ("low", "high"):
        half_leaves = set()
        bit_of = {}
        for net, name in cone.leaves.items():
            match = re.fullmatch(DATAPATH + r"\S*", name)
            if match and match.group(1) == half:
                half_leaves.add(name)
                bit_of[net] = int(match.group(2))
        if not half_leaves:
            raise CheckError(f"no datapath {half} state bits in the cone")

        # Find the net that carries this half alone into logic that sees more
        cut = set()
        for name, (master, pins) in cone.cells.items():
            outputs = [net for pin, net in pins.items() if cone.library[master][pin]["direction"] == "output"]
            inputs = [net for pin, net in pins.items() if cone.library[master][pin]["direction"] == "input"]
            for net in inputs:
                if support.get(net) and support[net] <= half_leaves:
                    if any(out in support and not support[out] <= half_leaves for out in outputs):
                        cut.add(net)
        if len(cut) != 1:
            raise CheckError(f"datapath {half}: {len(cut)} nets carry its state into the counter, want 1")
        flag = cut.pop()
        bits = sorted(bit_of)
        positions = sorted(bit_of[net] for net in bits)
        if positions != list(range(positions[0], 32)):
            raise CheckError(f"datapath {half}: state bits {positions} in the cone, want a top run ending at 31")
        length = len(positions)
        progress(f"clip flag {half}: net {flag}, state bits {positions[0]} to 31, {1 << length} states")

        # Drive every state value, with QN carrying ~x
        evaluate, size = cone.compile([net for net in bits], [flag])
        mask = (1 << (1 << length)) - 1
        values = [mask ^ bit_plane(bit_of[net] - positions[0], length) for net in bits]
        (got,) = evaluate(mask, *values)
        want = clip_reference(length, positions[0])

        # Take the flag in either polarity, since synthesis is free to invert it
        inverted = got == mask ^ want
        if inverted:
            want ^= mask
        wrong = got ^ want
        if wrong:
            failures += 1
            index = first_index(wrong)
            signed = index - (1 << length) if index >= (1 << (length - 1)) else index
            progress(f"FAIL clip flag {half}: x >> {positions[0]} = {signed} gives {(got >> index) & 1}, "
                     f"want {(want >> index) & 1} ({bin(wrong).count('1')} states wrong)")
        else:
            polarity = "inverse of the" if inverted else "equal to the"
            progress(f"clip flag {half}: {size} cells, {polarity} clip rule on all {1 << length} states")
        flags[half] = (flag, inverted)
    return flags, failures


def expected_planes(rule):
    """Next count for each clip count 0 to 8, as 16 bit planes over the present count"""
    planes = {}
    for clipped in range(9):
        if rule == "saturate":
            nexts = [min(count + clipped, COUNTS - 1) for count in range(COUNTS)]
        else:
            nexts = [(count + clipped) % COUNTS for count in range(COUNTS)]
        planes[clipped] = [vector_of(nexts, bit) for bit in range(WIDTH)]
    return planes


def check_counter(cone, flags, rule):
    leaves = dict(cone.leaves)
    counter_qn = [cone.instances[name][1]["QN"] for name in cone.counter]

    # Sort the leaves, leaving out the datapath state, which enters through its two clip flags
    slices = []
    tags = {}
    reset_net = None
    for net, name in leaves.items():
        if re.fullmatch(COUNTER + r"\S*", name) or re.fullmatch(DATAPATH + r"\S*", name):
            continue
        if re.fullmatch(SLICE + r"\S*", name):
            slices.append(net)
        elif re.fullmatch(CORE_RESET + r"\S*", name):
            reset_net = net
        else:
            match = re.fullmatch(TAG + r"\S*", name)
            if not match:
                raise CheckError(f"unexpected register in the cone: {name}")
            tags[(match.group(1), int(match.group(2) or 0))] = net
    if len(slices) != 6:
        raise CheckError(f"{len(slices)} slice clip registers in the cone, want 6")
    if reset_net is None:
        raise CheckError("core reset register not in the cone")
    progress(f"cone: {len(cone.cells)} cells; leaves: 16 count bits, {len(slices)} slice flags, "
             f"2 pair flags, {len(tags)} tag bits, core reset")

    # Compile the next state and the named nets over all counts at once
    tag_bits = sorted(tags)
    flag_nets = slices + [flags["low"][0], flags["high"][0]]
    flag_inverted = [True] * len(slices) + [flags["low"][1], flags["high"][1]]
    inputs = counter_qn + flag_nets + [tags[key] for key in tag_bits] + [reset_net]
    cone_nets = set()
    for master, pins in cone.cells.values():
        cone_nets.update(pins.values())
    named = [entry for entry in NAMED_NETS if entry[0] in cone_nets]
    progress("named nets: " + (", ".join(f"{net} ({label})" for net, label, _ in named) or "none in the cone"))
    evaluate, _ = cone.compile(inputs, cone.d_nets + [net for net, _, _ in named])

    # Build the expected vectors
    mask = (1 << COUNTS) - 1
    count_qn = [mask ^ bit_plane(bit, WIDTH) for bit in range(WIDTH)]
    progress(f"reference: {rule} at {COUNTS - 1}")
    planes = expected_planes(rule)
    hold = [bit_plane(bit, WIDTH) for bit in range(WIDTH)]
    zero = [0] * WIDTH
    counts = range(COUNTS)
    carry = [vector_of([int((count & 7) + clipped >= 8) for count in counts], 0) for clipped in range(9)]
    upper = vector_of([int(count >> 3 == (COUNTS - 1) >> 3) for count in counts], 0)
    saturate_vector = mask if rule == "saturate" else 0
    named_failures = {}

    # Run every flag pattern, tag state and reset, each over all counts
    checked = 0
    failures = []
    started = time.time()
    for flag_pattern in range(1 << len(flag_nets)):
        clipped = bin(flag_pattern).count("1")

        # Slice registers hold the flag, so QN carries its inverse
        flag_values = [mask if ((flag_pattern >> i) & 1) != inverted else 0
                       for i, inverted in enumerate(flag_inverted)]
        for tag_pattern in range(1 << len(tag_bits)):
            tag_state = {key: (tag_pattern >> i) & 1 for i, key in enumerate(tag_bits)}
            kind = tag_state.get(("kind", 0), 0) | tag_state.get(("kind", 1), 0) << 1
            pair = tag_state.get(("pair", 0), 0) | tag_state.get(("pair", 1), 0) << 1
            beat = tag_state.get(("valid", 0), 0) and kind == KIND_FINAL and pair == 3
            tag_values = [0 if tag_state[key] else mask for key in tag_bits]
            for reset in (0, 1):
                # The synchronizer's last stage holds the active-low reset, so QN carries the reset
                reset_qn = mask if reset else 0
                got = evaluate(mask, *count_qn, *flag_values, *tag_values, reset_qn)
                want = zero if reset else (planes[clipped] if beat else hold)
                checked += COUNTS
                for index, (net, label, function) in enumerate(named):
                    value = got[WIDTH + index]
                    expected = function(carry[clipped], upper, mask if beat else 0, mask if reset else 0,
                                         saturate_vector) & mask
                    if value != expected and net not in named_failures:
                        count = first_index(value ^ expected)
                        named_failures[net] = (f"{net} ({label}) is {(value >> count) & 1} at count {count}, "
                                               f"flags {flag_pattern:08b}, beat {int(bool(beat))}, reset {reset}")
                wrong = 0
                for bit in range(WIDTH):
                    wrong |= got[bit] ^ want[bit]
                if wrong:
                    count = first_index(wrong)
                    got_value = sum(((got[bit] >> count) & 1) << bit for bit in range(WIDTH))
                    want_value = sum(((want[bit] >> count) & 1) << bit for bit in range(WIDTH))
                    failures.append((count, flag_pattern, clipped, beat, reset, got_value, want_value,
                                     bin(wrong).count("1")))
        if flag_pattern % 64 == 63:
            progress(f"  {flag_pattern + 1} of {1 << len(flag_nets)} flag patterns, "
                     f"{checked:,} combinations, {len(failures)} failing groups, {time.time() - started:.0f} s")
    for message in named_failures.values():
        print("FAIL named net " + message)
    if named:
        progress(f"named nets: {len(named) - len(named_failures)} of {len(named)} hold their stated function")
    return checked, failures, len(named_failures)


def main():
    parser = argparse.ArgumentParser(description="Check the next state of STATUS field 14's counter")
    parser.add_argument("netlist")
    parser.add_argument("--module", default="polc_top")
    parser.add_argument("--rule", choices=("saturate", "wrap"), default="saturate")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    try:
        progress(f"reading {arguments.netlist}")
        instances = read_netlist(arguments.netlist, arguments.module)
        cone = Cone(instances, arguments.lib_dir)
        support = cone.support()
        flags, clip_failures = check_clip_flags(cone, support)
        checked, failures, named_failures = check_counter(cone, flags, arguments.rule)
    except CheckError as error:
        print(f"cone_check: FAIL ({error})")
        return 1

    for count, pattern, clipped, beat, reset, got, want, number in failures[:12]:
        print(f"FAIL count {count}, flags {pattern:08b} ({clipped} clipped), beat {int(bool(beat))}, "
              f"reset {reset}: next {got}, want {want} ({number} counts wrong in this group)")
    if len(failures) > 12:
        print(f"... {len(failures) - 12} more failing groups")
    wrong_groups = len(failures)
    wrong_combinations = sum(failure[-1] for failure in failures)
    print(f"checked {checked:,} combinations of count, clip flags, tag state and reset "
          f"against the {arguments.rule} rule")
    if wrong_groups or clip_failures or named_failures:
        print(f"cone_check: FAIL ({wrong_combinations:,} combinations wrong in {wrong_groups} groups, "
              f"{clip_failures} clip flags wrong, {named_failures} named nets wrong)")
        return 1
    print("cone_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
