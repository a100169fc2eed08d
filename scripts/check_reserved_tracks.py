#!/usr/bin/env python3
"""Hold every M7 shape of a DEF a full spacing from a chip wire on each reserved track."""

import argparse
import bisect
import os
import re
import shlex
import sys
import time
from collections import Counter, defaultdict

from reserved_tracks import ReservedTracks, read_spacing_rules

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
KINDS = ("strap", "supply-via", "supply-rect", "wire", "via", "patch", "pin")
SUPPLY_KINDS = ("strap", "supply-via", "supply-rect")


class Unreadable(Exception):
    pass


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def generated_via(fields, where):
    """Metal rectangles of a via given by a via rule's parameters."""
    try:
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"]))
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{where}: via rule parameters not read ({error})") from None
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = {}
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                                                (top, (top_x, top_y), offsets[2:4])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes[layer] = [(x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                          x + width / 2 + enclose_x, y + height / 2 + enclose_y)]
    return shapes


def read_lef_vias(path, units):
    """Metal rectangles of the technology LEF's fixed vias, in database units."""
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", "", handle.read()).split()
    vias = {}
    index = 0
    while index < len(words):
        if words[index] == "VIA" and index + 1 < len(words) and words[index - 1] != "+":
            name = words[index + 1]
            end = index + 2
            while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end >= len(words) - 1:
                raise Unreadable(f"{path}: VIA {name} has no END")
            body = words[index + 2:end]
            shapes, layer, fields = defaultdict(list), None, {}
            cursor = 0
            while cursor < len(body):
                word = body[cursor]
                if word == "LAYER":
                    layer = body[cursor + 1]
                    cursor += 2
                elif word == "RECT":
                    cursor += 1
                    if body[cursor] == "MASK":
                        cursor += 2
                    values = [float(value) for value in body[cursor:cursor + 4]]
                    shapes[layer].append(tuple(round(value * units) for value in values))
                    cursor += 4
                elif word == "POLYGON":
                    shapes[layer].append(None)
                    cursor += 1
                elif word in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                    stop = body.index(";", cursor)
                    values = body[cursor + 1:stop]
                    if word not in ("VIARULE", "LAYERS"):
                        values = [str(round(float(value) * units)) for value in values]
                    fields[word] = values
                    cursor = stop + 1
                else:
                    cursor += 1
            if "VIARULE" in fields:
                shapes = generated_via(fields, f"{path}: VIA {name}")
            vias[name] = dict(shapes)
            index = end + 2
        else:
            index += 1
    return vias


