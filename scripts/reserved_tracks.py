"""Reserved M7 tracks and the kit's spacing rules, in database units."""

import os
import re


class ReservedTracks:
    """Every `every`-th track of a layer from `first`, held for a chip wire of `width`.

    Pass `high` to stop the tracks at the die's east edge.
    """

    def __init__(self, first, pitch, every, width, high=None):
        if pitch <= 0 or every <= 0 or width <= 0:
            raise ValueError(f"reserved tracks need a positive pitch, period and width, not {pitch}, {every}, {width}")
        self.first = int(first)
        self.pitch = int(pitch)
        self.every = int(every)
        self.width = int(width)
        self.high = None if high is None else int(high)
        self.period = self.pitch * self.every

    def __repr__(self):
        return (f"ReservedTracks(first={self.first}, pitch={self.pitch}, every={self.every}, "
                f"width={self.width}, high={self.high})")

    def index(self, x):
        """Index of the reserved track at or west of x."""
        return (int(x) - self.first) // self.period

    def track(self, index):
        return self.first + index * self.period

    def _inside(self, x):
        return x >= self.first and (self.high is None or x <= self.high)

    def all_tracks(self):
        """Every track of the layer's grid, reserved or free, up to `high`."""
        if self.high is None:
            raise ValueError("the span of the tracks is not known")
        return range(self.first, self.high + 1, self.pitch)

    def is_reserved(self, x):
        return self._inside(x) and (int(x) - self.first) % self.period == 0

    def is_on_grid(self, x):
        return (int(x) - self.first) % self.pitch == 0

    def reserved_in(self, x_low, x_high):
        """Reserved track centres from x_low to x_high, both included."""
        start = max(x_low, self.first)
        stop = x_high if self.high is None else min(x_high, self.high)
        if stop < start:
            return []
        first_index = -((self.first - int(start)) // self.period)
        return list(range(self.track(first_index), int(stop) + 1, self.period))

    def free_in(self, x_low, x_high):
        """Free track centres from x_low to x_high, both included."""
        start = max(x_low, self.first)
        stop = x_high if self.high is None else min(x_high, self.high)
        if stop < start:
            return []
        first_index = -((self.first - int(start)) // self.pitch)
        return [x for x in range(self.first + first_index * self.pitch, int(stop) + 1, self.pitch)
                if (x - self.first) % self.period]

    def nearest_reserved(self, x):
        """Centre of the reserved track nearest x; the western one on a tie."""
        index = self.index(x)
        west, east = self.track(index), self.track(index + 1)
        candidates = [track for track in (west, east) if self._inside(track)]
        if not candidates:
            candidates = [self.first if x < self.first else self.track(self.index(self.high))]
        return min(candidates, key=lambda track: (abs(track - x), track))

    def neighbours(self, x0, x1):
        """Reserved tracks that can stand nearest a shape from x0 to x1."""
        low = self.index(x0)
        high = self.index(x1) + 1
        return [track for track in (self.track(index) for index in range(low, high + 1)) if self._inside(track)]

    def gap_to_reserved_wire(self, x0, x1):
        """Edge-to-edge gap from a shape spanning x0..x1 to the nearest reserved wire; zero or less on overlap."""
        return min(self.gap_to_wire(x0, x1, track) for track in self.neighbours(x0, x1))

    def nearest_wire(self, x0, x1):
        """(gap, track) of the reserved wire nearest a shape from x0 to x1."""
        return min((self.gap_to_wire(x0, x1, track), track) for track in self.neighbours(x0, x1))

    def gap_to_wire(self, x0, x1, track):
        half = self.width / 2
        gap = max(track - half - x1, x0 - (track + half))
        return int(gap) if gap == int(gap) else gap

    @classmethod
    def from_def_tracks(cls, patterns, pitch, width, every, high=None):
        """Reserved tracks from a DEF's TRACKS X patterns (start, count, step) of the layer.

        The flow writes a pattern for each free track of a period, so the
        first defined track less one pitch is a reserved one.
        """
        patterns = [tuple(int(value) for value in pattern) for pattern in patterns]
        if not patterns:
            raise ValueError("no TRACKS X patterns for the reserved layer")
        period = pitch * every
        for start, count, step in patterns:
            if step != period:
                raise ValueError(f"TRACKS X {start} DO {count} STEP {step} does not step by {every} pitches of {pitch}")
        first = min(start for start, _, _ in patterns) - pitch
        offsets = sorted((start - first) % period for start, _, _ in patterns)
        if offsets != list(range(pitch, period, pitch)):
            raise ValueError(f"TRACKS X patterns at {sorted(p[0] for p in patterns)} are not the free tracks of a "
                             f"period of {every} from {first}")
        return cls(first, pitch, every, width, high)

    @classmethod
    def from_make_tracks(cls, platform_dir, units, every, layer="M7", width=None, high=None):
        """Reserved tracks on the kit's grid: the first track at the die's west edge is reserved.

        The wire width defaults to the layer's WIDTH in the kit's technology LEF.
        """
        path = os.path.join(platform_dir, "openRoad", "make_tracks.tcl")
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"make_tracks\s+{re.escape(layer)}\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)", text)
        if not match:
            raise ValueError(f"no {layer} x offset and pitch in {path}")
        first = round(float(match.group(1)) * units)
        pitch = round(float(match.group(2)) * units)
        if width is None:
            width = read_spacing_rules(tech_lef_of(platform_dir), layer, units).width
        return cls(first, pitch, every, width, high)


def tech_lef_of(platform_dir):
    """The technology LEF of a platform folder."""
    folder = os.path.join(platform_dir, "lef")
    found = sorted(name for name in os.listdir(folder) if "_tech_" in name and name.endswith(".lef"))
    if len(found) != 1:
        raise ValueError(f"{len(found)} technology LEFs in {folder}, not one")
    return os.path.join(folder, found[0])


class SpacingRules:
    """Width and spacing of one routing layer, in database units."""

    def __init__(self, layer, pitch, width, min_spacing, run_lengths, rows, use_min_spacing_obs):
        self.layer = layer
        self.pitch = pitch
        self.width = width
        self.min_spacing = min_spacing
        self.run_lengths = run_lengths
        self.table = rows
        self.use_min_spacing_obs = use_min_spacing_obs

    @property
    def rows(self):
        """(width, spacing) at the shortest parallel run length."""
        return [(width, spacings[0]) for width, spacings in self.table]

    def required(self, width_a, width_b, run_length=0):
        """Spacing between two parallel shapes, looked up by the wider one."""
        wider = max(width_a, width_b)
        if not self.table:
            return self.min_spacing
        column = 0
        for index, length in enumerate(self.run_lengths):
            if run_length >= length:
                column = index
        spacing = None
        for width, spacings in self.table:
            if wider >= width:
                spacing = spacings[column]
        if spacing is None:
            raise ValueError(f"{self.layer} spacing table has no row for width {wider}")
        return spacing

    def __repr__(self):
        return (f"SpacingRules({self.layer}: pitch {self.pitch}, width {self.width}, spacing {self.min_spacing}, "
                f"table {self.rows}, USEMINSPACING OBS {'ON' if self.use_min_spacing_obs else 'OFF'})")


def read_spacing_rules(tech_lef, layer, units=None):
    """Pitch, width and spacing table of one layer of a technology LEF.

    Values come in the LEF's database units unless `units` is given.
    Raises ValueError for a layer or a table that cannot be read.
    """
    with open(tech_lef) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    words = text.split()

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise ValueError(f"{tech_lef}: '{word}' is not a number in layer {layer}") from None

    lef_units = None
    use_min_spacing_obs = True
    for index, word in enumerate(words):
        if word == "DATABASE" and words[index + 1] == "MICRONS":
            lef_units = number(words[index + 2])
        elif word == "USEMINSPACING" and words[index + 1] == "OBS":
            use_min_spacing_obs = words[index + 2] == "ON"
    if units is None:
        if lef_units is None:
            raise ValueError(f"{tech_lef}: no DATABASE MICRONS")
        units = lef_units

    def dbu(value):
        return round(number(value) * units)

    start = None
    for index in range(len(words) - 1):
        if words[index] == "LAYER" and words[index + 1] == layer and (index == 0 or words[index - 1] != "END"):
            start = index + 2
            break
    if start is None:
        raise ValueError(f"{tech_lef}: no layer {layer}")
    end = start
    while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == layer):
        end += 1
    if end >= len(words) - 1:
        raise ValueError(f"{tech_lef}: layer {layer} has no END")
    body = words[start:end]

    # Properties are quoted strings: drop them before reading the plain statements
    plain, quoted = [], False
    for word in body:
        if word.count('"') % 2:
            quoted = not quoted
            continue
        if not quoted:
            plain.append(word)

    pitch = width = min_spacing = None
    run_lengths, rows = [], []
    index = 0
    while index < len(plain):
        word = plain[index]
        if word == "PITCH":
            pitch = dbu(plain[index + 1])
        elif word == "WIDTH" and index + 2 < len(plain) and plain[index + 2] == ";":
            width = dbu(plain[index + 1])
        elif word == "SPACING" and min_spacing is None and plain[index + 2] == ";":
            min_spacing = dbu(plain[index + 1])
        elif word == "SPACINGTABLE":
            if plain[index + 1] != "PARALLELRUNLENGTH":
                raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE {plain[index + 1]} is not read")
            cursor = index + 2
            while plain[cursor] != "WIDTH":
                run_lengths.append(dbu(plain[cursor]))
                cursor += 1
            while plain[cursor] != ";":
                if plain[cursor] != "WIDTH":
                    raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE has '{plain[cursor]}' where WIDTH belongs")
                values = plain[cursor + 1:cursor + 2 + len(run_lengths)]
                if len(values) != len(run_lengths) + 1 or "WIDTH" in values or ";" in values:
                    raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE row at WIDTH {plain[cursor + 1]} is short")
                rows.append((dbu(values[0]), [dbu(value) for value in values[1:]]))
                cursor += 2 + len(run_lengths)
                if cursor >= len(plain):
                    raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE has no end")
            if not run_lengths or not rows:
                raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE is empty")
            index = cursor
        index += 1
    for name, value in (("PITCH", pitch), ("WIDTH", width)):
        if value is None:
            raise ValueError(f"{tech_lef}: layer {layer} has no {name}")
    if min_spacing is None and not rows:
        raise ValueError(f"{tech_lef}: layer {layer} has no SPACING and no SPACINGTABLE")
    if rows and [row[0] for row in rows] != sorted(row[0] for row in rows):
        raise ValueError(f"{tech_lef}: {layer} SPACINGTABLE widths are not in order")
    if min_spacing is None:
        min_spacing = rows[0][1][0]
    return SpacingRules(layer, pitch, width, min_spacing, run_lengths, rows, use_min_spacing_obs)

