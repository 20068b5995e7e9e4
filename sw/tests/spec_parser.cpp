// Device stream parser of the host library against the device packets of the interface note.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <regex>
#include <string>
#include <vector>

#include "me_host.h"
#include "spec_check.h"

namespace {

using Bytes = std::vector<uint8_t>;

bool verbose = std::getenv("SPEC_VERBOSE") != nullptr;

void put_word(Bytes& out, uint32_t word) {
  for (int i = 0; i < 4; ++i)
    out.push_back(static_cast<uint8_t>(word >> (8 * i)));
}

Bytes response(uint8_t tag, uint8_t status, uint32_t data, uint8_t reserved = 0) {
  Bytes out = {meproto::kTypeResponse, tag, status, reserved};
  put_word(out, data);
  return out;
}

Bytes packet(uint8_t type, const std::vector<uint32_t>& words, uint8_t reserved = 0, int count = -1) {
  size_t n = count < 0 ? words.size() : static_cast<size_t>(count);
  Bytes out = {type, reserved, static_cast<uint8_t>(n), static_cast<uint8_t>(n >> 8)};
  for (uint32_t word : words)
    put_word(out, word);
  return out;
}

Bytes join(const std::vector<Bytes>& parts) {
  Bytes out;
  for (const auto& part : parts)
    out.insert(out.end(), part.begin(), part.end());
  return out;
}

// The message names the offset in decimal or in hex
bool names_offset(const std::string& message, uint64_t offset) {
  char hex[24];
  std::snprintf(hex, sizeof hex, "0x%llx", static_cast<unsigned long long>(offset));
  std::regex decimal("(^|[^0-9a-fA-Fx])" + std::to_string(offset) + "([^0-9]|$)");
  std::string lower = message;
  for (auto& c : lower)
    c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
  return std::regex_search(message, decimal) || lower.find(hex) != std::string::npos;
}

// A vector row of r64: header and 8 words
std::vector<uint32_t> row_words(uint32_t seq, uint32_t row) {
  std::vector<uint32_t> words = {seq << 24 | row << 16 | 1u << 11};
  for (uint32_t block = 0; block < 8; ++block)
    words.push_back(0x80000000u | block << 22 | (row * 8 + block));
  return words;
}

// Verdict of field SEQ 0x42, flagged: S 364 against P 120, base 120 kept
// from field SEQ 0x41
const std::vector<uint32_t> kVerdict = {0x42u << 24 | 127u << 16 | 1u << 11, 0xE000016Cu, 0x20000078u, 0x20000078u,
                                        0x040D3001u};

// WELL-FORMED STREAMS
void responses_and_packets() {
  std::vector<uint32_t> row = row_words(0x42, 1);
  std::vector<uint32_t> trace(10);
  for (int i = 0; i < 10; ++i)
    trace[i] = i == 0 ? (1u << 31 | 1u << 16) : 0x01010101u * static_cast<uint32_t>(i);
  Bytes stream = join({response(7, 0, 0x4D450002u), packet(meproto::kTypeVector, row),
                       response(8, 2, 0), packet(meproto::kTypeVector, kVerdict),
                       packet(meproto::kTypeTrace, trace), packet(meproto::kTypeTrace, {1u << 31}),
                       response(9, 3, 0)});

  mehost::StreamParser parser;
  parser.push(stream.data(), stream.size());
  CHECK_FALSE(parser.failed());
  CHECK_TRUE(parser.idle());
  CHECK_EQ(parser.offset(), static_cast<uint64_t>(stream.size()));
  CHECK_EQ(parser.responses.size(), size_t{3});
  CHECK_EQ(parser.packets.size(), size_t{4});
  if (parser.responses.size() != 3 || parser.packets.size() != 4)
    return;

  CHECK_EQ(parser.responses[0].tag, 7);
  CHECK_EQ(parser.responses[0].status, 0);
  CHECK_EQ(parser.responses[0].data, 0x4D450002u);
  CHECK_EQ(parser.responses[0].offset, uint64_t{0});
  CHECK_EQ(parser.responses[1].tag, 8);
  CHECK_EQ(parser.responses[1].status, 2);
  CHECK_EQ(parser.responses[1].offset, uint64_t{48});
  CHECK_EQ(parser.responses[2].tag, 9);
  CHECK_EQ(parser.responses[2].status, 3);
  CHECK_EQ(parser.responses[2].offset, uint64_t{56 + 24 + 44 + 8});

  const auto& vector = parser.packets[0];
  CHECK_EQ(vector.type, static_cast<int>(meproto::kTypeVector));
  CHECK_EQ(vector.offset, uint64_t{8});
  CHECK_EQ(vector.words.size(), size_t{9});
  CHECK_EQ(vector.words.at(0), row[0]);
  CHECK_EQ(vector.words.at(8), row[8]);
  CHECK_EQ(parser.packets[1].offset, uint64_t{56});

  // The verdict and its four cut words, decoded
  const auto& verdict = parser.packets[1];
  CHECK_EQ(verdict.words.size(), meproto::kVerdictWords);
  if (verdict.words.size() == meproto::kVerdictWords) {
    CHECK_EQ(meproto::header_row(verdict.words[0]), meproto::kVerdictRow);
    CHECK_EQ(verdict.words[meproto::kCutWord], 0xE000016Cu);
    CHECK_EQ(verdict.words[meproto::kPreviousWord], 0x20000078u);
    CHECK_EQ(verdict.words[meproto::kBaseWord], 0x20000078u);
    CHECK_EQ(verdict.words[meproto::kSettingsWord], 0x040D3001u);
    CHECK_TRUE(meproto::cut_has_figure(verdict.words[meproto::kBaseWord]));
    CHECK_EQ(meproto::cut_figure(verdict.words[meproto::kBaseWord]), 120u);
    CHECK_TRUE(meproto::cut_decided(verdict.words[meproto::kCutWord]));
    CHECK_TRUE(meproto::cut_flagged(verdict.words[meproto::kCutWord]));
    CHECK_EQ(meproto::cut_figure(verdict.words[meproto::kCutWord]), 364u);
    CHECK_FALSE(meproto::cut_flagged(verdict.words[meproto::kPreviousWord]));
    CHECK_EQ(meproto::cut_figure(verdict.words[meproto::kPreviousWord]), 120u);
    CHECK_EQ(meproto::cut_ratio(verdict.words[meproto::kSettingsWord]), 48);
  }

  const auto& dump = parser.packets[2];
  CHECK_EQ(dump.type, static_cast<int>(meproto::kTypeTrace));
  CHECK_EQ(dump.offset, uint64_t{80});
  CHECK_EQ(dump.words.size(), meproto::kTraceWords);
  CHECK_EQ(dump.words.at(9), 0x09090909u);
  CHECK_EQ(parser.packets[3].words.size(), size_t{1});
  CHECK_TRUE(meproto::trace_last(parser.packets[3].words.at(0)));
}

void byte_by_byte() {
  Bytes stream = join({packet(meproto::kTypeVector, row_words(3, 0)), packet(meproto::kTypeVector, kVerdict),
                       response(0x11, 1, 0)});
  mehost::StreamParser parser;
  for (size_t i = 0; i < stream.size(); ++i) {
    parser.push(&stream[i], 1);
    if (i == 0 || i == 5 || i == 40 || i == 59)
      CHECK_FALSE(parser.idle());
  }
  CHECK_FALSE(parser.failed());
  CHECK_TRUE(parser.idle());
  CHECK_EQ(parser.packets.size(), size_t{2});
  CHECK_EQ(parser.responses.size(), size_t{1});
  if (parser.packets.size() == 2)
    CHECK_EQ(parser.packets[1].words.at(meproto::kSettingsWord), 0x040D3001u);
  if (parser.responses.size() == 1) {
    CHECK_EQ(parser.responses[0].tag, 0x11);
    CHECK_EQ(parser.responses[0].status, 1);
    CHECK_EQ(parser.responses[0].offset, uint64_t{64});
  }
}

void largest_vector_packet() {
  // 1,920 active samples: header and 240 words
  std::vector<uint32_t> words(241, 0x80000000u);
  Bytes stream = packet(meproto::kTypeVector, words);
  mehost::StreamParser parser;
  parser.push(stream.data(), stream.size());
  CHECK_FALSE(parser.failed());
  CHECK_EQ(parser.packets.size(), size_t{1});
}

// MALFORMED STREAMS
struct Fault {
  const char* name;
  Bytes bytes;
  uint64_t offset;              // offset of the malformed byte
};

// The offset of the malformed byte itself, or that of its item with the byte's index in it
bool names_byte(const std::string& message, uint64_t offset, uint64_t item) {
  if (names_offset(message, offset))
    return true;
  std::regex index("byte " + std::to_string(offset - item) + "([^0-9]|$)");
  return names_offset(message, item) && std::regex_search(message, index);
}

void malformed() {
  Bytes lead = response(1, 0, 0x12345678u);  // 8 bytes ahead of every fault
  std::vector<Fault> faults = {
      {"unknown type byte", {0x41, 0, 0, 0, 0, 0, 0, 0}, 8},
      {"response reserved byte", response(2, 0, 0, 0x5A), 11},
      {"response status 4", response(2, 4, 0), 10},
      {"vector reserved byte", packet(meproto::kTypeVector, row_words(1, 0), 0x01), 9},
      {"vector word count 0", packet(meproto::kTypeVector, {}, 0, 0), 10},
      {"vector word count 243", packet(meproto::kTypeVector, {}, 0, 243), 10},
      {"trace word count 5", packet(meproto::kTypeTrace, {0, 0, 0, 0, 0}), 10},
      {"trace word count 11", packet(meproto::kTypeTrace, std::vector<uint32_t>(11, 0)), 10},
      {"trace reserved byte", packet(meproto::kTypeTrace, {1u << 31}, 0x80), 9},
  };
  for (const auto& fault : faults) {
    Bytes stream = join({lead, fault.bytes, response(3, 0, 0)});
    mehost::StreamParser parser;
    parser.push(stream.data(), stream.size());
    CHECK_TRUE(parser.failed());
    CHECK_EQ(parser.responses.size(), size_t{1});
    CHECK_TRUE(names_byte(parser.message(), fault.offset, 8));
    if (!spec::state().quiet && (verbose || !parser.failed() || !names_byte(parser.message(), fault.offset, 8)))
      std::printf("  %s at offset %llu: '%s'\n", fault.name, static_cast<unsigned long long>(fault.offset),
                  parser.message().c_str());

    // nothing more is taken until the parser is resynchronized
    Bytes more = response(4, 0, 0);
    parser.push(more.data(), more.size());
    CHECK_EQ(parser.responses.size(), size_t{1});
  }
}

void resynchronize() {
  // a link reset in the middle of a vector packet, then a clean response
  Bytes stream = join({response(1, 0, 0), packet(meproto::kTypeVector, row_words(5, 2))});
  mehost::StreamParser parser;
  parser.push(stream.data(), 8 + 13);
  CHECK_FALSE(parser.idle());
  parser.resynchronize();
  CHECK_TRUE(parser.idle());
  CHECK_FALSE(parser.failed());
  CHECK_EQ(parser.resynchronizations(), 1);
  CHECK_EQ(parser.dropped_bytes(), uint64_t{13});

  Bytes after = response(0, 0, 0xCAFEF00Du);
  parser.push(after.data(), after.size());
  CHECK_FALSE(parser.failed());
  CHECK_EQ(parser.packets.size(), size_t{0});
  CHECK_EQ(parser.responses.size(), size_t{2});
  if (parser.responses.size() == 2) {
    CHECK_EQ(parser.responses[1].data, 0xCAFEF00Du);
    CHECK_EQ(parser.responses[1].offset, uint64_t{21});
  }

  // after a malformed byte, resynchronize clears the failure
  Bytes bad = {0x00};
  parser.push(bad.data(), bad.size());
  CHECK_TRUE(parser.failed());
  CHECK_TRUE(names_offset(parser.message(), 29));
  parser.resynchronize();
  CHECK_FALSE(parser.failed());
  parser.push(after.data(), after.size());
  CHECK_EQ(parser.responses.size(), size_t{3});
}

void body() {
  responses_and_packets();
  byte_by_byte();
  largest_vector_packet();
  malformed();
  resynchronize();
}

}  // namespace

int main(int argc, char** argv) { return spec::finish("spec_parser", argc, argv, body); }
