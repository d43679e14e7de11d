// Full link: far-end transmitter, channel, receive front end, unmixer, carrier, demapper, deinterleaver, RS decoder
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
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
#include "bedrock/unmixer.h"

using namespace bedrock;

namespace {

struct Options {
    uint64_t seed = 1;
    double rx_offset[2] = {-410e3, 170e3};
    double tx_offset[2] = {430e3, -200e3};
    double ppm = 40;
    int rls_k = UnmixerConfig().k;
    double adc_gain = AdcConfig().gain;
    double snr = 30;
    double linewidth = ChannelConfig().rx_linewidth_hz;
    double off_us = 100;          // signal off before the run's time zero
    double run_ms = 5;
    double drop_at_ms = -1;       // signal dropout
    double drop_us = 0;
    double stop_at_ms = -1;       // ADC 1 clock stop
    double stop_us = 0;
    bool design = true;           // host loads MMSE taps for the channel's echoes
    bool rotate = true;           // per-stream rotation from the coarse stream estimate
    bool quiet = false;
    bool random_offsets = false;
    bool echoes = true;
    bool radio = ChannelConfig().radio_filters;
    double echo_db = 0;           // 0 keeps the channel's path echoes, else echoes at this level and 10 dB below
    bool sway = true;
    bool trace = false;
};

bool parse(Options &o, int argc, char **argv) {
    for (int i = 1; i + 1 < argc; i += 2) {
        const std::string key = argv[i];
        const double v = std::strtod(argv[i + 1], nullptr);
        if (key == "--seed") o.seed = std::strtoull(argv[i + 1], nullptr, 10);
        else if (key == "--rx0") o.rx_offset[0] = v;
        else if (key == "--rx1") o.rx_offset[1] = v;
        else if (key == "--tx0") o.tx_offset[0] = v;
        else if (key == "--tx1") o.tx_offset[1] = v;
        else if (key == "--ppm") o.ppm = v;
        else if (key == "--snr") o.snr = v;
        else if (key == "--rls-k") o.rls_k = static_cast<int>(v);
        else if (key == "--adc-gain") o.adc_gain = v;
        else if (key == "--linewidth") o.linewidth = v;
        else if (key == "--off-us") o.off_us = v;
        else if (key == "--run-ms") o.run_ms = v;
        else if (key == "--drop-at-ms") o.drop_at_ms = v;
        else if (key == "--drop-us") o.drop_us = v;
        else if (key == "--stop-at-ms") o.stop_at_ms = v;
        else if (key == "--stop-us") o.stop_us = v;
        else if (key == "--design") o.design = v != 0;
        else if (key == "--rotate") o.rotate = v != 0;
        else if (key == "--quiet") o.quiet = v != 0;
        else if (key == "--random") o.random_offsets = v != 0;
        else if (key == "--echoes") o.echoes = v != 0;
        else if (key == "--echo-db") o.echo_db = v;
        else if (key == "--radio") o.radio = v != 0;
        else if (key == "--sway") o.sway = v != 0;
        else if (key == "--trace") o.trace = v != 0;
        else {
            std::fprintf(stderr, "rx_link: unknown option %s\n", key.c_str());
            return false;
        }
    }
    return true;
}

CarrierMode carrier_mode(ReferenceMode mode) {
    switch (mode) {
    case ReferenceMode::Pilot: return CarrierMode::pilot;
    case ReferenceMode::Decision: return CarrierMode::decision;
    default: return CarrierMode::hold;
    }
}

// Far end: random messages, RS, framing, shaping, one DAC sample pair at a time
class FarEnd {
public:
    explicit FarEnd(uint64_t seed) : random_(seed) {
        for (int t = 0; t < 2; ++t) {
            FramingConfig config;
            config.stream = t;
            framer_[t] = FrameTransmitter(config);
        }
    }

    void sample(std::complex<double> out[2]) {
        if (phase_ == 0) {
            if (position_ == 0) new_frame();
            for (int t = 0; t < 2; ++t) shaper_[t].step(symbols_[t][position_].i, symbols_[t][position_].q, pair_[t]);
            position_ = (position_ + 1) % kAirFrameSymbols;
        }
        for (int t = 0; t < 2; ++t) out[t] = dac_output(pair_[t][phase_]);
        phase_ ^= 1;
    }

