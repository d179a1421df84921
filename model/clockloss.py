from .loop import wrap

MASK32 = (1 << 32) - 1
RATIO_BITS = 24                 # samples per clk_sys125 tick, unsigned fixed point
RATIO_TOLERANCE = 1 << 8        # 2 samples over a window of 2^17 ticks
SAMPLE_RATE = 120e6
SUB_RATE = 15.345e6

# a quarter subcarrier period (16.3 ns) in 2^-24 samples
SUB_QUARTER = round((1 << RATIO_BITS) * SAMPLE_RATE / (4 * SUB_RATE))


# SAMPLE ADVANCE

def sample_advance(gap, held, ratio):
    # gap: clk_sys125 ticks from the last good sample before the stop to the
    # release sample. Edges held before the release lie inside the gap, so
    # held does not add; a clock that returns off frequency cannot shorten
    # the advance. The counter holds the count of the next sample, hence -1.
    del held
    return ((gap * ratio + (1 << (RATIO_BITS - 1))) >> RATIO_BITS) - 1


def gap_bound(gap, ratio, ratio_tolerance):
    # worst-case timing error of the advance in 2^-24 samples: half a sample
    # of rounding, one tick at each end of the outage and the ratio error over
    # the gap
    return (1 << (RATIO_BITS - 1)) + 2 * ratio + gap * ratio_tolerance


def keep_lock(gap, ratio, ratio_tolerance):
    # subcarrier lock survives the stop only below a quarter period
    return gap_bound(gap, ratio, ratio_tolerance) < SUB_QUARTER


# CHANNEL ADVANCE

def advance_channel(state, count):
    # state: chip, cfrac, sub_phase, sub_cycles, carr_phase, carr_cycles, the
    # three words (w_carr and w_sub signed) and code_len
    new = dict(state)

    # code
    carry = (state['cfrac'] + count * (state['w_code'] & MASK32)) >> 32
    new['cfrac'] = (state['cfrac'] + count * (state['w_code'] & MASK32)) & MASK32
    new['chip'] = (state['chip'] + carry) % state['code_len']
    epochs = (state['chip'] + carry) // state['code_len']

    # subcarrier and carrier
    for phase, cycles, word in (('sub_phase', 'sub_cycles', 'w_sub'),
                                ('carr_phase', 'carr_cycles', 'w_carr')):
        total = state[phase] + count * wrap(state[word], 32)
        new[phase] = total & MASK32
        new[cycles] = wrap(state[cycles] + (total >> 32), 32)
    return new, epochs


def advance_message(words, code_len, count):
    # n + 1 steps of the words in force, since the step of A - 1 is replaced
    w_carr, w_code, w_sub = words
    steps = count + 1
    code = steps * (w_code & MASK32)
    sub = steps * wrap(w_sub, 32)
    carr = steps * wrap(w_carr, 32)
    return {'chip': (code >> 32) % code_len, 'cfrac': code & MASK32,
            'sub_phase': sub & MASK32, 'sub_cycles': wrap(sub >> 32, 32),
            'carr_phase': carr & MASK32, 'carr_cycles': wrap(carr >> 32, 32)}


# RESUME

def resume(counter, channels, loops, gap, held, ratio, ratio_tolerance):
    # counter: next sample count before the stop; channels: channel -> state;
    # loops: channel -> LoopChannel
    count = sample_advance(gap, held, ratio)
    keep = keep_lock(gap, ratio, ratio_tolerance)
    states, epochs = {}, {}
    for channel, state in channels.items():
        states[channel], epochs[channel] = advance_channel(state, count)
        if channel in loops:
            loops[channel].resume()
    report = {'advance': count, 'bound': gap_bound(gap, ratio, ratio_tolerance), 'keep': keep,
              'epochs': epochs}
    return (counter + count) & ((1 << 48) - 1), states, report
