import math

import numpy as np

from model import acquisition, search


def noise_samples(count, seed):
    rng = np.random.default_rng(seed)
    return acquisition.SIGMA * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


# FLOAT TWIN AGAINST THE BIT-EXACT BANK

def test_twin_as_built_gives_the_bank_powers():
    rng = np.random.default_rng(11)
    length, dwells = 300, 2
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    w_carr, w_code = acquisition.word(-1500.0), acquisition.code_word(-1500.0)
    half_chips = search.bin_half_chips(length, dwells)
    count = search.first_sample(half_chips, w_code) + 10
    values = acquisition.bin_samples(codes, 62.0, w_carr, w_code, 40.0, 0.0, count, rng)
    ci, cq = acquisition.convert(values)

    rows, half = search.products(ci, cq, w_carr, w_code)
    products, twin_half = acquisition.front(values, w_carr, w_code, acquisition.AS_BUILT)
    assert np.array_equal(rows, products) and np.array_equal(half, twin_half)

    sums = search.half_chip_sums(rows, half, half_chips)
    levels = search.requantize(sums[:, :-1] + sums[:, 1:], 7)
    power = search.round_powers(levels, search.LEAD_IN, 1 - 2 * codes[1].astype(np.int64), dwells)
    rule_rows, row_codes = acquisition.rule_rows(products, 'four')
    twin_levels = acquisition.pair_levels(rule_rows, half, half_chips, acquisition.AS_BUILT)
    signs = 1 - 2 * codes[row_codes].astype(np.int64)
    for i in (0, 38, 39, 40, 41, 189):
        dwell = acquisition.dwell_sums(twin_levels, signs, search.LEAD_IN + i, dwells)
        total = sum(int(np.sum(dwell[d].astype(np.int64) ** 2)) >> 4 for d in range(dwells))
        assert total == power[i]
    # the signal's epoch starts at half chip 40, hypothesis 38 of round 0
    assert int(np.argmax(power)) == 38


def test_sideband_rule_with_one_code_is_twice_the_four_powers():
    rng = np.random.default_rng(12)
    length = 200
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    codes[3] = codes[1]
    w_carr, w_code = acquisition.word(700.0), acquisition.code_word(700.0)
    half_chips = 2 * length + 20
    count = search.first_sample(half_chips, w_code)
    values = acquisition.bin_samples(codes, 60.0, w_carr, w_code, 4.0, 0.0, count, rng)
    stages = dict(acquisition.AS_BUILT, pairs='float')
    products, half = acquisition.front(values, w_carr, w_code, stages)
    totals = {}
    for rule in ('four', 'sidebands'):
        rows, row_codes = acquisition.rule_rows(products, rule)
        levels = acquisition.pair_levels(rows, half, half_chips, stages)
        signs = 1 - 2 * codes[row_codes].astype(np.int64)
        totals[rule] = [float(np.sum(acquisition.dwell_sums(levels, signs, base, 1) ** 2))
                        for base in (2, 3, 4, 5, 9)]
    assert np.allclose(totals['sidebands'], 2 * np.array(totals['four']), rtol=1e-12)


def test_one_code_takes_a_quarter_of_the_carrier_power():
    # the ideal lower-sideband correlation holds C T/N0 / 4 of the theory
    length, cn0 = 1023, 65.0
    ideal = dict(converter=False, carrier='exact', subcarrier='exact', pairs='float', rule='lower',
                 shift=7)
    result = acquisition.measure(ideal, cn0, length=length, dwells=40, batches=1, seed=4)
    expected = 2 * acquisition.theory(cn0, length) / 4
    assert abs(10 * math.log10(result['energy'] / expected)) < 0.3


# NOISE LAW OF THE THRESHOLD

def test_chi_square_tail():
    assert math.isclose(float(acquisition.chi2_sf(6.0, 2)), math.exp(-3.0), rel_tol=1e-12)
    assert math.isclose(float(acquisition.chi2_sf(4.0, 4)), 3 * math.exp(-2.0), rel_tol=1e-12)
    for dof in (4, 40, 64):
        x = float(acquisition.chi2_isf(1e-6, dof))
        assert math.isclose(float(acquisition.chi2_sf(x, dof)), 1e-6, rel_tol=1e-6)


def test_bank_noise_powers_follow_chi_square():
    # Noise cells of the bit-exact bank above the chi-square threshold for one
    # cell in a hundred, within four standard deviations of the binomial count.
    rng = np.random.default_rng(13)
    length, dwells = 256, 2
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    w_carr, w_code = acquisition.word(300.0), acquisition.code_word(300.0)
    settings = {'arm': 0, 'code_len': length, 'dwells': dwells, 'pair_shift': 7, 'code': 1,
                'bins': 1, 'carr_first': w_carr, 'carr_step': 0, 'code_first': w_code,
                'code_step': 0, 'threshold': 1 << 40}
    count = search.first_sample(search.bin_half_chips(length, dwells), w_code) + 64
    powers = []
    for seed in range(12):
        ci, cq = acquisition.convert(noise_samples(count, 100 + seed))
        search.run_sweep(ci, cq, 0, settings, codes[1], powers)
    per_bin = search.rounds(length)
    cells = np.concatenate([np.concatenate(powers[n:n + per_bin])[:2 * length]
                            for n in range(0, len(powers), per_bin)])
    scale = np.mean(cells) / (4 * dwells)
    threshold = float(acquisition.chi2_isf(0.01, 4 * dwells)) * scale
    above = int(np.sum(cells > threshold))
    expected = 0.01 * len(cells)
    assert abs(above - expected) < 4 * math.sqrt(expected)


def test_sweep_threshold_spreads_the_false_alarm_over_its_cells():
    sweep = acquisition.Sweep(10230, 10, 4, 0.0, false_alarm=0.01)
    assert sweep.bins == 17 and sweep.cells == 17 * 20460
    per_sweep = 1 - (1 - float(acquisition.chi2_sf(sweep.threshold, 40))) ** sweep.cells
    assert math.isclose(per_sweep, 0.01, rel_tol=1e-6)
