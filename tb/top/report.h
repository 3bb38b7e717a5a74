#pragma once

#include <cstdarg>
#include <cstdio>
#include <string>
#include <vector>

#include "sim.h"

class Report {
public:
    explicit Report(const Scheduler& scheduler) : scheduler_(scheduler) {}

    void fail(const std::string& message) {
        std::string line = format_time(scheduler_.now()) + " " + message;
        if (failures_.size() < kept_) std::fprintf(stderr, "error: %s\n", line.c_str());
        failures_.push_back(line);
    }

    __attribute__((format(printf, 2, 3))) void failf(const char* format, ...) {
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        fail(text);
    }

    __attribute__((format(printf, 2, 3))) void note(const char* format, ...) {
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::fprintf(stderr, "%s %s\n", format_time(scheduler_.now()).c_str(), text);
    }

    bool ok() const { return failures_.empty(); }
    size_t count() const { return failures_.size(); }
    const std::string& first() const { return failures_.front(); }

private:
    const Scheduler& scheduler_;
    std::vector<std::string> failures_;
    size_t kept_ = 40;
};
