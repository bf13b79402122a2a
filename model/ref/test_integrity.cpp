#include "test_util.h"

#include <map>

using namespace mce;
using test::Bench;
using test::id;

namespace {

// a small book: lane 1, instrument 1 ask at 100 (index 4) holds nodes 1, 2, 3 of session 16
struct Image {
  std::map<uint32_t, SramWord> words;
  IntegrityInput input;
  Geometry geometry{'A'};
  uint32_t level = 0;

  Image() {
    input.variant = 'A';
    input.node_limit = 16;
    for (LaneTables& lane : input.lanes) {
      lane.commit_total.assign(LEVEL_ENTRIES, 0);
      lane.queue_entry.assign(LEVEL_ENTRIES, 0);
    }
    input.read = [this](uint32_t address) {
      auto found = words.find(address);
      return found == words.end() ? SramWord() : found->second;
    };
    level = geometry.level_address(1, 1, 100 % 32);

    uint32_t quantity[] = {10, 20, 30};
    for (uint32_t n = 1; n <= 3; n++) {
      put0(n, {n == 1 ? 0 : n - 1, n == 3 ? 0 : n + 1, level, 1});
      put1(n, {n == 1 ? 0 : n - 1, n == 3 ? 0 : n + 1, quantity[n - 1], 16, NODE_RESTING});
    }
    input.lanes[1].commit_total[level] = 60;
    input.lanes[1].queue_entry[level] = uint64_t(1) << 20 | 3;
  }

  void put(uint32_t address, uint64_t data) { words[address] = {data, ecc_check(data)}; }
  void put0(uint32_t node, NodeWord0 w) { put(2 * node, encode_word0(w)); }
  void put1(uint32_t node, NodeWord1 w) { put(2 * node + 1, encode_word1(w)); }
  NodeWord0 get0(uint32_t node) { return decode_word0(words[2 * node].data); }
  NodeWord1 get1(uint32_t node) { return decode_word1(words[2 * node + 1].data); }

  std::vector<Fault> walk() { return integrity_walk(input); }
};

bool has(const std::vector<Fault>& faults, const std::string& kind) {
  for (const Fault& f : faults)
    if (f.kind == kind) return true;
  return false;
}

std::string all(const std::vector<Fault>& faults) {
  std::string text;
  for (const Fault& f : faults) text += "\n    " + fault_text(f);
  return text;
}

void clean_book() {
  Image image;
  auto faults = image.walk();
  CHECK_TEXT(faults.empty(), all(faults));
}

void broken_queue_link() {
  Image image;
  NodeWord1 w = image.get1(2);
  w.queue_prev = 3;
  image.put1(2, w);
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue"), all(faults));
}

void broken_forward_link() {
  Image image;
  NodeWord1 w = image.get1(1);
  w.queue_next = 3;
  image.put1(1, w);
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue") && has(faults, "orphan") && has(faults, "total"), all(faults));
}

void wrong_total() {
  Image image;
  image.input.lanes[1].commit_total[image.level] = 61;
  auto faults = image.walk();
  CHECK_TEXT(faults.size() == 1 && faults[0].kind == "total", all(faults));
}

void wrong_tail() {
  Image image;
  image.input.lanes[1].queue_entry[image.level] = uint64_t(1) << 20 | 2;
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue"), all(faults));
}

void broken_chain_link() {
  Image image;
  NodeWord0 w = image.get0(3);
  w.chain_prev = 1;
  image.put0(3, w);
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "chain"), all(faults));
}

void wrong_level_address() {
  Image image;
  NodeWord0 w = image.get0(2);
  w.level ^= 1;
  image.put0(2, w);
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue"), all(faults));
}

void tag_of_another_lane() {
  Image image;
  NodeWord0 w = image.get0(3);
  w.tag = 6;
  image.put0(3, w);
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue"), all(faults));
}

void orphan_and_state() {
  Image image;
  image.put0(5, {0, 0, image.level, 7});
  image.put1(5, {0, 0, 4, 16, NODE_RESTING});
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "orphan"), all(faults));

  Image filled;
  NodeWord1 w = filled.get1(2);
  w.state = NODE_FILLED;
  filled.put1(2, w);
  faults = filled.walk();
  CHECK_TEXT(has(faults, "state"), all(faults));
}

