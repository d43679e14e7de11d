// Receive back end in place: frame sync, estimator, rotators, carriers, joins and byte cutting
#include <algorithm>
#include <cstdio>

#include "units.h"

namespace inplace {

namespace {

Cx pair_of(const Signal &re, const Signal &im) {
    return {static_cast<int32_t>(re.value()), static_cast<int32_t>(im.value())};
}

constexpr int kStopEarly = 16, kStopLate = 2;   // inputs around a stop in which the RTL may apply it
constexpr int kArmSpread = 2;                   // strobes either side of the armed strobe

}  // namespace

// ------------------------------------------------------------------------------------------
// Frame sync
// ------------------------------------------------------------------------------------------

FrameSyncCheck::FrameSyncCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    in_valid_ = unit_.get("in_valid");
    in_strobe_ = unit_.get("in_strobe");
    const char *z[4] = {"z0r", "z0i", "z1r", "z1i"};
    for (int i = 0; i < 4; ++i) z_[i] = unit_.get(z[i]);
    arm_ = unit_.get("arm");
    arm_strobe_ = unit_.get("arm_strobe");
    stop_ = unit_.get("stop");
    step_valid_ = unit_.get("step_valid");
    step_strobe_ = unit_.get("step_strobe");
    failed_s_ = unit_.get("failed");
    confirmed_ = unit_.get("confirmed");
    slip_ = unit_.get("slip");
    aligned_ = unit_.get("aligned");
    check_done_ = unit_.get("check_done");
    check_hit_ = unit_.get("check_hit");
    pos_valid_ = unit_.get("step_pos_valid");
    pos_ = unit_.get("step_pos");
    metric_[0] = unit_.get("step_metric0");
    metric_[1] = unit_.get("step_metric1");
    result_.require("correlator metrics of every T/2 output", 10000);
    result_.require("search events, slip and frame position", 10000);
    restart();
}

void FrameSyncCheck::restart() {
    inputs_.clear();
    events_.clear();
    candidates_.clear();
    candidates_.emplace_back();
    entered_ = stepped_ = 0;
    strobe_count_ = 0;
    failed_ = false;
}

