// Receive front end and FIRs in place
#include <algorithm>
#include <cstdlib>

#include "units.h"

namespace inplace {

namespace {

constexpr int kWindow = 24;        // outputs after a control change in which the RTL may apply it
constexpr size_t kMostForks = 512;
// The port table's eight cycles count rising edges: the step is taken on the edge eight before the
// one that puts the output on z, so it registers the value read at the falling edge nine before.
constexpr int kFrequencyAhead = 9;

Cx pair_of(const Signal &re, const Signal &im) {
    return {static_cast<int32_t>(re.value()), static_cast<int32_t>(im.value())};
}

}  // namespace

// ------------------------------------------------------------------------------------------
// Front end
// ------------------------------------------------------------------------------------------

FrontEndCheck::FrontEndCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    pair_valid_ = unit_.get("pair_valid");
    pair_ready_ = unit_.get("pair_ready");
    const char *samples[4] = {"i0", "q0", "i1", "q1"};
    for (int i = 0; i < 4; ++i) sample_[i] = unit_.get(samples[i]);
    hold_ = unit_.get("timing_hold");
    track_ = unit_.get("timing_track");
    both_ = unit_.get("timing_both");
    agc_hold_ = unit_.get("agc_hold");
    agc_settle_ = unit_.get("agc_settle");
    frequency_[0] = unit_.get("frequency0");
    frequency_[1] = unit_.get("frequency1");
    z_valid_ = unit_.get("z_valid");
    z_strobe_ = unit_.get("z_strobe");
    const char *z[4] = {"z0_re", "z0_im", "z1_re", "z1_im"};
    for (int i = 0; i < 4; ++i) z_[i] = unit_.get(z[i]);
    mu_ = unit_.get("mu");
    power_[0] = unit_.get("agc_power0");
    power_[1] = unit_.get("agc_power1");
    result_.require("z, strobe and mu of every T/2 output", 10000);
    result_.require("AGC output power of every strobe", 5000);
    restart();
}

void FrontEndCheck::restart() {
    candidates_.clear();
    candidates_.emplace_back();
    for (auto &list : events_) list.clear();
    started_ = false;
    failed_ = false;
    outputs = 0;
}

void FrontEndCheck::configure(Candidate &candidate) const {
    const Controls &c = candidate.applied;
    bedrock::TimingConfig timing;
    timing.kp = c.track ? 6 : 4;
    timing.ki = c.track ? 17 : 13;
    timing.both_branches = c.both;
    timing.hold = c.hold;
    timing.run = true;
    candidate.model.timing().set_config(timing);
    bedrock::AgcConfig agc = candidate.model.agc(0).config();
    agc.shift = c.agc_settle ? 18 : 24;
    agc.hold = c.agc_hold;
    for (int b = 0; b < 2; ++b) {
        candidate.model.agc(b).set_config(agc);
        candidate.model.derotator(b).set_frequency(c.frequency[b]);
    }
}

