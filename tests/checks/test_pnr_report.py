import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from pnr_report import GRAY_BITS, GRAY_SINK, read_run  # noqa: E402

CLOCKS = {"clk_smp": 160.0}
TIMING = "Info: Max frequency for clock 'clk_smp': 171.20 MHz (PASS at 160.00 MHz)\n"
HOLD = ("Info: 3 Hold/min time violations (showing 10 worst paths):\n"
        "ERROR: Hold/min time violation for clock 'clk_smp':\n")


def run(tmp_path, log, achieved=171.2, returncode=0):
    report = {"fmax": {"clk_smp": {"achieved": achieved, "constraint": 160}},
              "utilization": {"TRELLIS_FF": {"used": 10, "available": 83640}}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log)
    return read_run(tmp_path, CLOCKS, returncode)


def test_clean_run_passes(tmp_path):
    lines, met = run(tmp_path, TIMING)
    assert met
    assert any("no min-delay violation" in line for line in lines)


def test_hold_violation_fails(tmp_path):
    lines, met = run(tmp_path, TIMING + HOLD)
    assert not met
    assert any("3 min-delay violations" in line for line in lines)


def test_log_without_timing_report_fails(tmp_path):
    _, met = run(tmp_path, "Info: Running router2...\n")
    assert not met


def test_missed_clock_fails(tmp_path):
    _, met = run(tmp_path, TIMING, achieved=150.0)
    assert not met


def test_clock_missing_from_report_fails(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {}, "utilization": {}}))
    (tmp_path / "nextpnr.log").write_text(TIMING)
    _, met = read_run(tmp_path, CLOCKS, 0)
    assert not met


def test_failed_exit_fails(tmp_path):
    _, met = run(tmp_path, TIMING, returncode=1)
    assert not met


def test_missing_report_fails(tmp_path):
    lines, met = read_run(tmp_path, CLOCKS, 0)
    assert not met and "missing" in lines[0]


PERIODS = {"clk_smp": 6.25, "clk_sys62": 16.0}
CROSSING = "Info: Max delay posedge clk_smp -> posedge clk_sys62: {} ns\n"


def test_crossing_within_period_passes(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {"clk_smp": {"achieved": 171.2}}}))
    (tmp_path / "nextpnr.log").write_text(TIMING + CROSSING.format("9.00") + CROSSING.format("3.10"))
    lines, met = read_run(tmp_path, CLOCKS, 0, PERIODS)
    assert met
    assert any("3.10 ns against 6.25 ns met" in line for line in lines)


def test_crossing_beyond_period_fails(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {"clk_smp": {"achieved": 171.2}}}))
    (tmp_path / "nextpnr.log").write_text(TIMING + CROSSING.format("7.00"))
    _, met = read_run(tmp_path, CLOCKS, 0, PERIODS)
    assert not met


def test_crossing_between_unknown_clocks_fails(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {"clk_smp": {"achieved": 171.2}}}))
    (tmp_path / "nextpnr.log").write_text(TIMING + "Info: Max delay <async> -> posedge other_clock: 1.00 ns\n")
    _, met = read_run(tmp_path, CLOCKS, 0, PERIODS)
    assert not met


def gray_report(delays, sink=GRAY_SINK):
    nets = [{"net": f"count_sync.gray[{bit}]", "driver": f"count_sync.gray_TRELLIS_FF_Q_{bit}",
             "endpoints": [{"cell": f"{sink}_TRELLIS_FF_Q_{bit}", "port": "M", "delay": [delay - 0.1, delay]}]}
            for bit, delay in enumerate(delays)]
    nets.append({"net": "other", "endpoints": [{"cell": "time_base.window_time_TRELLIS_FF_Q", "delay": [9.0, 9.5]}]})
    return {"fmax": {"clk_smp": {"achieved": 171.2}}, "detailed_net_timings": nets}


def gray_run(tmp_path, report):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(TIMING)
    return read_run(tmp_path, CLOCKS, 0, gray=True)


def test_gray_routes_within_bound_pass(tmp_path):
    lines, met = gray_run(tmp_path, gray_report([1.0 + bit / 48 for bit in range(GRAY_BITS)]))
    assert met
    assert any("48 routes, 1.00 to 1.98 ns against 3.00 ns met" in line for line in lines)


def test_one_slow_gray_route_fails(tmp_path):
    delays = [1.0] * GRAY_BITS
    delays[17] = 3.4
    lines, met = gray_run(tmp_path, gray_report(delays))
    assert not met
    assert any("MISSED" in line for line in lines)


def test_missing_gray_route_fails(tmp_path):
    _, met = gray_run(tmp_path, gray_report([1.0] * (GRAY_BITS - 1)))
    assert not met


def test_report_without_net_timings_fails(tmp_path):
    report = gray_report([1.0] * GRAY_BITS)
    del report["detailed_net_timings"]
    lines, met = gray_run(tmp_path, report)
    assert not met and "no net timings" in lines[-1]
