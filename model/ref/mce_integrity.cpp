#include "mce_model.h"

#include <cstdio>
#include <map>

namespace mce {

namespace {

std::array<uint8_t, 64> make_columns() {
  std::array<uint8_t, 64> columns{};
  int count = 0;
  for (int value = 1; value < 256 && count < 64; value++) {
    int weight = __builtin_popcount(unsigned(value));
    if (weight == 3 || weight == 5) columns[size_t(count++)] = uint8_t(value);
  }
  return columns;
}

const std::array<uint8_t, 64> columns = make_columns();

std::string hex(uint64_t v, int digits) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%0*llx", digits, static_cast<unsigned long long>(v));
  return text;
}

}

// ecc

uint8_t ecc_check(uint64_t data) {
  uint8_t check = 0;
  for (int i = 0; i < 64; i++)
    if ((data >> i) & 1) check ^= columns[size_t(i)];
  return check;
}

Ecc ecc_decode(uint64_t data, uint8_t check, uint64_t& corrected) {
  corrected = data;
  uint8_t syndrome = uint8_t(check ^ ecc_check(data));
  if (syndrome == 0) return Ecc::Clean;
  if ((syndrome & (syndrome - 1)) == 0) return Ecc::Corrected;
  for (int i = 0; i < 64; i++) {
    if (columns[size_t(i)] == syndrome) {
      corrected = data ^ (1ull << i);
      return Ecc::Corrected;
    }
  }
  return Ecc::Uncorrectable;
}

// node words

NodeWord0 decode_word0(uint64_t data) {
  return {uint32_t(data >> 44) & 0xFFFFF, uint32_t(data >> 24) & 0xFFFFF, uint32_t(data >> 12) & 0xFFF,
          uint32_t(data) & 0xFFF};
}

NodeWord1 decode_word1(uint64_t data) {
  return {uint32_t(data >> 44) & 0xFFFFF, uint32_t(data >> 24) & 0xFFFFF, uint32_t(data >> 8) & 0xFFFF,
          uint32_t(data >> 2) & 0x3F, uint32_t(data) & 3};
}

uint64_t encode_word0(const NodeWord0& w) {
  return uint64_t(w.chain_prev & 0xFFFFF) << 44 | uint64_t(w.chain_next & 0xFFFFF) << 24 |
         uint64_t(w.level & 0xFFF) << 12 | uint64_t(w.tag & 0xFFF);
}

uint64_t encode_word1(const NodeWord1& w) {
  return uint64_t(w.queue_prev & 0xFFFFF) << 44 | uint64_t(w.queue_next & 0xFFFFF) << 24 |
         uint64_t(w.quantity & 0xFFFF) << 8 | uint64_t(w.session & 0x3F) << 2 | uint64_t(w.state & 3);
}

std::string fault_text(const Fault& f) {
  std::string text = f.kind;
  if (f.lane >= 0) text += " lane " + std::to_string(f.lane) + " level " + hex(f.level, 3);
  if (f.node != 0) text += " node " + std::to_string(f.node);
  return text + ": " + f.text;
}

// walk

namespace {

struct Node {
  NodeWord0 w0{};
  NodeWord1 w1{};
  bool bad = false;
  int queue_lane = -1;     // lane of the price queue that holds it
  uint32_t queue_level = 0;
  bool on_queue = false;
  bool on_chain = false;
  bool on_journal = false;
};

class Walk {
public:
  Walk(const IntegrityInput& input) : in(input), geometry(input.variant) {}

  std::vector<Fault> faults;
  std::vector<Node> nodes;
  std::map<std::pair<int, uint32_t>, std::vector<uint32_t>> queues;   // (lane, level) to nodes in order

  void add(const std::string& kind, int lane, uint32_t level, uint32_t node, const std::string& text) {
    faults.push_back({kind, lane, level, node, text});
  }

  bool usable(uint32_t n) const { return n != 0 && n < in.node_limit && !nodes[n].bad; }

