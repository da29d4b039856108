import importlib.util
import os

FLOW = os.path.dirname(os.path.abspath(__file__))


# nextpnr runs a script without its folder on the module path, so the scripts add it and
# take their sibling modules from here. Every call runs the file again and returns a
# new module, so a script that changes its own copy (lane_columns.py sets region_of)
# leaves the copies of the other scripts alone.
def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(FLOW, f"{name}.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module
