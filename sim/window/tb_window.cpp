#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vtb_window_top.h"
#include "checks.h"
#include "pattern.h"
#include "sdram_model.h"
#include "verilated.h"

#ifndef WINDOW_V
#error WINDOW_V must match the V parameter of the model
#endif
#ifndef WINDOW_M
#error WINDOW_M must match the M parameter of the model
#endif

namespace {

constexpr int V = WINDOW_V;
constexpr int M = WINDOW_M;
constexpr int kSlots = 3;
constexpr int kGeneration = 5;
constexpr uint64_t kSdramPeriod = 7500;    // ps, 133.33 MHz
constexpr uint64_t kCorePeriod = 20000;    // ps, 50 MHz
constexpr uint64_t kCorePhase = 3100;      // keeps the two clocks' edges apart
constexpr int kRestartHold = 16;
constexpr uint64_t kStallLimit = 40000;    // clk_core cycles without progress
constexpr int kQueueDepth = 8;             // event queue of the field memory
constexpr uint64_t kHoldAfterFull = 100;   // clk_sdram cycles the done report waits behind a full queue

const std::vector<std::string> kCheckNames = {
    "core read",      "ram write",    "unfilled slot", "refill rule",    "line in use",
    "lines written step", "lines written early", "restart hold", "event order", "field commit",
    "sdram map",      "sdram protocol", "capture fifo", "deadlock",       "finish",
    "done sees zero", "values seen",    "lowest hold",  "refill gate",  "lines written rate"};

const std::vector<std::string> kBugs = {
    "read-ram-off", "early-start",   "corrupt-write", "release-ahead", "lines-jump",
    "counter-ahead", "restart-glitch", "drop-event",   "drop-last-word", "bank-swap",
    "skip-active",  "unfill-claim",  "small-fifo",    "short-limit",   "hold-release",
    "written-late", "lowest-double-step", "lowest-late", "gate-low", "fast-count"};

int floor_div(int value, int divisor) { return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor); }

// OPTIONS
struct Options {
  int fields = 4;
  int width = 64;
  int height = 40;
  int blank_lines = 5;
  int line_period = 160;        // clk_sdram cycles per video line
  unsigned seed = 1;
  std::string reader = "normal";
  bool row_release = false;     // lowest needed moves only at block-row boundaries
  bool row_ready = false;       // a row waits for whole block rows of the references
  bool keep_roles = false;      // a field keeps its window slot from command to command
  int read_latency = 5;
  int expect_deadlock_row = -1;
  std::string bug;
  uint64_t limit = 0;           // clk_sdram cycles, derived when zero
  bool verbose = false;
  bool core_sweep = false;      // clk_core period swept from 2.0 to 3.0 clk_sdram periods
  int written_delay = 0;        // extra clk_core cycles on the lines written crossing
  int lowest_delay = 0;         // extra clk_sdram cycles on the lowest needed crossing
  bool skew = false;            // changed bits of both crossings may land one edge late
  int hold_row0 = 0;            // clk_core cycles row 0 is held, zero for the reader's own time
  bool check_rate = false;      // lines written changes at most once per clk_core period
  int event_hold = -1;          // field start from which the event path is held
  std::string expect_fail;      // check that must fail, every other must pass
  std::string allow_fail;       // check whose failure follows from the expected one
};

void usage() {
  std::printf(
      "tb_window [--fields N] [--width W] [--height H] [--blank-lines N] [--line-period CYCLES]\n"
      "          [--seed S] [--reader normal|slow|fast|mixed] [--release line|row] [--ready line|row]\n"
      "          [--roles rotate|keep] [--read-latency N] [--expect-deadlock-row K]\n"
      "          [--limit CYCLES] [--bug NAME] [--verbose] [--list-checks] [--list-bugs]\n"
      "          [--core-sweep] [--written-delay N] [--lowest-delay N] [--skew] [--hold-row0 CYCLES]\n"
      "          [--check-rate] [--event-hold FIELD]\n"
      "          [--expect-fail CHECK] [--allow-fail CHECK]\n");
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "missing value after %s\n", option.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (option == "--fields") options.fields = std::stoi(value());
    else if (option == "--width") options.width = std::stoi(value());
    else if (option == "--height") options.height = std::stoi(value());
    else if (option == "--blank-lines") options.blank_lines = std::stoi(value());
    else if (option == "--line-period") options.line_period = std::stoi(value());
    else if (option == "--seed") options.seed = std::stoul(value());
    else if (option == "--reader") options.reader = value();
    else if (option == "--release") options.row_release = value() == "row";
    else if (option == "--ready") options.row_ready = value() == "row";
    else if (option == "--roles") options.keep_roles = value() == "keep";
    else if (option == "--read-latency") options.read_latency = std::stoi(value());
    else if (option == "--expect-deadlock-row") options.expect_deadlock_row = std::stoi(value());
    else if (option == "--limit") options.limit = std::stoull(value());
    else if (option == "--bug") options.bug = value();
    else if (option == "--verbose") options.verbose = true;
    else if (option == "--core-sweep") options.core_sweep = true;
    else if (option == "--written-delay") options.written_delay = std::stoi(value());
    else if (option == "--lowest-delay") options.lowest_delay = std::stoi(value());
    else if (option == "--skew") options.skew = true;
    else if (option == "--hold-row0") options.hold_row0 = std::stoi(value());
    else if (option == "--check-rate") options.check_rate = true;
    else if (option == "--event-hold") options.event_hold = std::stoi(value());
    else if (option == "--expect-fail") options.expect_fail = value();
    else if (option == "--allow-fail") options.allow_fail = value();
    else if (option == "--list-checks") {
      for (const auto& name : kCheckNames) std::printf("%s\n", name.c_str());
      std::exit(0);
    } else if (option == "--list-bugs") {
      for (const auto& name : kBugs) std::printf("%s\n", name.c_str());
      std::exit(0);
    } else {
      usage();
      return false;
    }
  }
  if (!options.bug.empty() && std::find(kBugs.begin(), kBugs.end(), options.bug) == kBugs.end()) {
    std::fprintf(stderr, "unknown bug %s\n", options.bug.c_str());
    return false;
  }
  if (options.written_delay < 0 || options.written_delay > 31 || options.lowest_delay < 0 ||
      options.lowest_delay > 31) {
    std::fprintf(stderr, "crossing delays run from 0 to 31 cycles\n");
    return false;
  }
  // faults that work through the crossing options
  if (options.bug == "written-late") options.written_delay = 10;
  if (options.bug == "lowest-late") options.lowest_delay = 30;
  if (options.bug == "lowest-double-step") options.skew = true;
  if (options.bug == "fast-count") options.check_rate = true;

  for (const std::string& name : {options.expect_fail, options.allow_fail})
    if (!name.empty() && std::find(kCheckNames.begin(), kCheckNames.end(), name) == kCheckNames.end()) {
      std::fprintf(stderr, "unknown check %s\n", name.c_str());
      return false;
    }
  if (options.reader != "normal" && options.reader != "slow" && options.reader != "fast" && options.reader != "mixed") {
    std::fprintf(stderr, "unknown reader %s\n", options.reader.c_str());
    return false;
  }
  if (options.fields < 1 || options.fields > 16 || options.width % 8 || options.width < 8 ||
      options.width > 1020 || options.height < 2 || options.height > 255) {
    std::fprintf(stderr, "unsupported field size or count\n");
    return false;
  }
  return true;
}

