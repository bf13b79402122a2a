#include "Vmce_walker.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#ifndef WALKER_NUMBER
#define WALKER_NUMBER 0
#endif
static const int WALKER = WALKER_NUMBER;

enum { WA_CANCELLED = 0, WA_JOURNAL = 1, WA_FAULT = 2, WA_CHAIN = 3 };

static Vmce_walker* top;
static uint64_t now;
static int failures;
static std::string test_name;
static std::mt19937 rng(5);

static void fail(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
static void fail(const char* fmt, ...) {
  failures++;
  if (failures > 100) return;
  va_list ap;
  va_start(ap, fmt);
  std::printf("FAIL [%s] cycle %llu: ", test_name.c_str(), (unsigned long long)now);
  std::vprintf(fmt, ap);
  std::printf("\n");
  va_end(ap);
}

static int chance(int percent) { return (int)(rng() % 100) < percent; }

template <std::size_t N>
static uint64_t get_bits(const VlWide<N>& w, int lsb, int width) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    if ((w[bit / 32] >> (bit % 32)) & 1) v |= 1ull << i;
  }
  return v;
}
template <std::size_t N>
static void set_bits(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) w[bit / 32] |= mask;
    else w[bit / 32] &= ~mask;
  }
}

// the session under walk: sixteen chains, four a lane, each a list of nodes
struct Node {
  uint32_t id;
  int level, tag, outcome;   // the outcome its lane will answer
  bool bad;                  // its chain word reads uncorrectable
};
struct Walk {
  int session;
  std::vector<Node> chain[16];
  std::vector<uint32_t> expect[16];   // cancels in the order the walker must send them
  std::set<uint32_t> quarantined;
  int cancelled = 0, traded = 0, faults = 0;
};
static Walk walk;
static std::map<uint32_t, int> chain_of;   // node -> chain
static std::map<uint32_t, const Node*> node_of;
static std::map<uint32_t, uint64_t> sram;   // word address -> data
static std::set<uint32_t> bad_words;
static uint32_t next_node = 100;

// the chain walk of the specification: forward to the first bad word, then back from the tail up to it, and a
// second bad word on the way back ends the chain
static void expected_order(Walk& w) {
  for (int c = 0; c < 16; c++) {
    auto& nodes = w.chain[c];
    auto& out = w.expect[c];
    out.clear();
    size_t first_bad = nodes.size();
    for (size_t i = 0; i < nodes.size(); i++) {
      if (nodes[i].bad) {
        first_bad = i;
        break;
      }
      out.push_back(nodes[i].id);
    }
    if (first_bad == nodes.size()) continue;
    w.quarantined.insert(nodes[first_bad].id);
    for (size_t i = nodes.size() - 1; i > first_bad; i--) {
      if (nodes[i].bad) {
        w.quarantined.insert(nodes[i].id);
        break;
      }
      out.push_back(nodes[i].id);
    }
  }
  for (int c = 0; c < 16; c++)
    for (auto& n : w.chain[c])
      if (std::find(w.expect[c].begin(), w.expect[c].end(), n.id) != w.expect[c].end()) {
        if (n.outcome == WA_CANCELLED) w.cancelled++;
        if (n.outcome == WA_JOURNAL) w.traded++;
        if (n.outcome == WA_FAULT) w.faults++;
      }
}

// builds the chains and their words; lengths[c] < 0 draws a random length up to -lengths[c]
static void make_walk(int session, const std::vector<int>& lengths, int fault_percent = 0) {
  walk = Walk();
  walk.session = session;
  chain_of.clear();
  node_of.clear();
  sram.clear();
  bad_words.clear();
  for (int c = 0; c < 16; c++) {
    int length = lengths[c] < 0 ? (int)(rng() % (1 - lengths[c])) : lengths[c];
    for (int i = 0; i < length; i++) {
      Node n;
      n.id = next_node;
      next_node += 1 + rng() % 3;
      n.level = rng() & 0xFFF;
      n.tag = (rng() & 0xFFC) | (c / 4);
      int draw = rng() % 100;
      n.outcome = draw < fault_percent ? WA_FAULT : draw < 60 ? WA_CANCELLED : WA_JOURNAL;
      n.bad = false;
      walk.chain[c].push_back(n);
    }
  }
}

