#include "testbench.h"

#include <algorithm>
#include <cstdlib>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>

#include <sys/wait.h>
#include <unistd.h>

#include "Vtb_harness.h"
#include "me_protocol.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

namespace tb {

namespace {

// REGISTER MAP
constexpr uint32_t kId = meproto::kId;
constexpr uint32_t kSoftReset = meproto::kSoftReset;
constexpr uint32_t kResetStatus = meproto::kResetStatus;
constexpr uint32_t kStreamCtrl = meproto::kStreamCtrl;
constexpr uint32_t kStreamStatus = meproto::kStreamStatus;
constexpr uint32_t kCoreCtrl = meproto::kCoreCtrl;
// clk_video and clk_sdram synchronizers and the capture FIFO between capture and the field writer
constexpr uint64_t kFreezeSettle = 5 * kUs;
constexpr uint32_t kCoreStatus = meproto::kCoreStatus;
constexpr uint32_t kRasterSamples = meproto::kRasterSamples;
constexpr uint32_t kRasterLines = meproto::kRasterLines;
constexpr uint32_t kRasterField0 = meproto::kRasterField0;
constexpr uint32_t kRasterField1 = meproto::kRasterField1;
constexpr uint32_t kSettingsApply = meproto::kSettingsApply;
constexpr uint32_t kPenaltyLo = meproto::kPenaltyLo;
constexpr uint32_t kPenaltyHi = meproto::kPenaltyHi;
constexpr uint32_t kCoefAddr = meproto::kCoefAddr;
constexpr uint32_t kCoefData = meproto::kCoefData;
constexpr uint32_t kCoefCommit = meproto::kCoefCommit;
constexpr uint32_t kFieldCount = meproto::kFieldCount;
constexpr uint32_t kRasterErrors = meproto::kRasterErrors;
constexpr uint32_t kBlockCycles = meproto::kBlockCycles;
constexpr uint32_t kFieldMargin = meproto::kFieldMargin;
constexpr uint32_t kWatchdogCount = meproto::kWatchdogCount;
constexpr uint32_t kWatchdogBound = meproto::kWatchdogBound;
constexpr uint32_t kFieldSlots = meproto::kFieldSlots;
constexpr uint32_t kTraceCtrl = meproto::kTraceCtrl;
constexpr uint32_t kTraceStatus = meproto::kTraceStatus;
constexpr uint32_t kTracePosition = meproto::kTracePosition;
constexpr uint32_t kTraceCount = meproto::kTraceCount;
constexpr uint32_t kTraceEvents = meproto::kTraceEvents;
constexpr uint32_t kTraceMask = meproto::kTraceMask0;
constexpr uint32_t kTraceValue = meproto::kTraceValue0;
constexpr uint32_t kMemAddr = meproto::kMemAddr;
constexpr uint32_t kRingStatus = meproto::kRingStatus;

constexpr uint32_t kDesignId = meproto::kDesignId;

// SCENE CUT REGISTERS
constexpr uint32_t kCutCtrl = 0x1050;
constexpr uint32_t kCutCount = 0x1054;
constexpr uint32_t kCutFigure = 0x1058;
constexpr uint32_t kCutPrevious = 0x105C;
constexpr uint32_t kCutBase = 0x104C;
constexpr size_t kVerdictWords = 5;     // header, cut, previous, base and settings words
constexpr uint32_t kCutCtrlReset = 0x040D3001u;
constexpr uint32_t kDecided = 1u << 31;
constexpr uint32_t kCutFlag = 1u << 30;
constexpr uint32_t kFigureFlag = 1u << 29;
constexpr uint32_t kFigureMask = 0x0FFFFFFFu;

// Assumed recovery times; fields starting inside them may or may not be captured
constexpr uint64_t kVideoRecover = 20 * kUs;
// A field start and the field end before it reach the field writer about
// 0.15 us after the F edge, and a video reset empties the capture FIFO
constexpr uint64_t kStartCrossing = 1 * kUs;
constexpr int kCutSamples = 32;
constexpr uint64_t kMargin = 2 * kUs;
constexpr uint64_t kSoftResetLength = 64 * 1000000000000ull / 60000000ull;

// Bounds of a block row's estimation, from the arrival of its last line. A row
// cannot start before that line is in, and it must have left the core within
// one block row period plus kRowLead for capture, commit and refill, because
// the core keeps up with the rows. The log prints the latency measured at the
// port. kVectorTransit covers the vector FIFO to the ring.
constexpr uint64_t kRowLead = 10 * kUs;
constexpr uint64_t kVectorTransit = 2 * kUs;
constexpr int kCaptureSlackLines = 2;
// A clock loss is declared 2 us after the last edge, plus a toggle period of
// clk_video / 32 and the synchronizers
constexpr uint64_t kLossReport = 3 * kUs;

std::string at(uint64_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "t=%.4f us", t / 1e6);
  return text;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

Domain domain_of(uint32_t address) {
  if (address < 0x1000)
    return kUsbDomain;
  if (address < 0x2000)
    return kCoreDomain;
  return kSdramDomain;
}

bool mapped(uint32_t address) {
  static const std::set<uint32_t> registers = {
      0x0000, 0x0004, 0x0008, 0x000C, 0x0010, 0x0014, 0x1000, 0x1004, 0x1010, 0x1014, 0x1018, 0x101C,
      0x1020, 0x1030, 0x1034, 0x1040, 0x1044, 0x1048, 0x104C, 0x1050, 0x1054, 0x1058, 0x105C, 0x1060, 0x1064, 0x1068, 0x106C, 0x1070,
      0x1074, 0x1078, 0x1080,
      0x1084, 0x1088, 0x108C, 0x1090, 0x2000, 0x2004, 0x2008};
  if (address >= kTraceMask && address <= kTraceValue + 24 && address % 4 == 0 && (address & 0x1F) <= 24)
    return true;
  return registers.count(address) != 0;
}

}  // namespace

struct Testbench::Pins {
  bool sdram_clk, cke, cs_n, ras_n, cas_n, we_n;
  int ba, a, dqm;
  uint32_t dq;
  bool rd_n, wr_n, oe_n, siwu_n, reset_n;
  uint8_t usb_d;                  // as the bridge sees it
  uint8_t usb_bus;                // resolved at the pins
  uint8_t led;

