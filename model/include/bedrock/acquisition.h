// Receive chain up to the FIR outputs with its acquisition and loss-of-signal controller
#pragma once

#include <cstdint>
#include <vector>

#include "bedrock/fir.h"
#include "bedrock/fixed.h"
#include "bedrock/frame_sync.h"
#include "bedrock/frontend.h"

namespace bedrock {

enum class RxState {
    AgcSettle,
    TimingLock,
    FrameSearch,
    BranchAlign,
    CoarseFrequency,
    FineFrequency,
    Training,
    CarrierLock,
    DecisionDirected,
    Locked,
};
const char *rx_state_name(RxState state);

enum class ReferenceMode { None, Pilot, Decision };

// A path whose residual exceeds half the frame rate (56.18 kHz) wraps in the frame-to-frame estimate.
// One wrapped path of branch b leaves the derotator of b and the stream estimate off by a multiple of
// 2^32 / 1424 (56.18 kHz per T/2 output on the derotator, 28.09 kHz per symbol on the stream).
// Training attempt i assumes the wraps kAliasWraps[i] = {k00, k01, k10, k11}, applied to the
// derotator and stream frequencies that the fine stage left.
constexpr int32_t kAliasStep = 3016129;
constexpr int kAliasCandidates = 25;
extern const int kAliasWraps[kAliasCandidates][4];

struct AcquisitionConfig {
    // AGC
    int agc_shift_acquire = 18;
    int agc_shift_track = 24;
    int agc_settle = 512;                     // strobes
    uint32_t agc_present = 14u << 15;         // signal present while both gains are below
    int agc_present_run = 256;                // strobes the presence must last

    // Timing
    int timing_kp_acquire = 4, timing_ki_acquire = 13;
    int timing_kp_track = 6, timing_ki_track = 17;
    int timing_settle = 4096;                 // strobes

    // Frame sync
    int search_attempts = 8;

    // Frequency
    int coarse_frames = 64;
    int fine_frames = 32;                     // frames averaged per fine correction (a power of two)
    int fine_lock = 1536;                     // |mean fine step| at or below this on both branches ends the stage
    int fine_rounds = 8;                      // corrections before falling back to the coarse stage
    int fine_shift_track = 6;

    // Training and lock
    int training_frames = 8;
    int carrier_timeout = 16;                 // frames of decision-directed operation without carrier lock
    int training_attempts = kAliasCandidates;
    int decoder_lock = 4;                     // consecutive good codeword pairs
    int decoder_timeout = 64;                 // frames
    int decoder_loss = 16;                    // consecutive failed pairs
    int fade_grace = 8;                       // frames after a fade in which failed pairs are not counted
    int frame_loss = 8;                       // consecutive missed peak checks

    // Fade and loss of signal
    int fade_shift = 4;                       // power average 2^-fade_shift per strobe
    int64_t fade_on = int64_t(1) << 24;       // fade while a branch average falls below
    int64_t fade_off = int64_t(1) << 25;      // fade ends when both are at or above
    int los_strobes = 6000;                   // fade longer than this is loss of signal (150 us)
};

struct RxSymbol {
    int64_t strobe = 0;             // strobe count since reset
    int64_t output = 0;             // T/2 output index of the strobe
    Cx x[2];                        // FIR outputs
    bool position_valid = false;
    int position = 0;               // frame position of x, 0..355
    bool upd = false;               // update symbol: position mod 4 == 0
    RxState state = RxState::AgcSettle;
    bool unmixer_init = false;      // one-strobe pulse at the start of training
    bool unmixer_enable = false;
    ReferenceMode reference = ReferenceMode::None;
    bool fade = false;
    bool restart = false;           // acquisition restarted on this strobe
    int64_t stream_frequency[2] = {0, 0};   // residual per symbol, 2^32 = 2 pi
};

struct RxCounters {
    uint32_t restarts = 0, loss_of_signal = 0, fades = 0, search_failures = 0, frame_losses = 0, decoder_losses = 0;
};

// Per-stream rotation between the unmixer and the carrier loop, from the coarse stream estimate
class StreamRotator {
public:
    void reset() { phase_ = 0; frequency_ = 0; }
    void set_frequency(int64_t frequency) { frequency_ = static_cast<uint32_t>(frequency); }
    uint32_t phase() const { return phase_; }
    Cx derotate(const Cx &y) const;                     // y e^(-j phase)
    static Cx rotate(const Cx &ref, uint32_t phase);    // ref e^(+j phase)
    void advance() { phase_ += frequency_; }

private:
    uint32_t phase_ = 0;
    uint32_t frequency_ = 0;
};

class RxChain {
public:
    explicit RxChain(const AcquisitionConfig &config = {});
    void reset();

    // One ADC sample period; symbols() collects the strobes it completes
    void push(const Cx adc[2], const bool present[2]);
    std::vector<RxSymbol> &symbols() { return symbols_; }

    // An ADC clock stopped: sample FIFOs held in reset, acquisition restarts
    void set_clock_lost(bool lost);
    void report_carrier_lock(bool locked) { carrier_locked_ = locked; }
    void report_decoder(bool good0, bool good1);

    RxState state() const { return state_; }
    const RxCounters &counters() const { return counters_; }
    const AcquisitionConfig &config() const { return config_; }
    FrontEnd &front_end() { return front_end_; }
    DispersionFir &fir(int branch) { return fir_[branch]; }
    FrameSync &frame_sync() { return sync_; }
    FrequencyEstimator &estimator() { return estimator_; }
    int64_t stream_frequency(int stream) const { return stream_frequency_[stream]; }

private:
    void process(const HalfSample &half);
    void strobe(const HalfSample &half, const Cx x[2], RxSymbol &symbol);
    void frame_end();
    void enter(RxState state);
    void restart();
    void configure();
    void save_frequencies();
    void restore_frequencies();
    void apply_alias(int candidate);

    AcquisitionConfig config_;
    FrontEnd front_end_;
    DispersionFir fir_[2];
    PilotCorrelator correlator_[2];
    FrameSync sync_;
    FrequencyEstimator estimator_;
    std::vector<RxSymbol> symbols_;

    RxState state_ = RxState::AgcSettle;
    RxCounters counters_;
    int64_t state_strobes_ = 0;
    int state_frames_ = 0;
    int present_run_ = 0;
    int attempts_ = 0;
    int training_attempts_ = 0;
    int skip_frames_ = 0;
    int fine_count_ = 0;
    int fine_round_ = 0;
    int64_t fine_sum_[2] = {0, 0};
    int64_t fine_stream_sum_ = 0;
    int good_pairs_ = 0;
    int bad_pairs_ = 0;
    int frame_misses_[2] = {0, 0};
    int64_t average_[2] = {0, 0};
    bool fade_ = false;
    int fade_strobes_ = 0;
    int grace_frames_ = 0;
    bool init_pending_ = false;
    bool restarted_ = false;
    bool carrier_locked_ = false;
    bool clock_lost_ = false;
    int64_t stream_frequency_[2] = {0, 0};
    int32_t saved_derotator_[2] = {0, 0};    // derotators and streams at the end of the fine stage
    int64_t saved_stream_[2] = {0, 0};
};

}  // namespace bedrock
