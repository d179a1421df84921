#include "Vchorus_top.h"
#include "Vchorus_top___024root.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "frontend_model.h"
#include "sdram_model.h"
#include "signals.h"

using Time = uint64_t;  // picoseconds

static const Time NEVER = ~Time(0);
static const uint32_t ID_VALUE = 0x43485253;

// REGISTER ADDRESSES
enum : uint32_t {
  REG_ID = 0x0000,
  REG_STATUS = 0x0002,
  REG_CONTROL = 0x0003,
  REG_QUEUE_LEVEL = 0x0006,
  REG_QUEUE_DROPPED = 0x0007,
  REG_IRQ_LEVEL = 0x0008,
  REG_TIC_PERIOD = 0x0009,
  REG_FE_GAIN = 0x000A,
  REG_LED = 0x000B,
  REG_LANE0_DELAY = 0x0010,
  LANE_DELAY_RESET = 39,    // the centred tap
  REG_OVERRUNS = 0x0020,
  CHANNEL_BASE = 0x1000,
  CODE_BASE = 0x10000,
  CODE_END = 0x1C000,
};

enum Domain { SMP = 0, SYS125 = 1, SYS62 = 2, QSPI = 3, DOMAINS = 4 };
static const char* DOMAIN_NAMES[DOMAINS] = {"smp", "sys125", "sys62", "qspi"};

// CONFIGURATION
struct Config {
  std::map<std::string, std::string> values;

  std::string get(const std::string& key, const std::string& fallback) const {
    auto it = values.find(key);
    return it == values.end() ? fallback : it->second;
  }
  double number(const std::string& key, double fallback) const {
    auto it = values.find(key);
    return it == values.end() ? fallback : std::stod(it->second);
  }
};

static Config config;
static std::mt19937_64 rng;
static FILE* log_file = stdout;
static int error_count = 0;
static Time now = 0;

static void note(const char* format, ...) {
  va_list args;
  va_start(args, format);
  fprintf(log_file, "[%12.3f us] ", now / 1e6);
  vfprintf(log_file, format, args);
  fprintf(log_file, "\n");
  va_end(args);
}

static void error(const char* format, ...) {
  va_list args;
  va_start(args, format);
  fprintf(log_file, "[%12.3f us] ERROR ", now / 1e6);
  vfprintf(log_file, format, args);
  fprintf(log_file, "\n");
  va_end(args);
  if (log_file != stdout) {
    va_start(args, format);
    fprintf(stdout, "ERROR at %.3f us: ", now / 1e6);
    vfprintf(stdout, format, args);
    fprintf(stdout, "\n");
    va_end(args);
  }
  error_count++;
}

static double uniform(double low, double high) {
  return std::uniform_real_distribution<double>(low, high)(rng);
}

static bool chance(double probability) { return probability > 0 && uniform(0, 1) < probability; }

// DESIGN HANDLES
static Vchorus_top* top;
static Vchorus_top___024root* root;

// RESET HISTORY
// Every change of a domain reset is kept, so a check can ask whether a reset
// was asserted at any time in a window.
struct ResetHistory {
  std::vector<std::pair<Time, bool>> changes;
  bool level = true;
  Time last_rise = 0, last_fall = 0;
  uint64_t clock_edges_in_reset = 0;
  std::vector<uint64_t> lengths;  // in own clock edges, one per completed reset

  void update(bool value) {
    if (value == level) return;
    changes.push_back({now, value});
    level = value;
    if (value) {
      last_rise = now;
      clock_edges_in_reset = 0;
    } else {
      last_fall = now;
      lengths.push_back(clock_edges_in_reset);
    }
  }
  bool asserted_during(Time from, Time to) const {
    bool state = true;
    for (auto& change : changes) {
      if (change.first > to) break;
      if (change.first <= from) state = change.second;
      else if (change.second) return true;
    }
    return state;
  }
  bool released_throughout(Time from, Time to) const { return !asserted_during(from, to); }
  bool asserted_throughout(Time from, Time to) const {
    bool state = true;
    for (auto& change : changes) {
      if (change.first > to) break;
      if (change.first <= from) state = change.second;
      else if (!change.second) return false;
    }
    return state;
  }
};

static ResetHistory reset_history[DOMAINS];

// SAMPLE STREAM
// The capture registers have no reset, so the sample tagged with count 0 is on
// the pins before the release can be seen. While the mapping is unknown the
// lanes carry sample offset-1, and the first rising edge with the sample
// domain's reset input low fixes it. The offset comes from the calibration run.
struct SampleStream {
  std::vector<uint8_t> samples;
  bool calibrate = false;
  int offset = 1;          // edges between the capture of sample 0 and the first edge with the reset input low
  bool mapped = false;
  uint64_t edge_count = 0; // rising edges so far
  uint64_t first_edge = 0; // E1
  uint64_t current = 0;    // sample index at the last rising edge
  uint8_t pad = 0x77;
  int64_t latency = -1;    // pin to count, cycles
  uint64_t release_edge = 0;
  int64_t release_to_zero = -1;
  uint64_t checked = 0, mismatches = 0;
  uint64_t highest_count = 0;
  bool reset_before_edge = true;  // the flops taking this edge were still in reset
  // Each clock-loss release moves the count ADVANCE - HELD samples ahead of
  // the file, whose held samples were taken and marked invalid.
  int64_t count_shift = 0;
  uint8_t hold_sequence = 0;
  uint64_t held_samples = 0, releases = 0;
  struct Observation {
    uint64_t count, edge;
    uint8_t value;
  };
  std::vector<Observation> observations;  // calibration: count seen after an edge

  uint8_t pattern(uint64_t edge) const {
    uint64_t x = edge * 0x9E3779B97F4A7C15ull;
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 32;
    return uint8_t(x);
  }
  uint64_t index_for_edge(uint64_t edge) const {
    return mapped ? edge - first_edge + offset : uint64_t(offset - 1);
  }
  uint8_t sample_for_edge(uint64_t edge) const {
    if (calibrate) return pattern(edge);
    uint64_t index = index_for_edge(edge);
    return index < samples.size() ? samples[index] : pad;
  }
};

static SampleStream stream;

// CLOCK SOURCES
struct Source {
  Time next = NEVER;
  virtual void fire() = 0;
  virtual ~Source() {}
};

static void set_lanes(uint8_t nibble) { top->adc_lane = nibble & 0xF; }

static Time adc_stop_begin = 0, adc_stop_end = 0;
static std::vector<std::pair<Time, Time>> adc_stop_windows;
static FILE* timing_file = nullptr;  // ticks, events, 1PPS edges, time-base writes and front-end frames

// The hold may show from the stop until the release, which comes four
// monitor windows after the clock is back in range.
static const Time HOLD_ALLOWANCE = 40000000;
static bool hold_allowed(Time from, Time to) {
  for (auto& window : adc_stop_windows)
    if (from < window.second + HOLD_ALLOWANCE && to > window.first) return true;
  return false;
}

struct AdcClock : Source {
  double period = 25000.0 / 3.0;
  double base = 0;
  uint64_t quarter = 0;
  struct Stop {
    uint64_t at_sample;
    double length_ps;
    bool done;
    double return_period = 0;  // period after the stop until return_ps has passed, 0 for the period before
    double return_ps = 0;
  };
  std::vector<Stop> stops;
  double nominal_period = 25000.0 / 3.0;
  Time settle_at = NEVER;
  bool law_changed = false;  // the next rising edge starts a new period or follows a gap
  bool edge_pending = false;
  bool lanes_only = false;  // this event changed only the lane pins
  uint64_t stopped_edges_total = 0;
  Time last_rise = 0;        // pin time of the last rising edge
  uint64_t last_rise_edge = 0;

  void start(Time at, double ppm) {
    period = 25000.0 / 3.0 / (1.0 + ppm * 1e-6);
    nominal_period = period;
    base = at;
    quarter = 0;
    next = at;
    law_changed = true;
  }
  void rebase(double new_period) {
    base = double(time_of(quarter)) - quarter * new_period / 4.0;
    period = new_period;
    law_changed = true;
  }
  Time time_of(uint64_t q) const { return Time(std::llround(base + q * period / 4.0)); }
  void fire() override {
    if (quarter % 4 == 0 && now >= settle_at) {
      settle_at = NEVER;
      rebase(nominal_period);
      note("ADC clock back at %.3f MHz", 1e6 / period);
    }
    lanes_only = quarter % 2 == 0;
    switch (quarter % 4) {
      case 0: {
        uint8_t sample = stream.sample_for_edge(stream.edge_count);
        set_lanes(sample & 0xF);
        break;
      }
      case 1: {
        bool reset_in = SIG_SMP_RESET_IN;
        stream.reset_before_edge = SIG_RST_SMP;
        if (reset_in) {
          stream.mapped = false;
        } else if (!stream.mapped && !stream.calibrate) {
          stream.mapped = true;
          stream.first_edge = stream.edge_count;
          note("sample stream mapped: edge %llu takes sample %d", (unsigned long long)stream.edge_count,
               stream.offset);
        }
        if (stream.calibrate && !reset_in && !stream.mapped) {
          stream.mapped = true;
          stream.first_edge = stream.edge_count;
        }
        uint8_t sample = stream.sample_for_edge(stream.edge_count);
        stream.current = stream.index_for_edge(stream.edge_count);
        set_lanes(sample & 0xF);
        top->adc_clk = 1;
        if (law_changed && stream.mapped && timing_file)
          fprintf(timing_file, "K %llu %llu %.4f\n", (unsigned long long)stream.current, (unsigned long long)now,
                  period);
        if (stream.mapped) law_changed = false;
        edge_pending = true;
        last_rise = now;
        last_rise_edge = stream.edge_count;
        break;
      }
      case 2: {
        uint8_t sample = stream.sample_for_edge(stream.edge_count - 1);
        set_lanes(sample >> 4);
        break;
      }
      case 3:
        top->adc_clk = 0;
        for (auto& stop : stops) {
          if (!stop.done && stream.mapped && stream.current >= stop.at_sample) {
            stop.done = true;
            adc_stop_begin = now;
            adc_stop_end = now + Time(stop.length_ps);
            adc_stop_windows.push_back({adc_stop_begin, adc_stop_end});
            base += stop.length_ps;
            law_changed = true;
            note("ADC clock stops for %.0f ns after sample %llu", stop.length_ps / 1000,
                 (unsigned long long)stream.current);
            if (timing_file)
              fprintf(timing_file, "G %llu %llu %llu\n", (unsigned long long)stream.current,
                      (unsigned long long)adc_stop_begin, (unsigned long long)adc_stop_end);
            if (stop.return_period > 0) {
              quarter++;
              rebase(stop.return_period);
              quarter--;
              settle_at = adc_stop_end + Time(stop.return_ps);
              note("ADC clock returns at %.3f MHz for %.1f us", 1e6 / period, stop.return_ps / 1e6);
            }
          }
        }
        break;
    }
    quarter++;
    next = time_of(quarter);
  }
};

// Reference clock and the PLL outputs locked to it. Each group of CLKI_DIV
// reference periods holds CLKFB_DIV * CLKOP_DIV VCO periods, spread evenly.
struct ReferenceClock : Source {
  double ppm = 0, wander_ppm = 0, wander_period_ps = 1e9;
  double edge_time = 0;
  uint64_t half = 0;
  std::deque<std::pair<uint64_t, double>> rising;  // reference rising edge index, time

  double period_at(double t) const {
    double drift = ppm + wander_ppm * std::sin(2 * M_PI * t / wander_period_ps);
    return 100000.0 / (1.0 + drift * 1e-6);
  }
  void start(double phase) {
    edge_time = phase;
    half = 0;
    next = Time(std::llround(edge_time));
    extend(0);
  }
  // keep rising edges known up to reference index target
  void extend(uint64_t target) {
    if (rising.empty()) rising.push_back({0, edge_time});
    while (rising.back().first < target) {
      double t = rising.back().second;
      rising.push_back({rising.back().first + 1, t + period_at(t)});
    }
  }
  double rising_time(uint64_t index) {
    extend(index);
    while (rising.size() > 64 && rising.front().first + 32 < index) rising.pop_front();
    if (index < rising.front().first) {
      fprintf(stderr, "reference edge %llu already dropped\n", (unsigned long long)index);
      abort();
    }
    return rising[index - rising.front().first].second;
  }
  void fire() override {
    uint64_t index = half / 2;
    if (half % 2 == 0) {
      top->ref_clk = 1;
      double t0 = rising_time(index), t1 = rising_time(index + 1);
      next = Time(std::llround(t0 + (t1 - t0) / 2));
    } else {
      top->ref_clk = 0;
      next = Time(std::llround(rising_time(index + 1)));
    }
    half++;
  }
};

static ReferenceClock reference;

struct PllOutput {
  CData* drive;
  int divider, phase;  // in VCO periods
  uint64_t next_half;  // next half-period event index
  Time next_time;
  bool enabled;
};

struct Pll : Source {
  int vco_per_group = 100, ref_per_group = 2;
  std::vector<PllOutput> outputs;

  double vco_time(uint64_t vco_half) {
    // VCO half-periods, so odd dividers still give a 50% duty
    uint64_t per_group = 2ull * vco_per_group;
    uint64_t group = vco_half / per_group, within = vco_half % per_group;
    double t0 = reference.rising_time(group * ref_per_group);
    double t1 = reference.rising_time((group + 1) * ref_per_group);
    return t0 + (t1 - t0) * double(within) / double(per_group);
  }
  // output edge k: rising at VCO cycle phase + divider*n, falling half a period later
  uint64_t half_index(const PllOutput& out, uint64_t k) const {
    uint64_t period = k / 2;
    uint64_t start = 2ull * (out.phase + out.divider * period);
    return k % 2 == 0 ? start : start + out.divider;
  }
  Time edge_time(const PllOutput& out) {
    return Time(std::llround(vco_time(half_index(out, out.next_half))));
  }
  void schedule() {
    next = NEVER;
    for (auto& out : outputs)
      if (out.enabled && out.next_time < next) next = out.next_time;
  }
  void start() {
    for (auto& out : outputs) out.next_time = out.enabled ? edge_time(out) : NEVER;
    schedule();
  }
  void fire() override {
    for (auto& out : outputs) {
      if (out.next_time != now) continue;
      *out.drive = out.next_half % 2 == 0 ? 1 : 0;
      out.next_half++;
      out.next_time = edge_time(out);
    }
    schedule();
  }
};

static Pll pll;
static AdcClock adc;

// One-off events (reset pin, PLL lock, end checks)
struct Timer : Source {
  std::multimap<Time, std::function<void()>> actions;
  void add(Time at, std::function<void()> action) {
    actions.insert({at, action});
    next = actions.begin()->first;
  }
  void fire() override {
    while (!actions.empty() && actions.begin()->first == now) {
      auto action = actions.begin()->second;
      actions.erase(actions.begin());
      action();
    }
    next = actions.empty() ? NEVER : actions.begin()->first;
  }
};

static Timer timer;

// QUAD-SPI HOST
enum Command : uint8_t { WRITE = 0x02, READ = 0x0B, QUEUE_READ = 0x0C, SNAP_READ = 0x0D };

struct Frame {
  Command command = READ;
  uint32_t address = 0;
  std::vector<uint32_t> words;  // WRITE data
  int cut_nibbles = 0;          // WRITE: nibbles of a last word cut short by CS_N
  std::string purpose;
  std::vector<uint8_t> nibbles;  // sampled from the first tail clock on
  std::vector<uint8_t> driven;
  std::vector<uint32_t> received;  // QUEUE_READ words
  Time start = 0, end = 0;
  Time address_done = 0;  // rising edge of the last address clock
  std::vector<Time> word_done;  // WRITE: rising edge of each word's last clock
  int rises = 0;
  int retries = 0;
  double cs_lead = 0;     // CS_N to the first rising edge, 0 for half a period
  double period = 0;  // 0 draws a clock rate for the frame
  bool no_stalls = false;
  std::function<bool(Frame&)> more;     // QUEUE_READ: called after each word
  std::function<void(Frame&)> done;
  int slots = 0;

  uint8_t status() const;
  bool status_driven() const;
  uint32_t read_word() const;
  bool word_driven() const;
};

static int read_dummy = 10;

static void frame_started(const Frame& frame);

static int status_slot(Command command) { return command == READ ? 8 + read_dummy : 10; }

uint8_t Frame::status() const {
  int slot = status_slot(command) - 8;
  if ((int)nibbles.size() < slot + 2) return 0;
  return uint8_t(nibbles[slot] << 4 | nibbles[slot + 1]);
}
bool Frame::status_driven() const {
  int slot = status_slot(command) - 8;
  if ((int)driven.size() < slot + 2) return false;
  return driven[slot] == 0xF && driven[slot + 1] == 0xF;
}
uint32_t Frame::read_word() const {
  int slot = status_slot(command) - 8 + 2;
  uint32_t word = 0;
  for (int i = 0; i < 8; i++) word = word << 4 | nibbles[slot + i];
  return word;
}
bool Frame::word_driven() const {
  int slot = status_slot(command) - 8 + 2;
  for (int i = 0; i < 8; i++)
    if (driven[slot + i] != 0xF) return false;
  return true;
}

struct ProgramLine {
  uint64_t count;
  uint32_t address, data;
  bool read = false;  // R line: read the register and log it
};

struct Host : Source {
  // pin state
  bool driving = false;
  uint8_t drive_value = 0;

  // frame engine
  enum Phase { IDLE, CS_FALL, DRIVE, RISE, FALL, CS_RISE } phase = IDLE;
  Frame frame;
  int slot = 0;
  bool ending = false;
  Time fall_time = 0;
  double sclk_low_mhz = 50, sclk_high_mhz = 50;
  double stall_probability = 0, stall_high_probability = 0, stall_max_ps = 0;
  double gap_min_ps = 20000, gap_max_ps = 100000;

