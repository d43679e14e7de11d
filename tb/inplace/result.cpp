// Per-unit tallies and their closing lines
#include <cstdarg>
#include <cstdio>

#include "units.h"

namespace inplace {

void UnitResult::mismatch(const std::string &aspect, const char *format, ...) {
    ++aspects_[aspect].mismatches;
    if (printed_++ >= 12) return;
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("  FAIL %s, %s: %s\n", name_.c_str(), aspect.c_str(), text);
    std::fflush(stdout);
}

void UnitResult::not_run(const std::string &aspect, const std::string &why) {
    aspects_[aspect].why_not_run = why;
    std::printf("  NOT RUN %s, %s: %s\n", name_.c_str(), aspect.c_str(), why.c_str());
}

void UnitResult::note(const char *format, ...) {
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("  %s: %s\n", name_.c_str(), text);
    std::fflush(stdout);
}

int UnitResult::passed() const {
    int n = 0;
    for (const auto &[name, aspect] : aspects_)
        n += aspect.why_not_run.empty() && aspect.mismatches == 0 && aspect.compared >= aspect.least;
    return n;
}

int UnitResult::failed() const { return static_cast<int>(aspects_.size()) - passed(); }

uint64_t UnitResult::samples() const {
    uint64_t n = 0;
    for (const auto &[name, aspect] : aspects_) n += aspect.compared;
    return n;
}

uint64_t UnitResult::mismatches(const std::string &aspect) const {
    const auto found = aspects_.find(aspect);
    return found == aspects_.end() ? 0 : found->second.mismatches;
}

void UnitResult::report() const {
    for (const auto &[name, aspect] : aspects_) {
        const char *verdict = !aspect.why_not_run.empty() ? "not run"
                              : aspect.mismatches ? "FAILED"
                              : aspect.compared < aspect.least ? "too few"
                                                               : "ok";
        std::printf("    %-13s %-44s %12llu compared %8llu differ  %s%s%s\n", name_.c_str(), name.c_str(),
                    static_cast<unsigned long long>(aspect.compared), static_cast<unsigned long long>(aspect.mismatches),
                    verdict, aspect.why_not_run.empty() ? "" : ": ", aspect.why_not_run.c_str());
    }
    std::printf("  unit %s: %d passed, %d failed\n", name_.c_str(), passed(), failed());
    std::fflush(stdout);
}

}  // namespace inplace