void FrontEndCheck::cycle(uint64_t index, Time) {
    if (rst_.read()) {
        if (started_) restart();
        return;
    }

    // controls as the ports show them; the model starts from their values at the first cycle out of reset
    Controls now;
    now.hold = hold_.read();
    now.track = track_.read();
    now.both = both_.read();
    now.agc_hold = agc_hold_.read();
    now.agc_settle = agc_settle_.read();
    now.frequency[0] = static_cast<int32_t>(frequency_[0].read());
    now.frequency[1] = static_cast<int32_t>(frequency_[1].read());
    if (!started_) {
        started_ = true;
        candidates_.front().applied = now;
        last_ = now;
    }
    const bool slot_changed = now.track != last_.track || now.both != last_.both || now.agc_hold != last_.agc_hold ||
                              now.agc_settle != last_.agc_settle;
    if (slot_changed) events_[0].push_back({0, now, index, static_cast<int64_t>(outputs)});
    if (now.hold != last_.hold) events_[1].push_back({1, now, index, static_cast<int64_t>(outputs)});
    if (now.frequency[0] != last_.frequency[0] || now.frequency[1] != last_.frequency[1]) ++frequency_changes;
    last_ = now;
    frequency_history_[index % 16][0] = now.frequency[0];
    frequency_history_[index % 16][1] = now.frequency[1];

    if (pair_valid_.read() && pair_ready_.read()) {
        Cx pair[2] = {pair_of(sample_[0], sample_[1]), pair_of(sample_[2], sample_[3])};
        for (Candidate &candidate : candidates_) candidate.model.push(pair);
    }
    if (!z_valid_.read() || failed_) return;

    // one RTL output: every fork takes or defers each due change, then produces the output
    const bool strobe = z_strobe_.read();
    const Cx z[2] = {pair_of(z_[0], z_[1]), pair_of(z_[2], z_[3])};
    const uint32_t mu = static_cast<uint32_t>(mu_.read());
    const int64_t power[2] = {static_cast<int64_t>(power_[0].read()), static_cast<int64_t>(power_[1].read())};
    const int64_t j = static_cast<int64_t>(outputs);

    std::vector<Candidate> forks;
    forks.reserve(candidates_.size() * 2);
    for (Candidate &candidate : candidates_) {
        std::vector<Candidate> branch{candidate};
        for (int g = 0; g < 2; ++g) {
            std::vector<Candidate> next;
            for (Candidate &c : branch) {
                if (c.next[g] >= events_[g].size() || events_[g][c.next[g]].first_output > j) {
                    next.push_back(std::move(c));
                    continue;
                }
                const Event &event = events_[g][c.next[g]];
                Candidate apply = c;
                if (g == 0) {
                    apply.applied.track = event.value.track;
                    apply.applied.both = event.value.both;
                    apply.applied.agc_hold = event.value.agc_hold;
                    apply.applied.agc_settle = event.value.agc_settle;
                } else if (g == 1) {
                    apply.applied.hold = event.value.hold;
                } else {
                    apply.applied.frequency[0] = event.value.frequency[0];
                    apply.applied.frequency[1] = event.value.frequency[1];
                }
                ++apply.next[g];
                apply.delays.push_back(static_cast<int>(index - event.cycle));
                next.push_back(std::move(apply));
                if (j < event.first_output + kWindow) next.push_back(std::move(c));
            }
            branch = std::move(next);
        }
        for (Candidate &c : branch) forks.push_back(std::move(c));
    }

    // The frequencies follow the port table's own rule, since a fork over them would live for
    // thousands of outputs: the step after an output uses the value present eight cycles before it
    // leaves z.
    const int32_t *frequency = frequency_history_[(index + 16 - kFrequencyAhead) % 16];

    static const bool debug = std::getenv("INPLACE_DEBUG") != nullptr;
    std::vector<Candidate> saved;
    if (debug) saved = forks;

    std::vector<Candidate> survivors;
    Candidate *first = nullptr;
    bedrock::HalfSample first_half;
    uint32_t first_mu = 0;
    for (Candidate &c : forks) {
        c.applied.frequency[0] = frequency[0];
        c.applied.frequency[1] = frequency[1];
        configure(c);
        const uint32_t model_mu = c.model.timing().mu();
        bedrock::HalfSample half;
        if (!c.model.next(half)) continue;
        Cx expect[2] = {half.z[0], half.z[1]};
        if (plants_.has("frontend") && j == 20000) expect[1].re ^= 1;
        bool same = half.strobe == strobe && model_mu == mu && expect[0] == z[0] && expect[1] == z[1];
        if (same && strobe)
            for (int b = 0; b < 2; ++b) same = same && bedrock::Agc::power(half.agc[b]) == power[b];
        if (!first) {
            first = &c;
            first_half = half;
            first_mu = model_mu;
        }
        if (same) survivors.push_back(std::move(c));
    }
    ++outputs;
    result_.compared("z, strobe and mu of every T/2 output");
    if (strobe) {
        ++strobes;
        result_.compared("AGC output power of every strobe");
    }
    forks_peak = std::max<uint64_t>(forks_peak, survivors.size());
    if (survivors.empty()) {
        if (first)
            result_.mismatch("z, strobe and mu of every T/2 output",
                             "output %lld (cycle %llu): RTL strobe %d mu %u z0 (%d, %d) z1 (%d, %d), model strobe %d "
                             "mu %u z0 (%d, %d) z1 (%d, %d), %zu forks",
                             static_cast<long long>(j), static_cast<unsigned long long>(index), strobe, mu, z[0].re,
                             z[0].im, z[1].re, z[1].im, first_half.strobe, first_mu, first_half.z[0].re,
                             first_half.z[0].im, first_half.z[1].re, first_half.z[1].im, forks.size());
        else
            result_.mismatch("z, strobe and mu of every T/2 output", "output %lld: the model had no samples for it",
                             static_cast<long long>(j));
        if (debug) {
            for (int ahead = 2; ahead <= 15; ++ahead) {
                const int32_t *f = frequency_history_[(index + 16 - ahead) % 16];
                int matches = 0;
                for (Candidate c : saved) {
                    c.applied.frequency[0] = f[0];
                    c.applied.frequency[1] = f[1];
                    configure(c);
                    bedrock::HalfSample half;
                    if (c.model.next(half) && half.z[0] == z[0] && half.z[1] == z[1]) ++matches;
                }
                result_.note("%d cycles ahead: %d of %zu forks match, frequency %d %d", ahead, matches, saved.size(), f[0], f[1]);
            }
            for (int back = 0; back < 16; ++back) {
                const int32_t *f = frequency_history_[(index + 16 - back) % 16];
                result_.note("cycle %llu: frequency %d %d", static_cast<unsigned long long>(index - back), f[0], f[1]);
            }
        }
        for (int g = 0; g < 2; ++g)
            for (size_t e = events_[g].size() > 3 ? events_[g].size() - 3 : 0; e < events_[g].size(); ++e)
                result_.note("%s change at cycle %llu, first output %lld", g ? "hold" : "slot control",
                             static_cast<unsigned long long>(events_[g][e].cycle),
                             static_cast<long long>(events_[g][e].first_output));
        failed_ = true;
        candidates_.clear();
        return;
    }
    if (survivors.size() > kMostForks) {
        ++cap_reached;
        survivors.resize(kMostForks);
    }
    candidates_ = std::move(survivors);

    // delays of changes that every fork agrees on
    if (candidates_.size() == 1 && !candidates_.front().delays.empty()) {
        for (int delay : candidates_.front().delays) switch_delays["control change to its output"].push_back(delay);
        candidates_.front().delays.clear();
    }
}

