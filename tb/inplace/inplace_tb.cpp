// In-place checks of every unit during a link run of bedrock_top
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vtop_tb.h"
#include "board.h"
#include "rxprobe.h"
#include "units.h"

using namespace top;
using inplace::UnitResult;

namespace {

struct Options {
    bool quick = false;
    uint64_t seed = 1;
    inplace::Plants plants;
};

// Host procedure of the receive document: taps for the power-weighted mean of each branch's paths
std::vector<uint32_t> design_words(const bedrock::Channel &channel, double snr_db) {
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
        const bedrock::FirTaps taps =
            bedrock::quantize_fir(bedrock::design_fir(response, origin, std::pow(10.0, -snr_db / 10)));
        for (const bedrock::Cx &tap : taps)
            words.push_back(static_cast<uint32_t>(tap.im & 0xFFFF) << 16 | static_cast<uint32_t>(tap.re & 0xFFFF));
    }
    return words;
}

// Bank load over QSPI and the swap; returns the addresses and words as the host wrote them
bool load_bank(Board &board, UnitResult &link, int bank, const std::vector<uint32_t> &words,
               std::vector<std::pair<int, uint32_t>> &written) {
    const uint32_t base = bank ? 0x20 : 0x00;
    board.write(reg::FIR_ADDR, base);
    for (size_t i = 0; i < words.size(); ++i) {
        board.write(reg::FIR_DATA, words[i]);
        written.push_back({static_cast<int>(base + i), words[i]});
    }
    const HostResult host_status = board.read(reg::HOST_STATUS);
    link.compared("host accesses of the run");
    if (!host_status.ok() || (host_status.data & 2))
        link.mismatch("host accesses of the run", "HOST_STATUS 0x%08X (status 0x%02X) after the bank load",
                      host_status.data, host_status.status);
    board.write(reg::FIR_SWAP, 1);
    const Time asked = board.sim.now();
    uint32_t status = board.read(reg::FIR_STATUS).data;
    while ((status & 3) != static_cast<uint32_t>(bank) && board.sim.now() < asked + 2000 * kUs) {
        board.sim.run_for(5 * kUs);
        status = board.read(reg::FIR_STATUS).data;
    }
    link.compared("FIR swaps completed");
    if ((status & 3) != static_cast<uint32_t>(bank)) {
        link.mismatch("FIR swaps completed", "bank %d not active after the swap (FIR_STATUS 0x%08X)", bank, status);
        return false;
    }
    board.write(reg::IRQ_STATUS, 1u << 6);
    return true;
}

bool acquire(Board &board, UnitResult &link, Time limit) {
    const Time from = board.sim.now();
    while (board.sim.now() < from + limit) {
        const HostResult r = board.read(reg::ACQ_STATUS);
        if (r.ok() && (r.data & 0xF) == 9) {
            link.note("tracking %.3f ms after the swap", to_us(board.sim.now() - from) / 1000);
            return true;
        }
        board.sim.run_for(10 * kUs);
    }
    link.mismatch("acquisition to tracking", "no tracking within %.1f ms", to_us(limit) / 1000);
    return false;
}

