#!/usr/bin/env python3
"""Write the pin table of the integration notes from the abstract LEF of dbe."""

import argparse
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Port budgets in the table's order, first match wins
BUDGETS = [
    (r"(adc_data|adc_valid|ro_in_data|ro_in_valid|fp_in|ro_out_data|ro_out_valid|fp_out)\b",
     "3.6 ns on ``clk``, minimum 0"),
    (r"clk$", "clock, 7.142 ns (40 ns in shift)"),
    (r"(rst_n|ring_rst_n)$", "asynchronous"),
    (r"ring_in_clk$", "ring clock, 40 ns"),
    (r"ring_out_clk$", "ring clock forwarded from ``ring_in_clk``"),
    (r"(ring_in_data|ring_in_frame)$", "18 ns on ``ring_in_clk``, minimum 0"),
    (r"(ring_out_data|ring_out_frame)$", "18 ns on ``ring_out_clk``, minimum 0"),
    (r"(scan_en|test_mode)$", "static, 0 in functional use, 1 in shift"),
    (r"scan_(in|out)\[([0-9]|1[0-4])\]$", "shift only, 18 ns on ``clk``"),
    (r"scan_(in|out)\[15\]$", "shift only, 18 ns on ``ring_in_clk``"),
    (r"(VDD|VSS)$", "supply"),
]