static void finish_walk() {
  for (int c = 0; c < 16; c++) {
    auto& nodes = walk.chain[c];
    for (size_t i = 0; i < nodes.size(); i++) {
      uint64_t prev = i ? nodes[i - 1].id : 0, next = i + 1 < nodes.size() ? nodes[i + 1].id : 0;
      sram[2 * nodes[i].id] = prev << 44 | next << 24 | (uint64_t)nodes[i].level << 12 | nodes[i].tag;
      // word 1 holds nothing the walker may use
      sram[2 * nodes[i].id + 1] = ~0ull;
      if (nodes[i].bad) bad_words.insert(2 * nodes[i].id);
      chain_of[nodes[i].id] = c;
    }
  }
  for (int c = 0; c < 16; c++)
    for (auto& n : walk.chain[c]) node_of[n.id] = &n;
  expected_order(walk);
  if (getenv("WALKER_PLANT")) {
    // a chain word that names a node of another chain as its next
    for (int c = 0; c < 15; c++) {
      if (walk.chain[c].size() >= 2 && !walk.chain[c + 1].empty()) {
        uint32_t a = 2 * walk.chain[c][0].id;
        sram[a] = (sram[a] & ~(0xFFFFFull << 24)) | (uint64_t)walk.chain[c + 1][0].id << 24;
        break;
      }
    }
  }
}

// sram: in order, one response a cycle, at most 16 outstanding
struct Access {
  uint64_t due;
  uint32_t addr;
};
static std::deque<Access> in_flight;
static int sram_ready_percent = 75, latency_min = 10, latency_max = 40;
static int peak_outstanding;
static std::map<int, int> reads_of_chain;

// lanes: a holding register, at most four requests in the engine, answers in order
struct Request {
  bool chains;
  int walker, session;
  uint32_t node;
  int level, tag;
  uint64_t due;
  int answered;   // chain entries given so far
};
struct Lane {
  bool holding = false;
  Request held;
  std::deque<Request> engine;
  bool stalled = false;
  bool chain_read_seen = false;
  int handed = 0, returned = 0;   // cancels taken by the lane, good reads of its chains
  int outstanding = 0;            // reads of its chains at the sram
  int peak_waiting = 0;
};
static Lane lanes[4];
static size_t next_cancel[16];
static int answers_due;   // walker cancels taken by a lane and not yet answered
static int answers_given[4];
static int foreign_answers;
static int quarantine_seen;
static std::set<uint32_t> quarantine_nodes;
static int fault_pulses;
static int done_count;
static bool done_ready_next;
static uint64_t walk_started;
static int response_lane = -1, last_response_lane = -1;   // lane of the chain read answered this and last cycle

static void reset_walk_state() {
  in_flight.clear();
  reads_of_chain.clear();
  for (auto& l : lanes) l = Lane();
  for (auto& n : next_cancel) n = 0;
  answers_due = 0;
  for (auto& a : answers_given) a = 0;
  quarantine_seen = 0;
  quarantine_nodes.clear();
  fault_pulses = 0;
  done_count = 0;
  peak_outstanding = 0;
}