  SdramPins sdram() const {
    SdramPins pins;
    pins.cke = cke;
    pins.cs_n = cs_n;
    pins.ras_n = ras_n;
    pins.cas_n = cas_n;
    pins.we_n = we_n;
    pins.ba = ba;
    pins.a = a;
    pins.dqm = dqm;
    pins.dq = dq;
    return pins;
  }
  UsbDevicePins usb() const {
    UsbDevicePins pins;
    pins.rd_n = rd_n;
    pins.wr_n = wr_n;
    pins.oe_n = oe_n;
    pins.siwu_n = siwu_n;
    pins.reset_n = reset_n;
    pins.d = usb_d;
    return pins;
  }
  bool command_differs(const Pins& other) const {
    return cke != other.cke || cs_n != other.cs_n || ras_n != other.ras_n || cas_n != other.cas_n ||
           we_n != other.we_n || ba != other.ba || a != other.a || dqm != other.dqm;
  }
};

Testbench::Pins Testbench::read_pins() const {
  Pins pins;
  pins.sdram_clk = top_->sdram_clk;
  pins.cke = top_->sdram_cke;
  pins.cs_n = top_->sdram_cs_n;
  pins.ras_n = top_->sdram_ras_n;
  pins.cas_n = top_->sdram_cas_n;
  pins.we_n = top_->sdram_we_n;
  pins.ba = top_->sdram_ba;
  pins.a = top_->sdram_a;
  pins.dqm = top_->sdram_dqm;
  pins.dq = top_->sdram_dq_bus;
  pins.rd_n = top_->usb_rd_n;
  pins.wr_n = top_->usb_wr_n;
  pins.oe_n = top_->usb_oe_n;
  pins.siwu_n = top_->usb_siwu_n;
  pins.reset_n = top_->usb_reset_n;
  pins.usb_d = top_->usb_d_seen;
  pins.usb_bus = top_->usb_d_bus;
  pins.led = top_->led;
  return pins;
}

// SET-UP
Testbench::Testbench(const Options& options)
    : options_(options),
      scenario_(read_scenario(options.scenario)),
      context_(new VerilatedContext),
      oscillator_(25e6, 10 * kNs),
      video_clock_(74.25e6, 0),
      usb_(60e6, 3 * kNs) {
  context_->timeprecision(-12);
  // The input delay cells read their spread as a plusarg at time zero.
  std::string argument = "+delayg_percent=100";
  for (const auto& command : scenario_.commands)
    if (command.op() == "usb_input_delay") {
      argument = "+delayg_percent=" + std::to_string(command.number(1));
      note("USB input delay cells at " + std::to_string(command.number(1)) + " % of their nominal delay");
    }
  const char* arguments[] = {"tb", argument.c_str()};
  context_->commandArgs(2, arguments);
  if (!options_.trace.empty())
    context_->traceEverOn(true);
  top_.reset(new Vtb_harness(context_.get(), "top"));
  video_clock_.stop();
  reference_ = scenario_.rasters["1080i60"];
  pattern_.reset(new MovingTexture(MovingTexture::kPan, 2.0, 1.0, 1));
  source_.reset(new VideoSource(pattern_.get()));
  source_->set_raster(reference_);
  source_->set_reference(reference_);

  config_.coef = me::generate_coefficients();
  if (!options_.coef_file.empty()) {
    me::CoefTable table = me::read_coefficients(options_.coef_file);
    if (table != config_.coef)
      throw std::runtime_error("coefficient file " + options_.coef_file +
                               " differs from me::generate_coefficients()");
  }
  configs_.push_back(ConfigPoint{0, me::Config()});
  generations_.push_back({0, 0});
}

Testbench::~Testbench() {
#if VM_TRACE
  if (trace_) {
    trace_->close();
    delete trace_;
  }
#endif
  top_->final();
}

void Testbench::error(uint64_t t, const std::string& text) {
  ++errors_;
  if (messages_.size() < 60)
    messages_.push_back(at(t) + " " + text);
}

void Testbench::note(const std::string& text) { notes_.push_back(text); }

// HOST REQUESTS
int Testbench::request(bool write, uint32_t address, uint32_t data, const std::string& note_text, int opcode) {
  if (host_session_)
    throw std::runtime_error("the testbench tried to send a request during the host session (" + note_text + ")");
  Request r;
  r.tag = next_tag_;
  next_tag_ = (next_tag_ + 1) & 0xFF;
  r.write = write;
  r.address = address;
  r.data = data;
  r.queued = now_;
  r.byte_begin = bytes_queued_;
  bytes_queued_ += 8;
  r.byte_end = bytes_queued_;
  r.note = note_text;
  std::vector<uint8_t> bytes(meproto::kRequestBytes);
  meproto::encode_request(bytes.data(), write, static_cast<uint8_t>(r.tag), static_cast<uint16_t>(address), data);
  if (opcode >= 0)
    bytes[0] = static_cast<uint8_t>(opcode);
  r.opcode = bytes[0];
  usb_.send(bytes);
  requests_.push_back(r);
  return static_cast<int>(requests_.size() - 1);
}

int Testbench::read_expect(uint32_t address, uint32_t value, uint32_t mask, const std::string& note_text) {
  int index = request(false, address, 0, note_text);
  requests_[index].check_data = true;
  requests_[index].expect_data = value;
  requests_[index].mask = mask;
  return index;
}

bool Testbench::all_answered() const {
  for (size_t i = next_answer_; i < requests_.size(); ++i)
    if (!requests_[i].answered && !requests_[i].bad_opcode && !requests_[i].may_be_lost)
      return false;
  return true;
}

bool Testbench::near_reset(Domain domain, uint64_t from, uint64_t to) const {
  for (const auto& window : windows_) {
    bool relevant = window.domain == domain ||
                    (domain == kSdramDomain && window.domain == kCoreDomain);
    if (!relevant)
      continue;
    uint64_t end = window.end == kNever ? kNever : window.end + kMargin;
    if (window.begin <= to + kMargin && end >= from)
      return true;
  }
  return false;
}

void Testbench::process_responses(uint64_t t) {
  auto& responses = usb_.parser.responses;
  while (responses_seen_ < responses.size()) {
    const Response& response = responses[responses_seen_++];
    size_t k = next_answer_;
    while (k < requests_.size() && (requests_[k].answered || requests_[k].bad_opcode ||
                                    (requests_[k].may_be_lost && requests_[k].tag != response.tag))) {
      if (!requests_[k].answered && requests_[k].may_be_lost)
        requests_[k].answered = true;
      ++k;
    }
    if (k >= requests_.size()) {
      error(t, "response with tag " + std::to_string(response.tag) + " but no request outstanding");
      continue;
    }
    Request& r = requests_[k];
    next_answer_ = k + 1;
    if (r.tag != response.tag)
      error(t, "response tag " + std::to_string(response.tag) + " where the request " + r.note + " at " +
                   hex(r.address) + " had tag " + std::to_string(r.tag));
    r.answered = true;
    r.answered_at = t;
    r.status = response.status;
    r.read_data = response.data;

    Domain domain = domain_of(r.address);
    bool near = near_reset(domain, r.queued, t);
    std::set<int> allowed;
    if (r.expect_status >= 0)
      allowed.insert(r.expect_status);
    else
      allowed.insert(mapped(r.address) ? 0 : 2);
    if (near && !r.strict_status)
      allowed.insert({0, 1, 3});
    std::string name = std::string(r.write ? "write " : "read ") + hex(r.address) + (r.note.empty() ? "" : " (" + r.note + ")");
    if (!allowed.count(r.status))
      error(t, name + " answered with status " + std::to_string(r.status));
    if (!r.write && r.status != 0 && r.read_data != 0)
      error(t, name + " with status " + std::to_string(r.status) + " returned data " + hex(r.read_data));
    if (r.status == 0 && r.check_data && !near && (r.read_data & r.mask) != (r.expect_data & r.mask))
      error(t, name + " returned " + hex(r.read_data) + ", expected " + hex(r.expect_data) + " under mask " +
                   hex(r.mask));
    if (r.check_differs && (r.status != 0 || (r.read_data & r.mask) == (r.differs_data & r.mask)))
      error(t, name + " returned " + hex(r.read_data) + " with status " + std::to_string(r.status) +
                   ", expected a status 0 answer other than " + hex(r.differs_data) + " under mask " + hex(r.mask));
    if (r.check_range && (r.status != 0 || (r.read_data & r.mask) < r.range_low || (r.read_data & r.mask) > r.range_high))
      error(t, name + " returned " + hex(r.read_data) + " with status " + std::to_string(r.status) + ", expected " +
                   hex(r.range_low) + " to " + hex(r.range_high) + " under mask " + hex(r.mask));
    if (r.within && r.taken_at != kNever && t <= r.taken_at + r.within)
      note(name + " answered " + std::to_string((t - r.taken_at) / kNs) + " ns after its last byte, within " +
           std::to_string(r.within / kNs) + " ns, the device sent " +
           std::to_string(usb_.parser.bytes() - r.bytes_out_at_take) + " bytes up to the answer's last");
    if (r.within && (r.taken_at == kNever || t > r.taken_at + r.within)) {
      int vector = 0, trace = 0, answers = 0;
      for (const auto& p : usb_.parser.packets)
        if (p.last_byte > r.taken_at && p.first_byte < t)
          ++(p.type == meproto::kTypeVector ? vector : trace);
      for (const auto& q : usb_.parser.responses)
        if (q.time > r.taken_at && q.time < t)
          ++answers;
      error(t, name + " answered " + std::to_string((t - std::min(t, r.taken_at)) / kNs) + " ns after its last byte, " +
                   "more than the " + std::to_string(r.within / kNs) + " ns allowed, with " + std::to_string(vector) +
                   " vector packets, " + std::to_string(trace) + " trace packets and " + std::to_string(answers) +
                   " responses sent in between" +
                   (r.taken_at == kNever ? std::string()
                                         : ", " + std::to_string(usb_.parser.bytes() - r.bytes_out_at_take) +
                                               " device bytes up to the answer's last"));
    }
    if (r.on_answer)
      r.on_answer(r);
    // The device counts a packet at its last byte, so the one it was sending
    // when it took the read goes out ahead of the answer but is counted by the
    // next read
    if (!r.write && r.address == kStreamStatus && r.status == 0) {
      last_status_packets_ = 0;
      status_carry_ = false;
      for (const auto& p : usb_.parser.packets)
        if (p.type == meproto::kTypeVector) {
          ++last_status_packets_;
          if (r.taken_at == kNever || p.last_byte > r.taken_at)
            status_carry_ = true;
        }
    }
  }
}

bool Testbench::resets_seen() const {
  for (const auto& w : windows_)
    if (w.what != "power-up" && w.what != "video start")
      return true;
  return false;
}

void Testbench::check_requests() {
  for (const auto& r : requests_) {
    if (r.answered || r.bad_opcode || r.may_be_lost)
      continue;
    error(now_, std::string("no response to the ") + (r.write ? "write " : "read ") + hex(r.address) +
                    (r.note.empty() ? "" : " (" + r.note + ")") + " queued at " + at(r.queued));
  }
}

void Testbench::queue_configuration(bool stream_enable) {
  const Raster& r = reference_;
  uint32_t samples = r.samples | r.active << 16;
  uint32_t field0 = r.field_lines[0] | r.field_blank[0] << 16;
  uint32_t field1 = r.field_lines[1] | r.field_blank[1] << 16;
  request(true, kRasterSamples, samples, "RASTER_SAMPLES");
  request(true, kRasterLines, r.lines, "RASTER_LINES");
  request(true, kRasterField0, field0, "RASTER_FIELD0");
  request(true, kRasterField1, field1, "RASTER_FIELD1");
  int apply = request(true, kSettingsApply, 1, "SETTINGS_APPLY");
  requests_[apply].on_answer = [this](const Request& q) {
    if (q.status != 0)
      return;
    generation_ = (generation_ + 1) & 0xF;
    generations_.push_back({q.answered_at, generation_});
  };

  uint32_t low = 0, high = 0;
  for (int slot = 0; slot < 4; ++slot) {
    low |= static_cast<uint32_t>(config_.penalty[slot] & 0xFF) << (8 * slot);
    high |= static_cast<uint32_t>(config_.penalty[slot + 4] & 0xFF) << (8 * slot);
  }
  request(true, kPenaltyLo, low, "PENALTY_LO");
  request(true, kPenaltyHi, high, "PENALTY_HI");
  uint32_t control = 1u | (config_.force_single ? 2u : 0u);
  request(true, kCoreCtrl, control, "CORE_CTRL");

  for (int bank = 0; bank < 2; ++bank)
    for (int phase = 0; phase < me::kPhases; ++phase) {
      request(true, kCoefAddr, bank * 64 + phase * 8, "COEF_ADDR");
      for (int tap = 0; tap < me::kTaps; ++tap)
        request(true, kCoefData, static_cast<uint32_t>(config_.coef[bank][phase][tap]) & 0x3FF, "COEF_DATA");
    }
  int commit = request(true, kCoefCommit, 1, "COEF_COMMIT");
  requests_[commit].on_answer = [this](const Request& q) {
    if (q.status != 0)
      return;
    configs_.push_back(ConfigPoint{q.answered_at, config_});
    configured_at_.push_back(q.answered_at);
  };

  read_expect(kRasterSamples, samples, 0x0FFF0FFF, "RASTER_SAMPLES");
  read_expect(kRasterLines, r.lines, 0x3FF, "RASTER_LINES");
  read_expect(kRasterField0, field0, 0x07FF07FF, "RASTER_FIELD0");
  read_expect(kRasterField1, field1, 0x07FF07FF, "RASTER_FIELD1");
  read_expect(kPenaltyLo, low, 0xFFFFFFFF, "PENALTY_LO");
  read_expect(kPenaltyHi, high, 0xFFFFFFFF, "PENALTY_HI");
  read_expect(kCoreCtrl, control, 0x7, "CORE_CTRL");
  read_expect(kCoefAddr, (64 + 7 * 8 + me::kTaps) & 0x7F, 0x7F, "COEF_ADDR after the table");
  if (cut_ctrl_set_) {
    int index = request(true, kCutCtrl, cut_ctrl_, "CUT_CTRL");
    track_cut_ctrl(requests_[index]);
    read_expect(kCutCtrl, cut_ctrl_, 0xFFFFFFFF, "CUT_CTRL");
  }
  if (stream_enable) {
    stream_enable_ = true;
    request(true, kStreamCtrl, 1, "STREAM_CTRL");
    read_expect(kStreamCtrl, 1, 0x1, "STREAM_CTRL");
  }
}

// Responses of back-to-back accesses across a reset: a write answered with
// status 1 has no effect, and a read sees the reset value or a value written
void Testbench::check_bursts() {
  for (const auto& burst : bursts_) {
    std::set<uint32_t> values;
    bool any = true;
    bool met_reset = false, back = false, answered_after = false;
    for (int index : burst.requests) {
      const Request& r = requests_[index];
      if (!r.answered || r.status < 0) {
        any = true;
        continue;
      }
      uint32_t value = r.data & burst.mask;
      uint32_t reset = burst.reset_value & burst.mask;
      if (r.status == 1 || r.status == 3) {
        met_reset = true;
        if (r.status == 1 && back)
          error(r.answered_at, "access to " + hex(burst.address) +
                                   " answered 'in reset' after the domain had already answered again");
      } else if (r.status == 0 && met_reset) {
        back = true;
      }
      if (r.status == 0)
        answered_after = true;
      if (r.write) {
        if (r.status == 0) {
          values = {value};
          any = false;
        } else if (r.status == 1) {
          values.insert(reset);
        } else if (r.status == 3) {
          values.insert(value);
          values.insert(reset);
        }
      } else {
        uint32_t seen = r.read_data & burst.mask;
        if (r.status == 0) {
          if (!any && !values.count(seen))
            error(r.answered_at, "read of " + hex(burst.address) + " across a reset returned " + hex(seen) +
                                     ", which was neither written nor the reset value");
          values = {seen};
          any = false;
        } else {
          values.insert(reset);
        }
      }
    }
    if (burst.domain != kUsbDomain && !met_reset) {
      // The bridge takes the next request only once the reset's answer has
      // left, and that answer waits for a packet in progress, which can
      // outlast a 64-cycle soft reset. Only a burst queued behind the reset
      // and an answer later than the reset itself can be held off this way.
      int vector = 0, trace = 0;
      uint64_t answer = 0;
      if (burst.reset_request >= 0 && requests_[burst.reset_request].answered && !burst.requests.empty()) {
        const Request& reset = requests_[burst.reset_request];
        answer = reset.answered_at;
        uint64_t taken = reset.taken_at == kNever ? reset.queued : reset.taken_at;
        bool behind = requests_[burst.requests.front()].queued <= answer && answer > taken + kSoftResetLength;
        for (const auto& p : usb_.parser.packets)
          if (behind && p.last_byte > taken && p.first_byte < answer)
            ++(p.type == meproto::kTypeVector ? vector : trace);
      }
      std::string held = vector + trace == 0 ? std::string()
                         : "the reset's answer at " + at(answer) + " waited for " + std::to_string(vector) +
                               " vector and " + std::to_string(trace) + " trace packets";
      if (burst.may_miss && !held.empty())
        note("accesses to " + hex(burst.address) + " missed their reset: " + held);
      else
        error(now_, "accesses to " + hex(burst.address) + " never met the reset they were meant to cross" +
                        (held.empty() ? std::string() : " (" + held + ")"));
    }
    if (!answered_after)
      error(now_, "no access to " + hex(burst.address) + " was answered after the reset");
  }
}

// HOST SESSION
void Testbench::host_send(const uint8_t* data, size_t size) {
  usb_.send(std::vector<uint8_t>(data, data + size));
  for (size_t i = 0; i < size; ++i) {
    host_partial_.push_back(data[i]);
    if (host_partial_.size() == meproto::kRequestBytes) {
      host_request(host_partial_.data());
      host_partial_.clear();
    }
  }
}

// While the host program keeps the stream off, the vector ring can fill as in
// a host pause, so rows of that time get the freedom of a pause.
void Testbench::set_host_stream(bool on) {
  if (on && !stream_enable_ && stream_off_since_ != kNever) {
    pauses_.push_back({stream_off_since_, now_});
    note("vector stream off from " + at(stream_off_since_) + " to " + at(now_) + " in the host session");
    stream_off_since_ = kNever;
  }
  if (!on && stream_enable_)
    stream_off_since_ = now_;
  stream_enable_ = on;
}

// The freeze reaches capture and the field writer through synchronizers, so
// it takes effect somewhere between the write's request and its answer.
void Testbench::note_freeze(const Request& request, bool on) {
  if (on == freeze_requested_)
    return;
  freeze_requested_ = on;
  if (on) {
    Freeze freeze;
    freeze.on_sent = request.queued;
    freeze.on_answered = request.answered_at;
    freezes_.push_back(freeze);
  } else {
    freezes_.back().off_sent = request.queued;
    freezes_.back().off_answered = request.answered_at;
  }
  note(std::string("field ring ") + (on ? "frozen" : "released") + " by " + (request.note == "host" ? "the host program" : "the scenario") +
       " at " + at(request.answered_at));
}

size_t Testbench::host_take(uint8_t* data, size_t capacity) {
  size_t count = std::min(capacity, usb_.device_bytes.size());
  std::copy(usb_.device_bytes.begin(), usb_.device_bytes.begin() + count, data);
  usb_.device_bytes.erase(usb_.device_bytes.begin(), usb_.device_bytes.begin() + count);
  return count;
}

// A host program's request joins the request table, so that its response is
// checked for order, tag, status and exactly one answer like the testbench's
// own. Writes that change what the checker models (resets, raster, settings,
// configuration, stream and trace control) update the testbench's view of the
// design as the testbench's own writes do.
void Testbench::host_request(const uint8_t* bytes) {
  Request r;
  r.opcode = bytes[0];
  r.tag = bytes[1];
  r.address = bytes[2] | bytes[3] << 8;
  r.data = bytes[4] | bytes[5] << 8 | bytes[6] << 16 | static_cast<uint32_t>(bytes[7]) << 24;
  r.write = r.opcode == meproto::kOpWrite;
  r.bad_opcode = r.opcode != meproto::kOpWrite && r.opcode != meproto::kOpRead;
  r.queued = now_;
  r.byte_begin = bytes_queued_;
  bytes_queued_ += meproto::kRequestBytes;
  r.byte_end = bytes_queued_;
  r.note = "host";
  if (options_.corrupt_host_tag >= 0 && host_requests_++ == options_.corrupt_host_tag) {
    r.tag = (r.tag + 1) & 0xFF;
    note("self-test: host request " + std::to_string(options_.corrupt_host_tag) + " recorded with tag " +
         std::to_string(r.tag) + " instead of " + std::to_string(bytes[1]));
  }
  if (r.bad_opcode) {
    ++bad_requests_;
    requests_.push_back(r);
    return;
  }
  uint32_t address = r.address, data = r.data;
  auto answered = [](const Request& q) { return q.status == 0; };

  if (r.write && address == kSoftReset) {
    static const std::pair<uint32_t, Domain> bits[] = {{1, kCoreDomain}, {2, kSdramDomain}, {4, kVideoDomain}};
    std::vector<size_t> opened;
    for (const auto& bit : bits) {
      if (!(data & bit.first))
        continue;
      Domain domain = bit.second;
      const char* which = domain == kCoreDomain ? "core" : domain == kSdramDomain ? "sdram" : "video";
      windows_.push_back(ResetWindow{domain, now_, kNever, std::string("soft reset ") + which + " (host)"});
      opened.push_back(windows_.size() - 1);
      if (domain == kCoreDomain) {
        core_resets_.push_back(now_);
        configs_.push_back(ConfigPoint{now_, me::Config()});
        generations_.push_back({now_, 0});
        generation_ = 0;
        HostShadow fresh;
        fresh.arm = shadow_.arm;
        shadow_ = fresh;
      }
    }
    r.on_answer = [this, opened](const Request& q) {
      for (size_t window : opened)
        windows_[window].end = q.answered_at + kSoftResetLength + kMargin;
    };
  } else if (r.write && (address == kRasterSamples || address == kRasterLines || address == kRasterField0 ||
                         address == kRasterField1)) {
    r.on_answer = [this, address, data, answered](const Request& q) {
      if (!answered(q))
        return;
      (address == kRasterSamples ? shadow_.samples : address == kRasterLines ? shadow_.lines
                                   : address == kRasterField0 ? shadow_.field0 : shadow_.field1) = data;
    };
  } else if (r.write && address == kSettingsApply) {
    r.on_answer = [this, answered](const Request& q) {
      if (!answered(q))
        return;
      generation_ = (generation_ + 1) & 0xF;
      generations_.push_back({q.answered_at, generation_});
      const Raster& ref = reference_;
      uint32_t samples = ref.samples | ref.active << 16;
      uint32_t field0 = ref.field_lines[0] | ref.field_blank[0] << 16;
      uint32_t field1 = ref.field_lines[1] | ref.field_blank[1] << 16;
      if ((shadow_.samples & 0x0FFF0FFF) != samples || (shadow_.lines & 0x3FF) != static_cast<uint32_t>(ref.lines) ||
          (shadow_.field0 & 0x07FF07FF) != field0 || (shadow_.field1 & 0x07FF07FF) != field1)
        error(q.answered_at, "the host program applied a raster other than the scenario's reference '" + ref.name +
                                 "', and the checker models that raster only");
    };
  } else if (r.write && (address == kPenaltyLo || address == kPenaltyHi || address == kCoreCtrl)) {
    r.on_answer = [this, address, data, answered](const Request& q) {
      if (!answered(q))
        return;
      if (address == kCoreCtrl) {
        note_freeze(q, (data & meproto::kFreezeRing) != 0);
        shadow_.config.force_single = data & meproto::kForceSingle;
        if (!(data & meproto::kEstimateEnable))
          note("the host program cleared CORE_CTRL bit 0 at " + at(q.answered_at) +
               "; the checker still expects every field to be estimated");
      } else {
        for (int slot = 0; slot < 4; ++slot)
          shadow_.config.penalty[slot + (address == kPenaltyHi ? 4 : 0)] = (data >> (8 * slot)) & 0xFF;
      }
      configs_.push_back(ConfigPoint{q.answered_at, shadow_.config});
    };
  } else if (r.write && address == kCutCtrl) {
    track_cut_ctrl(r);
  } else if (r.write && address == kCoefAddr) {
    r.on_answer = [this, data, answered](const Request& q) {
      if (answered(q))
        shadow_.coef_address = data & 0x7F;
    };
  } else if (r.write && address == kCoefData) {
    r.on_answer = [this, data, answered](const Request& q) {
      if (!answered(q))
        return;
      int a = shadow_.coef_address, tap = a % 8;
      if (tap < me::kTaps && (a % 64) / 8 < me::kPhases) {
        int value = static_cast<int>(data & 0x3FF);
        shadow_.coef[a / 64][(a % 64) / 8][tap] = value >= 512 ? value - 1024 : value;
      }
      shadow_.coef_address = (a + 1) & 0x7F;
    };
  } else if (r.write && address == kCoefCommit) {
    r.on_answer = [this, answered](const Request& q) {
      if (!answered(q))
        return;
      shadow_.config.coef = shadow_.coef;
      configs_.push_back(ConfigPoint{q.answered_at, shadow_.config});
    };
  } else if (r.write && address == kStreamCtrl) {
    set_host_stream(data & 1);
    if (data & 2)
      dumps_at_request_ = dumps_.dumps.size();
  } else if (r.write && address == kTracePosition) {
    shadow_.arm.pre = data & 0x1FF;
    shadow_.arm.post = (data >> 16) & 0x1FF;
  } else if (r.write && address == kTraceCount) {
    shadow_.arm.count = data & 0xFFFF;
  } else if (r.write && address == kTraceEvents) {
    shadow_.arm.events = data & 0xFFFF;
  } else if (r.write && address >= kTraceMask && address < kTraceMask + 4 * kTraceDataWords && address % 4 == 0) {
    shadow_.arm.mask[(address - kTraceMask) / 4] = data;
  } else if (r.write && address >= kTraceValue && address < kTraceValue + 4 * kTraceDataWords && address % 4 == 0) {
    shadow_.arm.value[(address - kTraceValue) / 4] = data;
  } else if (r.write && address == kTraceCtrl && (data & 1)) {
    TraceArm arm = shadow_.arm;
    arm.mode = static_cast<int>((data >> 2) & 3);
    arm.changes = data & 0x10;
    arm.group = static_cast<int>((data >> 8) & 0xF);
    arm.queued = now_;
    arm.request = static_cast<int>(requests_.size());
    arms_.push_back(arm);
  }
  requests_.push_back(r);
}

// Read data must be valid at the FPGA around the capture edge 4T after the
// edge that launches READ, and commands and write data must meet tIS and tIH
// at sdram_clk. In simulation the I/O cells have no delay, so sdram_clk lags
// the command pins by D = (19 + k) x 156.25 ps at SDRAM_PHASE offset k, and
// the data come back after the board round trip.
std::string Testbench::sdram_window() const {
  const SdramTiming& timing = sdram_ ? sdram_->timing() : sdram_timing_;
  const double period = 7500.0, step = 156.25, capture = 4 * period;
  const double board = static_cast<double>(timing.board_delay);
  int read_low = 99, read_high = -99, command_low = 99, command_high = -99, low = 99, high = -99;
  for (int k = -24; k <= 23; ++k) {
    double lag = (19 + k) * step;
    bool read = lag + 2 * period + timing.tac + board <= capture && lag + 3 * period + timing.toh + board > capture;
    bool command = lag >= std::max(timing.tis, timing.tds) && period - lag >= std::max(timing.tih, timing.tdh);
    if (read)
      read_low = std::min(read_low, k), read_high = std::max(read_high, k);
    if (command)
      command_low = std::min(command_low, k), command_high = std::max(command_high, k);
    if (read && command)
      low = std::min(low, k), high = std::max(high, k);
  }
  auto range = [](int from, int to) {
    char text[32];
    if (from > to)
      return std::string("none");
    std::snprintf(text, sizeof text, "%d..%+d", from, to);
    return std::string(text);
  };
  char text[256];
  std::snprintf(text, sizeof text,
                "SDRAM_PHASE %s at board delay %.3f ns (read data %s, commands %s; sdram_clk now %.3f ns after the command pins)",
                range(low, high).c_str(), board / 1e3, range(read_low, read_high).c_str(),
                range(command_low, command_high).c_str(), sdram_lag_ / 1e3);
  return text;
}

bool Testbench::control(const std::string& text, std::string& message) {
  Command c;
  std::istringstream words(text);
  std::string word;
  while (words >> word)
    c.words.push_back(word);
  if (c.words.empty()) {
    message = "empty command";
    return false;
  }
  if (!running()) {
    message = "the testbench has stopped at " + at(now_);
    return false;
  }
  const std::string& op = c.op();
  if (op == "sdram_window") {
    message = sdram_window();
    return true;
  }
  if (op == "sdram_errors") {
    message = "SDRAM model errors " + std::to_string(sdram_->errors()) + ", pin timing errors waived " +
              std::to_string(sdram_->waived());
    return true;
  }
  static const std::set<std::string> link = {
      "power_up", "register_test", "configure", "reconfigure", "write", "read", "poll", "sync", "burst",
      "expect_seen", "stats", "soft_reset", "finish", "trace_arm", "trace_stop", "trace_dump", "host_session",
      "raster", "reference"};
  if (link.count(op)) {
    message = "'" + op + "' is not available in a host session, because it sends requests on the link or changes the raster the checker models";
    return false;
  }
  std::function<bool(uint64_t)> step;
  try {
    step = make_step(c);
  } catch (const std::exception& failure) {
    message = failure.what();
    if (message.rfind("line 0: ", 0) == 0)
      message.erase(0, 8);
    return false;
  }
  int errors_before = errors_;
  std::string saved = step_text_;
  step_text_ = "control '" + text + "'";
  if (!step(now_)) {
    control_step_ = step;
    advance(kNever, [this] { return !control_step_; });
  }
  bool done = !control_step_;
  control_step_ = nullptr;
  step_text_ = saved;
  if (!done) {
    message = "the testbench stopped at " + at(now_) + " during '" + text + "'";
    return false;
  }
  if (errors_ != errors_before) {
    message = messages_.empty() ? "'" + text + "' failed" : messages_.back();
    return false;
  }
  message = "'" + text + "' done at " + at(now_);
  return true;
}

int Testbench::finish_session(uint64_t drain_limit_ps) {
  if (checked_)
    return verdict_;
  if (running() && started_) {
    uint64_t until = now_ + drain_limit_ps;
    advance(until, [this] { return all_answered(); });

    // The host program ends the run where it likes, so the run goes on for
    // five more source fields and half a field period: the fields of the
    // session then complete, and so do the recovery fields of a disturbance
    // late in the session.
    const auto& fields = source_->fields;
    if (running() && video_clock_.running() && fields.size() >= 2) {
      size_t want = fields.size() + 5;
      uint64_t period = fields.back().start - fields[fields.size() - 2].start;
      session_end_ = now_;
      advance(now_ + 7 * period, [this, want] { return source_->fields.size() >= want; });
      advance(now_ + period / 2, [] { return false; });
      note("run continued for " + std::to_string(source_->fields.size() + 5 - want) +
           " source fields after the host session ended at " + at(session_end_));
    }
  }
  return finish();
}

// SCENARIO STEPS
void Testbench::step_scenario(uint64_t t) {
  while (!finished_) {
    if (!step_) {
      if (pc_ >= scenario_.commands.size()) {
        finished_ = true;
        return;
      }
      const Command& command = scenario_.commands[pc_];
      step_text_ = "line " + std::to_string(command.line) + " '" + command.text() + "'";
      if (options_.verbose)
        std::printf("%s %s\n", at(t).c_str(), step_text_.c_str());
      step_ = make_step(command);
    }
    if (!step_(t))
      return;
    step_ = nullptr;
    ++pc_;
  }
}

std::function<bool(uint64_t)> Testbench::make_step(const Command& c) {
  const std::string& op = c.op();
  auto instant = [](std::function<void()> action) {
    return [action](uint64_t) {
      action();
      return true;
    };
  };
  auto raster_named = [this, &c](const std::string& name) {
    auto it = scenario_.rasters.find(name);
    if (it == scenario_.rasters.end())
      throw std::runtime_error("line " + std::to_string(c.line) + ": no raster named '" + name + "'");
    return it->second;
  };

  // SETTINGS
  if (op == "reference") {
    Raster raster = raster_named(c.words.at(1));
    return instant([this, raster] {
      reference_ = raster;
      source_->set_reference(raster);
    });
  }
  if (op == "source") {
    Raster raster = raster_named(c.words.at(1));
    return instant([this, raster] { source_->set_raster(raster); });
  }
  // A picture from the words after position "first": pan, zoom, noise or flat
  auto picture_from = [this, &c](size_t first) -> std::unique_ptr<LumaPattern> {
    const std::string kind = c.words.at(first);
    auto seed = [&c](size_t index) { return c.size() > index ? static_cast<uint32_t>(c.number(index)) : 1u; };
    if (kind == "pan")
      return std::unique_ptr<LumaPattern>(new MovingTexture(MovingTexture::kPan, c.real(first + 1), c.real(first + 2), seed(first + 3)));
    if (kind == "zoom") {
      auto* zoom = new MovingTexture(MovingTexture::kZoom, c.real(first + 1), 0.0, seed(first + 2));
      zoom->set_centre(reference_.active / 2.0, reference_.lines);
      return std::unique_ptr<LumaPattern>(zoom);
    }
    if (kind == "noise")
      return std::unique_ptr<LumaPattern>(new MovingTexture(MovingTexture::kNoise, 0, 0, seed(first + 1)));
    if (kind == "flat") {
      long value = c.number(first + 1);
      if (value < 1 || value > 254)
        throw std::runtime_error("line " + std::to_string(c.line) + ": a flat picture takes a value from 1 to 254");
      return std::unique_ptr<LumaPattern>(new FlatPicture(static_cast<int>(value)));
    }
    return nullptr;
  };
  // SCENES AND LUMA EFFECTS
  // Each wraps the pattern given so far, keyed by source field
  auto effects = [this, &c]() -> SceneEffects& {
    if (!pattern_)
      throw std::runtime_error("line " + std::to_string(c.line) + ": '" + c.op() + "' needs a pattern before it");
    auto* wrapped = dynamic_cast<SceneEffects*>(pattern_.get());
    if (!wrapped) {
      wrapped = new SceneEffects(std::move(pattern_));
      pattern_.reset(wrapped);
    }
    return *wrapped;
  };
  if (op == "scene" || op == "flash" || op == "fade" || op == "fade_black" || op == "added_noise") {
    SceneEffects& target = effects();
    if (op == "scene") {
      auto picture = picture_from(2);
      if (!picture)
        throw std::runtime_error("line " + std::to_string(c.line) + ": unknown scene picture '" + c.words.at(2) + "'");
      target.add_scene(static_cast<int>(c.number(1)), std::move(picture));
    } else if (op == "flash") {
      target.add_flash(static_cast<int>(c.number(1)), static_cast<int>(c.number(2)));
    } else if (op == "fade") {
      target.add_fade(static_cast<int>(c.number(1)), static_cast<int>(c.number(2)), static_cast<int>(c.number(3)));
    } else if (op == "fade_black") {
      target.add_fade_to_black(static_cast<int>(c.number(1)), static_cast<int>(c.number(2)));
    } else {
      target.add_noise(static_cast<int>(c.number(1)), c.size() > 2 ? static_cast<uint32_t>(c.number(2)) : 1u);
    }
    return instant([this] { source_->set_pattern(pattern_.get()); });
  }
  if (op == "pattern") {
    const std::string kind = c.words.at(1);
    if (auto picture = picture_from(1)) {
      pattern_ = std::move(picture);
    } else if (kind == "file") {
      std::string path = c.words.at(2);
      if (path.rfind("$BUILD/", 0) == 0) {
        const char* build = std::getenv("TB_BUILD");
        if (!build)
          throw std::runtime_error("line " + std::to_string(c.line) + ": $BUILD used but TB_BUILD is not set");
        path = std::string(build) + path.substr(6);
      } else if (path[0] != '/') {
        size_t slash = scenario_.path.find_last_of('/');
        if (slash != std::string::npos)
          path = scenario_.path.substr(0, slash + 1) + path;
      }
      auto* file = new SequenceFile(path);
      if (file->clipped() > 0)
        note("sequence " + path + ": " + std::to_string(file->clipped()) + " samples of 0 or 255 moved to 1 or 254");
      pattern_.reset(file);
    } else {
      throw std::runtime_error("line " + std::to_string(c.line) + ": unknown pattern '" + kind + "'");
    }
    return instant([this] { source_->set_pattern(pattern_.get()); });
  }
  if (op == "drift") {
    const std::string which = c.words.at(1);
    double ppm = c.real(2), period = c.real(3), offset = c.size() > 4 ? c.real(4) : 0.0;
    DriftClock* clock = which == "video" ? &video_clock_ : which == "usb" ? &usb_.clock : which == "osc" ? &oscillator_ : nullptr;
    if (!clock)
      throw std::runtime_error("line " + std::to_string(c.line) + ": no clock '" + which + "'");
    return instant([clock, ppm, period, offset] { clock->set_drift(ppm, period, offset); });
  }
  if (op == "penalties") {
    std::array<int, me::kSlots> penalty{};
    for (int slot = 0; slot < me::kSlots; ++slot)
      penalty[slot] = static_cast<int>(c.number(1 + slot));
    return instant([this, penalty] { config_.penalty = penalty; });
  }
  if (op == "coef") {
    int bank = static_cast<int>(c.number(1)), phase = static_cast<int>(c.number(2)), tap = static_cast<int>(c.number(3));
    int value = static_cast<int>(c.number(4));
    if (bank < 0 || bank > 1 || phase < 0 || phase >= me::kPhases || tap < 0 || tap >= me::kTaps || value < -512 ||
        value > 511)
      throw std::runtime_error("line " + std::to_string(c.line) + ": coef needs a bank 0 or 1, a phase 0 to " +
                               std::to_string(me::kPhases - 1) + ", a tap 0 to " + std::to_string(me::kTaps - 1) +
                               " and a value from -512 to 511");
    return instant([this, bank, phase, tap, value] { config_.coef[bank][phase][tap] = value; });
  }
  if (op == "model_search_lines") {
    int lines = static_cast<int>(c.number(1));
    return instant([this, lines] {
      config_.search_lines = lines;
      note("model search range V = " + std::to_string(lines) + " set by the scenario, not by the RTL build");
    });
  }
  if (op == "force_single") {
    bool on = c.number(1) != 0;
    return instant([this, on] { config_.force_single = on; });
  }
  if (op == "usb_stalls") {
    int every = static_cast<int>(c.number(1)), cycles = static_cast<int>(c.number(2));
    return instant([this, every, cycles] { usb_.set_stalls(every, cycles); });
  }
  if (op == "check_lost")
    return instant([this] { check_lost_ = true; });
  if (op == "check_latency")
    return instant([this] { check_latency_ = true; });
  if (op == "expect_vy") {
    const std::string& which = c.words.at(1);
    int row = which == "first" ? 0 : which == "last" ? -1 : static_cast<int>(c.number(1));
    int vy = static_cast<int>(c.number(2));
    if (row < -1 || vy < -128 || vy > 127)
      throw std::runtime_error("line " + std::to_string(c.line) + ": expect_vy needs first, last or a row, then vy");
    return instant([this, row, vy, which] { reach_.push_back(Reach{row, vy, which}); });
  }
  if (op == "watchdog_expected") {
    int count = static_cast<int>(c.number(1));
    std::set<int> fields;
    for (size_t i = 2; i < c.size(); ++i)
      fields.insert(static_cast<int>(c.number(i)));
    return instant([this, count, fields] {
      watchdog_expected_ = count;
      watchdog_fields_ = fields;
    });
  }
  if (op == "expect_full") {
    int field = static_cast<int>(c.number(1));
    return instant([this, field] { expect_full_.push_back(field); });
  }
  if (op == "cut_ctrl") {
    uint32_t value = static_cast<uint32_t>(c.number(1));
    return instant([this, value] {
      cut_ctrl_ = value;
      cut_ctrl_set_ = true;
    });
  }
  if (op == "expect_cut" || op == "expect_no_cut" || op == "expect_decided") {
    CutExpectation e;
    e.line = c.line;
    e.key = op.substr(7);
    if (op == "expect_no_cut") {
      e.first = c.size() > 1 ? static_cast<int>(c.number(1)) : 0;
      e.last = c.size() > 2 ? static_cast<int>(c.number(2)) : -1;
    } else {
      e.first = e.last = static_cast<int>(c.number(1));
      if (op == "expect_decided")
        e.value = c.number(2) != 0;
      // expect_cut FIELD [FOLLOWING]: how many of the fields after it to check, 2 by default
      if (op == "expect_cut")
        e.following = c.size() > 2 ? static_cast<int>(c.number(2)) : 2;
    }
    return instant([this, e] {
      cut_expectations_.push_back(e);
      cut_checks_ = true;
    });
  }
  if (op == "check_cuts")
    return instant([this] { cut_checks_ = true; });
  if (op == "expect_cut_count") {
    int count = static_cast<int>(c.number(1));
    return instant([this, count] {
      cut_count_expected_ = count;
      cut_checks_ = true;
    });
  }
  if (op == "at_decision")
    return make_decision_step(c);
  if (op == "recovery_unchecked") {
    if (c.size() < 2)
      throw std::runtime_error("line " + std::to_string(c.line) + ": recovery_unchecked needs a written reason");
    std::string reason = c.text().substr(c.words[0].size() + 1);
    return instant([this, reason] { recovery_waiver_ = reason; });
  }
  if (op == "watchdog_quiet")
    return instant([this] { watchdog_check_ = true; });
  if (op == "no_matches")
    return instant([this] { expect_matches_ = false; });
  if (op == "timeout") {
    uint64_t limit = static_cast<uint64_t>(c.real(1) * kUs);
    return instant([this, limit] { time_limit_ = limit; });
  }
  if (op == "usb_input_delay")
    return instant([] {});
  if (op == "pll_unlock") {
    const std::string which = c.words.at(1);
    bool on = c.words.at(2) == "on";
    if ((which != "main" && which != "usb") || (!on && c.words.at(2) != "off"))
      throw std::runtime_error("line " + std::to_string(c.line) + ": pll_unlock needs main or usb, then on or off");
    return instant([this, which, on] {
      if (which == "main")
        top_->main_pll_unlock = on;
      else
        top_->usb_pll_unlock = on;
      // The USB domain resets at once and the link loses what was in flight,
      // as after a usb_clk stop. The host side forgets it 1 us later, once no
      // byte can still be moving.
      if (which == "usb" && on) {
        windows_.push_back(ResetWindow{kUsbDomain, now_, kNever, "USB PLL unlock"});
        usb_link_reset_at_ = now_ + kUs;
      }
      if (which == "usb" && !on)
        for (auto& w : windows_)
          if (w.what == "USB PLL unlock" && w.end == kNever)
            w.end = now_ + 2 * kMargin;
      note(std::string(which == "main" ? "main" : "USB") + " PLL " + (on ? "held unlocked" : "released") + " at " + at(now_));
    });
  }
  if (op == "sdram_board_delay") {
    uint64_t delay = static_cast<uint64_t>(c.real(1) * kNs);
    return instant([this, delay] {
      sdram_timing_.board_delay = delay;
      if (sdram_)
        sdram_->set_board_delay(delay);
    });
  }
  if (op == "sdram_sweep") {
    bool on = c.words.at(1) == "on";
    if (!on && c.words.at(1) != "off")
      throw std::runtime_error("line " + std::to_string(c.line) + ": sdram_sweep takes on or off");
    return instant([this, on] {
      sdram_->waive_pin_timing(on);
      note(std::string("SDRAM pin timing waived for a phase sweep ") + (on ? "from " : "until ") + at(now_));
    });
  }
  if (op == "usb_output_delay") {
    double ns = c.real(1);
    if (ns <= 0.0 || ns >= 16.0)
      throw std::runtime_error("line " + std::to_string(c.line) + ": usb_output_delay takes 0 to 16 ns after the rising edge, exclusive");
    uint64_t delay = static_cast<uint64_t>(ns * kNs + 0.5);
    return instant([this, delay] {
      usb_.set_output_delay(delay);
      char text[96];
      std::snprintf(text, sizeof text, "USB host outputs change %.3f ns after the rising edge of usb_clk", delay / 1e3);
      note(text);
    });
  }

  // POWER-UP AND CONFIGURATION
  if (op == "power_up") {
    auto phase = std::make_shared<int>(0);
    auto poll = std::make_shared<int>(-1);
    auto start = std::make_shared<uint64_t>(0);
    auto next = std::make_shared<uint64_t>(0);
    // "power_up host" waits for the host bridge alone, for a board whose main PLL does not lock
    bool host_only = c.size() > 1 && c.words[1] == "host";
    return [this, phase, poll, start, next, host_only](uint64_t t) {
      if (*phase == 0) {
        sdram_.reset(new SdramModel(sdram_timing_));
        *start = t;
        button_ = false;
        button_release_ = t + 2 * kUs;
        windows_.push_back(ResetWindow{kUsbDomain, 0, kNever, "power-up"});
        windows_.push_back(ResetWindow{kCoreDomain, 0, kNever, "power-up"});
        windows_.push_back(ResetWindow{kSdramDomain, 0, kNever, "power-up"});
        *phase = 1;
        return false;
      }
      if (t - *start > 3000 * kUs) {
        error(t, host_only ? "power-up: no answer from the host bridge after 3 ms"
                           : "power-up: core and SDRAM domains not out of reset with the PLL locked after 3 ms");
        finished_ = true;
        return true;
      }
      if (*phase == 1) {
        if (!button_ || !top_->usb_reset_n || t < button_release_ + kUs)
          return false;
        for (auto& w : windows_)
          if (w.what == "power-up" && w.domain == kUsbDomain)
            w.end = t;
        *phase = 2;
      }
      if (*poll >= 0 && !requests_[*poll].answered)
        return false;
      if (host_only && *poll >= 0 && requests_[*poll].status == 0) {
        note("power-up: host bridge answered at " + at(t));
        return true;
      }
      if (*poll >= 0 && requests_[*poll].status == 0 && (requests_[*poll].read_data & 0xB) == 0x8) {
        for (auto& w : windows_)
          if (w.what == "power-up")
            w.end = std::min(w.end, t);
        note("power-up: PLL locked, core and SDRAM out of reset at " + at(t));
        return true;
      }
      if (t < *next)
        return false;
      *poll = request(false, kResetStatus, 0, "RESET_STATUS poll");
      *next = t + 5 * kUs;
      return false;
    };
  }
  if (op == "register_test") {
    return [this, started = std::make_shared<bool>(false)](uint64_t) {
      if (!*started) {
        *started = true;
        read_expect(kId, kDesignId, 0xFFFFFFFF, "ID");
        read_expect(kCoreCtrl, 0x1, 0x7, "CORE_CTRL reset value");
        read_expect(kRasterSamples, 2200 | 1920 << 16, 0x0FFF0FFF, "RASTER_SAMPLES reset value");
        read_expect(kRasterLines, 540, 0x3FF, "RASTER_LINES reset value");
        read_expect(kRasterField0, 563 | 20 << 16, 0x07FF07FF, "RASTER_FIELD0 reset value");
        read_expect(kRasterField1, 562 | 20 << 16, 0x07FF07FF, "RASTER_FIELD1 reset value");
        read_expect(kPenaltyLo, 0x04080800, 0xFFFFFFFF, "PENALTY_LO reset value");
        read_expect(kPenaltyHi, 0x18001804, 0xFFFFFFFF, "PENALTY_HI reset value");
        read_expect(kCoefAddr, 0, 0x7F, "COEF_ADDR reset value");
        read_expect(kStreamCtrl, 0, 0x1, "STREAM_CTRL reset value");
        read_expect(kFieldCount, 0, 0xFFFFFFFF, "FIELD_COUNT reset value");
        read_expect(kWatchdogCount, 0, 0xFFFFFFFF, "WATCHDOG_COUNT reset value");
        read_expect(kWatchdogBound, 0, 0xFFFFFFFF, "WATCHDOG_BOUND reset value");
        read_expect(kFieldSlots, 0, 0xFFFFFFFF, "FIELD_SLOTS reset value");
        read_expect(kCutCtrl, kCutCtrlReset, 0xFFFFFFFF, "CUT_CTRL reset value");
        read_expect(kCutCount, 0, 0xFFFF, "CUT_COUNT reset value");
        read_expect(kCutFigure, 0, 0xFFFFFFFF, "CUT_FIGURE reset value");
        read_expect(kCutPrevious, 0, 0xFFFFFFFF, "CUT_PREVIOUS reset value");
        read_expect(kCutBase, 0, 0xFFFFFFFF, "CUT_BASE reset value");
        read_expect(kMemAddr, 0, 0x7FFFFF, "MEM_ADDR reset value");
        request(true, kTraceMask, 0xA5A55A5A, "TRACE_MASK0");
        read_expect(kTraceMask, 0xA5A55A5A, 0xFFFFFFFF, "TRACE_MASK0");
        request(true, kTraceMask, 0, "TRACE_MASK0");
        request(true, kId, 0x12345678, "write to read-only ID");
        read_expect(kId, kDesignId, 0xFFFFFFFF, "ID after a write");
        for (uint32_t address : {0x0FF0u, 0x10F0u, 0x3000u}) {
          int index = request(false, address, 0, "unmapped");
          requests_[index].expect_status = 2;
        }
        read_expect(kStreamStatus, 0, 0x00FF0000, "STREAM_STATUS before a bad request");
        int bad = request(false, kId, 0, "bad opcode", 0x41);
        requests_[bad].bad_opcode = true;
        ++bad_requests_;
        read_expect(kStreamStatus, 1 << 16, 0x00FF0000, "STREAM_STATUS counts the bad request");
        request(true, kResetStatus, 0xF00, "RESET_STATUS clear");
        read_expect(kResetStatus, 0, 0xC00, "RESET_STATUS after clear");
        return false;
      }
      return all_answered();
    };
  }
  if (op == "configure" || op == "reconfigure") {
    bool again = op == "reconfigure";
    auto phase = std::make_shared<int>(again ? 0 : 1);
    auto poll = std::make_shared<int>(-1);
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, phase, poll, start, again](uint64_t t) {
      if (*start == kNever)
        *start = t;
      if (t - *start > 2000 * kUs) {
        error(t, step_text_ + ": not finished after 2 ms");
        finished_ = true;
        return true;
      }
      if (*phase == 0) {
        if (*poll >= 0 && !requests_[*poll].answered)
          return false;
        if (*poll >= 0 && requests_[*poll].status == 0 && (requests_[*poll].read_data & 0x1) == 0) {
          *phase = 1;
        } else {
          *poll = request(false, kResetStatus, 0, "RESET_STATUS poll");
          return false;
        }
      }
      if (*phase == 1) {
        queue_configuration(!again);
        *phase = 2;
        return false;
      }
      if (!all_answered())
        return false;
      if (!again && !(top_->led & 1))
        error(t, "LED 0 (PLL locked) is off after configuration, led = " + hex(top_->led));
      return true;
    };
  }

