#include "qspi_host.h"

#include <algorithm>

void QspiHost::push_byte(std::vector<uint8_t>& nibbles, uint32_t value) {
    nibbles.push_back(uint8_t((value >> 4) & 0xF));
    nibbles.push_back(uint8_t(value & 0xF));
}

void QspiHost::push_address(std::vector<uint8_t>& nibbles, uint32_t address) {
    for (int shift = 20; shift >= 0; shift -= 4) nibbles.push_back(uint8_t((address >> shift) & 0xF));
}

void QspiHost::observe() {
    uint8_t enable = *pins_.io_enable & 0xF;
    if (current_ && enable) current_->driven_any = true;
    if (drive_enable_ && enable) {
        contentions_++;
        if (contentions_ <= 4) report_.failf("quad-SPI contention: target drives %x while the host drives", enable);
    }
    if (!current_ && enable && *pins_.cs_n) {
        contentions_++;
        if (contentions_ <= 4) report_.failf("quad-SPI target drives %x while CS# is high", enable);
    }
}

Task<void> QspiHost::transfer(Transfer& transfer) {
    while (current_) co_await scheduler_.delay(half_);
    Time begin = std::max({scheduler_.now(), last_rise_ + deselect_, hold_});
    co_await scheduler_.until(begin);
    while (current_) co_await scheduler_.delay(half_);

    current_ = &transfer;
    transfer.received.clear();
    transfer.driven_all = true;
    transfer.driven_any = false;
    transfer.start = scheduler_.now();
    transactions_++;

    int sent = int(transfer.send.size());
    int total = sent + transfer.dummy + transfer.receive;
    *pins_.cs_n = 0;
    if (sent) {
        drive_enable_ = true;
        drive_value_ = transfer.send[0];
    }

    Time origin = scheduler_.now();
    for (int index = 0; index < total; index++) {
        co_await scheduler_.until(origin + half_ + 2 * half_ * index);
        if (index >= sent + transfer.dummy) {
            transfer.received.push_back(*pins_.io_in & 0xF);
            if ((*pins_.io_enable & 0xF) != 0xF) transfer.driven_all = false;
        }
        *pins_.sck = 1;

        co_await scheduler_.until(origin + 2 * half_ * (index + 1));
        *pins_.sck = 0;
        if (index + 1 < sent) {
            drive_value_ = transfer.send[index + 1];
        } else {
            drive_enable_ = false;
        }
    }

    co_await scheduler_.delay(half_);
    *pins_.cs_n = 1;
    drive_enable_ = false;
    transfer.end = scheduler_.now();
    last_rise_ = scheduler_.now();
    current_ = nullptr;
}

ReadResult QspiHost::decode(const Transfer& transfer, int nibbles_per_value) {
    ReadResult result;
    const auto& nibbles = transfer.received;
    result.status = uint8_t((nibbles[0] << 4) | nibbles[1]);
    result.driven = transfer.driven_all;
    result.silent = !transfer.driven_any;
    for (size_t at = 2; at + nibbles_per_value <= nibbles.size(); at += nibbles_per_value) {
        uint32_t value = 0;
        for (int n = 0; n < nibbles_per_value; n++) value = (value << 4) | nibbles[at + n];
        result.values.push_back(value);
    }
    return result;
}

Task<ReadResult> QspiHost::read_status() {
    Transfer transfer;
    push_byte(transfer.send, qspi::ReadStatus);
    transfer.dummy = qspi::StatusDummy;
    transfer.receive = 2;
    co_await this->transfer(transfer);
    co_return decode(transfer, 8);
}

Task<ReadResult> QspiHost::read_registers(uint32_t address, int count) {
    Transfer transfer;
    push_byte(transfer.send, qspi::RegisterRead);
    push_address(transfer.send, address);
    transfer.dummy = qspi::RegisterDummy;
    transfer.receive = 2 + 8 * count;
    co_await this->transfer(transfer);
    co_return decode(transfer, 8);
}

Task<void> QspiHost::write_registers(uint32_t address, const std::vector<uint32_t>& values) {
    Transfer transfer;
    push_byte(transfer.send, qspi::RegisterWrite);
    push_address(transfer.send, address);
    for (uint32_t value : values)
        for (int shift = 28; shift >= 0; shift -= 4) transfer.send.push_back(uint8_t((value >> shift) & 0xF));
    transfer.dummy = qspi::WriteTrail;
    co_await this->transfer(transfer);
}

Task<ReadResult> QspiHost::read_memory(uint32_t address, int count) {
    Transfer transfer;
    push_byte(transfer.send, qspi::MemoryRead);
    push_address(transfer.send, address);
    transfer.dummy = qspi::MemoryDummy;
    transfer.receive = 2 + 6 * count;
    co_await this->transfer(transfer);
    co_return decode(transfer, 6);
}

Task<void> QspiHost::write_memory(uint32_t address, const std::vector<uint32_t>& words) {
    Transfer transfer;
    push_byte(transfer.send, qspi::MemoryWrite);
    push_address(transfer.send, address);
    for (uint32_t word : words)
        for (int shift = 12; shift >= 0; shift -= 4) transfer.send.push_back(uint8_t((word >> shift) & 0xF));
    transfer.dummy = qspi::WriteTrail;
    co_await this->transfer(transfer);
}
