#!/usr/bin/env python3
"""Copy a placed DEF of the compact part with one floorplan fault, for the bad cases of its floorplan check."""

import argparse
import math
import os
import re
import sys
from collections import Counter

from check_floorplan import held_bump, read_def, read_lef, read_settings, unescape
from check_spares import analyse, read_def as read_spare_def, read_spare_kinds
from reserved_tracks import ReservedTracks, read_spacing_rules

CASES = ("wide", "side", "pitch", "mirror", "channel", "south", "fifo", "m7", "spare")
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def component_line(text, name):
    """Span of a component's placement: x, y and orientation as match groups."""
    pattern = re.compile(r"^\s*- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"component {unescape(name)} not found")
    return match


def place(text, name, dx=0, dy=0, orient=None):
    match = component_line(text, name)
    x, y = int(match.group(1)) + dx, int(match.group(2)) + dy
    new = f"{x} {y} ) {orient or match.group(3)}"
    return text[:match.start(1)] + new + text[match.end(3):]


def pin_place(text, name, x, y):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pin {name} not found")
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]


def macros(design, master, pattern):
    found = {}
    for name, entry in design["components"].items():
        match = re.search(pattern, unescape(name))
        if entry["master"] == master and match:
            found[tuple(int(group) for group in match.groups())] = name
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--output", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade", help="the part's settings, read after --settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if arguments.grade:
        settings.update(read_settings(arguments.grade))
    lef_dir = os.path.join(arguments.platform, "lef")
    cells, _ = read_lef([os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
                        + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")])
    design = read_def(arguments.placed)
    units = int(design["units"])
    site = round(settings["site_width"] * units)
    row = round(settings["row_height"] * units)
    with open(arguments.placed) as handle:
        text = handle.read()
    ways = macros(design, "fakeram_256x128", r"u_lookup.*u_way(\d+)_bank(\d+)")
    rams = {name for name, entry in design["components"].items() if entry["master"] == "fakeram_256x128"}
    case = arguments.case

    # Die one micron wider
    if case == "wide":
        text, count = re.subn(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + units),
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no DIEAREA")
        note = "die 1 um wider"

    # First east pin by name put on the west edge at its height
    elif case == "side":
        east = sorted(name for name, entry in design["pins"].items()
                      if entry["location"] and entry["rects"] and entry["location"][0] + entry["rects"][0][2] >= design["die"][2])
        if not east:
            sys.exit("no pin on the east edge")
        x, y = design["pins"][east[0]]["location"]
        text = pin_place(text, east[0], int(design["die"][0] + design["die"][2] - x), y)
        note = f"{unescape(east[0])} moved from the east edge to the west edge"

    # Northmost west pin of the second stream layer one track south
    elif case == "pitch":
        layer = settings["west_east_pin_layers"].split()[-1]
        west = [(entry["location"][1], name) for name, entry in design["pins"].items()
                if entry["location"] and entry["layers"] == [layer] and entry["location"][0] + entry["rects"][0][0] <= design["die"][0]]
        steps = [step for _, _, step in design["tracks"].get((layer, "Y"), [])]
        if not west or not steps:
            sys.exit(f"no west pin or no tracks along y on {layer}")
        y, name = max(west)
        text = pin_place(text, name, design["pins"][name]["location"][0], y - min(steps))
        note = f"{unescape(name)} ({layer}) moved one {layer} track ({min(steps) / units:g} um) south"

    # West bank of map way 0 mirrored
    elif case == "mirror":
        name = ways[(0, 0)]
        orient = design["components"][name]["orient"]
        text = place(text, name, orient=MIRRORED[orient])
        note = f"{unescape(name)} turned from {orient} to {MIRRORED[orient]}"

    # East bank of map way 0 one site west
    elif case == "channel":
        name = ways[(0, 1)]
        text = place(text, name, dx=-site)
        note = f"{unescape(name)} moved one site west, so the way's channel is one site narrower"

    # Eastmost large macro one row south
    elif case == "south":
        name = max(rams, key=lambda name: design["components"][name]["location"][0])
        text = place(text, name, dy=-row)
        note = f"{unescape(name)} moved one row south"

    # FIFO block south by the fewest rows that leave it over no bump of one
    # rail. The block is wider than the bump pitch, so only its height can
    # leave a rail's bumps out.
    elif case == "fifo":
        slices = macros(design, "fakeregfile_64x64", r"u_fifo.*u_slice(\d+)")
        width, height = cells["fakeregfile_64x64"]["size"]
        boxes = [(x / units, y / units, x / units + width, y / units + height)
                 for x, y in (design["components"][name]["location"] for name in slices.values())]
        block = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        pitch, offset = settings["bump_pitch"], settings["vss_bump_offset"]
        if not (held_bump(block, pitch, 0.0) and held_bump(block, pitch, offset)):
            sys.exit(f"the FIFO block of {arguments.placed} lies over no bump of one rail already, so moving it shows nothing")
        core_south = design["die"][1] / units + settings["core_margin"]
        for rows in range(1, int((block[1] - core_south) * units / row) + 1):
            shifted = (block[0], block[1] - rows * row / units, block[2], block[3] - rows * row / units)
            if not (held_bump(shifted, pitch, 0.0) and held_bump(shifted, pitch, offset)):
                break
        else:
            sys.exit("no shift south inside the core leaves the FIFO block over no bump of one rail")
        for name in slices.values():
            text = place(text, name, dy=-rows * row)
        note = f"the FIFO block moved {rows} rows ({rows * row / units:.3f} um) south"

    # A VSS strap of the layer's width on the reserved track nearest the die's middle
    elif case == "m7":
        layer = settings["reserved_layer"]
        width = read_spacing_rules(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), layer, units).width
        tracks = ReservedTracks.from_make_tracks(arguments.platform, units, int(settings["reserved_every"]), layer=layer,
                                                 width=width, high=int(design["die"][2]))
        x = tracks.nearest_reserved(design["die"][2] // 2)
        low, high = round(settings["core_margin"] * units), int(design["die"][3]) - round(settings["core_margin"] * units)
        strap = f"      + ROUTED {layer} {width} + SHAPE STRIPE ( {x} {low} ) ( {x} {high} )\n      NEW"
        text, count = re.subn(r"^(\s*- VSS .*\n)\s*\+ ROUTED", lambda match: match.group(1) + strap, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no routed VSS special net")
        note = f"a {width} dbu VSS strap on the reserved {layer} track at x {x}"

    # The cluster that alone covers the most logic cells deleted with its tie net
    elif case == "spare":
        kinds = read_spare_kinds(arguments.grade) if arguments.grade else None
        kinds = kinds or read_spare_kinds(arguments.settings)
        spare_design = read_spare_def(arguments.placed)
        result = analyse(spare_design, cells, kinds, settings["spare_reach"], settings["spare_clock"])
        if result["failures"]:
            sys.exit(f"{arguments.placed} does not pass the spare check itself: {result['failures'][0]}")
        alone = Counter()
        for _, x, y in result["logic"]:
            covering = [cluster for cluster, (cx, cy) in result["centres"].items()
                        if math.hypot(x - cx, y - cy) <= settings["spare_reach"]]
            if len(covering) == 1:
                alone[covering[0]] += 1
        if not alone:
            sys.exit("every logic cell has two clusters within reach, so no single deletion uncovers one")
        deleted, uncovered = alone.most_common(1)[0]
        prefix = f"spare_c{deleted}_"
        start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
        section, count = re.subn(r"^\s*- " + re.escape(prefix) + r"\S+ .*\n", "", text[start:end], flags=re.M)
        if count != len(result["clusters"][deleted]):
            sys.exit(f"deleted {count} component lines of cluster c{deleted}, not {len(result['clusters'][deleted])}")
        text = text[:start] + section + text[end:]
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;", text, count=1, flags=re.M)
        text, nets = re.subn(r"^\s*- " + re.escape(prefix) + r"tie .*?;\s*\n", "", text, count=1, flags=re.M | re.S)
        if nets != 1:
            sys.exit(f"tie net of cluster c{deleted} not found")
        text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
        text = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?", "", text)
        note = f"spare cluster c{deleted} deleted ({count} cells), the only one within reach of {uncovered} logic cells"

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.output}: {note}")


if __name__ == "__main__":
    main()
