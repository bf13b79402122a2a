#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <vector>

namespace bench {

// A walk cancel record (0x8A) consumes one sequence number for two cancels, and a
// walk cancel block (0x8B, 32 bytes) one for three to six, while the checker knows
// one record per number. Each reaches the checker as cancel records (0x84) with
// consecutive numbers, and every later number of the session moves up to match.
class WalkRecords {
public:
  using Record = std::array<uint8_t, 32>;  // 16 bytes used, 32 for a block handed on whole
  // quantity still open on an order, false for an order ID never acknowledged
  using Open = std::function<bool(uint32_t id, uint32_t& quantity)>;

  explicit WalkRecords(Open open) : open_(std::move(open)) {}

  uint32_t number(int session, uint32_t design) const;
  std::vector<Record> translate(const uint8_t* record);   // 16 bytes, 32 for a block
  void translate_message(int session, uint8_t message[32]) const;
  void clear();

private:
  Open open_;
  std::map<uint32_t, uint32_t> shift_[64];                   // first design number, shift from there
  std::map<uint32_t, std::vector<uint32_t>> quantities_[64];  // design number, one quantity per order
};

}