std::vector<std::string> enabled_checks(const Options& options) {
  std::vector<std::string> names;
  for (const auto& name : kCheckNames)
    if ((name != "refill gate" || options.hold_row0 > 0) && (name != "lines written rate" || options.check_rate))
      names.push_back(name);
  return names;
}

// Values a counter bus held, with the time each one appeared
class BusHistory {
 public:
  void record(uint64_t time, uint64_t bus) {
    if (!changes_.empty() && changes_.back().second == bus) return;
    changes_.push_back({time, bus});
    while (changes_.size() > 2 && changes_[1].first + kKeep < time) changes_.pop_front();
  }

  // true when the slot's field held value at some time from since on
  bool held(int slot, uint32_t value, uint64_t since) const {
    for (size_t k = 0; k < changes_.size(); k++) {
      uint64_t end = k + 1 < changes_.size() ? changes_[k + 1].first : UINT64_MAX;
      if (end > since && counter_field(changes_[k].second, slot) == value) return true;
    }
    return false;
  }

 private:
  static constexpr uint64_t kKeep = 4000000;   // ps
  std::deque<std::pair<uint64_t, uint64_t>> changes_;
};

// TESTBENCH
class Testbench {
 public:
  explicit Testbench(const Options& options);
  ~Testbench() { delete top_; }
  bool run();

 private:
  enum class State { Idle, Change, Command, WaitDone, WaitRow, Match, Advance, Finished };
  enum Role { Current = 0, Reference1 = 1, Reference2 = 2 };

  struct Assignment {
    int field = -1;
    bool filled = false;
    bool current = false;
  };

  struct CaptureEvent {
    int kind;
    int field;
  };

  // clock edges
  void sdram_edge();
  void core_edge();

  // clk_sdram side
  void build_capture_schedule(uint64_t start);
  void capture_fifo_edge();
  void window_command_edge();
  void line_write_edge();
  void lines_written_edge();
  void event_edge();
  void check_event(uint32_t word);
  void event_hold_edge();
  void check_done_place(uint32_t word);
  int infer_line(int ram, int source_line) const;
  bool line_present(int slot, int line, int field, std::string& message) const;

  // clk_core side
  void core_step();
  void core_event(uint32_t word);
  uint32_t core_lines_written(int slot) const;
  int current_threshold(int row) const { return 8 * row + 24; }
  int reference_threshold(int row) const;
  int reference_lowest(int row) const;
  int lowest_for(int slot, int row) const;
  bool row_ready(int row, std::string& missing) const;
  void read_row(int row, const char* when);
  void check_gate();
  uint64_t window_command_word() const;
  std::string window_state() const;
  void deadlock(const std::string& reason);

  Options options_;
  Checks checks_;
  SdramModel sdram_;
  VerilatedContext context_;
  Vtb_window_top* top_;
  std::mt19937 random_;

  int words_per_line_;
  int block_rows_;
  int last_line_;
  uint64_t sdram_cycle_ = 0;
  uint64_t core_cycle_ = 0;
  uint64_t limit_ = 0;
  bool stop_ = false;

  // capture source
  std::vector<std::pair<uint64_t, uint64_t>> schedule_;
  size_t schedule_next_ = 0;
  bool capture_started_ = false;
  uint64_t capture_end_ = 0;
  std::deque<std::pair<uint64_t, uint64_t>> fifo_;
  size_t fifo_depth_ = 2048;
  bool fifo_presented_ = false;

  // clk_sdram side view
  std::vector<CaptureEvent> expected_events_;
  size_t next_event_ = 0;
  int accepted_field_events_ = 0;
  std::vector<int> field_ring_;
  int ring_field_[8];
  Assignment assignment_[kSlots];
  Assignment previous_[kSlots];
  bool restart_ = false;
  bool done_presented_ = false;
  int zero_run_ = 0;
  int zero_longest_ = 0;           // longest zero run since the command
  uint64_t restart_time_ = 0;      // ps, first cycle of zero lines written after the command
  int commands_ = 0;
  uint32_t last_gray_[kSlots] = {0, 0, 0};
  uint32_t rule_limit_[kSlots] = {0, 0, 0};
  uint32_t old_rule_limit_[kSlots] = {0, 0, 0};
  uint64_t writes_ = 0;
  uint64_t ambiguous_writes_ = 0;
  uint64_t draining_writes_ = 0;
  int closest_ = 1 << 20;          // fewest lines between a write and the release limit
  int counter_changes_ = 0;
  std::vector<uint32_t> shadow_;

  // clk_core side, the core emulator
  State state_ = State::Idle;
  std::deque<int> start_queue_;
  std::vector<int> core_ring_;
  int starts_taken_ = 0;
  int estimated_ = 0;
  int field_ = -1;
  int role_slot_[kSlots] = {0, 1, 2};
  int slot_field_[kSlots] = {-1, -1, -1};
  bool slot_filled_[kSlots] = {false, false, false};
  uint32_t lowest_[kSlots] = {0, 0, 0};
  uint32_t target_[kSlots] = {0, 0, 0};
  int row_ = 0;
  int countdown_ = 0;
  int shortest_match_ = 0;
  int longest_match_ = 0;
  bool done_seen_ = false;
  bool command_valid_ = false;
  uint64_t command_word_ = 0;
  uint64_t stall_ = 0;
  uint32_t last_seen_[kSlots] = {0, 0, 0};
  uint64_t wait_cycles_ = 0;
  uint64_t reference_wait_ = 0;    // waits where only a reference slot was short
  uint64_t longest_wait_ = 0;
  uint64_t this_wait_ = 0;
  int rows_done_ = 0;
  bool deadlocked_ = false;
  bool lowest_jump_ = false;       // row 0 jump made, command not yet at the field memory
  int deadlock_row_ = -1;
  int deadlock_field_ = -1;

  // crossings
  BusHistory written_history_;
  BusHistory lowest_history_;
  uint64_t core_period_ = kCorePeriod;
  uint64_t written_bits_ = 0;      // late-bit masks for the next edge
  uint64_t lowest_bits_ = 0;
  uint64_t last_change_[kSlots] = {0, 0, 0};   // ps
  void check_seen(const BusHistory& history, uint64_t bus, uint64_t window, const char* name);
  std::deque<std::pair<uint32_t, uint64_t>> sent_;   // event words on their way to the core, with the cycle sent

