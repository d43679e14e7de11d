// Host port cases: registers, first transfers after resets, CS_n timing, stopped clocks
#include <cstdio>
#include <cstdlib>

#include "Vtop_tb.h"
#include "cases.h"

namespace top {

namespace {

struct ResetValue {
    uint16_t address;
    uint32_t mask;
    uint32_t value;
    const char *name;
};

// Values once every domain is out of reset and the DAC gearbox runs
const ResetValue kResetValues[] = {
    {reg::ID, 0xFFFFFFFF, 0x42524D01, "ID"},
    {reg::FEATURES, 0xFFFFFFFF, 0x00100010, "FEATURES"},
    {reg::HOST_STATUS, 0x00000003, 0x00000001, "HOST_STATUS"},
    {reg::RESET_CTRL, 0xFFFFFFFF, 0, "RESET_CTRL"},
    {reg::RESET_STATUS, 0xFFFFFFFF, 0, "RESET_STATUS"},
    {reg::RESET_CAUSE, 0x00000001, 0x00000001, "RESET_CAUSE"},
    {reg::CLOCK_STATUS, 0x0000001F, 0x0000001F, "CLOCK_STATUS"},
    {reg::IRQ_ENABLE, 0xFFFFFFFF, 0, "IRQ_ENABLE"},
    {reg::CONTROL_LINES, 0xFFFFFFFF, 0x00000008, "CONTROL_LINES"},
    {reg::MDIO_CTRL, 0xFFFFFFFF, 0, "MDIO_CTRL"},
    {reg::MDIO_DATA, 0xFFFFFFFF, 0, "MDIO_DATA"},
    {reg::COUNTER_CTRL, 0xFFFFFFFF, 0, "COUNTER_CTRL"},
    {reg::ACQ_CTRL, 0xFFFFFFFF, 0, "ACQ_CTRL"},
    {reg::RLS_K, 0xFFFFFFFF, 0x00000006, "RLS_K"},
    {reg::RLS_EXP, 0xFFFFFFFF, 0x00000A06, "RLS_EXP"},
    {reg::RLS_FLOOR, 0xFFFFFFFF, 0x00000400, "RLS_FLOOR"},
    {reg::CARRIER_GAIN, 0xFFFFFFFF, 0x00006887, "CARRIER_GAIN"},
    {reg::CARRIER_LOCK, 0xFFFFFFFF, 0x06400500, "CARRIER_LOCK"},
    {reg::FIR_ADDR, 0xFFFFFFFF, 0, "FIR_ADDR"},
    {reg::FIR_SWAP, 0xFFFFFFFF, 0, "FIR_SWAP"},
    {reg::FIR_STATUS, 0x00000003, 0, "FIR_STATUS"},
    {reg::DESKEW_ADC0 + 0, 0xFFFFFFFF, 0, "DESKEW_ADC0_0"},
    {reg::DESKEW_ADC0 + 4, 0xFFFFFFFF, 0, "DESKEW_ADC0_4"},
    {reg::DESKEW_ADC1 + 0, 0xFFFFFFFF, 0, "DESKEW_ADC1_0"},
    {reg::DESKEW_ADC1 + 4, 0xFFFFFFFF, 0, "DESKEW_ADC1_4"},
    {reg::SNAP_CTRL, 0xFFFFFFFF, 0, "SNAP_CTRL"},
    {reg::SNAP_POST, 0xFFFFFFFF, 0x00002000, "SNAP_POST"},
    {reg::SNAP_STATUS, 0xFFFFFFFF, 0, "SNAP_STATUS"},
    {reg::STATUS, 0x00000300, 0x00000300, "STATUS (RGMII link, DAC gearbox)"},
    {reg::ADC0_STATUS, 0x00000001, 0x00000001, "ADC0_STATUS word lock"},
    {reg::ADC1_STATUS, 0x00000001, 0x00000001, "ADC1_STATUS word lock"},
    {reg::ADC0_TAP, 0xFFFFFFFF, 0, "ADC0_TAP_0"},
    {reg::DAC_STATUS, 0xFFFFFFFF, 0x00000001, "DAC_STATUS"},
    {reg::DAC_TRIM, 0xFFFFFFFF, 0, "DAC_TRIM"},
    {reg::RGMII_STATUS, 0x0000000F, 0x0000000D, "RGMII_STATUS"},
};

// Registers the CS_n test writes, with a field mask
struct Scratch {
    uint16_t address;
    uint32_t mask;
};
const Scratch kScratch[] = {{reg::RLS_FLOOR, 0xFFFF}, {reg::MDIO_DATA, 0xFFFF}};

}  // namespace

int case_host(const CaseOptions &options) {
    Checks checks("top-host");
    Board board(options.argc, options.argv, board_config(options));
    board.bring_up(checks);
    Vtop_tb *pins = board.sim.pins();

    // wait for word lock and the phase tracker before the status reads
    board.sim.run_for(5 * kUs);
    const uint32_t id = options.plant == "host-id" ? kId + 1 : kId;
    for (const ResetValue &entry : kResetValues) {
        const uint32_t value = entry.address == reg::ID ? id : entry.value;
        board.expect_value(checks, entry.address, entry.mask, value, entry.name);
    }
    board.expect_value(checks, reg::TRACKER_STATUS, 1, 1, "TRACKER_STATUS locked");

    // both FIR banks after power-on: tap 8 at 1.0, auto-increment through both branches, bank bit kept
    for (int bank = 0; bank < 2; ++bank) {
        board.write(reg::FIR_ADDR, static_cast<uint32_t>(bank << 5));
        int wrong = 0;
        for (int word = 0; word < 32; ++word) {
            const HostResult r = board.read(reg::FIR_DATA);
            const uint32_t expected = (word % 16) == 8 ? 0x00004000 : 0;
            if (!r.ok() || r.data != expected) {
                if (wrong++ < 4)
                    checks.fail("bank %d word %d reads 0x%08X with status 0x%02X", bank, word, r.data, r.status);
            }
        }
        checks.check(wrong == 0, "bank %d: %d coefficient words differ from the power-on contents", bank, wrong);
        board.expect_value(checks, reg::FIR_ADDR, 0x3F, static_cast<uint32_t>(bank << 5),
                           "FIR_ADDR after 32 reads (wrapped, bank kept)");
    }

    // unmapped addresses end with code 3 and zero data
    for (uint16_t address : {uint16_t(0x00FF), uint16_t(0x0011), uint16_t(0x0107), uint16_t(0x0140),
                             uint16_t(0x0200), uint16_t(0x7FFF)}) {
        const HostResult r = board.read(address);
        checks.check(r.done() && r.error() && r.code() == 3 && r.data == 0,
                     "unmapped 0x%04X reads status 0x%02X data 0x%08X, expected code 3", address, r.status, r.data);
    }

    // RW fields read back, WO reads zero
    for (const auto &[address, value, name] : {std::tuple<uint16_t, uint32_t, const char *>{reg::RLS_FLOOR, 0x1234, "RLS_FLOOR"},
                                               {reg::MDIO_DATA, 0xBEEF, "MDIO_DATA"},
                                               {reg::SNAP_POST, 0x0123, "SNAP_POST"},
                                               {reg::DESKEW_ADC1 + 2, 0x11, "DESKEW_ADC1_2"}}) {
        board.expect_write(checks, address, value, name);
        board.expect_value(checks, address, 0xFFFFFFFF, value, name);
    }
    board.expect_write(checks, reg::DESKEW_ADC1 + 2, 0, "DESKEW_ADC1_2");
    board.expect_write(checks, reg::RLS_FLOOR, 0x400, "RLS_FLOOR");
    board.expect_write(checks, reg::SNAP_POST, 0x2000, "SNAP_POST");
    board.expect_value(checks, reg::ADC1_STATUS, 1, 1, "ADC1 word lock after its taps moved and returned");

    // RLS_K above the range reads back as 8
    board.write(reg::RLS_K, 9);
    board.expect_value(checks, reg::RLS_K, 0xF, 8, "RLS_K written 9");
    board.write(reg::RLS_K, 6);

    // out-of-range write: code 5 in HOST_STATUS, nothing written, interrupt while enabled
    board.expect_write(checks, reg::IRQ_ENABLE, 0x80, "IRQ_ENABLE");
    checks.check(pins->host_irq_n == 1, "host_irq_n high before the failed write");
    board.write(reg::RLS_EXP, 0x00001006);
    {
        const HostResult r = board.read(reg::HOST_STATUS);
        checks.check(r.ok() && (r.data & 2) && ((r.data >> 2) & 7) == 5 && (r.data >> 16) == reg::RLS_EXP,
                     "HOST_STATUS after e_limit 16 reads 0x%08X, expected WRITE_ERROR, code 5, address 0x0022", r.data);
    }
    board.expect_value(checks, reg::RLS_EXP, 0xFFFFFFFF, 0x00000A06, "RLS_EXP after the refused write");
    board.expect_value(checks, reg::IRQ_STATUS, 0x80, 0x80, "IRQ_STATUS host write error");
    checks.check(pins->host_irq_n == 0, "host_irq_n low with the write error enabled");
    board.write(reg::CARRIER_GAIN, 0x0000D887);
    {
        const HostResult r = board.read(reg::HOST_STATUS);
        checks.check(r.ok() && (r.data & 2) && ((r.data >> 16) == reg::RLS_EXP),
                     "HOST_STATUS keeps the first failed write (0x%08X)", r.data);
    }
    board.expect_value(checks, reg::CARRIER_GAIN, 0xFFFFFFFF, 0x00006887, "CARRIER_GAIN after a gain of 13");
    board.write(reg::SNAP_POST, 0);
    board.expect_value(checks, reg::SNAP_POST, 0xFFFFFFFF, 0x00002000, "SNAP_POST after 0");
    board.write(reg::HOST_STATUS, 2);
    board.write(reg::IRQ_STATUS, 0x80);
    board.expect_value(checks, reg::HOST_STATUS, 2, 0, "HOST_STATUS WRITE_ERROR cleared");
    board.expect_value(checks, reg::IRQ_STATUS, 0x80, 0, "IRQ_STATUS bit 7 cleared");
    checks.check(pins->host_irq_n == 1, "host_irq_n high again");
    board.write(reg::IRQ_ENABLE, 0);

    // control lines; the PHY and DAC resets stay low for 10 ms after power-on
    board.expect_write(checks, reg::CONTROL_LINES, 0x0000001B, "CONTROL_LINES");
    board.sim.run_for(100 * kNs);
    checks.check(pins->adc_pdn == 3 && pins->dac_txen == 1, "adc_pdn %d dac_txen %d with CONTROL_LINES 0x1B",
                 pins->adc_pdn, pins->dac_txen);
    board.expect_write(checks, reg::CONTROL_LINES, 0, "CONTROL_LINES");
    board.sim.run_for(100 * kNs);
    checks.check(pins->adc_pdn == 0 && pins->dac_txen == 0, "adc_pdn %d dac_txen %d with CONTROL_LINES 0",
                 pins->adc_pdn, pins->dac_txen);
    board.expect_write(checks, reg::CONTROL_LINES, 8, "CONTROL_LINES");
    checks.check(pins->eth_rst_n == 0 && pins->dac_reset_n == 0,
                 "eth_rst_n %d and dac_reset_n %d held low within 10 ms of power-on", pins->eth_rst_n,
                 pins->dac_reset_n);
    checks.check((pins->led & 4) != 0, "led[2] shows the RGMII receive link (led 0x%X)", pins->led);

    // MDIO: a write and a read as Clause 22 frames, START refused while busy
    {
        board.expect_write(checks, reg::MDIO_DATA, 0xBEEF, "MDIO_DATA");
        board.write(reg::MDIO_CTRL, (1u << 16) | (3u << 5) | 4u);
        const HostResult busy = board.read(reg::MDIO_CTRL);
        checks.check(busy.ok() && (busy.data >> 31), "MDIO_CTRL BUSY after START (0x%08X)", busy.data);
        board.write(reg::MDIO_CTRL, (1u << 16) | (3u << 5) | 5u);
        const HostResult refused = board.read(reg::HOST_STATUS);
        checks.check(refused.ok() && (refused.data & 2) && ((refused.data >> 2) & 7) == 4,
                     "START while BUSY refused with code 4 (HOST_STATUS 0x%08X)", refused.data);
        board.write(reg::HOST_STATUS, 2);
        board.write(reg::IRQ_STATUS, 0x80);
        auto wait_idle = [&board]() {
            const Time limit = board.sim.now() + 100 * kUs;
            while (board.sim.now() < limit) {
                const HostResult r = board.read(reg::MDIO_CTRL);
                if (r.ok() && !(r.data >> 31)) return true;
                board.sim.run_for(2 * kUs);
            }
            return false;
        };
        checks.check(wait_idle(), "MDIO write done within 100 us");
        board.write(reg::MDIO_CTRL, (1u << 16) | (1u << 10) | (3u << 5) | 5u);
        checks.check(wait_idle(), "MDIO read done within 100 us");
        board.expect_value(checks, reg::MDIO_DATA, 0xFFFF, MdioPhy::value(3, 5), "MDIO_DATA after the read");
        const auto &seen = board.mdio.transactions();
        checks.check(seen.size() == 2, "%zu MDIO frames at the PHY, expected 2", seen.size());
        if (seen.size() >= 1)
            checks.check(!seen[0].read && seen[0].phy == 3 && seen[0].reg == 4 && seen[0].data == 0xBEEF &&
                             seen[0].turnaround_ok && seen[0].preamble >= 32,
                         "MDIO write frame: %s phy %d reg %d data 0x%04X turnaround %s preamble %d",
                         seen[0].read ? "read" : "write", seen[0].phy, seen[0].reg, seen[0].data,
                         yes(seen[0].turnaround_ok), seen[0].preamble);
        if (seen.size() >= 2)
            checks.check(seen[1].read && seen[1].phy == 3 && seen[1].reg == 5 && seen[1].preamble >= 32,
                         "MDIO read frame: %s phy %d reg %d preamble %d", seen[1].read ? "read" : "write", seen[1].phy,
                         seen[1].reg, seen[1].preamble);
        if (board.mdio.mdc_edges > 64) {
            const double period = to_ns(board.mdio.last_rise - board.mdio.first_rise) / (board.mdio.mdc_edges - 1);
            checks.note("MDC period about %.0f ns over %lld rising edges", period, static_cast<long long>(board.mdio.mdc_edges));
        }
        board.write(reg::MDIO_DATA, 0);
    }

    // the device drives qspi_io only from edge 22 of a read
    checks.check(board.host.driven_early == 0, "%llu reads with qspi_io driven before edge 22",
                 static_cast<unsigned long long>(board.host.driven_early));
    checks.note("%llu QSPI commands, %.1f us simulated", static_cast<unsigned long long>(board.host.commands),
                to_us(board.sim.now()));
    return checks.report();
}

int case_host_first(const CaseOptions &options) {
    Checks checks("top-host-first");
    Board board(options.argc, options.argv, board_config(options));

    // power-on: with the probes, every refused command was decoded while the port was in reset
    const bool probes = sweep_probes(board, 5);
    board.watch.enabled = probes;
    board.bring_up(checks);
    if (probes) {
        Time release = -1;
        for (const SysEdge &edge : board.watch.edges)
            if (edge.rst_host == 0 && release < 0) release = edge.time;
        checks.check(release >= 0 && board.port_up > release - 40 * kNs,
                     "first answered transfer handed over at %.3f us, port out of reset at %.3f us", to_us(board.port_up),
                     to_us(release));
        checks.check(release >= 0 && board.port_up < release + 1000 * kNs,
                     "first answered transfer is the first one handed over after the release");
    } else {
        checks.not_run("power-on release against the first answered transfer", "rst_host probe not found");
    }
    board.watch.enabled = false;
    board.watch.edges.clear();

    // HOST and SYS pulses: reads swept across the end of the 16-cycle pulse
    for (const auto &[bit, label, domain] : {std::tuple<uint32_t, const char *, int>{2, "HOST pulse", 5},
                                             {1, "SYS pulse", 4}}) {
        ReleaseSweep sweep;
        sweep.label = label;
        sweep.domain_bit = domain;
        sweep.guess = 180 * kNs;
        sweep.trials = options.quick ? 12 : 24;
        sweep.first_request = 3;
        const uint32_t reset_bit = bit;
        auto trigger = [&board, reset_bit]() {
            const HostResult r = board.write(reg::RESET_CTRL, reset_bit);
            return r.handover;
        };
        auto access = [&board](Time when) { return read_access(board, reg::ID, 0xFFFFFFFF, kId, when); };
        const auto trials = sweep_release(board, checks, sweep, trigger, access);
        classify_reads(checks, sweep, trials, sweep_probes(board, domain));
        // one more pulse with nothing in the way, then RESET_SEEN
        board.write(reg::RESET_CTRL, reset_bit);
        board.sim.run_for(2 * kUs);
        const HostResult seen = board.read(reg::HOST_STATUS);
        checks.check(seen.ok() && (seen.data & 1), "RESET_SEEN set after the %s (HOST_STATUS 0x%08X)", label, seen.data);
        board.write(reg::HOST_STATUS, 1);
        board.expect_value(checks, reg::HOST_STATUS, 1, 0, "RESET_SEEN cleared");
        const HostResult cause = board.read(reg::RESET_CAUSE);
        const uint32_t cause_bit = bit == 2 ? (1u << 3) : (1u << 2);
        checks.check(cause.ok() && (cause.data & cause_bit), "RESET_CAUSE 0x%08X records the %s", cause.data, label);
        board.write(reg::RESET_CAUSE, cause_bit);
    }

    // control registers survive a SYS reset, counters do not
    board.expect_write(checks, reg::RLS_FLOOR, 0x0777, "RLS_FLOOR");
    board.write(reg::RESET_CTRL, 1);
    board.sim.run_for(2 * kUs);
    board.expect_value(checks, reg::RLS_FLOOR, 0xFFFFFFFF, 0x0777, "RLS_FLOOR kept through a SYS reset");
    board.write(reg::RLS_FLOOR, 0x400);

    // CS_n 5 and 10 ns after the last SCK edge, at eight phases against clk_sys, SCK stopped after
    int lost = 0, index = 0;
    for (int phase = 0; phase < 8; ++phase) {
        for (Time hold : {5 * kNs, 10 * kNs}) {
            const Scratch &scratch = kScratch[index % 2];
            const uint32_t value = (0x1357u * (index + 1)) & scratch.mask;
            board.host.hold = hold;
            board.host.stop_sck_after = true;
            const Time base = (board.sim.now() / (8 * kNs) + 100) * 8 * kNs;
            board.host.start_at(base + phase * kNs, true);
            board.write(scratch.address, value);
            board.host.hold = 10 * kNs;
            board.host.stop_sck_after = false;
            board.sim.run_for(200 * kNs);
            const HostResult r = board.read(scratch.address);
            if (!r.ok() || (r.data & scratch.mask) != value) {
                if (lost++ < 4)
                    checks.fail("write with CS_n %lld ns after the last SCK edge at phase %d reads back 0x%08X "
                                "(status 0x%02X), expected 0x%08X",
                                static_cast<long long>(hold / kNs), phase, r.data, r.status, value);
            }
            ++index;
        }
    }
    checks.check(lost == 0, "%d of 16 writes with short tCSH lost", lost);
    const HostResult status = board.read(reg::HOST_STATUS);
    checks.check(status.ok() && !(status.data & 2), "no write error after the CS_n writes (HOST_STATUS 0x%08X)",
                 status.data);
    board.write(reg::RLS_FLOOR, 0x400);
    board.write(reg::MDIO_DATA, 0);
    return checks.report();
}

int case_r9(const CaseOptions &options) {
    Checks checks("top-r9");
    Board board(options.argc, options.argv, board_config(options));
    board.bring_up(checks);
    board.sim.run_for(5 * kUs);

    // ADC0 clock stops at edge 6 or 8 of a read of its status
    for (int stop_edge : {6, 8}) {
        board.host.on_edge = [&board, stop_edge](int edge) {
            if (edge == stop_edge) board.air.stop_adc(0, true);
        };
        const HostResult stopped = board.read(reg::ADC0_STATUS);
        board.host.on_edge = nullptr;
        checks.check(stopped.done() && stopped.error() && stopped.code() == 2 && stopped.data == 0,
                     "ADC0 read with its clock stopped at edge %d: status 0x%02X data 0x%08X, expected code 2",
                     stop_edge, stopped.status, stopped.data);
        const HostResult next = board.read(reg::ID);
        checks.check(next.ok() && next.data == kId, "read of ID right after: status 0x%02X data 0x%08X", next.status,
                     next.data);
        board.expect_value(checks, reg::DAC_STATUS, 1, 1, "DAC_STATUS through its bridge");
        board.expect_value(checks, reg::RGMII_STATUS, 0xF, 0xD, "RGMII_STATUS through its bridge");

        // once the loss is seen the domain is in reset: code 1
        board.sim.run_for(2 * kUs);
        const HostResult lost = board.read(reg::ADC0_STATUS);
        checks.check(lost.done() && lost.error() && lost.code() == 1,
                     "ADC0 read after the loss is seen: status 0x%02X, expected code 1", lost.status);
        board.expect_value(checks, reg::RESET_STATUS, 0x3C, 0x04, "RESET_STATUS with ADC0 stopped");
        board.expect_value(checks, reg::CLOCK_STATUS, 1, 0, "CLOCK_STATUS clk_adc0 absent");
        board.expect_value(checks, reg::CLOCK_LOSS, 1, 1, "CLOCK_LOSS clk_adc0");
        board.expect_value(checks, reg::RESET_CAUSE, 1u << 4, 1u << 4, "RESET_CAUSE ADC0 clock lost");
        board.expect_value(checks, reg::IRQ_STATUS, 1u << 2, 1u << 2, "IRQ_STATUS clock lost");
        checks.check((board.sim.pins()->led & 8) != 0, "led[3] shows the lost clock");

        // the clock returns: released after 10 us of presence and the restart
        board.air.stop_adc(0, false);
        const Time back = board.sim.now();
        uint32_t state = 0x04;
        while (board.sim.now() < back + 60 * kUs) {
            const HostResult s = board.read(reg::RESET_STATUS);
            state = s.ok() ? s.data : 0xFF;
            if (!(state & 0x04)) break;
            board.sim.run_for(1 * kUs);
        }
        checks.check(!(state & 0x04), "ADC0 out of reset %.1f us after its clock returned", to_us(board.sim.now() - back));
        checks.note("ADC0 out of reset %.1f us after its clock returned", to_us(board.sim.now() - back));
        board.sim.run_for(2 * kUs);
        board.expect_value(checks, reg::ADC0_STATUS, 1, 1, "ADC0 word lock after the restart");
        board.write(reg::CLOCK_LOSS, 0xF);
        board.write(reg::IRQ_STATUS, 0xFF);
        board.expect_value(checks, reg::CLOCK_LOSS, 0xF, 0, "CLOCK_LOSS cleared");
    }
    board.latch_counters(checks);
    {
        const uint32_t losses = board.latched(checks, reg::CLOCK_LOSS_ADC0, "CLOCK_LOSS_ADC0");
        checks.check(losses == 2, "CLOCK_LOSS_ADC0 counts %u losses, expected 2", losses);
    }

    // a register read in the first cycle after the clock-loss release of each converter and RGMII domain
    struct Domain {
        const char *label;
        int bit;
        uint16_t address;
        uint32_t mask, value;
        std::function<void(bool)> stop;
    };
    const Domain domains[] = {
        {"ADC0 clock-loss release", 0, reg::ADC0_STATUS, 0, 0, [&board](bool s) { board.air.stop_adc(0, s); }},
        {"ADC1 clock-loss release", 1, reg::ADC1_STATUS, 0, 0, [&board](bool s) { board.air.stop_adc(1, s); }},
        {"DAC clock-loss release", 2, reg::DAC_STATUS, 0, 0, [&board](bool s) { board.dac_clk.stop(s); }},
        {"RGMII clock-loss release", 3, reg::RGMII_STATUS, 0, 0, [&board](bool s) { board.rgmii.stop_clock(s); }},
    };
    for (const Domain &domain : domains) {
        ReleaseSweep sweep;
        sweep.label = domain.label;
        sweep.domain_bit = domain.bit;
        sweep.guess = 12 * kUs;
        sweep.trials = options.quick ? 10 : 20;
        sweep.step = options.quick ? 4 * kNs : 2 * kNs;
        auto trigger = [&board, &domain]() {
            domain.stop(true);
            board.sim.run_for(3 * kUs);
            domain.stop(false);
            return board.sim.now();
        };
        auto access = [&board, &domain](Time when) {
            return read_access(board, domain.address, domain.mask, domain.value, when);
        };
        const auto trials = sweep_release(board, checks, sweep, trigger, access);
        classify_reads(checks, sweep, trials, sweep_probes(board, domain.bit));
    }
    board.sim.run_for(20 * kUs);
    board.expect_value(checks, reg::RESET_STATUS, 0xFFFFFFFF, 0, "RESET_STATUS after the clock-loss sweeps");
    board.expect_value(checks, reg::DAC_STATUS, 1, 1, "DAC gearbox started again");
    return checks.report();
}

}  // namespace top

