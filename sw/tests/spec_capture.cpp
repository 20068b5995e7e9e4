// Capture framing of mectl against the verdict packet of the interface note.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "me_model.h"
#include "me_protocol.h"
#include "me_transport.h"
#include "mectl.h"
#include "spec_check.h"

namespace {

bool verbose = std::getenv("SPEC_VERBOSE") != nullptr;

// Files go beside the program
std::string folder = ".";

// R64 RASTER
// 64 active samples and 24 active lines: 3 block rows of 8 blocks, B = 24
constexpr int kRows = 3;
constexpr int kColumns = 8;
constexpr uint32_t kSettings = 0x04083001u;

// One field of the stream: its verdict words after the header, and whether
// its rows are matched against field n-1 only
struct FieldPlan {
  int sequence;
  bool noref;
  bool single;
  uint32_t cut;
  uint32_t previous;
  uint32_t base;
  uint32_t settings = kSettings;
  size_t verdict_words = meproto::kVerdictWords;
  bool partial = false;           // starts at row 1, as a field whose start was missed
};

std::vector<uint32_t> header(const FieldPlan& field, int row, bool valid, bool single) {
  const uint32_t parity = static_cast<uint32_t>(field.sequence & 1);
  return {static_cast<uint32_t>(field.sequence & 0xFF) << 24 | parity << 23 | static_cast<uint32_t>(row) << 16 |
          (valid ? 1u << 11 : 0u) | (single ? 1u << 10 : 0u) | (field.noref ? 1u << 8 : 0u)};
}

std::vector<std::vector<uint32_t>> packets_of(const FieldPlan& field) {
  std::vector<std::vector<uint32_t>> packets;
  for (int row = field.partial ? 1 : 0; row < kRows; ++row) {
    std::vector<uint32_t> words = header(field, row, !field.noref, field.single);
    for (int block = 0; block < kColumns; ++block)
      words.push_back(field.noref ? 0u : 1u << 31 | (field.single ? 1u << 30 : 0u) | (100u + block));
    packets.push_back(words);
  }
  // Four words hold the earlier verdict, which had no base word
  std::vector<uint32_t> verdict = header(field, meproto::kVerdictRow, true, false);
  const std::vector<uint32_t> words = field.verdict_words == 4
                                          ? std::vector<uint32_t>{field.cut, field.previous, field.settings}
                                          : std::vector<uint32_t>{field.cut, field.previous, field.base, field.settings, 0u};
  for (uint32_t word : words)
    if (verdict.size() < field.verdict_words) verdict.push_back(word);
  packets.push_back(verdict);
  return packets;
}

// S of each field against the rule with RATIO 3 and FALLBACK 1/2: field 3
// is a cut (9,000 x 16 > 2,400 x 48), and field 4
// passes the fall-back test (5,000 x 16 > 9,000 x 8) but not the base test
// (5,000 x 16 < 2,400 x 48), so it is not flagged and its base is 2,400
std::vector<FieldPlan> clean_plan() {
  return {{0, true, false, 0x00000000u, 0x00000000u, 0x00000000u, kSettings, meproto::kVerdictWords, true},
          {1, false, true, 0x200007D0u, 0x00000000u, 0x00000000u},
          {2, false, false, 0xA0000960u, 0x200007D0u, 0x200007D0u},
          {3, false, false, 0xE0002328u, 0x20000960u, 0x20000960u},
          {4, false, true, 0xA0001388u, 0x60002328u, 0x20000960u},
          {5, false, false, 0xA0000C1Cu, 0x20001388u, 0x20001388u},
          {6, false, false, 0xA0000BEAu, 0x20000C1Cu, 0x20000C1Cu}};
}

// FAKE DEVICE
// Answers every register read from a map and sends one vector packet each
// 10 us of transport time, so that the capture sees a steady stream
class ScriptedDevice : public mehost::Transport {
 public:
  explicit ScriptedDevice(const std::vector<FieldPlan>& plan) {
    registers_[meproto::kId] = meproto::kDesignId;
    registers_[meproto::kCoreCtrl] = meproto::kEstimateEnable;
    registers_[meproto::kRasterSamples] = 400u | 64u << 16;
    registers_[meproto::kRasterLines] = 24u;
    registers_[meproto::kRasterField0] = 30u | 3u << 16;
    registers_[meproto::kRasterField1] = 31u | 3u << 16;
    registers_[meproto::kPenaltyLo] = 0x04080800u;
    registers_[meproto::kPenaltyHi] = 0x18001804u;
    registers_[meproto::kStreamCtrl] = 1u;
    registers_[meproto::kCutCtrl] = kSettings;
    for (const FieldPlan& field : plan)
      for (const auto& words : packets_of(field)) packets_.push_back(words);
  }

  std::string name() const override { return "scripted device"; }
  double now() const override { return now_; }

  void write(const uint8_t* data, size_t size) override {
    for (size_t i = 0; i < size; ++i) {
      request_.push_back(data[i]);
      if (request_.size() == meproto::kRequestBytes) {
        execute();
        request_.clear();
      }
    }
  }