  // VIDEO
  if (op == "video_start") {
    int parity = static_cast<int>(c.number(1)), line = static_cast<int>(c.number(2));
    return instant([this, parity, line] {
      source_->set_position(parity, line, now_);
      video_clock_.start(now_ + 5 * kNs);
      video_starts_.push_back(now_);
      VideoRestart restart;
      restart.start = now_;
      restart.line_time = static_cast<uint64_t>(source_->raster().samples * 1e12 / 74.25e6);
      video_restarts_.push_back(restart);
      windows_.push_back(ResetWindow{kVideoDomain, now_, now_, "video start",
                                     static_cast<int>(video_restarts_.size() - 1)});
    });
  }
  if (op == "video_stop") {
    return instant([this] {
      video_clock_.stop();
      top_->vid_clk = 0;
      source_->clock_stopped(now_);
      windows_.push_back(ResetWindow{kVideoDomain, now_, kNever, "video clock stop"});
    });
  }
  if (op == "video_resume") {
    bool jump = c.size() > 2;
    int parity = jump ? static_cast<int>(c.number(1)) : 0, line = jump ? static_cast<int>(c.number(2)) : 0;
    return instant([this, jump, parity, line] {
      if (jump)
        source_->set_position(parity, line, now_);
      video_clock_.start(now_ + 5 * kNs);
      VideoRestart restart;
      restart.start = now_;
      restart.line_time = static_cast<uint64_t>(source_->raster().samples * 1e12 / 74.25e6);
      video_restarts_.push_back(restart);
      for (auto& w : windows_)
        if (w.domain == kVideoDomain && w.end == kNever) {
          w.end = now_;
          if (w.what == "video clock stop")
            w.restart = static_cast<int>(video_restarts_.size() - 1);
        }
    });
  }
  if (op == "fault") {
    SourceFault fault;
    const std::string kind = c.words.at(1);
    size_t first = 2;
    if (kind == "protection") {
      fault.kind = SourceFault::kProtection;
    } else if (kind == "length") {
      fault.kind = SourceFault::kLineLength;
      fault.delta = static_cast<int>(c.number(4));
    } else if (kind == "field_end") {
      fault.kind = SourceFault::kFieldEnd;
    } else if (kind == "raster") {
      fault.kind = SourceFault::kRaster;
      fault.raster = raster_named(c.words.at(2));
      first = 3;
    } else {
      throw std::runtime_error("line " + std::to_string(c.line) + ": unknown fault '" + kind + "'");
    }
    fault.field = static_cast<int>(c.number(first));
    fault.line = static_cast<int>(c.number(first + 1));
    return instant([this, fault] { source_->add_fault(fault); });
  }
  if (op == "switch_raster") {
    Raster raster = raster_named(c.words.at(1));
    return instant([this, raster] {
      SourceFault fault;
      fault.kind = SourceFault::kRaster;
      fault.raster = raster;
      fault.field = source_->field_index();
      fault.line = -1;
      source_->add_fault(fault);
    });
  }
  if (op == "sdram_expect") {
    int bank = static_cast<int>(c.number(1)), row = static_cast<int>(c.number(2)), column = static_cast<int>(c.number(3));
    uint32_t value = static_cast<uint32_t>(c.number(4));
    return instant([this, bank, row, column, value] { sdram_expect_.push_back({bank, row, column, value}); });
  }
  if (op == "memory_map")
    return instant([this] { check_map_ = true; });
  if (op == "wait_field") {
    int field = static_cast<int>(c.number(1)), line = c.size() > 2 ? static_cast<int>(c.number(2)) : 0;
    return [this, field, line](uint64_t) {
      return source_->field_index() > field || (source_->field_index() == field && source_->line() >= line);
    };
  }
  if (op == "wait_next_field") {
    int line = c.size() > 1 ? static_cast<int>(c.number(1)) : 0;
    uint64_t limit = static_cast<uint64_t>((c.size() > 2 ? c.real(2) : 400.0) * kUs);
    auto field = std::make_shared<int>(0);
    auto start = std::make_shared<uint64_t>(kNever);
    int step = c.line;
    return [this, line, limit, field, start, step](uint64_t t) {
      if (*start == kNever) {
        *start = t;
        *field = source_->field_index();
      }
      // no field starts while the clock is stopped, nor for long after it returns
      if (!video_clock_.running())
        return true;
      if (t - *start > limit) {
        note("line " + std::to_string(step) + " 'wait_next_field': no field start within " +
             std::to_string(limit / kUs) + " us, going on at " + at(t));
        return true;
      }
      // a negative line counts back from the end of the field the source sends
      const Raster& raster = source_->raster();
      int lines = raster.progressive ? raster.field_lines[0] : raster.field_lines[source_->parity()];
      return source_->field_index() > *field && source_->line() >= (line < 0 ? lines + line : line);
    };
  }
  if (op == "wait_packet") {
    size_t bytes = c.size() > 1 ? static_cast<size_t>(c.number(1)) : 8;
    return [this, bytes](uint64_t) { return usb_.parser.inside_packet(bytes); };
  }
  if (op == "wait_us") {
    uint64_t length = static_cast<uint64_t>(c.real(1) * kUs);
    auto until = std::make_shared<uint64_t>(kNever);
    return [until, length](uint64_t t) {
      if (*until == kNever)
        *until = t + length;
      return t >= *until;
    };
  }

