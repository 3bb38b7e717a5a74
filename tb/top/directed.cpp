#include "directed.h"

#include <cstring>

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

Task<void> with_scene(Scenario& scene) { co_await scene.main(); }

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

    throw Fatal("unknown directed test " + name);
}