  void read_nodes() {
    nodes.assign(in.node_limit, Node());
    for (uint32_t n = 1; n < in.node_limit; n++) {
      uint64_t data[2];
      for (int w = 0; w < 2; w++) {
        SramWord word = in.read(2 * n + uint32_t(w));
        Ecc result = ecc_decode(word.data, word.check, data[w]);
        if (result == Ecc::Uncorrectable) {
          nodes[n].bad = true;
          if (in.quarantined.count(n) == 0)
            add("ecc", -1, 0, n, "word " + std::to_string(w) + " uncorrectable (" + hex(word.data, 16) + " check " +
                                     hex(word.check, 2) + ")");
        } else if (result == Ecc::Corrected) {
          add("ecc-corrected", -1, 0, n, "word " + std::to_string(w) + " has a single-bit error");
        }
      }
      nodes[n].w0 = decode_word0(data[0]);
      nodes[n].w1 = decode_word1(data[1]);
    }
  }

  void walk_queues() {
    for (int lane = 0; lane < LANES; lane++) {
      const LaneTables& tables = in.lanes[size_t(lane)];
      if (tables.commit_total.size() != LEVEL_ENTRIES || tables.queue_entry.size() != LEVEL_ENTRIES) {
        add("input", lane, 0, 0, "level tables must have 4096 entries");
        continue;
      }
      for (uint32_t level = 0; level < LEVEL_ENTRIES; level++) walk_queue(lane, level);
    }
  }

  void walk_queue(int lane, uint32_t level) {
    uint64_t entry = in.lanes[size_t(lane)].queue_entry[level];
    uint32_t head = uint32_t(entry >> 20) & 0xFFFFF;
    uint32_t tail = uint32_t(entry) & 0xFFFFF;
    uint64_t total = in.lanes[size_t(lane)].commit_total[level];
    if ((head == 0) != (tail == 0)) add("queue", lane, level, 0, "head " + std::to_string(head) + " tail " + std::to_string(tail));

    std::vector<uint32_t>& order = queues[{lane, level}];
    uint64_t sum = 0;
    uint32_t previous = 0;
    uint32_t n = head;
    while (n != 0) {
      if (!usable(n)) {
        add("queue", lane, level, n, n >= in.node_limit ? "link beyond the allocated nodes" : "link to an unreadable node");
        return;
      }
      Node& node = nodes[n];
      if (node.on_queue) {
        add("queue", lane, level, n, "node already on a price queue (lane " + std::to_string(node.queue_lane) +
                                         " level " + hex(node.queue_level, 3) + "), or the queue loops");
        return;
      }
      node.on_queue = true;
      node.queue_lane = lane;
      node.queue_level = level;
      order.push_back(n);
      if (node.w1.queue_prev != previous)
        add("queue", lane, level, n, "previous link " + std::to_string(node.w1.queue_prev) + ", expected " + std::to_string(previous));
      if (node.w1.state != NODE_RESTING && node.w1.state != NODE_JOURNAL)
        add("state", lane, level, n, "state " + std::to_string(node.w1.state) + " on a price queue");
      if (node.w0.level != level)
        add("queue", lane, level, n, "level address in word 0 is " + hex(node.w0.level, 3));
      if (int(node.w0.tag & 3) != lane)
        add("queue", lane, level, n, "tag " + hex(node.w0.tag, 3) + " names lane " + std::to_string(node.w0.tag & 3));
      if (node.w1.quantity == 0) add("queue", lane, level, n, "zero quantity on a price queue");
      sum += node.w1.quantity;
      previous = n;
      n = node.w1.queue_next;
    }
    if (previous != tail)
      add("queue", lane, level, tail, "tail is " + std::to_string(tail) + ", queue ends at " + std::to_string(previous));
    if (sum != total)
      add("total", lane, level, 0, "commit total " + std::to_string(total) + ", nodes sum to " + std::to_string(sum));
  }

