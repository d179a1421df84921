import argparse
import math

import numpy as np

from . import search, tables

# A float twin of the search bank's front end runs beside the bit-exact
# functions of model/search.py, each stage switchable between its ideal form
# and the bank's, and a correlation-domain sweep gives detection and
# false-alarm rates over a whole sweep.

FS = 120e6
CHIP_RATE = 10.23e6
CARRIER = 1191.795e6
SIGMA = 4.0
MASK32 = (1 << 32) - 1
DOPPLER = 4000.0
REFERENCE_LENGTH = 10230

AS_BUILT = {'converter': True, 'carrier': 'table', 'subcarrier': 'table', 'pairs': 'levels',
            'rule': 'four', 'shift': 7}

# Rows and the code each row is correlated with; codes are numbered as in the
# signal (0 lower data, 1 lower pilot, 2 upper data, 3 upper pilot).
RULES = {
    'lower': (('lower_re', 1), ('lower_im', 1)),
    'four': (('y0', 1), ('y1', 1), ('y2', 1), ('y3', 1)),
    'sidebands': (('lower_re', 1), ('lower_im', 1), ('upper_re', 3), ('upper_im', 3)),
    'all': (('lower_re', 0), ('lower_im', 0), ('lower_re', 1), ('lower_im', 1),
            ('upper_re', 2), ('upper_im', 2), ('upper_re', 3), ('upper_im', 3)),
}


def word(frequency):
    return int(round(frequency / FS * 2 ** 32)) & MASK32


def code_word(doppler):
    return int(round(CHIP_RATE * (1 + doppler / CARRIER) / FS * 2 ** 32))


def amplitude(cn0, sigma=SIGMA):
    # per component, four unit components sharing C, N0 = 2 sigma^2 / fs
    if cn0 is None:
        return 0.0
    return math.sqrt(10 ** (cn0 / 10) * 2 * sigma ** 2 / FS / 4)


# SIGNAL

def bin_samples(codes, cn0, w_carr, w_code, start_half, offset_hz, count, rng, sigma=SIGMA):
    # Samples of one bin whose oscillators start at sample 0. The signal's
    # code epoch begins at half chip start_half of the bin's grid (fractions
    # allowed), its code runs at the bin's rate, and its carrier lies
    # offset_hz from the bin's. Every epoch takes a random sign per
    # component, for data symbols and secondary chips.
    length = codes.shape[1]
    n = np.arange(count, dtype=np.float64)
    phase = n * (w_code / 2 ** 32) - start_half / 2
    chip = np.floor(phase).astype(np.int64)
    epoch = np.floor_divide(chip, length)
    epochs = int(epoch.max() - epoch.min()) + 1
    symbols = 1 - 2 * rng.integers(0, 2, (4, epochs))
    signs = (1 - 2 * codes[:, np.mod(chip, length)].astype(np.float64)) * symbols[:, epoch - epoch.min()]
    sub = np.exp(2j * np.pi * 1.5 * phase)
    carrier = np.exp(2j * np.pi * (n * (signed32(w_carr) / 2 ** 32) + offset_hz * n / FS
                                   + rng.uniform()))
    values = amplitude(cn0, sigma) * carrier * ((signs[0] + 1j * signs[1]) * np.conj(sub)
                                                + (signs[2] + 1j * signs[3]) * sub)
    values += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return values


def signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


def convert(values):
    ci = np.clip(np.floor((values.real + 16.0) / 2.0), 0, 15).astype(np.uint8)
    cq = np.clip(np.floor((values.imag + 16.0) / 2.0), 0, 15).astype(np.uint8)
    return ci, cq


# FRONT END TWIN

