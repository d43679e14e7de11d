// RLS unmixer, bit-exact
#pragma once

#include <cstdint>

#include "bedrock/fixed.h"

namespace bedrock {

constexpr int kRefDelay = 8;      // a reference belongs to the symbol 8 strobes back
constexpr int kWeightDelay = 5;   // new weights apply from strobe n + 5
constexpr int kExponentMin = -16;
constexpr int kBoost = 4;        // P exponent raised by this when a fade has ended

struct UnmixerConfig {
    int k = 6;
    int e_delta = 6;
    int e_limit = 10;
    uint32_t floor = 1024;
    bool enable = false;
};

struct UnmixerState {
    int32_t A, B, Cr, Ci, E;
    Cx w[2][2];   // w[i][c]: stream i, input c (w_ic)
};

struct UnmixerCounters {
    uint32_t update = 0, held = 0, psd_fix = 0, limit = 0;
};

class Unmixer {
public:
    explicit Unmixer(const UnmixerConfig &config = {});
    void set_config(const UnmixerConfig &config);
    void reset();
    void init();

    struct Out {
        Cx y[2];
        bool updated;
        bool held;
        bool psd_fix;
        bool limit;
        bool boosted;
    };

    // One symbol strobe n: y[n] from the applied weights, then x[n] enters the delay line,
    // then an update with x[n - kRefDelay] if ref_valid, enable and upd[n - kRefDelay]
    Out strobe(const Cx x[2], bool upd, bool ref_valid, const Cx ref[2]);

    // The same with the recovery rule: first marks frame position 0, fade is the receiver's
    // fade flag at this strobe
    Out strobe(const Cx x[2], bool upd, bool ref_valid, const Cx ref[2], bool first, bool fade);

    // Updates are held from a fade until the first pilot block after it
    bool recovery_hold() const { return hold_; }

    const UnmixerState &state() const { return state_; }
    const UnmixerCounters &counters() const { return counters_; }
    const UnmixerConfig &config() const { return config_; }

    // Applied weights, as used for the output of the next strobe
    const Cx (&applied() const)[2][2] { return applied_; }

private:
    struct Update {
        bool held = false, psd_fix = false, limit = false;
    };
    Update update(const Cx x[2], const Cx ref[2]);

    UnmixerConfig config_;
    UnmixerState state_{};
    UnmixerCounters counters_;
    Cx applied_[2][2];

    // delay line of x and upd, indexed by strobe modulo kRefDelay
    Cx line_x_[kRefDelay][2];
    bool line_upd_[kRefDelay];
    bool line_mark_[kRefDelay];
    int line_pos_ = 0;

    // recovery after a fade: waiting for frame position 0, updates held
    bool wait_ = false;
    bool hold_ = false;

    // newest weights on their way to the output, one stage per strobe
    struct Stage {
        bool valid = false;
        Cx w[2][2];
    };
    Stage stage_[kWeightDelay];
};

// Output rounding shared by y and the a priori error
Cx unmixer_output(const Cx w[2], const Cx x[2]);

}  // namespace bedrock
