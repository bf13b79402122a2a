#include "mce_model.h"

#include <algorithm>
#include <cstdio>

namespace mce {

namespace {

uint32_t be16(const uint8_t* p) { return uint32_t(p[0]) << 8 | p[1]; }
uint32_t be32(const uint8_t* p) { return uint32_t(p[0]) << 24 | uint32_t(p[1]) << 16 | uint32_t(p[2]) << 8 | p[3]; }

void put16(uint8_t* p, uint32_t v) { p[0] = uint8_t(v >> 8); p[1] = uint8_t(v); }
void put32(uint8_t* p, uint32_t v) { p[0] = uint8_t(v >> 24); p[1] = uint8_t(v >> 16); p[2] = uint8_t(v >> 8); p[3] = uint8_t(v); }

std::string hex32(uint32_t v) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", v);
  return text;
}

Message header(uint8_t type, int session, uint32_t sequence) {
  Message m{};
  m[0] = type;
  m[1] = uint8_t(session & 15);
  put32(&m[2], sequence);
  return m;
}

}

// geometry

Geometry::Geometry(char v)
    : variant(v == 'B' ? 'B' : 'A'),
      instruments(v == 'B' ? 64 : 256),
      levels(v == 'B' ? 128 : 32),
      index_bits(v == 'B' ? 7 : 5) {}

uint32_t Geometry::level_address(int instrument, int side, int index) const {
  return uint32_t(instrument >> 2) << (index_bits + 1) | uint32_t(side & 1) << index_bits |
         uint32_t(index & (levels - 1));
}

void Geometry::split_level_address(uint32_t address, int& instrument_in_lane, int& side, int& index) const {
  index = int(address & uint32_t(levels - 1));
  side = int(address >> index_bits) & 1;
  instrument_in_lane = int(address >> (index_bits + 1)) & ((1 << (11 - index_bits)) - 1);
}

// records

Record Record::decode(const uint8_t* bytes) {
  Record r;
  r.type = bytes[0];
  r.session = bytes[1];
  r.reason = bytes[2];
  r.byte3 = bytes[3];
  r.sequence = be32(bytes + 4);
  r.word8 = be32(bytes + 8);
  r.word12 = be32(bytes + 12);
  if (r.type == REC_WALK_BLOCK)
    for (size_t k = 0; k < 4; k++) r.more[k] = be32(bytes + 16 + 4 * k);
  return r;
}

void Record::encode(uint8_t* bytes) const {
  bytes[0] = type;
  bytes[1] = session;
  bytes[2] = reason;
  bytes[3] = byte3;
  put32(bytes + 4, sequence);
  put32(bytes + 8, word8);
  put32(bytes + 12, word12);
  if (type == REC_WALK_BLOCK)
    for (size_t k = 0; k < 4; k++) put32(bytes + 16 + 4 * k, more[k]);
}

Record Record::from_words(uint64_t high, uint64_t low) {
  uint8_t bytes[32] = {};
  for (int i = 0; i < 8; i++) {
    bytes[i] = uint8_t(high >> (56 - 8 * i));
    bytes[8 + i] = uint8_t(low >> (56 - 8 * i));
  }
  return decode(bytes);
}

bool Record::operator==(const Record& other) const {
  return type == other.type && session == other.session && reason == other.reason &&
         byte3 == other.byte3 && sequence == other.sequence && word8 == other.word8 &&
         word12 == other.word12 && more == other.more;
}

std::string Record::text() const {
  char text[160];
  switch (type) {
  case REC_ACK:
    std::snprintf(text, sizeof text, "ack s=%u seq=%u id=%s ref=%u", session, sequence, hex32(word8).c_str(), word12);
    break;
  case REC_REJECT:
    std::snprintf(text, sizeof text, "reject s=%u seq=%u reason=%u ref=%u detail=%s", session, sequence, reason,
                  word8, hex32(word12).c_str());
    break;
  case REC_FILL:
    std::snprintf(text, sizeof text, "fill s=%u seq=%u %s id=%s qty=%u price=%u", session, sequence,
                  (reason & 1) ? "aggressor" : "passive", hex32(word8).c_str(), word12 >> 16, word12 & 0xFFFF);
    break;
  case REC_CANCEL:
    std::snprintf(text, sizeof text, "cancel s=%u seq=%u reason=%u id=%s qty=%u low=%u", session, sequence, reason,
                  hex32(word8).c_str(), word12 >> 16, word12 & 0xFFFF);
    break;
  case REC_SUMMARY:
    std::snprintf(text, sizeof text, "summary s=%u seq=%u id=%s remaining=%u low=%u", session, sequence,
                  hex32(word8).c_str(), word12 >> 16, word12 & 0xFFFF);
    break;
  case REC_COMPLETION:
    std::snprintf(text, sizeof text, "completion s=%u seq=%u reason=%u cancelled=%u traded=%u", session, sequence,
                  reason, word8, word12);
    break;
  case REC_HEARTBEAT:
    std::snprintf(text, sizeof text, "heartbeat s=%u next=%u", session, sequence);
    break;
  case REC_LOGIN_ACK:
    std::snprintf(text, sizeof text, "login accepted s=%u seq=%u next_in=%u next_out=%u", session, sequence, word8,
                  word12);
    break;
  case REC_LOGOUT:
    std::snprintf(text, sizeof text, "logout s=%u seq=%u reason=%u", session, sequence, reason);
    break;
  case REC_WALK_CANCEL:
    std::snprintf(text, sizeof text, "walk cancel s=%u seq=%u reason=%u id=%s id=%s", session, sequence, reason,
                  hex32(word8).c_str(), hex32(word12).c_str());
    break;
  case REC_WALK_BLOCK:
    std::snprintf(text, sizeof text, "walk cancel block s=%u seq=%u reason=%u ids=%s %s %s %s %s %s", session,
                  sequence, reason, hex32(word8).c_str(), hex32(word12).c_str(), hex32(more[0]).c_str(),
                  hex32(more[1]).c_str(), hex32(more[2]).c_str(), hex32(more[3]).c_str());
    break;
  case REC_LEVEL:
    std::snprintf(text, sizeof text, "level seq=%u instrument=%u side=%u price=%u total=%u", sequence, word8 >> 16,
                  reason, word8 & 0xFFFF, word12);
    break;
  default:
    std::snprintf(text, sizeof text, "type=0x%02x s=%u reason=%u seq=%u %s %s", type, session, reason, sequence,
                  hex32(word8).c_str(), hex32(word12).c_str());
  }
  std::string out = text;
  if (byte3 != 0) out += " byte3=" + std::to_string(byte3);
  return out;
}