void FrameSyncCheck::cycle(uint64_t, Time) {
    if (rst_.read()) {
        restart();
        return;
    }
    if (arm_.read()) events_.push_back({true, static_cast<uint16_t>(arm_strobe_.read()), entered_});
    if (stop_.read()) events_.push_back({false, 0, entered_});
    if (in_valid_.read()) {
        Input input;
        input.z[0] = pair_of(z_[0], z_[1]);
        input.z[1] = pair_of(z_[2], z_[3]);
        input.strobe = in_strobe_.read();
        if (input.strobe) ++strobe_count_;
        input.strobe_index = strobe_count_;
        inputs_.push_back(input);
        ++entered_;
    }
    if (!step_valid_.read() || failed_) return;
    if (inputs_.empty()) {
        result_.mismatch("search events, slip and frame position", "a step without an input");
        failed_ = true;
        return;
    }
    const Input input = inputs_.front();
    inputs_.pop_front();
    const int64_t k = stepped_++;

    // forks over the input at which each pending arm or stop takes effect
    std::vector<Candidate> forks;
    for (Candidate &candidate : candidates_) {
        std::vector<Candidate> branch{candidate};
        std::vector<Candidate> settled;
        while (!branch.empty()) {
            Candidate c = std::move(branch.back());
            branch.pop_back();
            if (c.next_event >= events_.size()) {
                settled.push_back(std::move(c));
                continue;
            }
            const Event &event = events_[c.next_event];
            if (!event.arm) {
                if (k < event.input - kStopEarly) {
                    settled.push_back(std::move(c));
                    continue;
                }
                Candidate apply = c;
                apply.sync.stop();
                ++apply.next_event;
                branch.push_back(std::move(apply));
                if (k < event.input + kStopLate) settled.push_back(std::move(c));
                continue;
            }
            // arm: the search starts after the armed strobe, give or take the strobe count's origin
            if (!c.chosen) {
                for (int d = -kArmSpread; d <= kArmSpread; ++d) {
                    Candidate pick = c;
                    pick.chosen = true;
                    pick.offset = d;
                    branch.push_back(std::move(pick));
                }
                continue;
            }
            const uint16_t target = static_cast<uint16_t>(event.arm_strobe + c.offset);
            const uint16_t before = static_cast<uint16_t>(input.strobe_index - (input.strobe ? 1 : 0));
            const int16_t ahead = static_cast<int16_t>(target - before);
            if (ahead > 0) {
                settled.push_back(std::move(c));
                continue;
            }
            c.sync.start_search();
            c.chosen = false;
            ++c.next_event;
            branch.push_back(std::move(c));
        }
        for (Candidate &c : settled) forks.push_back(std::move(c));
    }

    const bool strobe = step_strobe_.read();
    const int64_t metric[2] = {static_cast<int64_t>(metric_[0].read()), static_cast<int64_t>(metric_[1].read())};
    const bool failed = failed_s_.read(), confirmed = confirmed_.read(), aligned = aligned_.read(),
               check = check_done_.read();
    const int hit = static_cast<int>(check_hit_.read());
    const int slip = static_cast<int>(slip_.value());
    const bool pos_valid = pos_valid_.read();
    const int pos = static_cast<int>(pos_.read());

    std::vector<Candidate> survivors;
    bool metric_ok = false;
    int64_t model_metric[2] = {0, 0};
    bedrock::FrameEvents first_events;
    bool first = true;
    for (Candidate &c : forks) {
        int64_t m[2];
        Cx correlation[2];
        for (int b = 0; b < 2; ++b) m[b] = c.correlator[b].step(input.z[b], correlation);
        if (plants_.has("framesync") && k == 30000) m[1] += 1;
        const bedrock::FrameEvents events = c.sync.step(m, input.strobe);
        const bool metrics_same = m[0] == metric[0] && m[1] == metric[1];
        metric_ok = metric_ok || metrics_same;
        if (first) {
            model_metric[0] = m[0];
            model_metric[1] = m[1];
            first_events = events;
            first = false;
        }
        bool same = metrics_same && strobe == input.strobe && events.failed == failed &&
                    events.confirmed == confirmed && events.aligned == aligned && events.check_done == check;
        if (same && check) same = hit == ((events.check_hit[0] ? 1 : 0) | (events.check_hit[1] ? 2 : 0));
        if (same && confirmed) same = slip == events.slip;
        if (same && input.strobe) {
            same = pos_valid == c.sync.position_valid();
            if (same && pos_valid) same = pos == c.sync.position();
        }
        if (same) survivors.push_back(std::move(c));
    }
    ++steps;
    result_.compared("correlator metrics of every T/2 output");
    result_.compared("search events, slip and frame position");
    if (pos_valid && strobe) ++locked_steps;
    if (confirmed) ++confirmations;
    if (!metric_ok)
        result_.mismatch("correlator metrics of every T/2 output", "step %lld: RTL %lld %lld, model %lld %lld",
                         static_cast<long long>(k), static_cast<long long>(metric[0]), static_cast<long long>(metric[1]),
                         static_cast<long long>(model_metric[0]), static_cast<long long>(model_metric[1]));
    if (survivors.empty()) {
        if (metric_ok)
            result_.mismatch("search events, slip and frame position",
                             "step %lld: RTL failed %d confirmed %d aligned %d check %d/%d slip %d position %d/%d, "
                             "model failed %d confirmed %d aligned %d check %d slip %d (%zu forks)",
                             static_cast<long long>(k), failed, confirmed, aligned, check, hit, slip, pos_valid, pos,
                             first_events.failed, first_events.confirmed, first_events.aligned, first_events.check_done,
                             first_events.slip, forks.size());
        failed_ = true;
        return;
    }
    if (survivors.size() > 256) survivors.resize(256);
    candidates_ = std::move(survivors);
}

// ------------------------------------------------------------------------------------------
// Frequency estimator
// ------------------------------------------------------------------------------------------

EstimatorCheck::EstimatorCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    strobe_ = unit_.get("strobe");
    pos_valid_ = unit_.get("pos_valid");
    pos_ = unit_.get("pos");
    const char *x[4] = {"x0r", "x0i", "x1r", "x1i"};
    for (int i = 0; i < 4; ++i) x_[i] = unit_.get(x[i]);
    start_coarse_ = unit_.get("start_coarse");
    invalidate_ = unit_.get("invalidate");
    prediction_ = unit_.get("prediction");
    block_end_ = unit_.get("block_end");
    busy_ = unit_.get("busy");
    coarse_count_ = unit_.get("coarse_count");
    coarse_angles_ = unit_.get("coarse_angles");
    fine_valid_ = unit_.get("fine_valid");
    fine_step_[0] = unit_.get("fine_step0");
    fine_step_[1] = unit_.get("fine_step1");
    fine_stream_ = unit_.get("fine_stream");
    result_.require("pilot blocks found", 20);
    result_.require("coarse frame count and angles", 20);
    result_.require("fine steps of both branches and the stream", 10);
    model_.reset();
}

