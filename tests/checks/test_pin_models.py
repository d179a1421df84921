import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "tb"

PLANTS = ("tRCD", "tRP", "tRAS", "tRC", "tRRD", "tRFC", "tWR", "tMRD", "refresh interval", "longest refresh gap", "initialization wait",
          "refreshes in initialization", "ACTIVE to an open bank", "READ to a closed bank",
          "AUTO REFRESH with a row open", "CAS latency", "write data not driven")


def build(tmp_path, source):
    compiler = shutil.which("g++")
    if compiler is None:
        pytest.fail("g++ is missing, so the pin models cannot be tested")
    binary = tmp_path / pathlib.Path(source).stem
    subprocess.run([compiler, "-std=c++17", "-O1", "-Wall", "-Wextra", "-Werror", "-I", str(BENCH),
                    "-o", str(binary), str(BENCH / source)], check=True)
    return binary


def test_sdram_model_catches_each_planted_violation(tmp_path):
    result = subprocess.run([str(build(tmp_path, "sdram_model_test.cpp"))], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout
    assert "legal sequence: no violation" in result.stdout
    for name in PLANTS:
        assert f"planted {name}: caught" in result.stdout, name
    assert "beat 0 at the third edge after READ" in result.stdout
    assert "PRECHARGE 8 edges after READ: last word kept" in result.stdout
    assert "PRECHARGE 7 edges after READ: last word cut" in result.stdout