// messages

namespace msg {

Message login(int session, uint32_t sequence, uint32_t token, uint32_t next_outbound) {
  Message m = header(MSG_LOGIN, session, sequence);
  put32(&m[8], token);
  put32(&m[12], next_outbound);
  return m;
}

Message logout(int session, uint32_t sequence) { return header(MSG_LOGOUT, session, sequence); }

Message heartbeat(int session, uint32_t sequence) { return header(MSG_HEARTBEAT, session, sequence); }

Message new_order(int session, uint32_t sequence, int instrument, int side, bool ioc, uint32_t price,
                  uint32_t quantity, uint32_t client_ref) {
  Message m = header(MSG_NEW_ORDER, session, sequence);
  put16(&m[8], uint32_t(instrument));
  m[10] = uint8_t(side);
  m[11] = ioc ? 1 : 0;
  put16(&m[12], price);
  put16(&m[14], quantity);
  put32(&m[16], client_ref);
  return m;
}

Message cancel(int session, uint32_t sequence, int instrument, uint32_t order_id, uint32_t client_ref) {
  Message m = header(MSG_CANCEL, session, sequence);
  put16(&m[8], uint32_t(instrument));
  put32(&m[12], order_id);
  put32(&m[16], client_ref);
  return m;
}

Message replay(int session, uint32_t sequence, uint32_t first, uint32_t count) {
  Message m = header(MSG_REPLAY, session, sequence);
  put32(&m[8], first);
  put16(&m[12], count);
  return m;
}

}

// book model

BookModel::BookModel(char variant, Options options) : geometry_(variant), options_(options) {
  core_reset();
}

void BookModel::core_reset() {
  instruments_.assign(size_t(geometry_.instruments), Instrument());
  for (Instrument& book : instruments_) {
    book.bid.assign(size_t(geometry_.levels), Level());
    book.ask.assign(size_t(geometry_.levels), Level());
  }
  for (Session& session : sessions_) session = Session();
  for (auto& port : queues_)
    for (auto& queue : port) queue.clear();
  for (auto& lane : held_) lane.clear();
  orders_.clear();
  live_ids_.clear();
  touched_.clear();
  allocated_ = 0;

  expected_.clear();
  Expected e;
  e.control = 4;
  e.serial = next_serial_++;
  expected_.push_back(e);
}

void BookModel::fault(const std::string& text) { faults_.push_back(text); }

void BookModel::emit(const Record& record, uint64_t order, bool summary, bool walker) {
  const Session& session = sessions_[record.session & 63];
  if (in_lane_ && session.dropping && lane_ >= 0 && session.lane_killing[size_t(lane_)]) return;
  Expected e;
  e.record = record;
  e.order = order;
  e.summary = summary;
  e.walker = walker;
  e.serial = next_serial_++;
  expected_.push_back(e);
}

// the completion record comes from the session unit, so it is never dropped
void BookModel::complete(int s) {
  Session& session = sessions_[size_t(s)];
  if (!session.completion_pending) return;
  Record r;
  r.type = REC_COMPLETION;
  r.session = uint8_t(s);
  r.reason = session.completion_reason;
  r.word8 = session.done_cancelled;
  r.word12 = session.done_traded;
  bool in_lane = in_lane_;
  in_lane_ = false;
  emit(r);
  in_lane_ = in_lane;
  session.completion_pending = false;
}

void BookModel::reject(int session, uint8_t reason, uint32_t client_ref, uint32_t detail) {
  Record r;
  r.type = REC_REJECT;
  r.session = uint8_t(session);
  r.reason = reason;
  r.word8 = client_ref;
  r.word12 = detail;
  emit(r);
}

std::vector<Expected> BookModel::take_expected() {
  std::vector<Expected> out;
  out.swap(expected_);
  return out;
}

