#include "mce_model.h"
#include "walk_records.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using namespace mce;

namespace {

const int port = 1;
const int places_per_frame = 64;

using Place = std::array<uint8_t, 16>;

void put32(uint8_t* b, uint32_t v) {
  b[0] = uint8_t(v >> 24);
  b[1] = uint8_t(v >> 16);
  b[2] = uint8_t(v >> 8);
  b[3] = uint8_t(v);
}

struct Order {
  int session;
  int instrument;
  uint32_t quantity;
  uint32_t id;
  uint32_t client_ref;
};

// Sessions 17 and 18 rest a0 to a8 and b0 to b2, each acknowledged, and are
// then killed by command and walked in name order. A stream gives the
// records that follow, numbered as the design numbers them.
struct Run {
  bool split;
  BookModel model;
  Checker checker;
  std::map<std::string, Order> orders;
  std::map<int, uint32_t> inbound;
  std::map<int, uint32_t> outbound;
  bench::WalkRecords splitter;
  std::string refusal;

  explicit Run(bool through_splitter)
      : split(through_splitter), model('A', options()), checker(model),
        splitter([this](uint32_t id, uint32_t& quantity) {
          for (const auto& entry : orders)
            if (entry.second.id == id) {
              quantity = entry.second.quantity;
              return true;
            }
          return false;
        }) {}

  static Options options() {
    // the completion record follows the replay at once, as no lane is modelled
    Options o;
    o.journal_read_via_port_queue = false;
    return o;
  }

  bool refuse(const std::string& text) {
    if (refusal.empty()) refusal = text;
    return false;
  }

  bool deliver(const uint8_t* record) {
    if (!split) return checker.record(port, record) || refuse(checker.first_error());
    for (auto& one : splitter.translate(record))
      if (!checker.record(port, one.data())) return refuse(checker.first_error());
    return true;
  }

  bool design(uint8_t type, int session, uint8_t reason, uint32_t word8, uint32_t word12) {
    Record r;
    r.type = type;
    r.session = uint8_t(session);
    r.reason = reason;
    r.sequence = outbound[session]++;
    r.word8 = word8;
    r.word12 = word12;
    uint8_t bytes[16];
    r.encode(bytes);
    return deliver(bytes);
  }

  void message(int session, Message m) {
    if (split) splitter.translate_message(session, m.data());
    model.message(port, m);
  }

  void admit() {
    for (int lane = 0; lane < LANES; lane++)
      while (model.queued(port, lane) > 0) model.lane_admitted(lane, port);
  }

  bool login(int session, uint32_t next) {
    message(session, msg::login(session & 15, inbound[session]++, 0, next));
    uint32_t number = outbound[session];
    bool taken = design(REC_LOGIN_ACK, session, 0, inbound[session], number);
    outbound[session] = number;
    return taken;
  }

  bool rest(const std::string& name, int session, int instrument, uint32_t quantity) {
    uint32_t ref = 1000 + uint32_t(orders.size());
    uint32_t node = 100 + uint32_t(orders.size());
    uint32_t tag = 4 + uint32_t(instrument & 3);
    orders[name] = {session, instrument, quantity, node << 12 | tag, ref};
    message(session, msg::new_order(session & 15, inbound[session]++, instrument, 1, false, 25, quantity, ref));
    admit();
    return design(REC_ACK, session, 0, orders[name].id, ref);
  }

  bool setup() {
    outbound[17] = outbound[18] = outbound[19] = 1;
    inbound[17] = inbound[18] = 1;
    if (!login(17, 1) || !login(18, 1)) return false;
    for (int i = 0; i < 9; i++)
      if (!rest("a" + std::to_string(i), 17, 32 + i, uint32_t(i + 1))) return false;
    for (int i = 0; i < 3; i++)
      if (!rest("b" + std::to_string(i), 18, 48 + i, 2)) return false;
    model.kill(17, CX_KILL);
    model.kill(18, CX_KILL);
    admit();
    for (const char* name : {"a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7", "a8", "b0", "b1", "b2"}) {
      const Order& o = orders.at(name);
      model.walker_admitted(o.instrument & 3, o.id);
    }
    return true;
  }

