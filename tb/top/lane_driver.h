#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "sim.h"

struct LanePins {
    uint8_t* clock_p;
    uint8_t* clock_n;  // null when the netlist has no complement ports
    uint8_t* data_p;
    uint8_t* data_n;
};

// drives the six lanes bit by bit with a centre-aligned forwarded clock.
// symbol i occupies lane clocks 5i to 5i + 4, counted only while the clock
// runs, and each line bit changes a quarter period before the edge that
// samples it. Before symbol 0 and after the last symbol the lanes idle with
// K28.5. The idle lead-in lets the clock monitor release the lane domain
// before the stream starts, as a head does that powers up before it sends.
class LaneDriver : public Source {
public:
    static constexpr int Lanes = 6;

    explicit LaneDriver(LanePins pins) : pins_(pins) {}

    void load(int lane, const std::string& path);
    void set_symbols(int64_t count) { symbols_ = count; }
    void set_ppm(double ppm) { period_ = 6250.0 / (1.0 + ppm * 1e-6); }
    void add_loss(int64_t symbol, double duration_ns) { losses_.push_back({5 * symbol, duration_ns * 1000.0}); }

    // idle clocks from `start`, then symbol 0 at the first even symbol
    // boundary after `stream`
    void start(Time start);
    void begin_stream(Time stream);
    bool started() const { return started_ && streaming_; }

    // times of stream clocks and symbols
    Time clock_time(int64_t clock) const;
    Time symbol_time(int64_t symbol) const { return clock_time(5 * symbol); }
    Time end_time() const { return clock_time(5 * symbols_ - 1); }
    int64_t clock() const { return clock_ - offset_; }
    double period_ps() const { return period_; }

    Time next() const override { return started_ ? next_ : NEVER; }
    Time lead_in() const { return streaming_ ? clock_time(0) - start_ : 0; }
    void fire(Time now) override;

private:
    struct Loss {
        int64_t clock;
        double span_ps;
    };

    uint16_t code(int lane, int64_t symbol) const;
    Time absolute_time(int64_t clock) const;
    void plan_next();

    LanePins pins_;
    std::array<std::vector<uint16_t>, Lanes> codes_;
    std::array<int, Lanes> tail_disparity_{};
    int64_t symbols_ = 0;
    double period_ = 6250.0;
    std::vector<Loss> losses_;
    bool started_ = false;
    bool streaming_ = false;
    Time start_ = 0;
    int64_t clock_ = 0;   // from the start of the lead-in
    int64_t offset_ = 0;  // clock of symbol 0
    int step_ = 0;
    Time next_ = NEVER;
};
