#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vworkload.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string file = plusarg(*context, "saif_file");
    const std::string scope = plusarg(*context, "saif_scope");
    if (file.empty() || scope.empty()) {
        VL_PRINTF("saif bench: +saif_file=PATH and +saif_scope=SCOPE are both needed\n");
        return 2;
    }

    const std::unique_ptr<Vworkload> top{new Vworkload{context.get(), ""}};
    VerilatedSaifC trace;
    top->trace(&trace, 99);
    trace.dumpvars(0, scope);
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
