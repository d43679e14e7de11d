// Testbenches of the Ethernet payload path against the bit-exact payload model
//
// Usage: eth_tb ingress|egress|link|reset|queue|release|stop [--plant] [--nominal] [--rx-phase FS] [--seed N]
// --plant corrupts one expected value, so that the testbench must fail.

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "bench.h"
#include "bedrock/framing.h"
#include "bedrock/rs.h"

using namespace tb;
using bedrock::kPairBytes;

namespace {

constexpr int64_t kUnitFs = 125 * kFs;     // time unit of the RTL time bases
constexpr int kDelayUnits = 1600;          // DELAY_U of the framer
constexpr int kMacLead = 4;                // clk_sys cycles from the delimiter cycle to the pins
constexpr int64_t kAirFramePsLocal = bedrock::kAirFramePs;

struct Options {
    bool plant = false;
    bool nominal = false;   // exact 5:4 and 1:1 clock ratios, the tracker's worst case
    int64_t rx_phase_fs = 0;
    uint64_t seed = 1;
};

const char *fate_name(bedrock::IngressFate fate) {
    switch (fate) {
    case bedrock::IngressFate::pending: return "pending";
    case bedrock::IngressFate::forwarded: return "forwarded";
    case bedrock::IngressFate::cut: return "cut";
    case bedrock::IngressFate::runt: return "runt";
    default: return "overflow";
    }
}

// Ingress side: the RTL's pairs against the model's for the delimiter times the RTL used
struct IngressResult {
    std::vector<bedrock::IngressRecord> records;
    std::vector<int> start_of_frame;   // index into bench.starts, -1 when the RTL gave none
    double mean_offset = 0;            // start record less the true delimiter, in 125 ps
    double spread_low = 0, spread_high = 0;
    size_t pairs_compared = 0;
};

IngressResult compare_ingress(Bench &bench, Tally &tally, bool plant, size_t first_frame = 0, size_t first_start = 0,
                              size_t first_pair = 0, int64_t air_phase_units = 0) {
    IngressResult result;
    const auto &frames = bench.in_frames;
    const auto &starts = bench.starts;

    // Match each start record to the frame whose delimiter it converts
    result.start_of_frame.assign(frames.size(), -1);
    size_t next_start = first_start;
    std::vector<double> offsets;
    for (size_t i = first_frame; i < frames.size(); ++i) {
        if (frames[i].sfd_fs < 0 || frames[i].runt() || next_start >= starts.size()) continue;
        const double offset = double(starts[next_start].first) - frames[i].sfd_dac;
        if (offset > 0 && offset < 4000) {
            // Only records converted within 3 us of the delimiter measure the tracker: an older
            // stamp is converted at the nominal 5:4 and matters only for a queued frame
            if (starts[next_start].second - frames[i].sfd_fs < 3 * kUs) offsets.push_back(offset);
            result.start_of_frame[i] = static_cast<int>(next_start++);
        }
    }
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t i = first_frame; i < frames.size(); ++i)
            std::printf("    frame %zu sfd %.1f start %d\n", i, frames[i].sfd_dac, result.start_of_frame[i]);
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t k = first_start; k < starts.size(); ++k) std::printf("    start %zu %u\n", k, starts[k].first);
    tally.check(next_start == starts.size(), "every start record belongs to a frame (" +
                std::to_string(next_start - first_start) + " of " + std::to_string(starts.size() - first_start) + ")");
    if (!offsets.empty()) {
        double sum = 0;
        for (double o : offsets) sum += o;
        result.mean_offset = sum / offsets.size();
        result.spread_low = *std::min_element(offsets.begin(), offsets.end()) - result.mean_offset;
        result.spread_high = *std::max_element(offsets.begin(), offsets.end()) - result.mean_offset;
    }

    // The model takes the RTL's delimiter times, or the true time and the mean offset
    bedrock::IngressConfig config;
    config.air_phase_ps = air_phase_units * 125;
    bedrock::Ingress model(config);
    for (size_t i = first_frame; i < frames.size(); ++i) {
        if (frames[i].sfd_fs < 0) continue;
        bedrock::EthFrame frame;
        frame.bytes = frames[i].bytes;
        const int start = result.start_of_frame[i];
        frame.sfd_ps = start >= 0 ? int64_t(starts[start].first) * 125
                                  : int64_t(std::llround(frames[i].sfd_dac + result.mean_offset)) * 125;
        model.push(frame);
    }

    // Pairs byte for byte, and the framer's counters at the last air frame start seen
    const Bench::FramerCounts *at = nullptr;
    for (const auto &c : bench.framer_counts)
        if (c.pairs > first_pair && c.pairs <= bench.pairs.size()) at = &c;
    bedrock::IngressCounters counts_at;
    int mismatches = 0;
    uint8_t expected[kPairBytes];
    for (size_t f = first_pair; f < bench.pairs.size(); ++f) {
        model.pair(expected);
        if (plant && f == (first_pair + bench.pairs.size()) / 2) expected[100] ^= 0x01;
        const auto &got = bench.pairs[f];
        for (int t = 0; t < kPairBytes; ++t) {
            if (got.bytes[t] != expected[t]) {
                if (mismatches < 8)
                    std::printf("  pair %zu byte %d: RTL %02X, model %02X\n", f, t, got.bytes[t], expected[t]);
                ++mismatches;
            }
        }
        ++result.pairs_compared;
        if (at != nullptr && f + 1 == at->pairs) counts_at = model.counters();
    }
    tally.check(mismatches == 0, "framer pairs equal to the model (" + std::to_string(result.pairs_compared) +
                " pairs, " + std::to_string(mismatches) + " bytes differ)");

    if (first_pair == 0 && at != nullptr) {
        const bedrock::IngressCounters &counts = counts_at;
        char text[256];
        std::snprintf(text, sizeof text, "framer counters: chunks %u/%" PRIu64 ", idle %u/%" PRIu64 ", stalls %u/%" PRIu64
                      ", forwarded %u/%" PRIu64 ", underruns %u", at->chunks, counts.chunks, at->idle_bytes,
                      counts.idle_bytes, at->stalls, counts.stalls, at->forwarded, counts.forwarded, at->underruns);
        tally.check(at->chunks == counts.chunks && at->idle_bytes == counts.idle_bytes &&
                    at->stalls == counts.stalls && at->forwarded == counts.forwarded && at->underruns == 0, text);
    } else if (first_pair == 0) {
        tally.check(false, "framer counters sampled at an air frame start");
    }
    result.records = model.records();
    return result;
}

// Reed-Solomon, interleaver, scrambler and mapping of both streams, one air frame per call
class AirLink {
public:
    AirLink() {
        for (int s = 0; s < 2; ++s) {
            bedrock::FramingConfig config;
            config.stream = s;
            tx_[s] = bedrock::FrameTransmitter(config);
            rx_[s] = bedrock::FrameReceiver(config);
        }
    }
    // Pair in, the pair of four air frames earlier out (false while the deinterleaver fills)
    bool frame(const uint8_t pair[kPairBytes], uint8_t decoded[kPairBytes]) {
        uint8_t message[2][bedrock::kRsK];
        bedrock::split_pair(pair, message[0], message[1]);
        uint8_t out[2][bedrock::kRsK];
        bool whole = true;
        for (int s = 0; s < 2; ++s) {
            uint8_t codeword[bedrock::kRsN];
            bedrock::rs_encode(message[s], codeword);
            bedrock::QamSymbol symbols[bedrock::kAirFrameSymbols];
            tx_[s].frame(codeword, symbols);
            uint8_t received[bedrock::kRsN];
            whole = rx_[s].frame(symbols, received) && whole;
            bedrock::rs_decode(received);
            std::memcpy(out[s], received, bedrock::kRsK);
        }
        bedrock::merge_pair(out[0], out[1], decoded);
        return whole;
    }
private:
    bedrock::FrameTransmitter tx_[2];
    bedrock::FrameReceiver rx_[2];
};

// Decoded pair into the egress schedule: byte t of the pair leaves lead cycles before
// stamp + offset(t) + 17.8 us, both streams in the same cycle
void schedule_pair(Bench &bench, const uint8_t bytes[kPairBytes], bool ok0, bool ok1, int64_t stamp_units,
                   int lead_cycles) {
    for (int k = 0; k < bedrock::kRsK; ++k) {
        const int64_t due = stamp_units + bedrock::pair_byte_offset_ps(2 * k) / 125 + bedrock::kDecoderDelayPs / 125;
        const int64_t cycle = (due + 63) / 64 - lead_cycles;
        DecodedInput in;
        in.data[0] = bytes[2 * k];
        in.data[1] = bytes[2 * k + 1];
        in.start = k == 0;
        in.uncorrectable[0] = !ok0;
        in.uncorrectable[1] = !ok1;
        in.stamp = static_cast<uint32_t>(stamp_units);
        bench.decoded[cycle] = in;
    }
}

void start_all(Bench &bench) {
    bench.reset_rx(false);
    bench.reset_dac(false);
    bench.reset_sys(false);
    bench.run_for(20 * kUs);
}

