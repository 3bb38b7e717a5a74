#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <cstring>

#include "verilated_syms.h"

#if VM_TRACE
#include "verilated_fst_c.h"
static std::unique_ptr<VerilatedFstC> trace;
#endif

std::string format_time(Time t) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(t) / double(US));
    return text;
}

Bench::Bench(const BenchOptions& options) : options_(options) {
    context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(int(options.seed));
    top = std::make_unique<Vpaita_top>(context.get(), "paita_top");

#if VM_TRACE
    if (!options.trace_file.empty()) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedFstC>();
        top->trace(trace.get(), 99);
        trace->open(options.trace_file.c_str());
    }
#endif

    LanePins lane_pins{&top->lane_clk_p, nullptr, &top->lane_p, nullptr};
#ifndef NETLIST
    lane_pins.clock_n = &top->lane_clk_n;
    lane_pins.data_n = &top->lane_n;
#endif
    lanes = std::make_unique<LaneDriver>(lane_pins);

    host = std::make_unique<QspiHost>(scheduler, report,
                                      QspiPins{&top->qspi_sck, &top->qspi_cs_n, &top->qspi_io, &top->qspi_io__out,
                                               &top->qspi_io__en});

    sram_a = std::make_unique<SramDevice>(
        "SRAM A", scheduler, report,
        SramPins{&top->sram_a_clk, &top->sram_a_cke_n, &top->sram_a_ce_n, &top->sram_a_we_n, &top->sram_a_adv_ld_n,
                 &top->sram_a_oe_n, &top->sram_a_zz, &top->sram_a_bw_n, &top->sram_a_addr, &top->sram_a_dq__out,
                 &top->sram_a_dq__en},
        options.sram_timing);
    sram_b = std::make_unique<SramDevice>(
        "SRAM B", scheduler, report,
        SramPins{&top->sram_b_clk, &top->sram_b_cke_n, &top->sram_b_ce_n, &top->sram_b_we_n, &top->sram_b_adv_ld_n,
                 &top->sram_b_oe_n, &top->sram_b_zz, &top->sram_b_bw_n, &top->sram_b_addr, &top->sram_b_dq__out,
                 &top->sram_b_dq__en},
        options.sram_timing);
    ref_clock = std::make_unique<RefClock>(&top->ref_clk);

    // pins at time zero
    top->ref_clk = 0;
    top->board_reset_n = 1;
    top->lane_clk_p = 0;
    top->lane_p = 0;
#ifndef NETLIST
    top->lane_clk_n = 1;
    top->lane_n = 0x3F;
#endif
    top->qspi_sck = 0;
    top->qspi_cs_n = 1;
    top->qspi_io = 0xF;
    top->sram_a_dq = 0;
    top->sram_b_dq = 0;
}

Bench::~Bench() {
#if VM_TRACE
    if (trace) trace->close();
#endif
#if VM_COVERAGE
    if (!options_.coverage_file.empty()) context->coveragep()->write(options_.coverage_file.c_str());
#endif
    top->final();
}

void Bench::settle() {
    constexpr uint32_t Mask = SramDevice::Mask;
    for (int pass = 0;; pass++) {
        top->eval();
        evaluations_++;

        uint8_t enable = top->qspi_io__en & 0xF;
        uint8_t host_enable = host->driving() ? 0xF : 0;
        uint8_t lines = uint8_t((enable & top->qspi_io__out) | (~enable & host_enable & host->drive_value()) |
                                (~enable & ~host_enable & 0xF)) & 0xF;

        auto resolve = [&](SramDevice& sram, uint32_t dut_enable, uint32_t dut_out, uint8_t oe_n) {
            dut_enable &= Mask;
            uint32_t sram_enable = (sram.driving() && !(oe_n & 1)) ? Mask : 0;
            return ((dut_enable & dut_out) | (~dut_enable & sram_enable & sram.drive_value()) |
                    (~dut_enable & ~sram_enable & sram.float_value())) & Mask;
        };
        uint32_t bus_a = resolve(*sram_a, top->sram_a_dq__en, top->sram_a_dq__out, top->sram_a_oe_n);
        uint32_t bus_b = resolve(*sram_b, top->sram_b_dq__en, top->sram_b_dq__out, top->sram_b_oe_n);

        if (lines == top->qspi_io && bus_a == top->sram_a_dq && bus_b == top->sram_b_dq) break;
        if (pass == 4) throw Fatal("pins do not settle");
        top->qspi_io = lines;
        top->sram_a_dq = bus_a;
        top->sram_b_dq = bus_b;
    }
#if VM_TRACE
    if (trace) trace->dump(context->time());
#endif
    check_outputs();
}

void Bench::check_outputs() {
    host->observe();
    sram_a->observe();
    sram_b->observe();

    auto contention = [&](SramDevice& sram, uint32_t dut_enable, uint8_t oe_n, const char* name) {
        if (sram.driving() && !(oe_n & 1) && (dut_enable & SramDevice::Mask))
            report.failf("%s data bus contention: FPGA drives %05x while the SRAM drives",
                         name, dut_enable & SramDevice::Mask);
    };
    contention(*sram_a, top->sram_a_dq__en, top->sram_a_oe_n, "SRAM A");
    contention(*sram_b, top->sram_b_dq__en, top->sram_b_oe_n, "SRAM B");
}

void Bench::run(Task<void>& main, Time limit) {
    settle();
    main.start();
    settle();
    while (!main.done()) {
        Time design = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        Time when = std::min({scheduler.next(), lanes->next(), ref_clock->next(), design});
        if (when == NEVER) throw Fatal("nothing left to simulate");
        if (when > limit) throw Fatal("simulated time limit of " + format_time(limit) + " reached");
        context->time(when);
        scheduler.set_now(when);
        while (lanes->next() <= when) lanes->fire(when);
        while (ref_clock->next() <= when) ref_clock->fire(when);
        scheduler.run_due();
        settle();
    }
    if (main.error()) std::rethrow_exception(main.error());
}

void Bench::probe(const std::vector<std::string>& suffixes) {
    for (const auto& [name, scope] : *context->scopeNameMap()) {
        std::string scope_name = name;
        bool wanted = false;
        for (const auto& suffix : suffixes)
            if (scope_name.size() >= suffix.size() &&
                scope_name.compare(scope_name.size() - suffix.size(), suffix.size(), suffix) == 0)
                wanted = true;
        if (!wanted || !scope->varsp()) continue;
        std::string line = format_time(now()) + " " + scope_name + ":";
        for (const auto& [variable, var] : *scope->varsp()) {
            if (var.udims() || var.entSize() > 8) continue;
            uint64_t value = 0;
            std::memcpy(&value, var.datap(), var.entSize());
            char text[64];
            std::snprintf(text, sizeof text, " %s=%llx", variable, static_cast<unsigned long long>(value));
            line += text;
        }
        std::fprintf(stderr, "%s\n", line.c_str());
    }
}
