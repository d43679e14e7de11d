// Frequency estimator against the model's FrequencyEstimator, block by block: FIR outputs of the
// model's receive chain, then synthetic pilot blocks of every scale with broken blocks between them
#include <cmath>
#include <memory>
#include <random>
#include <vector>

#include "Vfreq_est.h"
#include "bedrock/acquisition.h"
#include "bedrock/rx_testsignal.h"
#include "bench.h"

using namespace bedrock;

namespace {

struct Strobe {
    Cx x[2];
    int position;   // -1 without frame position
};

// Strobes of the model chain from signal return through acquisition
std::vector<Strobe> chain_strobes(uint64_t seed, long count) {
    TestSignalConfig config;
    config.seed = seed;
    config.rx_offset_hz[0] = -210e3;
    config.rx_offset_hz[1] = 90e3;
    config.tx_offset_hz[0] = 150e3;
    config.tx_offset_hz[1] = -60e3;
    config.clock_ppm = 40;
    TestSignal signal(config);
    AcquisitionConfig acquisition;
    acquisition.decoder_timeout = 1 << 30;
    RxChain chain(acquisition);
    chain.report_carrier_lock(true);
    std::vector<Strobe> out;
    while (static_cast<long>(out.size()) < count) {
        Cx adc[2];
        signal.next(adc);
        const bool present[2] = {true, true};
        chain.push(adc, present);
        for (const RxSymbol &symbol : chain.symbols())
            out.push_back({{symbol.x[0], symbol.x[1]}, symbol.position_valid ? symbol.position : -1});
        chain.symbols().clear();
    }
    return out;
}

}  // namespace

