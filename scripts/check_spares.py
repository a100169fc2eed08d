#!/usr/bin/env python3
"""Spare-cell clusters of a placed or routed DEF: contents, ties, clock and coverage."""

import argparse
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

from check_floorplan import read_lef, read_settings
from unit_votes import vote_units

UNITS = ("u_parser", "u_lookup", "u_profile", "u_fifo", "u_realign", "u_builder", "u_mgmt", "u_regs")
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Nets with more pins than this (scan enable, resets) say nothing about which
# unit a cell belongs to, as in the placement picture.
WIDE_NET = 40


def read_spare_kinds(path):
    """Kinds of a cluster and their counts, from the settings' spare_cells list."""
    with open(path) as handle:
        match = re.search(r"^set spare_cells \{(.*?)\}", handle.read(), re.M | re.S)
    if not match:
        return None
    words = match.group(1).split()
    if not words or len(words) % 3:
        return None
    return {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)}


def check_contents(clusters, kinds, tie, flavour):
    """Failures of the clusters' cells against the list: counts of each kind, cells and flavour."""
    failures = []
    wanted = dict(kinds, tie=(tie, 1))
    short = defaultdict(list)
    wrong = defaultdict(list)
    for cluster, members in sorted(clusters.items()):
        present = Counter(kind for kind, _ in members.values())
        for kind, (_, count) in wanted.items():
            if present[kind] and present[kind] != count:
                short[(kind, present[kind], count)].append(f"c{cluster}")
        for name, (kind, entry) in sorted(members.items()):
            if kind in wanted and entry["master"] != f"{wanted[kind][0]}_ASAP7_75t_{flavour}":
                wrong[(entry["master"], f"{wanted[kind][0]}_ASAP7_75t_{flavour}")].append(name)
    for (kind, present, count), names in sorted(short.items()):
        failures.append(f"{present} {kind} in place of {count} in {len(names)} "
                        f"{'cluster' if len(names) == 1 else 'clusters'}, first {names[0]}")
    for (master, cell), names in sorted(wrong.items()):
        failures.append(f"{master} in place of {cell} in {len(names)} "
                        f"{'spare cell' if len(names) == 1 else 'spare cells'}, first {names[0]}")
    return failures