  // event hold
  bool hold_events_ = false;
  uint64_t hold_start_ = 0;
  uint64_t hold_limit_ = 0;
  uint64_t full_at_done_ = 0;      // first cycle with the queue full and a done report waiting
  int words_after_full_ = -1;      // queue words taken since then, -1 when not counting
  bool done_after_hold_ = false;
};

Testbench::Testbench(const Options& options)
    : options_(options),
      checks_(enabled_checks(options)),
      sdram_(checks_, options.fields, options.width, options.height, options.read_latency),
      top_(new Vtb_window_top{&context_}),
      random_(options.seed) {
  words_per_line_ = options_.width / 4;
  block_rows_ = (options_.height + 7) / 8;
  last_line_ = 8 * block_rows_ + V;
  options_.line_period = std::max(options_.line_period, 7 * words_per_line_ + 20);
  shadow_.assign(kSlots * M * words_per_line_, 0);
  for (int& field : ring_field_) field = -1;
  field_ring_.assign(options_.fields, -1);
  for (int field = 0; field < options_.fields; field++) {
    expected_events_.push_back({1, field});
    expected_events_.push_back({3, field});
  }

  // SELFTEST FAULTS IN THE MODELS
  if (options_.bug == "bank-swap") sdram_.bank_swap_write = 50;
  if (options_.bug == "skip-active") sdram_.skip_active = 20;
  if (options_.bug == "drop-last-word") sdram_.drop_last_word = true;
  if (options_.bug == "small-fifo") fifo_depth_ = 8;

  // Matching cycles per block row, scaled from 250 to 420 against the 480 clk_core
  // cycles that eight lines take to arrive at a line period of 160 clk_sdram cycles
  int row_cycles = 3 * options_.line_period;
  shortest_match_ = row_cycles * 250 / 480;
  longest_match_ = row_cycles * 420 / 480;
  if (options_.reader == "slow") shortest_match_ = row_cycles * 700 / 480, longest_match_ = row_cycles * 1100 / 480;
  if (options_.reader == "fast") shortest_match_ = 1, longest_match_ = 24;
  if (options_.reader == "mixed") shortest_match_ = 1, longest_match_ = row_cycles * 1100 / 480;
  uint64_t field_cycles = uint64_t(options_.height + options_.blank_lines) * options_.line_period;
  limit_ = options_.limit ? options_.limit
                          : 60000 + 4 * options_.fields * field_cycles +
                                uint64_t(options_.fields) * block_rows_ * (longest_match_ + 300) * 8;
  if (options_.bug == "short-limit") limit_ = 20000;
  hold_limit_ = 6 * field_cycles;
}

// CAPTURE SOURCE
void Testbench::build_capture_schedule(uint64_t start) {
  uint64_t base = start;
  for (int field = 0; field < options_.fields; field++) {
    uint64_t start_word = (1ull << 32) | ((field & 1ull) << 10) | (uint64_t(kGeneration) << 11) |
                          (field == 0 ? 1ull << 15 : 0);
    schedule_.push_back({base, start_word});
    for (int line = 0; line < options_.height; line++) {
      uint64_t line_start = base + uint64_t(line + 1) * options_.line_period;
      // The small-FIFO fault also delivers each line in one burst
      int spacing = options_.bug == "small-fifo" ? 0 : 7;
      schedule_.push_back({line_start, (2ull << 32) | line});
      for (int word = 0; word < words_per_line_; word++)
        schedule_.push_back({line_start + 4 + spacing * word, encode_tag(field, line, word)});
      schedule_.push_back({line_start + 6 + spacing * words_per_line_, (3ull << 32) | line});
    }
    schedule_.push_back({base + uint64_t(options_.height + 1) * options_.line_period + 10, (5ull << 32) | 1});
    base += uint64_t(options_.height + options_.blank_lines) * options_.line_period;
  }
  capture_end_ = base;
  capture_started_ = true;
}

void Testbench::capture_fifo_edge() {
  if (top_->capture_rd_en && fifo_presented_) fifo_.pop_front();

  while (schedule_next_ < schedule_.size() && schedule_[schedule_next_].first <= sdram_cycle_) {
    if (fifo_.size() >= fifo_depth_) {
      checks_.fail("capture fifo", sdram_cycle_, "capture FIFO full, the field writer does not keep up");
    } else {
      checks_.pass("capture fifo");
      fifo_.push_back({schedule_[schedule_next_].second, sdram_cycle_ + 3});
    }
    schedule_next_++;
  }
}

// WINDOW COMMAND AT THE FIELD MEMORY PORT
void Testbench::window_command_edge() {
  if (!top_->window_cmd_valid) return;
  uint64_t word = top_->window_cmd;
  if (restart_) checks_.fail("event order", sdram_cycle_, "window command before the last one was reported done");

  commands_++;
  lowest_jump_ = false;
  for (int slot = 0; slot < kSlots; slot++) {
    uint32_t seen = from_gray(counter_field(top_->lowest_needed_port, slot));
    if (seen != lowest_[slot]) {
      char text[160];
      std::snprintf(text, sizeof text, "window command %d arrives with lowest needed %u in slot %d, row 0 value %u",
                    commands_, seen, slot, lowest_[slot]);
      checks_.fail("lowest hold", sdram_cycle_, text);
    } else {
      checks_.pass("lowest hold");
    }
  }
  bool claimed = false;
  for (int slot = 0; slot < kSlots; slot++) {
    previous_[slot] = assignment_[slot];
    old_rule_limit_[slot] = rule_limit_[slot];
    rule_limit_[slot] = from_gray(counter_field(top_->lowest_needed_port, slot));
    int bits = (word >> (8 * slot)) & 0x1F;
    Assignment& assignment = assignment_[slot];
    assignment.current = (bits >> 3) & 1;
    assignment.filled = (bits >> 4) & 1;
    assignment.field = assignment.filled ? ring_field_[bits & 7] : -1;
    if (options_.bug == "unfill-claim" && assignment.filled && !assignment.current && !claimed) {
      assignment.filled = false;
      claimed = true;
    }
  }
  restart_ = true;
  done_presented_ = false;
  zero_run_ = 0;
  zero_longest_ = 0;
  restart_time_ = 0;
  if (options_.verbose)
    std::printf("sdram %llu: window command %d, fields %d %d %d\n", (unsigned long long)sdram_cycle_, commands_,
                assignment_[0].field, assignment_[1].field, assignment_[2].field);
}

// LINE RAM WRITES
int Testbench::infer_line(int ram, int source_line) const {
  for (int line = -V - 1; line <= last_line_; line++)
    if (modulo(line, M) == ram && clamp_line(line, options_.height) == source_line) return line;
  return INT32_MIN;
}