int main(int argc, char **argv) {
    rxbe::Options options(argc, argv, "freq_est_tb");
    rxbe::Tally tally("freq_est_tb");
    std::mt19937_64 rng(options.seed);
    auto top = std::make_unique<Vfreq_est>();
    FrequencyEstimator model;
    model.reset();

    // Realistic strobes, then synthetic blocks at random scales with breaks
    std::vector<Strobe> strobes = chain_strobes(options.seed, options.count(120000));
    const long synthetic_frames = options.count(300);
    for (long f = 0; f < synthetic_frames; ++f) {
        const int scale = static_cast<int>(rng() % 16);
        const int break_at = rng() % 6 == 0 ? static_cast<int>(rng() % 16) : -1;
        for (int p = 0; p < 40; ++p) {
            Strobe s;
            for (int b = 0; b < 2; ++b) {
                const int range = 1 << scale;
                s.x[b] = {static_cast<int>(rng() % (2 * range)) - range, static_cast<int>(rng() % (2 * range)) - range};
                if (scale == 15 && rng() % 3 == 0) s.x[b] = {-32768, -32768};
                if (f % 50 == 7) s.x[b] = {0, 0};
            }
            s.position = p == break_at ? -1 : p < 16 ? p : 100 + p;
            strobes.push_back(s);
        }
    }

    top->rst = 1;
    top->strobe = 0;
    top->start_coarse = 0;
    top->invalidate = 0;
    top->prediction = 0;
    top->coarse_needed = 64;
    for (int i = 0; i < 4; ++i) rxbe::tick(*top);
    top->rst = 0;

    uint32_t prediction = 0;
    int coarse_needed = 64;
    long blocks = 0, coarse_checks = 0, fine_checks = 0, worst_busy = 0, cycle = 0;
    long pending_check = -1;     // strobe index of the block awaiting its results
    long busy_cycles = 0;
    const long fault_block = 30;

    auto tick = [&]() {
        rxbe::tick(*top);
        ++cycle;
        top->strobe = 0;
        top->start_coarse = 0;
        top->invalidate = 0;
        if (top->busy) ++busy_cycles;
    };

    for (size_t n = 0; n < strobes.size(); ++n) {
        const Strobe &s = strobes[n];

        // Commands between blocks, as the controller gives them: not while a block is computed
        if (pending_check < 0 && !top->busy) {
            if (rng() % 9000 == 0) {
                model.start_coarse();
                top->start_coarse = 1;
                tick();
            }
            if (rng() % 700 == 0) {
                model.invalidate();
                top->invalidate = 1;
                tick();
            }
            if (rng() % 500 == 0) {
                prediction = static_cast<uint32_t>(rng());
                model.set_stream_prediction(static_cast<int32_t>(prediction), -static_cast<int64_t>(static_cast<int32_t>(prediction)));
                top->prediction = prediction;
                for (int i = 0; i < 6; ++i) tick();
            }
            if (rng() % 1500 == 0) {
                coarse_needed = 1 + static_cast<int>(rng() % 70);
                top->coarse_needed = coarse_needed;
            }
        }

        const bool done = model.step(s.x, s.position);
        Cx x[2] = {s.x[0], s.x[1]};
        if (options.fault == "input" && fine_checks >= fault_block && s.position == 6) x[1].im ^= 0x0400;
        top->strobe = 1;
        top->pos_valid = s.position >= 0;
        top->pos = s.position >= 0 ? s.position : 0;
        top->x0r = static_cast<uint16_t>(x[0].re);
        top->x0i = static_cast<uint16_t>(x[0].im);
        top->x1r = static_cast<uint16_t>(x[1].re);
        top->x1i = static_cast<uint16_t>(x[1].im);
        tick();
        tally.check(top->block_end == done, "strobe %zu: rtl block end %d, model %d", n, top->block_end, done);
        if (done) {
            ++blocks;
            busy_cycles = 0;
            // results must be ready within 128 strobes at three cycles each; busy rises the cycle
            // after the block end
            tick();
            long waited = 1;
            while (top->busy && waited < 2000) {
                tick();
                ++waited;
            }
            worst_busy = std::max(worst_busy, waited);
            tally.check(!top->busy, "block at strobe %zu: still busy after 2,000 cycles", n);
            tally.check(top->coarse_count == std::min(model.coarse_frames(), 127), "block at strobe %zu: coarse count rtl %d model %d",
                        n, top->coarse_count, model.coarse_frames());
            tally.check(top->fine_valid == model.fine_valid(), "block at strobe %zu: fine valid rtl %d model %d", n,
                        top->fine_valid, model.fine_valid());
            if (model.fine_valid()) {
                const int r0 = static_cast<int>(top->fine_step0 << 15) >> 15;
                const int r1 = static_cast<int>(top->fine_step1 << 15) >> 15;
                const int rs = static_cast<int>(top->fine_stream << 14) >> 14;
                tally.check(r0 == model.fine_step(0) && r1 == model.fine_step(1) && rs == model.fine_stream(),
                            "block at strobe %zu: fine steps rtl %d %d %d, model %d %d %d", n, r0, r1, rs,
                            model.fine_step(0), model.fine_step(1), model.fine_stream());
                ++fine_checks;
            }
            if (model.coarse_frames() >= coarse_needed) {
                for (int p = 0; p < 4; ++p) {
                    const int rtl = static_cast<int16_t>(top->coarse_angles >> (16 * p));
                    const int expected = model.coarse_angle(p >> 1, p & 1);
                    tally.check(rtl == expected, "block at strobe %zu: coarse angle of path %d rtl %d model %d", n, p,
                                rtl, expected);
                }
                ++coarse_checks;
            }
        }
        const int gap = options.period > 0 ? options.period - 1 : 2 + static_cast<int>(rng() % 3);
        for (int i = 0; i < gap; ++i) tick();
    }
    std::printf("freq_est_tb: %zu strobes, %ld blocks, %ld with fine steps, %ld with coarse angles; "
                "longest computation %ld cycles\n",
                strobes.size(), blocks, fine_checks, coarse_checks, worst_busy);
    tally.check(worst_busy <= 3 * 128 - 3, "computation of %ld cycles exceeds 128 strobes at three cycles", worst_busy);
    tally.check(fine_checks > 50 && coarse_checks > 20, "too few checked blocks");
    return tally.finish();
}
