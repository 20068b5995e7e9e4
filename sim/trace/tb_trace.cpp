#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vme_trace.h"
#include "verilated.h"

// REGISTERS (word index from 0x1080)
enum {
  TRACE_CTRL = 0,
  TRACE_STATUS = 1,
  TRACE_POSITION = 2,
  TRACE_COUNT = 3,
  TRACE_EVENTS = 4,
  TRACE_MASK0 = 8,
  TRACE_VALUE0 = 16,
};

enum { MODE_IMMEDIATE = 0, MODE_MATCH = 1, MODE_EVENT = 2, MODE_EITHER = 3 };

static const uint16_t CORE_EVENT_BITS = 0x1B8B;   // 0, 1, 3, 7, 8, 9, 11, 12
static const uint16_t ASYNC_EVENT_BITS = 0x0474;  // 2, 4, 5, 6, 10
static const int SETTLE_CYCLES = 8;               // quiet input cycles after an arm
static const int FIFO_DEPTH = 16;

static std::string bug;
static bool verbose = false;
static int failures = 0;
static std::string first_failure;

#define CHECK(cond, ...)                                              \
  do {                                                                \
    if (!(cond)) {                                                    \
      char text[512];                                                 \
      snprintf(text, sizeof text, __VA_ARGS__);                       \
      if (failures < 12) printf("  check failed: %s\n", text);        \
      if (failures == 0) first_failure = text;                        \
      failures++;                                                     \
    }                                                                 \
  } while (0)

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
  uint32_t word() { return (uint32_t)next(); }
  bool chance(int percent) { return (int)(next() % 100) < percent; }
  int range(int low, int high) { return low + (int)(next() % (uint64_t)(high - low + 1)); }
};

struct Data {
  uint32_t word[7] = {0, 0, 0, 0, 0, 0, 0};
  bool operator==(const Data& other) const { return memcmp(word, other.word, sizeof word) == 0; }
  bool operator!=(const Data& other) const { return !(*this == other); }
};

struct Settings {
  int group = 0;
  int mode = MODE_IMMEDIATE;
  bool changes = false;
  int pre = 0;
  int post = 0;
  int count = 0;
  uint16_t event_mask = 0;
  uint32_t mask[7] = {0, 0, 0, 0, 0, 0, 0};
  uint32_t value[7] = {0, 0, 0, 0, 0, 0, 0};
};

struct Entry {
  uint64_t input_cycle;
  uint16_t events;
  int group;
  bool trigger;
  bool event_only;
  Data data;
};

// REFERENCE MODEL
// Capture, trigger and dump rules of the trace unit at its input stage.
struct Model {
  Settings latched;
  bool armed = false;
  bool triggered = false;
  bool stopped_post = false;
  bool stopped_free = false;
  uint64_t arm_cycle = 0;
  uint64_t stored = 0;
  uint32_t hits = 0;
  int post_left = 0;
  uint16_t accumulated = 0;
  bool have_last = false;
  Data last;
  std::deque<Entry> buffer;
  int64_t trigger_sequence = -1;
  uint64_t first_sequence = 0;

  void reset() { *this = Model(); }

  void arm(uint64_t cycle, const Settings& settings) {
    latched = settings;
    armed = true;
    triggered = false;
    stopped_post = false;
    stopped_free = false;
    arm_cycle = cycle;
    stored = 0;
    hits = 0;
    accumulated = 0;
    have_last = false;
    buffer.clear();
    trigger_sequence = -1;
    first_sequence = 0;
  }

  bool matches(const Data& data) const {
    for (int w = 0; w < 7; w++)
      if ((data.word[w] ^ latched.value[w]) & latched.mask[w]) return false;
    return true;
  }

  void input(uint64_t cycle, bool sample, const Data& data, uint16_t events) {
    if (!armed) return;
    accumulated |= events;
    bool forced = (events & latched.event_mask) != 0;
    bool store = forced || (sample && (!latched.changes || !have_last || data != last));
    if (!store) return;

    Entry entry;
    entry.input_cycle = cycle;
    entry.events = accumulated;
    entry.group = latched.group;
    entry.trigger = false;
    entry.event_only = !sample;
    entry.data = sample ? data : Data();
    accumulated = 0;
    last = entry.data;
    have_last = true;

    uint64_t index = stored++;
    bool hit = false;
    bool event_hit = (entry.events & latched.event_mask) != 0;
    bool match_hit = sample && matches(data);
    switch (latched.mode) {
      case MODE_IMMEDIATE: hit = true; break;
      case MODE_MATCH: hit = match_hit; break;
      case MODE_EVENT: hit = event_hit; break;
      default: hit = match_hit || event_hit; break;
    }

    if (!triggered) {
      if (index >= (uint64_t)latched.pre && hit) {
        hits++;
        if (hits == (uint32_t)(latched.count == 0 ? 1 : latched.count)) {
          entry.trigger = true;
          triggered = true;
          trigger_sequence = (int64_t)index;
          post_left = latched.post;
          if (post_left == 0) {
            armed = false;
            stopped_post = true;
          }
        }
      }
    } else if (--post_left == 0) {
      armed = false;
      stopped_post = true;
    }

    buffer.push_back(entry);
    if (buffer.size() > 512) {
      buffer.pop_front();
      first_sequence++;
    }
  }

  // A stop while idle leaves bit 2 of TRACE_STATUS open.
  void stop() {
    if (!armed) stopped_free = true;
    armed = false;
  }

  // After a trigger only PRE entries before the trigger entry are kept
  uint32_t kept_start() const {
    if (!triggered) return 0;
    int64_t start = trigger_sequence - (int64_t)latched.pre - (int64_t)first_sequence;
    return start > 0 ? (uint32_t)start : 0;
  }

  uint32_t status(bool dumping) const {
    uint32_t start = kept_start();
    uint32_t value = (armed ? 1u : 0u) | (triggered ? 2u : 0u) | (stopped_post ? 4u : 0u) |
                     (dumping ? 8u : 0u);
    if (triggered)
      value |= (uint32_t)((trigger_sequence - (int64_t)first_sequence - start) & 0x1FF) << 4;
    value |= (uint32_t)(buffer.size() - start) << 16;
    return value;
  }

  // 33-bit dump words of the kept entries, oldest first
  std::vector<uint64_t> dump_words(int64_t stamp_offset) const {
    std::vector<uint64_t> words;
    uint32_t start = kept_start();
    uint32_t total = (uint32_t)buffer.size() - start;
    if (total == 0) {
      words.push_back((1ull << 32) | (1ull << 31));
      return words;
    }
    for (uint32_t i = 0; i < total; i++) {
      const Entry& entry = buffer[start + i];
      uint64_t header = (1ull << 32) | (i & 0x3FF) | ((uint64_t)total << 16);
      if (i + 1 == total) header |= 1ull << 31;
      if (bug == "expect-header") header ^= 1ull << 16;
      words.push_back(header);
      words.push_back((uint32_t)((int64_t)(entry.input_cycle - arm_cycle) + stamp_offset));
      words.push_back(entry.events | (uint32_t)entry.group << 16 | (entry.trigger ? 1u << 20 : 0) |
                      (entry.event_only ? 1u << 21 : 0));
      for (int w = 0; w < 7; w++) words.push_back(entry.data.word[w]);
    }
    return words;
  }
};

// TAP SOURCES
struct Traffic {
  int core_percent = 100;      // chance of a valid core sample in a cycle
  int repeat_percent = 0;      // chance that a core sample repeats the one before
  int event_percent = 0;       // chance of events in a cycle
  uint16_t event_bits = CORE_EVENT_BITS | ASYNC_EVENT_BITS;
  bool snapshots = true;       // free-running handshakes of groups 8 to 10
  bool stray_core = false;     // core bus valid whatever the group
};

