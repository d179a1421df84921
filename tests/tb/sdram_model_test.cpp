#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "sdram_model.h"

using Time = SdramModel::Time;

static const Time PERIOD = 8000;

// TIMING OF THE TEST SEQUENCES
// Figures of a 125 MHz part; the checks take them from the case, so any
// consistent set serves here.
static SdramModel::Timing test_timing() {
  SdramModel::Timing t;
  t.trcd_ns = 20;
  t.trp_ns = 20;
  t.tras_ns = 42;
  t.tras_max_ns = 100000;
  t.trc_ns = 80;
  t.trrd_ns = 14;
  t.trfc_ns = 66;
  t.twr_ns = 14;
  t.trefi_ns = 7812.5;
  t.refresh_gap_max_ns = 7872;
  t.init_us = 100;
  t.tmrd_cycles = 2;
  t.init_refreshes = 2;
  t.cas_latency = 3;
  t.refresh_postpone = 0;
  t.data_valid_ns = 10.3;
  t.data_hold_ns = 6.78;
  return t;
}

// COMMAND DRIVER
struct Bench {
  SdramModel model;
  std::vector<std::string> failures;
  uint64_t cycle = 0;
  SdramModel::Pins pins;
  uint16_t bus = 0, bus_enable = 0;
  std::vector<std::pair<uint64_t, uint16_t>> captured;  // edge, word on DQ at that edge's capture point

  explicit Bench(const SdramModel::Timing& timing) : model(timing) {
    model.fail = [this](const std::string& text) { failures.push_back(text); };
  }
  Time time_of(uint64_t edge) const { return Time(1000000) + edge * PERIOD; }

  // word on DQ at a time: the drives applied in order
  void settle(Time until) {
    while (!model.drives.empty() && model.drives.front().at <= until) {
      auto drive = model.drives.front();
      model.drives.pop_front();
      bus = drive.value;
      bus_enable = drive.enable;
    }
  }
  void step(unsigned command = 0x7, unsigned bank = 0, unsigned address = 0, uint16_t data = 0, bool drive = false,
            unsigned dqm = 0) {
    pins.cke = true;
    pins.cs_n = command == 0xF;
    pins.ras_n = command >> 2 & 1;
    pins.cas_n = command >> 1 & 1;
    pins.we_n = command & 1;
    pins.ba = bank;
    pins.a = address;
    pins.dq = data;
    pins.dq_en = drive ? 0xFFFF : 0;
    pins.dqm = dqm;
    Time t = time_of(cycle);
    // clk_sdram_rd takes the word of the previous SDRAM edge 6 ns after it
    if (cycle) {
      settle(time_of(cycle - 1) + 6000);
      captured.push_back({cycle - 1, bus_enable == 0xFFFF ? bus : uint16_t(0xDEAD)});
    }
    model.edge(t, pins);
    cycle++;
  }
  void nop(uint64_t count) {
    for (uint64_t i = 0; i < count; i++) step();
  }
  void until(uint64_t edge) {
    while (cycle < edge) step();
  }

  enum : unsigned { ACT = 0x3, READ = 0x5, WRITE = 0x4, BST = 0x6, PRE = 0x2, REF = 0x1, LMR = 0x0 };

  // power-up wait, PRECHARGE ALL, two refreshes, mode register (burst 4, CAS 3)
  void initialize(unsigned mode = 0x032) {
    nop(12501);
    step(PRE, 0, 1 << 10);
    nop(2);
    step(REF);
    nop(8);
    step(REF);
    nop(8);
    step(LMR, 0, mode);
    nop(1);
  }
  uint16_t word_at(uint64_t edge) const {
    for (auto& entry : captured)
      if (entry.first == edge) return entry.second;
    return 0xBEEF;
  }
};

