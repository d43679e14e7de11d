// Transmit chain and the framer in place
#include <algorithm>

#include "units.h"

namespace inplace {

// ------------------------------------------------------------------------------------------
// Transmit chain: pairs from the framer to the samples the gearbox takes
// ------------------------------------------------------------------------------------------

TransmitCheck::TransmitCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    framer_reset_ = unit_.get("framer_reset");
    pair_valid_ = unit_.get("pair_valid");
    data_[0] = unit_.get("pair_data0");
    data_[1] = unit_.get("pair_data1");
    first_ = unit_.get("pair_first");
    take_ = unit_.get("sample_take");
    const char *samples[4] = {"i0", "q0", "i1", "q1"};
    for (int i = 0; i < 4; ++i) sample_[i] = unit_.get(samples[i]);
    result_.require("samples of both streams at every take", 50000);
    result_.require("zero takes from the release to pilot 0", 1);
    for (int s = 0; s < 2; ++s) transmitter_[s] = bedrock::FrameTransmitter(bedrock::FramingConfig{s});
}

void TransmitCheck::restart() {
    for (int s = 0; s < 2; ++s) {
        transmitter_[s].reset();
        shaper_[s].reset();
    }
    expected_.clear();
    taken_.clear();
    position_ = -1;
    leading_ = true;
    zeros_ = 0;
}

void TransmitCheck::cycle(uint64_t index, Time) {
    if (rst_.read() || framer_reset_.read()) {
        if (!in_reset_) restart();
        in_reset_ = true;
        return;
    }
    if (in_reset_) {
        in_reset_ = false;
        ++releases;
        restart();
    }

    // codeword pairs as the framer hands them on, one air frame per 239 positions
    if (pair_valid_.read()) {
        if (first_.read()) position_ = 0;
        if (position_ < 0) {
            result_.mismatch("samples of both streams at every take", "pair at cycle %llu before a first position",
                             static_cast<unsigned long long>(index));
        } else {
            for (int s = 0; s < 2; ++s) message_[s][position_] = static_cast<uint8_t>(data_[s].read());
            if (++position_ == bedrock::kRsK) {
                position_ = -1;
                ++frames;
                std::array<std::array<Cx, 2>, bedrock::kAirFrameSymbols> shaped[2];
                for (int s = 0; s < 2; ++s) {
                    uint8_t codeword[bedrock::kRsN];
                    bedrock::rs_encode(message_[s], codeword);
                    bedrock::QamSymbol symbols[bedrock::kAirFrameSymbols];
                    transmitter_[s].frame(codeword, symbols);
                    for (int n = 0; n < bedrock::kAirFrameSymbols; ++n) {
                        Cx out[2];
                        shaper_[s].step(symbols[n].i, symbols[n].q, out);
                        shaped[s][n] = {out[0], out[1]};
                    }
                }
                for (int n = 0; n < bedrock::kAirFrameSymbols; ++n)
                    for (int p = 0; p < 2; ++p) {
                        std::array<int32_t, 4> sample = {shaped[0][n][p].re, shaped[0][n][p].im, shaped[1][n][p].re,
                                                         shaped[1][n][p].im};
                        if (plants_.has("transmit") && frames == 20 && n == 100 && p == 1) sample[3] += 1;
                        expected_.push_back(sample);
                    }
            }
        }
    }

    if (take_.read()) {
        const std::array<int32_t, 4> sample = {static_cast<int32_t>(sample_[0].value()), static_cast<int32_t>(sample_[1].value()),
                                               static_cast<int32_t>(sample_[2].value()), static_cast<int32_t>(sample_[3].value())};
        if (leading_ && sample == std::array<int32_t, 4>{0, 0, 0, 0}) {
            ++zeros_;
        } else {
            if (leading_) {
                leading_ = false;
                leading_zeros = zeros_;
                result_.compared("zero takes from the release to pilot 0");
                if (zeros_ != 32)
                    result_.mismatch("zero takes from the release to pilot 0", "%lld zero takes, the chain's document gives 32",
                                     static_cast<long long>(zeros_));
            }
            taken_.push_back(sample);
        }
    }
    while (!taken_.empty() && !expected_.empty()) {
        const auto rtl = taken_.front(), expect = expected_.front();
        taken_.pop_front();
        expected_.pop_front();
        ++samples;
        result_.compared("samples of both streams at every take");
        if (rtl != expect)
            result_.mismatch("samples of both streams at every take",
                             "take %llu after pilot 0 (frame %llu): RTL %d %d %d %d, model %d %d %d %d",
                             static_cast<unsigned long long>(samples - 1), static_cast<unsigned long long>((samples - 1) / 712),
                             rtl[0], rtl[1], rtl[2], rtl[3], expect[0], expect[1], expect[2], expect[3]);
    }
}