void check_ingress_counters(Bench &bench, Tally &tally, const bedrock::IngressCounters &c) {
    auto &d = bench.dut();
    const uint64_t taken = c.frames - c.runts - c.overflow;
    char text[256];
    std::snprintf(text, sizeof text, "ingress counters taken %u/%" PRIu64 ", runts %u/%" PRIu64 ", cut %u/%" PRIu64
                  ", bad FCS %u/%" PRIu64 ", dropped %u/%" PRIu64, d.in_taken, taken, d.in_runts, c.runts, d.in_cut,
                  c.oversize, d.in_bad_fcs, c.fcs_errors, d.in_dropped, c.overflow);
    tally.check(d.in_taken == taken && d.in_runts == c.runts && d.in_cut == c.oversize && d.in_bad_fcs == c.fcs_errors &&
                d.in_dropped == c.overflow, text);
}

// Ingress: every length class, bad FCS, runts, cut frames, back-to-back bursts, runts behind
// a jumbo frame and an overflow, with drifting clk_eth_rx and clk_dac
int test_ingress(const Options &options) {
    Tally tally{"eth_ingress"};
    std::mt19937_64 rng(options.seed);
    const double rx_ppm = options.nominal ? 0 : 100, dac_ppm = options.nominal ? 0 : -60;
    std::printf("eth_ingress: seed %" PRIu64 ", clk_eth_rx %+.0f ppm, clk_dac %+.0f ppm\n", options.seed, rx_ppm,
                dac_ppm);
    Bench bench(rx_ppm, dac_ppm, 0, options.rx_phase_fs, 3370 * kFs, 0);
    start_all(bench);

    // Length classes, spaced out
    const int classes[] = {64, 65, 127, 128, 1518, 9216, 10000, 8, 40, 63, 64, 1518, 200, 9217};
    const bool bad[] = {false, false, false, false, false, false, false, false, false, false, true, true, true, false};
    for (size_t i = 0; i < sizeof classes / sizeof classes[0]; ++i)
        bench.send(make_frame(classes[i], rng, bad[i]), 12 + int(rng() % 3000));
    bench.send_idle(40000);

    // Bursts at line rate
    for (int burst = 0; burst < 4; ++burst) {
        for (int i = 0; i < 10; ++i) {
            const int length = (rng() % 4 == 0) ? 64 + int(rng() % 64) : 64 + int(rng() % 1455);
            bench.send(make_frame(length, rng, rng() % 10 == 0), 12);
        }
        bench.send_idle(20000 + int(rng() % 1000));
    }

    // Runts behind a jumbo frame, then a normal one
    bench.send(make_frame(9216, rng, false), 12);
    for (int i = 0; i < 100; ++i) bench.send(make_frame(8, rng, false), 12);
    bench.send(make_frame(300, rng, false), 12);
    bench.send_idle(40000);

    // Overflow: three jumbo frames back to back, the third refused, then a short one
    for (int i = 0; i < 3; ++i) bench.send(make_frame(9216, rng, false), 12);
    bench.send(make_frame(64, rng, false), 12);

    while (!bench.rx_idle()) bench.run_for(10 * kUs);
    bench.run_for(400 * kUs);

    IngressResult result = compare_ingress(bench, tally, options.plant);
    bedrock::Ingress replay;   // counters of the same run, from the records
    uint64_t runts = 0, cut = 0, overflow = 0;
    for (const auto &r : result.records) {
        runts += r.fate == bedrock::IngressFate::runt;
        cut += r.fate == bedrock::IngressFate::cut;
        overflow += r.fate == bedrock::IngressFate::overflow;
    }
    std::printf("  %zu frames, %" PRIu64 " runts, %" PRIu64 " cut, %" PRIu64 " refused; start offset %.1f units, "
                "spread %+.2f to %+.2f ns\n", result.records.size(), runts, cut, overflow, result.mean_offset,
                result.spread_low * 0.125, result.spread_high * 0.125);
    tally.check(runts >= 100 && cut == 2 && overflow >= 1, "the traffic has runts, 2 cut frames and a refused frame");
    tally.check(result.spread_low >= -9 && result.spread_high <= 9,
                "delimiter times within 1.125 ns of their mean (tracker and 125 ps steps)");
    tally.check(bench.dut().tracker_locked, "the phase tracker reports lock at the end of the traffic");

    // Event counters, counted in clk_sys
    bedrock::IngressCounters counts;
    counts.frames = result.records.size();
    for (size_t i = 0; i < result.records.size(); ++i) {
        const auto &r = result.records[i];
        counts.runts += r.fate == bedrock::IngressFate::runt;
        counts.oversize += r.fate == bedrock::IngressFate::cut;
        counts.overflow += r.fate == bedrock::IngressFate::overflow;
        counts.fcs_errors += r.fate == bedrock::IngressFate::forwarded && !r.fcs_good;
    }
    check_ingress_counters(bench, tally, counts);
    (void)replay;
    (void)fate_name;
    return tally.close();
}



// Port frames of the RTL against the model's, delimiter cycle for cycle
struct PortCompare {
    int frames = 0;
    int byte_errors = 0;
    int time_errors = 0;
    int end_errors = 0;
};

PortCompare compare_port(Bench &bench, Tally &tally, const std::vector<bedrock::EgressFrame> &expected,
                         size_t first_out, int64_t base_cycle, bool plant) {
    PortCompare result;
    const auto &got = bench.out_frames;
    tally.check(got.size() - first_out == expected.size(),
                "port frames " + std::to_string(got.size() - first_out) + ", model " + std::to_string(expected.size()));
    const size_t n = std::min(expected.size(), got.size() - first_out);
    for (size_t i = 0; i < n; ++i) {
        const auto &e = expected[i];
        const auto &g = got[first_out + i];
        int64_t expected_cycle = base_cycle + e.sfd_ps / 8000 + kMacLead;
        if (plant && i == n / 2) expected_cycle += 1;
        const int64_t cycle = std::llround(bench.sys_units_at(g.sfd_fs) / 64.0);
        if (cycle != expected_cycle) {
            if (result.time_errors < 5)
                std::printf("  frame %zu: delimiter at cycle %" PRId64 ", model %" PRId64 "\n", i, cycle, expected_cycle);
            ++result.time_errors;
        }
        int error_from = -1;
        for (size_t j = 0; j < g.error.size(); ++j)
            if (g.error[j]) { error_from = int(j); break; }
        if (g.bytes != e.bytes || !g.preamble_ok) {
            if (result.byte_errors < 5) {
                size_t first_difference = 0;
                while (first_difference < std::min(g.bytes.size(), e.bytes.size()) &&
                       g.bytes[first_difference] == e.bytes[first_difference])
                    ++first_difference;
                std::printf("  frame %zu: %zu bytes, model %zu, first difference at byte %zu\n", i, g.bytes.size(),
                            e.bytes.size(), first_difference);
            }
            ++result.byte_errors;
        }
        if (error_from != e.error_from) {
            if (result.end_errors < 5)
                std::printf("  frame %zu: TX_ER from byte %d, model %d\n", i, error_from, e.error_from);
            ++result.end_errors;
        }
        ++result.frames;
    }
    tally.check(result.byte_errors == 0, "port frame bytes equal to the model (" + std::to_string(n) + " frames)");
    tally.check(result.time_errors == 0, "every delimiter in the model's clk_sys cycle");
    tally.check(result.end_errors == 0, "TX_ER on the model's bytes");
    return result;
}

void check_egress_counters(Bench &bench, Tally &tally, const bedrock::EgressCounters &c) {
    auto &d = bench.dut();
    char text[400];
    std::snprintf(text, sizeof text,
                  "egress counters pairs %u/%" PRIu64 ", lost %u/%" PRIu64 ", frames %u/%" PRIu64 ", FCS %u/%" PRIu64
                  ", aborted %u/%" PRIu64 ", dropped %u/%" PRIu64 ", cut %u/%" PRIu64 ", chunks dropped %u/%" PRIu64
                  ", format %u/%" PRIu64 ", late %u/%" PRIu64,
                  d.pairs, c.pairs, d.pairs_lost, c.pairs_lost, d.out_frames, c.frames, d.out_fcs_errors, c.fcs_errors,
                  d.out_aborted, c.aborted, d.out_dropped, c.dropped, d.out_cut, c.cut, d.chunks_dropped,
                  c.chunks_dropped, d.format_errors, c.format_errors, d.late, c.late);
    tally.check(d.pairs == c.pairs && d.pairs_lost == c.pairs_lost && d.out_frames == c.frames &&
                d.out_fcs_errors == c.fcs_errors && d.out_aborted == c.aborted && d.out_dropped == c.dropped &&
                d.out_cut == c.cut && d.chunks_dropped == c.chunks_dropped && d.format_errors == c.format_errors &&
                d.late == c.late, text);
}