void Testbench::line_write_edge() {
  if (!top_->lw_en) return;
  int ram_index = top_->lw_ram;
  int address = top_->lw_addr;
  uint32_t data = top_->lw_data;
  if (options_.bug == "corrupt-write" && writes_ == 100) data ^= 0x00000100;
  writes_++;

  char text[256];
  if (ram_index >= kSlots * M || address >= words_per_line_) {
    std::snprintf(text, sizeof text, "write to RAM %d word %d is outside the window", ram_index, address);
    checks_.fail("ram write", sdram_cycle_, text);
    return;
  }
  int slot = ram_index / M;
  int ram = ram_index % M;
  uint32_t& stored = shadow_[(slot * M + ram) * words_per_line_ + address];
  stored = data;

  Tag tag;
  if (!decode_tag(data, options_.fields, tag) || tag.word != address || tag.line >= options_.height) {
    std::snprintf(text, sizeof text, "slot %d RAM %d word %d written with 0x%08x, not the pixel word of any line",
                  slot, ram, address, data);
    checks_.fail("ram write", sdram_cycle_, text);
    return;
  }

  const Assignment& now = assignment_[slot];
  const Assignment& before = previous_[slot];
  bool new_field = now.filled && tag.field == now.field;
  bool old_field = restart_ && before.filled && tag.field == before.field;
  if (!new_field && !old_field) {
    if (!now.filled) {
      std::snprintf(text, sizeof text, "slot %d is not filled but RAM %d word %d gets field %d line %d", slot, ram,
                    address, tag.field, tag.line);
      checks_.fail("unfilled slot", sdram_cycle_, text);
    } else {
      std::snprintf(text, sizeof text, "slot %d holds field %d but RAM %d word %d gets field %d line %d", slot,
                    now.field, ram, address, tag.field, tag.line);
      checks_.fail("ram write", sdram_cycle_, text);
    }
    return;
  }
  checks_.pass("unfilled slot");

  int line = infer_line(ram, tag.line);
  if (line == INT32_MIN) {
    std::snprintf(text, sizeof text, "slot %d RAM %d gets field %d line %d, which no window line maps there", slot, ram,
                  tag.field, tag.line);
    checks_.fail("ram write", sdram_cycle_, text);
    return;
  }
  checks_.pass("ram write");

  // Lines written after the command are checked against the release rule. A write
  // of the slot's previous field before the done report is draining the old fill.
  if (new_field && old_field) {
    ambiguous_writes_++;
    return;
  }
  uint32_t limit = new_field ? rule_limit_[slot] : old_rule_limit_[slot];
  if (old_field) draining_writes_++;
  if (line + 16 >= int(limit) + M) {
    std::snprintf(text, sizeof text, "slot %d line %d (RAM %d) written while lowest needed is %u (line %d)", slot, line,
                  ram, limit, int(limit) - 16);
    checks_.fail("refill rule", sdram_cycle_, text);
  } else {
    checks_.pass("refill rule");
    if (new_field) closest_ = std::min(closest_, int(limit) + M - 17 - line);
  }
  if (new_field && state_ != State::Idle && slot_field_[slot] == now.field) {
    if (line + 16 >= int(lowest_[slot]) + M) {
      std::snprintf(text, sizeof text,
                    "slot %d line %d overwrites RAM %d while the core holds lowest needed %u (line %d), row %d", slot,
                    line, ram, lowest_[slot], int(lowest_[slot]) - 16, row_);
      checks_.fail("line in use", sdram_cycle_, text);
    } else {
      checks_.pass("line in use");
    }
  }
}

bool Testbench::line_present(int slot, int line, int field, std::string& message) const {
  int ram = modulo(line, M);
  int source = clamp_line(line, options_.height);
  for (int word = 0; word < words_per_line_; word++) {
    uint32_t data = shadow_[(slot * M + ram) * words_per_line_ + word];
    if (data != encode_tag(field, source, word)) {
      Tag tag;
      char text[200];
      if (decode_tag(data, options_.fields, tag))
        std::snprintf(text, sizeof text, "RAM %d word %d holds field %d line %d word %d, expected field %d line %d",
                      ram, word, tag.field, tag.line, tag.word, field, source);
      else
        std::snprintf(text, sizeof text, "RAM %d word %d holds 0x%08x, expected field %d line %d", ram, word, data,
                      field, source);
      message = text;
      return false;
    }
  }
  return true;
}

// LINES WRITTEN AT THE FIELD MEMORY PORT
void Testbench::lines_written_edge() {
  uint64_t bus = top_->lines_written_gray;
  bool all_zero = true;
  for (int slot = 0; slot < kSlots; slot++) {
    uint32_t gray = counter_field(bus, slot);
    if (options_.bug == "counter-ahead" && gray) gray = to_gray(from_gray(gray) + 1);
    if (options_.bug == "lines-jump" && !restart_ && gray != last_gray_[slot] && ++counter_changes_ == 60)
      gray = to_gray(from_gray(gray) + 1);
    all_zero = all_zero && gray == 0;
    if (restart_) last_change_[slot] = 0;
    uint32_t before = from_gray(last_gray_[slot]);
    uint32_t after = from_gray(gray);

    if (options_.verbose && gray != last_gray_[slot])
      std::printf("sdram %llu: slot %d lines written %u\n", (unsigned long long)sdram_cycle_, slot, after);
    if (!restart_ && gray != last_gray_[slot]) {
      char text[200];
      if (__builtin_popcount(gray ^ last_gray_[slot]) != 1 || after != before + 1) {
        std::snprintf(text, sizeof text, "slot %d lines written went from %u to %u (Gray %03x to %03x)", slot, before,
                      after, last_gray_[slot], gray);
        checks_.fail("lines written step", sdram_cycle_, text);
      } else {
        checks_.pass("lines written step");
      }

      // Two steps within one clk_core period can reach the core as a value never held.
      if (options_.check_rate) {
        uint64_t now = context_.time();
        uint64_t apart = now - last_change_[slot];
        if (options_.bug == "fast-count" && after == 40) apart = kSdramPeriod;
        if (last_change_[slot] && apart < core_period_) {
          std::snprintf(text, sizeof text, "slot %d lines written went to %u only %llu ps after its last step", slot,
                        after, (unsigned long long)apart);
          checks_.fail("lines written rate", sdram_cycle_, text);
        } else {
          checks_.pass("lines written rate");
        }
        last_change_[slot] = now;
      }

      // Every line up to the one counted must be in the RAMs now
      int line = int(after) - 17;
      const Assignment& assignment = assignment_[slot];
      if (assignment.filled && line >= -V - 1) {
        std::string message;
        if (line > last_line_) {
          std::snprintf(text, sizeof text, "slot %d counts line %d, past the last window line %d", slot, line,
                        last_line_);
          checks_.fail("lines written early", sdram_cycle_, text);
        } else if (!line_present(slot, line, assignment.field, message)) {
          std::snprintf(text, sizeof text, "slot %d counts line %d of field %d: %s", slot, line, assignment.field,
                        message.c_str());
          checks_.fail("lines written early", sdram_cycle_, text);
        } else {
          checks_.pass("lines written early");
        }
      }
    }
    last_gray_[slot] = gray;
  }
  zero_run_ = all_zero ? zero_run_ + 1 : 0;
  zero_longest_ = std::max(zero_longest_, zero_run_);
  if (restart_ && zero_run_ == 1 && !restart_time_) restart_time_ = context_.time();

  uint64_t needed = top_->lowest_needed_port;
  for (int slot = 0; slot < kSlots; slot++)
    rule_limit_[slot] = std::max(rule_limit_[slot], from_gray(counter_field(needed, slot)));

  // The jump to row 0 may be caught in mid-change until the command arrives.
  if (!lowest_jump_ && core_cycle_ > 20)
    check_seen(lowest_history_, needed, (options_.lowest_delay + 6) * kSdramPeriod + 2 * core_period_,
               "lowest needed at the field memory");
}

