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


# A 512 x 32 memory maps to one DP16KD at 36 bits, whose port A writes and
# port B reads through the data pins of both sides.
WIDE_RAM = """
module crossing (input logic clk_a, input logic clk_b, input logic [8:0] write_address,
                 input logic [31:0] d, input logic [8:0] read_address, output logic [31:0] q,
                 input logic flag, output logic flag_out);
  logic [31:0] memory [512];
  logic [31:0] data;
  logic        flag_a;
  logic [1:0]  flag_sync;
  always_ff @(posedge SOURCE) data <= d;
  always_ff @(posedge clk_a) memory[write_address] <= data;
  always_ff @(posedge clk_b) q <= memory[read_address];
  always_ff @(posedge clk_a) flag_a <= flag;
  always_ff @(posedge clk_b) flag_sync <= {flag_sync[0], flag_a};
  assign flag_out = flag_sync[1];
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


PHASE = """
module sdram_side (input logic clk_sdram_rd, input logic clk_sys125, input logic d, output logic q);
  logic read_capture, read_phase_word;
  always_ff @(posedge clk_sdram_rd) read_capture <= d;
  always_ff @(posedge clk_sys125) read_phase_word <= read_capture;
  assign q = read_phase_word;
endmodule
module unit (input logic clk_sdram_rd, input logic clk_sys125, input logic d, output logic q);
  sdram_side sdram (.clk_sdram_rd(clk_sdram_rd), .clk_sys125(clk_sys125), .d(d), .q(q));
endmodule
module crossing (input logic CLOCK_RD, input logic CLOCK_SYS, input logic d, output logic q);
  unit snap (.clk_sdram_rd(CLOCK_RD), .clk_sys125(CLOCK_SYS), .d(d), .q(q));
endmodule
"""


def test_fixed_phase_register_passes_on_its_clock_pair(tmp_path):
    text = PHASE.replace("CLOCK_RD", "clk_sdram_rd").replace("CLOCK_SYS", "clk_sys125")
    result = check(synthesize(tmp_path, text))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 fixed-phase registers" in result.stdout


def test_fixed_phase_register_fails_on_another_clock_pair(tmp_path):
    text = PHASE.replace("CLOCK_RD", "clk_smp").replace("CLOCK_SYS", "clk_sys125")
    result = check(synthesize(tmp_path, text))
    assert result.returncode != 0
    assert "UNCHECKED snap.sdram.read_phase_word" in result.stdout


def test_wide_block_ram_between_clocks_passes(tmp_path):
    netlist = synthesize(tmp_path, WIDE_RAM.replace("SOURCE", "clk_a"))
    assert '"DP16KD"' in netlist.read_text()
    result = check(netlist)
    assert result.returncode == 0, result.stdout + result.stderr


def test_wide_block_ram_written_from_the_read_clock_fails(tmp_path):
    result = check(synthesize(tmp_path, WIDE_RAM.replace("SOURCE", "clk_b")))
    assert result.returncode != 0
    assert "UNCHECKED memory" in result.stdout