// Egress: decoded pairs from the model's ingress, with lost pairs in and before long frames,
// a loss of lock, format errors, a bad stream on one side only and pairs built by hand after a loss
int test_egress(const Options &options) {
    Tally tally{"eth_egress"};
    std::mt19937_64 rng(options.seed);
    std::printf("eth_egress: seed %" PRIu64 "\n", options.seed);
    Bench bench(0, 0, 0);
    start_all(bench);

    // Frames at the ingress of the far end, times from its first air frame
    bedrock::Ingress ingress;
    std::vector<int> lengths;
    int64_t t = 3 * kAirFramePsLocal;
    auto add = [&](int length, bool bad, int64_t gap_ps) {
        bedrock::EthFrame frame;
        frame.bytes = make_frame(length, rng, bad);
        frame.sfd_ps = t;
        ingress.push(frame);
        lengths.push_back(length);
        t += (int64_t(length) + 20) * 8000 + gap_ps;
    };
    const int classes[] = {64, 65, 127, 128, 1518, 9216, 10000, 1518, 64, 300};
    for (int i = 0; i < 10; ++i) add(classes[i], i == 7, int64_t(rng() % 20000) * 1000);
    for (int i = 0; i < 40; ++i) add(64 + int(rng() % 1455), rng() % 8 == 0, int64_t(rng() % 3) * 500000);
    t += 300 * int64_t(1000000);
    const size_t jumbo_abort = lengths.size();
    add(9216, false, 200000000);
    const size_t jumbo_drop = lengths.size();
    add(9216, false, 200000000);
    for (int i = 0; i < 20; ++i) add(200 + int(rng() % 1300), false, 0);
    t += 300 * int64_t(1000000);
    // a first chunk with room for one byte at the end of its pair, the rest in the next pair
    t = (t / kAirFramePsLocal + 2) * kAirFramePsLocal + 7260000;
    const size_t one_byte_first = lengths.size();
    add(600, false, 100000000);
    // a short frame whose pair is lost, and the first chunk of the next in a later pair
    const size_t short_lost = lengths.size();
    add(64, false, 12000000);
    add(1000, false, 100000000);
    const size_t jumbo_lock = lengths.size();
    add(9216, false, 200000000);
    for (int i = 0; i < 30; ++i) add(64 + int(rng() % 600), false, int64_t(rng() % 2) * 1000000);

    const int64_t air_frames = t / kAirFramePsLocal + 40;
    std::vector<std::array<uint8_t, kPairBytes>> pair_bytes(air_frames);
    for (int64_t f = 0; f < air_frames; ++f) ingress.pair(pair_bytes[f].data());
    const auto &records = ingress.records();
    for (size_t i : {jumbo_abort, jumbo_drop, jumbo_lock})
        tally.check(records[i].fate == bedrock::IngressFate::forwarded,
                    "jumbo frame " + std::to_string(i) + " forwarded by the far ingress");

    // Losses, chosen from where the frames landed
    std::map<int64_t, int> lost;   // pair: 1 stream 0, 2 stream 1, 3 both
    lost[records[jumbo_abort].first_air_frame + 15] = 3;
    lost[records[jumbo_drop].first_air_frame + 5] = 2;
    lost[records[jumbo_drop].first_air_frame + 30] = 1;
    lost[records[short_lost].first_air_frame] = 3;
    tally.check(records[short_lost + 1].first_air_frame > records[short_lost].first_air_frame &&
                records[short_lost + 1].first_pair_byte < 400,
                "the frame after the lost short one starts a long first chunk in a later pair");
    tally.check(records[one_byte_first].first_pair_byte == kPairBytes - 1,
                "a first chunk carries one byte at the end of its pair (first byte at " +
                std::to_string(records[one_byte_first].first_pair_byte) + ")");
    const int64_t lock_pair = records[jumbo_lock].first_air_frame + 14;
    const int64_t format_pair = air_frames - 10;

    // Pairs built by hand in the idle tail. After a lost pair: a continuation chunk at byte 0, a last
    // one after it, and a first chunk right behind that. In the next pair: a frame whose first chunk
    // is followed by another first chunk of 127 bytes (a format error skipped whole, the frame dropped),
    // a continuation chunk with the last flag, and a first chunk again.
    const int64_t hand_lost = air_frames - 16;
    for (int64_t f = hand_lost; f < hand_lost + 3; ++f)
        tally.check(std::all_of(pair_bytes[f].begin(), pair_bytes[f].end(), [](uint8_t b) { return b == 0; }),
                    "pair " + std::to_string(f) + " for the hand-built chunks is idle");
    lost[hand_lost] = 3;
    const std::vector<uint8_t> after_loss = make_frame(64, rng, false), after_error = make_frame(64, rng, false);
    {
        auto &after = pair_bytes[hand_lost + 1];
        const std::vector<uint8_t> rest = make_frame(132, rng, false);
        after[0] = 0x7F;
        std::copy(rest.begin(), rest.begin() + 127, after.begin() + 1);
        after[128] = 0x85;
        std::copy(rest.begin() + 127, rest.end(), after.begin() + 129);
        after[134] = 0xC0;
        after[136] = 0x40;
        std::copy(after_loss.begin(), after_loss.end(), after.begin() + 137);

        auto &next = pair_bytes[hand_lost + 2];
        const std::vector<uint8_t> cut = make_frame(127, rng, false), extra = make_frame(127, rng, false),
                                   tail = make_frame(5, rng, false);
        next[1] = 0x7F;
        next[3] = 0x40;
        std::copy(cut.begin(), cut.end(), next.begin() + 4);
        next[132] = 0x7F;
        next[134] = 0x40;
        std::copy(extra.begin(), extra.end(), next.begin() + 135);
        next[262] = 0x85;
        std::copy(tail.begin(), tail.end(), next.begin() + 263);
        next[269] = 0xC0;
        next[271] = 0x40;
        std::copy(after_error.begin(), after_error.end(), next.begin() + 272);
    }
    std::printf("  %zu frames over %" PRId64 " air frames; lost pairs at %" PRId64 ", %" PRId64 ", %" PRId64
                ", lock lost before %" PRId64 ", format error in %" PRId64 "\n", lengths.size(), air_frames,
                records[jumbo_abort].first_air_frame + 15, records[jumbo_drop].first_air_frame + 5,
                records[jumbo_drop].first_air_frame + 30, lock_pair, format_pair);

    // The model's clk_sys edge 0 is RTL cycle base_cycle
    const int64_t base_cycle = int64_t(bench.dut().sys_time) / 64 + 100;
    const int64_t base_units = base_cycle * 64;
    bedrock::Egress egress;
    const int64_t front_end_ps = 1000000;
    for (int64_t f = 0; f < air_frames; ++f) {
        const int64_t stamp_ps = (f + 4) * kAirFramePsLocal + front_end_ps;
        auto bytes = pair_bytes[f];
        const int lost_streams = lost.count(f) ? lost[f] : 0;
        if (f == format_pair) {
            // a continuation chunk with no frame in progress, in an idle pair
            tally.check(std::all_of(bytes.begin(), bytes.end(), [](uint8_t b) { return b == 0; }),
                        "the pair for the format error is idle");
            bytes[0] = 0x05;
        }
        if (f == lock_pair) {
            const int64_t loss_ps = stamp_ps + bedrock::kDecoderDelayPs - 500000;
            egress.lose_lock(loss_ps);
            bench.lock_loss[base_cycle + loss_ps / 8000 + 1] = true;
        }
        egress.pair(bytes.data(), lost_streams == 0, stamp_ps);
        if (lost_streams) for (int p = 0; p < kPairBytes; p += 7) bytes[p] ^= 0x55;
        schedule_pair(bench, bytes.data(), !(lost_streams & 1), !(lost_streams & 2), base_units + stamp_ps / 125, 40);
    }
    const auto expected = egress.take_frames();

    const int64_t end_ps = (air_frames + 4) * kAirFramePsLocal + 200 * int64_t(1000000);
    bench.run_until(bench.sys_time_of(base_units + end_ps / 125));

    compare_port(bench, tally, expected, 0, base_cycle, options.plant);
    check_egress_counters(bench, tally, egress.counters());
    const auto &c = egress.counters();
    int hand_frames = 0;
    for (const auto &out : expected)
        hand_frames += out.end == bedrock::EgressEnd::good && (out.bytes == after_loss || out.bytes == after_error);
    tally.check(hand_frames == 2, "both hand-built frames after the dropped chunks leave whole (" +
                std::to_string(hand_frames) + " of 2)");
    tally.check(c.aborted >= 2 && c.dropped >= 2 && c.cut == 1 && c.format_errors >= 2 && c.fcs_errors >= 1,
                "the traffic aborts, drops, cuts, has format errors and a bad FCS");
    std::printf("  aborted %" PRIu64 ", dropped %" PRIu64 ", cut %" PRIu64 ", format errors %" PRIu64 ", bad FCS %" PRIu64
                ", chunks dropped %" PRIu64 ", least slack %.3f us\n", c.aborted, c.dropped, c.cut, c.format_errors,
                c.fcs_errors, c.chunks_dropped, c.min_slack_ps * 1e-6);
    return tally.close();
}

