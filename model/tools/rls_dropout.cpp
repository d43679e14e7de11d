// Short dropout in both unmixer chains: P definiteness, held updates and recovery
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "bedrock/unmixer_ref.h"

using namespace bedrock;

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: rls_dropout [--dropout LIST_US] [--seed N] [--seeds N] [--snr DB] [--k N]\n"
                 "                   [--linewidth HZ] [--tx-linewidth HZ] [--rx-linewidth HZ] [--gain G]\n"
                 "                   [--recovery UPDATES] [--kp N] [--ki N] [--floor N]\n"
                 "                   [--fade-delay SYMBOLS] [--rule 0|1] [--ends N]\n");
    std::exit(2);
}

std::vector<double> parse_list(const char *text) {
    std::vector<double> values;
    std::string item;
    for (const char *p = text;; ++p) {
        if (*p == ',' || *p == 0) {
            if (!item.empty()) values.push_back(std::atof(item.c_str()));
            item.clear();
            if (*p == 0) break;
        } else {
            item += *p;
        }
    }
    return values;
}

// Ensemble sums of signal and error power per symbol offset from the end of the dropout
struct Ensemble {
    std::vector<double> signal, error;
    explicit Ensemble(long span) : signal(span, 0.0), error(span, 0.0) {}

    void add(const RlsTrace &trace, const RlsChainResult &result, long origin) {
        for (long d = 0; d < static_cast<long>(signal.size()); ++d) {
            const long n = origin + d;
            if (n % kFrameSymbols < kPilotSymbols) continue;
            for (int i = 0; i < 2; ++i) {
                const Cx &s = trace.sent[n][i];
                signal[d] += s.re * s.re + s.im * s.im;
                error[d] += result.error[i][n];
            }
        }
    }

    double snr_db(long begin, long end) const {
        double s = 0.0, e = 0.0;
        for (long d = begin; d < end; ++d) {
            s += signal[d];
            e += error[d];
        }
        return 10.0 * std::log10(s / e);
    }
};

// Updates after the return until every later 32-symbol window of this realization is within 0.5 dB
// of the same realization without the dropout. Both runs see the same symbols and noise.
int realization_recovery(const RlsTrace &trace, const RlsChainResult &drop, const RlsChainResult &clean, long origin,
                         long span) {
    Ensemble with(span), without(span);
    with.add(trace, drop, origin);
    without.add(trace, clean, origin);
    for (long b = (span - 32) / 4; b >= 0; --b) {
        const double have = with.snr_db(4 * b, 4 * b + 32), want = without.snr_db(4 * b, 4 * b + 32);
        if (have < want - 0.5) return static_cast<int>(b + 1);
    }
    return 0;
}

int percentile(std::vector<int> values, double fraction) {
    std::sort(values.begin(), values.end());
    return values[std::min(values.size() - 1, static_cast<size_t>(fraction * values.size()))];
}

struct Checks {
    long updates = 0, held_in_dropout = 0, updated_in_dropout = 0, not_definite = 0;
    double lowest = 1e300;

    // x of the update at strobe n is x[n - kRefDelay]
    void add(const RlsChainResult &result, long drop_begin, long drop_end) {
        for (const RlsUpdateRecord &u : result.updates) {
            ++updates;
            const long symbol = u.strobe - kRefDelay;
            const bool inside = symbol >= drop_begin && symbol < drop_end;
            if (inside && u.held) ++held_in_dropout;
            if (inside && u.updated) ++updated_in_dropout;
            if (!(u.min_eigenvalue > 0.0)) ++not_definite;
            lowest = std::min(lowest, u.min_eigenvalue);
        }
    }
};

}  // namespace

