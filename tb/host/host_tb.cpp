// Host block testbench: register kinds, first transfers after resets, CS_n timing,
// stopped domain clocks, domains in reset, bus timeout, FIR banks, counters,
// RLS_K, snapshot buffer, MDIO and the read round trip
#include "bench.h"

#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

using namespace host_tb;

namespace {

// register addresses
constexpr uint16_t ID = 0x0000;
constexpr uint16_t FEATURES = 0x0001;
constexpr uint16_t STATUS = 0x0002;
constexpr uint16_t HOST_STATUS = 0x0003;
constexpr uint16_t RESET_CTRL = 0x0004;
constexpr uint16_t RESET_STATUS = 0x0005;
constexpr uint16_t RESET_CAUSE = 0x0006;
constexpr uint16_t CLOCK_STATUS = 0x0007;
constexpr uint16_t CLOCK_LOSS = 0x0008;
constexpr uint16_t IRQ_STATUS = 0x0009;
constexpr uint16_t IRQ_ENABLE = 0x000A;
constexpr uint16_t CONTROL_LINES = 0x000B;
constexpr uint16_t MDIO_CTRL = 0x000C;
constexpr uint16_t MDIO_DATA = 0x000D;
constexpr uint16_t COUNTER_CTRL = 0x0010;
constexpr uint16_t ACQ_CTRL = 0x0020;
constexpr uint16_t RLS_K = 0x0021;
constexpr uint16_t RLS_EXP = 0x0022;
constexpr uint16_t RLS_FLOOR = 0x0023;
constexpr uint16_t CARRIER_GAIN = 0x0024;
constexpr uint16_t CARRIER_LOCK = 0x0025;
constexpr uint16_t ACQ_STATUS = 0x0026;
constexpr uint16_t FIR_ADDR = 0x0030;
constexpr uint16_t FIR_DATA = 0x0031;
constexpr uint16_t FIR_SWAP = 0x0032;
constexpr uint16_t FIR_STATUS = 0x0033;
constexpr uint16_t DESKEW_ADC0 = 0x0040;
constexpr uint16_t DESKEW_ADC1 = 0x0048;
constexpr uint16_t ETH_IN_FRAMES = 0x0080;
constexpr uint16_t ETH_OUT_FRAMES = 0x0085;
constexpr uint16_t RS_CORRECTED_0 = 0x008B;
constexpr uint16_t RLS_UPDATES = 0x008F;
constexpr uint16_t LOS_EVENTS = 0x0093;
constexpr uint16_t CLOCK_LOSS_ADC0 = 0x009A;
constexpr uint16_t SAMPLE_OVERFLOWS = 0x009E;
constexpr uint16_t ETH_OUT_CUT = 0x009F;
constexpr uint16_t FORMAT_ERRORS = 0x00A0;
constexpr uint16_t TX_RESTARTS = 0x00A1;
constexpr uint16_t TX_PHASE_ERRORS = 0x00A2;
constexpr uint16_t TX_BYTE_ERRORS = 0x00A3;
constexpr uint16_t SNAP_CTRL = 0x00C0;
constexpr uint16_t SNAP_POST = 0x00C1;
constexpr uint16_t SNAP_STATUS = 0x00C2;
constexpr uint16_t ADC0_STATUS = 0x0100;
constexpr uint16_t ADC0_TAP = 0x0101;
constexpr uint16_t ADC0_FRAME_ERRORS = 0x0106;
constexpr uint16_t ADC1_STATUS = 0x0110;
constexpr uint16_t ADC1_TAP = 0x0111;
constexpr uint16_t DAC_STATUS = 0x0120;
constexpr uint16_t INGRESS_LEVEL = 0x0121;
constexpr uint16_t DAC_TRIM = 0x0124;
constexpr uint16_t RGMII_STATUS = 0x0130;
constexpr uint16_t WINDOW = 0x8000;

constexpr int kCodeReset = 1;
constexpr int kCodeTimeout = 2;
constexpr int kCodeUnmapped = 3;
constexpr int kCodeBusy = 4;
constexpr int kCodeRange = 5;

// the domain models' registers after their reset
const uint16_t kDomainRegister[4] = {ADC0_STATUS, ADC1_STATUS, DAC_STATUS, RGMII_STATUS};
const uint32_t kDomainValue[4] = {0x25, 0x23, 0x01, 0x0D};
const char *const kDomainName[4] = {"clk_adc0", "clk_adc1", "clk_dac", "clk_eth_rx"};
const ClockId kDomainClock[4] = {kClkAdc0, kClkAdc1, kClkDac, kClkEthRx};

bool ok(const Answer &answer) {
    return answer.drive_ok && answer.status == kDone;
}

bool refused(const Answer &answer, int code) {
    return answer.drive_ok && answer.status == (kDone | kError | (code << 3)) && answer.data == 0;
}

void expect_read(Counter &c, Bench &b, uint16_t address, uint32_t expected, const char *what) {
    const Answer answer = b.read(address);
    c.check(ok(answer) && answer.data == expected, "%s: read 0x%04x gave status 0x%02x data 0x%08x, expected 0x%08x",
            what, address, answer.status, answer.data, expected);
}

void expect_refused(Counter &c, Bench &b, uint16_t address, int code, const char *what) {
    const Answer answer = b.read(address);
    c.check(refused(answer, code), "%s: read 0x%04x gave status 0x%02x data 0x%08x, expected code %d",
            what, address, answer.status, answer.data, code);
}

// a write, then HOST_STATUS for its result, cleared again after a failure
void expect_write(Counter &c, Bench &b, uint16_t address, uint32_t data, int code, const char *what) {
    b.write(address, data);
    const Answer status = b.read(HOST_STATUS);
    const uint32_t error = (status.data >> 1) & 1;
    const uint32_t recorded = (status.data >> 2) & 7;
    const uint32_t at = status.data >> 16;
    if (code == 0) {
        c.check(ok(status) && error == 0, "%s: write 0x%08x to 0x%04x failed, HOST_STATUS 0x%08x", what, data,
                address, status.data);
    } else {
        c.check(ok(status) && error == 1 && recorded == static_cast<uint32_t>(code) && at == address,
                "%s: write 0x%08x to 0x%04x gave HOST_STATUS 0x%08x, expected code %d", what, data, address,
                status.data, code);
        b.write(HOST_STATUS, 2);
    }
}

// ---------------------------------------------------------------------------
// every register kind

int test_registers(uint64_t seed) {
    Counter c("host-registers");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");
    c.check(b.top->dac_reset_n == 0 && b.top->eth_rst_n == 0, "dac_reset_n or eth_rst_n released before the start-up time");

    // values after power-on
    struct Reset { uint16_t address; uint32_t value; const char *name; };
    const Reset resets[] = {
        {ID, 0x42524D01, "ID"}, {FEATURES, 0x00100010, "FEATURES"}, {STATUS, 0, "STATUS"},
        {HOST_STATUS, 1, "HOST_STATUS"}, {RESET_CTRL, 0, "RESET_CTRL"}, {RESET_STATUS, 0, "RESET_STATUS"},
        {RESET_CAUSE, 1, "RESET_CAUSE"}, {CLOCK_STATUS, 0x1F, "CLOCK_STATUS"}, {CLOCK_LOSS, 0, "CLOCK_LOSS"},
        {IRQ_STATUS, 0, "IRQ_STATUS"}, {IRQ_ENABLE, 0, "IRQ_ENABLE"}, {CONTROL_LINES, 8, "CONTROL_LINES"},
        {MDIO_CTRL, 0, "MDIO_CTRL"}, {MDIO_DATA, 0, "MDIO_DATA"}, {COUNTER_CTRL, 0, "COUNTER_CTRL"},
        {ACQ_CTRL, 0, "ACQ_CTRL"}, {RLS_K, 6, "RLS_K"}, {RLS_EXP, 0xA06, "RLS_EXP"},
        {RLS_FLOOR, 0x400, "RLS_FLOOR"}, {CARRIER_GAIN, 0x6887, "CARRIER_GAIN"},
        {CARRIER_LOCK, 0x06400500, "CARRIER_LOCK"}, {ACQ_STATUS, 0, "ACQ_STATUS"}, {FIR_ADDR, 0, "FIR_ADDR"},
        {FIR_SWAP, 0, "FIR_SWAP"}, {FIR_STATUS, 0, "FIR_STATUS"}, {SNAP_CTRL, 0, "SNAP_CTRL"},
        {SNAP_POST, 0x2000, "SNAP_POST"}, {SNAP_STATUS, 0, "SNAP_STATUS"}, {DAC_TRIM, 0, "DAC_TRIM"},
    };
    for (const Reset &reset : resets) expect_read(c, b, reset.address, reset.value, reset.name);
    for (int i = 0; i < 5; ++i) {
        expect_read(c, b, DESKEW_ADC0 + i, 0, "DESKEW_ADC0 after power-on");
        expect_read(c, b, DESKEW_ADC1 + i, 0, "DESKEW_ADC1 after power-on");
    }
    for (uint16_t a = 0x80; a <= 0xA3; ++a) expect_read(c, b, a, 0, "counter after power-on");
    c.check(b.top->dac_txen == 1 && b.top->adc_pdn == 0, "converter lines do not follow CONTROL_LINES after power-on");
    b.run_sys(2000);
    c.check(b.top->dac_reset_n == 1 && b.top->eth_rst_n == 1, "dac_reset_n or eth_rst_n still low after the start-up time");

    // HOST_STATUS, RESET_SEEN is W1C
    b.write(HOST_STATUS, 1);
    expect_read(c, b, HOST_STATUS, 0, "HOST_STATUS after clearing RESET_SEEN");

    // RW registers, bits outside the fields read as zero
    struct Field { uint16_t address; uint32_t written; uint32_t read; const char *name; };
    const Field fields[] = {
        {IRQ_ENABLE, 0xFFFFFFFF, 0xFF, "IRQ_ENABLE"}, {CONTROL_LINES, 0xFFFFFFF7, 0x17, "CONTROL_LINES"},
        {MDIO_CTRL, 0x7FFEF7FF, 0x7FF, "MDIO_CTRL"}, {MDIO_DATA, 0xFFFF1234, 0x1234, "MDIO_DATA"},
        {ACQ_CTRL, 0x19, 0x19, "ACQ_CTRL"}, {RLS_K, 0xFFFFFFF5, 5, "RLS_K"}, {RLS_EXP, 0x3F05, 0x3F05, "RLS_EXP"},
        {RLS_FLOOR, 0xFFFFABCD, 0xABCD, "RLS_FLOOR"}, {CARRIER_GAIN, 0xCCCC, 0xCCCC, "CARRIER_GAIN"},
        {CARRIER_LOCK, 0x12345678, 0x12345678, "CARRIER_LOCK"}, {SNAP_CTRL, 0x0C, 0x0C, "SNAP_CTRL"},
        {SNAP_POST, 0x4000, 0x4000, "SNAP_POST"}, {DAC_TRIM, 0xFFFFFFFC, 4, "DAC_TRIM"},
        {RESET_CTRL, 0, 0, "RESET_CTRL"},
    };
    for (const Field &field : fields) {
        expect_write(c, b, field.address, field.written, 0, field.name);
        expect_read(c, b, field.address, field.read, field.name);
    }
    c.check(b.top->adc_pdn == 3 && b.top->dac_reset_n == 0 && b.top->dac_txen == 0 && b.top->eth_rst_n == 0,
            "converter and PHY lines do not follow CONTROL_LINES 0x17");
    c.check(b.top->mdio_register == 31 && b.top->mdio_phy == 31 && b.top->mdio_read == 1 &&
            b.top->mdio_write_data == 0x1234, "MDIO ports do not follow MDIO_CTRL and MDIO_DATA");
    c.check(b.top->acq_manual == 1 && b.top->acq_carrier_mode == 2 && b.top->acq_rls_enable == 1,
            "acquisition ports do not follow ACQ_CTRL");
    c.check(b.top->rls_k == 5 && b.top->rls_e_delta == 5 && b.top->rls_e_limit == 0x3F && b.top->rls_floor == 0xABCD,
            "RLS ports do not follow their registers");
    c.check(b.top->carrier_gain == 0xCCCC && b.top->carrier_lock_on == 0x5678 && b.top->carrier_lock_off == 0x1234,
            "carrier ports do not follow their registers");
    c.check(b.top->snap_source == 3 && b.top->snap_post == 0x4000, "snapshot ports do not follow their registers");
    c.check(b.top->dac_trim == 4, "dac_trim is %d after writing 4", b.top->dac_trim);
    expect_write(c, b, RLS_EXP, 0x0F3F, 0, "RLS_EXP e_limit 15, e_delta -1");

    // out of range, nothing written
    struct Range { uint16_t address; uint32_t written; uint32_t kept; const char *name; };
    const Range ranges[] = {
        {RLS_K, 3, 5, "RLS_K 3"}, {RLS_EXP, 0x1006, 0x0F3F, "RLS_EXP e_limit 16"},
        {CARRIER_GAIN, 0xCCCD, 0xCCCC, "CARRIER_GAIN kp 13"}, {CARRIER_GAIN, 0xDCCC, 0xCCCC, "CARRIER_GAIN ki_pilot 13"},
        {SNAP_POST, 0, 0x4000, "SNAP_POST 0"}, {SNAP_POST, 0x4001, 0x4000, "SNAP_POST 16385"},
        {ACQ_CTRL, 0x0F, 0x19, "ACQ_CTRL carrier mode 3"}, {DAC_TRIM, 5, 4, "DAC_TRIM 5"},
        {DAC_TRIM, 0xFFFFFFFF, 4, "DAC_TRIM 7 with the other bits set"},
    };
    for (const Range &range : ranges) {
        expect_write(c, b, range.address, range.written, kCodeRange, range.name);
        expect_read(c, b, range.address, range.kept, range.name);
    }
    expect_write(c, b, SNAP_POST, 1, 0, "SNAP_POST 1");
    c.check(b.top->dac_trim == 4, "dac_trim is %d after the refused writes", b.top->dac_trim);

    // DAC_TRIM and CARRIER_GAIN share their low address byte
    expect_write(c, b, DAC_TRIM, 2, 0, "DAC_TRIM 2");
    expect_read(c, b, CARRIER_GAIN, 0xCCCC, "CARRIER_GAIN after a DAC_TRIM write");
    expect_write(c, b, CARRIER_GAIN, 0x1234, 0, "CARRIER_GAIN beside DAC_TRIM");
    expect_read(c, b, DAC_TRIM, 2, "DAC_TRIM after a CARRIER_GAIN write");
    expect_write(c, b, CARRIER_GAIN, 0xCCCC, 0, "CARRIER_GAIN back");

    // DAC_TRIM is held in clk_sys, so it answers while the DAC domain is in reset
    b.write(RESET_CTRL, 0x10);
    b.run_sys(20);
    expect_refused(c, b, DAC_STATUS, kCodeReset, "DAC_STATUS with the DAC domain in reset");
    expect_write(c, b, DAC_TRIM, 3, 0, "DAC_TRIM with the DAC domain in reset");
    expect_read(c, b, DAC_TRIM, 3, "DAC_TRIM with the DAC domain in reset");
    b.write(RESET_CTRL, 0);
    b.run_sys(20);
    c.check(b.top->dac_trim == 3, "dac_trim is %d after the DAC domain reset", b.top->dac_trim);
    b.write(RESET_CAUSE, 0x200);

    // HOST_STATUS keeps the first failed write until WRITE_ERROR is cleared
    b.write(RLS_K, 2);
    b.write(0x0011, 0);
    const Answer first = b.read(HOST_STATUS);
    c.check(ok(first) && first.data == ((uint32_t{RLS_K} << 16) | (kCodeRange << 2) | 2),
            "HOST_STATUS 0x%08x does not hold the first failed write", first.data);
    expect_read(c, b, IRQ_STATUS, 0x80, "IRQ_STATUS host write error");
    b.write(HOST_STATUS, 2);
    expect_read(c, b, HOST_STATUS, 0, "HOST_STATUS after clearing WRITE_ERROR");
    b.write(IRQ_STATUS, 0x80);

    // WO bits give one pulse each and read as zero
    struct Pulse { uint16_t address; uint32_t written; uint8_t *pin; const char *name; };
    const Pulse pulses[] = {
        {ACQ_CTRL, 0x1B, &b.top->acq_restart, "RESTART"}, {ACQ_CTRL, 0x39, &b.top->acq_rls_init, "RLS init"},
        {MDIO_CTRL, 0x10000, &b.top->mdio_start, "MDIO START"}, {SNAP_CTRL, 0x1, &b.top->snap_arm, "ARM"},
        {SNAP_CTRL, 0x2, &b.top->snap_trigger, "TRIGGER"},
    };
    for (const Pulse &pulse : pulses) {
        int seen = 0;
        uint8_t *pin = pulse.pin;
        b.after_edge = [&seen, pin](Bench &) { seen += *pin; };
        b.write(pulse.address, pulse.written);
        b.run_sys(8);
        b.after_edge = nullptr;
        c.check(seen == 1, "%s gave %d pulse cycles", pulse.name, seen);
    }
    expect_read(c, b, ACQ_CTRL, 0x19, "ACQ_CTRL reads no WO bits");
    expect_read(c, b, MDIO_CTRL, 0x80000000, "MDIO_CTRL reads BUSY and no START");
    {
        int seen = 0;
        b.after_edge = [&seen](Bench &bench) { seen += bench.top->acq_rls_init; };
        b.write(ACQ_CTRL, 0x20);
        b.run_sys(8);
        b.after_edge = nullptr;
        c.check(seen == 0, "RLS init pulsed outside manual mode");
        c.check(b.top->acq_manual == 0, "MANUAL not cleared");
    }
    {
        int latches = 0;
        b.after_edge = [&latches](Bench &bench) { latches += DUT(registers__DOT__counter_latch); };
        b.write(COUNTER_CTRL, 1);
        b.run_sys(8);
        b.after_edge = nullptr;
        c.check(latches == 1, "LATCH gave %d pulse cycles", latches);
    }

    // MDIO: the frame started by the pulse above is still running
    expect_write(c, b, MDIO_CTRL, 0x10421, kCodeBusy, "START while BUSY");
    expect_read(c, b, MDIO_CTRL, 0x80000000, "MDIO_CTRL while BUSY");
    expect_write(c, b, MDIO_CTRL, 0x00421, 0, "MDIO_CTRL fields while BUSY");
    expect_read(c, b, MDIO_CTRL, 0x80000421, "MDIO_CTRL fields written while BUSY");
    c.check(b.run_until([&] { return DUT(management__DOT__busy) == 0; }, 4000), "MDIO frame did not end");
    expect_read(c, b, MDIO_CTRL, 0x421, "MDIO_CTRL after the frame");
    expect_read(c, b, MDIO_DATA, 0x1234, "MDIO_DATA after a write frame");

    // status inputs and lights
    b.top->acq_state = 9;
    b.top->acq_restart_state = 6;
    b.top->fade = 1;
    b.top->carrier_locked = 2;
    b.top->rgmii_link = 1;
    b.top->dac_started = 1;
    b.top->loss_of_signal = 1;
    expect_read(c, b, STATUS, 0x3A9, "STATUS");
    expect_read(c, b, ACQ_STATUS, 0x609, "ACQ_STATUS");
    expect_read(c, b, SNAP_STATUS, 3, "SNAP_STATUS after the ARM and TRIGGER pulses, no pairs yet");
    c.check(b.top->led == 0x7, "led 0x%x, expected 0x7", b.top->led);
    b.top->loss_of_signal = 0;
    b.run_sys(3);

    // W1C, with an event in the clearing cycle kept; the loss-of-signal bit follows the status
    expect_read(c, b, IRQ_STATUS, 0x81, "IRQ_STATUS after a failed write and an entry into loss of signal");
    b.write(IRQ_STATUS, 0x81);
    expect_write(c, b, IRQ_ENABLE, 0x01, 0, "IRQ_ENABLE");
    b.top->loss_of_signal = 1;
    b.pulse(b.top->acq_events, 0x02);
    b.run_sys(3);
    expect_read(c, b, IRQ_STATUS, 0x03, "IRQ_STATUS after events");
    c.check(b.top->host_irq_n == 0, "host_irq_n not asserted for an enabled bit");
    b.write(IRQ_STATUS, 0x01);
    b.run_sys(3);
    expect_read(c, b, IRQ_STATUS, 0x02, "IRQ_STATUS after clearing bit 0");
    c.check(b.top->host_irq_n == 1, "host_irq_n still asserted");
    b.before_edge = [](Bench &bench) {
        if (DUT(registers__DOT__bus_request) && DUT(bus_write) && DUT(bus_address) == IRQ_STATUS)
            bench.pulse(bench.top->acq_events, 0x02);
    };
    b.write(IRQ_STATUS, 0x02);
    b.run_sys(12);
    b.before_edge = nullptr;
    expect_read(c, b, IRQ_STATUS, 0x02, "IRQ_STATUS bit set in its clearing cycle");
    b.write(IRQ_STATUS, 0xFF);
    expect_read(c, b, IRQ_STATUS, 0x00, "IRQ_STATUS cleared");
    b.write(RESET_CAUSE, 1);
    expect_read(c, b, RESET_CAUSE, 0, "RESET_CAUSE after clearing power-on");

    // unmapped addresses
    const uint16_t unmapped[] = {0x000E, 0x0011, 0x0027, 0x0034, 0x0045, 0x004D, 0x00A4, 0x00FF,
                                 0x0107, 0x010F, 0x0117, 0x0125, 0x0131, 0x013F, 0x0140, 0x4000, 0x7FFF};
    for (uint16_t address : unmapped) expect_refused(c, b, address, kCodeUnmapped, "unmapped read");
    expect_write(c, b, 0x0140, 1, kCodeUnmapped, "unmapped write");

    // deskew taps reach the ADC domains
    for (int i = 0; i < 5; ++i) {
        expect_write(c, b, DESKEW_ADC0 + i, 0xFFFFFF00 | (0x11 * (i + 1)), 0, "DESKEW_ADC0");
        expect_write(c, b, DESKEW_ADC1 + i, 0x7F - i, 0, "DESKEW_ADC1");
    }
    for (int i = 0; i < 5; ++i) {
        expect_read(c, b, DESKEW_ADC0 + i, (0x11 * (i + 1)) & 0x7F, "DESKEW_ADC0 read back");
        expect_read(c, b, ADC0_TAP + i, (0x11 * (i + 1)) & 0x7F, "ADC0_TAP in use");
        expect_read(c, b, ADC1_TAP + i, 0x7F - i, "ADC1_TAP in use");
    }

    // domain registers, writes to them accepted without effect
    expect_read(c, b, ADC0_STATUS, 0x25, "ADC0_STATUS");
    expect_read(c, b, ADC0_FRAME_ERRORS, 0xE0, "ADC0_FRAME_ERRORS");
    expect_read(c, b, ADC1_STATUS, 0x23, "ADC1_STATUS");
    expect_read(c, b, INGRESS_LEVEL, 0x1234, "INGRESS_LEVEL");
    expect_read(c, b, 0x0122, 0xABC, "LAST_WAIT");
    expect_read(c, b, RGMII_STATUS, 0x0D, "RGMII_STATUS");
    const uint16_t writes = b.top->eth_writes;
    expect_write(c, b, RGMII_STATUS, 0, 0, "write to RGMII_STATUS");
    c.check(b.top->eth_writes == writes + 1, "the RGMII domain did not see the write");
    expect_read(c, b, RGMII_STATUS, 0x0D, "RGMII_STATUS after a write");

    // snapshot window, armed since the ARM pulse above
    expect_refused(c, b, WINDOW, kCodeBusy, "window while armed");
    expect_refused(c, b, 0xFFFF, kCodeBusy, "last window word while armed");
    const uint64_t accesses = b.bus_accesses;
    expect_write(c, b, WINDOW, 1, 0, "write to the window");
    c.check(b.bus_accesses == accesses + 1, "window write not issued once");
    return c.report();
}

// ---------------------------------------------------------------------------
// R4: the first transfer after power-on and after each reset of the port's clk_sys side

struct FirstTrial {
    bool reached = false;
    bool in_reset = false;
    bool first_cycle = false;
};

// Runs the preparation, then a read of ID started so that its request reaches
// clk_sys near the end of the reset. A dry run finds the cycle in which the
// port's clk_sys side leaves reset, and each trial replays the same bench
// with the read moved by two nanoseconds.
void sweep_first(Counter &c, uint64_t seed, const char *what, const std::function<bool(Bench &)> &prepare) {
    int64_t release = 0;
    {
        Bench bench(seed);
        if (!c.check(prepare(bench), "%s: preparation failed", what)) return;
        Bench &b = bench;
        bool released = b.run_until([&] { return !DUT(rst_host); }, 3000);
        if (!c.check(released, "%s: the port's clk_sys side stayed in reset", what)) return;
        release = b.now();
    }

    int at_first = 0;
    int before = 0;
    for (int step = -12; step <= 12; ++step) {
        Bench bench(seed);
        Bench &b = bench;
        prepare(b);
        FirstTrial trial;
        uint8_t last_reset = 1;
        b.before_edge = [&trial, &last_reset](Bench &bench) {
            const bool pending = DUT(bus__DOT__request_seen) != DUT(bus__DOT__seen);
            if (pending && !trial.reached) {
                trial.reached = true;
                trial.in_reset = DUT(rst_host);
                trial.first_cycle = !DUT(rst_host) && last_reset;
            }
            last_reset = DUT(rst_host);
        };
        // the request toggles on edge 6, 110 ns after CS_n falls, and is seen two or three cycles later
        b.advance_to(release - 110 * kNs - 20 * kNs + step * 2 * kNs);
        const Answer answer = b.read(ID);
        b.before_edge = nullptr;
        if (!c.check(trial.reached, "%s: step %d, the read never reached clk_sys", what, step)) continue;
        if (trial.in_reset) {
            ++before;
            c.check(answer.drive_ok && (answer.status == 0 || refused(answer, kCodeReset)),
                    "%s: step %d, read during the reset gave status 0x%02x", what, step, answer.status);
        } else {
            c.check(ok(answer) && answer.data == 0x42524D01, "%s: step %d, first read gave status 0x%02x data 0x%08x",
                    what, step, answer.status, answer.data);
        }
        if (trial.first_cycle) ++at_first;
        const Answer again = b.read(HOST_STATUS);
        c.check(ok(again) && (again.data & 1), "%s: step %d, RESET_SEEN not set, HOST_STATUS 0x%08x", what, step,
                again.data);
    }
    c.check(at_first > 0, "%s: no trial put the request in the first cycle after the reset", what);
    c.check(before > 0, "%s: no trial put the request inside the reset", what);
}

int test_first(uint64_t seed) {
    Counter c("host-first");

    // a read while the port's clk_sys side is held after power-on
    {
        Bench bench(seed);
        Bench &b = bench;
        b.top->power_on = 0;
        b.top->sys_pll_locked = 1;
        b.top->dac_pll_locked = 1;
        b.run_sys(20);
        const uint64_t accesses = b.bus_accesses;
        const Answer answer = b.read(ID);
        c.check(DUT(rst_host) == 1, "the port left reset too early for this case");
        c.check(answer.drive_ok && (answer.status == 0 || refused(answer, kCodeReset)),
                "read during power-on reset gave status 0x%02x", answer.status);
        b.run_until([&] { return !DUT(rst_host); }, 3000);
        b.run_sys(50);
        c.check(b.bus_accesses == accesses, "a command refused during reset was issued later");
    }

    sweep_first(c, seed + 1, "power-on", [](Bench &b) {
        b.top->sys_pll_locked = 0;
        b.advance_to(100 * kNs);
        b.top->power_on = 0;
        b.top->eval();
        b.advance_to(300 * kNs);
        b.top->sys_pll_locked = 1;
        b.top->dac_pll_locked = 1;
        b.top->eval();
        return true;
    });
    sweep_first(c, seed + 2, "HOST bit", [](Bench &bench) {
        if (!bench.power_up()) return false;
        bench.write(RESET_CTRL, 2);
        return bench.run_until([&] { return DUT(rst_host) == 1; }, 100);
    });
    sweep_first(c, seed + 3, "SYS bit", [](Bench &bench) {
        if (!bench.power_up()) return false;
        bench.write(RESET_CTRL, 1);
        return bench.run_until([&] { return DUT(rst_host) == 1; }, 100);
    });
    sweep_first(c, seed + 4, "clk_sys PLL lock", [](Bench &b) {
        if (!b.power_up()) return false;
        b.top->sys_pll_locked = 0;
        b.top->eval();
        b.run_sys(10);
        b.top->sys_pll_locked = 1;
        b.top->eval();
        return true;
    });

    // CS_n resets the decoder: cut commands, another opcode, then a full command
    {
        Bench bench(seed + 5);
        Bench &b = bench;
        c.check(b.power_up(), "power-up did not finish");
        const uint64_t accesses = b.bus_accesses;
        Timing cut;
        cut.edges = 4;
        b.read(ID, cut);
        cut.edges = 13;
        b.write(RLS_FLOOR, 0x1111, cut);
        Timing other;
        other.opcode = 0x03;
        b.write(RLS_FLOOR, 0x2222, other);
        other.opcode = 0x0A;
        b.read(ID, other);
        b.run_sys(20);
        c.check(b.bus_accesses == accesses, "a cut command or another opcode was issued");
        expect_read(c, b, RLS_FLOOR, 0x400, "RLS_FLOOR after cut writes");
        expect_write(c, b, RLS_FLOOR, 0x3333, 0, "write after cut commands");
        expect_read(c, b, RLS_FLOOR, 0x3333, "RLS_FLOOR read back");
        Timing long_read;
        long_read.edges = 40;
        const Answer answer = b.read(ID, long_read);
        c.check(ok(answer) && answer.data == 0x42524D01, "read with SCK cycles past the data gave 0x%08x", answer.data);
    }
    return c.report();
}

// ---------------------------------------------------------------------------
// writes with CS_n rising 5 ns after the last SCK edge

int test_cs(uint64_t seed) {
    Counter c("host-cs");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    struct Target { uint16_t address; uint32_t mask; };
    const Target targets[] = {{CARRIER_LOCK, 0xFFFFFFFF}, {RLS_FLOOR, 0xFFFF}, {MDIO_DATA, 0xFFFF},
                              {IRQ_ENABLE, 0xFF}, {DESKEW_ADC0 + 2, 0x7F}, {DESKEW_ADC1 + 4, 0x7F}};
    int trial = 0;
    for (const int64_t tcsh : {kTcshMin, 10 * kNs}) {
        for (int phase = 0; phase < 32; ++phase) {
            const Target &target = targets[trial++ % 6];
            const uint32_t value = static_cast<uint32_t>(b.random()) & target.mask;
            const int64_t offset = phase < 16 ? phase * kSysPeriod / 16 : static_cast<int64_t>(b.random() % kSysPeriod);
            b.run_sys(3);
            b.wait_sys_phase(offset);
            const uint64_t accesses = b.bus_accesses;
            Timing timing;
            timing.tcsh = tcsh;
            b.write(target.address, value, timing);

            // SCK stays low from here until the read back
            b.run_sys(40);
            c.check(b.bus_accesses == accesses + 1, "tCSH %lld ps, phase %lld ps: write issued %llu times",
                    static_cast<long long>(tcsh), static_cast<long long>(offset),
                    static_cast<unsigned long long>(b.bus_accesses - accesses));
            const Answer answer = b.read(target.address);
            c.check(ok(answer) && answer.data == value,
                    "tCSH %lld ps, phase %lld ps: 0x%04x reads 0x%08x, written 0x%08x",
                    static_cast<long long>(tcsh), static_cast<long long>(offset), target.address, answer.data, value);
        }
    }

    // back to back at the shortest tCSH and tSHSL
    Timing fast;
    fast.tcsh = kTcshMin;
    for (int i = 0; i < 8; ++i) {
        const uint32_t first = static_cast<uint32_t>(b.random());
        const uint32_t second = static_cast<uint32_t>(b.random()) & 0xFFFF;
        b.write(CARRIER_LOCK, first, fast);
        b.write(RLS_FLOOR, second, fast);
        const Answer a = b.read(CARRIER_LOCK, fast);
        const Answer d = b.read(RLS_FLOOR, fast);
        c.check(ok(a) && a.data == first && ok(d) && d.data == second,
                "back-to-back writes read 0x%08x 0x%08x, written 0x%08x 0x%08x", a.data, d.data, first, second);
    }

    // SCK cycles after a write's last phase, with other nibbles on the lanes, must leave the
    // write's last nibble in the I/O cells, since clk_sys copies it up to 24 ns after edge 14
    for (int trial = 0; trial < 16; ++trial) {
        const uint32_t value = static_cast<uint32_t>(b.random());
        Timing longer;
        longer.edges = 15 + trial % 4;
        b.run_sys(3);
        b.wait_sys_phase(trial * kSysPeriod / 16);
        b.write(CARRIER_LOCK, value, longer);
        const Answer back = b.read(CARRIER_LOCK);
        c.check(ok(back) && back.data == value, "write with %d SCK edges reads 0x%08x, written 0x%08x", longer.edges,
                back.data, value);
    }

    const Answer status = b.read(HOST_STATUS);
    c.check(ok(status) && (status.data & 2) == 0, "a write failed, HOST_STATUS 0x%08x", status.data);
    return c.report();
}

// ---------------------------------------------------------------------------
// R9: a domain clock that stops during an access

struct Steps {
    uint64_t stop = 0, divider = 0, divider_release = 0, start = 0, release = 0;
    uint8_t last_stop = 0, last_divider = 0, last_reset = 1;
};

int test_r9(uint64_t seed) {
    Counter c("host-r9");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");
    b.write(RESET_CAUSE, 1);
    expect_read(c, b, ADC0_STATUS, 0x25, "ADC0_STATUS before the stop");
    uint16_t requests = b.top->adc0_requests;

    // the clock stops on the edge that hands the read over, then two edges later
    for (const int stop_edge : {6, 8}) {
        b.after_sck_edge = [stop_edge](Bench &bench, int edge) {
            if (edge == stop_edge) bench.stop_clock(kClkAdc0);
        };
        const Answer answer = b.read(ADC0_STATUS);
        b.after_sck_edge = nullptr;
        c.check(refused(answer, kCodeTimeout), "stop on edge %d: read gave status 0x%02x data 0x%08x", stop_edge,
                answer.status, answer.data);

        // the bus is free again at once
        expect_read(c, b, ID, 0x42524D01, "ID after the timeout");
        expect_read(c, b, ADC1_STATUS, 0x23, "ADC1_STATUS after the timeout");
        expect_read(c, b, DAC_STATUS, 0x01, "DAC_STATUS after the timeout");

        // the loss is seen and the domain held in reset
        b.run_sys(64);
        expect_read(c, b, CLOCK_STATUS, 0x1E, "CLOCK_STATUS with clk_adc0 stopped");
        expect_read(c, b, CLOCK_LOSS, 0x1, "CLOCK_LOSS");
        expect_read(c, b, RESET_STATUS, 0x04, "RESET_STATUS with clk_adc0 stopped");
        expect_read(c, b, RESET_CAUSE, 0x10, "RESET_CAUSE");
        expect_read(c, b, IRQ_STATUS, 0x04, "IRQ_STATUS clock lost");
        const uint64_t accesses = b.bus_accesses;
        expect_refused(c, b, ADC0_STATUS, kCodeReset, "ADC0_STATUS in reset");
        c.check(b.bus_accesses == accesses, "access to a domain in reset reached the bus");
        expect_write(c, b, DESKEW_ADC0 + 1, 0x55 + stop_edge, 0, "deskew tap written in reset");

        // the clock returns, the domain comes out through the restart steps
        Steps steps;
        b.after_edge = [&steps](Bench &bench) {
            const uint8_t stop = bench.top->eclk_stop & 1;
            const uint8_t divider = bench.top->divider_reset & 1;
            const uint8_t reset = bench.top->domain_in_reset & 1;
            if (stop && !steps.last_stop) steps.stop = bench.sys_cycle();
            if (!stop && steps.last_stop) steps.start = bench.sys_cycle();
            if (divider && !steps.last_divider) steps.divider = bench.sys_cycle();
            if (!divider && steps.last_divider) steps.divider_release = bench.sys_cycle();
            if (!reset && steps.last_reset) steps.release = bench.sys_cycle();
            steps.last_stop = stop;
            steps.last_divider = divider;
            steps.last_reset = reset;
        };
        b.start_clock(kClkAdc0);
        const uint64_t restart = b.sys_cycle();
        const bool released = b.run_until([&] { return (b.top->domain_in_reset & 1) == 0; }, 4000);
        b.after_edge = nullptr;
        c.check(released, "clk_adc0 domain not released after its clock returned");
        c.check(steps.stop >= restart + 1250, "edge clock stopped %llu cycles after the return, before 10 us",
                static_cast<unsigned long long>(steps.stop - restart));
        c.check(steps.divider == steps.stop + 16 && steps.divider_release == steps.divider + 16 &&
                    steps.start == steps.divider_release + 16 && steps.release >= steps.start + 16,
                "restart steps at %llu %llu %llu %llu, release %llu", static_cast<unsigned long long>(steps.stop),
                static_cast<unsigned long long>(steps.divider), static_cast<unsigned long long>(steps.divider_release),
                static_cast<unsigned long long>(steps.start), static_cast<unsigned long long>(steps.release));
        c.check(b.top->adc0_requests == requests, "the domain took %d requests while the host had none for it",
                b.top->adc0_requests - requests);
        expect_read(c, b, ADC0_STATUS, 0x25, "ADC0_STATUS after the clock returned");
        expect_read(c, b, ADC0_TAP + 1, 0x55 + stop_edge, "ADC0_TAP_1 applied after the reset");
        c.check(b.top->adc0_requests == requests + 2, "the domain took %d requests for two reads",
                b.top->adc0_requests - requests);
        requests = b.top->adc0_requests;
        b.write(CLOCK_LOSS, 0xF);
        b.write(IRQ_STATUS, 0xFF);
        b.write(RESET_CAUSE, 0xFFF);
        expect_read(c, b, CLOCK_LOSS, 0, "CLOCK_LOSS cleared");
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, CLOCK_LOSS_ADC0, 2, "CLOCK_LOSS_ADC0");

    // before the loss is seen the bridge refuses with code 2, and clears when the domain answers
    b.top->present_force = 1;
    b.after_sck_edge = [](Bench &bench, int edge) {
        if (edge == 8) bench.stop_clock(kClkAdc0);
    };
    expect_refused(c, b, ADC0_STATUS, kCodeTimeout, "read with the stop not yet seen");
    b.after_sck_edge = nullptr;
    const uint8_t sent = DUT(adc0_bridge__DOT__send_toggle);
    expect_refused(c, b, ADC0_STATUS, kCodeTimeout, "read while the bridge waits for its answer");
    c.check(DUT(adc0_bridge__DOT__send_toggle) == sent, "the bridge sent a second request before the first was answered");
    expect_read(c, b, ADC1_STATUS, 0x23, "ADC1_STATUS while the ADC0 bridge waits");
    b.start_clock(kClkAdc0);
    b.run_sys(20);
    expect_read(c, b, ADC0_STATUS, 0x25, "ADC0_STATUS after the answer came back");
    b.top->present_force = 0;

    // a reset that asserts while the access is pending ends it with code 1
    b.after_sck_edge = [](Bench &bench, int edge) {
        if (edge == 6) bench.stop_clock(kClkDac);
        if (edge == 9) {
            bench.top->dac_pll_locked = 0;
            bench.top->eval();
        }
    };
    uint64_t requested = 0, answered = 0;
    b.after_edge = [&requested, &answered](Bench &bench) {
        if (DUT(bus_select) & 0x08) requested = bench.sys_cycle();
        if (requested && !answered && DUT(bus__DOT__state) == 0) answered = bench.sys_cycle();
    };
    const Answer pending = b.read(DAC_STATUS);
    b.after_sck_edge = nullptr;
    b.after_edge = nullptr;
    c.check(refused(pending, kCodeReset), "pending read of DAC_STATUS gave status 0x%02x, expected code 1",
            pending.status);
    c.check(requested && answered && answered - requested < 16, "the reset ended the access %llu cycles after it was sent",
            static_cast<unsigned long long>(answered - requested));
    expect_read(c, b, ID, 0x42524D01, "ID after the DAC reset");
    expect_read(c, b, RESET_CAUSE, 0x100, "RESET_CAUSE DAC PLL lost");
    b.top->dac_pll_locked = 1;
    b.start_clock(kClkDac);
    c.check(b.run_until([&] { return (b.top->domain_in_reset & 4) == 0; }, 4000), "clk_dac domain not released");
    expect_read(c, b, DAC_STATUS, 1, "DAC_STATUS after the reset");
    return c.report();
}

// ---------------------------------------------------------------------------
// every domain while it is in reset, and the first access after it

int test_domain_reset(uint64_t seed) {
    Counter c("host-domain-reset");
    {
        Bench bench(seed);
        Bench &b = bench;
        c.check(b.power_up(), "power-up did not finish");
        for (int d = 0; d < 4; ++d) {
            const uint32_t bit = 1u << (d + 2);
            expect_write(c, b, RESET_CTRL, bit, 0, "host bit");
            b.run_sys(8);
            expect_read(c, b, RESET_STATUS, bit, kDomainName[d]);
            expect_read(c, b, RESET_CAUSE, 1u | (1u << (5 + 2 * d)), "RESET_CAUSE host bit");
            b.write(RESET_CAUSE, 0xFFE);
            b.run_sys(12);

            // refused at once, no access reaches the domain
            const uint64_t accesses = b.bus_accesses;
            const uint16_t eth_writes = b.top->eth_writes;
            for (int i = 0; i < 4; ++i) expect_refused(c, b, kDomainRegister[d], kCodeReset, kDomainName[d]);
            expect_write(c, b, kDomainRegister[d], 0xFFFFFFFF, kCodeReset, kDomainName[d]);
            c.check(b.bus_accesses == accesses, "accesses to %s in reset reached the bus %llu times", kDomainName[d],
                    static_cast<unsigned long long>(b.bus_accesses - accesses));
            c.check(b.top->eth_writes == eth_writes, "a write reached %s in reset", kDomainName[d]);

            // the other domains answer
            for (int other = 0; other < 4; ++other)
                if (other != d) expect_read(c, b, kDomainRegister[other], kDomainValue[other], "other domain");

            expect_write(c, b, RESET_CTRL, 0, 0, "host bit cleared");
            c.check(b.run_until([&] { return b.top->domain_in_reset == 0; }, 2000), "%s not released", kDomainName[d]);
            expect_read(c, b, kDomainRegister[d], kDomainValue[d], kDomainName[d]);
        }

        // the host bit of a domain whose clock is lost clears, the domain waits for its clock
        b.stop_clock(kClkEthRx);
        b.run_sys(64);
        expect_write(c, b, RESET_CTRL, 0x20, 0, "ETH_RX bit with RXC lost");
        expect_write(c, b, RESET_CTRL, 0, 0, "ETH_RX bit cleared with RXC lost");
        expect_read(c, b, RESET_CTRL, 0, "RESET_CTRL");
        b.run_sys(2000);
        expect_read(c, b, RESET_STATUS, 0x20, "RESET_STATUS while RXC is lost");
        expect_refused(c, b, RGMII_STATUS, kCodeReset, "RGMII_STATUS while RXC is lost");
        b.start_clock(kClkEthRx);
        c.check(b.run_until([&] { return b.top->domain_in_reset == 0; }, 2000), "clk_eth_rx not released after RXC returned");
        expect_read(c, b, RGMII_STATUS, 0x0D, "RGMII_STATUS after RXC returned");
    }

    // an access in the first cycle after each domain leaves reset
    for (int d = 0; d < 4; ++d) {
        const uint32_t mask = 1u << d;
        // the domain leaves reset 10 us after its clock returns
        auto prepare = [d](Bench &b) {
            if (!b.power_up()) return false;
            b.stop_clock(kDomainClock[d]);
            b.run_sys(64);
            b.start_clock(kDomainClock[d]);
            return true;
        };
        int64_t release = 0;
        {
            Bench bench(seed + 10 + d);
            Bench &b = bench;
            prepare(b);
            c.check(b.run_until([&] { return (b.top->domain_in_reset & mask) == 0; }, 2000), "%s not released",
                    kDomainName[d]);
            release = b.now();
        }
        int at_first = 0;
        int before = 0;
        for (int step = -10; step <= 10; ++step) {
            Bench bench(seed + 10 + d);
            Bench &b = bench;
            prepare(b);
            bool decoded = false;
            bool in_reset = false;
            bool first = false;
            uint8_t last = 1;
            b.before_edge = [&, mask](Bench &bench) {
                const bool now_reset = bench.top->domain_in_reset & mask;
                if (!decoded && DUT(bus__DOT__state) == 1) {
                    decoded = true;
                    in_reset = now_reset;
                    first = !now_reset && last;
                }
                last = now_reset;
            };
            // the read decodes about 140 ns after CS_n falls
            b.advance_to(release - 140 * kNs + step * 2 * kNs);
            const Answer answer = b.read(kDomainRegister[d]);
            b.before_edge = nullptr;
            if (!c.check(decoded, "%s step %d: the read was not decoded", kDomainName[d], step)) continue;
            if (in_reset) {
                ++before;
                c.check(refused(answer, kCodeReset), "%s step %d: read in reset gave status 0x%02x", kDomainName[d], step,
                        answer.status);
            } else {
                c.check(ok(answer) && answer.data == kDomainValue[d], "%s step %d: read gave status 0x%02x data 0x%08x",
                        kDomainName[d], step, answer.status, answer.data);
            }
            at_first += first;
        }
        c.check(at_first > 0, "%s: no read was decoded in the first cycle after the reset", kDomainName[d]);
        c.check(before > 0, "%s: no read was decoded in the reset", kDomainName[d]);
    }
    return c.report();
}

// ---------------------------------------------------------------------------
// bus timeout on a clk_sys target

int test_timeout(uint64_t seed) {
    Counter c("host-timeout");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    // The snapshot buffer answers a window read five cycles after the request.
    // To move its answer, the bench overrides the buffer's answer flops before
    // every edge while a trial runs: ready in cycle sent + delay only, 0 never.
    bool answered_at_16 = false;
    bool answered_at_17 = false;
    for (const int delay : {2, 5, 10, 13, 14, 15, 16, 17, 20, 0}) {
        uint64_t sent = 0, ack = 0, answer_cycle = 0;
        uint8_t toggle = DUT(answer_toggle);
        const uint32_t value = 0xA5A50000u | static_cast<uint32_t>(delay);
        b.before_edge = [&](Bench &bench) {
            const bool answer_now = sent && delay && bench.sys_cycle() + 1 == sent + delay;
            DUT(capture__DOT__ready) = answer_now;
            DUT(capture__DOT__rdata) = answer_now ? value : 0;
        };
        b.after_edge = [&](Bench &bench) {
            if (DUT(bus_select) & 1) sent = bench.sys_cycle();
            if (sent && !ack && (DUT(target_ack) & 1)) ack = bench.sys_cycle();
            if (sent && !answer_cycle && DUT(answer_toggle) != toggle) answer_cycle = bench.sys_cycle();
        };
        const Answer answer = b.read(WINDOW + delay);
        b.run_sys(40);
        b.before_edge = nullptr;
        b.after_edge = nullptr;
        const uint64_t wait = ack ? ack - sent : 0;
        if (ack && wait <= 16) {
            c.check(ok(answer) && answer.data == value && wait == static_cast<uint64_t>(delay),
                    "delay %d: answer after %llu cycles gave status 0x%02x data 0x%08x", delay,
                    static_cast<unsigned long long>(wait), answer.status, answer.data);
            answered_at_16 |= wait == 16;
        } else {
            c.check(refused(answer, kCodeTimeout), "delay %d: answer after %llu cycles gave status 0x%02x", delay,
                    static_cast<unsigned long long>(wait), answer.status);
            c.check(answer_cycle == sent + 17, "delay %d: timeout answer %llu cycles after the sent", delay,
                    static_cast<unsigned long long>(answer_cycle - sent));
            c.check(delay == 0 || delay >= 17, "delay %d: refused although answered in time", delay);
            answered_at_17 |= wait == 17;
        }

        // a late answer must not reach the next access
        expect_read(c, b, ID, 0x42524D01, "ID after the window read");
    }
    c.check(answered_at_16, "no target answered in the 16th cycle");
    c.check(answered_at_17, "no target answered in the 17th cycle");
    const Answer window = b.read(WINDOW + 7);
    c.check(ok(window), "window read after the timeouts gave status 0x%02x", window.status);
    const Answer status = b.read(HOST_STATUS);
    c.check(ok(status) && (status.data & 2) == 0, "HOST_STATUS 0x%08x after reads", status.data);
    return c.report();
}

// ---------------------------------------------------------------------------
// FIR banks: auto-increment, write during a swap and swap while pending

uint32_t coef(Bench &bench, int address) {
    return bench.top->rootp->host_bench__DOT__coef[address];
}

int test_fir(uint64_t seed) {
    Counter c("host-fir");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    // both banks after power-on, FIR_ADDR wraps within the bank
    for (const uint32_t bank : {0u, 0x20u}) {
        expect_write(c, b, FIR_ADDR, bank, 0, "FIR_ADDR");
        for (int i = 0; i < 32; ++i) expect_read(c, b, FIR_DATA, (i & 15) == 8 ? 0x4000 : 0, "tap after power-on");
        expect_read(c, b, FIR_ADDR, bank, "FIR_ADDR after 32 reads");
    }

    // bank B written from the top, wrapping to its first word
    std::vector<uint32_t> words(32);
    expect_write(c, b, FIR_ADDR, 0x3E, 0, "FIR_ADDR");
    for (int i = 0; i < 32; ++i) {
        words[i] = static_cast<uint32_t>(b.random());
        b.write(FIR_DATA, words[i]);
    }
    expect_read(c, b, FIR_ADDR, 0x3E, "FIR_ADDR after 32 writes");
    for (int i = 0; i < 32; ++i) {
        const int address = 0x20 | ((0x1E + i) & 31);
        c.check(coef(b, address) == words[i], "bank B word %d holds 0x%08x", address & 31, coef(b, address));
        expect_read(c, b, FIR_DATA, words[i], "bank B read back");
    }
    const Answer status = b.read(HOST_STATUS);
    c.check(ok(status) && (status.data & 2) == 0, "a coefficient write failed, HOST_STATUS 0x%08x", status.data);

    // swap request: pending until the 32nd strobe after the latch
    int latches = 0, done = 0;
    b.after_edge = [&latches](Bench &bench) { latches += bench.top->fir_swap_latch; };
    expect_write(c, b, FIR_SWAP, 1, 0, "SWAP");
    expect_read(c, b, FIR_STATUS, 2, "FIR_STATUS pending");
    expect_write(c, b, FIR_ADDR, 0x05, 0, "FIR_ADDR during the swap");
    const uint32_t before = coef(b, 0x05);
    expect_write(c, b, FIR_DATA, 0x12345678, kCodeBusy, "FIR_DATA write while pending");
    expect_refused(c, b, FIR_DATA, kCodeBusy, "FIR_DATA read while pending");
    c.check(coef(b, 0x05) == before, "a refused write changed the coefficient");
    expect_read(c, b, FIR_ADDR, 0x05, "FIR_ADDR after refused accesses");
    expect_write(c, b, FIR_SWAP, 1, kCodeBusy, "SWAP while pending");
    expect_write(c, b, FIR_SWAP, 0, 0, "FIR_SWAP written with zero while pending");
    c.check(latches == 0, "the swap latched without a strobe");

    b.pulse_strobe();
    b.run_sys(4);
    c.check(latches == 1, "the first strobe did not latch the swap");
    for (int strobe = 1; strobe < 32; ++strobe) {
        b.pulse_strobe();
        b.run_sys(3);
    }
    c.check(b.top->fir_active_bank == 0, "the bank changed before the 32nd strobe");
    expect_read(c, b, FIR_STATUS, 2, "FIR_STATUS before the 32nd strobe");
    b.pulse_strobe();
    b.run_sys(3);
    c.check(b.top->fir_active_bank == 1, "the bank did not change on the 32nd strobe");
    expect_read(c, b, FIR_STATUS, 1, "FIR_STATUS after the swap");
    expect_read(c, b, IRQ_STATUS, 0xC0, "IRQ_STATUS swap done and refused writes");
    for (int strobe = 0; strobe < 40; ++strobe) {
        b.pulse_strobe();
        b.run_sys(3);
    }
    b.after_edge = nullptr;
    c.check(latches == 1 && b.top->fir_active_bank == 1, "a second swap followed, %d latches", latches);

    // the active bank is written, it changes nothing until it is swapped in again
    expect_write(c, b, FIR_ADDR, 0x20, 0, "FIR_ADDR active bank");
    expect_write(c, b, FIR_DATA, 0xCAFE0001, 0, "write to the active bank");
    c.check(coef(b, 0x20) == 0xCAFE0001, "active bank word not written");
    expect_read(c, b, FIR_STATUS, 1, "FIR_STATUS after writing the active bank");

    // strobes every third cycle, the swap latches on the first one after the write
    int strobes = 0;
    uint64_t latch_strobe = 0, change_strobe = 0;
    b.before_edge = [&strobes](Bench &bench) {
        if (bench.sys_cycle() % 3 == 0) {
            bench.pulse_strobe();
            ++strobes;
        }
    };
    b.after_edge = [&](Bench &bench) {
        if (bench.top->fir_swap_latch) latch_strobe = strobes;
        if (!change_strobe && bench.top->fir_active_bank == 0) change_strobe = strobes;
        done += DUT(registers__DOT__fir_swap_done);
    };
    expect_write(c, b, FIR_SWAP, 1, 0, "SWAP with running strobes");
    b.run_sys(200);
    b.before_edge = nullptr;
    b.after_edge = nullptr;
    c.check(latch_strobe && change_strobe == latch_strobe + 32, "swap latched on strobe %llu, bank changed on %llu",
            static_cast<unsigned long long>(latch_strobe), static_cast<unsigned long long>(change_strobe));
    c.check(done == 1, "swap done pulsed %d times", done);
    expect_read(c, b, FIR_STATUS, 0, "FIR_STATUS back on bank A");

    // FIR_ADDR, the banks and the active bank survive a clk_sys reset
    expect_write(c, b, FIR_ADDR, 0x2A, 0, "FIR_ADDR");
    b.write(RESET_CTRL, 1);
    b.run_sys(40);
    expect_read(c, b, FIR_ADDR, 0x2A, "FIR_ADDR after a clk_sys reset");
    expect_read(c, b, FIR_STATUS, 0, "FIR_STATUS after a clk_sys reset");
    c.check(coef(b, 0x20) == 0xCAFE0001, "coefficients lost in a clk_sys reset");
    return c.report();
}

// ---------------------------------------------------------------------------
// counters: latched copies, the latch cycle, the 16-bit RLS counts and ingress events

int test_counters(uint64_t seed) {
    Counter c("host-counters");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    for (int i = 0; i < 5; ++i) {
        b.pulse(b.top->egress_events, 1);
        b.run_sys(2);
    }
    expect_read(c, b, ETH_OUT_FRAMES, 0, "copy before LATCH");
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_OUT_FRAMES, 5, "copy after LATCH");
    for (int i = 0; i < 3; ++i) {
        b.pulse(b.top->egress_events, 1);
        b.run_sys(2);
    }
    expect_read(c, b, ETH_OUT_FRAMES, 5, "copy while counting");