def front(values, w_carr, w_code, stages):
    # The four products y0..y3 of every sample and its half chip, built as
    # the bank builds them or with ideal stages in their place.
    count = len(values)
    n = np.arange(count, dtype=np.int64)
    theta = (n * w_carr) & MASK32
    x = n * w_code
    chip = x >> 32
    fraction = x & MASK32
    psi = (((chip & 1) << 31) + ((3 * fraction) >> 1)) & MASK32

    if stages['converter']:
        ci, cq = convert(values)
        i_level = 2 * ci.astype(np.int64) - 15
        q_level = 2 * cq.astype(np.int64) - 15
    else:
        i_level, q_level = values.real, values.imag

    if stages['carrier'] == 'table':
        k = theta >> 26
        cos_t = np.array(tables.CARR_COS, dtype=np.int64)[k]
        sin_t = np.array(tables.CARR_SIN, dtype=np.int64)[k]
        if stages['converter']:
            bi = (i_level * cos_t + q_level * sin_t + 4) >> 3
            bq = (q_level * cos_t - i_level * sin_t + 4) >> 3
        else:
            bi = (i_level * cos_t + q_level * sin_t) / 8
            bq = (q_level * cos_t - i_level * sin_t) / 8
    else:
        wiped = (i_level + 1j * q_level) * np.exp(-2j * np.pi * theta / 2 ** 32) * 31 / 8
        bi, bq = wiped.real, wiped.imag

    if stages['subcarrier'] == 'table':
        p = psi >> 29
        sub_c = np.array(tables.SUB_C, dtype=np.int64)[p]
        sub_s = np.array(tables.SUB_S, dtype=np.int64)[p]
    else:
        angle = 2 * np.pi * psi / 2 ** 32
        sub_c, sub_s = math.sqrt(29) * np.cos(angle), math.sqrt(29) * np.sin(angle)

    return np.stack([bi * sub_c, bq * sub_c, bi * sub_s, bq * sub_s]), x >> 31


def rule_rows(products, rule):
    # B(C + jS) wipes the lower sideband and B(C - jS) the upper one
    y0, y1, y2, y3 = products
    named = {'y0': y0, 'y1': y1, 'y2': y2, 'y3': y3,
             'lower_re': y0 - y3, 'lower_im': y1 + y2, 'upper_re': y0 + y3, 'upper_im': y1 - y2}
    return [named[name] for name, _ in RULES[rule]], [code for _, code in RULES[rule]]


def pair_levels(rows, half, count, stages):
    levels = []
    for row in rows:
        sums = np.bincount(half, weights=row, minlength=count)[:count]
        if stages['pairs'] == 'levels':
            pairs = np.rint(sums).astype(np.int64)
            pairs = pairs[:-1] + pairs[1:]
            levels.append(search.requantize(pairs, stages['shift']))
        else:
            levels.append(sums[:-1] + sums[1:])
    return np.array(levels)


def dwell_sums(levels, signs, base, dwells):
    # D[d, row] of the hypothesis whose epoch starts at pair base
    length = signs.shape[1]
    sums = np.zeros((dwells, len(levels)))
    for row, stream in enumerate(levels):
        window = stream[base:base + 2 * dwells * length:2].reshape(dwells, length)
        sums[:, row] = window.astype(np.float64) @ signs[row]
    return sums


# LOSS LADDER

def measure(stages, cn0=55.0, length=REFERENCE_LENGTH, dwells=40, batches=4, delay_half=0.0,
            offset_hz=0.0, seed=1, sigma=SIGMA):
    # Signal energy per dwell over the noise variance of one row sum. The
    # energy is the power at the better of the two hypotheses next to the
    # signal less the mean power of 24 hypotheses well away from it. The
    # variance comes from the same noise without the signal, because the
    # other components' cross-correlation adds to the far hypotheses at this
    # C/N0 and would not at 40 dB-Hz. The same seed gives the same samples
    # for every stage.
    rng = np.random.default_rng(seed)
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    w_carr, w_code = word(1000.0), code_word(1000.0)
    base = search.LEAD_IN
    far = [base + 2 * (40 + 23 * s) for s in range(24)]
    half_chips = far[-1] + 2 * dwells * length + 4
    count = search.first_sample(half_chips, w_code)
    near, noise, quiet = [], [], []
    for batch in range(batches):
        for level, store in ((cn0, 'signal'), (None, 'quiet')):
            values = bin_samples(codes, level, w_carr, w_code, base + delay_half, offset_hz, count,
                                 np.random.default_rng(seed * 1000 + batch), sigma)
            products, half = front(values, w_carr, w_code, stages)
            rows, row_codes = rule_rows(products, stages['rule'])
            levels = pair_levels(rows, half, half_chips, stages)
            signs = 1 - 2 * codes[row_codes].astype(np.int64)
            if store == 'signal':
                near.append([dwell_sums(levels, signs, base + step, dwells) for step in (0, 1)])
                noise.append([dwell_sums(levels, signs, p, dwells) for p in far])
            else:
                quiet.append([dwell_sums(levels, signs, p, dwells) for p in far])
    near = np.concatenate(near, axis=1)          # hypothesis, dwell, row
    noise = np.concatenate(noise, axis=1)
    variance = float(np.mean(np.concatenate(quiet, axis=1) ** 2))
    powers = np.sum(near ** 2, axis=2)
    noise_power = float(np.mean(np.sum(noise ** 2, axis=2)))
    energies = np.mean(powers, axis=1) - noise_power
    truncated = np.mean(np.floor(powers / 16), axis=1) * 16 - noise_power
    best = int(np.argmax(energies))
    spread = np.std(powers[best]) / math.sqrt(powers.shape[1])
    return {'energy': float(energies[best]) / variance, 'truncated': float(truncated[best]) / variance,
            'error': float(spread) / variance, 'variance': variance, 'rows': near.shape[2],
            'dwells': powers.shape[1], 'hypothesis': best}


