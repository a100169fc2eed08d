#!/usr/bin/env python3
"""Port path slacks under the hand-off constraints against the project's own."""

import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
SPARE = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")


def spare_pin(pin):
    return SPARE.match(pin.rsplit("/", 1)[0]) is not None


def nearest_functional(pins, mean, pin, tolerance):
    """Whether pin lies within tolerance as near the mean as the nearest functional register."""
    if pin not in pins or mean is None:
        return False
    middle = {name: (early + late) / 2 for name, (early, late) in pins.items()}
    nearest = min(abs(time - mean) for name, time in middle.items() if not spare_pin(name))
    return abs(middle[pin] - mean) <= nearest + tolerance


def read_slacks(path):
    """Worst slack and basis of each path, keyed by check, port, start, end and clocks."""
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"{path}: missing or empty")
    paths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            raise SystemExit(f"{path}:{number}: {len(fields)} fields, not 8")
        try:
            slack, basis = float(fields[6]), float(fields[7])
        except ValueError:
            raise SystemExit(f"{path}:{number}: no slack in '{line}'")
        key = tuple(fields[:6])
        if key not in paths or slack < paths[key][0]:
            paths[key] = (slack, basis)
    return paths


def read_arrivals(path):
    """Register clock pin arrivals by clock and pin, the reference pin chosen for each clock and
    the helper's mean arrival of each clock."""
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"{path}: missing or empty")
    registers, references, means = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) == 3 and fields[0] == "mean":
                means[fields[1]] = float(fields[2])
                continue
            if len(fields) != 5 or fields[0] not in ("register", "reference"):
                raise ValueError
            kind, clock, pin, early, late = fields
            times = (float(early), float(late))
        except ValueError:
            raise SystemExit(f"{path}:{number}: not a register, reference or mean line")
        if kind == "register":
            registers.setdefault(clock, {})[pin] = times
        else:
            references[clock] = pin
    return registers, references, means


def sdc_references(path):
    pins = {}
    for clock, pattern in REFERENCE.findall(path.read_text()):
        pins.setdefault(clock, set()).add(pattern.replace("\\[", "[").replace("\\]", "]"))
    for clock, names in pins.items():
        if len(names) != 1:
            raise SystemExit(f"{path}: {clock} has {len(names)} reference pins")
    return {clock: names.pop() for clock, names in pins.items()}


def compare(args):
    failed = False
    for case in args.cases:
        corner, mode = case.split(":")
        stem = args.dir / f"{corner}_{mode}"
        project = read_slacks(Path(f"{stem}_project.tsv"))
        handoff = read_slacks(Path(f"{stem}_{args.tag}.tsv"))
        registers, chosen, means = read_arrivals(Path(f"{stem}_project_arrivals.tsv"))
        sdc = args.sdc_dir / f"{mode}_{corner}.sdc"
        named = sdc_references(sdc)
        # Both runs resolve the reference with the same procedure, so their
        # slacks alone would not show a wrong choice of register.
        for clock in sorted(named):
            if spare_pin(named[clock]):
                print(f"{corner} {mode}: {sdc.name} counts {clock} from {named[clock]}, a spare flop")
                failed = True
            elif not nearest_functional(registers.get(clock, {}), means.get(clock), named[clock], args.tolerance):
                print(f"{corner} {mode}: {sdc.name} counts {clock} from {named[clock]}, "
                      f"not the functional register nearest the mean arrival")
                failed = True
        for clock in sorted(set(named) | set(chosen)):
            if named.get(clock) != chosen.get(clock):
                print(f"{corner} {mode}: {sdc.name} counts {clock} from {named.get(clock, 'no pin')}, "
                      f"the project's constraints pick {chosen.get(clock, 'no pin')}")
                failed = True

        missing = sorted(set(project) - set(handoff))
        extra = sorted(set(handoff) - set(project))
        for key in missing[:5]:
            print(f"{corner} {mode}: {key[0]} path {key[2]} -> {key[3]} is not timed under the hand-off constraints")
        for key in extra[:5]:
            print(f"{corner} {mode}: {key[0]} path {key[2]} -> {key[3]} is timed only under the hand-off constraints")
        if missing or extra:
            print(f"{corner} {mode}: {len(missing)} paths missing, {len(extra)} extra")
            failed = True

        common = sorted(set(project) & set(handoff))
        if not common:
            print(f"{corner} {mode}: no port path in common")
            failed = True
            continue
        worst = (0.0, None)
        over = []
        for key in common:
            difference = handoff[key][0] - project[key][0]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > args.tolerance:
                over.append((difference, key))
        if worst[1] is None:
            print(f"{corner} {mode}: {len(common)} port paths, all slacks equal")
        else:
            check, port, start, end = worst[1][:4]
            print(f"{corner} {mode}: {len(common)} port paths, worst difference {worst[0]:+.3f} ps "
                  f"({'setup' if check == 'max' else 'hold'}, {start} -> {end})")
        for difference, key in sorted(over, key=lambda item: -abs(item[0]))[:5]:
            print(f"{corner} {mode}: {'setup' if key[0] == 'max' else 'hold'} slack of {key[2]} -> {key[3]} "
                  f"differs by {difference:+.3f} ps")
        if over:
            print(f"{corner} {mode}: {len(over)} port paths differ by more than {args.tolerance} ps")
            failed = True
    if failed:
        print("hand-off constraints: port slacks differ from the project's")
        return 1
    print("hand-off constraints: port slacks match the project's")
    return 0