// ------------------------------------------------------------------------------------------
// Framer
// ------------------------------------------------------------------------------------------

IngressCheck::IngressCheck(UnitResult &result, const Plants &plants, const std::vector<top::TxFrame> &sent)
    : result_(result), plants_(plants), sent_(sent) {
    rst_dac_ = unit_.get("rst_dac");
    out_valid_ = unit_.get("out_valid");
    data_[0] = unit_.get("out_data0");
    data_[1] = unit_.get("out_data1");
    first_ = unit_.get("out_first");
    frame_start_ = unit_.get("frame_start");
    frame_time_ = unit_.get("frame_time");
    start_valid_ = unit_.get("start_valid");
    start_time_ = unit_.get("start_time");
    result_.require("pair bytes of every air frame", 100000);
    result_.require("records matched to frames sent", 20);
}

void IngressCheck::compare_frame() {
    uint8_t pair[bedrock::kPairBytes];
    model_->pair(pair);
    const std::vector<uint8_t> rtl = rtl_pairs_.front();
    rtl_pairs_.pop_front();
    if (plants_.has("ingress") && model_frames_ == 60) pair[3] ^= 0x01;
    ++model_frames_;
    ++pairs;
    int first_difference = -1, differences = 0;
    for (int t = 0; t < bedrock::kPairBytes; ++t)
        if (rtl[t] != pair[t]) {
            if (first_difference < 0) first_difference = t;
            ++differences;
        }
    bytes += bedrock::kPairBytes;
    result_.compared("pair bytes of every air frame", bedrock::kPairBytes);
    if (differences)
        result_.mismatch("pair bytes of every air frame", "air frame %lld: %d bytes differ from pair byte %d (RTL 0x%02X, model 0x%02X)",
                         static_cast<long long>(model_frames_ - 1), differences, first_difference, rtl[first_difference],
                         pair[first_difference]);
}

void IngressCheck::cycle(uint64_t index, Time) {
    if (rst_dac_.read()) {
        in_reset_ = true;
        return;
    }
    if (in_reset_) {
        in_reset_ = false;
        model_.reset();
        rtl_pairs_.clear();
        pair_.clear();
        frames_seen_ = model_frames_ = 0;
        base_ps_ = -1;
    }

    // each record the framer takes belongs to the next frame sent of 64 bytes or more
    if (start_valid_.read()) {
        while (next_sent_ < sent_.size() && (static_cast<int>(next_sent_) < first_sent || sent_[next_sent_].bytes.size() < 64))
            ++next_sent_;
        ++records;
        result_.compared("records matched to frames sent");
        if (next_sent_ >= sent_.size()) {
            result_.mismatch("records matched to frames sent", "record at cycle %llu without a frame sent",
                             static_cast<unsigned long long>(index));
        } else if (model_) {
            bedrock::EthFrame frame;
            frame.bytes = sent_[next_sent_].bytes;
            frame.sfd_ps = static_cast<int64_t>(static_cast<uint32_t>(start_time_.read())) * 125;
            model_->push(frame);
            ++next_sent_;
        }
    }

    if (frame_start_.read()) {
        if (!model_) {
            bedrock::IngressConfig config;
            config.air_phase_ps = static_cast<int64_t>(static_cast<uint32_t>(frame_time_.read())) * 125;
            model_ = std::make_unique<bedrock::Ingress>(config);
        }
        ++frames_seen_;
        while (model_frames_ < frames_seen_ - 1 && !rtl_pairs_.empty()) compare_frame();
    }

    if (out_valid_.read()) {
        if (first_.read()) pair_.clear();
        pair_.push_back(static_cast<uint8_t>(data_[0].read()));
        pair_.push_back(static_cast<uint8_t>(data_[1].read()));
        if (pair_.size() == bedrock::kPairBytes) {
            rtl_pairs_.push_back(pair_);
            pair_.clear();
        }
    }
}

}  // namespace inplace