    // an event every cycle: the latch cycle's event goes to the next copy
    uint64_t total = 8, at_latch = 0;
    bool latched = false;
    b.before_edge = [&](Bench &bench) {
        bench.pulse(bench.top->egress_events, 1);
        if (DUT(registers__DOT__counter_latch) || DUT(registers__DOT__counter_latch_clear)) {
            at_latch = total;
            latched = true;
        }
        ++total;
    };
    b.write(COUNTER_CTRL, 1);
    b.run_sys(12);
    b.before_edge = nullptr;
    c.check(latched, "no LATCH pulse seen");
    expect_read(c, b, ETH_OUT_FRAMES, static_cast<uint32_t>(at_latch), "copy at LATCH with an event every cycle");

    // LATCH_CLEAR with an event every cycle, then LATCH: no event lost
    const uint64_t before_clear = total;
    latched = false;
    b.before_edge = [&](Bench &bench) {
        bench.pulse(bench.top->egress_events, 1);
        if (DUT(registers__DOT__counter_latch_clear)) {
            at_latch = total;
            latched = true;
        }
        ++total;
    };
    b.write(COUNTER_CTRL, 2);
    b.run_sys(12);
    b.before_edge = nullptr;
    c.check(latched && at_latch >= before_clear, "no LATCH_CLEAR pulse seen");
    expect_read(c, b, ETH_OUT_FRAMES, static_cast<uint32_t>(at_latch), "copy at LATCH_CLEAR");
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_OUT_FRAMES, static_cast<uint32_t>(total - at_latch), "first copy after LATCH_CLEAR");

    // several kinds, 4-bit increments
    for (int i = 0; i < 10; ++i) {
        b.pulse(b.top->rs_corrected_0, 8);
        b.run_sys(3);
    }
    b.write(COUNTER_CTRL, 2);
    expect_read(c, b, RS_CORRECTED_0, 80, "RS_CORRECTED_0");

    // the unmixer's 16-bit count across its wrap
    for (uint32_t count = 1; count <= 65546; ++count) {
        b.top->rls_counts = count & 0xFFFF;
        b.run_sys(1);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, RLS_UPDATES, 65546, "RLS_UPDATES past the 16-bit wrap");

    // ingress events from clk_eth_rx, and a reset of that domain counts nothing
    for (int i = 0; i < 7; ++i) {
        b.top->ingress_toggle ^= 1;
        b.run_sys(4);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_IN_FRAMES, 7, "ETH_IN_FRAMES");
    b.write(RESET_CTRL, 0x20);
    b.run_sys(20);
    b.write(RESET_CTRL, 0);
    c.check(b.run_until([&] { return b.top->domain_in_reset == 0; }, 2000), "clk_eth_rx not released");
    for (int i = 0; i < 3; ++i) {
        b.top->ingress_toggle ^= 1;
        b.run_sys(4);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_IN_FRAMES, 10, "ETH_IN_FRAMES across an RGMII receive reset");

    // the sample FIFOs' 16-bit drop count, two drops in some cycles, across a wrap of its low bits
    uint32_t drops = 0;
    for (int i = 0; i < 24; ++i) {
        drops += 1 + (i % 3 == 0);
        b.top->sample_overflows = drops & 0xF;
        b.run_sys(1);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, SAMPLE_OVERFLOWS, drops, "SAMPLE_OVERFLOWS");

    // the egress's cut frames and format errors
    for (int i = 0; i < 4; ++i) {
        b.pulse(b.top->egress_events, 0x20);
        b.run_sys(2);
    }
    for (int i = 0; i < 6; ++i) {
        b.pulse(b.top->egress_events, 0x40);
        b.run_sys(2);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_OUT_CUT, 4, "ETH_OUT_CUT");
    expect_read(c, b, FORMAT_ERRORS, 6, "FORMAT_ERRORS");

    // the transmit chain's events from clk_dac, and across a DAC domain reset
    for (int round = 0; round < 2; ++round) {
        for (int k = 0; k < 3; ++k)
            for (int i = 0; i < 5 + k; ++i) {
                b.top->transmit_toggle ^= 1u << k;
                b.run_sys(6);
            }
        if (round == 0) {
            b.write(RESET_CTRL, 0x10);
            b.run_sys(20);
            b.write(RESET_CTRL, 0);
            c.check(b.run_until([&] { return b.top->domain_in_reset == 0; }, 2000), "clk_dac not released");
        }
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, TX_RESTARTS, 10, "TX_RESTARTS");
    expect_read(c, b, TX_PHASE_ERRORS, 12, "TX_PHASE_ERRORS");
    expect_read(c, b, TX_BYTE_ERRORS, 14, "TX_BYTE_ERRORS");

    // entries into loss of signal: a long loss counts once
    for (int i = 0; i < 3; ++i) {
        b.top->loss_of_signal = 1;
        b.run_sys(i == 0 ? 50 : 2);
        b.top->loss_of_signal = 0;
        b.run_sys(2);
    }
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, LOS_EVENTS, 3, "LOS_EVENTS");

    // a clk_sys reset clears the counters and keeps the control registers
    expect_write(c, b, RLS_K, 5, 0, "RLS_K");
    b.write(RESET_CAUSE, 0xFFF);
    b.write(RESET_CTRL, 1);
    b.run_sys(40);
    const Answer status = b.read(HOST_STATUS);
    c.check(ok(status) && (status.data & 1), "RESET_SEEN not set by SYS, HOST_STATUS 0x%08x", status.data);
    expect_read(c, b, RESET_CAUSE, 0x4, "RESET_CAUSE SYS");
    expect_read(c, b, ETH_IN_FRAMES, 0, "copy after a clk_sys reset");
    b.write(COUNTER_CTRL, 1);
    expect_read(c, b, ETH_IN_FRAMES, 0, "ETH_IN_FRAMES after a clk_sys reset");
    expect_read(c, b, RLS_UPDATES, 0, "RLS_UPDATES after a clk_sys reset");
    expect_read(c, b, RLS_K, 5, "RLS_K after a clk_sys reset");
    return c.report();
}