  // HOST
  if (op == "host_pause") {
    uint64_t length = static_cast<uint64_t>(c.real(1) * kUs);
    return instant([this, length] {
      usb_.pause_receive(now_ + length);
      pauses_.push_back({now_, now_ + length});
      note("host paused for " + std::to_string(length / kUs) + " us from " + at(now_));
    });
  }
  if (op == "soft_reset") {
    const std::string which = c.words.at(1);
    Domain domain = which == "core" ? kCoreDomain : which == "sdram" ? kSdramDomain : which == "video" ? kVideoDomain : kUsbDomain;
    if (domain == kUsbDomain)
      throw std::runtime_error("line " + std::to_string(c.line) + ": SOFT_RESET has no domain '" + which + "'");
    uint32_t bit = domain == kCoreDomain ? 1 : domain == kSdramDomain ? 2 : 4;
    return instant([this, domain, bit, which] {
      windows_.push_back(ResetWindow{domain, now_, kNever, "soft reset " + which});
      size_t window = windows_.size() - 1;
      size_t config = configs_.size(), generation = generations_.size();
      if (domain == kCoreDomain) {
        // The core reset clears WATCHDOG_COUNT, so its value is kept first.
        // During a trace dump the response would move the packet that the
        // scenario means to cut, so the read is left out and noted.
        if (dumps_.open() || usb_.parser.inside_item(0xD3)) {
          note("WATCHDOG_COUNT not read before the core reset at " + at(now_) +
               " because a trace dump was open, so firings before it are not counted");
        } else {
          int count = request(false, kWatchdogCount, 0, "WATCHDOG_COUNT before a core reset");
          requests_[count].on_answer = [this](const Request& q) {
            if (q.status == 0)
              watchdog_before_reset_ += q.read_data & 0xFFFF;
            else
              error(q.answered_at, "WATCHDOG_COUNT before a core reset answered with status " + std::to_string(q.status));
          };
        }
        core_resets_.push_back(now_);
        configs_.push_back(ConfigPoint{now_, me::Config()});
        generations_.push_back({now_, 0});
        generation_ = 0;
      }
      int index = request(true, kSoftReset, bit, "SOFT_RESET " + which);
      // The bridge starts the reset when it takes the request, after the last
      // byte has arrived and the response before it has left. Its own response
      // may wait much longer behind a host pause.
      requests_[index].on_answer = [this, window, index, domain, config, generation](const Request& q) {
        uint64_t taken = q.taken_at == kNever ? q.queued : q.taken_at;
        uint64_t previous = index > 0 && requests_[index - 1].answered ? requests_[index - 1].answered_at : 0;
        uint64_t start = std::min(q.answered_at, std::max(taken, previous) + kUs);
        windows_[window].begin = std::max(windows_[window].begin, std::min(taken, q.answered_at));
        windows_[window].end = start + kSoftResetLength + kMargin;
        windows_[window].answered = q.answered_at;
        if (domain == kCoreDomain) {
          configs_[config].time = windows_[window].begin;
          generations_[generation].first = windows_[window].begin;
        }
      };
    });
  }
  if (op == "usb_stop") {
    uint64_t length = static_cast<uint64_t>(c.real(1) * kUs);
    return instant([this, length] {
      usb_.clock.stop();
      top_->usb_clk = 0;
      usb_restart_ = now_ + length;
      windows_.push_back(ResetWindow{kUsbDomain, now_, now_ + length + kMargin, "USB clock stop"});
      note("USB clock stopped for " + std::to_string(length / kUs) + " us from " + at(now_));
    });
  }
  if (op == "usb_clock_stop") {
    return instant([this] {
      if (!usb_.clock.running())
        return;
      usb_.clock.stop();
      top_->usb_clk = 0;
      windows_.push_back(ResetWindow{kUsbDomain, now_, kNever, "USB clock stop"});
      note("USB clock stopped at " + at(now_));
    });
  }
  if (op == "usb_clock_start") {
    return instant([this] {
      if (usb_.clock.running() || usb_restart_ != kNever)
        return;
      usb_restart_ = now_ + kNs;
      for (auto& w : windows_)
        if (w.domain == kUsbDomain && w.what == "USB clock stop" && w.end == kNever)
          w.end = now_ + kMargin;
      note("USB clock started again at " + at(now_));
    });
  }
  if (op == "button") {
    // The button resets the core, SDRAM and video domains but not the USB
    // domain or the clock monitors, and the main PLL keeps its lock
    uint64_t length = static_cast<uint64_t>(c.real(1) * kUs);
    return instant([this, length] {
      button_ = false;
      top_->rst_button_n = 0;
      button_release_ = now_ + length;
      for (Domain domain : {kCoreDomain, kSdramDomain, kVideoDomain})
        windows_.push_back(ResetWindow{domain, now_, now_ + length, "reset button"});
      core_resets_.push_back(now_);
      configs_.push_back(ConfigPoint{now_, me::Config()});
      generations_.push_back({now_, 0});
      generation_ = 0;
      shadow_ = HostShadow();
      note("reset button pressed for " + std::to_string(length / kUs) + " us from " + at(now_));
    });
  }
  if (op == "host_session") {
    // The host program takes over between two device items, once the testbench's own requests are answered
    return [this](uint64_t) {
      if (!host_session_ && all_answered() && usb_.parser.idle()) {
        host_session_ = true;
        usb_.keep_device_bytes = true;
        if (!stream_enable_)
          stream_off_since_ = now_;

        // The host program's writes start from what the scenario's own commands loaded
        shadow_.config = config_at(now_);
        shadow_.coef = shadow_.config.coef;
        if (generation_ != 0) {
          shadow_.samples = reference_.samples | reference_.active << 16;
          shadow_.lines = reference_.lines;
          shadow_.field0 = reference_.field_lines[0] | reference_.field_blank[0] << 16;
          shadow_.field1 = reference_.field_lines[1] | reference_.field_blank[1] << 16;
        }
        note("host session from " + at(now_));
      }
      return false;
    };
  }
  if (op == "write" || op == "read") {
    bool write = op == "write";
    uint32_t address = static_cast<uint32_t>(c.number(1));
    uint32_t data = write ? static_cast<uint32_t>(c.number(2)) : 0;
    bool check = false;
    uint32_t value = 0, mask = 0xFFFFFFFFu;
    int status = -1;
    bool strict = false;
    uint64_t within = 0;
    bool differs = false, range = false;
    uint32_t differs_value = 0, low = 0, high = 0xFFFFFFFFu;
    for (size_t i = write ? 3 : 2; i < c.size(); i += 2) {
      if (c.words[i] == "expect") {
        check = true;
        value = static_cast<uint32_t>(c.number(i + 1));
      } else if (c.words[i] == "differs") {
        differs = true;
        differs_value = static_cast<uint32_t>(c.number(i + 1));
      } else if (c.words[i] == "range") {
        range = true;
        low = static_cast<uint32_t>(c.number(i + 1));
        high = static_cast<uint32_t>(c.number(i + 2));
        ++i;
      } else if (c.words[i] == "mask") {
        mask = static_cast<uint32_t>(c.number(i + 1));
      } else if (c.words[i] == "status") {
        status = static_cast<int>(c.number(i + 1));
      } else if (c.words[i] == "status_only") {
        status = static_cast<int>(c.number(i + 1));
        strict = true;
      } else if (c.words[i] == "within") {
        within = static_cast<uint64_t>(c.real(i + 1) * kUs);
      } else {
        throw std::runtime_error("line " + std::to_string(c.line) + ": unknown key '" + c.words[i] + "'");
      }
    }
    return instant([this, write, address, data, check, value, mask, status, strict, within, differs, differs_value,
                    range, low, high] {
      if (write && address == kStreamCtrl)
        stream_enable_ = data & 1;
      int index = request(write, address, data);
      requests_[index].strict_status = strict;
      requests_[index].within = within;
      requests_[index].check_data = check;
      requests_[index].expect_data = value;
      requests_[index].mask = mask;
      requests_[index].expect_status = status;
      requests_[index].check_differs = differs;
      requests_[index].differs_data = differs_value;
      requests_[index].check_range = range;
      requests_[index].range_low = low;
      requests_[index].range_high = high;
      if (write && address == kCutCtrl)
        track_cut_ctrl(requests_[index]);
      // Only the freeze bit of a scenario's own CORE_CTRL write is followed
      if (write && address == kCoreCtrl)
        requests_[index].on_answer = [this, data](const Request& q) {
          if (q.status == 0)
            note_freeze(q, (data & meproto::kFreezeRing) != 0);
        };
    });
  }
  if (op == "poll") {
    uint32_t address = static_cast<uint32_t>(c.number(1));
    uint32_t mask = static_cast<uint32_t>(c.number(2)), value = static_cast<uint32_t>(c.number(3));
    uint64_t limit = static_cast<uint64_t>((c.size() > 4 ? c.real(4) : 1000.0) * kUs);
    auto poll = std::make_shared<int>(-1);
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, address, mask, value, limit, poll, start](uint64_t t) {
      if (*start == kNever)
        *start = t;
      if (*poll >= 0 && !requests_[*poll].answered)
        return false;
      if (*poll >= 0 && requests_[*poll].status == 0 && (requests_[*poll].read_data & mask) == value)
        return true;
      if (t - *start > limit) {
        error(t, step_text_ + ": register never reached the value");
        return true;
      }
      *poll = request(false, address, 0, "poll");
      return false;
    };
  }
  if (op == "sync") {
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, start](uint64_t t) {
      if (*start == kNever)
        *start = t;
      if (t - *start > 5000 * kUs) {
        error(t, step_text_ + ": requests still unanswered after 5 ms");
        return true;
      }
      return all_answered();
    };
  }
  if (op == "burst") {
    const std::string which = c.words.at(1);
    int count = static_cast<int>(c.number(2));
    Burst burst;
    if (which == "core") {
      burst.domain = kCoreDomain;
      burst.address = kTraceMask;
    } else if (which == "sdram") {
      burst.domain = kSdramDomain;
      burst.address = kMemAddr;
      burst.mask = 0x7FFFFF;
    } else if (which == "usb") {
      burst.domain = kUsbDomain;
      burst.address = kStreamCtrl;
      burst.mask = 0x1;
    } else {
      throw std::runtime_error("line " + std::to_string(c.line) + ": no burst domain '" + which + "'");
    }
    if (c.size() > 3) {
      if (c.words.at(3) != "may_miss")
        throw std::runtime_error("line " + std::to_string(c.line) + ": unknown burst option '" + c.words.at(3) + "'");
      burst.may_miss = true;
    }
    return instant([this, burst, count, which] {
      Burst b = burst;
      for (int index = static_cast<int>(requests_.size()) - 1; index >= 0; --index)
        if (requests_[index].note == "SOFT_RESET " + which) {
          b.reset_request = index;
          break;
        }
      for (int i = 0; i < count; ++i) {
        bool write = i % 2 == 0;
        uint32_t value = b.domain == kUsbDomain ? 1u : (0x1000u * static_cast<uint32_t>(bursts_.size() + 1) + i);
        int index = request(write, b.address, write ? value : 0, "burst");
        requests_[index].burst = static_cast<int>(bursts_.size());
        b.requests.push_back(index);
      }
      bursts_.push_back(b);
    });
  }
  if (op == "expect_seen") {
    uint32_t bits = static_cast<uint32_t>(c.number(1));
    return instant([this, bits] {
      read_expect(kResetStatus, bits, bits, "RESET_STATUS sticky events");
      request(true, kResetStatus, bits, "RESET_STATUS clear");
      read_expect(kResetStatus, 0, bits, "RESET_STATUS after clear");
    });
  }
  if (op == "stats") {
    return instant([this] {
      const std::vector<std::pair<std::string, uint32_t>> registers = {
          {"CORE_STATUS", kCoreStatus},     {"FIELD_COUNT", kFieldCount}, {"RASTER_ERRORS", kRasterErrors},
          {"BLOCK_CYCLES", kBlockCycles},   {"FIELD_MARGIN", kFieldMargin}, {"RING_STATUS", kRingStatus},
          {"RESET_STATUS", kResetStatus},   {"WATCHDOG_BOUND", kWatchdogBound}, {"FIELD_SLOTS", kFieldSlots}};
      for (const auto& entry : registers) {
        int index = request(false, entry.second, 0, entry.first);
        std::string name = entry.first;
        requests_[index].on_answer = [this, name](const Request& q) {
          if (q.status == 0)
            statistics_.push_back({name, q.read_data});
          else
            statistics_.push_back({name + " (status " + std::to_string(q.status) + ")", q.read_data});
        };
      }
    });
  }
  if (op == "finish") {
    uint64_t drain = c.size() > 1 ? static_cast<uint64_t>(c.real(1) * kUs) : 200 * kUs;
    auto until = std::make_shared<uint64_t>(kNever);
    auto phase = std::make_shared<int>(0);
    return [this, until, drain, phase](uint64_t t) {
      if (*phase == 0) {
        *until = t + drain;
        // A field on the reset values holds the estimator for about 12 ms, and
        // the fields after it must still come back in full before the end
        uint64_t hold = hold_until();
        const Raster& ref = reference_;
        uint64_t period = static_cast<uint64_t>(ref.samples * (ref.field_lines[0] + ref.field_lines[1]) / 2 * 1e12 / 74.25e6);
        if (hold != 0 && hold + 6 * period > *until) {
          uint64_t extra = hold + 6 * period - *until;
          *until += extra;
          time_limit_ += extra;
          note("finish: a field may be captured on the 1080i reset values, so the run goes on to " + at(*until));
        }
        *phase = 1;
      }
      if (*phase == 1) {
        if (t < *until)
          return false;
        make_step(Command{0, {"stats"}})(t);
        int count = request(false, kWatchdogCount, 0, "WATCHDOG_COUNT");
        requests_[count].on_answer = [this](const Request& q) {
          if (q.status == 0)
            watchdog_firings_ = watchdog_before_reset_ + (q.read_data & 0xFFFF);
          statistics_.push_back({"WATCHDOG_COUNT", q.read_data});
          if (q.status != 0)
            error(q.answered_at, "WATCHDOG_COUNT answered with status " + std::to_string(q.status) +
                                     ", so the watchdog firings were not counted");
        };
        if (cut_checks_) {
          cut_count_request_ = request(false, kCutCount, 0, "CUT_COUNT");
          cut_figure_request_ = request(false, kCutFigure, 0, "CUT_FIGURE");
          cut_previous_request_ = request(false, kCutPrevious, 0, "CUT_PREVIOUS");
          cut_base_request_ = request(false, kCutBase, 0, "CUT_BASE");
        }
        if (watchdog_check_) {
          watchdog_request_ = request(false, kWatchdogCount, 0, "WATCHDOG_COUNT");
          requests_[watchdog_request_].expect_status = 0;
          requests_[watchdog_request_].strict_status = true;
        }
        int index = request(false, kStreamStatus, 0, "STREAM_STATUS");
        requests_[index].on_answer = [this](const Request& q) {
          uint64_t packets = 0;
          for (const auto& p : usb_.parser.packets)
            if (p.type == meproto::kTypeVector)
              ++packets;
          statistics_.push_back({"STREAM_STATUS", q.read_data});
          // The packet in flight when the counter was read may or may not be
          // counted, and one in flight at the read before may be counted here
          uint64_t received = (packets - last_status_packets_) & 0xFFFF;
          uint64_t counted = q.read_data & 0xFFFF;
          bool carried = status_carry_ && counted == ((received + 1) & 0xFFFF);
          if (q.status == 0 && !resets_seen() && counted != received && counted + 1 != received && !carried)
            error(q.answered_at, "STREAM_STATUS counts " + std::to_string(counted) +
                                     " vector packets sent, the host received " + std::to_string(received));
        };
        *phase = 2;
        *until = t + 2000 * kUs;
        return false;
      }
      if (*phase == 2 && !all_answered() && t < *until)
        return false;
      // The cut registers may show a verdict written before the read and sent after the answer
      if (*phase == 2 && cut_checks_) {
        const Raster& r = reference_;
        *until = t + static_cast<uint64_t>(r.samples * (r.field_lines[0] + r.field_lines[1]) * 1e12 / 74.25e6);
        *phase = 3;
      }
      if (*phase == 3 && t < *until)
        return false;
      finished_ = true;
      return true;
    };
  }
  if (op.rfind("trace_", 0) == 0 || op == "wait_trace_packet")
    return make_trace_step(c);
  throw std::runtime_error("line " + std::to_string(c.line) + ": unknown command '" + op + "'");
}

// TRACE UNIT
void Testbench::take_trace_packets(uint64_t t) {
  const auto& packets = usb_.parser.packets;
  for (; packets_seen_ < packets.size(); ++packets_seen_)
    dumps_.packet(packets[packets_seen_], packets_seen_);
  for (; requests_taken_ < requests_.size() && usb_.bytes_taken() >= requests_[requests_taken_].byte_end;
       ++requests_taken_) {
    requests_[requests_taken_].taken_at = t;
    requests_[requests_taken_].bytes_out_at_take = usb_.parser.bytes();
  }
}

std::function<bool(uint64_t)> Testbench::make_trace_step(const Command& c) {
  const std::string& op = c.op();
  auto bad = [&c](const std::string& text) {
    return std::runtime_error("line " + std::to_string(c.line) + ": " + text);
  };
  auto instant = [](std::function<void()> action) {
    return [action](uint64_t) {
      action();
      return true;
    };
  };

  // TRIGGER SET-UP AND ARM
  if (op == "trace_match") {
    int low = static_cast<int>(c.number(1)), high = static_cast<int>(c.number(2));
    uint32_t value = static_cast<uint32_t>(c.number(3));
    if (low < 0 || high < low || high >= 32 * kTraceDataWords || high - low > 31)
      throw bad("trace_match needs bits LOW to HIGH within 223:0, at most 32 wide");
    return instant([this, low, high, value] {
      for (int bit = low; bit <= high; ++bit) {
        uint32_t one = 1u << (bit % 32);
        staged_arm_.mask[bit / 32] |= one;
        if ((value >> (bit - low)) & 1)
          staged_arm_.value[bit / 32] |= one;
        else
          staged_arm_.value[bit / 32] &= ~one;
      }
    });
  }
  if (op == "trace_arm") {
    static const std::map<std::string, int> modes = {
        {"immediate", kImmediate}, {"match", kMatch}, {"event", kEvent}, {"either", kMatchOrEvent}};
    TraceArm arm;
    arm.group = static_cast<int>(c.number(1));
    auto mode = modes.find(c.words.at(2));
    if (mode == modes.end())
      throw bad("trace mode '" + c.words.at(2) + "', expected immediate, match, event or either");
    arm.mode = mode->second;
    arm.pre = static_cast<int>(c.number(3));
    arm.post = static_cast<int>(c.number(4));
    arm.count = static_cast<int>(c.number(5));
    arm.events = static_cast<uint32_t>(c.number(6));
    arm.changes = c.size() > 7 && c.words[7] == "changes";
    if (c.size() > 7 && !arm.changes)
      throw bad("unknown trace_arm option '" + c.words[7] + "'");
    return instant([this, arm] {
      TraceArm a = arm;
      a.mask = staged_arm_.mask;
      a.value = staged_arm_.value;
      staged_arm_ = TraceArm();
      request(true, kTracePosition, (a.pre & 0x1FF) | (a.post & 0x1FF) << 16, "TRACE_POSITION");
      request(true, kTraceCount, a.count & 0xFFFF, "TRACE_COUNT");
      request(true, kTraceEvents, a.events & 0xFFFF, "TRACE_EVENTS");
      for (int w = 0; w < kTraceDataWords; ++w) {
        request(true, kTraceMask + 4 * w, a.mask[w], "TRACE_MASK" + std::to_string(w));
        request(true, kTraceValue + 4 * w, a.value[w], "TRACE_VALUE" + std::to_string(w));
      }
      uint32_t control = 1u | a.mode << 2 | (a.changes ? 0x10u : 0u) | (a.group & 0xF) << 8;
      a.queued = now_;
      a.request = request(true, kTraceCtrl, control, "TRACE_CTRL arm");
      arms_.push_back(a);
    });
  }
  if (op == "trace_stop") {
    return instant([this] {
      uint32_t control = 2u;
      if (!arms_.empty())
        control |= arms_.back().mode << 2 | (arms_.back().changes ? 0x10u : 0u) | (arms_.back().group & 0xF) << 8;
      request(true, kTraceCtrl, control, "TRACE_CTRL stop");
    });
  }

  // DUMPS
  if (op == "trace_dump") {
    int status = -1;
    if (c.size() > 1) {
      if (c.size() != 3 || c.words[1] != "status")
        throw bad("trace_dump takes only 'status S'");
      status = static_cast<int>(c.number(2));
    }
    return instant([this, status] {
      dumps_at_request_ = dumps_.dumps.size();
      int index = request(true, kStreamCtrl, (stream_enable_ ? 1u : 0u) | 2u, "STREAM_CTRL dump start");
      if (status >= 0) {
        requests_[index].expect_status = status;
        requests_[index].strict_status = true;
      }
    });
  }
  if (op == "trace_wait") {
    uint64_t limit = static_cast<uint64_t>((c.size() > 1 ? c.real(1) : 2000.0) * kUs);
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, limit, start](uint64_t t) {
      if (*start == kNever)
        *start = t;
      if (!dumps_.open() && dumps_.dumps.size() > dumps_at_request_)
        return true;
      if (t - *start > limit) {
        error(t, step_text_ + ": no dump ended");
        return true;
      }
      return false;
    };
  }
  if (op == "wait_trace_packet") {
    size_t bytes = c.size() > 1 ? static_cast<size_t>(c.number(1)) : 8;
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, bytes, start](uint64_t t) {
      if (*start == kNever)
        *start = t;
      if (usb_.parser.inside_packet(meproto::kTypeTrace, bytes))
        return true;
      if (t - *start > 2000 * kUs) {
        error(t, step_text_ + ": no trace packet came");
        return true;
      }
      return false;
    };
  }
  if (op == "trace_wait_gap") {
    auto start = std::make_shared<uint64_t>(kNever);
    return [this, start](uint64_t t) {
      if (*start == kNever)
        *start = t;
      const auto& packets = usb_.parser.packets;
      if (usb_.parser.idle() && dumps_.open() && !packets.empty() && packets.back().type == meproto::kTypeTrace)
        return true;
      if (t - *start > 2000 * kUs) {
        error(t, step_text_ + ": no gap between trace packets came");
        return true;
      }
      return false;
    };
  }
  if (op == "trace_mark")
    return instant([this] { trace_mark_ = static_cast<long>(dumps_.dumps.size() + (usb_.parser.inside_item(meproto::kTypeTrace) ? 1 : 0)); });
  if (op == "trace_none") {
    uint64_t length = static_cast<uint64_t>(c.real(1) * kUs);
    auto until = std::make_shared<uint64_t>(kNever);
    auto before = std::make_shared<size_t>(0);
    return [this, length, until, before](uint64_t t) {
      size_t seen = dumps_.dumps.size() + (usb_.parser.inside_item(meproto::kTypeTrace) ? 1 : 0);
      if (*until == kNever) {
        *until = t + length;
        *before = trace_mark_ >= 0 ? static_cast<size_t>(trace_mark_) : seen;
        trace_mark_ = -1;
      }
      if (seen != *before) {
        error(t, step_text_ + ": a trace packet came");
        return true;
      }
      return t >= *until;
    };
  }
  if (op == "trace_expect") {
    if (c.size() < 2)
      throw bad("trace_expect needs a key");
    static const std::map<std::string, size_t> keys = {
        {"entries", 1}, {"trigger", 1}, {"complete", 0}, {"early", 0}, {"dropped", 0}, {"event", 1},
        {"event_only", 0}, {"seq", 1}, {"block", 2}, {"same_as", 1}, {"group", 1}, {"count", 2}, {"before", 3}};
    auto key = keys.find(c.words[1]);
    if (key == keys.end())
      throw bad("unknown trace_expect key '" + c.words[1] + "'");
    if (c.size() != 2 + key->second)
      throw bad("trace_expect " + c.words[1] + " takes " + std::to_string(key->second) + " value(s)");
    for (size_t i = 2; i < c.size(); ++i)
      c.number(i);
    TraceExpectation expectation;
    expectation.line = c.line;
    expectation.words.assign(c.words.begin() + 1, c.words.end());
    return instant([this, expectation] {
      TraceExpectation e = expectation;
      e.dump = static_cast<int>(dumps_.dumps.size()) - 1;
      trace_expectations_.push_back(e);
    });
  }
  throw bad("unknown command '" + op + "'");
}

