#include "mectl.h"

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <fstream>
#include <iostream>
#include <optional>
#include <sstream>
#include <vector>

#include "me_check.h"
#include "me_host.h"
#include "me_model.h"
#include "me_protocol.h"

namespace mectl {

namespace {

using mehost::Access;
using mehost::Device;
using mehost::DevicePacket;
using mehost::hex;
using mehost::Response;

// Command failure: printed as "<cmd> FAIL <reason>", the next command still runs
struct Failure {
  std::string reason;
};

// Usage error: nothing runs, exit status 2
struct Usage {
  std::string reason;
};

[[noreturn]] void fail(const std::string& reason) { throw Failure{reason}; }

// NUMBERS
bool parse_integer(const std::string& text, long long& value) {
  if (text.empty())
    return false;
  errno = 0;
  char* end = nullptr;
  value = std::strtoll(text.c_str(), &end, 0);
  return errno == 0 && end && *end == '\0';
}

long long integer(const std::string& text, const std::string& what, long long low, long long high) {
  long long value = 0;
  if (!parse_integer(text, value))
    throw Usage{what + " '" + text + "' is not a number"};
  if (value < low || value > high)
    throw Usage{what + " " + text + " outside " + std::to_string(low) + " to " + std::to_string(high)};
  return value;
}

double seconds(const std::string& text) {
  char* end = nullptr;
  errno = 0;
  const double value = std::strtod(text.c_str(), &end);
  if (text.empty() || errno != 0 || *end != '\0' || !(value >= 0) || value > 3600)
    throw Usage{"seconds '" + text + "' must be a number from 0 to 3600"};
  return value;
}

std::string signed_text(int value) {
  char text[16];
  std::snprintf(text, sizeof text, "%+d", value);
  return text;
}

std::string fixed(double value, int decimals = 3) {
  char text[32];
  std::snprintf(text, sizeof text, "%.*f", decimals, value);
  return text;
}

// RASTERS
struct Raster {
  std::string name;
  int samples = 0;
  int active = 0;
  int lines = 0;
  int field_lines[2] = {0, 0};
  int field_blank[2] = {0, 0};
};

const std::vector<Raster>& known_rasters() {
  static const std::vector<Raster> rasters = {
      {"1080i60", 2200, 1920, 540, {563, 562}, {20, 20}},
      {"1080i50", 2640, 1920, 540, {563, 562}, {20, 20}},
      {"r64", 400, 64, 24, {30, 31}, {4, 5}},
  };
  return rasters;
}

// Raster as programmed in the device registers
struct Geometry {
  int samples = 0;
  int width = 0;                  // active samples
  int height = 0;                 // active lines per field
  int field_lines[2] = {0, 0};
  int blocks() const { return width / 8; }
  int rows() const { return (height + 7) / 8; }
  int line_words() const { return width / 4; }
  // Nominal field period at 74.25 MHz
  double field_period() const {
    const int lines = field_lines[1] > 0 ? (field_lines[0] + field_lines[1]) / 2 : field_lines[0];
    return static_cast<double>(samples) * std::max(lines, 1) / 74.25e6;
  }
};

// SESSION
class Session {
 public:
  Session(Device& device, std::ostream* log) : device_(device), log_(log) {}

  Device& device() { return device_; }

  void say(const std::string& line) {
    std::cout << line << "\n";
    std::cout.flush();
    if (log_)
      *log_ << "[" << fixed(device_.now(), 6) << "] " << line << "\n";
  }
  void note(const std::string& line) {
    if (log_)
      *log_ << "[" << fixed(device_.now(), 6) << "] " << line << "\n";
  }

  uint32_t read(uint16_t address, const char* name) { return device_.read_ok(address, name); }
  void write(uint16_t address, uint32_t value, const char* name) { device_.write_ok(address, value, name); }

  Geometry geometry() {
    const std::vector<Response> answers = device_.run({{false, meproto::kRasterSamples, 0},
                                                       {false, meproto::kRasterLines, 0},
                                                       {false, meproto::kRasterField0, 0},
                                                       {false, meproto::kRasterField1, 0}});
    static const char* names[] = {"RASTER_SAMPLES", "RASTER_LINES", "RASTER_FIELD0", "RASTER_FIELD1"};
    for (size_t i = 0; i < answers.size(); ++i)
      if (answers[i].status != meproto::kDone)
        fail(std::string(names[i]) + " answered with status " + std::to_string(answers[i].status));
    Geometry g;
    g.samples = answers[0].data & 0xFFF;
    g.width = (answers[0].data >> 16) & 0xFFF;
    g.height = answers[1].data & 0x3FF;
    g.field_lines[0] = answers[2].data & 0x7FF;
    g.field_lines[1] = answers[3].data & 0x7FF;
    if (g.width < 8 || g.width > 1920 || g.width % 8 != 0 || g.height < 1 || g.height > 540)
      fail("raster registers hold " + std::to_string(g.width) + " x " + std::to_string(g.height) +
           ", not a raster the estimator takes");
    return g;
  }

  // Coefficient table loaded by coef-load in this run
  std::optional<me::CoefTable> coefficients;

 private:
  Device& device_;
  std::ostream* log_;
};

// VECTOR FIELDS
struct CapturedField {
  int sequence = 0;
  int parity = 0;
  int generation = 0;
  uint32_t verdict = 0;
  uint32_t cut_word = 0;
  uint32_t previous_word = 0;     // cut state carried into the field
  uint32_t base_word = 0;
  uint32_t settings_word = 0;     // CUT_CTRL as taken at the field change
  uint64_t offset = 0;            // stream offset of row 0
  std::vector<me::Packet> packets;  // rows, then the verdict
  bool rows_valid = true;         // every row VALID and not BROKEN
  bool verdict_good() const {
    return meproto::header_valid(verdict) && !meproto::header_broken(verdict);
  }
};

// Splits the vector stream into fields and stops at the first framing fault
class FieldCollector {
 public:
  explicit FieldCollector(const Geometry& geometry) : geometry_(geometry) {}

  // Takes queued packets; with stop, the rest stay queued from the first packet after which it holds
  void take(std::deque<DevicePacket>& queue, const std::function<bool()>& stop = nullptr) {
    while (!queue.empty()) {
      DevicePacket packet = std::move(queue.front());
      queue.pop_front();
      accept(packet);
      if (stop && stop())
        return;
    }
  }

  // SEQ of the field whose rows are arriving, -1 between fields
  int arriving() const { return in_field_ ? current_.sequence : -1; }

  std::string position() const {
    if (!in_field_)
      return started_ ? "between fields" : "waiting for row 0";
    return "field SEQ " + std::to_string(current_.sequence) + " at row " + std::to_string(next_row_);
  }

  std::vector<CapturedField> fields;
  int skipped = 0;                // packets of a field already in progress
  int lost_before = 0;            // LOST of the first header taken

 private:
  [[noreturn]] void violation(const DevicePacket& packet, const std::string& what) {
    fail("vector stream byte offset " + std::to_string(packet.offset) + ": " + what);
  }

  void accept(const DevicePacket& packet) {
    const uint32_t header = packet.words.front();
    const int row = meproto::header_row(header);
    const int sequence = meproto::header_seq(header);
    const size_t row_words = 1 + static_cast<size_t>(geometry_.blocks());
    bool first = false;

    // START
    if (!started_) {
      if (row != 0) {
        ++skipped;
        return;
      }
      started_ = true;
      first = true;
      lost_before = meproto::header_lost(header);
    }

    // ROW ORDER
    const std::string where = "SEQ " + std::to_string(sequence) + " row " + std::to_string(row);
    if (!in_field_) {
      if (row != 0)
        violation(packet, where + " where row 0 of a field was expected");
      if (have_last_ && sequence != ((last_sequence_ + 1) & 0xFF))
        violation(packet, "field SEQ " + std::to_string(sequence) + " follows SEQ " +
                              std::to_string(last_sequence_));
      current_ = CapturedField{};
      current_.sequence = sequence;
      current_.parity = meproto::header_parity(header);
      current_.generation = meproto::header_generation(header);
      current_.offset = packet.offset;
      in_field_ = true;
      next_row_ = 0;
    } else {
      const int expected = next_row_ < geometry_.rows() ? next_row_ : meproto::kVerdictRow;
      if (row != expected)
        violation(packet, where + " where row " + std::to_string(expected) + " of SEQ " +
                              std::to_string(current_.sequence) + " was expected");
      if (sequence != current_.sequence)
        violation(packet, where + " inside field SEQ " + std::to_string(current_.sequence));
    }
    if (meproto::header_parity(header) != current_.parity ||
        meproto::header_generation(header) != current_.generation)
      violation(packet, where + " changes PARITY or GEN inside the field");

    // FRAMING
    const bool verdict = row == meproto::kVerdictRow;
    const size_t expected_words = verdict ? meproto::kVerdictWords : row_words;
    if (packet.words.size() != expected_words)
      violation(packet, where + " has " + std::to_string(packet.words.size()) + " words, " +
                            std::to_string(expected_words) + " expected");
    if (!first && meproto::header_lost(header) != 0)
      violation(packet, where + " reports LOST=" + std::to_string(meproto::header_lost(header)) +
                            " packets dropped before it");

    // FLAGS
    const bool valid = meproto::header_valid(header);
    const bool single = meproto::header_single(header);
    if (valid && meproto::header_broken(header))
      violation(packet, where + " has VALID and BROKEN both set");
    if (verdict && single)
      violation(packet, where + " verdict has SINGLE set");
    if (!verdict) {
      if (valid && meproto::header_noref(header))
        violation(packet, where + " has VALID and NOREF both set");
      if (single && !valid)
        violation(packet, where + " has SINGLE without VALID");
      for (size_t i = 1; i < packet.words.size(); ++i) {
        const uint32_t word = packet.words[i];
        const bool good = valid ? (meproto::vector_valid(word) && meproto::vector_single(word) == single)
                                : word == 0;
        if (!good)
          violation(packet, where + " block " + std::to_string(i - 1) + " word " + hex(word) +
                                " does not match the row flags");
      }
      if (!valid || meproto::header_broken(header))
        current_.rows_valid = false;
    }

    current_.packets.push_back(me::Packet{packet.words});
    if (verdict) {
      check_cut_words(packet, where);
      current_.verdict = header;
      current_.cut_word = packet.words[meproto::kCutWord];
      current_.previous_word = packet.words[meproto::kPreviousWord];
      current_.base_word = packet.words[meproto::kBaseWord];
      current_.settings_word = packet.words[meproto::kSettingsWord];
      last_cut_word_ = current_.cut_word;
      last_base_word_ = current_.base_word;
      fields.push_back(std::move(current_));
      have_last_ = true;
      last_sequence_ = sequence;
      in_field_ = false;
    } else {
      ++next_row_;
    }
  }