    // Was this codeword sent on stream t recently
    bool sent(int t, const uint8_t codeword[kRsN]) const {
        for (const auto &c : history_[t])
            if (std::memcmp(c.data(), codeword, kRsN) == 0) return true;
        return false;
    }

private:
    void new_frame() {
        for (int t = 0; t < 2; ++t) {
            uint8_t message[kRsK];
            for (auto &byte : message) byte = static_cast<uint8_t>(random_());
            std::vector<uint8_t> codeword(kRsN);
            rs_encode(message, codeword.data());
            framer_[t].frame(codeword.data(), symbols_[t]);
            history_[t].push_back(codeword);
            if (history_[t].size() > 32) history_[t].pop_front();
        }
    }

    std::mt19937_64 random_;
    FrameTransmitter framer_[2];
    Shaper shaper_[2];
    QamSymbol symbols_[2][kAirFrameSymbols];
    std::deque<std::vector<uint8_t>> history_[2];
    Cx pair_[2][2];
    int position_ = 0;
    int phase_ = 0;
};

}  // namespace

int main(int argc, char **argv) {
    Options options;
    if (!parse(options, argc, argv)) return 2;

    // Random offsets: every oscillator within +-430 kHz, so every path within +-860 kHz, clock within +-100 ppm
    if (options.random_offsets) {
        std::mt19937_64 draw(options.seed ^ 0x5DEECE66DULL);
        std::uniform_real_distribution<double> half(-430e3, 430e3), clock(-100.0, 100.0);
        for (int k = 0; k < 2; ++k) options.rx_offset[k] = half(draw);
        for (int k = 0; k < 2; ++k) options.tx_offset[k] = half(draw);
        options.ppm = clock(draw);
    }

    ChannelConfig channel_config;
    channel_config.seed = options.seed;
    for (int k = 0; k < 2; ++k) {
        channel_config.rx_offset_hz[k] = options.rx_offset[k];
        channel_config.tx_offset_hz[k] = options.tx_offset[k];
    }
    channel_config.sample_clock_ppm = options.ppm;
    channel_config.snr_db = options.snr;
    channel_config.tx_linewidth_hz = channel_config.rx_linewidth_hz = options.linewidth;
    channel_config.radio_filters = options.radio;
    if (options.echo_db != 0) channel_config.echo_db = {options.echo_db, options.echo_db - 10};
    if (!options.echoes) channel_config.echo_db.clear();
    if (!options.sway) channel_config.sway = SwayConfig{0, 0, 0, 0, 2, 20, 30, 3, 1};
    Channel channel(channel_config);
    AdcConfig adc_config;
    adc_config.gain = options.adc_gain;
    Adc adc(adc_config);
    FarEnd far(options.seed * 7919 + 1);

    if (!options.quiet) std::printf("  oscillators: rx %.0f %.0f Hz, tx %.0f %.0f Hz\n", options.rx_offset[0], options.rx_offset[1], options.tx_offset[0], options.tx_offset[1]);
    std::printf("rx_link: seed %llu, path offsets %.0f %.0f %.0f %.0f Hz (b0s0 b0s1 b1s0 b1s1), clock %+.0f ppm, "
                "snr %.1f dB, linewidth %.0f Hz, radio filters %s, echoes %s\n",
                static_cast<unsigned long long>(options.seed), channel.path_offset_hz(0, 0), channel.path_offset_hz(0, 1),
                channel.path_offset_hz(1, 0), channel.path_offset_hz(1, 1), options.ppm, options.snr, options.linewidth,
                options.radio ? "on" : "off", options.echoes ? (options.echo_db != 0 ? std::to_string(options.echo_db) + " dB" : std::string("default")).c_str() : "none");

    if (!options.quiet) {
        std::printf("  channel |h| %.2f %.2f %.2f %.2f, echoes (branch 0, stream 0):", std::abs(channel.los(0, 0)),
                    std::abs(channel.los(0, 1)), std::abs(channel.los(1, 0)), std::abs(channel.los(1, 1)));
        for (int k = 1; k <= channel.echo_taps(); ++k) std::printf(" %.3f", std::abs(channel.echo(0, 0, k)));
        std::printf("\n");
    }

    // Host: MMSE taps for each branch's mean echo profile, into bank B, then a swap
    RxChain chain;
    if (options.design) {
        for (int b = 0; b < 2; ++b) {
            std::vector<ChannelRay> rays;
            for (int k = 0; k <= channel.echo_taps(); ++k) {
                std::complex<double> gain = 0.0;
                double weight = 0.0;
                for (int t = 0; t < 2; ++t) {
                    const double w = std::norm(channel.los(b, t));
                    gain += w * channel.echo(b, t, k);
                    weight += w;
                }
                rays.push_back({0.5 * k, gain / weight});
            }
            int origin = 0;
            const auto response = sample_response(rays, gardner_lock_time(rays), 24, origin);
            const FirDesign design = design_fir(response, origin, std::pow(10.0, -options.snr / 10));
            chain.fir(b).write(1, quantize_fir(design));
            chain.fir(b).request_swap();
            if (!options.quiet) std::printf("  branch %d FIR: design mse %.1f dB\n", b, 10 * std::log10(design.mse));
        }
    }

    Unmixer unmixer;
    UnmixerConfig unmixer_config;
    unmixer_config.k = options.rls_k;
    unmixer.set_config(unmixer_config);
    Carrier carrier[2];
    StreamRotator rotator[2];
    FrameReceiver receiver[2];
    for (int t = 0; t < 2; ++t) {
        CarrierConfig config;
        config.stream = t;
        carrier[t] = Carrier(config);
        FramingConfig framing;
        framing.stream = t;
        receiver[t] = FrameReceiver(framing);
    }
    Cx line_ref[kRefDelay][2] = {};
    bool line_valid[kRefDelay] = {};
    QamSymbol frame_symbols[2][kAirFrameSymbols];
    int frame_fill = -1;

    // Time zero is the signal's return; the run starts with the signal off
    channel.set_signal(false);
    const int64_t off = static_cast<int64_t>(options.off_us * 80);
    const int64_t total = off + static_cast<int64_t>(options.run_ms * 80000);
    const int64_t drop_at = options.drop_at_ms < 0 ? -1 : off + static_cast<int64_t>(options.drop_at_ms * 80000);
    const int64_t drop_end = drop_at + static_cast<int64_t>(options.drop_us * 80);
    const int64_t stop_at = options.stop_at_ms < 0 ? -1 : off + static_cast<int64_t>(options.stop_at_ms * 80000);
    const int64_t stop_end = stop_at + static_cast<int64_t>(options.stop_us * 80);

    RxState last = chain.state();
    int64_t adc_samples = 0;
    double lock_time = -1, relock_time = -1, entered[16];
    for (auto &e : entered) e = -1;
    long pairs = 0, good = 0, failed = 0, wrong = 0, locked_pairs = 0, locked_failed = 0;
    double z_error = 0, z_power = 0;
    long z_count = 0;
    double pilot_error[2] = {0, 0};

    for (int64_t n = 0; n < total * 1.001 + 64; ++n) {
        const int64_t now = adc_samples;
        if (now >= total) break;
        channel.set_signal(now >= off && !(now >= drop_at && now < drop_end && drop_at >= 0));
        const bool stopped = stop_at >= 0 && now >= stop_at && now < stop_end;
        channel.set_branch_clock(1, !stopped);
        chain.set_clock_lost(stopped);

        std::complex<double> dac[2];
        far.sample(dac);
        ChannelOutput outputs[2];
        const int count = channel.step(dac, outputs);
        for (int k = 0; k < count; ++k) {
            Cx samples[2];
            for (int b = 0; b < 2; ++b) samples[b] = adc.step(outputs[k].y[b]);
            chain.push(samples, outputs[k].valid);
            ++adc_samples;
        }

        for (const RxSymbol &symbol : chain.symbols()) {
            const double t_us = (adc_samples - off) / 80.0;
            if (symbol.state != last) {
                if (!options.quiet)
                    std::printf("  %9.1f us  %-18s -> %s\n", t_us, rx_state_name(last), rx_state_name(symbol.state));
                if (entered[static_cast<int>(symbol.state)] < 0 && t_us >= 0) entered[static_cast<int>(symbol.state)] = t_us;
                if (symbol.state == RxState::Locked && lock_time < 0 && t_us >= 0) lock_time = t_us;
                const int64_t event_end = std::max(drop_at >= 0 ? drop_end : -1, stop_at >= 0 ? stop_end : -1);
                if (symbol.state == RxState::Locked && event_end >= 0 && adc_samples >= event_end && relock_time < 0)
                    relock_time = (adc_samples - event_end) / 80.0;
                if (symbol.state == RxState::DecisionDirected) {
                    receiver[0].reset();
                    receiver[1].reset();
                    frame_fill = -1;
                }
                last = symbol.state;
            }
            if (symbol.restart) {
                for (int t = 0; t < 2; ++t) {
                    carrier[t].reset();
                    rotator[t].reset();
                }
                for (auto &v : line_valid) v = false;
                frame_fill = -1;
            }

            if (options.trace && symbol.position_valid && symbol.position == kPilotLength - 1)
                std::printf("    frame %s: fine %6d %6d  coarse %6d %6d %6d %6d  derotator %.0f %.0f Hz\n",
                            rx_state_name(symbol.state), chain.estimator().fine_step(0), chain.estimator().fine_step(1),
                            chain.estimator().coarse_angle(0, 0), chain.estimator().coarse_angle(0, 1),
                            chain.estimator().coarse_angle(1, 0), chain.estimator().coarse_angle(1, 1),
                            chain.front_end().derotator(0).frequency() / 4294967296.0 * 80e6,
                            chain.front_end().derotator(1).frequency() / 4294967296.0 * 80e6);

            // Unmixer
            if (symbol.unmixer_init) {
                unmixer.init();
                for (int t = 0; t < 2; ++t) {
                    carrier[t].reset();
                    rotator[t].reset();
                }
                for (auto &v : line_valid) v = false;
            }
            if (unmixer_config.enable != symbol.unmixer_enable) {
                unmixer_config.enable = symbol.unmixer_enable;
                unmixer.set_config(unmixer_config);
            }
            const int slot = static_cast<int>(symbol.strobe % kRefDelay);
            const Unmixer::Out out = unmixer.strobe(symbol.x, symbol.upd, line_valid[slot], line_ref[slot],
                                                    symbol.position_valid && symbol.position == 0, symbol.fade);

            // Stream rotation, carrier loop, reference rotated back
            bool valid = true, locked = true;
            const int position = symbol.position_valid ? symbol.position : -1;
            CarrierOut c_out[2];
            for (int t = 0; t < 2; ++t) {
                rotator[t].set_frequency(options.rotate ? symbol.stream_frequency[t] : 0);
                const uint32_t phase = rotator[t].phase();
                c_out[t] = carrier[t].step(rotator[t].derotate(out.y[t]), position, carrier_mode(symbol.reference));
                line_ref[slot][t] = StreamRotator::rotate(c_out[t].ref, phase);
                rotator[t].advance();
                valid = valid && c_out[t].ref_valid;
                locked = locked && c_out[t].locked;
            }
            line_valid[slot] = valid;
            chain.report_carrier_lock(locked);

            if (options.trace && position == kAirFrameSymbols - 1 && symbol.state >= RxState::Training) {
                const double wanted = 0.5 * (channel.path_offset_hz(0, 0) - channel.path_offset_hz(0, 1));
                std::printf("    frame %s: stream %.0f Hz (wanted %.0f Hz), carrier %.0f %.0f Hz, pilot error %.0f %.0f, "
                            "w11 %d %d w22 %d %d\n",
                            rx_state_name(symbol.state), symbol.stream_frequency[0] / 4294967296.0 * 40e6, wanted,
                            carrier[0].frequency() / 1099511627776.0 * 40e6, carrier[1].frequency() / 1099511627776.0 * 40e6,
                            pilot_error[0] / 16, pilot_error[1] / 16, unmixer.state().w[0][0].re, unmixer.state().w[0][0].im,
                            unmixer.state().w[1][1].re, unmixer.state().w[1][1].im);
                pilot_error[0] = pilot_error[1] = 0;
            }
            if (position >= 0 && position < kPilotLength) {
                for (int t = 0; t < 2; ++t)
                    pilot_error[t] += std::abs(c_out[t].z.re - c_out[t].decision.re * 2048.0) +
                                      std::abs(c_out[t].z.im - c_out[t].decision.im * 2048.0);
            }

            // Output quality after decoder lock
            if (symbol.state == RxState::Locked && position >= kPilotLength) {
                for (int t = 0; t < 2; ++t) {
                    const double er = c_out[t].z.re - c_out[t].decision.re * 2048.0;
                    const double ei = c_out[t].z.im - c_out[t].decision.im * 2048.0;
                    z_error += er * er + ei * ei;
                    z_power += 2048.0 * 2048.0 * (c_out[t].decision.re * c_out[t].decision.re +
                                                  c_out[t].decision.im * c_out[t].decision.im);
                    ++z_count;
                }
            }

            // Demapper frames into the deinterleavers and decoders
            if (symbol.state >= RxState::DecisionDirected && position >= 0) {
                if (position == 0) frame_fill = 0;
                if (frame_fill == position) {
                    for (int t = 0; t < 2; ++t) frame_symbols[t][position] = {static_cast<int8_t>(c_out[t].decision.re),
                                                                              static_cast<int8_t>(c_out[t].decision.im)};
                    ++frame_fill;
                }
                if (position == kAirFrameSymbols - 1 && frame_fill == kAirFrameSymbols) {
                    bool whole = true, ok[2];
                    uint8_t codeword[2][kRsN];
                    for (int t = 0; t < 2; ++t) whole = receiver[t].frame(frame_symbols[t], codeword[t]) && whole;
                    if (whole) {
                        for (int t = 0; t < 2; ++t) {
                            ok[t] = !rs_decode(codeword[t]).uncorrectable;
                            if (ok[t] && !far.sent(t, codeword[t])) ++wrong;
                        }
                        ++pairs;
                        if (ok[0] && ok[1]) ++good; else ++failed;
                        if (symbol.state == RxState::Locked) {
                            ++locked_pairs;
                            if (!(ok[0] && ok[1])) ++locked_failed;
                        }
                        chain.report_decoder(ok[0], ok[1]);
                    }
                    frame_fill = -1;
                }
            }
        }
        chain.symbols().clear();
    }

    std::printf("  stages (us after signal return):");
    for (int s = static_cast<int>(RxState::TimingLock); s <= static_cast<int>(RxState::Locked); ++s)
        std::printf(" %s %.0f", rx_state_name(static_cast<RxState>(s)), entered[s]);
    std::printf("\n");
    for (int b = 0; b < 2; ++b) {
        const double derotator = chain.front_end().derotator(b).frequency() / 4294967296.0 * 80e6;
        std::printf("  branch %d: derotator %.0f Hz (path mean %.0f Hz), gain register %u\n", b, derotator,
                    0.5 * (channel.path_offset_hz(b, 0) + channel.path_offset_hz(b, 1)), chain.front_end().agc(b).gain());
    }
    std::printf("  timing %+.2f ppm, ADC clipped components %llu, restarts %u (loss of signal %u, decoder %u, frame %u)\n",
                chain.front_end().timing().integrator() / 4294967296.0 * 1e6,
                static_cast<unsigned long long>(adc.overrange()), chain.counters().restarts,
                chain.counters().loss_of_signal, chain.counters().decoder_losses, chain.counters().frame_losses);
    std::printf("  codeword pairs %ld: good %ld, failed %ld, wrong accepted %ld; after lock %ld with %ld failed\n", pairs,
                good, failed, wrong, locked_pairs, locked_failed);
    if (z_count > 0) std::printf("  carrier output SNR after lock %.1f dB\n", 10 * std::log10(z_power / z_error));
    if (relock_time >= 0) std::printf("  decoder lock again %.3f ms after the event ended\n", relock_time / 1000.0);
    if (lock_time >= 0)
        std::printf("rx_link: decoder lock %.3f ms after signal return\n", lock_time / 1000.0);
    else
        std::printf("rx_link: no decoder lock\n");
    return lock_time >= 0 ? 0 : 1;
}