// ---------------------------------------------------------------------------
// settings: each one changes only in the cycle after a host write to its register, never
// in a reset, so the units may take them as steady between writes

int test_settings(uint64_t seed) {
    Counter c("host-settings");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    struct Field { const char *name; uint16_t address; uint64_t value; };
    auto fields = [&b]() {
        const auto *t = b.top.get();
        return std::vector<Field>{
            {"MANUAL", ACQ_CTRL, t->acq_manual},         {"carrier mode", ACQ_CTRL, t->acq_carrier_mode},
            {"RLS enable", ACQ_CTRL, t->acq_rls_enable}, {"k", RLS_K, t->rls_k},
            {"e_delta", RLS_EXP, t->rls_e_delta},        {"e_limit", RLS_EXP, t->rls_e_limit},
            {"floor", RLS_FLOOR, t->rls_floor},          {"carrier gains", CARRIER_GAIN, t->carrier_gain},
            {"lock_on", CARRIER_LOCK, t->carrier_lock_on}, {"lock_off", CARRIER_LOCK, t->carrier_lock_off},
            {"DAC trim", DAC_TRIM, t->dac_trim}};
    };
    std::vector<Field> last = fields();
    int written = -1, changes = 0, stray = 0;
    b.after_edge = [&](Bench &bench) {
        const std::vector<Field> now = fields();
        for (size_t i = 0; i < now.size(); ++i)
            if (now[i].value != last[i].value) {
                ++changes;
                if (written != now[i].address && stray++ < 4)
                    c.check(false, "%s changed from 0x%llx to 0x%llx without a write of 0x%04x in the cycle before",
                            now[i].name, static_cast<unsigned long long>(last[i].value),
                            static_cast<unsigned long long>(now[i].value), now[i].address);
            }
        last = now;
        written = DUT(registers__DOT__write_ok) ? DUT(registers__DOT__held_address) : -1;
    };

    // writes of every setting between resets of every kind and writes elsewhere
    for (int round = 0; round < 24; ++round) {
        switch (b.random() % 10) {
        case 0: b.write(ACQ_CTRL, static_cast<uint32_t>(b.random() % 64) & 0x1D); break;
        case 1: b.write(RLS_K, 4 + static_cast<uint32_t>(b.random() % 5)); break;
        case 2: b.write(RLS_EXP, (static_cast<uint32_t>(b.random() % 16) << 8) | (b.random() % 64)); break;
        case 3: b.write(RLS_FLOOR, static_cast<uint32_t>(b.random()) & 0xFFFF); break;
        case 4: b.write(CARRIER_GAIN, 0x1111u * static_cast<uint32_t>(b.random() % 13)); break;
        case 5: b.write(CARRIER_LOCK, static_cast<uint32_t>(b.random())); break;
        case 6: b.write(RESET_CTRL, 1); b.run_sys(40); break;
        case 7: b.write(RESET_CTRL, 0x3C); b.run_sys(20); b.write(RESET_CTRL, 0); break;
        case 8: b.write(DAC_TRIM, static_cast<uint32_t>(b.random() % 8)); break;
        default: b.write(ACQ_CTRL, static_cast<uint32_t>(b.top->acq_manual) | 2); break;
        }
        b.run_sys(5);
    }
    b.run_sys(3000);
    b.after_edge = nullptr;
    c.check(stray == 0, "%d setting changes without their write", stray);
    c.check(changes > 10, "%d setting changes seen", changes);
    return c.report();
}

