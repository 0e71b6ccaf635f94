#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vdesign.h"
#include "verilated.h"

static uint64_t plusarg(VerilatedContext& context, const char* name, uint64_t fallback) {
    std::string match = context.commandArgsPlusMatch(name);
    std::string prefix = std::string("+") + name + "=";
    if (match.rfind(prefix, 0) != 0) return fallback;
    return std::strtoull(match.c_str() + prefix.size(), nullptr, 0);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto design = std::make_unique<Vdesign>(context.get());

    const uint64_t cycles = plusarg(*context, "cycles", 0);
    const unsigned chains = plusarg(*context, "chains", 0);
    uint64_t state = plusarg(*context, "seed", 1) * 0x9e3779b97f4a7c15ull + 1;
    if (cycles == 0 || chains == 0 || chains > 32) {
        std::fprintf(stderr, "scan_shift_tb: give +cycles=N and +chains=N (1 to 32)\n");
        return 2;
    }
    const uint32_t mask = chains == 32 ? 0xffffffffu : (1u << chains) - 1;

    auto edge = [&]() {
        design->clk = 0;
        design->eval();
        design->clk = 1;
        design->eval();
    };

    // functional reset, then released
    design->scan_en = 0;
    design->scan_in = 0;
    design->rst_n = 0;
    for (int cycle = 0; cycle < 8; cycle++) edge();
    design->rst_n = 1;
    for (int cycle = 0; cycle < 8; cycle++) edge();

    // shift: scan_out is sampled before the edge that takes the new scan_in
    design->scan_en = 1;
    for (uint64_t cycle = 0; cycle < cycles; cycle++) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        const uint32_t pattern = static_cast<uint32_t>(state >> 11) & mask;
        design->scan_in = pattern;
        design->clk = 0;
        design->eval();
        const uint32_t observed = static_cast<uint32_t>(design->scan_out) & mask;
        std::printf("shift %x %x\n", pattern, observed);
        design->clk = 1;
        design->eval();
    }

    design->final();
    std::printf("scan_shift_tb: %llu shift cycles done\n", static_cast<unsigned long long>(cycles));
    return 0;
}
