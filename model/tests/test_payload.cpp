// Payload path: chunk format, ingress rules, egress drops and aborts, latency through the whole byte chain
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "bedrock/framing.h"
#include "bedrock/payload.h"
#include "bedrock/rs.h"
#include "check.h"

using namespace bedrock;

namespace {

constexpr int64_t kNs = 1000;
constexpr int64_t kUs = 1000000;
constexpr int64_t kFramePs = 8900 * kNs;
constexpr int64_t kFrontEnd = 1 * kUs;            // A of the latency budget
constexpr int64_t kRelease = 120600 * kNs;        // D
constexpr int64_t kFixedLatency = 4 * kFramePs + kFrontEnd + kRelease;   // 157.2 us

// Take time of pair byte t from the start of its air frame
int64_t take_offset(int t) { return (16 + (4 * (t / 2)) / 3) * 25 * kNs; }

// CRC-32 of IEEE 802.3, bitwise
uint32_t crc(const std::vector<uint8_t> &bytes, size_t length) {
    uint32_t c = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        c ^= bytes[i];
        for (int b = 0; b < 8; ++b) c = (c >> 1) ^ (0xEDB88320u & (0u - (c & 1)));
    }
    return ~c;
}

std::vector<uint8_t> make_frame(std::mt19937_64 &rng, int length) {
    std::vector<uint8_t> bytes(length);
    for (auto &b : bytes) b = static_cast<uint8_t>(rng());
    if (length >= 4 && length <= kFrameMax) {
        const uint32_t c = crc(bytes, length - 4);
        for (int i = 0; i < 4; ++i) bytes[length - 4 + i] = static_cast<uint8_t>(c >> (8 * i));
    }
    return bytes;
}

// A frame rebuilt from the pairs by the document's placement rules
struct Parsed {
    std::vector<uint8_t> bytes;
    uint16_t wait = 0;
    int64_t first_frame = -1;     // air frame of the first chunk
    int first_byte = -1;          // pair byte of the first frame byte (header + 3)
    std::vector<int64_t> chunk_frames;   // air frame of every chunk, in order
    std::vector<int> chunk_bytes;        // frame bytes in every chunk
    std::vector<int> chunk_start;        // pair byte of every chunk's first frame byte
    int64_t leave_ps = 0;         // take of its last byte or of the cut marker
    bool cut = false;
    bool complete = false;
};

struct Parser {
    std::vector<Parsed> frames;
    bool in_frame = false;
    bool cut_pending = false;     // 9,216 bytes of a cut frame seen, marker not yet
    long violations = 0;
    std::string first_violation;

    void fail(const std::string &what) {
        if (!violations++) first_violation = what;
    }

    void pair(const uint8_t *pair, int64_t frame, int64_t air_start) {
        int p = 0;
        bool idle_seen_in_frame = false;
        while (p < kPairBytes) {
            const uint8_t h = pair[p];
            if (h == kIdleHeader) {
                if (in_frame && !cut_pending) idle_seen_in_frame = true;
                ++p;
                continue;
            }
            if (idle_seen_in_frame) fail("idle bytes between chunks of a frame inside a pair");
            if (h == kCutHeader) {
                if (!cut_pending) fail("cut marker without a cut frame");
                frames.back().leave_ps = air_start + take_offset(p);
                frames.back().complete = true;
                cut_pending = false;
                in_frame = false;
                ++p;
                continue;
            }
            if (cut_pending) fail("chunk where the cut marker is due");
            const bool last = h & 0x80;
            const int length = h & 0x7F;
            const bool first = !in_frame;
            if (first && p == 0) fail("first chunk at pair byte 0");
            const int extra = first ? 2 : 0;
            if (p + 1 + extra + length > kPairBytes) {
                fail("chunk crosses the pair end");
                return;
            }
            if (first) {
                frames.push_back({});
                frames.back().wait = static_cast<uint16_t>((pair[p + 1] << 8) | pair[p + 2]);
                frames.back().first_frame = frame;
                frames.back().first_byte = p + 3;
                in_frame = true;
            }
            Parsed &f = frames.back();
            f.bytes.insert(f.bytes.end(), pair + p + 1 + extra, pair + p + 1 + extra + length);
            f.chunk_frames.push_back(frame);
            f.chunk_bytes.push_back(length);
            f.chunk_start.push_back(p + 1 + extra);
            p += 1 + extra + length;
            if (last) {
                f.leave_ps = air_start + take_offset(p - 1);
                f.complete = true;
                in_frame = false;
            } else if (static_cast<int>(f.bytes.size()) == kFrameMax) {
                f.cut = true;
                cut_pending = true;
            } else if (static_cast<int>(f.bytes.size()) > kFrameMax) {
                fail("frame longer than 9,216 bytes");
            }
        }
    }
};

