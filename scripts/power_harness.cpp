#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vbench.h"

struct Window {
  std::string name;
  uint64_t start;
  uint64_t end;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get());

  // WINDOWS
  // Times are given in ns and turned into simulator ticks. The model sets
  // the time precision, so it is read only after the model is built.
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::vector<Window> windows;
  std::string folder = ".";
  for (int index = 1; index < argc; index++) {
    std::string word = argv[index];
    if (word.rfind("+window=", 0) == 0) {
      std::string text = word.substr(8);
      size_t first = text.find(':');
      size_t second = text.find(':', first + 1);
      if (first == std::string::npos || second == std::string::npos) {
        std::fprintf(stderr, "POWER HARNESS cannot read %s\n", word.c_str());
        return 2;
      }
      double start = std::atof(text.substr(first + 1, second - first - 1).c_str());
      double end = std::atof(text.substr(second + 1).c_str());
      windows.push_back({text.substr(0, first), static_cast<uint64_t>(start * ticks_per_ns),
                         static_cast<uint64_t>(end * ticks_per_ns)});
    } else if (word.rfind("+vcd_folder=", 0) == 0) {
      folder = word.substr(12);
    }
  }

  auto trace = std::make_unique<VerilatedVcdC>();
  if (!windows.empty()) {
    top->trace(trace.get(), 99);
  }

  // SIMULATION
  // A window closes at the first time step at or after its end, and the
  // next one opens in a fresh file of its own.
  size_t next = 0;
  bool open = false;
  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    if (!open && next < windows.size() && now >= windows[next].start) {
      std::string file = folder + "/" + windows[next].name + ".vcd";
      trace->open(file.c_str());
      open = true;
      std::printf("POWER HARNESS window %s opens at %.3f ns\n", windows[next].name.c_str(),
                  now / ticks_per_ns);
    }
    if (open) {
      trace->dump(now);
      if (now >= windows[next].end) {
        trace->close();
        open = false;
        std::printf("POWER HARNESS window %s closes at %.3f ns\n", windows[next].name.c_str(),
                    now / ticks_per_ns);
        next++;
      }
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }

  if (open) {
    trace->close();
  }
  top->final();
  std::printf("POWER HARNESS %zu of %zu windows written, finish %s\n", next, windows.size(),
              context->gotFinish() ? "reached" : "not reached");
  return next == windows.size() && context->gotFinish() ? 0 : 1;
}
