// Link case with the ADC instants on the far end's symbol centres, where the interpolator phase wraps
#include <cmath>
#include <cstdio>

#include "Vtop_tb.h"
#include "cases.h"
#include "link.h"

namespace top {

namespace {

constexpr uint16_t kFrameLosses = 0x98;

struct CentresPart {
    const char *name;
    double ppm;          // ADC sample rate against the DAC's
    double phase;        // ADC instants after the DAC's at power-up, in samples
    Time keep;           // tracking must hold this long after the lock, or after the centres
};

// Clean line of sight at the Rayleigh spacing, [[1, -j], [-j, 1]] / sqrt(2), no offsets, no sway
BoardConfig centres_config(const CaseOptions &options, const CentresPart &part) {
    BoardConfig config = board_config(options);
    bedrock::ChannelConfig &channel = config.air.channel;
    channel.sway.sine_axial_mm = channel.sway.sine_transverse_mm = 0.0;
    channel.sway.random_axial_mm = channel.sway.random_transverse_mm = 0.0;
    channel.tx_offset_hz[0] = channel.tx_offset_hz[1] = 0.0;
    channel.rx_offset_hz[0] = channel.rx_offset_hz[1] = 0.0;
    channel.tx_linewidth_hz = channel.rx_linewidth_hz = 0.0;
    channel.radio_filters = false;
    channel.echo_db.clear();
    channel.snr_db = 40.0;
    channel.sample_clock_ppm = part.ppm;
    channel.timing_phase = part.phase;
    return config;
}

int run_part(const CaseOptions &options, const CentresPart &part) {
    Checks checks(std::string("top-link-centres-") + part.name);
    Board board(options.argc, options.argv, centres_config(options, part));
    board.bring_up(checks);
    const Time signal =
        board.dac.slot_time(std::max<int64_t>(0, board.dac.words(0).empty() ? 0 : board.dac.words(0).front().slot));

    // The instants reach the centres, half a sample after the DAC's, when the drift has covered the rest
    const double drift = -part.ppm * 1e-6;
    const Time centres = drift > 0 ? signal + static_cast<Time>((0.5 - part.phase) / drift / 80e6 * 1e12) * kPs : signal;
    checks.note("%.1f ppm, instants %.3f sample after the DAC's, on the centres %.3f ms after the signal", part.ppm,
                part.phase, to_us(centres - signal) / 1000);

    load_fir(board, checks, 40.0);
    const Acquisition lock = acquire(board, checks, "acquisition", signal, 10000 * kUs);
    if (!lock.tracking) {
        checks.not_run("tracking kept on the centres", "the receiver did not reach tracking");
        return checks.report();
    }
    board.latch_counters(checks);
    const uint32_t losses = board.latched(checks, kFrameLosses, "FRAME_LOSSES");
    const uint32_t restarts = board.latched(checks, reg::ACQ_RESTARTS, "ACQ_RESTARTS");

    // Tracking polled every 10 us until well past the centres
    const Time end = std::max(lock.entered, centres) + part.keep;
    int away = 0;
    Time first_away = -1;
    while (board.sim.now() < end) {
        board.sim.run_for(10 * kUs);
        const HostResult r = board.read(reg::ACQ_STATUS);
        const uint32_t state = r.ok() ? (r.data & 0xF) : 99;
        if (state != kTracking) {
            if (away++ == 0) {
                first_away = board.sim.now();
                checks.note("left tracking %.3f ms after the signal: %s", to_us(first_away - signal) / 1000,
                            state_name(state));
            }
        }
    }
    checks.check(away == 0, "tracking kept from %.3f to %.3f ms after the signal (%d polls away)",
                 to_us(lock.entered - signal) / 1000, to_us(end - signal) / 1000, away);

    board.latch_counters(checks);
    const uint32_t overflows = board.latched(checks, reg::SAMPLE_OVERFLOWS, "SAMPLE_OVERFLOWS");
    const uint32_t losses_after = board.latched(checks, kFrameLosses, "FRAME_LOSSES");
    const uint32_t restarts_after = board.latched(checks, reg::ACQ_RESTARTS, "ACQ_RESTARTS");
    checks.note("tracking polled until %.3f ms after the signal; SAMPLE_OVERFLOWS %u, FRAME_LOSSES %u, ACQ_RESTARTS %u",
                to_us(end - signal) / 1000, overflows, losses_after, restarts_after);
    checks.check(overflows == 0, "SAMPLE_OVERFLOWS %u", overflows);
    checks.check(losses_after == losses, "FRAME_LOSSES %u at the end, %u at the lock", losses_after, losses);
    checks.check(restarts_after == restarts, "ACQ_RESTARTS %u at the end, %u at the lock", restarts_after, restarts);
    board.expect_value(checks, reg::STATUS, 0xCF, 0xC9, "STATUS tracking with both carriers locked at the end");
    return checks.report();
}

}  // namespace

// The 1 ppm part starts far enough from the centres for the lock to come first and runs 0.5 ms past
// them. The 0 ppm part sits on them from power-up.
int case_centres(const CaseOptions &options) {
    const CentresPart parts[] = {
        {"slow", -1.0, 0.36, (options.quick ? 500 : 2000) * kUs},
        {"on", 0.0, 0.5, (options.quick ? 500 : 2000) * kUs},
    };
    int failed = 0;
    for (const CentresPart &part : parts)
        if (options.part.empty() || options.part == part.name) failed += run_part(options, part);
    return failed;
}

}  // namespace top