int main(int argc, char **argv) {
    std::vector<double> dropouts = {50, 75, 100};
    uint64_t seed = 1;
    int seeds = 100;
    int recovery_limit = 8;
    long fade_delay = -1;
    int ends = 1;
    SymbolChannelConfig channel;
    RlsRunConfig run;
    std::string command = argv[0];
    for (int a = 1; a < argc; ++a) {
        command += std::string(" ") + argv[a];
        const std::string arg = argv[a];
        if (a + 1 >= argc) usage();
        const char *value = argv[++a];
        command += std::string(" ") + value;
        if (arg == "--dropout") dropouts = parse_list(value);
        else if (arg == "--seed") seed = std::strtoull(value, nullptr, 0);
        else if (arg == "--seeds") seeds = std::atoi(value);
        else if (arg == "--snr") channel.snr_db = std::atof(value);
        else if (arg == "--k") run.unmixer.k = std::atoi(value);
        else if (arg == "--linewidth") channel.tx_linewidth_hz = channel.rx_linewidth_hz = std::atof(value);
        else if (arg == "--tx-linewidth") channel.tx_linewidth_hz = std::atof(value);
        else if (arg == "--rx-linewidth") channel.rx_linewidth_hz = std::atof(value);
        else if (arg == "--gain") channel.dropout_gain = std::atof(value);
        else if (arg == "--recovery") recovery_limit = std::atoi(value);
        else if (arg == "--floor") run.unmixer.floor = static_cast<uint32_t>(std::strtoul(value, nullptr, 0));
        else if (arg == "--kp") run.carrier.kp = std::atoi(value);
        else if (arg == "--ki") run.carrier.ki = std::atoi(value);
        else if (arg == "--fade-delay") fade_delay = std::atol(value);
        else if (arg == "--rule") run.recovery = std::atoi(value) != 0;
        else if (arg == "--ends") ends = std::atoi(value);
        else usage();
    }
    if (dropouts.empty() || seeds < 1 || ends < 1 || (run.recovery && fade_delay < 0)) usage();

    // dropout from frame 100, after pilot training to frame 30 and decision-directed tracking
    const long start_frame = 100;
    const long baseline_span = 20 * kFrameSymbols;
    const long after_span = 1024;
    const int window = 8;
    run.train_symbols = 30L * kFrameSymbols;
    run.measure_begin = 60L * kFrameSymbols;
    channel.dropout_start_us = start_frame * kFrameSymbols / channel.symbol_rate * 1e6;

    std::printf("# %s\n", command.c_str());
    std::printf("# seeds %llu..%llu, snr %.1f dB, k %d, kp %d, ki %d, linewidth tx %.1f Hz rx %.1f Hz, "
                "dropout gain %g, floor %u\n",
                static_cast<unsigned long long>(seed), static_cast<unsigned long long>(seed + seeds - 1),
                channel.snr_db, run.unmixer.k, run.carrier.kp, run.carrier.ki, channel.tx_linewidth_hz,
                channel.rx_linewidth_hz, channel.dropout_gain, run.unmixer.floor);
    std::printf("# dropout starts at symbol %ld (frame %ld) plus %d end positions a 1/%d frame apart; each "
                "realization also runs without the dropout\n",
                start_frame * kFrameSymbols, start_frame, ends, ends);
    if (fade_delay >= 0)
        std::printf("# fade flag from %ld symbols after the dropout begins to %ld after it ends, carriers held; %s\n",
                    fade_delay, fade_delay,
                    run.recovery ? "recovery rule: updates held to the first pilot block, P times 2^4"
                                 : "unmixer disabled during the flag");

    int failures = 0, passes = 0;
    const auto verdict = [&](bool ok, const char *what, double us) {
        std::printf("check %-48s %5.0f us: %s\n", what, us, ok ? "pass" : "FAIL");
        ok ? ++passes : ++failures;
    };

    for (const double us : dropouts) {
        channel.dropout_us = us;
        const long length_symbols = std::lround(us * 1e-6 * channel.symbol_rate);

        Ensemble drop_fixed(after_span), drop_ref(after_span), clean_fixed(after_span), clean_ref(after_span);
        Ensemble base_fixed(baseline_span), base_ref(baseline_span);
        Checks checks_fixed, checks_ref;
        long lock_lost = 0;
        std::vector<int> each_fixed, each_ref;
        long drop_begin = 0, drop_end = 0, first_update_max = 0;
        for (int realization = 0; realization < seeds * ends; ++realization) {
            const uint64_t run_seed = seed + realization / ends;
            drop_begin = start_frame * kFrameSymbols + (realization % ends) * kFrameSymbols / ends;
            drop_end = drop_begin + length_symbols;
            const long symbols = drop_end + after_span + 4 * kFrameSymbols;
            channel.dropout_start_us = drop_begin / channel.symbol_rate * 1e6;
            if (fade_delay >= 0) {
                run.fade_begin = drop_begin + fade_delay;
                run.fade_end = drop_end + fade_delay;
            }
            const RlsTrace trace = make_symbol_channel(channel, symbols, run_seed);
            SymbolChannelConfig steady = channel;
            steady.dropout_start_us = -1.0;
            const RlsTrace clean = make_symbol_channel(steady, symbols, run_seed);

            const RlsComparison with_drop = compare_rls(trace, run);
            RlsRunConfig steady_run = run;
            steady_run.fade_begin = steady_run.fade_end = -1;
            const RlsComparison without = compare_rls(clean, steady_run);
            drop_fixed.add(trace, with_drop.fixed, drop_end);
            drop_ref.add(trace, with_drop.ref, drop_end);
            clean_fixed.add(clean, without.fixed, drop_end);
            clean_ref.add(clean, without.ref, drop_end);
            base_fixed.add(trace, with_drop.fixed, drop_begin - baseline_span);
            base_ref.add(trace, with_drop.ref, drop_begin - baseline_span);
            checks_fixed.add(with_drop.fixed, drop_begin, drop_end);
            checks_ref.add(with_drop.ref, drop_begin, drop_end);
            if (!with_drop.fixed.locked[0] || !with_drop.fixed.locked[1]) ++lock_lost;
            for (const RlsUpdateRecord &u : with_drop.fixed.updates) {
                if (u.strobe >= drop_end && u.updated) {
                    first_update_max = std::max(first_update_max, (u.strobe - drop_end) / 4);
                    break;
                }
            }
            each_fixed.push_back(realization_recovery(trace, with_drop.fixed, without.fixed, drop_end, after_span));
            each_ref.push_back(realization_recovery(trace, with_drop.ref, without.ref, drop_end, after_span));
        }

        std::printf("\ndropout %.0f us, %ld symbols, %d realizations\n", us, length_symbols, seeds * ends);
        std::printf("  %-8s %10s %10s %10s %12s %12s\n", "chain", "updates", "held", "done_in", "not_definite",
                    "lowest_eig");
        std::printf("  %-8s %10ld %10ld %10ld %12ld %12.3e\n", "fixed", checks_fixed.updates,
                    checks_fixed.held_in_dropout, checks_fixed.updated_in_dropout, checks_fixed.not_definite,
                    checks_fixed.lowest);
        std::printf("  %-8s %10ld %10ld %10ld %12ld %12.3e\n", "double", checks_ref.updates,
                    checks_ref.held_in_dropout, checks_ref.updated_in_dropout, checks_ref.not_definite,
                    checks_ref.lowest);
        const double base_f = base_fixed.snr_db(0, baseline_span), base_r = base_ref.snr_db(0, baseline_span);
        std::printf("  SNR over the 20 frames before the dropout: fixed %.2f dB, double %.2f dB\n", base_f, base_r);
        std::printf("  realizations not locked at the end (fixed): %ld\n", lock_lost);
        std::printf("  first completed update after the return: at most %ld updates later (fixed)\n", first_update_max);

        // recovery: windows of 8 symbols, one update apart, against the same realizations without dropout
        std::printf("  %8s %10s %10s %10s %10s\n", "updates", "fix_drop", "fix_clean", "ref_drop", "ref_clean");
        int recovered_fixed = -1, recovered_ref = -1;
        const int bins = static_cast<int>((after_span - window) / 4);
        for (int b = bins - 1; b >= 0; --b) {
            const long lo = 4L * b, hi = lo + window;
            if (recovered_fixed < 0 && drop_fixed.snr_db(lo, hi) < clean_fixed.snr_db(lo, hi) - 0.5)
                recovered_fixed = b + 1;
            if (recovered_ref < 0 && drop_ref.snr_db(lo, hi) < clean_ref.snr_db(lo, hi) - 0.5) recovered_ref = b + 1;
        }
        if (recovered_fixed < 0) recovered_fixed = 0;
        if (recovered_ref < 0) recovered_ref = 0;
        for (int b : {0, 1, 2, 3, 4, 6, 8, 12, 16, 32, 64, 128, 250}) {
            if (b >= bins) break;
            const long lo = 4L * b, hi = lo + window;
            std::printf("  %8d %10.2f %10.2f %10.2f %10.2f\n", b, drop_fixed.snr_db(lo, hi),
                        clean_fixed.snr_db(lo, hi), drop_ref.snr_db(lo, hi), clean_ref.snr_db(lo, hi));
        }
        std::printf("  recovered to within 0.5 dB after %d updates (fixed), %d updates (double)\n",
                    recovered_fixed, recovered_ref);
        std::printf("  per realization, updates to recover: fixed median %d, 90%% %d, worst %d; "
                    "double median %d, 90%% %d, worst %d\n",
                    percentile(each_fixed, 0.5), percentile(each_fixed, 0.9), percentile(each_fixed, 1.0),
                    percentile(each_ref, 0.5), percentile(each_ref, 0.9), percentile(each_ref, 1.0));

        verdict(checks_fixed.not_definite == 0 && checks_ref.not_definite == 0, "P positive definite at every update",
                us);
        // with the fade flag the updates are not started at all, so none is held by the floor
        const bool signalled = fade_delay >= 0;
        verdict(checks_fixed.updated_in_dropout == 0 && checks_ref.updated_in_dropout == 0 &&
                    (signalled || (checks_fixed.held_in_dropout > 0 && checks_ref.held_in_dropout > 0)),
                signalled ? "no update completed in the dropout" : "every update in the dropout held", us);
        verdict(recovered_fixed <= recovery_limit && recovered_ref <= recovery_limit, "recovery within the limit", us);
    }
    std::printf("rls_dropout: %d passed, %d failed\n", passes, failures);
    return failures == 0 ? 0 : 1;
}
