// Egress in place: decoded pairs in, frames on the RGMII pins out
#include <algorithm>

#include "units.h"

namespace inplace {

namespace {

// A delimiter leaves the pins four clk_sys cycles after its delimiter cycle (Ethernet payload RTL,
// Egress). The cycle at the pins is the one whose rising edge launched the TXC edge of the
// delimiter's first nibble, and its egress time is read at the falling edge after that TXC edge.
constexpr int64_t kPinUnits = 4 * 64;

}  // namespace

EgressCheck::EgressCheck(UnitResult &result, const Plants &plants, std::vector<top::RxFrame> &port)
    : result_(result), plants_(plants), port_(port) {
    rst_ = unit_.get("rst_sys");
    in_valid_ = unit_.get("in_valid");
    in_data_ = unit_.get("in_data");
    in_start_ = unit_.get("in_start");
    in_uncorrectable_ = unit_.get("in_uncorrectable");
    in_stamp_ = unit_.get("in_stamp");
    lock_lost_ = unit_.get("lock_lost");
    time_now_ = unit_.get("time_now");
    result_.require("frame bytes and TX_ER at the port", 10000);
    result_.require("delimiter cycle of every frame", 10);
    result_.require("codeword pairs taken", 100);
}

void EgressCheck::cycle(uint64_t, Time now) {
    edges_.push_back({now, static_cast<int64_t>(static_cast<uint32_t>(time_now_.read()))});
    if (rst_.read()) {
        model_.reset();
        expected_.clear();
        pair_[0].clear();
        pair_[1].clear();
        reset_end_ = now;
        port_seen_ = port_.size();
        return;
    }
    if (!model_) {
        bedrock::EgressConfig config;
        config.sys_phase_ps = 0;
        model_ = std::make_unique<bedrock::Egress>(config);
    }

    const uint64_t valid = in_valid_.read(), start = in_start_.read(), uncorrectable = in_uncorrectable_.read();
    const uint64_t data = in_data_.read();
    for (int s = 0; s < 2; ++s) {
        if (!((valid >> s) & 1)) continue;
        if ((start >> s) & 1) {
            pair_[s].clear();
            if (s == 0) {
                stamp_ = static_cast<int64_t>(static_cast<uint32_t>(in_stamp_.read()));
                pair_ok_ = true;
            }
            if ((uncorrectable >> s) & 1) pair_ok_ = false;
        }
        if (pair_[s].size() < bedrock::kRsK) pair_[s].push_back(static_cast<uint8_t>(data >> (8 * s)));
    }
    if (pair_[0].size() == bedrock::kRsK && pair_[1].size() == bedrock::kRsK) {
        uint8_t pair[bedrock::kPairBytes];
        bedrock::merge_pair(pair_[0].data(), pair_[1].data(), pair);
        model_->pair(pair, pair_ok_, stamp_ * 125);
        ++pairs;
        if (!pair_ok_) ++lost;
        result_.compared("codeword pairs taken");
        pair_[0].clear();
        pair_[1].clear();
        for (bedrock::EgressFrame &frame : model_->take_frames()) expected_.push_back(std::move(frame));
    }
    if (lock_lost_.read()) {
        ++locks_lost;
        model_->lose_lock(static_cast<int64_t>(static_cast<uint32_t>(time_now_.read())) * 125);
        for (bedrock::EgressFrame &frame : model_->take_frames()) expected_.push_back(std::move(frame));
    }

    // frames finished on the pins: the sink closes a frame when TX_EN falls
    while (port_seen_ + 1 < port_.size() || (port_seen_ < port_.size() && now - port_[port_seen_].sfd > 200 * top::kUs)) {
        const top::RxFrame &frame = port_[port_seen_++];
        if (frame.sfd < reset_end_) continue;
        ++frames;
        if (expected_.empty()) {
            result_.mismatch("frame bytes and TX_ER at the port", "frame of %zu bytes at the port that the model did not send",
                             frame.bytes.size());
            continue;
        }
        const bedrock::EgressFrame expect = expected_.front();
        expected_.pop_front();
        int error_from = -1;
        for (size_t i = 0; i < frame.error.size(); ++i)
            if (frame.error[i] && error_from < 0) error_from = static_cast<int>(i);
        if (error_from >= 0) ++aborted;
        std::vector<uint8_t> expect_bytes = expect.bytes;
        if (plants_.has("egress") && frames == 5 && !expect_bytes.empty()) expect_bytes.back() ^= 0x80;
        bytes += frame.bytes.size();
        result_.compared("frame bytes and TX_ER at the port", frame.bytes.size());
        if (frame.bytes != expect_bytes || error_from != expect.error_from)
            result_.mismatch("frame bytes and TX_ER at the port",
                             "frame %llu: %zu bytes with TX_ER from %d, model %zu bytes with TX_ER from %d",
                             static_cast<unsigned long long>(frames), frame.bytes.size(), error_from, expect_bytes.size(),
                             expect.error_from);

        auto edge = std::upper_bound(edges_.begin(), edges_.end(), frame.sfd,
                                     [](Time t, const std::pair<Time, int64_t> &e) { return t < e.first; });
        if (edge == edges_.end()) {
            result_.mismatch("delimiter cycle of every frame", "frame %llu: no clk_sys edge after its delimiter",
                             static_cast<unsigned long long>(frames));
            continue;
        }
        const int64_t rtl_units = edge->second - kPinUnits;
        const int64_t model_units = expect.sfd_ps / 125;
        result_.compared("delimiter cycle of every frame");
        if (rtl_units != model_units)
            result_.mismatch("delimiter cycle of every frame", "frame %llu: delimiter at %lld units, model %lld (%+lld)",
                             static_cast<unsigned long long>(frames), static_cast<long long>(rtl_units),
                             static_cast<long long>(model_units), static_cast<long long>(rtl_units - model_units));
        edges_.erase(edges_.begin(), edge);
    }
}

void EgressCheck::finish() {
    if (!expected_.empty())
        result_.note("%zu frames of the model not yet on the port at the end", expected_.size());
}

}  // namespace inplace
