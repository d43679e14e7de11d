// Receive chain of the model (RxChain) with the timing of the RTL controller, for the back-end bench.
//
// The controller's code is that of model/src/acquisition.cpp with two changes. The frame-end step runs
// frame_end_delay strobes after the pilot block that the estimator completed (the RTL needs the
// strobes to compute the estimates), and the carrier lock used at strobe n is the one reported for
// strobe n - lock_delay. With a delay of 0 and 1 the class gives RxChain's symbols exactly, which the
// bench checks first.
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "bedrock/acquisition.h"

namespace rxbe {

using namespace bedrock;

class AcqReference {
public:
    AcqReference(const AcquisitionConfig &config, int frame_end_delay, int lock_delay)
        : config_(config), frame_end_delay_(frame_end_delay), lock_delay_(lock_delay) {
        reset();
    }

    void reset() {
        front_end_.reset();
        for (int b = 0; b < 2; ++b) {
            fir_[b].reset();
            correlator_[b].reset();
            average_[b] = 0;
            frame_misses_[b] = 0;
        }
        sync_.reset();
        estimator_.reset();
        symbols_.clear();
        counters_ = {};
        fade_ = false;
        fade_strobes_ = 0;
        carrier_locked_ = false;
        clock_lost_ = false;
        stream_frequency_[0] = stream_frequency_[1] = 0;
        pending_frame_end_ = 0;
        strobe_index_ = 0;
        locks_.clear();
        slips_.clear();
        // the RTL clears these with its reset, RxChain::reset leaves them
        restarted_ = false;
        grace_frames_ = 0;
        init_pending_ = false;
        training_attempts_ = 0;
        skip_frames_ = 0;
        fine_count_ = fine_round_ = 0;
        fine_sum_[0] = fine_sum_[1] = 0;
        fine_stream_sum_ = 0;
        good_pairs_ = bad_pairs_ = 0;
        enter(RxState::AgcSettle);
    }

    // One ADC sample period into the front end; step() then processes the T/2 outputs one by one
    void push(const Cx adc[2], const bool present[2]) { front_end_.push(adc, present); }
    bool step(HalfSample &half) {
        if (!front_end_.next(half)) return false;
        process(half);
        return true;
    }
    void push_all(const Cx adc[2], const bool present[2]) {
        push(adc, present);
        HalfSample half;
        while (step(half)) {
        }
    }
    std::vector<RxSymbol> &symbols() { return symbols_; }

    void set_clock_lost(bool lost) {
        front_end_.fifo().hold_reset(lost);
        if (lost && !clock_lost_) restart();
        clock_lost_ = lost;
    }

    // Lock of strobe n after its carrier step
    void report_carrier_lock(int64_t strobe, bool locked) {
        locks_.push_back({strobe, locked});
        while (locks_.size() > 64) locks_.pop_front();
    }

    void report_decoder(bool good0, bool good1) {
        const bool good = good0 && good1;
        if (state_ == RxState::DecisionDirected) {
            good_pairs_ = good ? good_pairs_ + 1 : 0;
            if (good_pairs_ >= config_.decoder_lock) enter(RxState::Locked);
        } else if (state_ == RxState::Locked && !fade_ && grace_frames_ == 0) {
            bad_pairs_ = good ? 0 : bad_pairs_ + 1;
            if (bad_pairs_ >= config_.decoder_loss) {
                ++counters_.decoder_losses;
                restart();
            }
        }
    }

    RxState state() const { return state_; }
    const RxCounters &counters() const { return counters_; }
    FrontEnd &front_end() { return front_end_; }
    DispersionFir &fir(int branch) { return fir_[branch]; }
    FrequencyEstimator &estimator() { return estimator_; }
    bool fade() const { return fade_; }
    int entries_locked() const { return entries_locked_; }

