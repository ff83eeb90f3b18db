// ============================================================================
// trace_window.cpp  Bench main that dumps one time window to VCD
// ============================================================================

#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vmatcher_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of a +name=value argument, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vmatcher_tb> top{new Vmatcher_tb{context.get(), "TOP"}};

  // Window in ns, as the bench prints it. Without +vcd_file the run is not traced.
  const std::string file = plusarg(context.get(), "vcd_file");
  const double start_ns = std::atof(plusarg(context.get(), "vcd_start_ns").c_str());
  const double end_ns = std::atof(plusarg(context.get(), "vcd_end_ns").c_str());
  const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
  const uint64_t start = static_cast<uint64_t>(start_ns * units_per_ns + 0.5);
  const uint64_t end = static_cast<uint64_t>(end_ns * units_per_ns + 0.5);

  std::unique_ptr<VerilatedVcdC> vcd;
  bool traced = file.empty();
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();

    if (!traced && !vcd && now >= start) {
      vcd.reset(new VerilatedVcdC);
      top->trace(vcd.get(), 99);
      vcd->open(file.c_str());
    }
    if (vcd) {
      vcd->dump(now);
      if (now >= end) {
        vcd->close();
        vcd.reset();
        traced = true;
      }
    }

    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (!traced) {
    VL_PRINTF("ERROR trace window %s to %s ns was not reached\n", plusarg(context.get(), "vcd_start_ns").c_str(),
              plusarg(context.get(), "vcd_end_ns").c_str());
    top->final();
    return 1;
  }
  top->final();
  return 0;
}
