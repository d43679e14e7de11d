// Testbench of the pilot time stamps that the egress takes with each pair
//
// Usage: stamp_tb [--plant] [--seed N] [--quick]
// Each run is a fresh pilot_stamp with clk_adc0 (100 MHz) at one offset from the exact 4:5 ratio
// to clk_sys, from a random starting phase, or from one of ten phases across a fifth of a
// clk_adc0 cycle (2 ns) at the exact ratio. Pairs are written at 80 MS/s, read two to four clk_sys
// cycles later, and interpolated by a stand-in front end whose mu drifts and dithers across its
// wraps. Each strobe's demapped symbol comes 33 to 50 cycles later, so that its pair is looked
// up about 27 to 39 pairs after its write, as at the top level. A build fixes the delay of each
// crossing path and the falling clk_adc0 edge: build 0 has random path delays, builds 1 and 2
// move the parity by the most that the bound allows either way. A sample within 20 ps of a
// count edge takes the old or the new count at random. Every stamp after lock must lie within
// 1.0 ns of its frame's true pilot time plus one constant for all runs of its build, since the
// latency may not move with the offset or the phase.
// STAMP_TB_TRACE=1 prints every stamp.

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <type_traits>
#include <utility>
#include <vector>

#include "Vpilot_stamp.h"
#include "verilated.h"

