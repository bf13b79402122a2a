#include "test_util.h"

#include <algorithm>
#include <random>

using namespace mce;
using test::Bench;
using test::id;

namespace {

const int buyer = 0;     // port 0, session 0
const int seller = 16;   // port 1, session 0

void band(Bench& b, int instrument, uint32_t floor) { b.model.reg_write(0x1000 + 4 * uint32_t(instrument), floor); }

// every reject the model expects, as (reason, client reference, detail)
std::vector<std::array<uint32_t, 3>> rejects_of(const std::vector<Expected>& expected) {
  std::vector<std::array<uint32_t, 3>> out;
  for (const Expected& e : expected)
    if (e.record.type == REC_REJECT) out.push_back({e.record.reason, e.record.word8, e.record.word12});
  return out;
}

void must_pass(Bench& b) { CHECK_TEXT(b.checker.finish(), b.checker.first_error()); }

void price_time_sweep() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));

  b.order(seller, 1, 1, 100, 10, 1);
  b.order(seller, 1, 1, 100, 20, 2);
  b.order(seller, 1, 1, 101, 30, 3);
  b.order(seller, 1, 1, 103, 5, 4);
  b.admit(1, 1);
  for (uint32_t n = 1; n <= 4; n++) CHECK_TEXT(b.ack(seller, id(n, 1), n), b.checker.first_error());

  // buy 50 at 102 takes 10 and 20 at 100, then 20 of 30 at 101
  b.order(buyer, 1, 0, 102, 50, 10);
  b.admit(1, 0);
  CHECK(b.model.level_total(1, 1, 100) == 0);
  CHECK(b.model.level_total(1, 1, 101) == 10);
  CHECK(b.ack(buyer, id(5, 1), 10));
  CHECK(b.fill(seller, id(1, 1), 10, 100, false));
  CHECK(b.fill(buyer, id(5, 1), 10, 100, true));
  CHECK(b.fill(buyer, id(5, 1), 20, 100, true));
  CHECK(b.fill(seller, id(2, 1), 20, 100, false));
  CHECK(b.fill(buyer, id(5, 1), 20, 101, true));
  CHECK(b.fill(seller, id(3, 1), 20, 101, false));

  // IOC buy 20 at 103 takes 10 at 101 and 5 at 103, the rest is cancelled
  b.order(buyer, 1, 0, 103, 20, 11, true);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(6, 1), 11));
  CHECK(b.fill(buyer, id(6, 1), 10, 101, true));
  CHECK(b.fill(buyer, id(6, 1), 5, 103, true));
  CHECK(b.cancelled(buyer, id(6, 1), 5, CX_IOC));
  CHECK(b.fill(seller, id(4, 1), 5, 103, false));
  CHECK(b.fill(seller, id(3, 1), 10, 101, false));

  CHECK(b.level(1, 1, 100, 0));
  CHECK(b.level(1, 1, 103, 0));
  CHECK(b.level(1, 1, 101, 10));
  CHECK(b.level(1, 1, 101, 0));
  CHECK(b.model.live_orders() == 0);
  must_pass(b);
}

void limit_stops_sweep() {
  Bench b('A');
  band(b, 4, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  b.order(seller, 4, 1, 100, 10, 1);
  b.order(seller, 4, 1, 102, 10, 2);
  b.admit(0, 1);
  CHECK(b.ack(seller, id(1, 0), 1));
  CHECK(b.ack(seller, id(2, 0), 2));

  // buy 15 at 101 takes 10 at 100 and rests 5 at 101
  b.order(buyer, 4, 0, 101, 15, 3);
  b.admit(0, 0);
  CHECK(b.model.level_total(4, 0, 101) == 5);
  CHECK(b.model.level_total(4, 1, 102) == 10);
  CHECK(b.ack(buyer, id(3, 0), 3));
  CHECK(b.fill(buyer, id(3, 0), 10, 100, true));
  CHECK(b.fill(seller, id(1, 0), 10, 100, false));

  // sell 8 at 90 takes the 5 at 101 and rests 3 at 90
  b.order(seller, 4, 1, 90, 8, 4);
  b.admit(0, 1);
  CHECK(b.ack(seller, id(4, 0), 4));
  CHECK(b.fill(seller, id(4, 0), 5, 101, true));
  CHECK(b.fill(buyer, id(3, 0), 5, 101, false));
  CHECK(b.model.level_total(4, 1, 90) == 3);

  CHECK(b.level(4, 1, 100, 0));
  CHECK(b.level(4, 1, 102, 10));
  CHECK(b.level(4, 0, 101, 0));
  CHECK(b.level(4, 1, 90, 3));
  must_pass(b);
}

void cancel_after_partial_fill() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 100, 1);
  b.order(seller, 1, 1, 100, 100, 2);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(7, 5), 1));
  CHECK(b.ack(seller, id(8, 5), 2));

  b.order(buyer, 1, 0, 100, 60, 3);
  b.admit(1, 0);
  b.cancel(seller, 1, id(7, 5), 4);
  b.admit(1, 1);
  b.order(buyer, 1, 0, 100, 140, 5);
  b.admit(1, 0);

  CHECK(b.ack(buyer, id(9, 1), 3));
  CHECK(b.fill(buyer, id(9, 1), 60, 100, true));
  CHECK(b.ack(buyer, id(10, 1), 5));
  CHECK(b.fill(buyer, id(10, 1), 100, 100, true));
  CHECK(b.fill(seller, id(7, 5), 60, 100, false));
  CHECK(b.cancelled(seller, id(7, 5), 40, CX_CLIENT));
  CHECK(b.fill(seller, id(8, 5), 100, 100, false));
  CHECK(b.model.level_total(1, 0, 100) == 40);
  CHECK(b.model.level_total(1, 1, 100) == 0);
  CHECK(b.level(1, 1, 100, 0));
  CHECK(b.level(1, 0, 100, 40));
  must_pass(b);
}