// Receive stop, as at an ADC domain reset, in the middle of a pair: the frame on the port ends
// with TX_ER after the bytes it has sent, the two whole frames queued behind it and the jumbo frame
// being parsed are dropped, and the pairs after the stop are parsed from their start again
int test_stop(const Options &options) {
    Tally tally{"eth_stop"};
    std::mt19937_64 rng(options.seed);
    Bench bench(0, 0, 0);
    start_all(bench);

    bedrock::Ingress ingress;
    std::vector<std::vector<uint8_t>> sent;
    int64_t t = 3 * kAirFramePsLocal;
    auto add = [&](int length, int64_t gap_ps) {
        bedrock::EthFrame frame;
        frame.bytes = make_frame(length, rng, false);
        frame.sfd_ps = t;
        ingress.push(frame);
        sent.push_back(frame.bytes);
        t += (int64_t(length) + 20) * 8000 + gap_ps;
    };
    for (int i = 0; i < 12; ++i) add(64 + int(rng() % 1455), int64_t(rng() % 3) * 500000);
    t += 200 * int64_t(1000000);
    const size_t on_port = sent.size();
    add(1518, 0);
    add(300, 0);
    add(200, 0);
    const size_t jumbo = sent.size();
    add(9216, 0);
    t += 400 * int64_t(1000000);
    const size_t after_first = sent.size();
    for (int i = 0; i < 20; ++i) add(64 + int(rng() % 1455), 20000000);

    const int64_t air_frames = t / kAirFramePsLocal + 40;
    std::vector<std::array<uint8_t, kPairBytes>> pair_bytes(air_frames);
    for (int64_t f = 0; f < air_frames; ++f) ingress.pair(pair_bytes[f].data());
    const auto &records = ingress.records();
    const int64_t front_end_ps = 1000000;
    auto stamp_of = [&](int64_t f) { return (f + 4) * kAirFramePsLocal + front_end_ps; };
    auto due_ps = [&](int64_t f, int k) {
        return stamp_of(f) + bedrock::pair_byte_offset_ps(2 * k) + bedrock::kDecoderDelayPs;
    };

    // Delimiter of the frame that is to be on the port, from a run without the stop
    int64_t on_port_sfd = -1;
    {
        bedrock::Egress probe;
        for (int64_t f = 0; f < air_frames; ++f) probe.pair(pair_bytes[f].data(), true, stamp_of(f));
        for (const auto &frame : probe.take_frames())
            if (frame.bytes == sent[on_port]) on_port_sfd = frame.sfd_ps;
    }
    tally.check(on_port_sfd > 0, "the 1,518-byte frame leaves the port without the stop");

    // The stop comes in the middle of the pair whose byte pair 120 is due 2 to 11 us into that frame
    int64_t stop_pair = 0;
    while (stop_pair < air_frames && due_ps(stop_pair, 120) < on_port_sfd + 2000000) ++stop_pair;
    const int64_t stop_ps = due_ps(stop_pair, 120) / 8000 * 8000;
    const int64_t stop_cycles = 1250;
    const int64_t jumbo_pairs = records[jumbo].first_air_frame;
    tally.check(stop_ps < on_port_sfd + 11000000 && stop_pair > jumbo_pairs && stop_pair + 2 < jumbo_pairs + 19,
                "the stop falls on the port frame and inside the jumbo frame's pairs");
    int64_t resume_pair = stop_pair + 1;
    while (resume_pair < air_frames && due_ps(resume_pair, 0) < stop_ps + (stop_cycles + 100) * 8000) ++resume_pair;
    std::printf("eth_stop: stop at %.3f us, %.3f us after the delimiter, in pair %" PRId64 ", pairs again from %" PRId64 "\n",
                stop_ps * 1e-6, (stop_ps - on_port_sfd) * 1e-6, stop_pair, resume_pair);

    const int64_t base_cycle = int64_t(bench.dut().sys_time) / 64 + 100;
    const int64_t base_units = base_cycle * 64;
    bench.stop_first = base_cycle + stop_ps / 8000 + 1;
    bench.stop_end = bench.stop_first + stop_cycles;
    bedrock::Egress egress;
    for (int64_t f = 0; f < air_frames; ++f) {
        if (f > stop_pair && f < resume_pair) continue;
        egress.pair(pair_bytes[f].data(), true, stamp_of(f));
        if (f == stop_pair) egress.stop(stop_ps);
        schedule_pair(bench, pair_bytes[f].data(), true, true, base_units + stamp_of(f) / 125, 40);
    }
    // the stop cuts its pair: the bytes due from its first cycle never reach the egress
    for (auto it = bench.decoded.lower_bound(bench.stop_first); it != bench.decoded.end() && it->first < bench.stop_end;)
        it = bench.decoded.erase(it);
    const auto expected = egress.take_frames();

    const int64_t end_ps = (air_frames + 4) * kAirFramePsLocal + 200 * int64_t(1000000);
    bench.run_until(bench.sys_time_of(base_units + end_ps / 125));

    compare_port(bench, tally, expected, 0, base_cycle, options.plant);
    check_egress_counters(bench, tally, egress.counters());
    const auto &c = egress.counters();
    tally.check(c.aborted == 1 && c.dropped == 3, "the model aborts one frame and drops three (" +
                std::to_string(c.aborted) + " and " + std::to_string(c.dropped) + ")");
    const bedrock::EgressFrame *cut_short = nullptr;
    int behind = 0, later = 0;
    for (const auto &frame : expected) {
        if (frame.error_from >= 0 && std::equal(frame.bytes.begin(), frame.bytes.begin() + frame.error_from,
                                                sent[on_port].begin()))
            cut_short = &frame;
        for (size_t i = on_port + 1; i <= jumbo; ++i) behind += frame.bytes == sent[i];
        for (size_t i = after_first; i < sent.size(); ++i) later += frame.bytes == sent[i];
    }
    tally.check(cut_short && cut_short->error_from > 0 && cut_short->error_from < 1518,
                "the frame on the port ends with TX_ER after " +
                std::to_string(cut_short ? cut_short->error_from : -1) + " of its 1,518 bytes");
    tally.check(behind == 0, "no frame queued behind it leaves the port");
    tally.check(later == 20, std::to_string(later) + " of the 20 frames sent after the stop leave the port whole");
    return tally.close();
}

// The far end of the link: framer pairs through the air chain to the egress, with stamps
// taken from the true times of the air frames
class FarEnd {
public:
    FarEnd(Bench &bench, int64_t front_end_fs) : bench_(bench), front_end_fs_(front_end_fs) {}

    // Called every clk_dac cycle: pass each new pair on, four air frames late
    void poll() {
        while (done_ < bench_.pairs.size()) {
            const Pair &pair = bench_.pairs[done_];
            uint8_t decoded[kPairBytes];
            const bool whole = air_->frame(pair.bytes, decoded);
            // Receive frame f carries the pair of air frame f - 4; its pilots reach the
            // front end A after air frame f starts
            const int64_t start_fs = bench_.dac_time_of(int64_t(pair.frame_time));
            const int64_t stamp = std::llround(bench_.sys_units_at(start_fs + front_end_fs_));
            if (whole && deliver_) {
                std::array<uint8_t, kPairBytes> bytes;
                std::memcpy(bytes.data(), decoded, kPairBytes);
                const bool lost = lost_.count(done_) != 0;
                stamps.push_back(stamp);
                decoded_pairs.push_back(bytes);
                ok.push_back(!lost);
                if (lost) for (int p = 0; p < kPairBytes; p += 5) bytes[p] ^= 0xA5;
                schedule_pair(bench_, bytes.data(), !lost, !lost, stamp, 40);
            }
            ++done_;
        }
    }
    void lose(size_t pair) { lost_[pair] = true; }
    void restart() { air_.reset(new AirLink); }
    void deliver(bool on) { deliver_ = on; }
    size_t done() const { return done_; }

    std::vector<int64_t> stamps;
    std::vector<std::array<uint8_t, kPairBytes>> decoded_pairs;
    std::vector<bool> ok;

private:
    Bench &bench_;
    int64_t front_end_fs_;
    std::unique_ptr<AirLink> air_{new AirLink};
    size_t done_ = 0;
    bool deliver_ = true;
    std::map<size_t, bool> lost_;
};

// Send a frame so that its delimiter falls near a given time, on an idle RGMII queue
void send_at(Bench &bench, const std::vector<uint8_t> &bytes, int64_t sfd_fs) {
    bench.run_until(sfd_fs - 2 * kUs);
    while (!bench.rx_idle()) bench.run_for(1 * kUs);
    const int64_t cycles = (sfd_fs - bench.now()) / bench.rx_period() - 8;
    bench.send(bytes, int(std::max<int64_t>(12, cycles)));
}

// A frame as the framer's pairs carry it, with the take times of its first and last bytes
struct FramedFrame {
    std::vector<uint8_t> bytes;
    int wait = 0;
    int64_t first_take = 0;    // clk_dac units
    int64_t last_take = 0;
    int length = 0;
    bool ended = false;
};

std::vector<FramedFrame> parse_pairs(const std::vector<Pair> &pairs, size_t first_pair) {
    std::vector<FramedFrame> frames;
    bool open = false;
    auto take = [](const Pair &pair, int p) {
        return int64_t(pair.frame_time) + 200 * (16 + 4 * (p / 2) / 3);
    };
    for (size_t f = first_pair; f < pairs.size(); ++f) {
        const Pair &pair = pairs[f];
        int p = 0;
        while (p < kPairBytes) {
            const uint8_t header = pair.bytes[p];
            if (header == 0x00) {
                ++p;
                continue;
            }
            if (header == 0x80) {
                if (open) frames.back().ended = true;
                open = false;
                ++p;
                continue;
            }
            const int length = header & 0x7F;
            int data = p + 1;
            if (!open) {
                FramedFrame frame;
                frame.wait = (pair.bytes[p + 1] << 8) | pair.bytes[p + 2];
                frame.first_take = take(pair, p + 3);
                frames.push_back(frame);
                open = true;
                data = p + 3;
            }
            frames.back().length += length;
            frames.back().bytes.insert(frames.back().bytes.end(), pair.bytes + data, pair.bytes + data + length);
            frames.back().last_take = take(pair, data + length - 1);
            if (header & 0x80) {
                frames.back().ended = true;
                open = false;
            }
            p = data + length;
        }
    }
    return frames;
}

