#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "checker.h"
#include "me_model.h"
#include "pattern.h"
#include "sdram_model.h"
#include "trace_check.h"
#include "usb_host.h"
#include "video_source.h"

using namespace tb;

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& name, const std::string& detail = "") {
  if (condition) {
    ++passed;
    std::printf("ok   %s\n", name.c_str());
  } else {
    ++failed;
    std::printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
  }
}

// SDRAM COMMAND DRIVER
// Commands change 3.75 ns after each 7.5 ns clock edge, as with a 180 degree clock.
class Driver {
 public:
  static constexpr uint64_t kPeriod = 7500;

  Driver() : model(zero_delay()) {}

  static SdramTiming zero_delay() {
    SdramTiming timing;
    timing.board_delay = 0;
    return timing;
  }

  void edge(const SdramPins& pins) {
    t += kPeriod;
    // read data as they are at the edge, before the model acts on it
    while (model.next_drive_time() <= t) {
      DqDrive drive = model.pop_drive(model.next_drive_time());
      bus = drive.value;
      driven = drive.mode != DqDrive::kRelease;
    }
    sampled.push_back(driven ? bus : 0xFFFFFFFFu);
    model.clock_edge(t, pins);
    if (pins.cs_n != last.cs_n || pins.ras_n != last.ras_n || pins.cas_n != last.cas_n || pins.we_n != last.we_n ||
        pins.a != last.a || pins.ba != last.ba || pins.dqm != last.dqm || pins.cke != last.cke)
      model.command_pins_changed(t - kPeriod / 2);
    last = pins;
  }

  void nop(int count = 1) {
    SdramPins pins;
    pins.cke = true;
    pins.dqm = dqm;
    for (int i = 0; i < count; ++i)
      edge(pins);
  }

  void command(bool ras, bool cas, bool we, int bank = 0, int address = 0, uint32_t dq = 0) {
    SdramPins pins;
    pins.cke = true;
    pins.cs_n = false;
    pins.ras_n = !ras;
    pins.cas_n = !cas;
    pins.we_n = !we;
    pins.ba = bank;
    pins.a = address;
    pins.dq = dq;
    pins.dqm = dqm;
    edge(pins);
  }

  void active(int bank, int row) { command(true, false, false, bank, row); }
  void read(int bank, int column) { command(false, true, false, bank, column); }
  void write(int bank, int column, uint32_t data) { command(false, true, true, bank, column, data); }
  void precharge(int bank) { command(true, false, true, bank, 0); }
  void precharge_all() { command(true, false, true, 0, 1 << 10); }
  void refresh() { command(true, true, false); }
  void mode(int value) { command(true, true, true, 0, value); }

  void initialize() {
    nop(13400);
    precharge_all();
    nop(2);
    refresh();
    nop(9);
    refresh();
    nop(9);
    mode(0x030);  // burst length 1, sequential, CAS latency 3
    nop(2);
  }

  SdramModel model;
  uint64_t t = 0;
  uint32_t bus = 0;
  bool driven = false;
  int dqm = 0;
  SdramPins last;
  std::vector<uint32_t> sampled;
};

