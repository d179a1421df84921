import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "tests" / "tb" / "rates_check.py"

EXPECT = {"snapshot_blocks": 2048, "snapshot_mb_s": 120, "read_words": 256, "dump_ms": 1, "channels": 2,
          "queue_need_mb_s": 3, "port_mb_s": 25}
PERIOD = 120000


def header(kind, channel, length, flags=0):
    return kind << 28 | channel << 23 | length << 16 | flags


def records(epochs=20, dropped_at=None, last_dump=None, flags=1):
    lines = []
    for epoch in range(1, epochs + 1):
        tic = epoch * PERIOD
        dropped = 1 if dropped_at == epoch else 0
        lines.append(f"- {header(3, 0, 3):08x} {tic:08x} {dropped << 16:08x}")
        for channel in range(2):
            count = tic + 1000 * (channel + 1)
            if last_dump is not None and channel == 1 and epoch > last_dump:
                continue
            lines.append(f"{channel} " + " ".join(f"{word:08x}" for word in
                         [header(1, channel, 11, flags), count, 0] + [5] * 8))
            lines.append(f"{channel} " + " ".join(f"{word:08x}" for word in
                         [header(2, channel, 8), tic, 0] + [7] * 5))
    return "\n".join(lines) + "\n"


def summary(**changes):
    # 2,048 blocks of 16 bytes at 120 MB/s span 273.07 us
    values = {"snap_blocks_written": 2048, "sdram_write_beats": 16384, "sdram_first_write_beat_us": 100.0,
              "sdram_last_write_beat_us": 100.0 + 16383 * 2 / 120.0, "sdram_edges": 40000,
              "snap_words_checked": 256, "snap_mismatches": 0, "dropped_read": 0, "queue_words": 9000}
    values.update(changes)
    return "".join(f"{key}={value}\n" for key, value in values.items())


def run(tmp_path, summary_text, records_text, expect=EXPECT):
    (tmp_path / "summary.txt").write_text(summary_text)
    (tmp_path / "records.txt").write_text(records_text)
    return subprocess.run([sys.executable, str(CHECK), str(tmp_path), "--expect", json.dumps(expect)],
                          capture_output=True, text=True)


def test_good_run_passes(tmp_path):
    result = run(tmp_path, summary(), records())
    assert result.returncode == 0, result.stdout
    assert "120.00 MB/s sustained" in result.stdout
    assert "no epoch dropped" in result.stdout


def test_short_capture_fails(tmp_path):
    result = run(tmp_path, summary(snap_blocks_written=2047), records())
    assert result.returncode == 1
    assert "2047 blocks written, 2048 expected" in result.stdout


def test_slow_writes_fail(tmp_path):
    result = run(tmp_path, summary(sdram_last_write_beat_us=100.0 + 16383 * 2 / 110.0), records())
    assert result.returncode == 1
    assert "sustained write rate 110.00 MB/s" in result.stdout


def test_read_back_mismatch_fails(tmp_path):
    result = run(tmp_path, summary(snap_mismatches=1), records())
    assert result.returncode == 1
    assert "read-back words differ" in result.stdout


def test_dropped_epoch_fails(tmp_path):
    result = run(tmp_path, summary(), records(dropped_at=7))
    assert result.returncode == 1
    assert "counts dropped epochs" in result.stdout


def test_channel_that_stops_fails(tmp_path):
    result = run(tmp_path, summary(), records(last_dump=10))
    assert result.returncode == 1
    assert "channel 1 stopped dumping" in result.stdout


def test_lost_code_lock_fails(tmp_path):
    result = run(tmp_path, summary(), records(flags=4))
    assert result.returncode == 1
    assert "no code lock" in result.stdout


def test_queue_over_the_need_fails(tmp_path):
    result = run(tmp_path, summary(), records(), dict(EXPECT, queue_need_mb_s=0.1))
    assert result.returncode == 1
    assert "above the 0.1 MB/s" in result.stdout


def test_missing_summary_fails(tmp_path):
    (tmp_path / "records.txt").write_text(records())
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path), "--expect", json.dumps(EXPECT)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "summary.txt is missing" in result.stdout
