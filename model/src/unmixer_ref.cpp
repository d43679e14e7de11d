// RLS unmixer in double precision
#include "bedrock/unmixer_ref.h"

#include <algorithm>
#include <cmath>
#include <random>

namespace bedrock {

namespace {

void set_identity(Cd w[2][2]) {
    w[0][0] = 1.0;
    w[0][1] = 0.0;
    w[1][0] = 0.0;
    w[1][1] = 1.0;
}

void copy_weights(Cd to[2][2], const Cd from[2][2]) {
    for (int i = 0; i < 2; ++i)
        for (int c = 0; c < 2; ++c) to[i][c] = from[i][c];
}

Cd output(const Cd w[2], const Cd x[2]) { return std::conj(w[0]) * x[0] + std::conj(w[1]) * x[1]; }

}  // namespace

double min_eigenvalue(double p11, double p22, Cd p12) {
    const double mean = 0.5 * (p11 + p22);
    const double half = 0.5 * (p11 - p22);
    return mean - std::sqrt(half * half + std::norm(p12));
}

UnmixerRef::UnmixerRef(const UnmixerConfig &config) : config_(config) { reset(); }

void UnmixerRef::set_config(const UnmixerConfig &config) { config_ = config; }

void UnmixerRef::init() {
    const double delta = std::ldexp(1.0, config_.e_delta - 1);
    state_.p11 = delta;
    state_.p22 = delta;
    state_.p12 = 0.0;
    set_identity(state_.w);
    set_identity(applied_);
    for (Stage &stage : stage_) stage.valid = false;
    for (bool &mark : line_mark_) mark = false;
    wait_ = false;
    hold_ = false;
}

void UnmixerRef::reset() {
    init();
    for (int slot = 0; slot < kRefDelay; ++slot) {
        line_x_[slot][0] = 0.0;
        line_x_[slot][1] = 0.0;
        line_upd_[slot] = false;
        line_mark_[slot] = false;
    }
    line_pos_ = 0;
    counters_ = {};
}

UnmixerRef::Out UnmixerRef::strobe(const Cd x[2], bool upd, bool ref_valid, const Cd ref[2]) {
    return strobe(x, upd, ref_valid, ref, false, false);
}

UnmixerRef::Out UnmixerRef::strobe(const Cd x[2], bool upd, bool ref_valid, const Cd ref[2], bool first, bool fade) {
    Out out{};

    if (stage_[0].valid) copy_weights(applied_, stage_[0].w);
    for (int i = 0; i + 1 < kWeightDelay; ++i) stage_[i] = stage_[i + 1];
    stage_[kWeightDelay - 1].valid = false;

    out.y[0] = output(applied_[0], x);
    out.y[1] = output(applied_[1], x);

    const Cd old_x[2] = {line_x_[line_pos_][0], line_x_[line_pos_][1]};
    const bool old_upd = line_upd_[line_pos_];
    const bool old_mark = line_mark_[line_pos_] && !fade;
    const bool boost = line_mark_[(line_pos_ + kRefDelay / 2) % kRefDelay] && !fade;
    const bool allowed = !fade && (!hold_ || old_mark);

    if (fade) {
        for (bool &mark : line_mark_) mark = false;
        wait_ = true;
        hold_ = true;
    } else if (old_mark) {
        hold_ = false;
    }
    const bool mark = first && wait_ && !fade;
    if (mark) wait_ = false;

    line_x_[line_pos_][0] = x[0];
    line_x_[line_pos_][1] = x[1];
    line_upd_[line_pos_] = upd;
    line_mark_[line_pos_] = mark;
    line_pos_ = (line_pos_ + 1) % kRefDelay;

    if (boost) {
        const double scale = std::ldexp(1.0, kBoost);
        state_.p11 *= scale;
        state_.p22 *= scale;
        state_.p12 *= scale;
    }

    if (ref_valid && config_.enable && old_upd && allowed) {
        out.held = !update(old_x, ref);
        out.updated = !out.held;
    }
    return out;
}

bool UnmixerRef::update(const Cd x[2], const Cd ref[2]) {
    if (std::norm(x[0]) + std::norm(x[1]) < std::ldexp(static_cast<double>(config_.floor), -16)) {
        ++counters_.held;
        return false;
    }

    const double lambda = 1.0 - std::ldexp(1.0, -config_.k);
    UnmixerRefState &st = state_;
    const Cd pi[2] = {st.p11 * x[0] + st.p12 * x[1], std::conj(st.p12) * x[0] + st.p22 * x[1]};
    const double d = lambda + (std::conj(x[0]) * pi[0] + std::conj(x[1]) * pi[1]).real();
    const Cd gain[2] = {pi[0] / d, pi[1] / d};

    // weights from the newest weights, before P changes
    for (int i = 0; i < 2; ++i) {
        const Cd error = ref[i] - output(st.w[i], x);
        for (int c = 0; c < 2; ++c) st.w[i][c] += gain[c] * std::conj(error);
    }

    st.p11 = (st.p11 - (gain[0] * std::conj(pi[0])).real()) / lambda;
    st.p22 = (st.p22 - (gain[1] * std::conj(pi[1])).real()) / lambda;
    st.p12 = (st.p12 - gain[0] * std::conj(pi[1])) / lambda;

    stage_[kWeightDelay - 1].valid = true;
    copy_weights(stage_[kWeightDelay - 1].w, st.w);
    ++counters_.update;
    return true;
}

Cx quantize_q15(Cd value) {
    const auto component = [](double v) {
        return static_cast<int32_t>(sat(static_cast<i128>(std::llround(std::clamp(v, -4.0, 4.0) * 32768.0)), 16));
    };
    return {component(value.real()), component(value.imag())};
}

RlsTrace make_symbol_channel(const SymbolChannelConfig &config, long symbols, uint64_t seed) {
    constexpr double kTwoPi = 6.283185307179586;
    std::mt19937_64 rng(seed);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::normal_distribution<double> gauss(0.0, 1.0);
    const double period = 1.0 / config.symbol_rate;

    // paths, sway and oscillators
    const Cd cross = std::polar(config.cross_gain, config.cross_phase);
    const Cd nominal[2][2] = {{1.0, cross}, {cross, 1.0}};
    double gain_hz[2][2], gain_start[2][2], phase_hz[2][2], phase_start[2][2];
    for (int c = 0; c < 2; ++c)
        for (int i = 0; i < 2; ++i) {
            const double span = config.sway_hz_max - config.sway_hz_min;
            gain_hz[c][i] = config.sway_hz_min + span * uniform(rng);
            phase_hz[c][i] = config.sway_hz_min + span * uniform(rng);
            gain_start[c][i] = kTwoPi * uniform(rng);
            phase_start[c][i] = kTwoPi * uniform(rng);
        }
    double rx_phase[2], tx_phase[2];
    for (int c = 0; c < 2; ++c) rx_phase[c] = kTwoPi * uniform(rng);
    for (int i = 0; i < 2; ++i) tx_phase[i] = kTwoPi * uniform(rng);
    const double tx_walk = std::sqrt(kTwoPi * config.tx_linewidth_hz * period);
    const double rx_walk = std::sqrt(kTwoPi * config.rx_linewidth_hz * period);

    const double scale = config.rms * std::sqrt(2.0 / (42.0 * (1.0 + config.cross_gain * config.cross_gain)));
    const double noise = config.rms * std::pow(10.0, -config.snr_db / 20.0);
    const long drop_begin = config.dropout_start_us < 0 ? -1 : std::lround(config.dropout_start_us * 1e-6 / period);
    const long drop_end = drop_begin + std::lround(config.dropout_us * 1e-6 / period);

    RlsTrace trace;
    trace.x.resize(symbols);
    trace.sent.resize(symbols);
    for (long n = 0; n < symbols; ++n) {
        const double t = n * period;
        const int position = static_cast<int>(n % kFrameSymbols);
        for (int i = 0; i < 2; ++i) {
            if (position < kPilotSymbols) {
                trace.sent[n][i] = pilot_symbol(i, position);
            } else {
                trace.sent[n][i] = {2 * static_cast<int32_t>(rng() % 8) - 7, 2 * static_cast<int32_t>(rng() % 8) - 7};
            }
        }
        for (int c = 0; c < 2; ++c) {
            Cd sum = 0.0;
            for (int i = 0; i < 2; ++i) {
                const double gain = 1.0 + config.sway_gain * std::sin(kTwoPi * gain_hz[c][i] * t + gain_start[c][i]);
                const double sway = config.sway_phase * std::sin(kTwoPi * phase_hz[c][i] * t + phase_start[c][i]);
                const double tx = tx_phase[i] + kTwoPi * config.tx_offset_hz[i] * t;
                const Cd symbol(trace.sent[n][i].re, trace.sent[n][i].im);
                sum += nominal[c][i] * std::polar(gain, sway + tx) * symbol;
            }
            const double rx = rx_phase[c] + kTwoPi * config.rx_offset_hz[c] * t;
            Cd value = scale * std::polar(1.0, rx) * sum + noise * Cd(gauss(rng), gauss(rng));
            if (n >= drop_begin && n < drop_end) value *= config.dropout_gain;
            trace.x[n][c] = value;
        }
        for (int c = 0; c < 2; ++c) rx_phase[c] += rx_walk * gauss(rng);
        for (int i = 0; i < 2; ++i) tx_phase[i] += tx_walk * gauss(rng);
    }
    return trace;
}

namespace {

struct ChainRecorder {
    const RlsTrace &trace;
    const RlsRunConfig &config;
    RlsChainResult result{};
    double signal[2] = {}, noise[2] = {};

