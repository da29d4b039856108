import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_modules import load  # noqa: E402

# The control block timed out of context keeps its copies in the bands that the image
# gives them: every cell under a copy_a, copy_b or copy_c instance in the control
# region of its letter, with the buffers and the mover of the image flow. Block RAMs
# and other logic stay free. The same script runs before packing, placement and
# routing, and tells the stages apart by the state of the design.
regions = load("regions")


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
        placement = regions.region_of(name)
        if placement is not None:
            if not placement[0].startswith("control_"):
                raise RuntimeError(f"control_bands: {name} falls in {placement[0]}")
            copies += 1
    if copies == 0:
        raise RuntimeError("control_bands: no kept copy cell found")
    step = stage(context)
    print(f"Info: control_bands: {copies} copy cells before {step}")
    if step == "pack":
        load("copy_buffers").run(context, regions)
    elif step == "place":
        regions.constrain(context)
    else:
        mover = load("region_mover")
        mover.regions = regions
        mover.STRENGTH_WEAK = STRENGTH_WEAK  # noqa: F821 (given by nextpnr)
        mover.Mover(context).run()


if "ctx" in globals():
    run(ctx)  # noqa: F821 (given by nextpnr)
