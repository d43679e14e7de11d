// RLS unmixer, bit-exact
#include "bedrock/unmixer.h"

#include <algorithm>

namespace bedrock {

namespace {

#include "recip_tables.inc"

constexpr int32_t kOne = 1 << 14;
constexpr int32_t kMantissaInit = 1 << 16;

void set_identity(Cx w[2][2]) {
    w[0][0] = {kOne, 0};
    w[0][1] = {0, 0};
    w[1][0] = {0, 0};
    w[1][1] = {kOne, 0};
}

void copy_weights(Cx to[2][2], const Cx from[2][2]) {
    for (int i = 0; i < 2; ++i)
        for (int c = 0; c < 2; ++c) to[i][c] = from[i][c];
}

// 1/lambda as a shift-add: value + value 2^-k + value 2^-2k
i128 over_lambda(i128 value, int k) { return value + asr(value, k) + asr(value, 2 * k); }

}  // namespace

Cx unmixer_output(const Cx w[2], const Cx x[2]) {
    i128 re = 0, im = 0;
    for (int c = 0; c < 2; ++c) {
        re += static_cast<i128>(w[c].re) * x[c].re + static_cast<i128>(w[c].im) * x[c].im;
        im += static_cast<i128>(w[c].re) * x[c].im - static_cast<i128>(w[c].im) * x[c].re;
    }
    return {static_cast<int32_t>(sat(rnd(re, 14), 16)), static_cast<int32_t>(sat(rnd(im, 14), 16))};
}

Unmixer::Unmixer(const UnmixerConfig &config) : config_(config) { reset(); }

void Unmixer::set_config(const UnmixerConfig &config) { config_ = config; }

void Unmixer::init() {
    state_.A = kMantissaInit;
    state_.B = kMantissaInit;
    state_.Cr = 0;
    state_.Ci = 0;
    state_.E = config_.e_delta;
    set_identity(state_.w);
    set_identity(applied_);
    for (Stage &stage : stage_) stage.valid = false;
    for (bool &mark : line_mark_) mark = false;
    wait_ = false;
    hold_ = false;
}

void Unmixer::reset() {
    init();
    for (int slot = 0; slot < kRefDelay; ++slot) {
        line_x_[slot][0] = {0, 0};
        line_x_[slot][1] = {0, 0};
        line_upd_[slot] = false;
        line_mark_[slot] = false;
    }
    line_pos_ = 0;
    counters_ = {};
}

Unmixer::Out Unmixer::strobe(const Cx x[2], bool upd, bool ref_valid, const Cx ref[2]) {
    return strobe(x, upd, ref_valid, ref, false, false);
}

Unmixer::Out Unmixer::strobe(const Cx x[2], bool upd, bool ref_valid, const Cx ref[2], bool first, bool fade) {
    Out out{};

    // weights due at this strobe
    if (stage_[0].valid) copy_weights(applied_, stage_[0].w);
    for (int i = 0; i + 1 < kWeightDelay; ++i) stage_[i] = stage_[i + 1];
    stage_[kWeightDelay - 1].valid = false;

    out.y[0] = unmixer_output(applied_[0], x);
    out.y[1] = unmixer_output(applied_[1], x);

    // delay line
    const Cx old_x[2] = {line_x_[line_pos_][0], line_x_[line_pos_][1]};
    const bool old_upd = line_upd_[line_pos_];
    const bool old_mark = line_mark_[line_pos_] && !fade;
    const bool boost = line_mark_[(line_pos_ + kRefDelay / 2) % kRefDelay] && !fade;
    const bool allowed = !fade && (!hold_ || old_mark);

    // recovery after a fade
    if (fade) {
        for (bool &mark : line_mark_) mark = false;
        wait_ = true;
        hold_ = true;
    } else if (old_mark) {
        hold_ = false;
    }
    const bool mark = first && wait_ && !fade;
    if (mark) wait_ = false;

    line_x_[line_pos_][0] = x[0];
    line_x_[line_pos_][1] = x[1];
    line_upd_[line_pos_] = upd;
    line_mark_[line_pos_] = mark;
    line_pos_ = (line_pos_ + 1) % kRefDelay;

    if (boost) {
        state_.E = std::min(state_.E + kBoost, config_.e_limit);
        out.boosted = true;
    }

    if (ref_valid && config_.enable && old_upd && allowed) {
        const Update result = update(old_x, ref);
        out.updated = !result.held;
        out.held = result.held;
        out.psd_fix = result.psd_fix;
        out.limit = result.limit;
    }
    return out;
}

Unmixer::Update Unmixer::update(const Cx x[2], const Cx ref[2]) {
    Update result;
    const int k = config_.k;

    // energy floor
    const i128 q = static_cast<i128>(x[0].re) * x[0].re + static_cast<i128>(x[0].im) * x[0].im +
                   static_cast<i128>(x[1].re) * x[1].re + static_cast<i128>(x[1].im) * x[1].im;
    if (q < (static_cast<i128>(config_.floor) << 14)) {
        result.held = true;
        ++counters_.held;
        return result;
    }

    // normalization
    int s = 8;
    for (int c = 0; c < 2; ++c) {
        s = std::min(s, redundant_sign_bits(x[c].re, 16));
        s = std::min(s, redundant_sign_bits(x[c].im, 16));
    }
    const i128 x1r = asr(x[0].re, -s), x1i = asr(x[0].im, -s);
    const i128 x2r = asr(x[1].re, -s), x2i = asr(x[1].im, -s);

    // input products
    const i128 limit17 = (static_cast<i128>(1) << 17) - 1;
    const i128 n1 = std::min(limit17, (x1r * x1r + x1i * x1i) >> 14);
    const i128 n2 = std::min(limit17, (x2r * x2r + x2i * x2i) >> 14);
    const i128 gr = sat((x1r * x2r + x1i * x2i) >> 14, 18);
    const i128 gi = sat((x1r * x2i - x1i * x2r) >> 14, 18);

    // forgetting term
    const i128 lam = (static_cast<i128>(1) << 30) - (static_cast<i128>(1) << (30 - k));
    const int e_l = 2 * s + 3 - state_.E;
    const i128 l_term = asr(lam, -e_l);

    // positive definiteness at use
    const i128 a = state_.A, b = state_.B;
    i128 cr = state_.Cr, ci = state_.Ci;
    if (a * b < cr * cr + ci * ci) {
        cr = 0;
        ci = 0;
        result.psd_fix = true;
        ++counters_.psd_fix;
    }

    // gain vector and quadratic form
    const i128 pr[4] = {
        a * x1r + cr * x2r - ci * x2i,
        a * x1i + cr * x2i + ci * x2r,
        cr * x1r + ci * x1i + b * x2r,
        cr * x1i - ci * x1r + b * x2i,
    };
    const i128 quad = a * n1 + b * n2 + 2 * (cr * gr - ci * gi);

    // denominator and reciprocal
    const i128 dsum = std::max(quad, static_cast<i128>(0)) + l_term;
    const int m = msb(dsum);
    const int32_t fraction = static_cast<int32_t>((dsum >> (m - 17)) - (1 << 17));
    const i128 recip = kRecipA[fraction >> 5] + kRecipB[((fraction >> 11) << 5) | (fraction & 31)];

    // correction term
    const int j = (m >> 1) + 1;
    const int gz = 13 + (m & 1);
    i128 prt[4];
    for (int c = 0; c < 4; ++c) prt[c] = sat(pr[c] >> j, 18);
    const i128 h[4] = {
        prt[0] * prt[0] + prt[1] * prt[1],
        prt[2] * prt[2] + prt[3] * prt[3],
        prt[0] * prt[2] + prt[1] * prt[3],
        prt[1] * prt[2] - prt[0] * prt[3],
    };
    i128 z[4];
    for (int c = 0; c < 4; ++c) z[c] = recip * over_lambda(h[c] >> 16, k);

    // new mantissas, in the order A, B, Cr, Ci
    const i128 mantissa[4] = {a, b, cr, ci};
    i128 v[4];
    for (int c = 0; c < 4; ++c) v[c] = over_lambda(asr(mantissa[c], -gz), k) - z[c];

    // block normalization and the P limit
    const int n = msb(std::max({v[0], v[1], static_cast<i128>(1)}));
    const int rel = std::clamp(n - 16 - gz, -7, 1);
    int t = gz + rel;
    int e_new = state_.E + rel;
    if (e_new > config_.e_limit) {
        e_new = config_.e_limit;
        result.limit = true;
        ++counters_.limit;
    }
    if (e_new < kExponentMin) {
        t = gz + kExponentMin - state_.E;
        e_new = kExponentMin;
    }

    // weights, from the newest weights and the unnormalized x
    const i128 prk[4] = {sat(pr[0] >> 17, 18), sat(pr[1] >> 17, 18), sat(pr[2] >> 17, 18),
                         sat(pr[3] >> 17, 18)};
    const int sw = m - s - 17;
    Cx w_new[2][2];
    for (int i = 0; i < 2; ++i) {
        const Cx yu = unmixer_output(state_.w[i], x);
        const i128 er = static_cast<i128>(ref[i].re) - yu.re;
        const i128 ei = static_cast<i128>(ref[i].im) - yu.im;
        for (int c = 0; c < 2; ++c) {
            const i128 kr = prk[2 * c], ki = prk[2 * c + 1];
            const i128 gtr = sat((kr * er + ki * ei) >> 17, 18);
            const i128 gti = sat((ki * er - kr * ei) >> 17, 18);
            w_new[i][c].re = static_cast<int32_t>(sat(state_.w[i][c].re + rnd(recip * gtr, sw), 18));
            w_new[i][c].im = static_cast<int32_t>(sat(state_.w[i][c].im + rnd(recip * gti, sw), 18));
        }
    }

    state_.A = static_cast<int32_t>(std::max(v[0] >> t, static_cast<i128>(1)));
    state_.B = static_cast<int32_t>(std::max(v[1] >> t, static_cast<i128>(1)));
    state_.Cr = static_cast<int32_t>(sat(v[2] >> t, 18));
    state_.Ci = static_cast<int32_t>(sat(v[3] >> t, 18));
    state_.E = e_new;
    copy_weights(state_.w, w_new);

    stage_[kWeightDelay - 1].valid = true;
    copy_weights(stage_[kWeightDelay - 1].w, w_new);
    ++counters_.update;
    return result;
}

}  // namespace bedrock
