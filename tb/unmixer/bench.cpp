// Cycle-level harness that runs the unmixer RTL and its model side by side
#include "bench.h"

#include "Vunmixer.h"
#include "Vunmixer___024root.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace unmixer_tb {

namespace {

// An update must report upd_done within this many cycles of its strobe. The loop closes in
// 12 cycles, and the slack covers the precomputation and the weight write-back.
constexpr uint64_t kUpdateTimeout = 32;

// Cycles after a reset or an init pulse before the state outputs are held to the model
constexpr uint64_t kSettle = 4;

// The unit takes registered copies of k, e_delta, e_limit and floor, so a new value must be on
// the pins this many cycles before an init, the end of a reset or a strobe that starts an update.
// cfg_enable is read at the strobe.
constexpr uint64_t kConfigAhead = 2;

constexpr int kPrintLimit = 25;
constexpr uint64_t kFaultStrobe = 100;
constexpr uint64_t kFaultUpdate = 3;

template <typename Wide>
int32_t field(const Wide &wide, int lo, int width) {
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) {
        const int bit = lo + b;
        if ((wide[bit / 32] >> (bit % 32)) & 1u) value |= uint64_t{1} << b;
    }
    if ((value >> (width - 1)) & 1u) return static_cast<int32_t>(static_cast<int64_t>(value) - (int64_t{1} << width));
    return static_cast<int32_t>(value);
}

int32_t signed16(uint32_t value) {
    return static_cast<int16_t>(static_cast<uint16_t>(value));
}

uint16_t pin16(int32_t value) {
    return static_cast<uint16_t>(value & 0xffff);
}

bedrock::UnmixerCounters minus(const bedrock::UnmixerCounters &a, const bedrock::UnmixerCounters &b) {
    return {a.update - b.update, a.held - b.held, a.psd_fix - b.psd_fix, a.limit - b.limit};
}

}  // namespace

Bench::Bench(const std::string &case_name, Fault fault)
    : name_(case_name), fault_(fault), dut_(std::make_unique<Vunmixer>()) {
    latency_ = static_cast<int>(Vunmixer___024root::unmixer__DOT__Y_LATENCY);
    if (latency_ < 0 || latency_ > 6) {
        std::printf("unmixer %s: Y_LATENCY is %d, the document allows 0 to 6\n", name_.c_str(), latency_);
        ++failed_;
    }
    if (fault_ == Fault::latency) ++latency_;

    dut_->clk = 1;
    dut_->eval();
    configure(bedrock::UnmixerConfig{});
    reset(2);
}

Bench::~Bench() {
    dut_->final();
}

void Bench::configure(const bedrock::UnmixerConfig &config) {
    if (update_outstanding()) {
        std::printf("unmixer %s: harness error, configuration changed during an update\n", name_.c_str());
        std::exit(2);
    }
    const bool settings_change = config.k != config_.k || config.e_delta != config_.e_delta ||
                                 config.e_limit != config_.e_limit || config.floor != config_.floor;
    config_ = config;
    model_.set_config(config);
    dut_->cfg_enable = config.enable;
    dut_->cfg_k = config.k & 0xf;
    dut_->cfg_e_delta = config.e_delta & 0x3f;
    dut_->cfg_e_limit = config.e_limit & 0x3f;
    dut_->cfg_floor = config.floor & 0xffff;
    if (settings_change) config_cycle_ = cycle_;
    idle(static_cast<int>(kConfigAhead));
}

// The settings rule that the unit's copies rely on: no setting changes while an update is
// outstanding, and none within kConfigAhead cycles before an init, a reset's end or an update
void Bench::check_config_ahead(const Drive &drive, bool started) {
    const bool reset_ends = last_rst_ && !drive.rst;
    if ((drive.init || reset_ends || started) && cycle_ < config_cycle_ + kConfigAhead) {
        std::printf("unmixer %s: settings changed %llu cycles before %s (cycle %llu)\n", name_.c_str(),
                    static_cast<unsigned long long>(cycle_ - config_cycle_),
                    drive.init ? "an init" : reset_ends ? "the end of a reset" : "an update", static_cast<unsigned long long>(cycle_));
        ++failed_;
    }
    last_rst_ = drive.rst;
}

bedrock::Unmixer::Out Bench::strobe(const Symbol &symbol, bool init) {
    Drive drive;
    drive.init = init;
    drive.sym = true;
    drive.symbol = symbol;
    tick(drive);
    return last_out_;
}

void Bench::idle(int cycles) {
    for (int i = 0; i < cycles; ++i) tick(Drive{});
}

void Bench::reset(int cycles) {
    Drive drive;
    drive.rst = true;
    for (int i = 0; i < cycles; ++i) tick(drive);
}

