// Checks of every unit inside bedrock_top against the model, fed with what the unit took at its ports
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "bedrock/acquisition.h"
#include "bedrock/carrier.h"
#include "bedrock/fir.h"
#include "bedrock/frame_sync.h"
#include "bedrock/framing.h"
#include "bedrock/frontend.h"
#include "bedrock/interleaver.h"
#include "bedrock/payload.h"
#include "bedrock/rs.h"
#include "bedrock/scrambler.h"
#include "bedrock/shaping.h"
#include "signals.h"

namespace inplace {

using bedrock::Cx;

// Tally of one unit: each aspect is one check, with the number of samples it compared
class UnitResult {
public:
    explicit UnitResult(std::string name) : name_(std::move(name)) {}
    const std::string &name() const { return name_; }
    // A mismatch, printed for the first few
    void mismatch(const std::string &aspect, const char *format, ...) __attribute__((format(printf, 3, 4)));
    void compared(const std::string &aspect, uint64_t samples = 1) { aspects_[aspect].compared += samples; }
    void not_run(const std::string &aspect, const std::string &why);
    void note(const char *format, ...) __attribute__((format(printf, 2, 3)));
    // Aspects that must have compared at least this many samples
    void require(const std::string &aspect, uint64_t least) { aspects_[aspect].least = least; }
    int passed() const;
    int failed() const;
    void report() const;
    uint64_t samples() const;
    uint64_t mismatches(const std::string &aspect) const;

private:
    struct Aspect {
        uint64_t compared = 0, mismatches = 0, least = 1;
        std::string why_not_run;
    };
    std::string name_;
    std::map<std::string, Aspect> aspects_;
    int printed_ = 0;
};

// Planted defects: each perturbs one unit's model, whose check must then fail
struct Plants {
    std::set<std::string> units;
    bool has(const std::string &unit) const { return units.count(unit) || units.count("all"); }
};

// ------------------------------------------------------------------------------------------
// Receive front end: interpolators, AGC, derotators against FrontEnd
// ------------------------------------------------------------------------------------------

// The controls reach the model at the output where the RTL applied them. That output is not
// fixed by a latency here: every change forks the model over a window of outputs, and each
// fork that disagrees with an RTL output is dropped.
class FrontEndCheck : public ClockedCheck {
public:
    FrontEndCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t outputs = 0, strobes = 0, forks_peak = 0, cap_reached = 0, frequency_changes = 0;
    std::map<std::string, std::vector<int>> switch_delays;   // cycles from a change to its output

private:
    struct Controls {
        bool hold = false, track = false, both = false, agc_hold = false, agc_settle = false;
        int32_t frequency[2] = {0, 0};
    };
    struct Event {
        int group;              // 0 slot controls, 1 hold, 2 frequency
        Controls value;
        uint64_t cycle;
        int64_t first_output;   // the first output that leaves after the change
    };
    struct Candidate {
        bedrock::FrontEnd model;
        Controls applied;
        size_t next[3] = {0, 0, 0};   // next event per group not yet applied
        std::vector<int> delays;
    };
    void configure(Candidate &candidate) const;
    void restart();

    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"receive"};
    Signal rst_, pair_valid_, pair_ready_, sample_[4], hold_, track_, both_, agc_hold_, agc_settle_, frequency_[2],
        z_valid_, z_strobe_, z_[4], mu_, power_[2];
    std::vector<Candidate> candidates_;
    std::vector<Event> events_[3];
    Controls last_;
    int32_t frequency_history_[16][2] = {};
    bool failed_ = false;
    bool started_ = false;
};

// Dispersion FIRs with both banks, the host's coefficient writes and the swap, against DispersionFir
class FirCheck : public ClockedCheck {
public:
    FirCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t outputs = 0, swaps = 0, writes = 0;
    int active_bank() const { return model_[0].active_bank(); }

private:
    struct Input {
        Cx z[2];
        bool strobe;
        int64_t strobe_index;
    };
    void drain(uint64_t index);
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"receive"};
    Signal rst_, power_on_, z_valid_, z_strobe_, z_[4], x_valid_, x_[4], symbol_strobe_, swap_latch_, coef_write_,
        coef_address_, coef_data_;
    bedrock::DispersionFir model_[2];
    std::deque<Input> inputs_;
    std::deque<std::array<Cx, 2>> expected_;
    int64_t z_strobes_ = 0, symbol_strobes_ = 0;
    std::map<int64_t, uint64_t> strobe_cycle_;   // symbol strobe index to its cycle
    std::set<int64_t> latched_;                   // strobes that latched a swap
    uint64_t last_symbol_cycle_ = 0;
    bool started_ = false;
};