void pro_rata() {
  Bench b('B');
  CHECK(b.login(buyer));
  CHECK(b.login(seller));

  // Q = T = 10 against 3, 3, 4 fills every order
  b.order(seller, 2, 1, 50, 3, 1);
  b.order(seller, 2, 1, 50, 3, 2);
  b.order(seller, 2, 1, 50, 4, 3);
  b.admit(2, 1);
  for (uint32_t n = 1; n <= 3; n++) CHECK(b.ack(seller, id(n, 2), n));
  b.order(buyer, 2, 0, 50, 10, 4);
  b.admit(2, 0);
  CHECK(b.ack(buyer, id(4, 2), 4));
  CHECK(b.fill(seller, id(1, 2), 3, 50, false));
  CHECK(b.fill(seller, id(2, 2), 3, 50, false));
  CHECK(b.fill(seller, id(3, 2), 4, 50, false));
  CHECK(b.fill(buyer, id(4, 2), 3, 50, true));
  CHECK(b.fill(buyer, id(4, 2), 3, 50, true));
  CHECK(b.fill(buyer, id(4, 2), 4, 50, true));

  // Q = 5 against 3, 3, 4: floor shares 1, 1, 2, then one lot to the first
  b.order(seller, 2, 1, 50, 3, 5);
  b.order(seller, 2, 1, 50, 3, 6);
  b.order(seller, 2, 1, 50, 4, 7);
  b.admit(2, 1);
  for (uint32_t n = 5; n <= 7; n++) CHECK(b.ack(seller, id(n, 2), n));
  b.order(buyer, 2, 0, 50, 5, 8);
  b.admit(2, 0);
  CHECK(b.ack(buyer, id(8, 2), 8));
  CHECK(b.fill(seller, id(5, 2), 1, 50, false));
  CHECK(b.fill(seller, id(6, 2), 1, 50, false));
  CHECK(b.fill(seller, id(7, 2), 2, 50, false));
  CHECK(b.fill(seller, id(5, 2), 1, 50, false));
  CHECK(b.fill(buyer, id(8, 2), 1, 50, true));
  CHECK(b.fill(buyer, id(8, 2), 1, 50, true));
  CHECK(b.fill(buyer, id(8, 2), 2, 50, true));
  CHECK(b.fill(buyer, id(8, 2), 1, 50, true));
  CHECK(b.model.level_total(2, 1, 50) == 5);

  // Q = 3 against 1, 1, 1, 7 on another instrument: floor shares 0, 0, 0, 2, the last lot to the first order
  for (uint32_t q : {1u, 1u, 1u, 7u}) b.order(seller, 6, 1, 60, q, 20 + q);
  b.admit(2, 1);
  CHECK(b.ack(seller, id(9, 2), 21));
  CHECK(b.ack(seller, id(10, 2), 21));
  CHECK(b.ack(seller, id(11, 2), 21));
  CHECK(b.ack(seller, id(12, 2), 27));
  b.order(buyer, 6, 0, 60, 3, 30);
  b.admit(2, 0);
  CHECK(b.ack(buyer, id(13, 2), 30));
  CHECK_TEXT(b.fill(seller, id(12, 2), 2, 60, false), b.checker.first_error());
  CHECK(b.fill(seller, id(9, 2), 1, 60, false));
  CHECK(b.fill(buyer, id(13, 2), 2, 60, true));
  CHECK(b.fill(buyer, id(13, 2), 1, 60, true));
  std::vector<uint64_t> queue = b.model.level_queue(6, 1, 60);
  CHECK(queue.size() == 3);
  CHECK(b.model.order(queue[0])->remaining == 1 && b.model.order(queue[0])->client_ref == 21);
  CHECK(b.model.order(queue[2])->remaining == 5);
  CHECK(b.model.level_total(6, 1, 60) == 7);

  CHECK(b.level(2, 1, 50, 5));
  CHECK(b.level(6, 1, 60, 7));
  must_pass(b);
}

void pro_rata_joined_passes() {
  Options options;
  options.prorata_split_passes = false;
  BookModel model('B', options);
  model.message(1, msg::login(0, 1, 0, 1));
  model.message(0, msg::login(0, 1, 0, 1));
  model.message(1, msg::new_order(0, 2, 2, 1, false, 50, 3, 1));
  model.message(1, msg::new_order(0, 3, 2, 1, false, 50, 3, 2));
  model.message(1, msg::new_order(0, 4, 2, 1, false, 50, 4, 3));
  model.message(0, msg::new_order(0, 2, 2, 0, false, 50, 5, 4));
  for (int i = 0; i < 3; i++) model.lane_admitted(2, 1);
  model.lane_admitted(2, 0);
  std::vector<uint32_t> passive;
  for (const Expected& e : model.take_expected())
    if (e.record.type == REC_FILL && e.record.session == 16) passive.push_back(e.record.word12 >> 16);
  CHECK((passive == std::vector<uint32_t>{2, 1, 2}));
}

void aggressor_fill_per_level() {
  Options options;
  options.aggressor_fill_per_level = true;
  Bench b('A', options);
  band(b, 1, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 10, 1);
  b.order(seller, 1, 1, 100, 20, 2);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(1, 1), 1));
  CHECK(b.ack(seller, id(2, 1), 2));
  b.order(buyer, 1, 0, 100, 25, 3);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(3, 1), 3));
  CHECK(b.fill(buyer, id(3, 1), 25, 100, true));
  CHECK(b.fill(seller, id(1, 1), 10, 100, false));
  CHECK(b.fill(seller, id(2, 1), 15, 100, false));
  CHECK(b.level(1, 1, 100, 5));
  must_pass(b);
}

void decoder_and_lane_rejects() {
  Bench b('A');
  band(b, 1, 90);
  b.model.reg_write(0x0100 + 4 * buyer + 1, 1000);
  b.model.reg_write(0x0100 + 4 * buyer + 2, 0);
  b.model.reg_write(0x1000 + 4 * 1 + 1, 3);
  b.model.reg_write(0x1000 + 4 * 5 + 2, 0);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));

  b.model.message(0, msg::new_order(1, 1, 1, 0, false, 100, 1, 50));
  CHECK(b.rejected(1, RJ_NOT_LOGGED, 50, 0));

  Message unknown = msg::heartbeat(0, b.seq(buyer));
  unknown[0] = 0x07;
  b.model.message(0, unknown);
  CHECK(b.rejected(buyer, RJ_BAD_TYPE, 0, 0));

  b.order(buyer, 256, 2, 100, 1, 51);
  CHECK(b.rejected(buyer, RJ_INSTRUMENT, 51, 0));
  b.order(buyer, 1, 2, 100, 1, 52);
  CHECK(b.rejected(buyer, RJ_SIDE, 52, 0));
  b.order(buyer, 1, 0, 100, 0, 53);
  CHECK(b.rejected(buyer, RJ_QUANTITY, 53, 0));
  b.order(buyer, 1, 0, 100, 4, 54);   // 100 x 4 x 3 = 1200
  CHECK(b.rejected(buyer, RJ_NOTIONAL, 54, 0));
  b.order(buyer, 1, 0, 120, 2, 55);   // 720 passes, and 120 is inside the band
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(1, 1), 55));
  CHECK(b.level(1, 0, 120, 2));
  must_pass(b);
}

void lane_rejects() {
  Bench b('A');
  band(b, 1, 90);
  b.model.reg_write(0x1000 + 4 * 5 + 2, 0);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));

  b.order(buyer, 1, 0, 130, 1, 60);
  b.order(buyer, 1, 0, 89, 1, 61);
  b.order(buyer, 5, 0, 100, 1, 62);
  b.admit(1, 0);
  CHECK(b.rejected(buyer, RJ_BAND, 60, 0));
  CHECK(b.rejected(buyer, RJ_BAND, 61, 0));
  CHECK(b.rejected(buyer, RJ_INSTRUMENT, 62, 0));

  b.order(seller, 1, 1, 110, 7, 63);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(40, 1), 63));
  b.cancel(buyer, 1, id(40, 1), 64);     // another session's order
  b.cancel(seller, 5, id(40, 1), 65);    // wrong instrument
  b.cancel(seller, 1, id(40, 5), 66);    // wrong tag
  b.cancel(seller, 1, id(0, 1), 67);     // null node
  b.cancel(seller, 1, id(41, 1), 68);    // never allocated
  b.cancel(seller, 1, id(40, 2), 69);    // tag of another lane
  b.admit(1, 0);
  b.admit(1, 1);
  CHECK(b.rejected(buyer, RJ_NOT_OWNER, 64, id(40, 1)));
  CHECK(b.rejected(seller, RJ_NOT_OWNER, 65, id(40, 1)));
  CHECK(b.rejected(seller, RJ_UNKNOWN, 66, id(40, 5)));
  CHECK(b.rejected(seller, RJ_UNKNOWN, 67, id(0, 1)));
  CHECK(b.rejected(seller, RJ_UNKNOWN, 68, id(41, 1)));
  CHECK(b.rejected(seller, RJ_NOT_OWNER, 69, id(40, 2)));

  b.model.message(0, msg::login(0, b.seq(buyer), 0, 1));
  CHECK(b.rejected(buyer, RJ_LOGGED_IN, 0, 0));
  b.model.message(0, msg::login(2, 1, 5, 1));
  CHECK(b.rejected(2, RJ_LOGIN_TOKEN, 0, 0));
  CHECK(b.level(1, 1, 110, 7));
  must_pass(b);

  // an admission with nothing queued is a fault
  b.model.lane_admitted(1, 1);
  CHECK(b.checker.finish() == false);
}

