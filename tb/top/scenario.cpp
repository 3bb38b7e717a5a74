#include "scenario.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>

#include "registers.h"

namespace {

const char* const CounterNames[reg::CounterCount] = {
    "accepted lane 0",         "accepted lane 1",        "accepted lane 2",      "accepted lane 3",
    "accepted lane 4",         "accepted lane 5",        "slot errors lane 0",   "slot errors lane 1",
    "slot errors lane 2",      "slot errors lane 3",     "slot errors lane 4",   "slot errors lane 5",
    "marker failures lane 0",  "marker failures lane 1", "marker failures lane 2", "marker failures lane 3",
    "marker failures lane 4",  "marker failures lane 5", "synthetic lane 0",     "synthetic lane 1",
    "synthetic lane 2",        "synthetic lane 3",       "synthetic lane 4",     "synthetic lane 5",
    "dropped late",            "dropped out of range",   "dropped no table",     "dropped outside table",
    "dropped outside grid",    "dropped no return",      "dropped bank held",    "dropped lane barred",
    "merge FIFO overflows",    "frames closed",          "offset changes"};

constexpr uint32_t SramBSeed = Scenario::sram_b_seed;
constexpr uint32_t SramASeed = 0xA5A5;
constexpr Time Poll = 1 * US;
constexpr Time ChunkGuard = 40 * US;
constexpr Time CommitSettle = 2 * US;
constexpr Time ResultBudget = 40 * MS;

struct ResetValue {
    uint32_t address;
    uint32_t value;
    const char* name;
};

// POSE_STATUS carries 0xFFFF as the last decided frame before any decision
const ResetValue ResetValues[] = {
    {reg::Id, reg::IdValue, "ID"},
    {reg::Version, reg::VersionValue, "VERSION"},
    {reg::Control, 0, "CONTROL"},
    {reg::LaneEnable, 0x3F, "LANE_ENABLE"},
    {reg::FramePeriod, 16000000, "FRAME_PERIOD"},
    {reg::FrameOrigin, 0, "FRAME_ORIGIN"},
    {reg::TimeOffset, 0, "TIME_OFFSET"},
    {reg::HazardMinValid, 41, "HAZARD_MIN_VALID"},
    {reg::SlopeLimit, 80, "SLOPE_LIMIT"},
    {reg::RoughLimit, 16, "ROUGH_LIMIT"},
    {reg::FixMinValid, 2048, "FIX_MIN_VALID"},
    {reg::SearchExtent, 193, "SEARCH_EXTENT"},
    {reg::IrqStatus, 0, "IRQ_STATUS"},
    {reg::IrqEnable, 0, "IRQ_ENABLE"},
    {reg::LastFrame, 0xFFFF, "LAST_FRAME"},
    {reg::PoseStatus, 0xFFFF0000, "POSE_STATUS"},
};

// field widths of the registers that the setup writes
uint32_t register_mask(uint32_t address) {
    switch (address) {
    case reg::Control: return 0x3F01;
    case reg::LaneEnable: return 0x3F;
    case reg::FramePeriod:
    case reg::FrameOrigin: return 0x3FFFFFFF;
    case reg::HazardMinValid: return 0x7F;
    case reg::SlopeLimit:
    case reg::RoughLimit: return 0xFFF;
    case reg::FixMinValid: return 0x1FFF;
    case reg::SearchExtent: return 0xFF;
    case reg::IrqEnable: return 0x7;
    default: return 0;
    }
}

}  // namespace

Scenario::Scenario(Bench& bench_, const Plan& plan_, ScenarioOptions options_in)
    : options(options_in), bench(bench_), plan(plan_) {
    bench.lanes->set_symbols(plan.symbols);
    bench.lanes->set_ppm(plan.ppm);
    for (int lane = 0; lane < 6; lane++) bench.lanes->load(lane, plan.lanes[lane]);
    for (const auto& loss : plan.losses) bench.lanes->add_loss(loss.first, loss.second);

}

double Scenario::frame_period_ns() const {
    for (const auto& op : plan.setup.ops)
        if (op.kind == HostOp::Write && op.address == reg::FramePeriod) return op.values[0] * bench.lanes->period_ps() / 1000.0;
    return 16000000 * bench.lanes->period_ps() / 1000.0;
}