static void tick() {
  // inputs
  bool sram_ready = chance(sram_ready_percent) && in_flight.size() < 16;
  top->sram_req_ready = sram_ready;
  top->sram_rsp_valid = 0;
  top->sram_rsp_write = 0;
  top->sram_rsp_corrected = 0;
  top->sram_rsp_uncorrectable = 0;
  bool respond = !in_flight.empty() && in_flight.front().due <= now;
  last_response_lane = response_lane;
  response_lane = respond && chain_of.count(in_flight.front().addr >> 1) ? chain_of[in_flight.front().addr >> 1] / 4 : -1;
  if (respond) {
    uint32_t a = in_flight.front().addr;
    top->sram_rsp_valid = 1;
    bool bad = bad_words.count(a);
    top->sram_rsp_uncorrectable = bad;
    top->sram_rsp_rdata = bad ? ((uint64_t)rng() << 32 | rng()) : sram.count(a) ? sram[a] : 0;
  }
  top->wc_ready = 0;
  for (int k = 0; k < 4; k++)
    if (!lanes[k].holding && !lanes[k].stalled) top->wc_ready |= 1u << k;
  top->wa_valid = 0;
  for (int k = 0; k < 4; k++) {
    Lane& l = lanes[k];
    uint64_t answer = 0;
    bool give = false;
    if (!l.engine.empty() && l.engine.front().due <= now) {
      Request& q = l.engine.front();
      give = true;
      if (q.chains) {
        // the walker keeps one write a cycle per lane for its chains, taken by the entry or by the response
        if (last_response_lane == k) fail("chain entry of lane %d meets the response of a read of its chains", k);
        int c = 4 * k + q.answered;
        uint64_t head = walk.chain[c].empty() ? 0 : walk.chain[c].front().id;
        uint64_t tail = walk.chain[c].empty() ? 0 : walk.chain[c].back().id;
        answer = (uint64_t)q.walker << 44 | (uint64_t)WA_CHAIN << 42 | (uint64_t)q.answered << 40 | head << 20 | tail;
        if (++q.answered == 4) l.engine.pop_front();
      } else {
        int outcome = node_of.count(q.node) ? node_of[q.node]->outcome : WA_FAULT;
        answer = (uint64_t)q.walker << 44 | (uint64_t)outcome << 42;
        answers_due--;
        answers_given[outcome]++;
        l.engine.pop_front();
      }
    } else if (chance(3)) {
      // an answer for the other walker, which this one must not count
      give = true;
      foreign_answers++;
      answer = (uint64_t)(1 - WALKER) << 44 | (uint64_t)(rng() % 4) << 42 | (uint64_t)(rng() % 4) << 40 |
               (uint64_t)next_node << 20 | next_node;
    }
    if (give) {
      top->wa_valid |= 1u << k;
      set_bits(top->wa, 45 * k, 45, answer);
    }
  }
  top->done_ready = done_ready_next;
  top->clk = 0;
  top->eval();

  // handshakes before the edge
  if (top->sram_req_valid && sram_ready) {
    uint32_t a = top->sram_req_addr;
    if (top->sram_req_write) fail("walker writes word %u", a);
    if (top->sram_req_live) fail("walker read of word %u marked live", a);
    if (a & 1) fail("walker reads word 1 of node %u", a >> 1);
    if (!chain_of.count(a >> 1)) {
      fail("walker reads node %u, which is on no chain of the session", a >> 1);
    } else {
      int c = chain_of[a >> 1];
      if (reads_of_chain[c]++) fail("second read of chain %d in flight", c);
      lanes[c / 4].outstanding++;
    }
    in_flight.push_back(Access{now + latency_min + rng() % (latency_max - latency_min + 1), a});
    if (in_flight.size() > 1 && in_flight.back().due < in_flight[in_flight.size() - 2].due)
      in_flight.back().due = in_flight[in_flight.size() - 2].due;
    peak_outstanding = std::max(peak_outstanding, (int)in_flight.size());
  }
  if (respond) {
    uint32_t a = in_flight.front().addr;
    if (chain_of.count(a >> 1)) {
      int c = chain_of[a >> 1];
      reads_of_chain[c]--;
      lanes[c / 4].outstanding--;
      if (!bad_words.count(a)) lanes[c / 4].returned++;
    }
    in_flight.pop_front();
  }
  for (int k = 0; k < 4; k++) {
    if (!((top->wc_valid >> k) & 1) || !((top->wc_ready >> k) & 1)) continue;
    uint64_t w = get_bits(top->wc, 52 * k, 52);
    Request q;
    q.chains = w >> 51 & 1;
    q.walker = w >> 50 & 1;
    q.node = w >> 30 & 0xFFFFF;
    q.level = w >> 18 & 0xFFF;
    q.tag = w >> 6 & 0xFFF;
    q.session = w & 63;
    q.answered = 0;
    if (q.walker != WALKER) fail("request of lane %d carries walker %d", k, q.walker);
    if (q.session != walk.session) fail("request of lane %d for session %d, the walk is of %d", k, q.session, walk.session);
    if (q.chains) {
      if (lanes[k].chain_read_seen) fail("second chain read to lane %d", k);
      if (q.node != 0 || q.level != 0 || q.tag != 0)
        fail("chain read to lane %d carries node %u, level %03x, tag %03x", k, q.node, q.level, q.tag);
      lanes[k].chain_read_seen = true;
    } else {
      if (!lanes[k].chain_read_seen) fail("walker cancel to lane %d before its chain read", k);
      lanes[k].handed++;
      answers_due++;
      if (!chain_of.count(q.node)) {
        fail("walker cancel of node %u, which is on no chain", q.node);
      } else {
        int c = chain_of[q.node];
        const Node& n = *node_of[q.node];
        if (c / 4 != k) fail("walker cancel of node %u of lane %d sent to lane %d", q.node, c / 4, k);
        if (n.level != q.level || n.tag != q.tag) fail("walker cancel of node %u with level %03x tag %03x", q.node, q.level, q.tag);
        if (next_cancel[c] >= walk.expect[c].size() || walk.expect[c][next_cancel[c]] != q.node)
          fail("walker cancel of node %u out of order on chain %d (expected %u)", q.node, c,
               next_cancel[c] < walk.expect[c].size() ? walk.expect[c][next_cancel[c]] : 0);
        else
          next_cancel[c]++;
      }
    }
    lanes[k].holding = true;
    lanes[k].held = q;
  }
  for (int k = 0; k < 4; k++) {
    // cancels read and not yet taken by the lane, with the reads of its chains at the sram
    int waiting = lanes[k].returned - lanes[k].handed + lanes[k].outstanding;
    lanes[k].peak_waiting = std::max(lanes[k].peak_waiting, waiting);
    if (waiting > 8) fail("lane %d has %d walker cancels read or being read and not taken", k, waiting);
  }
  if (top->quarantine) {
    quarantine_seen++;
    quarantine_nodes.insert(top->quarantine_node);
    if (!walk.quarantined.count(top->quarantine_node)) fail("node %u quarantined", top->quarantine_node);
  }
  fault_pulses += top->faults;
  if (top->done_valid && top->done_ready) {
    done_count++;
    for (int c = 0; c < 16; c++)
      if (next_cancel[c] != walk.expect[c].size())
        fail("walk ended with %zu of %zu cancels of chain %d sent", next_cancel[c], walk.expect[c].size(), c);
    if (answers_due != 0) fail("walk ended with %d walker cancels unanswered", answers_due);
    for (int k = 0; k < 4; k++)
      if (!lanes[k].chain_read_seen) fail("walk ended without a chain read of lane %d", k);
    if ((int)top->done_cancelled != walk.cancelled || (int)top->done_traded != walk.traded)
      fail("walk ended with %u cancelled and %u traded, expected %d and %d", top->done_cancelled, top->done_traded,
           walk.cancelled, walk.traded);
    if (top->session != walk.session) fail("walk end names session %d", top->session);
  }
  done_ready_next = top->done_valid && chance(50);

  // lane engines
  for (int k = 0; k < 4; k++) {
    Lane& l = lanes[k];
    if (l.holding && l.engine.size() < 4 && chance(60)) {
      l.held.due = now + 3 + rng() % 30;
      if (!l.engine.empty() && l.held.due < l.engine.back().due) l.held.due = l.engine.back().due;
      l.engine.push_back(l.held);
      l.holding = false;
    }
  }

  top->clk = 1;
  top->eval();
  now++;
}

