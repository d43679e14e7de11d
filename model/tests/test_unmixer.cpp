// Unmixer against an integer reference written from the RLS unmixer document
#include <algorithm>
#include <array>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "bedrock/unmixer.h"
#include "bedrock/unmixer_ref.h"
#include "check.h"

using bedrock::Cx;
using bedrock::Unmixer;
using bedrock::UnmixerConfig;

namespace {

// The tables are data of the design, produced by the generator the document names
#include "../src/recip_tables.inc"

using Wide = __int128;

// Integer helpers of the document's notation, kept apart from fixed.h on purpose
Wide shift_down(Wide a, int n) {
    if (n >= 0) return a >> n;
    return a * (static_cast<Wide>(1) << -n);
}

Wide round_down(Wide a, int n) {
    if (n == 0) return a;
    return (a + (static_cast<Wide>(1) << (n - 1))) >> n;
}

int64_t limit_bits(Wide a, int bits) {
    const Wide top = (static_cast<Wide>(1) << (bits - 1)) - 1;
    if (a > top) return static_cast<int64_t>(top);
    if (a < -top - 1) return static_cast<int64_t>(-top - 1);
    return static_cast<int64_t>(a);
}

int log2_floor(Wide a) {
    for (int b = 126; b >= 0; --b)
        if ((a >> b) & 1) return b;
    return -1;
}

// Largest left shift that keeps a 16-bit value inside 16 bits
int headroom16(int32_t v) {
    int s = 0;
    while (s < 15) {
        const int64_t shifted = static_cast<int64_t>(v) * (int64_t(1) << (s + 1));
        if (shifted > 32767 || shifted < -32768) break;
        ++s;
    }
    return s;
}

int32_t recip(Wide dm) {
    const int f = static_cast<int>(dm - (Wide(1) << 17));
    return kRecipA[f >> 5] + kRecipB[((f >> 11) << 5) | (f & 31)];
}

struct Weights {
    Cx w[2][2];
};

Cx apply_row(const Cx w[2], const Cx x[2]) {
    Wide re = 0, im = 0;
    for (int c = 0; c < 2; ++c) {
        re += Wide(w[c].re) * x[c].re + Wide(w[c].im) * x[c].im;
        im += Wide(w[c].re) * x[c].im - Wide(w[c].im) * x[c].re;
    }
    return {static_cast<int32_t>(limit_bits(round_down(re, 14), 16)),
            static_cast<int32_t>(limit_bits(round_down(im, 14), 16))};
}

Weights identity() {
    Weights id{};
    id.w[0][0] = {1 << 14, 0};
    id.w[1][1] = {1 << 14, 0};
    return id;
}

// Reference unmixer
struct Reference {
    UnmixerConfig config;
    int64_t A = 0, B = 0, Cr = 0, Ci = 0;
    int E = 0;
    Weights newest{}, applied{};
    std::deque<std::pair<long, Weights>> pending;
    std::deque<std::pair<std::array<Cx, 2>, bool>> line;
    long strobes = 0;
    bedrock::UnmixerCounters counters;

    // Diagnostics of the last update
    int last_s = 0, last_m = 0;
    bool last_viol = false, last_limit = false, last_floor_clamp = false;

    void init() {
        A = B = 1 << 16;
        Cr = Ci = 0;
        E = config.e_delta;
        newest = applied = identity();
        pending.clear();
    }

    void reset() {
        init();
        line.clear();
        strobes = 0;
        counters = {};
    }

    struct Out {
        Cx y[2];
        bool updated = false, held = false, viol = false, limit = false;
    };

    Out strobe(const Cx x[2], bool upd, bool ref_valid, const Cx ref[2]) {
        Out out;
        const long n = strobes++;
        while (!pending.empty() && pending.front().first <= n) {
            applied = pending.front().second;
            pending.pop_front();
        }
        for (int i = 0; i < 2; ++i) out.y[i] = apply_row(applied.w[i], x);

        line.push_back({{x[0], x[1]}, upd});
        if (line.size() <= static_cast<size_t>(bedrock::kRefDelay)) return out;
        const auto old = line.front();
        line.pop_front();
        if (!(config.enable && ref_valid && old.second)) return out;

        update(old.first.data(), ref, out);
        if (out.updated) pending.push_back({n + bedrock::kWeightDelay, newest});
        return out;
    }

