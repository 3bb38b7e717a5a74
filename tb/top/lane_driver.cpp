#include "lane_driver.h"

#include <algorithm>
#include <cmath>
#include <fstream>

namespace {

constexpr uint16_t IdleNegative = 0x0FA;
constexpr uint16_t IdlePositive = 0x305;

}  // namespace

void LaneDriver::load(int lane, const std::string& path) {
    std::ifstream file(path, std::ios::binary);
    if (!file) throw Fatal("cannot open " + path);
    std::vector<unsigned char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    if (bytes.size() % 2) throw Fatal(path + " has an odd length");
    auto& codes = codes_[lane];
    codes.resize(bytes.size() / 2);
    for (size_t n = 0; n < codes.size(); n++) {
        codes[n] = uint16_t(bytes[2 * n] | (bytes[2 * n + 1] << 8));
        if (codes[n] > 0x3FF) throw Fatal(path + " holds a symbol wider than 10 bits");
    }

    // running disparity at the end, so the idle tail continues it
    int disparity = -1;
    for (uint16_t code : codes) {
        int ones = __builtin_popcount(code);
        if (ones > 5) disparity = 1;
        if (ones < 5) disparity = -1;
    }
    tail_disparity_[lane] = disparity;
}

uint16_t LaneDriver::code(int lane, int64_t symbol) const {
    // the lead-in ends on the RD+ idle, since symbol 0 starts at RD-
    if (symbol < 0) return (-symbol) % 2 ? IdlePositive : IdleNegative;
    const auto& codes = codes_[lane];
    if (symbol < int64_t(codes.size()) && symbol < symbols_) return codes[symbol];
    int64_t after = symbol - std::min<int64_t>(int64_t(codes.size()), symbols_);
    bool negative = (tail_disparity_[lane] < 0) == (after % 2 == 0);
    return negative ? IdleNegative : IdlePositive;
}

Time LaneDriver::absolute_time(int64_t clock) const {
    double time = double(start_) + double(clock) * period_;
    if (streaming_)
        for (const auto& loss : losses_)
            if (clock - offset_ >= loss.clock) time += loss.span_ps;
    return Time(std::llround(time));
}

Time LaneDriver::clock_time(int64_t clock) const {
    if (!streaming_) throw Fatal("lane stream not started");
    return absolute_time(clock + offset_);
}

void LaneDriver::start(Time start) {
    for (int lane = 0; lane < Lanes; lane++)
        if (int64_t(codes_[lane].size()) < symbols_) throw Fatal("lane " + std::to_string(lane) + " is short");
    started_ = true;
    streaming_ = false;
    start_ = start;
    clock_ = 0;
    offset_ = 0;
    step_ = 0;
    std::sort(losses_.begin(), losses_.end(), [](const Loss& a, const Loss& b) { return a.clock < b.clock; });
    plan_next();
}

void LaneDriver::begin_stream(Time stream) {
    if (!started_) throw Fatal("lane clock not running");
    int64_t clock = int64_t(std::ceil((double(stream) - double(start_)) / period_));
    clock = std::max(clock, clock_ + 1);
    int64_t symbol = (clock + 4) / 5;
    symbol += symbol % 2;
    offset_ = 5 * symbol;
    streaming_ = true;
}

void LaneDriver::plan_next() {
    double rise = double(absolute_time(clock_));
    double offset[4] = {-period_ / 4, 0.0, period_ / 4, period_ / 2};
    next_ = Time(std::llround(rise + offset[step_]));
}

void LaneDriver::fire(Time) {
    int64_t stream_clock = streaming_ ? clock_ - offset_ : clock_ - (5ll << 40);
    int64_t symbol = stream_clock >= 0 ? stream_clock / 5 : -((-stream_clock + 4) / 5);
    int within = int(((stream_clock % 5) + 5) % 5);
    switch (step_) {
    case 0:
    case 2: {
        int bit = 9 - 2 * within - (step_ == 2 ? 1 : 0);
        uint8_t value = 0;
        for (int lane = 0; lane < Lanes; lane++) value |= uint8_t(((code(lane, symbol) >> bit) & 1) << lane);
        *pins_.data_p = value;
        if (pins_.data_n) *pins_.data_n = uint8_t(~value & 0x3F);
        break;
    }
    case 1:
        *pins_.clock_p = 1;
        if (pins_.clock_n) *pins_.clock_n = 0;
        break;
    case 3:
        *pins_.clock_p = 0;
        if (pins_.clock_n) *pins_.clock_n = 1;
        clock_++;
        break;
    }
    step_ = (step_ + 1) % 4;
    plan_next();
}
