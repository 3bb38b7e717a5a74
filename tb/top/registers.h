#pragma once

#include <cstdint>

namespace reg {

constexpr uint32_t Id = 0x000;
constexpr uint32_t Version = 0x001;
constexpr uint32_t Control = 0x002;
constexpr uint32_t Status = 0x003;
constexpr uint32_t LaneEnable = 0x004;
constexpr uint32_t FramePeriod = 0x005;
constexpr uint32_t FrameOrigin = 0x006;
constexpr uint32_t EngineTime = 0x007;
constexpr uint32_t TimeOffset = 0x008;
constexpr uint32_t HazardMinValid = 0x009;
constexpr uint32_t SlopeLimit = 0x00A;
constexpr uint32_t RoughLimit = 0x00B;
constexpr uint32_t FixMinValid = 0x00C;
constexpr uint32_t SearchExtent = 0x00D;
constexpr uint32_t IrqStatus = 0x00E;
constexpr uint32_t IrqEnable = 0x00F;
constexpr uint32_t LastFrame = 0x010;
constexpr uint32_t PoseCommit = 0x011;
constexpr uint32_t PoseStatus = 0x012;
constexpr uint32_t FixFrame = 0x020;
constexpr uint32_t FrameFlags = 0x028;
constexpr uint32_t Counters = 0x040;
constexpr uint32_t PoseStaging = 0x100;

constexpr int FixRegisters = 9;
constexpr int CounterCount = 35;

// control bits
constexpr uint32_t Run = 1u << 0;
constexpr uint32_t LaneReset = 1u << 8;
constexpr uint32_t AccReset = 1u << 9;
constexpr uint32_t CoreReset = 1u << 10;
constexpr uint32_t SramAReset = 1u << 11;
constexpr uint32_t SramBReset = 1u << 12;
constexpr uint32_t QspiReset = 1u << 13;

// interrupt bits
constexpr uint32_t FrameDone = 1u << 0;
constexpr uint32_t FrameIncomplete = 1u << 1;
constexpr uint32_t OffsetChanged = 1u << 2;

constexpr uint32_t IdValue = 0x5054524E;
constexpr uint32_t VersionValue = 0x00010000;

// memory map
constexpr uint32_t TileWords = 1u << 20;
constexpr uint32_t SlotWords = 1u << 17;
constexpr uint32_t ResultSlots = 16;
constexpr uint32_t GridOffset = 0x00000;
constexpr uint32_t MapOffset = 0x04000;
constexpr uint32_t RecordOffset = 0x10000;
constexpr int GridWords = 16384;
constexpr int Footprints = 14400;
constexpr int RecordWords = 24;

inline uint32_t slot_base(uint32_t frame) { return (frame % ResultSlots) * SlotWords; }

}  // namespace reg