// ---------------------------------------------------------------------------
// RLS_K: reset value 6, 4 to 8, larger values read back as 8

int test_rls_k(uint64_t seed) {
    Counter c("host-rls-k");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");
    expect_read(c, b, RLS_K, 6, "RLS_K after power-on");
    c.check(b.top->rls_k == 6, "rls_k is %d after power-on", b.top->rls_k);

    for (uint32_t k = 4; k <= 15; ++k) {
        const uint32_t kept = k > 8 ? 8 : k;
        expect_write(c, b, RLS_K, k, 0, "RLS_K 4 to 15");
        expect_read(c, b, RLS_K, kept, "RLS_K read back");
        c.check(b.top->rls_k == kept, "rls_k is %d after writing %u", b.top->rls_k, k);
    }
    expect_write(c, b, RLS_K, 0xFFFFFFF7, 0, "RLS_K 7 with the other bits set");
    expect_read(c, b, RLS_K, 7, "RLS_K field only");

    // below the range nothing is written
    for (uint32_t k = 0; k < 4; ++k) {
        expect_write(c, b, RLS_K, k, kCodeRange, "RLS_K below 4");
        expect_read(c, b, RLS_K, 7, "RLS_K kept after a refused write");
    }
    expect_write(c, b, RLS_K, 0xFFFFFFF0, kCodeRange, "RLS_K field 0 with the other bits set");

    // kept through a clk_sys reset, back to 6 at power-on
    expect_write(c, b, RLS_K, 12, 0, "RLS_K 12");
    b.write(RESET_CTRL, 1);
    b.run_sys(40);
    expect_read(c, b, RLS_K, 8, "RLS_K after a clk_sys reset");
    c.check(b.power_up(), "second power-up did not finish");
    expect_read(c, b, RLS_K, 6, "RLS_K after the second power-on");
    c.check(b.top->rls_k == 6, "rls_k is %d after the second power-on", b.top->rls_k);
    return c.report();
}

