#!/usr/bin/env python3
"""Copy a GDS with one shape of the top cell moved on a given layer."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layer_names import default_technology, parse_layer_list, read_layer_names  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", required=True, help="layer name, such as M2, or L/D")
    parser.add_argument("--offset", type=int, default=40, help="move in database units, along x and y")
    parser.add_argument("--tech", default=default_technology())
    arguments = parser.parse_args()

    _, numbers = read_layer_names(arguments.tech)
    (layer, datatype), = parse_layer_list(arguments.layer, numbers)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"{arguments.gds}: no shape on {arguments.layer} ({layer}/{datatype}) in the top cell")

    # The lowest-left shape, so that the same file always gives the same copy
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left, item.bbox().top, item.bbox().right))
    before = str(shape.bbox())
    shape.transform(db.Trans(arguments.offset, arguments.offset))
    layout.write(arguments.output)
    print(f"{arguments.layer} ({layer}/{datatype}) shape at {before} moved by {arguments.offset} dbu to {shape.bbox()}")


if __name__ == "__main__":
    main()
