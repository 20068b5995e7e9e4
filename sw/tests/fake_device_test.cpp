#include <cstdio>
#include <unistd.h>
#include <deque>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

#include "me_host.h"
#include "me_model.h"
#include "me_protocol.h"
#include "mectl.h"

namespace {

// FAKE DEVICE
// Register map, SDRAM and vector stream of the estimator at the level the
// host sees, with the model estimating each field at its start.
struct Faults {
  int phase_low = -3;             // passing SDRAM phases
  int phase_high = 1;
  bool phase_wraps = false;       // pass at or above phase_low or at or below phase_high
  int bad_type_packet = -1;       // vector packet whose type byte is replaced
  int drop_row_field = -1;        // field whose row 1 is not sent
  bool reset_during_readback = false;
  bool phase_stuck = false;       // SDRAM_PHASE keeps its applied offset and reads stepping
  bool commit_stuck = false;      // COEF_COMMIT never clears, as with no video
  int halt_after = -1;            // requests executed before the link stops dead: no byte, no time
  int cut_field = -1;             // field from which on the texture is another scene
  int short_verdict_field = -1;   // field whose verdict is sent with its header only
  int previous_word_field = -1;   // field whose previous word is sent with bit 0 inverted
};

class FakeDevice : public mehost::Transport {
 public:
  explicit FakeDevice(const Faults& faults) : faults_(faults) {
    registers_[meproto::kCoreCtrl] = 1;
    registers_[meproto::kRasterSamples] = 2200 | 1920 << 16;
    registers_[meproto::kRasterLines] = 540;
    registers_[meproto::kRasterField0] = 563 | 20 << 16;
    registers_[meproto::kRasterField1] = 562 | 20 << 16;
    registers_[meproto::kPenaltyLo] = 0x04080800;
    registers_[meproto::kPenaltyHi] = 0x18001804;
    for (uint16_t address : {meproto::kFieldCount, meproto::kRasterErrors, meproto::kBlockCycles,
                             meproto::kFieldMargin, meproto::kWatchdogCount, meproto::kWatchdogBound})
      registers_[address] = 0;
  }

  std::string name() const override { return "fake device"; }
  double now() const override { return now_; }

  void write(const uint8_t* data, size_t size) override {
    if (halted())
      return;
    for (size_t i = 0; i < size; ++i) {
      request_.push_back(data[i]);
      if (request_.size() == meproto::kRequestBytes) {
        execute();
        request_.clear();
      }
    }
  }

  size_t read(uint8_t* data, size_t capacity, double timeout) override {
    if (halted())
      return 0;
    advance(output_.empty() ? timeout : 0.0);
    size_t count = 0;
    while (count < capacity && !output_.empty()) {
      data[count++] = output_.front();
      output_.pop_front();
    }
    now_ += count / 40e6;
    return count;
  }

  bool control(const std::string& command, std::string& message) override {
    message = "fake device: " + command;
    return command == "nop";
  }

  // What the test compares the read-back against
  std::vector<std::vector<uint8_t>> luma_by_sequence = std::vector<std::vector<uint8_t>>(256);
  std::vector<std::vector<me::Packet>> packets_by_sequence = std::vector<std::vector<me::Packet>>(256);
  int last_sequence = -1;

 private:
  int width() const { return (registers_.at(meproto::kRasterSamples) >> 16) & 0xFFF; }
  int height() const { return registers_.at(meproto::kRasterLines) & 0x3FF; }
  double period() const {
    const uint32_t samples = registers_.at(meproto::kRasterSamples) & 0xFFF;
    const int lines = ((registers_.at(meproto::kRasterField0) & 0x7FF) + (registers_.at(meproto::kRasterField1) & 0x7FF)) / 2;
    return samples * lines / 74.25e6;
  }

  void respond(int tag, int status, uint32_t data) {
    const uint8_t bytes[8] = {meproto::kTypeResponse, static_cast<uint8_t>(tag), static_cast<uint8_t>(status), 0,
                              static_cast<uint8_t>(data), static_cast<uint8_t>(data >> 8),
                              static_cast<uint8_t>(data >> 16), static_cast<uint8_t>(data >> 24)};
    output_.insert(output_.end(), bytes, bytes + 8);
  }

