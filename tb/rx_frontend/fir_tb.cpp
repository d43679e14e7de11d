// Both branch FIRs behind the register block's coefficient port, against the model
#include "Vfir_bench.h"
#include "verilated.h"

#include <bedrock/fir.h>

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

using bedrock::Cx;
using bedrock::kFirTaps;

namespace {

constexpr int kFirAddr = 0, kFirData = 1, kFirSwap = 2, kFirStatus = 3;
constexpr int kCodeBusy = 4;
constexpr uint64_t kLatency = 13;   // cycles from a strobe on z to its x

struct Answer {
    bool ack = false;
    int code = 0;
    uint32_t rdata = 0;
};

class Bench {
public:
    Bench(uint64_t seed, const std::string &fault) : rng_(seed), fault_(fault) {
        top_ = std::make_unique<Vfir_bench>();
        for (int b = 0; b < 2; ++b) {
            model_[b] = std::make_unique<bedrock::DispersionFir>();
            for (int bank = 0; bank < 2; ++bank) ram_[bank][b][bedrock::kFirCentre] = {bedrock::kFirUnity, 0};
            in_use_[b][bedrock::kFirCentre] = {bedrock::kFirUnity, 0};
        }
        top_->rst = 1;
        top_->rst_power_on = 1;
        for (int k = 0; k < 4; ++k) tick(true);
        top_->rst = 0;
        top_->rst_power_on = 0;
        tick(true);
    }

    // Strobe spacing: fixed (3 is the closest) or drawn from 3..7
    void set_spacing(int spacing) { spacing_ = spacing; }
    void set_amplitude(int amplitude) { amplitude_ = amplitude; }

    void run(int cycles) {
        for (int n = 0; n < cycles; ++n) tick();
    }

    // One register access; the symbol traffic goes on while it waits for the answer
    Answer access(int reg, bool write, uint32_t wdata) {
        top_->request = 1;
        top_->write = write;
        top_->select = static_cast<uint8_t>(reg);
        top_->wdata = wdata;
        tick();
        top_->request = 0;
        Answer a;
        for (int n = 0; n < 20 && !a.ack; ++n) {
            a.ack = top_->ack;
            a.code = top_->code;
            a.rdata = top_->rdata;
            tick();
        }
        if (!a.ack) fail("no answer from the coefficient port");
        return a;
    }

    void expect_answer(const Answer &a, int code, const char *what) {
        if (a.code == code) ++passed_;
        else {
            char line[160];
            std::snprintf(line, sizeof line, "%s: code %d, expected %d", what, a.code, code);
            fail(line);
        }
    }

    void set_address(int bank, int branch, int tap) {
        expect_answer(access(kFirAddr, true, static_cast<uint32_t>((bank << 5) | (branch << 4) | tap)), 0, "FIR_ADDR write");
        address_ = (bank << 5) | (branch << 4) | tap;
    }

    // Writes FIR_DATA at the current address, the port then steps the address
    void write_data(const Cx &c, int expected_code = 0) {
        Cx v = c;
        const uint32_t word = (static_cast<uint32_t>(v.im & 0xFFFF) << 16) | static_cast<uint32_t>(v.re & 0xFFFF);
        const Answer a = access(kFirData, true, word);
        expect_answer(a, expected_code, "FIR_DATA write");
        if (a.code != 0) return;
        const int bank = address_ >> 5, branch = (address_ >> 4) & 1, tap = address_ & 15;
        ram_[bank][branch][tap] = v;
        if (fault_ == "coef" && bank == 1 && branch == 1 && tap == 5) v.re ^= 64;
        model_[branch]->write(bank ^ mirror_, tap, v);
        address_ = (address_ & 0x20) | ((address_ + 1) & 0x1F);
    }

    void read_data(int expected_code = 0) {
        const Answer a = access(kFirData, false, 0);
        expect_answer(a, expected_code, "FIR_DATA read");
        if (a.code != 0) return;
        const int bank = address_ >> 5, branch = (address_ >> 4) & 1, tap = address_ & 15;
        const Cx &c = ram_[bank][branch][tap];
        const uint32_t word = (static_cast<uint32_t>(c.im & 0xFFFF) << 16) | static_cast<uint32_t>(c.re & 0xFFFF);
        if (a.rdata == word) ++passed_;
        else {
            char line[160];
            std::snprintf(line, sizeof line, "FIR_DATA read bank %d branch %d tap %d: %08x, expected %08x", bank, branch,
                          tap, a.rdata, word);
            fail(line);
        }
        address_ = (address_ & 0x20) | ((address_ + 1) & 0x1F);
    }