FramePolicy Scenario::policy(uint32_t frame) const {
    auto found = policies.find(frame);
    return found == policies.end() ? FramePolicy{} : found->second;
}

bool Scenario::exact(uint32_t frame, uint32_t flags) const {
    FramePolicy rule = policy(frame);
    if (!plan.frame(frame)) return false;
    return rule.exact || (rule.exact_if_table && !(flags & 1));
}

// register access

Task<ReadResult> Scenario::read_registers(uint32_t address, int count, bool must_serve) {
    auto result = co_await bench.host->read_registers(address, count);
    if (must_serve) {
        if (!result.driven || !(result.status & qspi::One))
            bench.report.failf("register read at %03x not driven (status %02x)", address, result.status);
        else if ((result.status & qspi::Refused) && !options.refusals_expected)
            bench.report.failf("register read at %03x refused (status %02x)", address, result.status);
    }
    co_return result;
}

Task<void> Scenario::write_registers(uint32_t address, const std::vector<uint32_t>& values) {
    co_await bench.host->write_registers(address, values);
}

Task<uint8_t> Scenario::status_now() {
    auto result = co_await bench.host->read_status();
    if (!result.driven || !(result.status & qspi::One))
        bench.report.failf("status byte not driven (read %02x)", result.status);
    if ((result.status & qspi::Refused) && !options.refusals_expected)
        bench.report.failf("status byte shows a refused transfer (%02x)", result.status);
    co_return result.status;
}

// power-up and setup

Task<void> Scenario::power_up() {
    bench.sram_a->fill_pattern(SramASeed);
    bench.sram_b->fill_pattern(SramBSeed);
    bench.sram_a->arm();
    bench.sram_b->arm();

    co_await bench.scheduler.until(1 * NS);
    bench.set_board_reset(true);
    co_await bench.scheduler.until(1 * US);
    bench.set_board_reset(false);
    bench.lanes->start(bench.now() + 1 * US);
    co_await wait_ready(300 * US, false);
}

Task<void> Scenario::wait_ready(Time limit, bool lanes_expected) {
    Time give_up = bench.now() + limit;
    const uint8_t in_reset = qspi::CoreReset | qspi::AccReset | qspi::SramAReset | qspi::SramBReset;
    while (true) {
        auto result = co_await bench.host->read_status();
        bool served = result.driven && (result.status & qspi::One);
        bool ready = served && !(result.status & in_reset) && (!lanes_expected || !(result.status & qspi::LaneDown));
        if (ready) break;
        if (bench.now() > give_up)
            throw Fatal("engine not out of reset after " + format_time(limit) + ", last status " +
                        std::to_string(result.status) + (served ? "" : " (not driven)"));
        co_await bench.scheduler.delay(Poll);
    }

    // a transaction refused while the engine was in reset leaves the sticky bit once
    auto status = co_await bench.host->read_status();
    if (status.status & qspi::Refused) status = co_await bench.host->read_status();
    if (status.status & qspi::Refused) bench.report.failf("refused bit does not clear after it was read (%02x)", status.status);
}

Task<void> Scenario::check_reset_values(const char* when) {
    auto low = co_await read_registers(0x000, 0x13);
    for (const auto& reset : ResetValues) {
        uint32_t seen = low.values[reset.address];
        if (seen != reset.value)
            bench.report.failf("%s: %s reads %08x, reset value %08x", when, reset.name, seen, reset.value);
    }
    auto fix = co_await read_registers(reg::FixFrame, reg::FixRegisters);
    for (int n = 0; n < reg::FixRegisters; n++)
        if (fix.values[n]) bench.report.failf("%s: register %03x reads %08x, reset value 0", when, reg::FixFrame + n, fix.values[n]);
    auto counters = co_await read_registers(reg::Counters, reg::CounterCount);
    for (int n = 0; n < reg::CounterCount; n++)
        if (counters.values[n]) bench.report.failf("%s: counter %s reads %u after reset", when, CounterNames[n], counters.values[n]);
}

