#!/usr/bin/env python3
"""Runs tb_timebase on one drawn scenario and compares it with model/timebase.py."""
import argparse
import pathlib
import random
import subprocess
import sys
from collections import defaultdict

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model import timebase as tb  # noqa: E402

TICK = 8_000_000                 # fs
SYS62 = 2 * TICK
RELEASE_TICK = 10
ACK_LIMIT = 8
REFUSED = 99
COMMANDS = "WRSDBXQE"           # write, read, front-end word, drain records, wait for SPI, reset, wait, end

# faults the bench must catch, one line of rtl/timebase.sv each
PLANTS = {
    "vernier": ("vernier <= vernier + (smp_count[9:0] - window_count[9:0]);",
                "vernier <= vernier + (smp_count[9:0] - count_previous[9:0]);"),
    "event_half": ("event_half[input_index]    <= !(!fall_previous[input_index] && event_rise[input_index]);",
                   "event_half[input_index]    <= 1'b0;"),
}

SOURCES = ["tests/unit/timebase/tb_timebase.sv", "tests/tb/ecp5_models.sv", "rtl/sync_bit.sv",
           "rtl/reset_sync.sv", "rtl/count_xing.sv", "rtl/timebase.sv", "rtl/fe_spi.sv"]


# SCENARIO