// Queue: back-to-back frames of lengths from 64 to 9,216 bytes at line rate, in bursts that
// the FIFO holds. Each frame's wait must run from its own delimiter, or from the last take of
// the frame before it when it queued behind that frame, judged on the true delimiter times.
int test_queue(const Options &options) {
    Tally tally{"eth_queue"};
    std::mt19937_64 rng(options.seed);
    const double rx_ppm = options.nominal ? 0 : 100, dac_ppm = options.nominal ? 0 : -60;
    std::printf("eth_queue: seed %" PRIu64 ", clk_eth_rx %+.0f ppm, clk_dac %+.0f ppm\n", options.seed, rx_ppm,
                dac_ppm);
    Bench bench(rx_ppm, dac_ppm, 0, options.rx_phase_fs, 2730 * kFs, 0);
    start_all(bench);

    // Lengths: every one from 64 to 300, the chunk and pair boundaries, then spread to 9,216
    std::vector<int> lengths;
    for (int n = 64; n <= 300; ++n) lengths.push_back(n);
    for (int n : {380, 381, 382, 473, 474, 475, 476, 477, 478, 508, 635, 954, 1000, 1518, 2000, 4096, 9216})
        lengths.push_back(n);
    for (int i = 0; i < 40; ++i) lengths.push_back(301 + int(rng() % 8916));
    std::shuffle(lengths.begin() + 237, lengths.end(), rng);
    std::shuffle(lengths.begin(), lengths.end(), rng);

    // The frame of the top-level mixed set that queued behind a 128-byte frame
    const int mixed[] = {64, 1518, 65, 300, 128, 127, 129, 64, 66, 1000, 70, 255, 256, 511, 64, 200};
    bench.send(make_frame(64, rng, false), 12);
    bench.send_idle(4000);
    for (int n : mixed) bench.send(make_frame(n, rng, false), 12);
    bench.send_idle(60000);

    // Pairs of frames whose second queues right behind the first, with the first delimiter
    // stepping through the air frame, so that the second frame's header meets every position
    const int64_t air_fs = bedrock::kAirFramePs * kFs;
    const int pair_steps = 178;
    const int leading[] = {128, 129, 130, 254, 255, 256};
    while (!bench.rx_idle()) bench.run_for(10 * kUs);
    int64_t t = bench.now() + 10 * kUs;
    for (int i = 0; i < pair_steps; ++i) {
        send_at(bench, make_frame(leading[i % 6], rng, false), t);
        bench.send(make_frame(127 + int(rng() % 3), rng, false), 12);
        t += 2 * air_fs + air_fs / pair_steps;
    }
    bench.run_until(t);

    // A burst ends before the FIFO could refuse a frame; the next starts once it has drained
    int burst = 0;
    for (int n : lengths) {
        if (burst > 0 && burst + n > 6500) {
            bench.send_idle(burst * 19 / 8 + 3000);
            burst = 0;
        }
        bench.send(make_frame(n, rng, false), 12);
        burst += n;
    }
    while (!bench.rx_idle()) bench.run_for(10 * kUs);
    bench.run_for(300 * kUs);

    // Delimiter times of frames that did not queue give the mean offset of the start records
    IngressResult result = compare_ingress(bench, tally, options.plant);
    const auto framed = parse_pairs(bench.pairs, 0);
    size_t forwarded = 0;
    for (const auto &r : result.records) forwarded += r.fate == bedrock::IngressFate::forwarded;
    tally.check(framed.size() == forwarded && forwarded == bench.in_frames.size(),
                "every frame framed (" + std::to_string(framed.size()) + " of " +
                std::to_string(bench.in_frames.size()) + ")");

    // Each wait against the true delimiter and the take of the frame before
    int wrong = 0, from_head = 0, from_sfd = 0, close = 0;
    double worst_sfd = 0, worst_head = 0;
    const size_t n = std::min(framed.size(), bench.in_frames.size());
    for (size_t i = 0; i < n; ++i) {
        const double sfd = bench.in_frames[i].sfd_dac + result.mean_offset;
        const double head = i > 0 ? double(framed[i - 1].last_take) : -1e18;
        const double wait_units = 5.0 * framed[i].wait;
        const double by_sfd = double(framed[i].first_take) - sfd - wait_units;       // in [0, 5) plus the tracker
        const double by_head = double(framed[i].first_take) - head - wait_units;     // in [0, 5)
        const bool sfd_ok = by_sfd > -8 && by_sfd < 13;
        const bool head_ok = by_head > -0.5 && by_head < 5.5;
        bool ok;
        if (std::fabs(sfd - head) < 16) {
            ok = sfd_ok || head_ok;
            ++close;
        } else if (head > sfd) {
            ok = head_ok;
            ++from_head;
            worst_head = std::max(worst_head, std::fabs(by_head - 2.5));
        } else {
            ok = sfd_ok;
            ++from_sfd;
            worst_sfd = std::max(worst_sfd, std::fabs(by_sfd - 2.5));
        }
        if (std::getenv("ETH_TB_TRACE"))
            std::printf("    frame %zu: %zu bytes, sfd %.0f, first take %" PRId64 ", last take %" PRId64 ", wait %d\n", i,
                        bench.in_frames[i].bytes.size(), sfd, framed[i].first_take, framed[i].last_take, framed[i].wait);
        if (!ok) {
            if (wrong < 8)
                std::printf("  frame %zu (%zu bytes): wait %d (%.3f ns), %.3f ns from the delimiter, %.3f ns from "
                            "the frame before\n", i, bench.in_frames[i].bytes.size(), framed[i].wait,
                            wait_units * 0.125, (framed[i].first_take - sfd) * 0.125,
                            (framed[i].first_take - head) * 0.125);
            ++wrong;
        }
    }
    std::printf("  %zu frames: %d waits from the delimiter (worst %.2f ns off), %d from the frame before (worst "
                "%.2f ns off), %d within 2 ns of both\n", n, from_sfd, worst_sfd * 0.125, from_head,
                worst_head * 0.125, close);
    tally.check(wrong == 0, "every wait from the true delimiter or the FIFO head (" +
                std::to_string(wrong) + " wrong)");
    tally.check(from_head > 100, "frames queued behind another (" + std::to_string(from_head) + ")");
    return tally.close();
}


