#include <memory>
#include <sstream>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vaccess.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string file = plusarg(*context, "vcd_file");
    const std::string scopes = plusarg(*context, "vcd_scopes");
    if (file.empty() || scopes.empty()) {
        VL_PRINTF("vcd bench: +vcd_file=PATH and +vcd_scopes=SCOPE,SCOPE,... are both needed\n");
        return 2;
    }

    // Only the signals of each scope itself are traced, so that a whole workload stays small.
    const std::unique_ptr<Vaccess> top{new Vaccess{context.get(), ""}};
    VerilatedVcdC trace;
    top->trace(&trace, 99);
    std::istringstream list{scopes};
    for (std::string scope; std::getline(list, scope, ',');) trace.dumpvars(1, scope);
    trace.open(file.c_str());

    while (!context->gotFinish()) {
        top->eval();
        trace.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    trace.close();
    return context->gotFinish() ? 0 : 1;
}
