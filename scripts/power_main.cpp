#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vbench.h"

struct Window {
    std::string path;
    double start_ns;
    double end_ns;
};

// +power_window=FILE,START_NS,END_NS, once per window, in time order
static std::vector<Window> windows_of(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string key = "+power_window=";
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument.rfind(key, 0) != 0) continue;
        std::string value = argument.substr(key.size());
        size_t first = value.find(',');
        size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power: cannot read %s\n", argv[i]);
            std::exit(2);
        }
        windows.push_back({value.substr(0, first), std::atof(value.substr(first + 1, second - first - 1).c_str()),
                           std::atof(value.substr(second + 1).c_str())});
    }
    return windows;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "");
    const std::vector<Window> windows = windows_of(argc, argv);
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());

    // WINDOWED ACTIVITY
    VerilatedSaifC* trace = nullptr;
    size_t next = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!trace && next < windows.size() && now >= windows[next].start_ns * units_per_ns) {
            trace = new VerilatedSaifC;
            bench->trace(trace, 99);
            trace->open(windows[next].path.c_str());
            std::printf("power: window %s opened at %.0f ns\n", windows[next].path.c_str(), now / units_per_ns);
        }
        if (trace) {
            trace->dump(now);
            if (now >= windows[next].end_ns * units_per_ns) {
                trace->close();
                delete trace;
                trace = nullptr;
                std::printf("power: window %s closed at %.0f ns\n", windows[next].path.c_str(), now / units_per_ns);
                next++;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (trace) {
        trace->close();
        delete trace;
        std::printf("power: window %s cut short by the end of the run\n", windows[next].path.c_str());
        return 1;
    }
    bench->final();
    return next == windows.size() ? 0 : 1;
}
