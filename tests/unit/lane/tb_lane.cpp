#include "Vmce_lane.h"
#include "Vmce_lane___024root.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include <sys/wait.h>
#include <unistd.h>

#define R(x) (top->rootp->mce_lane__DOT__##x)

#ifdef LANE_VARIANT_B
static const int XB = 7;
static const int IB = 4;
#else
static const int XB = 5;
static const int IB = 6;
#endif
static const int L = 1 << XB;

static int level_of(int instrument, int side, int price) {
  return ((instrument >> 2) << (XB + 1)) | (side << XB) | (price % L);
}

static bool bit_at(uint64_t w, int i) { return (w >> i) & 1; }
static bool bit_at(uint32_t w, int i) { return (w >> i) & 1; }
template <std::size_t N>
static bool bit_at(const VlWide<N>& w, int i) { return (w[i / 32] >> (i % 32)) & 1; }

static Vmce_lane* top;
static uint64_t cycle_count;
static int failures;
static std::string test_name;
static std::mt19937 rng(7);

static void fail(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
static void fail(const char* fmt, ...) {
  failures++;
  if (failures > 200) return;
  va_list ap;
  va_start(ap, fmt);
  std::fprintf(stdout, "FAIL [%s] cycle %llu: ", test_name.c_str(), (unsigned long long)cycle_count);
  std::vfprintf(stdout, fmt, ap);
  std::fprintf(stdout, "\n");
  va_end(ap);
}

// bit access on wide signals
template <std::size_t N>
static void set_bits(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) w[bit / 32] |= mask;
    else w[bit / 32] &= ~mask;
  }
}
template <std::size_t N>
static uint64_t get_bits(const VlWide<N>& w, int lsb, int width) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    if ((w[bit / 32] >> (bit % 32)) & 1) v |= 1ull << i;
  }
  return v;
}

// requests
enum { LOP_NEW = 0, LOP_CANCEL = 1, LOP_BARRIER = 2, LOP_JOURNAL = 3 };

struct Request {
  int op = 0, session = 0, instrument = 0, side = 0, ioc = 0, price = 0, quantity = 0;
  uint32_t order_id = 0, client_ref = 0;
};

static std::deque<Request> port_queue[4];

static void drive_requests() {
  for (int p = 0; p < 4; p++) {
    // the crossing form of the specification: a new order's price and quantity
    // or another request's order ID in one field, the instrument without its lane bits
    int lsb = p * 80;
    if (port_queue[p].empty()) {
      top->req_valid &= ~(1u << p);
      continue;
    }
    const Request& q = port_queue[p].front();
    uint32_t payload = q.op == 0 ? (uint32_t(q.price) << 16 | uint32_t(q.quantity)) : q.order_id;
    top->req_valid |= 1u << p;
    set_bits(top->req, lsb + 78, 2, q.op);
    set_bits(top->req, lsb + 72, 6, q.session);
    set_bits(top->req, lsb + 66, 6, q.instrument >> 2);
    set_bits(top->req, lsb + 65, 1, q.side);
    set_bits(top->req, lsb + 64, 1, q.ioc);
    set_bits(top->req, lsb + 32, 32, payload);
    set_bits(top->req, lsb + 0, 32, q.client_ref);
  }
}

// records
struct Record {
  int type, session, flags;
  uint64_t body;
  bool operator<(const Record& o) const {
    if (session != o.session) return session < o.session;
    if (type != o.type) return type < o.type;
    if (flags != o.flags) return flags < o.flags;
    return body < o.body;
  }
  bool operator==(const Record& o) const {
    return type == o.type && session == o.session && flags == o.flags && body == o.body;
  }
};

static std::vector<Record> design_records;
static std::vector<uint64_t> design_record_cycles;
static std::vector<Record> model_records;
static bool rep_stall = false;
static bool md_stall = false;

static std::string show(const Record& r) {
  char b[160];
  std::snprintf(b, sizeof b, "type %02x session %d flags %d body %016llx", r.type, r.session, r.flags,
                (unsigned long long)r.body);
  return b;
}

// sram model
static std::vector<uint64_t> sram(1u << 21, 0);
struct Response {
  uint64_t due;
  bool write;
  uint64_t data;
  uint32_t node;
  uint32_t addr;
  uint64_t wdata;
  bool overflow = false;
};
static std::deque<Response> responses;
static int sram_latency_min = 6, sram_latency_max = 20;
static int sram_ready_percent = 80;
static bool inject_uncorrectable = false;
static uint64_t sram_writes = 0;
static std::map<uint32_t, int> writes_in_flight;   // by node, not yet granted
static std::vector<uint64_t> granted_image(1u << 21, 0);   // the sram as its write responses have reached the lane
static std::vector<std::pair<uint32_t, bool>> sram_trace;   // word address and write, in grant order
static bool trace_sram = false;
static uint32_t hold_after_read = 0;   // a grant of a read of this word withholds the next grants
static int hold_cycles = 0;
static uint64_t hold_until = 0;
static bool hold_passes_overflow = false;   // the stall of hold_until grants the overflow's requests
static uint32_t gate_word = 0;   // the response to the overflow's read of this word waits for gate_open
static std::function<bool()> gate_open;
static uint64_t gate_cycle = 0;   // the cycle in which the gated response was given
static bool overflow_read_bad = false;   // the overflow's next read is answered uncorrectable
static int fifo_peak = 0;

static uint64_t random_pad() { return ((uint64_t)rng() << 32) | rng(); }

// allocator model
static std::deque<uint32_t> free_pool;
static uint32_t bump = 1;
static std::map<uint32_t, int> node_tag;
static std::set<uint32_t> allocated;
static std::set<uint32_t> written_since_alloc;
static bool alloc_enabled = true;
static int alloc_offer_node = 0, alloc_offer_tag = 0;
static bool alloc_offer = false;

static void prepare_alloc() {
  alloc_offer = false;
  if (!alloc_enabled) return;
  if (free_pool.size() > 8 || bump > 1000000) {
    if (free_pool.empty()) return;
    alloc_offer_node = free_pool.front();
  } else {
    alloc_offer_node = bump;
  }
  // allocation count in the ten high bits, lane 0 in the two low bits
  alloc_offer_tag = (node_tag.count(alloc_offer_node) ? node_tag[alloc_offer_node] + 4 : 4) & 0xFFC;
  alloc_offer = true;
}

static void take_alloc() {
  if (!free_pool.empty() && alloc_offer_node == (int)free_pool.front() && !(free_pool.size() <= 8 && bump <= 1000000))
    free_pool.pop_front();
  else
    bump++;
  node_tag[alloc_offer_node] = alloc_offer_tag;
  written_since_alloc.erase(alloc_offer_node);
  if (allocated.count(alloc_offer_node)) fail("node %d allocated twice", alloc_offer_node);
  allocated.insert(alloc_offer_node);
}

// reference book
struct Order {
  uint32_t node;
  int tag, qty, session;
};
struct Book {
  std::map<int, std::deque<Order>> side[2];
};
static std::map<int, Book> books;   // by global instrument
static std::deque<std::pair<uint32_t, int>> handed;   // allocations held by the lane
static std::set<uint32_t> overflow_nodes;   // nodes that the waiting queue's overflow took
static std::deque<struct Request> in_lane[4];
struct Resting {
  int instrument, side, price;
};
static std::map<uint32_t, Resting> resting;   // by node
static std::map<int, int> model_floor;
static std::map<int, bool> model_enable;
static std::set<int> killing_sessions;
static std::map<int, int> kill_reason_of;
static std::set<uint32_t> traded_since_barrier;
static std::map<uint32_t, std::pair<int, int>> filled_killing;   // node -> session, tag
static std::map<int, std::vector<std::pair<uint32_t, int>>> model_journal;   // session -> (order id, quantity)
static int silenced_fills, silenced_cancels;   // records the lane must hold back after a silent kill's barrier

// after the barrier of a kill for link down (4) or heartbeat lapse (5) the lane sends nothing of the session
static bool model_silent(int session) {
  return killing_sessions.count(session) && (kill_reason_of[session] == 4 || kill_reason_of[session] == 5);
}

static Record rec(int type, int session, int flags, uint64_t body) { return Record{type, session, flags, body}; }

static uint64_t level_total(int instrument, int side, int price) {
  uint64_t t = 0;
  auto& lv = books[instrument].side[side];
  auto it = lv.find(price);
  if (it == lv.end()) return 0;
  for (auto& o : it->second) t += o.qty;
  return t;
}

// variant B: a fill below the level total is shared out pro rata over the queue, floor(fill * size / total) in
// queue order, then one lot a node from the head until the rest is given
static void model_prorata(int session, uint32_t id, int price, std::deque<Order>& dq, int fill) {
  uint64_t total = 0;
  for (auto& o : dq) total += o.qty;
  std::vector<int> share(dq.size());
  int left = fill;
  for (size_t i = 0; i < dq.size(); i++) {
    share[i] = (int)((uint64_t)fill * dq[i].qty / total);
    left -= share[i];
  }
  std::vector<int> extra(dq.size(), 0);
  for (size_t i = 0; i < dq.size() && left > 0; i++, left--) extra[i] = 1;
  if (left != 0) fail("pro-rata remainder of %d lots left over", left);
  for (const std::vector<int>* pass : {&share, &extra}) {
    for (size_t i = 0; i < dq.size(); i++) {
      int f = (*pass)[i];
      if (f == 0) continue;
      Order& o = dq[i];
      uint32_t pid = (o.node << 12) | o.tag;
      model_records.push_back(rec(0x83, session, 1, ((uint64_t)id << 32) | ((uint64_t)f << 16) | price));
      if (model_silent(o.session))
        silenced_fills++;
      else
        model_records.push_back(rec(0x83, o.session, 0, ((uint64_t)pid << 32) | ((uint64_t)f << 16) | price));
      o.qty -= f;
      if (killing_sessions.count(o.session)) traded_since_barrier.insert(o.node);
      if (o.qty == 0) {
        if (killing_sessions.count(o.session)) filled_killing[o.node] = {o.session, o.tag};
        resting.erase(o.node);
      }
    }
  }
  dq.erase(std::remove_if(dq.begin(), dq.end(), [](const Order& o) { return o.qty == 0; }), dq.end());
}

// applies one operation in the lane's commit order
static void model_execute(const Request& q, uint32_t anode, int atag);

// a crossing order that met a hold, acknowledged and waiting in the lane
struct Waiting {
  Request request;
  uint32_t node;
  int tag;
};
static std::deque<Waiting> waiting_orders;

// waiting orders are acknowledged at admission and walk the book when the lane wakes them
static void model_apply(const Request& q, bool alloc_available, bool waits = false, bool unparked = false) {
  bool alloc_taken = false;
  uint32_t anode = 0;
  int atag = 0;
  if (waits && q.op != LOP_NEW) {
    waiting_orders.push_back(Waiting{q, 0, 0});
    return;
  }
  if (q.op == LOP_BARRIER) {
    if (!waits && !unparked)
      for (auto& w : waiting_orders)
        if (w.request.op == LOP_BARRIER && (w.request.session >> 4) == (q.session >> 4))
          fail("barrier marker of session %d applied ahead of its port's parked marker", q.session);
    killing_sessions.insert(q.session);
    kill_reason_of[q.session] = (q.client_ref & 7) ? (q.client_ref & 7) : 3;
    return;
  }
  if (q.op == LOP_JOURNAL) {
    for (auto& j : model_journal[q.session])
      model_records.push_back(rec(0x85, q.session, 0, ((uint64_t)j.first << 32) | ((uint64_t)j.second << 16)));
    model_records.push_back(rec(0x86, q.session, 0, 0));
    model_journal[q.session].clear();
    killing_sessions.erase(q.session);
    return;
  }
  killing_sessions.erase(q.session);
  if (q.op == LOP_NEW) {
    int floor = model_floor[q.instrument];
    bool enabled = model_enable.count(q.instrument) ? model_enable[q.instrument] : true;
    auto reject = [&](int code) {
      model_records.push_back(rec(0x82, q.session, code, (uint64_t)q.client_ref << 32));
      if (alloc_taken) fail("allocation taken by a rejected order");
    };
    if (!enabled) return reject(4);
    if (q.price < floor || q.price > floor + L - 1) return reject(5);
    if (!alloc_available) return reject(11);
    int own_total = level_total(q.instrument, q.side, q.price);
    if (!q.ioc && (uint64_t)own_total + q.quantity > 0xFFFFFFFFull) return reject(17);
    if (handed.empty()) {
      fail("accepted order without an allocation");
      return;
    }
    anode = handed.front().first;
    atag = handed.front().second;
    handed.pop_front();
    traded_since_barrier.erase(anode);
    filled_killing.erase(anode);
    uint32_t id = (anode << 12) | atag;
    model_records.push_back(rec(0x81, q.session, 0, ((uint64_t)id << 32) | q.client_ref));
    if (waits)
      waiting_orders.push_back(Waiting{q, anode, atag});
    else
      model_execute(q, anode, atag);
    return;
  }
  // client cancel
  uint32_t node = q.order_id >> 12;
  int tag = q.order_id & 0xFFF;
  auto reject = [&](int code) {
    model_records.push_back(rec(0x82, q.session, code, ((uint64_t)q.client_ref << 32) | q.order_id));
  };
  auto it = resting.find(node);
  if (it == resting.end()) return reject(8);
  auto& dq = books[it->second.instrument].side[it->second.side][it->second.price];
  auto oi = std::find_if(dq.begin(), dq.end(), [&](const Order& o) { return o.node == node; });
  if (oi == dq.end()) {
    fail("model lost node %u", node);
    return;
  }
  if (oi->tag != tag) return reject(8);
  if (oi->session != q.session || (it->second.instrument >> 2) != (q.instrument >> 2)) return reject(9);
  model_records.push_back(rec(0x84, q.session, 1, ((uint64_t)q.order_id << 32) | ((uint64_t)oi->qty << 16)));
  int instrument = it->second.instrument, side = it->second.side, price = it->second.price;
  dq.erase(oi);
  if (dq.empty()) books[instrument].side[side].erase(price);
  resting.erase(it);
}

// parked barrier markers wait in the same list and are passed over here
static void model_resume(int port) {
  auto it = waiting_orders.begin();
  std::set<int> parked_ports;
  while (it != waiting_orders.end() && it->request.op == LOP_BARRIER) {
    parked_ports.insert(it->request.session >> 4);
    ++it;
  }
  if (it == waiting_orders.end()) {
    fail("order woken with none waiting");
    return;
  }
  if (parked_ports.count(it->request.session >> 4))
    fail("operation of port %d woken ahead of the port's parked barrier marker", it->request.session >> 4);
  if ((it->request.session >> 4) != port)
    fail("operation of port %d left the waiting queue, the oldest waiting is operation %u of port %d", port,
         it->request.client_ref, it->request.session >> 4);
  Waiting w = *it;
  waiting_orders.erase(it);
  if (w.request.op != LOP_NEW)
    model_apply(w.request, true);
  else
    model_execute(w.request, w.node, w.tag);
}

static bool model_unpark(int port) {
  for (auto it = waiting_orders.begin(); it != waiting_orders.end(); ++it) {
    if ((it->request.session >> 4) != port) continue;
    if (it->request.op != LOP_BARRIER) {
      fail("barrier marker of port %d applied while an earlier operation of the port waits", port);
      return false;
    }
    Request q = it->request;
    waiting_orders.erase(it);
    model_apply(q, true, false, true);
    return true;
  }
  fail("barrier marker of port %d applied with none parked", port);
  return false;
}

static void model_execute(const Request& q, uint32_t anode, int atag) {
  uint32_t id = (anode << 12) | atag;
  {
    int rem = q.quantity;
    auto& opp = books[q.instrument].side[!q.side];
    while (rem > 0 && !opp.empty()) {
      auto it = q.side == 0 ? opp.begin() : std::prev(opp.end());
      int price = it->first;
      if (q.side == 0 ? price > q.price : price < q.price) break;
      auto& dq = it->second;
      if (L > 32 && rem < level_total(q.instrument, !q.side, price)) {
        model_prorata(q.session, id, price, dq, rem);
        rem = 0;
      }
      while (rem > 0 && !dq.empty()) {
        Order& o = dq.front();
        int f = std::min(rem, o.qty);
        uint32_t pid = (o.node << 12) | o.tag;
        model_records.push_back(rec(0x83, q.session, 1, ((uint64_t)id << 32) | ((uint64_t)f << 16) | price));
        if (model_silent(o.session))
          silenced_fills++;
        else
          model_records.push_back(rec(0x83, o.session, 0, ((uint64_t)pid << 32) | ((uint64_t)f << 16) | price));
        o.qty -= f;
        rem -= f;
        if (killing_sessions.count(o.session)) traded_since_barrier.insert(o.node);
        if (o.qty == 0) {
          if (killing_sessions.count(o.session)) filled_killing[o.node] = {o.session, o.tag};
          resting.erase(o.node);
          dq.pop_front();
        }
      }
      if (dq.empty()) opp.erase(it);
    }
    if (rem > 0) {
      if (q.ioc) {
        model_records.push_back(rec(0x84, q.session, 2, ((uint64_t)id << 32) | ((uint64_t)rem << 16)));
      } else {
        books[q.instrument].side[q.side][q.price].push_back(Order{anode, atag, rem, q.session});
        resting[anode] = Resting{q.instrument, q.side, q.price};
      }
    } else if (q.ioc) {
      // traded in full, nothing to cancel
    }
  }
}

// walker answers: 0 cancelled, 1 kept on the journal, 2 fault, 3 chain entry
enum { WA_CANCELLED = 0, WA_JOURNAL = 1, WA_FAULT = 2, WA_CHAIN = 3 };

static int model_walker(uint64_t w) {
  uint32_t node = (w >> 30) & 0xFFFFF;
  int tag = (w >> 6) & 0xFFF, session = w & 63;
  auto fk = filled_killing.find(node);
  if (fk != filled_killing.end()) {
    if (fk->second.first == session && fk->second.second == tag) {
      model_journal[session].push_back({(node << 12) | tag, 0});
      filled_killing.erase(fk);
      return WA_JOURNAL;
    }
    return WA_FAULT;
  }
  auto it = resting.find(node);
  if (it == resting.end()) return WA_FAULT;
  auto& dq = books[it->second.instrument].side[it->second.side][it->second.price];
  auto oi = std::find_if(dq.begin(), dq.end(), [&](const Order& o) { return o.node == node; });
  if (oi == dq.end() || oi->tag != tag || oi->session != session) return WA_FAULT;
  uint32_t id = (node << 12) | tag;
  if (model_silent(session))
    silenced_cancels++;
  else
    model_records.push_back(rec(0x84, session, kill_reason_of[session], ((uint64_t)id << 32) | ((uint64_t)oi->qty << 16)));
  int outcome = WA_CANCELLED;
  if (traded_since_barrier.count(node)) {
    model_journal[session].push_back({id, oi->qty});
    outcome = WA_JOURNAL;
  }
  int instrument = it->second.instrument, side = it->second.side, price = it->second.price;
  dq.erase(oi);
  if (dq.empty()) books[instrument].side[side].erase(price);
  resting.erase(it);
  return outcome;
}

// overflow of the waiting queue, as its sram writes and reads show it
struct Entry {
  uint16_t high;
  uint64_t low;
  bool operator==(const Entry& o) const { return high == o.high && low == o.low; }
};
struct Spilled {
  uint32_t node;
  Entry entry;
  uint32_t link;
  int link_tag;
};
static std::deque<Entry> overflow_expected;   // arrivals decided, not yet written
static std::deque<Spilled> overflow_held;   // written and not yet back in the queue, oldest first
static std::set<uint32_t> overflow_entry_nodes;
static uint32_t overflow_word0_node, overflow_read_node;
static uint32_t overflow_last_link[4];   // per strand, entries going to the four strands in turn
static int overflow_write_strand;
static size_t overflow_read_pos;   // entries of overflow_held whose reads have been issued
static uint64_t overflow_word0;
static std::set<uint32_t> engine_overflow_reads;   // word addresses that the node engine read from a held node
static size_t overflow_peak;
static uint32_t highest_acked;   // highest node of an acknowledgement since reset
static uint64_t overflow_arrivals, sent_back;
static std::set<uint32_t> overflow_returned;   // nodes of entries given back, not yet freed
static uint64_t overflow_return_cycle;
static std::set<uint32_t> overflow_written;   // nodes whose last write was the overflow's
// a stopped overflow keeps its nodes, and the ports whose operations it sends back are left out of the idle check
static uint64_t overflow_fault_cycle;
static std::set<uint32_t> stopped_nodes;
static std::set<int> stopped_ports;
static int stopped_count = -1;
static std::vector<std::pair<uint64_t, int>> sent_back_log;   // cycle, port

static std::string show(const Entry& e) {
  char b[64];
  std::snprintf(b, sizeof b, "%04x_%016llx", e.high, (unsigned long long)e.low);
  return b;
}

static void expect_overflow_entry(const Request& q) {
  Entry e;
  e.high = (uint16_t)((q.op & 3) << 14 | (q.session & 63) << 8 | ((q.instrument >> 2) & 63) << 2 | (q.side & 1) << 1 |
                      (q.ioc & 1));
  if (q.op == LOP_NEW) {
    const uint32_t id = handed.empty() ? 0 : (handed.front().first << 12 | handed.front().second);
    e.low = (uint64_t)((uint32_t)q.price << 16 | (q.quantity & 0xFFFF)) << 32 | id;
  } else {
    e.low = (uint64_t)q.client_ref << 32 | q.order_id;
  }
  overflow_expected.push_back(e);
  overflow_arrivals++;
}

// an entry takes word 0 then word 1 of the node that the entry before it in its strand links, and the entries
// are read in their order, word 1 then word 0 of each
static void overflow_access(uint32_t addr, bool write, uint64_t data) {
  const uint32_t node = addr >> 1;
  if (!overflow_nodes.count(node))
    fail("overflow %s word %u of node %u, which it did not take", write ? "wrote" : "read", addr & 1, node);
  if (write && (addr & 1) == 0) {
    if (overflow_word0_node) fail("overflow wrote word 0 of node %u before word 1 of node %u", node, overflow_word0_node);
    const uint32_t expect = overflow_last_link[overflow_write_strand];
    if (expect && node != expect)
      fail("overflow wrote an entry into node %u, the entry before it in strand %d links node %u", node,
           overflow_write_strand, expect);
    if (overflow_entry_nodes.count(node)) fail("overflow wrote node %u, which holds an entry", node);
    overflow_word0_node = node;
    overflow_word0 = data;
    return;
  }
  if (write) {
    if (overflow_word0_node != node) {
      fail("overflow wrote word 1 of node %u, its last word 0 went to node %u", node, overflow_word0_node);
      return;
    }
    overflow_word0_node = 0;
    Spilled e{node, Entry{(uint16_t)(data >> 48), overflow_word0}, (uint32_t)(data >> 28 & 0xFFFFF),
              (int)(data >> 16 & 0xFFF)};
    if ((data & 0xFFFF) != 0)
      fail("overflow entry in node %u has %04llx in word 1 bits [15:0]", node, (unsigned long long)(data & 0xFFFF));
    if (e.link == node || !overflow_nodes.count(e.link) || overflow_entry_nodes.count(e.link))
      fail("overflow entry in node %u links node %u, which is not the overflow's next node", node, e.link);
    else if (e.link_tag != node_tag[e.link])
      fail("overflow entry in node %u links node %u with tag %d, allocated with %d", node, e.link, e.link_tag,
           node_tag[e.link]);
    if (overflow_expected.empty()) {
      fail("overflow wrote an entry into node %u with no arrival", node);
    } else {
      if (!(e.entry == overflow_expected.front()))
        fail("overflow entry in node %u is %s, the arrival was %s", node, show(e.entry).c_str(),
             show(overflow_expected.front()).c_str());
      overflow_expected.pop_front();
    }
    overflow_last_link[overflow_write_strand] = e.link;
    overflow_write_strand = (overflow_write_strand + 1) % 4;
    overflow_held.push_back(e);
    overflow_entry_nodes.insert(node);
    overflow_peak = std::max(overflow_peak, overflow_held.size());
    return;
  }
  if (addr & 1) {
    if (overflow_read_pos >= overflow_held.size()) {
      fail("overflow read word 1 of node %u with every entry written already read", node);
      return;
    }
    const uint32_t next = overflow_held[overflow_read_pos].node;
    if (node != next) fail("overflow read word 1 of node %u, its next entry to read is in node %u", node, next);
    if (overflow_read_node) fail("overflow read word 1 of node %u with node %u half read", node, overflow_read_node);
    overflow_read_node = node;
  } else {
    if (overflow_read_node != node) fail("overflow read word 0 of node %u before its word 1", node);
    overflow_read_node = 0;
    overflow_read_pos++;
  }
}