// ---------------------------------------------------------------------------
// snapshot buffer: a known pair sequence, triggers, readout, ARM during readout, resets

constexpr int kDepth = 16384;

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// pair k of the sequence: i0, q0, i1, q1 from one hash
uint32_t pair_field(uint64_t k, int field) {
    return static_cast<uint32_t>(mix(k) >> (10 * field)) & 0x3FF;
}

uint32_t window_word(uint64_t k, int branch) {
    auto extend = [](uint32_t v) { return (v & 0x200) ? (v | 0xFC00) : v; };
    return (extend(pair_field(k, 2 * branch + 1)) << 16) | extend(pair_field(k, 2 * branch));
}

enum Source { kHost = 0, kLos = 1, kUncorrectable = 2, kFrameFound = 3 };

// Drives a pair sequence into the buffer and follows the capture by the
// Interface document's rules, cycle by cycle. The pair presented with ARM is
// the first one captured, a trigger in the ARM cycle counts, and the trigger
// pair is the first pair taken in or after the trigger's cycle.
struct SnapshotModel {
    explicit SnapshotModel(uint64_t seed) : random(seed) {}

    std::mt19937_64 random;
    bool running = true;
    unsigned rate = 64;                  // pairs per 100 cycles
    uint64_t next = 1;                   // index of the next pair
    bool want[4] = {};                   // trigger pulses for the next cycle
    bool set[4] = {};

