#!/usr/bin/env python3
"""Every cell that the hand-off netlist names is placed in the GDS, and every reference there resolves."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from check_handoff_netlist import read_instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="prefix of cells that the chip's merge fills in, such as the SRAMs")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        print("the klayout module is not installed, so the GDS is unchecked")
        return 1

    named = Counter(read_instances(args.netlist, args.design).values())
    if not named:
        print(f"{args.netlist}: no cells in module {args.design}")
        return 1
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        print(f"{args.gds.name}: top cells are {tops}, not {args.design} alone")
        return 1
    placed = Counter()
    for instance in layout.top_cell().each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1

    faults = []
    for cell, count in sorted(named.items()):
        if placed[cell] != count:
            faults.append(f"{cell}: {count} in the netlist, {placed[cell]} placed in the GDS")
    # Cells that the netlist does not name, the vias, may stand in the GDS.
    # The black boxes are referenced without a layout, and any other cell
    # must have one.
    boxes = set()
    for cell in layout.each_cell():
        if cell.cell_index() == layout.top_cell().cell_index():
            continue
        if any(cell.name.startswith(prefix) for prefix in args.black_box):
            if cell.name not in named:
                faults.append(f"{cell.name} is left for the chip's merge, but the netlist does not name it")
            boxes.add(cell.name)
        elif cell.is_ghost_cell():
            faults.append(f"{cell.name} is referenced but not defined")
        elif cell.is_empty():
            faults.append(f"{cell.name} is empty")
    for fault in faults[:10]:
        print(f"{args.gds.name}: {fault}")
    if len(faults) > 10:
        print(f"{args.gds.name}: {len(faults) - 10} more faults")
    print(f"{args.gds.name}: {len(placed)} cells, {sum(placed.values())} placements; netlist {args.netlist.name}: "
          f"{len(named)} cells, {sum(named.values())} instances; left for the chip's merge: {' '.join(sorted(boxes)) or 'none'}")
    if faults:
        print("GDS cells: the GDS does not hold the netlist")
        return 1
    print("GDS cells: every netlist cell placed, every reference resolved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
