#!/usr/bin/env python3
"""XOR of two GDS files, layer by layer, with the layers allowed to differ."""

import argparse
import multiprocessing
import os
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

from layer_names import default_technology, layer_label, parse_layer_list, read_layer_names

LAYOUTS = {}
STORE = []


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout


def layers_with_shapes(layout):
    top = layout.top_cell()
    pairs = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            pairs[(info.layer, info.datatype)] = index
    return pairs


def shapes_and_labels(key, side, store, labelled):
    """Deep region of a layer's shapes, and its flat labels as a count of each text."""
    layout = LAYOUTS[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), Counter()
    shapes = db.Region(layout.top_cell().begin_shapes_rec(index), store)
    labels = Counter()
    if labelled:
        texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
        labels = Counter(texts.to_s(texts.count() + 1).split(";")) if texts.count() else Counter()
    return shapes, labels


def compare_layer(task):
    """Counts on both sides, and the XOR's polygons, area and extent, for one layer.

    Each worker keeps one store for all its layers, which saves building the
    cell tree again for each. Labels are compared flat, as text with string,
    place, size and alignment: the deep boolean on labels that carry their
    string took a minute on the M1 pin layer alone.
    """
    if not STORE:
        STORE.append(db.DeepShapeStore())
        STORE[0].threads = 1
    key, labelled = task
    new_shapes, new_labels = shapes_and_labels(key, "new", STORE[0], labelled)
    old_shapes, old_labels = shapes_and_labels(key, "old", STORE[0], labelled)
    xor = new_shapes ^ old_shapes
    label_changes = sum((new_labels - old_labels).values()) + sum((old_labels - new_labels).values())
    dbu = LAYOUTS["new"].dbu
    box = xor.bbox()
    extent = "" if xor.is_empty() else f"{box.left * dbu:.3f},{box.bottom * dbu:.3f} {box.right * dbu:.3f},{box.top * dbu:.3f}"
    return {"key": key, "new": new_shapes.count(), "old": old_shapes.count(), "xor": xor.count(),
            "area": xor.area() * dbu * dbu, "texts_new": sum(new_labels.values()), "texts_old": sum(old_labels.values()),
            "text_changes": label_changes, "extent": extent}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="GDS under test")
    parser.add_argument("reference", help="GDS it is held against")
    parser.add_argument("--report", required=True, help="table of every layer")
    parser.add_argument("--allow", default="", help="layers that may differ, as L/D or as the layer map's names, "
                        "where M2 is the drawing alone and M2.PIN and M2.LABEL are named apart")
    parser.add_argument("--tech", default=default_technology(), help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one core each")
    arguments = parser.parse_args()

    for path in (arguments.new, arguments.reference, arguments.tech):
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 2
    try:
        names, numbers = read_layer_names(arguments.tech)
        allowed = parse_layer_list(arguments.allow, numbers)
        LAYOUTS["new"] = read_layout(arguments.new)
        LAYOUTS["old"] = read_layout(arguments.reference)
    except (ValueError, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        return 2
    if abs(LAYOUTS["new"].dbu - LAYOUTS["old"].dbu) > 1e-12:
        print(f"FAIL: database units differ, {LAYOUTS['new'].dbu} against {LAYOUTS['old'].dbu}")
        return 2

    # Layers in either file. Labels take the longest, then the layers with the
    # most shapes, so they go first and no worker is left with one alone.
    new_layers, old_layers = layers_with_shapes(LAYOUTS["new"]), layers_with_shapes(LAYOUTS["old"])
    keys = sorted(set(new_layers) | set(old_layers))
    weight = {}
    for key in keys:
        labels, shapes = 0, 0
        for side, layers in (("new", new_layers), ("old", old_layers)):
            if key in layers:
                for cell in LAYOUTS[side].each_cell():
                    labels += sum(1 for _ in cell.shapes(layers[key]).each(db.Shapes.STexts))
                    shapes += cell.shapes(layers[key]).size()
        weight[key] = (labels > 0, shapes)

    # The workers are forked after both files are read and share them. A
    # worker that dies breaks the pool, which ends the run instead of hanging.
    tasks = [(key, weight[key][0]) for key in sorted(keys, key=lambda key: weight[key], reverse=True)]
    try:
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(max_workers=max(1, arguments.jobs), mp_context=context) as pool:
            results = list(pool.map(compare_layer, tasks))
    except Exception as error:
        print(f"FAIL: a layer comparison stopped: {error}")
        return 2
    results.sort(key=lambda result: result["key"])

    header = ["layer", "L/D", "polygons new", "polygons ref", "xor polygons", "xor area um2", "texts new", "texts ref",
              "text changes", "verdict", "extent of the xor (um)"]
    rows, failing = [], []
    for result in results:
        key = result["key"]
        differs = result["xor"] or result["text_changes"]
        verdict = "same" if not differs else ("differs, allowed" if key in allowed else "DIFFERS")
        if differs and key not in allowed:
            failing.append(layer_label(names, *key))
        rows.append([layer_label(names, *key), f"{key[0]}/{key[1]}", f"{result['new']:,}", f"{result['old']:,}",
                     f"{result['xor']:,}", f"{result['area']:.6f}", f"{result['texts_new']:,}", f"{result['texts_old']:,}",
                     f"{result['text_changes']:,}", verdict, result["extent"]])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = [f"# XOR of {arguments.new} against {arguments.reference}",
             f"# allowed to differ: {arguments.allow or 'nothing'}"]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) if index in (0, 1, 9, 10) else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    differing = [row[0] for row in rows if row[9] != "same"]
    if failing:
        verdict = f"gds_xor: FAIL, layers that differ outside the allowed list ({len(failing)}): {', '.join(failing)}"
    else:
        verdict = f"gds_xor: passed, {len(rows)} layers compared, differing {', '.join(differing) or 'none'}"
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    print(f"wrote {arguments.report}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
