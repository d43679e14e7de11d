// Receive front end RTL (interpolators, timing loop, AGCs, derotators, FIRs) against the model
#include "Vrx_frontend.h"
#include "Vrx_frontend___024root.h"
#include "verilated.h"

#include <bedrock/channel.h>
#include <bedrock/converters.h>
#include <bedrock/fir.h>
#include <bedrock/frontend.h>
#include <bedrock/rx_testsignal.h>
#include <bedrock/shaping.h>

#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

using bedrock::Cx;

namespace {

constexpr int kHistory = 64;

struct Controls {
    bool hold = false;
    bool track = false;
    bool both = false;
    bool agc_hold = false;
    bool agc_settle = true;
    int32_t rf[2] = {0, 0};
};

using Pair = std::array<Cx, 2>;

// Sample sources
class Source {
public:
    virtual ~Source() = default;
    virtual Pair next() = 0;
};

class ChannelSource : public Source {
public:
    ChannelSource(uint64_t seed, double ppm, double snr_db, double adc_gain)
        : ChannelSource(seed, channel_config(seed, ppm, snr_db), adc_gain) {}
    ChannelSource(uint64_t seed, const bedrock::ChannelConfig &config, double adc_gain)
        : rng_(seed), adc_(bedrock::AdcConfig{adc_gain}) {
        channel_ = std::make_unique<bedrock::Channel>(config);
    }

    static bedrock::ChannelConfig channel_config(uint64_t seed, double ppm, double snr_db) {
        bedrock::ChannelConfig c;
        c.seed = seed;
        c.sample_clock_ppm = ppm;
        c.snr_db = snr_db;
        return c;
    }

    // Line of sight alone, no offsets, sway, radio filters or echoes
    static bedrock::ChannelConfig clean_config(uint64_t seed, double timing_phase, double snr_db) {
        bedrock::ChannelConfig c = channel_config(seed, 0.0, snr_db);
        c.sway.sine_axial_mm = c.sway.sine_transverse_mm = 0.0;
        c.sway.random_axial_mm = c.sway.random_transverse_mm = 0.0;
        c.tx_offset_hz[0] = c.tx_offset_hz[1] = c.rx_offset_hz[0] = c.rx_offset_hz[1] = 0.0;
        c.tx_linewidth_hz = c.rx_linewidth_hz = 0.0;
        c.radio_filters = false;
        c.echo_db.clear();
        c.timing_phase = timing_phase;
        return c;
    }
    Pair next() override {
        while (ready_.empty()) {
            if (phase_ == 0)
                for (int t = 0; t < 2; ++t) {
                    const int li = static_cast<int>(rng_() % 8) * 2 - 7;
                    const int lq = static_cast<int>(rng_() % 8) * 2 - 7;
                    shaper_[t].step(li, lq, shaped_[t]);
                }
            std::complex<double> dac[2];
            for (int t = 0; t < 2; ++t) dac[t] = bedrock::dac_output(shaped_[t][phase_]);
            phase_ ^= 1;
            bedrock::ChannelOutput out[2];
            const int n = channel_->step(dac, out);
            for (int k = 0; k < n; ++k) ready_.push_back({adc_.step(out[k].y[0]), adc_.step(out[k].y[1])});
        }
        const Pair p = ready_.front();
        ready_.pop_front();
        return p;
    }

private:
    std::mt19937_64 rng_;
    std::unique_ptr<bedrock::Channel> channel_;
    bedrock::Adc adc_;
    bedrock::Shaper shaper_[2];
    Cx shaped_[2][2];
    int phase_ = 0;
    std::deque<Pair> ready_;
};

// Two-stream test signal with a sample clock off the far end's beyond the step limit
class TestSource : public Source {
public:
    TestSource(uint64_t seed, double ppm) : signal_(config(seed, ppm)) {}
    Pair next() override {
        Pair p;
        signal_.next(p.data());
        return p;
    }

private:
    static bedrock::TestSignalConfig config(uint64_t seed, double ppm) {
        bedrock::TestSignalConfig c;
        c.seed = seed;
        c.clock_ppm = ppm;
        return c;
    }
    bedrock::TestSignal signal_;
};

class RandomSource : public Source {
public:
    RandomSource(uint64_t seed, int amplitude) : rng_(seed), amplitude_(amplitude) {}
    Pair next() override {
        Pair p;
        for (auto &c : p) c = {draw(), draw()};
        return p;
    }

private:
    int32_t draw() { return static_cast<int32_t>(rng_() % (2 * amplitude_)) - amplitude_; }
    std::mt19937_64 rng_;
    int amplitude_;
};

// Full-scale values and their neighbours, to drive every saturation
class ExtremeSource : public Source {
public:
    explicit ExtremeSource(uint64_t seed) : rng_(seed) {}
    Pair next() override {
        static const int32_t values[] = {-512, 511, -511, 510, 0, -512, 511};
        Pair p;
        for (auto &c : p) {
            c.re = values[rng_() % 7];
            c.im = (rng_() & 1) ? -c.re - 1 + static_cast<int32_t>(rng_() & 1) : values[rng_() % 7];
            if (c.im > 511) c.im = 511;
            if (c.im < -512) c.im = -512;
        }
        return p;
    }

private:
    std::mt19937_64 rng_;
};

class ZeroSource : public Source {
public:
    Pair next() override { return {Cx{}, Cx{}}; }
};

struct Segment {
    std::string name;
    Source *source = nullptr;
    int cycles = 0;
    double arrival = 1.0;        // probability that a pair reaches the FIFO in a cycle
    bool paced = false;          // pairs at exactly the arrival rate instead
    double control_rate = 0.0;   // probability per cycle that a control changes
    int32_t rf_span = 0;         // frequencies drawn within +-rf_span
    Controls start;
    bool keep_controls = false;
};

class Bench {
public:
    Bench(uint64_t seed, const std::string &fault) : rng_(seed), fault_(fault) {
        top_ = std::make_unique<Vrx_frontend>();
        for (int b = 0; b < 2; ++b) {
            fir_model_[b] = std::make_unique<bedrock::DispersionFir>();
            for (int bank = 0; bank < 2; ++bank) banks_[bank][b][bedrock::kFirCentre] = {bedrock::kFirUnity, 0};
        }
        top_->rst = 1;
        top_->rst_power_on = 1;
        top_->agc_settle = 1;
        for (int k = 0; k < 4; ++k) tick();
        top_->rst_power_on = 0;
        top_->rst = 0;
        rst_ = false;
    }

