// The board around bedrock_top with its register map, frames and result bookkeeping
#include "board.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstring>

#include "Vtop_tb.h"
#include "bedrock/payload.h"

namespace top {

const char *yes(bool value) { return value ? "yes" : "no"; }

// ---------------------------------------------------------------------------------------------
// Probes on clk_sys
// ---------------------------------------------------------------------------------------------

static std::vector<std::string> paths(const std::string &tail) {
    return {"TOP.top_tb.dut." + tail, "top_tb.dut." + tail};
}

SysWatch::SysWatch() {
    clock_ = find_probe(paths("clk_sys"));
    in_reset_ = find_probe(paths("host.domain_in_reset"));
    select_ = find_probe(paths("host.bus_select"));
    rst_sys_ = find_probe(paths("host.rst_sys"));
    rst_host_ = find_probe(paths("host.rst_host"));
}

void SysWatch::observe(Time now) {
    if (!enabled || !clock_.found()) return;
    const uint64_t level = clock_.read();
    if (level && !last_) {
        SysEdge edge;
        edge.time = now;
        edge.in_reset = in_reset_.read();
        edge.select = select_.read();
        edge.rst_sys = rst_sys_.read();
        edge.rst_host = rst_host_.read();
        edges.push_back(edge);
    }
    last_ = level;
}

// ---------------------------------------------------------------------------------------------
// Board
// ---------------------------------------------------------------------------------------------

Board::Board(int argc, char **argv, const BoardConfig &board_config)
    : sim(argc, argv),
      ref_clk(&sim.pins()->ref_clk, 8e6 / (1 + board_config.ref_ppm * 1e-6), 1000 * kPs),
      dac_clk(&sim.pins()->dac_clk, 12.5e6, 3300 * kPs),
      rgmii(sim, 8e6 / (1 + board_config.rxc_ppm * 1e-6), 2100 * kPs),
      sink(sim),
      dac(sim, 3300 * kPs, 12.5e6),
      air(sim, dac, board_config.air),
      host(sim),
      mdio(sim),
      random(board_config.seed),
      config(board_config) {
    ref_clk.set_wander(config.ref_wander_ns * kNs, config.ref_wander_hz);
    rgmii.set_wander(config.rxc_wander_ns * kNs, config.rxc_wander_hz);
    sim.add(&ref_clk);
    sim.add(&dac_clk);
    sim.add(&rgmii);
    sim.add(static_cast<Agent *>(&sink));
    sim.add(static_cast<Monitor *>(&sink));
    sim.add(&dac);
    sim.add(&air);
    sim.add(&mdio);
    sim.add(&watch);
}

uint32_t Board::expect_read(Checks &checks, uint16_t address, const char *name) {
    const HostResult r = read(address);
    checks.check(r.ok(), "read of %s (0x%04X) ends with status 0x%02X", name, address, r.status);
    return r.data;
}

void Board::expect_value(Checks &checks, uint16_t address, uint32_t mask, uint32_t value, const char *name) {
    const HostResult r = read(address);
    checks.check(r.ok() && (r.data & mask) == value, "%s (0x%04X) reads 0x%08X with status 0x%02X, expected 0x%08X under mask 0x%08X",
                 name, address, r.data, r.status, value, mask);
}

bool Board::expect_write(Checks &checks, uint16_t address, uint32_t data, const char *name) {
    write(address, data);
    const HostResult r = read(reg::HOST_STATUS);
    const bool ok = r.ok() && !(r.data & 2);
    checks.check(ok, "write of 0x%08X to %s (0x%04X): HOST_STATUS 0x%08X, status 0x%02X", data, name, address, r.data,
                 r.status);
    if (r.data & 2) write(reg::HOST_STATUS, 2);
    return ok;
}

bool Board::bring_up(Checks &checks) {
    int refused = 0, bad_refusals = 0;
    HostResult r;
    while (sim.now() < 200 * kUs) {
        r = read(reg::ID);
        const bool in_reset = r.done() && r.error() && r.code() == 1;
        if (r.done() && !in_reset) break;
        ++refused;
        if (r.data != 0 || (!r.done() && r.status != 0)) ++bad_refusals;
    }
    port_up = r.handover;
    bool ok = checks.check(r.ok() && r.data == kId,
                           "first transfer that the port runs after power-on (after %d refused) reads 0x%08X "
                           "with status 0x%02X",
                           refused, r.data, r.status);
    checks.check(bad_refusals == 0, "%d refused transfers carried data or a status without DONE", bad_refusals);
    checks.note("host port runs commands from %.2f us, %d refused before (DONE 0 or code 1)", to_us(port_up), refused);

    // every domain out of reset
    Time limit = sim.now() + 200 * kUs;
    uint32_t status = 0x3C;
    while (sim.now() < limit) {
        const HostResult s = read(reg::RESET_STATUS);
        status = s.ok() ? s.data : 0xFFFFFFFF;
        if (status == 0) break;
        sim.run_for(2 * kUs);
    }
    ok = checks.check(status == 0, "every domain out of reset by %.1f us (RESET_STATUS 0x%08X)", to_us(sim.now()),
                      status) && ok;
    checks.note("RESET_STATUS clear at %.2f us", to_us(sim.now()));

    // transmit gearbox on the marker
    uint32_t started = 0;
    limit = sim.now() + 50 * kUs;
    while (sim.now() < limit) {
        const HostResult s = read(reg::DAC_STATUS);
        started = s.ok() ? (s.data & 1) : 0;
        if (started) break;
        sim.run_for(1 * kUs);
    }
    ok = checks.check(started == 1, "DAC gearbox started on the marker by %.1f us", to_us(sim.now())) && ok;
    up = sim.now();
    return ok;
}

std::vector<uint8_t> Board::make_frame(int length, bool fcs_good) {
    std::vector<uint8_t> bytes(std::max(length, 4));
    static const uint8_t header[14] = {0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0, 0x02, 0x88, 0xB5};
    const uint64_t sequence = rgmii.frames().size();
    for (int i = 0; i < length - 4; ++i) {
        if (i < 14) bytes[i] = header[i];
        else if (i < 18) bytes[i] = static_cast<uint8_t>(sequence >> (8 * (17 - i)));
        else bytes[i] = static_cast<uint8_t>(random());
    }
    const uint32_t crc = bedrock::crc32(bytes.data(), bytes.size() - 4);
    for (int i = 0; i < 4; ++i) bytes[bytes.size() - 4 + i] = static_cast<uint8_t>(crc >> (8 * i));
    if (!fcs_good) bytes[bytes.size() - 1] ^= 0x5A;
    bytes.resize(length);
    return bytes;
}

uint64_t Board::send(int length, Time earliest, bool fcs_good) {
    return rgmii.send(make_frame(length, fcs_good), earliest, fcs_good);
}

bool Board::wait_rgmii_idle(Time limit) {
    while (!rgmii.idle() && sim.now() < limit) sim.run_for(1 * kUs);
    return rgmii.idle();
}

static bool same_bytes(const AirEthFrame &air, const TxFrame &sent) {
    if (air.short_cut)
        return air.bytes.size() < sent.bytes.size() && std::equal(air.bytes.begin(), air.bytes.end(), sent.bytes.begin());
    if (air.cut) {
        return sent.bytes.size() > static_cast<size_t>(bedrock::kFrameMax) &&
               std::equal(air.bytes.begin(), air.bytes.end(), sent.bytes.begin());
    }
    return air.bytes == sent.bytes;
}

TxResult Board::check_tx(Checks &checks, TxDecoder &decoder, Time settled, bool expect_all,
                         const std::vector<std::pair<Time, Time>> &drop_windows, bool refusals) {
    decoder.run();
    TxResult result;
    const std::vector<TxFrame> &sent = rgmii.frames();
    size_t cursor = 0;
    int strangers = 0;
    const AirEthFrame *previous = nullptr;
    for (const AirEthFrame &air : decoder.frames()) {
        if (air.broken) {
            checks.note("frame of %zu bytes broken off by a DAC restart at air frame %d", air.bytes.size(),
                        air.last_frame);
            previous = nullptr;
            continue;
        }
        size_t j = cursor;
        while (j < sent.size() && !same_bytes(air, sent[j])) ++j;

        // A frame on the air while its ingress was reset may be cut or padded with any bytes, and then
        // carries a wrong FCS or the cut marker. It stands for the next frame sent before the reset ended.
        if (j == sent.size()) {
            bool damaged = false;
            for (const auto &w : drop_windows)
                damaged = damaged || (air.first_take - 3 * kUs <= w.second && air.last_take + 3 * kUs >= w.first);
            damaged = damaged && (air.short_cut || !bedrock::fcs_ok(air.bytes));
            if (damaged && cursor < sent.size()) {
                checks.note("frame damaged by an ingress reset at air frame %d: %zu bytes, %s, in place of frame %zu or a "
                            "later one",
                            air.first_frame, air.bytes.size(), air.short_cut ? "cut marker" : "wrong FCS", cursor);
                ++result.damaged;
                previous = &air;
                ++cursor;
                continue;
            }
        }
        if (j == sent.size()) {
            if (strangers++ < 8) {
                checks.fail("frame of %zu bytes on the air (air frame %d, pair byte %d%s) matches no frame sent in order",
                            air.bytes.size(), air.first_frame, air.first_byte, air.cut ? ", cut" : "");
                // the nearest frame sent by content, to show where they part
                size_t best = sent.size(), best_same = 0;
                for (size_t k = 0; k < sent.size(); ++k) {
                    size_t same = 0;
                    while (same < air.bytes.size() && same < sent[k].bytes.size() && air.bytes[same] == sent[k].bytes[same])
                        ++same;
                    if (same > best_same) best = k, best_same = same;
                }
                if (best < sent.size()) {
                    size_t differ = 0;
                    for (size_t i = 0; i < std::min(air.bytes.size(), sent[best].bytes.size()); ++i)
                        differ += air.bytes[i] != sent[best].bytes[i];
                    checks.note("closest is frame %zu (%zu bytes, SFD %.3f us): same for %zu bytes, %zu bytes differ", best,
                                sent[best].bytes.size(), to_us(sent[best].sfd), best_same, differ);
                    if (std::getenv("TOP_TB_DIFF")) {
                        for (size_t i = best_same > 4 ? best_same - 4 : 0; i < std::min<size_t>(air.bytes.size(), best_same + 12); ++i)
                            std::printf("    byte %zu: air %02X sent %02X\n", i, air.bytes[i],
                                        i < sent[best].bytes.size() ? sent[best].bytes[i] : 0);
                        // where the air's bytes occur among all the frames sent
                        for (size_t k = 0; k < sent.size(); ++k)
                            for (size_t i = 0; i + 8 <= sent[k].bytes.size(); ++i)
                                if (best_same + 8 <= air.bytes.size() &&
                                    std::equal(air.bytes.begin() + best_same, air.bytes.begin() + best_same + 8,
                                               sent[k].bytes.begin() + i))
                                    std::printf("    air byte %zu found in frame %zu at byte %zu\n", best_same, k, i);
                    }
                }
            }
            continue;
        }
        for (size_t k = cursor; k < j; ++k) result.not_forwarded.push_back(k);
        if (air.short_cut)
            checks.note("frame %zu ended by the cut marker after %zu of its %zu bytes", j, air.bytes.size(),
                        sent[j].bytes.size());
        Matched m;
        m.sent = j;
        m.air = &air;
        m.previous_last_take = previous ? previous->last_take : -1;
        m.first_stream = air.first_byte % 2;
        m.first_branch = (air.first_byte / 2) % bedrock::kInterleaveBranches;
        result.matched.push_back(m);
        previous = &air;
        cursor = j + 1;
    }
    for (size_t k = cursor; k < sent.size(); ++k) result.not_forwarded.push_back(k);
    checks.check(strangers == 0, "%d frames on the air that were never sent", strangers);

    int unexpected = 0, runts_forwarded = 0;
    for (const Matched &m : result.matched)
        if (sent[m.sent].bytes.size() < static_cast<size_t>(bedrock::kFrameMin)) ++runts_forwarded;
    for (size_t k : result.not_forwarded) {
        const TxFrame &frame = sent[k];
        const bool runt = frame.bytes.size() < static_cast<size_t>(bedrock::kFrameMin);
        const bool late = frame.sfd < 0 || frame.sfd > settled;
        bool window = false;
        // frames still in the FIFO when their ingress was reset may be lost with it
        for (const auto &w : drop_windows)
            window = window || (frame.sfd >= w.first - 300 * kUs && frame.sfd <= w.second);
        if (!(runt || late || window || refusals) && expect_all) {
            if (unexpected++ < 8)
                checks.fail("frame %zu (%zu bytes, SFD at %.3f us) never reached the air", k, frame.bytes.size(),
                            to_us(frame.sfd));
        }
    }
    checks.check(unexpected == 0, "%d frames sent and not carried on the air", unexpected);
    checks.check(runts_forwarded == 0, "%d runts carried on the air", runts_forwarded);
    return result;
}

void Board::check_waits(Checks &checks, TxResult &result, double tolerance_ns, size_t first) {
    const std::vector<TxFrame> &sent = rgmii.frames();
    std::vector<double> constants;
    for (const Matched &m : result.matched) {
        const TxFrame &frame = sent[m.sent];
        if (m.previous_last_take < 0 || frame.sfd > m.previous_last_take + 3 * kUs)
            constants.push_back(to_ns(m.air->first_take - frame.sfd) - m.air->wait * 0.625);
    }
    if (constants.empty()) {
        checks.not_run("ingress wait against the take times", "no frame on an idle link");
        return;
    }
    std::sort(constants.begin(), constants.end());
    const double k = constants[constants.size() / 2];
    result.constant_ns = k;
    result.constant_known = true;

    double worst_free = 0, worst_queued = 0;
    int free = 0, queued = 0, ambiguous = 0, bad = 0;
    for (const Matched &m : result.matched) {
        if (m.sent < first) continue;
        const TxFrame &frame = sent[m.sent];
        const double a = to_ns(m.air->first_take - frame.sfd) - k;
        const double b = m.previous_last_take < 0 ? 1e18 : to_ns(m.air->first_take - m.previous_last_take);
        const double wait = m.air->wait * 0.625;
        if (std::fabs(a - b) < 2.0) {
            ++ambiguous;
            continue;
        }
        const bool head = b < a;
        const double error = wait - (head ? b : a);
        if (head) {
            ++queued;
            worst_queued = std::max(worst_queued, std::fabs(error));
        } else {
            ++free;
            worst_free = std::max(worst_free, std::fabs(error));
        }
        const double limit = head ? 0.7 : tolerance_ns;
        if (std::fabs(error) > limit && bad++ < 8)
            checks.fail("frame %zu (%zu bytes): wait %u (%.3f ns) against %.3f ns %s", m.sent, frame.bytes.size(),
                        m.air->wait, wait, head ? b : a, head ? "from the head of the FIFO" : "from its SFD");
    }
    checks.check(bad == 0, "%d ingress waits off the take times", bad);

    // A first chunk starts only once the frame's end or 127 of its bytes are in the FIFO (rule 5 of the
    // chunk decision), judged at the header's take with the offset of the waits. The byte path may run ahead of
    // the SFD path by up to two clk_eth_rx cycles, which is allowed for.
    int early = 0;
    for (const Matched &m : result.matched) {
        const TxFrame &frame = sent[m.sent];
        if (m.air->short_cut || m.sent < first) continue;
        const int needed = std::min<int>(static_cast<int>(frame.bytes.size()), bedrock::kChunkMax);
        const double header = to_ns(m.air->header_take - frame.sfd) - k;
        const double ready = 8.0 * (needed + 1);
        if (header < ready - 16.0 && early++ < 8)
            checks.fail("frame %zu (%zu bytes): first chunk decided %.1f ns after the SFD, before its %d bytes were in "
                        "(%.1f ns)",
                        m.sent, frame.bytes.size(), header, needed, ready);
    }
    checks.check(early == 0, "%d first chunks started before their frame was ready", early);
    checks.note("ingress waits: take less SFD less wait %.3f ns; %d frames from the SFD within %.3f ns, %d from the "
                "head of the FIFO within %.3f ns, %d too close to call",
                k, free, worst_free, queued, worst_queued, ambiguous);
}

void Board::check_ingress_model(Checks &checks, const TxDecoder &decoder, const TxResult &result) {
    if (!result.constant_known || decoder.air_frames().empty()) {
        checks.not_run("model ingress against the design's pairs", "no calibration of the ingress delay");
        return;
    }
    const std::vector<AirFrame> &air = decoder.air_frames();
    const std::vector<TxFrame> &sent = rgmii.frames();
    bedrock::IngressConfig ingress_config;
    ingress_config.air_phase_ps = dac.slot_time(air[0].slot) / kPs;
    bedrock::Ingress model(ingress_config);
    const Time shift = static_cast<Time>(std::llround(result.constant_ns * kNs));
    std::vector<size_t> pushed;
    for (size_t k = 0; k < sent.size(); ++k) {
        if (sent[k].sfd < 0) continue;
        bedrock::EthFrame frame;
        frame.bytes = sent[k].bytes;
        frame.sfd_ps = (sent[k].sfd + shift) / kPs;
        model.push(frame);
        pushed.push_back(k);
    }
    int same = 0, near = 0, differ = 0, compared = 0;
    bool in_frame = false;
    for (size_t a = 0; a < air.size() && air[a].segment == air[0].segment; ++a) {
        uint8_t pair[bedrock::kPairBytes];
        model.pair(pair);

        // wait fields of the model's first chunks, whose value may differ by the tracker's error
        std::vector<int> waits;
        for (int p = 0; p < bedrock::kPairBytes;) {
            const uint8_t header = pair[p];
            if (header == bedrock::kIdleHeader || header == bedrock::kCutHeader) {
                if (header == bedrock::kCutHeader) in_frame = false;
                ++p;
                continue;
            }
            const int length = header & 0x7F;
            if (!in_frame) {
                waits.push_back(p + 1);
                p += 3 + length;
                in_frame = true;
            } else {
                p += 1 + length;
            }
            if (header & 0x80) in_frame = false;
        }
        if (!air[a].codewords) continue;
        ++compared;
        uint8_t adjusted[bedrock::kPairBytes];
        std::copy(pair, pair + bedrock::kPairBytes, adjusted);
        for (int p : waits) {
            if (p + 1 >= bedrock::kPairBytes) continue;
            const int model_wait = pair[p] << 8 | pair[p + 1];
            const int design_wait = air[a].pair[p] << 8 | air[a].pair[p + 1];
            if (std::abs(model_wait - design_wait) <= 2) {
                adjusted[p] = air[a].pair[p];
                adjusted[p + 1] = air[a].pair[p + 1];
            }
        }
        int first = -1;
        for (int t = 0; t < bedrock::kPairBytes && first < 0; ++t)
            if (adjusted[t] != air[a].pair[t]) first = t;
        if (first < 0) {
            if (std::equal(pair, pair + bedrock::kPairBytes, air[a].pair.begin())) ++same;
            else ++near;
            continue;
        }
        if (differ++ < 6) {
            const int from = std::max(0, first - 2);
            char model_text[64] = "", design_text[64] = "";
            for (int t = from; t < std::min(bedrock::kPairBytes, from + 8); ++t) {
                std::snprintf(model_text + std::strlen(model_text), 8, " %02X", pair[t]);
                std::snprintf(design_text + std::strlen(design_text), 8, " %02X", air[a].pair[t]);
            }
            checks.note("air frame %zu pair byte %d: model%s, design%s (from byte %d)", a, first, model_text,
                        design_text, from);
        }
    }

    // waits frame by frame
    const std::vector<bedrock::IngressRecord> &records = model.records();
    int off = 0, compared_waits = 0, worst = 0;
    for (const Matched &m : result.matched) {
        const auto it = std::find(pushed.begin(), pushed.end(), m.sent);
        if (it == pushed.end()) continue;
        const bedrock::IngressRecord &record = records[it - pushed.begin()];
        if (record.fate == bedrock::IngressFate::pending) continue;
        ++compared_waits;
        const int difference = static_cast<int>(m.air->wait) - static_cast<int>(record.wait);
        worst = std::max(worst, std::abs(difference));
        if (std::abs(difference) > 2 && off++ < 6)
            checks.note("frame %zu (%zu bytes): wait %u, the model's %u on the same arrivals (start %s)", m.sent,
                        sent[m.sent].bytes.size(), m.air->wait, record.wait,
                        record.start_ps > record.sfd_ps ? "at the head of the FIFO" : "at the SFD");
    }
    // The model's chunk decisions follow its own arrival times, and the design's byte path may run ahead of its
    // SFD path by a few cycles, so a decision can move by a pair position. Such differences are reported,
    // and the waits are judged against the design's own take times in check_waits.
    checks.note("model ingress: %d of %d pairs identical, %d more within 2 units of wait, %d differ; %d of %d waits "
                "more than 2 units from the model's (largest %d)",
                same, compared, near, differ, off, compared_waits, worst);
}

void Board::check_admission(Checks &checks, const TxResult &result, double tolerance_bytes) {
    const std::vector<TxFrame> &sent = rgmii.frames();
    // bytes of admitted frames in the FIFO at time t, each taken evenly between its first and last take
    auto fill = [&](Time t) {
        double bytes = 0;
        for (const Matched &m : result.matched) {
            const TxFrame &frame = sent[m.sent];
            if (frame.sfd > t) continue;
            const double length = static_cast<double>(m.air->bytes.size());
            const double arrived = std::min(length, static_cast<double>(t - frame.sfd) / (8 * kNs));
            double taken = 0;
            if (t >= m.air->last_take) taken = length;
            else if (t > m.air->first_take)
                taken = length * static_cast<double>(t - m.air->first_take) / (m.air->last_take - m.air->first_take);
            bytes += std::max(0.0, arrived - taken);
        }
        return bytes;
    };
    constexpr double limit = bedrock::kIngressFifoBytes - bedrock::kFrameMax;
    int wrong = 0, refused = 0;
    for (size_t k : result.not_forwarded) {
        const TxFrame &frame = sent[k];
        if (frame.sfd < 0 || frame.bytes.size() < static_cast<size_t>(bedrock::kFrameMin)) continue;
        ++refused;
        const double at = fill(frame.sfd);
        if (refused <= 20) checks.note("frame %zu (%zu bytes) refused with about %.0f bytes in the FIFO", k, frame.bytes.size(), at);
        if (at < limit - tolerance_bytes && wrong++ < 6)
            checks.fail("frame %zu refused with about %.0f bytes in the FIFO", k, at);
    }
    for (const Matched &m : result.matched) {
        const double at = fill(sent[m.sent].sfd);
        if (at > limit + tolerance_bytes && wrong++ < 6)
            checks.fail("frame %zu admitted with about %.0f bytes in the FIFO", m.sent, at);
    }
    checks.check(wrong == 0, "%d admissions against the 7,168-byte fill rule", wrong);
    checks.note("%d frames refused for room", refused);
}

void Board::latch_counters(Checks &checks) {
    write(reg::COUNTER_CTRL, 1);
    const HostResult r = read(reg::HOST_STATUS);
    checks.check(r.ok() && !(r.data & 2), "counter latch accepted (HOST_STATUS 0x%08X)", r.data);
}

uint32_t Board::latched(Checks &checks, uint16_t address, const char *name) {
    return expect_read(checks, address, name);
}

}  // namespace top