// A legal sequence: write a burst, read it back, with a refresh between
static void legal(Bench& b, std::function<void(Bench&, int)> change = nullptr) {
  auto at = [&](int step) {
    if (change) change(b, step);
  };
  b.initialize();
  at(0);
  b.step(Bench::ACT, 1, 0x123);                        // 0
  at(1);
  b.nop(2);
  b.step(Bench::WRITE, 1, 0x010, 0x1111, true);        // tRCD: 3 cycles
  b.step(0x7, 0, 0, 0x2222, true);
  b.step(0x7, 0, 0, 0x3333, true);
  b.step(0x7, 0, 0, 0x4444, true, 2);                  // upper byte masked
  at(2);
  b.nop(2);                                            // tWR: 2 cycles
  at(3);
  b.step(Bench::PRE, 1, 0);
  at(4);
  b.nop(2);
  b.step(Bench::REF);
  at(5);
  b.nop(8);
  b.step(Bench::ACT, 1, 0x123);
  at(6);
  b.nop(2);
  uint64_t read_edge = b.cycle;
  b.step(Bench::READ, 1, 0x010);
  b.nop(8);
  at(7);
  b.step(Bench::PRE, 0, 1 << 10);
  b.nop(4);
  uint16_t expected[4] = {0x1111, 0x2222, 0x3333, uint16_t((0x4444 & 0x00FF) | 0)};
  bool written = false;
  uint16_t old_upper = b.model.peek(1, 0x123, 0x013, &written) & 0xFF00;
  expected[3] |= old_upper;
  for (int i = 0; i < 4; i++) {
    uint16_t got = b.word_at(read_edge + 3 + i);
    if (got != expected[i]) {
      char text[96];
      snprintf(text, sizeof text, "read beat %d gave %04x, written %04x", i, got, expected[i]);
      b.failures.push_back(std::string("DATA ") + text);
    }
  }
}

struct Plant {
  const char* name;
  const char* expected;  // part of the violation text
  std::function<void(Bench&)> run;
};

