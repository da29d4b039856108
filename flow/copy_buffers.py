import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_modules import load  # noqa: E402

# Z = A, bit i of INIT is the output for D C B A = i
BUFFER_INIT = "1010101010101010"


def foreign_inputs(context, regions):
    """Copy flip-flops whose D input comes from a cell that is not a LUT of the same region.
    The packer would put the flip-flop into the slice of that cell."""
    found = []
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        placement = regions.region_of(name)
        if placement is None:
            continue
        for port, info in cell.ports:
            if port != "DI" or info.net is None:
                continue
            driver = info.net.driver.cell
            if driver is None:
                continue
            if str(driver.type) == "LUT4" and regions.region_of(driver.name) == placement:
                continue
            found.append((name, info.net.name))
    return found


def run(context, regions):
    inserted = 0
    for flip_flop, net in foreign_inputs(context, regions):
        buffer = f"$region_buffer_{inserted}"
        context.createNet(f"{buffer}$Z")
        context.createCell(buffer, "LUT4")
        cell = context.cells[buffer]
        for port in ("A", "B", "C", "D"):
            cell.addInput(port)
        cell.addOutput("Z")
        cell.setParam("INIT", BUFFER_INIT)
        context.disconnectPort(flip_flop, "DI")
        context.connectPort(net, buffer, "A")
        context.connectPort(f"{buffer}$Z", buffer, "Z")
        context.connectPort(f"{buffer}$Z", flip_flop, "DI")
        inserted += 1
    print(f"Info: copy_buffers: {inserted} copy flip-flops take their input through a LUT of their own region")


if "ctx" in globals():
    run(ctx, load("regions"))  # noqa: F821 (given by nextpnr)