    // Host writes to the raw coefficient port, bank 0 = A
    void write_tap(int bank, int branch, int tap, const Cx &c) {
        top_->coef_write = 1;
        top_->coef_address = static_cast<uint8_t>((bank << 5) | (branch << 4) | tap);
        top_->coef_wdata = (static_cast<uint32_t>(c.im & 0xFFFF) << 16) | static_cast<uint32_t>(c.re & 0xFFFF);
        tick();
        top_->coef_write = 0;
        banks_[bank][branch][tap] = c;
        fir_model_[branch]->write(bank ^ mirror_, tap, c);
    }

    // Reads a tap back through the port, two cycles of latency
    Cx read_tap(int bank, int branch, int tap) {
        top_->coef_read = 1;
        top_->coef_address = static_cast<uint8_t>((bank << 5) | (branch << 4) | tap);
        tick();
        top_->coef_read = 0;
        tick();
        const uint32_t w = top_->coef_rdata;
        tick();
        return {static_cast<int16_t>(w & 0xFFFF), static_cast<int16_t>(w >> 16)};
    }

    void request_swap() { swap_request_ = true; }
    bool swap_busy() const { return swap_request_ || swap_strobes_ >= 0; }

    void run(const Segment &segment) {
        segment_ = segment.name;
        if (!segment.keep_controls) controls_ = segment.start;
        const uint64_t start_cycle = cycle_;
        const uint64_t start_commits = commits_;
        const uint64_t start_wraps = wraps_;
        const uint64_t start_overflows = overflows_;
        max_level_ = 0;
        const uint64_t start_strobes = strobes_seen_, start_near = near_wrap_;
        double credit = 0;
        for (int n = 0; n < segment.cycles; ++n) {
            if (after_reset_ && fifo_.empty()) fifo_.push_back(segment.source->next());
            // Pairs beyond the FIFO's 512 are dropped, as the sample FIFO drops them
            credit += segment.arrival;
            const bool arrives = segment.paced ? credit >= 1.0
                                               : std::uniform_real_distribution<double>(0, 1)(rng_) < segment.arrival;
            if (segment.paced && arrives) credit -= 1.0;
            if (arrives) {
                const Pair p = segment.source->next();
                if (fifo_.size() < static_cast<size_t>(bedrock::kSampleFifoDepth)) fifo_.push_back(p);
                else ++overflows_;
            }
            max_level_ = std::max(max_level_, fifo_.size());
            if (segment.control_rate > 0 && std::uniform_real_distribution<double>(0, 1)(rng_) < segment.control_rate)
                change_controls(segment.rf_span);
            tick();
        }
        const double cycles = static_cast<double>(cycle_ - start_cycle);
        const double slots = static_cast<double>(commits_ - start_commits);
        last_rate_ = slots / cycles * 3.0;
        last_wraps_ = wraps_ - start_wraps;
        last_overflows_ = overflows_ - start_overflows;
        std::printf("rxfe-frontend: segment %s: %" PRIu64 " cycles, %.0f slots (%.4f per grid), %" PRIu64
                    " wraps, queue %zu (at most %zu), %" PRIu64 " pairs lost, gains %u %u, integrator %d\n",
                    segment.name.c_str(), cycle_ - start_cycle, slots, last_rate_, last_wraps_, fifo_.size(),
                    max_level_, last_overflows_, top_->agc_gain0, top_->agc_gain1,
                    static_cast<int>(top_->timing_integrator << 6) >> 6);
        if (segment.paced)
            std::printf("rxfe-frontend: segment %s: on-time mu within 1/16 of the wrap at %" PRIu64 " of %" PRIu64
                        " strobes\n", segment.name.c_str(), near_wrap_ - start_near, strobes_seen_ - start_strobes);
    }

