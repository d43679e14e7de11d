// Top-level testbench cases
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>

#include "Vtop_tb.h"
#include "board.h"
#include "cases.h"

using namespace top;

namespace {

struct CaseEntry {
    const char *name;
    int (*run)(const CaseOptions &);
    const char *summary;
};

const CaseEntry kCases[] = {
    {"top-host", case_host, "register reset values, access types, error codes, FIR banks, control lines"},
    {"top-host-first", case_host_first, "first transfer after power-on, HOST and SYS resets (R4), CS_n at 5 and 10 ns"},
    {"top-r9", case_r9, "register read whose ADC clock stops mid-access, then normal accesses (R9), DAC clock loss"},
    {"top-adc", case_adc, "ADC samples through the lanes, captures and FIFOs to the snapshot window, bit for bit"},
    {"top-tx", case_tx, "transmit path bit-exact at the DAC pins with frames, errors and waits"},
    {"top-tx-wait", case_tx_wait, "ingress wait against the SFD with RXC at offsets across +-200 ppm"},
    {"top-resets", case_resets, "each domain reset alone in mid-traffic, access in the first cycle after"},
    {"top-link", case_link, "acquisition over the air and traffic through the whole link (long)"},
    {"top-link-egress", case_link_egress, "the first frame after power-up, a dropout and a fade, whole at the latency"},
    {"top-lengths", case_lengths, "back-to-back frames of every length at line rate, each at the link's latency"},
    {"top-link-resets", case_link_resets, "each domain reset alone on a running link, row by row of the reset table"},
    {"top-link-fade", case_fade, "rain fade and ADC clock stop, re-acquisition and latency, every bit slip"},
    {"top-link-centres", case_centres, "ADC instants on the far end's symbol centres, 1 ppm across them and 0 ppm on them"},
    {"top-counters", case_counters, "every counter of the Interface document counts at the top level"},
    {"top-soak", case_soak, "mixed traffic through re-acquisitions of mixed causes, the mean latency kept (long)"},
    {"top-rates", case_rates, "rates at the ports with line-rate ingress, and the latency (long)"},
    {"top-dac-trim", case_dac_trim, "edge clocks 3 ns late rotate the DAC words, DAC_TRIM over QSPI restores them"},
};

void usage() {
    std::printf("usage: top_tb CASE [--seed N] [--plant FAULT] [--quick] [+verilator args]\n");
    for (const CaseEntry &entry : kCases) std::printf("  %-16s %s\n", entry.name, entry.summary);
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    CaseOptions options;
    options.argc = argc;
    options.argv = argv;
    const std::string name = argv[1];
    for (int i = 2; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) options.seed = std::strtoull(argv[++i], nullptr, 0);
        else if (!std::strcmp(argv[i], "--plant") && i + 1 < argc) options.plant = argv[++i];
        else if (!std::strcmp(argv[i], "--quick")) options.quick = true;
        else if (!std::strcmp(argv[i], "--part") && i + 1 < argc) options.part = argv[++i];
    }
    for (const CaseEntry &entry : kCases) {
        if (name != entry.name) continue;
        std::printf("%s: seed %llu%s%s\n", entry.name, static_cast<unsigned long long>(options.seed),
                    options.plant.empty() ? "" : ", planted fault ", options.plant.c_str());
        const auto start = std::chrono::steady_clock::now();
        const int failed = entry.run(options);
        const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::printf("%s: wall time %.1f s\n", entry.name, seconds);
        return failed ? 1 : 0;
    }
    usage();
    return 2;
}