    void check_status(bool pending) {
        const Answer a = access(kFirStatus, false, 0);
        const uint32_t expect = (pending ? 2u : 0u) | static_cast<uint32_t>(active_);
        check(a.code == 0 && a.rdata == expect, "FIR_STATUS");
    }

    void check_address() {
        const Answer a = access(kFirAddr, false, 0);
        check(a.code == 0 && a.rdata == static_cast<uint32_t>(address_), "FIR_ADDR read-back");
    }

    Answer swap(int expected_code = 0) {
        const Answer a = access(kFirSwap, true, 1);
        expect_answer(a, expected_code, "FIR_SWAP write");
        return a;
    }

    bool swap_pending() const { return pending_ || latched_strobes_ >= 0; }

    void wait_swap() {
        for (int n = 0; n < 2000 && swap_pending(); ++n) tick();
        check(!swap_pending(), "swap did not complete");
    }

    // Reset of clk_sys in mid-traffic, then a strobe in the first cycle after the FIR leaves
    // reset, which its own reset copy does one cycle after rst
    void reset(int cycles) {
        top_->rst = 1;
        for (int n = 0; n < cycles; ++n) tick(true);
        top_->rst = 0;
        tick(true);
        rtl_x_[0].clear();
        rtl_x_[1].clear();
        strobe_cycles_.clear();
        expect_x_[0].clear();
        expect_x_[1].clear();
        held_valid_ = false;
        mid_given_ = false;
        next_strobe_ = 1;
        // The model has no reset that keeps taps: a new one takes the taps in use through a
        // swap on zero samples. Its bank 1 is then the bank in use.
        mirror_ = active_ ^ 1;
        for (int b = 0; b < 2; ++b) {
            model_[b] = std::make_unique<bedrock::DispersionFir>();
            for (int t = 0; t < kFirTaps; ++t) model_[b]->write(1, t, in_use_[b][t]);
            model_[b]->request_swap();
            Cx x;
            for (int n = 0; n < 2 * (bedrock::kFirSwapDelay + 1); ++n) model_[b]->step(Cx{}, n & 1, x);
            for (int bank = 0; bank < 2; ++bank)
                for (int t = 0; t < kFirTaps; ++t) model_[b]->write(bank ^ mirror_, t, ram_[bank][b][t]);
        }
        after_reset_ = true;
    }

    void check(bool ok, const std::string &what) {
        if (ok) ++passed_;
        else fail(what);
    }

    uint64_t closest_latch() const { return closest_latch_; }
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    uint64_t outputs() const { return compared_; }
    int active() const { return active_; }
    std::mt19937_64 &rng() { return rng_; }

private:
    void fail(const std::string &what) {
        ++failed_;
        if (failed_ <= 20) std::printf("rxfe-fir: FAIL cycle %" PRIu64 ": %s\n", cycle_, what.c_str());
    }

    Cx draw() {
        auto one = [&] { return static_cast<int32_t>(rng_() % (2 * amplitude_)) - amplitude_; };
        return {one(), one()};
    }

