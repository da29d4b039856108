import os
import re

COPIES = ("copy_a", "copy_b", "copy_c")

# REGIONS
# Inclusive tile rectangles (x0, y0, x1, y1) on the 127 x 96 grid of the LFE5U-85F,
# whose logic tiles span X 2 to 124 and Y 2 to 93. The placer spreads the control
# logic along the top edge, so the control copies take three bands there with one
# row between them. Row 10 holds multipliers only, so every band has five rows of
# logic. The lane copies take three columns of two tiles at each edge over the full
# height, one column apart, so that a lane voter reads its peers at most seven
# tiles away.
CONTROL_REGIONS = {
    "copy_a": (20, 2, 106, 6),
    "copy_b": (20, 8, 106, 13),
    "copy_c": (20, 15, 106, 19),
}
LEFT_LANE_REGIONS = {
    "copy_a": (2, 2, 3, 93),
    "copy_b": (5, 2, 6, 93),
    "copy_c": (8, 2, 9, 93),
}
RIGHT_LANE_REGIONS = {
    "copy_a": (123, 2, 124, 93),
    "copy_b": (120, 2, 121, 93),
    "copy_c": (117, 2, 118, 93),
}

# Every chain of a crossing into a lane clock sits in the lane columns of its
# destination side, beside the logic it feeds, so that no path on a lane clock
# leaves its side and only the synchronizer input is long. The page count comes
# from the voters of the frame builder's copies in the control regions, the
# reference lane number from the control copies, and the loaded flag from the
# other side. Their input bounds are in the clock and reset plan.
LANE_SYNCHRONIZER = re.compile(r"^(?:tx_(?P<tx>left|right)\.core\.seq_crossing|reference_(?P<ref>left|right)\.lane_crossing)"
                               r"\.sync_(?P<copy>[abc])\.")
LOADED_CROSSING = re.compile(r"^loaded_(?P<side>left|right)_crossing\.")

# A strobe crossing between the two lane clocks spans the device. Its source copies
# sit beside the source logic and its chains and level beside the destination
# logic. Between them each copy of the level is registered once more on the
# source clock in three narrow columns in the middle, so that the source path and
# the synchronizer input each cross half of the device.
CROSSING_REGIONS = {
    "copy_a": (58, 20, 59, 93),
    "copy_b": (61, 20, 62, 93),
    "copy_c": (64, 20, 65, 93),
}
STROBE_CROSSING = re.compile(r"^(?P<crossing>mark|mark_left|mark_right|reference_left|reference_right)_crossing\."
                             r"(?P<part>source_state\.copy_|relay_|crossing\.sync_|level_state\.copy_)(?P<copy>[abc])\b")
STROBE_SOURCE = {"mark": "left", "mark_right": "left", "reference_right": "left",
                 "mark_left": "right", "reference_left": "right"}
OTHER_SIDE = {"left": "right", "right": "left"}

# A receive lane is recognised by an indexed instance on its path (rx[7], rx_lane[7], ...).
# Lanes 0 to 11 sit on the left bank and 12 to 23 on the right. The lane timer
# and the transmit side of each bank run on the same lane clock and share the
# lane regions of their side.
LANE_INDEX = re.compile(r"(?:^|\.)(?:rx|rx_lane|rx_lanes|receive_lane|receive_lanes|lane|lanes)\[(\d+)\]\.")
LEFT_LANES = range(0, 12)
LEFT_SIDE = ("tx_left.", "timer_left.")
RIGHT_SIDE = ("tx_right.", "timer_right.")


# The receive lanes keep their copies in three groups of four lanes, in disjoint
# row ranges of their side's lane columns around the rows of their input pins,
# because a lane voter that reads copies spread over the whole column height made
# the longest lane paths (rx[0] at Y 4 to 64). The pins of lanes 0 to 7 sit on
# rows 47 to 56 and those of lanes 8 to 11 on rows 71 to 74 (constraints/extender.lpf),
# lanes n and n + 12 sharing a row. The transmit sides, the timers and the
# crossings' chains take the rows below them, down to the transmit pins (Y 83 to 92).
# The ranges must not overlap, because the static placer's legaliser never rips up
# a packed pair, and bands that overlapped each other filled up and left it looping.
LANE_GROUP_ROWS = ((36, 51), (52, 66), (67, 81))
SIDE_ROWS = (83, 93)


