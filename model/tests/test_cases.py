import filecmp
import json
from pathlib import Path

import pytest

from extender_model import cases
from extender_model.crc import crc8
from extender_model.formats import InputHeader
from extender_model.model import run_event
from extender_model.vectors import read_frames_in, read_frames_out

REPOSITORY = Path(__file__).resolve().parents[2]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
TABLE_DIRECTORY = REPOSITORY / "rtl" / "tables"
CASE_FILES = ("case.json", "frames_in.txt", "frames_out.txt", "router.vec", "seed.vec",
              "proj.vec", "match.vec", "rank.vec")


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("generated")
    cases.main(["--out", str(root / "cases"), "--tables", str(root / "tables")])
    return root


@pytest.mark.parametrize("name", cases.TABLE_FILES)
def test_tables_up_to_date(regenerated, name):
    assert filecmp.cmp(regenerated / "tables" / f"{name}.hex", TABLE_DIRECTORY / f"{name}.hex",
                       shallow=False)


@pytest.mark.parametrize("name", list(cases.CASES))
def test_cases_up_to_date(regenerated, name):
    for file_name in CASE_FILES:
        committed = CASE_DIRECTORY / name / file_name
        assert committed.exists(), f"{committed} is missing"
        assert filecmp.cmp(regenerated / "cases" / name / file_name, committed, shallow=False), \
            f"{name}/{file_name} differs from the generator"
        assert committed.stat().st_size < 1 << 20


@pytest.mark.parametrize("name", list(cases.CASES))
def test_frames_reproduce(name):
    directory = CASE_DIRECTORY / name
    config = cases.load_config(TABLE_DIRECTORY)
    inputs = read_frames_in(directory)
    outputs = read_frames_out(directory)
    info = json.loads((directory / "case.json").read_text())
    assert len(inputs) == len(outputs) == info["events"]
    first = InputHeader.unpack(int.from_bytes(inputs[0][0].data[:5], "big"))
    assert first.bx == 0 and first.orbit == 1
    for number, (frames, expected) in enumerate(zip(inputs, outputs)):
        result = run_event(number, info["per_event"][number]["bx"], frames, config)
        assert [lane for lane, _ in expected] == list(range(8))
        for (lane, data), produced in zip(expected, result.out_frames):
            assert produced[:4] == data[:4] and produced[5:] == data[5:]
            assert data[4] == 0
            assert crc8(produced[:4] + produced[5:]) == produced[4]


def test_invalid_event_frames():
    directory = CASE_DIRECTORY / "nominal"
    config = cases.load_config(TABLE_DIRECTORY)
    frames = read_frames_in(directory)[1]
    result = run_event(1, 20, frames, config, valid=False)
    assert result.candidates
    for lane, data in enumerate(result.out_frames):
        header = int.from_bytes(data[:5], "big")
        assert header >> 28 == 20 and (header >> 27) & 1 == 0
        assert (header >> 26) & 1 == 0 and (header >> 22) & 0xF == 0
        assert (header >> 9) & 7 == lane
        assert data[5:] == bytes(18)
        assert crc8(data[:4] + data[5:]) == data[4]


@pytest.mark.parametrize("name,variant", [(name, variant) for name, variants in
                                          cases.VARIANTS.items() for variant in variants])
def test_variants_up_to_date(regenerated, name, variant):
    file_name = f"frames_out_without_{variant}.txt"
    committed = CASE_DIRECTORY / name / file_name
    assert committed.exists(), f"{committed} is missing"
    assert filecmp.cmp(regenerated / "cases" / name / file_name, committed, shallow=False)