void sdram_tests() {
  // legal traffic
  {
    Driver d;
    d.initialize();
    d.active(1, 77);
    d.nop(1);
    d.write(1, 5, 0xCAFEF00D);
    d.write(1, 6, 0x12345678);
    d.read(1, 5);
    size_t read_edge = d.sampled.size() - 1;
    d.read(1, 6);
    d.nop(4);
    d.precharge(1);
    d.nop(2);
    d.active(2, 4095);
    d.nop(1);
    d.dqm = 0x3;
    d.write(2, 511, 0xAABBCCDD);
    d.dqm = 0;
    d.nop(1);
    d.read(2, 511);
    size_t masked_edge = d.sampled.size() - 1;
    d.nop(5);
    d.precharge_all();
    d.nop(2);
    for (int i = 0; i < 20; ++i) {
      d.refresh();
      d.nop(1040);
    }
    d.model.finish(d.t);
    bool data_ok = d.sampled.size() > masked_edge + 3 && d.sampled[read_edge + 3] == 0xCAFEF00D &&
                   d.sampled[read_edge + 4] == 0x12345678;
    uint32_t masked = d.sampled[masked_edge + 3];
    expect(d.model.errors() == 0, "sdram: legal sequence passes",
           d.model.messages().empty() ? "" : d.model.messages().front());
    expect(data_ok, "sdram: read data valid at the edge CL clocks after READ");
    expect((masked & 0xFFFF0000u) == 0xAABB0000u, "sdram: DQM masks write bytes");
    expect(d.model.peek(1, 77, 5) == 0xCAFEF00D, "sdram: data stored at bank, row, column");
  }

  struct Case {
    SdramRule rule;
    std::function<void(Driver&)> run;
  };
  std::vector<Case> cases = {
      {SdramRule::kInitWait, [](Driver& d) { d.nop(6000); d.precharge_all(); }},
      {SdramRule::kInitOrder, [](Driver& d) { d.nop(13400); d.active(0, 1); }},
      {SdramRule::kTrcd, [](Driver& d) { d.initialize(); d.active(0, 1); d.read(0, 0); }},
      {SdramRule::kTrp, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(5); d.precharge(0); d.active(0, 2); }},
      {SdramRule::kTrasMin, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(1); d.precharge(0); }},
      {SdramRule::kTrasMax, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(13400); d.precharge(0); }},
      {SdramRule::kTrc, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(4); d.precharge(0); d.nop(1); d.active(0, 2); }},
      {SdramRule::kTrrd, [](Driver& d) { d.initialize(); d.active(0, 1); d.active(1, 1); }},
      {SdramRule::kTwr, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(3); d.write(0, 0, 1); d.precharge(0); }},
      {SdramRule::kTmrd, [](Driver& d) { d.initialize(); d.mode(0x030); d.active(0, 1); }},
      {SdramRule::kTrfc, [](Driver& d) { d.initialize(); d.refresh(); d.nop(1); d.active(0, 1); }},
      {SdramRule::kRefresh, [](Driver& d) { d.initialize(); d.nop(80000); }},
      {SdramRule::kBankClosed, [](Driver& d) { d.initialize(); d.read(2, 0); }},
      {SdramRule::kBankOpen, [](Driver& d) { d.initialize(); d.active(3, 1); d.nop(9); d.active(3, 2); }},
      {SdramRule::kBanksOpen, [](Driver& d) { d.initialize(); d.active(3, 1); d.nop(9); d.refresh(); }},
      {SdramRule::kCke, [](Driver& d) {
         d.initialize();
         SdramPins pins;
         d.edge(pins);
         d.active(0, 1);
       }},
      {SdramRule::kMode, [](Driver& d) { d.initialize(); d.mode(0x020); }},
      {SdramRule::kDqm, [](Driver& d) { d.initialize(); d.active(0, 1); d.nop(2); d.read(0, 0); d.nop(1); d.write(0, 1, 5); }},
      {SdramRule::kContention, [](Driver& d) {
         d.initialize();
         d.active(0, 1);
         d.nop(2);
         d.read(0, 0);
         d.nop(2);
         while (d.model.next_drive_time() <= d.t + Driver::kPeriod)
           d.model.pop_drive(d.model.next_drive_time());
         d.model.check_bus(d.t + Driver::kPeriod, ~d.model.drive_value());
       }},
      {SdramRule::kSetup, [](Driver& d) {
         d.initialize();
         d.model.command_pins_changed(d.t + Driver::kPeriod - 500);
         d.nop(1);
       }},
      {SdramRule::kHold, [](Driver& d) {
         d.initialize();
         d.nop(1);
         d.model.command_pins_changed(d.t + 200);
       }},
  };
  for (const auto& c : cases) {
    Driver d;
    c.run(d);
    std::string first = d.model.messages().empty() ? "no error at all" : d.model.messages().front();
    expect(d.model.errors(c.rule) > 0, std::string("sdram: ") + rule_name(c.rule) + " violation is caught", first);
  }
}

// FRAMING
std::vector<uint8_t> vector_packet(const std::vector<uint32_t>& words) {
  std::vector<uint8_t> bytes = {0xD2, 0x00, static_cast<uint8_t>(words.size()), static_cast<uint8_t>(words.size() >> 8)};
  for (uint32_t w : words)
    for (int k = 0; k < 4; ++k)
      bytes.push_back(static_cast<uint8_t>(w >> (8 * k)));
  return bytes;
}

