#!/usr/bin/env python3
"""An abstract against another of the same slot on the chip, and the chip's wires on the reserved tracks against it."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

from reserved_tracks import ReservedTracks, read_spacing_rules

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
        self.rules = spacing_rules(tech_lef, self.layer, units)
        self.pitch, self.half = self.rules.pitch, self.rules.width // 2

        # The flow defines only the free tracks.
        defined = [(start - die[0], count, step) for axis, layer, start, count, step in self.patterns
                   if axis == "X" and layer == self.layer]
        if not defined:
            raise SystemExit(f"{def_path}: no {self.layer} tracks along x")
        try:
            self.grid = ReservedTracks.from_def_tracks(defined, self.pitch, self.rules.width, self.every,
                                                       high=abstract.width)
        except ValueError as error:
            raise SystemExit(f"{def_path}: {error}") from None
        self.first = self.grid.first
        self.free = self.grid.free_in(0, abstract.width)
        self.reserved_tracks = self.grid.reserved_in(0, abstract.width)

    def blocked_reserved(self, rect):
        """The first reserved track whose wire a rectangle overlaps, or None."""
        tracks = self.grid.reserved_in(rect[0] - self.half + 1, rect[2] + self.half - 1)
        return tracks[0] if tracks else None


def spacing_rules(tech_lef, layer, units):
    try:
        return read_spacing_rules(tech_lef, layer, units)
    except (OSError, ValueError) as error:
        raise SystemExit(f"{tech_lef}: {error}") from None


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


def shapes_by_track(abstract, tracks):
    """The reserved layer's obstructions by each track whose wire they overlap."""
    buckets = {}
    for rect, _ in abstract.obstructions.get(tracks.layer, []):
        lowest = math.ceil((rect[0] - tracks.half - tracks.first + 1) / tracks.pitch)
        highest = math.floor((rect[2] + tracks.half - tracks.first - 1) / tracks.pitch)
        for index in range(lowest, highest + 1):
            buckets.setdefault(tracks.first + index * tracks.pitch, []).append(rect)
    return buckets


def uncovered_tracks(abstract, tracks):
    """Free tracks whose wire the obstructions leave partly open somewhere over the outline."""
    buckets = shapes_by_track(abstract, tracks)
    open_tracks = []
    for x in tracks.free:
        band = (max(x - tracks.half, 0), min(x + tracks.half, abstract.width))
        gap = first_gap(band, buckets.get(x, []), abstract.height)
        if gap:
            open_tracks.append((x, gap))
    return open_tracks


def open_lengths(abstract, tracks):
    """Length of each free track over which no obstruction overlaps its wire."""
    buckets = shapes_by_track(abstract, tracks)
    lengths = {}
    for x in tracks.free:
        spans = [(max(rect[1], 0), min(rect[3], abstract.height)) for rect in buckets.get(x, [])]
        lengths[x] = abstract.height - union_length([span for span in spans if span[0] < span[1]])
    return lengths


def reserved_wire_faults(abstract, grid, rules):
    """Reserved tracks on which a wire of the kit's width over the outline height stands too close to a shape.

    Every obstruction and pin shape of the layer is held to the spacing table
    for the wider of the two. With USEMINSPACING OBS OFF the router takes an
    obstruction's drawn width, so a wide cover needs the wide spacing. Returns
    the worst shape of each failing track as (gap, needed, what, rect), and
    the count of shapes measured.
    """
    shapes = [("obstruction", rect) for rect, _ in abstract.obstructions.get(rules.layer, [])]
    shapes += [(f"pin {name}", rect) for name, pin in sorted(abstract.pins.items())
               for layer, rect in pin["shapes"] if layer == rules.layer]
    faults = {}
    for what, rect in shapes:
        x0, y0, x1, y1 = rect
        width = min(x1 - x0, y1 - y0)
        if what == "obstruction" and rules.use_min_spacing_obs:
            width = rules.width
        run = max(min(y1, abstract.height) - max(y0, 0), 0)
        needed = rules.required(grid.width, width, run)
        for track in grid.neighbours(x0, x1):
            gap = grid.gap_to_wire(x0, x1, track)
            if gap < needed and (track not in faults or gap - needed < faults[track][0] - faults[track][1]):
                faults[track] = (gap, needed, what, rect)
    return faults, len(shapes)