def misplace(args):
    """Hand-off constraints with the clock's reference moved to the register farthest from the mean
    arrival, or to the spare flop nearest it."""
    registers, _, means = read_arrivals(args.arrivals)
    pins = registers.get(args.clock)
    if not pins or args.clock not in means:
        raise SystemExit(f"{args.arrivals}: no register or no mean arrival of {args.clock}")
    middle = {pin: (early + late) / 2 for pin, (early, late) in pins.items()}
    mean = means[args.clock]
    if args.spare:
        spares = sorted(pin for pin in middle if spare_pin(pin))
        if not spares:
            raise SystemExit(f"{args.arrivals}: no spare flop of {args.clock}")
        target = min(spares, key=lambda pin: abs(middle[pin] - mean))
    else:
        target = max(sorted(middle), key=lambda pin: abs(middle[pin] - mean))
    escaped = target.replace("[", "\\[").replace("]", "\\]")
    text = args.sdc.read_text()
    moved, count = REFERENCE.subn(
        lambda match: f"-clock {match.group(1)} -reference_pin [get_pins {{{escaped}}}]"
        if match.group(1) == args.clock else match.group(0), text)
    if count == 0:
        raise SystemExit(f"{args.sdc}: no reference pin of {args.clock}")
    args.out.write_text(f"# Generated by scripts/check_handoff_sdc.py: {args.sdc.name} with {args.clock} "
                        f"counted from {target}, {middle[target] - mean:+.1f} ps from the mean\n" + moved)
    print(f"{args.out}: {args.clock} reference {target}, {middle[target] - mean:+.1f} ps from the mean arrival")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="compare the slack files of each corner and mode")
    check.add_argument("dir", type=Path, help="folder of CORNER_MODE_project.tsv, _TAG.tsv and _project_arrivals.tsv")
    check.add_argument("--cases", nargs="+", required=True, help="CORNER:MODE")
    check.add_argument("--sdc-dir", type=Path, required=True, help="folder of the hand-off MODE_CORNER.sdc")
    check.add_argument("--tag", default="handoff")
    # Both runs time the same database and parasitics from the same reference
    # pins, so a right file matches the project's slacks to the last printed
    # digit. A file for another corner names another register near the mean,
    # which can move every slack by less than half a picosecond.
    check.add_argument("--tolerance", type=float, default=0.01, help="ps")

    bad = commands.add_parser("misplace", help="write constraints with a far reference pin")
    bad.add_argument("sdc", type=Path)
    bad.add_argument("--spare", action="store_true", help="the spare flop nearest the mean in place of the farthest register")
    bad.add_argument("--arrivals", type=Path, required=True)
    bad.add_argument("--clock", required=True)
    bad.add_argument("--out", type=Path, required=True)

    args = parser.parse_args()
    return compare(args) if args.command == "compare" else misplace(args)


if __name__ == "__main__":
    sys.exit(main())
