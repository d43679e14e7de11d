// Writes a Verilated model's line coverage just before the model frees its counters
//
// The unit testbenches have their own main() and delete their models without writing
// coverage, so the coverage builds link this file with --wrap on the counter registration and
// on operator delete. When a freed block holds registered counters, we write them first, to
// $RELEASE_COVERAGE_DIR/<program>-<pid>-<n>.dat. Runs with a planted fault or bad input write
// nothing, because their stimulus is not part of the testbench.
#include <malloc.h>
#include <unistd.h>

#include <cstddef>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <new>
#include <string>
#include <vector>

#include "verilated_cov.h"

namespace {

struct Registered {
    VerilatedCovContext *context;
    const char *first;
};

std::vector<Registered> &registered() {
    static std::vector<Registered> *list = new std::vector<Registered>;
    return *list;
}

thread_local bool busy = false;
int written = 0;

std::string program_and_arguments(bool &planted) {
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
    planted = false;
    for (const std::string &word : words)
        if (word == "--fault" || word == "--plant" || word.rfind("+plant", 0) == 0) planted = true;
    std::string name = words.empty() ? "model" : words[0];
    const size_t slash = name.rfind('/');
    return slash == std::string::npos ? name : name.substr(slash + 1);
}

void before_free(void *block) {
    if (!block || busy || registered().empty()) return;
    const char *low = static_cast<const char *>(block);
    const char *high = low + malloc_usable_size(block);
    busy = true;
    std::vector<Registered> &list = registered();
    for (size_t i = 0; i < list.size();) {
        if (list[i].first < low || list[i].first >= high) {
            ++i;
            continue;
        }
        const char *directory = std::getenv("RELEASE_COVERAGE_DIR");
        bool planted = false;
        const std::string program = program_and_arguments(planted);
        if (directory && !planted) {
            const std::string path = std::string(directory) + "/" + program + "-" + std::to_string(getpid()) + "-" +
                                     std::to_string(written++) + ".dat";
            list[i].context->write(path);
        }
        list.erase(list.begin() + static_cast<std::ptrdiff_t>(i));
    }
    busy = false;
}

void remember(VerilatedCovContext *context, const void *item) {
    const char *counter = static_cast<const char *>(item);
    for (Registered &entry : registered())
        if (entry.context == context) {
            if (counter < entry.first) entry.first = counter;
            return;
        }
    registered().push_back({context, counter});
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
