#!/usr/bin/env python3
"""Remove the logic that no output, macro or kept register reads from a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
HEADER = re.compile(r"^module\s+\S+\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"^  output\s+(\[\d+:\d+\]\s+)?(\S+);", re.M)


def read_lefs(lef_paths):
    """Output pins and area of every macro in the LEF files."""
    outputs, areas = {}, {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 4 and words[0] == "SIZE" and master and pin is None:
                    areas[master] = float(words[1]) * float(words[3])
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[master].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return outputs, areas


def unit_names(text):
    """Names of the kept units' levels joined as in the flat netlist."""
    return re.sub(r"\b(u_\w+)/", r"\1.", text)


def write_record(source, target, removed_registers):
    """The register record without the swept registers, in flat names."""
    kept = []
    with open(source) as handle:
        for line in handle:
            line = unit_names(line)
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) > 2 and fields[2] in removed_registers:
                continue
            kept.append(line)
    with open(target, "w") as handle:
        handle.writelines(kept)


def write_counts(path, removed, cells, areas):
    """Synthesis counts less the swept cells, and the swept cells themselves."""
    masters = [cells[name][0] for name in removed]
    area = sum(areas.get(master, 0.0) for master in masters)
    buffers = sum(1 for master in masters if re.match(r"(BUF|HB)", master))
    ties = sum(1 for master in masters if master.startswith("TIE"))
    registers = sum(1 for master in masters if re.match(r"(DFF|SDF)", master))
    less = {"cells": len(masters), "logic_cells": len(masters) - buffers - ties, "buffers": buffers, "ties": ties,
            "area_um2": area, "cell_area_um2": area}
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in less:
                value = float(words[1]) - less[words[0]]
                text = f"{value:.1f}" if "." in words[1] else f"{int(value)}"
                line = f"{words[0]:<22} {text}\n"
            lines.append(line)
    lines.append(f"{'unread_cells':<22} {len(masters)}\n")
    lines.append(f"{'unread_registers':<22} {registers}\n")
    lines.append(f"{'unread_area_um2':<22} {area:.1f}\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def bits(net):
    """Single-bit names of a connection, which may be a bus slice."""
    net = net.strip()
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", net)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    if net.startswith("{"):
        return [bit for part in net.strip("{}").split(",") for bit in bits(part)]
    return [net] if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", net) else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--keep-master", action="append", default=[], help="masters never removed (regular expressions)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--removed", required=True, help="list of the removed cells")
    parser.add_argument("--record", nargs=2, metavar=("SOURCE", "TARGET"), help="register record to filter")
    parser.add_argument("--counts", help="synthesis counts to bring to the swept netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"{arguments.netlist}: not a flat netlist of one module")
    outputs_of, areas = read_lefs(arguments.lef)

    header = HEADER.search(text)
    if not header:
        sys.exit(f"{arguments.netlist}: no module header")
    top_outputs = set()
    for match in OUTPUT.finditer(text):
        width, name = match.groups()
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            top_outputs.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            top_outputs.add(name)
    if "\n  assign " in text:
        sys.exit(f"{arguments.netlist}: assign statements are not handled")

    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        if master not in outputs_of:
            sys.exit(f"{arguments.netlist}: {name} is a {master}, which no LEF describes")
        pins = {pin: bits(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span())
    if not cells:
        sys.exit(f"{arguments.netlist}: no cell instances found")

    readers = {}
    for name, (master, pins, _) in cells.items():
        for pin, nets in pins.items():
            if pin not in outputs_of[master]:
                for net in nets:
                    readers.setdefault(net, set()).add(name)

    keep = [re.compile(pattern) for pattern in arguments.keep_master]
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins, _) in cells.items():
            if name in removed or any(pattern.search(master) for pattern in keep):
                continue
            driven = [net for pin, nets in pins.items() if pin in outputs_of[master] for net in nets]
            if not outputs_of[master]:
                continue
            if any(net in top_outputs or readers.get(net, set()) - removed for net in driven):
                continue
            removed.add(name)
            changed = True

    pieces, position = [], 0
    for name, (_, _, (start, end)) in sorted(cells.items(), key=lambda item: item[1][2][0]):
        if name in removed:
            pieces.append(text[position:start])
            position = end
    pieces.append(text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))

    with open(arguments.removed, "w") as handle:
        handle.write("# Generated by scripts/sweep_netlist.py: cells that nothing reads\n")
        for name in sorted(removed):
            handle.write(f"{cells[name][0]}\t{name.lstrip(chr(92))}\n")
    if arguments.record:
        registers = {name.lstrip("\\") for name in removed if re.match(r"(DFF|SDF)", cells[name][0])}
        write_record(*arguments.record, registers)
    if arguments.counts:
        write_counts(arguments.counts, removed, cells, areas)
    print(f"sweep: {len(removed)} of {len(cells)} cells removed as unread")


if __name__ == "__main__":
    main()
