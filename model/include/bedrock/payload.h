// Ethernet payload over the codeword pairs: cut-through ingress and fixed-delay egress
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "bedrock/framing.h"

namespace bedrock {

// Time is in picoseconds
constexpr int64_t kSymbolPs = 25000;
constexpr int64_t kAirFramePs = kAirFrameSymbols * kSymbolPs;
constexpr int64_t kDacCyclePs = 10000;
constexpr int64_t kWaitLsbPs = kDacCyclePs / 16;
constexpr int64_t kSysCyclePs = 8000;
constexpr int64_t kEthBytePs = 8000;
constexpr int64_t kDecoderDelayPs = 2 * kAirFramePs;
constexpr int64_t kReleaseDelayPs = 120600000;

constexpr int kChunkMax = 127;
constexpr int kFrameMin = 64;
constexpr int kFrameMax = 9216;
constexpr int kIngressFifoBytes = 16384;
constexpr uint8_t kIdleHeader = 0x00;
constexpr uint8_t kCutHeader = 0x80;
constexpr int kPortGapBytes = 19;   // interframe gap and preamble between frames on RGMII

// Offset of pair byte t (0..477) from the frame's first pilot symbol: the start of the
// data symbol that holds the first bit of codeword byte t div 2
int64_t pair_byte_offset_ps(int t);

uint32_t crc32(const uint8_t *data, size_t length);
bool fcs_ok(const std::vector<uint8_t> &frame);   // last four bytes hold the CRC, LSB first

struct EthFrame {
    std::vector<uint8_t> bytes;   // destination address through FCS
    int64_t sfd_ps = 0;           // delimiter at the ingress, byte j in the FIFO at sfd + 8 ns (j + 1)
};

enum class IngressFate { pending, forwarded, cut, runt, overflow };

struct IngressRecord {
    int64_t sfd_ps = 0;
    int64_t start_ps = 0;         // delimiter, or reaching the head of the FIFO if later
    int64_t first_take_ps = 0;    // framer takes the frame's first byte
    uint16_t wait = 0;            // 12.4 clk_dac cycles, as sent
    int length = 0;               // as received
    IngressFate fate = IngressFate::pending;
    bool fcs_good = false;
    int64_t first_air_frame = -1;
    int first_pair_byte = -1;
};

struct IngressCounters {
    uint64_t frames = 0;
    uint64_t forwarded = 0;       // including cut frames
    uint64_t runts = 0;
    uint64_t oversize = 0;
    uint64_t overflow = 0;
    uint64_t fcs_errors = 0;
    uint64_t chunks = 0;
    uint64_t idle_bytes = 0;
    uint64_t stalls = 0;          // chunk of a started frame not ready, never expected
};

struct IngressConfig {
    int64_t air_phase_ps = 0;     // first pilot symbol of air frame 0
    int fifo_bytes = kIngressFifoBytes;
};

class Ingress {
public:
    explicit Ingress(const IngressConfig &config = {});
    void reset();
    void push(const EthFrame &frame);   // in order of delimiters, ahead of the pairs that take it
    void pair(uint8_t out[kPairBytes]); // pair of the next air frame
    int64_t air_frame() const { return air_frame_; }
    int64_t air_frame_start_ps(int64_t frame) const { return config_.air_phase_ps + frame * kAirFramePs; }
    const std::vector<IngressRecord> &records() const { return records_; }
    const IngressCounters &counters() const { return counters_; }
private:
    struct Chunk {
        int64_t frame_ps = 0;         // start of the air frame
        int first = 0;                // pair byte of the first payload byte
        int length = 0;
    };
    struct Entry {
        std::vector<uint8_t> bytes;   // at most kFrameMax
        int length = 0;
        int64_t sfd_ps = 0;
        size_t record = 0;
        int sent = 0;                 // bytes placed in chunks
        std::vector<Chunk> chunks;
        bool started = false;
        bool done = false;
    };
    int64_t arrived(const Entry &entry, int64_t time_ps) const;
    static int64_t taken(const Entry &entry, int64_t time_ps);
    void admit(int64_t time_ps);
    Entry *head(int64_t time_ps);

    IngressConfig config_;
    std::vector<EthFrame> pending_;
    size_t next_pending_ = 0;
    std::vector<Entry> active_;
    int64_t head_ready_ps_ = 0;
    int64_t air_frame_ = 0;
    std::vector<IngressRecord> records_;
    IngressCounters counters_;
};

enum class EgressEnd { good, aborted, cut };

struct EgressFrame {
    std::vector<uint8_t> bytes;   // as sent after the delimiter, bad FCS included
    int64_t sfd_ps = 0;           // delimiter at the port, on a clk_sys edge
    int64_t start_ps = 0;         // reference time of the first byte less the ingress wait
    int error_from = -1;          // first byte sent with TX_ER, -1 for none
    EgressEnd end = EgressEnd::good;
    bool fcs_good = false;
    uint16_t wait = 0;
    int first_pair_byte = -1;
};

struct EgressCounters {
    uint64_t pairs = 0;
    uint64_t pairs_lost = 0;
    uint64_t frames = 0;          // ended normally
    uint64_t fcs_errors = 0;
    uint64_t aborted = 0;
    uint64_t dropped = 0;
    uint64_t cut = 0;
    uint64_t chunks_dropped = 0;
    uint64_t format_errors = 0;
    uint64_t late = 0;            // a byte or delimiter behind its release schedule, never expected
    int64_t min_slack_ps = INT64_MAX;   // least time from a byte leaving the decoder to its turn on the port
};

struct EgressConfig {
    int64_t release_delay_ps = kReleaseDelayPs;
    int64_t sys_phase_ps = 0;     // a clk_sys edge
};

// After reset() continuation chunks are dropped up to and including the next last chunk, and a
// first chunk starts a frame
class Egress {
public:
    explicit Egress(const EgressConfig &config = {});
    void reset();
    // One decoded pair in order. stamp_ps is the reference time of the first pilot symbol of
    // the frame in which the pair leaves the deinterleaver.
    void pair(const uint8_t bytes[kPairBytes], bool ok, int64_t stamp_ps);
    // Decoder lock lost at this time: as an uncorrectable pair
    void lose_lock(int64_t time_ps);
    // The decoders stopped by an ADC domain reset, seen in the clk_sys cycle that starts at this
    // time: the frame on the port ends with TX_ER after the bytes it has sent, and every frame
    // not yet started is dropped. Frames already taken are not changed, so call it before take_frames.
    void stop(int64_t time_ps);
    std::vector<EgressFrame> take_frames();
    const EgressCounters &counters() const { return counters_; }
private:
    void lose(int64_t time_ps);
    void begin(uint16_t wait, int64_t first_ref_ps, int first_pair_byte);
    void finish(EgressEnd end);

    EgressConfig config_;
    bool dropping_ = true;
    bool in_frame_ = false;
    bool cut_marker_due_ = false;
    EgressFrame frame_;
    int64_t port_free_ps_ = 0;
    std::vector<EgressFrame> done_;
    EgressCounters counters_;
};

}  // namespace bedrock
