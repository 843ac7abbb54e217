// ----------------------------------------------------------------
// power_main.cpp   Bench driver with a window of switching activity
// ----------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtfe_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vtfe_tb>(context.get(), "");

    // Window in clk_core cycles
    const std::string file = plusarg(context.get(), "activity");
    const std::string first_text = plusarg(context.get(), "activity_from");
    const std::string count_text = plusarg(context.get(), "activity_cycles");
    const std::string period_text = plusarg(context.get(), "period_ns");
    const double period_ns = period_text.empty() ? 6.25 : std::atof(period_text.c_str());
    const long first = first_text.empty() ? 0 : std::atol(first_text.c_str());
    const long count = count_text.empty() ? 0 : std::atol(count_text.c_str());
    if (!file.empty() && count <= 0) {
        std::fprintf(stderr, "ACTIVITY FAIL: +activity needs +activity_cycles\n");
        return 1;
    }

    // The window is bounded by falling edges of clk_core, so it holds
    // exactly count rising edges.
    uint64_t per_ns = 1;
    for (int digit = context->timeprecision(); digit < -9; ++digit) per_ns *= 10;
    const uint64_t window_start = static_cast<uint64_t>(first * period_ns * per_ns + 0.5);
    const uint64_t window_stop = static_cast<uint64_t>((first + count) * period_ns * per_ns + 0.5);
    VerilatedSaifC trace;
    uint64_t opened_at = 0;
    bool done = file.empty();

    // Simulation loop
    // The trace counts from its opening, so it takes times relative to the
    // window start, and the file's DURATION is the window's length.
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!done && !trace.isOpen() && now >= window_start) {
            bench->trace(&trace, 99);
            trace.dumpvars(99, "tfe_tb.dut");
            trace.open(file.c_str());
            opened_at = now;
            std::printf("ACTIVITY window opened at %llu, cycles %ld to %ld\n",
                        static_cast<unsigned long long>(now), first, first + count);
        }
        if (trace.isOpen()) trace.dump(now - opened_at);
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (trace.isOpen() && next > window_stop) {
            if (window_stop > now) trace.dump(window_stop - opened_at);
            trace.close();
            done = true;
            std::printf("ACTIVITY window closed at %llu, %llu long\n",
                        static_cast<unsigned long long>(window_stop),
                        static_cast<unsigned long long>(window_stop - opened_at));
        }
        context->time(next);
    }

    // A run that ends inside the window leaves no file.
    if (!done) {
        std::fprintf(stderr, "ACTIVITY FAIL: the run ended before the window closed\n");
        if (trace.isOpen()) trace.close();
        std::remove(file.c_str());
        bench->final();
        return 1;
    }
    bench->final();
    return 0;
}