// an entry that the overflow gives back to the queue is its oldest, read whole
static void overflow_delivered(uint64_t low, uint16_t high) {
  if (overflow_held.empty()) {
    fail("overflow gave back entry %s with none held", show(Entry{high, low}).c_str());
    return;
  }
  const Spilled& e = overflow_held.front();
  if (!(e.entry == Entry{high, low}))
    fail("overflow gave back entry %s, its oldest is %s in node %u", show(Entry{high, low}).c_str(),
         show(e.entry).c_str(), e.node);
  if (overflow_read_pos == 0) fail("overflow gave back the entry of node %u before reading it", e.node);
  else overflow_read_pos--;
  overflow_returned.insert(e.node);
  overflow_return_cycle = cycle_count;
  overflow_entry_nodes.erase(e.node);
  overflow_held.pop_front();
}

// market data
static std::map<int, std::pair<int, uint64_t>> md_last;   // level address -> (price, total)

// walker
static std::deque<uint64_t> walker_queue;
static std::deque<uint64_t> wc_in_lane;
static int barrier_acks[4];
static bool check_barrier_writes = false;
// nodes allocated when each open barrier of a port was admitted, oldest first
static std::deque<std::set<uint32_t>> barrier_nodes[4];
static uint64_t barrier_ack_cycle[4], behind_barrier_cycle[4];
static bool behind_barrier[4];
static int parked_barriers;

// port admissions and departures from the waiting queue and barrier lists, in cycle order
struct Admission {
  uint64_t cycle;
  int port;
  Request request;
  bool held;
};
struct Departure {
  uint64_t cycle;
  int port;
  bool parked;
};
static std::vector<Admission> admissions;
static std::vector<Departure> departures;
static std::vector<std::pair<uint64_t, int>> barrier_ack_log;   // cycle, port

// queue tables and chains as the barrier item retired, so that later items' links are left out of the check
static std::vector<uint64_t> barrier_queues, barrier_chains;

// a walker request is {kind, walker, node, level, tag, session}, kind 1 for a chain read
static void walker_cancel(uint32_t order_id, int level, int session, int walker = 0) {
  uint64_t w = ((uint64_t)walker << 50) | ((uint64_t)(order_id >> 12) << 30) | ((uint64_t)level << 18) |
               ((uint64_t)(order_id & 0xFFF) << 6) | session;
  walker_queue.push_back(w);
}

static void chain_read(int session, int walker = 0) {
  walker_queue.push_back((1ull << 51) | ((uint64_t)walker << 50) | session);
}

// answers as the lane gives them, and as expected from each request at its admission
struct Answer {
  int walker, outcome, chain;
  uint32_t head, tail;
};
static std::vector<Answer> answers;
static std::deque<Answer> expected_answers;   // outcome -1 takes any of 0 to 2

static std::string show(const Answer& a) {
  char b[96];
  std::snprintf(b, sizeof b, "walker %d outcome %d chain %d head %u tail %u", a.walker, a.outcome, a.chain, a.head,
                a.tail);
  return b;
}

// clock
static bool model_enabled = true;
static uint64_t last_admit_cycle;
static std::deque<Request> admitted;

// a word may sit in one node cache entry only, or a younger item can read a stale image
static void check_cache_unique() {
  uint32_t states = R(u_nodes__DOT__entry_state);
  for (int a = 0; a < 16; a++) {
    if ((states >> (2 * a) & 3) == 0) continue;
    for (int b = a + 1; b < 16; b++) {
      if ((states >> (2 * b) & 3) == 0) continue;
      if (get_bits(R(u_nodes__DOT__entry_addr), 21 * a, 21) == get_bits(R(u_nodes__DOT__entry_addr), 21 * b, 21))
        fail("cache entries %d and %d both hold word %llx", a, b,
             (unsigned long long)get_bits(R(u_nodes__DOT__entry_addr), 21 * a, 21));
    }
  }
}

// with nothing in flight every valid cache entry holds the word as the sram has it
static void check_cache_images() {
  uint32_t states = R(u_nodes__DOT__entry_state);
  for (int e = 0; e < 16; e++) {
    if ((states >> (2 * e) & 3) != 2) continue;
    uint32_t addr = get_bits(R(u_nodes__DOT__entry_addr), 21 * e, 21);
    uint64_t data = R(u_nodes__DOT__entry_data)[e];
    // A node that the engine freed can be taken by the overflow, whose writes pass the node cache by. The stale
    // image is harmless while its word 1 reads free, as the entry's word 1 does.
    if (overflow_written.count(addr >> 1)) {
      if ((addr & 1) && (data & 3) != 0)
        fail("cache entry %d holds word 1 of node %u in state %llu, the overflow has written the node since", e,
             addr >> 1, (unsigned long long)(data & 3));
      continue;
    }
    if (data != sram[addr])
      fail("cache entry %d holds %016llx for word %x, the sram %016llx", e, (unsigned long long)data, addr,
           (unsigned long long)sram[addr]);
  }
}

// the opposite side's word from the second read port, forwarded, against the book at commit
// a cancel reaches the total only with its adjustment, so the word is compared while no hold is counted
static int opposite_checks;

static void check_opposite_word(const Request& q) {
  if (R(s2_hold_busy)) return;
  int floor = model_floor[q.instrument];
  bool in_band = q.price >= floor && q.price <= floor + L - 1;
  bool crosses = false;
  for (auto& kv : books[q.instrument].side[!q.side])
    if (!kv.second.empty() && (q.side ? kv.first >= q.price : kv.first <= q.price)) crosses = true;
#ifdef LANE_VARIANT_B
  // variant B holds the candidates of the walk: the crossing levels in walk position order, the bids reversed
  if (!in_band) return;
  std::vector<bool> cands(L, false);
  for (auto& kv : books[q.instrument].side[!q.side])
    if (!kv.second.empty() && (q.side ? kv.first >= q.price : kv.first <= q.price))
      cands[q.side ? L - 1 - kv.first % L : kv.first % L] = true;
  for (int x = 0; x < L; x++) {
    if (bit_at(R(cross_cands), x) != cands[x]) {
      fail("order at price %d of instrument %d sees walk position %d as %d, the book has %d", q.price, q.instrument,
           x, (int)bit_at(R(cross_cands), x), (int)cands[x]);
      break;
    }
  }
#else
  std::vector<bool> expect(L, false);
  for (auto& kv : books[q.instrument].side[!q.side])
    if (!kv.second.empty()) expect[kv.first % L] = true;
  for (int x = 0; x < L; x++) {
    if (bit_at(R(cross_cur), x) != expect[x]) {
      fail("order at price %d of instrument %d sees opposite index %d as %d, the book has %d", q.price, q.instrument,
           x, (int)bit_at(R(cross_cur), x), (int)expect[x]);
      break;
    }
  }
  if (!in_band) return;
#endif
  // the crossing test is reduced apart from the word
  if ((bool)R(crossing) != crosses)
    fail("order at price %d of instrument %d %s, the book has %s crossing level", q.price, q.instrument,
         R(crossing) ? "crosses" : "does not cross", crosses ? "a" : "no");
  opposite_checks++;
}

// every queue and chain of the lane's tables must walk from head to tail in the words granted so far
static void check_granted_links(int port) {
  for (int level = 0; level < 4096; level++) {
    uint64_t qt = R(u_tables__DOT__queue_table)[level];
    if (!barrier_queues.empty() && barrier_queues[level] != qt) continue;
    uint32_t tail = qt & 0xFFFFF, prev = 0, n = qt >> 20;
    int guard = 0;
    while (n != 0 && guard++ < 100000 && (granted_image[2 * n + 1] >> 44) == prev) {
      prev = n;
      n = (granted_image[2 * n + 1] >> 24) & 0xFFFFF;
    }
    if (n != 0 || prev != tail)
      fail("barrier on port %d acknowledged with level %03x broken at node %u as granted, its tail is %u", port, level,
           prev, tail);
  }
  for (int s = 0; s < 64; s++) {
    for (int c = 0; c < 4; c++) {
      uint64_t entry = R(u_nodes__DOT__u_chains__DOT__mem)[s * 4 + c];
      if (!barrier_chains.empty() && barrier_chains[s * 4 + c] != entry) continue;
      uint32_t tail = (entry >> 20) & 0xFFFFF, prev = 0, n = (entry >> 40) & 0xFFFFF;
      int guard = 0;
      while (n != 0 && guard++ < 100000 && (granted_image[2 * n] >> 44) == prev) {
        prev = n;
        n = (granted_image[2 * n] >> 24) & 0xFFFFF;
      }
      if (n != 0 || prev != tail)
        fail("barrier on port %d acknowledged with session %d chain %d broken at node %u as granted, its tail is %u",
             port, s, c, prev, tail);
    }
  }
}

// Port trace. With LANE_TRACE set, every cycle's outputs are folded into one hash, printed at the end, so
// that two builds can be shown to behave alike cycle for cycle. A LANE_TRACE other than 1 names a file that
// gets one line per cycle.
static uint64_t trace_hash = 1469598103934665603ull;
static FILE* trace_file;

static void trace_word(uint64_t v) {
  for (int i = 0; i < 8; i++) {
    trace_hash ^= (v >> (8 * i)) & 0xFF;
    trace_hash *= 1099511628211ull;
  }
  if (trace_file) std::fprintf(trace_file, " %llx", (unsigned long long)v);
}

static void trace_cycle() {
  static int mode = -1;
  if (mode < 0) {
    const char* name = getenv("LANE_TRACE");
    mode = name != nullptr;
    if (name && std::string(name) != "1") trace_file = std::fopen(name, "w");
  }
  if (!mode) return;
  if (trace_file) std::fprintf(trace_file, "%llu", (unsigned long long)cycle_count);
  trace_word(top->req_ready | top->barrier_ack << 4 | top->wc_ready << 8 | top->wa_valid << 9 | top->rep_valid << 10 |
             top->md_valid << 14 | top->alloc_ready << 15 | top->free_valid << 16 | top->sram_req_valid << 17 |
             top->reg_ack << 18);
  if (top->wa_valid) trace_word(top->wa);
  for (int p = 0; p < 4; p++)
    if (top->rep_valid >> p & 1) {
      trace_word(get_bits(top->rep_data, p * 128, 64));
      trace_word(get_bits(top->rep_data, p * 128 + 64, 64));
    }
  if (top->md_valid) trace_word(top->md_data);
  if (top->free_valid) trace_word((uint64_t)top->free_node << 12 | top->free_tag);
  if (top->sram_req_valid) {
    trace_word((uint64_t)top->sram_req_write << 24 | (uint64_t)top->sram_req_live << 23 | top->sram_req_addr);
    // a read's write data is not looked at by the controller
    if (top->sram_req_write) trace_word(top->sram_req_wdata);
  }
  if (top->reg_ack) trace_word(top->reg_rdata);
  if (trace_file) std::fprintf(trace_file, "\n");
}

static void tick() {
  // inputs for this cycle
  drive_requests();
  prepare_alloc();
  top->alloc_valid = alloc_offer;
  top->alloc_node = alloc_offer_node;
  top->alloc_tag = alloc_offer_tag;
  bool ready_now = (int)(rng() % 100) < sram_ready_percent;
  if (cycle_count < hold_until && !(hold_passes_overflow && R(spill_req_valid))) ready_now = false;
  top->sram_req_ready = ready_now;
  top->sram_rsp_valid = 0;
  top->sram_rsp_write = 0;
  top->sram_rsp_corrected = 0;
  top->sram_rsp_uncorrectable = 0;
  bool respond = !responses.empty() && responses.front().due <= cycle_count;
  if (respond && gate_word && responses.front().overflow && !responses.front().write &&
      responses.front().addr == gate_word) {
    if (gate_open && gate_open()) {
      gate_word = 0;
      gate_cycle = cycle_count;
    } else {
      respond = false;
    }
  }
  if (respond) {
    top->sram_rsp_valid = 1;
    top->sram_rsp_write = responses.front().write;
    top->sram_rsp_rdata = responses.front().data;
    if (inject_uncorrectable && !responses.front().write) {
      top->sram_rsp_uncorrectable = 1;
      inject_uncorrectable = false;
    }
    if (overflow_read_bad && responses.front().overflow && !responses.front().write) {
      top->sram_rsp_uncorrectable = 1;
      overflow_read_bad = false;
      overflow_fault_cycle = cycle_count;
      stopped_nodes = overflow_nodes;
      for (uint32_t n : overflow_returned) stopped_nodes.erase(n);
    }
  }
  top->rep_ready = rep_stall ? (rng() & 0xF) : 0xF;
  top->md_ready = md_stall ? 0 : (rng() & 1);
  top->free_ready = rng() % 4 != 0;
  top->wc_valid = !walker_queue.empty();
  top->wc = walker_queue.empty() ? 0 : walker_queue.front();
  top->clk = 0;
  top->eval();
  trace_cycle();

  // handshakes seen before the edge
  if (R(u_nodes__DOT__req_push) && R(u_nodes__DOT__req_count) >= 8)
    fail("sram request pushed into a full request fifo");
  // a hint for an item behind may read a word 0, the walker cancel in progress never does
  if (((R(u_nodes__DOT__lookup_act) && !R(u_nodes__DOT__lookup_hint)) || R(u_nodes__DOT__write_push)) &&
      (R(u_nodes__DOT__lookup_addr) & 1) == 0 && get_bits(R(u_nodes__DOT__item), 121, 3) == 3)
    fail("walker cancel %s word 0 of node %u", R(u_nodes__DOT__write_push) ? "wrote" : "looked up",
         R(u_nodes__DOT__lookup_addr) >> 1);
  fifo_peak = std::max(fifo_peak, (int)R(u_nodes__DOT__req_count));
  if (R(waiting_push) && R(spill_out_valid)) fail("waiting queue pushed twice in one cycle, by an arrival and by the overflow");
  if (overflow_fault_cycle && R(spill_out_valid))
    fail("overflow gave back an entry %llu cycles after its uncorrectable read",
         (unsigned long long)(cycle_count - overflow_fault_cycle));
  if (R(spill_out_valid)) overflow_delivered(get_bits(R(spill_out), 0, 64), (uint16_t)get_bits(R(spill_out), 64, 16));
  if (R(send_back)) {
    sent_back++;
    sent_back_log.push_back({cycle_count, (int)R(trace_admit_port)});
  }
  for (int p = 0; p < 4; p++) {
    if ((top->rep_valid >> p & 1) && (top->rep_ready >> p & 1)) {
      Record r;
      r.type = get_bits(top->rep_data, p * 128 + 120, 8);
      r.session = get_bits(top->rep_data, p * 128 + 112, 8);
      r.flags = get_bits(top->rep_data, p * 128 + 104, 8);
      r.body = get_bits(top->rep_data, p * 128, 64);
      if (get_bits(top->rep_data, p * 128 + 64, 40) != 0) fail("record with non-zero sequence or byte 3");
      if ((r.session >> 4) != p) fail("record of session %d on port %d", r.session, p);
      design_records.push_back(r);
      design_record_cycles.push_back(cycle_count);
      if (r.type == 0x81) highest_acked = std::max(highest_acked, (uint32_t)(r.body >> 44));
      if (r.type == 0x81 && !model_enabled) {
        uint32_t node = r.body >> 44;
        for (auto it = handed.begin(); it != handed.end(); ++it)
          if (it->first == node) {
            handed.erase(it);
            break;
          }
      }
      if (r.type == 0x81 && getenv("LANE_LATENCY"))
        std::printf("ack offered %llu cycles after its admission\n", (unsigned long long)(cycle_count - last_admit_cycle));
    }
  }
  if (top->md_valid && top->md_ready) {
    uint64_t m = top->md_data;
    int instrument = (m >> 49) & 0xFF, side = (m >> 48) & 1, price = (m >> 32) & 0xFFFF;
    uint64_t total = m & 0xFFFFFFFFull;
    int level = level_of(instrument, side, price);
    md_last[level] = {price, total};
    if ((instrument & 3) != 0) fail("level update for another lane");
  }
  // the overflow takes the oldest node at hand, which no order then gets
  if (R(spill_take)) {
    if (handed.empty()) fail("overflow took a node with none at hand");
    else {
      overflow_nodes.insert(handed.front().first);
      handed.pop_front();
    }
  }
  if (top->alloc_valid && top->alloc_ready) {
    take_alloc();
    handed.push_back({(uint32_t)alloc_offer_node, alloc_offer_tag});
    if (getenv("LANE_DEBUG_ALLOC")) std::printf("alloc %d at %llu\n", alloc_offer_node, (unsigned long long)cycle_count);
  }
  if (top->free_valid && top->free_ready) {
    uint32_t n = top->free_node;
    if (!allocated.count(n)) fail("node %u freed but not allocated", n);
    if (writes_in_flight[n] != 0) fail("node %u freed with %d writes not granted", n, writes_in_flight[n]);
    if ((int)top->free_tag != node_tag[n]) fail("node %u freed with tag %d, allocated with %d", n, top->free_tag, node_tag[n]);
    if (overflow_entry_nodes.count(n)) fail("node %u freed while it holds an overflow entry", n);
    if (stopped_nodes.count(n)) fail("node %u freed, the stopped overflow holds it", n);
    overflow_returned.erase(n);
    for (auto& link : overflow_last_link)
      if (n == link) link = 0;
    allocated.erase(n);
    overflow_nodes.erase(n);
    free_pool.push_back(n);
  }
  bool any_done = false;
  for (int p = 0; p < 4; p++) any_done = any_done || (R(bar_state) >> (2 * p) & 3) == 2;
  if (!any_done) {
    barrier_queues.clear();
    barrier_chains.clear();
  }
  for (int p = 0; p < 4; p++) {
    if (check_barrier_writes && (R(bar_state) >> (2 * p) & 3) == 2 && barrier_queues.empty()) {
      for (int level = 0; level < 4096; level++) barrier_queues.push_back(R(u_tables__DOT__queue_table)[level]);
      for (int c = 0; c < 256; c++) barrier_chains.push_back(R(u_nodes__DOT__u_chains__DOT__mem)[c]);
    }
    if (top->barrier_ack >> p & 1) {
      barrier_acks[p]++;
      barrier_ack_cycle[p] = cycle_count;
      barrier_ack_log.push_back({cycle_count, p});
      if (barrier_nodes[p].empty()) {
        fail("barrier acknowledged on port %d without a barrier", p);
        continue;
      }
      if (check_barrier_writes) {
        for (uint32_t n : barrier_nodes[p].front()) {
          if (writes_in_flight.count(n) && writes_in_flight[n] != 0)
            fail("barrier acknowledged with a write to node %u not granted", n);
          if (allocated.count(n) && !written_since_alloc.count(n)) fail("barrier acknowledged before node %u was written", n);
        }
        check_granted_links(p);
      }
      barrier_nodes[p].pop_front();
    }
  }
  for (int p = 0; p < 4; p++) {
    if ((top->req_valid >> p & 1) && (top->req_ready >> p & 1)) {
      in_lane[p].push_back(port_queue[p].front());
      port_queue[p].pop_front();
    }
  }
  if (R(trace_admit_valid)) {
    last_admit_cycle = cycle_count;
    int p = R(trace_admit_port);
    if (in_lane[p].empty()) {
      fail("admission on port %d with nothing taken", p);
    } else {
      Request q = in_lane[p].front();
      in_lane[p].pop_front();
      if (!barrier_nodes[p].empty() && !behind_barrier[p]) {
        behind_barrier[p] = true;
        behind_barrier_cycle[p] = cycle_count;
      }
      if (q.op == LOP_BARRIER && !R(trace_admit_held)) {
        std::set<uint32_t> older = allocated;
        for (auto& h : handed) older.erase(h.first);
        for (uint32_t n : overflow_nodes) older.erase(n);
        for (auto& w : waiting_orders) older.erase(w.node);
        barrier_nodes[p].push_back(older);
        behind_barrier[p] = false;
      }
      if (getenv("LANE_WATCH") && q.op == LOP_BARRIER) std::printf("  barrier admitted cycle %llu\n", (unsigned long long)cycle_count);
      bool waits = R(trace_admit_held);
      admissions.push_back(Admission{cycle_count, p, q, waits});
      if (getenv("LANE_EVENTS"))
        std::printf("  %llu admit port %d op %d session %d instrument %d side %d price %d qty %d ref %u id %x%s\n",
                    (unsigned long long)cycle_count, p, q.op, q.session, q.instrument, q.side, q.price, q.quantity,
                    q.client_ref, q.order_id, waits ? R(spill_push) ? " overflow" : " waits" : "");
      if (R(spill_push)) expect_overflow_entry(q);
      if (model_enabled && q.op == LOP_NEW && !waits) check_opposite_word(q);
      if (model_enabled) model_apply(q, R(spare_valid), waits);
    }
  }
  if (R(trace_resume_valid) && getenv("LANE_EVENTS"))
    std::printf("  %llu resume%s\n", (unsigned long long)cycle_count, R(trace_resume_parked) ? " barrier" : "");
  if (R(trace_resume_valid))
    departures.push_back(Departure{cycle_count, (int)R(trace_resume_port), (bool)R(trace_resume_parked)});
  if (R(trace_resume_valid) && R(trace_resume_parked)) {
    // the marker takes its place in the lane's order now, behind every older node
    int p = R(trace_resume_port);
    std::set<uint32_t> older = allocated;
    for (auto& h : handed) older.erase(h.first);
    for (uint32_t n : overflow_nodes) older.erase(n);
    // orders that still wait behind the marker are written only when they leave
    for (auto& w : waiting_orders) older.erase(w.node);
    barrier_nodes[p].push_back(older);
    behind_barrier[p] = false;
    parked_barriers++;
    if (model_enabled) model_unpark(p);
  } else if (R(trace_resume_valid) && model_enabled) {
    model_resume(R(trace_resume_port));
  }
  if (top->wa_valid) {
    uint64_t a = top->wa;
    Answer got{(int)(a >> 44 & 1), (int)(a >> 42 & 3), (int)(a >> 40 & 3), (uint32_t)(a >> 20 & 0xFFFFF),
               (uint32_t)(a & 0xFFFFF)};
    answers.push_back(got);
    if (expected_answers.empty()) {
      fail("walker answer %s with no request waiting", show(got).c_str());
    } else {
      Answer want = expected_answers.front();
      expected_answers.pop_front();
      bool same = got.walker == want.walker && (want.outcome < 0 ? got.outcome < 3 : got.outcome == want.outcome);
      if (want.outcome == WA_CHAIN) same = same && got.chain == want.chain && got.head == want.head && got.tail == want.tail;
      if (!same) fail("walker answer %s, expected %s", show(got).c_str(), show(want).c_str());
    }
  }
  if ((R(wc_stage) >> 2 & 1) && !R(s2_sq)) {
    if (wc_in_lane.empty()) {
      fail("walker request admitted with nothing taken");
    } else {
      uint64_t w = wc_in_lane.front();
      int walker = w >> 50 & 1, session = w & 63;
      if (getenv("LANE_WATCH")) std::printf("  walker admitted cycle %llu node %llu\n", (unsigned long long)cycle_count, (unsigned long long)((w >> 30) & 0xFFFFF));
      if (w >> 51 & 1) {
        // the session's chains change only through this read once it is killing
        for (int c = 0; c < 4; c++) {
          uint64_t entry = R(u_nodes__DOT__u_chains__DOT__mem)[session * 4 + c];
          expected_answers.push_back(Answer{walker, WA_CHAIN, c, (uint32_t)(entry >> 40 & 0xFFFFF),
                                            (uint32_t)(entry >> 20 & 0xFFFFF)});
        }
      } else {
        int outcome = model_enabled ? model_walker(w) : -1;
        expected_answers.push_back(Answer{walker, outcome, 0, 0, 0});
      }
      wc_in_lane.pop_front();
    }
  }
  if (top->wc_valid && top->wc_ready) {
    wc_in_lane.push_back(walker_queue.front());
    walker_queue.pop_front();
  }
  if (respond) {
    if (responses.front().write) {
      writes_in_flight[responses.front().node]--;
      granted_image[responses.front().addr] = responses.front().wdata;
    }
    responses.pop_front();
  }
  if (top->sram_req_valid && ready_now) {
    uint32_t addr = top->sram_req_addr;
    Response r;
    r.due = cycle_count + sram_latency_min + rng() % (sram_latency_max - sram_latency_min + 1);
    if (!responses.empty() && r.due < responses.back().due) r.due = responses.back().due;
    r.write = top->sram_req_write;
    r.data = 0;
    r.node = addr >> 1;
    r.addr = addr;
    r.wdata = top->sram_req_wdata;
    r.overflow = R(spill_req_valid);
    if (r.write && stopped_nodes.count(r.node))
      fail("%s wrote word %u of node %u, the stopped overflow holds it", R(spill_req_valid) ? "overflow" : "node engine",
           addr & 1, r.node);
    // the node engine keeps away from a node while it holds an overflow entry, apart from a stale cancel's read
    if (r.write) {
      if (R(spill_req_valid)) overflow_written.insert(r.node);
      else overflow_written.erase(r.node);
    }
    if (R(spill_req_valid)) {
      overflow_access(addr, r.write, r.wdata);
    } else if (overflow_entry_nodes.count(r.node) || r.node == overflow_word0_node) {
      if (r.write) fail("node engine wrote word %u of node %u, which holds an overflow entry", addr & 1, r.node);
      else engine_overflow_reads.insert(addr);
    }
    if (trace_sram) sram_trace.push_back({addr, (bool)top->sram_req_write});
    if (!top->sram_req_write && hold_cycles && addr == hold_after_read) {
      hold_until = cycle_count + 1 + hold_cycles;
      hold_cycles = 0;
    }
    if (r.write) {
      writes_in_flight[r.node]++;
      sram_writes++;
    }
    if (addr < 2) fail("access to node 0 word %u", addr);
    if (r.write) {
      sram[addr] = top->sram_req_wdata;
      if (addr & 1) written_since_alloc.insert(addr >> 1);
      if (getenv("LANE_WATCH") && (addr >> 1) == (uint32_t)strtol(getenv("LANE_WATCH"), nullptr, 0))
        std::printf("  watch cycle %llu word %u <= %016llx\n", (unsigned long long)cycle_count, addr & 1,
                    (unsigned long long)top->sram_req_wdata);
    } else {
      r.data = sram[addr];
    }
    responses.push_back(r);
  }
  // write grants reach the lane with the response
  top->clk = 1;
  top->eval();
  if (Verilated::threadContextp()->gotError()) {
    fail("simulation assertion of the RTL fired");
    Verilated::threadContextp()->gotError(false);
  }
  cycle_count++;
  check_cache_unique();
}