void BookModel::message(int port, const uint8_t bytes[32]) {
  if (port < 0 || port >= PORTS) {
    fault("message on port " + std::to_string(port));
    return;
  }
  uint8_t type = bytes[0];
  int s = port * 16 + (bytes[1] & 15);
  Session& session = sessions_[s];
  uint32_t sequence = be32(bytes + 2);
  uint32_t client_ref = (type == MSG_NEW_ORDER || type == MSG_CANCEL) ? be32(bytes + 16) : 0;
  uint32_t cancel_id = type == MSG_CANCEL ? be32(bytes + 12) : 0;

  if (session.state == 2) {
    if (type == MSG_LOGIN)
      reject(s, RJ_LOGIN_WALK, 0, 0);
    else
      reject(s, RJ_KILLING, client_ref, cancel_id);
    return;
  }

  if (session.state == 0) {
    if (type != MSG_LOGIN) {
      reject(s, RJ_NOT_LOGGED, client_ref, cancel_id);
      return;
    }
    if (be32(bytes + 8) != session.token) {
      reject(s, RJ_LOGIN_TOKEN, 0, 0);
      return;
    }
    session.state = 1;
    session.expected = sequence + 1;
    session.dropping = false;

    Expected e;
    e.record.type = REC_LOGIN_ACK;
    e.record.session = uint8_t(s);
    e.record.word8 = sequence + 1;
    e.control = 1;
    e.replay_first = be32(bytes + 12);
    e.serial = next_serial_++;
    expected_.push_back(e);

    // the port places journal reads only for a login with a completion record held,
    // and queues that record once all four have been read
    if (!session.completion_pending) return;
    if (options_.journal_read_via_port_queue) {
      for (int lane = 0; lane < LANES; lane++) {
        Item item{};
        item.kind = Work::Journal;
        item.session = s;
        queues_[size_t(port)][size_t(lane)].push_back(item);
      }
      session.journal_reads = LANES;
      return;
    }
    in_lane_ = true;
    for (int lane = 0; lane < LANES; lane++) {
      lane_ = lane;
      read_journal(lane, s);
    }
    in_lane_ = false;
    lane_ = -1;
    complete(s);
    return;
  }

  // logged in
  if (sequence < session.expected) {
    session.duplicates++;
    return;
  }
  if (sequence > session.expected) {
    reject(s, RJ_SEQ_GAP, client_ref, session.expected);
    return;
  }
  session.expected++;

  switch (type) {
  case MSG_LOGIN:
    reject(s, RJ_LOGGED_IN, 0, 0);
    break;

  case MSG_LOGOUT: {
    if (options_.logout_kills) {
      start_kill(s, CX_CLIENT_LOGOUT);
      break;
    }
    session.state = 0;
    Record r;
    r.type = REC_LOGOUT;
    r.session = uint8_t(s);
    r.reason = CX_CLIENT_LOGOUT;
    emit(r);
    break;
  }

  case MSG_HEARTBEAT:
    break;

  case MSG_NEW_ORDER: {
    Item item{};
    item.kind = Work::New;
    item.session = s;
    item.instrument = int(be16(bytes + 8));
    item.side = bytes[10];
    item.ioc = bytes[11] & 1;
    item.price = be16(bytes + 12);
    item.quantity = be16(bytes + 14);
    item.client_ref = client_ref;
    if (item.instrument >= geometry_.instruments) {
      reject(s, RJ_INSTRUMENT, client_ref, 0);
      break;
    }
    if (item.side > 1) {
      reject(s, RJ_SIDE, client_ref, 0);
      break;
    }
    if (item.quantity == 0) {
      reject(s, RJ_QUANTITY, client_ref, 0);
      break;
    }
    uint64_t notional = uint64_t(item.price) * item.quantity * instruments_[size_t(item.instrument)].multiplier;
    if (notional > session.limit) {
      reject(s, RJ_NOTIONAL, client_ref, 0);
      break;
    }
    queues_[size_t(port)][size_t(geometry_.lane_of(item.instrument))].push_back(item);
    break;
  }

  case MSG_CANCEL: {
    Item item{};
    item.kind = Work::Cancel;
    item.session = s;
    item.instrument = int(be16(bytes + 8));
    item.order_id = cancel_id;
    item.client_ref = client_ref;
    if (item.instrument >= geometry_.instruments) {
      reject(s, RJ_INSTRUMENT, client_ref, cancel_id);
      break;
    }
    queues_[size_t(port)][size_t(geometry_.lane_of(item.instrument))].push_back(item);
    break;
  }

  case MSG_REPLAY: {
    Expected e;
    e.record.session = uint8_t(s);
    e.control = 3;
    e.replay_first = be32(bytes + 8);
    e.replay_count = be16(bytes + 12);
    e.serial = next_serial_++;
    expected_.push_back(e);
    break;
  }

  default:
    reject(s, RJ_BAD_TYPE, 0, 0);
  }
}

// lane work

void BookModel::lane_admitted(int lane, int port) {
  if (lane < 0 || lane >= LANES || port < 0 || port >= PORTS) {
    fault("lane_admitted(" + std::to_string(lane) + ", " + std::to_string(port) + ") out of range");
    return;
  }
  auto& queue = queues_[size_t(port)][size_t(lane)];
  if (queue.empty()) {
    fault("lane " + std::to_string(lane) + " admitted an operation of port " + std::to_string(port) +
          " with nothing queued");
    return;
  }
  Item item = queue.front();
  queue.pop_front();
  if (item.kind == Work::Barrier)
    for (auto& h : held_[size_t(lane)])
      if (h.first.kind == Work::Barrier && h.first.session / 16 == port)
        fault("lane " + std::to_string(lane) + " applied a barrier marker of port " + std::to_string(port) +
              " ahead of the port's parked one");
  apply(lane, port, item);
  drain_auto_barriers(port, lane);
}