Task<void> Scenario::setup() {
    co_await perform(plan.setup);
    co_await write_registers(reg::IrqEnable, {reg::FrameDone});

    // read back what the setup wrote
    std::map<uint32_t, uint32_t> written{{reg::IrqEnable, reg::FrameDone}};
    for (const auto& op : plan.setup.ops)
        if (op.kind == HostOp::Write && register_mask(op.address))
            written[op.address] = op.values.back();
    auto back = co_await read_registers(0x000, 0x10);
    for (const auto& [address, value] : written) {
        uint32_t mask = register_mask(address);
        if ((back.values[address] & mask) != (value & mask))
            bench.report.failf("register %03x reads %08x after writing %08x", address, back.values[address], value);
    }

    co_await memory_check();
    control = reg::Run;
    co_await write_registers(reg::Control, {control});
}

Task<void> Scenario::memory_check() {
    // a short tile write into the unused slot, checked by backdoor and read back
    const uint32_t base = reg::TileWords + 500 * 1024 + 100;
    std::vector<uint32_t> words;
    for (int n = 0; n < 16; n++) words.push_back(SramDevice::pattern(0x7777, base + n) & 0xFFFF);
    co_await bench.host->write_memory(base, words);
    co_await bench.scheduler.delay(1 * US);
    for (int n = 0; n < 16; n++) {
        uint32_t seen = bench.sram_a->peek(base + n);
        if (seen != words[n])
            bench.report.failf("MEM_WRITE word %06x holds %05x, written %04x", base + n, seen, words[n]);
    }
    auto back = co_await bench.host->read_memory(base, 16);
    if (!back.driven || (back.status & (qspi::Refused | qspi::SramAReset)))
        bench.report.failf("MEM_READ of SRAM A refused or not driven (status %02x)", back.status);
    for (int n = 0; n < 16; n++)
        if (back.values[n] != words[n])
            bench.report.failf("MEM_READ word %06x reads %06x, written %04x", base + n, back.values[n], words[n]);

    // tile slot 0 as the backdoor loaded it
    const uint32_t tile = 300 * 1024 + 700;
    auto sample = co_await bench.host->read_memory(tile, 32);
    for (int n = 0; n < 32; n++)
        if (sample.values[n] != bench.sram_a->peek(tile + n))
            bench.report.failf("MEM_READ word %06x reads %06x, SRAM holds %05x", tile + n, sample.values[n],
                               bench.sram_a->peek(tile + n));
    auto status = co_await status_now();
    if (status & qspi::Refused) bench.report.failf("memory check left the refused bit set (%02x)", status);

    // an unknown command is ignored to its end and shown once as refused
    Transfer unknown;
    unknown.send = {0xA, 0x5, 0x0, 0x0, 0x0, 0x0, 0x0, 0x3, 0x1, 0x2, 0x3, 0x4};
    unknown.receive = 4;
    co_await bench.host->transfer(unknown);
    if (unknown.driven_any) bench.report.fail("the target drove the lines in a transaction with an unknown command");
    auto shown = co_await bench.host->read_status();
    auto cleared = co_await bench.host->read_status();
    if (!(shown.status & qspi::Refused))
        bench.report.failf("status byte %02x after an unknown command lacks the refused bit", shown.status);
    if (cleared.status & qspi::Refused)
        bench.report.failf("refused bit still set after it was shown (%02x)", cleared.status);
}

Task<void> Scenario::start_lanes() {
    // the stream starts once the lane domain is out of reset
    Time give_up = bench.now() + 5 * MS;
    while (true) {
        auto status = co_await bench.host->read_status();
        if (status.driven && !(status.status & qspi::LaneDown)) break;
        if (bench.now() > give_up) throw Fatal("lane domain still in reset 5 ms after the lane clock started");
        co_await bench.scheduler.delay(10 * US);
    }
    bench.lanes->begin_stream(bench.now() + 1 * US);
    lane_start_ = bench.lanes->clock_time(0);
    bench.report.note("lane stream starts after %s of idle lane clock", format_time(bench.lanes->lead_in()).c_str());
    co_await bench.scheduler.until(lane_start_);
}