static void run(int cycles) {
  for (int i = 0; i < cycles; i++) tick();
}

static bool lane_idle() {
  return R(u_nodes__DOT__state) == 0 && R(u_nodes__DOT__work_count) == 0 && responses.empty() &&
         R(agg_phase) == 0 && !top->sram_req_valid && port_queue[0].empty() && port_queue[1].empty() &&
         (in_lane[0].empty() || stopped_ports.count(0)) && (in_lane[1].empty() || stopped_ports.count(1)) &&
         (in_lane[2].empty() || stopped_ports.count(2)) && (in_lane[3].empty() || stopped_ports.count(3)) &&
         wc_in_lane.empty() && expected_answers.empty() &&
         port_queue[2].empty() && port_queue[3].empty() && walker_queue.empty() &&
         !R(u_nodes__DOT__free_out_valid);
}

// A lane that still retires items is slow, not stopped, so it fails only when nothing retires for the stall
// limit or when it is still busy at the total limit. Variant B takes about 800,000 cycles to drain the backlog
// of a kill during traffic, because many of its takes are pro-rata passes over deep levels.
static void settle(int stall_limit = 100000, int total_limit = 2000000) {
  int quiet = 0, stalled = 0;
  uint16_t retired = R(u_nodes__DOT__items_retired);
  for (int i = 0; i < total_limit && stalled < stall_limit; i++) {
    tick();
    quiet = lane_idle() ? quiet + 1 : 0;
    if (quiet > 64) {
      check_cache_images();
      return;
    }
    stalled = R(u_nodes__DOT__items_retired) == retired ? stalled + 1 : 0;
    retired = R(u_nodes__DOT__items_retired);
  }
  if (stalled >= stall_limit)
    fail("lane did not settle, no item retired for %d cycles", stall_limit);
  else
    fail("lane did not settle in %d cycles, still retiring items", total_limit);
  std::printf("  engine state %d work %d agg %d waiting %d queues %zu %zu %zu %zu walker %zu responses %zu req_valid %d wc_count %d\n",
              (int)R(u_nodes__DOT__state), (int)R(u_nodes__DOT__work_count), (int)R(agg_phase), (int)R(waiting_count),
              port_queue[0].size(), port_queue[1].size(), port_queue[2].size(), port_queue[3].size(),
              walker_queue.size(), responses.size(), (int)top->sram_req_valid, (int)R(wc_count));
  std::printf("  halted %d step %d ret %d\n", (int)R(u_nodes__DOT__halted), (int)R(u_nodes__DOT__table_step), (int)R(u_nodes__DOT__ret_state));
  for (int i = 0; i < 40; i++) { tick(); std::printf("  st %d node %llu qty %llu queue %llx\n", (int)R(u_nodes__DOT__state), (unsigned long long)get_bits(R(u_nodes__DOT__item), 100, 20), (unsigned long long)get_bits(R(u_nodes__DOT__item), 60, 16), (unsigned long long)R(u_nodes__DOT__queue_entry)); }
}

// test steps
static uint32_t client_ref_counter = 1;

static void order(int port, int session, int instrument, int side, int price, int qty, bool ioc = false) {
  Request q;
  q.op = LOP_NEW;
  q.session = session;
  q.instrument = instrument;
  q.side = side;
  q.ioc = ioc;
  q.price = price;
  q.quantity = qty;
  q.client_ref = client_ref_counter++;
  port_queue[port].push_back(q);
}

static void cancel(int port, int session, int instrument, uint32_t order_id) {
  Request q;
  q.op = LOP_CANCEL;
  q.session = session;
  q.instrument = instrument;
  q.order_id = order_id;
  q.client_ref = client_ref_counter++;
  port_queue[port].push_back(q);
}

// order id of the design's acknowledgement for a client reference
static uint32_t id_of(uint32_t client_ref) {
  for (auto& r : design_records)
    if (r.type == 0x81 && (uint32_t)(r.body & 0xFFFFFFFF) == client_ref) return r.body >> 32;
  fail("no acknowledgement for reference %u", client_ref);
  return 0;
}

static void reg_access(bool write, int addr, uint32_t data, uint32_t* read = nullptr) {
  top->reg_valid = 1;
  top->reg_write = write;
  top->reg_addr = addr;
  top->reg_wdata = data;
  tick();
  top->reg_valid = 0;
  for (int i = 0; i < 32; i++) {
    top->clk = 0;
    top->eval();
    if (top->reg_ack) {
      if (read) *read = top->reg_rdata;
      tick();
      return;
    }
    tick();
  }
  fail("register 0x%04x not acknowledged", addr);
}

// checks
static void compare_records() {
  std::vector<Record> d = design_records, m = model_records;
  std::vector<Record> ds = d, ms = m;
  std::sort(ds.begin(), ds.end());
  std::sort(ms.begin(), ms.end());
  if (ds != ms) {
    size_t shown = 0;
    std::vector<Record> only_d, only_m;
    std::set_difference(ds.begin(), ds.end(), ms.begin(), ms.end(), std::back_inserter(only_d));
    std::set_difference(ms.begin(), ms.end(), ds.begin(), ds.end(), std::back_inserter(only_m));
    fail("records differ: %zu from the design only, %zu from the model only", only_d.size(), only_m.size());
    for (auto& r : only_d)
      if (shown++ < 8) std::printf("  design only: %s\n", show(r).c_str());
    for (auto& r : only_m)
      if (shown++ < 16) std::printf("  model only:  %s\n", show(r).c_str());
  }
  // per session, records naming one order keep the model's order
  std::map<std::pair<int, uint32_t>, std::vector<Record>> dseq, mseq;
  auto key = [](const Record& r) -> uint32_t {
    return r.type == 0x82 ? (uint32_t)r.body : (uint32_t)(r.body >> 32);
  };
  for (auto& r : d) dseq[{r.session, key(r)}].push_back(r);
  for (auto& r : m) mseq[{r.session, key(r)}].push_back(r);
  for (auto& kv : mseq) {
    if (dseq[kv.first] != kv.second && ds == ms)
      fail("records of order %08x in session %d out of order", kv.first.second, kv.first.first);
  }
}

// integrity walk over the sram image and the lane's tables, against the model's book
static void integrity(bool against_model = true) {
  std::map<uint32_t, int> on_queue, on_chain;
  for (int level = 0; level < 4096; level++) {
    uint64_t total = R(u_tables__DOT__commit_table)[level];
    uint64_t qt = R(u_tables__DOT__queue_table)[level];
    uint32_t head = qt >> 20, tail = qt & 0xFFFFF;
    uint64_t sum = 0;
    uint32_t prev = 0, n = head;
    std::vector<uint32_t> nodes;
    int guard = 0;
    while (n != 0 && guard++ < 100000) {
      uint64_t w0 = sram[2 * n], w1 = sram[2 * n + 1];
      if ((w1 >> 44) != prev) fail("level %03x node %u queue prev %llu, expected %u", level, n, (unsigned long long)(w1 >> 44), prev);
      int state = w1 & 3;
      if (state != 1 && !(state == 3 && killing_sessions.count((w1 >> 2) & 63)))
        fail("level %03x node %u on queue with state %d", level, n, state);
      if (((w0 >> 12) & 0xFFF) != (uint64_t)level) fail("node %u level %03llx on queue %03x", n, (unsigned long long)((w0 >> 12) & 0xFFF), level);
      if (!allocated.count(n)) fail("node %u on queue %03x is not allocated", n, level);
      if (on_queue[n]++) fail("node %u on two queues", n);
      sum += (w1 >> 8) & 0xFFFF;
      nodes.push_back(n);
      prev = n;
      n = (w1 >> 24) & 0xFFFFF;
    }
    if (prev != tail) fail("level %03x tail %u, walk ended at %u", level, tail, prev);
    if (sum != total) fail("level %03x total %llu, nodes hold %llu", level, (unsigned long long)total, (unsigned long long)sum);
    // bitmap bit
    int word = level >> XB, idx = level & (L - 1);
#ifdef LANE_VARIANT_B
    bool occupied = bit_at(R(u_bitmap__DOT__mem)[word >> 1], (word & 1) * L + idx);
#else
    bool occupied = bit_at(R(u_bitmap__DOT__mem)[word], idx);
#endif
    if (occupied != (total != 0)) fail("level %03x bitmap bit %d with total %llu", level, occupied, (unsigned long long)total);
    if (against_model) {
      int instrument = ((level >> (XB + 1)) << 2), side = (level >> XB) & 1;
      int floor = model_floor[instrument];
      int price = floor + ((idx - floor) % L + L) % L;
      std::vector<uint32_t> expect;
      auto& lv = books[instrument].side[side];
      auto it = lv.find(price);
      if (it != lv.end())
        for (auto& o : it->second) expect.push_back(o.node);
      if (expect != nodes) fail("level %03x (price %d) queue differs from the model: %zu nodes, model %zu", level, price, nodes.size(), expect.size());
      for (size_t i = 0; i < nodes.size() && i < expect.size(); i++) {
        auto& o = it->second[i];
        uint64_t w1 = sram[2 * nodes[i] + 1];
        if ((int)((w1 >> 8) & 0xFFFF) != o.qty) fail("node %u quantity %llu, model %d", nodes[i], (unsigned long long)((w1 >> 8) & 0xFFFF), o.qty);
        if ((int)((w1 >> 2) & 63) != o.session) fail("node %u session wrong", nodes[i]);
        if ((int)(sram[2 * nodes[i]] & 0xFFF) != o.tag) fail("node %u tag wrong", nodes[i]);
      }
    }
  }
  // session chains
  for (int s = 0; s < 64; s++) {
    for (int c = 0; c < 4; c++) {
      uint64_t entry = R(u_nodes__DOT__u_chains__DOT__mem)[s * 4 + c];
      uint32_t head = (entry >> 40) & 0xFFFFF, tail = (entry >> 20) & 0xFFFFF;
      uint32_t prev = 0, n = head;
      int count = 0, guard = 0;
      while (n != 0 && guard++ < 100000) {
        uint64_t w0 = sram[2 * n], w1 = sram[2 * n + 1];
        if ((w0 >> 44) != prev) fail("session %d chain %d node %u chain prev wrong", s, c, n);
        if ((int)((w1 >> 2) & 63) != s) fail("node %u of session %llu on chain of session %d", n, (unsigned long long)((w1 >> 2) & 63), s);
        if (on_chain[n]++) fail("node %u on two chains", n);
        if (!allocated.count(n)) fail("node %u on a chain is not allocated", n);
        prev = n;
        n = (w0 >> 24) & 0xFFFFF;
        count++;
      }
      if (prev != tail) fail("session %d chain %d tail %u, walk ended at %u", s, c, tail, prev);
    }
  }
  for (auto& kv : on_queue)
    if (!on_chain.count(kv.first)) fail("node %u on a queue but on no chain", kv.first);
  for (auto& kv : on_chain) {
    int state = sram[2 * kv.first + 1] & 3;
    if (!on_queue.count(kv.first) && !(state == 2 && killing_sessions.count((sram[2 * kv.first + 1] >> 2) & 63)))
      fail("node %u on a chain but on no queue (state %d)", kv.first, state);
  }
  // every allocated node is in the book
  std::set<uint32_t> spare;
  for (auto& h : handed) spare.insert(h.first);
  for (uint32_t n : overflow_nodes) spare.insert(n);
  // orders that wait behind a stopped overflow keep their nodes unwritten
  if (overflow_fault_cycle)
    for (auto& w : waiting_orders) spare.insert(w.node);
  for (uint32_t n : allocated) {
    if (spare.count(n)) continue;
    if (!on_queue.count(n) && !on_chain.count(n) && (sram[2 * n + 1] & 3) != 3)
      fail("node %u allocated but in no structure", n);
  }
  if (against_model && on_queue.size() != resting.size())
    fail("%zu nodes on queues, model has %zu", on_queue.size(), resting.size());
  // the overflow gives back every node once it and the queue have drained, unless it has stopped
  if (overflow_fault_cycle) {
    if (overflow_nodes != stopped_nodes)
      fail("the stopped overflow holds %zu nodes, %zu at its uncorrectable read", overflow_nodes.size(),
           stopped_nodes.size());
    if ((int)R(spill_count) != stopped_count || !R(spill_fault) || R(waiting_count) != 0)
      fail("stopped overflow count %d, expected %d, fault %d, waiting queue count %d", (int)R(spill_count),
           stopped_count, (int)R(spill_fault), (int)R(waiting_count));
  } else {
    if (!overflow_nodes.empty())
      fail("%zu nodes still held by the waiting queue's overflow, the first %u", overflow_nodes.size(),
           *overflow_nodes.begin());
    if (!overflow_held.empty() || !overflow_expected.empty() || R(spill_count) != 0 || R(waiting_count) != 0)
      fail("%zu overflow entries written, %zu arrivals unwritten, overflow count %d, waiting queue count %d",
           overflow_held.size(), overflow_expected.size(), (int)R(spill_count), (int)R(waiting_count));
  }
  for (int i = 0; i < (1 << IB); i++)
    if (R(hold_mem)[i] != 0) fail("hold count of instrument %d is %d", i, R(hold_mem)[i]);
}

static void check_market_data() {
  for (auto& kv : md_last) {
    uint64_t total = R(u_tables__DOT__commit_table)[kv.first];
    if (kv.second.second != total)
      fail("level %03x last update %llu, total %llu", kv.first, (unsigned long long)kv.second.second, (unsigned long long)total);
  }
  for (int level = 0; level < 4096; level++) {
    uint64_t total = R(u_tables__DOT__commit_table)[level];
    if (total != 0 && !md_last.count(level)) fail("level %03x has total %llu but no update", level, (unsigned long long)total);
  }
}

static void begin(const char* name) {
  test_name = name;
  design_records.clear();
  design_record_cycles.clear();
  model_records.clear();
  admissions.clear();
  departures.clear();
  barrier_ack_log.clear();
}

static void end_test(bool against_model = true, const char* passed = "ok") {
  settle();
  if (getenv("LANE_PLANT_IMAGE") && !resting.empty()) {
    uint32_t n = resting.begin()->first;
    sram[2 * n + 1] ^= 1ull << 30;
  }
  if (against_model) compare_records();
  integrity(against_model);
  check_market_data();
  std::printf("%-40s %s (%zu records, cycle %llu)\n", test_name.c_str(), failures ? "FAILED" : passed,
              design_records.size(), (unsigned long long)cycle_count);
}

static int count_type(int type, int session = -1) {
  int n = 0;
  for (auto& r : design_records)
    if (r.type == type && (session < 0 || r.session == session)) n++;
  return n;
}

// tests
static void test_inserts() {
  begin("inserts on both sides");
  for (int i = 0; i < 6; i++) order(0, 1, 4, 0, 10 + (i % 3), 100 + i);
  for (int i = 0; i < 6; i++) order(1, 17, 4, 1, 20 + (i % 3), 50 + i);
  for (int i = 0; i < 4; i++) order(2, 33, 8, i & 1, 5 + 20 * (i & 1), 7);
  end_test();
}

static void test_cross() {
  begin("crosses and sweeps");
  order(3, 49, 4, 0, 20, 30);          // takes part of the best ask
  order(3, 49, 4, 0, 21, 200);         // sweeps two levels and rests
  order(2, 34, 4, 1, 9, 1000);         // sweeps the bids and rests
  order(0, 2, 12, 1, 15, 5);
  order(0, 2, 12, 1, 15, 6);
  order(0, 2, 12, 1, 16, 7);
  order(1, 18, 12, 0, 31, 18);         // takes every ask of instrument 12 exactly
  end_test();
}

static void test_ioc() {
  begin("immediate or cancel");
  order(0, 3, 16, 1, 12, 40);
  order(1, 19, 16, 0, 12, 100, true);  // trades 40, cancels 60
  order(1, 19, 16, 0, 12, 10, true);   // nothing to take
  order(0, 3, 16, 1, 13, 40);
  order(1, 19, 16, 0, 13, 40, true);   // trades in full
  end_test();
}

static void test_rejects() {
  begin("rejects");
  order(0, 4, 20, 0, L + 8, 10);       // outside the band
  reg_access(true, 0x1000 + 4 * 20 + 2, 0);
  model_enable[20] = false;
  order(0, 4, 20, 0, 10, 10);          // disabled
  settle();
  reg_access(true, 0x1000 + 4 * 20 + 2, 1);
  model_enable[20] = true;
  alloc_enabled = false;
  for (int i = 0; i < 3; i++) order(0, 4, 20, 0, 10, 10);   // the third finds the book full
  settle();
  alloc_enabled = true;
  {
    int full = 0;
    for (auto& r : design_records)
      if (r.type == 0x82 && r.flags == 11) full++;
    if (full != 1) fail("%d book-full rejects, expected 1", full);
  }
  order(0, 4, 20, 0, 10, 10);
  settle();
  uint32_t id = id_of(client_ref_counter - 1);
  cancel(0, 5, 20, id);                // another session
  cancel(0, 4, 24, id);                // another instrument
  cancel(0, 4, 20, id ^ 4);            // tag mismatch
  cancel(0, 4, 20, (999999u << 12));   // never allocated
  cancel(0, 4, 20, 0);                 // node 0
  end_test();
}

static void test_cancels() {
  begin("cancels of chain and queue neighbours");
  // session 6 places nine orders, so its chain 0 holds the first, fifth and ninth
  std::vector<uint32_t> refs;
  for (int i = 0; i < 9; i++) {
    order(0, 6, 28, 0, 3 + i % 2, 10 + i);
    refs.push_back(client_ref_counter - 1);
  }
  // three queue neighbours at one level from three sessions
  order(1, 20, 28, 1, 30, 5);
  uint32_t x = client_ref_counter - 1;
  order(2, 36, 28, 1, 30, 6);
  order(3, 52, 28, 1, 30, 7);
  uint32_t z = client_ref_counter - 1;
  settle();
  cancel(0, 6, 28, id_of(refs[0]));
  cancel(0, 6, 28, id_of(refs[8]));
  cancel(1, 20, 28, id_of(x));
  cancel(3, 52, 28, id_of(z));
  settle();
  // middle and both ends of one chain, back to back
  cancel(0, 6, 28, id_of(refs[1]));
  cancel(0, 6, 28, id_of(refs[5]));
  cancel(0, 6, 28, id_of(refs[3]));
  cancel(0, 6, 28, id_of(refs[3]));    // second cancel of one order
  end_test();
}

static void test_hold() {
  begin("cancel behind a pending chase");
  order(0, 7, 32, 1, 10, 100);
  uint32_t x = client_ref_counter - 1;
  order(0, 8, 32, 1, 10, 100);
  settle();
  uint32_t xid = id_of(x);
  sram_latency_min = 30;
  sram_latency_max = 40;
  order(0, 9, 32, 0, 10, 60);
  cancel(0, 7, 32, xid);
  order(0, 9, 32, 0, 10, 140);
  run(400);
  sram_latency_min = 6;
  sram_latency_max = 20;
  end_test();
  int got = 0;
  for (auto& r : design_records)
    if (r.type == 0x83 && r.session == 9 && r.flags == 1 && (r.body >> 32) == id_of(client_ref_counter - 1))
      got += (r.body >> 16) & 0xFFFF;
  // pro rata the first buy takes 30 of each order, so X is cancelled with 70 and the second buy gets Y's 70
  const int want = L > 32 ? 70 : 100;
  if (got != want) fail("second buy traded %d, expected %d", got, want);
}

static void test_overflow() {
  begin("level total overflow");
  model_enabled = false;
  const int level = level_of(44, 0, 9);
  R(u_tables__DOT__commit_table)[level] = 0xFFFFFFF0u;
  order(0, 4, 44, 0, 9, 100);
  uint32_t rejected = client_ref_counter - 1;
  order(0, 4, 44, 0, 9, 100, true);         // immediate or cancel never rests
  uint32_t ioc = client_ref_counter - 1;
  settle();
  bool found = false;
  for (auto& r : design_records)
    if (r.type == 0x82 && r.flags == 17 && (uint32_t)(r.body >> 32) == rejected) found = true;
  if (!found) fail("no reject 17 for an order over the level limit");
  uint32_t id = id_of(ioc);
  bool cancelled = false;
  for (auto& r : design_records)
    if (r.type == 0x84 && r.flags == 2 && (uint32_t)(r.body >> 32) == id) cancelled = true;
  if (!cancelled) fail("immediate-or-cancel order at a full level not cancelled");
  if (R(u_tables__DOT__commit_table)[level] != 0xFFFFFFF0u) fail("total changed by rejected orders");
  R(u_tables__DOT__commit_table)[level] = 0;
  end_test(false);
  model_enabled = true;
}

static void test_band() {
  begin("band moves");
  order(0, 10, 36, 0, 5, 10);
  settle();
  uint32_t status = 0, floor = 0;
  reg_access(true, 0x1000 + 4 * 36, 8);     // level at price 5 leaves
  settle();
  reg_access(false, 0x1000 + 4 * 36 + 3, 0, &status);
  reg_access(false, 0x1000 + 4 * 36, 0, &floor);
  if (status != 1 || floor != 0) fail("move over a resting level: status %u floor %u", status, floor);
  reg_access(true, 0x1000 + 4 * 36, 3);     // price 5 stays
  settle();
  reg_access(false, 0x1000 + 4 * 36 + 3, 0, &status);
  reg_access(false, 0x1000 + 4 * 36, 0, &floor);
  if (status != 0 || floor != 3) fail("allowed move: status %u floor %u", status, floor);
  model_floor[36] = 3;
  order(0, 10, 36, 1, 34, 10);              // index 2, price 34 now in band
  order(0, 10, 36, 0, 2, 10);               // below the band
  order(1, 26, 36, 1, 5, 4);                // crosses the bid at 5
  settle();
  // a dirty level refuses the move while its update waits
  md_stall = true;
  for (int i = 0; i < 5; i++) order(1, 26, 36, 1, 20 + i, 1);
  order(0, 10, 36, 0, 3, 4);
  settle();
  cancel(0, 10, 36, id_of(client_ref_counter - 1));
  settle();
  reg_access(true, 0x1000 + 4 * 36, 4);     // price 3 leaves: empty but dirty
  settle();
  reg_access(false, 0x1000 + 4 * 36 + 3, 0, &status);
  if (status != 2) fail("move over a dirty level: status %u", status);
  md_stall = false;
  settle();
  reg_access(true, 0x1000 + 4 * 36, 4);
  settle();
  reg_access(false, 0x1000 + 4 * 36 + 3, 0, &status);
  if (status != 0) fail("move after the update: status %u", status);
  model_floor[36] = 4;
  reg_access(false, 0x1000 + 4 * 36 + 1, 0, &status);
  if (status != 1) fail("multiplier reset value %u", status);
  reg_access(true, 0x1000 + 4 * 36 + 1, 77);
  reg_access(false, 0x1000 + 4 * 36 + 1, 0, &status);
  if (status != 77) fail("multiplier reads %u", status);
  end_test();
}