    bool armed = false, triggered = false, done = false;
    int post = 0, counted = 0;
    std::vector<uint64_t> taken;         // pairs since ARM
    long trigger_at = -1;
    uint64_t dones = 0;

    bool adc_reset_last = false;
    uint64_t dropped_in_reset = 0;
    std::vector<uint64_t> first_after_release;

    void hook(Bench &b) {
        auto *top = b.top.get();
        if (set[kLos]) top->loss_of_signal = 0;
        if (set[kUncorrectable]) top->rs_uncorrectable = 0;
        if (set[kFrameFound]) top->frame_found = 0;
        bool event[4] = {false, want[kLos], want[kUncorrectable], want[kFrameFound]};
        for (int i = 0; i < 4; ++i) set[i] = want[i], want[i] = false;
        if (event[kLos]) top->loss_of_signal = 1;
        if (event[kUncorrectable]) top->rs_uncorrectable = 1;
        if (event[kFrameFound]) top->frame_found = 1;

        // what the buffer samples at the coming edge
        const bool adc_reset = (top->domain_in_reset & 3) != 0;
        const bool release = adc_reset_last && !adc_reset;
        adc_reset_last = adc_reset;
        const bool valid = running && (release || random() % 100 < rate);
        const uint64_t index = valid ? next++ : 0;
        top->pair_valid = valid;
        top->pair_i0 = valid ? pair_field(index, 0) : random() & 0x3FF;
        top->pair_q0 = valid ? pair_field(index, 1) : random() & 0x3FF;
        top->pair_i1 = valid ? pair_field(index, 2) : random() & 0x3FF;
        top->pair_q1 = valid ? pair_field(index, 3) : random() & 0x3FF;
        if (valid && adc_reset) ++dropped_in_reset;
        if (release) first_after_release.push_back(index);

        if (top->rst_sys) {
            armed = triggered = done = false;
            taken.clear();
            trigger_at = -1;
            return;
        }
        event[kHost] = top->snap_trigger;
        if (top->snap_arm) {
            armed = true;
            triggered = done = false;
            taken.clear();
            trigger_at = -1;
            post = top->snap_post;
            counted = 0;
        }
        if (armed && !triggered && event[top->snap_source]) triggered = true;
        if (armed && valid && !adc_reset) {
            taken.push_back(index);
            if (triggered) {
                if (trigger_at < 0) trigger_at = static_cast<long>(taken.size()) - 1;
                if (++counted == post) {
                    armed = false;
                    done = true;
                    ++dones;
                }
            }
        }
    }

    // pair expected at time order i, 0 where it comes from before this capture
    uint64_t expected(int i) const {
        const long count = static_cast<long>(taken.size());
        const long from = count - kDepth + i;
        return from >= 0 ? taken[from] : 0;
    }
};

uint32_t snap_status(Counter &c, Bench &b) {
    const Answer answer = b.read(SNAP_STATUS);
    c.check(ok(answer), "SNAP_STATUS read gave status 0x%02x", answer.status);
    return answer.data;
}

// the model's next capture end, counted from the call
bool wait_done(Bench &b, SnapshotModel &model, int max_cycles) {
    const uint64_t dones = model.dones;
    return b.run_until([&] { return model.dones > dones; }, max_cycles);
}

bool wait_pairs(Bench &b, SnapshotModel &model, uint64_t pairs) {
    const uint64_t until = model.next + pairs;
    return b.run_until([&] { return model.next >= until; }, static_cast<int>(pairs * 4 + 100));
}

// Reads time order positions of a finished capture and compares them with the
// model. mirror holds what each address held after the last checked capture.
void check_positions(Counter &c, Bench &b, const SnapshotModel &model, const std::vector<int> &positions,
                     std::vector<uint64_t> &mirror, const char *what) {
    const uint32_t status = snap_status(c, b);
    const int start = static_cast<int>(status >> 16) & 0x3FFF;
    c.check((status & 7) == 6, "%s: SNAP_STATUS 0x%08x, expected TRIGGERED and DONE", what, status);
    c.check(model.trigger_at >= 0 && model.expected(kDepth - model.post) == model.taken[model.trigger_at],
            "%s: the model puts its trigger pair away from 16384 - SNAP_POST", what);
    int wrong = 0;
    for (const int i : positions) {
        const int address = (start + i) % kDepth;
        uint64_t pair = model.expected(i);
        const bool stale = pair == 0;
        if (stale) pair = mirror[address];
        for (int branch = 0; branch < 2; ++branch) {
            const Answer answer = b.read(static_cast<uint16_t>(WINDOW + 2 * address + branch));
            const bool known = pair != 0;
            const uint32_t want = known ? window_word(pair, branch) : 0;
            const bool good = ok(answer) && (!known || answer.data == want);
            wrong += !good;
            c.check(good, "%s: time order %d (address %d, branch %d, %s) reads status 0x%02x data 0x%08x, expected 0x%08x",
                    what, i, address, branch, stale ? "earlier capture" : "this capture", answer.status, answer.data,
                    want);
        }
    }
    (void)wrong;
    for (int i = 0; i < kDepth; ++i)
        if (model.expected(i)) mirror[(start + i) % kDepth] = model.expected(i);
}