// ------------------------------------------------------------------------------------------
// Receive back end
// ------------------------------------------------------------------------------------------

// Correlators and frame sync against PilotCorrelator and FrameSync, with the controller's arm and
// stop applied where the RTL's steps show them
class FrameSyncCheck : public ClockedCheck {
public:
    FrameSyncCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t steps = 0, locked_steps = 0, confirmations = 0;

private:
    struct Input {
        Cx z[2];
        bool strobe;
        uint16_t strobe_index;   // strobes since reset, this one included
    };
    struct Event {
        bool arm;
        uint16_t arm_strobe;
        int64_t input;   // inputs that had entered when the event was seen
    };
    struct Candidate {
        bedrock::PilotCorrelator correlator[2];
        bedrock::FrameSync sync;
        size_t next_event = 0;
        int offset = 0;   // of the pending event, chosen at the fork
        bool chosen = false;
    };
    void restart();
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"backend.sync"};
    Signal rst_, in_valid_, in_strobe_, z_[4], arm_, arm_strobe_, stop_, step_valid_, step_strobe_, failed_s_,
        confirmed_, slip_, aligned_, check_done_, check_hit_, pos_valid_, pos_, metric_[2];
    std::deque<Input> inputs_;
    int64_t entered_ = 0, stepped_ = 0;
    uint16_t strobe_count_ = 0;
    std::vector<Event> events_;
    std::vector<Candidate> candidates_;
    bool failed_ = false;
};

class EstimatorCheck : public ClockedCheck {
public:
    EstimatorCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t blocks = 0, fine = 0, coarse = 0;

private:
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"backend.estimator"};
    Signal rst_, strobe_, pos_valid_, pos_, x_[4], start_coarse_, invalidate_, prediction_, block_end_, busy_,
        coarse_count_, coarse_angles_, fine_valid_, fine_step_[2], fine_stream_;
    bedrock::FrequencyEstimator model_;
    bool block_pending_ = false, expect_block_ = false, was_busy_ = false;
};

// Stream rotators: symbols turned by -SPH, references turned back by their own symbol's SPH
class RotatorCheck : public ClockedCheck {
public:
    RotatorCheck(UnitResult &result, const Plants &plants, int stream);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t symbols = 0, references = 0;

private:
    struct Candidate {
        bedrock::StreamRotator rotator;
        bool clear_first, frequency_first;
        std::deque<Cx> out, refs;
        std::deque<uint32_t> phases;
    };
    UnitResult &result_;
    const Plants &plants_;
    int stream_;
    bool failed_ = false;
    Instance unit_;
    Signal rst_, sym_valid_, clear_, freq_, y_[2], out_valid_, out_[2], ref_valid_, ref_tag_, ref_[2], ref_out_valid_,
        ref_out_tag_, ref_out_[2];
    std::vector<Candidate> candidates_;
    std::deque<int> tags_;
};

// Carrier loops with slicers and demappers against Carrier
class CarrierCheck : public ClockedCheck {
public:
    CarrierCheck(UnitResult &result, const Plants &plants, int stream);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t symbols = 0, active = 0, lock_changes = 0;
    uint64_t by_mode[3] = {0, 0, 0};

private:
    struct Candidate {
        bedrock::Carrier carrier;
        std::deque<bedrock::CarrierOut> out;
        bool clear_first = true;
    };
    UnitResult &result_;
    const Plants &plants_;
    int stream_;
    Instance unit_;
    Signal rst_, mode_, kp_, ki_, kp_pilot_, ki_pilot_, lock_on_, lock_off_, sym_valid_, clear_, y_[2], pos_valid_, pos_,
        out_valid_, z_[2], bits_, ref_valid_, ref_[2], phase_, locked_;
    std::vector<Candidate> candidates_;
    bool lock_due_ = false, lock_expected_ = false;
    int lock_wait_ = 0;
    bool locked_seen_ = false;
};

// The back end's own joins: FIR outputs to the unmixer, update flags, references eight strobes back
class ControllerCheck : public ClockedCheck {
public:
    ControllerCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete() && carrier_.complete() && rotators_[0].complete() && rotators_[1].complete(); }
    std::string missing() const;
    void cycle(uint64_t index, Time now) override;
    uint64_t strobes = 0, references = 0;