void BookModel::lane_held(int lane, int port) {
  if (lane < 0 || lane >= LANES || port < 0 || port >= PORTS) {
    fault("lane_held(" + std::to_string(lane) + ", " + std::to_string(port) + ") out of range");
    return;
  }
  auto& queue = queues_[size_t(port)][size_t(lane)];
  if (queue.empty()) {
    fault("lane " + std::to_string(lane) + " held an operation of port " + std::to_string(port) +
          " with nothing queued");
    return;
  }
  Item item = queue.front();
  queue.pop_front();
  // a new order is acknowledged now and trades or rests when it resumes; any other operation only waits
  if (item.kind != Work::New) {
    held_[size_t(lane)].push_back({item, 0});
    return;
  }
  in_lane_ = true;
  lane_ = lane;
  uint64_t number = accept_new(item);
  if (number != 0) held_[size_t(lane)].push_back({item, number});
  in_lane_ = false;
  lane_ = -1;
}

void BookModel::lane_resumed(int lane) {
  if (lane < 0 || lane >= LANES || held_[size_t(lane)].empty()) {
    fault("lane " + std::to_string(lane) + " resumed an operation with none waiting");
    return;
  }
  // parked barrier markers are passed over, but none may be of the resuming operation's port
  auto& list = held_[size_t(lane)];
  auto it = list.begin();
  std::set<int> parked_ports;
  while (it != list.end() && it->first.kind == Work::Barrier) {
    parked_ports.insert(it->first.session / 16);
    ++it;
  }
  if (it == list.end()) {
    fault("lane " + std::to_string(lane) + " resumed an operation with only barrier markers parked");
    return;
  }
  if (parked_ports.count(it->first.session / 16))
    fault("lane " + std::to_string(lane) + " resumed an operation of port " + std::to_string(it->first.session / 16) +
          " ahead of the port's parked barrier marker");
  auto held = *it;
  list.erase(it);
  if (held.first.kind != Work::New) {
    apply(lane, held.first.session / 16, held.first);
    return;
  }
  in_lane_ = true;
  lane_ = lane;
  execute_new(held.first, held.second);
  in_lane_ = false;
  lane_ = -1;
}

// A barrier marker parks beside the waiting queue and is applied once no earlier operation of its port waits.
void BookModel::lane_unparked(int lane, int port) {
  if (lane < 0 || lane >= LANES || port < 0 || port >= PORTS) {
    fault("lane_unparked(" + std::to_string(lane) + ", " + std::to_string(port) + ") out of range");
    return;
  }
  auto& held = held_[size_t(lane)];
  for (auto it = held.begin(); it != held.end(); ++it) {
    if (it->first.session / 16 != port) continue;
    if (it->first.kind != Work::Barrier) {
      fault("lane " + std::to_string(lane) + " applied a barrier marker of port " + std::to_string(port) +
            " while an earlier operation of the port waits");
      return;
    }
    Item item = it->first;
    held.erase(it);
    apply(lane, port, item);
    return;
  }
  fault("lane " + std::to_string(lane) + " applied a parked barrier marker of port " + std::to_string(port) +
        " with none parked");
}

void BookModel::drain_auto_barriers(int port, int lane) {
  if (options_.barrier_traced) return;
  auto& queue = queues_[size_t(port)][size_t(lane)];
  while (!queue.empty() && queue.front().kind == Work::Barrier) {
    Item item = queue.front();
    queue.pop_front();
    apply(lane, port, item);
  }
}

void BookModel::apply(int lane, int port, const Item& item) {
  (void)port;
  in_lane_ = true;
  lane_ = lane;
  switch (item.kind) {
  case Work::New:
    apply_new(item);
    break;
  case Work::Cancel:
    apply_cancel(item);
    break;
  case Work::Barrier:
    apply_barrier(lane, item.session);
    break;
  case Work::Journal:
    read_journal(lane, item.session);
    if (--sessions_[size_t(item.session)].journal_reads == 0) complete(item.session);
    break;
  }
  in_lane_ = false;
  lane_ = -1;
}

void BookModel::read_journal(int lane, int s) {
  Session& session = sessions_[size_t(s)];
  std::vector<uint64_t> kept;
  for (uint64_t number : session.journal) {
    const Order& o = orders_.at(number);
    if (geometry_.lane_of(o.instrument) != lane) {
      kept.push_back(number);
      continue;
    }
    Record r;
    r.type = REC_SUMMARY;
    r.session = uint8_t(s);
    r.word12 = o.remaining << 16;
    emit(r, number, true);
    if (allocated_ > 0) allocated_--;
  }
  session.journal.swap(kept);
}

bool BookModel::in_band(const Instrument& book, uint32_t price) const {
  return price >= book.floor && price < book.floor + uint32_t(geometry_.levels) && price <= 0xFFFF;
}