// ------------------------------------------------------------------------------------------
// FIR
// ------------------------------------------------------------------------------------------

FirCheck::FirCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    power_on_ = unit_.get("rst_power_on");
    z_valid_ = unit_.get("z_valid");
    z_strobe_ = unit_.get("z_strobe");
    const char *z[4] = {"z0_re", "z0_im", "z1_re", "z1_im"};
    const char *x[4] = {"x0_re", "x0_im", "x1_re", "x1_im"};
    for (int i = 0; i < 4; ++i) {
        z_[i] = unit_.get(z[i]);
        x_[i] = unit_.get(x[i]);
    }
    x_valid_ = unit_.get("x_valid");
    symbol_strobe_ = unit_.get("symbol_strobe");
    swap_latch_ = unit_.get("fir_swap_latch");
    coef_write_ = unit_.get("coef_write");
    coef_address_ = unit_.get("coef_address");
    coef_data_ = unit_.get("coef_wdata");
    result_.require("x of every strobe, both branches", 5000);
    result_.require("coefficient writes taken", 32);
    result_.require("bank swaps in traffic", 2);
}

void FirCheck::drain(uint64_t index) {
    while (!inputs_.empty()) {
        Input &input = inputs_.front();
        if (input.strobe) {
            // the latch, one cycle after its strobe, must have been seen before the strobe is stepped
            const auto known = strobe_cycle_.find(input.strobe_index);
            if (known == strobe_cycle_.end() || index < known->second + 2) return;
            if (latched_.count(input.strobe_index)) {
                for (auto &fir : model_) fir.request_swap();
                ++swaps;
                result_.compared("bank swaps in traffic");
            }
            strobe_cycle_.erase(known);
        }
        Cx x[2];
        bool out = false;
        for (int b = 0; b < 2; ++b) out = model_[b].step(input.z[b], input.strobe, x[b]);
        if (out) {
            if (plants_.has("fir") && outputs == 3000) x[0].im ^= 2;
            expected_.push_back({x[0], x[1]});
        }
        inputs_.pop_front();
    }
}

