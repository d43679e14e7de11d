// Top-level testbench: simulation kernel and the board around bedrock_top
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "bedrock/channel.h"
#include "bedrock/converters.h"

class Vtop_tb;
class VerilatedContext;

namespace top {

// Time is in femtoseconds, the precision of the models' timescale
using Time = int64_t;
constexpr Time kPs = 1000;
constexpr Time kNs = 1000 * kPs;
constexpr Time kUs = 1000 * kNs;
constexpr Time kNever = INT64_MAX;

inline double to_ns(Time t) { return static_cast<double>(t) / kNs; }
inline double to_us(Time t) { return static_cast<double>(t) / kUs; }

// Pass and fail counts of one case, with the failures printed as they happen
class Checks {
public:
    explicit Checks(std::string name) : name_(std::move(name)) {}
    bool check(bool ok, const char *format, ...) __attribute__((format(printf, 3, 4)));
    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)));
    void note(const char *format, ...) __attribute__((format(printf, 2, 3)));
    // A check that cannot run, for example a probe the design does not have yet, counts as failed
    void not_run(const char *what, const char *why);
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    const std::string &name() const { return name_; }
    int report() const;   // closing line, returns the failure count
    void set_quiet_limit(int limit) { quiet_limit_ = limit; }

private:
    std::string name_;
    int passed_ = 0;
    int failed_ = 0;
    int printed_ = 0;
    int quiet_limit_ = 40;
    std::vector<std::string> not_run_;
};

struct Agent {
    Time next = kNever;
    virtual ~Agent() = default;
    virtual void fire(Time now) = 0;
};

struct Monitor {
    virtual ~Monitor() = default;
    virtual void observe(Time now) = 0;
};

// Verilator model with its own time line and the board's event sources merged into it
class Sim {
public:
    explicit Sim(int argc, char **argv);
    ~Sim();
    Vtop_tb *pins() { return top_; }
    Time now() const { return now_; }
    void add(Agent *agent) { agents_.push_back(agent); }
    void add(Monitor *monitor) { monitors_.push_back(monitor); }
    void run_until(Time end);
    void run_for(Time span) { run_until(now_ + span); }
    void settle();   // evaluate after the bench changed pins at the present time
    uint64_t evaluations() const { return evaluations_; }

private:
    VerilatedContext *context_;
    Vtop_tb *top_;
    std::string name_ = "top_tb";
    Time now_ = 0;
    std::vector<Agent *> agents_;
    std::vector<Monitor *> monitors_;
    uint64_t evaluations_ = 0;
};

// A square clock on one pin: period in femtoseconds (fractional), optional phase wander
class ClockSource : public Agent {
public:
    ClockSource(uint8_t *pin, double period_fs, Time first_rise);
    void fire(Time now) override;
    void set_wander(double amplitude_fs, double frequency_hz) { wander_ = amplitude_fs; wander_hz_ = frequency_hz; }
    // A stopped clock resumes on its own grid of edges, as a clock that kept running unseen
    void stop(bool stopped) { stopped_ = stopped; }
    bool stopped() const { return stopped_; }
    Time edge_time(int64_t index) const;
    int64_t edges() const { return index_; }
    double period_fs() const { return period_; }

private:
    uint8_t *pin_;
    double period_;
    Time first_;
    int64_t index_ = 0;
    double wander_ = 0;
    double wander_hz_ = 0;
    bool stopped_ = false;
};

// ---------------------------------------------------------------------------------------------
// Ethernet
// ---------------------------------------------------------------------------------------------

struct TxFrame {
    uint64_t id = 0;
    std::vector<uint8_t> bytes;   // destination address through FCS
    Time earliest = 0;            // preamble not before this time
    Time sfd = -1;                // rising RXC edge of the SFD's first nibble, once sent
    bool fcs_good = true;
};

// The PHY towards eth_rx*: RGMII at 1000 Mb/s, data centred on RXC (PHY clock delay of 2 ns)
class RgmiiSource : public Agent {
public:
    RgmiiSource(Sim &sim, double period_fs, Time first_rise);
    void fire(Time now) override;
    uint64_t send(std::vector<uint8_t> bytes, Time earliest, bool fcs_good);
    std::vector<TxFrame> &frames() { return frames_; }
    bool idle() const { return next_frame_ == frames_.size() && state_ == State::gap; }
    void set_wander(double amplitude_fs, double frequency_hz) { wander_ = amplitude_fs; wander_hz_ = frequency_hz; }
    void stop_clock(bool stopped) { stopped_ = stopped; }
    Time edge_time(int64_t index) const;
    int gap_bytes = 12;

private:
    void next_byte(Time edge);
    Sim &sim_;
    double period_;
    Time first_;
    int64_t edge_ = 0;   // even: rising, odd: falling
    double wander_ = 0;
    double wander_hz_ = 0;
    bool stopped_ = false;
    bool data_phase_ = true;   // next event sets the data ahead of the edge
    enum class State { gap, preamble, body } state_ = State::gap;
    int position_ = 0;
    int gap_ = 12;
    uint8_t byte_ = 0;
    bool valid_ = false;
    std::vector<TxFrame> frames_;
    size_t next_frame_ = 0;
};

