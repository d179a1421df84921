import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

BAD = """
module crossing (input logic clk_a, input logic clk_b, input logic d, output logic q);
  logic a;
  always_ff @(posedge clk_a) a <= d;
  always_ff @(posedge clk_b) q <= a;
endmodule
"""

GOOD = """
module crossing (input logic clk_a, input logic clk_b, input logic d, output logic q);
  logic a;
  logic [1:0] b_sync;
  always_ff @(posedge clk_a) a <= d;
  always_ff @(posedge clk_b) b_sync <= {b_sync[0], a};
  assign q = b_sync[1];
endmodule
"""


def synthesize(tmp_path, text):
    source = tmp_path / "crossing.sv"
    source.write_text(text)
    netlist = tmp_path / "crossing.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang {source} --top crossing; "
                    f"synth_ecp5 -nowidelut -top crossing -json {netlist}"],
                   check=True, env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    return netlist


def check(netlist):
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_crossings.py"), str(netlist),
                           "--top", "crossing"], capture_output=True, text=True)


def test_unsynchronized_crossing_fails(tmp_path):
    result = check(synthesize(tmp_path, BAD))
    assert result.returncode != 0
    assert "UNCHECKED q" in result.stdout


def test_synchronized_crossing_passes(tmp_path):
    result = check(synthesize(tmp_path, GOOD))
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_netlist_fails(tmp_path):
    assert check(tmp_path / "none.json").returncode != 0
