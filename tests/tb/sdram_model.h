#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

// 256-Mbit x16 SDR SDRAM at the pins: 4 banks, 8,192 rows, 512 columns
class SdramModel {
 public:
  using Time = uint64_t;  // picoseconds

  struct Timing {
    double trcd_ns = 0, trp_ns = 0, tras_ns = 0, tras_max_ns = 0, trc_ns = 0, trrd_ns = 0;
    double trfc_ns = 0, twr_ns = 0, trefi_ns = 0, init_us = 0, refresh_gap_max_ns = 0;
    int tmrd_cycles = 0, init_refreshes = 0, cas_latency = 0, refresh_postpone = 0;
    // SDRAM clock pin edge to the word at the FPGA pin: new word latest, old word earliest
    double data_valid_ns = 0, data_hold_ns = 0;
  };

  struct Pins {
    bool cke = false, cs_n = true, ras_n = true, cas_n = true, we_n = true;
    unsigned ba = 0, a = 0, dqm = 3;
    uint16_t dq = 0, dq_en = 0;  // FPGA output and its enables
  };

  struct Drive {
    Time at;
    uint16_t enable;  // bits the SDRAM drives
    uint16_t value;
  };

  std::function<void(const std::string&)> fail;
  std::function<void(const std::string&)> info;
  Timing timing;
  std::deque<Drive> drives;  // DQ changes the harness applies at their time

  // COUNTS
  uint64_t edges = 0, activates = 0, reads = 0, writes = 0, precharges = 0, refreshes = 0, mode_loads = 0;
  uint64_t read_beats = 0, write_beats = 0, unwritten_reads = 0, violations = 0;
  Time first_write_beat = 0, last_write_beat = 0;
  Time longest_refresh_gap = 0;
  bool initialized = false;

  static const int BANKS = 4, ROWS = 8192, COLUMNS = 512;
  static const uint32_t WORDS = uint32_t(BANKS) * ROWS * COLUMNS;

  explicit SdramModel(const Timing& t) : timing(t), memory(WORDS), written_words(WORDS) {}

  uint16_t peek(unsigned bank, unsigned row, unsigned column, bool* written = nullptr) const {
    uint32_t where = address(bank, row, column);
    if (written) *written = written_words[where];
    return written_words[where] ? memory[where] : filler(where);
  }
  void poke(unsigned bank, unsigned row, unsigned column, uint16_t value) {
    uint32_t where = address(bank, row, column);
    memory[where] = value;
    written_words[where] = true;
  }

  // A rising edge of sdram_clk at time t, with the pin values that stood before it
  void edge(Time t, const Pins& pins) {
    uint64_t number = edges++;
    if (number == 0) first_edge = t;
    period_ps = number ? t - last_edge_time : 0;
    last_edge_time = t;
    edge_times.push_back(t);
    if (edge_times.size() > 64) edge_times.pop_front();
    dqm_history.push_back(pins.dqm);
    if (dqm_history.size() > 4) dqm_history.pop_front();

    if (!pins.cke) {
      if (burst_active(number)) violation(t, "CKE low during a burst");
      cke_was_low = true;
      return;
    }
    if (cke_was_low) {
      cke_high_at = t;
      cke_was_low = false;
    }
    if (!cke_high_seen) {
      cke_high_seen = true;
      cke_high_at = t;
    }

    unsigned command = pins.cs_n ? 0xF : (pins.ras_n << 2 | pins.cas_n << 1 | pins.we_n);
    switch (command) {
      case 0xF:
      case 0x7: nop_with_cke_seen = true; break;
      case 0x3: activate(number, t, pins); break;
      case 0x5: read_or_write(number, t, pins, false); break;
      case 0x4: read_or_write(number, t, pins, true); break;
      case 0x6: burst_terminate(number, t); break;
      case 0x2: precharge(number, t, pins); break;
      case 0x1: refresh(number, t); break;
      case 0x0: load_mode(number, t, pins); break;
    }

    // write data, after the command that may have cut or begun a burst
    take_write_beat(number, t, pins);
    finish_auto_precharges(number, t);
    refresh_debt(t);
    tras_max(t);
    schedule_read_data(number, t);
  }

  // end of run: a refresh owed now is still a violation
  void finish(Time t) { refresh_debt(t); }

 private:
  struct Bank {
    bool open = false;
    unsigned row = 0;
    Time activated = 0, precharged = 0;
    bool ever_activated = false, ever_precharged = false;
    Time last_write_data = 0;
    bool written_since_activate = false;
    bool auto_precharge = false;          // pending until its start
    uint64_t auto_precharge_edge = 0;     // reads: the edge the precharge starts on
    bool auto_precharge_after_write = false;
  };
  struct Beat {
    uint64_t edge;  // SDRAM clock edge the beat belongs to
    unsigned bank, row, column;
  };