// Ingress to egress through RS, interleaver, scrambler and mapping on both streams
struct Link {
    Ingress ingress;
    Egress egress;
    FrameTransmitter tx[2] = {FrameTransmitter({0}), FrameTransmitter({1})};
    FrameReceiver rx[2] = {FrameReceiver({0}), FrameReceiver({1})};
    Parser parser;
    std::vector<EgressFrame> out;
    std::vector<std::vector<uint8_t>> pairs;      // as sent, per air frame
    std::vector<int64_t> lost;                    // air frames whose pair is made uncorrectable
    long flag_mismatch = 0;

    explicit Link(int64_t air_phase = 0) : ingress(IngressConfig{air_phase, kIngressFifoBytes}) {}

    void step() {
        const int64_t frame = ingress.air_frame();
        const int64_t air_start = ingress.air_frame_start_ps(frame);
        uint8_t pair[kPairBytes], message[2][kRsK], decoded[2][kRsN];
        ingress.pair(pair);
        pairs.emplace_back(pair, pair + kPairBytes);
        parser.pair(pair, frame, air_start);
        split_pair(pair, message[0], message[1]);
        bool whole = true, ok = true;
        for (int s = 0; s < 2; ++s) {
            uint8_t codeword[kRsN];
            QamSymbol symbols[kAirFrameSymbols];
            rs_encode(message[s], codeword);
            // twelve corrupted bytes make the codeword uncorrectable
            if (s == 1 && std::find(lost.begin(), lost.end(), frame) != lost.end())
                for (int i = 0; i < 60; i += 5) codeword[i] ^= 0xA5;
            tx[s].frame(codeword, symbols);
            whole = rx[s].frame(symbols, decoded[s]) && whole;
            const RsDecodeResult result = rs_decode(decoded[s]);
            ok = ok && !result.uncorrectable;
        }
        if (whole) {
            const int64_t source = frame - 4;
            const bool expect_lost = std::find(lost.begin(), lost.end(), source) != lost.end();
            if (ok == expect_lost) ++flag_mismatch;
            merge_pair(decoded[0], decoded[1], pair);
            egress.pair(pair, ok, air_start + kFrontEnd);
        }
        for (auto &f : egress.take_frames()) out.push_back(std::move(f));
    }
};

int64_t ceil_to_cycle(int64_t t) { return (t + kSysCyclePs - 1) / kSysCyclePs * kSysCyclePs; }

}  // namespace