Task<void> Scenario::perform(const HostGroup& group) {
    for (const auto& op : group.ops) {
        switch (op.kind) {
        case HostOp::Write: {
            auto found = write_overrides.find(op.address);
            if (found != write_overrides.end() && op.values.size() == 1) co_await write_registers(op.address, {found->second});
            else co_await write_registers(op.address, op.values);
            for (size_t n = 0; n < op.values.size(); n++)
                if (op.address + n >= reg::PoseStaging) staged[op.address + uint32_t(n)] = op.values[n];
            break;
        }
        case HostOp::Tile:
            bench.sram_a->load_tile(op.slot, op.path);
            break;
        case HostOp::Commit: {
            auto custom = commit_overrides.find(op.commit_index);
            if (custom != commit_overrides.end()) {
                co_await custom->second(op);
                break;
            }
            co_await write_registers(reg::PoseCommit, {op.frame});
            co_await bench.scheduler.delay(CommitSettle);
            auto status = co_await read_registers(reg::PoseStatus, 1);
            if (op.commit_index >= int(plan.commits.size())) throw Fatal("commit without an expected outcome");
            if (expect_commit_skip.count(uint32_t(op.commit_index))) break;
            const auto& expected = plan.commits[op.commit_index];
            uint32_t want = (expected.accepted ? 1u : 2u) | (expected.last_decided << 16);
            if (status.values[0] != want)
                bench.report.failf("commit %d for frame %u: POSE_STATUS %08x, expected %08x", op.commit_index,
                                   op.frame, status.values[0], want);
            break;
        }
        }
    }
}

// interrupts and frame results

void Scenario::check_registers(uint32_t frame, const std::vector<uint32_t>& fix, Time when) {
    const ExpectedFrame* expected = plan.frame(frame);
    FramePolicy rule = policy(frame);
    if ((fix[8] & rule.required_flags) != rule.required_flags)
        bench.report.failf("frame %u: FRAME_FLAGS %04x lacks flags %04x", frame, fix[8], rule.required_flags);
    if (!exact(frame, fix[8])) return;

    uint32_t want[reg::FixRegisters] = {
        (frame & 0xFFFF) | (uint32_t(expected->reason & 0xFF) << 16) | (uint32_t(expected->fix_flags & 0xFF) << 24),
        uint32_t(expected->u0 & 0xFF) | (uint32_t(expected->v0 & 0xFF) << 8) | (uint32_t(expected->delta_u & 0x1FF) << 16),
        uint32_t(expected->delta_v & 0x1FF),
        uint32_t(expected->fix_x),
        uint32_t(expected->fix_y),
        uint32_t(expected->score & 0xFFFFFFFF),
        uint32_t((expected->score >> 32) & 0xFFFFFF),
        uint32_t(expected->valid_cells & 0x1FFF),
        expected->flags & 0xFFFF,
    };
    const char* names[reg::FixRegisters] = {"FIX_FRAME", "FIX_OFFSET", "FIX_DELTA_V", "FIX_X", "FIX_Y",
                                            "FIX_SCORE_LOW", "FIX_SCORE_HIGH", "FIX_VALID_CELLS", "FRAME_FLAGS"};
    for (int n = 0; n < reg::FixRegisters; n++)
        if (fix[n] != want[n])
            bench.report.failf("frame %u: %s reads %08x, model %08x", frame, names[n], fix[n], want[n]);

    Time close = lane_time(expected->close_ns);
    if (when > close && when - close > ResultBudget)
        bench.report.failf("frame %u: results complete %s after the close, budget 40 ms", frame,
                           format_time(when - close).c_str());
}

void Scenario::check_record(const char* source, uint32_t frame, const std::vector<uint32_t>& words, uint32_t flags) {
    const ExpectedFrame* expected = plan.frame(frame);
    FramePolicy rule = policy(frame);
    if (words.size() < reg::RecordWords) {
        bench.report.failf("frame %u record from %s is short", frame, source);
        return;
    }
    if ((words[0] & 0x3FFFF) != (frame & 0xFFFF))
        bench.report.failf("frame %u record from %s: word 0 holds %05x", frame, source, words[0]);
    if ((words[1] & rule.required_flags) != rule.required_flags)
        bench.report.failf("frame %u record from %s: flags %04x lack %04x", frame, source, words[1], rule.required_flags);
    if (!exact(frame, flags)) return;
    std::vector<std::array<uint32_t, 3>> differences;
    size_t count = 0;
    for (int n = 0; n < reg::RecordWords; n++)
        if ((words[n] & 0x3FFFF) != expected->record[n]) {
            if (differences.size() < 6) differences.push_back({uint32_t(n), expected->record[n], words[n]});
            count++;
        }
    if (count) report_words("frame " + std::to_string(frame) + " record from " + source, differences, count);
}

