// Receive back end in closed loop with the model's front end, against the model's controller and
// back end, strobe by strobe: acquisition, a dropout, decoder-lock loss, loss of signal, a clock
// loss and resets in mid-acquisition. Then the same inputs again at strobes three cycles apart.
#include <algorithm>
#include <cmath>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrx_backend.h"
#include "Vrx_backend___024root.h"
#include "acq_reference.h"
#include "bedrock/carrier.h"
#include "bedrock/fir.h"
#include "bedrock/rx_testsignal.h"
#include "bedrock/unmixer.h"
#include "bench.h"

using namespace bedrock;
using rxbe::AcqReference;

namespace {

constexpr int kFrameEndDelay = 160;
constexpr int kLockDelay = 8;

CarrierMode mode_of(ReferenceMode mode) {
    return mode == ReferenceMode::Pilot ? CarrierMode::pilot
           : mode == ReferenceMode::Decision ? CarrierMode::decision
                                             : CarrierMode::hold;
}

// What the reference expects for one strobe
struct Expected {
    int64_t strobe = 0;
    RxSymbol symbol;
    bool ref_valid = false;
    Cx ref[2];
    Cx y[2];
    CarrierOut carrier[2];
    int32_t rf[2];
    bool decode = false;
};

// The model's back end after the front end: unmixer, stream rotators, carrier loops, reference line
class BackEnd {
public:
    BackEnd(int rls_k, uint32_t lock_on) : lock_on_(lock_on) {
        config_.k = rls_k;
        reset();
    }
    void reset() {
        unmixer_ = Unmixer(config_);
        for (int t = 0; t < 2; ++t) {
            CarrierConfig c;
            c.stream = t;
            c.lock_on = lock_on_;
            carrier_[t] = Carrier(c);
            rotator_[t].reset();
        }
        for (auto &v : line_valid_) v = false;
        for (auto &r : line_ref_) r[0] = r[1] = Cx{};
    }
    // One strobe of the reference, as the link tool runs it
    void strobe(const RxSymbol &symbol, Expected &e) {
        if (symbol.restart) {
            for (int t = 0; t < 2; ++t) {
                carrier_[t].reset();
                rotator_[t].reset();
            }
            for (auto &v : line_valid_) v = false;
        }
        if (symbol.unmixer_init) {
            unmixer_.init();
            for (int t = 0; t < 2; ++t) {
                carrier_[t].reset();
                rotator_[t].reset();
            }
            for (auto &v : line_valid_) v = false;
        }
        if (config_.enable != symbol.unmixer_enable) {
            config_.enable = symbol.unmixer_enable;
            unmixer_.set_config(config_);
        }
        const int slot = static_cast<int>(symbol.strobe % kRefDelay);
        e.ref_valid = line_valid_[slot];
        e.ref[0] = line_ref_[slot][0];
        e.ref[1] = line_ref_[slot][1];
        const Unmixer::Out out = unmixer_.strobe(symbol.x, symbol.upd, line_valid_[slot], line_ref_[slot],
                                                 symbol.position_valid && symbol.position == 0, symbol.fade);
        e.y[0] = out.y[0];
        e.y[1] = out.y[1];
        bool valid = true;
        locked_ = true;
        const int position = symbol.position_valid ? symbol.position : -1;
        for (int t = 0; t < 2; ++t) {
            rotator_[t].set_frequency(symbol.stream_frequency[t]);
            const uint32_t phase = rotator_[t].phase();
            e.carrier[t] = carrier_[t].step(rotator_[t].derotate(out.y[t]), position, mode_of(symbol.reference));
            line_ref_[slot][t] = StreamRotator::rotate(e.carrier[t].ref, phase);
            rotator_[t].advance();
            valid = valid && e.carrier[t].ref_valid;
            locked_ = locked_ && e.carrier[t].locked;
        }
        line_valid_[slot] = valid;
    }
    bool locked() const { return locked_; }

private:
    uint32_t lock_on_;
    UnmixerConfig config_;
    Unmixer unmixer_;
    Carrier carrier_[2];
    StreamRotator rotator_[2];
    bool line_valid_[kRefDelay] = {};
    Cx line_ref_[kRefDelay][2];
    bool locked_ = false;
};

// Host load of matched-filter taps into a branch's FIR, as rx_acquire does
void load_taps(DispersionFir &fir) {
    static const FirTaps taps = [] {
        const std::vector<ChannelRay> rays = {{0.0, {1.0, 0.0}}};
        int origin = 0;
        const auto response = sample_response(rays, gardner_lock_time(rays), 24, origin);
        return quantize_fir(design_fir(response, origin, std::pow(10.0, -3.0)));
    }();
    fir.write(1, taps);
    fir.request_swap();
}

TestSignalConfig signal_config(uint64_t seed) {
    TestSignalConfig config;
    config.seed = seed;
    config.rx_offset_hz[0] = -310e3;
    config.rx_offset_hz[1] = 140e3;
    config.tx_offset_hz[0] = 260e3;
    config.tx_offset_hz[1] = -120e3;
    config.clock_ppm = 60;
    config.snr_db = 30;
    config.skew_samples = 3;
    return config;
}

AcquisitionConfig acquisition_config() {
    AcquisitionConfig config;
    return config;
}

// Scripted events, in ADC samples at 80 MS/s
struct Scenario {
    const char *name;
    uint16_t lock_on;                 // carrier lock threshold, 0 for loops that never lock
    int64_t dropout_at, dropout_length;
    int64_t bad_pairs_at;
    int64_t loss_at, loss_length;
    int64_t clock_at, clock_length;
    int64_t reset_at[2];
    int64_t switch_at[2];             // the ADCs change to another transmitter, frame phase and timing
    int64_t end;
};

constexpr int64_t kNever = INT64_MAX / 2;

// What the back end must give for one strobe, at the unmixer and after the carriers
struct Strobe {
    int64_t strobe;
    Cx x[2];
    bool upd, init, enable, ref_valid;
    Cx ref[2];
    uint8_t state;
    bool fade;
    uint32_t stream_frequency;
    int32_t rf[2];
    Cx y[2];
    Cx z[2];
    uint8_t bits[2];
    uint16_t phase[2];
    bool pos_valid;
    uint16_t pos;
};

Strobe strobe_of(const Expected &e) {
    Strobe s{};
    const RxSymbol &symbol = e.symbol;
    s.strobe = e.strobe;
    s.upd = symbol.upd;
    s.init = symbol.unmixer_init;
    s.enable = symbol.unmixer_enable;
    s.ref_valid = e.ref_valid;
    s.state = static_cast<uint8_t>(symbol.state);
    s.fade = symbol.fade;
    s.stream_frequency = static_cast<uint32_t>(symbol.stream_frequency[0]);
    s.pos_valid = symbol.position_valid;
    s.pos = static_cast<uint16_t>(symbol.position);
    for (int t = 0; t < 2; ++t) {
        s.x[t] = symbol.x[t];
        s.ref[t] = e.ref[t];
        s.rf[t] = e.rf[t];
        s.y[t] = e.y[t];
        s.z[t] = e.carrier[t].z;
        s.bits[t] = e.carrier[t].bits;
        s.phase[t] = e.carrier[t].phase;
    }
    return s;
}

// The bench's inputs in order, kept for the replay at full rate
struct Action {
    enum Kind { output, clock, reset, report } kind;
    HalfSample half;
    bool fir = false;
    Cx x[2];
    uint32_t power[2] = {0, 0};
    uint32_t gain[2] = {0, 0};
    bool flag = false;       // clock lost, or the report's good flag
    int64_t strobe = 0;      // strobe after which the report applies
};

// Front-end controls and status, logged at every change
struct Controls {
    int32_t rf[2];
    bool settle, agc_hold, timing_hold, track, both, fade, los;
    uint8_t state;
    bool operator==(const Controls &o) const {
        return rf[0] == o.rf[0] && rf[1] == o.rf[1] && settle == o.settle && agc_hold == o.agc_hold &&
               timing_hold == o.timing_hold && track == o.track && both == o.both && fade == o.fade &&
               los == o.los && state == o.state;
    }
};

constexpr int kUnmixerLatency = 6;   // y_valid six cycles after sym_valid
constexpr int kFirLatency = 13;      // FIR outputs after the strobe's T/2 output, as in the front end
const char *const kEventNames[7] = {"loss of signal", "tracking entered", "restart", "fade", "search failure",
                                    "frame loss", "decoder loss"};

// The RTL with the model unmixer behind it, checking its outputs against the expected strobes
class Dut {
public:
    Dut(rxbe::Tally &tally, int rls_k, uint16_t lock_on)
        : tally_(tally), top_(std::make_unique<Vrx_backend>()), root_(*top_->rootp) {
        unmixer_config_.k = rls_k;
        top_->cfg_carrier_gain = 0x6858;
        top_->cfg_lock_on = lock_on;
        top_->cfg_lock_off = 1600;
        top_->manual = 0;
        top_->clock_lost = 0;
        top_->decoder_report = 0;
        top_->host_restart = 0;
        reset();
    }