// Release: a reset of clk_eth_rx or clk_dac alone, with one 64-byte frame whose delimiter
// is placed from 3 cycles before to 9 after the reset ends. The clk_sys view of a domain
// shows the release two or three clk_sys cycles after it, so every frame with its delimiter
// 16 ns or more after the release must be framed, and none before it may be taken. Then a
// framer restart on its own in mid-frame must flush the FIFO, so the next frame is whole.
int test_release(const Options &options) {
    Tally tally{"eth_release"};
    std::mt19937_64 rng(options.seed);
    std::printf("eth_release: seed %" PRIu64 "\n", options.seed);
    Bench bench(+100, -60, +20, 1900 * kFs, 3300 * kFs, 600 * kFs);
    start_all(bench);
    bench.send(make_frame(64, rng, false), 12);
    bench.run_for(40 * kUs);

    for (int domain = 0; domain < 2; ++domain) {
        const char *name = domain == 0 ? "clk_eth_rx" : "clk_dac";
        int late_lost = 0, early_taken = 0, first_cycle = 0, trials = 0;
        for (int step = 0; step < 26; ++step) {
            const int64_t span = 40 * kUs;
            bench.run_for(span);
            const uint32_t taken = bench.dut().in_taken, dropped = bench.dut().in_dropped;
            const uint32_t forwarded = bench.dut().forwarded;
            if (domain == 0) bench.reset_rx(true); else bench.reset_dac(true);
            bench.run_for(1 * kUs + int64_t(rng() % 8000) * kFs);

            // The preamble starts in reset, the delimiter 20 cycles on, the release about
            // 3 cycles before it to 9 after it
            const int id = bench.send(make_frame(64, rng, false), 12);
            bench.run_for(int64_t(20 * 2 + 3 - step) * bench.rx_period() / 2);
            if (domain == 0) bench.reset_rx(false); else bench.reset_dac(false);
            bench.run_for(span);
            const int64_t release = domain == 0 ? bench.rx_release_fs : bench.dac_release_fs;
            const double after_ns = double(bench.in_frames[id].sfd_fs - release) / kNs;
            const bool was_taken = bench.dut().in_taken == taken + 1;
            const bool was_framed = bench.dut().forwarded == (domain == 0 ? forwarded : 0) + 1;
            const bool was_dropped = bench.dut().in_dropped == dropped + 1;
            if (std::getenv("ETH_TB_TRACE"))
                std::printf("    %s step %d: delimiter %+.1f ns from the release, taken %d framed %d dropped %d\n",
                            name, step, after_ns, was_taken, was_framed, was_dropped);
            ++trials;
            if (after_ns >= 16 && !(was_taken && was_framed)) {
                std::printf("  %s: frame with its delimiter %.1f ns after the release not framed\n", name, after_ns);
                ++late_lost;
            }
            if (after_ns < 0 && (was_taken || was_framed)) {
                std::printf("  %s: frame with its delimiter %.1f ns before the release taken\n", name, -after_ns);
                ++early_taken;
            }
            if (after_ns >= 16 && after_ns < 24 && was_taken && was_framed) ++first_cycle;
        }
        std::printf("  %s: %d releases, %d frames in the first clk_sys cycle of the release framed\n", name, trials,
                    first_cycle);
        tally.check(late_lost == 0, std::string(name) + ": every frame 16 ns or more after the release framed (" +
                    std::to_string(late_lost) + " lost)");
        tally.check(early_taken == 0, std::string(name) + ": no frame before the release taken");
        tally.check(first_cycle > 0, std::string(name) + ": frames in the first cycle seen from clk_sys framed");
    }

    // Framer restart on its own under a long frame
    bench.run_for(40 * kUs);
    const size_t pairs_before = bench.pairs.size();
    auto long_frame = make_frame(3000, rng, false);
    bench.send(long_frame, 12);
    bench.run_for(10 * kUs);
    const uint32_t forwarded = bench.dut().forwarded;
    bench.restart_framer();
    bench.run_for(2 * kUs);
    auto after = make_frame(300, rng, false);
    bench.send(after, 12);
    bench.run_for(60 * kUs);
    size_t first_pair = pairs_before;
    for (size_t p = pairs_before; p < bench.pairs.size(); ++p)
        if (bench.pairs[p].frame_time == 0) first_pair = p;
    const auto framed = parse_pairs(bench.pairs, first_pair);
    bool whole = false;
    for (const auto &f : framed) whole = whole || (f.bytes == after && f.ended);
    if (options.plant) whole = false;
    tally.check(first_pair > pairs_before && bench.dut().forwarded == 1 && whole,
                "framer restart: the FIFO is flushed and the next frame is framed whole (forwarded " +
                std::to_string(bench.dut().forwarded) + ", " + std::to_string(forwarded) + " before)");

    // A clk_eth_rx reset of 300 ns under a first chunk that is still being read
    const size_t pairs_short = bench.pairs.size();
    bench.send(make_frame(2000, rng, false), 12);
    const uint32_t chunks_before = bench.dut().chunks;
    while (bench.dut().chunks == chunks_before) bench.run_for(10 * kNs);
    bench.run_for(300 * kNs);
    bench.reset_rx(true);
    bench.rx_flush();
    bench.run_for(300 * kNs);
    auto after_short = make_frame(200, rng, false);
    bench.send_when_ready(after_short);
    bench.reset_rx(false);
    bench.run_for(40 * kUs);
    whole = false;
    for (const auto &f : parse_pairs(bench.pairs, pairs_short)) whole = whole || (f.bytes == after_short && f.ended);
    tally.check(whole, "short clk_eth_rx reset under a chunk: the next frame is framed whole");
    return tally.close();
}

// Latency of every frame that reached the far port, less its queueing at the ingress
struct LatencyResult {
    std::vector<double> latency_ns;
    std::vector<size_t> frame;
};

LatencyResult measure_latency(Bench &bench, const IngressResult &ingress, size_t first_out) {
    LatencyResult result;
    size_t out = first_out;
    for (size_t i = 0; i < bench.in_frames.size() && out < bench.out_frames.size(); ++i) {
        const InFrame &in = bench.in_frames[i];
        const auto &record = ingress.records[i];
        if (record.fate != bedrock::IngressFate::forwarded) continue;
        if (bench.out_frames[out].bytes != in.bytes) continue;
        // Queueing ends when the frame reaches the FIFO head. Measured from the true delimiter
        // and the mean record offset, because the stamp of a queued frame is converted late
        double queue_fs = 0;
        if (record.start_ps > record.sfd_ps)
            queue_fs = double(bench.dac_time_of(record.start_ps / 125) - in.sfd_fs) -
                       ingress.mean_offset * double(bench.dac_period()) / 80.0;
        result.latency_ns.push_back((double(bench.out_frames[out].sfd_fs - in.sfd_fs) - queue_fs) / kNs);
        result.frame.push_back(i);
        ++out;
    }
    return result;
}

// Link: RGMII in to RGMII out through the model's air chain, at drifting clocks. R5 puts
// single frames at every offset of the air frame, R1 sends bursts whose first bytes fall
// on every interleaver branch.
int test_link(const Options &options) {
    Tally tally{"eth_link"};
    std::mt19937_64 rng(options.seed);
    const double rx_ppm = options.nominal ? 0 : 100, dac_ppm = options.nominal ? 0 : -60,
                 sys_ppm = options.nominal ? 0 : 40;
    std::printf("eth_link: seed %" PRIu64 ", clk_eth_rx %+.0f ppm, clk_dac %+.0f ppm, clk_sys %+.0f ppm\n",
                options.seed, rx_ppm, dac_ppm, sys_ppm);
    Bench bench(rx_ppm, dac_ppm, sys_ppm, 1370 * kFs, 4410 * kFs, 2230 * kFs);
    FarEnd far(bench, 1 * kUs);
    bench.on_dac_cycle = [&]() { far.poll(); };
    start_all(bench);

    // One frame at the start, the first after the egress reset, which must pass too. The latency
    // is measured on the frames after it.
    const auto opening = make_frame(64, rng, false);
    bench.send(opening, 12);
    bench.run_for(300 * kUs);
    const size_t first_in = bench.in_frames.size();
    const size_t first_out = bench.out_frames.size();
    tally.check(first_out == 1 && bench.out_frames[0].bytes == opening,
                "the first frame after the egress reset reaches the far port whole");

    // R5: single frames, stepping through the air frame in 92 ns steps
    const int64_t air_fs = bedrock::kAirFramePs * kFs;
    const int r5_frames = options.plant ? 20 : 97;
    int64_t t = bench.now() + 10 * kUs;
    for (int i = 0; i < r5_frames; ++i) {
        send_at(bench, make_frame(64 + int(rng() % 500), rng, false), t);
        t += 3 * air_fs + air_fs / 97;
    }

    // R1: bursts of mixed lengths at line rate
    bench.run_until(t);
    const int bursts = options.plant ? 2 : 8;
    for (int b = 0; b < bursts; ++b) {
        for (int i = 0; i < 12; ++i) {
            const int length = rng() % 6 == 0 ? 1000 + int(rng() % 518) : 64 + int(rng() % 300);
            bench.send(make_frame(length, rng, false), 12 + int(rng() % 4));
        }
        bench.send_idle(18000);
    }
    while (!bench.rx_idle()) bench.run_for(10 * kUs);
    bench.run_for(60 * kUs);
    far.deliver(false);
    bench.run_for(200 * kUs);

    // Ingress against the model, then the egress against the model on the same pairs
    IngressResult ingress = compare_ingress(bench, tally, false);
    bedrock::Egress egress;
    for (size_t f = 0; f < far.stamps.size(); ++f)
        egress.pair(far.decoded_pairs[f].data(), far.ok[f], far.stamps[f] * 125);
    auto expected = egress.take_frames();
    compare_port(bench, tally, expected, 0, 0, options.plant);
    check_egress_counters(bench, tally, egress.counters());

    // Latency of every frame after the first
    IngressResult trimmed = ingress;
    LatencyResult latency = measure_latency(bench, trimmed, first_out);
    size_t counted = 0;
    double sum = 0;
    for (size_t j = 0; j < latency.latency_ns.size(); ++j)
        if (latency.frame[j] >= first_in) { sum += latency.latency_ns[j]; ++counted; }
    const double mean = counted ? sum / counted : 0;
    double low = 1e9, high = -1e9;
    int branches[5] = {0, 0, 0, 0, 0};
    std::vector<int> offsets(89, 0);
    double r5_low = 1e9, r5_high = -1e9;
    for (size_t j = 0; j < latency.latency_ns.size(); ++j) {
        const size_t i = latency.frame[j];
        if (i < first_in) continue;
        low = std::min(low, latency.latency_ns[j] - mean);
        high = std::max(high, latency.latency_ns[j] - mean);
        const auto &record = ingress.records[i];
        ++branches[(record.first_pair_byte / 2) % 5];
        if (int(i - first_in) < r5_frames) {
            // delimiter's place in the air frame of the framer, in 100 ns bins
            const int64_t frame_units = air_fs / kUnitFs;
            const int64_t f = int64_t(std::floor(bench.in_frames[i].sfd_dac / double(frame_units)));
            const int64_t place = bench.in_frames[i].sfd_fs - bench.dac_time_of(f * frame_units);
            ++offsets[std::min<int64_t>(88, place / (100 * kNs))];
            r5_low = std::min(r5_low, latency.latency_ns[j] - mean);
            r5_high = std::max(r5_high, latency.latency_ns[j] - mean);
        }
    }
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t j = 0; j < latency.latency_ns.size(); ++j) {
            const auto &record = ingress.records[latency.frame[j]];
            std::printf("    frame %zu latency %.3f ns queue %.1f wait %u first byte %d\n", latency.frame[j],
                        latency.latency_ns[j] - mean, (record.start_ps - record.sfd_ps) * 1e-3, record.wait,
                        record.first_pair_byte);
        }
    std::printf("  %zu frames measured: latency %.3f us, %+.2f to %+.2f ns about the mean; first bytes on branches "
                "%d %d %d %d %d\n", counted, mean * 1e-3, low, high, branches[0], branches[1], branches[2],
                branches[3], branches[4]);
    const size_t expected_frames = bench.in_frames.size() - first_in;
    tally.check(counted == expected_frames, "every frame reached the far port intact (" + std::to_string(counted) +
                " of " + std::to_string(expected_frames) + ")");
    tally.check(low >= -8.0 && high <= 8.0, "every latency within 8 ns of the mean");
    tally.check(mean > 150e3 && mean < 200e3, "mean latency under 200 us");
    tally.check(*std::min_element(branches, branches + 5) > 0, "first bytes on every interleaver branch");
    const int empty = int(std::count(offsets.begin(), offsets.end(), 0));
    std::printf("  single frames: %d of 89 100-ns places in the air frame, latency %+.2f to %+.2f ns about the mean\n",
                89 - empty, r5_low, r5_high);
    tally.check(options.plant || empty == 0, "single frames at every 100 ns of the air frame");
    return tally.close();
}