# The lane columns are kept for the copies from the lowest band down. The static
# placer's legaliser cannot rip up a packed pair of another cell, so once other
# logic filled a band, a copy pair of that band found no site and the legaliser
# never ended.
# Opening the side rows of the lane columns to other logic left the legaliser
# without sites for the side copies, and keeping the fabric columns beside them
# for the transmit logic stopped the annealer's refinement at its first
# iteration (runs/pnr/record.md), so the transmit encoders take fabric sites.
KEPT_ROWS = (LANE_GROUP_ROWS[0][0], SIDE_ROWS[1])
FABRIC = "fabric"
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def kept_for_copies(x, y):
    if not KEPT_ROWS[0] <= y <= KEPT_ROWS[1]:
        return False
    for table in (LEFT_LANE_REGIONS, RIGHT_LANE_REGIONS):
        for x0, _, x1, _ in table.values():
            if x0 <= x <= x1:
                return True
    return False


# RECEIVE LANES
# Each receive lane's logic, with its framer and mailbox, stays on its side of the
# device, between the edge and these columns. Left free, the framers of 03dadad
# followed their mailboxes towards the router (lane 1's framer around X 63), and a
# lane tick ran from the lane column to the framer and back. The router reads a
# mailbox on the processing clock, which has the longer period. The lane core is a
# kept hierarchy, so every cell under this name is its own. With every cell named
# after a lane taken from the flattened netlist instead, a top-level cell that
# synthesis had named after a left framer's net was kept on the left, and the
# right transmit side's path through it crossed the device (4421040).
LANE_LOGIC_COLUMNS = {"left": (10, 36), "right": (90, 116)}
RECEIVE_LANE = re.compile(r"^rx\[(\d+)\]\.lane_receiver\.core\.")


def lane_side(name):
    found = RECEIVE_LANE.match(name)
    if found is None:
        return None
    return "left" if int(found.group(1)) in LEFT_LANES else "right"


# LANE STATUS
# Each lane's aligned flag reaches the processing clock through a chain of its own,
# and each side's loaded flag and mismatch toggle through one more. A chain sits in
# three fabric columns beside its side's lane columns, in the rows of its lane group
# or of the transmit side, so that its input stays inside the level window. Placed
# freely, the chains of 03dadad went up to 81 tiles from their flags.
STATUS_CROSSING = re.compile(r"^(?:status_lane\[(?P<lane>\d+)\]\.crossing|status_(?P<side>left|right)_crossing)\.")
STATUS_COLUMNS = {"left": (10, 12), "right": (114, 116)}


def status_region(found):
    if found.group("lane") is not None:
        lane = int(found.group("lane"))
        side = "left" if lane in LEFT_LANES else "right"
        group = (lane % 12) // 4
        name, (y0, y1) = f"{side}_status_group{group}", LANE_GROUP_ROWS[group]
    else:
        side = found.group("side")
        name, (y0, y1) = f"{side}_status", SIDE_ROWS
    x0, x1 = STATUS_COLUMNS[side]
    return name, (x0, y0, x1, y1)


# RANK LEAF
# The last node of each copy's rank strobe tree sits among the ranker's logic, whose
# result buffers and parameter stores are bound in the middle of rows 70 and 82. Left
# free, the nodes of 03dadad stayed beside the control bands, and the voted strobe
# crossed 33 rows into the ranker on the worst processing path of three seeds. The
# three columns lie between those of the strobe crossings.
RANK_LEAF_REGIONS = {
    "copy_a": (60, 60, 60, 68),
    "copy_b": (63, 60, 63, 68),
    "copy_c": (66, 60, 66, 68),
}
RANK_LEAF = re.compile(r"^control\.sequencer\.trees_(?P<copy>[abc])\.rank_extra\[(?P<node>\d+)\]\.node\.")


def package_constant(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "control", "control_pkg.sv")
    with open(path) as package:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read())
    if found is None:
        raise RuntimeError(f"regions: {name} not found in {path}")
    return int(found.group(1))


RANK_LEAF_NODE = package_constant("RANK_EXTRA") - 1


def rank_leaf_copy(name):
    found = RANK_LEAF.match(name)
    if found and int(found.group("node")) == RANK_LEAF_NODE:
        return f"copy_{found.group('copy')}"
    return None


# The seed engines keep their own copies of the cut limits beside their
# comparators, so these copies are placed with their engine and belong to no region.
ENGINE_COPIES = re.compile(r"^core\.seed\[\d+\]\.engine\.cut_state\.")


