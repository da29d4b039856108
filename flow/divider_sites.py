import re

SITE = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/CLKDIV(?P<index>\d)$")
BANK_CLOCK = re.compile(r"/G_BANK(?P<bank>\d)ECLK(?P<index>\d)$")
SIDE_BANKS = {"left": (6, 7), "right": (2, 3)}


def side_of(site):
    return "left" if int(SITE.match(site)["x"]) < 10 else "right"


def dividers(context):
    found = []
    for name, cell in context.cells:
        if str(cell.type) != "CLKDIVF":
            continue
        if "DIVIDER_SITE" not in cell.attrs and "BEL" not in cell.attrs:
            raise RuntimeError(f"divider_sites: {name} has no BEL attribute")
        found.append((name, cell))
    if not found:
        raise RuntimeError("divider_sites: no CLKDIVF in the design")
    return found


def port_net(cell, port):
    for name, entry in cell.ports:
        if name == port:
            return entry.net
    return None


# BEFORE PACKING
# The packer gives every CLKDIVF on an edge clock net the divider site of the
# lowest-numbered bank that uses the net and overwrites its BEL attribute, so a
# second divider on the net would land on the first one's site. All but one divider per net are
# therefore taken off the net here and connected again before placement.
def detach(context):
    by_clock = {}
    for name, cell in dividers(context):
        site = str(cell.attrs["BEL"])
        if not SITE.match(site):
            raise RuntimeError(f"divider_sites: {name} has BEL {site}, not a CLKDIVF site")
        cell.setAttr("DIVIDER_SITE", site)
        clock = port_net(cell, "CLKI")
        if clock is None:
            raise RuntimeError(f"divider_sites: {name} has no edge clock")
        by_clock.setdefault(clock.name, []).append((name, cell, site))

    # The packer serves the lowest bank, which is a right bank whenever both sides use the net.
    for clock, group in by_clock.items():
        group.sort(key=lambda entry: side_of(entry[2]) != "right")
        for name, cell, site in group[1:]:
            cell.setAttr("DIVIDER_CLOCK", clock)
            context.disconnectPort(name, "CLKI")
            print(f"divider_sites: {name} held off {clock} until placement")


# BEFORE PLACEMENT
def bank_clock(context, clock, side, index):
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_ECLKBUF" or "BEL" not in cell.attrs:
            continue
        source = port_net(cell, "ECLKI")
        if source is None or source.name != clock:
            continue
        wire = context.getBelPinWire(str(cell.attrs["BEL"]), "ECLKO")
        found = BANK_CLOCK.search(wire)
        if found and int(found["bank"]) in SIDE_BANKS[side] and int(found["index"]) == index:
            return port_net(cell, "ECLKO"), wire
    raise RuntimeError(f"divider_sites: {clock} has no edge clock {index} in a {side} bank")


def route_to_pin(context, net, pin_wire, source_wire):
    # Breadth-first search uphill from the pin, as the packer's own edge clock router does
    came_from = {}
    queue = [pin_wire]
    while queue:
        wire = queue.pop(0)
        if wire == source_wire:
            break
        for pip in context.getPipsUphill(wire):
            uphill = context.getPipSrcWire(pip)
            if uphill not in came_from and uphill != pin_wire:
                came_from[uphill] = pip
                queue.append(uphill)
    else:
        raise RuntimeError(f"divider_sites: no path from {source_wire} to {pin_wire}")

    pips = []
    wire = source_wire
    while wire != pin_wire:
        pip = came_from[wire]
        pips.append(pip)
        wire = context.getPipDstWire(pip)
    for pip in pips:
        context.bindPip(pip, net, STRENGTH_LOCKED)  # noqa: F821 (given by nextpnr)
    return pips


# The held-off divider gets the promoted edge clock of a bank on its own side,
# its BEL site and the two locked pips to its CLKI, as the packer would give it.
def attach(context):
    for name, cell in dividers(context):
        if "DIVIDER_SITE" not in cell.attrs:
            raise RuntimeError(f"divider_sites: {name} was not seen before packing")
        site = str(cell.attrs["DIVIDER_SITE"])
        if "DIVIDER_CLOCK" not in cell.attrs:
            placed = str(cell.attrs["BEL"])
            if placed != site:
                raise RuntimeError(f"divider_sites: packer put {name} at {placed}, not {site}")
            print(f"divider_sites: {name} at {site}, placed by the packer")
            continue

        index = int(SITE.match(site)["index"])
        net, source_wire = bank_clock(context, str(cell.attrs["DIVIDER_CLOCK"]), side_of(site), index)
        context.connectPort(net.name, name, "CLKI")
        context.bindBel(site, cell, STRENGTH_LOCKED)  # noqa: F821 (given by nextpnr)
        if not context.isBelLocationValid(site, False):
            raise RuntimeError(f"divider_sites: {name} is not valid at {site}")
        pips = route_to_pin(context, net, context.getBelPinWire(site, "CLKI"), source_wire)
        print(f"divider_sites: {name} at {site} on {net.name} through {' '.join(pips)}")


def run(context):
    # The packer adds a TRELLIS_ECLKBUF for every promoted edge clock
    packed = False
    for name, cell in context.cells:
        packed = packed or str(cell.type) == "TRELLIS_ECLKBUF"
    if packed:
        attach(context)
    else:
        detach(context)


if "ctx" in globals():
    run(ctx)  # noqa: F821 (given by nextpnr)