void Bench::init() {
    Drive drive;
    drive.init = true;
    tick(drive);
}

void Bench::tick(const Drive &drive) {
    dut_->clk = 0;
    dut_->rst = drive.rst;
    dut_->init = drive.init;
    dut_->sym_valid = drive.sym;

    // Off-strobe cycles carry random data, so a sample taken in the wrong cycle shows up
    const Symbol &s = drive.symbol;
    auto data = [&](int32_t value) { return drive.sym ? pin16(value) : static_cast<uint16_t>(junk_()); };
    dut_->sym_upd = drive.sym ? s.upd : (junk_() & 1);
    dut_->sym_first = drive.sym ? s.first : (junk_() & 1);
    dut_->fade = drive.sym ? s.fade : (junk_() & 1);
    dut_->ref_valid = drive.sym ? s.ref_valid : (junk_() & 1);
    dut_->x1r = data(s.x[0].re);
    dut_->x1i = data(s.x[0].im);
    dut_->x2r = data(s.x[1].re);
    dut_->x2i = data(s.x[1].im);
    dut_->ref1r = data(s.ref[0].re);
    dut_->ref1i = data(s.ref[0].im);
    dut_->ref2r = data(s.ref[1].re);
    dut_->ref2i = data(s.ref[1].im);
    dut_->eval();

    // An init goes ahead of a strobe in its cycle, as the receiver's controller applies it
    if (drive.init) model_.init();
    const bedrock::UnmixerState after_init = model_.state();

    bedrock::UnmixerCounters before = model_.counters();
    uint64_t number = 0;
    if (drive.sym) {
        number = strobe_count_++;
        last_strobe_ = number;
        last_out_ = model_.strobe(s.x, s.upd, s.ref_valid, s.ref, s.first, s.fade);
        YExpect expect{cycle_ + static_cast<uint64_t>(latency_), number, {last_out_.y[0], last_out_.y[1]}, false};
        if (fault_ == Fault::y_bit && number == kFaultStrobe) expect.y[0].re ^= 1;
        ys_.push_back(expect);
    }

    observe();

    if (drive.rst) {
        model_.reset();
        pending_.clear();
        counter_check_.active = false;
        offset_ = {};
        for (YExpect &y : ys_)
            if (y.due > cycle_) y.optional = true;
        after_reset_or_init();
    }
    if (drive.init) {
        // An update that has not reported upd_done by now is discarded and counts nowhere
        for (const Pending &entry : pending_) {
            offset_.update += entry.delta.update;
            offset_.psd_fix += entry.delta.psd_fix;
            offset_.limit += entry.delta.limit;
        }
        pending_.clear();
        after_reset_or_init();
        committed_ = after_init;
    }
    check_config_ahead(drive, drive.sym && (last_out_.updated || last_out_.held));
    if (drive.sym && last_out_.boosted) {
        // A boost writes E with no upd_done, and no update is outstanding then
        if (!pending_.empty()) {
            std::printf("unmixer %s: strobe %llu boost with an update outstanding\n", name_.c_str(),
                        static_cast<unsigned long long>(number));
            ++failed_;
        }
        ++boosts_;
        committed_ = model_.state();
        if (fault_ == Fault::boost && boosts_ == 1) committed_.E ^= 1;
        settle_until_ = cycle_ + kSettle;
        quiet_reported_ = false;
    }
    if (drive.sym && last_out_.updated) {
        Pending entry{number, cycle_, {model_.state(), {}}, minus(model_.counters(), before)};
        entry.delta.held = 0;
        entry.expect.counters = expected_counters();
        ++update_count_;
        if (update_count_ == kFaultUpdate) {
            if (fault_ == Fault::w_bit) entry.expect.state.w[1][0].im ^= 1 << 5;
            if (fault_ == Fault::p_bit) entry.expect.state.E ^= 1;
            if (fault_ == Fault::counter) entry.expect.counters.update += 1;
            if (fault_ == Fault::held) entry.expect.counters.held += 1;
        }
        pending_.push_back(entry);
    }

    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
}

void Bench::after_reset_or_init() {
    committed_ = model_.state();
    settle_until_ = cycle_ + kSettle;
    quiet_reported_ = false;
}