void Testbench::check_traces(const CheckResult& result) {
  const auto& dumps = dumps_.dumps;

  // HOST HISTORY SINCE THE LAST USB RESET BEFORE A TIME
  auto history = [this](const TraceArm& arm) {
    HostHistory host;
    uint64_t epoch = 0;
    for (uint64_t reset : link_resets_)
      if (reset < arm.queued)
        epoch = reset;
    for (const auto& r : requests_) {
      if (r.taken_at == kNever || r.taken_at < epoch)
        continue;
      host.taken.push_back(r.taken_at);
      host.address.push_back(r.address & 0xFFFF);
      host.opcode.push_back(r.opcode);
    }
    for (const auto& response : usb_.parser.responses)
      if (response.time >= epoch)
        host.responses.push_back(response.time);
    if (arm.request >= 0 && requests_[arm.request].answered && requests_[arm.request].taken_at != kNever) {
      host.arm_low = requests_[arm.request].taken_at;
      host.arm_high = requests_[arm.request].answered_at;
      host.valid = true;
    }
    return host;
  };

  int checked = 0, entries = 0;
  for (size_t d = 0; d < dumps.size(); ++d) {
    TraceDump dump = dumps[d];
    int word = options_.corrupt_trace_word;
    if (word >= 1 && word <= 9 && !dump.entries.empty()) {
      TraceEntry& middle = dump.entries[dump.entries.size() / 2];
      uint32_t flip = 1u << (options_.corrupt_trace_bit & 31);
      (word == 1 ? middle.time : word == 2 ? middle.word1 : middle.data[word - 3]) ^= flip;
      note("self-test: flipped bit " + std::to_string(options_.corrupt_trace_bit & 31) + " of word " +
           std::to_string(word) + " of entry " + std::to_string(middle.index) + " of dump " + std::to_string(d));
    }
    TraceCheckInput input;
    input.dump = &dump;
    for (const auto& arm : arms_)
      if (arm.queued < dump.first_byte)
        input.arm = arm;
    input.model = &result.model_fields;
    HostHistory host = history(input.arm);
    input.host = &host;
    input.raster.samples = reference_.samples;
    input.raster.active = reference_.active;
    input.raster.lines = reference_.lines;
    for (int f = 0; f < 2; ++f) {
      input.raster.field_lines[f] = reference_.field_lines[f];
      input.raster.field_blank[f] = reference_.field_blank[f];
    }
    input.raster.generation = generation_;
    for (const auto& hold : holds_) {
      if (hold.first < dump.last_byte && hold.second + kMargin > input.arm.queued)
        input.raster.held = true;
      // A core reset that ends the hold leaves the cut row's words and ring
      // position in the ring writer, which keeps them until the next header
      // reaches it. The first packet after the hold bounds that.
      uint64_t next_packet = kNever;
      for (const auto& packet : usb_.parser.packets)
        if (packet.type == meproto::kTypeVector && packet.first_byte > hold.second) {
          next_packet = packet.last_byte;
          break;
        }
      if (hold.first < dump.last_byte && (next_packet == kNever || next_packet + kMargin > input.arm.queued))
        input.raster.ring_held = true;
    }
    me::Config loaded = config_at(input.arm.queued);
    input.penalties = &config_.penalty;
    input.search_lines = config_.search_lines;
    // The engines take a committed table at the next estimator field change,
    // which a field on the reset values holds back until its end
    uint64_t loaded_at = 0;
    for (const auto& point : configs_)
      if (point.time <= input.arm.queued)
        loaded_at = std::max(loaded_at, point.time);
    uint64_t change = kNever;
    for (const auto& f : source_->fields)
      if (f.start > loaded_at) {
        change = f.start;
        break;
      }
    for (const auto& hold : holds_)
      if (change != kNever && change >= hold.first && change < hold.second)
        change = hold.second;
    input.coefficients_committed = configs_.size() > 1 && loaded.coef == config_.coef && change != kNever &&
                                   change + kMargin < input.arm.queued;
    if (dump.dropped)
      continue;
    ++checked;
    entries += static_cast<int>(dump.entries.size());
    for (const auto& text : check_trace_dump(input))
      error(dump.last_byte, "trace dump " + std::to_string(d) + ": " + text);
  }

  for (const auto& e : trace_expectations_) {
    std::string where = "line " + std::to_string(e.line) + " trace_expect " + e.words[0];
    if (e.dump < 0 || e.dump >= static_cast<int>(dumps.size())) {
      error(now_, where + ": no dump had arrived");
      continue;
    }
    const TraceDump& dump = dumps[e.dump];
    auto value = [&e](size_t i) { return std::stol(e.words.at(i), nullptr, 0); };
    int trigger = dump.trigger_index();
    const TraceEntry* entry = trigger >= 0 ? &dump.entries[trigger] : nullptr;
    const std::string& key = e.words[0];
    std::string got;
    bool ok = true;
    if (key == "entries") {
      ok = dump.entries_announced == value(1) &&
           (dump.ended_early || dump.entries.size() == static_cast<size_t>(value(1)));
      got = std::to_string(dump.entries_announced) + " announced, " + std::to_string(dump.entries.size()) + " received";
    } else if (key == "trigger") {
      ok = trigger == value(1);
      got = "trigger entry " + std::to_string(trigger);
    } else if (key == "complete" || key == "early" || key == "dropped") {
      bool complete = dump.complete && !dump.ended_early && !dump.dropped;
      ok = key == "complete" ? complete : key == "early" ? dump.ended_early && dump.complete : dump.dropped;
      got = std::string(dump.dropped ? "dropped" : dump.ended_early ? "ended early" : dump.complete ? "complete" : "open") +
            " after " + std::to_string(dump.entries.size()) + " entries";
    } else if (key == "event") {
      ok = entry && ((entry->events() >> value(1)) & 1);
      got = entry ? describe_entry(*entry) : "no trigger entry";
    } else if (key == "event_only") {
      ok = entry && entry->event_only();
      got = entry ? describe_entry(*entry) : "no trigger entry";
    } else if (key == "group") {
      ok = !dump.entries.empty() && dump.entries.front().group() == value(1);
      got = dump.entries.empty() ? "no entry" : "group " + std::to_string(dump.entries.front().group());
    } else if (key == "seq" || key == "block") {
      int group = entry ? entry->group() : -1;
      int seq = -1, row = -1, column = -1;
      if (entry && group == 0)
        seq = entry->field(136, 143), row = entry->field(129, 135), column = entry->field(121, 128);
      if (entry && group == 1)
        seq = entry->field(135, 142), row = entry->field(128, 134), column = entry->field(120, 127);
      ok = key == "seq" ? seq == value(1) : row == value(1) && column == value(2);
      got = "sequence " + std::to_string(seq) + " row " + std::to_string(row) + " column " + std::to_string(column);
    } else if (key == "count") {
      int count = 0;
      for (const auto& any : dump.entries)
        count += (any.events() >> value(1)) & 1;
      ok = count == value(2);
      got = std::to_string(count) + " entries with event " + std::to_string(value(1));
    } else if (key == "before") {
      // the first entry with event B, and the last entry before it with event A, at least CYCLES earlier
      const TraceEntry* first = nullptr;
      const TraceEntry* earlier = nullptr;
      for (const auto& any : dump.entries) {
        if ((any.events() >> value(2)) & 1) {
          first = &any;
          break;
        }
        if ((any.events() >> value(1)) & 1)
          earlier = &any;
      }
      ok = first && earlier && first->time >= earlier->time + static_cast<uint32_t>(value(3));
      got = !first ? "no entry with event " + std::to_string(value(2))
                   : !earlier ? "no entry with event " + std::to_string(value(1)) + " before " + describe_entry(*first)
                              : describe_entry(*earlier) + " then " + describe_entry(*first);
    } else if (key == "same_as") {
      int other = e.dump - static_cast<int>(value(1));
      ok = other >= 0 && dumps[other].entries_announced == dump.entries_announced;
      for (size_t i = 0; ok && other >= 0 && i < std::min(dump.entries.size(), dumps[other].entries.size()); ++i)
        ok = dump.entries[i].time == dumps[other].entries[i].time && dump.entries[i].word1 == dumps[other].entries[i].word1 &&
             dump.entries[i].data == dumps[other].entries[i].data;
      got = other >= 0 ? "differs from dump " + std::to_string(other) : "no earlier dump";
    }
    if (!ok)
      error(dump.last_byte, where + " " + (e.words.size() > 1 ? e.words[1] : std::string()) +
                                (e.words.size() > 2 ? " " + e.words[2] : std::string()) + " failed on dump " +
                                std::to_string(e.dump) + ": " + got);
  }
  if (!dumps.empty() || !arms_.empty())
    note("trace: " + std::to_string(dumps.size()) + " dumps, " + std::to_string(checked) + " checked with " +
         std::to_string(entries) + " entries, " + std::to_string(trace_expectations_.size()) + " expectations");
}

// EXPECTED FIELDS
me::Config Testbench::config_at(uint64_t t) const {
  me::Config config = configs_.front().config;
  uint64_t latest = 0;
  for (const auto& point : configs_)
    if (point.time <= t && point.time >= latest) {
      config = point.config;
      latest = point.time;
    }
  config.search_lines = config_.search_lines;
  return config;
}

int Testbench::generation_at(uint64_t t) const {
  int generation = 0;
  uint64_t latest = 0;
  for (const auto& point : generations_)
    if (point.first <= t && point.first >= latest) {
      generation = point.second;
      latest = point.first;
    }
  return generation;
}

std::vector<FieldPlan> Testbench::build_plans() {
  std::vector<FieldPlan> plans;
  const Raster& ref = reference_;
  double line_ps = ref.samples * 1e12 / 74.25e6;
  uint64_t field_period = static_cast<uint64_t>(line_ps * (ref.field_lines[0] + ref.field_lines[1]) / 2);
  const auto& fields = source_->fields;
  const auto& loads = sdram_->mode_register_loads();
  int rows = (ref.lines + 7) / 8;
  row_latency_ = static_cast<uint64_t>(8 * line_ps) + kRowLead;
  uint64_t kRowLatency = row_latency_;

  // LINE ARRIVALS
  // line_start[i][l]: start of line l of source field i, so line l is complete at line_start[i][l + 1]
  std::vector<std::vector<uint64_t>> line_start(fields.size());
  for (const auto& entry : source_->line_log) {
    if (entry.field < 0)
      continue;
    size_t i = 0;
    while (i < fields.size() && fields[i].index != entry.field)
      ++i;
    if (i == fields.size())
      continue;
    auto& starts = line_start[i];
    if (static_cast<int>(starts.size()) <= entry.line)
      starts.resize(entry.line + 1, kNever);
    starts[entry.line] = std::min(starts[entry.line], entry.time);
  }
  auto line_time = [&line_start, &fields](size_t i, int line) {
    if (line < static_cast<int>(line_start[i].size()) && line_start[i][line] != kNever)
      return line_start[i][line];
    if (fields[i].ended && line >= fields[i].lines)
      return fields[i].end;
    return kNever;
  };
  // answer of the first SETTINGS_APPLY after a core reset
  auto applied_after = [this](uint64_t reset) {
    uint64_t answer = kNever;
    for (const auto& point : generations_)
      if (point.first > reset)
        answer = std::min(answer, point.first);
    return answer;
  };
  std::set<const ResetWindow*> reset_value_noted;

  for (size_t i = 0; i < fields.size(); ++i) {
    const SourceField& f = fields[i];
    FieldPlan plan;
    plan.source_index = f.index;
    plan.start = f.start;
    plan.config = config_at(f.start);
    plan.cut_ctrl = cut_ctrl_at(f.start);
    // The settings are taken at the field change into this field, which follows
    // its F edge by up to a block row period
    for (const auto& write : cut_writes_)
      if (write.first > f.start && write.first <= f.start + kRowLatency) {
        plan.cut_ctrl_open = true;
        plan.cut_ctrl_before = plan.cut_ctrl;
        plan.cut_ctrl = cut_ctrl_at(write.first);
        note("CUT_CTRL written " + hex(write.second) + " and answered at " + at(write.first) +
             ", within a block row period of the F edge of source field " + std::to_string(f.index) +
             ", so that field may take it or the value before");
      }
    plan.config.cut = me::cut_settings_from_word(plan.cut_ctrl);
    me::Field& field = plan.field;
    field.parity = f.parity;
    field.width = ref.active;
    field.height = ref.lines;
    field.generation = generation_at(f.start) & 0xF;
    field.luma.resize(static_cast<size_t>(ref.active) * ref.lines);
    for (int y = 0; y < ref.lines; ++y)
      for (int x = 0; x < ref.active; ++x)
        field.luma[static_cast<size_t>(y) * ref.active + x] = pattern_->luma(f.index, f.parity, y, x);
    field.first_bad_line = -1;
    field.raster_valid = f.deviation < 0;
    if (f.deviation >= 0) {
      int line = f.deviation - ref.field_blank[f.parity];
      line = std::max(0, std::min(line, ref.lines));
      field.first_bad_line = line >= ref.lines ? -1 : line;
    }
    // A clock stop within the first samples of a line leaves the EAV that ends the
    // line before in the design's input pipeline, so that line may count as cut too.
    if (f.cut && f.deviation == f.cut_line && f.cut_sample < kCutSamples) {
      int line = std::max(0, std::min(f.cut_line - 1 - ref.field_blank[f.parity], ref.lines));
      plan.bad_lines.push_back(line >= ref.lines ? -1 : line);
    }
    field.committed = true;
    field.after_video_reset = false;
    field.clears_before = false;

    uint64_t previous = i > 0 ? fields[i - 1].start : 0;
    uint64_t end = f.ended ? f.end : now_;

    // ROW TIMING
    plan.rows.assign(rows + 1, FieldPlan::RowRule());
    plan.row_ready.assign(rows + 1, kNever);
    for (int k = 0; k < rows; ++k) {
      int last = std::min(8 * k + 7, ref.lines - 1);
      plan.row_ready[k] = line_time(i, ref.field_blank[f.parity] + last + 1);
    }
    // The verdict covers violations up to the next F edge, so it waits for it,
    // also after a clock stop
    plan.row_ready[rows] = plan.row_ready[rows - 1];
    if (plan.row_ready[rows] != kNever)
      plan.row_ready[rows] = i + 1 < fields.size() ? std::max(plan.row_ready[rows], fields[i + 1].start) : kNever;
    // Rows from the first bad line on, and the verdict of a broken field, are
    // sent unmatched and need not wait for their lines
    uint64_t broken_seen = field.first_bad_line >= 0 ? line_time(i, f.deviation) : kNever;
    uint64_t verdict_seen = f.deviation >= 0 ? line_time(i, f.deviation) : kNever;
    for (const auto& w : windows_)
      if (w.domain == kVideoDomain && w.what != "video start" && w.begin > f.start && (!f.ended || w.begin < f.end))
        verdict_seen = std::min(verdict_seen, w.begin);
    auto sent_early = [&](int k) {
      if (k == rows)
        return verdict_seen != kNever;
      return broken_seen != kNever && std::min(8 * k + 7, ref.lines - 1) >= field.first_bad_line;
    };
    auto row_overlaps = [&plan, kRowLatency](int k, uint64_t from, uint64_t to) {
      uint64_t ready = plan.row_ready[k];
      return ready != kNever && ready <= to && ready + kRowLatency + kVectorTransit >= from;
    };

    // A row written while the host pauses may find its ring row unread and be
    // dropped; check_lost then holds the count in LOST.
    for (const auto& pause : pauses_)
      for (int k = 0; k <= rows; ++k)
        if (row_overlaps(k, pause.first, pause.second)) {
          plan.rows[k].drop_ok = true;
          plan.rows[k].rule = "vector ring full during a host pause";
        }
    // An SDRAM reset that meets the field makes the core write its remaining
    // rows at once, before their lines arrive
    uint64_t sdram_taken = kNever;
    for (const auto& w : windows_)
      if (w.domain == kSdramDomain && w.what != "power-up" && w.begin + kMargin > f.start && w.begin < end)
        sdram_taken = std::min(sdram_taken, w.begin);
    // and a video reset or clock stop has it write the rows whose lines never came
    uint64_t video_cut = kNever;
    for (const auto& w : windows_)
      if (w.domain == kVideoDomain && w.what != "video start" && w.begin > f.start && w.begin <= end)
        video_cut = std::min(video_cut, w.begin + kLossReport);
    // Overlapping soft resets each cut the field, so their lines add up. Only
    // the source's own deviation limits them.
    const int source_bad_line = field.first_bad_line;
    std::set<int> reset_lines;
    for (const auto& w : windows_) {
      uint64_t w_end = w.end == kNever ? now_ : w.end;
      bool begins_between = w.begin > previous && w.begin <= f.start;
      bool spans_previous = i > 0 && w.begin <= previous && w_end + kMargin > previous;
      bool first_after = begins_between || (i == 0 && w.begin <= f.start);
      if (w.what == "power-up")
        continue;
      // An SDRAM reset around the previous field start may or may not have met
      // that field's start word in capture, so the field may be complete and
      // its reference status is open.
      bool around_previous = i > 0 && previous + kMargin >= w.begin && previous <= w_end + kMargin;
      if (w.domain != kUsbDomain && w.what != "video start") {
        if (w.domain == kSdramDomain && around_previous)
          plan.clears_flexible = true;
        else if (begins_between || spans_previous)
          field.clears_before = true;
      }
      switch (w.domain) {
        case kVideoDomain:
          if (first_after)
            field.after_video_reset = true;
          // The core takes a field start only after the last row of the field
          // before, so a video reset just after the F edge may clear the stored
          // fields before this field's estimation begins or after it.
          if (w.what != "video start" && w.begin > f.start && w.begin <= f.start + kRowLatency)
            plan.clears_flexible = true;
          // A clock stop before the XYZ word of the F edge, or a reset that
          // empties the capture FIFO before the field writer took the words,
          // leaves the field unstarted and the field before it ended broken.
          if (w.what != "video start" && w.begin >= f.start && w.begin < f.start + kStartCrossing)
            plan.may_be_absent = plan.start_may_vanish = true;
          if (w.restart >= 0) {
            // only up to the next clock stop, which has its own restart
            bool later_stop = false;
            for (const auto& other : windows_)
              if (other.what == "video clock stop" && other.begin > w.end && other.begin <= f.start)
                later_stop = true;
            const VideoRestart& restart = video_restarts_[w.restart];
            Capture capture = later_stop ? Capture::kPresent : capture_of(restart, f.start);
            if (capture == Capture::kAbsent)
              plan.absent = true;
            if (capture == Capture::kEither) {
              plan.may_be_absent = true;
              note("source field " + std::to_string(f.index) + " starts at " + at(f.start) +
                   ", inside the capture restart window " + at(restart.ready_early) + " to " +
                   at(restart.ready_late) + "; either outcome is accepted");
            }
          } else if (f.start >= w.begin && f.start <= w_end + kVideoRecover) {
            plan.may_be_absent = true;
          }
          if (w.what.rfind("soft reset", 0) == 0 && f.start < w.begin && end > w.begin) {
            field.raster_valid = false;
            std::set<int>& lines = reset_lines;
            for (const auto& entry : source_->line_log) {
              // the line in progress at the reset is cut too, because its samples are dropped
              if (entry.field != f.index || entry.time + line_ps + kUs < w.begin || entry.time > w_end + kUs)
                continue;
              int line = std::max(0, std::min(entry.line - ref.field_blank[f.parity], ref.lines));
              lines.insert(line >= ref.lines ? -1 : line);
              lines.insert(line + 1 >= ref.lines ? -1 : line + 1);
            }
            // a deviation of the source earlier in the field stays the first bad line
            std::set<int> allowed = lines;
            if (source_bad_line >= 0) {
              allowed.clear();
              for (int line : lines)
                allowed.insert(line >= 0 && line < source_bad_line ? line : source_bad_line);
            }
            if (!allowed.empty()) {
              field.first_bad_line = *allowed.begin() == -1 && allowed.size() > 1 ? *std::next(allowed.begin()) : *allowed.begin();
              plan.bad_lines.assign(allowed.begin(), allowed.end());
            }
          }
          break;
        case kCoreDomain: {
          if (begins_between)
            plan.core_reset_before = true;
          if (f.start + kMargin >= w.begin && f.start <= w_end + kMargin)
            plan.may_be_absent = true;
          // Capture holds the reset values from the register file's first word after
          // the reset until the host's SETTINGS_APPLY reaches it. A field started then
          // is 1,920 x 540 with generation 0. The first one holds the estimator for
          // its 68 rows, and the fields after it follow from the end of that hold.
          uint64_t applied = applied_after(w.begin);
          if (f.start >= w.begin && (applied == kNever || f.start <= applied + kMargin) &&
              reset_value_noted.insert(&w).second) {
            note("source field " + std::to_string(f.index) + " starts at " + at(f.start) + ", after the " + w.what +
                 " from " + at(w.begin) + " and before " +
                 (applied == kNever ? std::string("any SETTINGS_APPLY") : "the SETTINGS_APPLY answered at " + at(applied)) +
                 ", so it may be captured on the 1080i reset values");
            if (w.end != kNever && f.start > w.end) {
              plan.reset_values = applied == kNever || f.start + kMargin < applied ? 2 : 1;
              if (applied != kNever)
                field.generation = generation_at(std::max(f.start, applied)) & 0xF;
            } else if (w.end != kNever && w.what.rfind("soft reset", 0) == 0 && f.start > w.begin + kSoftResetLength) {
              // The window's end carries the margin of the reset's own release,
              // which comes about 2.4 us after the bridge starts it. An F edge
              // after the 64 cycles may already find the reset values in
              // capture, so the field is either dropped or on them.
              plan.reset_values = 1;
            }
          }
          // A field started before the reset keeps the rows that left the core
          // before it. The row in progress may be discarded by the ring writer,
          // and the field in progress gives no further packets.
          if (f.start + kMargin < w.begin)
            for (int k = 0; k <= rows; ++k) {
              auto& rule = plan.rows[k];
              uint64_t ready = plan.row_ready[k];
              if (ready != kNever && ready + kRowLatency + kVectorTransit < w.begin)
                continue;
              uint64_t early = k == rows ? verdict_seen : broken_seen;
              bool taken = (sdram_taken <= w_end + kMargin && (ready == kNever || ready > sdram_taken)) ||
                           (video_cut <= w_end + kMargin && (ready == kNever || ready > video_cut));
              if ((ready == kNever || ready > w_end + kMargin) && !(sent_early(k) && early <= w_end + kMargin) && !taken) {
                rule.gone = true;
                rule.rule = "rst_core, the field in progress gives no further packets";
              } else {
                rule.drop_ok = true;
                rule.rule = "rst_core, the ring writer discards a cut packet";
              }
            }
          break;
        }
        case kSdramDomain: {
          uint64_t recovered = w_end;
          for (uint64_t load : loads)
            if (load >= w.begin) {
              recovered = std::max(recovered, load);
              break;
            }
          recovered += kMargin;
          if (f.start + kMargin >= w.begin && f.start <= w_end + kMargin)
            plan.may_be_absent = plan.start_may_drop = true;
          // A field end word still in the capture FIFO is emptied with it
          if (f.start <= recovered && end + kStartCrossing >= w.begin)
            plan.commit_flexible = true;

          // The core takes a field start only after the last row of the field
          // before, so a reset up to a block row after the F edge may reach the
          // core before or after its field change, and the references may or
          // may not count.
          if (w.begin > f.start && w.begin <= f.start + kRowLatency)
            plan.clears_flexible = true;

          // The field being captured is broken. Its rows whose lines were not
          // all committed before the reset are written invalid, which leaves
          // BROKEN open because an SDRAM reset is neither a raster violation
          // nor a clock loss. A reset in the blanking after the last active
          // line may or may not end the field before its field end word.
          uint64_t slack = static_cast<uint64_t>(kCaptureSlackLines * line_ps);
          if (f.start + kMargin < w.begin && end > w.begin) {
            uint64_t last_line = plan.row_ready[rows - 1];
            if (last_line != kNever && last_line + slack < w.begin) {
              plan.commit_flexible = true;
            } else {
              field.committed = false;
              plan.commit_flexible = false;
            }
            for (int k = 0; k <= rows; ++k) {
              uint64_t ready = plan.row_ready[k];
              if (k < rows && ready != kNever && ready + slack < w.begin)
                continue;
              // the verdict waits for the next F edge, which may come after the reset
              if (k == rows && plan.commit_flexible && ready != kNever && ready + slack < w.begin)
                continue;
              auto& rule = plan.rows[k];
              rule.invalid_ok = true;
              rule.rule = "rst_sdram, the field being captured is broken";
            }
          }

          // A field that starts around the reset may already be the one being
          // estimated, and then none of its rows is finished.
          if (f.start + kMargin >= w.begin && f.start <= w_end + kMargin)
            for (int k = 0; k <= rows; ++k) {
              auto& rule = plan.rows[k];
              rule.invalid_ok = true;
              rule.rule = "rst_sdram, the field being estimated has its rows written invalid";
            }

          // Rows not finished at the reset are written invalid, and a field
          // that starts while the controller initializes may lose lines until
          // it is back.
          for (int k = 0; k <= rows; ++k) {
            bool straddles = f.start + kMargin < w.begin ? row_overlaps(k, w.begin, w_end + kMargin)
                                                         : f.start <= recovered && row_overlaps(k, w.begin, recovered + slack);
            if (!straddles)
              continue;
            auto& rule = plan.rows[k];
            rule.drop_ok = rule.invalid_ok = rule.cut_ok = true;
            rule.rule = "rst_sdram, rows not finished are written invalid";
          }
          break;
        }
        case kUsbDomain:
          // the readout FIFO is emptied; checked against the host's read times
          break;
      }
    }

    // SDRAM RESET BEFORE A VIOLATION WAS REPORTED
    // The field writer forgets the field at an SDRAM reset, so a violation it
    // had not reported by then reaches neither the rows nor the verdict. A
    // video reset or clock loss before the next field start still breaks the
    // verdict through the core's own mark.
    uint64_t violation = kNever, reported = kNever;
    if (f.deviation >= 0) {
      // Capture finds a fault in a line's length, in its active part or in
      // the protection bits of the EAV that ends it only at that EAV, a whole
      // line after the line start.
      bool at_line_end = f.deviation_reason.rfind("line of", 0) == 0 ||
                         f.deviation_reason.rfind("bad protection", 0) == 0;
      violation = line_time(i, f.deviation + (at_line_end ? 1 : 0));
      if (violation == kNever)
        violation = line_time(i, f.deviation);
      reported = f.cut && f.deviation == f.cut_line ? f.end + kLossReport + kMargin : violation + kMargin;
    }
    uint64_t next_start = i + 1 < fields.size() ? fields[i + 1].start : kNever;
    // Capture holds the start word of an F edge that comes while the field
    // memory is in reset, so the core sees that start only after the release.
    uint64_t next_seen = next_start;
    if (next_start != kNever)
      for (const auto& w : windows_) {
        uint64_t w_end = w.end == kNever ? now_ : w.end;
        if (w.domain == kSdramDomain && w.what != "power-up" && w.begin <= next_start + kMargin && next_start <= w_end)
          next_seen = std::max(next_seen, w_end + kMargin);
      }
    for (const auto& w : windows_)
      if (w.domain == kVideoDomain && w.what != "video start" && w.begin > f.start && w.begin < next_seen &&
          w.begin < violation) {
        violation = w.begin;
        reported = w.begin + (w.what == "video clock stop" ? kLossReport : 0) + kMargin;
      }
    if (violation != kNever)
      for (const auto& w : windows_) {
        uint64_t w_end = w.end == kNever ? now_ : w.end;
        if (w.domain != kSdramDomain || w.what == "power-up" || reported < w.begin)
          continue;
        bool held = f.start + kMargin < w.begin;
        bool around = !held && f.start <= w_end + kMargin;
        if (!held && !around)
          continue;
        plan.unreported = std::max(plan.unreported, held && violation >= w.begin ? 2 : 1);
        // A loss between the F edge and the start the core sees may come
        // before or after that start, so the verdict may or may not break.
        for (const auto& v : windows_)
          if (v.domain == kVideoDomain && v.what != "video start" && v.begin + kLossReport + kMargin >= w.begin &&
              v.begin < next_seen) {
            if (v.begin < next_start)
              plan.orphan_broken = true;
            else
              plan.orphan_open = true;
          }
        break;
      }

    if (field.clears_before)
      plan.clears_flexible = false;
    plan.watchdog_ok = watchdog_fields_.count(f.index) != 0;

    // RING FREEZE
    // Capture takes no field start while the ring is frozen, and the field
    // writer drops a start word it meets frozen, so the field is never written
    // or estimated and SEQ does not count it. Fields already started are
    // finished as usual. The first field written after a freeze skips its
    // parity test and takes no field from before the freeze as a reference.
    for (const Freeze& freeze : freezes_) {
      uint64_t sure_on = freeze.on_answered + kFreezeSettle;
      uint64_t sure_off = freeze.off_answered == kNever ? kNever : freeze.off_answered + kFreezeSettle;
      if (f.start >= sure_on && f.start < freeze.off_sent)
        plan.absent = true;
      else if (f.start + kFreezeSettle >= freeze.on_sent && f.start < sure_off) {
        plan.may_be_absent = true;
        note("source field " + std::to_string(f.index) + " starts at " + at(f.start) +
             " while the ring freeze or its release takes effect; captured or not is accepted");
      }
      // A field kept at the freeze's own edge was taken before the field writer
      // saw the freeze, so only a later one is marked. After the release the
      // mark goes to the first field that is present.
      if (f.start >= sure_on && (i == 0 || previous < freeze.off_sent))
        plan.after_freeze = true;
    }

    // A field is complete once the field two later has started and its packets had time to drain
    bool complete = i + 2 < fields.size() && fields[i + 2].start + field_period / 2 < now_;
    if (!complete || !f.ended)
      plan.tail = true;
    plans.push_back(plan);
  }
  return plans;
}