struct CoreItem {
  bool valid = false;
  int group = 0;
  Data data;
  uint16_t events = 0;
};

struct Input {
  bool core_valid = false;
  Data core;
  uint16_t core_events = 0;
  uint16_t async_events = 0;
  bool snapshot_valid[3] = {false, false, false};
  Data snapshot[3];
};

class Bench {
 public:
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vme_trace> dut;
  Model model;
  Settings registers;
  Traffic traffic;
  Random random;
  uint64_t cycle = 0;
  uint64_t arms = 0;
  int64_t stamp_offset = 0;
  bool relative_stamps = false;

  // core bus pipeline and snapshot handshakes
  std::deque<CoreItem> core_pipe;
  Data core_last;
  uint32_t core_counter = 0;
  int snapshot_wait[3] = {7, 8, 9};
  Data snapshot_held[3];

  // inputs of this cycle
  Input in;
  bool quiet = false;
  uint64_t quiet_until = 0;
  std::function<void(Input&)> override_input;

  // register access of this cycle
  bool access = false;
  bool write = false;
  int index = 0;
  uint32_t wdata = 0;

  // dump FIFO toward clk_usb
  std::deque<uint64_t> fifo;
  std::vector<uint64_t> received;
  std::vector<uint64_t> header_cycles;
  int drain_percent = 100;
  bool forced_full = false;
  bool usb_reset = false;
  bool dump_pulse = false;
  bool dumping = false;     // model view: a dump was requested and has not ended
  uint64_t last_write_cycle = 0;
  uint64_t writes_after_fence = 0;
  uint64_t write_fence = UINT64_MAX;

  bool settle_check = true;

  explicit Bench(uint64_t seed) : context(new VerilatedContext), random(seed) {
    dut.reset(new Vme_trace(context.get()));
    dut->clk_core = 0;
    dut->rst_core_n = 0;
    dut->test_enable = 0;
    dut->eval();
    for (int i = 0; i < 4; i++) step();
    dut->rst_core_n = 1;
    dut->eval();
  }

  void set_data(VlWide<7>& port, const Data& data) {
    for (int w = 0; w < 7; w++) port[w] = data.word[w];
  }

  Data random_data(int words) {
    Data data;
    for (int w = 0; w < words; w++) data.word[w] = random.word();
    return data;
  }

  // the core's source register and OR stage delay the select by two cycles
  CoreItem make_core_item(int group) {
    CoreItem item;
    bool silent = quiet || cycle <= quiet_until;
    bool tapped = group <= 6 || traffic.stray_core;
    if (!silent && tapped && random.chance(traffic.core_percent)) {
      item.valid = true;
      if (random.chance(traffic.repeat_percent) && core_counter > 0) {
        item.data = core_last;
      } else {
        item.data = random_data(7);
        item.data.word[0] = (item.data.word[0] & ~0xFu) | (uint32_t)group;
        item.data.word[6] = (item.data.word[6] & 0xFFFFu) | (++core_counter << 16);
      }
      core_last = item.data;
    }
    if (!silent && random.chance(traffic.event_percent)) {
      item.events = (uint16_t)(random.word() & traffic.event_bits & CORE_EVENT_BITS);
    }
    item.group = group;
    return item;
  }

  void prepare_input() {
    in = Input();
    core_pipe.push_back(make_core_item(dut->trace_group));
    CoreItem item;
    if (core_pipe.size() == 3) {
      item = core_pipe.front();
      core_pipe.pop_front();
    }
    if (quiet || cycle <= quiet_until) item = CoreItem();
    in.core_valid = item.valid;
    in.core = item.data;
    in.core_events = item.events;

    bool silent = quiet || cycle <= quiet_until;
    if (!silent && random.chance(traffic.event_percent))
      in.async_events = (uint16_t)(random.word() & traffic.event_bits & ASYNC_EVENT_BITS);

    static const int widths[3] = {3, 5, 3};
    for (int s = 0; s < 3; s++) {
      if (--snapshot_wait[s] > 0) continue;
      snapshot_wait[s] = random.range(6, 10);
      if (silent || !traffic.snapshots) continue;
      if (!random.chance(traffic.repeat_percent)) snapshot_held[s] = random_data(widths[s]);
      in.snapshot_valid[s] = true;
      in.snapshot[s] = snapshot_held[s];
    }
    if (override_input) override_input(in);
  }

  void drive() {
    dut->trace_core_valid = in.core_valid;
    set_data(dut->trace_core_data, in.core);
    dut->trace_core_events = in.core_events;
    dut->async_events = in.async_events;
    dut->capture_valid = in.snapshot_valid[0];
    dut->capture_data[0] = in.snapshot[0].word[0];
    dut->capture_data[1] = in.snapshot[0].word[1];
    dut->capture_data[2] = in.snapshot[0].word[2];
    dut->fieldmem_valid = in.snapshot_valid[1];
    for (int w = 0; w < 5; w++) dut->fieldmem_data[w] = in.snapshot[1].word[w];
    dut->host_valid = in.snapshot_valid[2];
    dut->host_data[0] = in.snapshot[2].word[0];
    dut->host_data[1] = in.snapshot[2].word[1];
    dut->host_data[2] = in.snapshot[2].word[2];

    dut->trace_access = access;
    dut->trace_write = access ? write : (random.word() & 1);
    dut->trace_register = access ? index : (random.word() & 63);
    dut->trace_wdata = access ? wdata : random.word();
    dut->dump_start = dump_pulse;
    dut->usb_in_reset = usb_reset;
    dut->dump_full = (int)fifo.size() >= FIFO_DEPTH || forced_full;
  }

  // what the selected group presents at the trace unit's input
  void model_input() {
    int group = model.latched.group;
    bool sample = false;
    Data data;
    if (group <= 6) {
      sample = in.core_valid;
      data = in.core;
    } else if (group >= 8 && group <= 10) {
      sample = in.snapshot_valid[group - 8];
      data = in.snapshot[group - 8];
    }
    uint16_t events = in.core_events | in.async_events;
    if (model.armed && cycle <= model.arm_cycle + SETTLE_CYCLES) {
      CHECK(!sample && !events, "bench drove input in the settling window at cycle %llu",
            (unsigned long long)cycle);
      return;
    }
    model.input(cycle, sample, data, events);
  }

