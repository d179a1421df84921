import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402
from model import engine, gen  # noqa: E402

CHECK = ROOT / "tests" / "tb" / "tic_state_check.py"
OPEN_LOOP = {"GAIN_PLL_P": 0, "GAIN_PLL_I": 0, "GAIN_FLL": 0, "GAIN_DLL": 0, "GAIN_SLL": 0}
CASE = {
    "name": "tic_state", "seed": 77, "samples": 82000, "tic_period": 3000, "noise_sigma": 4.0,
    "satellites": [{"channel": 3, "code_len": 100, "cn0_dbhz": 55.0, "doppler_hz": 700.0,
                    "code_delay_chips": 30.0, "carrier_phase_cycles": 0.2}],
    "clock_stops": [{"at": 70000, "length_samples": 600}],
    "channels": [{"channel": 3, "start_at": 66000, "gains": OPEN_LOOP,
                  "thresholds": {"T_LOSS": 1, "T_SUB": 1 << 30, "T_CARR": 1 << 30}}],
}
# V 69,999, ADVANCE 1,100 and HELD 500, so the release comes at 71,100
REPORT = "H 69999 1100 500\n"


@pytest.fixture(scope="module")
def model_run(tmp_path_factory):
    """A run whose rtl records are the model's own"""
    run = tmp_path_factory.mktemp("tic_state")
    case_path = run / "case.json"
    case_path.write_text(json.dumps(CASE))
    gen.write_case(gen.load_case(str(case_path)), str(run))
    (run / "timing.txt").write_text(REPORT)
    spec = {"case": str(case_path), "samples": str(run / "samples.bin"), "program": str(run / "program.txt")}
    (run / "plan.json").write_text(json.dumps({"samples": CASE["samples"], "guard": 64, "models": {"base": spec}}))
    reported = dict(spec)
    compare.with_stops(reported, compare.bench_stops(str(run / "timing.txt")), str(run), "self")
    engine.expected_records(reported["case"], str(run / "records.txt"), reported["samples"], reported["program"])
    return run


def run_check(run, expect):
    return subprocess.run([sys.executable, str(CHECK), str(run), "--expect", json.dumps(expect)],
                          capture_output=True, text=True)


def copy_run(model_run, tmp_path):
    run = tmp_path / "run"
    shutil.copytree(model_run, run)
    plan = json.loads((run / "plan.json").read_text())
    for name in ("case", "samples", "program"):
        plan["models"]["base"][name] = str(run / pathlib.Path(plan["models"]["base"][name]).name)
    (run / "plan.json").write_text(json.dumps(plan))
    return run


def test_model_records_pass(model_run):
    result = run_check(model_run, {"channels": [3], "after_release": 3})
    assert result.returncode == 0, result.stdout
    assert "after the release at 71100" in result.stdout


def test_changed_phase_fails(model_run, tmp_path):
    run = copy_run(model_run, tmp_path)
    lines = (run / "records.txt").read_text().splitlines()
    target = next(index for index, line in enumerate(lines)
                  if line.startswith("3 ") and int(line.split()[1], 16) >> 28 == 2 and int(line.split()[2], 16) > 71100)
    fields = lines[target].split()
    fields[5] = f"{int(fields[5], 16) ^ 1:08x}"
    lines[target] = " ".join(fields)
    (run / "records.txt").write_text("\n".join(lines) + "\n")
    result = run_check(run, {"channels": [3], "after_release": 1})
    assert result.returncode == 1
    assert "differs from the channel in subcarrier phase" in result.stdout


def test_too_few_records_after_the_release_fail(model_run):
    result = run_check(model_run, {"channels": [3], "after_release": 9})
    assert result.returncode == 1
    assert "9 wanted" in result.stdout


def test_channel_without_records_fails(model_run):
    result = run_check(model_run, {"channels": [3, 5]})
    assert result.returncode == 1
    assert "channel 5: no TIC record" in result.stdout


def test_run_without_a_reported_stop_fails(model_run, tmp_path):
    run = copy_run(model_run, tmp_path)
    (run / "timing.txt").write_text("")
    result = run_check(run, {"after_release": 1})
    assert result.returncode == 1
    assert "reported no clock stop" in result.stdout


def test_missing_records_fail(model_run, tmp_path):
    run = copy_run(model_run, tmp_path)
    (run / "records.txt").unlink()
    result = run_check(run, {})
    assert result.returncode == 1
    assert "records.txt is missing" in result.stdout