  // work
  std::deque<Frame> urgent;
  // Count-0 set-up lines run at once, in file order. ARM and CMD lines run
  // only while the sample domain runs, so their own list keeps the set-up
  // going while the sample clock waits for it.
  std::vector<ProgramLine> setup, commands, extra;
  size_t setup_next = 0, commands_next = 0, extra_next = 0;
  bool program_started = false, extra_open = true, setup_finished = false;
  Time replay_requested = 0;
  std::function<void()> setup_done, setup_verify;
  bool setup_announced = false;
  Time poll_interval = 5000000, last_poll = 0;
  Time status_interval = 0, last_status_poll = 0;
  bool queue_pending = false;
  size_t queue_max_words = 256;
  double split_probability = 0;
  double cut_probability = 0;
  std::function<bool()> idle_hook;  // false holds the host
  Time urgent_not_before = 0;

  // queue records
  std::vector<uint32_t> partial;
  size_t partial_length = 0;
  FILE* records_file = nullptr;
  uint64_t records = 0, markers = 0, queue_words = 0;
  Time last_status_time = 0;
  uint64_t reads = 0, writes = 0, queue_reads = 0, floating_frames = 0, refused_seen = 0, late_reads = 0;
  Time last_write_end = 0;

  void set_pins() {
    top->qspi_io = driving ? drive_value : uint8_t(rng() & 0xF);
  }

  uint8_t host_nibble(int k) const {
    if (k < 2) return (frame.command >> (4 * (1 - k))) & 0xF;
    if (k < 8) return (frame.address >> (4 * (7 - k))) & 0xF;
    int index = (k - 8) / 8, nibble = (k - 8) % 8;
    if (index < (int)frame.words.size()) return (frame.words[index] >> (4 * (7 - nibble))) & 0xF;
    return uint8_t(rng() & 0xF);  // cut-short word
  }
  bool host_drives(int k) const { return k < 8 || frame.command == WRITE; }

  double half_period() const { return frame.period / 2; }
  double stall_low() {
    if (frame.no_stalls || !chance(stall_probability)) return 0;
    return uniform(0, stall_max_ps);
  }
  double stall_high() {
    if (frame.no_stalls || !chance(stall_high_probability)) return 0;
    return uniform(0, stall_max_ps);
  }

  void begin(Frame f, Time at) {
    frame = std::move(f);
    if (frame.command == WRITE) frame.slots = 8 + 8 * int(frame.words.size()) + frame.cut_nibbles;
    else if (frame.command == READ) frame.slots = 8 + read_dummy + 2 + 8;
    else frame.slots = 1 << 30;
    if (frame.period == 0) frame.period = 1e6 / uniform(sclk_low_mhz, sclk_high_mhz);
    frame.nibbles.clear();
    frame.driven.clear();
    frame.received.clear();
    frame.word_done.clear();
    frame.rises = 0;
    phase = CS_FALL;
    next = at;
  }

  void fire() override {
    switch (phase) {
      case IDLE:
        decide();
        break;
      case CS_FALL:
        frame.start = now;
        frame_started(frame);
        top->qspi_cs_n = 0;
        slot = 0;
        ending = false;
        driving = true;
        drive_value = host_nibble(0);
        set_pins();
        phase = RISE;
        next = now + Time(frame.cs_lead > 0 ? frame.cs_lead : std::max(half_period(), 5000.0));
        break;
      case DRIVE:
        driving = host_drives(slot);
        if (driving) drive_value = host_nibble(slot);
        set_pins();
        phase = RISE;
        next = fall_time + Time(half_period() + stall_low());
        if (next <= now) next = now + 1;
        break;
      case RISE:
        sample();
        frame.rises++;
        if (slot == 7) frame.address_done = now;
        if (frame.command == WRITE && slot >= 15 && (slot - 8) % 8 == 7) frame.word_done.push_back(now);
        top->qspi_sclk = 1;
        phase = FALL;
        next = now + Time(half_period() + stall_high());
        break;
      case FALL:
        top->qspi_sclk = 0;
        fall_time = now;
        slot++;
        if (ending || slot >= frame.slots) {
          phase = CS_RISE;
          next = now + Time(std::max(half_period(), 5000.0));
        } else {
          phase = DRIVE;
          next = now + 1000;
        }
        break;
      case CS_RISE:
        top->qspi_cs_n = 1;
        driving = false;
        set_pins();
        frame.end = now;
        phase = IDLE;
        finish();
        next = now + Time(uniform(gap_min_ps, gap_max_ps));
        break;
    }
  }

  void sample() {
    if (slot < 8 || frame.command == WRITE) return;
    uint8_t value = top->qspi_io__out & top->qspi_io__en;
    if (driving) value = drive_value;
    frame.nibbles.push_back(value & 0xF);
    frame.driven.push_back(top->qspi_io__en & 0xF);
    if ((frame.command == QUEUE_READ || frame.command == SNAP_READ) && slot >= 12 && (slot - 12) % 8 == 7) {
      int base = int(frame.nibbles.size()) - 8;
      uint32_t word = 0;
      bool floating = false;
      for (int i = 0; i < 8; i++) {
        word = word << 4 | frame.nibbles[base + i];
        if (frame.driven[base + i] != 0xF) floating = true;
      }
      if (floating) word = 0xFFFFFFFF;  // marks a floating word for the checks
      frame.received.push_back(word);
      if (!frame.more(frame)) ending = true;
    }
  }

  void finish();
  void decide();
  bool extra_work();
  bool line_due(const ProgramLine& line, bool gated) const;
  bool work_due() const;
  void queue_word(uint32_t word);
};

static Host host;

static void measure_first_access(const Frame& f);
static void open_tick_log(Time span);
static std::unique_ptr<SdramModel> sdram;
static void log_time_base_write(const Frame& frame);
static std::map<uint32_t, std::pair<uint32_t, Time>> applied;  // global writes done, with their time

// STATUS BYTE CHECKS
static uint64_t status_seen_running = 0, status_seen_in_reset = 0;
static Time refusal_expected = 0;  // end of a frame with a word posted inside a register bus reset
static uint64_t refusals_expected = 0, refusals_seen = 0;
static const Time SYNC_MARGIN = 1000000;  // 1 us around domain changes

static bool read_late = false;

// QUEUE PAUSE
// The host stops draining the queue between two sample counts, so the loop
// engine drops whole epochs until the QUEUE_DROPPED read that follows.
static uint64_t pause_from = 0, pause_to = 0;
static bool pause_configured = false, pause_dropped_read = false, pause_drained = false, pause_read_queued = false;
static uint64_t host_overflow_seen = 0, dropped_read_total = 0;
static Time overflow_cleared_at = NEVER;  // host cleared IRQ_STATUS bit 1 after the pause
static FILE* reads_file = nullptr;

// QUEUE READ CUT BY A RESET
// The host leaves the queue to fill from cut_from on. At the clk_sys62 reset
// it reads a frame of cut_words words that ends inside a record, and writes
// CONTROL just after the next TIC.
enum CutStage { CUT_OFF, CUT_FILL, CUT_READ, CUT_WAIT_TIC, CUT_RESET, CUT_DONE };
static CutStage cut_stage = CUT_OFF;
static uint64_t cut_from = 0, cut_tic = 0;
static size_t cut_words = 0;
static const uint64_t CUT_AFTER_TIC = 100;  // samples, so the TIC's marker is in the queue before the reset
static const size_t CUT_CHECK_WORDS = 12;

// QUEUE LEFT FULL OVER A RESET
// The host stops draining the queue at hold_from and reads QUEUE_LEVEL just
// before it writes CONTROL. After the clk_sys62 reset it makes no frame
// until the count reaches quiet_until, then reads QUEUE_DROPPED and
// QUEUE_LEVEL first. The counts of the reset and of the first frame after
// it go to the timing file.
static uint64_t hold_from = 0, quiet_until = 0;
static bool quiet_configured = false, quiet_over = false, first_frame_pending = false;
static uint64_t quiet_reset_count = 0;

static uint64_t sample_count();
static bool overload_case = false;  // the loop engine is made to fall behind, so lost TICs raise the overflow bit
static bool overflow_allowed() {
  if (overload_case) return true;
  if (!pause_configured || sample_count() < pause_from) return false;
  return !pause_dropped_read || overflow_cleared_at == NEVER || now < overflow_cleared_at;
}
static bool queue_paused() {
  uint64_t count = sample_count();
  if (cut_stage != CUT_OFF && cut_stage != CUT_DONE && count >= cut_from) return true;
  if (quiet_configured && !quiet_over && count >= hold_from) return true;
  return pause_configured && count >= pause_from && count < pause_to;
}

static void frame_started(const Frame& frame) {
  if (!first_frame_pending || reset_history[SYS62].level) return;
  first_frame_pending = false;
  note("first frame after the clk_sys62 reset: %s at count %llu", frame.purpose.c_str(),
       (unsigned long long)sample_count());
  if (timing_file)
    fprintf(timing_file, "A %llu %llu %llu\n", (unsigned long long)quiet_reset_count,
            (unsigned long long)sample_count(), (unsigned long long)now);
}

static bool check_status(const Frame& frame, const char* what) {
  read_late = false;
  uint8_t status = frame.status();
  Time frame_end = frame.end > frame.start ? frame.end : now;
  bool qspi_reset = reset_history[QSPI].asserted_during(frame.start - SYNC_MARGIN, frame_end);
  if (!frame.status_driven() || (status & 0xC0) != 0x80) {
    host.floating_frames++;
    if (!qspi_reset)
      error("%s: status byte %02x not driven (drive mask %x%x) with the quad-SPI logic out of reset", what, status,
            frame.driven.size() > 1 ? frame.driven[0] : 0, 0);
    return false;
  }
  Time from = frame.start > SYNC_MARGIN ? frame.start - SYNC_MARGIN : 0;
  bool smp_running = reset_history[SMP].released_throughout(from, frame_end);
  bool smp_in_reset = reset_history[SMP].asserted_throughout(from, frame_end);
  if (smp_running) status_seen_running++;
  if (smp_in_reset) status_seen_in_reset++;
  if (smp_running && !(status & 0x02)) error("%s: status %02x says the sample domain is not running", what, status);
  if (smp_in_reset && (status & 0x02)) error("%s: status %02x says the sample domain runs while it is in reset", what, status);
  if ((status & 0x10) && !hold_allowed(from, frame_end))
    error("%s: status %02x reports a hold with no ADC clock stop", what, status);
  if ((status & 0x08) && !overflow_allowed()) error("%s: status %02x reports a queue overflow", what, status);
  if (status & 0x08) host_overflow_seen++;
  if (refusal_expected && frame.start > refusal_expected) {
    if (!(status & 0x20))
      error("%s: status %02x does not report the write refused during the register bus reset", what, status);
    refusal_expected = 0;
  }
  if (status & 0x20) {
    host.refused_seen++;
    refusals_seen++;
    Time since = host.last_status_time > SYNC_MARGIN ? host.last_status_time - SYNC_MARGIN : 0;
    if (!reset_history[SYS62].asserted_during(since, frame_end))
      error("%s: status %02x reports a refused write with the register bus out of reset", what, status);
    else
      note("%s: status %02x reports a refused write", what, status);
  }
  bool bus_reset = reset_history[SYS62].asserted_during(from, frame_end + SYNC_MARGIN);
  if (frame.command == SNAP_READ) {
    // bit 0 tells whether the stream starts at the frame's address; the host retries
  } else if (frame.command == QUEUE_READ) {
    bool bus_running = reset_history[SYS62].released_throughout(from, frame_end);
    if (bus_running && !(status & 0x01)) error("%s: status %02x says the register bus is not ready", what, status);
  } else if (!(status & 0x01) && !bus_reset) {
    // a READ may wait behind posted writes; the host repeats it
    if (frame.start < host.last_write_end + 5000000) {
      read_late = true;
      host.late_reads++;
    } else {
      error("%s: READ of %06x not valid (status %02x) with the register bus out of reset at %.1f MHz", what,
            frame.address, status, 1e6 / frame.period);
    }
  }
  host.last_status_time = now;
  return true;
}

// RECORDS
static void write_record(const std::vector<uint32_t>& words) {
  host.records++;
  if (!host.records_file) return;
  uint32_t header = words[0];
  unsigned type = header >> 28, channel = (header >> 23) & 0x1F;
  if (type == 3) {
    fprintf(host.records_file, "-");
    host.markers++;
  } else {
    fprintf(host.records_file, "%u", channel);
  }
  for (auto word : words) fprintf(host.records_file, " %08x", word);
  fprintf(host.records_file, "\n");
}

static void records_note(const char* text) {
  if (host.records_file) fprintf(host.records_file, "# %s at %.3f us\n", text, now / 1e6);
}

static size_t record_length(uint32_t header) {
  unsigned type = header >> 28, length = (header >> 16) & 0x7F, channel = (header >> 23) & 0x1F;
  size_t expected = type == 1 ? 11 : type == 2 ? 8 : type == 3 ? 3 : 0;
  if (expected == 0 || length != expected || channel > 23) return 0;
  return expected;
}

void Host::queue_word(uint32_t word) {
  queue_words++;
  if (partial.empty()) {
    partial_length = record_length(word);
    if (partial_length == 0) {
      error("queue word %08x is not a record header", word);
      return;
    }
  }
  partial.push_back(word);
  if (partial.size() == partial_length) {
    write_record(partial);
    partial.clear();
  }
}

static bool drop_partial_record(const char* why) {
  if (host.partial.empty()) return false;
  note("partial record of %zu words dropped (%s)", host.partial.size(), why);
  host.partial.clear();
  return true;
}

// HOST WORK
static uint64_t sample_count() { return SIG_SMP_COUNT; }

static bool is_command(uint32_t address) {
  return address >= CHANNEL_BASE && address < 0x1600 && (address & 63) <= 2;
}

static bool sample_domain_running() {
  return !reset_history[SMP].level && now > reset_history[SMP].last_fall + 2000000;
}

bool Host::line_due(const ProgramLine& line, bool gated) const {
  if (!program_started || gated) return false;
  if (is_command(line.address)) {
    if (!sample_domain_running() || reset_history[SMP].last_fall < replay_requested) return false;
    return sample_count() >= line.count;
  }
  if (line.count == 0) return true;
  return sample_domain_running() && sample_count() >= line.count;
}

bool Host::work_due() const {
  return (setup_next < setup.size() && line_due(setup[setup_next], false)) ||
         (commands_next < commands.size() && line_due(commands[commands_next], false)) ||
         (extra_next < extra.size() && line_due(extra[extra_next], !extra_open));
}

static Frame make_write(uint32_t address, std::vector<uint32_t> words, const std::string& purpose) {
  Frame f;
  f.command = WRITE;
  f.address = address;
  f.words = std::move(words);
  f.purpose = purpose;
  return f;
}

static Frame make_read(uint32_t address, const std::string& purpose, std::function<void(Frame&)> done) {
  Frame f;
  f.command = READ;
  f.address = address;
  f.purpose = purpose;
  f.done = std::move(done);
  return f;
}

static bool repeat_late_read(Frame& f) {
  if (!read_late || f.retries >= 4) return false;
  Frame again = f;
  again.retries++;
  host.urgent.push_front(again);
  return true;
}

static Frame make_read_expect(uint32_t address, uint32_t expected, const std::string& purpose) {
  return make_read(address, purpose, [address, expected, purpose](Frame& f) {
    if (!check_status(f, purpose.c_str())) {
      error("%s: READ of %06x got no driven status", purpose.c_str(), address);
      return;
    }
    if (!(f.status() & 1)) {
      // a request that reached the register bus before its reset ended is refused, and is sent again
      bool refused = f.address_done && reset_history[SYS62].asserted_during(f.address_done, f.address_done);
      if (refused && f.retries < 4) {
        note("%s: READ of %06x met the register bus in reset and is repeated", purpose.c_str(), address);
        Frame again = f;
        again.retries++;
        host.urgent.push_front(again);
        return;
      }
      if (!repeat_late_read(f)) error("%s: READ of %06x not valid", purpose.c_str(), address);
      return;
    }
    if (f.read_word() != expected) error("%s: READ of %06x gave %08x, expected %08x", purpose.c_str(), address,
                                         f.read_word(), expected);
    else note("%s: READ %06x = %08x", purpose.c_str(), address, expected);
  });
}

void Host::finish() {
  measure_first_access(frame);
  // A word whose request meets the register bus in reset must be refused, one
  // clear of it must be taken; words near an edge may go either way.
  for (size_t i = 0; i < frame.word_done.size(); i++) {
    Time t = frame.word_done[i];
    if (reset_history[SYS62].asserted_throughout(t, t + 100000)) {
      refusal_expected = now;
      refusals_expected++;
      note("%s: word %zu to %06x posted with the register bus in reset", frame.purpose.c_str(), i,
           frame.address + unsigned(i));
    }
  }
  if (frame.command == READ && frame.address_done && frame.status_driven() &&
      reset_history[SYS62].asserted_throughout(frame.address_done, frame.address_done + 100000)) {
    if ((frame.status() & 1) || frame.read_word() != 0)
      error("%s: READ with the register bus in reset gave status %02x word %08x", frame.purpose.c_str(),
            frame.status(), frame.read_word());
    else
      note("%s: READ with the register bus in reset refused", frame.purpose.c_str());
  }
  // writes to the time base are logged with the time their last word left the host
  if (frame.command == WRITE && frame.address >= 0x0100 && frame.address < 0x0120) {
    open_tick_log(3000000);
    log_time_base_write(frame);
  }
  if (frame.command == WRITE) {
    last_write_end = now;
    for (size_t i = 0; i < frame.words.size(); i++)
      if (frame.address + i < CHANNEL_BASE) applied[frame.address + uint32_t(i)] = {frame.words[i], now};
    writes++;
  } else if (frame.command == READ) {
    reads++;
  } else {
    queue_reads++;
  }
  if (frame.done) frame.done(frame);
}

