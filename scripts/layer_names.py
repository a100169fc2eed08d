"""GDS layer names of the kit, from its KLayout technology and layer properties."""

import os
import re
import xml.etree.ElementTree as ElementTree

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL"}


def default_technology():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")


def read_layer_names(technology):
    """Name of each (layer, datatype), and each name's (layer, datatype).

    The DEF reader's map in the technology names the routing layers as
    merge_gds.py writes them (M1, M1.PIN, V0 and so on). Layers that only the
    cells' own layouts hold take their name from the layer properties file
    beside it, as BASE, BASE.PIN, BASE.LABEL or BASE.PURPOSE.
    """
    tree = ElementTree.parse(technology)
    mapping = tree.find("./reader-options/lefdef/layer-map")
    if mapping is None or not mapping.text:
        raise ValueError(f"{technology}: no layer map for LEF and DEF")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{technology}: the layer map names no layer")

    properties = tree.findtext("./layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(technology), properties)
        if os.path.exists(path):
            for text in ElementTree.parse(path).getroot().iter("name"):
                match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)(?:\s+(\S.*?))?\s*$", text.text or "")
                if not match:
                    continue
                key = (int(match.group(1)), int(match.group(2)))
                purpose = (match.group(4) or "drawing").lower().replace(" ", "_")
                base = match.group(3)
                names.setdefault(key, base + PURPOSES.get(purpose, "." + purpose.upper()))

    numbers = {}
    for key, name in sorted(names.items()):
        numbers.setdefault(name, key)
    return names, numbers


def layer_label(names, layer, datatype):
    return names.get((layer, datatype), f"{layer}/{datatype}")


def parse_layer_list(text, numbers):
    """(layer, datatype) pairs of a comma list of names or L/D numbers."""
    pairs, unknown = set(), []
    for word in (item.strip() for item in text.split(",")):
        if not word:
            continue
        match = re.match(r"^(\d+)/(\d+)$", word)
        if match:
            pairs.add((int(match.group(1)), int(match.group(2))))
        elif word in numbers:
            pairs.add(numbers[word])
        else:
            unknown.append(word)
    if unknown:
        raise ValueError(f"unknown layer names: {', '.join(unknown)}")
    return pairs