void filled_and_journal_nodes() {
  Image image;
  // node 4 filled, on the chain after node 3 and on no queue
  NodeWord0 w = image.get0(3);
  w.chain_next = 4;
  image.put0(3, w);
  image.put0(4, {3, 0, image.level, 1});
  image.put1(4, {0, 0, 0, 16, NODE_FILLED});
  // nodes 6 and 7 on a journal
  image.put0(6, {0, 0, image.level, 2});
  image.put1(6, {0, 7, 5, 16, NODE_JOURNAL});
  image.put0(7, {0, 0, image.level, 2});
  image.put1(7, {6, 0, 0, 16, NODE_JOURNAL});
  auto faults = image.walk();
  CHECK_TEXT(faults.empty(), all(faults));

  image.put1(7, {5, 0, 0, 16, NODE_JOURNAL});
  faults = image.walk();
  CHECK_TEXT(has(faults, "journal"), all(faults));
}

void traded_node_heads_its_queue() {
  Image image;
  // node 1 traded since its kill and still rests at the head of its queue with state 3
  image.put1(1, {0, 2, 10, 16, NODE_JOURNAL});
  auto faults = image.walk();
  CHECK_TEXT(!has(faults, "journal") && !has(faults, "state"), all(faults));
}

void ecc_errors() {
  Image image;
  image.words[2 * 2 + 1].data ^= 1ull << 30;
  auto faults = image.walk();
  CHECK_TEXT(faults.size() == 1 && faults[0].kind == "ecc-corrected", all(faults));

  image.words[2 * 2 + 1].data ^= 1ull << 31;
  faults = image.walk();
  CHECK_TEXT(has(faults, "ecc"), all(faults));

  image.input.quarantined.insert(2);
  faults = image.walk();
  CHECK(!has(faults, "ecc"));
}

void chain_table() {
  Image image;
  image.input.chains_given = true;
  image.input.chains.push_back({1, 16, 0, 1, 3, 3});
  auto faults = image.walk();
  CHECK_TEXT(faults.empty(), all(faults));
  image.input.chains[0].length = 2;
  faults = image.walk();
  CHECK_TEXT(has(faults, "chain"), all(faults));
}

void node_on_two_queues() {
  Image image;
  image.input.lanes[1].queue_entry[image.level + 1] = uint64_t(3) << 20 | 3;
  image.input.lanes[1].commit_total[image.level + 1] = 30;
  auto faults = image.walk();
  CHECK_TEXT(has(faults, "queue"), all(faults));
}

void full_scan() {
  Image image;
  image.input.node_limit = NODES;
  auto faults = image.walk();
  CHECK_TEXT(faults.empty(), all(faults));
}

// the same book made by the model, then compared
void book_against_model() {
  Bench b('A');
  b.model.reg_write(0x1004, 90);
  CHECK(b.login(16));
  b.order(16, 1, 1, 100, 10, 1);
  b.order(16, 1, 1, 100, 20, 2);
  b.order(16, 1, 1, 100, 30, 3);
  b.admit(1, 1);
  for (uint32_t n = 1; n <= 3; n++) CHECK(b.ack(16, id(n, 1), n));

  Image image;
  auto faults = compare_book(b.model, image.input);
  CHECK_TEXT(faults.empty(), all(faults));

  NodeWord1 w = image.get1(2);
  w.quantity = 19;
  image.put1(2, w);
  image.input.lanes[1].commit_total[image.level] = 59;
  CHECK(image.walk().empty());
  faults = compare_book(b.model, image.input);
  CHECK_TEXT(has(faults, "model"), all(faults));

  Image swapped;
  NodeWord0 w0 = swapped.get0(1);
  w0.tag = 5;
  swapped.put0(1, w0);
  faults = compare_book(b.model, swapped.input);
  CHECK_TEXT(has(faults, "model"), all(faults));
}

}

int main() {
  test::run("clean book", clean_book);
  test::run("broken previous link on a queue", broken_queue_link);
  test::run("broken next link on a queue", broken_forward_link);
  test::run("wrong level total", wrong_total);
  test::run("wrong queue tail", wrong_tail);
  test::run("broken chain link", broken_chain_link);
  test::run("wrong level address", wrong_level_address);
  test::run("tag of another lane", tag_of_another_lane);
  test::run("orphan node and wrong state", orphan_and_state);
  test::run("filled and journal nodes", filled_and_journal_nodes);
  test::run("traded node at the head of its queue", traded_node_heads_its_queue);
  test::run("ecc errors", ecc_errors);
  test::run("chain table", chain_table);
  test::run("node on two queues", node_on_two_queues);
  test::run("full scan of 1M nodes", full_scan);
  test::run("book against the model", book_against_model);
  return test::summary();
}
