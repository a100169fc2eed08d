#!/usr/bin/env python3
"""A speed grade's abstract against the released part's, whose slot on the chip it takes."""

import argparse
import math
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")


class Abstract:
    """One macro of a LEF: outline, pins and obstructions in database units."""

    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.units = None
        self.name = None
        self.outline = {}
        self.pins = {}
        # layer -> [(rect, line index)]
        self.obstructions = {}
        self.obstruction_layer_lines = {}
        self.parse()

    def fail(self, number, message):
        raise SystemExit(f"{self.path}:{number + 1}: {message}")

    def rect(self, number, text):
        match = RECT.match(text)
        if not match:
            self.fail(number, f"unparsed '{text}'")
        return tuple(round(float(value) * self.units) for value in match.groups())

    def parse(self):
        state, pin, layer = "top", None, None
        for number, line in enumerate(self.lines):
            text = line.strip()
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if state == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if words[0] == "UNITS":
                    state = "units"
                elif words[0] == "MACRO" and self.name is None:
                    self.name, state = words[1], "macro"
                elif words[:2] == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    self.fail(number, f"unparsed '{text}'")
            elif state == "units":
                if words[:2] == ["DATABASE", "MICRONS"]:
                    self.units = int(float(words[2]))
                elif words[:2] == ["END", "UNITS"]:
                    state = "top"
                else:
                    self.fail(number, f"unparsed '{text}'")
            elif state == "macro":
                if self.units is None:
                    self.fail(number, "no UNITS DATABASE MICRONS before the macro")
                if words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                    self.outline[words[0]] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin, state = words[1], "pin"
                    if pin in self.pins:
                        self.fail(number, f"pin {pin} a second time")
                    self.pins[pin] = {"properties": {}, "shapes": [], "lines": []}
                elif words == ["OBS"]:
                    state = "obs"
                elif words == ["END", self.name]:
                    state = "top"
                else:
                    self.fail(number, f"unparsed '{text}'")
            elif state == "pin":
                if words[0] in ("DIRECTION", "USE", "SHAPE") or words[0].startswith("ANTENNA"):
                    self.pins[pin]["properties"][words[0]] = " ".join(words[1:]).rstrip(" ;")
                elif words == ["PORT"]:
                    state, layer = "port", None
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    self.fail(number, f"unparsed '{text}'")
            elif state == "port":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    self.pins[pin]["shapes"].append((layer, self.rect(number, text)))
                    self.pins[pin]["lines"].append(number)
                elif words == ["END"]:
                    state = "pin"
                else:
                    self.fail(number, f"unparsed '{text}'")
            elif state == "obs":
                if words[0] == "LAYER":
                    layer = words[1]
                    self.obstructions.setdefault(layer, [])
                    self.obstruction_layer_lines[layer] = number
                elif words[0] == "RECT" and layer:
                    self.obstructions[layer].append((self.rect(number, text), number))
                elif words == ["END"]:
                    state = "macro"
                else:
                    self.fail(number, f"unparsed '{text}'")
            else:
                self.fail(number, f"'{text}' after END LIBRARY")
        if state != "done" or self.name is None:
            raise SystemExit(f"{self.path}: no complete macro and END LIBRARY")
        if "SIZE" not in self.outline:
            raise SystemExit(f"{self.path}: no SIZE")
        self.outline.setdefault("ORIGIN", "0 0")
        width, _, height = self.outline["SIZE"].split()
        self.width, self.height = round(float(width) * self.units), round(float(height) * self.units)

    def layers(self):
        used = {layer for entry in self.pins.values() for layer, _ in entry["shapes"]}
        return used | set(self.obstructions)

    def um(self, value):
        digits = math.ceil(math.log10(self.units) - 1e-9)
        return f"{value / self.units:.{digits}f}".rstrip("0").rstrip(".")

    def rect_text(self, rect):
        return " ".join(self.um(value) for value in rect)