static void test_random(int seed, int count, int instruments) {
  char name[64];
  std::snprintf(name, sizeof name, "random traffic, seed %d", seed);
  begin(name);
  std::mt19937 r(seed);
  std::vector<std::pair<int, uint32_t>> live;   // session, client reference
  std::map<uint32_t, int> ref_instrument;
  for (int i = 0; i < count; i++) {
    int port = r() % 4;
    int session = port * 16 + r() % 3;
    int instrument = 4 * (r() % instruments) + 40;
    if (!live.empty() && r() % 4 == 0) {
      // cancels race the traffic, only orders already acknowledged are named
      auto pick = live[r() % live.size()];
      bool found = false;
      for (auto& rr : design_records)
        if (rr.type == 0x81 && (uint32_t)(rr.body & 0xFFFFFFFF) == pick.second) found = true;
      if (found) cancel(pick.first >> 4, pick.first, ref_instrument[pick.second], id_of(pick.second));
      else run(r() % 20);
      continue;
    }
    int side = r() % 2;
    int price = 12 + r() % 8;
    order(port, session, instrument, side, price, 1 + r() % 60, r() % 8 == 0);
    live.push_back({session, client_ref_counter - 1});
    ref_instrument[client_ref_counter - 1] = instrument;
    if (r() % 3 == 0) run(r() % 8);
    if (getenv("LANE_STEP")) {
      settle(200000, 200000);
      int before = failures;
      integrity(true);
      if (failures != before) {
        std::printf("first divergence after op %d\n", i);
        exit(1);
      }
    }
  }
  end_test();
}

static const Record* find_record(int type, int session, uint32_t id) {
  for (auto& r : design_records)
    if (r.type == type && r.session == session && (uint32_t)(r.body >> 32) == id) return &r;
  return nullptr;
}

static bool kill_marked(int session) { return R(u_nodes__DOT__kill_table)[session] >> 3 & 1; }

static uint64_t chain_entry(int session, int chain);

// a journal read ends with exactly one journal end record, after the session's last summary
static void check_journal_end(int session) {
  int ends = 0, last_summary = -1, end_at = -1;
  for (size_t i = 0; i < design_records.size(); i++) {
    const Record& r = design_records[i];
    if (r.session != session) continue;
    if (r.type == 0x85) last_summary = i;
    if (r.type == 0x86) {
      ends++;
      end_at = i;
      if (r.flags != 0 || r.body != 0) fail("journal end record of session %d not zero: %s", session, show(r).c_str());
    }
  }
  if (ends != 1) fail("%d journal end records for session %d", ends, session);
  if (end_at < last_summary) fail("journal end record of session %d before its last summary", session);
}

static void test_kill(int reason) {
  const bool silent = reason == 4 || reason == 5;
  char name[64];
  std::snprintf(name, sizeof name, "kill %d barrier, walker cancels, journal", reason);
  begin(name);
  model_enabled = false;
  const int s = 21, instrument = 48;
  const int walker_faults_before = R(walker_faults);
  const int acks_before = barrier_acks[1];
  const int level10 = level_of(instrument, 0, 10), level11 = level_of(instrument, 0, 11);
  order(1, s, instrument, 0, 10, 20);
  uint32_t k1 = client_ref_counter - 1;
  order(1, s, instrument, 0, 10, 30);
  uint32_t k2 = client_ref_counter - 1;
  order(1, s, instrument, 0, 11, 10);
  uint32_t k3 = client_ref_counter - 1;
  order(1, s, instrument + 4, 0, 9, 12);
  uint32_t k4 = client_ref_counter - 1;
  order(1, 23, instrument + 4, 1, 9, 4);     // trades with k4 before the barrier, chased after it
  Request b;
  b.op = LOP_BARRIER;
  b.session = s;
  b.client_ref = reason;
  port_queue[1].push_back(b);
  killing_sessions.insert(s);
  order(1, 22, instrument, 1, 30, 1);        // admitted behind the barrier before its acknowledgement
  sram_latency_min = 40;
  sram_latency_max = 60;
  check_barrier_writes = true;
  settle();
  check_barrier_writes = false;
  sram_latency_min = 6;
  sram_latency_max = 20;
  uint32_t id1 = id_of(k1), id2 = id_of(k2), id3 = id_of(k3), id4 = id_of(k4);
  if (getenv("LANE_WATCH")) std::printf("  k4 is node %u\n", id4 >> 12);
  if (barrier_acks[1] != acks_before + 1) fail("barrier acknowledged %d times", barrier_acks[1] - acks_before);
  if (!behind_barrier[1] || behind_barrier_cycle[1] > barrier_ack_cycle[1])
    fail("the port's order behind the barrier waited for its acknowledgement");
  if (!kill_marked(s)) fail("session %d not marked killing", s);
  const size_t before_fills = design_records.size();
  order(2, 37, instrument, 1, 11, 10);       // fills k3 in full
  order(2, 37, instrument, 1, 10, 5);        // fills k1 in part, pro rata k1 2 and k2 3
  settle();
  const bool prorata = L > 32;
  const int k1_left = prorata ? 18 : 15, k2_left = prorata ? 27 : 30;
  int passive_fills = 0;
  for (size_t i = before_fills; i < design_records.size(); i++)
    if (design_records[i].session == s) passive_fills++;
  if (passive_fills != (silent ? 0 : prorata ? 3 : 2))
    fail("%d records of the killed session after its barrier, expected %d", passive_fills, silent ? 0 : prorata ? 3 : 2);
  integrity(false);
  uint64_t w1 = sram[2 * (id3 >> 12) + 1];
  if ((w1 & 3) != 2) fail("filled node of a killing session has state %llu", (unsigned long long)(w1 & 3));
  if (!allocated.count(id3 >> 12)) fail("filled node of a killing session was freed");

  // the chain read hands over the four chain entries in chain order and empties them
  uint64_t entries[4];
  for (int c = 0; c < 4; c++) entries[c] = chain_entry(s, c);
  const size_t answers_before = answers.size();
  chain_read(s, 1);
  settle();
  if (answers.size() != answers_before + 4) fail("chain read gave %zu answers", answers.size() - answers_before);
  for (int c = 0; c < 4 && answers_before + c < answers.size(); c++) {
    const Answer& a = answers[answers_before + c];
    if (a.outcome != WA_CHAIN || a.chain != c || a.walker != 1 || a.head != (entries[c] >> 40 & 0xFFFFF) ||
        a.tail != (entries[c] >> 20 & 0xFFFFF))
      fail("chain read answer %d is %s", c, show(a).c_str());
    if (chain_entry(s, c) != 0) fail("chain %d of the killed session not empty after the chain read", c);
  }

  // walker cancels read and write word 1 only, so every chain word stays as it was
  std::map<uint32_t, uint64_t> chain_words;
  for (uint32_t id : {id1, id2, id3, id4}) chain_words[id >> 12] = sram[2 * (id >> 12)];
  R(u_nodes__DOT__entry_state) = 0;   // nothing cached, so every word a walker cancel uses is read
  sram_trace.clear();
  trace_sram = true;
  const size_t walker_answers = answers.size();
  walker_cancel(id1, level10, s);
  walker_cancel(id2, level10, s);
  walker_cancel(id3, level11, s);
  walker_cancel(id4, level_of(instrument + 4, 0, 9), s);
  // second cancel of a freed node. in variant b the pass trades k2 too, so k4 is the only node freed here
  walker_cancel(id4 ^ 4, level_of(instrument + 4, 0, 9), s);
  settle();
  trace_sram = false;
  for (auto& access : sram_trace)
    if ((access.first & 1) == 0) fail("walker cancel %s word 0 of node %u", access.second ? "wrote" : "read", access.first >> 1);
  for (auto& kv : chain_words)
    if (allocated.count(kv.first) && sram[2 * kv.first] != kv.second) fail("chain word of node %u changed", kv.first);
  {
    const int want[] = {WA_JOURNAL, prorata ? WA_JOURNAL : WA_CANCELLED, WA_JOURNAL, WA_CANCELLED, WA_FAULT};
    if (answers.size() != walker_answers + 5) fail("%zu answers to 5 walker cancels", answers.size() - walker_answers);
    for (int i = 0; i < 5 && walker_answers + i < answers.size(); i++)
      if (answers[walker_answers + i].outcome != want[i] || answers[walker_answers + i].walker != 0)
        fail("walker cancel %d answered %s, expected outcome %d", i, show(answers[walker_answers + i]).c_str(), want[i]);
  }
  const Record* c4 = find_record(0x84, s, id4);
  const Record* c1 = find_record(0x84, s, id1);
  const Record* c2 = find_record(0x84, s, id2);
  if (silent) {
    if (c1 || c2 || c4) fail("cancel record of a session killed with reason %d", reason);
  } else {
    if (!c4 || ((c4->body >> 16) & 0xFFFF) != 8) fail("walker cancel of the node traded before the barrier wrong");
    if (!c1 || c1->flags != reason || ((c1->body >> 16) & 0xFFFF) != k1_left) fail("walker cancel of the traded node wrong");
    if (!c2 || c2->flags != reason || ((c2->body >> 16) & 0xFFFF) != k2_left) fail("walker cancel of the resting node wrong");
  }
  if (allocated.count(id4 >> 12)) fail("node traded only before the barrier was not freed");
  if (R(walker_faults) != walker_faults_before + 1)
    fail("walker faults %d, expected %d", R(walker_faults), walker_faults_before + 1);
  if (find_record(0x84, s, id3)) fail("cancel record for a filled node");
  if (allocated.count(id2 >> 12) != prorata) fail(prorata ? "traded node not kept" : "cancelled node not freed");
  if (!allocated.count(id1 >> 12) || (sram[2 * (id1 >> 12) + 1] & 3) != 3) fail("traded node not on the journal");
  if (R(u_tables__DOT__commit_table)[level10] != 0 || R(u_tables__DOT__commit_table)[level11] != 0)
    fail("totals not cleared by the walker cancels");
  Request j;
  j.op = LOP_JOURNAL;
  j.session = s;
  port_queue[1].push_back(j);
  settle();
  const Record* j1 = find_record(0x85, s, id1);
  const Record* j3 = find_record(0x85, s, id3);
  if (!j1 || ((j1->body >> 16) & 0xFFFF) != k1_left) fail("execution summary of the traded node wrong");
  const Record* j2 = find_record(0x85, s, id2);
  if (prorata ? !j2 || ((j2->body >> 16) & 0xFFFF) != k2_left : j2 != nullptr) fail("execution summary of k2 wrong");
  if (!j3 || ((j3->body >> 16) & 0xFFFF) != 0) fail("execution summary of the filled node wrong");
  if (allocated.count(id1 >> 12) || allocated.count(id3 >> 12)) fail("journal nodes not freed");
  if (find_record(0x85, s, id4)) fail("execution summary for a node traded before the barrier");
  check_journal_end(s);
  if (kill_marked(s)) fail("session still killing after its next operation");
  killing_sessions.erase(s);
  end_test(false);
  model_enabled = true;
}

