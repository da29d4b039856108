import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_modules import load  # noqa: E402

# A lane unit timed out of context keeps its copies where the image puts them: every
# copy_a, copy_b and copy_c cell, and every sync_a, sync_b and sync_c chain, in the
# left lane column of its letter. The same script runs before packing (copy buffers),
# before placement (region constraints, block RAMs) and before routing (mover), and
# tells the stages apart by the state of the design.
SYNC_COPIES = {"sync_a": "copy_a", "sync_b": "copy_b", "sync_c": "copy_c"}

# Left transmit side's block RAMs, leftmost sites of row 82 as in the block floorplan
EBR_ROW = 82


regions = load("regions")


def lane_region_of(name):
    parts = name.split(".")
    found = [copy for copy in regions.COPIES if copy in parts]
    found += [SYNC_COPIES[part] for part in parts if part in SYNC_COPIES]
    if not found:
        return None
    copy = found[-1]
    return f"left_lanes_{copy}", regions.LEFT_LANE_REGIONS[copy]


# Every helper of regions.py looks the region up through this name
regions.region_of = lane_region_of


def bind_block_rams(context):
    sites = []
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "DP16KD":
            location = context.getBelLocation(bel)
            if location.y == EBR_ROW:
                sites.append((location.x, location.z, bel))
    sites.sort(key=lambda site: (site[0], site[1]))
    rams = []
    for name, cell in context.cells:
        if str(cell.type) == "DP16KD":
            rams.append(name)
    rams.sort()
    if len(rams) > len(sites):
        raise RuntimeError(f"lane_columns: {len(rams)} block RAMs for {len(sites)} sites in row {EBR_ROW}")
    for name, (_, _, bel) in zip(rams, sites):
        context.bindBel(bel, context.cells[name], STRENGTH_USER)  # noqa: F821 (given by nextpnr)
    print(f"Info: lane_columns: bound {len(rams)} block RAMs in row {EBR_ROW}")


def stage(context):
    types = set()
    placed = 0
    for name, cell in context.cells:
        types.add(str(cell.type))
        if cell.bel is not None and str(cell.type) != "DP16KD":
            placed += 1
    if "LUT4" in types:
        return "pack"
    return "route" if placed else "place"


def run(context):
    # pybind iterators of nextpnr work in for statements, not in comprehensions
    copies = 0
    for name, cell in context.cells:
        if lane_region_of(name) is not None:
            copies += 1
    if copies == 0:
        raise RuntimeError("lane_columns: no kept copy cell found")
    step = stage(context)
    print(f"Info: lane_columns: {copies} copy cells before {step}")
    if step == "pack":
        load("copy_buffers").run(context, regions)
    elif step == "place":
        bind_block_rams(context)
        regions.constrain(context)
    else:
        mover = load("region_mover")
        mover.regions = regions
        mover.STRENGTH_WEAK = STRENGTH_WEAK  # noqa: F821 (given by nextpnr)
        mover.Mover(context).run()


if "ctx" in globals():
    run(ctx)  # noqa: F821 (given by nextpnr)