void book_and_level_full() {
  Options options;
  options.node_capacity = 1;
  BookModel small('A', options);
  small.reg_write(0x1004, 90);
  small.message(0, msg::login(0, 1, 0, 1));
  small.message(0, msg::new_order(0, 2, 1, 0, false, 100, 1, 1));
  small.message(0, msg::new_order(0, 3, 1, 0, false, 100, 1, 2));
  small.message(0, msg::new_order(0, 4, 1, 1, true, 100, 1, 3));
  small.lane_admitted(1, 0);
  small.lane_admitted(1, 0);
  small.lane_admitted(1, 0);
  auto rejects = rejects_of(small.take_expected());
  CHECK(rejects.size() == 2);
  CHECK((rejects[0] == std::array<uint32_t, 3>{RJ_BOOK_FULL, 2, 0}));
  CHECK((rejects[1] == std::array<uint32_t, 3>{RJ_BOOK_FULL, 3, 0}));

  // 65,537 orders of 65,535 lots make exactly 2^32 - 1
  BookModel model('A');
  model.reg_write(0x1004, 90);
  model.message(0, msg::login(0, 1, 0, 1));
  for (uint32_t n = 0; n < 65538; n++) {
    model.message(0, msg::new_order(0, n + 2, 1, 0, false, 100, 65535, n));
    model.lane_admitted(1, 0);
  }
  rejects = rejects_of(model.take_expected());
  CHECK(rejects.size() == 1);
  CHECK((rejects[0] == std::array<uint32_t, 3>{RJ_LEVEL_FULL, 65537, 0}));
  CHECK(model.level_total(1, 0, 100) == 0xFFFFFFFFull);
}

void sequence_gap_and_duplicate() {
  Bench b('A');
  CHECK(b.login(buyer));   // login sequence 1, next expected 2
  b.model.message(0, msg::heartbeat(0, 2));
  b.model.message(0, msg::heartbeat(0, 4));
  CHECK(b.rejected(buyer, RJ_SEQ_GAP, 0, 3));
  CHECK(b.model.next_inbound(buyer) == 3);
  b.model.message(0, msg::new_order(0, 5, 1, 0, false, 10, 1, 77));
  CHECK(b.rejected(buyer, RJ_SEQ_GAP, 77, 3));
  b.model.message(0, msg::heartbeat(0, 3));
  b.model.message(0, msg::heartbeat(0, 3));
  b.model.message(0, msg::heartbeat(0, 2));
  CHECK(b.model.dropped_duplicates(buyer) == 2);
  CHECK(b.model.next_inbound(buyer) == 4);
  b.model.message(0, msg::logout(0, 4));
  b.model.message(0, msg::heartbeat(0, 5));
  CHECK(b.rejected(buyer, RJ_KILLING, 0, 0));
  b.admit_all();
  b.model.walk_done(buyer, 0, 0);
  CHECK(b.simple(buyer, REC_LOGOUT, CX_CLIENT_LOGOUT));
  b.model.message(0, msg::heartbeat(0, 6));
  CHECK(b.rejected(buyer, RJ_NOT_LOGGED, 0, 0));
  must_pass(b);
}

void band_moves() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  b.order(buyer, 1, 0, 95, 5, 1);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(1, 1), 1));

  band(b, 1, 100);
  CHECK(b.model.band_status(1) == 1);
  CHECK(b.model.band_floor(1) == 90);
  band(b, 1, 94);
  CHECK(b.model.band_status(1) == 0);
  CHECK(b.model.band_floor(1) == 94);

  b.order(buyer, 1, 0, 93, 1, 2);
  b.order(buyer, 1, 0, 125, 1, 3);
  b.admit(1, 0);
  CHECK(b.rejected(buyer, RJ_BAND, 2, 0));
  CHECK(b.ack(buyer, id(2, 1), 3));

  // index 95 mod 32 still prices at 95 after the move
  CHECK(b.model.level_total(1, 0, 95) == 5);
  CHECK(b.model.level_total(1, 0, 125) == 1);
  band(b, 1, 64);
  CHECK(b.model.band_status(1) == 1);
  CHECK(b.level(1, 0, 95, 5));
  CHECK(b.level(1, 0, 125, 1));
  must_pass(b);
}

void kill_walk_and_login(bool journal_via_queue) {
  Options options;
  options.journal_read_via_port_queue = journal_via_queue;
  Bench b('A', options);
  band(b, 1, 90);
  band(b, 2, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 10, 1);
  b.order(seller, 2, 1, 100, 10, 2);
  b.order(seller, 1, 1, 101, 10, 3);
  b.admit(1, 1);
  b.admit(2, 1);
  CHECK(b.ack(seller, id(1, 1), 1));
  CHECK(b.ack(seller, id(2, 2), 2));
  CHECK(b.ack(seller, id(3, 1), 3));

  // a fill before lane 2 takes the barrier is not traded after the barrier
  b.model.reg_write(0x0004, seller);
  b.order(buyer, 2, 0, 100, 4, 4);
  b.admit(2, 0);
  b.admit(2, 1);
  b.admit(1, 1);
  b.order(buyer, 1, 0, 101, 12, 5);
  b.admit(1, 0);
  b.model.message(1, msg::new_order(0, b.seq(seller), 1, 1, false, 100, 1, 9));
  CHECK(b.rejected(seller, RJ_KILLING, 9, 0));
  b.model.message(1, msg::login(0, 1, 0, 1));
  CHECK(b.rejected(seller, RJ_LOGIN_WALK, 0, 0));
  CHECK(b.model.walk_running(seller));
  b.admit(0, 1);
  b.admit(3, 1);

  CHECK(b.ack(buyer, id(4, 2), 4));
  CHECK(b.fill(buyer, id(4, 2), 4, 100, true));
  CHECK(b.fill(seller, id(2, 2), 4, 100, false));
  CHECK(b.ack(buyer, id(5, 1), 5));
  CHECK(b.fill(buyer, id(5, 1), 10, 100, true));
  CHECK(b.fill(buyer, id(5, 1), 2, 101, true));
  CHECK(b.fill(seller, id(1, 1), 10, 100, false));
  CHECK(b.fill(seller, id(3, 1), 2, 101, false));

  b.model.walker_admitted(1, id(3, 1));
  b.model.walker_admitted(2, id(2, 2));
  b.model.walker_admitted(1, id(1, 1));
  CHECK(b.cancelled(seller, id(3, 1), 8, CX_KILL));
  CHECK(b.cancelled(seller, id(2, 2), 6, CX_KILL));
  b.model.walk_done(seller, 2, 2);
  CHECK(b.model.faults().empty());
  CHECK(b.simple(seller, REC_LOGOUT, CX_KILL));

  b.in[seller] = 1;
  CHECK(b.login(seller));
  CHECK(b.model.queued(1, 1) == (journal_via_queue ? 1u : 0u));
  b.admit_all();
  CHECK(b.simple(seller, REC_SUMMARY, 0, id(1, 1), 0));
  CHECK(b.simple(seller, REC_SUMMARY, 0, id(3, 1), 8 << 16));
  CHECK(b.simple(seller, REC_COMPLETION, CX_KILL, 2, 2));
  CHECK(b.level(1, 1, 100, 0));
  CHECK(b.level(1, 1, 101, 0));
  CHECK(b.level(2, 1, 100, 0));
  must_pass(b);
}

