// DAC word boundary trimmed from the register bus, with the edge clocks delayed past half a bit
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "Vtop_tb.h"
#include "bedrock/payload.h"
#include "cases.h"

namespace top {

namespace {

constexpr uint16_t kTxRestarts = 0x00A1, kTxPhaseErrors = 0x00A2;
constexpr uint32_t kTrim = 4;
constexpr Time kBit = 2500 * kPs;

struct Decoded {
    int mismatches = 0;   // word pairs that are no shaper output
    int air_frames = 0;   // air frames with both codewords recovered
};

// Decodes the words of one capture, counting its failures apart from the case's own checks
Decoded decode_apart(DacCapture &capture) {
    Checks apart("trial decode");
    apart.set_quiet_limit(0);
    TxDecoder decoder(apart, capture);
    decoder.run();
    Decoded decoded;
    decoded.mismatches = apart.failed();
    for (const AirFrame &frame : decoder.air_frames()) decoded.air_frames += frame.codewords;
    return decoded;
}

// Drops the words before the first run of zero words that starts after `from`, where the transmit chain
// restarted, so that the decoder takes the rest as one segment
bool drop_before_restart(DacCapture &capture, Time from) {
    bool found = true;
    for (int s = 0; s < 2; ++s) {
        std::vector<DacWord> &words = capture.words(s);
        size_t start = words.size();
        for (size_t w = 0; w + 16 <= words.size(); ++w) {
            if (capture.slot_time(words[w].slot) < from) continue;
            bool zeros = true;
            for (size_t k = w; k < w + 16 && zeros; ++k) zeros = words[k].sample.re == 0 && words[k].sample.im == 0;
            if (zeros) {
                start = w;
                break;
            }
        }
        found = found && start < words.size();
        words.erase(words.begin(), words.begin() + static_cast<std::ptrdiff_t>(start));
    }
    return found;
}

}  // namespace

int case_dac_trim(const CaseOptions &options) {
    Checks checks("top-dac-trim");

    // 3 ns more on every edge clock than the models' one bit of output delay
    std::vector<char *> args(options.argv, options.argv + options.argc);
    std::string insertion = "+eclksync_delay=3.0";
    args.push_back(insertion.data());
    Board board(static_cast<int>(args.size()), args.data(), board_config(options));

    // a second pair of DACs that frames its words one bit earlier than dac_clk
    DacCapture early(board.sim, board.dac.first_edge() - kBit, board.dac.period_fs());
    board.sim.add(&early);
    board.bring_up(checks);
    board.expect_value(checks, reg::DAC_TRIM, 0xFFFFFFFF, 0, "DAC_TRIM after power-on");

    // trim 0: idle pairs only, every word one bit off at the DACs
    const Time frame = static_cast<Time>(bedrock::kAirFramePs) * kPs;
    board.sim.run_for(10 * frame);
    const Decoded rotated = decode_apart(board.dac);
    const Decoded rotated_early = decode_apart(early);
    checks.check(rotated.air_frames == 0 && rotated.mismatches > 0,
                 "trim 0: %d air frames decoded at dac_clk, %d word pairs no shaper output", rotated.air_frames,
                 rotated.mismatches);
    checks.check(rotated_early.air_frames >= 4 && rotated_early.mismatches == 0,
                 "trim 0: %d air frames decoded one bit before dac_clk, %d word pairs no shaper output",
                 rotated_early.air_frames, rotated_early.mismatches);

    // the trim over QSPI, out of range first
    board.write(reg::DAC_TRIM, 5);
    const HostResult refused = board.read(reg::HOST_STATUS);
    checks.check(refused.ok() && (refused.data & 0xFFFF001E) == ((uint32_t{reg::DAC_TRIM} << 16) | (5u << 2) | 2),
                 "DAC_TRIM 5 refused with code 5 (HOST_STATUS 0x%08X)", refused.data);
    board.write(reg::HOST_STATUS, 2);
    board.expect_value(checks, reg::DAC_TRIM, 0xFFFFFFFF, 0, "DAC_TRIM after the refused write");
    board.write(reg::COUNTER_CTRL, 2);
    const Time written = board.write(reg::DAC_TRIM, kTrim).handover;
    const HostResult status = board.read(reg::HOST_STATUS);
    checks.check(status.ok() && !(status.data & 2), "DAC_TRIM %u written (HOST_STATUS 0x%08X)", kTrim, status.data);
    if (status.data & 2) board.write(reg::HOST_STATUS, 2);
    board.expect_value(checks, reg::DAC_TRIM, 0xFFFFFFFF, kTrim, "DAC_TRIM read back");
    board.sim.run_for(2 * kUs);
    board.expect_value(checks, reg::DAC_STATUS, 1, 1, "DAC gearbox aligned after the trim");

    // the chain sees the new phase as a phase fault and restarts on it
    board.latch_counters(checks);
    const uint32_t restarts = board.latched(checks, kTxRestarts, "TX_RESTARTS");
    const uint32_t phase_errors = board.latched(checks, kTxPhaseErrors, "TX_PHASE_ERRORS");
    checks.check(restarts == 1 && phase_errors == 1, "trim change: TX_RESTARTS %u, TX_PHASE_ERRORS %u, expected 1 and 1",
                 restarts, phase_errors);
    const size_t first_frame = board.rgmii.frames().size();

    // frames after the trim, bit-exact at the DACs
    Time t = board.sim.now() + 2 * kUs;
    for (int length : {64, 300, 1518, 64, 777, 128, 1000, 200}) {
        board.send(length, t);
        t += static_cast<Time>(length) * 8 * kNs + 10 * kUs;
    }
    board.wait_rgmii_idle(t + 200 * kUs);
    board.sim.run_for(8 * frame);

    const Decoded shifted_early = decode_apart(early);
    checks.check(shifted_early.mismatches > 0, "trim %u: words one bit before dac_clk no longer decode (%d mismatches)",
                 kTrim, shifted_early.mismatches);
    checks.check(drop_before_restart(board.dac, written), "transmit chain restarted on the new gearbox phase");
    const std::vector<DacWord> &restart = board.dac.words(0);
    size_t zeros = 0;
    while (zeros < restart.size() && restart[zeros].sample.re == 0 && restart[zeros].sample.im == 0) ++zeros;
    if (!restart.empty())
        checks.note("restart %.3f us after the write, %zu zero words", to_us(board.dac.slot_time(restart[0].slot) - written),
                    zeros);
    TxDecoder decoder(checks, board.dac);
    TxResult result = board.check_tx(checks, decoder, board.sim.now() - 7 * frame);
    checks.check(decoder.segments() == 1, "one DAC segment after the trim (%d)", decoder.segments());
    checks.check(result.matched.size() == board.rgmii.frames().size() - first_frame,
                 "%zu of %zu frames after the trim carried bit-exact", result.matched.size(),
                 board.rgmii.frames().size() - first_frame);
    for (int s = 0; s < 2; ++s)
        checks.check(board.dac.counters(s).marginal == 0, "DAC %d: %u captures within the guard of a bit edge", s,
                     board.dac.counters(s).marginal);
    checks.note("%zu air frames after the trim, %.1f us simulated", decoder.air_frames().size(),
                to_us(board.sim.now()));
    return checks.report();
}

}  // namespace top
