import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402


def test_reported_stops_become_model_stops(tmp_path):
    timing = tmp_path / "timing.txt"
    timing.write_text("P 100 1.5 3\nH 149997 637 601\nH 260033 761 616\n")
    assert compare.bench_stops(str(timing)) == [
        {"at": 149998, "length_samples": 36, "held_samples": 601},
        {"at": 260034, "length_samples": 145, "held_samples": 616},
    ]


@pytest.mark.parametrize("line", ["H 149997 637\n", "H 149997 637 x\n", "H 100 5 6\n"])
def test_unreadable_report_fails(tmp_path, line):
    timing = tmp_path / "timing.txt"
    timing.write_text(line)
    with pytest.raises(compare.CheckError):
        compare.bench_stops(str(timing))


def test_case_stops_are_replaced_and_program_stops_dropped(tmp_path):
    case = tmp_path / "case.json"
    case.write_text(json.dumps({"name": "c", "clock_stops": [{"at": 300000, "length_samples": 2400}]}))
    program = tmp_path / "program.txt"
    program.write_text("# STOP 300000 2400\nW 0 1000 5\n")
    spec = {"case": str(case), "program": str(program)}
    stops = [{"at": 299998, "length_samples": 2401, "held_samples": 580}]
    compare.with_stops(spec, stops, str(tmp_path), "base")
    assert json.loads(pathlib.Path(spec["case"]).read_text())["clock_stops"] == stops
    assert pathlib.Path(spec["program"]).read_text() == "W 0 1000 5\n"


def test_case_with_other_stops_fails(tmp_path):
    case = tmp_path / "case.json"
    case.write_text(json.dumps({"name": "c", "clock_stops": [{"at": 1, "length_samples": 2}] * 2}))
    with pytest.raises(compare.CheckError):
        compare.with_stops({"case": str(case)}, [{"at": 1, "length_samples": 2, "held_samples": 0}],
                           str(tmp_path), "base")


def test_limit_counts_the_skipped_samples():
    plan = {"samples": 112000, "guard": 64}
    stops = [{"at": 1998, "length_samples": 60000, "held_samples": 556},
             {"at": 85041, "length_samples": 840, "held_samples": 553}]
    assert compare.count_limit(plan, stops) == 112000 + 60840 - 64
    assert compare.count_limit(plan, []) == 112000 - 64
