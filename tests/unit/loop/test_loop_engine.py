import pathlib
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import cordic_bench  # noqa: E402
import loop_bench  # noqa: E402
import microcode_fields  # noqa: E402

CYCLE_BUDGET = 1302
RTL = [ROOT / 'rtl/chorus_pkg.sv'] + sorted((ROOT / 'rtl').glob('loop_*.sv'))


@pytest.fixture(scope='session')
def build(tmp_path_factory):
    folder = tmp_path_factory.mktemp('loop')
    loop_bench.build_simulator(folder)
    return folder


# STATIC CHECKS

def test_lint():
    result = subprocess.run(['verilator', '--lint-only', '-Wall', str(HERE / 'lint.vlt'), *map(str, RTL),
                             '--top-module', 'loop_engine'], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_microcode_has_no_field_collisions():
    assert microcode_fields.check(microcode_fields.SOURCE.read_text()) == []


def test_microcode_check_finds_a_collision():
    text = microcode_fields.SOURCE.read_text()
    bad = text.replace('microcode = ctxop(X_HEADER);', 'microcode = ctxop(X_HEADER) | ctxop(X_CONTEXT);', 1)
    assert bad != text
    assert any('context_op' in problem for problem in microcode_fields.check(bad))


# CORDIC

def test_cordic_matches_model(tmp_path):
    errors, total, cycles = cordic_bench.run(seed=7, count=3000, build=tmp_path)
    assert not errors, errors[:10]
    assert total > 3000 and cycles <= 34


# ENGINE AGAINST THE MODEL

# traffic: bus reads and rewrites of the channel being handled, while frames are handled
CASES = [
    ('signal', 1, {}), ('signal', 2, {'ready': 40, 'delay': 30, 'gap': 30, 'traffic': True}),
    ('random', 3, {}), ('random', 4, {'ready': 60, 'delay': 10, 'traffic': True}),
    ('mixed', 5, {'gap': 70}), ('mixed', 6, {'ready': 20, 'delay': 50, 'gap': 20, 'traffic': True}),
    ('reset', 7, {}), ('reset', 8, {'ready': 50, 'delay': 20, 'gap': 30, 'traffic': True, 'collide': False}),
    ('edge', 9, {}), ('edge', 10, {'ready': 30}),
    ('resume', 14, {}), ('resume', 15, {'ready': 40, 'delay': 30, 'gap': 30, 'traffic': True}),
    ('commands', 16, {}), ('commands', 17, {'ready': 40, 'delay': 30, 'gap': 30, 'traffic': True}),
    ('delay', 18, {'dumps': 600, 'channels': 3}),
    ('delay', 19, {'dumps': 600, 'channels': 3, 'ready': 40, 'delay': 20, 'traffic': True}),
    ('skip-end', 20, {}), ('skip-start', 21, {'ready': 40, 'delay': 30, 'gap': 30, 'traffic': True}),
    ('skip-cross', 22, {}), ('skip-cross', 23, {'ready': 40, 'delay': 30, 'gap': 30, 'traffic': True}),
]


@pytest.mark.parametrize('kind, seed, stress', CASES, ids=[f'{c[0]}-{c[1]}' for c in CASES])
def test_engine_matches_model(build, kind, seed, stress):
    errors, cycles = loop_bench.run(seed, kind, build=build, **stress)
    assert not errors, errors[:10]
    assert cycles, 'no dump was handled'


MODEL_CASES = ['tests/cases/smoke.json', 'tests/cases/doppler_ramp.json', 'tests/cases/pulses.json',
               'tests/cases/clock_stop.json']


@pytest.mark.parametrize('path', MODEL_CASES, ids=[pathlib.Path(p).stem for p in MODEL_CASES])
def test_engine_on_system_model_frames(build, path):
    errors, cycles = loop_bench.run(1, path, build=build, ready=70, delay=10, gap=20, traffic=True,
                                    collide=False)
    assert not errors, errors[:10]
    assert cycles, 'no dump was handled'


def test_cycle_budget(build):
    worst = 0
    for seed in (11, 12):
        errors, cycles = loop_bench.run(seed, 'budget', build=build)
        assert not errors, errors[:10]
        worst = max([worst] + cycles)
    assert 0 < worst <= CYCLE_BUDGET, f'{worst} cycles for one dump'


def test_resume_cycle_budget(build):
    # kind 9 is a whole release over 24 channels, kind 8 an interrupted dump
    case = loop_bench.build_resume_case(16, loop_bench.load_reference())
    stimulus = build / 'stimulus_resume_budget.txt'
    stimulus.write_text('\n'.join(case.lines) + '\n')
    lines = loop_bench.simulate(loop_bench.build_simulator(build), stimulus, build / 'output_resume_budget.txt', 16)
    errors, _ = loop_bench.compare(case, lines)
    assert not errors, errors[:10]
    kinds = {kind for kind, _ in case.release_cycles}
    assert kinds == {8, 9}, case.release_cycles
    worst = max(cycles for _, cycles in case.release_cycles)
    assert worst <= CYCLE_BUDGET, f'{worst} cycles for one release or interrupted dump'


# FOUR-STATE RUN

def test_no_unknown_outputs_in_icarus(tmp_path):
    assert shutil.which('iverilog') and shutil.which('vvp'), 'Icarus Verilog is needed for this check'
    binary = tmp_path / 'tb'
    result = subprocess.run(['iverilog', '-g2012', '-o', str(binary), *map(str, RTL),
                             str(HERE / 'tb_loop_engine.sv'), '-s', 'tb_loop_engine'],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    case = loop_bench.build_reset_case(13, loop_bench.load_reference())
    stimulus = tmp_path / 'stimulus.txt'
    stimulus.write_text('\n'.join(case.lines) + '\n')
    output = tmp_path / 'output.txt'
    subprocess.run(['vvp', '-n', str(binary), f'+stim={stimulus}', f'+out={output}'], check=True,
                   capture_output=True, timeout=600)
    lines = output.read_text().splitlines()
    unknown = [line for line in lines if any(c in line.split(maxsplit=1)[-1] for c in 'xXzZ') and line[0] != 'X']
    assert not unknown, unknown[:5]
    errors, cycles = loop_bench.compare(case, lines)
    assert not errors, errors[:10]