    void tick(bool in_reset = false) {
        Vfir_bench &t = *top_;

        // symbol traffic: one mid sample, then the on-time sample with the strobe
        bool valid = false, strobe = false;
        Cx z[2];
        if (!in_reset) {
            --next_strobe_;
            if (after_reset_) next_strobe_ = 0;
            if (next_strobe_ == 0) {
                valid = strobe = true;
                next_strobe_ = spacing_ > 0 ? spacing_ : 3 + static_cast<int>(rng_() % 5);
                mid_at_ = 1 + static_cast<int>(rng_() % (next_strobe_ - 1));
                mid_given_ = false;
            } else if (!mid_given_ && next_strobe_ <= mid_at_) {
                valid = true;
                mid_given_ = true;
            }
            if (after_reset_ && !mid_given_) valid = strobe = true;
            after_reset_ = false;
        }
        if (valid)
            for (int b = 0; b < 2; ++b) z[b] = draw();
        Cx rtl_z[2] = {z[0], z[1]};
        if (fault_ == "z" && valid && amplitude_ < 32768 && ++fault_count_ == 1000) rtl_z[0].im ^= 8;
        t.z_valid = valid;
        t.z_strobe = strobe;
        t.z0_re = static_cast<uint16_t>(rtl_z[0].re);
        t.z0_im = static_cast<uint16_t>(rtl_z[0].im);
        t.z1_re = static_cast<uint16_t>(rtl_z[1].re);
        t.z1_im = static_cast<uint16_t>(rtl_z[1].im);

        t.clk = 0;
        t.eval();

        // The port latches a swap on a strobe and pulses swap_latch in the cycle after, so the
        // model steps each sample one cycle late and requests the swap before the latched strobe.
        // Each FIR reads its registered copy of the bank at swap_latch, one cycle late
        if (t.active_bank != last_bank_) {
            last_bank_ = t.active_bank;
            bank_changed_ = cycle_;
        }
        if (t.swap_latch) {
            check(held_valid_ && held_strobe_, "swap_latch not after a strobe");
            check(cycle_ - bank_changed_ >= 1, "active_bank changed with swap_latch, before the FIRs' copies followed");
            closest_latch_ = std::min(closest_latch_, cycle_ - bank_changed_);
            for (int b = 0; b < 2; ++b) model_[b]->request_swap();
            for (int b = 0; b < 2; ++b) staged_[b] = 0;
            latched_strobes_ = 0;
            pending_ = false;
            staged_bank_ = active_ ^ 1;
            for (int b = 0; b < 2; ++b)
                for (int k = 0; k < kFirTaps; ++k) staged_taps_[b][k] = ram_[staged_bank_][b][k];
        }
        if (held_valid_) {
            for (int b = 0; b < 2; ++b) {
                Cx x;
                if (model_[b]->step(held_[b], held_strobe_, x)) expect_x_[b].push_back(x);
            }
            if (held_strobe_ && latched_strobes_ >= 0 && !t.swap_latch && ++latched_strobes_ == bedrock::kFirSwapDelay) {
                latched_strobes_ = -1;
                active_ ^= 1;
                for (int b = 0; b < 2; ++b)
                    for (int k = 0; k < kFirTaps; ++k) in_use_[b][k] = staged_taps_[b][k];
            }
        }
        if (t.swap_done) check(latched_strobes_ == -1, "swap_done before the 32nd strobe after the latch");
        held_valid_ = valid;
        held_strobe_ = strobe;
        held_[0] = z[0];
        held_[1] = z[1];
        if (valid) ++fed_;
        if (valid && strobe) strobe_cycles_.push_back(cycle_);

        if (t.x_valid) {
            if (!strobe_cycles_.empty()) {
                const uint64_t latency = cycle_ - strobe_cycles_.front();
                strobe_cycles_.pop_front();
                if (latency == kLatency) ++passed_;
                else fail("x " + std::to_string(latency) + " cycles after its strobe, expected " + std::to_string(kLatency));
            }
            rtl_x_[0].push_back({static_cast<int16_t>(t.x0_re), static_cast<int16_t>(t.x0_im)});
            rtl_x_[1].push_back({static_cast<int16_t>(t.x1_re), static_cast<int16_t>(t.x1_im)});
        }
        if (t.request && t.select == kFirSwap && t.write && (t.wdata & 1) && !swap_pending()) pending_ = true;

        t.clk = 1;
        t.eval();
        ++cycle_;

        for (int b = 0; b < 2; ++b)
            while (!rtl_x_[b].empty() && !expect_x_[b].empty()) {
                const Cx r = rtl_x_[b].front(), m = expect_x_[b].front();
                ++compared_;
                if (r == m) ++passed_;
                else {
                    char line[160];
                    std::snprintf(line, sizeof line, "x%d output %" PRIu64 ": rtl %d %d model %d %d", b, compared_, r.re,
                                  r.im, m.re, m.im);
                    fail(line);
                }
                rtl_x_[b].pop_front();
                expect_x_[b].pop_front();
            }
        if (rtl_x_[0].size() > 64 || expect_x_[0].size() > 64) {
            fail("FIR outputs and model outputs out of step");
            rtl_x_[0].clear();
            expect_x_[0].clear();
        }
    }

