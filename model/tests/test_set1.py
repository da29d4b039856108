import filecmp
import json
import os
from pathlib import Path

import pytest

from extender_model import constants as C
from extender_model import set1_cases
from extender_model.cases import load_config
from extender_model.formats import Stub
from extender_model.generator import STAGGER_KR, TruthStub
from extender_model.model import (Config, EventResult, LaneFrame, build_input_frame, route, run_event,
                                  seed_pair)
from extender_model.tables import check_window_table, default_invdr, window_address, write_hex
from extender_model.vectors import read_frames_in, read_frames_out

REPOSITORY = Path(__file__).resolve().parents[2]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
TABLE_DIRECTORY = REPOSITORY / "rtl" / "tables"
CASE_FILES = ("case.json", "frames_in.txt", "frames_out.txt", "router.vec", "seed.vec",
              "proj.vec", "match.vec", "rank.vec", "window_set.txt")


def memories(phi, margin):
    return [k for k in range(C.N_SEED)
            if C.seed_bin_edge(k) - margin <= phi < C.seed_bin_edge(k + 1) + margin]


def routed_outer(phi, window_set):
    """Outer memories that the router writes a single layer 2 stub into."""
    frames = [LaneFrame(lane, 0, build_input_frame(lane, 0, [])) for lane in range(C.N_LANES_IN)]
    frames[6] = LaneFrame(6, 0, build_input_frame(6, 0, [Stub(0, 0, phi, 0)]))
    result = EventResult(0, 0, True, window_set)
    route(frames, 0, Config(), result)
    return [ident for kind, ident, _, _, _ in result.router_writes if kind == "so"]


# ROUTER MARGIN

def test_margin_reaches_the_cut_at_the_largest_stagger():
    invdr = default_invdr()
    reach = {}
    for roff1 in (-STAGGER_KR[1], STAGGER_KR[1]):
        for roff2 in (-STAGGER_KR[2], STAGGER_KR[2]):
            droff = roff2 - roff1
            passing = [dphi for dphi in range(-4000, 4000)
                       if abs((dphi * invdr[droff & 0xFF]) >> 9) <= C.RINV_MAX_SET1]
            reach[droff] = max(max(passing), -min(passing))
    assert max(reach.values()) == reach[35] == C.SEED_OUTER_MARGIN_SET1 == 1771


def test_set1_writes_at_most_four_memories():
    counts = [len(memories(phi, C.SEED_OUTER_MARGIN_SET1)) for phi in range(C.PHI_RANGE)]
    assert max(counts) == 4
    assert max(len(memories(phi, C.SEED_OUTER_MARGIN)) for phi in range(C.PHI_RANGE)) == 3
    assert max(len(memories(phi, 2049)) for phi in range(C.PHI_RANGE)) == 4
    assert max(len(memories(phi, 2050)) for phi in range(C.PHI_RANGE)) == 5


@pytest.mark.parametrize("phi", [0, 5464, 7790, 7791, 12698, 12699, C.PHI_RANGE - 1])
def test_router_follows_the_margin_of_the_event(phi):
    assert routed_outer(phi, 1) == memories(phi, 1771)
    assert routed_outer(phi, 0) == memories(phi, 1366)


# SEED CUTS

def test_rinv_cut_follows_the_set():
    config = Config()
    inner, outer = Stub(0, 0, 7430, 0), Stub(0, 0, 7430 - 1500, 0)
    assert seed_pair(inner, outer, config, 0)[0] == 7529
    assert not seed_pair(inner, outer, config, 0)[4]
    assert seed_pair(inner, outer, config, 1)[4]
    config.registers["RINV_MAX_SET1"] = 7528
    assert not seed_pair(inner, outer, config, 1)[4]


def test_bend_table_follows_the_set():
    config = Config()
    inner, outer = Stub(0, 0, 5000, 2), Stub(0, 0, 4900, 2)
    address = (2 << 3) | 2
    config.bend_set1[address] = 0
    assert seed_pair(inner, outer, config, 0)[4]
    assert not seed_pair(inner, outer, config, 1)[4]


# MATCH ENGINE COVERAGE

def test_set1_window_and_radius_correction_stay_in_the_memory():
    config = load_config(TABLE_DIRECTORY)
    widest = max(config.window[layer][window_address(1, bend)] & 0xFF
                 for layer in (3, 4) for bend in range(-4, 4))
    correction = max(abs((roff * slope) >> 3) for layer in (3, 4)
                     for roff in (-STAGGER_KR[layer], STAGGER_KR[layer])
                     for slope in range(-32, 32))
    assert (widest, correction) == (104, 104)
    assert widest + correction < C.REGION_MARGIN


def window_limit_event(config, stub_phi):
    """A projection at phi 8191 in layer 4 with rinv slope -32 and one stub of bend 3 with roff 26,
    which gives a radius correction of -104."""
    inner, outer = set1_cases.edge_pair(8191, config)
    stub = Stub(26, 0, stub_phi, 3)
    truth = [TruthStub(1, inner, -1), TruthStub(2, outer, -1), TruthStub(4, stub, -1)]
    return set1_cases.directed(1, truth), stub


