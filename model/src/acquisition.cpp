// Receive chain up to the FIR outputs with its acquisition and loss-of-signal controller
#include "bedrock/acquisition.h"

namespace bedrock {

const int kAliasWraps[kAliasCandidates][4] = {
    {0, 0, 0, 0},
    {1, 0, 0, 0}, {-1, 0, 0, 0}, {0, 1, 0, 0}, {0, -1, 0, 0},
    {0, 0, 1, 0}, {0, 0, -1, 0}, {0, 0, 0, 1}, {0, 0, 0, -1},
    {1, 0, 1, 0}, {-1, 0, -1, 0}, {0, 1, 0, 1}, {0, -1, 0, -1},
    {1, 0, 0, 1}, {-1, 0, 0, -1}, {0, 1, 1, 0}, {0, -1, -1, 0},
    {1, 0, -1, 0}, {-1, 0, 1, 0}, {0, 1, 0, -1}, {0, -1, 0, 1},
    {1, 0, 0, -1}, {-1, 0, 0, 1}, {0, 1, -1, 0}, {0, -1, 1, 0},
};

const char *rx_state_name(RxState state) {
    switch (state) {
    case RxState::AgcSettle: return "agc_settle";
    case RxState::TimingLock: return "timing_lock";
    case RxState::FrameSearch: return "frame_search";
    case RxState::BranchAlign: return "branch_align";
    case RxState::CoarseFrequency: return "coarse_frequency";
    case RxState::FineFrequency: return "fine_frequency";
    case RxState::Training: return "training";
    case RxState::CarrierLock: return "carrier_lock";
    case RxState::DecisionDirected: return "decision_directed";
    case RxState::Locked: return "locked";
    }
    return "?";
}

Cx StreamRotator::derotate(const Cx &y) const {
    const Cx w = Derotator::phasor(phase_);
    const i128 re = static_cast<i128>(y.re) * w.re + static_cast<i128>(y.im) * w.im;
    const i128 im = static_cast<i128>(y.im) * w.re - static_cast<i128>(y.re) * w.im;
    return {static_cast<int32_t>(sat(rnd(re, 15), 16)), static_cast<int32_t>(sat(rnd(im, 15), 16))};
}

Cx StreamRotator::rotate(const Cx &ref, uint32_t phase) {
    const Cx w = Derotator::phasor(phase);
    const i128 re = static_cast<i128>(ref.re) * w.re - static_cast<i128>(ref.im) * w.im;
    const i128 im = static_cast<i128>(ref.re) * w.im + static_cast<i128>(ref.im) * w.re;
    return {static_cast<int32_t>(sat(rnd(re, 15), 16)), static_cast<int32_t>(sat(rnd(im, 15), 16))};
}

RxChain::RxChain(const AcquisitionConfig &config) : config_(config) { reset(); }

void RxChain::reset() {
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
    enter(RxState::AgcSettle);
}

void RxChain::configure() {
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

void RxChain::enter(RxState state) {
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
        break;
    default:
        break;
    }
    configure();
}

void RxChain::restart() {
    ++counters_.restarts;
    restarted_ = true;
    fade_ = false;
    fade_strobes_ = 0;
    grace_frames_ = 0;
    carrier_locked_ = false;
    enter(RxState::AgcSettle);
}

void RxChain::set_clock_lost(bool lost) {
    front_end_.fifo().hold_reset(lost);
    if (lost && !clock_lost_) restart();
    clock_lost_ = lost;
}

void RxChain::push(const Cx adc[2], const bool present[2]) {
    front_end_.push(adc, present);
    HalfSample half;
    while (front_end_.next(half)) process(half);
}

void RxChain::process(const HalfSample &half) {
    int64_t metric[2];
    for (int b = 0; b < 2; ++b) {
        Cx correlation[2];
        metric[b] = correlator_[b].step(half.z[b], correlation);
    }
    const FrameEvents events = sync_.step(metric, half.strobe);
    if (events.slip != 0) front_end_.fifo().slip(events.slip);

    Cx x[2];
    bool strobe = false;
    for (int b = 0; b < 2; ++b) strobe = fir_[b].step(half.z[b], half.strobe, x[b]);

    // Frame sync results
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

void RxChain::strobe(const HalfSample &half, const Cx x[2], RxSymbol &symbol) {
    ++state_strobes_;

    // Fade detector on the AGC outputs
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
        // Counted in strobes because the state starts whenever the carriers lock, not on a frame end
        if (state_strobes_ >= int64_t(config_.decoder_timeout) * kRxFrameSymbols) restart();
        break;
    default:
        break;
    }

    // Frame position and the pilot estimates
    symbol.position_valid = sync_.position_valid() && state_ >= RxState::CoarseFrequency;
    symbol.position = symbol.position_valid ? sync_.position() : 0;
    if (estimator_.step(x, symbol.position_valid ? symbol.position : -1)) frame_end();

    symbol.strobe = front_end_.strobe_count() - 1;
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
}

void RxChain::frame_end() {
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

        // Mean steps over the frames, applied in full
        const int shift = msb(config_.fine_frames);
        bool close = true;
        for (int b = 0; b < 2; ++b) {
            const int64_t mean = static_cast<int64_t>(asr(fine_sum_[b], shift));
            front_end_.derotator(b).add_frequency(FrequencyEstimator::fine_frequency(mean, 0));
            close = close && mean <= config_.fine_lock && mean >= -config_.fine_lock;
            fine_sum_[b] = 0;
        }
        const int64_t stream = FrequencyEstimator::fine_frequency(static_cast<int64_t>(asr(fine_stream_sum_, shift)), 0);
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

    // Tracking from training on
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

void RxChain::save_frequencies() {
    for (int b = 0; b < 2; ++b) saved_derotator_[b] = front_end_.derotator(b).frequency();
    for (int t = 0; t < 2; ++t) saved_stream_[t] = stream_frequency_[t];
}

void RxChain::restore_frequencies() {
    for (int b = 0; b < 2; ++b) front_end_.derotator(b).set_frequency(saved_derotator_[b]);
    for (int t = 0; t < 2; ++t) stream_frequency_[t] = saved_stream_[t];
    estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
}

void RxChain::apply_alias(int candidate) {
    const int *k = kAliasWraps[candidate];
    for (int b = 0; b < 2; ++b) front_end_.derotator(b).add_frequency(int64_t(k[2 * b] + k[2 * b + 1]) * kAliasStep);
    const int64_t stream = int64_t(k[0] - k[1] + k[2] - k[3]) * kAliasStep;
    stream_frequency_[0] += stream;
    stream_frequency_[1] -= stream;
    estimator_.set_stream_prediction(stream_frequency_[0], stream_frequency_[1]);
}

void RxChain::report_decoder(bool good0, bool good1) {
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

}  // namespace bedrock
