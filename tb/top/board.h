// The board around bedrock_top with its register map, frames and result bookkeeping
#pragma once

#include <map>
#include <random>
#include <string>
#include <vector>

#include "bench.h"
#include "txcheck.h"

namespace top {

// Register addresses of the Interface document
namespace reg {
constexpr uint16_t ID = 0x0000, FEATURES = 0x0001, STATUS = 0x0002, HOST_STATUS = 0x0003, RESET_CTRL = 0x0004,
                   RESET_STATUS = 0x0005, RESET_CAUSE = 0x0006, CLOCK_STATUS = 0x0007, CLOCK_LOSS = 0x0008,
                   IRQ_STATUS = 0x0009, IRQ_ENABLE = 0x000A, CONTROL_LINES = 0x000B, MDIO_CTRL = 0x000C,
                   MDIO_DATA = 0x000D, COUNTER_CTRL = 0x0010, ACQ_CTRL = 0x0020, RLS_K = 0x0021, RLS_EXP = 0x0022,
                   RLS_FLOOR = 0x0023, CARRIER_GAIN = 0x0024, CARRIER_LOCK = 0x0025, ACQ_STATUS = 0x0026,
                   FIR_ADDR = 0x0030, FIR_DATA = 0x0031, FIR_SWAP = 0x0032, FIR_STATUS = 0x0033,
                   DESKEW_ADC0 = 0x0040, DESKEW_ADC1 = 0x0048, SNAP_CTRL = 0x00C0, SNAP_POST = 0x00C1,
                   SNAP_STATUS = 0x00C2, ADC0_STATUS = 0x0100, ADC0_TAP = 0x0101, ADC0_FRAME_ERRORS = 0x0106,
                   ADC1_STATUS = 0x0110, DAC_STATUS = 0x0120, INGRESS_LEVEL = 0x0121, LAST_WAIT = 0x0122,
                   TRACKER_STATUS = 0x0123, DAC_TRIM = 0x0124, RGMII_STATUS = 0x0130;
// counters
constexpr uint16_t ETH_IN_FRAMES = 0x80, ETH_IN_RUNTS = 0x81, ETH_IN_CUT = 0x82, ETH_IN_BAD_FCS = 0x83,
                   ETH_IN_DROPPED = 0x84, ETH_OUT_FRAMES = 0x85, ETH_OUT_BAD_FCS = 0x86, ETH_OUT_ABORTED = 0x87,
                   ETH_OUT_DROPPED = 0x88, CHUNKS_DROPPED = 0x89, RS_CODEWORDS = 0x8A, RS_UNCORRECTABLE_0 = 0x8D,
                   RS_UNCORRECTABLE_1 = 0x8E, RLS_UPDATES = 0x8F, LOS_EVENTS = 0x93, ACQUISITIONS = 0x94,
                   ACQ_RESTARTS = 0x95, FADES = 0x96, CLOCK_LOSS_ADC0 = 0x9A, SAMPLE_OVERFLOWS = 0x9E, ETH_OUT_CUT = 0x9F,
                   FORMAT_ERRORS = 0xA0;
}  // namespace reg

constexpr uint32_t kId = 0x42524D01;

struct BoardConfig {
    uint64_t seed = 1;
    double ref_ppm = -20.0;         // ref_clk against the DAC clock
    double ref_wander_ns = 0.2;
    double ref_wander_hz = 3e3;
    double rxc_ppm = 50.0;          // PHY receive clock against the DAC clock
    double rxc_wander_ns = 0.6;     // with the rate above, 50 +- 57 ppm
    double rxc_wander_hz = 15e3;
    AirConfig air;
};

// A clk_sys edge as the probes saw it
struct SysEdge {
    Time time = 0;
    uint64_t in_reset = 0;    // domain_in_reset after the edge
    uint64_t select = 0;      // bus_select after the edge
    uint64_t rst_sys = 0;
    uint64_t rst_host = 0;
};

// Samples the probes on every rising edge of clk_sys while enabled
class SysWatch : public Monitor {
public:
    SysWatch();
    void observe(Time now) override;
    bool usable() const { return clock_.found() && in_reset_.found() && select_.found(); }
    bool enabled = false;
    std::vector<SysEdge> edges;
    Probe clock_, in_reset_, select_, rst_sys_, rst_host_;

private:
    uint64_t last_ = 0;
};

struct Matched {
    size_t sent = 0;          // index into the RGMII source's frames
    const AirEthFrame *air = nullptr;
    Time previous_last_take = -1;   // last take of the frame before it at the ingress
    int first_stream = 0, first_branch = 0;
};

struct TxResult {
    std::vector<Matched> matched;
    double constant_ns = 0;   // K: take of the first byte less SFD less wait, unqueued frames
    bool constant_known = false;
    std::vector<size_t> not_forwarded;   // sent frames not found on the air
    int damaged = 0;                     // frames cut or padded by an ingress reset
};

class Board {
public:
    Board(int argc, char **argv, const BoardConfig &config);
    Sim sim;
    ClockSource ref_clk;
    ClockSource dac_clk;
    RgmiiSource rgmii;
    RgmiiSink sink;
    DacCapture dac;
    Air air;
    Qspi host;
    MdioPhy mdio;
    SysWatch watch;
    std::mt19937_64 random;

    HostResult read(uint16_t address) { return host.read(address); }
    HostResult write(uint16_t address, uint32_t data) { return host.write(address, data); }
    // Read that must succeed, returning the data
    uint32_t expect_read(Checks &checks, uint16_t address, const char *name);
    void expect_value(Checks &checks, uint16_t address, uint32_t mask, uint32_t value, const char *name);
    bool expect_write(Checks &checks, uint16_t address, uint32_t data, const char *name);

    // Power-on: first transfer, every domain out of reset, DAC gearbox started
    bool bring_up(Checks &checks);
    Time port_up = 0;     // first successful transfer after power-on
    Time up = 0;          // every domain out of reset and the DAC gearbox started

    std::vector<uint8_t> make_frame(int length, bool fcs_good);
    uint64_t send(int length, Time earliest = 0, bool fcs_good = true);
    bool wait_rgmii_idle(Time limit);

    // Transmit side: decode the DAC words and match the frames on the air with the frames sent
    TxResult check_tx(Checks &checks, TxDecoder &decoder, Time settled, bool expect_all = true,
                      const std::vector<std::pair<Time, Time>> &drop_windows = {}, bool refusals = false);
    // Ingress wait of every matched frame from `first` on against the take times at the DAC pins
    void check_waits(Checks &checks, TxResult &result, double tolerance_ns = 1.6, size_t first = 0);
    // The model's ingress on the same arrivals: codeword pairs and waits against the design's
    void check_ingress_model(Checks &checks, const TxDecoder &decoder, const TxResult &result);
    // Frames refused at their SFD only while the FIFO held more than 7,168 bytes
    void check_admission(Checks &checks, const TxResult &result, double tolerance_bytes = 300);

    uint32_t latched(Checks &checks, uint16_t address, const char *name);
    void latch_counters(Checks &checks);

    BoardConfig config;
};

const char *yes(bool value);

}  // namespace top