  void step() {
    prepare_input();
    dut->clk_core = 0;
    drive();
    dut->eval();

    bool wr_en = dut->dump_wr_en;
    uint64_t wr_data = dut->dump_wr_data;
    bool full = dut->dump_full;
    if (settle_check && model.armed && cycle > model.arm_cycle + 2)
      CHECK(dut->trace_group == model.latched.group, "trace_group %d while armed with group %d at cycle %llu",
            dut->trace_group, model.latched.group, (unsigned long long)cycle);
    if (dut->rst_core_n) model_input();

    dut->clk_core = 1;
    dut->eval();

    if (wr_en) {
      CHECK(!full, "dump word written while dump_full at cycle %llu", (unsigned long long)cycle);
      CHECK(dut->rst_core_n, "dump word written in core reset at cycle %llu", (unsigned long long)cycle);
      if (cycle >= write_fence) writes_after_fence++;
      if (!usb_reset && !full) {
        fifo.push_back(wr_data);
        if (wr_data >> 32) header_cycles.push_back(cycle);
      }
      last_write_cycle = cycle;
    }
    if (usb_reset) fifo.clear();
    if (!fifo.empty() && random.chance(drain_percent)) {
      received.push_back(fifo.front());
      fifo.pop_front();
    }
    cycle++;
    access = false;
    dump_pulse = false;
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) step();
  }

  void hush(int cycles) {
    quiet_until = std::max(quiet_until, cycle + cycles + 6);
    run(cycles + 3);
  }

  // REGISTER ACCESS
  uint64_t write_register(int reg, uint32_t data) {
    access = true;
    write = true;
    index = reg;
    wdata = data;
    uint64_t at = cycle;
    step();
    return at;
  }

  uint32_t read_register(int reg) {
    access = true;
    write = false;
    index = reg;
    step();
    return dut->trace_rdata;
  }

  void load(const Settings& settings) {
    registers = settings;
    write_register(TRACE_POSITION, (uint32_t)settings.pre | (uint32_t)settings.post << 16);
    write_register(TRACE_COUNT, (uint32_t)settings.count);
    write_register(TRACE_EVENTS, settings.event_mask);
    for (int w = 0; w < 7; w++) {
      write_register(TRACE_MASK0 + w, settings.mask[w]);
      write_register(TRACE_VALUE0 + w, settings.value[w]);
    }
    write_register(TRACE_CTRL, ctrl_word(settings, false, false));
  }

  static uint32_t ctrl_word(const Settings& s, bool arm, bool stop) {
    return (arm ? 1u : 0u) | (stop ? 2u : 0u) | (uint32_t)s.mode << 2 | (s.changes ? 16u : 0u) |
           (uint32_t)s.group << 8;
  }

  // Inputs are held quiet for the settling window after the arm write.
  void arm(const Settings& settings) {
    load(settings);
    quiet_until = std::max(quiet_until, cycle + SETTLE_CYCLES + 1);
    uint64_t at = write_register(TRACE_CTRL, ctrl_word(settings, true, false));
    model.arm(at, settings);
    arms++;
  }

  void stop() {
    hush(8);
    write_register(TRACE_CTRL, ctrl_word(registers, false, true));
    model.stop();
    hush(8);
  }

  void check_status(const char* where) {
    hush(6);
    uint32_t status = read_register(TRACE_STATUS);
    uint32_t expected = model.status(false);
    uint32_t care = 0xFFFFFFFF;
    if (!model.triggered) care &= ~0x1FF0u;
    if (model.stopped_free) care &= ~0x4u;
    CHECK((status & care) == (expected & care), "%s: TRACE_STATUS 0x%08x, expected 0x%08x", where, status,
          expected);
    CHECK(dut->trace_triggered == model.triggered, "%s: trace_triggered %d, expected %d", where,
          dut->trace_triggered, model.triggered);
  }

  void wait_capture_end(int limit) {
    for (int i = 0; i < limit && model.armed; i++) step();
    CHECK(!model.armed, "capture still armed after %d cycles", limit);
  }

  // DUMP
  void start_dump() {
    hush(6);
    received.clear();
    header_cycles.clear();
    dump_pulse = true;
    step();
    model.armed = false;
  }

  // Runs until the dump is over and the FIFO is empty, reading TRACE_STATUS on the way.
  bool finish_dump(int limit) {
    int idle = 0;
    for (int i = 0; i < limit; i++) {
      run(20);
      uint32_t status = read_register(TRACE_STATUS);
      if (!(status & 8) && fifo.empty()) {
        if (++idle >= 2) return true;
      } else {
        idle = 0;
      }
    }
    CHECK(false, "dump did not end within %d status reads", limit);
    return false;
  }

  void compare_words(const std::vector<uint64_t>& expected, const char* where) {
    size_t shown = 0;
    if (verbose && received != expected) {
      for (size_t i = 0; i < std::max(received.size(), expected.size()); i += 10)
        printf("  entry %zu: got %09llx %08llx %08llx %08llx  want %09llx %08llx %08llx %08llx\n", i / 10,
               i < received.size() ? (unsigned long long)received[i] : 0ull,
               i + 1 < received.size() ? (unsigned long long)received[i + 1] : 0ull,
               i + 2 < received.size() ? (unsigned long long)received[i + 2] : 0ull,
               i + 3 < received.size() ? (unsigned long long)received[i + 3] : 0ull,
               i < expected.size() ? (unsigned long long)expected[i] : 0ull,
               i + 1 < expected.size() ? (unsigned long long)expected[i + 1] : 0ull,
               i + 2 < expected.size() ? (unsigned long long)expected[i + 2] : 0ull,
               i + 3 < expected.size() ? (unsigned long long)expected[i + 3] : 0ull);
    }
    CHECK(received.size() == expected.size(), "%s: %zu dump words, expected %zu", where, received.size(),
          expected.size());
    for (size_t i = 0; i < received.size() && i < expected.size(); i++) {
      if (received[i] != expected[i] && shown++ < 4)
        CHECK(false, "%s: dump word %zu is 0x%09llx, expected 0x%09llx", where, i,
              (unsigned long long)received[i], (unsigned long long)expected[i]);
    }
    if (shown > 4) CHECK(false, "%s: %zu dump words differ", where, shown);
  }

  // An input presented in the cycle of the arm write + n sits in the input
  // stage in the n-th cycle after the trace became armed, so its stamp is n.
  // After an arm written during a dump the stamps are checked relative only.
  void check_dump(const char* where) {
    int64_t offset = stamp_offset;
    if (relative_stamps && !model.buffer.empty() && received.size() >= 2) {
      offset = (int64_t)(uint32_t)received[1] - (int64_t)(model.buffer[0].input_cycle - model.arm_cycle);
      CHECK(offset >= 0, "%s: time stamps run ahead of the arm", where);
    }
    if (bug == "expect-stamp") offset++;
    compare_words(model.dump_words(offset), where);
  }

  void dump_and_check(const char* where, int limit = 4000) {
    start_dump();
    finish_dump(limit);
    check_dump(where);
    check_status(where);
  }

  void core_reset(int cycles) {
    model.reset();
    dut->clk_core = 0;
    dut->rst_core_n = 0;
    dut->eval();
    CHECK(!dut->dump_wr_en, "dump_wr_en high in core reset");
    for (int i = 0; i < cycles; i++) {
      step();
      CHECK(!dut->dump_wr_en, "dump_wr_en high in core reset");
    }
    dut->rst_core_n = 1;
    model.reset();
    core_pipe.clear();
  }
};

// CASES
struct Case {
  const char* name;
  std::function<void(Bench&)> body;
};

static Settings immediate(int group, int pre, int post, int count = 0) {
  Settings s;
  s.group = group;
  s.pre = pre;
  s.post = post;
  s.count = count;
  return s;
}

static void expect_trigger_at(Bench& bench, int64_t sequence, const char* where) {
  CHECK(bench.model.trigger_sequence == sequence, "%s: reference model triggers at entry %lld, case wants %lld",
        where, (long long)bench.model.trigger_sequence, (long long)sequence);
}