  // The four words after the verdict header against the header, each other
  // and the verdict of the field before
  void check_cut_words(const DevicePacket& packet, const std::string& where) {
    const uint32_t header = packet.words[0];
    const uint32_t cut = packet.words[meproto::kCutWord];
    const uint32_t previous = packet.words[meproto::kPreviousWord];
    const uint32_t base = packet.words[meproto::kBaseWord];
    const uint32_t settings = packet.words[meproto::kSettingsWord];
    const std::string words = where + " cut word " + hex(cut) + " previous word " + hex(previous) + " base word " +
                              hex(base);

    // RESERVED BITS AND FIGURES
    if (((cut | previous | base) >> 28) & 1 || meproto::cut_decided(previous) || meproto::cut_decided(base) ||
        meproto::cut_flagged(base))
      violation(packet, words + " has bit 28, previous bit 31 or base bit 31 or 30 set");
    for (const uint32_t word : {cut, previous, base}) {
      if (!meproto::cut_has_figure(word) && meproto::cut_figure(word) != 0)
        violation(packet, words + " carries a figure with FIGURE clear");
      if (meproto::cut_flagged(word) && !meproto::cut_has_figure(word))
        violation(packet, words + " has CUT without FIGURE");
    }
    const bool gives_figure = meproto::header_valid(header) && !meproto::header_noref(header);
    if (meproto::cut_has_figure(cut) != gives_figure)
      violation(packet, words + (gives_figure ? " has FIGURE clear in a VALID field without NOREF"
                                              : " has FIGURE set in a field that is not VALID or has NOREF"));

    // DECISION
    const bool decided = meproto::cut_has_figure(cut) && meproto::cut_has_figure(previous) &&
                         meproto::cut_enable(settings);
    if (meproto::cut_decided(cut) != decided)
      violation(packet, words + " settings word " + hex(settings) + " has DECIDED " +
                            (decided ? "clear" : "set") + " against its figures and enable");
    // The floor test takes E, which no verdict word carries, so a decided
    // field that passes the ratio tests may have CUT either way.
    if (meproto::cut_flagged(cut) && !(decided && ratio_rule(cut, previous, base, settings)))
      violation(packet, words + " settings word " + hex(settings) + " has CUT set against the decision rule");

    // CARRIED STATE
    if (have_last_ && previous != meproto::carried_word(last_cut_word_))
      violation(packet, where + " previous word " + hex(previous) + " is not the cut word " + hex(last_cut_word_) +
                            " of SEQ " + std::to_string(last_sequence_) + " without DECIDED");
    const uint32_t carried_base = meproto::carried_base(last_cut_word_, last_base_word_);
    if (have_last_ && base != carried_base)
      violation(packet, where + " base word " + hex(base) + " is not " + hex(carried_base) + ", the base that SEQ " +
                            std::to_string(last_sequence_) + " carries with its cut word " + hex(last_cut_word_) +
                            " and base word " + hex(last_base_word_));
    if (!meproto::cut_flagged(previous) && base != previous)
      violation(packet, words + " has a base other than the figure carried from a field that was not flagged");
  }

  // 16 S against RATIO times P or, after a flagged field, against FALLBACK
  // times P and RATIO times the base Q
  bool ratio_rule(uint32_t cut, uint32_t previous, uint32_t base, uint32_t settings) const {
    const uint64_t figure = meproto::cut_figure(cut);
    const uint64_t carried = meproto::cut_figure(previous);
    const uint64_t ratio = meproto::cut_ratio(settings);
    if (!meproto::cut_flagged(previous))
      return 16 * figure > ratio * carried;
    return 16 * figure > static_cast<uint64_t>(meproto::cut_fallback(settings)) * carried &&
           16 * figure > ratio * meproto::cut_figure(base);
  }

  Geometry geometry_;
  bool started_ = false;
  bool in_field_ = false;
  CapturedField current_;
  int next_row_ = 0;
  bool have_last_ = false;
  int last_sequence_ = 0;
  uint32_t last_cut_word_ = 0;
  uint32_t last_base_word_ = 0;
};

// MEMORY READ-BACK
struct Span {
  uint32_t address;
  int words;
};

std::vector<uint32_t> read_memory(Session& session, const std::vector<Span>& spans) {
  std::vector<Access> accesses;
  for (const Span& span : spans) {
    accesses.push_back({true, meproto::kMemAddr, span.address});
    for (int i = 0; i < span.words; ++i)
      accesses.push_back({false, meproto::kMemData, 0});
  }
  const std::vector<Response> answers = session.device().run(accesses);

  std::vector<uint32_t> words;
  size_t index = 0;
  for (const Span& span : spans) {
    if (answers[index].status != meproto::kDone)
      fail("MEM_ADDR write of " + hex(span.address, 6) + " answered with status " +
           std::to_string(answers[index].status));
    ++index;
    for (int i = 0; i < span.words; ++i, ++index) {
      if (answers[index].status != meproto::kDone)
        fail("MEM_DATA read at word address " + hex(span.address + i, 6) + " answered with status " +
             std::to_string(answers[index].status) + " (" + mehost::status_name(answers[index].status) + ")");
      words.push_back(answers[index].data);
    }
  }
  return words;
}

// Luma of ring slot f, line after line, pixel 0 of a word in bits 7:0
std::vector<uint8_t> read_luma(Session& session, const Geometry& geometry, int slot) {
  std::vector<Span> spans;
  for (int line = 0; line < geometry.height; ++line)
    spans.push_back({mehost::field_line_address(slot, line), geometry.line_words()});
  const std::vector<uint32_t> words = read_memory(session, spans);
  std::vector<uint8_t> luma;
  luma.reserve(words.size() * 4);
  for (uint32_t word : words)
    for (int k = 0; k < 4; ++k)
      luma.push_back(static_cast<uint8_t>(word >> (8 * k)));
  return luma;
}

int field_index(const std::string& text) {
  if (text == "n")
    return 0;
  if (text == "n-1")
    return 1;
  if (text == "n-2")
    return 2;
  throw Usage{"field '" + text + "' must be n, n-1 or n-2"};
}

// CONTROL BITS
void set_core_ctrl_bit(Session& session, uint32_t bit, bool on) {
  const uint32_t value = session.read(meproto::kCoreCtrl, "CORE_CTRL");
  const uint32_t next = on ? (value | bit) : (value & ~bit);
  session.write(meproto::kCoreCtrl, next, "CORE_CTRL");
  const uint32_t back = session.read(meproto::kCoreCtrl, "CORE_CTRL");
  if ((back & 7) != (next & 7))
    fail("CORE_CTRL reads " + hex(back) + " after writing " + hex(next));
}

// Waits until SDRAM_PHASE shows the target applied and no step running
void apply_phase(Session& session, int target) {
  const int applied = static_cast<int8_t>(session.read(meproto::kSdramPhase, "SDRAM_PHASE") & 0xFF);
  const double trip = session.device().round_trip(meproto::kSdramPhase, static_cast<uint32_t>(target) & 0xFF,
                                                  "SDRAM_PHASE");

  // A step takes 1.12 us or more; 2 us a step covers the clk_ref crossing,
  // and the round trips cover the reads of a slow link
  const double timeout = 2e-6 * (std::abs(target - applied) + 2) + 50e-6 + 20 * trip;
  uint32_t value = 0;
  try {
    session.device().wait_until(
        [&] {
          value = session.read(meproto::kSdramPhase, "SDRAM_PHASE");
          return !((value >> 16) & 1) && static_cast<int8_t>(value & 0xFF) == target;
        },
        timeout, "SDRAM_PHASE at offset " + signed_text(target) + " with bit 16 clear", 1e-5);
  } catch (const mehost::Timeout& timeout_error) {
    fail(std::string(timeout_error.what()) + " (last read " + hex(value) + ", " + mehost::decode_sdram_phase(value) +
         ", from applied " + signed_text(applied) + ")");
  }
}

// COMMANDS
using Arguments = std::vector<std::string>;

std::string command_id(Session& session, const Arguments&) {
  const uint32_t id = session.read(meproto::kId, "ID");
  if (id != meproto::kDesignId)
    fail(hex(id) + " does not match the expected " + hex(meproto::kDesignId));
  return hex(id) + " matches";
}

std::string command_status(Session& session, const Arguments&) {
  struct Entry {
    const char* name;
    uint16_t address;
    std::string (*decode)(uint32_t);
  };
  static const Entry entries[] = {
      {"RESET_STATUS", meproto::kResetStatus, mehost::decode_reset_status},
      {"STREAM_STATUS", meproto::kStreamStatus, mehost::decode_stream_status},
      {"SDRAM_PHASE", meproto::kSdramPhase, mehost::decode_sdram_phase},
      {"CORE_CTRL", meproto::kCoreCtrl, mehost::decode_core_ctrl},
      {"CORE_STATUS", meproto::kCoreStatus, mehost::decode_core_status},
      {"FIELD_COUNT", meproto::kFieldCount, nullptr},
      {"RASTER_ERRORS", meproto::kRasterErrors, nullptr},
      {"BLOCK_CYCLES", meproto::kBlockCycles, mehost::decode_block_cycles},
      {"FIELD_MARGIN", meproto::kFieldMargin, nullptr},
      {"WATCHDOG_COUNT", meproto::kWatchdogCount, nullptr},
      {"WATCHDOG_BOUND", meproto::kWatchdogBound, nullptr},
      {"CUT_CTRL", meproto::kCutCtrl, mehost::decode_cut_settings},
      {"CUT_COUNT", meproto::kCutCount, nullptr},
      {"CUT_FIGURE", meproto::kCutFigure, mehost::decode_cut_word},
      {"CUT_PREVIOUS", meproto::kCutPrevious, mehost::decode_cut_word},
      {"CUT_BASE", meproto::kCutBase, mehost::decode_cut_word},
      {"FIELD_SLOTS", meproto::kFieldSlots, mehost::decode_field_slots},
      {"TRACE_STATUS", meproto::kTraceStatus, mehost::decode_trace_status},
      {"RING_STATUS", meproto::kRingStatus, mehost::decode_ring_status},
  };
  std::vector<Access> accesses;
  for (const Entry& entry : entries)
    accesses.push_back({false, entry.address, 0});
  const std::vector<Response> answers = session.device().run(accesses);

  int unanswered = 0;
  for (size_t i = 0; i < answers.size(); ++i) {
    const Entry& entry = entries[i];
    std::string line = "  " + std::string(entry.name) + " " + hex(entry.address, 4) + " ";
    if (answers[i].status != meproto::kDone) {
      ++unanswered;
      line += "status " + std::to_string(answers[i].status) + " (" + mehost::status_name(answers[i].status) + ")";
    } else {
      line += hex(answers[i].data);
      line += " " + (entry.decode ? entry.decode(answers[i].data) : std::to_string(answers[i].data));
    }
    session.say(line);
  }
  return std::to_string(answers.size()) + " registers, " + std::to_string(unanswered) +
         " answered with a status other than 0";
}

std::string command_read(Session& session, const Arguments& arguments) {
  const uint16_t address = static_cast<uint16_t>(integer(arguments[0], "address", 0, 0xFFFC));
  const Response response = session.device().read(address);
  if (response.status != meproto::kDone)
    fail(hex(address, 4) + " answered with status " + std::to_string(response.status) + " (" +
         mehost::status_name(response.status) + ")");
  return hex(address, 4) + " = " + hex(response.data);
}

std::string command_write(Session& session, const Arguments& arguments) {
  const uint16_t address = static_cast<uint16_t>(integer(arguments[0], "address", 0, 0xFFFC));
  const uint32_t value = static_cast<uint32_t>(integer(arguments[1], "value", -0x80000000LL, 0xFFFFFFFFLL));
  const int status = session.device().write(address, value);
  if (status != meproto::kDone)
    fail(hex(address, 4) + " answered with status " + std::to_string(status) + " (" + mehost::status_name(status) +
         ")");
  return hex(address, 4) + " = " + hex(value);
}

std::string command_raster(Session& session, const Arguments& arguments) {
  const std::string& name = arguments[0];
  // 1080p30 has 1,080 active lines, which RASTER_LINES (at most 540) cannot hold
  if (name == "1080p30")
    fail("1080p30 does not fit the raster registers (RASTER_LINES holds at most 540 lines of a field)");
  const Raster* raster = nullptr;
  for (const Raster& known : known_rasters())
    if (known.name == name)
      raster = &known;
  if (!raster)
    fail("no raster named '" + name + "'");

  const uint32_t samples = static_cast<uint32_t>(raster->samples | raster->active << 16);
  const uint32_t lines = static_cast<uint32_t>(raster->lines);
  const uint32_t field0 = static_cast<uint32_t>(raster->field_lines[0] | raster->field_blank[0] << 16);
  const uint32_t field1 = static_cast<uint32_t>(raster->field_lines[1] | raster->field_blank[1] << 16);
  const std::vector<Response> answers = session.device().run({
      {true, meproto::kRasterSamples, samples},
      {true, meproto::kRasterLines, lines},
      {true, meproto::kRasterField0, field0},
      {true, meproto::kRasterField1, field1},
      {true, meproto::kSettingsApply, 1},
      {false, meproto::kRasterSamples, 0},
      {false, meproto::kRasterLines, 0},
      {false, meproto::kRasterField0, 0},
      {false, meproto::kRasterField1, 0},
  });
  static const char* names[] = {"RASTER_SAMPLES", "RASTER_LINES", "RASTER_FIELD0", "RASTER_FIELD1",
                                "SETTINGS_APPLY"};
  for (size_t i = 0; i < answers.size(); ++i)
    if (answers[i].status != meproto::kDone)
      fail(std::string(names[i % 5]) + (i < 5 ? " write" : " read") + " answered with status " +
           std::to_string(answers[i].status));
  const uint32_t expected[] = {samples, lines, field0, field1};
  const uint32_t masks[] = {0x0FFF0FFF, 0x3FF, 0x07FF07FF, 0x07FF07FF};
  for (int i = 0; i < 4; ++i)
    if ((answers[5 + i].data & masks[i]) != expected[i])
      fail(std::string(names[i]) + " reads " + hex(answers[5 + i].data) + " after writing " + hex(expected[i]));
  return name + " samples " + std::to_string(raster->samples) + " active " + std::to_string(raster->active) +
         " lines " + std::to_string(raster->lines) + " applied";
}

// SDRAM PHASE
// Test region of the implementation note: columns 0 to 63 of row 4,095 in every bank
constexpr int kTestRow = 4095;
constexpr int kTestWords = 64;

bool memory_test(Session& session, uint32_t seed, std::string& detail) {
  Device& device = session.device();

  // Fresh controller initialization, so a mode register garbled at a bad phase is cleared
  session.write(meproto::kSoftReset, 1u << 1, "SOFT_RESET");
  device.wait_until(
      [&] { return !((session.read(meproto::kResetStatus, "RESET_STATUS") >> meproto::kSdramInReset) & 1); },
      0.05, "RESET_STATUS bit 1 clear after the SDRAM soft reset", 1e-4);

  // Pattern: even words pseudo-random, odd words the complement of the word before
  std::vector<uint32_t> pattern;
  uint32_t state = seed | 1u;
  for (int i = 0; i < 4 * kTestWords; i += 2) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern.push_back(state);
    pattern.push_back(~state);
  }