// A value on a synchronized bus must be one that its source held a moment ago.
void Testbench::check_seen(const BusHistory& history, uint64_t bus, uint64_t window, const char* name) {
  uint64_t now = context_.time();
  uint64_t since = now > window ? now - window : 0;
  for (int slot = 0; slot < kSlots; slot++) {
    uint32_t value = counter_field(bus, slot);
    if (history.held(slot, value, since)) {
      checks_.pass("values seen");
      continue;
    }
    char text[200];
    std::snprintf(text, sizeof text, "%s of slot %d shows %u (Gray %03x), a value its source never held", name, slot,
                  from_gray(value), value);
    checks_.fail("values seen", sdram_cycle_, text);
  }
}

// EVENTS AT THE FIELD MEMORY PORT
void Testbench::event_edge() {
  if (!top_->event_valid) return;
  uint32_t word = top_->event_word;
  if ((word >> 29) == 4 && restart_ && !done_presented_) {
    done_presented_ = true;
    if (options_.bug == "restart-glitch") zero_longest_ = 0;
    if (zero_longest_ < kRestartHold) {
      char text[120];
      std::snprintf(text, sizeof text, "command done reported after %d cycles of zero lines written", zero_longest_);
      checks_.fail("restart hold", sdram_cycle_, text);
    } else {
      checks_.pass("restart hold");
    }
  }
  if (top_->event_ready) {
    sent_.push_back({word, sdram_cycle_});
    if (words_after_full_ >= 0) check_done_place(word);
    check_event(word);
  }
}

// EVENT HOLD
// From the chosen field start the queue fills with field events while the
// core waits to send its next command, so its done report meets a full queue.
void Testbench::event_hold_edge() {
  if (!hold_events_) return;
  if (!full_at_done_ && top_->event_full && top_->done_push) {
    full_at_done_ = sdram_cycle_;
    words_after_full_ = 0;
  }
  bool waited = full_at_done_ && sdram_cycle_ >= full_at_done_ + kHoldAfterFull;
  if (waited || sdram_cycle_ >= hold_start_ + hold_limit_) hold_events_ = false;
}

// The words queued when the queue filled go out first, then the done report.
void Testbench::check_done_place(uint32_t word) {
  int place = ++words_after_full_;
  bool done = (word >> 29) == 4;
  if (!done && place <= kQueueDepth) return;
  words_after_full_ = -1;
  if (done && place == kQueueDepth + 1) {
    done_after_hold_ = true;
    checks_.pass("event order");
    return;
  }
  char text[160];
  if (done)
    std::snprintf(text, sizeof text, "the done report is word %d out of the full queue, expected word %d", place,
                  kQueueDepth + 1);
  else
    std::snprintf(text, sizeof text, "word %d out of the full queue is %08x, not the done report", place, word);
  checks_.fail("event order", sdram_cycle_, text);
}

void Testbench::check_event(uint32_t word) {
  int kind = word >> 29;
  int ring = (word >> 26) & 7;
  int parity = (word >> 25) & 1;
  int generation = (word >> 21) & 15;
  int first = (word >> 20) & 1;
  char text[200];
  if (options_.verbose) std::printf("sdram %llu: event %08x\n", (unsigned long long)sdram_cycle_, word);

  if (kind == 4) {
    if (!restart_) {
      checks_.fail("event order", sdram_cycle_, "window command done without a command");
    } else {
      checks_.pass("event order");
      restart_ = false;
      for (Assignment& assignment : previous_) assignment = Assignment();
    }
    return;
  }
  if (kind != 1 && kind != 3) {
    std::snprintf(text, sizeof text, "event kind %d (word %08x) on a clean raster", kind, word);
    checks_.fail("event order", sdram_cycle_, text);
    return;
  }

  if (options_.bug == "drop-event" && accepted_field_events_++ == 2) return;
  if (next_event_ >= expected_events_.size()) {
    std::snprintf(text, sizeof text, "event %08x after the last captured field", word);
    checks_.fail("event order", sdram_cycle_, text);
    return;
  }
  CaptureEvent expected = expected_events_[next_event_++];
  int field = expected.field;
  if (kind != expected.kind) {
    std::snprintf(text, sizeof text, "event kind %d, expected %s of field %d", kind,
                  expected.kind == 1 ? "field start" : "field end", field);
    checks_.fail("event order", sdram_cycle_, text);
    return;
  }
  bool good = parity == (field & 1) && generation == kGeneration;
  if (kind == 1) {
    good = good && first == (field == 0);
    for (int earlier = std::max(0, field - 3); earlier < field; earlier++)
      good = good && field_ring_[earlier] != ring;
    field_ring_[field] = ring;
    ring_field_[ring] = field;
    if (field == options_.event_hold) {
      hold_events_ = true;
      hold_start_ = sdram_cycle_;
    }
  } else {
    good = good && ring == field_ring_[field] && ((word >> 19) & 1) && ((word >> 18) & 1);
  }
  if (!good) {
    std::snprintf(text, sizeof text, "%s of field %d has word %08x (ring slot %d, parity %d, generation %d)",
                  kind == 1 ? "field start" : "field end", field, word, ring, parity, generation);
    checks_.fail("event order", sdram_cycle_, text);
  } else {
    checks_.pass("event order");
  }

  if (kind == 3) {
    int stored = sdram_.words_stored(field);
    int total = options_.height * words_per_line_;
    if (stored != total) {
      std::snprintf(text, sizeof text, "field end of field %d reported with %d of %d words in SDRAM", field, stored,
                    total);
      checks_.fail("field commit", sdram_cycle_, text);
    } else {
      checks_.pass("field commit");
    }
    const std::set<int>& slots = sdram_.ring_slots(field);
    if (slots.size() != 1 || *slots.begin() != field_ring_[field]) {
      std::snprintf(text, sizeof text, "field %d announced in ring slot %d but written to %zu ring slots", field,
                    field_ring_[field], slots.size());
      checks_.fail("sdram map", sdram_cycle_, text);
    }
  }
}

