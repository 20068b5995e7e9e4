#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <memory>
#include <string>
#include <vector>

#include "cosim_transport.h"
#include "me_protocol.h"

namespace {

// DEVICE STREAM
struct Item {
  int type = 0;
  std::vector<uint8_t> bytes;     // after the type byte
};

class Parser {
 public:
  void push(const uint8_t* data, size_t size) {
    for (size_t i = 0; i < size; ++i)
      push(data[i]);
  }

  // A stopped link cuts the item in progress
  void drop_partial() {
    if (state_ != kType)
      ++dropped;
    state_ = kType;
  }

  std::vector<Item> items;
  int errors = 0;
  int dropped = 0;

 private:
  void push(uint8_t byte) {
    if (state_ == kType) {
      item_ = Item();
      item_.type = byte;
      if (byte == meproto::kTypeResponse) {
        state_ = kBody;
        wanted_ = meproto::kResponseBytes - 1;
      } else if (byte == meproto::kTypeVector || byte == meproto::kTypeTrace) {
        state_ = kHead;
        wanted_ = meproto::kPacketHeadBytes - 1;
      } else {
        ++errors;
        std::printf("FAIL byte 0x%02X where a packet type was due\n", byte);
      }
      return;
    }
    item_.bytes.push_back(byte);
    if (item_.bytes.size() < wanted_)
      return;
    if (state_ == kHead) {
      size_t words = item_.bytes[1] | item_.bytes[2] << 8;
      state_ = kBody;
      wanted_ = meproto::packet_bytes(words) - 1;
      if (words == 0 || item_.bytes[0] != 0) {
        ++errors;
        std::printf("FAIL packet head %02X %02X %02X\n", item_.bytes[0], item_.bytes[1], item_.bytes[2]);
        state_ = kType;
      }
      return;
    }
    items.push_back(item_);
    state_ = kType;
  }

  enum State { kType, kHead, kBody };
  State state_ = kType;
  size_t wanted_ = 0;
  Item item_;
};

uint32_t word_at(const std::vector<uint8_t>& bytes, size_t offset) {
  return bytes[offset] | bytes[offset + 1] << 8 | bytes[offset + 2] << 16 |
         static_cast<uint32_t>(bytes[offset + 3]) << 24;
}

// SELF-TEST
class SelfTest {
 public:
  SelfTest(mehost::Transport& link, uint32_t expect_id) : link_(link), expect_id_(expect_id) {}

  void check(bool ok, const std::string& text) {
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", text.c_str());
    if (!ok)
      ++failures;
  }

  void pump(double timeout) {
    uint8_t buffer[4096];
    size_t count = link_.read(buffer, sizeof buffer, timeout);
    parser.push(buffer, count);
  }

  // Sends one request and waits for its response, keeping every other item
  bool access(bool write, uint16_t address, uint32_t data, int& status, uint32_t& value, double timeout = 1e-3) {
    uint8_t request[meproto::kRequestBytes];
    uint8_t tag = next_tag_++;
    meproto::encode_request(request, write, tag, address, data);
    size_t before = parser.items.size();
    link_.write(request, sizeof request);
    double start = link_.now();
    while (link_.now() - start < timeout) {
      pump(timeout - (link_.now() - start));
      for (size_t i = before; i < parser.items.size(); ++i) {
        const Item& item = parser.items[i];
        if (item.type != meproto::kTypeResponse)
          continue;
        if (item.bytes[0] != tag || item.bytes[2] != 0) {
          check(false, "response tag " + std::to_string(item.bytes[0]) + " byte 3 " + std::to_string(item.bytes[2]) +
                           " to the request with tag " + std::to_string(tag));
          return false;
        }
        status = item.bytes[1];
        value = word_at(item.bytes, 3);
        parser.items.erase(parser.items.begin() + i);
        return true;
      }
    }
    check(false, "no response to the request with tag " + std::to_string(tag));
    return false;
  }

  int vector_packets() const {
    int count = 0;
    for (const auto& item : parser.items)
      count += item.type == meproto::kTypeVector;
    return count;
  }

  void run();
  void phase_edges();
  void speed(double seconds);

  Parser parser;
  int failures = 0;
  int raster_lines = 0;
  int window_offset = 0;          // self-test: test a window moved by this many steps

