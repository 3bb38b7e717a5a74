#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "report.h"
#include "sim.h"

struct SramPins {
    const uint8_t* clk;
    const uint8_t* cke_n;
    const uint8_t* ce_n;
    const uint8_t* we_n;
    const uint8_t* adv_ld_n;
    const uint8_t* oe_n;
    const uint8_t* zz;
    const uint8_t* bw_n;
    const uint32_t* addr;
    const uint32_t* dq_out;
    const uint32_t* dq_enable;
};

struct SramTiming {
    // the primitives have no delay, so the figures include the round trip
    // of the interface budget
    Time clock_to_output = 7300;
    Time output_hold = 4700;
    Time setup = 1200;
    Time hold = 300;
};

// between output_hold and clock_to_output the complement of the next word is
// driven, so a capture outside the valid window reads wrong data
class SramDevice {
public:
    static constexpr uint32_t Words = 1u << 21;
    static constexpr uint32_t Mask = (1u << 18) - 1;

    SramDevice(const std::string& name, Scheduler& scheduler, Report& report, SramPins pins, SramTiming timing = {});

    // backdoor
    uint32_t peek(uint32_t address) const { return storage_[address & (Words - 1)]; }
    void poke(uint32_t address, uint32_t value) { storage_[address & (Words - 1)] = value & Mask; }
    void load_tile(int slot, const std::string& path);
    void fill_pattern(uint32_t seed);
    static uint32_t pattern(uint32_t seed, uint32_t address);

    // called by the bench after every settled evaluation
    void observe();
    void arm() { armed_ = true; }

    bool driving() const { return drive_; }
    uint32_t drive_value() const { return drive_data_; }
    uint32_t float_value() const { return float_value_; }

    uint64_t reads() const { return reads_; }
    uint64_t writes() const { return writes_; }

private:
    struct Access {
        bool valid = false;
        bool write = false;
        uint8_t byte_write_n = 3;
        uint32_t address = 0;
    };

    struct Inputs {
        uint8_t cke_n, ce_n, we_n, adv_ld_n, zz, bw_n;
        uint32_t addr;
        bool operator!=(const Inputs& other) const {
            return cke_n != other.cke_n || ce_n != other.ce_n || we_n != other.we_n || adv_ld_n != other.adv_ld_n ||
                   zz != other.zz || bw_n != other.bw_n || addr != other.addr;
        }
    };

    Inputs sample() const;
    void edge();
    void violation(const char* format, ...) __attribute__((format(printf, 2, 3)));

    std::string name_;
    Scheduler& scheduler_;
    Report& report_;
    SramPins pins_;
    SramTiming timing_;
    std::vector<uint32_t> storage_;

    bool armed_ = false;
    bool first_ = true;
    uint8_t last_clk_ = 0;
    Inputs last_inputs_{};
    uint32_t last_data_ = 0;
    uint32_t last_data_enable_ = 0;
    Time inputs_changed_ = 0;
    Time data_changed_ = 0;
    Time last_edge_ = 0;
    Time write_taken_ = 0;
    bool write_taken_valid_ = false;

    Access taken_, previous_;
    bool drive_ = false;
    uint32_t drive_data_ = 0;
    uint32_t float_value_ = 0x15555;
    uint64_t edges_ = 0;
    uint64_t reads_ = 0;
    uint64_t writes_ = 0;
    uint64_t violations_ = 0;
};