void framing_tests() {
  std::vector<uint8_t> good = {0xD1, 7, 0, 0, 0x01, 0x00, 0x45, 0x4D};
  auto packet = vector_packet({0x01020304, 0x80000000, 0});
  good.insert(good.end(), packet.begin(), packet.end());
  {
    StreamParser parser;
    for (uint8_t b : good)
      parser.push(b, 0);
    bool ok = parser.errors() == 0 && parser.responses.size() == 1 && parser.packets.size() == 1 &&
              parser.responses[0].data == 0x4D450001u && parser.responses[0].tag == 7 &&
              parser.packets[0].words.size() == 3 && parser.packets[0].words[0] == 0x01020304;
    expect(ok, "framing: good stream parses");
  }
  auto broken = [](std::vector<uint8_t> bytes, size_t index, uint8_t value) {
    bytes[index] = value;
    StreamParser parser;
    for (uint8_t b : bytes)
      parser.push(b, 0);
    return parser.errors();
  };
  expect(broken(good, 0, 0x55) > 0, "framing: unknown packet type is caught");
  expect(broken(good, 3, 0x01) > 0, "framing: nonzero reserved response byte is caught");
  expect(broken(good, 9, 0x02) > 0, "framing: nonzero reserved packet byte is caught");
  {
    auto bytes = good;
    bytes[10] = 0;  // word count 0
    StreamParser parser;
    for (uint8_t b : bytes)
      parser.push(b, 0);
    expect(parser.errors() > 0, "framing: empty packet is caught");
  }
  {
    // a packet one word short swallows the next response's type byte
    auto bytes = vector_packet({1, 2, 3});
    bytes[2] = 2;
    std::vector<uint8_t> tail = {0xD1, 1, 0, 0, 0, 0, 0, 0, 0xD1, 2, 0, 0, 0, 0, 0, 0};
    bytes.insert(bytes.end(), tail.begin(), tail.end());
    StreamParser parser;
    for (uint8_t b : bytes)
      parser.push(b, 0);
    expect(parser.errors() > 0, "framing: a packet of the wrong length is caught");
  }

  // USB FIFO rules
  {
    UsbHost host;
    host.send({0x52, 1, 0, 0, 0, 0, 0, 0});
    host.falling_edge(0);
    UsbDevicePins pins;
    pins.rd_n = false;
    pins.oe_n = false;
    host.rising_edge(1, pins);
    expect(host.errors() > 0, "usb: read without usb_oe_n the cycle before is caught");
  }
  {
    UsbHost host;
    host.pause_receive(1000000);
    host.falling_edge(0);
    UsbDevicePins pins;
    pins.wr_n = false;
    for (int i = 0; i < 6; ++i)
      host.rising_edge(i, pins);
    expect(host.errors() > 0, "usb: usb_wr_n held while usb_txe_n is high is caught");
  }
  {
    UsbHost host;
    host.send({0x5A});
    host.falling_edge(0);
    host.check_bus(1, false, 0x33);
    expect(host.errors() > 0, "usb: device driving usb_d while usb_oe_n is low is caught");
  }
}

// CHECKER
std::vector<FieldPlan> small_plans(int count) {
  MovingTexture pattern(MovingTexture::kPan, 2.0, 1.0, 3);
  me::Config config;
  config.coef = me::generate_coefficients();
  std::vector<FieldPlan> plans;
  for (int i = 0; i < count; ++i) {
    FieldPlan plan;
    plan.source_index = i;
    plan.start = static_cast<uint64_t>(i) * 65000000;
    plan.config = config;
    plan.field.parity = i & 1;
    plan.field.width = 64;
    plan.field.height = 24;
    plan.field.luma.resize(64 * 24);
    for (int y = 0; y < 24; ++y)
      for (int x = 0; x < 64; ++x)
        plan.field.luma[y * 64 + x] = pattern.luma(i, i & 1, y, x);
    plans.push_back(plan);
  }
  plans.front().field.after_video_reset = true;
  return plans;
}

std::vector<DevicePacket> model_packets(const std::vector<FieldPlan>& plans) {
  me::Estimator estimator(plans.front().config);
  std::vector<DevicePacket> out;
  for (const auto& plan : plans)
    for (const auto& packet : estimator.push_field(plan.field)) {
      DevicePacket p;
      p.type = 0xD2;
      p.words = packet.words;
      out.push_back(p);
    }
  return out;
}

