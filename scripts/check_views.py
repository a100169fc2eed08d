#!/usr/bin/env python3
"""Completeness of the hand-off views against the block's routed netlist."""

import argparse
import re
import sys
from pathlib import Path

from compare_lef import Abstract, describe_wire_faults, reserved_wire_faults, setting
from reserved_tracks import ReservedTracks, read_spacing_rules

SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_LAYER = "M9"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
MODES = ("func", "shift")


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, view, message):
        self.lines.append(f"{view}: {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, design):
    """Ports with their directions, and every net of the top module with its count of pins and ports."""
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;")
    connection = re.compile(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    ports, nets = {}, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            for match in connection.finditer(line):
                name = verilog_name(match.group(1).strip())
                nets[name] = nets.get(name, 0) + 1
            match = declaration.match(line)
            if not match:
                continue
            kind, msb, lsb, name = match.groups()
            for bit in expand(verilog_name(name), msb, lsb):
                nets.setdefault(bit, 0)
                if kind != "wire":
                    ports[bit] = kind
                    nets[bit] += 1
    return ports, nets


def read_lef(path, design):
    """Size and pins of the block's macro: direction, use and shapes by layer."""
    macro, size, pins, obstructions = None, None, {}, set()
    pin = layer = None
    blocking = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                blocking = True
            elif blocking and words[0] == "LAYER":
                obstructions.add(words[1])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
    return macro, size, pins, obstructions


def read_liberty(path):
    """Cell pins with their direction, clock flag and timing arcs."""
    pins = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            group = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind in ("pin", "bus"):
                    inherited = {}
                    if kind == "pin" and len(stack) > 1 and stack[-2][0] == "bus":
                        inherited = {"direction": pins[stack[-2][1]]["direction"]}
                    pins[name] = {"kind": kind, "direction": inherited.get("direction"),
                                  "clock": False, "arcs": [], "tables": {}}
                elif kind == "timing":
                    owner = next(n for k, n in reversed(stack) if k in ("pin", "bus"))
                    pins[owner]["arcs"].append({})
                continue
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                continue
            attribute = re.match(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            owners = [n for k, n in stack if k in ("pin", "bus")]
            if not attribute or not owners:
                if owners and stack[-1][0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line)
                    arc = pins[owners[-1]]["arcs"][-1]
                    if numbers and "first" not in arc.setdefault(stack[-1][0], {}):
                        arc[stack[-1][0]]["first"] = float(numbers[0])
                continue
            key, value = attribute.groups()
            entry = pins[owners[-1]]
            if stack[-1][0] == "timing":
                entry["arcs"][-1][key] = value
            elif stack[-1][0] in ("pin", "bus"):
                if key == "direction":
                    entry["direction"] = value
                elif key == "clock":
                    entry["clock"] = value == "true"
    return {name: entry for name, entry in pins.items() if entry["kind"] == "pin"}


def spef_name(token):
    return token.replace("\\", "")


def read_spef(path):
    names, nets = {}, set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = spef_name(words[1])
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.add(names.get(token, spef_name(token)))
    return nets


def side_of(shape, size):
    _, x_low, y_low, x_high, y_high = shape
    width, height = size
    if x_low <= 0:
        return "west"
    if x_high >= width:
        return "east"
    if y_low <= 0:
        return "south"
    if y_high >= height:
        return "north"
    return "inside"


def check_lef(path, design, ports, faults):
    macro, size, pins, obstructions = read_lef(path, design)
    if macro != design or size is None:
        faults.add(path.name, f"no MACRO {design} with a SIZE")
        return None
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            faults.add(path.name, f"{port} is not a pin")
            continue
        if (pin["direction"] or "").lower() != direction:
            faults.add(path.name, f"{port} is {pin['direction']}, the netlist has {direction}")
        if not pin["shapes"]:
            faults.add(path.name, f"{port} has no shape")
        for shape in pin["shapes"]:
            side = side_of(shape, size)
            if shape[0] not in SIDE_LAYERS.get(side, set()):
                faults.add(path.name, f"{port} has a {shape[0]} shape on the {side} edge")
    for name, use in POWER_PINS.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            faults.add(path.name, f"{name} is not a {use} pin")
        elif not any(shape[0] == POWER_LAYER for shape in pin["shapes"]):
            faults.add(path.name, f"{name} has no {POWER_LAYER} shape")
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            faults.add(path.name, f"no obstruction on {layer}")
    extra = set(pins) - set(ports) - set(POWER_PINS)
    if extra:
        faults.add(path.name, f"{len(extra)} pins are not ports of the netlist, first {sorted(extra)[0]}")
    print(f"{path.name}: {len(pins)} pins on a {size[0]} x {size[1]} um outline")
    return size, pins


def check_reserved_wires(path, design, args, faults):
    """A wire of the kit's width on every reserved track over the outline height, against the abstract's shapes."""
    abstract = Abstract(path)
    if abstract.name != design:
        faults.add(path.name, f"first macro is {abstract.name}, not {design}")
        return
    layer = setting(args.settings, "reserved_layer")
    every = int(setting(args.settings, "reserved_every"))
    try:
        rules = read_spacing_rules(args.tech_lef, layer, abstract.units)
        grid = ReservedTracks.from_make_tracks(args.platform, abstract.units, every, layer=layer, width=rules.width,
                                               high=abstract.width)
    except (OSError, ValueError) as error:
        faults.add(path.name, f"reserved tracks unchecked: {error}")
        return
    wire_faults, measured = reserved_wire_faults(abstract, grid, rules)
    if wire_faults:
        faults.add(path.name, describe_wire_faults(abstract, grid, rules, wire_faults, measured))
    print(f"{path.name}: test wires on {len(grid.reserved_in(0, abstract.width))} reserved {layer} tracks "
          f"against {measured} shapes, {len(wire_faults)} too close")


def check_liberty(path, ports, untimed, faults):
    untimed = [re.escape(pattern).replace(r"\*", ".*") for pattern in untimed]
    pins = read_liberty(path)
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    if not clocks:
        faults.add(path.name, "no clock pin")
    for clock in clocks:
        kinds = {arc.get("timing_type") for arc in pins[clock]["arcs"]}
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            faults.add(path.name, f"clock {clock} has no insertion delay")
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            faults.add(path.name, f"{port} is not a pin")
            continue
        if pin["direction"] != direction:
            faults.add(path.name, f"{port} is {pin['direction']}, the netlist has {direction}")
        if port in clocks or any(re.fullmatch(pattern, port) for pattern in untimed):
            continue
        arcs = [arc for arc in pin["arcs"] if arc.get("related_pin") in clocks]
        kinds = {arc.get("timing_type", "") for arc in arcs}
        if direction == "input" and not any(kind.startswith(("setup", "recovery")) for kind in kinds):
            faults.add(path.name, f"{port} has no arc: no setup or recovery check to a clock")
        if direction == "output" and not any(kind.endswith("_edge") for kind in kinds):
            faults.add(path.name, f"{port} has no arc: no clock-to-output arc")
    extra = set(pins) - set(ports)
    if extra:
        faults.add(path.name, f"{len(extra)} pins are not ports of the netlist, first {sorted(extra)[0]}")
    return pins


def first_value(pins, port, kind, table):
    """First entry of a table of a port's arc, the late one where both stand."""
    if port not in pins:
        return None
    arcs = [arc for arc in pins[port]["arcs"] if arc.get("timing_type") == kind and "sdf_cond" not in arc]
    values = [arc[table]["first"] for arc in arcs if "first" in arc.get(table, {})]
    return max(values) if values else None


def check_spef(path, nets, faults):
    """Every net with two or more pins and ports; a lone pin has no wire to extract."""
    extracted = read_spef(path)
    wired = {net for net, count in nets.items() if count > 1}
    missing = sorted(wired - extracted)
    for net in missing[:10]:
        faults.add(path.name, f"net {net} is not in the SPEF")
    if len(missing) > 10:
        faults.add(path.name, f"{len(missing) - 10} more nets are not in the SPEF")
    print(f"{path.name}: {len(extracted)} nets, {len(wired) - len(missing)} of the netlist's {len(wired)} "
          f"with two or more connections")


def read_layer_map(path):
    """GDS layer and datatype of each metal's pins, and of the die area, from a KLayout technology."""
    text = path.read_text()
    pins = {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+)\.PIN\s*:\s*(\d+)/(\d+)'", text)}
    die = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", text)
    if not pins or not die:
        raise SystemExit(f"{path}: no pin layers or die area in the layer map")
    return pins, (int(die.group(1)), int(die.group(2)))


def check_gds(path, design, abstract, layer_map, faults):
    """Top cell, outline and every pin shape of the abstract, on its layer and place, with the pin's name."""
    try:
        import klayout.db as db
    except ImportError:
        faults.add(path.name, "the klayout module is not installed, so the GDS is unchecked")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        faults.add(path.name, f"top cells are {tops}, not {design} alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    print(f"{path.name}: top cell {design}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
    if abstract is None:
        return
    size, pins = abstract
    units = round(1 / layout.dbu)
    pin_layers, die_layer = layer_map

    outline = db.Box(0, 0, round(size[0] * units), round(size[1] * units))
    if top.bbox() != outline:
        faults.add(path.name, f"extent {top.dbbox()} is not the abstract's outline {outline.to_dtype(layout.dbu)}")
    die = layout.find_layer(*die_layer)
    dies = [shape.box for shape in top.shapes(die).each()] if die is not None else []
    if dies != [outline]:
        faults.add(path.name, f"die area {dies} is not the abstract's outline")

    drawn = {}
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box():
                drawn.setdefault((layer, shape.box.left, shape.box.bottom, shape.box.right, shape.box.top),
                                 set()).add(str(shape.property(1)))
    expected = set()
    missing = []
    for name, pin in sorted(pins.items()):
        for layer, *corners in pin["shapes"]:
            key = (layer, *(round(value * units) for value in corners))
            expected.add(key)
            if name not in drawn.get(key, set()):
                missing.append(f"{name} {layer} {tuple(corners)}")
    for shape in missing[:10]:
        faults.add(path.name, f"pin shape {shape} of the abstract is not a pin of the GDS")
    if len(missing) > 10:
        faults.add(path.name, f"{len(missing) - 10} more pin shapes of the abstract are not in the GDS")
    extra = sorted(set(drawn) - expected)
    for key in extra[:5]:
        faults.add(path.name, f"pin shape {sorted(drawn[key])} {key} of the GDS is not in the abstract")
    print(f"{path.name}: {len(expected)} pin shapes of the abstract, {len(expected) - len(missing)} drawn alike")


def check_sdc(path, clocks, faults):
    text = path.read_text()
    if re.search(r"^\s*source\s", text, re.MULTILINE):
        faults.add(path.name, "sources another file, so it does not stand alone")
    if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", text):
        faults.add(path.name, "calls the sign-off procedure at_mean_arrival, which the chip's timing environment lacks")
    for clock in clocks:
        if not re.search(rf"create_clock\s.*\[get_ports\s+{re.escape(clock)}\]", text):
            faults.add(path.name, f"no create_clock on {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tech", type=Path, required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="ports that have no arc in the timing model, where * matches any text")
    parser.add_argument("--reserved-wires", action="store_true",
                        help="place a wire on every reserved track and hold it to the abstract's spacing")
    parser.add_argument("--platform", type=Path, help="the kit's folder, for its track grid")
    parser.add_argument("--tech-lef", type=Path, help="the kit's technology LEF, for the spacing table")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"),
                        help="layout settings with reserved_layer and reserved_every")
    args = parser.parse_args()
    if args.reserved_wires and (args.platform is None or args.tech_lef is None):
        parser.error("--reserved-wires needs --platform and --tech-lef")

    faults = Faults()
    views = args.views
    design = args.design
    expected = [f"{design}.gds", f"{design}.v", f"{design}.lef"]
    expected += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"{mode}_{corner}.sdc" for corner in args.corners for mode in MODES]
    for name in expected:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            faults.add(name, "missing or empty")
    if faults.lines:
        print("\n".join(faults.lines))
        return 1

    ports, nets = read_netlist(views / f"{design}.v", design)
    if not ports:
        print(f"{design}.v: no module {design} with ports")
        return 1
    print(f"{design}.v: {len(ports)} ports, {len(nets)} nets")

    abstract = check_lef(views / f"{design}.lef", design, ports, faults)
    if args.reserved_wires:
        check_reserved_wires(views / f"{design}.lef", design, args, faults)
    check_gds(views / f"{design}.gds", design, abstract, read_layer_map(args.tech), faults)

    clock_to_out = {}
    clocks = set()
    for corner in args.corners:
        library = views / f"{design}_{corner}.lib"
        pins = check_liberty(library, ports, args.untimed, faults)
        clocks.update(name for name, pin in pins.items() if pin["clock"])
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        out_valid = first_value(pins, "out_valid", "rising_edge", "cell_rise")
        in_valid = first_value(pins, "in_valid", "setup_rising", "rise_constraint")
        clock_to_out[corner] = out_valid
        print(f"{library.name}: {len(pins)} pins, {arcs} arcs, out_valid clock-to-output {out_valid} ps, "
              f"in_valid setup {in_valid} ps (least slew and load)")
        check_spef(views / f"{design}_{corner}.spef", nets, faults)

    # A model written with another corner loaded takes that corner's delays.
    known = [corner for corner in ("SS", "TT", "FF") if clock_to_out.get(corner) is not None]
    for slower, faster in zip(known, known[1:]):
        if clock_to_out[slower] <= clock_to_out[faster]:
            faults.add(f"{design}_{faster}.lib",
                       f"out_valid clock-to-output {clock_to_out[faster]} ps is not below {slower}'s")

    for corner in args.corners:
        for mode in MODES:
            check_sdc(views / f"{mode}_{corner}.sdc", sorted(clocks), faults)

    if faults.lines:
        print("\n".join(faults.lines))
        print(f"views: {len(faults.lines)} faults")
        return 1
    print("views: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
