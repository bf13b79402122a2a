#include "walk_records.h"

#include <cstring>
#include <iterator>

namespace bench {

namespace {

uint32_t get32(const uint8_t* b) { return uint32_t(b[0]) << 24 | uint32_t(b[1]) << 16 | uint32_t(b[2]) << 8 | b[3]; }

void put32(uint8_t* b, uint32_t v) {
  b[0] = uint8_t(v >> 24);
  b[1] = uint8_t(v >> 16);
  b[2] = uint8_t(v >> 8);
  b[3] = uint8_t(v);
}

}

uint32_t WalkRecords::number(int session, uint32_t design) const {
  const auto& steps = shift_[session & 63];
  auto it = steps.upper_bound(design);
  if (it == steps.begin()) return design;
  return design + std::prev(it)->second;
}

std::vector<WalkRecords::Record> WalkRecords::translate(const uint8_t record[16]) {
  int session = record[1] & 63;
  Record out;
  memcpy(out.data(), record, 16);
  uint32_t design = get32(record + 4);
  put32(&out[4], number(session, design));
  // numbers in the body: the login accepted record's next number, and the
  // number a reject 15 of a replay wanted
  if (record[0] == 0x88 || (record[0] == 0x82 && record[2] == 15)) put32(&out[12], number(session, get32(record + 12)));
  if (record[0] != 0x8A) return {out};

  // first sight: both quantities, and one more number for the rest of the session
  auto known = pairs_[session].find(design);
  if (known == pairs_[session].end()) {
    uint32_t quantity[2] = {0, 0};
    for (int k = 0; k < 2; k++) open_(get32(record + 8 + 4 * k), quantity[k]);
    shift_[session][design + 1] = number(session, design) - design + 1;
    known = pairs_[session].emplace(design, std::make_pair(quantity[0], quantity[1])).first;
  }
  uint32_t first = get32(&out[4]);
  std::vector<Record> cancels(2, out);
  for (int k = 0; k < 2; k++) {
    Record& c = cancels[size_t(k)];
    c[0] = 0x84;
    put32(&c[4], first + uint32_t(k));
    memcpy(&c[8], record + 8 + 4 * k, 4);
    uint32_t quantity = k == 0 ? known->second.first : known->second.second;
    c[12] = uint8_t(quantity >> 8);
    c[13] = uint8_t(quantity);
    c[14] = 0;
    c[15] = 0;
  }
  return cancels;
}

void WalkRecords::translate_message(int session, uint8_t message[32]) const {
  if (message[0] == 0x01) put32(message + 12, number(session, get32(message + 12)));
  else if (message[0] == 0x06) put32(message + 8, number(session, get32(message + 8)));
}

void WalkRecords::clear() {
  for (auto& s : shift_) s.clear();
  for (auto& p : pairs_) p.clear();
}

}