void Scenario::report_words(const std::string& what, const std::vector<std::array<uint32_t, 3>>& differences,
                            size_t count) {
    std::string text = what + ": " + std::to_string(count) + " words differ, first";
    char item[96];
    for (const auto& difference : differences) {
        std::snprintf(item, sizeof item, " [%06x] model %05x seen %05x", difference[0], difference[1], difference[2]);
        text += item;
    }
    bench.report.fail(text);
}

Task<void> Scenario::service_interrupt() {
    Time when = bench.now();
    auto head = co_await read_registers(reg::IrqStatus, 3);
    if (!(head.status & qspi::IrqPending))
        bench.report.failf("interrupt asserted but the status byte shows none pending (%02x)", head.status);
    uint32_t pending = head.values[0];
    if (pending & reg::OffsetChanged) offset_irq_seen_ = true;
    co_await write_registers(reg::IrqStatus, {pending});

    uint32_t last = head.values[2] & 0xFFFF;
    auto fix = co_await read_registers(reg::FixFrame, reg::FixRegisters);
    if ((fix.values[0] & 0xFFFF) != last) {
        auto again = co_await read_registers(reg::LastFrame, 1);
        last = again.values[0] & 0xFFFF;
        fix = co_await read_registers(reg::FixFrame, reg::FixRegisters);
        if ((fix.values[0] & 0xFFFF) != last)
            bench.report.failf("FIX_FRAME %08x does not match LAST_FRAME %u", fix.values[0], last);
    }
    if (!(pending & reg::FrameDone)) bench.report.failf("interrupt without frame_done (IRQ_STATUS %x)", pending);

    auto counters = co_await read_registers(reg::Counters, reg::CounterCount);
    if (!last_counters_.empty())
        for (int n = 0; n < reg::CounterCount; n++)
            if (counters.values[n] < last_counters_[n])
                bench.report.failf("counter %s went back from %u to %u", CounterNames[n], last_counters_[n],
                                   counters.values[n]);
    last_counters_ = counters.values;

    const ExpectedFrame* expected = plan.frame(last);
    bool stream_over = bench.lanes->started() && bench.now() > bench.lanes->end_time();
    if (!expected && policies.find(last) == policies.end()) {
        if (!stream_over) bench.report.failf("results of frame %u, which the model does not close", last);
        co_await catch_up(last, when);
        co_return;
    }
    if (seen_frames_.count(last)) {
        bench.report.failf("frame %u reported twice", last);
        co_return;
    }
    if (policy(last).must_be_missing) {
        bench.report.failf("frame %u reported, but its reset must lose it", last);
        seen_frames_.insert(last);
        co_return;
    }
    co_await catch_up(last, when);
    seen_frames_.insert(last);
    done_time_[last] = when;

    if (expected && exact(last, fix.values[8]) && (expected->flags & 0x2) && !(pending & reg::FrameIncomplete))
        bench.report.failf("frame %u is incomplete but IRQ_STATUS %x lacks the incomplete bit", last, pending);

    auto record = co_await bench.host->read_memory(qspi::SramB | (reg::slot_base(last) + reg::RecordOffset),
                                                   reg::RecordWords);
    if (!record.driven || (record.status & qspi::Refused))
        bench.report.failf("frame %u record read refused (status %02x)", last, record.status);
    check_record("quad-SPI", last, record.values, fix.values[8]);
    compare_backdoor(last);
    check_registers(last, fix.values, when);
    if (on_report) on_report(last);
    if (!exact(last, fix.values[8]) && record.values.size() >= 2 && (record.values[1] & 0xFFFF) != (fix.values[8] & 0xFFFF))
        bench.report.failf("frame %u: record flags %04x differ from FRAME_FLAGS %04x", last, record.values[1],
                           fix.values[8]);

    if (int(last) == readout_frame_ && exact(last, fix.values[8])) arm_readout(last);
}