  void packet(int type, const std::vector<uint32_t>& words) {
    output_.push_back(static_cast<uint8_t>(type));
    output_.push_back(0);
    output_.push_back(static_cast<uint8_t>(words.size()));
    output_.push_back(static_cast<uint8_t>(words.size() >> 8));
    for (uint32_t word : words)
      for (int k = 0; k < 4; ++k)
        output_.push_back(static_cast<uint8_t>(word >> (8 * k)));
  }

  bool halted() const { return faults_.halt_after >= 0 && executed_ >= faults_.halt_after && output_.empty(); }

  void execute() {
    ++executed_;
    const bool write = request_[0] == meproto::kOpWrite;
    const int tag = request_[1];
    const uint16_t address = static_cast<uint16_t>(request_[2] | request_[3] << 8);
    const uint32_t data = request_[4] | request_[5] << 8 | request_[6] << 16 | static_cast<uint32_t>(request_[7]) << 24;
    uint32_t value = 0;
    int status = 0;
    switch (address) {
      case meproto::kId:
        value = meproto::kDesignId;
        break;
      case meproto::kSoftReset:
        break;
      case meproto::kResetStatus:
        if (write)
          sticky_ &= ~(data & 0x1F00);
        value = sticky_ | 1u << meproto::kMainPllLocked | 1u << meproto::kUsbPllLocked | 1u << 4;
        break;
      case meproto::kStreamCtrl:
        if (write) {
          stream_ = data & 1;
          if (data & 2)
            dump();
        }
        value = stream_;
        break;
      case meproto::kStreamStatus:
      case meproto::kRingStatus:
        value = 0;
        break;
      case meproto::kSdramPhase:
        if (write) {
          phase_target_ = static_cast<int8_t>(data & 0xFF);
          if (!faults_.phase_stuck)
            phase_ = phase_target_;
        }
        value = (static_cast<uint32_t>(phase_) & 0xFF) | (static_cast<uint32_t>(phase_target_) & 0xFF) << 8 |
                (phase_ != phase_target_ ? 1u << 16 : 0u);
        break;
      case meproto::kCoefAddr:
        if (write)
          coef_address_ = data & 0x7F;
        value = coef_address_;
        break;
      case meproto::kCoefData:
        if (write)
          shadow_[coef_address_] = data & 0x3FF;
        coef_address_ = (coef_address_ + 1) & 0x7F;
        break;
      case meproto::kCoefCommit:
        if (write)
          commit_ = true;
        value = commit_;
        break;
      case meproto::kSettingsApply:
        if (write)
          running_ = true;
        break;
      case meproto::kCoreStatus:
        value = (last_sequence & 0xFF) | static_cast<uint32_t>(last_parity_) << 8;
        break;
      case meproto::kFieldSlots:
        value = field_slots_;
        break;
      case meproto::kMemAddr:
        if (write)
          memory_address_ = data & 0x7FFFFF;
        value = memory_address_;
        break;
      case meproto::kMemData:
        if (write) {
          memory_[memory_address_] = data;
        } else {
          value = memory_[memory_address_];
          const bool pass = faults_.phase_wraps ? phase_ >= faults_.phase_low || phase_ <= faults_.phase_high
                                                : phase_ >= faults_.phase_low && phase_ <= faults_.phase_high;
          if (!pass)
            value ^= 0x100;
          if (faults_.reset_during_readback && memory_address_ < 0x1FFE00)
            sticky_ |= 1u << meproto::kSdramResetSeen;
        }
        memory_address_ = (memory_address_ + 1) & 0x7FFFFF;
        break;
      default:
        if (registers_.count(address) || (address >= 0x1080 && address <= 0x10D8)) {
          if (write)
            registers_[address] = data;
          value = registers_[address];
        } else {
          status = meproto::kNoRegister;
        }
    }
    respond(tag, status, write ? 0 : value);
  }