    // Slips the frame sync asked for: T/2 output index after which they act, and the slip
    struct Slip {
        int64_t output;
        int slip;
    };
    std::vector<Slip> &slips() { return slips_; }

private:
    void configure() {
        AgcConfig agc = front_end_.agc(0).config();
        agc.shift = state_ == RxState::AgcSettle ? config_.agc_shift_acquire : config_.agc_shift_track;
        agc.hold = fade_ && state_ != RxState::AgcSettle;
        front_end_.agc(0).set_config(agc);
        front_end_.agc(1).set_config(agc);

        TimingConfig timing = front_end_.timing().config();
        const bool acquire = state_ < RxState::BranchAlign;
        timing.run = state_ >= RxState::TimingLock;
        timing.kp = acquire ? config_.timing_kp_acquire : config_.timing_kp_track;
        timing.ki = acquire ? config_.timing_ki_acquire : config_.timing_ki_track;
        timing.both_branches = state_ >= RxState::BranchAlign;
        timing.hold = !timing.run || (fade_ && state_ >= RxState::TimingLock);
        front_end_.timing().set_config(timing);
    }

    void enter(RxState state) {
        state_ = state;
        state_strobes_ = 0;
        state_frames_ = 0;
        switch (state) {
        case RxState::AgcSettle:
            sync_.stop();
            present_run_ = 0;
            attempts_ = 0;
            break;
        case RxState::FrameSearch:
            sync_.start_search();
            break;
        case RxState::BranchAlign:
            training_attempts_ = 0;
            break;
        case RxState::CoarseFrequency:
        case RxState::FineFrequency:
            skip_frames_ = 1;
            fine_count_ = fine_round_ = 0;
            fine_sum_[0] = fine_sum_[1] = 0;
            fine_stream_sum_ = 0;
            estimator_.invalidate();
            break;
        case RxState::Training:
            init_pending_ = true;
            break;
        case RxState::DecisionDirected:
            good_pairs_ = 0;
            break;
        case RxState::Locked:
            bad_pairs_ = 0;
            frame_misses_[0] = frame_misses_[1] = 0;
            ++entries_locked_;
            break;
        default:
            break;
        }
        configure();
    }

    void restart() {
        ++counters_.restarts;
        restarted_ = true;
        fade_ = false;
        fade_strobes_ = 0;
        grace_frames_ = 0;
        carrier_locked_ = false;
        enter(RxState::AgcSettle);
    }

    void process(const HalfSample &half) {
        int64_t metric[2];
        for (int b = 0; b < 2; ++b) {
            Cx correlation[2];
            metric[b] = correlator_[b].step(half.z[b], correlation);
        }
        const FrameEvents events = sync_.step(metric, half.strobe);
        if (events.slip != 0) {
            front_end_.fifo().slip(events.slip);
            slips_.push_back({half.index, events.slip});
        }

        Cx x[2];
        bool strobe = false;
        for (int b = 0; b < 2; ++b) strobe = fir_[b].step(half.z[b], half.strobe, x[b]);

        const bool searching = state_ == RxState::FrameSearch || state_ == RxState::BranchAlign;
        if (events.failed && searching) {
            ++counters_.search_failures;
            if (++attempts_ >= config_.search_attempts) restart();
        }
        if (events.confirmed && state_ == RxState::FrameSearch && !events.failed) enter(RxState::BranchAlign);
        if (events.aligned && state_ == RxState::BranchAlign) enter(RxState::CoarseFrequency);
        if (events.check_done && state_ >= RxState::CoarseFrequency && !fade_) {
            bool lost = false;
            for (int b = 0; b < 2; ++b) {
                frame_misses_[b] = events.check_hit[b] ? 0 : frame_misses_[b] + 1;
                lost = lost || frame_misses_[b] >= config_.frame_loss;
            }
            if (lost) {
                ++counters_.frame_losses;
                restart();
            }
        }

        if (strobe) {
            RxSymbol symbol;
            this->strobe(half, x, symbol);
            symbols_.push_back(symbol);
            restarted_ = false;
        }
    }