    std::mt19937_64 rng_;
    std::string fault_;
    std::unique_ptr<Vfir_bench> top_;
    std::unique_ptr<bedrock::DispersionFir> model_[2];
    std::deque<Cx> rtl_x_[2], expect_x_[2];
    std::deque<uint64_t> strobe_cycles_;
    Cx ram_[2][2][kFirTaps] = {};
    Cx in_use_[2][kFirTaps] = {};
    Cx staged_taps_[2][kFirTaps] = {};
    int staged_[2] = {0, 0};
    int staged_bank_ = 0;
    Cx held_[2];
    bool held_valid_ = false, held_strobe_ = false;
    bool mid_given_ = false, after_reset_ = false, pending_ = false;
    int next_strobe_ = 1, mid_at_ = 1, spacing_ = 3, amplitude_ = 32768;
    int latched_strobes_ = -1;
    int address_ = 0, active_ = 0, mirror_ = 0;
    uint64_t cycle_ = 0, compared_ = 0, fed_ = 0, fault_count_ = 0, bank_changed_ = 0, closest_latch_ = ~0ull;
    int last_bank_ = 0;
    int passed_ = 0, failed_ = 0;
};

Cx random_tap(std::mt19937_64 &rng) {
    return {static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    double scale = 1.0;
    std::string fault;
    for (int i = 1; i < argc; ++i) {
        const std::string a = argv[i];
        if (a == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
        else if (a == "--scale" && i + 1 < argc) scale = std::atof(argv[++i]);
        else if (a == "--fault" && i + 1 < argc) fault = argv[++i];
    }
    std::printf("rxfe-fir: seed %" PRIu64 " scale %.3f%s%s\n", seed, scale, fault.empty() ? "" : " fault ", fault.c_str());
    auto cycles = [&](int n) { return std::max(400, static_cast<int>(n * scale)); };

    Bench bench(seed, fault);
    std::mt19937_64 &rng = bench.rng();

    // power-on contents of both banks and the status
    bench.check_status(false);
    for (int bank = 0; bank < 2; ++bank) {
        bench.set_address(bank, 0, 0);
        for (int k = 0; k < 2 * kFirTaps; ++k) bench.read_data();
    }

    // default taps at the closest strobe spacing, then at random spacing
    bench.run(cycles(20000));
    bench.set_spacing(0);
    bench.run(cycles(20000));

    // full-scale taps into bank B through the auto-incrementing address, read back
    bench.set_address(1, 0, 0);
    for (int k = 0; k < 2 * kFirTaps; ++k) bench.write_data(random_tap(rng));
    bench.check_address();
    bench.set_address(1, 0, 0);
    for (int k = 0; k < 2 * kFirTaps; ++k) bench.read_data();

    // Swap in mid-traffic at the closest spacing. While it runs, FIR_DATA and a second swap are
    // refused, FIR_ADDR is taken, and the status shows the pending swap.
    bench.set_spacing(3);
    bench.run(cycles(3000));
    bench.swap();
    bench.check_status(true);
    bench.write_data(random_tap(rng), kCodeBusy);
    bench.read_data(kCodeBusy);
    bench.swap(kCodeBusy);
    bench.set_address(1, 1, 3);
    bench.check_address();
    bench.wait_swap();
    bench.check(bench.active() == 1, "bank B not active after the swap");
    bench.check_status(false);
    bench.check_address();
    bench.set_address(1, 0, 0);
    for (int k = 0; k < 2 * kFirTaps; ++k) bench.read_data();
    bench.run(cycles(20000));

    // A write to the bank in use changes nothing until that bank is swapped in again
    bench.set_spacing(0);
    bench.set_address(1, 1, 0);
    for (int k = 0; k < kFirTaps; ++k) bench.write_data(random_tap(rng));
    bench.run(cycles(10000));
    bench.set_address(0, 0, 0);
    for (int k = 0; k < 2 * kFirTaps; ++k) bench.write_data(random_tap(rng));
    bench.swap();
    bench.wait_swap();
    bench.run(cycles(10000));
    bench.swap();
    bench.wait_swap();
    bench.check(bench.active() == 1, "bank B not active after two more swaps");

    // Back-to-back swaps at the closest strobe spacing, the next one written as soon as one ends,
    // so that the latch comes as close to the bank change as the register block allows
    bench.set_spacing(3);
    bench.swap();
    bench.wait_swap();
    bench.swap();
    bench.wait_swap();
    bench.check(bench.active() == 1, "bank B not active after two back-to-back swaps");
    bench.set_spacing(0);
    bench.run(cycles(10000));

    // moderate amplitudes, so that the outputs do not saturate
    bench.set_amplitude(3000);
    bench.run(cycles(20000));

    // reset in mid-traffic with a strobe and a register read in the first cycle after it
    bench.reset(4);
    bench.check_status(false);
    bench.run(cycles(10000));
    bench.set_amplitude(32768);
    bench.set_spacing(3);
    bench.reset(7);
    bench.run(cycles(20000));

    bench.check(bench.outputs() > static_cast<uint64_t>(60000 * scale), "too few outputs compared");
    std::printf("rxfe-fir: %" PRIu64 " outputs compared per branch pair, closest swap_latch %" PRIu64
                " cycles after a bank change\n", bench.outputs(), bench.closest_latch());
    std::printf("rxfe-fir: %d passed, %d failed\n", bench.passed(), bench.failed());
    return bench.failed() == 0 ? 0 : 1;
}
