#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def load_regions():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "regions.py")
    spec = importlib.util.spec_from_file_location("regions", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def placed_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one routed module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise ValueError(f"{path}: cell {name} is not placed")
        match = BEL.match(bel)
        if not match:
            raise ValueError(f"{path}: cannot parse site '{bel}' of cell {name}")
        yield name, int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    args = parser.parse_args()

    regions = load_regions()
    errors = [f"regions {a} and {b} overlap" for a, b in regions.overlapping_regions()]
    counts = {}
    outside = {}
    try:
        for name, x, y in placed_cells(args.routed):
            placement = regions.region_of(name)
            if placement is None:
                continue
            region, box = placement
            counts[region] = counts.get(region, 0) + 1
            if not regions.inside(box, x, y):
                outside[region] = outside.get(region, 0) + 1
                errors.append(f"{name} at X{x}/Y{y} is outside {region} {box}")
    except (OSError, ValueError, KeyError) as error:
        errors.append(str(error))

    if not counts:
        errors.append("no kept copy cell found, so nothing was checked")
    for region in sorted(counts):
        inside = counts[region] - outside.get(region, 0)
        print(f"placement: {region}: {inside} of {counts[region]} cells inside")
    groups = {}
    for region, count in counts.items():
        if "_copy_" not in region:
            continue
        groups.setdefault(region.rsplit("_copy_", 1)[0], []).append(count)
    for group, numbers in sorted(groups.items()):
        if len(numbers) != 3 or len(set(numbers)) != 1:
            errors.append(f"{group}: copies are unequal or missing ({numbers})")

    for error in errors[:50]:
        print(f"placement: {error}", file=sys.stderr)
    if errors:
        print(f"placement: FAILED with {len(errors)} errors", file=sys.stderr)
        return 1
    print("placement: every copy cell is inside its region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
