// C++ main of the side-by-side harness that scripts/side_by_side.py generates. It runs the clock
// until the harness has compared +cycles=N cycles or reports a mismatch.
// exit status: 0 all cycles compared equal, 2 a mismatch, 1 anything else
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vside_by_side.h"
#include "verilated.h"

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  const char* argument = context->commandArgsPlusMatch("cycles=");
  if (argument == nullptr || std::strlen(argument) <= std::strlen("+cycles=")) {
    std::fprintf(stderr, "SIDE BY SIDE ERROR: +cycles=N is missing\n");
    return 1;
  }
  const unsigned long long target = std::strtoull(argument + std::strlen("+cycles="), nullptr, 10);
  // the flush and the reset pulses are not compared, so allow a margin of clock cycles
  const unsigned long long limit = target + target / 10 + 1000;

  const std::unique_ptr<Vside_by_side> top{new Vside_by_side{context.get()}};
  unsigned long long clocks = 0;
  top->clk = 1;
  top->eval();
  while (top->compared < target && !top->mismatch && !context->gotFinish() && clocks < limit) {
    top->clk = 0;
    top->eval();
    context->timeInc(1);
    top->clk = 1;
    top->eval();
    context->timeInc(1);
    clocks++;
  }
  top->final();

  if (top->mismatch) {
    std::printf("SIDE BY SIDE FAIL: mismatch after %llu cycles compared\n",
                static_cast<unsigned long long>(top->compared));
    return 2;
  }
  if (top->compared < target) {
    std::printf("SIDE BY SIDE ERROR: stopped after %llu of %llu cycles\n",
                static_cast<unsigned long long>(top->compared), target);
    return 1;
  }
  if (!top->counts_seen) {
    std::printf("SIDE BY SIDE ERROR: an event of the unit's counts never happened\n");
    return 1;
  }
  std::printf("SIDE BY SIDE PASS: %llu cycles compared (%llu clock cycles run)\n",
              static_cast<unsigned long long>(top->compared), clocks);
  return 0;
}