uint32_t BookModel::price_of(const Instrument& book, int index) const {
  uint32_t levels = uint32_t(geometry_.levels);
  return book.floor + ((uint32_t(index) + levels - (book.floor % levels)) % levels);
}

void BookModel::touch(int instrument, int side, uint32_t price, uint64_t total) {
  touched_[level_key(instrument, side, price)] = total;
}

void BookModel::apply_new(const Item& item) {
  uint64_t number = accept_new(item);
  if (number != 0) execute_new(item, number);
}

uint64_t BookModel::accept_new(const Item& item) {
  Instrument& book = instruments_[size_t(item.instrument)];
  int levels = geometry_.levels;

  if (!book.enabled) {
    reject(item.session, RJ_INSTRUMENT, item.client_ref, 0);
    return 0;
  }
  if (!in_band(book, item.price)) {
    reject(item.session, RJ_BAND, item.client_ref, 0);
    return 0;
  }

  // every order takes a node, and one that may rest must fit its level in full
  std::vector<Level>& own = item.side == 0 ? book.bid : book.ask;
  Level& rest_level = own[item.price % uint32_t(levels)];
  if (allocated_ >= options_.node_capacity) {
    reject(item.session, RJ_BOOK_FULL, item.client_ref, 0);
    return 0;
  }
  if (!item.ioc && rest_level.total + item.quantity > 0xFFFFFFFFull) {
    reject(item.session, RJ_LEVEL_FULL, item.client_ref, 0);
    return 0;
  }

  Order o;
  o.number = next_order_++;
  o.session = item.session;
  o.instrument = item.instrument;
  o.side = item.side;
  o.price = item.price;
  o.quantity = item.quantity;
  o.remaining = item.quantity;
  o.client_ref = item.client_ref;
  o.ioc = item.ioc;
  orders_[o.number] = o;

  Record ack;
  ack.type = REC_ACK;
  ack.session = uint8_t(item.session);
  ack.word12 = item.client_ref;
  emit(ack, o.number);
  return o.number;
}

void BookModel::execute_new(const Item& item, uint64_t number) {
  Instrument& book = instruments_[size_t(item.instrument)];
  int levels = geometry_.levels;
  std::vector<Level>& own = item.side == 0 ? book.bid : book.ask;
  Level& rest_level = own[item.price % uint32_t(levels)];

  // fill plan, best opposite level first
  std::vector<Level>& opposite = item.side == 0 ? book.ask : book.bid;
  struct Step {
    int index;
    uint32_t price;
    uint32_t quantity;
  };
  std::vector<Step> plan;
  uint32_t remaining = item.quantity;
  for (int k = 0; k < levels && remaining > 0; k++) {
    uint32_t price = item.side == 0 ? book.floor + uint32_t(k) : book.floor + uint32_t(levels - 1 - k);
    if (price > 0xFFFF) continue;
    if (item.side == 0 ? price > item.price : price < item.price) break;
    int index = int(price % uint32_t(levels));
    Level& level = opposite[size_t(index)];
    if (level.total == 0) continue;
    uint32_t quantity = uint32_t(std::min<uint64_t>(remaining, level.total));
    plan.push_back({index, price, quantity});
    remaining -= quantity;
  }

  Order& order = orders_.at(number);

  for (const Step& step : plan)
    fill_level(order, book, opposite[size_t(step.index)], step.price, step.quantity);

  if (order.remaining == 0) {
    order.done = true;
    return;
  }
  if (order.ioc) {
    Record r;
    r.type = REC_CANCEL;
    r.session = uint8_t(order.session);
    r.reason = CX_IOC;
    r.word12 = order.remaining << 16;
    emit(r, order.number);
    order.done = true;
    return;
  }
  rest_level.queue.push_back(order.number);
  rest_level.total += order.remaining;
  order.resting = true;
  // an order acknowledged while it waited for a hold becomes live only now
  if (order.bound && (order.design_id >> 12) != 0) live_ids_.emplace(order.design_id, order.number);
  allocated_++;
  touch(order.instrument, order.side, order.price, rest_level.total);
}

void BookModel::fill_passive(Order& passive, uint32_t quantity, uint32_t price) {
  passive.remaining -= quantity;
  Record r;
  r.type = REC_FILL;
  r.session = uint8_t(passive.session);
  r.word12 = quantity << 16 | price;
  emit(r, passive.number);

  const Session& session = sessions_[size_t(passive.session)];
  bool killing = session.state == 2 && session.lane_killing[size_t(geometry_.lane_of(passive.instrument))];
  if (killing) passive.traded_after_barrier = true;
  if (passive.remaining > 0) return;
  passive.resting = false;
  if (killing) {
    passive.filled = true;
    return;
  }
  passive.done = true;
  if (passive.bound) live_ids_.erase(passive.design_id);
  allocated_--;
}

void BookModel::fill_aggressor(Order& aggressor, uint32_t quantity, uint32_t price) {
  aggressor.remaining -= quantity;
  Record r;
  r.type = REC_FILL;
  r.session = uint8_t(aggressor.session);
  r.reason = 1;
  r.word12 = quantity << 16 | price;
  emit(r, aggressor.number);
}

