import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import clockstop_check  # noqa: E402

PERIOD = 3698
# V just after the TIC at 110,940 and R 3 samples before the TIC at 114,638
GAPS = [(1997, 62554), (110948, 114635)]
WINDOW = {"stops": [1], "stop_after_tic": [0, 8], "tic_after_release": [0, 40]}


def window(gaps, settings=WINDOW):
    failures, lines = [], []
    clockstop_check.check_tic_window(gaps, PERIOD, settings, failures, lines)
    return failures, lines


def every_tic(found, limit=122000):
    failures, lines = [], []
    clockstop_check.check_every_tic(found, GAPS, PERIOD, limit, failures, lines)
    return failures, lines


def made():
    return [(tic, 0) for tic in range(0, 122000, PERIOD) if not any(v < tic < r for v, r in GAPS)]


def test_stop_inside_the_window_passes():
    failures, lines = window(GAPS)
    assert not failures
    assert "V 110948 is 8 samples after the TIC at 110940" in lines[0]
    assert "114638 is 3 samples after R 114635" in lines[0]


def test_stop_too_late_after_the_tic_fails():
    failures, _ = window([GAPS[0], (110949, 114635)])
    assert "9 samples after the TIC" in failures[0]


def test_release_too_far_before_the_tic_fails():
    failures, _ = window([GAPS[0], (110948, 114597)])
    assert "41 samples after R" in failures[0]


def test_release_past_the_tic_fails():
    failures, _ = window([GAPS[0], (110948, 114640)])
    assert "118336 is 3696 samples after R" in failures[0]


def test_missing_report_fails():
    failures, _ = window(GAPS[:1])
    assert "no report" in failures[0]


def test_other_pair_than_recorded_is_noted():
    failures, lines = window(GAPS, dict(WINDOW, reached=[[8, 4]]))
    assert not failures
    assert "the case records 8 and 4" in lines[0]


def test_every_tic_made_passes():
    failures, lines = every_tic(made())
    assert not failures
    assert "a marker for each of the 17 TICs made" in lines[0]


def test_tic_lost_after_the_release_fails():
    found = [entry for entry in made() if entry[0] != 114638]
    failures, _ = every_tic(found)
    assert failures == ["no marker of the TIC at 114638 (3 samples after a release)"]


def test_marker_counting_a_dropped_epoch_fails():
    found = [(tic, 1 if tic > 114638 else 0) for tic, _ in made()]
    failures, _ = every_tic(found)
    assert failures[0].startswith("markers count dropped epochs: 118336 counts 1")


def test_tic_inside_a_gap_is_not_wanted():
    found = made()
    assert 59168 not in dict(found) and 62866 in dict(found)
    failures, _ = every_tic(found)
    assert not failures