void checker_tests() {
  auto plans = small_plans(6);
  auto good = model_packets(plans);
  CheckOptions options;
  {
    CheckResult r = check_vectors(plans, good, options);
    expect(r.errors == 0 && r.packets_exact == static_cast<int>(good.size()) && r.valid_words > 0,
           "checker: the model's own packets pass", r.messages.empty() ? "" : r.messages.front());
  }
  {
    CheckOptions corrupt = options;
    corrupt.corrupt_expected = 4 * 9 + 5;
    CheckResult r = check_vectors(plans, good, corrupt);
    expect(r.errors > 0, "checker: a corrupted expected word is caught", r.messages.empty() ? "" : r.messages.front());
  }
  {
    auto received = good;
    received[20].words[3] ^= 1;
    CheckResult r = check_vectors(plans, received, options);
    expect(r.errors > 0, "checker: a wrong received word is caught");
  }
  {
    auto received = good;
    received[20].words[0] ^= 0x400;
    CheckResult r = check_vectors(plans, received, options);
    expect(r.errors > 0, "checker: a wrong header flag is caught");
  }
  {
    auto received = good;
    received.erase(received.begin() + 12);
    CheckResult r = check_vectors(plans, received, options);
    expect(r.errors > 0, "checker: a missing packet is caught");
  }
  {
    auto received = good;
    std::swap(received[12], received[13]);
    CheckResult r = check_vectors(plans, received, options);
    expect(r.errors > 0, "checker: packets out of order are caught");
  }
  {
    auto received = good;
    received.pop_back();
    CheckResult r = check_vectors(plans, received, options);
    expect(r.errors > 0, "checker: a packet missing at the end is caught");
  }
  {
    auto received = good;
    received[22].words[0] |= 3;
    CheckResult r = check_vectors(plans, received, options);
    CheckOptions lost = options;
    lost.check_lost = true;
    CheckResult s = check_vectors(plans, received, lost);
    expect(r.errors == 0 && s.errors > 0, "checker: LOST is masked unless checked, and then caught");
  }
  {
    // a field around a reset may lose packets, be cut or come back all-invalid
    auto flexible = plans;
    flexible[3].drop_ok = flexible[3].invalid_ok = true;
    auto received = good;
    int first = 3 * 4;  // fields of 3 rows and a verdict
    for (size_t w = 1; w < received[first].words.size(); ++w)
      received[first].words[w] = 0;
    received[first].words[0] &= ~0xC00u;
    for (size_t w = 4; w < received[first + 1].words.size(); ++w)
      received[first + 1].words[w] = 0;
    received.erase(received.begin() + first + 2);
    CheckResult r = check_vectors(flexible, received, options);
    expect(r.errors == 0, "checker: tolerated forms pass next to a reset", r.messages.empty() ? "" : r.messages.front());
    CheckResult s = check_vectors(plans, received, options);
    expect(s.errors > 0, "checker: the same forms fail away from a reset");
    received[first].words[0] ^= 0x200u;
    CheckResult t = check_vectors(flexible, received, options);
    expect(t.errors > 0, "checker: an all-invalid row with BROKEN other than its row outcome fails next to a reset");
  }
  {
    // a field that may be absent: the model is run both ways
    auto flexible = plans;
    flexible[2].may_be_absent = true;
    auto without = plans;
    without.erase(without.begin() + 2);
    without[2].field.clears_before = false;
    auto received = model_packets(without);
    CheckResult r = check_vectors(flexible, received, options);
    expect(r.errors == 0, "checker: an absent optional field is accepted", r.messages.empty() ? "" : r.messages.front());
    CheckResult s = check_vectors(plans, received, options);
    expect(s.errors > 0, "checker: the same absence fails for a required field");
  }
  {
    // a field start lost in the capture FIFO with the field end before it
    auto vanished = plans;
    vanished[2].may_be_absent = vanished[2].start_may_vanish = true;
    auto without = plans;
    without[1].field.raster_valid = false;
    without.erase(without.begin() + 2);
    auto received = model_packets(without);
    CheckResult r = check_vectors(vanished, received, options);
    expect(r.errors == 0, "checker: a lost field start and field end are accepted", r.messages.empty() ? "" : r.messages.front());
    auto absent_only = vanished;
    absent_only[2].start_may_vanish = false;
    CheckResult s = check_vectors(absent_only, received, options);
    expect(s.errors > 0, "checker: the broken field end fails where only the next field may be absent");
    auto broken = plans;
    broken[1].field.raster_valid = false;
    CheckResult t = check_vectors(vanished, model_packets(broken), options);
    expect(t.errors > 0, "checker: a broken field end fails while the next field is present");
  }
  {
    // a field that capture cannot have taken must not come back
    auto skipped = plans;
    skipped[2].absent = true;
    auto without = plans;
    without.erase(without.begin() + 2);
    without[2].field.clears_before = false;
    CheckResult r = check_vectors(skipped, model_packets(without), options);
    expect(r.errors == 0, "checker: a field absent by the capture restart is skipped", r.messages.empty() ? "" : r.messages.front());
    CheckResult s = check_vectors(skipped, good, options);
    expect(s.errors > 0, "checker: packets of a field absent by the capture restart are caught");
  }
  {
    // another first bad line that the timing allows
    auto hit = plans;
    hit[3].field.first_bad_line = 10;
    auto received = model_packets(hit);
    auto flexible = plans;
    flexible[3].bad_lines = {10};
    CheckResult r = check_vectors(flexible, received, options);
    expect(r.errors == 0, "checker: an allowed other first bad line passes", r.messages.empty() ? "" : r.messages.front());
    CheckResult s = check_vectors(plans, received, options);
    expect(s.errors > 0, "checker: the same bad line fails where it is not allowed");
  }
  {
    // a reset still asserted at the field start before: references kept or cleared
    auto kept = plans;
    kept[4].field.clears_before = true;
    auto received = model_packets(kept);
    auto flexible = kept;
    flexible[4].field.clears_before = false;
    flexible[4].clears_flexible = true;
    CheckResult r = check_vectors(flexible, received, options);
    expect(r.errors == 0, "checker: references cleared by a reset across a field start pass",
           r.messages.empty() ? "" : r.messages.front());
    auto fixed = flexible;
    fixed[4].clears_flexible = false;
    CheckResult s = check_vectors(fixed, received, options);
    expect(s.errors > 0, "checker: the same clearing fails where the references must be kept");
  }
  {
    // a field taken by an SDRAM reset, and a video loss while the next start waited
    auto taken = plans;
    taken[3].field.committed = false;
    taken[3].unreported = 2;
    auto broken = taken;
    broken[3].field.raster_valid = false;
    auto received_clear = model_packets(taken);
    auto received_broken = model_packets(broken);
    auto open = taken;
    open[3].orphan_open = true;
    CheckResult r = check_vectors(open, received_clear, options);
    CheckResult s = check_vectors(open, received_broken, options);
    expect(r.errors == 0 && s.errors == 0, "checker: a verdict broken or not passes for a loss behind the held start",
           r.messages.empty() ? (s.messages.empty() ? "" : s.messages.front()) : r.messages.front());
    CheckResult t = check_vectors(taken, received_broken, options);
    expect(t.errors > 0, "checker: the broken verdict fails for no loss before the next start");
    auto sure = taken;
    sure[3].orphan_broken = sure[3].orphan_open = true;
    CheckResult u = check_vectors(sure, received_clear, options);
    expect(u.errors > 0, "checker: the unbroken verdict fails for a loss before the next F edge");
  }
}