// more crossing orders than the lane's queue holds wait behind a hold, and a parked barrier marker follows its
// port's waiting operations
void waiting_queue_full(bool bad_unpark, bool bad_resume, bool bad_overtake = false) {
  Options options;
  options.barrier_traced = true;
  Bench b('A', options);
  band(b, 1, 90);
  const int other = 1;   // port 0, session 1
  CHECK(b.login(buyer));
  CHECK(b.login(other));
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 1, 1);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(1, 1), 1));

  // 600 crossing orders wait behind a hold
  uint32_t waiting = 600;
  for (uint32_t n = 0; n < waiting; n++) {
    b.order(buyer, 1, 0, 100, 1, 10 + n);
    b.model.lane_held(1, 0);
    CHECK(b.ack(buyer, id(2 + n, 1), 10 + n));
  }

  // a kill of the port's other session parks its marker in lane 1 and passes the other lanes
  b.model.reg_write(0x0004, other);
  b.model.lane_held(1, 0);
  for (int lane : {0, 2, 3}) b.admit(lane, 0);
  if (bad_unpark) {
    b.model.lane_unparked(1, 0);
    CHECK(!b.model.faults().empty());
    return;
  }
  if (bad_overtake) {
    b.model.reg_write(0x0004, buyer);
    b.model.lane_admitted(1, 0);
    CHECK(!b.model.faults().empty());
    return;
  }
  for (uint32_t n = 0; n + 1 < waiting; n++) b.model.lane_resumed(1);
  if (bad_resume) {
    b.order(buyer, 1, 0, 100, 1, 300);
    b.model.lane_held(1, 0);
    b.model.lane_resumed(1);
    b.model.lane_resumed(1);
    CHECK(!b.model.faults().empty());
    return;
  }
  b.model.lane_resumed(1);
  b.model.lane_unparked(1, 0);
  CHECK_TEXT(b.model.faults().empty(), b.model.faults().empty() ? "" : b.model.faults()[0]);
}

// walker cancels of one session sent two to a walk cancel record
void walk_cancel_records() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 10, 1);
  b.order(seller, 1, 1, 101, 20, 2);
  b.order(seller, 1, 1, 102, 30, 3);
  b.admit(1, 1);
  for (uint32_t n = 1; n <= 3; n++) CHECK(b.ack(seller, id(n, 1), n));
  b.model.reg_write(0x0004, seller);
  b.admit_all();
  b.model.walker_admitted(1, id(2, 1));
  b.model.walker_admitted(1, id(1, 1));
  b.model.walker_admitted(1, id(3, 1));
  CHECK_TEXT(b.simple(seller, REC_WALK_CANCEL, CX_KILL, id(2, 1), id(1, 1)), b.checker.first_error());
  CHECK_TEXT(b.cancelled(seller, id(3, 1), 30, CX_KILL), b.checker.first_error());
  b.model.walk_done(seller, 3, 0);
  CHECK(b.model.faults().empty());
  CHECK(b.simple(seller, REC_LOGOUT, CX_KILL));

  // the record is replayed as it was sent
  b.in[seller] = 1;
  b.model.message(1, msg::login(0, b.in[seller]++, 0, 1));
  b.admit_all();
  Record accepted;
  accepted.type = REC_LOGIN_ACK;
  accepted.session = seller;
  accepted.sequence = b.out[seller];
  accepted.word8 = b.in[seller];
  accepted.word12 = accepted.sequence;
  CHECK_TEXT(b.checker.record(1, accepted), b.checker.first_error());
  for (uint32_t n = 1; n < b.out[seller]; n++) {
    Record again;
    again.session = seller;
    again.sequence = n;
    if (n <= 3) {
      again.type = REC_ACK;
      again.word8 = id(n, 1);
      again.word12 = n;
    } else if (n == 4) {
      again.type = REC_WALK_CANCEL;
      again.reason = CX_KILL;
      again.word8 = id(2, 1);
      again.word12 = id(1, 1);
    } else if (n == 5) {
      again.type = REC_CANCEL;
      again.reason = CX_KILL;
      again.word8 = id(3, 1);
      again.word12 = 30 << 16;
    } else {
      again.type = REC_LOGOUT;
      again.reason = CX_KILL;
    }
    CHECK_TEXT(b.checker.record(1, again), b.checker.first_error());
  }
  CHECK_TEXT(b.simple(seller, REC_COMPLETION, CX_KILL, 3, 0), b.checker.first_error());
  CHECK(b.level(1, 1, 100, 0));
  CHECK(b.level(1, 1, 101, 0));
  CHECK(b.level(1, 1, 102, 0));
  must_pass(b);
}

// walker cancels of one session sent three to six to a walk cancel block, which is
// replayed whole
Record block_of(int s, std::initializer_list<uint32_t> ids) {
  Record r;
  r.type = REC_WALK_BLOCK;
  r.session = uint8_t(s);
  r.reason = CX_KILL;
  uint32_t field[6] = {0, 0, 0, 0, 0, 0};
  size_t k = 0;
  for (uint32_t v : ids) field[k++] = v;
  r.word8 = field[0];
  r.word12 = field[1];
  for (size_t m = 0; m < 4; m++) r.more[m] = field[2 + m];
  return r;
}

