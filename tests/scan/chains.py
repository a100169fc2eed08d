#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CHAINS = 16


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    return text, cells


def loads_by_net(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "B", "SI") and net:
                loads.setdefault(net, []).append((name, pin))
    return loads


def chain_successors(cells, loads, net, chain):
    """Flops and the scan_out gate that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append((name, "flop", inversions))
            elif pin == "A" and name == f"scan_out_gate_{chain}":
                found.append((name, "gate", inversions))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and pins.get("Y"):
                queue.append((pins["Y"], inversions + ("INV" in master)))
    return found


def port_net(cells, loads, net):
    """The net that a gate output reaches through a row of port buffers."""
    seen = set()
    while net and net not in seen and len(loads.get(net, [])) == 1:
        seen.add(net)
        name, pin = loads[net][0]
        master, pins = cells[name]
        if pin != "A" or not master.startswith("BUF"):
            break
        net = pins.get("Y")
    return net


def trace(cells, loads, chain):
    """Flops in shift order and the number of inversions, or an error text."""
    net = f"scan_in[{chain}]"
    flops, inversions = [], 0
    while len(flops) <= len(cells):
        onward = chain_successors(cells, loads, net, chain)
        if len(onward) != 1:
            return flops, inversions, f"net {net} after {len(flops)} flops reaches {len(onward)} chain elements"
        name, kind, path_inversions = onward[0]
        inversions += path_inversions
        pins = cells[name][1]
        if kind == "gate":
            if not pins.get("B") or port_net(cells, loads, pins.get("Y")) != f"scan_out[{chain}]":
                return flops, inversions, f"{name} does not drive scan_out[{chain}]"
            return flops, inversions, None
        flops.append(name)
        inversions += 1
        net = pins.get("QN")
        if not net:
            return flops, inversions, f"{name} has no QN net"
    return flops, inversions, "chain does not end"


def read_report(path):
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "domain", "length"]:
        sys.exit(f"{path}: not a chain report")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            sys.exit(f"{path}: cannot read line '{line}'")
        lengths[int(words[0])] = (words[1], int(words[2]))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def command_describe(arguments):
    _, cells = read_netlist(arguments.netlist)
    loads = loads_by_net(cells)
    report = read_report(arguments.report)
    errors = []
    plusargs = []
    chained = set()
    print("chain domain length inversions")
    for chain in range(CHAINS):
        domain, length = report[chain]
        flops, inversions, error = trace(cells, loads, chain)
        chained.update(flops)
        if error:
            errors.append(f"chain {chain}: {error}")
        elif len(flops) != length:
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {length} in the report")
        print(f"{chain} {domain} {len(flops)} {inversions}")
        plusargs.append(f"+chain_length_{chain}={length} +chain_inverts_{chain}={inversions % 2}")

    # Spare flops are placed after the stitch and stay off the chains.
    outside = sorted(name for name, (master, _) in cells.items()
                     if master.startswith(("DFF", "SDF")) and name not in chained and not name.startswith("spare_"))
    print(f"flops outside the chains: {len(outside)}")
    if outside:
        errors.append(f"{len(outside)} flops outside the chains, first {', '.join(outside[:3])}")
    if errors:
        print("\n".join(errors))
        sys.exit(1)
    with open(arguments.plusargs, "w") as handle:
        handle.write("# Generated by tests/scan/chains.py from the chain report and the netlist\n")
        handle.write("\n".join(plusargs) + "\n")


def command_break(arguments):
    """Take one flop out of a chain: the flop after it reads the flop before it."""
    text, cells = read_netlist(arguments.netlist)
    flops, _, error = trace(cells, loads_by_net(cells), arguments.chain)
    if error or len(flops) < 3:
        sys.exit(f"chain {arguments.chain} cannot be traced in {arguments.netlist}: {error}")
    position = len(flops) // 2
    if arguments.among:
        with open(arguments.among) as handle:
            wanted = {word for line in handle if not line.startswith("#") for word in line.split()}
        inner = [index for index, name in enumerate(flops[:-1]) if name.lstrip("\\") in wanted or name in wanted]
        if not inner:
            sys.exit(f"chain {arguments.chain} holds none of the flops in {arguments.among} ahead of its last")
        position = inner[0]
    skipped, following = flops[position], flops[position + 1]
    bypass = cells[skipped][1]["SI"]
    wired = cells[following][1]["SI"]
    pattern = re.compile(r"(" + re.escape(following) + r"\s*\([^;]*?\.SI\()\s*" + re.escape(wired) + r"\s*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + bypass + " )", text, count=1)
    if count != 1:
        sys.exit(f"SI of {following} not found")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: {skipped} bypassed, {following} now shifts from {bypass}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    describe = commands.add_parser("describe", help="check the chains against the report and write the testbench's plusargs")
    describe.add_argument("netlist")
    describe.add_argument("--report", required=True)
    describe.add_argument("--plusargs", required=True)
    broken = commands.add_parser("break", help="copy the netlist with one flop bypassed")
    broken.add_argument("netlist")
    broken.add_argument("--chain", type=int, default=5)
    broken.add_argument("--among", help="bypass the chain's first flop named in this file instead of its middle one")
    broken.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"describe": command_describe, "break": command_break}[arguments.command](arguments)


if __name__ == "__main__":
    main()