    void update(const Cx x[2], const Cx ref[2], Out &out) {
        const int k = config.k;

        // precomputation
        const Wide q = Wide(x[0].re) * x[0].re + Wide(x[0].im) * x[0].im + Wide(x[1].re) * x[1].re +
                       Wide(x[1].im) * x[1].im;
        if (q < (Wide(config.floor) << 14)) {
            out.held = true;
            ++counters.held;
            return;
        }
        int s = 15;
        for (int c = 0; c < 2; ++c) {
            s = std::min(s, headroom16(x[c].re));
            s = std::min(s, headroom16(x[c].im));
        }
        s = std::min(s, 8);
        last_s = s;
        const Wide n1r = Wide(x[0].re) << s, n1i = Wide(x[0].im) << s;
        const Wide n2r = Wide(x[1].re) << s, n2i = Wide(x[1].im) << s;
        const Wide N1 = std::min<Wide>((Wide(1) << 17) - 1, (n1r * n1r + n1i * n1i) >> 14);
        const Wide N2 = std::min<Wide>((Wide(1) << 17) - 1, (n2r * n2r + n2i * n2i) >> 14);
        const Wide Gr = limit_bits((n1r * n2r + n1i * n2i) >> 14, 18);
        const Wide Gi = limit_bits((n1r * n2i - n1i * n2r) >> 14, 18);
        const Wide lam = (Wide(1) << 30) - (Wide(1) << (30 - k));
        const int eL = 2 * s + 3 - E;
        const Wide L = eL >= 0 ? lam << eL : lam >> -eL;

        // definiteness at use
        Wide cr = Cr, ci = Ci;
        const bool viol = Wide(A) * B < cr * cr + ci * ci;
        last_viol = viol;
        if (viol) {
            cr = ci = 0;
            out.viol = true;
            ++counters.psd_fix;
        }

        // gain vector and quadratic form
        const Wide pr1r = A * n1r + cr * n2r - ci * n2i;
        const Wide pr1i = A * n1i + cr * n2i + ci * n2r;
        const Wide pr2r = cr * n1r + ci * n1i + B * n2r;
        const Wide pr2i = cr * n1i - ci * n1r + B * n2i;
        const Wide Q = A * N1 + B * N2 + 2 * (cr * Gr - ci * Gi);

        // denominator and reciprocal
        const Wide dsum = std::max<Wide>(Q, 0) + L;
        const int m = log2_floor(dsum);
        last_m = m;
        const Wide dm = dsum >> (m - 17);
        const Wide R = recip(dm);

        // correction term
        const int j = (m >> 1) + 1;
        const int gz = 13 + (m & 1);
        const Wide t1r = limit_bits(pr1r >> j, 18), t1i = limit_bits(pr1i >> j, 18);
        const Wide t2r = limit_bits(pr2r >> j, 18), t2i = limit_bits(pr2i >> j, 18);
        const Wide h[4] = {t1r * t1r + t1i * t1i, t2r * t2r + t2i * t2i, t1r * t2r + t1i * t2i,
                           t1i * t2r - t1r * t2i};
        Wide z[4];
        for (int e = 0; e < 4; ++e) {
            const Wide ht = h[e] >> 16;
            z[e] = R * (ht + (ht >> k) + (ht >> (2 * k)));
        }

        // new mantissas
        const Wide mant[4] = {A, B, cr, ci};
        Wide v[4];
        for (int e = 0; e < 4; ++e) {
            const Wide mw = mant[e] << gz;
            v[e] = mw + (mw >> k) + (mw >> (2 * k)) - z[e];
        }

        // normalization and the P limit
        const int nb = log2_floor(std::max<Wide>(std::max(v[0], v[1]), 1));
        const int rel = std::min(1, std::max(-7, nb - 16 - gz));
        int t = gz + rel;
        int e_new = E + rel;
        last_limit = false;
        last_floor_clamp = false;
        if (e_new > config.e_limit) {
            e_new = config.e_limit;
            last_limit = true;
        }
        if (e_new < bedrock::kExponentMin) {
            t = gz + bedrock::kExponentMin - E;
            e_new = bedrock::kExponentMin;
            last_floor_clamp = true;
        }
        if (last_limit) {
            out.limit = true;
            ++counters.limit;
        }

        // weights, from the newest weights and the unnormalized x
        const Wide prk[2][2] = {{limit_bits(pr1r >> 17, 18), limit_bits(pr1i >> 17, 18)},
                                {limit_bits(pr2r >> 17, 18), limit_bits(pr2i >> 17, 18)}};
        const int sw = m - s - 17;
        Weights next = newest;
        for (int i = 0; i < 2; ++i) {
            const Cx yu = apply_row(newest.w[i], x);
            const Wide er = Wide(ref[i].re) - yu.re, ei = Wide(ref[i].im) - yu.im;
            for (int c = 0; c < 2; ++c) {
                const Wide gr = limit_bits((prk[c][0] * er + prk[c][1] * ei) >> 17, 18);
                const Wide gi = limit_bits((prk[c][1] * er - prk[c][0] * ei) >> 17, 18);
                next.w[i][c].re = static_cast<int32_t>(limit_bits(newest.w[i][c].re + round_down(R * gr, sw), 18));
                next.w[i][c].im = static_cast<int32_t>(limit_bits(newest.w[i][c].im + round_down(R * gi, sw), 18));
            }
        }

        A = static_cast<int64_t>(std::max<Wide>(shift_down(v[0], t), 1));
        B = static_cast<int64_t>(std::max<Wide>(shift_down(v[1], t), 1));
        Cr = limit_bits(shift_down(v[2], t), 18);
        Ci = limit_bits(shift_down(v[3], t), 18);
        E = e_new;
        newest = next;
        out.updated = true;
        ++counters.update;
    }
};

std::string cx_text(const Cx &v) { return "(" + std::to_string(v.re) + "," + std::to_string(v.im) + ")"; }

struct Compare {
    check::Suite &suite;
    long mismatches = 0;
    long strobes = 0;
    long reported = 0;

    void report(const std::string &what) {
        ++mismatches;
        if (reported++ < 8) std::printf("  mismatch: %s\n", what.c_str());
    }

    void step(Unmixer &dut, Reference &ref, const Cx x[2], bool upd, bool ref_valid, const Cx r[2],
              const std::string &tag) {
        const Unmixer::Out a = dut.strobe(x, upd, ref_valid, r);
        const Reference::Out b = ref.strobe(x, upd, ref_valid, r);
        const long n = strobes++;
        const std::string where = tag + " strobe " + std::to_string(n);
        for (int i = 0; i < 2; ++i)
            if (a.y[i] != b.y[i])
                report(where + " y" + std::to_string(i) + " " + cx_text(a.y[i]) + " ref " + cx_text(b.y[i]));
        if (a.updated != b.updated || a.held != b.held || a.psd_fix != b.viol || a.limit != b.limit)
            report(where + " flags updated/held/psd_fix/limit " + std::to_string(a.updated) +
                   std::to_string(a.held) + std::to_string(a.psd_fix) + std::to_string(a.limit) + " ref " +
                   std::to_string(b.updated) + std::to_string(b.held) + std::to_string(b.viol) +
                   std::to_string(b.limit));
        const bedrock::UnmixerState &st = dut.state();
        if (st.A != ref.A || st.B != ref.B || st.Cr != ref.Cr || st.Ci != ref.Ci || st.E != ref.E)
            report(where + " P " + std::to_string(st.A) + " " + std::to_string(st.B) + " " + std::to_string(st.Cr) +
                   " " + std::to_string(st.Ci) + " E " + std::to_string(st.E) + " ref " + std::to_string(ref.A) +
                   " " + std::to_string(ref.B) + " " + std::to_string(ref.Cr) + " " + std::to_string(ref.Ci) +
                   " E " + std::to_string(ref.E));
        for (int i = 0; i < 2; ++i)
            for (int c = 0; c < 2; ++c) {
                if (st.w[i][c] != ref.newest.w[i][c])
                    report(where + " w" + std::to_string(i + 1) + std::to_string(c + 1) + " " +
                           cx_text(st.w[i][c]) + " ref " + cx_text(ref.newest.w[i][c]));
                if (dut.applied()[i][c] != ref.applied.w[i][c] && ref.pending.empty())
                    report(where + " applied w" + std::to_string(i + 1) + std::to_string(c + 1));
            }
    }

