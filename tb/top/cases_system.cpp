// Link cases at system level: frame lengths, each domain's reset, fades and clock stops, counters, soak, rates
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <memory>
#include <set>

#include "Vtop_tb.h"
#include "bedrock/payload.h"
#include "cases.h"
#include "rxprobe.h"
#include "link.h"

namespace top {

namespace {

const Time kAirFrame = static_cast<Time>(bedrock::kAirFramePs) * kPs;

// Calls a function after every evaluation, for port checks while a reset is held
struct PinHook : Monitor {
    std::function<void(Time)> call;
    void observe(Time now) override {
        if (call) call(now);
    }
};

// A tracking link with the latency reference of its first traffic
struct LinkRun {
    LinkRun(const CaseOptions &options, Checks &checks);
    Board board;
    PinHook hook;
    bool tracking = false;
    std::vector<uint32_t> fir_words;
    TxDecodeOptions decode;
    double constant_ns = 0;
    bool constant_known = false;
    double reference_ns = -1;
    int dac_resets = 0;
    size_t judged_from = 0;   // waits are judged from the first frame of the present part
    std::vector<std::pair<Time, Time>> drop_windows;
    // The matches point into the decoder's frames, so the decoder lives as long as they do
    std::unique_ptr<TxDecoder> decoder;
    TxResult last_tx;