bool Testbench::apply_holds(std::vector<FieldPlan>& plans, bool report, bool late_start_queued) {
  // HOLDS
  // The field on the reset values is taken as present when its 241-word rows
  // arrive. Its rows take the core about 11.8 ms on r64 (240 blocks at 36
  // cycles), and the hold ends with the arrival of its verdict. Capture stores
  // every field meanwhile, and the core keeps the two newest starts, so the
  // fields between are references but give no packets. The older start kept
  // was timed from its arrival, and the watchdog gives it up at once when its
  // age is past the bound B = D - D/256 - (10 W/8 + 1,024) - 36 (W/8) R of its
  // first cycles, D being the two field lengths, or while it is estimated near it.
  holds_.clear();
  hold_firings_ = hold_firings_open_ = 0;
  bool open_start = false;
  const Raster& ref = reference_;
  int rows = (ref.lines + 7) / 8;
  const auto& packets = usb_.parser.packets;
  constexpr uint64_t kHold = 68ull * 240 * 44 * 20 * 1000;
  double line_us = ref.samples / 74.25;
  double period_us[2] = {ref.field_lines[0] * line_us, ref.field_lines[1] * line_us};
  double both_us = period_us[0] + period_us[1];
  double work_us = (10.0 * (ref.active / 8) + 1024 + 36.0 * (ref.active / 8) * rows) / 50.0;
  double bound_low = both_us * 255 / 256 - work_us;
  double bound_high = bound_low;
  for (size_t i = 0; i < plans.size(); ++i) {
    if (plans[i].reset_values == 0)
      continue;
    int seq = -1;
    uint64_t verdict = kNever, last_row = kNever;
    for (const auto& packet : packets) {
      if (packet.type != meproto::kTypeVector || packet.words.empty() || packet.first_byte < plans[i].start)
        continue;
      uint32_t header = packet.words[0];
      bool big = ((header >> 12) & 0xF) == 0 && static_cast<int>(packet.words.size()) == 1 + me::kMaxWidth / 8;
      if (seq < 0 && big)
        seq = static_cast<int>(header >> 24);
      if (seq >= 0 && big && static_cast<int>(header >> 24) == seq &&
          static_cast<int>((header >> 16) & 0x7F) == (me::kMaxHeight + 7) / 8 - 1)
        last_row = packet.first_byte;
      else if (seq >= 0 && static_cast<int>(header >> 24) == seq && ((header >> 16) & 0x7F) == 127 &&
               ((header >> 12) & 0xF) == 0) {
        verdict = packet.first_byte;
        break;
      }
    }
    uint64_t core_reset = kNever;
    for (const auto& w : windows_)
      if (w.domain == kCoreDomain && w.begin > plans[i].start)
        core_reset = std::min(core_reset, w.begin);
    if (seq >= 0) {
      plans[i].reset_values = 2;
      plans[i].absent = plans[i].may_be_absent = false;
    }
    if (plans[i].reset_values != 2)
      continue;

    // Its 68 rows leave at the core's own pace, so a reset during the hold
    // may cut any of them
    FieldPlan& big = plans[i];
    int big_rows = (me::kMaxHeight + 7) / 8;
    FieldPlan::RowRule verdict_rule = big.rows.back();
    big.rows.back() = FieldPlan::RowRule();
    big.rows.resize(big_rows + 1);
    big.rows[big_rows] = verdict_rule;
    big.row_ready.resize(big_rows + 1, kNever);
    for (const auto& w : windows_)
      if ((w.domain == kCoreDomain || w.domain == kSdramDomain) && w.what != "power-up" && w.begin > big.start &&
          w.begin < big.start + kHold)
        for (auto& rule : big.rows) {
          rule.drop_ok = rule.cut_ok = true;
          rule.rule = "reset while a field on the reset values holds the estimator";
        }

    uint64_t end = std::min(verdict, core_reset);
    holds_.push_back({plans[i].start, end});
    std::vector<size_t> during;
    for (size_t j = i + 1; j < plans.size() && plans[j].start < end; ++j)
      during.push_back(j);
    // a core reset empties the queue, and the verdict never comes
    if (core_reset < verdict) {
      for (size_t j : during)
        plans[j].absent = true;
      continue;
    }

    // The core changes field after its last row, which reaches the host
    // through the vector ring about 9 us later, and the verdict follows
    // behind that row's 964 bytes. Its 16,320 blocks take at least 36 cycles
    // each (less 500 ppm of oscillator drift), so a start that arrives
    // between that and the last row's first byte may or may not be queued.
    constexpr uint64_t kLeastHold = 68ull * 240 * 36 * 20 * 1000 / 2000 * 1999;
    uint64_t change_late = std::min(last_row, verdict);
    uint64_t change_early = change_late > row_latency_ ? change_late - row_latency_ : 0;
    change_early = std::min(change_late, std::max(change_early, big.start + kLeastHold));
    while (!during.empty() && plans[during.back()].start >= change_late)
      during.pop_back();
    if (!during.empty() && plans[during.back()].start + kMargin >= change_early) {
      if (!late_start_queued)
        during.pop_back();
      open_start = true;
    }
    for (size_t k = 0; k + 2 < during.size(); ++k) {
      plans[during[k]].held = true;
      plans[during[k]].may_be_absent = false;
    }
    std::string outcome = "fewer than two starts kept";
    if (during.size() >= 2) {
      FieldPlan& older = plans[during[during.size() - 2]];
      double age_us = (change_early - older.start) / 1e6;
      double age_late_us = (change_late - older.start) / 1e6;
      double rows_us = rows * (ref.active / 8) * 44 / 50.0 + row_latency_ / 1e6;
      outcome = "the older start kept, source field " + std::to_string(older.source_index) + ", ";
      if (age_us > bound_high + 2) {
        older.given_up_row = 0;
        ++hold_firings_;
        outcome += "given up by the watchdog";
      } else if (age_late_us + rows_us > bound_low - 2) {
        older.watchdog_ok = true;
        ++hold_firings_open_;
        outcome += "may be given up by the watchdog";
      } else {
        outcome += "estimated";
      }
    }
    if (report)
      note("source field " + std::to_string(plans[i].source_index) + " on the 1080i reset values holds the estimator from " +
           at(plans[i].start) + " to its verdict at " + at(verdict) + ", " + std::to_string(during.size()) +
           " field starts before its field change (last row at " + at(change_late) + "), " + outcome);
  }
  return open_start;
}

uint64_t Testbench::hold_until() const {
  // Longest hold: 68 rows of 240 blocks at the 44 cycles a block allowed
  constexpr uint64_t kHold = 68ull * 240 * 44 * 20 * 1000;
  uint64_t until = 0;
  for (const auto& w : windows_) {
    if (w.domain != kCoreDomain || w.what == "power-up")
      continue;
    uint64_t applied = kNever;
    for (const auto& point : generations_)
      if (point.first > w.begin)
        applied = std::min(applied, point.first);
    for (const auto& f : source_->fields)
      if (f.start >= w.begin && (applied == kNever || f.start <= applied + kMargin)) {
        until = std::max(until, f.start + kHold);
        break;
      }
  }
  return until;
}

// SDRAM MAP
// Field lines and vector packets must sit where the specification's SDRAM map
// puts them. Only recent complete fields are looked for, because the rings
// reuse their slots.
void Testbench::check_memory_map(const std::vector<FieldPlan>& plans) {
  const Raster& ref = reference_;
  int words = ref.active / 4;
  int found_fields = 0, found_packets = 0, looked = 0;
  for (size_t i = 0; i < plans.size(); ++i) {
    const FieldPlan& plan = plans[i];
    if (plan.tail || plan.absent || plan.may_be_absent || plan.commit_flexible || !plan.field.raster_valid || i + 6 < plans.size())
      continue;
    ++looked;
    auto pixel_word = [&plan, &ref](int line, int w) {
      uint32_t value = 0;
      for (int k = 0; k < 4; ++k)
        value |= static_cast<uint32_t>(plan.field.luma[static_cast<size_t>(line) * ref.active + 4 * w + k]) << (8 * k);
      return value;
    };
    int slot = -1;
    for (int f = 0; f < 8 && slot < 0; ++f) {
      bool match = true;
      for (int line = 0; line < ref.lines && match; ++line)
        for (int w = 0; w < words && match; ++w)
          match = sdram_->peek(line % 4, 135 * f + line / 4, w) == pixel_word(line, w);
      if (match)
        slot = f;
    }
    if (slot < 0)
      error(now_, "SDRAM map: the lines of source field " + std::to_string(plan.source_index) +
                      " are in no field ring slot");
    else
      ++found_fields;
  }
  // vector packets of the last complete fields, by their headers
  std::set<uint32_t> headers;
  int recent = 0;
  int per_field = (ref.lines + 7) / 8 + 1;
  for (auto it = usb_.parser.packets.rbegin(); it != usb_.parser.packets.rend() && recent < 3 * per_field;
       ++it, ++recent) {
    if (it->type != meproto::kTypeVector || it->words.empty() || it->words[0] == 0)
      continue;
    const auto& packet = *it;
    uint32_t header = packet.words[0];
    int row = (header >> 16) & 0x7F;
    int rows = (ref.lines + 7) / 8;
    int p = row == 127 ? rows : row;
    bool seen = false;
    for (int f = 0; f < 8 && !seen; ++f) {
      int bank = p % 4, sdram_row = 1080 + 18 * f + p / 4;
      if (sdram_->peek(bank, sdram_row, 0) != header)
        continue;
      bool match = (sdram_->peek(bank, sdram_row, 511) & 0xFFFF) == packet.words.size();
      for (size_t w = 1; w < packet.words.size() && match; ++w)
        match = sdram_->peek(bank, sdram_row, static_cast<int>(w)) == packet.words[w];
      seen = match;
    }
    if (seen)
      ++found_packets;
    else if (headers.insert(header).second && headers.size() < 4)
      error(now_, "SDRAM map: vector packet " + describe_header(header) + " is in no vector ring slot with its word count");
  }
  note("SDRAM map: " + std::to_string(found_fields) + " of " + std::to_string(looked) +
       " recent fields and " + std::to_string(found_packets) + " recent packets found where the map puts them");
}

// VECTOR REACH
// Each expect_vy needs a valid word with that vy on that block row in fields of
// both parities, counted on packets that compared equal with the model.
void Testbench::check_reach(const std::vector<FieldPlan>& plans, const CheckResult& result) {
  const auto& packets = usb_.parser.packets;
  int rows = (reference_.lines + 7) / 8;
  for (const auto& reach : reach_) {
    int row = reach.row < 0 ? rows - 1 : reach.row;
    int count[2] = {0, 0};
    for (const auto& m : result.matches) {
      if (!m.exact || m.row != row)
        continue;
      int parity = plans[m.plan].field.parity & 1;
      const auto& words = packets[m.packet].words;
      for (size_t w = 1; w < words.size(); ++w)
        if ((words[w] >> 31) && static_cast<int8_t>((words[w] >> 14) & 0xFF) == reach.vy)
          ++count[parity];
    }
    std::string what = "vy " + std::to_string(reach.vy) + " on block row " + std::to_string(row) + " (" +
                       reach.text + ")";
    note(what + ": " + std::to_string(count[0]) + " words in parity 0 fields, " + std::to_string(count[1]) +
         " in parity 1");
    for (int parity = 0; parity < 2; ++parity)
      if (count[parity] == 0)
        error(now_, what + " never reached in a parity " + std::to_string(parity) + " field");
  }
}

// RECOVERY
// The third field that starts after the end of a disturbance must come back in
// full. A video clock start ends at the capture restart, a video soft reset
// kVideoRecover after its window, a core reset at the host's reconfiguration,
// because the reduced raster must be applied again, and an SDRAM reset at the
// controller's next mode register load. A disturbance that another one outlasts
// before its recovery field is due is checked through the later one.
void Testbench::check_recovery(const std::vector<FieldPlan>& plans, const CheckResult& result) {
  struct Disturbance {
    std::string what;
    uint64_t begin;
    uint64_t end;
    bool to_the_end = false;      // the host left the stream off to the end of the run
  };
  std::vector<Disturbance> list;
  const auto& fields = source_->fields;
  const auto& loads = sdram_->mode_register_loads();
  auto first_from = [](const std::vector<uint64_t>& times, uint64_t t) {
    for (uint64_t x : times)
      if (x >= t)
        return x;
    return kNever;
  };

  // DISTURBANCES
  for (const auto& w : windows_) {
    if (w.what == "power-up")
      continue;
    Disturbance d{w.what, w.begin, w.end};
    if (w.domain == kVideoDomain) {
      if (w.restart >= 0)
        d.end = video_restarts_[w.restart].ready_late;
      else if (w.end != kNever)
        d.end = w.end + kVideoRecover;
    } else if (w.domain == kCoreDomain && w.end != kNever) {
      uint64_t configured = first_from(configured_at_, w.begin);
      d.end = configured == kNever ? kNever : std::max(w.end, configured);
      if (configured == kNever)
        d.what += " (no reconfiguration followed)";
    } else if (w.domain == kSdramDomain && w.end != kNever) {
      uint64_t load = first_from(loads, w.begin);
      d.end = load == kNever ? kNever : std::max(w.end, load) + kMargin;
      if (load == kNever)
        d.what += " (the SDRAM was never initialized again)";
    }
    list.push_back(d);
  }
  // A stream the host program left off sends nothing after it, so there is no
  // recovery to see, though it outlasts every disturbance before it
  for (size_t p = 0; p < pauses_.size(); ++p)
    list.push_back(Disturbance{"host pause", pauses_[p].first, pauses_[p].second,
                               static_cast<int>(p) == trailing_pause_});
  for (const auto& hold : holds_)
    list.push_back(Disturbance{"estimator held by a field on the 1080i reset values", hold.first, hold.second});
  for (const auto& f : fields)
    if (f.deviation >= 0 && !f.cut)
      list.push_back(Disturbance{"source field " + std::to_string(f.index) + " off the raster (" + f.deviation_reason + ")",
                                 f.start, f.ended ? f.end : kNever});

  // RECOVERY FIELDS
  int rows = (reference_.lines + 7) / 8;
  const auto& packets = usb_.parser.packets;
  int checked = 0, superseded = 0, failed = 0;
  bool corrupted = false;
  std::vector<std::string> failures;
  for (size_t n = 0; n < list.size(); ++n) {
    const Disturbance& d = list[n];
    std::string name = d.what + " from " + at(d.begin);
    if (d.to_the_end) {
      note("recovery: the vector stream off from " + at(d.begin) + " to the end of the run has no recovery to see");
      continue;
    }
    if (d.end == kNever) {
      bool followed = false;
      for (size_t m = 0; m < list.size(); ++m)
        followed |= m != n && list[m].begin > d.begin;
      if (followed)
        ++superseded;
      else
        failures.push_back(name + " never ended, so no recovery could be seen");
      continue;
    }
    size_t g = 0;
    while (g < fields.size() && fields[g].start < d.end)
      ++g;
    size_t target = g + 2;
    uint64_t due = target + 2 < fields.size() ? fields[target + 2].start : now_;
    bool later = false;
    for (size_t m = 0; m < list.size() && !later; ++m)
      later = m != n && list[m].begin < due && (list[m].end > d.end || (list[m].end == d.end && m > n));
    if (later) {
      ++superseded;
      continue;
    }
    if (target >= plans.size() || plans[target].tail) {
      failures.push_back(name + " ended at " + at(d.end) + ", and the run ended before the third field after it was complete");
      continue;
    }
    ++checked;
    const FieldPlan& plan = plans[target];
    std::string where = "source field " + std::to_string(plan.source_index) + " (started " + at(plan.start) +
                        "), the third after " + name + " ended at " + at(d.end);
    std::vector<std::string> faults;
    if (plan.absent)
      faults.push_back("not captured");
    uint32_t single = plan.config.force_single ? 0x400u : 0u;
    // The field after a flagged field is matched against it alone, with SINGLE
    for (const auto& m : result.matches)
      if (target > 0 && m.plan == static_cast<int>(target) - 1 && m.row == 127 && packets[m.packet].words.size() == kVerdictWords &&
          (packets[m.packet].words[1] & kCutFlag))
        single = 0x400u;
    for (int k = 0; k <= rows; ++k) {
      int row = k == rows ? 127 : k;
      const PacketMatch* match = nullptr;
      for (const auto& m : result.matches)
        if (m.plan == static_cast<int>(target) && m.row == row)
          match = &m;
      std::string what = row == 127 ? "verdict" : "row " + std::to_string(row);
      if (!match) {
        faults.push_back(what + " missing");
        continue;
      }
      if (!match->exact)
        faults.push_back(what + " not equal to the model");
      std::vector<uint32_t> words = packets[match->packet].words;
      if (options_.corrupt_recovery && !corrupted) {
        corrupted = true;
        words[0] &= ~0x800u;
        note("self-test: VALID cleared in the " + what + " header of source field " + std::to_string(plan.source_index));
      }
      uint32_t flags = words.empty() ? 0 : words[0] & 0xF00u;
      uint32_t want = row == 127 ? 0x800u : 0x800u | single;
      uint32_t care = row == 127 ? 0xB00u : 0xF00u;
      if ((flags & care) != want)
        faults.push_back(what + " header " + describe_header(words[0]));
      if (row == 127)
        continue;
      int invalid = 0;
      for (size_t w = 1; w < words.size(); ++w)
        if ((words[w] & 0xC0000000u) != (0x80000000u | single << 20))
          ++invalid;
      if (invalid)
        faults.push_back(what + " has " + std::to_string(invalid) + " block words without full vectors");
    }
    if (faults.empty())
      continue;
    ++failed;
    std::string text = where + ":";
    for (size_t i = 0; i < faults.size(); ++i)
      text += (i ? ", " : " ") + faults[i];
    failures.push_back(text);
  }
  if (options_.corrupt_recovery && !corrupted)
    error(now_, "self-test: no recovered field was checked, so none could be corrupted");

  for (const auto& text : failures) {
    if (recovery_waiver_.empty())
      error(now_, "recovery: " + text);
    else
      note("recovery (waived): " + text);
  }
  note("recovery: " + std::to_string(list.size()) + " disturbances, " + std::to_string(checked) +
       " recovery fields checked, " + std::to_string(failed) + " not full, " + std::to_string(superseded) +
       " outlasted by a later disturbance, " + std::to_string(failures.size() - failed) + " not checkable" +
       (recovery_waiver_.empty() ? std::string() : "; waived by the scenario: " + recovery_waiver_));
}

// SCENE CUTS
// CUT_CTRL in the register at time t: the last write answered, or the reset value after a core reset
uint32_t Testbench::cut_ctrl_at(uint64_t t) const {
  uint32_t value = kCutCtrlReset;
  uint64_t latest = 0;
  for (const auto& write : cut_writes_)
    if (write.first <= t && write.first >= latest) {
      value = write.second;
      latest = write.first;
    }
  for (const auto& w : windows_)
    if (w.domain == kCoreDomain && w.what != "power-up" && w.begin <= t && w.begin >= latest) {
      value = kCutCtrlReset;
      latest = w.begin;
    }
  return value;
}

void Testbench::track_cut_ctrl(Request& r) {
  uint32_t data = r.data;
  r.on_answer = [this, data](const Request& q) {
    if (q.status == 0)
      cut_writes_.push_back({q.answered_at, data});
  };
}