def copy_of(name):
    if ENGINE_COPIES.match(name):
        return None
    if rank_leaf_copy(name):
        return rank_leaf_copy(name)
    for pattern in (LANE_SYNCHRONIZER, STROBE_CROSSING):
        found = pattern.match(name)
        if found:
            return f"copy_{found.group('copy')}"
    if LOADED_CROSSING.match(name):
        return "copy_a"
    parts = name.split(".")
    found = [copy for copy in COPIES if copy in parts]
    return found[-1] if found else None


def lane_region(side, copy):
    table = LEFT_LANE_REGIONS if side == "left" else RIGHT_LANE_REGIONS
    x0, _, x1, _ = table[copy]
    return f"{side}_lanes_{copy}", (x0, SIDE_ROWS[0], x1, SIDE_ROWS[1])


def receive_lane_region(lane, copy):
    side = "left" if lane in LEFT_LANES else "right"
    table = LEFT_LANE_REGIONS if side == "left" else RIGHT_LANE_REGIONS
    x0, _, x1, _ = table[copy]
    group = (lane % 12) // 4
    y0, y1 = LANE_GROUP_ROWS[group]
    return f"{side}_group{group}_{copy}", (x0, y0, x1, y1)


def region_of(name):
    """Return (region name, rectangle) for a cell, or None when it is not a kept copy."""
    status = STATUS_CROSSING.match(name)
    if status:
        return status_region(status)
    copy = copy_of(name)
    if copy is None:
        return None
    if rank_leaf_copy(name):
        return f"rank_leaf_{copy}", RANK_LEAF_REGIONS[copy]
    synchronizer = LANE_SYNCHRONIZER.match(name)
    if synchronizer:
        return lane_region(synchronizer.group("tx") or synchronizer.group("ref"), copy)
    loaded = LOADED_CROSSING.match(name)
    if loaded:
        return f"{loaded.group('side')}_loaded", lane_region(loaded.group("side"), copy)[1]
    strobe = STROBE_CROSSING.match(name)
    if strobe:
        source = STROBE_SOURCE[strobe.group("crossing")]
        if strobe.group("part") == "relay_":
            return f"crossing_{copy}", CROSSING_REGIONS[copy]
        if strobe.group("part") == "source_state.copy_":
            return lane_region(source, copy)
        return lane_region(OTHER_SIDE[source], copy)
    if name.startswith(LEFT_SIDE):
        return lane_region("left", copy)
    if name.startswith(RIGHT_SIDE):
        return lane_region("right", copy)
    lane = LANE_INDEX.search(name)
    if lane:
        return receive_lane_region(int(lane.group(1)), copy)
    return f"control_{copy}", CONTROL_REGIONS[copy]


def all_regions():
    regions = {}
    for prefix, table in (("control", CONTROL_REGIONS), ("crossing", CROSSING_REGIONS)):
        for copy, box in table.items():
            regions[f"{prefix}_{copy}"] = box
    for copy in COPIES:
        for side in ("left", "right"):
            name, box = lane_region(side, copy)
            regions[name] = box
        for lane in range(0, 24, 4):
            name, box = receive_lane_region(lane, copy)
            regions[name] = box
    for side in ("left", "right"):
        regions[f"{side}_loaded"] = lane_region(side, "copy_a")[1]
    for copy, box in RANK_LEAF_REGIONS.items():
        regions[f"rank_leaf_{copy}"] = box
    for lane in range(0, 24, 4):
        name, box = status_region(STATUS_CROSSING.match(f"status_lane[{lane}].crossing."))
        regions[name] = box
    for side in ("left", "right"):
        name, box = status_region(STATUS_CROSSING.match(f"status_{side}_crossing."))
        regions[name] = box
    return regions


def column_of(name):
    """Lane regions share their copy's column and may overlap inside it."""
    found = re.match(r"^(left|right)_(?:lanes|group\d+|loaded)(?:_(copy_[abc]))?$", name)
    if not found:
        return None
    return found.group(1), found.group(2) or "copy_a"


def overlapping_regions():
    regions = list(all_regions().items())
    clashes = []
    for index, (name_a, (ax0, ay0, ax1, ay1)) in enumerate(regions):
        for name_b, (bx0, by0, bx1, by1) in regions[index + 1:]:
            if column_of(name_a) is not None and column_of(name_a) == column_of(name_b):
                continue
            if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                clashes.append((name_a, name_b))
    return clashes


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


# NEXTPNR
def port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net.name if info.net is not None else None
    return None


