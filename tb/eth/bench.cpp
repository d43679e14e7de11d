#include "bench.h"

#include <algorithm>
#include <cmath>

namespace tb {

std::vector<uint8_t> make_frame(int length, std::mt19937_64 &rng, bool bad_fcs) {
    std::vector<uint8_t> bytes(length);
    for (auto &b : bytes) b = static_cast<uint8_t>(rng());
    if (length >= 4) {
        const uint32_t crc = bedrock::crc32(bytes.data(), length - 4);
        for (int i = 0; i < 4; ++i) bytes[length - 4 + i] = static_cast<uint8_t>(crc >> (8 * i));
        if (bad_fcs) bytes[length - 1] ^= 0x5A;
    }
    return bytes;
}

static int64_t period_fs(double nominal_ns, double ppm) {
    return static_cast<int64_t>(std::llround(nominal_ns * kNs * (1.0 + ppm * 1e-6)));
}

Bench::Bench(double rx_ppm, double dac_ppm, double sys_ppm, int64_t rx_phase_fs, int64_t dac_phase_fs,
             int64_t sys_phase_fs)
    : context_(new VerilatedContext), top_(new Veth_tb(context_.get())) {
    rx_ = {period_fs(8.0, rx_ppm), 1 * kNs + rx_phase_fs};
    dac_ = {period_fs(10.0, dac_ppm), 1 * kNs + dac_phase_fs};
    sys_ = {period_fs(8.0, sys_ppm), 1 * kNs + sys_phase_fs};
    top_->clk_eth_rx = 0;
    top_->clk_dac = 0;
    top_->clk_sys = 0;
    top_->rst_eth_rx = 1;
    top_->rst_dac = 1;
    top_->rst_framer = 1;
    top_->rst_sys = 1;
    top_->eth_rxd = 0xD;
    top_->eth_rx_ctl = 0;
    top_->in_valid = 0;
    top_->in_data = 0;
    top_->in_start = 0;
    top_->in_uncorrectable = 0;
    top_->in_stamp = 0;
    top_->lock_lost = 0;
    top_->receive_stop = 0;
    rx_now_.data = 0xDD;
    top_->eval();
}

Bench::~Bench() { top_->final(); }

void Bench::reset_rx(bool on) {
    if (on) {
        top_->rst_eth_rx = 1;
        top_->eval();
    }
    rx_release_ = !on;
}

void Bench::reset_dac(bool on) {
    if (on) {
        top_->rst_dac = 1;
        top_->rst_framer = 1;
        top_->eval();
    }
    dac_release_ = !on;
}

void Bench::restart_framer() {
    top_->rst_framer = 1;
    top_->eval();
    framer_countdown_ = framer_delay;
}

void Bench::reset_sys(bool on) {
    if (on) {
        top_->rst_sys = 1;
        top_->eval();
    }
    sys_release_ = !on;
}

int Bench::send(const std::vector<uint8_t> &bytes, int gap_cycles) {
    send_idle(gap_cycles);
    for (int i = 0; i < 7; ++i) rx_queue_.push_back({true, false, 0x55, -1});
    const int index = static_cast<int>(in_frames.size());
    rx_queue_.push_back({true, false, 0xD5, index});
    for (uint8_t b : bytes) rx_queue_.push_back({true, false, b, -1});
    InFrame frame;
    frame.bytes = bytes;
    in_frames.push_back(frame);
    return index;
}

int Bench::send_when_ready(const std::vector<uint8_t> &bytes) {
    for (int i = 0; i < 7; ++i) rx_queue_.push_back({true, false, 0x55, -1});
    InFrame frame;
    frame.bytes = bytes;
    in_frames.push_back(frame);
    waiting_frame_ = static_cast<int>(in_frames.size()) - 1;
    waiting_bytes_ = bytes;
    ready_seen_fs = -1;
    return waiting_frame_;
}

void Bench::send_idle(int cycles) {
    for (int i = 0; i < cycles; ++i) rx_queue_.push_back({false, false, 0xDD, -1});
}

double Bench::dac_units_at(int64_t t_fs) const {
    return double(dac_edge_units_) + 80.0 * double(t_fs - dac_edge_fs_) / double(dac_.period);
}

int64_t Bench::dac_time_of(int64_t units) const {
    return dac_edge_fs_ + static_cast<int64_t>(std::llround(double(units - dac_edge_units_) * double(dac_.period) / 80.0));
}

double Bench::sys_units_at(int64_t t_fs) const {
    return double(sys_edge_units_) + 64.0 * double(t_fs - sys_edge_fs_) / double(sys_.period);
}

int64_t Bench::sys_time_of(int64_t units) const {
    return sys_edge_fs_ + static_cast<int64_t>(std::llround(double(units - sys_edge_units_) * double(sys_.period) / 64.0));
}

void Bench::run_until(int64_t t_end) {
    while (true) {
        const int64_t next = std::min({rx_.next, dac_.next, sys_.next});
        if (next > t_end) {
            t_ = t_end;
            return;
        }
        t_ = next;
        if (rx_.next == next) {
            rx_.level = !rx_.level;
            rx_.next += rx_.level ? rx_.period / 2 : rx_.period - rx_.period / 2;
            rx_edge(rx_.level);
        }
        if (dac_.next == next) {
            dac_.level = !dac_.level;
            dac_.next += dac_.level ? dac_.period / 2 : dac_.period - dac_.period / 2;
            dac_edge(dac_.level);
        }
        if (sys_.next == next) {
            sys_.level = !sys_.level;
            sys_.next += sys_.level ? sys_.period / 2 : sys_.period - sys_.period / 2;
            sys_edge(sys_.level);
        }
    }
}

void Bench::rx_edge(bool rising) {
    top_->clk_eth_rx = rising;
    top_->eval();
    if (rising) {
        if (rx_release_ && top_->rst_eth_rx) {
            top_->rst_eth_rx = 0;
            rx_release_fs = t_;
        }
        top_->eth_rxd = rx_now_.data >> 4;
        top_->eth_rx_ctl = rx_now_.dv ^ rx_now_.er;
    } else {
        if (waiting_frame_ >= 0 && rx_queue_.empty()) {
            if (top_->write_ready && !top_->rst_eth_rx) {
                rx_queue_.push_back({true, false, 0xD5, waiting_frame_});
                for (uint8_t b : waiting_bytes_) rx_queue_.push_back({true, false, b, -1});
                waiting_frame_ = -1;
                ready_seen_fs = t_ - rx_.period / 2;
            } else {
                rx_queue_.push_back({true, false, 0x55, -1});
            }
        }
        if (rx_queue_.empty()) {
            rx_now_ = {false, false, 0xDD, -1};
        } else {
            rx_now_ = rx_queue_.front();
            rx_queue_.pop_front();
        }
        if (rx_now_.frame >= 0) {
            InFrame &frame = in_frames[rx_now_.frame];
            frame.sfd_fs = rx_.next;
            frame.sfd_dac = dac_units_at(rx_.next);
            frame.sfd_sys = sys_units_at(rx_.next);
        }
        top_->eth_rxd = rx_now_.data & 0xF;
        top_->eth_rx_ctl = rx_now_.dv;
    }
}

void Bench::dac_edge(bool rising) {
    top_->clk_dac = rising;
    top_->eval();
    if (!rising) return;
    dac_edge_fs_ = t_;
    dac_edge_units_ = top_->dac_time;

    if (top_->frame_start) {
        last_frame_time_ = top_->frame_time;
        framer_counts.push_back({pairs.size(), top_->chunks, top_->idle_bytes, top_->stalls, top_->forwarded,
                                 top_->underruns});
    }
    if (top_->out_valid) {
        if (top_->out_first) {
            pair_fill_ = 0;
            pair_.frame_time = last_frame_time_;
        }
        if (pair_fill_ >= 0 && pair_fill_ < bedrock::kPairBytes) {
            pair_.bytes[pair_fill_] = top_->out_data0;
            pair_.bytes[pair_fill_ + 1] = top_->out_data1;
            pair_fill_ += 2;
            if (top_->out_last) {
                pairs.push_back(pair_);
                pair_fill_ = -1;
            }
        }
    }
    if (top_->start_valid) starts.push_back({top_->start_time, t_});
    if (top_->rst_framer && !top_->rst_dac && framer_countdown_ >= 0 && framer_countdown_-- == 0) {
        top_->rst_framer = 0;
        pair_fill_ = -1;
    }
    if (dac_release_ && top_->rst_dac) {
        top_->rst_dac = 0;
        dac_release_fs = t_;
        framer_countdown_ = framer_delay;
        pair_fill_ = -1;
    }
    if (on_dac_cycle) on_dac_cycle();
}

// The ODDR output shows D0 while TXC is high and D1 while it is low: the low nibble and
// TX_EN are read before the falling edge, the high nibble and TX_EN xor TX_ER before the rising one
void Bench::sys_sample(bool before_rising) {
    const bool ctl = top_->eth_tx_ctl;
    const uint8_t nibble = top_->eth_txd;
    if (top_->rst_sys) {
        if (ctl || nibble) ++tx_glitches;
        if (top_->eth_txc == (before_rising ? 0 : 1)) ++txc_edges_in_reset;
    }
    if (!before_rising) {
        tx_high_en_ = ctl;
        tx_high_nibble_ = nibble;
        tx_high_fs_ = t_ - sys_.period / 2;
        return;
    }
    const bool en = tx_high_en_;
    const bool er = tx_high_en_ ^ ctl;
    const uint8_t value = static_cast<uint8_t>(tx_high_nibble_ | (nibble << 4));
    if (en && !tx_in_frame_) {
        if (value == 0x55) {
            ++tx_preamble_;
        } else if (value == 0xD5 && tx_preamble_ > 0) {
            tx_in_frame_ = true;
            tx_frame_ = OutFrame();
            tx_frame_.sfd_fs = tx_high_fs_;
            tx_frame_.preamble_ok = tx_preamble_ == 7;
        } else {
            tx_preamble_ = 0;
        }
    } else if (en) {
        tx_frame_.bytes.push_back(value);
        tx_frame_.error.push_back(er);
    } else {
        if (tx_in_frame_) out_frames.push_back(tx_frame_);
        tx_in_frame_ = false;
        tx_preamble_ = 0;
    }
}

void Bench::sys_edge(bool rising) {
    sys_sample(rising);
    top_->clk_sys = rising;
    top_->eval();
    if (!rising) return;
    sys_edge_fs_ = t_;
    sys_edge_units_ = top_->sys_time;
    if (sys_release_ && top_->rst_sys) top_->rst_sys = 0;

    // Inputs for the next edge, which brings sys_time to 64 (m + 1)
    const int64_t next_cycle = (top_->rst_sys ? -1 : int64_t(top_->sys_time) / 64) + 1;
    auto found = decoded.find(next_cycle);
    if (found != decoded.end() && !top_->rst_sys) {
        const DecodedInput &in = found->second;
        top_->in_valid = 3;
        top_->in_data = in.data[0] | (in.data[1] << 8);
        top_->in_start = in.start ? 3 : 0;
        top_->in_uncorrectable = (in.uncorrectable[0] ? 1 : 0) | (in.uncorrectable[1] ? 2 : 0);
        top_->in_stamp = in.stamp;
        decoded.erase(decoded.begin(), std::next(found));
    } else if (top_->rst_sys && noise_in_reset) {
        top_->in_valid = 3;
        top_->in_data = static_cast<uint16_t>(noise_());
        top_->in_start = (noise_() % 8 == 0) ? 3 : 0;
        top_->in_uncorrectable = 0;
    } else {
        top_->in_valid = 0;
        top_->in_start = 0;
    }
    top_->lock_lost = lock_loss.count(next_cycle) && !top_->rst_sys;
    top_->receive_stop = next_cycle >= stop_first && next_cycle < stop_end && !top_->rst_sys;
    if (on_sys_cycle) on_sys_cycle();
}

}  // namespace tb
