#!/usr/bin/env python3
"""The hand-off netlist against the final netlist that sign-off writes."""

import argparse
import re
import sys
from pathlib import Path

# Escaped identifiers run to the next white space, so they are taken whole
# before comments and punctuation.
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}


def physical_masters(lefs):
    """Masters of the LEF files whose pins are all supply pins, and every master's name."""
    masters, signals = set(), set()
    for path in lefs:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.add(macro)
            elif words[0] == "PIN" and macro:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    signals.add(macro)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters - signals, masters


def net_name(tokens):
    """One connection as a name: escapes dropped, a bit select joined to its name."""
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


def statements(path, design):
    """Token lists of the design module's statements, each without its semicolon."""
    tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and net_name([tokens[index + 1]]) == design:
            start = index
            break
    if start is None:
        raise SystemExit(f"{path}: no module {design}")
    statement = []
    for token in tokens[start:]:
        if token == "endmodule":
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    raise SystemExit(f"{path}: module {design} has no endmodule")


def read_netlist(path, design):
    """Ports with their directions, cells with their masters and pin connections, and assigns."""
    ports, cells, assigns = {}, {}, set()
    for words in statements(path, design):
        kind = words[0] if words else ""
        if kind == "module" or not words:
            continue
        if kind in DECLARATIONS:
            names = words[1:]
            bits = [None]
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                step = 1 if lsb >= msb else -1
                bits = range(msb, lsb + step, step)
                names = names[5:]
            if kind != "wire":
                for name in (net_name([word]) for word in names if word != ","):
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = kind
            continue
        if kind == "assign":
            equals = words.index("=")
            assigns.add((net_name(words[1:equals]), net_name(words[equals + 1:])))
            continue

        # Cell: MASTER NAME ( .PIN(NET), ... )
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise SystemExit(f"{path}: cannot read the statement '{' '.join(words[:8])} ...'")
        master, name = words[0], net_name([words[1]])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise SystemExit(f"{path}: cell {name} has a connection that is not by pin name")
            pin = words[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            net = net_name(words[index + 3:end - 1])
            if net:
                pins[pin] = net
            index = end
        cells[name] = (master, pins)
    return ports, cells, assigns


def read_instances(path, design):
    """Instance names and their masters in the design's module."""
    _, cells, _ = read_netlist(path, design)
    return {name: master for name, (master, _) in cells.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="the hand-off netlist")
    parser.add_argument("signoff", type=Path, help="sign-off's final netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    for path in [args.handoff, args.signoff, *args.lef]:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"{path}: missing or empty")
            return 1
    physical, known = physical_masters(args.lef)

    # Sign-off's netlist leaves out the fillers, taps and decaps, which have no
    # signal pins, while the hand-off lists them without connections. Cells of
    # those masters are set aside on both sides. Escaped names are compared
    # without their backslash, so that a name that one writer escapes and the
    # other does not still matches. Neither writer puts assigns in this block's
    # netlist today, but any that appear are compared as pairs of nets.
    netlists = {}
    for label, path in (("hand-off", args.handoff), ("sign-off", args.signoff)):
        ports, cells, assigns = read_netlist(path, args.design)
        unknown = sorted({master for master, _ in cells.values()} - known)
        if unknown:
            print(f"{path}: masters {', '.join(unknown[:5])} are in none of the LEF files")
            return 1
        signal = {name: cell for name, cell in cells.items() if cell[0] not in physical}
        nets = {net for _, pins in signal.values() for net in pins.values()}
        nets.update(name for pair in assigns for name in pair)
        print(f"{label} {path}: {len(ports)} ports, {len(signal)} cells with signal pins, "
              f"{len(cells) - len(signal)} without, {len(nets)} nets, {len(assigns)} assigns")
        netlists[label] = (ports, signal, nets, assigns)

    (handoff_ports, handoff_cells, handoff_nets, handoff_assigns), \
        (signoff_ports, signoff_cells, signoff_nets, signoff_assigns) = netlists["hand-off"], netlists["sign-off"]
    faults = []
    for port in sorted(set(handoff_ports) ^ set(signoff_ports))[:5]:
        faults.append(f"port {port} is in one netlist only")
    for port in sorted(set(handoff_ports) & set(signoff_ports)):
        if handoff_ports[port] != signoff_ports[port]:
            faults.append(f"port {port} is {handoff_ports[port]} in the hand-off, {signoff_ports[port]} in sign-off's")
    for name in sorted(set(signoff_cells) - set(handoff_cells))[:5]:
        faults.append(f"cell {name} ({signoff_cells[name][0]}) is missing from the hand-off netlist")
    for name in sorted(set(handoff_cells) - set(signoff_cells))[:5]:
        faults.append(f"cell {name} ({handoff_cells[name][0]}) is not in sign-off's netlist")
    changed = rewired = 0
    for name in sorted(set(handoff_cells) & set(signoff_cells)):
        (handoff_master, handoff_pins), (signoff_master, signoff_pins) = handoff_cells[name], signoff_cells[name]
        if handoff_master != signoff_master:
            changed += 1
            if changed <= 5:
                faults.append(f"cell {name} is {handoff_master} in the hand-off, {signoff_master} in sign-off's netlist")
        elif handoff_pins != signoff_pins:
            rewired += 1
            if rewired <= 5:
                pin = min(set(handoff_pins) ^ set(signoff_pins) or
                          {pin for pin in handoff_pins if handoff_pins[pin] != signoff_pins[pin]})
                faults.append(f"cell {name} pin {pin} is on {handoff_pins.get(pin, 'no net')} in the hand-off, "
                              f"on {signoff_pins.get(pin, 'no net')} in sign-off's netlist")
    for net in sorted(signoff_nets - handoff_nets)[:5]:
        faults.append(f"net {net} is missing from the hand-off netlist")
    for net in sorted(handoff_nets - signoff_nets)[:5]:
        faults.append(f"net {net} is not in sign-off's netlist")
    for pair in sorted(handoff_assigns ^ signoff_assigns)[:5]:
        faults.append(f"assign {pair[0]} = {pair[1]} is in one netlist only")
    if len(handoff_cells) != len(signoff_cells):
        faults.append(f"{len(handoff_cells)} cells against sign-off's {len(signoff_cells)}")
    if changed or rewired:
        faults.append(f"{changed} cells of another master, {rewired} connected otherwise")
    if len(handoff_nets) != len(signoff_nets):
        faults.append(f"{len(handoff_nets)} nets against sign-off's {len(signoff_nets)}")
    if faults:
        print("\n".join(faults))
        print("hand-off netlist: differs from sign-off's")
        return 1
    print("hand-off netlist: same ports, cells, connections and nets as sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
