import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "tests" / "tb" / "queue_reset_check.py"
EXPECT = {"level_above": 301, "tics_before_frame": 2, "after_tic": 2000, "dropped": 0}
RESET, FIRST_FRAME = 107117, 230718
TICS = (107000, 108000, 228000)


def marker(count, dropped=0):
    return f"- 30030000 {count:08x} {dropped << 16:08x}"


def dump(channel, count):
    header = 1 << 28 | channel << 23 | 11 << 16
    return f"{channel} {header:08x} {count:08x} 00000000" + " 00000000" * 8


def write_run(run, level=307, first_frame=FIRST_FRAME, dropped=0, markers=None, dumps=None):
    """A run of one channel left running over the reset, as the harness and compare.py leave it"""
    (run / "plan.json").write_text(json.dumps({"records": "records.txt", "running_on": [6]}))
    (run / "timing.txt").write_text(f"K 0 0 8333.3333\nA {RESET} {first_frame} 2013739182\n")
    (run / "reads.txt").write_text(f"R 106997 000006 {level:08x} 87 107065 983297251\n"
                                   f"R {first_frame} 000007 {dropped:08x} 8b {first_frame + 69} 2014309182\n"
                                   f"R {first_frame} 000006 00000016 8f {first_frame + 144} 2014932637\n")
    boundaries = (110000, 128000, 146000, 229000)
    model = [marker(tic) for tic in TICS] + [dump(6, count) for count in boundaries]
    (run / "expected_restart.txt").write_text("\n".join(marker(tic) for tic in TICS) + "\n")
    (run / "expected_base.txt").write_text("\n".join(model) + "\n")
    if markers is None:
        markers = [(108000, 0), (228000, 0)]
    if dumps is None:
        dumps = boundaries
    lines = [marker(107000), "# rst_sys62 asserted at 983.725 us"]
    lines += [marker(count, count_dropped) for count, count_dropped in markers]
    lines += [dump(6, count) for count in dumps]
    (run / "records.txt").write_text("\n".join(lines) + "\n")


def run_check(run):
    return subprocess.run([sys.executable, str(CHECK), str(run), "--expect", json.dumps(EXPECT)],
                          capture_output=True, text=True)


def test_whole_epochs_pass(tmp_path):
    write_run(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "2 epochs after the reset admitted whole with 307 words queued at it" in result.stdout


@pytest.mark.parametrize("changes, wanted", [
    ({"level": 301}, "QUEUE_LEVEL read 301 words just before the reset"),
    ({"first_frame": 229000}, "1 TICs after the reset"),
    ({"markers": [(228000, 1)]}, "no marker of the TIC at 108000, TIC 1 after the reset"),
    ({"markers": [(108000, 0), (228000, 1)]}, "the marker of the TIC at 228000 counts 1 dropped epochs"),
    ({"dumps": (110000, 146000, 229000)}, "channel 6: 2 of the 3 dump records of the epoch of the TIC at 108000"),
    ({"dropped": 1}, "QUEUE_DROPPED reads 1 after the quiet, 0 expected"),
])
def test_lost_epoch_or_missed_condition_fails(tmp_path, changes, wanted):
    write_run(tmp_path, **changes)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert wanted in result.stdout


def test_missing_first_frame_record_fails(tmp_path):
    write_run(tmp_path)
    (tmp_path / "timing.txt").write_text("K 0 0 8333.3333\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "0 records of a first frame after the reset" in result.stdout