def carry_chains(context):
    """Every carry chain of the packed design as a list of cell names, along the FCO to FCI nets."""
    carry = {}
    for name, cell in context.cells:
        for key, value in cell.params:
            if key == "MODE" and str(value) == "CCU2":
                carry[name] = cell
    driver = {}
    for name, cell in carry.items():
        net = port_net(cell, "FCO")
        if net is not None:
            driver[net] = name
    parent = {name: name for name in carry}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in carry.items():
        net = port_net(cell, "FCI")
        if net in driver:
            parent[find(name)] = find(driver[net])
    chains = {}
    for name in carry:
        chains.setdefault(find(name), []).append(name)
    return list(chains.values())


def packed_groups(context):
    """Cells that the packer tied together, as lists of names: carry chains and
    flip-flops with the LUT that drives their DI pin."""
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[find(first)] = find(second)

    for chain in carry_chains(context):
        for name in chain:
            join(name, chain[0])
    for flip_flop, lut in register_pairs(context):
        join(flip_flop, lut)
    groups = {}
    for name in parent:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def register_pairs(context):
    """(flip-flop, LUT) pairs that the packer tied together. A flip-flop that takes
    its input on DI must sit beside the LUT driving it, in the same slice."""
    pairs = []
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        for port, info in cell.ports:
            if port == "DI" and info.net is not None and info.net.driver.cell is not None:
                pairs.append((name, info.net.driver.cell.name))
    return pairs


def chain_region(chain):
    """Region of a chain that holds copy cells. The packer adds feed-in and feed-out
    cells with names of its own, which follow the copy cells of their chain."""
    found = {region_of(name) for name in chain} - {None}
    if len(found) > 1:
        raise RuntimeError(f"regions: carry chain of {chain[0]} spans {sorted(found)}")
    return found.pop() if found else None


def constrain(context):
    if overlapping_regions():
        raise RuntimeError(f"regions overlap: {overlapping_regions()}")
    for region, (x0, y0, x1, y1) in all_regions().items():
        context.createRectangularRegion(region, x0, y0, x1, y1)

    counts = {}
    for cell_name, cell in context.cells:
        placement = region_of(cell_name)
        if placement is None:
            continue
        region, _ = placement
        context.constrainCellToRegion(cell_name, region)
        counts[region] = counts.get(region, 0) + 1

    followers, clashes = 0, []
    for group in packed_groups(context):
        found = {region_of(cell_name) for cell_name in group} - {None}
        if len(found) > 1:
            clashes.append(group[0])
            continue
        if not found:
            continue
        region = found.pop()[0]
        for cell_name in group:
            if region_of(cell_name) is None:
                context.constrainCellToRegion(cell_name, region)
                followers += 1

    followers_of = {cell_name for group in packed_groups(context) for cell_name in group
                    if {region_of(member) for member in group} - {None}}
    context.createRectangularRegion(FABRIC, 10, 0, 116, 95)
    for side, (x0, x1) in LANE_LOGIC_COLUMNS.items():
        context.createRectangularRegion(f"{side}_lane_logic", x0, 0, x1, 95)
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        if 10 <= location.x <= 116 or kept_for_copies(location.x, location.y):
            continue
        context.addBelToRegion(FABRIC, bel)
        context.addBelToRegion("left_lane_logic" if location.x < 10 else "right_lane_logic", bel)
    fabric, lane_logic = 0, 0
    for cell_name, cell in context.cells:
        if str(cell.type) in LOGIC_TYPES and region_of(cell_name) is None and cell_name not in followers_of:
            side = lane_side(cell_name)
            if side is None:
                context.constrainCellToRegion(cell_name, FABRIC)
                fabric += 1
            else:
                context.constrainCellToRegion(cell_name, f"{side}_lane_logic")
                lane_logic += 1

    for region in sorted(all_regions()):
        print(f"Info: region {region}: {counts.get(region, 0)} cells")
    print(f"Info: region: {fabric} other logic cells kept out of the lane columns from Y {KEPT_ROWS[0]}")
    print(f"Info: region: {lane_logic} receive lane cells kept on their side, within X {LANE_LOGIC_COLUMNS}")
    print(f"Info: region: {followers} cells packed with copy cells follow them")
    if clashes:
        raise RuntimeError(f"regions: {len(clashes)} packed groups hold cells of two regions, "
                           f"first {clashes[0]}")


if "ctx" in globals():
    constrain(ctx)  # noqa: F821 (given by nextpnr)