void BookModel::fill_level(Order& aggressor, Instrument& book, Level& level, uint32_t price, uint32_t quantity) {
  (void)book;
  bool per_level = options_.aggressor_fill_per_level;
  uint64_t total = level.total;

  if (geometry_.variant == 'A' || quantity >= total) {
    uint32_t left = quantity;
    for (uint64_t number : level.queue) {
      if (left == 0) break;
      Order& passive = orders_.at(number);
      uint32_t fill = std::min(left, passive.remaining);
      fill_passive(passive, fill, price);
      if (!per_level) fill_aggressor(aggressor, fill, price);
      left -= fill;
    }
  } else {
    // pro-rata: floor share first, then the remainder one lot each in queue order
    std::vector<uint32_t> share(level.queue.size());
    uint64_t given = 0;
    for (size_t i = 0; i < level.queue.size(); i++) {
      share[i] = uint32_t(uint64_t(quantity) * orders_.at(level.queue[i]).remaining / total);
      given += share[i];
    }
    uint32_t extra = uint32_t(quantity - given);
    std::vector<uint32_t> second(level.queue.size(), 0);
    for (size_t i = 0; i < level.queue.size() && extra > 0; i++) {
      if (orders_.at(level.queue[i]).remaining > share[i]) {
        second[i] = 1;
        extra--;
      }
    }
    if (extra > 0) fault("pro-rata remainder left over");

    std::vector<uint64_t> numbers(level.queue.begin(), level.queue.end());
    if (options_.prorata_split_passes) {
      for (size_t i = 0; i < numbers.size(); i++) {
        if (share[i] == 0) continue;
        fill_passive(orders_.at(numbers[i]), share[i], price);
        if (!per_level) fill_aggressor(aggressor, share[i], price);
      }
      for (size_t i = 0; i < numbers.size(); i++) {
        if (second[i] == 0) continue;
        fill_passive(orders_.at(numbers[i]), second[i], price);
        if (!per_level) fill_aggressor(aggressor, second[i], price);
      }
    } else {
      for (size_t i = 0; i < numbers.size(); i++) {
        uint32_t fill = share[i] + second[i];
        if (fill == 0) continue;
        fill_passive(orders_.at(numbers[i]), fill, price);
        if (!per_level) fill_aggressor(aggressor, fill, price);
      }
    }
  }
  if (per_level) fill_aggressor(aggressor, quantity, price);

  level.total -= quantity;
  level.queue.erase(std::remove_if(level.queue.begin(), level.queue.end(),
                                   [this](uint64_t number) { return orders_.at(number).remaining == 0; }),
                    level.queue.end());
  touch(aggressor.instrument, aggressor.side ^ 1, price, level.total);
}

void BookModel::remove_from_level(Order& order) {
  Instrument& book = instruments_[size_t(order.instrument)];
  Level& level = (order.side == 0 ? book.bid : book.ask)[order.price % uint32_t(geometry_.levels)];
  auto position = std::find(level.queue.begin(), level.queue.end(), order.number);
  if (position == level.queue.end()) {
    fault("order " + std::to_string(order.number) + " missing from its level");
    return;
  }
  level.queue.erase(position);
  level.total -= order.remaining;
  order.resting = false;
  touch(order.instrument, order.side, order.price, level.total);
}

void BookModel::apply_cancel(const Item& item) {
  uint32_t id = item.order_id;
  auto live = live_ids_.find(id);
  if ((id >> 12) == 0) {
    reject(item.session, RJ_UNKNOWN, item.client_ref, id);
    return;
  }
  if (options_.tag_names_lane && int(id & 3) != geometry_.lane_of(item.instrument)) {
    reject(item.session, RJ_NOT_OWNER, item.client_ref, id);
    return;
  }
  if (live == live_ids_.end()) {
    reject(item.session, RJ_UNKNOWN, item.client_ref, id);
    return;
  }
  Order& order = orders_.at(live->second);
  if (!order.resting) {
    reject(item.session, RJ_UNKNOWN, item.client_ref, id);
    return;
  }
  if (order.session != item.session || order.instrument != item.instrument) {
    reject(item.session, RJ_NOT_OWNER, item.client_ref, id);
    return;
  }
  uint32_t quantity = order.remaining;
  remove_from_level(order);
  Record r;
  r.type = REC_CANCEL;
  r.session = uint8_t(order.session);
  r.reason = CX_CLIENT;
  r.word12 = quantity << 16;
  emit(r, order.number);
  order.done = true;
  live_ids_.erase(live);
  allocated_--;
}

// kills

void BookModel::kill(int s, uint8_t reason) {
  if (s < 0 || s >= SESSIONS) {
    fault("kill of session " + std::to_string(s));
    return;
  }
  start_kill(s, reason);
}

void BookModel::port_down(int port) {
  if (port < 0 || port >= PORTS) {
    fault("port_down(" + std::to_string(port) + ")");
    return;
  }
  for (int i = 0; i < 16; i++) {
    int s = port * 16 + i;
    if (sessions_[size_t(s)].state == 1 || (sessions_[size_t(s)].state == 0 && options_.port_down_kills_logged_out))
      start_kill(s, CX_LINK_DOWN);
  }
}

