// Full-link runs: output SNR against double precision, error rates, acquisition and dropouts
#include <algorithm>
#include <array>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "bedrock/acquisition.h"
#include "bedrock/carrier.h"
#include "bedrock/channel.h"
#include "bedrock/converters.h"
#include "bedrock/framing.h"
#include "bedrock/rs.h"
#include "bedrock/shaping.h"
#include "bedrock/timing.h"
#include "bedrock/unmixer.h"
#include "bedrock/unmixer_ref.h"

using namespace bedrock;

namespace {

constexpr double kTwoPi = 6.283185307179586;
constexpr double kSamplesPerUs = 80.0;

struct Options {
    std::string mode;
    uint64_t seed = 1;
    bool random_offsets = false;
    double rx_offset[2] = {ChannelConfig().rx_offset_hz[0], ChannelConfig().rx_offset_hz[1]};
    double tx_offset[2] = {ChannelConfig().tx_offset_hz[0], ChannelConfig().tx_offset_hz[1]};
    double ppm = ChannelConfig().sample_clock_ppm;
    double snr = ChannelConfig().snr_db;
    double acquire_snr = NAN;        // channel SNR until decoder lock, snr when not given
    double design_snr = ChannelConfig().snr_db;   // SNR the host designs the FIR taps for
    double tx_linewidth = ChannelConfig().tx_linewidth_hz;
    double rx_linewidth = ChannelConfig().rx_linewidth_hz;
    int k = UnmixerConfig().k;
    double adc_gain = AdcConfig().gain;
    bool radio = ChannelConfig().radio_filters;
    double tolerance = ChannelConfig().filter_tolerance;
    std::vector<double> echo_db = ChannelConfig().echo_db;
    bool sway = true;
    bool design = true;
    double off_us = 100;             // signal off before time zero
    double run_ms = 10;              // after time zero
    int settle_frames = 16;          // frames after decoder lock (or an SNR change) before measuring
    double drop_after_ms = 1.0;      // dropout start after decoder lock
    double drop_us = 0;
    int recovery_limit = 8;          // updates after a dropout, "a few"
    int input_drop = 0;              // low bits of x cleared for the bit-exact chain alone
    std::string dump;                // dropout: per-update errors for the ensemble (mode recovery)
    std::vector<std::string> files;  // recovery: the dumps
    uint32_t floor = UnmixerConfig().floor;
    bool quiet = false;
};

void usage() {
    std::fprintf(stderr,
                 "usage: link_run snr|ber|acquire|dropout [--seed N] [--random 0|1] [--rx0 HZ] [--rx1 HZ] [--tx0 HZ]\n"
                 "       [--tx1 HZ] [--ppm PPM] [--snr DB] [--acquire-snr DB] [--design-snr DB] [--linewidth HZ]\n"
                 "       [--tx-linewidth HZ] [--rx-linewidth HZ] [--k N] [--adc-gain G] [--radio 0|1]\n"
                 "       [--tolerance T] [--echo-db LIST|none] [--sway 0|1] [--design 0|1] [--off-us US]\n"
                 "       [--run-ms MS] [--settle-frames N] [--drop-after-ms MS] [--drop-us US]\n"
                 "       [--recovery-limit N] [--input-drop BITS] [--floor N] [--dump FILE] [--quiet 0|1]\n"
                 "       link_run recovery DUMP...\n");
    std::exit(2);
}

std::vector<double> parse_list(const std::string &text) {
    std::vector<double> values;
    if (text == "none") return values;
    size_t start = 0;
    while (start <= text.size()) {
        const size_t end = text.find(',', start);
        const std::string item = text.substr(start, end == std::string::npos ? std::string::npos : end - start);
        if (!item.empty()) values.push_back(std::atof(item.c_str()));
        if (end == std::string::npos) break;
        start = end + 1;
    }
    return values;
}

Options parse(int argc, char **argv) {
    Options o;
    if (argc < 2) usage();
    o.mode = argv[1];
    if (o.mode == "recovery") {
        for (int i = 2; i < argc; ++i) o.files.push_back(argv[i]);
        if (o.files.empty()) usage();
        return o;
    }
    if (o.mode != "snr" && o.mode != "ber" && o.mode != "acquire" && o.mode != "dropout") usage();
    for (int i = 2; i < argc; i += 2) {
        if (i + 1 >= argc) usage();
        const std::string key = argv[i];
        const char *text = argv[i + 1];
        const double v = std::atof(text);
        if (key == "--seed") o.seed = std::strtoull(text, nullptr, 0);
        else if (key == "--random") o.random_offsets = v != 0;
        else if (key == "--rx0") o.rx_offset[0] = v;
        else if (key == "--rx1") o.rx_offset[1] = v;
        else if (key == "--tx0") o.tx_offset[0] = v;
        else if (key == "--tx1") o.tx_offset[1] = v;
        else if (key == "--ppm") o.ppm = v;
        else if (key == "--snr") o.snr = v;
        else if (key == "--acquire-snr") o.acquire_snr = v;
        else if (key == "--design-snr") o.design_snr = v;
        else if (key == "--linewidth") o.tx_linewidth = o.rx_linewidth = v;
        else if (key == "--tx-linewidth") o.tx_linewidth = v;
        else if (key == "--rx-linewidth") o.rx_linewidth = v;
        else if (key == "--k") o.k = static_cast<int>(v);
        else if (key == "--adc-gain") o.adc_gain = v;
        else if (key == "--radio") o.radio = v != 0;
        else if (key == "--tolerance") o.tolerance = v;
        else if (key == "--echo-db") o.echo_db = parse_list(text);
        else if (key == "--sway") o.sway = v != 0;
        else if (key == "--design") o.design = v != 0;
        else if (key == "--off-us") o.off_us = v;
        else if (key == "--run-ms") o.run_ms = v;
        else if (key == "--settle-frames") o.settle_frames = static_cast<int>(v);
        else if (key == "--drop-after-ms") o.drop_after_ms = v;
        else if (key == "--drop-us") o.drop_us = v;
        else if (key == "--recovery-limit") o.recovery_limit = static_cast<int>(v);
        else if (key == "--input-drop") o.input_drop = static_cast<int>(v);
        else if (key == "--floor") o.floor = static_cast<uint32_t>(v);
        else if (key == "--dump") o.dump = text;
        else if (key == "--quiet") o.quiet = v != 0;
        else usage();
    }
    if (std::isnan(o.acquire_snr)) o.acquire_snr = o.snr;

    // Random offsets: every oscillator within +-430 kHz, so every path within +-860 kHz, clock within +-100 ppm
    if (o.random_offsets) {
        std::mt19937_64 draw(o.seed ^ 0x5DEECE66DULL);
        std::uniform_real_distribution<double> half(-430e3, 430e3), clock(-100.0, 100.0);
        for (int k = 0; k < 2; ++k) o.rx_offset[k] = half(draw);
        for (int k = 0; k < 2; ++k) o.tx_offset[k] = half(draw);
        o.ppm = clock(draw);
    }
    return o;
}

CarrierMode carrier_mode(ReferenceMode mode) {
    switch (mode) {
    case ReferenceMode::Pilot: return CarrierMode::pilot;
    case ReferenceMode::Decision: return CarrierMode::decision;
    default: return CarrierMode::hold;
    }
}

// Far end

struct FarFrame {
    int64_t sequence = 0;
    uint8_t message[2][kRsK];
    uint8_t codeword[2][kRsN];
    QamSymbol symbols[2][kAirFrameSymbols];
};

class FarEnd {
public:
    explicit FarEnd(uint64_t seed) : random_(seed) {
        for (int t = 0; t < 2; ++t) {
            FramingConfig config;
            config.stream = t;
            framer_[t] = FrameTransmitter(config);
        }
    }