    Vrx_backend &top() { return *top_; }
    int64_t cycle() const { return cycle_; }
    std::deque<Strobe> &expected() { return expected_; }
    std::vector<Strobe> *record = nullptr;       // strobes as checked at the unmixer
    std::vector<Controls> controls;              // control changes
    std::vector<int> slips;
    long events[7] = {0, 0, 0, 0, 0, 0, 0};
    long checked_unmixer = 0, checked_carrier = 0, frame_end_checks = 0;
    // latencies in cycles: strobe on the front-end port to the unmixer, unmixer output to the demapper
    int64_t strobe_latency[2] = {INT64_MAX, 0}, carrier_latency[2] = {INT64_MAX, 0};
    void strobe_fed() { fed_.push_back(cycle_); }

    void reset() {
        top_->rst = 1;
        for (int i = 0; i < 4; ++i) tick();
        top_->rst = 0;
        // the parts of the back end leave reset one cycle after the port
        tick();
        unmixer_config_.enable = false;
        unmixer_ = Unmixer(unmixer_config_);
        y_due_.clear();
        tally_.check(expected_.empty() && carrier_due_.empty(), "cycle %lld: reset with %zu strobes unchecked",
                     static_cast<long long>(cycle_), expected_.size() + carrier_due_.size());
        expected_.clear();
        carrier_due_.clear();
        emitted_.clear();
        fed_.clear();
        y_cycles_.clear();
    }

    // Every output taken by the controller, and nothing left in the back end
    bool settled() const { return top_->idle && fir_due_.empty(); }
    bool empty() const { return settled() && y_due_.empty() && carrier_due_.empty(); }

    // A FIR output pair for a later cycle
    void schedule_fir(int64_t at, const Cx x[2]) { fir_due_.push_back({at, {x[0], x[1]}}); }
    bool fir_pending() const { return !fir_due_.empty(); }

    // Report of the decoders, given while the controller finishes the strobe it follows
    void schedule_report(int64_t strobe, bool good) { reports_.push_back({strobe, good}); }
    bool report_pending() const { return !reports_.empty(); }

    std::function<void(int)> on_slip;

