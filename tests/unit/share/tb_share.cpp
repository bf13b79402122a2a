#include "Vmce_lane_share.h"
#include "Vmce_lane_share___024root.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

static Vmce_lane_share* top;
static uint64_t cycles, checked, corrected, failures;

struct Vector {
  uint32_t quantity, size, total;
};
static std::deque<Vector> in_flight;

static void tick() {
  top->clk = 0;
  top->eval();
  if (top->out_valid) {
    if (in_flight.empty()) {
      if (failures++ < 20) std::printf("FAIL share offered with nothing in flight at cycle %llu\n", (unsigned long long)cycles);
    } else {
      Vector v = in_flight.front();
      in_flight.pop_front();
      uint64_t want = (uint64_t)v.quantity * v.size / v.total;
      if (top->share != want && failures++ < 20)
        std::printf("FAIL %u x %u / %u: share %u, expected %llu\n", v.quantity, v.size, v.total, top->share,
                    (unsigned long long)want);
      checked++;
    }
  }
  // the rest stage holds the oldest vector still in flight, with the estimate floor(P * R / 2^33) exactly
  auto* root = top->rootp;
  if ((root->mce_lane_share__DOT__valid >> 8 & 1) && !in_flight.empty()) {
    const Vector& v = in_flight.front();
    uint64_t reciprocal = ((uint64_t(1) << 33) - 1) / v.total;
    uint64_t estimate = (uint64_t)((unsigned __int128)((uint64_t)v.quantity * v.size) * reciprocal >> 33);
    uint64_t got = root->mce_lane_share__DOT__estimate >> 48 & 0xFFFF;
    if (got != estimate && failures++ < 20)
      std::printf("FAIL %u x %u / %u: estimate %llu, expected %llu\n", v.quantity, v.size, v.total,
                  (unsigned long long)got, (unsigned long long)estimate);
    if (root->mce_lane_share__DOT__rest >= root->mce_lane_share__DOT__level_total) corrected++;
  }
  top->clk = 1;
  top->eval();
  cycles++;
}

// the reciprocal of one total, then one vector a cycle against it
static void run_total(uint32_t total, const std::vector<Vector>& vectors) {
  top->in_valid = 0;
  top->start = 1;
  top->total = total;
  tick();
  top->start = 0;
  int wait = 0;
  while (!top->ready) {
    tick();
    if (++wait > 40) {
      if (failures++ < 20) std::printf("FAIL reciprocal of %u not ready after 40 cycles\n", total);
      return;
    }
  }
  uint32_t reciprocal = top->rootp->mce_lane_share__DOT__reciprocal;
  if (reciprocal != ((uint64_t(1) << 33) - 1) / total && failures++ < 20)
    std::printf("FAIL reciprocal of %u is %u, expected %llu\n", total, reciprocal,
                (unsigned long long)(((uint64_t(1) << 33) - 1) / total));
  for (const Vector& v : vectors) {
    top->in_valid = 1;
    top->quantity = v.quantity;
    top->size = v.size;
    in_flight.push_back(v);
    tick();
  }
  top->in_valid = 0;
  while (!in_flight.empty() && wait++ < 1000) tick();
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vmce_lane_share;
  top->rst_n = 0;
  top->clk = 0;
  top->eval();
  top->rst_n = 1;
  tick();

  // every quantity and size for the smallest totals
  const uint32_t small = 256;
  for (uint32_t total = 2; total <= small; total++) {
    std::vector<Vector> vectors;
    for (uint32_t quantity = 1; quantity < total; quantity++)
      for (uint32_t size = 1; size <= total; size++) vectors.push_back({quantity, size, total});
    run_total(total, vectors);
  }
  uint64_t exhaustive = checked;

  // random totals of every length, the powers of two and their neighbours, with the largest operands favoured
  std::mt19937_64 rng(1);
  std::vector<uint32_t> totals;
  for (int bit = 1; bit < 32; bit++)
    for (int64_t delta = -2; delta <= 2; delta++) {
      int64_t t = (int64_t(1) << bit) + delta;
      if (t >= 2 && t <= 0xFFFFFFFFll) totals.push_back(uint32_t(t));
    }
  totals.push_back(0xFFFFFFFFu);
  totals.push_back(0xFFFFFFFEu);
  totals.push_back(65536u * 65535u);
  for (int i = 0; i < 20000; i++) {
    int length = 2 + rng() % 31;
    uint64_t t = (rng() & ((uint64_t(1) << length) - 1)) | (uint64_t(1) << (length - 1));
    if (t >= 2) totals.push_back(uint32_t(t));
  }
  for (uint32_t total : totals) {
    uint32_t quantity_max = total - 1 < 65535u ? total - 1 : 65535u;
    uint32_t size_max = total < 65535u ? total : 65535u;
    std::vector<Vector> vectors;
    for (int i = 0; i < 256; i++) {
      uint32_t quantity = 1 + rng() % quantity_max;
      uint32_t size = 1 + rng() % size_max;
      switch (i % 8) {
      case 0: quantity = quantity_max; break;
      case 1: size = size_max; break;
      case 2: quantity = quantity_max; size = size_max; break;
      case 3: size = 1; break;
      default: break;
      }
      vectors.push_back({quantity, size, total});
    }
    run_total(total, vectors);
  }

  std::printf("shares checked: %llu (%llu exhaustive for totals 2 to %u, %llu random over %zu totals), %llu needed "
              "the correction\n",
              (unsigned long long)checked, (unsigned long long)exhaustive, small,
              (unsigned long long)(checked - exhaustive), totals.size(), (unsigned long long)corrected);
  if (corrected == 0) {
    std::printf("FAIL no estimate needed the correction, so the correction step was not exercised\n");
    failures++;
  }
  if (checked != exhaustive + totals.size() * 256) {
    std::printf("FAIL %llu shares checked, expected %llu\n", (unsigned long long)checked,
                (unsigned long long)(exhaustive + totals.size() * 256));
    failures++;
  }
  std::printf("%s: %llu failure(s)\n", failures ? "SHARE TESTS FAILED" : "SHARE TESTS PASSED",
              (unsigned long long)failures);
  delete top;
  return failures ? 1 : 0;
}
