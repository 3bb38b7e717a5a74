#pragma once

#include <cstdint>
#include <vector>

#include "report.h"
#include "sim.h"

struct QspiPins {
    uint8_t* sck;
    uint8_t* cs_n;
    const uint8_t* io_in;  // the lines as resolved by the bench
    const uint8_t* io_out;
    const uint8_t* io_enable;
};

namespace qspi {

constexpr uint8_t ReadStatus = 0x05;
constexpr uint8_t RegisterWrite = 0x02;
constexpr uint8_t RegisterRead = 0x0B;
constexpr uint8_t MemoryWrite = 0x32;
constexpr uint8_t MemoryRead = 0xEB;

constexpr int StatusDummy = 2;
constexpr int RegisterDummy = 8;
constexpr int MemoryDummy = 16;
constexpr int WriteTrail = 2;

// status byte
constexpr uint8_t CoreReset = 1 << 7;
constexpr uint8_t AccReset = 1 << 6;
constexpr uint8_t LaneDown = 1 << 5;
constexpr uint8_t SramAReset = 1 << 4;
constexpr uint8_t SramBReset = 1 << 3;
constexpr uint8_t Refused = 1 << 2;
constexpr uint8_t IrqPending = 1 << 1;
constexpr uint8_t One = 1 << 0;

constexpr uint32_t SramB = 1u << 23;

}  // namespace qspi

struct Transfer {
    std::vector<uint8_t> send;
    int dummy = 0;
    int receive = 0;

    std::vector<uint8_t> received;
    bool driven_all = true;   // every nibble read was driven on all four lines
    bool driven_any = false;  // the target drove a line at some time
    Time start = 0;
    Time end = 0;
};

struct ReadResult {
    uint8_t status = 0;
    bool driven = false;   // status and data were driven
    bool silent = false;   // the target never drove
    std::vector<uint32_t> values;
};

class QspiHost {
public:
    QspiHost(Scheduler& scheduler, Report& report, QspiPins pins) : scheduler_(scheduler), report_(report), pins_(pins) {}

    void set_deselect(Time span) { deselect_ = span; }
    Time deselect() const { return deselect_; }

    // lines that the host drives, for the bench to resolve
    bool driving() const { return drive_enable_; }
    uint8_t drive_value() const { return drive_value_; }

    // called by the bench after every settled evaluation
    void observe();

    Task<void> transfer(Transfer& transfer);

    Task<ReadResult> read_status();
    Task<ReadResult> read_registers(uint32_t address, int count);
    Task<void> write_registers(uint32_t address, const std::vector<uint32_t>& values);
    Task<ReadResult> read_memory(uint32_t address, int count);
    Task<void> write_memory(uint32_t address, const std::vector<uint32_t>& words);

    // starts the next transaction no earlier than `when`
    void hold_until(Time when) { hold_ = when; }

    uint64_t transactions() const { return transactions_; }

private:
    static void push_byte(std::vector<uint8_t>& nibbles, uint32_t value);
    static void push_address(std::vector<uint8_t>& nibbles, uint32_t address);
    static ReadResult decode(const Transfer& transfer, int nibbles_per_value);

    Scheduler& scheduler_;
    Report& report_;
    QspiPins pins_;
    Time half_ = 10 * NS;
    Time deselect_ = 50 * NS;
    Time last_rise_ = 0;
    Time hold_ = 0;
    bool drive_enable_ = false;
    uint8_t drive_value_ = 0;
    Transfer* current_ = nullptr;
    uint64_t transactions_ = 0;
    uint64_t contentions_ = 0;
};