void EstimatorCheck::cycle(uint64_t index, Time) {
    if (rst_.read()) {
        model_.reset();
        block_pending_ = expect_block_ = was_busy_ = false;
        return;
    }
    if (start_coarse_.read()) model_.start_coarse();
    if (invalidate_.read()) model_.invalidate();
    if (strobe_.read()) {
        const Cx x[2] = {pair_of(x_[0], x_[1]), pair_of(x_[2], x_[3])};
        const int64_t prediction = static_cast<int32_t>(prediction_.read());
        model_.set_stream_prediction(prediction, -prediction);
        if (model_.step(x, pos_valid_.read() ? static_cast<int>(pos_.read()) : -1)) {
            if (expect_block_)
                result_.mismatch("pilot blocks found", "a block ended in the model before the RTL ended the last");
            expect_block_ = true;
        }
    }
    const bool busy = busy_.read();
    if (block_end_.read()) {
        ++blocks;
        result_.compared("pilot blocks found");
        if (!expect_block_)
            result_.mismatch("pilot blocks found", "block end at cycle %llu that the model did not find",
                             static_cast<unsigned long long>(index));
        expect_block_ = false;
        block_pending_ = true;
        was_busy_ = busy;
        return;
    }
    if (block_pending_ && busy) was_busy_ = true;
    if (!block_pending_ || busy || !was_busy_) return;

    // results of the block, once the sequencer is done
    block_pending_ = false;
    const int count = static_cast<int>(coarse_count_.read());
    const int model_count = model_.coarse_frames();
    result_.compared("coarse frame count and angles");
    ++coarse;
    // the port's 7-bit count stops at 127, where the model counts on
    if (count != std::min(model_count, 127))
        result_.mismatch("coarse frame count and angles", "block %llu: RTL %d frames, model %d", static_cast<unsigned long long>(blocks),
                         count, model_count);
    if (count >= 64) {
        const uint64_t angles = coarse_angles_.read();
        for (int b = 0; b < 2; ++b)
            for (int t = 0; t < 2; ++t) {
                const int shift = 32 * b + 16 * t;
                const int32_t rtl = static_cast<int16_t>((angles >> shift) & 0xFFFF);
                int32_t expect = static_cast<int16_t>(model_.coarse_angle(b, t) & 0xFFFF);
                if (plants_.has("estimator")) expect ^= 4;
                if (rtl != expect)
                    result_.mismatch("coarse frame count and angles", "block %llu: angle of branch %d stream %d RTL %d, model %d",
                                     static_cast<unsigned long long>(blocks), b, t, rtl, expect);
            }
    }
    const bool fine_valid = fine_valid_.read();
    if (fine_valid != model_.fine_valid()) {
        result_.mismatch("fine steps of both branches and the stream", "block %llu: fine valid RTL %d, model %d",
                         static_cast<unsigned long long>(blocks), fine_valid, model_.fine_valid());
        return;
    }
    if (!fine_valid) return;
    ++fine;
    result_.compared("fine steps of both branches and the stream");
    const int32_t step0 = static_cast<int32_t>(fine_step_[0].value()), step1 = static_cast<int32_t>(fine_step_[1].value());
    const int32_t stream = static_cast<int32_t>(fine_stream_.value());
    int32_t expect0 = model_.fine_step(0);
    if (plants_.has("estimator")) expect0 += 1;
    if (step0 != expect0 || step1 != model_.fine_step(1) || stream != model_.fine_stream())
        result_.mismatch("fine steps of both branches and the stream", "block %llu: RTL %d %d %d, model %d %d %d",
                         static_cast<unsigned long long>(blocks), step0, step1, stream, expect0, model_.fine_step(1),
                         model_.fine_stream());
}

// ------------------------------------------------------------------------------------------
// Stream rotators
// ------------------------------------------------------------------------------------------

