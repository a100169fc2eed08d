#!/usr/bin/env python3
"""Placement picture of a routed DEF: macros, cells coloured by unit, pins."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from pin_table import edge_of, read_outline, read_pins
from unit_votes import vote_units

UNITS = ["u_parser", "u_lookup", "u_profile", "u_fifo", "u_realign", "u_builder", "u_mgmt", "u_regs"]
COLOURS = {
    "u_parser": 0x4E79A7, "u_lookup": 0xF28E2B, "u_profile": 0xE15759, "u_fifo": 0x76B7B2,
    "u_realign": 0x59A14F, "u_builder": 0xEDC948, "u_mgmt": 0xB07AA1, "u_regs": 0xFF9DA7,
    "other": 0xA0A0A0, "spare": 0x000000, "used": 0xFF1010,
}
LEGEND = {unit: unit for unit in UNITS} | {"other": "clock tree, other", "spare": "spare cells", "used": "spare cells used"}
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELLS = re.compile(r"^(clkbuf|clkload|sram_clkbuf)")
SPARE_CELLS = re.compile(r"^spare_")

# Cells are drawn this much larger on each side (um), so that a placed region
# reads as one area at README width rather than as rows of specks. Spare
# clusters are about 3.5 x 0.5 um and get more, so that each shows as a mark.
CELL_BLOAT = 0.12
SPARE_BLOAT = 0.8
USED_BLOAT = 1.6

# Nets with more pins than this (scan enable, resets) say nothing about which
# unit a cell belongs to, so they are left out of the unit propagation.
WIDE_NET = 40


def fail(message):
    sys.exit(f"placement_image.py: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif cell and words[0] == "SIZE":
                    sizes[cell] = (float(words[1]), float(words[3]))
                elif cell and words[:2] == ["END", cell]:
                    cell = None
    return sizes


def read_def(path):
    """Header and PINS text, placed components, and the instances on each net."""
    header, pins, components, nets = [], [], [], []
    section = "header"
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = "header"
                continue
            if section == "header":
                header.append(line)
            elif section == "PINS":
                pins.append(line)
            elif section == "COMPONENTS" and words[0] == "-":
                if SKIPPED_CELLS.match(words[2]):
                    continue
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    fail(f"component without a placement: {line.strip()[:80]}")
                components.append((words[1], words[2], int(place.group(2)), int(place.group(3)), place.group(4)))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if "+ USE CLOCK" in line and nets:
                    nets[-1].clear()
                if net is not None:
                    head = line.split("+", 1)
                    net += [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]) if name != "PIN"]
                    if len(head) > 1 or line.rstrip().endswith(";"):
                        net = None
    if not components:
        fail(f"{path} has no placed components")
    return " ".join(header), " ".join(pins), components, nets


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def assign_units(components, nets, used=()):
    """Units by name prefix, then for unnamed logic by the units of the cells it is wired to."""
    units = {}
    for name, master, x, y, orientation in components:
        if name in used:
            units[name] = "used"
        elif SPARE_CELLS.match(name):
            units[name] = "spare"
        elif CLOCK_CELLS.match(name):
            units[name] = "other"
        else:
            units[name] = unit_of(name)
    open_cells = vote_units(units, nets, WIDE_NET, votes=lambda unit: unit not in (None, "other", "spare", "used"))
    for name in open_cells:
        units[name] = "other"
    return units


def cell_box(master_size, x, y, orientation):
    width, height = master_size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def short_name(name):
    return name.replace(".u_macro", "").replace("u_", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--source", required=True, help="database and run, for the caption line in the picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    parser.add_argument("--oversampling", type=int, default=2)
    parser.add_argument("--used", help="list of the spare cells that a change uses, drawn in red")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    header, pin_text, components, nets = read_def(args.def_file)
    scale, die, core, _, _ = read_outline(header)
    pins = read_pins(pin_text)
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    units = assign_units(components, nets, used)
    missing = used - set(units)
    if missing:
        fail(f"used spares not in the DEF: {', '.join(sorted(missing))}")

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    um = 1.0 / scale

    # Text in the view's scalable sans font, centred on its point unless it
    # starts a legend line
    def label(text, x, y, height, vertical=False, centre=True):
        placed = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        placed.size = height
        placed.font = 2
        placed.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        placed.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(placed)

    # Cells and macros
    drawn = Counter()
    macros = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        box = cell_box(sizes[master], x * um, y * um, orientation)
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, box))
            continue
        bloat = {"spare": SPARE_BLOAT, "used": USED_BLOAT}.get(units[name], CELL_BLOAT)
        top.shapes(layers[units[name]]).insert(box.enlarged(bloat, bloat))
        drawn[units[name]] += 1
    if not macros:
        fail("no macros found")
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        text = short_name(name)
        across, along = sorted((box.width(), box.height()))
        label(text, box.center().x, box.center().y, min(0.45 * across, 0.85 * along / (0.62 * len(text)), 5.5),
              box.height() > box.width())

    # Die and core outlines as thin frames
    for x1, y1, x2, y2, width in ((*die, 0.5), (*core, 0.25)):
        outer = db.DBox(x1 * um, y1 * um, x2 * um, y2 * um)
        frame = db.DPolygon(outer.enlarged(width / 2, width / 2))
        hole = outer.enlarged(-width / 2, -width / 2)
        region = db.Region(frame.to_itype(layout.dbu)) - db.Region(hole.to_itype(layout.dbu))
        top.shapes(outline_layer).insert(region)

    # Pins as ticks outside the die, with the bus prefixes of each edge
    tick = 3.0
    edge_names = defaultdict(set)
    width_um, height_um = die[2] * um, die[3] * um
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, die)[0]
        x1, y1, x2, y2 = (value * um for value in pin["shapes"][0][1])
        box = {
            "west": db.DBox(-tick, y1, 0, y2), "east": db.DBox(width_um, y1, width_um + tick, y2),
            "south": db.DBox(x1, -tick, x2, 0), "north": db.DBox(x1, height_um, x2, height_um + tick),
        }[edge]
        top.shapes(pin_layer).insert(box.enlarged(0.05, 0.05))
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        edge_names[edge].add(bus.split("_")[0] + "_*" if "_" in bus else bus)
    text_height = 3.8
    if edge_names["west"]:
        label(", ".join(sorted(edge_names["west"])) + " pins", -tick - 4.0, height_um / 4, text_height, True)
    if edge_names["east"]:
        label(", ".join(sorted(edge_names["east"])) + " pins", width_um + tick + 4.0, height_um / 4, text_height, True)
    if edge_names["south"]:
        label(", ".join(sorted(edge_names["south"])) + " pins", width_um / 2, -tick - 5.0, text_height)
    if edge_names["north"]:
        label(", ".join(sorted(edge_names["north"])) + " pins", width_um / 2, height_um + tick + 4.0, text_height)

    # Legend right of the die
    legend_x = width_um + tick + 12.0
    step = 9.0
    top_y = height_um - 4.0
    # A database without spares gets no spare entry.
    entries = [unit for unit in COLOURS if unit not in ("spare", "used") or drawn[unit]]
    for index, unit in enumerate(entries):
        y = top_y - index * step
        top.shapes(layers[unit]).insert(db.DBox(legend_x, y - 2.5, legend_x + 5.0, y + 2.5))
        label(LEGEND[unit], legend_x + 7.0, y, text_height, centre=False)
    y = top_y - len(entries) * step
    top.shapes(macro_layer).insert(db.DBox(legend_x, y - 2.5, legend_x + 5.0, y + 2.5))
    label("SRAM macro", legend_x + 7.0, y, text_height, centre=False)
    label(args.source, width_um / 2, -tick - 13.5, text_height * 0.8)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-point-mode", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for unit, layer in layers.items():
        show(layer, COLOURS[unit], COLOURS[unit])
    show(macro_layer, 0xE8E8E8, 0x202020, width=2)
    show(outline_layer, 0x404040, 0x404040)
    show(pin_layer, 0x202020, 0x202020)
    show(text_layer, 0x101010, 0x101010)
    view.max_hier()

    # Texts are points to the layout, so the frame is set by hand: the pins'
    # labels left and below, the legend right
    longest = max(len(text) for text in LEGEND.values())
    frame = db.DBox(-tick - 10.0, -tick - 18.0, legend_x + 7.0 + longest * text_height * 0.75 + 3.0, height_um + 3.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, args.oversampling, 0, frame, False)
    total = sum(drawn.values())
    print(f"{args.out}: {args.width} x {height}, {len(macros)} macros, {total} cells: "
          + ", ".join(f"{unit} {drawn[unit]}" for unit in COLOURS))


if __name__ == "__main__":
    main()
