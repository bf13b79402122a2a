#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace mce {

// record types, reasons and sizes
enum : uint8_t {
  MSG_LOGIN = 0x01, MSG_LOGOUT = 0x02, MSG_HEARTBEAT = 0x03,
  MSG_NEW_ORDER = 0x04, MSG_CANCEL = 0x05, MSG_REPLAY = 0x06,

  REC_ACK = 0x81, REC_REJECT = 0x82, REC_FILL = 0x83, REC_CANCEL = 0x84,
  REC_SUMMARY = 0x85, REC_COMPLETION = 0x86, REC_HEARTBEAT = 0x87,
  REC_LOGIN_ACK = 0x88, REC_LOGOUT = 0x89, REC_WALK_CANCEL = 0x8A, REC_WALK_BLOCK = 0x8B,
  REC_LEVEL = 0xC1,

  RJ_NOT_LOGGED = 1, RJ_SEQ_GAP = 2, RJ_BAD_TYPE = 3, RJ_INSTRUMENT = 4,
  RJ_BAND = 5, RJ_QUANTITY = 6, RJ_NOTIONAL = 7, RJ_UNKNOWN = 8,
  RJ_NOT_OWNER = 9, RJ_KILLING = 10, RJ_BOOK_FULL = 11, RJ_LOGIN_TOKEN = 12,
  RJ_LOGIN_WALK = 13, RJ_LOGGED_IN = 14, RJ_REPLAY_RANGE = 15, RJ_SIDE = 16,
  RJ_LEVEL_FULL = 17,

  CX_CLIENT = 1, CX_IOC = 2, CX_KILL = 3, CX_LINK_DOWN = 4, CX_HEARTBEAT = 5,
  CX_RESET = 6, CX_CLIENT_LOGOUT = 7,
};

constexpr int PORTS = 4;
constexpr int LANES = 4;
constexpr int SESSIONS = 64;
constexpr uint32_t NODES = 1u << 20;           // node 0 is the null link
constexpr uint32_t SRAM_WORDS = 1u << 21;
constexpr uint32_t LEVEL_ENTRIES = 4096;

struct Geometry {
  char variant;          // 'A' or 'B'
  int instruments;       // 256 or 64
  int levels;            // levels per side, 32 or 128
  int index_bits;        // 5 or 7
  explicit Geometry(char v);
  int lane_of(int instrument) const { return instrument & 3; }
  uint32_t level_address(int instrument, int side, int index) const;   // instrument is global
  void split_level_address(uint32_t address, int& instrument_in_lane, int& side, int& index) const;
};

// one outbound record, fields as on the wire; 16 bytes, or 32 for a walk cancel
// block, whose bytes 16 to 31 are four more order IDs
struct Record {
  uint8_t type = 0;
  uint8_t session = 0;   // byte 1, global session (zero for level updates)
  uint8_t reason = 0;    // byte 2
  uint32_t sequence = 0; // bytes 4..7
  uint32_t word8 = 0;    // bytes 8..11
  uint32_t word12 = 0;   // bytes 12..15
  uint8_t byte3 = 0;     // must be zero
  std::array<uint32_t, 4> more{};   // bytes 16..31 of a walk cancel block

  static size_t size(uint8_t type) { return type == REC_WALK_BLOCK ? 32 : 16; }
  static Record decode(const uint8_t* bytes);   // size(bytes[0]) bytes
  void encode(uint8_t* bytes) const;            // size(type) bytes
  static Record from_words(uint64_t high, uint64_t low);   // 128-bit bus value, byte 0 in high[63:56]
  std::string text() const;
  bool operator==(const Record& other) const;
};

// a record the model expects; order is the model's order number whose
// design order ID goes into word8 (0 when the record names no order)
struct Expected {
  Record record;
  uint64_t order = 0;
  uint64_t serial = 0;     // model generation order
  bool summary = false;    // execution summary, exempt from per-order ordering
  bool walker = false;     // cancel record of a walker cancel, which a walk cancel record can carry
  int control = 0;         // 0 record, 1 login accepted, 3 replay request, 4 core reset
  uint32_t replay_first = 0, replay_count = 0;
};