  uint32_t id(const std::string& field) {
    if (field == "0") return 0;
    auto it = orders.find(field);
    if (it == orders.end()) throw std::runtime_error("unknown order " + field);
    return it->second.id;
  }

  uint32_t open(const std::string& name) { return orders.at(name).quantity; }

  // a frame's places, walked as the transmit check walks them: a block takes
  // the place after its own, which must be in the same frame
  bool frame(const std::vector<Place>& places) {
    if (places.size() > size_t(places_per_frame))
      return refuse("frame of " + std::to_string(places.size()) + " record places");
    for (size_t k = 0; k < places.size(); k++) {
      if (places[k][0] != 0x8B) {
        if (!deliver(places[k].data())) return false;
        continue;
      }
      if (k + 1 == places.size()) return refuse("walk cancel block in the last place of its frame");
      uint8_t block[32];
      std::copy(places[k].begin(), places[k].end(), block);
      std::copy(places[k + 1].begin(), places[k + 1].end(), block + 16);
      if (!deliver(block)) return false;
      k++;
    }
    return true;
  }

  bool finish() {
    for (const auto& entry : model.touched_levels()) {
      Record r;
      r.type = REC_LEVEL;
      r.reason = uint8_t((entry.first >> 16) & 1);
      r.sequence = uint32_t(checker.updates_checked() + 1);
      r.word8 = (entry.first >> 17) << 16 | (entry.first & 0xFFFF);
      r.word12 = uint32_t(entry.second);
      if (!checker.market_data(r)) return refuse(checker.first_error());
    }
    return checker.finish() || refuse(checker.first_error());
  }
};

Place header(uint8_t type, int session, uint8_t reason, uint32_t sequence) {
  Place p{};
  p[0] = type;
  p[1] = uint8_t(session);
  p[2] = reason;
  put32(&p[4], sequence);
  return p;
}

int number(const std::string& text) { return std::stoi(text, nullptr, 0); }

// A stream has one line per record, in wire order, with order names (a0 to
// a8, b0 to b2) or 0 for order IDs:
//   block S R SEQ ID ID ID ID ID ID   walk cancel block, two places
//   head S R SEQ ID ID, tail ID ID ID ID   the two places of a block apart
//   pair S R SEQ ID ID, cancel S R SEQ ID, logout S R SEQ, accepted S SEQ
//   completion S R SEQ CANCELLED TRADED, heartbeats S SEQ COUNT
//   frame                             the next record starts a new frame
//   walked S CANCELLED TRADED, login S NEXT   walk end and login message
// A walk end or a login also ends the frame. The stream is taken when
// every record is, and nothing that the model expects is missing at the end.
bool play(const std::string& path, bool split, std::string& outcome) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  Run run(split);
  if (!run.setup()) throw std::runtime_error("set-up refused: " + run.refusal);