    void tick() {
        top_->um_y_valid = 0;
        if (!y_due_.empty() && y_due_.front().cycle <= cycle_) {
            const Due d = y_due_.front();
            y_due_.pop_front();
            top_->um_y_valid = 1;
            top_->um_y1r = static_cast<uint16_t>(d.value[0].re);
            top_->um_y1i = static_cast<uint16_t>(d.value[0].im);
            top_->um_y2r = static_cast<uint16_t>(d.value[1].re);
            top_->um_y2i = static_cast<uint16_t>(d.value[1].im);
        }
        top_->fir_valid = 0;
        if (!fir_due_.empty() && fir_due_.front().cycle <= cycle_) {
            const Due d = fir_due_.front();
            fir_due_.pop_front();
            top_->fir_valid = 1;
            top_->fir_x0r = static_cast<uint16_t>(d.value[0].re);
            top_->fir_x0i = static_cast<uint16_t>(d.value[0].im);
            top_->fir_x1r = static_cast<uint16_t>(d.value[1].re);
            top_->fir_x1i = static_cast<uint16_t>(d.value[1].im);
        }
        if (!reports_.empty() && root_.rx_backend__DOT__control__DOT__second &&
            root_.rx_backend__DOT__control__DOT__strobe_index == static_cast<uint16_t>(reports_.front().strobe)) {
            top_->decoder_report = 1;
            top_->decoder_good = reports_.front().good ? 3 : 0;
            reports_.pop_front();
        }

        rxbe::tick(*top_);
        ++cycle_;
        top_->fe_valid = 0;
        top_->decoder_report = 0;
        top_->host_restart = 0;
        if (top_->rst) return;
        if (top_->error && !error_reported_)
            error_reported_ = !tally_.check(false, "cycle %lld: error flag (a queue overflow, a y without its strobe or a late frame-end step)",
                                            static_cast<long long>(cycle_));

        if (top_->fe_slip_valid) {
            const int slip = static_cast<int8_t>(top_->fe_slip << 3) >> 3;
            slips.push_back(slip);
            if (on_slip) on_slip(slip);
        }
        for (int e = 0; e < 7; ++e)
            if (top_->acq_events >> e & 1) ++events[e];
        const Controls now = {{static_cast<int32_t>(top_->fe_rf0), static_cast<int32_t>(top_->fe_rf1)},
                              static_cast<bool>(top_->fe_agc_settle), static_cast<bool>(top_->fe_agc_hold),
                              static_cast<bool>(top_->fe_timing_hold), static_cast<bool>(top_->fe_timing_track),
                              static_cast<bool>(top_->fe_timing_both), static_cast<bool>(top_->acq_fade),
                              static_cast<bool>(top_->loss_of_signal), static_cast<uint8_t>(top_->acq_state)};
        if (controls.empty() || !(controls.back() == now)) controls.push_back(now);

        // The controller uses two values a cycle late. Its frame sync enable may lag only where no
        // event has an effect, and the frame-end choices registered at a strobe's decision must
        // equal those of the registers the step reads in the strobe's second cycle.
        auto &r = root_;
        if (r.rx_backend__DOT__control__DOT__take_item &&
            r.rx_backend__DOT__control__DOT__events_on !=
                (r.rx_backend__DOT__control__DOT__sync_active && !r.rx_backend__DOT__control__DOT__manual_decide))
            tally_.check(r.rx_backend__DOT__control__DOT__state == 0,
                         "cycle %lld: frame sync enable late outside AGC settling (state %d)",
                         static_cast<long long>(cycle_), r.rx_backend__DOT__control__DOT__state);
        if (r.rx_backend__DOT__control__DOT__second && r.rx_backend__DOT__control__DOT__pending_one &&
            !r.rx_backend__DOT__control__DOT__manual_step && !r.rx_backend__DOT__control__DOT__act_frames_zero) {
            const int state = r.rx_backend__DOT__control__DOT__state;
            const bool skip = r.rx_backend__DOT__control__DOT__skip;
            const bool fine_valid = r.rx_backend__DOT__est_fine_valid;
            const bool finish = r.rx_backend__DOT__control__DOT__fine_finish;
            const bool same =
                r.rx_backend__DOT__control__DOT__end_coarse_skip == (state == 4 && skip) &&
                r.rx_backend__DOT__control__DOT__end_coarse_apply ==
                    (state == 4 && !skip && r.rx_backend__DOT__control__DOT__coarse_ready) &&
                r.rx_backend__DOT__control__DOT__end_fine_skip == (state == 5 && skip) &&
                r.rx_backend__DOT__control__DOT__end_fine_add == (state == 5 && !skip && fine_valid && !finish) &&
                r.rx_backend__DOT__control__DOT__end_fine_apply == (state == 5 && !skip && fine_valid && finish) &&
                r.rx_backend__DOT__control__DOT__end_training ==
                    (state == 6 && r.rx_backend__DOT__control__DOT__train_due) &&
                r.rx_backend__DOT__control__DOT__end_timeout ==
                    (state == 7 && r.rx_backend__DOT__control__DOT__timeout_due);
            tally_.check(same, "cycle %lld: frame-end choices differ from the registers at the step (state %d)",
                         static_cast<long long>(cycle_), state);
            ++frame_end_checks;
        }

        // the status that belongs to a strobe is that of its emit cycle, because a request taken in
        // that cycle changes the state before the strobe reaches the unmixer
        if (root_.rx_backend__DOT__control__DOT__emit)
            emitted_.push_back({top_->acq_state, static_cast<bool>(top_->acq_fade), top_->stream_freq,
                                {static_cast<int32_t>(top_->fe_rf0), static_cast<int32_t>(top_->fe_rf1)}});
        if (top_->um_sym_valid) unmixer_strobe();
        if (root_.rx_backend__DOT__c_valid0) carrier_output();
    }

private:
    struct Due {
        int64_t cycle;
        Cx value[2];
    };
    struct Report {
        int64_t strobe;
        bool good;
    };
    struct Status {
        int state;
        bool fade;
        uint32_t stream_frequency;
        int32_t rf[2];
    };

