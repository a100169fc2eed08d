#!/usr/bin/env python3
"""Routing DEF for a metal-only change, and the splice of its wires back into the patched DEF.

scratch: every net outside the change becomes a special net with its wires
as they are, so that the router can move none of them; each grown net lends
one of its pins to a branch net, which joins it to the new loads.
splice: the routed nets and branches go back into the patched DEF.
"""

import argparse
import re
import sys


def read_widths(lef_path):
    widths, layer = {}, None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def split_def(path):
    """Head, NETS statements, tail; SPECIALNETS statements inside the head or tail are left as text."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    statements, current = [], []
    for line in lines[start + 1:end]:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current:
        raise SystemExit(f"unterminated net statement in {path}")
    return lines[:start], statements, lines[end + 1:]


def net_name(statement):
    return statement.split()[1]


def pins_and_routing(statement):
    """The statement's head (name, pins, properties) and its routing text."""
    body = statement.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+\s*ROUTED\b", body)
    if not match:
        return body, ""
    return body[:match.start()].rstrip(), body[match.end():].strip()


def routing_elements(routing):
    """Routing text split into elements: layer and the words after it."""
    elements = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            elements.append(words)
    return elements


def special_paths(elements, widths, dbu):
    """Regular wiring as special paths with explicit widths and no implied extension."""
    paths = []
    for words in elements:
        layer = words[0]
        width = round(widths[layer] * dbu)
        points, index, last = [], 1, None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:end])
                x, y = last
                x0, y0, x1, y1 = x + dx0, y + dy0, x + dx1, y + dy1
                # A special wire's width must be even, so an odd patch grows
                # by one unit, which only widens a held obstacle.
                if x1 - x0 >= y1 - y0:
                    span = y1 - y0 + (y1 - y0) % 2
                    middle = y0 + span // 2
                    paths.append(f"{layer} {span} ( {x0} {middle} ) ( {x1} {middle} )")
                else:
                    span = x1 - x0 + (x1 - x0) % 2
                    middle = x0 + span // 2
                    paths.append(f"{layer} {span} ( {middle} {y0} ) ( {middle} {y1} )")
                index = end + 1
            elif word.startswith("VIA"):
                paths.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
                index += 1
            else:
                raise SystemExit(f"cannot convert routing word '{word}'")
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                low, high = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                paths.append(f"{layer} {width} ( {low} {y0} ) ( {high} {y0} )")
            elif x0 == x1:
                low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                paths.append(f"{layer} {width} ( {x0} {low} ) ( {x0} {high} )")
            else:
                raise SystemExit("diagonal wire segment")
    return paths


def read_changes(path):
    route, branches = set(), {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "route":
                route.add(words[1])
            elif words[0] == "branch":
                branches[words[1]] = (words[2], words[3], [tuple(words[i:i + 2]) for i in range(4, len(words), 2)])
            else:
                raise SystemExit(f"cannot read '{line.strip()}' in {path}")
    return route, branches


def scratch(args):
    widths = read_widths(args.lef)
    head, statements, tail = split_def(args.input)
    dbu = next(int(float(line.split()[3])) for line in head if line.startswith("UNITS DISTANCE MICRONS"))
    route, branches = read_changes(args.changes)
    regular, special = [], []
    found = set()
    for statement in statements:
        name = net_name(statement)
        found.add(name)
        if name in route:
            regular.append(statement)
            continue
        net_head, routing = pins_and_routing(statement)
        if name in branches:
            source_inst, source_pin, loads = branches[name]
            source = f"( {source_inst} {source_pin} )"
            if source not in net_head:
                raise SystemExit(f"branch of {name}: no pin {source}")
            net_head = net_head.replace(source, "", 1)
            for inst, pin in loads:
                net_head = net_head.replace(f"( {inst} {pin} )", "", 1)
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in loads)
            regular.append(f"    - metal_branch.{name} {source} {pins} + USE SIGNAL ;\n")
        paths = special_paths(routing_elements(routing), widths, dbu) if routing else []
        text = "    " + net_head.strip()
        for index, path in enumerate(paths):
            text += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {path}"
        special.append(text + " ;\n")
    missing = (route | set(branches)) - found
    if missing:
        raise SystemExit(f"nets of the change not in {args.input}: {', '.join(sorted(missing))}")

    out_head = []
    for line in head:
        out_head.append(line)
    tail_text = "".join(tail)
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", tail_text, re.M | re.S)
    if match:
        count = int(match.group(1)) + len(special)
        tail_text = tail_text[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(special) + tail_text[match.end() - len("END SPECIALNETS"):]
    else:
        head_text = "".join(out_head)
        match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head_text, re.M | re.S)
        if not match:
            raise SystemExit("no SPECIALNETS section")
        count = int(match.group(1)) + len(special)
        head_text = head_text[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(special) + "END SPECIALNETS\n" + head_text[match.end():]
        out_head = [head_text]
    with open(args.output, "w") as handle:
        handle.write("".join(out_head))
        handle.write(f"NETS {len(regular)} ;\n")
        handle.write("".join(regular))
        handle.write("END NETS\n")
        handle.write(tail_text)
    print(f"scratch DEF: {len(regular)} nets to route, {len(special)} held as special nets")
    return 0


def splice(args):
    route, branches = read_changes(args.changes)
    _, routed_statements, _ = split_def(args.routed)
    wiring = {}
    for statement in routed_statements:
        name = net_name(statement)
        _, routing = pins_and_routing(statement)
        if name.startswith("metal_branch."):
            name = name[len("metal_branch."):]
        wiring[name] = routing
    for name in route | set(branches):
        if not wiring.get(name):
            raise SystemExit(f"the router left {name} without wires")
    head, statements, tail = split_def(args.input)
    out = []
    for statement in statements:
        name = net_name(statement)
        if name in route or name in branches:
            net_head, routing = pins_and_routing(statement)
            if name in route and routing:
                raise SystemExit(f"{name} is to be routed but still has wires")
            text = net_head + (f"\n      + ROUTED {routing}" if routing else "")
            added = wiring[name]
            text += f"\n      {'NEW' if routing else '+ ROUTED'} {added}"
            statement = text + " ;\n"
        out.append(statement)
    with open(args.output, "w") as handle:
        handle.write("".join(head))
        handle.write(f"NETS {len(out)} ;\n")
        handle.write("".join(out))
        handle.write("END NETS\n")
        handle.write("".join(tail))
    print(f"spliced {len(route)} routed nets and {len(branches)} branches into {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("input")
    first.add_argument("--changes", required=True)
    first.add_argument("--lef", required=True, help="technology LEF, for the layers' widths")
    first.add_argument("--output", required=True)
    second = commands.add_parser("splice")
    second.add_argument("input")
    second.add_argument("--changes", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--output", required=True)
    args = parser.parse_args()
    return scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
