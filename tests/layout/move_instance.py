#!/usr/bin/env python3
"""Copy a DEF with the first component of a master moved along its row."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--master", required=True, help="master of the moved component, such as TAPCELL_ASAP7_75t_R")
    parser.add_argument("--sites", type=int, default=1, help="sites to move by, to the right")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not step:
        sys.exit(f"{arguments.def_file}: no ROW with a step")
    offset = int(step.group(1)) * arguments.sites

    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    place = re.compile(r"^(\s*- (\S+) " + re.escape(arguments.master) + r" .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M)
    match = place.search(text, start, end)
    if not match:
        sys.exit(f"{arguments.def_file}: no placed component of {arguments.master}")
    x = int(match.group(3))
    text = text[:match.start(3)] + str(x + offset) + text[match.end(3):]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{match.group(2)} ({arguments.master}) moved from x {x} to {x + offset}, {arguments.sites} site(s) of {offset // arguments.sites}")


if __name__ == "__main__":
    main()