  // The whole array is kept flat, because a full-depth snapshot writes every word.
  std::vector<uint16_t> memory;
  std::vector<bool> written_words;
  Bank banks[BANKS];
  std::deque<Beat> read_beats_pending, write_beats_pending;
  std::deque<Time> edge_times;
  std::deque<unsigned> dqm_history;
  Time first_edge = 0, last_edge_time = 0, period_ps = 0, cke_high_at = 0;
  bool cke_was_low = false, cke_high_seen = false, nop_with_cke_seen = false;
  Time last_activate = 0, last_refresh = 0, init_done_at = 0;
  bool any_activate = false, any_refresh = false;
  uint64_t last_mode_edge = 0;
  bool mode_loaded = false;
  int burst_length = 0, cas_latency = 0;
  bool single_write = false;
  bool precharge_all_seen = false;
  int init_refreshes_seen = 0;
  uint64_t refreshes_since_init = 0;
  bool debt_reported = false;
  uint64_t last_beat_edge_driven = ~0ull;

  static uint32_t address(unsigned bank, unsigned row, unsigned column) {
    return uint32_t(bank) << 22 | uint32_t(row) << 9 | column;
  }
  static uint16_t filler(uint32_t address) {
    uint32_t x = address * 2654435761u;
    return uint16_t(x >> 16 ^ 0xA5C3);
  }
  static double ns(Time t) { return t / 1000.0; }

  void violation(Time t, const std::string& text) {
    violations++;
    char prefix[64];
    snprintf(prefix, sizeof prefix, "SDRAM at %.3f us: ", t / 1e6);
    if (fail) fail(prefix + text);
  }
  void check_gap(Time t, Time since, double limit_ns, const char* what) {
    if (limit_ns > 0 && double(t - since) < limit_ns * 1000.0 - 1.0) {
      char text[160];
      snprintf(text, sizeof text, "%s %.2f ns, the specification's minimum is %.2f ns", what, ns(t - since), limit_ns);
      violation(t, text);
    }
  }
  bool burst_active(uint64_t number) const {
    for (auto& beat : read_beats_pending)
      if (beat.edge >= number) return true;
    for (auto& beat : write_beats_pending)
      if (beat.edge >= number) return true;
    return false;
  }
  // ACTIVE, READ, WRITE, BURST TERMINATE and PRECHARGE after initialization
  bool ready(Time t, uint64_t number, const char* command) {
    if (!initialized) {
      violation(t, std::string(command) + " before the initialization sequence is complete");
      return false;
    }
    if (number < last_mode_edge + unsigned(timing.tmrd_cycles)) {
      char text[160];
      snprintf(text, sizeof text, "%s %llu cycles after LOAD MODE REGISTER, tMRD is %d cycles", command,
               (unsigned long long)(number - last_mode_edge), timing.tmrd_cycles);
      violation(t, text);
    }
    if (any_refresh) check_gap(t, last_refresh, timing.trfc_ns, (std::string("AUTO REFRESH to ") + command + " (tRFC)").c_str());
    return true;
  }
  bool all_idle(Time t, const char* command) {
    bool idle = true;
    for (int b = 0; b < BANKS; b++) {
      if (banks[b].open || banks[b].auto_precharge) {
        char text[128];
        snprintf(text, sizeof text, "%s with bank %d open (row %u)", command, b, banks[b].row);
        violation(t, text);
        idle = false;
      } else if (banks[b].ever_precharged) {
        check_gap(t, banks[b].precharged, timing.trp_ns, (std::string("PRECHARGE to ") + command).c_str());
      }
    }
    return idle;
  }

  // COMMANDS
  void activate(uint64_t number, Time t, const Pins& pins) {
    activates++;
    if (!ready(t, number, "ACTIVE")) return;
    unsigned b = pins.ba & 3;
    Bank& bank = banks[b];
    if (bank.open || bank.auto_precharge) {
      char text[128];
      snprintf(text, sizeof text, "ACTIVE to bank %u row %u with row %u open", b, pins.a & 0x1FFF, bank.row);
      violation(t, text);
    }
    if (bank.ever_precharged) check_gap(t, bank.precharged, timing.trp_ns, "PRECHARGE to ACTIVE (tRP)");
    if (bank.ever_activated) check_gap(t, bank.activated, timing.trc_ns, "ACTIVE to ACTIVE in one bank (tRC)");
    if (any_activate) check_gap(t, last_activate, timing.trrd_ns, "ACTIVE to ACTIVE in two banks (tRRD)");
    bank.open = true;
    bank.row = pins.a & 0x1FFF;
    bank.activated = t;
    bank.ever_activated = true;
    bank.written_since_activate = false;
    last_activate = t;
    any_activate = true;
  }