 private:
  mehost::Transport& link_;
  uint32_t expect_id_;
  uint8_t next_tag_ = 1;
};

void SelfTest::run() {
  int status = -1;
  uint32_t value = 0;
  char text[200];

  // IDENTITY
  bool answered = access(false, meproto::kId, 0, status, value);
  std::snprintf(text, sizeof text, "ID read: status %d, data 0x%08X, expected status 0 and 0x%08X", status, value, expect_id_);
  check(answered && status == 0 && value == expect_id_, text);

  // A raster other than the scenario's, for the self-test of the testbench's raster check
  if (raster_lines > 0) {
    access(true, meproto::kRasterLines, static_cast<uint32_t>(raster_lines), status, value);
    access(true, meproto::kSettingsApply, 1, status, value);
  }

  // CORE REGISTER WRITE AND READ
  access(true, meproto::kTraceMask0, 0x5AA5C33Cu, status, value);
  check(status == 0, "TRACE_MASK0 write answered with status " + std::to_string(status));
  access(false, meproto::kTraceMask0, 0, status, value);
  std::snprintf(text, sizeof text, "TRACE_MASK0 read back 0x%08X with status %d", value, status);
  check(status == 0 && value == 0x5AA5C33Cu, text);
  access(true, meproto::kTraceMask0, 0, status, value);

  // The reset penalties written again, which the testbench follows as a configuration change
  access(true, meproto::kPenaltyLo, 0x04080800u, status, value);
  check(status == 0, "PENALTY_LO write answered with status " + std::to_string(status));

  // VECTOR STREAM
  double wall_start_sim = link_.now();
  auto wall_start = std::chrono::steady_clock::now();
  access(true, meproto::kStreamCtrl, 1, status, value);
  check(status == 0, "STREAM_CTRL enable answered with status " + std::to_string(status));
  double start = link_.now();
  while (vector_packets() < 12 && link_.now() - start < 2e-3)
    pump(1e-4);
  int packets = vector_packets();
  // r64 has 3 block rows of 8 blocks, and a verdict packet holds its header and four cut words
  int framed = 0;
  for (const auto& item : parser.items) {
    if (item.type != meproto::kTypeVector || item.bytes.size() < meproto::packet_bytes(1) - 1)
      continue;
    int row = meproto::header_row(word_at(item.bytes, 3));
    size_t words = row == meproto::kVerdictRow ? 5 : 9;
    framed += (row < 3 || row == meproto::kVerdictRow) && item.bytes.size() == meproto::packet_bytes(words) - 1;
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  double simulated = link_.now() - wall_start_sim;
  std::snprintf(text, sizeof text, "%d vector packets in %.1f us, %d of them framed as a row or verdict of the r64 raster", packets,
                (link_.now() - start) * 1e6, framed);
  check(packets >= 12 && framed == packets, text);
  std::printf("speed: %.1f simulated us in %.2f s wall, %.1f us per second\n", simulated * 1e6, wall,
              simulated * 1e6 / wall);

  // VIDEO CLOCK STOP AND START
  std::string message;
  bool done = link_.control("video_stop", message);
  check(done, "video_stop: " + message);
  done = link_.control("wait_us 60", message);
  check(done, "wait_us 60: " + message);
  done = link_.control("video_resume", message);
  check(done, "video_resume: " + message);
  int before = vector_packets();
  start = link_.now();
  while (link_.now() - start < 1.2e-3)
    pump(1e-4);
  std::snprintf(text, sizeof text, "%d vector packets in the 1.2 ms after the video clock restart",
                vector_packets() - before);
  check(vector_packets() > before + 9, text);

  // USB CLOCK STOP AND START
  done = link_.control("usb_clock_stop", message);
  check(done, "usb_clock_stop: " + message);
  pump(1e-6);
  done = link_.control("wait_us 30", message);
  check(done, "wait_us 30: " + message);
  parser.drop_partial();
  done = link_.control("usb_clock_start", message);
  double restarted = link_.now();
  check(done, "usb_clock_start: " + message);
  answered = access(false, meproto::kId, 0, status, value, 2e-3);
  std::snprintf(text, sizeof text, "ID read after the USB clock restart: status %d, data 0x%08X, answered %.2f us after the restart",
                status, value, (link_.now() - restarted) * 1e6);
  check(answered && status == 0 && value == expect_id_, text);
  access(false, meproto::kStreamCtrl, 0, status, value);
  std::snprintf(text, sizeof text, "STREAM_CTRL after the USB reset reads 0x%08X with status %d", value, status);
  check(status == 0 && (value & 1) == 0, text);

  // SDRAM PHASE WINDOW
  done = link_.control("sdram_window", message);
  check(done && message.rfind("SDRAM_PHASE -9..+16 at board delay 4.000 ns", 0) == 0, "sdram_window: " + message);
  done = link_.control("sdram_board_delay 5.5", message);
  check(done, "sdram_board_delay 5.5: " + message);
  done = link_.control("sdram_window", message);
  check(done && message.rfind("SDRAM_PHASE -9..+7 at board delay 5.500 ns", 0) == 0, "sdram_window: " + message);
  done = link_.control("sdram_board_delay 4", message);
  check(done, "sdram_board_delay 4: " + message);

  // REFUSED CONTROLS
  done = link_.control("read 0x0000", message);
  check(!done, "read refused as a control: " + message);
  done = link_.control("no_such_command", message);
  check(!done, "an unknown control refused: " + message);

  // LAST FIELDS WITH THE STREAM ON
  // Four r64 fields, so the recovery check sees the third field after the host pause whole
  access(true, meproto::kStreamCtrl, 1, status, value);
  start = link_.now();
  while (link_.now() - start < 0.8e-3)
    pump(1e-4);
  check(parser.errors == 0, "device stream framing, " + std::to_string(parser.errors) + " errors, " +
                                std::to_string(parser.dropped) + " items cut by the USB clock stop");
}

// SDRAM PHASE WINDOW AGAINST THE MODEL
// Steps to each end of the window that sdram_window gives and one step past
// it, with a memory test at each: inside, no SDRAM error and every word
// back; past the read end, wrong words; past the command end, setup errors.
struct PhaseResult {
  bool words_ok = false;
  int waived = 0;
};

int waived_errors(mehost::Transport& link) {
  std::string message;
  link.control("sdram_errors", message);
  size_t at = message.find("waived ");
  return at == std::string::npos ? -1 : std::atoi(message.c_str() + at + 7);
}

void SelfTest::phase_edges() {
  int status = -1;
  uint32_t value = 0;
  char text[240];
  std::string message;
  bool done = link_.control("sdram_window", message);
  int low = 99, high = -99;
  check(done && std::sscanf(message.c_str(), "SDRAM_PHASE %d..%d", &low, &high) == 2 && low < high,
        "sdram_window: " + message);
  if (low >= high)
    return;
  low += window_offset;
  high += window_offset;
  link_.control("sdram_sweep on", message);

  auto step_to = [&](int target) {
    // SDRAM_PHASE takes the absolute target offset
    access(true, meproto::kSdramPhase, static_cast<uint32_t>(target) & 0xFFu, status, value);
    double start = link_.now();
    do
      access(false, meproto::kSdramPhase, 0, status, value);
    while (((value & 0x10000) || static_cast<int8_t>(value & 0xFF) != target) && link_.now() - start < 500e-6);
    check(static_cast<int8_t>(value & 0xFF) == target, "SDRAM_PHASE applied " + std::to_string(target));
  };
  auto memory_test = [&](uint32_t seed) {
    PhaseResult result;
    int before = waived_errors(link_);
    access(true, meproto::kSoftReset, 2, status, value);
    double start = link_.now();
    do
      access(false, meproto::kResetStatus, 0, status, value);
    while ((status != 0 || (value & 2)) && link_.now() - start < 500e-6);
    const uint32_t base = 0x1FFE00;
    uint32_t word = seed;
    access(true, meproto::kMemAddr, base, status, value);
    for (int i = 0; i < 16; ++i) {
      word = word * 1664525u + 1013904223u;
      access(true, meproto::kMemData, i % 2 ? ~word : word, status, value);
    }
    access(true, meproto::kMemAddr, base, status, value);
    result.words_ok = true;
    word = seed;
    for (int i = 0; i < 16; ++i) {
      word = word * 1664525u + 1013904223u;
      access(false, meproto::kMemData, 0, status, value, 1e-3);
      result.words_ok = result.words_ok && status == 0 && value == (i % 2 ? ~word : word);
    }
    result.waived = waived_errors(link_) - before;
    return result;
  };

  struct Case {
    int offset;
    bool words;
    bool errors;
    const char* what;
  };
  const Case cases[] = {{low, true, false, "low end"}, {low - 1, true, true, "one step below, command setup"},
                        {high, true, false, "high end"}, {high + 1, false, false, "one step above, read data"}};
  for (const auto& c : cases) {
    step_to(c.offset);
    PhaseResult result = memory_test(0x1234u + static_cast<uint32_t>(c.offset + 100));
    link_.control("sdram_window", message);
    double lag = 0;
    size_t at = message.find("sdram_clk now ");
    if (at != std::string::npos)
      lag = std::atof(message.c_str() + at + 14);
    double expected = std::fmod((19 + c.offset) * 0.15625 + 7.5, 7.5);
    bool errors = result.waived > 0;
    std::snprintf(text, sizeof text,
                  "SDRAM_PHASE %+d (%s): sdram_clk %.3f ns after the command pins (expected %.3f), words %s, %d pin timing errors",
                  c.offset, c.what, lag, expected, result.words_ok ? "read back" : "wrong", result.waived);
    bool edge = c.words == result.words_ok && (c.errors ? errors : !errors);
    check(edge && std::fabs(lag - expected) < 0.02, text);
  }
  step_to(0);
  PhaseResult result = memory_test(0x55AAu);
  link_.control("sdram_sweep off", message);
  check(result.words_ok && result.waived == 0, "SDRAM_PHASE 0 again: words " + std::string(result.words_ok ? "read back" : "wrong"));

  // Video afterwards, so that the vector check of the testbench runs
  done = link_.control("video_start 1 12", message);
  check(done, "video_start 1 12: " + message);
  double start = link_.now();
  while (link_.now() - start < 1.6e-3)
    pump(1e-4);
  check(vector_packets() >= 12, std::to_string(vector_packets()) + " vector packets after the video start");
}

// SPEED
// Reads the stream for a stretch of simulated time, as a host program that
// captures vectors does, and gives simulated microseconds per wall second.
void SelfTest::speed(double seconds) {
  int status = -1;
  uint32_t value = 0;
  access(true, meproto::kStreamCtrl, 1, status, value);
  int before = vector_packets();
  double start = link_.now();
  auto wall_start = std::chrono::steady_clock::now();
  while (link_.now() - start < seconds)
    pump(1e-4);
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  double simulated = link_.now() - start;
  std::printf("speed: %.0f simulated us in %.2f s wall, %.0f us per second, %d vector packets\n", simulated * 1e6, wall,
              simulated * 1e6 / wall, vector_packets() - before);
  check(vector_packets() > before, "vector packets during the speed run");
}

void usage() {
  std::fprintf(stderr,
               "usage: cosim-selftest SCENARIO [--coef FILE] [--expect-id ID] [--corrupt-byte N] "
               "[--corrupt-first-exact] [--corrupt-host-tag N] [--raster-lines N] [--phase-edges [--window-offset N]] [--speed US] [--report FILE]\n");
}

}  // namespace

int main(int argc, char** argv) {
  tb::CosimOptions options;
  options.verdict = std::make_shared<tb::CosimVerdict>();
  std::string scenario;
  uint32_t expect_id = meproto::kDesignId;
  int raster_lines = 0;
  bool phase = false;
  int window_offset = 0;
  double speed_us = 0;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--coef" && i + 1 < argc)
      options.coef_file = argv[++i];
    else if (arg == "--report" && i + 1 < argc)
      options.report = argv[++i];
    else if (arg == "--expect-id" && i + 1 < argc)
      expect_id = static_cast<uint32_t>(std::strtoul(argv[++i], nullptr, 0));
    else if (arg == "--corrupt-byte" && i + 1 < argc)
      options.corrupt_byte = std::strtol(argv[++i], nullptr, 0);
    else if (arg == "--window-offset" && i + 1 < argc)
      window_offset = std::atoi(argv[++i]);
    else if (arg == "--speed" && i + 1 < argc)
      speed_us = std::atof(argv[++i]);
    else if (arg == "--phase-edges")
      phase = true;
    else if (arg == "--raster-lines" && i + 1 < argc)
      raster_lines = std::atoi(argv[++i]);
    else if (arg == "--corrupt-host-tag" && i + 1 < argc)
      options.corrupt_host_tag = std::atoi(argv[++i]);
    else if (arg == "--corrupt-first-exact")
      options.corrupt_first_exact = true;
    else if (!arg.empty() && arg[0] != '-' && scenario.empty())
      scenario = arg;
    else {
      usage();
      return 2;
    }
  }
  if (scenario.empty()) {
    usage();
    return 2;
  }

  int failures = 0;
  int bench = 1;
  try {
    tb::CosimTransport link(scenario, options);
    SelfTest test(link, expect_id);
    test.raster_lines = raster_lines;
    test.window_offset = window_offset;
    if (speed_us > 0)
      test.speed(speed_us * 1e-6);
    else if (phase)
      test.phase_edges();
    else
      test.run();
    failures = test.failures;
    bench = link.finish();
  } catch (const std::exception& failure) {
    std::printf("FAIL %s\n", failure.what());
    return 1;
  }
  std::printf("%s testbench checks of the host session\n", bench == 0 ? "ok  " : "FAIL");
  bool pass = failures == 0 && bench == 0;
  std::printf("%s cosim self-test (%d own checks failed, testbench %s)\n", pass ? "PASS" : "FAIL", failures,
              bench == 0 ? "passed" : "failed");
  return pass ? 0 : 1;
}