static Frame make_queue_read() {
  Frame f;
  f.command = QUEUE_READ;
  f.address = uint32_t(rng() & 0xFFFFFF);
  f.purpose = "queue";
  f.more = [](Frame& fr) {
    uint32_t word = fr.received.back();
    size_t count = fr.received.size();
    if (count == 1 && !check_status(fr, "QUEUE_READ")) {
      host.floating_frames++;
      return false;
    }
    if (word == 0xFFFFFFFF && fr.driven.size() && !fr.word_driven()) {
      if (!reset_history[QSPI].asserted_during(fr.start - SYNC_MARGIN, now))
        error("QUEUE_READ word not driven with the quad-SPI logic out of reset");
      drop_partial_record("floating bus");
      return false;
    }
    bool boundary = host.partial.empty();
    if (word == 0 && boundary) {
      host.queue_pending = false;
      if (pause_configured && sample_count() >= pause_to) pause_drained = true;
      return false;
    }
    host.queue_word(word);
    boundary = host.partial.empty();
    if (!boundary && chance(host.split_probability)) {
      host.queue_pending = true;
      return false;
    }
    if (count >= host.queue_max_words && boundary) {
      host.queue_pending = true;
      return false;
    }
    if (boundary && (!host.urgent.empty() || host.work_due() || queue_paused())) {
      host.queue_pending = true;
      return false;
    }
    return true;
  };
  f.done = [](Frame& fr) {
    (void)fr;
    host.last_poll = now;
  };
  return f;
}

// STATUS register against the reset history
static Frame make_status_poll() {
  return make_read(REG_STATUS, "STATUS poll", [](Frame& f) {
    if (!check_status(f, "STATUS poll") || !(f.status() & 1)) {
      repeat_late_read(f);
      return;
    }
    uint32_t word = f.read_word();
    Time from = f.start > SYNC_MARGIN ? f.start - SYNC_MARGIN : 0;
    bool running = reset_history[SMP].released_throughout(from, f.end);
    bool in_reset = reset_history[SMP].asserted_throughout(from, f.end);
    if (!(word & 1)) error("STATUS %08x: PLL not locked", word);
    if (running && (word & 0x0A) != 0x02) error("STATUS %08x with the sample domain running", word);
    if (in_reset && (word & 0x0A) != 0x08) error("STATUS %08x with the sample domain in reset", word);
    if ((word & 0x04) && !hold_allowed(from, f.end)) error("STATUS %08x reports a hold with no ADC clock stop", word);
    if (word & ~0x1Fu) error("STATUS %08x has reserved bits set", word);
    static uint32_t last = ~0u;
    if (word != last) note("STATUS = %08x", word);
    last = word;
  });
}

// A read of the program: the word, its status and the sample count go to the
// reads file for the unit checks, repeated while it comes back late.
static Frame make_logged_read(const ProgramLine& line) {
  uint64_t wanted = line.count;
  return make_read(line.address, "program read", [wanted](Frame& f) {
    if (!check_status(f, "program read")) return;
    if (!(f.status() & 1) && repeat_late_read(f)) return;
    if (reads_file)
      fprintf(reads_file, "R %llu %06x %08x %02x %llu %llu\n", (unsigned long long)wanted, f.address, f.read_word(),
              f.status(), (unsigned long long)sample_count(), (unsigned long long)f.end);
    if (!(f.status() & 1)) error("program read of %06x not valid after %d tries", f.address, f.retries);
  });
}

void Host::decide() {
  if (idle_hook && !idle_hook()) return;
  if (phase != IDLE) return;

  if (!urgent.empty() && now < urgent_not_before) {
    next = urgent_not_before;
    return;
  }
  if (!urgent.empty()) {
    Frame f = urgent.front();
    urgent.pop_front();
    begin(f, now);
    return;
  }

  // program lines that are due, consecutive addresses in one frame
  std::vector<ProgramLine>* lists[3] = {&setup, &commands, &extra};
  size_t* cursors[3] = {&setup_next, &commands_next, &extra_next};
  for (int list = 0; list < 3; list++) {
    auto& lines = *lists[list];
    size_t& cursor = *cursors[list];
    bool gated = list == 2 && !extra_open;
    if (cursor < lines.size() && line_due(lines[cursor], gated) && lines[cursor].read) {
      begin(make_logged_read(lines[cursor]), now);
      cursor++;
      return;
    }
    if (cursor < lines.size() && line_due(lines[cursor], gated)) {
      uint32_t address = lines[cursor].address;
      std::vector<uint32_t> words;
      while (cursor < lines.size() && line_due(lines[cursor], gated) && !lines[cursor].read &&
             lines[cursor].address == address + words.size() && words.size() < 64) {
        words.push_back(lines[cursor].data);
        cursor++;
      }
      Frame f = make_write(address, words, "program");
      if (chance(cut_probability) && !is_command(address) && address != REG_CONTROL) f.cut_nibbles = 1 + int(rng() % 7);
      begin(f, now);
      return;
    }
  }
  if (!setup_finished && setup_next == setup.size() && program_started) {
    setup_finished = true;
    if (setup_verify) setup_verify();
    if (!urgent.empty()) {
      Frame f = urgent.front();
      urgent.pop_front();
      begin(f, now);
      return;
    }
  }
  if (setup_finished && !setup_announced && urgent.empty()) {
    setup_announced = true;
    if (setup_done) setup_done();
  }

  if (status_interval && now >= last_status_poll + status_interval) {
    last_status_poll = now;
    begin(make_status_poll(), now);
    return;
  }
  if (extra_work()) {
    Frame f = urgent.front();
    urgent.pop_front();
    begin(f, now);
    return;
  }
  if (!queue_paused() && (queue_pending || now >= last_poll + poll_interval)) {
    begin(make_queue_read(), now);
    return;
  }
  next = std::min<Time>(queue_paused() ? now + 2000000 : last_poll + poll_interval, now + 500000);
}

// RESET SCENARIOS
// The host writes CONTROL, then times a READ of ID and a WRITE and READ of a
// RW register so that the first request meets the first cycle after the
// release. Across a quad-SPI release it sends READ frames with CS_N high for
// only a sys62 cycle or two, so the release can fall just before or inside
// a frame.
struct ResetAction {
  Domain domain;
  uint64_t count;
  bool started = false;
};

enum Stage { STAGE_NONE, STAGE_CONTROL, STAGE_AWAIT_HOLD, STAGE_RACE, STAGE_DONE };

struct Scenario {
  Domain domain = SMP;
  Stage stage = STAGE_NONE;
  Time requested = 0;
  int race_frames_after = 0;
  bool first_measured = false, timed_measured = false;
  double first_access_ns = 0;  // first frame that starts after the release
  double timed_ns = 0;         // timed READ of ID
  Time release = 0;
};

static std::vector<ResetAction> reset_actions;
static std::deque<Scenario> scenarios = {Scenario()};
#define scenario (scenarios.back())
static uint32_t expected_tic_period = 120000;
static std::map<uint32_t, uint32_t> global_shadow;   // program value of each global register
static std::map<uint32_t, uint32_t> channel_shadow;  // CODE_CFG of each started channel
static bool replay_after_smp_reset = true;
static Time reset_allowed_until[DOMAINS];
static double saved_gap_min = 20000, saved_gap_max = 100000;

static void queue_after_reset_checks(Domain domain);

// what a RW register reads back after a write, reserved bits cleared
static uint32_t readback_value(uint32_t address, uint32_t value);

// Every RW register the set-up wrote is read back before the sample clock starts
static void verify_setup() {
  std::map<uint32_t, uint32_t> written;
  for (auto& line : host.setup)
    if (line.address < CODE_BASE && line.address != REG_CONTROL && !is_command(line.address))
      written[line.address] = line.data;
  for (auto& entry : written) {
    uint32_t address = entry.first;
    bool channel = address >= CHANNEL_BASE && address < 0x1600 && (address & 63) < 0x20;
    bool global = address == 0x0005 || address == REG_IRQ_LEVEL || (address >= REG_TIC_PERIOD && address <= REG_LED) ||
                  (address >= REG_LANE0_DELAY && address < REG_LANE0_DELAY + 4);
    if (channel || global)
      host.urgent.push_back(make_read_expect(address, readback_value(address, entry.second), "set-up read-back"));
  }
}

static uint32_t readback_value(uint32_t address, uint32_t value) {
  switch (address) {
    case 0x0005: return value & 0x3;
    case REG_IRQ_LEVEL: return value & 0x7FF;
    case REG_TIC_PERIOD: return value & 0xFFFFFF;
    case REG_FE_GAIN: return value & 0x3;
    case REG_LED: return value & 0x103;
    case REG_LANE0_DELAY:
    case REG_LANE0_DELAY + 1:
    case REG_LANE0_DELAY + 2:
    case REG_LANE0_DELAY + 3: return std::min<uint32_t>(value & 0x7F, 63) | (value & 0x300);
  }
  if (address >= CHANNEL_BASE && address < 0x1600) {
    switch (address & 63) {
      case 0x02: return value & 0xFFFF;        // ARM_HI
      case 0x03: return value & 0x0F0F7FFF;    // CODE_CFG
      case 0x07: return value & 0x3FFF;        // START_CHIP
      case 0x0B: case 0x0C: case 0x0D: case 0x0E: case 0x0F: return value & 0xFFFF;  // gains
      case 0x10: case 0x11: return value & 0x3FFFF;  // aiding
      case 0x15: return value & 0x7F7F;        // SEC_CFG
    }
  }
  return value;
}

// the release the first access is timed against
static Domain release_domain(Domain domain) { return domain; }

static void measure_first_access(const Frame& f) {
  if ((f.purpose.rfind("first READ ID", 0) == 0 || f.purpose.rfind("first timebase", 0) == 0 ||
       f.purpose.rfind("first snapshot", 0) == 0) && !scenario.timed_measured) {
    const ResetHistory& history = reset_history[release_domain(scenario.domain)];
    scenario.timed_ns = (double(f.address_done) - double(history.last_fall)) / 1000.0;
    scenario.timed_measured = true;
    note("%s: address complete %.1f ns from rst_%s falling", f.purpose.c_str(), scenario.timed_ns,
         DOMAIN_NAMES[release_domain(scenario.domain)]);
  }
  if (scenario.stage == STAGE_NONE || scenario.first_measured || f.address_done == 0) return;
  const ResetHistory& history = reset_history[release_domain(scenario.domain)];
  if (history.level || history.last_fall < scenario.requested) return;
  if (f.address_done < history.last_fall) return;
  if (f.command == READ && (!f.status_driven() || (f.status() & 0xC0) != 0x80)) return;
  scenario.first_measured = true;
  scenario.release = history.last_fall;
  scenario.first_access_ns = (double(f.address_done) - double(history.last_fall)) / 1000.0;
  note("first frame after the %s release: %s, address complete %.1f ns after rst_%s fell", DOMAIN_NAMES[scenario.domain],
       f.purpose.c_str(), scenario.first_access_ns, DOMAIN_NAMES[release_domain(scenario.domain)]);
}

static Frame timed_frame(Frame f) {
  f.no_stalls = true;
  f.period = 20000;
  return f;
}

// UNIT BLOCKS AFTER A RESET
// A case can send its first timed access to the time-base or snapshot block
// instead of ID. The host writes a RW register with the value it holds, so
// the access changes nothing, and reads it back. Both blocks' registers are
// on clk_sys62 and reset with it.
static std::vector<std::string> block_first_access;
static Time last_sys62_reset = 0;

struct BlockRegister {
  const char* block;
  uint32_t address, reset_value, mask;
};
static const BlockRegister BLOCK_REGISTERS[] = {
    {"timebase", 0x0107, 25000, 0x0FFFFFFF},   // PPS_WIDTH
    {"snapshot", 0x0182, 0x1FFFFF, 0x1FFFFF},  // SNAP_LENGTH
};

static uint32_t block_value(const BlockRegister& entry) {
  auto found = applied.find(entry.address);
  if (found == applied.end() || found->second.second < last_sys62_reset) return entry.reset_value;
  return found->second.first & entry.mask;
}

static void block_access_frames(Domain domain) {
  std::string tag = std::string(" after the ") + DOMAIN_NAMES[domain] + " reset";
  for (auto& name : block_first_access)
    for (auto& entry : BLOCK_REGISTERS) {
      if (name != entry.block) continue;
      uint32_t value = block_value(entry);
      std::string what = std::string("first ") + entry.block + " access" + tag;
      host.urgent.push_back(timed_frame(make_write(entry.address, {value}, what + ", WRITE")));
      host.urgent.push_back(timed_frame(make_read_expect(entry.address, value, what + ", READ")));
    }
}

static void timed_access_frames(Domain domain) {
  std::string tag = std::string(" after the ") + DOMAIN_NAMES[domain] + " reset";
  block_access_frames(domain);
  host.urgent.push_back(timed_frame(make_read_expect(REG_ID, ID_VALUE, "first READ ID" + tag)));
  uint32_t value = 0x2A5 + domain;
  host.urgent.push_back(timed_frame(make_write(REG_IRQ_LEVEL, {value}, "first WRITE IRQ_LEVEL" + tag)));
  host.urgent.push_back(timed_frame(make_read_expect(REG_IRQ_LEVEL, value, "first READ IRQ_LEVEL" + tag)));
  queue_after_reset_checks(domain);
}

static Frame race_frame() {
  Frame f = make_read(REG_ID, "race READ ID", [](Frame& fr) {
    bool reset_seen = reset_history[QSPI].asserted_during(fr.start, fr.end);
    if (!fr.status_driven() || (fr.status() & 0xC0) != 0x80) {
      for (auto driven : fr.driven)
        if (driven != 0 && !reset_seen) {
          error("race READ ID: partly driven response with the quad-SPI logic out of reset");
          break;
        }
      if (!reset_seen) error("race READ ID: no driven status with the quad-SPI logic out of reset");
      return;
    }
    uint32_t word = fr.read_word();
    if ((fr.status() & 1) && word != ID_VALUE)
      error("race READ ID: status %02x and word %08x, a frame misparsed around the quad-SPI release", fr.status(), word);
    if (!(fr.status() & 1) && word != 0) error("race READ ID: invalid read returned %08x", word);
    if (reset_seen) note("race READ ID across the release: status %02x word %08x", fr.status(), word);
  });
  return timed_frame(f);
}

// Predicted fall of the domain reset from the CONTROL hold counter in clk_sys62
static Time predicted_release(Domain domain) {
  unsigned count = SIG_CTRL_RESET_COUNT(domain);
  double own = domain == SMP ? 25000.0 / 3.0 : domain == SYS125 ? 8000.0 : 16000.0;
  return now + Time((count + 1.5) * 16000.0 + 2.5 * own);
}

static Frame quiet_read(uint32_t address) {
  ProgramLine line;
  line.count = sample_count();
  line.address = address;
  line.data = 0;
  line.read = true;
  Frame f = make_logged_read(line);
  f.purpose = address == REG_QUEUE_LEVEL ? "QUEUE_LEVEL around the quiet reset" : "QUEUE_DROPPED after the quiet";
  return f;
}

static void start_reset_action(ResetAction& action) {
  action.started = true;
  Domain domain = action.domain;
  note("reset of %s requested at count %llu", DOMAIN_NAMES[domain], (unsigned long long)sample_count());
  records_note((std::string("reset ") + DOMAIN_NAMES[domain]).c_str());
  // For clk_sys62 the frame goes on with a word to IRQ_STATUS, which reaches
  // the register bus while it is in reset and must be refused. A host that
  // stays quiet after the reset writes CONTROL alone, because the port takes
  // the reset on the SCLK edges of any frame.
  std::vector<uint32_t> words = {1u << domain};
  if (domain == SYS62 && !quiet_configured) words = {1u << domain, 0};
  if (domain == SYS62 && quiet_configured) host.urgent.push_back(quiet_read(REG_QUEUE_LEVEL));
  host.urgent.push_back(timed_frame(make_write(REG_CONTROL, words, "CONTROL reset")));
  scenarios.push_back(Scenario());
  scenario.domain = domain;
  scenario.stage = STAGE_CONTROL;
  scenario.requested = now;
  Time allow = now + 10000000;
  reset_allowed_until[domain] = allow;
  if (domain == SYS62) reset_allowed_until[QSPI] = allow;
  if (domain == SMP && replay_after_smp_reset) {
    // the sample count restarts, so the channels are started again; their
    // registers and code memories are kept
    host.commands_next = 0;
    host.replay_requested = now;
  }
}

static void finish_scenario() {
  scenario.stage = STAGE_DONE;
  host.gap_min_ps = saved_gap_min;
  host.gap_max_ps = saved_gap_max;
  bool all_started = true;
  for (auto& action : reset_actions) all_started &= action.started;
  if (all_started) host.extra_open = true;
}

