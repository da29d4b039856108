import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_modules import load  # noqa: E402

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")


def mode_of(cell):
    for key, value in cell.params:
        if key == "MODE":
            return str(value)
    return "LOGIC"


class Sites:
    def __init__(self, context):
        self.context = context
        self.bels = {}
        self.tiles = {}
        for bel in context.getBels():
            kind = str(context.getBelType(bel))
            if kind not in LOGIC_TYPES:
                continue
            location = context.getBelLocation(bel)
            self.bels[(location.x, location.y, location.z)] = bel
            self.tiles.setdefault((location.x, location.y), []).append((kind, bel))
        # Nothing moves into a tile with a distributed RAM. Its write port uses the
        # inputs of slice C, and the site check is not known to guard them.
        blocked = set()
        for name, cell in context.cells:
            if cell.bel is not None and (str(cell.type) == "TRELLIS_RAMW" or mode_of(cell) == "DPRAM"):
                location = context.getBelLocation(cell.bel)
                blocked.add((location.x, location.y))
        for tile in blocked:
            self.tiles.pop(tile, None)
        self.all_tiles = sorted(self.tiles)
        self.slices = {}
        for bel in self.bels.values():
            self.slices.setdefault(self.slice_of(bel), []).append(bel)

    @staticmethod
    def slice_of(bel):
        return str(bel).rsplit(".", 1)[0]

    def slice_mates(self, bel):
        kind = str(self.context.getBelType(bel))
        return [other for other in self.slices[self.slice_of(bel)]
                if other != bel and str(self.context.getBelType(other)) == kind]

    def location(self, bel):
        location = self.context.getBelLocation(bel)
        return location.x, location.y, location.z

    def anchor(self, cells, fanout_limit=32):
        """Median tile of the cells that share a net with these cells, leaving out
        wide nets (clocks, resets, enables), which pull towards no place."""
        names = {cell.name for cell in cells}
        xs, ys = [], []
        for cell in cells:
            for port, info in cell.ports:
                net = info.net
                if net is None or len(net.users) > fanout_limit:
                    continue
                # pybind iterators of nextpnr work in for statements, not in comprehensions
                ends = []
                for user in net.users:
                    ends.append(user.cell)
                if net.driver.cell is not None:
                    ends.append(net.driver.cell)
                for other in ends:
                    if other.name in names or other.bel is None:
                        continue
                    location = self.context.getBelLocation(other.bel)
                    xs.append(location.x)
                    ys.append(location.y)
        if not xs:
            x, y, _ = self.location(cells[0].bel)
            return x, y
        xs.sort()
        ys.sort()
        return xs[len(xs) // 2], ys[len(ys) // 2]

    def tiles_by_distance(self, box, x, y):
        x0, y0, x1, y1 = box
        tiles = [(tx, ty) for (tx, ty) in self.all_tiles if x0 <= tx <= x1 and y0 <= ty <= y1]
        return sorted(tiles, key=lambda tile: abs(tile[0] - x) + abs(tile[1] - y))

    def tiles_around(self, x, y):
        """Every logic tile in rings of growing distance around (x, y)."""
        for radius in range(0, 260):
            for dx in range(-radius, radius + 1):
                rest = radius - abs(dx)
                for dy in sorted({-rest, rest}):
                    if (x + dx, y + dy) in self.tiles:
                        yield x + dx, y + dy


class Mover:
    def __init__(self, context):
        self.context = context
        self.sites = Sites(context)
        self.copies = {}
        for name, cell in context.cells:
            placement = regions.region_of(name)
            if placement is not None:
                self.copies[name] = placement
        self.released = 0
        self.moves = []
        self.chains = []
        self.chained = set()
        for chain in regions.carry_chains(context):
            placement = regions.chain_region(chain)
            if placement is not None:
                self.chains.append((chain, placement))
                self.chained.update(chain)

    def release(self, cell):
        """Move every flip-flop that takes this cell's output on its DI pin, or this
        flip-flop itself, to the M pin. DI is wired to the LUT of the same slice
        position only, so a pair that is split would leave an arc without a route."""
        context = self.context
        flip_flops = []
        if str(cell.type) == "TRELLIS_FF":
            flip_flops.append(cell)
        else:
            for port, info in cell.ports:
                if port != "F" or info.net is None:
                    continue
                for user in info.net.users:
                    if user.port == "DI" and str(user.cell.type) == "TRELLIS_FF":
                        flip_flops.append(user.cell)
        for flip_flop in flip_flops:
            net, has_m = None, False
            for port, info in flip_flop.ports:
                if port == "DI" and info.net is not None:
                    net = info.net.name
                has_m = has_m or port == "M"
            if net is None:
                continue
            context.disconnectPort(flip_flop.name, "DI")
            if not has_m:
                flip_flop.addInput("M")
            context.connectPort(net, flip_flop.name, "M")
            flip_flop.setParam("SD", "0 ")
            self.released += 1

    def movable(self, cell):
        """A cell that may leave its site to make room: plain logic that is not a copy."""
        return (str(cell.type) in LOGIC_TYPES and mode_of(cell) == "LOGIC"
                and cell.name not in self.copies and cell.name not in self.chained)

    def valid(self, bels):
        return all(self.context.isBelLocationValid(bel, False) for bel in bels)

    def rehome(self, cell, x, y):
        """Bind an unbound cell to the nearest free valid site of its type."""
        kind = str(cell.type)
        for tile in self.sites.tiles_around(x, y):
            for site_kind, bel in self.sites.tiles[tile]:
                if site_kind != kind or not self.context.checkBelAvail(bel):
                    continue
                self.context.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
                if self.valid([bel]):
                    return abs(tile[0] - x) + abs(tile[1] - y)
                self.context.unbindBel(bel)
        return None

    def try_site(self, cell, bel, evictees):
        """Put a cell on a site, moving the evictees to the nearest free sites."""
        context = self.context
        old = cell.bel
        strength = cell.belStrength
        homes = [evictee.bel for evictee in evictees]
        context.unbindBel(old)
        for home in homes:
            context.unbindBel(home)
        context.bindBel(bel, cell, strength)
        # An evicted cell stays near the site it gave up, which is near its own nets.
        x, y, _ = self.sites.location(bel)
        placed = [self.rehome(evictee, x, y) for evictee in evictees]
        if None not in placed and self.valid([bel, old] + homes):
            for moved in [cell] + evictees:
                self.release(moved)
            return True
        for evictee in evictees:
            if evictee.bel is not None:
                context.unbindBel(evictee.bel)
        context.unbindBel(bel)
        for evictee, home in zip(evictees, homes):
            context.bindBel(home, evictee, STRENGTH_WEAK)  # noqa: F821
        context.bindBel(old, cell, strength)
        return False

    def move_cell(self, name, box, evict):
        """Move one copy cell to the nearest site of its type inside its region. With
        evict, plain logic cells on that site, and for a flip-flop on the other
        flip-flop site of its slice, are moved to the nearest free sites."""
        context = self.context
        cell = context.cells[name]
        kind = str(cell.type)
        x, y, _ = self.sites.location(cell.bel)
        anchor_x, anchor_y = self.sites.anchor([cell])
        for tile in self.sites.tiles_by_distance(box, anchor_x, anchor_y):
            # free sites of a tile first, then those whose plain logic can make room
            sites = sorted(self.sites.tiles[tile], key=lambda site: context.getBoundBelCell(site[1]) is not None)
            for site_kind, bel in sites:
                if site_kind != kind:
                    continue
                occupant = context.getBoundBelCell(bel)
                if occupant is None:
                    choices = [[]]
                elif evict and self.movable(occupant):
                    choices = [[occupant]]
                else:
                    continue
                if evict and kind == "TRELLIS_FF":
                    mates = [context.getBoundBelCell(other) for other in self.sites.slice_mates(bel)]
                    mates = [mate for mate in mates if mate is not None]
                    if mates and all(self.movable(mate) for mate in mates):
                        choices.append(choices[0] + mates)
                for evictees in choices:
                    if self.try_site(cell, bel, evictees):
                        step = abs(tile[0] - x) + abs(tile[1] - y)
                        self.moves.append((step, name, (x, y), (anchor_x, anchor_y), tile))
                        return step
        return None

    def move_chain(self, chain, box, evict):
        """Translate a whole carry chain into its region, keeping every offset. With
        evict, plain logic cells on the target sites are moved to the nearest free site."""
        context = self.context
        cells = [context.cells[name] for name in chain]
        old = [cell.bel for cell in cells]
        strengths = [cell.belStrength for cell in cells]
        spots = [self.sites.location(bel) for bel in old]
        anchor_x, anchor_y, _ = spots[0]
        # The first cell goes near the chain's connections, the rest keep their offsets.
        near_x, near_y = self.sites.anchor(cells)
        for tile_x, tile_y in self.sites.tiles_by_distance(box, near_x, near_y):
            dx, dy = tile_x - anchor_x, tile_y - anchor_y
            targets, occupants = [], []
            for x, y, z in spots:
                bel = self.sites.bels.get((x + dx, y + dy, z))
                if bel is None or (x + dx, y + dy) not in self.sites.tiles:
                    break
                if not regions.inside(box, x + dx, y + dy):
                    break
                occupant = context.getBoundBelCell(bel)
                if occupant is not None and occupant.name not in chain:
                    if not (evict and self.movable(occupant)):
                        break
                    occupants.append(occupant)
                targets.append(bel)
            if len(targets) != len(cells):
                continue

            occupant_bels = [occupant.bel for occupant in occupants]
            for bel in occupant_bels:
                context.unbindBel(bel)
            for bel in old:
                context.unbindBel(bel)
            for cell, bel, strength in zip(cells, targets, strengths):
                context.bindBel(bel, cell, strength)
            homes = [self.rehome(occupant, *self.sites.location(bel)[:2])
                     for occupant, bel in zip(occupants, occupant_bels)]
            if None not in homes and self.valid(targets + old):
                for moved in cells + occupants:
                    self.release(moved)
                return abs(dx) + abs(dy)

            for occupant in occupants:
                if occupant.bel is not None:
                    context.unbindBel(occupant.bel)
            for bel in targets:
                context.unbindBel(bel)
            for cell, bel, strength in zip(cells, old, strengths):
                context.bindBel(bel, cell, strength)
            for occupant, bel in zip(occupants, occupant_bels):
                context.bindBel(bel, occupant, STRENGTH_WEAK)  # noqa: F821
        return None

    def outside(self, name, box):
        x, y, _ = self.sites.location(self.context.cells[name].bel)
        return not regions.inside(box, x, y)

    def run(self):
        # Plain logic makes room near a copy's nets rather than the copy going to the
        # nearest free site, which lies up to 80 tiles away where a lane fills its columns.
        moved, distance, longest = 0, 0, 0

        # CARRY CHAINS
        for chain, (region, box) in self.chains:
            if not any(self.outside(name, box) for name in chain):
                continue
            step = self.move_chain(chain, box, True)
            if step is not None:
                moved += len(chain)
                distance += step * len(chain)
                longest = max(longest, step)

        # SINGLE CELLS
        for name in sorted(self.copies):
            if name in self.chained:
                continue
            region, box = self.copies[name]
            if not self.outside(name, box):
                continue
            cell = self.context.cells[name]
            if str(cell.type) not in LOGIC_TYPES or mode_of(cell) != "LOGIC":
                raise RuntimeError(f"region_mover: {name} of type {cell.type} cannot be moved alone")
            step = self.move_cell(name, box, True)
            if step is not None:
                moved += 1
                distance += step
                longest = max(longest, step)

        left = [name for name, (region, box) in self.copies.items() if self.outside(name, box)]
        print(f"Info: region_mover: moved {moved} cells into their regions, "
              f"mean {distance / max(moved, 1):.1f} tiles, longest {longest} tiles, "
              f"{self.released} flip-flops moved from DI to M")
        far = sorted(self.moves, reverse=True)
        print(f"Info: region_mover: {sum(1 for move in far if move[0] > 10)} single cells moved more than 10 tiles")
        for step, name, start, anchor, end in far[:8]:
            print(f"Info: region_mover:   {step} tiles {name} from {start} to {end}, its nets around {anchor}")
        if left:
            raise RuntimeError(f"region_mover: {len(left)} copy cells still outside their regions, "
                               f"first {sorted(left)[0]}")


regions = load("regions")

if "ctx" in globals():
    Mover(ctx).run()  # noqa: F821 (given by nextpnr)