    void sample(Cd out[2]) {
        if (phase_ == 0) {
            if (position_ == 0) new_frame();
            const FarFrame &f = frames_.back();
            for (int t = 0; t < 2; ++t) shaper_[t].step(f.symbols[t][position_].i, f.symbols[t][position_].q, pair_[t]);
            position_ = (position_ + 1) % kAirFrameSymbols;
        }
        for (int t = 0; t < 2; ++t) out[t] = dac_output(pair_[t][phase_]);
        phase_ ^= 1;
    }

    const FarFrame *frame(int64_t sequence) const {
        if (frames_.empty() || sequence < frames_.front().sequence || sequence > frames_.back().sequence) return nullptr;
        return &frames_[static_cast<size_t>(sequence - frames_.front().sequence)];
    }
    int64_t newest() const { return frames_.empty() ? -1 : frames_.back().sequence; }

private:
    void new_frame() {
        FarFrame f;
        f.sequence = next_++;
        for (int t = 0; t < 2; ++t) {
            for (auto &byte : f.message[t]) byte = static_cast<uint8_t>(random_());
            rs_encode(f.message[t], f.codeword[t]);
            framer_[t].frame(f.codeword[t], f.symbols[t]);
        }
        frames_.push_back(f);
        if (frames_.size() > 64) frames_.pop_front();
    }

    std::mt19937_64 random_;
    FrameTransmitter framer_[2];
    Shaper shaper_[2];
    std::deque<FarFrame> frames_;
    int64_t next_ = 0;
    Cx pair_[2][2];
    int position_ = 0;
    int phase_ = 0;
};

// Everything the unmixer and carrier chains take at one strobe, as recorded from the receive chain
struct Strobe {
    int64_t strobe = 0;
    int64_t time = 0;           // ADC samples since time zero
    Cx x[2];                    // into the bit-exact chain
    Cx x_fir[2];                // the FIR output, x unless --input-drop
    Cd x_double[2];             // from the double-precision front end, real units
    int16_t position = -1;
    bool upd = false, restart = false, init = false, enable = false, fade = false;
    ReferenceMode reference = ReferenceMode::None;
    int64_t stream_frequency[2] = {0, 0};
    RxState state = RxState::AgcSettle;
    int64_t rx_frame = -1;
};

// Bit-exact unmixer, stream rotators and carriers, as the receiver runs them
class FixedChain {
public:
    FixedChain(int k, uint32_t floor) {
        config_.k = k;
        config_.floor = floor;
        unmixer_.set_config(config_);
        for (int t = 0; t < 2; ++t) {
            CarrierConfig c;
            c.stream = t;
            carrier_[t] = Carrier(c);
        }
    }

    struct Out {
        Unmixer::Out unmixer;
        CarrierOut carrier[2];
        bool locked;
    };

    Out step(const Strobe &s) {
        if (s.restart) clear();
        if (s.init) {
            unmixer_.init();
            clear();
        }
        if (config_.enable != s.enable) {
            config_.enable = s.enable;
            unmixer_.set_config(config_);
        }
        Out out;
        const int slot = static_cast<int>(s.strobe % kRefDelay);
        out.unmixer = unmixer_.strobe(s.x, s.upd, line_valid_[slot], line_ref_[slot], s.position == 0, s.fade);
        bool valid = true;
        out.locked = true;
        for (int t = 0; t < 2; ++t) {
            rotator_[t].set_frequency(s.stream_frequency[t]);
            const uint32_t phase = rotator_[t].phase();
            out.carrier[t] = carrier_[t].step(rotator_[t].derotate(out.unmixer.y[t]), s.position, carrier_mode(s.reference));
            line_ref_[slot][t] = StreamRotator::rotate(out.carrier[t].ref, phase);
            rotator_[t].advance();
            valid = valid && out.carrier[t].ref_valid;
            out.locked = out.locked && out.carrier[t].locked;
        }
        line_valid_[slot] = valid;
        return out;
    }

    const Unmixer &unmixer() const { return unmixer_; }

private:
    void clear() {
        for (int t = 0; t < 2; ++t) {
            carrier_[t].reset();
            rotator_[t].reset();
        }
        for (auto &v : line_valid_) v = false;
    }

    UnmixerConfig config_;
    Unmixer unmixer_;
    Carrier carrier_[2];
    StreamRotator rotator_[2];
    Cx line_ref_[kRefDelay][2] = {};
    bool line_valid_[kRefDelay] = {};
};

// The same schedule in double precision: reference RLS, exact stream rotation, carrier loops without rounding
class DoubleChain {
public:
    DoubleChain(int k, uint32_t floor) {
        config_.k = k;
        config_.floor = floor;
        unmixer_.set_config(config_);
        for (int t = 0; t < 2; ++t) {
            CarrierConfig c;
            c.stream = t;
            carrier_[t] = CarrierRef(c);
        }
    }

    struct Out {
        UnmixerRef::Out unmixer;
        CarrierRefOut carrier[2];
    };

    Out step(const Strobe &s, const Cd x[2]) {
        if (s.restart) clear();
        if (s.init) {
            unmixer_.init();
            clear();
        }
        if (config_.enable != s.enable) {
            config_.enable = s.enable;
            unmixer_.set_config(config_);
        }
        Out out;
        const int slot = static_cast<int>(s.strobe % kRefDelay);
        out.unmixer = unmixer_.strobe(x, s.upd, line_valid_[slot], line_ref_[slot], s.position == 0, s.fade);
        bool valid = true;
        for (int t = 0; t < 2; ++t) {
            const double turn = kTwoPi * phase_[t] / 4294967296.0;
            out.carrier[t] = carrier_[t].step(out.unmixer.y[t] * std::polar(1.0, -turn), s.position, carrier_mode(s.reference));
            line_ref_[slot][t] = out.carrier[t].ref * std::polar(1.0, turn);
            phase_[t] += static_cast<uint32_t>(s.stream_frequency[t]);
            valid = valid && out.carrier[t].ref_valid;
        }
        line_valid_[slot] = valid;
        return out;
    }

private:
    void clear() {
        for (int t = 0; t < 2; ++t) {
            carrier_[t].reset();
            phase_[t] = 0;
        }
        for (auto &v : line_valid_) v = false;
    }

    UnmixerConfig config_;
    UnmixerRef unmixer_;
    CarrierRef carrier_[2];
    uint32_t phase_[2] = {0, 0};
    Cd line_ref_[kRefDelay][2] = {};
    bool line_valid_[kRefDelay] = {};
};

// Smallest eigenvalue of the bit-exact P
double fixed_min_eigenvalue(const UnmixerState &st) {
    const double unit = std::ldexp(1.0, st.E - 17);
    return min_eigenvalue(st.A * unit, st.B * unit, Cd(st.Cr, st.Ci) * unit);
}

// Double-precision front end driven by the bit-exact chain's own timing, gain and derotator phase
class DoubleFrontEnd {
public:
    explicit DoubleFrontEnd(double adc_gain) : adc_scale_(adc_gain * 512.0) {
        for (auto &taps : taps_) {
            taps.fill(0.0);
            taps[kFirCentre] = 1.0;
        }
    }

