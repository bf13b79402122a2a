#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "mce_model.h"

namespace bench {

using Bytes = std::vector<uint8_t>;

constexpr int LINKS = 5;
constexpr long long NS = 1000;
constexpr long long US = 1000000;

uint32_t crc32(const uint8_t* data, size_t length);
void fail(const std::string& text);
bool failed();
void note(const std::string& text);
std::string hex(uint64_t value, int digits = 8);

// one frame queued on a phy's receive wire
struct WireItem {
  Bytes frame;              // destination address to FCS
  long long pause = 0;      // idle time before this item, ps
  bool to_model = false;    // good frame whose message the model takes
  bool counted_bad = false; // the MAC must count it as bad
  int session = -1;         // global session, -1 for none
  std::string order;        // order name for a new order
  Bytes message;            // the 32 message bytes
  // fills in fields known only when the frame starts (a cancel's order ID)
  std::function<void(WireItem&)> prepare;
};

struct PhyState {
  // receive wire
  std::deque<WireItem> queue;
  WireItem current;
  Bytes wire;
  size_t position = 0;
  bool active = false;
  int gap = 0;
  long long pause_until = -1;
  bool high_half = false;
  uint8_t byte = 0;
  bool data_valid = false;
  bool last_byte = false;
  bool link_up = true;
  bool clock_run = true;
  bool in_reset = false;
  long long release_time = 0;
  long long stop_time = -1;
  long long down_time = -1;
  double ppm_center = 0.0;
  double ppm_amplitude = 30.0;
  double drift_period = 40.0 * US;
  double phase_ps = 0.0;
  long long emitted_ps = 0;
  uint64_t frames_sent = 0;
  uint64_t good_sent = 0;
  uint64_t bad_sent = 0;
  uint64_t aborted = 0;

  // transmit decoder
  bool tx_enable = false;
  bool tx_in_frame = false;
  uint8_t tx_low = 0;
  Bytes tx_bytes;
  std::vector<long long> tx_times;
  long long tx_idle_cycles = 1000;
  long long tx_last_rise = -1;
  uint64_t tx_frames = 0;
  uint64_t tx_records = 0;
  bool tx_reset = false;
  bool tx_reset_core = false;
  bool tx_reset_own = false;
  bool tx_frame_reset = false;
  uint64_t tx_cut = 0;
};

extern PhyState phys[LINKS];
extern bool honour_phy_reset;

// addresses the design stamps on its frames
extern uint64_t mac_source[LINKS];
extern uint64_t mac_peer[LINKS];

// hooks from the phy models into the scenario
void frame_in(int port, const WireItem& item, long long now);
void frame_out(int port, const Bytes& frame, const std::vector<long long>& times, long long now);

// sram storage, 36 bits per chip and address
struct SramStore {
  std::unordered_map<uint32_t, uint64_t> chip[2];
  std::unordered_map<uint32_t, uint32_t> era;   // core reset count at the last write
  uint32_t resets = 0;
  bool random_fill = true;
  uint64_t unwritten_reads = 0;
  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t read_chip(int c, uint32_t address);
  mce::SramWord word(uint32_t address);
};

extern SramStore sram;

}
