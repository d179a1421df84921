import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
LIMIT = 1 << 23


def cases(seed, count):
    rng = random.Random(seed)
    edges = [0, 1, -1, 2, -2, LIMIT, -LIMIT, LIMIT - 1, -LIMIT + 1, 1 << 22, -(1 << 22), 4096, -4096]
    pairs = [(y, x) for y in edges for x in edges]
    pairs += [(rng.randint(-LIMIT, LIMIT), rng.randint(-LIMIT, LIMIT)) for _ in range(count)]
    pairs += [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(count // 4)]
    return pairs


def run(seed=1, count=2000, build='/tmp/loop_cordic'):
    sys.path.insert(0, str(ROOT))
    from model.cordic import atan2
    build = pathlib.Path(build)
    build.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / 'rtl/loop_cordic.sv', HERE / 'tb_loop_cordic.sv']
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '--top-module', 'tb_loop_cordic', '-Mdir', str(build / 'obj'), '-o', 'tb_loop_cordic',
                    *map(str, sources)], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    pairs = cases(seed, count)
    # the microcode folds a negative x into the half turn, as the specification's CORDIC does
    lines = []
    for y, x in pairs:
        lines.append(f'{-y} {-x} 1' if x < 0 else f'{y} {x} 0')
    (build / 'stimulus.txt').write_text('\n'.join(lines) + '\n')
    subprocess.run([str(build / 'obj' / 'tb_loop_cordic'), f'+stim={build / "stimulus.txt"}',
                    f'+out={build / "output.txt"}'], check=True, stdout=subprocess.DEVNULL)
    got = [line.split() for line in (build / 'output.txt').read_text().splitlines()]
    errors = []
    if len(got) != len(pairs):
        errors.append(f'{len(got)} results for {len(pairs)} inputs')
    cycles = 0
    for (y, x), fields in zip(pairs, got):
        want = atan2(y, x)
        cycles = max(cycles, int(fields[1]))
        if int(fields[0]) != want:
            errors.append(f'atan2({y}, {x}): got {fields[0]} expected {want}')
    return errors, len(pairs), cycles


if __name__ == '__main__':
    errors, total, cycles = run()
    for error in errors[:20]:
        print(error)
    print(f'{total} angles, {cycles} cycles each at most')
    print(f'{total - len(errors) if len(errors) < total else 0} passed, {len(errors)} failed')
    sys.exit(1 if errors else 0)
