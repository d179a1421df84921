#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

// Front-end SPI slave: frames of [read bit][address][data], most significant bit first
class FrontendModel {
 public:
  using Time = uint64_t;  // picoseconds

  struct Settings {
    int frame_bits = 0, address_bits = 0, data_bits = 0;
    bool read_bit = true;  // the first bit is 1 for a read
    int cpol = 0, cpha = 0;
    double sclk_period_min_ns = 0, cs_setup_ns = 0, cs_hold_ns = 0, mosi_setup_ns = 0, mosi_hold_ns = 0;
    double miso_delay_ns = 0;
  };
  struct Frame {
    Time start = 0, end = 0;
    std::vector<int> bits;
    bool read = false;
    unsigned address = 0;
    uint64_t data = 0;
  };

  std::function<void(const std::string&)> fail;
  Settings settings;
  std::vector<Frame> frames;
  std::map<unsigned, uint64_t> registers;
  std::deque<std::pair<Time, bool>> miso_changes;  // applied by the harness at their time
  Time shortest_period = 0;

  explicit FrontendModel(const Settings& s) : settings(s) {}

  // pin values after each evaluation
  void pins(Time t, bool cs_n, bool sclk, bool mosi) {
    if (cs_n != last_cs_n) {
      if (!cs_n) begin(t);
      else end(t);
      last_cs_n = cs_n;
    }
    if (mosi != last_mosi) {
      if (!cs_n && sampled_any && double(t - last_sample) < settings.mosi_hold_ns * 1000.0 - 1.0)
        report(t, "MOSI changed %.2f ns after the sampling edge, hold %.2f ns", (t - last_sample) / 1000.0,
               settings.mosi_hold_ns);
      last_mosi_change = t;
      last_mosi = mosi;
    }
    if (sclk != last_sclk) {
      bool leading = sclk != bool(settings.cpol);
      bool sampling = leading != bool(settings.cpha);
      if (!cs_n) {
        if (sampling) sample(t, mosi);
        else shift(t);
      }
      last_sclk = sclk;
    }
  }

 private:
  bool last_cs_n = true, last_sclk = false, last_mosi = false;
  bool sampled_any = false;
  Time last_sample = 0, last_mosi_change = 0, cs_fall = 0;
  Frame current;
  std::vector<int> reply;
  size_t reply_next = 0;

  void report(Time t, const char* format, double a, double b) {
    char text[200], line[260];
    snprintf(text, sizeof text, format, a, b);
    snprintf(line, sizeof line, "front-end SPI at %.3f us: %s", t / 1e6, text);
    if (fail) fail(line);
  }

  void begin(Time t) {
    current = Frame();
    current.start = t;
    cs_fall = t;
    sampled_any = false;
    reply.clear();
    reply_next = 0;
    if (settings.cpha == 0) drive(t, 0);
  }

  void sample(Time t, bool mosi) {
    if (!sampled_any && double(t - cs_fall) < settings.cs_setup_ns * 1000.0 - 1.0)
      report(t, "first sampling edge %.2f ns after CS_N fell, setup %.2f ns", (t - cs_fall) / 1000.0,
             settings.cs_setup_ns);
    if (sampled_any) {
      Time period = t - last_sample;
      if (shortest_period == 0 || period < shortest_period) shortest_period = period;
      if (double(period) < settings.sclk_period_min_ns * 1000.0 - 1.0)
        report(t, "SCLK period %.2f ns, minimum %.2f ns", period / 1000.0, settings.sclk_period_min_ns);
    }
    if (double(t - last_mosi_change) < settings.mosi_setup_ns * 1000.0 - 1.0 && last_mosi_change > cs_fall)
      report(t, "MOSI changed %.2f ns before the sampling edge, setup %.2f ns", (t - last_mosi_change) / 1000.0,
             settings.mosi_setup_ns);
    sampled_any = true;
    last_sample = t;
    current.bits.push_back(mosi);

    // after the address, a read's data follows on MISO
    int header = (settings.read_bit ? 1 : 0) + settings.address_bits;
    if (int(current.bits.size()) == header) {
      decode_header();
      if (current.read) {
        uint64_t value = registers.count(current.address) ? registers[current.address] : 0;
        for (int i = settings.data_bits - 1; i >= 0; i--) reply.push_back(int(value >> i & 1));
      }
    }
  }

  // the edge on which the slave changes MISO
  void shift(Time t) {
    if (reply_next < reply.size()) drive(t, reply[reply_next++]);
    else drive(t, 0);
  }

  void drive(Time t, int value) {
    Time at = t + Time(settings.miso_delay_ns * 1000.0);
    miso_changes.push_back({at, value != 0});
  }

  void decode_header() {
    size_t position = 0;
    current.read = settings.read_bit ? current.bits[position++] == 1 : false;
    current.address = 0;
    for (int i = 0; i < settings.address_bits; i++) current.address = current.address << 1 | current.bits[position++];
  }

  void end(Time t) {
    current.end = t;
    if (sampled_any && double(t - last_sample) < settings.cs_hold_ns * 1000.0 - 1.0)
      report(t, "CS_N rose %.2f ns after the last sampling edge, hold %.2f ns", (t - last_sample) / 1000.0,
             settings.cs_hold_ns);
    int header = (settings.read_bit ? 1 : 0) + settings.address_bits;
    if (settings.frame_bits && int(current.bits.size()) != settings.frame_bits)
      report(t, "frame of %.0f bits, the specification's frames have %.0f", double(current.bits.size()),
             double(settings.frame_bits));
    if (int(current.bits.size()) >= header) {
      if (int(current.bits.size()) < header + settings.data_bits) decode_header();
      current.data = 0;
      for (int i = header; i < int(current.bits.size()) && i < header + settings.data_bits; i++)
        current.data = current.data << 1 | unsigned(current.bits[i]);
      if (!current.read && int(current.bits.size()) == header + settings.data_bits)
        registers[current.address] = current.data;
      if (current.read) current.data = registers.count(current.address) ? registers[current.address] : 0;
    }
    frames.push_back(current);
    drive(t, 0);
  }
};