void Testbench::sdram_edge() {
  sdram_cycle_++;
  SdramPins pins;
  pins.cke = top_->sd_cke;
  pins.cs_n = top_->sd_cs_n;
  pins.ras_n = top_->sd_ras_n;
  pins.cas_n = top_->sd_cas_n;
  pins.we_n = top_->sd_we_n;
  pins.ba = top_->sd_ba;
  pins.a = top_->sd_a;
  pins.dqm = top_->sd_dqm;
  pins.dq_out = top_->sd_dq_out;
  pins.dq_oe = top_->sd_dq_oe;

  capture_fifo_edge();
  sdram_.clock(sdram_cycle_, pins);
  if (!capture_started_ && sdram_.initialized()) build_capture_schedule(sdram_cycle_ + 200);
  window_command_edge();
  line_write_edge();
  lines_written_edge();
  event_edge();
  event_hold_edge();

  top_->clk_sdram = 1;
  top_->eval();
  written_history_.record(context_.time(), top_->lines_written_gray);

  top_->rst_sdram_n = sdram_cycle_ > 20;
  top_->lowest_late_bits = options_.skew ? (uint64_t(random_()) << 1 ^ uint64_t(random_()) << 20) & 0x1FFFFFFFFull : 0;
  top_->lowest_delay = options_.lowest_delay;
  fifo_presented_ = !fifo_.empty() && fifo_.front().second <= sdram_cycle_;
  top_->capture_empty = !fifo_presented_;
  top_->capture_data = fifo_presented_ ? fifo_.front().first : 0;
  top_->sd_dq_in = sdram_.read_data(sdram_cycle_);
  top_->lowest_needed_skew = options_.bug == "release-ahead" ? 8 : 0;
  top_->event_hold = hold_events_;
  top_->eval();
}

// CORE EMULATOR
uint32_t Testbench::core_lines_written(int slot) const {
  uint32_t value = from_gray(counter_field(top_->lines_written_core, slot));
  if (options_.bug == "counter-ahead" && value) value++;
  return value;
}

int Testbench::reference_threshold(int row) const {
  if (!options_.row_ready) return 8 * row + 25 + V;
  int last = 8 * floor_div(8 * row + 8 + V, 8) + 7;
  return std::min(last, last_line_) + 17;
}

int Testbench::reference_lowest(int row) const {
  if (!options_.row_release) return 8 * row + 15 - V;
  return std::max(-V - 1, 8 * floor_div(8 * row - V - 1, 8)) + 16;
}

int Testbench::lowest_for(int slot, int row) const {
  if (slot == role_slot_[Current]) return 8 * row + 16;
  if (options_.bug == "hold-release") return reference_lowest(0);
  return reference_lowest(row);
}

bool Testbench::row_ready(int row, std::string& missing) const {
  char text[160];
  for (int role = 0; role < kSlots; role++) {
    int slot = role_slot_[role];
    if (!slot_filled_[slot]) continue;
    int need = role == Current ? current_threshold(row) : reference_threshold(row);
    uint32_t have = core_lines_written(slot);
    if (int(have) < need) {
      std::snprintf(text, sizeof text, "slot %d (%s) lines written %u (line %d), needs %d (line %d), lowest needed %u",
                    slot, role == Current ? "current" : (role == Reference1 ? "field n-1" : "field n-2"), have,
                    int(have) - 17, need, need - 17, lowest_[slot]);
      missing = text;
      return false;
    }
  }
  return true;
}

void Testbench::read_row(int row, const char* when) {
  for (int role = 0; role < kSlots; role++) {
    int slot = role_slot_[role];
    if (!slot_filled_[slot]) continue;
    int first = role == Current ? 8 * row : 8 * row - V - 1;
    int last = role == Current ? 8 * row + 7 : 8 * row + 8 + V;
    for (int line = first; line <= last; line++) {
      int ram = modulo(options_.bug == "read-ram-off" ? line + 1 : line, M);
      int source = clamp_line(line, options_.height);
      for (int word = 0; word < words_per_line_; word++) {
        uint32_t data = shadow_[(slot * M + ram) * words_per_line_ + word];
        if (data == encode_tag(slot_field_[slot], source, word)) continue;
        Tag tag;
        char text[300];
        char found[64];
        if (decode_tag(data, options_.fields, tag))
          std::snprintf(found, sizeof found, "field %d line %d word %d", tag.field, tag.line, tag.word);
        else
          std::snprintf(found, sizeof found, "0x%08x", data);
        std::snprintf(text, sizeof text,
                      "field %d row %d at %s, slot %d line %d (RAM %d) word %d holds %s, expected field %d line %d",
                      field_, row, when, slot, line, ram, word, found, slot_field_[slot], source);
        checks_.fail("core read", sdram_cycle_, text);
        return;
      }
    }
  }
  checks_.pass("core read");
}

// With row 0 held, each filled slot stops exactly at the last line the gate
// allows, line lowest needed + M - 17.
void Testbench::check_gate() {
  for (int slot = 0; slot < kSlots; slot++) {
    if (!slot_filled_[slot]) continue;
    uint32_t lowest = lowest_[slot];
    if (options_.bug == "gate-low" && slot != role_slot_[Current]) lowest--;
    int expected = std::min(int(lowest) + M, last_line_ + 17);
    int have = int(core_lines_written(slot));
    char text[200];
    if (have != expected) {
      std::snprintf(text, sizeof text, "field %d slot %d stops at line %d while row 0 is held, the gate is at line %d",
                    field_, slot, have - 17, expected - 17);
      checks_.fail("refill gate", sdram_cycle_, text);
    } else {
      checks_.pass("refill gate");
    }
  }
}

uint64_t Testbench::window_command_word() const {
  uint64_t word = (uint64_t(options_.height) << 24) | (uint64_t(options_.width) << 34);
  for (int slot = 0; slot < kSlots; slot++) {
    if (!slot_filled_[slot]) continue;
    uint64_t bits = core_ring_[slot_field_[slot]] | (1u << 4) | (slot == role_slot_[Current] ? 1u << 3 : 0);
    word |= bits << (8 * slot);
  }
  return word;
}

std::string Testbench::window_state() const {
  std::string text;
  char part[120];
  for (int slot = 0; slot < kSlots; slot++) {
    std::snprintf(part, sizeof part, "%sslot %d field %d%s lines written %u lowest needed %u", slot ? "; " : "", slot,
                  slot_field_[slot], slot_filled_[slot] ? "" : " (not filled)", core_lines_written(slot),
                  lowest_[slot]);
    text += part;
  }
  return text;
}

