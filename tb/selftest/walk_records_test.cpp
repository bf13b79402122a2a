#include "test_util.h"
#include "walk_records.h"

using namespace mce;
using test::id;

namespace {

const int seller = 1;

// journal reads at login have their own tests in the reference model, so the
// completion record here follows the replay at once
Options without_journal_reads() {
  Options options;
  options.journal_read_via_port_queue = false;
  return options;
}

struct Walk {
  test::Bench b{'A', without_journal_reads()};
  std::map<uint32_t, uint32_t> open{{id(1, 0), 5}, {id(2, 0), 7}, {id(3, 0), 9}};
  bench::WalkRecords records{[this](uint32_t order, uint32_t& quantity) {
    auto it = open.find(order);
    if (it == open.end()) return false;
    quantity = it->second;
    return true;
  }};
  uint32_t next = 1;   // the design's next outbound number

  // a record of the design, numbered as the design numbers it
  bool design(uint8_t type, uint8_t reason, uint32_t word8, uint32_t word12, bool consume = true) {
    Record r;
    r.type = type;
    r.session = uint8_t(seller);
    r.reason = reason;
    r.sequence = next;
    r.word8 = word8;
    r.word12 = word12;
    if (consume) next++;
    return through(r);
  }

  bool through(const Record& r) {
    uint8_t bytes[32];
    r.encode(bytes);
    for (auto& one : records.translate(bytes))
      if (!b.checker.record(0, one.data())) return false;
    return true;
  }

  // two or three orders of the seller, its kill and the walker cancels of all
  void walked(uint32_t orders = 2) {
    CHECK(b.login(seller));
    for (uint32_t n = 1; n <= orders; n++) b.order(seller, 4 * int(n), 1, 10, 2 * n + 3, 100 + n);
    b.admit(0, 0);
    for (uint32_t n = 1; n <= orders; n++) CHECK(design(REC_ACK, 0, id(n, 0), 100 + n));
    b.model.kill(seller, CX_KILL);
    b.admit_all();
    for (uint32_t n = 1; n <= orders; n++) b.model.walker_admitted(0, id(n, 0));
  }

  // a walk cancel block of the three orders, numbered as the design numbers it
  Record block(uint32_t sequence) const {
    Record r;
    r.type = REC_WALK_BLOCK;
    r.session = uint8_t(seller);
    r.reason = CX_KILL;
    r.sequence = sequence;
    r.word8 = id(1, 0);
    r.word12 = id(2, 0);
    r.more[0] = id(3, 0);
    return r;
  }
};

void pair_then_login() {
  Walk w;
  w.walked();
  CHECK(w.design(0x8A, CX_KILL, id(1, 0), id(2, 0)));
  w.b.model.walk_done(seller, 2, 0);
  CHECK(w.design(REC_LOGOUT, CX_KILL, 0, 0));
  CHECK(w.b.model.faults().empty());

  // login asking for the records from 3 on: the pair and the logout again,
  // then the completion record
  Message login = msg::login(seller, w.b.in[seller]++, 0, 3);
  w.records.translate_message(seller, login.data());
  w.b.model.message(0, login);
  CHECK(w.design(REC_LOGIN_ACK, 0, w.b.in[seller], w.next, false));
  Record pair;
  pair.type = 0x8A;
  pair.session = uint8_t(seller);
  pair.reason = CX_KILL;
  pair.sequence = 3;
  pair.word8 = id(1, 0);
  pair.word12 = id(2, 0);
  CHECK(w.through(pair));
  Record logout;
  logout.type = REC_LOGOUT;
  logout.session = uint8_t(seller);
  logout.reason = CX_KILL;
  logout.sequence = 4;
  CHECK(w.through(logout));
  CHECK(w.design(REC_COMPLETION, CX_KILL, 2, 0));
  CHECK(w.b.level(4, 1, 10, 5));
  CHECK(w.b.level(8, 1, 10, 7));
  CHECK(w.b.level(4, 1, 10, 0));
  CHECK(w.b.level(8, 1, 10, 0));
  CHECK_TEXT(w.b.checker.finish(), w.b.checker.first_error());
}

// a walk cancel record that reaches the checker whole
void pair_taken_whole() {
  Walk w;
  w.walked();
  Record r;
  r.type = 0x8A;
  r.session = uint8_t(seller);
  r.reason = CX_KILL;
  r.sequence = w.next;
  r.word8 = id(1, 0);
  r.word12 = id(2, 0);
  // the checker takes a walk cancel record itself, as two walker cancels
  CHECK(w.b.checker.record(0, r));
}

void block_then_login() {
  Walk w;
  w.walked(3);
  CHECK(w.through(w.block(w.next++)));
  w.b.model.walk_done(seller, 3, 0);
  CHECK(w.design(REC_LOGOUT, CX_KILL, 0, 0));
  CHECK(w.b.model.faults().empty());

  // login asking for the records from 4 on: the block and the logout again, then
  // the completion record
  Message login = msg::login(seller, w.b.in[seller]++, 0, 4);
  w.records.translate_message(seller, login.data());
  w.b.model.message(0, login);
  CHECK(w.design(REC_LOGIN_ACK, 0, w.b.in[seller], w.next, false));
  CHECK(w.through(w.block(4)));
  Record logout;
  logout.type = REC_LOGOUT;
  logout.session = uint8_t(seller);
  logout.reason = CX_KILL;
  logout.sequence = 5;
  CHECK(w.through(logout));
  CHECK(w.design(REC_COMPLETION, CX_KILL, 3, 0));
  for (int instrument : {4, 8, 12}) CHECK(w.b.level(instrument, 1, 10, uint32_t(instrument / 2 + 3)));
  for (int instrument : {4, 8, 12}) CHECK(w.b.level(instrument, 1, 10, 0));
  CHECK_TEXT(w.b.checker.finish(), w.b.checker.first_error());
}

// a block that reaches the checker whole
void block_taken_whole() {
  Walk w;
  w.walked(3);
  CHECK(w.b.checker.record(0, w.block(w.next)));
}

// bad inputs the checker must refuse
void pair_wrong_quantity() {
  Walk w;
  w.walked();
  w.open[id(2, 0)] = 6;
  CHECK(!w.design(0x8A, CX_KILL, id(1, 0), id(2, 0)));
}

void block_wrong_quantity() {
  Walk w;
  w.walked(3);
  w.open[id(3, 0)] = 8;
  CHECK(!w.through(w.block(w.next++)));
}

void later_number_not_moved() {
  Walk w;
  w.walked();
  CHECK(w.design(0x8A, CX_KILL, id(1, 0), id(2, 0)));
  w.b.model.walk_done(seller, 2, 0);
  uint8_t bytes[16];
  Record r;
  r.type = REC_LOGOUT;
  r.session = uint8_t(seller);
  r.reason = CX_KILL;
  r.sequence = w.next;
  r.encode(bytes);
  CHECK(!w.b.checker.record(0, bytes));
}

}

int main() {
  test::run("walk cancel record, then login with a replay of it", pair_then_login);
  test::run("unsplit walk cancel record taken as two walker cancels", pair_taken_whole);
  test::run("walk cancel record with a wrong open quantity refused", pair_wrong_quantity);
  test::run("number after a walk cancel record not moved, refused", later_number_not_moved);
  test::run("walk cancel block, then login with a replay of it", block_then_login);
  test::run("unsplit walk cancel block taken as three walker cancels", block_taken_whole);
  test::run("walk cancel block with a wrong open quantity refused", block_wrong_quantity);
  return test::summary();
}
