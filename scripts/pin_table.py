#!/usr/bin/env python3
"""Outline and pin table of a routed DEF, as reStructuredText."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "north", "south")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    sys.exit(f"pin_table.py: {message}")


def sections(path):
    """The header statements and the PINS section's statements of a DEF."""
    header, pins = [], []
    target = header
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                target = pins
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                target = None
            elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                target = header
                continue
            if target is not None:
                target.append(line)
    return " ".join(header), " ".join(pins)


def read_outline(header):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header)
    if not units or not die:
        fail("no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    rows = re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", header)
    if len(rows) < 2:
        fail("fewer than two horizontal rows, so the core can't be told")
    bottoms = sorted({int(row[1]) for row in rows})
    heights = sorted({upper - lower for lower, upper in zip(bottoms, bottoms[1:])})
    if len(heights) != 1 or heights[0] <= 0:
        fail(f"rows are not evenly stacked (pitches {heights})")
    core = (min(int(r[0]) for r in rows), min(int(r[1]) for r in rows),
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows), max(int(r[1]) for r in rows) + heights[0])
    return scale, tuple(int(value) for value in die.groups()), core, len(bottoms), heights[0]


def transform(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orientation]
    points = [turned(a, b) for a, b in corners]
    return (min(p[0] for p in points) + x, min(p[1] for p in points) + y,
            max(p[0] for p in points) + x, max(p[1] for p in points) + y)