static void case_registers(Bench& bench) {
  struct Reset {
    int index;
    uint32_t writable;
  };
  std::vector<Reset> listed = {{TRACE_CTRL, 0x0F1C}, {TRACE_POSITION, 0x01FF01FF}, {TRACE_COUNT, 0xFFFF},
                               {TRACE_EVENTS, 0xFFFF}};
  for (int w = 0; w < 7; w++) {
    listed.push_back({TRACE_MASK0 + w, 0xFFFFFFFF});
    listed.push_back({TRACE_VALUE0 + w, 0xFFFFFFFF});
  }

  // reset values
  for (int reg = 0; reg < 64; reg++) {
    uint32_t value = bench.read_register(reg);
    CHECK(value == 0, "register %d reads 0x%08x after reset", reg, value);
  }

  // write and read back, with a long idle gap behind the clock gate
  for (auto& r : listed) {
    for (uint32_t pattern : {0xFFFFFFFFu, 0xA5A5A5A5u, 0x5A5A5A5Au, 0u}) {
      uint32_t written = pattern;
      if (r.index == TRACE_CTRL) written &= ~3u;
      bench.write_register(r.index, written);
      bench.run(bench.random.range(0, 40));
      uint32_t value = bench.read_register(r.index);
      CHECK(value == (written & r.writable), "register %d reads 0x%08x after writing 0x%08x", r.index, value,
            written);
    }
  }
  bench.run(500);
  bench.write_register(TRACE_MASK0 + 3, 0x12345678);
  CHECK(bench.read_register(TRACE_MASK0 + 3) == 0x12345678, "register lost after an idle gap");
  bench.write_register(TRACE_MASK0 + 3, 0);

  // unlisted addresses and the read-only status
  for (int reg = 0; reg < 64; reg++) {
    bool known = false;
    for (auto& r : listed) known |= r.index == reg;
    if (known) continue;
    bench.write_register(reg, reg == TRACE_STATUS ? 0xFFFFFFF0u : 0xFFFFFFFFu);
    uint32_t value = bench.read_register(reg);
    CHECK(value == 0, "unlisted or read-only register %d reads 0x%08x after a write", reg, value);
  }

  // arm and stop read zero while the rest of TRACE_CTRL is kept
  bench.traffic.core_percent = 0;
  bench.traffic.snapshots = false;
  bench.write_register(TRACE_CTRL, 0x0F1D);
  uint32_t ctrl = bench.read_register(TRACE_CTRL);
  CHECK(ctrl == 0x0F1C, "TRACE_CTRL reads 0x%08x after writing arm", ctrl);
  uint32_t status = bench.read_register(TRACE_STATUS);
  CHECK(status == 1, "TRACE_STATUS 0x%08x after arming with nothing stored", status);
  bench.write_register(TRACE_CTRL, 0x0F1E);
  ctrl = bench.read_register(TRACE_CTRL);
  CHECK(ctrl == 0x0F1C, "TRACE_CTRL reads 0x%08x after writing stop", ctrl);
  status = bench.read_register(TRACE_STATUS);
  CHECK(status == 0, "TRACE_STATUS 0x%08x after stop", status);
  CHECK(!bench.dut->trace_triggered, "trace_triggered high after stop without a trigger");
}

static void case_status_fields(Bench& bench) {
  bench.traffic.core_percent = 60;
  Settings s = immediate(6, 3, 4, 2);
  bench.arm(s);
  bench.check_status("armed, empty");
  bench.wait_capture_end(2000);
  bench.check_status("stopped after POST");
  expect_trigger_at(bench, 4, "immediate PRE 3 COUNT 2");
  bench.dump_and_check("status dump");
}

static void case_immediate(Bench& bench) {
  bench.traffic.core_percent = 50;
  for (int count : {0, 1, 3}) {
    Settings s = immediate(6, 0, 20, count);
    bench.arm(s);
    bench.wait_capture_end(5000);
    expect_trigger_at(bench, count > 1 ? count - 1 : 0, "immediate");
    bench.check_status("immediate");
    bench.dump_and_check("immediate");
  }
  // PRE and POST both zero stores exactly the trigger entry
  bench.arm(immediate(2, 0, 0));
  bench.wait_capture_end(2000);
  bench.check_status("immediate PRE 0 POST 0");
  bench.dump_and_check("immediate PRE 0 POST 0");
  CHECK(bench.received.size() == 10, "PRE 0 POST 0 dumped %zu words", bench.received.size());
}

static Settings match_settings(Random& random, int group) {
  Settings s;
  s.group = group;
  s.mode = MODE_MATCH;
  for (int w = 0; w < 7; w++) {
    s.mask[w] = random.word() | (1u << (w * 4 + 4));
    s.value[w] = random.word();
  }
  s.mask[0] &= ~0xFu;  // keep the group tag out of the compare
  return s;
}

// A sample that equals the match value on every masked bit, or misses in one bit of word miss_word.
static Data matching(Random& random, const Settings& s, int miss_word) {
  Data data;
  for (int w = 0; w < 7; w++) data.word[w] = (random.word() & ~s.mask[w]) | (s.value[w] & s.mask[w]);
  if (miss_word >= 0) data.word[miss_word] ^= 1u << (miss_word * 4 + 4);
  return data;
}

// Replaces the core sample of chosen input cycles relative to the arm.
struct Planted {
  std::vector<std::pair<uint64_t, Data>> samples;
  std::vector<std::pair<uint64_t, uint16_t>> events;
};

static void plant(Bench& bench, std::shared_ptr<Planted> planted, bool only) {
  uint64_t arm = bench.arms + 1;
  bench.override_input = [&bench, planted, arm, only](Input& in) {
    if (bench.arms != arm) return;
    uint64_t base = bench.model.arm_cycle;
    if (only) {
      in.core_valid = false;
      in.core_events = 0;
      in.async_events = 0;
    }
    for (auto& p : planted->samples)
      if (bench.cycle == base + p.first) {
        in.core_valid = true;
        in.core = p.second;
      }
    for (auto& p : planted->events)
      if (bench.cycle == base + p.first) {
        in.core_events = p.second & CORE_EVENT_BITS;
        in.async_events = p.second & ASYNC_EVENT_BITS;
      }
  };
}

static void case_match_words(Bench& bench) {
  bench.traffic.core_percent = 0;
  for (int count : {0, 2}) {
    Settings s = match_settings(bench.random, 6);
    s.count = count;
    s.post = 3;
    auto planted = std::make_shared<Planted>();
    uint64_t at = 20;
    for (int w = 0; w < 7; w++) planted->samples.push_back({at++, matching(bench.random, s, w)});
    planted->samples.push_back({at++, matching(bench.random, s, -1)});
    for (int w = 6; w >= 0; w--) planted->samples.push_back({at++, matching(bench.random, s, w)});
    planted->samples.push_back({at + 5, matching(bench.random, s, -1)});
    for (int i = 0; i < 6; i++) planted->samples.push_back({at + 10 + i, bench.random_data(7)});
    plant(bench, planted, true);
    bench.arm(s);
    bench.run(120);
    bench.override_input = nullptr;
    expect_trigger_at(bench, count == 2 ? 15 : 7, "match over seven words");
    bench.check_status("match");
    bench.dump_and_check("match");
  }

  // a zero mask matches every sample but never an event-only entry
  Settings s;
  s.group = 6;
  s.mode = MODE_MATCH;
  s.event_mask = 0x0001;
  s.post = 2;
  auto planted = std::make_shared<Planted>();
  planted->events.push_back({20, 0x0001});
  planted->events.push_back({22, 0x0001});
  planted->samples.push_back({25, bench.random_data(7)});
  planted->samples.push_back({26, bench.random_data(7)});
  planted->samples.push_back({27, bench.random_data(7)});
  planted->samples.push_back({28, bench.random_data(7)});
  plant(bench, planted, true);
  bench.arm(s);
  bench.run(80);
  bench.override_input = nullptr;
  expect_trigger_at(bench, 2, "zero mask");
  bench.check_status("zero mask");
  bench.dump_and_check("zero mask");
}

