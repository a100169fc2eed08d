#!/usr/bin/env python3
"""Write or check the digest of a routed database: placement from its DEF, shapes by layer from its GDS, and its LEF abstract."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

from layer_names import default_technology, layer_label, parse_layer_list, read_layer_names

TILE_UM = 20
SHOWN = 12


class Unreadable(Exception):
    pass


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:16]


def read_placement(path):
    """Header, rows and one line per component (name master status x y orient), up to END COMPONENTS."""
    header, rows, components = {}, [], []
    expected, inside, statement = None, False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = " ".join(word for word in words[1:] if word not in ("(", ")", ";"))
                elif words[0] == "ROW":
                    rows.append(" ".join(words[1:]))
                elif words[0] == "COMPONENTS":
                    expected, inside = int(words[1]), True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}: component statement not understood: {' '.join(statement[:6])}")
            status, x, y, orient = "UNPLACED", "-", "-", "-"
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    try:
                        status, x, y, orient = word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}: location of {statement[1]} not understood")
            components.append((statement[1], statement[2], status, x, y, orient))
            statement = []
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if "units" not in header or "die" not in header:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the components")
    if expected != len(components):
        raise Unreadable(f"{path}: COMPONENTS announces {expected}, the section holds {len(components)}")
    if len({component[0] for component in components}) != len(components):
        raise Unreadable(f"{path}: a component name appears twice")
    return header, rows, components


def placement_digest(path, tile_um):
    header, rows, components = read_placement(path)
    tile = tile_um * header["units"]
    by_master, by_tile = defaultdict(list), defaultdict(list)
    lines = []
    for name, master, status, x, y, orient in sorted(components):
        line = f"{name} {master} {status} {x} {y} {orient}"
        lines.append(line)
        by_master[master].append(line)
        by_tile["unplaced" if x == "-" else f"{x // tile * tile_um} {y // tile * tile_um}"].append(line)

    entries = [
        ("design", header.get("design", "-")),
        ("units", str(header["units"])),
        ("die", header["die"]),
        ("rows", f"{len(rows)} {digest(sorted(rows))}"),
        ("instances", f"{len(lines)} {digest(lines)}"),
        ("tile", str(tile_um)),
    ]
    entries += [(f"master {master}", f"{len(members)} {digest(members)}") for master, members in sorted(by_master.items())]

    def tile_order(key):
        return (1, 0, 0) if key == "unplaced" else (0, int(key.split()[1]), int(key.split()[0]))

    entries += [(f"at {key}", f"{len(by_tile[key])} {digest(by_tile[key])}") for key in sorted(by_tile, key=tile_order)]
    return entries


def shape_text(shape):
    """A shape's geometry as text, without its properties."""
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_simple_polygon():
        return f"polygon {shape.simple_polygon}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    if shape.is_point():
        return f"point {shape.point}"
    raise Unreadable(f"shape of an unknown kind: {shape}")


