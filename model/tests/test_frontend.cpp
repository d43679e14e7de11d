// Receive front end units: sample FIFOs, Farrow interpolator, timing loop, AGC and derotator
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "bedrock/frontend.h"
#include "bedrock/rx_testsignal.h"
#include "bedrock/timing.h"
#include "check.h"

using bedrock::Cx;

namespace {

using Wide = __int128;

int64_t round_shift(Wide a, int n) { return n == 0 ? static_cast<int64_t>(a) : static_cast<int64_t>((a + (Wide(1) << (n - 1))) >> n); }

int32_t clip(int64_t a, int bits) {
    const int64_t top = (int64_t(1) << (bits - 1)) - 1;
    return static_cast<int32_t>(a > top ? top : a < -top - 1 ? -top - 1 : a);
}

int64_t clamp(int64_t a, int64_t lo, int64_t hi) { return a < lo ? lo : a > hi ? hi : a; }

// Farrow constants of the receiver document, units of 2^-7
const int kB[4][4] = {{0, 128, 0, 0}, {-72, -34, 131, -39}, {104, -184, 90, 4}, {-32, 90, -93, 35}};

// a[0..3] = a(k-1), a(k), a(k+1), a(k+2) of one component
int32_t farrow(const int32_t a[4], uint32_t mu) {
    int64_t c[4];
    for (int m = 0; m < 4; ++m) c[m] = kB[m][0] * a[0] + kB[m][1] * a[1] + kB[m][2] * a[2] + kB[m][3] * a[3];
    const int64_t v2 = clip(c[2] + round_shift(Wide(c[3]) * mu, 16), 18);
    const int64_t v1 = clip(c[1] + round_shift(Wide(v2) * mu, 16), 18);
    return clip(c[0] + round_shift(Wide(v1) * mu, 16), 18);
}

struct TimingReference {
    int kp = 4, ki = 13;
    bool both = false;
    uint32_t phase = 0;
    int64_t integrator = 0, step = 0;
    std::deque<std::pair<int64_t, int64_t>> pending;

    void strobe(int64_t index, int64_t e0, int64_t e1) {
        const int64_t e = both ? e0 + e1 : 2 * e0;
        const int64_t limit = int64_t(1) << 24;
        integrator = clamp(integrator + (e >> ki), -limit, limit);
        pending.push_back({index + bedrock::kTimingLoopDelay, clamp(integrator + (e >> kp), -limit, limit)});
    }

    int advance(int64_t index) {
        while (!pending.empty() && pending.front().first <= index) {
            step = pending.front().second;
            pending.pop_front();
        }
        const int64_t sum = int64_t(phase) + (int64_t(1) << 32) + step;
        phase = static_cast<uint32_t>(sum & 0xFFFFFFFFLL);
        return static_cast<int>(sum >> 32);
    }
};

struct AgcReference {
    int shift = 18;
    uint32_t latest = 11u << 15, applied = 11u << 15;
    std::deque<std::pair<int64_t, uint32_t>> pending;

    Cx apply(const Cx &v) const {
        const int e = static_cast<int>(applied >> 15);
        const int64_t m = (1 << 15) + (applied & 0x7FFF);
        return {clip(round_shift(Wide(v.re) * m, 26 - e), 16), clip(round_shift(Wide(v.im) * m, 26 - e), 16)};
    }
    void advance(int64_t index) {
        while (!pending.empty() && pending.front().first <= index) {
            applied = pending.front().second;
            pending.pop_front();
        }
    }
    void strobe(int64_t index, const Cx &g) {
        const int64_t p = int64_t(g.re) * g.re + int64_t(g.im) * g.im;
        latest = static_cast<uint32_t>(clamp(int64_t(latest) + round_shift((int64_t(1) << 27) - p, shift), 0, (1 << 19) - 1));
        pending.push_back({index + bedrock::kAgcLoopDelay, latest});
    }
};

Cx phasor(uint32_t phase) {
    const int i = static_cast<int>(phase >> 22);
    const long double pi = 3.141592653589793238462643383279502884L;
    return {static_cast<int32_t>(std::lround(32767.0L * std::cos(2 * pi * i / 1024))),
            static_cast<int32_t>(std::lround(32767.0L * std::sin(2 * pi * i / 1024)))};
}

}  // namespace

