#!/usr/bin/env python3
"""Copy a netlist with the core reset cut at its synchronizer's first stage."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--instance", default=r"\u_rst_sync.stage1_n$_DFF_P_")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# The D pin is left open, so the flop loads Z and the reset stays unknown.
pattern = re.compile(r"(" + re.escape(arguments.instance) + r"\s*\([^;]*?\.D\()[^()]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ")", text, count=1)
if count != 1:
    sys.exit(f"{arguments.instance} with a D pin not found in {arguments.netlist}")

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"{arguments.instance}: D left open")