static void case_event_mode(Bench& bench) {
  bench.traffic.core_percent = 30;
  bench.traffic.event_percent = 10;
  Settings s = immediate(3, 2, 30, 3);
  s.mode = MODE_EVENT;
  s.event_mask = 0x0204;
  bench.arm(s);
  bench.wait_capture_end(20000);
  bench.check_status("event");
  bench.dump_and_check("event");
}

// PRE = 5, COUNT = 2, with events at entries 4, 5, 8 and 10: the hit at entry 4
// does not count, the one at entry 5 does, and entry 8 is the trigger.
static void case_pre_event(Bench& bench) {
  bench.traffic.core_percent = 0;
  Settings s;
  s.group = 6;
  s.mode = MODE_EVENT;
  s.event_mask = 0x0008;
  s.pre = 5;
  s.post = 3;
  s.count = 2;
  auto planted = std::make_shared<Planted>();
  for (int i = 0; i < 4; i++) planted->samples.push_back({(uint64_t)(20 + 2 * i), bench.random_data(7)});
  planted->events.push_back({30, 0x0008});
  planted->events.push_back({31, 0x0008});
  planted->samples.push_back({34, bench.random_data(7)});
  planted->samples.push_back({35, bench.random_data(7)});
  planted->events.push_back({40, 0x0008});
  planted->samples.push_back({41, bench.random_data(7)});
  planted->events.push_back({42, 0x0008});
  planted->samples.push_back({43, bench.random_data(7)});
  planted->samples.push_back({44, bench.random_data(7)});
  plant(bench, planted, true);
  bench.arm(s);
  bench.run(100);
  bench.override_input = nullptr;
  expect_trigger_at(bench, 8, "PRE 5 event at entry 4");
  bench.check_status("PRE 5");
  bench.dump_and_check("PRE 5");

  // immediate mode, the trigger is entry PRE itself
  bench.traffic.core_percent = 50;
  bench.arm(immediate(6, 5, 4));
  bench.wait_capture_end(2000);
  expect_trigger_at(bench, 5, "immediate PRE 5");
  bench.check_status("immediate PRE 5");
  bench.dump_and_check("immediate PRE 5");
}

// COUNT = 2: two event cycles that end in one stored entry are one hit,
// and two event cycles with an entry each are two.
static void case_count_entries(Bench& bench) {
  bench.traffic.core_percent = 0;
  Settings s;
  s.group = 6;
  s.mode = MODE_EVENT;
  s.event_mask = 0x0001;
  s.count = 2;
  s.post = 1;
  auto planted = std::make_shared<Planted>();
  planted->events.push_back({20, 0x0002});
  planted->events.push_back({21, 0x0001 | 0x0004});
  planted->samples.push_back({24, bench.random_data(7)});
  planted->events.push_back({30, 0x0001});
  planted->events.push_back({31, 0x0001});
  planted->samples.push_back({35, bench.random_data(7)});
  plant(bench, planted, true);
  bench.arm(s);
  bench.run(80);
  bench.override_input = nullptr;
  expect_trigger_at(bench, 2, "COUNT 2");
  bench.check_status("COUNT 2");
  bench.dump_and_check("COUNT 2");
}

// Match or event, COUNT = 2: an entry that matches and carries the event is one hit.
static void case_match_or_event(Bench& bench) {
  bench.traffic.core_percent = 0;
  Settings s = match_settings(bench.random, 4);
  s.mode = MODE_EITHER;
  s.event_mask = 0x0100;
  s.count = 2;
  s.post = 2;
  auto planted = std::make_shared<Planted>();
  planted->samples.push_back({20, matching(bench.random, s, -1)});
  planted->events.push_back({20, 0x0100});
  planted->samples.push_back({22, matching(bench.random, s, 2)});
  planted->events.push_back({25, 0x0100});
  planted->samples.push_back({27, bench.random_data(7)});
  planted->samples.push_back({28, bench.random_data(7)});
  planted->samples.push_back({29, bench.random_data(7)});
  plant(bench, planted, true);
  bench.arm(s);
  bench.run(80);
  bench.override_input = nullptr;
  expect_trigger_at(bench, 2, "match or event");
  bench.check_status("match or event");
  bench.dump_and_check("match or event");

  // random traffic in the same mode
  bench.traffic.core_percent = 70;
  bench.traffic.event_percent = 5;
  s.mask[1] = 0x3;  // loose enough to match now and then
  for (int w = 0; w < 7; w++)
    if (w != 1) s.mask[w] = 0;
  s.count = 4;
  s.pre = 10;
  s.post = 40;
  bench.arm(s);
  bench.wait_capture_end(20000);
  bench.check_status("match or event, random");
  bench.dump_and_check("match or event, random");
}

static void case_wrap(Bench& bench) {
  bench.traffic.core_percent = 100;
  bench.traffic.event_percent = 3;
  struct Position {
    int pre, post;
  };
  for (Position p : {Position{200, 311}, Position{400, 300}, Position{511, 511}, Position{0, 511}}) {
    Settings s = immediate(6, p.pre, p.post);
    s.event_mask = 0x0010;
    bench.arm(s);
    bench.wait_capture_end(5000);
    char where[64];
    snprintf(where, sizeof where, "PRE %d POST %d", p.pre, p.post);
    bench.check_status(where);
    bench.dump_and_check(where, 20000);
    CHECK(bench.model.buffer.size() == (size_t)std::min(512, p.pre + p.post + 1), "%s: %zu entries kept", where,
          bench.model.buffer.size());
  }
}

// Writes while armed go to the registers and apply at the next arm only.
static void case_latched(Bench& bench) {
  bench.traffic.core_percent = 40;
  Settings first = immediate(2, 0, 300);
  bench.arm(first);
  bench.run(60);
  Settings second = match_settings(bench.random, 5);
  second.pre = 1;
  second.post = 7;
  second.count = 9;
  second.event_mask = 0x0400;
  second.changes = true;
  for (int w = 0; w < 7; w++) second.mask[w] = w == 3 ? 0x1 : 0;
  bench.write_register(TRACE_POSITION, (uint32_t)second.pre | (uint32_t)second.post << 16);
  bench.write_register(TRACE_COUNT, (uint32_t)second.count);
  bench.write_register(TRACE_EVENTS, second.event_mask);
  for (int w = 0; w < 7; w++) {
    bench.write_register(TRACE_MASK0 + w, second.mask[w]);
    bench.write_register(TRACE_VALUE0 + w, second.value[w]);
  }
  bench.write_register(TRACE_CTRL, Bench::ctrl_word(second, false, false));
  bench.registers = second;
  CHECK(bench.read_register(TRACE_CTRL) == Bench::ctrl_word(second, false, false), "TRACE_CTRL not taken while armed");
  CHECK(bench.read_register(TRACE_POSITION) == ((uint32_t)second.pre | (uint32_t)second.post << 16),
        "TRACE_POSITION not taken while armed");
  bench.traffic.event_percent = 5;
  bench.wait_capture_end(5000);
  bench.check_status("latched settings");
  bench.dump_and_check("latched settings", 8000);

  // No masked event in the second run, which keeps event-only entries out of
  // the changes-only compare (see trace_changes_event_only).
  bench.traffic.repeat_percent = 50;
  bench.traffic.event_bits &= (uint16_t)~second.event_mask;
  bench.arm(second);
  bench.wait_capture_end(40000);
  bench.stop();
  bench.check_status("next arm");
  bench.dump_and_check("next arm", 8000);
}