def theory(cn0, length=REFERENCE_LENGTH):
    # C T / N0 of one dwell, T one code epoch at the nominal chip rate
    return 10 ** (cn0 / 10) * length / CHIP_RATE


def ladder_steps():
    lower = {'converter': False, 'carrier': 'exact', 'subcarrier': 'exact', 'pairs': 'float',
             'rule': 'lower', 'shift': 7}
    steps = [('one code, lower sideband wiped coherently, all stages ideal', dict(lower))]
    step = dict(lower, converter=True)
    steps.append(('4-bit converter', step))
    step = dict(step, carrier='table')
    steps.append(('carrier table', step))
    step = dict(step, subcarrier='table')
    steps.append(('eight-phase subcarrier table', step))
    step = dict(step, rule='four')
    steps.append(('four products of Equation 8-32 instead of the lower sideband', step))
    step = dict(step, pairs='levels')
    steps.append(('pairs requantized to eight levels (bank as built)', step))
    return steps


def ladder(args):
    cn0 = args.reference_cn0
    ideal = theory(cn0)
    print(f'C/N0 {cn0:g} dB-Hz, L = {REFERENCE_LENGTH}, C T/N0 = {10 * math.log10(ideal):.2f} dB')
    print('| step | rows | E/v per dwell | SNR per dwell dB | step dB | signal / noise mean of T dB |')
    print('|---|---|---|---|---|---|')
    previous = 10 * math.log10(ideal)
    print(f'| theory: C T/N0, all four components | 2 | {2 * ideal:.2f} | {previous:.2f} | - | '
          f'{previous:.2f} |')
    for label, stages in ladder_steps():
        result = measure(stages, cn0, dwells=args.ladder_dwells, batches=args.batches, seed=args.seed)
        snr = 10 * math.log10(result['energy'] / 2)
        ratio = 10 * math.log10(result['energy'] / result['rows'])
        error = 10 * math.log10(1 + result['error'] / result['energy'])
        print(f'| {label} | {result["rows"]} | {result["energy"]:.2f} | {snr:.2f} (±{error:.2f}) | '
              f'{snr - previous:+.2f} | {ratio:.2f} |')
        previous = snr
    built = dict(AS_BUILT)
    result = measure(built, cn0, dwells=args.ladder_dwells, batches=args.batches, seed=args.seed)
    print(f'| E truncated by >> 4 | 4 | {result["truncated"]:.2f} | '
          f'{10 * math.log10(result["truncated"] / 2):.2f} | '
          f'{10 * math.log10(result["truncated"] / result["energy"]):+.2f} | - |')
    print()
    print('Straddle, bank as built: best of the two hypotheses next to the signal')
    print('| code offset chip | carrier offset Hz | E/v per dwell | loss dB | theory dB |')
    print('|---|---|---|---|---|')
    for delay, offset in ((0.0, 0.0), (0.125, 0.0), (0.25, 0.0), (0.0, 125.0), (0.0, 250.0)):
        result = measure(built, cn0, dwells=args.ladder_dwells, batches=args.batches, seed=args.seed,
                         delay_half=2 * delay, offset_hz=offset)
        if delay == 0 and offset == 0:
            aligned = result['energy']
        expected = 20 * math.log10((1 - delay) * np.sinc(offset * REFERENCE_LENGTH / CHIP_RATE))
        print(f'| {delay} | {offset:g} | {result["energy"]:.2f} | '
              f'{10 * math.log10(result["energy"] / aligned):+.2f} | {expected:+.2f} |')
    print()
    print('Proposed rules, pairs requantized')
    print('| rule | PAIR_SHIFT | rows | E/v per dwell | SNR per dwell dB |')
    print('|---|---|---|---|---|')
    for rule, shift in (('four', 6), ('four', 7), ('four', 8), ('lower', 7), ('lower', 8),
                        ('sidebands', 7), ('sidebands', 8), ('all', 8)):
        result = measure(dict(AS_BUILT, rule=rule, shift=shift), cn0, dwells=args.ladder_dwells,
                         batches=args.batches, seed=args.seed)
        print(f'| {rule} | {shift} | {result["rows"]} | {result["energy"]:.2f} | '
              f'{10 * math.log10(result["energy"] / 2):.2f} |')


