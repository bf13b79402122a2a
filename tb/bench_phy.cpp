#include <cmath>
#include <cstdio>

#include "bench.h"
#include "svdpi.h"

namespace bench {

PhyState phys[LINKS];
SramStore sram;
bool honour_phy_reset = false;

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

// in-band status in the gap: link up, 1000 Mb/s, full duplex
static uint8_t status_nibble(const PhyState& phy) { return phy.link_up ? 0xD : 0x0; }

static double ppm_at(const PhyState& phy, long long now) {
  double cycle = std::fmod(double(now), phy.drift_period) / phy.drift_period;
  double triangle = cycle < 0.5 ? 4.0 * cycle - 1.0 : 3.0 - 4.0 * cycle;
  return phy.ppm_center + phy.ppm_amplitude * triangle;
}

static long long half_period(PhyState& phy, long long now) {
  phy.phase_ps += 4000.0 * (1.0 + ppm_at(phy, now) * 1e-6);
  long long next = (long long)std::llround(phy.phase_ps);
  long long step = next - phy.emitted_ps;
  phy.emitted_ps = next;
  return step;
}

static void abort_frame(int port, PhyState& phy, const char* why, long long now) {
  if (!phy.active) return;
  phy.active = false;
  phy.aborted++;
  note("port " + std::to_string(port) + ": frame cut by " + why + " at " + std::to_string(now / NS) + " ns");
  frame_in(port, phy.current, -1);
}

static void next_byte(int port, PhyState& phy, long long now) {
  phy.last_byte = false;
  if (phy.active) {
    phy.byte = phy.wire[phy.position++];
    phy.data_valid = true;
    phy.last_byte = phy.position == phy.wire.size();
    return;
  }
  phy.data_valid = false;
  phy.byte = uint8_t(status_nibble(phy) | status_nibble(phy) << 4);
  if (phy.gap > 0) {
    phy.gap--;
    return;
  }
  if (phy.queue.empty() || !phy.link_up) return;
  if (phy.pause_until < 0 && phy.queue.front().pause > 0) {
    phy.pause_until = now + phy.queue.front().pause;
    return;
  }
  if (phy.pause_until >= 0 && now < phy.pause_until) return;
  phy.pause_until = -1;
  phy.current = phy.queue.front();
  phy.queue.pop_front();
  if (phy.current.frame.empty()) return;
  if (phy.current.prepare) phy.current.prepare(phy.current);
  phy.wire.assign(7, 0x55);
  phy.wire.push_back(0xD5);
  phy.wire.insert(phy.wire.end(), phy.current.frame.begin(), phy.current.frame.end());
  phy.position = 0;
  phy.active = true;
  phy.byte = phy.wire[phy.position++];
  phy.data_valid = true;
}

}

using namespace bench;

extern "C" int tb_phy_half(int port, long long now, int in_reset) {
  PhyState& phy = phys[port];
  if (!honour_phy_reset) in_reset = 0;
  bool was_reset = phy.in_reset;
  phy.in_reset = in_reset != 0;
  if (phy.in_reset) {
    abort_frame(port, phy, "phy reset", now);
    phy.high_half = false;
    return int(half_period(phy, now) << 8);
  }
  // a phy out of reset starts its clock after 1 us
  if (was_reset) phy.release_time = now + 1 * US;
  bool run = phy.clock_run && now >= phy.release_time;
  if (!run) {
    abort_frame(port, phy, "clock stop", now);
    phy.high_half = false;
    return int(half_period(phy, now) << 8) | status_nibble(phy);
  }

  int out;
  if (!phy.high_half) {
    next_byte(port, phy, now);
    out = (phy.byte & 0xF) | (phy.data_valid ? 0x10 : 0) | 0x20;
  } else {
    out = (phy.byte >> 4) | (phy.data_valid ? 0x10 : 0);
    if (phy.active && phy.last_byte) {
      phy.active = false;
      phy.gap = 12;
      phy.frames_sent++;
      // the last nibble is sampled 2 ns from now
      frame_in(port, phy.current, now + 2 * NS);
    }
  }
  phy.high_half = !phy.high_half;
  return int(half_period(phy, now) << 8) | out;
}

// preamble, SFD, a legal length and a good FCS
static bool tx_whole(const Bytes& b) {
  if (b.size() < 8 + 64 || b.size() > 8 + 1522) return false;
  for (int i = 0; i < 7; i++)
    if (b[i] != 0x55) return false;
  if (b[7] != 0xD5) return false;
  size_t n = b.size();
  uint32_t fcs = uint32_t(b[n - 4]) | uint32_t(b[n - 3]) << 8 | uint32_t(b[n - 2]) << 16 | uint32_t(b[n - 1]) << 24;
  return fcs == crc32(b.data() + 8, n - 12);
}