void walk_cancel_blocks() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(seller));
  for (uint32_t n = 1; n <= 9; n++) b.order(seller, 1, 1, 99 + n, 10 * n, n);
  b.admit(1, 1);
  for (uint32_t n = 1; n <= 9; n++) CHECK(b.ack(seller, id(n, 1), n));
  b.model.reg_write(0x0004, seller);
  b.admit_all();
  for (uint32_t n : {4u, 2u, 9u, 1u, 3u, 5u, 6u, 7u, 8u}) b.model.walker_admitted(1, id(n, 1));
  CHECK_TEXT(b.design(block_of(seller, {id(4, 1), id(2, 1), id(9, 1), id(1, 1), id(3, 1), id(5, 1)})),
             b.checker.first_error());
  CHECK_TEXT(b.design(block_of(seller, {id(6, 1), id(7, 1), id(8, 1)})), b.checker.first_error());
  b.model.walk_done(seller, 9, 0);
  CHECK(b.model.faults().empty());
  CHECK(b.simple(seller, REC_LOGOUT, CX_KILL));

  // both blocks are replayed as they were sent
  b.in[seller] = 1;
  b.model.message(1, msg::login(0, b.in[seller]++, 0, 10));
  b.admit_all();
  Record accepted;
  accepted.type = REC_LOGIN_ACK;
  accepted.session = seller;
  accepted.sequence = b.out[seller];
  accepted.word8 = b.in[seller];
  accepted.word12 = accepted.sequence;
  CHECK_TEXT(b.checker.record(1, accepted), b.checker.first_error());
  Record again = block_of(seller, {id(4, 1), id(2, 1), id(9, 1), id(1, 1), id(3, 1), id(5, 1)});
  again.sequence = 10;
  uint8_t bytes[32];
  again.encode(bytes);
  CHECK_TEXT(b.checker.record(1, bytes), b.checker.first_error());
  again = block_of(seller, {id(6, 1), id(7, 1), id(8, 1)});
  again.sequence = 11;
  again.encode(bytes);
  CHECK_TEXT(b.checker.record(1, bytes), b.checker.first_error());
  Record logout;
  logout.type = REC_LOGOUT;
  logout.session = seller;
  logout.reason = CX_KILL;
  logout.sequence = 12;
  CHECK_TEXT(b.checker.record(1, logout), b.checker.first_error());
  CHECK_TEXT(b.simple(seller, REC_COMPLETION, CX_KILL, 9, 0), b.checker.first_error());
  for (uint32_t n = 1; n <= 9; n++) CHECK(b.level(1, 1, 99 + n, 10 * n));
  for (uint32_t n = 1; n <= 9; n++) CHECK(b.level(1, 1, 99 + n, 0));
  must_pass(b);
}

// a block replayed with one order ID changed, with two order IDs, with a zero field
// between two order IDs, and naming an order that was not walked
void checker_catches_bad_block() {
  for (int bad = 0; bad < 4; bad++) {
    Bench b('A');
    band(b, 1, 90);
    CHECK(b.login(seller));
    for (uint32_t n = 1; n <= 4; n++) b.order(seller, 1, 1, 99 + n, 10, n);
    b.admit(1, 1);
    for (uint32_t n = 1; n <= 4; n++) CHECK(b.ack(seller, id(n, 1), n));
    b.model.reg_write(0x0004, seller);
    b.admit_all();
    for (uint32_t n = 1; n <= (bad == 3 ? 3u : 4u); n++) b.model.walker_admitted(1, id(n, 1));
    if (bad == 0) {
      CHECK(b.design(block_of(seller, {id(1, 1), id(2, 1), id(3, 1), id(4, 1)})));
      b.model.walk_done(seller, 4, 0);
      b.in[seller] = 1;
      b.model.message(1, msg::login(0, b.in[seller]++, 0, 5));
      b.admit_all();
      Record accepted;
      accepted.type = REC_LOGIN_ACK;
      accepted.session = seller;
      accepted.sequence = b.out[seller];
      accepted.word8 = b.in[seller];
      accepted.word12 = accepted.sequence;
      CHECK_TEXT(b.checker.record(1, accepted), b.checker.first_error());
      Record again = block_of(seller, {id(1, 1), id(2, 1), id(3, 1), id(4, 2)});
      again.sequence = 5;
      CHECK(!b.checker.record(1, again));
      CHECK_TEXT(b.checker.first_error().find("replay differs") != std::string::npos, b.checker.first_error());
    } else if (bad == 1) {
      CHECK(!b.design(block_of(seller, {id(1, 1), id(2, 1)})));
      CHECK_TEXT(b.checker.first_error().find("with 2 order IDs") != std::string::npos, b.checker.first_error());
    } else if (bad == 2) {
      CHECK(!b.design(block_of(seller, {id(1, 1), id(2, 1), id(3, 1), 0, id(4, 1)})));
      CHECK_TEXT(b.checker.first_error().find("after a zero") != std::string::npos, b.checker.first_error());
    } else {
      CHECK(!b.design(block_of(seller, {id(1, 1), id(2, 1), id(3, 1), id(4, 1)})));
      CHECK_TEXT(b.checker.first_error().find("not walked") != std::string::npos, b.checker.first_error());
    }
  }
}

// a walk cancel record that names a resting order, or one cancelled by its client
void checker_catches_unwalked_pair() {
  for (int client : {0, 1}) {
    Bench b('A');
    band(b, 1, 90);
    CHECK(b.login(seller));
    b.order(seller, 1, 1, 100, 10, 1);
    b.order(seller, 1, 1, 101, 20, 2);
    b.admit(1, 1);
    CHECK(b.ack(seller, id(1, 1), 1));
    CHECK(b.ack(seller, id(2, 1), 2));
    if (client) {
      b.cancel(seller, 1, id(2, 1), 3);
      b.admit(1, 1);
    }
    b.model.reg_write(0x0004, seller);
    b.admit_all();
    b.model.walker_admitted(1, id(1, 1));
    CHECK(b.simple(seller, REC_WALK_CANCEL, CX_KILL, id(1, 1), id(2, 1)) == false);
    CHECK_TEXT(b.checker.first_error().find("not walked") != std::string::npos, b.checker.first_error());
  }
}

// after a login, the completion record waits for the journal reads of all four lanes
// and then follows the summaries
void completion_after_journal(bool early) {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  b.order(seller, 1, 1, 100, 10, 1);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(1, 1), 1));
  b.model.reg_write(0x0004, seller);
  b.admit_all();
  b.order(buyer, 1, 0, 100, 4, 2);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(2, 1), 2));
  CHECK(b.fill(buyer, id(2, 1), 4, 100, true));
  CHECK(b.fill(seller, id(1, 1), 4, 100, false));
  b.model.walker_admitted(1, id(1, 1));
  CHECK(b.cancelled(seller, id(1, 1), 6, CX_KILL));
  b.model.walk_done(seller, 1, 1);
  CHECK(b.simple(seller, REC_LOGOUT, CX_KILL));
  b.in[seller] = 1;
  CHECK(b.login(seller));
  for (int lane : {0, 2, 3}) b.admit(lane, 1);
  if (early) {
    b.admit(1, 1);
    CHECK(b.simple(seller, REC_COMPLETION, CX_KILL, 1, 1) == false);
    CHECK_TEXT(b.checker.first_error().find("completion ahead") != std::string::npos, b.checker.first_error());
    return;
  }
  CHECK(b.simple(seller, REC_COMPLETION, CX_KILL, 1, 1) == false);
  CHECK(b.checker.first_error().find("unexpected") != std::string::npos);
  b.admit(1, 1);
  CHECK(b.simple(seller, REC_SUMMARY, 0, id(1, 1), 6 << 16));
  CHECK(b.simple(seller, REC_COMPLETION, CX_KILL, 1, 1));
}