  void dump() {
    const int entries = 3;
    for (int i = 0; i < entries; ++i) {
      std::vector<uint32_t> words(meproto::kTraceWords, 0);
      words[0] = static_cast<uint32_t>(i) | static_cast<uint32_t>(entries) << 16 | (i == entries - 1 ? 1u << 31 : 0u);
      words[1] = 100 + 5 * i;
      words[2] = (i == 0 ? 2u : 0u) | (i == 1 ? 1u << 20 : 0u);
      words[3] = 0x11 * (i + 1);
      words[7] = static_cast<uint32_t>(i + 3) << 25;
      packet(meproto::kTypeTrace, words);
    }
  }

  // The map is written out here rather than taken from the library, so that
  // the test sees a wrong map in the library
  static uint32_t word_address(int bank, int row, int column) {
    return static_cast<uint32_t>(bank) << 21 | static_cast<uint32_t>(row) << 9 | static_cast<uint32_t>(column);
  }

  // The scene after a cut has four times coarser vertical detail and about
  // twice the contrast, so the cut field costs about four times the field
  // before it and the fields after it settle at about the old figure
  static uint8_t texture(int x, int y, bool cut) {
    if (cut)
      y /= 4;
    uint32_t h = static_cast<uint32_t>(x / 3) * 0x9E3779B1u ^ static_cast<uint32_t>(y / 3) * 0x85EBCA77u ^
                 (cut ? 0x27D4EB2Fu : 0u);
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    return static_cast<uint8_t>(cut ? 10 + (h & 0xEF) : 40 + (h & 0x7F) + ((x + y) & 15));
  }

  // Fields start on the field period while the estimator is enabled and the ring not frozen
  void advance(double timeout) {
    const double until = now_ + timeout;
    while (running_ && next_field_ <= until && output_.empty()) {
      now_ = std::max(now_, next_field_);
      next_field_ += period();
      const uint32_t control = registers_[meproto::kCoreCtrl];
      if ((control & 1) && !(control & meproto::kFreezeRing) && width() <= 256)
        field();
    }
    if (output_.empty())
      now_ = std::max(now_, until);
  }

  void field() {
    // COEFFICIENTS
    if (commit_ && !faults_.commit_stuck) {
      for (int bank = 0; bank < 2; ++bank)
        for (int phase = 0; phase < me::kPhases; ++phase)
          for (int tap = 0; tap < me::kTaps; ++tap) {
            const int raw = static_cast<int>(shadow_[bank * 64 + phase * 8 + tap]);
            config_.coef[bank][phase][tap] = raw >= 512 ? raw - 1024 : raw;
          }
      commit_ = false;
    }
    for (int s = 0; s < 4; ++s) {
      config_.penalty[s] = (registers_[meproto::kPenaltyLo] >> (8 * s)) & 0xFF;
      config_.penalty[s + 4] = (registers_[meproto::kPenaltyHi] >> (8 * s)) & 0xFF;
    }
    if (!estimator_)
      estimator_ = std::make_unique<me::Estimator>(config_);
    estimator_->set_config(config_);

    // CAPTURE
    me::Field field;
    field.parity = parity_;
    field.width = width();
    field.height = height();
    field.luma.resize(static_cast<size_t>(field.width) * field.height);
    for (int y = 0; y < field.height; ++y)
      for (int x = 0; x < field.width; ++x)
        field.luma[y * field.width + x] =
            texture(x + 2 * count_, 2 * y + parity_, faults_.cut_field >= 0 && count_ >= faults_.cut_field);
    const int slot = count_ % 8;
    for (int line = 0; line < field.height; ++line)
      for (int w = 0; w < field.width / 4; ++w) {
        uint32_t word = 0;
        for (int k = 0; k < 4; ++k)
          word |= static_cast<uint32_t>(field.luma[line * field.width + 4 * w + k]) << (8 * k);
        memory_[word_address(line % 4, 135 * slot + line / 4, w)] = word;
      }

    // ESTIMATE
    const std::vector<me::Packet> packets = estimator_->push_field(field);
    const int sequence = meproto::header_seq(packets.front().words.front());
    luma_by_sequence[sequence] = field.luma;
    packets_by_sequence[sequence] = packets;
    last_sequence = sequence;
    last_parity_ = parity_;
    const int ring = count_ % 8;
    for (size_t p = 0; p < packets.size(); ++p) {
      const int position = static_cast<int>(p);
      const uint32_t base = word_address(position % 4, 1080 + 18 * ring + position / 4, 0);
      for (size_t w = 0; w < packets[p].words.size(); ++w)
        memory_[base + static_cast<uint32_t>(w)] = packets[p].words[w];
      memory_[base + 511] = static_cast<uint32_t>(packets[p].words.size());
    }
    slots_[2] = slots_[1];
    slots_[1] = slots_[0];
    slots_[0] = slot;
    field_slots_ = static_cast<uint32_t>(slots_[0] | slots_[1] << 4 | slots_[2] << 8 | sequence << 16) |
                   (estimator_->reference1_valid() ? 1u << 24 : 0u) |
                   (estimator_->reference2_valid() ? 1u << 25 : 0u) | 1u << 26;

    // STREAM
    if (stream_)
      for (size_t p = 0; p < packets.size(); ++p) {
        if (count_ == faults_.drop_row_field && p == 1)
          continue;
        std::vector<uint32_t> words = packets[p].words;
        if (p + 1 == packets.size() && count_ == faults_.short_verdict_field)
          words.resize(1);
        if (p + 1 == packets.size() && count_ == faults_.previous_word_field)
          words[meproto::kPreviousWord] ^= 1;
        packet(meproto::kTypeVector, words);
        if (sent_packets_++ == faults_.bad_type_packet)
          output_[output_.size() - meproto::packet_bytes(packets[p].words.size())] = 0x00;
      }
    parity_ ^= 1;
    ++count_;
  }