RotatorCheck::RotatorCheck(UnitResult &result, const Plants &plants, int stream)
    : result_(result), plants_(plants), stream_(stream), unit_(stream ? "backend.rotate1" : "backend.rotate0") {
    rst_ = unit_.get("rst");
    sym_valid_ = unit_.get("sym_valid");
    clear_ = unit_.get("sym_clear");
    freq_ = unit_.get("sym_freq");
    y_[0] = unit_.get("yr");
    y_[1] = unit_.get("yi");
    out_valid_ = unit_.get("out_valid");
    out_[0] = unit_.get("outr");
    out_[1] = unit_.get("outi");
    ref_valid_ = unit_.get("ref_valid");
    ref_tag_ = unit_.get("ref_tag");
    ref_[0] = unit_.get("refr");
    ref_[1] = unit_.get("refi");
    ref_out_valid_ = unit_.get("ref_out_valid");
    ref_out_tag_ = unit_.get("ref_out_tag");
    ref_out_[0] = unit_.get("ref_outr");
    ref_out_[1] = unit_.get("ref_outi");
    const std::string s = std::to_string(stream);
    result_.require("stream " + s + " symbols turned by -SPH", 5000);
    result_.require("stream " + s + " references turned back", 5000);
    for (int clear = 0; clear < 2; ++clear)
        for (int frequency = 0; frequency < 2; ++frequency) candidates_.push_back({{}, clear == 1, frequency == 1, {}, {}});
}

void RotatorCheck::cycle(uint64_t index, Time) {
    const std::string s = std::to_string(stream_);
    const std::string symbols_aspect = "stream " + s + " symbols turned by -SPH";
    const std::string refs_aspect = "stream " + s + " references turned back";
    if (rst_.read()) {
        candidates_.clear();
        for (int clear = 0; clear < 2; ++clear)
            for (int frequency = 0; frequency < 2; ++frequency)
                candidates_.push_back({{}, clear == 1, frequency == 1, {}, {}, {}});
        tags_.clear();
        failed_ = false;
        return;
    }
    if (failed_) return;

    // the order of a clear and of the strobe's SF against the strobe's own rotation is taken from the RTL
    if (sym_valid_.read()) {
        const Cx y = pair_of(y_[0], y_[1]);
        const bool clear = clear_.read();
        const int64_t frequency = static_cast<int32_t>(freq_.read());
        for (Candidate &c : candidates_) {
            if (clear && c.clear_first) c.rotator.reset();
            if (c.frequency_first) c.rotator.set_frequency(frequency);
            c.phases.push_back(c.rotator.phase());
            c.out.push_back(c.rotator.derotate(y));
            if (plants_.has("rotator") && symbols == 4000) c.out.back().im ^= 1;
            c.rotator.advance();
            if (!c.frequency_first) c.rotator.set_frequency(frequency);
            if (clear && !c.clear_first) c.rotator.reset();
        }
    }
    if (ref_valid_.read()) {
        const Cx ref = pair_of(ref_[0], ref_[1]);
        tags_.push_back(static_cast<int>(ref_tag_.read()));
        for (Candidate &c : candidates_) {
            if (c.phases.empty()) {
                c.refs.push_back({INT32_MIN, 0});
                continue;
            }
            c.refs.push_back(bedrock::StreamRotator::rotate(ref, c.phases.front()));
            c.phases.pop_front();
        }
    }

    auto judge = [&](bool reference) {
        const Cx rtl = reference ? pair_of(ref_out_[0], ref_out_[1]) : pair_of(out_[0], out_[1]);
        std::vector<Candidate> survivors;
        Cx first{INT32_MIN, 0};
        for (Candidate &c : candidates_) {
            std::deque<Cx> &queue = reference ? c.refs : c.out;
            if (queue.empty()) continue;
            const Cx expect = queue.front();
            queue.pop_front();
            if (first.re == INT32_MIN) first = expect;
            if (expect == rtl) survivors.push_back(std::move(c));
        }
        if (reference) {
            const int tag = tags_.empty() ? -1 : tags_.front();
            if (!tags_.empty()) tags_.pop_front();
            if (tag != static_cast<int>(ref_out_tag_.read()))
                result_.mismatch(refs_aspect, "reference %llu: tag RTL %d, sent %d", static_cast<unsigned long long>(references),
                                 static_cast<int>(ref_out_tag_.read()), tag);
        }
        if (survivors.empty()) {
            result_.mismatch(reference ? refs_aspect : symbols_aspect, "%s %llu (cycle %llu): RTL (%d, %d), model (%d, %d)",
                             reference ? "reference" : "symbol",
                             static_cast<unsigned long long>(reference ? references : symbols),
                             static_cast<unsigned long long>(index), rtl.re, rtl.im, first.re, first.im);
            failed_ = true;
            return;
        }
        candidates_ = std::move(survivors);
    };
    if (out_valid_.read()) {
        ++symbols;
        result_.compared(symbols_aspect);
        judge(false);
    }
    if (ref_out_valid_.read() && !failed_) {
        ++references;
        result_.compared(refs_aspect);
        judge(true);
    }
}

