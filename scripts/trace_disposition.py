#!/usr/bin/env python3
"""Finds the nets of the beat-0 disposition logic that the ICMP punt taps, by simulation of the routed netlist."""

import argparse
import glob
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fake|TIE)")
DISP_REGISTERS = [r"\u_parser.first_disp[0]$_DFF_P_", r"\u_parser.first_disp[1]$_DFF_P_"]

# Byte 23 (protocol) sits in pin_data[327:320]; ICMP is 0x01.
PROTOCOL_BITS = range(320, 328)


def read_netlist(path):
    instances, driver, loads = {}, {}, defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, driver, loads


def read_functions(pattern):
    functions = {}
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


def cone(instances, driver, roots):
    gates, leaves, seen = set(), set(), set()
    stack = [instances[root][1]["D"] for root in roots]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            leaves.add((net, None))
            continue
        name, pin = driver[net]
        if SEQUENTIAL.match(instances[name][0]):
            leaves.add((net, name))
            continue
        gates.add(name)
        stack.extend(n for p, n in instances[name][1].items() if p != pin)
    return gates, leaves


class Stimulus:
    """Random beat-0 states, biased so that every recognition step is reached."""

    def __init__(self, count, seed):
        self.count, self.mask = count, (1 << count) - 1
        rng = random.Random(seed)
        self.rng = rng
        self.pin = {bit: self.bits(0.5) for bit in range(512)}
        self.address = [[self.bits(0.5) for _ in range(32)] for _ in range(8)]
        self.valid = [self.bits(0.6) for _ in range(8)]
        self.taken, self.sop, self.open, self.eop = self.bits(0.9), self.bits(0.8), self.bits(0.3), self.bits(0.5)
        self.empty = [self.bits(0.5) for _ in range(6)]
        copy = self.bits(0.7)
        for vector in range(count):
            if (copy >> vector) & 1:
                entry = rng.randrange(8)
                for bit in range(32):
                    self.set_bit(511 - 8 * 30 - (31 - bit), vector, (self.address[entry][bit] >> vector) & 1)
        for byte, value, share in ((12, 0x08, 0.8), (13, 0x00, 0.8), (14, 0x45, 0.7), (23, 17, 0.4), (20, 0, 0.7),
                                   (21, 0, 0.7), (36, 0x08, 0.7), (37, 0x68, 0.7), (42, 0x30, 0.6), (43, 0xFF, 0.7),
                                   (23, 1, 0.25)):
            self.force_byte(byte, value, share)

    def bits(self, share):
        value = 0
        for vector in range(self.count):
            if self.rng.random() < share:
                value |= 1 << vector
        return value

    def set_bit(self, position, vector, value):
        if value:
            self.pin[position] |= 1 << vector
        else:
            self.pin[position] &= ~(1 << vector)

    def force_byte(self, byte, value, share):
        chosen = self.bits(share)
        for k in range(8):
            position = 511 - 8 * byte - k
            if (value >> (7 - k)) & 1:
                self.pin[position] |= chosen
            else:
                self.pin[position] &= ~chosen

    def stored(self, register):
        """RTL value of a register bit, by its instance name."""
        index = re.search(r"\[(\d+)\]", register)
        if "pin_data[" in register:
            return self.pin[int(index.group(1))]
        if "pin_empty[" in register:
            return self.empty[int(index.group(1))]
        for name, value in (("pin_eop", self.eop), ("pin_sop", self.sop), ("pin_taken", self.taken), ("frame_open", self.open)):
            if name in register:
                return value
        if "cfg_lep_valid[" in register:
            return self.valid[int(index.group(1))]
        entry = re.search(r"g_entry\[(\d+)\]\.address_word\[(\d+)\]", register)
        if entry:
            return self.address[int(entry.group(1))][int(entry.group(2))]
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the released routed netlist")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files that give the cell functions")
    parser.add_argument("--taps", required=True, help="output: role and net of each tap")
    parser.add_argument("--report", required=True, help="output: what the trace found")
    parser.add_argument("--vectors", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    instances, driver, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    missing = [name for name in DISP_REGISTERS if name not in instances]
    if missing:
        print(f"no register {missing[0]} in {args.netlist}")
        return 1
    gates, leaves = cone(instances, driver, DISP_REGISTERS)

    stimulus = Stimulus(args.vectors, args.seed)
    mask = stimulus.mask
    value = {}
    for net, register in leaves:
        stored = stimulus.stored(register) if register else None
        if stored is None:
            print(f"cannot drive leaf {net} ({register or 'port'}) of the disposition cone")
            return 1
        pin = next(p for p, n in instances[register][1].items() if n == net)
        # Registers hold their RTL value, so QN carries the complement.
        value[net] = (~stored & mask) if pin == "QN" else stored

    def evaluate(net):
        if net in value:
            return value[net]
        order = [net]
        while order:
            current = order[-1]
            name, out = driver[current]
            master, pins = instances[name]
            pending = [n for p, n in pins.items() if p != out and n not in value]
            if pending:
                order.extend(pending)
                continue
            order.pop()
            if current in value:
                continue
            if master not in functions or out not in functions[master]:
                raise SystemExit(f"no Liberty function for {master} pin {out}")
            inputs = {p: value[n] for p, n in pins.items() if p != out}
            value[current] = eval(functions[master][out], {}, {"v": inputs}) & mask
        return value[net]

    for name in sorted(gates):
        for pin, net in instances[name][1].items():
            if driver.get(net, (None,))[0] == name:
                evaluate(net)

    # Reference functions from the RTL's beat-0 recognition
    def both(*terms):
        result = mask
        for term in terms:
            result &= term
        return result

    def invert(term):
        return ~term & mask

    s = stimulus
    start = both(s.taken, s.sop, invert(s.open))
    closing = both(s.taken, s.sop, s.open)
    middle = both(s.taken, invert(s.sop), s.open)
    last = closing | both(s.eop, start | middle)
    empty = [both(invert(closing), bit) for bit in s.empty]

    def within(byte):
        """Byte inside the frame: not the last beat, or the last beat's empty count small enough."""
        result = invert(last)
        for vector in range(s.count):
            count = sum(((empty[k] >> vector) & 1) << k for k in range(6))
            if count <= 63 - byte:
                result |= 1 << vector
        return result

    def byte_bits(byte):
        kept = within(byte)
        return [both(s.pin[511 - 8 * byte - k], kept) for k in range(8)]

    def byte_is(byte, constant):
        result = mask
        for k, bit in enumerate(byte_bits(byte)):
            result &= bit if (constant >> (7 - k)) & 1 else invert(bit)
        return result

    destination = byte_bits(30) + byte_bits(31) + byte_bits(32) + byte_bits(33)
    any_hit = 0
    for entry in range(8):
        hit = s.valid[entry]
        for bit in range(32):
            hit &= invert(destination[31 - bit] ^ s.address[entry][bit])
        any_hit |= hit
    version = byte_bits(14)
    step1 = both(byte_is(12, 0x08), byte_is(13, 0x00), invert(version[0]), version[1], invert(version[2]), invert(version[3]), any_hit)
    protocol_mask = within(23)
    icmp = both(byte_is(23, 1))

    lines = [f"Disposition cone: {len(gates)} gates, {len(leaves)} register outputs; {s.count} vectors, seed {args.seed}",
             f"Vectors passing step 1: {bin(step1).count('1')}, ICMP: {bin(icmp).count('1')}, both: {bin(step1 & icmp).count('1')}"]

    def equal_nets(target):
        return sorted(n for n, v in value.items() if v == target and driver.get(n) and driver[n][0] in gates)

    step1_nets = equal_nets(step1)
    mask_nets = equal_nets(protocol_mask)
    lines.append("Nets equal to step 1's result: " + (", ".join(step1_nets) or "none"))
    lines.append("Nets equal to byte 23's end-of-frame mask: " + (", ".join(mask_nets) or "none"))

    # Protocol literals: QN is 1 where a bit of 0x01 must be 0; bit 0 must be 1.
    literals = {}
    for bit in PROTOCOL_BITS:
        register = rf"\u_parser.pin_data[{bit}]$_DFF_P_"
        if register not in instances:
            print(f"no register {register}")
            return 1
        literals[f"qn{bit}" if bit != 320 else "bit320"] = (~value_of(stimulus, bit) & mask) if bit != 320 else value_of(stimulus, bit)
    names = sorted(literals)
    products = {}
    for size in range(2, len(names) + 1):
        for subset in itertools.combinations(names, size):
            products.setdefault(both(*[literals[n] for n in subset]), subset)
    partial = None
    for net in sorted(value):
        if driver.get(net) and driver[net][0] in gates and value[net] in products:
            subset = products[value[net]]
            if partial is None or len(subset) > len(partial[1]):
                partial = (net, subset)
    if partial:
        lines.append(f"Largest product of protocol bits on one net: {partial[0]} = {' & '.join(partial[1])}")
    else:
        lines.append("No net holds a product of protocol bits")

    faults = []
    if len(step1_nets) != 1:
        faults.append(f"{len(step1_nets)} nets equal step 1's result, the change needs exactly one")
    if not mask_nets:
        faults.append("no net equals byte 23's end-of-frame mask")
    if not partial or "bit320" not in partial[1]:
        faults.append("no net holds a product of the protocol bits with bit 0")
    terms = []
    if not faults:
        remaining = [n for n in names if n not in partial[1]]
        for literal in remaining:
            bit = int(literal[2:])
            terms.append(instances[rf"\u_parser.pin_data[{bit}]$_DFF_P_"][1]["QN"])
        terms.append(partial[0])
        # The mask net with the most loads is the buffered one, whose driver is strongest.
        terms.append(max(mask_nets, key=lambda n: (len(loads[n]), n)))
        check = mask
        for term in terms:
            check &= value[term]
        if check != icmp & protocol_mask:
            faults.append("the chosen terms do not give protocol 1 after the end-of-frame mask")
        lines.append("ICMP terms: " + ", ".join(terms))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [f"FAULT {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    if faults:
        for fault in faults:
            print("FAULT", fault)
        return 1
    with open(args.taps, "w") as handle:
        handle.write("# Generated by scripts/trace_disposition.py from the released netlist\n")
        handle.write(f"step1\t{plain(step1_nets[0])}\n")
        for term in terms:
            handle.write(f"icmp_term\t{plain(term)}\n")
    return 0


def value_of(stimulus, bit):
    return stimulus.pin[bit]


def plain(net):
    """Database name of a netlist name: no escape, no trailing space."""
    return net[1:] if net.startswith("\\") else net


if __name__ == "__main__":
    sys.exit(main())
