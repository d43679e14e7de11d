// Payload rates, latency across interleaver branches and air-frame offsets, and loss handling
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "bedrock/payload.h"

using namespace bedrock;

namespace {

constexpr int64_t kFrontEndPs = 1000000;   // shaping, converters, front end, FIR and unmixer
int64_t release_delay_ps = kReleaseDelayPs;

EgressConfig egress_config() {
    EgressConfig config;
    config.release_delay_ps = release_delay_ps;
    return config;
}

std::vector<uint8_t> random_frame(std::mt19937_64 &rng, int length) {
    std::vector<uint8_t> bytes(length);
    for (auto &b : bytes) b = static_cast<uint8_t>(rng());
    if (length >= 4 && length <= kFrameMax) {
        const uint32_t crc = crc32(bytes.data(), length - 4);
        for (int i = 0; i < 4; ++i) bytes[length - 4 + i] = static_cast<uint8_t>(crc >> (8 * i));
    }
    return bytes;
}

// Both streams from the ingress to the egress, noiseless, with pairs optionally made uncorrectable
struct Link {
    Ingress ingress;
    Egress egress{egress_config()};
    FrameTransmitter tx[2] = {FrameTransmitter({0}), FrameTransmitter({1})};
    FrameReceiver rx[2] = {FrameReceiver({0}), FrameReceiver({1})};
    std::vector<EthFrame> sent;
    std::vector<EgressFrame> out;
    uint64_t miscorrected = 0;

    void push(const EthFrame &frame) {
        sent.push_back(frame);
        ingress.push(frame);
    }

    // Signal gone for some frames: the egress hears of it when the first missing pair is due
    // from the decoder, and the receivers start again from reset
    void fade(int frames) {
        const int64_t frame = ingress.air_frame();
        egress.lose_lock(ingress.air_frame_start_ps(frame) + kFrontEndPs + kDecoderDelayPs + pair_byte_offset_ps(0));
        for (int f = 0; f < frames; ++f) {
            uint8_t pair[kPairBytes];
            ingress.pair(pair);
        }
        for (auto &r : rx) r.reset();
        ++fades;
    }
    uint64_t fades = 0;