void Bench::observe() {
    // outputs
    const bool y_valid = dut_->y_valid;
    if (!ys_.empty() && ys_.front().due == cycle_) {
        const YExpect expect = ys_.front();
        ys_.pop_front();
        if (y_valid) {
            const int32_t rtl[4] = {signed16(dut_->y1r), signed16(dut_->y1i), signed16(dut_->y2r),
                                    signed16(dut_->y2i)};
            const int32_t want[4] = {expect.y[0].re, expect.y[0].im, expect.y[1].re, expect.y[1].im};
            static const char *const names[4] = {"y1r", "y1i", "y2r", "y2i"};
            bool ok = true;
            for (int i = 0; i < 4; ++i) {
                if (rtl[i] != want[i]) {
                    mismatch(expect.strobe, names[i], rtl[i], want[i], "output");
                    ok = false;
                }
            }
            ok ? ++passed_ : ++failed_;
        } else if (!expect.optional) {
            mismatch(expect.strobe, "y_valid", 0, 1, "Y_LATENCY cycles after sym_valid");
            ++failed_;
        }
    } else if (y_valid) {
        mismatch(last_strobe_, "y_valid", 1, 0, "no sym_valid Y_LATENCY cycles before");
        ++failed_;
    }

    // counters of the update reported in the previous cycle
    if (counter_check_.active) compare_counters();

    // updates
    if (dut_->upd_done) {
        if (pending_.empty()) {
            mismatch(last_strobe_, "upd_done", 1, 0, "no update outstanding");
            ++failed_;
        } else {
            const Pending entry = pending_.front();
            pending_.pop_front();
            done_latency_min_ = std::min(done_latency_min_, cycle_ - entry.cycle);
            done_latency_max_ = std::max(done_latency_max_, cycle_ - entry.cycle);
            compare_update(entry);
            committed_ = entry.expect.state;
            quiet_reported_ = false;
        }
    }
    if (!pending_.empty() && cycle_ > pending_.front().cycle + kUpdateTimeout) {
        const Pending entry = pending_.front();
        pending_.pop_front();
        mismatch(entry.strobe, "upd_done", 0, 1, "no pulse within 32 cycles of the update strobe");
        ++failed_;
        committed_ = entry.expect.state;
        quiet_reported_ = false;
    }

    // state between updates
    if (pending_.empty() && cycle_ >= settle_until_ && !quiet_reported_) {
        const Snapshot rtl = read_rtl();
        Snapshot want;
        want.state = committed_;
        if (!compare_snapshot(last_strobe_, rtl, want, false, "between updates")) {
            ++failed_;
            quiet_reported_ = true;
        }
    }
}

// P and W are compared in the upd_done cycle. The document gives the counters no timing, so they
// are compared one cycle later, which accepts a counter written with upd_done or one cycle after it.
void Bench::compare_update(const Pending &entry) {
    Snapshot rtl = read_rtl();
    compare_snapshot(entry.strobe, rtl, entry.expect, false, "at upd_done") ? ++passed_ : ++failed_;
    counter_check_ = {true, entry.strobe, entry.expect.counters};
    ++compared_updates_;
    if (pd_check_) {
        if (fault_ == Fault::pd && compared_updates_ == kFaultUpdate) rtl.state.Cr = rtl.state.A + rtl.state.B;
        check_positive_definite(entry.strobe, rtl.state);
    }
}

void Bench::check_positive_definite(uint64_t strobe, const bedrock::UnmixerState &p) {
    const __int128 det = static_cast<__int128>(p.A) * p.B;
    const __int128 off = static_cast<__int128>(p.Cr) * p.Cr + static_cast<__int128>(p.Ci) * p.Ci;
    bool ok = true;
    if (p.A <= 0) {
        mismatch(strobe, "A > 0", p.A, 1, "P not positive definite");
        ok = false;
    }
    if (p.B <= 0) {
        mismatch(strobe, "B > 0", p.B, 1, "P not positive definite");
        ok = false;
    }
    if (det < off) {
        mismatch(strobe, "A*B - Cr^2 - Ci^2", static_cast<long long>(det - off), 0, "P not positive definite");
        ok = false;
    }
    ok ? ++passed_ : ++failed_;
}

// A held update is counted near its strobe, possibly after later strobes, so the held counter may
// lie anywhere from its value at the update's strobe to the model's value now.
void Bench::compare_counters() {
    counter_check_.active = false;
    const bedrock::UnmixerCounters rtl = read_rtl().counters;
    const bedrock::UnmixerCounters &want = counter_check_.expect;
    const uint64_t strobe = counter_check_.strobe;
    const char *context = "cycle after upd_done";
    bool ok = true;
    auto exact = [&](const char *name, uint32_t r, uint32_t m) {
        if (r != (m & 0xffff)) {
            mismatch(strobe, name, r, m & 0xffff, context);
            ok = false;
        }
    };
    exact("cnt_update", rtl.update, want.update);
    exact("cnt_psd_fix", rtl.psd_fix, want.psd_fix);
    exact("cnt_limit", rtl.limit, want.limit);
    const int64_t held_low = want.held;
    const int64_t held_high = expected_counters().held;
    if (held_low > held_high || ((rtl.held - want.held) & 0xffff) > held_high - held_low) {
        mismatch(strobe, "cnt_held", rtl.held, want.held & 0xffff, "cycle after upd_done, up to the model's count now");
        ok = false;
    }
    ok ? ++passed_ : ++failed_;
}

