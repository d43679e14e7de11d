// Top-level testbench: simulation kernel and the board around bedrock_top
#include "bench.h"

#include <cmath>
#include <cstdarg>
#include <cstdlib>

#include "Vtop_tb.h"
#include "verilated.h"
#include "verilated_vpi.h"

namespace top {

// ---------------------------------------------------------------------------------------------
// Checks
// ---------------------------------------------------------------------------------------------

static std::string format_text(const char *format, va_list args) {
    char text[1024];
    std::vsnprintf(text, sizeof text, format, args);
    return text;
}

bool Checks::check(bool ok, const char *format, ...) {
    if (ok) {
        ++passed_;
        return true;
    }
    ++failed_;
    if (printed_++ < quiet_limit_) {
        va_list args;
        va_start(args, format);
        std::printf("  FAIL %s: %s\n", name_.c_str(), format_text(format, args).c_str());
        va_end(args);
    }
    return false;
}

void Checks::fail(const char *format, ...) {
    ++failed_;
    if (printed_++ < quiet_limit_) {
        va_list args;
        va_start(args, format);
        std::printf("  FAIL %s: %s\n", name_.c_str(), format_text(format, args).c_str());
        va_end(args);
    }
}

void Checks::note(const char *format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("  %s: %s\n", name_.c_str(), format_text(format, args).c_str());
    va_end(args);
    std::fflush(stdout);
}

void Checks::not_run(const char *what, const char *why) {
    ++failed_;
    not_run_.push_back(std::string(what) + " (" + why + ")");
    std::printf("  NOT RUN %s: %s (%s)\n", name_.c_str(), what, why);
}

int Checks::report() const {
    for (const std::string &item : not_run_) std::printf("%s: not run: %s\n", name_.c_str(), item.c_str());
    std::printf("%s: %d passed, %d failed\n", name_.c_str(), passed_, failed_);
    std::fflush(stdout);
    return failed_;
}

// ---------------------------------------------------------------------------------------------
// Kernel
// ---------------------------------------------------------------------------------------------

Sim::Sim(int argc, char **argv) {
    if (argc > 1) name_ = argv[1];
    context_ = new VerilatedContext;
    context_->commandArgs(argc, argv);
    context_->fatalOnError(false);
    top_ = new Vtop_tb(context_);
    top_->qspi_cs_n = 1;
    top_->eth_rxd = 0;
    top_->eth_rx_ctl = 0;
    settle();
}

Sim::~Sim() {
    top_->final();
#if VM_COVERAGE
    context_->coveragep()->write(("build/top-tb/coverage/data/" + name_ + ".dat").c_str());
#endif
    delete top_;
    delete context_;
}

void Sim::settle() {
    top_->eval();
    ++evaluations_;
    for (Monitor *monitor : monitors_) monitor->observe(now_);
}

void Sim::run_until(Time end) {
    for (;;) {
        Time t = kNever;
        for (Agent *agent : agents_) t = std::min(t, agent->next);
        if (top_->eventsPending()) t = std::min(t, static_cast<Time>(top_->nextTimeSlot()));
        if (t > end) {
            if (end > now_) {
                now_ = end;
                context_->time(end);
            }
            return;
        }
        now_ = t;
        context_->time(t);
        for (Agent *agent : agents_)
            if (agent->next == t) agent->fire(t);
        settle();
    }
}

// ---------------------------------------------------------------------------------------------
// Clocks
// ---------------------------------------------------------------------------------------------

ClockSource::ClockSource(uint8_t *pin, double period_fs, Time first_rise)
    : pin_(pin), period_(period_fs), first_(first_rise) {
    *pin_ = 0;
    next = edge_time(0);
}

Time ClockSource::edge_time(int64_t index) const {
    const double base = static_cast<double>(index) * period_ / 2;
    const double wander = wander_ == 0 ? 0 : wander_ * std::sin(2 * M_PI * wander_hz_ * base * 1e-15);
    return first_ + static_cast<Time>(std::llround(base + wander));
}

void ClockSource::fire(Time) {
    const bool rising = (index_ % 2) == 0;
    if (!rising) *pin_ = 0;
    else if (!stopped_) *pin_ = 1;
    next = edge_time(++index_);
}

// ---------------------------------------------------------------------------------------------
// RGMII
// ---------------------------------------------------------------------------------------------

RgmiiSource::RgmiiSource(Sim &sim, double period_fs, Time first_rise) : sim_(sim), period_(period_fs), first_(first_rise) {
    sim.pins()->eth_rxc = 0;
    next = edge_time(0) - static_cast<Time>(period_ / 4);
}

Time RgmiiSource::edge_time(int64_t index) const {
    const double base = static_cast<double>(index) * period_ / 2;
    const double wander = wander_ == 0 ? 0 : wander_ * std::sin(2 * M_PI * wander_hz_ * base * 1e-15);
    return first_ + static_cast<Time>(std::llround(base + wander));
}

uint64_t RgmiiSource::send(std::vector<uint8_t> bytes, Time earliest, bool fcs_good) {
    TxFrame frame;
    frame.id = frames_.size();
    frame.bytes = std::move(bytes);
    frame.earliest = earliest;
    frame.fcs_good = fcs_good;
    frames_.push_back(std::move(frame));
    return frames_.back().id;
}

void RgmiiSource::next_byte(Time edge) {
    switch (state_) {
    case State::gap:
        valid_ = false;
        byte_ = 0xD0 | 0x0D;   // in-band status: link up, 1000 Mb/s, full duplex
        if (++gap_ >= gap_bytes && next_frame_ < frames_.size() && frames_[next_frame_].earliest <= edge) {
            state_ = State::preamble;
            position_ = 0;
        } else {
            break;
        }
        [[fallthrough]];
    case State::preamble:
        valid_ = true;
        byte_ = position_ < 7 ? 0x55 : 0xD5;
        if (position_ == 7) {
            frames_[next_frame_].sfd = edge;
            state_ = State::body;
            position_ = 0;
        } else {
            ++position_;
        }
        break;
    case State::body: {
        TxFrame &frame = frames_[next_frame_];
        valid_ = true;
        byte_ = frame.bytes[position_++];
        if (position_ == static_cast<int>(frame.bytes.size())) {
            ++next_frame_;
            state_ = State::gap;
            gap_ = -1;   // the gap counts from the byte after the last one
        }
        break;
    }
    }
}

void RgmiiSource::fire(Time) {
    Vtop_tb *p = sim_.pins();
    const bool rising = (edge_ % 2) == 0;
    if (data_phase_) {
        if (!stopped_) {
            if (rising) {
                next_byte(edge_time(edge_));
                p->eth_rxd = byte_ & 0xF;
                p->eth_rx_ctl = valid_;
            } else {
                p->eth_rxd = byte_ >> 4;
                p->eth_rx_ctl = valid_;
            }
        }
        data_phase_ = false;
        next = edge_time(edge_);
    } else {
        p->eth_rxc = (rising && !stopped_) ? 1 : 0;
        ++edge_;
        data_phase_ = true;
        next = edge_time(edge_) - static_cast<Time>(period_ / 4);
    }
}

RgmiiSink::RgmiiSink(Sim &sim) : sim_(sim) {}

void RgmiiSink::observe(Time now) {
    const uint8_t txc = sim_.pins()->eth_txc;
    if (txc == txc_) return;
    txc_ = txc;
    ++edges_;
    last_edge_ = now;
    due_.push_back({now + 2 * kNs, txc != 0});
    if (due_.size() == 1) next = due_.front().first;
}

void RgmiiSink::fire(Time) {
    const auto [when, rising] = due_.front();
    due_.pop_front();
    next = due_.empty() ? kNever : due_.front().first;
    Vtop_tb *p = sim_.pins();
    if (rising) {
        rising_ = when - 2 * kNs;
        low_ = p->eth_txd & 0xF;
        enable_ = p->eth_tx_ctl;
        return;
    }
    const uint8_t byte = static_cast<uint8_t>((p->eth_txd & 0xF) << 4 | low_);
    error_ = (p->eth_tx_ctl != 0) != enable_;
    if (!enable_) {
        if (error_) ++ctl_high_outside_frames;
        if (in_frame_) {
            frames_.push_back(std::move(current_));
            current_ = RxFrame();
            in_frame_ = false;
        }
        return;
    }
    if (!in_frame_) {
        in_frame_ = true;
        seen_sfd_ = false;
        preamble_ = 0;
        current_ = RxFrame();
    }
    if (!seen_sfd_) {
        if (byte == 0xD5) {
            seen_sfd_ = true;
            current_.sfd = rising_;
            current_.preamble_ok = preamble_ == 7;
        } else if (byte == 0x55) {
            ++preamble_;
        } else {
            preamble_ = 100;   // a broken preamble is kept as a frame without SFD
        }
        return;
    }
    current_.bytes.push_back(byte);
    current_.error.push_back(error_);
}

// ---------------------------------------------------------------------------------------------
// MDIO
// ---------------------------------------------------------------------------------------------

MdioPhy::MdioPhy(Sim &sim) : sim_(sim) {}

void MdioPhy::observe(Time now) {
    Vtop_tb *p = sim_.pins();
    const uint8_t mdc = p->eth_mdc;
    if (mdc == mdc_) return;
    mdc_ = mdc;
    if (!mdc) {
        // falling edge: the PHY's read data, turnaround zero first
        if (drive_bit_ >= 0) {
            p->mdio_drive = 1;
            p->mdio_value = drive_bit_ >= 16 ? 0 : (current_.data >> drive_bit_) & 1;
            --drive_bit_;
        } else {
            p->mdio_drive = 0;
        }
        return;
    }
    ++mdc_edges;
    if (first_rise < 0) first_rise = now;
    last_rise = now;
    const int bit = p->mdio_seen & 1;
    if (position_ < 0) {
        // hunt for at least 32 ones and the start pattern 01
        if (bit) {
            ++ones_;
        } else if (ones_ >= 32) {
            position_ = 1;   // the 0 of ST seen
            current_ = MdioTransaction();
            current_.preamble = ones_;
            bits_ = 0;
            ones_ = 0;
        } else {
            ones_ = 0;
        }
        return;
    }
    ++position_;
    bits_ = bits_ << 1 | bit;
    if (position_ == 2 && bit != 1) position_ = -1;    // ST must be 01
    if (position_ == 4) current_.read = (bits_ & 3) == 2;
    if (position_ == 14) {
        current_.phy = (bits_ >> 5) & 31;
        current_.reg = bits_ & 31;
        if (current_.read) {
            current_.data = value(current_.phy, current_.reg);
            drive_bit_ = 17;   // both turnaround bits low, then the data MSB first
        }
    }
    if (position_ == 16 && !current_.read) current_.turnaround_ok = (bits_ & 3) == 2;
    if (position_ == 16 && current_.read) current_.turnaround_ok = (bits_ & 1) == 0;
    if (position_ == 32 && std::getenv("TOP_TB_MDIO")) std::printf("    mdio frame bits %08X (read %d)\n", bits_, current_.read);
    if (position_ == 32) {
        if (!current_.read) current_.data = static_cast<uint16_t>(bits_ & 0xFFFF);
        transactions_.push_back(current_);
        position_ = -1;
        drive_bit_ = -1;
        ones_ = 0;
    }
}

// ---------------------------------------------------------------------------------------------
// DACs
// ---------------------------------------------------------------------------------------------

static bedrock::DacReceiverConfig receiver_config(Time first, double period) {
    bedrock::DacReceiverConfig config;
    config.clock_period_ps = period / kPs;
    config.first_edge_ps = static_cast<double>(first) / kPs;
    return config;
}

DacCapture::DacCapture(Sim &sim, Time first_edge, double period_fs)
    : sim_(sim), first_(first_edge), period_(period_fs),
      receiver_{bedrock::DacReceiver(receiver_config(first_edge, period_fs)),
                bedrock::DacReceiver(receiver_config(first_edge, period_fs))} {}

void DacCapture::observe(Time now) {
    Vtop_tb *p = sim_.pins();
    const uint8_t bclk[2] = {p->dac0_bclk, p->dac1_bclk};
    const uint8_t lanes[2] = {static_cast<uint8_t>(p->dac0_d & 0xF), static_cast<uint8_t>(p->dac1_d & 0xF)};
    for (int s = 0; s < 2; ++s) {
        if (bclk[s] == bclk_[s]) continue;
        bclk_[s] = bclk[s];
        ++edges_[s];
        bedrock::Cx sample;
        const uint32_t broken = receiver_[s].counters().broken;
        const bool complete = receiver_[s].step(static_cast<double>(now) / kPs, lanes[s], sample);
        if (receiver_[s].counters().broken != broken && broken_times[s].size() < 8) broken_times[s].push_back(now);
        if (!complete) continue;
        DacWord word;
        word.slot = static_cast<int64_t>(std::floor(static_cast<double>(now - first_) / period_));
        word.sample = sample;
        if (s == 0 && word.slot == plant_flip_slot) word.sample.re ^= 1;
        words_[s].push_back(word);
    }
}

const DacWord *DacCapture::word_at(int stream, int64_t slot) {
    std::vector<DacWord> &list = words_[stream];
    size_t &index = feed_[stream];
    while (index < list.size() && list[index].slot < slot) ++index;
    if (index < list.size() && list[index].slot == slot) return &list[index];
    return nullptr;
}

// ---------------------------------------------------------------------------------------------
// Air
// ---------------------------------------------------------------------------------------------

Air::Air(Sim &sim, DacCapture &dac, const AirConfig &config) : sim_(sim), dac_(dac), config_(config) {
    channel_ = std::make_unique<bedrock::Channel>(config.channel);
    bedrock::AdcConfig adc;
    adc.gain = config.adc_gain;
    adc_[0].set_config(adc);
    adc_[1].set_config(adc);
    bedrock::SerializerConfig serial;
    serial.seed = config.channel.seed * 2 + 11;
    serializer_[0] = bedrock::LaneSerializer(serial);
    serial.seed += 1;
    serializer_[1] = bedrock::LaneSerializer(serial);
    const double slot = dac.period_fs();
    step_next_ = dac.slot_time(1) + 500 * kPs;
    bit_fs_ = slot / (1 + config.channel.sample_clock_ppm * 1e-6) / bedrock::kWordBits;
    lane_start_ = dac.first_edge() + static_cast<Time>(config.channel.timing_phase * slot) + config.adc_latency;
    lane_next_ = lane_start_;
    next = std::min(step_next_, lane_next_);
    Vtop_tb *p = sim.pins();
    p->adc0_dco = p->adc1_dco = 0;
}

Time Air::air_delay() const { return lane_start_ - dac_.first_edge(); }

Time Air::next_word_start(Time t) const {
    const double word = bit_fs_ * bedrock::kWordBits;
    const double index = std::ceil(static_cast<double>(t - lane_start_) / word);
    return lane_start_ + static_cast<Time>(std::llround(index * word));
}

void Air::stop_adc(int branch, bool stopped) { stop_request_[branch] = stopped; }

void Air::fire(Time now) {
    if (now == step_next_) {
        std::complex<double> in[2] = {0.0, 0.0};
        if (config_.connected)
            for (int s = 0; s < 2; ++s)
                if (const DacWord *word = dac_.word_at(s, step_slot_); word && !mute[s]) in[s] = bedrock::dac_output(word->sample);
        bedrock::ChannelOutput out[2];
        const int count = channel_->step(in, out);
        for (int i = 0; i < count; ++i) {
            for (int b = 0; b < 2; ++b) samples_[b].push_back(adc_[b].step(out[i].y[b]));
            ++produced_;
        }
        ++step_slot_;
        step_next_ = dac_.slot_time(step_slot_ + 1) + 500 * kPs;
    }
    if (now == lane_next_) {
        lanes(now);
        ++half_bit_;
        lane_next_ = lane_start_ + static_cast<Time>(std::llround(static_cast<double>(half_bit_) * bit_fs_ / 2));
    }
    next = std::min(step_next_, lane_next_);
}

void Air::lanes(Time) {
    Vtop_tb *p = sim_.pins();
    const int64_t bit = half_bit_ / 2;
    const int j = static_cast<int>(bit % bedrock::kWordBits);
    if (half_bit_ % 2 == 0) {
        if (j == 0) {
            for (int b = 0; b < 2; ++b) {
                bedrock::Cx sample;
                if (!samples_[b].empty()) {
                    sample = samples_[b].front();
                    samples_[b].pop_front();
                } else if (b == 0) {
                    ++underruns;
                }
                serializer_[b].step(sample, bits_[b]);
                bits_sample_[b] = sample;
                if (keep_history) history[b].push_back(sample);
            }
            ++next_sample_;
            ++samples_sent;
            if (on_sample) {
                const bedrock::Cx pair[2] = {bits_sample_[0], bits_sample_[1]};
                const bool running[2] = {!stopped_[0], !stopped_[1]};
                on_sample(pair, running);
            }
        }
        if (!stopped_[0]) {
            p->adc0_d = bits_[0][j].data;
            p->adc0_fco = bits_[0][j].frame;
        }
        if (!stopped_[1]) {
            p->adc1_d = bits_[1][j].data;
            p->adc1_fco = bits_[1][j].frame;
        }
        return;
    }

    // A clock stops on a falling edge and resumes on a rising one, so it never makes a runt pulse
    dco_ ^= 1;
    for (int b = 0; b < 2; ++b) {
        if (stop_request_[b] != stopped_[b] && dco_ == (stop_request_[b] ? 0 : 1)) stopped_[b] = stop_request_[b];
    }
    p->adc0_dco = stopped_[0] ? 0 : dco_;
    p->adc1_dco = stopped_[1] ? 0 : dco_;
}

// ---------------------------------------------------------------------------------------------
// QSPI
// ---------------------------------------------------------------------------------------------

Qspi::Qspi(Sim &sim) : sim_(sim) {}

HostResult Qspi::read(uint16_t address) { return command(0x0B, address, 0); }
HostResult Qspi::write(uint16_t address, uint32_t data) { return command(0x02, address, data); }

void Qspi::start_at(Time handover, bool write) {
    const int edge = write ? 14 : 6;
    start_ = handover - setup - (edge - 1) * 2 * half_period;
}

HostResult Qspi::command(uint8_t opcode, uint16_t address, uint32_t data) {
    Vtop_tb *p = sim_.pins();
    const bool write = opcode == 0x02;
    const int edges = write ? 14 : 32;
    const int handover = write ? 14 : 6;
    std::vector<uint8_t> nibbles = {static_cast<uint8_t>(opcode >> 4), static_cast<uint8_t>(opcode & 15)};
    for (int i = 3; i >= 0; --i) nibbles.push_back((address >> (4 * i)) & 15);
    if (write)
        for (int i = 7; i >= 0; --i) nibbles.push_back((data >> (4 * i)) & 15);

    Time start = std::max(sim_.now(), released_ + gap);
    if (start_ >= 0) {
        if (start_ > start) start = start_;
        start_ = -1;
    }
    sim_.run_until(start);
    if (p->qspi_sck) {
        p->qspi_sck = 0;
        sim_.settle();
    }
    p->qspi_cs_n = 0;
    p->qspi_drive = 1;
    p->qspi_value = nibbles[0];
    sim_.settle();
    sim_.run_until(start + setup);

    HostResult result;
    Time last_rise = 0;
    for (int edge = 1; edge <= edges; ++edge) {
        if (on_edge) on_edge(edge);
        const uint8_t seen = p->qspi_seen & 0xF;
        if (!write && edge >= 8 && edge <= 22 && seen != 0xF) ++driven_early;
        if (!write && edge == 23) result.status = static_cast<uint8_t>(seen << 4);
        if (!write && edge == 24) result.status |= seen;
        if (!write && edge >= 25) result.data = result.data << 4 | seen;
        p->qspi_sck = 1;
        sim_.settle();
        last_rise = sim_.now();
        if (edge == handover) result.handover = last_rise;
        if (edge == edges || edge == cut_after) break;
        sim_.run_for(half_period);
        p->qspi_sck = 0;
        if (edge < static_cast<int>(nibbles.size())) p->qspi_value = nibbles[edge];
        else p->qspi_drive = 0;
        sim_.settle();
        sim_.run_until(last_rise + 2 * half_period);
    }

    // end of the command at the chosen tCSH, SCK low afterwards unless it is to stop high
    if (hold < half_period || stop_sck_after) {
        sim_.run_until(last_rise + hold);
        p->qspi_cs_n = 1;
        p->qspi_drive = 0;
        sim_.settle();
        if (!stop_sck_after) {
            sim_.run_until(last_rise + half_period);
            p->qspi_sck = 0;
            sim_.settle();
        }
    } else {
        sim_.run_until(last_rise + half_period);
        p->qspi_sck = 0;
        sim_.settle();
        sim_.run_until(last_rise + hold);
        p->qspi_cs_n = 1;
        p->qspi_drive = 0;
        sim_.settle();
    }
    released_ = sim_.now();
    ++commands;
    return result;
}

// ---------------------------------------------------------------------------------------------
// Probes
// ---------------------------------------------------------------------------------------------

Probe::Probe(const std::string &path) : path_(path) {
    handle_ = vpi_handle_by_name(const_cast<PLI_BYTE8 *>(path.c_str()), nullptr);
}

uint64_t Probe::read() const {
    if (!handle_) return 0;
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(static_cast<vpiHandle>(handle_), &value);
    const int bits = vpi_get(vpiSize, static_cast<vpiHandle>(handle_));
    uint64_t result = value.value.vector[0].aval;
    if (bits > 32) result |= static_cast<uint64_t>(value.value.vector[1].aval) << 32;
    if (bits < 64) result &= (uint64_t(1) << bits) - 1;
    return result;
}

Probe find_probe(const std::vector<std::string> &paths) {
    for (const std::string &path : paths) {
        Probe probe(path);
        if (probe.found()) return probe;
    }
    return Probe();
}

}  // namespace top
