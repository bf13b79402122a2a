#include "walk_records.h"

#include <algorithm>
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

std::vector<WalkRecords::Record> WalkRecords::translate(const uint8_t* record) {
  int session = record[1] & 63;
  Record out{};
  memcpy(out.data(), record, record[0] == 0x8B ? 32 : 16);
  uint32_t design = get32(record + 4);
  put32(&out[4], number(session, design));
  // numbers in the body: the login accepted record's next number, and the
  // number a reject 15 of a replay wanted
  if (record[0] == 0x88 || (record[0] == 0x82 && record[2] == 15)) put32(&out[12], number(session, get32(record + 12)));
  if (record[0] != 0x8A && record[0] != 0x8B) return {out};

  // the order IDs, filled from bytes 8 on up to the first zero field
  std::vector<uint32_t> ids = {get32(record + 8), get32(record + 12)};
  for (int k = 0; record[0] == 0x8B && k < 4 && get32(record + 16 + 4 * k) != 0; k++)
    ids.push_back(get32(record + 16 + 4 * k));
  // a block that is not well formed (fewer than three order IDs, or an order ID after a zero field) goes to
  // the checker whole, which refuses it; split, it would read as good single cancels
  if (record[0] == 0x8B) {
    bool gap = false;
    for (int k = int(ids.size()) - 2; k < 4; k++)
      if (get32(record + 16 + 4 * k) != 0) gap = true;
    if (ids.size() < 3 || gap) return {out};
  }

  // first sight: every quantity, and the numbers for the rest of the session
  auto known = quantities_[session].find(design);
  if (known == quantities_[session].end()) {
    std::vector<uint32_t> quantity(ids.size(), 0);
    for (size_t k = 0; k < ids.size(); k++) open_(ids[k], quantity[k]);
    shift_[session][design + 1] = number(session, design) - design + uint32_t(ids.size() - 1);
    known = quantities_[session].emplace(design, quantity).first;
  }
  uint32_t first = get32(&out[4]);
  std::vector<Record> cancels(ids.size(), out);
  for (auto& c : cancels) std::fill(c.begin() + 16, c.end(), uint8_t(0));
  for (size_t k = 0; k < ids.size(); k++) {
    Record& c = cancels[k];
    c[0] = 0x84;
    put32(&c[4], first + uint32_t(k));
    put32(&c[8], ids[k]);
    uint32_t quantity = k < known->second.size() ? known->second[k] : 0;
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
  for (auto& q : quantities_) q.clear();
}

}