// Counter registers, latched, against the events summed at the host block's ports
void check_counters(Board &board, inplace::HostCheck &host, UnitResult &counters, const Options &options) {
    const size_t before = host.latches.size();
    board.write(reg::COUNTER_CTRL, 1);
    board.sim.run_for(1 * kUs);
    if (host.latches.size() != before + 1) {
        counters.mismatch("latched counters against the port events", "LATCH seen %zu times at the counter bank",
                          host.latches.size() - before);
        return;
    }
    const inplace::HostCheck::Latch &latch = host.latches.back();
    static const char *names[26] = {"ETH_IN_FRAMES", "ETH_IN_RUNTS", "ETH_IN_CUT", "ETH_IN_BAD_FCS", "ETH_IN_DROPPED",
                                    "ETH_OUT_FRAMES", "ETH_OUT_BAD_FCS", "ETH_OUT_ABORTED", "ETH_OUT_DROPPED",
                                    "CHUNKS_DROPPED", "RS_CODEWORDS", "RS_CORRECTED_0", "RS_CORRECTED_1",
                                    "RS_UNCORRECTABLE_0", "RS_UNCORRECTABLE_1", "RLS_UPDATES", "RLS_HELD",
                                    "RLS_PSD_FIX", "RLS_P_LIMIT", "LOS_EVENTS", "ACQUISITIONS", "ACQ_RESTARTS",
                                    "FADES", "SEARCH_FAILURES", "FRAME_LOSSES", "DECODER_LOSSES"};
    for (int k = 0; k < 26; ++k) {
        const HostResult r = board.read(static_cast<uint16_t>(0x80 + k));
        counters.compared("latched counters against the port events");
        if (!r.ok()) {
            counters.mismatch("latched counters against the port events", "%s read ended with status 0x%02X", names[k], r.status);
            continue;
        }
        uint32_t value = r.data;
        if (options.plants.has("counters") && k == 0x0A) value += 1;
        bool found = false;
        uint64_t nearest = 0;
        for (const auto &[offset, sums] : latch.sums) {
            nearest = sums[k];
            if (static_cast<uint32_t>(sums[k]) == value) found = true;
        }
        if (!found)
            counters.mismatch("latched counters against the port events", "%s reads %u, the ports gave %llu around the latch",
                              names[k], value, static_cast<unsigned long long>(nearest));
    }
    counters.note("latch %zu: RS_CODEWORDS %llu, RS_UNCORRECTABLE_0 %llu, RS_CORRECTED_0 %llu, ETH_OUT_FRAMES %llu",
                  host.latches.size(), static_cast<unsigned long long>(latch.sums.at(0)[0x0A]),
                  static_cast<unsigned long long>(latch.sums.at(0)[0x0D]),
                  static_cast<unsigned long long>(latch.sums.at(0)[0x0B]),
                  static_cast<unsigned long long>(latch.sums.at(0)[0x05]));
}