static Frame make_cut_read() {
  Frame f;
  f.command = QUEUE_READ;
  f.address = uint32_t(rng() & 0xFFFFFF);
  f.purpose = "QUEUE_READ cut inside a record";
  f.more = [](Frame& fr) {
    if (fr.received.size() == 1 && !check_status(fr, "cut QUEUE_READ")) return false;
    uint32_t word = fr.received.back();
    if (word == 0 && host.partial.empty()) {
      error("cut QUEUE_READ: the queue ran empty after %zu words, %zu wanted", fr.received.size() - 1, cut_words);
      return false;
    }
    host.queue_word(word);
    return fr.received.size() < cut_words;
  };
  f.done = [](Frame& fr) {
    if (host.partial.empty())
      error("cut QUEUE_READ: %zu words end at a record boundary", fr.received.size());
    else
      note("cut QUEUE_READ: %zu words, %zu of a %zu-word record left in the queue", fr.received.size(),
           host.partial_length - host.partial.size(), host.partial_length);
    cut_tic = (sample_count() / expected_tic_period + 1) * expected_tic_period;
    cut_stage = CUT_WAIT_TIC;
  };
  return f;
}

// The driver writes the global registers back at once, so TIC_PERIOD is in
// place before the next TIC takes a new period.
static bool globals_restored = false;
static void restore_globals(const std::string& tag, std::deque<Frame>& frames) {
  for (auto& entry : global_shadow) {
    if (entry.first == REG_CONTROL) continue;
    frames.push_back(make_write(entry.first, {entry.second}, "restore" + tag));
  }
}

// The reset empties the queue: QUEUE_LEVEL 0 with status bit 2 clear until
// the first marker after it, and the rest of the cut record never comes.
// These frames follow the timed READ of ID.
static void cut_after_reset_frames() {
  std::string tag = " after the sys62 reset";
  std::deque<Frame> frames;
  restore_globals(tag, frames);
  frames.push_back(make_read(REG_QUEUE_LEVEL, "QUEUE_LEVEL" + tag, [tag](Frame& f) {
    if (check_status(f, ("QUEUE_LEVEL" + tag).c_str()) && !(f.status() & 1) && repeat_late_read(f)) return;
    if (!(f.status() & 1)) {
      error("QUEUE_LEVEL%s not read", tag.c_str());
      return;
    }
    uint32_t level = f.read_word() & 0x7FF;
    if (level != 0 || (f.status() & 0x04))
      error("QUEUE_LEVEL%s reads %u words with status %02x, an empty queue (0, bit 2 clear) expected", tag.c_str(),
            level, f.status());
    else
      note("QUEUE_LEVEL%s = 0, status %02x", tag.c_str(), f.status());
  }));
  Frame check;
  check.command = QUEUE_READ;
  check.address = uint32_t(rng() & 0xFFFFFF);
  check.purpose = "QUEUE_READ" + tag;
  check.more = [tag](Frame& fr) {
    if (fr.received.size() == 1 && !check_status(fr, ("QUEUE_READ" + tag).c_str())) return false;
    return fr.received.size() < CUT_CHECK_WORDS;
  };
  check.done = [tag](Frame& fr) {
    // whole markers of TICs after the reset, then zero words
    // A marker that comes in mid-frame would follow zero words, so the
    // frame must end before the first TIC after the reset.
    if (sample_count() >= cut_tic + expected_tic_period) {
      error("QUEUE_READ%s ended at count %llu, past the first TIC after the reset, so its words cannot be judged",
            tag.c_str(), (unsigned long long)sample_count());
      cut_stage = CUT_DONE;
      return;
    }
    auto& words = fr.received;
    char listed[16 * 12];
    size_t used = 0;
    for (size_t i = 0; i < words.size() && used + 9 < sizeof listed; i++)
      used += snprintf(listed + used, sizeof listed - used, " %08x", words[i]);
    size_t i = 0;
    while (i < words.size() && words[i] != 0) {
      uint32_t header = words[i];
      if (header >> 28 != 3 || record_length(header) != 3 || i + 3 > words.size()) {
        error("QUEUE_READ%s: word %zu is %08x, neither the header of an epoch marker nor zero (words%s)", tag.c_str(), i,
              header, listed);
        cut_stage = CUT_DONE;
        return;
      }
      uint64_t count = words[i + 1] | uint64_t(words[i + 2] & 0xFFFF) << 32;
      if (count <= cut_tic) {
        error("QUEUE_READ%s: epoch marker of count %llu, not a TIC after the reset (words%s)", tag.c_str(),
              (unsigned long long)count, listed);
        cut_stage = CUT_DONE;
        return;
      }
      for (size_t k = i; k < i + 3; k++) host.queue_word(words[k]);
      i += 3;
    }
    size_t markers = i / 3;
    for (; i < words.size(); i++)
      if (words[i] != 0) {
        error("QUEUE_READ%s: word %zu is %08x after the zero words (words%s)", tag.c_str(), i, words[i], listed);
        break;
      }
    note("QUEUE_READ%s: %zu markers, then zero words, ended at count %llu", tag.c_str(), markers,
         (unsigned long long)sample_count());
    cut_stage = CUT_DONE;
  };
  frames.push_back(check);
  size_t at = 0;
  for (size_t k = 0; k < host.urgent.size(); k++)
    if (host.urgent[k].purpose.rfind("first READ ID", 0) == 0) at = k + 1;
  host.urgent.insert(host.urgent.begin() + at, frames.begin(), frames.end());
}

// The cut frame, then the wait for the next TIC, come before the reset
static bool cut_ready() {
  switch (cut_stage) {
    case CUT_FILL:
      host.urgent.push_back(make_cut_read());
      cut_stage = CUT_READ;
      return false;
    case CUT_READ:
      return false;
    case CUT_WAIT_TIC:
      if (sample_count() < cut_tic + CUT_AFTER_TIC) return false;
      note("reset after the TIC at count %llu, with the queue cut inside a record", (unsigned long long)cut_tic);
      cut_stage = CUT_RESET;
      return true;
    default:
      return true;
  }
}

// idle hook: returns false while the host must wait for a reset edge
static bool host_idle_hook() {
  if (scenario.stage == STAGE_NONE || scenario.stage == STAGE_DONE) {
    for (auto& action : reset_actions)
      if (!action.started && host.program_started && !reset_history[SMP].level && sample_count() >= action.count) {
        if (action.domain == SYS62 && cut_stage != CUT_OFF && !cut_ready()) break;
        start_reset_action(action);
        break;
      }
    return true;
  }
  if (!host.urgent.empty()) return true;
  Domain domain = scenario.domain;

  if (scenario.stage == STAGE_CONTROL) {
    // CONTROL written; wait for the hold or the frame logic reset
    bool hold = (SIG_CTRL_RESET_HOLD >> domain) & 1;
    if (domain != QSPI) {
      bool seen = reset_history[domain].last_rise > scenario.requested;
      if (!hold && !seen) {
        host.next = now + 4000;
        return false;
      }
      if (domain == SYS62 && quiet_configured) {
        if (reset_history[SYS62].level || sample_count() < quiet_until) {
          host.next = now + 1000000;
          return false;
        }
        quiet_over = true;
        host.urgent.push_back(quiet_read(REG_QUEUE_DROPPED));
        host.urgent.push_back(quiet_read(REG_QUEUE_LEVEL));
        timed_access_frames(domain);
        finish_scenario();
        return true;
      }
      Time release = hold ? predicted_release(domain) : now;
      double lead = 5000 + 7 * 20000.0 + 10000 + 32000;  // CS_N to the last address edge, two sys62 cycles
      // The time-base block refuses every access up to the fifth clk_sys62
      // edge after a clk_sys125 reset ends, so its first access aims at the
      // cycle after that edge.
      if (domain == SYS125 && !block_first_access.empty()) lead -= 5 * 16000.0;
      host.urgent_not_before = release > Time(lead) ? release - Time(lead) : now;
      bool cut = domain == SYS62 && cut_stage == CUT_RESET;
      globals_restored = cut;
      timed_access_frames(domain);
      if (cut) cut_after_reset_frames();
      finish_scenario();
      return true;
    }
    if (!reset_history[QSPI].level && reset_history[QSPI].last_rise < scenario.requested) {
      host.next = now + 4000;
      return false;
    }
    scenario.stage = STAGE_RACE;
  }

  if (scenario.stage == STAGE_RACE) {
    const ResetHistory& frame_logic = reset_history[QSPI];
    bool released = !frame_logic.level && frame_logic.last_fall > scenario.requested;
    if (released && host.frame.start > frame_logic.last_fall) scenario.race_frames_after++;
    if (scenario.race_frames_after >= 3) {
      timed_access_frames(domain);
      finish_scenario();
      return true;
    }
    host.gap_min_ps = 10000;
    host.gap_max_ps = 40000;
    host.urgent.push_back(race_frame());
  }
  return true;
}

// What the reset cleared and what it kept
static void queue_after_reset_checks(Domain domain) {
  std::string tag = std::string(" after the ") + DOMAIN_NAMES[domain] + " reset";
  uint32_t tic = domain == SYS62 && !globals_restored ? 120000 : expected_tic_period;
  host.urgent.push_back(make_read_expect(REG_TIC_PERIOD, tic, "TIC_PERIOD" + tag));
  if (domain == SYS62) host.urgent.push_back(make_read_expect(0x0005, 0, "IRQ_ENABLE" + tag));
  host.urgent.push_back(make_read_expect(REG_CONTROL, domain == SYS62 ? 0 : 1u << domain, "CONTROL" + tag));
  for (auto& entry : channel_shadow) {
    host.urgent.push_back(make_read_expect(entry.first, readback_value(entry.first, entry.second),
                                           "channel CODE_CFG" + tag));
    break;
  }
  // global registers were cleared, the driver writes them again
  if (domain == SYS62 && !globals_restored) restore_globals(tag, host.urgent);
  host.urgent.push_back(make_read(REG_STATUS, "STATUS" + tag, [tag](Frame& f) {
    if (check_status(f, ("STATUS" + tag).c_str()) && !(f.status() & 1) && repeat_late_read(f)) return;
    if (!(f.status() & 1)) {
      error("STATUS%s not read", tag.c_str());
      return;
    }
    uint32_t word = f.read_word();
    if ((word & 0x0F) != 0x03) error("STATUS%s = %08x, expected PLL locked and the sample domain running", tag.c_str(), word);
    note("STATUS%s = %08x", tag.c_str(), word);
  }));
}

// REGISTER READS
// Channel snapshots read STATE, the seven registers after it and STATE again.
// A snapshot whose two STATE words agree saw one loop update, so it is
// written out and compared with the model's state after that dump.
struct Snapshot {
  unsigned channel = 0;
  uint64_t count = 0;
  uint32_t words[9] = {};
  int good = 0;
  bool bad = false;
};

static Time state_interval = 0, last_state_poll = 0;
static std::map<unsigned, uint64_t> start_arm;       // channel, count of its start
static std::map<unsigned, size_t> start_line;        // channel, command line of its start
static unsigned snapshot_next = 0;
static uint64_t snapshots_written = 0, snapshots_torn = 0;
static bool irq_service = false, irq_read_queued = false;
static uint64_t irq_falls = 0, irq_serviced = 0;
static bool irq_previous = true;
static Time last_irq_service = 0;
static bool irq_overflow_reported = false;
static bool register_sweep = false;
static int lane_slip[4] = {0, 0, 0, 0};

static bool applied_value(uint32_t address, uint32_t& value);

static void find_starts() {
  std::map<unsigned, uint64_t> arm;
  for (size_t i = 0; i < host.commands.size(); i++) {
    const ProgramLine& line = host.commands[i];
    if (line.address < CHANNEL_BASE || line.address >= 0x1600) continue;
    unsigned channel = (line.address - CHANNEL_BASE) / 64, offset = line.address & 63;
    if (offset == 1) arm[channel] = line.data;
    if (offset == 0 && (line.data & 3) == 1 && !start_line.count(channel)) {
      start_arm[channel] = arm[channel];
      start_line[channel] = i;
    }
  }
}

static void snapshot_read(std::shared_ptr<Snapshot> snapshot, int slot) {
  uint32_t address = CHANNEL_BASE + 64 * snapshot->channel + (slot == 8 ? 0x20 : 0x20 + slot);
  host.urgent.push_back(make_read(address, "channel snapshot", [snapshot, slot](Frame& f) {
    if (!check_status(f, "channel snapshot")) {
      snapshot->bad = true;
    } else if (!(f.status() & 1)) {
      if (repeat_late_read(f)) return;
      snapshot->bad = true;
    } else {
      snapshot->words[slot] = f.read_word();
      snapshot->good++;
    }
    if (slot != 8) return;
    if (snapshot->bad || snapshot->good != 9 || snapshot->words[0] != snapshot->words[8]) {
      snapshots_torn++;
      return;
    }
    snapshots_written++;
    if (!reads_file) return;
    fprintf(reads_file, "S %u %llu", snapshot->channel, (unsigned long long)snapshot->count);
    for (int i = 0; i < 8; i++) fprintf(reads_file, " %08x", snapshot->words[i]);
    fprintf(reads_file, "\n");
  }));
}

static bool queue_snapshot() {
  std::vector<unsigned> ready;
  for (auto& entry : start_line)
    if (host.commands_next > entry.second && sample_count() > start_arm[entry.first] + 2000) ready.push_back(entry.first);
  if (ready.empty()) return false;
  auto snapshot = std::make_shared<Snapshot>();
  snapshot->channel = ready[snapshot_next++ % ready.size()];
  snapshot->count = sample_count();
  for (int slot = 0; slot <= 8; slot++) snapshot_read(snapshot, slot);
  return true;
}

// The dropped count is read once the host has drained the queue after the
// pause, so no epoch is dropped between the read and the drain.
static void queue_dropped_read() {
  pause_read_queued = true;
  Frame f = make_read(REG_QUEUE_DROPPED, "QUEUE_DROPPED after the pause", [](Frame& fr) {
    if (!check_status(fr, "QUEUE_DROPPED after the pause") || !(fr.status() & 1)) {
      error("QUEUE_DROPPED after the pause not read in time; its count is lost");
      pause_dropped_read = true;
      return;
    }
    uint32_t word = fr.read_word();
    if (word >> 16) error("QUEUE_DROPPED %08x has reserved bits set", word);
    dropped_read_total = word & 0xFFFF;  // wrapping count since the clk_sys62 reset
    note("QUEUE_DROPPED = %u after the pause", word);
    if (reads_file) fprintf(reads_file, "D %u\n", word & 0xFFFF);
    pause_dropped_read = true;
  });
  f.period = 40000;
  f.no_stalls = true;
  host.urgent.push_back(f);
  host.urgent.push_back(make_read(0x0004, "IRQ_STATUS after the pause", [](Frame& fr) {
    if (!check_status(fr, "IRQ_STATUS after the pause") || !(fr.status() & 1)) return;
    uint32_t word = fr.read_word();
    if (!(word & 2) && !irq_overflow_reported)
      error("IRQ_STATUS %08x after the pause does not report the overflow, nor did any read before", word);
    if (word & ~3u) error("IRQ_STATUS %08x has reserved bits set", word);
    // The overflow flag of the status byte stays set until this clear; the
    // write frame and the crossing back take well under 50 us.
    host.urgent.push_back(make_write(0x0004, {2}, "IRQ_STATUS overflow clear"));
    overflow_cleared_at = now + 50000000;
  }));
}

// On irq_n low the host reads IRQ_STATUS, which must show an enabled cause,
// and clears what it read.
static void irq_status_read() {
  irq_read_queued = true;
  host.urgent.push_back(make_read(0x0004, "IRQ_STATUS on irq_n", [](Frame& f) {
    irq_read_queued = false;
    if (!check_status(f, "IRQ_STATUS on irq_n") || !(f.status() & 1)) return;
    uint32_t word = f.read_word(), enable = 0;
    if (word & 2) irq_overflow_reported = true;
    bool settled = applied_value(0x0005, enable);
    if (word & ~3u) error("IRQ_STATUS %08x has reserved bits set", word);
    if (settled && !(word & enable & 3) && !top->irq_n)
      error("irq_n low with IRQ_STATUS %08x and IRQ_ENABLE %08x", word, enable);
    irq_serviced++;
    if (word & 3) host.urgent.push_back(make_write(0x0004, {word & 3}, "IRQ_STATUS clear"));
  }));
}

static std::map<uint32_t, uint32_t> setup_shadow;  // global registers written in the set-up
static const std::map<uint32_t, uint32_t>* sweep_shadow = &global_shadow;

static uint32_t shadow_value(uint32_t address, uint32_t fallback) {
  auto it = sweep_shadow->find(address);
  return it == sweep_shadow->end() ? fallback : readback_value(address, it->second);
}

// Every readable global register against its reset or written value
static void queue_register_sweep(const std::string& when, bool after_setup) {
  std::string tag = "register sweep " + when;
  sweep_shadow = after_setup ? &setup_shadow : &global_shadow;
  host.urgent.push_back(make_read_expect(REG_ID, ID_VALUE, tag));
  host.urgent.push_back(make_read_expect(0x0001, 0x00010000, tag));
  host.urgent.push_back(make_read_expect(REG_CONTROL, shadow_value(REG_CONTROL, 0), tag));
  host.urgent.push_back(make_read_expect(0x0005, shadow_value(0x0005, 0), tag));
  host.urgent.push_back(make_read_expect(REG_QUEUE_DROPPED, uint32_t(dropped_read_total), tag));
  host.urgent.push_back(make_read_expect(REG_IRQ_LEVEL, shadow_value(REG_IRQ_LEVEL, 64), tag));
  host.urgent.push_back(make_read_expect(REG_TIC_PERIOD, shadow_value(REG_TIC_PERIOD, 120000), tag));
  host.urgent.push_back(make_read_expect(REG_FE_GAIN, shadow_value(REG_FE_GAIN, 0), tag));
  host.urgent.push_back(make_read_expect(REG_LED, shadow_value(REG_LED, 0), tag));
  for (uint32_t lane = 0; lane < 4; lane++)
    host.urgent.push_back(
        make_read_expect(REG_LANE0_DELAY + lane, shadow_value(REG_LANE0_DELAY + lane, LANE_DELAY_RESET), tag));
  host.urgent.push_back(make_read_expect(REG_OVERRUNS, 0, tag));
  for (uint32_t address : {0x0004u, 0x0006u}) {
    host.urgent.push_back(make_read(address, tag, [address, tag](Frame& f) {
      if (!check_status(f, tag.c_str()) || !(f.status() & 1)) {
        repeat_late_read(f);
        return;
      }
      uint32_t word = f.read_word();
      uint32_t mask = address == 0x0004 ? 3u : 0x7FFu;
      if ((word & ~mask) || (address == 0x0006 && word > 1024))
        error("%s: %06x = %08x out of range", tag.c_str(), address, word);
      else
        note("%s: READ %06x = %08x", tag.c_str(), address, word);
    }));
  }
}