    ChainRecorder(const RlsTrace &t, const RlsRunConfig &c) : trace(t), config(c) {
        for (int i = 0; i < 2; ++i) result.error[i].resize(trace.sent.size());
    }

    void symbol(long n, int stream, Cd z_levels, const Cx &decision) {
        const Cx &sent = trace.sent[n][stream];
        const double error = std::norm(z_levels - Cd(sent.re, sent.im));
        result.error[stream][n] = static_cast<float>(error);
        if (n < config.measure_begin || n % kFrameSymbols < kPilotSymbols) return;
        signal[stream] += sent.re * sent.re + sent.im * sent.im;
        noise[stream] += error;
        if (decision != sent) ++result.symbol_errors[stream];
    }

    void finish() {
        for (int i = 0; i < 2; ++i) result.snr_db[i] = 10.0 * std::log10(signal[i] / noise[i]);
        result.snr_db_both = 10.0 * std::log10((signal[0] + signal[1]) / (noise[0] + noise[1]));
    }
};

bool fading(const RlsRunConfig &config, long n) { return n >= config.fade_begin && n < config.fade_end; }

CarrierMode mode_at(const RlsRunConfig &config, long n) {
    if (fading(config, n)) return CarrierMode::hold;
    return n < config.train_symbols ? CarrierMode::pilot : CarrierMode::decision;
}

// Without the recovery rule a fade clears enable, as the receiver's controller does
template <typename Unit>
void follow_fade(Unit &unmixer, UnmixerConfig &unmixer_config, const RlsRunConfig &config, long n) {
    const bool enable = config.recovery || !fading(config, n);
    if (enable != unmixer_config.enable) {
        unmixer_config.enable = enable;
        unmixer.set_config(unmixer_config);
    }
}

RlsChainResult run_fixed(const RlsTrace &trace, const RlsRunConfig &config) {
    UnmixerConfig unmixer_config = config.unmixer;
    unmixer_config.enable = true;
    Unmixer unmixer(unmixer_config);
    Carrier carrier[2];
    for (int i = 0; i < 2; ++i) {
        CarrierConfig carrier_config = config.carrier;
        carrier_config.stream = i;
        carrier[i] = Carrier(carrier_config);
    }
    ChainRecorder recorder(trace, config);
    Cx line_ref[kRefDelay][2] = {};
    bool line_valid[kRefDelay] = {};

    const long symbols = static_cast<long>(trace.sent.size());
    for (long n = 0; n < symbols; ++n) {
        const int position = static_cast<int>(n % kFrameSymbols);
        const int slot = static_cast<int>(n % kRefDelay);
        Cx x[2];
        for (int c = 0; c < 2; ++c) x[c] = trace.x_fixed.empty() ? quantize_q15(trace.x[n][c]) : trace.x_fixed[n][c];

        follow_fade(unmixer, unmixer_config, config, n);
        const Unmixer::Out out = unmixer.strobe(x, position % 4 == 0, line_valid[slot], line_ref[slot], position == 0,
                                                config.recovery && fading(config, n));
        if (out.updated || out.held) {
            const UnmixerState &st = unmixer.state();
            const double unit = std::ldexp(1.0, st.E - 17);
            const double p11 = st.A * unit, p22 = st.B * unit;
            const Cd p12 = Cd(st.Cr, st.Ci) * unit;
            recorder.result.updates.push_back({n, out.updated, out.held, out.psd_fix, out.limit,
                                               min_eigenvalue(p11, p22, p12), p11 + p22 - min_eigenvalue(p11, p22, p12)});
        }

        bool valid = true;
        for (int i = 0; i < 2; ++i) {
            const CarrierOut c_out = carrier[i].step(out.y[i], position, mode_at(config, n));
            recorder.symbol(n, i, Cd(c_out.z.re, c_out.z.im) / 2048.0, c_out.decision);
            line_ref[slot][i] = c_out.ref;
            valid = valid && c_out.ref_valid;
        }
        line_valid[slot] = valid;
    }
    for (int i = 0; i < 2; ++i) recorder.result.locked[i] = carrier[i].locked();
    recorder.result.counters = unmixer.counters();
    recorder.finish();
    return recorder.result;
}

RlsChainResult run_ref(const RlsTrace &trace, const RlsRunConfig &config) {
    UnmixerConfig unmixer_config = config.unmixer;
    unmixer_config.enable = true;
    UnmixerRef unmixer(unmixer_config);
    CarrierRef carrier[2];
    for (int i = 0; i < 2; ++i) {
        CarrierConfig carrier_config = config.carrier;
        carrier_config.stream = i;
        carrier[i] = CarrierRef(carrier_config);
    }
    ChainRecorder recorder(trace, config);
    Cd line_ref[kRefDelay][2] = {};
    bool line_valid[kRefDelay] = {};

    const long symbols = static_cast<long>(trace.sent.size());
    for (long n = 0; n < symbols; ++n) {
        const int position = static_cast<int>(n % kFrameSymbols);
        const int slot = static_cast<int>(n % kRefDelay);
        const Cd x[2] = {trace.x[n][0], trace.x[n][1]};

        follow_fade(unmixer, unmixer_config, config, n);
        const UnmixerRef::Out out = unmixer.strobe(x, position % 4 == 0, line_valid[slot], line_ref[slot],
                                                   position == 0, config.recovery && fading(config, n));
        if (out.updated || out.held) {
            const UnmixerRefState &st = unmixer.state();
            const double low = min_eigenvalue(st.p11, st.p22, st.p12);
            recorder.result.updates.push_back({n, out.updated, out.held, false, false, low, st.p11 + st.p22 - low});
        }

        bool valid = true;
        for (int i = 0; i < 2; ++i) {
            const CarrierRefOut c_out = carrier[i].step(out.y[i], position, mode_at(config, n));
            recorder.symbol(n, i, c_out.z * 16.0, c_out.decision);
            line_ref[slot][i] = c_out.ref;
            valid = valid && c_out.ref_valid;
        }
        line_valid[slot] = valid;
    }
    for (int i = 0; i < 2; ++i) recorder.result.locked[i] = carrier[i].locked();
    recorder.result.counters = unmixer.counters();
    recorder.finish();
    return recorder.result;
}

}  // namespace

RlsComparison compare_rls(const RlsTrace &trace, const RlsRunConfig &config) {
    return {run_fixed(trace, config), run_ref(trace, config)};
}

double window_snr_db(const RlsTrace &trace, const RlsChainResult &result, int stream, long begin, long end) {
    double signal = 0.0, noise = 0.0;
    for (long n = std::max(begin, 0L); n < end && n < static_cast<long>(trace.sent.size()); ++n) {
        if (n % kFrameSymbols < kPilotSymbols) continue;
        const Cx &sent = trace.sent[n][stream];
        signal += sent.re * sent.re + sent.im * sent.im;
        noise += result.error[stream][n];
    }
    return 10.0 * std::log10(signal / noise);
}

}  // namespace bedrock