  Faults faults_;
  double now_ = 0;
  std::vector<uint8_t> request_;
  std::deque<uint8_t> output_;
  std::map<uint16_t, uint32_t> registers_;
  std::unordered_map<uint32_t, uint32_t> memory_;
  uint32_t memory_address_ = 0;
  uint32_t sticky_ = 0;
  uint32_t stream_ = 0;
  int phase_ = 0;
  uint32_t coef_address_ = 0;
  uint32_t shadow_[128] = {};
  bool commit_ = false;
  int executed_ = 0;
  int phase_target_ = 0;
  bool running_ = false;
  double next_field_ = 0;
  int count_ = 0;
  int parity_ = 0;
  int last_parity_ = 0;
  int slots_[3] = {0, 0, 0};
  uint32_t field_slots_ = 0;
  int sent_packets_ = 0;
  me::Config config_;
  std::unique_ptr<me::Estimator> estimator_;
};

// HARNESS
// mectl owns the transport it opens, so it gets a proxy and the fake lives on for the comparisons
class Proxy : public mehost::Transport {
 public:
  explicit Proxy(FakeDevice& device) : device_(device) {}
  std::string name() const override { return device_.name(); }
  void write(const uint8_t* data, size_t size) override { device_.write(data, size); }
  size_t read(uint8_t* data, size_t capacity, double timeout) override { return device_.read(data, capacity, timeout); }
  double now() const override { return device_.now(); }
  bool control(const std::string& command, std::string& message) override { return device_.control(command, message); }

