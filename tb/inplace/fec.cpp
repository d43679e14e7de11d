// Receive FEC in place: descrambler and deinterleaver, and the RS decoder with forced symbol errors
#include <algorithm>
#include <numeric>

#include "units.h"

namespace inplace {

FecCheck::FecCheck(UnitResult &deinterleave, UnitResult &decode, const Plants &plants, int stream)
    : deinterleave_(deinterleave),
      decode_(decode),
      plants_(plants),
      stream_(stream),
      unit_(stream ? "decode1" : "decode0"),
      decoder_(stream ? "decode1.decoder" : "decode0.decoder"),
      deinterleaver_(stream ? "decode1.deinterleave" : "decode0.deinterleave"),
      scrambler_(bedrock::ScramblerConfig{bedrock::kScramblerSeed[stream]}),
      random_(0x5EC0DE + stream) {
    rst_ = unit_.get("rst");
    in_valid_ = unit_.get("in_valid");
    in_start_ = unit_.get("in_start");
    in_data_ = unit_.get("in_data");
    di_valid_ = deinterleaver_.get("out_valid");
    di_data_ = deinterleaver_.get("out_data");
    out_valid_ = decoder_.get("out_valid");
    out_data_ = decoder_.get("out_data");
    out_start_ = decoder_.get("out_start");
    out_last_ = decoder_.get("out_last");
    out_uncorrectable_ = decoder_.get("out_uncorrectable");
    out_corrected_ = decoder_.get("out_corrected");
    const std::string s = "stream " + std::to_string(stream);
    deinterleave_.require(s + " deinterleaved bytes", 20000);
    decode_.require(s + " decoded bytes, flag and count", 20000);
}

std::string FecCheck::missing() const {
    std::string m = unit_.missing();
    for (const Instance *i : {&decoder_, &deinterleaver_})
        if (!i->missing().empty()) m += (m.empty() ? "" : ", ") + i->missing();
    return m;
}

void FecCheck::cycle(uint64_t index, Time) {
    const std::string s = "stream " + std::to_string(stream_);
    if (rst_.read()) {
        if (aligned_ || codewords_in > 0 || !codeword_.empty()) ++resets;
        aligned_ = false;
        scrambler_.reset();
        deinterleaver_model_.reset();
        deinterleaved_.clear();
        codeword_.clear();
        errors_.clear();
        expected_.clear();
        out_open_ = false;
        codewords_in = 0;
        return;
    }

    // descrambler and deinterleaver from the chain's input, counted from its first frame start
    if (in_valid_.read()) {
        const bool start = in_start_.read();
        if (start) aligned_ = true;
        if (aligned_) {
            if (start) scrambler_.reset();
            const uint8_t clear = scrambler_.byte(static_cast<uint8_t>(in_data_.read()));
            deinterleaved_.push_back(deinterleaver_model_.step(clear));
        }
    }

    if (di_valid_.read()) {
        const uint8_t rtl = static_cast<uint8_t>(di_data_.read());
        deinterleave_.compared(s + " deinterleaved bytes");
        if (deinterleaved_.empty()) {
            deinterleave_.mismatch(s + " deinterleaved bytes", "byte at cycle %llu with no input for it",
                                   static_cast<unsigned long long>(index));
        } else {
            uint8_t expect = deinterleaved_.front();
            deinterleaved_.pop_front();
            if (plants_.has("deinterleaver") && stream_ == 0 && codewords_in == 30 && codeword_.size() == 7) expect ^= 0x40;
            if (rtl != expect)
                deinterleave_.mismatch(s + " deinterleaved bytes", "codeword %lld byte %zu: RTL 0x%02X, model 0x%02X",
                                       static_cast<long long>(codewords_in), codeword_.size(), rtl, expect);
        }

        // errors of this codeword chosen at its first byte: distinct positions, nonzero values
        if (codeword_.empty()) {
            errors_.clear();
            errors_planned_ = 0;
            for (const Injection &injection : plan)
                if (injection.codeword == codewords_in) errors_planned_ = injection.errors;
            std::vector<int> positions(bedrock::kRsN);
            std::iota(positions.begin(), positions.end(), 0);
            std::shuffle(positions.begin(), positions.end(), random_);
            for (int e = 0; e < errors_planned_; ++e)
                errors_.push_back({positions[e], static_cast<uint8_t>(1 + random_() % 255)});
            if (first_codeword_cycle < 0) first_codeword_cycle = static_cast<int64_t>(index);
        }
        uint8_t seen = rtl;
        for (const auto &[position, value] : errors_)
            if (position == static_cast<int>(codeword_.size())) {
                seen = static_cast<uint8_t>(rtl ^ value);
                di_data_.write(seen);
                ++injected_bytes;
            }
        codeword_.push_back(seen);

        if (codeword_.size() == bedrock::kRsN) {
            Expected e;
            e.errors = errors_planned_;
            uint8_t word[bedrock::kRsN];
            std::copy(codeword_.begin(), codeword_.end(), word);
            const bedrock::RsDecodeResult decoded = bedrock::rs_decode(word);
            std::copy(word, word + bedrock::kRsK, e.message.begin());
            e.uncorrectable = decoded.uncorrectable;
            e.corrected = decoded.corrected;
            if (plants_.has("decoder") && stream_ == 1 && codewords_in == 40) e.message[100] ^= 1;
            model_uncorrectable += decoded.uncorrectable;
            if (errors_planned_) ++injected_by_count[errors_planned_];
            expected_.push_back(e);
            codeword_.clear();
            ++codewords_in;
        }
    }

    if (!out_valid_.read()) return;
    const uint8_t data = static_cast<uint8_t>(out_data_.read());
    if (out_start_.read()) {
        if (expected_.empty()) {
            decode_.mismatch(s + " decoded bytes, flag and count", "codeword out at cycle %llu that the model has not decoded",
                             static_cast<unsigned long long>(index));
            out_open_ = false;
            return;
        }
        current_ = expected_.front();
        expected_.pop_front();
        out_open_ = true;
        out_position_ = 0;
        ++codewords_out;
        const bool flag = out_uncorrectable_.read();
        const int corrected = static_cast<int>(out_corrected_.read());
        if (flag) {
            ++uncorrectable_out;
            uncorrectable_cycles.push_back(index);
        }
        if (current_.errors) {
            if (flag) ++flagged_by_count[current_.errors];
            else if (corrected == current_.errors) ++corrected_by_count[current_.errors];
        }
        if (flag != current_.uncorrectable || (!flag && corrected != current_.corrected))
            decode_.mismatch(s + " decoded bytes, flag and count",
                             "codeword %lld with %d injected errors: RTL uncorrectable %d corrected %d, model %d %d",
                             static_cast<long long>(codewords_out - 1), current_.errors, flag, corrected,
                             current_.uncorrectable, current_.corrected);
    }
    if (!out_open_) return;
    decode_.compared(s + " decoded bytes, flag and count");
    if (data != current_.message[out_position_])
        decode_.mismatch(s + " decoded bytes, flag and count", "codeword %lld byte %d: RTL 0x%02X, model 0x%02X",
                         static_cast<long long>(codewords_out - 1), out_position_, data, current_.message[out_position_]);
    if (out_last_.read() != (out_position_ == bedrock::kRsK - 1))
        decode_.mismatch(s + " decoded bytes, flag and count", "codeword %lld: last mark on byte %d",
                         static_cast<long long>(codewords_out - 1), out_position_);
    if (++out_position_ == bedrock::kRsK) out_open_ = false;
}

}  // namespace inplace
