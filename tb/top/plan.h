#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

struct HostOp {
    enum Kind { Write, Commit, Tile } kind = Write;
    uint32_t address = 0;
    std::vector<uint32_t> values;
    uint32_t frame = 0;
    int commit_index = 0;
    int slot = 0;
    std::string path;
};

struct HostGroup {
    int64_t symbol = -1;  // -1 for setup
    double delay_ns = 0.0;
    std::vector<HostOp> ops;
};

struct ExpectedCommit {
    uint32_t frame;
    bool accepted;
    uint32_t last_decided;
};

struct ExpectedFrame {
    uint32_t frame = 0;
    uint32_t flags = 0;
    double close_ns = 0.0;
    int extent = 0;
    int reason = 0;
    int fix_flags = 0;
    int u0 = 0, v0 = 0, delta_u = 0, delta_v = 0;
    int64_t fix_x = 0, fix_y = 0;
    uint64_t score = 0;
    int valid_cells = 0;
    std::string grid_path, map_path;
    std::array<uint32_t, 24> record{};
};

struct Plan {
    std::string name;
    int64_t symbols = 0;
    double ppm = 0.0;
    std::array<std::string, 6> lanes;
    std::vector<std::pair<int64_t, double>> losses;
    double stream_to_template_ns = 0.0;
    double core_clock_mhz = 112.5;
    int peak_fit_clocks = 0;
    HostGroup setup;
    std::vector<HostGroup> actions;
    std::vector<ExpectedCommit> commits;
    std::vector<ExpectedFrame> frames;
    std::vector<uint32_t> counters;
    int offset_changes = 0;
    uint32_t time_offset = 0;
    double end_ns = 0.0;

    const ExpectedFrame* frame(uint32_t number) const;
};

// throws Fatal on a missing file or a line it cannot parse
Plan read_plan(const std::string& path);

std::vector<uint32_t> read_words(const std::string& path, size_t count);
