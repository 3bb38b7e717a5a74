#include "directed.h"

#include <algorithm>
#include <cstring>
#include <memory>

#include "Vpaita_top___024root.h"
#include "registers.h"
#include "verilated_syms.h"

namespace {

constexpr double Epoch = 16384.0;

enum class Outcome { Served, Refused, Silent, Cut, Bad };

const char* outcome_name(Outcome outcome) {
    switch (outcome) {
    case Outcome::Served: return "served";
    case Outcome::Refused: return "refused";
    case Outcome::Silent: return "not driven";
    case Outcome::Cut: return "cut";
    default: return "corrupted";
    }
}

// which transfers a domain reset stops, and how the test reaches them
enum class Port { Registers, SramA, SramB };

struct Domain {
    const char* name;
    uint32_t control_bit;
    uint8_t status_bit;
    Port port;
    bool refused_in_reset;
};

const Domain Lane{"lane", reg::LaneReset, qspi::LaneDown, Port::Registers, false};
const Domain Acc{"acc", reg::AccReset, qspi::AccReset, Port::Registers, false};
const Domain Core{"core", reg::CoreReset, qspi::CoreReset, Port::Registers, false};
const Domain SramA{"sram_a", reg::SramAReset, qspi::SramAReset, Port::SramA, true};
const Domain SramB{"sram_b", reg::SramBReset, qspi::SramBReset, Port::SramB, true};

// frame period, guard and frame start in lane ns
double period_ns(Scenario& scene) { return scene.frame_period_ns(); }
double guard_ns(Scenario& scene) { return 2 * Epoch * scene.bench.lanes->period_ps() / 1000.0; }
double close_ns(Scenario& scene, uint32_t frame) {
    const ExpectedFrame* expected = scene.plan.frame(frame);
    if (!expected) throw Fatal("the scene closes no frame " + std::to_string(frame));
    return expected->close_ns;
}
double start_ns(Scenario& scene, uint32_t frame) { return close_ns(scene, frame - 1) - guard_ns(scene); }

bool all_ones(const std::vector<uint32_t>& values, uint32_t ones) {
    for (uint32_t value : values)
        if (value != ones) return false;
    return !values.empty();
}

// one register access: a write that changes nothing and a read of two constants
Task<Outcome> access_registers(Scenario& scene, uint8_t& status) {
    co_await scene.bench.host->write_registers(reg::IrqEnable, {reg::FrameDone});
    auto read = co_await scene.bench.host->read_registers(reg::Id, 2);
    status = read.status;
    if (read.silent) co_return Outcome::Silent;
    if (!read.driven) co_return Outcome::Cut;
    if (!(read.status & qspi::One)) co_return Outcome::Bad;
    if (read.values == std::vector<uint32_t>{reg::IdValue, reg::VersionValue}) co_return Outcome::Served;
    if (all_ones(read.values, 0xFFFFFFFF)) co_return Outcome::Refused;
    co_return Outcome::Bad;
}

// four words written and read back, each either done or refused whole
Task<Outcome> access_sram(Scenario& scene, Port port, int round, uint8_t& status) {
    SramDevice& sram = port == Port::SramA ? *scene.bench.sram_a : *scene.bench.sram_b;
    uint32_t base = port == Port::SramA ? reg::TileWords + 0x80000 + 64 * round
                                        : 15 * reg::SlotWords + 0x18000 + 64 * round;
    uint32_t select = port == Port::SramA ? 0 : qspi::SramB;
    std::vector<uint32_t> words, before;
    for (int n = 0; n < 4; n++) {
        words.push_back(SramDevice::pattern(0x3131 + round, base + n) & 0xFFFF);
        before.push_back(sram.peek(base + n));
    }
    co_await scene.bench.host->write_memory(select | base, words);
    co_await scene.bench.scheduler.delay(500 * NS);
    int written = 0;
    for (int n = 0; n < 4; n++) {
        uint32_t now = sram.peek(base + n);
        if (now == words[n]) written++;
        else if (now != before[n]) co_return Outcome::Bad;
    }
    auto read = co_await scene.bench.host->read_memory(select | base, 4);
    status = read.status;
    if (read.silent) co_return Outcome::Silent;
    if (!read.driven || !(read.status & qspi::One)) co_return Outcome::Bad;
    bool read_ok = true, read_refused = true;
    for (int n = 0; n < 4; n++) {
        if (read.values[n] != sram.peek(base + n)) read_ok = false;
        if (read.values[n] != 0xFFFFFF) read_refused = false;
    }
    if (written == 4 && read_ok) co_return Outcome::Served;
    if (read_ok || read_refused) co_return Outcome::Refused;
    co_return Outcome::Bad;
}

Task<Outcome> access(Scenario& scene, Port port, int round, uint8_t& status) {
    if (port == Port::Registers) co_return co_await access_registers(scene, status);
    co_return co_await access_sram(scene, port, round, status);
}

// a refused transfer must show in the sticky bit of this transaction's
// status byte or of the next one, and the bit must clear once it was shown.
Task<void> check_sticky(Scenario& scene, bool refused, uint8_t own_status, const std::string& what) {
    auto first = co_await scene.bench.host->read_status();
    bool shown = (own_status & qspi::Refused) || (first.status & qspi::Refused);
    if (refused && !shown)
        scene.bench.report.failf("%s: refused, but no status byte shows the refused bit", what.c_str());
    if (!refused && shown)
        scene.bench.report.failf("%s: served, but the refused bit is set (%02x, %02x)", what.c_str(), own_status,
                                 first.status);
    auto second = co_await scene.bench.host->read_status();
    if (second.status & qspi::Refused)
        scene.bench.report.failf("%s: refused bit still set after it was read (%02x)", what.c_str(), second.status);
}

Task<void> write_control(Scenario& scene, uint32_t value) {
    co_await scene.bench.host->write_registers(reg::Control, {value});
}

// holds a domain in reset through CONTROL, checks the status byte and a
// transfer during the reset, releases it and makes the next transfer after
// the shortest CS# high time that the host allows, then a little later.
Task<void> reset_window(Scenario& scene, Domain domain, int rounds, Time hold) {
    Report& report = scene.bench.report;
    Time deselect = scene.bench.host->deselect();
    for (int round = 0; round < rounds; round++) {
        co_await write_control(scene, scene.control | domain.control_bit);
        auto status = co_await scene.bench.host->read_status();
        if (!(status.status & domain.status_bit))
            report.failf("%s reset: status byte %02x lacks bit %02x", domain.name, status.status, domain.status_bit);

        if (round == 0) {
            uint8_t own = 0;
            Outcome outcome = co_await access(scene, domain.port, 0, own);
            Outcome wanted = domain.refused_in_reset ? Outcome::Refused : Outcome::Served;
            if (outcome != wanted)
                report.failf("%s reset: transfer during the reset %s, expected %s", domain.name,
                             outcome_name(outcome), outcome_name(wanted));
            co_await check_sticky(scene, outcome == Outcome::Refused, own,
                                  std::string(domain.name) + " transfer during reset");
        }
        co_await scene.bench.scheduler.delay(hold);

        co_await write_control(scene, scene.control);
        scene.bench.host->set_deselect(10 * NS + round * 13 * NS);
        uint8_t own = 0;
        Outcome outcome = co_await access(scene, domain.port, 1 + round, own);
        scene.bench.host->set_deselect(deselect);
        bool clean = outcome == Outcome::Served || (outcome == Outcome::Refused && (own & domain.status_bit));
        if (!clean)
            report.failf("%s reset: first transfer after the release %s (status %02x)", domain.name,
                         outcome_name(outcome), own);
        co_await check_sticky(scene, outcome == Outcome::Refused, own,
                              std::string(domain.name) + " first transfer after release");
    }
    auto status = co_await scene.bench.host->read_status();
    if (status.status & domain.status_bit)
        report.failf("%s reset: status byte %02x still shows the reset", domain.name, status.status);
}

// lane status after recovery: clock present, not relocking, every lane framed and none barred
Task<void> check_lanes_recovered(Scenario& scene) {
    auto status = co_await scene.read_registers(reg::Status, 1, false);
    uint32_t value = status.values[0];
    if ((value & 0x3FFF) != (0x1 | (0x3F << 2)))
        scene.bench.report.failf("STATUS reads %08x after recovery, expected clock present, 6 lanes framed, none barred",
                                 value);
}

void domain_test(Scenario& scene, const Domain& domain, double at_ns, int rounds) {
    scene.options.refusals_expected = true;
    scene.options.compare_counters = false;
    scene.options.readout = false;
    scene.interventions.push_back({at_ns, std::string(domain.name) + " domain reset", [&scene, domain, rounds] {
                                       return reset_window(scene, domain, rounds, 5 * US);
                                   }});
}

void after_last(Scenario& scene, uint32_t last) {
    for (const auto& frame : scene.plan.frames)
        if (frame.frame > last) scene.policies[frame.frame] = FramePolicy{false, 0, true};
}

// board reset pulses in mid-traffic, each followed by one register read that
// starts later after the release than the one before. While the core waits
// for its PLL to settle a read is either not admitted or refused with the
// reset bits shown, and once the engine is back it is served.
Task<void> board_reset(Scenario& scene) {
    Report& report = scene.bench.report;
    int counts[3] = {0, 0, 0};
    for (int step = 0; step < 32; step++) {
        scene.bench.set_board_reset(true);
        co_await scene.bench.scheduler.delay(1 * US);
        if (scene.bench.irq()) report.fail("interrupt asserted during the board reset");
        scene.bench.set_board_reset(false);
        scene.bench.host->hold_until(scene.bench.now() + step * 20 * NS);
        auto read = co_await scene.bench.host->read_registers(reg::Id, 1);
        const uint8_t resets = qspi::CoreReset | qspi::AccReset | qspi::SramAReset | qspi::SramBReset;
        if (read.silent) {
            counts[0]++;
        } else if (read.driven && (read.status & qspi::One) && (read.status & resets) == resets &&
                   read.values[0] == 0xFFFFFFFF) {
            counts[1]++;
        } else {
            counts[2]++;
            report.failf("read %u ns after the board reset: %s, status %02x, value %08x", unsigned(step * 20),
                         read.driven ? "driven" : "partly driven", read.status, read.values.empty() ? 0 : read.values[0]);
        }
        co_await scene.bench.scheduler.delay(500 * NS);
    }
    report.note("first reads after the board reset: %d not admitted, %d refused in reset, %d other", counts[0],
                counts[1], counts[2]);
    if (counts[1] == 0) report.fail("no read after the board reset was admitted");

    co_await scene.wait_ready(300 * US, false);
    co_await scene.check_reset_values("after the board reset");
    scene.forget_counters();

    // setup again, without the tile (the SRAM keeps it) and without the old commits
    for (const auto& op : scene.plan.setup.ops)
        if (op.kind == HostOp::Write) co_await scene.write_registers(op.address, op.values);
    co_await scene.write_registers(reg::IrqEnable, {reg::FrameDone});
    co_await scene.write_registers(reg::Control, {scene.control});
}

// quad-SPI reset pulses with the next transaction swept against the release
Task<void> quad_spi_sweep(Scenario& scene) {
    Report& report = scene.bench.report;
    Time deselect = scene.bench.host->deselect();
    int counts[5] = {0, 0, 0, 0, 0};
    for (int step = 0; step < 48; step++) {
        co_await write_control(scene, scene.control | reg::QspiReset);
        scene.bench.host->set_deselect(10 * NS + step * 9 * NS);
        auto read = co_await scene.bench.host->read_registers(reg::Id, 1);
        scene.bench.host->set_deselect(deselect);

        Outcome outcome;
        if (read.silent) outcome = Outcome::Silent;
        else if (!read.driven) outcome = Outcome::Cut;
        else if ((read.status & qspi::One) && read.values[0] == reg::IdValue) outcome = Outcome::Served;
        else outcome = Outcome::Bad;
        counts[int(outcome)]++;
        if (outcome == Outcome::Bad)
            report.failf("quad-SPI reset, CS# %u ns after: read status %02x value %08x", unsigned(10 + step * 9),
                         read.status, read.values[0]);

        co_await scene.bench.scheduler.delay(1 * US);
        co_await check_sticky(scene, outcome != Outcome::Served, 0,
                              "quad-SPI reset, CS# " + std::to_string(10 + step * 9) + " ns after");
    }
    auto control = co_await scene.read_registers(reg::Control, 1);
    if (control.values[0] & reg::QspiReset) report.failf("CONTROL bit 13 reads back set (%08x)", control.values[0]);
    report.note("quad-SPI reset sweep: %d served, %d not admitted, %d cut", counts[0], counts[2], counts[3]);
    if (counts[0] == 0 || counts[2] + counts[3] == 0)
        report.failf("the sweep did not cross the release (%d served, %d not admitted, %d cut)", counts[0], counts[2],
                     counts[3]);
}

// the SRAM PLL loses lock in the middle of a tile write burst
uint32_t* sram_pll_counter(Scenario& scene) {
    const auto* scopes = scene.bench.context->scopeNameMap();
    for (const auto& entry : *scopes) {
        const char* name = entry.first;
        size_t length = std::strlen(name);
        const char* suffix = ".sram_pll.lock_model";
        if (length >= std::strlen(suffix) && std::strcmp(name + length - std::strlen(suffix), suffix) == 0)
            if (auto* var = entry.second->varFind("ref_edges")) return static_cast<uint32_t*>(var->datap());
    }
    throw Fatal("no sram_pll.lock_model with a public ref_edges in the design");
}

Task<void> burst_cut(Scenario& scene) {
    Report& report = scene.bench.report;
    scene.options.refusals_expected = true;
    co_await scene.power_up();
    co_await scene.setup();

    uint32_t* counter = sram_pll_counter(scene);
    const uint32_t base = reg::TileWords + 0x40000;
    const int count = 512;
    std::vector<uint32_t> words, before;
    for (int n = 0; n < count; n++) {
        words.push_back(SramDevice::pattern(0x4242, base + n) & 0xFFFF);
        before.push_back(scene.bench.sram_a->peek(base + n));
    }

    // the lock drops 6 us before the end of about 41 us of data, so the domain is still in reset after it
    Time burst = (2 + 6 + 4 * count) * 20 * NS;
    Time drop = scene.bench.now() + 50 * NS + burst - 6 * US;
    scene.bench.scheduler.at(drop, [counter] { *counter = 0; });
    co_await scene.bench.host->write_memory(base, words);

    auto status = co_await scene.bench.host->read_status();
    if (!(status.status & qspi::SramAReset))
        report.failf("status byte %02x does not show SRAM A in reset after the lock loss", status.status);
    if (!(status.status & qspi::Refused))
        report.failf("status byte %02x does not show the refused rest of the burst", status.status);
    co_await scene.wait_ready(100 * US, false);

    int written = 0;
    while (written < count && scene.bench.sram_a->peek(base + written) == words[written]) written++;
    int stray = 0;
    for (int n = written; n < count; n++)
        if (scene.bench.sram_a->peek(base + n) != before[n]) stray++;
    report.note("burst cut after %d of %d words", written, count);
    if (written == 0 || written == count)
        report.failf("lock loss did not cut the burst (%d of %d words written)", written, count);
    if (stray) report.failf("%d words after the cut were written anyway", stray);

    // the port serves the next burst
    uint8_t own = 0;
    Outcome outcome = co_await access_sram(scene, Port::SramA, 7, own);
    if (outcome != Outcome::Served) report.failf("transfer after the lock returned %s", outcome_name(outcome));
    co_await check_sticky(scene, false, own, "transfer after the lock returned");
}

Task<void> set_run(Scenario& scene, bool run) {
    scene.control = run ? (scene.control | reg::Run) : (scene.control & ~reg::Run);
    co_await write_control(scene, scene.control);
}

Task<void> check_pose_status(Scenario& scene, uint32_t expected) {
    auto status = co_await scene.read_registers(reg::PoseStatus, 1);
    if (status.values[0] != expected)
        scene.bench.report.failf("POSE_STATUS reads %08x, expected %08x", status.values[0], expected);
}

Task<void> check_register(Scenario& scene, uint32_t address, uint32_t expected) {
    auto value = co_await scene.read_registers(address, 1);
    if (value.values[0] != expected)
        scene.bench.report.failf("register %03x reads %08x, expected %08x", address, value.values[0], expected);
}

// pose staging and commits

std::vector<const HostGroup*> all_groups(const Plan& plan) {
    std::vector<const HostGroup*> groups{&plan.setup};
    for (const auto& group : plan.actions) groups.push_back(&group);
    return groups;
}

uint32_t staging_field(uint32_t offset) {
    if (offset == 0) return 0x3FFFFFFF;
    if (offset == 1) return 0x00000F1F;
    if (offset == 2) return 0x83FF03FF;
    if (offset < 0x10 || offset >= 0x90) return 0;
    uint32_t word = offset % 16;
    return word < 3 ? 0xFFFFFFFF : word < 12 ? 0x3FFFF : 0;
}

uint32_t model_pose_status(Scenario& scene, int index) {
    if (index < 0 || index >= int(scene.plan.commits.size())) throw Fatal("commit without an expected outcome");
    const auto& expected = scene.plan.commits[index];
    return (expected.accepted ? 1u : 2u) | (expected.last_decided << 16);
}

Task<void> stage(Scenario& scene, uint32_t address, std::vector<uint32_t> values) {
    co_await scene.bench.host->write_registers(address, values);
    for (size_t n = 0; n < values.size(); n++) scene.staged[address + uint32_t(n)] = values[n];
}

Task<void> read_back(Scenario& scene, uint32_t address, std::vector<uint32_t> values, std::string what) {
    Report& report = scene.bench.report;
    auto read = co_await scene.bench.host->read_registers(address, int(values.size()));
    if (!read.driven || !(read.status & qspi::One))
        report.failf("%s: read at %03x not driven (status %02x)", what.c_str(), address, read.status);
    if (read.status & qspi::Refused)
        report.failf("%s: status byte %02x of the read at %03x shows a refused transfer", what.c_str(), read.status,
                     address);
    int wrong = 0;
    for (size_t n = 0; n < values.size(); n++)
        if (read.values[n] != values[n] && wrong++ < 3)
            report.failf("%s: staging word %03x reads %08x, written %08x", what.c_str(), address + unsigned(n),
                         read.values[n], values[n]);
}

// Every staged word is changed within its field at once after the commit,
// with 40 ns of CS# high between transactions, header or samples first. The
// writes and reads must all be served, and the frame is compared with the
// model, which holds it only if the commit kept the table as it stood.
Task<void> restage_after_commit(Scenario& scene, HostOp op, bool header_first) {
    Report& report = scene.bench.report;
    QspiHost& host = *scene.bench.host;
    std::string what = "staging after the commit of frame " + std::to_string(op.frame);

    std::vector<uint32_t> header;
    for (uint32_t offset = 0; offset < 3; offset++) {
        auto word = scene.staged.find(reg::PoseStaging + offset);
        if (word == scene.staged.end()) throw Fatal(what + ": no pose table header staged before the commit");
        header.push_back(~word->second & staging_field(offset));
    }
    std::vector<std::pair<uint32_t, std::vector<uint32_t>>> samples;
    for (uint32_t offset = 0x10; offset < 0x90; offset += 16) {
        if (!scene.staged.count(reg::PoseStaging + offset)) continue;
        std::vector<uint32_t> words;
        for (uint32_t k = 0; k < 12; k++)
            words.push_back(~scene.staged[reg::PoseStaging + offset + k] & staging_field(offset + k));
        samples.emplace_back(reg::PoseStaging + offset, words);
    }
    if (samples.empty()) throw Fatal(what + ": no pose sample staged before the commit");

    Time deselect = host.deselect();
    co_await scene.write_registers(reg::PoseCommit, {op.frame});
    Time committed = scene.bench.now();
    host.set_deselect(40 * NS);
    if (header_first) {
        co_await stage(scene, reg::PoseStaging, header);
        co_await read_back(scene, reg::PoseStaging, header, what);
    }
    for (const auto& [address, words] : samples) co_await stage(scene, address, words);
    if (!header_first) {
        co_await stage(scene, reg::PoseStaging, header);
        co_await read_back(scene, reg::PoseStaging, header, what);
    }
    for (const auto& [address, words] : samples) co_await read_back(scene, address, words, what);
    auto status = co_await host.read_status();
    host.set_deselect(deselect);
    if (status.status & qspi::Refused)
        report.failf("%s: status byte %02x shows a refused transfer", what.c_str(), status.status);
    report.note("%s: %zu header and %zu sample words rewritten within %s of the commit", what.c_str(), header.size(),
                12 * samples.size(), format_time(scene.bench.now() - committed).c_str());

    co_await scene.bench.scheduler.until(std::max(scene.bench.now(), committed + 2 * US));
    co_await check_pose_status(scene, model_pose_status(scene, op.commit_index));
}

// Commits for this frame and the next, 40 ns apart, of one staged table.
// Neither may be refused, POSE_STATUS must give the model's outcome of the
// second, and the next frame is compared with the model, which gives it the
// table.
Task<void> commit_twice(Scenario& scene, HostOp op) {
    Report& report = scene.bench.report;
    QspiHost& host = *scene.bench.host;
    int second = op.commit_index + 1;
    if (second >= int(scene.plan.commits.size()) || scene.plan.commits[second].frame != ((op.frame + 1) & 0xFFFF))
        throw Fatal("commit_pair needs a scene whose next commit is for frame " + std::to_string(op.frame + 1));

    Time deselect = host.deselect();
    co_await scene.write_registers(reg::PoseCommit, {op.frame});
    host.set_deselect(40 * NS);
    co_await scene.write_registers(reg::PoseCommit, {op.frame + 1});
    auto status = co_await host.read_status();
    host.set_deselect(deselect);
    if (status.status & qspi::Refused)
        report.failf("commits of frames %u and %u 40 ns apart: status byte %02x shows a refused transfer", op.frame,
                     op.frame + 1, status.status);

    co_await scene.bench.scheduler.delay(2 * US);
    co_await check_pose_status(scene, model_pose_status(scene, second));
}

// host tile writes against the strip reads of a fix

uint32_t window_address(const ExpectedFrame& frame, uint32_t column, uint32_t row) {
    uint32_t tile = frame.record[23] & 1;
    return tile * reg::TileWords + (frame.record[22] + row) * 1024 + frame.record[21] + column;
}

Task<void> tile_write_during_fix(Scenario& scene, uint32_t frame) {
    Report& report = scene.bench.report;
    SramDevice& sram = *scene.bench.sram_a;
    const ExpectedFrame* expected = scene.plan.frame(frame);
    if (!expected || expected->reason != 0) throw Fatal("frame " + std::to_string(frame) + " has no fix to write against");

    // the other slot takes the same burst
    uint32_t spare = ((expected->record[23] & 1) ^ 1) * reg::TileWords + 700 * 1024 + 32;
    std::vector<uint32_t> spare_words;
    for (int n = 0; n < 16; n++) spare_words.push_back(SramDevice::pattern(0x6161, spare + n) & 0xFFFF);
    co_await scene.bench.host->write_memory(spare, spare_words);
    co_await scene.bench.scheduler.delay(1 * US);
    auto spare_status = co_await scene.bench.host->read_status();
    int spare_written = 0;
    for (int n = 0; n < 16; n++)
        if (sram.peek(spare + n) == spare_words[n]) spare_written++;
    if (spare_written != 16)
        report.failf("%d of 16 words written to the slot that no fix reads", spare_written);
    if (spare_status.status & qspi::Refused)
        report.failf("write to the slot that no fix reads shows the refused bit (%02x)", spare_status.status);

    uint32_t base = window_address(*expected, 100, 100);
    std::vector<uint32_t> before, words;
    for (int n = 0; n < 16; n++) {
        before.push_back(sram.peek(base + n));
        words.push_back(~before.back() & 0xFFFF);
    }
    co_await scene.bench.host->write_memory(base, words);
    co_await scene.bench.scheduler.delay(1 * US);
    auto shown = co_await scene.bench.host->read_status();
    auto cleared = co_await scene.bench.host->read_status();
    int changed = 0;
    for (int n = 0; n < 16; n++)
        if (sram.peek(base + n) != before[n]) changed++;
    report.note("tile write at %06x during the fix of frame %u: %d of 16 words changed, status %02x then %02x", base,
                frame, changed, shown.status, cleared.status);
    if (changed) report.failf("%d words of the window of frame %u written while its fix reads the slot", changed, frame);
    if (!(shown.status & qspi::Refused))
        report.failf("tile write during the fix of frame %u: status byte %02x lacks the refused bit", frame, shown.status);
    if (cleared.status & qspi::Refused)
        report.failf("refused bit still set after it was shown (%02x)", cleared.status);
}

// Once the fix has all its rows the slot takes writes again. The words are
// put back long before the next fix fetches its strips.
Task<void> tile_write_after_fix(Scenario& scene, uint32_t frame) {
    Report& report = scene.bench.report;
    SramDevice& sram = *scene.bench.sram_a;
    uint32_t base = window_address(*scene.plan.frame(frame), 100, 100);
    std::vector<uint32_t> original, flipped;
    for (int n = 0; n < 16; n++) {
        original.push_back(sram.peek(base + n));
        flipped.push_back(~original.back() & 0xFFFF);
    }
    for (const auto* words : {&flipped, &original}) {
        co_await scene.bench.host->write_memory(base, *words);
        co_await scene.bench.scheduler.delay(1 * US);
        auto status = co_await scene.bench.host->read_status();
        int written = 0;
        for (int n = 0; n < 16; n++)
            if (sram.peek(base + n) == (*words)[n]) written++;
        if (written != 16 || (status.status & qspi::Refused))
            report.failf("tile write after the fix of frame %u: %d of 16 words written, status %02x", frame, written,
                         status.status);
    }
}

// Archive, map and record of a frame whose finisher pass an acc reset cut.
// The archive must hold the model's cells up to the cut and empty cells
// after it. Footprints wholly before the cut must match the model and those
// wholly after it must read unknown.
void check_cut_frame(Scenario& scene, uint32_t frame, bool in_template) {
    Report& report = scene.bench.report;
    SramDevice& sram = *scene.bench.sram_b;
    const ExpectedFrame* expected = scene.plan.frame(frame);
    const uint32_t base = reg::slot_base(frame);
    const uint32_t template_end = 96 * 128;

    auto grid = read_words(expected->grid_path, reg::GridWords);
    std::vector<uint32_t> archive(reg::GridWords);
    for (int n = 0; n < reg::GridWords; n++) archive[n] = sram.peek(base + reg::GridOffset + n);
    uint32_t empty_from = reg::GridWords;
    while (empty_from > 0 && archive[empty_from - 1] == 0) empty_from--;
    uint32_t first_difference = 0;
    while (first_difference < uint32_t(reg::GridWords) && archive[first_difference] == grid[first_difference])
        first_difference++;
    report.note("frame %u archive: model cells up to cell %u, empty from cell %u", frame, first_difference, empty_from);
    if (empty_from > first_difference)
        report.failf("frame %u archive differs from the model at cell %u (%05x, model %05x) before its empty cells "
                     "begin at %u", frame, first_difference, archive[first_difference], grid[first_difference],
                     empty_from);
    if (first_difference == uint32_t(reg::GridWords))
        report.failf("frame %u archive is whole, the reset cut nothing", frame);
    if (in_template && first_difference >= template_end)
        report.failf("frame %u was cut after the template rows (first lost cell %u)", frame, first_difference);
    if (!in_template && empty_from < template_end)
        report.failf("frame %u may have been cut inside the template rows (empty from cell %u)", frame, empty_from);

    // map
    auto map = read_words(expected->map_path, 2 * reg::Footprints);
    int before = 0, after = 0, wrong = 0;
    for (uint32_t fy = 0; fy < 120; fy++)
        for (uint32_t fx = 0; fx < 120; fx++) {
            uint32_t index = fy * 120 + fx;
            uint32_t address = base + reg::MapOffset + 3 * index;
            uint32_t words[3] = {sram.peek(address), sram.peek(address + 1), sram.peek(address + 2)};
            uint32_t first_cell = fy * 128 + fx;
            uint32_t last_cell = (fy + 8) * 128 + fx + 8;
            uint32_t fill = SramDevice::pattern(Scenario::sram_b_seed, address + 2);
            uint32_t want[2] = {words[0], words[1]};
            if (last_cell < empty_from && last_cell < first_difference) {
                before++;
                want[0] = map[2 * index];
                want[1] = map[2 * index + 1];
            } else if (first_cell >= first_difference) {
                after++;
                want[0] = 0x11000;
                want[1] = 0;
            }
            if ((words[0] != want[0] || words[1] != want[1] || words[2] != fill) && wrong++ < 4)
                report.failf("frame %u map entry (%u, %u): %05x %05x %05x, expected %05x %05x %05x", frame, fx, fy,
                             words[0], words[1], words[2], want[0], want[1], fill);
        }
    if (wrong) report.failf("frame %u: %d map entries wrong", frame, wrong);
    report.note("frame %u map: %d entries before the cut match the model, %d after it read unknown", frame, before,
                after);

    // record
    std::vector<uint32_t> record;
    for (int n = 0; n < reg::RecordWords; n++) record.push_back(sram.peek(base + reg::RecordOffset + n) & 0x3FFFF);
    uint32_t valid = 0, saturated = 0;
    for (uint32_t word : archive) {
        valid += (word >> 17) & 1;
        saturated += (word >> 16) & 1;
    }
    uint32_t reason = expected->reason == 1 ? 1 : 5;
    uint32_t want[reg::RecordWords];
    for (int n = 0; n < reg::RecordWords; n++) want[n] = expected->record[n];
    if (reason == 5) want[1] |= 0x20;
    want[6] = valid;
    want[7] = saturated;
    want[8] = reason | (expected->record[8] & 0x0800);
    for (int n : {0, 1, 2, 3, 4, 5, 6, 7, 8, 21, 22, 23})
        if (record[n] != want[n])
            report.failf("frame %u record word %d reads %05x, expected %05x", frame, n, record[n], want[n]);
}

// register accesses answered by the register file, counted on the
// acknowledge toggle between the quad-SPI target and the register file
template <typename Root>
const uint8_t* acknowledge_net(Root* root) {
    if constexpr (requires { root->paita_top__DOT__register_acknowledge; })
        return reinterpret_cast<const uint8_t*>(&root->paita_top__DOT__register_acknowledge);
    else if constexpr (requires { root->paita_top__DOT__registers__DOT__register_acknowledge; })
        return reinterpret_cast<const uint8_t*>(&root->paita_top__DOT__registers__DOT__register_acknowledge);
    else
        return nullptr;
}

template <typename Root>
const uint8_t* request_net(Root* root) {
    if constexpr (requires { root->paita_top__DOT__register_request; })
        return reinterpret_cast<const uint8_t*>(&root->paita_top__DOT__register_request);
    else if constexpr (requires { root->paita_top__DOT__host__DOT__register_request; })
        return reinterpret_cast<const uint8_t*>(&root->paita_top__DOT__host__DOT__register_request);
    else
        return nullptr;
}

struct ToggleCount {
    const uint8_t* net;
    uint8_t last;
    int toggles = 0;
    bool running = true;
};

// an access takes several core clocks, so a 2 ns look sees every toggle
void watch(Scheduler& scheduler, std::shared_ptr<ToggleCount> count) {
    if (!count->running) return;
    uint8_t level = *count->net & 1;
    if (level != count->last) {
        count->toggles++;
        count->last = level;
    }
    scheduler.at(scheduler.now() + 2 * NS, [&scheduler, count] { watch(scheduler, count); });
}

// Register writes around a quad-SPI or core domain reset, with the request
// toggle high (odd) or low (even) when the reset comes. The register file
// must answer exactly the requests made, and the write after the release
// must land.
Task<void> handshake_test(Scenario& scene, const Domain& domain) {
    Report& report = scene.bench.report;
    scene.options.refusals_expected = true;
    co_await scene.power_up();
    co_await scene.setup();

    const uint8_t* acknowledge = acknowledge_net(scene.bench.top->rootp);
    const uint8_t* request = request_net(scene.bench.top->rootp);
    if (!acknowledge || !request)
        throw Fatal("the design has no paita_top register_request and register_acknowledge nets to count on");

    for (bool odd : {false, true, false, true}) {
        co_await scene.bench.scheduler.delay(2 * US);
        auto count = std::make_shared<ToggleCount>(ToggleCount{acknowledge, uint8_t(*acknowledge & 1)});
        watch(scene.bench.scheduler, count);
        int requests = 0;

        // the reset request leaves the toggle at the parity wanted
        if (bool(*request & 1) == odd) {
            co_await write_control(scene, scene.control);
            requests++;
        }
        bool level = !(*request & 1);
        co_await write_control(scene, scene.control | domain.control_bit);
        requests++;
        co_await scene.bench.scheduler.delay(3 * US);
        if (domain.control_bit != reg::QspiReset) {
            co_await scene.write_registers(reg::IrqEnable, {reg::FrameDone | reg::OffsetChanged});
            co_await write_control(scene, scene.control);
            requests += 2;
            co_await scene.bench.scheduler.delay(3 * US);
        }
        co_await scene.write_registers(reg::IrqEnable, {reg::FrameDone | reg::FrameIncomplete});
        requests++;
        co_await scene.bench.scheduler.delay(2 * US);
        count->running = false;

        const char* parity = odd ? "odd" : "even";
        if (level != odd) report.failf("%s reset: request toggle %d at the reset, wanted %d", domain.name, level, odd);
        report.note("%s reset after an %s request count: %d requests, %d accesses", domain.name, parity, requests,
                    count->toggles);
        if (count->toggles != requests)
            report.failf("%s reset after an %s request count: the register file answered %d accesses for %d "
                         "requests", domain.name, parity, count->toggles, requests);
        auto enable = co_await scene.read_registers(reg::IrqEnable, 1);
        if (enable.values[0] != (reg::FrameDone | reg::FrameIncomplete))
            report.failf("%s reset after an %s request count: IRQ_ENABLE reads %x after the write that followed",
                         domain.name, parity, enable.values[0]);
        co_await scene.write_registers(reg::IrqEnable, {reg::FrameDone});
        co_await scene.bench.host->read_status();
        co_await scene.bench.host->read_status();
    }
}

const Domain Qspi{"quad-SPI", reg::QspiReset, 0, Port::Registers, false};

Task<void> with_scene(Scenario& scene) { co_await scene.main(); }

Task<void> nothing() { co_return; }

}  // namespace