static void begin(const char* name) { test_name = name; }

static void start_walk() {
  finish_walk();
  for (int i = 0; i < 200000 && !top->start_ready; i++) tick();
  if (!top->start_ready) {
    fail("walker never ready for a walk");
    std::printf("WALKER TESTS FAILED: %d failure(s)\n", failures);
    exit(1);
  }
  reset_walk_state();
  walk_started = now;
  top->start_valid = 1;
  top->start_session = walk.session;
  tick();
  top->start_valid = 0;
  if (!top->busy) fail("walker not busy after its start");
}

// runs the walk to its end and checks the counts
static void end_walk(int limit = 200000) {
  for (int i = 0; i < limit && done_count == 0; i++) tick();
  if (done_count == 0) fail("walk did not end");
  for (int i = 0; i < 4; i++) tick();
  if (top->busy) fail("walker busy after its walk end");
  if (fault_pulses != walk.faults) fail("%d faults counted, expected %d", fault_pulses, walk.faults);
  if (quarantine_nodes.size() != walk.quarantined.size() || quarantine_seen != (int)walk.quarantined.size())
    fail("%d quarantine pulses for %zu nodes, expected %zu", quarantine_seen, quarantine_nodes.size(),
         walk.quarantined.size());
  int nodes = 0;
  for (int c = 0; c < 16; c++) nodes += walk.chain[c].size();
  std::printf("%-44s %s (%d nodes, %d cycles, %d reads at most outstanding)\n", test_name.c_str(),
              failures ? "FAILED" : "ok", nodes, (int)(now - walk_started), peak_outstanding);
}

