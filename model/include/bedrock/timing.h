// Cubic Farrow interpolator and the shared symbol timing loop
#pragma once

#include <array>
#include <cstdint>
#include <deque>

#include "bedrock/fixed.h"

namespace bedrock {

// Farrow constants in units of 2^-7, row = power of mu, column = x(k-1), x(k), x(k+1), x(k+2)
extern const int kFarrowCoeff[4][4];

constexpr int kTimingLoopDelay = 10;  // T/2 outputs from a strobe to the step it changes
constexpr int64_t kTimingStepLimit = int64_t(1) << 24;

class FarrowInterpolator {
public:
    void reset() { taps_ = {}; }
    void shift(const Cx &sample);
    // mu: 16-bit fraction, output in units of 2^-7 ADC LSB (18 bits)
    Cx interpolate(uint32_t mu) const;
    const std::array<Cx, 4> &taps() const { return taps_; }

private:
    std::array<Cx, 4> taps_{};
};

struct TimingConfig {
    int kp = 4;               // proportional gain 2^-kp
    int ki = 13;              // integral gain 2^-ki
    bool both_branches = false;
    bool hold = false;        // step frozen at the integrator value
    bool run = true;          // error ignored while false
};

class TimingLoop {
public:
    explicit TimingLoop(const TimingConfig &config = {}) : config_(config) {}
    void set_config(const TimingConfig &config) { config_ = config; }
    const TimingConfig &config() const { return config_; }
    void reset();
    void clear_integrator();

    uint32_t mu() const { return static_cast<uint32_t>(phase_ >> 16); }
    uint32_t phase() const { return phase_; }
    int64_t integrator() const { return integrator_; }
    int64_t step() const { return step_; }

    // Gardner error of one branch from its on-time, mid and previous on-time outputs
    static int64_t gardner(const Cx &on_time, const Cx &mid, const Cx &previous);

    // Strobe at T/2 output index: queue the loop update for index + kTimingLoopDelay
    void strobe(int64_t index, int64_t error0, int64_t error1);
    // After T/2 output index: apply due updates, advance the phase, return input samples to take (0..2)
    int advance(int64_t index);

private:
    TimingConfig config_;
    uint32_t phase_ = 0;
    int64_t integrator_ = 0;
    int64_t step_ = 0;
    std::deque<std::pair<int64_t, int64_t>> pending_;
};

}  // namespace bedrock