    // Decodes the air, matches the frames from `from` at eth_tx and checks their latency against the
    // reference, or sets the reference from their mean
    Delivery window(Checks &checks, const char *label, size_t from, bool set_reference = false,
                    const std::set<size_t> &may_lose = {}, bool expect_all = false);
    // Until every frame sent so far has left the far port
    void drain();
    // Single frames stepped through the air frame, then a short burst
    size_t traffic(int offsets, int burst);
    bool carried(size_t frame) const;
};

LinkRun::LinkRun(const CaseOptions &options, Checks &checks) : board(options.argc, options.argv, board_config(options)) {
    decode.allow_cuts = true;
    board.sim.add(&hook);
    board.bring_up(checks);
    const Time signal =
        board.dac.slot_time(std::max<int64_t>(0, board.dac.words(0).empty() ? 0 : board.dac.words(0).front().slot));
    fir_words = load_fir(board, checks, 30.0);
    tracking = acquire(board, checks, "acquisition", signal, 10000 * kUs).tracking;
}

void LinkRun::drain() {
    board.wait_rgmii_idle(board.sim.now() + 20000 * kUs);
    Time end = board.sim.now() + 5 * kUs;
    for (const TxFrame &frame : board.rgmii.frames())
        if (frame.sfd >= 0) end = std::max(end, frame.sfd + static_cast<Time>(frame.bytes.size()) * 8 * kNs);
    board.sim.run_until(end);

    // queued frames leave the FIFO at the air's rate, and the last one leaves the far port a latency later
    const Time limit = board.sim.now() + 2000 * kUs;
    while (board.sim.now() < limit) {
        const HostResult level = board.read(reg::INGRESS_LEVEL);
        if (level.ok() && (level.data & 0x7FFF) == 0) break;
        board.sim.run_for(5 * kUs);
    }
    board.sim.run_for(260 * kUs + static_cast<Time>(bedrock::kFrameMax) * 8 * kNs);
}

size_t LinkRun::traffic(int offsets, int burst) {
    const size_t from = board.rgmii.frames().size();
    Time t = board.sim.now() + 2 * kUs;
    for (int i = 0; i < offsets; ++i) {
        board.send(64 + static_cast<int>(board.random() % 400), t);
        t += 2 * kAirFrame + kAirFrame / offsets;
    }
    board.wait_rgmii_idle(t + 100 * kUs);
    for (int i = 0; i < burst; ++i) board.send(64 + static_cast<int>(board.random() % 1400), board.sim.now());
    return from;
}

bool LinkRun::carried(size_t frame) const {
    for (const Matched &m : last_tx.matched)
        if (m.sent == frame) return true;
    return false;
}

Delivery LinkRun::window(Checks &checks, const char *label, size_t from, bool set_reference,
                         const std::set<size_t> &may_lose, bool expect_all) {
    board.wait_rgmii_idle(board.sim.now() + 20000 * kUs);
    const std::vector<TxFrame> &frames = board.rgmii.frames();
    const size_t end = frames.size();
    const Time last = end ? frames.back().sfd : board.sim.now();
    drain();
    decoder = std::make_unique<TxDecoder>(checks, board.dac, decode);
    last_tx = board.check_tx(checks, *decoder, last, expect_all, drop_windows);
    board.check_waits(checks, last_tx, 1.6, judged_from);
    checks.check(decoder->segments() == 1 + dac_resets, "%d DAC segments for %d DAC resets", decoder->segments(),
                 dac_resets);
    if (constant_known) {
        last_tx.constant_ns = constant_ns;
        last_tx.constant_known = true;
    } else if (last_tx.constant_known) {
        constant_ns = last_tx.constant_ns;
        constant_known = true;
    }
    Delivery delivery;
    if (from >= end) {
        checks.fail("%s: no frames sent", label);
        return delivery;
    }
    delivery = check_delivery(board, checks, last_tx, from, end, last, may_lose);
    check_latency(checks, label, delivery.latency_ns, set_reference ? -1 : reference_ns, &board,
                  &delivery.latency_frame, &last_tx);
    if (set_reference) reference_ns = mean_of(delivery.latency_ns);
    return delivery;
}

// Egress SFD time of a frame sent with this SFD, from the reference latency
Time egress_time(const LinkRun &link, Time sfd) {
    return sfd + static_cast<Time>(link.reference_ns * kNs) + link.board.air.air_delay();
}

Time sfd_of(Board &board, uint64_t id) {
    const Time limit = board.sim.now() + 20000 * kUs;
    while (board.rgmii.frames()[id].sfd < 0 && board.sim.now() < limit) board.sim.run_for(200 * kNs);
    return board.rgmii.frames()[id].sfd;
}

// The frame at eth_tx whose SFD lies nearest to `when`, within `within`
const RxFrame *frame_near(Board &board, Checks &checks, Time when, Time within) {
    const RxFrame *best = nullptr;
    for (const RxFrame &frame : board.sink.frames())
        if (!best || std::llabs(frame.sfd - when) < std::llabs(best->sfd - when)) best = &frame;
    if (best && std::llabs(best->sfd - when) <= within) return best;
    if (best)
        checks.note("no frame at eth_tx within %.1f ns of %.3f us, the nearest (%zu bytes) at %+.1f ns", to_ns(within),
                    to_us(when), best->bytes.size(), to_ns(best->sfd - when));
    return nullptr;
}

bool has_error(const RxFrame &frame) {
    for (bool e : frame.error)
        if (e) return true;
    return false;
}

// Frames of at least 64 bytes with their SFD after `from`: those ended 1 us before `to` must have been
// counted by a latch at `to`, those with their SFD before it may have been
struct Arrivals {
    int least = 0, most = 0;
    bool holds(uint32_t count) const { return count >= static_cast<uint32_t>(least) && count <= static_cast<uint32_t>(most); }
};
Arrivals arrivals(Board &board, Time from, Time to) {
    Arrivals result;
    for (const TxFrame &frame : board.rgmii.frames()) {
        if (frame.sfd <= from || frame.sfd > to || frame.bytes.size() < 64) continue;
        ++result.most;
        result.least += frame.sfd + static_cast<Time>(frame.bytes.size()) * 8 * kNs + 1 * kUs < to;
    }
    return result;
}

struct Counters {
    std::map<uint16_t, uint32_t> value;
    uint32_t operator[](uint16_t address) const {
        const auto it = value.find(address);
        return it == value.end() ? 0 : it->second;
    }
};

// Every counter of the Interface document, by address
struct CounterName {
    uint16_t address;
    const char *name;
};
const CounterName kCounters[] = {
    {0x80, "ETH_IN_FRAMES"},      {0x81, "ETH_IN_RUNTS"},       {0x82, "ETH_IN_CUT"},
    {0x83, "ETH_IN_BAD_FCS"},     {0x84, "ETH_IN_DROPPED"},     {0x85, "ETH_OUT_FRAMES"},
    {0x86, "ETH_OUT_BAD_FCS"},    {0x87, "ETH_OUT_ABORTED"},    {0x88, "ETH_OUT_DROPPED"},
    {0x89, "CHUNKS_DROPPED"},     {0x8A, "RS_CODEWORDS"},       {0x8B, "RS_CORRECTED_0"},
    {0x8C, "RS_CORRECTED_1"},     {0x8D, "RS_UNCORRECTABLE_0"}, {0x8E, "RS_UNCORRECTABLE_1"},
    {0x8F, "RLS_UPDATES"},        {0x90, "RLS_HELD"},           {0x91, "RLS_PSD_FIX"},
    {0x92, "RLS_P_LIMIT"},        {0x93, "LOS_EVENTS"},         {0x94, "ACQUISITIONS"},
    {0x95, "ACQ_RESTARTS"},       {0x96, "FADES"},              {0x97, "SEARCH_FAILURES"},
    {0x98, "FRAME_LOSSES"},       {0x99, "DECODER_LOSSES"},     {0x9A, "CLOCK_LOSS_ADC0"},
    {0x9B, "CLOCK_LOSS_ADC1"},    {0x9C, "CLOCK_LOSS_DAC"},     {0x9D, "CLOCK_LOSS_ETH_RX"},
    {0x9E, "SAMPLE_OVERFLOWS"},   {0x9F, "ETH_OUT_CUT"},        {0xA0, "FORMAT_ERRORS"},
    {0xA1, "TX_RESTARTS"},        {0xA2, "TX_PHASE_ERRORS"},    {0xA3, "TX_BYTE_ERRORS"},
};

// Latches and reads every counter; `latched` is the time of the latch. Only the counter case judges
// counters that do not answer, the others use the ones they need.
Counters read_counters(Board &board, Checks &checks, Time *latched = nullptr, bool strict = false) {
    Counters counters;
    if (latched) *latched = board.sim.now();
    board.latch_counters(checks);
    int refused = 0;
    for (const CounterName &counter : kCounters) {
        const HostResult r = board.read(counter.address);
        if (!r.ok()) {
            if (strict && refused < 4)
                checks.fail("%s (0x%04X) reads with status 0x%02X", counter.name, counter.address, r.status);
            ++refused;
            continue;
        }
        counters.value[counter.address] = r.data;
    }
    if (strict) checks.check(refused == 0, "%d counters of the Interface document refused", refused);
    else if (refused) checks.note("%d counters of the Interface document refused", refused);
    return counters;
}

// Control registers that the host has written and that loss of signal and every reset other than
// power-on must keep (no reload)
struct Kept {
    uint16_t address;
    uint32_t mask, value;
    const char *name;
};
const Kept kKept[] = {{reg::SNAP_POST, 0xFFFFFFFF, 0x1234, "SNAP_POST"},
                      {reg::SNAP_CTRL, 0xC, 0x4, "SNAP_CTRL trigger source"},
                      {reg::CARRIER_LOCK, 0xFFFFFFFF, 0x06400500, "CARRIER_LOCK"},
                      {reg::RLS_FLOOR, 0xFFFFFFFF, 0x0400, "RLS_FLOOR"}};

void write_kept(Board &board, Checks &checks) {
    for (const Kept &kept : kKept) board.expect_write(checks, kept.address, kept.value, kept.name);
}

void check_kept(LinkRun &link, Checks &checks, const char *after) {
    Board &board = link.board;
    for (const Kept &kept : kKept)
        board.expect_value(checks, kept.address, kept.mask, kept.value, (std::string(kept.name) + " kept " + after).c_str());
    board.expect_value(checks, reg::FIR_STATUS, 1, 1, (std::string("FIR bank B still active ") + after).c_str());
    board.write(reg::FIR_ADDR, 0x20);
    int wrong = 0;
    for (uint32_t word : link.fir_words) {
        const HostResult r = board.read(reg::FIR_DATA);
        wrong += !r.ok() || r.data != word;
    }
    checks.check(wrong == 0, "%d of 32 words of bank B changed %s", wrong, after);
}

// Frames at the RGMII port while loss of signal lasts: none may start without TX_ER
void check_no_egress(Board &board, Checks &checks, Time from, Time to, const char *label) {
    int started = 0;
    for (const RxFrame &frame : board.sink.frames())
        started += frame.sfd > from && frame.sfd < to && !has_error(frame);
    checks.check(started == 0, "%s: %d frames left eth_tx while the signal was lost", label, started);
}

// Frames sent in a span must all be on the air (the transmitter keeps sending)
void check_on_air(LinkRun &link, Checks &checks, Time from, Time to, const char *label) {
    int sent = 0, missing = 0;
    for (size_t k = 0; k < link.board.rgmii.frames().size(); ++k) {
        const TxFrame &frame = link.board.rgmii.frames()[k];
        if (frame.sfd <= from || frame.sfd > to || frame.bytes.size() < 64) continue;
        ++sent;
        missing += !link.carried(k);
    }
    checks.check(sent > 0 && missing == 0, "%s: %d of %d frames sent not on the air", label, missing, sent);
}

// Frames swept across the release of an ingress-side reset, as in top-resets
struct FrameSweep {
    std::vector<ReleaseTrial> trials;
    std::vector<uint64_t> ids;
};

FrameSweep sweep_frames(LinkRun &link, Checks &checks, const char *label, int domain, uint32_t bit, bool quick,
                        IngressResetWatch &fifo) {
    Board &board = link.board;
    FrameSweep result;
    const bool dac = bit == (1u << 4);
    ReleaseSweep sweep;
    sweep.label = label;
    sweep.domain_bit = domain;
    sweep.guess = 150 * kNs;
    sweep.trials = quick ? 6 : 12;
    sweep.step = 2 * kNs;
    sweep.adaptive = false;

    // A clk_dac sweep starts 28 (36) ns before RESET_STATUS shows the release, so its SFDs fall on every
    // clk_eth_rx edge around the write side's release, which comes 0 to 16 ns before
    if (dac) {
        sweep.trials = quick ? 10 : 16;
        sweep.step = 4 * kNs;
        sweep.steps_before = quick ? 7 : 9;
        sweep.fifo = &fifo;
    }
    uint32_t dropped_before = 0;
    auto trigger = [&]() {
        board.wait_rgmii_idle(board.sim.now() + 100 * kUs);
        const HostResult set = board.write(reg::RESET_CTRL, bit);
        board.sim.run_for(2 * kUs);
        if (dac) dropped_before = read_dropped(board, checks);
        const HostResult clear = board.write(reg::RESET_CTRL, 0);
        link.drop_windows.push_back({set.handover - 200 * kNs, clear.handover + 2 * kUs});
        if (dac) ++link.dac_resets;
        return clear.handover;
    };
    auto access = [&](Time when) {
        const uint64_t id = board.send(64, when - 56 * kNs - 4 * kNs);
        result.ids.push_back(id);
        board.sim.run_until(when + 2 * kUs);
        AccessOutcome outcome;
        outcome.reached = board.rgmii.frames()[id].sfd;
        outcome.issued = outcome.reached;

        // Every DAC reset restarts the interleaver, so the next one waits until this frame is through it
        if (dac) {
            outcome.dropped = static_cast<int>(read_dropped(board, checks) - dropped_before);
            board.sim.run_until(when + 48 * kUs);
        }
        return outcome;
    };
    result.trials = sweep_release(board, checks, sweep, trigger, access);
    return result;
}

void judge_frames(LinkRun &link, Checks &checks, const char *label, int domain, FrameSweep &sweep,
                  const IngressResetWatch &fifo) {
    for (size_t i = 0; i < sweep.trials.size() && i < sweep.ids.size(); ++i)
        sweep.trials[i].outcome.accepted = link.carried(sweep.ids[i]);
    ReleaseSweep settings;
    settings.label = label;
    if (domain == 2) classify_dac_frames(checks, settings, sweep.trials, sweep_probes(link.board, domain), fifo);
    else classify_frames(checks, settings, sweep.trials, sweep_probes(link.board, domain));
}

// Register reads swept across the release of a host-bit reset
void sweep_reads(LinkRun &link, Checks &checks, const char *label, int domain, uint32_t bit, uint16_t address,
                 bool quick) {
    Board &board = link.board;
    ReleaseSweep sweep;
    sweep.label = label;
    sweep.domain_bit = domain;
    sweep.guess = 150 * kNs;
    sweep.trials = quick ? 8 : 16;
    auto trigger = [&board, bit]() {
        board.write(reg::RESET_CTRL, bit);
        board.sim.run_for(2 * kUs);
        return board.write(reg::RESET_CTRL, 0).handover;
    };
    auto access = [&board, address](Time when) { return read_access(board, address, 0, 0, when); };
    const auto trials = sweep_release(board, checks, sweep, trigger, access);
    classify_reads(checks, sweep, trials, sweep_probes(board, domain));
}

// The receiver leaves tracking after an event, at once or when the far end's frames no longer fit
bool leave_tracking(Board &board, Checks &checks, const char *label, Time from) {
    const Time limit = board.sim.now() + 2000 * kUs;
    while (board.sim.now() < limit) {
        const HostResult r = board.read(reg::ACQ_STATUS);
        if (r.ok() && (r.data & 0xF) != kTracking) {
            checks.note("%s: the receiver left tracking %.1f us after the event", label, to_us(board.sim.now() - from));
            return true;
        }
        board.sim.run_for(5 * kUs);
    }
    checks.fail("%s: the receiver still tracks 2 ms after the event", label);
    return false;
}

// Re-acquisition after an event, then the latency of new traffic against the reference
void recover(LinkRun &link, Checks &checks, const char *label, Time from, bool reacquire, int offsets, int burst) {
    if (reacquire) {
        leave_tracking(link.board, checks, label, from);
        const Acquisition again = acquire(link.board, checks, label, from, 10000 * kUs);
        if (!again.tracking) {
            checks.not_run((std::string(label) + ": latency after recovery").c_str(), "no re-acquisition");
            return;
        }
    }
    link.drain();
    const size_t from_frame = link.traffic(offsets, burst);
    link.window(checks, (std::string(label) + ", latency").c_str(), from_frame);
}

// Each part starts on a tracking link
void ensure_tracking(LinkRun &link, Checks &checks) {
    link.judged_from = link.board.rgmii.frames().size();
    const HostResult r = link.board.read(reg::ACQ_STATUS);
    if (r.ok() && (r.data & 0xF) == kTracking) return;
    checks.note("the link is not tracking at the start of this part (ACQ_STATUS 0x%08X)", r.data);
    acquire(link.board, checks, "ahead of this part", link.board.sim.now(), 10000 * kUs);
}

bool reference_traffic(LinkRun &link, Checks &checks, bool quick) {
    if (!link.tracking) {
        checks.not_run("reference latency", "the receiver did not reach tracking");
        return false;
    }
    const size_t from = link.traffic(quick ? 12 : 89, quick ? 12 : 40);
    link.window(checks, "reference", from, true);
    return link.reference_ns > 0;
}

}  // namespace

// ---------------------------------------------------------------------------------------------
// Back-to-back frames of every length
// ---------------------------------------------------------------------------------------------

int case_lengths(const CaseOptions &options) {
    Checks checks("top-lengths");
    LinkRun link(options, checks);
    if (!link.tracking) {
        checks.not_run("frames of every length", "the receiver did not reach tracking");
        return checks.report();
    }
    Board &board = link.board;
    std::vector<int> lengths;
    if (options.quick) {
        for (int length = 64; length < 128; ++length) lengths.push_back(length);
        lengths.insert(lengths.end(), {128, 129, 200, 255, 256, 300, 511, 512, 600, 777, 1000, 1024, 1500, 1518, 1519,
                                       2000, 2048, 3000, 4000, 4096, 5000, 6000, 7000, 8000, 8191, 9000, 9215, 9216});
    } else {
        // --part FROM:TO runs a range of lengths, every length by default
        int from = bedrock::kFrameMin, to = bedrock::kFrameMax;
        if (!options.part.empty() && std::sscanf(options.part.c_str(), "%d:%d", &from, &to) != 2) {
            checks.fail("--part %s: expected FROM:TO", options.part.c_str());
            return checks.report();
        }
        for (int length = std::max(from, bedrock::kFrameMin); length <= std::min(to, bedrock::kFrameMax); ++length)
            lengths.push_back(length);
        checks.note("every length from %d to %d bytes", std::max(from, bedrock::kFrameMin),
                    std::min(to, bedrock::kFrameMax));
    }
    std::shuffle(lengths.begin(), lengths.end(), board.random);

    // the mixed set of top-tx first, in its own order, which has short frames queued behind short ones
    const std::vector<int> mixed = frame_lengths(checks, "mixed");
    lengths.insert(lengths.begin(), mixed.begin(), mixed.end());

    // Bursts at line rate that the FIFO admits whole: a frame joins the burst while the bytes ahead of it,
    // less a drain of 45 bytes per microsecond, stay below 6,000. The next burst starts once INGRESS_LEVEL
    // is below 1,000 bytes.
    const size_t first = board.rgmii.frames().size();
    size_t next = 0;
    int bursts = 0;
    while (next < lengths.size()) {
        const Time start = board.sim.now() + 1 * kUs;
        double ahead = 0, wire_ns = 0;
        int count = 0;
        while (next < lengths.size()) {
            const double fill = ahead - 0.045 * wire_ns;
            if (count > 0 && fill > 6000) break;
            board.send(lengths[next], start);
            ahead += lengths[next];
            wire_ns += (lengths[next] + 20) * 8.0;
            ++next;
            ++count;
        }
        ++bursts;
        board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
        const Time limit = board.sim.now() + static_cast<Time>(ahead / 0.045) * kNs;
        while (board.sim.now() < limit) {
            const HostResult level = board.read(reg::INGRESS_LEVEL);
            if (level.ok() && (level.data & 0x7FFF) < 1000) break;
            board.sim.run_for(5 * kUs);
        }
        if (!options.quick && bursts % 200 == 0)
            std::printf("top-lengths: %zu of %zu frames sent at %.1f ms\n", next, lengths.size(), to_us(board.sim.now()) / 1000);
    }
    checks.note("%zu frames in %d bursts", lengths.size(), bursts);
    const Delivery delivery = link.window(checks, "every length", first, true, {}, true);
    board.check_admission(checks, link.last_tx);
    int queued = 0;
    for (const Matched &m : link.last_tx.matched)
        queued += m.sent >= first && m.previous_last_take >= 0 && board.rgmii.frames()[m.sent].sfd < m.previous_last_take;
    checks.check(queued > static_cast<int>(lengths.size()) / 2, "%d frames queued behind another at the head of the FIFO",
                 queued);
    checks.check(delivery.delivered >= static_cast<int>(lengths.size()), "%d of %zu frames delivered",
                 delivery.delivered, lengths.size());
    return checks.report();
}

// ---------------------------------------------------------------------------------------------
// Each domain reset alone on a running link
// ---------------------------------------------------------------------------------------------

int case_link_resets(const CaseOptions &options) {
    Checks checks("top-link-resets");
    LinkRun link(options, checks);
    write_kept(link.board, checks);
    const bool ready = reference_traffic(link, checks, options.quick);
    int failed = checks.report();
    const char *parts[] = {"top-link-resets-host", "top-link-resets-eth-rx", "top-link-resets-dac",
                           "top-link-resets-adc0", "top-link-resets-adc1", "top-link-resets-sys",
                           "top-link-resets-host-port"};
    if (!ready) {
        for (const char *part : parts) {
            Checks skipped(part);
            skipped.not_run("reset on a running link", "no reference latency");
            failed += skipped.report();
        }
        return failed;
    }
    Board &board = link.board;
    Vtop_tb *pins = board.sim.pins();
    IngressResetWatch fifo;
    board.sim.add(&fifo);
    const Probe in_reset = find_probe({"TOP.top_tb.dut.host.domain_in_reset", "top_tb.dut.host.domain_in_reset"});
    const Probe rst_sys = find_probe({"TOP.top_tb.dut.host.rst_sys", "top_tb.dut.host.rst_sys"});

    // clk_host: CS_n high in mid-command resets the decoder, qspi_io is released at once, and the next
    // command, with CS_n falling tSHSL later and SCK tCSS after that, runs normally
    {
        Checks host(parts[0]);
        ensure_tracking(link, host);
        const Counters before = read_counters(board, host);
        const size_t from = link.traffic(0, 0);
        Time t = board.sim.now();
        for (int i = 0; i < 30; ++i) board.send(64 + static_cast<int>(board.random() % 900), t + i * 4 * kUs);
        int driven = 0, cut_reads = 0, lost = 0, wrong_writes = 0;
        for (int trial = 0; trial < 8; ++trial) {
            board.host.cut_after = 25 + trial % 6;
            const HostResult cut = board.read(reg::ID);
            board.host.cut_after = 0;
            cut_reads += (cut.data != 0);
            for (int step = 0; step < 10; ++step) {
                board.sim.run_for(2 * kNs);
                driven += (pins->qspi_seen & 0xF) != 0xF;
            }
            // CS_n falls tSHSL after the cut, plus a step that moves the first SCK edge against clk_sys
            board.host.gap = 20 * kNs + trial * 1100 * kPs;
            const HostResult next = board.read(reg::ID);
            board.host.gap = 20 * kNs;
            lost += !(next.ok() && next.data == kId);

            board.host.cut_after = 8 + trial % 5;
            board.write(reg::RLS_FLOOR, 0x0555);
            board.host.cut_after = 0;
            const HostResult floor = board.read(reg::RLS_FLOOR);
            wrong_writes += !(floor.ok() && floor.data == 0x0400);
        }
        host.check(cut_reads > 0, "reads cut in their data phase had the bus driven before the cut (%d of 8)", cut_reads);

        // a read cut after its hand-over is still carried out, so FIR_DATA moves FIR_ADDR on
        board.write(reg::FIR_ADDR, 0x23);
        board.host.cut_after = 10;
        board.read(reg::FIR_DATA);
        board.host.cut_after = 0;
        board.expect_value(host, reg::FIR_ADDR, 0x3F, 0x24, "FIR_ADDR after a FIR_DATA read cut after edge 10");
        host.check(driven == 0, "qspi_io driven in %d samples within 20 ns after CS_n rose", driven);
        host.check(lost == 0, "%d of 8 reads right after a cut command failed", lost);
        host.check(wrong_writes == 0, "%d of 8 writes cut before their hand-over changed RLS_FLOOR", wrong_writes);
        board.expect_value(host, reg::HOST_STATUS, 2, 0, "no write error after the cut commands");
        const Counters after = read_counters(board, host);
        host.check(after[reg::ACQ_RESTARTS] == before[reg::ACQ_RESTARTS], "ACQ_RESTARTS %u after the cut commands, %u before",
                   after[reg::ACQ_RESTARTS], before[reg::ACQ_RESTARTS]);
        link.window(host, "traffic through the cut commands", from);
        check_kept(link, host, "through the cut commands");
        failed += host.report();
    }

    // clk_eth_rx: a frame whose first chunk is on the air is cut by the framer and leaves the far port
    // with a wrong FCS; a frame during the reset is ignored; frames from the first cycle after it are taken
    {
        Checks eth(parts[1]);
        ensure_tracking(link, eth);
        const Counters before = read_counters(board, eth);
        // the frame behind the cut one arrives wholly inside the reset
        const uint64_t cut = board.send(1000, board.sim.now() + 1 * kUs);
        const uint64_t ignored = board.send(200, board.sim.now() + 1 * kUs);
        const Time sfd = sfd_of(board, cut);
        board.host.start_at(sfd + 4 * kUs, true);
        const HostResult set = board.write(reg::RESET_CTRL, 1u << 5);
        const HostResult during = board.read(reg::RGMII_STATUS);
        eth.check(during.done() && during.error() && during.code() == 1,
                  "RGMII_STATUS read in reset ends with status 0x%02X, expected code 1", during.status);
        board.sim.run_until(set.handover + 12 * kUs);
        const HostResult clear = board.write(reg::RESET_CTRL, 0);
        link.drop_windows.push_back({set.handover - 200 * kNs, clear.handover + 2 * kUs});
        board.sim.run_for(5 * kUs);
        FrameSweep sweep = sweep_frames(link, eth, "ETH_RX host bit on the link", 3, 1u << 5, options.quick, fifo);
        const HostResult after_read = board.read(reg::RGMII_STATUS);
        eth.check(after_read.ok(), "RGMII_STATUS read after the release ends with status 0x%02X", after_read.status);
        link.drain();
        const size_t from = link.traffic(options.quick ? 8 : 24, 8);
        link.window(eth, "after the ETH_RX resets", from);
        judge_frames(link, eth, "ETH_RX host bit on the link", 3, sweep, fifo);
        eth.check(!link.carried(ignored), "frame sent while clk_eth_rx was in reset %s on the air",
                  link.carried(ignored) ? "is" : "is not");
        const RxFrame *far = frame_near(board, eth, egress_time(link, sfd), 2 * kUs);
        const std::vector<uint8_t> &bytes = board.rgmii.frames()[cut].bytes;
        eth.check(far && far->bytes.size() >= 64 && std::equal(far->bytes.begin(), far->bytes.begin() + 64, bytes.begin()) &&
                      has_error(*far) && !bedrock::fcs_ok(far->bytes),
                  "the frame on the air at the reset leaves the far port cut, with a wrong FCS (%s, %zu of %zu bytes)",
                  far ? (has_error(*far) ? "TX_ER" : bedrock::fcs_ok(far->bytes) ? "good FCS" : "wrong FCS") : "no frame",
                  far ? far->bytes.size() : 0, bytes.size());
        const Counters after = read_counters(board, eth);
        eth.check(after[reg::ACQ_RESTARTS] == before[reg::ACQ_RESTARTS], "ACQ_RESTARTS %u after the ETH_RX resets, %u before",
                  after[reg::ACQ_RESTARTS], before[reg::ACQ_RESTARTS]);
        eth.check(after[reg::ETH_OUT_CUT] > before[reg::ETH_OUT_CUT], "ETH_OUT_CUT %u after the cut frame, %u before",
                  after[reg::ETH_OUT_CUT], before[reg::ETH_OUT_CUT]);
        check_kept(link, eth, "through the ETH_RX resets");
        failed += eth.report();
    }

    // clk_dac: transmit stops and the far end loses the signal, frames at RGMII are dropped and counted,
    // the frame partly on the air is lost there, a frame already decoded still leaves, the far end
    // reacquires
    {
        Checks dac(parts[2]);
        ensure_tracking(link, dac);
        const Counters before = read_counters(board, dac);
        const uint64_t decoded = board.send(100, board.sim.now() + 1 * kUs);
        const Time decoded_sfd = sfd_of(board, decoded);
        const uint64_t partial = board.send(4000, decoded_sfd + 40 * kUs);
        board.host.start_at(decoded_sfd + 110 * kUs, true);
        const HostResult set = board.write(reg::RESET_CTRL, 1u << 4);
        ++link.dac_resets;
        board.sim.run_for(1 * kUs);
        const HostResult during = board.read(reg::DAC_STATUS);
        dac.check(during.done() && during.error() && during.code() == 1,
                  "DAC_STATUS read in reset ends with status 0x%02X, expected code 1", during.status);
        const uint64_t refused_first = board.send(300, board.sim.now() + 1 * kUs);
        board.send(300, board.sim.now() + 1 * kUs);
        const int64_t edges[2] = {board.dac.bclk_edges(0), board.dac.bclk_edges(1)};
        const Time quiet_from = board.sim.now();
        board.sim.run_for(18 * kUs);
        const Time quiet_to = board.sim.now();
        const HostResult clear = board.write(reg::RESET_CTRL, 0);
        link.drop_windows.push_back({set.handover - 200 * kNs, clear.handover + 2 * kUs});
        int nonzero = 0;
        for (int s = 0; s < 2; ++s)
            for (const DacWord &word : board.dac.words(s)) {
                const Time at = board.dac.slot_time(word.slot);
                nonzero += at > quiet_from && at < quiet_to && (word.sample.re != 0 || word.sample.im != 0);
            }
        dac.check(nonzero == 0, "%d nonzero DAC words while clk_dac was in reset", nonzero);
        board.sim.run_for(5 * kUs);
        dac.check(board.dac.bclk_edges(0) - edges[0] > 1000 && board.dac.bclk_edges(1) - edges[1] > 1000,
                  "forwarded bit clocks keep running in reset (%lld and %lld edges in 18 us)",
                  static_cast<long long>(board.dac.bclk_edges(0) - edges[0]),
                  static_cast<long long>(board.dac.bclk_edges(1) - edges[1]));
        FrameSweep sweep = sweep_frames(link, dac, "DAC host bit on the link", 2, 1u << 4, options.quick, fifo);
        const Time released = board.sim.now();
        const HostResult after_read = board.read(reg::DAC_STATUS);
        dac.check(after_read.ok(), "DAC_STATUS read after the release ends with status 0x%02X", after_read.status);
        const Counters mid = read_counters(board, dac);
        dac.check(mid[reg::ETH_IN_DROPPED] >= before[reg::ETH_IN_DROPPED] + 2,
                  "ETH_IN_DROPPED %u after two frames sent in the DAC reset, %u before", mid[reg::ETH_IN_DROPPED],
                  before[reg::ETH_IN_DROPPED]);
        const RxFrame *early = frame_near(board, dac, egress_time(link, decoded_sfd), 8 * kNs + 100 * kNs);
        dac.check(early && early->bytes == board.rgmii.frames()[decoded].bytes && !has_error(*early),
                  "a frame decoded before the DAC reset still leaves the far port at its time (%s)",
                  early ? "found" : "not found");
        bool partial_seen = false;
        for (const RxFrame &frame : board.sink.frames()) partial_seen = partial_seen || frame.bytes == board.rgmii.frames()[partial].bytes;
        dac.check(!partial_seen, "the frame partly on the air at the DAC reset is lost at the far end");
        recover(link, dac, "after the DAC resets", released, true, options.quick ? 8 : 24, 8);
        judge_frames(link, dac, "DAC host bit on the link", 2, sweep, fifo);
        dac.check(!link.carried(refused_first), "frame sent while clk_dac was in reset %s on the air",
                  link.carried(refused_first) ? "is" : "is not");
        check_kept(link, dac, "through the DAC resets");
        failed += dac.report();
    }

    // clk_adc0 and clk_adc1: receive stops, loss of signal at once, the frame on the port is aborted, a
    // decoded frame not started is dropped, ingress and transmit go on, the counters count
    for (int branch = 0; branch < 2; ++branch) {
        if (branch == 1 && options.quick) {
            std::printf("%s: not run in the quick variant, test-top-long runs it\n", parts[4]);
            continue;
        }
        Checks adc(parts[3 + branch]);
        ensure_tracking(link, adc);
        const uint32_t bit = 1u << (2 + branch);
        const uint16_t status = branch ? reg::ADC1_STATUS : reg::ADC0_STATUS;
        board.write(reg::IRQ_STATUS, 0xFF);
        Time counted_from = 0, counted_to = 0;
        const Counters before = read_counters(board, adc, &counted_from);
        const uint64_t on_port = board.send(1500, board.sim.now() + 1 * kUs);
        const Time sfd = sfd_of(board, on_port);
        const uint64_t waiting = board.send(100, sfd + 60 * kUs);
        board.host.start_at(egress_time(link, sfd) + 6 * kUs, true);
        const HostResult set = board.write(reg::RESET_CTRL, bit);
        board.sim.run_for(500 * kNs);
        const HostResult during = board.read(status);
        adc.check(during.done() && during.error() && during.code() == 1,
                  "ADC%d_STATUS read in reset ends with status 0x%02X, expected code 1", branch, during.status);
        board.expect_value(adc, reg::IRQ_STATUS, 1, 1, "IRQ_STATUS loss of signal at once");
        const Time sent_from = board.sim.now();
        for (int i = 0; i < 3; ++i) board.send(300, board.sim.now() + i * 3 * kUs);
        board.sim.run_for(10 * kUs);
        const Time sent_to = board.sim.now();
        board.write(reg::RESET_CTRL, 0);
        board.sim.run_for(5 * kUs);
        sweep_reads(link, adc, branch ? "ADC1 host bit on the link" : "ADC0 host bit on the link", branch, bit, status,
                    options.quick);
        const Time released = board.sim.now();
        board.sim.run_for(20 * kUs);
        const Counters after = read_counters(board, adc, &counted_to);
        adc.check(after[reg::LOS_EVENTS] >= before[reg::LOS_EVENTS] + 1, "LOS_EVENTS %u after the reset, %u before",
                  after[reg::LOS_EVENTS], before[reg::LOS_EVENTS]);
        const Arrivals arrived = arrivals(board, counted_from, counted_to);
        adc.check(arrived.holds(after[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES]),
                  "ETH_IN_FRAMES counted %u frames through the ADC reset, %d to %d arrived",
                  after[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES], arrived.least, arrived.most);
        adc.check(after[reg::ETH_OUT_ABORTED] == before[reg::ETH_OUT_ABORTED] + 1,
                  "ETH_OUT_ABORTED %u after the reset, %u before", after[reg::ETH_OUT_ABORTED], before[reg::ETH_OUT_ABORTED]);
        adc.check(after[reg::ACQ_RESTARTS] > before[reg::ACQ_RESTARTS], "ACQ_RESTARTS %u after the reset, %u before",
                  after[reg::ACQ_RESTARTS], before[reg::ACQ_RESTARTS]);
        const RxFrame *far = frame_near(board, adc, egress_time(link, sfd), 100 * kNs);
        adc.check(far && has_error(*far), "the frame on eth_tx at the reset ends with TX_ER (%s)",
                  far ? (has_error(*far) ? "TX_ER" : "no TX_ER") : "no frame");
        bool waiting_seen = false;
        for (const RxFrame &frame : board.sink.frames())
            waiting_seen = waiting_seen || frame.bytes == board.rgmii.frames()[waiting].bytes;
        adc.check(!waiting_seen, "eth_tx sends no more after the aborted frame: the decoded frame behind it is dropped");
        recover(link, adc, branch ? "after the ADC1 resets" : "after the ADC0 resets", released, true,
                options.quick ? 8 : 24, 8);
        check_on_air(link, adc, sent_from, sent_to, "frames sent in the ADC reset");
        check_kept(link, adc, "through the ADC resets");
        failed += adc.report();
    }

    // clk_sys: the frame on eth_tx is cut short, the ports take their reset levels, QSPI commands are
    // refused, transmit and ingress go on, the counters restart from zero, the receiver reacquires
    {
        Checks sys(parts[5]);
        ensure_tracking(link, sys);
        // IRQ_STATUS bit 1 is set from the last re-acquisition
        board.write(reg::IRQ_ENABLE, 1u << 1);
        board.sim.run_for(100 * kNs);
        sys.check(pins->host_irq_n == 0, "host_irq_n low ahead of the SYS reset");
        board.expect_write(sys, reg::MDIO_DATA, 0, "MDIO_DATA 0 for the frame cut by the reset");
        const uint64_t on_port = board.send(4000, board.sim.now() + 1 * kUs);
        const Time sfd = sfd_of(board, on_port);
        const Time reset_at = egress_time(link, sfd) + 12 * kUs;
        board.host.start_at(reset_at - 21500 * kNs, true);
        board.write(reg::MDIO_CTRL, (1u << 16) | (3u << 5) | 4u);

        // ports while rst_sys is asserted, from two cycles after it rises
        int wrong = 0, txc_edges = 0, samples = 0;
        Time rise = -1, fall = -1;
        const uint8_t pdn = pins->adc_pdn, dac_reset = pins->dac_reset_n, txen = pins->dac_txen,
                      phy_reset = pins->eth_rst_n;
        uint8_t last_txc = pins->eth_txc;
        std::string first_wrong;
        link.hook.call = [&](Time now) {
            if (!rst_sys.found()) return;
            const bool asserted = rst_sys.read() != 0;
            if (asserted && rise < 0) rise = now;
            if (!asserted && rise >= 0 && fall < 0) fall = now;
            if (!asserted || fall >= 0 || now < rise + 16 * kNs) return;
            ++samples;
            txc_edges += pins->eth_txc != last_txc;
            last_txc = pins->eth_txc;
            char text[200];
            std::snprintf(text, sizeof text,
                          "eth_tx_ctl %d eth_txd %X host_irq_n %d led %X eth_mdc %d eth_mdio %d adc_pdn %d dac_reset_n %d "
                          "dac_txen %d eth_rst_n %d",
                          pins->eth_tx_ctl, pins->eth_txd, pins->host_irq_n, pins->led, pins->eth_mdc, pins->mdio_seen,
                          pins->adc_pdn, pins->dac_reset_n, pins->dac_txen, pins->eth_rst_n);
            const bool ok = pins->eth_tx_ctl == 0 && pins->eth_txd == 0 && pins->host_irq_n == 1 && pins->led == 0 &&
                            pins->eth_mdc == 0 && pins->mdio_seen == 1 && pins->adc_pdn == pdn &&
                            pins->dac_reset_n == dac_reset && pins->dac_txen == txen && pins->eth_rst_n == phy_reset;
            if (!ok && wrong++ == 0) first_wrong = text;
        };
        board.host.start_at(reset_at, true);
        board.write(reg::RESET_CTRL, 1);
        board.sim.run_for(1 * kUs);
        link.hook.call = nullptr;
        if (!rst_sys.found()) {
            sys.not_run("ports while clk_sys is in reset", "rst_sys probe not found");
        } else {
            sys.check(rise >= 0 && fall > rise, "rst_sys seen for %.1f ns", rise >= 0 && fall > rise ? to_ns(fall - rise) : 0.0);
            sys.check(samples > 0 && wrong == 0, "%d of %d samples in reset with a port off its reset level%s%s", wrong,
                      samples, wrong ? ", first: " : "", first_wrong.c_str());
            sys.check(txc_edges >= 8, "eth_txc runs in reset (%d edges)", txc_edges);
        }
        const Time first_pulse = board.sim.now();
        const uint64_t during = board.send(300, board.sim.now());

        // reads across the end of further pulses
        ReleaseSweep sweep;
        sweep.label = "SYS pulse on the link";
        sweep.domain_bit = 4;
        sweep.guess = 180 * kNs;
        sweep.trials = options.quick ? 12 : 24;
        sweep.first_request = 3;
        auto trigger = [&board]() { return board.write(reg::RESET_CTRL, 1).handover; };
        auto access = [&board](Time when) { return read_access(board, reg::ID, 0xFFFFFFFF, kId, when); };
        const auto trials = sweep_release(board, sys, sweep, trigger, access);
        classify_reads(sys, sweep, trials, sweep_probes(board, 4));
        const Time released = board.sim.now();

        // counters from zero at the last pulse
        for (int i = 0; i < 6; ++i) board.send(200, board.sim.now() + i * 4 * kUs);
        board.sim.run_for(30 * kUs);
        Time latched = 0;
        const Counters after = read_counters(board, sys, &latched);
        const Arrivals arrived = arrivals(board, released, latched);
        sys.check(arrived.holds(after[reg::ETH_IN_FRAMES]), "ETH_IN_FRAMES %u after the SYS reset, %d to %d frames arrived since",
                  after[reg::ETH_IN_FRAMES], arrived.least, arrived.most);
        sys.check(after[reg::ACQUISITIONS] == 0 && after[reg::RS_CODEWORDS] == 0 && after[reg::ETH_OUT_FRAMES] == 0,
                  "receive counters restart from zero (ACQUISITIONS %u, RS_CODEWORDS %u, ETH_OUT_FRAMES %u)",
                  after[reg::ACQUISITIONS], after[reg::RS_CODEWORDS], after[reg::ETH_OUT_FRAMES]);
        board.expect_value(sys, reg::HOST_STATUS, 1, 1, "RESET_SEEN after the SYS reset");
        board.write(reg::HOST_STATUS, 1);

        const RxFrame *far = frame_near(board, sys, egress_time(link, sfd), 100 * kNs);
        const std::vector<uint8_t> &bytes = board.rgmii.frames()[on_port].bytes;
        sys.check(far && far->bytes.size() < bytes.size() && !bedrock::fcs_ok(far->bytes) &&
                      std::equal(far->bytes.begin(), far->bytes.begin() + std::min<size_t>(far->bytes.size(), 64), bytes.begin()),
                  "the frame on eth_tx at the SYS reset is cut short with a wrong FCS (%zu of %zu bytes)",
                  far ? far->bytes.size() : 0, bytes.size());
        board.expect_value(sys, reg::MDIO_CTRL, 1u << 31, 0, "MDIO BUSY clear after the reset");
        board.write(reg::IRQ_ENABLE, 0);
        check_kept(link, sys, "through the SYS reset");
        recover(link, sys, "after the SYS reset", released, true, options.quick ? 8 : 24, 8);
        check_on_air(link, sys, first_pulse - 1 * kUs, released + 30 * kUs, "frames sent around the SYS resets");
        sys.check(link.carried(during), "the frame sent right after the first pulse is on the air");
        failed += sys.report();
    }

    // the host port's clk_sys side: commands in the pulse refused, a command in the first cycle after it
    // answered, and nothing else changes
    {
        Checks port(parts[6]);
        ensure_tracking(link, port);
        Time from_latch = 0, to_latch = 0;
        const Counters before = read_counters(board, port, &from_latch);
        const size_t from = link.traffic(0, 0);
        for (int i = 0; i < 20; ++i) board.send(64 + static_cast<int>(board.random() % 900), board.sim.now() + i * 5 * kUs);
        ReleaseSweep sweep;
        sweep.label = "HOST pulse on the link";
        sweep.domain_bit = 5;
        sweep.guess = 180 * kNs;
        sweep.trials = options.quick ? 12 : 24;
        sweep.first_request = 3;
        auto trigger = [&board]() { return board.write(reg::RESET_CTRL, 2).handover; };
        auto access = [&board](Time when) { return read_access(board, reg::ID, 0xFFFFFFFF, kId, when); };
        const auto trials = sweep_release(board, port, sweep, trigger, access);
        classify_reads(port, sweep, trials, sweep_probes(board, 5));
        board.wait_rgmii_idle(board.sim.now() + 200 * kUs);
        board.sim.run_for(20 * kUs);
        const Counters after = read_counters(board, port, &to_latch);
        const Arrivals arrived = arrivals(board, from_latch, to_latch);
        port.check(arrived.holds(after[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES]),
                   "ETH_IN_FRAMES counted %u frames through the HOST pulses, %d to %d arrived",
                   after[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES], arrived.least, arrived.most);
        port.check(after[reg::ACQ_RESTARTS] == before[reg::ACQ_RESTARTS] && after[reg::ACQUISITIONS] == before[reg::ACQUISITIONS],
                   "no restart through the HOST pulses (ACQ_RESTARTS %u, was %u)", after[reg::ACQ_RESTARTS],
                   before[reg::ACQ_RESTARTS]);
        board.expect_value(port, reg::HOST_STATUS, 1, 1, "RESET_SEEN after the HOST pulses");
        board.write(reg::HOST_STATUS, 1);
        link.window(port, "traffic through the HOST pulses", from);
        check_kept(link, port, "through the HOST pulses");
        failed += port.report();
    }
    return failed;
}

// ---------------------------------------------------------------------------------------------
// Rain fade and ADC clock stops, every bit slip
// ---------------------------------------------------------------------------------------------

namespace {

// One loss of signal: frames go on arriving and are counted, the signal returns, the link reacquires
// within 10 ms with nothing reloaded, and the latency is the reference's
void outage(LinkRun &link, Checks &checks, const char *label, const std::function<void(bool)> &cause, Time span,
            bool clock, bool quick) {
    Board &board = link.board;
    link.judged_from = board.rgmii.frames().size();
    board.write(reg::IRQ_STATUS, 0xFF);
    Time start = 0, latched = 0;
    const Counters before = read_counters(board, checks, &start);
    for (Time t = board.sim.now() + 2 * kUs; t < start + span; t += 15 * kUs) board.send(300, t);
    cause(true);
    board.sim.run_for(std::min<Time>(span / 2, 200 * kUs));
    const Counters mid = read_counters(board, checks, &latched);
    const Arrivals arrived = arrivals(board, start, latched);
    checks.check(arrived.holds(mid[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES]),
                 "%s: ETH_IN_FRAMES counted %u frames while the signal was lost, %d to %d arrived", label,
                 mid[reg::ETH_IN_FRAMES] - before[reg::ETH_IN_FRAMES], arrived.least, arrived.most);
    board.sim.run_until(start + span);
    board.expect_value(checks, reg::IRQ_STATUS, 1, 1, (std::string(label) + ": IRQ_STATUS loss of signal").c_str());
    checks.check((board.sim.pins()->led & 3) == 2, "%s: led[1] shows the lost signal (led 0x%X)", label,
                 board.sim.pins()->led);
    board.expect_value(checks, reg::RGMII_STATUS, 1, 1, (std::string(label) + ": RGMII link up").c_str());
    const Time back_from = board.sim.now();
    cause(false);
    leave_tracking(board, checks, label, back_from);
    const Acquisition again = acquire(board, checks, label, back_from, 10000 * kUs);
    check_no_egress(board, checks, start + (clock ? 2 * kUs : 160 * kUs), again.entered, label);
    const Counters after = read_counters(board, checks);
    checks.check(after[reg::LOS_EVENTS] == before[reg::LOS_EVENTS] + 1, "%s: LOS_EVENTS %u, %u before", label,
                 after[reg::LOS_EVENTS], before[reg::LOS_EVENTS]);
    if (!clock)
        checks.check(after[reg::FADES] > before[reg::FADES], "%s: FADES %u, %u before", label, after[reg::FADES],
                     before[reg::FADES]);
    checks.check(after[reg::ACQUISITIONS] == before[reg::ACQUISITIONS] + 1, "%s: ACQUISITIONS %u, %u before", label,
                 after[reg::ACQUISITIONS], before[reg::ACQUISITIONS]);
    check_kept(link, checks, (std::string("through the ") + label).c_str());
    if (!again.tracking) {
        checks.not_run((std::string(label) + ": latency after the return").c_str(), "no re-acquisition");
        return;
    }
    link.drain();
    const size_t from = link.traffic(quick ? 8 : 24, 8);
    link.window(checks, (std::string(label) + ", latency after the return").c_str(), from);
    check_on_air(link, checks, start, start + span, (std::string(label) + ": frames sent in the outage").c_str());
}

}  // namespace

int case_fade(const CaseOptions &options) {
    Checks checks("top-link-fade");
    LinkRun link(options, checks);
    Board &board = link.board;
    write_kept(board, checks);
    const bool ready = reference_traffic(link, checks, options.quick);
    int failed = checks.report();
    const char *parts[] = {"top-link-fade-antenna", "top-link-fade-adc-clock", "top-link-fade-slips"};
    if (!ready) {
        for (const char *part : parts) {
            Checks skipped(part);
            skipped.not_run("loss of signal on a running link", "no reference latency");
            failed += skipped.report();
        }
        return failed;
    }
    {
        Checks fade(parts[0]);
        outage(link, fade, "rain fade", [&board](bool on) { board.air.set_fade(on); },
               options.quick ? 400 * kUs : 2000 * kUs, false, options.quick);
        failed += fade.report();
    }
    {
        Checks stop(parts[1]);
        const Counters before = read_counters(board, stop);
        outage(link, stop, "ADC0 clock stop", [&board](bool on) { board.air.stop_adc(0, on); },
               options.quick ? 400 * kUs : 2000 * kUs, true, options.quick);
        const Counters after = read_counters(board, stop);
        stop.check(after[reg::CLOCK_LOSS_ADC0] == before[reg::CLOCK_LOSS_ADC0] + 1, "CLOCK_LOSS_ADC0 %u, %u before",
                   after[reg::CLOCK_LOSS_ADC0], before[reg::CLOCK_LOSS_ADC0]);
        failed += stop.report();
    }

    // ADC1 restarts, each on another bit of the word, until every bit-slip value has shown
    {
        Checks slips(parts[2]);
        std::set<int> seen;
        // The slip follows the divider's phase at the restart, which the bench does not set, so the
        // quick variant makes a few restarts and the full one runs until all five have shown
        const int limit = options.quick ? 3 : 20;
        int restarts = 0;
        for (int r = 0; r < limit && seen.size() < 5; ++r) {
            ++restarts;
            link.judged_from = board.rgmii.frames().size();
            board.air.stop_adc(1, true);
            board.sim.run_for(60 * kUs);
            board.sim.run_until(board.air.next_word_start(board.sim.now()) + (r % 5) * 2500 * kPs);
            board.air.stop_adc(1, false);
            const Time back = board.sim.now();
            char label[64];
            std::snprintf(label, sizeof label, "restart %d", r);
            leave_tracking(board, slips, label, back);
            const Acquisition again = acquire(board, slips, label, back, 10000 * kUs);
            const HostResult status = board.read(reg::ADC1_STATUS);
            const int slip = (status.data >> 1) & 7;
            slips.check(status.ok() && (status.data & 1) && slip <= 4, "%s: ADC1_STATUS 0x%08X, word lock and slip %d", label,
                        status.data, slip);
            seen.insert(slip);
            if (!again.tracking) break;
            link.drain();
            const size_t from = link.traffic(options.quick ? 4 : 12, 6);
            char latency[64];
            std::snprintf(latency, sizeof latency, "restart %d with bit slip %d", r, slip);
            link.window(slips, latency, from);
        }
        if (options.quick)
            slips.note("bit slips seen after %d ADC1 restarts: %zu of the 5 values (all five in the full variant)", restarts,
                       seen.size());
        else
            slips.check(seen.size() == 5, "bit slips seen after %d ADC1 restarts: %zu of the 5 values", restarts,
                        seen.size());
        failed += slips.report();
    }
    return failed;
}

// ---------------------------------------------------------------------------------------------
// Every counter of the Interface document counts
// ---------------------------------------------------------------------------------------------

int case_counters(const CaseOptions &options) {
    Checks checks("top-counters");
    LinkRun link(options, checks);
    Board &board = link.board;
    if (!reference_traffic(link, checks, true)) return checks.report();

    // every counter that moves under a stimulus is credited to the first stimulus that moved it
    std::map<uint16_t, std::string> cause;
    Counters before = read_counters(board, checks);
    auto record = [&](const char *stimulus) {
        const Counters after = read_counters(board, checks);
        std::string moved;
        for (const CounterName &counter : kCounters) {
            if (after[counter.address] == before[counter.address]) continue;
            moved += std::string(moved.empty() ? "" : ", ") + counter.name;
            if (!cause.count(counter.address)) cause[counter.address] = stimulus;
        }
        checks.note("%s: %s", stimulus, moved.empty() ? "no counter moved" : moved.c_str());
        before = after;
    };
    // one frame on the tracking link after each stimulus, which must leave the far port
    auto settle = [&]() {
        link.drain();
        ensure_tracking(link, checks);
        const Counters ahead = before;
        board.send(64, board.sim.now());
        link.drain();
        record("a frame after the stimulus");
        checks.check(before[reg::ETH_OUT_FRAMES] == ahead[reg::ETH_OUT_FRAMES] + 1 &&
                         before[reg::CHUNKS_DROPPED] == ahead[reg::CHUNKS_DROPPED],
                     "the frame after the stimulus leaves the far port (ETH_OUT_FRAMES %u, CHUNKS_DROPPED %u, %u and %u "
                     "before)",
                     before[reg::ETH_OUT_FRAMES], before[reg::CHUNKS_DROPPED], ahead[reg::ETH_OUT_FRAMES],
                     ahead[reg::CHUNKS_DROPPED]);
    };

    // ingress errors, a cut frame and a burst beyond the FIFO
    bool good = true;
    for (int length : frame_lengths(checks, "errors")) {
        board.send(length, board.sim.now(), !(length == 200 && good));
        if (length == 200) good = false;
    }
    board.wait_rgmii_idle(board.sim.now() + 200 * kUs);
    board.send(10000, board.sim.now());
    board.wait_rgmii_idle(board.sim.now() + 200 * kUs);
    board.sim.run_for(200 * kUs);
    for (int i = 0; i < 16; ++i) board.send(1518, board.sim.now());
    link.drain();
    record("ingress errors, a cut frame and a burst beyond the FIFO");

    board.air.channel().set_snr_db(21.0);
    for (int i = 0; i < 20; ++i) board.send(1000, board.sim.now() + i * 20 * kUs);
    board.wait_rgmii_idle(board.sim.now() + 2000 * kUs);
    board.air.channel().set_snr_db(30.0);
    link.drain();
    record("21 dB SNR for 20 frames");
    settle();

    // a 60 us dropout while a long frame is on the port, with decoded frames behind it
    {
        const uint64_t on_port = board.send(9000, board.sim.now() + 1 * kUs);
        const Time sfd = sfd_of(board, on_port);
        for (int i = 0; i < 4; ++i) board.send(100, sfd + 80 * kUs + i * 2 * kUs);
        board.sim.run_until(egress_time(link, sfd) + 10 * kUs);
        board.air.set_fade(true);
        board.sim.run_for(60 * kUs);
        board.air.set_fade(false);
        link.drain();
    }
    {
        const Counters pre = before;
        record("60 us dropout under a frame on the port");
        const bool lost = before[reg::RS_UNCORRECTABLE_0] + before[reg::RS_UNCORRECTABLE_1] >
                          pre[reg::RS_UNCORRECTABLE_0] + pre[reg::RS_UNCORRECTABLE_1];
        checks.check(!lost || before[reg::ETH_OUT_ABORTED] > pre[reg::ETH_OUT_ABORTED] ||
                         before[reg::ETH_OUT_DROPPED] > pre[reg::ETH_OUT_DROPPED],
                     "pairs lost in the dropout abort the frame on the port or drop the ones behind it (ETH_OUT_ABORTED "
                     "%u, ETH_OUT_DROPPED %u, both as before)",
                     before[reg::ETH_OUT_ABORTED], before[reg::ETH_OUT_DROPPED]);
    }
    settle();

    // an ADC0 reset under a frame on the port, with a decoded frame behind it
    {
        const uint64_t on_port = board.send(1500, board.sim.now() + 1 * kUs);
        const Time sfd = sfd_of(board, on_port);
        board.send(100, sfd + 60 * kUs);
        board.host.start_at(egress_time(link, sfd) + 6 * kUs, true);
        board.write(reg::RESET_CTRL, 1u << 2);
        board.sim.run_for(10 * kUs);
        board.write(reg::RESET_CTRL, 0);
        const Time released = board.sim.now();
        leave_tracking(board, checks, "after the ADC0 reset", released);
        acquire(board, checks, "after the ADC0 reset", released, 10000 * kUs);
    }
    record("ADC0 reset under a frame on the port");
    settle();

    board.air.set_fade(true);
    board.sim.run_for(400 * kUs);
    board.air.set_fade(false);
    acquire(board, checks, "after the fade", board.sim.now(), 10000 * kUs);
    record("400 us fade");
    settle();

    // a DAC reset starts the far end's frames on another slot: missed pilots, then a new search
    board.write(reg::RESET_CTRL, 1u << 4);
    ++link.dac_resets;
    board.sim.run_for(20 * kUs);
    board.write(reg::RESET_CTRL, 0);
    {
        const Time released = board.sim.now();
        leave_tracking(board, checks, "after the DAC reset", released);
        acquire(board, checks, "after the DAC reset", released, 10000 * kUs);
    }
    record("20 us DAC reset");
    settle();

    // an ETH_RX reset cuts a frame already on the air
    {
        const uint64_t cut = board.send(1000, board.sim.now() + 1 * kUs);
        board.host.start_at(sfd_of(board, cut) + 4 * kUs, true);
        board.write(reg::RESET_CTRL, 1u << 5);
        board.sim.run_for(10 * kUs);
        board.write(reg::RESET_CTRL, 0);
        link.drain();
    }
    record("ETH_RX reset under a frame on the air");
    settle();

    // RLS run by the host on a rank-one input: stream 1 muted at the far end, updates go on, so P grows
    // in the direction that nothing excites. e_limit 3 lies below the initial P of e_delta 6, so the
    // updates after the host's init meet the P limit at once.
    board.write(reg::ACQ_CTRL, 0x1 | (2u << 2) | (1u << 4));
    board.air.mute[1] = true;
    board.sim.run_for(1000 * kUs);
    board.write(reg::RLS_EXP, (3u << 8) | 6u);
    board.write(reg::ACQ_CTRL, 0x1 | (2u << 2) | (1u << 4) | (1u << 5));
    board.sim.run_for(500 * kUs);
    board.air.mute[1] = false;
    board.write(reg::RLS_EXP, 0x0A06);
    board.write(reg::ACQ_CTRL, 0);
    board.write(reg::ACQ_CTRL, 1u << 1);
    acquire(board, checks, "after manual RLS on one stream", board.sim.now(), 10000 * kUs);
    record("manual RLS with stream 1 muted for 1.5 ms, e_limit 3 for the last 0.5 ms");
    settle();

    // a 30 us dropout in the middle of a 9,000-byte frame on the air: the frame is dropped before its
    // SFD, and its chunks after the dropout are continuation chunks, which the egress drops
    {
        const uint64_t long_frame = board.send(9000, board.sim.now() + 1 * kUs);
        board.sim.run_until(sfd_of(board, long_frame) + 60 * kUs);
        board.air.set_fade(true);
        board.sim.run_for(30 * kUs);
        board.air.set_fade(false);
        link.drain();
    }
    record("30 us dropout in the middle of a 9,000-byte frame on the air");
    settle();

    // each watched clock stopped for 3 us
    for (int which = 0; which < 4; ++which) {
        std::function<void(bool)> stop;
        if (which < 2) stop = [&board, which](bool s) { board.air.stop_adc(which, s); };
        else if (which == 2) stop = [&board](bool s) { board.dac_clk.stop(s); };
        else stop = [&board](bool s) { board.rgmii.stop_clock(s); };
        stop(true);
        board.sim.run_for(3 * kUs);
        stop(false);
        board.sim.run_for(30 * kUs);
    }
    ++link.dac_resets;
    record("3 us stop of each watched clock");

    // dac_clk missing one edge at a time, which the DAC PLL rides through, so the DAC gearbox may fall
    // out of its pattern against the marker and the transmit chain restart
    for (int i = 0; i < 10; ++i) {
        board.dac_clk.stop(true);
        board.sim.run_for(12500 * kPs);
        board.dac_clk.stop(false);
        board.sim.run_for(20 * kUs);
    }
    record("10 single missing dac_clk edges");

    // ADC1 bit clock held for 150 ns at a time, below the clock-loss detection, so ADC0's FIFO gains
    // about a dozen samples each time until it overflows
    for (int i = 0; i < 150; ++i) {
        board.air.stop_adc(1, true);
        board.sim.run_for(150 * kNs);
        board.air.stop_adc(1, false);
        board.sim.run_for(1 * kUs);
    }
    board.sim.run_for(20 * kUs);
    record("150 ADC1 clock holds of 150 ns");

    read_counters(board, checks, nullptr, true);
    int silent = 0;
    for (const CounterName &counter : kCounters) {
        const auto it = cause.find(counter.address);
        if (it != cause.end()) {
            checks.check(true, "%s counts (%s)", counter.name, it->second.c_str());
            continue;
        }
        ++silent;
        if (counter.address == reg::FORMAT_ERRORS)
            checks.not_run("FORMAT_ERRORS counting", "format errors arise only from a wrongly decoded codeword, which the "
                                                     "board's stimuli did not produce");
        else
            checks.fail("%s did not count under any stimulus (%u at the end)", counter.name, before[counter.address]);
    }
    checks.note("%d of %zu counters never counted", silent, sizeof kCounters / sizeof kCounters[0]);
    return checks.report();
}

// ---------------------------------------------------------------------------------------------
// Long runs outside CI
// ---------------------------------------------------------------------------------------------

// Mixed lengths at every air-frame position and re-acquisitions of mixed causes, with the mean kept
int case_soak(const CaseOptions &options) {
    Checks checks("top-soak");
    LinkRun link(options, checks);
    Board &board = link.board;
    if (!reference_traffic(link, checks, false)) return checks.report();
    const double reference = link.reference_ns;
    const int events = options.quick ? 3 : 12;
    std::vector<double> means;
    std::vector<std::pair<std::string, double>> recoveries;
    for (int e = 0; e < events; ++e) {
        const int kind = e % 6;
        link.judged_from = board.rgmii.frames().size();
        const char *names[] = {"rain fade 300 us", "ADC0 clock stop 200 us", "ADC1 host-bit reset",
                               "SYS reset", "ADC1 clock stop 100 us", "ADC0 host-bit reset"};
        for (int i = 0; i < 10; ++i) board.send(64 + static_cast<int>(board.random() % 1400), board.sim.now() + i * 9 * kUs);
        board.sim.run_for(40 * kUs);
        Time back = 0;
        switch (kind) {
        case 0: board.air.set_fade(true); board.sim.run_for(300 * kUs); board.air.set_fade(false); break;
        case 1: board.air.stop_adc(0, true); board.sim.run_for(200 * kUs); board.air.stop_adc(0, false); break;
        case 2: board.write(reg::RESET_CTRL, 1u << 3); board.sim.run_for(5 * kUs); board.write(reg::RESET_CTRL, 0); break;
        case 3: board.write(reg::RESET_CTRL, 1); break;
        case 4:
            board.air.stop_adc(1, true);
            board.sim.run_for(100 * kUs);
            board.sim.run_until(board.air.next_word_start(board.sim.now()) + (e % 5) * 2500 * kPs);
            board.air.stop_adc(1, false);
            break;
        default: board.write(reg::RESET_CTRL, 1u << 2); board.sim.run_for(5 * kUs); board.write(reg::RESET_CTRL, 0); break;
        }
        back = board.sim.now();
        char label[96];
        std::snprintf(label, sizeof label, "event %d (%s)", e, names[kind]);
        leave_tracking(board, checks, label, back);
        const Acquisition again = acquire(board, checks, label, back, 10000 * kUs);
        if (!again.tracking) break;
        recoveries.push_back({label, to_us(again.entered - back)});
        link.drain();
        const size_t from = link.traffic(89, 40);
        if (e % 2) board.send(bedrock::kFrameMax, board.sim.now());
        const Delivery d = link.window(checks, label, from);
        means.push_back(mean_of(d.latency_ns));
    }
    checks.check(static_cast<int>(recoveries.size()) == events, "%zu of %d re-acquisitions", recoveries.size(), events);
    double worst = 0;
    for (double mean : means) worst = std::max(worst, std::fabs(mean - reference));
    checks.note("reference mean %.4f us; the means after each event stay within %.2f ns of it", reference / 1000, worst);
    for (const auto &[label, us] : recoveries) checks.note("%s: tracking %.3f ms after the return", label.c_str(), us / 1000);
    checks.note("%zu frames sent, %.1f ms simulated", board.rgmii.frames().size(), to_us(board.sim.now()) / 1000);
    return checks.report();
}

// Rates at the ports over a long stretch at line-rate ingress of 1,518-byte frames
int case_rates(const CaseOptions &options) {
    Checks checks("top-rates");
    LinkRun link(options, checks);
    Board &board = link.board;
    if (!link.tracking) {
        checks.not_run("rates at the ports", "the receiver did not reach tracking");
        return checks.report();
    }
    const Probe clock = find_probe({"TOP.top_tb.dut.clk_sys", "top_tb.dut.clk_sys"});
    const Probe valid = find_probe({"TOP.top_tb.dut.pair_valid", "top_tb.dut.pair_valid"});
    const Probe ready = find_probe({"TOP.top_tb.dut.pair_ready", "top_tb.dut.pair_ready"});
    double fifo_reads = 0;
    uint64_t last_clock = 0;
    bool counting = false;
    link.hook.call = [&](Time) {
        if (!counting || !clock.found()) return;
        const uint64_t level = clock.read();
        if (level && !last_clock) fifo_reads += valid.read() && ready.read();
        last_clock = level;
    };

    // line-rate ingress: 1,518-byte frames back to back, faster than the air takes them, so the FIFO
    // refuses whatever does not fit
    const Time span = (options.quick ? 2 : 20) * 1000 * kUs;
    Time t0 = 0, t1 = 0;
    const Counters c0 = read_counters(board, checks, &t0);
    const Time count_from = board.sim.now();
    counting = true;
    size_t unsent = board.rgmii.frames().size();
    while (board.sim.now() < t0 + span) {
        std::vector<TxFrame> &sent = board.rgmii.frames();
        while (unsent < sent.size() && sent[unsent].sfd >= 0) ++unsent;
        while (board.rgmii.frames().size() - unsent < 3) board.send(1518, 0);
        board.sim.run_for(5 * kUs);
    }
    counting = false;
    const Time count_to = board.sim.now();
    const Counters c1 = read_counters(board, checks, &t1);
    link.hook.call = nullptr;
    const double seconds = to_us(t1 - t0) * 1e-6;
    const double field = (c1[reg::RS_CODEWORDS] - c0[reg::RS_CODEWORDS]) * 478.0 * 8 / seconds;
    checks.check(c1[reg::ETH_IN_DROPPED] > c0[reg::ETH_IN_DROPPED], "the ingress refused frames (ETH_IN_DROPPED %u), "
                 "so it ran at line rate", c1[reg::ETH_IN_DROPPED] - c0[reg::ETH_IN_DROPPED]);

    // frames at eth_tx with their FCS, from the first SFD in the span to the last
    double bytes = 0;
    Time first_sfd = kNever, last_sfd = 0;
    int frames = 0;
    for (const RxFrame &frame : board.sink.frames()) {
        if (frame.sfd < t0 + 400 * kUs || frame.sfd > t1 || has_error(frame)) continue;
        if (frames++ == 0) first_sfd = frame.sfd;
        else bytes += frame.bytes.size();
        last_sfd = frame.sfd;
    }
    const double payload = frames > 1 ? bytes * 8 / (to_us(last_sfd - first_sfd) * 1e-6) : 0;
    const double pairs = fifo_reads / (to_us(count_to - count_from) * 1e-6);
    checks.note("RS data field %.2f Mb/s, 1,518-byte frames at eth_tx %.2f Mb/s over %d frames in %.1f ms", field / 1e6,
                payload / 1e6, frames, to_us(t1 - t0) / 1000);
    checks.note("sample FIFO pairs read at %.5f MS/s, %.5f MBd per stream", pairs / 1e6, pairs / 2e6);
    if (clock.found() && valid.found() && ready.found())
        checks.check(std::fabs(pairs / 2 / (40e6 * (1 + board.config.air.channel.sample_clock_ppm * 1e-6)) - 1) < 2e-5,
                     "sample FIFOs read %.5f MS/s, 40 MBd per stream at the ADC's rate", pairs / 1e6);
    else
        checks.not_run("sample rate at the FIFOs", "clk_sys, pair_valid or pair_ready probe not found");
    checks.check(std::fabs(field / 1e6 - 429.66) < 0.1, "RS data field %.2f Mb/s, 429.7 Mb/s in the specification",
                 field / 1e6);
    checks.check(std::fabs(payload / 1e6 - 425.31) < 1.0, "1,518-byte frames at %.2f Mb/s, 425.3 Mb/s in the specification",
                 payload / 1e6);

    // latency once the ingress has drained
    link.drain();
    const size_t from_frame = link.traffic(24, 0);
    link.window(checks, "latency after line-rate ingress", from_frame, true);
    checks.note("latency less the air delay %.4f us", link.reference_ns / 1000);

    // symbols at the DAC pins over the whole segment
    TxDecoder decoder(checks, board.dac, link.decode);
    decoder.run();
    const int64_t last_slot = board.dac.words(0).empty() ? 0 : board.dac.words(0).back().slot;
    const double segment = (last_slot - decoder.first_active_slot) * 12.5e-9;
    for (int s = 0; s < 2; ++s) {
        const double baud = decoder.symbols(s) / segment;
        checks.note("stream %d: %.5f MBd at the DAC pins over %.3f ms", s, baud / 1e6, segment * 1e3);
        checks.check(segment > 0.005 && std::fabs(baud / 40e6 - 1) < 1e-4, "stream %d: %lld symbols at the DAC pins in "
                     "%.3f ms, %.5f MBd", s, static_cast<long long>(decoder.symbols(s)), segment * 1e3, baud / 1e6);
    }
    return checks.report();
}

}  // namespace top