// frames that completed just before the one in LAST_FRAME are found by their
// record in SRAM B and checked there, since the fix registers only hold the
// last frame.
Task<void> Scenario::catch_up(uint32_t last, Time when) {
    for (const auto& frame : plan.frames) {
        uint32_t behind = (last - frame.frame) & 0xFFFF;
        if (behind == 0 || behind >= reg::ResultSlots || seen_frames_.count(frame.frame)) continue;
        uint32_t record = reg::slot_base(frame.frame) + reg::RecordOffset;
        if (policy(frame.frame).must_be_missing && bench.sram_b->peek(record) == frame.frame) {
            bench.report.failf("frame %u has a record in SRAM B, but its reset must lose it", frame.frame);
            seen_frames_.insert(frame.frame);
            continue;
        }
        if (policy(frame.frame).may_be_missing) continue;
        if (bench.sram_b->peek(record) != frame.frame) continue;
        auto words = co_await bench.host->read_memory(qspi::SramB | record, reg::RecordWords);
        bench.report.note("frame %u completed before frame %u, checked by its record", frame.frame, last);
        seen_frames_.insert(frame.frame);
        done_time_[frame.frame] = when;
        check_record("quad-SPI", frame.frame, words.values, bench.sram_b->peek(record + 1));
        compare_backdoor(frame.frame);
        if (on_report) on_report(frame.frame);
        if (int(frame.frame) == readout_frame_ && exact(frame.frame, bench.sram_b->peek(record + 1)))
            arm_readout(frame.frame);
    }
}

void Scenario::arm_readout(uint32_t frame) {
    const ExpectedFrame* expected = plan.frame(frame);
    readout_armed_ = true;
    uint32_t base = reg::slot_base(frame);
    auto grid = read_words(expected->grid_path, reg::GridWords);
    auto map = read_words(expected->map_path, 2 * reg::Footprints);
    for (int n = 0; n < reg::GridWords; n++) {
        readout_address_.push_back(base + reg::GridOffset + n);
        readout_expected_.push_back(grid[n]);
    }
    for (int n = 0; n < 3 * reg::Footprints; n++) {
        uint32_t address = base + reg::MapOffset + n;
        readout_address_.push_back(address);
        int footprint = n / 3;
        int word = n % 3;
        readout_expected_.push_back(word < 2 ? map[2 * footprint + word] : SramDevice::pattern(SramBSeed, address));
    }
}

Task<void> Scenario::readout_chunk() {
    size_t begin = readout_next_;
    size_t count = std::min<size_t>(options.chunk_words, readout_address_.size() - begin);
    auto result = co_await bench.host->read_memory(qspi::SramB | readout_address_[begin], int(count));
    if (!result.driven || (result.status & qspi::Refused))
        bench.report.failf("readout at %06x refused (status %02x)", readout_address_[begin], result.status);
    for (size_t n = 0; n < count; n++) {
        uint32_t seen = n < result.values.size() ? result.values[n] : 0xFFFFFFFF;
        if (seen != readout_expected_[begin + n]) {
            if (readout_differences_.size() < 6)
                readout_differences_.push_back({readout_address_[begin + n], readout_expected_[begin + n], seen});
            readout_difference_count_++;
        }
    }
    readout_next_ = begin + count;
    if (readout_next_ == readout_address_.size() && readout_difference_count_)
        report_words("frame " + std::to_string(readout_frame_) + " grid and map over quad-SPI", readout_differences_,
                     readout_difference_count_);
}

Task<void> Scenario::print_monitor() {
    if (!options.probes.empty()) bench.probe(options.probes);
    auto status = co_await read_registers(reg::Status, 1, false);
    auto time = co_await read_registers(reg::EngineTime, 1, false);
    auto irq = co_await read_registers(reg::IrqStatus, 5, false);
    auto counters = co_await read_registers(reg::Counters, reg::CounterCount, false);
    std::string text;
    for (int n = 0; n < reg::CounterCount; n++)
        if (counters.values[n]) text += std::string(" ") + CounterNames[n] + "=" + std::to_string(counters.values[n]) + ",";
    bench.report.note("monitor: lane clock %ld, status byte %02x, STATUS %08x, ENGINE_TIME %u, IRQ_STATUS %x, "
                      "LAST_FRAME %x, POSE_STATUS %08x, irq_n %d, SRAM A %lu/%lu, SRAM B %lu/%lu,%s",
                      long(bench.lanes->started() ? bench.lanes->clock() : -1), status.status, status.values[0],
                      time.values[0], irq.values[0], irq.values[2], irq.values[4], bench.irq() ? 0 : 1,
                      (unsigned long)bench.sram_a->reads(), (unsigned long)bench.sram_a->writes(),
                      (unsigned long)bench.sram_b->reads(), (unsigned long)bench.sram_b->writes(), text.c_str());
}