  void cut_bursts(uint64_t from_edge_read, uint64_t from_edge_write) {
    while (!read_beats_pending.empty() && read_beats_pending.back().edge >= from_edge_read)
      read_beats_pending.pop_back();
    while (!write_beats_pending.empty() && write_beats_pending.back().edge >= from_edge_write)
      write_beats_pending.pop_back();
  }

  void read_or_write(uint64_t number, Time t, const Pins& pins, bool write) {
    const char* name = write ? "WRITE" : "READ";
    (write ? writes : reads)++;
    if (!ready(t, number, name)) return;
    unsigned b = pins.ba & 3, column = pins.a & 0x1FF;
    bool auto_precharge = (pins.a >> 10) & 1;
    Bank& bank = banks[b];
    if (!bank.open || bank.auto_precharge) {
      char text[96];
      snprintf(text, sizeof text, "%s to bank %u, which has no open row", name, b);
      violation(t, text);
      return;
    }
    check_gap(t, bank.activated, timing.trcd_ns, write ? "ACTIVE to WRITE (tRCD)" : "ACTIVE to READ (tRCD)");

    // a new burst ends the one before, reads after their latency
    cut_bursts(number + cas_latency, number);
    int length = write && single_write ? 1 : burst_length;
    uint64_t first = write ? number : number + cas_latency;
    unsigned base = column & ~unsigned(length == COLUMNS ? 0 : length - 1);
    for (int i = 0; i < length; i++) {
      unsigned col = base + ((column - base + i) % unsigned(length));
      Beat beat{first + i, b, bank.row, col};
      (write ? write_beats_pending : read_beats_pending).push_back(beat);
    }
    if (write) bank.written_since_activate = true;
    if (auto_precharge) {
      if (length == COLUMNS) violation(t, std::string(name) + " with auto precharge in a full-page burst");
      bank.auto_precharge = true;
      bank.auto_precharge_after_write = write;
      bank.auto_precharge_edge = write ? first + length - 1 : number + length;
    }
  }

  // A BURST TERMINATE or PRECHARGE at edge p keeps the read word of edge
  // p + CL - 1 and ends the burst from edge p + CL.
  void burst_terminate(uint64_t number, Time t) {
    if (!ready(t, number, "BURST TERMINATE")) return;
    cut_bursts(number + cas_latency, number);
  }

  void precharge(uint64_t number, Time t, const Pins& pins) {
    precharges++;
    bool all = (pins.a >> 10) & 1;
    if (!initialized && !all) violation(t, "PRECHARGE of one bank before the initialization is complete");
    if (initialized && !ready(t, number, "PRECHARGE")) return;
    bool any_open = false;
    for (int b = 0; b < BANKS; b++) {
      if (!all && unsigned(b) != (pins.ba & 3)) continue;
      Bank& bank = banks[b];
      if (bank.auto_precharge) {
        violation(t, "PRECHARGE to a bank with an auto precharge under way");
        continue;
      }
      if (!bank.open) continue;
      any_open = true;
      check_gap(t, bank.activated, timing.tras_ns, "ACTIVE to PRECHARGE (tRAS)");
      if (bank.written_since_activate)
        check_gap(t, bank.last_write_data, timing.twr_ns, "last write data to PRECHARGE (tWR)");
      bank.open = false;
      bank.precharged = t;
      bank.ever_precharged = true;
    }
    // bursts of the precharged banks end
    std::deque<Beat> kept;
    for (auto& beat : read_beats_pending)
      if (beat.edge < number + cas_latency || !(all || beat.bank == (pins.ba & 3))) kept.push_back(beat);
    read_beats_pending.swap(kept);
    kept.clear();
    for (auto& beat : write_beats_pending)
      if (beat.edge < number || !(all || beat.bank == (pins.ba & 3))) kept.push_back(beat);
    write_beats_pending.swap(kept);
    if (all && !initialized && !precharge_all_seen) {
      Time start = std::max(first_edge, cke_high_at);
      if (double(t - start) < timing.init_us * 1e6 || !nop_with_cke_seen) {
        char text[160];
        snprintf(text, sizeof text, "initialization PRECHARGE ALL %.3f us after the clock and CKE, the specification asks "
                 "for %.1f us of NOP first", (t - start) / 1e6, timing.init_us);
        violation(t, text);
      }
      precharge_all_seen = true;
    }
    if (!any_open && info && initialized) info("PRECHARGE of idle banks");
  }