// ------------------------------------------------------------------------------------------
// Carriers and demappers
// ------------------------------------------------------------------------------------------

CarrierCheck::CarrierCheck(UnitResult &result, const Plants &plants, int stream)
    : result_(result), plants_(plants), stream_(stream), unit_(stream ? "backend.carrier1" : "backend.carrier0") {
    rst_ = unit_.get("rst");
    mode_ = unit_.get("cfg_mode");
    kp_ = unit_.get("cfg_kp");
    ki_ = unit_.get("cfg_ki");
    kp_pilot_ = unit_.get("cfg_kp_pilot");
    ki_pilot_ = unit_.get("cfg_ki_pilot");
    lock_on_ = unit_.get("cfg_lock_on");
    lock_off_ = unit_.get("cfg_lock_off");
    sym_valid_ = unit_.get("sym_valid");
    clear_ = unit_.get("sym_clear");
    y_[0] = unit_.get("yr");
    y_[1] = unit_.get("yi");
    pos_valid_ = unit_.get("pos_valid");
    pos_ = unit_.get("pos");
    out_valid_ = unit_.get("out_valid");
    z_[0] = unit_.get("zr");
    z_[1] = unit_.get("zi");
    bits_ = unit_.get("bits");
    ref_valid_ = unit_.get("ref_valid");
    ref_[0] = unit_.get("refr");
    ref_[1] = unit_.get("refi");
    phase_ = unit_.get("phase");
    locked_ = unit_.get("locked");
    const std::string s = "stream " + std::to_string(stream);
    result_.require(s + " derotated symbol, phase and reference", 5000);
    result_.require(s + " demapped bits", 5000);
    result_.require(s + " lock detector", 5000);
    for (int first = 0; first < 2; ++first) {
        Candidate c;
        c.carrier.set_config(bedrock::CarrierConfig{stream});
        c.clear_first = first == 1;
        candidates_.push_back(c);
    }
}

void CarrierCheck::cycle(uint64_t index, Time) {
    const std::string s = "stream " + std::to_string(stream_);
    if (rst_.read()) {
        for (Candidate &c : candidates_) {
            c.carrier.reset();
            c.out.clear();
        }
        lock_due_ = false;
        return;
    }
    if (candidates_.empty()) return;

    if (sym_valid_.read()) {
        bedrock::CarrierConfig config;
        config.stream = stream_;
        config.kp = static_cast<int>(kp_.read());
        config.ki = static_cast<int>(ki_.read());
        config.kp_pilot = static_cast<int>(kp_pilot_.read());
        config.ki_pilot = static_cast<int>(ki_pilot_.read());
        config.lock_on = static_cast<uint32_t>(lock_on_.read());
        config.lock_off = static_cast<uint32_t>(lock_off_.read());
        const int mode_code = static_cast<int>(mode_.read());
        const bedrock::CarrierMode mode = mode_code == 1   ? bedrock::CarrierMode::pilot
                                          : mode_code == 2 ? bedrock::CarrierMode::decision
                                                           : bedrock::CarrierMode::hold;
        ++by_mode[mode_code == 1 ? 1 : mode_code == 2 ? 2 : 0];
        const Cx y = pair_of(y_[0], y_[1]);
        const int position = pos_valid_.read() ? static_cast<int>(pos_.read()) : -1;
        const bool clear = clear_.read();
        for (Candidate &c : candidates_) {
            c.carrier.set_config(config);
            if (clear && c.clear_first) c.carrier.reset();
            bedrock::CarrierOut out = c.carrier.step(y, position, mode);
            if (plants_.has("carrier") && by_mode[0] + by_mode[1] + by_mode[2] == 5000) out.bits ^= 1;
            c.out.push_back(out);
            if (clear && !c.clear_first) c.carrier.reset();
        }
    }
    if (!out_valid_.read()) return;

    // the lock of the symbol before is on the port by now, two cycles after its output
    const bool locked = locked_.read();
    if (lock_due_) {
        result_.compared(s + " lock detector");
        if (locked != lock_expected_)
            result_.mismatch(s + " lock detector", "after symbol %llu: RTL %d, model %d",
                             static_cast<unsigned long long>(symbols), locked, lock_expected_);
        if (locked != locked_seen_) ++lock_changes;
        locked_seen_ = locked;
    }

    const Cx z = pair_of(z_[0], z_[1]);
    const int bits = static_cast<int>(bits_.read());
    const bool ref_valid = ref_valid_.read();
    const Cx ref = pair_of(ref_[0], ref_[1]);
    const uint32_t phase = static_cast<uint32_t>(phase_.read());
    ++symbols;
    if (ref_valid) ++active;
    result_.compared(s + " derotated symbol, phase and reference");
    result_.compared(s + " demapped bits");
    std::vector<Candidate> survivors;
    bedrock::CarrierOut first{};
    bool have_first = false, bits_ok = false;
    for (Candidate &c : candidates_) {
        if (c.out.empty()) continue;
        const bedrock::CarrierOut e = c.out.front();
        c.out.pop_front();
        if (!have_first) {
            first = e;
            have_first = true;
        }
        const bool bits_same = e.bits == bits;
        bits_ok = bits_ok || bits_same;
        bool same = bits_same && e.z == z && e.phase == phase && e.ref_valid == ref_valid;
        if (same && ref_valid) same = e.ref == ref;
        if (same) {
            lock_expected_ = e.locked;
            survivors.push_back(std::move(c));
        }
    }
    lock_due_ = true;
    if (!bits_ok)
        result_.mismatch(s + " demapped bits", "symbol %llu (cycle %llu): RTL 0x%02X, model 0x%02X",
                         static_cast<unsigned long long>(symbols), static_cast<unsigned long long>(index), bits, first.bits);
    if (survivors.empty()) {
        result_.mismatch(s + " derotated symbol, phase and reference",
                         "symbol %llu (cycle %llu): RTL z (%d, %d) phase %u ref %d (%d, %d), model z (%d, %d) phase %u ref "
                         "%d (%d, %d)",
                         static_cast<unsigned long long>(symbols), static_cast<unsigned long long>(index), z.re, z.im,
                         phase, ref_valid, ref.re, ref.im, first.z.re, first.z.im, first.phase, first.ref_valid,
                         first.ref.re, first.ref.im);
        candidates_.clear();
        return;
    }
    candidates_ = std::move(survivors);
}