// 1PPS PLACEMENT
// The host of the time-base specification: it requests a capture, forms u0
// from the record, and arms the 1PPS for sample time place_target with the
// coherent rate of 25/24 ticks per sample.
enum PlaceStage { PLACE_OFF, PLACE_WAIT, PLACE_POLL, PLACE_READING, PLACE_DONE };
static PlaceStage place_stage = PLACE_OFF;
static uint64_t place_count = 0;
static double place_target = 0;
static Time place_next_poll = 0;
static uint32_t place_words[5];
static bool place_vernier = true;
static int place_words_read = 0;

static void place_read_record() {
  place_words_read = 0;
  for (uint32_t offset = 0; offset < 5; offset++) {
    host.urgent.push_back(make_read(0x0110 + offset, "placement record", [offset](Frame& f) {
      if (!check_status(f, "placement record")) return;
      if (!(f.status() & 1)) {
        if (!repeat_late_read(f)) error("placement: record word %u not read", offset);
        return;
      }
      place_words[offset] = f.read_word();
      if (reads_file)
        fprintf(reads_file, "R %llu %06x %08x %02x %llu %llu\n", (unsigned long long)sample_count(), f.address,
                f.read_word(), f.status(), (unsigned long long)sample_count(), (unsigned long long)f.end);
      if (++place_words_read < 5) return;
      uint64_t t0 = place_words[0] | uint64_t(place_words[1] & 0xFFFF) << 32;
      unsigned vernier = (place_words[1] >> 16) & 0x3FF;
      bool jump = (place_words[1] >> 30) & 1, present = place_words[1] >> 31;
      uint64_t c0 = place_words[2] | uint64_t(place_words[3] & 0xFFFF) << 32;
      if (!present || jump) {
        error("placement: record %08x %08x %08x %08x %08x %s", place_words[0], place_words[1], place_words[2],
              place_words[3], place_words[4], present ? "has its jump flag set" : "not present");
        place_stage = PLACE_DONE;
        return;
      }
      // planted fault for the placement check: a host that ignores the vernier
      if (!place_vernier) vernier = 288;
      double u0 = double(c0) + 1 + (double(vernier) - 275.5) / 25.0;
      double x = double(t0) - 2 + (place_target - u0) * 25.0 / 24.0;
      int64_t half = std::llround(2 * x);
      int64_t target = half / 2 - 2;
      unsigned h = unsigned(half & 1);
      note("placement: T0 %llu C0 %llu V %u, u0 %.4f, x %.4f, arm n_p %lld h %u", (unsigned long long)t0,
           (unsigned long long)c0, vernier, u0, x, (long long)target, h);
      if (timing_file)
        fprintf(timing_file, "Q %llu %llu %u %.6f %.6f %.6f %lld %u\n", (unsigned long long)t0, (unsigned long long)c0,
                vernier, u0, place_target, x, (long long)target, h);
      host.urgent.push_back(make_write(0x0104, {uint32_t(target), uint32_t((target >> 32) & 0xFFFF) | h << 16},
                                       "placement arm"));
      place_stage = PLACE_DONE;
    }));
  }
}

static bool placement_work() {
  if (place_stage == PLACE_WAIT && host.setup_finished && sample_domain_running() && sample_count() >= place_count) {
    host.urgent.push_back(make_write(0x0102, {1}, "placement capture request"));
    place_stage = PLACE_POLL;
    place_next_poll = now + 2000000;
    return true;
  }
  if (place_stage == PLACE_POLL && now >= place_next_poll) {
    place_next_poll = now + 2000000;
    host.urgent.push_back(make_read(0x0100, "placement TB_STATUS", [](Frame& f) {
      if (!check_status(f, "placement TB_STATUS") || !(f.status() & 1)) return;
      if ((f.read_word() & 7) && place_stage == PLACE_POLL) {
        place_stage = PLACE_READING;
        place_read_record();
      }
    }));
    return true;
  }
  return false;
}

// CAPTURE RECORDS
// The host polls TB_STATUS and reads the oldest record whenever one waits,
// 0x110 to 0x113 and then 0x114, which removes it.
static Time capture_poll = 0, capture_next_poll = 0;
static bool capture_reading = false;
static uint64_t capture_records_read = 0;

static bool capture_work() {
  if (place_stage == PLACE_POLL || place_stage == PLACE_READING) return false;
  if (!capture_poll || capture_reading || now < capture_next_poll || !host.setup_finished) return false;
  capture_next_poll = now + capture_poll;
  capture_reading = true;
  host.urgent.push_back(make_read(0x0100, "TB_STATUS poll", [](Frame& f) {
    if (!check_status(f, "TB_STATUS poll") || !(f.status() & 1)) {
      capture_reading = false;
      return;
    }
    if (!(f.read_word() & 7)) {
      capture_reading = false;
      return;
    }
    for (uint32_t offset = 0; offset < 5; offset++) {
      ProgramLine line;
      line.count = sample_count();
      line.address = 0x0110 + offset;
      line.data = 0;
      line.read = true;
      Frame read = make_logged_read(line);
      if (offset == 4) {
        auto logged = read.done;
        read.done = [logged](Frame& frame) {
          logged(frame);
          if (frame.status() & 1) capture_records_read++;
          capture_reading = false;
          capture_next_poll = now;
        };
      }
      host.urgent.push_back(read);
    }
  }));
  return true;
}

// SNAPSHOTS
// Each capture is armed at its count, SNAP_STATUS is polled until the state
// shows it done, and the blocks written are read back with SNAP_READ and
// compared byte for byte with the samples of their counts.
struct SnapCapture {
  uint64_t arm_count;
  uint32_t blocks;
  unsigned state;  // expected end: 5 done, 6 ended early, 1 idle again after a controller reset
};
enum SnapStage { SNAP_IDLE, SNAP_POLL, SNAP_RESULT, SNAP_READBACK, SNAP_FINISHED };
static std::vector<SnapCapture> snap_captures;
static size_t snap_index = 0;
static SnapStage snap_stage = SNAP_IDLE;
static Time snap_next = 0;
static unsigned snap_commands = 0, snap_trigger = 0, snap_frame_words = 128;
static uint32_t snap_written = 0, snap_status = 0;
static uint64_t snap_first = 0, snap_word_next = 0, snap_words_total = 0;
static uint64_t snap_words_checked = 0, snap_mismatches = 0, snap_retries = 0, snap_refreshes_read = 0;
static uint64_t snap_refreshes_at_start = 0;
static bool snap_busy = false;
static std::vector<std::pair<uint64_t, uint64_t>> snap_stretches;  // first word, words; empty reads all
static size_t snap_stretch = 0;
static uint64_t snap_read_end = 0;

static void snap_begin_stretch() {
  if (snap_stretches.empty()) {
    snap_word_next = 0;
    snap_read_end = snap_words_total;
    return;
  }
  auto stretch = snap_stretches[snap_stretch];
  if (stretch.first + stretch.second > snap_words_total)
    error("read-back stretch %llu+%llu lies past the %llu words written", (unsigned long long)stretch.first,
          (unsigned long long)stretch.second, (unsigned long long)snap_words_total);
  snap_word_next = std::min(stretch.first, snap_words_total);
  snap_read_end = std::min(stretch.first + stretch.second, snap_words_total);
}

static uint32_t snap_expected_word(uint64_t address) {
  uint32_t word = 0;
  for (int b = 0; b < 4; b++) {
    uint64_t count = snap_first + 4 * address + b;
    uint8_t sample = count < stream.samples.size() ? stream.samples[count] : stream.pad;
    // memory byte: I code in bits 7:4, Q code in bits 3:0
    word = word << 8 | uint32_t((sample & 15) << 4 | sample >> 4);
  }
  return word;
}

static Frame make_snap_read() {
  Frame f;
  f.command = SNAP_READ;
  f.address = uint32_t(snap_word_next);
  f.purpose = "SNAP_READ";
  f.more = [](Frame& fr) {
    size_t count = fr.received.size();
    if (count == 1 && (!check_status(fr, "SNAP_READ") || !(fr.status() & 1))) return false;
    uint32_t word = fr.received.back();
    // a word shifted while the quad-SPI logic is reset is not data
    if (word == 0xFFFFFFFF && reset_history[QSPI].asserted_during(fr.start, now)) return false;
    uint64_t address = fr.address + count - 1;
    uint32_t expected = snap_expected_word(address);
    snap_words_checked++;
    if (word != expected) {
      snap_mismatches++;
      if (snap_mismatches <= 5)
        error("SNAP_READ word %06llx (samples from count %llu) is %08x, the samples give %08x",
              (unsigned long long)address, (unsigned long long)(snap_first + 4 * address), word, expected);
    }
    snap_word_next = address + 1;
    return snap_word_next < snap_read_end && count < snap_frame_words;
  };
  f.done = [](Frame& fr) {
    snap_busy = false;
    if (!(fr.status() & 1)) {
      snap_retries++;
      snap_next = now + 2000000;
      if (snap_retries > 400) {
        error("SNAP_READ: no stream at word %06llx after %llu tries", (unsigned long long)snap_word_next,
              (unsigned long long)snap_retries);
        snap_stage = SNAP_FINISHED;
      }
      return;
    }
    snap_next = now;
    if (snap_word_next >= snap_read_end && ++snap_stretch < snap_stretches.size()) {
      snap_begin_stretch();
      return;
    }
    if (snap_word_next >= snap_read_end) {
      if (sdram) snap_refreshes_read += sdram->refreshes - snap_refreshes_at_start;
      note("snapshot %zu read back: %llu of %llu words, %llu refreshes during the read", snap_index,
           (unsigned long long)snap_words_checked, (unsigned long long)snap_words_total,
           (unsigned long long)(sdram ? sdram->refreshes - snap_refreshes_at_start : 0));
      snap_index++;
      snap_stage = snap_index < snap_captures.size() ? SNAP_IDLE : SNAP_FINISHED;
    }
  };
  return f;
}

static bool snapshot_work() {
  if (snap_captures.empty() || snap_stage == SNAP_FINISHED || snap_busy || now < snap_next || !host.setup_finished)
    return false;
  const SnapCapture& capture = snap_captures[snap_index];
  switch (snap_stage) {
    case SNAP_IDLE:
      if (!sample_domain_running() || sample_count() < capture.arm_count) return false;
      host.urgent.push_back(make_write(0x0181, {snap_trigger, capture.blocks - 1}, "SNAP_TRIGGER and SNAP_LENGTH"));
      host.urgent.push_back(make_write(0x0180, {1}, "SNAP_CMD arm"));
      snap_commands++;
      snap_stage = SNAP_POLL;
      snap_next = now + 5000000;
      return true;
    case SNAP_POLL:
      snap_busy = true;
      host.urgent.push_back(make_read(0x0183, "SNAP_STATUS poll", [](Frame& f) {
        snap_busy = false;
        snap_next = now + 5000000;
        if (!check_status(f, "SNAP_STATUS poll") || !(f.status() & 1)) return;
        uint32_t status = f.read_word();
        unsigned state = status & 7;
        if (status != snap_status) note("SNAP_STATUS = %08x", status);
        snap_status = status;
        unsigned expected = snap_captures[snap_index].state;
        bool reset_end = expected == 1 && state == 1 && (status >> 11 & 1);
        if (!reset_end && (((status >> 4) & 3) != (snap_commands & 3) || (state != 5 && state != 6))) return;
        if (state != expected)
          error("snapshot %zu ended in state %u (SNAP_STATUS %08x), state %u expected", snap_index, state, status,
                expected);
        snap_stage = SNAP_RESULT;
        snap_next = now;
      }));
      return true;
    case SNAP_RESULT:
      snap_busy = true;
      for (uint32_t address = 0x0184; address <= 0x0186; address++)
        host.urgent.push_back(make_read(address, "snapshot result", [address](Frame& f) {
          if (!check_status(f, "snapshot result") || !(f.status() & 1)) {
            if (!repeat_late_read(f)) error("snapshot result %06x not read", address);
            return;
          }
          uint32_t word = f.read_word();
          if (address == 0x0184) snap_written = word & 0x3FFFFF;
          if (address == 0x0185) snap_first = word;
          if (address == 0x0186) {
            snap_first |= uint64_t(word & 0xFFFF) << 32;
            snap_busy = false;
            snap_words_total = uint64_t(snap_written) * 4;
            snap_stretch = 0;
            snap_begin_stretch();
            snap_retries = 0;
            snap_refreshes_at_start = sdram ? sdram->refreshes : 0;
            note("snapshot %zu: %u blocks written from count %llu", snap_index, snap_written,
                 (unsigned long long)snap_first);
            if (timing_file)
              fprintf(timing_file, "S %zu %u %llu %08x\n", snap_index, snap_written, (unsigned long long)snap_first,
                      snap_status);
            snap_stage = snap_words_total ? SNAP_READBACK : (++snap_index < snap_captures.size() ? SNAP_IDLE : SNAP_FINISHED);
          }
        }));
      return true;
    case SNAP_READBACK:
      snap_busy = true;
      host.urgent.push_back(make_snap_read());
      return true;
    case SNAP_FINISHED:
      return false;
  }
  return false;
}

bool Host::extra_work() {
  if (placement_work()) return true;
  if (snapshot_work()) return true;
  if (capture_work()) return true;
  if (pause_configured && !pause_read_queued && pause_drained) {
    queue_dropped_read();
    return true;
  }
  if (irq_service && !top->irq_n && !irq_read_queued && setup_finished && now > last_irq_service + 20000000) {
    last_irq_service = now;
    irq_status_read();
    return true;
  }
  if (state_interval && setup_finished && sample_domain_running() && now >= last_state_poll + state_interval) {
    last_state_poll = now;
    return queue_snapshot();
  }
  return false;
}

// MONITORS
static uint64_t adc_edges = 0, sys62_edges = 0, sys125_edges = 0;

// Each lane carries bit n of I and Q, delayed by its own slip; a slipped
// lane reads 0 before its first sample.
static uint8_t slipped_sample(uint64_t count) {
  uint8_t value = 0;
  for (int lane = 0; lane < 4; lane++) {
    if (count < uint64_t(lane_slip[lane])) continue;
    uint8_t sample = stream.samples[count - lane_slip[lane]];
    value |= sample & (0x11 << lane);
  }
  return value;
}
static bool sys62_previous = false, sys125_previous = false, adc_previous = false;
static Time last_sys125_rise = 0;

// PIN MODELS
static std::mt19937 bus_noise(7);

static SdramModel::Pins sdram_before;
static bool sdram_clock_previous = false;
static uint16_t sdram_driven = 0;

struct SdramBus : Source {
  void fire() override {
    while (!sdram->drives.empty() && sdram->drives.front().at <= now) {
      auto drive = sdram->drives.front();
      sdram->drives.pop_front();
      sdram_driven = drive.enable;
      top->sdram_dq = uint16_t((drive.value & drive.enable) | (uint16_t(bus_noise()) & ~drive.enable));
    }
    next = sdram->drives.empty() ? NEVER : sdram->drives.front().at;
  }
};
static SdramBus sdram_bus;

static std::unique_ptr<FrontendModel> frontend;

struct MisoLine : Source {
  void fire() override {
    while (!frontend->miso_changes.empty() && frontend->miso_changes.front().first <= now) {
      top->fe_spi_miso = frontend->miso_changes.front().second;
      frontend->miso_changes.pop_front();
    }
    next = frontend->miso_changes.empty() ? NEVER : frontend->miso_changes.front().first;
  }
};
static MisoLine miso_line;

static bool pps_logged = false, pps_previous = false;
static uint64_t pps_rises = 0, events_sent = 0;

// Position on the pins in samples: the index of the sample whose I bits the
// last rising ADC edge took, plus the fraction of a period since that edge
static double pin_sample(Time t) {
  if (!stream.mapped || adc.last_rise == 0) return -1;
  double index = double(adc.last_rise_edge) - double(stream.first_edge) + stream.offset;
  return index + double(t - adc.last_rise) / adc.period;
}

// TIME BASE PROBES
// tick is T of the time base as the specification defines it: 0 after the
// clk_sys125 edge on which rst_sys125 falls, one more at every later edge.
// gray is G(e), the largest s whose edge a_(s+1) came before e, from the
// sample counter as it stood before this time step. Ticks are kept in a
// ring and logged around every trigger, so the checks can form c(n).
struct TickEntry {
  int64_t tick;
  Time rise, fall;
  int64_t gray;
};
static int64_t tick = -1;
static uint64_t count_latest = 0;
static std::deque<TickEntry> tick_ring;
static Time tick_log_until = 0;
static size_t ticks_logged = 0;

static void log_tick(const TickEntry& entry) {
  if (timing_file)
    fprintf(timing_file, "T %lld %llu %llu %lld\n", (long long)entry.tick, (unsigned long long)entry.rise,
            (unsigned long long)entry.fall, (long long)entry.gray);
  ticks_logged++;
}

