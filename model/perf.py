import argparse
import math
import os
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import loop, tables
from .loop import LoopChannel

# Loop performance in the correlation domain. The channel is replaced by a
# float model that draws each dump's 16 accumulators from the true code,
# subcarrier and carrier errors with the channel's gains and noise; the
# accumulators are rounded to integers and handed to the bit-exact loop.

FS = 120e6
CHIP_RATE = 10.23e6
SUB_RATE = 15.345e6
CARRIER = 1191.795e6
WORD_HZ = FS / 2 ** 32
CODE_LEN = 10230
SEC_LEN = 100
PROMPT_DELAY = 4
LATE_DELAY = 8
POINTS = 16                     # phase samples per dump
SUB_NS = 1e9 / SUB_RATE
CHIP_M = 299792458.0 / CHIP_RATE
MASK32 = (1 << 32) - 1
GRID = 4096                     # subcarrier correlation table


# CHANNEL GAINS

def quantizer(sigma):
    # Bussgang gain and output variance of the 4-bit converter (levels 2c-15)
    steps = np.arange(-14, 15, 2)
    gain = np.sum(2 * np.exp(-steps ** 2 / (2 * sigma ** 2)) / (sigma * math.sqrt(2 * math.pi)))
    edges = np.concatenate([[-np.inf], steps, [np.inf]])
    levels = np.arange(-15, 16, 2)
    cdf = np.array([0.5 * (1 + math.erf(edge / (sigma * math.sqrt(2)))) if np.isfinite(edge)
                    else (0.0 if edge < 0 else 1.0) for edge in edges])
    variance = np.sum(levels ** 2 * np.diff(cdf))
    return gain, variance


def carrier_gain():
    # mean of conj(table) * exp(j2*pi*theta) over theta, and mean table power
    fine = 64
    k = np.repeat(np.arange(64), fine)
    theta = (k + (np.tile(np.arange(fine), 64) + 0.5) / fine) / 64
    table = np.array(tables.CARR_COS)[k] + 1j * np.array(tables.CARR_SIN)[k]
    gain = np.mean(np.conj(table) * np.exp(2j * np.pi * theta))
    power = np.mean(np.abs(np.array(tables.CARR_COS) + 1j * np.array(tables.CARR_SIN)) ** 2)
    return gain, power


def sub_table(phase):
    p = np.floor(np.mod(phase, 1.0) * 8).astype(int)
    return np.array(tables.SUB_C)[p] + 1j * np.array(tables.SUB_S)[p]


def sub_signal(phase, shape):
    if shape == 'ideal':
        return np.exp(2j * np.pi * phase)
    p = np.floor(np.mod(phase, 1.0) * 8)
    return np.exp(2j * np.pi * (p + 0.5) / 8)


def sub_correlation(shape):
    # S_a(e) = mean over psi of T(psi) * conj(sc(psi + e)); S_b = conj(S_a)
    psi = (np.arange(GRID) + 0.5) / GRID
    table = sub_table(psi)
    shifts = np.arange(GRID) / GRID
    values = np.array([np.mean(table * np.conj(sub_signal(psi + e, shape))) for e in shifts])
    return values


class Gains:

    def __init__(self, sigma, shape='ideal'):
        self.sigma = sigma
        self.shape = shape
        self.q_gain, self.q_var = quantizer(sigma)
        self.c_gain, self.c_power = carrier_gain()
        self.sub = sub_correlation(shape)
        # B per component: quantized noise through the table, plus the rounding
        # of (v + 4) >> 3 over v uniform modulo 8
        self.b_var = self.q_var * self.c_power / 64 + 63 / 768
        self.y_var = self.b_var * 29

    def amplitude(self, cn0_dbhz):
        # per-component amplitude in levels before quantization, four equal
        # components sharing C
        if cn0_dbhz is None:
            return 0.0
        cn0 = 10 ** (cn0_dbhz / 10)
        return math.sqrt(cn0 * 2 * self.sigma ** 2 / FS / 4)

    def sub_lookup(self, error):
        index = np.floor(np.mod(error, 1.0) * GRID).astype(int)
        return self.sub[index]

    def prompt_noise(self, samples, shift=0):
        return math.sqrt(samples * self.y_var) / 2 ** shift


def code_correlation(offset):
    return np.maximum(0.0, 1.0 - np.abs(offset))


# FAST CHANNEL

