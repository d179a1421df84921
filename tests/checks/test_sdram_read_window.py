import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from pnr import summarise  # noqa: E402
from pnr_report import GRAY_BITS, GRAY_SINK  # noqa: E402

# The read word leaves its capture flip-flop on clk_sdram_rd and must be taken
# at the next clk_sys125 edge, 6.0 ns later. Skew with PLL jitter (0.4 ns) and
# setup (0.1 ns) leave 5.5 ns for clock to output and route (External interface
# timing, SDRAM).
WINDOW = 6.0 - 0.4 - 0.1

READ_WORD = "Info: Max delay posedge $glbnet$clk_sdram_rd -> posedge $glbnet$clk_sys125: {:.2f} ns\n"

# ROUTED RUN OF THE FULL IMAGE
FMAX = {"$glbnet$adc_clk": (131.4, 120.0), "$glbnet$clk_sys125": (139.8, 125.0),
        "$glbnet$clk_sdram_rd": (212.0, 125.0), "$glbnet$clk_sys62": (88.1, 62.5),
        "$glbnet$qspi_sclk": (97.3, 50.0)}
TIMING = "".join(f"Info: Max frequency for clock '{clock}': {achieved:.2f} MHz (PASS at {target:.2f} MHz)\n"
                 for clock, (achieved, target) in FMAX.items())
OTHER_CROSSINGS = ("Info: Max delay posedge $glbnet$adc_clk -> posedge $glbnet$clk_sys62: 3.10 ns\n"
                   "Info: Max delay posedge $glbnet$clk_sys62 -> posedge $glbnet$adc_clk: 2.85 ns\n"
                   "Info: Max delay posedge $glbnet$clk_sys62 -> posedge $glbnet$qspi_sclk: 2.40 ns\n"
                   "Info: Max delay posedge $glbnet$qspi_sclk -> posedge $glbnet$clk_sys62: 2.65 ns\n"
                   "Info: Max delay posedge $glbnet$clk_sys125 -> posedge $glbnet$clk_sys62: 2.20 ns\n")


def routed_report():
    nets = [{"net": f"count_sync.gray[{bit}]", "driver": f"count_sync.gray_TRELLIS_FF_Q_{bit}",
             "endpoints": [{"cell": f"{GRAY_SINK}_TRELLIS_FF_Q_{bit}", "port": "M", "delay": [1.1, 1.2]}]}
            for bit in range(GRAY_BITS)]
    return {"fmax": {clock: {"achieved": achieved, "constraint": target}
                     for clock, (achieved, target) in FMAX.items()},
            "detailed_net_timings": nets,
            "utilization": {"TRELLIS_FF": {"used": 41230, "available": 83640}}}


def judge(folder, crossings):
    (folder / "report.json").write_text(json.dumps(routed_report()))
    (folder / "nextpnr.log").write_text(TIMING + crossings)
    return summarise(folder, 8, 0, 3600.0, False)


def read_word_lines(lines):
    return [line for line in lines if "clk_sdram_rd" in line and "clk_sys125" in line]


# BOUND OF THE READ WORD
def test_read_word_inside_window_passes(tmp_path):
    delay = WINDOW - 0.1
    lines, met = judge(tmp_path, OTHER_CROSSINGS + READ_WORD.format(delay))
    assert met, "\n".join(lines)
    assert any(f"{delay:.2f}" in line for line in read_word_lines(lines))


@pytest.mark.parametrize("delay", [WINDOW + 0.1, 6.50, 7.90])
def test_read_word_beyond_window_fails(tmp_path, delay):
    lines, met = judge(tmp_path, OTHER_CROSSINGS + READ_WORD.format(delay))
    assert not met, "\n".join(lines)
    assert read_word_lines(lines), "\n".join(lines)


def test_read_word_missing_from_report_fails(tmp_path):
    lines, met = judge(tmp_path, OTHER_CROSSINGS)
    assert not met, "\n".join(lines)
    assert any("clk_sdram_rd" in line for line in lines), "\n".join(lines)

