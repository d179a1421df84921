import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from pnr_report import floorplan_lines  # noqa: E402

CASE = ROOT / "tests" / "cases" / "floorplan"
PLACED = "floorplan placed: 470 constrained cells, {} outside their regions\n"


def test_report_inside_passes(tmp_path):
    (tmp_path / "floorplan.txt").write_text("floorplan: 470 cells constrained to 2 regions\n" + PLACED.format(0))
    _, met = floorplan_lines(tmp_path)
    assert met


def test_report_outside_fails(tmp_path):
    (tmp_path / "floorplan.txt").write_text(PLACED.format(3))
    _, met = floorplan_lines(tmp_path)
    assert not met


def test_report_error_fails(tmp_path):
    (tmp_path / "floorplan.txt").write_text("floorplan: ERROR region left: no cell matches its patterns\n")
    lines, met = floorplan_lines(tmp_path)
    assert not met and "no cell matches" in lines[0]


def test_report_unchecked_fails(tmp_path):
    (tmp_path / "floorplan.txt").write_text("floorplan: 470 cells constrained to 2 regions\n")
    lines, met = floorplan_lines(tmp_path)
    assert not met and "never checked" in lines[0]


def test_missing_report_fails(tmp_path):
    _, met = floorplan_lines(tmp_path)
    assert not met


def place(tmp_path, floorplan, regions=True):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is missing")
    netlist = tmp_path / "two_units.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASE / 'two_units.sv'}; "
                    f"synth_ecp5 -top two_units -json {netlist}"], check=True, env={**os.environ, "TMPDIR": "/tmp"})
    report = tmp_path / "floorplan.txt"
    environment = {**os.environ, "FLOORPLAN": str(floorplan), "FLOORPLAN_REPORT": str(report)}
    # The case has no pins, so its ports are left unconstrained.
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
               "--placer", "static", "--router", "router2", "--seed", "1", "--lpf-allow-unconstrained",
               "--pre-route", "flow/floorplan_check.py"]
    if regions:
        command += ["--pre-place", "flow/floorplan_place.py"]
    else:
        report.write_text("floorplan: regions left out\n")
    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode, report


def test_static_placer_keeps_regions(tmp_path):
    returncode, report = place(tmp_path, CASE / "two_units.json")
    assert returncode == 0
    lines, met = floorplan_lines(tmp_path)
    assert met, lines
    assert "470 constrained cells" in report.read_text()


def test_pattern_without_cells_fails(tmp_path):
    plan = json.loads((CASE / "two_units.json").read_text())
    plan["regions"][1]["patterns"] = [r"^renamed_unit\."]
    floorplan = tmp_path / "renamed.json"
    floorplan.write_text(json.dumps(plan))
    returncode, _ = place(tmp_path, floorplan)
    assert returncode != 0
    _, met = floorplan_lines(tmp_path)
    assert not met


def test_placement_without_regions_fails(tmp_path):
    returncode, report = place(tmp_path, CASE / "two_units.json", regions=False)
    assert returncode == 0
    lines, met = floorplan_lines(tmp_path)
    assert not met, lines


def test_hard_blocks_only(tmp_path):
    plan = json.loads((CASE / "two_units.json").read_text())
    plan["constrain"] = ["DP16KD", "MULT18X18D"]
    floorplan = tmp_path / "hard.json"
    floorplan.write_text(json.dumps(plan))
    returncode, report = place(tmp_path, floorplan)
    assert returncode == 0
    lines, met = floorplan_lines(tmp_path)
    assert met, lines
    assert "floorplan placed: 4 constrained cells, 0 outside" in report.read_text()