static void run_walk() {
  start_walk();
  end_walk();
}

static std::vector<int> lengths(int value) { return std::vector<int>(16, value); }

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vmce_walker;
  top->clk = 0;
  top->rst_n = 0;
  top->eval();
  for (int i = 0; i < 4; i++) tick();
  top->rst_n = 1;
  for (int i = 0; i < 4; i++) tick();
  if (top->busy || top->wc_valid || top->sram_req_valid || top->done_valid) fail("walker active after reset");

  begin("multi-chain walk");
  make_walk(21, lengths(-12));
  run_walk();

  begin("every chain empty");
  make_walk(5, lengths(0));
  run_walk();

  begin("one chain in one lane");
  {
    std::vector<int> l(16, 0);
    l[9] = 40;
    make_walk(63, l);
  }
  run_walk();

  begin("read limit, one lane stalled");
  {
    std::vector<int> l(16, 6);
    for (int c = 4; c < 8; c++) l[c] = 20;
    make_walk(34, l);
    latency_min = 4;
    latency_max = 8;
    // lane 1 takes its chain read and then stops taking requests for a while
    start_walk();
    for (int i = 0; i < 2000 && !lanes[1].chain_read_seen; i++) tick();
    lanes[1].stalled = true;
    int other_before = lanes[0].handed + lanes[2].handed + lanes[3].handed;
    for (int i = 0; i < 600; i++) tick();
    int handed_elsewhere = lanes[0].handed + lanes[2].handed + lanes[3].handed - other_before;
    if (lanes[1].peak_waiting != 8) fail("lane 1 reached %d cancels read and waiting, the limit is 8", lanes[1].peak_waiting);
    if (handed_elsewhere == 0) fail("the other lanes took no walker cancel while lane 1 was stalled");
    lanes[1].stalled = false;
    std::printf("  peak of %d cancels read and waiting in lane 1, %d taken by other lanes meanwhile\n",
                lanes[1].peak_waiting, handed_elsewhere);
    end_walk();
    latency_min = 10;
    latency_max = 40;
  }

  begin("answers: cancelled, journal and fault");
  make_walk(17, lengths(-8), 25);
  run_walk();
  if (answers_given[WA_FAULT] == 0 || answers_given[WA_JOURNAL] == 0 || answers_given[WA_CANCELLED] == 0)
    fail("walk did not give every outcome");
  if (foreign_answers == 0) fail("no answer for the other walker was given");

  begin("uncorrectable chain words");
  {
    std::vector<int> l(16, 5);
    l[3] = 1;
    l[6] = 0;
    make_walk(40, l);
    walk.chain[0][2].bad = true;                                   // middle
    walk.chain[1][0].bad = true;                                   // head
    walk.chain[2][4].bad = true;                                   // tail
    walk.chain[3][0].bad = true;                                   // single node
    walk.chain[4][1].bad = walk.chain[4][3].bad = true;           // second bad word on the way back
    walk.chain[5][1].bad = walk.chain[5][4].bad = true;           // bad tail after a bad word
    walk.chain[13][3].bad = true;
  }
  run_walk();

  // nothing else is in flight when the bad word returns, so the walk must not end before the backward part
  begin("uncorrectable head of the only chain");
  {
    std::vector<int> l(16, 0);
    l[14] = 6;
    make_walk(52, l);
    walk.chain[14][0].bad = true;
  }
  run_walk();

  begin("back-to-back walks with long latencies");
  latency_min = 30;
  latency_max = 90;
  for (int i = 0; i < 4; i++) {
    make_walk(8 + i, lengths(-10), 10);
    if (i == 2) walk.chain[7][0].bad = !walk.chain[7].empty();
    run_walk();
  }

  std::printf("%s: %d failure(s)\n", failures ? "WALKER TESTS FAILED" : "WALKER TESTS PASSED", failures);
  delete top;
  return failures ? 1 : 0;
}