int main() {
    check::Suite suite("test_frontend");
    std::mt19937_64 rng(80);
    auto sample10 = [&]() { return static_cast<int32_t>(rng() % 1024) - 512; };

    // Sample FIFOs
    {
        bedrock::RxSampleFifo fifo;
        Cx out[2];
        fifo.push(0, {1, 1});
        suite.expect(!fifo.pop(out), "a pair is read only when both branches hold a sample");
        fifo.push(1, {2, 2});
        suite.expect(fifo.pop(out) && out[0] == Cx{1, 1} && out[1] == Cx{2, 2}, "both samples read together");
        for (int i = 0; i < 10; ++i) {
            fifo.push(0, {100 + i, 0});
            fifo.push(1, {200 + i, 0});
        }
        fifo.slip(3);
        fifo.pop(out);
        suite.expect(out[0].re == 100 && out[1].re == 203, "slip 3: three samples of branch 1 discarded before the next read");
        fifo.slip(-2);
        bool repeat_ok = true;
        const int expect1[4] = {203, 203, 204, 205};
        for (int i = 0; i < 4; ++i) {
            fifo.pop(out);
            repeat_ok = repeat_ok && out[0].re == 101 + i && out[1].re == expect1[i];
        }
        suite.expect(repeat_ok, "slip -2: two reads take branch 0 only and repeat branch 1's last sample");
        bedrock::RxSampleFifo full;
        for (int i = 0; i < 520; ++i) full.push(0, {i, 0});
        suite.expect(full.fill(0) == 512 && full.overflows() == 8, "a sample that finds its FIFO full is dropped and counted");
        full.hold_reset(true);
        full.push(1, {1, 1});
        suite.expect(full.in_reset() && full.fill(0) == 0 && full.fill(1) == 0, "samples during the shared reset are dropped");
        full.hold_reset(false);
    }

    // Farrow interpolator against the document's constants and Horner steps
    {
        bedrock::FarrowInterpolator farrow_unit;
        int32_t history[2][4] = {};
        long bad = 0, bad_ends = 0;
        for (int n = 0; n < 200000; ++n) {
            Cx a;
            const int kind = (n / 20000) % 3;
            if (kind == 0) a = {sample10(), sample10()};
            else if (kind == 1) a = {(n % 2) ? 511 : -512, (n % 4 < 2) ? 511 : -512};   // saturation corners
            else a = {static_cast<int32_t>(std::lround(400 * std::sin(0.9 * n))), static_cast<int32_t>(std::lround(400 * std::cos(1.7 * n)))};
            farrow_unit.shift(a);
            for (int c = 0; c < 2; ++c) {
                for (int i = 0; i < 3; ++i) history[c][i] = history[c][i + 1];
                history[c][3] = c ? a.im : a.re;
            }
            const uint32_t mu = n % 7 == 0 ? 0 : n % 7 == 1 ? 65535 : static_cast<uint32_t>(rng() % 65536);
            const Cx v = farrow_unit.interpolate(mu);
            if (v.re != farrow(history[0], mu) || v.im != farrow(history[1], mu)) ++bad;
            if (mu == 0 && (v.re != 128 * history[0][1] || v.im != 128 * history[1][1])) ++bad_ends;
        }
        suite.expect(bad == 0, "interpolator equals the document's sub-filters and Horner steps on 200,000 outputs (" +
                                   std::to_string(bad) + " wrong)");
        suite.expect(bad_ends == 0, "mu = 0 returns a(k) exactly (128 a(k) in units of 2^-7)");
        bool constants_ok = true;
        for (int m = 0; m < 4; ++m)
            for (int i = 0; i < 4; ++i) constants_ok = constants_ok && bedrock::kFarrowCoeff[m][i] == kB[m][i];
        suite.expect(constants_ok, "kFarrowCoeff holds the document's constants");
        // mu = 1 exact: the coefficient sums per input are 0, 0, 128, 0
        int sums[4] = {};
        for (int i = 0; i < 4; ++i)
            for (int m = 0; m < 4; ++m) sums[i] += kB[m][i];
        suite.expect(sums[0] == 0 && sums[1] == 0 && sums[2] == 128 && sums[3] == 0, "the constants make mu = 1 exact");

        // A known polynomial: a quadratic sampled at the integers, interpolated at mu = 0.25, 0.5, 0.75
        bedrock::FarrowInterpolator poly;
        double worst = 0;
        for (int n = 0; n < 4; ++n) {
            const int x = n - 1;
            poly.shift({3 * x * x + 20 * x - 100, -2 * x * x + 7 * x + 50});
        }
        for (uint32_t mu : {16384u, 32768u, 49152u}) {
            const double t = mu / 65536.0;
            const Cx v = poly.interpolate(mu);
            const double re = (3 * t * t + 20 * t - 100) * 128, im = (-2 * t * t + 7 * t + 50) * 128;
            const int32_t a0[4] = {3 - 20 - 100, -100, 3 + 20 - 100, 12 + 40 - 100};
            const int32_t a1[4] = {-2 - 7 + 50, 50, -2 + 7 + 50, -8 + 14 + 50};
            suite.expect(v.re == farrow(a0, mu) && v.im == farrow(a1, mu), "quadratic at mu " + std::to_string(mu) +
                                                                              ": document arithmetic");
            worst = std::max(worst, std::max(std::fabs(v.re - re), std::fabs(v.im - im)) / 128.0);
        }
        std::printf("Farrow on a quadratic: largest deviation %.3f ADC LSB (a least-squares fit, exact only at mu 0 and 1)\n",
                    worst);
        suite.expect(worst < 3.5, "quadratic interpolated within 3.5 LSB of the polynomial");
    }

    // Gardner detector
    {
        bool ok = true;
        for (int n = 0; n < 10000; ++n) {
            const Cx on{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
            const Cx mid{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
            const Cx prev{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
            const int64_t e = (int64_t(prev.re) - on.re) * mid.re + (int64_t(prev.im) - on.im) * mid.im;
            ok = ok && bedrock::TimingLoop::gardner(on, mid, prev) == e;
        }
        suite.expect(ok, "Gardner error (z[j-2] - z[j]) z[j-1], real and imaginary summed");
    }

    // Timing NCO and loop filter, with the 8-output delay
    for (bool both : {false, true}) {
        bedrock::TimingConfig config;
        config.both_branches = both;
        bedrock::TimingLoop loop(config);
        TimingReference ref;
        ref.both = both;
        long bad = 0;
        int reads = 0;
        for (int64_t j = 0; j < 100000; ++j) {
            const int taken = loop.advance(j);
            const int expect = ref.advance(j);
            reads += taken;
            if (taken != expect || loop.phase() != ref.phase || loop.mu() != (ref.phase >> 16)) ++bad;
            if (j % 2 == 1) {
                const int64_t e0 = static_cast<int64_t>(rng() % 400000000) - 200000000 + (j < 50000 ? 30000000 : -30000000);
                const int64_t e1 = static_cast<int64_t>(rng() % 400000000) - 200000000;
                loop.strobe(j, e0, e1);
                ref.strobe(j, e0, e1);
                if (loop.integrator() != ref.integrator) ++bad;
            }
            if (loop.step() != ref.step) ++bad;
        }
        suite.expect(bad == 0, std::string(both ? "both branches" : "branch 0 doubled") +
                                   ": NCO carries, phase, TI and TST equal the document's loop (" + std::to_string(bad) +
                                   " differences)");
        suite.expect(reads > 90000 && reads < 110000, "about one input pair per output at the loop's rate");
    }
    {
        // a constant TST of +2^24: the NCO reads pairs slower by 2^24 / 2^32 per output
        bedrock::TimingLoop loop;
        loop.strobe(1, int64_t(1) << 40, 0);
        int64_t reads = 0;
        bool delay_ok = true;
        for (int64_t j = 2; j < 2 + 8 + 25600; ++j) {
            const int taken = loop.advance(j);
            if (j < 9) delay_ok = delay_ok && loop.step() == 0;
            if (j >= 10) reads += taken;
        }
        suite.expect(delay_ok && loop.step() == (int64_t(1) << 24), "a new TST acts from output j + 8, clamped at 2^24");
        suite.expect(reads == 25600 + 100 || reads == 25600 + 99, "TST = 2^24 reads 2^24 / 2^32 of a pair more per output (" +
                                                                      std::to_string(reads - 25600) + " extra in 25,600)");
    }

    // A held loop ignores the error and steps at TI, so the NCO keeps the far end's rate
    {
        bedrock::TimingLoop loop;
        for (int64_t j = 0; j < 200; ++j) {
            loop.advance(j);
            if (j % 2) loop.strobe(j, 5000000000LL, 0);
        }
        const int64_t integrator = loop.integrator();
        bedrock::TimingConfig held = loop.config();
        held.hold = true;
        held.run = false;
        loop.set_config(held);
        bool ok = true;
        for (int64_t j = 200; j < 400; ++j) {
            loop.advance(j);
            if (j % 2) loop.strobe(j, -7000000000LL, 3000000000LL);
            if (j > 210) ok = ok && loop.integrator() == integrator && loop.step() == integrator;
        }
        suite.expect(integrator != 0 && ok, "held loop: error ignored and TST = TI");
    }

    // AGC: gain formula, loop update with its 4-output delay, and convergence to 8192 RMS
    {
        bool gain_ok = true;
        for (int n = 0; n < 20000; ++n) {
            bedrock::Agc agc;
            const uint32_t a = static_cast<uint32_t>(rng() % (1u << 19));
            agc.set_gain(a);
            AgcReference ref;
            ref.applied = a;
            const Cx v{static_cast<int32_t>(rng() % (1 << 18)) - (1 << 17), static_cast<int32_t>(rng() % (1 << 18)) - (1 << 17)};
            gain_ok = gain_ok && agc.apply(v) == ref.apply(v);
        }
        suite.expect(gain_ok, "g = sat_16(rnd(v M, 26 - E)) for random registers and 18-bit inputs");

        // settle with shift 18, then measure with 18 and with 24
        for (int shift : {18, 24})
            for (double rms : {2000.0, 40000.0}) {
                bedrock::Agc agc;
                AgcReference ref;
                std::normal_distribution<double> g(0.0, rms);
                long bad = 0;
                double power = 0;
                long count = 0;
                for (int64_t j = 0; j < 600000; ++j) {
                    if (j == 200000) {
                        bedrock::AgcConfig config;
                        config.shift = shift;
                        agc.set_config(config);
                        ref.shift = shift;
                    }
                    agc.advance(j);
                    ref.advance(j);
                    const Cx v{clip(std::llround(g(rng)), 18), clip(std::llround(g(rng)), 18)};
                    const Cx out = agc.apply(v);
                    if (out != ref.apply(v) || agc.gain() != ref.applied || agc.latest() != ref.latest) ++bad;
                    if (j % 2 == 1) {
                        agc.strobe(j, out);
                        ref.strobe(j, out);
                    }
                    if (j > 300000) {
                        power += double(out.re) * out.re + double(out.im) * out.im;
                        ++count;
                    }
                }
                const double out_rms = std::sqrt(power / count / 2);
                const std::string tag = "shift " + std::to_string(shift) + ", input rms " + std::to_string(static_cast<int>(rms));
                std::printf("AGC %s: %.0f rms per component out (%+.2f%%), register %u\n", tag.c_str(), out_rms,
                            100 * (out_rms / 8192 - 1), agc.gain());
                suite.expect(bad == 0, tag + ": AGC register and outputs equal the document's loop (" + std::to_string(bad) +
                                           " differences)");
                suite.expect(std::fabs(out_rms / 8192.0 - 1) < 0.01,
                             tag + ": AGC output converges to 8192 RMS per component within 1% (" +
                                 std::to_string(static_cast<int>(std::lround(out_rms))) + ")");
            }
        bedrock::AgcConfig held;
        held.hold = true;
        bedrock::Agc agc(held);
        for (int64_t j = 0; j < 1000; ++j) {
            agc.advance(j);
            if (j % 2) agc.strobe(j, {100, 100});
        }
        suite.expect(agc.gain() == (11u << 15) && agc.latest() == (11u << 15), "a held AGC keeps its register at 11 << 15");
    }

    // Derotator: 10-bit phasor table and rounding
    {
        const Cx w1 = bedrock::Derotator::phasor(1u << 22), w128 = bedrock::Derotator::phasor(128u << 22);
        suite.expect(w1 == Cx{32766, 201}, "the document's example W[1] = (32766, 201) (model " + std::to_string(w1.re) +
                                                ", " + std::to_string(w1.im) + ", formula " + std::to_string(phasor(1u << 22).re) +
                                                ", " + std::to_string(phasor(1u << 22).im) + ")");
        suite.expect(w128 == Cx{23170, 23170}, "W[128] = (23170, 23170)");
        bool table_ok = true;
        for (uint32_t i = 0; i < 1024; ++i)
            table_ok = table_ok && bedrock::Derotator::phasor((i << 22) | static_cast<uint32_t>(rng() % (1u << 22))) == phasor(i << 22);
        suite.expect(table_ok, "the phasor uses the top 10 bits of RPH only");
        bedrock::Derotator rot;
        const int32_t frequency = -46170898;   // -860 kHz
        rot.set_frequency(frequency);
        uint32_t phase = 0;
        long bad = 0;
        for (int n = 0; n < 100000; ++n) {
            const Cx g{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
            const Cx w = phasor(phase);
            const Cx expect{clip(round_shift(Wide(g.re) * w.re + Wide(g.im) * w.im, 15), 16),
                            clip(round_shift(Wide(g.im) * w.re - Wide(g.re) * w.im, 15), 16)};
            if (rot.apply(g) != expect) ++bad;
            phase += static_cast<uint32_t>(frequency);
            if (rot.phase() != phase) ++bad;
        }
        suite.expect(bad == 0, "derotator output and phase step at -860 kHz (" + std::to_string(bad) + " wrong)");
        suite.expect(std::fabs(-46170898 / 4294967296.0 * 80e6 + 860e3) < 1, "RF unit 0.0186 Hz: -46,170,898 is -860 kHz");
    }

    // Timing loop on the test signal at +-100 ppm: acquisition within the timing lock stage and
    // the sampling jitter in tracking, from the far end's time at each strobe's instant
    for (double ppm : {100.0, -100.0}) {
        bedrock::TestSignalConfig signal_config;
        signal_config.seed = 12;
        signal_config.clock_ppm = ppm;
        bedrock::TestSignal signal(signal_config);
        bedrock::FrontEnd front_end;
        std::vector<double> sample_time;
        std::vector<double> strobe_error;
        const int settle = 512, lock = 4096, track = 16384;
        // The test signal gives branch 1 one sample late at skew 0, which branch alignment removes
        front_end.fifo().slip(1);

        auto configure = [&](int64_t strobes) {
            bedrock::TimingConfig timing;
            const bool tracking = strobes >= settle + lock;
            timing.kp = tracking ? 6 : 4;
            timing.ki = tracking ? 17 : 13;
            timing.both_branches = tracking;
            timing.hold = strobes < settle;
            front_end.timing().set_config(timing);
            bedrock::AgcConfig agc;
            agc.shift = strobes < settle ? 18 : 24;
            front_end.agc(0).set_config(agc);
            front_end.agc(1).set_config(agc);
        };

        // The instant lies between taps a(k) and a(k+1), where a(k+2) is the last pair read
        while (front_end.strobe_count() < settle + lock + track) {
            configure(front_end.strobe_count());
            const uint32_t mu = front_end.timing().mu();
            bedrock::HalfSample half;
            while (!front_end.next(half)) {
                Cx pair[2];
                sample_time.push_back(signal.time_symbols());
                signal.next(pair);
                front_end.push(pair);
            }
            if (!half.strobe) continue;
            const int64_t taken = static_cast<int64_t>(sample_time.size()) - static_cast<int64_t>(front_end.fifo().fill(0));
            const double instant = static_cast<double>(taken - 3) + mu / 65536.0;
            const size_t k = static_cast<size_t>(instant);
            const double t = sample_time[k] + (instant - k) * (sample_time[k + 1] - sample_time[k]);
            strobe_error.push_back(t - std::floor(t));
        }

        // Errors about the circular mean of the tracking half, in symbols
        const size_t first_track = settle + lock + track / 2;
        double c = 0, s = 0;
        for (size_t n = first_track; n < strobe_error.size(); ++n) {
            c += std::cos(2 * M_PI * strobe_error[n]);
            s += std::sin(2 * M_PI * strobe_error[n]);
        }
        const double centre = std::atan2(s, c) / (2 * M_PI);
        auto deviation = [&](size_t n) {
            double d = strobe_error[n] - centre;
            return d - std::round(d);
        };
        auto rms = [&](size_t first, size_t last) {
            double square = 0;
            for (size_t n = first; n < last; ++n) square += deviation(n) * deviation(n);
            return std::sqrt(square / static_cast<double>(last - first));
        };
        const double jitter_acquire = rms(settle + lock / 2, settle + lock);
        const double jitter = rms(first_track, strobe_error.size());

        // Acquired from the first 64-strobe block after which every block stays within 0.05 symbol
        size_t acquired = strobe_error.size();
        for (size_t block = strobe_error.size() / 64; block-- > settle / 64;) {
            double sum = 0;
            for (size_t n = block * 64; n < block * 64 + 64; ++n) sum += std::fabs(deviation(n));
            if (sum / 64 > 0.05) break;
            acquired = block * 64;
        }
        const double expected = std::ldexp(1.0, 32) * (1.0 / (1.0 + ppm * 1e-6) - 1.0) * -1.0;
        const double step = static_cast<double>(front_end.timing().integrator());
        std::printf("timing loop at %+.0f ppm: acquired %zu strobes after the hold, jitter %.5f symbol rms with the "
                    "acquire gains and %.5f in tracking, TI %.0f against %.0f\n",
                    ppm, acquired - settle, jitter_acquire, jitter, step, expected);
        suite.expect(acquired < static_cast<size_t>(settle + lock),
                     "timing loop acquires within the 4,096 strobes of timing lock at " + std::to_string(ppm) + " ppm");
        suite.expect(std::fabs(step / expected - 1) < 0.01, "TI settles at the clock offset within 1%");
    }

    return suite.finish();
}
