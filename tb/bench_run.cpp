#include <algorithm>
#include <cstdio>
#include <cstring>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

#include "bench.h"
#include "svdpi.h"
#include "walk_records.h"
#include "verilated.h"
#include "Vtb_top__Dpi.h"

namespace bench {

uint64_t mac_source[LINKS];
uint64_t mac_peer[LINKS];

namespace {

// runner codes understood by tb_top
enum Code { END = 0, WAIT = 1, REG_WRITE = 2, REG_READ = 3, BOARD_RESET = 4, FREELIST_JUMP = 6 };

struct Action {
  int code = WAIT;
  long long arg0 = 0, arg1 = 0;
  std::function<void(long long)> after;
};

struct OrderInfo {
  std::string name;
  int port = 0;
  int session = 0;
  uint32_t client_ref = 0;
  int instrument = 0;
  uint32_t quantity = 0;
  uint32_t seq = 0;
  bool is_cancel = false;
  long long frame_end = -1;
  long long first_out = -1;
  long long bound = 0;
  std::string bound_check;
  bool sent = false;
  bool acked = false;
  uint32_t order_id = 0;
  long long latency = -1;
  long long ack_time = -1;
  int reject = -1;
  uint32_t reject_detail = 0;
  uint32_t filled = 0;
  uint32_t aggressor_filled = 0;
  uint32_t cancelled = 0;
  int cancel_reason = -1;
};

struct SessionInfo {
  uint32_t next_inbound = 1;
  uint32_t next_outbound = 1;
  bool unchecked = false;
  uint32_t heartbeats = 0;
  uint32_t logouts = 0;
  int logout_reason = -1;
  uint32_t login_accepted = 0;
  bool unconsumed_reject = false;
};

struct Step {
  int line = 0;
  std::string text;
  std::function<bool(long long)> run;   // true when done
};

struct Expectation {
  int line;
  std::string text;
  std::function<std::string()> check;   // empty string when met
  std::string name;
};

struct FirstAccess {
  int releases = 0;
  int offered = 0;
};

char variant = 'A';
std::string case_name;
std::string case_path;
std::vector<Step> steps;
size_t step_index = 0;
std::deque<Action> actions;
std::function<void(long long)> pending_after;
long long deadline = 0;
long long poll_start = -1;
bool done = false;
std::string first_failure;
int failure_line = 0;
int current_line = 0;

std::unique_ptr<mce::BookModel> model;
std::unique_ptr<mce::Checker> checker;

std::map<std::string, OrderInfo> orders;
std::map<uint32_t, std::string> by_ref;
std::map<uint32_t, std::string> by_id;
SessionInfo sessions[64];
std::vector<Expectation> expectations;
uint32_t next_ref = 0x10000001;
long long latency_bound = 0;
std::string latency_check;
long long latency_max = 0;
std::string latency_max_order;
long long resting_max = 0;
std::string resting_max_order;
uint64_t acks_measured = 0;

// walks, as the hooks and the records show them
long long kill_write_end[64];
long long killing_start[64];
long long walk_end[64];
long long logout_time[64];
long long logout_sent[64];
int kills_started[64];
int walks_done[64];
int walk_pairs[64];
// walk cancel blocks (0x8B) by their number of order IDs, sent first and sent again by a replay
int walk_blocks[64][7];
int walk_blocks_replayed[64][7];
// frames of a link that ended at 63 record places with a walk cancel block opening the next one at once
int blocks_deferred[5];
int frame_places_before[5];
long long frame_end_before[5];
uint32_t journal_traded[64];
uint32_t summaries_seen[64];
// the last login of each session, the summaries seen before it, and the completion record after it
long long login_in[64];
uint32_t summaries_before_login[64];
long long completion_at[64];
uint32_t completion_summaries[64];
std::vector<std::string> measures;

// cancel messages by the order ID they name, for the time of their first record
std::map<uint32_t, std::string> cancel_by_target;

// double-bit errors written into the sram model
struct Injected {
  std::string order;
  uint32_t node = 0;
  int word = 0;
  uint64_t low = 0, high = 0;   // the chips' contents before the error
  long long time = 0;
};
std::vector<Injected> injected;

uint32_t freelist_skipped = 0;
int jump_skipped = 0;
long long heartbeat_written = 0;
std::string delays_path;

uint32_t last_read = 0;
bool resets_seen = false;
bool kills_seen = false;
bool allow_overflow = false;
bool allow_ecc = false;
long long port_down_time[4] = {-1, -1, -1, -1};
long long port_up_time[4] = {-1, -1, -1, -1};
long long kill_time[64];
long long down_event_time[4] = {-1, -1, -1, -1};
long long up_event_time[4] = {-1, -1, -1, -1};
long long core_release_time = -1;
uint64_t killing_state = 0;
FirstAccess first_access[12];
uint64_t tx_records_total = 0;
uint64_t md_records = 0;
// link 4 numbers skipped after transmit resets, and the checker's next number
bool md_after_tx_reset = false;
uint32_t md_skipped = 0;
uint32_t md_next = 1;
// level updates that the market data packer took from the lanes, oldest first,
// until link 4 sends them in a whole frame, and the last ones sent
struct LevelUpdate {
  int instrument = 0, side = 0, price = 0;
  uint32_t total = 0;
  long long taken = 0;
  bool operator==(const LevelUpdate& o) const {
    return instrument == o.instrument && side == o.side && price == o.price && total == o.total;
  }
};
std::deque<LevelUpdate> md_pending;
std::deque<LevelUpdate> md_delivered;
long long md_tx_release = -1;
uint64_t md_resent = 0;
bool port_declared_down[4] = {false, false, false, false};
// transmitted frames at the last core reset or counter clear
uint64_t tx_frames_base[LINKS] = {0, 0, 0, 0, 0};
long long last_tx_activity = 0;
long long heartbeat_interval = 1000 * US;
long long last_inbound[64];
long long last_record[64];
bool loopback = false;
bool verbose = false;
std::deque<Bytes> looped[LINKS];
uint64_t looped_frames = 0;

const char* domain_names[12] = {"core", "sram", "tx 0", "tx 1", "tx 2", "tx 3", "tx 4",
                                "rx 0", "rx 1", "rx 2", "rx 3", "rx 4"};

// small helpers

std::string level_text(const LevelUpdate& u) {
  return "instrument " + std::to_string(u.instrument) + (u.side ? " ask" : " bid") + " price " +
         std::to_string(u.price) + " total " + std::to_string(u.total);
}

long long parse_time(const std::string& text) {
  size_t i = 0;
  while (i < text.size() && (isdigit(uint8_t(text[i])) || text[i] == '.')) i++;
  double value = std::stod(text.substr(0, i));
  std::string unit = text.substr(i);
  if (unit == "ps") return (long long)value;
  if (unit == "ns") return (long long)(value * NS);
  if (unit == "us") return (long long)(value * US);
  if (unit == "ms") return (long long)(value * 1000 * US);
  throw std::runtime_error("time needs a unit (ns, us, ms): " + text);
}

uint64_t parse_number(const std::string& text) {
  size_t used = 0;
  uint64_t value = std::stoull(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("not a number: " + text);
  return value;
}

void put32(Bytes& b, size_t at, uint32_t v) {
  b[at] = uint8_t(v >> 24);
  b[at + 1] = uint8_t(v >> 16);
  b[at + 2] = uint8_t(v >> 8);
  b[at + 3] = uint8_t(v);
}

void put16(Bytes& b, size_t at, uint32_t v) {
  b[at] = uint8_t(v >> 8);
  b[at + 1] = uint8_t(v);
}

uint32_t get32(const uint8_t* b) { return uint32_t(b[0]) << 24 | uint32_t(b[1]) << 16 | uint32_t(b[2]) << 8 | b[3]; }
uint32_t get16(const uint8_t* b) { return uint32_t(b[0]) << 8 | b[1]; }

std::string at_time(long long now) {
  char text[40];
  snprintf(text, sizeof text, "%.3f us", double(now) / US);
  return text;
}

long long sim_now = 0;

struct Options {
  std::map<std::string, std::string> values;
  std::vector<std::string> words;
  bool has(const std::string& key) const { return values.count(key) != 0; }
  std::string get(const std::string& key, const std::string& fallback = "") const {
    auto it = values.find(key);
    return it == values.end() ? fallback : it->second;
  }
};

Options split_options(const std::vector<std::string>& tokens, size_t from) {
  Options o;
  for (size_t i = from; i < tokens.size(); i++) {
    size_t eq = tokens[i].find('=');
    if (eq == std::string::npos) o.words.push_back(tokens[i]);
    else o.values[tokens[i].substr(0, eq)] = tokens[i].substr(eq + 1);
  }
  return o;
}

// frames

struct FrameOptions {
  bool bad_fcs = false;
  int length = 64;
  uint16_t ethertype = 0x88B5;
  bool has_seq = false;
  uint32_t seq = 0;
};

FrameOptions frame_options(const Options& o) {
  FrameOptions f;
  if (o.has("fcs")) {
    if (o.get("fcs") != "bad") throw std::runtime_error("fcs takes only bad");
    f.bad_fcs = true;
  }
  if (o.has("length")) f.length = int(parse_number(o.get("length")));
  if (o.has("ethertype")) f.ethertype = uint16_t(parse_number(o.get("ethertype")));
  if (o.has("seq")) {
    f.has_seq = true;
    f.seq = uint32_t(parse_number(o.get("seq")));
  }
  if (f.length < 19 || f.length > 2000) throw std::runtime_error("length outside 19 to 2000");
  return f;
}

bool frame_good(const FrameOptions& f) {
  return !f.bad_fcs && f.length >= 64 && f.length <= 1522 && f.ethertype == 0x88B5;
}

Bytes new_message(int type, int session, uint32_t seq) {
  Bytes m(32, 0);
  m[0] = uint8_t(type);
  m[1] = uint8_t(session & 15);
  put32(m, 2, seq);
  return m;
}

Bytes build_frame(int port, const Bytes& message, const FrameOptions& f) {
  Bytes frame(6, 0);
  for (int i = 0; i < 6; i++) frame[i] = uint8_t(mac_source[port] >> (40 - 8 * i));
  for (int i = 0; i < 6; i++) frame.push_back(uint8_t((0x020000000100ull | uint64_t(port)) >> (40 - 8 * i)));
  frame.push_back(uint8_t(f.ethertype >> 8));
  frame.push_back(uint8_t(f.ethertype));
  size_t payload = size_t(f.length) - 18;
  Bytes body = message;
  body.resize(std::max(payload, body.size()), 0);
  body.resize(payload);
  frame.insert(frame.end(), body.begin(), body.end());
  uint32_t crc = crc32(frame.data(), frame.size());
  if (f.bad_fcs) crc ^= 0x00010000;
  for (int i = 0; i < 4; i++) frame.push_back(uint8_t(crc >> (8 * i)));
  return frame;
}

WireItem& queue_message(int port, int session, Bytes message, const FrameOptions& f, const std::string& order) {
  WireItem item;
  item.frame = build_frame(port, message, f);
  item.message = message;
  item.session = port * 16 + session;
  item.order = order;
  bool good = frame_good(f);
  item.counted_bad = !good;
  item.to_model = good && !sessions[item.session].unchecked;
  phys[port].queue.push_back(item);
  return phys[port].queue.back();
}

uint32_t take_sequence(int global, const FrameOptions& f) {
  SessionInfo& s = sessions[global];
  uint32_t seq = f.has_seq ? f.seq : s.next_inbound;
  // a frame the MAC drops does not use up its number, as a gateway would resend it
  if (frame_good(f)) s.next_inbound = seq + 1;
  return seq;
}

// actions

void push(int code, long long a0 = 0, long long a1 = 0, std::function<void(long long)> after = nullptr) {
  Action a;
  a.code = code;
  a.arg0 = a0;
  a.arg1 = a1;
  a.after = after;
  actions.push_back(a);
}

void reg_write(uint32_t address, uint32_t data) {
  push(REG_WRITE, address, data, [address, data](long long now) {
    // the runner resumes 100 ns after CS_N rises at the end of the frame
    if (address == 0x0004) kill_write_end[data & 63] = now - 100 * NS;
    if (address == 0x0003 || address == 0x0004) return;
    if (address >= 0x0040 && address < 0x0068 && (address - 0x0040) % 8 == 7)
      tx_frames_base[(address - 0x0040) / 8] = phys[(address - 0x0040) / 8].tx_frames;
    if (address == 0x0008) {
      heartbeat_interval = (long long)(data & 0xFFFF) * US;
      heartbeat_written = now;
    }
    if (address >= 0x0040 && address < 0x0068) {
      int link = int(address - 0x0040) / 8;
      switch ((address - 0x0040) % 8) {
        case 0: mac_source[link] = (mac_source[link] & 0xFFFFFFFFull) | uint64_t(data & 0xFFFF) << 32; break;
        case 1: mac_source[link] = (mac_source[link] & 0xFFFF00000000ull) | data; break;
        case 2: mac_peer[link] = (mac_peer[link] & 0xFFFFFFFFull) | uint64_t(data & 0xFFFF) << 32; break;
        case 3: mac_peer[link] = (mac_peer[link] & 0xFFFF00000000ull) | data; break;
        default: break;
      }
    }
    model->reg_write(address, data);
  });
}

void reg_read(uint32_t address, std::function<void(uint32_t)> use) {
  push(REG_READ, address, 0, [use](long long) { use(last_read); });
}

bool phys_idle() {
  for (auto& p : phys)
    if (p.active || !p.queue.empty()) return false;
  return true;
}

bool tx_idle() {
  for (auto& p : phys)
    if (p.tx_in_frame) return false;
  return true;
}

// model bookkeeping for records

// the order IDs of a walk cancel block, counted from the first field up to the first zero one
int block_ids(const uint8_t* r) {
  int n = 0;
  while (n < 6 && get32(r + 8 + 4 * n) != 0) n++;
  return n;
}

void own_record_checks(int port, const uint8_t* r, long long last_bit) {
  int type = r[0];
  int session = r[1] & 63;
  SessionInfo& s = sessions[session];
  uint32_t seq = get32(r + 4);
  long long previous = last_record[session];
  last_record[session] = last_bit;
  if (type == 0x87) {
    s.heartbeats++;
    // the record follows an idle interval, give or take the timer tick and the wire
    // after an interval write the next heartbeat can come at once
    long long idle = last_bit - previous;
    long long since = last_bit - std::max(previous, heartbeat_written);
    if (previous > 0 && (idle < heartbeat_interval - 2 * US || since > heartbeat_interval + 5 * US))
      fail("heartbeat to session " + std::to_string(session) + " after " + std::to_string(idle / NS) +
           " ns without a record, interval " + std::to_string(heartbeat_interval / NS) + " ns");
    if (!s.unchecked && seq != s.next_outbound)
      fail("heartbeat of session " + std::to_string(session) + " carries " + std::to_string(seq) + ", next is " +
           std::to_string(s.next_outbound));
    return;
  }
  // login accepted, and a reject 15 ahead of a replay, carry the next number without consuming it
  bool unconsumed = type == 0x88 || (type == 0x82 && r[2] == 15 && get32(r + 8) == 0 && seq <= s.next_outbound);
  if (!s.unchecked && unconsumed) {
    if (seq > s.next_outbound)
      fail("session " + std::to_string(session) + " record " + hex(type, 2) + " has sequence " +
           std::to_string(seq) + ", next is " + std::to_string(s.next_outbound));
    s.unconsumed_reject = type == 0x82 && seq == s.next_outbound;
  } else if (!s.unchecked) {
    // a reject 15 taken as a replay's marker may have been the refusal of a request, which consumes
    if (s.unconsumed_reject && seq == s.next_outbound + 1) s.next_outbound++;
    s.unconsumed_reject = false;
    if (seq > s.next_outbound)
      fail("session " + std::to_string(session) + " record " + hex(type, 2) + " has sequence " +
           std::to_string(seq) + ", expected " + std::to_string(s.next_outbound));
    // a lower number is a replay, which the checker follows
    if (seq < s.next_outbound) {
      if (type == 0x8B) walk_blocks_replayed[session][block_ids(r)]++;
      return;
    }
    s.next_outbound = seq + 1;
  }
  uint32_t w8 = get32(r + 8), w12 = get32(r + 12);
  switch (type) {
    case 0x81: {
      auto it = by_ref.find(w12);
      if (it == by_ref.end()) break;
      OrderInfo& o = orders[it->second];
      if (o.acked) {
        fail("order " + o.name + " acknowledged twice");
        break;
      }
      o.acked = true;
      o.ack_time = last_bit;
      if (o.first_out < 0) o.first_out = last_bit;
      o.order_id = w8;
      by_id[w8] = o.name;
      if (o.frame_end >= 0) {
        o.latency = last_bit - o.frame_end;
        acks_measured++;
        if (verbose) note("ack of " + o.name + " after " + std::to_string(o.latency / NS) + " ns");
        if (o.latency > latency_max) {
          latency_max = o.latency;
          latency_max_order = o.name;
        }
      }
      break;
    }
    case 0x82: {
      auto it = by_ref.find(w8);
      if (it == by_ref.end() || w8 == 0) break;
      OrderInfo& o = orders[it->second];
      o.reject = r[2];
      o.reject_detail = w12;
      if (o.first_out < 0) o.first_out = last_bit;
      break;
    }
    case 0x83: {
      auto it = by_id.find(w8);
      if (it == by_id.end()) break;
      OrderInfo& o = orders[it->second];
      o.filled += get16(r + 12);
      if (r[2] & 1) o.aggressor_filled += get16(r + 12);
      break;
    }
    case 0x84: {
      auto it = by_id.find(w8);
      if (it == by_id.end()) break;
      OrderInfo& o = orders[it->second];
      o.cancelled += get16(r + 12);
      o.cancel_reason = r[2];
      if (r[2] == 1) {
        auto by_cancel = cancel_by_target.find(w8);
        if (by_cancel != cancel_by_target.end()) {
          OrderInfo& c = orders[by_cancel->second];
          if (c.first_out < 0) c.first_out = last_bit;
        }
      }
      break;
    }
    case 0x85: summaries_seen[session]++; break;
    case 0x86:
      if (login_in[session] >= 0 && completion_at[session] < 0) {
        completion_at[session] = last_bit;
        completion_summaries[session] = summaries_seen[session] - summaries_before_login[session];
      }
      break;
    case 0x8A:
    case 0x8B: {
      walk_pairs[session]++;
      if (type == 0x8B) walk_blocks[session][block_ids(r)]++;
      // a block carries three to six order IDs from the first field, the rest zero
      std::vector<uint32_t> ids = {w8, w12};
      if (type == 0x8B) {
        int k = 0;
        for (; k < 4 && get32(r + 16 + 4 * k) != 0; k++) ids.push_back(get32(r + 16 + 4 * k));
        bool tail_zero = true;
        for (; k < 4; k++) tail_zero = tail_zero && get32(r + 16 + 4 * k) == 0;
        if (ids.size() < 3 || !tail_zero || w8 == 0 || w12 == 0)
          fail("walk cancel block of session " + std::to_string(session) + " with order IDs " + hex(w8) + " " +
               hex(w12) + " " + hex(get32(r + 16)) + " " + hex(get32(r + 20)) + " " + hex(get32(r + 24)) + " " +
               hex(get32(r + 28)));
      }
      for (uint32_t id : ids) {
        auto it = by_id.find(id);
        if (it == by_id.end()) {
          fail("walk cancel record of session " + std::to_string(session) + " names " + hex(id) +
               ", which no acknowledgement carried");
          break;
        }
        OrderInfo& o = orders[it->second];
        o.cancelled += o.quantity - std::min(o.quantity, o.filled);
        o.cancel_reason = r[2];
      }
      break;
    }
    case 0x88: s.login_accepted++; break;
    case 0x89:
      s.logouts++;
      s.logout_reason = r[2];
      logout_time[session] = last_bit;
      break;
    default: break;
  }
}

// An injected node counts as quarantined once its session's walk has ended
// after the error without a cancel for it.
bool quarantine_accepted(const Injected& e) {
  auto it = orders.find(e.order);
  if (it == orders.end() || !it->second.acked) return false;
  int session = it->second.session;
  return walk_end[session] > e.time && it->second.cancelled == 0;
}

// the quantity that a walk cancel record cancels, the order's less its fills
WalkRecords walk_records([](uint32_t id, uint32_t& quantity) {
  auto it = by_id.find(id);
  if (it == by_id.end()) return false;
  const OrderInfo& o = orders[it->second];
  quantity = o.quantity - std::min(o.quantity, o.filled);
  return true;
});

bool checker_record(int port, const uint8_t* r) {
  for (auto& one : walk_records.translate(r))
    if (!checker->record(port, one.data())) return false;
  return true;
}

}

// failure reporting

void fail(const std::string& text) {
  if (!first_failure.empty()) return;
  first_failure = text;
  failure_line = current_line;
  printf("[%s] FAIL %s\n", at_time(sim_now).c_str(), text.c_str());
  fflush(stdout);
}

bool failed() { return !first_failure.empty(); }

void note(const std::string& text) {
  printf("[%s] %s\n", at_time(sim_now).c_str(), text.c_str());
}

std::string hex(uint64_t value, int digits) {
  char text[32];
  snprintf(text, sizeof text, "0x%0*llx", digits, (unsigned long long)value);
  return text;
}

// phy hooks

void frame_in(int port, const WireItem& item, long long now) {
  if (now < 0) return;
  sim_now = now;
  if (item.counted_bad) phys[port].bad_sent++;
  else phys[port].good_sent++;
  if (!item.counted_bad && item.session >= 0) last_inbound[item.session] = now;
  // a port declared down takes no message, so the model does not see it
  bool taken = item.to_model && !(port < 4 && port_declared_down[port]);
  if (item.to_model && !taken) note("port " + std::to_string(port) + " declared down, message not given to the model");
  if (!item.order.empty()) {
    OrderInfo& o = orders[item.order];
    o.frame_end = now;
    o.sent = taken;
  }
  if (loopback) {
    looped[port].push_back(item.frame);
    return;
  }
  if (verbose && !item.message.empty()) {
    std::string text = "in  port " + std::to_string(port) + (item.counted_bad ? " dropped" : "") + ":";
    for (int i = 0; i < 20; i++) text += " " + hex(item.message[size_t(i)], 2).substr(2);
    if (!item.order.empty()) text += " (" + item.order + ")";
    note(text);
  }
  if (taken && item.session >= 0) {
    int type = item.message[0];
    if (type == 0x02) logout_sent[item.session] = now;
    if (type == 0x01) {
      login_in[item.session] = now;
      summaries_before_login[item.session] = summaries_seen[item.session];
      completion_at[item.session] = -1;
    }
    // login and replay name outbound numbers, which the checker counts its own way
    Bytes m = item.message;
    walk_records.translate_message(item.session, m.data());
    model->message(port, m.data());
  } else if (taken) {
    model->message(port, item.message.data());
  }
}

void frame_out(int port, const Bytes& frame, const std::vector<long long>& times, long long now) {
  sim_now = now;
  last_tx_activity = now;
  std::string where = "link " + std::to_string(port) + " frame at " + at_time(now);
  if (loopback) {
    if (looped[port].empty()) fail(where + ": nothing was sent to loop back");
    else if (looped[port].front() != frame) fail(where + ": differs from the frame sent");
    else looped_frames++;
    if (!looped[port].empty()) looped[port].pop_front();
    return;
  }
  uint64_t destination = 0, source = 0;
  for (int i = 0; i < 6; i++) destination = destination << 8 | frame[i];
  for (int i = 6; i < 12; i++) source = source << 8 | frame[i];
  if (destination != mac_peer[port]) fail(where + ": destination " + hex(destination, 12));
  if (source != mac_source[port]) fail(where + ": source " + hex(source, 12));
  uint32_t ethertype = get16(&frame[12]);
  if (ethertype != 0x88B5) fail(where + ": EtherType " + hex(ethertype, 4));
  // records start at every record boundary until a zero type byte; a walk cancel
  // block is 32 bytes and takes two of the frame's 64 record places
  size_t payload = frame.size() - 18;
  std::vector<size_t> starts;
  size_t used = 0;
  while (used + 16 <= payload && frame[14 + used] != 0) {
    size_t size = mce::Record::size(frame[14 + used]);
    if (used + size > payload) {
      fail(where + ": walk cancel block at payload byte " + std::to_string(used) + " cut by the frame's end");
      break;
    }
    starts.push_back(used);
    used += size;
  }
  if (starts.empty()) fail(where + ": no record");
  // a frame that ended at 63 places because a block came next: the block opens the next frame after the
  // minimum gap (12 bytes of gap and 8 of preamble, 8 ns each, give or take a byte)
  if (port < 4 && !frame.empty() && !times.empty()) {
    if (frame_places_before[port] == 63 && frame[14] == 0x8B && frame_end_before[port] > 0 &&
        times.front() - frame_end_before[port] <= 22 * 8 * NS)
      blocks_deferred[port]++;
    frame_places_before[port] = int(used / 16);
    frame_end_before[port] = times.back();
  }
  if (used > 64 * 16) fail(where + ": " + std::to_string(used / 16) + " record places");
  size_t expected_payload = std::max<size_t>(46, used);
  if (payload != expected_payload)
    fail(where + ": payload of " + std::to_string(payload) + " bytes for " + std::to_string(used / 16) +
         " record places");
  for (size_t i = 14 + used; i < frame.size() - 4; i++)
    if (frame[i] != 0) {
      fail(where + ": padding byte " + std::to_string(i - 14) + " not zero");
      break;
    }
  for (size_t k = 0; k < starts.size() && !failed(); k++) {
    const uint8_t* r = &frame[14 + starts[k]];
    size_t size = mce::Record::size(r[0]);
    long long last_bit = times[14 + starts[k] + size - 1];
    tx_records_total++;
    if (verbose) {
      std::string text = "out link " + std::to_string(port) + " at " + at_time(last_bit) + ":";
      for (size_t i = 0; i < size; i++) text += " " + hex(r[i], 2).substr(2);
      note(text);
    }
    if (r[3] != 0) fail(where + ": record byte 3 not zero");
    if (port == 4) {
      md_records++;
      if (r[0] != 0xC1 || r[1] != 0) fail(where + ": market data record type " + hex(r[0], 2));
      // The updates that a transmit reset cuts are never sent under their
      // numbers, so the first update after it may skip those of one frame and
      // of the record held behind it. The checker gets the numbers closed up.
      uint8_t update[16];
      memcpy(update, r, 16);
      uint32_t seq = get32(r + 4);
      if (md_after_tx_reset && seq > md_next + md_skipped && seq - md_next - md_skipped <= 65) {
        note("link 4 skips " + std::to_string(seq - md_next - md_skipped) + " sequence numbers after a transmit reset");
        md_skipped = seq - md_next;
      }
      md_after_tx_reset = false;
      seq -= md_skipped;
      for (int i = 0; i < 4; i++) update[4 + i] = uint8_t(seq >> (24 - 8 * i));
      md_next = seq + 1;
      if (!checker->market_data(update)) fail("market data: " + checker->first_error());

      // every update taken from a lane reaches the link once, in the order taken
      LevelUpdate sent;
      sent.instrument = int(get16(r + 8));
      sent.side = r[2];
      sent.price = int(get16(r + 10));
      sent.total = get32(r + 12);
      if (!md_pending.empty() && md_pending.front() == sent) {
        if (md_tx_release >= 0 && md_pending.front().taken < md_tx_release) md_resent++;
        md_pending.pop_front();
        md_delivered.push_back(sent);
        if (md_delivered.size() > 256) md_delivered.pop_front();
        continue;
      }
      auto later = std::find(md_pending.begin(), md_pending.end(), sent);
      std::string text = "link 4 record " + std::to_string(get32(r + 4)) + " (" + level_text(sent) + ")";
      if (later != md_pending.end())
        fail(text + " sent ahead of " + std::to_string(later - md_pending.begin()) +
             " older updates, the oldest " + level_text(md_pending.front()));
      else if (std::find(md_delivered.begin(), md_delivered.end(), sent) != md_delivered.end())
        fail(text + " sent twice");
      else
        fail(text + " was not taken from a lane" +
             (md_pending.empty() ? std::string() : ", the oldest update waiting is " + level_text(md_pending.front())));
      continue;
    }
    if ((r[1] & 0xC0) != 0 || (r[1] >> 4) != port)
      fail(where + ": record for session " + hex(r[1], 2) + " on this port");
    int session = r[1] & 63;
    own_record_checks(port, r, last_bit);
    if (!sessions[session].unchecked && !failed() && !checker_record(port, r))
      fail("records: " + checker->first_error());
  }
}

}

using namespace bench;

namespace {

// case parsing

// the name of the check that the line being parsed sets, from check=NAME or its line number
std::string line_check;
std::set<std::string> check_names;

// the figure of a failed expectation, where it has one
std::string expect_figure;

// failed checks in the order found, each named as a known miss names it
struct CheckFailure {
  std::string name, figure, text;
};
std::vector<CheckFailure> check_failures;
bool first_failure_named = false;

void fail_check(const std::string& name, const std::string& figure, const std::string& text) {
  if (failed()) printf("[%s] FAIL %s\n", at_time(sim_now).c_str(), text.c_str());
  else first_failure_named = true;
  fail(text);
  check_failures.push_back({name, figure, text});
}

void expect_line(int line, const std::string& text, std::function<std::string()> check) {
  expectations.push_back({line, text, check, line_check});
}

OrderInfo& order_named(const std::string& name) {
  auto it = orders.find(name);
  if (it == orders.end()) throw std::runtime_error("unknown order " + name);
  return it->second;
}

int side_code(const std::string& text) {
  if (text == "buy" || text == "bid") return 0;
  if (text == "sell" || text == "ask") return 1;
  return int(parse_number(text));
}

void add_step(int line, const std::string& text, std::function<bool(long long)> run) {
  steps.push_back({line, text, run});
}

void declare_order(const std::string& name, int port, int session, int instrument, uint32_t ref) {
  if (orders.count(name)) throw std::runtime_error("order name used twice: " + name);
  OrderInfo o;
  o.name = name;
  o.port = port;
  o.session = port * 16 + session;
  o.instrument = instrument;
  o.client_ref = ref;
  orders[name] = o;
  by_ref[ref] = name;
}

void port_session(const std::vector<std::string>& t, size_t at, int& port, int& session) {
  if (t.size() < at + 2) throw std::runtime_error("needs a port and a session");
  port = int(parse_number(t[at]));
  session = int(parse_number(t[at + 1]));
  if (port < 0 || port > 3 || session < 0 || session > 15) throw std::runtime_error("port 0-3, session 0-15");
}

void parse_line(int line, const std::string& raw) {
  std::string text = raw.substr(0, raw.find('#'));
  std::istringstream in(text);
  std::vector<std::string> t;
  for (std::string w; in >> w;) t.push_back(w);
  if (t.empty()) return;
  const std::string& op = t[0];
  std::string shown = text;
  while (!shown.empty() && isspace(uint8_t(shown.back()))) shown.pop_back();

  line_check = "line" + std::to_string(line);
  if (op == "expect") {
    for (size_t i = 1; i < t.size(); i++) {
      if (t[i].rfind("variant=", 0) != 0) continue;
      std::string listed = t[i].substr(8);
      if (listed.empty() || listed.find_first_not_of("AB") != std::string::npos)
        throw std::runtime_error("variant= takes A, B or AB: " + t[i]);
      if (listed.find(variant) == std::string::npos) return;
      t.erase(t.begin() + long(i));
      break;
    }
  }
  if (op == "latency" || op == "expect") {
    for (size_t i = 1; i < t.size(); i++) {
      if (t[i].rfind("check=", 0) != 0) continue;
      line_check = t[i].substr(6);
      if (line_check.empty() || !check_names.insert(line_check).second)
        throw std::runtime_error("check name empty or used twice: " + t[i]);
      t.erase(t.begin() + long(i));
      break;
    }
  }

  if (op == "variant") {
    bool listed = false;
    for (size_t i = 1; i < t.size(); i++) listed |= t[i].size() == 1 && t[i][0] == variant;
    if (!listed) throw std::runtime_error(std::string("case is not for variant ") + variant);
    return;
  }
  if (op == "timeout") {
    deadline = parse_time(t.at(1));
    return;
  }
  if (op == "latency") {
    long long bound = t.at(1) == "off" ? 0 : parse_time(t.at(1));
    std::string check = line_check;
    add_step(line, shown, [bound, check](long long) {
      latency_bound = bound;
      latency_check = check;
      return true;
    });
    return;
  }
  if (op == "sram") {
    if (t.at(1) != "zero" && t.at(1) != "random") throw std::runtime_error("sram zero|random");
    sram.random_fill = t.at(1) == "random";
    return;
  }
  if (op == "allow") {
    for (size_t i = 1; i < t.size(); i++) {
      if (t[i] == "overflow") allow_overflow = true;
      else if (t[i] == "ecc") allow_ecc = true;
      else throw std::runtime_error("allow overflow|ecc");
    }
    return;
  }
  if (op == "unchecked") {
    int port, session;
    port_session(t, 1, port, session);
    sessions[port * 16 + session].unchecked = true;
    return;
  }
  if (op == "ppm") {
    int port = int(parse_number(t.at(1)));
    double center = std::stod(t.at(2));
    double amplitude = t.size() > 3 ? std::stod(t[3]) : 0.0;
    if (std::abs(center) + std::abs(amplitude) > 100.0) throw std::runtime_error("ppm beyond +/-100");
    add_step(line, shown, [port, center, amplitude](long long) {
      phys[port].ppm_center = center;
      phys[port].ppm_amplitude = amplitude;
      return true;
    });
    return;
  }
  if (op == "reg") {
    std::string kind = t.at(1);
    uint32_t address = uint32_t(parse_number(t.at(2)));
    if (kind == "write") {
      uint32_t data = uint32_t(parse_number(t.at(3)));
      add_step(line, shown, [address, data](long long) { reg_write(address, data); return true; });
      return;
    }
    if (kind != "read") throw std::runtime_error("reg write|read");
    Options o = split_options(t, 3);
    // node=NAME expects the node number of the order's ID
    std::string node_of = o.get("node");
    bool check = o.has("expect") || !node_of.empty();
    uint32_t fixed = o.has("expect") ? uint32_t(parse_number(o.get("expect"))) : 0;
    uint32_t mask = o.has("mask") ? uint32_t(parse_number(o.get("mask"))) : 0xFFFFFFFFu;
    add_step(line, shown, [address, check, fixed, mask, node_of](long long) {
      uint32_t want = fixed;
      if (!node_of.empty()) {
        const OrderInfo& target = order_named(node_of);
        if (!target.acked) {
          fail("order " + node_of + " has no acknowledged order ID to compare with");
          return true;
        }
        want = target.order_id >> 12;
      }
      reg_read(address, [address, check, want, mask](uint32_t value) {
        note("register " + hex(address, 4) + " reads " + hex(value));
        if (check && (value & mask) != (want & mask))
          fail("register " + hex(address, 4) + " reads " + hex(value) + ", expected " + hex(want) + " under mask " +
               hex(mask));
      });
      return true;
    });
    return;
  }
  if (op == "kill") {
    uint32_t session = uint32_t(parse_number(t.at(1)));
    add_step(line, shown, [session](long long) {
      kill_time[session] = -2;
      reg_write(0x0004, session);
      return true;
    });
    return;
  }
  if (op == "wait") {
    long long time = parse_time(t.at(1));
    add_step(line, shown, [time](long long) { push(WAIT, time); return true; });
    return;
  }
  if (op == "sync" || op == "quiet") {
    bool quiet = op == "quiet";
    long long span = t.size() > 1 ? parse_time(t[1]) : (quiet ? 5 * US : 0);
    add_step(line, shown, [quiet, span](long long now) {
      if (!phys_idle()) return false;
      if (!quiet) return true;
      return tx_idle() && now - last_tx_activity >= span;
    });
    return;
  }
  if (op == "link" || op == "clock") {
    int port = int(parse_number(t.at(1)));
    std::string state = t.at(2);
    bool up = op == "link" ? state == "up" : state == "start";
    if (op == "link" && state != "up" && state != "down") throw std::runtime_error("link P up|down");
    if (op == "clock" && state != "start" && state != "stop") throw std::runtime_error("clock P start|stop");
    bool is_link = op == "link";
    add_step(line, shown, [port, up, is_link](long long now) {
      if (is_link) phys[port].link_up = up;
      else phys[port].clock_run = up;
      if (port < 4) (up ? up_event_time : down_event_time)[port] = now;
      return true;
    });
    return;
  }
  if (op == "reset") {
    std::string domain = t.at(1);
    size_t at = 2;
    uint32_t bits = 0;
    if (domain == "core") bits = 1;
    else if (domain == "sram") bits = 2;
    else if (domain == "tx") bits = 0x80;
    else if (domain == "rx") bits = 4u << parse_number(t.at(at++));
    else if (domain != "board") throw std::runtime_error("reset core|sram|tx|rx P|board TIME");
    long long hold = parse_time(t.at(at));
    if (domain == "board") {
      add_step(line, shown, [hold](long long) {
        push(BOARD_RESET, 0);
        push(WAIT, hold);
        push(BOARD_RESET, 1);
        return true;
      });
      return;
    }
    add_step(line, shown, [bits, hold](long long) {
      reg_write(0x0003, bits);
      push(WAIT, hold);
      reg_write(0x0003, 0);
      return true;
    });
    return;
  }
  if (op == "pause") {
    int port = int(parse_number(t.at(1)));
    long long time = parse_time(t.at(2));
    add_step(line, shown, [port, time](long long) {
      WireItem item;
      item.pause = time;
      phys[port].queue.push_back(item);
      return true;
    });
    return;
  }
  if (op == "seq") {
    int port, session;
    port_session(t, 1, port, session);
    uint32_t next = uint32_t(parse_number(t.at(3)));
    int global = port * 16 + session;
    add_step(line, shown, [global, next](long long) { sessions[global].next_inbound = next; return true; });
    return;
  }
  if (op == "login" || op == "logout" || op == "heartbeat" || op == "replay" || op == "raw") {
    int port, session;
    port_session(t, 1, port, session);
    int global = port * 16 + session;
    size_t at = 3;
    int type = op == "login" ? 1 : op == "logout" ? 2 : op == "heartbeat" ? 3 : 6;
    Bytes body;
    if (op == "raw") {
      type = int(parse_number(t.at(at++)));
      while (at < t.size() && t[at].find('=') == std::string::npos) body.push_back(uint8_t(parse_number(t[at++])));
      if (body.size() > 24) throw std::runtime_error("raw body is bytes 8 to 31");
    }
    uint32_t first = 0, count = 0;
    if (op == "replay") {
      first = uint32_t(parse_number(t.at(at++)));
      count = uint32_t(parse_number(t.at(at++)));
    }
    Options o = split_options(t, at);
    if (op == "login" && sessions[global].unchecked) throw std::runtime_error("an unchecked session stays logged out");
    FrameOptions f = frame_options(o);
    bool has_token = o.has("token"), has_next = o.has("next");
    uint32_t token = has_token ? uint32_t(parse_number(o.get("token"))) : 0;
    uint32_t next = has_next ? uint32_t(parse_number(o.get("next"))) : 0;
    add_step(line, shown, [=](long long) {
      SessionInfo& s = sessions[global];
      Bytes m = new_message(type, session, take_sequence(global, f));
      if (type == 1) {
        put32(m, 8, token);
        put32(m, 12, has_next ? next : s.next_outbound);
      } else if (type == 6) {
        put32(m, 8, first);
        put16(m, 12, count);
      }
      for (size_t i = 0; i < body.size(); i++) m[8 + i] = body[i];
      queue_message(port, session, m, f, "");
      return true;
    });
    return;
  }
  if (op == "order" || op == "orders") {
    int port, session;
    port_session(t, 1, port, session);
    size_t at = 3;
    int count = 1;
    if (op == "orders") count = int(parse_number(t.at(at++)));
    std::string name = t.at(at++);
    int instrument = int(parse_number(t.at(at++)));
    int side = side_code(t.at(at++));
    uint32_t price = uint32_t(parse_number(t.at(at++)));
    uint32_t quantity = uint32_t(parse_number(t.at(at++)));
    Options o = split_options(t, at);
    FrameOptions f = frame_options(o);
    bool ioc = std::find(o.words.begin(), o.words.end(), "ioc") != o.words.end();
    int step = o.has("step") ? int(std::stol(o.get("step"))) : 0;
    // ispread=N cycles the orders over N instruments, istride=D apart
    int spread = o.has("ispread") ? int(parse_number(o.get("ispread"))) : 1;
    int stride = o.has("istride") ? int(parse_number(o.get("istride"))) : 1;
    if (spread < 1) throw std::runtime_error("ispread must be 1 or more");
    uint32_t flags = o.has("flags") ? uint32_t(parse_number(o.get("flags"))) : (ioc ? 1 : 0);
    std::vector<std::string> names;
    for (int k = 0; k < count; k++) {
      std::string n = count == 1 && op == "order" ? name : name + std::to_string(k);
      uint32_t ref = o.has("ref") ? uint32_t(parse_number(o.get("ref"))) : next_ref++;
      declare_order(n, port, session, instrument + stride * (k % spread), ref);
      orders[n].quantity = quantity;
      names.push_back(n);
    }
    add_step(line, shown, [=](long long) {
      int global = port * 16 + session;
      for (int k = 0; k < count; k++) {
        OrderInfo& info = orders[names[k]];
        info.bound = latency_bound;
        info.bound_check = latency_check;
        info.seq = take_sequence(global, f);
        Bytes m = new_message(4, session, info.seq);
        put16(m, 8, uint32_t(info.instrument));
        m[10] = uint8_t(side);
        m[11] = uint8_t(flags);
        put16(m, 12, uint32_t(int(price) + step * k));
        put16(m, 14, quantity);
        put32(m, 16, info.client_ref);
        queue_message(port, session, m, f, names[k]);
      }
      return true;
    });
    return;
  }
  if (op == "cancel") {
    int port, session;
    port_session(t, 1, port, session);
    std::string target = t.at(3);
    Options o = split_options(t, 4);
    std::string name = o.words.empty() ? target + ".cancel" : o.words[0];
    uint32_t ref = next_ref++;
    declare_order(name, port, session, 0, ref);
    FrameOptions f = frame_options(o);
    bool has_instrument = o.has("instr");
    int instrument = has_instrument ? int(parse_number(o.get("instr"))) : 0;
    bool has_id = o.has("id");
    uint32_t id = has_id ? uint32_t(parse_number(o.get("id"))) : 0;
    uint32_t tag_delta = o.has("tagdelta") ? uint32_t(parse_number(o.get("tagdelta"))) : 0;
    int line_number = line;
    add_step(line, shown, [=](long long now) {
      uint32_t order_id = id;
      int instr = instrument;
      if (!has_id || !has_instrument) {
        auto it = orders.find(target);
        if (it == orders.end()) {
          fail("line " + std::to_string(line_number) + ": unknown order " + target);
          return true;
        }
        if (!has_id) {
          if (!it->second.acked) {
            if (poll_start < 0) poll_start = now;
            if (now - poll_start > 200 * US) {
              fail("line " + std::to_string(line_number) + ": no acknowledgement of " + target + " to cancel");
              return true;
            }
            return false;
          }
          order_id = it->second.order_id;
          order_id = (order_id & 0xFFFFF000u) | ((order_id + tag_delta) & 0xFFFu);
        }
        if (!has_instrument) instr = it->second.instrument;
      }
      int global = port * 16 + session;
      OrderInfo& info = orders[name];
      info.seq = take_sequence(global, f);
      info.is_cancel = true;
      Bytes m = new_message(5, session, info.seq);
      put16(m, 8, uint32_t(instr));
      put32(m, 12, order_id);
      put32(m, 16, ref);
      queue_message(port, session, m, f, name);
      cancel_by_target[order_id] = name;
      return true;
    });
    return;
  }
  if (op == "answered") {
    std::string target = t.at(1);
    Options o = split_options(t, 2);
    long long within = o.has("within") ? parse_time(o.get("within")) : 200 * US;
    int line_number = line;
    add_step(line, shown, [=](long long now) {
      auto it = orders.find(target);
      if (it == orders.end()) {
        fail("line " + std::to_string(line_number) + ": unknown order " + target);
        return true;
      }
      if (it->second.first_out >= 0) return true;
      if (poll_start < 0) poll_start = now;
      if (now - poll_start > within) {
        fail("line " + std::to_string(line_number) + ": no record answered " + target + " within " +
             std::to_string(within / NS) + " ns");
        return true;
      }
      return false;
    });
    return;
  }
  if (op == "inject") {
    std::string target = t.at(1);
    Options o = split_options(t, 2);
    int word = o.has("word") ? int(parse_number(o.get("word"))) : 0;
    int bits[2] = {3, 40};
    if (o.has("bits")) {
      std::string text = o.get("bits");
      size_t comma = text.find(',');
      if (comma == std::string::npos) throw std::runtime_error("bits=A,B");
      bits[0] = int(parse_number(text.substr(0, comma)));
      bits[1] = int(parse_number(text.substr(comma + 1)));
    }
    if (word < 0 || word > 1) throw std::runtime_error("word=0 or word=1");
    if (bits[0] == bits[1] || bits[0] < 0 || bits[1] < 0 || bits[0] > 63 || bits[1] > 63)
      throw std::runtime_error("two different data bits, 0 to 63");
    int line_number = line;
    add_step(line, shown, [=](long long now) {
      auto it = orders.find(target);
      if (it == orders.end()) {
        fail("line " + std::to_string(line_number) + ": unknown order " + target);
        return true;
      }
      if (!it->second.acked) {
        if (poll_start < 0) poll_start = now;
        if (now - poll_start > 200 * US) fail("line " + std::to_string(line_number) + ": no acknowledgement of " + target);
        return failed();
      }
      Injected e;
      e.order = target;
      e.node = it->second.order_id >> 12;
      e.word = word;
      e.time = now;
      uint32_t address = 2 * e.node + uint32_t(word);
      if (!sram.chip[0].count(address) || !sram.chip[1].count(address)) {
        fail("line " + std::to_string(line_number) + ": word " + hex(address, 6) + " of " + target + " was never written");
        return true;
      }
      e.low = sram.chip[0][address];
      e.high = sram.chip[1][address];
      // data bits [35:0] are in chip 0, [63:36] in chip 1 from its bit 0
      for (int bit : bits) {
        if (bit < 36) sram.chip[0][address] ^= 1ull << bit;
        else sram.chip[1][address] ^= 1ull << (bit - 36);
      }
      injected.push_back(e);
      note("double-bit error in word " + std::to_string(word) + " of node " + std::to_string(e.node) + " (" + target +
           "), data bits " + std::to_string(bits[0]) + " and " + std::to_string(bits[1]));
      return true;
    });
    return;
  }
  if (op == "walk") {
    int port, session;
    port_session(t, 1, port, session);
    Options o = split_options(t, 3);
    long long within = o.has("within") ? parse_time(o.get("within")) : 0;
    int global = port * 16 + session;
    add_step(line, shown, [global, within](long long now) {
      if (poll_start < 0) poll_start = now;
      if (kills_started[global] > 0 && walks_done[global] >= kills_started[global]) return true;
      long long from = killing_start[global] >= 0 ? killing_start[global] : poll_start;
      if (within > 0 && now - from > within) {
        fail(kills_started[global] == 0
                 ? "session " + std::to_string(global) + " was not killed within " + std::to_string(within / NS) + " ns"
                 : "walk of session " + std::to_string(global) + " did not end within " + std::to_string(within / NS) +
                       " ns of its kill");
        return true;
      }
      return false;
    });
    return;
  }
  if (op == "freelist") {
    if (t.at(1) != "jump") throw std::runtime_error("freelist jump NODE");
    uint32_t next = uint32_t(parse_number(t.at(2)));
    if (next < 1 || next > (1u << 20)) throw std::runtime_error("bump pointer 1 to 0x100000");
    add_step(line, shown, [next](long long) {
      push(FREELIST_JUMP, next, 0, [next](long long) {
        if (jump_skipped < 0) {
          fail("free list bump pointer is already above " + hex(next));
          return;
        }
        freelist_skipped += uint32_t(jump_skipped);
        note("free list bump pointer moved to " + hex(next) + ", " + std::to_string(jump_skipped) + " nodes skipped");
      });
      return true;
    });
    return;
  }
  if (op == "mix") {
    // COUNT frames of R cancels of the pool's orders, in pool order, then
    // one new order; new orders only once the pool is used up
    int port, session;
    port_session(t, 1, port, session);
    size_t at = 3;
    int count = int(parse_number(t.at(at++)));
    std::string name = t.at(at++);
    int instrument = int(parse_number(t.at(at++)));
    int side = side_code(t.at(at++));
    uint32_t price = uint32_t(parse_number(t.at(at++)));
    uint32_t quantity = uint32_t(parse_number(t.at(at++)));
    Options o = split_options(t, at);
    std::string pool = o.get("pool");
    int ratio = o.has("cancels") ? int(parse_number(o.get("cancels"))) : 1;
    int spread = o.has("ispread") ? int(parse_number(o.get("ispread"))) : 1;
    int stride = o.has("istride") ? int(parse_number(o.get("istride"))) : 1;
    if (pool.empty() || ratio < 1 || spread < 1) throw std::runtime_error("mix needs pool=PREFIX, cancels=R of 1 or more");
    FrameOptions f;
    add_step(line, shown, [=](long long) {
      int global = port * 16 + session;
      int next_pool = 0, news = 0, in_row = 0;
      for (int k = 0; k < count; k++) {
        std::string target = pool + std::to_string(next_pool);
        bool cancel = in_row < ratio && orders.count(target) != 0;
        if (cancel) {
          in_row++;
          next_pool++;
          std::string cname = target + ".cancel";
          uint32_t ref = next_ref++;
          declare_order(cname, port, session, orders[target].instrument, ref);
          OrderInfo& info = orders[cname];
          info.seq = take_sequence(global, f);
          info.is_cancel = true;
          Bytes m = new_message(5, session, info.seq);
          put16(m, 8, uint32_t(info.instrument));
          put32(m, 16, ref);
          WireItem& item = queue_message(port, session, m, f, cname);
          // the order ID is taken when the frame starts, from the acknowledgement
          item.prepare = [port, f, target, cname](WireItem& wire) {
            const OrderInfo& pooled = orders[target];
            uint32_t id = pooled.acked ? pooled.order_id : 0;
            put32(wire.message, 12, id);
            wire.frame = build_frame(port, wire.message, f);
            cancel_by_target[id] = cname;
          };
          continue;
        }
        in_row = 0;
        std::string n = name + std::to_string(news);
        uint32_t ref = next_ref++;
        declare_order(n, port, session, instrument + stride * (news % spread), ref);
        news++;
        OrderInfo& info = orders[n];
        info.quantity = quantity;
        info.bound = latency_bound;
        info.bound_check = latency_check;
        info.seq = take_sequence(global, f);
        Bytes m = new_message(4, session, info.seq);
        put16(m, 8, uint32_t(info.instrument));
        m[10] = uint8_t(side);
        put16(m, 12, price);
        put16(m, 14, quantity);
        put32(m, 16, ref);
        queue_message(port, session, m, f, n);
      }
      return true;
    });
    return;
  }
  if (op == "rounds") {
    // seeded random rounds, each waiting for the first records of its new orders
    if (t.size() < 8) throw std::runtime_error("rounds SEED COUNT PREFIX INSTR LOW HIGH MAXQTY sessions=P:S,...");
    uint64_t seed = parse_number(t[1]);
    int count = int(parse_number(t[2]));
    std::string prefix = t[3];
    int instrument = int(parse_number(t[4]));
    uint32_t low = uint32_t(parse_number(t[5]));
    uint32_t high = uint32_t(parse_number(t[6]));
    uint32_t most = uint32_t(parse_number(t[7]));
    Options o = split_options(t, 8);
    if (!o.words.empty()) throw std::runtime_error("rounds takes only KEY=VALUE options after MAXQTY");
    for (auto& v : o.values)
      if (v.first != "sessions" && v.first != "messages" && v.first != "cancels" && v.first != "foreign" &&
          v.first != "ioc" && v.first != "within")
        throw std::runtime_error("rounds takes sessions, messages, cancels, foreign, ioc and within, not " + v.first);
    int messages = o.has("messages") ? int(parse_number(o.get("messages"))) : 1;
    int cancels = o.has("cancels") ? int(parse_number(o.get("cancels"))) : 0;
    int foreign = o.has("foreign") ? int(parse_number(o.get("foreign"))) : 0;
    int ioc_share = o.has("ioc") ? int(parse_number(o.get("ioc"))) : 0;
    long long within = o.has("within") ? parse_time(o.get("within")) : 200 * US;
    if (count < 1 || messages < 1 || low > high || most < 1 || cancels > 100 || foreign > 100 || ioc_share > 100)
      throw std::runtime_error(
          "rounds needs COUNT and messages of 1 or more, LOW <= HIGH, MAXQTY of 1 or more, shares in percent");

    struct Member {
      int port, session;
    };
    std::vector<Member> members;
    std::string list = o.get("sessions");
    for (size_t at = 0; at < list.size();) {
      size_t comma = list.find(',', at);
      std::string entry = list.substr(at, comma == std::string::npos ? std::string::npos : comma - at);
      size_t colon = entry.find(':');
      if (colon == std::string::npos) throw std::runtime_error("sessions=P:S,...: " + entry);
      Member m{int(parse_number(entry.substr(0, colon))), int(parse_number(entry.substr(colon + 1)))};
      if (m.port < 0 || m.port > 3 || m.session < 0 || m.session > 15) throw std::runtime_error("port 0-3, session 0-15");
      members.push_back(m);
      at = comma == std::string::npos ? list.size() : comma + 1;
    }
    if (members.empty()) throw std::runtime_error("rounds needs sessions=P:S,...");

    // splitmix64, so that a seed gives the same rounds on every compiler
    uint64_t state = seed;
    auto draw = [&state](uint64_t range) {
      state += 0x9E3779B97F4A7C15ull;
      uint64_t z = state;
      z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
      z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
      return (z ^ (z >> 31)) % range;
    };

    struct Message {
      int port, session;
      std::string name, target;
      bool cancel;
      int side;
      uint32_t price, quantity, flags;
    };
    // new orders of earlier rounds that no cancel has named yet, by member
    std::vector<std::vector<std::string>> open(members.size());
    for (int round = 0; round < count; round++) {
      std::vector<Message> plan;
      std::vector<std::string> news;
      std::vector<std::vector<std::string>> fresh(members.size());
      for (size_t m = 0; m < members.size(); m++)
        for (int k = 0; k < messages; k++) {
          Message msg{members[m].port, members[m].session,
                      prefix + std::to_string(round) + "_" + std::to_string(m) + "_" + std::to_string(k), "", false, 0, 0,
                      0, 0};
          if (int(draw(100)) < cancels) {
            std::vector<size_t> others;
            for (size_t n = 0; n < members.size(); n++)
              if (n != m && !open[n].empty()) others.push_back(n);
            size_t owner = m;
            if ((int(draw(100)) < foreign || open[m].empty()) && !others.empty()) owner = others[draw(others.size())];
            if (!open[owner].empty()) {
              size_t pick = draw(open[owner].size());
              msg.cancel = true;
              msg.target = open[owner][pick];
              open[owner].erase(open[owner].begin() + long(pick));
            }
          }
          if (!msg.cancel) {
            msg.side = int(draw(2));
            msg.price = low + uint32_t(draw(high - low + 1));
            msg.quantity = 1 + uint32_t(draw(most));
            msg.flags = int(draw(100)) < ioc_share ? 1 : 0;
            news.push_back(msg.name);
            fresh[m].push_back(msg.name);
          }
          declare_order(msg.name, msg.port, msg.session, instrument, next_ref++);
          if (!msg.cancel) orders[msg.name].quantity = msg.quantity;
          plan.push_back(msg);
        }
      for (size_t m = 0; m < members.size(); m++) open[m].insert(open[m].end(), fresh[m].begin(), fresh[m].end());

      add_step(line, shown, [plan, instrument](long long) {
        for (auto& msg : plan) {
          int global = msg.port * 16 + msg.session;
          OrderInfo& info = orders[msg.name];
          FrameOptions f;
          info.seq = take_sequence(global, f);
          Bytes m;
          if (msg.cancel) {
            // a target that was refused has no order ID, and its cancel carries zero
            const OrderInfo& target = orders[msg.target];
            uint32_t id = target.acked ? target.order_id : 0;
            info.is_cancel = true;
            m = new_message(5, msg.session, info.seq);
            put16(m, 8, uint32_t(instrument));
            put32(m, 12, id);
            put32(m, 16, info.client_ref);
            cancel_by_target[id] = msg.name;
          } else {
            info.bound = latency_bound;
            info.bound_check = latency_check;
            m = new_message(4, msg.session, info.seq);
            put16(m, 8, uint32_t(instrument));
            m[10] = uint8_t(msg.side);
            m[11] = uint8_t(msg.flags);
            put16(m, 12, msg.price);
            put16(m, 14, msg.quantity);
            put32(m, 16, info.client_ref);
          }
          queue_message(msg.port, msg.session, m, f, msg.name);
        }
        return true;
      });
      int line_number = line;
      add_step(line, shown, [news, within, round, line_number](long long now) {
        for (auto& name : news)
          if (orders[name].first_out < 0) {
            if (poll_start < 0) poll_start = now;
            if (now - poll_start > within)
              fail("line " + std::to_string(line_number) + ": round " + std::to_string(round) + ", no record answered " +
                   name + " within " + std::to_string(within / NS) + " ns");
            return failed();
          }
        return true;
      });
    }
    return;
  }
  if (op == "tx-frames") {
    int link = int(parse_number(t.at(1)));
    if (link < 0 || link >= LINKS) throw std::runtime_error("tx-frames takes a link 0 to 4");
    add_step(line, shown, [link](long long) {
      reg_read(0x0047 + 8 * uint32_t(link), [link](uint32_t count) {
        uint64_t whole = phys[link].tx_frames - tx_frames_base[link];
        std::string text = "link " + std::to_string(link) + ": PORT_TX_FRAMES " + std::to_string(count) + ", " +
                           std::to_string(whole) + " frames received whole, " + std::to_string(phys[link].tx_cut) +
                           " cut";
        note(text);
        if (count != whole) fail(text);
      });
      return true;
    });
    return;
  }
  if (op == "expect") {
    std::string what = t.at(1);
    if (what == "ack") {
      std::string name = t.at(2);
      expect_line(line, shown, [name]() -> std::string {
        OrderInfo& o = order_named(name);
        return o.acked ? "" : name + " not acknowledged";
      });
    } else if (what == "silent") {
      std::string name = t.at(2);
      expect_line(line, shown, [name]() -> std::string {
        OrderInfo& o = order_named(name);
        if (!o.acked && o.reject < 0 && o.filled == 0 && o.cancelled == 0) return "";
        return name + " got a record";
      });
    } else if (what == "reject") {
      std::string name = t.at(2);
      int reason = int(parse_number(t.at(3)));
      // detail=ORDER expects the order ID of ORDER in the reject's detail field
      Options o = split_options(t, 4);
      for (auto& v : o.values)
        if (v.first != "detail") throw std::runtime_error("reject takes only detail=ORDER");
      if (!o.words.empty()) throw std::runtime_error("reject takes only detail=ORDER");
      std::string detail_of = o.get("detail");
      expect_line(line, shown, [name, reason, detail_of]() -> std::string {
        OrderInfo& o = order_named(name);
        if (o.reject != reason) return name + " reject " + std::to_string(o.reject) + ", expected " + std::to_string(reason);
        if (detail_of.empty()) return "";
        const OrderInfo& target = order_named(detail_of);
        if (!target.acked) return detail_of + " not acknowledged";
        if (o.reject_detail == target.order_id) return "";
        return name + " reject detail " + hex(o.reject_detail) + ", expected the order ID " + hex(target.order_id) +
               " of " + detail_of;
      });
    } else if (what == "rejects") {
      // expect rejects R MIN [MAX]: MIN to MAX orders and cancels of the case rejected with reason R
      int reason = int(parse_number(t.at(2)));
      uint32_t least = uint32_t(parse_number(t.at(3)));
      uint32_t most = t.size() > 4 ? uint32_t(parse_number(t[4])) : least;
      if (t.size() > 5 || most < least) throw std::runtime_error("rejects R MIN [MAX]");
      expect_line(line, shown, [reason, least, most]() -> std::string {
        uint32_t count = 0;
        for (auto& entry : orders) count += entry.second.reject == reason;
        expect_figure = std::to_string(count);
        note(std::to_string(count) + " orders and cancels rejected with reason " + std::to_string(reason));
        if (count >= least && count <= most) return "";
        return std::to_string(count) + " orders and cancels rejected with reason " + std::to_string(reason) +
               ", expected " + std::to_string(least) + (most == least ? "" : " to " + std::to_string(most));
      });
    } else if (what == "completion") {
      // expect completion P S N [within=T] [from=NAME]: after the session's last login, N execution summaries
      // and then its completion record, the record within T of the login message's last bit, or of the
      // first record that answered NAME
      int port, session;
      port_session(t, 2, port, session);
      uint32_t summaries = uint32_t(parse_number(t.at(4)));
      Options o = split_options(t, 5);
      for (auto& v : o.values)
        if (v.first != "within" && v.first != "from") throw std::runtime_error("completion takes within=T and from=NAME");
      if (!o.words.empty()) throw std::runtime_error("completion takes within=T and from=NAME");
      long long within = o.has("within") ? parse_time(o.get("within")) : 0;
      std::string from = o.get("from");
      int global = port * 16 + session;
      expect_line(line, shown, [global, summaries, within, from]() -> std::string {
        std::string who = "session " + std::to_string(global);
        if (login_in[global] < 0) return who + " sent no login";
        if (completion_at[global] < 0) return who + " got no completion record after its last login";
        long long start = login_in[global];
        std::string since = "the login";
        if (!from.empty()) {
          const OrderInfo& event = order_named(from);
          if (event.first_out < 0) return from + " got no record";
          start = event.first_out;
          since = "the first record of " + from;
        }
        long long after = completion_at[global] - start;
        std::string when = after < 0 ? std::to_string(-after / NS) + " ns before " : std::to_string(after / NS) + " ns after ";
        expect_figure = std::to_string(after / NS) + "ns";
        note(who + ": completion record " + when + since + ", " + std::to_string((completion_at[global] - login_in[global]) / NS) +
             " ns after the login, behind " + std::to_string(completion_summaries[global]) + " execution summaries");
        if (completion_summaries[global] != summaries)
          return who + " got " + std::to_string(completion_summaries[global]) +
                 " execution summaries before its completion record, expected " + std::to_string(summaries);
        if (within > 0 && after > within)
          return who + " got its completion record " + when + since + ", bound " + std::to_string(within / NS) + " ns";
        return "";
      });
    } else if (what == "filled" || what == "aggressor") {
      std::string name = t.at(2);
      uint32_t quantity = uint32_t(parse_number(t.at(3)));
      bool aggressor = what == "aggressor";
      expect_line(line, shown, [name, quantity, aggressor]() -> std::string {
        OrderInfo& o = order_named(name);
        uint32_t got = aggressor ? o.aggressor_filled : o.filled;
        if (got == quantity) return "";
        return name + " filled " + std::to_string(got) + ", expected " + std::to_string(quantity);
      });
    } else if (what == "cancelled") {
      std::string name = t.at(2);
      uint32_t quantity = uint32_t(parse_number(t.at(3)));
      int reason = t.size() > 4 ? int(parse_number(t[4])) : -1;
      expect_line(line, shown, [name, quantity, reason]() -> std::string {
        OrderInfo& o = order_named(name);
        if (o.cancelled != quantity) return name + " cancelled " + std::to_string(o.cancelled) + ", expected " + std::to_string(quantity);
        if (reason >= 0 && o.cancel_reason != reason)
          return name + " cancel reason " + std::to_string(o.cancel_reason) + ", expected " + std::to_string(reason);
        return "";
      });
    } else if (what == "down" || what == "up") {
      int port = int(parse_number(t.at(2)));
      long long within = parse_time(t.at(3));
      bool down = what == "down";
      expect_line(line, shown, [port, within, down]() -> std::string {
        long long event = down ? down_event_time[port] : up_event_time[port];
        long long seen = down ? port_down_time[port] : port_up_time[port];
        if (event < 0) return "no link event on port " + std::to_string(port);
        if (seen < event) return std::string("port ") + std::to_string(port) + (down ? " never declared down" : " never came up");
        if (seen - event > within)
          return "port " + std::to_string(port) + " took " + std::to_string((seen - event) / NS) + " ns";
        note("port " + std::to_string(port) + (down ? " down " : " up ") + std::to_string((seen - event) / NS) +
             " ns after the event");
        return "";
      });
    } else if (what == "ack-after-reset") {
      std::string name = t.at(2);
      long long within = parse_time(t.at(3));
      expect_line(line, shown, [name, within]() -> std::string {
        OrderInfo& o = order_named(name);
        if (core_release_time < 0) return "no release of the core reset";
        if (!o.acked) return name + " not acknowledged";
        long long after = o.ack_time - core_release_time;
        note(name + " acknowledged " + std::to_string(after / NS) + " ns after the core reset ended");
        if (after > within)
          return name + " acknowledged " + std::to_string(after / NS) + " ns after the core reset ended, bound " +
                 std::to_string(within / NS) + " ns";
        return "";
      });
    } else if (what == "first-access") {
      std::string domain = t.at(2);
      if (domain == "tx" || domain == "rx") domain += " " + t.at(3);
      int index = -1;
      for (int d = 0; d < 12; d++)
        if (domain == domain_names[d]) index = d;
      if (index < 0) throw std::runtime_error("first-access core|sram|tx N|rx N");
      expect_line(line, shown, [index]() -> std::string {
        FirstAccess& a = first_access[index];
        if (a.releases == 0) return std::string("no release of the ") + domain_names[index] + " reset";
        if (a.offered != a.releases)
          return std::string(domain_names[index]) + ": a transfer was offered in the first cycle after " +
                 std::to_string(a.offered) + " of " + std::to_string(a.releases) + " releases";
        return "";
      });
    } else if (what == "logout") {
      int port, session;
      port_session(t, 2, port, session);
      int reason = int(parse_number(t.at(4)));
      int global = port * 16 + session;
      expect_line(line, shown, [global, reason]() -> std::string {
        if (sessions[global].logout_reason == reason) return "";
        return "session " + std::to_string(global) + " logout reason " + std::to_string(sessions[global].logout_reason);
      });
    } else if (what == "heartbeats") {
      int port, session;
      port_session(t, 2, port, session);
      uint32_t at_least = uint32_t(parse_number(t.at(4)));
      int global = port * 16 + session;
      expect_line(line, shown, [global, at_least]() -> std::string {
        if (sessions[global].heartbeats >= at_least) return "";
        return "session " + std::to_string(global) + " got " + std::to_string(sessions[global].heartbeats) + " heartbeats";
      });
    } else if (what == "walks") {
      int port, session;
      port_session(t, 2, port, session);
      int count = int(parse_number(t.at(4)));
      int global = port * 16 + session;
      expect_line(line, shown, [global, count]() -> std::string {
        if (walks_done[global] == count && kills_started[global] == count) return "";
        return "session " + std::to_string(global) + " started " + std::to_string(kills_started[global]) +
               " kills and ended " + std::to_string(walks_done[global]) + " walks, expected " + std::to_string(count);
      });
    } else if (what == "walk-pairs") {
      int port, session;
      port_session(t, 2, port, session);
      int at_least = int(parse_number(t.at(4)));
      int global = port * 16 + session;
      expect_line(line, shown, [global, at_least]() -> std::string {
        note("session " + std::to_string(global) + " got " + std::to_string(walk_pairs[global]) + " walk cancel records");
        if (walk_pairs[global] >= at_least) return "";
        return "session " + std::to_string(global) + " got " + std::to_string(walk_pairs[global]) +
               " walk cancel records, expected at least " + std::to_string(at_least);
      });
    } else if (what == "walk-blocks") {
      // expect walk-blocks P S N [ids=K] [replayed]: at least N walk cancel blocks, sent first (or with
      // replayed, sent again by a replay), of K order IDs when ids is given
      int port, session;
      port_session(t, 2, port, session);
      int at_least = int(parse_number(t.at(4)));
      int ids = -1;
      bool replayed = false;
      for (size_t k = 5; k < t.size(); k++) {
        if (t[k].rfind("ids=", 0) == 0) ids = int(parse_number(t[k].substr(4)));
        else if (t[k] == "replayed") replayed = true;
        else throw std::runtime_error("walk-blocks takes ids=K and replayed, not " + t[k]);
      }
      if (ids != -1 && (ids < 3 || ids > 6)) throw std::runtime_error("a walk cancel block carries 3 to 6 order IDs");
      int global = port * 16 + session;
      expect_line(line, shown, [global, at_least, ids, replayed]() -> std::string {
        const int* counts = replayed ? walk_blocks_replayed[global] : walk_blocks[global];
        int got = 0;
        for (int n = 0; n <= 6; n++)
          if (ids == -1 || n == ids) got += counts[n];
        std::string what = std::string(replayed ? "walk cancel blocks sent again" : "walk cancel blocks") +
                           (ids == -1 ? "" : " of " + std::to_string(ids) + " order IDs");
        note("session " + std::to_string(global) + " got " + std::to_string(got) + " " + what);
        if (got >= at_least) return "";
        return "session " + std::to_string(global) + " got " + std::to_string(got) + " " + what +
               ", expected at least " + std::to_string(at_least);
      });
    } else if (what == "blocks-deferred") {
      // expect blocks-deferred P N: at least N frames of link P ended at 63 record places with a walk
      // cancel block opening the next frame at once
      int port = int(parse_number(t.at(2)));
      if (port < 0 || port > 3) throw std::runtime_error("blocks-deferred takes a port 0 to 3");
      int at_least = int(parse_number(t.at(3)));
      expect_line(line, shown, [port, at_least]() -> std::string {
        expect_figure = std::to_string(blocks_deferred[port]);
        note("link " + std::to_string(port) + ": " + std::to_string(blocks_deferred[port]) +
             " frames ended at 63 places before a walk cancel block");
        if (blocks_deferred[port] >= at_least) return "";
        return "link " + std::to_string(port) + ": " + std::to_string(blocks_deferred[port]) +
               " frames ended at 63 places before a walk cancel block, expected at least " + std::to_string(at_least);
      });
    } else if (what == "tx-cut") {
      int link = int(parse_number(t.at(2)));
      if (link < 0 || link >= LINKS) throw std::runtime_error("tx-cut takes a link 0 to 4");
      uint64_t at_least = parse_number(t.at(3));
      expect_line(line, shown, [link, at_least]() -> std::string {
        note("link " + std::to_string(link) + ": " + std::to_string(phys[link].tx_cut) + " frames cut by a reset");
        if (phys[link].tx_cut >= at_least) return "";
        return "link " + std::to_string(link) + ": " + std::to_string(phys[link].tx_cut) +
               " frames cut by a reset, expected at least " + std::to_string(at_least);
      });
    } else if (what == "md-resent") {
      uint64_t at_least = parse_number(t.at(2));
      expect_line(line, shown, [at_least]() -> std::string {
        expect_figure = std::to_string(md_resent);
        note("link 4: " + std::to_string(md_resent) + " level updates sent after a transmit reset that were taken before it");
        if (md_tx_release < 0) return "no transmit reset of link 4 ended";
        if (md_resent >= at_least) return "";
        return "link 4: " + std::to_string(md_resent) + " level updates taken before a transmit reset sent after it, expected at least " +
               std::to_string(at_least);
      });
    } else if (what == "reused") {
      std::string name = t.at(2);
      expect_line(line, shown, [name]() -> std::string {
        const OrderInfo& old = order_named(name);
        if (!old.acked) return name + " not acknowledged";
        for (auto& entry : orders) {
          const OrderInfo& o = entry.second;
          if (o.name != name && o.acked && (o.order_id >> 12) == (old.order_id >> 12) && o.order_id != old.order_id) {
            note(o.name + " took node " + std::to_string(old.order_id >> 12) + " of " + name + " with tag " +
                 hex(o.order_id & 0xFFF, 3) + " after " + hex(old.order_id & 0xFFF, 3));
            return "";
          }
        }
        return "no later order took node " + std::to_string(old.order_id >> 12) + " of " + name;
      });
    } else if (what == "quarantined") {
      std::string name = t.at(2);
      expect_line(line, shown, [name]() -> std::string {
        for (auto& e : injected)
          if (e.order == name) return quarantine_accepted(e) ? "" : name + " was not left quarantined by a walk";
        return "no error was injected into " + name;
      });
    } else {
      throw std::runtime_error("unknown expectation " + what);
    }
    return;
  }
  throw std::runtime_error("unknown command " + op);
}

// start and end of every case

void add_startup() {
  add_step(0, "board reset", [](long long) {
    push(BOARD_RESET, 0);
    push(WAIT, 1 * US);
    push(BOARD_RESET, 1);
    return true;
  });
  add_step(0, "wait for PLL lock and links", [](long long now) {
    static bool reading = false;
    static bool ready = false;
    if (ready) return true;
    if (now > 600 * US) {
      fail("PLLs or links not ready after 600 us, STATUS " + hex(last_read));
      return true;
    }
    if (!reading) {
      reading = true;
      reg_read(0x0002, [](uint32_t status) {
        reading = false;
        ready = (status & 3) == 3 && ((status >> 7) & 0x1F) == 0x1F;
      });
      push(WAIT, 5 * US);
    }
    return false;
  });
  add_step(0, "identity", [](long long) {
    reg_read(0x0000, [](uint32_t id) {
      uint32_t want = variant == 'B' ? 0x4D434542u : 0x4D434541u;
      if (id != want) fail("ID reads " + hex(id) + ", expected " + hex(want));
    });
    return true;
  });
}

void integrity(uint32_t bump) {
  mce::IntegrityInput input;
  input.variant = variant;
  // A word not written since the last core reset holds no node, whatever
  // it contains, because the reset empties the book without writing the SRAM.
  // The walk knows no quarantine, so a quarantined node's broken word is
  // shown to it as it was before the error, with its chain links cleared
  // because the walk left the node on no chain.
  std::map<uint32_t, mce::SramWord> repaired;
  for (auto& e : injected) {
    if (!quarantine_accepted(e)) continue;
    uint32_t address = 2 * e.node + uint32_t(e.word);
    mce::SramWord w;
    w.data = e.low | (e.high & 0xFFFFFFFull) << 36;
    if (e.word == 0) {
      mce::NodeWord0 w0 = mce::decode_word0(w.data);
      w0.chain_prev = 0;
      w0.chain_next = 0;
      w.data = mce::encode_word0(w0);
    }
    w.check = mce::ecc_check(w.data);
    repaired[address] = w;
    input.quarantined.insert(e.node);
    note("node " + std::to_string(e.node) + " (" + e.order + ") quarantined, its word " + std::to_string(e.word) +
         " shown to the walk as before the error");
  }
  input.read = [repaired](uint32_t address) {
    auto it = sram.era.find(address);
    if (it == sram.era.end() || it->second != sram.resets) return mce::SramWord();
    auto fixed = repaired.find(address);
    if (fixed != repaired.end()) return fixed->second;
    return sram.word(address);
  };
  for (int lane = 0; lane < 4; lane++) {
    input.lanes[lane].commit_total.resize(4096);
    input.lanes[lane].queue_entry.resize(4096);
    for (int i = 0; i < 4096; i++) {
      int total = 0;
      long long queue = 0;
      tb_read_table(lane, i, &total, &queue);
      input.lanes[lane].commit_total[i] = uint32_t(total);
      input.lanes[lane].queue_entry[i] = uint64_t(queue) & 0xFFFFFFFFFFull;
    }
  }
  input.node_limit = bump;
  auto faults = mce::integrity_walk(input);
  auto book = mce::compare_book(*model, input);
  faults.insert(faults.end(), book.begin(), book.end());
  note("integrity walk over nodes 1 to " + std::to_string(bump - 1) + ": " + std::to_string(faults.size()) +
       " faults");
  for (size_t i = 0; i < faults.size() && i < 8; i++) note("  " + mce::fault_text(faults[i]));
  if (!faults.empty()) fail("integrity walk: " + mce::fault_text(faults[0]));
}

struct FinalReads {
  uint32_t ecc_uncorrectable = 0;
  uint32_t free_count = 0;
  uint32_t bump = 1;
  uint32_t quarantined = 0;
} final_reads;

// Every latency bound and every expectation is judged, after a failure of the
// end-of-case checks too, so that a known miss can be held to the one check
// that it names.
bool judge_case() {
  struct Over {
    long long worst = 0, bound = 0;
    std::string order;
    int count = 0;
  };
  std::map<std::string, Over> over;
  // the bound is for resting orders, since an order that crosses may wait on a hold
  for (auto& entry : orders) {
    OrderInfo& o = entry.second;
    if (o.bound == 0 || !o.acked || o.aggressor_filled != 0 || o.latency < 0) continue;
    if (o.latency > resting_max) {
      resting_max = o.latency;
      resting_max_order = o.name;
    }
    if (o.latency <= o.bound) continue;
    Over& v = over[o.bound_check];
    v.count++;
    if (o.latency > v.worst) {
      v.worst = o.latency;
      v.bound = o.bound;
      v.order = o.name;
    }
  }
  note("acknowledgements measured " + std::to_string(acks_measured) + ", largest latency " +
       std::to_string(latency_max / NS) + " ns (" + (latency_max_order.empty() ? "-" : latency_max_order) +
       "), of resting orders " + std::to_string(resting_max / NS) + " ns (" +
       (resting_max_order.empty() ? "-" : resting_max_order) + ")");
  for (auto& entry : over) {
    const Over& v = entry.second;
    std::string others = v.count > 1 ? ", " + std::to_string(v.count - 1) + " more orders over it" : "";
    fail_check(entry.first, std::to_string(v.worst / NS) + "ns",
               "resting order " + v.order + " acknowledged after " + std::to_string(v.worst / NS) + " ns, bound " +
                   std::to_string(v.bound / NS) + " ns" + others);
  }

  for (auto& e : expectations) {
    current_line = e.line;
    expect_figure = "-";
    std::string problem;
    try {
      problem = e.check();
    } catch (const std::exception& error) {
      problem = error.what();
    }
    if (!problem.empty()) fail_check(e.name, expect_figure, "line " + std::to_string(e.line) + " (" + e.text + "): " + problem);
  }
  return true;
}

void add_final() {
  add_step(-1, "final quiet", [](long long now) {
    return phys_idle() && tx_idle() && now - last_tx_activity >= 10 * US;
  });
  if (loopback) {
    add_step(-1, "loopback count", [](long long) {
      uint64_t sent = 0;
      for (auto& p : phys) sent += p.good_sent + p.bad_sent;
      note("looped back " + std::to_string(looped_frames) + " of " + std::to_string(sent) + " frames");
      if (looped_frames != sent) fail("looped back " + std::to_string(looped_frames) + " of " + std::to_string(sent) + " frames");
      return true;
    });
    return;
  }
  add_step(-1, "receive counters", [](long long) {
    for (int link = 0; link < LINKS; link++) {
      PhyState& phy = phys[link];
      if (phy.good_sent + phy.bad_sent == 0) continue;
      uint32_t base = 0x0040 + 8 * uint32_t(link);
      bool exact = !resets_seen && phy.aborted == 0;
      reg_read(base + 4, [link, exact](uint32_t good) {
        note("link " + std::to_string(link) + " RX_GOOD " + std::to_string(good) + ", sent " +
             std::to_string(phys[link].good_sent));
        if (exact && good != phys[link].good_sent) fail("link " + std::to_string(link) + " RX_GOOD " + std::to_string(good) + ", sent " + std::to_string(phys[link].good_sent));
      });
      reg_read(base + 5, [link, exact](uint32_t bad) {
        note("link " + std::to_string(link) + " RX_BAD " + std::to_string(bad) + ", sent " +
             std::to_string(phys[link].bad_sent));
        if (exact && bad != phys[link].bad_sent) fail("link " + std::to_string(link) + " RX_BAD " + std::to_string(bad) + ", sent " + std::to_string(phys[link].bad_sent));
      });
      reg_read(base + 6, [link](uint32_t overflow) {
        if (overflow != 0) {
          note("link " + std::to_string(link) + " RX_OVERFLOW " + std::to_string(overflow));
          if (!allow_overflow) fail("link " + std::to_string(link) + " dropped " + std::to_string(overflow) + " good frames for overflow");
        }
      });
      if (!exact) note("link " + std::to_string(link) + " counters not compared after a reset or a cut frame");
    }
    return true;
  });
  add_step(-1, "sram and free list registers", [](long long) {
    reg_read(0x0081, [](uint32_t v) { final_reads.ecc_uncorrectable = v; });
    reg_read(0x0090, [](uint32_t v) { final_reads.free_count = v; });
    reg_read(0x0091, [](uint32_t v) { final_reads.bump = v; });
    reg_read(0x0092, [](uint32_t v) { final_reads.quarantined = v; });
    return true;
  });
  add_step(-1, "final checks", [](long long) {
    note("sram: " + std::to_string(sram.reads) + " reads, " + std::to_string(sram.writes) + " writes, " +
         std::to_string(sram.unwritten_reads) + " reads of never-written words");
    if (final_reads.ecc_uncorrectable != 0 && !allow_ecc)
      fail("ECC_UNCORRECTABLE " + std::to_string(final_reads.ecc_uncorrectable));
    if (failed()) return judge_case();
    if (!md_pending.empty())
      fail("link 4: " + std::to_string(md_pending.size()) + " level updates taken from the lanes never sent whole, the oldest " +
           level_text(md_pending.front()));
    if (failed()) return judge_case();
    if (!checker->finish()) fail("records: " + checker->first_error());
    if (failed()) return judge_case();
    if (!model->faults().empty()) fail("model: " + model->faults()[0]);
    if (failed()) return judge_case();
    if (final_reads.bump < 1 || final_reads.bump > (1u << 20)) fail("BUMP_POINTER " + hex(final_reads.bump));
    if (failed()) return judge_case();
    integrity(final_reads.bump);
    if (failed()) return judge_case();
    // after kills the count is exact only once every walk has ended, with
    // the journal nodes that no login has read yet counted as held
    bool walks_over = true;
    uint32_t journal = 0;
    for (int s = 0; s < 64; s++) {
      walks_over &= walks_done[s] >= kills_started[s];
      if (journal_traded[s] > summaries_seen[s]) journal += journal_traded[s] - summaries_seen[s];
    }
    if (!kills_seen || walks_over) {
      // up to four nodes a lane wait in the allocation FIFOs, neither free nor in use
      uint32_t held = model->live_orders() + journal + freelist_skipped;
      uint32_t want = 1048575u - held - final_reads.quarantined;
      note("FREE_COUNT " + std::to_string(final_reads.free_count) + " with " + std::to_string(held) + " nodes held");
      if (final_reads.free_count > want || final_reads.free_count + 16 < want)
        fail("FREE_COUNT " + std::to_string(final_reads.free_count) + " with " + std::to_string(held) +
             " orders resting, expected " + std::to_string(want - 16) + " to " + std::to_string(want));
    }
    return judge_case();
  });
}

// one line per order or cancel message: the harness of the full-load runs
// compares the delays of two runs and the latencies inside a walk
void write_delays() {
  if (delays_path.empty()) return;
  FILE* out = fopen(delays_path.c_str(), "w");
  if (!out) {
    printf("cannot write %s\n", delays_path.c_str());
    return;
  }
  fprintf(out, "# name session seq kind frame_end_ps first_out_ps resting_ack\n");
  for (auto& entry : orders) {
    const OrderInfo& o = entry.second;
    if (o.frame_end < 0 || !o.sent) continue;
    bool resting = o.acked && o.aggressor_filled == 0 && !o.is_cancel;
    fprintf(out, "%s %d %u %s %lld %lld %d\n", o.name.c_str(), o.session, o.seq, o.is_cancel ? "cancel" : "new",
            o.frame_end, o.first_out, resting ? 1 : 0);
  }
  fclose(out);
}

void report() {
  for (int s = 0; s < 64; s++)
    if (kills_started[s] > walks_done[s])
      measures.push_back("walk session=" + std::to_string(s) + " start=" + std::to_string(killing_start[s]) +
                         " kill_write=" + std::to_string(kill_write_end[s]) + " done=-1");
  for (int s = 0; s < 64; s++)
    if (logout_time[s] >= 0) measures.push_back("logout session=" + std::to_string(s) + " at=" + std::to_string(logout_time[s]));
  for (int p = 0; p < 4; p++)
    if (down_event_time[p] >= 0)
      measures.push_back("down port=" + std::to_string(p) + " event=" + std::to_string(down_event_time[p]) +
                         " declared=" + std::to_string(port_down_time[p]));
  for (auto& m : measures) printf("MEASURE %s\n", m.c_str());
  write_delays();
  if (failed()) {
    // a failure outside the named checks is named by where it was found
    size_t count = check_failures.size();
    if (!first_failure_named) {
      printf("CHECK FAIL %s - %s\n", failure_line == -1 ? "end" : "run", first_failure.c_str());
      count++;
    }
    for (auto& c : check_failures) printf("CHECK FAIL %s %s %s\n", c.name.c_str(), c.figure.c_str(), c.text.c_str());
    std::string more = count > 1 ? " (" + std::to_string(count) + " checks failed)" : "";
    printf("RESULT FAIL %s line %d: %s%s\n", case_name.c_str(), failure_line, first_failure.c_str(), more.c_str());
  } else {
    printf("RESULT PASS %s acks %llu latency_max %lld ns (%s) resting %lld ns (%s) records %llu checked %llu "
           "market %llu sim %.1f us\n",
           case_name.c_str(), (unsigned long long)acks_measured, latency_max / NS,
           latency_max_order.empty() ? "-" : latency_max_order.c_str(), resting_max / NS,
           resting_max_order.empty() ? "-" : resting_max_order.c_str(), (unsigned long long)tx_records_total,
           (unsigned long long)checker->records_checked(), (unsigned long long)md_records, double(sim_now) / US);
  }
  fflush(stdout);
}

}

// entry points from tb_top

extern "C" void tb_start(int variant_code) {
  variant = char(variant_code);
  for (int n = 0; n < LINKS; n++) {
    mac_source[n] = 0x020000000000ull | uint64_t(n);
    mac_peer[n] = 0xFFFFFFFFFFFFull;
  }
  const double centers[LINKS] = {-60.0, 40.0, -20.0, 70.0, 0.0};
  for (int n = 0; n < LINKS; n++) {
    phys[n].ppm_center = centers[n];
    phys[n].ppm_amplitude = 25.0;
    phys[n].drift_period = double(30 + 7 * n) * US;
  }
  for (auto& k : kill_time) k = -1;
  for (int s = 0; s < 64; s++) {
    kill_write_end[s] = killing_start[s] = walk_end[s] = logout_time[s] = logout_sent[s] = -1;
    kills_started[s] = walks_done[s] = walk_pairs[s] = 0;
    journal_traded[s] = summaries_seen[s] = 0;
    login_in[s] = completion_at[s] = -1;
    summaries_before_login[s] = completion_summaries[s] = 0;
    for (int n = 0; n <= 6; n++) walk_blocks[s][n] = walk_blocks_replayed[s][n] = 0;
  }
  for (int n = 0; n < 5; n++) {
    blocks_deferred[n] = frame_places_before[n] = 0;
    frame_end_before[n] = -1;
  }
  {
    const char* delays = Verilated::commandArgsPlusMatch("delays=");
    if (delays && *delays) delays_path = std::string(delays).substr(8);
  }
  for (auto& t : last_inbound) t = 0;
  for (auto& t : last_record) t = 0;
  model = std::make_unique<mce::BookModel>(variant);
  checker = std::make_unique<mce::Checker>(*model);
  deadline = 2000 * US;

  loopback = std::string(Verilated::commandArgsPlusMatch("loopback")) == "+loopback";
  verbose = std::string(Verilated::commandArgsPlusMatch("verbose")) == "+verbose";
  // The design holds phy_reset_n low for about 10 ms after power-up, which
  // would dominate every case, so the PHYs ignore it unless asked.
  honour_phy_reset = std::string(Verilated::commandArgsPlusMatch("phy_reset")) == "+phy_reset";
  const char* arg = Verilated::commandArgsPlusMatch("case=");
  if (!arg || !*arg) {
    fail("no +case=FILE given");
    return;
  }
  case_path = std::string(arg).substr(6);
  case_name = case_path.substr(case_path.find_last_of('/') + 1);
  if (case_name.size() > 5 && case_name.substr(case_name.size() - 5) == ".case")
    case_name = case_name.substr(0, case_name.size() - 5);
  std::ifstream in(case_path);
  if (!in) {
    fail("cannot read " + case_path);
    return;
  }
  add_startup();
  std::string text;
  int line = 0;
  try {
    // repeat N ... end runs its lines N times with $i replaced by 0 to N-1
    std::vector<std::pair<int, std::string>> body;
    int repeats = -1;
    while (std::getline(in, text)) {
      line++;
      current_line = line;
      std::istringstream words(text.substr(0, text.find('#')));
      std::string first;
      words >> first;
      if (first == "repeat") {
        if (repeats >= 0) throw std::runtime_error("repeat inside repeat");
        std::string count;
        words >> count;
        repeats = int(parse_number(count));
        body.clear();
        continue;
      }
      if (first == "end" && repeats >= 0) {
        for (int i = 0; i < repeats; i++)
          for (auto& entry : body) {
            std::string expanded = entry.second;
            for (size_t at = expanded.find("$i"); at != std::string::npos; at = expanded.find("$i", at))
              expanded.replace(at, 2, std::to_string(i));
            current_line = entry.first;
            parse_line(entry.first, expanded);
          }
        repeats = -1;
        continue;
      }
      if (repeats >= 0) body.emplace_back(line, text);
      else parse_line(line, text);
    }
    if (repeats >= 0) throw std::runtime_error("repeat without end");
  } catch (const std::exception& e) {
    fail("line " + std::to_string(line) + ": " + e.what());
    return;
  }
  add_final();
  note("case " + case_name + ", variant " + std::string(1, variant) + ", " + std::to_string(steps.size()) + " steps");
}

extern "C" int tb_next(long long now, long long* arg0, long long* arg1) {
  sim_now = now;
  if (pending_after) {
    auto after = pending_after;
    pending_after = nullptr;
    after(now);
  }
  while (true) {
    if (!actions.empty()) {
      Action a = actions.front();
      actions.pop_front();
      pending_after = a.after;
      *arg0 = a.arg0;
      *arg1 = a.arg1;
      return a.code;
    }
    if (done) return END;
    if (failed() || step_index >= steps.size()) {
      report();
      done = true;
      return END;
    }
    if (now > deadline) {
      const Step& s = steps[step_index];
      fail("time-out at " + at_time(now) + " in " + (s.line > 0 ? "line " + std::to_string(s.line) + " (" + s.text + ")" : s.text));
      continue;
    }
    Step& s = steps[step_index];
    current_line = s.line;
    bool complete = false;
    try {
      complete = s.run(now);
    } catch (const std::exception& e) {
      fail(std::string("line ") + std::to_string(s.line) + ": " + e.what());
      continue;
    }
    if (complete) {
      step_index++;
      poll_start = -1;
      continue;
    }
    if (actions.empty()) push(WAIT, 100 * NS);
  }
}

extern "C" void tb_reg_result(int, int data, long long) { last_read = uint32_t(data); }

extern "C" void tb_freelist_jumped(int skipped, long long now) {
  sim_now = now;
  jump_skipped = skipped;
}

extern "C" void tb_lane_admitted(int lane, int port, long long now) {
  sim_now = now;
  if (model->queued(port, lane) == 0) {
    fail("lane " + std::to_string(lane) + " admitted an operation from port " + std::to_string(port) +
         " that the model has not queued");
    return;
  }
  model->lane_admitted(lane, port);
}

extern "C" void tb_lane_held(int lane, int port, long long now) {
  sim_now = now;
  if (model->queued(port, lane) == 0) {
    fail("lane " + std::to_string(lane) + " held an operation from port " + std::to_string(port) +
         " that the model has not queued");
    return;
  }
  model->lane_held(lane, port);
}

extern "C" void tb_lane_resumed(int lane, int parked, int port, long long now) {
  sim_now = now;
  if (parked)
    model->lane_unparked(lane, port);
  else
    model->lane_resumed(lane);
}

extern "C" void tb_quarantined(int node, long long now) {
  (void)now;
  model->quarantined(uint32_t(node));
}

extern "C" void tb_walker_admitted(int lane, int order_id, long long now) {
  sim_now = now;
  model->walker_admitted(lane, uint32_t(order_id));
}

extern "C" void tb_walk_done(int session, int cancelled, int traded, long long now) {
  sim_now = now;
  walk_end[session] = now;
  walks_done[session]++;
  journal_traded[session] += uint32_t(traded);
  measures.push_back("walk session=" + std::to_string(session) + " start=" + std::to_string(killing_start[session]) +
                     " kill_write=" + std::to_string(kill_write_end[session]) + " done=" + std::to_string(now) +
                     " cancelled=" + std::to_string(cancelled) + " traded=" + std::to_string(traded));
  note("walk of session " + std::to_string(session) + " done, " + std::to_string(cancelled) + " cancelled, " +
       std::to_string(traded) + " traded");
  model->walk_done(session, uint32_t(cancelled), uint32_t(traded));
}

extern "C" void tb_port_down(int port, int level, long long now) {
  sim_now = now;
  note("port " + std::to_string(port) + (level ? " declared down" : " back up"));
  port_declared_down[port] = level != 0;
  if (level) {
    port_down_time[port] = now;
    model->port_down(port);
  } else {
    port_up_time[port] = now;
  }
}

extern "C" void tb_kill(int session, long long now) {
  sim_now = now;
  kills_seen = true;
  kill_time[session] = now;
  note("kill of session " + std::to_string(session));
  model->kill(session, mce::CX_KILL);
}

extern "C" void tb_killing(long long sessions_now, long long now) {
  sim_now = now;
  uint64_t rising = uint64_t(sessions_now) & ~killing_state;
  killing_state = uint64_t(sessions_now);
  for (int s = 0; s < 64; s++) {
    if (!(rising >> s & 1)) continue;
    kills_seen = true;
    killing_start[s] = now;
    kills_started[s]++;
    bool by_command = kill_time[s] >= 0 && now - kill_time[s] < 5 * US;
    bool by_link = port_down_time[s >> 4] >= 0 && now - port_down_time[s >> 4] < 5 * US;
    bool by_logout = logout_sent[s] >= 0 && now - logout_sent[s] < 5 * US;
    if (by_command || by_link || by_logout) continue;
    // nothing else explains it, so it must be a heartbeat lapse; a lapse can
    // follow an interval write at once
    long long silent = now - last_inbound[s];
    long long since = now - std::max(last_inbound[s], heartbeat_written);
    note("session " + std::to_string(s) + " killed for heartbeat lapse after " + std::to_string(silent / NS) + " ns of silence");
    if (silent < 3 * heartbeat_interval - 2 * US || since > 3 * heartbeat_interval + 5 * US)
      fail("session " + std::to_string(s) + " killed without a command or link down after " +
           std::to_string(silent / NS) + " ns of silence, heartbeat interval " + std::to_string(heartbeat_interval / NS) + " ns");
    model->kill(s, mce::CX_HEARTBEAT);
  }
}

extern "C" void tb_reset_edge(int domain, int level, long long now) {
  sim_now = now;
  if (now > 0 && step_index > 2) note(std::string(domain_names[domain]) + " reset " + (level ? "asserted" : "released"));
  if (step_index > 2) resets_seen = true;
  // a core reset reaches the transmitters too, so either may cut a frame
  if (domain == 0)
    for (auto& phy : phys) {
      phy.tx_reset_core = level != 0;
      phy.tx_reset = phy.tx_reset_core || phy.tx_reset_own;
    }
  if (domain == 6 && level) md_after_tx_reset = true;
  if (domain == 6 && !level && step_index > 2) md_tx_release = now;
  if (domain >= 2 && domain <= 6) {
    PhyState& phy = phys[domain - 2];
    phy.tx_reset_own = level != 0;
    phy.tx_reset = phy.tx_reset_core || phy.tx_reset_own;
    if (!level && phy.tx_cut) note("link " + std::to_string(domain - 2) + ": " + std::to_string(phy.tx_cut) + " transmit frames cut by reset so far");
  }
  if (domain == 0 && !level && step_index > 2) core_release_time = now;
  if (domain == 0 && level) {
    sram.resets++;
    model->core_reset();
    checker->core_reset();
    md_after_tx_reset = false;
    md_skipped = 0;
    md_next = 1;
    md_pending.clear();
    md_delivered.clear();
    for (int n = 0; n < LINKS; n++) tx_frames_base[n] = phys[n].tx_frames;
    for (auto& s : sessions) s.next_outbound = 1;
    by_id.clear();
    walk_records.clear();
  }
}

extern "C" void tb_level_taken(int instrument, int side, int price, int total, long long now) {
  sim_now = now;
  LevelUpdate u;
  u.instrument = instrument;
  u.side = side;
  u.price = price;
  u.total = uint32_t(total);
  u.taken = now;
  md_pending.push_back(u);
}

extern "C" void tb_first_access(int domain, int seen, long long now) {
  sim_now = now;
  if (step_index <= 2) return;
  if (seen < 0) {
    int link = domain - 7;
    seen = phys[link].active || !phys[link].queue.empty();
  }
  first_access[domain].releases++;
  if (seen) first_access[domain].offered++;
  note(std::string(domain_names[domain]) + " out of reset, transfer offered in the first cycle: " + (seen ? "yes" : "no"));
}