    void strobe(const HalfSample &half, const Cx x[2], RxSymbol &symbol) {
        // the lock of strobe n - lock_delay
        carrier_locked_ = false;
        for (const auto &l : locks_)
            if (l.first == strobe_index_ - lock_delay_) carrier_locked_ = l.second;

        ++state_strobes_;

        bool low = false, high = true;
        for (int b = 0; b < 2; ++b) {
            average_[b] += static_cast<int64_t>(asr(Agc::power(half.agc[b]) - average_[b], config_.fade_shift));
            low = low || average_[b] < config_.fade_on;
            high = high && average_[b] >= config_.fade_off;
        }
        if (state_ > RxState::AgcSettle) {
            if (!fade_ && low) {
                fade_ = true;
                fade_strobes_ = 0;
                ++counters_.fades;
                estimator_.invalidate();
                configure();
            } else if (fade_ && high) {
                fade_ = false;
                grace_frames_ = config_.fade_grace;
                estimator_.invalidate();
                configure();
            }
            if (fade_) {
                ++fade_strobes_;
                if (state_ < RxState::Training) {
                    restart();
                } else if (fade_strobes_ > config_.los_strobes) {
                    ++counters_.loss_of_signal;
                    restart();
                }
            }
        }

        switch (state_) {
        case RxState::AgcSettle: {
            const bool present = front_end_.agc(0).latest() < config_.agc_present &&
                                 front_end_.agc(1).latest() < config_.agc_present;
            present_run_ = present ? present_run_ + 1 : 0;
            if (state_strobes_ >= config_.agc_settle && present_run_ >= config_.agc_present_run)
                enter(RxState::TimingLock);
            break;
        }
        case RxState::TimingLock:
            if (state_strobes_ >= config_.timing_settle) enter(RxState::FrameSearch);
            break;
        case RxState::CarrierLock:
            if (carrier_locked_) enter(RxState::DecisionDirected);
            break;
        case RxState::DecisionDirected:
            if (state_strobes_ >= int64_t(config_.decoder_timeout) * kRxFrameSymbols) restart();
            break;
        default:
            break;
        }

        symbol.position_valid = sync_.position_valid() && state_ >= RxState::CoarseFrequency;
        symbol.position = symbol.position_valid ? sync_.position() : 0;
        if (estimator_.step(x, symbol.position_valid ? symbol.position : -1)) pending_frame_end_ = frame_end_delay_ + 1;
        if (pending_frame_end_ > 0 && --pending_frame_end_ == 0) frame_end();

        symbol.strobe = strobe_index_;
        symbol.output = half.index;
        symbol.x[0] = x[0];
        symbol.x[1] = x[1];
        symbol.upd = symbol.position_valid && symbol.position % 4 == 0;
        symbol.state = state_;
        symbol.unmixer_init = init_pending_ && state_ >= RxState::Training;
        if (symbol.unmixer_init) init_pending_ = false;
        symbol.unmixer_enable = state_ >= RxState::Training && !fade_;
        symbol.reference = state_ < RxState::Training || fade_ ? ReferenceMode::None
                           : state_ >= RxState::CarrierLock ? ReferenceMode::Decision
                                                           : ReferenceMode::Pilot;
        symbol.fade = fade_;
        symbol.restart = restarted_;
        symbol.stream_frequency[0] = stream_frequency_[0];
        symbol.stream_frequency[1] = stream_frequency_[1];
        ++strobe_index_;
    }

