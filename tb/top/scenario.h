#pragma once

#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "bench.h"
#include "plan.h"

struct ScenarioOptions {
    bool readout = true;             // one frame's grid and map over quad-SPI
    bool compare_counters = true;    // counters, offset and the end of the stream
    bool refusals_expected = false;  // a refused bit in a status byte is no error
    Time monitor = 0;                // period of a debug print of STATUS and the counters
    std::vector<std::string> probes; // scopes printed with the monitor
    Time chunk_words = 128;
};

// a host job that a directed test adds to the scene, at a lane time
struct Intervention {
    double lane_ns;
    std::string name;
    std::function<Task<void>()> job;
    bool done = false;
};

// what the testbench expects of one frame. Exact frames are compared bit for
// bit with the model. Loose frames only need the flags given, may be missing,
// and their record must agree with the fix registers.
struct FramePolicy {
    bool exact = true;
    uint32_t required_flags = 0;
    bool may_be_missing = false;
    bool exact_if_table = false;  // exact when the frame had a pose table after all
    bool must_be_missing = false;
};

class Scenario {
public:
    Scenario(Bench& bench, const Plan& plan, ScenarioOptions options);

    Task<void> main();

    // building blocks shared with the directed tests
    Task<void> power_up();
    Task<void> wait_ready(Time limit, bool lanes_expected);
    Task<void> check_reset_values(const char* when);
    Task<void> setup();
    Task<void> start_lanes();
    Task<void> memory_check();
    Task<void> perform(const HostGroup& group);
    Task<void> service_interrupt();
    Task<uint8_t> status_now();

    Task<ReadResult> read_registers(uint32_t address, int count, bool must_serve = true);
    Task<void> write_registers(uint32_t address, const std::vector<uint32_t>& values);

    void forget_counters() { last_counters_.clear(); }
    Time lane_time(double ns) const { return lane_start_ + Time(ns * 1000.0); }
    double frame_period_ns() const;

    ScenarioOptions options;
    std::vector<Intervention> interventions;
    std::map<uint32_t, FramePolicy> policies;
    std::set<uint32_t> expect_commit_skip;   // commits whose outcome a directed test changes
    std::map<uint32_t, uint32_t> write_overrides;  // register values written instead of the plan's
    std::function<void(uint32_t)> on_report;       // extra checks once a frame has reported
    std::map<int, std::function<Task<void>(const HostOp&)>> commit_overrides;  // commits a directed test makes
    std::map<uint32_t, uint32_t> staged;     // pose staging words as the host last wrote them
    uint32_t control = 0;                    // value the host keeps in CONTROL

    static constexpr uint32_t sram_b_seed = 0x5B5B;

    Bench& bench;
    const Plan& plan;

private:
    FramePolicy policy(uint32_t frame) const;
    bool exact(uint32_t frame, uint32_t flags) const;
    Time next_action() const;
    Time next_intervention() const;
    Time frame_deadline(const ExpectedFrame& frame) const;
    Task<void> host_loop();
    Task<void> read_counters_at_end();
    Task<void> readout_chunk();
    Task<void> catch_up(uint32_t last, Time when);
    void arm_readout(uint32_t frame);
    Task<void> print_monitor();
    void check_record(const char* source, uint32_t frame, const std::vector<uint32_t>& words, uint32_t flags);
    void check_registers(uint32_t frame, const std::vector<uint32_t>& fix, Time when);
    void compare_backdoor(uint32_t frame);
    void report_words(const std::string& what, const std::vector<std::array<uint32_t, 3>>& differences,
                      size_t count);

    Time lane_start_ = NEVER;
    size_t next_group_ = 0;
    bool counters_read_ = false;
    std::set<uint32_t> seen_frames_;
    std::map<uint32_t, Time> done_time_;
    std::vector<uint32_t> last_counters_;
    bool offset_irq_seen_ = false;
    Time next_monitor_ = 0;

    // quad-SPI readout of one frame
    int readout_frame_ = -1;
    bool readout_armed_ = false;
    size_t readout_next_ = 0;
    std::vector<uint32_t> readout_expected_;
    std::vector<uint32_t> readout_address_;
    std::vector<std::array<uint32_t, 3>> readout_differences_;
    size_t readout_difference_count_ = 0;
};
