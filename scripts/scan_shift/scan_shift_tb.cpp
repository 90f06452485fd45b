#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

struct Chain {
  int index;
  int length;
  bool inverted;
};

// xorshift, a separate stream for each chain
static uint64_t next_random(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

static void set_clocks(Vdut &dut, int level) {
  dut.clk = level;
#ifdef SCAN_FCLK
  dut.fclk = level;
#endif
  dut.eval();
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const char *chain_file = argc > 1 ? argv[argc - 1] : "chains.txt";

  std::vector<Chain> chains;
  std::ifstream input(chain_file);
  Chain chain;
  int inverted;
  while (input >> chain.index >> chain.length >> inverted) {
    chain.inverted = inverted;
    chains.push_back(chain);
  }
  if (chains.empty()) {
    std::printf("FAIL no chains read from %s\n", chain_file);
    return 1;
  }

  int longest = 0;
  for (const Chain &each : chains)
    longest = std::max(longest, each.length);
  const int pattern_length = longest + 100;
  const int cycles = pattern_length + longest;

  // stimulus
  std::vector<std::vector<uint8_t>> pattern(chains.size());
  for (size_t k = 0; k < chains.size(); ++k) {
    uint64_t state = 0x9e3779b97f4a7c15ull * (chains[k].index + 1);
    for (int t = 0; t < pattern_length; ++t)
      pattern[k].push_back(next_random(state) >> 63);
  }

  auto dut = std::make_unique<Vdut>(context.get());
  set_clocks(*dut, 0);

  // shift
  // scan_out is sampled late in the low phase, after the lockup latches
  // have opened and before the rising edge.
  std::vector<std::vector<uint8_t>> seen(chains.size());
  for (int t = 0; t < cycles; ++t) {
    uint32_t scan_in = 0;
    for (size_t k = 0; k < chains.size(); ++k) {
      uint8_t bit = t < pattern_length ? pattern[k][t] : 0;
      scan_in |= uint32_t(bit) << chains[k].index;
    }
    dut->scan_in = scan_in;
    set_clocks(*dut, 0);
    for (size_t k = 0; k < chains.size(); ++k)
      seen[k].push_back((dut->scan_out >> chains[k].index) & 1);
    set_clocks(*dut, 1);
  }

  // compare
  int failures = 0;
  for (size_t k = 0; k < chains.size(); ++k) {
    const Chain &each = chains[k];
    int errors = 0;
    int first_error = -1;
    for (int t = 0; t < pattern_length; ++t) {
      uint8_t expected = pattern[k][t] ^ each.inverted;
      if (seen[k][t + each.length] != expected) {
        if (first_error < 0)
          first_error = t;
        ++errors;
      }
    }
    if (!errors) {
      std::printf("PASS chain %d: %d bits after %d cycles, %s\n", each.index, pattern_length, each.length,
                  each.inverted ? "inverted" : "true");
      continue;
    }
    ++failures;
    std::printf("FAIL chain %d: %d of %d bits wrong, first at bit %d\n", each.index, errors, pattern_length,
                first_error);

    // the delay and polarity the chain really has, if any
    for (int delay = 0; delay + pattern_length <= cycles; ++delay) {
      for (int polarity = 0; polarity < 2; ++polarity) {
        bool match = true;
        for (int t = 0; t < pattern_length && match; ++t)
          match = seen[k][t + delay] == (pattern[k][t] ^ polarity);
        if (match)
          std::printf("INFO chain %d: pattern seen after %d cycles, %s, traced %d\n", each.index, delay,
                      polarity ? "inverted" : "true", each.length);
      }
    }
  }

  dut->final();
  if (failures) {
    std::printf("scan_shift: %d of %zu chains failed\n", failures, chains.size());
    return 1;
  }
  std::printf("scan_shift: all %zu chains passed in %d cycles\n", chains.size(), cycles);
  return 0;
}