  void walk_chains() {
    std::map<std::pair<int, uint32_t>, int> chains_per_session;
    for (uint32_t head = 1; head < in.node_limit; head++) {
      const Node& first = nodes[head];
      if (first.bad || (first.w1.state != NODE_RESTING && first.w1.state != NODE_FILLED) || first.w0.chain_prev != 0)
        continue;
      uint32_t session = first.w1.session;
      int lane = -1;
      uint32_t previous = 0;
      uint32_t length = 0;
      for (uint32_t n = head; n != 0; n = nodes[n].w0.chain_next) {
        if (!usable(n)) {
          add("chain", -1, 0, n, "chain from node " + std::to_string(head) + " links to an unusable node");
          break;
        }
        Node& node = nodes[n];
        if (node.on_chain) {
          add("chain", -1, 0, n, "node reached from two chains, or the chain from " + std::to_string(head) + " loops");
          break;
        }
        node.on_chain = true;
        length++;
        if (node.w0.chain_prev != previous)
          add("chain", -1, 0, n, "previous link " + std::to_string(node.w0.chain_prev) + ", expected " + std::to_string(previous));
        if (node.w1.state != NODE_RESTING && node.w1.state != NODE_FILLED)
          add("state", -1, 0, n, "state " + std::to_string(node.w1.state) + " on a session chain");
        if (node.w1.session != session)
          add("chain", -1, 0, n, "session " + std::to_string(node.w1.session) + " on the chain of session " + std::to_string(session));
        if (node.queue_lane >= 0) {
          if (lane < 0) lane = node.queue_lane;
          else if (lane != node.queue_lane)
            add("chain", node.queue_lane, node.queue_level, n, "chain spans lanes " + std::to_string(lane) + " and " + std::to_string(node.queue_lane));
        }
        previous = n;
      }
      chain_tails[head] = {previous, length};
      if (lane >= 0 && ++chains_per_session[{lane, session}] == 5)
        add("chain", lane, 0, head, "session " + std::to_string(session) + " has more than four chains in the lane");
    }
  }

  void check_chain_table() {
    if (!in.chains_given) return;
    std::map<uint32_t, bool> listed;
    for (const ChainEntry& chain : in.chains) {
      if (chain.head == 0) {
        if (chain.tail != 0 || chain.length != 0)
          add("chain", chain.lane, 0, 0, "empty chain " + std::to_string(chain.chain) + " of session " +
                                             std::to_string(chain.session) + " has a tail or length");
        continue;
      }
      listed[chain.head] = true;
      auto found = chain_tails.find(chain.head);
      if (found == chain_tails.end()) {
        add("chain", chain.lane, 0, chain.head, "chain table head is not the head of a chain in SRAM");
        continue;
      }
      if (found->second.first != chain.tail || found->second.second != chain.length)
        add("chain", chain.lane, 0, chain.head, "chain table tail " + std::to_string(chain.tail) + " length " +
                                                    std::to_string(chain.length) + ", SRAM tail " +
                                                    std::to_string(found->second.first) + " length " +
                                                    std::to_string(found->second.second));
      if (nodes[chain.head].w1.session != uint32_t(chain.session))
        add("chain", chain.lane, 0, chain.head, "chain table session " + std::to_string(chain.session) + ", node session " +
                                                    std::to_string(nodes[chain.head].w1.session));
    }
    for (const auto& entry : chain_tails)
      if (!listed.count(entry.first)) add("chain", -1, 0, entry.first, "chain head missing from the chain table");
  }

  void walk_journals() {
    for (uint32_t head = 1; head < in.node_limit; head++) {
      const Node& first = nodes[head];
      // a node traded since its kill keeps state 3 while it still rests, and can head its price queue
      if (first.bad || first.on_queue || first.w1.state != NODE_JOURNAL || first.w1.queue_prev != 0) continue;
      uint32_t previous = 0;
      for (uint32_t n = head; n != 0; n = nodes[n].w1.queue_next) {
        if (!usable(n)) {
          add("journal", -1, 0, n, "journal from node " + std::to_string(head) + " links to an unusable node");
          break;
        }
        Node& node = nodes[n];
        if (node.on_journal) {
          add("journal", -1, 0, n, "node reached from two journals, or the journal loops");
          break;
        }
        node.on_journal = true;
        if (node.w1.queue_prev != previous)
          add("journal", -1, 0, n, "previous link " + std::to_string(node.w1.queue_prev) + ", expected " + std::to_string(previous));
        if (node.w1.state != NODE_JOURNAL) add("state", -1, 0, n, "state " + std::to_string(node.w1.state) + " on a journal");
        if (node.w1.session != first.w1.session) add("journal", -1, 0, n, "session differs from the journal head's");
        previous = n;
      }
    }
  }

