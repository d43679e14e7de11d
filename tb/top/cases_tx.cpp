// Transmit-path cases: frames to the DAC pins, errors, waits, and each domain reset alone
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>

#include "Vtop_tb.h"
#include "bedrock/payload.h"
#include "cases.h"
#include "rxprobe.h"

namespace top {

std::vector<int> frame_lengths(Checks &checks, const std::string &set) {
    std::ifstream file("tests/cases/top/frames.txt");
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string name;
        words >> name;
        if (name != set) continue;
        std::vector<int> lengths;
        int length;
        while (words >> length) lengths.push_back(length);
        return lengths;
    }
    checks.fail("frame set %s not found in tests/cases/top/frames.txt", set.c_str());
    return {};
}

namespace {

// Time by which every frame sent so far has been framed and its codewords have left the interleaver
Time settle_time(Board &board) {
    Time end = board.sim.now();
    for (const TxFrame &frame : board.rgmii.frames())
        end = std::max(end, frame.sfd + static_cast<Time>(frame.bytes.size()) * 8 * kNs);
    return end + 7 * static_cast<Time>(bedrock::kAirFramePs) * kPs;
}

void run_to_settle(Board &board) {
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    board.sim.run_until(settle_time(board));
}

struct Expect {
    int taken = 0, runts = 0, bad_fcs = 0, cut = 0;
};

Expect expected_counts(Board &board, const std::vector<std::pair<Time, Time>> &skip = {}) {
    Expect expect;
    for (const TxFrame &frame : board.rgmii.frames()) {
        if (frame.sfd < 0) continue;
        bool skipped = false;
        for (const auto &w : skip) skipped = skipped || (frame.sfd >= w.first && frame.sfd <= w.second);
        if (skipped) continue;
        if (frame.bytes.size() < static_cast<size_t>(bedrock::kFrameMin)) {
            ++expect.runts;
            continue;
        }
        ++expect.taken;
        if (frame.bytes.size() > static_cast<size_t>(bedrock::kFrameMax)) ++expect.cut;
        else if (!frame.fcs_good) ++expect.bad_fcs;
    }
    return expect;
}

void check_ingress_counters(Board &board, Checks &checks, const Expect &expect, int refused = 0) {
    board.latch_counters(checks);
    const uint32_t taken = board.latched(checks, reg::ETH_IN_FRAMES, "ETH_IN_FRAMES");
    const uint32_t runts = board.latched(checks, reg::ETH_IN_RUNTS, "ETH_IN_RUNTS");
    const uint32_t bad = board.latched(checks, reg::ETH_IN_BAD_FCS, "ETH_IN_BAD_FCS");
    const uint32_t cut = board.latched(checks, reg::ETH_IN_CUT, "ETH_IN_CUT");
    const uint32_t dropped = board.latched(checks, reg::ETH_IN_DROPPED, "ETH_IN_DROPPED");
    checks.check(taken == static_cast<uint32_t>(expect.taken - refused), "ETH_IN_FRAMES %u, expected %d", taken,
                 expect.taken - refused);
    checks.check(runts == static_cast<uint32_t>(expect.runts), "ETH_IN_RUNTS %u, expected %d", runts, expect.runts);
    checks.check(bad == static_cast<uint32_t>(expect.bad_fcs), "ETH_IN_BAD_FCS %u, expected %d", bad, expect.bad_fcs);
    checks.check(cut == static_cast<uint32_t>(expect.cut), "ETH_IN_CUT %u, expected %d", cut, expect.cut);
    checks.check(dropped == static_cast<uint32_t>(refused), "ETH_IN_DROPPED %u, expected %d", dropped, refused);
}

void check_dac_words(Board &board, Checks &checks) {
    // words broken while the PLL starts are before the DAC domain leaves reset and do not count
    for (int s = 0; s < 2; ++s) {
        int late = 0;
        for (Time t : board.dac.broken_times[s]) {
            if (t <= board.up) continue;
            ++late;
            checks.note("DAC %d: broken word completed at %.3f us", s, to_us(t));
        }
        const auto &counters = board.dac.counters(s);
        checks.check(late == 0 && counters.marginal == 0,
                     "DAC %d: %u words, %d broken after start-up, %u captures within the guard of a bit edge", s,
                     counters.words, late, counters.marginal);
        checks.note("DAC %d: %u broken words before the DAC domain left reset", s, counters.broken - late);
    }
}

}  // namespace

