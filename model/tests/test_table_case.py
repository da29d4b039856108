import filecmp
import json
from pathlib import Path

import pytest

from extender_model import cases
from extender_model.model import Config, run_event
from extender_model.vectors import read_frames_in, read_frames_out

REPOSITORY = Path(__file__).resolve().parents[2]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
TABLE_DIRECTORY = REPOSITORY / "rtl" / "tables"
TABLE_CASE_FILES = ("case.json", "frames_in.txt", "frames_out.txt", "tables.txt",
                    "frames_out_before_late_write.txt")


def read_tables(directory):
    tables = {name: {} for name in cases.TABLE_KINDS.values()}
    defaults = {name: {} for name in cases.TABLE_KINDS.values()}
    for line in (directory / "tables.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        kind, address, value, default = line.split()
        name = cases.TABLE_KINDS[int(kind)]
        tables[name][int(address, 16)] = int(value, 16)
        defaults[name][int(address, 16)] = int(default, 16)
    def as_lists(words):
        return {name: [values[a] for a in range(len(values))] for name, values in words.items()}
    return as_lists(tables), as_lists(defaults)


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("generated")
    cases.main(["--out", str(root / "cases"), "--tables", str(root / "tables"),
                "--case", "table_load"])
    return root


@pytest.mark.parametrize("name", list(cases.TABLE_CASES))
def test_table_case_up_to_date(regenerated, name):
    for file_name in TABLE_CASE_FILES:
        committed = CASE_DIRECTORY / name / file_name
        assert committed.exists(), f"{committed} is missing"
        assert filecmp.cmp(regenerated / "cases" / name / file_name, committed, shallow=False), \
            f"{name}/{file_name} differs from the generator"


@pytest.mark.parametrize("name", list(cases.TABLE_CASES))
def test_table_case_tables(name):
    directory = CASE_DIRECTORY / name
    tables, defaults = read_tables(directory)
    config = cases.load_config(TABLE_DIRECTORY)
    assert defaults == cases.table_contents(config)

    # Exactly the first, the last and one drawn word of every table differ from the defaults,
    # in the set 0 half of the bend table, and every bend word is listed.
    assert len(tables["bend"]) == 128
    for table in cases.TABLE_FILES:
        last = cases.last_set0_word(table, tables)
        changed = [a for a in range(last + 1) if tables[table][a] != defaults[table][a]]
        assert len(changed) == 3 and changed[0] == 0 and changed[-1] == last

    # Two words of the set 1 half, which the image reads as 0 when it refuses them, are set to 1.
    changed = [a for a in range(64, 128) if tables["bend"][a] != defaults["bend"][a]]
    assert len(changed) == 2 and all(tables["bend"][a] == 1 for a in changed)


@pytest.mark.parametrize("name", list(cases.TABLE_CASES))
def test_table_case_frames_reproduce(name):
    directory = CASE_DIRECTORY / name
    tables, _ = read_tables(directory)
    config = Config(invdr=tables["invdr"], bend=tables["bend"][:64], bend_set1=tables["bend"][64:],
                    window={3: tables["window_l3"], 4: tables["window_l4"]})
    default_config = cases.load_config(TABLE_DIRECTORY)
    info = json.loads((directory / "case.json").read_text())
    inputs = read_frames_in(directory)
    outputs = read_frames_out(directory)
    differs = 0
    for number, (frames, expected) in enumerate(zip(inputs, outputs)):
        bx = info["per_event"][number]["bx"]
        result = run_event(number, bx, frames, config)
        for (lane, data), produced in zip(expected, result.out_frames):
            assert produced[:4] == data[:4] and produced[5:] == data[5:]
        default = run_event(number, bx, frames, default_config)
        differs += default.out_frames != result.out_frames
    assert differs > 0
