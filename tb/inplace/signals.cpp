// Direct access to the design's public signals at unit boundaries
#include "signals.h"

#include <cstring>

#include "verilated.h"
#include "verilated_syms.h"

namespace inplace {

namespace {

const VerilatedScope *find_scope(const std::string &path, std::string &found) {
    for (const std::string &prefix : {std::string("TOP.top_tb.dut."), std::string("top_tb.dut.")}) {
        const std::string name = path.empty() ? prefix.substr(0, prefix.size() - 1) : prefix + path;
        if (const VerilatedScope *scope = Verilated::threadContextp()->scopeFind(name.c_str())) {
            found = name;
            return scope;
        }
    }
    return nullptr;
}

}  // namespace

Signal::Signal(const std::string &scope, const std::string &name) {
    std::string scope_name;
    const VerilatedScope *s = find_scope(scope, scope_name);
    path_ = (scope.empty() ? "dut" : "dut." + scope) + "." + name;
    if (!s) return;
    VerilatedVar *var = s->varFind(name.c_str());
    if (!var) return;
    data_ = var->datap();
    bits_ = static_cast<int>(var->entBits());
    if (bits_ <= 0) bits_ = 1;
}

uint64_t Signal::read() const {
    if (!data_) return 0;
    uint64_t value;
    if (bits_ <= 8) value = *static_cast<const uint8_t *>(data_);
    else if (bits_ <= 16) value = *static_cast<const uint16_t *>(data_);
    else if (bits_ <= 32) value = *static_cast<const uint32_t *>(data_);
    else {
        const uint32_t *word = static_cast<const uint32_t *>(data_);
        value = word[0] | static_cast<uint64_t>(word[1]) << 32;
    }
    if (bits_ < 64) value &= (uint64_t(1) << bits_) - 1;
    return value;
}

int64_t Signal::value() const { return sign_extend(read(), bits_ > 64 ? 64 : bits_); }

void Signal::write(uint64_t value) {
    if (!data_) return;
    if (bits_ < 64) value &= (uint64_t(1) << bits_) - 1;
    if (bits_ <= 8) *static_cast<uint8_t *>(data_) = static_cast<uint8_t>(value);
    else if (bits_ <= 16) *static_cast<uint16_t *>(data_) = static_cast<uint16_t>(value);
    else if (bits_ <= 32) *static_cast<uint32_t *>(data_) = static_cast<uint32_t>(value);
    else std::memcpy(data_, &value, 8);
}

std::vector<uint32_t> Signal::words() const {
    std::vector<uint32_t> out;
    if (!data_) return out;
    if (bits_ <= 32) {
        out.push_back(static_cast<uint32_t>(read()));
        return out;
    }
    const uint32_t *word = static_cast<const uint32_t *>(data_);
    for (int i = 0; i < (bits_ + 31) / 32; ++i) out.push_back(word[i]);
    return out;
}

Instance::Instance(const std::string &path) : path_(path) {}

Signal Instance::get(const std::string &name) {
    Signal signal(path_, name);
    if (!signal.found()) missing_ += (missing_.empty() ? "" : ", ") + signal.path();
    return signal;
}

EdgeWatch::EdgeWatch(const std::string &clock) : clock_("", clock) {}

void EdgeWatch::observe(Time now) {
    const uint64_t level = clock_.read();
    const bool falling = level_ && !level;
    level_ = level;
    if (!falling) return;
    last_fall_ = now;
    for (ClockedCheck *check : checks_)
        if (check->enabled) check->cycle(cycles_, now);
    ++cycles_;
}

}  // namespace inplace