class FastChannel:

    def __init__(self, gains, cn0_dbhz, rng):
        self.gains = gains
        self.amp = gains.amplitude(cn0_dbhz) * gains.q_gain * gains.c_gain / 8
        self.rng = rng

    def noise(self, samples, samples_per_chip):
        # prompt, early, late of one pilot overlap by the chip fraction they share
        rho1 = max(0.0, 1 - PROMPT_DELAY / samples_per_chip)
        rho2 = max(0.0, 1 - LATE_DELAY / samples_per_chip)
        cov = np.array([[1, rho1, rho1], [rho1, 1, rho2], [rho1, rho2, 1]])
        chol = np.linalg.cholesky(cov)
        sd = math.sqrt(samples * self.gains.y_var)
        # rows prompt, early, late; columns a.re, a.im, b.re, b.im
        pel = chol @ self.rng.standard_normal((3, 4)) * sd
        data = self.rng.standard_normal(4) * sd
        return data, pel

    def mean_values(self, samples, tau, e_sub, e_carr, delta, chips):
        values = self.signal(samples, tau, e_sub, e_carr, delta, chips)
        return [part for name in ('Da', 'Pa', 'Db', 'Pb', 'Ea', 'La', 'Eb', 'Lb')
                for part in (values[name].real, values[name].imag)]

    def signal(self, samples, tau, e_sub, e_carr, delta, chips):
        rotate = np.exp(2j * np.pi * e_carr)
        sub_a = self.gains.sub_lookup(e_sub)
        sub_b = np.conj(sub_a)
        scale = self.amp * samples

        def mean(offset, sub):
            return scale * np.mean(code_correlation(tau + offset) * sub * rotate)

        d_a, q_a, d_b, q_b = chips
        values = {
            'Da': d_a * mean(0, sub_a), 'Pa': 1j * q_a * mean(0, sub_a),
            'Db': d_b * mean(0, sub_b), 'Pb': 1j * q_b * mean(0, sub_b),
            'Ea': 1j * q_a * mean(-delta, sub_a), 'La': 1j * q_a * mean(delta, sub_a),
            'Eb': 1j * q_b * mean(-delta, sub_b), 'Lb': 1j * q_b * mean(delta, sub_b),
        }
        return values

    def dump(self, samples, tau, e_sub, e_carr, delta, chips):
        values = self.signal(samples, tau, e_sub, e_carr, delta, chips)
        data, pel = self.noise(samples, 1.0 / delta * PROMPT_DELAY)
        values['Da'] += data[0] + 1j * data[1]
        values['Db'] += data[2] + 1j * data[3]
        for row, (name_a, name_b) in enumerate((('Pa', 'Pb'), ('Ea', 'Eb'), ('La', 'Lb'))):
            values[name_a] += pel[row, 0] + 1j * pel[row, 1]
            values[name_b] += pel[row, 2] + 1j * pel[row, 3]
        acc = []
        for name in ('Da', 'Pa', 'Db', 'Pb', 'Ea', 'La', 'Eb', 'Lb'):
            acc += [int(np.rint(values[name].real)), int(np.rint(values[name].imag))]
        return [loop.wrap(value, 28) for value in acc]


# RULE PROPOSALS
# Variants of the loop engine that the specification does not have, kept
# here so that their figures can be set against the specified rules.

class ProposedLoopChannel(LoopChannel):

    def __init__(self, channel, regs, rules):
        super().__init__(channel, regs)
        self.rules = set(rules)

    def start(self):
        message = super().start()
        if 'grace' in self.rules:
            self.code_li = loop.wrap(loop.register(self.regs, 'T_LOSS', signed=True) << 5,
                                     loop.INDICATOR_BITS)
        return message

    def _secondary(self, p):
        if 'pair' not in self.rules:
            return super()._secondary(p)
        pilot_a, pilot_b = self.pilots
        was_synchronized = self.synchronized
        if was_synchronized:
            pilot_a.advance()
            pilot_b.advance()
            return False
        for pilot, name in ((pilot_a, 'Pa'), (pilot_b, 'Pb')):
            if pilot.synchronized:
                pilot.advance()
            else:
                pilot.observe(p[name])
        if pilot_a.synchronized and pilot_b.synchronized and not (
                pilot_a.trivial or pilot_b.trivial) and pilot_a.index != pilot_b.index:
            for pilot in self.pilots:
                pilot.index = None
                pilot.mask = (1 << len(pilot.chips)) - 1
        self.synchronized = pilot_a.synchronized and pilot_b.synchronized
        return self.synchronized

    def _filters(self, gains, e_code, e_phase, e_freq, e_sub):
        if 'round' not in self.rules:
            return super()._filters(gains, e_code, e_phase, e_freq, e_sub)
        self.integrator, w_carr = loop.carrier_filter(self.integrator, e_phase, e_freq, gains,
                                                      self.carr_base)
        dc = loop.doppler(w_carr, self.carr_base)
        corr_code = (gains['GAIN_DLL'] * e_code + (1 << 15)) >> 16
        w_code = (self.code_base + ((dc * self.aid_code + (1 << 23)) >> 24) + corr_code) & MASK32
        if self.synchronized:
            correction = (gains['GAIN_SLL'] * e_sub + (1 << 15)) >> 16
        else:
            correction = corr_code + (corr_code >> 1)
        w_sub = (self.sub_base + ((dc * self.aid_sub + (1 << 23)) >> 24) + correction) & MASK32
        return w_carr, w_code, w_sub

    def _discriminators(self, p):
        if 'unfolded' not in self.rules or not self.synchronized or self.first:
            return super()._discriminators(p)
        previous = self.previous_reference
        result = super()._discriminators(p)
        reference = result[5]
        cross = previous[0] * reference[1] - previous[1] * reference[0]
        dot = previous[0] * reference[0] + previous[1] * reference[1]
        e_freq = loop.atan2(cross >> 11, dot >> 11)
        self.discriminators['e_freq'] = e_freq
        return result[0], result[1], e_freq, result[3], result[4], result[5]


# TRUTH

class Truth:

    def __init__(self, doppler, rate, chip0, sub_extra, phase0):
        self.doppler = doppler
        self.rate = rate
        self.chip0 = chip0
        self.sub_extra = sub_extra
        self.phase0 = phase0

    def doppler_cycles(self, t):
        return self.doppler * t + 0.5 * self.rate * t * t

    def carrier(self, s):
        return self.phase0 + self.doppler_cycles(s / FS)

    def code(self, s):
        t = s / FS
        return self.chip0 + CHIP_RATE * (t + self.doppler_cycles(t) / CARRIER)

    def sub(self, s):
        return 1.5 * self.code(s) + self.sub_extra


# TRIAL

def base_words(doppler):
    carr = int(round(doppler / WORD_HZ)) & MASK32
    code = int(round(CHIP_RATE * (1 + doppler / CARRIER) / WORD_HZ))
    sub = int(round(SUB_RATE * (1 + doppler / CARRIER) / WORD_HZ)) & MASK32
    return carr, code, sub


