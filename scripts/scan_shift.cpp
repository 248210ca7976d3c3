// Scan shift harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>

#include "Vscan.h"
#include "verilated.h"

static void set_clocks(Vscan* top, int level) {
    top->core_clk = level;
#ifdef SCAN_TOP_LEVEL
    top->link_clk = level;
#endif
    top->eval();
}

int main(int argc, char** argv) {
    if (argc != 4) {
        std::fprintf(stderr, "usage: %s PATTERN OUTPUT SEED\n", argv[0]);
        return 2;
    }
    std::ifstream pattern(argv[1]);
    std::ofstream output(argv[2]);
    if (!pattern || !output) {
        std::fprintf(stderr, "scan shift: cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    // Start every flop from a random state
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(std::atoi(argv[3]));
    auto top = std::make_unique<Vscan>(context.get());

    // Hold shift mode with every reset input released
    top->scan_en = 1;
    top->core_rst_n = 1;
#ifdef SCAN_TOP_LEVEL
    top->test_mode = 1;
    top->axi_rst_n = 1;
    top->link_rst_n = 1;
#endif
    set_clocks(top.get(), 0);
    set_clocks(top.get(), 0);

    // Apply one pattern line a cycle and record the scan outputs before the rising edge
    std::string line;
    long cycles = 0;
    while (std::getline(pattern, line)) {
        if (line.size() != SCAN_WIDTH) {
            std::fprintf(stderr, "scan shift: pattern line %ld has %zu bits\n", cycles + 1, line.size());
            return 2;
        }
        uint32_t bits = std::stoul(line, nullptr, 2);
        set_clocks(top.get(), 0);
        top->scan_in = bits;
        top->eval();
        uint32_t out = top->scan_out;
        for (int bit = SCAN_WIDTH - 1; bit >= 0; --bit) {
            output << ((out >> bit) & 1u);
        }
        output << '\n';
        set_clocks(top.get(), 1);
        ++cycles;
    }
    top->final();
    std::printf("scan shift: %ld cycles\n", cycles);
    return 0;
}