def def_via(words):
    """Metal rectangles of one statement of a DEF's VIAS section."""
    name = words[1]
    shapes, fields = defaultdict(list), {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            cursor = index + 3
            if words[cursor] == "+" and words[cursor + 1] == "MASK":
                cursor += 3
            numbers = [word for word in words[cursor:cursor + 8] if word not in ("(", ")")]
            try:
                x0, y0, x1, y1 = (int(value) for value in numbers[:4])
            except ValueError:
                raise Unreadable(f"VIAS: {name} has a RECT that is not read") from None
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = cursor + 8
        elif key == "POLYGON":
            shapes[words[index + 2]].append(None)
            index += 3
        else:
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields[key] = values
    if "VIARULE" in fields:
        return generated_via(fields, f"VIAS: {name}")
    if not shapes:
        raise Unreadable(f"VIAS: {name} has neither a via rule nor rectangles")
    return dict(shapes)


class Shapes:
    """Shapes of the reserved layer, measured against the chip wires as they are read."""

    def __init__(self, tracks, rules, die):
        self.tracks = tracks
        self.rules = rules
        self.die = die
        self.counts = Counter()
        self.crowded = []
        self.closest = {}
        self.supply_shapes = []

    def add(self, kind, net, x0, y0, x1, y1):
        self.counts[kind] += 1
        if kind in ("strap", "supply-rect"):
            self.supply_shapes.append((net, x0, y0, x1, y1))
        width = min(x1 - x0, y1 - y0)
        run = min(y1, self.die[3]) - max(y0, self.die[1])
        gap, track = self.tracks.nearest_wire(x0, x1)
        needed = self.rules.required(width, self.tracks.width, max(run, 0))
        if kind not in self.closest or gap < self.closest[kind][0]:
            self.closest[kind] = (gap, net, x0, x1)
        if gap < needed:
            side = "east" if x0 + x1 > 2 * track else "west"
            self.crowded.append((kind, net, x0, y0, x1, y1, gap, needed, track, side))


class DefReader:
    """Streams a DEF, keeping only what the reserved layer needs."""

    def __init__(self, path, layer, lef_vias, routing_layers):
        self.path = path
        self.layer = layer
        self.lef_vias = lef_vias
        self.routing_layers = routing_layers
        self.die = None
        self.track_patterns = []
        self.vias = {}
        self.rules = {}
        self.sections = Counter()

    def statements(self, handle, section):
        current = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not current:
                return
            current.extend(words)
            if words[-1] == ";":
                yield current
                current = []
        raise Unreadable(f"{self.path}: no END {section}")

    def skip(self, handle, section):
        end = f"END {section}"
        for line in handle:
            if line.startswith(end) or line.strip() == end:
                return
        raise Unreadable(f"{self.path}: no END {section}")

    def read(self, on_statement):
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{self.path}: DIEAREA is not a rectangle")
                    self.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                elif keyword == "TRACKS":
                    if len(words) < 10 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                        raise Unreadable(f"{self.path}: TRACKS line not read: {line.strip()}")
                    if words[1] == "X" and self.layer in words[8:-1]:
                        self.track_patterns.append((int(words[2]), int(words[4]), int(words[6])))
                elif keyword == "VIAS":
                    for statement in self.statements(handle, "VIAS"):
                        self.vias[statement[1]] = def_via(statement)
                    self.sections["VIAS"] += 1
                elif keyword == "NONDEFAULTRULES":
                    for statement in self.statements(handle, "NONDEFAULTRULES"):
                        self.rules[statement[1]] = nondefault_widths(statement)
                    self.sections["NONDEFAULTRULES"] += 1
                elif keyword in ("PINS", "SPECIALNETS", "NETS"):
                    for statement in self.statements(handle, keyword):
                        on_statement(keyword, statement)
                    self.sections[keyword] += 1
                elif keyword in ("COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                                 "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES"):
                    self.skip(handle, keyword)
                    self.sections[keyword] += 1
                elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                    self.sections["END DESIGN"] += 1
                    return
        raise Unreadable(f"{self.path}: no END DESIGN (cut short?)")

    def via_shapes(self, name):
        """The via's rectangles on the reserved layer, or None when it has none there."""
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.lef_vias.get(name)
        if shapes is None:
            raise Unreadable(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")
        rects = shapes.get(self.layer)
        if rects and None in rects:
            raise Unreadable(f"{self.path}: via {name} has a polygon on {self.layer}")
        return rects

    def other_layer(self, name, layer):
        shapes = self.vias.get(name) or self.lef_vias.get(name) or {}
        metals = [other for other in shapes if other in self.routing_layers and other != layer]
        return metals[0] if len(metals) == 1 else layer


def nondefault_widths(words):
    widths = {}
    for index, word in enumerate(words):
        if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
            widths[words[index + 1]] = int(words[index + 3])
    return widths


def point(words, index, previous):
    """A routing point ( x y [ext] ) at index: the point, its extension and the index after it."""
    try:
        if words[index] != "(":
            raise ValueError
        x, y = words[index + 1], words[index + 2]
        at = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        if words[index + 3] == ")":
            return at, None, index + 4
        if words[index + 4] == ")":
            return at, int(words[index + 3]), index + 5
    except (ValueError, TypeError, IndexError):
        pass
    raise Unreadable(f"routing point not read: {' '.join(words[index:index + 5])}")


def wire_rect(start, end, width, start_ext, end_ext):
    half = width / 2
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_ext, high_ext = (start_ext, end_ext) if start[1] <= end[1] else (end_ext, start_ext)
        return (start[0] - half, low[1] - low_ext, start[0] + half, high[1] + high_ext)
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        low_ext, high_ext = (start_ext, end_ext) if start[0] <= end[0] else (end_ext, start_ext)
        return (low[0] - low_ext, start[1] - half, high[0] + high_ext, start[1] + half)
    raise Unreadable(f"diagonal wire from {start} to {end}")


def read_net(words, reader, shapes, default_width):
    """Wires, vias and patches of one regular net on the reserved layer."""
    name = words[1].replace("\\", "")
    layer_name = reader.layer
    rule = None
    for index, word in enumerate(words):
        if word == "+" and index + 2 < len(words) and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
            if rule not in reader.rules:
                raise Unreadable(f"net {name}: nondefault rule {rule} is not defined")
    index = 2
    count = len(words)
    while index < count:
        if not (words[index] in ROUTE_STARTS and words[index - 1] == "+") and words[index] != "NEW":
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width_rule = rule
        if words[index] == "TAPER":
            width_rule = None
            index += 1
        elif words[index] == "TAPERRULE":
            width_rule = words[index + 1]
            index += 2
        if words[index] == "STYLE":
            index += 2
        previous, previous_ext = None, None
        while index < count and words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "(":
                at, ext, index = point(words, index, previous or (0, 0))
                if layer == layer_name:
                    width = reader.rules[width_rule].get(layer, default_width) if width_rule else default_width
                    ext = width / 2 if ext is None else ext
                    if previous is not None:
                        start_ext = width / 2 if previous_ext is None else previous_ext
                        shapes.add("wire", name, *wire_rect(previous, at, width, start_ext, ext))
                    elif words[index] in ("NEW", ";", "+"):
                        shapes.add("wire", name, *wire_rect(at, at, width, ext, ext))
                previous, previous_ext = at, ext
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                at, _, index = point(words, index + 1, previous or (0, 0))
                previous, previous_ext = at, 0
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise Unreadable(f"net {name}: patch not read")
                if layer == layer_name:
                    x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                    shapes.add("patch", name, previous[0] + min(x0, x1), previous[1] + min(y0, y1),
                               previous[0] + max(x0, x1), previous[1] + max(y0, y1))
                index += 7
            else:
                if previous is None:
                    raise Unreadable(f"net {name}: '{word}' before the first point of a {layer} segment")
                orient = "N"
                index += 1
                if index < count and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                rects = reader.via_shapes(word)
                for rect in rects or []:
                    x0, y0, x1, y1 = orient_rect(rect, orient)
                    shapes.add("via", name, previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                layer = reader.other_layer(word, layer)


def read_special(words, reader, shapes, vias):
    """Straps, rectangles and vias of one supply net on the reserved layer.

    Via landings are kept apart, to be folded into the straps they sit on.
    """
    name = words[1].replace("\\", "")
    layer_name = reader.layer
    index = 2
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            kind = words[index + 1]
            layer = words[index + 2]
            cursor = index + 3
            if words[cursor] == "+" and words[cursor + 1] == "MASK":
                cursor += 3
            if kind == "RECT":
                first, _, cursor = point(words, cursor, (0, 0))
                second, _, cursor = point(words, cursor, first)
                if layer == layer_name:
                    shapes.add("supply-rect", name, min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1]))
            elif kind == "POLYGON":
                if layer == layer_name:
                    raise Unreadable(f"special net {name}: polygon on {layer_name}")
            else:
                orient = "N"
                via = layer
                if words[cursor] in ORIENTS:
                    orient = words[cursor]
                    cursor += 1
                rects = reader.via_shapes(via)
                while cursor < count and words[cursor] == "(":
                    at, _, cursor = point(words, cursor, (0, 0))
                    for rect in rects or []:
                        x0, y0, x1, y1 = orient_rect(rect, orient)
                        vias.append((name, at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1))
            index = cursor
            continue
        if not ((word in SPECIAL_STARTS and words[index - 1] == "+") or word == "NEW"):
            index += 1
            continue
        if word == "SHIELD":
            index += 1
        layer = words[index + 1]
        try:
            width = int(words[index + 2])
        except (ValueError, IndexError):
            raise Unreadable(f"special net {name}: width of a {layer} segment not read") from None
        index += 3
        previous = None
        while index < count and words[index] not in ("NEW", ";"):
            word = words[index]
            if word == "+":
                if words[index + 1] in ("SHAPE", "STYLE"):
                    index += 3
                    continue
                if words[index + 1] == "MASK":
                    index += 3
                    continue
                break
            if word == "(":
                at, ext, index = point(words, index, previous or (0, 0))
                if layer == layer_name and width > 0:
                    ext = ext or 0
                    if previous is not None:
                        shapes.add("strap", name, *wire_rect(previous, at, width, previous_ext, ext))
                    elif words[index] in ("NEW", ";", "+"):
                        shapes.add("strap", name, *wire_rect(at, at, width, ext, ext))
                previous, previous_ext = at, ext or 0
            elif word == "MASK":
                index += 2
            else:
                if previous is None:
                    raise Unreadable(f"special net {name}: '{word}' before the first point of a {layer} segment")
                index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < count and words[index] == "DO":
                    try:
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    except (ValueError, IndexError):
                        raise Unreadable(f"special net {name}: via array of {word} not read") from None
                    index += 7
                rects = reader.via_shapes(word)
                for column in range(columns):
                    for row in range(rows):
                        x, y = previous[0] + column * step_x, previous[1] + row * step_y
                        for x0, y0, x1, y1 in rects or []:
                            vias.append((name, x + x0, y + y0, x + x1, y + y1))
                layer = reader.other_layer(word, layer)


def read_pin(words, reader, shapes):
    """Pin shapes on the reserved layer, each port placed and turned."""
    name = words[1].replace("\\", "")
    ports = [{"rects": [], "place": None}]
    for index, word in enumerate(words):
        if word == "PORT" and words[index - 1] == "+":
            ports.append({"rects": [], "place": None})
        elif word == "LAYER" and words[index - 1] == "+":
            cursor = index + 2
            while words[cursor] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                cursor += 2
            first, _, cursor = point(words, cursor, (0, 0))
            second, _, cursor = point(words, cursor, first)
            ports[-1]["rects"].append((words[index + 1], first + second))
        elif word == "POLYGON" and words[index + 1] == reader.layer:
            raise Unreadable(f"pin {name}: polygon on {reader.layer}")
        elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            at, _, cursor = point(words, index + 1, (0, 0))
            ports[-1]["place"] = (at, words[cursor])
    for port in ports:
        for layer, rect in port["rects"]:
            if layer != reader.layer:
                continue
            if port["place"] is None:
                raise Unreadable(f"pin {name}: {layer} shape of a port that is not placed")
            (x, y), orient = port["place"]
            x0, y0, x1, y1 = orient_rect(rect, orient)
            shapes.add("pin", name, x + x0, y + y0, x + x1, y + y1)


def fold_vias(vias, shapes):
    """Supply via landings inside a strap of their own net add no edge of their own."""
    straps = defaultdict(list)
    for net, x0, y0, x1, y1 in shapes.supply_shapes:
        straps[net].append((x0, x1, y0, y1))
    starts, widest = {}, {}
    for net, entries in straps.items():
        entries.sort()
        starts[net] = [entry[0] for entry in entries]
        widest[net] = max(entry[1] - entry[0] for entry in entries)
    folded = 0
    for net, x0, y0, x1, y1 in vias:
        entries = straps.get(net, [])
        position = bisect.bisect_right(starts.get(net, []), x0) - 1
        inside = False
        while position >= 0 and entries[position][0] >= x0 - widest[net]:
            strap_x0, strap_x1, strap_y0, strap_y1 = entries[position]
            if strap_x0 <= x0 and x1 <= strap_x1 and strap_y0 <= y0 and y1 <= strap_y1:
                inside = True
                break
            position -= 1
        if inside:
            folded += 1
            shapes.counts["supply-via"] += 1
        else:
            shapes.add("supply-via", net, x0, y0, x1, y1)
    return folded


def number(value):
    return str(int(value)) if value == int(value) else f"{value:.1f}"


def list_line(entry, units):
    kind, net, x0, y0, x1, y1, gap, needed, track, side = entry
    return " ".join([kind, net, number((x0 + x1) / 2), number(x1 - x0), number(y0), number(y1),
                     number(gap * 1000 / units), number(track), side])


def read_list(path):
    entries = Counter()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                if len(line.split()) != 9:
                    raise Unreadable(f"{path}: line not read: {line}")
                entries[" ".join(line.split())] += 1
    return entries


def main():
    started = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--tech-lef", help="technology LEF (default: the platform's)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with reserved_layer and reserved_every")
    parser.add_argument("--expect", metavar="LIST", help="pass only when the crowded shapes are exactly these")
    parser.add_argument("--write", metavar="LIST", help="write the crowded shapes as a list for --expect")
    parser.add_argument("--report", metavar="FILE", help="full table of crowded shapes (default: printed)")
    arguments = parser.parse_args()
    if arguments.expect and arguments.write:
        parser.error("--expect and --write exclude each other")

    try:
        return run(arguments, started)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {type(error).__name__ if not isinstance(error, Unreadable) else 'not read'}: {error}")
        return 2


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("reserved_layer", "reserved_every"):
        if name not in settings:
            raise Unreadable(f"{path}: no {name}")
    return settings["reserved_layer"], int(settings["reserved_every"])


def summary(def_path, layer, every, die, shapes, crowded, rules, units, seconds, net_count, folded):
    """Grid, rule, shape counts by kind and the closest gaps, as lines of text."""
    tracks = shapes.tracks
    out = []
    table = [f"{number(rule[0])}+: {number(rule[1])}" for rule in rules.rows]
    out.append(f"{def_path}: {layer} reserved every {every} tracks from x {tracks.first} "
               f"(pitch {tracks.pitch}, {len(tracks.reserved_in(die[0], die[2]))} reserved), "
               f"chip wire {tracks.width} wide over the die's height")
    out.append(f"{layer} spacing by the wider shape's width, in dbu: {', '.join(table)}; "
               f"USEMINSPACING OBS {'ON' if rules.use_min_spacing_obs else 'OFF'}")
    out.append(f"shapes read in {seconds:.0f} s from {net_count} nets: "
               + ", ".join(f"{shapes.counts[kind]} {kind}" for kind in KINDS)
               + f" ({folded} supply vias inside their straps)")
    by_kind = Counter(entry[0] for entry in crowded)
    out.append("crowded shapes by kind:")
    for kind in KINDS:
        closest = shapes.closest.get(kind)
        note = f", closest gap {number(closest[0] * 1000 / units)} nm ({closest[1]})" if closest else ""
        out.append(f"  {kind:12s} {by_kind[kind]:6d} of {shapes.counts[kind]}{note}")
    supply = [entry for entry in crowded if entry[0] in SUPPLY_KINDS]
    signal = [entry for entry in crowded if entry[0] not in SUPPLY_KINDS]
    if crowded:
        worst = min(crowded, key=lambda entry: entry[6])
        out.append(f"closest crowded shape: {worst[0]} {worst[1]} at x {number(worst[2])} to {number(worst[4])}, "
                   f"{number(worst[6] * 1000 / units)} nm from the wire at x {worst[8]}, {number(worst[7])} needed")
    straps = [entry for entry in supply if entry[0] == "strap"]
    if straps:
        gaps = defaultdict(set)
        for entry in straps:
            gaps[tracks.index((entry[2] + entry[4]) / 2)].add(entry[1])
        pairs = sum(1 for nets in gaps.values() if len(nets) > 1)
        per_net = Counter(entry[1] for entry in straps)
        out.append(f"supply straps crowded: {len(straps)} in {pairs} pairs ("
                   + ", ".join(f"{net} {count}" for net, count in sorted(per_net.items())) + ")")
    if signal:
        nets = sorted({entry[1] for entry in signal})
        out.append(f"signal shapes crowded: {len(signal)} on {len(nets)} nets: {' '.join(nets[:20])}"
                   + (" ..." if len(nets) > 20 else ""))
    return out


def run(arguments, started):
    layer, every = read_settings(arguments.settings)
    tech_lef = arguments.tech_lef or os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (arguments.def_path, tech_lef) + ((arguments.expect,) if arguments.expect else ()):
        if not os.path.exists(path):
            raise Unreadable(f"{path} not found")
    expected = read_list(arguments.expect) if arguments.expect else None

    # DEF units from the header, before anything is converted
    units = None
    with open(arguments.def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
    if not units:
        raise Unreadable(f"{arguments.def_path}: no UNITS DISTANCE MICRONS before the design's sections")
    rules = read_spacing_rules(tech_lef, layer, units)
    default_width = rules.width
    lef_vias = read_lef_vias(tech_lef, units)
    with open(tech_lef) as handle:
        routing_layers = set(re.findall(r"LAYER\s+(\S+)\s+TYPE\s+ROUTING", handle.read()))
    reader = DefReader(arguments.def_path, layer, lef_vias, routing_layers)

    # Tracks and die come before the wiring, so the grid is known when the first shape is read.
    state = {"shapes": None, "vias": [], "nets": 0}

    def on_statement(section, words):
        if state["shapes"] is None:
            if reader.die is None:
                raise Unreadable(f"{arguments.def_path}: no DIEAREA before {section}")
            tracks = ReservedTracks.from_def_tracks(reader.track_patterns, rules.pitch, rules.width, every,
                                                    high=reader.die[2])
            kit = ReservedTracks.from_make_tracks(arguments.platform, units, every, layer=layer, width=rules.width)
            if (tracks.first - kit.first) % tracks.period:
                raise Unreadable(f"{arguments.def_path}: reserved {layer} tracks from x {tracks.first} are not the "
                                 f"kit's, which start at x {kit.first} with a step of {tracks.period}")
            state["shapes"] = Shapes(tracks, rules, reader.die)
        if section == "NETS":
            state["nets"] += 1
            read_net(words, reader, state["shapes"], default_width)
        elif section == "SPECIALNETS":
            read_special(words, reader, state["shapes"], state["vias"])
        else:
            read_pin(words, reader, state["shapes"])

    reader.read(on_statement)
    shapes = state["shapes"]
    for section in ("PINS", "SPECIALNETS", "NETS"):
        if not reader.sections[section]:
            raise Unreadable(f"{arguments.def_path}: no {section} section")
    folded = fold_vias(state["vias"], shapes)
    crowded = sorted(shapes.crowded, key=lambda entry: (KINDS.index(entry[0]), entry[1], entry[2], entry[3]))
    seconds = time.time() - started

    out = summary(arguments.def_path, layer, every, reader.die, shapes, crowded, rules, units, seconds, state["nets"],
                  folded)
    supply = [entry for entry in crowded if entry[0] in SUPPLY_KINDS]
    signal = [entry for entry in crowded if entry[0] not in SUPPLY_KINDS]
    header = "kind net x_centre x_width y_low y_high gap_nm track side"
    rows = [header] + [list_line(entry, units) for entry in crowded]
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(out + [""] + rows) + "\n")
        out.append(f"table of {len(crowded)} crowded shapes in {arguments.report}")
    elif crowded:
        out += rows[:11]
        if len(crowded) > 10:
            out.append(f"... {len(crowded) - 10} more, all of them with --report")
    print("\n".join(out))

    found = Counter(list_line(entry, units) for entry in crowded)
    if arguments.write:
        command = " ".join(shlex.quote(word) for word in ["scripts/check_reserved_tracks.py"] + sys.argv[1:])
        with open(arguments.write, "w") as handle:
            handle.write(f"# Generated by scripts/check_reserved_tracks.py from {arguments.def_path}; do not edit.\n"
                         f"# Command: {command}\n"
                         f"# {layer} shapes closer to a reserved track's wire than the spacing table allows, "
                         f"in dbu ({units} a micron)\n# {header}\n")
            for entry in crowded:
                handle.write(list_line(entry, units) + "\n")
        print(f"wrote {sum(found.values())} crowded shapes to {arguments.write}")
        return 0

    if expected is not None:
        unlisted = found - expected
        missing = expected - found
        for line in sorted(unlisted.elements()):
            print(f"FAIL not listed: {line}")
        for line in sorted(missing.elements()):
            print(f"FAIL listed but not found: {line}")
        if unlisted or missing:
            print(f"FAIL: {sum(unlisted.values())} crowded shapes not in {arguments.expect}, "
                  f"{sum(missing.values())} listed shapes not found")
            return 1
        print(f"crowded shapes match {arguments.expect} exactly ({sum(found.values())})")
        return 0

    if crowded:
        print(f"FAIL: {len(crowded)} {layer} shapes stand closer to a reserved track's wire than the spacing table allows "
              f"({len(supply)} supply, {len(signal)} signal)")
        return 1
    print(f"every {layer} shape clears the reserved tracks' wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