 private:
  FakeDevice& device_;
};

struct Outcome {
  int status = 0;
  std::string output;
};

std::unique_ptr<FakeDevice> fake;

Outcome run_mectl(const std::vector<std::string>& words, FakeDevice*& device, const Faults& faults) {
  std::vector<std::string> storage = {"mectl"};
  storage.insert(storage.end(), words.begin(), words.end());
  std::vector<char*> argv;
  for (std::string& word : storage)
    argv.push_back(word.data());
  argv.push_back(nullptr);

  auto opener = [&](const std::string&, const std::string&, std::string&) -> std::unique_ptr<mehost::Transport> {
    fake = std::make_unique<FakeDevice>(faults);
    device = fake.get();
    return std::make_unique<Proxy>(*fake);
  };
  std::ostringstream captured;
  std::streambuf* saved = std::cout.rdbuf(captured.rdbuf());
  Outcome outcome;
  outcome.status = mectl::run(static_cast<int>(argv.size()) - 1, argv.data(), opener);
  std::cout.rdbuf(saved);
  outcome.output = captured.str();
  return outcome;
}

int misses = 0;

void expect(bool condition, const std::string& what, const Outcome& outcome) {
  std::cout << (condition ? "pass " : "MISS ") << what << "\n";
  if (!condition) {
    ++misses;
    std::cout << outcome.output;
  }
}

bool contains(const std::string& text, const std::string& part) { return text.find(part) != std::string::npos; }

std::string read_text(const std::string& path) {
  std::ifstream input(path, std::ios::binary);
  std::ostringstream text;
  text << input.rdbuf();
  return text.str();
}

// Missing or unreadable output files read as empty, so the expectation on them fails
me::Sequence sequence_or_empty(const std::string& path) {
  try {
    return me::read_sequence(path);
  } catch (const std::exception&) {
    return me::Sequence();
  }
}

std::vector<me::Packet> packets_or_empty(const std::string& path) {
  try {
    return me::read_packets(path);
  } catch (const std::exception&) {
    return {};
  }
}

}  // namespace