bool good_fcs(const std::vector<uint8_t> &bytes) { return bytes.size() >= 4 && bedrock::fcs_ok(bytes); }

// Index of the first port frame at or after from that carries these bytes, or -1
int find_out(const Bench &bench, const std::vector<uint8_t> &bytes, size_t from = 0) {
    for (size_t i = from; i < bench.out_frames.size(); ++i)
        if (bench.out_frames[i].bytes == bytes) return int(i);
    return -1;
}

// A clk_eth_rx reset with a few bytes left in a chunk. The chunk's bytes are all in the RAM,
// so it must go out whole: a last chunk ends its frame intact, and after any other chunk the
// frame is cut with TX_ER and counted.
void reset_under_chunk(const Options &options, Tally &tally, int length, int left, bool last) {
    std::mt19937_64 rng(options.seed + uint64_t(length) * 131 + uint64_t(left));
    Bench bench(+30, -20, +10, 700 * kFs, 2100 * kFs, 5300 * kFs);
    FarEnd far(bench, 1 * kUs);
    bool armed = false, fired = false;
    bench.on_dac_cycle = [&]() {
        far.poll();
        if (armed && !fired && bench.dut().framer_in_data && bool(bench.dut().framer_chunk_last) == last &&
            bench.dut().framer_chunk_left == left) {
            bench.reset_rx(true);
            fired = true;
        }
    };
    start_all(bench);
    bench.send(make_frame(64, rng, false), 12);
    bench.run_for(300 * kUs);
    auto frame = make_frame(length, rng, false);
    const uint32_t forwarded_before = bench.dut().forwarded;
    const uint32_t cut_before = bench.dut().out_cut;
    armed = true;
    bench.send(frame, 12);
    while (!fired) bench.run_for(10 * kNs);
    bench.rx_flush();
    bench.run_for(2 * kUs);
    bench.reset_rx(false);
    bench.run_for(250 * kUs);

    const int found = find_out(bench, frame);
    int partial = -1;
    for (size_t i = 0; i < bench.out_frames.size(); ++i) {
        const auto &out = bench.out_frames[i];
        if (out.bytes.size() >= 64 && std::equal(out.bytes.begin(), out.bytes.begin() + 64, frame.begin()))
            partial = int(i);
    }
    bool tx_er = false, prefix = false;
    size_t out_length = 0;
    if (partial >= 0) {
        const auto &out = bench.out_frames[size_t(partial)];
        for (bool e : out.error) tx_er = tx_er || e;
        out_length = out.bytes.size();
        prefix = out_length <= frame.size() &&
                 std::equal(out.bytes.begin(), out.bytes.begin() + std::ptrdiff_t(out_length - (tx_er ? 4 : 0)),
                            frame.begin());
    }
    const uint32_t forwarded = bench.dut().forwarded - forwarded_before;
    const uint32_t cut = bench.dut().out_cut - cut_before;
    std::printf("  clk_eth_rx reset with %d bytes left in %s chunk of a %d-byte frame: %zu bytes at the far port, "
                "TX_ER %s, forwarded %u, cut %u\n", left, last ? "the last" : "a first", length, out_length,
                tx_er ? "set" : "clear", forwarded, cut);
    const std::string name = "clk_eth_rx reset, " + std::to_string(left) + " bytes left in " +
                             (last ? "the last" : "a first") + " chunk of " + std::to_string(length) + " bytes: ";
    if (last)
        tally.check(found >= 0 && !tx_er && forwarded == 1 && cut == 0,
                    name + "the frame leaves the far port intact and counts as forwarded");
    else
        tally.check(partial >= 0 && found < 0 && tx_er && prefix && forwarded == 0 && cut == 1,
                    name + "the frame leaves the far port cut with TX_ER after the chunk's bytes, counted as cut");
}

// A clk_dac reset with frames queued in the ingress FIFO: every queued frame counts as dropped
void reset_with_queue(const Options &options, Tally &tally) {
    std::mt19937_64 rng(options.seed + 7);
    Bench bench(+30, -20, +10, 700 * kFs, 2100 * kFs, 5300 * kFs);
    start_all(bench);
    bench.send(make_frame(64, rng, false), 12);
    bench.run_for(300 * kUs);
    const uint32_t taken_before = bench.dut().in_taken, dropped_before = bench.dut().in_dropped;
    const uint32_t forwarded_before = bench.dut().forwarded;
    for (int i = 0; i < 6; ++i) bench.send(make_frame(1000, rng, false), 12);
    while (!bench.rx_idle()) bench.run_for(100 * kNs);
    bench.run_for(1 * kUs);
    const uint32_t taken = bench.dut().in_taken - taken_before;
    const uint32_t forwarded = bench.dut().forwarded - forwarded_before;
    const uint32_t on_air = bench.dut().framer_on_air ? 1 : 0;
    const unsigned level = bench.dut().ingress_level;
    bench.reset_dac(true);
    bench.run_for(2 * kUs);
    bench.reset_dac(false);
    bench.run_for(300 * kUs);
    const uint32_t dropped = bench.dut().in_dropped - dropped_before;
    const uint32_t queued = taken - forwarded - on_air;
    std::printf("  clk_dac reset with %u frames taken, %u forwarded, %u on the air and %u bytes queued: %u dropped\n",
                taken, forwarded, on_air, level, dropped);
    tally.check(queued >= 2 && dropped == queued,
                "clk_dac reset: each of the " + std::to_string(queued) + " frames queued at the reset counts as dropped");
}