int test_snapshot(uint64_t seed) {
    Counter c("host-snapshot");
    Bench bench(seed);
    Bench &b = bench;
    SnapshotModel model(seed * 7 + 3);
    c.check(b.power_up(), "power-up did not finish");
    b.sample_source = [&model](Bench &bench) { model.hook(bench); };
    std::vector<uint64_t> mirror(kDepth, 0);

    expect_read(c, b, SNAP_STATUS, 0, "SNAP_STATUS after power-on");
    expect_read(c, b, FEATURES, 0x00100010, "FEATURES snapshot depth");
    c.check(ok(b.read(WINDOW + 123)), "window read before any capture refused");
    b.write(SNAP_CTRL, 2);
    b.run_sys(20);
    expect_read(c, b, SNAP_STATUS, 0, "TRIGGER while not armed");

    // capture 1: host trigger, 5,000 pairs after it, an ADC0 reset before it
    expect_write(c, b, SNAP_POST, 5000, 0, "SNAP_POST 5000");
    b.write(SNAP_CTRL, 1);
    b.run_sys(4);
    c.check(snap_status(c, b) == 1, "SNAP_STATUS not ARMED after ARM");
    expect_refused(c, b, WINDOW + 2, kCodeBusy, "window read during the capture");
    expect_refused(c, b, 0xFFFF, kCodeBusy, "last window word during the capture");
    expect_write(c, b, WINDOW + 4, 0x12345678, 0, "window write during the capture");
    wait_pairs(b, model, 16000);
    b.write(RESET_CTRL, 1u << 2);
    c.check(b.run_until([&] { return b.top->domain_in_reset & 1; }, 100), "ADC0 did not enter reset");
    b.run_sys(300);
    b.write(RESET_CTRL, 0);
    c.check(b.run_until([&] { return (b.top->domain_in_reset & 1) == 0; }, 4000), "ADC0 did not leave reset");
    c.check(model.dropped_in_reset > 100, "only %llu pairs offered during the ADC0 reset",
            static_cast<unsigned long long>(model.dropped_in_reset));
    model.want[kLos] = true;
    b.run_sys(3);
    model.want[kUncorrectable] = true;
    b.run_sys(3);
    model.want[kFrameFound] = true;
    wait_pairs(b, model, 1000);
    c.check(snap_status(c, b) == 1, "SNAP_STATUS not ARMED before the trigger, or triggered by another source");
    b.write(SNAP_CTRL, 2);
    b.run_sys(4);
    c.check(snap_status(c, b) == 3, "SNAP_STATUS not ARMED and TRIGGERED after the trigger");
    expect_refused(c, b, WINDOW, kCodeBusy, "window read after the trigger");
    c.check(wait_done(b, model, 20000), "model capture 1 did not end");
    b.run_sys(4);
    // loss of signal and the uncorrectable codeword set their own bits as well
    expect_read(c, b, IRQ_STATUS, 0x29, "IRQ_STATUS snapshot done");
    b.write(IRQ_STATUS, 0xFF);
    c.check(model.taken.size() >= kDepth, "capture 1 is not full");
    c.check(!model.first_after_release.empty(), "no pair in the first cycle after the ADC0 reset");

    // every word of capture 1
    {
        const uint32_t status = snap_status(c, b);
        const int start = static_cast<int>(status >> 16) & 0x3FFF;
        c.check((status & 0xC000FFFF) == 6, "capture 1: SNAP_STATUS 0x%08x", status);
        const uint64_t first = model.first_after_release.back();
        bool first_found = false;
        for (int i = 0; i < kDepth; ++i) {
            const int address = (start + i) % kDepth;
            const uint64_t pair = model.expected(i);
            first_found |= pair == first;
            for (int branch = 0; branch < 2; ++branch) {
                const Answer answer = b.read(static_cast<uint16_t>(WINDOW + 2 * address + branch));
                c.check(ok(answer) && answer.data == window_word(pair, branch),
                        "capture 1: time order %d (address %d, branch %d) reads status 0x%02x data 0x%08x, "
                        "expected 0x%08x (pair %llu)", i, address, branch, answer.status, answer.data,
                        window_word(pair, branch), static_cast<unsigned long long>(pair));
            }
            mirror[address] = pair;
        }
        c.check(first_found, "the pair of the first cycle after the ADC0 reset is not in the buffer");
        c.check(model.taken[model.trigger_at] == model.expected(kDepth - 5000), "capture 1 trigger pair misplaced");
    }

    // capture 2: frame found after about 1,000 pairs, 300 after it; other sources ignored
    expect_write(c, b, SNAP_POST, 300, 0, "SNAP_POST 300");
    b.write(SNAP_CTRL, 1 | (kFrameFound << 2));
    wait_pairs(b, model, 500);
    b.write(SNAP_CTRL, 2 | (kFrameFound << 2));
    model.want[kLos] = true;
    b.run_sys(3);
    model.want[kUncorrectable] = true;
    wait_pairs(b, model, 500);
    c.check((snap_status(c, b) & 7) == 1, "capture 2 triggered by a source that is not selected");
    model.want[kFrameFound] = true;
    c.check(wait_done(b, model, 4000), "model capture 2 did not end");
    b.run_sys(4);
    {
        const long count = static_cast<long>(model.taken.size());
        std::vector<int> positions;
        for (int i = 0; i < 40; ++i) positions.push_back(i);
        for (int i = -40; i < 40; ++i) positions.push_back(static_cast<int>(kDepth - count + i));
        for (int i = -4; i < 4; ++i) positions.push_back(kDepth - 300 + i);
        for (int i = kDepth - 40; i < kDepth; ++i) positions.push_back(i);
        check_positions(c, b, model, positions, mirror, "capture 2");
    }

    // ARM during the readout of capture 2 restarts the capture
    b.write(SNAP_CTRL, 1 | (kLos << 2));
    b.run_sys(4);
    c.check((snap_status(c, b) & 7) == 1, "SNAP_STATUS after ARM during the readout");
    expect_refused(c, b, WINDOW + 100, kCodeBusy, "window read after ARM during the readout");

    // capture 3: loss of signal, the other sources first, 16,384 pairs after it
    expect_write(c, b, SNAP_POST, kDepth, 0, "SNAP_POST 16384 while armed");
    b.write(SNAP_CTRL, 1 | (kLos << 2));
    wait_pairs(b, model, 20);
    b.write(SNAP_CTRL, 2 | (kLos << 2));
    model.want[kUncorrectable] = true;
    b.run_sys(3);
    model.want[kFrameFound] = true;
    wait_pairs(b, model, 20);
    c.check((snap_status(c, b) & 7) == 1, "capture 3 triggered by a source that is not selected");
    model.want[kLos] = true;
    c.check(wait_done(b, model, 40000), "model capture 3 did not end");
    b.run_sys(4);
    {
        std::vector<int> positions;
        for (int i = 0; i < 64; ++i) positions.push_back(i);
        for (int i = 0; i < 64; ++i) positions.push_back(static_cast<int>(b.random() % kDepth));
        for (int i = kDepth - 64; i < kDepth; ++i) positions.push_back(i);
        check_positions(c, b, model, positions, mirror, "capture 3");
    }

    // ARM while armed clears TRIGGERED and restarts, the other sources ignored
    expect_write(c, b, SNAP_POST, 2000, 0, "SNAP_POST 2000");
    b.write(SNAP_CTRL, 1 | (kUncorrectable << 2));
    wait_pairs(b, model, 300);
    b.write(SNAP_CTRL, 2 | (kUncorrectable << 2));
    model.want[kLos] = true;
    b.run_sys(3);
    model.want[kFrameFound] = true;
    wait_pairs(b, model, 20);
    c.check((snap_status(c, b) & 7) == 1, "capture 4 triggered by a source that is not selected");
    model.want[kUncorrectable] = true;
    wait_pairs(b, model, 300);
    c.check((snap_status(c, b) & 7) == 3, "capture 4 not triggered by an uncorrectable codeword");
    b.write(SNAP_CTRL, 1 | (kUncorrectable << 2));
    b.run_sys(4);
    c.check((snap_status(c, b) & 7) == 1, "ARM while armed did not clear TRIGGERED");
    wait_pairs(b, model, 17000);
    model.want[kUncorrectable] = true;
    c.check(wait_done(b, model, 8000), "model capture 4 did not end");
    b.run_sys(4);
    {
        std::vector<int> positions;
        for (int i = 0; i < 32; ++i) positions.push_back(i);
        for (int i = -16; i < 16; ++i) positions.push_back(kDepth - 2000 + i);
        for (int i = kDepth - 32; i < kDepth; ++i) positions.push_back(i);
        check_positions(c, b, model, positions, mirror, "capture 4");
    }

    // ARM and TRIGGER in one write with SNAP_POST 1: the first pair is the trigger pair and the last
    expect_write(c, b, SNAP_POST, 1, 0, "SNAP_POST 1");
    b.write(SNAP_CTRL, 3);
    c.check(wait_done(b, model, 200), "model capture 5 did not end");
    b.run_sys(4);
    c.check(model.taken.size() == 1 && model.trigger_at == 0, "capture 5 took %zu pairs", model.taken.size());
    check_positions(c, b, model, {kDepth - 2, kDepth - 1}, mirror, "capture 5");
    b.write(SNAP_CTRL, 2);
    b.run_sys(10);
    const uint32_t after = snap_status(c, b);
    c.check((after & 7) == 6, "TRIGGER after DONE changed SNAP_STATUS to 0x%08x", after);
    c.check(model.dones == 5, "the model counted %llu captures", static_cast<unsigned long long>(model.dones));

    // a clk_sys reset in mid-capture clears the state, the window is readable again
    b.write(SNAP_CTRL, 1);
    wait_pairs(b, model, 200);
    b.write(RESET_CTRL, 1);
    c.check(b.run_until([&] { return b.top->rst_sys == 1; }, 100), "SYS reset did not start");
    c.check(b.run_until([&] { return !b.top->rst_sys && !DUT(rst_host); }, 200), "SYS reset did not end");
    expect_read(c, b, SNAP_STATUS, 0, "SNAP_STATUS after a clk_sys reset in mid-capture");
    c.check(ok(b.read(WINDOW + 77)), "window read after a clk_sys reset refused");
    b.write(HOST_STATUS, 1);
    b.sample_source = nullptr;
    return c.report();
}

// Reads SNAP_STATUS, or a window word, with the request reaching clk_sys at
// 2 ns steps across the end of a SYS reset that came in mid-capture.
int test_snapshot_reset(uint64_t seed) {
    Counter c("host-snapshot-reset");
    auto prepare = [](Bench &b, SnapshotModel &model) {
        if (!b.power_up()) return false;
        b.sample_source = [&model](Bench &bench) { model.hook(bench); };
        b.write(SNAP_POST, 100);
        b.write(SNAP_CTRL, 1);
        wait_pairs(b, model, 3000);
        b.write(RESET_CTRL, 1);
        Bench &bench = b;
        return b.run_until([&] { return DUT(rst_host) == 1; }, 100);
    };
    int64_t release = 0;
    {
        Bench bench(seed);
        SnapshotModel model(seed);
        if (!c.check(prepare(bench, model), "preparation failed")) return c.report();
        c.check(bench.run_until([&] { return !DUT(rst_host); }, 3000), "the port stayed in reset");
        release = bench.now();
    }
    int first_cycle = 0, inside = 0;
    for (int step = -12; step <= 12; ++step) {
        for (const uint16_t address : {SNAP_STATUS, uint16_t(WINDOW + 2 * 1000 + 1)}) {
            Bench bench(seed);
            Bench &b = bench;
            SnapshotModel model(seed);
            prepare(b, model);
            FirstTrial trial;
            uint8_t last_reset = 1;
            b.before_edge = [&trial, &last_reset](Bench &bench) {
                const bool pending = DUT(bus__DOT__request_seen) != DUT(bus__DOT__seen);
                if (pending && !trial.reached) {
                    trial.reached = true;
                    trial.in_reset = DUT(rst_host);
                    trial.first_cycle = !DUT(rst_host) && last_reset;
                }
                last_reset = DUT(rst_host);
            };
            b.advance_to(release - 110 * kNs - 20 * kNs + step * 2 * kNs);
            const Answer answer = b.read(address);
            b.before_edge = nullptr;
            if (!c.check(trial.reached, "step %d, 0x%04x: the read never reached clk_sys", step, address)) continue;
            if (trial.in_reset) {
                ++inside;
                c.check(answer.drive_ok && (answer.status == 0 || refused(answer, kCodeReset)),
                        "step %d, 0x%04x: read during the reset gave status 0x%02x", step, address, answer.status);
            } else {
                c.check(ok(answer) && (address != SNAP_STATUS || answer.data == 0),
                        "step %d, 0x%04x: first read after the reset gave status 0x%02x data 0x%08x", step, address,
                        answer.status, answer.data);
            }
            first_cycle += trial.first_cycle;

            // the buffer captures again from the first ARM after the reset
            b.write(SNAP_CTRL, 3);
            c.check(wait_done(b, model, 400), "step %d: no capture after the reset", step);
            b.run_sys(4);
            const uint32_t status = snap_status(c, b);
            const int start = static_cast<int>(status >> 16) & 0x3FFF;
            const Answer last = b.read(static_cast<uint16_t>(WINDOW + 2 * ((start + kDepth - 1) % kDepth)));
            c.check((status & 7) == 6 && ok(last) && last.data == window_word(model.taken.back(), 0),
                    "step %d: capture after the reset gave SNAP_STATUS 0x%08x and last pair 0x%08x", step, status,
                    last.data);
            b.sample_source = nullptr;
        }
    }
    c.check(first_cycle > 0, "no trial put the request in the first cycle after the reset");
    c.check(inside > 0, "no trial put the request inside the reset");
    return c.report();
}

// ---------------------------------------------------------------------------
// MDIO: clause 22 frames against a PHY model, checked bit by bit at the PHY

// Watches MDC and MDIO after every clk_sys edge as the PHY sees them, answers
// reads to its own address with a chosen output delay after MDC rises, and
// keeps the timing it saw.
struct PhyModel {
    int address = 0x11;
    int delay_cycles = 0;
    uint16_t registers[32] = {};
    bool mdc_last = false;
    bool station_oe_last = false, station_out_last = true;
    int64_t last_rise = -1, last_fall = -1, last_change = -1;
    int64_t min_high = INT64_MAX, min_low = INT64_MAX, min_period = INT64_MAX, max_period = 0;
    int64_t min_setup = INT64_MAX, min_hold = INT64_MAX;
    std::vector<int> bits, station_drove;
    int collisions = 0;
    int idle_faults = 0;
    bool rst_last = false;
    std::vector<std::pair<uint64_t, int>> drive;   // cycle, value (-1 release)
    uint64_t cycle = 0;

    // a new frame: the MDC period is measured within frames only
    void clear() {
        bits.clear();
        station_drove.clear();
        drive.clear();
        last_rise = -1;
    }

    void hook(Bench &b) {
        auto *top = b.top.get();
        ++cycle;
        const int64_t now = b.now();
        const bool mdc = top->eth_mdc;
        const bool oe = top->eth_mdio_oe;
        const bool out = top->eth_mdio_out;

        // MDC low and MDIO released from the first edge of a clk_sys reset
        if (rst_last && (mdc || oe)) ++idle_faults;
        rst_last = top->rst_sys;

        if (oe && top->phy_mdio_oe) ++collisions;
        if (oe != station_oe_last || (oe && out != station_out_last)) {
            if (last_rise >= 0) min_hold = std::min(min_hold, now - last_rise);
            last_change = now;
        }
        station_oe_last = oe;
        station_out_last = out;

        if (mdc && !mdc_last) {
            if (last_rise >= 0) {
                min_period = std::min(min_period, now - last_rise);
                max_period = std::max(max_period, now - last_rise);
            }
            if (last_fall >= 0) min_low = std::min(min_low, now - last_fall);
            if (last_change >= 0) min_setup = std::min(min_setup, now - last_change);
            last_rise = now;
            bits.push_back(top->eth_mdio);
            station_drove.push_back(oe);
            respond(static_cast<int>(bits.size()) - 1);
        }
        if (!mdc && mdc_last) {
            min_high = std::min(min_high, now - last_rise);
            last_fall = now;
        }
        mdc_last = mdc;

        for (auto it = drive.begin(); it != drive.end();)
            if (it->first <= cycle) {
                top->phy_mdio_oe = it->second >= 0;
                top->phy_mdio_out = it->second > 0;
                it = drive.erase(it);
            } else {
                ++it;
            }
    }