int main(int argc, char** argv) {
  const std::string directory = argc > 1 ? argv[1] : ".";
  // A wait that never ends is a failure of this test, not a hang of CI
  alarm(300);
  FakeDevice* device = nullptr;

  // PARSER
  {
    mehost::StreamParser parser;
    const uint8_t good[] = {0xD1, 0x05, 0x00, 0x00, 0x78, 0x56, 0x34, 0x12, 0xD2, 0x00, 0x01, 0x00, 1, 2, 3, 4};
    parser.push(good, sizeof good);
    const uint8_t bad[] = {0xD3, 0x00, 0x05, 0x00};
    parser.push(bad, sizeof bad);
    Outcome note;
    note.output = parser.message() + "\n";
    expect(parser.responses.size() == 1 && parser.responses[0].data == 0x12345678 && parser.packets.size() == 1 &&
               parser.failed() && contains(parser.message(), "byte offset 18") &&
               contains(parser.message(), "trace packet word count 5"),
           "parser takes a response and a vector packet and stops at a trace word count of 5 (offset 18)", note);
    parser.resynchronize();
    parser.push(good, 8);
    expect(!parser.failed() && parser.responses.size() == 2, "parser resumes after an explicit resynchronization",
           note);
  }

  // BRING-UP AND READ-BACK
  const std::string packets_file = directory + "/fake_capture.packets";
  const std::string field_file = directory + "/fake_field.seq";
  const std::string ring_file = directory + "/fake_ring.packets";
  const std::string table_file = directory + "/fake_trace.txt";
  const std::string vcd_file = directory + "/fake_trace.vcd";
  for (const std::string& path : {packets_file, field_file, ring_file, table_file, vcd_file})
    std::remove(path.c_str());
  Faults clean;
  Outcome outcome = run_mectl({"id", ":", "raster", "r64", ":", "status", ":", "phase-sweep", ":", "coef-load", ":",
                               "start", ":", "capture", "3", packets_file, ":", "freeze", ":", "wait", "0.001", ":",
                               "readback-field", "n", field_file, ":", "readback-ring", ring_file, ":", "unfreeze",
                               ":", "trace-arm", "--trigger", "match", "--group", "0", "--mask", "0=FF", ":",
                               "trace-dump", table_file, vcd_file, ":", "read", "0x3000", ":", "sim", "nop"},
                              device, clean);
  expect(contains(outcome.output, "id ok 0x4D450002 matches"), "id", outcome);
  expect(contains(outcome.output, "  map -24..+23 " + std::string(21, '.') + "+++++" + std::string(22, '.') + "\n") &&
             contains(outcome.output, "phase-sweep ok window -3..+1 chosen -1"),
         "phase sweep map and chosen phase", outcome);
  expect(contains(outcome.output, "coef-load ok 96 entries from generated committed"), "coef-load", outcome);
  expect(contains(outcome.output, "capture ok 3 fields"), "capture", outcome);
  const std::vector<me::Packet> captured = packets_or_empty(packets_file);
  expect(captured.size() == 3 * 4, "capture file holds 3 fields of 3 rows and a verdict", outcome);
  if (device && device->last_sequence >= 0) {
    const me::Sequence sequence = sequence_or_empty(field_file);
    expect(contains(outcome.output, "readback-field ok") && sequence.width == 64 && sequence.height == 24 &&
               sequence.luma == device->luma_by_sequence[device->last_sequence],
           "readback-field n equals the luma of the last field", outcome);
    const std::vector<me::Packet> ring = packets_or_empty(ring_file);
    bool same = ring.size() == device->packets_by_sequence[device->last_sequence].size();
    for (size_t i = 0; same && i < ring.size(); ++i)
      same = ring[i].words == device->packets_by_sequence[device->last_sequence][i].words;
    expect(same && contains(outcome.output, "readback-ring ok"), "readback-ring equals the packets of the last field", outcome);
  }
  expect(contains(outcome.output, "trace-dump ok 3 entries of group 0, trigger at entry 1"), "trace-dump", outcome);
  expect(contains(read_text(table_file), "0 100 0 0 0 field_change ") && contains(read_text(vcd_file), "#2100\n") &&
             contains(read_text(table_file), " vector_word=0x00000800"),
         "trace table and VCD", outcome);
  expect(contains(outcome.output, "read FAIL 0x3000 answered with status 2"), "read of an unmapped register",
         outcome);
  expect(contains(outcome.output, "sim ok fake device: nop") && outcome.status == 1,
         "sim passes its text to the transport, and a failed command gives exit status 1",
         outcome);

  // CHECK
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check"}, device, clean);
  expect(contains(outcome.output, "check ok"), "check passes on an undisturbed device", outcome);
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check", "--flip-luma", "n-1", "100"},
                      device, clean);
  expect(contains(outcome.output, "check FAIL") && outcome.status == 1, "check fails with a flipped luma byte",
         outcome);
  Faults reset;
  reset.reset_during_readback = true;
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check"}, device, reset);
  expect(contains(outcome.output, "check FAIL not trusted: RESET_STATUS"), "check fails on a reset in the read-back",
         outcome);

  // SCENE CUT
  // The fake's pan runs at 2 pixels a field, so the field after the cut is
  // matched within its scene and falls well below the cut field
  const std::string fields_file = directory + "/fake_fields.txt";
  std::remove(fields_file.c_str());
  Faults cut;
  cut.cut_field = 6;
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "capture", "8", packets_file, "--fields",
                       fields_file},
                      device, cut);
  expect(contains(outcome.output, "capture ok 8 fields SEQ ") &&
             contains(outcome.output, " 0 with an invalid verdict, 1 flagged as a cut,"),
         "capture counts one cut", outcome);
  {
    const std::vector<me::Packet> packets = packets_or_empty(packets_file);
    std::istringstream table(read_text(fields_file));
    std::string line;
    std::getline(table, line);
    bool same = line == "# seq parity gen valid broken noref decided cut figure s previous_cut previous_figure p "
                        "base_figure q settings";
    int lines = 0;
    int cuts = 0;
    for (const me::Packet& packet : packets) {
      if (meproto::header_row(packet.words[0]) != meproto::kVerdictRow)
        continue;
      const uint32_t header = packet.words[0];
      const uint32_t cut_word = packet.words.at(1);
      const uint32_t previous = packet.words.at(2);
      const uint32_t base = packet.words.at(3);
      std::ostringstream expected;
      expected << meproto::header_seq(header) << " " << meproto::header_parity(header) << " "
               << meproto::header_generation(header) << " 1 0 " << meproto::header_noref(header) << " "
               << meproto::cut_decided(cut_word) << " " << meproto::cut_flagged(cut_word) << " "
               << meproto::cut_has_figure(cut_word) << " " << meproto::cut_figure(cut_word) << " "
               << meproto::cut_flagged(previous) << " " << meproto::cut_has_figure(previous) << " "
               << meproto::cut_figure(previous) << " " << meproto::cut_has_figure(base) << " "
               << meproto::cut_figure(base) << " " << mehost::hex(packet.words.at(4));
      same = same && std::getline(table, line) && line == expected.str();
      cuts += meproto::cut_flagged(cut_word);
      ++lines;
    }
    same = same && !std::getline(table, line);
    expect(same && lines == 8 && cuts == 1, "field table holds each field's verdict words, one cut among them",
           outcome);
  }

  // The check waits through several fields for a later cut
  cut.cut_field = 12;
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check", "--after-cut"}, device, cut);
  expect(contains(outcome.output, "  carried 0x6") && contains(outcome.output, " decided=0 cut=1 figure=1 ") &&
             contains(outcome.output, "from field n-1's cut and base words, equal to field n's previous and base words") &&
             contains(outcome.output, "check ok SEQ "),
         "check --after-cut checks the field after the cut from the carried cut state", outcome);
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check", "--after-cut", "--flip-verdict",
                       "n-1", "1", "30"},
                      device, cut);
  expect(contains(outcome.output, "check FAIL not trusted: the cut state carried into field n cannot be rebuilt: "
                                  "field n-1's cut word 0x") &&
             outcome.status == 1,
         "check fails on a flipped CUT bit of field n-1", outcome);
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check", "--after-cut", "--flip-verdict",
                       "n", "1", "0"},
                      device, cut);
  expect(contains(outcome.output, "  verdict cut word: device 0x") &&
             contains(outcome.output, "check FAIL SEQ ") && contains(outcome.output, ": 1 of ") && outcome.status == 1,
         "check fails on a changed figure in field n's cut word", outcome);
  outcome = run_mectl({"raster", "r64", ":", "coef-load", ":", "start", ":", "check", "--after-cut", "--flip-verdict",
                       "n-1", "1", "30", "--flip-verdict", "n", "2", "30"},
                      device, cut);
  expect(contains(outcome.output, "check FAIL not trusted: ") && contains(outcome.output, ", but field n's base word is") &&
             outcome.status == 1,
         "check fails on the base with the carried CUT bit cleared in both words", outcome);
  Faults no_cut;
  outcome = run_mectl({"raster", "r64", ":", "start", ":", "check", "--after-cut"}, device, no_cut);
  expect(contains(outcome.output, "check FAIL no field flagged as a cut and row 0 of the field after it within "),
         "check --after-cut fails when no cut comes", outcome);

  Faults short_verdict;
  short_verdict.short_verdict_field = 2;
  outcome = run_mectl({"raster", "r64", ":", "start", ":", "capture", "4", packets_file}, device, short_verdict);
  expect(contains(outcome.output, "capture FAIL vector stream byte offset ") &&
             contains(outcome.output, " row 127 has 1 words, 5 expected"),
         "capture rejects a verdict of one word", outcome);
  Faults previous_word;
  previous_word.previous_word_field = 3;
  outcome = run_mectl({"raster", "r64", ":", "start", ":", "capture", "5", packets_file}, device, previous_word);
  expect(contains(outcome.output, "capture FAIL vector stream byte offset ") &&
             contains(outcome.output, " previous word 0x") && contains(outcome.output, " without DECIDED"),
         "capture names a previous word that is not the cut word of the field before", outcome);

  // BAD INPUTS
  Faults no_window;
  no_window.phase_low = 30;
  outcome = run_mectl({"phase-sweep"}, device, no_window);
  expect(contains(outcome.output, "phase-sweep FAIL no window") && outcome.status == 1, "no window", outcome);

  Faults wrapped;
  wrapped.phase_low = 20;
  wrapped.phase_high = -22;
  wrapped.phase_wraps = true;
  outcome = run_mectl({"phase-sweep", ":", "phase-sweep", "--from", "-10", "--to", "21"}, device, wrapped);
  expect(contains(outcome.output, "  map -24..+23 +++" + std::string(41, '.') + "++++\n") &&
             contains(outcome.output, "phase-sweep ok window +20..-22 chosen +23") &&
             contains(outcome.output, "  map -10..+21 " + std::string(30, '.') + "++\n") &&
             contains(outcome.output, "phase-sweep ok window +20..+21 chosen +20"),
         "a window across +23 to -24 wraps only in a sweep of the whole period", outcome);

  Faults dropped;
  dropped.drop_row_field = 2;
  outcome = run_mectl({"raster", "r64", ":", "start", ":", "capture", "4", packets_file}, device, dropped);
  expect(contains(outcome.output, "capture FAIL vector stream byte offset ") &&
             contains(outcome.output, " row 2 where row 1 of SEQ"),
         "capture names a missing row with its offset", outcome);

  Faults bad_type;
  bad_type.bad_type_packet = 5;
  outcome = run_mectl({"raster", "r64", ":", "start", ":", "capture", "4", packets_file}, device, bad_type);
  expect(contains(outcome.output, "capture FAIL link: device stream byte offset ") &&
             contains(outcome.output, "type byte 0x00 is no packet type") && outcome.status == 2,
         "a malformed stream stops mectl with exit status 2", outcome);

  outcome = run_mectl({"bogus"}, device, clean);
  expect(outcome.status == 2, "an unknown command is a usage error", outcome);
  outcome = run_mectl({"--bogus", "id"}, device, clean);
  expect(outcome.status == 2 && outcome.output.empty(), "an unknown option is a usage error and runs nothing",
         outcome);
  outcome = run_mectl({"check", "--bogus"}, device, clean);
  expect(outcome.status == 2 && outcome.output.empty(), "an unknown option of check is a usage error", outcome);
  outcome = run_mectl({"--help"}, device, clean);
  expect(outcome.status == 0 && contains(outcome.output, "  phase-sweep [--from A] [--to B]") &&
             contains(outcome.output, "--trigger immediate|match|event|match-or-event") &&
             contains(outcome.output, "--changes-only") && contains(outcome.output, "  sim TEXT"),
         "--help lists the commands and the trace-arm options", outcome);

  // BOUNDED WAITS
  // Each wait must end on transport time, or when the link stops advancing
  Faults stuck_phase;
  stuck_phase.phase_stuck = true;
  outcome = run_mectl({"phase-set", "5", ":", "id"}, device, stuck_phase);
  expect(contains(outcome.output, "phase-set FAIL no SDRAM_PHASE at offset +5 with bit 16 clear within ") &&
             contains(outcome.output, "target=5 stepping=1") && contains(outcome.output, "id ok") &&
             outcome.status == 1,
         "phase-set fails within its bound when the offset never reaches the target", outcome);
  Faults stuck_commit;
  stuck_commit.commit_stuck = true;
  outcome = run_mectl({"raster", "r64", ":", "coef-load"}, device, stuck_commit);
  expect(contains(outcome.output, "coef-load FAIL no COEF_COMMIT clear") && outcome.status == 1,
         "coef-load fails within its bound when COEF_COMMIT never clears", outcome);
  for (const auto& entry : std::vector<std::pair<int, std::vector<std::string>>>{
           {2, {"phase-set", "5"}}, {5, {"raster", "r64", ":", "start", ":", "capture", "2", packets_file}},
           {0, {"wait", "0.01"}}, {1, {"phase-sweep"}}}) {
    Faults halt;
    halt.halt_after = entry.first;
    outcome = run_mectl(entry.second, device, halt);
    expect(contains(outcome.output, "FAIL link: transport fake device no longer advances") && outcome.status == 2,
           "a link that stops dead ends '" + entry.second.front() + "' with exit status 2", outcome);
  }

  std::cout << (misses ? "fake device test: " + std::to_string(misses) + " misses\n" : "fake device test: all pass\n");
  return misses ? 1 : 0;
}