int main() {
  int problems = 0;

  // the legal sequence raises nothing and reads back what it wrote
  {
    Bench b(test_timing());
    legal(b);
    b.model.finish(b.time_of(b.cycle));
    for (auto& text : b.failures) printf("legal sequence: %s\n", text.c_str());
    if (!b.failures.empty()) problems++;
    else printf("legal sequence: no violation, %llu write and %llu read beats match\n",
                (unsigned long long)b.model.write_beats, (unsigned long long)b.model.read_beats);
  }

  std::vector<Plant> plants = {
      {"tRCD", "tRCD", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(1);
         b.step(Bench::READ, 0, 0);
       }},
      {"tRP", "tRP", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(6);
         b.step(Bench::PRE, 0, 0);
         b.nop(1);
         b.step(Bench::ACT, 0, 6);
       }},
      {"tRAS", "tRAS", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(4);
         b.step(Bench::PRE, 0, 0);
       }},
      {"tRC", "tRC", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(5);
         b.step(Bench::PRE, 0, 0);
         b.nop(2);
         b.step(Bench::ACT, 0, 6);
       }},
      {"tRRD", "tRRD", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.step(Bench::ACT, 1, 5);
       }},
      {"tRFC", "tRFC", [](Bench& b) {
         b.initialize();
         b.step(Bench::REF);
         b.nop(5);
         b.step(Bench::ACT, 0, 5);
       }},
      {"tWR", "tWR", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 2, 5);
         b.nop(5);
         b.step(Bench::WRITE, 2, 0, 1, true);
         b.step(0x7, 0, 0, 2, true);
         b.step(0x7, 0, 0, 3, true);
         b.step(0x7, 0, 0, 4, true);
         b.step(Bench::PRE, 2, 0);
       }},
      {"tMRD", "tMRD", [](Bench& b) {
         b.nop(12501);
         b.step(Bench::PRE, 0, 1 << 10);
         b.nop(2);
         b.step(Bench::REF);
         b.nop(8);
         b.step(Bench::REF);
         b.nop(8);
         b.step(Bench::LMR, 0, 0x032);
         b.step(Bench::ACT, 0, 5);
       }},
      {"refresh interval", "refreshes due", [](Bench& b) {
         b.initialize();
         b.nop(1000);
         b.step(Bench::REF);
         b.nop(980);
       }},
      {"longest refresh gap", "after the previous one", [](Bench& b) {
         b.initialize();
         b.step(Bench::REF);
         b.nop(990);
         b.step(Bench::REF);
       }},
      {"initialization wait", "initialization PRECHARGE ALL", [](Bench& b) {
         b.nop(12000);
         b.step(Bench::PRE, 0, 1 << 10);
       }},
      {"refreshes in initialization", "before the initialization sequence is complete", [](Bench& b) {
         b.nop(12501);
         b.step(Bench::PRE, 0, 1 << 10);
         b.nop(2);
         b.step(Bench::REF);
         b.nop(8);
         b.step(Bench::LMR, 0, 0x032);
         b.nop(2);
         b.step(Bench::ACT, 0, 5);
       }},
      {"ACTIVE to an open bank", "with row 5 open", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(9);
         b.step(Bench::ACT, 0, 6);
       }},
      {"READ to a closed bank", "which has no open row", [](Bench& b) {
         b.initialize();
         b.step(Bench::READ, 3, 0);
       }},
      {"AUTO REFRESH with a row open", "AUTO REFRESH with bank 0 open", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(9);
         b.step(Bench::REF);
       }},
      {"CAS latency", "CAS latency 2", [](Bench& b) { b.initialize(0x022); }},
      {"write data not driven", "DQ not driven", [](Bench& b) {
         b.initialize();
         b.step(Bench::ACT, 0, 5);
         b.nop(2);
         b.step(Bench::WRITE, 0, 0, 1, false);
       }},
  };

  for (auto& plant : plants) {
    Bench b(test_timing());
    plant.run(b);
    b.model.finish(b.time_of(b.cycle));
    bool caught = false;
    for (auto& text : b.failures)
      if (text.find(plant.expected) != std::string::npos) caught = true;
    if (caught) {
      printf("planted %s: caught (%s)\n", plant.name, b.failures.front().c_str());
    } else {
      problems++;
      printf("planted %s: NOT CAUGHT, %zu other messages%s%s\n", plant.name, b.failures.size(),
             b.failures.empty() ? "" : ", first: ", b.failures.empty() ? "" : b.failures.front().c_str());
    }
  }

  // a read beat placed one edge off is seen in the data
  {
    SdramModel::Timing timing = test_timing();
    Bench b(timing);
    b.initialize();
    b.step(Bench::ACT, 0, 9);
    b.nop(2);
    b.step(Bench::WRITE, 0, 0, 0xAAAA, true);
    b.step(0x7, 0, 0, 0xBBBB, true);
    b.step(0x7, 0, 0, 0xCCCC, true);
    b.step(0x7, 0, 0, 0xDDDD, true);
    b.nop(2);
    uint64_t read_edge = b.cycle;
    b.step(Bench::READ, 0, 0);
    b.nop(8);
    bool late = b.word_at(read_edge + 3) == 0xAAAA && b.word_at(read_edge + 4) == 0xBBBB;
    bool early = b.word_at(read_edge + 2) == 0xAAAA;
    if (late && !early) printf("CAS latency 3: beat 0 at the third edge after READ, not the second\n");
    else {
      problems++;
      printf("CAS latency 3: beats not where expected\n");
    }
  }

  // PRECHARGE CL - 1 edges before the last read word keeps it, one edge earlier cuts it
  for (int early = 0; early < 2; early++) {
    Bench b(test_timing());
    b.initialize(0x033);  // burst of 8
    b.step(Bench::ACT, 2, 11);
    b.nop(2);
    b.step(Bench::WRITE, 2, 0x40, 0x1001, true);
    for (uint16_t word = 0x1002; word <= 0x1008; word++) b.step(0x7, 0, 0, word, true);
    b.nop(2);
    uint64_t read_edge = b.cycle;
    b.step(Bench::READ, 2, 0x40);
    b.nop(7 - early);
    b.step(Bench::PRE, 2, 0);
    b.nop(6);
    uint16_t last = b.word_at(read_edge + 3 + 7);
    bool kept = last == 0x1008;
    if (kept == (early == 0) && b.failures.empty()) {
      printf("PRECHARGE %d edges after READ: last word %s\n", 8 - early, kept ? "kept" : "cut");
    } else {
      problems++;
      printf("PRECHARGE %d edges after READ: last word %04x, %zu messages\n", 8 - early, last, b.failures.size());
    }
  }

  printf("%s\n", problems ? "sdram model test FAILED" : "sdram model test passed");
  return problems ? 1 : 0;
}
