// Cycle-level harness that runs the unmixer RTL and its model side by side
#pragma once

#include <bedrock/unmixer.h>

#include <cstdint>
#include <deque>
#include <memory>
#include <random>
#include <string>

class Vunmixer;

namespace unmixer_tb {

using bedrock::Cx;

enum class Fault { none, latency, y_bit, w_bit, p_bit, counter, held, pd, boost };

struct Symbol {
    Cx x[2];
    bool upd = false;
    bool ref_valid = false;
    Cx ref[2];
    bool first = false;
    bool fade = false;
};

struct Snapshot {
    bedrock::UnmixerState state{};
    bedrock::UnmixerCounters counters{};
};

class Bench {
public:
    Bench(const std::string &case_name, Fault fault);
    ~Bench();

    void configure(const bedrock::UnmixerConfig &config);
    bedrock::Unmixer::Out strobe(const Symbol &symbol, bool init = false);
    void idle(int cycles);
    void reset(int cycles);
    void init();
    void drain_and_compare();

    // coverage and stimulus checks of a case
    void expect(bool ok, const std::string &what);
    void set_pd_check(bool on) { pd_check_ = on; }

    bool update_outstanding() const { return !pending_.empty(); }
    uint64_t strobes() const { return strobe_count_; }
    uint64_t boosts() const { return boosts_; }
    uint64_t cycles() const { return cycle_; }
    int latency() const { return latency_; }
    const bedrock::Unmixer &model() const { return model_; }
    bedrock::UnmixerCounters rtl_counters() const;
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    int finish();

private:
    struct Drive {
        bool rst = false;
        bool init = false;
        bool sym = false;
        Symbol symbol;
    };
    struct YExpect {
        uint64_t due;
        uint64_t strobe;
        Cx y[2];
        bool optional;
    };
    struct Pending {
        uint64_t strobe;
        uint64_t cycle;
        Snapshot expect;
        bedrock::UnmixerCounters delta;
    };
    struct CounterCheck {
        bool active = false;
        uint64_t strobe = 0;
        bedrock::UnmixerCounters expect{};
    };

    void tick(const Drive &drive);
    void observe();
    void compare_update(const Pending &entry);
    void compare_counters();
    void check_positive_definite(uint64_t strobe, const bedrock::UnmixerState &p);
    Snapshot read_rtl() const;
    bool compare_snapshot(uint64_t strobe, const Snapshot &rtl, const Snapshot &model, bool counters,
                          const char *context);
    void mismatch(uint64_t strobe, const std::string &field, long long rtl, long long model,
                  const char *context);
    bedrock::UnmixerCounters expected_counters() const;
    void after_reset_or_init();
    void check_config_ahead(const Drive &drive, bool started);

    std::string name_;
    Fault fault_;
    std::unique_ptr<Vunmixer> dut_;
    bedrock::Unmixer model_;
    bedrock::UnmixerConfig config_;
    std::mt19937_64 junk_{0x5eedf00du};

    int latency_ = 0;
    uint64_t cycle_ = 0;
    uint64_t strobe_count_ = 0;
    uint64_t last_strobe_ = 0;
    uint64_t update_count_ = 0;
    uint64_t compared_updates_ = 0;
    uint64_t settle_until_ = ~uint64_t{0};
    uint64_t config_cycle_ = 0;
    uint64_t boosts_ = 0;
    bool last_rst_ = false;
    bool pd_check_ = false;
    bool quiet_reported_ = false;

    bedrock::Unmixer::Out last_out_{};
    std::deque<YExpect> ys_;
    std::deque<Pending> pending_;
    CounterCheck counter_check_;
    bedrock::UnmixerCounters offset_{};
    bedrock::UnmixerState committed_{};

    uint64_t done_latency_min_ = ~uint64_t{0};
    uint64_t done_latency_max_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    int printed_ = 0;
};

}  // namespace unmixer_tb
