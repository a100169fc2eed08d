#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the standard cells' layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[],
                        help="name prefix of cells that have no layout and stay as their LEF abstract")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--drawing-datatype", type=int, required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the full paths given here. Without the technology LEF the
    # vias are lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Standard cells from their layouts, kept as instances
    used = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path}: database unit {library.dbu} differs from the DEF's {layout.dbu}")
        for name, cell in used.items():
            if name in filled or not library.has_cell(name):
                continue
            source = library.cell(name)
            cell.clear()
            cell.copy_tree(source)
            filled.add(name)

    empty = sorted(name for name, cell in used.items() if name not in filled and cell.is_empty()
                   and not any(name.startswith(prefix) for prefix in args.black_box))
    if empty:
        sys.exit("no layout for cells: " + " ".join(empty[:20]))

    # The block's pin shapes copied to the drawing datatype, so that the decks
    # see their metal as well as their label. The cells' own layouts stay as
    # the kit has them.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.drawing_datatype)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    print(f"pin shapes copied from datatype {args.pin_datatype} to {args.drawing_datatype}: {copied}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(filled)} cell layouts, top {top.name}")


if __name__ == "__main__":
    main()
