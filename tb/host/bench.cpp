// Host block bench: clocks, hooks and the QSPI master
#include "bench.h"

#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <vector>

namespace host_tb {

namespace {
constexpr int kPrintLimit = 40;
}

bool Counter::check(bool ok, const char *format, ...) {
    if (ok) {
        ++passed_;
        return true;
    }
    ++failed_;
    if (failed_ <= kPrintLimit) {
        std::printf("%s: FAIL ", name_.c_str());
        va_list args;
        va_start(args, format);
        std::vprintf(format, args);
        va_end(args);
        std::printf("\n");
    }
    return false;
}

int Counter::report() const {
    std::printf("%s: %d passed, %d failed\n", name_.c_str(), passed_, failed_);
    return failed_ == 0 && passed_ > 0 ? 0 : 1;
}

Bench::Bench(uint64_t seed) : random(seed) {
    Verilated::randReset(2);
    Verilated::randSeed(static_cast<int>(seed & 0x7fffffff));
    top = std::make_unique<Vhost_bench>();

    // clk_sys 125 MHz, converters 100 MHz, RXC 125 MHz, each at a random phase
    const int64_t halves[kClocks] = {4 * kNs, 5 * kNs, 5 * kNs, 5 * kNs, 4 * kNs};
    uint8_t *pins[kClocks] = {&top->clk_sys, &top->clk_adc0, &top->clk_adc1, &top->clk_dac,
                              &top->clk_eth_rx};
    for (int i = 0; i < kClocks; ++i) {
        *pins[i] = 0;
        clocks_[i] = {pins[i], halves[i], 1 + static_cast<int64_t>(random() % (2 * halves[i])), true, true, false};
    }
    // CS_n and power-on start with a rising edge, so that the asynchronous
    // resets behind them take hold as they do in the device
    top->qspi_cs_n = 0;
    top->power_on = 0;
    top->eval();
    top->qspi_cs_n = 1;
    top->qspi_sck = 0;
    top->qspi_io_in = 0;
    top->power_on = 1;
    top->sys_pll_locked = 0;
    top->dac_pll_locked = 0;
    top->present_force = 0;
    top->acq_state = 0;
    top->acq_restart_state = 0;
    top->fade = 0;
    top->loss_of_signal = 0;
    top->carrier_locked = 0;
    top->rgmii_link = 0;
    top->dac_started = 0;
    top->symbol_strobe = 0;
    top->phy_mdio_out = 1;
    top->phy_mdio_oe = 0;
    top->pair_valid = 0;
    top->pair_i0 = 0;
    top->pair_q0 = 0;
    top->pair_i1 = 0;
    top->pair_q1 = 0;
    top->frame_found = 0;
    top->ingress_toggle = 0;
    top->egress_events = 0;
    top->rs_codeword = 0;
    top->rs_corrected_0 = 0;
    top->rs_corrected_1 = 0;
    top->rs_uncorrectable = 0;
    top->rls_counts = 0;
    top->acq_events = 0;
    top->sample_overflows = 0;
    top->transmit_toggle = 0;
    top->eval();
}

Bench::~Bench() {
    top->final();
}

void Bench::pulse(uint8_t &pin, uint8_t value) {
    pin = value;
    if (pulses_ < 8) pulse_pin_[pulses_++] = &pin;
}

void Bench::advance_to(int64_t time) {
    for (;;) {
        int64_t next = INT64_MAX;
        for (const Clock &clock : clocks_)
            if (clock.running) next = std::min(next, clock.next);
        if (next > time) break;
        now_ = next;

        const bool sys_rise = clocks_[kClkSys].running && clocks_[kClkSys].next == next &&
                              *clocks_[kClkSys].pin == 0;
        if (sys_rise && before_edge) before_edge(*this);
        for (Clock &clock : clocks_)
            if (clock.running && clock.next == next) {
                *clock.pin ^= 1;
                clock.next += clock.half;
            }
        top->eval();

        if (sys_rise) {
            ++sys_cycle_;
            auto *root = top->rootp;
            if (root->host_bench__DOT__dut__DOT__bus_select) {
                ++bus_accesses;
                last_issue_cycle = sys_cycle_;
            }
            const uint8_t answer = root->host_bench__DOT__dut__DOT__answer_toggle;
            if (answer != last_answer_) ++answers;
            last_answer_ = answer;
            for (int i = 0; i < pulses_; ++i) *pulse_pin_[i] = 0;
            pulses_ = 0;
            top->eval();

            // the divided ADC clock stops while its edge clock is stopped or its divider reset
            for (int adc = 0; adc < 2; ++adc) {
                const bool held = ((top->eclk_stop | top->divider_reset) >> adc) & 1;
                const ClockId id = adc ? kClkAdc1 : kClkAdc0;
                if (held != clocks_[id].held) {
                    clocks_[id].held = held;
                    update_clock(id);
                }
            }
            if (sample_source || phy_model) {
                if (sample_source) sample_source(*this);
                if (phy_model) phy_model(*this);
                top->eval();
            }
            if (after_edge) after_edge(*this);
        }
    }
    now_ = time;
}

void Bench::run_sys(int cycles) {
    const uint64_t end = sys_cycle_ + cycles;
    while (sys_cycle_ < end) advance_to(clocks_[kClkSys].next);
}

void Bench::wait_sys_phase(int64_t phase) {
    // next rising edge of clk_sys, then the given delay after it
    int64_t rise = clocks_[kClkSys].next;
    if (*clocks_[kClkSys].pin) rise += clocks_[kClkSys].half;
    advance_to(rise + phase);
}

bool Bench::run_until(const std::function<bool()> &done, int max_cycles) {
    for (int i = 0; i < max_cycles; ++i) {
        if (done()) return true;
        run_sys(1);
    }
    return done();
}

void Bench::update_clock(ClockId id) {
    Clock &clock = clocks_[id];
    const bool running = clock.wanted && !clock.held;
    if (running && !clock.running) clock.next = now_ + clock.half;
    clock.running = running;
}

void Bench::stop_clock(ClockId id) {
    clocks_[id].wanted = false;
    update_clock(id);
}

void Bench::start_clock(ClockId id) {
    clocks_[id].wanted = true;
    update_clock(id);
}

bool Bench::power_up() {
    top->power_on = 1;
    top->sys_pll_locked = 0;
    top->dac_pll_locked = 0;
    advance_to(now_ + 200 * kNs);
    top->power_on = 0;
    top->eval();
    advance_to(now_ + 300 * kNs);
    top->sys_pll_locked = 1;
    top->dac_pll_locked = 1;
    top->eval();
    return run_until([this] { return !top->rst_sys && top->domain_in_reset == 0; }, 4000);
}

void Bench::write(uint16_t address, uint32_t data, const Timing &timing) {
    command(timing.opcode >= 0 ? timing.opcode : 0x02, address, data, 14, timing);
}

Answer Bench::read(uint16_t address, const Timing &timing) {
    return command(timing.opcode >= 0 ? timing.opcode : 0x0B, address, 0, 32, timing);
}

Answer Bench::command(int opcode, uint16_t address, uint32_t data, int edges, const Timing &timing) {
    Answer answer;
    const bool reading = edges == 32;
    if (timing.edges >= 0) edges = timing.edges;

    std::vector<uint8_t> nibbles = {static_cast<uint8_t>((opcode >> 4) & 15), static_cast<uint8_t>(opcode & 15)};
    for (int shift = 12; shift >= 0; shift -= 4) nibbles.push_back((address >> shift) & 15);
    if (!reading)
        for (int shift = 28; shift >= 0; shift -= 4) nibbles.push_back((data >> shift) & 15);

    const int64_t period = timing.sck_period;
    const int64_t start = std::max(now_, cs_high_at_ + kTshsl);
    advance_to(start);
    top->qspi_cs_n = 0;
    top->qspi_io_in = nibbles[0];
    top->eval();

    uint8_t status = 0;
    uint32_t word = 0;
    for (int k = 1; k <= edges; ++k) {
        const int64_t rise = start + timing.tcss + (k - 1) * period;
        advance_to(rise);

        // the nibble launched on the previous edge
        const uint8_t out = top->qspi_io_out & 15;
        const bool driven = top->qspi_io_oe;
        if (reading) {
            if (k <= 22 && driven) answer.drive_ok = false;
            if (k >= 23 && k <= 32 && !driven) answer.drive_ok = false;
            if (k == 23 || k == 24) status = static_cast<uint8_t>((status << 4) | out);
            if (k >= 25 && k <= 32) word = (word << 4) | out;
        }

        top->qspi_sck = 1;
        top->eval();
        if (k == (reading ? 6 : 14)) answer.handed_cycle = sys_cycle_;
        if (after_sck_edge) after_sck_edge(*this, k);

        if (k < edges) {
            advance_to(rise + period / 2);
            top->qspi_sck = 0;
            top->qspi_io_in = k < static_cast<int>(nibbles.size()) ? nibbles[k] : random() & 15;
            top->eval();
        }
    }

    const int64_t last = start + timing.tcss + (edges - 1) * period;
    if (timing.tcsh < period / 2) {
        advance_to(last + timing.tcsh);
        top->qspi_cs_n = 1;
        top->eval();
        advance_to(last + period / 2);
        top->qspi_sck = 0;
        top->eval();
    } else {
        advance_to(last + period / 2);
        top->qspi_sck = 0;
        top->eval();
        advance_to(last + timing.tcsh);
        top->qspi_cs_n = 1;
        top->eval();
    }
    cs_high_at_ = last + timing.tcsh;
    if (top->qspi_io_oe) answer.drive_ok = false;

    answer.status = status;
    answer.data = word;
    return answer;
}

}  // namespace host_tb