static void open_tick_log(Time span) {
  if (now + span > tick_log_until) {
    if (tick_log_until < now)
      for (size_t i = 0; i + 1 < tick_ring.size(); i++) log_tick(tick_ring[i]);
    tick_log_until = now + span;
  }
}

static void log_time_base_write(const Frame& frame) {
  if (!timing_file) return;
  for (size_t i = 0; i < frame.words.size() && i < frame.word_done.size(); i++)
    fprintf(timing_file, "W %llu %06x %08x %lld\n", (unsigned long long)frame.word_done[i],
            unsigned(frame.address + i), frame.words[i], (long long)tick);
}

static void time_base_edges(bool rise, bool fall) {
  uint64_t count_prior = count_latest;
  count_latest = SIG_SMP_COUNT;
  if (rise) {
    if (SIG_RST_SYS125) {
      tick = -1;
    } else if (tick < 0) {
      tick = 0;
      tick_ring.clear();
      if (timing_file) fprintf(timing_file, "X %llu\n", (unsigned long long)now);
    } else {
      tick++;
    }
    if (tick >= 0) {
      // complete the last entry's falling edge before logging it
      if (!tick_ring.empty() && now < tick_log_until + 8000) log_tick(tick_ring.back());
      int64_t gray = SIG_RST_SMP ? 0 : std::max<int64_t>(0, int64_t(count_prior) - 1);
      tick_ring.push_back({tick, now, 0, gray});
      if (tick_ring.size() > 64) tick_ring.pop_front();
    }
  }
  if (fall && !tick_ring.empty() && tick_ring.back().fall == 0) tick_ring.back().fall = now;
}

// UPDATE STALL
// The update crossing's ready is forced low between two sample counts, so the
// loop engine holds its next message there: an update can be made late on
// purpose, as the model_late variant of the model expects.
static uint64_t stall_from = 0, stall_to = 0;
static bool stall_configured = false, stall_on = false, stall_done = false;

static void update_stall() {
  if (!stall_configured || stall_done || !sample_domain_running()) return;
  uint64_t count = sample_count();
  if (!stall_on && count >= stall_from) {
    SIG_UPD_READY_FORCE_ENABLE = 1;
    SIG_UPD_READY_FORCE_VALUE = 0;
    stall_on = true;
    note("update crossing held from count %llu", (unsigned long long)count);
  } else if (stall_on && count >= stall_to) {
    SIG_UPD_READY_FORCE_ENABLE = 0;
    stall_on = false;
    stall_done = true;
    note("update crossing released at count %llu", (unsigned long long)count);
  }
}

static void pin_model_edges() {
  if (sdram) {
    bool clock = top->sdram_clk;
    if (clock && !sdram_clock_previous) {
      sdram->edge(now, sdram_before);
      sdram_bus.next = sdram->drives.empty() ? NEVER : sdram->drives.front().at;
    }
    sdram_clock_previous = clock;
    uint16_t fpga = uint16_t(PIN_SDRAM_DQ_EN);
    if (fpga & sdram_driven) error("SDRAM DQ contention: FPGA enables %04x, SDRAM drives %04x", fpga, sdram_driven);
    sdram_before.cke = top->sdram_cke;
    sdram_before.cs_n = top->sdram_cs_n;
    sdram_before.ras_n = top->sdram_ras_n;
    sdram_before.cas_n = top->sdram_cas_n;
    sdram_before.we_n = top->sdram_we_n;
    sdram_before.ba = top->sdram_ba;
    sdram_before.a = top->sdram_a;
    sdram_before.dqm = top->sdram_dqm;
    sdram_before.dq = uint16_t(top->sdram_dq__out);
    sdram_before.dq_en = fpga;
  }
  if (frontend) {
    frontend->pins(now, top->fe_spi_cs_n, top->fe_spi_sclk, top->fe_spi_mosi);
    miso_line.next = frontend->miso_changes.empty() ? NEVER : frontend->miso_changes.front().first;
  }
  if (pps_logged) {
    bool pps = top->pps_out;
    if (pps != pps_previous && timing_file) {
      fprintf(timing_file, "%c %llu %.6f %lld\n", pps ? 'P' : 'p', (unsigned long long)now, pin_sample(now),
              (long long)tick);
      pps_rises += pps;
      open_tick_log(3000000);
    }
    pps_previous = pps;
  }
}


static void after_eval() {
  // bus contention on quad-SPI
  if (host.driving && (top->qspi_io__en & 0xF))
    error("quad-SPI contention: host and target drive together (target enables %x, slot %d)", top->qspi_io__en,
          host.slot);
  if (top->qspi_cs_n && (top->qspi_io__en & 0xF) && host.phase == Host::IDLE && now > host.frame.end + 1000)
    error("target drives qspi_io with CS_N high");

  bool resets[DOMAINS] = {bool(SIG_RST_SMP), bool(SIG_RST_SYS125), bool(SIG_RST_SYS62), bool(SIG_RST_QSPI)};
  for (int d = 0; d < DOMAINS; d++) {
    if (resets[d] != reset_history[d].level) {
      note("rst_%s %s", DOMAIN_NAMES[d], resets[d] ? "asserted" : "released");
      if (resets[d] && d == SYS62 && timing_file) fprintf(timing_file, "Z sys62 %llu\n", (unsigned long long)now);
      if (resets[d] && d == SYS62) last_sys62_reset = now;
      if (resets[d] && d == SYS62 && quiet_configured) {
        quiet_reset_count = sample_count();
        first_frame_pending = true;
      }
      if (resets[d] && (d == SYS62 || d == QSPI)) {
        records_note((std::string("rst_") + DOMAIN_NAMES[d] + " asserted").c_str());
        drop_partial_record(DOMAIN_NAMES[d]);
      }
      if (!resets[d] && d == QSPI && !top->qspi_cs_n && host.frame.rises > 0)
        error("quad-SPI reset released %.1f ns into a frame, after %d SCLK edges", (now - host.frame.start) / 1000.0,
              host.frame.rises);
      if (resets[d]) {
        bool clock_gone = d == SMP && adc_stop_end > adc_stop_begin + 1000000 && now > adc_stop_begin &&
                          now < adc_stop_end + 10000000;
        if (now > reset_allowed_until[d] && !clock_gone)
          error("rst_%s asserted with no reset of that domain requested and its clock running", DOMAIN_NAMES[d]);
      }
    }
    reset_history[d].update(resets[d]);
  }

  bool irq = top->irq_n;
  if (!irq && irq_previous) irq_falls++;
  irq_previous = irq;

  bool sys62 = SIG_CLK_SYS62, sys125 = SIG_CLK_SYS125, adc_clock = top->adc_clk;
  if (sys62 && !sys62_previous) {
    sys62_edges++;
    if (reset_history[SYS62].level) reset_history[SYS62].clock_edges_in_reset++;
    if (reset_history[QSPI].level) reset_history[QSPI].clock_edges_in_reset++;
  }
  if (sys125 && !sys125_previous) {
    sys125_edges++;
    last_sys125_rise = now;
    if (reset_history[SYS125].level) reset_history[SYS125].clock_edges_in_reset++;
  }
  if (adc_clock && !adc_previous && reset_history[SMP].level) reset_history[SMP].clock_edges_in_reset++;
  bool sys125_rise = sys125 && !sys125_previous, sys125_fall = !sys125 && sys125_previous;
  sys62_previous = sys62;
  sys125_previous = sys125;
  adc_previous = adc_clock;
  time_base_edges(sys125_rise, sys125_fall);
  pin_model_edges();
  update_stall();

  if (adc.edge_pending) {
    adc.edge_pending = false;
    adc_edges++;
    uint64_t edge = stream.edge_count++;
    bool fresh = !SIG_RST_SMP && !stream.reset_before_edge;
    if (stream.calibrate && fresh)
      stream.observations.push_back({SIG_SMP_COUNT, edge, uint8_t(SIG_SMP_Q << 4 | SIG_SMP_I)});
    if (fresh && !stream.calibrate) {
      uint64_t count = SIG_SMP_COUNT;
      if (count == 0) {
        stream.release_to_zero = int64_t(edge) - int64_t(stream.release_edge);
      }
      if (!stream.mapped) {
        error("sample count %llu running with no sample mapping", (unsigned long long)count);
      } else if (!adc.stops.empty() && !SIG_CAPTURE_VALID) {
        stream.held_samples++;
      } else {
        if (!adc.stops.empty() && SIG_HOLD_SEQUENCE != stream.hold_sequence) {
          uint32_t frozen = SIG_HOLD_FROZEN, advance = SIG_HOLD_ADVANCE, held = SIG_HOLD_HELD;
          stream.hold_sequence = SIG_HOLD_SEQUENCE;
          stream.count_shift += int64_t(advance) - int64_t(held);
          stream.releases++;
          note("clock-loss release %llu: V %u, ADVANCE %u, HELD %u, first count %llu", (unsigned long long)stream.releases,
               frozen, advance, held, (unsigned long long)count);
          if (count != uint64_t(frozen) + advance + 1)
            error("first count %llu after the release is not V + ADVANCE + 1 = %llu", (unsigned long long)count,
                  (unsigned long long)frozen + advance + 1);
          if (timing_file) {
            fprintf(timing_file, "H %u %u %u\n", frozen, advance, held);
            fprintf(timing_file, "J %lld %llu %llu\n", (long long)(int64_t(count) - stream.count_shift),
                    (unsigned long long)count, (unsigned long long)now);
          }
        }
        int64_t captured = int64_t(stream.first_edge) - stream.offset + int64_t(count) - stream.count_shift;
        int64_t latency = int64_t(edge) - captured;
        if (stream.latency < 0) {
          stream.latency = latency;
          note("pin-to-count latency %lld cycles, count 0 on the %lld-th edge after the release",
               (long long)latency, (long long)stream.release_to_zero);
        } else if (latency != stream.latency) {
          error("pin-to-count latency changed from %lld to %lld cycles at count %llu", (long long)stream.latency,
                (long long)latency, (unsigned long long)count);
          stream.latency = latency;
        }
        bool slipped = lane_slip[0] || lane_slip[1] || lane_slip[2] || lane_slip[3];
        uint64_t index = uint64_t(int64_t(count) - stream.count_shift);
        if (index < stream.samples.size() && int64_t(index) >= stream.offset - 1 && !(slipped && index < 32)) {
          uint8_t expected = slipped ? slipped_sample(index) : stream.samples[index];
          uint8_t seen = uint8_t(SIG_SMP_Q << 4 | SIG_SMP_I);
          stream.checked++;
          if (seen != expected) {
            stream.mismatches++;
            if (stream.mismatches <= 5)
              error("capture: count %llu holds sample %02x, file sample is %02x", (unsigned long long)count, seen,
                    expected);
          }
        }
        if (count > stream.highest_count) stream.highest_count = count;
      }
    }
    if (SIG_RST_SMP) stream.release_edge = edge + 1;
  }
}

// CALIBRATION
// Find how many edges before the first edge with the reset input low the
// sample tagged with count 0 was on the pins.
static int64_t calibrate_offset() {
  auto& seen = stream.observations;
  if (seen.size() < 64 || seen[0].count != 0) {
    error("calibration: %zu counts observed, first count %llu", seen.size(),
          seen.empty() ? 0ull : (unsigned long long)seen[0].count);
    return -1;
  }
  for (size_t i = 0; i < 6; i++)
    note("calibration: count %llu after edge %llu holds %02x; pins at edges before: %02x %02x %02x %02x %02x",
         (unsigned long long)seen[i].count, (unsigned long long)seen[i].edge, seen[i].value,
         stream.pattern(seen[i].edge - 1), stream.pattern(seen[i].edge - 2), stream.pattern(seen[i].edge - 3),
         stream.pattern(seen[i].edge - 4), stream.pattern(seen[i].edge - 5));
  int64_t found = -1;
  for (int64_t latency = 0; latency < 64; latency++) {
    bool all = true;
    for (auto& entry : seen)
      if (int64_t(entry.edge) < latency || stream.pattern(entry.edge - latency) != entry.value) {
        all = false;
        break;
      }
    if (all) {
      if (found >= 0) error("calibration: latency %lld and %lld both match", (long long)found, (long long)latency);
      found = latency;
    }
  }
  if (found < 0) {
    error("calibration: no fixed latency maps the pins to the counts");
    return -1;
  }
  for (size_t i = 1; i < seen.size(); i++)
    if (seen[i].count != seen[i - 1].count + 1 || seen[i].edge != seen[i - 1].edge + 1)
      error("calibration: count %llu after edge %llu does not follow", (unsigned long long)seen[i].count,
            (unsigned long long)seen[i].edge);
  stream.latency = found;
  int64_t capture_zero = int64_t(seen[0].edge) - found;
  stream.release_to_zero = int64_t(seen[0].edge) - int64_t(stream.release_edge);
  note("calibration: pin-to-count latency %lld cycles, sample 0 on the pins %lld edges before the first edge "
       "with the reset input low", (long long)found, (long long)(int64_t(stream.first_edge) - capture_zero));
  return int64_t(stream.first_edge) - capture_zero;
}

// PROGRAM FILES
static std::vector<ProgramLine> read_program(const std::string& path, bool must_exist) {
  std::vector<ProgramLine> lines;
  if (path.empty()) return lines;
  std::ifstream input(path);
  if (!input) {
    if (must_exist) {
      error("cannot read %s", path.c_str());
    }
    return lines;
  }
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    number++;
    auto hash = text.find('#');
    if (hash != std::string::npos) text = text.substr(0, hash);
    std::istringstream words(text);
    std::string kind;
    if (!(words >> kind)) continue;
    if (kind == "W") {
      ProgramLine line;
      std::string address, data;
      if (!(words >> line.count >> address >> data)) {
        error("%s:%d: cannot parse '%s'", path.c_str(), number, text.c_str());
        continue;
      }
      line.address = uint32_t(std::stoul(address, nullptr, 16));
      line.data = uint32_t(std::stoul(data, nullptr, 16));
      lines.push_back(line);
    } else if (kind == "R") {
      ProgramLine line;
      std::string address;
      if (!(words >> line.count >> address)) {
        error("%s:%d: cannot parse '%s'", path.c_str(), number, text.c_str());
        continue;
      }
      line.address = uint32_t(std::stoul(address, nullptr, 16));
      line.data = 0;
      line.read = true;
      lines.push_back(line);
    } else if (kind == "reset") {
      std::string domain;
      uint64_t count;
      if (!(words >> domain >> count)) {
        error("%s:%d: cannot parse '%s'", path.c_str(), number, text.c_str());
        continue;
      }
      int found = -1;
      for (int d = 0; d < DOMAINS; d++)
        if (domain == DOMAIN_NAMES[d]) found = d;
      if (found < 0) error("%s:%d: unknown domain %s", path.c_str(), number, domain.c_str());
      else reset_actions.push_back({Domain(found), count});
    } else {
      error("%s:%d: unknown line '%s'", path.c_str(), number, text.c_str());
    }
  }
  return lines;
}

// END OF RUN
static bool end_checks_started = false, end_checks_done = false;

static void end_checks() {
  end_checks_started = true;
  if (register_sweep) queue_register_sweep("at the end", false);
  if (!overload_case)
    host.urgent.push_back(make_read_expect(REG_OVERRUNS, uint32_t(config.number("expected_overruns", 0)),
                                           "final OVERRUNS"));
  // The loop engine of an overload case still works through its backlog
  // here, so the read is marked among the records and is judged against the
  // markers read before it.
  if (overload_case)
    host.urgent.push_back(make_read(REG_QUEUE_DROPPED, "final QUEUE_DROPPED", [](Frame& f) {
      if (check_status(f, "final QUEUE_DROPPED") && !(f.status() & 1) && repeat_late_read(f)) return;
      if (!(f.status() & 1)) {
        error("final QUEUE_DROPPED not read");
        return;
      }
      records_note("final QUEUE_DROPPED read");
      note("final QUEUE_DROPPED = %u", f.read_word());
      if (reads_file) fprintf(reads_file, "D %u\n", f.read_word() & 0xFFFF);
    }));
  else
    host.urgent.push_back(make_read_expect(REG_QUEUE_DROPPED, uint32_t(dropped_read_total), "final QUEUE_DROPPED"));
  uint32_t tic = expected_tic_period;
  host.urgent.push_back(make_read_expect(REG_TIC_PERIOD, tic, "final TIC_PERIOD"));
  for (auto& entry : global_shadow) {
    if (entry.first == REG_CONTROL || entry.first == REG_QUEUE_DROPPED || entry.first == 0x4) continue;
    if (entry.first >= 0x0100) continue;  // unit blocks, whose registers the cases check themselves
    if (entry.first == REG_IRQ_LEVEL) continue;
    host.urgent.push_back(make_read_expect(entry.first, readback_value(entry.first, entry.second), "final global register"));
  }
  std::set<uint32_t> started;
  for (auto& line : host.commands)
    if ((line.address & 63) == 0 && line.address >= CHANNEL_BASE) started.insert(line.address);
  for (uint32_t block : started)
    for (uint32_t offset : {0x20u, 0x21u, 0x22u, 0x23u, 0x24u, 0x25u, 0x26u, 0x27u}) {
      uint32_t address = block + offset;
      host.urgent.push_back(make_read(address, "final channel state", [address](Frame& f) {
        if (check_status(f, "final channel state") && !(f.status() & 1)) repeat_late_read(f);
        else if (f.status() & 1)
          note("channel %u register %02x = %08x", (address - CHANNEL_BASE) / 64, address & 63, f.read_word());
      }));
    }
  Frame status = make_read(REG_STATUS, "final STATUS", [](Frame& f) {
    if (check_status(f, "final STATUS") && !(f.status() & 1) && repeat_late_read(f)) return;
    if (!(f.status() & 1)) {
      error("final STATUS not read");
    } else {
      uint32_t word = f.read_word();
      note("final STATUS = %08x", word);
      if ((word & 0x0F) != 0x03) error("final STATUS %08x: expected PLL locked, sample domain running", word);
    }
    end_checks_done = true;
  });
  host.urgent.push_back(status);
}