struct RxFrame {
    std::vector<uint8_t> bytes;   // after the SFD
    std::vector<bool> error;      // TX_ER per byte
    Time sfd = 0;                 // rising TXC edge that launched the SFD's first nibble
    bool preamble_ok = false;
};

// The PHY at eth_tx*: samples 2 ns after each TXC edge
class RgmiiSink : public Agent, public Monitor {
public:
    explicit RgmiiSink(Sim &sim);
    void observe(Time now) override;
    void fire(Time now) override;
    std::vector<RxFrame> &frames() { return frames_; }
    int64_t txc_edges() const { return edges_; }
    Time last_txc_edge() const { return last_edge_; }
    uint64_t ctl_high_outside_frames = 0;

private:
    Sim &sim_;
    uint8_t txc_ = 0;
    int64_t edges_ = 0;
    Time last_edge_ = 0;
    std::deque<std::pair<Time, bool>> due_;   // sample time, rising edge
    Time rising_ = 0;
    uint8_t low_ = 0;
    bool enable_ = false;
    bool error_ = false;
    bool in_frame_ = false;
    bool seen_sfd_ = false;
    int preamble_ = 0;
    RxFrame current_;
    std::vector<RxFrame> frames_;
};

// The PHY's management port: Clause 22 frames sampled on rising MDC edges, read data driven
// from the falling edge after the first turnaround bit
struct MdioTransaction {
    bool read = false;
    int phy = 0, reg = 0;
    uint16_t data = 0;
    bool turnaround_ok = false;
    int preamble = 0;
};

class MdioPhy : public Monitor {
public:
    explicit MdioPhy(Sim &sim);
    void observe(Time now) override;
    std::vector<MdioTransaction> &transactions() { return transactions_; }
    static uint16_t value(int phy, int reg) { return static_cast<uint16_t>(0x1234 ^ (phy << 11) ^ (reg << 4)); }
    int64_t mdc_edges = 0;
    Time first_rise = -1, last_rise = -1;

private:
    Sim &sim_;
    uint8_t mdc_ = 0;
    int ones_ = 0;
    int position_ = -1;   // bits since the start pattern, -1 while hunting
    uint32_t bits_ = 0;
    MdioTransaction current_;
    int drive_bit_ = -1;  // bit the PHY drives from the next falling edge, -1 for none
    std::vector<MdioTransaction> transactions_;
};

// ---------------------------------------------------------------------------------------------
// Converters and the air
// ---------------------------------------------------------------------------------------------

struct DacWord {
    int64_t slot = 0;   // dac_clk period from the first rising edge
    bedrock::Cx sample;
};

// The two DACs: frame words from dac_clk, capture the lanes on both bit-clock edges
class DacCapture : public Monitor {
public:
    DacCapture(Sim &sim, Time first_edge, double period_fs);
    void observe(Time now) override;
    std::vector<DacWord> &words(int stream) { return words_[stream]; }
    const bedrock::DacReceiverCounters &counters(int stream) const { return receiver_[stream].counters(); }
    int64_t bclk_edges(int stream) const { return edges_[stream]; }
    Time slot_time(int64_t slot) const { return first_ + static_cast<Time>(slot * period_); }
    Time first_edge() const { return first_; }
    double period_fs() const { return period_; }
    // Words older than this slot may be dropped by the channel feed
    const DacWord *word_at(int stream, int64_t slot);
    bool keep_all = true;
    int plant_flip_slot = -1;   // planted fault: flip a bit of the word of this slot on stream 0
    std::vector<Time> broken_times[2];   // captures that completed a broken word, the first few

private:
    Sim &sim_;
    Time first_;
    double period_;
    bedrock::DacReceiver receiver_[2];
    uint8_t bclk_[2] = {0, 0};
    int64_t edges_[2] = {0, 0};
    std::vector<DacWord> words_[2];
    size_t feed_[2] = {0, 0};
};

