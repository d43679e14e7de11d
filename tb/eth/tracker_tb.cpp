// Testbench of the ingress phase tracker against the true phase of clk_eth_rx
//
// Usage: tracker_tb [--plant] [--seed N] [--quick]
// Each run is a fresh tracker with clk_eth_rx at one offset from the exact 5:4 ratio, from a
// random starting phase, or from one of eight phases across the 2 ns bins at 5:4 exactly. A
// build fixes the delay of each crossing path and the clk_dac duty cycle: build 0 has random
// path delays, builds 1 and 2 move the falling sample by the most that the bound allows either
// way. A sample within 20 ps of a count edge takes the old or the new count at random. Every
// estimate after lock must lie within 1.0 ns of the true phase plus one constant for all runs
// of its build, since the latency may not move with the offset or the phase.
// TRACKER_TB_TRACE=N prints the error averaged over N clk_dac cycles through each run.

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <vector>

#include "Vphase_tracker.h"
#include "verilated.h"

namespace {

constexpr double kDacNs = 10.0;
constexpr double kRxNs = 8.0;
constexpr double kMetaNs = 0.02;
constexpr double kPathSpreadNs = 0.3;

struct Run {
    double ppm;        // clk_eth_rx against clk_dac, positive when fast
    double phase_ns;   // first clk_eth_rx edge after the first clk_dac edge
    double ms;
    int build;         // index into the builds below
};

// A build fixes the delay of each Gray bit and of the parity to its first flop, within the
// 0.3 ns that the crossing allows between them, and the falling clk_dac edge's offset from
// mid-cycle, within 0.1 ns
struct Build {
    std::vector<double> delay;   // Gray bits 0 to 15, then the parity
    double skew_ns;
};

struct Outcome {
    Run run;
    bool locked = false;
    bool lost = false;
    double lock_us = 0;
    std::vector<float> errors;   // estimate less true phase after lock, ns, one per clk_dac cycle
};

Outcome simulate(const Run &run, const Build &build, std::mt19937_64 &rng, long trace) {
    Outcome outcome;
    outcome.run = run;
    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vphase_tracker>(context.get());
    const double rx_ns = kRxNs / (1.0 + run.ppm * 1e-6);

    // Count of clk_eth_rx cycles as a flop sees it at time t
    std::uniform_int_distribution<int> coin(0, 1);
    auto count_at = [&](double t) {
        const double x = (t - run.phase_ns) / rx_ns + 1.0;
        double whole = std::floor(x);
        const double from_edge = (x - whole) * rx_ns;
        if (from_edge < kMetaNs && coin(rng)) whole -= 1.0;
        else if (rx_ns - from_edge < kMetaNs && coin(rng)) whole += 1.0;
        return uint32_t(int64_t(whole)) & 0xFFFF;
    };
    const std::vector<double> &delay = build.delay;
    auto present_at = [&](double t) {
        uint32_t gray = 0;
        for (int b = 0; b < 16; ++b) {
            const uint32_t count = count_at(t - delay[b]);
            gray |= ((count ^ (count >> 1)) >> b & 1u) << b;
        }
        dut->count_gray = gray;
        dut->count_parity = count_at(t - delay[16]) & 1;
    };
    auto present = [&](uint32_t count) {
        dut->count_gray = count ^ (count >> 1);
        dut->count_parity = count & 1;
    };

    dut->clk = 0;
    dut->rst = 1;
    present(0);
    dut->eval();
    const long cycles = long(run.ms * 1e6 / kDacNs);
    double sum = 0;
    long summed = 0;
    for (long k = 0; k < cycles; ++k) {
        const double t = kDacNs * double(k);
        if (k == 10) dut->rst = 0;
        present_at(t);
        dut->clk = 1;
        dut->eval();
        present_at(t + kDacNs / 2 + build.skew_ns);
        dut->clk = 0;
        dut->eval();

        // the estimate after the rising edge against the true position at that edge
        const double truth = (t - run.phase_ns) / rx_ns + 1.0;
        double error = double(dut->phase) / 64.0 - std::fmod(truth, 65536.0);
        error -= 65536.0 * std::round(error / 65536.0);
        if (dut->locked && !outcome.locked) {
            outcome.locked = true;
            outcome.lock_us = t / 1000.0;
        }
        if (outcome.locked) {
            outcome.lost |= !dut->locked;
            outcome.errors.push_back(float(error * rx_ns));
        }
        if (trace > 0 && outcome.locked) {
            sum += error * rx_ns;
            if (++summed == trace) {
                std::printf("    %+9.3f ppm %.2f ns  t %9.2f us  error %+.4f ns\n", run.ppm, run.phase_ns, t / 1000.0,
                            sum / double(summed));
                sum = 0;
                summed = 0;
            }
        }
    }
    dut->final();
    return outcome;
}

}  // namespace