static void case_arm_stop(Bench& bench) {
  bench.traffic.core_percent = 50;
  // stop wins while idle
  bench.arm(immediate(6, 0, 10));
  bench.wait_capture_end(2000);
  size_t kept = bench.model.buffer.size();
  bench.hush(6);
  bench.write_register(TRACE_CTRL, Bench::ctrl_word(bench.registers, true, true));
  bench.check_status("arm and stop while idle");
  bench.dump_and_check("arm and stop while idle");
  CHECK(bench.model.buffer.size() == kept, "buffer changed");

  // stop wins while armed
  bench.arm(immediate(6, 0, 400));
  bench.run(50);
  bench.hush(8);
  bench.write_register(TRACE_CTRL, Bench::ctrl_word(bench.registers, true, true));
  bench.model.stop();
  bench.hush(8);
  bench.check_status("arm and stop while armed");
  bench.dump_and_check("arm and stop while armed");

  // plain stop, then a second arm that clears the buffer
  bench.arm(immediate(6, 500, 10));
  bench.run(40);
  bench.stop();
  bench.check_status("stop");
  bench.dump_and_check("stop");
  bench.arm(immediate(6, 0, 0));
  bench.hush(20);
  bench.check_status("re-arm");
  bench.dump_and_check("re-arm");
}

// A single matching sample is moved across the cycle of a stop write. Far before
// the stop it is the trigger, far after it is not stored; near the stop it may be
// stored unmarked, and the outcomes must be ordered by offset.
static void case_stop_hit(Bench& bench) {
  bench.traffic.core_percent = 0;
  int previous = 0;
  for (int offset = -6; offset <= 4; offset++) {
    Settings s = match_settings(bench.random, 6);
    s.pre = 3;
    s.post = 20;
    auto planted = std::make_shared<Planted>();
    for (int i = 0; i < 3; i++) planted->samples.push_back({(uint64_t)(20 + i), matching(bench.random, s, i)});
    plant(bench, planted, true);
    bench.arm(s);
    bench.run(40);
    uint64_t stop_at = bench.cycle + 10;
    Data hit = matching(bench.random, s, -1);
    bench.override_input = [&bench, stop_at, offset, hit](Input& in) {
      in.core_valid = bench.cycle == stop_at + offset;
      in.core = hit;
      in.core_events = 0;
      in.async_events = 0;
    };
    bench.run(10);
    bench.write_register(TRACE_CTRL, Bench::ctrl_word(bench.registers, false, true));
    bench.model.stop();
    bench.run(12);
    bench.override_input = nullptr;
    bench.hush(4);
    uint32_t status = bench.read_register(TRACE_STATUS);
    bench.start_dump();
    bench.finish_dump(400);
    size_t entries = bench.received.size() / 10;
    bool marked = entries == 4 && bench.received.size() == 40 && ((bench.received[32] >> 20) & 1);
    int outcome = entries == 3 ? 2 : marked ? 0 : 1;
    printf("  hit at stop %+d: %s, status 0x%08x\n", offset,
           outcome == 0 ? "stored as trigger" : outcome == 1 ? "stored, not marked" : "not stored", status);
    CHECK(entries == 3 || entries == 4, "stop offset %d: %zu entries dumped", offset, entries);
    CHECK(((status >> 1) & 1) == (outcome == 0 ? 1u : 0u), "stop offset %d: triggered bit %u with outcome %d",
          offset, (status >> 1) & 1, outcome);
    CHECK(!(status & 1), "stop offset %d: still armed", offset);
    CHECK(outcome >= previous, "stop offset %d: outcome %d after %d", offset, outcome, previous);
    if (offset <= -4) CHECK(outcome == 0, "stop offset %d: hit well before the stop not marked", offset);
    if (offset >= 3) CHECK(outcome == 2, "stop offset %d: sample after the stop stored", offset);
    previous = outcome;
  }
}

// Every cycle of group 6 holds a sample, so a forced entry always holds one too.
static void case_changes_only(Bench& bench) {
  // samples that differ from the one before in a single bit of one word
  bench.traffic.core_percent = 0;
  Settings planted_settings = immediate(6, 0, 40);
  planted_settings.changes = true;
  auto planted = std::make_shared<Planted>();
  Data data = bench.random_data(7);
  uint64_t at = 20;
  for (int w = 0; w < 7; w++) {
    for (int bit : {0, 31}) {
      planted->samples.push_back({at++, data});
      data.word[w] ^= 1u << bit;
      planted->samples.push_back({at++, data});
      planted->samples.push_back({at++, data});
    }
  }
  plant(bench, planted, true);
  bench.arm(planted_settings);
  bench.run(at + 10);
  bench.override_input = nullptr;
  bench.stop();
  bench.check_status("changes only, single bits");
  bench.dump_and_check("changes only, single bits");
  CHECK(bench.model.buffer.size() == 15, "reference kept %zu entries", bench.model.buffer.size());

  for (int group : {6, 8}) {
    bench.traffic.core_percent = 100;
    bench.traffic.repeat_percent = 70;
    bench.traffic.event_percent = group == 6 ? 4 : 0;
    Settings s = immediate(group, 0, 150);
    s.changes = true;
    s.event_mask = 0x0022;
    bench.arm(s);
    bench.wait_capture_end(20000);
    bench.check_status("changes only");
    bench.dump_and_check("changes only", 8000);
  }
}

// The entry stored before a sample can be an event-only entry with zero data.
static void case_changes_event_only(Bench& bench) {
  bench.traffic.core_percent = 100;
  bench.traffic.repeat_percent = 70;
  bench.traffic.event_percent = 4;
  Settings random_settings = immediate(8, 0, 150);
  random_settings.changes = true;
  random_settings.event_mask = 0x0022;
  bench.arm(random_settings);
  bench.wait_capture_end(20000);
  bench.check_status("changes only, snapshots and events");
  bench.dump_and_check("changes only, snapshots and events", 8000);
  bench.traffic.repeat_percent = 0;
  bench.traffic.event_percent = 0;

  // An event-only entry between two equal samples: the second sample differs
  // from the entry stored before it, which holds zero data.
  bench.traffic.core_percent = 0;
  Settings s = immediate(6, 0, 10);
  s.changes = true;
  s.event_mask = 0x0001;
  Data same = bench.random_data(7);
  auto planted = std::make_shared<Planted>();
  planted->samples.push_back({20, same});
  planted->samples.push_back({21, same});
  planted->events.push_back({23, 0x0001});
  planted->samples.push_back({25, same});
  planted->samples.push_back({26, same});
  planted->samples.push_back({27, Data()});
  planted->samples.push_back({28, bench.random_data(7)});
  plant(bench, planted, true);
  bench.arm(s);
  bench.run(80);
  bench.override_input = nullptr;
  bench.stop();
  bench.check_status("changes only after an event-only entry");
  bench.dump_and_check("changes only after an event-only entry");
}

// Unmasked events gather into the next entry, masked ones store their own.
static void case_events(Bench& bench) {
  bench.traffic.core_percent = 5;
  bench.traffic.event_percent = 30;
  Settings s = immediate(1, 0, 200);
  s.event_mask = 0x0040;
  bench.arm(s);
  bench.wait_capture_end(20000);
  bench.check_status("events");
  bench.dump_and_check("events", 8000);
  int event_only = 0;
  for (auto& e : bench.model.buffer) event_only += e.event_only;
  CHECK(event_only > 5, "only %d event-only entries in the case", event_only);
}