static void tx_frame_end(int port, PhyState& phy, long long now) {
  phy.tx_in_frame = false;
  phy.tx_idle_cycles = 0;
  phy.tx_frames++;
  const Bytes& b = phy.tx_bytes;
  std::string where = "link " + std::to_string(port) + " transmit frame " + std::to_string(phy.tx_frames);
  if (b.size() < 8) {
    fail(where + ": " + std::to_string(b.size()) + " bytes, no preamble");
    return;
  }
  for (int i = 0; i < 7; i++)
    if (b[i] != 0x55) {
      fail(where + ": preamble byte " + std::to_string(i) + " is " + hex(b[i], 2));
      return;
    }
  if (b[7] != 0xD5) {
    fail(where + ": SFD is " + hex(b[7], 2));
    return;
  }
  Bytes frame(b.begin() + 8, b.end());
  std::vector<long long> times(phy.tx_times.begin() + 8, phy.tx_times.end());
  if (frame.size() < 64 || frame.size() > 1522) {
    fail(where + ": length " + std::to_string(frame.size()) + " outside 64 to 1522");
    return;
  }
  size_t n = frame.size();
  uint32_t fcs = uint32_t(frame[n - 4]) | uint32_t(frame[n - 3]) << 8 | uint32_t(frame[n - 2]) << 16 |
                 uint32_t(frame[n - 1]) << 24;
  uint32_t crc = crc32(frame.data(), n - 4);
  if (fcs != crc) {
    fail(where + ": FCS " + hex(fcs) + ", expected " + hex(crc));
    return;
  }
  frame_out(port, frame, times, now);
}

extern "C" void tb_phy_tx(int port, int rising, int ctl, int nibble, long long now) {
  PhyState& phy = phys[port];
  // A reset reaches the pins only at the next clock edge, so a frame that it
  // meets is judged by what was sent: it counts when it ended whole.
  if (phy.tx_reset) {
    phy.tx_frame_reset = phy.tx_frame_reset || phy.tx_in_frame;
    phy.tx_idle_cycles = 1000;
    phy.tx_last_rise = -1;
  }
  if (rising) {
    if (phy.tx_last_rise >= 0 && phy.tx_in_frame) {
      long long period = now - phy.tx_last_rise;
      if (period < 7900 || period > 8100)
        fail("link " + std::to_string(port) + " transmit clock period " + std::to_string(period) + " ps in a frame");
    }
    phy.tx_last_rise = now;
    phy.tx_enable = ctl != 0;
    if (phy.tx_enable) {
      if (!phy.tx_in_frame) {
        if (phy.tx_frames > 0 && phy.tx_idle_cycles < 12)
          fail("link " + std::to_string(port) + " inter-frame gap of " + std::to_string(phy.tx_idle_cycles) +
               " cycles");
        phy.tx_in_frame = true;
        phy.tx_frame_reset = false;
        phy.tx_bytes.clear();
        phy.tx_times.clear();
      }
      phy.tx_low = uint8_t(nibble & 0xF);
    } else {
      if (phy.tx_in_frame && phy.tx_frame_reset && !tx_whole(phy.tx_bytes)) {
        phy.tx_in_frame = false;
        phy.tx_cut++;
      } else if (phy.tx_in_frame) {
        tx_frame_end(port, phy, now);
      }
      phy.tx_idle_cycles++;
    }
  } else {
    bool error = (ctl != 0) != phy.tx_enable;
    if (error)
      fail("link " + std::to_string(port) + " TX_ER asserted at " + std::to_string(now / NS) + " ns");
    if (phy.tx_enable && phy.tx_in_frame) {
      phy.tx_bytes.push_back(uint8_t(phy.tx_low | (nibble & 0xF) << 4));
      phy.tx_times.push_back(now);
      if (phy.tx_bytes.size() > 1600) {
        fail("link " + std::to_string(port) + " transmit frame longer than 1600 bytes");
        phy.tx_in_frame = false;
      }
    }
  }
}

// sram storage

uint64_t SramStore::read_chip(int c, uint32_t address) {
  auto it = chip[c].find(address);
  if (it != chip[c].end()) return it->second;
  if (!random_fill) return 0;
  // power-up contents, a fixed pattern per address
  uint64_t x = (uint64_t(address) << 1 | uint64_t(c)) * 0x9E3779B97F4A7C15ull;
  x ^= x >> 29;
  x *= 0xBF58476D1CE4E5B9ull;
  x ^= x >> 32;
  return x & 0xFFFFFFFFFull;
}

mce::SramWord SramStore::word(uint32_t address) {
  uint64_t low = read_chip(0, address);
  uint64_t high = read_chip(1, address);
  mce::SramWord w;
  w.data = low | (high & 0xFFFFFFFull) << 36;
  w.check = uint8_t(high >> 28);
  return w;
}

extern "C" long long tb_sram_read(int chip, int address, long long) {
  sram.reads++;
  if (!sram.chip[chip].count(uint32_t(address))) sram.unwritten_reads++;
  return (long long)sram.read_chip(chip, uint32_t(address));
}

extern "C" void tb_sram_write(int chip, int address, long long data, int byte_enable, long long) {
  sram.writes++;
  uint64_t old = sram.read_chip(chip, uint32_t(address));
  uint64_t value = 0;
  for (int b = 0; b < 4; b++) {
    uint64_t mask = 0x1FFull << (9 * b);
    value |= ((byte_enable >> b) & 1 ? uint64_t(data) : old) & mask;
  }
  sram.chip[chip][uint32_t(address)] = value;
  sram.era[uint32_t(address)] = sram.resets;
}

extern "C" void tb_sram_error(int chip, int code, long long now) {
  std::string where = "sram " + std::to_string(chip) + " at " + std::to_string(now / NS) + " ns";
  if (code == 1) fail(where + ": accessed in sleep mode");
  else if (code == 2) fail(where + ": address or control changed less than tS before the clock edge");
  else if (code == 3) fail(where + ": address or control changed less than tH after an access edge");
  else fail(where + ": model error " + std::to_string(code));
}
