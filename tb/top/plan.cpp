#include "plan.h"

#include <fstream>
#include <sstream>

#include "sim.h"

namespace {

class Line {
public:
    Line(const std::string& text, int number) : stream_(text), number_(number) {}

    template <typename T>
    T get() {
        T value;
        if (!(stream_ >> value)) bad("missing or malformed field");
        return value;
    }

    uint32_t address() {
        std::string text = get<std::string>();
        try {
            return uint32_t(std::stoul(text, nullptr, 0));
        } catch (...) {
            bad("malformed address " + text);
        }
        return 0;
    }

    std::vector<uint32_t> rest() {
        std::vector<uint32_t> values;
        long long value;
        while (stream_ >> value) values.push_back(uint32_t(value));
        if (!stream_.eof()) bad("malformed value");
        return values;
    }

    void finish() {
        std::string extra;
        if (stream_ >> extra) bad("unexpected field " + extra);
    }

    [[noreturn]] void bad(const std::string& what) {
        throw Fatal("plan line " + std::to_string(number_) + ": " + what);
    }

private:
    std::istringstream stream_;
    int number_;
};

}  // namespace

const ExpectedFrame* Plan::frame(uint32_t number) const {
    for (const auto& frame : frames)
        if (frame.frame == number) return &frame;
    return nullptr;
}

Plan read_plan(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Fatal("cannot open plan " + path);
    Plan plan;
    HostGroup* group = nullptr;
    bool ended = false;
    bool counters = false;
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        number++;
        if (text.empty()) continue;
        Line line(text, number);
        auto keyword = line.get<std::string>();
        if (keyword == "case") {
            plan.name = line.get<std::string>();
        } else if (keyword == "symbols") {
            plan.symbols = line.get<int64_t>();
        } else if (keyword == "ppm") {
            plan.ppm = line.get<double>();
        } else if (keyword == "lane") {
            int lane = line.get<int>();
            if (lane < 0 || lane > 5) line.bad("lane out of range");
            plan.lanes[lane] = line.get<std::string>();
        } else if (keyword == "loss") {
            auto symbol = line.get<int64_t>();
            plan.losses.emplace_back(symbol, line.get<double>());
        } else if (keyword == "timing") {
            plan.stream_to_template_ns = line.get<double>();
            plan.core_clock_mhz = line.get<double>();
            plan.peak_fit_clocks = line.get<int>();
        } else if (keyword == "setup") {
            group = &plan.setup;
        } else if (keyword == "at") {
            plan.actions.emplace_back();
            group = &plan.actions.back();
            group->symbol = line.get<int64_t>();
            group->delay_ns = line.get<double>();
        } else if (keyword == "end") {
            group = nullptr;
            ended = true;
        } else if (keyword == "write" || keyword == "commit" || keyword == "tile") {
            if (!group) line.bad(keyword + " outside a host group");
            HostOp op;
            if (keyword == "write") {
                op.kind = HostOp::Write;
                op.address = line.address();
                op.values = line.rest();
                if (op.values.empty()) line.bad("write without values");
            } else if (keyword == "commit") {
                op.kind = HostOp::Commit;
                op.frame = line.get<uint32_t>();
                op.commit_index = line.get<int>();
            } else {
                op.kind = HostOp::Tile;
                op.slot = line.get<int>();
                op.path = line.get<std::string>();
            }
            group->ops.push_back(op);
        } else if (keyword == "expect_commit") {
            int index = line.get<int>();
            if (index != int(plan.commits.size())) line.bad("commits out of order");
            ExpectedCommit commit;
            commit.frame = line.get<uint32_t>();
            commit.accepted = line.get<int>() != 0;
            commit.last_decided = line.get<uint32_t>();
            plan.commits.push_back(commit);
        } else if (keyword == "expect_frame") {
            ExpectedFrame frame;
            frame.frame = line.get<uint32_t>();
            frame.flags = line.get<uint32_t>();
            frame.close_ns = line.get<double>();
            frame.extent = line.get<int>();
            frame.reason = line.get<int>();
            frame.fix_flags = line.get<int>();
            frame.u0 = line.get<int>();
            frame.v0 = line.get<int>();
            frame.delta_u = line.get<int>();
            frame.delta_v = line.get<int>();
            frame.fix_x = line.get<int64_t>();
            frame.fix_y = line.get<int64_t>();
            frame.score = line.get<uint64_t>();
            frame.valid_cells = line.get<int>();
            frame.grid_path = line.get<std::string>();
            frame.map_path = line.get<std::string>();
            for (auto& word : frame.record) word = line.get<uint32_t>();
            plan.frames.push_back(frame);
        } else if (keyword == "expect_counters") {
            plan.counters = line.rest();
            counters = true;
        } else if (keyword == "expect_offset_changes") {
            plan.offset_changes = line.get<int>();
            plan.time_offset = line.get<uint32_t>();
        } else if (keyword == "expect_end") {
            plan.end_ns = line.get<double>();
        } else {
            line.bad("unknown keyword " + keyword);
        }
        if (keyword != "write" && keyword != "expect_counters") line.finish();
    }
    if (!ended) throw Fatal("plan " + path + " has no end of the host actions");
    if (!counters || plan.counters.size() != 35) throw Fatal("plan " + path + " lacks the 35 expected counters");
    if (plan.symbols <= 0 || plan.end_ns <= 0.0) throw Fatal("plan " + path + " lacks its length");
    for (const auto& lane : plan.lanes)
        if (lane.empty()) throw Fatal("plan " + path + " lacks a lane file");
    return plan;
}

std::vector<uint32_t> read_words(const std::string& path, size_t count) {
    std::ifstream file(path, std::ios::binary);
    if (!file) throw Fatal("cannot open " + path);
    std::vector<uint32_t> words(count);
    file.read(reinterpret_cast<char*>(words.data()), std::streamsize(count * 4));
    if (size_t(file.gcount()) != count * 4) throw Fatal(path + " is shorter than " + std::to_string(count) + " words");
    char extra;
    if (file.read(&extra, 1)) throw Fatal(path + " is longer than " + std::to_string(count) + " words");
    return words;
}