// Every verdict with its cut words is checked against the decision rule and
// the state carried from the field before, whatever the scenario. The
// scenario's own expectations follow.
void Testbench::check_cuts(const std::vector<FieldPlan>& plans, const CheckResult& result) {
  std::vector<DevicePacket> packets = usb_.parser.packets;
  if (options_.corrupt_verdict_field != -1) {
    bool done = false;
    int target = options_.corrupt_verdict_field;
    if (target == Options::kRegisterVerdict && cut_figure_request_ >= 0 && requests_[cut_figure_request_].answered)
      for (const auto& m : result.matches)
        if (m.row == 127 && packets[m.packet].words.size() == kVerdictWords &&
            packets[m.packet].words[1] == requests_[cut_figure_request_].read_data)
          target = plans[m.plan].source_index;
    for (const auto& m : result.matches) {
      auto& words = packets[m.packet].words;
      int word = options_.corrupt_verdict_word;
      if (m.row != 127 || plans[m.plan].source_index != target || word >= static_cast<int>(words.size()))
        continue;
      words[word] ^= 1u << options_.corrupt_verdict_bit;
      note("self-test: bit " + std::to_string(options_.corrupt_verdict_bit) + " of word " + std::to_string(word) +
           " of the verdict of source field " + std::to_string(target) + " flipped before the cut checks");
      done = true;
    }
    if (!done)
      error(now_, "self-test: no verdict word to corrupt for source field " + std::to_string(target));
  }
  const int rows = (reference_.lines + 7) / 8;
  const uint64_t blocks = static_cast<uint64_t>(reference_.active / 8) * rows;
  std::vector<int> verdict(plans.size(), -1);
  std::vector<std::vector<int>> row_packets(plans.size());
  // A packet cut by a reset and completed with zeros carries no decision
  for (const auto& m : result.matches) {
    if (m.cut)
      continue;
    if (m.row == 127)
      verdict[m.plan] = m.packet;
    else
      row_packets[m.plan].push_back(m.packet);
  }
  auto name = [&plans](size_t i) { return "source field " + std::to_string(plans[i].source_index); };
  auto full = [&](size_t i) {
    return verdict[i] >= 0 && packets[verdict[i]].words.size() == kVerdictWords ? &packets[verdict[i]].words : nullptr;
  };
  auto core_reset_between = [this](uint64_t from, uint64_t to) {
    for (const auto& w : windows_)
      if (w.domain == kCoreDomain && w.what != "power-up" && w.begin <= to && (w.end == kNever || w.end >= from))
        return true;
    return false;
  };

  // DECISION RULE AND CARRIED STATE
  int checked = 0, decided = 0, flagged = 0, short_verdicts = 0;
  int before = -1;
  for (size_t i = 0; i < plans.size(); ++i) {
    if (verdict[i] < 0)
      continue;
    const DevicePacket& packet = packets[verdict[i]];
    const auto& words = packet.words;
    uint64_t t = packet.first_byte;
    if (words.size() != kVerdictWords) {
      if (cut_checks_ && short_verdicts == 0)
        error(t, name(i) + ": verdict of " + std::to_string(words.size()) +
                     " words, where the interface note gives a header and four cut words");
      ++short_verdicts;
      before = -1;
      continue;
    }
    uint32_t header = words[0], cut = words[1], previous = words[2], base = words[3], settings = words[4];
    // a verdict cut by a reset and completed with zeros
    if (cut == 0 && previous == 0 && base == 0 && settings == 0) {
      before = -1;
      continue;
    }
    ++checked;
    std::vector<std::string> faults;
    bool figure = cut & kFigureFlag, is_cut = cut & kCutFlag, is_decided = cut & kDecided;
    bool carried = previous & kFigureFlag, based = base & kFigureFlag;
    uint64_t figure_value = cut & kFigureMask, carried_value = previous & kFigureMask, base_value = base & kFigureMask;
    bool valid = header & 0x800u, noref = header & 0x100u;
    if (cut & (1u << 28))
      faults.push_back("cut word bit 28 set");
    if (previous & (kDecided | 1u << 28))
      faults.push_back("previous word bit 31 or 28 set");
    if (base & (kDecided | kCutFlag | 1u << 28))
      faults.push_back("base word bit 31, 30 or 28 set");
    if (!based && base_value)
      faults.push_back("base word with a figure but without FIGURE");
    if (figure != (valid && !noref))
      faults.push_back(std::string("FIGURE ") + (figure ? "set" : "clear") + " with VALID " + (valid ? "set" : "clear") +
                       " and NOREF " + (noref ? "set" : "clear"));
    if (!figure && figure_value)
      faults.push_back("a figure without FIGURE");
    if (!carried && (previous & (kCutFlag | kFigureMask)))
      faults.push_back("previous word with CUT or a figure but without FIGURE");
    if (is_decided != (figure && carried && (settings & 1)))
      faults.push_back(std::string("DECIDED ") + (is_decided ? "set" : "clear") + " with FIGURE " + (figure ? "set" : "clear") +
                       ", a carried figure " + (carried ? "set" : "clear") + " and the enable " + ((settings & 1) ? "set" : "clear"));
    if (is_cut && !is_decided)
      faults.push_back("CUT without DECIDED");
    if (is_decided) {
      bool fall_back = previous & kCutFlag;
      uint64_t ratio = fall_back ? (settings >> 16) & 0xFF : (settings >> 8) & 0xFF;
      uint64_t floor = (settings >> 24) & 0xFF;
      // after a flagged field the figure must also rise above RATIO times the base
      uint64_t base_ratio = (settings >> 8) & 0xFF;
      bool ratios = 16 * figure_value > ratio * carried_value &&
                    (!fall_back || 16 * figure_value > base_ratio * base_value);
      // The floor test is on the offset cost E, which the verdict does not
      // carry, so E comes from the model's blocks of the field
      uint64_t offset_sum = 0;
      for (const auto& record : result.model_fields)
        if (record.plan == static_cast<int>(i))
          for (const auto& block : record.blocks)
            offset_sum += static_cast<uint64_t>(block.figure_cost);
      bool rule = ratios && offset_sum > floor * blocks;
      if (rule != is_cut)
        faults.push_back(std::string("CUT ") + (is_cut ? "set" : "clear") + " where the rule gives " + (rule ? "set" : "clear") +
                         ": 16 S = " + std::to_string(16 * figure_value) + ", " + (fall_back ? "FALLBACK" : "RATIO") +
                         " x P = " + std::to_string(ratio * carried_value) +
                         (fall_back ? ", RATIO x Q = " + std::to_string(base_ratio * base_value) : std::string()) +
                         ", E = " + std::to_string(offset_sum) + ", FLOOR x B = " + std::to_string(floor * blocks));
      ++decided;
    }
    flagged += is_cut;
    const FieldPlan& plan = plans[i];
    if (is_cut)
      note("scene cut: " + name(i) + " (parity " + std::to_string(plan.field.parity) + ") flagged with S = " +
           std::to_string(figure_value) + " against P = " + std::to_string(carried_value) + (carried && (previous & kCutFlag) ? " of a flagged field" : ""));
    if (settings != plan.cut_ctrl && !(plan.cut_ctrl_open && settings == plan.cut_ctrl_before))
      faults.push_back("settings word " + hex(settings) + " where CUT_CTRL held " + hex(plan.cut_ctrl));

    int seq = static_cast<int>(header >> 24);
    if (before >= 0) {
      const auto& earlier = packets[verdict[before]].words;
      bool next = seq == static_cast<int>(((earlier[0] >> 24) + 1) & 0xFF) &&
                  !core_reset_between(plans[before].start, plan.start);
      if (next && previous != (earlier[1] & ~kDecided))
        faults.push_back("previous word " + hex(previous) + " where " + name(before) + " sent the cut word " + hex(earlier[1]));
      uint32_t carried_base = (earlier[1] & kCutFlag) ? earlier[3] : earlier[1] & ~(kDecided | kCutFlag);
      if (next && base != carried_base)
        faults.push_back("base word " + hex(base) + " where " + name(before) + " sent the cut word " + hex(earlier[1]) +
                         " and the base word " + hex(earlier[3]));
      // after a flagged field every matched row has field n alone as its reference
      if (next && (earlier[1] & kCutFlag))
        for (int k : row_packets[i]) {
          uint32_t row = packets[k].words[0];
          if ((row & 0x800u) && !(row & 0x400u))
            faults.push_back("block row " + std::to_string((row >> 16) & 0x7F) + " VALID without SINGLE after " +
                             name(before) + " was flagged");
        }
    }
    if (seq == 0 && (previous != 0 || base != 0))
      faults.push_back("previous word " + hex(previous) + " and base word " + hex(base) + " in the first field after a core reset");
    for (const auto& fault : faults)
      error(t, name(i) + " verdict " + hex(header) + " " + hex(cut) + " " + hex(previous) + " " + hex(base) + " " + hex(settings) +
                   ": " + fault);
    before = static_cast<int>(i);
  }
  if (checked || cut_checks_)
    note("scene cuts: " + std::to_string(checked) + " verdicts with cut words checked against the rule, " +
         std::to_string(decided) + " decided, " + std::to_string(flagged) + " flagged" +
         (short_verdicts ? ", " + std::to_string(short_verdicts) + " verdicts without cut words" : std::string()));

  // EXPECTATIONS OF THE SCENARIO
  auto plan_of = [&plans](int field) {
    for (size_t i = 0; i < plans.size(); ++i)
      if (plans[i].source_index == field)
        return static_cast<int>(i);
    return -1;
  };
  // rows received whose header has exactly the flags among VALID, SINGLE, BROKEN and NOREF
  auto rows_with = [&](int i, uint32_t flags) {
    int count = 0;
    if (i >= 0)
      for (int k : row_packets[i])
        count += (packets[k].words[0] & 0xF00u) == flags;
    return count;
  };
  for (const auto& e : cut_expectations_) {
    std::string where = "line " + std::to_string(e.line) + " expect_" + e.key + " " + std::to_string(e.first);
    if (e.key == "no_cut") {
      int seen = 0;
      for (size_t i = 0; i < plans.size(); ++i) {
        int field = plans[i].source_index;
        const auto* words = full(i);
        if (field < e.first || (e.last >= 0 && field > e.last) || !words)
          continue;
        ++seen;
        if ((*words)[1] & kCutFlag)
          error(packets[verdict[i]].first_byte, where + ": " + name(i) + " flagged as a cut, cut word " + hex((*words)[1]));
      }
      if (seen == 0)
        error(now_, where + ": no verdict with cut words in its range");
      continue;
    }
    int i = plan_of(e.first);
    const auto* words = i >= 0 ? full(i) : nullptr;
    if (!words) {
      error(now_, where + ": no verdict with cut words received for source field " + std::to_string(e.first));
      continue;
    }
    uint32_t cut = (*words)[1];
    if (e.key == "decided") {
      if (((cut & kDecided) != 0) != e.value)
        error(packets[verdict[i]].first_byte, where + ": cut word " + hex(cut) + " has DECIDED " +
                                                  ((cut & kDecided) ? "set" : "clear"));
      continue;
    }
    if ((cut & (kDecided | kCutFlag)) != (kDecided | kCutFlag))
      error(packets[verdict[i]].first_byte, where + ": cut word " + hex(cut) + ", expected DECIDED and CUT");
    if (e.following < 1)
      continue;
    int after = plan_of(e.first + 1), second = plan_of(e.first + 2);
    int single = rows_with(after, 0xC00u);
    if (single != rows)
      error(now_, where + ": source field " + std::to_string(e.first + 1) + " has " + std::to_string(single) + " of " +
                      std::to_string(rows) + " block rows with VALID and SINGLE alone");
    const auto* next = after >= 0 ? full(after) : nullptr;
    if (!next || ((*next)[2] & (kCutFlag | kFigureFlag)) != (kCutFlag | kFigureFlag))
      error(now_, where + ": source field " + std::to_string(e.first + 1) + " carries " +
                      (next ? "the previous word " + hex((*next)[2]) : std::string("no verdict")) +
                      ", expected CUT and FIGURE of the flagged field");
    // a second cut in field n+1 leaves field n+2 single too, which its own expect_cut checks
    if (e.following < 2 || (next && ((*next)[1] & kCutFlag)))
      continue;
    bool forced = second >= 0 && plans[second].config.force_single;
    int both = rows_with(second, forced ? 0xC00u : 0x800u);
    if (both != rows)
      error(now_, where + ": source field " + std::to_string(e.first + 2) + " has " + std::to_string(both) + " of " +
                      std::to_string(rows) + " block rows with VALID" + (forced ? " and SINGLE (bank 1 forced)" : " alone"));
  }

  // CUT REGISTERS AT THE END
  if (!cut_checks_)
    return;
  uint64_t last_reset = 0;
  for (const auto& w : windows_)
    if (w.domain == kCoreDomain && w.what != "power-up")
      last_reset = std::max(last_reset, w.end == kNever ? now_ : w.end);
  std::vector<size_t> since;
  int missing = 0;
  for (size_t i = 0; i < plans.size(); ++i) {
    if (plans[i].start < last_reset)
      continue;
    if (full(i))
      since.push_back(i);
    else if (!plans[i].tail)
      ++missing;
  }
  auto answered = [this](int index, const std::string& what) {
    if (index < 0 || !requests_[index].answered || requests_[index].status != 0) {
      error(now_, what + " was not read with status 0 at the end");
      return false;
    }
    return true;
  };
  if (answered(cut_count_request_, "CUT_COUNT")) {
    const Request& q = requests_[cut_count_request_];
    int count = static_cast<int>(q.read_data & 0xFFFF), low = 0, high = 0;
    for (size_t i : since)
      if ((*full(i))[1] & kCutFlag) {
        ++high;
        low += packets[verdict[i]].last_byte <= q.answered_at;
      }
    high += missing;
    if (count < low || count > high)
      error(q.answered_at, "CUT_COUNT reads " + std::to_string(count) + ", while " + std::to_string(low) +
                               " flagged verdicts had arrived and " + std::to_string(high - missing) +
                               " arrived by the end (" + std::to_string(missing) + " verdicts missing)");
    if (cut_count_expected_ >= 0 && count != cut_count_expected_)
      error(q.answered_at, "CUT_COUNT reads " + std::to_string(count) + ", the scenario expects " +
                               std::to_string(cut_count_expected_));
    note("scene cuts: CUT_COUNT = " + std::to_string(count));
  }
  for (int word = 1; word <= 3; ++word) {
    int index = word == 1 ? cut_figure_request_ : word == 2 ? cut_previous_request_ : cut_base_request_;
    std::string what = word == 1 ? "CUT_FIGURE" : word == 2 ? "CUT_PREVIOUS" : "CUT_BASE";
    if (!answered(index, what))
      continue;
    uint32_t value = requests_[index].read_data;
    // the last three verdicts that arrived within a field period of the answer
    const Raster& r = reference_;
    uint64_t limit = requests_[index].answered_at +
                     static_cast<uint64_t>(r.samples * (r.field_lines[0] + r.field_lines[1]) / 2 * 1e12 / 74.25e6);
    std::vector<size_t> recent;
    for (size_t i : since)
      if (packets[verdict[i]].last_byte <= limit)
        recent.push_back(i);
    bool found = recent.empty() && value == 0;
    for (size_t k = recent.size() > 3 ? recent.size() - 3 : 0; k < recent.size(); ++k)
      found |= (*full(recent[k]))[word] == value;
    if (!found)
      error(requests_[index].answered_at, what + " reads " + hex(value) + ", which is the word " + std::to_string(word) +
                                              " of none of the last three verdicts");
  }
}

// DECISION CYCLE
// at_decision FIELD before|after apply|video_reset places a SETTINGS_APPLY or a
// video SOFT_RESET so that the core takes it in the clk_core cycle before or
// after the one in which a CUT_FIGURE read first sees the verdict of source
// field FIELD. The run forks copies of itself at the first line of the last
// block row of that field, and each copy exits without a report. The first
// copy reads CUT_FIGURE back to back until the value changes. Further copies
// read it once each, with usb_rxf_n held high until the middle of the
// bracket, until the bracket is 1 ns wide. The bridge takes a byte every
// third usb_clk cycle, so the two reads are then taken 50 ns apart. The last
// copies hold the early read to the same usb_clk edge and run usb_clk slower
// from the fork on, which moves that edge later by a chosen fraction of
// those 50 ns, until the two reads are taken less than 0.2 ns apart. The run
// itself then sends its event the same way.
namespace {

struct Probe {
  int ok = 0;
  uint32_t value = 0;
  uint64_t taken = 0;
  uint64_t queued_old = 0, queued_new = 0;  // coarse search: the last read before the change and the first after
};

}  // namespace

std::function<bool(uint64_t)> Testbench::make_decision_step(const Command& c) {
  int field = static_cast<int>(c.number(1));
  const std::string side = c.words.at(2), event = c.words.at(3);
  if ((side != "before" && side != "after") || (event != "apply" && event != "video_reset"))
    throw std::runtime_error("line " + std::to_string(c.line) + ": at_decision takes a field, before or after, then apply or video_reset");
  struct State {
    int phase = 0;
    bool child = false;
    int pipe = -1;
    int request = -1;
    uint32_t first = 0;
    bool have_first = false;
    uint64_t queued = 0, queued_old = 0;
    uint64_t deadline = 0;
    uint64_t hold = 0;
    double slow_ppm = 0.0;        // usb_clk slower by this much from the fork on
    uint64_t quiet_until = 0;     // the host takes no device byte from the fork until then
    uint64_t expected_taken = 0;
    int event_request = -1;
  };
  auto state = std::make_shared<State>();
  int step_line = c.line;
  return [this, field, side, event, state, step_line](uint64_t t) {
    State& s = *state;
    auto report = [&s](const Probe& probe) {
      ssize_t written = ::write(s.pipe, &probe, sizeof probe);
      _exit(written == static_cast<ssize_t>(sizeof probe) ? 0 : 1);
    };

    // COPY
    if (s.child) {
      if (t > s.deadline)
        report(Probe());
      if (s.phase == 10) {
        if (s.request >= 0 && !requests_[s.request].answered)
          return false;
        if (s.request >= 0) {
          const Request& q = requests_[s.request];
          if (q.status != 0)
            report(Probe());
          if (!s.have_first) {
            s.first = q.read_data;
            s.have_first = true;
          } else if (q.read_data != s.first) {
            Probe probe;
            probe.ok = 1;
            probe.value = q.read_data;
            probe.queued_old = s.queued_old;
            probe.queued_new = s.queued;
            report(probe);
          }
          s.queued_old = s.queued;
        }
        s.queued = t;
        s.request = request(false, kCutFigure, 0, "CUT_FIGURE probe");
        return false;
      }
      if (s.request < 0) {
        usb_.hold_requests(s.hold);
        s.request = request(false, kCutFigure, 0, "CUT_FIGURE probe");
        return false;
      }
      const Request& q = requests_[s.request];
      if (!q.answered)
        return false;
      Probe probe;
      probe.ok = q.status == 0;
      probe.value = q.read_data;
      probe.taken = q.taken_at;
      report(probe);
    }

    // RUN ITSELF
    if (s.phase == 0) {
      int first_line = reference_.field_blank[source_->parity()] + ((reference_.lines - 1) / 8) * 8;
      if (source_->field_index() < field || (source_->field_index() == field && source_->line() < first_line))
        return false;
      if (!all_answered() || usb_.pending_bytes() > 0)
        return false;
      s.phase = 1;
    }
    std::string where = "line " + std::to_string(step_line) + " at_decision " + std::to_string(field);
    auto fork_probe = [&](int phase, uint64_t hold, double slow_ppm, uint64_t quiet_until) {
      int fds[2];
      Probe probe;
      if (::pipe(fds) != 0)
        return probe;
      std::fflush(stdout);
      std::fflush(stderr);
      pid_t pid = ::fork();
      if (pid == 0) {
        ::close(fds[0]);
        s.child = true;
        s.pipe = fds[1];
        s.phase = phase;
        s.hold = hold;
        s.request = -1;
        s.deadline = t + 4 * static_cast<uint64_t>(reference_.field_lines[0] * reference_.samples * 1e12 / 74.25e6);
        usb_.clock.set_drift(0.0, 0.0, -slow_ppm);
        if (quiet_until)
          usb_.pause_receive(quiet_until);
        probe_child_ = true;
        options_.verbose = false;
#if VM_TRACE
        trace_ = nullptr;
        options_.trace.clear();
#endif
        return probe;
      }
      ::close(fds[1]);
      if (pid > 0) {
        ssize_t got = ::read(fds[0], &probe, sizeof probe);
        int status = 0;
        ::waitpid(pid, &status, 0);
        if (got != static_cast<ssize_t>(sizeof probe))
          probe = Probe();
      }
      ::close(fds[0]);
      return probe;
    };
    if (s.phase == 1) {
      // A usb_clk offset of its own would be overwritten by the slower clock
      if (usb_.clock.frequency_at(static_cast<double>(t)) != 60e6) {
        error(t, where + ": needs usb_clk without drift");
        return true;
      }

      // BRACKET OF THE HOLD TIME
      Probe coarse = fork_probe(10, 0, 0.0, 0);
      if (s.child)
        return false;
      if (!coarse.ok) {
        error(t, where + ": CUT_FIGURE read from " + at(t) + " never changed with status 0, so the decision was not found");
        return true;
      }
      auto sees_new = [&coarse](const Probe& probe) { return probe.value == coarse.value; };
      // The bridge alternates between request bytes and vector bytes, so from
      // here on the host takes no device byte until 10 us after the change,
      // and a request is then taken at a fixed count of usb_clk edges
      s.quiet_until = coarse.queued_new + 10 * kUs;
      // usb_clk edges from the fork, two per period
      uint64_t base = usb_.clock.edges();
      auto edges_to = [this, t](uint64_t time) { return time <= t ? 0 : (time - t) * 120 / 1000000 + 1; };
      uint64_t low = base + edges_to(coarse.queued_old), high = base + edges_to(coarse.queued_new) + 2;
      Probe early, late;
      // the ends of the coarse bracket, widened until they hold
      for (int tries = 0; tries < 8; ++tries) {
        early = fork_probe(20, low, 0.0, s.quiet_until);
        if (s.child)
          return false;
        late = fork_probe(20, high, 0.0, s.quiet_until);
        if (s.child)
          return false;
        if (early.ok && late.ok && !sees_new(early) && sees_new(late))
          break;
        low = low > base + 240 ? low - 240 : base;
        high += 240;
      }
      while (high - low > 1) {
        uint64_t middle = low + (high - low) / 2;
        Probe probe = fork_probe(20, middle, 0.0, s.quiet_until);
        if (s.child)
          return false;
        if (!probe.ok) {
          error(t, where + ": a CUT_FIGURE probe held for " + std::to_string(middle - base) + " usb_clk edges got no status 0 answer");
          return true;
        }
        (sees_new(probe) ? high : low) = middle;
        (sees_new(probe) ? late : early) = probe;
      }
      if (early.taken == 0 || late.taken == 0) {
        error(t, where + ": the bisection of the hold time ended without a probe on each side");
        return true;
      }

      // BRACKET OF THE USB_CLK PHASE
      // The early read moves later by the slower clock's lag at its hold time
      double span = (low - base) * 0.5e12 / 60e6;
      auto ppm_for = [span](double lag) { return lag / span * 1e6; };
      double lag_low = 0.0, lag_high = static_cast<double>(late.taken - early.taken) + 5.0 * kNs;
      Probe slow = fork_probe(20, low, ppm_for(lag_high), s.quiet_until);
      if (s.child)
        return false;
      if (slow.ok && sees_new(slow) && ppm_for(lag_high) < 5000.0) {
        late = slow;
        while (lag_high - lag_low > 200.0) {
          double middle = (lag_low + lag_high) / 2;
          Probe probe = fork_probe(20, low, ppm_for(middle), s.quiet_until);
          if (s.child)
            return false;
          if (!probe.ok) {
            error(t, where + ": a CUT_FIGURE probe with usb_clk slower by " + std::to_string(ppm_for(middle)) +
                         " ppm got no status 0 answer");
            return true;
          }
          (sees_new(probe) ? lag_high : lag_low) = middle;
          (sees_new(probe) ? late : early) = probe;
        }
        s.slow_ppm = ppm_for(side == "before" ? lag_low : lag_high);
        s.hold = low;
      } else {
        note(where + ": moving usb_clk did not reach the verdict, so the event keeps the 50 ns bracket of the hold time");
        s.hold = side == "before" ? low : high;
      }
      char text[320];
      std::snprintf(text, sizeof text,
                    "decision of source field %d: CUT_FIGURE taken at %.5f us reads the verdict before, taken at %.5f us "
                    "reads it after (%.2f ns apart); %s held for %d usb_clk edges with usb_clk %.1f ppm slower from %.4f us, %s the decision",
                    field, early.taken / 1e6, late.taken / 1e6, (late.taken - early.taken) / 1e3,
                    event == "apply" ? "SETTINGS_APPLY" : "SOFT_RESET video", static_cast<int>(s.hold - base), s.slow_ppm, t / 1e6, side.c_str());
      note(text);
      // Three usb_clk cycles, one byte of the bridge, per 50 ns asked for
      s.hold += 6 * ((options_.corrupt_decision + 49 * kNs) / (50 * kNs));
      if (options_.corrupt_decision)
        note("self-test: the event is presented " + std::to_string(options_.corrupt_decision / kNs) + " ns later than found");
      s.expected_taken = side == "before" ? early.taken : late.taken;
      s.phase = 2;
    }
    if (s.phase == 2) {
      usb_.clock.set_drift(0.0, 0.0, -s.slow_ppm);
      usb_.pause_receive(s.quiet_until);
      usb_.hold_requests(s.hold);
      if (event == "apply") {
        s.event_request = request(true, kSettingsApply, 1, "SETTINGS_APPLY at the decision");
        requests_[s.event_request].on_answer = [this](const Request& q) {
          if (q.status != 0)
            return;
          generation_ = (generation_ + 1) & 0xF;
          generations_.push_back({q.answered_at, generation_});
        };
      } else {
        make_step(Command{step_line, {"soft_reset", "video"}})(t);
        s.event_request = static_cast<int>(requests_.size()) - 1;
      }
      s.phase = 3;
      return false;
    }
    const Request& q = requests_[s.event_request];
    if (!q.answered)
      return false;
    usb_.clock.set_drift(0.0, 0.0, 0.0);
    if (q.taken_at != s.expected_taken)
      error(t, where + ": the event was taken at " + at(q.taken_at) + ", the probe of its side at " + at(s.expected_taken));
    return true;
  };
}

