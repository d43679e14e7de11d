// Ingress wait against the SFD at the RGMII pins, with RXC at several offsets from its nominal rate
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <string>

#include "Vtop_tb.h"
#include "bedrock/payload.h"
#include "cases.h"

namespace top {

namespace {

struct WaitPart {
    const char *name;
    double rxc_ppm;
};

// The tracker's range is +-200 ppm, and near 5:4 its bins sweep slowest
const WaitPart kWaitParts[] = {
    {"exact", 0.0}, {"2ppm", 2.0}, {"20ppm", 20.0}, {"40ppm", 40.0}, {"minus20ppm", -20.0},
    {"200ppm", 200.0}, {"minus200ppm", -200.0},
};
const char *const kQuickParts[] = {"2ppm", "20ppm"};

// Spread of the SFD-to-take time less the wait that the specification allows: the tracker's
// +-1.0 ns and the wait's 1/16-cycle step
constexpr double kSpreadNs = 2.625;

// Frames of 64 to 400 bytes, each on the air before the next SFD, at random positions in the air
// frame. Every frame that did not queue adds its first take less SFD less wait to `values`.
int run_part(const CaseOptions &options, const WaitPart &part, std::vector<double> &values) {
    Checks checks(std::string("top-tx-wait-") + part.name);
    BoardConfig config = board_config(options);
    config.ref_ppm = 0.0;
    config.ref_wander_ns = 0.0;
    config.rxc_ppm = part.rxc_ppm;
    config.rxc_wander_ns = 0.0;
    Board board(options.argc, options.argv, config);
    board.bring_up(checks);
    checks.note("RXC %+.1f ppm against dac_clk, ref_clk nominal, no wander", part.rxc_ppm);

    // A 400-byte frame has left the FIFO about 10.5 us after its SFD, so 14 us apart no frame queues
    std::mt19937_64 rng(options.seed * 977 + static_cast<uint64_t>(std::llround(part.rxc_ppm * 10)) + 5);
    const Time air_frame = static_cast<Time>(bedrock::kAirFramePs) * kPs;
    std::uniform_int_distribution<Time> position(0, air_frame - 1);
    std::uniform_int_distribution<int> length(64, 400);
    const int frames = 95;
    Time t = board.sim.now() + 40 * kUs;
    for (int i = 0; i < frames; ++i) {
        board.send(length(rng), t);
        t += 14 * kUs + position(rng);
    }
    board.wait_rgmii_idle(t + 100 * kUs);
    board.sim.run_for(7 * air_frame + 20 * kUs);

    TxDecoder decoder(checks, board.dac);
    TxResult result = board.check_tx(checks, decoder, board.sim.now() - 7 * air_frame, true, {}, false);
    const std::vector<TxFrame> &sent = board.rgmii.frames();
    std::vector<double> own;
    for (const Matched &m : result.matched) {
        const TxFrame &frame = sent[m.sent];
        if (m.previous_last_take >= 0 && frame.sfd <= m.previous_last_take + 3 * kUs) continue;
        own.push_back(to_ns(m.air->first_take - frame.sfd) - m.air->wait * 0.625);
    }
    checks.check(static_cast<int>(own.size()) == frames, "%zu of %d frames on the air without queueing", own.size(),
                 frames);
    if (own.empty()) return checks.report();

    if (options.plant == "wait-spread") own.front() += 3.0;
    const auto [low, high] = std::minmax_element(own.begin(), own.end());
    double mean = 0;
    for (double v : own) mean += v;
    mean /= static_cast<double>(own.size());
    checks.note("first take less SFD less wait: %.3f to %.3f ns, mean %.3f ns, spread %.3f ns", *low, *high, mean,
                *high - *low);
    checks.check(*high - *low <= kSpreadNs, "first take less SFD less wait within a spread of %.3f ns (%.3f ns)",
                 kSpreadNs, *high - *low);
    board.expect_value(checks, reg::TRACKER_STATUS, 1, 1, "TRACKER_STATUS locked");
    values.insert(values.end(), own.begin(), own.end());
    return checks.report();
}

}  // namespace

int case_tx_wait(const CaseOptions &options) {
    int failed_parts = 0;
    std::vector<double> values;
    int runs = 0;
    for (const WaitPart &part : kWaitParts) {
        if (!options.part.empty() && options.part != part.name) continue;
        if (options.part.empty() && options.quick &&
            std::none_of(std::begin(kQuickParts), std::end(kQuickParts),
                         [&](const char *name) { return std::string(name) == part.name; }))
            continue;
        failed_parts += run_part(options, part, values) != 0;
        ++runs;
    }
    // The mean may not move with the offset either, so the parts together keep the same spread
    Checks checks("top-tx-wait");
    checks.check(runs > 0 && failed_parts == 0, "%d parts run, %d of them failed", runs, failed_parts);
    if (runs > 1 && !values.empty()) {
        const auto [low, high] = std::minmax_element(values.begin(), values.end());
        checks.note("every part together: %zu frames, %.3f to %.3f ns", values.size(), *low, *high);
        checks.check(*high - *low <= kSpreadNs, "every part together within a spread of %.3f ns (%.3f ns)", kSpreadNs,
                     *high - *low);
    }
    return checks.report();
}

}  // namespace top