@pytest.mark.parametrize("width, stub_phi, matched", [(153, 8448, False), (152, 8447, True)])
def test_window_above_the_limit_loses_a_stub(width, stub_phi, matched):
    config = load_config(TABLE_DIRECTORY)
    window = list(config.window[4])
    address = window_address(1, 3)
    window[address] = (window[address] & 0xF00) | width
    config = Config(registers=dict(config.registers), invdr=config.invdr, bend=config.bend,
                    window={3: config.window[3], 4: window})
    event, stub = window_limit_event(config, stub_phi)
    result = run_event(1, event.bx, event.frames, config, window_set=1)
    index = set1_cases.index_of(event, 4, stub)
    found = any(c.index4 == index and c.hits & 2 for c in result.candidates)
    in_memory = any(i == index for i, _ in result.match_stubs[C.match_engine_id(4, 3)])
    assert (found, in_memory) == (matched, matched)
    if width > C.WINDOW_PHI_MAX[4]:
        with pytest.raises(ValueError):
            check_window_table(4, window)
    else:
        check_window_table(4, window)


def test_load_refuses_a_window_above_the_limit(tmp_path):
    for name in ("bend", "invdr", "window_l3", "window_l4"):
        (tmp_path / f"{name}.hex").write_text((TABLE_DIRECTORY / f"{name}.hex").read_text())
    config = load_config(tmp_path)
    window = list(config.window[3])
    window[window_address(1, 0)] = (window[window_address(1, 0)] & 0xF00) | 169
    write_hex(tmp_path / "window_l3.hex", window, "test")
    with pytest.raises(ValueError):
        load_config(tmp_path)


# EVENT SET

def test_event_set_overrides_the_register():
    case = CASE_DIRECTORY / "set1_window_edge"
    config = load_config(TABLE_DIRECTORY)
    frames = read_frames_in(case)[1]
    with_register = Config(registers=dict(config.registers, CONTROL=1), invdr=config.invdr,
                           bend=config.bend, window=config.window)
    by_event = run_event(1, 20, frames, config, window_set=1)
    assert by_event.window_set == 1
    assert by_event.out_frames == run_event(1, 20, frames, with_register).out_frames
    assert by_event.out_frames != run_event(1, 20, frames, config).out_frames


def test_schedule_applies_a_write_from_its_event():
    assert set1_cases.schedule(6, ((2, 1), (4, 0))) == [0, 0, 1, 1, 0, 0]


# CASES

@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("set1")
    set1_cases.main(["--out", str(root), "--tables", str(TABLE_DIRECTORY)])
    return root


@pytest.mark.parametrize("name", list(set1_cases.BUILDERS))
def test_set1_cases_up_to_date(regenerated, name):
    files = CASE_FILES + (("tables.txt",) if name == "set1_change" else ())
    for file_name in files:
        committed = CASE_DIRECTORY / name / file_name
        assert committed.exists(), f"{committed} is missing"
        assert filecmp.cmp(regenerated / name / file_name, committed, shallow=False), \
            f"{name}/{file_name} differs from the generator"
    assert sorted(os.listdir(CASE_DIRECTORY / name)) == sorted(files)


def read_window_sets(directory):
    sets = []
    for line in (directory / "window_set.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            number, window_set = map(int, line.split())
            assert number == len(sets)
            sets.append(window_set)
    return sets


def loaded_config(directory):
    config = load_config(TABLE_DIRECTORY)
    tables = directory / "tables.txt"
    if tables.exists():
        for line in tables.read_text().splitlines():
            if line.startswith("#"):
                continue
            kind, address, value, _ = (int(token, 16) for token in line.split())
            assert kind == 1 and address >= 64
            config.bend_set1[address - 64] = value
    return config


@pytest.mark.parametrize("name", list(set1_cases.BUILDERS))
def test_set1_frames_reproduce(name):
    directory = CASE_DIRECTORY / name
    info = json.loads((directory / "case.json").read_text())
    config = loaded_config(directory)
    sets = read_window_sets(directory)
    outputs = read_frames_out(directory)
    assert len(sets) == len(outputs) == info["events"]
    assert [item["window_set"] for item in info["per_event"]] == sets
    for number, (frames, expected) in enumerate(zip(read_frames_in(directory), outputs)):
        result = run_event(number, info["per_event"][number]["bx"], frames, config,
                           window_set=sets[number])
        for (lane, data), produced in zip(expected, result.out_frames):
            assert produced[:4] == data[:4] and produced[5:] == data[5:]


def test_change_case_shows_a_late_or_early_switch():
    directory = CASE_DIRECTORY / "set1_change"
    info = json.loads((directory / "case.json").read_text())
    config = loaded_config(directory)
    sets = read_window_sets(directory)
    inputs = read_frames_in(directory)
    expected = read_frames_out(directory)
    for event, _ in set1_cases.CHANGES:
        for wrong in (event - 1, event):
            number = wrong
            result = run_event(number, info["per_event"][number]["bx"], inputs[number], config,
                               window_set=1 - sets[number])
            produced = [(lane, data[:4] + b"\0" + data[5:]) for lane, data in enumerate(result.out_frames)]
            assert produced != expected[number]
