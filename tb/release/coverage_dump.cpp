// Writes a Verilated model's line coverage just before the model frees its counters
//
// The unit testbenches have their own main() and delete their models without writing
// coverage, so the coverage builds link this file with --wrap on the counter registration and
// on operator delete. When a freed block holds registered counters, we write them first, to
// $RELEASE_COVERAGE_DIR/<program>-<pid>-<n>.dat. A model that is never deleted is written at
// exit. Runs with a planted fault or bad input write nothing, because their stimulus is not part
// of the testbench.
#include <malloc.h>
#include <unistd.h>

#include <cstddef>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <new>
#include <string>
#include <map>
#include <vector>

#include "verilated_cov.h"

namespace {

// Every registered counter with its context, by address
std::map<const char *, VerilatedCovContext *> &counters() {
    static std::map<const char *, VerilatedCovContext *> *map = new std::map<const char *, VerilatedCovContext *>;
    return *map;
}

thread_local bool busy = false;
int written = 0;

bool planted_run(std::string &program) {
    std::ifstream file("/proc/self/cmdline", std::ios::binary);
    std::string all((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    std::vector<std::string> words;
    size_t start = 0;
    while (start < all.size()) {
        const size_t end = all.find('\0', start);
        words.push_back(all.substr(start, end - start));
        if (end == std::string::npos) break;
        start = end + 1;
    }
    bool planted = false;
    for (const std::string &word : words)
        if (word == "--fault" || word == "--plant" || word.rfind("+plant", 0) == 0) planted = true;
    program = words.empty() ? "model" : words[0];
    const size_t slash = program.rfind('/');
    if (slash != std::string::npos) program = program.substr(slash + 1);
    return planted;
}

// Writes the context's counters, then drops its points, because the context would otherwise keep
// pointers into the freed model and read them at the next write
void dump(VerilatedCovContext *context) {
    const char *directory = std::getenv("RELEASE_COVERAGE_DIR");
    std::string program;
    if (directory && !planted_run(program))
        context->write(std::string(directory) + "/" + program + "-" + std::to_string(getpid()) + "-" +
                       std::to_string(written++) + ".dat");
    context->clear();
    for (auto item = counters().begin(); item != counters().end();)
        item = item->second == context ? counters().erase(item) : std::next(item);
}

void before_free(void *block) {
    if (!block || busy || counters().empty()) return;
    const char *low = static_cast<const char *>(block);
    const auto item = counters().lower_bound(low);
    if (item == counters().end() || item->first >= low + malloc_usable_size(block)) return;
    busy = true;
    dump(item->second);
    busy = false;
}

// Models that are never deleted
void at_exit() {
    busy = true;
    while (!counters().empty()) dump(counters().begin()->second);
    busy = false;
}

void remember(VerilatedCovContext *context, const void *counter) {
    static const bool registered = std::atexit(at_exit) == 0;
    (void)registered;
    busy = true;
    counters()[static_cast<const char *>(counter)] = context;
    busy = false;
}

}  // namespace

// Counter registration and operator delete, reached through -Wl,--wrap
extern "C" {
void __real__ZN19VerilatedCovContext8_insertiEPj(VerilatedCovContext *, uint32_t *);
void __real__ZN19VerilatedCovContext8_insertiEPm(VerilatedCovContext *, uint64_t *);
void __real__ZdlPv(void *);
void __real__ZdlPvm(void *, size_t);
void __real__ZdlPvSt11align_val_t(void *, std::align_val_t);
void __real__ZdlPvmSt11align_val_t(void *, size_t, std::align_val_t);

void __wrap__ZN19VerilatedCovContext8_insertiEPj(VerilatedCovContext *context, uint32_t *item) {
    remember(context, item);
    __real__ZN19VerilatedCovContext8_insertiEPj(context, item);
}
void __wrap__ZN19VerilatedCovContext8_insertiEPm(VerilatedCovContext *context, uint64_t *item) {
    remember(context, item);
    __real__ZN19VerilatedCovContext8_insertiEPm(context, item);
}
void __wrap__ZdlPv(void *block) {
    before_free(block);
    __real__ZdlPv(block);
}
void __wrap__ZdlPvm(void *block, size_t size) {
    before_free(block);
    __real__ZdlPvm(block, size);
}
void __wrap__ZdlPvSt11align_val_t(void *block, std::align_val_t align) {
    before_free(block);
    __real__ZdlPvSt11align_val_t(block, align);
}
void __wrap__ZdlPvmSt11align_val_t(void *block, size_t size, std::align_val_t align) {
    before_free(block);
    __real__ZdlPvmSt11align_val_t(block, size, align);
}
}
