import importlib.util
import os


def load(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{name}.py")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


if "ctx" in globals():
    load("block_floorplan").run(ctx, STRENGTH_USER)  # noqa: F821 (given by nextpnr)
    load("regions").constrain(ctx)  # noqa: F821
