import argparse
import math
import os
from collections import Counter
from pathlib import Path

from . import constants as C
from .crc import crc8
from .formats import Stub
from .generator import (EventGenerator, Track, TruthStub, assemble, curvature, digitize_z,
                        event_bx, fiducial_phi0_range, pileup_stub, random_track, track_stub)
from .formats import OutputHeader, Tracklet
from .model import (Config, LaneFrame, build_input_frame, match_one, project, residual, run_event,
                    seed_pair, truncation_reports, truncations)
from .tables import (check_window_table, default_bend, default_invdr, read_hex, window_address,
                     window_entry, write_hex)
from .vectors import COMMAND, write_case, write_frames_out
from .windows import default_windows

REPOSITORY = Path(__file__).resolve().parents[2]
TABLE_FILES = ("bend", "invdr", "window_l3", "window_l4")

DESCRIPTION = "Regenerate the default tables and every test case."


def write_tables(directory):
    os.makedirs(directory, exist_ok=True)
    windows = default_windows()
    contents = {"bend": default_bend() + default_bend(), "invdr": default_invdr(),
                "window_l3": windows[3], "window_l4": windows[4]}
    for name in TABLE_FILES:
        write_hex(os.path.join(directory, f"{name}.hex"), contents[name], COMMAND)


# The bend file holds the set 0 half in words 0 to 63 and the set 1 half in words 64 to 127.
def load_config(directory):
    tables = {name: read_hex(os.path.join(directory, f"{name}.hex")) for name in TABLE_FILES}
    if len(tables["bend"]) != 128:
        raise ValueError(f"bend table has {len(tables['bend'])} words, expected 128")
    for layer in (3, 4):
        check_window_table(layer, tables[f"window_l{layer}"])
    return Config(invdr=tables["invdr"], bend=tables["bend"][:64], bend_set1=tables["bend"][64:],
                  window={3: tables["window_l3"], 4: tables["window_l4"]})


def run_case(events, config):
    return [run_event(number, event.bx, event.frames, config) for number, event in enumerate(events)]


def case_info(name, seed, events, results, config, generator=None, checks=None):
    total = Counter()
    per_event = []
    for event, result in zip(events, results):
        total.update(result.counters)
        per_event.append({
            "event": result.number,
            "bx": result.bx,
            "lane_errors": result.counters["lane_errors"],
            "truncations": truncations(result.counters),
            "reports": truncation_reports(result),
            "candidates": len(result.candidates),
            "counters": {key: value for key, value in sorted(result.counters.items()) if value},
        })
    return {
        "case": name,
        "generated_by": COMMAND,
        "seed": seed,
        "events": len(events),
        "first_bx": events[0].bx,
        "registers": dict(config.registers),
        "generator": generator or {},
        "totals": {key: value for key, value in sorted(total.items())},
        "truncations": sum(item["truncations"] for item in per_event),
        "truncation_reports": sum(item["reports"] for item in per_event),
        "truncation_events": sum(1 for item in per_event if item["reports"]),
        "checks": checks or {},
        "per_event": per_event,
    }


# CASES

def nominal(config):
    seed = 1001
    generator = EventGenerator(seed, tracks_per_event=2, pileup_mean=12.0, first_bx=0)
    events = generator.events(24)
    results = run_case(events, config)
    assert events[0].bx == 0
    settings = {"tracks_per_event": 2, "pileup_mean": 12.0}
    return events, results, case_info("nominal", seed, events, results, config, settings)


def track_within(rng, ranges, qoverpt_max, margin=40, attempts=10000):
    """Random track whose crossing of each listed layer lies inside its phi range."""
    for _ in range(attempts):
        track = random_track(rng, qoverpt_max)
        low, high = fiducial_phi0_range(track.rho)
        for layer, (start, stop) in ranges.items():
            offset = math.asin(C.R_KR[layer] * C.KR_CM * track.rho / 2.0)
            low = max(low, (start + margin) * C.KPHI + offset)
            high = min(high, (stop - margin) * C.KPHI + offset)
        if low < high:
            track.phi0 = float(rng.uniform(low, high))
            return track
    raise RuntimeError("no track found for the requested ranges")


def layer_stubs(result, layer):
    stubs = []
    for lane in range(6 * (layer - 1), 6 * layer):
        for slot in range(C.SLOTS):
            if (result.slot_masks[lane] >> slot) & 1:
                stubs.append(result.lane_stubs[lane][slot])
    return stubs


def seed_bin(k):
    return C.seed_bin_edge(k), C.seed_bin_edge(k + 1)


def region_range(m):
    return C.REGION_WIDTH * m, C.REGION_WIDTH * (m + 1)