// Resets of each domain alone in mid-traffic, each followed by a transfer in the first
// cycle after the reset ends
int test_reset(const Options &options) {
    Tally tally{"eth_reset"};
    std::mt19937_64 rng(options.seed);
    std::printf("eth_reset: seed %" PRIu64 "\n", options.seed);
    Bench bench(+30, -20, +10, 700 * kFs, 2100 * kFs, 5300 * kFs);
    FarEnd far(bench, 1 * kUs);
    int dac_output_in_reset = 0;
    bench.on_dac_cycle = [&]() {
        far.poll();
        if (bench.dut().rst_dac && bench.dut().out_valid) ++dac_output_in_reset;
    };
    start_all(bench);
    bench.send(make_frame(64, rng, false), 12);
    bench.run_for(300 * kUs);

    // clk_eth_rx: a jumbo frame whose first chunk is on the air loses its tail
    auto jumbo = make_frame(9216, rng, false);
    bench.send(jumbo, 12);
    bench.run_for(20 * kUs);
    const uint32_t taken_before = bench.dut().in_taken;
    const uint32_t format_before = bench.dut().format_errors;
    const uint32_t cut_before = bench.dut().out_cut;
    bench.reset_rx(true);
    bench.rx_flush();
    bench.run_for(200 * kNs);
    bench.send(make_frame(64, rng, false), 12);   // on the wire during the reset
    bench.run_for(2 * kUs);
    auto after_rx = make_frame(200, rng, false);
    bench.send_when_ready(after_rx);
    bench.run_for(200 * kNs);
    bench.reset_rx(false);
    bench.run_for(250 * kUs);
    if (std::getenv("ETH_TB_TRACE"))
        std::printf("    clk_eth_rx released at %.3f us, delimiter %.3f us, taken %u dropped %u\n",
                    bench.rx_release_fs * 1e-9, bench.in_frames.back().sfd_fs * 1e-9, bench.dut().in_taken,
                    bench.dut().in_dropped);
    tally.check(bench.dut().in_taken == taken_before + 1,
                "clk_eth_rx reset: only the frame after the reset is taken (" +
                std::to_string(bench.dut().in_taken - taken_before) + ")");
    tally.check(find_out(bench, after_rx) >= 0, "clk_eth_rx reset: frame in the first cycle after it reaches the far port");
    // the reset table: the frame whose first chunk is on the air leaves the far port cut, with a
    // wrong FCS and TX_ER on its last four bytes
    bool jumbo_cut = false, jumbo_good = false;
    for (const auto &out : bench.out_frames) {
        if (out.bytes.size() < 68 || !std::equal(out.bytes.begin(), out.bytes.begin() + 64, jumbo.begin())) continue;
        const bool error_tail = out.error.size() == out.bytes.size() &&
                                std::all_of(out.error.end() - 4, out.error.end(), [](bool e) { return e; });
        jumbo_cut = jumbo_cut || (out.bytes.size() < jumbo.size() && !good_fcs(out.bytes) && error_tail);
        jumbo_good = jumbo_good || good_fcs(out.bytes);
    }
    tally.check(jumbo_cut && !jumbo_good && bench.dut().out_cut == cut_before + 1 &&
                bench.dut().format_errors == format_before,
                "clk_eth_rx reset: the cut frame leaves the far port cut, with a wrong FCS and TX_ER, counted as cut");

    // clk_dac: frames during the reset are dropped and counted, the air frames stop
    const uint32_t dropped_before = bench.dut().in_dropped;
    const size_t pairs_before = bench.pairs.size();
    const int64_t dac_reset_at = bench.now() + 3 * kUs;
    for (int i = 0; i < 8; ++i) bench.send(make_frame(300, rng, false), 200);
    bench.run_until(dac_reset_at);
    bench.reset_dac(true);
    far.deliver(false);
    while (!bench.rx_idle()) bench.run_for(100 * kNs);
    bench.run_for(1 * kUs);
    const size_t first_frame_after = bench.in_frames.size();
    auto after_dac = make_frame(400, rng, false);
    bench.send_when_ready(after_dac);
    bench.run_for(200 * kNs);
    const int64_t dac_release_at = bench.now();
    bench.reset_dac(false);
    bench.run_for(20 * kUs);
    if (std::getenv("ETH_TB_TRACE"))
        std::printf("    clk_dac released at %.3f us, ready seen %.3f us, delimiter %.3f us, taken %u dropped %u\n",
                    dac_release_at * 1e-9, bench.ready_seen_fs * 1e-9, bench.in_frames.back().sfd_fs * 1e-9,
                    bench.dut().in_taken, bench.dut().in_dropped);
    far.restart();
    far.deliver(true);
    int in_window = 0;
    for (const auto &f : bench.in_frames)
        if (f.sfd_fs > dac_reset_at && f.sfd_fs < dac_release_at) ++in_window;
    const uint32_t dropped = bench.dut().in_dropped - dropped_before;
    tally.check(dac_output_in_reset == 0, "clk_dac reset: no pair bytes offered while in reset");
    tally.check(in_window > 0 && dropped >= uint32_t(in_window) && dropped <= uint32_t(in_window) + 1,
                "clk_dac reset: " + std::to_string(in_window) + " frames on the wire during the reset, " +
                std::to_string(dropped) + " dropped and counted");
    size_t first_pair_after = pairs_before;
    size_t first_start_after = bench.starts.size();
    for (size_t p = pairs_before; p < bench.pairs.size(); ++p)
        if (bench.pairs[p].frame_time == 0) first_pair_after = p;
    for (size_t k = 0; k < bench.starts.size(); ++k)
        if (bench.starts[k].second > dac_release_at) { first_start_after = k; break; }
    IngressResult after = compare_ingress(bench, tally, options.plant, first_frame_after, first_start_after,
                                          first_pair_after, 0);
    tally.check(after.start_of_frame[first_frame_after] >= 0,
                "clk_dac reset: frame in the first cycle after it is taken and framed");
    // later frames reach the far port once the far end has locked again
    auto later_dac = make_frame(500, rng, false);
    bench.send(later_dac, 12);
    bench.run_for(250 * kUs);
    tally.check(find_out(bench, later_dac) >= 0, "clk_dac reset: frames reach the far port again");

    // clk_sys: the frame on RGMII transmit is cut short, counters restart, and a pair offered
    // in the first cycle after the reset is taken
    for (int i = 0; i < 3; ++i) bench.send(make_frame(1500, rng, false), 12);
    int waited = 0;
    while (!bench.tx_busy() && waited++ < 400000) bench.run_for(10 * kNs);
    bench.run_for(2 * kUs);
    const size_t out_before = bench.out_frames.size();
    bench.noise_in_reset = true;
    bench.reset_sys(true);
    far.deliver(false);
    bench.decoded.clear();
    bench.run_for(2 * kUs);
    bench.reset_sys(false);
    for (int k = 0; k < bedrock::kRsK; ++k) {
        DecodedInput in;
        in.start = k == 0;
        in.stamp = 0;
        bench.decoded[1 + 3 * k] = in;
    }
    bench.run_for(8 * kUs);
    const uint32_t pairs_after = bench.dut().pairs;
    const size_t far_after = far.stamps.size();
    far.deliver(true);
    tally.check(bench.tx_glitches == 0 && bench.txc_edges_in_reset > 400,
                "clk_sys reset: TX_CTL low and TXD zero with TXC running (" + std::to_string(bench.txc_edges_in_reset) +
                " clock phases seen)");
    tally.check(bench.out_frames.size() == out_before + 1 && bench.out_frames.back().bytes.size() < 1500 &&
                !good_fcs(bench.out_frames.back().bytes), "clk_sys reset: the frame on the port is cut short");
    tally.check(pairs_after == 1, "clk_sys reset: counters restart and the pair in the first cycle is taken (pairs " +
                std::to_string(pairs_after) + ")");
    auto first_sys = make_frame(700, rng, false);
    bench.send(first_sys, 12);
    bench.run_for(30 * kUs);
    auto later_sys = make_frame(900, rng, false);
    bench.send(later_sys, 12);
    bench.run_for(300 * kUs);
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t f = far_after; f < far.stamps.size(); ++f) {
            int busy = 0;
            for (int p = 0; p < kPairBytes; ++p) busy += far.decoded_pairs[f][p] != 0;
            std::printf("    far pair %zu stamp %" PRId64 " ok %d, %d nonzero bytes, first %02X %02X %02X\n", f,
                        far.stamps[f], int(far.ok[f]), busy, far.decoded_pairs[f][0], far.decoded_pairs[f][1],
                        far.decoded_pairs[f][2]);
        }
    bedrock::Egress fresh;
    uint8_t idle_pair[kPairBytes] = {};
    fresh.pair(idle_pair, true, 0);
    for (size_t f = far_after; f < far.stamps.size(); ++f)
        fresh.pair(far.decoded_pairs[f].data(), far.ok[f], far.stamps[f] * 125);
    compare_port(bench, tally, fresh.take_frames(), out_before + 1, 0, false);
    if (std::getenv("ETH_TB_TRACE"))
        std::printf("    after the clk_sys reset: pairs %u lost %u frames %u dropped %u chunks dropped %u format %u late %u"
                    " aborted %u, port frames %zu\n", bench.dut().pairs, bench.dut().pairs_lost, bench.dut().out_frames,
                    bench.dut().out_dropped, bench.dut().chunks_dropped, bench.dut().format_errors, bench.dut().late,
                    bench.dut().out_aborted, bench.out_frames.size() - out_before);
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t i = out_before; i < bench.out_frames.size(); ++i)
            std::printf("    port frame %zu: %zu bytes at %.3f us, FCS %s, TX_ER %d, found as input %d\n", i,
                        bench.out_frames[i].bytes.size(), bench.out_frames[i].sfd_fs * 1e-9,
                        good_fcs(bench.out_frames[i].bytes) ? "good" : "bad",
                        int(std::count(bench.out_frames[i].error.begin(), bench.out_frames[i].error.end(), true)),
                        [&]() { for (size_t k = 0; k < bench.in_frames.size(); ++k)
                                    if (bench.in_frames[k].bytes == bench.out_frames[i].bytes) return int(k);
                                return -1; }());
    if (std::getenv("ETH_TB_TRACE"))
        for (size_t k = bench.in_frames.size() - 6; k < bench.in_frames.size(); ++k)
            std::printf("    input %zu: %zu bytes, delimiter %.3f us\n", k, bench.in_frames[k].bytes.size(),
                        bench.in_frames[k].sfd_fs * 1e-9);
    tally.check(find_out(bench, first_sys, out_before + 1) >= 0 && find_out(bench, later_sys) >= 0,
                "clk_sys reset: frames reach the port again, the first after the reset included");
    tally.check(bench.dut().in_taken == 2, "clk_sys reset: ingress counters restart (" +
                std::to_string(bench.dut().in_taken) + " taken since)");

    reset_under_chunk(options, tally, 200, 2, true);
    reset_under_chunk(options, tally, 200, 10, true);
    reset_under_chunk(options, tally, 100, 20, true);
    reset_under_chunk(options, tally, 300, 3, false);
    reset_with_queue(options, tally);
    return tally.close();
}
}  // namespace

int main(int argc, char **argv) {
    Options options;
    std::string test = argc > 1 ? argv[1] : "";
    for (int i = 2; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--plant")) options.plant = true;
        else if (!std::strcmp(argv[i], "--nominal")) options.nominal = true;
        else if (!std::strcmp(argv[i], "--rx-phase") && i + 1 < argc) options.rx_phase_fs = std::atoll(argv[++i]);
        else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) options.seed = std::strtoull(argv[++i], nullptr, 0);
    }
    if (test == "ingress") return test_ingress(options);
    if (test == "egress") return test_egress(options);
    if (test == "link") return test_link(options);
    if (test == "reset") return test_reset(options);
    if (test == "queue") return test_queue(options);
    if (test == "release") return test_release(options);
    if (test == "stop") return test_stop(options);
    std::fprintf(stderr, "usage: eth_tb ingress|egress|link|reset|queue|release|stop [--plant] [--seed N]\n");
    return 2;
}
