// Link helpers shared by the cases that run traffic over the air
#pragma once

#include <set>
#include <string>
#include <utility>
#include <vector>

#include "bedrock/acquisition.h"
#include "board.h"

namespace top {

constexpr int kTracking = 9;
const char *state_name(uint32_t state);

std::vector<int> frame_lengths(Checks &checks, const std::string &set);

// The model's receive chain on the same ADC samples, to tell a bench whose air is wrong from a design
// that does not acquire. It has no carrier loops or decoders, so it stops in carrier lock.
struct ModelTwin {
    bedrock::RxChain chain;
    bedrock::RxState state = bedrock::RxState::AgcSettle;
    int64_t samples = 0;
    std::vector<std::pair<int64_t, bedrock::RxState>> states;
    void push(const bedrock::Cx *pair, const bool *running);
};

// Taps designed for the channel, loaded into bank B and swapped in; returns the words written
std::vector<uint32_t> load_fir(Board &board, Checks &checks, double design_snr_db, ModelTwin *twin = nullptr);

struct Acquisition {
    bool tracking = false;
    Time entered = 0;
    std::vector<std::pair<Time, uint32_t>> states;
};
Acquisition acquire(Board &board, Checks &checks, const char *label, Time from, Time limit);

struct Delivery {
    std::vector<double> latency_ns;   // per delivered frame, less the air delay
    std::vector<size_t> latency_frame;   // the frame sent that each latency belongs to
    int delivered = 0, missing = 0, broken = 0, aborted = 0, cut = 0;
};
Delivery check_delivery(Board &board, Checks &checks, const TxResult &tx, size_t first_sent, size_t end_sent,
                        Time settled, const std::set<size_t> &may_lose);
void check_latency(Checks &checks, const char *label, const std::vector<double> &latency, double reference_ns = -1,
                   Board *board = nullptr, const std::vector<size_t> *frames = nullptr, const TxResult *tx = nullptr);
double mean_of(const std::vector<double> &values);

}  // namespace top