// ------------------------------------------------------------------------------------------
// Joins of the back end
// ------------------------------------------------------------------------------------------

ControllerCheck::ControllerCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    fir_valid_ = unit_.get("fir_valid");
    const char *fir[4] = {"fir_x0r", "fir_x0i", "fir_x1r", "fir_x1i"};
    const char *x[4] = {"um_x1r", "um_x1i", "um_x2r", "um_x2i"};
    const char *ref[4] = {"um_ref1r", "um_ref1i", "um_ref2r", "um_ref2i"};
    for (int i = 0; i < 4; ++i) {
        fir_x_[i] = unit_.get(fir[i]);
        um_x_[i] = unit_.get(x[i]);
        um_ref_[i] = unit_.get(ref[i]);
    }
    um_valid_ = unit_.get("um_sym_valid");
    um_upd_ = unit_.get("um_sym_upd");
    um_ref_valid_ = unit_.get("um_ref_valid");
    c_valid_ = carrier_.get("sym_valid");
    c_pos_valid_ = carrier_.get("pos_valid");
    c_pos_ = carrier_.get("pos");
    for (int t = 0; t < 2; ++t) {
        back_valid_[t] = rotators_[t].get("ref_out_valid");
        back_tag_[t] = rotators_[t].get("ref_out_tag");
        back_[2 * t] = rotators_[t].get("ref_outr");
        back_[2 * t + 1] = rotators_[t].get("ref_outi");
    }
    result_.require("FIR outputs to the unmixer in strobe order", 5000);
    result_.require("update flag on every fourth frame position", 5000);
    result_.require("references of the strobe eight before", 5000);
}

std::string ControllerCheck::missing() const {
    std::string m = unit_.missing();
    for (const Instance *i : {&carrier_, &rotators_[0], &rotators_[1]})
        if (!i->missing().empty()) m += (m.empty() ? "" : ", ") + i->missing();
    return m;
}