// Packets read out 10 us apart from 200 us on, behind a host pause
std::vector<DevicePacket> timed_packets(std::vector<DevicePacket> packets) {
  for (size_t i = 0; i < packets.size(); ++i) {
    packets[i].first_byte = 200000000 + i * 10000000;
    packets[i].last_byte = packets[i].first_byte + 500000;
  }
  return packets;
}

void ring_reset_tests() {
  auto plans = small_plans(8);
  auto good = timed_packets(model_packets(plans));
  CheckOptions plain;
  CheckOptions reset;
  reset.ring_resets.push_back(RingReset{345000000, 349000000});
  {
    auto received = good;
    received.erase(received.begin() + 15, received.begin() + 20);
    CheckResult r = check_vectors(plans, received, reset);
    expect(r.errors == 0, "ring reset: packets unread at an SDRAM reset may be lost", r.messages.empty() ? "" : r.messages.front());
    CheckResult s = check_vectors(plans, received, plain);
    expect(s.errors > 0, "ring reset: the same loss fails without the reset");
  }
  {
    auto received = good;
    received.erase(received.begin() + 24, received.begin() + 26);
    CheckResult r = check_vectors(plans, received, reset);
    expect(r.errors > 0, "ring reset: packets of a field started after the reset may not be lost");
  }
  {
    auto received = good;
    for (size_t w = 2; w < received[14].words.size(); ++w)
      received[14].words[w] = 0;
    received[14].last_byte = 346000000;
    CheckResult r = check_vectors(plans, received, reset);
    expect(r.errors == 0, "ring reset: the packet in flight may be completed with zeros", r.messages.empty() ? "" : r.messages.front());
    auto early = good;
    for (size_t w = 2; w < early[10].words.size(); ++w)
      early[10].words[w] = 0;
    CheckResult s = check_vectors(plans, early, reset);
    expect(s.errors > 0, "ring reset: a packet read well before the reset may not be cut");
  }
}

