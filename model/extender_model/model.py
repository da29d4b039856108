from collections import Counter
from dataclasses import dataclass, field

from . import constants as C
from .crc import crc8
from .formats import Candidate, InputHeader, MatchResult, OutputHeader, Projection, Stub, Tracklet
from .tables import default_bend, default_invdr, window_address


@dataclass
class Config:
    registers: dict = field(default_factory=lambda: dict(C.DEFAULT_REGISTERS))
    invdr: list = field(default_factory=default_invdr)
    bend: list = field(default_factory=default_bend)
    bend_set1: list = field(default_factory=default_bend)      # BEND words 64 to 127
    window: dict = field(default_factory=dict)    # layer -> 16 entries

    @property
    def window_set(self):
        return self.registers["CONTROL"] & 1

    @property
    def lane_enable(self):
        return self.registers["LANE_EN_LO"] | (self.registers["LANE_EN_HI"] << 16)


@dataclass
class LaneFrame:
    lane: int
    flags: int          # 1 marks a line code violation
    data: bytes         # header bytes 1 to 5 and payload bytes 6 to 23

    @property
    def header(self):
        return InputHeader.unpack(int.from_bytes(self.data[:5], "big"))

    @property
    def stubs(self):
        payload = int.from_bytes(self.data[5:], "big")
        return [Stub.unpack((payload >> (36 * (3 - slot))) & ((1 << 36) - 1)) for slot in range(4)]

    def crc_ok(self):
        return crc8(self.data[:4] + self.data[5:]) == self.data[4]


def build_input_frame(lane, bx, stubs, valid=1, slot_mask=None, lane_field=None):
    """Frame bytes for up to four stubs, absent slots sent as zero."""
    words = [stub.pack() for stub in stubs] + [0] * (4 - len(stubs))
    if slot_mask is None:
        slot_mask = (1 << len(stubs)) - 1
    header = InputHeader(bx, 1 if bx < C.BX_PER_EVENT else 0, valid, slot_mask,
                         lane if lane_field is None else lane_field, 0, 0)
    head = header.pack().to_bytes(5, "big")
    payload = 0
    for word in words:
        payload = (payload << 36) | word
    body = payload.to_bytes(18, "big")
    crc = crc8(head[:4] + body)
    return head[:4] + bytes([crc]) + body


@dataclass
class EventResult:
    number: int
    bx: int
    valid: bool
    window_set: int = 0
    usable: list = field(default_factory=list)
    slot_masks: list = field(default_factory=list)
    lane_stubs: list = field(default_factory=list)
    router_writes: list = field(default_factory=list)   # (kind, id, addr, index, stub)
    seed_inner: list = field(default_factory=list)      # per k: [(index, stub)]
    seed_outer: list = field(default_factory=list)
    match_stubs: list = field(default_factory=list)     # per engine: [(index, stub)]
    tracklets: list = field(default_factory=list)       # per k: [Tracklet]
    pairs: list = field(default_factory=list)           # per k: (taken, dropped)
    proj_writes: list = field(default_factory=list)     # ("param", p, t, word) / ("proj", p, L, m, slot, word)
    proj_dropped: list = field(default_factory=list)    # per unit: store overflow
    params: dict = field(default_factory=dict)          # (p, t) -> Tracklet
    proj_stores: list = field(default_factory=list)     # per engine: [(p, slot, Projection)]
    match_ticks: list = field(default_factory=list)     # per engine: ticks used
    results: list = field(default_factory=list)         # per engine: [MatchResult]
    rank_list: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    counters: Counter = field(default_factory=Counter)
    out_frames: list = field(default_factory=list)      # 8 x 23 bytes, stamp and CRC included
    stats: dict = field(default_factory=dict)


# ROUTER

def lane_usable(frame, lane, bx, config):
    header = frame.header
    return (frame.flags == 0 and frame.crc_ok() and header.valid == 1 and header.lane == lane
            and header.bx == bx and (config.lane_enable >> lane) & 1 == 1)