  void refresh(uint64_t number, Time t) {
    refreshes++;
    if (!initialized) {
      if (!precharge_all_seen) violation(t, "AUTO REFRESH before the initialization PRECHARGE ALL");
      all_idle(t, "AUTO REFRESH");
      if (any_refresh) check_gap(t, last_refresh, timing.trfc_ns, "AUTO REFRESH to AUTO REFRESH (tRFC)");
      if (mode_loaded && number < last_mode_edge + unsigned(timing.tmrd_cycles))
        violation(t, "AUTO REFRESH inside tMRD");
      init_refreshes_seen++;
      any_refresh = true;
      last_refresh = t;
      complete_init(t);
      return;
    }
    if (!ready(t, number, "AUTO REFRESH")) return;
    all_idle(t, "AUTO REFRESH");
    if (burst_active(number)) violation(t, "AUTO REFRESH during a burst");
    if (any_refresh && t - last_refresh > longest_refresh_gap) longest_refresh_gap = t - last_refresh;
    if (any_refresh && timing.refresh_gap_max_ns > 0 && double(t - last_refresh) > timing.refresh_gap_max_ns * 1000.0) {
      char text[128];
      snprintf(text, sizeof text, "AUTO REFRESH %.1f ns after the previous one, the specification allows %.1f ns",
               ns(t - last_refresh), timing.refresh_gap_max_ns);
      violation(t, text);
    }
    any_refresh = true;
    last_refresh = t;
    refreshes_since_init++;
  }

  void load_mode(uint64_t number, Time t, const Pins& pins) {
    mode_loads++;
    if (!precharge_all_seen) violation(t, "LOAD MODE REGISTER before the initialization PRECHARGE ALL");
    all_idle(t, "LOAD MODE REGISTER");
    if (burst_active(number)) violation(t, "LOAD MODE REGISTER during a burst");
    if (any_refresh) check_gap(t, last_refresh, timing.trfc_ns, "AUTO REFRESH to LOAD MODE REGISTER (tRFC)");
    if (mode_loaded && number < last_mode_edge + unsigned(timing.tmrd_cycles))
      violation(t, "LOAD MODE REGISTER inside tMRD");
    if (pins.ba != 0) violation(t, "LOAD MODE REGISTER with BA not zero");
    unsigned op = pins.a & 0x1FFF;
    unsigned length_code = op & 7, latency_code = (op >> 4) & 7;
    bool interleaved = (op >> 3) & 1;
    static const int lengths[8] = {1, 2, 4, 8, 0, 0, 0, COLUMNS};
    burst_length = lengths[length_code];
    cas_latency = latency_code == 2 ? 2 : latency_code == 3 ? 3 : 0;
    single_write = (op >> 9) & 1;
    char text[160];
    if (burst_length == 0 || cas_latency == 0 || ((op >> 7) & 3) || (op >> 10) ||
        (interleaved && burst_length == COLUMNS)) {
      snprintf(text, sizeof text, "LOAD MODE REGISTER with reserved value %04x", op);
      violation(t, text);
      burst_length = burst_length ? burst_length : 1;
      cas_latency = cas_latency ? cas_latency : 3;
    }
    if (interleaved && burst_length != COLUMNS) violation(t, "interleaved bursts are not modelled");
    if (timing.cas_latency && cas_latency != timing.cas_latency) {
      snprintf(text, sizeof text, "mode register sets CAS latency %d, the specification states %d", cas_latency,
               timing.cas_latency);
      violation(t, text);
    }
    if (info) {
      snprintf(text, sizeof text, "SDRAM mode register %04x: burst %d, CAS latency %d%s", op, burst_length, cas_latency,
               single_write ? ", single writes" : "");
      info(text);
    }
    mode_loaded = true;
    last_mode_edge = number;
    complete_init(t);
  }

  void complete_init(Time t) {
    if (initialized || !mode_loaded || !precharge_all_seen || init_refreshes_seen < timing.init_refreshes) return;
    initialized = true;
    init_done_at = t;
    if (info) {
      char text[96];
      snprintf(text, sizeof text, "SDRAM initialized at %.3f us, %d refreshes", t / 1e6, init_refreshes_seen);
      info(text);
    }
  }