// 32-byte inbound messages
using Message = std::array<uint8_t, 32>;
namespace msg {
Message login(int session, uint32_t sequence, uint32_t token, uint32_t next_outbound);
Message logout(int session, uint32_t sequence);
Message heartbeat(int session, uint32_t sequence);
Message new_order(int session, uint32_t sequence, int instrument, int side, bool ioc,
                  uint32_t price, uint32_t quantity, uint32_t client_ref);
Message cancel(int session, uint32_t sequence, int instrument, uint32_t order_id, uint32_t client_ref);
Message replay(int session, uint32_t sequence, uint32_t first, uint32_t count);
}

// behaviour where the specification leaves the design a choice
struct Options {
  bool aggressor_fill_per_level = false;    // one aggressor fill per level instead of one per passive fill
  bool prorata_split_passes = true;         // separate passive fills for the two pro-rata passes
  bool barrier_traced = true;               // lane_admitted is called for barrier markers too
  bool port_down_kills_logged_out = false;  // a link down also kills sessions that are logged out
  bool logout_record_on_kill = true;        // a kill of a logged-in session sends a logout record
  bool drop_records_while_link_killed = true;  // reasons 4 and 5 drop lane records until the next login
  bool logout_kills = true;                 // a logout message kills the session with reason 7
  bool logout_record_at_walk_end = true;    // the logout record of a kill is sent when its walk ends
  bool journal_read_via_port_queue = true;  // a login queues a journal read to each lane (lane_req op 3)
  bool tag_names_lane = true;               // the tag's two low bits are the allocating lane
  uint32_t node_capacity = NODES - 1;
};

// one order as the model holds it
struct Order {
  uint64_t number = 0;
  int session = 0;
  int instrument = 0;
  int side = 0;
  uint32_t price = 0;
  uint32_t quantity = 0;     // original
  uint32_t remaining = 0;
  uint32_t client_ref = 0;
  bool ioc = false;
  bool resting = false;      // on a price queue
  bool filled = false;       // filled in full while its session was killing, awaiting the walker
  bool done = false;         // no further record can name it
  bool traded_after_barrier = false;
  bool walked = false;
  uint32_t design_id = 0;    // bound at the acknowledgement
  bool bound = false;
};

class BookModel {
public:
  explicit BookModel(char variant, Options options = Options());

  // stimulus, called by the testbench in the design's order
  void message(int port, const uint8_t bytes[32]);
  void message(int port, const Message& bytes) { message(port, bytes.data()); }
  void lane_admitted(int lane, int port);          // head of the (port, lane) queue is applied
  void lane_held(int lane, int port);              // head of the (port, lane) queue waits, a new order acknowledged
  void lane_resumed(int lane);                     // the lane's oldest waiting operation is applied
  void lane_unparked(int lane, int port);          // the port's oldest parked barrier marker is applied
  void walker_admitted(int lane, uint32_t order_id);  // a walker cancel of node and tag was admitted
  void quarantined(uint32_t node);                    // a walker left the node after an uncorrectable chain word
  void walk_done(int session, uint32_t cancelled, uint32_t traded);  // walk of the session ended
  void reg_write(uint32_t address, uint32_t data);
  void port_down(int port);
  void kill(int session, uint8_t reason = CX_KILL);
  void core_reset();

  // order ID binding, made by the checker at each acknowledgement
  bool bind(uint64_t order, uint32_t design_id, std::string& error);
  const Order* order(uint64_t number) const;
  const Order* order_by_id(uint32_t design_id) const;   // live order bound to the ID, or null
  void forget(uint64_t number);                         // drop a finished order whose records are all checked