    void set_taps(int branch, const std::array<Cd, kFirTaps> &taps) { taps_[branch] = taps; }

    // Before RxChain::push of ADC sample `count` (0-based) with channel value y
    void before(RxChain &chain, const Cd y[2]) {
        for (int b = 0; b < 2; ++b) input_[b][pushed_ & kMask] = y[b] * adc_scale_;
        ++pushed_;
        phase_ = chain.front_end().timing().phase();
        outputs_before_ = chain.front_end().output_count();
    }

    // After the push: every T/2 output it made, in double
    void after(RxChain &chain) {
        FrontEnd &fe = chain.front_end();
        const int64_t outputs_after = fe.output_count();

        // A second output in one push sits one step before the phase the push leaves
        const uint32_t last_phase = fe.timing().phase() - static_cast<uint32_t>(fe.timing().step());
        for (int64_t j = outputs_before_; j < outputs_after; ++j) {
            const uint32_t phase = j == outputs_before_ ? phase_ : last_phase;
            for (int b = 0; b < 2; ++b) {
                const int64_t popped = pushed_ - static_cast<int64_t>(fe.fifo().fill(b));
                const int64_t newest = popped - 1;
                Cd c[4] = {};
                for (int m = 0; m < 4; ++m)
                    for (int i = 0; i < 4; ++i) c[m] += double(kFarrowCoeff[m][i]) * sample(b, newest - 3 + i);
                const double mu = phase / 4294967296.0;
                const Cd v = c[0] + mu * (c[1] + mu * (c[2] + mu * c[3]));
                const uint32_t gain = fe.agc(b).gain();
                const double g = double((1u << 15) + (gain & 0x7FFF)) * std::ldexp(1.0, int(gain >> 15) - 26);
                const uint32_t rotation = fe.derotator(b).phase() - static_cast<uint32_t>(outputs_after - j) *
                                                                    static_cast<uint32_t>(fe.derotator(b).frequency());
                z_[b][j & kMask] = v * g * std::polar(1.0, -kTwoPi * rotation / 4294967296.0);
            }
        }
    }

    // FIR output at the strobe on T/2 output `index`, real units
    void x(int64_t index, Cd out[2]) const {
        for (int b = 0; b < 2; ++b) {
            Cd sum = 0;
            for (int i = 0; i < kFirTaps; ++i) sum += taps_[b][i] * z_[b][(index - i) & kMask];
            out[b] = sum / 32768.0;
        }
    }

private:
    static constexpr int64_t kMask = 63;
    Cd sample(int b, int64_t index) const { return index < 0 ? Cd(0) : input_[b][index & kMask]; }

    double adc_scale_;
    std::array<Cd, kFirTaps> taps_[2];
    Cd input_[2][64] = {};
    Cd z_[2][64] = {};
    int64_t pushed_ = 0;
    int64_t outputs_before_ = 0;
    uint32_t phase_ = 0;
};

// Receive frame matched to the far end's frame by its decisions
struct FrameMatch {
    int64_t sequence = -1;
    int agree = 0;
    QamSymbol sent[2][kAirFrameSymbols];
};

// The whole link, strobe by strobe
class Link {
public:
    explicit Link(const Options &o, bool drop) : options_(o), far_(o.seed * 7919 + 1), adc_(AdcConfig{o.adc_gain}),
                                                 double_front_(o.adc_gain), chain_(), fixed_(o.k, o.floor) {
        ChannelConfig c;
        c.seed = o.seed;
        for (int k = 0; k < 2; ++k) {
            c.rx_offset_hz[k] = o.rx_offset[k];
            c.tx_offset_hz[k] = o.tx_offset[k];
        }
        c.sample_clock_ppm = o.ppm;
        c.snr_db = o.acquire_snr;
        c.tx_linewidth_hz = o.tx_linewidth;
        c.rx_linewidth_hz = o.rx_linewidth;
        c.radio_filters = o.radio;
        c.filter_tolerance = o.tolerance;
        c.echo_db = o.echo_db;
        if (!o.sway) c.sway = SwayConfig{0, 0, 0, 0, 2, 20, 30, 3, 1};
        channel_ = std::make_unique<Channel>(c);
        drop_ = drop;
        for (int t = 0; t < 2; ++t) {
            FramingConfig framing;
            framing.stream = t;
            receiver_[t] = FrameReceiver(framing);
        }
        if (o.design) design();
        channel_->set_signal(false);
        for (auto &e : entered_us) e = -1;
    }

    Channel &channel() { return *channel_; }
    RxChain &chain() { return chain_; }
    FarEnd &far() { return far_; }
    const FixedChain &fixed() const { return fixed_; }
    double design_mse_db(int b) const { return design_mse_db_[b]; }

    // Per-strobe observer: the recorded inputs, the in-loop outputs
    std::function<void(const Strobe &, const FixedChain::Out &)> on_strobe;
    // Per received frame with decisions, once matched to the far end
    std::function<void(int64_t rx_frame, const FrameMatch &, const Strobe &)> on_frame;
    // Per decoded codeword pair: rx frame, deinterleaved codewords before decoding, after decoding, flags
    std::function<void(int64_t rx_frame, const uint8_t received[2][kRsN], const uint8_t decoded[2][kRsN], const bool ok[2])>
        on_codewords;

    double lock_us = -1;
    double entered_us[16];
    int training_entries = 0;                 // one per alias candidate tried, and per acquisition
    double derotator_error_hz[2] = {0, 0};    // at the first entry into training, against each branch's path mean
    double stream_error_hz = 0;               // stream 0's residual, against half the streams' difference
    int64_t drop_start = -1, drop_end = -1;   // ADC samples since time zero

    // Run to time_us after time zero (the signal's return)
    void run(double until_us) {
        const int64_t off = static_cast<int64_t>(options_.off_us * kSamplesPerUs);
        const int64_t total = off + static_cast<int64_t>(until_us * kSamplesPerUs);
        while (adc_samples_ < total) {
            const int64_t now = adc_samples_ - off;
            bool on = now >= 0;
            if (drop_ && lock_us >= 0 && drop_start < 0)
                drop_start = static_cast<int64_t>((lock_us + options_.drop_after_ms * 1000.0) * kSamplesPerUs),
                drop_end = drop_start + static_cast<int64_t>(options_.drop_us * kSamplesPerUs);
            if (drop_start >= 0 && now >= drop_start && now < drop_end) on = false;
            channel_->set_signal(on);

            Cd dac[2];
            far_.sample(dac);
            ChannelOutput outputs[2];
            const int count = channel_->step(dac, outputs);
            for (int k = 0; k < count; ++k) {
                Cx samples[2];
                for (int b = 0; b < 2; ++b) samples[b] = adc_.step(outputs[k].y[b]);
                double_front_.before(chain_, outputs[k].y);
                chain_.push(samples, outputs[k].valid);
                double_front_.after(chain_);
                ++adc_samples_;
                for (const RxSymbol &symbol : chain_.symbols()) handle(symbol, adc_samples_ - off);
                chain_.symbols().clear();
            }
        }
    }