class Tracks:
    """The reserved layer's track grid over the outline, in the abstract's units."""

    def __init__(self, def_path, tech_lef, settings, abstract):
        self.layer = setting(settings, "reserved_layer")
        self.every = int(setting(settings, "reserved_every"))
        units, die, self.patterns = read_def_header(def_path)
        if units != abstract.units:
            raise SystemExit(f"{def_path}: {units} units a micron, the abstract has {abstract.units}")
        if (die[2] - die[0], die[3] - die[1]) != (abstract.width, abstract.height):
            raise SystemExit(f"{def_path}: die {abstract.um(die[2] - die[0])} x {abstract.um(die[3] - die[1])} um "
                             f"is not the outline of {abstract.path.name}")
        pitch, width = layer_rules(tech_lef, self.layer)
        self.pitch, self.half = round(pitch * units), round(width * units) // 2
        self.step = self.every * self.pitch

        defined = sorted({start + step * index for axis, layer, start, count, step in self.patterns
                          if axis == "X" and layer == self.layer for index in range(count)})
        if not defined:
            raise SystemExit(f"{def_path}: no {self.layer} tracks along x")
        # The first track defined follows a reserved one, as the views stage takes it.
        self.first = defined[0] - die[0] - self.pitch
        stray = [x - die[0] for x in defined if (x - die[0] - self.first) % self.pitch or self.reserved(x - die[0])]
        if stray:
            raise SystemExit(f"{def_path}: {len(stray)} {self.layer} tracks are off the grid or on reserved tracks, "
                             f"first at {abstract.um(stray[0])} um")
        start = math.ceil(-self.first / self.pitch)
        self.all = list(range(self.first + start * self.pitch, abstract.width + 1, self.pitch))
        self.free = [x for x in self.all if not self.reserved(x)]
        self.reserved_tracks = [x for x in self.all if self.reserved(x)]

    def reserved(self, x):
        return (x - self.first) % self.step == 0

    def blocked_reserved(self, rect):
        """The first reserved track whose wire a rectangle overlaps, or None."""
        index = math.floor((rect[0] - self.half - self.first) / self.step) + 1
        track = self.first + index * self.step
        return track if track < rect[2] + self.half else None


def setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", path.read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"{path}: no {name}")
    return match.group(1)