Task<void> Scenario::read_counters_at_end() {
    auto counters = co_await read_registers(reg::Counters, reg::CounterCount);
    counters_read_ = true;
    if (!options.compare_counters) co_return;
    for (int n = 0; n < reg::CounterCount; n++)
        if (counters.values[n] != plan.counters[n])
            bench.report.failf("counter %s reads %u at the end, model %u", CounterNames[n], counters.values[n],
                               plan.counters[n]);
}

// A slot is compared when its frame is reported, because the engine goes on
// closing frames after the scene's last one and reuses the slot 16 frames
// later.
void Scenario::compare_backdoor(uint32_t frame) {
    for (const auto& expected : plan.frames) {
        if (expected.frame != frame) continue;
        uint32_t base = reg::slot_base(expected.frame);
        uint32_t flags = bench.sram_b->peek(base + reg::RecordOffset + 1);
        if (!exact(expected.frame, flags)) continue;
        std::string name = "frame " + std::to_string(expected.frame);

        auto grid = read_words(expected.grid_path, reg::GridWords);
        std::vector<std::array<uint32_t, 3>> differences;
        size_t count = 0;
        for (int n = 0; n < reg::GridWords; n++) {
            uint32_t seen = bench.sram_b->peek(base + reg::GridOffset + n);
            if (seen != grid[n]) {
                if (differences.size() < 6) differences.push_back({base + reg::GridOffset + n, grid[n], seen});
                count++;
            }
        }
        if (count) report_words(name + " archived grid in SRAM B", differences, count);

        auto map = read_words(expected.map_path, 2 * reg::Footprints);
        differences.clear();
        count = 0;
        for (int n = 0; n < 3 * reg::Footprints; n++) {
            uint32_t address = base + reg::MapOffset + n;
            uint32_t want = n % 3 < 2 ? map[2 * (n / 3) + n % 3] : SramDevice::pattern(SramBSeed, address);
            uint32_t seen = bench.sram_b->peek(address);
            if (seen != want) {
                if (differences.size() < 6) differences.push_back({address, want, seen});
                count++;
            }
        }
        if (count) report_words(name + " hazard map in SRAM B", differences, count);

        std::vector<uint32_t> record;
        for (int n = 0; n < reg::RecordWords; n++) record.push_back(bench.sram_b->peek(base + reg::RecordOffset + n));
        check_record("SRAM B", expected.frame, record, flags);
    }
}

// host process

Time Scenario::next_action() const {
    if (next_group_ >= plan.actions.size() || lane_start_ == NEVER) return NEVER;
    const auto& group = plan.actions[next_group_];
    return bench.lanes->symbol_time(group.symbol) + Time(std::llround(group.delay_ns * 1000.0));
}

Time Scenario::next_intervention() const {
    Time next = NEVER;
    for (const auto& intervention : interventions)
        if (!intervention.done) next = std::min(next, lane_time(intervention.lane_ns));
    return next;
}

// results may be completed in frame order, so a frame may wait for the fix of
// an earlier one as well as for its own.
Time Scenario::frame_deadline(const ExpectedFrame& frame) const {
    Time deadline = 0;
    for (const auto& earlier : plan.frames) {
        if (earlier.frame > frame.frame) continue;
        double fix_ns = plan.stream_to_template_ns +
                        (earlier.extent * 16384.0 + plan.peak_fit_clocks) * 1000.0 / plan.core_clock_mhz;
        deadline = std::max(deadline, lane_time(earlier.close_ns + fix_ns) + 2 * MS);
    }
    return deadline;
}

