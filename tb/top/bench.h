#pragma once

#include <memory>
#include <string>
#include <vector>

#include "Vpaita_top.h"
#include "lane_driver.h"
#include "qspi_host.h"
#include "report.h"
#include "sim.h"
#include "sram_device.h"
#include "verilated.h"

#if VM_COVERAGE
#include "verilated_cov.h"
#endif

class RefClock : public Source {
public:
    explicit RefClock(uint8_t* pin) : pin_(pin) {}
    Time next() const override { return next_; }
    void fire(Time) override {
        *pin_ ^= 1;
        next_ += Half;
    }

private:
    static constexpr Time Half = 20 * NS;
    uint8_t* pin_;
    Time next_ = Half;
};

struct BenchOptions {
    std::string coverage_file;
    std::string trace_file;
    uint32_t seed = 1;
    SramTiming sram_timing;
};

// the design with its pins, the devices on the board and the event loop
class Bench {
public:
    explicit Bench(const BenchOptions& options);
    ~Bench();

    Scheduler scheduler;
    Report report{scheduler};
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vpaita_top> top;
    std::unique_ptr<LaneDriver> lanes;
    std::unique_ptr<QspiHost> host;
    std::unique_ptr<SramDevice> sram_a;
    std::unique_ptr<SramDevice> sram_b;
    std::unique_ptr<RefClock> ref_clock;

    Time now() const { return scheduler.now(); }
    bool irq() const { return !(top->irq_n & 1); }
    void set_board_reset(bool asserted) { top->board_reset_n = asserted ? 0 : 1; }

    // runs the events and the design until `main` finishes or `limit` passes
    void run(Task<void>& main, Time limit);

    uint64_t evaluations() const { return evaluations_; }

    // prints the public variables of every scope whose name ends in one of the suffixes
    void probe(const std::vector<std::string>& suffixes);

private:
    void settle();
    void check_outputs();

    BenchOptions options_;
    uint64_t evaluations_ = 0;
    uint8_t irq_seen_ = 1;
};