    void counters(Unmixer &dut, Reference &ref, const std::string &tag) {
        const bedrock::UnmixerCounters &a = dut.counters();
        const bedrock::UnmixerCounters &b = ref.counters;
        if (a.update != b.update || a.held != b.held || a.psd_fix != b.psd_fix || a.limit != b.limit)
            report(tag + " counters " + std::to_string(a.update) + "/" + std::to_string(a.held) + "/" +
                   std::to_string(a.psd_fix) + "/" + std::to_string(a.limit) + " ref " + std::to_string(b.update) +
                   "/" + std::to_string(b.held) + "/" + std::to_string(b.psd_fix) + "/" + std::to_string(b.limit));
    }
};

int32_t q15(double v) { return static_cast<int32_t>(limit_bits(static_cast<Wide>(std::llround(v * 32768.0)), 16)); }

int level(std::mt19937_64 &rng) { return 2 * static_cast<int>(rng() % 8) - 7; }

// Channel-like stimulus: two 64-QAM streams through a random mixing matrix, with
// segments of different amplitude (dropouts below the floor, overdrive, rank one)
struct Stimulus {
    std::mt19937_64 rng;
    std::normal_distribution<double> gauss{0.0, 1.0};
    std::complex<double> mix[2][2];
    std::deque<std::array<Cx, 2>> sent;
    double amplitude = 1.0, noise = 0.01;
    int shape = 0;
    long segment_end = 0, n = 0;
    bool wild = false;

    explicit Stimulus(uint64_t seed, bool wild_mode) : rng(seed), wild(wild_mode) {
        for (auto &row : mix)
            for (auto &h : row) h = {0.7 * gauss(rng), 0.7 * gauss(rng)};
    }

    void next(Cx x[2], bool &upd, bool &ref_valid, Cx ref[2]) {
        if (n == segment_end) {
            segment_end = n + 16 + static_cast<long>(rng() % 2000);
            const int pick = static_cast<int>(rng() % 12);
            amplitude = pick == 0 ? 0.0 : pick == 1 ? 3.0 : pick == 2 ? 0.02 : std::ldexp(1.0, -static_cast<int>(rng() % 9));
            shape = static_cast<int>(rng() % 5);
            noise = std::ldexp(1.0, -static_cast<int>(3 + rng() % 10));
        }
        std::array<Cx, 2> s;
        for (auto &v : s) v = {level(rng), level(rng)};
        for (int c = 0; c < 2; ++c) {
            std::complex<double> value = 0.0;
            for (int i = 0; i < 2; ++i) value += mix[c][i] * std::complex<double>(s[i].re, s[i].im) / 16.0;
            value = amplitude * value + noise * std::complex<double>(gauss(rng), gauss(rng));
            x[c] = {q15(value.real()), q15(value.imag())};
        }
        if (shape == 1) x[1] = {0, 0};
        if (shape == 2) x[1] = x[0];
        if (shape == 3) x[0] = {x[1].im, -x[1].re};
        sent.push_back(s);
        if (sent.size() > static_cast<size_t>(bedrock::kRefDelay) + 1) sent.pop_front();
        const std::array<Cx, 2> &back = sent.front();
        for (int i = 0; i < 2; ++i) ref[i] = {back[i].re << 11, back[i].im << 11};
        upd = n % 4 == 0;
        ref_valid = true;
        if (wild) {
            for (int i = 0; i < 2; ++i)
                ref[i] = {static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768};
            upd = rng() % 3 == 0;
            ref_valid = rng() % 8 != 0;
        }
        ++n;
    }
};

void compare_run(check::Suite &suite, const UnmixerConfig &config, uint64_t seed, long strobes, bool wild,
                 const std::string &tag, bedrock::UnmixerCounters *totals = nullptr) {
    Unmixer dut(config);
    Reference ref;
    ref.config = config;
    ref.reset();
    Compare cmp{suite};
    Stimulus stim(seed, wild);
    std::mt19937_64 control(seed ^ 0x5a5a);
    for (long i = 0; i < strobes; ++i) {
        Cx x[2], r[2];
        bool upd = false, valid = false;
        stim.next(x, upd, valid, r);
        if (wild && control() % 5000 == 0) {
            dut.init();
            ref.init();
        }
        if (wild && control() % 20000 == 0) {
            dut.reset();
            ref.reset();
        }
        cmp.step(dut, ref, x, upd, valid, r, tag);
        if (cmp.mismatches > 50) break;
    }
    cmp.counters(dut, ref, tag);
    if (totals) {
        totals->update += ref.counters.update;
        totals->held += ref.counters.held;
        totals->psd_fix += ref.counters.psd_fix;
        totals->limit += ref.counters.limit;
    }
    suite.expect(cmp.mismatches == 0, tag + ": model equals the reference over " + std::to_string(cmp.strobes) +
                                          " strobes (" + std::to_string(cmp.mismatches) + " mismatches)");
}

// Fixed-vector helpers for directed cases
struct Directed {
    Unmixer dut;
    Reference ref;
    Compare cmp;
    explicit Directed(check::Suite &suite, const UnmixerConfig &config) : dut(config), cmp{suite} {
        ref.config = config;
        ref.reset();
    }
    void step(const Cx x[2], bool upd, bool valid, const Cx r[2], const std::string &tag) {
        cmp.step(dut, ref, x, upd, valid, r, tag);
    }
};

}  // namespace