// The snapshot window read over QSPI against the pairs that reached the host block
void check_snapshot(Board &board, inplace::HostCheck &host, UnitResult &snapshot, int post, const Options &options) {
    uint32_t status = 0;
    const Time limit = board.sim.now() + 2000 * kUs;
    while (board.sim.now() < limit) {
        status = board.read(reg::SNAP_STATUS).data;
        if (status & 4) break;
        board.sim.run_for(10 * kUs);
    }
    snapshot.compared("capture done after its trigger");
    if (!(status & 4) || !host.trigger_seen) {
        snapshot.mismatch("capture done after its trigger", "SNAP_STATUS 0x%08X, trigger at the ports %s", status,
                          host.trigger_seen ? "seen" : "not seen");
        return;
    }
    const int start = static_cast<int>((status >> 16) & 0x3FFF);
    size_t trigger = 0;
    while (trigger < host.pairs.size() && host.pairs[trigger].first < host.trigger_cycle) ++trigger;
    const int64_t first = static_cast<int64_t>(trigger) - (16384 - post);
    std::vector<int> order;
    for (int i = 16384 - post - 96; i < 16384 - post + 96; ++i) order.push_back(i);
    for (int i = 16384 - 32; i < 16384; ++i) order.push_back(i);
    for (int i = 0; i < 32; ++i) order.push_back(i);
    if (!options.quick)
        for (int i = 32; i < 16384 - 32; i += 7) order.push_back(i);
    int differ = 0;
    for (int i : order) {
        const int64_t k = first + i;
        if (k < 0 || k >= static_cast<int64_t>(host.pairs.size())) {
            snapshot.mismatch("window pairs in time order", "pair %d of the window lies outside the pairs seen", i);
            continue;
        }
        const int address = (start + i) % 16384;
        for (int b = 0; b < 2; ++b) {
            const HostResult r = board.read(static_cast<uint16_t>(0x8000 + 2 * address + b));
            snapshot.compared("window pairs in time order");
            int32_t i_value = static_cast<int16_t>(r.data & 0xFFFF), q_value = static_cast<int16_t>(r.data >> 16);
            if (options.plants.has("snapshot") && i == 16384 - post && b == 1) q_value ^= 1;
            const auto &pair = host.pairs[k].second;
            if (!r.ok() || i_value != pair[2 * b] || q_value != pair[2 * b + 1]) {
                if (differ++ < 4)
                    snapshot.mismatch("window pairs in time order",
                                      "time order %d branch %d: window (%d, %d) status 0x%02X, pair at the port (%d, %d)", i,
                                      b, i_value, q_value, r.status, pair[2 * b], pair[2 * b + 1]);
                else
                    snapshot.mismatch("window pairs in time order", "%s", "");
            }
        }
    }
    snapshot.note("window START %d, trigger pair %zu of %zu seen since ARM, %zu pairs read", start, trigger,
                  host.pairs.size(), order.size());
}

}  // namespace

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--quick")) options.quick = true;
        else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) options.seed = std::strtoull(argv[++i], nullptr, 0);
        else if (!std::strcmp(argv[i], "--plant") && i + 1 < argc) options.plants.units.insert(argv[++i]);
    }
    const char *suite = options.quick ? "test-inplace" : "test-inplace-long";
    std::printf("%s: seed %llu%s\n", suite, static_cast<unsigned long long>(options.seed),
                options.plants.units.empty() ? "" : ", planted defects");
    const auto wall = std::chrono::steady_clock::now();

    BoardConfig config;
    config.seed = options.seed;
    config.air.channel.seed = options.seed;
    Board board(argc, argv, config);

    std::vector<std::unique_ptr<UnitResult>> units;
    auto unit = [&](const char *name) -> UnitResult & {
        units.push_back(std::make_unique<UnitResult>(name));
        return *units.back();
    };
    UnitResult &link = unit("link");
    UnitResult &frontend = unit("frontend");
    UnitResult &fir = unit("fir");
    UnitResult &framesync = unit("framesync");
    UnitResult &estimator = unit("estimator");
    UnitResult &rotator = unit("rotator");
    UnitResult &carrier = unit("carrier");
    UnitResult &controller = unit("controller");
    UnitResult &unmixer = unit("unmixer");
    UnitResult &bytes = unit("bytes");
    UnitResult &deinterleaver = unit("deinterleaver");
    UnitResult &decoder = unit("decoder");
    UnitResult &transmit = unit("transmit");
    UnitResult &ingress = unit("ingress");
    UnitResult &egress = unit("egress");
    UnitResult &counters = unit("counters");
    UnitResult &coefficients = unit("coefficients");
    UnitResult &snapshot = unit("snapshot");

    inplace::EdgeWatch sys("clk_sys"), dac("clk_dac");
    if (!sys.found() || !dac.found()) {
        link.not_run("unit clocks", "dut.clk_sys or dut.clk_dac not public");
    }
    board.sim.add(&sys);
    board.sim.add(&dac);

    inplace::FrontEndCheck frontend_check(frontend, options.plants);
    inplace::FirCheck fir_check(fir, options.plants);
    inplace::FrameSyncCheck sync_check(framesync, options.plants);
    inplace::EstimatorCheck estimator_check(estimator, options.plants);
    inplace::RotatorCheck rotator_check[2] = {{rotator, options.plants, 0}, {rotator, options.plants, 1}};
    inplace::CarrierCheck carrier_check[2] = {{carrier, options.plants, 0}, {carrier, options.plants, 1}};
    inplace::ControllerCheck controller_check(controller, options.plants);
    inplace::ByteCheck byte_check(bytes, options.plants);
    inplace::FecCheck fec_check[2] = {{deinterleaver, decoder, options.plants, 0}, {deinterleaver, decoder, options.plants, 1}};
    inplace::TransmitCheck transmit_check(transmit, options.plants);
    inplace::IngressCheck ingress_check(ingress, options.plants, board.rgmii.frames());
    inplace::EgressCheck egress_check(egress, options.plants, board.sink.frames());
    inplace::HostCheck host_check(counters, coefficients, snapshot, options.plants);

    auto attach = [&](inplace::EdgeWatch &watch, inplace::ClockedCheck &check, bool usable, const std::string &missing,
                      UnitResult &result) {
        if (usable) watch.add(&check);
        else result.not_run("probes", "not found: " + missing);
    };
    attach(sys, frontend_check, frontend_check.usable(), frontend_check.missing(), frontend);
    attach(sys, fir_check, fir_check.usable(), fir_check.missing(), fir);
    attach(sys, sync_check, sync_check.usable(), sync_check.missing(), framesync);
    attach(sys, estimator_check, estimator_check.usable(), estimator_check.missing(), estimator);
    for (int s = 0; s < 2; ++s) {
        attach(sys, rotator_check[s], rotator_check[s].usable(), rotator_check[s].missing(), rotator);
        attach(sys, carrier_check[s], carrier_check[s].usable(), carrier_check[s].missing(), carrier);
        attach(sys, fec_check[s], fec_check[s].usable(), fec_check[s].missing(), decoder);
    }
    attach(sys, controller_check, controller_check.usable(), controller_check.missing(), controller);
    attach(sys, byte_check, byte_check.usable(), byte_check.missing(), bytes);
    attach(dac, transmit_check, transmit_check.usable(), transmit_check.missing(), transmit);
    attach(dac, ingress_check, ingress_check.usable(), ingress_check.missing(), ingress);
    attach(sys, egress_check, egress_check.usable(), egress_check.missing(), egress);
    attach(sys, host_check, host_check.usable(), host_check.missing(), counters);

    UnmixerReplay unmixer_replay;
    board.sim.add(&unmixer_replay);
    unmixer_replay.enabled = unmixer_replay.usable();
    if (!unmixer_replay.usable()) unmixer.not_run("probes", "not found: " + unmixer_replay.missing());

    // power-on and the first bank, as the receive document's host procedure loads it
    Checks setup("inplace-setup");
    setup.set_quiet_limit(20);
    board.bring_up(setup);
    {
        // the top-level testbench judges the first transfer; here the port must answer and every domain run
        const HostResult id = board.read(reg::ID);
        const HostResult resets = board.read(reg::RESET_STATUS);
        link.compared("bring-up");
        if (!id.ok() || id.data != kId || !resets.ok() || resets.data != 0)
            link.mismatch("bring-up", "ID 0x%08X, RESET_STATUS 0x%08X after power-on", id.data, resets.data);
    }
    std::vector<std::pair<int, uint32_t>> written;
    load_bank(board, link, 1, design_words(board.air.channel(), 30.0), written);
    link.compared("acquisition to tracking");
    const bool tracking = acquire(board, link, 10000 * kUs);

    // traffic of mixed lengths at about 300 Mb/s
    const Time traffic_start = board.sim.now();
    const Time traffic_span = (options.quick ? 1600 : 5000) * kUs;
    ingress_check.first_sent = 0;
    {
        static const int lengths[] = {64, 1518, 65, 127, 300, 128, 1000, 200, 90, 600, 1517, 64, 9216, 400, 70, 1200};
        Time t = traffic_start + 5 * kUs;
        int i = 0;
        while (t < traffic_start + traffic_span) {
            int length = lengths[i % 16];
            if (length == 9216 && options.quick && i > 16) length = 700;
            board.send(length, t, (i % 23) != 11);
            t += static_cast<Time>((length + 20) * 8 * kNs * 1000 / 300) + (i % 7) * 300 * kNs;
            ++i;
        }
    }

    // snapshot armed on the first uncorrectable codeword, then errors forced into both decoders
    const int post = 300;
    host_check.snapshot_source = 2;
    board.write(reg::SNAP_POST, post);
    board.write(reg::SNAP_CTRL, 0x1 | (2u << 2));
    board.sim.run_for(20 * kUs);
    std::vector<int> counts0 = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16};
    std::vector<int> counts1 = {8, 9, 12, 3};
    if (!options.quick) {
        counts0.insert(counts0.end(), {8, 9, 11, 13, 14, 15, 8, 7, 9, 16});
        counts1.insert(counts1.end(), {1, 8, 9, 10, 16});
    }
    for (int s = 0; s < 2; ++s) {
        const std::vector<int> &counts = s ? counts1 : counts0;
        // the first codeword of 9 errors comes more than a window (204.8 us) after ARM
        const int64_t base = fec_check[s].codewords_in + 30;
        for (size_t k = 0; k < counts.size(); ++k)
            fec_check[s].plan.push_back({base + 3 * static_cast<int64_t>(k) + s, counts[k]});
    }
    board.sim.run_for(400 * kUs);

    // second bank, designed for another noise level, swapped in while traffic runs
    load_bank(board, link, 0, design_words(board.air.channel(), 24.0), written);
    board.sim.run_for(100 * kUs);
    check_counters(board, host_check, counters, options);

    board.wait_rgmii_idle(traffic_start + traffic_span + 2000 * kUs);
    board.sim.run_for(400 * kUs);
    check_counters(board, host_check, counters, options);
    check_snapshot(board, host_check, snapshot, post, options);
    egress_check.finish();

    // coefficient port: the words the FIR saw are the words the host wrote, at the addresses it chose
    {
        const auto &seen = host_check.coefficient_writes;
        coefficients.compared("coefficient writes at the FIR port", written.size());
        if (seen.size() != written.size())
            coefficients.mismatch("coefficient writes at the FIR port", "%zu writes at the port, %zu by the host", seen.size(),
                                  written.size());
        for (size_t i = 0; i < std::min(seen.size(), written.size()); ++i) {
            uint32_t data = written[i].second;
            if (options.plants.has("coefficients") && i == 40) data ^= 0x10000;
            if (seen[i].first != written[i].first || seen[i].second != data)
                coefficients.mismatch("coefficient writes at the FIR port", "write %zu: port 0x%02X 0x%08X, host 0x%02X 0x%08X",
                                      i, seen[i].first, seen[i].second, written[i].first, data);
        }
    }

    // injected codewords: every one of 9 or more errors flagged and counted, every one of 8 or fewer corrected
    for (int s = 0; s < 2; ++s) {
        const inplace::FecCheck &f = fec_check[s];
        for (const auto &[errors, count] : f.injected_by_count) {
            const int flagged = f.flagged_by_count.count(errors) ? f.flagged_by_count.at(errors) : 0;
            const int corrected = f.corrected_by_count.count(errors) ? f.corrected_by_count.at(errors) : 0;
            decoder.compared("injected codewords decided by their error count", count);
            if (errors >= 9 && flagged != count)
                decoder.mismatch("injected codewords decided by their error count",
                                 "stream %d: %d of %d codewords with %d errors flagged uncorrectable", s, flagged, count, errors);
            if (errors <= 8 && corrected != count)
                decoder.mismatch("injected codewords decided by their error count",
                                 "stream %d: %d of %d codewords with %d errors corrected", s, corrected, count, errors);
            decoder.note("stream %d: %d codewords with %d forced errors, %d flagged, %d corrected", s, count, errors, flagged,
                         corrected);
        }
        decoder.note("stream %d: %lld codewords in, %lld out, %d uncorrectable out, %llu bytes forced, %d chain resets", s,
                     static_cast<long long>(f.codewords_in), static_cast<long long>(f.codewords_out), f.uncorrectable_out,
                     static_cast<unsigned long long>(f.injected_bytes), f.resets);
    }
    {
        int planned = 0;
        for (int s = 0; s < 2; ++s)
            for (const auto &[errors, count] : fec_check[s].injected_by_count) planned += count;
        decoder.require("injected codewords decided by their error count", options.quick ? 16 : 30);
        (void)planned;
        // the counter registers saw them too
        const auto &last = host_check.latches.empty() ? std::map<int, std::array<uint64_t, 33>>() : host_check.latches.back().sums;
        if (!last.empty()) {
            int flagged = 0;
            for (const auto &[errors, count] : fec_check[0].flagged_by_count) flagged += count;
            decoder.compared("uncorrectable codewords counted in RS_UNCORRECTABLE_0");
            if (last.at(0)[0x0D] != static_cast<uint64_t>(fec_check[0].uncorrectable_out) || flagged == 0)
                decoder.mismatch("uncorrectable codewords counted in RS_UNCORRECTABLE_0", "%llu at the port, %d out of stream 0",
                                 static_cast<unsigned long long>(last.at(0)[0x0D]), fec_check[0].uncorrectable_out);
        }
    }

    // unmixer replay of the top-level testbench
    if (unmixer_replay.usable()) {
        unmixer.compared("outputs y in strobe order", unmixer_replay.outputs);
        unmixer.compared("newest weights after every update", unmixer_replay.updates);
        unmixer.require("outputs y in strobe order", 5000);
        unmixer.require("newest weights after every update", 1000);
        for (const std::string &error : unmixer_replay.first_errors) unmixer.mismatch("outputs y in strobe order", "%s", error.c_str());
        if (unmixer_replay.output_mismatches || unmixer_replay.unexpected)
            unmixer.mismatch("outputs y in strobe order", "%llu outputs differ, %llu without a strobe",
                             static_cast<unsigned long long>(unmixer_replay.output_mismatches),
                             static_cast<unsigned long long>(unmixer_replay.unexpected));
        if (unmixer_replay.weight_mismatches)
            unmixer.mismatch("newest weights after every update", "%llu weight sets differ",
                             static_cast<unsigned long long>(unmixer_replay.weight_mismatches));
    }

    // figures of the run
    frontend.note("%llu outputs, %llu strobes, %llu frequency changes, at most %llu forks alive, fork cap reached %llu times",
                  static_cast<unsigned long long>(frontend_check.outputs), static_cast<unsigned long long>(frontend_check.strobes),
                  static_cast<unsigned long long>(frontend_check.frequency_changes),
                  static_cast<unsigned long long>(frontend_check.forks_peak),
                  static_cast<unsigned long long>(frontend_check.cap_reached));
    for (const auto &[what, delays] : frontend_check.switch_delays) {
        if (delays.empty()) continue;
        frontend.note("%s: %zu changes, %d to %d cycles", what.c_str(), delays.size(),
                      *std::min_element(delays.begin(), delays.end()), *std::max_element(delays.begin(), delays.end()));
    }
    fir.note("%llu outputs, %llu coefficient writes, %llu swaps", static_cast<unsigned long long>(fir_check.outputs),
             static_cast<unsigned long long>(fir_check.writes), static_cast<unsigned long long>(fir_check.swaps));
    framesync.note("%llu steps, %llu located strobes, %llu confirmations", static_cast<unsigned long long>(sync_check.steps),
                   static_cast<unsigned long long>(sync_check.locked_steps),
                   static_cast<unsigned long long>(sync_check.confirmations));
    estimator.note("%llu blocks, %llu with fine steps", static_cast<unsigned long long>(estimator_check.blocks),
                   static_cast<unsigned long long>(estimator_check.fine));
    for (int s = 0; s < 2; ++s)
        carrier.note("stream %d: %llu symbols (hold %llu, pilot %llu, decision %llu), %llu active, %llu lock changes", s,
                     static_cast<unsigned long long>(carrier_check[s].symbols),
                     static_cast<unsigned long long>(carrier_check[s].by_mode[0]),
                     static_cast<unsigned long long>(carrier_check[s].by_mode[1]),
                     static_cast<unsigned long long>(carrier_check[s].by_mode[2]),
                     static_cast<unsigned long long>(carrier_check[s].active),
                     static_cast<unsigned long long>(carrier_check[s].lock_changes));
    transmit.note("%llu frames, %llu takes compared, %d releases, %llu zero takes before pilot 0",
                  static_cast<unsigned long long>(transmit_check.frames), static_cast<unsigned long long>(transmit_check.samples),
                  transmit_check.releases, static_cast<unsigned long long>(transmit_check.leading_zeros));
    ingress.note("%llu air frames, %llu records", static_cast<unsigned long long>(ingress_check.pairs),
                 static_cast<unsigned long long>(ingress_check.records));
    egress.note("%llu pairs (%llu lost), %llu frames (%llu with TX_ER), %llu locks lost",
                static_cast<unsigned long long>(egress_check.pairs), static_cast<unsigned long long>(egress_check.lost),
                static_cast<unsigned long long>(egress_check.frames), static_cast<unsigned long long>(egress_check.aborted),
                static_cast<unsigned long long>(egress_check.locks_lost));
    for (const auto &[cycle, level] : host_check.los_edges)
        counters.note("loss_of_signal %s at clk_sys cycle %llu", level ? "rises" : "falls", static_cast<unsigned long long>(cycle));
    for (uint64_t cycle : host_check.los_pulses)
        counters.note("LOS_EVENTS increment (acq_events[0]) at clk_sys cycle %llu", static_cast<unsigned long long>(cycle));
    link.note("%s, %.3f ms of board time, %llu clk_sys cycles", tracking ? "tracking reached" : "no tracking",
              to_us(board.sim.now()) / 1000, static_cast<unsigned long long>(sys.cycles()));

    int passed = 0, failed = 0;
    uint64_t samples = 0;
    for (const auto &u : units) {
        u->report();
        passed += u->passed();
        failed += u->failed();
        samples += u->samples();
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("%s: %llu samples compared\n", suite, static_cast<unsigned long long>(samples));
    std::printf("%s: wall time %.1f s\n", suite, seconds);
    std::printf("%s: %d passed, %d failed\n", suite, passed, failed);
    return failed ? 1 : 0;
}
