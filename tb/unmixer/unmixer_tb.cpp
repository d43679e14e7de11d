// Unmixer RTL against the bit-exact model, strobe by strobe
#include "bench.h"
#include "stimulus.h"

#include <bedrock/carrier.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

using namespace unmixer_tb;

namespace {

// Strobe spacing in cycles: 125 MHz over 40 MBd gives seven gaps of 3 and one of 4
class Spacing {
public:
    enum Mode { nominal, fastest, random };
    Spacing(Mode mode, std::mt19937_64 &rng) : mode_(mode), rng_(rng) {}
    int next() {
        ++count_;
        if (mode_ == fastest) return 3;
        if (mode_ == random) return 3 + static_cast<int>(rng_() % 4);
        return count_ % 8 == 0 ? 4 : 3;
    }

private:
    Mode mode_;
    std::mt19937_64 &rng_;
    uint64_t count_ = 0;
};

bool chance(std::mt19937_64 &rng, double p) {
    return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p;
}

int pick(std::mt19937_64 &rng, int lo, int hi) {
    return lo + static_cast<int>(rng() % static_cast<uint64_t>(hi - lo + 1));
}

int length(double scale, int strobes) {
    return std::max(40, static_cast<int>(strobes * scale));
}

// Training source over a channel: references are the transmitted symbols, delayed by REF_DELAY
class Training {
public:
    Training(uint64_t seed, const ChannelConfig &config) : rng_(seed), channel_(seed ^ 0x9e3779b97f4a7c15u, config) {}

    Symbol next(double gain, bool collinear = false) {
        Cx levels[2] = {qam_levels(rng_), qam_levels(rng_)};
        Symbol symbol;
        collinear ? channel_.step_collinear(levels, gain, symbol.x) : channel_.step(levels, gain, symbol.x);
        const uint64_t n = count_++;
        history_[n % 16][0] = qam_reference(levels[0]);
        history_[n % 16][1] = qam_reference(levels[1]);
        symbol.upd = n % 4 == 0;
        symbol.ref_valid = n >= bedrock::kRefDelay;
        if (symbol.ref_valid) {
            symbol.ref[0] = history_[(n - bedrock::kRefDelay) % 16][0];
            symbol.ref[1] = history_[(n - bedrock::kRefDelay) % 16][1];
        }
        return symbol;
    }

