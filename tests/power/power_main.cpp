// ============================================================================
// power_main.cpp  Gate-level bench run with a windowed SAIF dump
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(const char* name) {
    const std::string match = Verilated::commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    // Window of the dump
    const std::string file = plusarg("saif_file");
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::atof(plusarg("saif_from_ns").c_str()) * ticks_per_ns + 0.5);
    const uint64_t to = static_cast<uint64_t>(std::atof(plusarg("saif_to_ns").c_str()) * ticks_per_ns + 0.5);
    const bool wanted = !file.empty() && to > from;

    // Times in the dump count from the window's start, so that the SAIF
    // durations cover the window alone and not the run before it.
    auto saif = std::make_unique<VerilatedSaifC>();
    uint64_t start = 0;
    bool open = false;
    bool done = false;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();

        if (wanted && !open && !done && now >= from) {
            bench->trace(saif.get(), 99);
            saif->open(file.c_str());
            start = now;
            open = true;
        }
        if (open) saif->dump(now - start);

        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (open && next >= to) {
            saif->dump(to - start);
            saif->close();
            open = false;
            done = true;
        }
        context->time(next);
    }
    bench->final();

    if (wanted && !done) {
        std::fprintf(stderr, "power_main: the run ended at %llu before the window closed\n",
                     static_cast<unsigned long long>(context->time()));
        return 1;
    }
    return 0;
}