def max_occupancy(config):
    seed = 1002
    generator = EventGenerator(seed)
    dense = {1: (5, 3), 3: (9, 6)}          # event: (seed bin, region)
    events = []
    for number in range(6):
        if number in dense:
            k, m = dense[number]
            ranges = {1: seed_bin(k), 2: seed_bin(k), 3: region_range(m), 4: region_range(m)}
            tracks = [track_within(generator.rng, ranges, 0.02) for _ in range(24)]
            events.append(generator.event(number, tracks, pileup_mean=0))
        else:
            events.append(generator.event(number))
    results = run_case(events, config)

    checks = {}
    for number, (k, m) in dense.items():
        result = results[number]
        assert events[number].upstream_dropped == 0
        for layer in C.LAYERS:
            stubs = layer_stubs(result, layer)
            assert len(stubs) == 24, (number, layer, len(stubs))
            low, high = seed_bin(k) if layer <= 2 else region_range(m)
            assert all(low <= stub.phi < high for stub in stubs), (number, layer)
        assert result.pairs[k] == (40, 24 * 24 - 40)
        engine = C.match_engine_id(3, m)
        assert len(result.match_stubs[engine]) == 24
        checks[f"event {number}"] = {
            "stubs": 96, "seed_engine": k, "region": m,
            "pairs": list(result.pairs[k]),
            "tracklets": len(result.tracklets[k]),
            "match_stubs": [len(result.match_stubs[C.match_engine_id(layer, m)]) for layer in (3, 4)],
            "match_ticks": [result.match_ticks[C.match_engine_id(layer, m)] for layer in (3, 4)],
        }
    return events, results, case_info("max_occupancy", seed, events, results, config,
                                      {"dense_events": sorted(dense)}, checks)


def page_overlap(config):
    seed = 1003
    generator = EventGenerator(seed)
    region = 2
    engine = C.match_engine_id(3, region)
    low, high = region_range(region)
    full_event, late_event = 1, 5
    events = []
    for number in range(10):
        if number == full_event:
            tracks = []
            while len(tracks) < 5:
                track = track_within(generator.rng, {3: (low, high)}, 0.5, margin=150)
                if all(abs(track.phi0 - other.phi0) > 0.01 for other in tracks):
                    tracks.append(track)
            extra = [TruthStub(3, Stub(22, int(generator.rng.integers(-600, 600)),
                                       int(generator.rng.integers(low + 150, high - 150)), 3), -1)
                     for _ in range(3)]
            event = generator.event(number, tracks, pileup_mean=0, extra=extra)
        elif number == late_event:
            track = track_within(generator.rng, {3: (low, high)}, 0.5)
            event = generator.event(number, generator.tracks()[:1] + [track])
        else:
            event = generator.event(number)
        events.append(event)
    results = run_case(events, config)

    full = results[full_event]
    assert len(full.match_stubs[engine]) == 8
    assert len(full.proj_stores[engine]) >= 5
    assert full.match_ticks[engine] == C.WINDOW_TICKS
    late = results[late_event]
    assert late.match_stubs[engine], "event k+4 writes no stub into the region"
    assert full_event % C.PAGES != late_event % C.PAGES
    checks = {
        "engine": engine, "full_event": full_event, "late_event": late_event,
        "stubs": len(full.match_stubs[engine]),
        "projections": len(full.proj_stores[engine]),
        "ticks_used": full.match_ticks[engine],
        "late_event_stubs": len(late.match_stubs[engine]),
    }
    return events, results, case_info("page_overlap", seed, events, results, config, {}, checks)


# MATCH WINDOW FILL

def memory_range(m):
    return C.REGION_WIDTH * m - C.REGION_MARGIN, C.REGION_WIDTH * (m + 1) + C.REGION_MARGIN


def projection_matched(result, engine, position, config):
    """Whether the projection at this position of the engine's walk finds a stub, and, for a
    completed projection, whether its hit is in a sent candidate."""
    layer, region = 3 + engine // 8, engine % 8
    p, _, word = result.proj_stores[engine][position]
    window = [config.window[layer][window_address(result.window_set, bend)] for bend in range(8)]
    best = match_one(word, region, result.match_stubs[engine], window)
    if best is None:
        return False
    match = next((r for r in result.results[engine] if (r.unit, r.number) == (p, word.number)), None)
    if match is None:
        return True
    tracklet = result.params[(p, word.number)]
    return any(c.index1 == tracklet.index1 and c.index2 == tracklet.index2
               and (c.index3 if layer == 3 else c.index4) == match.index
               for c in result.candidates)