  std::vector<Access> accesses;
  for (int bank = 0; bank < 4; ++bank) {
    accesses.push_back({true, meproto::kMemAddr, mehost::sdram_address(bank, kTestRow, 0)});
    for (int i = 0; i < kTestWords; ++i)
      accesses.push_back({true, meproto::kMemData, pattern[bank * kTestWords + i]});
  }
  for (int bank = 0; bank < 4; ++bank) {
    accesses.push_back({true, meproto::kMemAddr, mehost::sdram_address(bank, kTestRow, 0)});
    for (int i = 0; i < kTestWords; ++i)
      accesses.push_back({false, meproto::kMemData, 0});
  }
  const std::vector<Response> answers = device.run(accesses);

  for (size_t i = 0; i < answers.size(); ++i)
    if (answers[i].status != meproto::kDone) {
      detail = "access " + std::to_string(i) + " answered with status " + std::to_string(answers[i].status);
      return false;
    }
  const size_t reads = answers.size() / 2;
  for (int bank = 0; bank < 4; ++bank)
    for (int i = 0; i < kTestWords; ++i) {
      const uint32_t got = answers[reads + bank * (kTestWords + 1) + 1 + i].data;
      const uint32_t want = pattern[bank * kTestWords + i];
      if (got != want) {
        detail = "word " + hex(mehost::sdram_address(bank, kTestRow, i), 6) + " read " + hex(got) + " wrote " +
                 hex(want);
        return false;
      }
    }
  return true;
}

std::string command_phase_sweep(Session& session, const Arguments& arguments) {
  int from = -24, to = 23;
  for (size_t i = 0; i + 1 < arguments.size(); i += 2) {
    const int value = static_cast<int>(integer(arguments[i + 1], arguments[i], -24, 23));
    (arguments[i] == "--from" ? from : to) = value;
  }
  if (from > to)
    throw Usage{"--from " + std::to_string(from) + " is above --to " + std::to_string(to)};

  std::string map;
  for (int phase = from; phase <= to; ++phase) {
    apply_phase(session, phase);
    std::string detail;
    const bool pass = memory_test(session, 0x9E3779B9u * static_cast<uint32_t>(phase + 100), detail);
    session.note("phase " + signed_text(phase) + (pass ? " pass" : " fail: " + detail));
    map += pass ? '+' : '.';
  }
  session.say("  map " + signed_text(from) + ".." + signed_text(to) + " " + map);

  // WIDEST WINDOW
  // Only a sweep of one whole period (48 offsets) wraps from +23 to -24.
  const int count = to - from + 1;
  const bool wraps = count == 48;
  int best_start = -1, best_length = 0;
  for (int start = 0; start < count; ++start) {
    if (map[start] != '+')
      continue;
    if (wraps ? map[(start + count - 1) % count] == '+' && map.find('.') != std::string::npos
              : start > 0 && map[start - 1] == '+')
      continue;
    int length = 0;
    while (length < count && map[(start + length) % count] == '+')
      ++length;
    if (length > best_length) {
      best_start = start;
      best_length = length;
    }
  }
  if (best_length == 0)
    fail("no window");

  auto offset = [&](int index) { return from + (index % count); };
  const int first = offset(best_start);
  const int last = offset(best_start + best_length - 1);
  const int chosen = offset(best_start + (best_length - 1) / 2);
  apply_phase(session, chosen);
  std::string detail;
  if (!memory_test(session, 0x51ED2701u, detail))
    fail("window " + signed_text(first) + ".." + signed_text(last) + " chosen " + signed_text(chosen) +
         " failed the memory test again: " + detail);
  return "window " + signed_text(first) + ".." + signed_text(last) + " chosen " + signed_text(chosen);
}

std::string command_phase_set(Session& session, const Arguments& arguments) {
  const int target = static_cast<int>(integer(arguments[0], "phase", -128, 127));
  apply_phase(session, target);
  return "applied " + signed_text(target);
}

// COEFFICIENTS
// The commit waits for an estimator field change, so no video means no commit
double commit_timeout(Session& session, double trip) {
  return 4 * session.geometry().field_period() + 100e-6 + 20 * trip;
}

std::string command_coef_load(Session& session, const Arguments& arguments) {
  const std::string source = arguments.empty() ? "generated" : arguments[0];
  const me::CoefTable table = arguments.empty() ? me::generate_coefficients() : me::read_coefficients(arguments[0]);

  std::vector<Access> accesses;
  for (int bank = 0; bank < 2; ++bank)
    for (int phase = 0; phase < me::kPhases; ++phase) {
      accesses.push_back({true, meproto::kCoefAddr, static_cast<uint32_t>(bank * 64 + phase * 8)});
      for (int tap = 0; tap < me::kTaps; ++tap)
        accesses.push_back({true, meproto::kCoefData, static_cast<uint32_t>(table[bank][phase][tap]) & 0x3FF});
    }
  accesses.push_back({false, meproto::kCoefAddr, 0});
  const std::vector<Response> answers = session.device().run(accesses);
  for (size_t i = 0; i < answers.size(); ++i)
    if (answers[i].status != meproto::kDone)
      fail("coefficient access " + std::to_string(i) + " answered with status " + std::to_string(answers[i].status));
  const uint32_t last = 64 + 7 * 8 + me::kTaps;
  if ((answers.back().data & 0x7F) != last)
    fail("COEF_ADDR reads " + std::to_string(answers.back().data & 0x7F) + " after the table, " +
         std::to_string(last) + " expected");

  const double trip = session.device().round_trip(meproto::kCoefCommit, 1, "COEF_COMMIT");
  const double timeout = commit_timeout(session, trip);
  session.device().wait_until([&] { return (session.read(meproto::kCoefCommit, "COEF_COMMIT") & 1) == 0; },
                              timeout, "COEF_COMMIT clear (the commit waits for an estimator field change)",
                              1e-4);
  session.coefficients = table;
  return "96 entries from " + source + " committed";
}

// ESTIMATOR AND STREAM
std::string command_start(Session& session, const Arguments&) {
  set_core_ctrl_bit(session, meproto::kEstimateEnable, true);
  session.write(meproto::kStreamCtrl, 1, "STREAM_CTRL");
  return "estimating, vector stream on";
}

std::string command_stop(Session& session, const Arguments&) {
  set_core_ctrl_bit(session, meproto::kEstimateEnable, false);
  session.write(meproto::kStreamCtrl, 0, "STREAM_CTRL");
  return "estimator disabled, vector stream off";
}

// A field whose start was taken before the freeze is still captured, written
// and estimated, so field n is settled only once the core is idle and
// FIELD_SLOTS has held still for more than a field period. Returns FIELD_SLOTS.
uint32_t wait_settled(Session& session, double period, const std::function<bool(uint32_t)>& extra,
                      const std::function<std::string()>& where) {
  Device& device = session.device();
  const double deadline = device.now() + 8 * period + 100e-6;
  uint32_t slots_value = session.read(meproto::kFieldSlots, "FIELD_SLOTS");
  double stable_since = device.now();
  uint32_t core_status = 0;
  for (;;) {
    device.sleep(period / 2);
    core_status = session.read(meproto::kCoreStatus, "CORE_STATUS");
    const uint32_t value = session.read(meproto::kFieldSlots, "FIELD_SLOTS");
    if (value != slots_value) {
      slots_value = value;
      stable_since = device.now();
    }
    const bool idle = !((core_status >> 20) & 1);
    if (idle && mehost::field_slots(slots_value).estimated && device.now() - stable_since > 1.5 * period &&
        extra(slots_value))
      return slots_value;
    if (device.now() > deadline)
      fail("estimator not settled after the freeze within " + fixed(8 * period + 100e-6, 6) + " s (FIELD_SLOTS " +
           hex(slots_value) + ", CORE_STATUS " + hex(core_status) + (where ? ", " + where() : std::string()) + ")");
  }
}

std::string command_freeze(Session& session, const Arguments&) {
  set_core_ctrl_bit(session, meproto::kFreezeRing, true);
  const Geometry geometry = session.geometry();
  const mehost::FieldSlots slots =
      mehost::field_slots(wait_settled(session, geometry.field_period(), [](uint32_t) { return true; }, nullptr));
  return "field ring frozen, field n SEQ " + std::to_string(slots.sequence) + " in slot " +
         std::to_string(slots.slot[0]) + " settled";
}

std::string command_unfreeze(Session& session, const Arguments&) {
  set_core_ctrl_bit(session, meproto::kFreezeRing, false);
  return "field ring released";
}

// CAPTURE
void require_stream(Session& session) {
  if (!(session.read(meproto::kStreamCtrl, "STREAM_CTRL") & 1))
    fail("vector stream is off (STREAM_CTRL bit 0 clear), run start first");
}

// Collects until have() holds, naming the collector's position on a time-out.
// With packetwise, have() is tested after every packet and the later ones stay queued.
void collect(Session& session, FieldCollector& collector, const std::function<bool()>& have, double timeout,
             const std::string& what, bool packetwise = false) {
  Device& device = session.device();
  try {
    device.wait_until(
        [&] {
          collector.take(device.vectors, packetwise ? have : nullptr);
          return have();
        },
        timeout, what);
  } catch (const mehost::Timeout& timeout_error) {
    fail(std::string(timeout_error.what()) + " (" + collector.position() + ", " +
         std::to_string(collector.fields.size()) + " fields complete)");
  }
}

// One line per field: header flags, the cut word, the carried previous and base words and the settings word
void write_field_table(const std::string& path, const std::vector<CapturedField>& fields) {
  std::ofstream out(path);
  if (!out)
    fail("cannot open " + path + " for writing");
  out << "# seq parity gen valid broken noref decided cut figure s previous_cut previous_figure p base_figure q "
         "settings\n";
  for (const CapturedField& field : fields) {
    const uint32_t header = field.verdict;
    out << field.sequence << " " << field.parity << " " << field.generation << " " << meproto::header_valid(header)
        << " " << meproto::header_broken(header) << " " << meproto::header_noref(header) << " "
        << meproto::cut_decided(field.cut_word) << " " << meproto::cut_flagged(field.cut_word) << " "
        << meproto::cut_has_figure(field.cut_word) << " " << meproto::cut_figure(field.cut_word) << " "
        << meproto::cut_flagged(field.previous_word) << " " << meproto::cut_has_figure(field.previous_word) << " "
        << meproto::cut_figure(field.previous_word) << " " << meproto::cut_has_figure(field.base_word) << " "
        << meproto::cut_figure(field.base_word) << " " << hex(field.settings_word) << "\n";
  }
  if (!out)
    fail("cannot write " + path);
}

std::string capture_table_option(const Arguments& arguments) {
  if (arguments.size() == 2)
    return "";
  if (arguments.size() != 4 || arguments[2] != "--fields")
    throw Usage{"capture: after N and FILE only --fields TABLE is taken"};
  return arguments[3];
}

std::string command_capture(Session& session, const Arguments& arguments) {
  const int count = static_cast<int>(integer(arguments[0], "field count", 1, 100000));
  const std::string& path = arguments[1];
  const std::string table = capture_table_option(arguments);
  require_stream(session);
  const Geometry geometry = session.geometry();

  // Packets queued before the command belong to earlier fields
  Device& device = session.device();
  const size_t stale = device.vectors.size();
  device.vectors.clear();
  FieldCollector collector(geometry);
  const double timeout = (count + 3) * geometry.field_period() * 1.5 + 0.1;
  collect(session, collector, [&] { return collector.fields.size() >= static_cast<size_t>(count); }, timeout,
          std::to_string(count) + " complete fields");

  std::vector<me::Packet> packets;
  int invalid = 0;
  int cuts = 0;
  for (int i = 0; i < count; ++i) {
    const CapturedField& field = collector.fields[i];
    if (!field.verdict_good())
      ++invalid;
    if (meproto::cut_flagged(field.cut_word))
      ++cuts;
    packets.insert(packets.end(), field.packets.begin(), field.packets.end());
  }
  me::write_packets(path, packets);
  collector.fields.resize(count);
  if (!table.empty())
    write_field_table(table, collector.fields);

  std::string result = std::to_string(count) + " fields SEQ " + std::to_string(collector.fields.front().sequence) +
                       ".." + std::to_string(collector.fields[count - 1].sequence) + " to " + path + ", " +
                       std::to_string(invalid) + " with an invalid verdict, " + std::to_string(cuts) +
                       " flagged as a cut";
  result += ", " + std::to_string(stale + collector.skipped) + " earlier packets dropped";
  if (collector.lost_before)
    result += ", LOST=" + std::to_string(collector.lost_before) + " before the first field";
  return result;
}

// READ-BACK
std::string command_readback_field(Session& session, const Arguments& arguments) {
  const int index = field_index(arguments[0]);
  const std::string& path = arguments[1];
  const mehost::FieldSlots slots = mehost::field_slots(session.read(meproto::kFieldSlots, "FIELD_SLOTS"));
  if (!slots.estimated)
    fail("FIELD_SLOTS bit 26 clear, no field estimated since reset");
  const uint32_t control = session.read(meproto::kCoreCtrl, "CORE_CTRL");
  const int parity = (session.read(meproto::kCoreStatus, "CORE_STATUS") >> 8) & 1;
  const Geometry geometry = session.geometry();

  me::Sequence sequence;
  sequence.width = geometry.width;
  sequence.height = geometry.height;
  sequence.fields = 1;
  sequence.first_parity = parity ^ (index & 1);
  sequence.luma = read_luma(session, geometry, slots.slot[index]);
  me::write_sequence(path, sequence);

  std::string result = arguments[0] + " SEQ " + std::to_string((slots.sequence - index) & 0xFF) + " slot " +
                       std::to_string(slots.slot[index]) + " " + std::to_string(geometry.width) + "x" +
                       std::to_string(geometry.height) + " to " + path;
  if (!(control & meproto::kFreezeRing))
    result += " (ring not frozen)";
  return result;
}

// Finds the vector ring slot whose verdict carries SEQ and reads its packets
std::vector<me::Packet> read_ring(Session& session, const Geometry& geometry, int sequence, int& ring_slot) {
  const int rows = geometry.rows();
  std::vector<Span> verdicts;
  for (int slot = 0; slot < me::kSlots; ++slot)
    verdicts.push_back({mehost::ring_packet_address(slot, rows), 1});
  const std::vector<uint32_t> headers = read_memory(session, verdicts);
  ring_slot = -1;
  for (int slot = 0; slot < me::kSlots; ++slot)
    if (meproto::header_row(headers[slot]) == meproto::kVerdictRow && meproto::header_seq(headers[slot]) == sequence) {
      if (ring_slot >= 0)
        fail("vector ring slots " + std::to_string(ring_slot) + " and " + std::to_string(slot) +
             " both hold the verdict of SEQ " + std::to_string(sequence));
      ring_slot = slot;
    }
  if (ring_slot < 0)
    fail("no vector ring slot holds the verdict of SEQ " + std::to_string(sequence) + " at position " +
         std::to_string(rows));

  std::vector<Span> spans;
  for (int packet = 0; packet <= rows; ++packet) {
    const uint32_t address = mehost::ring_packet_address(ring_slot, packet);
    spans.push_back({address, packet < rows ? 1 + geometry.blocks() : static_cast<int>(meproto::kVerdictWords)});
    spans.push_back({address + mehost::kRingCountColumn, 1});
  }
  const std::vector<uint32_t> words = read_memory(session, spans);

  std::vector<me::Packet> packets;
  size_t at = 0;
  for (int packet = 0; packet <= rows; ++packet) {
    const size_t size = packet < rows ? 1 + geometry.blocks() : meproto::kVerdictWords;
    me::Packet item;
    item.words.assign(words.begin() + at, words.begin() + at + size);
    at += size;
    const uint32_t stored_count = words[at++];
    const uint32_t header = item.words.front();
    const int row = packet < rows ? packet : meproto::kVerdictRow;
    if (stored_count != size || meproto::header_row(header) != row || meproto::header_seq(header) != sequence)
      fail("vector ring slot " + std::to_string(ring_slot) + " position " + std::to_string(packet) + " holds header " +
           hex(header) + " and word count " + std::to_string(stored_count) + ", expected row " + std::to_string(row) +
           " of SEQ " + std::to_string(sequence) + " with " + std::to_string(size) + " words");
    packets.push_back(std::move(item));
  }
  return packets;
}

std::string command_readback_ring(Session& session, const Arguments& arguments) {
  const mehost::FieldSlots slots = mehost::field_slots(session.read(meproto::kFieldSlots, "FIELD_SLOTS"));
  if (!slots.estimated)
    fail("FIELD_SLOTS bit 26 clear, no field estimated since reset");
  const Geometry geometry = session.geometry();
  int ring_slot = -1;
  const std::vector<me::Packet> packets = read_ring(session, geometry, slots.sequence, ring_slot);
  me::write_packets(arguments[0], packets);
  return "SEQ " + std::to_string(slots.sequence) + " vector ring slot " + std::to_string(ring_slot) + ", " +
         std::to_string(packets.size()) + " packets to " + arguments[0];
}

// TRACE
struct TraceSettings {
  int mode = 0;
  int group = 0;
  uint32_t events = 0;
  int pre = 0;
  int post = 0;
  int count = 0;
  bool changes_only = false;
  uint32_t mask[7] = {};
  uint32_t value[7] = {};
};

TraceSettings trace_settings(const Arguments& arguments) {
  TraceSettings settings;
  for (size_t i = 0; i < arguments.size(); ++i) {
    const std::string& option = arguments[i];
    if (option == "--changes-only") {
      settings.changes_only = true;
      continue;
    }
    if (i + 1 >= arguments.size())
      throw Usage{"trace-arm: " + option + " needs a value"};
    const std::string& value = arguments[++i];
    if (option == "--trigger") {
      static const char* modes[] = {"immediate", "match", "event", "match-or-event"};
      settings.mode = -1;
      for (int m = 0; m < 4; ++m)
        if (value == modes[m])
          settings.mode = m;
      if (settings.mode < 0)
        throw Usage{"trace-arm: trigger '" + value + "' must be immediate, match, event or match-or-event"};
    } else if (option == "--group") {
      settings.group = static_cast<int>(integer(value, "group", 0, 15));
    } else if (option == "--events") {
      settings.events = static_cast<uint32_t>(integer(value, "event mask", 0, 0xFFFF));
    } else if (option == "--pre") {
      settings.pre = static_cast<int>(integer(value, "PRE", 0, 511));
    } else if (option == "--post") {
      settings.post = static_cast<int>(integer(value, "POST", 0, 511));
    } else if (option == "--count") {
      settings.count = static_cast<int>(integer(value, "COUNT", 0, 0xFFFF));
    } else if (option == "--mask" || option == "--value") {
      const size_t equals = value.find('=');
      if (equals == std::string::npos)
        throw Usage{"trace-arm: " + option + " takes I=HEX"};
      const int index = static_cast<int>(integer(value.substr(0, equals), "word index", 0, 6));
      const std::string digits = value.substr(equals + 1);
      const uint32_t word = static_cast<uint32_t>(
          integer(digits.rfind("0x", 0) == 0 ? digits : "0x" + digits, "word", 0, 0xFFFFFFFFLL));
      (option == "--mask" ? settings.mask : settings.value)[index] = word;
    } else {
      throw Usage{"trace-arm: unknown option '" + option + "'"};
    }
  }
  return settings;
}

std::string command_trace_arm(Session& session, const Arguments& arguments) {
  const TraceSettings settings = trace_settings(arguments);
  std::vector<Access> accesses = {
      {true, meproto::kTracePosition, static_cast<uint32_t>(settings.pre | settings.post << 16)},
      {true, meproto::kTraceCount, static_cast<uint32_t>(settings.count)},
      {true, meproto::kTraceEvents, settings.events},
  };
  for (int i = 0; i < 7; ++i) {
    accesses.push_back({true, static_cast<uint16_t>(meproto::kTraceMask0 + 4 * i), settings.mask[i]});
    accesses.push_back({true, static_cast<uint16_t>(meproto::kTraceValue0 + 4 * i), settings.value[i]});
  }
  const uint32_t control = 1u | static_cast<uint32_t>(settings.mode) << 2 | (settings.changes_only ? 1u << 4 : 0u) |
                           static_cast<uint32_t>(settings.group) << 8;
  accesses.push_back({true, meproto::kTraceCtrl, control});
  accesses.push_back({false, meproto::kTraceStatus, 0});
  const std::vector<Response> answers = session.device().run(accesses);
  for (size_t i = 0; i < answers.size(); ++i)
    if (answers[i].status != meproto::kDone)
      fail("trace register " + hex(accesses[i].address, 4) + " answered with status " +
           std::to_string(answers[i].status) + " (" + mehost::status_name(answers[i].status) + ")");
  return "TRACE_CTRL " + hex(control, 4) + ", TRACE_STATUS " + mehost::decode_trace_status(answers.back().data);
}

// Tap fields decoded in the table and the VCD file
struct TapField {
  const char* name;
  int low;
  int width;
  bool is_signed;
};

std::vector<TapField> tap_fields(int group) {
  std::vector<TapField> fields;
  static const char* cost_names[] = {"cost0", "cost1", "cost2", "cost3", "cost4", "cost5", "cost6", "cost7"};
  static const char* vx_names[] = {"vx0", "vx1", "vx2", "vx3", "vx4", "vx5", "vx6", "vx7"};
  static const char* vy_names[] = {"vy0", "vy1", "vy2", "vy3", "vy4", "vy5", "vy6", "vy7"};
  static const char* predicted[] = {"predicted0", "predicted1", "predicted2", "predicted3"};
  static const char* current[] = {"current0", "current1", "current2", "current3"};
  switch (group) {
    case 0:
      for (int s = 0; s < 8; ++s)
        fields.push_back({cost_names[s], 14 * s, 14, false});
      fields.insert(fields.end(), {{"winner", 112, 3, false},
                                   {"matched", 115, 1, false},
                                   {"single", 116, 1, false},
                                   {"counter", 117, 4, false},
                                   {"block_column", 121, 8, false},
                                   {"block_row", 129, 7, false},
                                   {"sequence", 136, 8, false},
                                   {"vector_word", 144, 32, false}});
      break;
    case 1:
      for (int s = 0; s < 8; ++s) {
        fields.push_back({vx_names[s], 15 * s, 8, true});
        fields.push_back({vy_names[s], 15 * s + 8, 7, true});
      }
      fields.insert(fields.end(), {{"block_column", 120, 8, false},
                                   {"block_row", 128, 7, false},
                                   {"sequence", 135, 8, false},
                                   {"counter", 143, 4, false},
                                   {"reference1_valid", 147, 1, false},
                                   {"reference2_valid", 148, 1, false}});
      break;
    case 2:
    case 3:
    case 4:
    case 5:
      for (int p = 0; p < 4; ++p)
        fields.push_back({predicted[p], 8 * p, 8, false});
      for (int p = 0; p < 4; ++p)
        fields.push_back({current[p], 32 + 8 * p, 8, false});
      fields.insert(fields.end(), {{"sad", 64, 15, false},
                                   {"match_cycle", 79, 4, false},
                                   {"in_match", 83, 1, false},
                                   {"first_match", 84, 1, false},
                                   {"load", 85, 1, false},
                                   {"slot", 86, 3, false},
                                   {"vx", 89, 8, true},
                                   {"vy", 97, 7, true},
                                   {"phase", 104, 3, false},
                                   {"bank", 107, 1, false},
                                   {"copy", 108, 1, false},
                                   {"no_table", 109, 1, false},
                                   {"penalty", 110, 8, false}});
      break;
    case 6:
      fields.insert(fields.end(), {{"written0", 0, 11, false},      {"written1", 11, 11, false},     {"written2", 22, 11, false},
                {"lowest0", 33, 11, false},      {"lowest12", 44, 11, false},     {"read_address0", 55, 9, false},
                {"read_address1", 64, 9, false}, {"read_address2", 73, 9, false}, {"first_ram0", 82, 6, false},
                {"first_ram1", 88, 6, false},    {"first_ram2", 94, 6, false},    {"shifter0", 100, 6, false},
                {"shifter1", 106, 6, false},     {"shifter2", 112, 6, false},     {"align1", 118, 2, false},
                {"align2", 120, 2, false},       {"patch", 122, 1, false},        {"candidate_fetch", 123, 1, false},
                {"current_fetch", 124, 1, false}, {"gates_open", 125, 1, false},  {"ring_n", 126, 3, false},
                {"ring_n1", 129, 3, false},      {"ring_n2", 132, 3, false},      {"window_n1", 135, 1, false},
                {"window_n2", 136, 1, false},    {"command_tag", 137, 1, false},  {"command_valid", 138, 1, false},
                {"command_ready", 139, 1, false}, {"empty_command", 140, 1, false}, {"empty_wait", 141, 1, false},
                {"field_state", 142, 3, false},  {"starts_queued", 145, 2, false}, {"window_lost", 147, 1, false},
                {"sequence", 148, 8, false},     {"issue_column", 156, 8, false}, {"issue_row", 164, 7, false},
                {"lines_ready", 171, 1, false},  {"issued", 172, 1, false},       {"candidates_ready", 173, 1, false},
                {"in_flight", 174, 2, false},    {"output_queue", 176, 4, false}, {"sdram_reset", 180, 1, false},
                {"video_reset", 181, 1, false}});
      break;
    case 8:
      fields.insert(fields.end(), {{"field_line", 0, 11, false}, {"active_line", 11, 10, false}, {"samples", 21, 12, false},
                {"f", 33, 1, false},          {"v", 34, 1, false},            {"active", 35, 1, false},
                {"in_field", 36, 1, false},   {"broken", 37, 1, false},       {"no_start", 38, 1, false},
                {"bad_trs", 39, 1, false},    {"generation", 40, 4, false},   {"fifo_level", 44, 12, false},
                {"violations", 56, 16, false}});
      break;
    case 9:
      fields.insert(fields.end(), {{"requests", 0, 5, false},          {"granted", 5, 5, false},         {"controller_state", 10, 4, false},
                {"command", 14, 4, false},          {"bank", 18, 2, false},           {"address", 20, 12, false},
                {"burst_left", 32, 10, false},      {"refresh_due", 42, 1, false},    {"capture_level", 43, 12, false},
                {"capture_empty", 55, 1, false},    {"vector_empty", 56, 1, false},   {"readout_full", 57, 1, false},
                {"events_queued", 58, 4, false},    {"writer_state", 62, 3, false},   {"writer_slot", 65, 3, false},
                {"field_open", 68, 1, false},       {"writer_line", 69, 10, false},   {"in_line", 79, 1, false},
                {"line_words", 80, 10, false},      {"committed", 90, 10, false},     {"refill_choosing", 100, 1, false},
                {"reads_in_flight", 101, 2, false}, {"refill_window", 103, 2, false}, {"refill_slot", 105, 3, false},
                {"refill_line", 108, 10, false},    {"ring_writer", 118, 3, false},   {"ring_reader", 121, 3, false},
                {"writer_field", 124, 4, false},    {"write_position", 128, 7, false}, {"reader_field", 135, 4, false},
                {"read_packet", 139, 7, false},     {"writer_words", 146, 10, false}});
      break;
    case 10:
      fields.insert(fields.end(), {{"requests", 0, 16, false},    {"responses", 16, 16, false},   {"last_address", 32, 16, false},
                {"last_opcode", 48, 8, false}, {"words_left", 56, 16, false},  {"packet_kind", 72, 3, false},
                {"dump_open", 75, 1, false},   {"rxf_n", 76, 1, false},         {"txe_n", 77, 1, false}});
      break;
    default:
      break;
  }
  return fields;
}

const char* const kEventNames[16] = {"field_start",  "field_change",    "raster_violation", "field_broken",
                                     "video_loss",   "reset_release",   "capture_fifo_high", "row_invalid",
                                     "window_wait",  "row_not_matched", "row_dropped",      "watchdog",
                                     "scene_cut",    "event13",         "event14",          "event15"};

struct TraceEntry {
  int index = 0;
  uint32_t time = 0;
  uint32_t events = 0;
  int group = 0;
  bool trigger = false;
  bool event_only = false;
  uint32_t data[7] = {};
  uint64_t offset = 0;

