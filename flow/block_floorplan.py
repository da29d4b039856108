"""Block RAM and multiplier floorplan of the image, a nextpnr --pre-place script.

The LFE5U-85F has four rows of 52 DP16KD sites (tile rows 22, 46, 70 and 82)
and three rows of 52 MULT18X18D sites (rows 10, 34 and 58). The image uses 194
block RAMs, so left to the placer every row fills from end to end and a unit's
block RAMs land wherever a site is left; on the netlist of commit 41c0911 the
nets that touch a block RAM were 8% of all nets and 38% of the placed wire
length. This script binds every block RAM and multiplier before placement, each
unit's together and the units in the order of the data flow, and the placer
places the logic around them:

  row 22   seed engine 2p and the first tracklet memory of projection unit p,
           for p = 0 to 5 from left to right, with spy buffer columns 0 to 3
           between units 2 and 3
  row 46   seed engine 2p + 1 and the second tracklet memory of unit p, with
           spy buffer columns 4 and 5 between units 2 and 3
  row 70   layer 3 match engines, regions 7 to 4, the ranker's result
           buffers, regions 3 to 0
  row 82   left transmit side, layer 4 match engines, regions 7 to 4, the
           ranker's parameter stores, regions 3 to 0, right transmit side

  MULT row 10  seed engine 2p
  MULT row 34  seed engine 2p + 1 and projection unit p
  MULT row 58  match engines, below their block RAMs

The match regions run from right to left because region r takes projections
from units near 5 - r (UNIT_MASK in rtl/core/extender_core.sv). The receive
lanes enter at both sides between rows 47 and 74, the transmit lanes leave at
both sides below row 83 and the SPI pins are at the top.
"""
import re

EBR_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)
SITES_PER_ROW = 52
UNITS = 6


def unit_of(name):
    """Floorplan group and member order of a block RAM or multiplier cell."""
    patterns = (
        (r"^core\.seed\[(\d+)\]\.engine\.", "seed"),
        (r"^core\.projection\[(\d+)\]\.unit\.memory_a\.", "projection_a"),
        (r"^core\.projection\[(\d+)\]\.unit\.memory_b\.", "projection_b"),
        (r"^core\.projection\[(\d+)\]\.unit\.", "projection"),
        (r"^core\.layers\[(\d)\]\.match\[(\d+)\]\.engine\.", "match"),
        (r"^core\.ranker\.g_buffer\[(\d+)\]\.", "ranker_buffer"),
        (r"^core\.ranker\.g_param\[(\d+)\]\.", "ranker_param"),
        (r"^tx_left\.", "tx_left"),
        (r"^tx_right\.", "tx_right"),
        (r"^control\.spy\.g_column\[[0-3]\]\.", "spy_stub"),
        (r"^control\.spy\.g_column\[[45]\]\.", "spy_header"),
    )
    for pattern, group in patterns:
        found = re.match(pattern, name)
        if found:
            return group, tuple(int(value) for value in found.groups())
    return None


def plan():
    """Ordered list of (group, key) slots for every row, left to right."""
    ebr = {row: [] for row in EBR_ROWS}
    mult = {row: [] for row in MULT_ROWS}
    for p in range(UNITS):
        if p == UNITS // 2:
            ebr[22] += [("spy_stub", None)]
            ebr[46] += [("spy_header", None)]
        ebr[22] += [("seed", (2 * p,))] + [("projection_a", (p,))]
        ebr[46] += [("seed", (2 * p + 1,))] + [("projection_b", (p,))]
        mult[10] += [("seed", (2 * p,))]
        mult[34] += [("seed", (2 * p + 1,)), ("projection", (p,))]
    ebr[70] = ([("match", (3, r)) for r in (7, 6, 5, 4)] + [("ranker_buffer", None)]
               + [("match", (3, r)) for r in (3, 2, 1, 0)])
    ebr[82] = ([("tx_left", None)] + [("match", (4, r)) for r in (7, 6, 5, 4)]
               + [("ranker_param", None)] + [("match", (4, r)) for r in (3, 2, 1, 0)]
               + [("tx_right", None)])
    # Both layers' multipliers of a region sit together in row 58.
    mult[58] = [slot for r in (7, 6, 5, 4, 3, 2, 1, 0)
                for slot in (("match", (3, r)), ("match", (4, r)))]
    return ebr, mult


def assign(slots, cells_by_slot, sites):
    """Bind the cells of each slot to consecutive sites, spreading the free
    sites evenly between the slots."""
    groups = [cells_by_slot.pop(slot, []) for slot in slots]
    used = sum(len(cells) for cells in groups)
    if used > len(sites):
        raise RuntimeError(f"block_floorplan: {used} cells for {len(sites)} sites")
    free = len(sites) - used
    gap = free // (len(groups) + 1)
    placements = []
    position = (free - gap * (len(groups) - 1)) // 2
    for index, cells in enumerate(groups):
        for cell in cells:
            placements.append((cell, sites[position]))
            position += 1
        if index < len(groups) - 1:
            position += gap
    return placements


def slot_key(group, key):
    if group in ("ranker_buffer", "ranker_param", "tx_left", "tx_right", "spy_stub", "spy_header"):
        return (group, None)
    return (group, key)


def run(context, strength):
    sites = {"DP16KD": {}, "MULT18X18D": {}}
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind in sites:
            location = context.getBelLocation(bel)
            sites[kind].setdefault(location.y, []).append((location.x, location.z, bel))
    for rows in sites.values():
        for row in rows.values():
            row.sort(key=lambda site: (site[0], site[1]))

    cells = {"DP16KD": {}, "MULT18X18D": {}}
    for name, cell in context.cells:
        kind = str(cell.type)
        if kind not in cells:
            continue
        found = unit_of(name)
        if found is None:
            raise RuntimeError(f"block_floorplan: no floorplan group for {name}")
        group, key = found
        cells[kind].setdefault(slot_key(group, key), []).append(name)
    for by_slot in cells.values():
        for names in by_slot.values():
            names.sort()

    ebr_plan, mult_plan = plan()
    bound = 0
    for kind, rows, row_plan in (("DP16KD", EBR_ROWS, ebr_plan), ("MULT18X18D", MULT_ROWS, mult_plan)):
        for row in rows:
            row_sites = [site[2] for site in sites[kind].get(row, [])]
            if len(row_sites) != SITES_PER_ROW:
                raise RuntimeError(f"block_floorplan: row {row} has {len(row_sites)} {kind} sites")
            for name, bel in assign(row_plan[row], cells[kind], row_sites):
                context.bindBel(bel, context.cells[name], strength)
                if not context.isBelLocationValid(bel, False):
                    raise RuntimeError(f"block_floorplan: {name} is not valid at its site")
                bound += 1
        left = {slot: names for slot, names in cells[kind].items() if names}
        if left:
            raise RuntimeError(f"block_floorplan: {kind} cells without a row: {sorted(left)}")
    print(f"block_floorplan: bound {bound} block RAMs and multipliers")


if "ctx" in globals():
    run(ctx, STRENGTH_USER)  # noqa: F821 (given by nextpnr)
