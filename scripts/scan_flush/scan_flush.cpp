#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vmstx.h"
#include "verilated.h"

// MARGIN is the overlap that the correlation needs before a delay counts as found.
static const int MARGIN = 64;
static const int EXTRA = 2 * MARGIN;
static const int CHAINS = 9;
static const char *CLOCK_NAMES[] = {"core_clk", "fab_clk"};

struct Chain {
  int index;
  std::string clock;
  int length;
  std::vector<uint8_t> sent;
  std::vector<uint8_t> seen;
};

static uint64_t next_random(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

static int measured_length(const Chain &chain, int cycles) {
  for (int delay = 0; delay <= cycles - MARGIN; delay++) {
    bool match = true;
    for (int cycle = delay; cycle < cycles && match; cycle++) {
      match = chain.seen[cycle] == chain.sent[cycle - delay];
    }
    if (match) return delay;
  }
  return -1;
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vmstx>(context.get());

  uint8_t *scan_in[CHAINS] = {&top->scan_in_0, &top->scan_in_1, &top->scan_in_2, &top->scan_in_3, &top->scan_in_4,
                              &top->scan_in_5, &top->scan_in_6, &top->scan_in_7, &top->scan_in_8};
  uint8_t *scan_out[CHAINS] = {&top->scan_out_0, &top->scan_out_1, &top->scan_out_2, &top->scan_out_3,
                               &top->scan_out_4, &top->scan_out_5, &top->scan_out_6, &top->scan_out_7,
                               &top->scan_out_8};

  // CHAIN TABLE
  // Each argument is index:clock:length, taken from the chain report.
  std::vector<Chain> chains;
  bool listed[CHAINS] = {};
  for (int arg = 1; arg < argc; arg++) {
    char clock[64];
    int index, length;
    if (std::sscanf(argv[arg], "%d:%63[^:]:%d", &index, clock, &length) != 3 || index < 0 || index >= CHAINS ||
        listed[index] || length < 1 || (std::strcmp(clock, CLOCK_NAMES[0]) && std::strcmp(clock, CLOCK_NAMES[1]))) {
      std::fprintf(stderr, "scan flush: bad chain entry '%s'\n", argv[arg]);
      return 2;
    }
    listed[index] = true;
    chains.push_back({index, clock, length, {}, {}});
  }
  for (int index = 0; index < CHAINS; index++) {
    if (!listed[index]) {
      std::fprintf(stderr, "scan flush: chain %d is missing from the report\n", index);
      return 2;
    }
  }

  // PATTERNS
  int longest = 0;
  for (auto &chain : chains) longest = chain.length > longest ? chain.length : longest;
  int cycles = longest + EXTRA;
  for (auto &chain : chains) {
    uint64_t state = 0x9e3779b97f4a7c15ull * (chain.index + 1);
    for (int cycle = 0; cycle < cycles; cycle++) chain.sent.push_back(next_random(state) >> 63);
  }

  // SHIFT MODE
  // Resets stay deasserted and both clocks start low, so every clock gate latch is open from the first edge.
  top->scan_en = 1;
  top->test_mode = 1;
  top->core_rst_n = 1;
  top->fab_rst_n = 1;
  top->core_clk = 0;
  top->fab_clk = 0;
  top->eval();

  // SHIFT
  // One clock runs at a time, so a chain on another clock than its report entry stays still and fails.
  uint8_t *clock_ports[] = {&top->core_clk, &top->fab_clk};
  for (int clock = 0; clock < 2; clock++) {
    for (int cycle = 0; cycle < cycles; cycle++) {
      for (auto &chain : chains) {
        if (chain.clock != CLOCK_NAMES[clock]) continue;
        chain.seen.push_back(*scan_out[chain.index] & 1);
        *scan_in[chain.index] = chain.sent[cycle];
      }
      top->eval();
      *clock_ports[clock] = 1;
      top->eval();
      *clock_ports[clock] = 0;
      top->eval();
    }
  }
  top->final();

  // RESULTS
  int passed = 0, failed = 0;
  std::printf("scan flush: %d shift cycles per chain\n", cycles);
  std::printf("%-6s %-9s %8s %9s  %s\n", "chain", "clock", "report", "measured", "result");
  for (auto &chain : chains) {
    int measured = measured_length(chain, cycles);
    bool pass = measured == chain.length;
    std::string shown = measured < 0 ? "none" : std::to_string(measured);
    std::printf("%-6d %-9s %8d %9s  %s\n", chain.index, chain.clock.c_str(), chain.length, shown.c_str(),
                pass ? "pass" : "FAIL");
    pass ? passed++ : failed++;
  }
  std::printf("scan flush: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
