// Receive-side units replayed against the model from their own inputs, where the probes reach them
#pragma once

#include <array>
#include <deque>
#include <string>
#include <vector>

#include "bedrock/unmixer.h"
#include "bench.h"

namespace top {

// The unmixer takes x, upd and the references at its ports on every strobe, and the model runs the
// same strobes. Its outputs y and its newest weights after each update must be the model's, bit for bit.
class UnmixerReplay : public Monitor {
public:
    UnmixerReplay();
    bool usable() const { return usable_; }
    const std::string &missing() const { return missing_; }
    void observe(Time now) override;
    bool enabled = false;
    uint64_t strobes = 0, outputs = 0, updates = 0;
    uint64_t output_mismatches = 0, weight_mismatches = 0, unexpected = 0;
    std::vector<std::string> first_errors;

private:
    Probe clock_, rst_, init_, enable_, k_, e_delta_, e_limit_, floor_, sym_valid_, sym_upd_, sym_first_, fade_, x_[4], ref_valid_,
        ref_[4], y_valid_, y_[4], upd_done_, w_latest_;
    bool usable_ = false;
    std::string missing_;
    uint64_t last_clock_ = 0;
    bedrock::Unmixer model_;
    std::deque<std::array<bedrock::Cx, 2>> pending_;
    std::deque<bedrock::UnmixerState> updated_;   // model state after each update, until the RTL reports it
};

// Times at which rst_dac and the ingress FIFO's write and read side resets fell, seen at every
// evaluation while enabled
class IngressResetWatch : public Monitor {
public:
    IngressResetWatch();
    bool usable() const { return missing_.empty(); }
    const std::string &missing() const { return missing_; }
    void observe(Time now) override;
    void clear();
    bool enabled = false;
    std::vector<Time> domain_releases, write_releases, read_releases;

private:
    Probe domain_, write_, read_;
    uint64_t last_[3] = {0, 0, 0};
    std::string missing_;
};

}  // namespace top
