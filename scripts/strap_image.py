#!/usr/bin/env python3
"""Before-and-after picture of one pair of M7 supply straps and the chip wires beside them."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layer_names import default_technology, read_layer_names
from reserved_tracks import ReservedTracks, read_spacing_rules, tech_lef_of

# Fill, frame, dither pattern and frame width of each layer, in drawing order
STYLES = {
    "M6": (0x9ECAE1, 0x3B6FA0, 0, 1),
    "M7": (0x74C476, 0x1B5E20, 0, 1),
    "M8": (0xF4A582, 0xB2182B, 7, 1),
    "V6": (0x08306B, 0x08306B, 0, 1),
    "V7": (0xFFD92F, 0xD08C00, 1, 3),
}
LEGEND = {"M6": "M6", "M7": "M7", "M8": "M8", "V6": "V6 cut", "V7": "V7 cut"}
WIRE_STYLE = (0x303030, 0x000000, 15, 2)
INK = 0x101010

# Cuts closer than this along a strap belong to one array (um)
ARRAY_BREAK = 0.1


def fail(message):
    sys.exit(f"strap_image.py: {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("reserved_layer", "reserved_every"):
        if name not in settings:
            fail(f"{path}: no {name}")
    return settings["reserved_layer"], int(settings["reserved_every"])


def load(path, numbers):
    """Layout, top cell and layer indexes of a GDS, read for the drawn layers only."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    for index, name in enumerate(STYLES):
        layer_map.map(db.LayerInfo(*numbers[name]), index)
    options.layer_map = layer_map
    layout = db.Layout()
    layout.read(path, options)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for name in STYLES:
        index = layout.find_layer(*numbers[name])
        if index is None:
            fail(f"{path} has no {name} layer ({numbers[name][0]}/{numbers[name][1]})")
        layers[name] = index
    return layout, tops[0], layers


def clip(layout, top, layer, box):
    """Merged shapes of a layer inside a box (um), in database units."""
    inside = box.to_itype(layout.dbu)
    shapes = db.Region(top.begin_shapes_rec_touching(layer, inside))
    shapes.merge()
    return shapes & db.Region(inside)


def cut_arrays(cuts, straps, spacing):
    """(strap, bottom, top) of each run of cuts along a strap, in database units."""
    arrays = []
    boxes = [cut.bbox() for cut in cuts.each()]
    for index, strap in enumerate(straps):
        spans = sorted((box.bottom, box.top) for box in boxes if strap.contains(box.center()))
        for bottom, top in spans:
            if arrays and arrays[-1][0] == index and bottom - arrays[-1][2] <= spacing:
                arrays[-1][2] = max(arrays[-1][2], top)
            else:
                arrays.append([index, bottom, top])
    return arrays


def find_window(layout, top, layers, left, right, height):
    """Window over a V6 array and a V7 array on the same strap, the pair nearest the die's middle."""
    dbu = layout.dbu
    die = top.dbbox()
    column = db.DBox(left, die.bottom, right, die.top)
    straps = [polygon.bbox() for polygon in clip(layout, top, layers["M7"], column).each()
              if polygon.bbox().height() * dbu > die.height() / 2]
    if not straps:
        fail(f"no M7 strap runs through x {left:.3f} to {right:.3f} um")
    spacing = round(ARRAY_BREAK / dbu)
    v6_arrays = cut_arrays(clip(layout, top, layers["V6"], column), straps, spacing)
    v7_arrays = cut_arrays(clip(layout, top, layers["V7"], column), straps, spacing)
    middle = die.center().y / dbu
    best = None
    for strap, v6_bottom, v6_top in v6_arrays:
        for other, v7_bottom, v7_top in v7_arrays:
            if other != strap or v7_bottom > v6_top or v6_bottom > v7_top:
                continue
            low, high = min(v6_bottom, v7_bottom), max(v6_top, v7_top)
            if (high - low) * dbu > height:
                continue
            centre = (low + high) / 2
            if best is None or abs(centre - middle) < abs(best - middle):
                best = centre
    if best is None:
        fail(f"no V6 array stands on a V7 array within {height} um in x {left:.3f} to {right:.3f} um")
    return db.DBox(left, best * dbu - height / 2, right, best * dbu + height / 2)


