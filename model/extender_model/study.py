import argparse
import json
import math
import os
import time
from collections import Counter
from multiprocessing import Pool

import numpy as np

from . import constants as C
from .cases import REPOSITORY, load_config
from .generator import EventGenerator
from .model import project, run_event, truncations

PT_BINS = (0.0, 1.6, 2.0, 3.0, 5.0, 10.0, math.inf)
LOSS_ORDER = ("upstream_drop", "seed_margin", "pair_truncation", "seed_cuts", "tracklet_truncation",
              "projection_outside", "store_overflow", "no_store", "match_truncation", "no_match",
              "result_overflow", "rank_truncation", "list_overflow", "duplicate_removal",
              "candidate_limit")

STAGE_TRUNCATIONS = (
    ("router", ("lane_errors", "page_overflow")),
    ("seed", ("pairs_dropped",)),
    ("projection", ("tracklets_dropped", "store_full", "no_store")),
    ("match", ("matches_dropped", "results_dropped")),
    ("ranker", ("rank_dropped", "list_dropped", "candidates_dropped")),
)

DESCRIPTION = "Efficiency, truncation and sizing study on generated events."


def found(candidates, truth):
    for candidate in candidates:
        if candidate.index1 != truth.get(1) or candidate.index2 != truth.get(2):
            continue
        if (candidate.hits & 1 and candidate.index3 == truth.get(3)) or \
           (candidate.hits & 2 and candidate.index4 == truth.get(4)):
            return True
    return False