void BookModel::start_kill(int s, uint8_t reason) {
  Session& session = sessions_[size_t(s)];
  bool logged_in = session.state == 1;
  if (!logged_in && !(reason == CX_LINK_DOWN && session.state == 0 && options_.port_down_kills_logged_out)) return;
  session.state = 2;
  session.logged_in_at_kill = logged_in;
  session.kill_reason = reason;
  session.barriers = 0;
  session.walking = false;
  session.walk_cancelled = 0;
  session.walk_traded = 0;
  session.lane_killing.fill(false);

  if ((reason == CX_LINK_DOWN || reason == CX_HEARTBEAT) && options_.drop_records_while_link_killed)
    session.dropping = true;
  if (logged_in && options_.logout_record_on_kill && !options_.logout_record_at_walk_end) {
    Record r;
    r.type = REC_LOGOUT;
    r.session = uint8_t(s);
    r.reason = reason;
    emit(r);
  }

  int port = s >> 4;
  for (int lane = 0; lane < LANES; lane++) {
    Item item{};
    item.kind = Work::Barrier;
    item.session = s;
    queues_[size_t(port)][size_t(lane)].push_back(item);
    drain_auto_barriers(port, lane);
  }
}

void BookModel::apply_barrier(int lane, int s) {
  Session& session = sessions_[size_t(s)];
  if (session.state != 2) {
    fault("barrier of session " + std::to_string(s) + " that is not killing");
    return;
  }
  session.lane_killing[size_t(lane)] = true;
  if (++session.barriers == LANES) session.walking = true;
}

void BookModel::walker_admitted(int lane, uint32_t order_id) {
  auto live = live_ids_.find(order_id);

  // an order whose acknowledgement a link-down kill dropped is bound here when it is the only candidate
  if (live == live_ids_.end()) {
    uint64_t candidate = 0;
    int count = 0;
    for (const auto& entry : orders_) {
      const Order& o = entry.second;
      if ((o.resting || o.filled) && !o.bound && sessions_[size_t(o.session)].walking &&
          geometry_.lane_of(o.instrument) == lane) {
        candidate = o.number;
        count++;
      }
    }
    std::string error;
    if (count != 1 || !bind(candidate, order_id, error)) {
      fault("walker cancel of " + hex32(order_id) + " in lane " + std::to_string(lane) + " names no live order");
      return;
    }
    live = live_ids_.find(order_id);
  }
  Order& order = orders_.at(live->second);
  Session& session = sessions_[size_t(order.session)];
  if (!session.walking) {
    fault("walker cancel of " + hex32(order_id) + " before every lane took the barrier of session " +
          std::to_string(order.session));
    return;
  }
  if (geometry_.lane_of(order.instrument) != lane) {
    fault("walker cancel of " + hex32(order_id) + " admitted in lane " + std::to_string(lane));
    return;
  }

  if (order.resting) {
    remove_from_level(order);
    session.walk_cancelled++;
    Record r;
    r.type = REC_CANCEL;
    r.session = uint8_t(order.session);
    r.reason = session.kill_reason;
    r.word12 = order.remaining << 16;
    in_lane_ = true;
    lane_ = lane;
    emit(r, order.number, false, true);
    in_lane_ = false;
    lane_ = -1;
  }
  order.walked = true;
  order.done = true;
  order.filled = false;
  live_ids_.erase(live);
  if (order.traded_after_barrier) {
    session.walk_traded++;
    session.journal.push_back(order.number);
  } else {
    allocated_--;
  }
}

// A quarantined order stays on its level and can still trade, but no walker cancel reaches it.
void BookModel::quarantined(uint32_t node) { quarantined_nodes_.insert(node); }

void BookModel::walk_done(int s, uint32_t cancelled, uint32_t traded) {
  if (s < 0 || s >= SESSIONS) {
    fault("walk_done of session " + std::to_string(s));
    return;
  }
  Session& session = sessions_[size_t(s)];
  if (!session.walking) {
    fault("walk of session " + std::to_string(s) + " ended before every lane took its barrier");
    return;
  }
  for (const auto& entry : live_ids_) {
    const Order& order = orders_.at(entry.second);
    if (order.session == s && quarantined_nodes_.count(order.design_id >> 12) == 0)
      fault("walk of session " + std::to_string(s) + " ended with order " + hex32(order.design_id) + " not walked");
  }
  for (const auto& entry : orders_) {
    const Order& order = entry.second;
    if (order.session == s && order.resting && !order.bound)
      fault("walk of session " + std::to_string(s) + " ended with an unacknowledged order resting");
  }
  if (cancelled != session.walk_cancelled || traded != session.walk_traded)
    fault("walk of session " + std::to_string(s) + " reported " + std::to_string(cancelled) + " cancelled and " +
          std::to_string(traded) + " traded, model has " + std::to_string(session.walk_cancelled) + " and " +
          std::to_string(session.walk_traded));

  session.state = 0;
  session.walking = false;
  if (session.logged_in_at_kill && options_.logout_record_on_kill && options_.logout_record_at_walk_end) {
    Record r;
    r.type = REC_LOGOUT;
    r.session = uint8_t(s);
    r.reason = session.kill_reason;
    emit(r);
  }
  session.completion_pending = true;
  session.completion_reason = session.kill_reason;
  session.done_cancelled = session.walk_cancelled;
  session.done_traded = session.walk_traded;
  session.lane_killing.fill(false);
}

// registers

