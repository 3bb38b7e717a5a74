#include "sram_device.h"

#include <cstdarg>
#include <cstdio>
#include <fstream>

SramDevice::SramDevice(const std::string& name, Scheduler& scheduler, Report& report, SramPins pins, SramTiming timing)
    : name_(name), scheduler_(scheduler), report_(report), pins_(pins), timing_(timing), storage_(Words, 0) {}

uint32_t SramDevice::pattern(uint32_t seed, uint32_t address) {
    uint32_t value = address * 0x9E3779B1u ^ seed;
    value ^= value >> 15;
    value *= 0x2C1B3C6Du;
    value ^= value >> 12;
    return value & Mask;
}

void SramDevice::fill_pattern(uint32_t seed) {
    for (uint32_t address = 0; address < Words; address++) storage_[address] = pattern(seed, address);
}

void SramDevice::load_tile(int slot, const std::string& path) {
    std::ifstream file(path, std::ios::binary);
    if (!file) throw Fatal("cannot open " + path);
    std::vector<unsigned char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    if (bytes.size() != 2u * 1024 * 1024) throw Fatal(path + " is not a 1024 x 1024 tile");
    uint32_t base = uint32_t(slot) << 20;
    for (uint32_t n = 0; n < 1024 * 1024; n++) storage_[base + n] = uint32_t(bytes[2 * n] | (bytes[2 * n + 1] << 8));
}

void SramDevice::violation(const char* format, ...) {
    violations_++;
    if (violations_ > 8) return;
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    report_.fail(name_ + ": " + text);
}

SramDevice::Inputs SramDevice::sample() const {
    return Inputs{uint8_t(*pins_.cke_n & 1), uint8_t(*pins_.ce_n & 1), uint8_t(*pins_.we_n & 1),
                  uint8_t(*pins_.adv_ld_n & 1), uint8_t(*pins_.zz & 1), uint8_t(*pins_.bw_n & 3),
                  *pins_.addr & (Words - 1)};
}

void SramDevice::observe() {
    Time now = scheduler_.now();
    Inputs inputs = sample();
    uint8_t clk = *pins_.clk & 1;
    uint32_t enable = *pins_.dq_enable & Mask;
    uint32_t data = *pins_.dq_out & enable;

    if (first_) {
        first_ = false;
        last_inputs_ = inputs;
        last_clk_ = clk;
        last_data_ = data;
        last_data_enable_ = enable;
        return;
    }

    // input timing, against the last edge and the next one
    if (inputs != last_inputs_) {
        if (armed_ && edges_ && now - last_edge_ < timing_.hold)
            violation("address or control changed %.3f ns after the clock, hold is %.3f ns",
                      (now - last_edge_) / 1000.0, timing_.hold / 1000.0);
        inputs_changed_ = now;
        last_inputs_ = inputs;
    }
    if (data != last_data_ || enable != last_data_enable_) {
        if (armed_ && write_taken_valid_ && now - write_taken_ < timing_.hold)
            violation("write data changed %.3f ns after the clock that took them", (now - write_taken_) / 1000.0);
        data_changed_ = now;
        last_data_ = data;
        last_data_enable_ = enable;
    }

    if (clk && !last_clk_) {
        last_clk_ = clk;
        if (armed_) edge();
        last_edge_ = now;
        edges_++;
        return;
    }
    last_clk_ = clk;
}

void SramDevice::edge() {
    Time now = scheduler_.now();
    Inputs inputs = last_inputs_;
    write_taken_valid_ = false;

    if (edges_ && now - inputs_changed_ < timing_.setup)
        violation("address or control changed %.3f ns before the clock, setup is %.3f ns",
                  (now - inputs_changed_) / 1000.0, timing_.setup / 1000.0);
    if (inputs.cke_n) violation("CKE# high, clock suspend is not used");
    if (inputs.zz) violation("ZZ high, sleep is not used");
    if (inputs.adv_ld_n) violation("ADV/LD# high, burst advance is not used");

    // write data of the command two edges back
    if (previous_.valid && previous_.write) {
        uint32_t enable = *pins_.dq_enable & Mask;
        uint32_t wanted = (previous_.byte_write_n & 1 ? 0 : 0x1FF) | (previous_.byte_write_n & 2 ? 0 : 0x3FE00);
        if ((enable & wanted) != wanted)
            violation("write data to %06x not driven (enables %05x)", previous_.address, enable);
        if (now - data_changed_ < timing_.setup)
            violation("write data to %06x changed %.3f ns before the clock", previous_.address,
                      (now - data_changed_) / 1000.0);
        uint32_t data = *pins_.dq_out & Mask;
        uint32_t& word = storage_[previous_.address];
        word = (word & ~wanted) | (data & wanted);
        writes_++;
        write_taken_ = now;
        write_taken_valid_ = true;
    }

    // read data of the command one edge back, after the write above so a
    // read right behind a write of the same word sees the new data
    bool next_drive = taken_.valid && !taken_.write;
    uint32_t next_data = next_drive ? storage_[taken_.address] : 0;
    if (next_drive) reads_++;

    previous_ = taken_;
    taken_ = Access{!inputs.ce_n && !inputs.adv_ld_n, !inputs.we_n, inputs.bw_n, inputs.addr};

    float_value_ = (edges_ & 1) ? 0x2AAAA : 0x15555;

    scheduler_.at(now + timing_.output_hold, [this, next_data] {
        if (drive_) drive_data_ = ~next_data & Mask;
    });
    scheduler_.at(now + timing_.clock_to_output, [this, next_drive, next_data] {
        drive_ = next_drive;
        drive_data_ = next_data;
    });
}
