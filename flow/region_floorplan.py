import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_modules import load  # noqa: E402

if "ctx" in globals():
    load("block_floorplan").run(ctx, STRENGTH_USER)  # noqa: F821 (given by nextpnr)
    load("regions").constrain(ctx)  # noqa: F821