def signed32(value):
    return loop.wrap(value, 32)


def make_regs(words, start, gains, thresholds, shift, sec_a, sec_b, check=True):
    regs = {'CODE_CFG': CODE_LEN | (shift << 24), 'CARR_BASE': words[0], 'CODE_BASE': words[1],
            'SUB_BASE': words[2], 'AID_CODE': loop.AID_CODE, 'AID_SUB': loop.AID_SUB,
            'START_CHIP': start[0], 'START_CFRAC': start[1], 'START_SUB': start[2],
            'START_CARR': start[3], 'ARM_LO': 0, 'ARM_HI': 0,
            'SEC_CFG': len(sec_a) | (len(sec_b) << 8),
            'SUB_CHECK': loop.sub_check_register(CODE_LEN / CHIP_RATE * FS) if check else 0}
    regs.update(gains)
    regs.update(thresholds)
    for prefix, chips in (('SEC_A', sec_a), ('SEC_B', sec_b)):
        for n in range(4):
            word = chips[32 * n:32 * n + 32]
            regs[f'{prefix}{n}'] = sum(int(bit) << j for j, bit in enumerate(word))
    return regs


def run_trial(config):
    rng = np.random.default_rng(config['seed'])
    gains = Gains(config['sigma'], config.get('shape', 'ideal'))
    channel = FastChannel(gains, config['cn0'], rng)

    # truth and replica at the armed sample 0
    doppler = config.get('doppler', 1000.0)
    sec_a = rng.integers(0, 2, SEC_LEN)
    sec_b = rng.integers(0, 2, SEC_LEN)
    epoch0 = int(rng.integers(0, SEC_LEN))
    truth = Truth(doppler, config.get('rate', 0.0), epoch0 * CODE_LEN + rng.uniform(0, CODE_LEN),
                  config.get('sub_extra_ns', 0.0) / SUB_NS, rng.uniform())
    # each initial error takes a random sign
    signs = rng.choice([-1, 1], 3)
    words = base_words(doppler + signs[0] * config['freq_err'])
    prompt = truth.code(0) - signs[1] * config['code_err']
    psi = truth.sub(0) - signs[2] * config['sub_err_ns'] / SUB_NS
    theta = truth.carrier(0) - rng.uniform()
    kp = int(round(prompt * 2 ** 32))
    ke = kp + PROMPT_DELAY * words[1]
    start = (((ke >> 32) % CODE_LEN), ke & MASK32, int(round(psi * 2 ** 32)) & MASK32,
             int(round(theta * 2 ** 32)) & MASK32)
    kpsi = int(round(psi * 2 ** 32))
    ktheta = int(round(theta * 2 ** 32))

    # The host starts with the pull-in gains and writes the tracking gains two
    # dumps after the first record that reports carrier lock.
    first_gains = dict(config['gains'])
    if config.get('pull_in'):
        first_gains.update(config['pull_in'])
    switch_at = None
    lc = ProposedLoopChannel(0, make_regs(words, start, first_gains, config['thresholds'],
                                          config['shift'], sec_a, sec_b, config.get('check', True)),
                             config.get('rules', ()))
    lc.start()
    in_force = {1: (words, 0), 2: (words, 0)}
    current = words

    # partial dump 0
    s = 0
    epoch = (kp >> 32) // CODE_LEN
    boundary = -(-(((epoch + 1) * CODE_LEN << 32) - kp) // current[1])
    kp += boundary * current[1]
    kpsi += boundary * signed32(current[2])
    ktheta += boundary * signed32(current[0])
    s = boundary

    rows = []
    data_a = rng.integers(0, 2, 10 ** 6)
    data_b = rng.integers(0, 2, 10 ** 6)
    for k in range(1, config['dumps'] + 1):
        if k in in_force:
            current, dtheta = in_force.pop(k)
            ktheta += dtheta
        w_carr, w_code, w_sub = signed32(current[0]), current[1], signed32(current[2])
        epoch = (kp >> 32) // CODE_LEN
        length = -(-(((epoch + 1) * CODE_LEN << 32) - kp) // w_code)

        # errors at points inside the dump
        offset = (np.arange(POINTS) + 0.5) / POINTS * length
        points = s + offset
        tau = truth.code(points) - (kp + offset * w_code) / 2 ** 32
        e_sub = truth.sub(points) - (kpsi + offset * w_sub) / 2 ** 32
        e_carr = truth.carrier(points) - (ktheta + offset * w_carr) / 2 ** 32
        delta = PROMPT_DELAY * w_code / 2 ** 32

        # chips of this epoch as the signal carries them
        true_epoch = int(np.floor(truth.code(s + length / 2) / CODE_LEN))
        q_a = 1 - 2 * int(sec_a[true_epoch % SEC_LEN])
        q_b = 1 - 2 * int(sec_b[true_epoch % SEC_LEN])
        d_a = 1 - 2 * int(data_a[true_epoch % len(data_a)])
        d_b = 1 - 2 * int(data_b[true_epoch % len(data_b)])
        acc = channel.dump(length, tau, e_sub, e_carr, delta, (d_a, q_a, d_b, q_b))

        s += length
        kp += length * w_code
        kpsi += length * w_sub
        ktheta += length * w_carr
        frame = {'type': 'dump', 'channel': 0, 'index': k & 0xFF, 'count': s, 'acc': acc,
                 'overrun': False}
        if switch_at == k:
            lc.regs.update(config['gains'])
        record, update = lc.process_dump(frame)
        if switch_at is None and config.get('pull_in') and lc.carr_lock:
            switch_at = k + 2
        if update is not None:
            in_force[k + 2] = ((update['w_carr'], update['w_code'], update['w_sub']),
                               update['dtheta'])

        # true errors, carrier relative to the pilot lock point (pilot on Q)
        state = lc.state['STATE']
        pilots = lc.pilots
        sync_ok = [pilot.index == (0 if pilot.trivial else true_epoch % SEC_LEN)
                   for pilot in pilots]
        carrier = np.angle(np.mean(np.exp(2j * np.pi * (e_carr + 0.25)))) / (2 * np.pi)
        rows.append((np.mean(tau), np.mean(e_sub), carrier, state, sync_ok[0] and sync_ok[1],
                     lc.code_li >> 4, lc.sub_li >> 4, lc.carr_li >> 4,
                     signed32(current[0]) * WORD_HZ - doppler))
    columns = list(zip(*rows))
    names = ('code', 'sub', 'carr', 'state', 'sync_ok', 'cdli', 'sbli', 'crli', 'ferr')
    return {name: np.array(column) for name, column in zip(names, columns)}


def wrap_half(cycles):
    return cycles - np.round(cycles)


def trials(configs, workers):
    workers = max(1, min(workers, len(configs)))
    if workers == 1:
        return [run_trial(config) for config in configs]
    with ProcessPoolExecutor(workers) as pool:
        return list(pool.map(run_trial, configs))


# EXPERIMENTS

def overrides(pairs):
    values = {}
    for pair in pairs:
        name, value = pair.split('=')
        values[name] = int(value, 0)
    return values


def base_config(args, cn0, seed):
    gains = dict(loop.DEFAULT_GAINS)
    thresholds = dict(loop.DEFAULT_THRESHOLDS)
    for name, value in overrides(args.set).items():
        (gains if name.startswith('GAIN') else thresholds)[name] = value
    pull_in = None
    if args.pull_in:
        pull_in = {name: value for name, value in loop.PULL_IN_GAINS.items()
                   if value != gains[name]}
        pull_in.update(overrides(args.pull_in_set))
    return {'seed': seed, 'sigma': args.sigma, 'cn0': cn0, 'dumps': args.dumps,
            'code_err': args.code_err, 'freq_err': args.freq_err, 'sub_err_ns': args.sub_err,
            'shift': args.shift, 'gains': gains, 'thresholds': thresholds, 'shape': args.shape,
            'doppler': args.doppler, 'rate': args.rate, 'rules': args.rules, 'pull_in': pull_in,
            'check': not args.no_check}


def true_lock(result, at):
    return (abs(result['code'][at]) < 0.1 and abs(wrap_half(result['sub'][at])) < 0.125
            and abs(wrap_half(result['carr'][at])) < 0.125 and bool(result['sync_ok'][at]))


def lock_figures(args):
    print('| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | '
          'lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |')
    print('|---|---|---|---|---|---|---|---|---|')
    for cn0 in args.cn0:
        configs = [base_config(args, cn0, args.seed + n) for n in range(args.trials)]
        results = trials(configs, args.workers)
        declared, times, lost, wrong, slipped = 0, [], 0, 0, 0
        for result in results:
            locked = np.flatnonzero(result['state'] & loop.CARR_LOCK)
            declared += len(locked) > 0
            if true_lock(result, -1) and result['state'][-1] & loop.CARR_LOCK:
                times.append(locked[0] + 1)
            if not result['state'][-1] & loop.CODE_LOCK:
                lost += 1
            synced = np.flatnonzero((result['state'] & (loop.SYNC_A | loop.SYNC_B))
                                    == (loop.SYNC_A | loop.SYNC_B))
            if len(synced) and not result['sync_ok'][synced[0]]:
                wrong += 1
            if result['state'][-1] & loop.CODE_LOCK and abs(wrap_half(result['sub'][-1])) > 0.25:
                slipped += 1
        median = f'{np.median(times):.0f}' if times else '-'
        p90 = f'{np.percentile(times, 90):.0f}' if times else '-'
        print(f'| {cn0:g} | {len(results)} | {declared} | {len(times)} | {median} | {p90} | {lost} | '
              f'{wrong} | {slipped} |')


def theory(args, cn0):
    # Thermal jitter of the loops for the discriminators' per-dump noise and
    # the loops' noise bandwidths; cycles, chips and cycles.
    gains = Gains(args.sigma, args.shape)
    g = loop.DEFAULT_GAINS
    period = CODE_LEN / CHIP_RATE
    samples = period * FS
    amp = gains.amplitude(cn0) * gains.q_gain * abs(gains.c_gain) / 8 * abs(gains.sub[0]) * samples
    rho = amp ** 2 / (2 * gains.prompt_noise(samples) ** 2)         # one pilot, per dump
    pll_bl = noise_bandwidth(pll_impulse(g['GAIN_PLL_P'] + g['GAIN_FLL'], g['GAIN_PLL_I']))
    phase = (1 + 1 / (2 * 2 * rho)) / (2 * 2 * rho)
    carrier = math.sqrt(phase * 2 * pll_bl * period) / (2 * math.pi)
    delta = PROMPT_DELAY * CHIP_RATE / FS
    early = 2 * rho * (1 - delta) ** 2
    factor = early / (early + 2)
    dll_hz = g['GAIN_DLL'] * factor / (1 - delta) * WORD_HZ
    dll_bl = noise_bandwidth(first_order_impulse(dll_hz))
    cn0_pilot = rho / period
    spacing = 2 * delta
    code = math.sqrt(0.5 * dll_bl * spacing / (2 * cn0_pilot)
                     * (1 + 2 / ((2 - spacing) * period * cn0_pilot)))
    sll_bl = noise_bandwidth(first_order_impulse(g['GAIN_SLL'] * WORD_HZ))
    angle = 2 * (1 + 1 / (2 * rho)) / (2 * rho)
    sub = math.sqrt(angle / (4 * math.pi) ** 2 * 2 * sll_bl * period)
    return carrier, code, sub


def jitter_figures(args):
    print('| C/N0 dB-Hz | trials used | dumps | carrier lock % | code rms chip (theory) | code rms m | '
          'code mean chip | sub rms ns (theory) | sub mean ns | carrier rms deg (theory) | '
          'carrier mean deg | freq rms Hz |')
    print('|---|---|---|---|---|---|---|---|---|---|---|---|')
    for cn0 in args.cn0:
        configs = [base_config(args, cn0, args.seed + n) for n in range(args.trials)]
        results = trials(configs, args.workers)
        code, sub, carr, freq, locked = [], [], [], [], []
        used = 0
        for result in results:
            # a trial counts while it keeps code lock and the right secondary index
            window = slice(args.settle, None)
            state = result['state'][window]
            if not (np.all(state & loop.CODE_LOCK) and np.all(result['sync_ok'][window])):
                continue
            used += 1
            code.append(result['code'][window])
            sub.append(wrap_half(result['sub'][window]))
            carr.append(wrap_half(result['carr'][window]))
            freq.append(result['ferr'][window])
            locked.append(state & loop.CARR_LOCK != 0)
        if not used:
            print(f'| {cn0:g} | 0 of {len(results)} |' + ' - |' * 10)
            continue
        code, sub, carr, freq, locked = (np.concatenate(x) for x in (code, sub, carr, freq, locked))
        carr_t, code_t, sub_t = theory(args, cn0)
        print(f'| {cn0:g} | {used} of {len(results)} | {len(code)} | {100 * np.mean(locked):.1f} | '
              f'{np.std(code):.4f} ({code_t:.4f}) | {np.std(code) * CHIP_M:.3f} | {np.mean(code):+.4f} | '
              f'{np.std(sub) * SUB_NS:.3f} ({sub_t * SUB_NS:.3f}) | {np.mean(sub) * SUB_NS:+.3f} | '
              f'{np.std(carr) * 360:.2f} ({carr_t * 360:.2f}) | {np.mean(carr) * 360:+.2f} | '
              f'{np.std(freq):.2f} |')


def upper_bound(count, trials, confidence=0.95):
    # one-sided Clopper-Pearson bound on a rate seen count times in trials
    if count >= trials:
        return 1.0
    low, high = count / trials, 1.0
    for _ in range(60):
        rate = (low + high) / 2
        tail = sum(math.comb(trials, k) * rate ** k * (1 - rate) ** (trials - k) for k in range(count + 1))
        low, high = (rate, high) if tail > 1 - confidence else (low, rate)
    return high


def false_lock_figures(args):
    print('| start | C/N0 dB-Hz | trials | carrier lock declared | false lock, 3 dumps '
          '(95% bound) | half a period off at end | true lock at end | code loss | '
          'median dumps to loss | median dumps to the true point |')
    print('|---|---|---|---|---|---|---|---|---|---|')
    for cn0 in args.cn0:
        cn0 = None if cn0 < 0 else cn0
        configs = [base_config(args, cn0, args.seed + n) for n in range(args.trials)]
        results = trials(configs, args.workers)
        loss_times = [np.flatnonzero(~result['state'] & loop.CODE_LOCK)[:1] + 1
                      for result in results]
        loss_times = np.concatenate(loss_times)
        loss_median = f'{np.median(loss_times):.0f}' if len(loss_times) else '-'
        declared = sum(bool(np.any(result['state'] & loop.CARR_LOCK)) for result in results)
        lost = sum(not result['state'][-1] & loop.CODE_LOCK for result in results)
        false, off_end, true_end, moves = 0, 0, 0, []
        for result in results:
            # The two dumps after a slew carry carrier lock while the slew is in
            # flight, so a false lock is three such dumps in a row.
            off = np.abs(wrap_half(result['sub'])) > 0.25
            locked = (result['state'] & loop.CARR_LOCK) != 0
            both = off & locked
            false += bool(np.any(both[2:] & both[1:-1] & both[:-2]))
            off_end += bool(result['state'][-1] & loop.CODE_LOCK and off[-1])
            true_end += true_lock(result, -1) and bool(locked[-1])
            if off[0] and not off[-1]:
                moves.append(np.flatnonzero(off)[-1] + 2)
        move_median = f'{np.median(moves):.0f}' if moves else '-'
        label = 'noise only' if cn0 is None else f'sub error {args.sub_err:g} ns'
        print(f'| {label} | {"-" if cn0 is None else f"{cn0:g}"} | {len(results)} | {declared} | '
              f'{false} ({100 * upper_bound(false, len(results)):.1f}%) | {off_end} | {true_end} | '
              f'{lost} | {loss_median} | {move_median} |')


# LOOP DESIGN

def pll_impulse(p_eff, i_gain, count=4000, period=1e-3):
    # mean NCO phase per dump, update from dump k in force from dump k+2
    kp, ki = p_eff * WORD_HZ, i_gain * WORD_HZ
    freq = np.zeros(count + 3)
    phase = np.zeros(count + 1)
    total = 0.0
    for k in range(count):
        error = (1.0 if k == 0 else 0.0) - phase[k]
        total += ki * error
        freq[k + 2] = total + kp * error
        phase[k + 1] = phase[k] + period * (freq[k] + freq[k + 1]) / 2
    return phase


def first_order_impulse(gain_hz, count=20000, period=1e-3):
    rate = np.zeros(count + 3)
    phase = np.zeros(count + 1)
    for k in range(count):
        error = (1.0 if k == 0 else 0.0) - phase[k]
        rate[k + 2] = gain_hz * error
        phase[k + 1] = phase[k] + period * (rate[k] + rate[k + 1]) / 2
    return phase


def noise_bandwidth(response, period=1e-3):
    return float(np.sum(response ** 2) / (2 * period))


def design(args):
    gains = Gains(args.sigma, args.shape)
    g = loop.DEFAULT_GAINS
    samples = CODE_LEN / CHIP_RATE * FS
    sigma_a = gains.prompt_noise(samples, args.shift)
    delta = PROMPT_DELAY * CHIP_RATE / FS
    slope = 2 ** 16 / (1 - delta)
    print(f'quantizer gain {gains.q_gain:.4f}, output rms {math.sqrt(gains.q_var):.4f} levels')
    print(f'carrier table gain {abs(gains.c_gain):.3f}, subcarrier gain {abs(gains.sub[0]):.3f}')
    print(f'scaled prompt noise rms per component {sigma_a:.1f} (shift {args.shift})')
    p_eff = g['GAIN_PLL_P'] + g['GAIN_FLL']
    print(f'PLL: P+FLL {p_eff}, I {g["GAIN_PLL_I"]}, noise bandwidth '
          f'{noise_bandwidth(pll_impulse(p_eff, g["GAIN_PLL_I"])):.2f} Hz')
    for label, gain in (('default', g['GAIN_FLL']), ('pull-in', loop.PULL_IN_GAINS['GAIN_FLL'])):
        share = gain * WORD_HZ * 1e-3
        print(f'FLL {label} {gain}: corrects {share:.4f} of the frequency error per dump, '
              f'time constant {1e-3 / share * 1e3:.0f} ms, first-order bandwidth {share / 4e-3:.2f} Hz')
    for cn0 in (35, 40, 45, 50):
        amp = (gains.amplitude(cn0) * gains.q_gain * abs(gains.c_gain) / 8 * abs(gains.sub[0])
               * samples)
        snr = (amp / 2 ** args.shift) ** 2 / sigma_a ** 2        # per component, one pilot
        early = snr * (1 - delta) ** 2
        factor = early / (early + 2)
        dll_hz = g['GAIN_DLL'] * slope * factor / 2 ** 16 * WORD_HZ
        print(f'{cn0} dB-Hz: pilot amplitude/noise {math.sqrt(snr):.2f}, DLL slope factor '
              f'{factor:.2f}, DLL bandwidth {noise_bandwidth(first_order_impulse(dll_hz)):.2f} Hz')
    sll_hz = g['GAIN_SLL'] * WORD_HZ
    print(f'SLL bandwidth {noise_bandwidth(first_order_impulse(sll_hz)):.2f} Hz')
    unit = sigma_a ** 2 / 16
    for name, value in loop.DEFAULT_THRESHOLDS.items():
        print(f'{name} = {value} = {value / unit:.2f} sigma_a^2 / 16')


# VALIDATION AGAINST THE BIT-EXACT CHANNEL

def channel_dumps(args, codes, cn0, doppler, errors, seed):
    from .channel import Channel

    rng = np.random.default_rng(seed)
    gains = Gains(args.sigma, args.shape)
    length = codes.shape[1]
    words = base_words(doppler)
    chip_err, sub_err, carr_err = errors
    amp = gains.amplitude(cn0)

    # replica starts at chip 0, subcarrier and carrier phase 0 on sample 0
    samples = int(round(length * 2 ** 32 / words[1])) * (args.dumps + 2) + 100
    s = np.arange(samples, dtype=np.float64)
    code_phase = (s - PROMPT_DELAY) * words[1] / 2 ** 32 + chip_err
    chip = np.floor(code_phase).astype(np.int64) % length
    sign = 1 - 2 * codes[:, chip].astype(np.float64)
    sc = sub_signal(s * signed32(words[2]) / 2 ** 32 + sub_err, args.shape)
    carrier = np.exp(2j * np.pi * (s * signed32(words[0]) / 2 ** 32 + carr_err))
    x = amp * carrier * ((sign[0] + 1j * sign[1]) * np.conj(sc) + (sign[2] + 1j * sign[3]) * sc)
    x += args.sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    ci = np.clip(np.floor(x.real / 2) + 8, 0, 15).astype(np.uint8)
    cq = np.clip(np.floor(x.imag / 2) + 8, 0, 15).astype(np.uint8)

    channel = Channel(codes)
    channel.start(0, 0, 0, 0, 0, words[0], words[1], words[2], length, 1)
    frames = [f for f in channel.run(ci, cq, 0, 10 ** 9) if f['type'] == 'dump'][:args.dumps]
    counts = np.diff([0] + [f['count'] for f in frames])[1:]
    return np.array([f['acc'] for f in frames], dtype=np.float64), int(np.median(counts)), words


def validate(args):
    rng = np.random.default_rng(args.seed)
    gains = Gains(args.sigma, args.shape)
    codes = rng.integers(0, 2, (4, args.validate_len)).astype(np.uint8)
    names = [f'{name}.{part}' for name in ('Da', 'Pa', 'Db', 'Pb', 'Ea', 'La', 'Eb', 'Lb')
             for part in ('re', 'im')]

    # noise only: rms per accumulator and prompt/early/late correlation
    exact, samples, words = channel_dumps(args, codes, None, args.doppler, (0, 0, 0), args.seed + 1)
    delta = PROMPT_DELAY * words[1] / 2 ** 32
    spacing = PROMPT_DELAY / delta
    predicted = gains.prompt_noise(samples)
    rms = np.sqrt(np.mean(exact ** 2))
    print(f'noise only, {len(exact)} dumps of {samples} samples, code length {args.validate_len}')
    print(f'rms per accumulator: model {predicted:.1f}, channel {rms:.1f} '
          f'(pooled over 16, standard error {rms / math.sqrt(2 * exact.size):.1f})')
    groups = [(2, 8, 10), (3, 9, 11), (6, 12, 14), (7, 13, 15)]
    pel = np.concatenate([exact[:, list(group)] for group in groups])
    corr = np.corrcoef(pel.T)
    print(f'correlation P-E, P-L, E-L: model {1 - PROMPT_DELAY / spacing:.3f} '
          f'{1 - PROMPT_DELAY / spacing:.3f} {1 - LATE_DELAY / spacing:.3f}; channel '
          f'{corr[0, 1]:.3f} {corr[0, 2]:.3f} {corr[1, 2]:.3f} (standard error '
          f'{1 / math.sqrt(len(pel)):.3f})')
    others = np.corrcoef(exact[:, [0, 2, 4, 6]].T)
    print(f'largest correlation between data and pilot prompts of both sidebands: '
          f'{np.max(np.abs(others - np.eye(4))):.3f}')

    # strong signal: mean of each accumulator against the model's noise-free value
    errors = (0.1, 5.0 / SUB_NS, 0.1)
    exact, samples, words = channel_dumps(args, codes, args.validate_cn0, args.doppler, errors,
                                          args.seed + 2)
    fast = FastChannel(gains, args.validate_cn0, rng)
    delta = PROMPT_DELAY * words[1] / 2 ** 32
    expected = fast.mean_values(samples, np.full(POINTS, errors[0]), np.full(POINTS, errors[1]),
                                np.full(POINTS, errors[2]), delta, (1, 1, 1, 1))
    error = rms / math.sqrt(len(exact))
    print()
    print(f'{args.validate_cn0:g} dB-Hz, code error {errors[0]} chip, subcarrier error 5 ns, '
          f'carrier {errors[2]} cycle, {args.doppler:g} Hz, {len(exact)} dumps')
    print('| accumulator | model | channel mean | standard error | magnitude ratio | angle difference deg |')
    print('|---|---|---|---|---|---|')
    means = exact.mean(axis=0)
    for i in range(0, 16, 2):
        model = complex(expected[i], expected[i + 1])
        channel = complex(means[i], means[i + 1])
        print(f'| {names[i][:2]} | {model.real:.0f} {model.imag:+.0f}j | {channel.real:.0f} '
              f'{channel.imag:+.0f}j | {error:.0f} | {abs(channel) / abs(model):.4f} | '
              f'{math.degrees(np.angle(channel / model)):+.2f} |')


# SEARCH BANK CHECK

def search_check(args):
    # One round of one bin per line: the signal's code epoch starts near
    # hypothesis 100 of round 0, so the round's 190 powers show the peak
    # against the noise of the other hypotheses.
    from . import search

    rng = np.random.default_rng(args.seed)
    gains = Gains(args.sigma, args.shape)
    codes = rng.integers(0, 2, (4, CODE_LEN)).astype(np.uint8)
    offset = 180.0
    doppler = args.doppler + offset
    bins = search.bin_count(CODE_LEN)
    parallel = search.parallel_hypotheses()
    print(f'{parallel["hypotheses"]} hypotheses in {parallel["lanes"]} lanes; {bins} bins of 500 Hz '
          f'take {search.sweep_time(CODE_LEN, args.dwells, bins):.2f} s with {args.dwells} dwells per round')
    print('| C/N0 dB-Hz | delay chips | bin offset Hz | best hypothesis | T at the signal / median | '
          'T at the signal / largest other |')
    print('|---|---|---|---|---|---|')
    for cn0 in args.cn0:
        for delay in (51.0, 51.25):
            w_code0 = base_words(args.doppler)[1]
            count = search.first_sample(search.LEAD_IN + search.round_half_chips(CODE_LEN, args.dwells) + 4,
                                        w_code0) + 1000
            t = np.arange(count) / FS
            code_phase = CHIP_RATE * (t + doppler * t / CARRIER) - delay
            chip = np.floor(code_phase).astype(np.int64) % CODE_LEN
            sign = 1 - 2 * codes[:, chip].astype(np.float64)
            sc = np.exp(2j * np.pi * 1.5 * code_phase)
            x = gains.amplitude(cn0) * np.exp(2j * np.pi * doppler * t) * (
                (sign[0] + 1j * sign[1]) * np.conj(sc) + (sign[2] + 1j * sign[3]) * sc)
            x += args.sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            ci = np.clip(np.floor(x.real / 2) + 8, 0, 15).astype(np.uint8)
            cq = np.clip(np.floor(x.imag / 2) + 8, 0, 15).astype(np.uint8)
            truth = round(2 * delay) - search.LEAD_IN
            for bin_offset in search.bin_offsets(5):
                w_carr, w_code, _ = base_words(args.doppler + bin_offset)
                settings = {'arm': 0, 'code_len': CODE_LEN, 'dwells': args.dwells, 'pair_shift': 7,
                            'code': 1, 'bins': 1, 'carr_first': w_carr, 'carr_step': 0,
                            'code_first': w_code, 'code_step': 0, 'threshold': 1 << 40}
                powers = []
                search.run_sweep(ci, cq, 0, settings, codes[1], powers)
                power = powers[0]
                others = np.delete(power, [truth - 1, truth, truth + 1])
                peak = int(power[truth - 1:truth + 2].max())
                print(f'| {cn0:g} | {delay} | {bin_offset:+.0f} | {int(np.argmax(power))} | '
                      f'{peak / np.median(power):.2f} | {peak / others.max():.2f} |')
    print(f'signal {offset:+.0f} Hz from the centre bin, its epoch at hypothesis {round(2 * 51.0) - 2} '
          f'or between it and the next')


# CLOCK-LOSS ADVANCE CHECK

def clockloss_check(args):
    from . import clockloss
    from .channel import Channel
    from .loop import CarriedState

    rng = np.random.default_rng(args.seed)
    length = 1023
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    ratio = round(2 ** clockloss.RATIO_BITS * FS / 125e6)
    print(f'ratio {ratio} (2^-24 samples per tick), quarter subcarrier period '
          f'{clockloss.SUB_QUARTER} = {clockloss.SUB_QUARTER / 2 ** 24:.4f} samples')
    print('| gap ticks | held | ratio tolerance | advance samples | bound ns | keep subcarrier lock | '
          'phases equal to running on |')
    print('|---|---|---|---|---|---|---|')
    for gap, held, tolerance, w_carr in ((1250, 37, 0, 123456), (125000, 3, 2, -987654),
                                         (1250000, 100, 2, 35791), (5000000, 0, 2, -35791),
                                         (1250000, 0, 20, 4000)):
        count = clockloss.sample_advance(gap, held, ratio)
        channel = Channel(codes)
        w_code, w_sub = base_words(0)[1:]
        message = dict(arm=0, chip=5, cfrac=77, sub_phase=999, carr_phase=12345, w_carr=w_carr & MASK32,
                       w_code=w_code, w_sub=w_sub, code_len=length, epochs=1)
        channel.start(**message)
        # the cycle counts are the loop engine's, carried from the start
        carried = CarriedState(**message)
        before = 20000
        noise = rng.integers(0, 16, before + count).astype(np.uint8)
        channel.run(noise[:before], noise[:before], 0, 10 ** 9)
        cycles = carried.at(before)
        state = {'chip': channel.chip, 'cfrac': channel.cfrac, 'sub_phase': channel.psi,
                 'sub_cycles': cycles['sub_cycles'], 'carr_phase': channel.theta,
                 'carr_cycles': cycles['carr_cycles'], 'w_carr': channel.w_carr,
                 'w_code': channel.w_code, 'w_sub': channel.w_sub, 'code_len': length}
        advanced, _ = clockloss.advance_channel(state, count)
        channel.run(noise[before:], noise[before:], before, 10 ** 9)
        cycles = carried.at(before + count)
        equal = all(advanced[key] == value for key, value in (
            ('chip', channel.chip), ('cfrac', channel.cfrac), ('sub_phase', channel.psi),
            ('sub_cycles', cycles['sub_cycles']), ('carr_phase', channel.theta),
            ('carr_cycles', cycles['carr_cycles'])))
        bound = clockloss.gap_bound(gap, ratio, tolerance) / 2 ** 24 / FS * 1e9
        print(f'| {gap} | {held} | {tolerance} | {count} | {bound:.2f} | '
              f'{clockloss.keep_lock(gap, ratio, tolerance)} | {equal} |')


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog='python3 -m model.perf')
    parser.add_argument('experiment',
                        choices=['design', 'lock', 'jitter', 'falselock', 'validate', 'search',
                                 'clockloss'])
    parser.add_argument('--cn0', type=float, nargs='+', default=[35, 40, 45, 50],
                        help='C/N0 in dB-Hz; a negative value means noise only')
    parser.add_argument('--trials', type=int, default=20)
    parser.add_argument('--dumps', type=int, default=3000)
    parser.add_argument('--settle', type=int, default=1500)
    parser.add_argument('--code-err', type=float, default=0.3)
    parser.add_argument('--freq-err', type=float, default=100.0)
    parser.add_argument('--sub-err', type=float, default=10.0)
    parser.add_argument('--doppler', type=float, default=1000.0)
    parser.add_argument('--rate', type=float, default=0.0)
    parser.add_argument('--sigma', type=float, default=4.0)
    parser.add_argument('--shift', type=int, default=loop.DEFAULT_SHIFT)
    parser.add_argument('--shape', choices=['ideal', 'table'], default='ideal')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--set', nargs='*', default=[], metavar='REG=VALUE',
                        help='gain or threshold register instead of its default')
    parser.add_argument('--pull-in', action='store_true',
                        help='start with the pull-in gains, switch to the defaults at carrier lock')
    parser.add_argument('--rules', nargs='*', default=[], choices=['pair', 'grace', 'unfolded', 'round'],
                        help='loop rules proposed beyond the specification')
    parser.add_argument('--pull-in-set', nargs='*', default=[], metavar='REG=VALUE',
                        help='gains of the pull-in set that differ from PULL_IN_GAINS')
    parser.add_argument('--no-check', action='store_true',
                        help='start with SUB_CHECK = 0, so the code and subcarrier delays are not compared')
    parser.add_argument('--validate-cn0', type=float, default=60.0)
    parser.add_argument('--validate-len', type=int, default=1023)
    parser.add_argument('--dwells', type=int, default=10)
    parser.add_argument('--workers', type=int, default=max(1, (os.cpu_count() or 2) - 1))
    args = parser.parse_args()
    {'design': design, 'lock': lock_figures, 'jitter': jitter_figures,
     'falselock': false_lock_figures, 'validate': validate,
     'search': search_check, 'clockloss': clockloss_check}[args.experiment](args)


if __name__ == '__main__':
    main()