static void case_groups(Bench& bench) {
  bench.traffic.core_percent = 40;
  bench.traffic.event_percent = 4;
  for (int group = 0; group < 16; group++) {
    Settings s = immediate(group, 0, 40);
    s.event_mask = 0x0404;
    bench.arm(s);
    bench.wait_capture_end(8000);
    char where[32];
    snprintf(where, sizeof where, "group %d", group);
    bench.check_status(where);
    bench.dump_and_check(where);
    int samples = 0;
    for (auto& e : bench.model.buffer) samples += !e.event_only;
    bool tapped = group <= 6 || (group >= 8 && group <= 10);
    CHECK(tapped ? samples > 0 : samples == 0, "%s: %d samples in the reference", where, samples);
  }
}

// The core bus is driven whatever the group: groups without a core tap must ignore it.
static void case_stray_core(Bench& bench) {
  bench.traffic.core_percent = 50;
  bench.traffic.event_percent = 4;
  bench.traffic.stray_core = true;
  for (int group : {7, 8, 10, 12, 15}) {
    Settings s = immediate(group, 0, 30);
    s.event_mask = 0x0001;
    bench.arm(s);
    bench.wait_capture_end(8000);
    char where[32];
    snprintf(where, sizeof where, "stray core, group %d", group);
    bench.check_status(where);
    bench.dump_and_check(where);
  }
}

// Samples taken from the arm on: the first entries may be lost while the taps
// follow the new group, and the rest must be a gapless tail.
static void case_settling(Bench& bench) {
  bench.settle_check = false;
  bench.traffic.core_percent = 100;
  Settings s = immediate(6, 0, 60);
  bench.arm(immediate(2, 0, 0));
  bench.wait_capture_end(1000);
  bench.load(s);
  bench.write_register(TRACE_CTRL, Bench::ctrl_word(s, true, false));
  bench.run(120);
  bench.stop();
  bench.hush(10);
  bench.received.clear();
  bench.dump_pulse = true;
  bench.step();
  bench.finish_dump(800);
  size_t entries = bench.received.size() / 10;
  CHECK(entries >= 55 && entries <= 61, "%zu entries after the arm", entries);
  uint32_t first = entries ? (uint32_t)bench.received[1] : 0;
  printf("  first stored time stamp %u\n", first);
  CHECK(first <= (uint32_t)SETTLE_CYCLES, "first time stamp %u", first);
  for (size_t e = 0; e < entries; e++) {
    uint32_t stamp = (uint32_t)bench.received[e * 10 + 1];
    uint32_t before = e ? (uint32_t)bench.received[e * 10 - 9] : stamp - 1;
    CHECK(stamp == before + 1, "entry %zu stamped %u after %u", e, stamp, before);
    CHECK((bench.received[e * 10 + 3] & 0xF) == 6, "entry %zu holds group %llu data", e,
          (unsigned long long)(bench.received[e * 10 + 3] & 0xF));
  }
  bench.model.reset();
  bench.settle_check = true;
}

static void case_dump_framing(Bench& bench) {
  // empty dump after reset, and again after an arm with nothing stored
  bench.dump_and_check("empty after reset");
  CHECK(bench.received.size() == 1, "empty dump gave %zu words", bench.received.size());
  bench.traffic.core_percent = 0;
  bench.traffic.snapshots = false;
  bench.arm(immediate(6, 0, 5));
  bench.hush(30);
  bench.stop();
  bench.dump_and_check("empty after arm");
  CHECK(bench.received.size() == 1, "empty dump gave %zu words", bench.received.size());

  // a dump is repeated unchanged
  bench.traffic.core_percent = 60;
  bench.traffic.snapshots = true;
  bench.traffic.event_percent = 5;
  bench.arm(immediate(9, 0, 25));
  bench.wait_capture_end(4000);
  bench.dump_and_check("first dump");
  bench.dump_and_check("repeated dump");
}

static void case_back_pressure(Bench& bench) {
  bench.traffic.core_percent = 80;
  bench.traffic.event_percent = 3;
  bench.arm(immediate(5, 0, 120));
  bench.wait_capture_end(4000);
  bench.drain_percent = 3;
  bench.dump_and_check("slow drain", 20000);
  bench.drain_percent = 100;

  // dump_full held for long stretches, with TRACE_STATUS read while it is
  bench.start_dump();
  bench.forced_full = true;
  bench.run(30);
  uint32_t status = bench.read_register(TRACE_STATUS);
  CHECK(status == bench.model.status(true), "TRACE_STATUS 0x%08x in a dump, expected 0x%08x", status,
        bench.model.status(true));
  for (int i = 0; i < 40; i++) {
    bench.forced_full = (i % 2) == 0;
    bench.run(bench.forced_full ? bench.random.range(100, 400) : bench.random.range(1, 30));
  }
  bench.forced_full = false;
  bench.finish_dump(4000);
  bench.check_dump("full stretches");
  bench.check_status("full stretches");
}

static void case_dump_while_armed(Bench& bench) {
  bench.traffic.core_percent = 70;
  bench.traffic.event_percent = 3;
  bench.arm(immediate(0, 400, 10));
  bench.run(200);
  bench.dump_and_check("dump while armed");
  // a further request gives the same entries
  bench.dump_and_check("dump after dump while armed");
}

static void case_dump_twice(Bench& bench) {
  bench.traffic.core_percent = 70;
  bench.arm(immediate(6, 0, 60));
  bench.wait_capture_end(4000);
  bench.drain_percent = 20;
  bench.start_dump();
  bench.run(200);
  bench.dump_pulse = true;
  bench.step();
  bench.run(300);
  bench.dump_pulse = true;
  bench.step();
  bench.finish_dump(4000);
  bench.drain_percent = 100;
  bench.check_dump("request during a dump");
  bench.check_status("request during a dump");
}

// A stop or an arm mid-dump ends it after the packet in progress with a closing header.
static void case_dump_cut(Bench& bench, bool arm) {
  bench.traffic.core_percent = 70;
  bench.traffic.event_percent = 2;
  bench.arm(immediate(6, 0, 80));
  bench.wait_capture_end(4000);
  std::vector<uint64_t> full = bench.model.dump_words(bench.stamp_offset);

  bench.drain_percent = 30;
  bench.start_dump();
  bench.run(250 + bench.random.range(0, 20));
  size_t headers = bench.header_cycles.size();
  Settings next = immediate(6, 0, 10);
  if (arm) {
    bench.load(next);
    bench.quiet = true;
    headers = bench.header_cycles.size();
  }
  uint64_t at = bench.write_register(TRACE_CTRL, Bench::ctrl_word(arm ? next : bench.registers, arm, !arm));
  if (!arm) bench.model.stop();
  bench.finish_dump(4000);
  bench.drain_percent = 100;

  const char* where = arm ? "arm during a dump" : "stop during a dump";
  size_t words = bench.received.size();
  CHECK(words >= 1 && words % 10 == 1, "%s: %zu words", where, words);
  size_t packets = words / 10;
  CHECK(packets >= headers && packets <= headers + 1, "%s: %zu packets completed, %zu headers before the write", where,
        packets, headers);
  for (size_t i = 0; i + 1 < words && i < full.size(); i++)
    CHECK(bench.received[i] == full[i], "%s: word %zu is 0x%09llx, expected 0x%09llx", where, i,
          (unsigned long long)bench.received[i], (unsigned long long)full[i]);
  if (words) {
    uint64_t closing = bench.received.back();
    printf("  %s: closing word 0x%09llx after %zu packets\n", where, (unsigned long long)closing, packets);
    CHECK((closing >> 30) == 7, "%s: closing word 0x%09llx lacks bits 32, 31 and 30", where,
          (unsigned long long)closing);
  }
  if (bench.header_cycles.size() > headers + 1) {
    uint64_t late = bench.header_cycles[headers + 1];
    CHECK(late >= at, "%s: header order", where);
  }

  if (arm) {
    // the arm takes effect once the dump has closed; its stamps are checked relative
    bench.relative_stamps = true;
    uint32_t status = bench.read_register(TRACE_STATUS);
    CHECK((status & 9) == 1, "%s: TRACE_STATUS 0x%08x after the dump closed", where, status);
    bench.model.arm(bench.cycle, next);
    bench.arms++;
    bench.hush(SETTLE_CYCLES);
    bench.quiet = false;
    bench.wait_capture_end(4000);
    bench.check_status(where);
    bench.dump_and_check(where);
    bench.relative_stamps = false;
  } else {
    bench.check_status(where);
    bench.dump_and_check("full dump after the stop");
  }
}