void link_down_counts_cancels() {
  Bench b('A');
  band(b, 1, 90);
  band(b, 2, 90);
  CHECK(b.login(buyer));
  CHECK(b.login(seller));
  CHECK(b.login(seller + 1));
  b.order(seller, 1, 1, 100, 10, 1);
  b.order(seller + 1, 1, 1, 100, 10, 2);
  b.order(seller, 2, 1, 100, 10, 3);
  b.admit(1, 1);
  b.admit(2, 1);
  CHECK(b.ack(seller, id(1, 1), 1));
  CHECK(b.ack(seller, id(3, 2), 3));

  // lane 2 fills before its barrier, so that fill is sequenced, and lane 1
  // fills after its barrier, so that fill is kept on the journal
  b.model.port_down(1);
  b.admit(1, 1);
  b.order(buyer, 2, 0, 100, 4, 10);
  b.admit(2, 0);
  b.admit(2, 1);
  b.order(buyer, 1, 0, 100, 4, 11);
  b.admit(1, 0);
  b.admit_all();
  CHECK_TEXT(b.ack(buyer, id(4, 2), 10), b.checker.first_error());
  CHECK(b.fill(buyer, id(4, 2), 4, 100, true));
  CHECK_TEXT(b.fill(seller, id(3, 2), 4, 100, false), b.checker.first_error());
  CHECK(b.ack(buyer, id(5, 1), 11));
  CHECK(b.fill(buyer, id(5, 1), 4, 100, true));

  // the second session's acknowledgement is still on its way when the walker binds its order
  b.model.walker_admitted(1, id(1, 1));
  b.model.walker_admitted(2, id(3, 2));
  b.model.walker_admitted(1, id(2, 1));
  CHECK_TEXT(b.ack(seller + 1, id(2, 1), 2), b.checker.first_error());
  b.model.walk_done(seller, 2, 1);
  b.model.walk_done(seller + 1, 1, 0);
  CHECK_TEXT(b.model.faults().empty(), b.model.faults().empty() ? "" : b.model.faults()[0]);
  CHECK(b.simple(seller, REC_LOGOUT, CX_LINK_DOWN));
  CHECK(b.simple(seller + 1, REC_LOGOUT, CX_LINK_DOWN));
  b.in[seller] = 1;
  CHECK(b.login(seller));
  b.admit_all();
  CHECK_TEXT(b.simple(seller, REC_SUMMARY, 0, id(1, 1), 6 << 16), b.checker.first_error());
  CHECK(b.simple(seller, REC_COMPLETION, CX_LINK_DOWN, 2, 1));
  CHECK(b.level(1, 1, 100, 0));
  CHECK(b.level(2, 1, 100, 0));
  must_pass(b);
}

void replay() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  b.order(buyer, 1, 0, 100, 3, 1);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(1, 1), 1));
  b.model.message(0, msg::logout(0, b.seq(buyer)));
  b.admit_all();
  b.model.walker_admitted(1, id(1, 1));
  b.model.walk_done(buyer, 1, 0);
  CHECK(b.cancelled(buyer, id(1, 1), 3, CX_CLIENT_LOGOUT));
  CHECK(b.simple(buyer, REC_LOGOUT, CX_CLIENT_LOGOUT));

  // login asking for 2 onwards: login accepted carries 4 without consuming it, then 2 and 3 again
  b.model.message(0, msg::login(0, 10, 0, 2));
  b.admit_all();
  Record accepted;
  accepted.type = REC_LOGIN_ACK;
  accepted.session = 0;
  accepted.sequence = 4;
  accepted.word8 = 11;
  accepted.word12 = 4;
  CHECK_TEXT(b.checker.record(0, accepted), b.checker.first_error());
  Record again;
  again.type = REC_CANCEL;
  again.session = 0;
  again.sequence = 2;
  again.reason = CX_CLIENT_LOGOUT;
  again.word8 = id(1, 1);
  again.word12 = 3 << 16;
  CHECK_TEXT(b.checker.record(0, again), b.checker.first_error());
  Record logout;
  logout.type = REC_LOGOUT;
  logout.session = 0;
  logout.sequence = 3;
  logout.reason = CX_CLIENT_LOGOUT;
  CHECK_TEXT(b.checker.record(0, logout), b.checker.first_error());
  CHECK_TEXT(b.simple(buyer, REC_COMPLETION, CX_CLIENT_LOGOUT, 1, 0), b.checker.first_error());
  CHECK(b.level(1, 0, 100, 0));
  must_pass(b);

  // a request from 1 when the ring holds only 2 onwards: reject 15 carries 2 without consuming it
  b.model.message(0, msg::replay(0, 11, 1, 2));
  Record range;
  range.type = REC_REJECT;
  range.session = 0;
  range.reason = RJ_REPLAY_RANGE;
  range.sequence = 2;
  range.word12 = 1;
  CHECK_TEXT(b.checker.record(0, range), b.checker.first_error());
  CHECK_TEXT(b.checker.record(0, again), b.checker.first_error());
  must_pass(b);

  // a replayed record that differs from the original, and a new record ahead of the rest of the replay
  Record wrong = logout;
  wrong.reason = CX_CLIENT;
  CHECK(b.checker.record(0, wrong) == false);
  CHECK(b.checker.first_error().find("differs from the original") != std::string::npos);
  CHECK(b.simple(buyer, REC_COMPLETION, CX_CLIENT_LOGOUT, 1, 0) == false);
  CHECK(b.checker.errors().back().find("while the replay") != std::string::npos);
}

void core_reset_restarts() {
  Bench b('A');
  band(b, 1, 90);
  CHECK(b.login(buyer));
  b.order(buyer, 1, 0, 100, 3, 1);
  b.admit(1, 0);
  b.model.reg_write(0x0003, 1);
  CHECK(b.model.level_total(1, 0, 100) == 0);
  CHECK(b.model.band_floor(1) == 0);
  CHECK(b.model.session_state(buyer) == 0);

  // the acknowledgement was lost with the reset, and numbering starts again
  b.out.fill(1);
  b.in[buyer] = 1;
  CHECK(b.login(buyer));
  b.order(buyer, 1, 0, 10, 3, 2);
  b.admit(1, 0);
  CHECK(b.ack(buyer, id(1, 1), 2));
  CHECK(b.level(1, 0, 10, 3));
  must_pass(b);
}

// checker on bad input

struct CheckerCase {
  Bench b{'A'};
  CheckerCase() {
    band(b, 1, 90);
    b.login(buyer);
    b.login(seller);
    b.order(seller, 1, 1, 100, 100, 1);
    b.admit(1, 1);
    b.ack(seller, id(1, 1), 1);
    b.order(buyer, 1, 0, 100, 30, 2);
    b.order(buyer, 1, 0, 100, 20, 3);
    b.admit(1, 0);
    b.ack(buyer, id(2, 1), 2);
    b.ack(buyer, id(3, 1), 3);
    b.fill(buyer, id(2, 1), 30, 100, true);
    b.fill(buyer, id(3, 1), 20, 100, true);
  }
};

void checker_accepts_good_run() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 1), 30, 100, false));
  CHECK(c.b.fill(seller, id(1, 1), 20, 100, false));
  CHECK(c.b.level(1, 1, 100, 50));
  must_pass(c.b);
}