def route(frames, bx, config, result):
    usable = [lane_usable(frames[lane], lane, bx, config) for lane in range(C.N_LANES_IN)]
    result.usable = usable
    result.slot_masks = [frames[lane].header.slot_mask for lane in range(C.N_LANES_IN)]
    result.lane_stubs = [frames[lane].stubs for lane in range(C.N_LANES_IN)]
    result.counters["lane_errors"] = usable.count(False)

    inner = [[] for _ in range(C.N_SEED)]
    outer = [[] for _ in range(C.N_SEED)]
    match = [[] for _ in range(C.N_MATCH)]
    writes = []
    margin = C.seed_outer_margin(result.window_set)

    def write(kind, ident, memory, index, stub):
        writes.append((kind, ident, len(memory), index, stub))
        memory.append((index, stub))

    for i in range(C.LANES_PER_LAYER):
        for slot in range(C.SLOTS):
            for layer in C.LAYERS:
                lane = 6 * (layer - 1) + i
                if not usable[lane] or not (result.slot_masks[lane] >> slot) & 1:
                    continue
                stub = result.lane_stubs[lane][slot]
                index = (lane << 2) | slot
                phi = stub.phi
                if layer == 1:
                    k = min(phi // C.SEED_BIN_WIDTH, C.N_SEED - 1)
                    write("si", k, inner[k], index, stub)
                elif layer == 2:
                    for k in range(C.N_SEED):
                        if C.seed_bin_edge(k) - margin <= phi < C.seed_bin_edge(k + 1) + margin:
                            write("so", k, outer[k], index, stub)
                else:
                    for m in range(C.N_REGIONS):
                        low = C.REGION_WIDTH * m - C.REGION_MARGIN
                        if low <= phi < low + C.REGION_WIDTH + 2 * C.REGION_MARGIN:
                            engine = C.match_engine_id(layer, m)
                            write("me", engine, match[engine], index, stub)

    result.router_writes = writes
    result.seed_inner, result.seed_outer, result.match_stubs = inner, outer, match


# SEED ENGINE

def seed_pair(stub1, stub2, config, window_set=0):
    """Tracklet parameters of one pair and whether it passes the cuts of the window set."""
    droff = stub2.roff - stub1.roff
    invdr = config.invdr[droff & 0xFF]
    dphi = stub1.phi - stub2.phi
    dz = stub2.z - stub1.z
    rinv = (dphi * invdr) >> 9
    tanl = (dz * invdr) >> 8
    r1 = 736 + stub1.roff
    phi0 = (stub1.phi << 2) + ((r1 * rinv) >> 9)
    z0 = stub1.z - ((r1 * tanl) >> 12)
    bend = config.bend_set1 if window_set else config.bend
    bend_ok = bend[((stub1.bend & 7) << 3) | (stub2.bend & 7)] & 1
    registers = config.registers
    accepted = (bend_ok == 1 and abs(rinv) <= C.rinv_max(registers, window_set)
                and abs(tanl) <= registers["TANL_MAX"] and abs(z0) <= registers["Z0_MAX"])
    return rinv, phi0, tanl, z0, accepted


def seed(config, result):
    result.tracklets, result.pairs = [], []
    for k in range(C.N_SEED):
        inner, outer = result.seed_inner[k], result.seed_outer[k]
        total = len(inner) * len(outer)
        taken = min(total, C.MAX_PAIRS)
        tracklets = []
        for pair in range(taken):
            index1, stub1 = inner[pair // len(outer)]
            index2, stub2 = outer[pair % len(outer)]
            rinv, phi0, tanl, z0, accepted = seed_pair(stub1, stub2, config, result.window_set)
            if accepted:
                tracklets.append(Tracklet(rinv, phi0, tanl, z0, index1, index2))
        result.tracklets.append(tracklets)
        result.pairs.append((taken, total - taken))
        result.counters["pairs_dropped"] += total - taken


# PROJECTION UNIT

def project(tracklet, layer):
    """Projection word and region, or None when it leaves the slice or the z range."""
    radius = C.R_KR[layer]
    phi4 = tracklet.phi0 - ((radius * tracklet.rinv) >> 9)
    phip = phi4 >> 2
    zp = tracklet.z0 + ((radius * tracklet.tanl) >> 12)
    if not (0 <= phip < C.PHI_RANGE and -2048 <= zp <= 2047):
        return None
    word = Projection(phip & 0x7FF, zp >> 3, 0, tracklet.rinv >> 8, tracklet.tanl >> 10)
    return phip >> 11, word


def read_order(count_a, count_b, limit=C.MAX_TRACKLETS):
    """Sequence of (engine, position) read by a projection unit."""
    order = []
    positions = [0, 0]
    counts = [count_a, count_b]
    prefer = 0
    while len(order) < limit and (positions[0] < counts[0] or positions[1] < counts[1]):
        side = prefer if positions[prefer] < counts[prefer] else 1 - prefer
        order.append((side, positions[side]))
        positions[side] += 1
        prefer = 1 - side
    return order


def projection_units(result):
    writes = []
    stores = [[] for _ in range(C.N_MATCH)]
    result.proj_dropped = []
    for p in range(C.N_PROJ):
        engines = (result.tracklets[2 * p], result.tracklets[2 * p + 1])
        order = read_order(len(engines[0]), len(engines[1]))
        result.counters["tracklets_dropped"] += len(engines[0]) + len(engines[1]) - len(order)
        filled = Counter()
        demand = result.stats.setdefault("store_demand", Counter())
        dropped = 0
        for t, (side, position) in enumerate(order):
            tracklet = engines[side][position]
            result.params[(p, t)] = tracklet
            writes.append(("param", p, t, tracklet))
            for layer in (3, 4):
                projected = project(tracklet, layer)
                if projected is None:
                    result.counters["projections_outside"] += 1
                    continue
                region, word = projected
                word = word._replace(number=t)
                engine = C.match_engine_id(layer, region)
                demand[(p, engine)] += 1
                slot = filled[engine]
                if slot >= C.PROJ_SLOTS or p not in C.ENGINE_UNITS[engine]:
                    dropped += 1
                    continue
                filled[engine] += 1
                stores[engine].append((p, slot, word))
                writes.append(("proj", p, layer, region, slot, word))
        result.proj_dropped.append(dropped)
        result.counters["projections_dropped"] += dropped
    for engine in range(C.N_MATCH):
        stores[engine].sort(key=lambda item: (item[0], item[1]))
    result.proj_writes, result.proj_stores = writes, stores


# MATCH ENGINE

def residual(projection, region, stub):
    phif = (region << 11) + projection.phi
    dphi = stub.phi - (phif - ((stub.roff * projection.rinv_slope) >> 3))
    dz = stub.z - ((projection.z << 3) + ((stub.roff * projection.tanl_slope) >> 2))
    return dphi, dz


def match_one(projection, region, stubs, window):
    best = None
    for index, stub in stubs:
        dphi, dz = residual(projection, region, stub)
        entry = window[stub.bend & 7]
        if abs(dphi) <= (entry & 0xFF) and abs(dz) <= ((entry >> 8) << 3):
            if best is None or abs(dphi) < best[1]:
                best = (index, abs(dphi))
    return best


def match_engines(config, result):
    result.results, result.match_ticks = [], []
    window_set = result.window_set
    for engine in range(C.N_MATCH):
        layer, region = 3 + engine // 8, engine % 8
        window = [config.window[layer][window_address(window_set, bend)] for bend in range(8)]
        stubs = result.match_stubs[engine]
        projections = result.proj_stores[engine]
        s = len(stubs)
        completed = 0 if s == 0 else min(len(projections), C.WINDOW_TICKS // s)
        if s:
            result.counters["matches_dropped"] += len(projections) - completed
        results = []
        demand = 0
        for p, _, projection in projections[:completed]:
            best = match_one(projection, region, stubs, window)
            if best is None:
                continue
            demand += 1
            if len(results) >= C.RESULT_SLOTS:
                result.counters["results_dropped"] += 1
                continue
            results.append(MatchResult(p, projection.number, best[0], min(255, best[1])))
        result.results.append(results)
        result.match_ticks.append(completed * s)
        result.stats.setdefault("result_demand", []).append(demand)


# RANKER

def quality(hits, score3, score4):
    return (hits << 6) | (63 - min(63, (score3 + score4) >> 2))


class Entry:
    __slots__ = ("p", "t", "tracklet", "index", "score")

    def __init__(self, p, t, tracklet):
        self.p, self.t, self.tracklet = p, t, tracklet
        self.index = {}     # layer -> stub index
        self.score = {}

    @property
    def quality(self):
        return quality(len(self.index), self.score.get(3, 0), self.score.get(4, 0))

    def stubs(self):
        found = {1: self.tracklet.index1, 2: self.tracklet.index2}
        found.update(self.index)
        return found

    def candidate(self):
        hits = (1 if 3 in self.index else 0) | (2 if 4 in self.index else 0)
        tracklet = self.tracklet
        return Candidate(tracklet.rinv, tracklet.phi0, tracklet.tanl, tracklet.z0 >> 1,
                         tracklet.index1, tracklet.index2, self.index.get(3, 0),
                         self.index.get(4, 0), hits, self.quality, 0)


def round_robin(counts, limit=C.RANK_TAKE):
    """Order (engine, position) in which the ranker takes results."""
    remaining = list(counts)
    taken = [0] * len(counts)
    order = []
    pointer = 0
    for _ in range(limit):
        for step in range(len(counts)):
            engine = (pointer + step) % len(counts)
            if remaining[engine]:
                order.append((engine, taken[engine]))
                taken[engine] += 1
                remaining[engine] -= 1
                pointer = (engine + 1) % len(counts)
                break
        else:
            break
    return order


def insert(entries, entry):
    position = len(entries)
    for place, other in enumerate(entries):
        if other.quality < entry.quality:
            position = place
            break
    entries.insert(position, entry)


def shared_stubs(first, second):
    a, b = first.stubs(), second.stubs()
    return sum(1 for layer in a if layer in b and a[layer] == b[layer])


def remove_duplicates(entries):
    kept = []
    for entry in entries:
        if all(shared_stubs(entry, other) < 2 for other in kept):
            kept.append(entry)
    return kept


def rank(result):
    order = round_robin([len(results) for results in result.results])
    result.counters["rank_dropped"] = sum(len(r) for r in result.results) - len(order)
    entries = []
    for engine, position in order:
        match = result.results[engine][position]
        layer = 3 + engine // 8
        tracklet = result.params[(match.unit, match.number)]
        existing = next((e for e in entries if e.p == match.unit and e.t == match.number), None)
        if existing is not None:
            if layer in existing.index:
                raise AssertionError("second result for one tracklet and layer")
            entries.remove(existing)
            entry = existing
        else:
            entry = Entry(match.unit, match.number, tracklet)
        entry.index[layer] = match.index
        entry.score[layer] = match.score
        insert(entries, entry)
        if len(entries) > C.RANK_LIST:
            entries.pop()
            result.counters["list_dropped"] += 1
    result.rank_list = entries
    kept = remove_duplicates(entries)
    result.counters["duplicates_removed"] = len(entries) - len(kept)
    result.counters["candidates_dropped"] = max(0, len(kept) - C.N_CAND)
    result.candidates = [entry.candidate() for entry in kept[:C.N_CAND]]


# OUTPUT FRAMES

def output_frames(result, stamp=0):
    """Eight output frames (23 bytes each), CRC computed with the given latency stamp."""
    frames = []
    count = len(result.candidates) if result.valid else 0
    words = [c.pack() for c in result.candidates] if result.valid else []
    words += [0] * (C.N_CAND - len(words))
    orbit = 1 if result.bx < C.BX_PER_EVENT else 0
    for pair in range(4):
        word = (words[3 * pair] << 192) | (words[3 * pair + 1] << 96) | words[3 * pair + 2]
        for half in range(2):
            lane = 2 * pair + half
            payload = ((word >> 144) if half == 0 else word) & ((1 << 144) - 1)
            body = payload.to_bytes(18, "big")
            header = OutputHeader(result.bx, orbit, int(result.valid), count, stamp, lane, 0, 0)
            head = header.pack().to_bytes(5, "big")
            crc = crc8(head[:4] + body)
            frames.append(head[:4] + bytes([crc]) + body)
    return frames


def truncations(counters):
    keys = ("pairs_dropped", "tracklets_dropped", "projections_dropped", "matches_dropped",
            "results_dropped", "rank_dropped", "list_dropped", "candidates_dropped")
    return sum(counters[key] for key in keys)


def truncation_reports(result):
    """Units that dropped an item in the event, each of which reports once."""
    seeds = sum(1 for _, dropped in result.pairs if dropped)
    units = sum(1 for p in range(C.N_PROJ)
                if len(result.tracklets[2 * p]) + len(result.tracklets[2 * p + 1]) > C.MAX_TRACKLETS)
    engines = set()
    for (p, engine), count in result.stats.get("store_demand", {}).items():
        if count > C.PROJ_SLOTS and p in C.ENGINE_UNITS[engine]:
            engines.add(engine)
    for engine in range(C.N_MATCH):
        stubs = len(result.match_stubs[engine])
        if stubs and len(result.proj_stores[engine]) > C.WINDOW_TICKS // stubs:
            engines.add(engine)
        if result.stats["result_demand"][engine] > C.RESULT_SLOTS:
            engines.add(engine)
    ranker = any(result.counters[key] for key in ("rank_dropped", "list_dropped", "candidates_dropped"))
    return seeds + units + len(engines) + int(ranker)


# EVENT

def run_event(number, bx, frames, config, valid=True, window_set=None):
    """One event. Its window set is the CONTROL bit sampled at its router start, which is
    config.window_set unless the caller models a change in mid-traffic."""
    if window_set is None:
        window_set = config.window_set
    result = EventResult(number, bx, valid, window_set)
    route(frames, bx, config, result)
    seed(config, result)
    projection_units(result)
    match_engines(config, result)
    rank(result)
    result.out_frames = output_frames(result)
    return result