static bool applied_value(uint32_t address, uint32_t& value) {
  // a write counts once it has had 2 us to reach its domain
  auto it = applied.find(address);
  if (it == applied.end()) {
    value = 0;
    return true;
  }
  value = it->second.first;
  return now > it->second.second + 2000000 && it->second.second > reset_history[SYS62].last_fall;
}

static void idle_level_checks() {
  // pins of units not built keep their idle levels; a pin model replaces the check
  if (!sdram && top->sdram_cs_n && PIN_SDRAM_DQ_EN != 0) error("sdram_dq driven before the SDRAM controller starts");
  if (!pps_logged && top->pps_out != 0) error("pps_out not low");
  if (!frontend && (top->fe_spi_cs_n != 1 || top->fe_spi_sclk != 0 || top->fe_spi_mosi != 0))
    error("front-end SPI pins not idle");
  if (now < reset_history[SYS62].last_fall + 2000000) return;
  uint32_t gain, led, enable;
  if (applied_value(0x0005, enable) && (enable & 3) == 0 && !top->irq_n) error("irq_n low with IRQ_ENABLE clear");
  if (applied_value(REG_FE_GAIN, gain) && top->fe_gain != (gain & 3))
    error("fe_gain %u does not follow FE_GAIN %u", top->fe_gain, gain & 3);
  if (applied_value(REG_LED, led) && (led & 0x100) && top->led != (led & 3))
    error("led %u does not follow LED %03x", top->led, led);
  bool settled = now > reset_history[SMP].last_fall + 2000000 && now > reset_history[SMP].last_rise + 2000000;
  if (applied_value(REG_LED, led) && !(led & 0x100) && settled) {
    unsigned status = (reset_history[SMP].level ? 0 : 2) | (SIG_PLL_DRIVE(lock_drive) ? 1 : 0);
    if (top->led != status) error("led %u does not show the status %u with LED bit 8 clear", top->led, status);
  }
}

static void tap_checks() {
  for (int lane = 0; lane < 4; lane++) {
    uint32_t value =
        applied.count(REG_LANE0_DELAY + lane) ? applied[REG_LANE0_DELAY + lane].first : LANE_DELAY_RESET;
    unsigned expected = std::min<unsigned>(value & 0x7F, 63);
    unsigned tap = SIG_DELAY_TAP(lane);
    if (tap != expected) error("lane %d DELAYF tap %u, LANE%d_DELAY asks for %u", lane, tap, lane, expected);
    else note("lane %d DELAYF tap %u", lane, tap);
  }
}

// PIN MODEL SET-UP
// Every figure a model checks comes from the case, so a figure the case
// leaves out stops the run instead of turning its check off.
static bool required(const char* key, double& value) {
  auto it = config.values.find(key);
  if (it == config.values.end()) {
    error("pin model: %s is not given", key);
    return false;
  }
  value = std::stod(it->second);
  return true;
}

static bool setup_pin_models() {
  bool ok = true;
  std::string timing_path = config.get("timing", "");
  if (!timing_path.empty()) {
    timing_file = fopen(timing_path.c_str(), "w");
    if (!timing_file) {
      error("cannot write %s", timing_path.c_str());
      return false;
    }
  }

  if (config.get("sdram_model", "0") == "1") {
    SdramModel::Timing t;
    double value = 0;
    ok &= required("sdram_trcd_ns", t.trcd_ns);
    ok &= required("sdram_trp_ns", t.trp_ns);
    ok &= required("sdram_tras_ns", t.tras_ns);
    ok &= required("sdram_trc_ns", t.trc_ns);
    ok &= required("sdram_trfc_ns", t.trfc_ns);
    ok &= required("sdram_twr_ns", t.twr_ns);
    ok &= required("sdram_trefi_ns", t.trefi_ns);
    ok &= required("sdram_init_us", t.init_us);
    ok &= required("sdram_data_valid_ns", t.data_valid_ns);
    ok &= required("sdram_data_hold_ns", t.data_hold_ns);
    if (required("sdram_tmrd_cycles", value)) t.tmrd_cycles = int(value);
    else ok = false;
    if (required("sdram_init_refreshes", value)) t.init_refreshes = int(value);
    else ok = false;
    if (required("sdram_cas_latency", value)) t.cas_latency = int(value);
    else ok = false;
    // figures the specification may leave out; zero turns the check off and says so
    t.trrd_ns = config.number("sdram_trrd_ns", 0);
    t.tras_max_ns = config.number("sdram_tras_max_ns", 0);
    t.refresh_postpone = int(config.number("sdram_refresh_postpone", 0));
    t.refresh_gap_max_ns = config.number("sdram_refresh_gap_max_ns", 0);
    if (t.refresh_gap_max_ns == 0) note("SDRAM model: no longest refresh gap given, not checked");
    if (t.trrd_ns == 0) note("SDRAM model: no tRRD given, not checked");
    if (t.tras_max_ns == 0) note("SDRAM model: no tRAS maximum given, not checked");

    // planted fault: one figure of the check made longer, so the case must fail
    std::string plant = config.get("sdram_plant", "");
    if (!plant.empty()) {
      auto colon = plant.find(':');
      std::string name = plant.substr(0, colon);
      double add = std::stod(plant.substr(colon + 1));
      double* figure = name == "trcd_ns" ? &t.trcd_ns : name == "trp_ns" ? &t.trp_ns : name == "tras_ns" ? &t.tras_ns
                     : name == "trc_ns" ? &t.trc_ns : name == "trfc_ns" ? &t.trfc_ns : name == "twr_ns" ? &t.twr_ns
                     : name == "trefi_ns" ? &t.trefi_ns : nullptr;
      if (!figure) {
        error("sdram_plant: unknown figure %s", name.c_str());
        return false;
      }
      *figure += add;
      note("SDRAM model: planted %s %+.2f ns, now %.2f ns", name.c_str(), add, *figure);
    }
    sdram.reset(new SdramModel(t));
    sdram->fail = [](const std::string& text) { error("%s", text.c_str()); };
    sdram->info = [](const std::string& text) { note("%s", text.c_str()); };
  }

  if (config.get("frontend_model", "0") == "1") {
    FrontendModel::Settings f;
    double value = 0;
    if (required("fe_cpol", value)) f.cpol = int(value);
    else ok = false;
    if (required("fe_cpha", value)) f.cpha = int(value);
    else ok = false;
    ok &= required("fe_sclk_period_min_ns", f.sclk_period_min_ns);
    f.cs_setup_ns = config.number("fe_cs_setup_ns", 0);
    f.cs_hold_ns = config.number("fe_cs_hold_ns", 0);
    f.mosi_setup_ns = config.number("fe_mosi_setup_ns", 0);
    f.mosi_hold_ns = config.number("fe_mosi_hold_ns", 0);
    f.miso_delay_ns = config.number("fe_miso_delay_ns", 0);
    frontend.reset(new FrontendModel(f));
    frontend->fail = [](const std::string& text) { error("%s", text.c_str()); };
    frontend->response_bits = int(config.number("fe_response_bits", 32));
    // MISO words the slave answers with, one per frame in turn, in hex
    std::istringstream words(config.get("fe_responses", ""));
    std::string item;
    while (words >> item) frontend->responses.push_back(std::stoull(item, nullptr, 16));
  }

  // fe_lock changes, MICROSECONDS:LEVEL
  {
    std::istringstream changes(config.get("fe_lock_changes", ""));
    std::string item;
    while (changes >> item) {
      auto colon = item.find(':');
      Time at = Time(std::stod(item.substr(0, colon)) * 1e6);
      int level = std::stoi(item.substr(colon + 1));
      timer.add(at, [level] {
        top->fe_lock = level;
        note("fe_lock %d", level);
        if (timing_file) fprintf(timing_file, "L %llu %d\n", (unsigned long long)now, level);
      });
    }
  }

  // event pulses, LINE@MICROSECONDS, rising at exactly that picosecond
  {
    std::istringstream events(config.get("events", ""));
    std::string item;
    Time width = Time(config.number("event_width_ns", 200) * 1000);
    while (events >> item) {
      auto at_sign = item.find('@');
      int line = std::stoi(item.substr(0, at_sign));
      Time at = Time(std::llround(std::stod(item.substr(at_sign + 1)) * 1e6));
      if (line < 0 || line > 1) {
        error("event line %d: only event_in[1:0]", line);
        return false;
      }
      timer.add(at, [line] {
        top->event_in |= 1 << line;
        events_sent++;
        if (timing_file)
          fprintf(timing_file, "E %d %llu %.6f %lld\n", line, (unsigned long long)now, pin_sample(now), (long long)tick);
        open_tick_log(3000000);
      });
      timer.add(at + width, [line] { top->event_in &= ~(1 << line); });
    }
  }
  pps_logged = config.get("pps_log", "0") == "1";
  capture_poll = Time(config.number("capture_poll_us", 0) * 1e6);
  {
    // captures, ARM_COUNT:BLOCKS each
    std::istringstream captures(config.get("snap_captures", ""));
    std::string item;
    while (captures >> item) {
      auto colon = item.find(':');
      auto second = item.find(':', colon + 1);
      unsigned state = second == std::string::npos ? 5 : unsigned(std::stoul(item.substr(second + 1)));
      snap_captures.push_back({std::stoull(item.substr(0, colon)),
                               uint32_t(std::stoul(item.substr(colon + 1, second - colon - 1))), state});
    }
    // read-back stretches, FIRST_WORD:WORDS each
    std::istringstream stretches(config.get("snap_read", ""));
    while (stretches >> item) {
      auto colon = item.find(':');
      snap_stretches.push_back({std::stoull(item.substr(0, colon)), std::stoull(item.substr(colon + 1))});
    }
    snap_trigger = unsigned(config.number("snap_trigger", 0));
    snap_frame_words = unsigned(config.number("snap_frame_words", 128));
  }
  {
    std::string stall = config.get("update_stall", "");
    auto colon = stall.find(':');
    if (colon != std::string::npos) {
      stall_configured = true;
      stall_from = std::stoull(stall.substr(0, colon));
      stall_to = std::stoull(stall.substr(colon + 1));
    }
  }
  if (config.values.count("pps_place_count")) {
    place_stage = PLACE_WAIT;
    place_count = uint64_t(config.number("pps_place_count", 0));
    place_target = config.number("pps_place_target", 0);
    place_vernier = config.get("pps_place_vernier", "1") == "1";
    pps_logged = true;
  }
  return ok;
}

