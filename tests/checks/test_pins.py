import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_pins.py"
LPF = ROOT / "constraints" / "pins.lpf"

TOP_PORTS = [
    "input  logic        adc_clk",
    "input  logic [3:0]  adc_lane",
    "inout  wire  [15:0] sdram_dq",
    "output logic [1:0]  sdram_dqm",
    "output logic        sdram_clk",
    "output logic [12:0] sdram_a",
    "output logic [1:0]  sdram_ba",
    "output logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n",
    "output logic        sdram_cke",
    "input  logic        ref_clk",
    "input  logic        qspi_sclk",
    "input  logic        qspi_cs_n",
    "inout  wire  [3:0]  qspi_io",
    "output logic        irq_n",
    "output logic        pps_out",
    "input  logic [1:0]  event_in",
    "output logic        fe_spi_sclk",
    "output logic        fe_spi_cs_n",
    "output logic        fe_spi_mosi",
    "input  logic        fe_spi_miso",
    "output logic [1:0]  fe_gain",
    "input  logic        fe_lock",
    "input  logic        reset_n  /* active low */",
    "output logic [1:0]  led",
]


def run(*arguments, env=None):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), *map(str, arguments)],
        capture_output=True, text=True, env=env, timeout=60,
    )
    return result.returncode, result.stdout + result.stderr


def edited_copy(tmp_path, pattern, replacement):
    text = LPF.read_text()
    edited, count = re.subn(pattern, replacement, text)
    assert count == 1, f"edit {pattern!r} matched {count} times"
    path = tmp_path / "pins.lpf"
    path.write_text(edited)
    return path


def write_top(tmp_path, ports):
    path = tmp_path / "chorus_top.sv"
    body = ",\n".join(f"  {port}" for port in ports)
    path.write_text(
        "// Port list only.\n"
        "module chorus_top\n  import chorus_pkg::*;\n  #(parameter int LANES = 4)\n"
        f"(\n{body}\n);\nendmodule\n"
    )
    return path


def test_frozen_file_passes():
    code, output = run()
    assert code == 0, output
    assert "pass (65 ports, 70 balls" in output


def test_moved_pin_fails_on_hash(tmp_path):
    # J5 is a spare bank 6 ball in the lower half, so only the hash can see the move
    moved = edited_copy(tmp_path, r'"sdram_dq\[0\]" SITE "P2"', '"sdram_dq[0]" SITE "J5"')
    code, output = run("--lpf", moved)
    print(output)
    assert code != 0
    assert "sha256" in output and "frozen value" in output

    code, output = run("--lpf", moved, "--no-hash")
    assert code == 0, output


MUTATIONS = {
    "io_type_dropped": (r'(IOBUF PORT "led\[1\]") IO_TYPE=LVCMOS33', r"\1", "led[1]: no IOBUF with IO_TYPE"),
    "wrong_bank": (r'"fe_lock" SITE "H18"', '"fe_lock" SITE "L17"', "fe_lock: ball L17 is in bank 3, expected bank 2"),
    "duplicate_ball": (r'"led\[1\]" SITE "E18"', '"led[1]" SITE "E17"', "led[1]: ball E17 already used by led[0]"),
    "complement_reused": (r'"led\[1\]" SITE "E18"', '"led[1]" SITE "E2"', "ball E2 already used"),
    "upper_half": (r'"sdram_cke" SITE "U18"', '"sdram_cke" SITE "M19"', "sdram_cke: ball M19 (row 47) is in the upper half"),
    "special_function": (r'"irq_n" SITE "E20"', '"irq_n" SITE "D20"', "irq_n: ball D20 has special function VREF1_2"),
    "clock_off_pclk": (r'"qspi_sclk" SITE "J20"', '"qspi_sclk" SITE "E16"', "expected PCLKT2_0"),
    "wrong_io_type": (r'(IOBUF PORT "adc_lane\[2\]") IO_TYPE=LVDS', r"\1 IO_TYPE=LVCMOS25", "adc_lane[2]: IO_TYPE=LVCMOS25"),
    "pull_up_dropped": (r'(IOBUF PORT "reset_n" IO_TYPE=LVCMOS33) PULLMODE=UP', r"\1", "reset_n: PULLMODE=None"),
    "lane_off_edge": (r'"adc_lane\[3\]" SITE "F4"', '"adc_lane[3]" SITE "H2"', "adc_lane[3]: ball H2 is in bank 6, expected bank 7"),
    "lane_on_complement": (r'"adc_lane\[3\]" SITE "F4"', '"adc_lane[3]" SITE "E3"', "not the true ball"),
    "unknown_ball": (r'"led\[0\]" SITE "E17"', '"led[0]" SITE "Z99"', "ball Z99 is not bonded"),
    "frequency_line": (r"(# REFERENCE CLOCK\n)", r'\1FREQUENCY PORT "ref_clk" 10 MHZ;\n', "not a LOCATE COMP or IOBUF PORT line"),
    "port_missing": (r'LOCATE COMP "event_in\[1\]" SITE "C20";\n', "", "event_in[1]: no LOCATE"),
}


@pytest.mark.parametrize("name", sorted(MUTATIONS))
def test_broken_copy_fails(tmp_path, name):
    pattern, replacement, message = MUTATIONS[name]
    broken = edited_copy(tmp_path, pattern, replacement)
    code, output = run("--lpf", broken, "--no-hash")
    assert code != 0, output
    assert message in output, output


def test_top_with_matching_ports_passes(tmp_path):
    code, output = run("--top", write_top(tmp_path, TOP_PORTS))
    assert code == 0, output


def test_top_with_unconstrained_port_fails(tmp_path):
    top = write_top(tmp_path, TOP_PORTS + ["output logic [1:0] test_out"])
    code, output = run("--top", top)
    assert code != 0
    assert "test_out[0]: port of chorus_top has no LOCATE" in output
    assert "test_out[1]: port of chorus_top has no LOCATE" in output


def test_top_without_a_constrained_port_fails(tmp_path):
    top = write_top(tmp_path, [port for port in TOP_PORTS if "fe_lock" not in port])
    code, output = run("--top", top)
    assert code != 0
    assert "fe_lock: LOCATEd but chorus_top has no such port" in output


def test_top_with_unparsed_port_fails(tmp_path):
    top = write_top(tmp_path, TOP_PORTS + ["output logic [LANES-1:0] spare"])
    code, output = run("--top", top)
    assert code != 0
    assert "cannot parse port declaration" in output


def test_missing_top_file_fails(tmp_path):
    code, output = run("--top", tmp_path / "absent.sv")
    assert code != 0
    assert "top-level file not found" in output


def test_missing_database_fails(tmp_path):
    code, output = run(env={"TRELLIS_DB": str(tmp_path), "PATH": "/usr/bin:/bin"})
    assert code != 0
    assert "device database not found" in output


def test_missing_lpf_fails(tmp_path):
    code, output = run("--lpf", tmp_path / "absent.lpf")
    assert code != 0
    assert "constraint file not found" in output


def test_real_top_level_matches():
    code, output = run("--top", ROOT / "rtl" / "chorus_top.sv")
    assert code == 0, output