// CAPTURE RESTART
void restart_tests() {
  DriftClock clock(74.25e6, 0);
  VideoRestart restart;
  restart.start = 1000 * kUs;
  clock.start(restart.start + 5 * kNs);
  while (clock.next_edge() < restart.start + 300 * kUs) {
    uint64_t t = clock.next_edge();
    if (clock.toggle())
      restart.rising_edge(t);
  }
  double early = (restart.ready_early - restart.start) / 1e6, late = (restart.ready_late - restart.start) / 1e6;
  char detail[96];
  std::snprintf(detail, sizeof detail, "window %.2f to %.2f us after the clock starts", early, late);
  expect(early > 220.0 && early < 220.6 && late > 221.4 && late < 225.0, "restart: capture waits 1,024 toggles of clk_video / 32", detail);
  expect(capture_of(restart, restart.start + 200 * kUs) == Capture::kAbsent &&
             capture_of(restart, restart.start + 222 * kUs) == Capture::kEither &&
             capture_of(restart, restart.start + 230 * kUs) == Capture::kPresent &&
             capture_of(restart, restart.start - kUs) == Capture::kPresent,
         "restart: field starts are classified around the window");
}

// VIDEO SOURCE
void source_tests() {
  MovingTexture pattern(MovingTexture::kPan, 1.0, 0.0, 1);
  Raster raster;
  raster.samples = 96;
  raster.active = 64;
  raster.lines = 24;
  raster.field_lines[0] = 29;
  raster.field_lines[1] = 30;
  raster.field_blank[0] = 3;
  raster.field_blank[1] = 4;
  VideoSource source(&pattern);
  source.set_raster(raster);
  source.set_reference(raster);
  source.set_position(1, 20, 0);
  uint16_t y, c;
  std::vector<uint16_t> words;
  for (int i = 0; i < 96 * 59 * 2; ++i) {
    source.step(i, y, c);
    words.push_back(y);
  }
  bool trs_ok = true;
  int eavs = 0;
  for (size_t i = 0; i + 3 < words.size(); ++i) {
    if (words[i] == 0x3FF && words[i + 1] == 0 && words[i + 2] == 0) {
      uint16_t xyz = words[i + 3];
      int f = (xyz >> 8) & 1, v = (xyz >> 7) & 1, h = (xyz >> 6) & 1;
      int p = (xyz >> 2) & 0xF;
      int want = ((v ^ h) << 3) | ((f ^ h) << 2) | ((f ^ v) << 1) | (f ^ v ^ h);
      if (!(xyz & 0x200) || p != want || (xyz & 3))
        trs_ok = false;
      eavs += h;
    }
  }
  expect(trs_ok && eavs == 2 * 59, "source: TRS codes carry correct protection bits", std::to_string(eavs) + " EAV");
  bool good = source.fields.size() == 4 && source.fields[0].parity == 0;
  for (size_t i = 0; i + 1 < source.fields.size(); ++i)
    good = good && source.fields[i].deviation < 0 && source.fields[i].lines == (i % 2 ? 30 : 29);
  expect(good, "source: a clean raster shows no deviation");

  VideoSource faulty(&pattern);
  faulty.set_raster(raster);
  faulty.set_reference(raster);
  faulty.set_position(1, 20, 0);
  SourceFault fault;
  fault.kind = SourceFault::kProtection;
  fault.field = 0;
  fault.line = 10;
  faulty.add_fault(fault);
  SourceFault length;
  length.kind = SourceFault::kLineLength;
  length.field = 1;
  length.line = 7;
  length.delta = -8;
  faulty.add_fault(length);
  for (int i = 0; i < 96 * 59 * 2; ++i)
    faulty.step(i, y, c);
  expect(faulty.fields.size() >= 2 && faulty.fields[0].deviation == 9 && faulty.fields[1].deviation == 7,
         "source: injected faults are logged at their lines, a bad EAV at the line it ends");
}

// TRACE DUMPS
DevicePacket trace_packet(std::vector<uint32_t> words) {
  DevicePacket packet;
  packet.type = 0xD3;
  packet.words = std::move(words);
  return packet;
}

