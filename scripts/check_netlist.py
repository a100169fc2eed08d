#!/usr/bin/env python3
"""SLVT share, utilization and cell counts of a placed or routed design."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT_PERCENT = 28.0
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"check_netlist: {message}")
    sys.exit(1)


def read_lef_sizes(platform):
    lef_dir = os.path.join(platform, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF at {path}")
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[f"site {name}" if kind == "SITE" else name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def masters_from_verilog(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path}: no module found")
    return [master for master, _, _ in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "inout", "wire", "assign")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS section")
    masters = []
    placed_macros = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component '{entry.strip()[:80]}'")
        masters.append(words[2])
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placement and not STANDARD_CELL.match(words[2]):
            placed_macros.append((words[2], int(placement.group(1)), int(placement.group(2)), placement.group(3)))
    if len(masters) != int(section.group(1)):
        fail(f"{path}: COMPONENTS says {section.group(1)}, {len(masters)} found")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        fail(f"{path}: rows missing or unreadable")
    return masters, float(units.group(1)), [(row[0], *(int(value) for value in row[1:])) for row in rows], placed_macros


def count(masters):
    counts = {"standard": 0, "physical": 0, "buffers": 0, "ties": 0, "logic": 0, "slvt": 0, "macros": 0}
    unknown = set()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            if master in ("fakeram_256x128", "fakeregfile_64x64"):
                counts["macros"] += 1
            else:
                unknown.add(master)
            continue
        if PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
            continue
        counts["standard"] += 1
        counts["slvt"] += match.group(2) == "SL"
        if BUFFER.match(master):
            counts["buffers"] += 1
        elif TIE.match(master):
            counts["ties"] += 1
        else:
            counts["logic"] += 1
    if unknown:
        fail(f"masters that are neither kit cells nor the design's macros: {', '.join(sorted(unknown))}")
    return counts


def utilization(masters, units, rows, sizes, placed_macros):
    missing = sorted({master for master in masters if master not in sizes} | {f"site {row[0]}" for row in rows} - set(sizes))
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    row_sites = {sizes[f"site {row[0]}"] for row in rows}
    if len(row_sites) != 1:
        fail("rows of more than one site size")
    site_width, site_height = row_sites.pop()
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters if STANDARD_CELL.match(master))
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in masters if not STANDARD_CELL.match(master))
    row_area = sum(count_x * count_y * site_width * site_height for _, _, _, count_x, count_y, _, _ in rows)
    left = min(x for _, x, _, _, _, _, _ in rows) / units
    bottom = min(y for _, _, y, _, _, _, _ in rows) / units
    right = max(x / units + count_x * site_width for _, x, _, count_x, _, _, _ in rows)
    top = max(y / units + count_y * site_height for _, _, y, _, count_y, _, _ in rows)
    # The core reaches past the rows where a macro row has none under it.
    for master, x, y, orient in placed_macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = min(left, x / units), min(bottom, y / units)
        right, top = max(right, x / units + width), max(top, y / units + height)
    core_area = (right - left) * (top - bottom)
    return cell_area, macro_area, row_area, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF, or a netlist written from the database")
    parser.add_argument("--def", dest="def_path", help="DEF for utilization when the design is a netlist")
    parser.add_argument("--synthesized", help="synthesized netlist, for its logic cell count")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PERCENT)
    arguments = parser.parse_args()

    is_def = arguments.design.endswith(".def")
    def_path = arguments.design if is_def else arguments.def_path
    if not def_path:
        fail("utilization needs a DEF: give the design as a DEF or add --def")
    def_masters, units, rows, placed_macros = read_def(def_path)
    masters = def_masters if is_def else masters_from_verilog(arguments.design)
    counts = count(masters)
    if counts["standard"] == 0:
        fail(f"{arguments.design}: no standard cells")
    # Physical-only cells may be left out of a netlist
    if not is_def:
        in_def = count(def_masters)
        different = [key for key in counts if key != "physical" and counts[key] != in_def[key]]
        if different:
            fail(f"{arguments.design} and {def_path} differ in {', '.join(different)}")

    # Figures
    sizes = read_lef_sizes(arguments.platform)
    cell_area, macro_area, row_area, core_area = utilization(def_masters, units, rows, sizes, placed_macros)
    slvt_percent = 100.0 * counts["slvt"] / counts["standard"]
    figures = [
        ("standard cells", f"{counts['standard']}"),
        ("logic cells (buffers and ties aside)", f"{counts['logic']}"),
        ("buffers", f"{counts['buffers']}"),
        ("ties", f"{counts['ties']}"),
        ("taps and other physical cells", f"{counts['physical']}"),
        ("macros", f"{counts['macros']}"),
        ("SLVT cells", f"{counts['slvt']} ({slvt_percent:.1f}%, limit {arguments.slvt_limit:g}%)"),
        ("core area", f"{core_area:.1f} um2"),
        ("utilization (cells and macros over the core)", f"{100 * (cell_area + macro_area) / core_area:.1f}%"),
        ("standard-cell utilization (over the rows)", f"{100 * cell_area / row_area:.1f}%"),
    ]
    if arguments.synthesized:
        synthesized = count(masters_from_verilog(arguments.synthesized))
        figures.insert(0, ("synthesized logic cells (buffers and ties aside)", f"{synthesized['logic']}"))
    width = max(len(name) for name, _ in figures)
    print(f"design: {arguments.design}")
    for name, value in figures:
        print(f"  {name:<{width}}  {value}")

    if slvt_percent > arguments.slvt_limit:
        fail(f"SLVT share {slvt_percent:.1f}% is over the limit of {arguments.slvt_limit:g}%")
    print("check_netlist: passed")


if __name__ == "__main__":
    main()
