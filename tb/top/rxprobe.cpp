// Receive-side units replayed against the model from their own inputs, where the probes reach them
#include "rxprobe.h"

#include <cstdio>
#include <utility>

#include "verilated_vpi.h"

namespace top {

namespace {

Probe unit_probe(const std::string &name, std::string &missing) {
    Probe probe = find_probe({"TOP.top_tb.dut.unmix." + name, "top_tb.dut.unmix." + name});
    if (!probe.found()) missing += (missing.empty() ? "" : ", ") + name;
    return probe;
}

int32_t signed_field(uint64_t value, int bits) {
    const uint64_t sign = uint64_t(1) << (bits - 1);
    value &= (uint64_t(1) << bits) - 1;
    return static_cast<int32_t>(static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign));
}

// Wide signal as 32-bit words, least significant first
std::vector<uint32_t> read_words(const Probe &probe) {
    std::vector<uint32_t> words;
    vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8 *>(probe.path().c_str()), nullptr);
    if (!handle) return words;
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    const int bits = vpi_get(vpiSize, handle);
    for (int i = 0; i < (bits + 31) / 32; ++i) words.push_back(value.value.vector[i].aval);
    return words;
}

int32_t field(const std::vector<uint32_t> &words, int low, int bits) {
    uint64_t value = 0;
    for (int b = 0; b < bits; ++b) {
        const int index = low + b;
        if (index / 32 < static_cast<int>(words.size()) && ((words[index / 32] >> (index % 32)) & 1)) value |= uint64_t(1) << b;
    }
    return signed_field(value, bits);
}

}  // namespace

UnmixerReplay::UnmixerReplay() {
    clock_ = find_probe({"TOP.top_tb.dut.clk_sys", "top_tb.dut.clk_sys"});
    if (!clock_.found()) missing_ = "clk_sys";
    rst_ = unit_probe("rst", missing_);
    init_ = unit_probe("init", missing_);
    enable_ = unit_probe("cfg_enable", missing_);
    k_ = unit_probe("cfg_k", missing_);
    e_delta_ = unit_probe("cfg_e_delta", missing_);
    e_limit_ = unit_probe("cfg_e_limit", missing_);
    floor_ = unit_probe("cfg_floor", missing_);
    sym_valid_ = unit_probe("sym_valid", missing_);
    sym_upd_ = unit_probe("sym_upd", missing_);
    sym_first_ = unit_probe("sym_first", missing_);
    fade_ = unit_probe("fade", missing_);
    const char *x_names[4] = {"x1r", "x1i", "x2r", "x2i"};
    const char *ref_names[4] = {"ref1r", "ref1i", "ref2r", "ref2i"};
    const char *y_names[4] = {"y1r", "y1i", "y2r", "y2i"};
    for (int i = 0; i < 4; ++i) {
        x_[i] = unit_probe(x_names[i], missing_);
        ref_[i] = unit_probe(ref_names[i], missing_);
        y_[i] = unit_probe(y_names[i], missing_);
    }
    ref_valid_ = unit_probe("ref_valid", missing_);
    y_valid_ = unit_probe("y_valid", missing_);
    upd_done_ = unit_probe("upd_done", missing_);
    w_latest_ = unit_probe("w_latest", missing_);
    usable_ = missing_.empty();
}