    uint64_t adc_clipped() const { return adc_.overrange(); }
    const RxCounters &counters() { return chain_.counters(); }

private:
    void design() {
        for (int b = 0; b < 2; ++b) {
            std::vector<ChannelRay> rays;
            for (int k = 0; k <= channel_->echo_taps(); ++k) {
                Cd gain = 0.0;
                double weight = 0.0;
                for (int t = 0; t < 2; ++t) {
                    const double w = std::norm(channel_->los(b, t));
                    gain += w * channel_->echo(b, t, k);
                    weight += w;
                }
                rays.push_back({0.5 * k, gain / weight});
            }
            int origin = 0;
            const auto response = sample_response(rays, gardner_lock_time(rays), 24, origin);
            const FirDesign d = design_fir(response, origin, std::pow(10, -options_.design_snr / 10));
            chain_.fir(b).write(1, quantize_fir(d));
            chain_.fir(b).request_swap();
            double_front_.set_taps(b, d.taps);
            design_mse_db_[b] = 10 * std::log10(d.mse);
        }
    }

    void handle(const RxSymbol &symbol, int64_t time) {
        const double t_us = time / kSamplesPerUs;
        if (symbol.state != last_state_) {
            if (!options_.quiet)
                std::printf("  %9.1f us  %-18s -> %s\n", t_us, rx_state_name(last_state_), rx_state_name(symbol.state));
            if (t_us >= 0 && entered_us[static_cast<int>(symbol.state)] < 0) entered_us[static_cast<int>(symbol.state)] = t_us;
            if (symbol.state == RxState::Locked && lock_us < 0 && t_us >= 0) {
                lock_us = t_us;
                channel_->set_snr_db(options_.snr);
            }
            if (symbol.state == RxState::Training) {
                ++training_entries;
                if (training_entries == 1) {
                    for (int b = 0; b < 2; ++b)
                        derotator_error_hz[b] = chain_.front_end().derotator(b).frequency() / 4294967296.0 * 80e6 -
                                                0.5 * (channel_->path_offset_hz(b, 0) + channel_->path_offset_hz(b, 1));
                    stream_error_hz = symbol.stream_frequency[0] / 4294967296.0 * 40e6 -
                                      0.5 * (channel_->path_offset_hz(0, 0) - channel_->path_offset_hz(0, 1));
                }
            }
            if (symbol.state == RxState::DecisionDirected) {
                receiver_[0].reset();
                receiver_[1].reset();
                frame_fill_ = -1;
            }
            last_state_ = symbol.state;
        }
        if (symbol.restart) frame_fill_ = -1;

        Strobe s;
        s.strobe = symbol.strobe;
        s.time = time;
        for (int b = 0; b < 2; ++b) {
            s.x_fir[b] = symbol.x[b];
            s.x[b] = {static_cast<int32_t>(asr(symbol.x[b].re, options_.input_drop) * (1 << options_.input_drop)),
                      static_cast<int32_t>(asr(symbol.x[b].im, options_.input_drop) * (1 << options_.input_drop))};
        }
        double_front_.x(symbol.output, s.x_double);
        s.position = symbol.position_valid ? static_cast<int16_t>(symbol.position) : -1;
        s.upd = symbol.upd;
        s.restart = symbol.restart;
        s.init = symbol.unmixer_init;
        s.enable = symbol.unmixer_enable;
        s.fade = symbol.fade;
        s.reference = symbol.reference;
        s.stream_frequency[0] = symbol.stream_frequency[0];
        s.stream_frequency[1] = symbol.stream_frequency[1];
        s.state = symbol.state;
        if (s.position == 0) ++rx_frame_;
        s.rx_frame = s.position >= 0 ? rx_frame_ : -1;

        const FixedChain::Out out = fixed_.step(s);
        chain_.report_carrier_lock(out.locked);
        if (on_strobe) on_strobe(s, out);

        // Decisions of the frame, matched to the far end from training on
        if (s.position >= 0) {
            for (int t = 0; t < 2; ++t)
                decisions_[t][s.position] = {static_cast<int8_t>(out.carrier[t].decision.re),
                                             static_cast<int8_t>(out.carrier[t].decision.im)};
            if (s.position == 0) decided_from_zero_ = true;
            if (s.position == kAirFrameSymbols - 1 && decided_from_zero_ && s.state >= RxState::Training) match(s);
        } else {
            decided_from_zero_ = false;
        }

        // Demapper frames into the deinterleavers and decoders
        if (s.state >= RxState::DecisionDirected && s.position >= 0) {
            if (s.position == 0) frame_fill_ = 0;
            if (frame_fill_ == s.position) {
                for (int t = 0; t < 2; ++t) frame_symbols_[t][s.position] = decisions_[t][s.position];
                ++frame_fill_;
            }
            if (s.position == kAirFrameSymbols - 1 && frame_fill_ == kAirFrameSymbols) {
                bool whole = true, ok[2];
                uint8_t received[2][kRsN], decoded[2][kRsN];
                for (int t = 0; t < 2; ++t) whole = receiver_[t].frame(frame_symbols_[t], received[t]) && whole;
                if (whole) {
                    for (int t = 0; t < 2; ++t) {
                        std::memcpy(decoded[t], received[t], kRsN);
                        ok[t] = !rs_decode(decoded[t]).uncorrectable;
                    }
                    chain_.report_decoder(ok[0], ok[1]);
                    if (on_codewords) on_codewords(s.rx_frame, received, decoded, ok);
                }
                frame_fill_ = -1;
            }
        }
    }

    void match(const Strobe &s) {
        FrameMatch best;
        for (int64_t q = far_.newest(); q >= 0 && q >= far_.newest() - 16; --q) {
            const FarFrame *f = far_.frame(q);
            if (f == nullptr) break;
            int agree = 0;
            for (int t = 0; t < 2; ++t)
                for (int p = kPilotLength; p < kAirFrameSymbols; ++p) agree += decisions_[t][p] == f->symbols[t][p];
            if (agree > best.agree) {
                best.agree = agree;
                best.sequence = q;
            }
        }
        // Below half of the 680 data symbols the frame follows the one before it, if that one was matched
        if (best.agree < kDataSymbols) {
            if (matched_rx_ != s.rx_frame - 1 || far_.frame(matched_sequence_ + 1) == nullptr) return;
            best.sequence = matched_sequence_ + 1;
            const FarFrame *f = far_.frame(best.sequence);
            best.agree = 0;
            for (int t = 0; t < 2; ++t)
                for (int p = kPilotLength; p < kAirFrameSymbols; ++p) best.agree += decisions_[t][p] == f->symbols[t][p];
        }
        const FarFrame *f = far_.frame(best.sequence);
        std::memcpy(best.sent, f->symbols, sizeof(best.sent));
        matched_rx_ = s.rx_frame;
        matched_sequence_ = best.sequence;
        if (on_frame) on_frame(s.rx_frame, best, s);
    }