    void frame_end() {
        ++state_frames_;
        if (grace_frames_ > 0 && !fade_) --grace_frames_;
        switch (state_) {
        case RxState::CoarseFrequency:
            if (skip_frames_ > 0) {
                --skip_frames_;
                estimator_.start_coarse();
                return;
            }
            if (estimator_.coarse_frames() >= config_.coarse_frames) {
                for (int b = 0; b < 2; ++b) front_end_.derotator(b).add_frequency(estimator_.coarse_derotator(b));
                for (int t = 0; t < 2; ++t) stream_frequency_[t] = estimator_.coarse_stream(t);
                estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
                enter(RxState::FineFrequency);
            }
            return;
        case RxState::FineFrequency: {
            if (skip_frames_ > 0) {
                --skip_frames_;
                return;
            }
            if (!estimator_.fine_valid()) return;
            for (int b = 0; b < 2; ++b) fine_sum_[b] += estimator_.fine_step(b);
            fine_stream_sum_ += estimator_.fine_stream();
            if (++fine_count_ < config_.fine_frames) return;
            const int shift = msb(config_.fine_frames);
            bool close = true;
            for (int b = 0; b < 2; ++b) {
                const int64_t mean = static_cast<int64_t>(asr(fine_sum_[b], shift));
                front_end_.derotator(b).add_frequency(FrequencyEstimator::fine_frequency(mean, 0));
                close = close && mean <= config_.fine_lock && mean >= -config_.fine_lock;
                fine_sum_[b] = 0;
            }
            const int64_t stream =
                FrequencyEstimator::fine_frequency(static_cast<int64_t>(asr(fine_stream_sum_, shift)), 0);
            stream_frequency_[0] += stream;
            stream_frequency_[1] -= stream;
            estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
            fine_stream_sum_ = 0;
            fine_count_ = 0;
            skip_frames_ = 1;
            if (close) {
                save_frequencies();
                enter(RxState::Training);
            } else if (++fine_round_ >= config_.fine_rounds) {
                enter(RxState::CoarseFrequency);
            }
            return;
        }
        default:
            break;
        }

        if (state_ >= RxState::Training && !fade_ && estimator_.fine_valid()) {
            for (int b = 0; b < 2; ++b)
                front_end_.derotator(b).add_frequency(
                    FrequencyEstimator::fine_frequency(estimator_.fine_step(b), config_.fine_shift_track));
        }
        if (state_ == RxState::Training && state_frames_ >= config_.training_frames) enter(RxState::CarrierLock);
        if (state_ == RxState::CarrierLock && state_frames_ >= config_.carrier_timeout) {
            // every candidate starts from the fine stage's result, not from the tracking of the attempts before
            restore_frequencies();
            if (++training_attempts_ < config_.training_attempts) {
                apply_alias(training_attempts_ % kAliasCandidates);
                enter(RxState::Training);
            } else {
                restart();
            }
        }
    }

    void save_frequencies() {
        for (int b = 0; b < 2; ++b) saved_derotator_[b] = front_end_.derotator(b).frequency();
        for (int t = 0; t < 2; ++t) saved_stream_[t] = stream_frequency_[t];
    }

    void restore_frequencies() {
        for (int b = 0; b < 2; ++b) front_end_.derotator(b).set_frequency(saved_derotator_[b]);
        for (int t = 0; t < 2; ++t) stream_frequency_[t] = saved_stream_[t];
        estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
    }

    void apply_alias(int candidate) {
        const int *k = kAliasWraps[candidate];
        for (int b = 0; b < 2; ++b)
            front_end_.derotator(b).add_frequency(int64_t(k[2 * b] + k[2 * b + 1]) * kAliasStep);
        const int64_t stream = int64_t(k[0] - k[1] + k[2] - k[3]) * kAliasStep;
        stream_frequency_[0] += stream;
        stream_frequency_[1] -= stream;
        estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
    }

    AcquisitionConfig config_;
    int frame_end_delay_;
    int lock_delay_;
    FrontEnd front_end_;
    DispersionFir fir_[2];
    PilotCorrelator correlator_[2];
    FrameSync sync_;
    FrequencyEstimator estimator_;
    std::vector<RxSymbol> symbols_;
    std::deque<std::pair<int64_t, bool>> locks_;
    std::vector<Slip> slips_;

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
    int32_t saved_derotator_[2] = {0, 0};
    int64_t saved_stream_[2] = {0, 0};
    int pending_frame_end_ = 0;
    int64_t strobe_index_ = 0;
    int entries_locked_ = 0;
};

}  // namespace rxbe