  size_t read(uint8_t* data, size_t capacity, double timeout) override {
    if (output_.empty()) {
      const double step = timeout < 10e-6 ? timeout : 10e-6;
      now_ += step;
      if (!packets_.empty()) {
        packet_offsets.push_back(sent_);
        send_packet(packets_.front());
        packets_.pop_front();
      }
    }
    size_t count = 0;
    while (count < capacity && !output_.empty()) {
      data[count++] = output_.front();
      output_.pop_front();
      ++sent_;
    }
    return count;
  }

  // Stream offset of the type byte of every vector packet sent, in order
  std::vector<uint64_t> packet_offsets;

 private:
  void send_packet(const std::vector<uint32_t>& words) {
    output_.insert(output_.end(), {meproto::kTypeVector, 0, static_cast<uint8_t>(words.size()),
                                   static_cast<uint8_t>(words.size() >> 8)});
    for (uint32_t word : words)
      for (int k = 0; k < 4; ++k) output_.push_back(static_cast<uint8_t>(word >> (8 * k)));
  }

  void execute() {
    const bool write = request_[0] == meproto::kOpWrite;
    const uint16_t address = static_cast<uint16_t>(request_[2] | request_[3] << 8);
    const uint32_t data = request_[4] | request_[5] << 8 | request_[6] << 16 | static_cast<uint32_t>(request_[7]) << 24;
    if (write) registers_[address] = data;
    const uint32_t value = write ? 0u : registers_[address];
    output_.insert(output_.end(), {meproto::kTypeResponse, request_[1], 0, 0, static_cast<uint8_t>(value),
                                   static_cast<uint8_t>(value >> 8), static_cast<uint8_t>(value >> 16),
                                   static_cast<uint8_t>(value >> 24)});
  }

  std::map<uint16_t, uint32_t> registers_;
  std::deque<std::vector<uint32_t>> packets_;
  std::vector<uint8_t> request_;
  std::deque<uint8_t> output_;
  uint64_t sent_ = 0;
  double now_ = 0;
};

// mectl owns the transport it opens, and the test keeps the device
class Proxy : public mehost::Transport {
 public:
  explicit Proxy(ScriptedDevice& device) : device_(device) {}
  std::string name() const override { return device_.name(); }
  double now() const override { return device_.now(); }
  void write(const uint8_t* data, size_t size) override { device_.write(data, size); }
  size_t read(uint8_t* data, size_t capacity, double timeout) override { return device_.read(data, capacity, timeout); }

 private:
  ScriptedDevice& device_;
};

struct Outcome {
  int status = -1;
  std::string output;
  std::vector<uint64_t> offsets;
};

Outcome capture(const std::vector<FieldPlan>& plan, const std::vector<std::string>& words) {
  std::vector<std::string> storage = {"mectl"};
  storage.insert(storage.end(), words.begin(), words.end());
  std::vector<char*> argv;
  for (std::string& word : storage) argv.push_back(word.data());
  argv.push_back(nullptr);

  ScriptedDevice device(plan);
  auto opener = [&](const std::string&, const std::string&, std::string&) -> std::unique_ptr<mehost::Transport> {
    return std::make_unique<Proxy>(device);
  };
  std::ostringstream text;
  std::streambuf* saved = std::cout.rdbuf(text.rdbuf());
  Outcome outcome;
  outcome.status = mectl::run(static_cast<int>(argv.size()) - 1, argv.data(), opener);
  std::cout.rdbuf(saved);
  outcome.output = text.str();
  outcome.offsets = device.packet_offsets;
  if (verbose && !spec::state().quiet) std::cout << outcome.output;
  return outcome;
}

// Index of the verdict of field k of the plan among its packets
size_t verdict_index(const std::vector<FieldPlan>& plan, size_t field) {
  size_t index = 0;
  for (size_t k = 0; k <= field; ++k) index += plan[k].partial ? kRows : kRows + 1;
  return index - 1;
}

std::string offset_of(const Outcome& outcome, size_t packet) {
  return packet < outcome.offsets.size() ? std::to_string(outcome.offsets[packet]) : "not sent";
}

std::vector<std::vector<std::string>> table_lines(const std::string& path) {
  std::vector<std::vector<std::string>> lines;
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::vector<std::string> cells;
    std::string cell;
    while (fields >> cell) cells.push_back(cell);
    if (!cells.empty()) lines.push_back(cells);
  }
  return lines;
}