def diagnose(result, truth):
    """First stage at which a lost track's triplet disappeared."""
    if 1 not in truth or 2 not in truth or (3 not in truth and 4 not in truth):
        return "upstream_drop"
    taken = []
    for k in range(C.N_SEED):
        inner = [index for index, _ in result.seed_inner[k]]
        outer = [index for index, _ in result.seed_outer[k]]
        if truth[1] in inner and truth[2] in outer:
            position = inner.index(truth[1]) * len(outer) + outer.index(truth[2])
            taken.append((k, position < C.MAX_PAIRS))
    if not any(ok for _, ok in taken):
        return "pair_truncation" if taken else "seed_margin"
    seeds = [(k, t) for k in range(C.N_SEED) for t in result.tracklets[k]
             if t.index1 == truth[1] and t.index2 == truth[2]]
    if not seeds:
        return "seed_cuts"
    numbers = [key for key, t in result.params.items()
               if t.index1 == truth[1] and t.index2 == truth[2]]
    if not numbers:
        return "tracklet_truncation"
    stages = []
    for p, t in numbers:
        for layer in (3, 4):
            if layer not in truth:
                continue
            stored = [(engine, slot, word) for engine in range(C.N_MATCH)
                      for unit, slot, word in result.proj_stores[engine]
                      if unit == p and word.number == t and 3 + engine // 8 == layer]
            if not stored:
                projected = project(result.params[(p, t)], layer)
                if projected is None:
                    stages.append("projection_outside")
                elif p in C.ENGINE_UNITS[C.match_engine_id(layer, projected[0])]:
                    stages.append("store_overflow")
                else:
                    stages.append("no_store")
                continue
            engine, slot, word = stored[0]
            position = result.proj_stores[engine].index((p, slot, word))
            s = len(result.match_stubs[engine])
            if s == 0 or position >= C.WINDOW_TICKS // s:
                stages.append("match_truncation" if s else "no_match")
                continue
            matches = [m for m in result.results[engine] if m.unit == p and m.number == t]
            if not matches:
                stages.append("result_overflow" if len(result.results[engine]) >= C.RESULT_SLOTS
                              else "no_match")
                continue
            if matches[0].index != truth[layer]:
                stages.append("no_match")
                continue
            stages.append("ranked")
    if "ranked" not in stages:
        return min(stages, key=LOSS_ORDER.index)
    if result.counters["rank_dropped"]:
        return "rank_truncation"
    if result.counters["list_dropped"]:
        return "list_overflow"
    if result.counters["candidates_dropped"]:
        return "candidate_limit"
    return "duplicate_removal"


def stage_counts(result):
    """Items lost by each stage of one event, with the projection drops split by cause."""
    counts = Counter({item: result.counters[item] for _, items in STAGE_TRUNCATIONS
                      for item in items if item in result.counters})

    # Stub memories are unbounded lists in the model, so words beyond a page are counted here
    for memory in (result.seed_inner, result.seed_outer, result.match_stubs):
        for content in memory:
            counts["page_overflow"] += max(0, len(content) - C.PAGE_WORDS)

    for (p, engine), demand in result.stats.get("store_demand", {}).items():
        if p in C.ENGINE_UNITS[engine]:
            counts["store_full"] += max(0, demand - C.PROJ_SLOTS)
        else:
            counts["no_store"] += demand
    if counts["store_full"] + counts["no_store"] != result.counters["projections_dropped"]:
        raise ValueError(f"event {result.number}: {counts['store_full']} full and "
                         f"{counts['no_store']} unbuilt store drops against "
                         f"{result.counters['projections_dropped']} projections dropped")

    # Every truncation counter of the model must fall under one stage
    staged = sum(counts[item] for item in counts if item not in ("lane_errors", "page_overflow"))
    if staged != truncations(result.counters):
        raise ValueError(f"event {result.number}: {staged} staged truncations against "
                         f"{truncations(result.counters)}")
    return counts


def geometric_reach(rinv_max):
    """Units that can reach each match engine for any accepted rinv."""
    reach = {}
    for engine in range(C.N_MATCH):
        layer, region = 3 + engine // 8, engine % 8
        units = []
        for p in range(C.N_PROJ):
            inner_low, inner_high = C.seed_bin_edge(2 * p), C.seed_bin_edge(2 * p + 2)
            lever = C.R_KR[layer] - (C.R_KR[1] - 16)
            shift = math.ceil(lever * rinv_max / 2048) + 1
            low, high = max(0, inner_low - shift), min(C.PHI_RANGE, inner_high + shift)
            if low < C.REGION_WIDTH * (region + 1) and high > C.REGION_WIDTH * region:
                units.append(p)
        reach[str(engine)] = units
    return reach


def histogram(values):
    counts = Counter(values)
    return {str(key): counts[key] for key in sorted(counts)}


def run_chunk(task):
    seed, first, count, tables, settings, registers = task
    config = load_config(tables)
    config.registers.update(registers)
    generator = EventGenerator(seed, **settings)
    tally = {
        "tracks": 0, "found": 0, "pt_tracks": Counter(), "pt_found": Counter(),
        "losses": Counter(), "counters": Counter(), "events_truncated": Counter(),
        "upstream_dropped": 0, "page_fill": {"si": Counter(), "so": Counter(), "me": Counter()},
        "reach": set(), "reach_per_event": Counter(), "store_demand": Counter(),
        "tracklets_seed": Counter(), "tracklets_unit": Counter(), "result_demand": Counter(),
        "layer_stubs": Counter(), "candidates": Counter(), "list_entries": Counter(),
        "pairs": Counter(), "outer_writes": Counter(),
        "stage_totals": Counter(), "stage_events": Counter(),
    }
    for number in range(first, first + count):
        event = generator.event(number)
        result = run_event(number, event.bx, event.frames, config)
        tally["upstream_dropped"] += event.upstream_dropped
        for layer, value in event.layer_counts.items():
            tally["layer_stubs"][value] += 1
        tally["counters"].update(result.counters)
        for key, value in result.counters.items():
            if value:
                tally["events_truncated"][key] += 1
        stages = stage_counts(result)
        tally["stage_totals"].update(stages)
        tally["stage_events"].update(item for item, value in stages.items() if value)
        for track, truth in zip(event.tracks, event.track_index):
            pt = 1.0 / max(abs(track.qoverpt), 1e-9)
            bin_number = next(b for b in range(len(PT_BINS) - 1) if pt < PT_BINS[b + 1])
            tally["tracks"] += 1
            tally["pt_tracks"][bin_number] += 1
            if found(result.candidates, truth):
                tally["found"] += 1
                tally["pt_found"][bin_number] += 1
            else:
                tally["losses"][diagnose(result, truth)] += 1
        for memory, kind in ((result.seed_inner, "si"), (result.seed_outer, "so"),
                             (result.match_stubs, "me")):
            for content in memory:
                tally["page_fill"][kind][len(content)] += 1
        demand = result.stats["store_demand"]
        per_engine = {}
        for (p, engine), value in demand.items():
            tally["reach"].add((p, engine))
            tally["store_demand"][value] += 1
            per_engine.setdefault(engine, set()).add(p)
        for engine in range(C.N_MATCH):
            tally["reach_per_event"][len(per_engine.get(engine, ()))] += 1
        zero_pairs = C.N_PROJ * C.N_MATCH - len(demand)
        tally["store_demand"][0] += zero_pairs
        for k in range(C.N_SEED):
            tally["tracklets_seed"][len(result.tracklets[k])] += 1
        for p in range(C.N_PROJ):
            tally["tracklets_unit"][len(result.tracklets[2 * p]) + len(result.tracklets[2 * p + 1])] += 1
        for value in result.stats["result_demand"]:
            tally["result_demand"][value] += 1
        tally["candidates"][len(result.candidates)] += 1
        tally["list_entries"][len(result.rank_list) + result.counters["list_dropped"]] += 1
        for taken, dropped in result.pairs:
            tally["pairs"][taken + dropped] += 1
        outer_copies = Counter(index for kind, _, _, index, _ in result.router_writes if kind == "so")
        tally["outer_writes"].update(outer_copies.values())
    return tally


def merge(tallies):
    total = tallies[0]
    for other in tallies[1:]:
        for key, value in other.items():
            if isinstance(value, set):
                total[key] |= value
            elif isinstance(value, dict) and not isinstance(value, Counter):
                for inner, counter in value.items():
                    total[key][inner].update(counter)
            elif isinstance(value, Counter):
                total[key].update(value)
            else:
                total[key] += value
    return total


def binomial(k, n):
    p = k / n if n else 0.0
    return p, math.sqrt(p * (1 - p) / n) if n else 0.0


def summarize(tally, events, seed, settings, registers, seconds):
    efficiency, error = binomial(tally["found"], tally["tracks"])
    pt_rows = []
    for b in range(len(PT_BINS) - 1):
        if not tally["pt_tracks"][b]:
            continue
        value, err = binomial(tally["pt_found"][b], tally["pt_tracks"][b])
        pt_rows.append({"pt_low": PT_BINS[b], "pt_high": PT_BINS[b + 1],
                        "tracks": tally["pt_tracks"][b], "found": tally["pt_found"][b],
                        "efficiency": value, "error": err})
    reach = {engine: sorted(p for p, e in tally["reach"] if e == engine) for engine in range(C.N_MATCH)}
    return {
        "seed": seed, "events": events, "settings": settings, "registers": registers,
        "seconds": round(seconds, 1),
        "tracks": tally["tracks"], "found": tally["found"],
        "efficiency": efficiency, "efficiency_error": error,
        "efficiency_by_pt": pt_rows,
        "losses": dict(tally["losses"].most_common()),
        "truncation_totals": {key: value for key, value in sorted(tally["counters"].items())},
        "events_with": {key: value for key, value in sorted(tally["events_truncated"].items())},
        "truncation_by_stage": {stage: {item: {"total": tally["stage_totals"][item],
                                               "events": tally["stage_events"][item]}
                                        for item in items}
                                for stage, items in STAGE_TRUNCATIONS},
        "upstream_dropped_stubs": tally["upstream_dropped"],
        "stubs_per_layer": histogram(tally["layer_stubs"].elements()),
        "page_fill": {kind: histogram(counter.elements()) for kind, counter in tally["page_fill"].items()},
        "reach": {str(engine): units for engine, units in reach.items()},
        "geometric_reach": geometric_reach(C.rinv_max(registers, registers["CONTROL"] & 1)),
        "units_per_engine_per_event": histogram(tally["reach_per_event"].elements()),
        "projections_per_unit_engine": histogram(tally["store_demand"].elements()),
        "tracklets_per_seed_engine": histogram(tally["tracklets_seed"].elements()),
        "tracklets_per_unit": histogram(tally["tracklets_unit"].elements()),
        "results_per_engine": histogram(tally["result_demand"].elements()),
        "pairs_per_seed_engine": histogram(tally["pairs"].elements()),
        "outer_memories_per_layer2_stub": histogram(tally["outer_writes"].elements()),
        "list_entries_per_event": histogram(tally["list_entries"].elements()),
        "candidates_per_event": histogram(tally["candidates"].elements()),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--events", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tracks", type=int, default=2)
    parser.add_argument("--pileup", type=float, default=12.0)
    parser.add_argument("--qoverpt-max", type=float, default=0.5)
    parser.add_argument("--window-set", type=int, default=0)
    parser.add_argument("--rinv-max", type=int, default=C.DEFAULT_REGISTERS["RINV_MAX"])
    parser.add_argument("--rinv-max-set1", type=int, default=C.RINV_MAX_SET1)
    parser.add_argument("--tables", default=str(REPOSITORY / "rtl" / "tables"))
    parser.add_argument("--json", help="write the summary here")
    args = parser.parse_args(argv)

    settings = {"tracks_per_event": args.tracks, "pileup_mean": args.pileup,
                "qoverpt_max": args.qoverpt_max}
    registers = {"CONTROL": args.window_set, "RINV_MAX": args.rinv_max,
                 "RINV_MAX_SET1": args.rinv_max_set1}
    chunks = 2 * args.jobs
    size = math.ceil(args.events / chunks)
    seeds = np.random.SeedSequence(args.seed).spawn(chunks)
    tasks = []
    for chunk in range(chunks):
        first = chunk * size
        count = min(size, args.events - first)
        if count > 0:
            tasks.append((seeds[chunk], first, count, args.tables, settings, registers))
    start = time.time()
    with Pool(args.jobs) as pool:
        tally = merge(pool.map(run_chunk, tasks))
    summary = summarize(tally, args.events, args.seed, settings, registers, time.time() - start)
    text = json.dumps(summary, indent=1)
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            handle.write(text + "\n")
    print(f"efficiency {summary['efficiency']:.4f} +- {summary['efficiency_error']:.4f} "
          f"({summary['found']}/{summary['tracks']}), {summary['seconds']} s")
    print("losses", summary["losses"])
    print("truncations", summary["truncation_totals"])
    for stage, items in summary["truncation_by_stage"].items():
        print(f"{stage:<11}", ", ".join(f"{item} {value['total']} in {value['events']}"
                                       for item, value in items.items()))


if __name__ == "__main__":
    main()