struct AirConfig {
    bedrock::ChannelConfig channel;
    double adc_gain = 0.6;
    Time adc_latency = 300 * kNs;   // ADC sampling instant to its word's first bit at the pins
    bool connected = true;          // false: the ADCs see zero
};

// Far end of the link is the design itself: DAC words through the channel into the ADC lanes
class Air : public Agent {
public:
    Air(Sim &sim, DacCapture &dac, const AirConfig &config);
    void fire(Time now) override;
    bedrock::Channel &channel() { return *channel_; }
    void stop_adc(int branch, bool stopped);
    bool adc_stopped(int branch) const { return stopped_[branch]; }
    void set_fade(bool fade) { channel_->set_signal(!fade); }
    // Time of the ADC instant of sample m at the far DAC's pins, which defines the air delay
    Time air_delay() const;
    // First bit of the next ADC word on the lanes at or after t
    Time next_word_start(Time t) const;
    bool mute[2] = {false, false};   // a transmit stream that sends nothing into the channel
    int64_t underruns = 0;
    int64_t samples_sent = 0;
    bool keep_history = false;
    std::vector<bedrock::Cx> history[2];   // every ADC sample sent, per branch, while keep_history is set
    // called with every sample pair as it goes onto the lanes, and whether each ADC clock runs
    std::function<void(const bedrock::Cx *, const bool *)> on_sample;
    const bedrock::Adc &adc(int branch) const { return adc_[branch]; }

private:
    void lanes(Time now);
    Sim &sim_;
    DacCapture &dac_;
    AirConfig config_;
    std::unique_ptr<bedrock::Channel> channel_;
    bedrock::Adc adc_[2];
    bedrock::LaneSerializer serializer_[2];
    int64_t step_slot_ = 0;
    Time step_next_;
    double bit_fs_;          // ADC bit period
    Time lane_start_;        // first bit of sample 0
    int64_t half_bit_ = 0;   // half-bit events since the start
    Time lane_next_;
    std::deque<bedrock::Cx> samples_[2];
    int64_t next_sample_ = 0;    // ADC sample being serialized
    int64_t produced_ = 0;       // channel outputs so far
    bedrock::LaneBits bits_[2][bedrock::kWordBits];
    bedrock::Cx bits_sample_[2];
    bool stopped_[2] = {false, false};
    bool stop_request_[2] = {false, false};
    uint8_t dco_ = 0;
};

// ---------------------------------------------------------------------------------------------
// Host port
// ---------------------------------------------------------------------------------------------

struct HostResult {
    uint8_t status = 0;
    uint32_t data = 0;
    bool done() const { return status & 0x80; }
    bool error() const { return status & 0x40; }
    int code() const { return (status >> 3) & 7; }
    bool ok() const { return done() && !error(); }
    Time handover = 0;   // time of the SCK edge that completes the command
};

// Board controller: QSPI mode 0, 4-4-4, most significant nibble first
class Qspi {
public:
    explicit Qspi(Sim &sim);
    HostResult read(uint16_t address);
    HostResult write(uint16_t address, uint32_t data);
    // Start a command so that its hand-over edge (6 of a read, 14 of a write) falls at `handover`
    void start_at(Time handover, bool write);
    Time half_period = 10 * kNs;
    Time setup = 10 * kNs;    // tCSS
    Time hold = 10 * kNs;     // tCSH, last rising SCK edge to CS_n rising
    Time gap = 20 * kNs;      // tSHSL
    bool stop_sck_after = false;   // SCK stays high after the last edge (CS_n test)
    int cut_after = 0;             // CS_n rises after this rising edge, cutting the command short
    std::function<void(int edge)> on_edge;   // called before each rising edge, for mid-command events
    uint64_t commands = 0;
    uint64_t driven_early = 0;    // device drove the bus before its launch edge

private:
    HostResult command(uint8_t opcode, uint16_t address, uint32_t data);
    Sim &sim_;
    Time released_ = 0;
    Time start_ = -1;
};

// ---------------------------------------------------------------------------------------------
// Probes into the design, optional per unit
// ---------------------------------------------------------------------------------------------

class Probe {
public:
    Probe() = default;
    explicit Probe(const std::string &path);
    bool found() const { return handle_ != nullptr; }
    uint64_t read() const;
    const std::string &path() const { return path_; }

private:
    std::string path_;
    void *handle_ = nullptr;
};

// First probe of a list of candidate paths that the design has
Probe find_probe(const std::vector<std::string> &paths);

}  // namespace top