void checker_catches_swapped_field() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 1), 100, 30, false) == false);
  CHECK(c.b.checker.first_error().find("fill") != std::string::npos);
}

void checker_catches_out_of_order_fill() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 1), 20, 100, false) == false);
  CHECK(c.b.checker.first_error().find("out of order") != std::string::npos);
}

void checker_catches_wrong_id() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 5), 30, 100, false) == false);
}

void checker_catches_record_after_final() {
  CheckerCase c;
  c.b.cancel(seller, 1, id(1, 1), 4);
  c.b.admit(1, 1);
  CHECK(c.b.fill(seller, id(1, 1), 30, 100, false));
  CHECK(c.b.fill(seller, id(1, 1), 20, 100, false));
  CHECK(c.b.cancelled(seller, id(1, 1), 50, CX_CLIENT));
  CHECK(c.b.cancelled(seller, id(1, 1), 50, CX_CLIENT) == false);
  CHECK(c.b.checker.first_error().find("after the final") != std::string::npos);
}

void checker_catches_fill_before_ack() {
  Bench b('A');
  band(b, 1, 90);
  b.login(buyer);
  b.login(seller);
  b.order(seller, 1, 1, 100, 100, 1);
  b.admit(1, 1);
  b.ack(seller, id(1, 1), 1);
  b.order(buyer, 1, 0, 100, 30, 2);
  b.admit(1, 0);
  CHECK(b.fill(buyer, id(2, 1), 30, 100, true) == false);
  CHECK(b.checker.first_error().find("before the acknowledgement") != std::string::npos);
}

void checker_catches_sequence_gap() {
  CheckerCase c;
  c.b.out[seller]++;
  CHECK(c.b.fill(seller, id(1, 1), 30, 100, false) == false);
  CHECK(c.b.checker.first_error().find("sequence number") != std::string::npos);
}

void checker_catches_missing_record() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 1), 30, 100, false));
  CHECK(c.b.level(1, 1, 100, 50));
  CHECK(c.b.checker.finish() == false);
  CHECK(c.b.checker.first_error().find("never arrived") != std::string::npos);
}

void checker_catches_stale_level() {
  CheckerCase c;
  CHECK(c.b.fill(seller, id(1, 1), 30, 100, false));
  CHECK(c.b.fill(seller, id(1, 1), 20, 100, false));
  CHECK(c.b.level(1, 1, 100, 50));
  CHECK(c.b.level(1, 1, 100, 70));
  CHECK(c.b.checker.finish() == false);
  CHECK(c.b.checker.first_error().find("last update 70") != std::string::npos);
}

void checker_catches_duplicate_live_id() {
  Bench b('A');
  band(b, 1, 90);
  b.login(seller);
  b.order(seller, 1, 1, 100, 1, 1);
  b.order(seller, 1, 1, 101, 1, 2);
  b.admit(1, 1);
  CHECK(b.ack(seller, id(5, 5), 1));
  CHECK(b.ack(seller, id(5, 5), 2) == false);
  CHECK(b.checker.first_error().find("already names") != std::string::npos);
}

// random traffic through a second model standing in for the design, with
// records of different orders swapped at random as the report unit may do
void random_loopback(char variant, unsigned seed, bool with_kill) {
  Bench b(variant);
  BookModel oracle(variant);
  std::mt19937 random(seed);
  auto pick = [&](uint32_t n) { return uint32_t(random() % n); };
  const int sessions[] = {0, 1, 16, 32, 48};
  std::map<int, std::vector<uint32_t>> known;
  std::map<int, std::vector<Expected>> outgoing;
  uint32_t next_ref = 1;
  int walk_pairs = 0;
  int walk_blocks = 0;

  auto both = [&](int port, const Message& m) {
    b.model.message(port, m);
    oracle.message(port, m);
  };
  auto collect = [&]() {
    for (Expected& e : oracle.take_expected()) {
      if (e.control >= 2) continue;
      if (e.record.type == REC_ACK) {
        uint32_t design_id = uint32_t(e.order) << 12 | uint32_t(e.order << 2 & 0xFFC) |
                             uint32_t(oracle.geometry().lane_of(oracle.order(e.order)->instrument));
        std::string error;
        CHECK_TEXT(oracle.bind(e.order, design_id, error), error);
      }
      outgoing[e.record.session].push_back(e);
    }
  };
  // the report unit never moves a completion record ahead of a summary, and sends two
  // walker cancels that meet in its cancel queue as one walk cancel record, and three
  // to six as one walk cancel block
  auto flush = [&](int s) {
    std::vector<Expected>& list = outgoing[s];
    for (size_t i = 0; i + 1 < list.size(); i++)
      if (pick(3) == 0 && list[i].order != list[i + 1].order && list[i].control == 0 && list[i + 1].control == 0 &&
          list[i].record.type != REC_COMPLETION && list[i + 1].record.type != REC_COMPLETION)
        std::swap(list[i], list[i + 1]);
    for (size_t i = 0; i < list.size(); i++) {
      const Expected& e = list[i];
      Record r = e.record;
      if (e.order != 0) r.word8 = oracle.order(e.order)->design_id;
      size_t run = 0;
      while (e.walker && run < 6 && i + run < list.size() && list[i + run].walker &&
             list[i + run].record.reason == e.record.reason)
        run++;
      size_t joined = run < 2 ? run : 2 + pick(uint32_t(run - 1));
      if (joined == 2 && pick(2) == 0) joined = 1;
      if (joined >= 2) {
        uint32_t field[6] = {0, 0, 0, 0, 0, 0};
        for (size_t k = 0; k < joined; k++) field[k] = oracle.order(list[i + k].order)->design_id;
        r.type = joined == 2 ? REC_WALK_CANCEL : REC_WALK_BLOCK;
        r.word8 = field[0];
        r.word12 = field[1];
        for (size_t m = 0; m < 4; m++) r.more[m] = field[2 + m];
        i += joined - 1;
        walk_pairs++;
        if (joined > 2) walk_blocks++;
      }
      if (e.control == 1) {
        r.sequence = b.out[size_t(s)];
        r.word12 = r.sequence;
        CHECK_TEXT(b.checker.record(s >> 4, r), b.checker.first_error());
        continue;
      }
      CHECK_TEXT(b.design(r), b.checker.first_error());
      if (r.type == REC_ACK) known[s].push_back(r.word8);
    }
    list.clear();
  };

  for (int s : sessions) {
    both(s >> 4, msg::login(s & 15, 1, 0, 0));
    b.in[size_t(s)] = 2;
  }
  const int victim = 16;
  std::vector<uint32_t> walk;
  bool walked = false;
  for (int step = 0; step < 20000; step++) {
    // kill one session half way, walk it while the others trade, then log it in again
    if (with_kill && step == 10000) {
      for (int other : sessions) flush(other);
      b.model.reg_write(0x0004, victim);
      oracle.reg_write(0x0004, victim);
      for (int lane = 0; lane < LANES; lane++)
        while (b.model.queued(1, lane) > 0) {
          b.model.lane_admitted(lane, 1);
          oracle.lane_admitted(lane, 1);
        }
      collect();
      for (int other : sessions) flush(other);
      for (uint32_t design_id : known[victim])
        if (oracle.order_by_id(design_id) != nullptr) walk.push_back(design_id);
      std::shuffle(walk.begin(), walk.end(), random);
    }
    if (with_kill && step > 10000 && !walk.empty() && pick(4) == 0) {
      uint32_t design_id = walk.back();
      walk.pop_back();
      int lane = oracle.geometry().lane_of(oracle.order_by_id(design_id)->instrument);
      b.model.walker_admitted(lane, design_id);
      oracle.walker_admitted(lane, design_id);
    }
    if (with_kill && step > 10000 && walk.empty() && !walked) {
      uint32_t cancelled = 0, traded = 0;
      oracle.walk_counts(victim, cancelled, traded);
      CHECK(cancelled > 0 && traded > 0);
      b.model.walk_done(victim, cancelled, traded);
      oracle.walk_done(victim, cancelled, traded);
      both(1, msg::login(0, 1, 0, 0));
      b.in[victim] = 2;
      walked = true;
    }

    int s = sessions[pick(5)];
    if (with_kill && step >= 10000 && !walked && s == victim) continue;
    int instrument = int(pick(8));
    uint32_t price = 10 + pick(8);
    int owner = pick(8) == 0 ? sessions[pick(5)] : s;
    if (pick(4) == 0 && !known[owner].empty()) {
      uint32_t target = known[owner][pick(uint32_t(known[owner].size()))];
      if (pick(8) == 0) target ^= 1;
      both(s >> 4, msg::cancel(s & 15, b.seq(s), instrument, target, next_ref++));
    } else {
      both(s >> 4, msg::new_order(s & 15, b.seq(s), instrument, int(pick(2)), pick(6) == 0, price, 1 + pick(40), next_ref++));
    }
    for (int k = int(pick(3)); k > 0; k--) {
      int lane = int(pick(4)), port = int(pick(4));
      if (b.model.queued(port, lane) == 0) continue;
      b.model.lane_admitted(lane, port);
      oracle.lane_admitted(lane, port);
    }
    collect();
    if (pick(4) == 0) flush(sessions[pick(5)]);
  }
  for (int port = 0; port < PORTS; port++)
    for (int lane = 0; lane < LANES; lane++)
      while (b.model.queued(port, lane) > 0) {
        b.model.lane_admitted(lane, port);
        oracle.lane_admitted(lane, port);
      }
  collect();
  for (int s : sessions) flush(s);
  for (const auto& level : oracle.touched_levels())
    CHECK(b.level(int(level.first >> 17), int(level.first >> 16) & 1, level.first & 0xFFFF, uint32_t(level.second)));
  CHECK(b.checker.records_checked() > 20000);
  CHECK(!with_kill || (walked && walk_pairs > 0 && walk_blocks > 0));
  CHECK_TEXT(b.model.faults().empty(), b.model.faults().empty() ? "" : b.model.faults()[0]);
  must_pass(b);
}