    // Runs with no new samples until every output has been compared
    void drain(int cycles) {
        for (int n = 0; n < cycles; ++n) tick();
    }

    void reset(int cycles) {
        rst_ = true;
        for (int n = 0; n < cycles; ++n) {
            tick();
            if (top_->pair_ready) fail("pair_ready high during reset");
        }
        rst_ = false;

        // Both sides start again: the FIFO pair is reset with clk_sys, the outputs in flight are lost
        dropped_ += rtl_out_.size() + rtl_x_[0].size() + expect_x_[0].size();
        rtl_out_.clear();
        for (int b = 0; b < 2; ++b) {
            rtl_x_[b].clear();
            expect_x_[b].clear();
        }
        fifo_.clear();
        slot_controls_.clear();
        model_.reset();

        // The RTL keeps its taps through the reset and the model has no such reset, so a new
        // model takes the taps in use through a swap on zero samples, which leaves its history
        // clear. Its bank 1 is then the RTL's bank in use.
        mirror_ = active_bank_ ^ 1;
        for (int b = 0; b < 2; ++b) {
            fir_model_[b] = std::make_unique<bedrock::DispersionFir>();
            for (int t = 0; t < bedrock::kFirTaps; ++t) fir_model_[b]->write(1, t, banks_[active_bank_][b][t]);
            fir_model_[b]->request_swap();
            Cx x;
            for (int n = 0; n < 2 * (bedrock::kFirSwapDelay + 1); ++n) fir_model_[b]->step(Cx{}, n & 1, x);
            for (int bank = 0; bank < 2; ++bank)
                for (int t = 0; t < bedrock::kFirTaps; ++t) fir_model_[b]->write(bank ^ mirror_, t, banks_[bank][b][t]);
        }
        after_reset_ = 2;
    }

    void check(bool ok, const std::string &what) {
        if (ok) ++passed_;
        else fail(what);
    }

    double last_rate() const { return last_rate_; }
    uint64_t last_wraps() const { return last_wraps_; }
    uint64_t last_overflows() const { return last_overflows_; }
    size_t max_level() const { return max_level_; }
    uint64_t outputs() const { return compared_; }
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    Controls &controls() { return controls_; }
    std::mt19937_64 &rng() { return rng_; }
    uint64_t dropped() const { return dropped_; }
    int active_bank() const { return active_bank_; }
    const Cx &bank_tap(int bank, int branch, int tap) const { return banks_[bank][branch][tap]; }

private:
    void fail(const std::string &what) {
        ++failed_;
        if (failed_ <= 20)
            std::printf("rxfe-frontend: FAIL cycle %" PRIu64 " segment %s: %s\n", cycle_, segment_.c_str(), what.c_str());
    }

    void change_controls(int32_t rf_span) {
        switch (rng_() % 8) {
        case 0: controls_.hold = !controls_.hold; break;
        case 1: controls_.track = !controls_.track; break;
        case 2: controls_.both = !controls_.both; break;
        case 3: controls_.agc_hold = !controls_.agc_hold; break;
        case 4: controls_.agc_settle = !controls_.agc_settle; break;
        default: {
            const int b = static_cast<int>(rng_() & 1);
            if (rf_span > 0)
                controls_.rf[b] = static_cast<int32_t>(static_cast<int64_t>(rng_() % (2ull * rf_span + 1)) - rf_span);
            break;
        }
        }
    }