    void unmixer_strobe() {
        Vrx_backend &t = *top_;
        const Cx x[2] = {{static_cast<int16_t>(t.um_x1r), static_cast<int16_t>(t.um_x1i)},
                         {static_cast<int16_t>(t.um_x2r), static_cast<int16_t>(t.um_x2i)}};
        const Cx refs[2] = {{static_cast<int16_t>(t.um_ref1r), static_cast<int16_t>(t.um_ref1i)},
                            {static_cast<int16_t>(t.um_ref2r), static_cast<int16_t>(t.um_ref2i)}};
        if (expected_.empty()) {
            tally_.check(false, "cycle %lld: unmixer strobe without a model strobe", static_cast<long long>(cycle_));
            return;
        }
        const Strobe e = expected_.front();
        expected_.pop_front();
        if (record) record->push_back(e);
        if (!fed_.empty()) {
            const int64_t latency = cycle_ - fed_.front();
            fed_.pop_front();
            strobe_latency[0] = std::min(strobe_latency[0], latency);
            strobe_latency[1] = std::max(strobe_latency[1], latency);
        }
        const char *state_name = rx_state_name(static_cast<RxState>(e.state));
        const bool first = e.pos_valid && e.pos == 0;
        const bool ok = x[0] == e.x[0] && x[1] == e.x[1] && t.um_sym_upd == e.upd && t.um_init == e.init &&
                        t.um_enable == e.enable && t.um_sym_first == first && t.um_fade == e.fade &&
                        t.um_ref_valid == e.ref_valid &&
                        (!e.ref_valid || (refs[0] == e.ref[0] && refs[1] == e.ref[1]));
        tally_.check(ok,
                     "strobe %lld (%s): rtl x (%d,%d)(%d,%d) upd %d init %d enable %d ref %d (%d,%d)(%d,%d); "
                     "model x (%d,%d)(%d,%d) upd %d init %d enable %d ref %d (%d,%d)(%d,%d)",
                     static_cast<long long>(e.strobe), state_name, x[0].re, x[0].im, x[1].re, x[1].im, t.um_sym_upd,
                     t.um_init, t.um_enable, t.um_ref_valid, refs[0].re, refs[0].im, refs[1].re, refs[1].im,
                     e.x[0].re, e.x[0].im, e.x[1].re, e.x[1].im, e.upd, e.init, e.enable, e.ref_valid, e.ref[0].re,
                     e.ref[0].im, e.ref[1].re, e.ref[1].im);
        Status status{};
        if (!emitted_.empty()) {
            status = emitted_.front();
            emitted_.pop_front();
        }
        {
            const bool same = status.state == e.state && status.fade == e.fade &&
                              status.stream_frequency == e.stream_frequency && status.rf[0] == e.rf[0] &&
                              status.rf[1] == e.rf[1];
            tally_.check(same, "strobe %lld: rtl state %d fade %d SF %u RF %d %d; model state %d (%s) fade %d SF %u RF %d %d",
                         static_cast<long long>(e.strobe), status.state, status.fade, status.stream_frequency,
                         status.rf[0], status.rf[1], e.state, state_name, e.fade, e.stream_frequency, e.rf[0], e.rf[1]);
        }
        ++checked_unmixer;

        // the model unmixer runs on the RTL's inputs
        if (t.um_init) unmixer_.init();
        if (unmixer_config_.enable != static_cast<bool>(t.um_enable)) {
            unmixer_config_.enable = t.um_enable;
            unmixer_.set_config(unmixer_config_);
        }
        const Unmixer::Out out = unmixer_.strobe(x, t.um_sym_upd, t.um_ref_valid, refs, t.um_sym_first, t.um_fade);
        tally_.check(out.y[0] == e.y[0] && out.y[1] == e.y[1], "strobe %lld: unmixer output differs",
                     static_cast<long long>(e.strobe));
        y_due_.push_back({cycle_ + kUnmixerLatency, {out.y[0], out.y[1]}});
        y_cycles_.push_back(cycle_ + kUnmixerLatency + 1);
        carrier_due_.push_back(e);
    }

    void carrier_output() {
        Vrx_backend &t = *top_;
        if (carrier_due_.empty()) {
            tally_.check(false, "cycle %lld: carrier output without a strobe", static_cast<long long>(cycle_));
            return;
        }
        const Strobe e = carrier_due_.front();
        carrier_due_.pop_front();
        if (!y_cycles_.empty()) {
            const int64_t latency = cycle_ - y_cycles_.front();
            y_cycles_.pop_front();
            carrier_latency[0] = std::min(carrier_latency[0], latency);
            carrier_latency[1] = std::max(carrier_latency[1], latency);
        }
        const Cx z[2] = {{static_cast<int16_t>(root_.rx_backend__DOT__c_z0r), static_cast<int16_t>(root_.rx_backend__DOT__c_z0i)},
                         {static_cast<int16_t>(root_.rx_backend__DOT__c_z1r), static_cast<int16_t>(root_.rx_backend__DOT__c_z1i)}};
        const int bits[2] = {t.sym_bits0, t.sym_bits1};
        const int phase[2] = {root_.rx_backend__DOT__c_phase0, root_.rx_backend__DOT__c_phase1};
        for (int s = 0; s < 2; ++s)
            tally_.check(z[s] == e.z[s] && bits[s] == e.bits[s] && phase[s] == e.phase[s],
                         "strobe %lld stream %d: carrier rtl z (%d,%d) bits %02o phase %d, model (%d,%d) %02o %d",
                         static_cast<long long>(e.strobe), s, z[s].re, z[s].im, bits[s], phase[s], e.z[s].re,
                         e.z[s].im, e.bits[s], e.phase[s]);
        tally_.check(t.sym_out_valid && t.sym_pos_valid == e.pos_valid && (!e.pos_valid || t.sym_pos == e.pos) &&
                         t.sym_decode == (e.state >= static_cast<uint8_t>(RxState::DecisionDirected)),
                     "strobe %lld: demapper position rtl %d %d decode %d, model %d %d state %d",
                     static_cast<long long>(e.strobe), t.sym_pos_valid, t.sym_pos, t.sym_decode, e.pos_valid, e.pos,
                     e.state);
        ++checked_carrier;
    }

