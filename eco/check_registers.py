#!/usr/bin/env python3
"""Registers of the patched RTL's synthesis against the frozen synthesis and the ECO's own list."""

import argparse
import sys


def kept_registers(path):
    kept = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "kept":
                kept[source] = (instance, pin, polarity)
    if not kept:
        sys.exit(f"{path}: no kept registers")
    return kept


def eco_registers(path):
    added = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            added[fields[0]] = fields[1]
    if not added:
        sys.exit(f"{path}: the ECO lists no registers")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="register record of the frozen synthesis")
    parser.add_argument("patched", help="register record of the patched RTL's synthesis")
    parser.add_argument("eco", help="registers that the ECO stage added, with their instances")
    arguments = parser.parse_args()

    frozen = kept_registers(arguments.frozen)
    patched = kept_registers(arguments.patched)
    added = eco_registers(arguments.eco)
    errors = []

    for source, kept in sorted(frozen.items()):
        if source not in patched:
            errors.append(f"frozen register {source} is gone")
        elif patched[source] != kept:
            errors.append(f"frozen register {source} changed: {kept} became {patched[source]}")

    new = {source: patched[source] for source in patched if source not in frozen}
    for source in sorted(set(new) - set(added)):
        errors.append(f"synthesis adds {source}, which the ECO does not")
    for source in sorted(set(added) - set(new)):
        errors.append(f"the ECO adds {source}, which synthesis does not keep")
    for source in sorted(set(added) & set(new)):
        if new[source][0] != added[source]:
            errors.append(f"{source} is {new[source][0]} in synthesis and {added[source]} in the ECO")
        if new[source][1:] != ("QN", "inverted"):
            errors.append(f"{source} is kept on {new[source][1]} ({new[source][2]}), not on QN inverted")

    print(f"registers: {len(frozen)} frozen, {len(patched)} after the patch, {len(new)} new, {len(added)} added by the ECO")
    if errors:
        print("\n".join(errors))
        sys.exit(1)
    print("registers: the frozen ones unchanged, the new ones exactly those of the ECO")


if __name__ == "__main__":
    main()