Task<void> run_directed(const std::string& name, Scenario& scene) {
    double period = period_ns(scene);

    // lane reset while frame 2 is open and frame 3 decided: both incomplete, frame 4 exact
    if (name == "reset_lane") {
        domain_test(scene, Lane, start_ns(scene, 2) + 0.85 * period, 2);
        scene.policies[2] = FramePolicy{false, 0x2, false};
        scene.policies[3] = FramePolicy{false, 0x2, false};
        scene.interventions.push_back({close_ns(scene, 3) + 50e3, "lane status", [&scene] {
                                           return check_lanes_recovered(scene);
                                       }});
        co_await with_scene(scene);
        co_return;
    }

    // acc reset while frame 1 is open and frame 2 decided: both lost, frame 3 may lose its table
    if (name == "reset_acc") {
        domain_test(scene, Acc, start_ns(scene, 1) + 0.85 * period, 2);
        scene.policies[1] = FramePolicy{false, 0, true};
        scene.policies[2] = FramePolicy{false, 0, true};
        scene.policies[3] = FramePolicy{false, 0, false, true};
        for (const auto& group : scene.plan.actions)
            for (const auto& op : group.ops)
                if (op.kind == HostOp::Commit && op.frame == 3) scene.expect_commit_skip.insert(op.commit_index);
        co_await with_scene(scene);
        co_return;
    }

    // core reset in the middle of frame 1's fix, which then gets no map and
    // so may never report
    if (name == "reset_core") {
        domain_test(scene, Core, close_ns(scene, 1) + 500e3, 4);
        scene.policies[1] = FramePolicy{false, 0, true, false, true};
        after_last(scene, 2);
        co_await with_scene(scene);
        co_return;
    }

    // SRAM A reset while frame 1's fix reads its strips
    if (name == "reset_sram_a") {
        domain_test(scene, SramA, close_ns(scene, 1) + 500e3, 4);
        scene.policies[1] = FramePolicy{false, 0, false};
        scene.policies[2] = FramePolicy{false, 0, false};
        after_last(scene, 3);
        co_await with_scene(scene);
        co_return;
    }

    // SRAM B reset during frame 1's archive pass
    if (name == "reset_sram_b") {
        domain_test(scene, SramB, close_ns(scene, 1) + 100e3, 4);
        scene.policies[1] = FramePolicy{false, 0x20, false};
        after_last(scene, 2);
        co_await with_scene(scene);
        co_return;
    }

    // quad-SPI reset sweep between commits, every result and counter exact
    if (name == "reset_qspi") {
        scene.options.refusals_expected = true;
        scene.options.readout = false;
        scene.interventions.push_back({start_ns(scene, 2) + 0.62 * period, "quad-SPI reset sweep", [&scene] {
                                           return quad_spi_sweep(scene);
                                       }});
        co_await with_scene(scene);
        co_return;
    }

    // board reset while frame 1 is open: frame 0 kept, frame 3 may lose its table, frame 4 exact
    if (name == "reset_board") {
        scene.options.refusals_expected = true;
        scene.options.compare_counters = false;
        scene.options.readout = false;
        scene.interventions.push_back({start_ns(scene, 1) + 0.85 * period, "board reset", [&scene] {
                                           return board_reset(scene);
                                       }});
        scene.policies[1] = FramePolicy{false, 0, true};
        scene.policies[2] = FramePolicy{false, 0, true};
        scene.policies[3] = FramePolicy{false, 0, true, true};
        for (const auto& group : scene.plan.actions)
            for (const auto& op : group.ops)
                if (op.kind == HostOp::Commit && op.frame >= 2) scene.expect_commit_skip.insert(op.commit_index);
        co_await with_scene(scene);
        co_return;
    }

    if (name == "burst_cut") {
        co_await burst_cut(scene);
        co_return;
    }

    // a host write into the tile slot that frame 1's fix reads is refused,
    // and the slot takes writes again once the fix has its rows
    if (name == "tile_write_refused") {
        double close = close_ns(scene, 1);
        scene.interventions.push_back({close + 100e3, "tile write during the fix", [&scene] {
                                           return tile_write_during_fix(scene, 1);
                                       }});
        scene.interventions.push_back({close + 1300e3, "tile write after the fix", [&scene] {
                                           return tile_write_after_fix(scene, 1);
                                       }});
        co_await with_scene(scene);
        co_return;
    }

    // Acc reset in frame 1's finisher pass, inside the template rows or after
    // them, or inside them while the correlator is too busy to take frame 1.
    // Frame 1 reports with the missing cells empty and its fix aborted, frame
    // 2 is lost and frame 3 may lack its table.
    if (name == "reset_acc_pass" || name == "reset_acc_tail" || name == "reset_acc_busy") {
        bool in_template = name != "reset_acc_tail";
        if (name == "reset_acc_busy" && scene.plan.frame(1) && scene.plan.frame(1)->reason != 4)
            throw Fatal("reset_acc_busy needs a scene whose frame 1 finds the correlator busy");
        domain_test(scene, Acc, close_ns(scene, 1) + (in_template ? 60e3 : 440e3), 1);
        scene.policies[1] = FramePolicy{false, 0x20, false};
        scene.policies[2] = FramePolicy{false, 0, true, false, true};
        scene.policies[3] = FramePolicy{false, 0, false, true};
        for (const auto& group : scene.plan.actions)
            for (const auto& op : group.ops)
                if (op.kind == HostOp::Commit && op.frame == 3) scene.expect_commit_skip.insert(op.commit_index);
        auto checked = std::make_shared<bool>(false);
        scene.on_report = [&scene, in_template, checked](uint32_t frame) {
            if (frame != 1) return;
            *checked = true;
            check_cut_frame(scene, frame, in_template);
        };
        co_await with_scene(scene);
        if (!*checked) scene.bench.report.fail("frame 1 never reported, so its cut was not checked");
        co_return;
    }

    // the run bit cleared after frame 1's decision: frame 1 closes, the gate
    // goes idle with no decision pending and frame 2 is never decided. Set
    // again before frame 3's decision, the gate resumes there.
    if (name == "run_stop") {
        scene.options.compare_counters = false;
        scene.policies[2] = FramePolicy{false, 0, true, false, true};
        for (const auto& group : scene.plan.actions)
            for (const auto& op : group.ops)
                if (op.kind == HostOp::Commit && op.frame == 3) scene.expect_commit_skip.insert(op.commit_index);
        scene.interventions.push_back({start_ns(scene, 1) + 0.6 * period, "run bit cleared", [&scene] {
                                           return set_run(scene, false);
                                       }});
        scene.interventions.push_back({start_ns(scene, 2) + 0.55 * period, "pose status while stopped", [&scene] {
                                           return check_pose_status(scene, 0x1u | (1u << 16));
                                       }});
        scene.interventions.push_back({start_ns(scene, 2) + 0.6 * period, "run bit set", [&scene] {
                                           return set_run(scene, true);
                                       }});
        co_await with_scene(scene);
        co_return;
    }

    // SEARCH_EXTENT written as 0 on a scene searched over one row: it reads
    // back as 1 and every fix is the model's
    if (name == "extent_zero") {
        bool one_row = false;
        for (const auto& op : scene.plan.setup.ops)
            if (op.kind == HostOp::Write && op.address == reg::SearchExtent && op.values == std::vector<uint32_t>{1})
                one_row = true;
        if (!one_row) throw Fatal("extent_zero needs a scene whose setup writes SEARCH_EXTENT 1");
        scene.write_overrides[reg::SearchExtent] = 0;
        scene.interventions.push_back({0.0, "SEARCH_EXTENT after a write of 0", [&scene] {
                                           return check_register(scene, reg::SearchExtent, 1);
                                       }});
        co_await with_scene(scene);
        co_return;
    }

    // the host stages new words at once after the commits of frames 0 and 2:
    // header first after frame 0's, samples first after frame 2's
    if (name == "staging_after_commit") {
        auto made = std::make_shared<int>(0);
        for (const auto& [frame, header_first] : {std::pair{0u, true}, std::pair{2u, false}}) {
            int index = -1;
            for (const auto* group : all_groups(scene.plan))
                for (const auto& op : group->ops)
                    if (op.kind == HostOp::Commit && op.frame == frame && index < 0) index = op.commit_index;
            if (index < 0) throw Fatal("staging_after_commit needs a scene that commits frames 0 and 2");
            scene.commit_overrides[index] = [&scene, made, first = header_first](const HostOp& op) {
                ++*made;
                return restage_after_commit(scene, op, first);
            };
        }
        co_await with_scene(scene);
        if (*made != 2) scene.bench.report.failf("%d of the 2 commits with staging after them were made", *made);
        co_return;
    }

    // frames 0 and 1 committed 40 ns apart with the one table that the scene stages for both
    if (name == "commit_pair") {
        auto made = std::make_shared<int>(0);
        auto table = std::make_shared<std::map<uint32_t, uint32_t>>();
        scene.commit_overrides[0] = [&scene, made, table](const HostOp& op) {
            if (op.frame != 0) throw Fatal("commit_pair needs a scene whose first commit is for frame 0");
            ++*made;
            *table = scene.staged;
            return commit_twice(scene, op);
        };
        scene.commit_overrides[1] = [&scene, made, table](const HostOp& op) {
            if (scene.staged != *table) throw Fatal("commit_pair needs a scene that stages one table for frames 0 and 1");
            ++*made;
            scene.bench.report.note("commit of frame %u was made with the one before it", op.frame);
            return nothing();
        };
        co_await with_scene(scene);
        if (*made != 2) scene.bench.report.failf("%d of the 2 paired commits were reached", *made);
        co_return;
    }

    if (name == "qspi_reset_handshake") {
        co_await handshake_test(scene, Qspi);
        co_return;
    }

    if (name == "core_reset_handshake") {
        co_await handshake_test(scene, Core);
        co_return;
    }

    throw Fatal("unknown directed test " + name);
}