  uint32_t bits(int low, int width) const {
    uint64_t value = 0;
    for (int b = width - 1; b >= 0; --b) {
      const int bit = low + b;
      value = value << 1 | ((data[bit / 32] >> (bit % 32)) & 1);
    }
    return static_cast<uint32_t>(value);
  }
};

int field_value(const TraceEntry& entry, const TapField& field) {
  const uint32_t raw = entry.bits(field.low, field.width);
  if (field.is_signed && field.width < 32 && ((raw >> (field.width - 1)) & 1))
    return static_cast<int>(raw) - (1 << field.width);
  return static_cast<int>(raw);
}

std::string binary(uint32_t value, int width) {
  std::string text;
  for (int b = width - 1; b >= 0; --b)
    text += ((value >> b) & 1) ? '1' : '0';
  const size_t first = text.find('1');
  return first == std::string::npos ? "0" : text.substr(first);
}

void write_trace_table(const std::string& path, const std::vector<TraceEntry>& entries) {
  std::ofstream out(path);
  if (!out)
    fail("cannot open " + path + " for writing");
  out << "# index time group trigger event_only events data[223:0] fields\n";
  for (const TraceEntry& entry : entries) {
    out << entry.index << " " << entry.time << " " << entry.group << " " << entry.trigger << " " << entry.event_only
        << " ";
    std::string events;
    for (int b = 0; b < 16; ++b)
      if ((entry.events >> b) & 1)
        events += (events.empty() ? "" : ",") + std::string(kEventNames[b]);
    out << (events.empty() ? "-" : events) << " ";
    for (int w = 6; w >= 0; --w) {
      char word[9];
      std::snprintf(word, sizeof word, "%08x", static_cast<unsigned>(entry.data[w]));
      out << word;
    }
    for (const TapField& field : tap_fields(entry.group)) {
      out << " " << field.name << "=";
      if (field.width == 32)
        out << hex(entry.bits(field.low, field.width));
      else
        out << field_value(entry, field);
    }
    out << "\n";
  }
  if (!out)
    fail("write to " + path + " failed");
}

// One VCD time unit is 1 ns, and a time stamp counts 20 ns clk_core cycles
void write_trace_vcd(const std::string& path, const std::vector<TraceEntry>& entries) {
  std::ofstream out(path);
  if (!out)
    fail("cannot open " + path + " for writing");
  struct Signal {
    std::string name;
    int width;
    std::string id;
    std::function<uint32_t(const TraceEntry&)> value;
  };
  std::vector<Signal> signals;
  auto add = [&](const std::string& name, int width, std::function<uint32_t(const TraceEntry&)> value) {
    std::string id;
    for (size_t n = signals.size(); ; n /= 94) {
      id += static_cast<char>('!' + n % 94);
      if (n < 94)
        break;
    }
    signals.push_back({name, width, id, std::move(value)});
  };
  add("index", 10, [](const TraceEntry& e) { return static_cast<uint32_t>(e.index); });
  add("group", 4, [](const TraceEntry& e) { return static_cast<uint32_t>(e.group); });
  add("trigger", 1, [](const TraceEntry& e) { return e.trigger ? 1u : 0u; });
  add("event_only", 1, [](const TraceEntry& e) { return e.event_only ? 1u : 0u; });
  add("events", 16, [](const TraceEntry& e) { return e.events; });
  for (int b = 0; b < 13; ++b)
    add(std::string("event_") + kEventNames[b], 1, [b](const TraceEntry& e) { return (e.events >> b) & 1; });
  for (int w = 0; w < 7; ++w)
    add("data" + std::to_string(w), 32, [w](const TraceEntry& e) { return e.data[w]; });
  if (!entries.empty())
    for (const TapField& field : tap_fields(entries.front().group))
      add(field.name, field.width, [field](const TraceEntry& e) { return e.bits(field.low, field.width); });

  out << "$timescale 1 ns $end\n$scope module trace $end\n";
  for (const Signal& signal : signals)
    out << "$var wire " << signal.width << " " << signal.id << " " << signal.name
        << (signal.width > 1 ? " [" + std::to_string(signal.width - 1) + ":0]" : "") << " $end\n";
  out << "$upscope $end\n$enddefinitions $end\n";

  // Time stamps wrap at 2^32 cycles
  uint64_t base = 0, last_time = 0;
  uint32_t previous = 0;
  bool first = true;
  for (const TraceEntry& entry : entries) {
    if (!first && entry.time < previous)
      base += 1ull << 32;
    previous = entry.time;
    const uint64_t time = (base + entry.time) * 20;
    if (first || time != last_time)
      out << "#" << time << "\n";
    last_time = time;
    first = false;
    for (const Signal& signal : signals) {
      const uint32_t value = signal.value(entry);
      if (signal.width == 1)
        out << value << signal.id << "\n";
      else
        out << "b" << binary(value, signal.width) << " " << signal.id << "\n";
    }
  }
  if (!out)
    fail("write to " + path + " failed");
}

std::string command_trace_dump(Session& session, const Arguments& arguments) {
  Device& device = session.device();
  const uint32_t control = session.read(meproto::kStreamCtrl, "STREAM_CTRL");
  device.traces.clear();
  const int status = device.write(meproto::kStreamCtrl, (control & 1) | 2);
  if (status != meproto::kDone)
    fail("dump start answered with status " + std::to_string(status) + " (" + mehost::status_name(status) + ")");

  // PACKETS
  std::vector<TraceEntry> entries;
  int announced = -1;
  bool done = false;
  auto take = [&] {
    while (!device.traces.empty() && !done) {
      const DevicePacket packet = std::move(device.traces.front());
      device.traces.pop_front();
      const uint32_t head = packet.words.front();
      const std::string where = "trace stream byte offset " + std::to_string(packet.offset) + ": ";
      if (meproto::trace_early_end(head))
        fail(where + "dump ended early (bit 30) after " + std::to_string(entries.size()) + " entries");
      if (packet.words.size() == 1) {
        if (!meproto::trace_last(head) || meproto::trace_entries(head) != 0 || !entries.empty())
          fail(where + "one-word packet " + hex(head) + " inside a dump");
        announced = 0;
        done = true;
        break;
      }
      if (announced < 0)
        announced = meproto::trace_entries(head);
      if (meproto::trace_entries(head) != announced || meproto::trace_index(head) != static_cast<int>(entries.size()))
        fail(where + "packet " + hex(head) + " where entry " + std::to_string(entries.size()) + " of " +
             std::to_string(announced) + " was expected");
      TraceEntry entry;
      entry.index = meproto::trace_index(head);
      entry.time = packet.words[1];
      entry.events = packet.words[2] & 0xFFFF;
      entry.group = (packet.words[2] >> 16) & 0xF;
      entry.trigger = (packet.words[2] >> 20) & 1;
      entry.event_only = (packet.words[2] >> 21) & 1;
      entry.offset = packet.offset;
      for (int w = 0; w < 7; ++w)
        entry.data[w] = packet.words[3 + w];
      entries.push_back(entry);
      const bool last = meproto::trace_last(head);
      if (last != (static_cast<int>(entries.size()) == announced))
        fail(where + "bit 31 " + (last ? "set" : "clear") + " on entry " + std::to_string(entry.index) + " of " +
             std::to_string(announced));
      done = last;
    }
    return done;
  };
  device.wait_until(take, 0.5, "last trace packet (bit 31)");

  write_trace_table(arguments[0], entries);
  write_trace_vcd(arguments[1], entries);
  int trigger = -1;
  for (const TraceEntry& entry : entries)
    if (entry.trigger)
      trigger = entry.index;
  return std::to_string(entries.size()) + " entries" +
         (entries.empty() ? "" : " of group " + std::to_string(entries.front().group)) +
         (trigger >= 0 ? ", trigger at entry " + std::to_string(trigger) : ", no trigger entry") + " to " +
         arguments[0] + " and " + arguments[1];
}

// ON-BOARD CHECK
struct VerdictFlip {
  int field = 0;                  // 0 for n, 1 for n-1
  int word = 0;                   // 1 to 3
  int bit = 0;
};

struct CheckOptions {
  int flip_field = -1;
  long long flip_offset = 0;
  bool after_cut = false;
  std::vector<VerdictFlip> verdict_flips;
};

CheckOptions check_options(const Arguments& arguments) {
  CheckOptions options;
  for (size_t i = 0; i < arguments.size();) {
    const std::string& option = arguments[i++];
    auto values = [&](size_t count, const char* names) {
      if (i + count > arguments.size())
        throw Usage{"check: " + option + " takes " + names};
      i += count;
      return arguments.begin() + static_cast<long>(i - count);
    };
    if (option == "--flip-luma") {
      const auto value = values(2, "FIELD and OFFSET");
      options.flip_field = field_index(value[0]);
      options.flip_offset = integer(value[1], "luma offset", 0, me::kMaxWidth * me::kMaxHeight - 1);
    } else if (option == "--flip-verdict") {
      const auto value = values(3, "FIELD, WORD and BIT");
      VerdictFlip flip;
      flip.field = field_index(value[0]);
      if (flip.field > 1)
        throw Usage{"check: --flip-verdict takes field n or n-1"};
      flip.word = static_cast<int>(integer(value[1], "verdict word", 1, 4));
      flip.bit = static_cast<int>(integer(value[2], "bit", 0, 31));
      options.verdict_flips.push_back(flip);
    } else if (option == "--after-cut") {
      options.after_cut = true;
    } else {
      throw Usage{"check: unknown option '" + option + "'"};
    }
  }
  return options;
}

// The last field flagged as a cut, if any
const CapturedField* flagged_field(const FieldCollector& collector) {
  for (auto field = collector.fields.rbegin(); field != collector.fields.rend(); ++field)
    if (meproto::cut_flagged(field->cut_word))
      return &*field;
  return nullptr;
}

const CapturedField* find_field(const FieldCollector& collector, int sequence) {
  for (const CapturedField& field : collector.fields)
    if (field.sequence == sequence)
      return &field;
  return nullptr;
}

// Fields that check --after-cut waits for a cut
constexpr int kCutWaitFields = 64;

std::string run_check(Session& session, const CheckOptions& options, const Geometry& geometry) {
  Device& device = session.device();
  const double period = geometry.field_period();

  // TRUST BASELINE
  session.write(meproto::kResetStatus, 1u << meproto::kCoreResetSeen | 1u << meproto::kSdramResetSeen,
                "RESET_STATUS");
  const uint32_t errors_before = session.read(meproto::kRasterErrors, "RASTER_ERRORS");

  // CAPTURE AND FREEZE
  // Two whole fields before the freeze make sure that field n-1 is captured
  // even when the freeze stops the very next field start.
  device.vectors.clear();
  FieldCollector collector(geometry);
  collect(session, collector, [&] { return collector.fields.size() >= 2; }, 6 * period + 0.1,
          "two complete fields before the freeze");

  // The freeze waits for row 0 of the field after the cut, because in r64 that
  // field's start may reach the core only after the cut's verdict has been
  // sent. Its own verdict comes too late, since the start of the field after
  // it is then taken.
  int cut_sequence = -1;
  if (options.after_cut) {
    collect(session, collector,
            [&] {
              const CapturedField* cut = flagged_field(collector);
              if (!cut)
                return false;
              cut_sequence = cut->sequence;
              return collector.arriving() == ((cut_sequence + 1) & 0xFF);
            },
            kCutWaitFields * period + 0.1, "field flagged as a cut and row 0 of the field after it", true);
  }
  set_core_ctrl_bit(session, meproto::kFreezeRing, true);

  // FIELD N
  // The verdict of field n must also have arrived
  const uint32_t slots_value = wait_settled(
      session, period,
      [&](uint32_t value) {
        collector.take(device.vectors);
        return find_field(collector, mehost::field_slots(value).sequence) != nullptr;
      },
      [&] { return collector.position(); });
  const mehost::FieldSlots slots = mehost::field_slots(slots_value);
  const int sequence = slots.sequence;
  const CapturedField* current = find_field(collector, sequence);
  const CapturedField* previous = find_field(collector, (sequence - 1) & 0xFF);
  if (!previous)
    fail("field n-1 (SEQ " + std::to_string((sequence - 1) & 0xFF) + ") was not captured");
  if (options.after_cut && sequence != ((cut_sequence + 1) & 0xFF))
    fail("field n is SEQ " + std::to_string(sequence) + ", not SEQ " + std::to_string((cut_sequence + 1) & 0xFF) +
         " after the cut in SEQ " + std::to_string(cut_sequence));

  // Field n must be whole and valid, and n-1 must be a valid reference
  if (!current->verdict_good() || !current->rows_valid)
    fail("not trusted: field n (SEQ " + std::to_string(sequence) + ") has a row or verdict BROKEN or not VALID");
  if (!previous->verdict_good())
    fail("not trusted: field n-1 (SEQ " + std::to_string(previous->sequence) + ") verdict " +
         hex(previous->verdict) + " BROKEN or not VALID");

  // READ-BACK
  const uint32_t penalty_low = session.read(meproto::kPenaltyLo, "PENALTY_LO");
  const uint32_t penalty_high = session.read(meproto::kPenaltyHi, "PENALTY_HI");
  std::vector<uint8_t> luma[3];
  for (int k = 0; k < 3; ++k)
    luma[k] = read_luma(session, geometry, slots.slot[k]);

  // TRUST AFTER THE READ-BACK
  const uint32_t control = session.read(meproto::kCoreCtrl, "CORE_CTRL");
  const uint32_t reset_status = session.read(meproto::kResetStatus, "RESET_STATUS");
  const uint32_t slots_after = session.read(meproto::kFieldSlots, "FIELD_SLOTS");
  const uint32_t errors_after = session.read(meproto::kRasterErrors, "RASTER_ERRORS");
  if (!(control & meproto::kFreezeRing))
    fail("not trusted: CORE_CTRL bit 2 reads clear, the ring was not frozen during the read-back");
  if (reset_status & (1u << meproto::kCoreResetSeen | 1u << meproto::kSdramResetSeen))
    fail("not trusted: RESET_STATUS " + hex(reset_status) + " shows a core or SDRAM reset during the check");
  if (slots_after != slots_value)
    fail("not trusted: FIELD_SLOTS changed from " + hex(slots_value) + " to " + hex(slots_after) +
         " during the read-back");
  if (errors_after != errors_before)
    fail("not trusted: RASTER_ERRORS changed from " + std::to_string(errors_before) + " to " +
         std::to_string(errors_after) + " during the check");

  if (options.flip_field >= 0) {
    if (options.flip_offset >= static_cast<long long>(luma[options.flip_field].size()))
      fail("luma offset " + std::to_string(options.flip_offset) + " outside the " + std::to_string(geometry.width) +
           " x " + std::to_string(geometry.height) + " field");
    luma[options.flip_field][static_cast<size_t>(options.flip_offset)] ^= 0xFF;
  }

  // MODEL INPUTS
  mehost::CheckInputs inputs;
  inputs.config.coef = session.coefficients ? *session.coefficients : me::generate_coefficients();
  for (int s = 0; s < 4; ++s) {
    inputs.config.penalty[s] = (penalty_low >> (8 * s)) & 0xFF;
    inputs.config.penalty[s + 4] = (penalty_high >> (8 * s)) & 0xFF;
  }
  inputs.config.force_single = control & meproto::kForceSingle;
  const int parities[3] = {current->parity, previous->parity, current->parity};
  const int generations[3] = {current->generation, previous->generation, previous->generation};
  me::Field* fields[3] = {&inputs.current, &inputs.previous, &inputs.before_previous};
  for (int k = 0; k < 3; ++k) {
    fields[k]->parity = parities[k];
    fields[k]->width = geometry.width;
    fields[k]->height = geometry.height;
    fields[k]->generation = generations[k];
    fields[k]->luma = std::move(luma[k]);
  }
  inputs.previous_valid = slots.previous_valid;
  inputs.before_previous_valid = slots.before_previous_valid;
  inputs.previous_packets = previous->packets;
  inputs.received = current->packets;
  inputs.sequence = sequence;
  for (const VerdictFlip& flip : options.verdict_flips) {
    std::vector<me::Packet>& packets = flip.field == 0 ? inputs.received : inputs.previous_packets;
    packets.back().words[static_cast<size_t>(flip.word)] ^= 1u << flip.bit;
  }

  const mehost::CheckReport report = mehost::check_field(inputs);
  if (!report.trusted)
    fail("not trusted: " + report.reason);
  int single_rows = 0;
  for (size_t row = 0; row + 1 < inputs.received.size(); ++row)
    single_rows += meproto::header_single(inputs.received[row].words[0]);
  const uint32_t cut_word = inputs.received.back().words[meproto::kCutWord];
  session.say("  field n SEQ " + std::to_string(sequence) + ": " + std::to_string(single_rows) + " of " +
              std::to_string(inputs.received.size() - 1) + " rows SINGLE, cut word " + hex(cut_word) + " " +
              mehost::decode_cut_word(cut_word));
  session.say("  carried " + hex(report.carried) + " " + mehost::decode_cut_word(report.carried) + ", base " +
              hex(report.carried_base) + " figure=" + std::to_string(meproto::cut_has_figure(report.carried_base)) +
              " value=" + std::to_string(meproto::cut_figure(report.carried_base)) + " from " +
              report.carried_source + ", settings " +
              hex(inputs.received.back().words[meproto::kSettingsWord]));
  for (const std::string& difference : report.differences)
    session.say("  " + difference);
  const std::string coefficients = session.coefficients ? "" : ", coefficients assumed generated";
  if (!report.pass)
    fail("SEQ " + std::to_string(sequence) + ": " + std::to_string(report.words_differing) + " of " +
         std::to_string(report.words_compared) + " words differ" +
         coefficients);
  return "SEQ " + std::to_string(sequence) + " slots " + std::to_string(slots.slot[0]) + "/" +
         std::to_string(slots.slot[1]) + "/" + std::to_string(slots.slot[2]) + ", " +
         std::to_string(report.words_compared) + " words equal" + coefficients;
}

std::string command_check(Session& session, const Arguments& arguments) {
  const CheckOptions options = check_options(arguments);
  require_stream(session);
  const uint32_t control = session.read(meproto::kCoreCtrl, "CORE_CTRL");
  if (!(control & meproto::kEstimateEnable))
    fail("estimator disabled (CORE_CTRL bit 0 clear), run start first");
  if (control & meproto::kFreezeRing)
    fail("ring already frozen; unfreeze first, since the check captures fields n-1 and n itself");
  const Geometry geometry = session.geometry();

  // The ring is released again whatever the outcome, unless the link is gone
  std::string result;
  try {
    result = run_check(session, options, geometry);
  } catch (const mehost::Error&) {
    throw;
  } catch (...) {
    set_core_ctrl_bit(session, meproto::kFreezeRing, false);
    throw;
  }
  set_core_ctrl_bit(session, meproto::kFreezeRing, false);
  return result;
}

// OTHER COMMANDS
std::string command_wait(Session& session, const Arguments& arguments) {
  const double duration = seconds(arguments[0]);
  session.device().sleep(duration);
  return fixed(duration, 6) + " s";
}

std::string command_sim(Session& session, const Arguments& arguments) {
  std::string text;
  for (const std::string& word : arguments)
    text += (text.empty() ? "" : " ") + word;
  // A command that disturbs the USB link drops the device's packet in
  // progress, so the parser starts afresh after it and says what it dropped.
  Device& device = session.device();
  const bool link = text.find("usb") != std::string::npos;
  if (link)
    device.poll(0.0);
  std::string message;
  if (!device.transport().control(text, message))
    fail(message.empty() ? "'" + text + "' refused" : message);
  std::string result = message.empty() ? text : message;
  if (link) {
    const uint64_t before = device.dropped_bytes();
    device.resynchronize();
    result += " (stream resynchronized, " + std::to_string(device.dropped_bytes() - before) + " bytes dropped)";
  }
  return result;
}

// COMMAND TABLE
using Handler = std::string (*)(Session&, const Arguments&);

struct CommandSpec {
  const char* name;
  int min_arguments;
  int max_arguments;              // -1: any
  Handler handler;
};

const std::vector<CommandSpec>& command_table() {
  static const std::vector<CommandSpec> table = {
      {"id", 0, 0, command_id},
      {"status", 0, 0, command_status},
      {"read", 1, 1, command_read},
      {"write", 2, 2, command_write},
      {"raster", 1, 1, command_raster},
      {"phase-sweep", 0, 4, command_phase_sweep},
      {"phase-set", 1, 1, command_phase_set},
      {"coef-load", 0, 1, command_coef_load},
      {"start", 0, 0, command_start},
      {"stop", 0, 0, command_stop},
      {"capture", 2, 4, command_capture},
      {"freeze", 0, 0, command_freeze},
      {"unfreeze", 0, 0, command_unfreeze},
      {"readback-field", 2, 2, command_readback_field},
      {"readback-ring", 1, 1, command_readback_ring},
      {"trace-arm", 0, -1, command_trace_arm},
      {"trace-dump", 2, 2, command_trace_dump},
      {"check", 0, -1, command_check},
      {"wait", 1, 1, command_wait},
      {"sim", 1, -1, command_sim},
  };
  return table;
}

struct Command {
  const CommandSpec* spec = nullptr;
  Arguments arguments;
  std::string text;               // as given, for messages
};

// Checks what can be checked before the link opens, so a typo runs nothing
void validate(const Command& command) {
  const Arguments& a = command.arguments;
  const std::string name = command.spec->name;
  if (name == "read")
    integer(a[0], "address", 0, 0xFFFC);
  else if (name == "write") {
    integer(a[0], "address", 0, 0xFFFC);
    integer(a[1], "value", -0x80000000LL, 0xFFFFFFFFLL);
  } else if (name == "phase-sweep") {
    if (a.size() % 2 != 0)
      throw Usage{"phase-sweep takes --from A and --to B"};
    for (size_t i = 0; i < a.size(); i += 2) {
      if (a[i] != "--from" && a[i] != "--to")
        throw Usage{"phase-sweep: unknown option '" + a[i] + "'"};
      integer(a[i + 1], a[i], -24, 23);
    }
  } else if (name == "phase-set")
    integer(a[0], "phase", -128, 127);
  else if (name == "capture") {
    integer(a[0], "field count", 1, 100000);
    capture_table_option(a);
  }
  else if (name == "readback-field")
    field_index(a[0]);
  else if (name == "trace-arm")
    trace_settings(a);
  else if (name == "check")
    check_options(a);
  else if (name == "wait")
    seconds(a[0]);
}

Command make_command(const Arguments& words) {
  Command command;
  for (const std::string& word : words)
    command.text += (command.text.empty() ? "" : " ") + word;
  for (const CommandSpec& spec : command_table())
    if (words[0] == spec.name)
      command.spec = &spec;
  if (!command.spec)
    throw Usage{"unknown command '" + words[0] + "'"};
  command.arguments.assign(words.begin() + 1, words.end());
  const int count = static_cast<int>(command.arguments.size());
  if (count < command.spec->min_arguments ||
      (command.spec->max_arguments >= 0 && count > command.spec->max_arguments))
    throw Usage{"wrong number of arguments to " + words[0]};
  validate(command);
  return command;
}

const char* kUsage =
    "usage: mectl [--board [--serial S] | --cosim SCENARIO] [--log FILE] CMD [ARGS] [: CMD ...]\n"
    "       mectl [--board [--serial S] | --cosim SCENARIO] [--log FILE] --script FILE\n"
    "       mectl --help\n"
    "commands:\n"
    "  id                              ID register against the design ID\n"
    "  status                          status registers, decoded\n"
    "  read ADDR                       register read\n"
    "  write ADDR VALUE                register write\n"
    "  raster NAME                     1080i60, 1080i50 or r64, applied\n"
    "  phase-sweep [--from A] [--to B] SDRAM phase sweep (-24 to 23), widest window's middle set\n"
    "  phase-set N                     SDRAM_PHASE target, waits until applied\n"
    "  coef-load [FILE]                coefficient table (generated without FILE), committed\n"
    "  start | stop                    estimator and vector stream on or off\n"
    "  capture N FILE [--fields TABLE] N whole fields of vectors to FILE, verdict words to TABLE\n"
    "  freeze | unfreeze               field ring freeze (CORE_CTRL bit 2)\n"
    "  readback-field n|n-1|n-2 FILE   luma of a field from the ring\n"
    "  readback-ring FILE              vector ring packets of field n\n"
    "  trace-arm [OPTIONS]             arm the trace unit\n"
    "      --trigger immediate|match|event|match-or-event  --group G  --events MASK\n"
    "      --pre N  --post N  --count N  --mask I=HEX  --value I=HEX  --changes-only\n"
    "  trace-dump TABLE VCD            dump, decoded into a table and a VCD file\n"
    "  check [OPTIONS]                 on-board check of field n against the model\n"
    "      --after-cut  --flip-luma n|n-1|n-2 OFFSET  --flip-verdict n|n-1 WORD BIT\n"
    "  wait SECONDS                    transport time passes, packets collected\n"
    "  sim TEXT                        co-simulation control (a testbench scenario command)\n"
    "exit status: 0 every command ok, 1 a command failed, 2 usage or transport error\n";

}  // namespace