  // expected output
  std::vector<Expected> take_expected();            // records generated since the last call
  size_t queued(int port, int lane) const;          // items waiting for lane_admitted
  bool walk_running(int session) const;
  void walk_counts(int session, uint32_t& cancelled, uint32_t& traded) const;   // of the walk in progress
  int session_state(int session) const;             // 0 logged out, 1 logged in, 2 killing
  uint32_t next_inbound(int session) const;
  uint32_t dropped_duplicates(int session) const;
  uint32_t band_floor(int instrument) const;
  uint32_t band_status(int instrument) const;
  uint64_t level_total(int instrument, int side, uint32_t price) const;
  std::vector<uint64_t> level_queue(int instrument, int side, uint32_t price) const;  // order numbers, queue order
  const std::map<uint32_t, uint64_t>& touched_levels() const { return touched_; }    // key (instrument << 17 | side << 16 | price), final total
  static uint32_t level_key(int instrument, int side, uint32_t price) { return uint32_t(instrument) << 17 | uint32_t(side) << 16 | price; }
  std::vector<std::string> faults() const { return faults_; }   // stimulus the model could not apply
  const Geometry& geometry() const { return geometry_; }
  const Options& options() const { return options_; }
  uint32_t live_orders() const;

private:
  enum class Work { New, Cancel, Barrier, Journal };
  struct Item {
    Work kind;
    int session;
    int instrument;
    int side;
    bool ioc;
    uint32_t price, quantity, order_id, client_ref;
  };
  struct Level {
    std::deque<uint64_t> queue;
    uint64_t total = 0;
  };
  struct Session {
    int state = 0;
    uint32_t token = 0;
    uint64_t limit = 0xFFFFFFFFFFFFull;
    uint32_t expected = 0;
    uint32_t duplicates = 0;
    uint8_t kill_reason = 0;
    int barriers = 0;                // lanes that have taken the barrier
    bool walking = false;
    bool completion_pending = false;
    int journal_reads = 0;           // journal reads of the login not yet admitted
    bool dropping = false;           // lane records dropped after a link-down or heartbeat kill
    bool logged_in_at_kill = false;
    uint8_t completion_reason = 0;
    uint32_t walk_cancelled = 0, walk_traded = 0;
    uint32_t done_cancelled = 0, done_traded = 0;
    std::vector<uint64_t> journal;   // orders traded after the barrier, in walk order
    std::array<bool, LANES> lane_killing{};
  };
  struct Instrument {
    uint32_t floor = 0;
    uint32_t status = 0;
    uint32_t multiplier = 1;
    bool enabled = true;
    std::vector<Level> bid, ask;     // by level index
  };

  void emit(const Record& record, uint64_t order = 0, bool summary = false, bool walker = false);
  void complete(int session);
  void reject(int session, uint8_t reason, uint32_t client_ref, uint32_t detail);
  void apply(int lane, int port, const Item& item);
  void apply_new(const Item& item);
  uint64_t accept_new(const Item& item);             // checks and acknowledgement, 0 when rejected
  void execute_new(const Item& item, uint64_t number);
  void apply_cancel(const Item& item);
  void apply_barrier(int lane, int session);
  void read_journal(int lane, int session);
  void fill_level(Order& aggressor, Instrument& book, Level& level, uint32_t price, uint32_t quantity);
  void fill_passive(Order& passive, uint32_t quantity, uint32_t price);
  void fill_aggressor(Order& aggressor, uint32_t quantity, uint32_t price);
  void start_kill(int session, uint8_t reason);
  void remove_from_level(Order& order);
  bool in_band(const Instrument& book, uint32_t price) const;
  uint32_t price_of(const Instrument& book, int index) const;
  void touch(int instrument, int side, uint32_t price, uint64_t total);
  void drain_auto_barriers(int port, int lane);
  void fault(const std::string& text);

  Geometry geometry_;
  Options options_;
  std::vector<Instrument> instruments_;
  std::array<Session, SESSIONS> sessions_;
  std::array<std::array<std::deque<Item>, LANES>, PORTS> queues_;
  std::array<std::deque<std::pair<Item, uint64_t>>, LANES> held_;
  std::map<uint64_t, Order> orders_;
  std::map<uint32_t, uint64_t> live_ids_;   // design ID to live order
  std::set<uint32_t> quarantined_nodes_;
  std::map<uint32_t, uint64_t> touched_;
  std::vector<Expected> expected_;
  std::vector<std::string> faults_;
  uint64_t next_order_ = 1;
  uint64_t next_serial_ = 1;
  uint32_t allocated_ = 0;
  bool in_lane_ = false;
  int lane_ = -1;                           // lane whose work is being applied
};

// compares the design's records with the model's, per session
class Checker {
public:
  explicit Checker(BookModel& model);