private:
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"backend"};
    Instance carrier_{"backend.carrier0"};
    Instance rotators_[2] = {Instance("backend.rotate0"), Instance("backend.rotate1")};
    Signal rst_, fir_valid_, fir_x_[4], um_valid_, um_upd_, um_x_[4], um_ref_valid_, um_ref_[4], c_valid_, c_pos_valid_,
        c_pos_, back_valid_[2], back_tag_[2], back_[4];
    std::deque<std::array<int32_t, 4>> fir_;
    std::vector<std::array<int32_t, 4>> refs_;
    std::vector<bool> ref_tags_;
    std::vector<int> positions_;   // per strobe, -1 without a position
    int64_t um_strobes_ = 0;
    std::deque<std::pair<int64_t, bool>> upd_;   // strobe and its update flag, waiting for the carrier's position
    std::deque<std::pair<int64_t, std::array<int32_t, 4>>> pending_refs_;
};

// Demapped symbols cut into bytes for the decoders
class ByteCheck : public ClockedCheck {
public:
    ByteCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t frames = 0, bytes = 0;

private:
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"bytes"};
    Signal rst_, sym_valid_, bits_[2], pos_valid_, pos_, decode_, byte_valid_, byte_start_, byte_data_;
    bool collecting_ = false;
    std::vector<uint8_t> symbols_[2];
    std::deque<std::pair<uint8_t, bool>> expected_[2];
};

// ------------------------------------------------------------------------------------------
// Receive FEC: descrambler and deinterleaver, RS decoder with injected errors
// ------------------------------------------------------------------------------------------

struct Injection {
    int64_t codeword = 0;   // at the decoder input, counted from the chain's reset
    int errors = 0;
};

class FecCheck : public ClockedCheck {
public:
    FecCheck(UnitResult &deinterleave, UnitResult &decode, const Plants &plants, int stream);
    bool usable() const { return unit_.complete() && decoder_.complete() && deinterleaver_.complete(); }
    std::string missing() const;
    void cycle(uint64_t index, Time now) override;
    // Errors forced at the decoder input, codewords counted from the next reset of the chain
    std::vector<Injection> plan;
    int64_t codewords_in = 0, codewords_out = 0;
    uint64_t injected_bytes = 0;
    std::map<int, int> injected_by_count;       // errors per codeword, codewords
    std::map<int, int> flagged_by_count;        // of those, flagged uncorrectable by the RTL
    std::map<int, int> corrected_by_count;      // of those, corrected by the RTL with that many bytes
    int uncorrectable_out = 0, model_uncorrectable = 0;
    int resets = 0;
    int64_t first_codeword_cycle = -1;
    std::vector<uint64_t> uncorrectable_cycles;   // cycles of out_start on uncorrectable codewords

private:
    struct Expected {
        std::array<uint8_t, bedrock::kRsK> message;
        bool uncorrectable;
        int corrected;
        int errors;
    };
    UnitResult &deinterleave_;
    UnitResult &decode_;
    const Plants &plants_;
    int stream_;
    Instance unit_, decoder_, deinterleaver_;
    Signal rst_, in_valid_, in_start_, in_data_, di_valid_, di_data_, out_valid_, out_data_, out_start_, out_last_,
        out_uncorrectable_, out_corrected_;
    bool aligned_ = false;
    bedrock::Scrambler scrambler_;
    bedrock::Deinterleaver deinterleaver_model_;
    std::deque<uint8_t> deinterleaved_;
    std::vector<uint8_t> codeword_;
    std::vector<std::pair<int, uint8_t>> errors_;   // position, value for the codeword arriving
    int errors_planned_ = 0;
    std::deque<Expected> expected_;
    int out_position_ = 0;
    bool out_open_ = false;
    Expected current_{};
    std::mt19937_64 random_;
};

// ------------------------------------------------------------------------------------------
// Transmit chain and Ethernet
// ------------------------------------------------------------------------------------------

class TransmitCheck : public ClockedCheck {
public:
    TransmitCheck(UnitResult &result, const Plants &plants);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t samples = 0, frames = 0, leading_zeros = 0;
    int releases = 0;

private:
    void restart();
    UnitResult &result_;
    const Plants &plants_;
    Instance unit_{"transmit"};
    Signal rst_, framer_reset_, pair_valid_, data_[2], first_, take_, sample_[4];
    bedrock::FrameTransmitter transmitter_[2];
    bedrock::Shaper shaper_[2];
    uint8_t message_[2][bedrock::kRsK];
    int position_ = -1;
    std::deque<std::array<int32_t, 4>> expected_, taken_;
    bool leading_ = true;
    int64_t zeros_ = 0;
    bool in_reset_ = true;
};