int case_tx(const CaseOptions &options) {
    Checks checks("top-tx");
    Board board(options.argc, options.argv, board_config(options));
    board.bring_up(checks);
    if (options.plant == "tx-word")
        board.dac.plant_flip_slot = (board.sim.now() + 30 * kUs - board.dac.first_edge()) / (12500 * kPs);

    // single short frames on an idle link
    Time t = board.sim.now() + 2 * kUs;
    for (int length : frame_lengths(checks, "short")) {
        board.send(length, t);
        t += 11 * kUs;
    }
    board.wait_rgmii_idle(t + 20 * kUs);

    // back-to-back frames of mixed lengths, in bursts that the FIFO holds
    int burst = 0;
    for (int length : frame_lengths(checks, "mixed")) {
        if (burst + length > 8000) {
            board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
            board.sim.run_for(100 * kUs);
            burst = 0;
        }
        board.send(length, board.sim.now());
        burst += length;
    }
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    board.sim.run_for(100 * kUs);

    // a burst beyond the FIFO: frames refused whole while it holds more than 7,168 bytes
    for (int i = 0; i < 30; ++i) board.send(1518, board.sim.now());
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    board.sim.run_for(300 * kUs);

    // bad FCS and runts, one runt between two frames sent back to back
    bool good = true;
    for (int length : frame_lengths(checks, "errors")) {
        board.send(length, board.sim.now(), !(length == 200 && good));
        if (length == 200) good = false;
    }
    board.wait_rgmii_idle(board.sim.now() + 200 * kUs);
    board.sim.run_for(20 * kUs);

    // a 9,216-byte frame, runts right behind it, a 10,000-byte frame cut at 9,216 bytes, then a frame
    for (int length : frame_lengths(checks, "jumbo")) board.send(length, board.sim.now());
    board.wait_rgmii_idle(board.sim.now() + 400 * kUs);
    board.sim.run_for(250 * kUs);

    // single frames placed at every offset within the air frame (R5, ingress side)
    const int offsets = options.quick ? 24 : 89;
    const Time frame = static_cast<Time>(bedrock::kAirFramePs) * kPs;
    t = board.sim.now() + 2 * kUs;
    const size_t first_offset_frame = board.rgmii.frames().size();
    for (int i = 0; i < offsets; ++i) {
        board.send(64, t);
        t += 2 * frame + frame / offsets;
    }
    run_to_settle(board);

    if (options.plant == "frame") board.rgmii.frames()[5].bytes[30] ^= 0x10;
    TxDecoder decoder(checks, board.dac);
    TxResult result = board.check_tx(checks, decoder, settle_time(board) - 7 * frame, true, {}, true);
    board.check_waits(checks, result);
    board.check_ingress_model(checks, decoder, result);
    board.check_admission(checks, result);
    checks.check(decoder.segments() == 1, "one DAC segment from power-on (%d)", decoder.segments());
    checks.check(decoder.idle_pairs() > 0, "%d idle codeword pairs carry the scrambler sequence", decoder.idle_pairs());

    // offsets in the air frame that the single frames covered, in bins of the step
    std::set<int> bins, branches;
    for (const Matched &m : result.matched) {
        branches.insert(m.first_stream * 8 + m.first_branch);
        if (m.sent < first_offset_frame) continue;
        const Time sfd = board.rgmii.frames()[m.sent].sfd;
        const Time start = board.dac.slot_time(decoder.air_frames()[m.air->first_frame].slot);
        const int64_t phase = ((sfd - start) % frame + frame) % frame;
        bins.insert(static_cast<int>(phase * offsets / frame));
    }
    checks.check(static_cast<int>(bins.size()) == offsets, "single frames cover %zu of %d offsets in the air frame",
                 bins.size(), offsets);
    checks.note("first bytes on %zu of 10 stream and branch combinations", branches.size());

    Expect expect = expected_counts(board);
    int refused = 0;
    for (size_t k : result.not_forwarded)
        refused += board.rgmii.frames()[k].sfd >= 0 && board.rgmii.frames()[k].bytes.size() >= 64;
    check_ingress_counters(board, checks, expect, refused);
    board.expect_value(checks, reg::INGRESS_LEVEL, 0x7FFF, 0, "INGRESS_LEVEL after the traffic");
    if (!result.matched.empty())
        board.expect_value(checks, reg::LAST_WAIT, 0xFFFF, result.matched.back().air->wait, "LAST_WAIT");
    board.expect_value(checks, reg::TRACKER_STATUS, 1, 1, "TRACKER_STATUS locked");
    check_dac_words(board, checks);

    // no receive lock, so the egress sends nothing while TXC runs
    checks.check(board.sink.frames().empty(), "%zu frames on eth_tx without a receive lock", board.sink.frames().size());
    checks.check(board.sink.txc_edges() > 1000, "eth_txc runs (%lld edges)", static_cast<long long>(board.sink.txc_edges()));
    checks.note("%zu frames sent, %zu on the air, %lld symbols per stream, %.1f us simulated",
                board.rgmii.frames().size(), decoder.frames().size(), static_cast<long long>(decoder.symbols(0)),
                to_us(board.sim.now()));
    return checks.report();
}