    void step(std::mt19937_64 *rng, int errors) {
        const int64_t frame = ingress.air_frame();
        uint8_t pair[kPairBytes], message[2][kRsK], decoded[2][kRsN];
        ingress.pair(pair);
        split_pair(pair, message[0], message[1]);
        bool whole = true, ok = true;
        const int hit = rng != nullptr && errors > 0 ? int((*rng)() & 1) : -1;
        for (int s = 0; s < 2; ++s) {
            uint8_t codeword[kRsN];
            QamSymbol symbols[kAirFrameSymbols];
            rs_encode(message[s], codeword);
            tx[s].frame(codeword, symbols);
            whole = rx[s].frame(symbols, decoded[s]) && whole;
            if (s == hit) {
                for (int e = 0; e < errors; ++e) decoded[s][(*rng)() % kRsN] ^= static_cast<uint8_t>(1 + (*rng)() % 255);
            }
            uint8_t before[kRsN];
            std::memcpy(before, decoded[s], kRsN);
            const RsDecodeResult result = rs_decode(decoded[s]);
            ok = ok && !result.uncorrectable;
            if (s == hit && !result.uncorrectable) ++miscorrected;
        }
        if (whole) {
            merge_pair(decoded[0], decoded[1], pair);
            egress.pair(pair, ok, ingress.air_frame_start_ps(frame) + kFrontEndPs);
        }
        for (auto &f : egress.take_frames()) out.push_back(std::move(f));
    }
};

struct Match {
    size_t ingress = 0;
    size_t egress = 0;
};

// Pairs every port frame with its ingress frame, in order. Returns false on a port frame that
// is no ingress frame (or a prefix of one when it ends with TX_ER).
bool match_frames(const Link &link, std::vector<Match> &matches, uint64_t &unmatched) {
    const auto &records = link.ingress.records();
    size_t i = 0;
    unmatched = 0;
    for (size_t e = 0; e < link.out.size(); ++e) {
        const EgressFrame &frame = link.out[e];
        const size_t body = frame.error_from >= 0 ? size_t(frame.error_from) : frame.bytes.size();
        bool found = false;
        for (; i < records.size(); ++i) {
            if (records[i].fate != IngressFate::forwarded && records[i].fate != IngressFate::cut) continue;
            const auto &bytes = link.sent[i].bytes;
            const size_t stored = std::min<size_t>(bytes.size(), kFrameMax);
            const bool same = frame.end == EgressEnd::good ? body == stored : body <= stored;
            if (same && std::equal(frame.bytes.begin(), frame.bytes.begin() + body, bytes.begin())) {
                matches.push_back({i, e});
                ++i;
                found = true;
                break;
            }
        }
        if (!found) {
            ++unmatched;
            return false;
        }
    }
    return true;
}

struct Spread {
    int64_t min = INT64_MAX, max = INT64_MIN;
    uint64_t count = 0;
    void add(int64_t value) {
        min = std::min(min, value);
        max = std::max(max, value);
        ++count;
    }
    double span_ns() const { return count ? (max - min) / 1000.0 : 0.0; }
};

bool rates(uint64_t seed) {
    std::printf("\n## Rates, back-to-back frames at 1 Gb/s, seed %llu\n\n", (unsigned long long)seed);
    std::printf("RS data field: 2 x 239 bytes per %.1f us = %.2f Mb/s\n\n", kAirFramePs / 1e6, kPairBytes * 8.0 / (kAirFramePs / 1e6));
    std::printf("| Frame bytes | Air frames | Frames in window | Refused at ingress | Ethernet rate Mb/s | Idle bytes per pair |\n");
    std::printf("|---|---|---|---|---|---|\n");
    bool pass = true;
    for (int length : {64, 512, 1518, 9216}) {
        std::mt19937_64 rng(seed + length);
        Link link;
        const int air_frames = 20000;
        int64_t sfd = 5 * kAirFramePs;
        while (sfd < (air_frames + 10) * kAirFramePs) {
            link.push({random_frame(rng, length), sfd});
            sfd += (length + kPortGapBytes + 1) * kEthBytePs;
        }
        for (int f = 0; f < air_frames; ++f) link.step(nullptr, 0);

        // Count frames delimited at the port within a window well after the start
        const int64_t begin = 500 * kAirFramePs, end = (air_frames - 100) * kAirFramePs;
        uint64_t bytes = 0, frames = 0;
        for (const auto &frame : link.out)
            if (frame.sfd_ps >= begin && frame.sfd_ps < end) {
                bytes += frame.bytes.size();
                ++frames;
            }
        const double rate = bytes * 8.0 / ((end - begin) / 1e6);
        const auto &ic = link.ingress.counters();
        std::printf("| %d | %d | %llu | %llu | %.2f | %.2f |\n", length, air_frames, (unsigned long long)frames,
                    (unsigned long long)ic.overflow, rate, double(ic.idle_bytes) / air_frames);
        const auto &ec = link.egress.counters();
        if (ec.late || ic.stalls || ec.format_errors || ec.fcs_errors) pass = false;
    }
    return pass;
}

struct LatencyResult {
    Spread all, unrounded, branch[kInterleaveBranches], bins[8], no_wait, air_arrival;
    uint64_t frames_in = 0, frames_out = 0, unmatched = 0;
    int64_t slack = 0;
    bool order = true;
};

void report_latency(const char *title, const LatencyResult &r) {
    std::printf("\n### %s\n\n", title);
    std::printf("frames in %llu, out %llu, unmatched %llu, order kept %s, least decoder-to-port slack %.3f us\n\n",
                (unsigned long long)r.frames_in, (unsigned long long)r.frames_out, (unsigned long long)r.unmatched,
                r.order ? "yes" : "NO", r.slack / 1e6);
    std::printf("| Group | Frames | Latency min us | Latency max us | Spread ns |\n|---|---|---|---|---|\n");
    auto row = [](const std::string &name, const Spread &s) {
        if (s.count == 0) {
            std::printf("| %s | 0 | - | - | - |\n", name.c_str());
            return;
        }
        std::printf("| %s | %llu | %.4f | %.4f | %.3f |\n", name.c_str(), (unsigned long long)s.count, s.min / 1e6,
                    s.max / 1e6, s.span_ns());
    };
    row("all frames, at the port", r.all);
    row("all frames, release before clk_sys rounding", r.unrounded);
    for (int b = 0; b < kInterleaveBranches; ++b) row("first byte on branch " + std::to_string(b), r.branch[b]);
    for (int k = 0; k < 8; ++k)
        row("delimiter in air-frame eighth " + std::to_string(k), r.bins[k]);
    row("without the wait field (before)", r.no_wait);
    row("released from the first byte's air slot (before)", r.air_arrival);
}

LatencyResult measure(Link &link) {
    LatencyResult r;
    std::vector<Match> matches;
    r.order = match_frames(link, matches, r.unmatched);
    const auto &records = link.ingress.records();
    r.frames_in = records.size();
    r.frames_out = link.out.size();
    r.slack = link.egress.counters().min_slack_ps;
    for (const Match &m : matches) {
        const IngressRecord &in = records[m.ingress];
        const EgressFrame &out = link.out[m.egress];
        const int64_t latency = out.sfd_ps - in.start_ps;
        r.all.add(latency);
        r.unrounded.add(out.start_ps + release_delay_ps - in.start_ps);
        r.branch[(out.first_pair_byte / 2) % kInterleaveBranches].add(latency);
        const int64_t phase = ((in.sfd_ps % kAirFramePs) + kAirFramePs) % kAirFramePs;
        r.bins[phase * 8 / kAirFramePs].add(latency);
        r.no_wait.add(out.start_ps + int64_t(out.wait) * kWaitLsbPs + release_delay_ps - in.start_ps);

        // First byte's own air slot: codeword byte k leaves k mod 5 frames after its codeword
        const int k = in.first_pair_byte / 2;
        const int64_t air = link.ingress.air_frame_start_ps(in.first_air_frame + k % kInterleaveBranches) +
                            pair_byte_offset_ps(in.first_pair_byte) + kFrontEndPs;
        r.air_arrival.add(air - int64_t(out.wait) * kWaitLsbPs + release_delay_ps + 4 * kAirFramePs - in.start_ps);
    }
    return r;
}

bool latency(uint64_t seed) {
    std::printf("\n## Latency, noiseless link through both streams, front end taken as %.1f us, seed %llu\n",
                kFrontEndPs / 1e6, (unsigned long long)seed);
    const int lengths[] = {64, 65, 126, 127, 128, 130, 300, 1518, 4000, 9216};
    bool pass = true;

    // Single frames on an idle link, delimiters at random offsets in the air frame
    {
        std::mt19937_64 rng(seed);
        Link link;
        int64_t sfd = 6 * kAirFramePs;
        for (int i = 0; i < 3000; ++i) {
            const int length = lengths[i % 10];
            link.push({random_frame(rng, length), sfd});
            const int64_t air = int64_t(length) * 19000 + 4 * kAirFramePs;
            sfd += air + int64_t(rng() % kAirFramePs);
        }
        while (link.ingress.air_frame() * kAirFramePs < sfd + 40 * kAirFramePs) link.step(nullptr, 0);
        const LatencyResult r = measure(link);
        report_latency("Single frames on an idle link", r);
        const auto &ec = link.egress.counters();
        if (!r.order || r.unmatched || ec.late || r.unrounded.span_ns() >= kWaitLsbPs / 1000.0 ||
            r.all.span_ns() >= (kSysCyclePs + kWaitLsbPs) / 1000.0 || r.frames_out != r.frames_in)
            pass = false;
    }

    // Back-to-back frames of many lengths, queued behind each other
    {
        std::mt19937_64 rng(seed + 1);
        Link link;
        int64_t sfd = 6 * kAirFramePs;
        for (int i = 0; i < 3000; ++i) {
            const int length = (i % 3 == 0) ? lengths[rng() % 10] : 64 + int(rng() % (kFrameMax - 63));
            link.push({random_frame(rng, length), sfd});
            sfd += (length + kPortGapBytes + 1) * kEthBytePs + (rng() % 4 == 0 ? int64_t(rng() % 20000000) : 0);
        }
        while (link.ingress.air_frame() * kAirFramePs < sfd + 40 * kAirFramePs) link.step(nullptr, 0);
        const LatencyResult r = measure(link);
        report_latency("Back-to-back frames of random lengths", r);
        const auto &ic = link.ingress.counters();
        std::printf("\ningress refused %llu frames for lack of FIFO room\n", (unsigned long long)ic.overflow);
        const auto &ec = link.egress.counters();
        if (!r.order || r.unmatched || ec.late || ic.stalls || r.unrounded.span_ns() >= kWaitLsbPs / 1000.0 ||
            r.all.span_ns() >= (kSysCyclePs + kWaitLsbPs) / 1000.0)
            pass = false;
    }
    return pass;
}

// 9,216-byte frames alone on the link, delimiters stepped across the air frame
bool long_frames() {
    const int64_t step = 5000;
    std::printf("\n## Long frames at every %.0f ns of the air frame, ingress straight to egress\n\n", step / 1000.0);
    Ingress ingress;
    Egress egress{egress_config()};
    std::mt19937_64 rng(0);
    int64_t sfd = 6 * kAirFramePs;
    const int count = int(kAirFramePs / step);
    std::vector<int64_t> offsets;
    for (int i = 0; i < count; ++i) {
        const int64_t at = (sfd / kAirFramePs + 1) * kAirFramePs + i * step;
        ingress.push({random_frame(rng, kFrameMax), at});
        offsets.push_back(i * step);
        sfd = at + 24 * kAirFramePs;
    }
    int64_t worst_offset = -1, wait_max = 0;
    std::vector<EgressFrame> out;
    const int64_t decoder_start = 4 * kAirFramePs + kFrontEndPs;
    while (ingress.air_frame() * kAirFramePs < sfd + 40 * kAirFramePs) {
        uint8_t pair[kPairBytes];
        const int64_t frame = ingress.air_frame();
        ingress.pair(pair);
        const int64_t before = egress.counters().min_slack_ps;
        egress.pair(pair, true, ingress.air_frame_start_ps(frame) + decoder_start);

        // One frame is in flight at a time
        if (egress.counters().min_slack_ps < before && out.size() < offsets.size())
            worst_offset = offsets[out.size()];
        for (auto &f : egress.take_frames()) out.push_back(std::move(f));
    }
    for (const auto &r : ingress.records()) wait_max = std::max<int64_t>(wait_max, r.wait);
    Spread spread;
    const auto &records = ingress.records();
    for (size_t i = 0; i < out.size() && i < records.size(); ++i)
        spread.add(out[i].sfd_ps - records[i].start_ps);
    const auto &ec = egress.counters();
    const int64_t residence = release_delay_ps - kDecoderDelayPs - ec.min_slack_ps;
    std::printf("| Figure | Value |\n|---|---|\n");
    std::printf("| frames | %d |\n", count);
    std::printf("| frames out, late bytes or delimiters | %zu, %llu |\n", out.size(), (unsigned long long)ec.late);
    std::printf("| latency, min to max | %.4f to %.4f us, spread %.3f ns |\n", spread.min / 1e6, spread.max / 1e6,
                spread.span_ns());
    std::printf("| largest ingress wait | %.3f us |\n", wait_max * kWaitLsbPs / 1e6);
    std::printf("| least slack, decoder output to port | %.3f us, delimiter %.3f us into the air frame |\n",
                ec.min_slack_ps / 1e6, worst_offset / 1e6);
    std::printf("| longest byte residence it implies | %.3f us |\n", residence / 1e6);
    return ec.late == 0 && out.size() == size_t(count) &&
           spread.span_ns() < (kSysCyclePs + kWaitLsbPs) / 1000.0;
}

bool losses(uint64_t seed) {
    std::printf("\n## Uncorrectable pairs in mixed traffic, seed %llu\n\n", (unsigned long long)seed);
    std::mt19937_64 rng(seed);
    std::mt19937_64 channel(seed + 7);
    Link link;
    int64_t sfd = 6 * kAirFramePs;
    for (int i = 0; i < 6000; ++i) {
        int length;
        const int pick = int(rng() % 20);
        if (pick == 0) length = 8 + int(rng() % 56);
        else if (pick == 1) length = kFrameMax + 1 + int(rng() % 1000);
        else if (pick < 5) length = 64 + int(rng() % 64);
        else length = 64 + int(rng() % 3000);
        auto bytes = random_frame(rng, length);
        if (pick == 5) bytes[length / 2] ^= 0x10;
        link.push({bytes, sfd});
        sfd += (length + kPortGapBytes + 1) * kEthBytePs + int64_t(rng() % 4000000);
    }
    uint64_t hits = 0;
    while (link.ingress.air_frame() * kAirFramePs < sfd + 40 * kAirFramePs) {
        const bool hit = link.ingress.air_frame() > 10 && channel() % 40 == 0;
        if (link.ingress.air_frame() % 3000 == 1500) {
            link.fade(30);
            continue;
        }
        hits += hit;
        link.step(&channel, hit ? 12 : 0);
    }

    std::vector<Match> matches;
    uint64_t unmatched = 0;
    const bool order = match_frames(link, matches, unmatched);
    uint64_t good = 0, marked = 0, unmarked = 0;
    for (const auto &frame : link.out) {
        if (frame.end == EgressEnd::good) {
            ++good;
        } else {
            ++marked;
            if (frame.error_from < 0 || frame.fcs_good) ++unmarked;
        }
    }
    const auto &ic = link.ingress.counters();
    const auto &ec = link.egress.counters();
    std::printf("| Counter | Value |\n|---|---|\n");
    std::printf("| pairs made uncorrectable (12 byte errors in one codeword) | %llu |\n", (unsigned long long)hits);
    std::printf("| of these decoded to a wrong codeword | %llu |\n", (unsigned long long)link.miscorrected);
    std::printf("| ingress frames, forwarded, runts, oversize, overflow, FCS errors | %llu, %llu, %llu, %llu, %llu, %llu |\n",
                (unsigned long long)ic.frames, (unsigned long long)ic.forwarded, (unsigned long long)ic.runts,
                (unsigned long long)ic.oversize, (unsigned long long)ic.overflow, (unsigned long long)ic.fcs_errors);
    std::printf("| signal fades of 30 air frames, receivers reset after each | %llu |\n", (unsigned long long)link.fades);
    std::printf("| egress pairs, pairs lost | %llu, %llu |\n", (unsigned long long)ec.pairs, (unsigned long long)ec.pairs_lost);
    std::printf("| egress frames, FCS errors, aborted, dropped, cut | %llu, %llu, %llu, %llu, %llu |\n",
                (unsigned long long)ec.frames, (unsigned long long)ec.fcs_errors, (unsigned long long)ec.aborted,
                (unsigned long long)ec.dropped, (unsigned long long)ec.cut);
    std::printf("| egress chunks dropped, format errors, late | %llu, %llu, %llu |\n",
                (unsigned long long)ec.chunks_dropped, (unsigned long long)ec.format_errors, (unsigned long long)ec.late);
    std::printf("| port frames matched to ingress frames in order | %zu of %zu |\n", matches.size(), link.out.size());
    std::printf("| port frames that are no ingress frame, or no prefix of one ended with TX_ER | %llu |\n",
                (unsigned long long)unmatched);
    std::printf("| aborted or cut frames without TX_ER or with a good FCS | %llu |\n", (unsigned long long)unmarked);
    std::printf("| forwarded frames that never reached the port | %llu |\n",
                (unsigned long long)(ic.forwarded - good - marked));
    return order && unmatched == 0 && ec.late == 0 && ic.stalls == 0 && unmarked == 0 &&
           ec.aborted + ec.cut == marked && ec.frames == good;
}

}  // namespace

