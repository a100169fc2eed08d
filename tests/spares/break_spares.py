#!/usr/bin/env python3
"""Copy a placed DEF with one spare cluster deleted and one spare input moved onto a logic net."""

import argparse
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_lef, read_settings  # noqa: E402
from check_spares import analyse, read_def, read_spare_kinds  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    lef_dir = os.path.join(arguments.platform, "lef")
    cells, _ = read_lef([os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
                        + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")])
    settings = read_settings(arguments.settings)
    design = read_def(arguments.placed)
    result = analyse(design, cells, read_spare_kinds(arguments.settings), settings["spare_reach"], settings["spare_clock"])
    if result["failures"]:
        sys.exit(f"{arguments.placed} does not pass the check itself: {result['failures'][0]}")

    # The cluster that alone covers the most logic cells
    alone = Counter()
    for _, x, y in result["logic"]:
        covering = [cluster for cluster, (cx, cy) in result["centres"].items()
                    if math.hypot(x - cx, y - cy) <= settings["spare_reach"]]
        if len(covering) == 1:
            alone[covering[0]] += 1
    if not alone:
        sys.exit("every logic cell has two clusters within reach, so no single deletion uncovers one")
    deleted, uncovered = alone.most_common(1)[0]

    # One input of another cluster's NAND, taken off the tie onto the first logic net with a few pins
    other = min(cluster for cluster in result["clusters"] if cluster != deleted)
    moved = (f"spare_c{other}_nand2_0", "A")
    logic_net = next(net for net, connections in design["nets"].items()
                     if 2 < len(connections) < 10 and not any(instance.startswith("spare_") or instance == "PIN"
                                                             for instance, _ in connections))

    with open(arguments.placed) as handle:
        text = handle.read()
    prefix = f"spare_c{deleted}_"
    removed = [name for name in result["clusters"][deleted]]
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    section, count = re.subn(r"^\s*- " + re.escape(prefix) + r"\S+ .*\n", "", text[start:end], flags=re.M)
    text = text[:start] + section + text[end:]
    if count != len(removed):
        sys.exit(f"deleted {count} component lines of cluster c{deleted}, expected {len(removed)}")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;", text, count=1, flags=re.M)
    text, nets = re.subn(r"^\s*- " + re.escape(prefix) + r"tie .*?;\s*\n", "", text, count=1, flags=re.M | re.S)
    if nets != 1:
        sys.exit(f"tie net of cluster c{deleted} not found")
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
    text = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?", "", text)

    pin = f"( {moved[0]} {moved[1]} )"
    text, count = re.subn(re.escape(pin) + " ?", "", text, count=1)
    if count != 1:
        sys.exit(f"{pin} not found")
    text, count = re.subn(r"^(\s*- " + re.escape(logic_net) + r" )", lambda match: match.group(1) + pin + " ", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"net {logic_net} not found")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"cluster c{deleted} deleted ({len(removed)} cells, the only cluster within reach of {uncovered} logic cells); "
          f"{moved[0]}/{moved[1]} moved onto {logic_net}")


if __name__ == "__main__":
    main()