class Scenario:
    def __init__(self, seed, drift):
        self.rng = random.Random(seed)
        rng = self.rng
        self.tick_phase = rng.randrange(1_000_000, 9_000_000)
        self.sample_phase = rng.randrange(1_000_000, 9_000_000)
        # 25/3 ns when coherent; a drifting clock is off by up to 40 ppm
        self.sample_denominator = 3_000_000
        self.sample_numerator = 25_000_000 * 1_000_000 + (rng.randrange(-10**9, 10**9) if drift else 0)
        self.sys62_skew = rng.choice([0, rng.randrange(0, SYS62 // 1000) * 1000])
        self.bus, self.pins = [], []
        self.arms, self.frames = [], []
        self.expect_refused, self.expect_late = [], []

    def tick_time(self, n, release_tick=RELEASE_TICK):
        return self.tick_phase + (release_tick + n) * TICK

    def command(self, kind, at, address=0, data=0):
        self.bus.append((kind, int(at), int(address), int(data)))

    def pulse(self, index, at, width):
        self.pins += [(int(at), index, 1), (int(at + width), index, 0)]


def draw(scenario, length_us):
    rng = scenario.rng
    us = 1_000_000_000
    width = rng.randrange(1, 40)
    period = rng.randrange(300, 700)
    half = rng.randrange(2)

    # settings and the first arm
    scenario.command("W", 1.5 * us, 0x101, 3)
    scenario.command("W", 1.5 * us, 0x107, width)
    scenario.command("W", 1.5 * us, 0x106, period)
    write_at = 2.0 * us
    target = (int(write_at) - scenario.tick_time(0)) // TICK + 300
    scenario.command("W", write_at, 0x104, target & 0xFFFFFFFF)
    scenario.command("W", write_at, 0x105, (target >> 32) | (half << 16))
    scenario.arms.append(dict(target=target, half=half, period=period, width=width, at=write_at))

    # a late arm placed between two firings, then a fresh arm
    late_at = scenario.tick_time(target + 4 * period + 60)
    late_target = (late_at - scenario.tick_time(0)) // TICK - 50
    scenario.command("W", late_at, 0x104, late_target & 0xFFFFFFFF)
    scenario.command("W", late_at, 0x105, late_target >> 32)
    scenario.command("R", late_at + us, 0x100)
    scenario.expect_late.append(late_at)
    scenario.arms.append(dict(target=late_target, half=0, period=period, width=width, at=late_at, late=True))
    rearm_at = late_at + 2 * us
    rearm_target = (int(rearm_at) - scenario.tick_time(0)) // TICK + 400
    rearm_half = 1 - half
    scenario.command("W", rearm_at, 0x104, rearm_target & 0xFFFFFFFF)
    scenario.command("W", rearm_at, 0x105, (rearm_target >> 32) | (rearm_half << 16))
    scenario.arms.append(dict(target=rearm_target, half=rearm_half, period=period, width=width, at=rearm_at))

    # host requests, some written twice in a row, and record reads
    at = 3 * us
    while at < length_us * us:
        at += rng.randrange(1_500_000, 4_000_000) * 1000
        if abs(at - late_at) < us or abs(at - rearm_at) < us:
            continue
        scenario.command("W", at, 0x102, 1)
        if rng.random() < 0.3:
            scenario.command("W", at, 0x102, 1)
        scenario.command("D", at)

    # record reads every half microsecond, so the buffer of four never fills
    at = 3 * us
    while at < length_us * us + 3 * us:
        at += us // 2
        scenario.command("D", at)

    # event pulses, some pairs inside one window
    for index in (0, 1):
        at = 3 * us + rng.randrange(0, us)
        while at < length_us * us:
            scenario.pulse(index, at, rng.randrange(10_000_000, 60_000_000))
            if rng.random() < 0.25:
                scenario.pulse(index, at + rng.randrange(80_000_000, 150_000_000), 20_000_000)
            at += rng.randrange(2_000_000, 6_000_000) * 1000

    # front-end lock level and SPI frames
    scenario.pins += [(int(4 * us), 2, 1), (int(30 * us), 2, 0)]
    for frame_index, frame_at in enumerate((5 * us, 20 * us, 35 * us)):
        length = rng.choice([1, 24, 32, rng.randrange(1, 33)])
        half_period = rng.choice([1, 5, rng.randrange(1, 9)])
        data = rng.getrandbits(length)
        miso = rng.getrandbits(length)
        scenario.command("S", frame_at, miso, length)
        scenario.command("W", frame_at, 0x120, (length - 1) | ((half_period - 1) << 8))
        scenario.command("W", frame_at, 0x121, data)
        if frame_index == 1:
            scenario.command("W", frame_at, 0x121, 0x5A5A5A5A)
        scenario.command("B", frame_at)
        scenario.command("R", frame_at, 0x121)
        scenario.command("R", frame_at, 0x122)
        scenario.frames.append(dict(length=length, half=half_period, data=data, miso=miso,
                                    ignored=frame_index == 1))
    scenario.command("R", 32 * us, 0x122)

    scenario.bus.sort(key=lambda command: command[1])

    # clk_sys125 resets: one in mid-capture with a write during it and one
    # refused in the last refused cycle, then one taken in the first cycle
    end = length_us * us + 4 * us
    scenario.command("D", end)
    scenario.command("W", end + us, 0x102, 1)
    reset_at = end + us + 150_000_000
    release = 40
    scenario.command("X", reset_at, release)
    scenario.command("W", reset_at + 80_000_000, 0x101, 3)
    second_at = reset_at + 2 * us
    second_release = 40
    scenario.command("X", second_at, second_release)
    scenario.command("Q", second_at, 3)
    scenario.command("W", second_at, 0x101, 3)
    third_at = second_at + 2 * us
    third_release = 40
    scenario.command("X", third_at, third_release)
    scenario.command("Q", third_at, 4)
    scenario.command("W", third_at, 0x102, 1)
    scenario.command("D", third_at + 2 * us)
    scenario.command("E", third_at + 3 * us)
    scenario.expect_refused += [2, 3]
    scenario.resets = [release, second_release, third_release]


# SIMULATION

def simulate(scenario, work, plant=None):
    work.mkdir(parents=True, exist_ok=True)
    sources = list(SOURCES)
    if plant:
        original, planted = PLANTS[plant]
        text = (ROOT / "rtl" / "timebase.sv").read_text()
        if text.count(original) != 1:
            sys.exit(f"plant {plant}: its line is not in rtl/timebase.sv")
        (work / "timebase.sv").write_text(text.replace(original, planted))
        sources[sources.index("rtl/timebase.sv")] = str(work / "timebase.sv")
    (work / "bus.txt").write_text("".join(f"{COMMANDS.index(k) + 1} {a} {b} {c}\n" for k, a, b, c in scenario.bus))
    pins = sorted(scenario.pins)
    (work / "pins.txt").write_text("".join(f"{a} {b} {c}\n" for a, b, c in pins))
    image = work / "tb.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "tb_timebase", *sources],
                              cwd=ROOT, capture_output=True, text=True)
    problems = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                if line.strip() and "constant selects in always_" not in line]
    if compiled.returncode != 0 or problems:
        sys.exit("compile failed:\n" + "\n".join(problems[:20]))
    arguments = [f"+tick_phase={scenario.tick_phase}", f"+sample_phase={scenario.sample_phase}",
                 f"+sample_numerator={scenario.sample_numerator}",
                 f"+sample_denominator={scenario.sample_denominator}",
                 f"+sys62_skew={scenario.sys62_skew}", f"+release_tick={RELEASE_TICK}",
                 f"+bus={work / 'bus.txt'}", f"+pins={work / 'pins.txt'}"]
    ran = subprocess.run(["vvp", "-n", str(image), *arguments], cwd=ROOT, capture_output=True, text=True,
                         timeout=600)
    (work / "sim.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        sys.exit(f"simulation failed, see {work / 'sim.log'}")
    return ran.stdout.splitlines()


# COMPARISON

def compare(scenario, lines):
    failures = []
    accesses, records, pps_pin, spi_pins, slave = [], [], [], [], []
    ticks = defaultdict(list)
    arm_cycles = defaultdict(list)
    resets_seen, reset_asserted = [], []
    words = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("write", "read"):
            access = dict(write=kind == "write", edge=int(fields[1]), address=int(fields[2], 16),
                          data=int(fields[3], 16), cycles=int(fields[4]), time=int(fields[5]))
            accesses.append(access)
            if not access["write"] and 0x110 <= access["address"] <= 0x114:
                words.append(access["data"])
                if access["address"] == 0x114:
                    records.append((tb.parse_words(words), len(resets_seen) - 1))
                    words = []
        elif kind == "pps" and fields[2] in "01":
            pps_pin.append((int(fields[1]), int(fields[2])))
        elif kind == "pps" and int(fields[1]) > scenario.tick_time(0):
            failures.append(f"pps_out {fields[2]} at {fields[1]} after the reset")
        elif kind == "spipin" and "x" in line:
            failures.append(f"SPI pins unknown: {line}")
        elif kind == "spipin":
            spi_pins.append(tuple(int(field) for field in fields[1:]))
        elif kind == "slave" and int(fields[1]) > 10**9:
            slave.append(int(fields[2]))
        elif kind in ("ptick", "htick"):
            ticks[(kind, len(resets_seen) - 1)].append(int(fields[1]))
        elif kind == "etick":
            ticks[(f"etick{fields[1]}", len(resets_seen) - 1)].append(int(fields[2]))
        elif kind == "atick":
            arm_cycles[len(resets_seen) - 1].append(tuple(int(field) for field in fields[1:]))
        elif kind == "treset":
            resets_seen.append(int(fields[1]))
        elif kind == "xreset":
            reset_asserted.append(int(fields[1]))

    def fail(message):
        failures.append(message)

    # acknowledge times
    refused = [access for access in accesses if access["cycles"] == REFUSED]
    slow = [access for access in accesses if ACK_LIMIT < access["cycles"] < REFUSED]
    if slow:
        fail(f"{len(slow)} accesses acknowledged after more than {ACK_LIMIT} cycles")
    if len(refused) != len(scenario.expect_refused):
        fail(f"{len(refused)} accesses refused, {len(scenario.expect_refused)} expected")

    # segments of the time base, one per reset release
    edges = resets_seen
    if len(edges) != len(scenario.resets) + 1 or len(reset_asserted) != len(scenario.resets):
        fail(f"{len(edges)} time-base starts seen, {len(scenario.resets) + 1} expected")
        return failures, 0, 0
    last_time = max(access["edge"] for access in accesses)
    segment_end = [(asserted - start) // TICK - 1 for asserted, start in zip(reset_asserted, edges)]
    segment_end.append((last_time - edges[-1]) // TICK - 1)

    sample_count = (last_time + 4 * TICK - scenario.sample_phase) * scenario.sample_denominator \
        // scenario.sample_numerator + 2
    samples = [scenario.sample_phase + (s * scenario.sample_numerator) // scenario.sample_denominator
               for s in range(sample_count)]
    changes = tb.gray_changes(samples)
    pins = sorted(scenario.pins)
    arms = arm_cycles[0]
    expected_records, expected_high = [], set()
    for segment in range(len(edges)):
        last = segment_end[segment]
        tick_edges = [edges[segment] + n * TICK for n in range(last + 3)]
        fall_edges = [time + TICK // 2 for time in tick_edges]
        counts = tb.crossed_counts(tick_edges, changes, last)
        triggers = [(cycle, 0, 2 * cycle) for cycle in ticks[("htick", segment)]]

        # 1PPS: each arm fires until the next arm is in force
        firings = []
        if segment == 0:
            if len(arms) != len(scenario.arms):
                fail(f"{len(arms)} arms reached clk_sys125, {len(scenario.arms)} written")
            for index, (cycle, target, half) in enumerate(arms):
                arm = scenario.arms[index]
                if (target, half) != (arm["target"], arm["half"]):
                    fail(f"arm {index} arrived as {target}, {half}")
                if tb.arm_is_late(target, cycle) != bool(arm.get("late")):
                    fail(f"arm {index} at cycle {cycle} for {target}: lateness not as drawn")
                if tb.arm_is_late(target, cycle):
                    continue
                cut = arms[index + 1][0] - 1 if index + 1 < len(arms) else last
                cycles = tb.pps_firings(target, arm["period"], min(cut, last))
                firings += cycles
                triggers += [(n, 1, 2 * n + half) for n in cycles]
                expected_high |= {tick_edges[0] + slot * (TICK // 2)
                                  for slot in tb.pps_high(cycles, half, arm["width"])}
        if ticks[("ptick", segment)] != firings:
            fail(f"segment {segment}: 1PPS firings {ticks[('ptick', segment)][:6]} against {firings[:6]}")

        # events
        instants = tb.sampling_instants(tick_edges, fall_edges, last)
        for index in (0, 1):
            transitions = [(time, level) for time, pin, level in pins if pin == index]
            for tag in tb.event_tags(transitions, instants):
                triggers.append((tag // 2 + tb.EVENT_DELAY, 2 + index, tag))

        model = tb.form_records(triggers, counts)
        for index in (0, 1):
            joined = sorted((2 * record["time_start"] + record["offsets"][2 + index]) // 2 + tb.EVENT_DELAY
                            for record in model if record["offsets"][2 + index] != tb.NOT_JOINED)
            seen = ticks[(f"etick{index}", segment)]
            if seen != joined:
                fail(f"segment {segment}: event {index} strobes {seen[:5]} against {joined[:5]}")
        expected_records += [(record, segment) for record in model]

    # records, matched by start tick and sequence number; a record read after
    # a reset can belong to the segment before it
    got = {(record["time_start"], record["sequence"]): record for record, _ in records}
    want = {(record["time_start"], record["sequence"]): record for record, _ in expected_records}
    # a record may be missing only where the buffer of four was full
    full = [access["edge"] for access in accesses
            if not access["write"] and access["address"] == 0x100 and access["data"] & 7 == 4]
    dropped = 0
    for key, record in want.items():
        segment = next(segment for candidate, segment in expected_records if candidate is record)
        closed = edges[segment] + (record["time_start"] + tb.WINDOW) * TICK
        if key not in got and any(abs(time - closed) < 2 * 10**9 for time in full):
            dropped += 1
        elif key not in got:
            fail(f"record missing: T0 {key[0]} sequence {key[1]} {record}")
        elif got[key] != record:
            fail(f"record differs at T0 {key[0]}:\n  rtl   {got[key]}\n  model {record}")
    for key in got:
        if key not in want:
            fail(f"record not in the model: T0 {key[0]} sequence {key[1]} {got[key]}")

    # 1PPS pin, settled: the cell model passes through the old bit at an edge
    settled = {}
    for time, level in pps_pin:
        settled[time] = level
    rises, falls, level = set(), set(), 0
    for time in sorted(settled):
        if settled[time] != level:
            (rises if settled[time] else falls).add(time)
            level = settled[time]
    want_rises = {time for time in expected_high if time - TICK // 2 not in expected_high}
    want_falls = {time + TICK // 2 for time in expected_high if time + TICK // 2 not in expected_high}
    if rises != want_rises or falls != want_falls:
        fail(f"1PPS pin: rises {sorted(rises)[:4]} against {sorted(want_rises)[:4]}, "
             f"falls {sorted(falls)[:4]} against {sorted(want_falls)[:4]}")

    # late arm
    status_reads = [access for access in accesses if not access["write"] and access["address"] == 0x100]
    late_arms = [cycle for (cycle, target, _), arm in zip(arm_cycles[0], scenario.arms) if arm.get("late")]
    rearm = [access["edge"] for access in accesses if access["write"] and access["address"] == 0x105]
    if late_arms and len(rearm) == 3:
        start = edges[0] + (late_arms[0] + 10) * TICK
        late_reads = [access for access in status_reads if start < access["edge"] < rearm[2]]
        if not late_reads or any((access["data"] >> 8) & 3 != 2 for access in late_reads):
            fail(f"late arm not reported: {late_reads[:2]}")
    else:
        fail("late arm or rearm missing")

    # SPI frames
    starts = [access for access in accesses if access["write"] and access["address"] == 0x121 and access["cycles"] < REFUSED]
    data_reads = [access for access in accesses if not access["write"] and access["address"] == 0x121]
    frame_starts = []
    for access in starts:
        if not frame_starts or access["edge"] - frame_starts[-1]["edge"] > 6 * SYS62:
            frame_starts.append(access)
    for index, frame in enumerate(scenario.frames):
        model = tb.spi_frame(frame["length"], frame["half"], frame["data"], frame["miso"])
        start = frame_starts[index]["edge"]
        for edge in range(-1, model["end"] + 2):
            time = start + edge * SYS62
            level = (1, 0, 0)
            for pin_time, cs_n, sclk, mosi in spi_pins:
                if pin_time <= time:
                    level = (cs_n, sclk, mosi)
            if 0 <= edge <= model["end"]:
                want_level = (model["cs_n"][edge], model["sclk"][edge], model["mosi"][edge])
            else:
                want_level = (1, 0, 0)
            if edge == model["end"] + 1:
                want_level = (1, 0, 0)
            if level != want_level:
                fail(f"SPI frame {index} edge {edge}: pins {level} against {want_level}")
                break
        if slave[index] != frame["data"]:
            fail(f"SPI frame {index}: front end took {slave[index]:x} against {frame['data']:x}")
        if data_reads[index]["data"] != frame["miso"]:
            fail(f"SPI frame {index}: received {data_reads[index]['data']:x} against {frame['miso']:x}")
    spi_status = [access for access in accesses if not access["write"] and access["address"] == 0x122]
    after_data = [accesses[index + 1] for index, access in enumerate(accesses[:-1])
                  if not access["write"] and access["address"] == 0x121]
    for index, frame in enumerate(scenario.frames):
        status = after_data[index]["data"]
        if status & 7 != (2 | (4 if frame["ignored"] else 0)):
            fail(f"SPI frame {index}: status {status:x} after the frame")
    lock_high = [access for access in spi_status if 5 * 10**9 < access["edge"] < 29 * 10**9]
    lock_low = [access for access in spi_status if access["edge"] > 31 * 10**9]
    if not lock_high or any(not (access["data"] >> 8) & 1 for access in lock_high):
        fail("fe_lock not read as high")
    if not lock_low or any((access["data"] >> 8) & 1 for access in lock_low):
        fail("fe_lock not read as low")

    if dropped:
        print(f"{dropped} records dropped at a full buffer")
    return failures, len(records), sum(len(value) for key, value in ticks.items() if key[0] == "ptick")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drift", action="store_true")
    parser.add_argument("--length-us", type=int, default=60)
    parser.add_argument("--work", default=str(ROOT / "build" / "unit" / "timebase"))
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy with this fault; must fail")
    args = parser.parse_args()

    scenario = Scenario(args.seed, args.drift)
    draw(scenario, args.length_us)
    work = pathlib.Path(args.work) / f"seed{args.seed}{'_drift' if args.drift else ''}{'_' + args.plant if args.plant else ''}"
    lines = simulate(scenario, work, args.plant)
    failures, records, firings = compare(scenario, lines)
    name = f"seed {args.seed}{' drift' if args.drift else ''}{' planted ' + args.plant if args.plant else ''}"
    for failure in failures[:20]:
        print(f"FAIL {name}: {failure}")
    print(f"{name}: {records} records, {firings} 1PPS firings, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
