// Link cases: the design talks to itself over the channel, acquisition and traffic port to port
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <set>
#include <string>

#include "Vtop_tb.h"
#include "bedrock/acquisition.h"
#include "bedrock/fir.h"
#include "bedrock/payload.h"
#include "cases.h"
#include "link.h"
#include "rxprobe.h"

namespace top {

static const char *const kStateNames[] = {"AGC settling", "timing lock", "frame search", "branch alignment",
                                   "coarse frequency", "fine frequency", "training", "carrier lock",
                                   "decision-directed", "tracking"};

const char *state_name(uint32_t state) { return state < 10 ? kStateNames[state] : "?"; }

void ModelTwin::push(const bedrock::Cx *pair, const bool *running) {
    chain.push(pair, running);
    ++samples;
    for (const bedrock::RxSymbol &symbol : chain.symbols())
        if (symbol.state != state) {
            state = symbol.state;
            states.push_back({samples, state});
        }
    chain.symbols().clear();
}

// Host procedure of the receive document: taps for the power-weighted mean of each branch's paths
std::vector<uint32_t> load_fir(Board &board, Checks &checks, double design_snr_db, ModelTwin *twin) {
    const bedrock::Channel &channel = board.air.channel();
    std::vector<uint32_t> words;
    for (int b = 0; b < 2; ++b) {
        std::vector<bedrock::ChannelRay> rays;
        double weight = 0;
        for (int t = 0; t < 2; ++t) weight += std::norm(channel.los(b, t));
        for (int k = 0; k <= channel.echo_taps(); ++k) {
            std::complex<double> gain = 0;
            for (int t = 0; t < 2; ++t) gain += std::norm(channel.los(b, t)) * channel.echo(b, t, k);
            rays.push_back({0.5 * k, gain / weight});
        }
        int origin = 0;
        const auto response = bedrock::sample_response(rays, bedrock::gardner_lock_time(rays), 24, origin);
        const bedrock::FirDesign design = bedrock::design_fir(response, origin, std::pow(10.0, -design_snr_db / 10));
        const bedrock::FirTaps taps = bedrock::quantize_fir(design);
        if (twin) {
            twin->chain.fir(b).write(1, taps);
            twin->chain.fir(b).request_swap();
        }
        for (const bedrock::Cx &tap : taps)
            words.push_back(static_cast<uint32_t>(tap.im & 0xFFFF) << 16 | static_cast<uint32_t>(tap.re & 0xFFFF));
        checks.note("FIR branch %d: design MSE %.1f dB, centre tap (%d, %d)", b, 10 * std::log10(design.mse),
                    taps[8].re, taps[8].im);
    }
    board.expect_write(checks, reg::FIR_ADDR, 0x20, "FIR_ADDR bank B");
    for (uint32_t word : words) board.write(reg::FIR_DATA, word);
    board.expect_value(checks, reg::HOST_STATUS, 2, 0, "no write error over the coefficient load");
    board.write(reg::FIR_ADDR, 0x20);
    int wrong = 0;
    for (uint32_t word : words) {
        const HostResult r = board.read(reg::FIR_DATA);
        if (!r.ok() || r.data != word) ++wrong;
    }
    checks.check(wrong == 0, "%d of 32 coefficient words of bank B read back wrong", wrong);
    board.write(reg::FIR_SWAP, 1);
    const HostResult pending = board.read(reg::FIR_STATUS);
    const Time asked = board.sim.now();
    uint32_t status = pending.data;
    while ((status & 3) != 1 && board.sim.now() < asked + 2000 * kUs) {
        board.sim.run_for(5 * kUs);
        status = board.read(reg::FIR_STATUS).data;
    }
    checks.check((status & 3) == 1, "bank B active after the swap (FIR_STATUS 0x%08X, %.1f us after SWAP)", status,
                 to_us(board.sim.now() - asked));
    board.expect_value(checks, reg::IRQ_STATUS, 1u << 6, 1u << 6, "IRQ_STATUS FIR swap done");
    board.write(reg::IRQ_STATUS, 1u << 6);
    return words;
}

// Polls ACQ_STATUS until tracking, and reports every state with its time
Acquisition acquire(Board &board, Checks &checks, const char *label, Time from, Time limit) {
    Acquisition result;
    uint32_t last = 99;
    while (board.sim.now() < from + limit) {
        const HostResult r = board.read(reg::ACQ_STATUS);
        const uint32_t state = r.ok() ? (r.data & 0xF) : 99;
        if (state != last) {
            result.states.push_back({board.sim.now(), state});
            checks.note("%s: %9.1f us  %s", label, to_us(board.sim.now() - from), state_name(state));
            last = state;
        }
        if (state == kTracking) {
            result.tracking = true;
            result.entered = board.sim.now();
            break;
        }
        board.sim.run_for(10 * kUs);
    }
    checks.check(result.tracking, "%s: tracking within %.1f ms (last state %s)", label, to_us(limit) / 1000,
                 state_name(last));
    if (result.tracking) checks.note("%s: tracking %.3f ms after the signal", label, to_us(result.entered - from) / 1000);
    return result;
}

// Frames at eth_tx against the frames sent, with the latency of each from the transmit decode
Delivery check_delivery(Board &board, Checks &checks, const TxResult &tx, size_t first_sent, size_t end_sent,
                        Time settled, const std::set<size_t> &may_lose) {
    Delivery result;
    const std::vector<TxFrame> &sent = board.rgmii.frames();
    // frames that never reached the air were judged by the transmit checks
    std::set<size_t> lost(may_lose);
    lost.insert(tx.not_forwarded.begin(), tx.not_forwarded.end());
    std::vector<const Matched *> by_sent(sent.size(), nullptr);
    for (const Matched &m : tx.matched) by_sent[m.sent] = &m;
    size_t cursor = first_sent;
    Time previous_sfd = -1;
    size_t previous_length = 0;
    int spacing = 0;
    for (const RxFrame &frame : board.sink.frames()) {
        if (frame.sfd < sent[first_sent].sfd) continue;
        bool error = false;
        for (bool e : frame.error) error = error || e;
        if (error) {
            // a frame cut at 9,216 bytes leaves with four complement FCS bytes under TX_ER
            size_t j = cursor;
            while (j < end_sent && sent[j].bytes.size() <= static_cast<size_t>(bedrock::kFrameMax)) ++j;
            const size_t cut = bedrock::kFrameMax;
            if (j < end_sent && frame.bytes.size() == cut + 4 && frame.error[cut] && !frame.error[cut - 1] &&
                std::equal(frame.bytes.begin(), frame.bytes.begin() + cut, sent[j].bytes.begin())) {
                ++result.cut;
                cursor = j + 1;
            } else {
                ++result.aborted;
            }
            continue;
        }
        size_t j = cursor;
        while (j < end_sent && sent[j].bytes != frame.bytes) ++j;
        if (j == end_sent) {
            if (result.broken++ < 6)
                checks.fail("frame of %zu bytes at eth_tx (SFD %.3f us) matches no frame sent in order",
                            frame.bytes.size(), to_us(frame.sfd));
            continue;
        }
        for (size_t k = cursor; k < j; ++k) {
            if (lost.count(k) || sent[k].bytes.size() < 64 || sent[k].sfd > settled) continue;
            if (sent[k].bytes.size() > static_cast<size_t>(bedrock::kFrameMax) && result.cut) continue;
            if (result.missing++ < 6)
                checks.fail("frame %zu (%zu bytes, SFD in %.3f us) not delivered", k, sent[k].bytes.size(),
                            to_us(sent[k].sfd));
        }
        cursor = j + 1;
        ++result.delivered;
        checks.check(frame.preamble_ok, "frame %zu: seven preamble bytes ahead of the SFD", j);
        if (previous_sfd >= 0 && frame.sfd - previous_sfd < static_cast<Time>(previous_length + 20) * 8 * kNs)
            ++spacing;
        previous_sfd = frame.sfd;
        previous_length = frame.bytes.size();
        const Matched *m = by_sent[j];
        if (m && tx.constant_known) {
            // The queueing is taken from the payload document's rule, not from the wait the design sent,
            // so a wrong wait shows as a wrong latency: the frame starts at its SFD or when the frame
            // before it left the head of the FIFO, whichever is later.
            const double from_sfd = to_ns(m->air->first_take - sent[j].sfd) - tx.constant_ns;
            const double from_head =
                m->previous_last_take < 0 ? from_sfd : to_ns(m->air->first_take - m->previous_last_take);
            const double wait = std::min(from_sfd, from_head);
            const double latency = to_ns(frame.sfd - m->air->first_take) + wait + tx.constant_ns -
                                   to_ns(board.air.air_delay());
            result.latency_ns.push_back(latency);
            result.latency_frame.push_back(j);
        }
    }
    for (size_t k = cursor; k < end_sent; ++k) {
        if (lost.count(k) || sent[k].bytes.size() < 64 || sent[k].sfd > settled) continue;
        if (result.missing++ < 6)
            checks.fail("frame %zu (%zu bytes, SFD in %.3f us) not delivered", k, sent[k].bytes.size(), to_us(sent[k].sfd));
    }
    checks.check(result.missing == 0, "%d frames sent and not delivered", result.missing);
    checks.check(result.broken == 0, "%d frames delivered that were never sent", result.broken);
    checks.check(spacing == 0, "%d frames closer than the interframe gap and preamble allow", spacing);
    return result;
}

void check_latency(Checks &checks, const char *label, const std::vector<double> &latency, double reference_ns,
                   Board *board, const std::vector<size_t> *frames, const TxResult *tx) {
    if (latency.empty()) {
        checks.fail("%s: no latency measured", label);
        return;
    }
    double sum = 0;
    for (double l : latency) sum += l;
    const double mean = sum / latency.size();
    const double centre = reference_ns > 0 ? reference_ns : mean;
    const double low = *std::min_element(latency.begin(), latency.end());
    const double high = *std::max_element(latency.begin(), latency.end());
    int outside = 0;
    for (size_t i = 0; i < latency.size(); ++i) {
        if (std::fabs(latency[i] - centre) <= 8.0) continue;
        if (outside++ < 6 && board && frames && tx) {
            const size_t k = (*frames)[i];
            const TxFrame &frame = board->rgmii.frames()[k];
            const Matched *m = nullptr;
            for (const Matched &candidate : tx->matched)
                if (candidate.sent == k) m = &candidate;
            checks.note("%s: frame %zu (%zu bytes) latency %.4f us, %+.1f ns from the %s; wait %u, first byte at pair "
                        "byte %d, %s",
                        label, k, frame.bytes.size(), latency[i] / 1000, latency[i] - centre,
                        reference_ns > 0 ? "earlier mean" : "mean", m ? m->air->wait : 0, m ? m->air->first_byte : -1,
                        m && m->previous_last_take >= 0 && frame.sfd < m->previous_last_take ? "queued" : "not queued");
        }
    }
    checks.check(outside == 0, "%s: %d of %zu frames more than 8 ns from the %s latency %.3f us (%.3f to %.3f us)",
                 label, outside, latency.size(), reference_ns > 0 ? "earlier" : "mean", centre / 1000, low / 1000,
                 high / 1000);
    checks.check(high < 200000.0, "%s: latency below 200 us (%.3f us)", label, high / 1000);
    std::vector<double> sorted(latency);
    std::sort(sorted.begin(), sorted.end());
    const double median = sorted[sorted.size() / 2];
    int off_median = 0;
    for (double l : latency) off_median += std::fabs(l - median) > 8.0;
    checks.note("%s: %d of %zu frames more than 8 ns from the median %.4f us", label, off_median, latency.size(),
                median / 1000);
    checks.note("%s: %zu frames, latency less air delay %.4f us mean, %.4f to %.4f us (spread %.1f ns)", label,
                latency.size(), mean / 1000, low / 1000, high / 1000, high - low);
}

double mean_of(const std::vector<double> &values) {
    double sum = 0;
    for (double v : values) sum += v;
    return values.empty() ? -1 : sum / values.size();
}

int case_link(const CaseOptions &options) {
    Checks checks("top-link");
    BoardConfig config = board_config(options);
    Board board(options.argc, options.argv, config);
    UnmixerReplay unmixer;
    board.sim.add(&unmixer);
    unmixer.enabled = unmixer.usable();
    board.bring_up(checks);
    const Time signal = board.dac.slot_time(std::max<int64_t>(0, board.dac.words(0).empty() ? 0 : board.dac.words(0).front().slot));
    int failed = 0;

    // acquisition
    ModelTwin twin;
    board.air.on_sample = [&twin](const bedrock::Cx *pair, const bool *running) { twin.push(pair, running); };
    load_fir(board, checks, 30.0, &twin);
    const Acquisition first = acquire(board, checks, "acquisition", signal, 10000 * kUs);
    for (const auto &[sample, state] : twin.states)
        checks.note("model chain on the same samples: %9.1f us  %s", sample * 12.5e-3, bedrock::rx_state_name(state));
    board.air.on_sample = nullptr;
    checks.check((board.sim.pins()->led & 1) != 0, "led[0] shows tracking");
    board.expect_value(checks, reg::STATUS, 0xCF, 0xC9, "STATUS tracking with both carriers locked");
    if (!unmixer.usable()) checks.not_run("unmixer against the model", ("probes not found: " + unmixer.missing()).c_str());
    if (unmixer.usable())
        checks.note("unmixer replay: %llu strobes, %llu outputs, %llu updates", static_cast<unsigned long long>(unmixer.strobes),
                    static_cast<unsigned long long>(unmixer.outputs), static_cast<unsigned long long>(unmixer.updates));
    if (unmixer.usable())
        checks.check(unmixer.output_mismatches == 0 && unmixer.weight_mismatches == 0 && unmixer.unexpected == 0,
                     "unmixer during acquisition: %llu strobes, %llu updates, %llu outputs and %llu weight sets off "
                     "the model",
                     static_cast<unsigned long long>(unmixer.strobes), static_cast<unsigned long long>(unmixer.updates),
                     static_cast<unsigned long long>(unmixer.output_mismatches),
                     static_cast<unsigned long long>(unmixer.weight_mismatches));
    failed += checks.report();
    if (!first.tracking) {
        Checks traffic("top-link-traffic");
        traffic.not_run("traffic over the link", "the receiver did not reach tracking");
        return failed + traffic.report();
    }

    // traffic: single frames at every offset in the air frame, then back to back mixed lengths (R5, R1)
    Checks traffic("top-link-traffic");
    const size_t first_sent = board.rgmii.frames().size();
    const Time frame = static_cast<Time>(bedrock::kAirFramePs) * kPs;
    const int offsets = options.quick ? 24 : 89;
    Time t = board.sim.now() + 2 * kUs;
    for (int i = 0; i < offsets; ++i) {
        board.send(64 + (i % 3) * 37, t);
        t += 2 * frame + frame / offsets;
    }
    board.wait_rgmii_idle(t + 100 * kUs);
    int burst = 0;
    for (int length : frame_lengths(traffic, "mixed")) {
        if (burst + length > 8000) {
            board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
            board.sim.run_for(100 * kUs);
            burst = 0;
        }
        board.send(length, board.sim.now());
        burst += length;
    }
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    board.sim.run_for(100 * kUs);
    bool good = true;
    for (int length : frame_lengths(traffic, "errors")) {
        board.send(length, board.sim.now(), !(length == 200 && good));
        if (length == 200) good = false;
    }
    board.wait_rgmii_idle(board.sim.now() + 200 * kUs);
    board.sim.run_for(20 * kUs);
    for (int length : frame_lengths(traffic, "jumbo")) board.send(length, board.sim.now());
    board.wait_rgmii_idle(board.sim.now() + 400 * kUs);
    const Time last_sfd = board.rgmii.frames().back().sfd;
    board.sim.run_until(last_sfd + 400 * kUs);
    const size_t end_sent = board.rgmii.frames().size();

    TxDecodeOptions decode;
    decode.allow_cuts = true;
    TxDecoder decoder(traffic, board.dac, decode);
    TxResult tx = board.check_tx(traffic, decoder, last_sfd, true, {}, true);
    board.check_admission(traffic, tx);
    board.check_waits(traffic, tx);
    Delivery delivery = check_delivery(board, traffic, tx, first_sent, end_sent, last_sfd, {});
    // planted fault: the latest frame 20 ns later still, past the tolerance whatever the spread
    if (options.plant == "latency" && !delivery.latency_ns.empty())
        *std::max_element(delivery.latency_ns.begin(), delivery.latency_ns.end()) += 20.0;
    check_latency(traffic, "all frames", delivery.latency_ns, -1, &board, &delivery.latency_frame, &tx);
    std::set<int> branches;
    for (const Matched &m : tx.matched)
        if (m.sent >= first_sent) branches.insert(m.first_stream * 8 + m.first_branch);
    std::map<int, int> per_branch;
    for (const Matched &m : tx.matched)
        if (m.sent >= first_sent) ++per_branch[m.first_stream * 8 + m.first_branch];
    std::string per_text;
    for (int s = 0; s < 2; ++s)
        for (int b = 0; b < bedrock::kInterleaveBranches; ++b) per_text += " " + std::to_string(per_branch[s * 8 + b]);
    traffic.note("first bytes per stream and branch (stream 0 branches 0 to 4, then stream 1):%s", per_text.c_str());
    traffic.check(branches.size() == 10, "first bytes on %zu of the 10 stream and branch combinations", branches.size());
    traffic.check(delivery.aborted == 0, "%d frames ended with TX_ER", delivery.aborted);
    traffic.check(delivery.cut == 1, "%d frames cut at 9,216 bytes with TX_ER on the last four", delivery.cut);
    board.latch_counters(traffic);
    const uint32_t out_frames = board.latched(traffic, reg::ETH_OUT_FRAMES, "ETH_OUT_FRAMES");
    const uint32_t out_bad = board.latched(traffic, reg::ETH_OUT_BAD_FCS, "ETH_OUT_BAD_FCS");
    const uint32_t uncorrectable = board.latched(traffic, reg::RS_UNCORRECTABLE_0, "RS_UNCORRECTABLE_0") +
                                   board.latched(traffic, reg::RS_UNCORRECTABLE_1, "RS_UNCORRECTABLE_1");
    int bad_sent = 0;
    for (size_t k = first_sent; k < end_sent; ++k)
        bad_sent += !board.rgmii.frames()[k].fcs_good && board.rgmii.frames()[k].bytes.size() >= 64;
    traffic.check(out_frames == static_cast<uint32_t>(delivery.delivered), "ETH_OUT_FRAMES %u, %d delivered",
                  out_frames, delivery.delivered);
    traffic.check(out_bad == static_cast<uint32_t>(bad_sent), "ETH_OUT_BAD_FCS %u, %d bad frames sent", out_bad,
                  bad_sent);
    traffic.check(uncorrectable == 0, "%u uncorrectable codewords on a clean link", uncorrectable);
    {
        const uint32_t aborted = board.latched(traffic, reg::ETH_OUT_ABORTED, "ETH_OUT_ABORTED");
        const uint32_t dropped = board.latched(traffic, reg::ETH_OUT_DROPPED, "ETH_OUT_DROPPED");
        const uint32_t chunks = board.latched(traffic, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        const uint32_t format = board.latched(traffic, reg::FORMAT_ERRORS, "FORMAT_ERRORS");
        const uint32_t pairs = board.latched(traffic, reg::RS_CODEWORDS, "RS_CODEWORDS");
        const uint32_t corrected = board.latched(traffic, 0x8B, "RS_CORRECTED_0") + board.latched(traffic, 0x8C, "RS_CORRECTED_1");
        traffic.note("RS decoders corrected %u bytes in %u codeword pairs", corrected, pairs);
        const uint32_t cut = board.latched(traffic, reg::ETH_OUT_CUT, "ETH_OUT_CUT");
        traffic.note("egress counters: %u frames, %u bad FCS, %u aborted, %u dropped, %u cut, %u chunks dropped, %u "
                     "format errors, %u codeword pairs",
                     out_frames, out_bad, aborted, dropped, cut, chunks, format, pairs);
        traffic.check(aborted == static_cast<uint32_t>(delivery.aborted), "ETH_OUT_ABORTED %u, %d frames with TX_ER",
                      aborted, delivery.aborted);
        traffic.check(format == 0, "FORMAT_ERRORS %u on a clean link", format);
        int shown = 0;
        for (const RxFrame &frame : board.sink.frames()) {
            int first_error = -1;
            for (size_t i = 0; i < frame.error.size() && first_error < 0; ++i)
                if (frame.error[i]) first_error = static_cast<int>(i);
            if (first_error < 0 || shown++ >= 4) continue;
            traffic.note("frame at eth_tx with TX_ER from byte %d of %zu (SFD %.3f us)", first_error, frame.bytes.size(),
                         to_us(frame.sfd));
        }
    }
    if (unmixer.usable()) {
        for (const std::string &error : unmixer.first_errors) traffic.fail("unmixer %s", error.c_str());
        traffic.check(unmixer.strobes > 1000 && unmixer.updates > 100,
                      "unmixer replay over %llu strobes, %llu outputs, %llu updates",
                      static_cast<unsigned long long>(unmixer.strobes), static_cast<unsigned long long>(unmixer.outputs),
                      static_cast<unsigned long long>(unmixer.updates));
        traffic.check(unmixer.output_mismatches == 0 && unmixer.weight_mismatches == 0 && unmixer.unexpected == 0,
                      "unmixer against the model: %llu outputs and %llu weight sets differ, %llu outputs without a strobe",
                      static_cast<unsigned long long>(unmixer.output_mismatches),
                      static_cast<unsigned long long>(unmixer.weight_mismatches),
                      static_cast<unsigned long long>(unmixer.unexpected));
    } else {
        traffic.not_run("unmixer outputs and weights against the model", ("probes not found: " + unmixer.missing()).c_str());
    }
    failed += traffic.report();
    const double before = mean_of(delivery.latency_ns);

    // ADC1 clock stopped for 1 ms in mid-traffic (R8), then the same latency after re-acquisition. Shorter
    // stops follow, each restarting on another DCO edge of the word, until ADC1 has shown every bit-slip
    // value (R2).
    {
        Checks stop("top-link-adc-stop");
        std::set<int> slips, phases;
        const int restarts = options.quick ? 1 : 12;
        for (int r = 0; r < restarts; ++r) {
            board.latch_counters(stop);
            const uint32_t los_before = board.latched(stop, reg::LOS_EVENTS, "LOS_EVENTS");
            for (int i = 0; i < 20; ++i) board.send(300, board.sim.now());
            board.sim.run_for(30 * kUs);
            board.air.stop_adc(1, true);
            board.sim.run_for(r == 0 ? (options.quick ? 200 * kUs : 1000 * kUs) : 60 * kUs);
            board.expect_value(stop, reg::IRQ_STATUS, 1, 1, "IRQ_STATUS loss of signal");
            stop.check((board.sim.pins()->led & 3) == 2, "led[1] shows the lost signal and led[0] no tracking (led 0x%X)",
                       board.sim.pins()->led);
            board.write(reg::IRQ_STATUS, 1);
            // the clock comes back on the first DCO edge after bit r mod 5 of a word
            board.sim.run_until(board.air.next_word_start(board.sim.now()) + (r % 5) * 2500 * kPs);
            board.air.stop_adc(1, false);
            const Time back = board.sim.now();
            const Acquisition again = acquire(board, stop, "after the ADC1 clock returned", back, 10000 * kUs);
            board.latch_counters(stop);
            const uint32_t los_after = board.latched(stop, reg::LOS_EVENTS, "LOS_EVENTS");
            stop.check(los_after == los_before + 1, "LOS_EVENTS %u after the stop, %u before", los_after, los_before);
            const HostResult capture = board.read(reg::ADC1_STATUS);
            const int slip = (capture.data >> 1) & 7, phase = (capture.data >> 4) & 1;
            slips.insert(slip);
            phases.insert(phase);
            stop.note("restart %d: ADC1 bit slip %d, divider phase %d", r, slip, phase);
            if (!again.tracking) {
                stop.not_run("latency after the restart", "no re-acquisition");
                break;
            }
            const size_t from = board.rgmii.frames().size();
            for (int i = 0; i < 24; ++i) board.send(64 + 50 * i, board.sim.now() + i * 7 * kUs);
            board.wait_rgmii_idle(board.sim.now() + 1000 * kUs);
            const Time last = board.rgmii.frames().back().sfd;
            board.sim.run_until(last + 300 * kUs);
            TxDecoder after(stop, board.dac, decode);
            TxResult tx_after = board.check_tx(stop, after, last, false);
            board.check_waits(stop, tx_after);
            tx_after.constant_ns = tx.constant_ns;
            const Delivery d = check_delivery(board, stop, tx_after, from, board.rgmii.frames().size(), last, {});
            check_latency(stop, "after the restart", d.latency_ns, before, &board, &d.latency_frame, &tx_after);
            if (slips.size() == 5) break;
        }
        if (!options.quick)
            stop.check(slips.size() == 5, "ADC1 restarts covered %zu of the 5 bit-slip values", slips.size());
        stop.note("divider phases seen in ADC1_STATUS: %zu", phases.size());
        int partial = 0;
        for (const RxFrame &f : board.sink.frames()) {
            bool error = false;
            for (bool e : f.error) error = error || e;
            if (!error && !bedrock::fcs_ok(f.bytes)) ++partial;
        }
        stop.check(partial <= bad_sent, "%d frames without TX_ER and with a wrong FCS at eth_tx (%d sent bad)", partial,
                   bad_sent);
        failed += stop.report();
    }

    // SYS reset in mid-traffic: receive restarts and the latency comes back to the same figure. The
    // quick variant leaves it to the long run, to keep within the time of CI.
    if (options.quick) {
        std::printf("top-link-sys-reset: not run in the quick variant, test-top-long runs it\n");
    } else {
        Checks sys("top-link-sys-reset");
        for (int i = 0; i < 10; ++i) board.send(500, board.sim.now());
        board.sim.run_for(40 * kUs);
        board.write(reg::RESET_CTRL, 1);
        const Time reset = board.sim.now();
        const Acquisition again = acquire(board, sys, "after the SYS reset", reset, 10000 * kUs);
        if (again.tracking) {
            const size_t from = board.rgmii.frames().size();
            for (int i = 0; i < 16; ++i) board.send(64 + 90 * i, board.sim.now() + i * 9 * kUs);
            board.wait_rgmii_idle(board.sim.now() + 1000 * kUs);
            const Time last = board.rgmii.frames().back().sfd;
            board.sim.run_until(last + 300 * kUs);
            TxDecoder after(sys, board.dac, decode);
            TxResult tx_after = board.check_tx(sys, after, last, false);
            tx_after.constant_ns = tx.constant_ns;
            tx_after.constant_known = tx.constant_known;
            const Delivery d = check_delivery(board, sys, tx_after, from, board.rgmii.frames().size(), last, {});
            check_latency(sys, "after the SYS reset", d.latency_ns, before, &board, &d.latency_frame, &tx_after);
        } else {
            sys.not_run("latency after the SYS reset", "no re-acquisition");
        }
        failed += sys.report();
    }

    // an 80 us dropout is ridden through without a restart (R10)
    {
        Checks fade("top-link-dropout");
        board.latch_counters(fade);
        const uint32_t restarts = board.latched(fade, reg::ACQ_RESTARTS, "ACQ_RESTARTS");
        board.air.set_fade(true);
        board.sim.run_for(80 * kUs);
        board.air.set_fade(false);
        board.sim.run_for(200 * kUs);
        board.latch_counters(fade);
        const uint32_t after = board.latched(fade, reg::ACQ_RESTARTS, "ACQ_RESTARTS");
        fade.check(after == restarts, "ACQ_RESTARTS %u after the dropout, %u before", after, restarts);
        board.expect_value(fade, reg::ACQ_STATUS, 0xF, kTracking, "ACQ_STATUS tracking after the dropout");
        failed += fade.report();
    }
    return failed;
}

}  // namespace top
