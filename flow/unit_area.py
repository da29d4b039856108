#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# LUT4 sites of each mapped cell, as nextpnr counts them after packing
SITES = {"LUT4": 1, "CCU2C": 2}
RAM_SITES = 6


def cell_sites(cell_type):
    if "TRELLIS_DPR16X4" in cell_type:
        return RAM_SITES
    return SITES.get(cell_type, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2, help="path components to keep")
    parser.add_argument("--minimum", type=int, default=200, help="smallest row printed, in LUT4 sites")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"unit_area: expected one top module, found {len(tops)}")

    def is_module(cell_type):
        return cell_type in modules and not modules[cell_type].get("attributes", {}).get("blackbox")

    # KEPT SUBMODULES
    totals = {}

    def module_total(name):
        if name not in totals:
            count = collections.Counter()
            for cell in modules[name]["cells"].values():
                if is_module(cell["type"]):
                    count += module_total(cell["type"])
                else:
                    count["sites"] += cell_sites(cell["type"])
                    count["ff"] += cell["type"].startswith("TRELLIS_FF")
            totals[name] = count
        return totals[name]

    # GROUP BY PATH
    groups = collections.defaultdict(collections.Counter)
    for cell_name, cell in modules[tops[0]]["cells"].items():
        hdlname = cell.get("attributes", {}).get("hdlname")
        parts = hdlname.split(" ") if hdlname else cell_name.lstrip("\\").split(".")
        key = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:args.depth])
        if is_module(cell["type"]):
            groups[key] += module_total(cell["type"])
        else:
            groups[key]["sites"] += cell_sites(cell["type"])
            groups[key]["ff"] += cell["type"].startswith("TRELLIS_FF")

    total = sum(count["sites"] for count in groups.values())
    if total == 0:
        sys.exit("unit_area: no LUT4 sites found, not a synth_ecp5 netlist")
    print(f"{'instance':60s} {'LUT4 sites':>10s} {'flip-flops':>10s}")
    for key, count in sorted(groups.items(), key=lambda item: -item[1]["sites"]):
        if count["sites"] >= args.minimum:
            print(f"{key:60s} {count['sites']:10d} {count['ff']:10d}")
    print(f"{'total':60s} {total:10d} {sum(count['ff'] for count in groups.values()):10d}")


if __name__ == "__main__":
    main()
