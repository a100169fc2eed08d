#!/usr/bin/env python3
"""Wiring of a patched DEF against its start: which nets changed, on which layers."""

import argparse
import re
import sys
from collections import defaultdict

SECTIONS = ("NETS", "SPECIALNETS")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def via_layers(name):
    """Metals that a via joins, from the kit's names (VIA45 joins M4 and M5)."""
    match = VIA_LAYERS.match(name)
    if not match:
        return None
    return {f"M{match.group(1)}", f"M{match.group(2)}", f"V{match.group(1)}"}


def read_wiring(path):
    """Per net: its pins and its routing elements with every point written out."""
    nets = {}
    section = None
    statement = []

    def finish():
        words = " ".join(statement).replace(";", " ").split()
        statement.clear()
        if len(words) < 2 or words[0] != "-":
            return
        name = f"{section}:{words[1]}"
        pins, elements = set(), []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        layer, last, current, width = None, None, [], None
        routed = False
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                if current:
                    elements.append(tuple(current))
                layer, last, current = words[index + 2], None, [words[index + 2]]
                index += 3
                if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    current.append(f"w{words[index]}")
                    index += 1
                continue
            if word == "+":
                routed = False
                index += 1
                continue
            if not routed:
                index += 1
                continue
            if word == "NEW":
                if current:
                    elements.append(tuple(current))
                layer, last, current = words[index + 1], None, [words[index + 1]]
                index += 2
                if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    current.append(f"w{words[index]}")
                    index += 1
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if last is not None:
                    values = [last[k] if v == "*" and k < 2 else v for k, v in enumerate(values)]
                last = values[:2]
                current.append("(" + " ".join(values) + ")")
                index = end + 1
                continue
            if word == "RECT":
                end = words.index(")", index)
                current.append("RECT" + " ".join(words[index + 2:end]))
                index = end + 1
                continue
            current.append(word)
            index += 1
        if current:
            elements.append(tuple(current))
        nets[name] = (pins, elements)

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                    section = words[0]
                continue
            if stripped == f"END {section}":
                if statement:
                    finish()
                section = None
                continue
            if stripped.startswith("- ") and statement:
                finish()
            if stripped:
                statement.append(stripped)
                if stripped.endswith(";"):
                    finish()
    return nets


def shapes(elements):
    """Elements as shapes: collinear wires merged, vias and patches by place."""
    lines = defaultdict(list)
    others = set()
    for element in elements:
        layer, points = element[0], []
        for word in element[1:]:
            if word.startswith("("):
                values = word[1:-1].split()
                points.append(tuple(int(v) for v in values[:2]) + (values[2] if len(values) > 2 else "",))
            elif word.startswith("RECT"):
                x, y = points[-1][:2]
                dx0, dy0, dx1, dy1 = (int(v) for v in word[4:].split())
                others.add((layer, "rect", x + dx0, y + dy0, x + dx1, y + dy1))
            elif via_layers(word) or word.startswith("VIA"):
                x, y = points[-1][:2]
                others.add((word, "via", x, y))
            elif word.startswith("w"):
                layer = f"{layer}:{word}"
            else:
                others.add((layer, "word", word))
        for start, end in zip(points, points[1:]):
            if start[0] == end[0]:
                key = (layer, "x", start[0], start[2] + end[2])
                lines[key].append(tuple(sorted((start[1], end[1]))))
            elif start[1] == end[1]:
                key = (layer, "y", start[1], start[2] + end[2])
                lines[key].append(tuple(sorted((start[0], end[0]))))
            else:
                others.add((layer, "diagonal", start, end))
    merged = set()
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for span_low, span_high in spans[1:]:
            if span_low <= high:
                high = max(high, span_high)
            else:
                merged.add(key + (low, high))
                low, high = span_low, span_high
        merged.add(key + (low, high))
    return merged | others


def shape_layers(shape):
    found = via_layers(shape[0])
    return found if found else {shape[0].split(":")[0]}


def element_layers(element):
    layers = {element[0]}
    for word in element[1:]:
        found = via_layers(word)
        if found:
            layers |= found
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the released DEF")
    parser.add_argument("patched", help="the DEF after the change")
    parser.add_argument("--held", required=True, help="layers that must not change, such as M5,M6,V4")
    parser.add_argument("--touched", help="file of the nets that the change may touch, one a line")
    parser.add_argument("--report", help="file for the table of changed nets")
    args = parser.parse_args()

    held = set(args.held.split(","))
    allowed = set()
    if args.touched:
        with open(args.touched) as handle:
            allowed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    start, patched = read_wiring(args.start), read_wiring(args.patched)
    if not start or not patched:
        print("no nets read from one of the DEFs")
        return 2

    faults, rows = [], []
    for name in sorted(set(start) | set(patched)):
        before = start.get(name, (set(), []))
        after = patched.get(name, (set(), []))
        if before == after:
            continue
        before_shapes, after_shapes = shapes(before[1]), shapes(after[1])
        removed = sorted(before_shapes - after_shapes, key=str)
        added = sorted(after_shapes - before_shapes, key=str)
        layers = sorted(set().union(*[shape_layers(e) for e in removed + added])) if removed or added else []
        net = name.split(":", 1)[1]
        kind = "new" if name not in start else "removed" if name not in patched else "changed"
        rows.append((net, kind, len(before[0]), len(after[0]), len(removed), len(added), ",".join(layers)))
        if allowed and net not in allowed:
            faults.append(f"{net}: not a net of the change, but its {'pins' if before[0] != after[0] else 'wiring'} changed")
        for shape in removed:
            if shape_layers(shape) & held:
                faults.append(f"{net}: held-layer shape removed: {shape}")
        for shape in added:
            if shape_layers(shape) & held:
                faults.append(f"{net}: held-layer shape added: {shape}")

    lines = [f"{'net':40} {'kind':8} {'pins':>9} {'removed':>8} {'added':>6}  layers"]
    for net, kind, pins_before, pins_after, removed, added, layers in rows:
        lines.append(f"{net:40} {kind:8} {pins_before:>4}>{pins_after:<4} {removed:>8} {added:>6}  {layers}")
    lines.append(f"{len(rows)} nets changed of {len(start)}; held layers {','.join(sorted(held))}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for fault in faults[:50]:
        print("FAULT", fault)
    if faults:
        print(f"{len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