static void case_usb_reset(Bench& bench) {
  bench.traffic.core_percent = 70;
  bench.arm(immediate(6, 0, 100));
  bench.wait_capture_end(4000);

  bench.drain_percent = 25;
  bench.start_dump();
  bench.run(150);
  bench.usb_reset = true;
  bench.write_fence = bench.cycle + 1;
  bench.writes_after_fence = 0;
  bench.run(40);
  CHECK(bench.writes_after_fence == 0, "%llu dump words written after the USB reset",
        (unsigned long long)bench.writes_after_fence);
  bench.usb_reset = false;
  bench.write_fence = UINT64_MAX;
  bench.run(50);
  bench.drain_percent = 100;
  bench.check_status("USB reset during a dump");
  bench.dump_and_check("dump after the USB reset");

  // capture goes on through a USB reset
  bench.arm(immediate(8, 0, 40));
  bench.run(100);
  bench.usb_reset = true;
  bench.run(60);
  bench.usb_reset = false;
  bench.wait_capture_end(4000);
  bench.check_status("USB reset during capture");
  bench.dump_and_check("USB reset during capture");
}

static void check_reset_state(Bench& bench, const char* where) {
  bench.traffic.core_percent = 0;
  bench.traffic.event_percent = 0;
  bench.traffic.snapshots = false;
  // an access in the first cycle after the reset
  bench.write_register(TRACE_COUNT, 0x1234);
  CHECK(bench.read_register(TRACE_COUNT) == 0x1234, "%s: write in the first cycle after reset lost", where);
  bench.write_register(TRACE_COUNT, 0);
  const int registers[] = {TRACE_CTRL,  TRACE_STATUS,     TRACE_POSITION, TRACE_EVENTS,
                           TRACE_MASK0, TRACE_MASK0 + 6, TRACE_VALUE0,   TRACE_VALUE0 + 6};
  for (int reg : registers) {
    uint32_t value = bench.read_register(reg);
    CHECK(value == 0, "%s: register %d reads 0x%08x", where, reg, value);
  }
  CHECK(!bench.dut->trace_triggered, "%s: trace_triggered high", where);
  bench.dump_and_check(where);
  CHECK(bench.received.size() == 1, "%s: dump after reset gave %zu words", where, bench.received.size());
  bench.traffic.snapshots = true;
}

static void case_core_reset(Bench& bench) {
  for (int round = 0; round < 2; round++) {
    bench.traffic.core_percent = 60;
    bench.traffic.event_percent = 5;
    Settings s = immediate(6, 5, 300);
    s.mode = MODE_MATCH;
    s.mask[2] = 0xFF;
    s.value[2] = 0x42;
    s.event_mask = 0x0001;
    bench.arm(s);
    bench.run(150);
    bench.core_reset(round == 0 ? 1 : 7);
    check_reset_state(bench, "core reset during capture");
  }

  // during a dump, with the FIFO draining slowly
  bench.traffic.core_percent = 80;
  bench.arm(immediate(6, 0, 120));
  bench.wait_capture_end(4000);
  bench.drain_percent = 20;
  bench.start_dump();
  bench.run(300);
  bench.core_reset(3);
  bench.fifo.clear();
  bench.drain_percent = 100;
  size_t before = bench.received.size();
  bench.run(50);
  CHECK(bench.received.size() == before, "dump words after a core reset");
  check_reset_state(bench, "core reset during a dump");
}

static const std::vector<Case> cases = {
    {"trace_registers", case_registers},
    {"trace_status", case_status_fields},
    {"trace_immediate", case_immediate},
    {"trace_match", case_match_words},
    {"trace_event", case_event_mode},
    {"trace_pre_event", case_pre_event},
    {"trace_count_entries", case_count_entries},
    {"trace_match_or_event", case_match_or_event},
    {"trace_wrap", case_wrap},
    {"trace_latched", case_latched},
    {"trace_arm_stop", case_arm_stop},
    {"trace_stop_hit", case_stop_hit},
    {"trace_changes_only", case_changes_only},
    {"trace_changes_event_only", case_changes_event_only},
    {"trace_events", case_events},
    {"trace_groups", case_groups},
    {"trace_stray_core", case_stray_core},
    {"trace_settling", case_settling},
    {"trace_dump_framing", case_dump_framing},
    {"trace_back_pressure", case_back_pressure},
    {"trace_dump_while_armed", case_dump_while_armed},
    {"trace_dump_twice", case_dump_twice},
    {"trace_dump_stop", [](Bench& b) { case_dump_cut(b, false); }},
    {"trace_dump_arm", [](Bench& b) { case_dump_cut(b, true); }},
    {"trace_usb_reset", case_usb_reset},
    {"trace_core_reset", case_core_reset},
};

int main(int argc, char** argv) {
  std::vector<std::string> selected;
  uint64_t seed = 1;
  int seeds = 1;
  std::string coverage;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--list") {
      for (auto& c : cases) printf("%s\n", c.name);
      return 0;
    } else if (arg == "--verbose") {
      verbose = true;
    } else if (arg == "--bug" && i + 1 < argc) {
      bug = argv[++i];
    } else if (arg == "--seed" && i + 1 < argc) {
      seed = strtoull(argv[++i], nullptr, 0);
    } else if (arg == "--coverage" && i + 1 < argc) {
      coverage = argv[++i];
    } else if (arg == "--seeds" && i + 1 < argc) {
      seeds = atoi(argv[++i]);
    } else if (arg.rfind("+", 0) == 0) {
      continue;
    } else {
      selected.push_back(arg);
    }
  }

  int passed = 0, failed = 0;
  uint64_t cycles = 0;
  for (auto& c : cases) {
    if (!selected.empty() && std::find(selected.begin(), selected.end(), c.name) == selected.end()) continue;
    failures = 0;
    first_failure.clear();
    printf("case %s\n", c.name);
    uint64_t case_cycles = 0;
    for (int round = 0; round < seeds && failures == 0; round++) {
      Bench bench((seed + round) ^ std::hash<std::string>()(c.name));
      c.body(bench);
      case_cycles += bench.cycle;
#if VM_COVERAGE
      if (!coverage.empty())
        bench.context->coveragep()->write((coverage + "/" + c.name + "_" + std::to_string(round) + ".dat").c_str());
#endif
    }
    cycles += case_cycles;
    if (failures == 0) {
      passed++;
      printf("PASS %s (%llu cycles)\n", c.name, (unsigned long long)case_cycles);
    } else {
      failed++;
      printf("FAIL %s: %d checks, first: %s\n", c.name, failures, first_failure.c_str());
    }
    fflush(stdout);
  }
  if (passed + failed == 0) {
    printf("FAIL no_case: nothing selected\n");
    failed = 1;
  }
  printf("%llu cycles in all\n", (unsigned long long)cycles);
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