int run(int argc, char** argv, const Opener& opener) {
  std::string kind = "board", argument, log_path, script;
  std::vector<Command> commands;

  // COMMAND LINE
  try {
    int i = 1;
    for (; i < argc; ++i) {
      const std::string option = argv[i];
      auto value = [&]() -> std::string {
        if (i + 1 >= argc)
          throw Usage{option + " needs a value"};
        return argv[++i];
      };
      if (option == "--help" || option == "-h") {
        std::cout << kUsage;
        return 0;
      }
      if (option == "--board")
        kind = "board";
      else if (option == "--serial")
        argument = value();
      else if (option == "--cosim") {
        kind = "cosim";
        argument = value();
      } else if (option == "--log")
        log_path = value();
      else if (option == "--script")
        script = value();
      else if (option.rfind("--", 0) == 0)
        throw Usage{"unknown option '" + option + "'"};
      else
        break;
    }

    Arguments words;
    auto flush = [&] {
      if (words.empty())
        throw Usage{"empty command"};
      commands.push_back(make_command(words));
      words.clear();
    };
    if (!script.empty()) {
      if (i < argc)
        throw Usage{"--script and commands on the command line cannot be mixed"};
      std::ifstream input(script);
      if (!input)
        throw Usage{"cannot open script " + script};
      std::string text;
      int number = 0;
      while (std::getline(input, text)) {
        ++number;
        const size_t hash = text.find('#');
        if (hash != std::string::npos)
          text.resize(hash);
        std::istringstream stream(text);
        for (std::string word; stream >> word;)
          words.push_back(word);
        if (words.empty())
          continue;
        try {
          flush();
        } catch (const Usage& usage) {
          throw Usage{script + ":" + std::to_string(number) + ": " + usage.reason};
        }
      }
    } else {
      for (; i < argc; ++i) {
        if (std::string(argv[i]) == ":")
          flush();
        else
          words.push_back(argv[i]);
      }
      if (!words.empty() || !commands.empty())
        flush();
    }
    if (commands.empty())
      throw Usage{"no command given"};
  } catch (const Usage& usage) {
    std::cerr << "mectl: " << usage.reason << "\n" << kUsage;
    return 2;
  }

  // TRANSPORT
  std::ofstream log;
  if (!log_path.empty()) {
    log.open(log_path);
    if (!log) {
      std::cerr << "mectl: cannot open log " << log_path << "\n";
      return 2;
    }
  }
  std::string message;
  std::unique_ptr<mehost::Transport> transport = opener(kind, argument, message);
  if (!transport) {
    std::cerr << "mectl: cannot open the " << kind << " transport: " << message << "\n";
    return 2;
  }
  Device device(*transport);
  Session session(device, log_path.empty() ? nullptr : &log);
  session.note("transport " + transport->name());

  // COMMANDS
  int status = 0;
  for (const Command& command : commands) {
    const std::string name = command.spec->name;
    session.note("> " + command.text);
    try {
      session.say(name + " ok " + command.spec->handler(session, command.arguments));
    } catch (const Failure& failure) {
      session.say(name + " FAIL " + failure.reason);
      status = 1;
    } catch (const Usage& usage) {
      session.say(name + " FAIL " + usage.reason);
      status = 1;
    } catch (const mehost::Timeout& timeout) {
      session.say(name + " FAIL " + timeout.what());
      status = 1;
    } catch (const mehost::Error& error) {
      session.say(name + " FAIL link: " + error.what());
      return 2;
    } catch (const std::exception& error) {
      session.say(name + " FAIL " + error.what());
      status = 1;
    }
  }
  return status;
}

}  // namespace mectl