int main() {
    check::Suite suite("test_unmixer");

    // Reciprocal tables over every mantissa
    {
        const double scale = std::ldexp(1.0, 34) - std::ldexp(1.0, 18);
        double worst = 0;
        bool range_ok = true;
        for (int64_t dm = 1 << 17; dm < (1 << 18); ++dm) {
            const int32_t r = recip(dm);
            if (r < (1 << 16) - 1 || r > (1 << 17) - 1) range_ok = false;
            worst = std::max(worst, std::fabs(r - scale / static_cast<double>(dm)));
        }
        std::printf("reciprocal: largest error %.4f LSB over 131072 mantissas\n", worst);
        suite.expect(worst <= 1.14, "R within 1.14 LSB of (2^34 - 2^18) / Dm for every Dm");
        suite.expect(range_ok, "R within [2^16 - 1, 2^17 - 1] for every Dm");
    }

    const Cx zero[2] = {};

    // Reset state and identity output
    {
        UnmixerConfig config;
        Unmixer dut(config);
        const bedrock::UnmixerState &st = dut.state();
        suite.expect(st.A == 65536 && st.B == 65536 && st.Cr == 0 && st.Ci == 0 && st.E == 6,
                     "reset: A = B = 2^16, C = 0, E = e_delta");
        suite.expect(config.k == 6 && config.e_delta == 6 && config.e_limit == 10 && config.floor == 1024 &&
                         !config.enable,
                     "register defaults k 6, e_delta 6, e_limit 10, floor 1024, enable 0");
        const Cx x[2] = {{12345, -2345}, {-32768, 32767}};
        const Unmixer::Out out = dut.strobe(x, true, true, zero);
        suite.expect(out.y[0] == x[0] && out.y[1] == x[1], "reset: identity weights pass x to y");
        suite.expect(!out.updated && !out.held, "disabled unit does not update");
    }

    // Output rounding and saturation, against values worked by hand
    {
        Cx w[2] = {{1 << 13, 0}, {0, 0}};   // 0.5
        const Cx odd[2] = {{3, -3}, {0, 0}};
        Cx y = bedrock::unmixer_output(w, odd);
        suite.expect(y.re == 2 && y.im == -1, "y: 1.5 rounds to 2 and -1.5 to -1 (half up)");
        w[0] = {1 << 14, 1 << 14};   // 1 + j, conj gives 1 - j
        w[1] = {1 << 14, 0};
        const Cx big[2] = {{30000, 10000}, {20000, 0}};
        y = bedrock::unmixer_output(w, big);
        // conj(1 + j)(30000 + 10000j) + 20000 = 60000 - 20000j, saturated to 32767
        suite.expect(y.re == 32767 && y.im == -20000, "y: saturates to 32767 and keeps the other part");
        w[0] = {-(1 << 17), 0};   // -8.0
        w[1] = {0, 0};
        const Cx small[2] = {{4097, -4097}, {0, 0}};
        y = bedrock::unmixer_output(w, small);
        suite.expect(y.re == -32768 && y.im == 32767, "y: -8 x 4097 saturates to -32768, +32776 to 32767");
        w[0] = {1, 0};   // 2^-14
        const int32_t inputs[4] = {8192, 8191, -8192, -8193};
        const int32_t expect[4] = {1, 0, 0, -1};
        bool half_ok = true;
        for (int t = 0; t < 4; ++t) {
            const Cx one[2] = {{inputs[t], 0}, {0, 0}};
            if (bedrock::unmixer_output(w, one).re != expect[t]) half_ok = false;
        }
        suite.expect(half_ok, "y: +0.5 LSB rounds up, -0.5 LSB rounds up to 0, just below each rounds down");
    }

    // Schedule: reference delay and weight delay
    {
        UnmixerConfig config;
        config.enable = true;
        config.floor = 0;
        Unmixer dut(config);
        std::mt19937_64 rng(7);
        const Cx r[2] = {{5 << 11, -(3 << 11)}, {-(1 << 11), 7 << 11}};
        int update_at = -1;
        Cx weights_after[2][2];
        Cx before[2][2];
        std::vector<Cx> xs;
        bool delay_ok = true, output_ok = true;
        for (int n = 0; n < 40; ++n) {
            Cx x[2] = {{static_cast<int32_t>(rng() % 20000) - 10000, static_cast<int32_t>(rng() % 20000) - 10000},
                       {static_cast<int32_t>(rng() % 20000) - 10000, static_cast<int32_t>(rng() % 20000) - 10000}};
            const bool upd = n == 3;
            const bool valid = n == 11 || n == 10 || n == 12;
            for (int i = 0; i < 2; ++i)
                for (int c = 0; c < 2; ++c) before[i][c] = dut.applied()[i][c];
            const Unmixer::Out out = dut.strobe(x, upd, valid, r);
            if (out.updated) {
                if (update_at >= 0) delay_ok = false;
                update_at = n;
                for (int i = 0; i < 2; ++i)
                    for (int c = 0; c < 2; ++c) weights_after[i][c] = dut.state().w[i][c];
            }
            if (update_at >= 0 && n > update_at) {
                const bool expect_new = n >= update_at + bedrock::kWeightDelay;
                for (int i = 0; i < 2; ++i) {
                    const Cx expect = expect_new ? bedrock::unmixer_output(weights_after[i], x)
                                                 : bedrock::unmixer_output(before[i], x);
                    const Cx identity_y = x[i];
                    if (out.y[i] != expect) output_ok = false;
                    if (!expect_new && out.y[i] != identity_y) output_ok = false;
                }
            }
        }
        suite.expect(update_at == 3 + bedrock::kRefDelay && delay_ok,
                     "upd at strobe 3 with the reference at strobe 11 starts one update, at strobe 11 (got " +
                         std::to_string(update_at) + ")");
        suite.expect(output_ok, "new weights appear in y exactly from strobe n + 5, old ones through n + 4");
    }

    // Reference that comes one strobe early or late starts nothing
    {
        UnmixerConfig config;
        config.enable = true;
        config.floor = 0;
        Unmixer dut(config);
        const Cx x[2] = {{8000, 100}, {-3000, 9000}};
        const Cx r[2] = {{5 << 11, 5 << 11}, {-(5 << 11), 5 << 11}};
        int updates = 0;
        for (int n = 0; n < 30; ++n) {
            const bool upd = n == 3;
            const bool valid = n != 11;
            updates += dut.strobe(x, upd, valid, r).updated;
        }
        suite.expect(updates == 0, "no update when the reference of strobe n + 8 is not valid");
        config.enable = false;
        Unmixer off(config);
        updates = 0;
        for (int n = 0; n < 30; ++n) updates += off.strobe(x, n % 4 == 0, true, r).updated;
        suite.expect(updates == 0 && off.counters().update == 0 && off.counters().held == 0,
                     "enable clear: no update and no count");
    }

    // Energy floor at the boundary: q = floor * 2^14 - 1 held, q = floor * 2^14 updates
    {
        UnmixerConfig config;
        config.enable = true;
        Directed d(suite, config);
        const Cx below[2] = {{4095, 90}, {9, 3}};   // 16777215
        const Cx at[2] = {{4096, 0}, {0, 0}};       // 16777216
        const Cx r[2] = {{5 << 11, 5 << 11}, {-(5 << 11), 5 << 11}};
        bool held_seen = false, update_seen = false;
        for (int n = 0; n < 24; ++n) {
            const Cx *x = n == 0 ? below : n == 4 ? at : zero;
            const bool upd = n == 0 || n == 4;
            d.step(x, upd, true, r, "floor boundary");
            if (d.ref.counters.held == 1 && !held_seen) held_seen = d.dut.counters().held == 1 && d.dut.counters().update == 0;
            if (d.ref.counters.update == 1 && !update_seen) update_seen = d.dut.counters().update == 1;
        }
        suite.expect(held_seen, "q = 2^24 - 1 with floor 1024 is held and counted");
        suite.expect(update_seen, "q = 2^24 with floor 1024 updates");
        suite.expect(d.cmp.mismatches == 0, "floor boundary: model equals the reference");
        const bedrock::UnmixerState &st = d.dut.state();
        suite.expect(d.dut.counters().held == 1 && st.E == d.ref.E, "held update leaves P and W as they were");
    }

    // Many held updates in a row at the floor leave P and W untouched
    {
        UnmixerConfig config;
        config.enable = true;
        Directed d(suite, config);
        std::mt19937_64 rng(11);
        const Cx r[2] = {{5 << 11, 5 << 11}, {-(5 << 11), 5 << 11}};
        for (int n = 0; n < 400; ++n) {
            Cx x[2] = {{static_cast<int32_t>(rng() % 16000) - 8000, static_cast<int32_t>(rng() % 16000) - 8000},
                       {static_cast<int32_t>(rng() % 16000) - 8000, static_cast<int32_t>(rng() % 16000) - 8000}};
            d.step(x, n % 4 == 0, true, r, "held run, training");
        }
        bedrock::UnmixerState before{};
        Cx applied_before{};
        uint32_t held_before = 0;
        bool unchanged = true;
        for (int n = 400; n < 4408; ++n) {
            Cx x[2] = {{static_cast<int32_t>(rng() % 4000) - 2000, static_cast<int32_t>(rng() % 4000) - 2000},
                       {static_cast<int32_t>(rng() % 4000) - 2000, static_cast<int32_t>(rng() % 4000) - 2000}};
            d.step(x, n % 4 == 0, true, r, "held run, dropout");
            // the updates at strobes 400 and 404 still use x of the training part
            if (n == 412) {
                before = d.dut.state();
                applied_before = d.dut.applied()[0][0];
                held_before = d.dut.counters().held - 2;
            }
            if (n < 412) continue;
            const bedrock::UnmixerState &st = d.dut.state();
            if (st.A != before.A || st.B != before.B || st.Cr != before.Cr || st.Ci != before.Ci || st.E != before.E)
                unchanged = false;
            for (int i = 0; i < 2; ++i)
                for (int c = 0; c < 2; ++c)
                    if (st.w[i][c] != before.w[i][c]) unchanged = false;
        }
        suite.expect(unchanged && d.dut.applied()[0][0] == applied_before,
                     "1000 updates below the floor hold P and W");
        suite.expect(d.dut.counters().held - held_before == 1000, "each held update is counted (" +
                                                                   std::to_string(d.dut.counters().held - held_before) +
                                                                   " of 1000)");
        suite.expect(d.cmp.mismatches == 0, "held run: model equals the reference");
    }

    // Normalization shift: components below 2^7 give s = 8, never more
    {
        UnmixerConfig config;
        config.enable = true;
        config.floor = 0;
        Directed d(suite, config);
        std::mt19937_64 rng(3);
        int s8 = 0, s_other = 0;
        for (int n = 0; n < 4000; ++n) {
            const int range = n < 2000 ? 100 : 1 + static_cast<int>(rng() % 40000);
            auto draw = [&]() { return static_cast<int32_t>(rng() % (2 * range + 1)) - range; };
            Cx x[2] = {{draw(), draw()}, {draw(), draw()}};
            for (auto &c : x) {
                c.re = std::max(-32768, std::min(32767, c.re));
                c.im = std::max(-32768, std::min(32767, c.im));
            }
            const Cx r[2] = {{draw() & 0x7fff, 0}, {0, 3 << 11}};
            d.step(x, n % 4 == 0, true, r, "shift");
            if (n % 4 == 0 && n >= 8) {
                if (d.ref.last_s == 8) ++s8;
                else ++s_other;
            }
        }
        std::printf("shift: %d updates at s = 8, %d at smaller s\n", s8, s_other);
        suite.expect(s8 > 100 && s_other > 100, "shift run covers s = 8 and smaller shifts");
        suite.expect(d.cmp.mismatches == 0, "shift run: model equals the reference");
        // all-zero input with floor 0 updates with s = 8 and Q = 0
        Directed z(suite, config);
        for (int n = 0; n < 40; ++n) z.step(zero, n % 4 == 0, true, zero, "zero input");
        suite.expect(z.cmp.mismatches == 0 && z.dut.counters().update == z.ref.counters.update &&
                         z.ref.counters.update > 0,
                     "zero input with floor 0: model equals the reference");
    }

    // The P limit: a weak input lets P grow until E reaches e_limit
    {
        for (int e_limit : {10, 2, -4}) {
            UnmixerConfig config;
            config.enable = true;
            config.floor = 0;
            config.k = 4;
            config.e_limit = e_limit;
            config.e_delta = std::min(6, e_limit);
            Directed d(suite, config);
            std::mt19937_64 rng(5 + e_limit);
            const Cx r[2] = {{1 << 11, 1 << 11}, {-(1 << 11), 1 << 11}};
            int max_e = -100;
            for (int n = 0; n < 6000; ++n) {
                Cx x[2] = {{static_cast<int32_t>(rng() % 41) - 20, static_cast<int32_t>(rng() % 41) - 20},
                           {static_cast<int32_t>(rng() % 41) - 20, static_cast<int32_t>(rng() % 41) - 20}};
                d.step(x, n % 4 == 0, true, r, "P limit " + std::to_string(e_limit));
                max_e = std::max(max_e, d.dut.state().E);
            }
            const std::string tag = "e_limit " + std::to_string(e_limit);
            suite.expect(d.ref.counters.limit > 0 && d.dut.counters().limit == d.ref.counters.limit,
                         tag + ": the P limit acts and is counted (" + std::to_string(d.dut.counters().limit) + ")");
            suite.expect(max_e == e_limit, tag + ": E reaches e_limit and never passes it (max " +
                                               std::to_string(max_e) + ")");
            const bedrock::UnmixerState &st = d.dut.state();
            suite.expect(int64_t(st.A) * st.B >= int64_t(st.Cr) * st.Cr + int64_t(st.Ci) * st.Ci,
                         tag + ": P stays positive definite at the limit");
            suite.expect(d.cmp.mismatches == 0, tag + ": model equals the reference");
        }
    }

    // viol: a rank-one input drives P to the edge of definiteness, so rounding makes
    // A B < |C|^2; the update must then take C as zero and count
    {
        long fixes = 0;
        long mismatches = 0;
        for (uint64_t seed = 1; seed <= 12 && fixes == 0; ++seed) {
            UnmixerConfig config;
            config.enable = true;
            config.floor = 0;
            config.k = 4 + static_cast<int>(seed % 4);
            config.e_limit = 15;
            Directed d(suite, config);
            std::mt19937_64 rng(seed);
            for (int n = 0; n < 20000; ++n) {
                const int32_t a = static_cast<int32_t>(rng() % 60001) - 30000;
                const int32_t b = static_cast<int32_t>(rng() % 60001) - 30000;
                Cx x[2] = {{a, b}, {a, b}};
                if (rng() % 64 == 0) x[1].re += 1;
                const Cx r[2] = {{static_cast<int32_t>(rng() % 8) << 11, 0}, {0, 0}};
                d.step(x, n % 4 == 0, true, r, "viol seed " + std::to_string(seed));
            }
            fixes += d.ref.counters.psd_fix;
            mismatches += d.cmp.mismatches;
            if (d.ref.counters.psd_fix > 0)
                suite.expect(d.dut.counters().psd_fix == d.ref.counters.psd_fix,
                             "viol: model counts " + std::to_string(d.dut.counters().psd_fix) + " fixes, reference " +
                                 std::to_string(d.ref.counters.psd_fix));
        }
        std::printf("viol: %ld updates found A B < |C|^2 on rank-one input\n", fixes);
        suite.expect(fixes > 0, "a rank-one input constructs a P with A B < Cr^2 + Ci^2");
        suite.expect(mismatches == 0, "viol runs: model equals the reference");
    }

    // E_MIN: with e_delta below E_MIN the first update clamps E to E_MIN. Inputs inside 16 bits
    // cannot reach the floor otherwise, because P >= 2^-k / 4 >= 2^-10 for k up to 8.
    {
        UnmixerConfig config;
        config.enable = true;
        config.floor = 0;
        config.k = 8;
        config.e_delta = -16;
        Directed d(suite, config);
        std::mt19937_64 rng(21);
        int min_e = 100;
        for (int n = 0; n < 20000; ++n) {
            Cx x[2] = {{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768},
                       {static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768}};
            d.step(x, n % 4 == 0, true, zero, "E_MIN, e_delta -16");
            min_e = std::min(min_e, d.dut.state().E);
        }
        suite.expect(min_e >= bedrock::kExponentMin, "e_delta -16: E never below E_MIN");
        suite.expect(d.cmp.mismatches == 0, "e_delta -16, k 8, full-scale input: model equals the reference");

        config.e_delta = -20;
        Directed low(suite, config);
        bool clamped = false;
        for (int n = 0; n < 64; ++n) {
            Cx x[2] = {{static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768},
                       {static_cast<int32_t>(rng() % 65536) - 32768, static_cast<int32_t>(rng() % 65536) - 32768}};
            low.step(x, n % 4 == 0, true, zero, "E_MIN, e_delta -20");
            if (low.ref.last_floor_clamp && low.ref.counters.update == 1) clamped = true;
        }
        suite.expect(clamped && low.dut.state().E == bedrock::kExponentMin,
                     "e_delta -20: the first update clamps E to E_MIN (E = " + std::to_string(low.dut.state().E) + ")");
        suite.expect(low.cmp.mismatches == 0, "e_delta -20: model equals the reference");
    }

    // init and reset in the middle of a run
    {
        UnmixerConfig config;
        config.enable = true;
        Directed d(suite, config);
        Stimulus stim(99, false);
        for (int n = 0; n < 1001; ++n) {
            Cx x[2], r[2];
            bool upd, valid;
            stim.next(x, upd, valid, r);
            d.step(x, upd, valid, r, "before init");
        }
        // strobe 1001: an update happened at 1000 (multiple of 4 after the reference delay) and
        // its weights are still on their way to the output
        d.dut.init();
        d.ref.init();
        const bedrock::UnmixerState &st = d.dut.state();
        bool identity_ok = st.A == 65536 && st.B == 65536 && st.Cr == 0 && st.Ci == 0 && st.E == config.e_delta;
        for (int i = 0; i < 2; ++i)
            for (int c = 0; c < 2; ++c) {
                const Cx expect = i == c ? Cx{1 << 14, 0} : Cx{0, 0};
                if (st.w[i][c] != expect || d.dut.applied()[i][c] != expect) identity_ok = false;
            }
        suite.expect(identity_ok, "init: P = delta I, newest and applied weights identity");
        const uint32_t updates = d.dut.counters().update;
        for (int n = 0; n < 6; ++n) {
            Cx x[2], r[2];
            bool upd, valid;
            stim.next(x, upd, valid, r);
            const Unmixer::Out out = d.dut.strobe(x, false, false, r);
            const Reference::Out ro = d.ref.strobe(x, false, false, r);
            if (out.y[0] != x[0] || out.y[1] != x[1]) identity_ok = false;
            (void)ro;
        }
        suite.expect(identity_ok, "init: weights of an update before the pulse never reach the output");
        suite.expect(d.dut.counters().update == updates, "init keeps the counters");
        for (int n = 0; n < 800; ++n) {
            Cx x[2], r[2];
            bool upd, valid;
            stim.next(x, upd, valid, r);
            d.step(x, upd, valid, r, "after init");
        }
        suite.expect(d.cmp.mismatches == 0, "init: model equals the reference before and after the pulse");

        // init keeps the delay line: upd set just before the pulse still starts its update
        Directed e(suite, config);
        const Cx x[2] = {{9000, -4000}, {3000, 12000}};
        const Cx r[2] = {{5 << 11, 5 << 11}, {-(5 << 11), 5 << 11}};
        for (int n = 0; n < 4; ++n) e.step(x, n == 2, false, r, "init line");
        e.dut.init();
        e.ref.init();
        bool started = false;
        for (int n = 4; n < 16; ++n) {
            e.step(x, false, true, r, "init line");
            if (n == 10) started = e.dut.counters().update == 1;
        }
        suite.expect(started, "init keeps the delay line, so upd of strobe 2 still updates at strobe 10");

        d.dut.reset();
        d.ref.reset();
        const bedrock::UnmixerCounters &c = d.dut.counters();
        suite.expect(c.update == 0 && c.held == 0 && c.psd_fix == 0 && c.limit == 0, "reset clears the counters");
        Directed f(suite, config);
        for (int n = 0; n < 4; ++n) f.step(x, n == 2, false, r, "reset line");
        f.dut.reset();
        f.ref.reset();
        int updates_after = 0;
        for (int n = 4; n < 16; ++n) {
            f.step(x, false, true, r, "reset line");
            updates_after += f.dut.counters().update;
        }
        suite.expect(updates_after == 0, "reset clears the delay line, so upd before it starts nothing");
        suite.expect(f.cmp.mismatches == 0 && e.cmp.mismatches == 0, "init and reset lines: model equals the reference");
    }

    // Random runs: channel-like and wild stimulus over random settings
    {
        bedrock::UnmixerCounters totals;
        std::mt19937_64 rng(2026);
        for (int run = 0; run < 32; ++run) {
            UnmixerConfig config;
            config.enable = true;
            config.k = 4 + static_cast<int>(rng() % 5);
            config.e_delta = static_cast<int>(rng() % 20) - 8;
            config.e_limit = std::max(config.e_delta, static_cast<int>(rng() % 16));
            const uint32_t floors[4] = {0, 1, 1024, 8000};
            config.floor = floors[rng() % 4];
            const bool wild = run % 2 == 1;
            compare_run(suite, config, 1000 + run, 60000, wild,
                        std::string(wild ? "wild" : "channel") + " run " + std::to_string(run) + " k " +
                            std::to_string(config.k) + " e_delta " + std::to_string(config.e_delta) + " e_limit " +
                            std::to_string(config.e_limit) + " floor " + std::to_string(config.floor),
                        &totals);
        }
        std::printf("random runs: %u updates, %u held, %u psd fixes, %u limits\n", totals.update, totals.held,
                    totals.psd_fix, totals.limit);
        suite.expect(totals.update > 100000 && totals.held > 1000 && totals.limit > 0,
                     "random runs cover updates, held updates and the P limit");
    }

    // Double-precision reference converges to the inverse of a known mixing matrix
    {
        using Cd = std::complex<double>;
        const Cd h[2][2] = {{{0.62, 0.10}, {-0.05, 0.41}}, {{0.20, -0.33}, {0.58, 0.07}}};
        const Cd det = h[0][0] * h[1][1] - h[0][1] * h[1][0];
        const Cd inv[2][2] = {{h[1][1] / det, -h[0][1] / det}, {-h[1][0] / det, h[0][0] / det}};
        UnmixerConfig config;
        config.enable = true;
        bedrock::UnmixerRef ref(config);
        std::mt19937_64 rng(17);
        std::deque<std::array<Cd, 2>> sent;
        double worst_y = 0;
        for (int n = 0; n < 20000; ++n) {
            std::array<Cd, 2> s = {Cd(level(rng), level(rng)) / 16.0, Cd(level(rng), level(rng)) / 16.0};
            const Cd x[2] = {h[0][0] * s[0] + h[0][1] * s[1], h[1][0] * s[0] + h[1][1] * s[1]};
            sent.push_back(s);
            Cd r[2] = {0.0, 0.0};
            bool valid = false;
            if (sent.size() > static_cast<size_t>(bedrock::kRefDelay)) {
                r[0] = sent.front()[0];
                r[1] = sent.front()[1];
                sent.pop_front();
                valid = true;
            }
            const auto out = ref.strobe(x, n % 4 == 0, valid, r);
            if (n > 19000) worst_y = std::max({worst_y, std::abs(out.y[0] - s[0]), std::abs(out.y[1] - s[1])});
        }
        double worst_w = 0;
        for (int i = 0; i < 2; ++i)
            for (int c = 0; c < 2; ++c) worst_w = std::max(worst_w, std::abs(std::conj(ref.state().w[i][c]) - inv[i][c]));
        std::printf("double reference: |conj(W) - H^-1| %.3g, |y - s| %.3g after 5000 noiseless updates\n", worst_w,
                    worst_y);
        suite.expect(worst_w < 1e-6, "UnmixerRef: w_i^H converges to row i of H^-1 on noiseless training");
        suite.expect(worst_y < 1e-6, "UnmixerRef: y equals the sent symbols after convergence");
    }

    // Recovery after a fade, on a frame of 356 strobes: the fade ends at position 200, position 0
    // of the next frame is marked, P is boosted four strobes later and the marked update is the
    // first one after the fade
    {
        UnmixerConfig config;
        config.enable = true;
        Unmixer fixed(config);
        bedrock::UnmixerRef ref(config);
        std::mt19937_64 rng(23);
        const Cx one[2] = {{8192, 0}, {0, 8192}};
        using bedrock::Cd;
        const Cd one_d[2] = {Cd(0.25, 0.0), Cd(0.0, 0.25)};
        const long fade_from = 3 * 356 + 100, fade_to = 3 * 356 + 200, pilot = 4 * 356;
        long first_after = -1, boost_at = -1, boost_ref_at = -1, held_updates = 0;
        int e_before = 0, e_after = 0;
        double p11_before = 0, p11_after = 0;
        for (long n = 0; n < 5 * 356; ++n) {
            Cx x[2] = {one[0], one[1]};
            x[0].re += static_cast<int32_t>(rng() % 2048) - 1024;
            x[1].im += static_cast<int32_t>(rng() % 2048) - 1024;
            const Cd xd[2] = {Cd(x[0].re, x[0].im) / 32768.0, Cd(x[1].re, x[1].im) / 32768.0};
            const bool fade = n >= fade_from && n < fade_to;
            const bool first = n % 356 == 0;
            const int e_now = fixed.state().E;
            const double p11_now = ref.state().p11;
            const Unmixer::Out out = fixed.strobe(x, n % 4 == 0, n >= 8, one, first, fade);
            const auto out_ref = ref.strobe(xd, n % 4 == 0, n >= 8, one_d, first, fade);
            if (n >= fade_from && first_after < 0 && (out.updated || out.held)) {
                if (n < pilot + bedrock::kRefDelay) ++held_updates;
                else first_after = n;
            }
            if (n >= fade_from && first_after < 0 && out_ref.updated && n < pilot + bedrock::kRefDelay) ++held_updates;
            if (out.boosted) {
                boost_at = n;
                e_before = e_now;
                e_after = fixed.state().E;
            }
            if (boost_ref_at < 0 && n >= fade_to && ref.state().p11 > 8.0 * p11_now) {
                boost_ref_at = n;
                p11_before = p11_now;
                p11_after = ref.state().p11;
            }
        }
        std::printf("recovery: boost at strobe %ld, E %d to %d, first update at strobe %ld\n", boost_at, e_before,
                    e_after, first_after);
        suite.expect(held_updates == 0, "recovery: no update from the fade to the marked update");
        suite.expect(boost_at == pilot + 4, "recovery: P boosted four strobes after the marked position 0");
        suite.expect(e_after == std::min(e_before + bedrock::kBoost, config.e_limit), "recovery: E' = min(E + 4, e_limit)");
        suite.expect(first_after == pilot + bedrock::kRefDelay, "recovery: first update is the marked one");
        suite.expect(boost_ref_at == pilot + 4 && std::fabs(p11_after / p11_before - 16.0) < 1e-12,
                     "recovery: the reference multiplies P by 2^4 at the same strobe");

        // without a fade, the new strobe gives the same bits as the old one
        Unmixer plain(config), marked(config);
        bool same = true;
        for (long n = 0; n < 2000; ++n) {
            const Cx x[2] = {{static_cast<int32_t>(rng() % 16384) - 8192, 0}, {0, static_cast<int32_t>(rng() % 16384) - 8192}};
            const Unmixer::Out a = plain.strobe(x, n % 4 == 0, n >= 8, one);
            const Unmixer::Out b = marked.strobe(x, n % 4 == 0, n >= 8, one, n % 356 == 0, false);
            same = same && a.y[0] == b.y[0] && a.y[1] == b.y[1] && !b.boosted;
        }
        same = same && plain.state().E == marked.state().E && plain.state().A == marked.state().A;
        suite.expect(same, "recovery: pilot markers alone change nothing");
    }

    return suite.finish();
}