    Options options_;
    FarEnd far_;
    std::unique_ptr<Channel> channel_;
    Adc adc_;
    DoubleFrontEnd double_front_;
    RxChain chain_;
    FixedChain fixed_;
    FrameReceiver receiver_[2];
    bool drop_ = false;
    double design_mse_db_[2] = {0, 0};
    int64_t adc_samples_ = 0;
    RxState last_state_ = RxState::AgcSettle;
    int64_t rx_frame_ = -1;
    int64_t matched_rx_ = -2, matched_sequence_ = -1;
    bool decided_from_zero_ = false;
    QamSymbol decisions_[2][kAirFrameSymbols];
    QamSymbol frame_symbols_[2][kAirFrameSymbols];
    int frame_fill_ = -1;
};

void print_header(const Options &o, Link &link) {
    Channel &c = link.channel();
    std::printf("link_run %s: seed %llu, path offsets %.0f %.0f %.0f %.0f Hz (b0s0 b0s1 b1s0 b1s1), clock %+.1f ppm, "
                "snr %.2f dB (acquisition %.2f dB), linewidth tx %.0f rx %.0f Hz, k %d, ADC gain %.2f\n",
                o.mode.c_str(), static_cast<unsigned long long>(o.seed), c.path_offset_hz(0, 0), c.path_offset_hz(0, 1),
                c.path_offset_hz(1, 0), c.path_offset_hz(1, 1), o.ppm, o.snr, o.acquire_snr, o.tx_linewidth, o.rx_linewidth,
                o.k, o.adc_gain);
    std::printf("  dispersion: radio filters %s (tolerance %.2f), path echoes", o.radio ? "on" : "off", o.tolerance);
    if (o.echo_db.empty()) std::printf(" none");
    for (double e : o.echo_db) std::printf(" %.1f dB", e);
    std::printf(", %d path taps, rms delay spread %.2f ns, sway %s; FIR designed for %.1f dB, mse %.1f %.1f dB\n",
                c.echo_taps() + 1, c.delay_spread_s() * 1e9, o.sway ? "on" : "off", o.design_snr, link.design_mse_db(0),
                link.design_mse_db(1));
}

void print_stages(Link &link) {
    std::printf("  stages (us after signal return):");
    for (int s = static_cast<int>(RxState::TimingLock); s <= static_cast<int>(RxState::Locked); ++s)
        std::printf(" %s %.0f", rx_state_name(static_cast<RxState>(s)), link.entered_us[s]);
    std::printf("\n");
}

// Output SNR of both streams over measured symbols
struct SnrSum {
    double signal = 0, error[3] = {0, 0, 0};
    long symbols = 0;
    void add(const QamSymbol &sent, const Cd z[3]) {
        const Cd s(sent.i, sent.q);
        signal += std::norm(s);
        for (int c = 0; c < 3; ++c) error[c] += std::norm(z[c] - s);
        ++symbols;
    }
    double db(int c) const { return 10 * std::log10(signal / error[c]); }
};

// A recorded run with the double chains replayed on it
struct Recorded {
    std::vector<Strobe> strobes;
    std::vector<std::array<Cd, 2>> z_loop;               // in-loop bit-exact carrier outputs, levels
    std::vector<std::array<Cd, 2>> z_replay, z_double, z_double_front;
    std::vector<UnmixerState> state_after;               // bit-exact P and W after each strobe with an update or hold
    std::map<int64_t, FrameMatch> frames;                // rx frame to far frame
    long replay_mismatch = 0;
    double x_error = 0, x_power = 0;                     // bit-exact x against the double front end
    double min_eigen_fixed = 1e300;
    struct UpdateEvent {
        int64_t index;
        bool updated, held, psd_fix, limit;
    };
    std::vector<UpdateEvent> updates;
};

void record(Link &link, Recorded &rec, double run_us) {
    link.on_strobe = [&](const Strobe &s, const FixedChain::Out &out) {
        rec.strobes.push_back(s);
        rec.z_loop.push_back({Cd(out.carrier[0].z.re, out.carrier[0].z.im) / 2048.0,
                              Cd(out.carrier[1].z.re, out.carrier[1].z.im) / 2048.0});
        if (out.unmixer.updated || out.unmixer.held) {
            rec.updates.push_back({static_cast<int64_t>(rec.strobes.size() - 1), out.unmixer.updated, out.unmixer.held,
                                   out.unmixer.psd_fix, out.unmixer.limit});
            rec.min_eigen_fixed = std::min(rec.min_eigen_fixed, fixed_min_eigenvalue(link.fixed().unmixer().state()));
        }
        if (s.state >= RxState::Training && !s.fade)
            for (int b = 0; b < 2; ++b) {
                rec.x_error += std::norm(Cd(s.x_fir[b].re, s.x_fir[b].im) / 32768.0 - s.x_double[b]);
                rec.x_power += std::norm(s.x_double[b]);
            }
    };
    link.on_frame = [&](int64_t rx_frame, const FrameMatch &m, const Strobe &) { rec.frames[rx_frame] = m; };
    link.run(run_us);
}

// Replays: bit-exact again (must equal the loop), double on the same x, double on the double front end's x
void replay(const Options &o, Recorded &rec) {
    FixedChain fixed(o.k, o.floor);
    DoubleChain same(o.k, o.floor), own(o.k, o.floor);
    const size_t n = rec.strobes.size();
    rec.z_replay.resize(n);
    rec.z_double.resize(n);
    rec.z_double_front.resize(n);
    for (size_t i = 0; i < n; ++i) {
        const Strobe &s = rec.strobes[i];
        const FixedChain::Out a = fixed.step(s);
        const Cd x[2] = {Cd(s.x_fir[0].re, s.x_fir[0].im) / 32768.0, Cd(s.x_fir[1].re, s.x_fir[1].im) / 32768.0};
        const DoubleChain::Out b = same.step(s, x);
        const DoubleChain::Out c = own.step(s, s.x_double);
        for (int t = 0; t < 2; ++t) {
            rec.z_replay[i][t] = Cd(a.carrier[t].z.re, a.carrier[t].z.im) / 2048.0;
            rec.z_double[i][t] = b.carrier[t].z * 16.0;
            rec.z_double_front[i][t] = c.carrier[t].z * 16.0;
            if (rec.z_replay[i][t] != rec.z_loop[i][t]) ++rec.replay_mismatch;
        }
    }
}

// Sent symbol of a recorded strobe, or null
const QamSymbol *sent_symbol(const Recorded &rec, size_t i, int t) {
    const Strobe &s = rec.strobes[i];
    if (s.position < kPilotLength || s.rx_frame < 0) return nullptr;
    const auto it = rec.frames.find(s.rx_frame);
    if (it == rec.frames.end()) return nullptr;
    return &it->second.sent[t][s.position];
}

// Mode snr: bit-exact against double over one run, from settle_frames after decoder lock, with the carriers locked

int run_snr(const Options &o) {
    Link link(o, false);
    print_header(o, link);
    Recorded rec;
    record(link, rec, o.run_ms * 1000.0);
    print_stages(link);
    if (link.lock_us < 0) {
        std::printf("link_run snr: no decoder lock, nothing measured\n");
        return 1;
    }
    replay(o, rec);

    const double begin_us = link.lock_us + o.settle_frames * 8.9;
    SnrSum sum;
    SnrSum per_stream[2];
    long unmatched = 0;
    for (size_t i = 0; i < rec.strobes.size(); ++i) {
        const Strobe &s = rec.strobes[i];
        if (s.time < begin_us * kSamplesPerUs || s.state < RxState::DecisionDirected) continue;
        for (int t = 0; t < 2; ++t) {
            const QamSymbol *sent = sent_symbol(rec, i, t);
            if (s.position >= kPilotLength && sent == nullptr) ++unmatched;
            if (sent == nullptr) continue;
            const Cd z[3] = {rec.z_loop[i][t], rec.z_double[i][t], rec.z_double_front[i][t]};
            sum.add(*sent, z);
            per_stream[t].add(*sent, z);
        }
    }
    const double loss = sum.db(1) - sum.db(0), loss_front = sum.db(2) - sum.db(0);
    std::printf("  replay of the bit-exact chain: %ld of %zu outputs differ from the loop\n", rec.replay_mismatch,
                2 * rec.strobes.size());
    std::printf("  x against the double front end: %.1f dB below the signal (training on)\n",
                10 * std::log10(rec.x_power / rec.x_error));
    std::printf("  measured from %.0f us to %.0f us: %ld data symbols, %ld without a matched frame, restarts %u\n",
                begin_us, o.run_ms * 1000.0, sum.symbols, unmatched, link.counters().restarts);
    std::printf("  stream SNR dB (fixed, double, double front end): s0 %.2f %.2f %.2f  s1 %.2f %.2f %.2f\n",
                per_stream[0].db(0), per_stream[0].db(1), per_stream[0].db(2), per_stream[1].db(0), per_stream[1].db(1),
                per_stream[1].db(2));
    std::printf("  ADC clipped components %llu\n", static_cast<unsigned long long>(link.adc_clipped()));
    const bool pass = rec.replay_mismatch == 0 && loss <= 0.5 && loss_front <= 0.5 && sum.symbols > 0;
    std::printf("link_run snr: seed %llu snr %.2f fixed %.2f double %.2f double_front %.2f loss %.3f loss_front %.3f "
                "symbols %ld: %s\n",
                static_cast<unsigned long long>(o.seed), o.snr, sum.db(0), sum.db(1), sum.db(2), loss, loss_front,
                sum.symbols, pass ? "pass" : "MISS");
    return pass ? 0 : 1;
}

// Mode ber: symbol, pre-RS and post-RS error rates after lock

int bit_errors(uint8_t a, uint8_t b) { return __builtin_popcount(static_cast<unsigned>(a ^ b)); }

int run_ber(const Options &o) {
    Link link(o, false);
    print_header(o, link);

    // Measurement starts settle_frames after decoder lock, where the SNR changes to its measured value
    double measure_us = -1;
    std::map<int64_t, int64_t> far_of;       // measured rx frame to far frame sequence
    long symbols = 0, symbol_errors = 0, frames = 0, frame_gaps = 0;
    long codewords = 0, pre_byte = 0, pre_bit = 0, failed = 0, wrong = 0, post_byte = 0, post_bit = 0;
    long pairs = 0, failed_pairs = 0;
    int64_t first_frame = -1;

    link.on_strobe = [&](const Strobe &, const FixedChain::Out &) {
        if (measure_us < 0 && link.lock_us >= 0) measure_us = link.lock_us + o.settle_frames * 8.9;
    };
    link.on_frame = [&](int64_t rx_frame, const FrameMatch &m, const Strobe &s) {
        if (measure_us < 0 || s.time < measure_us * kSamplesPerUs || s.state != RxState::Locked) return;
        far_of[rx_frame] = m.sequence;
        if (first_frame < 0) first_frame = rx_frame;
        if (far_of.count(rx_frame - 1) && far_of[rx_frame - 1] != m.sequence - 1) ++frame_gaps;
        ++frames;
        for (int t = 0; t < 2; ++t)
            for (int p = kPilotLength; p < kAirFrameSymbols; ++p) ++symbols;
        symbol_errors += 2 * kDataSymbols - m.agree;
    };
    link.on_codewords = [&](int64_t rx_frame, const uint8_t received[2][kRsN], const uint8_t decoded[2][kRsN],
                            const bool ok[2]) {
        // The codeword of far frame f leaves the deinterleaver at the end of the receive frame that carries f + 4
        if (first_frame < 0 || rx_frame - kLockFrames < first_frame || !far_of.count(rx_frame)) return;
        for (int back = 1; back <= kLockFrames; ++back)
            if (!far_of.count(rx_frame - back) || far_of[rx_frame - back] != far_of[rx_frame] - back) return;
        const FarFrame *f = link.far().frame(far_of[rx_frame] - kLockFrames);
        if (f == nullptr) return;
        ++pairs;
        if (!ok[0] || !ok[1]) ++failed_pairs;
        for (int t = 0; t < 2; ++t) {
            ++codewords;
            for (int i = 0; i < kRsN; ++i) {
                pre_byte += received[t][i] != f->codeword[t][i];
                pre_bit += bit_errors(received[t][i], f->codeword[t][i]);
            }
            if (!ok[t]) ++failed;
            bool same = true;
            for (int i = 0; i < kRsK; ++i) {
                post_byte += decoded[t][i] != f->message[t][i];
                post_bit += bit_errors(decoded[t][i], f->message[t][i]);
                same = same && decoded[t][i] == f->codeword[t][i];
            }
            if (ok[t] && !same) ++wrong;
        }
    };

    // Carrier output error against the sent symbols, for the MER
    double mer_signal = 0, mer_error = 0;
    auto strobe_hook = link.on_strobe;
    std::map<int64_t, std::vector<std::array<Cd, 2>>> frame_z;
    link.on_strobe = [&](const Strobe &s, const FixedChain::Out &out) {
        strobe_hook(s, out);
        if (s.position < 0 || s.rx_frame < 0) return;
        auto &z = frame_z[s.rx_frame];
        if (z.empty()) z.resize(kAirFrameSymbols);
        z[s.position] = {Cd(out.carrier[0].z.re, out.carrier[0].z.im) / 2048.0,
                         Cd(out.carrier[1].z.re, out.carrier[1].z.im) / 2048.0};
        while (frame_z.size() > 4) frame_z.erase(frame_z.begin());
    };
    auto frame_hook = link.on_frame;
    link.on_frame = [&](int64_t rx_frame, const FrameMatch &m, const Strobe &s) {
        const long before = frames;
        frame_hook(rx_frame, m, s);
        if (frames == before || !frame_z.count(rx_frame)) return;
        const auto &z = frame_z[rx_frame];
        for (int t = 0; t < 2; ++t)
            for (int p = kPilotLength; p < kAirFrameSymbols; ++p) {
                const Cd sent(m.sent[t][p].i, m.sent[t][p].q);
                mer_signal += std::norm(sent);
                mer_error += std::norm(z[p][t] - sent);
            }
    };

    link.run(o.run_ms * 1000.0);
    print_stages(link);
    if (link.lock_us < 0) {
        std::printf("link_run ber: no decoder lock, nothing measured\n");
        return 1;
    }
    const double mer_db = mer_error > 0 ? 10 * std::log10(mer_signal / mer_error) : INFINITY;
    std::printf("  restarts %u, frames measured %ld, far-frame gaps %ld, wrong codewords accepted %ld, ADC clipped %llu\n",
                link.counters().restarts, frames, frame_gaps, wrong, static_cast<unsigned long long>(link.adc_clipped()));
    std::printf("link_run ber: seed %llu snr %.2f mer %.2f symbols %ld symbol_errors %ld codewords %ld pre_byte %ld "
                "pre_bit %ld failed %ld post_byte %ld post_bit %ld wrong %ld pairs %ld failed_pairs %ld restarts %u\n",
                static_cast<unsigned long long>(o.seed), o.snr, mer_db, symbols, symbol_errors, codewords, pre_byte, pre_bit,
                failed, post_byte, post_bit, wrong, pairs, failed_pairs, link.counters().restarts);
    return frames > 0 && frame_gaps == 0 ? 0 : 1;
}

// Mode acquire: signal return to decoder lock

int run_acquire(const Options &o) {
    Link link(o, false);
    print_header(o, link);
    long pairs = 0, failed = 0;
    link.on_codewords = [&](int64_t, const uint8_t[2][kRsN], const uint8_t[2][kRsN], const bool ok[2]) {
        if (link.lock_us < 0) return;
        ++pairs;
        if (!ok[0] || !ok[1]) ++failed;
    };
    link.run(o.run_ms * 1000.0);
    print_stages(link);
    const RxCounters &c = link.counters();
    std::printf("  restarts %u (loss of signal %u, decoder %u, frame %u, search failures %u), pairs after lock %ld with "
                "%ld failed, ADC clipped %llu\n",
                c.restarts, c.loss_of_signal, c.decoder_losses, c.frame_losses, c.search_failures, pairs, failed,
                static_cast<unsigned long long>(link.adc_clipped()));
    const bool pass = link.lock_us >= 0 && link.lock_us <= 10000.0;
    std::printf("  after the fine stage: derotator errors %.0f %.0f Hz, stream error %.0f Hz; training entries %d\n",
                link.derotator_error_hz[0], link.derotator_error_hz[1], link.stream_error_hz, link.training_entries);
    std::printf("link_run acquire: seed %llu paths %.0f %.0f %.0f %.0f ppm %+.1f lock_us %.1f coarse %.0f fine %.0f "
                "training %.0f dd %.0f restarts %u: %s\n",
                static_cast<unsigned long long>(o.seed), link.channel().path_offset_hz(0, 0) / 1e3,
                link.channel().path_offset_hz(0, 1) / 1e3, link.channel().path_offset_hz(1, 0) / 1e3,
                link.channel().path_offset_hz(1, 1) / 1e3, o.ppm, link.lock_us,
                link.entered_us[static_cast<int>(RxState::CoarseFrequency)],
                link.entered_us[static_cast<int>(RxState::FineFrequency)],
                link.entered_us[static_cast<int>(RxState::Training)],
                link.entered_us[static_cast<int>(RxState::DecisionDirected)], c.restarts, pass ? "pass" : "MISS");
    return pass ? 0 : 1;
}

// Error power per update interval after a dropout, with the dropout and in its twin, for each chain
struct Group {
    double e[3] = {0, 0, 0}, twin_e[3] = {0, 0, 0};
    int count = 0;
};

struct Recovery {
    int first = -1;       // first 16-update window within 0.5 dB of the twin
    int settled = -1;     // from here on every window is within 0.5 dB
    double excess[3] = {0, 0, 0};   // error power over the twin's in updates 0-63, 64-255, 256-1023 (dB)
};

Recovery recovery(const std::vector<Group> &groups, int c) {
    constexpr int kWindow = 16;
    Recovery r;
    int last_bad = -1;
    for (size_t u = 0; u + kWindow <= groups.size(); ++u) {
        double e = 0, te = 0;
        int count = 0;
        for (int w = 0; w < kWindow; ++w) {
            e += groups[u + w].e[c];
            te += groups[u + w].twin_e[c];
            count += groups[u + w].count;
        }
        // A window without matched symbols (receiver restarted) counts as not recovered
        const double ratio = count > 0 && te > 0 ? 10 * std::log10(e / te) : INFINITY;
        if (ratio > 0.5) last_bad = static_cast<int>(u);
        if (ratio <= 0.5 && r.first < 0) r.first = static_cast<int>(u);
    }
    r.settled = last_bad + 1;
    const size_t edges[4] = {0, 64, 256, 1024};
    for (int k = 0; k < 3; ++k) {
        double e = 0, te = 0;
        for (size_t u = edges[k]; u < edges[k + 1] && u < groups.size(); ++u) {
            e += groups[u].e[c];
            te += groups[u].twin_e[c];
        }
        r.excess[k] = te > 0 ? 10 * std::log10(e / te) : INFINITY;
    }
    return r;
}

// Mode dropout: one run with the dropout and its twin without, on the same realization

int run_dropout(const Options &o) {
    Options quiet = o;
    quiet.quiet = true;
    Link twin_link(quiet, false);
    Recorded twin;
    const double run_us = o.run_ms * 1000.0;
    record(twin_link, twin, run_us);

    Link link(o, true);
    print_header(o, link);
    Recorded rec;
    record(link, rec, run_us);
    print_stages(link);
    if (link.lock_us < 0 || link.drop_start < 0) {
        std::printf("link_run dropout: no decoder lock before the dropout\n");
        return 1;
    }
    replay(o, rec);
    replay(o, twin);

    // Twin symbols by far frame and position
    std::map<std::pair<int64_t, int>, size_t> twin_index;
    for (size_t i = 0; i < twin.strobes.size(); ++i) {
        const Strobe &s = twin.strobes[i];
        if (s.rx_frame < 0 || s.position < kPilotLength) continue;
        const auto it = twin.frames.find(s.rx_frame);
        if (it != twin.frames.end()) twin_index[{it->second.sequence, s.position}] = i;
    }

    // Update symbols whose x lies in the dropout; x follows the channel input by about 28 samples (the
    // channel's interpolator, the front end and the FIR's centre tap)
    const int64_t delay = 28;
    long in_drop_upd = 0, in_drop_done = 0, in_drop_edge = 0, in_drop_held = 0, in_drop_skipped = 0, psd_fix = 0, limit = 0;
    for (const auto &u : rec.updates) {
        psd_fix += u.psd_fix;
        limit += u.limit;
    }
    std::vector<char> updated(rec.strobes.size(), 0), held(rec.strobes.size(), 0);
    for (const auto &u : rec.updates) (u.updated ? updated : held)[u.index] = 1;
    for (size_t i = kRefDelay; i < rec.strobes.size(); ++i) {
        const Strobe &sym = rec.strobes[i - kRefDelay];
        if (!sym.upd || sym.time < link.drop_start + delay || sym.time >= link.drop_end + delay) continue;
        ++in_drop_upd;

        // An update at the edge whose x already (or still) carries the signal is not one on a faded input; faded
        // means below the floor's reset value, whatever --floor sets
        const int64_t energy = int64_t(sym.x[0].re) * sym.x[0].re + int64_t(sym.x[0].im) * sym.x[0].im +
                               int64_t(sym.x[1].re) * sym.x[1].re + int64_t(sym.x[1].im) * sym.x[1].im;
        const bool faded = energy < (int64_t(UnmixerConfig().floor) << 14);
        in_drop_done += updated[i] && faded;
        in_drop_edge += updated[i] && !faded;
        in_drop_held += held[i];
        in_drop_skipped += !updated[i] && !held[i];
    }

    // Windows of 16 updates (64 symbols) after the signal's return: error power with the dropout over the twin's
    std::vector<Group> groups;
    size_t start = 0;
    // Windows start when the receiver sees the signal again (its fade flag clears)
    while (start < rec.strobes.size() && rec.strobes[start].time < link.drop_end + delay) ++start;
    const size_t returned = start;
    while (start < rec.strobes.size() && (rec.strobes[start].fade || rec.strobes[start].position % 4 != 0)) ++start;
    const double fade_tail_us = start < rec.strobes.size() ? (rec.strobes[start].time - rec.strobes[returned].time) / kSamplesPerUs : -1;
    Group g;
    SnrSum after_fixed;
    for (size_t i = start; i < rec.strobes.size(); ++i) {
        const Strobe &s = rec.strobes[i];
        if (s.time > link.drop_end + 2000 * kSamplesPerUs) break;
        if (s.rx_frame >= 0 && s.position >= kPilotLength) {
            const auto it = rec.frames.find(s.rx_frame);
            if (it != rec.frames.end()) {
                const auto j = twin_index.find({it->second.sequence, s.position});
                if (j != twin_index.end()) {
                    for (int t = 0; t < 2; ++t) {
                        const Cd sent(it->second.sent[t][s.position].i, it->second.sent[t][s.position].q);
                        const Cd z[3] = {rec.z_loop[i][t], rec.z_double[i][t], rec.z_double_front[i][t]};
                        const Cd tz[3] = {twin.z_loop[j->second][t], twin.z_double[j->second][t],
                                          twin.z_double_front[j->second][t]};
                        for (int c = 0; c < 3; ++c) {
                            g.e[c] += std::norm(z[c] - sent);
                            g.twin_e[c] += std::norm(tz[c] - sent);
                        }
                        ++g.count;
                        after_fixed.add(it->second.sent[t][s.position], z);
                    }
                }
            }
        }
        if (s.position >= 0 && s.position % 4 == 3) {
            groups.push_back(g);
            g = Group();
        }
    }

    // Recovery of each chain against its own twin
    Recovery rc[3];
    for (int c = 0; c < 3; ++c) rc[c] = recovery(groups, c);
    if (!o.dump.empty()) {
        FILE *f = std::fopen(o.dump.c_str(), "w");
        if (f == nullptr) {
            std::printf("link_run dropout: cannot write %s\n", o.dump.c_str());
            return 1;
        }
        std::fprintf(f, "# link_run dropout seed %llu drop_us %.0f: update, count, error with the dropout and in the twin for "
                        "fixed, double, double front end\n", static_cast<unsigned long long>(o.seed), o.drop_us);
        for (size_t u = 0; u < groups.size(); ++u)
            std::fprintf(f, "%zu %d %.6e %.6e %.6e %.6e %.6e %.6e\n", u, groups[u].count, groups[u].e[0], groups[u].twin_e[0],
                         groups[u].e[1], groups[u].twin_e[1], groups[u].e[2], groups[u].twin_e[2]);
        std::fclose(f);
    }

    // SNR over the 2 ms after the return, bit-exact against double
    const double loss = after_fixed.db(1) - after_fixed.db(0);
    const double loss_front = after_fixed.db(2) - after_fixed.db(0);
    const RxCounters &c = link.counters();
    std::printf("  dropout %.0f us from %.1f us (lock at %.1f us); restarts %u (loss of signal %u, decoder %u, frame %u), "
                "fades %u; twin restarts %u\n",
                o.drop_us, link.drop_start / kSamplesPerUs, link.lock_us, c.restarts, c.loss_of_signal, c.decoder_losses,
                c.frame_losses, c.fades, twin_link.counters().restarts);
    std::printf("  update symbols in the dropout %ld: completed on a faded x %ld, completed at an edge with the signal in x "
                "%ld, held by the floor %ld, not started (unmixer disabled or no reference) %ld; psd fixes %ld, P limits %ld "
                "over the run; smallest eigenvalue of P %.3e\n",
                in_drop_upd, in_drop_done, in_drop_edge, in_drop_held, in_drop_skipped, psd_fix, limit,
                rec.min_eigen_fixed);
    std::printf("  fade flag cleared %.3f us after x returned; recovery counted from there\n", fade_tail_us);
    const char *names[3] = {"fixed", "double", "double front end"};
    for (int k = 0; k < 3; ++k)
        std::printf("  recovery, %s: first 16-update window within 0.5 dB of the twin at update %d, all within from %d; "
                    "excess %.2f %.2f %.2f dB over updates 0-63, 64-255, 256-1023\n",
                    names[k], rc[k].first, rc[k].settled, rc[k].excess[0], rc[k].excess[1], rc[k].excess[2]);
    std::printf("  2 ms after the return: SNR fixed %.2f, double %.2f, double front end %.2f dB; replay mismatches %ld %ld\n",
                after_fixed.db(0), after_fixed.db(1), after_fixed.db(2), rec.replay_mismatch, twin.replay_mismatch);
    const bool pass = c.restarts == 0 && in_drop_done == 0 && rec.min_eigen_fixed > 0 && loss <= 0.5 &&
                      loss_front <= 0.5 && rec.replay_mismatch == 0 && rc[0].first >= 0 &&
                      rc[0].first <= o.recovery_limit;
    std::printf("link_run dropout: seed %llu drop_us %.0f restarts %u completed_in_drop %ld held %ld skipped %ld "
                "min_eig %.3e first %d %d %d settled %d %d %d loss %.3f loss_front %.3f: %s\n",
                static_cast<unsigned long long>(o.seed), o.drop_us, c.restarts, in_drop_done, in_drop_held,
                in_drop_skipped, rec.min_eigen_fixed, rc[0].first, rc[1].first, rc[2].first, rc[0].settled, rc[1].settled,
                rc[2].settled, loss, loss_front,
                pass ? "pass" : "MISS");
    return pass ? 0 : 1;
}

// Mode recovery: the ensemble of several dropout dumps, error powers summed per update

int run_recovery(const Options &o) {
    std::vector<Group> sum;
    for (const std::string &name : o.files) {
        FILE *f = std::fopen(name.c_str(), "r");
        if (f == nullptr) {
            std::printf("link_run recovery: cannot read %s\n", name.c_str());
            return 1;
        }
        char line[512];
        std::vector<Group> groups;
        while (std::fgets(line, sizeof line, f)) {
            if (line[0] == '#') continue;
            size_t u;
            Group g;
            if (std::sscanf(line, "%zu %d %lf %lf %lf %lf %lf %lf", &u, &g.count, &g.e[0], &g.twin_e[0], &g.e[1],
                            &g.twin_e[1], &g.e[2], &g.twin_e[2]) != 8 || u != groups.size()) {
                std::printf("link_run recovery: bad line in %s: %s", name.c_str(), line);
                std::fclose(f);
                return 1;
            }
            groups.push_back(g);
        }
        std::fclose(f);
        const Recovery r = recovery(groups, 0);
        std::printf("  %s: %zu updates, fixed first %d settled %d\n", name.c_str(), groups.size(), r.first, r.settled);
        if (sum.empty() || groups.size() < sum.size()) sum.resize(groups.size());
        for (size_t u = 0; u < sum.size(); ++u)
            for (int c = 0; c < 3; ++c) {
                sum[u].e[c] += groups[u].e[c];
                sum[u].twin_e[c] += groups[u].twin_e[c];
                sum[u].count += c == 0 ? groups[u].count : 0;
            }
    }
    const char *names[3] = {"fixed", "double", "double front end"};
    Recovery r[3];
    for (int c = 0; c < 3; ++c) {
        r[c] = recovery(sum, c);
        std::printf("  ensemble of %zu, %s: first window within 0.5 dB at update %d, all within from %d; excess %.2f %.2f "
                    "%.2f dB over updates 0-63, 64-255, 256-1023\n",
                    o.files.size(), names[c], r[c].first, r[c].settled, r[c].excess[0], r[c].excess[1], r[c].excess[2]);
    }
    const bool pass = r[0].first >= 0 && r[0].first <= o.recovery_limit;
    std::printf("link_run recovery: %zu runs, fixed first %d settled %d, double first %d settled %d, limit %d: %s\n",
                o.files.size(), r[0].first, r[0].settled, r[1].first, r[1].settled, o.recovery_limit,
                pass ? "pass" : "MISS");
    return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
    const Options o = parse(argc, argv);
    if (o.mode == "snr") return run_snr(o);
    if (o.mode == "ber") return run_ber(o);
    if (o.mode == "acquire") return run_acquire(o);
    if (o.mode == "recovery") return run_recovery(o);
    return run_dropout(o);
}