// Framer: pair bytes against the model's Ingress for the delimiter times the framer computed
class IngressCheck : public ClockedCheck {
public:
    IngressCheck(UnitResult &result, const Plants &plants, const std::vector<top::TxFrame> &sent);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    uint64_t pairs = 0, bytes = 0, records = 0;
    int first_sent = 0;   // frames sent before this one are not matched to records

private:
    void compare_frame();
    UnitResult &result_;
    const Plants &plants_;
    const std::vector<top::TxFrame> &sent_;
    Instance unit_{"ingress"};
    Signal rst_dac_, out_valid_, data_[2], first_, frame_start_, frame_time_, start_valid_, start_time_;
    std::unique_ptr<bedrock::Ingress> model_;
    size_t next_sent_ = 0;
    int64_t frames_seen_ = 0, model_frames_ = 0;
    std::vector<uint8_t> pair_;
    std::deque<std::vector<uint8_t>> rtl_pairs_;
    bool in_reset_ = true;
    int64_t base_ps_ = -1;
};

// Egress: port frames, their delimiter cycles and TX_ER bytes against the model's Egress
class EgressCheck : public ClockedCheck {
public:
    EgressCheck(UnitResult &result, const Plants &plants, std::vector<top::RxFrame> &port);
    bool usable() const { return unit_.complete(); }
    const std::string &missing() const { return unit_.missing(); }
    void cycle(uint64_t index, Time now) override;
    void finish();
    uint64_t pairs = 0, lost = 0, frames = 0, bytes = 0, aborted = 0, locks_lost = 0;

private:
    UnitResult &result_;
    const Plants &plants_;
    std::vector<top::RxFrame> &port_;
    Instance unit_{"egress"};
    Signal rst_, in_valid_, in_data_, in_start_, in_uncorrectable_, in_stamp_, lock_lost_, time_now_;
    std::unique_ptr<bedrock::Egress> model_;
    std::vector<uint8_t> pair_[2];
    bool pair_ok_ = true;
    int64_t stamp_ = 0;
    std::deque<bedrock::EgressFrame> expected_;
    size_t port_seen_ = 0;
    std::vector<std::pair<Time, int64_t>> edges_;   // falling clk_sys edge and the egress time then
    Time reset_end_ = -1;
};

// ------------------------------------------------------------------------------------------
// Host block: counters, coefficient port and the snapshot window
// ------------------------------------------------------------------------------------------

class HostCheck : public ClockedCheck {
public:
    HostCheck(UnitResult &counters, UnitResult &coefficients, UnitResult &snapshot, const Plants &plants);
    bool usable() const { return unit_.complete() && bank_.complete(); }
    std::string missing() const;
    void cycle(uint64_t index, Time now) override;

    // Counter sums at each latch, per candidate offset of the latch cycle
    struct Latch {
        uint64_t cycle;
        std::map<int, std::array<uint64_t, 33>> sums;
    };
    std::vector<Latch> latches;
    std::array<uint64_t, 33> totals{};   // by address less 0x80
    static constexpr int kOffsets[2] = {-2, 8};
    // Every coefficient word the host wrote and where
    std::vector<std::pair<int, uint32_t>> coefficient_writes;
    // Pairs seen at the host block since the snapshot's ARM
    bool capturing = false;
    uint64_t arm_cycle = 0, trigger_cycle = 0;
    bool trigger_seen = false;
    std::vector<std::pair<uint64_t, std::array<int16_t, 4>>> pairs;
    int snapshot_source = 0;
    std::vector<std::pair<uint64_t, bool>> los_edges;   // changes of loss_of_signal
    std::vector<uint64_t> los_pulses;                   // acq_events[0]

private:
    UnitResult &counters_;
    UnitResult &coefficients_;
    UnitResult &snapshot_;
    const Plants &plants_;
    Instance unit_{"host"};
    Instance bank_{"host.registers.counters"};
    Signal rst_, in_reset_, pair_valid_, pair_[4], snap_arm_, snap_trigger_, ingress_gray_, egress_events_, codeword_,
        corrected_[2], uncorrectable_, rls_counts_, acq_events_, loss_of_signal_, coef_write_, coef_address_, coef_data_, latch_;
    std::deque<std::array<uint64_t, 33>> history_;   // totals after each of the last cycles
    uint32_t gray_last_[5] = {0, 0, 0, 0, 0};
    uint32_t rls_last_[4] = {0, 0, 0, 0};
    bool primed_ = false;
    bool los_last_ = false;
    int latch_wait_ = -1;
    uint64_t latch_cycle_ = 0;
};

}  // namespace inplace