    const Cx &sent(uint64_t back, int stream) const { return history_[(count_ - 1 - back) % 16][stream]; }

private:
    std::mt19937_64 rng_;
    Channel channel_;
    Cx history_[16][2];
    uint64_t count_ = 0;
};

void restart(Bench &bench, const bedrock::UnmixerConfig &config, std::mt19937_64 &rng) {
    bench.drain_and_compare();
    bench.configure(config);
    bench.reset(pick(rng, 1, 3));
    bench.idle(pick(rng, 0, 3));
}

// Drives strobes at their spacing while letting a case act on chosen cycles in between
class Driver {
public:
    Driver(Bench &bench, Spacing &spacing) : bench_(bench), spacing_(spacing) {}
    bedrock::Unmixer::Out strobe(const Symbol &symbol, bool init = false) {
        while (bench_.cycles() < due_) bench_.idle(1);
        const bedrock::Unmixer::Out out = bench_.strobe(symbol, init);
        last_ = bench_.cycles() - 1;
        due_ = last_ + static_cast<uint64_t>(spacing_.next());
        return out;
    }
    void restart_at(uint64_t cycle) { due_ = cycle; }
    uint64_t last() const { return last_; }
    uint64_t due() const { return due_; }

private:
    Bench &bench_;
    Spacing &spacing_;
    uint64_t last_ = 0;
    uint64_t due_ = 0;
};

// random inputs

int32_t random_component(std::mt19937_64 &rng, int amplitude_class) {
    switch (amplitude_class) {
    case 0: return static_cast<int16_t>(rng());
    case 1: {
        static const int32_t extremes[5] = {-32768, 32767, -32767, -32768, 0};
        return extremes[rng() % 5];
    }
    case 2: return pick(rng, -4096, 4095);
    case 3: return pick(rng, -256, 255);
    case 4: return pick(rng, -8, 7);
    case 5: return 0;
    case 6: return saturate16(std::normal_distribution<double>(0.0, 8192.0)(rng));
    default: {
        // edges of the normalization shift: +-2^m, 2^m - 1 and -2^m - 1
        const int32_t power = int32_t{1} << pick(rng, 0, 15);
        const int32_t choices[4] = {power, power - 1, -power, -power - 1};
        return saturate16(choices[rng() % 4]);
    }
    }
}

// An input whose energy |x|^2 lies within one LSB of the floor, split over four squares
bool floor_edge(std::mt19937_64 &rng, uint32_t floor, Cx x[2]) {
    const int64_t target = (int64_t{floor} << 14) + pick(rng, -1, 1);
    if (target <= 0 || target >= (int64_t{1} << 30)) return false;
    for (int64_t a = static_cast<int64_t>(std::sqrt(double(target))); a > 0 && a < 32768; --a) {
        const int64_t rest_a = target - a * a;
        for (int64_t b = static_cast<int64_t>(std::sqrt(double(rest_a))); b >= 0; --b) {
            const int64_t rest_b = rest_a - b * b;
            const int64_t c = static_cast<int64_t>(std::sqrt(double(rest_b)));
            const int64_t rest_c = rest_b - c * c;
            const int64_t d = static_cast<int64_t>(std::sqrt(double(rest_c)));
            if (d * d != rest_c) continue;
            int32_t parts[4] = {int32_t(a), int32_t(b), int32_t(c), int32_t(d)};
            std::shuffle(parts, parts + 4, rng);
            for (int32_t &part : parts)
                if (chance(rng, 0.5)) part = -part;
            x[0] = {parts[0], parts[1]};
            x[1] = {parts[2], parts[3]};
            return true;
        }
    }
    return false;
}

void case_random(Bench &bench, std::mt19937_64 &rng, double scale) {
    const int runs = 7;
    bedrock::UnmixerCounters total{};
    for (int run = 0; run < runs; ++run) {
        bedrock::UnmixerConfig config;
        config.k = pick(rng, 4, 8);
        config.e_delta = pick(rng, -4, 12);
        config.e_limit = pick(rng, std::max(config.e_delta, -2), 15);
        static const uint32_t floors[4] = {0, 1024, 64, 20000};
        config.floor = floors[rng() % 4];
        config.enable = run != 1;
        restart(bench, config, rng);

        Spacing spacing(Spacing::random, rng);
        Driver driver(bench, spacing);
        const int phase = pick(rng, 0, 3);
        int x_class[2] = {0, 0}, ref_class = 0, segment = 0;
        const int strobes = length(scale, run == 1 ? 5000 : 40000);
        for (int n = 0; n < strobes; ++n) {
            if (--segment <= 0) {
                segment = pick(rng, 16, 256);
                x_class[0] = pick(rng, 0, 8);
                x_class[1] = chance(rng, 0.7) ? x_class[0] : pick(rng, 0, 7);
                ref_class = pick(rng, 0, 3);
            }
            Symbol symbol;
            const bool edge = x_class[0] == 8 && floor_edge(rng, config.floor, symbol.x);
            for (int c = 0; c < 2; ++c) {
                if (!edge) symbol.x[c] = {random_component(rng, x_class[c]), random_component(rng, x_class[c])};
                if (ref_class == 0) symbol.ref[c] = {static_cast<int16_t>(rng()), static_cast<int16_t>(rng())};
                if (ref_class == 1) symbol.ref[c] = qam_reference(qam_levels(rng));
                if (ref_class == 3) symbol.ref[c] = {random_component(rng, 1), random_component(rng, 1)};
            }
            symbol.upd = (n + phase) % 4 == 0 && chance(rng, 0.75);
            symbol.ref_valid = chance(rng, 0.9);
            driver.strobe(symbol);
        }
        total.update += bench.model().counters().update;
        total.held += bench.model().counters().held;
    }
    bench.drain_and_compare();
    bench.expect(total.update > 0 && total.held > 0, "random runs performed and held updates");
}

double output_snr(const std::vector<double> &error, const std::vector<double> &signal) {
    double e = 0.0, s = 0.0;
    for (size_t i = 0; i < error.size(); ++i) {
        e += error[i];
        s += signal[i];
    }
    return 10.0 * std::log10(s / std::max(e, 1e-9));
}

void case_channel(Bench &bench, std::mt19937_64 &rng, double scale) {
    bench.set_pd_check(true);
    bedrock::UnmixerConfig config;
    config.enable = true;
    restart(bench, config, rng);

    Training source(rng(), ChannelConfig{});
    Spacing spacing(Spacing::nominal, rng);
    Driver driver(bench, spacing);
    const int strobes = length(scale, 280000);  // over 65,536 updates, so the 16-bit counters wrap
    std::vector<double> error, signal;
    std::vector<Cx> outputs;
    for (int n = 0; n < strobes; ++n) {
        const bedrock::Unmixer::Out out = driver.strobe(source.next(1.0));
        if (n > strobes * 4 / 5) {
            for (int i = 0; i < 2; ++i) {
                const Cx &s = source.sent(0, i);
                error.push_back(std::pow(out.y[i].re - s.re, 2.0) + std::pow(out.y[i].im - s.im, 2.0));
                signal.push_back(double(s.re) * s.re + double(s.im) * s.im);
            }
        }
    }
    bench.drain_and_compare();
    const bedrock::UnmixerCounters &counters = bench.model().counters();
    bench.expect(counters.update + counters.held >= static_cast<uint32_t>(strobes / 4 - 3) &&
                     counters.held < counters.update / 100,
                 "every update symbol updated or, rarely, held (" + std::to_string(counters.update) + " updated, " +
                     std::to_string(counters.held) + " held)");
    std::printf("unmixer channel: output SNR %.1f dB over the last %zu symbols of both streams (information)\n",
                output_snr(error, signal), error.size());
}

void case_back_to_back(Bench &bench, std::mt19937_64 &rng, double scale) {
    bench.set_pd_check(true);
    bedrock::UnmixerConfig config;
    config.enable = true;
    config.k = 6;
    restart(bench, config, rng);

    // decision-directed half: references are slices of the model's own outputs
    ChannelConfig channel;
    channel.snr_db = 35.0;
    Training source(rng(), channel);
    Spacing spacing(Spacing::fastest, rng);
    Driver driver(bench, spacing);
    const int strobes = length(scale, 80000);
    std::vector<Cx> decisions[2];
    for (int n = 0; n < strobes; ++n) {
        Symbol symbol = source.next(1.0);
        if (n >= strobes / 2 && n >= bedrock::kRefDelay) {
            symbol.ref[0] = decisions[0][n - bedrock::kRefDelay];
            symbol.ref[1] = decisions[1][n - bedrock::kRefDelay];
        }
        const bedrock::Unmixer::Out out = driver.strobe(symbol);
        decisions[0].push_back(slice(out.y[0]));
        decisions[1].push_back(slice(out.y[1]));
    }
    bench.drain_and_compare();
    const bedrock::UnmixerCounters &counters = bench.model().counters();
    bench.expect(counters.update + counters.held >= static_cast<uint32_t>(strobes / 4 - 3) &&
                     counters.held < counters.update / 100,
                 "an update on every fourth strobe (" + std::to_string(counters.update) + " updated, " +
                     std::to_string(counters.held) + " held)");
}

void case_dropout(Bench &bench, std::mt19937_64 &rng, double scale) {
    bench.set_pd_check(true);
    struct Phase {
        int strobes;
        double from, to;
    };
    // Dropouts keep their length at every scale: 4,000 symbols are 100 us and 2,000 are 50 us at 40 MBd
    const std::vector<Phase> held_run = {{8000, 1, 1}, {400, 1, 1e-3}, {4000, 0, 0}, {400, 1e-3, 1}, {6000, 1, 1},
                                         {2000, 0, 0}, {6000, 1, 1},      {2900, 0, 0}, {6000, 1, 1},
                                         {300, 1, 1e-4}, {3500, 0, 0},    {6000, 1, 1}};
    const std::vector<Phase> open_run = {{8000, 1, 1}, {4000, 0, 0}, {6000, 1, 1}, {2000, 0, 0}, {6000, 1, 1}};

    for (int run = 0; run < 2; ++run) {
        // Without the floor, P grows by 1/lambda every update of the dropout, and k = 6 takes it to the P limit
        bedrock::UnmixerConfig config;
        config.enable = true;
        config.floor = run == 0 ? 1024 : 0;
        config.k = run == 0 ? 8 : 6;
        restart(bench, config, rng);
        Training source(rng(), ChannelConfig{});
        Spacing spacing(Spacing::nominal, rng);
        Driver driver(bench, spacing);
        const std::vector<Phase> &phases = run == 0 ? held_run : open_run;
        uint32_t held = 0, limited = 0, update_symbols = 0;
        for (const Phase &phase : phases) {
            const bool dropout = phase.from == 0;
            const int strobes = dropout ? phase.strobes : length(scale, phase.strobes);
            const bedrock::UnmixerCounters before = bench.model().counters();
            for (int n = 0; n < strobes; ++n) {
                const double gain = phase.from * std::pow(phase.to / phase.from, double(n) / strobes);
                const bedrock::Unmixer::Out out = driver.strobe(source.next(dropout ? 0.0 : gain));
                if (dropout && (out.updated || out.held)) ++update_symbols;
            }
            if (dropout) {
                held += bench.model().counters().held - before.held;
                limited += bench.model().counters().limit - before.limit;
            }
        }
        bench.drain_and_compare();
        if (run == 0) {
            // the first two updates of an abrupt dropout still use symbols from before it
            bench.expect(held > 0 && held + 4 >= update_symbols, "updates in the dropouts held (" +
                                                                     std::to_string(held) + " of " +
                                                                     std::to_string(update_symbols) + ")");
        } else {
            bench.expect(limited > 0, "P limit reached in the dropout without a floor (" + std::to_string(limited) +
                                          " times)");
        }
    }
}

// Fades of 1 to 4,000 strobes ending at every frame position, with fades again, init pulses and
// resets while the updates wait for the pilot block. The references stay the sent symbols.
void case_recovery(Bench &bench, std::mt19937_64 &rng, double scale) {
    bench.set_pd_check(true);
    int fades = 0, waits_cut = 0, blocked = 0, boosted_to_limit = 0;
    int inits_with_strobe = 0, inits_ending_fade = 0;
    uint64_t boosts_before = bench.boosts();
    for (int run = 0; run < 2; ++run) {
        bedrock::UnmixerConfig config;
        config.enable = true;
        config.k = run == 0 ? 6 : 8;
        config.e_limit = run == 0 ? 10 : -2;
        restart(bench, config, rng);
        Training source(rng(), ChannelConfig{});
        Spacing spacing(Spacing::nominal, rng);
        Driver driver(bench, spacing);
        long n = 0;
        auto send = [&](bool fade, bool dark, bool init = false) {
            Symbol symbol = source.next(dark ? 0.0 : 1.0);
            symbol.first = n % bedrock::kFrameSymbols == 0;
            symbol.fade = fade;
            const bool holding = bench.model().recovery_hold() && !init;
            const bedrock::Unmixer::Out out = driver.strobe(symbol, init);
            if (holding && bench.model().recovery_hold() && (out.updated || out.held)) ++blocked;
            if (out.boosted && bench.model().state().E == config.e_limit) ++boosted_to_limit;
            ++n;
            return out;
        };
        const int repeats = std::max(4, static_cast<int>(30 * scale));
        for (int i = 0; i < length(scale, 8000); ++i) send(false, false);
        for (int repeat = 0; repeat < repeats; ++repeat) {
            const int lengths[4] = {pick(rng, 1, 6), pick(rng, 7, 60), pick(rng, 1000, 2000), pick(rng, 3000, 4000)};
            const int fade_length = lengths[rng() % 4];
            // the back end can enter training, and pulse init, with the last strobe of a fade
            const bool init_ends_fade = chance(rng, 0.2);
            for (int i = 0; i < fade_length; ++i) send(true, i >= 2, init_ends_fade && i == fade_length - 1);
            ++fades;
            if (init_ends_fade) ++inits_ending_fade;
            // end at a random frame position, then wait up to two frames with possible cuts
            const int wait = pick(rng, 0, 2 * bedrock::kFrameSymbols);
            const int cut = chance(rng, 0.25) ? pick(rng, 0, wait) : -1;
            const int init_at = wait > 0 && chance(rng, 0.2) ? pick(rng, 0, wait - 1) : -1;
            for (int i = 0; i < wait; ++i) {
                if (i == cut) {
                    ++waits_cut;
                    const int kind = static_cast<int>(rng() % 3);
                    if (kind == 0) {
                        for (int j = pick(rng, 1, 5); j > 0; --j) send(true, false);
                    } else if (kind == 1) {
                        bench.idle(pick(rng, 0, 2));
                        bench.init();
                        driver.restart_at(bench.cycles() + pick(rng, 0, 3));
                    } else {
                        bench.reset(pick(rng, 1, 2));
                        driver.restart_at(bench.cycles() + pick(rng, 0, 3));
                    }
                }
                send(false, false, i == init_at);
            }
            if (init_at >= 0) ++inits_with_strobe;
            for (int i = 0; i < length(scale, 2000); ++i) send(false, false);
        }
    }
    bench.drain_and_compare();
    const uint64_t boosts = bench.boosts() - boosts_before;
    std::printf("unmixer recovery: %d fades, %d waits cut by a fade, init or reset, "
                "%d inits with a strobe in the wait and %d with a fade's last strobe, %llu boosts, %d at the P limit\n",
                fades, waits_cut, inits_with_strobe, inits_ending_fade, static_cast<unsigned long long>(boosts),
                boosted_to_limit);
    bench.expect(boosts > 0 && boosts <= static_cast<uint64_t>(fades), "boosts taken, at most one per fade");
    bench.expect(boosted_to_limit > 0, "a boost limited by e_limit");
    bench.expect(waits_cut > 0, "waits cut by a fade, init or reset");
    bench.expect(inits_ending_fade > 0 && inits_with_strobe > 0,
                 "init with the last strobe of a fade and with a strobe out of a fade");
    bench.expect(blocked == 0, "no update while the model holds (" + std::to_string(blocked) + ")");
}

void case_reset(Bench &bench, std::mt19937_64 &rng, double scale) {
    bench.set_pd_check(true);
    bedrock::UnmixerConfig config;
    config.enable = true;
    restart(bench, config, rng);

    Training source(rng(), ChannelConfig{});
    Spacing spacing(Spacing::nominal, rng);
    Driver driver(bench, spacing);
    const int repeats = std::max(1, static_cast<int>(20 * scale));
    int outstanding = 0, resets = 0;
    for (int repeat = 0; repeat < repeats; ++repeat) {
        // offsets past 12 reach updates that have already reported
        for (int offset = 1; offset <= 16; ++offset) {
            int updates = 0;
            uint64_t start = 0;
            for (int n = 0; n < 400; ++n) {
                const bedrock::Unmixer::Out out = driver.strobe(source.next(1.0));
                if (out.updated && ++updates >= 3) {
                    start = driver.last();
                    break;
                }
            }
            if (start == 0) {
                bench.expect(false, "no update started before the reset at offset " + std::to_string(offset));
                continue;
            }
            while (bench.cycles() < start + offset) {
                if (bench.cycles() == driver.due()) {
                    driver.strobe(source.next(1.0));
                } else {
                    bench.idle(1);
                }
            }
            if (bench.update_outstanding()) ++outstanding;
            bench.reset(pick(rng, 1, 3));
            ++resets;
            // half the time the first strobe falls in the first cycle out of reset
            driver.restart_at(bench.cycles() + (chance(rng, 0.5) ? 0 : pick(rng, 1, 4)));
        }
    }
    for (int n = 0; n < 40; ++n) driver.strobe(source.next(1.0));
    bench.drain_and_compare();
    std::printf("unmixer reset: %d resets, %d of them with the update outstanding\n", resets, outstanding);
    bench.expect(outstanding > 0, "resets landed on an outstanding update");
}

void case_init_config(Bench &bench, std::mt19937_64 &rng, double scale) {
    struct Run {
        int k, e_delta, e_limit;
        uint32_t floor;
        bool collinear;
        double gain;
        int init_interval;
    };
    // k = 4 with a collinear full-scale input drives P towards rank one, where rounding can leave it indefinite
    const Run runs[] = {
        {4, 6, 10, 1024, false, 1.0, 200},   {6, 6, 10, 1024, false, 1.0, 600}, {8, 6, 10, 30000, false, 1.0, 1500},
        {8, -8, -8, 1024, false, 1.0, 1500}, {4, 6, 8, 0, true, 3.0, 3000},     {8, 12, 15, 0, true, 3.0, 3000},
    };
    int init_between = 0, init_mid = 0, init_mid_outstanding = 0;
    int offset = 0;
    for (const Run &run : runs) {
        bedrock::UnmixerConfig config;
        config.enable = true;
        config.k = run.k;
        config.e_delta = run.e_delta;
        config.e_limit = run.e_limit;
        config.floor = run.floor;
        bench.drain_and_compare();
        bench.configure(config);
        bench.init();

        Training source(rng(), ChannelConfig{});
        Spacing spacing(Spacing::nominal, rng);
        Driver driver(bench, spacing);
        const int strobes = length(scale, 20000);
        const bedrock::UnmixerCounters before = bench.model().counters();
        int next_init = pick(rng, run.init_interval / 2, run.init_interval * 3 / 2);
        for (int n = 0; n < strobes; ++n) {
            const bedrock::Unmixer::Out out = driver.strobe(source.next(run.gain, run.collinear));
            if (n < next_init || !out.updated) continue;
            next_init = n + pick(rng, run.init_interval / 2, run.init_interval * 3 / 2);
            if (chance(rng, 0.5)) {
                // mid-update, 1 to 12 cycles after the strobe that started it
                offset = offset % 12 + 1;
                const uint64_t at = driver.last() + offset;
                while (bench.cycles() < at) {
                    if (bench.cycles() == driver.due()) {
                        driver.strobe(source.next(run.gain, run.collinear));
                        ++n;
                    } else {
                        bench.idle(1);
                    }
                }
                if (bench.cycles() == driver.due()) driver.restart_at(bench.cycles() + 1);
                if (bench.update_outstanding()) ++init_mid_outstanding;
                ++init_mid;
            } else {
                // between updates, in the first gap after the last one has reported
                const uint64_t give_up = bench.cycles() + 200;
                while ((bench.update_outstanding() || bench.cycles() == driver.due()) && bench.cycles() < give_up) {
                    if (bench.cycles() == driver.due()) {
                        driver.strobe(source.next(run.gain, run.collinear));
                        ++n;
                    } else {
                        bench.idle(1);
                    }
                }
                for (int wait = 0; wait < 64 && bench.update_outstanding(); ++wait) bench.idle(1);
                if (bench.cycles() >= driver.due()) driver.restart_at(bench.cycles() + 1);
                ++init_between;
            }
            bench.init();
        }
        const bedrock::UnmixerCounters &after = bench.model().counters();
        std::printf("unmixer init_config: k %d e_delta %d e_limit %d floor %u%s: %u updates, %u held, %u psd_fix, "
                    "%u limit\n",
                    run.k, run.e_delta, run.e_limit, run.floor, run.collinear ? " collinear" : "",
                    after.update - before.update, after.held - before.held, after.psd_fix - before.psd_fix,
                    after.limit - before.limit);
    }
    bench.drain_and_compare();
    const bedrock::UnmixerCounters c = bench.rtl_counters();
    const bedrock::UnmixerCounters m = bench.model().counters();
    std::printf("unmixer init_config: counters update %u held %u psd_fix %u limit %u, init pulses %d between "
                "and %d in mid-update (%d with the update outstanding)\n",
                m.update, m.held, m.psd_fix, m.limit, init_between, init_mid, init_mid_outstanding);
    bench.expect(c.update > 0 && m.update > 0, "update counter moved");
    bench.expect(c.held > 0 && m.held > 0, "held counter moved");
    bench.expect(c.psd_fix > 0 && m.psd_fix > 0, "psd_fix counter moved");
    bench.expect(c.limit > 0 && m.limit > 0, "limit counter moved");
    bench.expect(init_between > 0 && init_mid_outstanding > 0, "init pulses between updates and on an outstanding update");
}

struct Case {
    const char *name;
    uint64_t seed;
    void (*run)(Bench &, std::mt19937_64 &, double);
};

const Case kCases[] = {
    {"random", 0x3c6ef372fe94f82bu, case_random},
    {"channel", 0xa54ff53a5f1d36f1u, case_channel},
    {"back_to_back", 0x510e527fade682d1u, case_back_to_back},
    {"dropout", 0x9b05688c2b3e6c1fu, case_dropout},
    {"reset", 0x1f83d9abfb41bd6bu, case_reset},
    {"init_config", 0x5be0cd19137e2179u, case_init_config},
    {"recovery", 0x6a09e667f3bcc908u, case_recovery},
};

Fault parse_fault(const std::string &name) {
    if (name == "latency") return Fault::latency;
    if (name == "y-bit") return Fault::y_bit;
    if (name == "w-bit") return Fault::w_bit;
    if (name == "p-bit") return Fault::p_bit;
    if (name == "counter") return Fault::counter;
    if (name == "held") return Fault::held;
    if (name == "pd") return Fault::pd;
    if (name == "boost") return Fault::boost;
    std::fprintf(stderr, "unmixer_tb: unknown fault %s\n", name.c_str());
    std::exit(2);
}

}  // namespace