// MAIN
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string config_path;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+') config_path = argv[i];
  if (config_path.empty()) {
    fprintf(stderr, "usage: %s BENCH.cfg [+verilator+...]\n", argv[0]);
    return 2;
  }
  {
    std::ifstream input(config_path);
    if (!input) {
      fprintf(stderr, "cannot read %s\n", config_path.c_str());
      return 2;
    }
    std::string text;
    while (std::getline(input, text)) {
      auto hash = text.find('#');
      if (hash != std::string::npos) text = text.substr(0, hash);
      auto equals = text.find('=');
      if (equals == std::string::npos) continue;
      auto trim = [](std::string s) {
        size_t a = s.find_first_not_of(" \t"), b = s.find_last_not_of(" \t\r");
        return a == std::string::npos ? std::string() : s.substr(a, b - a + 1);
      };
      config.values[trim(text.substr(0, equals))] = trim(text.substr(equals + 1));
    }
  }
  std::string log_path = config.get("log", "");
  if (!log_path.empty()) log_file = fopen(log_path.c_str(), "w");
  if (!log_file) log_file = stdout;

  rng.seed(uint64_t(config.number("seed", 1)));
  Verilated::randSeed(int(config.number("seed", 1)) & 0x7FFFFFFF);
  top = new Vchorus_top;
  root = top->rootp;

  // stimulus files
  stream.calibrate = config.get("calibrate", "0") == "1";
  stream.offset = int(config.number("capture_offset", 1));
  std::string samples_path = config.get("samples", "");
  if (!stream.calibrate) {
    FILE* file = fopen(samples_path.c_str(), "rb");
    if (!file) {
      error("cannot read samples %s", samples_path.c_str());
      return 1;
    }
    uint8_t buffer[65536];
    size_t got;
    while ((got = fread(buffer, 1, sizeof buffer, file)) > 0) stream.samples.insert(stream.samples.end(), buffer, buffer + got);
    fclose(file);
  }
  for (auto& line : read_program(config.get("program", ""), !stream.calibrate)) {
    if (line.count == 0 && !is_command(line.address)) host.setup.push_back(line);
    else host.commands.push_back(line);
    if (line.count == 0 && line.address < CHANNEL_BASE) setup_shadow[line.address] = line.data;
    if (line.address < CHANNEL_BASE) {
      global_shadow[line.address] = line.data;
      if (line.address == REG_TIC_PERIOD) expected_tic_period = line.data & 0xFFFFFF;
    } else if (line.address < 0x1600 && (line.address & 63) == 3) {
      channel_shadow[line.address] = line.data;
    }
  }
  // Lines keep their file order within one count, as the model takes them; a
  // stop written late must not hold back the starts listed after it.
  std::stable_sort(host.commands.begin(), host.commands.end(),
                   [](const ProgramLine& a, const ProgramLine& b) { return a.count < b.count; });
  for (auto& line : host.setup)
    if (line.address >= REG_LANE0_DELAY && line.address < REG_LANE0_DELAY + 4)
      lane_slip[line.address - REG_LANE0_DELAY] = (line.data >> 8) & 3;
  find_starts();
  host.extra = read_program(config.get("actions", ""), false);
  host.extra_open = reset_actions.empty();
  std::string reads_path = config.get("reads", "");
  if (!reads_path.empty()) {
    reads_file = fopen(reads_path.c_str(), "w");
    if (!reads_file) {
      error("cannot write %s", reads_path.c_str());
      return 1;
    }
  }
  std::string records_path = config.get("records", "");
  if (!records_path.empty()) {
    host.records_file = fopen(records_path.c_str(), "w");
    if (!host.records_file) {
      error("cannot write %s", records_path.c_str());
      return 1;
    }
  }

  // host settings
  read_dummy = int(config.number("read_dummy", 10));
  host.sclk_low_mhz = config.number("sclk_min_mhz", 50);
  host.sclk_high_mhz = config.number("sclk_max_mhz", 50);
  host.stall_probability = config.number("stall_probability", 0);
  host.stall_high_probability = config.number("stall_high_probability", 0);
  host.stall_max_ps = config.number("stall_max_ns", 0) * 1000;
  host.gap_min_ps = saved_gap_min = config.number("gap_min_ns", 20) * 1000;
  host.gap_max_ps = saved_gap_max = config.number("gap_max_ns", 100) * 1000;
  host.poll_interval = Time(config.number("poll_us", 5) * 1e6);
  host.status_interval = Time(config.number("status_poll_us", 0) * 1e6);
  host.queue_max_words = size_t(config.number("queue_max_words", 256));
  host.split_probability = config.number("split_probability", 0);
  host.cut_probability = config.number("cut_probability", 0);
  host.idle_hook = host_idle_hook;
  if (config.get("verify_setup", "1") == "1") host.setup_verify = verify_setup;
  state_interval = Time(config.number("state_poll_us", 0) * 1e6);
  irq_service = config.get("irq_service", "0") == "1";
  register_sweep = config.get("register_sweep", "0") == "1";
  overload_case = config.get("overload", "0") == "1";
  {
    std::istringstream names(config.get("block_first_access", ""));
    for (std::string name; names >> name;) {
      bool known = false;
      for (auto& entry : BLOCK_REGISTERS) known |= name == entry.block;
      if (!known) error("block_first_access: unknown block %s", name.c_str());
      block_first_access.push_back(name);
    }
  }
  if (register_sweep) {
    auto verify = host.setup_verify;
    host.setup_verify = [verify] {
      if (verify) verify();
      queue_register_sweep("after the set-up", true);
    };
  }
  {
    std::string cut = config.get("queue_cut", "");
    auto colon = cut.find(':');
    if (colon != std::string::npos) {
      cut_stage = CUT_FILL;
      cut_from = std::stoull(cut.substr(0, colon));
      cut_words = std::stoull(cut.substr(colon + 1));
      bool sys62 = false;
      for (auto& action : reset_actions) sys62 |= action.domain == SYS62;
      if (!sys62 || cut_words == 0) error("queue_cut needs a clk_sys62 reset and a word count");
    }
  }
  quiet_until = uint64_t(config.number("reset_quiet_until", 0));
  hold_from = uint64_t(config.number("queue_hold_from", 0));
  quiet_configured = quiet_until > 0;
  if (quiet_configured) {
    size_t sys62 = 0;
    for (auto& action : reset_actions) sys62 += action.domain == SYS62;
    if (sys62 != 1 || hold_from == 0) error("reset_quiet_until needs one clk_sys62 reset and queue_hold_from");
  }
  {
    std::string pause = config.get("queue_pause", "");
    auto colon = pause.find(':');
    if (colon != std::string::npos) {
      pause_configured = true;
      pause_from = std::stoull(pause.substr(0, colon));
      pause_to = std::stoull(pause.substr(colon + 1));
    }
  }
  for (int d = 0; d < DOMAINS; d++) reset_allowed_until[d] = 0;

  // initial pins
  top->adc_clk = 0;
  top->adc_lane = 0;
  top->ref_clk = 0;
  top->qspi_sclk = 0;
  top->qspi_cs_n = 1;
  top->qspi_io = 0;
  top->event_in = 0;
  top->fe_spi_miso = 0;
  top->fe_lock = 1;
  top->reset_n = 0;
  top->sdram_dq = 0;
  top->eval();
  if (!setup_pin_models()) return 1;

  // PLL from the instance parameters
  int clki_div = SIG_PLL_PARAM(clki_div), clkfb_div = SIG_PLL_PARAM(clkfb_div), clkop_div = SIG_PLL_PARAM(clkop_div);
  if (!SIG_PLL_PARAM(feedback_op)) error("PLL feedback is not from CLKOP; the harness models CLKOP feedback only");
  pll.ref_per_group = clki_div;
  pll.vco_per_group = clkfb_div * clkop_div;
  auto add_output = [&](CData* drive, int div, int cphase, bool on) {
    PllOutput out;
    out.drive = drive;
    out.divider = div;
    out.phase = cphase - (div - 1) + div;  // positive offset, same phase
    out.next_half = 0;
    out.enabled = on;
    pll.outputs.push_back(out);
  };
  int on = SIG_PLL_PARAM(outputs_on);
  add_output(&SIG_PLL_DRIVE(clkop_drive), clkop_div, SIG_PLL_PARAM(clkop_cphase), on & 1);
  add_output(&SIG_PLL_DRIVE(clkos_drive), SIG_PLL_PARAM(clkos_div), SIG_PLL_PARAM(clkos_cphase), on & 2);
  add_output(&SIG_PLL_DRIVE(clkos2_drive), SIG_PLL_PARAM(clkos2_div), SIG_PLL_PARAM(clkos2_cphase), on & 4);
  double vco_mhz = 10.0 * clkfb_div * clkop_div / clki_div;
  note("PLL: VCO %.1f MHz, CLKOP %.3f MHz, CLKOS %.3f MHz, CLKOS2 %.3f MHz", vco_mhz, vco_mhz / clkop_div,
       vco_mhz / SIG_PLL_PARAM(clkos_div), vco_mhz / SIG_PLL_PARAM(clkos2_div));

  reference.ppm = config.number("ref_ppm", 0);
  reference.wander_ppm = config.number("ref_wander_ppm", 0);
  reference.wander_period_ps = config.number("ref_wander_period_us", 1000) * 1e6;
  reference.start(config.number("ref_phase_ps", 0));
  pll.start();

  Time lock_at = Time(config.number("pll_lock_us", 2) * 1e6);
  Time reset_release = Time(config.number("reset_release_us", 1) * 1e6);
  timer.add(reset_release, [] {
    top->reset_n = 1;
    note("reset_n released");
  });
  timer.add(lock_at, [] {
    SIG_PLL_DRIVE(lock_drive) = 1;
    note("PLL lock asserted");
  });

  // ADC clock, at a fixed time or once the host has finished its set-up
  double adc_phase = config.number("adc_phase_ps", 0), adc_ppm = config.number("adc_ppm", 0);
  if (config.get("adc_start", "setup") == "setup") {
    double delay = config.number("adc_start_delay_us", 5) * 1e6;
    host.setup_done = [delay, adc_phase, adc_ppm] {
      Time at = now + Time(delay + adc_phase);
      adc.start(at, adc_ppm);
      note("host set-up written, ADC clock starts at %.3f us", at / 1e6);
    };
  } else {
    Time adc_start = Time(config.number("adc_start_us", 0) * 1e6 + adc_phase);
    adc.start(adc_start, adc_ppm);
    if (adc_start > 0) note("ADC clock starts at %.3f us", adc_start / 1e6);
  }
  {
    std::istringstream stops(config.get("adc_stops", ""));
    std::string item;
    while (stops >> item) {
      // after_sample:length_ns, or after_sample:length_ns:return_mhz:return_us
      std::vector<std::string> fields;
      std::istringstream parts(item);
      for (std::string field; std::getline(parts, field, ':');) fields.push_back(field);
      if (fields.size() != 2 && fields.size() != 4) {
        error("adc_stops: cannot parse '%s'", item.c_str());
        continue;
      }
      AdcClock::Stop stop{std::stoull(fields[0]), std::stod(fields[1]) * 1000, false};
      if (fields.size() == 4) {
        stop.return_period = 1e6 / std::stod(fields[2]);
        stop.return_ps = std::stod(fields[3]) * 1e6;
      }
      adc.stops.push_back(stop);
    }
  }

  // host starts after the PLL locks
  Time host_start = Time(config.number("host_start_us", 3) * 1e6);
  timer.add(host_start, [] {
    host.program_started = true;
    host.last_poll = now;
    host.next = now;
    note("host starts");
  });

  uint64_t total_samples = stream.calibrate ? uint64_t(config.number("calibrate_samples", 2000))
                                            : stream.samples.size();
  uint64_t tail_samples = uint64_t(config.number("tail_samples", 20000));
  double limit_s = config.number("wall_limit_s", 600);
  double progress_interval = config.number("progress_s", 0), next_progress = progress_interval;
  Time sim_limit = Time(config.number("sim_limit_us", 1e7) * 1e6);
  Time last_idle_check = 0, quiet_since = 0;
  bool finished = false;

  std::vector<Source*> sources = {&adc, &reference, &pll, &host, &timer, &sdram_bus, &miso_line};
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t iterations = 0;

  while (!finished) {
    Time t = NEVER;
    for (auto source : sources)
      if (source->next < t) t = source->next;
    if (t == NEVER || t > sim_limit) {
      error("simulation time limit reached");
      break;
    }
    now = t;
    bool lanes_only = true;
    for (auto source : sources)
      if (source->next == t) {
        source->fire();
        lanes_only = lanes_only && source == &adc && adc.lanes_only;
      }

    // The lanes reach only flip-flops on adc_clk, so a change of the lanes
    // alone is left for the next event's eval, which takes it before any edge.
    if (lanes_only) continue;
    top->eval();
    after_eval();

    if (++iterations % 4096 == 0) {
      double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
      if (wall > limit_s) {
        error("wall-clock limit of %.0f s reached", limit_s);
        break;
      }
      if (progress_interval > 0 && wall > next_progress) {
        next_progress += progress_interval;
        note("progress: count %llu of %llu samples, %llu ADC cycles in %.0f s", (unsigned long long)stream.highest_count,
             (unsigned long long)total_samples, (unsigned long long)adc_edges, wall);
        fflush(log_file);
      }
      if (now - last_idle_check > 10000000) {
        last_idle_check = now;
        if (!reset_history[SYS62].level && !reset_history[SYS125].level) idle_level_checks();
      }
      // end of the run: all samples driven, pipeline flushed, queue drained
      uint64_t progress = stream.calibrate ? stream.observations.size()
                                           : uint64_t(int64_t(stream.highest_count) - stream.count_shift);
      if (progress >= total_samples + tail_samples &&
          (scenario.stage == STAGE_NONE || scenario.stage == STAGE_DONE)) {
        bool drained = !host.queue_pending && host.partial.empty();
        if (!end_checks_started) {
          if (!drained || host.phase != Host::IDLE) quiet_since = now;
          else if (quiet_since == 0) quiet_since = now;
          if (now - quiet_since > 3 * host.poll_interval && drained) end_checks();
        } else if (end_checks_done && host.urgent.empty() && host.phase == Host::IDLE && drained) {
          finished = true;
        }
      }
    }
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

  // late checks
  if (sdram) {
    sdram->finish(now);
    if (!sdram->initialized && !snap_captures.empty())
      error("SDRAM model: the controller never completed the initialization sequence");
    else if (!sdram->initialized)
      note("SDRAM model: the run ended before the initialization sequence was complete");
  }
  if (!stream.calibrate) {
    tap_checks();
    idle_level_checks();
    if (stream.mismatches) error("capture: %llu of %llu samples differ from the file",
                                 (unsigned long long)stream.mismatches, (unsigned long long)stream.checked);
    if (host.partial.size()) error("run ended inside a record");
    uint64_t wanted = uint64_t(config.number("min_status_in_reset", 0));
    if (status_seen_in_reset < wanted)
      error("only %llu status bytes were read with the sample domain in reset, %llu wanted",
            (unsigned long long)status_seen_in_reset, (unsigned long long)wanted);
    for (auto& action : reset_actions)
      if (!action.started) error("reset of %s at count %llu never issued", DOMAIN_NAMES[action.domain],
                                 (unsigned long long)action.count);
    if (host.extra_next < host.extra.size()) error("%zu extra program lines never issued", host.extra.size() - host.extra_next);
    if (place_stage != PLACE_OFF && place_stage != PLACE_DONE) error("1PPS placement did not finish");
    if (stall_configured && !stall_done) error("the update stall never ended");
    if (!snap_captures.empty() && snap_stage != SNAP_FINISHED)
      error("snapshot %zu of %zu not finished (SNAP_STATUS %08x)", snap_index, snap_captures.size(), snap_status);
    if (sdram && !snap_captures.empty() && snap_words_checked && snap_refreshes_read == 0)
      error("no SDRAM refresh fell inside a snapshot read-back");
    if (state_interval && snapshots_written == 0) error("no channel snapshot was read");
    if (cut_stage != CUT_OFF && cut_stage != CUT_DONE) error("the cut QUEUE_READ and the reads after its reset did not finish");
    if (pause_configured && !pause_dropped_read) error("QUEUE_DROPPED was never read after the queue pause");
    if (quiet_configured && !quiet_over) error("the host's quiet after the clk_sys62 reset never ended");
    if (pause_configured && pause_dropped_read && dropped_read_total == 0) error("the queue pause dropped no epoch");
    uint64_t falls_wanted = uint64_t(config.number("irq_min_falls", 0));
    if (irq_falls < falls_wanted)
      error("irq_n fell %llu times, at least %llu wanted", (unsigned long long)irq_falls, (unsigned long long)falls_wanted);
    if (host.setup_next < host.setup.size() || host.commands_next < host.commands.size())
      error("%zu program lines never issued",
            host.setup.size() - host.setup_next + host.commands.size() - host.commands_next);
  }

  // calibration result
  int64_t calibrated_offset = -1;
  if (stream.calibrate) {
    calibrated_offset = calibrate_offset();
  }

  // SUMMARY
  std::string summary_path = config.get("summary", "");
  FILE* summary = summary_path.empty() ? stdout : fopen(summary_path.c_str(), "w");
  if (summary) {
    fprintf(summary, "adc_cycles=%llu\n", (unsigned long long)adc_edges);
    fprintf(summary, "sim_us=%.3f\n", now / 1e6);
    fprintf(summary, "wall_s=%.3f\n", wall);
    fprintf(summary, "cycles_per_s=%.0f\n", adc_edges / std::max(wall, 1e-9));
    fprintf(summary, "latency_cycles=%lld\n", (long long)stream.latency);
    fprintf(summary, "release_to_count0_cycles=%lld\n", (long long)stream.release_to_zero);
    fprintf(summary, "samples_checked=%llu\n", (unsigned long long)stream.checked);
    fprintf(summary, "records=%llu\nmarkers=%llu\nqueue_words=%llu\n", (unsigned long long)host.records,
            (unsigned long long)host.markers, (unsigned long long)host.queue_words);
    fprintf(summary, "late_reads=%llu\n", (unsigned long long)host.late_reads);
    for (int d = 0; d < DOMAINS; d++) {
      std::string spans;
      for (size_t i = 1; i < reset_history[d].changes.size(); i++)
        if (!reset_history[d].changes[i].second && reset_history[d].changes[i - 1].second)
          spans += std::to_string((reset_history[d].changes[i].first - reset_history[d].changes[i - 1].first) / 1000) + " ";
      fprintf(summary, "reset_%s_ns=%s\n", DOMAIN_NAMES[d], spans.c_str());
    }
    fprintf(summary, "frames_read=%llu\nframes_write=%llu\nframes_queue=%llu\nframes_floating=%llu\n",
            (unsigned long long)host.reads, (unsigned long long)host.writes, (unsigned long long)host.queue_reads,
            (unsigned long long)host.floating_frames);
    for (int d = 0; d < DOMAINS; d++) {
      std::string lengths;
      for (auto length : reset_history[d].lengths) lengths += std::to_string(length) + " ";
      fprintf(summary, "reset_%s_lengths=%s\n", DOMAIN_NAMES[d], lengths.c_str());
      std::string timed, first;
      char text[32];
      for (auto& done : scenarios) {
        if (done.stage == STAGE_NONE || done.domain != d) continue;
        snprintf(text, sizeof text, "%.1f ", done.timed_ns);
        timed += done.timed_measured ? text : "- ";
        snprintf(text, sizeof text, "%.1f ", done.first_access_ns);
        first += done.first_measured ? text : "- ";
      }
      if (!timed.empty()) fprintf(summary, "timed_read_%s_ns=%s\nfirst_frame_%s_ns=%s\n", DOMAIN_NAMES[d], timed.c_str(),
                                  DOMAIN_NAMES[d], first.c_str());
    }
    if (stream.calibrate) fprintf(summary, "capture_offset=%lld\n", (long long)calibrated_offset);
    fprintf(summary, "refusals_expected=%llu\nrefusals_seen=%llu\n", (unsigned long long)refusals_expected,
            (unsigned long long)refusals_seen);
    fprintf(summary, "status_bytes_running=%llu\nstatus_bytes_in_reset=%llu\n", (unsigned long long)status_seen_running,
            (unsigned long long)status_seen_in_reset);
    fprintf(summary, "snapshots=%llu\nsnapshots_torn=%llu\n", (unsigned long long)snapshots_written,
            (unsigned long long)snapshots_torn);
    fprintf(summary, "irq_falls=%llu\nirq_serviced=%llu\n", (unsigned long long)irq_falls, (unsigned long long)irq_serviced);
    fprintf(summary, "overflow_status_bytes=%llu\ndropped_read=%llu\n", (unsigned long long)host_overflow_seen,
            (unsigned long long)dropped_read_total);
    if (sdram)
      fprintf(summary,
              "sdram_edges=%llu\nsdram_activates=%llu\nsdram_reads=%llu\nsdram_writes=%llu\nsdram_precharges=%llu\n"
              "sdram_refreshes=%llu\nsdram_read_beats=%llu\nsdram_write_beats=%llu\nsdram_unwritten_reads=%llu\n"
              "sdram_longest_refresh_gap_ns=%.1f\nsdram_violations=%llu\n"
              "sdram_first_write_beat_us=%.6f\nsdram_last_write_beat_us=%.6f\n",
              (unsigned long long)sdram->edges, (unsigned long long)sdram->activates, (unsigned long long)sdram->reads,
              (unsigned long long)sdram->writes, (unsigned long long)sdram->precharges,
              (unsigned long long)sdram->refreshes, (unsigned long long)sdram->read_beats,
              (unsigned long long)sdram->write_beats, (unsigned long long)sdram->unwritten_reads,
              sdram->longest_refresh_gap / 1000.0, (unsigned long long)sdram->violations,
              sdram->first_write_beat / 1e6, sdram->last_write_beat / 1e6);
    if (frontend)
      fprintf(summary, "fe_frames=%zu\nfe_shortest_period_ns=%.2f\n", frontend->frames.size(),
              frontend->shortest_period / 1000.0);
    if (pps_logged) fprintf(summary, "pps_rises=%llu\n", (unsigned long long)pps_rises);
    fprintf(summary, "ticks_logged=%zu\ncapture_records_read=%llu\n", ticks_logged,
            (unsigned long long)capture_records_read);
    if (!snap_captures.empty())
      fprintf(summary, "snap_captures=%zu\nsnap_words_checked=%llu\nsnap_mismatches=%llu\nsnap_retries=%llu\n"
              "snap_refreshes_in_readback=%llu\nsnap_blocks_written=%u\nsnap_first_count=%llu\n", snap_index,
              (unsigned long long)snap_words_checked,
              (unsigned long long)snap_mismatches, (unsigned long long)snap_retries,
              (unsigned long long)snap_refreshes_read, snap_written, (unsigned long long)snap_first);
    fprintf(summary, "events_sent=%llu\n", (unsigned long long)events_sent);
    fprintf(summary, "errors=%d\n", error_count);
    if (summary != stdout) fclose(summary);
  }
  if (host.records_file) fclose(host.records_file);
  if (reads_file) fclose(reads_file);
  if (timing_file) {
    // F start end response bits sclk-edges mosi-edges, edges as time/level from CS_N falling
    if (frontend)
      for (auto& frame : frontend->frames) {
        fprintf(timing_file, "F %llu %llu %llx ", (unsigned long long)frame.start, (unsigned long long)frame.end,
                (unsigned long long)frame.response);
        for (int bit : frame.bits) fputc('0' + bit, timing_file);
        if (frame.bits.empty()) fputc('-', timing_file);
        for (auto* edges : {&frame.sclk, &frame.mosi}) {
          fputc(' ', timing_file);
          for (size_t i = 0; i < edges->size(); i++)
            fprintf(timing_file, "%s%llu/%d", i ? "," : "", (unsigned long long)(*edges)[i].at, (*edges)[i].level);
        }
        fputc('\n', timing_file);
      }
    fclose(timing_file);
  }
  top->final();
#if VM_COVERAGE
  // one coverage file per case, named after the case configuration
  Verilated::threadContextp()->coveragep()->write((config_path + ".coverage.dat").c_str());
#endif
  delete top;
  printf("%s: %llu ADC cycles in %.1f s (%.0f cycles/s), %llu records, %d errors\n", config_path.c_str(),
         (unsigned long long)adc_edges, wall, adc_edges / std::max(wall, 1e-9), (unsigned long long)host.records,
         error_count);
  return error_count ? 1 : 0;
}