  bool record(int port, const uint8_t* bytes);      // from order port 0..3 in wire order, Record::size bytes
  bool record(int port, const Record& record);
  bool market_data(const uint8_t bytes[16]);        // from md_rec (link 4), in transfer order
  bool market_data(const Record& record);
  bool finish();                                     // end of a test: nothing missing, every level's last total
  void core_reset();                                 // sequence numbers restart (also done when the model resets)

  bool ok() const { return errors_.empty(); }
  const std::string& first_error() const;
  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t records_checked() const { return checked_; }
  uint64_t updates_checked() const { return updates_; }

  struct SessionTrack {
    uint32_t next_sequence = 1;
    std::deque<Record> history;                // the latest records, oldest first
    uint32_t history_first = 1;                // sequence number of history.front()
    std::map<uint64_t, Expected> pending;      // by serial
    uint32_t replay_next = 0, replay_end = 0;  // replay window [next, end), bounded by next_sequence
  };

private:

  void pull();
  void clear();
  bool fail(const std::string& text);
  bool match(int session, const Record& record, const std::string& context);
  bool resolves(const Expected& expected, const Record& record) const;
  bool match_walker_cancel(int session, uint32_t order_id, uint8_t reason, const std::string& context);
  void consume(int session, uint64_t serial);
  std::string expected_text(const Expected& expected) const;
  std::string pending_text(int session) const;

  BookModel& model_;
  std::array<SessionTrack, SESSIONS> sessions_;
  std::map<uint64_t, std::deque<uint64_t>> order_pending_;   // order to serials of its unmatched records
  std::map<uint32_t, uint64_t> id_order_;                    // design ID to the last order bound to it
  std::map<uint32_t, uint64_t> last_update_;                 // level key to last total seen
  uint32_t md_sequence_ = 1;
  std::vector<std::string> errors_;
  uint64_t checked_ = 0, updates_ = 0;
};

// SECDED (72,64) as the specification defines it
uint8_t ecc_check(uint64_t data);
enum class Ecc { Clean, Corrected, Uncorrectable };
Ecc ecc_decode(uint64_t data, uint8_t check, uint64_t& corrected);

// node words
struct NodeWord0 { uint32_t chain_prev, chain_next, level, tag; };
struct NodeWord1 { uint32_t queue_prev, queue_next, quantity, session, state; };
NodeWord0 decode_word0(uint64_t data);
NodeWord1 decode_word1(uint64_t data);
uint64_t encode_word0(const NodeWord0& word);
uint64_t encode_word1(const NodeWord1& word);
enum : uint32_t { NODE_FREE = 0, NODE_RESTING = 1, NODE_FILLED = 2, NODE_JOURNAL = 3 };

struct SramWord {
  uint64_t data = 0;
  uint8_t check = 0;
};

// one lane's level tables as the testbench reads them
struct LaneTables {
  std::vector<uint32_t> commit_total;   // 4096 totals
  std::vector<uint64_t> queue_entry;    // 4096 entries, head in [39:20], tail in [19:0]
};

// optional session chain table entry
struct ChainEntry {
  int lane, session, chain;
  uint32_t head, tail, length;
};

struct IntegrityInput {
  char variant = 'A';
  std::function<SramWord(uint32_t address)> read;    // word at a 21-bit address
  std::array<LaneTables, LANES> lanes;
  uint32_t node_limit = NODES;           // nodes 1 .. node_limit - 1 are scanned (the bump pointer)
  std::set<uint32_t> quarantined;        // nodes allowed an uncorrectable word
  std::vector<ChainEntry> chains;        // empty when the chain tables are not given
  bool chains_given = false;
};

struct Fault {
  std::string kind;      // ecc, queue, total, chain, journal, state, orphan, model
  int lane = -1;
  uint32_t level = 0;
  uint32_t node = 0;
  std::string text;
};

std::vector<Fault> integrity_walk(const IntegrityInput& input);

// the SRAM book against the model: every level's queue holds the model's orders,
// in queue order, with the model's remaining quantities (order IDs through the binding)
std::vector<Fault> compare_book(const BookModel& model, const IntegrityInput& input);

std::string fault_text(const Fault& fault);

}
