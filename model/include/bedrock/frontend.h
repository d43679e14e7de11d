// Receive front end: sample FIFOs, interpolators, AGC and derotators of both branches
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>

#include "bedrock/fixed.h"
#include "bedrock/timing.h"

namespace bedrock {

constexpr int kSampleFifoDepth = 512;
constexpr int kAgcLoopDelay = 6;               // T/2 outputs from a strobe to the gain it changes
constexpr int64_t kAgcTarget = int64_t(1) << 27;  // |z|^2 at 0.25 RMS per component
constexpr uint32_t kAgcGainMax = (1u << 19) - 1;

// Both branches' FIFOs from the ADC domains to clk_sys, read together
class RxSampleFifo {
public:
    void reset();
    void hold_reset(bool asserted);              // shared reset, held while either ADC domain is in reset
    bool in_reset() const { return in_reset_; }
    void push(int branch, const Cx &sample);
    bool pop(Cx out[2]);                         // one pair, when both branches can deliver
    // Align branch 1 to branch 0: drop d samples (d > 0) or repeat for -d reads (d < 0)
    void slip(int d);
    bool slip_pending() const { return drop_ > 0 || repeat_ > 0; }
    size_t fill(int branch) const { return queue_[branch].size(); }
    uint32_t overflows() const { return overflows_; }

private:
    std::deque<Cx> queue_[2];
    Cx last_[2];
    int drop_ = 0;
    int repeat_ = 0;
    bool in_reset_ = false;
    uint32_t overflows_ = 0;
};

struct AgcConfig {
    int shift = 18;         // loop gain 2^-shift on the power error
    bool hold = false;
    uint32_t initial = 11u << 15;
};

// Gain register A: exponent A[18:15], mantissa 2^15 + A[14:0], gain = mantissa * 2^(exponent - 26)
class Agc {
public:
    explicit Agc(const AgcConfig &config = {}) : config_(config) { reset(); }
    void set_config(const AgcConfig &config) { config_ = config; }
    const AgcConfig &config() const { return config_; }
    void reset();
    uint32_t gain() const { return gain_; }        // applied
    uint32_t latest() const { return latest_; }    // newest computed
    void set_gain(uint32_t gain) { gain_ = latest_ = gain; pending_.clear(); }

    void advance(int64_t index);                // apply due updates before output index
    Cx apply(const Cx &y) const;
    static int64_t power(const Cx &z) { return int64_t(z.re) * z.re + int64_t(z.im) * z.im; }
    void strobe(int64_t index, const Cx &on_time);

private:
    AgcConfig config_;
    uint32_t gain_ = 0;
    uint32_t latest_ = 0;
    std::deque<std::pair<int64_t, uint32_t>> pending_;
};

// Per-branch frequency correction, phase 2^32 = 2 pi, frequency per T/2 output
class Derotator {
public:
    void reset() { phase_ = 0; frequency_ = 0; }
    Cx apply(const Cx &a);                       // rotates by -phase, then advances the phase
    void set_frequency(int32_t frequency) { frequency_ = frequency; }
    void add_frequency(int64_t delta);
    int32_t frequency() const { return frequency_; }
    uint32_t phase() const { return phase_; }
    static Cx phasor(uint32_t phase);            // 32767 cos, 32767 sin of the top 10 phase bits

private:
    uint32_t phase_ = 0;
    int32_t frequency_ = 0;
};

struct HalfSample {
    int64_t index = 0;      // T/2 output count since reset
    bool strobe = false;    // on-time output of a symbol
    Cx z[2];                // derotator outputs
    Cx agc[2];              // AGC outputs
};

struct FrontEndConfig {
    TimingConfig timing;
    AgcConfig agc;
};

class FrontEnd {
public:
    explicit FrontEnd(const FrontEndConfig &config = {});
    void reset();

    // One ADC sample period into the FIFOs, present[b] false while branch b's ADC clock is stopped
    void push(const Cx adc[2], const bool present[2]);
    void push(const Cx adc[2]) { const bool both[2] = {true, true}; push(adc, both); }
    // Next T/2 output, reading the FIFOs as the timing loop asks; false when they run dry
    bool next(HalfSample &out);

    RxSampleFifo &fifo() { return fifo_; }
    TimingLoop &timing() { return timing_; }
    Agc &agc(int branch) { return agc_[branch]; }
    Derotator &derotator(int branch) { return derotator_[branch]; }
    int64_t output_count() const { return index_; }
    int64_t strobe_count() const { return strobes_; }

private:
    void produce(HalfSample &out);

    RxSampleFifo fifo_;
    FarrowInterpolator interpolator_[2];
    TimingLoop timing_;
    Agc agc_[2];
    Derotator derotator_[2];
    int need_ = 4;
    int64_t index_ = 0;
    int64_t strobes_ = 0;
    bool on_time_next_ = false;
    Cx history_[2][2];      // previous two derotator outputs per branch
};

}  // namespace bedrock