def describe_wire_faults(abstract, grid, rules, faults, count):
    """One line on the reserved tracks that a test wire finds too close to a shape, or None."""
    if not faults:
        return None
    reserved = grid.reserved_in(0, abstract.width)
    track = min(faults)
    gap, needed, what, rect = faults[track]
    return (f"{len(faults)} of {len(reserved)} reserved {rules.layer} tracks cannot take a "
            f"{abstract.um(grid.width)} um test wire over the outline height: first at x {abstract.um(track)} um, "
            f"{abstract.um(gap)} um from {what} {abstract.rect_text(rect)} where {abstract.um(needed)} um are needed "
            f"({count} shapes measured)")


def shapes_text(shapes, abstract):
    return "; ".join(f"{layer} {abstract.rect_text(rect)}" for layer, rect in shapes[:2]) or "nothing else"


def compare(args):
    new, reference = Abstract(args.lef), Abstract(args.reference)
    ours, theirs = str(args.lef), str(args.reference)
    failures = []

    # Outline
    if new.name != reference.name:
        failures.append(f"outline differs: macro {new.name} in {ours}, {reference.name} in {theirs}")
    for key in sorted(set(new.outline) | set(reference.outline)):
        if new.outline.get(key) != reference.outline.get(key):
            failures.append(f"outline differs: {key} {new.outline.get(key, 'missing')} in {ours}, "
                            f"{reference.outline.get(key, 'missing')} in {theirs}")

    # Pins
    for pin in sorted(set(reference.pins) - set(new.pins)):
        failures.append(f"pin {pin} is missing from {ours}")
    for pin in sorted(set(new.pins) - set(reference.pins)):
        failures.append(f"pin {pin} is not in {theirs}")
    for pin in sorted(set(new.pins) & set(reference.pins)):
        mine, other = new.pins[pin], reference.pins[pin]
        for key in sorted(set(mine["properties"]) | set(other["properties"])):
            if mine["properties"].get(key) != other["properties"].get(key):
                failures.append(f"pin {pin} has {key} {mine['properties'].get(key, 'missing')} in {ours}, "
                                f"{other['properties'].get(key, 'missing')} in {theirs}")
        if sorted(mine["shapes"]) != sorted(other["shapes"]):
            only_new = sorted(set(mine["shapes"]) - set(other["shapes"]))
            only_old = sorted(set(other["shapes"]) - set(mine["shapes"]))
            failures.append(f"pin {pin} moved: {shapes_text(only_new, new)} in {ours}, "
                            f"{shapes_text(only_old, reference)} in {theirs}")

    # Layers
    new_layers, reference_layers = new.layers(), reference.layers()
    if new_layers != reference_layers:
        failures.append(f"layers differ: {' '.join(sorted(new_layers - reference_layers)) or 'none'} only in {ours}, "
                        f"{' '.join(sorted(reference_layers - new_layers)) or 'none'} only in {theirs}")

    # Tracks
    # They can only be judged over the reference outline.
    if any(failure.startswith("outline differs") for failure in failures):
        return report(failures, args)
    tracks = Tracks(args.def_file, args.tech_lef, args.settings, new)
    layer = tracks.layer
    open_tracks = uncovered_tracks(new, tracks)
    if open_tracks:
        x, (bottom, top) = open_tracks[0]
        failures.append(f"{len(open_tracks)} of {len(tracks.free)} free {layer} tracks are not blocked over the outline, "
                        f"first at x {new.um(x)} um from y {new.um(bottom)} to {new.um(top)} um")
    rects = [rect for rect, _ in new.obstructions.get(layer, [])]
    blocking = [(rect, tracks.blocked_reserved(rect)) for rect in rects]
    blocking = [(rect, track) for rect, track in blocking if track is not None]
    if blocking:
        rect, track = blocking[0]
        failures.append(f"reserved {layer} tracks are blocked by {len(blocking)} of the obstructions of {ours}, "
                        f"first {new.rect_text(rect)} over the track at x {new.um(track)} um")
    faults, measured = reserved_wire_faults(new, tracks.grid, tracks.rules)
    if faults:
        failures.append(describe_wire_faults(new, tracks.grid, tracks.rules, faults, measured))

    # Cover
    reference_rects = [rect for rect, _ in reference.obstructions.get(layer, [])]
    only_new = sorted((Counter(rects) - Counter(reference_rects)).elements())
    only_old = sorted((Counter(reference_rects) - Counter(rects)).elements())
    if args.same_cover and (only_new or only_old):
        first = (f"first {new.rect_text(only_new[0])} in {ours}" if only_new
                 else f"first {reference.rect_text(only_old[0])} in {theirs}")
        failures.append(f"{layer} cover differs: {len(only_new)} obstructions only in {ours}, "
                        f"{len(only_old)} only in {theirs}, {first}")

    # Free tracks that the reference leaves open somewhere and this cover blocks
    new_open = open_lengths(new, tracks)
    reference_open = open_lengths(reference, tracks)
    withdrawn = [x for x in tracks.free if reference_open[x] > 0 and new_open[x] == 0]
    withdrawn_length = sum(reference_open[x] for x in withdrawn)
    whole = sum(1 for x in withdrawn if reference_open[x] == new.height)
    free_length = len(tracks.free) * new.height

    share = union_area(rects) / (new.width * new.height)
    reference_share = union_area(reference_rects) / (reference.width * reference.height)
    print(f"outline {new.um(new.width)} x {new.um(new.height)} um, {len(new.pins)} pins, "
          f"{len(new_layers)} layers ({' '.join(sorted(new_layers))})")
    print(f"{layer}: {len(tracks.free)} free and {len(tracks.reserved_tracks)} reserved tracks, "
          f"{len(rects)} obstructions over {100 * share:.1f}% of the outline "
          f"({len(reference_rects)} over {100 * reference_share:.1f}% in {theirs})")
    table = ", ".join(f"{new.um(spacing)} um from {new.um(width)} um wide" for width, spacing in tracks.rules.rows)
    print(f"{layer}: test wires on {len(tracks.reserved_tracks)} reserved tracks against {measured} shapes, "
          f"{len(faults)} too close (spacing {table}, USEMINSPACING OBS "
          f"{'ON' if tracks.rules.use_min_spacing_obs else 'OFF'})")
    print(f"{layer}: the cover withdraws {len(withdrawn)} of {len(tracks.free)} free tracks "
          f"({100 * len(withdrawn) / len(tracks.free):.1f}%) that {theirs} leaves open somewhere along their length "
          f"({whole} over the whole of it), {new.um(withdrawn_length)} of {new.um(free_length)} um of free track "
          f"({100 * withdrawn_length / free_length:.1f}%)")
    agreed = f"outline, pins, layers and {layer} cover agree" if args.same_cover else "outline, pins and layers agree"
    return report(failures, args, f"{agreed}, every free {layer} track blocked, every reserved one takes a wire")


def report(failures, args, verdict=""):
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"{args.lef} against {args.reference}: {len(failures)} failed")
        return 1
    print(f"{args.lef} against {args.reference}: {verdict}")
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

    check = commands.add_parser("compare", parents=[common], help="compare an abstract with one of the same slot")
    check.add_argument("lef", type=Path)
    check.add_argument("reference", type=Path)
    check.add_argument("--same-cover", action="store_true",
                       help="hold the reserved layer's obstructions to the reference's as well")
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