def shapes_digest(path, names):
    """Count and hash of each layer/datatype over the whole hierarchy.

    Each cell's hash on a layer covers its own shapes there and, for every
    child that holds the layer, the child's hash with its sorted placements.
    Shape and instance order in the file does not enter, and no cell is
    flattened, which keeps the full chip to seconds.
    """
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    hashes, counts = {}, {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements, multiples = defaultdict(list), Counter()
        for instance in cell.each_inst():
            text = str(instance.cplx_trans if instance.is_complex() else instance.trans)
            repeat = 1
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
                repeat = instance.na * instance.nb
            placements[instance.cell_index].append(text)
            multiples[instance.cell_index] += repeat
        placement_hash = {child: digest(sorted(texts)) for child, texts in placements.items()}

        cell_hashes, cell_counts = {}, {}
        for index, key in layers.items():
            own = [shape_text(shape) for shape in cell.shapes(index).each()]
            children = [child for child in placements if key in hashes[child]]
            if not own and not children:
                continue
            own.sort()
            inner = sorted(f"{hashes[child][key]} {placement_hash[child]}" for child in children)
            cell_hashes[key] = digest(["shapes"] + own + ["cells"] + inner)
            cell_counts[key] = len(own) + sum(counts[child][key] * multiples[child] for child in children)
        hashes[cell_index], counts[cell_index] = cell_hashes, cell_counts

    top = tops[0]
    entries = [("gds top", top.name), ("gds dbu", f"{layout.dbu:g}")]
    for key in sorted(hashes[top.cell_index()]):
        entries.append((f"layer {key[0]}/{key[1]}", f"{layer_label(names, *key)} {counts[top.cell_index()][key]} "
                                                     f"{hashes[top.cell_index()][key]}"))
    return entries


def abstract_digest(path):
    """Header, pins and each obstruction layer of a LEF abstract, comments left out."""
    head, pins, obstructions = [], [], defaultdict(list)
    section, layer, macro, size = "head", None, None, None
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{path}: more than one MACRO")
                macro = words[1]
            elif words[0] == "SIZE" and section == "head" and macro:
                size = " ".join(words[1:4])
            if words[0] == "PIN" and section != "obs":
                section = "pins"
            elif words[0] == "OBS":
                section, layer = "obs", None
                continue
            elif section == "obs" and words[0] == "LAYER":
                layer = words[1]
                obstructions[layer]
                continue
            elif section == "obs" and words[0] == "END":
                section = "tail"
            if section == "obs":
                if layer is None:
                    raise Unreadable(f"{path}: obstruction shape before a LAYER line")
                obstructions[layer].append(text)
            else:
                (pins if section == "pins" else head).append(text)
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    pin_count = sum(1 for text in pins if text.split()[0] == "PIN")
    entries = [("abstract macro", macro), ("abstract size", size),
               ("abstract head", f"{len(head)} {digest(head)}"), ("abstract pins", f"{pin_count} {digest(pins)}")]
    entries += [(f"abstract obs {layer}", f"{len(shapes)} {digest(sorted(shapes))}") for layer, shapes in sorted(obstructions.items())]
    return entries


def write_digest(path, entries, source):
    import klayout

    # The shapes are hashed as KLayout prints them, so its version is kept
    # to explain a change of every layer's hash after an upgrade.
    lines = [f"# Layout digest of {source}", "# Written by scripts/layout_digest.py, which also checks a database against it.",
             f"# GDS read with KLayout {getattr(klayout, '__version__', 'of unknown version')}."]
    lines += [f"{key} {value}" for key, value in entries]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


KEY_WORDS = {"master": 2, "layer": 2, "gds": 2, "at": 3, "abstract": 2}
COUNTED = ("master", "at", "layer", "rows", "instances")


def read_digest(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            split = 2 if words[:2] == ["at", "unplaced"] else KEY_WORDS.get(words[0], 1)
            if words[:2] == ["abstract", "obs"]:
                split = 3
            key, value = " ".join(words[:split]), words[split:]
            understood = bool(value)
            if words[0] in COUNTED:
                understood = len(value) >= 2 and value[-2].isdigit()
            if words[0] == "layer":
                understood = understood and re.match(r"^\d+/\d+$", words[1])
            if words[:2] in (["abstract", "head"], ["abstract", "pins"], ["abstract", "obs"]):
                understood = len(value) == 2 and value[0].isdigit()
            if words[0] == "at" and split == 3:
                understood = understood and all(re.match(r"^-?\d+$", word) for word in words[1:3])
            if not understood:
                raise Unreadable(f"{path}:{number}: line not understood")
            if key in entries:
                raise Unreadable(f"{path}:{number}: {key} appears twice")
            entries[key] = " ".join(value)
    for key in ("units", "die", "instances", "tile", "gds top"):
        if key not in entries:
            raise Unreadable(f"{path}: no {key} line")
    if not entries["tile"].isdigit():
        raise Unreadable(f"{path}: tile {entries['tile']} is not a whole number of um")
    return entries


def tile_name(key, tile_um):
    if key == "at unplaced":
        return "unplaced instances"
    x, y = (int(value) for value in key.split()[1:3])
    return f"x {x}-{x + tile_um} um, y {y}-{y + tile_um} um"


def count_of(value):
    return int(value.split()[-2])


def compare(recorded, current, allowed):
    """Differences as (failing, text) lines, grouped by masters, tiles and layers."""
    report = []
    tile_um = int(recorded["tile"])
    for key in ("design", "units", "die", "gds top", "gds dbu"):
        if recorded.get(key) != current.get(key):
            report.append((True, f"{key}: recorded {recorded.get(key, 'none')}, now {current.get(key, 'none')}"))
    for key in ("rows", "instances"):
        before, after = recorded.get(key), current.get(key)
        if before is None or after is None:
            report.append((True, f"{key}: recorded {before or 'none'}, now {after or 'none'}"))
        elif count_of(before) != count_of(after):
            report.append((True, f"{key}: {count_of(before):,} recorded, {count_of(after):,} now"))
        elif before != after:
            report.append((True, f"{key}: {count_of(after):,} as recorded, but their lines differ"))

    groups = (("master", "masters", lambda key: key.split(" ", 1)[1]),
              ("at", "tiles", lambda key: tile_name(key, tile_um)))
    for prefix, title, label in groups:
        keys = sorted({key for key in list(recorded) + list(current) if key.split()[0] == prefix},
                      key=lambda key: list(recorded).index(key) if key in recorded else len(recorded))
        counted, placed = [], []
        for key in keys:
            before, after = recorded.get(key), current.get(key)
            if before == after:
                continue
            if before is None or after is None or count_of(before) != count_of(after):
                counted.append(f"{label(key)} {count_of(before) if before else 0:,} -> {count_of(after) if after else 0:,}")
            else:
                placed.append(f"{label(key)} ({count_of(after):,})")
        if counted:
            report.append((True, f"{title} with other counts ({len(counted)}): " + "; ".join(counted[:SHOWN])
                           + (" ..." if len(counted) > SHOWN else "")))
        if placed:
            report.append((True, f"{title} whose placement differs ({len(placed)}): " + "; ".join(placed[:SHOWN])
                           + (" ..." if len(placed) > SHOWN else "")))

    layer_keys = sorted({key for key in list(recorded) + list(current) if key.startswith("layer ")},
                        key=lambda key: tuple(int(value) for value in key.split()[1].split("/")))
    for key in layer_keys:
        before, after = recorded.get(key), current.get(key)
        if before == after:
            continue
        pair = tuple(int(value) for value in key.split()[1].split("/"))
        name = (before or after).split()[0]
        if before is None or after is None:
            text = f"{name} ({key.split()[1]}) is {'new' if before is None else 'gone'}"
        elif count_of(before) != count_of(after):
            text = f"{name} ({key.split()[1]}) shapes {count_of(before):,} -> {count_of(after):,}"
        else:
            text = f"{name} ({key.split()[1]}) shapes differ, {count_of(after):,} as recorded"
        report.append((pair not in allowed, "layer " + text + ("" if pair not in allowed else " (allowed)")))
    return report


def compare_abstract(recorded, current, allowed):
    """Differences of the abstract entries; obstruction layers in allowed may differ."""
    report = []
    keys = [key for key in list(recorded) + [key for key in current if key not in recorded] if key.startswith("abstract ")]
    for key in keys:
        before, after = recorded.get(key), current.get(key)
        if before == after:
            continue
        layer = key.split()[2] if key.startswith("abstract obs ") else None
        free = layer is not None and layer in allowed
        label = f"abstract obstructions on {layer}" if layer else key
        if before is None or after is None:
            text = f"{label} {'are new' if before is None else 'are gone'}" if layer else f"{label}: recorded {before or 'none'}, now {after or 'none'}"
        elif layer or key in ("abstract head", "abstract pins"):
            counts = (before.split()[0], after.split()[0])
            text = f"{label} differ, {counts[0]} recorded, {counts[1]} now" if counts[0] != counts[1] else f"{label} differ, {counts[1]} as recorded"
        else:
            text = f"{label}: recorded {before}, now {after}"
        report.append((not free, text + (" (allowed)" if free else "")))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="merged GDS of the same database")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="DIGEST")
    mode.add_argument("--check", metavar="DIGEST")
    parser.add_argument("--tech", default=default_technology(), help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--tile", type=int, default=TILE_UM, help="placement tile in um, when writing")
    parser.add_argument("--allow", default="", help="GDS layers that may differ when checking, as names or L/D")
    parser.add_argument("--source", help="database named in the digest's header")
    parser.add_argument("--lef", help="the release's LEF abstract, hashed with the database")
    parser.add_argument("--allow-abstract", default="", help="obstruction layers of the abstract that may differ when checking")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.gds, arguments.tech, arguments.check, arguments.lef):
        if path and not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 2
    try:
        names, numbers = read_layer_names(arguments.tech)
        allowed = parse_layer_list(arguments.allow, numbers)
        recorded = read_digest(arguments.check) if arguments.check else None
        tile_um = int(recorded["tile"]) if recorded else arguments.tile
        entries = placement_digest(arguments.def_file, tile_um) + shapes_digest(arguments.gds, names)
        if arguments.lef:
            entries += abstract_digest(arguments.lef)
        if recorded is not None and ("abstract macro" in recorded) != bool(arguments.lef):
            raise Unreadable(f"{arguments.check} holds an abstract, give its LEF with --lef" if arguments.lef is None
                             else f"{arguments.check} holds no abstract to check {arguments.lef} against")
    except (Unreadable, ValueError, OSError, ImportError) as error:
        print(f"FAIL: {error}")
        return 2

    if arguments.write:
        source = arguments.source or f"{os.path.basename(arguments.def_file)} and {os.path.basename(arguments.gds)}"
        write_digest(arguments.write, entries, source)
        masters = sum(1 for key, _ in entries if key.startswith("master "))
        tiles = sum(1 for key, _ in entries if key.startswith("at "))
        layers = sum(1 for key, _ in entries if key.startswith("layer "))
        abstract = f", abstract with {sum(1 for key, _ in entries if key.startswith('abstract obs '))} obstruction layers" if arguments.lef else ""
        print(f"wrote {arguments.write}: {dict(entries)['instances'].split()[0]} instances, {masters} masters, "
              f"{tiles} tiles of {tile_um} um, {layers} GDS layers{abstract}")
        return 0

    report = compare(recorded, dict(entries), allowed)
    if arguments.lef:
        report += compare_abstract(recorded, dict(entries), set(arguments.allow_abstract.replace(",", " ").split()))
    failures = [text for failing, text in report if failing]
    for failing, text in report:
        print(f"{'FAIL' if failing else 'note'} {text}")
    if failures:
        print(f"layout_digest: {len(failures)} difference{'s' if len(failures) > 1 else ''} from {arguments.check}")
        return 1
    allowance = f", with {arguments.allow} free to differ" if allowed else ""
    if arguments.allow_abstract:
        allowance += f", abstract obstructions on {arguments.allow_abstract} free to differ"
    inputs = f"{arguments.def_file}, {arguments.gds} and {arguments.lef}" if arguments.lef else f"{arguments.def_file} and {arguments.gds}"
    print(f"layout_digest: {inputs} match {arguments.check}{allowance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