def read_def_header(path):
    """Units, die box and track patterns (axis, layer, start, count, step) of a DEF."""
    units, die, patterns = None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(float(words[3]))
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise SystemExit(f"{path}: unparsed '{line.strip()}'")
                for layer in words[8:]:
                    if layer != ";":
                        patterns.append((words[1], layer, int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    return units, die, patterns


def layer_rules(path, name):
    """Pitch and width of a routing layer in the technology LEF, in microns."""
    rules, inside = {}, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words == ["LAYER", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif inside and words and words[0] in ("PITCH", "WIDTH") and words[0] not in rules:
                rules[words[0]] = float(words[1])
    if "PITCH" not in rules or "WIDTH" not in rules:
        raise SystemExit(f"{path}: no PITCH and WIDTH for layer {name}")
    return rules["PITCH"], rules["WIDTH"]


def union_length(intervals):
    length, end = 0, None
    for low, high in sorted(intervals):
        if end is None or low > end:
            length += high - low
            end = high
        elif high > end:
            length += high - end
            end = high
    return length


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ordered = sorted(rects)
    area, index, active = 0, 0, []
    for low, high in zip(edges, edges[1:]):
        while index < len(ordered) and ordered[index][0] <= low:
            active.append(ordered[index])
            index += 1
        active = [rect for rect in active if rect[2] > low]
        area += (high - low) * union_length([(rect[1], rect[3]) for rect in active])
    return area


def first_gap(band, rects, height):
    """Lowest y span of a track's band that the rectangles leave open, or None."""
    low, high = band
    levels = sorted({0, height} | {min(max(y, 0), height) for rect in rects for y in (rect[1], rect[3])})
    for bottom, top in zip(levels, levels[1:]):
        covered = low
        for rect in sorted(rect for rect in rects if rect[1] <= bottom and rect[3] >= top):
            if rect[0] > covered:
                break
            covered = max(covered, rect[2])
        if covered < high:
            return bottom, top
    return None


def uncovered_tracks(abstract, tracks):
    """Free tracks whose wire the obstructions leave open somewhere over the outline."""
    rects = [rect for rect, _ in abstract.obstructions.get(tracks.layer, [])]
    buckets = {}
    for rect in rects:
        lowest = math.ceil((rect[0] - tracks.half - tracks.first + 1) / tracks.pitch)
        highest = math.floor((rect[2] + tracks.half - tracks.first - 1) / tracks.pitch)
        for index in range(lowest, highest + 1):
            buckets.setdefault(tracks.first + index * tracks.pitch, []).append(rect)
    open_tracks = []
    for x in tracks.free:
        band = (max(x - tracks.half, 0), min(x + tracks.half, abstract.width))
        gap = first_gap(band, buckets.get(x, []), abstract.height)
        if gap:
            open_tracks.append((x, gap))
    return open_tracks


def shapes_text(shapes, abstract):
    return "; ".join(f"{layer} {abstract.rect_text(rect)}" for layer, rect in shapes[:2]) or "nothing else"


def compare(args):
    grade, released = Abstract(args.grade), Abstract(args.released)
    ours, theirs = "the grade's abstract", "the released abstract"
    failures = []

    # Outline
    if grade.name != released.name:
        failures.append(f"outline differs: macro {grade.name} in {ours}, {released.name} in {theirs}")
    for key in sorted(set(grade.outline) | set(released.outline)):
        if grade.outline.get(key) != released.outline.get(key):
            failures.append(f"outline differs: {key} {grade.outline.get(key, 'missing')} in {ours}, "
                            f"{released.outline.get(key, 'missing')} in {theirs}")

    # Pins
    for pin in sorted(set(released.pins) - set(grade.pins)):
        failures.append(f"pin {pin} is missing from {ours}")
    for pin in sorted(set(grade.pins) - set(released.pins)):
        failures.append(f"pin {pin} is not in {theirs}")
    for pin in sorted(set(grade.pins) & set(released.pins)):
        new, old = grade.pins[pin], released.pins[pin]
        for key in sorted(set(new["properties"]) | set(old["properties"])):
            if new["properties"].get(key) != old["properties"].get(key):
                failures.append(f"pin {pin} has {key} {new['properties'].get(key, 'missing')} in {ours}, "
                                f"{old['properties'].get(key, 'missing')} in {theirs}")
        if sorted(new["shapes"]) != sorted(old["shapes"]):
            only_new = sorted(set(new["shapes"]) - set(old["shapes"]))
            only_old = sorted(set(old["shapes"]) - set(new["shapes"]))
            failures.append(f"pin {pin} moved: {shapes_text(only_new, grade)} in {ours}, "
                            f"{shapes_text(only_old, released)} in {theirs}")

    # Layers
    grade_layers, released_layers = grade.layers(), released.layers()
    if grade_layers != released_layers:
        failures.append(f"layers differ: {' '.join(sorted(grade_layers - released_layers)) or 'none'} only in {ours}, "
                        f"{' '.join(sorted(released_layers - grade_layers)) or 'none'} only in {theirs}")

    # Tracks
    # They can only be judged over the released outline.
    if any(failure.startswith("outline differs") for failure in failures):
        return report(failures, args)
    tracks = Tracks(args.def_file, args.tech_lef, args.settings, grade)
    layer = tracks.layer
    open_tracks = uncovered_tracks(grade, tracks)
    if open_tracks:
        x, (bottom, top) = open_tracks[0]
        failures.append(f"{len(open_tracks)} of {len(tracks.free)} free {layer} tracks are not blocked over the outline, "
                        f"first at x {grade.um(x)} um from y {grade.um(bottom)} to {grade.um(top)} um")
    rects = [rect for rect, _ in grade.obstructions.get(layer, [])]
    blocking = [(rect, tracks.blocked_reserved(rect)) for rect in rects]
    blocking = [(rect, track) for rect, track in blocking if track is not None]
    if blocking:
        rect, track = blocking[0]
        failures.append(f"reserved {layer} tracks are blocked by {len(blocking)} of the obstructions of {ours}, "
                        f"first {grade.rect_text(rect)} over the track at x {grade.um(track)} um")

    released_rects = [rect for rect, _ in released.obstructions.get(layer, [])]
    share = union_area(rects) / (grade.width * grade.height)
    released_share = union_area(released_rects) / (released.width * released.height)
    print(f"outline {grade.um(grade.width)} x {grade.um(grade.height)} um, {len(grade.pins)} pins, "
          f"{len(grade_layers)} layers ({' '.join(sorted(grade_layers))})")
    print(f"{layer}: {len(tracks.free)} free and {len(tracks.reserved_tracks)} reserved tracks, "
          f"{len(rects)} obstructions over {100 * share:.1f}% of the outline "
          f"({len(released_rects)} over {100 * released_share:.1f}% in {theirs})")
    return report(failures, args, f"outline, pins and layers agree, every free {layer} track blocked, every reserved one clear")


def report(failures, args, verdict=""):
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"{args.grade} against {args.released}: {len(failures)} failed")
        return 1
    print(f"{args.grade} against {args.released}: {verdict}")
    return 0


def move_pin(args):
    """The pin one track of its layer along its edge."""
    abstract = Abstract(args.lef)
    if args.pin not in abstract.pins:
        raise SystemExit(f"{args.lef}: no pin {args.pin}")
    _, _, patterns = read_def_header(args.def_file)
    lines = list(abstract.lines)
    for (layer, rect), number in zip(abstract.pins[args.pin]["shapes"], abstract.pins[args.pin]["lines"]):
        along_y = rect[0] <= 0 or rect[2] >= abstract.width
        axis = "Y" if along_y else "X"
        steps = [step for pattern_axis, pattern_layer, _, _, step in patterns if pattern_axis == axis and pattern_layer == layer]
        if not steps:
            raise SystemExit(f"{args.def_file}: no {layer} tracks along {axis.lower()}")
        shift = (0, min(steps), 0, min(steps)) if along_y else (min(steps), 0, min(steps), 0)
        moved = tuple(value + offset for value, offset in zip(rect, shift))
        lines[number] = f"{lines[number][:len(lines[number]) - len(lines[number].lstrip())]}RECT  {abstract.rect_text(moved)} ;"
        print(f"{args.out}: {args.pin} on {layer} moved {abstract.um(min(steps))} um along {axis.lower()}")
    args.out.write_text("\n".join(lines) + "\n")
    return 0


def uncover_track(args):
    """Every obstruction over the free track nearest the middle of the outline taken out."""
    abstract = Abstract(args.lef)
    tracks = Tracks(args.def_file, args.tech_lef, args.settings, abstract)
    x = min(tracks.free, key=lambda track: abs(2 * track - abstract.width))
    removed = {number for rect, number in abstract.obstructions.get(tracks.layer, [])
               if rect[0] < x + tracks.half and rect[2] > x - tracks.half}
    if not removed:
        raise SystemExit(f"{args.lef}: nothing on {tracks.layer} over the track at x {abstract.um(x)} um")
    lines = [line for number, line in enumerate(abstract.lines) if number not in removed]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(removed)} {tracks.layer} obstructions over the free track at x {abstract.um(x)} um taken out")
    return 0


def block_reserved(args):
    """A wire-wide obstruction over the reserved track nearest the middle of the outline."""
    abstract = Abstract(args.lef)
    tracks = Tracks(args.def_file, args.tech_lef, args.settings, abstract)
    if tracks.layer not in abstract.obstruction_layer_lines:
        raise SystemExit(f"{args.lef}: no {tracks.layer} obstructions")
    x = min(tracks.reserved_tracks, key=lambda track: abs(2 * track - abstract.width))
    rect = (x - tracks.half, 0, x + tracks.half, abstract.height)
    lines = list(abstract.lines)
    lines.insert(abstract.obstruction_layer_lines[tracks.layer] + 1, f"     RECT  {abstract.rect_text(rect)} ;")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: reserved track at x {abstract.um(x)} um blocked")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF whose TRACKS give the grid")
    common.add_argument("--tech-lef", type=Path, required=True, help="for the reserved layer's pitch and width")
    common.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"),
                        help="layout settings with reserved_layer and reserved_every")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", parents=[common], help="compare the grade's abstract with the released one")
    check.add_argument("grade", type=Path)
    check.add_argument("released", type=Path)
    check.set_defaults(run=compare)

    moved = commands.add_parser("move-pin", parents=[common], help="write a copy with a pin moved by one track")
    moved.add_argument("lef", type=Path)
    moved.add_argument("--pin", required=True)
    moved.add_argument("--out", type=Path, required=True)
    moved.set_defaults(run=move_pin)

    uncovered = commands.add_parser("uncover-track", parents=[common], help="write a copy with a free track open")
    uncovered.add_argument("lef", type=Path)
    uncovered.add_argument("--out", type=Path, required=True)
    uncovered.set_defaults(run=uncover_track)

    blocked = commands.add_parser("block-reserved", parents=[common], help="write a copy with a reserved track blocked")
    blocked.add_argument("lef", type=Path)
    blocked.add_argument("--out", type=Path, required=True)
    blocked.set_defaults(run=block_reserved)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
