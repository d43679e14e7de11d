// Testbench of the pilot time stamps that the egress takes with each pair
//
// Usage: stamp_tb [--plant] [--seed N]
// Pairs are written at 80 MS/s on clk_adc0 (100 MHz, +70 ppm against clk_sys), read two to four
// clk_sys cycles later, and interpolated by a stand-in front end whose mu drifts by 100 ppm of
// a pair per output with some jitter, so that it dithers across its wraps. Each strobe's
// demapped symbol comes 33 to 50 cycles later, so that its pair is looked up about 27 to 39
// pairs after its write, as at the top level. Every stamp must lie within 1.5 ns of the true
// time of its frame's position-0 strobe plus a constant.

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vpilot_stamp.h"
#include "verilated.h"

namespace {

constexpr double kSysPs = 8000.0;
constexpr double kAdcPs = 10000.0 * (1.0 + 70e-6);
constexpr double kPairPs = kAdcPs * 1.25;
constexpr int kFramePositions = 356;

struct Strobe {
    double time_ps;     // true time of the on-time output
    int position;       // frame position of its symbol
    int64_t due_cycle;  // clk_sys cycle in which its demapped symbol leaves
};

}  // namespace

int main(int argc, char **argv) {
    bool plant = false;
    uint64_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--plant")) plant = true;
        else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    }
    std::mt19937_64 rng(seed);
    std::printf("stamp_tb: seed %" PRIu64 "\n", seed);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vpilot_stamp>(context.get());
    dut->clk = 0;
    dut->rst = 1;
    dut->clock_present = 1;
    dut->fifo_running = 0;
    dut->pop = 0;
    dut->z_valid = 0;
    dut->symbol_valid = 0;
    dut->position_valid = 0;
    dut->frame_bytes = 0;
    dut->eval();

    // Pair n is sampled at 1 + 5n bit periods and written in the clk_adc0 cycle after it, with
    // the lag in bit periods, and read 2 to 4 clk_sys cycles after its write cycle
    const double pair0_ps = kAdcPs / 4.0;
    auto pair_time = [&](int64_t n) { return pair0_ps + kPairPs * double(n); };
    auto write_cycle = [&](int64_t n) { return int64_t(std::ceil(pair_time(n) / kAdcPs - 1e-9)); };

    // Front end stand-in: an output interpolates from a pair at mu, one pair on per output, two
    // when mu wraps forward and none when it wraps back, and every second output is a strobe
    std::deque<Strobe> pending;
    std::vector<double> frame_truth;    // true time of each frame's position-0 strobe
    int64_t next_pop = 1, next_output = 0, output_pair = 1;
    double mu = 0.0, phase = 1.0;
    const double mu_rate = 100e-6;
    std::uniform_real_distribution<double> jitter(-0.002, 0.002);
    int position = 0;
    std::deque<int64_t> pop_due;        // clk_sys cycle of each pending pop
    int64_t frame_bytes_due = -1;

    int checked = 0, bad = 0;
    double worst = 0, offset = 0;
    bool offset_set = false;
    std::vector<double> errors;

    const int64_t cycles = 125000 * 12;   // 12 ms of clk_sys
    for (int64_t cycle = 0; cycle < cycles; ++cycle) {
        const double now_ps = kSysPs * double(cycle);
        if (cycle == 20) dut->rst = 0;
        dut->time_now = uint32_t(cycle * 64);

        // clk_adc0 cycle count as the synchronizer sees it at this clk_sys edge
        const int64_t adc_count = int64_t(std::floor(now_ps / kAdcPs));
        const uint32_t count3 = uint32_t(adc_count) & 7;
        dut->cycle_gray = count3 ^ (count3 >> 1);

        // reads of the pairs written so far
        while (write_cycle(next_pop) * kAdcPs + 1000.0 <= now_ps && pop_due.size() < 64) {
            pop_due.push_back(cycle + 2 + int64_t(rng() % 3));
            ++next_pop;
        }
        dut->fifo_running = cycle > 200;
        dut->pop = 0;
        static int64_t popped = 1;
        if (dut->fifo_running && !pop_due.empty() && pop_due.front() <= cycle) {
            const int64_t n = popped++;
            pop_due.pop_front();
            const int64_t c = write_cycle(n);
            const double lag = (double(c) * kAdcPs - pair_time(n)) / (kAdcPs / 4.0);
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
            if (next_output > 0) phase += 1.0 + mu_rate;
            const double jittered = phase + (next_output > 0 ? jitter(rng) : 0.0);
            const int64_t pair = int64_t(std::floor(jittered));
            mu = jittered - double(pair);
            output_pair = pair;
            dut->z_valid = 1;
            dut->mu = uint32_t(std::lround(mu * 65536.0)) & 0xFFFF;
            const bool strobe = next_output % 2 == 0;
            dut->z_strobe = strobe;
            if (strobe) {
                Strobe s;
                s.time_ps = pair_time(output_pair) + kPairPs * double(dut->mu) / 65536.0;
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
        if (dut->frame_bytes && frame_truth.size() >= 3 && dut->locked) {
            const double truth_units = frame_truth[frame_truth.size() - 3] / 125.0;
            const double got = double(dut->stamp);
            const double error = got - truth_units;
            if (!offset_set) {
                offset = error;
                offset_set = true;
            }
            double deviation = (error - offset) * 0.125;
            if (plant && checked == 20) deviation += 3.0;
            errors.push_back(deviation);
            if (std::getenv("STAMP_TB_TRACE"))
                std::printf("    frame %zu: truth %.1f units, stamp %u, deviation %.2f ns\n", frame_truth.size() - 3,
                            truth_units, dut->stamp, deviation);
            worst = std::max(worst, std::fabs(deviation));
            if (std::fabs(deviation) > 1.5) {
                if (bad < 6)
                    std::printf("  frame %zu: stamp %.1f ns from the true pilot time plus the constant\n",
                                frame_truth.size() - 3, deviation);
                ++bad;
            }
            ++checked;
        }

    }

    std::printf("  %d stamps after lock, constant %.1f ns, worst %.2f ns about it\n", checked, offset * 0.125, worst);
    int passed = 0, failed = 0;
    auto check = [&](bool ok, const char *what) {
        if (ok) ++passed;
        else { ++failed; std::printf("  FAIL %s\n", what); }
    };
    check(checked >= 1000, "at least 1,000 stamps after lock");
    check(bad == 0, "every stamp within 1.5 ns of the true pilot time plus a constant");
    std::printf("stamp_tb: %d passed, %d failed\n", passed, failed);
    dut->final();
    return failed == 0 ? 0 : 1;
}