# CHI-SQUARE WITH AN EVEN NUMBER OF DEGREES OF FREEDOM

def chi2_sf(x, dof):
    # P(X > x) = exp(-x/2) * sum over i < dof/2 of (x/2)^i / i!
    half = np.asarray(x, dtype=np.float64) / 2
    term = np.exp(-half)
    total = np.array(term)
    for i in range(1, dof // 2):
        term = term * half / i
        total = total + term
    return total


def chi2_isf(probability, dof):
    probability = np.asarray(probability, dtype=np.float64)
    low = np.zeros_like(probability)
    high = np.full_like(probability, dof + 200.0 + 40 * math.sqrt(dof))
    for _ in range(80):
        middle = (low + high) / 2
        above = chi2_sf(middle, dof) > probability
        low = np.where(above, middle, low)
        high = np.where(above, high, middle)
    return (low + high) / 2


# SWEEP MODEL

class Sweep:
    # One sweep in the correlation domain. Row sums have unit noise variance.
    # The signal's nearest bin and its two neighbours each hold four
    # hypotheses with signal (code offsets 0.5+d, d, 0.5-d, 1-d chip, with
    # neighbours' noise correlated by 0.5); every other cell is chi-square
    # with rows*dwells degrees of freedom.

    def __init__(self, length, dwells, rows, energy, false_alarm=0.01, doppler=DOPPLER):
        self.length = length
        self.dwells = dwells
        self.rows = rows
        self.energy = energy                 # E/v per dwell, aligned, bin centre
        self.dwell_s = length / CHIP_RATE
        self.width = 1 / (2 * self.dwell_s)
        self.bins = search.bin_count(length, doppler)
        self.rounds = search.rounds(length)
        self.cells = self.bins * 2 * length
        self.dof = rows * dwells
        self.cell_false_alarm = -math.expm1(math.log1p(-false_alarm) / self.cells)
        self.threshold = float(chi2_isf(self.cell_false_alarm, self.dof))

    def median_peak(self):
        # median of the largest noise cell of a sweep
        return float(chi2_isf(-math.expm1(math.log(0.5) / self.cells), self.dof))

    def noise_max(self, count, rng, size):
        # largest of count chi-square cells by inversion of the CDF
        u = rng.uniform(size=size)
        return chi2_isf(-np.expm1(np.log(u) / count), self.dof)

    def signal_round(self, frequency, d, scale, rng):
        # largest power of the four cells with signal and of the round's other cells
        trials = len(d)
        mixing = np.linalg.cholesky(np.eye(4) + 0.5 * (np.eye(4, k=1) + np.eye(4, k=-1)))
        correlation = np.stack([0.5 - d, 1 - d, 0.5 + d, d], axis=1)
        amplitude = (np.sqrt(self.energy * scale) * correlation
                     * np.sinc(frequency * self.dwell_s)[:, None])
        noise = rng.standard_normal((trials, self.dwells, self.rows, 4)) @ mixing.T
        noise[:, :, 0, :] += amplitude[:, None, :]
        best = np.sum(noise ** 2, axis=(1, 2)).max(axis=1)
        return best, self.noise_max(search.HYPOTHESES - 4, rng, trials)

    def run(self, trials, rng, scale=1.0, signal=True, straddle=True):
        # outcome per trial: 1 detection on a signal cell, 0 none, -1 a noise cell
        outcome = np.zeros(trials, dtype=np.int64)
        done = np.zeros(trials, dtype=bool)
        first_noise = rng.geometric(self.cell_false_alarm, trials) - 1.0
        if signal:
            nearest = rng.integers(0, self.bins, trials)
            offset = rng.uniform(-0.5, 0.5, trials) * self.width * straddle
            for shift in (-1, 0, 1):
                number = nearest + shift
                present = (number >= 0) & (number < self.bins)
                frequency = offset - shift * self.width
                rounds = rng.integers(0, self.rounds, trials)
                start = number * 2.0 * self.length + search.HYPOTHESES * rounds
                d = rng.uniform(0, 0.5, trials) * straddle
                best, others = self.signal_round(frequency, d, scale, rng)

                earlier = present & ~done & (first_noise < start)
                outcome[earlier] = -1
                done |= earlier
                passes = present & ~done & (np.maximum(best, others) > self.threshold)
                outcome[passes] = np.where(best >= others, 1, -1)[passes]
                done |= passes
        later = ~done & (first_noise < self.cells)
        outcome[later] = -1
        return outcome


def wilson(successes, trials, z=1.96):
    if trials == 0:
        return (0.0, 1.0)
    p = successes / trials
    centre = (p + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z * math.sqrt(p * (1 - p) / trials + z * z / (4 * trials ** 2)) / (1 + z * z / trials)
    return max(0.0, centre - half), min(1.0, centre + half)


def calibration(args):
    # E/v per dwell at the reference C/N0 and L = 10230, aligned at a bin
    # centre, and the noise variance of one row sum
    if args.rule == 'theory':
        return {'cn0': args.reference_cn0, 'energy': 2 * theory(args.reference_cn0), 'rows': 2,
                'variance': None}
    if args.reference_energy is not None:
        return {'cn0': args.reference_cn0, 'energy': args.reference_energy,
                'rows': len(RULES[args.rule]), 'variance': args.row_variance}
    stages = dict(AS_BUILT, rule=args.rule, shift=args.shift)
    if args.front == 'ideal':
        stages.update(converter=False, carrier='exact', subcarrier='exact', pairs='float')
    result = measure(stages, args.reference_cn0, dwells=args.ladder_dwells, batches=args.batches,
                     seed=args.seed)
    print(f'rule {args.rule}, {args.front} front end, PAIR_SHIFT {args.shift}: E/v per dwell {result["energy"]:.2f} '
          f'(±{result["error"]:.2f}) at {args.reference_cn0:g} dB-Hz, L = {REFERENCE_LENGTH}, '
          f'row variance {result["variance"]:.0f}')
    return {'cn0': args.reference_cn0, 'energy': result['energy'], 'rows': result['rows'],
            'variance': result['variance']}


def sweep_for(reference, cn0, length, dwells, args):
    energy = reference['energy'] * 10 ** ((cn0 - reference['cn0']) / 10) * length / REFERENCE_LENGTH
    if args.coherent:
        return Sweep(length, 1, reference['rows'], energy * dwells, args.false_alarm)
    return Sweep(length, dwells, reference['rows'], energy, args.false_alarm)


def detection(args):
    reference = calibration(args)
    rng = np.random.default_rng(args.seed)
    for length in args.lengths:
        print(f'L = {length}, {search.bin_count(length)} bins, {search.rounds(length)} rounds per bin, '
              f'false alarm per sweep {args.false_alarm}, {args.trials} trials per point')
        print('| N | sweep s | threshold / noise mean | threshold / median noise peak | THRESHOLD | '
              'C/N0 dB-Hz | detected | wrong cell | missed | detected, 95% interval |')
        print('|---|---|---|---|---|---|---|---|---|---|')
        for dwells in args.dwells:
            seconds = search.sweep_time(length, dwells, search.bin_count(length))
            for cn0 in args.cn0:
                sweep = sweep_for(reference, cn0, length, dwells, args)
                outcome = sweep.run(args.trials, rng, straddle=args.straddle)
                found = int(np.sum(outcome == 1))
                low, high = wilson(found, args.trials)
                register = '-'
                if reference['variance'] is not None:
                    value = sweep.threshold * reference['variance'] * length / REFERENCE_LENGTH / 16
                    register = f'{value:,.0f}'
                print(f'| {dwells} | {seconds:.2f} | {sweep.threshold / sweep.dof:.2f} | '
                      f'{sweep.threshold / sweep.median_peak():.3f} | {register} | '
                      f'{cn0:g} | {found / args.trials:.3f} | {np.mean(outcome == -1):.3f} | '
                      f'{np.mean(outcome == 0):.3f} | {low:.3f} to {high:.3f} |')
        print()


def required(args):
    # C/N0 at which the detected fraction reaches the target, with the draws
    # kept fixed while the signal scales
    reference = calibration(args)
    print(f'C/N0 for {args.target:.0%} detection, false alarm per sweep {args.false_alarm}, '
          f'{args.trials} trials, straddle {args.straddle}, coherent {args.coherent}')
    print('| L | N | rows | E/v per dwell at 40 dB-Hz | required C/N0 dB-Hz |')
    print('|---|---|---|---|---|')
    for length in args.lengths:
        for dwells in args.dwells:
            sweep = sweep_for(reference, 40.0, length, dwells, args)
            low, high = -20.0, 30.0
            for _ in range(16):
                middle = (low + high) / 2
                outcome = sweep.run(args.trials, np.random.default_rng(args.seed),
                                    scale=10 ** (middle / 10), straddle=args.straddle)
                if np.mean(outcome == 1) >= args.target:
                    high = middle
                else:
                    low = middle
            energy = sweep.energy / (dwells if args.coherent else 1)
            print(f'| {length} | {dwells} | {sweep.rows} | {energy:.2f} | {40 + high:.2f} |')


# ONE ROUND OF THE BIT-EXACT BANK

def round_check(args):
    # Round 0 of one bin of the bit-exact bank with the signal's epoch near
    # hypothesis 100, a random code offset within a half chip and a carrier
    # offset within half a bin, against the correlation-domain round with the
    # same threshold. A detection counts when the round passes the threshold
    # on a hypothesis within a chip of the signal.
    reference = calibration(args)
    rng = np.random.default_rng(args.seed)
    length = REFERENCE_LENGTH
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    print('| C/N0 dB-Hz | N | trials | bit-exact round detected | 95% interval | model round detected |')
    print('|---|---|---|---|---|---|')
    for dwells in args.dwells:
        for cn0 in args.cn0:
            sweep = sweep_for(reference, cn0, length, dwells, args)
            threshold = int(sweep.threshold * reference['variance'] / 16)
            w_carr, w_code = word(1000.0), code_word(1000.0)
            settings = {'arm': 0, 'code_len': length, 'dwells': dwells, 'pair_shift': args.shift,
                        'code': 1, 'bins': 1, 'carr_first': w_carr, 'carr_step': 0,
                        'code_first': w_code, 'code_step': 0, 'threshold': threshold}
            count = search.first_sample(search.LEAD_IN + search.round_half_chips(length, dwells),
                                        w_code) + 16
            found = 0
            for trial in range(args.trials):
                d = rng.uniform(0, 0.5)
                offset = rng.uniform(-0.5, 0.5) * sweep.width
                start = search.LEAD_IN + 100 + 2 * d
                values = bin_samples(codes, cn0, w_carr, w_code, start, offset, count, rng)
                ci, cq = convert(values)
                result = search.run_sweep(ci, cq, 0, settings, codes[1])
                if result['state'] == search.DETECTED:
                    found += abs(result['detection']['hypothesis'] + search.LEAD_IN
                                 - (start - 0.0)) <= 2.0
            model_rng = np.random.default_rng(args.seed + 1)
            size = 20000
            d = model_rng.uniform(0, 0.5, size)
            frequency = model_rng.uniform(-0.5, 0.5, size) * sweep.width
            best, others = sweep.signal_round(frequency, d, 1.0, model_rng)
            model = np.mean((best > sweep.threshold) & (best >= others))
            low, high = wilson(found, args.trials)
            print(f'| {cn0:g} | {dwells} | {args.trials} | {found / args.trials:.3f} | '
                  f'{low:.3f} to {high:.3f} | {model:.3f} |')


# WHOLE SWEEPS OF THE BIT-EXACT BANK

def sweep_check(args):
    # Whole sweeps of the bit-exact bank with a short code, so that every
    # bin and round runs, against the correlation-domain sweep of the same
    # size. The signal takes a random delay and a carrier anywhere in the
    # bins' range; noise-only sweeps count false alarms.
    length, dwells = args.sweep_length, args.dwells[0]
    reference = calibration(args)
    rng = np.random.default_rng(args.seed)
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    model = Sweep(length, dwells, reference['rows'], 0.0, args.false_alarm)
    variance = reference['variance'] * length / REFERENCE_LENGTH
    threshold = int(model.threshold * variance / 16)
    width, bins = model.width, model.bins
    first = -(bins - 1) / 2 * width
    settings = {'arm': 0, 'code_len': length, 'dwells': dwells, 'pair_shift': args.shift,
                'code': 1, 'bins': bins, 'carr_first': word(first), 'carr_step': word(width),
                'code_first': code_word(first), 'code_step': word(width * CHIP_RATE / CARRIER),
                'threshold': threshold}
    count = sum(search.first_sample(search.bin_half_chips(length, dwells),
                                    search.bin_words(settings, number)[1])
                for number in range(bins)) + 64
    print(f'L = {length}, N = {dwells}, {bins} bins of {width:.0f} Hz, THRESHOLD {threshold}, '
          f'{args.trials} sweeps per line')
    print('| C/N0 dB-Hz | bit-exact detected | wrong cell | 95% interval of detected | '
          'model detected | model wrong cell |')
    print('|---|---|---|---|---|---|')
    for cn0 in args.cn0:
        found = wrong = 0
        for trial in range(args.trials):
            doppler = rng.uniform(-0.5, 0.5) * bins * width
            delay = rng.uniform(0, length)
            t = np.arange(count) / FS
            phase = CHIP_RATE * (t + doppler * t / CARRIER) - delay
            chip = np.floor(phase).astype(np.int64)
            epoch = np.floor_divide(chip, length)
            symbols = 1 - 2 * rng.integers(0, 2, (4, int(epoch.max()) + 2))
            signs = (1 - 2 * codes[:, np.mod(chip, length)].astype(np.float64)) * symbols[:, epoch + 1]
            sub = np.exp(2j * np.pi * 1.5 * phase)
            values = amplitude(None if cn0 < 0 else cn0) * np.exp(
                2j * np.pi * (doppler * t + rng.uniform())) * (
                (signs[0] + 1j * signs[1]) * np.conj(sub) + (signs[2] + 1j * signs[3]) * sub)
            values += SIGMA * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            ci, cq = convert(values)
            result = search.run_sweep(ci, cq, 0, settings, codes[1])
            if result['state'] == search.DETECTED:
                start = result['detection']['start']
                offset = (CHIP_RATE * (start / FS) * (1 + doppler / CARRIER) - delay) % length
                if cn0 >= 0 and min(offset, length - offset) < 1.0:
                    found += 1
                else:
                    wrong += 1
        if cn0 < 0:
            energy = 0.0
        else:
            energy = reference['energy'] * 10 ** ((cn0 - reference['cn0']) / 10) * length / REFERENCE_LENGTH
        model.energy = energy
        outcome = model.run(20000, np.random.default_rng(args.seed + 1), signal=cn0 >= 0)
        low, high = wilson(found, args.trials)
        label = 'noise only' if cn0 < 0 else f'{cn0:g}'
        print(f'| {label} | {found / args.trials:.3f} | {wrong / args.trials:.3f} | '
              f'{low:.3f} to {high:.3f} | {np.mean(outcome == 1):.3f} | {np.mean(outcome == -1):.3f} |')


# NOISE OF THE BIT-EXACT BANK

def noise_check(args):
    # Powers T of the bit-exact bank on noise alone against the chi-square
    # law with 4N degrees of freedom scaled by the measured row variance.
    rng = np.random.default_rng(args.seed)
    length = args.noise_length
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    for dwells in args.dwells:
        w_carr, w_code = word(1000.0), code_word(1000.0)
        settings = {'arm': 0, 'code_len': length, 'dwells': dwells, 'pair_shift': 7, 'code': 1,
                    'bins': 1, 'carr_first': w_carr, 'carr_step': 0, 'code_first': w_code,
                    'code_step': 0, 'threshold': 1 << 40}
        powers = []
        count = search.first_sample(search.bin_half_chips(length, dwells), w_code) + 64
        for sweep in range(args.sweeps):
            values = SIGMA * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            ci, cq = convert(values)
            search.run_sweep(ci, cq, 0, settings, codes[1], powers)
        cells = np.concatenate(powers)[:2 * length * args.sweeps]
        scale = np.mean(cells) / (4 * dwells)
        print(f'L = {length}, N = {dwells}: {len(cells)} cells, mean T {np.mean(cells):.1f}, '
              f'row variance {16 * scale:.1f} per dwell, {16 * scale / length:.3f} per chip')
        print('| cell probability (chi-square) | threshold / mean | cells above | expected |')
        print('|---|---|---|---|')
        for probability in (1e-1, 1e-2, 1e-3, 1e-4):
            threshold = float(chi2_isf(probability, 4 * dwells)) * scale
            above = int(np.sum(cells > threshold))
            print(f'| {probability:g} | {threshold / np.mean(cells):.3f} | {above} | '
                  f'{probability * len(cells):.1f} |')
        print()


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog='python3 -m model.acquisition')
    parser.add_argument('experiment', choices=['ladder', 'detection', 'required',
                                               'round', 'sweep', 'noise'])
    parser.add_argument('--cn0', type=float, nargs='+', default=[40.0, 45.0])
    parser.add_argument('--dwells', type=int, nargs='+', default=[1, 2, 4, 8, 10, 16])
    parser.add_argument('--lengths', type=int, nargs='+', default=[10230, 16384])
    parser.add_argument('--trials', type=int, default=2000)
    parser.add_argument('--batches', type=int, default=4)
    parser.add_argument('--false-alarm', type=float, default=0.01,
                        help='false-alarm probability per sweep that sets the threshold')
    parser.add_argument('--rule', choices=['theory'] + list(RULES), default='four',
                        help='statistic: theory is C T/N0 of all four components in one cell')
    parser.add_argument('--shift', type=int, default=7, help='PAIR_SHIFT of the rule')
    parser.add_argument('--front', choices=['built', 'ideal'], default='built',
                        help='ideal: float samples, exact carrier and subcarrier, float pairs')
    parser.add_argument('--no-straddle', dest='straddle', action='store_false',
                        help='signal at a bin centre and on a hypothesis')
    parser.add_argument('--coherent', action='store_true',
                        help='the N dwells as one coherent dwell, for the non-coherent loss')
    parser.add_argument('--reference-cn0', type=float, default=55.0)
    parser.add_argument('--ladder-dwells', type=int, default=40)
    parser.add_argument('--reference-energy', type=float, default=None,
                        help='E/v per dwell at the reference C/N0 and L = 10230, instead of a '
                             'measurement')
    parser.add_argument('--row-variance', type=float, default=None,
                        help='noise variance of one row sum per dwell at L = 10230')
    parser.add_argument('--target', type=float, default=0.9)
    parser.add_argument('--noise-length', type=int, default=1023)
    parser.add_argument('--sweep-length', type=int, default=1023)
    parser.add_argument('--sweeps', type=int, default=20)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    {'ladder': ladder, 'detection': detection, 'required': required,
     'round': round_check, 'sweep': sweep_check, 'noise': noise_check}[args.experiment](args)


if __name__ == '__main__':
    main()