int main(int argc, char **argv) {
    bool plant = false, quick = false;
    uint64_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--plant")) plant = true;
        else if (!std::strcmp(argv[i], "--quick")) quick = true;
        else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    }
    std::mt19937_64 rng(seed);
    std::uniform_real_distribution<double> any_phase(0.0, kRxNs);
    const char *trace_env = std::getenv("TRACKER_TB_TRACE");
    const long trace = trace_env ? std::atol(trace_env) : 0;
    std::printf("tracker_tb: seed %" PRIu64 "\n", seed);

    // Build 0 with random delays, builds 1 and 2 with the falling sample off by the most the
    // bound allows either way
    std::vector<Build> builds(3);
    std::uniform_real_distribution<double> spread(0.0, kPathSpreadNs);
    for (int b = 0; b < 17; ++b) builds[0].delay.push_back(spread(rng));
    builds[0].skew_ns = 0.0;
    builds[1].delay.assign(17, kPathSpreadNs);
    builds[1].delay[16] = 0.0;
    builds[1].skew_ns = 0.1;
    builds[2].delay.assign(17, 0.0);
    builds[2].delay[16] = kPathSpreadNs;
    builds[2].skew_ns = -0.1;

    // Offsets across the tracker's range, small ones near 5:4, and eight phases at 5:4 exactly
    std::vector<Run> runs;
    const double length_ms = quick ? 1.0 : 3.0;
    const std::vector<double> offsets[] = {
        {0.3, -0.3, 2, -2, 5, -5, 20, -20, 40, -40, 100, -100, 150, -150, 200, -200},
        {2, -2, 20, -20, 200},
        {2, -2, 20, -20, -200},
    };
    for (int b = 0; b < 3; ++b) {
        for (int p = 0; p < 8; ++p) runs.push_back({0.0, 0.25 * p + 0.1, 0.4, b});
        for (double ppm : offsets[b]) runs.push_back({ppm, any_phase(rng), length_ms, b});
    }
    std::vector<Outcome> outcomes;
    for (const Run &run : runs) outcomes.push_back(simulate(run, builds[run.build], rng, trace));

    // One constant for every run of a build
    std::vector<double> constant(builds.size(), 0.0);
    for (size_t b = 0; b < builds.size(); ++b) {
        double total = 0;
        size_t count = 0;
        for (const Outcome &o : outcomes)
            if (o.run.build == int(b))
                for (float e : o.errors) {
                    total += e;
                    ++count;
                }
        constant[b] = count ? total / double(count) : 0.0;
    }
    if (plant && !outcomes.empty() && !outcomes.back().errors.empty()) outcomes.back().errors.back() += 2.0f;

    int passed = 0, failed = 0;
    auto check = [&](bool ok, const char *text) {
        if (ok) ++passed;
        else {
            ++failed;
            std::printf("  FAIL %s\n", text);
        }
    };
    double worst = 0;
    bool all_locked = true, none_lost = true;
    std::printf("  constants of builds 0 to 2: %.3f, %.3f, %.3f ns; error about them after lock, per run:\n",
                constant[0], constant[1], constant[2]);
    for (const Outcome &o : outcomes) {
        double low = 0, high = 0, mean = 0;
        const double c = constant[o.run.build];
        if (!o.errors.empty()) {
            low = *std::min_element(o.errors.begin(), o.errors.end()) - c;
            high = *std::max_element(o.errors.begin(), o.errors.end()) - c;
            for (float e : o.errors) mean += e;
            mean = mean / double(o.errors.size()) - c;
        }
        worst = std::max({worst, -low, high});
        all_locked &= o.locked;
        none_lost &= !o.lost;
        std::printf("  build %d, %+6.1f ppm, phase %.2f ns: lock at %5.1f us, %+.3f to %+.3f ns, mean %+.3f ns%s\n",
                    o.run.build, o.run.ppm, o.run.phase_ns, o.lock_us, low, high, mean,
                    std::max(-low, high) > 1.0 ? "  over 1.0 ns" : "");
    }
    char text[160];
    std::snprintf(text, sizeof text, "every run locks (%zu runs)", outcomes.size());
    check(all_locked, text);
    check(none_lost, "no run loses lock once it has it");
    std::snprintf(text, sizeof text, "every estimate after lock within 1.0 ns of the true phase plus the constant "
                  "(worst %.3f ns)", worst);
    check(worst <= 1.0, text);
    std::printf("tracker_tb: %d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