void Testbench::deadlock(const std::string& reason) {
  char text[600];
  std::snprintf(text, sizeof text, "no progress for %llu core cycles: %s; %s", (unsigned long long)kStallLimit,
                reason.c_str(), window_state().c_str());
  checks_.fail("deadlock", sdram_cycle_, text);
  deadlocked_ = true;
  deadlock_row_ = row_;
  deadlock_field_ = field_;
  stop_ = true;
}

void Testbench::core_event(uint32_t word) {
  // Every word taken from the queue reaches the core once, in order
  if (sent_.empty() || sent_.front().first != word) {
    char text[160];
    if (sent_.empty())
      std::snprintf(text, sizeof text, "core takes event %08x, which the field memory never sent", word);
    else
      std::snprintf(text, sizeof text, "core takes event %08x, the field memory sent %08x next", word,
                    sent_.front().first);
    checks_.fail("event order", sdram_cycle_, text);
  } else {
    sent_.pop_front();
    checks_.pass("event order");
  }

  int kind = word >> 29;
  if (kind == 1) {
    start_queue_.push_back((word >> 26) & 7);
    core_ring_.push_back((word >> 26) & 7);
  } else if (kind == 4) {
    done_seen_ = true;
    uint64_t bus = top_->lines_written_core;

    // A done report that waited behind a full queue may find the refill of
    // the new window already counting, which is safe in Gray code.
    bool stale = false;
    for (int slot = 0; slot < kSlots; slot++) {
      uint32_t value = counter_field(bus, slot);
      stale = stale || (value && (!restart_time_ || !written_history_.held(slot, value, restart_time_)));
    }
    if (stale) {
      char text[200];
      std::snprintf(text, sizeof text, "done event taken while the core sees lines written %u %u %u",
                    from_gray(counter_field(bus, 0)), from_gray(counter_field(bus, 1)),
                    from_gray(counter_field(bus, 2)));
      checks_.fail("done sees zero", sdram_cycle_, text);
    } else {
      checks_.pass("done sees zero");
    }
  }
}

void Testbench::core_step() {
  bool progress = false;
  if (state_ == State::WaitRow || state_ == State::Match || state_ == State::Advance)
    check_seen(written_history_, top_->lines_written_core,
               (options_.written_delay + 6) * core_period_ + 2 * kSdramPeriod, "lines written at the core");
  if (top_->core_event_valid) {
    core_event(top_->core_event_word);
    progress = true;
  }
  for (int slot = 0; slot < kSlots; slot++) {
    uint32_t value = core_lines_written(slot);
    if (value != last_seen_[slot]) progress = true;
    last_seen_[slot] = value;
  }
  State before = state_;

  switch (state_) {
    case State::Idle:
      if (start_queue_.empty()) break;
      start_queue_.pop_front();
      field_ = starts_taken_++;
      for (int role = 0; role < kSlots; role++)
        role_slot_[role] = options_.keep_roles ? (estimated_ + 3 - role) % 3 : (estimated_ + role) % 3;
      for (int role = 0; role < kSlots; role++) {
        int slot = role_slot_[role];
        slot_field_[slot] = field_ - role;
        slot_filled_[slot] = field_ - role >= 0;
        lowest_[slot] = lowest_for(slot, 0);
      }
      countdown_ = 8;
      lowest_jump_ = true;
      state_ = State::Change;
      if (options_.verbose)
        std::printf("core %llu: field %d, current slot %d\n", (unsigned long long)core_cycle_, field_,
                    role_slot_[Current]);
      break;

    case State::Change:
      if (--countdown_ > 0) break;
      if (hold_events_ && !top_->event_full) break;
      command_word_ = window_command_word();
      command_valid_ = true;
      state_ = State::Command;
      break;

    case State::Command:
      if (top_->cmd_ready) {
        command_valid_ = false;
        done_seen_ = false;
        state_ = State::WaitDone;
      }
      break;

    case State::WaitDone:
      if (done_seen_) {
        row_ = 0;
        this_wait_ = 0;
        state_ = State::WaitRow;
      }
      break;

    case State::WaitRow: {
      std::string missing;
      bool early = options_.bug == "early-start" && row_ == 0;
      if (!early && !row_ready(row_, missing)) {
        wait_cycles_++;
        if (missing.find("current") == std::string::npos) reference_wait_++;
        this_wait_++;
        if (stall_ + 1 >= kStallLimit) {
          char text[300];
          std::snprintf(text, sizeof text, "field %d row %d waits, %s", field_, row_, missing.c_str());
          deadlock(text);
        }
        break;
      }
      longest_wait_ = std::max(longest_wait_, this_wait_);
      read_row(row_, "row start");
      std::uniform_int_distribution<int> cycles(shortest_match_, longest_match_);
      countdown_ = cycles(random_);
      if (row_ == 0 && options_.hold_row0 > 0) countdown_ = options_.hold_row0;
      state_ = State::Match;
      break;
    }

    case State::Match:
      progress = true;
      if (--countdown_ > 0) break;
      if (row_ == 0 && options_.hold_row0 > 0) check_gate();
      read_row(row_, "row end");
      rows_done_++;
      if (row_ == block_rows_ - 1) {
        estimated_++;
        state_ = estimated_ == options_.fields ? State::Finished : State::Idle;
        break;
      }
      for (int slot = 0; slot < kSlots; slot++) target_[slot] = lowest_for(slot, row_ + 1);
      state_ = State::Advance;
      break;

    case State::Advance: {
      bool settled = true;
      for (int slot = 0; slot < kSlots; slot++) {
        if (lowest_[slot] < target_[slot]) lowest_[slot]++;
        if (options_.bug == "lowest-double-step" && lowest_[slot] < target_[slot]) lowest_[slot]++;
        settled = settled && lowest_[slot] == target_[slot];
      }
      if (settled) {
        row_++;
        this_wait_ = 0;
        state_ = State::WaitRow;
      }
      break;
    }

    case State::Finished:
      break;
  }

  progress = progress || state_ != before;
  stall_ = progress ? 0 : stall_ + 1;
  if (stall_ >= kStallLimit && state_ != State::Finished && !stop_) {
    const char* where = state_ == State::Idle ? "waiting for a field start"
                        : state_ == State::WaitDone ? "waiting for the window command done event"
                        : state_ == State::Command ? "waiting to send the window command"
                                                   : "stalled";
    char text[200];
    std::snprintf(text, sizeof text, "field %d row %d %s", field_, row_, where);
    deadlock(text);
  }
}