// One group 0 entry of block row 1, column 3 of sequence 2, as the model gives it
std::vector<uint32_t> group0_entry(int index, int entries, uint32_t time, bool trigger, const me::BlockTrace& block,
                                   uint32_t word) {
  std::vector<uint32_t> data(7, 0);
  auto put = [&data](int low, int high, uint32_t value) {
    for (int bit = low; bit <= high; ++bit)
      if ((value >> (bit - low)) & 1)
        data[bit / 32] |= 1u << (bit % 32);
  };
  for (int s = 0; s < me::kSlots; ++s)
    put(14 * s, 14 * s + 13, block.cost[s]);
  put(112, 114, block.slot);
  put(115, 115, block.valid);
  put(116, 116, block.single);
  put(117, 120, block.counter & 0xF);
  put(121, 128, 3);
  put(129, 135, 1);
  put(136, 143, 2);
  put(144, 175, word);
  uint32_t header = index | entries << 16 | (index == entries - 1 ? 0x80000000u : 0u);
  std::vector<uint32_t> words = {header, time, trigger ? 0x100000u : 0u};
  words.insert(words.end(), data.begin(), data.end());
  return words;
}

void trace_tests() {
  me::BlockTrace block;
  block.valid = true;
  block.slot = 5;
  block.counter = 11;
  for (int s = 0; s < me::kSlots; ++s)
    block.cost[s] = 100 + 7 * s;
  ModelField model;
  model.seq = 2;
  model.columns = 8;
  model.rows = 3;
  model.blocks.assign(24, me::BlockTrace());
  model.words.assign(24, 0);
  model.blocks[11] = block;
  model.words[11] = 0x80000000u | 135;
  std::vector<ModelField> models = {model};

  auto dump_of = [](const std::vector<std::vector<uint32_t>>& packets) {
    TraceAssembler assembler;
    for (size_t i = 0; i < packets.size(); ++i)
      assembler.packet(trace_packet(packets[i]), i);
    return assembler;
  };
  std::vector<std::vector<uint32_t>> good = {group0_entry(0, 1, 10, true, block, model.words[11])};
  TraceArm arm;
  arm.mode = kMatch;
  arm.mask[3] = 0xFE000000u;      // block column, bits 128:121
  arm.mask[4] = 0x1u;
  arm.value[3] = 3u << 25;
  auto content_errors = [&models, &arm](const TraceAssembler& assembler) {
    TraceCheckInput input;
    input.dump = &assembler.dumps.front();
    input.arm = arm;
    input.model = &models;
    input.raster.active = 64;
    input.raster.lines = 24;
    return check_trace_dump(input);
  };
  {
    TraceAssembler assembler = dump_of(good);
    auto errors = content_errors(assembler);
    expect(assembler.errors() == 0 && assembler.dumps.size() == 1 && assembler.dumps[0].complete && errors.empty(),
           "trace: a good dump parses and meets the model", errors.empty() ? "" : errors.front());
  }
  {
    TraceAssembler assembler = dump_of({{0x80000000u}});
    expect(assembler.errors() == 0 && assembler.dumps[0].complete && assembler.dumps[0].entries_announced == 0,
           "trace: an empty dump is one packet of one word");
  }
  {
    auto two = good;
    two[0] = group0_entry(0, 2, 10, true, block, model.words[11]);
    two.push_back(group0_entry(1, 2, 20, false, block, model.words[11]));
    std::swap(two[0], two[1]);
    expect(dump_of(two).errors() > 0, "trace: entries out of order are caught");
  }
  {
    auto open = good;
    open[0][0] &= 0x7FFFFFFFu;
    open.push_back({0x80000000u});
    expect(dump_of(open).errors() > 0, "trace: a last entry without bit 31 is caught");
  }
  {
    auto closed = good;
    closed[0] = group0_entry(0, 2, 10, true, block, model.words[11]);
    closed.push_back({0x40000000u});
    expect(dump_of(closed).errors() > 0, "trace: a closing packet without bit 31 is caught");
  }
  {
    auto corrupted = good;
    corrupted[0][3] ^= 1u;        // cost of slot 0
    TraceAssembler assembler = dump_of(corrupted);
    expect(!content_errors(assembler).empty(), "trace: a group 0 cost differing from the model is caught");
  }
  {
    auto corrupted = good;
    corrupted[0][2] |= 1u << 16;  // group 1 in an entry armed for group 0
    TraceAssembler assembler = dump_of(corrupted);
    expect(!content_errors(assembler).empty(), "trace: an entry of another group is caught");
  }
  {
    auto two = good;
    two[0] = group0_entry(0, 2, 10, true, block, model.words[11]);
    two.push_back(group0_entry(1, 2, 10, false, block, model.words[11]));
    TraceAssembler assembler = dump_of(two);
    expect(!content_errors(assembler).empty(), "trace: time stamps that do not increase are caught");
  }
  {
    // changes only: the second entry repeats the data of the first
    auto two = good;
    two[0] = group0_entry(0, 2, 10, true, block, model.words[11]);
    two.push_back(group0_entry(1, 2, 20, false, block, model.words[11]));
    TraceArm saved = arm;
    arm.mode = kImmediate;
    TraceAssembler assembler = dump_of(two);
    bool passes_without = content_errors(assembler).size() == 1;  // only the repeated block order
    arm.changes = true;
    bool caught = content_errors(assembler).size() > 1;
    arm = saved;
    expect(passes_without && caught, "trace: a repeated sample in changes-only capture is caught");
  }
  {
    auto event_only = good;
    event_only[0][2] |= 0x200001u;  // event-only entry with event bit 0, data left in place
    TraceAssembler assembler = dump_of(event_only);
    TraceArm saved = arm;
    arm.mode = kImmediate;
    bool caught = !content_errors(assembler).empty();
    arm = saved;
    expect(caught, "trace: an event-only entry with data is caught");
  }
  {
    // event 12 marks a scene cut, and bits 15:13 stay zero
    auto with_cut = good;
    with_cut[0][2] |= 1u << 12;
    auto reserved = good;
    reserved[0][2] |= 1u << 13;
    TraceArm saved = arm;
    arm.mode = kImmediate;
    TraceAssembler cut_dump = dump_of(with_cut), reserved_dump = dump_of(reserved);
    bool passes = content_errors(cut_dump).empty();
    bool caught = !content_errors(reserved_dump).empty();
    arm = saved;
    expect(passes && caught, "trace: an entry with event 12 passes and one with event bit 13 is caught");
  }
  {
    arm.value[3] = 4u << 25;
    TraceAssembler assembler = dump_of(good);
    expect(!content_errors(assembler).empty(), "trace: a trigger entry that fails the match is caught");
    arm.value[3] = 3u << 25;
  }

  // RANGES THAT FOLLOW V
  auto single_entry = [](int group, int low, int high, uint32_t value) {
    std::vector<uint32_t> data(7, 0);
    for (int bit = low; bit <= high; ++bit)
      if ((value >> (bit - low)) & 1)
        data[bit / 32] |= 1u << (bit % 32);
    std::vector<uint32_t> words = {0x80010000u, 10, static_cast<uint32_t>(group) << 16};
    words.insert(words.end(), data.begin(), data.end());
    return words;
  };
  auto range_errors = [&models, &dump_of](const std::vector<uint32_t>& words, int group, int search_lines) {
    TraceAssembler assembler = dump_of({words});
    TraceCheckInput input;
    input.dump = &assembler.dumps.front();
    input.arm.group = group;
    input.arm.mode = kImmediate;
    input.model = &models;
    input.raster.active = 64;
    input.raster.lines = 24;
    input.search_lines = search_lines;
    return check_trace_dump(input).size();
  };
  {
    auto engine = single_entry(2, 97, 103, 0x60);  // candidate vy = -32
    expect(range_errors(engine, 2, 8) == 0 && range_errors(engine, 2, 7) > 0,
           "trace: an engine candidate at vy = -32 passes at V = 8 and is caught at V = 7");
  }
  {
    auto window = single_entry(6, 0, 10, 8 * 3 + 8 + 17);  // lines written after line 8R + 8
    expect(range_errors(window, 6, 8) == 0 && range_errors(window, 6, 7) > 0,
           "trace: lines written past line 8R + V pass at V = 8 and are caught at V = 7");
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc == 8 && std::strcmp(argv[1], "--write-seq") == 0) {
    MovingTexture pattern(MovingTexture::kPan, std::atof(argv[3]), std::atof(argv[4]), 7);
    write_sequence(argv[2], pattern, std::atoi(argv[5]), std::atoi(argv[6]), std::atoi(argv[7]), 0);
    return 0;
  }
  sdram_tests();
  framing_tests();
  checker_tests();
  ring_reset_tests();
  restart_tests();
  source_tests();
  trace_tests();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