    int field(int from, int width) const {
        int value = 0;
        for (int i = 0; i < width; ++i) value = (value << 1) | bits[from + i];
        return value;
    }

    // The PHY decodes the frame as it arrives and answers only after a full
    // preamble. Bit 46 is the first turnaround bit.
    void respond(int bit) {
        if (bits.size() < 46) return;
        for (int i = 0; i < 32; ++i)
            if (!bits[i]) return;
        const int op = field(34, 2);
        const int phy = field(36, 5);
        const int reg = field(41, 5);
        if (field(32, 2) != 1 || phy != address) return;
        if (op == 2) {
            if (bit == 46) drive.push_back({cycle + delay_cycles, 0});
            if (bit >= 47 && bit <= 62) drive.push_back({cycle + delay_cycles, (registers[reg] >> (62 - bit)) & 1});
            if (bit == 63) drive.push_back({cycle + delay_cycles, -1});
        } else if (op == 1 && bit == 63) {
            registers[reg] = static_cast<uint16_t>(field(48, 16));
        }
    }
};

// Expected bits of a frame at the PHY. A read's first turnaround bit is
// driven by nobody and reads as the pull-up's 1.
std::vector<int> frame_bits(bool read, int phy, int reg, uint16_t data, bool answered) {
    std::vector<int> bits(32, 1);
    auto put = [&bits](int value, int width) {
        for (int i = width - 1; i >= 0; --i) bits.push_back((value >> i) & 1);
    };
    put(1, 2);
    put(read ? 2 : 1, 2);
    put(phy, 5);
    put(reg, 5);
    put(read && !answered ? 3 : 2, 2);
    put(data, 16);
    return bits;
}

void check_frame(Counter &c, const PhyModel &phy, bool read, int address, int reg, uint16_t data, const char *what) {
    const std::vector<int> want = frame_bits(read, address, reg, data, address == phy.address);
    if (!c.check(phy.bits.size() == 64, "%s: %zu MDC rising edges, expected 64", what, phy.bits.size())) return;
    for (int i = 0; i < 64; ++i) {
        c.check(phy.bits[i] == want[i], "%s: bit %d is %d, expected %d", what, i, phy.bits[i], want[i]);
        const bool station = !read || i < 46;
        c.check(phy.station_drove[i] == station, "%s: bit %d %s by the station", what, i,
                station ? "not driven" : "driven");
    }
}

bool mdio_idle(Bench &b) {
    return !b.top->eth_mdc && !b.top->eth_mdio_oe;
}

int test_mdio(uint64_t seed) {
    Counter c("host-mdio");
    Bench bench(seed);
    Bench &b = bench;
    PhyModel phy;
    c.check(b.power_up(), "power-up did not finish");
    b.phy_model = [&phy](Bench &bench) { phy.hook(bench); };
    expect_read(c, b, MDIO_CTRL, 0, "MDIO_CTRL after power-on");
    expect_read(c, b, MDIO_DATA, 0, "MDIO_DATA after power-on");
    b.run_sys(100);
    c.check(mdio_idle(b) && phy.bits.empty(), "MDC or MDIO active before any START");

    auto finish = [&](const char *what) {
        c.check(b.run_until([&] { return DUT(management__DOT__busy) == 1; }, 60), "%s: frame did not start", what);
        c.check(b.run_until([&] { return DUT(management__DOT__busy) == 0; }, 4000), "%s: frame did not end", what);
        b.run_sys(60);
        c.check(mdio_idle(b), "%s: MDC high or MDIO driven after the frame", what);
    };

    // write frame, START refused while busy
    phy.clear();
    expect_write(c, b, MDIO_DATA, 0xA5C3, 0, "MDIO_DATA");
    b.write(MDIO_CTRL, (1u << 16) | (0x11u << 5) | 0x0A);
    expect_read(c, b, MDIO_CTRL, 0x80000000u | (0x11u << 5) | 0x0A, "MDIO_CTRL BUSY during a write frame");
    expect_write(c, b, MDIO_CTRL, (1u << 16) | (1u << 10) | (0x11u << 5) | 0x02, kCodeBusy, "START while BUSY");
    expect_write(c, b, MDIO_DATA, 0x0F0F, 0, "MDIO_DATA written during the frame");
    finish("write frame");
    check_frame(c, phy, false, 0x11, 0x0A, 0xA5C3, "write frame");
    c.check(phy.registers[0x0A] == 0xA5C3, "PHY register 10 is 0x%04x after the write", phy.registers[0x0A]);
    expect_read(c, b, MDIO_CTRL, (0x11u << 5) | 0x0A, "MDIO_CTRL after the write frame");
    expect_read(c, b, MDIO_DATA, 0x0F0F, "MDIO_DATA written during the write frame");

    // reads at the shortest, a middle and the longest PHY output delay
    for (const int delay : {0, 19, 37}) {
        phy.clear();
        phy.delay_cycles = delay;
        const uint16_t value = static_cast<uint16_t>(b.random());
        const int reg = static_cast<int>(b.random() % 32);
        phy.registers[reg] = value;
        b.write(MDIO_CTRL, (1u << 16) | (1u << 10) | (0x11u << 5) | reg);
        finish("read frame");
        char what[64];
        std::snprintf(what, sizeof what, "read frame, PHY delay %d ns", delay * 8);
        check_frame(c, phy, true, 0x11, reg, value, what);
        expect_read(c, b, MDIO_DATA, value, what);
        expect_read(c, b, MDIO_CTRL, (1u << 10) | (0x11u << 5) | reg, "MDIO_CTRL after a read frame");
    }

    // no PHY at the address: the pull-up reads as ones
    phy.clear();
    b.write(MDIO_CTRL, (1u << 16) | (1u << 10) | (0x03u << 5) | 0x01);
    finish("read frame without a PHY");
    check_frame(c, phy, true, 0x03, 0x01, 0xFFFF, "read frame without a PHY");
    expect_read(c, b, MDIO_DATA, 0xFFFF, "MDIO_DATA without a PHY");

    c.check(phy.collisions == 0, "station and PHY drove MDIO together in %d cycles", phy.collisions);
    c.check(phy.min_period == 400 * kNs && phy.max_period == 400 * kNs, "MDC period %lld to %lld ps, expected 400 ns",
            static_cast<long long>(phy.min_period), static_cast<long long>(phy.max_period));
    c.check(phy.min_high >= 160 * kNs && phy.min_low >= 160 * kNs, "MDC high %lld ps and low %lld ps, 160 ns at least",
            static_cast<long long>(phy.min_high), static_cast<long long>(phy.min_low));
    c.check(phy.min_setup >= 10 * kNs && phy.min_hold >= 10 * kNs,
            "station MDIO setup %lld ps and hold %lld ps to MDC rising, 10 ns at least",
            static_cast<long long>(phy.min_setup), static_cast<long long>(phy.min_hold));

    // a clk_sys reset in mid-frame, then a full frame again
    phy.clear();
    phy.delay_cycles = 10;
    b.write(MDIO_CTRL, (1u << 16) | (1u << 10) | (0x11u << 5) | 0x0A);
    c.check(b.run_until([&] { return phy.bits.size() >= 20; }, 2000), "read frame before the reset did not start");
    b.write(RESET_CTRL, 1);
    c.check(b.run_until([&] { return b.top->rst_sys == 1; }, 100), "SYS reset did not start");
    c.check(b.run_until([&] { return !b.top->rst_sys && !DUT(rst_host); }, 200), "SYS reset did not end");
    c.check(mdio_idle(b), "MDC or MDIO active right after the reset");
    const size_t cut = phy.bits.size();
    b.run_sys(200);
    c.check(phy.bits.size() == cut && mdio_idle(b), "the cut frame went on after the reset");
    expect_read(c, b, MDIO_CTRL, (1u << 10) | (0x11u << 5) | 0x0A, "MDIO_CTRL after a clk_sys reset");
    expect_read(c, b, MDIO_DATA, 0xFFFF, "MDIO_DATA kept through the reset");
    phy.clear();
    expect_write(c, b, MDIO_DATA, 0x3C5A, 0, "MDIO_DATA after the reset");
    b.write(MDIO_CTRL, (1u << 16) | (0x11u << 5) | 0x1F);
    finish("write frame after the reset");
    check_frame(c, phy, false, 0x11, 0x1F, 0x3C5A, "write frame after the reset");
    c.check(phy.idle_faults == 0, "MDC high or MDIO driven in %d cycles of the reset", phy.idle_faults);
    b.write(HOST_STATUS, 1);
    b.phy_model = nullptr;
    return c.report();
}

// ---------------------------------------------------------------------------
// round trip of a read in clk_sys, from the request toggle on SCK edge 6 to the
// answer toggle, against the figures of the Interface document's budget

int test_budget(uint64_t seed) {
    Counter c("host-budget");
    Bench bench(seed);
    Bench &b = bench;
    c.check(b.power_up(), "power-up did not finish");

    int64_t requested = 0, answered = 0;
    uint8_t toggle = 0;
    b.after_sck_edge = [&](Bench &bench, int edge) {
        if (edge == 6) {
            requested = bench.now();
            toggle = DUT(answer_toggle);
            answered = 0;
        }
    };
    b.after_edge = [&](Bench &bench) {
        if (requested && !answered && DUT(answer_toggle) != toggle) answered = bench.now();
    };

    struct Case { uint16_t address; int64_t limit_ns; bool never; const char *name; };
    const Case cases[] = {
        {ID, 56, false, "clk_sys register"},
        {ADC0_STATUS, 120, false, "clk_adc0 register"},
        {DAC_STATUS, 120, false, "clk_dac register"},
        {RGMII_STATUS, 120, false, "clk_eth_rx register"},
        {WINDOW + 9, 88, false, "snapshot window"},
        {WINDOW + 11, 176, true, "window without an answer (timeout)"},
    };
    for (const Case &test : cases) {
        int64_t worst = 0;
        for (int trial = 0; trial < 24; ++trial) {
            b.run_sys(1 + static_cast<int>(b.random() % 5));
            b.advance_to(b.now() + static_cast<int64_t>(b.random() % kSysPeriod));
            if (test.never)
                b.before_edge = [](Bench &bench) {
                    DUT(capture__DOT__ready) = 0;
                    DUT(capture__DOT__rdata) = 0;
                };
            requested = 0;
            const Answer answer = b.read(test.address);
            b.before_edge = nullptr;
            c.check(test.never ? refused(answer, kCodeTimeout) : ok(answer), "%s: status 0x%02x", test.name,
                    answer.status);
            if (c.check(answered > requested, "%s: no answer toggle seen", test.name))
                worst = std::max(worst, answered - requested);
        }
        c.check(worst <= test.limit_ns * kNs, "%s: answer toggle %lld ps after the request, budget %lld ns", test.name,
                static_cast<long long>(worst), static_cast<long long>(test.limit_ns));
        std::printf("host-budget: %-36s worst %6.1f ns, budget %lld ns\n", test.name, worst / 1000.0,
                    static_cast<long long>(test.limit_ns));
    }
    b.after_sck_edge = nullptr;
    b.after_edge = nullptr;
    return c.report();
}

struct Test {
    const char *name;
    int (*run)(uint64_t);
};

const Test kTests[] = {
    {"registers", test_registers}, {"first", test_first},     {"cs", test_cs},
    {"r9", test_r9},               {"domain-reset", test_domain_reset}, {"timeout", test_timeout},
    {"fir", test_fir},             {"counters", test_counters},
    {"rls-k", test_rls_k},         {"settings", test_settings},        {"snapshot", test_snapshot},
    {"snapshot-reset", test_snapshot_reset},
    {"mdio", test_mdio},           {"budget", test_budget},
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    std::vector<std::string> names;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (argv[i][0] != '+')
            names.push_back(argv[i]);
    }
    std::printf("host_tb: seed %llu\n", static_cast<unsigned long long>(seed));

    int status = 0;
    int ran = 0;
    for (const Test &test : kTests) {
        bool wanted = names.empty();
        for (const std::string &name : names) wanted |= name == test.name;
        if (!wanted) continue;
        ++ran;
        status |= test.run(seed);
    }
    if (ran == 0) {
        std::printf("host_tb: no test named");
        for (const std::string &name : names) std::printf(" %s", name.c_str());
        std::printf("\nhost_tb: 0 passed, 1 failed\n");
        return 1;
    }
    return status;
}