int main(int argc, char **argv) {
    uint64_t seed = 1;
    for (int i = 1; i + 1 < argc; i += 2) {
        const std::string key = argv[i];
        if (key == "--seed") seed = std::strtoull(argv[i + 1], nullptr, 0);
        else if (key == "--release-delay-us") release_delay_ps = std::llround(std::atof(argv[i + 1]) * 1e6);
        else {
            std::fprintf(stderr, "fec_payload: unknown option %s\n", argv[i]);
            return 2;
        }
    }
    if (argc % 2 == 0) {
        std::fprintf(stderr, "fec_payload: options come in pairs\n");
        return 2;
    }
    std::printf("fec_payload: seed %llu, release delay %.1f us, decoder delay %.1f us\n", (unsigned long long)seed,
                release_delay_ps / 1e6, kDecoderDelayPs / 1e6);
    const bool rate_pass = rates(seed);
    const bool latency_pass = latency(seed);
    const bool long_pass = long_frames();
    const bool loss_pass = losses(seed);
    std::printf("\nfec_payload: rates %s, latency %s, long frames %s, losses %s\n", rate_pass ? "pass" : "FAIL",
                latency_pass ? "pass" : "FAIL", long_pass ? "pass" : "FAIL", loss_pass ? "pass" : "FAIL");
    return rate_pass && latency_pass && long_pass && loss_pass ? 0 : 1;
}
