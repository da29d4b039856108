import numpy as np
import pytest

from extender_model import constants as C
from extender_model.cases import REPOSITORY, load_config, overflow_demand, overflow_event
from extender_model.generator import EventGenerator
from extender_model.model import run_event, truncations
from extender_model.study import (STAGE_TRUNCATIONS, diagnose, found, geometric_reach, merge,
                                  run_chunk, stage_counts, summarize)

TABLES = str(REPOSITORY / "rtl" / "tables")


def test_small_study():
    settings = {"tracks_per_event": 2, "pileup_mean": 12.0}
    registers = {"CONTROL": 0, "RINV_MAX": C.DEFAULT_REGISTERS["RINV_MAX"]}
    seeds = np.random.SeedSequence(3).spawn(2)
    tally = merge([run_chunk((seeds[0], 0, 100, TABLES, settings, registers)),
                   run_chunk((seeds[1], 100, 100, TABLES, settings, registers))])
    summary = summarize(tally, 200, 3, settings, registers, 0.0)
    assert summary["tracks"] == 400
    assert summary["efficiency"] >= 0.95
    assert sum(summary["losses"].values()) == 400 - summary["found"]
    for engine, units in summary["reach"].items():
        assert set(units) <= set(summary["geometric_reach"][engine])

    # every stage item listed, zeros included
    stages = summary["truncation_by_stage"]
    assert [(stage, tuple(items)) for stage, items in stages.items()] == list(STAGE_TRUNCATIONS)
    assert stages["match"]["results_dropped"] == {"total": 0, "events": 0}
    assert stages["ranker"]["list_dropped"] == {"total": 0, "events": 0}
    totals = summary["truncation_totals"]
    for items in stages.values():
        for item, value in items.items():
            assert value["events"] <= value["total"]
            if item in totals:
                assert value["total"] == totals[item]
    projection = stages["projection"]
    assert projection["store_full"]["total"] + projection["no_store"]["total"] == \
        totals["projections_dropped"]


# EVENT WITH ONE FULL STORE

@pytest.fixture(scope="module")
def overflow():
    config = load_config(TABLES)
    generator = EventGenerator(1010, tracks_per_event=2, pileup_mean=4.0, first_bx=0)
    event = overflow_event(generator, 1, config, 2)
    return config, event


def test_full_store_counted(overflow):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    counts = stage_counts(result)
    assert counts["store_full"] == 2
    assert counts["no_store"] == 0
    assert counts["page_overflow"] == 0


def test_unbuilt_store_counted(overflow, monkeypatch):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    (unit, engine), _ = next(iter(overflow_demand(result).items()))
    demand = result.stats["store_demand"][(unit, engine)]

    # same event with that unit's store taken out of the engine
    units = list(C.ENGINE_UNITS)
    units[engine] = tuple(p for p in units[engine] if p != unit)
    monkeypatch.setattr(C, "ENGINE_UNITS", tuple(units))
    result = run_event(1, event.bx, event.frames, config)
    counts = stage_counts(result)
    assert counts["no_store"] == demand
    assert counts["store_full"] == 0


def test_lost_track_blamed_on_unbuilt_store(overflow, monkeypatch):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    (unit, _), _ = next(iter(overflow_demand(result).items()))
    assert all(found(result.candidates, truth) for truth in event.track_index)

    # the unit left with no store in any engine
    monkeypatch.setattr(C, "ENGINE_UNITS", tuple(tuple(p for p in units if p != unit)
                                                 for units in C.ENGINE_UNITS))
    result = run_event(1, event.bx, event.frames, config)
    assert [diagnose(result, truth) for truth in event.track_index] == \
        ["no_store"] * len(event.track_index)


def test_page_overflow_counted(overflow):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    filler = (0, None)
    result.seed_outer[3] += [filler] * (C.PAGE_WORDS + 2 - len(result.seed_outer[3]))
    result.match_stubs[5] = [filler] * (C.PAGE_WORDS + 1)
    assert stage_counts(result)["page_overflow"] == 3


def test_every_truncation_counter_has_a_stage(overflow):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    for item in ("pairs_dropped", "tracklets_dropped", "matches_dropped", "results_dropped",
                 "rank_dropped", "list_dropped", "candidates_dropped"):
        result.counters[item] += 1
    counts = stage_counts(result)
    assert sum(counts.values()) - counts["lane_errors"] - counts["page_overflow"] == \
        truncations(result.counters)


def test_stage_counts_refuse_a_count_they_cannot_place(overflow):
    config, event = overflow
    result = run_event(1, event.bx, event.frames, config)
    result.counters["projections_dropped"] += 1
    with pytest.raises(ValueError, match="projections dropped"):
        stage_counts(result)


def test_geometric_reach_grows_with_rinv():
    narrow, wide = geometric_reach(6340), geometric_reach(8191)
    assert narrow["0"] == [0, 1] and narrow["11"] == [0, 1, 2, 3, 4]
    for engine in narrow:
        assert set(narrow[engine]) <= set(wide[engine])
