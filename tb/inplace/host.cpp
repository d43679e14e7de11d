// Host block in place: counter events at its ports, coefficient writes and snapshot pairs
#include "units.h"

namespace inplace {

constexpr int HostCheck::kOffsets[2];

HostCheck::HostCheck(UnitResult &counters, UnitResult &coefficients, UnitResult &snapshot, const Plants &plants)
    : counters_(counters), coefficients_(coefficients), snapshot_(snapshot), plants_(plants) {
    rst_ = unit_.get("rst_sys");
    in_reset_ = unit_.get("domain_in_reset");
    pair_valid_ = unit_.get("pair_valid");
    const char *pairs_names[4] = {"pair_i0", "pair_q0", "pair_i1", "pair_q1"};
    for (int i = 0; i < 4; ++i) pair_[i] = unit_.get(pairs_names[i]);
    snap_arm_ = unit_.get("snap_arm");
    snap_trigger_ = unit_.get("snap_trigger");
    ingress_gray_ = unit_.get("ingress_gray");
    egress_events_ = unit_.get("egress_events");
    codeword_ = unit_.get("rs_codeword");
    corrected_[0] = unit_.get("rs_corrected_0");
    corrected_[1] = unit_.get("rs_corrected_1");
    uncorrectable_ = unit_.get("rs_uncorrectable");
    rls_counts_ = unit_.get("rls_counts");
    acq_events_ = unit_.get("acq_events");
    loss_of_signal_ = unit_.get("loss_of_signal");
    coef_write_ = unit_.get("coef_write");
    coef_address_ = unit_.get("coef_address");
    coef_data_ = unit_.get("coef_wdata");
    latch_ = bank_.get("latch");
}

std::string HostCheck::missing() const {
    std::string m = unit_.missing();
    if (!bank_.missing().empty()) m += (m.empty() ? "" : ", ") + bank_.missing();
    return m;
}

void HostCheck::cycle(uint64_t index, Time) {
    if (rst_.read()) {
        totals.fill(0);
        history_.clear();
        primed_ = false;
        los_last_ = false;
        capturing = false;
        return;
    }

    // counter events as the ports give them, summed by counter address
    const uint64_t in_reset = in_reset_.read();
    const uint64_t gray = ingress_gray_.read();
    for (int k = 0; k < 5; ++k) {
        const uint32_t g = (gray >> (4 * k)) & 15;
        const uint32_t count = g ^ (g >> 1) ^ (g >> 2) ^ (g >> 3);
        if (primed_ && !((in_reset >> 3) & 1)) totals[k] += (count - gray_last_[k]) & 15;
        gray_last_[k] = count;
    }
    const uint64_t egress = egress_events_.read();
    for (int k = 0; k < 5; ++k) totals[5 + k] += (egress >> k) & 1;
    totals[0x0A] += codeword_.read();
    totals[0x0B] += corrected_[0].read();
    totals[0x0C] += corrected_[1].read();
    const uint64_t uncorrectable = uncorrectable_.read();
    totals[0x0D] += uncorrectable & 1;
    totals[0x0E] += (uncorrectable >> 1) & 1;
    const std::vector<uint32_t> rls = rls_counts_.words();
    for (int k = 0; k < 4; ++k) {
        const uint32_t count = (rls[k / 2] >> (16 * (k % 2))) & 0xFFFF;
        if (primed_) totals[0x0F + k] += (count - rls_last_[k]) & 0xFFFF;
        rls_last_[k] = count;
    }
    // LOS_EVENTS counts entries into loss of signal, the rising edges of the level the block is given
    const uint64_t acq = acq_events_.read();
    const bool los = loss_of_signal_.read();
    totals[0x13] += los && !los_last_;
    if (los != los_last_) los_edges.push_back({index, los});
    if (acq & 1) los_pulses.push_back(index);
    los_last_ = los;
    for (int k = 1; k < 7; ++k) totals[0x13 + k] += (acq >> k) & 1;
    primed_ = true;

    history_.push_back(totals);
    if (history_.size() > static_cast<size_t>(1 - kOffsets[0])) history_.pop_front();
    if (latch_.read()) {
        Latch latch;
        latch.cycle = index;
        for (int d = kOffsets[0]; d <= 0; ++d) {
            const int back = -d;
            if (back < static_cast<int>(history_.size())) latch.sums[d] = history_[history_.size() - 1 - back];
        }
        latches.push_back(latch);
        latch_wait_ = kOffsets[1];
        latch_cycle_ = index;
    } else if (latch_wait_ > 0) {
        latches.back().sums[static_cast<int>(index - latch_cycle_)] = totals;
        --latch_wait_;
    }

    if (coef_write_.read())
        coefficient_writes.push_back({static_cast<int>(coef_address_.read()), static_cast<uint32_t>(coef_data_.read())});

    // pairs since ARM, taken while both ADC domains run, and the first uncorrectable codeword after it
    if (snap_arm_.read()) {
        capturing = true;
        arm_cycle = index;
        trigger_seen = false;
        pairs.clear();
    }
    if (!capturing) return;
    const bool trigger = snapshot_source == 2 ? uncorrectable != 0 : snapshot_source == 0 && snap_trigger_.read();
    if (trigger && !trigger_seen) {
        trigger_seen = true;
        trigger_cycle = index;
    }
    if (pair_valid_.read() && (in_reset & 3) == 0) {
        std::array<int16_t, 4> pair;
        for (int i = 0; i < 4; ++i) pair[i] = static_cast<int16_t>(pair_[i].value());
        pairs.push_back({index, pair});
        if (pairs.size() > 40000 && !trigger_seen) pairs.erase(pairs.begin(), pairs.begin() + 10000);
    }
}

}  // namespace inplace