namespace top {

// The snapshot window holds the pairs where both sample FIFOs are read, so it must show the ADC samples
// that the bench sent, in order and unchanged, through lanes, deserializers, gearboxes and FIFOs
int case_adc(const CaseOptions &options) {
    Checks checks("top-adc");
    Board board(options.argc, options.argv, board_config(options));
    board.air.keep_history = true;
    board.bring_up(checks);
    board.sim.run_for(10 * kUs);
    const int pairs = options.quick ? 48 : 400;
    board.expect_write(checks, reg::SNAP_POST, static_cast<uint32_t>(pairs), "SNAP_POST");
    board.write(reg::SNAP_CTRL, 1);
    board.expect_value(checks, reg::SNAP_STATUS, 7, 1, "SNAP_STATUS armed");
    board.sim.run_for(5 * kUs);
    board.write(reg::SNAP_CTRL, 2);
    uint32_t status = 0;
    const Time asked = board.sim.now();
    while (board.sim.now() < asked + 100 * kUs) {
        status = board.read(reg::SNAP_STATUS).data;
        if (status & 4) break;
        board.sim.run_for(2 * kUs);
    }
    checks.check((status & 7) == 6, "SNAP_STATUS 0x%08X after the trigger, expected TRIGGERED and DONE", status);

    // pairs read from the sample FIFOs over 10 us, where the probes reach them
    const Probe clock = find_probe({"TOP.top_tb.dut.clk_sys", "top_tb.dut.clk_sys"});
    const Probe valid = find_probe({"TOP.top_tb.dut.pair_valid", "top_tb.dut.pair_valid"});
    const Probe ready = find_probe({"TOP.top_tb.dut.pair_ready", "top_tb.dut.pair_ready"});
    if (clock.found() && valid.found() && ready.found()) {
        int64_t reads = 0, offered = 0;
        uint64_t last = 0;
        const Time until = board.sim.now() + 10 * kUs;
        while (board.sim.now() < until) {
            board.sim.run_for(4 * kNs);
            const uint64_t level = clock.read();
            if (level && !last) {
                offered += valid.read() != 0;
                reads += valid.read() && ready.read();
            }
            last = level;
        }
        checks.note("sample FIFO pairs over 10 us: %lld offered, %lld read (80 MS/s gives 800)",
                    static_cast<long long>(offered), static_cast<long long>(reads));
    }
    const uint32_t start = (status >> 16) & 0x3FFF;
    board.expect_value(checks, reg::IRQ_STATUS, 1u << 5, 1u << 5, "IRQ_STATUS snapshot done");

    std::vector<bedrock::Cx> window[2];
    int refused = 0;
    for (int i = 16384 - pairs; i < 16384; ++i) {
        const uint32_t a = (start + static_cast<uint32_t>(i)) % 16384;
        for (int b = 0; b < 2; ++b) {
            const HostResult r = board.read(static_cast<uint16_t>(0x8000 + 2 * a + b));
            if (!r.ok()) ++refused;
            const int32_t re = static_cast<int16_t>(r.data & 0xFFFF), im = static_cast<int16_t>(r.data >> 16);
            window[b].push_back({re, im});
        }
    }
    checks.check(refused == 0, "%d snapshot reads refused", refused);

    // find the window in what the ADCs sent
    int64_t offset[2] = {-1, -1};
    for (int b = 0; b < 2; ++b) {
        const std::vector<bedrock::Cx> &sent = board.air.history[b];
        for (size_t m = 0; m + window[b].size() <= sent.size() && offset[b] < 0; ++m) {
            bool same = true;
            for (size_t i = 0; i < window[b].size() && same; ++i) same = sent[m + i] == window[b][i];
            if (same) offset[b] = static_cast<int64_t>(m);
        }
        checks.check(offset[b] >= 0, "branch %d: %zu snapshot pairs found in order among the %zu ADC samples sent", b,
                     window[b].size(), sent.size());
    }
    if (offset[0] >= 0 && offset[1] >= 0)
        checks.check(std::llabs(offset[0] - offset[1]) <= 2, "branch skew of %lld samples in the snapshot",
                     static_cast<long long>(offset[1] - offset[0]));
    if (offset[0] >= 0) {
        // how late the trigger pair was against the time the host asked
        checks.note("snapshot pairs are samples %lld to %lld of branch 0, skew %lld", static_cast<long long>(offset[0]),
                    static_cast<long long>(offset[0] + pairs - 1), static_cast<long long>(offset[1] - offset[0]));
    }
    const uint32_t errors0 = board.expect_read(checks, reg::ADC0_FRAME_ERRORS, "ADC0_FRAME_ERRORS");
    const uint32_t errors1 = board.expect_read(checks, reg::ADC0_FRAME_ERRORS + 0x10, "ADC1_FRAME_ERRORS");
    checks.check((errors0 & 0xFFFF) == 0 && (errors1 & 0xFFFF) == 0, "FCO frame errors %u and %u", errors0 & 0xFFFF,
                 errors1 & 0xFFFF);
    board.latch_counters(checks);
    checks.check(board.latched(checks, reg::SAMPLE_OVERFLOWS, "SAMPLE_OVERFLOWS") == 0, "no sample FIFO overflow");
    return checks.report();
}

}  // namespace top