def read_def(path):
    """Units, placed components, port directions, and the pins on each net."""
    design = {"units": None, "components": {}, "ports": {}, "nets": {}}
    section, net, in_head = None, None, False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = place.match(line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "location": (int(match.group(4)), int(match.group(5))) if match else None,
                    "orient": match.group(6) if match else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    net = words[1]
                if "DIRECTION" in words:
                    design["ports"][net] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                    in_head = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if in_head:
                    head = line.split("+", 1)[0].split(";", 1)[0]
                    design["nets"][net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if "+" in line or ";" in line:
                        in_head = False
    if design["units"] is None:
        raise ValueError(f"{path}: no UNITS line")
    return design


def unescape(name):
    return name.replace("\\", "")


def centre(entry, cells, units):
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in entry["location"])
    return x + width / 2, y + height / 2, (x, y, x + width, y + height)


def units_of(names, nets):
    """Units by name prefix, and for synthesized logic by the units of the cells on its nets."""
    units = {}
    for name in names:
        prefix = unescape(name).split(".", 1)[0]
        units[name] = prefix if prefix in UNITS else None
    members = [[instance for instance, _ in connections if instance in units] for connections in nets.values()]
    vote_units(units, members, WIDE_NET)
    return units


def analyse(design, cells, kinds, reach, clock, listed=None):
    """Clusters, coverage and pin faults of a design, as one dictionary.

    A spare is used when an input other than its clock leaves the cluster's
    tie net or its output has a load. listed names the spares that a change
    used, and the used spares must be exactly these; None allows none.
    """
    units = design["units"]
    failures = []
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in cells})
    if unknown:
        failures.append(f"no LEF for {', '.join(unknown[:5])}")
        return {"failures": failures}

    # Spares by cluster
    clusters = defaultdict(dict)
    for name, entry in components.items():
        match = SPARE.match(name)
        if match:
            if entry["location"] is None:
                failures.append(f"spare {name} is not placed")
                continue
            clusters[int(match.group(1))][name] = (match.group(2), entry)
    if not clusters:
        failures.append("no spare cells in the design")
        return {"failures": failures}
    expected = list(kinds) + ["tie"]
    centres, area = {}, 0.0
    for cluster, members in sorted(clusters.items()):
        present = Counter(kind for kind, _ in members.values())
        for kind in expected:
            if not present[kind]:
                failures.append(f"cluster c{cluster} has no {kind}")
        for kind in sorted(set(present) - set(expected)):
            failures.append(f"cluster c{cluster} holds a kind that the settings do not list: {kind}")
        boxes = [centre(entry, cells, units)[2] for _, entry in members.values()]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[cluster] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area += sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)

    # Logic cells and their nearest cluster
    logic, logic_area = [], 0.0
    for name, entry in components.items():
        if SPARE.match(name) or cells[entry["master"]]["class"] not in LOGIC_CLASSES:
            continue
        if entry["location"] is None:
            failures.append(f"logic cell {unescape(name)} is not placed")
            continue
        x, y, box = centre(entry, cells, units)
        logic.append((name, x, y))
        logic_area += (box[2] - box[0]) * (box[3] - box[1])
    nearest = {}
    for name, x, y in logic:
        nearest[name] = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
    far = sorted(((distance, name) for name, (distance, _) in nearest.items() if distance > reach), reverse=True)
    if far:
        distance, name = far[0]
        x, y = next((x, y) for other, x, y in logic if other == name)
        failures.append(f"{len(far)} logic cells farther than {reach:.1f} um from every spare cluster, "
                        f"worst {unescape(name)} at ({x:.2f}, {y:.2f}), {distance:.1f} um")
    worst = max(nearest.items(), key=lambda item: item[1][0]) if nearest else None

    # Region: the unit with the most cells within reach
    unit_of = units_of([name for name, _, _ in logic], design["nets"])
    regions = {}
    for cluster, (cx, cy) in centres.items():
        votes = Counter(unit_of[name] for name, x, y in logic
                        if unit_of[name] and math.hypot(x - cx, y - cy) <= reach)
        regions[cluster] = votes.most_common(1)[0][0] if votes else "none"

    # Pins: inputs on the cluster's tie, outputs open, flop clocks on the tree
    net_of, members_of = {}, design["nets"]
    for net, connections in members_of.items():
        for connection in connections:
            net_of[connection] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["ports"].get(pin) == "INPUT" else "INPUT"
        return cells[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def clock_source(net):
        """The port that drives a net through buffers and inverters, or why none does."""
        for _ in range(64):
            drivers = [(instance, pin) for instance, pin in members_of.get(net, []) if direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, f"net {unescape(net)} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return unescape(pin), None
            master = components[instance]["master"]
            if not CLOCK_BUFFER.match(master):
                return None, f"net {unescape(net)} is driven by {unescape(instance)} ({master})"
            net = net_of.get((instance, "A"))
        return None, "no port within 64 buffers"

    used, allowed = {}, set(listed or ())
    for cluster, members in sorted(clusters.items()):
        ties = [name for name, (kind, _) in members.items() if kind == "tie"]
        tie_net = net_of.get((ties[0], "L")) if len(ties) == 1 else None
        if len(ties) > 1:
            failures.append(f"cluster c{cluster} has {len(ties)} tie cells")
        elif ties and tie_net is None:
            failures.append(f"{ties[0]}/L is not connected")
        if tie_net:
            strangers = [f"{unescape(instance)}/{pin}" for instance, pin in members_of[tie_net]
                         if instance not in members or direction(instance, pin) not in ("INPUT", "OUTPUT")]
            if strangers:
                failures.append(f"tie net {unescape(tie_net)} of cluster c{cluster} reaches {', '.join(strangers[:3])}")
        for name, (kind, entry) in sorted(members.items()):
            if kind == "tie":
                continue
            pins = [(pin, info, net_of.get((name, pin))) for pin, info in cells[entry["master"]]["pins"].items()
                    if info["use"] not in ("POWER", "GROUND")]
            inputs = {pin: net for pin, info, net in pins if info["direction"] != "OUTPUT" and info["use"] != "CLOCK"}
            loads = {pin: (net, len(members_of[net]) - 1) for pin, info, net in pins
                     if info["direction"] == "OUTPUT" and net and len(members_of[net]) > 1}
            if loads or any(net and net != tie_net for net in inputs.values()):
                used[name] = {"kind": kind, "cluster": cluster, "inputs": inputs, "loads": loads}
            for pin, info, net in pins:
                if info["use"] == "CLOCK" and info["direction"] != "OUTPUT":
                    source, reason = clock_source(net) if net else (None, "open")
                    if source != clock:
                        failures.append(f"{name}/{pin} is not on the {clock} tree: {reason or 'driven from ' + str(source)}")
                elif name in used and name in allowed:
                    if info["direction"] != "OUTPUT" and not net:
                        failures.append(f"{name}/{pin} is open")
                elif info["direction"] == "OUTPUT":
                    if net and len(members_of[net]) > 1:
                        failures.append(f"{name}/{pin} is connected (net {unescape(net)})")
                elif tie_net is None or net != tie_net:
                    failures.append(f"{name}/{pin} is not tied to its cluster's tie cell (net {unescape(net) if net else 'none'})")

    # Used spares against the list
    if listed is not None:
        spares = {name for members in clusters.values() for name in members}
        for name in sorted(set(used) - allowed):
            failures.append(f"{name} is used but not in the list of used spares")
        for name in sorted(allowed - set(used)):
            if name in spares:
                failures.append(f"{name} is in the list of used spares but unused")
            else:
                failures.append(f"{name} in the list of used spares is no spare cell of the design")

    # What is left: every logic cell within reach of a cluster keeps each kind
    # that was used within reach too. Cells beyond every cluster already fail above.
    left = defaultdict(set)
    for cluster, members in clusters.items():
        for name, (kind, _) in members.items():
            if name not in used:
                left[kind].add(cluster)
    emptied = sorted({(used_cell["cluster"], used_cell["kind"]) for used_cell in used.values()
                      if used_cell["cluster"] not in left[used_cell["kind"]]})
    for kind in sorted({used_cell["kind"] for used_cell in used.values()}, key=list(kinds).index):
        keeping = [centres[cluster] for cluster in left[kind]]
        far = []
        for name, x, y in logic:
            if nearest[name][0] > reach:
                continue
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in keeping), default=math.inf)
            if distance > reach:
                far.append((distance, name, x, y))
        if far:
            distance, name, x, y = max(far)
            failures.append(f"{len(far)} logic cells farther than {reach:.1f} um from every cluster with an unused {kind}, "
                            f"worst {unescape(name)} at ({x:.2f}, {y:.2f}), {distance:.1f} um")

    return {"failures": failures, "clusters": clusters, "centres": centres, "regions": regions, "area": area,
            "logic": logic, "logic_area": logic_area, "nearest": nearest, "worst": worst, "used": used, "emptied": emptied}