void BookModel::reg_write(uint32_t address, uint32_t data) {
  if (address == 0x0003) {
    if (data & 3) core_reset();
    return;
  }
  if (address == 0x0004) {
    kill(int(data & 63), CX_KILL);
    return;
  }
  if (address >= 0x0100 && address < 0x0100 + 4 * SESSIONS) {
    Session& session = sessions_[(address - 0x0100) / 4];
    switch ((address - 0x0100) % 4) {
    case 0:
      session.token = data;
      break;
    case 1:
      session.limit = (session.limit & 0xFFFF00000000ull) | data;
      break;
    case 2:
      session.limit = (session.limit & 0xFFFFFFFFull) | uint64_t(data & 0xFFFF) << 32;
      break;
    }
    return;
  }
  if (address >= 0x1000 && address < 0x1000 + 4 * uint32_t(geometry_.instruments)) {
    Instrument& book = instruments_[(address - 0x1000) / 4];
    switch ((address - 0x1000) % 4) {
    case 0: {
      uint32_t floor = data & 0xFFFF;
      uint32_t levels = uint32_t(geometry_.levels);
      bool blocked = false;
      for (uint32_t price = book.floor; price < book.floor + levels && price <= 0xFFFF; price++) {
        if (price >= floor && price < floor + levels) continue;
        uint32_t index = price % levels;
        if (book.bid[index].total != 0 || book.ask[index].total != 0) blocked = true;
      }
      if (blocked) {
        book.status = 1;
      } else {
        book.floor = floor;
        book.status = 0;
      }
      break;
    }
    case 1:
      book.multiplier = data & 0xFFFF;
      break;
    case 2:
      book.enabled = data & 1;
      break;
    }
  }
}

// queries

bool BookModel::bind(uint64_t number, uint32_t design_id, std::string& error) {
  auto found = orders_.find(number);
  if (found == orders_.end()) {
    error = "no model order " + std::to_string(number);
    return false;
  }
  Order& order = found->second;
  if (order.bound) {
    error = "order " + std::to_string(number) + " acknowledged twice";
    return false;
  }
  bool live = order.resting || order.filled;
  if (options_.tag_names_lane && (design_id >> 12) != 0 && int(design_id & 3) != geometry_.lane_of(order.instrument)) {
    error = "order ID " + hex32(design_id) + " names lane " + std::to_string(design_id & 3) + ", instrument " +
            std::to_string(order.instrument) + " is in lane " + std::to_string(geometry_.lane_of(order.instrument));
    return false;
  }
  if (live) {
    if ((design_id >> 12) == 0) {
      error = "resting order acknowledged with node 0 (" + hex32(design_id) + ")";
      return false;
    }
    auto other = live_ids_.find(design_id);
    if (other != live_ids_.end()) {
      error = "order ID " + hex32(design_id) + " already names live order with client reference " +
              std::to_string(orders_.at(other->second).client_ref) + " of session " +
              std::to_string(orders_.at(other->second).session);
      return false;
    }
    live_ids_[design_id] = number;
  }
  order.design_id = design_id;
  order.bound = true;
  return true;
}

const Order* BookModel::order(uint64_t number) const {
  auto found = orders_.find(number);
  return found == orders_.end() ? nullptr : &found->second;
}

const Order* BookModel::order_by_id(uint32_t design_id) const {
  auto found = live_ids_.find(design_id);
  return found == live_ids_.end() ? nullptr : &orders_.at(found->second);
}

void BookModel::forget(uint64_t number) {
  auto found = orders_.find(number);
  if (found == orders_.end() || !found->second.done || found->second.traded_after_barrier) return;
  orders_.erase(found);
}

size_t BookModel::queued(int port, int lane) const { return queues_[size_t(port)][size_t(lane)].size(); }

bool BookModel::walk_running(int s) const { return sessions_[size_t(s)].state == 2; }

void BookModel::walk_counts(int s, uint32_t& cancelled, uint32_t& traded) const {
  cancelled = sessions_[size_t(s)].walk_cancelled;
  traded = sessions_[size_t(s)].walk_traded;
}

int BookModel::session_state(int s) const { return sessions_[size_t(s)].state; }

uint32_t BookModel::next_inbound(int s) const { return sessions_[size_t(s)].expected; }

uint32_t BookModel::dropped_duplicates(int s) const { return sessions_[size_t(s)].duplicates; }

uint32_t BookModel::band_floor(int instrument) const { return instruments_[size_t(instrument)].floor; }

uint32_t BookModel::band_status(int instrument) const { return instruments_[size_t(instrument)].status; }

uint64_t BookModel::level_total(int instrument, int side, uint32_t price) const {
  const Instrument& book = instruments_[size_t(instrument)];
  if (!in_band(book, price)) return 0;
  return (side == 0 ? book.bid : book.ask)[price % uint32_t(geometry_.levels)].total;
}

std::vector<uint64_t> BookModel::level_queue(int instrument, int side, uint32_t price) const {
  const Instrument& book = instruments_[size_t(instrument)];
  if (!in_band(book, price)) return {};
  const Level& level = (side == 0 ? book.bid : book.ask)[price % uint32_t(geometry_.levels)];
  return std::vector<uint64_t>(level.queue.begin(), level.queue.end());
}

uint32_t BookModel::live_orders() const { return uint32_t(live_ids_.size()); }

}
