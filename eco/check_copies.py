#!/usr/bin/env python3
"""The ECO's design file and sign-off configuration against the frozen design's."""

import argparse
import json
import sys
import tomllib


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"cannot read {path}: {error}")


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"cannot read {path}: {error}")


def expected_design(frozen, source):
    """The frozen design file with every source, bench file and run moved to the patched copy."""
    design = json.loads(json.dumps(frozen))
    design["files"] = [f"{source}/{name}" for name in frozen["files"]]
    design["inc"] = [f"{source}/{name}" for name in frozen["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{source}/{name}" for name in frozen["bench"]["files"]]
    bench["inc"] = [f"{source}/{name}" for name in frozen["bench"]["inc"]]
    bench["data"] = [f"{source}/{name}" for name in frozen["bench"]["data"]]
    cases = f"{source}/tests/cases/"
    bench["plusargs"] = [f"{run} +cases={cases}" for run in frozen["bench"]["plusargs"]]
    if "model" in frozen:
        design["model"] = f"{source}/{frozen['model']}"
    return design


def differences(expected, actual, path=""):
    """Paths at which two parsed documents differ."""
    found = []
    if isinstance(expected, dict) and isinstance(actual, dict):
        for key in sorted(set(expected) | set(actual)):
            where = f"{path}.{key}" if path else key
            if key not in actual:
                found.append(f"{where}: missing")
            elif key not in expected:
                found.append(f"{where}: not in the frozen file")
            else:
                found += differences(expected[key], actual[key], where)
    elif isinstance(expected, list) and isinstance(actual, list):
        if len(expected) != len(actual):
            found.append(f"{path}: {len(actual)} entries, the frozen file has {len(expected)}")
        for index, (left, right) in enumerate(zip(expected, actual)):
            found += differences(left, right, f"{path}[{index}]")
    elif expected != actual:
        found.append(f"{path}: {actual!r}, expected {expected!r}")
    return found


def check_config(frozen, eco, name, design, build):
    """The ECO's configuration differs only in its name, design file, files, [frozen] and goals."""
    found = []
    if eco.get("name") != name:
        found.append(f"name: {eco.get('name')!r}, expected {name!r}")
    if eco.get("design") != design:
        found.append(f"design: {eco.get('design')!r}, expected {design!r}")
    for key, path in eco.get("files", {}).items():
        if not path.startswith(f"{build}/"):
            found.append(f"files.{key}: {path!r} is not in {build}/")
    if set(eco.get("files", {})) != set(frozen.get("files", {})):
        found.append("files: other keys than the frozen configuration's")
    start = eco.get("frozen", {}).get("start")
    frozen_def = frozen.get("files", {}).get("def")
    if start != frozen_def:
        found.append(f"frozen.start: {start!r}, expected the frozen layout {frozen_def!r}")
    if not eco.get("goal"):
        found.append("goal: the ECO's added-area goal is missing")

    # The rest must be the frozen configuration's, but for the reasons that
    # mention the ECO's own scan links.
    rest = {key: value for key, value in eco.items() if key not in ("name", "design", "files", "frozen", "goal")}
    base = {key: value for key, value in frozen.items() if key not in ("name", "design", "files", "frozen", "goal")}
    for table in (rest, base):
        for entry in table.get("inserted", []):
            entry.pop("reason", None)
    found += differences(base, rest)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--eco-design", default="eco/design.json")
    parser.add_argument("--config", default="signoff/arboga_iwf.toml")
    parser.add_argument("--eco-config", default="signoff/arboga_iwf_eco.toml")
    parser.add_argument("--eco-name", default="arboga_iwf_eco")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--build", required=True, help="build folder of the ECO level")
    args = parser.parse_args()

    failures = []
    expected = expected_design(load_json(args.design), args.source)
    failures += [f"{args.eco_design}: {line}" for line in differences(expected, load_json(args.eco_design))]
    found = check_config(load_toml(args.config), load_toml(args.eco_config), args.eco_name, args.eco_design, args.build)
    failures += [f"{args.eco_config}: {line}" for line in found]

    for line in failures:
        print(line)
    if failures:
        sys.exit(f"ECO copies differ from the frozen files in {len(failures)} places")
    print(f"{args.eco_design} and {args.eco_config} follow {args.design} and {args.config}")


if __name__ == "__main__":
    main()