int main(int argc, char **argv) {
    std::vector<std::string> selected;
    Fault fault = Fault::none;
    double scale = 1.0;
    bool seed_given = false;
    uint64_t seed = 0;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--case" && i + 1 < argc) {
            selected.push_back(argv[++i]);
        } else if (arg == "--fault" && i + 1 < argc) {
            fault = parse_fault(argv[++i]);
        } else if (arg == "--scale" && i + 1 < argc) {
            scale = std::atof(argv[++i]);
        } else if (arg == "--seed" && i + 1 < argc) {
            seed = std::strtoull(argv[++i], nullptr, 0);
            seed_given = true;
        } else {
            std::fprintf(stderr, "usage: %s [--case NAME]... [--scale S] [--seed N] [--fault KIND]\n", argv[0]);
            return 2;
        }
    }

    int passed = 0, failed = 0, ran = 0;
    for (const Case &c : kCases) {
        if (!selected.empty() && std::find(selected.begin(), selected.end(), c.name) == selected.end()) continue;
        const uint64_t case_seed = seed_given ? seed : c.seed;
        std::printf("unmixer %s: seed 0x%016llx\n", c.name, static_cast<unsigned long long>(case_seed));
        std::fflush(stdout);
        std::mt19937_64 rng(case_seed);
        Bench bench(c.name, fault);
        c.run(bench, rng, scale);
        bench.finish();
        passed += bench.passed();
        failed += bench.failed();
        ++ran;
        std::fflush(stdout);
    }
    if (ran == 0 || ran != static_cast<int>(selected.empty() ? std::size(kCases) : selected.size())) {
        std::printf("unmixer: unknown case name\n");
        ++failed;
    }
    std::printf("unmixer: %d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