# Chained inputs and the outputs that must leave at the same offset
CHAINED = [(r"ro_in_data\[(\d+)\]", "ro_out_data[{}]"), (r"ro_in_valid", "ro_out_valid"), (r"fp_in", "fp_out"),
           (r"ring_in_(clk|data|frame)", "ring_out_{}")]

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    print(f"FAIL pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    text = f"{value:,.2f}"
    return text if abs(round(value, 2) - value) < 1e-6 else f"{value:,.3f}"


# LEF
def read_lef(path, macro_name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    pin = None
    in_macro = in_port = False
    layer = None
    for line_number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro_name
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                fail(f"{path}:{line_number}: cannot read the rectangle '{line.strip()}'")
            if layer is None:
                fail(f"{path}:{line_number}: rectangle of {pin['name']} without a layer")
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
            in_port = False
            layer = None
        elif words[0] == "END" and in_port:
            in_port = False
    if size is None:
        fail(f"{path} has no macro {macro_name} with a SIZE")
    if not pins:
        fail(f"{path} has no pins in macro {macro_name}")
    return size, pins


def budget(name):
    for index, (pattern, text) in enumerate(BUDGETS):
        if re.match(pattern, name):
            return index, text
    fail(f"port {name} has no budget in this script")


# Edge and offset of a signal pin
def place(pin, width, height):
    if len(pin["shapes"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    edges = []
    if x0 == 0:
        edges.append(("west", (y0 + y1) / 2))
    if x1 == width:
        edges.append(("east", (y0 + y1) / 2))
    if y0 == 0:
        edges.append(("south", (x0 + x1) / 2))
    if y1 == height:
        edges.append(("north", (x0 + x1) / 2))
    if len(edges) != 1:
        fail(f"signal pin {pin['name']} touches {len(edges)} edges of the outline, expected one")
    return layer, edges[0][0], edges[0][1]


def split_name(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Bits of one bus with the same direction, edge, layer and budget, as regular runs or one list
def bus_rows(base, bits):
    bits.sort()
    if len(bits) == 1:
        return [(f"{base}[{bits[0][0]}]", number(bits[0][1]), "–")]
    runs = [[bits[0]]]
    for bit in bits[1:]:
        run = runs[-1]
        step = None if len(run) < 2 else run[-1][1] - run[-2][1]
        if bit[0] == run[-1][0] + 1 and (step is None or abs(bit[1] - run[-1][1] - step) < 1e-6):
            run.append(bit)
        else:
            runs.append([bit])
    if all(len(run) >= 3 for run in runs):
        rows = []
        for run in runs:
            (first_bit, first), (last_bit, last) = run[0], run[-1]
            rows.append((f"{base}[{last_bit}:{first_bit}]",
                         f"{number(first)} (bit {first_bit}) to {number(last)} (bit {last_bit})",
                         number(abs(run[1][1] - run[0][1]))))
        return rows
    offsets = ", ".join(number(offset) for _, offset in bits)
    return [(f"{base}[{bits[-1][0]}:{bits[0][0]}]", f"{offsets} (bits {bits[0][0]} to {bits[-1][0]})", "–")]


# Supply straps over the whole height, and any other shape
def supply_rows(pin, height):
    straps = sorted({box for layer, box in pin["shapes"] if box[1] == 0 and box[3] == height})
    layers = {layer for layer, _ in pin["shapes"]}
    if len(straps) < 2 or len(layers) != 1:
        fail(f"supply pin {pin['name']} has {len(straps)} straps over the whole height on {sorted(layers)}")
    widths = {round(box[2] - box[0], 6) for box in straps}
    steps = {round(straps[i + 1][0] - straps[i][0], 6) for i in range(len(straps) - 1)}
    if len(widths) != 1 or len(steps) != 1:
        fail(f"supply pin {pin['name']} has straps of widths {sorted(widths)} at steps {sorted(steps)}")
    others = []
    for layer, box in pin["shapes"]:
        inside = any(s[0] <= box[0] and box[2] <= s[2] and s[1] <= box[1] and box[3] <= s[3] for s in straps)
        if not inside:
            others.append(box)
    first = (straps[0][0] + straps[0][2]) / 2
    row = (pin["name"], DIRECTIONS.get(pin["direction"], pin["direction"].lower()), "whole height",
           layers.pop(), f"{number(first)} (first of {len(straps)} straps, {number(widths.pop())} wide)",
           number(steps.pop()), "supply")
    return row, others


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", default=os.path.join(ROOT, "build/views/dbe/r17b/dbe.lef"))
    parser.add_argument("--macro", default="dbe")
    parser.add_argument("--out", help="file to write, standard output if not given")
    arguments = parser.parse_args()

    (width, height), pins = read_lef(arguments.lef, arguments.macro)

    signals = {}
    placed = {}
    supply = []
    notes = []
    for name, pin in sorted(pins.items()):
        if pin["direction"] not in DIRECTIONS:
            fail(f"pin {name} has no direction")
        if pin["use"] in ("POWER", "GROUND"):
            row, others = supply_rows(pin, height)
            supply.append(row)
            for box in others:
                notes.append(f"``{name}`` also has a {number(box[2] - box[0])} × {number(box[3] - box[1])} µm "
                             f"shape on {row[3]} at x {number(box[0])} µm, y {number(box[1])} µm.")
            continue
        layer, edge, offset = place(pin, width, height)
        placed[name] = (edge, offset)
        base, bit = split_name(name)
        key = (base, DIRECTIONS[pin["direction"]], edge, layer, budget(name))
        signals.setdefault(key, []).append((bit, offset))

    used = {index for _, _, _, _, (index, _) in signals} | {budget(row[0])[0] for row in supply}
    for index, (pattern, _) in enumerate(BUDGETS):
        if index not in used:
            fail(f"no port matches {pattern}")

    # Chained pins
    partners = {}
    for name in placed:
        for pattern, partner in CHAINED:
            match = re.fullmatch(pattern, name)
            if match:
                partners[name] = partner.format(*match.groups())
    outputs = {name for name in placed if re.match(r"(ro_out_|fp_out|ring_out_)", name)}
    if not partners or outputs != set(partners.values()):
        unmatched = sorted(outputs.symmetric_difference(partners.values()))
        fail(f"chained inputs and outputs do not pair up: {unmatched or 'no chained pin'}")
    for name, other in sorted(partners.items()):
        edge, offset = placed[name]
        if edge != "south" or other not in placed or placed[other][0] != "north":
            fail(f"chained input {name} is not on the south edge with {other} on the north edge")
        if abs(placed[other][1] - offset) > 1e-6:
            fail(f"{name} at {number(offset)} µm and {other} at {number(placed[other][1])} µm differ")

    rows = []
    order = {"west": 0, "south": 1, "north": 2, "east": 3}

    def position(item):
        key, bits = item
        return order[key[2]], key[4], min(offset for _, offset in bits)

    for key, bits in sorted(signals.items(), key=position):
        base, direction, edge, layer, (_, text) = key
        if bits[0][0] is None:
            if len(bits) != 1:
                fail(f"port {base} appears {len(bits)} times")
            entries = [(base, number(bits[0][1]), "–")]
        else:
            entries = bus_rows(base, bits)
        for port, offset, pitch in entries:
            rows.append((f"``{port}``", direction, edge, layer, offset, pitch, text))
    rows.extend((f"``{row[0]}``",) + row[1:] for row in supply)

    source = os.path.relpath(os.path.abspath(arguments.lef), ROOT)
    lines = [f".. Generated by scripts/pin_table.py from {source}. Run it again rather than edit this file.", ""]
    lines.extend(textwrap.wrap(
        f"Offsets are pin centres in µm from the south-west corner of the {number(width)} × {number(height)} µm "
        f"outline, along the pin's edge. Each of the {len(partners)} chained inputs on the south edge has its "
        f"output on the north edge at the same offset.", 100))
    lines.append("")
    lines.extend(table(("port", "dir", "edge", "layer", "offset (µm)", "pitch (µm)", "budget"), rows))
    if notes:
        lines.append("")
        lines.extend(textwrap.wrap(" ".join(notes), 100))
    text = "\n".join(lines) + "\n"

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
