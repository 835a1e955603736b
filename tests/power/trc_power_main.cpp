#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vtrc_power_top.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const char* saif_name = nullptr;
    for (int i = 1; i < argc; i++) {
        if (!std::strncmp(argv[i], "+saif=", 6)) saif_name = argv[i] + 6;
    }
    if (!saif_name) {
        std::fprintf(stderr, "usage: %s +test=NAME +saif=FILE\n", argv[0]);
        return 2;
    }

    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vtrc_power_top> top{new Vtrc_power_top{context.get(), "TOP"}};

    // The SAIF writer counts DURATION from time zero, so the trace is opened
    // when the window opens and is given times relative to that point.
    VerilatedSaifC saif;
    top->trace(&saif, 99);
    saif.dumpvars(99, "TOP.trc_power_top.bench.dut");
    uint64_t start = 0;
    bool opened = false;
    bool closed = false;

    while (!context->gotFinish()) {
        top->eval();
        if (!opened && top->window) {
            start = context->time();
            saif.open(saif_name);
            opened = true;
        }
        if (opened && !closed) {
            saif.dump(context->time() - start);
            if (!top->window) {
                saif.close();
                closed = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (opened && !closed) saif.close();
    top->final();
    if (!opened) std::printf("WINDOW never opened\n");
    return 0;
}
