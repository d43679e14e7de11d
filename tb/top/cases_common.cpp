// Settings and reset sweeps common to the cases
#include <algorithm>
#include <cstdio>
#include <cstdlib>

#include "cases.h"
#include "rxprobe.h"

namespace top {

BoardConfig board_config(const CaseOptions &options) {
    BoardConfig config;
    config.seed = options.seed;
    config.air.channel.seed = options.seed;
    return config;
}

bool sweep_probes(const Board &board, int bit) {
    if (!board.watch.usable()) return false;
    if (bit == 4) return board.watch.rst_sys_.found();
    if (bit == 5) return board.watch.rst_host_.found();
    return true;
}

// The last rst_dac release up to the RESET_STATUS edge, and the first release of each FIFO side after it
static void ingress_releases(const IngressResetWatch &fifo, ReleaseTrial &trial) {
    for (Time t : fifo.domain_releases)
        if (t <= trial.release) trial.domain_release = t;
    if (trial.domain_release < 0) return;
    auto first_after = [&trial](const std::vector<Time> &times) {
        for (Time t : times)
            if (t >= trial.domain_release) return t;
        return Time(-1);
    };
    trial.write_release = first_after(fifo.write_releases);
    trial.read_release = first_after(fifo.read_releases);
}

static uint64_t state_bit(const SysEdge &edge, int bit) {
    if (bit == 4) return edge.rst_sys;
    if (bit == 5) return edge.rst_host;
    return (edge.in_reset >> bit) & 1;
}

// Time from the hand-over edge of a read to the clk_sys edge that decodes it: two synchronizer
// flops after the toggle, the copy and the decode (Host port and register RTL, Command path).
constexpr Time kDecodeLead = 28 * kNs;

AccessOutcome read_access(Board &board, uint16_t address, uint32_t mask, uint32_t value, Time when) {
    // With the probes the hand-over edge is put in the middle of a clk_sys cycle, so its synchronizer
    // delay is the same in every trial and the cycle it reaches the bus in is known
    Time handover = when - kDecodeLead;
    const std::vector<SysEdge> &edges = board.watch.edges;
    if (edges.size() >= 2 && board.watch.enabled) {
        const Time last = edges.back().time;
        const Time period = edges.back().time - edges[edges.size() - 2].time;
        if (handover > last && period > 0) handover = last + ((handover - last) / period + 1) * period + period / 2;
    }
    board.host.start_at(handover, false);
    const size_t first_edge = board.watch.edges.size();
    const HostResult r = board.read(address);
    AccessOutcome outcome;
    outcome.issued = r.handover;
    outcome.accepted = r.ok() && (r.data & mask) == value;
    const bool refused = r.done() && r.error() && r.code() == 1;
    const bool unanswered = !r.done() && r.status == 0 && r.data == 0;
    outcome.valid = outcome.accepted || refused || unanswered;
    for (size_t i = first_edge; i < board.watch.edges.size(); ++i) {
        const SysEdge &edge = board.watch.edges[i];
        if (edge.time > r.handover && edge.select != 0) {
            outcome.reached = edge.time;
            break;
        }
    }
    char text[128];
    std::snprintf(text, sizeof text, "status 0x%02X data 0x%08X", r.status, r.data);
    outcome.text = text;
    return outcome;
}

std::vector<ReleaseTrial> sweep_release(Board &board, Checks &checks, const ReleaseSweep &sweep,
                                        const std::function<Time()> &trigger,
                                        const std::function<AccessOutcome(Time)> &access) {
    const bool probes = sweep_probes(board, sweep.domain_bit);
    std::vector<ReleaseTrial> trials;
    Time delay = sweep.guess;
    auto release_after = [&](Time start) -> Time {
        bool seen_reset = false;
        for (const SysEdge &edge : board.watch.edges) {
            if (edge.time < start) continue;
            if (state_bit(edge, sweep.domain_bit)) seen_reset = true;
            else if (seen_reset) return edge.time;
        }
        return -1;
    };

    // Reads know their outcome at once, so each trial aims at the gap between the latest refused and
    // the earliest accepted read, in cycles from its own release edge, until both sides are one cycle
    // apart. The release moves by a cycle or two from trial to trial with the phases of the clocks.
    const Time period = 8 * kNs;
    int64_t last_refused = INT64_MIN, first_accepted = INT64_MAX;
    const int limit = sweep.adaptive ? sweep.trials + 30 : sweep.trials;
    for (int trial = probes ? -1 : 0; trial < limit; ++trial) {
        board.watch.edges.clear();
        board.watch.enabled = probes;
        if (sweep.fifo) {
            sweep.fifo->clear();
            sweep.fifo->enabled = true;
        }
        const Time start = board.sim.now();
        const Time reference = trigger();
        if (trial < 0) {
            // calibration: the release delay from the trigger's reference time
            const Time limit_time = board.sim.now() + 200 * kUs;
            Time release = -1;
            while (release < 0 && board.sim.now() < limit_time) {
                board.sim.run_for(1 * kUs);
                release = release_after(start);
            }
            if (release < 0) {
                checks.fail("%s: no release within 200 us of the trigger", sweep.label);
                board.watch.enabled = false;
                if (sweep.fifo) sweep.fifo->enabled = false;
                return trials;
            }
            delay = release - reference;
            checks.note("%s: release %.1f ns after the trigger", sweep.label, to_ns(delay));
            board.sim.run_for(2 * kUs);
            continue;
        }
        Time offset = (trial - (sweep.steps_before >= 0 ? sweep.steps_before : sweep.trials / 3)) * sweep.step;
        if (sweep.adaptive && probes) {
            int64_t aim = 0;
            if (first_accepted == INT64_MAX && last_refused == INT64_MIN) aim = 0;
            else if (first_accepted == INT64_MAX) aim = last_refused + 2;
            else if (last_refused == INT64_MIN) aim = first_accepted - 2;
            else if (first_accepted - last_refused > 1) aim = last_refused + 1;
            else if (trial >= sweep.trials) break;
            else aim = (trial % 2) ? last_refused : first_accepted;
            offset = aim * period + kDecodeLead - period / 2;
        }
        ReleaseTrial record;
        record.outcome = access(reference + delay + offset);
        board.sim.run_for(300 * kNs);
        record.release = probes ? release_after(start) : -1;
        if (sweep.fifo && record.release >= 0) ingress_releases(*sweep.fifo, record);
        if (record.release >= 0) {
            const Time d = record.outcome.issued - record.release;
            const int64_t cycles = d >= 0 ? (d + period / 2) / period : -((-d + period / 2) / period);
            if (record.outcome.accepted) first_accepted = std::min(first_accepted, cycles);
            else last_refused = std::max(last_refused, cycles);
            delay = record.release - reference;
            if (std::getenv("TOP_TB_SWEEP"))
                std::printf("    %s trial %d: aim offset %.1f ns, read %lld cycles from the release, %s\n", sweep.label,
                            trial, to_ns(offset), static_cast<long long>(cycles),
                            record.outcome.accepted ? "accepted" : "refused");
        }
        trials.push_back(record);
        board.watch.enabled = false;
        if (sweep.fifo) sweep.fifo->enabled = false;
        board.sim.run_for(1 * kUs);
    }
    return trials;
}

void classify_reads(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials, bool probes) {
    int accepted = 0, refused = 0, invalid = 0;
    for (const ReleaseTrial &trial : trials) {
        if (!trial.outcome.valid) {
            if (invalid++ < 4)
                checks.fail("%s: read across the release ends with %s", sweep.label, trial.outcome.text.c_str());
        }
        if (trial.outcome.accepted) ++accepted;
        else ++refused;
    }
    checks.check(invalid == 0, "%s: %d reads across the release with an outcome other than code 1 or the value",
                 sweep.label, invalid);
    checks.check(accepted > 0, "%s: some reads after the release succeed (%d of %zu)", sweep.label, accepted,
                 trials.size());
    if (!probes) {
        checks.not_run((std::string(sweep.label) + ": read decoded in the first cycle after the release").c_str(),
                       "clk_sys, domain reset state or bus request probe not found");
        return;
    }

    // Hand-over edges sit in the middle of a clk_sys cycle, so each read's distance from the release
    // edge in whole cycles is exact, and so is the cycle of its bus request
    const Time period = 8 * kNs;
    auto cycles = [period](Time from, Time to) {
        const Time d = to - from;
        return static_cast<int64_t>(d >= 0 ? (d + period / 2) / period : -((-d + period / 2) / period));
    };
    int64_t first_accepted = INT64_MAX, last_refused = INT64_MIN, request_lag = -1;
    int no_request = 0, lag_mismatch = 0;
    for (const ReleaseTrial &trial : trials) {
        if (trial.release < 0) continue;
        const int64_t d = cycles(trial.release, trial.outcome.issued);
        if (!trial.outcome.accepted) {
            last_refused = std::max(last_refused, d);
            continue;
        }
        first_accepted = std::min(first_accepted, d);
        if (trial.outcome.reached < 0) {
            ++no_request;
            continue;
        }
        const int64_t lag = cycles(trial.outcome.issued, trial.outcome.reached);
        if (request_lag < 0) request_lag = lag;
        else if (lag != request_lag) ++lag_mismatch;
    }
    checks.check(no_request == 0, "%s: %d accepted reads without a visible bus request", sweep.label, no_request);
    checks.check(lag_mismatch == 0, "%s: %d reads with another hand-over to request delay", sweep.label, lag_mismatch);
    checks.check(last_refused < first_accepted,
                 "%s: a read refused %lld cycles after the release edge, later than one accepted at %lld", sweep.label,
                 static_cast<long long>(last_refused), static_cast<long long>(first_accepted));
    const bool covered = last_refused == first_accepted - 1;
    checks.check(covered, "%s: the sweep has reads on both sides of the boundary, one cycle apart (refused up to %lld, "
                          "accepted from %lld)",
                 sweep.label, static_cast<long long>(last_refused), static_cast<long long>(first_accepted));
    const int64_t boundary = first_accepted + request_lag;
    checks.check(covered && request_lag >= 0 && boundary == sweep.first_request,
                 "%s: the first read accepted has its bus request %lld cycles after the release edge, %d for a read "
                 "that arrives in the first cycle after the release",
                 sweep.label, static_cast<long long>(boundary), sweep.first_request);
    checks.note("%s: %d reads accepted, %d refused, boundary request %lld cycles after the release edge", sweep.label,
                accepted, refused, static_cast<long long>(boundary));
}

void classify_frames(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials, bool probes) {
    if (!probes) {
        checks.not_run((std::string(sweep.label) + ": frame in the first cycle after the release").c_str(),
                       "clk_sys or domain reset state probe not found");
        return;
    }
    int first_cycle = 0, lost = 0, early_kept = 0;
    for (const ReleaseTrial &trial : trials) {
        if (trial.release < 0 || trial.outcome.reached < 0) continue;
        const Time after = trial.outcome.reached - trial.release;
        if (after > 0 && !trial.outcome.accepted && lost++ < 4)
            checks.fail("%s: frame with its SFD %.1f ns after the release was not carried", sweep.label, to_ns(after));
        if (after > 0 && after <= 8 * kNs && trial.outcome.accepted) ++first_cycle;
        if (after <= 0 && trial.outcome.accepted) ++early_kept;
    }
    checks.check(lost == 0, "%s: %d frames after the release lost", sweep.label, lost);
    checks.check(first_cycle > 0, "%s: %d frames with their SFD in the first cycle after the release carried",
                 sweep.label, first_cycle);
    checks.note("%s: %zu frames across the release, %d in the first cycle, %d before it carried", sweep.label,
                trials.size(), first_cycle, early_kept);
}

void classify_dac_frames(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials,
                         bool probes, const IngressResetWatch &fifo) {
    if (!probes || !fifo.usable()) {
        const std::string why = probes ? "ingress FIFO reset probe not found: " + fifo.missing()
                                       : std::string("clk_sys or domain reset state probe not found");
        checks.not_run((std::string(sweep.label) + ": frames across the release").c_str(), why.c_str());
        return;
    }

    // Each frame is judged against the ingress FIFO's own release, and against RESET_STATUS, which
    // shows the release up to 16 ns after the write side leaves reset. An SFD on the clk_eth_rx edge
    // at which the write side leaves reset is taken, as the admission looks back to the pins.
    const Time window = 16 * kNs;
    int in_reset = 0, out = 0, early = 0, fifo_wrong = 0, status_wrong = 0, unjudged = 0, misplaced = 0;
    Time write_lag[2] = {INT64_MAX, INT64_MIN}, status_lag[2] = {INT64_MAX, INT64_MIN};
    std::string outcomes;
    for (const ReleaseTrial &trial : trials) {
        if (trial.release < 0 || trial.write_release < 0 || trial.read_release < 0 || trial.outcome.reached < 0 ||
            trial.outcome.dropped < 0) {
            ++unjudged;
            continue;
        }
        const Time sfd = trial.outcome.reached;
        const bool carried = trial.outcome.accepted;
        const int dropped = trial.outcome.dropped;
        const bool refused_counted = !carried && dropped == 1;
        const bool carried_clean = carried && dropped == 0;
        const char *what = carried ? "carried" : dropped == 1 ? "refused" : "not carried";

        const Time from_write = sfd - trial.write_release;
        bool right = refused_counted || carried_clean;
        if (sfd < trial.write_release) {
            ++in_reset;
            right = refused_counted;
        } else if (sfd >= trial.read_release) {
            ++out;
            right = carried_clean;
        }
        if (!right && fifo_wrong++ < 6)
            checks.fail("%s: frame with its SFD %.1f ns after the ingress FIFO's write side left reset %s, "
                        "ETH_IN_DROPPED up by %d",
                        sweep.label, to_ns(from_write), what, dropped);

        const Time from_status = sfd - trial.release;
        right = refused_counted || carried_clean;
        if (from_status <= -window) right = refused_counted;
        else if (from_status > 0) right = carried_clean;
        else ++early;
        if (!right && status_wrong++ < 6)
            checks.fail("%s: frame with its SFD %.1f ns after RESET_STATUS shows the release %s, ETH_IN_DROPPED up by %d",
                        sweep.label, to_ns(from_status), what, dropped);

        misplaced += trial.write_release > trial.release || trial.release - trial.write_release > window;
        write_lag[0] = std::min(write_lag[0], trial.write_release - trial.domain_release);
        write_lag[1] = std::max(write_lag[1], trial.write_release - trial.domain_release);
        status_lag[0] = std::min(status_lag[0], trial.release - trial.domain_release);
        status_lag[1] = std::max(status_lag[1], trial.release - trial.domain_release);
        char entry[96];
        std::snprintf(entry, sizeof entry, "%s%.1f ns (%.1f ns) %s", outcomes.empty() ? "" : ", ", to_ns(from_write),
                      to_ns(from_status), what);
        outcomes += entry;
    }
    checks.check(unjudged == 0, "%s: %d frames without a release edge, a FIFO release, an SFD or a dropped count",
                 sweep.label, unjudged);
    checks.check(fifo_wrong == 0, "%s: %d frames against the ingress FIFO's release (refused and counted before its "
                                  "write side leaves reset, carried once both sides are out)",
                 sweep.label, fifo_wrong);
    checks.check(status_wrong == 0, "%s: %d frames against RESET_STATUS (refused and counted up to 16 ns before it "
                                    "shows the release, carried after, either of the two in between)",
                 sweep.label, status_wrong);
    checks.check(misplaced == 0, "%s: %d trials with the write side released after RESET_STATUS shows it or more "
                                 "than 16 ns before",
                 sweep.label, misplaced);
    checks.check(in_reset > 0 && out > 0, "%s: frames on both sides of the FIFO's release, %d in its reset and %d after it",
                 sweep.label, in_reset, out);
    checks.note("%s: %zu frames across the release, %d in the write side's reset, %d after both sides, %d up to 16 ns "
                "before RESET_STATUS",
                sweep.label, trials.size(), in_reset, out, early);
    if (write_lag[0] <= write_lag[1])
        checks.note("%s: from rst_dac released, write side out after %.1f to %.1f ns, RESET_STATUS after %.1f to %.1f ns",
                    sweep.label, to_ns(write_lag[0]), to_ns(write_lag[1]), to_ns(status_lag[0]), to_ns(status_lag[1]));
    checks.note("%s: SFDs from the write side's release (from RESET_STATUS) %s", sweep.label, outcomes.c_str());
}

uint32_t read_dropped(Board &board, Checks &checks) {
    board.latch_counters(checks);
    return board.latched(checks, reg::ETH_IN_DROPPED, "ETH_IN_DROPPED");
}

void wait_ingress_empty(Board &board, Checks &checks, Time limit) {
    const Time end = board.sim.now() + limit;
    while (board.sim.now() < end) {
        const HostResult level = board.read(reg::INGRESS_LEVEL);
        if (level.ok() && (level.data & 0x7FFF) == 0) return;
        board.sim.run_for(2 * kUs);
    }
    checks.fail("INGRESS_LEVEL not zero within %.0f us", to_us(limit));
}

}  // namespace top
