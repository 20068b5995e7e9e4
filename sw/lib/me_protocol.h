// Host requests, device packets and registers of the motion estimator, shared by the host
// library and the testbench.
#pragma once

#include <cstddef>
#include <cstdint>

namespace meproto {

// REQUESTS
constexpr uint8_t kOpRead = 0x52;
constexpr uint8_t kOpWrite = 0x57;
constexpr size_t kRequestBytes = 8;

inline void encode_request(uint8_t* out, bool write, uint8_t tag, uint16_t address, uint32_t data) {
  out[0] = write ? kOpWrite : kOpRead;
  out[1] = tag;
  out[2] = static_cast<uint8_t>(address);
  out[3] = static_cast<uint8_t>(address >> 8);
  for (int i = 0; i < 4; ++i)
    out[4 + i] = static_cast<uint8_t>(data >> (8 * i));
}

// DEVICE PACKETS
constexpr uint8_t kTypeResponse = 0xD1;
constexpr uint8_t kTypeVector = 0xD2;
constexpr uint8_t kTypeTrace = 0xD3;
constexpr size_t kResponseBytes = 8;
constexpr size_t kPacketHeadBytes = 4;   // type, 0x00, word count (2 bytes)

// Word count N counts every 4-byte word of the body, the vector header word included
inline size_t packet_bytes(size_t words) { return kPacketHeadBytes + 4 * words; }

enum Status : int { kDone = 0, kInReset = 1, kNoRegister = 2, kResetInFlight = 3 };

// VECTOR HEADER WORD
constexpr int kVerdictRow = 127;
inline int header_seq(uint32_t h) { return static_cast<int>(h >> 24); }
inline int header_parity(uint32_t h) { return static_cast<int>((h >> 23) & 1); }
inline int header_row(uint32_t h) { return static_cast<int>((h >> 16) & 0x7F); }
inline int header_generation(uint32_t h) { return static_cast<int>((h >> 12) & 0xF); }
inline bool header_valid(uint32_t h) { return (h >> 11) & 1; }
inline bool header_single(uint32_t h) { return (h >> 10) & 1; }
inline bool header_broken(uint32_t h) { return (h >> 9) & 1; }
inline bool header_noref(uint32_t h) { return (h >> 8) & 1; }
inline int header_lost(uint32_t h) { return static_cast<int>(h & 0xFF); }

// VERDICT WORDS
// Header, cut word of field n, previous and base words (the state carried into field n), settings word
constexpr size_t kVerdictWords = 5;
constexpr size_t kCutWord = 1;
constexpr size_t kPreviousWord = 2;
constexpr size_t kBaseWord = 3;
constexpr size_t kSettingsWord = 4;
inline bool cut_decided(uint32_t w) { return (w >> 31) & 1; }
inline bool cut_flagged(uint32_t w) { return (w >> 30) & 1; }
inline bool cut_has_figure(uint32_t w) { return (w >> 29) & 1; }
inline uint32_t cut_figure(uint32_t w) { return w & 0x0FFFFFFFu; }
// The previous word of field n+1 is the cut word of field n without DECIDED
inline uint32_t carried_word(uint32_t cut_word) { return cut_word & 0x7FFFFFFFu; }
// Its base word is field n's base word after a flagged field n, else field n's figure
inline uint32_t carried_base(uint32_t cut_word, uint32_t base_word) {
  return cut_flagged(cut_word) ? base_word : cut_word & 0x3FFFFFFFu;
}

// CUT_CTRL and settings word
inline bool cut_enable(uint32_t s) { return s & 1; }
inline int cut_ratio(uint32_t s) { return static_cast<int>((s >> 8) & 0xFF); }
inline int cut_fallback(uint32_t s) { return static_cast<int>((s >> 16) & 0xFF); }
inline int cut_floor(uint32_t s) { return static_cast<int>(s >> 24); }

// VECTOR WORD
inline bool vector_valid(uint32_t w) { return (w >> 31) & 1; }
inline bool vector_single(uint32_t w) { return (w >> 30) & 1; }
inline int vector_vx(uint32_t w) { return static_cast<int8_t>((w >> 22) & 0xFF); }
inline int vector_vy(uint32_t w) { return static_cast<int8_t>((w >> 14) & 0xFF); }
inline int vector_cost(uint32_t w) { return static_cast<int>(w & 0x3FFF); }

// TRACE PACKET WORD 0
inline int trace_index(uint32_t w) { return static_cast<int>(w & 0x3FF); }
inline int trace_entries(uint32_t w) { return static_cast<int>((w >> 16) & 0x3FF); }
inline bool trace_early_end(uint32_t w) { return (w >> 30) & 1; }
inline bool trace_last(uint32_t w) { return (w >> 31) & 1; }
constexpr size_t kTraceWords = 10;

// HOST BRIDGE REGISTERS (clk_usb)
constexpr uint32_t kDesignId = 0x4D450002u;
enum HostRegister : uint16_t {
  kId = 0x0000,
  kSoftReset = 0x0004,
  kResetStatus = 0x0008,
  kStreamCtrl = 0x000C,
  kStreamStatus = 0x0010,
  kSdramPhase = 0x0014,
};

// RESET_STATUS bits
enum ResetStatusBit : int {
  kCoreInReset = 0,
  kSdramInReset = 1,
  kVideoInReset = 2,
  kMainPllLocked = 3,
  kVideoClockPresent = 4,
  kUsbPllLocked = 5,
  kMainPllUnlockSeen = 8,
  kVideoClockLossSeen = 9,
  kCoreResetSeen = 10,
  kSdramResetSeen = 11,
  kUsbClockLossSeen = 12,
};

// CORE REGISTERS (clk_core register bus)
enum CoreRegister : uint16_t {
  kCoreCtrl = 0x1000,
  kCoreStatus = 0x1004,
  kRasterSamples = 0x1010,
  kRasterLines = 0x1014,
  kRasterField0 = 0x1018,
  kRasterField1 = 0x101C,
  kSettingsApply = 0x1020,
  kPenaltyLo = 0x1030,
  kPenaltyHi = 0x1034,
  kCoefAddr = 0x1040,
  kCoefData = 0x1044,
  kCoefCommit = 0x1048,
  kCutBase = 0x104C,
  kCutCtrl = 0x1050,
  kCutCount = 0x1054,
  kCutFigure = 0x1058,
  kCutPrevious = 0x105C,
  kFieldCount = 0x1060,
  kRasterErrors = 0x1064,
  kBlockCycles = 0x1068,
  kFieldMargin = 0x106C,
  kWatchdogCount = 0x1070,
  kWatchdogBound = 0x1074,
  kFieldSlots = 0x1078,
  kTraceCtrl = 0x1080,
  kTraceStatus = 0x1084,
  kTracePosition = 0x1088,
  kTraceCount = 0x108C,
  kTraceEvents = 0x1090,
  kTraceMask0 = 0x10A0,
  kTraceValue0 = 0x10C0,
};

// CORE_CTRL bits
constexpr uint32_t kEstimateEnable = 1u << 0;
constexpr uint32_t kForceSingle = 1u << 1;
constexpr uint32_t kFreezeRing = 1u << 2;

// SDRAM DOMAIN REGISTERS
enum MemoryRegister : uint16_t {
  kMemAddr = 0x2000,
  kMemData = 0x2004,
  kRingStatus = 0x2008,
};

}  // namespace meproto