  void check_membership() {
    for (uint32_t n = 1; n < in.node_limit; n++) {
      const Node& node = nodes[n];
      if (node.bad) continue;
      switch (node.w1.state) {
      case NODE_RESTING:
        if (!node.on_queue) add("orphan", -1, 0, n, "resting node on no price queue");
        if (!node.on_chain) add("orphan", -1, 0, n, "resting node on no session chain");
        break;
      case NODE_FILLED:
        if (!node.on_chain) add("orphan", -1, 0, n, "filled node on no session chain");
        break;
      case NODE_JOURNAL:
        if (!node.on_journal) add("orphan", -1, 0, n, "journal node on no journal");
        break;
      default:
        break;
      }
    }
  }

  const IntegrityInput& in;
  Geometry geometry;
  std::map<uint32_t, std::pair<uint32_t, uint32_t>> chain_tails;   // head to tail and length
};

}

std::vector<Fault> integrity_walk(const IntegrityInput& input) {
  if (!input.read) return {{"input", -1, 0, 0, "no SRAM reader given"}};
  if (input.node_limit < 1 || input.node_limit > NODES) return {{"input", -1, 0, 0, "node limit out of range"}};
  Walk walk(input);
  walk.read_nodes();
  walk.walk_queues();
  walk.walk_chains();
  walk.check_chain_table();
  walk.walk_journals();
  walk.check_membership();
  return walk.faults;
}

std::vector<Fault> compare_book(const BookModel& model, const IntegrityInput& input) {
  if (!input.read) return {{"input", -1, 0, 0, "no SRAM reader given"}};
  Walk walk(input);
  walk.read_nodes();
  walk.walk_queues();
  std::vector<Fault> faults;
  const Geometry& geometry = model.geometry();

  for (int instrument = 0; instrument < geometry.instruments; instrument++) {
    int lane = geometry.lane_of(instrument);
    uint32_t floor = model.band_floor(instrument);
    for (int side = 0; side < 2; side++) {
      for (int k = 0; k < geometry.levels; k++) {
        uint32_t price = floor + uint32_t(k);
        if (price > 0xFFFF) break;
        uint32_t level = geometry.level_address(instrument, side, int(price % uint32_t(geometry.levels)));
        std::string where = "instrument " + std::to_string(instrument) + " side " + std::to_string(side) + " price " + std::to_string(price);
        uint64_t total = model.level_total(instrument, side, price);
        if (input.lanes[size_t(lane)].commit_total.size() == LEVEL_ENTRIES &&
            input.lanes[size_t(lane)].commit_total[level] != total)
          faults.push_back({"model", lane, level, 0, where + ": commit total " +
                                                         std::to_string(input.lanes[size_t(lane)].commit_total[level]) +
                                                         ", model total " + std::to_string(total)});

        std::vector<uint64_t> expected = model.level_queue(instrument, side, price);
        const std::vector<uint32_t>& actual = walk.queues[{lane, level}];
        size_t count = std::max(expected.size(), actual.size());
        for (size_t i = 0; i < count; i++) {
          if (i >= expected.size() || i >= actual.size()) {
            faults.push_back({"model", lane, level, i < actual.size() ? actual[i] : 0,
                              where + ": queue holds " + std::to_string(actual.size()) + " nodes, model " +
                                  std::to_string(expected.size()) + " orders"});
            break;
          }
          const Order* o = model.order(expected[i]);
          const Node& node = walk.nodes[actual[i]];
          uint32_t id = actual[i] << 12 | node.w0.tag;
          if (o == nullptr || !o->bound) {
            faults.push_back({"model", lane, level, actual[i], where + ": model order at position " + std::to_string(i) + " has no acknowledged ID"});
            continue;
          }
          if (o->design_id != id || o->remaining != node.w1.quantity || uint32_t(o->session) != node.w1.session)
            faults.push_back({"model", lane, level, actual[i],
                              where + ": position " + std::to_string(i) + " holds " + hex(id, 8) + " quantity " +
                                  std::to_string(node.w1.quantity) + " session " + std::to_string(node.w1.session) +
                                  ", model " + hex(o->design_id, 8) + " quantity " + std::to_string(o->remaining) +
                                  " session " + std::to_string(o->session)});
        }
      }
    }
  }
  return faults;
}

}