    rxbe::Tally &tally_;
    std::unique_ptr<Vrx_backend> top_;
    Vrx_backend___024root &root_;
    UnmixerConfig unmixer_config_;
    Unmixer unmixer_;
    int64_t cycle_ = 0;
    std::deque<Strobe> expected_, carrier_due_;
    std::deque<Due> y_due_, fir_due_;
    std::deque<Report> reports_;
    std::deque<Status> emitted_;
    std::deque<int64_t> fed_, y_cycles_;
    bool error_reported_ = false;
};

}  // namespace

// The model's front end on the RTL's controls, one T/2 output at a time, against the reference
// controller and back end; then the same inputs again at full rate
void run_scenario(const Scenario &sc, const rxbe::Options &options, rxbe::Tally &tally,
                  const AcquisitionConfig &acquisition, int rls_k) {
    std::printf("rx_backend_tb: scenario %s\n", sc.name);
    Dut dut(tally, rls_k, sc.lock_on);
    Vrx_backend &top = dut.top();
    TestSignal first(signal_config(options.seed + 1));
    TestSignalConfig other_config = signal_config(options.seed + 5);
    other_config.start_symbols = 123.45;
    TestSignal other(other_config);
    TestSignal *source = &first;
    AcqReference ref(acquisition, kFrameEndDelay, kLockDelay);
    BackEnd ref_back(rls_k, sc.lock_on);
    FrontEnd fe;
    DispersionFir fir[2];
    std::vector<Strobe> trace;
    std::vector<Action> actions;
    std::vector<std::string> transitions;
    RxState last_state = RxState::AgcSettle;
    RxCounters model_total;
    long slips_expected = 0;
    int64_t outputs = 0, dut_strobes = 0;
    int dd_frames = 0, bad_left = 0;
    bool clock_lost = false;
    const int64_t fault_strobe = 40000;

    dut.record = &trace;
    dut.on_slip = [&](int slip) { fe.fifo().slip(slip); };

    auto apply_controls = [&]() {
        AgcConfig agc = fe.agc(0).config();
        agc.shift = top.fe_agc_settle ? acquisition.agc_shift_acquire : acquisition.agc_shift_track;
        agc.hold = top.fe_agc_hold;
        fe.agc(0).set_config(agc);
        fe.agc(1).set_config(agc);
        TimingConfig timing = fe.timing().config();
        timing.run = !top.fe_agc_settle;
        timing.kp = top.fe_timing_track ? acquisition.timing_kp_track : acquisition.timing_kp_acquire;
        timing.ki = top.fe_timing_track ? acquisition.timing_ki_track : acquisition.timing_ki_acquire;
        timing.both_branches = top.fe_timing_both;
        timing.hold = top.fe_timing_hold;
        fe.timing().set_config(timing);
        fe.derotator(0).set_frequency(static_cast<int32_t>(top.fe_rf0));
        fe.derotator(1).set_frequency(static_cast<int32_t>(top.fe_rf1));
    };

    // until the controller has taken everything, or until the back end is empty
    auto settle = [&](int at_least, bool empty) {
        for (int i = 0; i < at_least; ++i) dut.tick();
        int guard = 0;
        for (; !(empty ? dut.empty() : dut.settled()) && guard < 400; ++guard) dut.tick();
        tally.check(guard < 400, "cycle %lld: the back end does not settle", static_cast<long long>(dut.cycle()));
    };

    auto add_counters = [&](const RxCounters &c) {
        model_total.restarts += c.restarts;
        model_total.loss_of_signal += c.loss_of_signal;
        model_total.fades += c.fades;
        model_total.search_failures += c.search_failures;
        model_total.frame_losses += c.frame_losses;
        model_total.decoder_losses += c.decoder_losses;
    };

    auto reset_all = [&]() {
        add_counters(ref.counters());
        dut.reset();
        ref.reset();
        ref_back.reset();
        fe.reset();
        for (int b = 0; b < 2; ++b) {
            fir[b].reset();
            load_taps(fir[b]);
            load_taps(ref.fir(b));
        }
        dd_frames = 0;
        apply_controls();
    };

    reset_all();
    for (int64_t sample = 0; sample < sc.end; ++sample) {
        const bool dropped = (sample >= sc.dropout_at && sample < sc.dropout_at + sc.dropout_length) ||
                             (sample >= sc.loss_at && sample < sc.loss_at + sc.loss_length);
        if (sample == sc.switch_at[0] || sample == sc.switch_at[1]) source = source == &first ? &other : &first;
        source->set_gain(dropped ? 0.0 : 1.0);
        const bool stopped = sample >= sc.clock_at && sample < sc.clock_at + sc.clock_length;
        if (stopped != clock_lost) {
            clock_lost = stopped;
            ref.set_clock_lost(stopped);
            fe.fifo().hold_reset(stopped);
            settle(0, true);
            top.clock_lost = stopped;
            settle(4, true);
            apply_controls();
            Action a{Action::clock, {}};
            a.flag = stopped;
            actions.push_back(a);
        }
        if (sample == sc.reset_at[0] || sample == sc.reset_at[1]) {
            settle(0, true);
            reset_all();
            Action a{Action::reset, {}};
            a.strobe = static_cast<int64_t>(trace.size());
            actions.push_back(a);
        }
        if (sample == sc.bad_pairs_at) bad_left = 16;

        Cx adc[2];
        source->next(adc);
        const bool present[2] = {true, !stopped};
        ref.push(adc, present);
        fe.push(adc, present);

        HalfSample ref_half, half;
        while (ref.step(ref_half)) {
            if (!fe.next(half)) {
                tally.check(false, "output %lld: the closed-loop front end has no output", static_cast<long long>(outputs));
                break;
            }
            tally.check(half.index == ref_half.index && half.strobe == ref_half.strobe && half.z[0] == ref_half.z[0] &&
                            half.z[1] == ref_half.z[1],
                        "output %lld: the front ends differ (the RTL's controls are not the model's)",
                        static_cast<long long>(outputs));

            // the model's strobes, with the decoder reports from the fifth whole frame in decision-directed operation
            int64_t report_strobe = -1;
            bool report_good = false;
            for (const RxSymbol &symbol : ref.symbols()) {
                Expected e;
                e.strobe = symbol.strobe;
                e.symbol = symbol;
                ref_back.strobe(symbol, e);
                ref.report_carrier_lock(symbol.strobe, ref_back.locked());
                e.rf[0] = ref.front_end().derotator(0).frequency();
                e.rf[1] = ref.front_end().derotator(1).frequency();
                dut.expected().push_back(strobe_of(e));
                if (symbol.state != last_state) {
                    transitions.push_back(std::string(rx_state_name(symbol.state)) + " " +
                                          std::to_string(sample / 80));
                    last_state = symbol.state;
                }
                if (symbol.state < RxState::DecisionDirected) dd_frames = 0;
                if (symbol.state >= RxState::DecisionDirected && symbol.position_valid && symbol.position == 355 &&
                    ++dd_frames >= 5) {
                    report_good = !(bad_left > 0 && symbol.state == RxState::Locked);
                    if (!report_good) --bad_left;
                    report_strobe = symbol.strobe;
                }
            }
            ref.symbols().clear();
            slips_expected += static_cast<long>(ref.slips().size());
            ref.slips().clear();

            // the same output into the RTL, its FIR outputs four cycles later
            Action a{Action::output, half};
            Cx x[2];
            for (int b = 0; b < 2; ++b) a.fir = fir[b].step(half.z[b], half.strobe, x[b]);
            if (a.fir) {
                a.x[0] = x[0];
                a.x[1] = x[1];
                if (options.fault == "input" && dut_strobes == fault_strobe) a.x[0].re ^= 0x0020;
                ++dut_strobes;
            }
            for (int b = 0; b < 2; ++b) {
                a.power[b] = static_cast<uint32_t>(Agc::power(half.agc[b]));
                a.gain[b] = fe.agc(b).latest();
            }
            top.fe_valid = 1;
            top.fe_strobe = half.strobe;
            top.fe_z0r = static_cast<uint16_t>(half.z[0].re);
            top.fe_z0i = static_cast<uint16_t>(half.z[0].im);
            top.fe_z1r = static_cast<uint16_t>(half.z[1].re);
            top.fe_z1i = static_cast<uint16_t>(half.z[1].im);
            top.fe_power0 = a.power[0];
            top.fe_power1 = a.power[1];
            top.fe_gain0 = a.gain[0];
            top.fe_gain1 = a.gain[1];
            if (a.fir) dut.schedule_fir(dut.cycle() + kFirLatency, a.x);
            actions.push_back(a);
            settle(1, false);

            if (report_strobe >= 0) {
                ref.report_decoder(report_good, report_good);
                top.decoder_report = 1;
                top.decoder_good = report_good ? 3 : 0;
                settle(2, false);
                Action r{Action::report, {}};
                r.flag = report_good;
                r.strobe = report_strobe;
                actions.push_back(r);
            }
            apply_controls();
            ++outputs;
        }
    }
    settle(40, true);
    add_counters(ref.counters());

    std::printf("rx_backend_tb: closed loop: %lld outputs, %ld strobes checked at the unmixer and %ld at the carriers, "
                "%zu slips (model %ld), %zu control changes\n",
                static_cast<long long>(outputs), dut.checked_unmixer, dut.checked_carrier, dut.slips.size(),
                slips_expected, dut.controls.size());
    std::printf("rx_backend_tb: closed loop: %ld frame-end steps with their registered choices checked\n",
                dut.frame_end_checks);
    tally.check(dut.frame_end_checks > 0 || options.scale < 1, "scenario %s: no frame-end step checked", sc.name);
    std::printf("rx_backend_tb: states (us):");
    for (const auto &t : transitions) std::printf(" %s;", t.c_str());
    std::printf("\n");
    tally.check(static_cast<long>(dut.slips.size()) == slips_expected, "slips: rtl %zu, model %ld", dut.slips.size(),
                slips_expected);
    const long model_events[7] = {model_total.loss_of_signal, ref.entries_locked(), model_total.restarts,
                                  model_total.fades, model_total.search_failures, model_total.frame_losses,
                                  model_total.decoder_losses};
    std::printf("rx_backend_tb: events rtl/model:");
    for (int e = 0; e < 7; ++e) {
        std::printf(" %s %ld/%ld;", kEventNames[e], dut.events[e], model_events[e]);
        tally.check(dut.events[e] == model_events[e], "%s events: rtl %ld, model %ld", kEventNames[e], dut.events[e],
                    model_events[e]);
    }
    std::printf("\n");
    int trainings = 0;
    for (const auto &t : transitions) trainings += t.rfind("training ", 0) == 0;
    bool covered = true;
    if (sc.lock_on == 0)
        covered = trainings >= 4 && ref.entries_locked() == 0;
    else if (sc.switch_at[0] < sc.end)
        covered = model_total.frame_losses >= 1 && model_total.search_failures >= 1 && ref.entries_locked() >= 2;
    else
        covered = ref.entries_locked() >= 5 && model_total.loss_of_signal == 1 && model_total.decoder_losses == 1 &&
                  model_total.fades >= 2;
    tally.check(covered || options.scale < 1,
                "scenario %s not covered: %d trainings, %d entries into tracking, %u losses of signal, %u decoder losses, "
                "%u fades, %u frame losses, %u search failures",
                sc.name, trainings, ref.entries_locked(), model_total.loss_of_signal, model_total.decoder_losses,
                model_total.fades, model_total.frame_losses, model_total.search_failures);

    // Replay of the same inputs with strobes the given period apart and the controls left open.
    // The front-end outputs are those of the closed loop, so the strobes must come out as before.
    // A decoder report is given while the controller finishes the strobe it followed, and the clock
    // loss and the resets wait until the back end is empty, as they did in the closed loop.
    {
        Dut fast(tally, rls_k, sc.lock_on);
        Vrx_backend &t = fast.top();
        std::mt19937 random(static_cast<uint32_t>(options.seed));
        // expected strobes up to the next reset only
        size_t next_strobe = 0, limit = trace.size(), next_action = 0;
        auto refill = [&](size_t until) {
            while (next_strobe < until && next_strobe < limit) fast.expected().push_back(trace[next_strobe++]);
        };
        auto find_limit = [&]() {
            limit = trace.size();
            for (size_t i = next_action; i < actions.size(); ++i)
                if (actions[i].kind == Action::reset) {
                    limit = static_cast<size_t>(actions[i].strobe);
                    break;
                }
        };
        find_limit();
        auto drain = [&]() {
            for (int i = 0; i < 40; ++i) fast.tick();
            int guard = 0;
            for (; (!fast.empty() || fast.report_pending()) && guard < 2000; ++guard) fast.tick();
            tally.check(guard < 2000, "replay cycle %lld: the back end does not drain", static_cast<long long>(fast.cycle()));
        };
        int64_t last_output = -10, last_strobe = -10, strobes = 0, gaps = 0;
        for (; next_action < actions.size(); ++next_action) {
            const Action &a = actions[next_action];
            refill(fast.checked_unmixer + 64);
            switch (a.kind) {
            case Action::clock:
                drain();
                t.clock_lost = a.flag;
                drain();
                break;
            case Action::reset:
                drain();
                fast.reset();
                ++next_action;
                find_limit();
                --next_action;
                break;
            case Action::report:
                fast.schedule_report(a.strobe, a.flag);
                break;
            case Action::output: {
                const int period = options.period > 0 ? options.period : 3 + static_cast<int>(random() % 3);
                int64_t at = last_output + 1;
                if (a.half.strobe) at = std::max(at, last_strobe + period);
                while (fast.cycle() < at) fast.tick();
                t.fe_valid = 1;
                t.fe_strobe = a.half.strobe;
                t.fe_z0r = static_cast<uint16_t>(a.half.z[0].re);
                t.fe_z0i = static_cast<uint16_t>(a.half.z[0].im);
                t.fe_z1r = static_cast<uint16_t>(a.half.z[1].re);
                t.fe_z1i = static_cast<uint16_t>(a.half.z[1].im);
                t.fe_power0 = a.power[0];
                t.fe_power1 = a.power[1];
                t.fe_gain0 = a.gain[0];
                t.fe_gain1 = a.gain[1];
                Cx x[2] = {a.x[0], a.x[1]};
                if (options.fault == "replay" && a.fir && strobes == fault_strobe) x[1].im ^= 0x0001;
                if (a.fir) fast.schedule_fir(fast.cycle() + kFirLatency, x);
                if (a.half.strobe) {
                    fast.strobe_fed();
                    if (strobes > 0 && fast.cycle() - last_strobe == 3) ++gaps;
                    last_strobe = fast.cycle();
                    ++strobes;
                }
                last_output = fast.cycle();
                fast.tick();
                break;
            }
            }
        }
        refill(trace.size());
        drain();
        std::printf("rx_backend_tb: replay: %lld strobes, %lld of them three cycles after the last, %ld checked at the "
                    "unmixer and %ld at the carriers, %lld cycles\n",
                    static_cast<long long>(strobes), static_cast<long long>(gaps), fast.checked_unmixer,
                    fast.checked_carrier, static_cast<long long>(fast.cycle()));
        std::printf("rx_backend_tb: replay latencies: front-end strobe to unmixer strobe %lld to %lld cycles, "
                    "unmixer output to demapper output %lld to %lld cycles\n",
                    static_cast<long long>(fast.strobe_latency[0]), static_cast<long long>(fast.strobe_latency[1]),
                    static_cast<long long>(fast.carrier_latency[0]), static_cast<long long>(fast.carrier_latency[1]));
        tally.check(fast.checked_unmixer == static_cast<long>(trace.size()) && fast.expected().empty(),
                    "replay: %ld strobes at the unmixer, closed loop %zu", fast.checked_unmixer, trace.size());
        tally.check(fast.slips == dut.slips, "replay: %zu slips, closed loop %zu", fast.slips.size(), dut.slips.size());
        for (int e = 0; e < 7; ++e)
            tally.check(fast.events[e] == dut.events[e], "replay: %s events %ld, closed loop %ld", kEventNames[e],
                        fast.events[e], dut.events[e]);
        size_t same = 0;
        while (same < fast.controls.size() && same < dut.controls.size() && fast.controls[same] == dut.controls[same])
            ++same;
        tally.check(same == fast.controls.size() && same == dut.controls.size(),
                    "replay: control changes agree up to %zu of %zu (closed loop %zu)", same, fast.controls.size(),
                    dut.controls.size());
    }
}