Task<void> Scenario::host_loop() {
    // the exact frame whose results are due first is read over quad-SPI
    readout_frame_ = -1;
    if (options.readout) {
        Time first = NEVER;
        for (const auto& frame : plan.frames) {
            Time due = frame.reason == 0 ? frame_deadline(frame) : lane_time(frame.close_ns);
            if (policy(frame.frame).exact && due < first) {
                first = due;
                readout_frame_ = int(frame.frame);
            }
        }
    }

    Time end_of_stream = bench.lanes->end_time();
    Time counters_due = end_of_stream + 10 * US;
    Time deadline = end_of_stream + 200 * US;
    for (const auto& frame : plan.frames) deadline = std::max(deadline, frame_deadline(frame));

    while (true) {
        Time now = bench.now();
        if (next_action() <= now) {
            co_await perform(plan.actions[next_group_]);
            next_group_++;
            continue;
        }
        if (next_intervention() <= now) {
            for (auto& intervention : interventions)
                if (!intervention.done && lane_time(intervention.lane_ns) <= now) {
                    intervention.done = true;
                    bench.report.note("%s", intervention.name.c_str());
                    co_await intervention.job();
                    break;
                }
            continue;
        }
        if (options.compare_counters && !counters_read_ && now >= counters_due) {
            co_await read_counters_at_end();
            continue;
        }
        if (options.monitor && now >= next_monitor_) {
            next_monitor_ = now + options.monitor;
            co_await print_monitor();
            continue;
        }
        if (bench.irq()) {
            co_await service_interrupt();
            continue;
        }
        bool quiet = next_action() > now + ChunkGuard && next_intervention() > now + ChunkGuard &&
                     (counters_read_ || !options.compare_counters || counters_due > now + ChunkGuard);
        if (readout_armed_ && readout_next_ < readout_address_.size() && quiet) {
            co_await readout_chunk();
            continue;
        }

        bool frames_done = true;
        for (const auto& frame : plan.frames)
            if (!seen_frames_.count(frame.frame) && !policy(frame.frame).may_be_missing) frames_done = false;
        bool readout_done = readout_frame_ < 0 || !seen_frames_.count(uint32_t(readout_frame_)) ||
                            readout_next_ == readout_address_.size();
        bool actions_done = next_action() == NEVER || !options.compare_counters;
        if ((counters_read_ || !options.compare_counters) && frames_done && readout_done &&
            next_intervention() == NEVER && actions_done)
            break;
        if (now > deadline) {
            for (const auto& frame : plan.frames)
                if (!seen_frames_.count(frame.frame) && !policy(frame.frame).may_be_missing)
                    bench.report.failf("frame %u results never complete (model closes it at %.0f ns)", frame.frame,
                                       frame.close_ns);
            break;
        }
        Time wake = std::min({now + Poll, next_action(), next_intervention(),
                              counters_read_ || !options.compare_counters ? NEVER : counters_due});
        co_await bench.scheduler.until(wake);
    }
}

Task<void> Scenario::main() {
    co_await power_up();
    co_await check_reset_values("after power-up");
    co_await setup();
    co_await start_lanes();
    co_await host_loop();

    auto tail = co_await read_registers(reg::IrqStatus, 1);
    if (tail.values[0] & reg::OffsetChanged) offset_irq_seen_ = true;
    auto offset = co_await read_registers(reg::TimeOffset, 1);
    if (options.compare_counters) {
        if ((offset.values[0] & 0xFFFF) != plan.time_offset)
            bench.report.failf("TIME_OFFSET reads %u, model %u", offset.values[0], plan.time_offset);
        if (offset_irq_seen_ != (plan.offset_changes > 0))
            bench.report.failf("offset-changed interrupt bit %s, model has %d offset changes",
                               offset_irq_seen_ ? "seen" : "never seen", plan.offset_changes);
    }

    Time worst = 0;
    for (const auto& [frame, when] : done_time_)
        if (const ExpectedFrame* expected = plan.frame(frame))
            if (when > lane_time(expected->close_ns)) worst = std::max(worst, when - lane_time(expected->close_ns));
    bench.report.note("%zu frames checked, longest close to interrupt %s, %" PRIu64 " quad-SPI transactions",
                      seen_frames_.size(), format_time(worst).c_str(), bench.host->transactions());
}
