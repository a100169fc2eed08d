#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import contextlib
import io
import math
import os
import re
import sys
import tempfile
import time
import tomllib
from collections import Counter, defaultdict

import check_reserved_tracks
from reserved_tracks import ReservedTracks, read_spacing_rules

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

FAILURES_SHOWN = 20

# The compact part's macro row from the west: four map ways, then two profile pairs
ROW_ORIENTS = ["MY", "R0"] * 4 + ["R180", "MX"] * 2
# Sites that the row may leave over once its macros and channels are laid
ROW_LEFTOVER_SITES = 10
SOUTH_PINS = re.compile(r"^(reg_\w+|scan_\w+|clk|mgmt_clk|rst_n|mgmt_rst_n)$")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, rule, condition, message):
        if not condition:
            self.items.append(f"{rule}: {message}")
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
            if match and not match.group(2).startswith("["):
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Macro sizes, classes and pin directions; vias with their shapes."""
    cells, vias = {}, {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        cell = pin = via = layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif words[0] == "VIA" and len(words) > 1:
                via = vias.setdefault(words[1], {})
            elif via is not None and words[0] == "LAYER":
                layer = words[1]
            elif via is not None and words[0] == "RECT" and layer:
                via.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif via is not None and words[0] == "END":
                via = layer = None
            elif cell is not None:
                if words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not pin:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cell["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cell["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in cells:
                        cell = None
    return cells, vias


def statements(lines, section):
    """Statements of one DEF section, each as a list of words."""
    inside, current = False, []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            break
        current.extend(words)
        if words[-1] == ";":
            yield current
            current = []


def outline_line(design, words):
    """Units, die and rows from one header line of a DEF; False for any other line."""
    if words[0] == "UNITS":
        design["units"] = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
        design["die"] = tuple(numbers[:4])
    elif words[0] == "ROW":
        design["rows"].append(words)
    else:
        return False
    return True


def read_outline(path):
    """Units, die and rows of a DEF, which all come before its components."""
    design = {"units": 1000.0, "die": None, "rows": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "COMPONENTS":
                break
            if words:
                outline_line(design, words)
    return design


def row_span(design, row_height):
    """Corners of the box around every row in microns, or why the rows cannot give one."""
    units = design["units"]
    boxes = []
    for words in design["rows"]:
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            return None, f"row {words[1] if len(words) > 1 else ''} is not read"
        x, y, across, up, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
        boxes.append((x / units, y / units, (x + across * step_x) / units, (y + (up - 1) * step_y) / units + row_height))
    if not boxes:
        return None, "no rows"
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)), None


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"units": 1000.0, "die": None, "rows": [], "tracks": defaultdict(list), "components": {}, "pins": {},
              "nets": {}, "net_layers": set(), "wiring": [], "special": [], "vias": {}}
    for line in lines:
        words = line.split()
        if not words or outline_line(design, words):
            continue
        if words[0] == "TRACKS":
            design["tracks"][(words[-2], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
    for words in statements(lines, "VIAS"):
        design["vias"][words[1]] = words
    for words in statements(lines, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry
    for words in statements(lines, "PINS"):
        entry = {"net": None, "layers": [], "rects": [], "location": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
                entry["rects"].append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
            elif word in ("PLACED", "FIXED"):
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = entry
    for words in statements(lines, "NETS"):
        connections = []
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        design["nets"][words[1]] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["net_layers"].add(words[index + 1])
                design["wiring"].append((words[1], words[index + 1], net_points(words, index + 2)))
    for words in statements(lines, "SPECIALNETS"):
        design["special"].append(words)
    return design


def net_points(words, index):
    """Points, the via and the x spans of patches of one routed segment of a regular net."""
    points, via, patches = [], None, []
    while index < len(words) and words[index] not in ("NEW", ";", "+"):
        # a router patch: RECT ( dx0 dy0 dx1 dy1 ) around the last point
        if words[index] == "RECT" and points:
            x = points[-1][0]
            patches.append((x + int(words[index + 2]), x + int(words[index + 4])))
            index += 7
            continue
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            index += 4 if words[index + 3] == ")" else 5
            continue
        if points and not words[index].startswith("MASK") and not re.match(r"^-?\d+$", words[index]):
            via = words[index]
        index += 1
    return points, via, patches


def unescape(name):
    return name.replace("\\", "")


def via_rects(name, design, lef_vias, units):
    """Metal rectangles of a via by layer, in database units around its origin."""
    if name in lef_vias:
        return {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                for layer, rects in lef_vias[name].items()}
    words = design["vias"].get(name)
    if not words:
        return None

    # Fixed vias list their shapes
    if "RECT" in words:
        shapes = defaultdict(list)
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
                shapes[words[index + 1]].append(tuple(numbers[:4]))
        return dict(shapes)

    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "LAYERS" not in fields:
        return None
    bottom, _, top = fields["LAYERS"]
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"]))
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    return {
        bottom: [(-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)],
        top: [(-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)],
    }


def special_shapes(design, lef_vias, layer_name):
    """Rectangles of the supply nets on one layer: (net, x0, x1, y0, y1)."""
    shapes = []
    units = design["units"]
    for words in design["special"]:
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                width = int(words[index + 2])
                points, via = [], None
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                    if words[cursor] == "(":
                        x = words[cursor + 1]
                        y = words[cursor + 2]
                        previous = points[-1] if points else (0, 0)
                        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                        cursor += 4
                        continue
                    if points and words[cursor] not in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "RING",
                                                         "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING"):
                        via = words[cursor]
                    cursor += 1
                if via:
                    rects = via_rects(via, design, lef_vias, units)
                    x, y = points[-1]
                    if rects is None:
                        shapes.append((net, "unknown via " + via, 0, 0, 0))
                    else:
                        for rect in rects.get(layer_name, []):
                            shapes.append((net, x + rect[0], x + rect[2], y + rect[1], y + rect[3]))
                elif layer == layer_name and points:
                    half = width / 2
                    for start, end in zip(points, points[1:] or points):
                        shapes.append((net, min(start[0], end[0]) - (half if start[0] == end[0] else 0),
                                       max(start[0], end[0]) + (half if start[0] == end[0] else 0),
                                       min(start[1], end[1]) - (half if start[1] == end[1] else 0),
                                       max(start[1], end[1]) + (half if start[1] == end[1] else 0)))
                index = cursor
            else:
                index += 1
    return shapes


def held_bump(block, pitch, shift):
    """A bump of the array at the shift from the die origin whose centre lies inside the block, or None.

    The plan places the FIFO block where a bump of each rail falls inside it:
    the bump's position is its centre, so its 16 um pad may reach past the
    block's edge."""
    for i in range(int(block[0] // pitch) - 1, int(block[2] // pitch) + 2):
        for j in range(int(block[1] // pitch) - 1, int(block[3] // pitch) + 2):
            x, y = i * pitch + shift, j * pitch + shift
            if block[0] <= x <= block[2] and block[1] <= y <= block[3]:
                return (x, y)
    return None


def die_area_limit(path):
    """The die_area_um2 goal's maximum of a sign-off limits file."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    return None


def on_tracks(value, patterns):
    return any((value - start) % step == 0 and 0 <= (value - start) // step < count for start, count, step in patterns)


def check_reserved_spacing(def_path, settings, arguments, tech_lef, failures):
    """Every M7 shape against a chip wire on each reserved track, by the reserved-track check itself."""
    with tempfile.TemporaryDirectory() as folder:
        settings_path = os.path.join(folder, "reserved.tcl")
        with open(settings_path, "w") as handle:
            handle.write(f"set reserved_layer {settings['reserved_layer']}\n"
                         f"set reserved_every {int(settings['reserved_every'])}\n")
        namespace = argparse.Namespace(def_path=def_path, platform=arguments.platform, tech_lef=tech_lef,
                                       settings=settings_path, expect=None, write=None, report=None)
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output):
                status = check_reserved_tracks.run(namespace, time.time())
        except (check_reserved_tracks.Unreadable, OSError, ValueError, KeyError, IndexError) as error:
            failures.check("reserved tracks", False, f"{def_path} not read: {error}")
            return []
    lines = output.getvalue().splitlines()
    verdict = [line for line in lines if line.startswith("FAIL")]
    failures.check("reserved tracks", status == 0,
                   verdict[-1].removeprefix("FAIL: ") if verdict else f"the reserved-track check ended with {status}")
    return lines


def check_compact(arguments, settings, design, units, failures, parts):
    """The compact part's plan: outline, pins, macro row, band and reserved tracks, with a line of figures each."""
    notes = []
    die = tuple(round(value) for value in design["die"])
    site = round(settings["site_width"] * units)
    row = round(settings["row_height"] * units)
    margin = round(settings["core_margin"] * units)

    # Outline from the settings and the limit
    sites, rows = int(settings["core_sites"]), int(settings["core_rows"])
    core = (margin, margin, margin + sites * site, margin + rows * row)
    expected_die = (0, 0, core[2] + margin, core[3] + margin)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    failures.check("outline", die == expected_die,
                   f"die {width:.3f} x {height:.3f} um at ({die[0] / units:g}, {die[1] / units:g}) differs from the "
                   f"settings' {expected_die[2] / units:.3f} x {expected_die[3] / units:.3f} um "
                   f"({sites} sites x {rows} rows, margin {settings['core_margin']:g} um)")
    limit = die_area_limit(arguments.limits)
    area = width * height
    if failures.check("outline", limit is not None, f"no die_area_um2 goal with a max in {arguments.limits}"):
        failures.check("outline", area <= limit, f"die area {area:,.1f} um2 is over the limit of {limit:,.0f} um2")
    ratio = width / height
    failures.check("outline", abs(ratio - settings["width_over_height"]) < 0.01,
                   f"die width over height is {ratio:.3f}, not {settings['width_over_height']:g}")
    row_entries = []
    for words in design["rows"]:
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            failures.check("outline", False, f"row {' '.join(words[:3])} is not read")
            continue
        x, y, across, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        row_entries.append((x, y, x + across * step))
    if failures.check("outline", row_entries, "no rows"):
        failures.check("outline", min(entry[0] for entry in row_entries) == core[0]
                       and max(entry[2] for entry in row_entries) == core[2]
                       and min(entry[1] for entry in row_entries) == core[1]
                       and all((entry[1] - core[1]) % row == 0 for entry in row_entries)
                       and max(entry[1] for entry in row_entries) + row <= core[3],
                       f"rows do not lie on the settings' core from ({core[0] / units:g}, {core[1] / units:g}) "
                       f"to ({core[2] / units:.3f}, {core[3] / units:.3f}) um")
    notes.append(f"outline: die {width:.3f} x {height:.3f} um, {area:,.0f} um2 (at most {limit:,.0f}), "
                 f"width over height {ratio:.3f}; core {sites:,} sites x {rows} rows "
                 f"({(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um), margin {margin / units:g} um"
                 if limit is not None else f"outline: die {width:.3f} x {height:.3f} um, {area:,.0f} um2")

    # Pin sides
    pitches = settings.get("stream_pin_pitch", "").split()
    if not failures.check("pin layers", len(pitches) >= 2 and len(pitches) % 2 == 0,
                          "the settings give no stream_pin_pitch (layer and pitch of the west and east pins)"):
        pitches = []
    pitches = {pitches[index]: round(float(pitches[index + 1]) * units) for index in range(0, len(pitches), 2)}
    sides = Counter()
    edge_pins = defaultdict(list)
    for name, entry in design["pins"].items():
        if entry["net"] in ("VDD", "VSS"):
            continue
        clean = unescape(name)
        base = clean.split("[")[0]
        wanted = "west" if base.startswith("in_") else "east" if base.startswith("out_") else \
            "south" if SOUTH_PINS.match(base) else None
        side = pin_edge(entry, die)
        if not failures.check("pin sides", wanted, f"{clean} belongs to no edge of the plan"):
            continue
        failures.check("pin sides", side == wanted, f"{clean} is on the {side} edge, not the {wanted} edge")
        sides[side] += 1
        if side in ("west", "east") and entry["rects"]:
            x0, y0, x1, y1 = entry["rects"][0]
            edge_pins[(side, entry["layers"][0])].append((entry["location"][1] + (y0 + y1) // 2, clean))
        elif side == "south":
            failures.check("pin layers", entry["layers"] == [settings["south_pin_layer"]],
                           f"{clean} is on {entry['layers']}, not {settings['south_pin_layer']}")
    notes.append("pin sides: " + ", ".join(f"{sides[side]} {side}" for side in ("west", "east", "south"))
                 + "".join(f", {sides[side]} {side}" for side in sides if side not in ("west", "east", "south")))

    # Pin layers and pitches
    band_top = parts["row_bottom"]
    figures = []
    for (side, layer), found in sorted(edge_pins.items()):
        if not failures.check("pin layers", layer in pitches, f"{len(found)} {side} pins on {layer}, which has no pin pitch"):
            continue
        pitch = pitches[layer]
        patterns = design["tracks"].get((layer, "Y"), [])
        failures.check("pin layers", patterns, f"no {layer} tracks along y")
        found.sort(reverse=True)
        ladder = Counter(y % pitch for y, _ in found).most_common(1)[0][0]
        for y, name in found:
            failures.check("pin layers", y < band_top, f"{name} at y {y / units:.3f} um is not below the macro row")
            failures.check("pin layers", on_tracks(y, patterns), f"{name} ({side}, {layer}) at y {y / units:.3f} um is off the {layer} tracks")
            failures.check("pin pitch", y % pitch == ladder,
                           f"{name} ({side}, {layer}) at y {y / units:.3f} um is off the {pitch / units:g} um pitch of its layer's pins")
        gaps = [upper[0] - lower[0] for upper, lower in zip(found, found[1:])]
        failures.check("pin pitch", not gaps or min(gaps) >= pitch,
                       f"{side} {layer} pins stand {min(gaps or [0]) / units:.3f} um apart, under the {pitch / units:g} um pitch")
        figures.append(f"{side} {layer} {len(found)} pins from y {found[0][0] / units:.3f} to {found[-1][0] / units:.3f} um, "
                       f"{Counter(gaps).most_common(1)[0][0] / units if gaps else 0:g} um apart")
    notes.append("pin layers and pitches: " + "; ".join(figures))

    # Macro row: the twelve large macros flush with the north core edge
    box, rams, ways, profiles = parts["box"], parts["rams"], parts["ways"], parts["profiles"]
    if not failures.check("macro row", len(ways) == 8 and len(profiles) == 4, "map and profile macros not found by name"):
        return notes
    m4 = design["tracks"].get(("M4", "Y"), [])
    if not failures.check("macro row", m4, "no M4 tracks along y"):
        return notes
    track = min(step for _, _, step in m4)
    boxes = {name: tuple(round(value * units) for value in box(name)) for name in rams.values()}
    order = sorted(boxes, key=lambda name: boxes[name][0])
    expected = [ways[(way, bank)] for way in range(4) for bank in range(2)] + [profiles[bank] for bank in range(4)]
    failures.check("macro row", order == expected,
                   f"the row from the west is {[unescape(name) for name in order]}, not map ways 0 to 3 and profile banks 0 to 3")
    for name in expected:
        below = core[3] - boxes[name][3]
        failures.check("macro row", 0 <= below <= track,
                       f"{unescape(name)} stands {below / units:.3f} um below the north core edge, "
                       f"more than one M4 track pitch ({track / units:.3f} um)" if below > 0 else
                       f"{unescape(name)} reaches {-below / units:.3f} um over the north core edge")
    orients = [ORIENT_NAMES.get(design["components"][name]["orient"], "?") for name in expected]
    for name, orient, wanted in zip(expected, orients, ROW_ORIENTS):
        failures.check("macro row", orient == wanted, f"{unescape(name)} is {orient}, not {wanted}")

    # Channels and the pairs back to back
    channels = [round(settings["map_channel"] * units)] * 4 + [round(settings["profile_channel"] * units)] * 2
    ram_width = boxes[expected[0]][2] - boxes[expected[0]][0]
    leftover = core[2] - core[0] - 12 * ram_width - sum(channels)
    failures.check("channels", 0 <= leftover <= ROW_LEFTOVER_SITES * site,
                   f"the row leaves {leftover / units:.3f} um ({leftover / site:.1f} sites) over, "
                   f"not 0 to {ROW_LEFTOVER_SITES} sites")
    widths = []
    for pair, wanted in enumerate(channels):
        west, east = boxes[expected[2 * pair]], boxes[expected[2 * pair + 1]]
        channel = east[0] - west[2]
        widths.append(channel)
        kind = f"map way {pair}" if pair < 4 else f"profile pair {pair - 4}"
        failures.check("channels", channel == wanted,
                       f"{kind} channel is {channel / site:g} sites ({channel / units:.3f} um), "
                       f"not {wanted / site:g} ({wanted / units:g} um)")
    edges = [core[0]] + [boxes[expected[2 * pair + 1]][2] for pair in range(6)]
    starts = [boxes[expected[2 * pair]][0] for pair in range(6)] + [core[2]]
    gaps = [start - end for end, start in zip(edges, starts)]
    for index, gap in enumerate(gaps):
        where = ("the west core edge" if index == 0 else f"pair {index - 1}") + " and " + \
            ("the east core edge" if index == 6 else f"pair {index}")
        failures.check("channels", 0 <= gap <= max(leftover, 0),
                       f"the gap between {where} is {gap / units:.3f} um, over the {leftover / units:.3f} um left over")
    notes.append(f"macro row: 12 fakeram_256x128 from the west {' '.join(orients)}, "
                 f"{min(core[3] - boxes[name][3] for name in expected) / units:.3f} to "
                 f"{max(core[3] - boxes[name][3] for name in expected) / units:.3f} um below the north core edge "
                 f"(one M4 track {track / units:.3f} um); channels "
                 + ", ".join(f"{width / site:g}" for width in widths)
                 + f" sites ({widths[0] / units:.3f} um); gaps from the west edge to the east edge "
                 + ", ".join(f"{gap / units:.3f}" for gap in gaps)
                 + f" um ({leftover / units:.3f} um, {leftover / site:.1f} sites, left over)")

    # Band rows: whole rows between the core's south edge and the macro row, those under its halo without sites
    ram_height = boxes[expected[0]][3] - boxes[expected[0]][1]
    wanted_rows = rows - math.ceil(ram_height / row - 1e-9)
    bottom = min(boxes[name][1] for name in expected)
    band_rows = (bottom - core[1]) // row
    halo = round(settings["macro_halo"] * units)
    present = {(y - core[1]) // row for _, y, _ in row_entries}
    missing = [index for index in range(band_rows) if index not in present]
    uncovered = [index for index in missing if core[1] + index * row < bottom - halo]
    failures.check("band", band_rows == wanted_rows,
                   f"{band_rows} rows under the macro row, not {wanted_rows} ({rows} less the "
                   f"{math.ceil(ram_height / row - 1e-9)} that the row takes)")
    failures.check("band", not uncovered, f"{len(uncovered)} band rows have no sites outside the macro row's halo, "
                   f"first row {uncovered[:1]}")
    notes.append(f"band: {band_rows} rows under the macro row ({band_rows * row / units:.2f} um), "
                 f"{band_rows - len(missing)} with sites, {len(missing)} under the row's halo")

    # FIFO block over a bump of each rail
    if parts["fifo"]:
        block, bumps = parts["fifo"], parts["bumps"]
        notes.append(f"FIFO block: ({block[0]:.2f}, {block[1]:.2f}) to ({block[2]:.2f}, {block[3]:.2f}) um, "
                     f"{block[2] - block[0]:.2f} x {block[3] - block[1]:.2f} um, "
                     + ", ".join(f"over the {rail} bump at ({bumps[rail][0]:g}, {bumps[rail][1]:g})" if rail in bumps
                                 else f"over no {rail} bump" for rail in ("VDD", "VSS")))
    return notes


def pin_edge(entry, die):
    """The die edge that a pin's first shape touches."""
    if entry["location"] is None or not entry["rects"]:
        return "none"
    x, y = entry["location"]
    x0, y0, x1, y1 = entry["rects"][0]
    if x + x0 <= die[0]:
        return "west"
    if x + x1 >= die[2]:
        return "east"
    if y + y0 <= die[1]:
        return "south"
    if y + y1 >= die[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF (default: 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade", help="a speed grade's settings, read after --settings")
    parser.add_argument("--max-utilization", type=float, metavar="PERCENT",
                        help="starting utilization at most this, in place of the settings' target")
    parser.add_argument("--die-from", metavar="DEF", help="DEF whose die and rows the layout must match exactly")
    parser.add_argument("--compact", action="store_true",
                        help="hold the compact part's plan too: outline from the settings, pin sides and pitches, "
                             "one macro row, band rows, M7 spacing to the reserved tracks")
    parser.add_argument("--limits", metavar="TOML", help="sign-off limits whose die_area_um2 goal caps the die (with --compact)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    if arguments.compact and not arguments.limits:
        parser.error("--compact needs --limits")
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "2_floorplan.def")

    extra = [path for path in (arguments.grade, arguments.die_from, arguments.limits) if path]
    for path in [arguments.placed, floorplan_path, arguments.settings, arguments.platform] + extra:
        if not os.path.exists(path):
            print(f"FAIL: {path} not found")
            return 1

    settings = read_settings(arguments.settings)
    if arguments.grade:
        settings.update(read_settings(arguments.grade))
    lef_dir = os.path.join(arguments.platform, "lef")
    lef_paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_paths += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lef_paths += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    cells, lef_vias = read_lef(lef_paths)
    placed = read_def(arguments.placed)
    floorplan = read_def(floorplan_path)
    failures = Failures()
    units = placed["units"]

    def size(master):
        if master not in cells:
            failures.check("library", False, f"no LEF for {master}")
            return (0.0, 0.0)
        return cells[master]["size"]

    # Outline
    margin = settings["core_margin"]
    die = placed["die"]
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core = (margin, margin, die_width - margin, die_height - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    failures.check("outline", floorplan["die"] == die, "the placed die differs from the floorplan's")
    ratio = core_width / core_height
    failures.check("aspect", abs(ratio - settings["width_over_height"]) < 0.01,
                   f"core {core_width:.2f} x {core_height:.2f} um is {ratio:.3f}:1, not 3:2")

    # Die and rows of another part, to the database unit
    outline_note = None
    if arguments.die_from:
        reference = read_outline(arguments.die_from)
        name = arguments.die_from
        if failures.check("outline", reference["die"], f"no DIEAREA in {name}"):
            reference_die = tuple(round(value * units / reference["units"]) for value in reference["die"])
            reference_width = (reference_die[2] - reference_die[0]) / units
            reference_height = (reference_die[3] - reference_die[1]) / units
            failures.check("outline", tuple(round(value) for value in die) == reference_die,
                           f"die {die_width:.3f} x {die_height:.3f} um at ({die[0] / units:.3f}, {die[1] / units:.3f}) differs "
                           f"from the {reference_width:.3f} x {reference_height:.3f} um at "
                           f"({reference_die[0] / units:.3f}, {reference_die[1] / units:.3f}) of {name}")
        rows, problem = row_span(placed, settings["row_height"])
        reference_rows, reference_problem = row_span(reference, settings["row_height"])
        failures.check("outline", not problem, f"{problem} in {arguments.placed}")
        failures.check("outline", not reference_problem, f"{reference_problem} in {name}")
        if rows and reference_rows:
            span = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um"
            failures.check("outline", all(abs(a - b) < 0.0005 for a, b in zip(rows, reference_rows)),
                           f"rows span {span.format(*rows)}, not {span.format(*reference_rows)} as in {name}")
        outline_note = (f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2)"
                        + (f", rows from ({rows[0]:.2f}, {rows[1]:.2f}) to ({rows[2]:.2f}, {rows[3]:.2f}) um" if rows else "")
                        + f", held to {name}")

    # Utilization at the floorplan: every cell but taps, and the macros, over the core
    area = 0.0
    for entry in floorplan["components"].values():
        if cells.get(entry["master"], {}).get("class", "").startswith("CORE WELLTAP"):
            continue
        width, height = size(entry["master"])
        area += width * height
    utilization = area / (core_width * core_height)
    cap = arguments.max_utilization
    if cap is None:
        failures.check("utilization", abs(utilization - settings["start_utilization"]) < 0.005,
                       f"starting utilization {100 * utilization:.1f}%, not {100 * settings['start_utilization']:g}%")
    else:
        failures.check("utilization", 100 * utilization <= cap,
                       f"starting utilization {100 * utilization:.2f}%, over {cap:g}%")

    # Macros
    def box(name):
        entry = placed["components"][name]
        width, height = size(entry["master"])
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = (value / units for value in entry["location"])
        return (x, y, x + width, y + height)

    macros = {name: entry for name, entry in placed["components"].items()
              if cells.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    for name, entry in macros.items():
        failures.check("macros", entry["status"] in ("FIXED", "COVER") or entry["status"] == "PLACED",
                       f"{name} is not placed")
    rams = {unescape(name): name for name, entry in macros.items() if entry["master"] == "fakeram_256x128"}
    regfiles = {unescape(name): name for name, entry in macros.items() if entry["master"] == "fakeregfile_64x64"}
    failures.check("macros", len(rams) == 12 and len(regfiles) == 8,
                   f"{len(rams)} fakeram_256x128 and {len(regfiles)} fakeregfile_64x64, not 12 and 8")

    ways, profiles, slices = {}, {}, {}
    for clean, name in rams.items():
        match = re.search(r"u_lookup.*u_way(\d+)_bank(\d+)", clean)
        if match:
            ways[(int(match.group(1)), int(match.group(2)))] = name
        match = re.search(r"u_profile.*u_bank(\d+)", clean)
        if match:
            profiles[int(match.group(1))] = name
    for clean, name in regfiles.items():
        match = re.search(r"u_fifo.*u_slice(\d+)", clean)
        if match:
            slices[int(match.group(1))] = name
    failures.check("macros", len(ways) == 8 and len(profiles) == 4 and len(slices) == 8,
                   "map, profile and FIFO macros not found by name")

    north_bottom = core[3]
    fifo_block, fifo_bumps = None, {}
    if len(rams) == 12:
        tops = [box(name)[3] for name in rams.values()]
        failures.check("macros", all(abs(top - core[3]) < 0.1 for top in tops),
                       "the fakeram_256x128 row is not flush with the north core edge")
        north_bottom = min(box(name)[1] for name in rams.values())
    if len(ways) == 8 and len(profiles) == 4:
        for way in range(4):
            west, east = ways[(way, 0)], ways[(way, 1)]
            orients = (ORIENT_NAMES[placed["components"][west]["orient"]], ORIENT_NAMES[placed["components"][east]["orient"]])
            failures.check("macros", orients == ("MY", "R0"), f"map way {way} banks are {orients}, not MY and R0")
            channel = box(east)[0] - box(west)[2]
            failures.check("keep-outs", abs(channel - settings["map_channel"]) < 0.05,
                           f"map way {way} channel is {channel:.2f} um, not {settings['map_channel']}")
        for pair in range(2):
            west, east = profiles[2 * pair], profiles[2 * pair + 1]
            orients = (ORIENT_NAMES[placed["components"][west]["orient"]], ORIENT_NAMES[placed["components"][east]["orient"]])
            failures.check("macros", orients == ("R180", "MX"), f"profile pair {pair} is {orients}, not R180 and MX")
            channel = box(east)[0] - box(west)[2]
            failures.check("keep-outs", 6.0 - 0.01 <= channel <= 8.0 + 0.01,
                           f"profile pair {pair} channel is {channel:.2f} um, not 6 to 8")
        failures.check("macros", min(box(name)[0] for name in profiles.values()) > max(box(name)[2] for name in ways.values()) - 0.01,
                       "the profile pairs are not east of the map ways")
    if len(slices) == 8:
        boxes = [box(slices[index]) for index in range(8)]
        block = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        failures.check("macros", block[3] <= north_bottom, "the FIFO block is not in the south band")
        for row in range(2):
            members = [slices[4 * row + column] for column in range(4)]
            failures.check("macros", len({box(name)[1] for name in members}) == 1, f"FIFO row {row} is not in one row")
            orients = [ORIENT_NAMES[placed["components"][name]["orient"]] for name in members]
            failures.check("macros", orients == ["MY", "R0", "MY", "R0"], f"FIFO row {row} is {orients}, not two facing pairs")
        pitch, offset = settings["bump_pitch"], settings["vss_bump_offset"]

        fifo_block = block
        fifo_bumps = {rail: bump for rail, bump in (("VDD", held_bump(block, pitch, 0.0)),
                                                    ("VSS", held_bump(block, pitch, offset))) if bump}
        failures.check("macros", len(fifo_bumps) == 2, "the FIFO block does not lie over a bump of each rail")

    # Keep-outs: no cell inside a macro's halo or a routing-only channel
    halo = settings["macro_halo"] - 0.01
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (box(name) for name in macros)]
    if len(profiles) == 4:
        for pair in range(2):
            west, east = box(profiles[2 * pair]), box(profiles[2 * pair + 1])
            keepouts.append((west[2], west[1], east[0], west[3]))
    if len(ways) == 8 and settings["map_channel"] < settings["min_row_channel"]:
        for way in range(4):
            west, east = box(ways[(way, 0)]), box(ways[(way, 1)])
            keepouts.append((west[2], west[1], east[0], west[3]))
    crowded = []
    for name, entry in placed["components"].items():
        if name in macros or entry["location"] is None:
            continue
        width, height = size(entry["master"])
        x, y = (value / units for value in entry["location"])
        for keepout in keepouts:
            if x < keepout[2] and x + width > keepout[0] and y < keepout[3] and y + height > keepout[1]:
                crowded.append(unescape(name))
                break
    failures.check("keep-outs", not crowded, f"{len(crowded)} cells in keep-outs, first {crowded[:3]}")

    # Pins
    def bits(prefix):
        found = []
        for name, entry in placed["pins"].items():
            match = re.match(rf"^{prefix}(?:\[(\d+)\])?$", unescape(name))
            if match:
                found.append((unescape(name), int(match.group(1) or 0), entry))
        return found

    def on_edge(entry):
        return pin_edge(entry, die)

    for side, data, sideband in (("west", "in_data", ("in_valid", "in_sop", "in_eop", "in_empty", "in_ready")),
                                 ("east", "out_data", ("out_valid", "out_sop", "out_eop", "out_empty", "out_disp", "out_ready"))):
        data_bits = sorted(bits(data), key=lambda item: -item[2]["location"][1] if item[2]["location"] else 0)
        failures.check("pins", len(data_bits) == 512, f"{len(data_bits)} {data} pins, not 512")
        # Each layer's pins at a pitch of their own interleave, so the order holds on each layer.
        if "stream_pin_pitch" in settings:
            for layer in settings["west_east_pin_layers"].split():
                order = [index for _, index, entry in data_bits if entry["layers"] == [layer]]
                failures.check("pins", order == sorted(order, reverse=True),
                               f"{data} is not in byte order from the north on {layer}")
        else:
            order = [index for _, index, _ in data_bits]
            failures.check("pins", order == sorted(order, reverse=True), f"{data} is not in byte order from the north")
        for name, index, entry in data_bits:
            byte = (511 - index) // 8
            layer = settings["west_east_pin_layers"].split()[byte % 2]
            failures.check("pins", on_edge(entry) == side and entry["layers"] == [layer],
                           f"{name} is on the {on_edge(entry)} edge on {entry['layers']}, not {side} on {layer}")
            failures.check("pins", entry["location"] is None or entry["location"][1] / units < north_bottom,
                           f"{name} is beside the north band")
        for prefix in sideband:
            found = bits(prefix)
            failures.check("pins", found, f"no {prefix} pin")
            for name, _, entry in found:
                failures.check("pins", on_edge(entry) == side and entry["layers"][0] in settings["west_east_pin_layers"].split(),
                               f"{name} is on the {on_edge(entry)} edge on {entry['layers']}")
    for prefix in ("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "clk", "mgmt_clk",
                   "rst_n", "mgmt_rst_n", "scan_en", "scan_in", "scan_out"):
        found = bits(prefix)
        failures.check("pins", found, f"no {prefix} pin")
        for name, _, entry in found:
            failures.check("pins", on_edge(entry) == "south" and entry["layers"] == [settings["south_pin_layer"]],
                           f"{name} is on the {on_edge(entry)} edge on {entry['layers']}, not south on {settings['south_pin_layer']}")

    # Routing layers: signal pins and wires up to M7, M8 and M9 for the supplies alone
    low, high = (int(value[1:]) for value in settings["signal_layers"].split("-"))
    for name, entry in placed["pins"].items():
        if entry["net"] in ("VDD", "VSS"):
            continue
        for layer in entry["layers"]:
            failures.check("layers", low <= int(layer[1:]) <= high, f"pin {unescape(name)} on {layer}")
    for layer in sorted(placed["net_layers"]):
        failures.check("layers", layer.startswith("M") and low <= int(layer[1:]) <= high, f"signal wiring on {layer}")
    route_low, route_high = (int(value[1:]) for value in settings["route_layers"].split("-"))
    failures.check("layers", low <= route_low and route_high <= high,
                   f"the flow routes on {settings['route_layers']}, outside {settings['signal_layers']}")
    failures.check("layers", all(int(layer[1:]) > high for layer in settings["power_layers"].split()),
                   f"supply layers {settings['power_layers']} are not above {settings['signal_layers']}")
    supply_layers = set()
    for words in placed["special"]:
        failures.check("layers", words[1] in ("VDD", "VSS"), f"special net {words[1]} is not a supply")
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                supply_layers.add(words[index + 1])
    for layer in settings["power_layers"].split():
        failures.check("layers", layer in supply_layers, f"no supply straps on {layer}")

    # Reserved M7 tracks: every third from the first at the west die edge
    layer = settings["reserved_layer"]
    try:
        width = read_spacing_rules(lef_paths[0], layer, units).width
        tracks = ReservedTracks.from_make_tracks(arguments.platform, units, int(settings["reserved_every"]),
                                                 layer=layer, width=width, high=int(die[2]))
    except (OSError, ValueError) as error:
        tracks = None
        failures.check("tracks", False, f"the kit's {layer} track pitch was not found: {error}")
    if tracks:
        defined = set()
        for start, count, step in placed["tracks"].get((layer, "X"), []):
            defined.update(start + step * index for index in range(count))
        used = [x for x in tracks.all_tracks() if tracks.is_reserved(x) and x in defined]
        failures.check("tracks", not used, f"{len(used)} reserved {layer} tracks are defined, first at {used[:1]}")
        missing = [x for x in tracks.all_tracks() if not tracks.is_reserved(x) and x not in defined]
        failures.check("tracks", not missing, f"{len(missing)} free {layer} tracks are missing, first at {missing[:1]}")
        off_grid = [x for x in defined if not tracks.is_on_grid(x)]
        failures.check("tracks", not off_grid, f"{len(off_grid)} {layer} tracks are off the kit's grid")
        shapes = special_shapes(placed, lef_vias, layer)
        unknown = [shape for shape in shapes if isinstance(shape[1], str)]
        failures.check("tracks", not unknown, f"{len(unknown)} supply vias could not be read, first {unknown[:1]}")
        blocked = sum(1 for net, x0, x1, y0, y1 in shapes
                      if not isinstance(x0, str) and tracks.gap_to_reserved_wire(x0, x1) < 0)
        failures.check("tracks", not blocked, f"{blocked} supply shapes on {layer} lie on reserved tracks")

        # Signal wires and via landings, once the design is routed
        half_width = tracks.width / 2
        landings = []
        for net, wire_layer, (points, via, patches) in placed["wiring"]:
            if via:
                rects = via_rects(via, placed, lef_vias, units)
                x, y = points[-1]
                for rect in (rects or {}).get(layer, []):
                    landings.append((net, x + rect[0], x + rect[2]))
            if wire_layer == layer:
                for start, end in zip(points, points[1:] or points):
                    landings.append((net, min(start[0], end[0]) - half_width, max(start[0], end[0]) + half_width))
                for x0, x1 in patches:
                    landings.append((net, x0, x1))
        crossing = [unescape(net) for net, x0, x1 in landings if tracks.gap_to_reserved_wire(x0, x1) < 0]
        failures.check("tracks", not crossing,
                       f"{len(crossing)} signal wires or vias on reserved {layer} tracks, first on {crossing[:1]}")

    # Scan chains
    components = placed["components"]
    net_of = {}
    loads = defaultdict(list)
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))

    def pin_direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if placed["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = components.get(instance, {}).get("master")
        return cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "")

    def driver(net):
        for instance, pin in loads.get(net, []):
            if pin_direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None, None

    def master_of(instance):
        return components.get(instance, {}).get("master", "")

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source, pin = driver(net)
            if source == "PIN":
                return unescape(pin)
            master = master_of(source)
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    # Spare flops come after the stitch and stay off the chains.
    flops = [name for name, entry in components.items() if entry["master"].startswith("SDF")]
    plain = [name for name, entry in components.items()
             if re.match(r"^(DFF|DHL|DLL)", entry["master"]) and not name.startswith("spare_")]
    spare_flops = [name for name, entry in components.items() if name.startswith("spare_") and entry["master"].startswith("DFF")]
    failures.check("scan", not plain, f"{len(plain)} flops without scan, first {[unescape(name) for name in plain[:3]]}")
    domain = {name: clock_port(name) for name in flops}

    def starts(net, through_logic):
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source, pin = driver(net)
            if source == "PIN":
                found.append(("port", unescape(pin)))
            elif source is not None:
                master = master_of(source)
                if master.startswith("SDF"):
                    found.append(("flop", source))
                elif through_logic or re.match(r"^(BUF|INV|CKINV|HB)", master):
                    for other_pin, entry in cells.get(master, {}).get("pins", {}).items():
                        if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL":
                            queue.append(net_of.get((source, other_pin)))
        return found

    # A synchronizer's first stage takes D from a port or from the other domain;
    # flops outside synchronizer wrappers count when only buffers lie between.
    first_stages = set()
    for name in flops:
        for kind, source in starts(net_of.get((name, "D")), "sync" in name.lower()):
            if (kind == "port" and source not in ("clk", "mgmt_clk")) or (kind == "flop" and domain.get(source) != domain[name]):
                first_stages.add(name)
                break

    def next_on_chain(net):
        """The scan input or scan_out port that a net reaches through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN" and unescape(pin).startswith("scan_out"):
                    found.append(("port", unescape(pin)))
                elif pin == "SI":
                    found.append(("flop", instance))
                elif instance != "PIN" and pin == "A" and re.match(r"^(BUF|HB|INV|CKINV|AND2)", master_of(instance)):
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    on_chain = set()
    chains = int(settings["clk_chains"]) + 1
    for chain in range(chains):
        scan_in = next((name for name in placed["pins"] if unescape(name) == f"scan_in[{chain}]"), None)
        if not failures.check("scan", scan_in, f"no port scan_in[{chain}]"):
            continue
        net = placed["pins"][scan_in]["net"]
        members, end = [], None
        for _ in range(len(flops) + 1):
            found = next_on_chain(net)
            ports = [item for item in found if item[0] == "port"]
            nexts = [item for item in found if item[0] == "flop"]
            if ports:
                end = ports[0][1]
                break
            if len(nexts) != 1:
                break
            members.append(nexts[0][1])
            net = net_of.get((nexts[0][1], "QN"))
            if net is None:
                break
        if not failures.check("scan", end == f"scan_out[{chain}]", f"chain {chain} from scan_in[{chain}] ends at {end}"):
            continue
        expected = "mgmt_clk" if chain == int(settings["mgmt_chain"]) else "clk"
        domains = {domain.get(name) for name in members}
        failures.check("scan", domains == {expected}, f"chain {chain} runs in {sorted(map(str, domains))}, not {expected}")
        failures.check("scan", members and members[-1] not in first_stages,
                       f"chain {chain} ends on synchronizer first stage {unescape(members[-1]) if members else None}")
        on_chain.update(members)
    missing = [name for name in flops if name not in on_chain]
    failures.check("scan", not missing, f"{len(missing)} scan flops on no chain, first {[unescape(name) for name in missing[:3]]}")

    compact_notes, track_lines = [], []
    if arguments.compact:
        parts = {"box": box, "rams": rams, "ways": ways, "profiles": profiles, "row_bottom": round(north_bottom * units),
                 "fifo": fifo_block, "bumps": fifo_bumps}
        compact_notes = check_compact(arguments, settings, placed, units, failures, parts)
        track_lines = check_reserved_spacing(arguments.placed, settings, arguments, lef_paths[0], failures)

    if outline_note:
        print(outline_note)
    print(f"core {core_width:.2f} x {core_height:.2f} um, starting utilization {100 * utilization:.1f}%"
          f"{f' (at most {cap:g}%)' if cap is not None else ''}, "
          f"{len(macros)} macros, {len(flops)} scan flops on {chains} chains, {len(first_stages)} flops that must not end a chain, "
          f"{len(spare_flops)} spare flops")
    for note in compact_notes:
        print(note)
    if track_lines:
        print("reserved tracks, every M7 shape against a chip wire on each:")
        print("\n".join(f"  {line}" for line in track_lines))
    # The first few failures of each rule, so that one rule's many cannot hide another's
    by_rule = defaultdict(list)
    for item in failures.items:
        by_rule[item.split(":", 1)[0]].append(item)
    for rule, items in by_rule.items():
        for item in items[:FAILURES_SHOWN]:
            print(f"FAIL {item}")
        if len(items) > FAILURES_SHOWN:
            print(f"FAIL {rule}: {len(items) - FAILURES_SHOWN} more")
    if failures.items:
        print(f"{len(failures.items)} failed: " + ", ".join(f"{rule} {len(items)}" for rule, items in by_rule.items()))
        return 1
    print("floorplan and scan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