// ecc

void ecc_code() {
  CHECK(ecc_check(1) == 0x07);
  CHECK(ecc_check(1ull << 10) == 0x1F);
  CHECK(ecc_check(1ull << 63) == 0x91);
  uint64_t data = 0x0123456789ABCDEFull;
  uint8_t check = ecc_check(data);
  uint64_t out = 0;
  CHECK(ecc_decode(data, check, out) == Ecc::Clean && out == data);
  for (int i = 0; i < 72; i++) {
    uint64_t bad = i < 64 ? data ^ (1ull << i) : data;
    uint8_t bad_check = i < 64 ? check : uint8_t(check ^ (1 << (i - 64)));
    CHECK(ecc_decode(bad, bad_check, out) == Ecc::Corrected && out == data);
  }
  for (int i = 0; i < 72; i++) {
    for (int j = i + 1; j < 72; j++) {
      uint64_t bad = data;
      uint8_t bad_check = check;
      for (int k : {i, j}) {
        if (k < 64) bad ^= 1ull << k;
        else bad_check = uint8_t(bad_check ^ (1 << (k - 64)));
      }
      CHECK(ecc_decode(bad, bad_check, out) == Ecc::Uncorrectable);
    }
  }
}

}

int main() {
  test::run("price-time sweep over three levels with IOC remainder", price_time_sweep);
  test::run("sweep stops at the limit price and rests", limit_stops_sweep);
  test::run("cancel after a partial fill", cancel_after_partial_fill);
  test::run("pro-rata shares and remainders", pro_rata);
  test::run("pro-rata with joined passes", pro_rata_joined_passes);
  test::run("aggressor fill per level", aggressor_fill_per_level);
  test::run("decoder rejects", decoder_and_lane_rejects);
  test::run("lane rejects", lane_rejects);
  test::run("book full and level full", book_and_level_full);
  test::run("sequence gap and duplicate", sequence_gap_and_duplicate);
  test::run("band moves", band_moves);
  test::run("kill, walk and login summary", [] { kill_walk_and_login(false); });
  test::run("kill, walk and journal read through the lanes", [] { kill_walk_and_login(true); });
  test::run("long waiting queue and parked barrier marker", [] { waiting_queue_full(false, false); });
  test::run("model catches a marker applied ahead of its port", [] { waiting_queue_full(true, false); });
  test::run("model catches an operation passing its port's marker", [] { waiting_queue_full(false, true); });
  test::run("model catches a marker passing its port's parked marker",
            [] { waiting_queue_full(false, false, true); });
  test::run("walk cancel records", walk_cancel_records);
  test::run("checker catches a walk cancel record naming an order that was not walked", checker_catches_unwalked_pair);
  test::run("walk cancel blocks", walk_cancel_blocks);
  test::run("checker catches a bad walk cancel block", checker_catches_bad_block);
  test::run("completion record after the four journal reads", [] { completion_after_journal(false); });
  test::run("checker catches a completion record ahead of a summary", [] { completion_after_journal(true); });
  test::run("link down counts cancels", link_down_counts_cancels);
  test::run("replay", replay);
  test::run("core reset restarts the book and numbering", core_reset_restarts);
  test::run("checker accepts a good run", checker_accepts_good_run);
  test::run("checker catches a swapped field", checker_catches_swapped_field);
  test::run("checker catches an out-of-order fill", checker_catches_out_of_order_fill);
  test::run("checker catches a wrong order ID", checker_catches_wrong_id);
  test::run("checker catches a record after the final cancel", checker_catches_record_after_final);
  test::run("checker catches a fill before its acknowledgement", checker_catches_fill_before_ack);
  test::run("checker catches a sequence gap", checker_catches_sequence_gap);
  test::run("checker catches a missing record", checker_catches_missing_record);
  test::run("checker catches a stale level total", checker_catches_stale_level);
  test::run("checker catches a duplicate live order ID", checker_catches_duplicate_live_id);
  test::run("random traffic, variant A", [] { random_loopback('A', 1, false); });
  test::run("random traffic, variant B", [] { random_loopback('B', 2, false); });
  test::run("random traffic with a kill, variant A", [] { random_loopback('A', 3, true); });
  test::run("random traffic with a kill, variant B", [] { random_loopback('B', 4, true); });
  test::run("ecc code", ecc_code);
  return test::summary();
}
