// Direct access to the design's public signals at unit boundaries
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"

namespace inplace {

using top::Time;

// One signal of a unit instance, read through the pointer that Verilator's symbol table gives
class Signal {
public:
    Signal() = default;
    Signal(const std::string &scope, const std::string &name);
    bool found() const { return data_ != nullptr; }
    int bits() const { return bits_; }
    uint64_t read() const;
    int64_t value() const;   // sign-extended
    void write(uint64_t value);
    // Words of a signal wider than 64 bits, least significant first
    std::vector<uint32_t> words() const;
    const std::string &path() const { return path_; }

private:
    std::string path_;
    void *data_ = nullptr;
    int bits_ = 0;
};

// The signals of one instance; every missing name is collected so that the check can say which
class Instance {
public:
    explicit Instance(const std::string &path);
    Signal get(const std::string &name);
    bool complete() const { return missing_.empty(); }
    const std::string &missing() const { return missing_; }
    const std::string &path() const { return path_; }

private:
    std::string path_;
    std::string scope_;
    std::string missing_;
};

// Falling edges of one clock, where every unit input holds the value the next rising edge takes
class EdgeWatch : public top::Monitor {
public:
    explicit EdgeWatch(const std::string &clock);
    bool found() const { return clock_.found(); }
    void observe(Time now) override;
    void add(class ClockedCheck *check) { checks_.push_back(check); }
    uint64_t cycles() const { return cycles_; }
    Time last_fall() const { return last_fall_; }

private:
    Signal clock_;
    uint64_t level_ = 0;
    uint64_t cycles_ = 0;
    Time last_fall_ = 0;
    std::vector<class ClockedCheck *> checks_;
};

class ClockedCheck {
public:
    virtual ~ClockedCheck() = default;
    virtual void cycle(uint64_t index, Time now) = 0;
    bool enabled = true;
};

inline int64_t sign_extend(uint64_t value, int bits) {
    const uint64_t sign = uint64_t(1) << (bits - 1);
    value &= bits >= 64 ? ~uint64_t(0) : (uint64_t(1) << bits) - 1;
    return static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign);
}

}  // namespace inplace