  std::vector<Place> places;
  auto close = [&]() {
    bool taken = places.empty() || run.frame(places);
    places.clear();
    return taken;
  };
  bool taken = true;
  std::string line;
  int line_number = 0;
  while (taken && std::getline(in, line)) {
    line_number++;
    std::istringstream words(line.substr(0, line.find('#')));
    std::vector<std::string> t;
    for (std::string w; words >> w;) t.push_back(w);
    if (t.empty()) continue;
    const std::string& op = t[0];
    std::string where = path + ":" + std::to_string(line_number);
    auto need = [&](size_t count) {
      if (t.size() != count) throw std::runtime_error(where + ": " + op + " takes " + std::to_string(count - 1) + " fields");
    };

    if (op == "frame") {
      taken = close();
    } else if (op == "block" || op == "head") {
      need(op == "block" ? 10 : 6);
      Place first = header(0x8B, number(t[1]), uint8_t(number(t[2])), uint32_t(number(t[3])));
      put32(&first[8], run.id(t[4]));
      put32(&first[12], run.id(t[5]));
      places.push_back(first);
      if (op == "block") {
        Place second{};
        for (int k = 0; k < 4; k++) put32(&second[size_t(4 * k)], run.id(t[size_t(6 + k)]));
        places.push_back(second);
      }
    } else if (op == "tail") {
      need(5);
      Place second{};
      for (int k = 0; k < 4; k++) put32(&second[size_t(4 * k)], run.id(t[size_t(1 + k)]));
      places.push_back(second);
    } else if (op == "pair") {
      need(6);
      Place p = header(REC_WALK_CANCEL, number(t[1]), uint8_t(number(t[2])), uint32_t(number(t[3])));
      put32(&p[8], run.id(t[4]));
      put32(&p[12], run.id(t[5]));
      places.push_back(p);
    } else if (op == "cancel") {
      need(5);
      Place p = header(REC_CANCEL, number(t[1]), uint8_t(number(t[2])), uint32_t(number(t[3])));
      put32(&p[8], run.id(t[4]));
      put32(&p[12], run.open(t[4]) << 16);
      places.push_back(p);
    } else if (op == "heartbeats") {
      need(4);
      for (int k = 0; k < number(t[3]); k++) places.push_back(header(REC_HEARTBEAT, number(t[1]), 0, uint32_t(number(t[2]))));
    } else if (op == "logout") {
      need(4);
      places.push_back(header(REC_LOGOUT, number(t[1]), uint8_t(number(t[2])), uint32_t(number(t[3]))));
    } else if (op == "accepted") {
      need(3);
      int session = number(t[1]);
      Place p = header(REC_LOGIN_ACK, session, 0, uint32_t(number(t[2])));
      put32(&p[8], run.inbound[session]);
      put32(&p[12], uint32_t(number(t[2])));
      places.push_back(p);
    } else if (op == "completion") {
      need(6);
      Place p = header(REC_COMPLETION, number(t[1]), uint8_t(number(t[2])), uint32_t(number(t[3])));
      put32(&p[8], uint32_t(number(t[4])));
      put32(&p[12], uint32_t(number(t[5])));
      places.push_back(p);
    } else if (op == "walked") {
      need(4);
      taken = close();
      run.model.walk_done(number(t[1]), uint32_t(number(t[2])), uint32_t(number(t[3])));
    } else if (op == "login") {
      need(3);
      taken = close();
      int session = number(t[1]);
      run.message(session, msg::login(session & 15, run.inbound[session]++, 0, uint32_t(number(t[2]))));
    } else {
      throw std::runtime_error(where + ": unknown line " + op);
    }
  }
  if (taken) taken = close() && run.finish();
  outcome = taken ? "taken" : "refused: " + run.refusal.substr(0, run.refusal.find('\n'));
  return taken;
}

}

int main(int argc, char** argv) {
  int passed = 0, failed = 0;
  for (int a = 1; a < argc; a++) {
    std::string path = argv[a];
    std::string name = path.substr(path.find_last_of('/') + 1);
    bool good = name.rfind("good_", 0) == 0;
    bool bad = name.rfind("bad_", 0) == 0;
    for (bool split : {true, false}) {
      std::string label = name + (split ? " (splitter)" : " (checker)");
      std::string outcome;
      bool ok = false;
      try {
        if (!good && !bad) throw std::runtime_error("a stream's name starts with good_ or bad_");
        ok = play(path, split, outcome) == good;
      } catch (const std::exception& e) {
        outcome = std::string("cannot run: ") + e.what();
      }
      std::printf("%s  %s: %s\n", ok ? "pass" : "FAIL", label.c_str(), outcome.c_str());
      (ok ? passed : failed)++;
    }
  }
  if (argc < 2) {
    std::printf("FAIL  no stream given\n");
    failed++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