def window_event(generator, number, config, layer, region, stubs, projections, attempts=1000):
    """Event whose match engine (layer, region) holds exactly `stubs` stubs and `projections`
    projections. The last completed projection has a hit in a sent candidate, and the first
    dropped one, if any, would have found a stub."""
    rng = generator.rng
    engine = C.match_engine_id(layer, region)
    low, high = memory_range(region)
    for _ in range(attempts):
        truth = []
        for _ in range(projections):
            track = track_within(rng, {layer: region_range(region)}, 0.3, margin=300)
            for other in C.LAYERS:
                stub = track_stub(track, other, rng)
                if stub is not None:
                    truth.append(TruthStub(other, stub, -1))
        held = sum(1 for t in truth if t.layer == layer and low <= t.stub.phi < high)
        while held < stubs:
            stub = pileup_stub(layer, rng)
            if low + 2 * C.REGION_MARGIN <= stub.phi < high - 2 * C.REGION_MARGIN:
                truth.append(TruthStub(layer, stub, -1))
                held += 1
        event = assemble(number, event_bx(0, number), truth, [])
        result = run_event(number, event.bx, event.frames, config)
        if len(result.match_stubs[engine]) != stubs or len(result.proj_stores[engine]) != projections:
            continue
        completed = min(projections, C.WINDOW_TICKS // stubs)
        if not projection_matched(result, engine, completed - 1, config):
            continue
        if completed < projections and not projection_matched(result, engine, completed, config):
            continue
        return event
    raise RuntimeError(f"no event with {stubs} stubs and {projections} projections in engine {engine}")


def window_case(config, name, seed, plan):
    generator = EventGenerator(seed, tracks_per_event=2, pileup_mean=12.0, first_bx=0)
    events = [window_event(generator, number, config, *plan[number]) if number in plan
              else generator.event(number) for number in range(len(plan) + 2)]
    results = run_case(events, config)

    checks = {}
    for number, (layer, region, stubs, projections) in plan.items():
        engine = C.match_engine_id(layer, region)
        completed = min(projections, C.WINDOW_TICKS // stubs)
        assert results[number].match_ticks[engine] == completed * stubs
        checks[f"event {number}"] = {
            "layer": layer, "region": region, "stubs": stubs, "projections": projections,
            "ticks_needed": stubs * projections, "ticks_used": completed * stubs,
            "dropped": projections - completed,
        }
    return events, results, case_info(name, seed, events, results, config, {}, checks)


# Events 1 and 2 fill one engine to its last tick back to back, so the last item of the
# first meets the setup of the second.
def window_40(config):
    plan = {1: (4, 3, 10, 4), 2: (4, 3, 10, 4), 3: (3, 2, 8, 5), 4: (4, 5, 20, 2),
            5: (4, 6, 8, 5)}
    return window_case(config, "window_40", 1012, plan)


def window_39(config):
    plan = {1: (4, 3, 13, 3), 2: (3, 4, 13, 3), 3: (4, 2, 13, 3)}
    return window_case(config, "window_39", 1013, plan)


# No engine can need exactly 41 ticks, because 41 is prime and an engine holds at most 24
# stubs and 24 projections. Each event here has a projection that would need tick 41 or later.
def window_41(config):
    plan = {1: (4, 3, 10, 5), 2: (3, 5, 7, 6), 3: (4, 2, 21, 2)}
    return window_case(config, "window_41", 1014, plan)


def shared_ticks(result):
    """(layer, region, t) written by more than one projection unit."""
    writers = {}
    for write in result.proj_writes:
        if write[0] == "proj":
            _, p, layer, region, _, word = write
            writers.setdefault((layer, region, word.number), set()).add(p)
    return sorted(key for key, units in writers.items() if len(units) > 1)


def two_writers(config):
    seed = 1004
    generator = EventGenerator(seed)
    special = {1: 0.0, 3: 4.0}             # event: pileup mean
    events = []
    for number in range(5):
        if number not in special:
            events.append(generator.event(number))
            continue
        for _ in range(1000):
            first = track_within(generator.rng, {1: seed_bin(1), 3: region_range(1)}, 0.3)
            second = track_within(generator.rng, {1: seed_bin(2), 3: region_range(1)}, 0.3)
            event = generator.event(number, [first, second], pileup_mean=special[number])
            if shared_ticks(run_event(number, event.bx, event.frames, config)):
                break
        events.append(event)
    results = run_case(events, config)

    checks = {}
    for number in special:
        shared = shared_ticks(results[number])
        assert shared, f"event {number} has no tick with two writers"
        checks[f"event {number}"] = [{"layer": layer, "region": region, "tick": t}
                                     for layer, region, t in shared]
    return events, results, case_info("two_writers", seed, events, results, config, {}, checks)


def fan_event(generator, number, k, phi_centre):
    """Two layer 1 stubs and twenty layer 2 stubs whose forty pairs all make tracklets."""
    rng = generator.rng
    radius1 = C.R_KR[1] * C.KR_CM
    truth = []
    tracks = []
    for j in range(20):
        qoverpt = -0.15 + 0.30 * j / 19
        rho = curvature(qoverpt)
        phi0 = phi_centre * C.KPHI + math.asin(radius1 * rho / 2.0)
        tracks.append(Track(qoverpt, phi0, 1.0, 0.3))
    first = track_stub(tracks[10], 1, rng)._replace(bend=0)
    truth.append(TruthStub(1, first, 10))
    truth.append(TruthStub(1, first._replace(phi=first.phi + 4, z=first.z + 1), -1))
    for j, track in enumerate(tracks):
        for layer in (2, 3, 4):
            stub = track_stub(track, layer, rng)
            if layer == 2:
                stub = stub._replace(bend=max(-1, min(1, round(3.0 * track.rho / curvature(0.5)))))
            truth.append(TruthStub(layer, stub, j))
    return assemble(number, event_bx(0, number), truth, tracks)


def full_tracklets(config):
    seed = 1005
    generator = EventGenerator(seed)
    fans = {1: 4, 2: 7}                     # event: seed engine
    events = []
    for number in range(4):
        if number in fans:
            k = fans[number]
            events.append(fan_event(generator, number, k, C.seed_bin_edge(k) + 640))
        else:
            events.append(generator.event(number))
    results = run_case(events, config)

    checks = {}
    for number, k in fans.items():
        result = results[number]
        unit = k // 2
        assert result.pairs[k] == (40, 0)
        assert len(result.tracklets[k]) == C.MAX_TRACKLETS
        assert len(result.tracklets[k ^ 1]) == 0
        params = [w for w in result.proj_writes if w[0] == "param" and w[1] == unit]
        assert [w[2] for w in params] == list(range(C.MAX_TRACKLETS))
        assert [w[3] for w in params] == result.tracklets[k]
        checks[f"event {number}"] = {
            "seed_engine": k, "unit": unit, "tracklets": len(result.tracklets[k]),
            "projected": len(params), "store_overflow": result.proj_dropped[unit],
        }
    return events, results, case_info("full_tracklets", seed, events, results, config, {}, checks)


def rebuild(frame, bx=None, valid=None, lane_field=None, slot_mask=None, bad_crc=False, flags=0):
    """Copy of a lane frame with header fields changed and the CRC made good or bad."""
    header = frame.header
    stubs = frame.stubs
    data = bytearray(build_input_frame(
        frame.lane, header.bx if bx is None else bx, stubs,
        valid=header.valid if valid is None else valid,
        slot_mask=header.slot_mask if slot_mask is None else slot_mask,
        lane_field=header.lane if lane_field is None else lane_field))
    data[5:] = frame.data[5:]
    head = bytes(data[:4])
    data[4] = crc8(head + bytes(data[5:]))
    if bad_crc:
        data[4] ^= 0x5A
    return LaneFrame(frame.lane, flags, bytes(data))


def lane_errors(config):
    seed = 1006
    generator = EventGenerator(seed)
    events = generator.events(8)
    faults = {
        1: (1, "bad_crc", dict(bad_crc=True)),
        2: (7, "valid_cleared", dict(valid=0)),
        3: (12, "wrong_lane", dict(lane_field=13)),
        4: (19, "wrong_bx", dict(bx=(events[4].bx + 1) % C.ORBIT_BX)),
        5: (0, "slot_cleared", dict(slot_mask=0b1101)),
        6: (18, "code_violation", dict(flags=1)),
    }
    for number, (lane, _, change) in faults.items():
        frame = events[number].frames[lane]
        assert frame.header.slot_mask == 0xF, f"lane {lane} of event {number} is not full"
        events[number].frames[lane] = rebuild(frame, **change)
    # two faults in one event, on both sides
    events[7].frames[6] = rebuild(events[7].frames[6], bad_crc=True)
    events[7].frames[13] = rebuild(events[7].frames[13], flags=1)
    results = run_case(events, config)

    checks = {}
    for number, (lane, kind, _) in faults.items():
        result = results[number]
        if kind == "slot_cleared":
            assert all(result.usable)
            written = {w[3] for w in result.router_writes}
            assert ((lane << 2) | 1) not in written and ((lane << 2) | 0) in written
        else:
            assert result.usable.count(False) == 1 and not result.usable[lane]
            assert not any((w[3] >> 2) == lane for w in result.router_writes)
        checks[f"event {number}"] = {"lane": lane, "fault": kind,
                                     "lane_errors": result.counters["lane_errors"]}
    assert results[7].counters["lane_errors"] == 2
    checks["event 7"] = {"lane": [6, 13], "fault": ["bad_crc", "code_violation"],
                         "lane_errors": 2}
    return events, results, case_info("lane_errors", seed, events, results, config, {}, checks)


def converging_event(number, config, target_phi=7000, layer=4):
    """Four tracklets from each of five units, all matching one outer stub."""
    target = Stub(0, 0, target_phi, 0)
    region = target_phi >> 11
    truth = [TruthStub(layer, target, -1)]
    for p in range(5):
        for k in (2 * p + 1, 2 * p):
            found = None
            low, high = C.seed_bin_edge(k), C.seed_bin_edge(k + 1)
            for phi1 in range((low + high) // 2, high) if p == 0 else range(low, high):
                rinv = (phi1 - target_phi) * 2048 / (C.R_KR[layer] - C.R_KR[1])
                phi2 = round(phi1 - rinv * 408 / 2048)
                outer = [Stub(0, 0, phi2 + step, 0) for step in range(-1, 3)]
                tracklets = []
                for stub in outer:
                    if not low - C.SEED_OUTER_MARGIN <= stub.phi < high + C.SEED_OUTER_MARGIN:
                        break
                    rinv_int, phi0, tanl, z0, accepted = seed_pair(Stub(0, 0, phi1, 0), stub, config)
                    tracklets.append((accepted, Tracklet(rinv_int, phi0, tanl, z0, 0, 0)))
                if len(tracklets) < 4 or not all(ok for ok, _ in tracklets):
                    continue
                window = config.window[layer][window_address(0, 0)] & 0xFF
                projected = [project(t, layer) for _, t in tracklets]
                if all(item is not None and item[0] == region and
                       abs(residual(item[1], region, target)[0]) <= window for item in projected):
                    found = (phi1, outer)
                    break
            if found:
                truth.append(TruthStub(1, Stub(0, 0, found[0], 0), -1))
                truth.extend(TruthStub(2, stub, -1) for stub in found[1])
                break
        else:
            raise AssertionError(f"unit {p} cannot reach the target stub")
    return assemble(number, event_bx(0, number), truth, [])


def rank_limits(config):
    seed = 1007
    generator = EventGenerator(seed)
    crowded = EventGenerator(seed + 1, tracks_per_event=24, pileup_mean=0.0, min_separation=0.012)
    events = [generator.event(0), crowded.event(1), converging_event(2, config), generator.event(3)]
    results = run_case(events, config)

    crowd = results[1]
    assert crowd.counters["rank_dropped"] > 0
    assert crowd.counters["list_dropped"] > 0
    assert crowd.counters["candidates_dropped"] > 0
    converge = results[2]
    engine = C.match_engine_id(4, 3)
    assert converge.counters["results_dropped"] > 0
    assert len(converge.results[engine]) == C.RESULT_SLOTS
    checks = {
        "event 1": {key: crowd.counters[key] for key in
                    ("rank_dropped", "list_dropped", "duplicates_removed", "candidates_dropped")},
        "event 2": {"engine": engine, "projections": len(converge.proj_stores[engine]),
                    "units": sorted({p for p, _, _ in converge.proj_stores[engine]}),
                    "results_dropped": converge.counters["results_dropped"]},
    }
    return events, results, case_info("rank_limits", seed, events, results, config, {}, checks)


# LANE LOSS

# Input lanes missing from a variant of the expected output frames
DROPPED_LANES = {
    "lane0": (0,),
    "lane12": (12,),
    "lane23": (23,),
    "left": tuple(range(12)),
    "right": tuple(range(12, 24)),
}
VARIANTS = {
    "nominal": ("left", "right"),
    "lane_loss": tuple(DROPPED_LANES),
}


def without_lanes(config, lanes):
    enable = config.lane_enable
    for lane in lanes:
        enable &= ~(1 << lane)
    registers = dict(config.registers, LANE_EN_LO=enable & 0xFFFF, LANE_EN_HI=enable >> 16)
    return Config(registers=registers, invdr=config.invdr, bend=config.bend,
                  bend_set1=config.bend_set1, window=config.window)


def write_variants(directory, name, events, config):
    for variant in VARIANTS.get(name, ()):
        results = run_case(events, without_lanes(config, DROPPED_LANES[variant]))
        write_frames_out(directory, results, f"frames_out_without_{variant}.txt")


def header_fields(data):
    """Output header bits 26:8, everything but BX, orbit and CRC."""
    return (int.from_bytes(data[:5], "big") >> 8) & ((1 << 19) - 1)


def assert_bx_free(events, results, config, shifts=(16, 1236)):
    """A testbench replays a case at other BX values, so the output must depend on the BX only
    through the BX and orbit fields of the header."""
    for event, result in zip(events, results):
        for shift in shifts:
            bx = (event.bx + shift) % C.ORBIT_BX
            frames = [rebuild(frame, bx=(frame.header.bx + shift) % C.ORBIT_BX, flags=frame.flags)
                      for frame in event.frames]
            moved = run_event(result.number, bx, frames, config)
            for original, data in zip(result.out_frames, moved.out_frames):
                header = OutputHeader.unpack(int.from_bytes(data[:5], "big"))
                assert header.bx == bx and header.orbit == int(bx < C.BX_PER_EVENT)
                assert header_fields(data) == header_fields(original)
                assert data[5:] == original[5:]


def edge_event(generator, number, config, attempts=1000):
    """An event whose lanes 0, 12 and 23 each carry a stub of a found track. One track sits at
    the low edge of the slice in layers 1 and 3, another at the high edge in layer 4, and
    layer 4 is filled with pileup below it up to 22 stubs."""
    rng = generator.rng
    for _ in range(attempts):
        low = track_within(rng, {1: seed_bin(0), 3: region_range(0)}, 0.3)
        high = track_within(rng, {1: seed_bin(11), 4: region_range(7)}, 0.3)
        tracks = [low, high] + generator.tracks()
        truth = []
        for ident, track in enumerate(tracks):
            for layer in C.LAYERS:
                stub = track_stub(track, layer, rng)
                if stub is not None:
                    truth.append(TruthStub(layer, stub, ident))
        ceiling = [t.stub.phi for t in truth if t.track == 1 and t.layer == 4]
        if not ceiling:
            continue
        for layer in (1, 2, 3):
            for _ in range(int(rng.poisson(generator.pileup_mean))):
                truth.append(TruthStub(layer, pileup_stub(layer, rng), -1))
        while sum(t.layer == 4 for t in truth) < 22:
            stub = pileup_stub(4, rng)
            if stub.phi < ceiling[0]:
                truth.append(TruthStub(4, stub, -1))

        event = assemble(number, event_bx(0, number), truth, tracks)
        index = event.track_index
        if (index[0].get(1, -1) >> 2, index[0].get(3, -1) >> 2, index[1].get(4, -1) >> 2) != \
                (0, 12, 23):
            continue
        full = run_event(number, event.bx, event.frames, config).out_frames
        if all(run_event(number, event.bx, event.frames,
                         without_lanes(config, DROPPED_LANES[variant])).out_frames != full
               for variant in ("lane0", "lane12", "lane23")):
            return event
    raise RuntimeError(f"no event {number} with lanes 0, 12 and 23 in found tracks")


def lane_loss(config):
    seed = 1008
    generator = EventGenerator(seed, tracks_per_event=2, pileup_mean=6.0)
    events = [edge_event(generator, number, config) for number in range(12)]
    results = run_case(events, config)
    assert_bx_free(events, results, config)

    checks = {}
    for variant, lanes in DROPPED_LANES.items():
        reduced = run_case(events, without_lanes(config, lanes))
        changed = [r.number for r, f in zip(reduced, results) if r.out_frames != f.out_frames]
        checks[f"without {variant}"] = {
            "events_changed": len(changed),
            "candidates": sum(len(r.candidates) for r in reduced),
        }
    checks["full"] = {"candidates": sum(len(r.candidates) for r in results)}
    return events, results, case_info("lane_loss", seed, events, results, config,
                                      {"tracks_per_event": 4, "pileup_mean": 6.0,
                                       "layer4_stubs": 22}, checks)


# TABLE LOADS OVER SPI

TABLE_KINDS = {1: "bend", 2: "invdr", 3: "window_l3", 4: "window_l4"}


def config_with(config, tables):
    return Config(registers=dict(config.registers), invdr=tables["invdr"],
                  bend=tables["bend"][:64], bend_set1=tables["bend"][64:],
                  window={3: tables["window_l3"], 4: tables["window_l4"]})


def table_contents(config):
    return {"bend": list(config.bend) + list(config.bend_set1), "invdr": list(config.invdr),
            "window_l3": list(config.window[3]), "window_l4": list(config.window[4])}


def set1_word(name, address):
    """Words that only window set 1 reads: bend words 64 to 127 and window words 8 to 15."""
    if name == "bend":
        return address >= 64
    return name.startswith("window") and bool(address & 8)


def last_set0_word(name, tables):
    return 63 if name == "bend" else len(tables[name]) - 1


def changed_word(name, address, value):
    """A different value for a table word that the model reads in a way that shows."""
    if name == "bend":
        return value ^ 1
    if name == "invdr":
        return (value + 37) & 0xFFF
    phi_width, z_width = value & 0xFF, value >> 8
    if address & 8:
        return value ^ 0x5A5
    return window_entry(phi_width // 3, max(1, z_width // 2))


def used_words(results, events, config):
    """Table words read by the engines for pairs and stubs of the case, per table."""
    used = {name: Counter() for name in TABLE_FILES}
    for result in results:
        for k in range(C.N_SEED):
            inner, outer = result.seed_inner[k], result.seed_outer[k]
            for pair in range(min(len(inner) * len(outer), C.MAX_PAIRS)):
                stub1 = inner[pair // len(outer)][1]
                stub2 = outer[pair % len(outer)][1]
                used["invdr"][(stub2.roff - stub1.roff) & 0xFF] += 1
                used["bend"][((stub1.bend & 7) << 3) | (stub2.bend & 7)] += 1
        for engine in range(C.N_MATCH):
            layer = 3 + engine // 8
            for _, stub in result.match_stubs[engine]:
                used[f"window_l{layer}"][window_address(config.window_set, stub.bend)] += 1
    return used


def frames_of(results):
    return [frame for result in results for frame in result.out_frames]


def shifted_event(generator, number, droff):
    """Generated tracks whose layer 2 stubs sit droff r units from their layer 1 stubs."""
    tracks = generator.tracks()
    truth = []
    for ident, track in enumerate(tracks):
        stubs = {layer: track_stub(track, layer, generator.rng) for layer in C.LAYERS}
        if stubs[1] is not None and stubs[2] is not None:
            roff = stubs[1].roff + droff
            radius = (C.R_KR[2] + roff) * C.KR_CM
            stubs[2] = stubs[2]._replace(roff=roff, phi=round(track.phi_at(radius) / C.KPHI),
                                         z=digitize_z(2, track.z_at(radius), generator.rng))
        truth.extend(TruthStub(layer, stub, ident) for layer, stub in stubs.items()
                     if stub is not None)
    return assemble(number, event_bx(0, number), truth, tracks)


def table_load(config):
    """Tables that differ from the defaults in the first, the last and one drawn word each.

    In the bend table these three words lie in the set 0 half, and two more words of the set 1
    half differ as well. These are the words that the short load writes, so the expected frames
    hold for both the short and the full load. A missed write of every word but the set 1 words
    (the last window words and the two bend words, which the case does not select) changes the
    frames.
    """
    seed = 1008
    generator = EventGenerator(seed, tracks_per_event=4, pileup_mean=12.0, first_bx=0)
    # The generated radii never give a radius difference of 0 or -1, which the first and the
    # last inverse radius words serve, so two events place their layer 2 stubs to do so.
    events = [generator.event(0), generator.event(1), shifted_event(generator, 2, 0),
              shifted_event(generator, 3, -1)]
    events += [generator.event(number) for number in range(4, 48)]
    default_results = run_case(events, config)
    used = used_words(default_results, events, config)

    # First and last words, then a drawn word that the case reads in a way that shows
    tables = table_contents(config)
    written = {}
    for name in TABLE_FILES:
        last = last_set0_word(name, tables)
        written[name] = [0, last]
        for address in written[name]:
            tables[name][address] = changed_word(name, address, tables[name][address])
    for name in TABLE_FILES:
        last = last_set0_word(name, tables)
        before = frames_of(run_case(events, config_with(config, tables)))
        candidates = sorted(address for address in used[name] if 0 < address < last)
        for position in generator.rng.permutation(len(candidates)):
            address = candidates[position]
            trial = {key: list(value) for key, value in tables.items()}
            trial[name][address] = changed_word(name, address, trial[name][address])
            if frames_of(run_case(events, config_with(config, trial))) != before:
                tables = trial
                written[name].insert(1, address)
                break
        else:
            raise AssertionError(f"no word of {name} changes the frames")

    # The image reads a bend word that it does not take from SPI as 0, so the two set 1 words are
    # the first and the last of that half that hold 0 by default, and both are written with 1.
    zeros = [address for address in range(64, 128) if tables["bend"][address] == 0]
    for address in (zeros[0], zeros[-1]):
        tables["bend"][address] = 1
        written["bend"].append(address)
    loaded = config_with(config, tables)
    results = run_case(events, loaded)
    expected = frames_of(results)
    assert expected != frames_of(default_results)

    # A missed write of one word must show in the frames, except for window set 1.
    words = []
    for kind, name in TABLE_KINDS.items():
        for address in written[name]:
            reverted = table_contents(loaded)
            reverted[name][address] = table_contents(config)[name][address]
            shows = frames_of(run_case(events, config_with(config, reverted))) != expected
            if set1_word(name, address):
                assert not shows, (name, address)
            else:
                assert shows, (name, address)
            words.append({"table": kind, "name": name, "address": address,
                          "default": table_contents(config)[name][address],
                          "value": tables[name][address], "used_by_case": used[name][address],
                          "missed_write_changes_frames": shows})

    # The drawn inverse radius word is also written in mid-traffic, at about event 32, so the
    # frames must differ from those of its default before event 16 and after event 40.
    late = {"table": 2, "address": written["invdr"][1]}
    without = table_contents(loaded)
    without["invdr"][late["address"]] = config.invdr[late["address"]]
    without_results = run_case(events, config_with(config, without))
    differs = [number for number in range(len(events))
               if without_results[number].out_frames != results[number].out_frames]
    assert min(differs) < 16 and max(differs) >= 40, differs
    late["events_changed"] = differs

    checks = {"written_words": words, "late_write": late,
              "note": "tables.txt lists every word, with its default; the short load writes the "
                      "words that differ, the full load every word"}
    info = case_info("table_load", seed, events, results, loaded,
                     {"tracks_per_event": 4, "pileup_mean": 12.0}, checks)
    return events, results, info, tables, without_results


def write_table_case(directory, config, events, results, info, tables, without_results):
    write_case(directory, events, results, info)
    defaults = table_contents(config)
    with open(os.path.join(directory, "tables.txt"), "w") as handle:
        handle.write(f"# generated by {COMMAND}\n")
        handle.write("# table address value default, in hex\n")
        for kind, name in TABLE_KINDS.items():
            for address, value in enumerate(tables[name]):
                handle.write(f"{kind} {address:02x} {value:03x} {defaults[name][address]:03x}\n")
    late = info["checks"]["late_write"]
    with open(os.path.join(directory, "frames_out_before_late_write.txt"), "w") as handle:
        handle.write(f"# generated by {COMMAND}\n")
        handle.write(f"# expected frames while table {late['table']} word {late['address']:02x} "
                     "still holds its default\n")
        handle.write(f"late {late['table']} {late['address']:02x}\n")
        for result in without_results:
            for lane, data in enumerate(result.out_frames):
                masked = bytearray(data)
                masked[4] = 0
                handle.write(f"{result.number} {lane} {bytes(masked).hex()}\n")


def spy_events(config):
    """Long nominal traffic, so that the spy can be armed twice while the case runs."""
    seed = 1009
    generator = EventGenerator(seed, tracks_per_event=3, pileup_mean=12.0, first_bx=0)
    events = generator.events(64)
    results = run_case(events, config)
    settings = {"tracks_per_event": 3, "pileup_mean": 12.0}
    return events, results, case_info("spy_events", seed, events, results, config, settings)


def overflow_demand(result):
    """Projections beyond the four slots of a built store, per unit and engine."""
    demand = result.stats.get("store_demand", {})
    return {key: count - C.PROJ_SLOTS for key, count in demand.items()
            if count > C.PROJ_SLOTS and key[0] in C.ENGINE_UNITS[key[1]]}


def overflow_event(generator, number, config, extra, attempts=2000):
    """Event whose only truncation is `extra` projections beyond one store of one engine."""
    for _ in range(attempts):
        k = int(generator.rng.integers(0, C.N_SEED))
        m = (sum(seed_bin(k)) // 2) // C.REGION_WIDTH
        ranges = {1: seed_bin(k), 2: seed_bin(k), 3: region_range(m)}
        tracks = [track_within(generator.rng, ranges, 0.3) for _ in range(4 + extra)]
        event = generator.event(number, tracks, pileup_mean=0)
        result = run_event(number, event.bx, event.frames, config)
        over = overflow_demand(result)
        if (list(over.values()) == [extra] and result.counters["projections_dropped"] == extra
                and truncations(result.counters) == extra):
            return event
    raise RuntimeError(f"no event with {extra} projections beyond one store")


def store_overflow(config):
    """A fifth and a fifth and sixth projection from one unit to one match engine."""
    seed = 1010
    generator = EventGenerator(seed, tracks_per_event=2, pileup_mean=4.0, first_bx=0)
    overflow = {1: 1, 3: 2}                 # event: projections beyond the store
    events = [overflow_event(generator, number, config, overflow[number]) if number in overflow
              else generator.event(number) for number in range(5)]
    results = run_case(events, config)

    checks = {}
    for number, result in enumerate(results):
        over = overflow_demand(result)
        if number not in overflow:
            assert truncations(result.counters) == 0, number
            continue
        ((unit, engine), extra), = over.items()
        assert extra == overflow[number] == truncations(result.counters)
        assert truncation_reports(result) == 1, number
        checks[f"event {number}"] = {"unit": unit, "engine": engine, "projections": 4 + extra,
                                     "dropped": extra}
    return events, results, case_info("store_overflow", seed, events, results, config,
                                      {"tracks_per_event": 2, "pileup_mean": 4.0}, checks)


def spread_event(generator, number, config, attempts=200):
    """Event of 24 tracks, one in each 24th of the slice, whose only drops are in the ranker."""
    ranker = ("rank_dropped", "list_dropped", "candidates_dropped")
    for _ in range(attempts):
        tracks = [track_within(generator.rng, {1: (C.PHI_RANGE * i // 24, C.PHI_RANGE * (i + 1) // 24)},
                               0.35) for i in range(24)]
        event = generator.event(number, tracks, pileup_mean=0)
        if any(len(found) != len(C.LAYERS) for found in event.track_index):
            continue
        result = run_event(number, event.bx, event.frames, config)
        if all(result.counters[key] for key in ranker) and truncations(result.counters) == sum(
                result.counters[key] for key in ranker):
            return event
    raise RuntimeError("no spread event that drops in the ranker alone")


def rank_truncation(config):
    """One event whose drops are all in the ranker, among empty events."""
    seed = 1012
    generator = EventGenerator(seed, tracks_per_event=0, pileup_mean=0.0, first_bx=0)
    events = [spread_event(generator, number, config) if number == 2
              else generator.event(number, [], pileup_mean=0) for number in range(11)]
    results = run_case(events, config)
    crowd = results[2]
    for number, result in enumerate(results):
        assert truncation_reports(result) == (number == 2), number
    checks = {"event 2": {key: crowd.counters[key] for key in
                          ("rank_dropped", "list_dropped", "candidates_dropped")}}
    return events, results, case_info("rank_truncation", seed, events, results, config,
                                      {"tracks_per_event": 24, "pileup_mean": 0.0}, checks)


def reference_lanes(config):
    """Lanes 0 and 1 send valid frames without stubs, so their loss or refusal changes no output."""
    seed = 1011
    generator = EventGenerator(seed, tracks_per_event=2, pileup_mean=8.0, first_bx=0)
    events = generator.events(16)
    for event in events:
        for lane in (0, 1):
            event.frames[lane] = rebuild(event.frames[lane], slot_mask=0)
    results = run_case(events, config)
    for event, result in zip(events, results):
        without = run_event(result.number, event.bx, event.frames, without_lanes(config, (0, 1)))
        assert without.out_frames == result.out_frames
    checks = {"empty_lanes": [0, 1]}
    return events, results, case_info("reference_lanes", seed, events, results, config,
                                      {"tracks_per_event": 2, "pileup_mean": 8.0}, checks)


CASES = {
    "nominal": nominal,
    "max_occupancy": max_occupancy,
    "page_overlap": page_overlap,
    "two_writers": two_writers,
    "full_tracklets": full_tracklets,
    "lane_errors": lane_errors,
    "rank_limits": rank_limits,
    "lane_loss": lane_loss,
    "spy_events": spy_events,
    "store_overflow": store_overflow,
    "rank_truncation": rank_truncation,
    "reference_lanes": reference_lanes,
    "window_39": window_39,
    "window_40": window_40,
    "window_41": window_41,
}

# Cases that load their own tables over SPI
TABLE_CASES = {
    "table_load": table_load,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--tables", default=str(REPOSITORY / "rtl" / "tables"))
    parser.add_argument("--case", action="append", help="generate only these cases")
    args = parser.parse_args(argv)

    write_tables(args.tables)
    config = load_config(args.tables)
    for name, builder in CASES.items():
        if args.case and name not in args.case:
            continue
        events, results, info = builder(config)
        write_case(os.path.join(args.out, name), events, results, info)
        write_variants(os.path.join(args.out, name), name, events, config)
        print(f"{name}: {len(events)} events, {info['truncations']} truncated, "
              f"{sum(len(r.candidates) for r in results)} candidates")
    for name, builder in TABLE_CASES.items():
        if args.case and name not in args.case:
            continue
        events, results, info, tables, without_results = builder(config)
        write_table_case(os.path.join(args.out, name), config, events, results, info, tables,
                         without_results)
        print(f"{name}: {len(events)} events, {info['truncations']} truncated, "
              f"{sum(len(r.candidates) for r in results)} candidates, own tables")


if __name__ == "__main__":
    main()