def read_pins(text):
    pins = []
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed pin statement: {statement.strip()[:80]}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        port_shapes, place = [], None
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                fail(f"{pin['name']}: unparsed word {word}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if port_shapes and place is None:
                    fail(f"{pin['name']}: a port without a location")
                port_shapes = []
            elif keyword == "LAYER":
                layer = words[index]
                shape = words[index + 1:index + 9]
                if [shape[0], shape[3], shape[4], shape[7]] != ["(", ")", "(", ")"]:
                    fail(f"{pin['name']}: unparsed shape on {layer}")
                port_shapes.append((layer, tuple(int(value) for value in shape[1:3] + shape[5:7])))
                index += 9
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
                if orientation not in ORIENTATIONS:
                    fail(f"{pin['name']}: unknown orientation {orientation}")
                place = (x, y, orientation)
                pin["shapes"] += [(layer, transform(rect, *place)) for layer, rect in port_shapes]
                index += 5
            else:
                fail(f"{pin['name']}: unsupported pin keyword {keyword}")
        if not pin["shapes"]:
            fail(f"{pin['name']}: no placed shape")
        pins.append(pin)
    if not pins:
        fail("no pins")
    return pins


def edge_of(pin, die):
    """The die edge that the pin's shape touches, and its centre along that edge."""
    layers = {layer for layer, rect in pin["shapes"]}
    if len(pin["shapes"]) != 1:
        fail(f"{pin['name']}: {len(pin['shapes'])} shapes on {sorted(layers)}, one expected")
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    touching = [edge for edge, touches in zip(EDGES, (x1 <= die[0], x2 >= die[2], y2 >= die[3], y1 <= die[1])) if touches]
    if len(touching) != 1:
        fail(f"{pin['name']}: shape touches {touching or 'no die edge'}")
    edge = touching[0]
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, layer, along


def bits_text(indexes):
    """[hi:lo] for a whole range, else the first and last run and their stride."""
    ordered = sorted(indexes, reverse=True)
    runs = [[ordered[0], ordered[0]]]
    for index in ordered[1:]:
        if index == runs[-1][1] - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    text = lambda run: f"[{run[0]}]" if run[0] == run[1] else f"[{run[0]}:{run[1]}]"
    if len(runs) == 1:
        return text(runs[0])
    lengths = {run[0] - run[1] + 1 for run in runs}
    strides = {a[0] - b[0] for a, b in zip(runs, runs[1:])}
    if len(runs) > 3 and len(lengths) == 1 and len(strides) == 1:
        return f"{text(runs[0])} to {text(runs[-1])}, {lengths.pop()} of every {strides.pop()}"
    return ", ".join(text(run) for run in runs)


def micron(value, scale):
    return f"{value / scale:.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--source", required=True, help="database and run that the DEF comes from, for the text")
    parser.add_argument("--rerun", required=True, help="command that regenerates the page, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, pin_text = sections(args.def_file)
    scale, die, core, row_count, row_height = read_outline(header)
    pins = read_pins(pin_text)

    # Signal buses by edge, layer and direction
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        edge, layer, along = edge_of(pin, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(edge, layer, bus, pin["direction"].lower())].append((index, along))

    rows = []
    for (edge, layer, bus, direction), members in groups.items():
        indexes = [index for index, along in members if index is not None]
        if indexes and len(indexes) != len(members):
            fail(f"{bus} is both a bus and a single pin on {edge} {layer}")
        if indexes:
            high = max(members)[1]
            low = min(members)[1]
            bits = bits_text(indexes)
        else:
            high = low = members[0][1]
            bits = "-"
        span = micron(high, scale) if high == low else f"{micron(high, scale)} to {micron(low, scale)}"
        start = min(along for index, along in members)
        order = -start if edge in ("west", "east") else start
        rows.append(((EDGES.index(edge), layer, order), [f"``{bus}``", bits, str(len(members)), direction, layer, edge, span]))
    rows = [row for key, row in sorted(rows, key=lambda item: item[0])]

    # Supply straps
    supply_lines = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({layer for layer, rect in pin["shapes"]})
        vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for layer, rect in pin["shapes"])
        across = 0 if vertical else 1
        widths = sorted({rect[across + 2] - rect[across] for layer, rect in pin["shapes"]})
        starts = sorted({rect[across] for layer, rect in pin["shapes"]})
        pitches = sorted({upper - lower for lower, upper in zip(starts, starts[1:])})
        low = min(rect[1 - across] for layer, rect in pin["shapes"])
        high = max(rect[3 - across] for layer, rect in pin["shapes"])
        supply_lines.append(
            f"``{pin['name']}`` is {len(pin['shapes'])} {'vertical' if vertical else 'horizontal'} straps on "
            f"{', '.join(layers)}, {' or '.join(micron(width, scale) for width in widths)} um wide"
            + (f" at a {micron(pitches[0], scale)} um pitch" if len(pitches) == 1 else "")
            + f", from {'y' if vertical else 'x'} = {micron(low, scale)} to {micron(high, scale)}.")

    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    lines = [
        f".. Generated by scripts/pin_table.py from {args.source}.",
        f"   Rerun with {args.rerun} rather than editing this file.",
        "",
        "Outline and pins",
        "================",
        "",
        f"The outline and pins below are those of {args.source}. Coordinates are in um",
        "from the die's lower-left corner, and a pin's position is the centre of its shape.",
        "",
    ]
    lines += table(["Box", "Lower left", "Upper right", "Size"], [
        ["Die", f"{micron(die[0], scale)}, {micron(die[1], scale)}", f"{micron(die[2], scale)}, {micron(die[3], scale)}",
         f"{micron(die_size[0], scale)} x {micron(die_size[1], scale)}"],
        ["Core", f"{micron(core[0], scale)}, {micron(core[1], scale)}", f"{micron(core[2], scale)}, {micron(core[3], scale)}",
         f"{micron(core_size[0], scale)} x {micron(core_size[1], scale)}, {row_count} rows of {micron(row_height, scale)}"],
    ])
    lines += [
        "",
        "Signal pins",
        "-----------",
        "",
        "A bus has one row for each edge and layer it uses. The span runs along the edge",
        "from the pin of the highest bit to that of the lowest, as y on the west and east",
        "edges and as x on the north and south edges.",
        "",
    ]
    lines += table(["Bus", "Bits", "Width", "Direction", "Layer", "Edge", "Span (um)"], rows)
    empty = [edge for edge in EDGES if edge not in {key[0] for key in groups}]
    if empty:
        lines += ["", f"The {' and '.join(empty)} {'edge has' if len(empty) == 1 else 'edges have'} no signal pins."]
    if supply_lines:
        lines += ["", "Supply pins", "-----------", ""]
        lines += supply_lines
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(pins)} pins in {len(rows)} rows")


if __name__ == "__main__":
    main()
