import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = [ROOT / "tests/tb/ecp5_models.sv", ROOT / "rtl/ecp5/carry_add.v", ROOT / "tests/checks/carry_bench.sv"]


def simulate(folder, name, defines):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp is missing")
    binary = folder / f"{name}.vvp"
    subprocess.run(["iverilog", "-g2012", "-s", "carry_bench", "-o", str(binary),
                    *[f"-D{define}" for define in defines], *map(str, SOURCES)], check=True)
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, check=True)
    lines = [line for line in result.stdout.splitlines() if line and "$finish" not in line]
    assert len(lines) == 4000, result.stdout[-500:]
    return lines


def test_word_model_equals_the_cells(tmp_path):
    cells = simulate(tmp_path, "cells", ["CHOOSE_INIT=16'h596A"])
    words = simulate(tmp_path, "words", ["CHOOSE_INIT=16'h596A", "CARRY_WORD_MODEL"])
    differing = [n for n, (x, y) in enumerate(zip(cells, words)) if x != y]
    assert not differing, f"{len(differing)} vectors differ, first {cells[differing[0]]} / {words[differing[0]]}"


def test_word_model_differs_where_the_generate_does_not_read_a(tmp_path):
    # INIT 16'h596C makes the operand 1 for b = 1, c = d = 0, against the
    # rule in rtl/ecp5/carry_add.v, so the two models must disagree.
    cells = simulate(tmp_path, "cells", ["CHOOSE_INIT=16'h596C"])
    words = simulate(tmp_path, "words", ["CHOOSE_INIT=16'h596C", "CARRY_WORD_MODEL"])
    assert cells != words