def read_used(path):
    """Instance names of a list of used spares, or why the list is not readable."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                return None, f"{path}:{number}: one instance name a line"
            if words and words[0] in names:
                return None, f"{path}:{number}: {words[0]} is listed twice"
            names += words
    return names, None


def used_lines(result, listed):
    """Each used spare with its kind, cluster and wiring, then the clusters left without a kind."""
    used = result["used"]
    listing = "" if listed is None else f", {len(listed)} listed"
    lines = [f"used spares: {len(used)}{listing}"]
    table = [["cell", "kind", "cluster", "region", "inputs", "loads"]]
    for name, entry in sorted(used.items(), key=lambda item: (item[1]["cluster"], item[0])):
        inputs = " ".join(f"{pin}={unescape(net) if net else 'open'}" for pin, net in sorted(entry["inputs"].items()))
        loads = " ".join(f"{pin}={unescape(net)}:{count}" for pin, (net, count) in sorted(entry["loads"].items()))
        table.append([name, entry["kind"], f"c{entry['cluster']}", result["regions"][entry["cluster"]], inputs, loads or "none"])
    if len(table) > 1:
        widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
        lines += ["  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    emptied = result["emptied"]
    lines.append(f"clusters that gave up their last cell of a kind: {len(emptied)}")
    lines += [f"  c{cluster} {kind} ({result['regions'][cluster]})" for cluster, kind in emptied]
    return lines


def write_page(path, result, kinds, tie, reach, source, rerun):
    """The cluster list as a reStructuredText page."""
    served = Counter(cluster for _, cluster in result["nearest"].values())
    worst = result["worst"][1][0]
    contents = ", ".join(f"{count} {cell}" for cell, count in kinds.values())
    text = (f"The block holds {len(result['clusters'])} spare-cell clusters. Each holds {contents} "
            f"and one {tie}, all RVT, with cell names ``spare_c<N>_<kind>_<i>`` and the tie net "
            f"``spare_c<N>_tie``. Every logic cell lies within {worst:.1f} um of a cluster centre, "
            f"the centre of the cluster's bounding box. The region is the unit with the most cells "
            f"within {reach:.0f} um of the centre, and the last column counts the logic cells to "
            f"which the cluster is the nearest. A cluster with no logic within {reach:.0f} um serves "
            f"the rows beside logic or the pins, where later stages add buffers.")
    lines = [
        "..",
        f"   Generated by scripts/check_spares.py from {source}.",
        f"   Run {rerun} to renew it.",
        "",
        "Spare-cell clusters",
        "===================",
        "",
        textwrap.fill(text, 78),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Centre x (um)",
        "     - Centre y (um)",
        "     - Region",
        "     - Nearest to",
    ]
    for cluster, (x, y) in sorted(result["centres"].items()):
        region = result["regions"][cluster]
        lines += [f"   * - c{cluster}", f"     - {x:.2f}", f"     - {y:.2f}",
                  f"     - ``{region}``" if region != "none" else "     - none", f"     - {served[cluster]:,}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade", help="a speed grade's settings, read after --settings; its spare list replaces the part's")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--page", help="also write the cluster list as a reStructuredText page")
    parser.add_argument("--source", default="", help="database named in the page's header")
    parser.add_argument("--rerun", default="make spare-table", help="command named in the page's header")
    parser.add_argument("--used", help="spares that a change used, one instance name a line; without it none may be")
    parser.add_argument("--report", help="also write the used spares and the clusters they emptied of a kind")
    arguments = parser.parse_args()

    lef_dir = os.path.join(arguments.platform, "lef")
    lef_paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lef_paths += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    optional = [path for path in (arguments.grade, arguments.used) if path]
    for path in [arguments.placed, arguments.settings] + lef_paths + optional:
        if not os.path.exists(path):
            print(f"FAIL: {path} not found")
            return 1
    settings = read_settings(arguments.settings)
    kinds = read_spare_kinds(arguments.settings)
    list_source = arguments.settings
    if arguments.grade:
        settings.update(read_settings(arguments.grade))
        with open(arguments.grade) as handle:
            if re.search(r"^\s*set spare_cells\b", handle.read(), re.M):
                kinds = read_spare_kinds(arguments.grade)
                list_source = arguments.grade
    readable = [name for name in ("spare_reach", "spare_clock", "spare_tie", "spare_flavour") if name in settings]
    if not kinds or len(readable) < 4:
        print(f"FAIL: spare_cells, spare_reach, spare_clock, spare_tie or spare_flavour not readable in "
              f"{' or '.join(path for path in (arguments.settings, arguments.grade) if path)}")
        return 1
    flavour = settings["spare_flavour"]
    print(f"spare list of {list_source}: " + ", ".join(f"{count} {cell}" for cell, count in kinds.values())
          + f" and one {settings['spare_tie']}, flavour {flavour}")
    reach = settings["spare_reach"]
    cells, _ = read_lef(lef_paths)
    try:
        design = read_def(arguments.placed)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    listed = None
    if arguments.used:
        listed, problem = read_used(arguments.used)
        if problem:
            print(f"FAIL: {problem}")
            return 1
    result = analyse(design, cells, kinds, reach, settings["spare_clock"], listed)
    if "clusters" in result:
        result["failures"] += check_contents(result["clusters"], kinds, settings["spare_tie"], flavour)

    if "clusters" in result:
        kind_names = list(kinds) + ["tie"]
        rows = defaultdict(Counter)
        for cluster, members in result["clusters"].items():
            region = result["regions"][cluster]
            rows[region]["clusters"] += 1
            for kind, _ in members.values():
                rows[region][kind] += 1
        header = ["region", "clusters"] + kind_names
        table = [[region] + [str(rows[region][key]) for key in header[1:]] for region in sorted(rows)]
        total = sum(rows.values(), Counter())
        table.append(["all"] + [str(total[key]) for key in header[1:]])
        widths = [max(len(row[index]) for row in table + [header]) for index in range(len(header))]
        for row in [header] + table:
            print("  ".join(value.rjust(width) if index else value.ljust(width)
                            for index, (value, width) in enumerate(zip(row, widths))))
        count = sum(len(members) for members in result["clusters"].values())
        share = 100 * result["area"] / result["logic_area"] if result["logic_area"] else 0.0
        print(f"{len(result['clusters'])} clusters, {count} spare cells, {result['area']:.1f} um2, "
              f"{share:.2f}% of the {result['logic_area']:.1f} um2 of {len(result['logic'])} logic cells")
        if result["worst"]:
            name, (distance, cluster) = result["worst"]
            print(f"coverage: the farthest logic cell is {distance:.1f} um from a cluster centre (limit {reach:.1f} um), "
                  f"{unescape(name)} to c{cluster}")
        if result["used"] or listed is not None or arguments.report:
            lines = used_lines(result, listed)
            print("\n".join(lines))
            if arguments.report:
                with open(arguments.report, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
                print(f"wrote {arguments.report}")

    failures = result["failures"]
    for item in failures[:40]:
        print(f"FAIL {item}")
    if failures:
        print(f"check_spares: {len(failures)} failed")
        return 1
    if arguments.page:
        write_page(arguments.page, result, kinds, settings.get("spare_tie", "tie cell"), reach,
                   arguments.source or arguments.placed, arguments.rerun)
        print(f"wrote {arguments.page}")
    print("check_spares: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