int main(int argc, char **argv) {
    rxbe::Options options(argc, argv, "rx_backend_tb");
    rxbe::Tally tally("rx_backend_tb");

    const AcquisitionConfig acquisition = acquisition_config();
    const int rls_k = 5;

    // ------------------------------------------------------------------
    // 1. The reference with no frame-end delay and the lock of the last strobe is RxChain
    // ------------------------------------------------------------------
    {
        TestSignal signal(signal_config(options.seed));
        RxChain chain(acquisition);
        AcqReference ref(acquisition, 0, 1);
        for (int b = 0; b < 2; ++b) {
            load_taps(chain.fir(b));
            load_taps(ref.fir(b));
        }
        BackEnd chain_back(rls_k, 1280), ref_back(rls_k, 1280);
        const long strobes = options.count(70000);
        long compared = 0, mismatches = 0;
        std::deque<RxSymbol> ref_symbols;
        while (compared < strobes) {
            Cx adc[2];
            signal.next(adc);
            const bool present[2] = {true, true};
            chain.push(adc, present);
            ref.push_all(adc, present);
            for (const RxSymbol &s : ref.symbols()) ref_symbols.push_back(s);
            ref.symbols().clear();
            for (const RxSymbol &s : chain.symbols()) {
                Expected a, b;
                chain_back.strobe(s, a);
                chain.report_carrier_lock(chain_back.locked());
                if (ref_symbols.empty()) {
                    tally.check(false, "reference: no symbol for strobe %lld", static_cast<long long>(s.strobe));
                    break;
                }
                const RxSymbol r = ref_symbols.front();
                ref_symbols.pop_front();
                ref_back.strobe(r, b);
                ref.report_carrier_lock(r.strobe, ref_back.locked());
                const bool same = s.strobe == r.strobe && s.x[0] == r.x[0] && s.x[1] == r.x[1] &&
                                  s.position_valid == r.position_valid && s.position == r.position &&
                                  s.upd == r.upd && s.state == r.state && s.unmixer_init == r.unmixer_init &&
                                  s.unmixer_enable == r.unmixer_enable && s.reference == r.reference &&
                                  s.fade == r.fade && s.restart == r.restart &&
                                  s.stream_frequency[0] == r.stream_frequency[0];
                if (!same) ++mismatches;
                if (mismatches < 5)
                    tally.check(same, "reference at no delay, strobe %lld: state %s and %s, position %d and %d",
                                static_cast<long long>(s.strobe), rx_state_name(s.state), rx_state_name(r.state),
                                s.position, r.position);
                ++compared;
            }
            chain.symbols().clear();
        }
        tally.check(mismatches == 0, "reference at no delay differs from RxChain on %ld of %ld strobes", mismatches,
                    compared);
        tally.check(chain.state() >= RxState::CarrierLock || options.scale < 1,
                    "reference check ended in state %s, before carrier lock", rx_state_name(chain.state()));
        std::printf("rx_backend_tb: reference at no delay against RxChain: %ld strobes, final state %s\n", compared,
                    rx_state_name(chain.state()));
    }

    // ------------------------------------------------------------------
    // 2. and 3. Closed loop and replay, with faults, and with loops that never lock
    // ------------------------------------------------------------------
    const int64_t ms = 80000;
    Scenario faults{"faults", 1280};
    faults.dropout_at = static_cast<int64_t>(2.6 * ms);
    faults.dropout_length = 80 * 80;
    faults.bad_pairs_at = static_cast<int64_t>(3.0 * ms);
    faults.loss_at = static_cast<int64_t>(5.0 * ms);
    faults.loss_length = ms;
    faults.clock_at = static_cast<int64_t>(8.0 * ms);
    faults.clock_length = ms;
    faults.reset_at[0] = static_cast<int64_t>(10.7 * ms);
    faults.reset_at[1] = static_cast<int64_t>(11.5 * ms);
    faults.switch_at[0] = faults.switch_at[1] = kNever;
    faults.end = static_cast<int64_t>(13.4 * ms * std::min(options.scale, 1.0));
    run_scenario(faults, options, tally, acquisition, rls_k);

    Scenario unlocked{"no carrier lock", 0};
    unlocked.dropout_at = unlocked.bad_pairs_at = unlocked.loss_at = unlocked.clock_at = kNever;
    unlocked.dropout_length = unlocked.loss_length = unlocked.clock_length = 0;
    unlocked.reset_at[0] = unlocked.reset_at[1] = kNever;
    unlocked.switch_at[0] = unlocked.switch_at[1] = kNever;
    unlocked.end = static_cast<int64_t>(2.6 * ms * std::min(options.scale, 1.0));
    if (options.fault.empty()) run_scenario(unlocked, options, tally, acquisition, rls_k);

    Scenario jumps{"frame jumps", 1280};
    jumps.dropout_at = jumps.bad_pairs_at = jumps.loss_at = jumps.clock_at = kNever;
    jumps.dropout_length = jumps.loss_length = jumps.clock_length = 0;
    jumps.reset_at[0] = jumps.reset_at[1] = kNever;
    jumps.switch_at[0] = static_cast<int64_t>(1.6 * ms);
    jumps.switch_at[1] = static_cast<int64_t>(1.805 * ms);
    jumps.end = static_cast<int64_t>(3.6 * ms * std::min(options.scale, 1.0));
    if (options.fault.empty()) run_scenario(jumps, options, tally, acquisition, rls_k);

    return tally.finish();
}