void ControllerCheck::cycle(uint64_t index, Time) {
    if (rst_.read()) {
        fir_.clear();
        refs_.clear();
        ref_tags_.clear();
        positions_.clear();
        upd_.clear();
        pending_refs_.clear();
        um_strobes_ = 0;
        return;
    }
    if (fir_valid_.read())
        fir_.push_back({static_cast<int32_t>(fir_x_[0].value()), static_cast<int32_t>(fir_x_[1].value()),
                        static_cast<int32_t>(fir_x_[2].value()), static_cast<int32_t>(fir_x_[3].value())});
    if (c_valid_.read()) positions_.push_back(c_pos_valid_.read() ? static_cast<int>(c_pos_.read()) : -1);
    if (back_valid_[0].read() && back_valid_[1].read()) {
        refs_.push_back({static_cast<int32_t>(back_[0].value()), static_cast<int32_t>(back_[1].value()),
                         static_cast<int32_t>(back_[2].value()), static_cast<int32_t>(back_[3].value())});
        ref_tags_.push_back(back_tag_[0].read() && back_tag_[1].read());
    } else if (back_valid_[0].read() != back_valid_[1].read()) {
        result_.mismatch("references of the strobe eight before", "the streams' references came apart at cycle %llu",
                         static_cast<unsigned long long>(index));
    }

    if (um_valid_.read()) {
        const int64_t n = um_strobes_++;
        std::array<int32_t, 4> x = {static_cast<int32_t>(um_x_[0].value()), static_cast<int32_t>(um_x_[1].value()),
                                    static_cast<int32_t>(um_x_[2].value()), static_cast<int32_t>(um_x_[3].value())};
        ++strobes;
        result_.compared("FIR outputs to the unmixer in strobe order");
        if (fir_.empty()) {
            result_.mismatch("FIR outputs to the unmixer in strobe order", "strobe %lld without a FIR output", static_cast<long long>(n));
        } else {
            std::array<int32_t, 4> expect = fir_.front();
            fir_.pop_front();
            if (plants_.has("controller") && n == 6000) expect[2] ^= 1;
            if (expect != x)
                result_.mismatch("FIR outputs to the unmixer in strobe order",
                                 "strobe %lld: unmixer gets (%d, %d) (%d, %d), FIR gave (%d, %d) (%d, %d)",
                                 static_cast<long long>(n), x[0], x[1], x[2], x[3], expect[0], expect[1], expect[2], expect[3]);
        }
        upd_.push_back({n, um_upd_.read() != 0});
        if (um_ref_valid_.read())
            pending_refs_.push_back({n, {static_cast<int32_t>(um_ref_[0].value()), static_cast<int32_t>(um_ref_[1].value()),
                                         static_cast<int32_t>(um_ref_[2].value()), static_cast<int32_t>(um_ref_[3].value())}});
    }

    // the frame position of a strobe is known once its symbol reaches the carrier
    while (!upd_.empty() && upd_.front().first < static_cast<int64_t>(positions_.size())) {
        const auto [n, upd] = upd_.front();
        upd_.pop_front();
        const int position = positions_[n];
        if (position < 0) {
            if (upd)
                result_.mismatch("update flag on every fourth frame position", "strobe %lld without a position has the flag",
                                 static_cast<long long>(n));
            continue;
        }
        result_.compared("update flag on every fourth frame position");
        if (upd != (position % 4 == 0))
            result_.mismatch("update flag on every fourth frame position", "strobe %lld at position %d: flag %d",
                             static_cast<long long>(n), position, upd);
    }
    while (!pending_refs_.empty() && pending_refs_.front().first - 8 < static_cast<int64_t>(refs_.size())) {
        const auto [n, ref] = pending_refs_.front();
        pending_refs_.pop_front();
        result_.compared("references of the strobe eight before");
        references++;
        if (n < 8 || !ref_tags_[n - 8] || refs_[n - 8] != ref)
            result_.mismatch("references of the strobe eight before",
                             "strobe %lld gets (%d, %d) (%d, %d), strobe %lld's reference was (%d, %d) (%d, %d) valid %d",
                             static_cast<long long>(n), ref[0], ref[1], ref[2], ref[3], static_cast<long long>(n - 8),
                             n < 8 ? 0 : refs_[n - 8][0], n < 8 ? 0 : refs_[n - 8][1], n < 8 ? 0 : refs_[n - 8][2],
                             n < 8 ? 0 : refs_[n - 8][3], n < 8 ? 0 : static_cast<int>(ref_tags_[n - 8]));
    }
}

// ------------------------------------------------------------------------------------------
// Symbols to bytes
// ------------------------------------------------------------------------------------------

