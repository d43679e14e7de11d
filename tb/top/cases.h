// Top-level testbench cases, each a fresh power-on
#pragma once

#include <cstdint>
#include <functional>
#include <string>

#include "board.h"

namespace top {

class IngressResetWatch;

struct CaseOptions {
    int argc = 0;
    char **argv = nullptr;
    uint64_t seed = 1;
    std::string plant;   // planted fault that the case must catch
    std::string part;    // run one part of a case
    bool quick = false;  // the short variant that CI runs
};

int case_host(const CaseOptions &options);
int case_host_first(const CaseOptions &options);
int case_r9(const CaseOptions &options);
int case_adc(const CaseOptions &options);
int case_tx(const CaseOptions &options);
int case_tx_wait(const CaseOptions &options);
int case_resets(const CaseOptions &options);
int case_link(const CaseOptions &options);
int case_link_egress(const CaseOptions &options);
int case_lengths(const CaseOptions &options);
int case_link_resets(const CaseOptions &options);
int case_fade(const CaseOptions &options);
int case_centres(const CaseOptions &options);
int case_counters(const CaseOptions &options);
int case_soak(const CaseOptions &options);
int case_rates(const CaseOptions &options);
int case_dac_trim(const CaseOptions &options);

// Board settings of every case, with the seed applied
BoardConfig board_config(const CaseOptions &options);

// Accesses aimed across the release of a reset. trigger() asserts the reset and returns a time
// that the release follows by a fixed delay, which the first trial measures with the probes.
// access(when) makes one access meant to reach the design at `when`.
struct AccessOutcome {
    bool accepted = false;
    bool valid = true;        // an outcome the Interface document allows
    Time reached = -1;        // clk_sys edge of the bus request, or the SFD, when known
    Time issued = 0;          // hand-over edge of the command, or the SFD
    int dropped = -1;         // ETH_IN_DROPPED counted for a frame, when the case reads it
    std::string text;
};
struct ReleaseSweep {
    const char *label = "";
    int domain_bit = 0;       // bit of domain_in_reset, 4 for rst_sys, 5 for rst_host
    Time guess = 0;           // release delay when the probes are missing
    int trials = 10;
    Time step = 2 * kNs;
    int steps_before = -1;    // steps from a fixed sweep's first trial to the expected release, trials / 3 if negative
    IngressResetWatch *fifo = nullptr;   // records the ingress FIFO's releases in each trial when set
    // Cycles from the release edge to the bus request of a read that arrives in the first cycle after it
    // (Host port and register RTL, Command path): a domain's state is sampled one cycle before the
    // request, the port's own reset two cycles before, when the command is taken over.
    int first_request = 2;
    bool adaptive = true;     // extend a sweep of reads that did not reach both sides of the release
};
struct ReleaseTrial {
    Time release = -1;        // clk_sys edge after which the reset state shows the domain released
    Time domain_release = -1; // rst_dac falling, and after it the ingress FIFO's write and read side resets
    Time write_release = -1;
    Time read_release = -1;
    AccessOutcome outcome;
};
std::vector<ReleaseTrial> sweep_release(Board &board, Checks &checks, const ReleaseSweep &sweep,
                                        const std::function<Time()> &trigger,
                                        const std::function<AccessOutcome(Time)> &access);
// Register reads: nothing accepted before the release, the first cycle after it accepted
void classify_reads(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials, bool probes);
// Frames: every SFD after the release accepted, one of them in the first cycle
void classify_frames(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials, bool probes);
// Frames across a clk_dac release: refused and counted before the ingress FIFO's write side leaves reset,
// carried from then on, and against RESET_STATUS either of the two up to 24 ns before it shows the release
void classify_dac_frames(Checks &checks, const ReleaseSweep &sweep, const std::vector<ReleaseTrial> &trials,
                         bool probes, const IngressResetWatch &fifo);
// Latches the counters and reads ETH_IN_DROPPED
uint32_t read_dropped(Board &board, Checks &checks);
// Until INGRESS_LEVEL reads zero, at most `limit` from now
void wait_ingress_empty(Board &board, Checks &checks, Time limit);

// Register read meant to be decoded at `when`, expecting value under mask once the domain runs
AccessOutcome read_access(Board &board, uint16_t address, uint32_t mask, uint32_t value, Time when);
bool sweep_probes(const Board &board, int bit);

}  // namespace top