namespace {

constexpr double kSysPs = 8000.0;
constexpr double kAdcNominalPs = 10000.0;
constexpr int kFramePositions = 356;
constexpr double kMetaPs = 20.0;
constexpr double kPathSpreadPs = 300.0;
constexpr double kDutyPs = 100.0;
constexpr double kBoundNs = 1.0;

struct Run {
    double ppm;        // clk_adc0 against clk_sys, positive when fast
    double phase_ps;   // first clk_adc0 edge
    double mu_ppm;     // drift of the front end's mu per output
    double ms;
    int build;
};

// Delay of each Gray bit and of the parity to its first flop, within the 0.3 ns that the
// crossing allows between them, and the falling clk_adc0 edge's offset from mid-cycle
struct Build {
    std::vector<double> delay;   // Gray bits 0 to 2, then the parity
    double duty_ps;
};

struct Outcome {
    Run run;
    bool locked = false;
    double lock_us = 0;
    std::vector<double> errors;   // stamp less true pilot time, ns, one per frame after lock
};

struct Strobe {
    double time_ps;     // true time of the on-time output
    int position;       // frame position of its symbol
    int64_t due_cycle;  // clk_sys cycle in which its demapped symbol leaves
};

// Designs without the parity input are driven through the Gray count alone
template <typename T, typename = void>
struct HasParity : std::false_type {};
template <typename T>
struct HasParity<T, std::void_t<decltype(std::declval<T &>().cycle_parity)>> : std::true_type {};

template <typename Dut>
void drive_parity(Dut &dut, uint32_t value) {
    if constexpr (HasParity<Dut>::value) dut.cycle_parity = value;
}

Outcome simulate(const Run &run, const Build &build, std::mt19937_64 &rng, bool trace) {
    Outcome outcome;
    outcome.run = run;
    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vpilot_stamp>(context.get());
    const double adc_ps = kAdcNominalPs / (1.0 + run.ppm * 1e-6);
    const double pair_ps = adc_ps * 1.25;

    // clk_adc0 cycle count as a flop sees it at time t
    std::uniform_int_distribution<int> coin(0, 1);
    auto count_at = [&](double t) {
        const double x = (t - run.phase_ps) / adc_ps;
        double whole = std::floor(x);
        const double from_edge = (x - whole) * adc_ps;
        if (from_edge < kMetaPs && coin(rng)) whole -= 1.0;
        else if (adc_ps - from_edge < kMetaPs && coin(rng)) whole += 1.0;
        return int64_t(whole);
    };

    dut->clk = 0;
    dut->rst = 1;
    dut->clock_present = 1;
    dut->fifo_running = 0;
    dut->pop = 0;
    dut->z_valid = 0;
    dut->symbol_valid = 0;
    dut->position_valid = 0;
    dut->frame_bytes = 0;
    dut->cycle_gray = 0;
    drive_parity(*dut, 0);
    dut->eval();

    // Pair n is sampled 1 + 5n bit periods after pair 0 and written in the clk_adc0 cycle after
    // it, with the lag in bit periods, and read 2 to 4 clk_sys cycles after its write cycle.
    // Pair 1 is the first one written after the FIFOs start in clk_sys cycle 201.
    const int64_t fifo_start = 201;
    const double pair0_ps = run.phase_ps + adc_ps / 4.0 +
                            pair_ps * std::ceil((kSysPs * double(fifo_start) - run.phase_ps) / pair_ps);
    auto pair_time = [&](int64_t n) { return pair0_ps + pair_ps * double(n); };
    auto write_cycle = [&](int64_t n) {
        return int64_t(std::ceil((pair_time(n) - run.phase_ps) / adc_ps - 1e-9));
    };

    // Front end stand-in: an output interpolates from a pair at mu, one pair on per output, two
    // when mu wraps forward and none when it wraps back, and every second output is a strobe
    std::deque<Strobe> pending;
    std::vector<double> frame_truth;    // true time of each frame's position-0 strobe
    int64_t next_pop = 1, next_output = 0, output_pair = 1, popped = 1;
    double phase = 1.0;
    std::uniform_real_distribution<double> jitter(-0.002, 0.002);
    int position = 0;
    std::deque<int64_t> pop_due;        // clk_sys cycle of each pending pop
    int64_t frame_bytes_due = -1;

    const int64_t cycles = int64_t(run.ms * 125000.0);
    for (int64_t cycle = 0; cycle < cycles; ++cycle) {
        const double now_ps = kSysPs * double(cycle);
        if (cycle == 20) dut->rst = 0;
        dut->time_now = uint32_t(cycle * 64);

        // Gray count and falling-edge parity at this clk_sys edge, each through its own path
        uint32_t gray = 0;
        for (int b = 0; b < 3; ++b) {
            const uint32_t count = uint32_t(count_at(now_ps - build.delay[b])) & 7;
            gray |= ((count ^ (count >> 1)) >> b & 1u) << b;
        }
        dut->cycle_gray = gray;
        drive_parity(*dut, uint32_t(count_at(now_ps - build.delay[3] - adc_ps / 2 - build.duty_ps)) & 1);

        // reads of the pairs written so far
        while (run.phase_ps + double(write_cycle(next_pop)) * adc_ps + 1000.0 <= now_ps && pop_due.size() < 64) {
            pop_due.push_back(cycle + 2 + int64_t(rng() % 3));
            ++next_pop;
        }
        dut->fifo_running = cycle >= fifo_start;
        dut->pop = 0;
        if (dut->fifo_running && !pop_due.empty() && pop_due.front() <= cycle) {
            const int64_t n = popped++;
            pop_due.pop_front();
            const int64_t c = write_cycle(n);
            const double lag = (run.phase_ps + double(c) * adc_ps - pair_time(n)) / (adc_ps / 4.0);
            dut->pop = 1;
            dut->pop_cycle = uint32_t(c) & 0xFFF;
            dut->pop_lag = uint32_t(std::lround(lag)) & 3;
        }

        // at most one front-end output per clk_sys cycle, six pairs behind the reads
        dut->z_valid = 0;
        dut->z_strobe = 0;
        if (dut->fifo_running && popped > output_pair + 6) {
            // the pair and mu follow a phase that drifts steadily, and mu carries a jitter that
            // does not add up, so mu dithers across its wraps as the timing loop's does
            if (next_output > 0) phase += 1.0 + run.mu_ppm * 1e-6;
            const double jittered = phase + (next_output > 0 ? jitter(rng) : 0.0);
            const int64_t pair = int64_t(std::floor(jittered));
            output_pair = pair;
            dut->z_valid = 1;
            dut->mu = uint32_t(std::lround((jittered - double(pair)) * 65536.0)) & 0xFFFF;
            const bool strobe = next_output % 2 == 0;
            dut->z_strobe = strobe;
            if (strobe) {
                Strobe s;
                s.time_ps = pair_time(output_pair) + pair_ps * double(dut->mu) / 65536.0;
                s.position = position;
                // the back end's queues hold a symbol for a varying time
                s.due_cycle = cycle + 33 + int64_t(rng() % 18);
                if (!pending.empty()) s.due_cycle = std::max(s.due_cycle, pending.back().due_cycle + 1);
                pending.push_back(s);
                position = (position + 1) % kFramePositions;
            }
            ++next_output;
        }

        // demapped symbols in strobe order
        dut->symbol_valid = 0;
        if (!pending.empty() && pending.front().due_cycle <= cycle) {
            const Strobe s = pending.front();
            pending.pop_front();
            dut->symbol_valid = 1;
            dut->position_valid = cycle > 400;
            dut->position = s.position;
            if (s.position == 0 && dut->position_valid) {
                frame_truth.push_back(s.time_ps);
                frame_bytes_due = cycle + 60;
            }
        }
        dut->frame_bytes = cycle == frame_bytes_due;

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();

        // after the edge of frame_bytes the stamp is that of the frame two before
        if (dut->locked && !outcome.locked) {
            outcome.locked = true;
            outcome.lock_us = now_ps / 1e6;
        }
        if (dut->frame_bytes && frame_truth.size() >= 3 && outcome.locked) {
            const double truth_ns = frame_truth[frame_truth.size() - 3] / 1000.0;
            const double error = double(dut->stamp) * 0.125 - truth_ns;
            outcome.errors.push_back(error);
            if (trace)
                std::printf("    %+7.1f ppm frame %zu: stamp %u, error %.3f ns\n", run.ppm, frame_truth.size() - 3,
                            dut->stamp, error);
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
    std::uniform_real_distribution<double> any_phase(0.0, kAdcNominalPs);
    const bool trace = std::getenv("STAMP_TB_TRACE") != nullptr;
    std::printf("stamp_tb: seed %" PRIu64 "%s, %s parity input\n", seed, quick ? ", quick" : "",
                HasParity<Vpilot_stamp>::value ? "with" : "without");

    // Build 0 with random delays, builds 1 and 2 with the parity off by the most the bound
    // allows either way
    std::vector<Build> builds(3);
    std::uniform_real_distribution<double> spread(0.0, kPathSpreadPs);
    for (int b = 0; b < 4; ++b) builds[0].delay.push_back(spread(rng));
    builds[0].duty_ps = 0.0;
    builds[1].delay.assign(4, kPathSpreadPs);
    builds[1].delay[3] = 0.0;
    builds[1].duty_ps = -kDutyPs;
    builds[2].delay.assign(4, 0.0);
    builds[2].delay[3] = kPathSpreadPs;
    builds[2].duty_ps = kDutyPs;

    // Offsets across the tracker's range, with the front end's mu drifting fast or slowly, and
    // ten phases across 2 ns at the exact ratio
    std::vector<Run> runs;
    const std::vector<double> offsets[] = {
        {0.3, -0.3, 2, -2, 5, -5, 20, -20, 40, -40, 100, -100, 150, -150, 200, -200},
        {0.3, -0.3, 2, -2, 20, -20, 200},
        {0.3, -0.3, 2, -2, 20, -20, -200},
    };
    const std::vector<double> quick_offsets[] = {{0.3, -2, 20}, {-0.3}, {2}};
    for (int b = 0; b < 3; ++b) {
        const std::vector<double> &list = quick ? quick_offsets[b] : offsets[b];
        const int phases = quick ? (b == 0 ? 2 : 0) : 10;
        for (int p = 0; p < phases; ++p)
            runs.push_back({0.0, 200.0 * p + 37.0, p % 2 ? 3.0 : -100.0, 2.5, b});
        int k = 0;
        for (double ppm : list) {
            const double ms = std::fabs(ppm) < 1.0 ? 8.0 : std::fabs(ppm) < 10.0 ? 5.0 : 2.5;
            runs.push_back({ppm, any_phase(rng), k++ % 2 ? 100.0 : -0.3, quick ? std::min(ms, 5.0) : ms, b});
        }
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
                for (double e : o.errors) {
                    total += e;
                    ++count;
                }
        constant[b] = count ? total / double(count) : 0.0;
    }
    if (plant && !outcomes.empty() && outcomes.back().errors.size() > 20) outcomes.back().errors[20] += 2.0;

    int passed = 0, failed = 0;
    auto check = [&](bool ok, const char *text) {
        if (ok) ++passed;
        else {
            ++failed;
            std::printf("  FAIL %s\n", text);
        }
    };
    double worst = 0;
    size_t stamps = 0;
    bool all_locked = true, enough = true;
    std::printf("  constants of builds 0 to 2: %.3f, %.3f, %.3f ns; error about them after lock, per run:\n",
                constant[0], constant[1], constant[2]);
    for (const Outcome &o : outcomes) {
        double low = 0, high = 0, mean = 0;
        const double c = constant[o.run.build];
        if (!o.errors.empty()) {
            low = *std::min_element(o.errors.begin(), o.errors.end()) - c;
            high = *std::max_element(o.errors.begin(), o.errors.end()) - c;
            for (double e : o.errors) mean += e;
            mean = mean / double(o.errors.size()) - c;
        }
        worst = std::max({worst, -low, high});
        all_locked &= o.locked;
        enough &= o.errors.size() >= 100;
        stamps += o.errors.size();
        std::printf("  build %d, %+6.1f ppm, phase %5.2f ns, mu %+6.1f ppm: lock at %4.0f us, %4zu stamps, "
                    "%+.3f to %+.3f ns, mean %+.3f ns%s\n",
                    o.run.build, o.run.ppm, o.run.phase_ps / 1000.0, o.run.mu_ppm, o.lock_us, o.errors.size(), low,
                    high, mean, std::max(-low, high) > kBoundNs ? "  over 1.0 ns" : "");
    }
    char text[160];
    std::snprintf(text, sizeof text, "every run locks (%zu runs)", outcomes.size());
    check(all_locked, text);
    check(enough, "at least 100 stamps after lock in every run");
    std::snprintf(text, sizeof text, "every stamp after lock within 1.0 ns of the true pilot time plus the constant "
                  "(%zu stamps, worst %.3f ns)", stamps, worst);
    check(worst <= kBoundNs, text);
    std::printf("stamp_tb: %d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
