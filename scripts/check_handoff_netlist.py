#!/usr/bin/env python3
"""The hand-off netlist against the netlist that sign-off writes from the routed DEF."""

import argparse
import re
import sys
from pathlib import Path

from check_views import read_netlist, verilog_name

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_instances(path, design):
    """Instance names and their cells in the design's module."""
    instances = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[verilog_name(match.group(2))] = match.group(1)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="the hand-off netlist")
    parser.add_argument("signoff", type=Path, help="the netlist written from the routed DEF")
    parser.add_argument("--physical", type=Path, required=True, help="cells without signal pins, one a line")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    physical = set(args.physical.read_text().split())
    netlists = {}
    for label, path in (("hand-off", args.handoff), ("sign-off", args.signoff)):
        instances = read_instances(path, args.design)
        ports, nets = read_netlist(path, args.design)
        if not instances or not ports:
            print(f"{path}: no module {args.design} with ports and cells")
            return 1
        cells = {name: cell for name, cell in instances.items() if cell not in physical}
        wired = {net for net, count in nets.items() if count > 0}
        print(f"{label} {path.name}: {len(cells)} cells with signal pins, "
              f"{len(instances) - len(cells)} without, {len(wired)} nets")
        netlists[label] = (cells, wired, ports)

    faults = []
    (handoff_cells, handoff_nets, handoff_ports), (signoff_cells, signoff_nets, signoff_ports) = \
        netlists["hand-off"], netlists["sign-off"]
    if handoff_ports != signoff_ports:
        faults.append("the ports differ")
    for name in sorted(set(signoff_cells) - set(handoff_cells))[:5]:
        faults.append(f"cell {name} ({signoff_cells[name]}) is missing from the hand-off netlist")
    for name in sorted(set(handoff_cells) - set(signoff_cells))[:5]:
        faults.append(f"cell {name} ({handoff_cells[name]}) is not in sign-off's netlist")
    changed = sorted(name for name in set(handoff_cells) & set(signoff_cells)
                     if handoff_cells[name] != signoff_cells[name])
    for name in changed[:5]:
        faults.append(f"cell {name} is {handoff_cells[name]} in the hand-off, {signoff_cells[name]} in sign-off's netlist")
    for net in sorted(signoff_nets - handoff_nets)[:5]:
        faults.append(f"net {net} is missing from the hand-off netlist")
    for net in sorted(handoff_nets - signoff_nets)[:5]:
        faults.append(f"net {net} is not in sign-off's netlist")
    if len(handoff_cells) != len(signoff_cells):
        faults.append(f"{len(handoff_cells)} cells against sign-off's {len(signoff_cells)}")
    if len(handoff_nets) != len(signoff_nets):
        faults.append(f"{len(handoff_nets)} nets against sign-off's {len(signoff_nets)}")
    if faults:
        print("\n".join(faults))
        print("hand-off netlist: differs from sign-off's")
        return 1
    print("hand-off netlist: same cells and nets as sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