    void tick() {
        Vrx_frontend &t = *top_;
        t.rst = rst_;
        const bool offer = !rst_ && !fifo_.empty();
        t.pair_valid = offer;
        if (offer) {
            Pair p = fifo_.front();
            if (fault_ == "sample" && taken_ == 30011) p[1].re ^= 4;
            t.i0 = static_cast<uint16_t>(p[0].re & 0x3FF);
            t.q0 = static_cast<uint16_t>(p[0].im & 0x3FF);
            t.i1 = static_cast<uint16_t>(p[1].re & 0x3FF);
            t.q1 = static_cast<uint16_t>(p[1].im & 0x3FF);
        }
        t.timing_hold = controls_.hold;
        t.timing_track = controls_.track;
        t.timing_both = controls_.both;
        t.agc_hold = controls_.agc_hold;
        t.agc_settle = controls_.agc_settle;
        t.frequency0 = static_cast<uint32_t>(controls_.rf[0]);
        t.frequency1 = static_cast<uint32_t>(controls_.rf[1]);
        t.fir_swap_latch = swap_latch_next_;
        t.fir_active_bank = active_bank_;
        swap_latch_next_ = false;
        t.clk = 0;
        t.eval();

        history_[cycle_ % kHistory] = controls_;
        const bool take = offer && t.pair_ready;
        // The front end's own reset copies release a cycle after rst, and a pair offered then must wait
        if (after_reset_ == 2) check(!t.pair_ready, "pair taken while the reset copies still hold the front end");
        if (after_reset_ == 1) check(!offer || t.pair_ready, "pair refused in the first cycle after the front end leaves reset");
        if (after_reset_ > 0) --after_reset_;
        const bool commit = t.rootp->rx_frontend__DOT__resampler__DOT__timing__DOT__commit;
        if (commit) {
            slot_controls_.push_back(history_[(cycle_ + kHistory - 3) % kHistory]);
            ++commits_;
        }
        observe_coverage();
#ifdef RXFE_TRACE
        {
            auto *r = t.rootp;
#define T(x) r->rx_frontend__DOT__resampler__DOT__timing__DOT__##x
            if (segment_ == "channel-full-rate" && T(phase) == 2 && trace_ < 60 && cycle_ > 110000) {
                ++trace_;
                std::printf("c%lu choice%d qc%d wp%d eager%d due%d head%d pend6%d have%d hold%d infl%d ek%d ev%d eu%d high%d low%d\n",
                            (unsigned long)cycle_, T(n_choice), T(queue_count), T(write_pending), T(eager), T(arriving_due),
                            T(head_ready), T(pend6), T(have_samples), T(hold_r), T(inflight),
                            T(e_known), T(e_valid), T(e_unheld), T(f1_high), T(f1_low));
            }
        }
#endif

        if (t.z_valid) {
            Observed o;
            o.z[0] = {static_cast<int16_t>(t.z0_re), static_cast<int16_t>(t.z0_im)};
            o.z[1] = {static_cast<int16_t>(t.z1_re), static_cast<int16_t>(t.z1_im)};
            o.strobe = t.z_strobe;
            o.mu = t.mu;
            if (o.strobe) {
                ++strobes_seen_;
                if (t.mu < 4096 || t.mu >= 61440) ++near_wrap_;
            }
            const Controls &c = history_[(cycle_ + kHistory - 9) % kHistory];
            o.rf[0] = c.rf[0];
            o.rf[1] = c.rf[1];
            o.power[0] = t.agc_power0;
            o.power[1] = t.agc_power1;
            o.cycle = cycle_;
            if (o.strobe && swap_request_ && swap_strobes_ < 0) {
                o.latch = true;
                swap_request_ = false;
                swap_latch_next_ = true;
                swap_strobes_ = 0;
            } else if (o.strobe && swap_strobes_ >= 0 && ++swap_strobes_ == bedrock::kFirSwapDelay) {
                active_bank_ ^= 1;
                swap_strobes_ = -1;
            }
            rtl_out_.push_back(o);
        }
        if (t.x_valid) {
            rtl_x_[0].push_back({static_cast<int16_t>(t.x0_re), static_cast<int16_t>(t.x0_im)});
            rtl_x_[1].push_back({static_cast<int16_t>(t.x1_re), static_cast<int16_t>(t.x1_im)});
        }

        t.clk = 1;
        t.eval();
        ++cycle_;
        if (take) {
            model_.push(fifo_.front().data());
            fifo_.pop_front();
            ++taken_;
        }
        compare();
    }

