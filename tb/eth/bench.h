// Clocks, RGMII drivers and monitors around the Verilated Ethernet payload path
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Veth_tb.h"
#include "bedrock/payload.h"

namespace tb {

// Simulation time is in femtoseconds, so a few ppm of an 8 ns period still show
constexpr int64_t kFs = 1000;
constexpr int64_t kNs = 1000 * kFs;
constexpr int64_t kUs = 1000 * kNs;

struct Tally {
    std::string name;
    int passed = 0;
    int failed = 0;
    void check(bool ok, const std::string &what) {
        if (ok) {
            ++passed;
        } else {
            ++failed;
            std::printf("  FAIL %s\n", what.c_str());
        }
    }
    int close() const {
        std::printf("%s: %d passed, %d failed\n", name.c_str(), passed, failed);
        return failed == 0 ? 0 : 1;
    }
};

std::vector<uint8_t> make_frame(int length, std::mt19937_64 &rng, bool bad_fcs);

struct InFrame {
    std::vector<uint8_t> bytes;
    int64_t sfd_fs = -1;       // RXC rising edge that takes the delimiter's low nibble
    double sfd_dac = 0;        // the same instant in the RTL's clk_dac time base
    double sfd_sys = 0;        // and in its clk_sys time base
    bool runt() const { return bytes.size() < 64; }
};

struct OutFrame {
    std::vector<uint8_t> bytes;   // after the delimiter
    std::vector<bool> error;      // TX_ER per byte
    int64_t sfd_fs = 0;           // clk_sys rising edge that starts the delimiter at the pins
    bool preamble_ok = true;
};

struct Pair {
    uint8_t bytes[bedrock::kPairBytes];
    uint32_t frame_time = 0;      // take time base of its air frame, clk_dac units of 125 ps
};

struct DecodedInput {
    uint8_t data[2] = {0, 0};
    bool start = false;
    bool uncorrectable[2] = {false, false};
    uint32_t stamp = 0;
};

class Bench {
public:
    Bench(double rx_ppm, double dac_ppm, double sys_ppm, int64_t rx_phase_fs = 0, int64_t dac_phase_fs = 0,
          int64_t sys_phase_fs = 0);
    ~Bench();

    Veth_tb &dut() { return *top_; }
    int64_t now() const { return t_; }
    void run_until(int64_t t_end);
    void run_for(int64_t duration) { run_until(t_ + duration); }

    // RGMII receive: frames go out back to back after at least the gap in idle cycles
    int send(const std::vector<uint8_t> &bytes, int gap_cycles = 12);
    void send_idle(int cycles);
    bool rx_idle() const { return rx_queue_.empty(); }
    void rx_flush() { rx_queue_.clear(); }
    // Preamble of at least seven bytes and until the ingress FIFO is out of reset, then the
    // delimiter in the next cycle
    int send_when_ready(const std::vector<uint8_t> &bytes);
    bool tx_busy() const { return tx_in_frame_; }
    bool noise_in_reset = false;   // offer decoded bytes to the egress while clk_sys is in reset
    int64_t ready_seen_fs = -1;    // RXC rising edge after which the waiting delimiter went out
    std::vector<InFrame> in_frames;

    // Domain resets, asserted at once and released on the domain's next rising edge. The
    // framer's reset follows the clk_dac reset and is released framer_delay cycles after it,
    // as the transmit chain releases it on the gearbox phase, or restarts on its own.
    void reset_rx(bool on);
    void reset_dac(bool on);
    void reset_sys(bool on);
    void restart_framer();
    int framer_delay = 11;
    int64_t dac_release_fs = -1;     // clk_dac edge that released its reset
    int64_t rx_release_fs = -1;      // and the same for clk_eth_rx

    // Periods, for mapping times between domains
    int64_t rx_period() const { return rx_.period; }
    int64_t dac_period() const { return dac_.period; }
    int64_t sys_period() const { return sys_.period; }

    // clk_dac and clk_sys time bases: the RTL's 125 ps counts at known edges
    double dac_units_at(int64_t t_fs) const;    // extrapolated from the latest edge
    int64_t dac_time_of(int64_t units) const;   // sim time of a clk_dac time value
    double sys_units_at(int64_t t_fs) const;
    int64_t sys_time_of(int64_t units) const;

    // Observations
    std::vector<Pair> pairs;
    std::vector<std::pair<uint32_t, int64_t>> starts;   // framer start record and sim time
    std::vector<OutFrame> out_frames;
    struct FramerCounts {
        size_t pairs;
        uint32_t chunks, idle_bytes, stalls, forwarded, underruns;
    };
    std::vector<FramerCounts> framer_counts;   // at every air frame start, pairs before it complete
    int tx_glitches = 0;          // TX_CTL or TXD not idle while clk_sys is in reset
    int64_t txc_edges_in_reset = 0;

    // Decoded input to the egress, by clk_sys cycle (value of sys_time / 64 at the edge that takes it)
    std::map<int64_t, DecodedInput> decoded;
    std::map<int64_t, bool> lock_loss;
    int64_t stop_first = -1, stop_end = -1;   // receive stop over these cycles, end excluded
    std::function<void()> on_dac_cycle;
    std::function<void()> on_sys_cycle;

private:
    struct Clock {
        int64_t period;
        int64_t next;
        bool level = false;
    };
    struct RxCycle {
        bool dv = false;
        bool er = false;
        uint8_t data = 0;
        int frame = -1;
    };
    void rx_edge(bool rising);
    void dac_edge(bool rising);
    void sys_edge(bool rising);
    void sys_sample(bool before_rising);

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Veth_tb> top_;
    int64_t t_ = 0;
    Clock rx_, dac_, sys_;
    std::deque<RxCycle> rx_queue_;
    RxCycle rx_now_;
    int waiting_frame_ = -1;
    std::vector<uint8_t> waiting_bytes_;
    std::mt19937_64 noise_{7};
    bool rx_release_ = false, dac_release_ = false, sys_release_ = false;
    int framer_countdown_ = -1;

    int64_t dac_edge_fs_ = 0;
    int64_t dac_edge_units_ = 0;
    int64_t sys_edge_fs_ = 0;
    int64_t sys_edge_units_ = 0;

    // RGMII transmit monitor
    bool tx_high_en_ = false;
    uint8_t tx_high_nibble_ = 0;
    int64_t tx_high_fs_ = 0;
    bool tx_in_frame_ = false;
    OutFrame tx_frame_;
    int tx_preamble_ = 0;

    // Framer pair assembly
    Pair pair_;
    int pair_fill_ = -1;
    uint32_t last_frame_time_ = 0;
};

}  // namespace tb