// LATENCY AT THE PORT
// The last byte of a field's verdict leaves on a rising usb_clk edge with
// usb_wr_n and usb_txe_n low; it must do so before field n+2 starts at the input.
void Testbench::report_latency(const std::vector<FieldPlan>& plans, const CheckResult& result) {
  const auto& packets = usb_.parser.packets;
  const auto& fields = source_->fields;
  double row_max = 0, row_sum = 0;
  int row_count = 0;
  std::vector<int> verdict(plans.size(), -1);
  for (const auto& m : result.matches) {
    if (m.row == 127)
      verdict[m.plan] = m.packet;
    const FieldPlan& plan = plans[m.plan];
    int k = m.row == 127 ? static_cast<int>(plan.row_ready.size()) - 1 : m.row;
    if (!m.exact || k < 0 || k >= static_cast<int>(plan.row_ready.size()) || plan.row_ready[k] == kNever)
      continue;
    double latency = (static_cast<double>(packets[m.packet].first_byte) - static_cast<double>(plan.row_ready[k])) / kUs;
    row_max = std::max(row_max, latency);
    row_sum += latency;
    ++row_count;
  }
  if (row_count) {
    char text[200];
    std::snprintf(text, sizeof text, "row latency, last line in to first byte out: mean %.1f us, max %.1f us over %d packets (bound for reset tolerances %.0f us)",
                  row_sum / row_count, row_max, row_count, row_latency_ / 1e6);
    note(text);
  }

  double smallest = 1e30;
  int counted = 0;
  for (size_t i = 0; i + 2 < fields.size() && i < plans.size(); ++i) {
    const FieldPlan& plan = plans[i];
    if (plan.absent || plan.may_be_absent || plan.tail)
      continue;
    uint64_t limit = fields[i + 2].start;
    if (verdict[i] < 0) {
      if (check_latency_)
        error(limit, "verdict of source field " + std::to_string(plan.source_index) + " not out when field " +
                         std::to_string(fields[i + 2].index) + " started");
      continue;
    }
    uint64_t out = packets[verdict[i]].last_byte;
    double margin = (static_cast<double>(limit) - static_cast<double>(out)) / kUs;
    smallest = std::min(smallest, margin);
    ++counted;
    if (check_latency_) {
      char text[200];
      std::snprintf(text, sizeof text, "source field %d: verdict last byte at %.3f us, field %d starts at %.3f us, margin %.3f us",
                    plan.source_index, out / 1e6, fields[i + 2].index, limit / 1e6, margin);
      note(text);
    }
    if (check_latency_ && out >= limit)
      error(out, "verdict of source field " + std::to_string(plan.source_index) + " left the port after field " +
                     std::to_string(fields[i + 2].index) + " started");
  }
  if (check_latency_ && counted == 0)
    error(now_, "no field's verdict could be timed against the start of field n+2");
  if (counted) {
    char text[160];
    std::snprintf(text, sizeof text, "verdict out before field n+2 starts: minimum margin %.3f us over %d fields", smallest, counted);
    note(text);
  }
}

// MAIN LOOP
void Testbench::start() {
  if (started_)
    return;
  started_ = true;
  top_->clk_osc = 0;
  top_->rst_button_n = 0;
  top_->vid_clk = 0;
  top_->vid_y = 0x040;
  top_->vid_c = 0x200;
  top_->usb_clk = 0;
  top_->usb_rxf_n = 1;
  top_->usb_txe_n = 1;
  top_->usb_d_drive = 0;
  top_->main_pll_unlock = 0;
  top_->usb_pll_unlock = 0;
  top_->sdram_dq_oe = 0;
  top_->sdram_dq_drive = 0;
  sdram_.reset(new SdramModel(sdram_timing_));
  top_->eval();

  // The vertical search range is a build parameter of the RTL, so the model takes it from the harness.
  config_.search_lines = top_->search_lines;
  note("model search range V = " + std::to_string(config_.search_lines) + " from the RTL build");
}

int Testbench::run() {
  start();
  advance(kNever, [this] { return host_session_; });
  if (host_session_)
    error(now_, "the scenario hands the link to a host program, and this program has none");
  return finish();
}

bool Testbench::advance(uint64_t until_ps, const std::function<bool()>& stop) {
  while (running()) {
    if (stop && stop())
      return true;
    if (!step_once())
      break;
    if (now_ >= until_ps)
      break;
  }
  return stop && running() && stop();
}

// The link loses what was in flight, after a usb_clk stop or a USB PLL unlock
void Testbench::reset_usb_link(uint64_t t) {
  take_trace_packets(t);
  dumps_.link_reset(t, usb_.parser.inside_item(meproto::kTypeTrace));
  link_resets_.push_back(t);
  uint64_t taken = usb_.bytes_taken();
  usb_.link_reset(t);
  for (auto& r : requests_)
    if (!r.answered && !r.bad_opcode && r.byte_begin < taken)
      r.may_be_lost = true;
  link_reset_seen_ = true;
  if (host_session_)
    set_host_stream(false);
  usb_link_reset_at_ = kNever;
}

void Testbench::restart_usb_clock(uint64_t t) {
  reset_usb_link(t);
  usb_.clock.start(t + 5 * kNs);
  usb_restart_ = kNever;
}

// One event time: the inputs due then, one evaluation, the pin checks and the scenario
bool Testbench::step_once() {
  uint64_t t = std::min({oscillator_.next_edge(), video_clock_.next_edge(), usb_.clock.next_edge(),
                         usb_.next_output(), sdram_->next_drive_time(), button_release_, usb_restart_,
                         usb_link_reset_at_});
  if (top_->eventsPending())
    t = std::min(t, top_->nextTimeSlot());
  if (t == kNever) {
    error(now_, "simulation ran out of events");
    halted_ = true;
    return false;
  }
  if (t > time_limit_) {
    error(time_limit_, "time limit reached during " + (host_session_ ? std::string("the host session") : step_text_));
    halted_ = true;
    return false;
  }
  if (context_->gotFinish()) {
    error(now_, "the design called $finish");
    halted_ = true;
    return false;
  }
  now_ = t;
  context_->time(t);
  Pins before = read_pins();

  bool osc_rise = false, usb_rise = false, drive_changed = false;
  if (usb_restart_ == t)
    restart_usb_clock(t);
  if (usb_link_reset_at_ == t)
    reset_usb_link(t);
  if (button_release_ == t) {
    button_ = true;
    top_->rst_button_n = 1;
    button_release_ = kNever;
  }
  if (oscillator_.next_edge() == t) {
    top_->clk_osc = oscillator_.toggle();
    osc_rise = oscillator_.level();
  }
  if (video_clock_.next_edge() == t) {
    bool level = video_clock_.toggle();
    top_->vid_clk = level;
    if (level && !video_restarts_.empty())
      video_restarts_.back().rising_edge(t);
    if (!level) {
      uint16_t y, c;
      source_->step(t, y, c);
      top_->vid_y = y;
      top_->vid_c = c;
    }
  }
  bool usb_outputs = false;
  if (usb_.clock.next_edge() == t) {
    bool level = usb_.clock.toggle();
    top_->usb_clk = level;
    if (level) {
      usb_.rising_edge(t, before.usb());
      usb_rise = true;
    } else {
      usb_.falling_edge(t);
    }
    usb_outputs = true;
  }
  if (usb_.next_output() == t) {
    usb_.output_event(t);
    usb_outputs = true;
  }
  if (usb_outputs) {
    top_->usb_rxf_n = usb_.rxf_n();
    top_->usb_txe_n = usb_.txe_n();
    top_->usb_d_drive = usb_.data();
  }
  if (sdram_->next_drive_time() <= t) {
    DqDrive drive = sdram_->pop_drive(t);
    top_->sdram_dq_oe = drive.mode != DqDrive::kRelease;
    top_->sdram_dq_drive = drive.value;
    drive_changed = true;
  }

  top_->eval();
#if VM_TRACE
  if (!options_.trace.empty()) {
    if (!trace_ && t >= options_.trace_from) {
      trace_ = new VerilatedFstC;
      top_->trace(trace_, 99);
      trace_->open(options_.trace.c_str());
    }
    if (trace_ && t <= options_.trace_to)
      trace_->dump(t);
  }
#endif
  Pins after = read_pins();

  // SDRAM pins
  if (!before.sdram_clk && after.sdram_clk) {
    sdram_->clock_edge(t, before.sdram());
    if (last_command_change_ != kNever && t - last_command_change_ < 7500)
      sdram_lag_ = t - last_command_change_;
  }
  if (after.command_differs(before)) {
    sdram_->command_pins_changed(t);
    last_command_change_ = t;
  }
  if (after.dq != before.dq && !drive_changed && !sdram_->driving())
    sdram_->dq_changed(t);
  if (sdram_->driving())
    sdram_->check_bus(t, after.dq);

  // USB pins
  usb_.check_bus(t, after.oe_n, after.usb_bus);
  if (usb_rise) {
    take_trace_packets(t);
    process_responses(t);
  }

  if (osc_rise) {
    if (!button_) {
      if (button_low_since_ == 0)
        button_low_since_ = t;
      if (t - button_low_since_ > 200 * kNs && after.reset_n && !usb_reset_reported_) {
        error(t, "usb_reset_n is high while rst_button_n is low");
        usb_reset_reported_ = true;
      }
    } else {
      button_low_since_ = 0;
    }
    step_scenario(t);
    if (control_step_ && control_step_(t))
      control_step_ = nullptr;
    if (errors_ + sdram_->errors() + usb_.errors() > 2000) {
      error(t, "more than 2000 errors, run stopped");
      halted_ = true;
      return false;
    }
    if (options_.verbose && t - last_progress_ > 100 * kUs) {
      last_progress_ = t;
      std::printf("%s source field %d line %d, %zu vector packets, %zu responses\n", at(t).c_str(),
                  source_->field_index(), source_->line(), usb_.parser.packets.size(),
                  usb_.parser.responses.size());
      std::fflush(stdout);
    }
  }
  return true;
}

// RESULTS
int Testbench::finish() {
  // a copy forked to find a decision ends here without a report
  if (probe_child_)
    _exit(2);
  if (checked_)
    return verdict_;
  checked_ = true;
  if (host_session_ && stream_off_since_ != kNever) {
    pauses_.push_back({stream_off_since_, now_});
    trailing_pause_ = static_cast<int>(pauses_.size()) - 1;
    note("vector stream off from " + at(stream_off_since_) + " to the end of the host session");
  }
  sdram_->finish(now_);
  for (const auto& cell : sdram_expect_) {
    uint32_t seen = sdram_->peek(cell.bank, cell.row, cell.column);
    if (seen != cell.value)
      error(now_, "SDRAM bank " + std::to_string(cell.bank) + " row " + std::to_string(cell.row) + " column " +
                      std::to_string(cell.column) + " holds " + hex(seen) + ", expected " + hex(cell.value));
  }
  for (const auto& w : windows_)
    if (w.what != "power-up")
      note(w.what + " from " + at(w.begin) + (w.end == kNever ? std::string(" on") : " to " + at(w.end)));
  for (const auto& restart : video_restarts_) {
    if (restart.ready_late == kNever) {
      note("video clock started at " + at(restart.start) + " did not run long enough for capture to restart");
      continue;
    }
    double nearest = 1e30;
    for (const auto& f : source_->fields) {
      double before = (static_cast<double>(restart.ready_early) - static_cast<double>(f.start)) / kUs;
      double after = (static_cast<double>(f.start) - static_cast<double>(restart.ready_late)) / kUs;
      if (f.start >= restart.start)
        nearest = std::min(nearest, std::max(before, after));
    }
    char text[160];
    std::snprintf(text, sizeof text, "capture restart window %.2f to %.2f us, nearest field start %.1f us outside it",
                  restart.ready_early / 1e6, restart.ready_late / 1e6, nearest);
    note("video clock started at " + at(restart.start) + ": " + text);
  }
  for (const auto& f : source_->fields)
    if (f.deviation >= 0)
      note("source field " + std::to_string(f.index) + " deviates at line " + std::to_string(f.deviation) + ": " +
           f.deviation_reason);
  check_requests();
  check_bursts();

  std::vector<FieldPlan> plans = build_plans();
  // A field that may or may not be on the reset values decides what follows
  // it, so both ways are tried as whole runs and the one with fewer errors kept
  std::vector<size_t> open;
  for (size_t i = 0; i < plans.size(); ++i)
    if (plans[i].reset_values == 1)
      open.push_back(i);
  if (open.size() > 4)
    open.resize(4);
  std::vector<std::vector<FieldPlan>> resolutions;
  for (size_t mask = 0; mask < (size_t{1} << open.size()); ++mask) {
    std::vector<FieldPlan> way = plans;
    for (size_t k = 0; k < open.size(); ++k)
      way[open[k]].reset_values = (mask >> k) & 1 ? 2 : 0;
    resolutions.push_back(std::move(way));
  }
  if (check_map_)
    check_memory_map(plans);
  CheckOptions check_options;
  check_options.check_lost = check_lost_;
  for (const auto& w : windows_) {
    // A packet cut by the reset may leave the bridge only when the host reads again
    uint64_t w_end = w.end == kNever ? now_ : w.answered == kNever ? w.end : std::max(w.end, w.answered + kMargin);
    if (w.domain == kSdramDomain && w.what != "power-up")
      check_options.ring_resets.push_back(RingReset{w.begin, w_end});
    if (w.domain == kUsbDomain && w.what != "power-up")
      check_options.readout_resets.push_back(RingReset{w.begin, w.end == kNever ? now_ : w.end});
  }
  check_options.corrupt_expected = options_.corrupt_expected;
  check_options.corrupt_first_exact = options_.corrupt_first_exact;
  if (!options_.dump.empty()) {
    check_options.dump_expected = options_.dump + ".expected";
    std::ofstream out(options_.dump + ".received");
    for (const auto& packet : usb_.parser.packets) {
      if (packet.type != meproto::kTypeVector)
        continue;
      for (size_t w = 0; w < packet.words.size(); ++w) {
        char word[12];
        std::snprintf(word, sizeof word, "%s%08X", w ? " " : "", packet.words[w]);
        out << word;
      }
      out << "\n";
    }
  }
  // A start near the end of a hold may have reached the core before its
  // field change or after it, so both are tried
  CheckResult result;
  bool late_start_queued = false;
  for (size_t r = 0; r < resolutions.size() && (r == 0 || result.errors > 0); ++r)
    for (bool queued : {false, true}) {
      std::vector<FieldPlan> way = resolutions[r];
      if (!apply_holds(way, false, queued) && queued)
        break;
      CheckResult tried = check_vectors(way, usb_.parser.packets, check_options);
      if ((r == 0 && !queued) || tried.errors < result.errors) {
        result = tried;
        plans = resolutions[r];
        late_start_queued = queued;
      }
      if (result.errors == 0)
        break;
    }
  apply_holds(plans, true, late_start_queued);
  if (result.packets_exact == 0)
    ++result.errors, result.messages.push_back("no vector packet was compared equal, so the check did not run");
  if (expect_matches_ && result.valid_words == 0)
    ++result.errors, result.messages.push_back("no matched block came back, so the matching was never checked");
  report_latency(plans, result);
  check_reach(plans, result);
  for (int field : expect_full_) {
    int full = 0, rows = (reference_.lines + 7) / 8;
    for (const auto& m : result.matches) {
      if (plans[m.plan].source_index != field || m.row == 127)
        continue;
      uint32_t header = usb_.parser.packets[m.packet].words[0];
      if (m.exact && (header & 0xC00u) == 0x800u)
        ++full;
    }
    if (full != rows)
      error(now_, "source field " + std::to_string(field) + ": " + std::to_string(full) + " of " +
                      std::to_string(rows) + " block rows equal to the model with VALID and without SINGLE");
    else
      note("source field " + std::to_string(field) + ": every block row VALID with two references");
  }
  check_recovery(plans, result);
  check_cuts(plans, result);
  check_traces(result);
  // The firings after a hold follow from the age of the older start kept
  uint32_t fewest = watchdog_expected_ + hold_firings_, most = fewest + hold_firings_open_;
  if (watchdog_firings_ != 0xFFFFFFFFu && (watchdog_firings_ < fewest || watchdog_firings_ > most))
    error(now_, "the watchdog fired " + std::to_string(watchdog_firings_) + " times, the scenario expects " +
                    std::to_string(watchdog_expected_) +
                    (most != static_cast<uint32_t>(watchdog_expected_)
                         ? " and the holds of fields on the reset values " + std::to_string(fewest - watchdog_expected_) +
                               " to " + std::to_string(most - watchdog_expected_)
                         : std::string()));
  if (!watchdog_check_) {
    note("watchdog: not checked, the scenario has no watchdog_quiet");
  } else if (watchdog_request_ < 0 || !requests_[watchdog_request_].answered) {
    error(now_, "watchdog: WATCHDOG_COUNT was not read at the end");
  } else {
    uint32_t count = watchdog_before_reset_ + (requests_[watchdog_request_].read_data & 0xFFFF);
    if (count < fewest || count > most)
      error(now_, "watchdog: WATCHDOG_COUNT counts " + std::to_string(count) + " firings, expected " +
                      std::to_string(fewest) + (most != fewest ? " to " + std::to_string(most) : std::string()));
    note("watchdog: WATCHDOG_COUNT = " + hex(requests_[watchdog_request_].read_data) + " with status " +
         std::to_string(requests_[watchdog_request_].status));
  }

  int total = errors_ + sdram_->errors() + usb_.errors() + result.errors + dumps_.errors();
  std::ostringstream out;
  out << "scenario " << scenario_.name << " at " << at(now_) << "\n";
  out << "  source: " << source_->fields.size() << " fields started, " << source_->samples_sent() << " samples\n";
  out << "  vectors: " << result.fields_compared << " fields estimated by the model, " << result.packets_expected
      << " packets expected, " << result.packets_received << " received, " << result.packets_exact << " equal, "
      << result.packets_invalid_variant << " all-invalid, " << result.packets_cut << " cut, "
      << result.packets_missing_allowed << " missing where allowed; " << result.valid_words << " valid words ("
      << result.single_words << " single-reference)\n";
  if (!result.variant.empty())
    out << "  flexible fields: " << result.variant << "\n";
  if (!result.search.empty())
    out << "  flexible search: " << result.search << "\n";
  out << "  requests: " << requests_.size() << ", responses " << usb_.parser.responses.size() << ", USB bytes in "
      << usb_.parser.bytes() << "\n";
  out << "  SDRAM: " << sdram_->statistics() << "\n";
  out << "  LED at the end: " << hex(top_->led) << "\n";
  for (const auto& entry : statistics_)
    out << "  " << entry.first << " = " << hex(entry.second) << "\n";
  for (const auto& text : notes_)
    out << "  note: " << text << "\n";
  auto list = [&out](const std::string& title, int count, const std::vector<std::string>& lines) {
    if (count == 0)
      return;
    out << "  " << title << ": " << count << " error(s)\n";
    for (const auto& line : lines)
      out << "    " << line << "\n";
  };
  list("testbench", errors_, messages_);
  list("SDRAM model", sdram_->errors(), sdram_->messages());
  list("USB host", usb_.errors(), usb_.messages());
  if (usb_.parser.errors())
    for (const auto& line : usb_.parser.messages())
      out << "    " << line << "\n";
  list("trace framing", dumps_.errors(), dumps_.messages);
  list("vector check", result.errors, result.messages);
  out << (total == 0 ? "PASS " : "FAIL ") << scenario_.name;
  if (total)
    out << " (" << total << " errors)";
  out << "\n";
  std::fputs(out.str().c_str(), options_.report_to_stderr ? stderr : stdout);
  if (!options_.report.empty()) {
    std::ofstream report(options_.report);
    report << out.str();
  }
  verdict_ = total == 0 ? 0 : 1;
  return verdict_;
}

}  // namespace tb