Snapshot Bench::read_rtl() const {
    Snapshot s;
    for (int index = 0; index < 8; ++index) {
        const int32_t value = field(dut_->w_latest, 18 * (7 - index), 18);
        Cx &w = s.state.w[index / 4][(index / 2) % 2];
        (index % 2 ? w.im : w.re) = value;
    }
    s.state.A = field(dut_->p_state, 60, 18);
    s.state.B = field(dut_->p_state, 42, 18);
    s.state.Cr = field(dut_->p_state, 24, 18);
    s.state.Ci = field(dut_->p_state, 6, 18);
    s.state.E = field(dut_->p_state, 0, 6);
    s.counters.update = dut_->cnt_update;
    s.counters.held = dut_->cnt_held;
    s.counters.psd_fix = dut_->cnt_psd_fix;
    s.counters.limit = dut_->cnt_limit;
    return s;
}

bool Bench::compare_snapshot(uint64_t strobe, const Snapshot &rtl, const Snapshot &model, bool counters,
                             const char *context) {
    bool ok = true;
    auto one = [&](const char *name, long long r, long long m) {
        if (r != m) {
            mismatch(strobe, name, r, m, context);
            ok = false;
        }
    };
    static const char *const w_names[2][2][2] = {{{"w11r", "w11i"}, {"w12r", "w12i"}},
                                                 {{"w21r", "w21i"}, {"w22r", "w22i"}}};
    for (int i = 0; i < 2; ++i) {
        for (int c = 0; c < 2; ++c) {
            one(w_names[i][c][0], rtl.state.w[i][c].re, model.state.w[i][c].re);
            one(w_names[i][c][1], rtl.state.w[i][c].im, model.state.w[i][c].im);
        }
    }
    one("A", rtl.state.A, model.state.A);
    one("B", rtl.state.B, model.state.B);
    one("Cr", rtl.state.Cr, model.state.Cr);
    one("Ci", rtl.state.Ci, model.state.Ci);
    one("E", rtl.state.E, model.state.E);
    if (counters) {
        one("cnt_update", rtl.counters.update, model.counters.update & 0xffff);
        one("cnt_held", rtl.counters.held, model.counters.held & 0xffff);
        one("cnt_psd_fix", rtl.counters.psd_fix, model.counters.psd_fix & 0xffff);
        one("cnt_limit", rtl.counters.limit, model.counters.limit & 0xffff);
    }
    return ok;
}

void Bench::mismatch(uint64_t strobe, const std::string &field_name, long long rtl, long long model,
                     const char *context) {
    if (fault_ == Fault::none && printed_ >= kPrintLimit) return;
    ++printed_;
    std::printf("unmixer %s: strobe %llu %s rtl %lld model %lld (%s, cycle %llu)\n", name_.c_str(),
                static_cast<unsigned long long>(strobe), field_name.c_str(), rtl, model, context,
                static_cast<unsigned long long>(cycle_));
    if (fault_ == Fault::none && printed_ == kPrintLimit) std::printf("unmixer %s: further mismatches not printed\n", name_.c_str());
}

bedrock::UnmixerCounters Bench::expected_counters() const {
    return minus(model_.counters(), offset_);
}

bedrock::UnmixerCounters Bench::rtl_counters() const {
    return read_rtl().counters;
}

void Bench::drain_and_compare() {
    for (int i = 0; i < 64 && (!pending_.empty() || !ys_.empty()); ++i) idle(1);
    idle(8);
    Snapshot want;
    want.state = model_.state();
    want.counters = expected_counters();
    compare_snapshot(last_strobe_, read_rtl(), want, true, "after the run") ? ++passed_ : ++failed_;
}

void Bench::expect(bool ok, const std::string &what) {
    if (ok) {
        ++passed_;
    } else {
        ++failed_;
        std::printf("unmixer %s: stimulus check failed: %s\n", name_.c_str(), what.c_str());
    }
}

int Bench::finish() {
    if (done_latency_max_ > 0)
        std::printf("unmixer %s: Y_LATENCY %d, upd_done %llu to %llu cycles after the update strobe\n", name_.c_str(),
                    latency_, static_cast<unsigned long long>(done_latency_min_),
                    static_cast<unsigned long long>(done_latency_max_));
    std::printf("unmixer %s: %d passed, %d failed\n", name_.c_str(), passed_, failed_);
    return failed_;
}

}  // namespace unmixer_tb