    // Paths that the run must have taken, counted from internal signals
    void observe_coverage() {
        auto *r = top_->rootp;
#define TL(x) r->rx_frontend__DOT__resampler__DOT__timing__DOT__##x
#define BR(b, x) r->rx_frontend__DOT__resampler__DOT__branch__BRA__##b##__KET____DOT__##x
        if (TL(n_select)) ++coverage_["nco input " + std::to_string(TL(n_select))];
        if (TL(eager) && (TL(f1_high) || TL(f1_low))) ++coverage_["integrator clamp"];
        if (TL(commit) && TL(d_high)) ++coverage_["step clamp high"];
        if (TL(commit) && TL(d_low)) ++coverage_["step clamp low"];
        // counts of the slot committed in the cycle before, other than one sample per output
        if (committed_ && (TL(rec_ca) != 1 || TL(rec_cab) != 2)) {
            ++coverage_["counts ca " + std::to_string(TL(rec_ca)) + " cab " + std::to_string(TL(rec_cab))];
            ++wraps_;
        }
        committed_ = TL(commit);
        if (BR(0, interpolator__DOT__chain_b_re__DOT__overflow) || BR(1, interpolator__DOT__chain_a_im__DOT__overflow))
            ++coverage_["interpolator saturation"];
        if (BR(0, gain_control__DOT__post_r__DOT__overflow) || BR(1, gain_control__DOT__post_i__DOT__overflow))
            ++coverage_["agc saturation"];
        if (BR(0, rotation__DOT__over_re) || BR(1, rotation__DOT__over_re)) ++coverage_["derotator saturation"];
        if (top_->agc_gain0 == 0 || top_->agc_gain1 == 0) ++coverage_["agc gain at zero"];
        if (top_->agc_gain0 == 0x7FFFF || top_->agc_gain1 == 0x7FFFF) ++coverage_["agc gain at maximum"];
#undef TL
#undef BR
    }

public:
    void check_coverage() {
        static const char *required[] = {
            "nco input 1",  // bypass of the step just computed
            "nco input 2",  // step restored from the queue
            "nco input 3",  // integrator while held
            "nco input 4",  // previous step, the strobe six slots back held
            "integrator clamp", "step clamp high", "step clamp low",
            "interpolator saturation", "agc saturation", "derotator saturation",
            "agc gain at zero", "agc gain at maximum",
        };
        for (const char *name : required) {
            const uint64_t n = coverage_.count(name) ? coverage_.at(name) : 0;
            std::printf("rxfe-frontend: coverage %-24s %" PRIu64 "\n", name, n);
            check(n > 0, std::string("path not taken: ") + name);
        }
        uint64_t kinds = 0;
        for (const auto &k : coverage_)
            if (k.first.rfind("counts", 0) == 0) {
                std::printf("rxfe-frontend: coverage %-24s %" PRIu64 "\n", k.first.c_str(), k.second);
                ++kinds;
            }
        check(kinds >= 4, "fewer than four kinds of counts other than one sample per output");
    }

private:
    void compare() {
        while (!rtl_out_.empty()) {
            const Observed &o = rtl_out_.front();
            const int64_t j = model_.output_count();
            const size_t s = static_cast<size_t>(j / 2);
            const bool on_time = j & 1;
            if (slot_controls_.size() <= s + (on_time ? 1 : 0)) break;
            const Controls &c = slot_controls_[s];
            const Controls &h = on_time ? slot_controls_[s + 1] : c;

            bedrock::TimingConfig timing;
            timing.kp = c.track ? 6 : 4;
            timing.ki = c.track ? 17 : 13;
            timing.both_branches = c.both;
            timing.hold = h.hold;
            timing.run = true;
            model_.timing().set_config(timing);
            bedrock::AgcConfig agc;
            agc.shift = c.agc_settle ? 18 : 24;
            agc.hold = c.agc_hold;
            int32_t rf[2] = {o.rf[0], o.rf[1]};
            if (fault_ == "rf" && compared_ == 40001) rf[1] += 1 << 22;
            for (int b = 0; b < 2; ++b) {
                model_.agc(b).set_config(agc);
                model_.derotator(b).set_frequency(rf[b]);
            }

            const uint32_t mu = model_.timing().mu();
            bedrock::HalfSample half;
            if (!model_.next(half)) {
                fail("model ran out of samples");
                rtl_out_.pop_front();
                continue;
            }
            ++compared_;
            bool ok = half.strobe == o.strobe && mu == o.mu;
            for (int b = 0; b < 2; ++b) ok = ok && half.z[b] == o.z[b];
            if (half.strobe)
                for (int b = 0; b < 2; ++b) ok = ok && bedrock::Agc::power(half.agc[b]) == o.power[b];
            if (ok)
                ++passed_;
            else {
                char line[320];
                std::snprintf(line, sizeof line,
                              "output %" PRId64 " (cycle %" PRIu64 ") rtl strobe %d mu %u z0 %d %d z1 %d %d p0 %u"
                              " model strobe %d mu %u z0 %d %d z1 %d %d p0 %" PRId64,
                              j, o.cycle, o.strobe, o.mu, o.z[0].re, o.z[0].im, o.z[1].re, o.z[1].im, o.power[0],
                              half.strobe, mu, half.z[0].re, half.z[0].im, half.z[1].re, half.z[1].im,
                              bedrock::Agc::power(half.agc[0]));
                fail(line);
                if (failed_ == 1 && std::getenv("RXFE_DEBUG"))
                    std::printf("  model integrator %" PRId64 " step %" PRId64 " phase %u; rtl integrator %d step %d\n",
                                model_.timing().integrator(), model_.timing().step(), model_.timing().phase(),
                                static_cast<int>(top_->timing_integrator << 6) >> 6,
                                static_cast<int>(top_->timing_step << 6) >> 6);
                if (failed_ == 1 && std::getenv("RXFE_DEBUG"))
                    for (size_t k = s >= 8 ? s - 8 : 0; k < slot_controls_.size() && k <= s + 1; ++k)
                        std::printf("  slot %zu hold %d track %d both %d agc_hold %d settle %d\n", k,
                                    slot_controls_[k].hold, slot_controls_[k].track, slot_controls_[k].both,
                                    slot_controls_[k].agc_hold, slot_controls_[k].agc_settle);
            }

            for (int b = 0; b < 2; ++b) {
                if (o.latch) fir_model_[b]->request_swap();
                Cx x;
                if (fir_model_[b]->step(half.z[b], half.strobe, x)) expect_x_[b].push_back(x);
            }
            rtl_out_.pop_front();
        }

        for (int b = 0; b < 2; ++b)
            while (!rtl_x_[b].empty() && !expect_x_[b].empty()) {
                const Cx r = rtl_x_[b].front(), m = expect_x_[b].front();
                if (r == m)
                    ++passed_;
                else {
                    char line[160];
                    std::snprintf(line, sizeof line, "x%d rtl %d %d model %d %d", b, r.re, r.im, m.re, m.im);
                    fail(line);
                }
                ++compared_x_;
                rtl_x_[b].pop_front();
                expect_x_[b].pop_front();
            }
    }

