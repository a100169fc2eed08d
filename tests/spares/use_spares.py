#!/usr/bin/env python3
"""Copy a placed DEF with two spares used, and write the lists of used spares to check it against."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_lef, read_settings  # noqa: E402
from check_spares import analyse, read_def, read_spare_kinds  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lists", required=True, help="folder for the empty, right and extra lists")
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

    # Logic nets with a few pins, none of them a spare's or a port
    def logic_only(connections):
        return 2 < len(connections) < 10 and not any(instance.startswith("spare_") or instance == "PIN"
                                                     for instance, _ in connections)

    def is_input(instance, pin):
        master = design["components"][instance]["master"]
        return cells[master]["pins"].get(pin, {}).get("direction") == "INPUT"

    logic_nets = [net for net, connections in design["nets"].items() if logic_only(connections)]
    if len(logic_nets) < 2:
        sys.exit("fewer than two logic nets with a few pins")

    # A NAND2 of the first cluster takes a logic net on input A, and the
    # output of an inverter in the second cluster takes an input pin off
    # another logic net. Both kinds have two cells a cluster, so one stays.
    first, second = sorted(result["clusters"])[:2]
    nand, inverter = f"spare_c{first}_nand2_0", f"spare_c{second}_inv_0"
    extra = f"spare_c{second}_nor2_0"
    input_net, load_net = logic_nets[0], logic_nets[1]
    load = next(connection for connection in design["nets"][load_net] if is_input(*connection))

    with open(arguments.placed) as handle:
        text = handle.read()
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    nets = text[start:end]

    def take(pin):
        nonlocal nets
        nets, count = re.subn(re.escape(pin) + " ?", "", nets, count=1)
        if count != 1:
            sys.exit(f"{pin} not found")

    def put(pin, net):
        nonlocal nets
        nets, count = re.subn(r"^(\s*- " + re.escape(net) + r" )", lambda match: match.group(1) + pin + " ", nets,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"net {net} not found")

    take(f"( {nand} A )")
    put(f"( {nand} A )", input_net)
    load_pin = f"( {load[0]} {load[1]} )"
    take(load_pin)
    output_net = next((net for net, connections in design["nets"].items() if (inverter, "Y") in connections), None)
    if output_net:
        put(load_pin, output_net)
    else:
        output_net = f"{inverter}_load"
        nets += f"\n    - {output_net} ( {inverter} Y ) {load_pin} + USE SIGNAL ;"
        nets = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", nets, count=1, flags=re.M)
    text = text[:start] + nets + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)

    # Lists: none, the two used spares, and those two with an unused one
    os.makedirs(arguments.lists, exist_ok=True)
    header = "# Spares used by the change, one instance name a line\n"
    contents = {"empty": [], "right": [nand, inverter], "extra": [nand, inverter, extra]}
    for name, members in contents.items():
        with open(os.path.join(arguments.lists, f"used_{name}.txt"), "w") as handle:
            handle.write(header + "".join(f"{member}\n" for member in members))
    print(f"{nand}/A moved onto {input_net}; {inverter}/Y drives {load[0]}/{load[1]} on {output_net}; "
          f"lists in {arguments.lists}")


if __name__ == "__main__":
    main()