void Testbench::core_edge() {
  core_cycle_++;
  core_step();

  top_->clk_core = 1;
  top_->eval();

  top_->rst_core_n = core_cycle_ > 8;
  uint64_t needed = 0;
  for (int slot = 0; slot < kSlots; slot++) needed |= uint64_t(to_gray(lowest_[slot])) << (11 * slot);
  top_->lowest_needed_core = needed;
  lowest_history_.record(context_.time(), needed);
  top_->written_late_bits = options_.skew ? (uint64_t(random_()) << 1 ^ uint64_t(random_()) << 20) & 0x1FFFFFFFFull : 0;
  top_->written_delay = options_.written_delay;
  top_->cmd_valid = command_valid_;
  top_->cmd = command_word_;
  top_->eval();
}

// RUN
bool Testbench::run() {
  top_->clk_sdram = 0;
  top_->clk_core = 0;
  top_->rst_sdram_n = 0;
  top_->rst_core_n = 0;
  top_->capture_empty = 1;
  top_->eval();

  uint64_t sdram_rise = kSdramPeriod;
  uint64_t core_rise = kCorePhase + kCorePeriod;
  uint64_t sdram_fall = sdram_rise + kSdramPeriod / 2;
  uint64_t core_fall = core_rise + kCorePeriod / 2;
  uint64_t drain_end = 0;

  while (!stop_ && sdram_cycle_ < limit_) {
    uint64_t now = std::min(std::min(sdram_rise, core_rise), std::min(sdram_fall, core_fall));
    context_.time(now);
    if (now == sdram_rise) {
      sdram_edge();
      sdram_rise += kSdramPeriod;
    } else if (now == core_rise) {
      core_edge();
      if (options_.core_sweep) {
        // 2.0 to 3.0 clk_sdram periods in steps of 0.1, one step per 500 clk_core cycles
        int step = int(core_cycle_ / 500 % 20);
        core_period_ = kSdramPeriod * (20 + (step <= 10 ? step : 20 - step)) / 10;
      }
      core_fall = core_rise + core_period_ / 2;
      core_rise += core_period_;
    } else if (now == sdram_fall) {
      top_->clk_sdram = 0;
      top_->eval();
      sdram_fall += kSdramPeriod;
    } else {
      top_->clk_core = 0;
      top_->eval();
      core_fall = UINT64_MAX;
    }

    // Run on after the last row until every capture event is in
    if (state_ == State::Finished) {
      if (!drain_end) drain_end = sdram_cycle_ + 20000;
      if (next_event_ == expected_events_.size() || sdram_cycle_ >= drain_end) break;
    }
  }
  top_->final();

  // END OF RUN
  char text[300];
  if (state_ == State::Finished) {
    checks_.pass("finish");
  } else {
    std::snprintf(text, sizeof text, "%d of %d fields estimated, %d rows, stopped in field %d row %d at %s",
                  estimated_, options_.fields, rows_done_, field_, row_,
                  stop_ ? "a deadlock" : "the cycle limit");
    checks_.fail("finish", sdram_cycle_, text);
  }
  if (!deadlocked_) checks_.pass("deadlock");
  if (!stop_) {
    if (next_event_ != expected_events_.size()) {
      std::snprintf(text, sizeof text, "%zu of %zu field events seen", next_event_, expected_events_.size());
      checks_.fail("event order", sdram_cycle_, text);
    }
    if (restart_) checks_.fail("event order", sdram_cycle_, "last window command never reported done");
    // The run may end with the last field end still in the crossing
    if (!sent_.empty() && sent_.front().second + 200 < sdram_cycle_) {
      std::snprintf(text, sizeof text, "event %08x sent at cycle %llu never reached the core", sent_.front().first,
                    (unsigned long long)sent_.front().second);
      checks_.fail("event order", sdram_cycle_, text);
    }
  }
  if (options_.event_hold >= 0 && !full_at_done_)
    checks_.fail("event order", sdram_cycle_, "the event queue was never full while a done report was waiting");
  else if (options_.event_hold >= 0 && !done_after_hold_)
    checks_.fail("event order", sdram_cycle_, "the done report waiting behind the full queue never left it");

  if (!options_.expect_fail.empty()) {
    bool failed = checks_.failed(options_.expect_fail);
    checks_.settle(options_.expect_fail, failed, failed ? "failed as expected" : "expected to fail but passed");
    if (failed && !options_.allow_fail.empty() && checks_.failed(options_.allow_fail))
      checks_.settle(options_.allow_fail, true, "failure allowed after the expected one");
  }

  if (options_.expect_deadlock_row >= 0) {
    bool expected = deadlocked_ && deadlock_row_ == options_.expect_deadlock_row;
    std::snprintf(text, sizeof text, "%s (expected at row %d)",
                  deadlocked_ ? ("deadlock at field " + std::to_string(deadlock_field_) + " row " +
                                 std::to_string(deadlock_row_))
                                    .c_str()
                              : "no deadlock",
                  options_.expect_deadlock_row);
    checks_.settle("deadlock", expected, text);
    checks_.settle("finish", expected, expected ? "run stops at the expected deadlock" : text);
  }

  std::printf("sdram cycles %llu, core cycles %llu, rows %d, fields %d of %d\n", (unsigned long long)sdram_cycle_,
              (unsigned long long)core_cycle_, rows_done_, estimated_, options_.fields);
  std::printf("line RAM writes %llu (%llu draining an old fill, %llu not attributable)\n", (unsigned long long)writes_,
              (unsigned long long)draining_writes_, (unsigned long long)ambiguous_writes_);
  std::printf("core wait %llu cycles, %llu of them on a reference slot, longest row wait %llu\n",
              (unsigned long long)wait_cycles_, (unsigned long long)reference_wait_,
              (unsigned long long)longest_wait_);
  std::printf("closest refill write to the release limit: %d lines\n", closest_);
  if (options_.event_hold >= 0 && full_at_done_)
    std::printf("event queue full with the done report waiting at sdram cycle %llu, held from %llu\n",
                (unsigned long long)full_at_done_, (unsigned long long)hold_start_);
  std::printf("sdram reads %llu writes %llu activates %llu refreshes %llu, window commands %d\n",
              (unsigned long long)sdram_.reads, (unsigned long long)sdram_.writes,
              (unsigned long long)sdram_.activates, (unsigned long long)sdram_.refreshes, commands_);
  bool passed = checks_.report();
  std::printf("RESULT %s\n", passed ? "PASS" : "FAIL");
  return passed;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) return 2;
  std::printf("window testbench V=%d M=%d fields %d size %dx%d reader %s release %s ready %s roles %s seed %u%s%s\n", V,
              M, options.fields, options.width, options.height, options.reader.c_str(),
              options.row_release ? "row" : "line", options.row_ready ? "row" : "line",
              options.keep_roles ? "keep" : "rotate", options.seed, options.bug.empty() ? "" : " bug ",
              options.bug.c_str());
  Testbench testbench(options);
  return testbench.run() ? 0 : 1;
}