int main() {
    check::Suite suite("test_payload");
    std::mt19937_64 rng(478);

    // The document's example: 300 bytes, SFD 3.0 us into air frame 2 of an idle link
    {
        Ingress ingress;
        const std::vector<uint8_t> frame = make_frame(rng, 300);
        ingress.push({frame, 2 * kFramePs + 3000 * kNs});
        std::vector<std::vector<uint8_t>> pairs;
        for (int f = 0; f < 5; ++f) {
            uint8_t pair[kPairBytes];
            ingress.pair(pair);
            pairs.emplace_back(pair, pair + kPairBytes);
        }
        std::vector<uint8_t> expect2(kPairBytes, 0), expect3(kPairBytes, 0);
        expect2[218] = 0x7F;
        expect2[219] = 0x06;
        expect2[220] = 0x90;
        std::copy(frame.begin(), frame.begin() + 127, expect2.begin() + 221);
        expect2[348] = 0x7F;
        std::copy(frame.begin() + 127, frame.begin() + 254, expect2.begin() + 349);
        expect2[476] = 0x01;
        expect2[477] = frame[254];
        expect3[0] = 0xAD;
        std::copy(frame.begin() + 255, frame.end(), expect3.begin() + 1);
        const std::vector<uint8_t> idle(kPairBytes, 0);
        suite.expect(pairs[0] == idle && pairs[1] == idle && pairs[4] == idle, "pairs 0, 1 and 4 are idle");
        suite.expect(pairs[2] == expect2, "pair 2: idle to 217, 7F 06 90 + bytes 0..126, 7F + 127..253, 01 + byte 254");
        suite.expect(pairs[3] == expect3, "pair 3: AD + bytes 255..299, then idle");
        const IngressRecord &record = ingress.records().at(0);
        suite.expect(record.wait == 0x0690 && record.first_air_frame == 2, "wait 0x0690 (1.050 us) in air frame 2");
        suite.expect(record.first_take_ps == 2 * kFramePs + 4050 * kNs, "first byte taken at 4.050 us");
        const IngressCounters &c = ingress.counters();
        suite.expect(c.frames == 1 && c.forwarded == 1 && c.chunks == 4 && c.stalls == 0,
                     "counters: 1 frame forwarded in 4 chunks, no stall");
        suite.expect(c.idle_bytes == 5 * 478 - 300 - 4 - 2, "idle bytes counted (" + std::to_string(c.idle_bytes) + ")");
    }

    // Runts, the smallest frame, the cut at 9,216 and the largest whole frame
    {
        Link link;
        const int lengths[] = {63, 64, 10000, 9216, 1, 65};
        int64_t sfd = 5 * kUs;
        std::vector<std::vector<uint8_t>> frames;
        for (int length : lengths) {
            frames.push_back(make_frame(rng, length));
            link.ingress.push({frames.back(), sfd});
            sfd += (length + 20) * 8 * kNs + 40 * kUs;
        }
        for (int f = 0; f < 80; ++f) link.step();
        const IngressCounters &c = link.ingress.counters();
        suite.expect(c.runts == 2 && c.oversize == 1 && c.forwarded == 4 && c.frames == 6,
                     "ingress: 2 runts dropped, 1 frame cut, 4 forwarded (" + std::to_string(c.runts) + ", " +
                         std::to_string(c.oversize) + ", " + std::to_string(c.forwarded) + ")");
        const auto &records = link.ingress.records();
        suite.expect(records.size() == 6 && records[0].fate == IngressFate::runt && records[4].fate == IngressFate::runt &&
                         records[2].fate == IngressFate::cut && records[3].fate == IngressFate::forwarded,
                     "ingress records: runt, forwarded, cut, forwarded, runt, forwarded");
        const auto &parsed = link.parser.frames;
        suite.expect(link.parser.violations == 0, "placement rules hold (" + link.parser.first_violation + ")");
        suite.expect(parsed.size() == 4 && parsed[0].bytes == frames[1] && parsed[2].bytes == frames[3] &&
                         parsed[3].bytes == frames[5],
                     "on the air: the 64, 9,216 and 65-byte frames whole, runts absent");
        suite.expect(parsed.size() == 4 && parsed[1].cut && parsed[1].complete &&
                         std::equal(parsed[1].bytes.begin(), parsed[1].bytes.end(), frames[2].begin()) &&
                         parsed[1].bytes.size() == 9216,
                     "on the air: the 10,000-byte frame as 9,216 bytes without a last flag, then the cut marker 0x80");

        // egress: the 64-byte frame, the first after lock, passes; the cut frame ends with TX_ER
        const EgressCounters &e = link.egress.counters();
        int good = 0, cut = 0;
        bool cut_ok = false;
        for (const EgressFrame &f : link.out) {
            if (f.end == EgressEnd::good) {
                ++good;
                if (f.bytes != frames[1] && f.bytes != frames[3] && f.bytes != frames[5]) good = -100;
            }
            if (f.end == EgressEnd::cut) {
                ++cut;
                std::vector<uint8_t> head(frames[2].begin(), frames[2].begin() + 9216);
                const uint32_t c = ~crc(head, 9216);
                cut_ok = f.bytes.size() == 9220 && std::equal(head.begin(), head.end(), f.bytes.begin()) &&
                         f.error_from == 9216 && !f.fcs_good;
                for (int i = 0; i < 4; ++i) cut_ok = cut_ok && f.bytes[9216 + i] == static_cast<uint8_t>(c >> (8 * i));
            }
        }
        suite.expect(e.chunks_dropped == 0 && good == 3, "egress: the 64-byte frame, the first after lock, and the 9,216 "
                                                         "and 65-byte frames pass whole (" + std::to_string(good) + ")");
        suite.expect(cut == 1 && e.cut == 1 && cut_ok,
                     "egress: the cut frame ends after 9,216 bytes with four complement FCS bytes under TX_ER");
        suite.expect(e.format_errors == 0 && e.late == 0, "egress: no format error and nothing late");
    }

    // Wait field saturates: a frame that waited 100 us for the first air frame
    {
        Ingress ingress(IngressConfig{100 * kUs, kIngressFifoBytes});
        ingress.push({make_frame(rng, 200), 0});
        uint8_t pair[kPairBytes];
        ingress.pair(pair);
        int p = 0;
        while (p < kPairBytes && pair[p] == 0) ++p;
        suite.expect(p < kPairBytes - 2 && pair[p] == 0x7F && pair[p + 1] == 0xFF && pair[p + 2] == 0xFF,
                     "a wait above 0xFFFF units is sent as FF FF");
        suite.expect(ingress.records().at(0).wait == 0xFFFF, "the record holds the saturated wait");
    }

    // Random traffic through the whole chain: placement rules, waits, content and constant latency
    {
        Link link;
        std::vector<std::vector<uint8_t>> frames;
        std::vector<int64_t> sfds;
        int64_t sfd = 3 * kUs;
        const long air_frames = 900;
        while (sfd < (air_frames - 60) * kFramePs) {
            const int pick = static_cast<int>(rng() % 20);
            int length = pick == 0 ? static_cast<int>(1 + rng() % 63)
                         : pick == 1 ? kFrameMax
                         : pick == 2 ? static_cast<int>(kFrameMax + 1 + rng() % 2000)
                         : pick < 6 ? 1518
                                    : static_cast<int>(64 + rng() % 1455);
            frames.push_back(make_frame(rng, length));
            if (rng() % 10 == 0) frames.back()[length / 2] ^= 1;   // bad FCS, still carried
            sfds.push_back(sfd);
            link.ingress.push({frames.back(), sfd});
            const int64_t gap = rng() % 3 == 0 ? 0 : static_cast<int64_t>(rng() % (40 * kUs));
            sfd += (length + 20) * 8 * kNs + gap + static_cast<int64_t>(rng() % 8000);
        }
        for (long f = 0; f < air_frames; ++f) link.step();
        const Parser &parser = link.parser;
        suite.expect(parser.violations == 0, "random traffic: placement rules hold (" +
                                                 std::to_string(parser.violations) + " violations, " +
                                                 parser.first_violation + ")");
        suite.expect(link.flag_mismatch == 0, "random traffic: every codeword decoded");

        // content and waits against the ingress records
        const auto &records = link.ingress.records();
        size_t next = 0;
        long content_bad = 0, wait_bad = 0, start_bad = 0, compared = 0;
        int64_t previous_leave = 0;
        for (size_t i = 0; i < records.size() && next < parser.frames.size(); ++i) {
            const IngressRecord &r = records[i];
            if (r.fate != IngressFate::forwarded && r.fate != IngressFate::cut) continue;
            const Parsed &p = parser.frames[next++];
            if (!p.complete) break;
            const size_t n = std::min<size_t>(frames[i].size(), kFrameMax);
            if (p.bytes.size() != n || !std::equal(p.bytes.begin(), p.bytes.end(), frames[i].begin())) ++content_bad;
            if (p.cut != (frames[i].size() > static_cast<size_t>(kFrameMax))) ++content_bad;
            const int64_t start = std::max(sfds[i], previous_leave);
            if (r.start_ps != start) ++start_bad;
            const int64_t take = link.ingress.air_frame_start_ps(p.first_frame) + take_offset(p.first_byte);
            const int64_t wait = std::min<int64_t>(0xFFFF, (take - start) / kWaitLsbPs);
            if (p.wait != wait || r.wait != wait) ++wait_bad;
            previous_leave = p.leave_ps;
            ++compared;
        }
        suite.expect(compared > 200 && content_bad == 0, "random traffic: " + std::to_string(compared) +
                                                             " frames on the air equal their input (" +
                                                             std::to_string(content_bad) + " wrong)");
        suite.expect(start_bad == 0, "start time is the SFD or the time the previous frame left the head (" +
                                         std::to_string(start_bad) + " wrong)");
        suite.expect(wait_bad == 0, "wait = floor((T(f, p + 3) - a) / 0.625 ns) in the chunk and the record (" +
                                        std::to_string(wait_bad) + " wrong)");

        // port: content and latency
        long port_bad = 0, latency_bad = 0, spacing_bad = 0, good = 0;
        int64_t lowest = INT64_MAX, highest = INT64_MIN;
        int64_t previous_sfd = INT64_MIN / 2;
        size_t previous_length = 0;
        bool branch_seen[5] = {};
        std::vector<size_t> index;
        for (size_t i = 0; i < records.size(); ++i)
            if (records[i].fate == IngressFate::forwarded || records[i].fate == IngressFate::cut) index.push_back(i);
        size_t k = 0;
        for (const EgressFrame &f : link.out) {
            if (k >= index.size()) break;
            const size_t i = index[k++];
            const IngressRecord &r = records[i];
            const std::vector<uint8_t> &in = frames[i];
            if (f.end == EgressEnd::good) {
                if (f.bytes != in || f.fcs_good != (crc(in, in.size() - 4) == (uint32_t(in[in.size() - 4]) |
                                                                                uint32_t(in[in.size() - 3]) << 8 |
                                                                                uint32_t(in[in.size() - 2]) << 16 |
                                                                                uint32_t(in[in.size() - 1]) << 24)))
                    ++port_bad;
                ++good;
            } else if (f.end != EgressEnd::cut || in.size() <= static_cast<size_t>(kFrameMax)) {
                ++port_bad;
            }
            const int64_t excess = f.sfd_ps - r.start_ps - kFixedLatency;
            lowest = std::min(lowest, excess);
            highest = std::max(highest, excess);
            if (excess < 0 || excess >= kSysCyclePs + kWaitLsbPs || f.sfd_ps % kSysCyclePs != 0) ++latency_bad;
            if (f.sfd_ps < previous_sfd + static_cast<int64_t>(previous_length + 20) * 8 * kNs) ++spacing_bad;
            previous_sfd = f.sfd_ps;
            previous_length = f.bytes.size();
            if (k - 1 < parser.frames.size()) branch_seen[(parser.frames[k - 1].first_byte / 2) % 5] = true;
        }
        std::printf("random traffic: %ld good frames at the port, latency 157.2 us + %.4f to %.4f ns\n", good,
                    lowest / 1000.0, highest / 1000.0);
        suite.expect(good > 200 && port_bad == 0 && k == index.size(),
                     "random traffic: every forwarded frame leaves the port, good ones unchanged (" +
                         std::to_string(port_bad) + " wrong, " + std::to_string(index.size() - k) + " missing)");
        suite.expect(latency_bad == 0, "random traffic: SFD out - start = 157.2 us + [0, 8.625 ns) on a clk_sys edge (" +
                                           std::to_string(latency_bad) + " outside)");
        suite.expect(spacing_bad == 0, "port SFDs at least 8 ns x (n + 20) apart");
        suite.expect(link.egress.counters().late == 0 && link.egress.counters().format_errors == 0 &&
                         link.ingress.counters().stalls == 0,
                     "random traffic: no stall, nothing late, no format error");
        suite.expect(branch_seen[0] && branch_seen[1] && branch_seen[2] && branch_seen[3] && branch_seen[4],
                     "first bytes on every interleaver branch");
    }

    // Overflow: 9,216-byte frames back to back at line rate fill the FIFO; a frame is refused when
    // the FIFO holds more than 7,168 bytes at its SFD
    {
        Link link;
        std::vector<int64_t> sfds;
        int64_t sfd = 2 * kUs;
        for (int i = 0; i < 40; ++i) {
            const int length = i % 3 == 2 ? 1500 : kFrameMax;
            link.ingress.push({make_frame(rng, length), sfd});
            sfds.push_back(sfd);
            sfd += (length + 20) * 8 * kNs;
        }
        for (int f = 0; f < 300; ++f) link.step();
        const auto &records = link.ingress.records();
        // FIFO fill at a time: bytes of admitted frames arrived, less frame bytes taken
        std::vector<int64_t> takes;
        for (const Parsed &p : link.parser.frames)
            for (size_t c = 0; c < p.chunk_start.size(); ++c)
                for (int b = 0; b < p.chunk_bytes[c]; ++b)
                    takes.push_back(link.ingress.air_frame_start_ps(p.chunk_frames[c]) + take_offset(p.chunk_start[c] + b));
        auto fill_at = [&](int64_t t) {
            int64_t arrived = 0, taken = 0;
            for (const IngressRecord &r : records) {
                if (r.fate == IngressFate::overflow || r.sfd_ps >= t) continue;
                arrived += std::min<int64_t>(std::min<int64_t>((t - r.sfd_ps) / (8 * kNs), r.length), kFrameMax);
            }
            for (int64_t take : takes) taken += take <= t;
            return arrived - taken;
        };
        int refused = 0, admitted = 0, wrong = 0;
        std::string first_wrong;
        for (const IngressRecord &r : records) {
            const int64_t fill = fill_at(r.sfd_ps);
            const bool refuse = r.fate == IngressFate::overflow;
            (refuse ? refused : admitted) += 1;
            if (r.fate == IngressFate::pending || (refuse && fill <= 7168 - 8) || (!refuse && fill > 7168 + 8)) {
                if (!wrong++)
                    first_wrong = ", first at SFD " + std::to_string(r.sfd_ps / 1000) + " ns " +
                                  (refuse ? "refused" : "admitted") + " with " + std::to_string(fill) + " bytes";
            }
        }
        suite.expect(wrong == 0, "a frame is refused exactly when the FIFO holds more than 7,168 bytes at its SFD (" +
                                     std::to_string(wrong) + " decided otherwise" + first_wrong + ")");
        suite.expect(refused > 0 && link.ingress.counters().overflow == static_cast<uint64_t>(refused),
                     "frames at line rate overflow the FIFO and are counted (" + std::to_string(refused) + " of 40, " +
                         std::to_string(admitted) + " admitted)");
        suite.expect(link.ingress.counters().stalls == 0 && link.parser.violations == 0, "overflow run: no stall, placement rules hold");
    }

    // Single frames stepped through the air frame: latency the same for every offset and branch
    {
        Link link(1234567);
        std::vector<int64_t> starts;
        const int count = 356;
        for (int i = 0; i < count; ++i) {
            // one frame every 3 air frames, offset stepping by 25.062 ns, lengths 64 to 963, so
            // each frame has left the FIFO before the next arrives
            const int64_t sfd = 1234567 + (3 * i + 2) * kFramePs + i * 25062;
            link.ingress.push({make_frame(rng, 64 + (i * 37) % 900), sfd});
            starts.push_back(sfd);
        }
        for (int f = 0; f < 3 * count + 12; ++f) link.step();
        int64_t lowest = INT64_MAX, highest = INT64_MIN;
        int branch_count[5] = {};
        long bad = 0;
        for (size_t j = 0; j < link.ingress.records().size(); ++j)
            if (link.ingress.records()[j].start_ps != starts[j]) ++bad;
        for (size_t j = 0; j < link.out.size(); ++j) {
            const EgressFrame &f = link.out[j];
            const int64_t excess = f.sfd_ps - starts[j] - kFixedLatency;
            lowest = std::min(lowest, excess);
            highest = std::max(highest, excess);
            if (excess < 0 || excess >= kSysCyclePs + kWaitLsbPs || f.end != EgressEnd::good) ++bad;
            if (j < link.parser.frames.size()) ++branch_count[(link.parser.frames[j].first_byte / 2) % 5];
        }
        std::printf("stepped offsets: %zu frames, latency 157.2 us + %.4f to %.4f ns, branches %d %d %d %d %d\n",
                    link.out.size(), lowest / 1000.0, highest / 1000.0, branch_count[0], branch_count[1],
                    branch_count[2], branch_count[3], branch_count[4]);
        suite.expect(link.out.size() == static_cast<size_t>(count) && bad == 0,
                     "every offset in the air frame: latency 157.2 us + [0, 8.625 ns) (" + std::to_string(bad) +
                         " outside)");
        bool all = true;
        for (int b = 0; b < 5; ++b) all = all && branch_count[b] > 20;
        suite.expect(all, "the stepped frames cover all five interleaver branches");
    }

    // Losses: a frame already on the port is aborted, one not yet started is dropped, continuation
    // chunks are dropped up to the next last chunk, and the next first chunk starts a frame
    {
        // cases: pair 16 of the long frame (on the port by then), pair 2 (not yet started), and the
        // second pair after the long frame's last one, among medium frames
        for (int which = 0; which < 3; ++which) {
            std::vector<std::vector<uint8_t>> frames;
            std::vector<int64_t> sfds;
            // a short frame, the first after lock, then a long frame, then medium frames
            int64_t sfd = 1 * kUs;
            const int lengths[] = {100, 9000, 700, 700, 700, 700, 700, 700, 700, 700, 700, 700, 700, 700};
            for (int length : lengths) {
                frames.push_back(make_frame(rng, length));
                sfds.push_back(sfd);
                sfd += (length + 20) * 8 * kNs + 2 * kUs;
            }
            // a clean run finds the long frame's air frames, the second run loses one pair
            int64_t lost = -1;
            Link link;
            for (int run = 0; run < 2; ++run) {
                link = Link();
                for (size_t j = 0; j < frames.size(); ++j) link.ingress.push({frames[j], sfds[j]});
                if (run == 1) link.lost.push_back(lost);
                for (int f = 0; f < 60; ++f) link.step();
                const Parsed &q = link.parser.frames.at(1);
                lost = which == 0 ? q.first_frame + 16 : which == 1 ? q.first_frame + 2 : q.chunk_frames.back() + 2;
            }
            lost = link.lost.at(0);
            const std::string tag = which == 0 ? "loss at pair 16 of a 9,000-byte frame"
                                    : which == 1 ? "loss at pair 2 of a 9,000-byte frame"
                                                 : "loss among medium frames";
            suite.expect(link.flag_mismatch == 0, tag + ": the corrupted codeword and only it is flagged");

            // expected: the long frame's bytes from pairs before the lost one
            const Parsed &p = link.parser.frames.at(1);
            size_t prefix = 0;
            for (size_t c = 0; c < p.chunk_frames.size(); ++c)
                if (p.chunk_frames[c] < lost) prefix += p.chunk_bytes[c];
            const int64_t sigma = link.ingress.air_frame_start_ps(p.first_frame + 4) + kFrontEnd;
            const int64_t release = ceil_to_cycle(sigma + take_offset(p.first_byte) - p.wait * kWaitLsbPs + kRelease);
            const int64_t lambda = link.ingress.air_frame_start_ps(lost + 4) + kFrontEnd + take_offset(0) + 2 * kFramePs;
            const bool started = release <= lambda;

            const EgressCounters &e = link.egress.counters();
            suite.expect(e.pairs_lost == 1, tag + ": one pair lost");
            bool long_seen = false, long_ok = false, long_good = false, short_good = false;
            int medium_good = 0, partial_good = 0;
            for (const EgressFrame &f : link.out) {
                if (f.end == EgressEnd::aborted) {
                    long_seen = true;
                    std::vector<uint8_t> head(frames[1].begin(), frames[1].begin() + prefix);
                    const uint32_t c = ~crc(head, prefix);
                    long_ok = f.bytes.size() == prefix + 4 && std::equal(head.begin(), head.end(), f.bytes.begin()) &&
                              f.error_from == static_cast<int>(prefix);
                    for (int i = 0; i < 4 && long_ok; ++i)
                        long_ok = f.bytes[prefix + i] == static_cast<uint8_t>(c >> (8 * i));
                } else if (f.end == EgressEnd::good) {
                    if (f.bytes == frames[0]) short_good = true;
                    else if (f.bytes == frames[1]) long_good = true;
                    else if (std::find(frames.begin() + 2, frames.end(), f.bytes) != frames.end()) ++medium_good;
                    else ++partial_good;
                }
            }

            // Frames that end before the lost pair or start after it pass, the rest that touch it are
            // lost. The chunks of the frame in progress across the lost pair that follow it are dropped.
            int expect_medium = 0, lost_frames = 0;
            for (size_t j = 1; j < link.parser.frames.size(); ++j) {
                const Parsed &q = link.parser.frames[j];
                if (!q.complete) break;
                const bool passes = q.chunk_frames.back() < lost || q.first_frame > lost;
                if (!passes) ++lost_frames;
                if (passes && j >= 2) ++expect_medium;
            }
            uint64_t expect_dropped = 0;
            for (const Parsed &q : link.parser.frames)
                if (q.first_frame <= lost)
                    for (int64_t f : q.chunk_frames) expect_dropped += f > lost;
            suite.expect(e.chunks_dropped == expect_dropped && e.format_errors == 0,
                         tag + ": " + std::to_string(e.chunks_dropped) + " chunks counted as dropped, " +
                             std::to_string(expect_dropped) + " expected, no format error");
            std::printf("%s: long frame started %d, prefix %zu bytes, %d frames touched the lost pair, %d medium "
                        "frames passed (expected %d)\n",
                        tag.c_str(), started, prefix, lost_frames, medium_good, expect_medium);
            if (which == 0) {
                suite.expect(started && prefix > 0 && prefix < 9000, tag + ": case set up as intended");
                suite.expect(long_seen && long_ok && e.aborted == 1 && e.dropped == 0,
                             tag + ": ended with the bytes of earlier pairs and four complement FCS bytes under TX_ER");
            } else if (which == 1) {
                suite.expect(!started && prefix > 0, tag + ": case set up as intended");
                suite.expect(!long_seen && !long_good && e.dropped == 1 && e.aborted == 0,
                             tag + ": frame not yet started is dropped without a trace and counted");
            } else {
                suite.expect(lost_frames >= 1 && prefix == 9000, tag + ": case set up as intended");
                suite.expect(long_good && e.aborted + e.dropped == 1, tag + ": the long frame passes whole, and the "
                                                                          "medium frame in the lost pair is ended");
            }
            suite.expect(short_good, tag + ": the first frame after lock passes");
            suite.expect(partial_good == 0, tag + ": no partial frame leaves the port as good");
            suite.expect(medium_good == expect_medium && expect_medium >= 7,
                         tag + ": frames not touching the lost pair pass (" +
                             std::to_string(medium_good) + " of " + std::to_string(expect_medium) + ")");
        }
    }

    // A first chunk ends the dropping: on an idle link the first frame after reset, after two lost
    // pairs and after a loss of lock passes whole at the fixed latency, and nothing is dropped
    {
        Link link;
        std::vector<std::vector<uint8_t>> frames;
        std::vector<int64_t> sfds;
        auto add = [&](int length, int64_t sfd) {
            frames.push_back(make_frame(rng, length));
            sfds.push_back(sfd);
            link.ingress.push({frames.back(), sfd});
        };
        add(200, 2 * kUs);
        link.lost = {10, 11};
        int64_t sfd = 12 * kFramePs + 100 * kUs;
        for (int i = 0; i < 7; ++i) {
            add(64 + 37 * i, sfd);
            sfd += (64 + 37 * i + 20) * 8 * kNs + 5 * kUs;
        }
        for (int f = 0; f < 60; ++f) link.step();
        link.egress.lose_lock(link.ingress.air_frame_start_ps(link.ingress.air_frame()) + kFrontEnd + 2 * kFramePs);
        sfd = link.ingress.air_frame_start_ps(link.ingress.air_frame()) + 40 * kUs;
        for (int i = 0; i < 2; ++i) {
            add(300 - 100 * i, sfd);
            sfd += 20 * kUs;
        }
        for (int f = 0; f < 30; ++f) link.step();

        long wrong = 0;
        for (size_t j = 0; j < link.out.size() && j < frames.size(); ++j) {
            const EgressFrame &f = link.out[j];
            const int64_t excess = f.sfd_ps - sfds[j] - kFixedLatency;
            if (f.end != EgressEnd::good || f.bytes != frames[j] || excess < 0 || excess >= kSysCyclePs + kWaitLsbPs)
                ++wrong;
        }
        const EgressCounters &e = link.egress.counters();
        suite.expect(link.flag_mismatch == 0 && e.pairs_lost == 2, "first frames: two idle pairs lost");
        suite.expect(link.out.size() == frames.size() && wrong == 0,
                     "first frames: " + std::to_string(link.out.size()) + " of " + std::to_string(frames.size()) +
                         " frames whole at 157.2 us + [0, 8.625 ns), the first after reset, after the lost pairs "
                         "and after the loss of lock among them (" + std::to_string(wrong) + " wrong)");
        suite.expect(e.chunks_dropped == 0 && e.dropped == 0 && e.format_errors == 0,
                     "first frames: no chunk dropped (" + std::to_string(e.chunks_dropped) + ")");
    }

    // After a lost pair, a chunk at pair byte 0 and a chunk after one without the last flag are
    // continuation chunks and are dropped, and a first chunk right after the last one starts a frame
    {
        Egress egress;
        const int64_t stamp = 20 * kFramePs;
        uint8_t pair[kPairBytes] = {};
        egress.pair(pair, false, stamp);
        const std::vector<uint8_t> rest = make_frame(rng, 132), frame = make_frame(rng, 64);
        pair[0] = 0x7F;
        std::copy(rest.begin(), rest.begin() + 127, pair + 1);
        pair[128] = 0x85;
        std::copy(rest.begin() + 127, rest.end(), pair + 129);
        pair[134] = 0xC0;
        pair[135] = 0x00;
        pair[136] = 0x40;
        std::copy(frame.begin(), frame.end(), pair + 137);
        egress.pair(pair, true, stamp + kFramePs);
        const std::vector<EgressFrame> out = egress.take_frames();
        const int64_t release = stamp + kFramePs + pair_byte_offset_ps(137) - 0x40 * kWaitLsbPs + kReleaseDelayPs;
        const EgressCounters &e = egress.counters();
        suite.expect(e.chunks_dropped == 2 && e.format_errors == 0,
                     "after a lost pair: the two continuation chunks dropped (" + std::to_string(e.chunks_dropped) + ")");
        suite.expect(out.size() == 1 && out[0].end == EgressEnd::good && out[0].bytes == frame &&
                         out[0].sfd_ps == ceil_to_cycle(release),
                     "after a lost pair: the first chunk after the last one starts a frame, released on time");
    }

    // Loss of lock ends the frame in progress like a lost pair
    {
        Link link;
        const std::vector<uint8_t> ahead = make_frame(rng, 80), frame = make_frame(rng, 9216);
        link.ingress.push({ahead, 1 * kUs});
        link.ingress.push({frame, 5 * kUs});
        for (int f = 0; f < 22; ++f) link.step();
        link.egress.lose_lock(link.ingress.air_frame_start_ps(link.ingress.air_frame()) + kFrontEnd + 2 * kFramePs);
        for (auto &f : link.egress.take_frames()) link.out.push_back(std::move(f));
        const EgressCounters &e = link.egress.counters();
        suite.expect(link.out.size() == 2 && link.out[0].end == EgressEnd::good && link.out[0].bytes == ahead,
                     "the 80-byte frame ahead of the loss of lock passes");
        suite.expect(link.out.size() == 2 && link.out[1].end == EgressEnd::aborted && e.aborted == 1 &&
                         link.out[1].error_from == static_cast<int>(link.out[1].bytes.size()) - 4,
                     "lose_lock aborts the frame on the port with TX_ER on its last four bytes");
    }

    return suite.finish();
}