    struct Observed {
        Cx z[2];
        bool strobe = false;
        uint32_t mu = 0;
        int32_t rf[2] = {0, 0};
        uint32_t power[2] = {0, 0};
        bool latch = false;
        uint64_t cycle = 0;
    };

    std::mt19937_64 rng_;
    std::string fault_;
    std::unique_ptr<Vrx_frontend> top_;
    bedrock::FrontEnd model_;
    std::unique_ptr<bedrock::DispersionFir> fir_model_[2];
    std::deque<Pair> fifo_;
    Controls controls_;
    Controls history_[kHistory];
    std::vector<Controls> slot_controls_;
    std::deque<Observed> rtl_out_;
    std::deque<Cx> rtl_x_[2];
    std::deque<Cx> expect_x_[2];
    Cx banks_[2][2][bedrock::kFirTaps] = {};
    std::string segment_;
    std::map<std::string, uint64_t> coverage_;
    uint64_t cycle_ = 0;
    uint64_t trace_ = 0;
    uint64_t taken_ = 0;
    uint64_t commits_ = 0;
    uint64_t wraps_ = 0;
    uint64_t overflows_ = 0;
    uint64_t last_wraps_ = 0;
    uint64_t last_overflows_ = 0;
    size_t max_level_ = 0;
    bool committed_ = false;
    uint64_t strobes_seen_ = 0;
    uint64_t near_wrap_ = 0;
    uint64_t compared_ = 0;
    uint64_t compared_x_ = 0;
    uint64_t dropped_ = 0;
    double last_rate_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    bool rst_ = true;
    int after_reset_ = 0;
    bool swap_request_ = false;
    bool swap_latch_next_ = false;
    int swap_strobes_ = -1;
    int active_bank_ = 0;
    int mirror_ = 0;
};

Cx random_tap(std::mt19937_64 &rng, int span) {
    return {static_cast<int32_t>(rng() % (2 * span + 1)) - span, static_cast<int32_t>(rng() % (2 * span + 1)) - span};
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
    std::printf("rxfe-frontend: seed %" PRIu64 " scale %.3f%s%s\n", seed, scale, fault.empty() ? "" : " fault ",
                fault.c_str());
    auto cycles = [&](int n) { return std::max(600, static_cast<int>(n * scale)); };

    Bench bench(seed, fault);

    // The derotator table as the RTL loads it, against the model's phasor for all 1,024 phases
    {
        std::ifstream mem("rtl/rx/derotator_table.mem");
        std::vector<int32_t> words;
        std::string line;
        while (std::getline(mem, line))
            if (!line.empty() && line[0] != '/') {
                int32_t w = static_cast<int32_t>(std::strtol(line.c_str(), nullptr, 16));
                if (w & 0x20000) w -= 0x40000;
                words.push_back(w);
            }
        bool ok = words.size() == 1024;
        for (uint32_t i = 0; ok && i < 1024; ++i) {
            const uint32_t q = i >> 8, r = i & 255, up = r, down = 256 - r;
            const int32_t c = words[(((q >> 1) ^ q) & 1) * 512 + ((q & 1) ? up : down)];
            const int32_t sn = words[(q >> 1) * 512 + ((q & 1) ? down : up)];
            const Cx w = bedrock::Derotator::phasor(i << 22);
            ok = w.re == c && w.im == sn;
            if (fault == "table" && i == 300) ok = false;
        }
        bench.check(ok, "derotator table differs from the model's phasor");
    }

    // Matched-filter-like taps in bank B, default taps in A
    std::mt19937_64 &rng = bench.rng();
    for (int b = 0; b < 2; ++b)
        for (int t = 0; t < bedrock::kFirTaps; ++t) bench.write_tap(1, b, t, random_tap(rng, t == 8 ? 16000 : 3000));
    bool readback = true;
    for (int b = 0; b < 2; ++b)
        for (int t = 0; t < bedrock::kFirTaps; ++t) {
            const Cx r = bench.read_tap(1, b, t);
            readback = readback && r == bench.bank_tap(1, b, t);
            const Cx d = bench.read_tap(0, b, t);
            readback = readback && d == Cx{t == 8 ? 16384 : 0, 0};
        }
    bench.check(readback, "coefficient read-back");

    ChannelSource channel(seed * 7 + 1, 40.0, 30.0, 0.6);
    TestSource fast_clock(seed * 7 + 5, 4000.0);
    RandomSource random(seed * 7 + 2, 512);
    RandomSource quiet(seed * 7 + 3, 6);
    ExtremeSource extreme(seed * 7 + 4);
    ZeroSource zero;
    ChannelSource centres(seed * 7 + 6, ChannelSource::clean_config(seed * 7 + 6, 0.5, 40.0), 0.6);

    Controls settle;
    settle.agc_settle = true;
    Controls lock;
    lock.agc_settle = false;
    lock.rf[0] = 3016129;
    lock.rf[1] = -46170898;
    Controls track = lock;
    track.track = true;
    track.both = true;

    // Acquisition-like order on the channel: AGC settling with the loop held, then acquisition gains
    Segment s;
    s.name = "channel-settle";
    s.source = &channel;
    s.cycles = cycles(40000);
    s.arrival = 0.64;
    s.start = settle;
    s.start.hold = true;
    bench.run(s);

    s.name = "channel-acquire";
    s.cycles = cycles(60000);
    s.start = lock;
    bench.run(s);

    // Full rate: the FIFO always holds a pair, so the loop must close every 15 cycles
    s.name = "channel-full-rate";
    s.cycles = cycles(60000);
    s.arrival = 1.0;
    s.start = track;
    bench.run(s);
    // 125 MHz and 80 MS/s need 0.96 slots per grid on average
    bench.check(bench.last_rate() > 0.99, "full-rate segment below 0.99 slots per grid");

    s.name = "channel-controls";
    s.cycles = cycles(80000);
    s.arrival = 0.7;
    s.control_rate = 0.002;
    s.rf_span = 46170898;
    bench.run(s);

    // Reset in mid-traffic, then a pair offered in the first cycle after it
    bench.reset(5);
    s.name = "channel-after-reset";
    s.cycles = cycles(30000);
    s.arrival = 0.8;
    s.control_rate = 0.0;
    s.start = lock;
    bench.run(s);

    // Bank swap in mid-traffic
    bench.request_swap();
    s.name = "channel-swap";
    s.cycles = cycles(20000);
    s.keep_controls = true;
    bench.run(s);
    bench.check(bench.active_bank() == 1, "bank B not in use after the swap");

    s.keep_controls = false;
    s.name = "random";
    s.source = &random;
    s.cycles = cycles(120000);
    s.arrival = 0.9;
    s.control_rate = 0.01;
    s.rf_span = 2000000000;
    s.start = settle;
    bench.run(s);

    s.name = "random-full-rate";
    s.arrival = 1.0;
    s.cycles = cycles(60000);
    bench.run(s);
    bench.check(bench.last_rate() > 0.97, "random full-rate segment below 0.97 slots per grid");

    s.name = "extreme";
    s.source = &extreme;
    s.cycles = cycles(60000);
    s.arrival = 0.85;
    bench.run(s);

    s.name = "quiet";
    s.source = &quiet;
    s.cycles = cycles(60000);
    s.start = settle;
    s.control_rate = 0.002;
    bench.run(s);

    // no signal: the settling AGC climbs to its largest gain
    s.name = "zero";
    s.source = &zero;
    s.cycles = cycles(20000);
    s.control_rate = 0.0;
    s.start = settle;
    bench.run(s);

    // A clock offset just beyond the step limit (3,906 ppm) drives the integrator into its
    // clamp. Far beyond it the phase slips too fast for the error to keep one sign.
    s.name = "clock-offset";
    s.source = &fast_clock;
    s.cycles = cycles(60000);
    s.arrival = 0.7;
    s.start = lock;
    bench.run(s);
    s.control_rate = 0.01;

    // Instants on the symbol centres of a clean channel at 0 ppm, so that the on-time phase
    // sits at its wrap and the loop's jitter crosses it on many slots. At 80 MS/s the slots
    // must keep up with the pairs whatever the counts, so the FIFO must never fill.
    bench.reset(4);
    s.name = "centres-settle";
    s.source = &centres;
    s.cycles = cycles(40000);
    s.arrival = 0.64;
    s.control_rate = 0.0;
    s.start = settle;
    s.start.hold = true;
    bench.run(s);

    s.name = "centres-acquire";
    s.cycles = cycles(60000);
    s.start = settle;
    s.start.agc_settle = false;
    bench.run(s);

    s.name = "centres-track";
    s.cycles = cycles(200000);
    s.paced = true;
    s.start.track = true;
    s.start.both = true;
    bench.run(s);
    s.paced = false;
    bench.check(bench.last_overflows() == 0, "centres: " + std::to_string(bench.last_overflows()) + " pairs lost at a full FIFO");
    bench.check(bench.max_level() < 64, "centres: FIFO level reached " + std::to_string(bench.max_level()));
    bench.check(bench.last_wraps() * 50 > static_cast<uint64_t>(bench.last_rate() * s.cycles / 3),
                "centres: phase wrapped on " + std::to_string(bench.last_wraps()) + " slots, 2% or fewer");

    bench.reset(3);
    s.name = "random-after-reset";
    s.source = &random;
    s.cycles = cycles(40000);
    s.arrival = 0.75;
    s.control_rate = 0.01;
    bench.run(s);

    // Stop the samples and let every output out
    s.name = "tail";
    s.source = &channel;
    s.cycles = 400;
    s.arrival = 1.0;
    s.control_rate = 0.0;
    s.keep_controls = true;
    bench.run(s);
    bench.drain(200);

    bench.check_coverage();
    bench.check(bench.outputs() > static_cast<uint64_t>(200000 * scale), "too few outputs compared");
    std::printf("rxfe-frontend: %" PRIu64 " T/2 outputs compared, %" PRIu64 " lost to resets\n", bench.outputs(),
                bench.dropped());
    std::printf("rxfe-frontend: %d passed, %d failed\n", bench.passed(), bench.failed());
    return bench.failed() == 0 ? 0 : 1;
}
