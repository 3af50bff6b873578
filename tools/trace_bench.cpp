#include <memory>
#include <sstream>
#include <string>

#include "verilated.h"
#include "Vworkload.h"
#if VM_TRACE_VCD
#include "verilated_vcd_c.h"
using Trace = VerilatedVcdC;
#else
#include "verilated_saif_c.h"
using Trace = VerilatedSaifC;
#endif

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string file = plusarg(*context, "trace_file");
    const std::string scopes = plusarg(*context, "trace_scopes");
    if (file.empty() || scopes.empty()) {
        VL_PRINTF("trace bench: +trace_file=PATH and +trace_scopes=SCOPE,SCOPE,... are both needed\n");
        return 2;
    }

    // The SAIF takes every signal, which level 0 gives whatever the scope. The VCD takes only the signals of each
    // scope itself, so that a whole workload stays small.
    const std::unique_ptr<Vworkload> top{new Vworkload{context.get(), ""}};
    Trace trace;
    top->trace(&trace, 99);
    std::istringstream list{scopes};
    for (std::string scope; std::getline(list, scope, ',');) trace.dumpvars(VM_TRACE_VCD ? 1 : 0, scope);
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