// CLEAN STREAM
void clean() {
  const std::string packets = folder + "/spec_capture_clean.packets";
  const std::string table = folder + "/spec_capture_clean.fields";
  std::remove(packets.c_str());
  std::remove(table.c_str());
  Outcome outcome = capture(clean_plan(), {"capture", "4", packets, "--fields", table});
  CHECK_EQ(outcome.status, 0);
  CHECK_CONTAINS(outcome.output, "capture ok");

  // Verdict lines of the packet file carry all five words
  std::vector<uint32_t> verdicts;
  try {
    for (const me::Packet& packet : me::read_packets(packets))
      if (!packet.words.empty() && meproto::header_row(packet.words[0]) == meproto::kVerdictRow)
        verdicts.insert(verdicts.end(), packet.words.begin(), packet.words.end());
  } catch (const std::exception&) {
  }
  CHECK_EQ(verdicts.size(), size_t{20});
  const std::vector<uint32_t> cut_words = {0xA0001388u, 0x60002328u, 0x20000960u, kSettings};
  bool found = false;
  for (size_t k = 0; k + 4 < verdicts.size(); k += 5)
    if (meproto::header_seq(verdicts[k]) == 4)
      found = std::vector<uint32_t>(verdicts.begin() + k + 1, verdicts.begin() + k + 5) == cut_words;
  CHECK_TRUE(found);

  // Field table: a header line naming the columns, as a comment or not, then one line a field
  const std::vector<std::string> columns = {"seq",      "parity", "gen",          "valid",
                                            "broken",   "noref",  "decided",      "cut",
                                            "figure",   "s",      "previous_cut", "previous_figure",
                                            "p",        "base_figure", "q",        "settings"};
  std::vector<std::vector<std::string>> lines = table_lines(table);
  if (!lines.empty() && !lines[0].empty() && lines[0][0] == "#") lines[0].erase(lines[0].begin());
  CHECK_EQ(lines.size(), size_t{5});
  CHECK_TRUE(!lines.empty() && lines[0] == columns);
  std::vector<std::string> cut_field;
  std::vector<std::string> fall_back;
  for (const auto& line : lines) {
    if (!line.empty() && line[0] == "3") cut_field = line;
    if (!line.empty() && line[0] == "4") fall_back = line;
  }
  const std::vector<std::string> cut_expected = {"3", "1", "0", "1", "0", "0", "1", "1", "1", "9000", "0", "1", "2400", "1", "2400"};
  const std::vector<std::string> fall_back_expected = {"4", "0", "0", "1", "0", "0", "1", "0", "1", "5000", "1", "1", "9000", "1", "2400"};
  CHECK_TRUE(cut_field.size() == columns.size() &&
             std::vector<std::string>(cut_field.begin(), cut_field.end() - 1) == cut_expected);
  CHECK_TRUE(fall_back.size() == columns.size() &&
             std::vector<std::string>(fall_back.begin(), fall_back.end() - 1) == fall_back_expected);
  CHECK_CONTAINS(cut_field.empty() ? std::string() : cut_field.back(), "4083001");
}

// MALFORMED VERDICTS
// Each fault sits in the verdict of field 3 or 4, which every capture of
// four fields from the next row 0 takes
struct Fault {
  const char* name;
  size_t field;
  void (*change)(FieldPlan& field);
};

void malformed() {
  const std::vector<Fault> faults = {
      {"verdict of the earlier length, four words", 3, [](FieldPlan& field) { field.verdict_words = 4; }},
      {"verdict of the old length, header only", 3, [](FieldPlan& field) { field.verdict_words = 1; }},
      {"verdict of two words", 3, [](FieldPlan& field) { field.verdict_words = 2; }},
      {"previous word not the cut word before", 3, [](FieldPlan& field) { field.previous = 0x20000961u; }},
      {"CUT set where the ratio test fails", 3, [](FieldPlan& field) { field.cut = 0xE0000960u; }},
      {"DECIDED clear with two figures and the enable", 3, [](FieldPlan& field) { field.cut = 0x20002328u; }},
      {"bit 28 of the cut word set", 3, [](FieldPlan& field) { field.cut = 0xF0002328u; }},
      {"base word kept after an unflagged field", 3, [](FieldPlan& field) { field.base = 0x200007D0u; }},
      {"bit 30 of the base word set", 3, [](FieldPlan& field) { field.base = 0x60000960u; }},
      {"bit 28 of the base word set", 3, [](FieldPlan& field) { field.base = 0x30000960u; }},
      {"base word updated on a flagged field", 4, [](FieldPlan& field) { field.base = 0x20002328u; }},
      {"CUT set by the fall-back test alone", 4, [](FieldPlan& field) { field.cut = 0xE0001388u; }},
  };
  for (const Fault& fault : faults) {
    std::vector<FieldPlan> plan = clean_plan();
    fault.change(plan[fault.field]);
    Outcome outcome = capture(plan, {"capture", "4", folder + "/spec_capture_fault.packets"});
    CHECK_EQ(outcome.status, 1);
    CHECK_CONTAINS(outcome.output, "capture FAIL");
    const std::string offset = offset_of(outcome, verdict_index(plan, fault.field));
    CHECK_CONTAINS(outcome.output, offset);
    if (!spec::state().quiet && (verbose || outcome.output.find(offset) == std::string::npos))
      std::printf("  %s at offset %s: %s", fault.name, offset.c_str(), outcome.output.c_str());
  }
}

void body() {
  clean();
  malformed();
}

}  // namespace

int main(int argc, char** argv) {
  const std::string program = argv[0];
  const size_t slash = program.rfind('/');
  if (slash != std::string::npos) folder = program.substr(0, slash);
  return spec::finish("spec_capture", argc, argv, body);
}
