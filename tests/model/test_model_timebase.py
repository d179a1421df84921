import numpy as np
import pytest

from model import timebase as tb

TICK = 8.0                      # ns
SAMPLE = 25.0 / 3.0             # ns, 24 samples in 25 ticks


def edges(phase, period, count):
    return [phase + index * period for index in range(count)]


def counts_for(tick_phase, sample_phase, last, sample_period=SAMPLE):
    ticks = edges(tick_phase, TICK, last + 1)
    samples = edges(sample_phase, sample_period, int((last + 4) * TICK / sample_period) + 8)
    return ticks, samples, tb.crossed_counts(ticks, tb.gray_changes(samples), last)


def test_crossed_count_follows_the_gray_register():
    # a tick 0.1 ns after edge a_(s+1) sees s, two cycles later
    ticks, samples, counts = counts_for(0.0, 0.0, 60)
    for n in range(3, 61):
        tick = ticks[n - 2]
        expected = max(s for s in range(len(samples) - 1) if samples[s + 1] < tick) if tick > samples[1] else 0
        assert counts[n] == expected
    assert counts[:3] == [0, 0, 0]


def test_vernier_sum_and_phase_when_coherent():
    rng = np.random.default_rng(1)
    for _ in range(300):
        tick_phase, sample_phase = rng.uniform(0, TICK), rng.uniform(0, SAMPLE)
        ticks, samples, counts = counts_for(tick_phase, sample_phase, 200)
        start = int(rng.integers(5, 150))
        record, = tb.form_records([tb.trigger("host", start)], counts)
        assert 276 <= record["vernier"] <= 300
        true_time = (ticks[start - 2] - sample_phase) / SAMPLE
        assert abs(tb.tick_sample_time(record) - true_time) <= 1 / 50 + 1e-9


def test_general_estimator_agrees_when_coherent_and_bounds_a_drifting_clock():
    rng = np.random.default_rng(2)
    for ratio in (0.96, 0.96 * (1 + 20e-6), 0.9512):
        period = TICK / ratio
        errors = []
        for _ in range(100):
            sample_phase = rng.uniform(0, period)
            ticks, samples, counts = counts_for(rng.uniform(0, TICK), sample_phase, 120, period)
            record, = tb.form_records([tb.trigger("host", 40)], counts)
            general = tb.tick_sample_time(record, ratio + 1e-15)
            errors.append(abs(general - (ticks[38] - sample_phase) / period))
        assert max(errors) <= 0.5, ratio
        if ratio == 0.96:
            assert max(errors) <= 1 / 50 + 1e-6


def test_pps_placement_stays_inside_one_sample_across_resets():
    # every reset draws a new tick phase, a new time-base start and a new
    # sample count; the host places the edge from one capture after it
    rng = np.random.default_rng(3)
    misses = []
    for _ in range(200):
        tick_phase, sample_phase = rng.uniform(0, TICK), rng.uniform(0, SAMPLE)
        ticks, samples, counts = counts_for(tick_phase, sample_phase, 400)
        record, = tb.form_records([tb.trigger("host", int(rng.integers(5, 100)))], counts)
        second = 300
        target, half = tb.place_pps(record, second)
        pin_half_tick = 2 * (target + tb.PPS_LATENCY) + half
        pin_time = tick_phase + pin_half_tick * TICK / 2
        misses.append(pin_time - (sample_phase + second * SAMPLE))
    assert max(misses) - min(misses) <= 4.34
    assert max(abs(miss) for miss in misses) <= 2.17


def test_window_joins_ignores_and_closes():
    counts = list(range(200))
    triggers = [tb.trigger("host", 10), tb.trigger("pps", 12, half=1), tb.trigger("event0", 8, half=1),
                tb.trigger("event0", 20), tb.trigger("event1", 32), tb.trigger("host", 35)]
    first, second = tb.form_records(triggers, counts)
    assert first["time_start"] == 10 and first["count_start"] == 10
    assert first["offsets"] == [0, 5, -3, 44]
    assert first["missed"] == 1 and not first["jump"]
    assert first["vernier"] == sum(range(1, 25))
    assert second["time_start"] == 35 and second["sequence"] == 1
    assert second["offsets"] == [0, tb.NOT_JOINED, tb.NOT_JOINED, tb.NOT_JOINED]


def test_a_jump_in_the_count_is_flagged():
    counts = list(range(100))
    counts[30:] = [value + 500 for value in counts[30:]]
    record, = tb.form_records([tb.trigger("host", 20)], counts)
    assert record["jump"]


def test_unclosed_window_forms_no_record():
    assert tb.form_records([tb.trigger("host", 90)], list(range(100))) == []


def test_pps_pin_follows_firings_with_reload():
    assert tb.pps_firings(100, 50, 260) == [100, 150, 200, 250]
    assert tb.pps_firings(100, 0, 260) == [100]
    assert tb.pps_high([100], 0, 5) == set(range(204, 209))
    assert tb.pps_high([100], 1, 2) == {205, 206}
    assert tb.pps_high([100, 103], 0, 10) == set(range(204, 220))
    assert tb.pps_high([100], 0, 0) == set()


def test_late_arm():
    assert tb.arm_is_late(100, 100)
    assert not tb.arm_is_late(101, 100)
    assert tb.arm_is_late(0, 5)
    assert tb.arm_is_late(5 + (1 << 47), 5)


def test_event_tags_from_a_waveform():
    rise = [8.0 * k for k in range(20)]
    fall = [8.0 * k + 4.0 for k in range(20)]
    instants = tb.sampling_instants(rise, fall, 19)
    assert tb.event_tags([(41.0, 1), (60.0, 0), (70.0, 1)], instants) == [11, 18]
    # a change at an instant counts as after it
    assert tb.event_tags([(48.0, 1)], instants) == [13]


def test_record_words_round_trip():
    record = dict(time_start=0x123456789ABC, count_start=0xFEDCBA987654, vernier=288, jump=True,
                  sequence=7, missed=3, offsets=[0, 5, -4, tb.NOT_JOINED])
    words = tb.record_words(record)
    assert words[4] == 0x80FC0500
    assert tb.parse_words(words) == record


@pytest.mark.parametrize("length, half", [(1, 1), (24, 1), (32, 5)])
def test_spi_frame_edges(length, half):
    frame = tb.spi_frame(length, half, 0xA5A5A5A5 & ((1 << length) - 1), 0x3C3C3C3C & ((1 << length) - 1))
    assert frame["end"] == 2 * half * length + 2 * half
    assert frame["cs_n"].index(1) == 2 * half * length + half
    assert sum(frame["sclk"]) == half * length
    assert frame["received"] == 0x3C3C3C3C & ((1 << length) - 1)
    assert frame["mosi"][0] == (0xA5A5A5A5 >> (length - 1)) & 1
