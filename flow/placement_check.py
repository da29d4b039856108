#!/usr/bin/env python3
import argparse
import json
import re
import sys

from flow_modules import load

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def load_regions():
    return load("regions")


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
        yield name, cell.get("type"), int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    args = parser.parse_args()

    regions = load_regions()
    errors = [f"regions {a} and {b} overlap" for a, b in regions.overlapping_regions()]
    counts = {}
    flip_flops = {}
    outside = {}
    try:
        for name, kind, x, y in placed_cells(args.routed):
            placement = regions.region_of(name)
            if placement is None:
                continue
            region, box = placement
            counts[region] = counts.get(region, 0) + 1
            if kind == "TRELLIS_FF":
                flip_flops[region] = flip_flops.get(region, 0) + 1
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
    # The three copies of a group hold the same flip-flops. Their LUT counts may
    # differ by a few cells, because synthesis maps each copy on its own: the
    # three sequencer copies of 5b91184 are one elaborated module each, alike to
    # the cell, and came out of mapping with 169, 167 and 167 LUT4s. So every copy
    # must be present and the flip-flop counts must be equal; the cell counts are
    # printed beside them.
    groups = {}
    for region in counts:
        if "_copy_" not in region:
            continue
        groups.setdefault(region.rsplit("_copy_", 1)[0], {})[region.rsplit("_copy_", 1)[1]] = region
    for group, members in sorted(groups.items()):
        cells = [counts.get(members.get(copy), 0) for copy in "abc"]
        registers = [flip_flops.get(members.get(copy), 0) for copy in "abc"]
        print(f"placement: {group}: cells {cells}, flip-flops {registers}")
        if len(members) != 3 or len(set(registers)) != 1 or 0 in cells:
            errors.append(f"{group}: copies are missing or hold unequal flip-flops "
                          f"(cells {cells}, flip-flops {registers})")

    for error in errors[:50]:
        print(f"placement: {error}", file=sys.stderr)
    if errors:
        print(f"placement: FAILED with {len(errors)} errors", file=sys.stderr)
        return 1
    print("placement: every copy cell is inside its region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