// cycles per item of the node engine with the default sram latency
static void measure_rates() {
  begin("engine rates");
  model_enabled = false;
  const int n = 64, s = 40, instrument = 60;
  std::vector<uint32_t> refs;
  uint64_t start = cycle_count;
  for (int i = 0; i < n; i++) {
    order(2, s, instrument, 0, 7, 5);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  uint64_t inserts = cycle_count - start - 64;
  std::vector<uint32_t> ids;
  for (auto r : refs) ids.push_back(id_of(r));
  start = cycle_count;
  for (int i = 0; i < n / 2; i++) cancel(2, s, instrument, ids[i]);
  settle();
  uint64_t cancels = cycle_count - start - 64;
  Request b;
  b.op = LOP_BARRIER;
  b.session = s;
  b.client_ref = 3;
  port_queue[2].push_back(b);
  chain_read(s);
  settle();
  start = cycle_count;
  for (int i = n / 2; i < n; i++) walker_cancel(ids[i], level_of(instrument, 0, 7), s);
  settle();
  uint64_t walks = cycle_count - start - 64;
  for (int price = 0; price < L; price++) order(1, 20, 56, 1, price, 1);
  settle();
  order(3, 50, 56, 0, L - 1, 1000);
  int busy = 0;
  for (int i = 0; i < 400; i++) {
    tick();
    if (R(agg_phase) != 0) busy++;
  }
  settle();
  std::printf("sweep of %d levels: walk busy %d cycles\n", L, busy);
  std::printf("rates: insert %.1f, client cancel %.1f, walker cancel %.1f cycles per item\n", (double)inserts / n,
              (double)cancels / (n / 2), (double)walks / (n / 2));

  // walker cancels of nodes apart: 64 bids on 8 levels in turn, cancelled in the order of insertion, so that
  // every node is the head of its level and its successor is 8 nodes further
  const int apart = 49;
  refs.clear();
  for (int i = 0; i < n; i++) {
    order(3, apart, instrument, 0, 8 + i % 8, 5);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  Request k;
  k.op = LOP_BARRIER;
  k.session = apart;
  k.client_ref = 3;
  port_queue[3].push_back(k);
  chain_read(apart);
  settle();
  start = cycle_count;
  for (int i = 0; i < n; i++) walker_cancel(id_of(refs[i]), level_of(instrument, 0, 8 + i % 8), apart);
  settle();
  std::printf("walker cancels of nodes apart: %.1f cycles per item\n", (double)(cycle_count - start - 64) / n);
  Request m;
  m.op = LOP_JOURNAL;
  m.session = apart;
  port_queue[3].push_back(m);
  settle();
  Request j;
  j.op = LOP_JOURNAL;
  j.session = s;
  port_queue[2].push_back(j);
  settle();
  model_enabled = true;
}

// crossing orders into one lane: one-lot buys against resting sells of three lots (a chase step that fills
// in part, or in full every third buy, and a retire of the buy's node), then against one-lot sells (every
// step fills in full), then retires alone (immediate-or-cancel orders that cross nothing)
static void measure_chase_rates() {
  begin("chase and retire rates");
  model_enabled = false;
  const int instruments[4] = {60, 56, 52, 48};
  for (int i = 0; i < 64; i++) order(0, 1, instruments[i % 4], 1, 20, 3);
  settle();
  uint64_t start = cycle_count;
  for (int i = 0; i < 192; i++) order(1 + i % 3, 17 + 16 * (i % 3), instruments[i % 4], 0, 20, 1);
  settle();
  double mixed = (double)(cycle_count - start - 64) / 192;
  for (int i = 0; i < 64; i++) order(0, 1, instruments[i % 4], 1, 21, 1);
  settle();
  start = cycle_count;
  for (int i = 0; i < 64; i++) order(1 + i % 3, 17 + 16 * (i % 3), instruments[i % 4], 0, 21, 1);
  settle();
  double full = (double)(cycle_count - start - 64) / 64;
  start = cycle_count;
  for (int i = 0; i < 64; i++) order(1 + i % 3, 17 + 16 * (i % 3), instruments[i % 4], 0, 5, 1, true);
  settle();
  double retire = (double)(cycle_count - start - 64) / 64;
  std::printf("rates: one-lot buys against three-lot sells %.1f, against one-lot sells %.1f, "
              "immediate-or-cancel retires %.1f cycles per order\n", mixed, full, retire);
  model_enabled = true;
}

// a session is killed in the middle of traffic, the testbench walks its chains as the walker would while
// the other sessions keep trading against its orders
static void test_random_kill(int seed, int reason, bool require_journal = true) {
  char name[64];
  std::snprintf(name, sizeof name, "kill %d during traffic, seed %d", reason, seed);
  begin(name);
  std::mt19937 r(seed);
  const int victim = 1;
  auto traffic = [&](int count, bool victim_too) {
    for (int i = 0; i < count; i++) {
      int port = r() % 4;
      int session = port * 16 + r() % 3;
      if (!victim_too && session == victim) session = 2;
      int instrument = 4 * (r() % 2) + 56;
      int side = r() % 2;
      order(port, session, instrument, side, 12 + r() % 8, 1 + r() % 40, r() % 10 == 0);
      if (r() % 3 == 0) run(r() % 10);
    }
  };
  traffic(120, true);
  for (int i = 0; i < 12; i++) order(0, victim, 56 + 4 * (i % 2), i % 2, i % 2 ? 19 : 12, 5 + i);
  order(0, victim, 52, 0, 12, 5);
  settle();
  Request b;
  b.op = LOP_BARRIER;
  b.session = victim;
  b.client_ref = reason;
  port_queue[0].push_back(b);
  silenced_fills = silenced_cancels = 0;
  int acks = barrier_acks[0];
  bool walked = false;
  auto walk = [&]() {
    walked = true;
    int sent = 0;
    const size_t first = answers.size();
    // a sell admitted behind the barrier trades with the victim's own bid on an instrument of its own, so the
    // journal is never empty whatever the commit timing
    order(1, 17, 52, 1, 12, 2);
    chain_read(victim, seed & 1);
    // A walker request issues only in a cycle that no port takes, and this traffic saturates the lane, so it
    // stops after 4,000 cycles and the chain read is waited for until the backlog has drained.
    for (int i = 0; i < 400000 && answers.size() < first + 4; i++) {
      if (i < 4000 && r() % 2) traffic(1, false);
      tick();
    }
    if (answers.size() < first + 4) fail("chain read not answered");
    for (int c = 0; c < 4 && first + c < answers.size(); c++) {
      uint32_t n = answers[first + c].head;
      size_t steps = 0;
      while (n != 0) {
        // a corrupted chain can close on itself, so the walk stops once it is longer than the book
        if (steps++ > allocated.size()) {
          fail("chain %d of the victim does not end", c);
          break;
        }
        uint64_t w0 = sram[2 * n];
        walker_cancel((n << 12) | (w0 & 0xFFF), (w0 >> 12) & 0xFFF, victim, seed & 1);
        n = (w0 >> 24) & 0xFFFFF;
        sent++;
      }
    }
    if (sent == 0) fail("victim has no orders to walk");
  };
  for (int step = 0; step < 200; step++) {
    traffic(1, false);
    if (!walked && barrier_acks[0] != acks) walk();
  }
  for (int i = 0; i < 200000 && !walked; i++) {
    tick();
    if (barrier_acks[0] != acks) walk();
  }
  traffic(60, false);
  settle();
  if (!walked) fail("barrier never acknowledged");
  for (int c = 0; c < 4; c++)
    if ((R(u_nodes__DOT__u_chains__DOT__mem)[victim * 4 + c] >> 40) != 0) fail("victim chain %d not empty after the walk", c);
  Request j;
  j.op = LOP_JOURNAL;
  j.session = victim;
  port_queue[0].push_back(j);
  settle();
  int walker_cancels = 0, summaries = 0;
  for (auto& rr : design_records) {
    if (rr.type == 0x84 && rr.flags == reason) walker_cancels++;
    if (rr.type == 0x85) summaries++;
  }
  check_journal_end(victim);
  if (reason == 4 || reason == 5) {
    if (walker_cancels != 0) fail("%d cancel records of a silent kill", walker_cancels);
    walker_cancels = silenced_cancels;
  }
  std::printf("  %d walker cancels, %d held back fills, %d execution summaries\n", walker_cancels, silenced_fills,
              summaries);
  if (walker_cancels == 0 || (require_journal && summaries == 0))
    fail("kill test did not reach both walker cancels and the journal");
  end_test();
}

static int price_of_index(int floor, int index) { return floor + ((index - floor) % L + L) % L; }

static bool book_empty(int instrument) {
  return books[instrument].side[0].empty() && books[instrument].side[1].empty();
}

// writes BAND_FLOOR, then reads back the status and the floor in effect
static void expect_move(const char* what, int instrument, int side, int index, int to, uint32_t want_status,
                        int want_floor) {
  uint32_t status = 0, floor = 0;
  reg_access(true, 0x1000 + 4 * instrument, to);
  settle();
  reg_access(false, 0x1000 + 4 * instrument + 3, 0, &status);
  reg_access(false, 0x1000 + 4 * instrument, 0, &floor);
  if (status != want_status || (int)floor != want_floor)
    fail("%s, side %d index %d: move to %d gave status %u floor %u, expected %u and %d", what, side, index, to,
         status, floor, want_status, want_floor);
  model_floor[instrument] = want_floor;
}

static void test_band_rows() {
  begin("band moves over every row of both sides");
  const int instrument = 0, filler = 24, base = 1000;
  if (!book_empty(instrument) || !book_empty(filler)) fail("instruments %d and %d not empty", instrument, filler);
  expect_move("initial move", instrument, 0, 0, base, 0, base);
  for (int side = 0; side < 2; side++) {
    for (int row = 0; row < L / 32; row++) {
      for (int index : {32 * row, 32 * row + 31}) {
        const int price = price_of_index(base, index);
        order(0, 13, instrument, side, price, 5);
        settle();
        const uint32_t id = id_of(client_ref_counter - 1);

        // resting level
        expect_move("resting level below the new floor", instrument, side, index, price + 1, 1, base);
        expect_move("resting level above the new band", instrument, side, index, price - L, 1, base);
        expect_move("resting level kept as the lowest price", instrument, side, index, price, 0, price);
        expect_move("back to the base floor", instrument, side, index, base, 0, base);
        expect_move("resting level kept as the highest price", instrument, side, index, price - L + 1, 0,
                    price - L + 1);
        expect_move("back to the base floor", instrument, side, index, base, 0, base);

        // emptied level whose update waits behind six others
        md_stall = true;
        std::vector<uint32_t> fillers;
        for (int k = 0; k < 6; k++) {
          order(1, 29, filler, 0, k, 1);
          fillers.push_back(client_ref_counter - 1);
        }
        settle();
        cancel(0, 13, instrument, id);
        settle();
        expect_move("dirty level below the new floor", instrument, side, index, price + 1, 2, base);
        expect_move("dirty level above the new band", instrument, side, index, price - L, 2, base);
        md_stall = false;
        settle();
        expect_move("level sent, below the new floor", instrument, side, index, price + 1, 0, price + 1);
        expect_move("back to the base floor", instrument, side, index, base, 0, base);
        for (uint32_t ref : fillers) cancel(1, 29, filler, id_of(ref));
        settle();
      }
    }
  }
  end_test();
}

// one register write, held for a single cycle without waiting for its acknowledgement
static void reg_write_now(int addr, uint32_t data) {
  top->reg_valid = 1;
  top->reg_write = 1;
  top->reg_addr = addr;
  top->reg_wdata = data;
  tick();
  top->reg_valid = 0;
}

// a second BAND_FLOOR write lands in every cycle of the first one's move, for the same and another instrument
static void test_band_write_in_move() {
  begin("BAND_FLOOR write during a band move");
  const int first = 48, second = 52;
  if (!book_empty(first) || !book_empty(second)) fail("instruments %d and %d not empty", first, second);
  int floor = 100;
  for (int gap = 1; gap <= 14; gap++) {
    for (bool same : {true, false}) {
      const int other = same ? first : second;
      const int first_floor = floor + 1, second_floor = floor + 2;
      floor += 3;
      reg_write_now(0x1000 + 4 * first, first_floor);
      run(gap - 1);
      reg_write_now(0x1000 + 4 * other, second_floor);
      settle();
      run(40);
      uint32_t status = 0, got = 0;
      reg_access(false, 0x1000 + 4 * other, 0, &got);
      reg_access(false, 0x1000 + 4 * other + 3, 0, &status);
      if (got != (uint32_t)second_floor || status != 0)
        fail("%s instrument, second write %d cycles after the first: floor %u status %u, expected %d and 0",
             same ? "same" : "other", gap, got, status, second_floor);
      if (!same) {
        reg_access(false, 0x1000 + 4 * first, 0, &got);
        reg_access(false, 0x1000 + 4 * first + 3, 0, &status);
        if (got != (uint32_t)first_floor || status != 0)
          fail("first write, second %d cycles after it: floor %u status %u, expected %d and 0", gap, got, status,
               first_floor);
      }
      model_floor[first] = same ? second_floor : first_floor;
      model_floor[second] = same ? model_floor[second] : second_floor;
    }
  }
  for (int instrument : {first, second}) expect_move("floor back to 0", instrument, 0, 0, 0, 0, 0);
  end_test();
}

// cycles from the issue cycle of a resting order on an idle lane to its acknowledgement on rep_valid
static void measure_ack() {
  settle();
  order(1, 17, 8, 0, 3, 1);
  int handshake = -1;
  for (int k = 0; k < 100; k++) {
    size_t waiting = port_queue[1].size();
    tick();
    if (port_queue[1].size() < waiting) handshake = k;
    if (handshake >= 0 && (top->rep_valid >> 1 & 1)) {
      std::printf("acknowledgement offered %d cycles after the issue cycle\n", k - handshake);
      return;
    }
  }
  fail("no acknowledgement within 100 cycles");
}

// the aggressor's fills, in order, and each resting order's own fill, priced by the band rule
static void check_fill_prices(int floor, uint32_t aggressor_ref, const std::vector<int>& taken,
                              const std::vector<std::pair<uint32_t, int>>& resting_refs) {
  const uint32_t id = id_of(aggressor_ref);
  std::vector<int> got, want;
  for (int price : taken) want.push_back(price_of_index(floor, price % L));
  for (auto& r : design_records)
    if (r.type == 0x83 && r.flags == 1 && (uint32_t)(r.body >> 32) == id) got.push_back(r.body & 0xFFFF);
  if (got != want) {
    std::string got_text, want_text;
    for (int price : got) got_text += " " + std::to_string(price);
    for (int price : want) want_text += " " + std::to_string(price);
    fail("floor %d: aggressor fills at%s, expected at%s", floor, got_text.c_str(), want_text.c_str());
  }
  for (auto& entry : resting_refs) {
    const uint32_t passive = id_of(entry.first);
    const int expect = price_of_index(floor, entry.second % L);
    int fills = 0;
    for (auto& r : design_records) {
      if (r.type != 0x83 || r.flags != 0 || (uint32_t)(r.body >> 32) != passive) continue;
      fills++;
      if ((int)(r.body & 0xFFFF) != expect)
        fail("floor %d: resting order at %d filled at %d", floor, entry.second, (int)(r.body & 0xFFFF));
    }
    if (fills != 1) fail("floor %d: resting order at %d filled %d times, expected once", floor, entry.second, fills);
  }
}

static void test_wrapped_takes() {
  begin("takes priced past the block boundary");
  const int instrument = 12;
  if (!book_empty(instrument)) fail("instrument %d not empty", instrument);
  for (int floor : {1000, 60013}) {
    expect_move("band for the takes", instrument, 0, 0, floor, 0, floor);
    const int block = (floor / L + 1) * L;

    // a buy takes asks from the lowest price, across the block boundary
    const std::vector<int> asks = {floor + 1, block - 1, block, block + 1, floor + L - 1};
    std::vector<std::pair<uint32_t, int>> refs;
    for (size_t i = 0; i < asks.size(); i++) {
      order(2, 40, instrument, 1, asks[i], 3 + i);
      refs.push_back({client_ref_counter - 1, asks[i]});
    }
    settle();
    order(3, 50, instrument, 0, block, 3 + 4 + 5 + 2, true);
    const uint32_t first_buy = client_ref_counter - 1;
    order(3, 50, instrument, 0, floor + L - 1, 6 + 7);
    const uint32_t second_buy = client_ref_counter - 1;
    settle();
    check_fill_prices(floor, first_buy, {asks[0], asks[1], asks[2]}, refs);
    check_fill_prices(floor, second_buy, {asks[3], asks[4]}, refs);

    // a sell takes bids from the highest price
    const std::vector<int> bids = {floor, block - 1, block, block + 1, floor + L - 2};
    refs.clear();
    for (size_t i = 0; i < bids.size(); i++) {
      order(2, 40, instrument, 0, bids[i], 3 + i);
      refs.push_back({client_ref_counter - 1, bids[i]});
    }
    settle();
    order(3, 50, instrument, 1, block, 7 + 6 + 5 + 2, true);
    const uint32_t first_sell = client_ref_counter - 1;
    order(3, 50, instrument, 1, floor, 4 + 3);
    const uint32_t second_sell = client_ref_counter - 1;
    settle();
    check_fill_prices(floor, first_sell, {bids[4], bids[3], bids[2]}, refs);
    check_fill_prices(floor, second_sell, {bids[1], bids[0]}, refs);
    if (!book_empty(instrument)) fail("floor %d: orders left after the takes", floor);
  }
  end_test();
}

// posted chain tail updates
static bool word_cached(uint32_t addr) {
  uint32_t states = R(u_nodes__DOT__entry_state);
  for (int e = 0; e < 16; e++)
    if ((states >> (2 * e) & 3) != 0 && get_bits(R(u_nodes__DOT__entry_addr), 21 * e, 21) == addr) return true;
  return false;
}

static uint64_t chain_entry(int session, int chain) { return R(u_nodes__DOT__u_chains__DOT__mem)[session * 4 + chain]; }

// bids of instrument 16 stay below 13 and its asks above 16, so no order of these cases trades
// four orders put one node on each chain of the session, then twelve orders of another session push the
// first node's chain word out of the node cache, so the session's next insert posts it
static uint32_t posted_setup(int port, int session, int evictor, int instrument, int price, int evict_price) {
  for (int c = 0; c < 4; c++)
    if (chain_entry(session, c) != 0 || chain_entry(evictor, c) != 0)
      fail("case set-up: sessions %d and %d hold nodes on chain %d", session, evictor, c);
  uint32_t first = client_ref_counter;
  for (int i = 0; i < 4; i++) order(port, session, instrument, 1, price + i, 10 + i);
  settle();
  for (int i = 0; i < 12; i++) order(port, evictor, instrument, 0, evict_price + i % 2, 1 + i);
  settle();
  uint32_t id = id_of(first);
  uint32_t node = id >> 12;
  if (((chain_entry(session, 0) >> 20) & 0xFFFFF) != node)
    fail("case set-up: session %d chain 0 tail %llu, expected node %u", session,
         (unsigned long long)((chain_entry(session, 0) >> 20) & 0xFFFFF), node);
  if (word_cached(2 * node)) fail("case set-up: chain word of node %u still cached", node);
  sram_trace.clear();
  trace_sram = true;
  return id;
}

// the chain word is read and then written once with the new link
static void check_posted(uint32_t tail, uint32_t inserted) {
  trace_sram = false;
  auto read = std::find(sram_trace.begin(), sram_trace.end(), std::make_pair(2 * tail, false));
  if (read == sram_trace.end() || std::find(read, sram_trace.end(), std::make_pair(2 * tail, true)) == sram_trace.end())
    fail("chain word of node %u not read and then written", tail);
  uint64_t w0 = sram[2 * tail];
  if (((w0 >> 24) & 0xFFFFF) != inserted && allocated.count(tail) && resting.count(tail))
    fail("node %u chain next %llu, expected the inserted node %u", tail, (unsigned long long)((w0 >> 24) & 0xFFFFF),
         inserted);
}

// the cancel looks up the old tail's chain word while its read is in flight and must take the merged word
static void test_posted_cancel() {
  begin("posted chain tail, cancel of the old tail");
  const int session = 11, instrument = 16;
  uint32_t tail_id = posted_setup(0, session, 14, instrument, 17, 0);
  uint32_t tail = tail_id >> 12;
  sram_latency_min = 80;
  sram_latency_max = 100;
  order(0, session, instrument, 1, 21, 15);
  uint32_t ref = client_ref_counter - 1;
  cancel(0, session, instrument, tail_id);
  settle();
  sram_latency_min = 6;
  sram_latency_max = 20;
  uint32_t node = id_of(ref) >> 12;
  check_posted(tail, node);
  uint64_t entry = chain_entry(session, 0);
  uint32_t head = entry >> 40 & 0xFFFFF, last = entry >> 20 & 0xFFFFF;
  if (head != node || last != node)
    fail("session %d chain 0 runs from %u to %u after the cancel of node %u, expected node %u alone", session, head,
         last, tail, node);
  if ((sram[2 * node] >> 44) != 0)
    fail("node %u chain prev %llu after the cancel of node %u", node, (unsigned long long)(sram[2 * node] >> 44), tail);
  end_test();
}

// grants are withheld from the posted read's grant on, so the fifo fills while the update is open
static void test_posted_full_fifo() {
  begin("posted chain tail, request fifo filled");
  const int session = 53, instrument = 16;
  uint32_t tail = posted_setup(3, session, 54, instrument, 22, 2) >> 12;
  sram_latency_min = 100;
  sram_latency_max = 120;
  hold_after_read = 2 * tail;
  hold_cycles = 400;
  fifo_peak = 0;
  order(3, session, instrument, 1, 26, 15);
  uint32_t ref = client_ref_counter - 1;
  for (int i = 0; i < 6; i++) order(3, 55 + i, instrument, 0, 4 + i, 3);
  settle();
  sram_latency_min = 6;
  sram_latency_max = 20;
  if (hold_cycles != 0) fail("case set-up: no read of the chain word of node %u", tail);
  hold_cycles = 0;
  if (fifo_peak < 6) fail("case set-up: request fifo held at most %d requests", fifo_peak);
  uint32_t node = id_of(ref) >> 12;
  check_posted(tail, node);
  end_test();
}

// two markers of one port share a target and are acknowledged one a cycle, with the port going on behind them
static void test_two_barriers() {
  begin("two barriers of one port");
  model_enabled = false;
  const int acks_before = barrier_acks[3];
  sram_latency_min = 60;
  sram_latency_max = 80;
  order(3, 50, 52, 0, 12, 5);
  Request b;
  b.op = LOP_BARRIER;
  b.session = 50;
  b.client_ref = 3;
  port_queue[3].push_back(b);
  order(3, 51, 52, 0, 13, 5);
  b.session = 51;
  port_queue[3].push_back(b);
  order(3, 52, 56, 1, 20, 5);
  check_barrier_writes = true;
  settle();
  check_barrier_writes = false;
  sram_latency_min = 6;
  sram_latency_max = 20;
  if (barrier_acks[3] != acks_before + 2) fail("barriers acknowledged %d times, expected 2", barrier_acks[3] - acks_before);
  if (!behind_barrier[3] || behind_barrier_cycle[3] > barrier_ack_cycle[3])
    fail("the port's order behind the barriers waited for their acknowledgement");
  end_test(false);
  model_enabled = true;
}

// the barrier behind the insert is acknowledged only once the merged write has been granted
static void test_posted_barrier() {
  begin("posted chain tail, barrier behind the insert");
  const int session = 42, instrument = 16;
  uint32_t tail = posted_setup(2, session, 43, instrument, 27, 10) >> 12;
  const int acks_before = barrier_acks[2];
  sram_latency_min = 80;
  sram_latency_max = 100;
  order(2, session, instrument, 1, 31, 15);
  uint32_t ref = client_ref_counter - 1;
  Request b;
  b.op = LOP_BARRIER;
  b.session = session;
  b.client_ref = 3;
  port_queue[2].push_back(b);
  check_barrier_writes = true;
  settle();
  check_barrier_writes = false;
  sram_latency_min = 6;
  sram_latency_max = 20;
  if (barrier_acks[2] != acks_before + 1) fail("barrier acknowledged %d times", barrier_acks[2] - acks_before);
  check_posted(tail, id_of(ref) >> 12);
  end_test();
}

// pro-rata allocation (variant B)
// an instrument of lane 0 that neither the model nor the lane's totals hold an order of, some cases run
// without the model
static int prorata_instrument() {
  for (int instrument = 0; instrument < 64; instrument += 4) {
    bool empty = book_empty(instrument) && model_floor[instrument] == 0;
    for (int side = 0; side < 2; side++)
      for (int index = 0; index < L; index++)
        if (R(u_tables__DOT__commit_table)[level_of(instrument, side, index)] != 0) empty = false;
    if (empty) {
      if (getenv("LANE_WATCH")) std::printf("  pro-rata case on instrument %d\n", instrument);
      return instrument;
    }
  }
  fail("no empty instrument left for the pro-rata cases");
  return 0;
}

// cancels every order that the model holds on the instrument
static void clear_instrument(int instrument) {
  for (int side = 0; side < 2; side++)
    for (auto& level : books[instrument].side[side])
      for (auto& o : level.second) cancel(o.session >> 4, o.session, instrument, (o.node << 12) | o.tag);
  settle();
}

// passive fill quantities of one order, in the order the lane sent them
static std::vector<int> fills_of(uint32_t ref) {
  std::vector<int> got;
  const uint32_t id = id_of(ref);
  for (auto& r : design_records)
    if (r.type == 0x83 && r.flags == 0 && (uint32_t)(r.body >> 32) == id) got.push_back((r.body >> 16) & 0xFFFF);
  return got;
}

static void expect_fills(const char* what, uint32_t ref, const std::vector<int>& want) {
  std::vector<int> got = fills_of(ref);
  if (got != want) {
    std::string got_text, want_text;
    for (int f : got) got_text += " " + std::to_string(f);
    for (int f : want) want_text += " " + std::to_string(f);
    fail("%s: fills%s, expected%s", what, got_text.empty() ? " none" : got_text.c_str(),
         want_text.empty() ? " none" : want_text.c_str());
  }
}

static void test_prorata_shares() {
  begin("pro-rata shares and remainders");
  const int instrument = prorata_instrument();

  // mixed sizes from several sessions: 101 of 205 lots
  const std::vector<int> sizes = {7, 13, 29, 1, 50, 3, 100, 2};
  std::vector<uint32_t> refs;
  for (size_t i = 0; i < sizes.size(); i++) {
    order(i % 3, 16 * (i % 3) + 2, instrument, 1, 110, sizes[i]);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  order(3, 50, instrument, 0, 110, 101);
  settle();
  // floor shares 3 6 14 0 24 1 49 0 give 97, and the 4 left go one each to the first four orders, which empties
  // the fourth
  const std::vector<int> first = {3, 6, 14, 0, 24, 1, 49, 0};
  for (size_t i = 0; i < sizes.size(); i++) {
    std::vector<int> want;
    if (first[i]) want.push_back(first[i]);
    if (i < 4) want.push_back(1);
    expect_fills("mixed sizes", refs[i], want);
  }

  // 5 of 7 to the first order, then one lot each to the first and second, which empties the second with the
  // first still resting before it
  refs.clear();
  for (int size : {10, 1, 1, 1}) {
    order(0, 3, instrument, 1, 105, size);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  order(3, 50, instrument, 0, 105, 7);
  settle();
  expect_fills("remainder, first order", refs[0], {5, 1});
  expect_fills("remainder, second order", refs[1], {1});
  expect_fills("remainder, third order", refs[2], {});
  if (resting.count(id_of(refs[1]) >> 12)) fail("order emptied by the remainder still rests");

  // totals above 2^16, with shares near 2^16
  refs.clear();
  for (int size : {65535, 65535, 40000, 3}) {
    order(1, 18, instrument, 1, 100, size);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  order(3, 50, instrument, 0, 100, 65535);
  order(3, 50, instrument, 0, 100, 65534);
  settle();
  expect_fills("wide total, first order", refs[0], {25105, 1, 25104, 1});
  expect_fills("wide total, last order", refs[3], {1, 1});
  clear_instrument(instrument);
  end_test();
}

static void test_prorata_whole() {
  begin("pro-rata fill of the whole level");
  const int instrument = prorata_instrument();
  std::vector<uint32_t> refs;
  for (int size : {4, 9, 2}) {
    order(0, 4, instrument, 0, 60, size);
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  order(2, 35, instrument, 1, 60, 15);      // exactly the total
  settle();
  expect_fills("fill equal to the total", refs[1], {9});
  for (int size : {4, 9, 2}) order(0, 4, instrument, 0, 61, size);
  for (int size : {6, 1}) order(1, 19, instrument, 0, 59, size);
  settle();
  order(2, 35, instrument, 1, 59, 30);      // the level at 61 in full, then the 7 at 59, and 8 rest
  settle();
  expect_fills("fill above the total", refs[1], {9});
  clear_instrument(instrument);
  end_test();
}

// a cancel of an order in the snapshot, admitted before or after the aggressor; the slow sram keeps the pass
// running when the later cancel is admitted
static void test_prorata_cancels(bool walker, bool before) {
  char name[80];
  std::snprintf(name, sizeof name, "pro-rata pass and a %s cancel %s it", walker ? "walker" : "client",
                before ? "before" : "after");
  begin(name);
  const int instrument = prorata_instrument(), price = 40, killed = 5;
  const int level = level_of(instrument, 1, price);
  std::vector<uint32_t> refs;
  for (int i = 0; i < 12; i++) {
    order(0, i % 2 ? killed : 6, instrument, 1, price, 3 + 5 * (i % 4));
    refs.push_back(client_ref_counter - 1);
  }
  settle();
  if (walker) {
    Request b;
    b.op = LOP_BARRIER;
    b.session = killed;
    b.client_ref = 3;
    port_queue[0].push_back(b);
    settle();

    // the walker empties the session's chains before its cancels, which leave the chain words alone
    chain_read(killed);
    settle();
  }
  const uint32_t target = id_of(refs[5]);
  auto send_cancel = [&]() {
    if (walker) walker_cancel(target, level, killed);
    else cancel(0, killed, instrument, target);
  };
  sram_latency_min = 30;
  sram_latency_max = 40;
  if (before) {
    send_cancel();
    for (int i = 0; i < 200 && (!walker_queue.empty() || !wc_in_lane.empty() || !port_queue[0].empty() ||
                                !in_lane[0].empty()); i++)
      tick();
    order(3, 50, instrument, 0, price, 40);
  } else {
    order(3, 50, instrument, 0, price, 40);
    int wait = 0;
    while (!(R(u_nodes__DOT__pass_prorata) && R(u_nodes__DOT__state) != 0) && wait++ < 2000) tick();
    send_cancel();
  }
  bool during = false;
  for (int i = 0; i < 20000 && !during; i++) {
    bool pending = walker ? !walker_queue.empty() || !wc_in_lane.empty() : !port_queue[0].empty() || !in_lane[0].empty();
    tick();
    bool admitted = pending && (walker ? walker_queue.empty() && wc_in_lane.empty() : port_queue[0].empty() && in_lane[0].empty());
    if (admitted) during = R(u_nodes__DOT__pass_prorata) && R(u_nodes__DOT__state) != 0;
    if (!pending) break;
  }
  if (!before && !during) fail("the cancel was not admitted during the pass");
  settle();
  sram_latency_min = 6;
  sram_latency_max = 20;
  int filled = 0;
  for (int f : fills_of(refs[5])) filled += f;
  if (before && filled != 0) fail("order cancelled before the aggressor was filled %d", filled);
  const Record* c = find_record(0x84, killed, target);
  if (!c) fail("no cancel record for the order in the snapshot");
  else if ((int)((c->body >> 16) & 0xFFFF) != 8 - filled)
    fail("cancel of %d lots, the order had %d left", (int)((c->body >> 16) & 0xFFFF), 8 - filled);

  // the rest of the level is cancelled, and a killed session's traded orders are read from its journal
  for (size_t i = 0; i < refs.size(); i++) {
    if (i == 5) continue;
    if (walker && i % 2) walker_cancel(id_of(refs[i]), level, killed);
    else cancel(0, i % 2 ? killed : 6, instrument, id_of(refs[i]));
  }
  settle();
  if (walker) {
    Request j;
    j.op = LOP_JOURNAL;
    j.session = killed;
    port_queue[0].push_back(j);
  }
  end_test();
  if (!book_empty(instrument)) fail("orders left on instrument %d", instrument);
}

// cycles per order of each pass, from the cycle the pass reads its level to the second pass and to the end
static void measure_prorata(const char* what, int instrument, const std::vector<int>& sizes, int quantity) {
  model_enabled = false;
  for (size_t i = 0; i < sizes.size(); i++) order(i % 3, 16 * (i % 3) + 7, instrument, 1, 20, sizes[i]);
  settle();
  order(3, 57, instrument, 0, 20, quantity);
  uint64_t start = 0, second = 0, end = 0;
  int extra = 0;
  for (int i = 0; i < 400000 && !end; i++) {
    tick();
    bool pass = R(u_nodes__DOT__pass_prorata) && R(u_nodes__DOT__state) != 0;
    if (pass && !start) start = cycle_count;
    if (pass && R(u_nodes__DOT__pass_second) && !second) {
      second = cycle_count;
      extra = R(u_nodes__DOT__pass_left);
    }
    if (start && R(u_nodes__DOT__state) == 0) end = cycle_count;
  }
  if (!second) second = end;
  std::printf("%s: first pass %.1f cycles per order over %zu, second pass %.1f per order over %d\n", what,
              (double)(second - start) / sizes.size(), sizes.size(), extra ? (double)(end - second) / extra : 0.0,
              extra);
  settle();
  clear_instrument(instrument);
  model_enabled = true;
}

// an uncorrectable word stops the node engine before anything is written on the strength of it
// An order that issues right behind the total adjustment that empties its only crossing level must not
// cross. The order is put into port 1's holding register in the cycle in which the adjustment is offered,
// so that the adjustment issues first and the order in the next cycle.
static void test_adjustment_ahead() {
  begin("order right behind the adjustment that empties its level");
  const int instrument = prorata_instrument();
  order(0, 11, instrument, 1, 20, 1);
  uint32_t sell = client_ref_counter - 1;
  settle();
  cancel(0, 11, instrument, id_of(sell));
  int waited = 0;
  while (!R(adj_valid) && waited++ < 5000) tick();
  if (!R(adj_valid)) fail("no total adjustment for the cancel");
  Request q;
  q.op = LOP_NEW;
  q.session = 21;
  q.instrument = instrument;
  q.side = 0;
  q.price = 20;
  q.quantity = 1;
  q.client_ref = client_ref_counter++;
  set_bits(R(in_wire), 80 + 78, 2, q.op);
  set_bits(R(in_wire), 80 + 72, 6, q.session);
  set_bits(R(in_wire), 80 + 66, 6, q.instrument >> 2);
  set_bits(R(in_wire), 80 + 65, 1, q.side);
  set_bits(R(in_wire), 80 + 64, 1, q.ioc);
  set_bits(R(in_wire), 80 + 32, 32, uint32_t(q.price) << 16 | uint32_t(q.quantity));
  set_bits(R(in_wire), 80 + 0, 32, q.client_ref);
  R(in_valid) |= 2;
  in_lane[1].push_back(q);
  settle();
  cancel(1, 21, instrument, id_of(q.client_ref));
  // the kill cases before this one leave nodes that the model does not hold, so the order is checked at its
  // admission only
  end_test(false);
}

// a client cancel's order ID can name a node that was never written, so its own bad word only rejects it,
// and the chase that reads the word next stops the engine
static void test_uncorrectable() {
  begin("uncorrectable word of a cancelled node");
  model_enabled = false;
  order(0, 12, 4, 1, 30, 10);
  settle();
  uint32_t id = id_of(client_ref_counter - 1);
  R(u_nodes__DOT__entry_state) = 0;   // empty the cache so the cancel reads
  inject_uncorrectable = true;
  uint64_t writes = sram_writes;
  cancel(0, 12, 4, id);
  run(2000);
  if (inject_uncorrectable) fail("case set-up: the cancel read nothing");
  if (R(u_nodes__DOT__halted)) fail("engine stopped by a client cancel's own word");
  if (sram_writes != writes) fail("%llu writes after the uncorrectable read", (unsigned long long)(sram_writes - writes));
  if (find_record(0x84, 12, id)) fail("cancel sent for a node read with an uncorrectable error");
  bool rejected = false;
  for (auto& r : design_records)
    if (r.type == 0x82 && r.session == 12 && (uint32_t)r.body == id && r.flags == 8) rejected = true;
  if (!rejected) fail("no reject 8 naming order %08x", id);
  std::printf("%-40s %s\n", test_name.c_str(), failures ? "FAILED" : "ok");

  begin("uncorrectable read stops the engine");
  R(u_nodes__DOT__entry_state) = 0;
  inject_uncorrectable = true;
  writes = sram_writes;
  order(1, 13, 4, 0, 30, 4);
  run(2000);
  if (inject_uncorrectable) fail("case set-up: the chase read nothing");
  if (!R(u_nodes__DOT__halted)) fail("engine not stopped");
  if (sram_writes != writes) fail("%llu writes after the uncorrectable read", (unsigned long long)(sram_writes - writes));
  if (find_record(0x83, 12, id)) fail("fill sent for a node read with an uncorrectable error");
  std::printf("%-40s %s\n", test_name.c_str(), failures ? "FAILED" : "ok");
}

// waiting queue and barrier lists
static std::string known_miss_reason(const std::string& name);
static const int wait_depth = L > 32 ? 512 : 64;

// an instrument of lane 0 that neither the model nor the lane's totals hold an order of
static int empty_instrument(const std::set<int>& taken) {
  for (int instrument = 0; instrument < 4 << IB; instrument += 4) {
    if (taken.count(instrument) || !book_empty(instrument) || R(hold_mem)[instrument >> 2] != 0) continue;
    bool empty = true;
    for (int side = 0; side < 2; side++)
      for (int index = 0; index < L; index++)
        if (R(u_tables__DOT__commit_table)[level_of(instrument, side, index)] != 0) empty = false;
    if (empty) return instrument;
  }
  fail("no empty instrument left");
  return 0;
}

static bool queued(int port, uint32_t client_ref) {
  for (auto& q : port_queue[port])
    if (q.client_ref == client_ref) return true;
  return false;
}

static bool ports_drained() {
  for (int p = 0; p < 4; p++)
    if (!port_queue[p].empty() || !in_lane[p].empty()) return false;
  return true;
}

// cycles from the handshake of a new order to its acknowledgement on rep_valid, -1 when either is missing
static int ack_cycles(int port, uint32_t client_ref, int limit = 400) {
  int64_t taken = -1;
  size_t seen = design_records.size();
  for (int i = 0; i < limit; i++) {
    const bool before = queued(port, client_ref);
    const uint64_t now = cycle_count;
    tick();
    if (before && !queued(port, client_ref)) taken = now;
    for (; seen < design_records.size(); seen++) {
      const Record& r = design_records[seen];
      if (r.type == 0x81 && (uint32_t)(r.body & 0xFFFFFFFF) == client_ref)
        return taken < 0 ? -1 : (int)(design_record_cycles[seen] - taken);
    }
  }
  return -1;
}

static const Admission* admission_by_ref(uint32_t client_ref) {
  for (auto& a : admissions)
    if ((a.request.op == LOP_NEW || a.request.op == LOP_CANCEL) && a.request.client_ref == client_ref) return &a;
  return nullptr;
}

static const Admission* admission_of(int op, int session) {
  for (auto& a : admissions)
    if (a.request.op == op && a.request.session == session) return &a;
  return nullptr;
}

static void expect_admission(const char* what, const Admission* a, bool held) {
  if (!a) fail("%s not admitted", what);
  else if (a->held != held)
    fail("%s admitted %s, expected %s", what, a->held ? "held" : "at once", held ? "held" : "at once");
}

static const Record* reject_of(uint32_t client_ref) {
  for (auto& r : design_records)
    if (r.type == 0x82 && (uint32_t)(r.body >> 32) == client_ref) return &r;
  return nullptr;
}

static bool any_record_of(uint32_t client_ref) {
  for (auto& r : design_records)
    if ((r.type == 0x81 && (uint32_t)r.body == client_ref) || (r.type == 0x82 && (uint32_t)(r.body >> 32) == client_ref))
      return true;
  return false;
}

// the most operations that waited at once, in the queue and its overflow together
static int most_waiting() {
  std::map<uint64_t, int> change;
  for (auto& a : admissions)
    if (a.held && a.request.op != LOP_BARRIER) change[a.cycle]++;
  for (auto& d : departures)
    if (!d.parked) change[d.cycle]--;
  int count = 0, peak = 0;
  for (auto& kv : change) {
    count += kv.second;
    peak = std::max(peak, count);
  }
  return peak;
}

// Every held new order is acknowledged at its first pass, so its acknowledgement leaves no later after its
// admission than an idle lane's does after the handshake.
static void check_first_pass_acks(int idle_ack) {
  std::map<uint32_t, uint64_t> ack_at;
  for (size_t k = 0; k < design_records.size(); k++)
    if (design_records[k].type == 0x81) ack_at[(uint32_t)design_records[k].body] = design_record_cycles[k];
  int held = 0, missing = 0, late = 0, worst = 0;
  for (auto& a : admissions) {
    if (!a.held || a.request.op != LOP_NEW) continue;
    held++;
    auto it = ack_at.find(a.request.client_ref);
    if (it == ack_at.end()) {
      if (missing++ < 4) fail("held order %u not acknowledged while the hold lasts", a.request.client_ref);
      continue;
    }
    const int after = (int)(it->second - a.cycle);
    worst = std::max(worst, after);
    if (after > idle_ack && late++ < 4)
      fail("held order %u acknowledged %d cycles after its admission, %d after the handshake on the idle lane",
           a.request.client_ref, after, idle_ack);
  }
  std::printf("  %d held orders acknowledged at their first pass, at most %d cycles after admission\n", held - missing,
              worst);
}

static int session_of_ref(uint32_t client_ref) {
  const Admission* a = admission_by_ref(client_ref);
  return a ? a->request.session : -1;
}

// held buys of one level leave in admission order, so none trades after an earlier one was left resting, and
// those left rest in that order
static void check_buys_in_order(const std::vector<uint32_t>& refs, int instrument, int price, int quantity) {
  std::vector<uint32_t> admitted;
  std::set<uint32_t> wanted(refs.begin(), refs.end());
  for (auto& a : admissions)
    if (a.held && a.request.op == LOP_NEW && wanted.count(a.request.client_ref)) admitted.push_back(a.request.client_ref);
  if (admitted.size() != refs.size()) fail("%zu of %zu buys held", admitted.size(), refs.size());
  std::vector<uint32_t> expect_queue;
  bool short_seen = false;
  int traded_orders = 0;
  for (uint32_t ref : admitted) {
    const uint32_t id = id_of(ref);
    int traded = 0;
    for (auto& r : design_records)
      if (r.type == 0x83 && r.flags == 1 && (uint32_t)(r.body >> 32) == id) traded += (r.body >> 16) & 0xFFFF;
    if (traded > 0 && short_seen) fail("buy %u traded %d after an earlier buy was left resting", ref, traded);
    if (traded < quantity) short_seen = true;
    if (traded > 0) traded_orders++;
    if (traded < quantity && !find_record(0x84, session_of_ref(ref), id)) expect_queue.push_back(id >> 12);
  }
  std::vector<uint32_t> queue;
  for (uint32_t n = R(u_tables__DOT__queue_table)[level_of(instrument, 0, price)] >> 20; n != 0 && queue.size() <= 4096;
       n = (sram[2 * n + 1] >> 24) & 0xFFFFF)
    queue.push_back(n);
  if (queue != expect_queue)
    fail("bid queue of %zu nodes at %d, expected the %zu buys left in their order of admission", queue.size(), price,
         expect_queue.size());
  if (traded_orders == 0) fail("case set-up: no waiting buy traded");
  std::printf("  %zu buys held, %d of them traded, %zu rest in admission order\n", admitted.size(), traded_orders,
              expect_queue.size());
}

// Twelve one-lot asks and two of ten lots rest at the price, a buy of 16 lots trades with them, and a cancel
// of the last ask follows its chase. The sram grants nothing until hold_until is cleared, and the chase fills
// the engine's request fifo, so the cancel cannot settle from the node cache.
static void hold_behind_chase(int instrument, int price) {
  for (int i = 0; i < 12; i++) order(0, 2, instrument, 1, price, 1);
  order(0, 2, instrument, 1, price, 10);
  order(0, 2, instrument, 1, price, 10);
  const uint32_t last_ask = client_ref_counter - 1;
  settle();
  hold_until = UINT64_MAX;
  order(1, 18, instrument, 0, price, 16);
  run(60);
  cancel(0, 2, instrument, id_of(last_ask));
  run(60);
  if (R(hold_mem)[instrument >> 2] == 0) fail("case set-up: instrument %d not held", instrument);
}

// the hold lasts while the sram grants the overflow's requests and none of the node engine's
static void hold_for_overflow(int instrument, int price) {
  hold_behind_chase(instrument, price);
  hold_passes_overflow = true;
}

static void release_hold() {
  hold_until = 0;
  hold_passes_overflow = false;
}

static void drain_ports(int limit = 40000) {
  for (int i = 0; i < limit && !ports_drained(); i++) tick();
  if (!ports_drained()) fail("port requests still not admitted after %d cycles", limit);
}

// Four ports send one and a half times the waiting queue's depth of buys on a held instrument. Every buy is
// acknowledged at its first pass and waits, in the queue or its overflow, and a resting order of port 0 on
// another instrument is acknowledged meanwhile as on an idle lane.
static void test_queue_full() {
  const int count = wait_depth + wait_depth / 2;
  char name[64];
  std::snprintf(name, sizeof name, "waiting queue and overflow, %d buys", count);
  begin(name);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, other_price = model_floor[other] + 5;
  const uint64_t arrivals_before = overflow_arrivals;

  order(0, 2, other, 0, other_price, 1);
  const int idle_ack = ack_cycles(0, client_ref_counter - 1);
  if (idle_ack < 0) fail("case set-up: no acknowledgement on the idle lane");
  settle();

  hold_for_overflow(held, price);

  // a crossing buy meets the hold and every later order of the instrument waits behind it
  std::vector<uint32_t> buy_refs;
  order(2, 34, held, 0, price, 2);
  buy_refs.push_back(client_ref_counter - 1);
  run(20);
  auto buyer = [](int i) { return 16 * (i % 4) + 3 + (i / 4) % 3; };
  for (int i = 1; i < count; i++) {
    order(i % 4, buyer(i), held, 0, price, 2);
    buy_refs.push_back(client_ref_counter - 1);
  }
  drain_ports();
  run(40);
  int queued_now = 0;
  for (uint32_t ref : buy_refs) {
    const Admission* a = admission_by_ref(ref);
    if (a && a->held) queued_now++;
  }
  if (queued_now != count) fail("%d of %d buys held", queued_now, count);
  const int onchip = R(waiting_count), spilled = R(spill_count);
  if (onchip < wait_depth - 1 || onchip + spilled != count)
    fail("waiting queue holds %d and its overflow %d, expected %d or %d and %d together", onchip, spilled,
         wait_depth - 1, wait_depth, count);

  // a port with buys waiting goes on with another instrument while the queue is full and the overflow in use
  order(0, 2, held, 0, price, 2);
  const uint32_t late_buy = client_ref_counter - 1;
  order(2, 34, held, 1, price + 5, 2);
  const uint32_t late_sell = client_ref_counter - 1;
  cancel(1, buyer(1), held, id_of(buy_refs[1]));
  const uint32_t late_cancel = client_ref_counter - 1;
  order(0, 2, other, 0, other_price, 3);
  const uint32_t resting_ref = client_ref_counter - 1;
  const int held_ack = ack_cycles(0, resting_ref);
  if (R(hold_mem)[held >> 2] == 0 || R(spill_count) == 0)
    fail("hold over or overflow empty before the resting order was acknowledged");
  drain_ports();
  run(40);
  expect_admission("buy on the held instrument", admission_by_ref(late_buy), true);
  expect_admission("sell on the held instrument", admission_by_ref(late_sell), true);
  expect_admission("cancel of a port with operations waiting", admission_by_ref(late_cancel), true);
  expect_admission("resting order on another instrument", admission_by_ref(resting_ref), false);
  for (uint32_t ref : {late_buy, late_sell, late_cancel})
    if (const Record* r = reject_of(ref)) fail("operation %u rejected while it waits: %s", ref, show(*r).c_str());
  if (held_ack < 0 || held_ack > idle_ack + 3)
    fail("resting order acknowledged %d cycles after its handshake during the hold, %d on the idle lane", held_ack,
         idle_ack);
  std::printf("  resting order acknowledged %d cycles after its handshake with %d waiting in the queue and %d in "
              "the overflow, %d idle\n", held_ack, onchip, spilled, idle_ack);
  check_first_pass_acks(idle_ack);
  buy_refs.push_back(late_buy);

  release_hold();
  settle();
  const int peak = most_waiting();
  if (peak != count + 3) fail("at most %d operations waited, expected %d", peak, count + 3);
  std::printf("  %d operations waited at most, %llu of them through the overflow\n", peak,
              (unsigned long long)(overflow_arrivals - arrivals_before));
  check_buys_in_order(buy_refs, held, price, 2);
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// A crossing buy of port 2 waits on a hold, and a barrier marker of the port parks behind it. The buy is the
// killed session's own order, or one of another session of the port.
static void test_parked_barrier(bool own_order) {
  begin(own_order ? "parked barrier, killed session's order waits" : "parked barrier, other session's order waits");
  const int port = 2, killed = own_order ? 37 : 40, other_session = 38;
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, other_price = model_floor[other] + 6;
  const int parked_before = parked_barriers;

  order(port, killed, other, 1, other_price + 8, 5);
  const uint32_t own_rest = client_ref_counter - 1;
  hold_behind_chase(held, price);

  // the buy waits, the marker parks and the port goes on
  order(port, own_order ? killed : other_session, held, 0, price, 12);
  const uint32_t waiting_ref = client_ref_counter - 1;
  Request marker;
  marker.op = LOP_BARRIER;
  marker.session = killed;
  marker.client_ref = 3;
  port_queue[port].push_back(marker);
  order(port, other_session, other, 0, other_price, 5);
  const uint32_t later_ref = client_ref_counter - 1;
  Request own_journal;
  own_journal.op = LOP_JOURNAL;
  own_journal.session = 39;
  port_queue[port].push_back(own_journal);
  Request other_journal;
  other_journal.op = LOP_JOURNAL;
  other_journal.session = 51;
  port_queue[3].push_back(other_journal);
  run(200);
  expect_admission("crossing buy", admission_by_ref(waiting_ref), true);
  expect_admission("barrier marker", admission_of(LOP_BARRIER, killed), true);
  expect_admission("order on another instrument behind the marker", admission_by_ref(later_ref), false);
  expect_admission("journal read of the port", admission_of(LOP_JOURNAL, 39), false);
  expect_admission("journal read of another port", admission_of(LOP_JOURNAL, 51), false);
  if (!find_record(0x81, other_session, id_of(later_ref))) fail("order behind the marker not acknowledged during the hold");
  if (!departures.empty()) fail("%zu departures during the hold", departures.size());
  if (R(hold_mem)[held >> 2] == 0) fail("hold over before the checks");

  // the marker is applied once the buy has left the queue, and acknowledged once the buy's node is written
  hold_until = 0;
  check_barrier_writes = true;
  settle();
  check_barrier_writes = false;
  if (count_type(0x86, 39) != 1 || count_type(0x86, 51) != 1) fail("journal reads not answered");
  const Admission* parked_at = admission_of(LOP_BARRIER, killed);
  uint64_t left = 0, applied = 0;
  for (auto& d : departures) {
    if (d.port != port) fail("departure of port %d", d.port);
    else if (!d.parked && !left) left = d.cycle;
    else if (d.parked && !applied) applied = d.cycle;
    else fail("second departure of port %d", port);
  }
  if (!left || !applied || applied <= left)
    fail("buy left the queue at cycle %llu, marker applied at cycle %llu", (unsigned long long)left,
         (unsigned long long)applied);
  if (parked_barriers != parked_before + 1) fail("%d markers parked", parked_barriers - parked_before);
  std::vector<uint64_t> acked;
  for (auto& ack : barrier_ack_log)
    if (ack.second == port) acked.push_back(ack.first);
  if (acked.size() != 1) fail("barrier acknowledged %zu times", acked.size());
  for (uint64_t cycle : acked)
    if (cycle <= applied)
      fail("barrier acknowledged at cycle %llu, its marker applied at cycle %llu", (unsigned long long)cycle,
           (unsigned long long)applied);
  if (parked_at && left && applied > left && acked.size() == 1 && acked[0] > applied)
    std::printf("  marker parked %llu cycles, applied %llu cycles after the buy left, acknowledged %llu cycles later\n",
                (unsigned long long)(applied - parked_at->cycle), (unsigned long long)(applied - left),
                (unsigned long long)(acked[0] - applied));

  // the chain read finds the killed session's orders, the buy among them when it is the session's own
  const size_t first = answers.size();
  chain_read(killed);
  settle();
  std::set<uint32_t> chained;
  for (size_t c = first; c < answers.size(); c++) {
    for (uint32_t n = answers[c].head; n != 0 && chained.size() <= 64; n = (sram[2 * n] >> 24) & 0xFFFFF) {
      if (chained.count(n)) break;
      chained.insert(n);
    }
  }
  const uint32_t waiting_node = id_of(waiting_ref) >> 12;
  if (!chained.count(id_of(own_rest) >> 12)) fail("chain read misses the killed session's resting order");
  if (chained.count(waiting_node) != (own_order ? 1u : 0u))
    fail("chain read %s the waiting buy, node %u", chained.count(waiting_node) ? "finds" : "misses", waiting_node);
  for (uint32_t n : chained) {
    const uint64_t w0 = sram[2 * n];
    walker_cancel((n << 12) | (w0 & 0xFFF), (w0 >> 12) & 0xFFF, killed);
  }
  settle();
  Request journal;
  journal.op = LOP_JOURNAL;
  journal.session = killed;
  port_queue[port].push_back(journal);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

static void send_marker(int port, int session) {
  Request marker;
  marker.op = LOP_BARRIER;
  marker.session = session;
  marker.client_ref = 3;
  port_queue[port].push_back(marker);
}

static void send_journal_read(int port, int session) {
  Request read;
  read.op = LOP_JOURNAL;
  read.session = session;
  port_queue[port].push_back(read);
}

// A crossing buy of port 2 waits on a hold and the marker of another session of the port parks behind it.
// The marker falls due when the buy leaves, and a second marker of the port reaches the lane while ports 0,
// 1 and 3 send crossing immediate-or-cancel orders on another instrument, which issue ahead of it.
static void test_second_marker() {
  begin("second marker behind a due parked marker");
  const int port = 2, buyer = 44, first_killed = 45, second_killed = 46;
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, other_price = model_floor[other] + 6;
  const int parked_before = parked_barriers;

  for (int session : {first_killed, second_killed})
    if (kill_marked(session)) send_journal_read(port, session);
  order(0, 8, other, 1, other_price, 5000);
  settle();
  if (kill_marked(first_killed) || kill_marked(second_killed)) fail("case set-up: a session is marked killing");

  hold_behind_chase(held, price);
  order(port, buyer, held, 0, price, 12);
  const uint32_t buy_ref = client_ref_counter - 1;
  send_marker(port, first_killed);
  run(200);
  expect_admission("crossing buy", admission_by_ref(buy_ref), true);
  expect_admission("first marker", admission_of(LOP_BARRIER, first_killed), true);
  if (!departures.empty()) fail("%zu departures during the hold", departures.size());

  // the second marker and the other ports' orders arrive as the buy leaves
  hold_until = 0;
  check_barrier_writes = true;
  uint64_t left = 0;
  for (int i = 0; i < 20000 && !left; i++) {
    tick();
    for (auto& d : departures)
      if (d.port == port && !d.parked) left = d.cycle;
  }
  if (!left) fail("buy did not leave the queue");
  send_marker(port, second_killed);
  for (int i = 0; i < 30; i++) {
    order(0, 7, other, 0, other_price, 1, true);
    order(1, 22, other, 0, other_price, 1, true);
    order(3, 55, other, 0, other_price, 1, true);
  }
  uint64_t first_marked = 0, second_marked = 0;
  for (int i = 0; i < 20000 && !(first_marked && second_marked); i++) {
    tick();
    if (!first_marked && kill_marked(first_killed)) first_marked = cycle_count;
    if (!second_marked && kill_marked(second_killed)) second_marked = cycle_count;
  }
  settle();
  check_barrier_writes = false;

  // the second marker parks, and both are applied and acknowledged in the port's order
  const Admission* second = admission_of(LOP_BARRIER, second_killed);
  expect_admission("second marker", second, true);
  std::vector<uint64_t> unparked;
  for (auto& d : departures) {
    if (d.port != port) fail("departure of port %d", d.port);
    else if (d.parked) unparked.push_back(d.cycle);
  }
  const uint64_t first_applied = unparked.size() > 0 ? unparked[0] : 0;
  uint64_t second_applied = 0;
  if (second && !second->held) second_applied = second->cycle;
  else if (unparked.size() > 1) second_applied = unparked[1];
  if (second && (second->cycle <= left || (first_applied && first_applied <= second->cycle)))
    fail("case set-up: second marker reached stage 2 at cycle %llu, the buy left at %llu and the first marker "
         "was applied at %llu", (unsigned long long)second->cycle, (unsigned long long)left,
         (unsigned long long)first_applied);
  if (!first_applied || !second_applied || second_applied <= first_applied)
    fail("first marker applied at cycle %llu, second at cycle %llu", (unsigned long long)first_applied,
         (unsigned long long)second_applied);
  if (!first_marked || !second_marked || second_marked <= first_marked)
    fail("session %d marked killing at cycle %llu, session %d at cycle %llu", first_killed,
         (unsigned long long)first_marked, second_killed, (unsigned long long)second_marked);
  if (parked_barriers != parked_before + 2) fail("%d markers parked, expected 2", parked_barriers - parked_before);
  std::vector<uint64_t> acked;
  for (auto& ack : barrier_ack_log)
    if (ack.second == port) acked.push_back(ack.first);
  if (acked.size() != 2) fail("barrier acknowledged %zu times, expected 2", acked.size());
  for (size_t k = 0; k < acked.size() && k < 2; k++) {
    const uint64_t needed = k == 0 ? first_applied : std::max(first_applied, second_applied);
    if (!needed || acked[k] <= needed)
      fail("barrier acknowledgement %zu of port %d at cycle %llu, the port's marker %zu applied at cycle %llu", k + 1,
           port, (unsigned long long)acked[k], k + 1, (unsigned long long)(k == 0 ? first_applied : second_applied));
  }
  if (second && second->held && first_applied > second->cycle && second_applied > first_applied && acked.size() == 2)
    std::printf("  second marker parked %llu cycles after the buy left, markers applied %llu and %llu cycles after "
                "it, acknowledged %llu and %llu cycles after the second\n",
                (unsigned long long)(second->cycle - left), (unsigned long long)(first_applied - left),
                (unsigned long long)(second_applied - left), (unsigned long long)(acked[0] - second_applied),
                (unsigned long long)(acked[1] - second_applied));

  // the killed sessions log in again
  send_journal_read(port, first_killed);
  send_journal_read(port, second_killed);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// The waiting queue and its overflow hold crossing buys of ports 0 to 2. A sell of port 3 on the held
// instrument, above every bid, rests at once, and the same sell from port 0, which has buys waiting there,
// waits in the overflow and rests behind it once the hold has ended.
static void test_full_queue_other_port() {
  begin("full waiting queue, sell of a port with nothing waiting");
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, high = model_floor[held] + L - 2;
  const int other_price = model_floor[other] + 5;

  order(3, 53, other, 0, other_price, 1);
  const int idle_ack = ack_cycles(3, client_ref_counter - 1);
  if (idle_ack < 0) fail("case set-up: no acknowledgement on the idle lane");
  settle();

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  run(20);
  for (int i = 1; i < wait_depth + 8; i++) order(i % 3, 16 * (i % 3) + 3 + (i / 3) % 3, held, 0, price, 2);
  drain_ports();
  run(40);
  const int onchip = R(waiting_count), spilled = R(spill_count);
  if (onchip < wait_depth - 1 || spilled == 0)
    fail("waiting queue holds %d and its overflow %d, expected a full queue and the overflow in use", onchip, spilled);

  order(3, 53, held, 1, high, 4);
  const uint32_t free_sell = client_ref_counter - 1;
  const int free_ack = ack_cycles(3, free_sell);
  const uint64_t resting_total = R(u_tables__DOT__commit_table)[level_of(held, 1, high)];
  order(0, 3, held, 1, high, 4);
  const uint32_t kept_sell = client_ref_counter - 1;
  drain_ports();
  run(40);
  if (R(hold_mem)[held >> 2] == 0 || R(spill_count) == 0) fail("hold over or overflow empty before the sells were decided");
  expect_admission("sell of port 3", admission_by_ref(free_sell), false);
  expect_admission("sell of port 0", admission_by_ref(kept_sell), true);
  if (const Record* r = reject_of(free_sell)) fail("sell of port 3 rejected: %s", show(*r).c_str());
  if (const Record* r = reject_of(kept_sell)) fail("sell of port 0 rejected: %s", show(*r).c_str());
  if (!find_record(0x81, 3, id_of(kept_sell))) fail("sell of port 0 not acknowledged while it waits");
  if (free_ack < 0 || free_ack > idle_ack + 3)
    fail("sell of port 3 acknowledged %d cycles after its handshake with the queue full, %d on the idle lane",
         free_ack, idle_ack);
  if (resting_total != 4) fail("level of the sell of port 3 holds %llu lots at its acknowledgement, expected 4",
                               (unsigned long long)resting_total);
  std::printf("  sell of port 3 acknowledged %d cycles after its handshake with %d waiting in the queue and %d in "
              "the overflow, %d idle\n", free_ack, onchip, spilled, idle_ack);

  release_hold();
  settle();
  std::vector<uint32_t> asks;
  for (uint32_t n = R(u_tables__DOT__queue_table)[level_of(held, 1, high)] >> 20; n != 0 && asks.size() <= 8;
       n = (sram[2 * n + 1] >> 24) & 0xFFFFF)
    asks.push_back(n);
  if (asks != std::vector<uint32_t>{id_of(free_sell) >> 12, id_of(kept_sell) >> 12})
    fail("ask queue at %d holds %zu nodes, expected the sell of port 3 and then that of port 0", high, asks.size());
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// Four ports send three and a half times the waiting queue's depth of operations during one hold: buys that
// cross the held instrument, buys below it, and cancels of their own orders, which wait in the overflow, in
// the queue or rest on another instrument. A barrier marker of port 1 parks behind overflow entries and must
// be applied once every operation queued before it has left, and before any queued after it.
static void test_overflow_traffic() {
  const int total = 3 * wait_depth + wait_depth / 2;
  char name[64];
  std::snprintf(name, sizeof name, "overflow, %d operations in one hold", total);
  begin(name);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, other_floor = model_floor[other];
  const int killed = 25, parked_before = parked_barriers;
  const uint64_t arrivals_before = overflow_arrivals;
  if (kill_marked(killed)) send_journal_read(1, killed);

  // asks that the first buys take, and resting orders of every port to cancel during the hold
  for (int i = 0; i < 20; i++) order(3, 60, held, 1, price + 1, 2);
  std::vector<std::deque<std::pair<int, uint32_t>>> resting(4);
  for (int p = 0; p < 4; p++)
    for (int k = 0; k < 8; k++) {
      order(p, 16 * p + 7, other, 0, other_floor + 1 + k, 3);
      resting[p].push_back({16 * p + 7, client_ref_counter - 1});
    }
  settle();
  order(2, 39, other, 1, other_floor + 20, 1);
  const int idle_ack = ack_cycles(2, client_ref_counter - 1);
  if (idle_ack < 0) fail("case set-up: no acknowledgement on the idle lane");
  settle();

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price + 1, 2);
  run(20);
  int sent = 1;
  auto buyer = [](int p, int i) { return 16 * p + 3 + i % 3; };
  std::vector<std::deque<std::pair<int, uint32_t>>> onchip_buys(4);
  for (int i = 0; i < 2 * wait_depth; i++, sent++) {
    const int p = i % 4, session = buyer(p, i / 4);
    order(p, session, held, 0, i % 5 == 4 ? price - 3 : price + 1, 1 + i % 3);
    if (i < wait_depth / 2) onchip_buys[p].push_back({session, client_ref_counter - 1});
  }
  drain_ports();
  run(40);
  if ((int)R(spill_count) < wait_depth) fail("case set-up: the overflow holds %d entries", (int)R(spill_count));

  // cancels that name buys in the overflow, buys in the queue and resting orders, among more buys
  std::vector<std::deque<std::pair<int, uint32_t>>> spilled_buys(4);
  for (auto& e : overflow_held)
    if ((e.entry.high >> 14) == LOP_NEW) spilled_buys[(e.entry.high >> 12) & 3].push_back({(e.entry.high >> 8) & 63, (uint32_t)e.entry.low});
  int named_spilled = 0, named_onchip = 0, named_resting = 0;
  for (int i = 0; sent < total; i++, sent++) {
    const int p = i % 4;
    auto take = [](std::deque<std::pair<int, uint32_t>>& from) {
      std::pair<int, uint32_t> got = from[from.size() / 2];
      from.erase(from.begin() + from.size() / 2);
      return got;
    };
    if (i == total / 4) send_marker(1, killed);
    switch ((i / 4) % 4) {
      case 0:
        if (!spilled_buys[p].empty()) {
          auto named = take(spilled_buys[p]);
          cancel(p, named.first, held, named.second);
          named_spilled++;
          continue;
        }
        break;
      case 1:
        if (!resting[p].empty()) {
          auto named = take(resting[p]);
          cancel(p, named.first, other, id_of(named.second));
          named_resting++;
          continue;
        }
        break;
      case 2:
        if (!onchip_buys[p].empty()) {
          auto named = take(onchip_buys[p]);
          cancel(p, named.first, held, id_of(named.second));
          named_onchip++;
          continue;
        }
        break;
    }
    order(p, buyer(p, i), held, 0, i % 3 ? price + 1 : price - 3, 1 + i % 2);
  }
  drain_ports();
  run(40);
  const int onchip = R(waiting_count), spilled = R(spill_count);
  if (onchip + spilled != total) fail("waiting queue holds %d and its overflow %d, %d sent", onchip, spilled, total);
  if (named_spilled < 16 || named_onchip < 8 || named_resting < 16)
    fail("case set-up: %d cancels name overflow entries, %d queue entries, %d resting orders", named_spilled,
         named_onchip, named_resting);
  const Admission* marker = admission_of(LOP_BARRIER, killed);
  expect_admission("barrier marker behind overflow entries", marker, true);
  int ahead = 0;
  for (auto& a : admissions)
    if (a.held && a.request.op != LOP_BARRIER && marker && a.cycle < marker->cycle) ahead++;
  if (ahead <= onchip) fail("case set-up: %d operations queued ahead of the marker, the queue holds %d", ahead, onchip);
  if (!departures.empty()) fail("%zu departures during the hold", departures.size());
  check_first_pass_acks(idle_ack);
  std::printf("  %d operations waited, %d in the overflow; cancels name %d overflow entries, %d queue entries and %d "
              "resting orders; marker behind %d operations\n", total, spilled, named_spilled, named_onchip,
              named_resting, ahead);

  release_hold();
  check_barrier_writes = true;
  settle();
  check_barrier_writes = false;

  // the marker is applied between the last operation ahead of it and the first behind it
  uint64_t applied = 0;
  int left_before = 0;
  for (auto& d : departures) {
    if (d.parked) {
      if (applied) fail("second marker applied at cycle %llu", (unsigned long long)d.cycle);
      applied = d.cycle;
    } else if (!applied) {
      left_before++;
    }
  }
  if (!applied || left_before != ahead)
    fail("marker applied at cycle %llu after %d departures, %d operations were queued ahead of it",
         (unsigned long long)applied, left_before, ahead);
  if (parked_barriers != parked_before + 1) fail("%d markers parked", parked_barriers - parked_before);
  uint64_t acked = 0;
  for (auto& ack : barrier_ack_log)
    if (ack.second == 1) acked = acked ? acked : ack.first;
  if (!acked || acked <= applied)
    fail("barrier of port 1 acknowledged at cycle %llu, its marker applied at cycle %llu", (unsigned long long)acked,
         (unsigned long long)applied);
  if (!kill_marked(killed)) fail("session %d not marked killing", killed);
  const int peak = most_waiting();
  if (peak != total) fail("at most %d operations waited, %d sent", peak, total);
  std::printf("  marker applied after %d departures, acknowledged %llu cycles later; %llu arrivals through the "
              "overflow, %zu held at most\n", left_before, (unsigned long long)(acked - applied),
              (unsigned long long)(overflow_arrivals - arrivals_before), overflow_peak);

  send_journal_read(1, killed);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// While overflow entries wait, session 0 cancels order IDs that name the node of the last entry. Word 1 of an
// overflow node reads as a free node of session 0, and its word 0 gives the entry's low bits as the tag and
// level address, so one cancel is built to pass every check but the state and the other carries the node's
// allocation tag. The node engine reads the node while it holds its entry and rejects both with reason 8.
static void test_overflow_stale_cancel() {
  begin("stale cancels of an overflow node");
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken;
  const int held = empty_instrument(taken);
  const int price = model_floor[held] + 10;

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  run(20);
  for (int i = 1; i < wait_depth + 40; i++) order(1 + i % 3, 16 * (1 + i % 3) + 3 + (i / 3) % 3, held, 0, price, 2);
  drain_ports();
  for (int i = 0; i < 2000 && (overflow_held.size() != R(spill_count) || !overflow_expected.empty()); i++) tick();
  if (overflow_held.empty() || overflow_held.size() != R(spill_count))
    fail("case set-up: %zu overflow entries written, overflow count %d", overflow_held.size(), (int)R(spill_count));

  std::vector<uint32_t> stale_refs, stale_ids;
  uint32_t node = 0;
  if (!overflow_held.empty()) {
    node = overflow_held.back().node;
    const uint64_t word0 = sram[2 * node], word1 = sram[2 * node + 1];
    const int tag = word0 & 0xFFF, level = (word0 >> 12) & 0xFFF;
    const int instrument = (level >> (XB + 1)) << 2;
    if ((word1 & 0xFF) != 0) fail("word 1 of overflow node %u reads state %llu session %llu", node,
                                  (unsigned long long)(word1 & 3), (unsigned long long)(word1 >> 2 & 63));
    if (highest_acked <= node) fail("case set-up: no order committed above node %u", node);
    cancel(0, 0, instrument, node << 12 | tag);
    stale_refs.push_back(client_ref_counter - 1);
    stale_ids.push_back(node << 12 | tag);
    cancel(0, 0, instrument, node << 12 | node_tag[node]);
    stale_refs.push_back(client_ref_counter - 1);
    stale_ids.push_back(node << 12 | node_tag[node]);
  }
  drain_ports();
  run(40);
  for (uint32_t ref : stale_refs) expect_admission("stale cancel", admission_by_ref(ref), false);
  engine_overflow_reads.clear();

  release_hold();
  settle();
  if (node && !engine_overflow_reads.count(2 * node + 1))
    fail("case set-up: the node engine did not read word 1 of node %u while it held an overflow entry", node);
  for (size_t k = 0; k < stale_refs.size(); k++) {
    const Record* r = reject_of(stale_refs[k]);
    if (!r || r->flags != 8 || (uint32_t)r->body != stale_ids[k])
      fail("stale cancel of %08x: %s, expected reject 8", stale_ids[k], r ? show(*r).c_str() : "no reject");
  }
  std::printf("  cancels of %08x and %08x rejected, the engine read %zu words of held overflow nodes\n",
              stale_ids.empty() ? 0 : stale_ids[0], stale_ids.size() < 2 ? 0 : stale_ids[1],
              engine_overflow_reads.size());
  clear_instrument(held);
  end_test();
}

// The allocation model stops offering nodes while port 2's cancels fill the waiting queue, so the overflow
// has one node at hand where it needs two. Port 2's next cancel and a buy of port 1 are sent back to their
// holding registers, with no record, until nodes are offered again, and are then applied in order.
static void test_overflow_sent_back() {
  begin("overflow without its nodes, arrivals sent back");
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10;
  const int count = wait_depth + 6;

  std::vector<uint32_t> resting;
  for (int i = 0; i < count; i++) {
    order(2, 40, other, 0, model_floor[other] + i % 20, 1 + i % 4);
    resting.push_back(client_ref_counter - 1);
  }
  settle();
  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  order(1, 19, held, 0, price, 2);
  drain_ports();
  run(20);
  if (!overflow_nodes.empty()) fail("case set-up: the overflow holds %zu nodes", overflow_nodes.size());

  alloc_enabled = false;
  std::vector<uint32_t> cancel_refs;
  for (uint32_t ref : resting) {
    cancel(2, 40, other, id_of(ref));
    cancel_refs.push_back(client_ref_counter - 1);
  }
  const uint64_t back_before = sent_back;
  for (int i = 0; i < 20000 && sent_back == back_before; i++) tick();
  const uint64_t first_back = cycle_count;
  order(1, 19, held, 0, price, 3);
  const uint32_t late_buy = client_ref_counter - 1;
  run(400);
  std::set<int> ports_back;
  int backs = 0;
  for (auto& b : sent_back_log)
    if (b.first >= first_back - 1) {
      ports_back.insert(b.second);
      backs++;
    }
  if (ports_back != std::set<int>{1, 2}) fail("%zu ports sent back, expected ports 1 and 2", ports_back.size());
  if (overflow_nodes.size() >= 2 || R(spill_count) != 0)
    fail("overflow holds %zu nodes and %d entries without allocations", overflow_nodes.size(), (int)R(spill_count));
  if ((int)R(waiting_count) > wait_depth) fail("waiting queue holds %d", (int)R(waiting_count));
  if (admission_by_ref(late_buy) || any_record_of(late_buy)) fail("buy admitted or answered while it is sent back");
  int cancels_held = 0;
  for (uint32_t ref : cancel_refs) cancels_held += admission_by_ref(ref) != nullptr;
  if (cancels_held + 2 != (int)R(waiting_count))
    fail("%d cancels admitted, the waiting queue holds %d", cancels_held, (int)R(waiting_count));
  std::printf("  %d cycles of sent-back arrivals in 400, the overflow had %zu node at hand, %d cancels waiting\n", backs,
              overflow_nodes.size(), cancels_held);

  alloc_enabled = true;
  drain_ports();
  run(40);
  expect_admission("buy that was sent back", admission_by_ref(late_buy), true);
  for (uint32_t ref : cancel_refs) {
    const Admission* a = admission_by_ref(ref);
    if (!a || !a->held) {
      fail("cancel %u %s", ref, a ? "admitted at once" : "not admitted");
      break;
    }
  }
  if (R(spill_count) == 0) fail("case set-up: overflow empty once nodes were offered again");
  if (!find_record(0x81, 19, id_of(late_buy))) fail("buy that was sent back not acknowledged at its admission");

  release_hold();
  settle();
  std::vector<uint32_t> cancelled;
  for (auto& r : design_records)
    if (r.type == 0x84 && r.session == 40) cancelled.push_back(r.body >> 32);
  std::vector<uint32_t> expect;
  for (uint32_t ref : resting) expect.push_back(id_of(ref));
  if (cancelled != expect) fail("%zu cancels of session 40 recorded, not the %zu sent in their order", cancelled.size(), expect.size());
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// Once the hold has ended and no port sends, the waiting queue drains at its own pace: a new order starts a
// walk each, a cancel passes the decision in stage 2 and, in variant B, the fetch of the next head. A walk
// that finds nothing above its start wraps once, which a floor at index 0 never needs.
static void test_waiting_rate(bool cancels, int floor) {
  char name[80], title[96];
  std::snprintf(name, sizeof name, "waiting_rate_%s_floor_%d", cancels ? "cancels" : "new_orders", floor);
  std::snprintf(title, sizeof title, "waiting queue pass rate, %s, floor %d", cancels ? "cancels" : "new orders",
                floor);
  begin(title);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  const int count = wait_depth - 4;
  std::set<int> taken;
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int held_floor = model_floor[held];
  expect_move("floor of the held instrument", held, 0, 0, floor, 0, floor);
  const int price = floor + 10;

  std::vector<uint32_t> resting_refs;
  if (cancels) {
    for (int i = 0; i < count; i++) {
      order(2, 40, other, 0, model_floor[other] + i % 20, 1 + i % 5);
      resting_refs.push_back(client_ref_counter - 1);
    }
    settle();
  }
  hold_behind_chase(held, price);

  // asks that rest at once, so that the first buys trade
  if (!cancels)
    for (int i = 0; i < 20; i++) order(3, 54, held, 1, price - 1, 1);
  for (int i = 0; i < 2000 && !ports_drained(); i++) tick();
  order(2, 40, held, 0, price, 2);
  run(20);
  if (cancels) {
    for (uint32_t ref : resting_refs) cancel(2, 40, other, id_of(ref));
  } else {
    for (int i = 1; i < count; i++) order(i % 3, 16 * (i % 3) + 3 + (i / 3) % 3, held, 0, price, 2);
  }
  for (int i = 0; i < 20000 && !ports_drained(); i++) tick();
  run(10);
  const int held_now = R(waiting_count);
  if (held_now != (cancels ? count + 1 : count)) fail("waiting queue holds %d", held_now);
  const size_t from = departures.size();
  hold_until = 0;
  int no_room = 0;
  for (int i = 0; i < 200000 && R(waiting_count) != 0; i++) {
    tick();
    no_room += !R(work_room);
  }
  settle();

  // the buy that met the hold leaves first and is left out of the cancels' figure
  std::vector<uint64_t> left;
  for (size_t d = from; d < departures.size(); d++)
    if (!departures[d].parked) left.push_back(departures[d].cycle);
  if (cancels && !left.empty()) left.erase(left.begin());
  if ((int)left.size() != count) fail("%zu departures, expected %d", left.size(), count);
  uint64_t widest = 0;
  for (size_t k = 1; k < left.size(); k++) widest = std::max(widest, left[k] - left[k - 1]);
  const double mean = left.size() > 1 ? double(left.back() - left.front()) / double(left.size() - 1) : 0.0;
  const double limit = cancels ? (L > 32 ? 5 : 4) + 1 : 10;
  std::printf("  %zu %s left the queue every %.2f cycles on average, at most %llu apart, the work queue without "
              "room for %d cycles\n", left.size(), cancels ? "cancels" : "new orders", mean,
              (unsigned long long)widest, no_room);

  char miss[160] = "";
  if (left.size() < 2 || mean > limit)
    std::snprintf(miss, sizeof miss, "%s left the waiting queue every %.2f cycles on average, more than %.0f",
                  cancels ? "cancels" : "new orders", mean, limit);
  const std::string reason = known_miss_reason(name);
  if (miss[0] && reason.empty()) fail("%s", miss);
  if (!miss[0] && !reason.empty()) fail("unit/lane/%s passes but is listed as a known miss", name);

  clear_instrument(held);
  clear_instrument(other);
  expect_move("floor before the test", held, 0, 0, held_floor, 0, held_floor);
  end_test(true, miss[0] ? "known miss" : "ok");
  if (miss[0] && !reason.empty())
    std::printf("known miss unit/lane/%s: %s\n  expected failure: %s\n", name, reason.c_str(), miss);
}

// known misses of this testbench are listed in the file given by +known_misses=, as unit/lane/<name>
static std::string known_miss_reason(const std::string& name) {
  const std::string arg = Verilated::commandArgsPlusMatch("known_misses=");
  if (arg.empty()) return "";
  const std::string path = arg.substr(arg.find('=') + 1);
  FILE* list = std::fopen(path.c_str(), "r");
  if (!list) {
    fail("known miss list %s cannot be read", path.c_str());
    return "";
  }
  std::string reason;
  char line[512];
  while (std::fgets(line, sizeof line, list)) {
    std::string text(line);
    text = text.substr(0, text.find_first_of("#\r\n"));
    const size_t space = text.find(' ');
    if (space != std::string::npos && text.substr(0, space) == "unit/lane/" + name)
      reason = text.substr(text.find_first_not_of(' ', space));
  }
  std::fclose(list);
  return reason;
}

// a BAND_FLOOR write that meets a move in progress must never be lost, and the last write wins
static void test_band_write_during_move() {
  begin("band floor written during a move");
  const std::string name = "band_write_during_move";
  const int session = 9, base = 100, resting_price = 110;
  std::vector<int> empty;
  for (int instrument = 4 * ((1 << IB) - 1); instrument >= 0 && empty.size() < 2; instrument -= 4)
    if (book_empty(instrument)) empty.push_back(instrument);
  if (empty.size() < 2 || killing_sessions.count(session)) {
    fail("case set-up: no two empty instruments or session %d killing", session);
    return;
  }
  const int first = empty[0], second = empty[1];
  const int first_floor = model_floor[first], second_floor = model_floor[second];
  expect_move("base floor", first, 0, 0, base, 0, base);
  expect_move("base floor", second, 0, 0, base, 0, base);
  order(0, session, first, 0, resting_price, 10);
  settle();
  uint32_t resting_id = id_of(client_ref_counter - 1);

  std::vector<std::string> misses;
  auto observe = [&](const std::string& what, int instrument, int want_status, int want_floor, int other_floor) {
    uint32_t status = 0, floor = 0;
    reg_access(false, 0x1000 + 4 * instrument + 3, 0, &status);
    reg_access(false, 0x1000 + 4 * instrument, 0, &floor);
    if ((int)status == want_status && ((int)floor == want_floor || (int)floor == other_floor)) return;
    std::string want = std::to_string(want_floor);
    if (other_floor >= 0) want += " or " + std::to_string(other_floor);
    char text[240];
    std::snprintf(text, sizeof text, "%s: instrument %d status %u floor %u, expected %d and %s", what.c_str(),
                  instrument, status, floor, want_status, want.c_str());
    misses.push_back(text);
  };

  // a move to 120 would leave the resting order below the band, and a refused last write leaves in effect
  // whichever floor came before it
  struct Scenario {
    const char* what;
    int first_to, other, other_to;
    int first_status, first_floor, first_floor_too, other_status, other_floor;
  };
  const Scenario scenarios[] = {
      {"same instrument, both allowed", 104, first, 108, 0, 108, -1, 0, 108},
      {"other instrument, both allowed", 104, second, 200, 0, 104, -1, 0, 200},
      {"same instrument, first refused", 120, first, 108, 0, 108, -1, 0, 108},
      {"other instrument, first refused", 120, second, 200, 1, base, -1, 0, 200},
      {"same instrument, second refused", 104, first, 120, 1, base, 104, 1, base},
  };
  int runs = 0, missed_runs = 0;
  std::vector<std::string> first_misses;
  for (const Scenario& s : scenarios) {
    bool shown = false;
    for (int gap = 0; gap <= 24; gap++) {
      const size_t misses_before = misses.size();
      const std::string what = std::string(s.what) + ", second write " + std::to_string(gap) + " cycles after the first";
      reg_access(true, 0x1000 + 4 * first, s.first_to);
      run(gap);
      reg_access(true, 0x1000 + 4 * s.other, s.other_to);
      settle();

      observe(what, first, s.first_status, s.first_floor, s.first_floor_too);
      if (s.other != first) observe(what, s.other, s.other_status, s.other_floor, -1);

      for (int instrument : {first, second}) {
        reg_access(true, 0x1000 + 4 * instrument, base);
        settle();
        observe(what + ", then back to the base floor", instrument, 0, base, -1);
        model_floor[instrument] = base;
      }

      // a floor moved past the resting order keeps it out of the band, so the order is placed afresh
      uint32_t floor = 0;
      reg_access(false, 0x1000 + 4 * first, 0, &floor);
      if ((int)floor != base) {
        cancel(0, session, first, resting_id);
        settle();
        expect_move("base floor after the resting order left", first, 0, 0, base, 0, base);
        order(0, session, first, 0, resting_price, 10);
        settle();
        resting_id = id_of(client_ref_counter - 1);
      }
      runs++;
      if (misses.size() != misses_before) {
        missed_runs++;
        if (!shown) first_misses.push_back(misses[misses_before]);
        shown = true;
      }
    }
  }
  cancel(0, session, first, resting_id);
  settle();
  expect_move("floor before the test", first, 0, 0, first_floor, 0, first_floor);
  expect_move("floor before the test", second, 0, 0, second_floor, 0, second_floor);

  const std::string reason = known_miss_reason(name);
  if (misses.empty() && !reason.empty()) fail("unit/lane/%s passes but is listed as a known miss", name.c_str());
  if (!misses.empty() && reason.empty())
    for (auto& text : misses) fail("%s", text.c_str());
  compare_records();
  integrity();
  check_market_data();
  const bool known = !misses.empty() && !reason.empty();
  std::printf("%-40s %s (%zu records, cycle %llu)\n", test_name.c_str(), failures ? "FAILED" : known ? "known miss" : "ok",
              design_records.size(), (unsigned long long)cycle_count);
  if (known) {
    std::printf("known miss unit/lane/%s: %s\n", name.c_str(), reason.c_str());
    for (auto& text : first_misses) std::printf("  expected failure: %s\n", text.c_str());
    std::printf("  %d of %d write pairs failed as expected, the first of each kind shown\n", missed_runs, runs);
  }
}

// waiting counts of the lane, which must all read zero once the queue and its overflow have drained
static void check_waiting_counts() {
  for (int p = 0; p < 4; p++)
    if (get_bits(R(port_waiting), 21 * p, 21) != 0)
      fail("port %d counts %llu operations waiting", p, (unsigned long long)get_bits(R(port_waiting), 21 * p, 21));
  for (int i = 0; i < (1 << IB); i++)
    if (R(wait_mem)[i] != 0) fail("instrument %d counts %u operations waiting", 4 * i, (unsigned)R(wait_mem)[i]);
  if (R(waiting_pushes) != R(waiting_pops))
    fail("%u arrivals counted into the waiting queue, %u departures", (unsigned)R(waiting_pushes),
         (unsigned)R(waiting_pops));
}

// A hold fills the waiting queue with cancels of port 2 behind its crossing buy, and a cancel and a buy of port
// 1, priced below the asks, wait in the overflow. The response to the read of the buy's word 0 is held until an
// operation of port 1 that must wait is in stage 1, so that the entry reaches the queue in the cycle in which
// the operation is decided in stage 2. The operation is a cancel of that buy, or a second buy of port 1 at its
// price. The cancels in the queue start no walk, so nothing squashes the operation in stage 2.
static void test_overflow_handover(bool new_order) {
  begin(new_order ? "overflow hands back its last entry, new order arrives"
                  : "overflow hands back its last entry, cancel arrives");
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken{4};
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, low = price - 3;
  const int marker_session = new_order ? 28 : 27;
  if (kill_marked(marker_session)) send_journal_read(1, marker_session);

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  run(20);
  for (int i = 1; i < wait_depth; i++) cancel(2, 34, other, 0);
  drain_ports();
  run(40);
  cancel(1, 19, other, 0);
  order(1, 19, held, 0, low, 2);
  const uint32_t last_buy = client_ref_counter - 1;
  drain_ports();
  for (int i = 0; i < 2000 && (overflow_held.size() != R(spill_count) || !overflow_expected.empty()); i++) tick();
  if (R(spill_count) < 2 || overflow_held.size() != R(spill_count)) {
    fail("case set-up: overflow count %d, %zu entries written", (int)R(spill_count), overflow_held.size());
    release_hold();
    settle();
    end_test();
    return;
  }
  const uint32_t last_node = overflow_held.back().node;

  // the arrival is offered once the held response is due, and the response is given with the arrival in stage 1
  gate_word = 2 * last_node;
  gate_open = [] { return (R(port_stage) >> 5 & 1) && R(s1_valid); };
  gate_cycle = 0;
  release_hold();
  for (int i = 0; i < 200000; i++) {
    if (!responses.empty() && responses.front().overflow && !responses.front().write &&
        responses.front().addr == gate_word && responses.front().due <= cycle_count)
      break;
    tick();
  }
  const uint32_t named = id_of(last_buy);
  if (new_order) order(1, 19, held, 0, low, 3);
  else cancel(1, 19, held, named);
  const uint32_t arrival_ref = client_ref_counter - 1;
  for (int i = 0; i < 400 && gate_word; i++) tick();
  const char* outcome = "missed";
  if (gate_word) {
    fail("case set-up: the held response was never given, port 1 never reached stage 1");
    gate_word = 0;
  } else {
    // the entry reaches the queue in the cycle after its response, and the arrival must be decided then
    const uint64_t back_before = sent_back;
    tick();
    const bool entry_back = overflow_return_cycle == gate_cycle + 1;
    const Admission* a = admission_by_ref(arrival_ref);
    if (a && a->cycle == gate_cycle + 1) outcome = a->held ? "joined the overflow" : "was admitted at once";
    else if (sent_back != back_before) outcome = "was sent back";
    if (!entry_back || !strcmp(outcome, "missed"))
      fail("case set-up: entry back %d, arrival of port 1 %s in the cycle after the response", (int)entry_back,
           outcome);
  }
  gate_open = nullptr;
  settle();

  expect_admission(new_order ? "buy of port 1 behind the last entry" : "cancel of port 1 behind the last entry",
                   admission_by_ref(arrival_ref), true);
  if (new_order) {
    const uint32_t second = id_of(arrival_ref);
    if (!find_record(0x81, 19, second)) fail("buy behind the last entry not acknowledged");
    std::vector<uint32_t> bids;
    for (uint32_t n = R(u_tables__DOT__queue_table)[level_of(held, 0, low)] >> 20; n != 0 && bids.size() <= 8;
         n = (sram[2 * n + 1] >> 24) & 0xFFFFF)
      bids.push_back(n);
    if (bids != std::vector<uint32_t>{named >> 12, second >> 12})
      fail("bid queue at %d holds %zu nodes, expected the last entry's buy and then the one behind it", low,
           bids.size());
  } else if (!find_record(0x84, 19, named)) {
    fail("cancel of order %08x behind the last entry not answered with its cancel record", named);
  }
  check_waiting_counts();
  std::printf("  response of node %u given at cycle %llu, the %s in the next cycle %s\n", last_node,
              (unsigned long long)gate_cycle, new_order ? "buy" : "cancel", outcome);

  // a marker of port 1 must fall due and be acknowledged
  const int acks_before = barrier_acks[1];
  send_marker(1, marker_session);
  for (int i = 0; i < 20000 && barrier_acks[1] == acks_before; i++) tick();
  if (barrier_acks[1] == acks_before) fail("barrier marker of port 1 not acknowledged in 20,000 cycles");
  send_journal_read(1, marker_session);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// Buys of every port wait on a hold, and cancels of the four ports that name no order fill the queue behind
// them, 64 of them in the overflow. Once the hold ends the SRAM answers every request after exactly the given
// latency and grants every request.
static void overflow_backlog(int held, int other, int extra) {
  const int price = model_floor[held] + 10;
  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  run(20);
  for (int p : {0, 1, 3}) order(p, 16 * p + 3, held, 0, price, 2);
  drain_ports();
  for (int i = 0; i < wait_depth - 4 + extra; i++) cancel(i % 4, 16 * (i % 4) + 3, other, 0);
  drain_ports();
  for (int i = 0; i < 2000 && (overflow_held.size() != R(spill_count) || !overflow_expected.empty()); i++) tick();
}

static const double line_rate_cycles = 90.0 / 5.95;

static void test_overflow_refill(int latency) {
  char name[80];
  std::snprintf(name, sizeof name, "overflow refill at SRAM latency %d", latency);
  begin(name);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken{4};
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  overflow_backlog(held, other, 64);
  const int spilled = R(spill_count);
  if (spilled < 60 || (int)R(waiting_count) < wait_depth - 1)
    fail("case set-up: the queue holds %d and the overflow %d", (int)R(waiting_count), spilled);

  const int save_min = sram_latency_min, save_max = sram_latency_max, save_ready = sram_ready_percent;
  sram_latency_min = sram_latency_max = latency;
  sram_ready_percent = 100;
  release_hold();
  std::vector<uint64_t> back;
  int no_room = 0;
  for (int i = 0; i < 100000 && (R(spill_count) != 0 || R(spill_out_valid)); i++) {
    if (R(spill_out_valid)) back.push_back(cycle_count);
    if (R(spill_count) > R(u_spill__DOT__in_flight) && !R(spill_room)) no_room++;
    tick();
  }
  if (R(spill_out_valid)) back.push_back(cycle_count);
  sram_latency_min = save_min;
  sram_latency_max = save_max;
  sram_ready_percent = save_ready;

  // the first four entries wait for the queue to drain and for their round trip, and are left out
  double per_entry = 0;
  if ((int)back.size() != spilled || back.size() < 8) {
    fail("%zu entries given back, the overflow held %d", back.size(), spilled);
  } else {
    per_entry = double(back.back() - back[4]) / double(back.size() - 5);
    if (per_entry > line_rate_cycles)
      fail("overflow gave back an entry every %.2f cycles at SRAM latency %d, more than %.2f (5.95 M a second)",
           per_entry, latency, line_rate_cycles);
  }
  std::printf("  %d entries given back every %.2f cycles (%.2f M a second at 90 MHz), %d cycles waiting for queue "
              "room\n", spilled, per_entry, per_entry > 0 ? 90.0 / per_entry : 0.0, no_room);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// With the overflow refilling at SRAM latency 51, the four ports send cancels at one every 15 cycles, every one
// of which must wait. The overflow must not grow, and once the cancels stop the queue and the overflow must be
// empty within the refill rate's time for what they hold.
static void test_overflow_sustained() {
  const int latency = 51, period = 15, arrivals = 2000;
  begin("overflow under cancels at four ports' line rate");
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken{4};
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  overflow_backlog(held, other, 64);
  const int save_min = sram_latency_min, save_max = sram_latency_max, save_ready = sram_ready_percent;
  sram_latency_min = sram_latency_max = latency;
  sram_ready_percent = 100;
  release_hold();
  for (int i = 0; i < 100000 && !R(spill_out_valid); i++) tick();
  const int start = R(spill_count);
  if (start < 32) fail("case set-up: the overflow holds %d entries when it starts to refill", start);

  int peak = start, backlog = 0, empty_cycles = 0;
  for (int c = 0; c < arrivals * period; c++) {
    if (c % period == 0) cancel((c / period) % 4, 16 * ((c / period) % 4) + 3, other, 0);
    tick();
    peak = std::max(peak, (int)R(spill_count));
    int queued_now = 0;
    for (int p = 0; p < 4; p++) queued_now += port_queue[p].size();
    backlog = std::max(backlog, queued_now);
    empty_cycles += R(waiting_empty);
  }
  const int spilled = R(spill_count), onchip = R(waiting_count);
  if (peak > start + 8) fail("overflow grew from %d to %d entries under the cancels", start, peak);
  if (spilled > start) fail("overflow holds %d entries after the cancels, %d when they started", spilled, start);

  // the overflow gives back an entry at least every 15.1 cycles and a cancel leaves the queue every 6 at most,
  // with two round trips for the last reads and the last decision
  const int bound = (int)(line_rate_cycles * spilled + 6 * onchip) + 2 * (latency + 4) + 16;
  const uint64_t stopped = cycle_count;
  for (int i = 0; i < bound + 1000 && !R(waiting_empty); i++) tick();
  const int took = (int)(cycle_count - stopped);
  if (!R(waiting_empty)) fail("waiting_empty still low %d cycles after the cancels stopped", took);
  else if (took > bound)
    fail("waiting_empty rose %d cycles after the cancels stopped, with %d entries in the overflow and %d in the "
         "queue, more than %d", took, spilled, onchip, bound);
  sram_latency_min = save_min;
  sram_latency_max = save_max;
  sram_ready_percent = save_ready;
  std::printf("  overflow %d entries at the first refill, at most %d, %d after %d cancels, %d in the queue; empty "
              "%d cycles later (bound %d), waiting_empty in %d cycles of the %d, port backlog at most %d\n", start,
              peak, spilled, arrivals, onchip, took, bound, empty_cycles, arrivals * period, backlog);
  settle();
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// The overflow's writes wait while the SRAM grants nothing. An arrival of port 1 that must wait then finds the
// write of the arrival before it still open, is sent back and holds the port. A resting order of the port on
// another instrument waits behind it. The cycles for which the port is held are printed, with no limit.
static void test_overflow_stalled_writes(int stall) {
  char name[80];
  std::snprintf(name, sizeof name, "overflow writes ungranted for %d cycles", stall);
  begin(name);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken{4};
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10;
  std::vector<uint32_t> buy_refs;

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  buy_refs.push_back(client_ref_counter - 1);
  run(20);
  for (int i = 1; i < wait_depth + 4; i++) {
    order(i % 4, 16 * (i % 4) + 3, held, 0, price, 2);
    buy_refs.push_back(client_ref_counter - 1);
  }
  drain_ports();
  for (int i = 0; i < 2000 && (overflow_held.size() != R(spill_count) || !overflow_expected.empty()); i++) tick();
  if (R(spill_count) == 0) fail("case set-up: the overflow is empty");

  hold_passes_overflow = false;
  const uint64_t back_before = sent_back;
  order(1, 19, held, 0, price, 2);
  buy_refs.push_back(client_ref_counter - 1);
  order(1, 19, held, 0, price, 2);
  const uint32_t sent_ref = client_ref_counter - 1;
  buy_refs.push_back(sent_ref);
  order(1, 20, other, 0, model_floor[other] + 3, 1);
  const uint32_t resting_ref = client_ref_counter - 1;
  for (int i = 0; i < 2000 && sent_back == back_before; i++) tick();
  const uint64_t first_back = cycle_count;
  if (sent_back == back_before) fail("case set-up: no arrival sent back");
  run(stall);
  if (admission_by_ref(sent_ref) || any_record_of(sent_ref) || any_record_of(resting_ref))
    fail("port 1 admitted or answered while the SRAM granted nothing");
  hold_until = UINT64_MAX;
  hold_passes_overflow = true;
  drain_ports();
  const Admission* a = admission_by_ref(sent_ref);
  const Admission* r = admission_by_ref(resting_ref);
  expect_admission("buy that was sent back", a, true);
  expect_admission("resting order behind it", r, false);
  std::printf("  port 1 held %lld cycles from the first send-back to the buy's admission, its resting order "
              "admitted %lld cycles after the first send-back\n", a ? (long long)(a->cycle - first_back) : -1LL,
              r ? (long long)(r->cycle - first_back) : -1LL);
  release_hold();
  settle();
  check_buys_in_order(buy_refs, held, price, 2);
  clear_instrument(held);
  clear_instrument(other);
  end_test();
}

// The overflow's first read comes back uncorrectable while ports 2 and 3 have entries in it. The overflow must
// stop: no entry is given back, no node it holds is freed or written, and the operations of those ports that
// must wait are sent back. Ports 0 and 1, with nothing waiting, go on as on an idle lane. The lane stays so
// until a core reset, so this runs last among the tests that wait, and leaves ports 0 and 1 and instrument 4
// free for the tests after it.
static void test_overflow_fault(int entries, bool against_model) {
  char name[80];
  std::snprintf(name, sizeof name, "uncorrectable overflow read, %d entries", entries);
  begin(name);
  if (R(waiting_count) != 0) fail("case set-up: %d operations waiting", (int)R(waiting_count));
  std::set<int> taken{4};
  const int held = empty_instrument(taken);
  taken.insert(held);
  const int other = empty_instrument(taken);
  const int price = model_floor[held] + 10, other_price = model_floor[other] + 5;

  order(0, 5, other, 0, other_price, 1);
  const int idle_ack = ack_cycles(0, client_ref_counter - 1);
  if (idle_ack < 0) fail("case set-up: no acknowledgement on the idle lane");
  order(1, 21, other, 1, other_price + 10, 2);
  const uint32_t port1_resting = client_ref_counter - 1;
  settle();

  hold_for_overflow(held, price);
  order(2, 34, held, 0, price, 2);
  run(20);
  for (int i = 1; i < wait_depth + entries - 1; i++) order(2 + i % 2, 16 * (2 + i % 2) + 3, held, 0, price, 2);
  drain_ports();
  for (int i = 0; i < 2000 && (overflow_held.size() != R(spill_count) || !overflow_expected.empty()); i++) tick();
  const int spilled = R(spill_count);
  if (spilled != entries) fail("case set-up: the overflow holds %d entries, expected %d", spilled, entries);

  overflow_read_bad = true;
  release_hold();
  for (int i = 0; i < 100000 && !overflow_fault_cycle; i++) tick();
  if (!overflow_fault_cycle) {
    fail("case set-up: the overflow read nothing");
    overflow_read_bad = false;
  }
  for (int i = 0; i < 100000 && R(waiting_count) != 0; i++) tick();
  run(200);
  stopped_count = R(spill_count);
  if (!R(spill_fault)) fail("overflow fault not set after its uncorrectable read");

  // operations that must wait are sent back, and hold their ports
  const uint64_t back_before = sent_back;
  cancel(2, 35, held, 0);
  const uint32_t sent_cancel = client_ref_counter - 1;
  order(3, 51, held, 0, price, 1);
  const uint32_t sent_buy = client_ref_counter - 1;
  run(2000);
  std::set<int> ports_back;
  for (auto& b : sent_back_log)
    if (b.first > overflow_fault_cycle) ports_back.insert(b.second);
  if (sent_back == back_before || ports_back != std::set<int>{2, 3})
    fail("after the fault %llu arrivals sent back, from %zu ports, expected ports 2 and 3",
         (unsigned long long)(sent_back - back_before), ports_back.size());
  for (uint32_t ref : {sent_cancel, sent_buy})
    if (admission_by_ref(ref) || any_record_of(ref)) fail("operation %u admitted or answered after the fault", ref);
  stopped_ports = {2, 3};

  // ports with nothing waiting go on
  order(0, 5, other, 0, other_price, 3);
  const int stopped_ack = ack_cycles(0, client_ref_counter - 1);
  if (stopped_ack < 0 || stopped_ack > idle_ack + 3)
    fail("resting order acknowledged %d cycles after its handshake behind the stopped overflow, %d on the idle lane",
         stopped_ack, idle_ack);
  cancel(1, 21, other, id_of(port1_resting));
  settle();
  if (!find_record(0x84, 21, id_of(port1_resting))) fail("cancel of port 1 with nothing waiting not applied");
  if ((int)R(spill_count) != stopped_count) fail("overflow count moved from %d to %d", stopped_count, (int)R(spill_count));
  std::printf("  fault at cycle %llu, %d of %d entries kept, %zu nodes held, %llu cycles with an arrival sent back "
              "in 2000, resting order acknowledged %d cycles after its handshake (%d idle)\n",
              (unsigned long long)overflow_fault_cycle, stopped_count, spilled, stopped_nodes.size(),
              (unsigned long long)(sent_back - back_before), stopped_ack, idle_ack);
  clear_instrument(other);
  if (!against_model) compare_records();
  end_test(against_model);
}

// Each fault case stops the overflow until a core reset, so the case with entries beyond the four reads in
// flight runs in a copy of the process, and the case in which every entry is in flight runs here.
static void overflow_fault_cases(bool against_model) {
  std::fflush(stdout);
  const int failures_before = failures;
  const pid_t child = fork();
  if (child == 0) {
    test_overflow_fault(13, against_model);
    std::fflush(stdout);
    _exit(failures != failures_before ? 1 : 0);
  }
  int status = 0;
  if (child < 0 || waitpid(child, &status, 0) != child || !WIFEXITED(status) || WEXITSTATUS(status) != 0)
    fail("uncorrectable overflow read with entries beyond the reads in flight failed or did not run");
  test_overflow_fault(4, against_model);
}

static void overflow_tests() {
  test_overflow_handover(false);
  test_overflow_handover(true);
  test_overflow_refill(13);
  test_overflow_refill(51);
  test_overflow_sustained();
  test_overflow_stalled_writes(1000);
}

static void print_waiting_figures() {
  std::printf("%d parked barrier markers, %llu arrivals through the overflow, %zu overflow entries at most, %llu "
              "arrivals sent back\n", parked_barriers, (unsigned long long)overflow_arrivals, overflow_peak,
              (unsigned long long)sent_back);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  // an assertion of the RTL counts as a failure of the test in progress, and the run goes on to its summary
  Verilated::threadContextp()->fatalOnError(false);
  top = new Vmce_lane;
  top->rst_n = 1;
  top->clk = 0;
  top->eval();
  top->rst_n = 0;
  top->eval();
  for (int i = 0; i < 4; i++) tick();
  top->rst_n = 1;
  for (int i = 0; i < 4090; i++) {
    if (top->req_ready != 0 || top->wc_ready || top->alloc_ready) fail("ready during initialisation");
    tick();
  }
  for (int i = 0; i < 100; i++) tick();

  if (getenv("LANE_ACK")) {
    measure_ack();
    return failures ? 1 : 0;
  }
  if (getenv("LANE_RATES")) {
    measure_chase_rates();
    measure_rates();
    if (L > 32) {
      std::vector<int> mixed, single(200, 1);
      for (int i = 0; i < 64; i++) mixed.push_back(20 + i);
      measure_prorata("64 orders of 20 to 83 lots, fill 1,615", 8, mixed, 1615);
      measure_prorata("200 one-lot orders, fill 100", 12, single, 100);
    }
    return failures ? 1 : 0;
  }
  if (getenv("LANE_KILL_SEEDS")) {
    rep_stall = true;
    int seeds = atoi(getenv("LANE_KILL_SEEDS"));
    for (int k = 0; k < seeds && !failures; k++) test_random_kill(100 + k, 3 + k % 3, false);
    return failures ? 1 : 0;
  }
  if (getenv("LANE_OVERFLOW_FAULT")) {
    test_overflow_fault(atoi(getenv("LANE_OVERFLOW_FAULT")), true);
    print_waiting_figures();
    std::printf("%s: %d failure(s)\n", failures ? "LANE TESTS FAILED" : "LANE TESTS PASSED", failures);
    return failures ? 1 : 0;
  }
  if (getenv("LANE_WAITING")) {
    test_queue_full();
    test_parked_barrier(true);
    test_parked_barrier(false);
    test_second_marker();
    test_full_queue_other_port();
    test_overflow_traffic();
    test_overflow_stale_cancel();
    test_overflow_sent_back();
    test_waiting_rate(false, 0);
    test_waiting_rate(false, 1000);
    test_waiting_rate(true, 0);
    overflow_tests();
    overflow_fault_cases(true);
    print_waiting_figures();
    std::printf("%s: %d failure(s)\n", failures ? "LANE TESTS FAILED" : "LANE TESTS PASSED", failures);
    return failures ? 1 : 0;
  }
  if (getenv("LANE_ONLY_RANDOM")) {
    rep_stall = true;
    int first = atoi(getenv("LANE_ONLY_RANDOM"));
    int seeds = getenv("LANE_SEEDS") ? atoi(getenv("LANE_SEEDS")) : 1;
    for (int k = 0; k < seeds && !failures; k++) test_random(first + k, 400, 1 + k % 3);
    return failures ? 1 : 0;
  }
  test_inserts();
  test_cross();
  test_ioc();
  test_rejects();
  test_cancels();
  test_hold();
  test_band();
  test_overflow();
  rep_stall = true;
  test_random(11, 300, 2);
  test_random(12, 300, 1);
  test_random_kill(21, 3);
  test_random_kill(22, 5);
  test_random_kill(23, 4);
  rep_stall = false;
  test_band_rows();
  test_band_write_in_move();
  test_wrapped_takes();
  test_posted_cancel();
  test_posted_full_fifo();
  test_posted_barrier();
  if (L > 32) {
    test_prorata_shares();
    test_prorata_whole();
    for (bool walker : {false, true})
      for (bool before : {true, false}) test_prorata_cancels(walker, before);
  }
  test_band_write_during_move();
  test_queue_full();
  test_parked_barrier(true);
  test_parked_barrier(false);
  test_second_marker();
  test_full_queue_other_port();
  test_overflow_traffic();
  test_overflow_stale_cancel();
  test_overflow_sent_back();
  test_waiting_rate(false, 0);
  test_waiting_rate(false, 1000);
  test_waiting_rate(true, 0);
  overflow_tests();
  if (opposite_checks == 0) fail("no order was checked against the opposite side's word");
  test_kill(3);
  test_kill(4);
  test_two_barriers();
  test_adjustment_ahead();
  // the kill cases leave nodes that the model does not hold, so the book is not compared
  overflow_fault_cases(false);
  test_uncorrectable();

  print_waiting_figures();
  if (failures > 200) std::printf("only the first 200 failures are printed\n");
  std::printf("%s: %d failure(s)\n", failures ? "LANE TESTS FAILED" : "LANE TESTS PASSED", failures);
  if (getenv("LANE_TRACE"))
    std::printf("port trace %016llx over %llu cycles\n", (unsigned long long)trace_hash, (unsigned long long)cycle_count);
  if (trace_file) std::fclose(trace_file);
  delete top;
  return failures ? 1 : 0;
}
