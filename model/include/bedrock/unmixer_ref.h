// RLS unmixer in double precision, same schedule as Unmixer
#pragma once

#include <array>
#include <complex>
#include <vector>

#include "bedrock/carrier.h"
#include "bedrock/unmixer.h"

namespace bedrock {

using Cd = std::complex<double>;

struct UnmixerRefState {
    double p11, p22;
    Cd p12;
    Cd w[2][2];   // w[i][c]: stream i, input c
};

class UnmixerRef {
public:
    explicit UnmixerRef(const UnmixerConfig &config = {});
    void set_config(const UnmixerConfig &config);
    void reset();
    void init();

    struct Out {
        Cd y[2];
        bool updated;
        bool held;
    };

    // x, ref and y in real units (Q0.15 full scale is 1.0)
    Out strobe(const Cd x[2], bool upd, bool ref_valid, const Cd ref[2]);

    // With the recovery rule of Unmixer, P multiplied by 2^kBoost where Unmixer raises E
    Out strobe(const Cd x[2], bool upd, bool ref_valid, const Cd ref[2], bool first, bool fade);

    const UnmixerRefState &state() const { return state_; }
    const UnmixerCounters &counters() const { return counters_; }

private:
    bool update(const Cd x[2], const Cd ref[2]);

    UnmixerConfig config_;
    UnmixerRefState state_{};
    UnmixerCounters counters_;
    Cd applied_[2][2];

    Cd line_x_[kRefDelay][2];
    bool line_upd_[kRefDelay];
    bool line_mark_[kRefDelay];
    int line_pos_ = 0;
    bool wait_ = false;
    bool hold_ = false;

    struct Stage {
        bool valid = false;
        Cd w[2][2];
    };
    Stage stage_[kWeightDelay];
};

// Smallest eigenvalue of the Hermitian 2x2 matrix [[p11, p12], [conj(p12), p22]]
double min_eigenvalue(double p11, double p22, Cd p12);

// Symbol-level line-of-sight channel: x = Dr(t) H(t) Dt(t) s + noise, symbol 0 is the first pilot
struct SymbolChannelConfig {
    double snr_db = 26.0;              // signal to noise per receive branch
    double rms = 0.25;                 // signal per component at the unmixer input
    double cross_phase = 1.5707963267948966;   // extra phase of the crossed paths, pi/2 at the optimum spacing
    double cross_gain = 1.0;
    double sway_gain = 0.03;           // peak relative amplitude change per path
    double sway_phase = 0.2;           // peak phase change per path, rad
    double sway_hz_min = 3.0;
    double sway_hz_max = 30.0;
    double tx_linewidth_hz = 20.0;     // Wiener phase noise of each transmit oscillator
    double rx_linewidth_hz = 20.0;     // and of each receive oscillator
    double rx_offset_hz[2] = {20.0, -15.0};     // left by the derotators
    double tx_offset_hz[2] = {300.0, -200.0};   // left to the carrier loops
    double dropout_start_us = -1.0;
    double dropout_us = 0.0;
    double dropout_gain = 0.01;        // signal and noise scale during the dropout
    double symbol_rate = 40e6;
};

struct RlsTrace {
    std::vector<std::array<Cd, 2>> x;         // unmixer input in real units
    std::vector<std::array<Cx, 2>> x_fixed;   // bit-exact input, quantized from x when empty
    std::vector<std::array<Cx, 2>> sent;      // transmitted levels
};

RlsTrace make_symbol_channel(const SymbolChannelConfig &config, long symbols, uint64_t seed);

// Quantize to Q0.15 with rounding and saturation
Cx quantize_q15(Cd value);

struct RlsRunConfig {
    UnmixerConfig unmixer;               // enable is set by the run
    CarrierConfig carrier;               // stream is set per carrier
    long train_symbols = 30 * kFrameSymbols;   // pilot-only before, decision-directed after
    long measure_begin = 60 * kFrameSymbols;
    // Fade flag over [fade_begin, fade_end): carriers in hold, and the unmixer either disabled
    // or, with recovery, given the flag and the frame marker for its recovery rule
    long fade_begin = -1;
    long fade_end = -1;
    bool recovery = false;
};

struct RlsUpdateRecord {
    long strobe;
    bool updated, held, psd_fix, limit;
    double min_eigenvalue, max_eigenvalue;
};

struct RlsChainResult {
    double snr_db[2];                    // data symbols from measure_begin on
    double snr_db_both;
    long symbol_errors[2];
    bool locked[2];
    std::vector<float> error[2];         // |z - s|^2 per symbol, in levels squared
    std::vector<RlsUpdateRecord> updates;
    UnmixerCounters counters;
};

struct RlsComparison {
    RlsChainResult fixed, ref;
};

// Bit-exact chain (Unmixer, Carrier) against the double chain (UnmixerRef, CarrierRef) on one trace
RlsComparison compare_rls(const RlsTrace &trace, const RlsRunConfig &config);

// Output SNR of one stream over the data symbols of [begin, end)
double window_snr_db(const RlsTrace &trace, const RlsChainResult &result, int stream, long begin, long end);

}  // namespace bedrock
