#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

// Front-end SPI slave: records every frame edge by edge and answers each
// frame with the next response word, most significant bit first
class FrontendModel {
 public:
  using Time = uint64_t;  // picoseconds

  struct Settings {
    int cpol = 0, cpha = 0;
    double sclk_period_min_ns = 0, cs_setup_ns = 0, cs_hold_ns = 0, mosi_setup_ns = 0, mosi_hold_ns = 0;
    double miso_delay_ns = 0;
  };
  struct Edge {
    Time at;  // from the fall of CS_N
    int level;
  };
  struct Frame {
    Time start = 0, end = 0;
    std::vector<int> bits;  // MOSI at each sampling edge
    std::vector<Edge> sclk, mosi;
    uint64_t response = 0;
  };

  std::function<void(const std::string&)> fail;
  Settings settings;
  std::vector<uint64_t> responses;  // one word per frame, used in turn
  int response_bits = 32;
  std::vector<Frame> frames;
  std::deque<std::pair<Time, bool>> miso_changes;  // applied by the harness at their time
  Time shortest_period = 0;

  explicit FrontendModel(const Settings& s) : settings(s) {}

  // pin values after each evaluation
  void pins(Time t, bool cs_n, bool sclk, bool mosi) {
    if (cs_n != last_cs_n) {
      if (!cs_n) begin(t, mosi, sclk);
      else end(t);
      last_cs_n = cs_n;
    }
    if (mosi != last_mosi) {
      if (!cs_n) {
        current.mosi.push_back({t - current.start, mosi});
        if (sampled_any && double(t - last_sample) < settings.mosi_hold_ns * 1000.0 - 1.0)
          report(t, "MOSI changed %.2f ns after the sampling edge, hold %.2f ns", (t - last_sample) / 1000.0,
                 settings.mosi_hold_ns);
      }
      last_mosi_change = t;
      last_mosi = mosi;
    }
    if (sclk != last_sclk) {
      bool leading = sclk != bool(settings.cpol);
      bool sampling = leading != bool(settings.cpha);
      if (!cs_n) {
        current.sclk.push_back({t - current.start, sclk});
        if (sampling) sample(t, mosi);
        else shift(t);
      }
      last_sclk = sclk;
    }
  }

 private:
  bool last_cs_n = true, last_sclk = false, last_mosi = false;
  bool sampled_any = false;
  Time last_sample = 0, last_mosi_change = 0;
  Frame current;
  int reply_next = 0;

  void report(Time t, const char* format, double a, double b) {
    char text[200], line[260];
    snprintf(text, sizeof text, format, a, b);
    snprintf(line, sizeof line, "front-end SPI at %.3f us: %s", t / 1e6, text);
    if (fail) fail(line);
  }

  int reply_bit(int index) const {
    int position = response_bits - 1 - index;
    return position >= 0 ? int(current.response >> position & 1) : 0;
  }

  void begin(Time t, bool mosi, bool sclk) {
    current = Frame();
    current.start = t;
    current.response = responses.empty() ? 0 : responses[frames.size() % responses.size()];
    current.mosi.push_back({0, mosi});
    current.sclk.push_back({0, sclk});
    if (mosi != last_mosi) last_mosi_change = t;
    last_mosi = mosi;
    sampled_any = false;
    reply_next = 0;
    if (settings.cpha == 0) drive(t, reply_bit(reply_next++));
  }

  void sample(Time t, bool mosi) {
    if (!sampled_any && double(t - current.start) < settings.cs_setup_ns * 1000.0 - 1.0)
      report(t, "first sampling edge %.2f ns after CS_N fell, setup %.2f ns", (t - current.start) / 1000.0,
             settings.cs_setup_ns);
    if (sampled_any) {
      Time period = t - last_sample;
      if (shortest_period == 0 || period < shortest_period) shortest_period = period;
      if (double(period) < settings.sclk_period_min_ns * 1000.0 - 1.0)
        report(t, "SCLK period %.2f ns, minimum %.2f ns", period / 1000.0, settings.sclk_period_min_ns);
    }
    if (last_mosi_change > current.start && double(t - last_mosi_change) < settings.mosi_setup_ns * 1000.0 - 1.0)
      report(t, "MOSI changed %.2f ns before the sampling edge, setup %.2f ns", (t - last_mosi_change) / 1000.0,
             settings.mosi_setup_ns);
    sampled_any = true;
    last_sample = t;
    current.bits.push_back(mosi);
  }

  // the edge on which the slave moves to its next MISO bit
  void shift(Time t) {
    if (settings.cpha == 1 || sampled_any) drive(t, reply_bit(reply_next++));
  }

  void drive(Time t, int value) { miso_changes.push_back({t + Time(settings.miso_delay_ns * 1000.0), value != 0}); }

  void end(Time t) {
    current.end = t;
    if (sampled_any && double(t - last_sample) < settings.cs_hold_ns * 1000.0 - 1.0)
      report(t, "CS_N rose %.2f ns after the last sampling edge, hold %.2f ns", (t - last_sample) / 1000.0,
             settings.cs_hold_ns);
    frames.push_back(current);
    drive(t, 0);
  }
};