  // AUTO PRECHARGE, REFRESH AND ROW TIME
  void finish_auto_precharges(uint64_t number, Time t) {
    for (int b = 0; b < BANKS; b++) {
      Bank& bank = banks[b];
      if (!bank.auto_precharge) continue;
      Time start;
      if (bank.auto_precharge_after_write) {
        if (number < bank.auto_precharge_edge) continue;
        Time last = bank.last_write_data;
        if (double(t - last) < timing.twr_ns * 1000.0 - 1.0) continue;
        start = t;
      } else {
        if (number < bank.auto_precharge_edge) continue;
        start = t;
      }
      check_gap(start, bank.activated, timing.tras_ns, "ACTIVE to auto precharge (tRAS)");
      bank.auto_precharge = false;
      bank.open = false;
      bank.precharged = start;
      bank.ever_precharged = true;
    }
  }

  void refresh_debt(Time t) {
    if (!initialized || timing.trefi_ns <= 0 || debt_reported) return;
    uint64_t due = uint64_t((t - init_done_at) / (timing.trefi_ns * 1000.0));
    if (due > refreshes_since_init + uint64_t(timing.refresh_postpone)) {
      char text[160];
      snprintf(text, sizeof text, "%llu refreshes due %.3f us after initialization, %llu given (%d may be postponed)",
               (unsigned long long)due, (t - init_done_at) / 1e6, (unsigned long long)refreshes_since_init,
               timing.refresh_postpone);
      violation(t, text);
      debt_reported = true;
    }
  }

  void tras_max(Time t) {
    if (timing.tras_max_ns <= 0) return;
    for (int b = 0; b < BANKS; b++)
      if (banks[b].open && double(t - banks[b].activated) > timing.tras_max_ns * 1000.0) {
        violation(t, "row open longer than tRAS maximum");
        banks[b].activated = t;
      }
  }

  // DATA
  void take_write_beat(uint64_t number, Time t, const Pins& pins) {
    while (!write_beats_pending.empty() && write_beats_pending.front().edge < number) write_beats_pending.pop_front();
    if (write_beats_pending.empty() || write_beats_pending.front().edge != number) return;
    Beat beat = write_beats_pending.front();
    write_beats_pending.pop_front();
    uint16_t keep = (pins.dqm & 1 ? 0x00FF : 0) | (pins.dqm & 2 ? 0xFF00 : 0);
    uint16_t wanted = uint16_t(~keep);
    if ((pins.dq_en & wanted) != wanted) {
      char text[128];
      snprintf(text, sizeof text, "write beat to bank %u column %u with DQ not driven (enables %04x, DQM %u)",
               beat.bank, beat.column, pins.dq_en, pins.dqm);
      violation(t, text);
    }
    uint32_t where = address(beat.bank, beat.row, beat.column);
    uint16_t old = written_words[where] ? memory[where] : filler(where);
    memory[where] = uint16_t((old & keep) | (pins.dq & wanted));
    written_words[where] = true;
    banks[beat.bank].last_write_data = t;
    if (write_beats++ == 0) first_write_beat = t;
    last_write_beat = t;
  }

  // At edge k the word of the beat for edge k+1 starts after data_valid, and
  // the word of edge k turns to noise after data_hold. DQM two edges ahead
  // of a beat turns its output off.
  void schedule_read_data(uint64_t number, Time t) {
    while (!read_beats_pending.empty() && read_beats_pending.front().edge <= number) read_beats_pending.pop_front();
    Time hold = t + Time(timing.data_hold_ns * 1000.0), valid = t + Time(timing.data_valid_ns * 1000.0);
    bool current = last_beat_edge_driven == number;
    bool next = !read_beats_pending.empty() && read_beats_pending.front().edge == number + 1;
    if (current) add_drive({hold, driven_mask, uint16_t(noise++ * 0x9E37u)});
    if (next) {
      Beat beat = read_beats_pending.front();
      // DQM of the edge before this one, two edges ahead of the beat
      unsigned dqm = dqm_history.size() >= 2 ? dqm_history[dqm_history.size() - 2] : 0;
      bool written = false;
      uint16_t value = peek(beat.bank, beat.row, beat.column, &written);
      if (!written) unwritten_reads++;
      read_beats++;
      driven_mask = uint16_t((dqm & 1 ? 0 : 0x00FF) | (dqm & 2 ? 0 : 0xFF00));
      add_drive({valid, driven_mask, value});
      last_beat_edge_driven = number + 1;
    } else if (current) {
      driven_mask = 0;
      add_drive({valid, 0, 0});
    }
  }
  void add_drive(const Drive& drive) {
    auto it = drives.end();
    while (it != drives.begin() && (it - 1)->at > drive.at) --it;
    drives.insert(it, drive);
  }
  uint16_t driven_mask = 0;
  uint32_t noise = 1;
};