ByteCheck::ByteCheck(UnitResult &result, const Plants &plants) : result_(result), plants_(plants) {
    rst_ = unit_.get("rst");
    sym_valid_ = unit_.get("sym_valid");
    bits_[0] = unit_.get("bits0");
    bits_[1] = unit_.get("bits1");
    pos_valid_ = unit_.get("pos_valid");
    pos_ = unit_.get("pos");
    decode_ = unit_.get("decode");
    byte_valid_ = unit_.get("byte_valid");
    byte_start_ = unit_.get("byte_start");
    byte_data_ = unit_.get("byte_data");
    result_.require("decoder bytes of both streams", 20000);
    result_.require("whole frames against the model's demapping", 10);
}

void ByteCheck::cycle(uint64_t index, Time) {
    if (rst_.read()) {
        collecting_ = false;
        for (int s = 0; s < 2; ++s) {
            symbols_[s].clear();
            expected_[s].clear();
        }
        return;
    }
    if (sym_valid_.read()) {
        const bool pos_valid = pos_valid_.read(), decode = decode_.read();
        const int pos = static_cast<int>(pos_.read());
        if (!decode || !pos_valid) collecting_ = false;
        if (decode && pos_valid && pos == bedrock::kPilotLength) {
            collecting_ = true;
            for (auto &list : symbols_) list.clear();
        }
        if (collecting_ && pos >= bedrock::kPilotLength) {
            for (int s = 0; s < 2; ++s) {
                symbols_[s].push_back(static_cast<uint8_t>(bits_[s].read()));
                // six bits a symbol, bit 5 first, cut into bytes MSB first
                const size_t n = symbols_[s].size();
                const size_t bits_before = 6 * (n - 1), bits_now = 6 * n;
                for (size_t b = bits_before / 8 * 8; b + 8 <= bits_now; b += 8) {
                    if (b + 8 <= bits_before) continue;
                    uint32_t word = 0;
                    for (size_t k = 0; k < 8; ++k) {
                        const size_t bit = b + k;
                        word = word << 1 | ((symbols_[s][bit / 6] >> (5 - bit % 6)) & 1);
                    }
                    uint8_t value = static_cast<uint8_t>(word);
                    if (plants_.has("bytes") && s == 1 && bytes == 30000) value ^= 0x10;
                    expected_[s].push_back({value, b == 0});
                }
            }
            if (pos == bedrock::kAirFrameSymbols - 1) {
                collecting_ = false;
                ++frames;
                result_.compared("whole frames against the model's demapping");
                for (int s = 0; s < 2; ++s) {
                    bedrock::QamSymbol data[bedrock::kDataSymbols];
                    for (int d = 0; d < bedrock::kDataSymbols; ++d) data[d] = bedrock::map_bits(symbols_[s][d]);
                    uint8_t model[bedrock::kRsN];
                    bedrock::demap_frame_bytes(data, model);
                    uint8_t cut[bedrock::kRsN];
                    for (int k = 0; k < bedrock::kRsN; ++k) {
                        uint32_t word = 0;
                        for (int i = 0; i < 8; ++i) {
                            const int bit = 8 * k + i;
                            word = word << 1 | ((symbols_[s][bit / 6] >> (5 - bit % 6)) & 1);
                        }
                        cut[k] = static_cast<uint8_t>(word);
                    }
                    if (!std::equal(model, model + bedrock::kRsN, cut))
                        result_.mismatch("whole frames against the model's demapping", "frame %llu stream %d: the cut differs",
                                         static_cast<unsigned long long>(frames), s);
                }
            }
        }
    }
    const uint64_t valid = byte_valid_.read(), start = byte_start_.read(), data = byte_data_.read();
    for (int s = 0; s < 2; ++s) {
        if (!((valid >> s) & 1)) continue;
        ++bytes;
        result_.compared("decoder bytes of both streams");
        const uint8_t value = static_cast<uint8_t>(data >> (8 * s));
        const bool first = (start >> s) & 1;
        if (expected_[s].empty()) {
            result_.mismatch("decoder bytes of both streams", "stream %d byte at cycle %llu without a symbol for it", s,
                             static_cast<unsigned long long>(index));
            continue;
        }
        const auto [expect, expect_first] = expected_[s].front();
        expected_[s].pop_front();
        if (value != expect || first != expect_first)
            result_.mismatch("decoder bytes of both streams", "stream %d byte %llu: RTL 0x%02X start %d, symbols give 0x%02X start %d",
                             s, static_cast<unsigned long long>(bytes), value, first, expect, expect_first);
    }
}

}  // namespace inplace
