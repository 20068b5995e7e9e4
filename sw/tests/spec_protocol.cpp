// Request and packet formats of me_protocol.h against the interface note.
#include <cstdint>

#include "me_protocol.h"
#include "spec_check.h"

namespace {

using namespace meproto;

void requests() {
  uint8_t bytes[kRequestBytes] = {};
  encode_request(bytes, false, 0x5A, 0x1004, 0xFFFFFFFFu);
  CHECK_EQ(kRequestBytes, size_t{8});
  CHECK_EQ(bytes[0], uint8_t{0x52});
  CHECK_EQ(bytes[1], uint8_t{0x5A});
  CHECK_EQ(bytes[2], uint8_t{0x04});
  CHECK_EQ(bytes[3], uint8_t{0x10});

  encode_request(bytes, true, 0x03, 0x2004, 0xDEADBEEFu);
  CHECK_EQ(bytes[0], uint8_t{0x57});
  CHECK_EQ(bytes[1], uint8_t{0x03});
  CHECK_EQ(bytes[2], uint8_t{0x04});
  CHECK_EQ(bytes[3], uint8_t{0x20});
  CHECK_EQ(bytes[4], uint8_t{0xEF});
  CHECK_EQ(bytes[5], uint8_t{0xBE});
  CHECK_EQ(bytes[6], uint8_t{0xAD});
  CHECK_EQ(bytes[7], uint8_t{0xDE});
}

void packets() {
  CHECK_EQ(kTypeResponse, uint8_t{0xD1});
  CHECK_EQ(kTypeVector, uint8_t{0xD2});
  CHECK_EQ(kTypeTrace, uint8_t{0xD3});
  CHECK_EQ(kResponseBytes, size_t{8});
  CHECK_EQ(kPacketHeadBytes, size_t{4});

  // r64 block row: header and 8 vector words; verdict: header and four cut words
  CHECK_EQ(packet_bytes(9), size_t{40});
  CHECK_EQ(packet_bytes(kVerdictWords), size_t{24});
  CHECK_EQ(packet_bytes(kTraceWords), size_t{44});
  CHECK_EQ(kTraceWords, size_t{10});

  CHECK_EQ(static_cast<int>(kDone), 0);
  CHECK_EQ(static_cast<int>(kInReset), 1);
  CHECK_EQ(static_cast<int>(kNoRegister), 2);
  CHECK_EQ(static_cast<int>(kResetInFlight), 3);
}

void header_words() {
  // SEQ 0xAB, F 1, row 67, GEN 12, VALID, BROKEN, LOST 0x37
  uint32_t row = 0xABu << 24 | 1u << 23 | 67u << 16 | 0xCu << 12 | 1u << 11 | 1u << 9 | 0x37u;
  CHECK_EQ(header_seq(row), 0xAB);
  CHECK_EQ(header_parity(row), 1);
  CHECK_EQ(header_row(row), 67);
  CHECK_EQ(header_generation(row), 12);
  CHECK_TRUE(header_valid(row));
  CHECK_FALSE(header_single(row));
  CHECK_TRUE(header_broken(row));
  CHECK_FALSE(header_noref(row));
  CHECK_EQ(header_lost(row), 0x37);

  // verdict of field SEQ 0 with F 0: row 127, SINGLE zero, NOREF
  uint32_t verdict = 127u << 16 | 1u << 8;
  CHECK_EQ(header_row(verdict), kVerdictRow);
  CHECK_EQ(header_seq(verdict), 0);
  CHECK_EQ(header_parity(verdict), 0);
  CHECK_TRUE(header_noref(verdict));
  CHECK_FALSE(header_valid(verdict));

  // SINGLE alone and LOST saturated
  uint32_t single = 1u << 10 | 0xFFu;
  CHECK_TRUE(header_single(single));
  CHECK_FALSE(header_broken(single));
  CHECK_EQ(header_lost(single), 255);
}

void verdict_words() {
  CHECK_EQ(kVerdictWords, size_t{5});
  CHECK_EQ(kCutWord, size_t{1});
  CHECK_EQ(kPreviousWord, size_t{2});
  CHECK_EQ(kBaseWord, size_t{3});
  CHECK_EQ(kSettingsWord, size_t{4});

  // One bit at a time
  CHECK_TRUE(cut_decided(0x80000000u));
  CHECK_FALSE(cut_flagged(0x80000000u));
  CHECK_FALSE(cut_has_figure(0x80000000u));
  CHECK_EQ(cut_figure(0x80000000u), 0u);
  CHECK_TRUE(cut_flagged(0x40000000u));
  CHECK_FALSE(cut_decided(0x40000000u));
  CHECK_TRUE(cut_has_figure(0x20000000u));
  CHECK_FALSE(cut_flagged(0x20000000u));
  CHECK_EQ(cut_figure(0x10000000u), 0u);
  CHECK_EQ(cut_figure(0x00000001u), 1u);
  CHECK_EQ(cut_figure(0x0FFFFFFFu), 0x0FFFFFFFu);

  // Cut word of a flagged field with a figure that uses bit 27
  uint32_t cut = 0xE8279040u;
  CHECK_TRUE(cut_decided(cut));
  CHECK_TRUE(cut_flagged(cut));
  CHECK_TRUE(cut_has_figure(cut));
  CHECK_EQ(cut_figure(cut), 136810560u);

  // The previous word of field n+1 is the cut word of field n with bit 31 clear
  CHECK_EQ(carried_word(cut), 0x68279040u);
  CHECK_EQ(carried_word(0xA0000028u), 0x20000028u);
  CHECK_EQ(carried_word(0x20000028u), 0x20000028u);
  CHECK_EQ(carried_word(0u), 0u);
  CHECK_FALSE(cut_decided(carried_word(0xFFFFFFFFu)));

  // Base word: FIGURE in bit 29 and Q in bits 27:0, as in the other words
  uint32_t base = 0x28279040u;
  CHECK_TRUE(cut_has_figure(base));
  CHECK_FALSE(cut_flagged(base));
  CHECK_FALSE(cut_decided(base));
  CHECK_EQ(cut_figure(base), 136810560u);
  CHECK_FALSE(cut_has_figure(0x0FFFFFFFu));
  CHECK_EQ(cut_figure(0x20000000u), 0u);

  // Settings word: CUT_CTRL with its reset value 0x040D3001
  uint32_t reset = 0x040D3001u;
  CHECK_TRUE(cut_enable(reset));
  CHECK_EQ(cut_ratio(reset), 48);
  CHECK_EQ(cut_fallback(reset), 13);
  CHECK_EQ(cut_floor(reset), 4);
  CHECK_FALSE(cut_enable(0xFFFFFFFEu));
  CHECK_EQ(cut_ratio(0x0000FF00u), 255);
  CHECK_EQ(cut_fallback(0x0000FF00u), 0);
  CHECK_EQ(cut_fallback(0x00FF0000u), 255);
  CHECK_EQ(cut_floor(0x00FF0000u), 0);
  CHECK_EQ(cut_floor(0xFF000000u), 255);
  CHECK_EQ(cut_ratio(0xFF000000u), 0);
  CHECK_TRUE(cut_enable(0x00000001u));
}

void vector_words() {
  // VX -64, VY +32, cost 16383, single reference
  uint32_t word = 1u << 31 | 1u << 30 | 0xC0u << 22 | 0x20u << 14 | 0x3FFFu;
  CHECK_TRUE(vector_valid(word));
  CHECK_TRUE(vector_single(word));
  CHECK_EQ(vector_vx(word), -64);
  CHECK_EQ(vector_vy(word), 32);
  CHECK_EQ(vector_cost(word), 16383);

  // VX +63, VY -32, cost 5
  word = 1u << 31 | 0x3Fu << 22 | 0xE0u << 14 | 5u;
  CHECK_FALSE(vector_single(word));
  CHECK_EQ(vector_vx(word), 63);
  CHECK_EQ(vector_vy(word), -32);
  CHECK_EQ(vector_cost(word), 5);

  CHECK_FALSE(vector_valid(0u));
}

void trace_words() {
  uint32_t word = 1u << 31 | 101u << 16 | 100u;
  CHECK_EQ(trace_index(word), 100);
  CHECK_EQ(trace_entries(word), 101);
  CHECK_TRUE(trace_last(word));
  CHECK_FALSE(trace_early_end(word));

  uint32_t full = 512u << 16 | 511u;
  CHECK_EQ(trace_entries(full), 512);
  CHECK_EQ(trace_index(full), 511);
  CHECK_FALSE(trace_last(full));

  uint32_t closing = 3u << 30 | 40u << 16;
  CHECK_TRUE(trace_early_end(closing));
  CHECK_TRUE(trace_last(closing));
}

void registers() {
  CHECK_EQ(kDesignId, 0x4D450002u);
  CHECK_EQ(static_cast<int>(kId), 0x0000);
  CHECK_EQ(static_cast<int>(kSoftReset), 0x0004);
  CHECK_EQ(static_cast<int>(kResetStatus), 0x0008);
  CHECK_EQ(static_cast<int>(kStreamCtrl), 0x000C);
  CHECK_EQ(static_cast<int>(kStreamStatus), 0x0010);
  CHECK_EQ(static_cast<int>(kSdramPhase), 0x0014);

  CHECK_EQ(static_cast<int>(kCoreCtrl), 0x1000);
  CHECK_EQ(static_cast<int>(kCoreStatus), 0x1004);
  CHECK_EQ(static_cast<int>(kRasterSamples), 0x1010);
  CHECK_EQ(static_cast<int>(kRasterLines), 0x1014);
  CHECK_EQ(static_cast<int>(kRasterField0), 0x1018);
  CHECK_EQ(static_cast<int>(kRasterField1), 0x101C);
  CHECK_EQ(static_cast<int>(kSettingsApply), 0x1020);
  CHECK_EQ(static_cast<int>(kPenaltyLo), 0x1030);
  CHECK_EQ(static_cast<int>(kPenaltyHi), 0x1034);
  CHECK_EQ(static_cast<int>(kCoefAddr), 0x1040);
  CHECK_EQ(static_cast<int>(kCoefData), 0x1044);
  CHECK_EQ(static_cast<int>(kCoefCommit), 0x1048);
  CHECK_EQ(static_cast<int>(kCutBase), 0x104C);
  CHECK_EQ(static_cast<int>(kCutCtrl), 0x1050);
  CHECK_EQ(static_cast<int>(kCutCount), 0x1054);
  CHECK_EQ(static_cast<int>(kCutFigure), 0x1058);
  CHECK_EQ(static_cast<int>(kCutPrevious), 0x105C);
  CHECK_EQ(static_cast<int>(kFieldCount), 0x1060);
  CHECK_EQ(static_cast<int>(kRasterErrors), 0x1064);
  CHECK_EQ(static_cast<int>(kBlockCycles), 0x1068);
  CHECK_EQ(static_cast<int>(kFieldMargin), 0x106C);
  CHECK_EQ(static_cast<int>(kWatchdogCount), 0x1070);
  CHECK_EQ(static_cast<int>(kWatchdogBound), 0x1074);
  CHECK_EQ(static_cast<int>(kFieldSlots), 0x1078);
  CHECK_EQ(static_cast<int>(kTraceCtrl), 0x1080);
  CHECK_EQ(static_cast<int>(kTraceStatus), 0x1084);
  CHECK_EQ(static_cast<int>(kTracePosition), 0x1088);
  CHECK_EQ(static_cast<int>(kTraceCount), 0x108C);
  CHECK_EQ(static_cast<int>(kTraceEvents), 0x1090);
  CHECK_EQ(static_cast<int>(kTraceMask0), 0x10A0);
  CHECK_EQ(static_cast<int>(kTraceValue0), 0x10C0);
  CHECK_EQ(static_cast<int>(kMemAddr), 0x2000);
  CHECK_EQ(static_cast<int>(kMemData), 0x2004);
  CHECK_EQ(static_cast<int>(kRingStatus), 0x2008);

  CHECK_EQ(kEstimateEnable, 0x1u);
  CHECK_EQ(kForceSingle, 0x2u);
  CHECK_EQ(kFreezeRing, 0x4u);

  CHECK_EQ(static_cast<int>(kCoreInReset), 0);
  CHECK_EQ(static_cast<int>(kSdramInReset), 1);
  CHECK_EQ(static_cast<int>(kVideoInReset), 2);
  CHECK_EQ(static_cast<int>(kMainPllLocked), 3);
  CHECK_EQ(static_cast<int>(kVideoClockPresent), 4);
  CHECK_EQ(static_cast<int>(kUsbPllLocked), 5);
  CHECK_EQ(static_cast<int>(kMainPllUnlockSeen), 8);
  CHECK_EQ(static_cast<int>(kVideoClockLossSeen), 9);
  CHECK_EQ(static_cast<int>(kCoreResetSeen), 10);
  CHECK_EQ(static_cast<int>(kSdramResetSeen), 11);
  CHECK_EQ(static_cast<int>(kUsbClockLossSeen), 12);
}

void body() {
  requests();
  packets();
  header_words();
  verdict_words();
  vector_words();
  trace_words();
  registers();
}

}  // namespace

int main(int argc, char** argv) { return spec::finish("spec_protocol", argc, argv, body); }
