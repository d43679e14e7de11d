// Link case of the egress drop rule: the first frame after a lock and after lost pairs on an idle link
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

#include "Vtop_tb.h"
#include "bedrock/payload.h"
#include "cases.h"
#include "link.h"

namespace top {

namespace {

constexpr uint16_t kDecoderLosses = 0x99;

// One frame of 64 to 300 bytes on an idle link, then a few more behind it, queued at the source
struct Batch {
    size_t first = 0;
    size_t end = 0;
    Time last_start = 0;
};

Batch send_batch(Board &board, Time at, int more) {
    Batch batch;
    batch.first = board.rgmii.frames().size();
    board.send(64 + static_cast<int>(board.random() % 237), at);
    Time t = at + 20 * kUs;
    for (int i = 0; i < more; ++i) {
        board.send(64 + static_cast<int>(board.random() % 237), t);
        batch.last_start = t;
        t += 12 * kUs;
    }
    batch.end = board.rgmii.frames().size();
    return batch;
}

// Decodes the air and matches the frames of the batch at eth_tx, none of them allowed to be lost
void judge_batch(Board &board, Checks &checks, const char *label, const Batch &batch, double &reference_ns,
                 TxResult &tx_constant) {
    board.wait_rgmii_idle(batch.last_start + 100 * kUs);
    const Time last = board.rgmii.frames().back().sfd;
    board.sim.run_until(last + 300 * kUs);
    TxDecodeOptions decode;
    TxDecoder decoder(checks, board.dac, decode);
    TxResult tx = board.check_tx(checks, decoder, last, false);
    board.check_waits(checks, tx, 1.6, batch.first);
    if (tx_constant.constant_known) {
        tx.constant_ns = tx_constant.constant_ns;
        tx.constant_known = true;
    } else if (tx.constant_known) {
        tx_constant.constant_ns = tx.constant_ns;
        tx_constant.constant_known = true;
    }
    const Delivery delivery = check_delivery(board, checks, tx, batch.first, batch.end, last, {});
    checks.check(delivery.delivered == static_cast<int>(batch.end - batch.first) && delivery.aborted == 0,
                 "%s: %d of %zu frames delivered whole, %d with TX_ER", label, delivery.delivered,
                 batch.end - batch.first, delivery.aborted);
    double first = -1;
    std::vector<double> rest;
    // the latency reference is the mean of the frames behind the first one after power-up
    for (size_t i = 0; i < delivery.latency_frame.size(); ++i) {
        if (delivery.latency_frame[i] == batch.first) first = delivery.latency_ns[i];
        else rest.push_back(delivery.latency_ns[i]);
    }
    checks.check(first > 0, "%s: the first frame (%zu bytes) leaves the far port", label,
                 board.rgmii.frames()[batch.first].bytes.size());
    if (reference_ns < 0 && !rest.empty()) reference_ns = mean_of(rest);
    if (first > 0 && reference_ns > 0) {
        checks.note("%s: first frame latency %.4f us, %+.1f ns from the reference", label, first / 1000,
                    first - reference_ns);
        checks.check(std::fabs(first - reference_ns) <= 8.0, "%s: first frame latency %.4f us, %+.1f ns from %.4f us",
                     label, first / 1000, first - reference_ns, reference_ns / 1000);
    }
    check_latency(checks, label, delivery.latency_ns, reference_ns, &board, &delivery.latency_frame, &tx);
}

void wait_untracked(Board &board, Checks &checks, const char *label, Time from) {
    while (board.sim.now() < from + 2000 * kUs) {
        const HostResult r = board.read(reg::ACQ_STATUS);
        if (r.ok() && (r.data & 0xF) != kTracking) return;
        board.sim.run_for(5 * kUs);
    }
    checks.fail("%s: the receiver still tracks 2 ms after the fade began", label);
}

}  // namespace

int case_link_egress(const CaseOptions &options) {
    Checks checks("top-link-egress");
    Board board(options.argc, options.argv, board_config(options));
    board.bring_up(checks);
    const Time signal =
        board.dac.slot_time(std::max<int64_t>(0, board.dac.words(0).empty() ? 0 : board.dac.words(0).front().slot));
    load_fir(board, checks, 30.0);
    const Acquisition first = acquire(board, checks, "acquisition", signal, 10000 * kUs);
    int failed = checks.report();
    const char *parts[] = {"top-link-egress-lock", "top-link-egress-dropout", "top-link-egress-fade"};
    if (!first.tracking) {
        for (const char *part : parts) {
            Checks skipped(part);
            skipped.not_run("frames after a lock or a loss", "the receiver did not reach tracking");
            failed += skipped.report();
        }
        return failed;
    }
    const int more = options.quick ? 4 : 8;
    double reference_ns = -1;
    TxResult constant;

    // the first frame 40 us into tracking after power-up, on an idle link
    {
        Checks lock(parts[0]);
        const Batch batch = send_batch(board, first.entered + 40 * kUs, more);
        board.latch_counters(lock);
        const uint32_t chunks = board.latched(lock, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        judge_batch(board, lock, "after power-up", batch, reference_ns, constant);
        board.latch_counters(lock);
        const uint32_t after = board.latched(lock, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        lock.check(after == chunks, "CHUNKS_DROPPED %u, %u before", after, chunks);
        failed += lock.report();
    }
    if (reference_ns < 0) {
        for (const char *part : {parts[1], parts[2]}) {
            Checks skipped(part);
            skipped.not_run("frames after a lock or a loss", "no reference latency");
            failed += skipped.report();
        }
        return failed;
    }

    // an 80 us dropout that the receiver rides through, 100 us idle, then frames
    {
        Checks dropout(parts[1]);
        board.latch_counters(dropout);
        const uint32_t los = board.latched(dropout, reg::LOS_EVENTS, "LOS_EVENTS");
        const uint32_t restarts = board.latched(dropout, reg::ACQ_RESTARTS, "ACQ_RESTARTS");
        const uint32_t chunks = board.latched(dropout, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        const uint32_t lost = board.latched(dropout, reg::RS_UNCORRECTABLE_0, "RS_UNCORRECTABLE_0") +
                              board.latched(dropout, reg::RS_UNCORRECTABLE_1, "RS_UNCORRECTABLE_1");
        const uint32_t decoder = board.latched(dropout, kDecoderLosses, "DECODER_LOSSES");
        board.air.set_fade(true);
        board.sim.run_for(80 * kUs);
        board.air.set_fade(false);
        const Batch batch = send_batch(board, board.sim.now() + 100 * kUs, more);
        judge_batch(board, dropout, "after the dropout", batch, reference_ns, constant);
        board.latch_counters(dropout);
        const uint32_t los_after = board.latched(dropout, reg::LOS_EVENTS, "LOS_EVENTS");
        const uint32_t restarts_after = board.latched(dropout, reg::ACQ_RESTARTS, "ACQ_RESTARTS");
        const uint32_t chunks_after = board.latched(dropout, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        const uint32_t lost_after = board.latched(dropout, reg::RS_UNCORRECTABLE_0, "RS_UNCORRECTABLE_0") +
                                    board.latched(dropout, reg::RS_UNCORRECTABLE_1, "RS_UNCORRECTABLE_1");
        const uint32_t decoder_after = board.latched(dropout, kDecoderLosses, "DECODER_LOSSES");
        dropout.note("the dropout: %u uncorrectable codewords, %u decoder losses", lost_after - lost,
                     decoder_after - decoder);
        dropout.check(lost_after > lost || decoder_after > decoder,
                      "the dropout lost codewords (%u uncorrectable) or decoder lock (%u losses)", lost_after - lost,
                      decoder_after - decoder);
        dropout.check(los_after == los && restarts_after == restarts,
                      "ridden through: LOS_EVENTS %u and ACQ_RESTARTS %u, %u and %u before", los_after, restarts_after,
                      los, restarts);
        dropout.check(chunks_after == chunks, "CHUNKS_DROPPED %u, %u before", chunks_after, chunks);
        board.expect_value(dropout, reg::ACQ_STATUS, 0xF, kTracking, "ACQ_STATUS tracking after the dropout");
        failed += dropout.report();
    }

    // a 300 us fade, past the loss-of-signal detection, then the first frame 40 us into tracking
    {
        Checks fade(parts[2]);
        board.latch_counters(fade);
        const uint32_t los = board.latched(fade, reg::LOS_EVENTS, "LOS_EVENTS");
        const uint32_t chunks = board.latched(fade, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        const Time start = board.sim.now();
        board.air.set_fade(true);
        board.sim.run_for(300 * kUs);
        board.air.set_fade(false);
        const Time back = board.sim.now();
        wait_untracked(board, fade, "300 us fade", start);
        const Acquisition again = acquire(board, fade, "after the fade", back, 10000 * kUs);
        if (again.tracking) {
            const Batch batch = send_batch(board, again.entered + 40 * kUs, more);
            judge_batch(board, fade, "after the re-acquisition", batch, reference_ns, constant);
        } else {
            fade.not_run("the first frame after the re-acquisition", "no re-acquisition");
        }
        board.latch_counters(fade);
        const uint32_t los_after = board.latched(fade, reg::LOS_EVENTS, "LOS_EVENTS");
        const uint32_t chunks_after = board.latched(fade, reg::CHUNKS_DROPPED, "CHUNKS_DROPPED");
        fade.check(los_after == los + 1, "LOS_EVENTS %u after the fade, %u before", los_after, los);
        fade.check(chunks_after == chunks, "CHUNKS_DROPPED %u, %u before", chunks_after, chunks);
        failed += fade.report();
    }
    return failed;
}

}  // namespace top
