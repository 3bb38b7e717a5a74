#include <chrono>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "bench.h"
#include "directed.h"
#include "scenario.h"

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: paita_tb --plan FILE [--name NAME] [--directed TEST] [--no-readout]\n"
                 "                [--coverage FILE] [--trace FILE] [--seed N] [--limit-ms N]\n"
                 "                [--monitor-us N] [--probe SCOPE_SUFFIX]\n"
                 "                [--sram-output CLOCK_TO_OUTPUT_NS HOLD_NS]\n");
}

}  // namespace

int main(int argc, char** argv) {
    std::string plan_path, name, directed, trace, coverage;
    bool readout = true;
    uint32_t seed = 1;
    double limit_ms = 200.0;
    double monitor_us = 0.0;
    std::vector<std::string> probes;
    double clock_to_output_ns = 7.3, output_hold_ns = 4.7;
    for (int n = 1; n < argc; n++) {
        std::string option = argv[n];
        auto value = [&]() -> std::string {
            if (n + 1 >= argc) {
                usage();
                std::exit(2);
            }
            return argv[++n];
        };
        if (option == "--plan") plan_path = value();
        else if (option == "--name") name = value();
        else if (option == "--directed") directed = value();
        else if (option == "--no-readout") readout = false;
        else if (option == "--coverage") coverage = value();
        else if (option == "--trace") trace = value();
        else if (option == "--seed") seed = uint32_t(std::stoul(value()));
        else if (option == "--limit-ms") limit_ms = std::stod(value());
        else if (option == "--monitor-us") monitor_us = std::stod(value());
        else if (option == "--probe") probes.push_back(value());
        else if (option == "--sram-output") {
            clock_to_output_ns = std::stod(value());
            output_hold_ns = std::stod(value());
        }
        else if (option.rfind("+verilator", 0) == 0) continue;
        else {
            usage();
            return 2;
        }
    }
    if (plan_path.empty()) {
        usage();
        return 2;
    }
    if (name.empty()) name = directed.empty() ? plan_path : directed;

    auto wall = std::chrono::steady_clock::now();
    std::string verdict;
    bool passed = false;
    Time simulated = 0;
    uint64_t evaluations = 0;
    try {
        Plan plan = read_plan(plan_path);
        if (name == plan_path) name = plan.name;
        BenchOptions options;
        options.coverage_file = coverage;
        options.trace_file = trace;
        options.seed = seed;
        options.sram_timing.clock_to_output = Time(clock_to_output_ns * 1000.0);
        options.sram_timing.output_hold = Time(output_hold_ns * 1000.0);
        Bench bench(options);
        ScenarioOptions scenario_options;
        scenario_options.readout = readout;
        scenario_options.monitor = Time(monitor_us * double(US));
        scenario_options.probes = probes;
        Scenario scenario(bench, plan, scenario_options);
        Task<void> job = directed.empty() ? scenario.main() : run_directed(directed, scenario);
        try {
            bench.run(job, Time(limit_ms * double(MS)));
        } catch (const Fatal& error) {
            bench.report.fail(error.what());
        }
        simulated = bench.now();
        evaluations = bench.evaluations();
        passed = bench.report.ok();
        if (!passed)
            verdict = bench.report.first() +
                      (bench.report.count() > 1 ? " (and " + std::to_string(bench.report.count() - 1) + " more)" : "");
    } catch (const std::exception& error) {
        verdict = error.what();
    }

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::fprintf(stderr, "%s: %.3f ms simulated in %.1f s, %llu evaluations\n", name.c_str(),
                 double(simulated) / double(MS), seconds, static_cast<unsigned long long>(evaluations));
    if (passed) std::printf("PASS %s\n", name.c_str());
    else std::printf("FAIL %s: %s\n", name.c_str(), verdict.c_str());
    std::fflush(stdout);
    return passed ? 0 : 1;
}