int case_resets(const CaseOptions &options) {
    Checks checks("top-resets");
    Board board(options.argc, options.argv, board_config(options));
    IngressResetWatch fifo;
    board.sim.add(&fifo);
    board.bring_up(checks);
    std::vector<std::pair<Time, Time>> windows;
    std::vector<std::pair<std::string, std::vector<ReleaseTrial>>> frame_sweeps;
    std::vector<std::vector<uint64_t>> sweep_frames;
    int dac_resets = 0;

    // background traffic at about 310 Mb/s, below the link's 426 Mb/s, so nothing backs up
    auto traffic = [&board](Time span) {
        const Time end = board.sim.now() + span;
        Time t = board.sim.now();
        while (t < end) {
            const int length = 64 + static_cast<int>(board.random() % 700);
            board.send(length, t);
            t += static_cast<Time>(length) * 8 * kNs + (6 + board.random() % 4) * kUs;
        }
        board.sim.run_until(end);
    };
    traffic(40 * kUs);

    // RGMII receive and DAC host bits: frames swept across the release
    for (const auto &[bit, label, domain, address] :
         {std::tuple<uint32_t, const char *, int, uint16_t>{1u << 5, "ETH_RX host bit", 3, reg::RGMII_STATUS},
          {1u << 4, "DAC host bit", 2, reg::DAC_STATUS}}) {
        const bool dac = bit == (1u << 4);
        ReleaseSweep sweep;
        sweep.label = label;
        sweep.domain_bit = domain;
        sweep.guess = 150 * kNs;
        sweep.trials = options.quick ? 6 : 12;
        sweep.step = 2 * kNs;
        sweep.adaptive = false;

        // A clk_dac sweep starts 28 (36) ns before RESET_STATUS shows the release, so its SFDs fall on every
        // clk_eth_rx edge around the write side's release, which comes 0 to 16 ns before
        if (dac) {
            sweep.trials = options.quick ? 10 : 16;
            sweep.step = 4 * kNs;
            sweep.steps_before = options.quick ? 7 : 9;
            sweep.fifo = &fifo;
        }
        std::vector<uint64_t> ids;
        uint32_t dropped_before = 0;
        const uint32_t reset_bit = bit;
        const uint16_t domain_register = address;
        auto trigger = [&, reset_bit, domain_register, dac]() {
            board.wait_rgmii_idle(board.sim.now() + 100 * kUs);
            board.send(400, board.sim.now());
            board.sim.run_for(1 * kUs);
            const HostResult set = board.write(reg::RESET_CTRL, reset_bit);
            const Time from = set.handover;
            board.sim.run_for(500 * kNs);
            const HostResult during = board.read(domain_register);
            checks.check(during.done() && during.error() && during.code() == 1,
                         "%s: register read in reset ends with status 0x%02X, expected code 1", sweep.label,
                         during.status);
            board.sim.run_for(3 * kUs);

            // the frame in flight has ended, so its drop is in this count
            if (dac) dropped_before = read_dropped(board, checks);
            const HostResult clear = board.write(reg::RESET_CTRL, 0);
            windows.push_back({from - 200 * kNs, clear.handover + 2 * kUs});
            if (dac) ++dac_resets;
            return clear.handover;
        };
        auto access = [&, dac](Time when) {
            // the preamble and SFD take 8 bytes, the SFD edge is the eighth byte's rising edge
            const uint64_t id = board.send(64, when - 56 * kNs - 4 * kNs);
            ids.push_back(id);
            board.sim.run_until(when + 2 * kUs);
            AccessOutcome outcome;
            outcome.reached = board.rgmii.frames()[id].sfd;
            outcome.issued = outcome.reached;
            if (dac) outcome.dropped = static_cast<int>(read_dropped(board, checks) - dropped_before);

            // The next reset waits until this frame is on the air, because a DAC reset restarts the interleaver
            board.sim.run_until(when + 48 * kUs);
            return outcome;
        };
        auto trials = sweep_release(board, checks, sweep, trigger, access);
        frame_sweeps.push_back({label, trials});
        sweep_frames.push_back(ids);
        const HostResult after = board.read(address);
        checks.check(after.ok(), "%s: register read after the release ends with status 0x%02X", label, after.status);
        traffic(30 * kUs);
    }

    // ADC host bits and the SYS pulse: the transmit path goes on untouched
    for (const auto &[bit, label, address] : {std::tuple<uint32_t, const char *, uint16_t>{1u << 2, "ADC0 host bit", reg::ADC0_STATUS},
                                              {1u << 3, "ADC1 host bit", reg::ADC1_STATUS}}) {
        board.send(1200, board.sim.now());
        board.sim.run_for(4 * kUs);
        board.write(reg::RESET_CTRL, bit);
        const HostResult during = board.read(address);
        checks.check(during.done() && during.error() && during.code() == 1,
                     "%s: register read in reset ends with status 0x%02X, expected code 1", label, during.status);
        board.expect_value(checks, reg::RESET_STATUS, 0x3C, bit, (std::string(label) + " in RESET_STATUS").c_str());
        traffic(10 * kUs);
        board.write(reg::RESET_CTRL, 0);
        board.sim.run_for(3 * kUs);
        board.expect_value(checks, address, 1, 1, (std::string(label) + " released, word lock").c_str());
        traffic(10 * kUs);
    }

    // the SYS pulse comes while a long frame is on the air, after its last byte arrived
    board.expect_write(checks, reg::RLS_FLOOR, 0x0555, "RLS_FLOOR before the SYS pulse");
    wait_ingress_empty(board, checks, 2000 * kUs);
    board.send(1500, board.sim.now());
    board.wait_rgmii_idle(board.sim.now() + 100 * kUs);
    board.sim.run_for(1 * kUs);
    board.latch_counters(checks);
    board.write(reg::RESET_CTRL, 1);
    const Time sys_reset = board.sim.now();
    {
        const HostResult during = board.read(reg::ID);
        checks.check(!during.ok() || during.handover > sys_reset + 200 * kNs,
                     "read during the SYS pulse: status 0x%02X", during.status);
    }
    checks.check(board.sim.pins()->eth_tx_ctl == 0, "eth_tx_ctl low around the SYS reset");
    board.sim.run_for(2 * kUs);
    board.expect_value(checks, reg::HOST_STATUS, 1, 1, "RESET_SEEN after the SYS pulse");
    board.expect_value(checks, reg::RLS_FLOOR, 0xFFFFFFFF, 0x0555, "RLS_FLOOR kept through the SYS pulse");
    board.write(reg::RLS_FLOOR, 0x400);
    board.write(reg::HOST_STATUS, 1);
    const size_t after_sys = board.rgmii.frames().size();
    traffic(30 * kUs);
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    wait_ingress_empty(board, checks, 2000 * kUs);
    run_to_settle(board);

    // transmit side over everything
    TxDecodeOptions decode;
    decode.allow_cuts = true;
    TxDecoder decoder(checks, board.dac, decode);
    TxResult result = board.check_tx(checks, decoder, settle_time(board) - 7 * bedrock::kAirFramePs * kPs, true, windows);
    checks.check(decoder.segments() == 1 + dac_resets, "%d DAC segments for %d DAC resets", decoder.segments(),
                 dac_resets);
    std::set<size_t> carried;
    for (const Matched &m : result.matched) carried.insert(m.sent);
    for (size_t s = 0; s < frame_sweeps.size(); ++s) {
        auto &trials = frame_sweeps[s].second;
        for (size_t i = 0; i < trials.size() && i < sweep_frames[s].size(); ++i)
            trials[i].outcome.accepted = carried.count(sweep_frames[s][i]) > 0;
        ReleaseSweep sweep;
        sweep.label = frame_sweeps[s].first.c_str();
        if (s == 0) classify_frames(checks, sweep, trials, sweep_probes(board, 3));
        else classify_dac_frames(checks, sweep, trials, sweep_probes(board, 2), fifo);
    }

    // counters restart at the SYS reset: only frames after it
    Expect expect;
    for (size_t k = after_sys; k < board.rgmii.frames().size(); ++k) {
        const TxFrame &frame = board.rgmii.frames()[k];
        if (frame.sfd < 0) continue;
        if (frame.bytes.size() < 64) ++expect.runts;
        else ++expect.taken;
    }
    board.latch_counters(checks);
    const uint32_t taken = board.latched(checks, reg::ETH_IN_FRAMES, "ETH_IN_FRAMES");
    checks.check(taken == static_cast<uint32_t>(expect.taken), "ETH_IN_FRAMES %u after the SYS reset, expected %d",
                 taken, expect.taken);
    board.expect_value(checks, reg::INGRESS_LEVEL, 0x7FFF, 0, "INGRESS_LEVEL after the traffic");
    check_dac_words(board, checks);
    checks.note("%zu frames sent, %zu carried, %.1f us simulated", board.rgmii.frames().size(), result.matched.size(),
                to_us(board.sim.now()));
    return checks.report();
}

}  // namespace top