// Inputs are read in the middle of each clk_sys cycle, where they hold the values that the next
// rising edge takes
void UnmixerReplay::observe(Time) {
    if (!enabled || !usable_) return;
    const uint64_t clock = clock_.read();
    const bool falling = last_clock_ && !clock;
    last_clock_ = clock;
    if (!falling) return;

    if (rst_.read()) {
        model_.reset();
        pending_.clear();
        updated_.clear();
        return;
    }
    bedrock::UnmixerConfig config;
    config.enable = enable_.read() != 0;
    config.k = static_cast<int>(k_.read());
    config.e_delta = signed_field(e_delta_.read(), 6);
    config.e_limit = signed_field(e_limit_.read(), 6);
    config.floor = static_cast<uint32_t>(floor_.read());
    model_.set_config(config);
    if (init_.read()) model_.init();

    if (y_valid_.read()) {
        ++outputs;
        if (pending_.empty()) {
            ++unexpected;
        } else {
            const auto expected = pending_.front();
            pending_.pop_front();
            const int32_t y[4] = {signed_field(y_[0].read(), 16), signed_field(y_[1].read(), 16),
                                  signed_field(y_[2].read(), 16), signed_field(y_[3].read(), 16)};
            if (y[0] != expected[0].re || y[1] != expected[0].im || y[2] != expected[1].re || y[3] != expected[1].im) {
                if (output_mismatches++ < 4) {
                    char text[160];
                    std::snprintf(text, sizeof text, "output %llu: y (%d, %d) (%d, %d), model (%d, %d) (%d, %d)",
                                  static_cast<unsigned long long>(outputs), y[0], y[1], y[2], y[3], expected[0].re,
                                  expected[0].im, expected[1].re, expected[1].im);
                    first_errors.push_back(text);
                }
            }
        }
    }
    if (upd_done_.read()) {
        ++updates;
        const std::vector<uint32_t> words = read_words(w_latest_);
        // the RTL finishes an update up to 12 cycles after its strobe, and the model may have started the
        // next one by then, so its states queue until the RTL reports each update
        if (updated_.empty()) {
            ++unexpected;
            return;
        }
        const bedrock::UnmixerState state = updated_.front();
        updated_.pop_front();
        // {w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i}, w11r in the top bits
        bool same = true;
        for (int n = 0; n < 8; ++n) {
            const int value = field(words, 18 * (7 - n), 18);
            const bedrock::Cx &w = state.w[n / 4][(n / 2) % 2];
            same = same && value == ((n % 2) ? w.im : w.re);
        }
        if (!same && weight_mismatches++ < 4) {
            char text[96];
            std::snprintf(text, sizeof text, "update %llu: newest weights differ from the model's",
                          static_cast<unsigned long long>(updates));
            first_errors.push_back(text);
        }
    }
    if (sym_valid_.read()) {
        ++strobes;
        bedrock::Cx x[2], ref[2];
        x[0] = {signed_field(x_[0].read(), 16), signed_field(x_[1].read(), 16)};
        x[1] = {signed_field(x_[2].read(), 16), signed_field(x_[3].read(), 16)};
        ref[0] = {signed_field(ref_[0].read(), 16), signed_field(ref_[1].read(), 16)};
        ref[1] = {signed_field(ref_[2].read(), 16), signed_field(ref_[3].read(), 16)};
        const bedrock::Unmixer::Out out = model_.strobe(x, sym_upd_.read() != 0, ref_valid_.read() != 0, ref,
                                                              sym_first_.read() != 0, fade_.read() != 0);
        pending_.push_back({out.y[0], out.y[1]});
        if (out.updated) updated_.push_back(model_.state());
    }
}

// ---------------------------------------------------------------------------------------------
// Ingress FIFO resets
// ---------------------------------------------------------------------------------------------

IngressResetWatch::IngressResetWatch() {
    const std::pair<Probe *, const char *> probes[] = {
        {&domain_, "rst_dac"}, {&write_, "ingress.core.fifo.write_reset"}, {&read_, "ingress.core.fifo.read_reset"}};
    for (const auto &[probe, name] : probes) {
        *probe = find_probe({std::string("TOP.top_tb.dut.") + name, std::string("top_tb.dut.") + name});
        if (!probe->found()) missing_ += (missing_.empty() ? "" : ", ") + std::string(name);
    }
}

void IngressResetWatch::clear() {
    domain_releases.clear();
    write_releases.clear();
    read_releases.clear();
    last_[0] = domain_.read();
    last_[1] = write_.read();
    last_[2] = read_.read();
}

void IngressResetWatch::observe(Time now) {
    if (!enabled || !usable()) return;
    const Probe *probes[3] = {&domain_, &write_, &read_};
    std::vector<Time> *releases[3] = {&domain_releases, &write_releases, &read_releases};
    for (int i = 0; i < 3; ++i) {
        const uint64_t level = probes[i]->read();
        if (last_[i] && !level) releases[i]->push_back(now);
        last_[i] = level;
    }
}

}  // namespace top