def read_strap_nets(path, layer, left, right):
    """DEF units, and the special net of each vertical wire of a layer from x left to right (um) by its x."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    units, nets, net, inside = None, {}, None, False
    wire = re.compile(rf"\b{re.escape(layer)}\s+\d+\s.*?\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+|\*)\s+-?\d+\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["SPECIALNETS"]:
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
            match = wire.search(line)
            if match and units and match.group(2) in ("*", match.group(1)):
                x = int(match.group(1))
                if left * units <= x <= right * units:
                    nets[x] = net
    if units is None or not inside:
        fail(f"{path}: no UNITS DISTANCE MICRONS or no SPECIALNETS")
    return units, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the straps moved")
    parser.add_argument("after", help="GDS after the straps moved")
    parser.add_argument("--nets", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"),
                        help="DEFs of the two databases, to name the straps' nets")
    parser.add_argument("--labels", nargs=2, default=("release 1.2", "release 1.4"))
    parser.add_argument("--track", type=int, default=9, help="reserved track west of the strap gap, counted from 0")
    parser.add_argument("--margin", type=float, default=0.08, help="window beyond each reserved track (um)")
    parser.add_argument("--height", type=float, default=0.6, help="window height (um)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the reserved layer")
    parser.add_argument("--technology", default=default_technology(), help="KLayout technology of the kit")
    parser.add_argument("--source", default="scripts/strap_image.py", help="generator named in the caption")
    parser.add_argument("--size", type=int, nargs=2, default=(1200, 600), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.before, args.after, args.settings, args.technology) + tuple(args.nets or ()):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    try:
        _, numbers = read_layer_names(args.technology)
    except (OSError, ValueError) as error:
        fail(str(error))
    unnamed = [name for name in STYLES if name not in numbers]
    if unnamed:
        fail(f"{args.technology} names no {', '.join(unnamed)}")
    reserved_layer, every = read_settings(args.settings)
    if reserved_layer != "M7":
        fail(f"the reserved layer is {reserved_layer}, and the picture is drawn for M7")

    databases = [load(path, numbers) for path in (args.before, args.after)]
    dbu = databases[0][0].dbu
    if databases[1][0].dbu != dbu:
        fail("the two GDS files have different database units")
    units = round(1 / dbu)

    # Reserved tracks and wire width from the kit, in GDS units
    try:
        width = read_spacing_rules(tech_lef_of(args.platform), reserved_layer, units).width
        tracks = ReservedTracks.from_make_tracks(args.platform, units, every, layer=reserved_layer, width=width)
    except (OSError, ValueError) as error:
        fail(str(error))
    west, east = tracks.track(args.track), tracks.track(args.track + 1)
    left = (west - width / 2) / units - args.margin
    right = (east + width / 2) / units + args.margin
    window = find_window(*databases[0], left, right, args.height)

    strap_nets = [None, None]
    if args.nets:
        strap_nets = [read_strap_nets(path, reserved_layer, left, right) for path in args.nets]

    # Picture in um: panels side by side from x 0, the window's bottom at y 0
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("straps")
    drawn = {name: picture.layer(index + 1, 0) for index, name in enumerate(STYLES)}
    wire_layer = picture.layer(20, 0)
    ink_layer = picture.layer(21, 0)
    text_layer = picture.layer(22, 0)
    text_height = 0.02
    panel_step = window.width() + 0.14
    top_y = window.height()

    # Width of a line of text in the view's sans font, roughly
    def text_width(text, height=text_height):
        return 0.8 * height * len(text)

    def label(text, x, y, height=text_height, centre=True):
        placed = db.DText(text, db.DTrans(db.DVector(x, y)))
        placed.size = height
        placed.font = 2
        placed.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        placed.valign = db.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(placed)

    def rule(x1, y1, x2, y2, thickness=0.0016):
        canvas.shapes(ink_layer).insert(db.DBox(min(x1, x2) - thickness / 2, min(y1, y2) - thickness / 2,
                                                max(x1, x2) + thickness / 2, max(y1, y2) + thickness / 2))

    measured = []
    for panel, ((layout, top, layers), name) in enumerate(zip(databases, args.labels)):
        offset = panel * panel_step
        shapes = {layer: clip(layout, top, layers[layer], window) for layer in STYLES}
        if shapes["M7"].is_empty():
            fail(f"{name}: no M7 shape in x {window.left:.3f} to {window.right:.3f}, "
                 f"y {window.bottom:.3f} to {window.top:.3f} um")
        move = db.Trans(db.Vector(round((offset - window.left) * units), -round(window.bottom * units)))
        for layer in STYLES:
            canvas.shapes(drawn[layer]).insert(shapes[layer].transformed(move))

        def picture_x(x):
            return x / units - window.left + offset

        for track in (west, east):
            wire = db.DBox(picture_x(track - width / 2), 0, picture_x(track + width / 2), top_y)
            canvas.shapes(wire_layer).insert(wire)

        # Gap from each reserved wire to the nearest M7 shape between the two tracks
        between = [polygon.bbox() for polygon in shapes["M7"].each() if west < polygon.bbox().center().x < east]
        if not between:
            fail(f"{name}: no M7 shape between the reserved tracks at x {west / units:.3f} and {east / units:.3f} um")
        for track in (west, east):
            strap = min(between, key=lambda box: tracks.gap_to_wire(box.left, box.right, track))
            gap = tracks.gap_to_wire(strap.left, strap.right, track)
            if gap <= 0:
                fail(f"{name}: the M7 shape at x {strap.center().x / units:.3f} um touches the wire "
                     f"at x {track / units:.3f} um")
            if track == west:
                wire_edge, strap_edge = track + width / 2, strap.left
            else:
                wire_edge, strap_edge = track - width / 2, strap.right
            nanometres = gap * 1000 / units
            x1, x2 = picture_x(wire_edge), picture_x(strap_edge)
            rule(x1, top_y, x1, top_y + 0.024)
            rule(x2, top_y, x2, top_y + 0.024)
            rule(x1, top_y + 0.016, x2, top_y + 0.016)
            label(f"{nanometres:g} nm", (x1 + x2) / 2, top_y + 0.05)

            net = "strap"
            if strap_nets[panel]:
                def_units, nets = strap_nets[panel]
                net = nets.get(round(strap.center().x / units * def_units))
                if net is None:
                    fail(f"{name}: no {reserved_layer} special wire at x {strap.center().x / units:.3f} um "
                         f"in {args.nets[panel]}")
            label(net, picture_x(strap.center().x), -0.022, text_height * 0.9)
            measured.append((name, net, strap.center().x / units, track / units, nanometres))
        label(name, offset + window.width() / 2, top_y + 0.1, text_height * 1.3)

    # Legend right of the panels
    legend_x = panel_step + window.width() + 0.08
    swatch = 0.026
    entries = [(drawn[layer], LEGEND[layer]) for layer in ("M6", "V6", "M7", "V7", "M8")]
    entries.append((wire_layer, f"chip wire, {width * 1000 / units:g} nm"))
    for index, (layer, text) in enumerate(entries):
        y = top_y - 0.04 - index * 0.05
        canvas.shapes(layer).insert(db.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        label(text, legend_x + swatch + 0.015, y, centre=False)

    # Window under the legend, title and caption over the whole frame
    notes = [f"chip wires at x {west / units:.3f} and {east / units:.3f} um",
             f"window x {window.left:.3f} to {window.right:.3f} um",
             f"y {window.bottom:.3f} to {window.top:.3f} um"]
    notes_top = top_y - 0.04 - (len(entries) + 0.6) * 0.05
    for index, text in enumerate(notes):
        label(text, legend_x, notes_top - index * 0.04, text_height * 0.85, centre=False)
    names = [f"{os.path.basename(path)} ({text})" for path, text in zip((args.before, args.after), args.labels)]
    title = "M7 supply straps in " + " and ".join(names)
    caption = f"Drawn by {args.source}"
    title_height, caption_height = text_height * 1.2, text_height * 0.85
    right_edge = legend_x + swatch + 0.015 + max(text_width(text) for _, text in entries) + 0.03
    right_edge = max(right_edge, legend_x + max(text_width(text, caption_height) for text in notes) + 0.03,
                     text_width(title, title_height) - 0.03, text_width(caption, caption_height) - 0.03)
    frame = db.DBox(-0.03, -0.09, right_edge, top_y + 0.19)
    aspect = args.size[0] / args.size[1]
    if frame.width() / frame.height() < aspect:
        frame = frame.enlarged((frame.height() * aspect - frame.width()) / 2, 0)
    else:
        frame = frame.enlarged(0, (frame.width() / aspect - frame.height()) / 2)
    label(title, frame.center().x, top_y + 0.16, title_height)
    label(caption, frame.center().x, -0.065, caption_height)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-point-mode", "false")
    cellview = view.show_layout(picture, False)
    view.clear_layers()

    def show(layer, fill, frame_colour, dither, frame_width):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    for layer, style in STYLES.items():
        show(drawn[layer], *style)
    show(wire_layer, *WIRE_STYLE)
    show(ink_layer, INK, INK, 0, 1)
    show(text_layer, INK, INK, 0, 0)
    view.max_hier()
    view.save_image_with_options(args.out, args.size[0], args.size[1], 0, 2, 0, frame, False)

    print(f"{args.out}: {args.size[0]} x {args.size[1]}, window x {window.left:.3f} to {window.right:.3f} um, "
          f"y {window.bottom:.3f} to {window.top:.3f} um")
    for name, net, x, track, nanometres in measured:
        print(f"{name}: {net} at x {x:.3f} um, {nanometres:g} nm from the chip wire on x {track:.3f} um")


if __name__ == "__main__":
    main()