void FirCheck::cycle(uint64_t index, Time) {
    if (power_on_.read()) {
        for (auto &fir : model_) fir.reset();
        inputs_.clear();
        expected_.clear();
        strobe_cycle_.clear();
        latched_.clear();
        z_strobes_ = symbol_strobes_ = 0;
        started_ = false;
        return;
    }
    if (rst_.read()) {
        // banks, the registers in use and the swap state outlive rst; only the delay line is cleared
        for (auto &fir : model_) {
            const int active = fir.active_bank();
            const bedrock::FirTaps registers = fir.registers(), bank0 = fir.bank(0), bank1 = fir.bank(1);
            bedrock::DispersionFir fresh;
            const int swaps_needed = active == 1 ? 1 : 2;
            for (int s = 0; s < swaps_needed; ++s) {
                fresh.write(1 - fresh.active_bank(), registers);
                fresh.request_swap();
                Cx x;
                for (int k = 0; k <= bedrock::kFirSwapDelay; ++k) fresh.step(Cx{}, true, x);
            }
            Cx unused;
            for (int k = 0; k < bedrock::kFirTaps; ++k) fresh.step(Cx{}, false, unused);
            fresh.write(0, bank0);
            fresh.write(1, bank1);
            fir = fresh;
        }
        inputs_.clear();
        expected_.clear();
        strobe_cycle_.clear();
        latched_.clear();
        z_strobes_ = symbol_strobes_ = 0;
        return;
    }
    started_ = true;

    if (coef_write_.read()) {
        const uint32_t address = static_cast<uint32_t>(coef_address_.read());
        const uint32_t data = static_cast<uint32_t>(coef_data_.read());
        const Cx coefficient{static_cast<int16_t>(data & 0xFFFF), static_cast<int16_t>(data >> 16)};
        model_[(address >> 4) & 1].write((address >> 5) & 1, address & 15, coefficient);
        ++writes;
        result_.compared("coefficient writes taken");
    }
    if (swap_latch_.read() && index == last_symbol_cycle_ + 1) latched_.insert(symbol_strobes_ - 1);
    else if (swap_latch_.read()) result_.mismatch("bank swaps in traffic", "swap latch at cycle %llu not one cycle after a strobe",
                                                  static_cast<unsigned long long>(index));
    if (symbol_strobe_.read()) {
        strobe_cycle_[symbol_strobes_++] = index;
        last_symbol_cycle_ = index;
    }
    if (z_valid_.read()) {
        Input input;
        input.z[0] = pair_of(z_[0], z_[1]);
        input.z[1] = pair_of(z_[2], z_[3]);
        input.strobe = z_strobe_.read();
        input.strobe_index = input.strobe ? z_strobes_++ : -1;
        inputs_.push_back(input);
    }
    drain(index);

    if (x_valid_.read()) {
        const Cx x[2] = {pair_of(x_[0], x_[1]), pair_of(x_[2], x_[3])};
        ++outputs;
        result_.compared("x of every strobe, both branches");
        if (expected_.empty()) {
            result_.mismatch("x of every strobe, both branches", "x at cycle %llu without a strobe of the model",
                             static_cast<unsigned long long>(index));
            return;
        }
        const auto expect = expected_.front();
        expected_.pop_front();
        if (expect[0] != x[0] || expect[1] != x[1])
            result_.mismatch("x of every strobe, both branches",
                             "output %llu (cycle %llu, bank %d): RTL (%d, %d) (%d, %d), model (%d, %d) (%d, %d)",
                             static_cast<unsigned long long>(outputs), static_cast<unsigned long long>(index),
                             model_[0].active_bank(), x[0].re, x[0].im, x[1].re, x[1].im, expect[0].re, expect[0].im,
                             expect[1].re, expect[1].im);
    }
}

}  // namespace inplace
