#include <verilated.h>

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <iterator>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vme_core.h"
#include "Vme_core___024root.h"
#include "me_model.h"

#ifndef CORE_V
#define CORE_V 7
#endif
#ifndef CORE_M
#define CORE_M 32
#endif

namespace {

// SCENARIO
struct FieldPlan {
  me::Field field;
  int line_cycles = 60;            // core cycles per captured line
  bool video_reset_before = false; // pulse video_in_reset before the field start
  bool sdram_reset_before = false; // pulse sdram_in_reset while the core is idle
  int sdram_reset_at_line = -1;    // SDRAM reset while this field is estimated
  int video_loss_at_line = -1;     // clock loss: field cut, no field end
  bool window_loss = false;        // rows from the SDRAM reset on are written invalid
  int gap_before = 0;              // idle core cycles before the field start
  int ring_slot = -1;              // -1 for the field index mod 8
  bool sdram_reset_queued = false; // SDRAM reset while the start of this field waits in the queue
  bool start_in_sdram_reset = false;  // start seen by the core inside an SDRAM reset, no packets
};

struct Options {
  std::string scenario = "small";
  int width = 64;
  int height = 24;
  int fields = 6;
  int stall_percent = 0;           // vector_full asserted at random
  int refill_every = 1;            // one refill word every n clk_sdram cycles
  bool force_single = false;
  unsigned seed = 1;
  int budget = 44;                 // largest clk_core cycles per block
  std::string inject;              // pixel, drop, stale-line, late-read, tag, late-stale, lost-stale, old-words,
                                   // early-reset, early-start, cut-field
  bool verbose = false;
  int restart_delay = 0;           // core cycles the old lines written stay visible after a command
  int refill_hold = 16;            // sdram cycles from a command to the first refill word
  int queued_break = -1;           // field whose break must reach the core before its field change
  int done_delay = 12;             // core cycles from a command to its done report
  int prologue = 0;                // fields estimated before the core reset, 0 for none
  int reset_row = -1;              // reset once the last prologue field issues this row, -1 at its command
  std::string stale_done;          // where the done report from before the reset arrives
  int command_block = 0;           // core cycles the field memory takes no command after the reset
  int floor = 4;                   // scene-floor: FLOOR, and whether the cut is flagged
  bool floor_cut = false;
  int verdict_reset = -1;          // sdram-verdict: reset after this word of a verdict, 0 for its header
  bool check_cuts = false;         // the model must flag exactly expect_cuts
  std::vector<int> expect_cuts;
};

// Moving texture on a frame grid, sampled on the field's own lines
std::vector<uint8_t> texture_field(int width, int height, int parity, int index, int dx, int dy2, unsigned seed) {
  std::vector<uint8_t> luma(static_cast<size_t>(width) * height);
  for (int y = 0; y < height; ++y) {
    int frame_y = 2 * y + parity - dy2 * index;
    for (int x = 0; x < width; ++x) {
      int frame_x = x - dx * index;
      unsigned h = static_cast<unsigned>(frame_x * 7 + 4096) / 6 * 2654435761u ^
                   static_cast<unsigned>(frame_y * 5 + 4096) / 3 * 2246822519u ^ seed;
      h ^= h >> 13;
      h *= 3266489917u;
      h ^= h >> 16;
      int smooth = 96 + (frame_x * 3 + frame_y * 2) % 64;
      luma[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>((smooth + (h & 63)) & 0xFF);
    }
  }
  return luma;
}

me::Field make_field(int width, int height, int parity, int index, int dx, int dy2, unsigned seed) {
  me::Field field;
  field.width = width;
  field.height = height;
  field.parity = parity;
  field.luma = texture_field(width, height, parity, index, dx, dy2, seed);
  return field;
}

uint32_t gray(uint32_t value) { return value ^ (value >> 1); }
uint32_t from_gray(uint32_t value) {
  uint32_t result = 0;
  for (; value; value >>= 1) result ^= value;
  return result;
}

// BENCH
class Bench {
 public:
  Bench(const Options& options, const me::Config& config, std::vector<FieldPlan> plan)
      : options_(options), config_(config), plan_(std::move(plan)), random_(options.seed) {
    dut_ = new Vme_core;
    for (int slot = 0; slot < 3; ++slot) {
      written_[slot] = 0;
      refill_line_[slot] = 0;
      refill_word_[slot] = 0;
    }
  }
  ~Bench() {
    dut_->final();
    delete dut_;
  }

  bool run();
  int failures() const { return failures_; }
  uint32_t block_cycles() const { return block_cycles_; }
  uint64_t core_cycles() const { return cycle_; }

 private:
  // CLOCKING
  void core_cycle();
  void sdram_cycle();
  void step_until_core_edge();

  // FIELD MEMORY EMULATION
  void refill_word();
  void accept_command(uint64_t word);

  // CHECKS
  void collect(uint64_t data);
  void check_fields();
  void fail(const char* format, ...);

  Options options_;
  me::Config config_;
  std::vector<FieldPlan> plan_;
  Vme_core* dut_;
  std::mt19937 random_;

  uint64_t time_ = 0;
  uint64_t next_core_ = 0;
  uint64_t next_sdram_ = 0;
  uint64_t cycle_ = 0;
  int failures_ = 0;
  uint32_t block_cycles_ = 0;

  // capture
  struct Ring {
    const me::Field* field = nullptr;
    int committed = 0;
  };
  Ring ring_[8];
  struct Event {
    uint32_t word;
    int command;                   // command of a done report, -1 for other events
  };
  std::deque<Event> events_;
  void push_event(uint32_t word, int command = -1) { events_.push_back({word, command}); }
  void push_stale();
  int event_gap_ = 0;

  // window
  struct Window {
    int ring = 0;
    bool current = false;
    bool filled = false;
  };
  Window window_[3];
  int window_height_ = 0;
  int window_width_ = 0;
  uint32_t written_[3];            // lines written, offset 16
  uint32_t written_shown_[3] = {0, 0, 0};
  int refill_line_[3];
  int refill_word_[3];
  int refill_slot_ = 0;
  int refill_count_ = 0;
  int refill_hold_ = 0;            // sdram cycles before the next field's refill may run
  struct Done {
    uint64_t cycle;
    uint32_t word;
    int command;
  };
  std::deque<Done> dones_;         // done reports not yet sent, in command order
  bool sdram_reset_ = false;
  bool video_reset_ = false;
  uint32_t needed_[3] = {0, 0, 0};
  uint64_t needed_last_ = 0;
  int needed_stable_ = 0;
  bool needed_jumped_ = false;     // jump to row 0 seen, command not yet sent
  int sdram_divider_ = 0;

  // lw port values for the next clk_sdram edge
  bool lw_en_ = false;
  int lw_ram_ = 0;
  int lw_addr_ = 0;
  uint32_t lw_data_ = 0;

  // ordering checks
  void check_ordering();
  int stale_ = 0;                  // core cycles the old lines written stay shown
  int commands_ = 0;
  int filled_commands_ = 0;
  bool done_since_command_ = false;
  bool reset_since_command_ = false;
  std::vector<int> ram_epoch_ = std::vector<int>(3 * CORE_M, -1);   // command of the last write
  int last_bx_ = 0;
  int last_by_ = 0;
  int issued_row_ = -1;            // row of the block whose reads are in flight
  int fetches_ = 0;
  int reads_left_ = 0;             // cycles until the last read of that block
  int row0_checks_ = 0;
  int release_checks_ = 0;
  bool queued_break_seen_ = false;
  int last_state_ = 0;
  bool delivered_done_ = false;    // done report delivered in this cycle
  int delivered_command_ = -1;
  uint32_t delivered_tag_ = 0;

  // core reset
  void capture_field(const FieldPlan& plan, int slot);
  void load_coefficients();
  void start_core_reset();
  void check_core_reset(bool command, uint64_t command_word);
  std::vector<FieldPlan> prologue_;
  bool core_in_reset_ = false;
  int core_reset_left_ = 0;
  int command_block_left_ = 0;
  int reset_command_ = -1;         // commands sent before the core reset is due
  bool reset_due_ = false;
  bool after_reset_ = false;
  int flush_state_ = 1;            // 1 after reset, 2 empty command sent, 3 its done delivered
  uint32_t empty_tag_ = 0;
  int last_tag_ = -1;
  int first_filled_ = -1;          // first filled command after the core reset
  uint32_t stale_word_ = 0;
  bool stale_held_ = false;
  bool stale_delivered_ = false;
  int old_words_ = 0;              // refill words of the command from before the reset
  bool early_start_seen_ = false;
  int core_resets_ = 0;            // core resets after the one at power-up
  bool valid_in_reset_ = false;

  // SDRAM reset cases of the field start queue
  void end_sdram_reset();
  void check_lost_rows();
  int sdram_reset_cycles_ = 0;     // core cycles the SDRAM reset has been seen
  int starts_in_reset_ = 0;        // field starts delivered after the first cycle of a reset
  int queued_reset_slot_ = -1;     // ring slot of the start queued at the reset
  long lost_rows_due_ = -1;        // packets due before the next field start
  std::vector<size_t> packets_through_;

  // output
  std::vector<std::vector<uint32_t>> packets_;
  std::vector<uint32_t> open_packet_;
  bool in_packet_ = false;
  bool drop_after_reset_ = false;
  bool verdict_reset_armed_ = false;
  bool verdict_reset_due_ = false;
  bool injected_ = false;
  std::vector<std::vector<me::BlockTrace>> model_traces_;
  std::vector<uint32_t> model_seq_;
  std::map<uint32_t, std::vector<uint64_t>> trace_seen_;  // group, seq, row, column
};

void Bench::fail(const char* format, ...) {
  ++failures_;
  if (failures_ > (getenv("ME_FAILS") ? atoi(getenv("ME_FAILS")) : 12)) return;
  va_list args;
  va_start(args, format);
  std::printf("  mismatch: ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

void Bench::accept_command(uint64_t word) {
  for (int slot = 0; slot < 3; ++slot) {
    window_[slot].ring = static_cast<int>((word >> (8 * slot)) & 7);
    window_[slot].current = (word >> (8 * slot + 3)) & 1;
    window_[slot].filled = (word >> (8 * slot + 4)) & 1;
    written_[slot] = 0;
    refill_line_[slot] = -CORE_V - 1;
    refill_word_[slot] = 0;
  }
  window_height_ = static_cast<int>((word >> 24) & 0x3FF);
  window_width_ = static_cast<int>((word >> 34) & 0x7FF);
  refill_hold_ = options_.refill_hold;
  const uint32_t tag = static_cast<uint32_t>((word >> 7) & 1);
  dones_.push_back({cycle_ + static_cast<uint64_t>(options_.done_delay + options_.restart_delay) - 1, (4u << 29) | (tag << 26),
                    commands_ + 1});
  stale_ = options_.restart_delay;
  ++commands_;
  if ((word & 0x101010u) != 0) ++filled_commands_;
  done_since_command_ = false;
  reset_since_command_ = false;
}

// One clk_sdram cycle of the refill: one word of one line into the line RAMs
void Bench::refill_word() {
  lw_en_ = false;
  if (sdram_reset_ || refill_hold_ > 0 || (options_.inject == "old-words" && after_reset_ && flush_state_ == 1)) {
    if (refill_hold_ > 0) --refill_hold_;
    return;
  }
  if (++sdram_divider_ < options_.refill_every) return;
  sdram_divider_ = 0;

  const int rows = (window_height_ + 7) / 8;
  for (int tries = 0; tries < 3; ++tries) {
    const int slot = refill_slot_;
    Window& window = window_[slot];
    const int line = refill_line_[slot];
    const Ring& ring = ring_[window.ring];
    bool can = window.filled && ring.field && line <= 8 * rows + CORE_V &&
               static_cast<int>(line + 16) < static_cast<int>(needed_[slot]) + CORE_M;
    const int source = std::min(std::max(line, 0), window_height_ - 1);
    if (can && window.current) can = source < ring.committed;
    if (!can) {
      refill_slot_ = (refill_slot_ + 1) % 3;
      continue;
    }

    const int word = refill_word_[slot];
    uint32_t data = 0;
    for (int k = 0; k < 4; ++k)
      data |= static_cast<uint32_t>(ring.field->luma[static_cast<size_t>(source) * ring.field->width + 4 * word + k])
              << (8 * k);
    if (options_.inject == "pixel" && !injected_ && ring.field == &plan_[std::min<size_t>(3, plan_.size() - 1)].field &&
        line == 5 && word == 3) {
      data ^= 0x00100000u;
      injected_ = true;
    }
    lw_en_ = true;
    if (after_reset_ && flush_state_ == 1) ++old_words_;
    lw_ram_ = slot * CORE_M + ((line % CORE_M) + CORE_M) % CORE_M;
    if (!(options_.inject == "stale-line" && filled_commands_ == 2 && line == 2)) ram_epoch_[lw_ram_] = commands_;
    lw_addr_ = word;
    lw_data_ = data;

    if (++refill_word_[slot] == window_width_ / 4) {
      refill_word_[slot] = 0;
      ++refill_line_[slot];
      written_[slot] = static_cast<uint32_t>(line + 17);
    }
    // Lines of one slot go out in bursts, like the SDRAM rows they come from.
    if (refill_word_[slot] == 0) refill_slot_ = (refill_slot_ + 1) % 3;
    return;
  }
}

void Bench::collect(uint64_t data) {
  const bool first = (data >> 32) & 1;
  const bool last = (data >> 33) & 1;
  const uint32_t word = static_cast<uint32_t>(data);

  if (options_.inject == "drop" && !injected_ && packets_.size() == 5 && open_packet_.size() == 3) {
    injected_ = true;
    return;
  }

  if (drop_after_reset_) {
    if (!first) return;
    drop_after_reset_ = false;
  }
  if (first) {
    if (in_packet_) fail("packet %zu: header inside a packet", packets_.size());
    open_packet_.clear();
    in_packet_ = true;
  } else if (!in_packet_) {
    fail("word %08x outside a packet", word);
    return;
  }
  open_packet_.push_back(word);
  // The reset follows the chosen verdict word in the next cycle, with the
  // rest of the verdict still in the core.
  if (verdict_reset_armed_ && ((open_packet_.front() >> 16) & 0x7F) == 127 &&
      static_cast<int>(open_packet_.size()) == options_.verdict_reset + 1) {
    verdict_reset_armed_ = false;
    verdict_reset_due_ = true;
  }
  if (last) {
    packets_.push_back(open_packet_);
    open_packet_.clear();
    in_packet_ = false;
  }
}

void Bench::core_cycle() {
  // core reset and its release
  if (reset_due_) start_core_reset();
  if (core_reset_left_ > 0 && --core_reset_left_ == 0) {
    core_in_reset_ = false;
    command_block_left_ = options_.command_block;
    if (stale_held_ && options_.stale_done == "before-empty") push_stale();
  } else if (!core_in_reset_ && command_block_left_ > 0) {
    --command_block_left_;
  }

  // inputs for this cycle
  dut_->clk_core = 0;
  dut_->rst_core_n = !core_in_reset_;
  dut_->sdram_in_reset = sdram_reset_;
  sdram_reset_cycles_ = sdram_reset_ ? sdram_reset_cycles_ + 1 : 0;
  dut_->video_in_reset = video_reset_;
  // The handshake takes no command while the core is in reset.
  dut_->window_cmd_ready = !sdram_reset_ && !core_in_reset_ && command_block_left_ == 0;
  dut_->vector_full = sdram_reset_ || (options_.stall_percent > 0 &&
                                       static_cast<int>(random_() % 100) < options_.stall_percent);

  uint64_t shown = 0;
  for (int slot = 0; slot < 3; ++slot) shown |= static_cast<uint64_t>(gray(written_shown_[slot])) << (11 * slot);
  dut_->lines_written_gray = shown;

  dut_->event_valid = 0;
  delivered_done_ = false;
  if (event_gap_ > 0) --event_gap_;
  if (event_gap_ == 0 && !events_.empty() && !core_in_reset_) {
    dut_->event_valid = 1;
    const Event event = events_.front();
    dut_->event_word = event.word;
    const uint32_t kind = event.word >> 29;
    if (kind == 4) {
      delivered_done_ = true;
      delivered_command_ = event.command;
      delivered_tag_ = (event.word >> 26) & 1;
      if (event.command == commands_) done_since_command_ = true;
      if (event.command == -2) {
        stale_delivered_ = true;
        const char* point = flush_state_ == 1   ? "before-empty"
                            : flush_state_ == 2 ? "after-empty"
                            : first_filled_ < 0 ? "after-empty-done"
                            : first_filled_ == commands_ && !done_since_command_ ? "after-command"
                                                                                  : "later";
        if (options_.verbose) std::printf("  stale done report, tag %u, delivered at cycle %llu (%s)\n", delivered_tag_,
                                          static_cast<unsigned long long>(cycle_), point);
        if (options_.stale_done != point)
          fail("the done report from before the core reset arrived %s, not %s", point, options_.stale_done.c_str());
      }
      if (flush_state_ == 2 && delivered_tag_ == empty_tag_) {
        flush_state_ = 3;
        if (stale_held_ && options_.stale_done == "after-empty-done") push_stale();
      }
    }
    // A break of the queued field must arrive while the field before is estimated.
    if (kind == 2 && options_.queued_break >= 0 && ((event.word >> 26) & 7) == uint32_t(options_.queued_break % 8)) {
      const uint32_t status = dut_->core_status;
      queued_break_seen_ = ((status >> 22) & 1) && (status & 0xFF) == uint32_t(options_.queued_break - 1);
      if (options_.verbose) std::printf("  break of field %d reaches the core in seq %u\n", options_.queued_break, status & 0xFF);
    }
    if (kind == 1 && sdram_reset_cycles_ > 1) {
      ++starts_in_reset_;
      if (options_.verbose)
        std::printf("  field start of ring slot %u delivered in cycle %d of the SDRAM reset\n", (event.word >> 26) & 7,
                    sdram_reset_cycles_);
    }
    events_.pop_front();
    event_gap_ = 6;
  }
  dut_->eval();

  // outputs of this cycle
  if (dut_->vector_wr_en) {
    if (dut_->vector_full) fail("vector write while the FIFO is full");
    else collect(dut_->vector_wr_data);
  }
  if (core_in_reset_ && dut_->window_cmd_valid && !valid_in_reset_) {
    valid_in_reset_ = true;
    fail("window command valid while the core reset is asserted, core reset %d", core_resets_);
  }
  const bool command = dut_->window_cmd_valid && dut_->window_cmd_ready;
  const uint64_t command_word = dut_->window_cmd;
  const uint64_t needed = dut_->lowest_needed_gray;
  // Groups 0 and 1 take turns by field. The group only changes at the field
  // change, when no block sample is under way.
  const int group = dut_->trace_group;
  if (dut_->trace_core_valid && group < 2) {
    std::vector<uint64_t> tap(7);
    for (int k = 0; k < 7; ++k) tap[k] = dut_->trace_core_data[k];
    auto bits = [&](int low, int width) {
      uint32_t value = 0;
      for (int b = 0; b < width; ++b) value |= static_cast<uint32_t>((tap[(low + b) / 32] >> ((low + b) % 32)) & 1u) << b;
      return value;
    };
    const uint32_t place = group == 0 ? (bits(136, 8) << 16) | (bits(129, 7) << 8) | bits(121, 8)
                                      : (bits(135, 8) << 16) | (bits(128, 7) << 8) | bits(120, 8);
    const uint32_t key = (static_cast<uint32_t>(group) << 24) | place;
    if (trace_seen_.count(key)) fail("group %d sample for block %06x twice", group, place);
    trace_seen_[key] = tap;
  }
  dut_->trace_group = (dut_->field_count & 1) ? 0 : 1;

  // edge
  dut_->clk_core = 1;
  dut_->eval();
  ++cycle_;

  // field memory side, as seen through the synchronizers a little later
  for (int slot = 0; slot < 3; ++slot) {
    needed_[slot] = from_gray(static_cast<uint32_t>((needed >> (11 * slot)) & 0x7FF));
    if (stale_ == 0) written_shown_[slot] = written_[slot];
  }
  if (stale_ > 0) --stale_;
  check_ordering();
  // Each Gray counter moves one bit at a time, except the jump to row 0
  // before a window command, which must then hold for 8 cycles.
  if (needed != needed_last_) {
    for (int slot = 0; slot < 3; ++slot) {
      const uint32_t before = static_cast<uint32_t>((needed_last_ >> (11 * slot)) & 0x7FF);
      const uint32_t after = static_cast<uint32_t>((needed >> (11 * slot)) & 0x7FF);
      const uint32_t row0 = slot == 0 ? 16u : static_cast<uint32_t>(15 - CORE_V);
      if (__builtin_popcount(before ^ after) > 1 && from_gray(after) != row0)
        fail("lowest needed of slot %d jumps from %u to %u", slot, from_gray(before), from_gray(after));
      if (__builtin_popcount(before ^ after) > 1) needed_jumped_ = true;
    }
    needed_stable_ = 0;
  } else {
    ++needed_stable_;
  }
  needed_last_ = needed;
  // The empty command after a core reset fills no slot, so it needs no hold.
  const bool fills = (command_word & 0x101010u) != 0;
  if (command && fills && needed_jumped_ && needed_stable_ < 8)
    fail("window command %d cycles after the lowest needed jump", needed_stable_);
  // The command must also find the row 0 values already on the port.
  if (command && fills &&
      (from_gray(static_cast<uint32_t>(needed & 0x7FF)) != 16u ||
       from_gray(static_cast<uint32_t>((needed >> 11) & 0x7FF)) != static_cast<uint32_t>(15 - CORE_V) ||
       from_gray(static_cast<uint32_t>((needed >> 22) & 0x7FF)) != static_cast<uint32_t>(15 - CORE_V) ||
       needed_stable_ < 8))
    fail("window command sent before lowest needed held row 0 for 8 cycles");
  if (command && fills) needed_jumped_ = false;
  check_core_reset(command, command_word);
  if (command) accept_command(command_word);
  if (command && reset_command_ > 0 && options_.reset_row < 0 && commands_ >= reset_command_) reset_due_ = true;
  while (!dones_.empty() && dones_.front().cycle <= cycle_) {
    push_event(dones_.front().word, dones_.front().command);
    dones_.pop_front();
  }
}

// After a core reset the first command fills no slot, so the refill serves the
// command from before the reset until then, and no field start is taken until
// a done report with the tag of that empty command. The core leaves S_DONE only
// on the done report of its own command.
void Bench::check_core_reset(bool command, uint64_t command_word) {
  constexpr int kChange = 1, kDone = 4, kRows = 5;   // S_CHANGE, S_DONE, S_ROWS of me_core
  auto* root = dut_->rootp;
  const int state = root->me_core__DOT__state;
  // A field that reads two references must name two ring slots, also when
  // CORE_CTRL bit 1 matches it with one.
  if (last_state_ == kChange && state != kChange && root->me_core__DOT__ref1_ok && root->me_core__DOT__ref2_ok &&
      root->me_core__DOT__ref1_slot == root->me_core__DOT__ref2_slot)
    fail("field %u reads ring slot %d as both references", root->me_core__DOT__seq,
         static_cast<int>(root->me_core__DOT__ref1_slot));
  // A field changed into while the SDRAM reset is seen writes every row
  // invalid and reads no lines, so it need not wait for its done report.
  const bool window_lost = root->me_core__DOT__window_lost;
  if (last_state_ == kDone && state == kRows && !reset_since_command_ && !window_lost) {
    if (!delivered_done_)
      fail("the core left S_DONE of window command %d without a done report", commands_);
    else if (delivered_command_ != commands_)
      fail("the core took the done report of %s, tag %u, for window command %d",
           delivered_command_ == -2 ? "the command from before the core reset" : "an earlier command", delivered_tag_,
           commands_);
  }
  last_state_ = state;
  if (!core_in_reset_ && flush_state_ < 3 && state == kChange && !early_start_seen_) {
    early_start_seen_ = true;
    fail("field start taken into the window before the done report of the empty command after core reset %d",
         core_resets_);
  }
  if (!command) return;

  uint32_t tag = static_cast<uint32_t>((command_word >> 7) & 1);
  if (options_.inject == "tag" && commands_ == 2) tag ^= 1;
  if (last_tag_ >= 0 && static_cast<int>(tag) == last_tag_)
    fail("window command %d carries the tag of the command before it", commands_ + 1);
  last_tag_ = static_cast<int>(tag);
  const bool fills = (command_word & 0x101010u) != 0;
  if (flush_state_ == 1) {
    if (options_.verbose && after_reset_)
      std::printf("  refill left the command from before the core reset after %d words, at command %d\n", old_words_,
                  commands_ + 1);
    if (fills) {
      fail("window command %d, the first after core reset %d, fills a slot", commands_ + 1, core_resets_);
      flush_state_ = 3;
    } else {
      flush_state_ = 2;
      empty_tag_ = tag;
      if (stale_held_ && options_.stale_done == "after-empty") push_stale();
    }
  }
  if (fills && after_reset_ && first_filled_ < 0) {
    first_filled_ = commands_ + 1;
    if (stale_held_ && options_.stale_done == "after-command") push_stale();
  }
}

void Bench::push_stale() {
  stale_held_ = false;
  if (options_.inject == "lost-stale") return;
  push_event(stale_word_, -2);
  if (options_.inject == "late-stale") event_gap_ = 100;
}

// The core reset drops the packets and trace samples of the prologue. A done
// report still due is held back and delivered at the point under test.
void Bench::start_core_reset() {
  reset_due_ = false;
  reset_command_ = -1;
  core_in_reset_ = true;
  core_reset_left_ = 64;
  if (!options_.stale_done.empty()) {
    if (dones_.size() != 1) {
      fail("%zu window commands outstanding at the core reset, not one", dones_.size());
    } else {
      stale_word_ = dones_.front().word;
      stale_held_ = true;
      dones_.clear();
    }
  }
  if (options_.verbose)
    std::printf("  core reset at cycle %llu, window command %d %s\n", static_cast<unsigned long long>(cycle_), commands_,
                stale_held_ ? "outstanding" : "done");
  after_reset_ = true;
  ++core_resets_;
  flush_state_ = 1;
  last_tag_ = -1;
  first_filled_ = -1;
  old_words_ = 0;
  early_start_seen_ = false;
  packets_.clear();
  open_packet_.clear();
  in_packet_ = false;
  drop_after_reset_ = false;
  trace_seen_.clear();
  issued_row_ = -1;
  reads_left_ = 0;
  fetches_ = 0;
}

// Row 0 of a field starts only after the done report of its window command,
// on line RAMs written after that command. Lowest needed keeps the value of a
// row while a read of that row is still to come: a block's reads end three
// cycles after its eighth fetch.
void Bench::check_ordering() {
  auto* root = dut_->rootp;
  const int bx = root->me_core__DOT__bx;
  const int by = root->me_core__DOT__by;
  const bool issued = (bx == last_bx_ + 1 && by == last_by_) || (bx == 0 && by == last_by_ + 1);
  if (issued) {
    issued_row_ = last_by_;
    fetches_ = 0;
    reads_left_ = -1;
    // A row hit by a violation goes out without its lines, and an unmatched
    // row reads only the current field.
    const bool broken = root->me_core__DOT__row_broken;
    const bool matched = root->me_core__DOT__row_matched;
    const bool lost = root->me_core__DOT__field_lost || root->me_core__DOT__window_lost;
    if (reset_command_ > 0 && options_.reset_row >= 0 && commands_ >= reset_command_ && last_by_ >= options_.reset_row)
      reset_due_ = true;
    if (last_bx_ == 0 && last_by_ == 0 && !reset_since_command_ && !root->me_core__DOT__window_lost) {
      ++row0_checks_;
      if (options_.verbose)
        std::printf("  row 0 of command %d issued at cycle %llu, %s\n", commands_, static_cast<unsigned long long>(cycle_),
                    done_since_command_ ? "after its done report" : "without a done report");
      if (!done_since_command_) fail("row 0 issued before the done report of window command %d", commands_);
      for (int slot = 0; slot < 3; ++slot) {
        if (!window_[slot].filled || broken || lost || (!matched && !window_[slot].current)) continue;
        const int first = window_[slot].current ? 0 : -CORE_V - 1;
        const int last = window_[slot].current ? 7 : 8 + CORE_V;
        for (int line = first; line <= last; ++line) {
          const int ram = slot * CORE_M + ((line % CORE_M) + CORE_M) % CORE_M;
          if (ram_epoch_[ram] != commands_) {
            fail("row 0 reads RAM %d (slot %d line %d) written before window command %d", ram, slot, line,
                 commands_);
            break;
          }
        }
      }
    }
  }
  last_bx_ = bx;
  last_by_ = by;

  if (root->me_core__DOT__fetch_go && issued_row_ >= 0 && reads_left_ < 0 && ++fetches_ == 8) reads_left_ = 4;
  const bool reading = issued_row_ >= 0 && reads_left_ != 0;
  if (reads_left_ > 0) --reads_left_;
  if (!reading) return;
  ++release_checks_;
  const int row = options_.inject == "late-read" ? std::max(issued_row_ - 1, 0) : issued_row_;
  const uint32_t current_limit = 8 * row + 16;
  const uint32_t reference_limit = 8 * row + 15 - CORE_V;
  if (needed_[0] > current_limit || needed_[1] > reference_limit || needed_[2] > reference_limit)
    fail("lowest needed %u %u %u released while row %d is still read", needed_[0], needed_[1], needed_[2],
         issued_row_);
}

void Bench::sdram_cycle() {
  refill_word();
  dut_->clk_sdram = 0;
  dut_->lw_en = lw_en_;
  dut_->lw_ram = lw_ram_;
  dut_->lw_addr = lw_addr_;
  dut_->lw_data = lw_data_;
  dut_->eval();
  dut_->clk_sdram = 1;
  dut_->eval();
}

// Advances simulated time to the next clk_core rising edge, with clk_sdram
// edges (7.5 ns) interleaved between the clk_core edges (20 ns).
void Bench::step_until_core_edge() {
  while (next_sdram_ < next_core_) {
    sdram_cycle();
    next_sdram_ += 7500;
  }
  core_cycle();
  next_core_ += 20000;
}

// Coefficients through the shadow copy
void Bench::load_coefficients() {
  for (int bank = 0; bank < 2; ++bank)
    for (int phase = 0; phase < 8; ++phase)
      for (int tap = 0; tap < 6; ++tap) {
        dut_->coef_wr_en = 1;
        dut_->coef_wr_addr = bank * 64 + phase * 8 + tap;
        dut_->coef_wr_data = static_cast<uint32_t>(config_.coef[bank][phase][tap]) & 0x3FF;
        step_until_core_edge();
      }
  dut_->coef_wr_en = 0;
  dut_->coef_commit = 1;
  step_until_core_edge();
  dut_->coef_commit = 0;
  step_until_core_edge();
  if (!dut_->coef_commit_pending) fail("commit not pending");
}

// One field of capture: start, line commits, break and end events
void Bench::capture_field(const FieldPlan& plan, int slot) {
  const me::Field& field = plan.field;

  // idle gap and resets between fields
  for (int k = 0; k < plan.gap_before; ++k) step_until_core_edge();
  if (plan.video_reset_before) {
    video_reset_ = true;
    for (int k = 0; k < 40; ++k) step_until_core_edge();
    video_reset_ = false;
    for (int k = 0; k < 10; ++k) step_until_core_edge();
  }
  if (plan.sdram_reset_before) {
    sdram_reset_ = true;
    reset_since_command_ = true;
    for (int k = 0; k < 40; ++k) step_until_core_edge();
    sdram_reset_ = false;
    for (int slot_k = 0; slot_k < 3; ++slot_k) written_[slot_k] = 0;
    window_[0].filled = window_[1].filled = window_[2].filled = false;
    drop_after_reset_ = in_packet_;
    in_packet_ = false;
    if (options_.verbose) std::printf("  SDRAM reset between fields\n");
    for (int k = 0; k < 10; ++k) step_until_core_edge();
  }
  dut_->active_samples = field.width;
  dut_->active_lines = field.height;
  dut_->generation = field.generation;

  ring_[slot].field = &field;
  ring_[slot].committed = 0;
  uint32_t start = (1u << 29) | (static_cast<uint32_t>(slot) << 26) | (static_cast<uint32_t>(field.parity) << 25) |
                   (static_cast<uint32_t>(field.generation) << 21) | (field.after_video_reset ? 1u << 20 : 0);

  // START INSIDE AN SDRAM RESET
  // The field writer sends the start just before its reset and then forgets
  // the field, so the core must drop the start.
  if (plan.start_in_sdram_reset) {
    const bool early = options_.inject == "early-start";
    if (early) {
      push_event(start);
      for (int k = 0; k < 20; ++k) step_until_core_edge();
    }
    sdram_reset_ = true;
    reset_since_command_ = true;
    for (int k = 0; k < 3; ++k) step_until_core_edge();
    if (!early) push_event(start);
    for (int k = 3; k < 40; ++k) step_until_core_edge();
    end_sdram_reset();
    ring_[slot] = Ring{};
    for (int k = 0; k < 10; ++k) step_until_core_edge();
    return;
  }

  check_lost_rows();
  push_event(start);

  // SDRAM RESET WITH THIS START QUEUED
  // The reset comes while the start waits behind the field being estimated.
  // The field writer drops the field and restarts its ring at slot 0.
  if (plan.sdram_reset_queued) {
    auto* root = dut_->rootp;
    auto waiting = [&]() {
      return root->me_core__DOT__queued != 0 && static_cast<int>(root->me_core__DOT__queue0 & 7) == slot &&
             (root->me_core__DOT__state > 1 || options_.verdict_reset >= 0);
    };
    const uint64_t limit = cycle_ + 4000;
    while (options_.inject != "early-reset" && !waiting() && cycle_ < limit) step_until_core_edge();
    if (options_.verdict_reset >= 0) {
      verdict_reset_armed_ = true;
      while (!verdict_reset_due_ && cycle_ < limit) step_until_core_edge();
      if (!verdict_reset_due_) fail("no verdict word %d before the SDRAM reset", options_.verdict_reset);
      verdict_reset_due_ = false;
    }
    if (waiting()) queued_reset_slot_ = slot;
    if (options_.verbose)
      std::printf("  SDRAM reset with the start of ring slot %d %s\n", slot, waiting() ? "queued" : "not queued");
    sdram_reset_ = true;
    reset_since_command_ = true;
    for (int k = 0; k < 40; ++k) step_until_core_edge();
    end_sdram_reset();
    ring_[slot] = Ring{};
    for (int k = 0; k < 10; ++k) step_until_core_edge();
    return;
  }

  for (int k = 0; k < 20; ++k) step_until_core_edge();
  const bool broken = field.first_bad_line >= 0 && field.first_bad_line < field.height;
  for (int line = 0; line < field.height; ++line) {
    if (broken && line == field.first_bad_line)
      push_event((2u << 29) | (static_cast<uint32_t>(slot) << 26) | static_cast<uint32_t>(line));
    if (plan.video_loss_at_line == line) {
      push_event((2u << 29) | (static_cast<uint32_t>(slot) << 26) | static_cast<uint32_t>(line));
      video_reset_ = true;
      for (int k = 0; k < 40; ++k) step_until_core_edge();
      video_reset_ = false;
      break;
    }
    if (plan.sdram_reset_at_line == line) {
      sdram_reset_ = true;
      reset_since_command_ = true;
      for (int k = 0; k < 40; ++k) step_until_core_edge();
      sdram_reset_ = false;
      for (int slot_k = 0; slot_k < 3; ++slot_k) written_[slot_k] = 0;
      window_[0].filled = window_[1].filled = window_[2].filled = false;
      if (options_.verbose)
        std::printf("  SDRAM reset at line %d, %s\n", line, in_packet_ ? "packet in progress dropped" : "between packets");
      drop_after_reset_ = in_packet_;
      in_packet_ = false;
    }
    for (int k = 0; k < plan.line_cycles; ++k) step_until_core_edge();
    ring_[slot].committed = line + 1;
  }
  for (int k = 0; k < 2 * plan.line_cycles; ++k) step_until_core_edge();
  if (plan.video_loss_at_line >= 0) return;
  if (!broken && !field.raster_valid)
    push_event((2u << 29) | (static_cast<uint32_t>(slot) << 26) | static_cast<uint32_t>(field.height));
  push_event((3u << 29) | (static_cast<uint32_t>(slot) << 26) | (field.raster_valid ? 1u << 19 : 0) |
             (field.committed ? 1u << 18 : 0));
}

void Bench::end_sdram_reset() {
  sdram_reset_ = false;
  for (int slot = 0; slot < 3; ++slot) written_[slot] = 0;
  window_[0].filled = window_[1].filled = window_[2].filled = false;
  drop_after_reset_ = in_packet_;
  in_packet_ = false;
}

// Rows of a field lost with the queue go out at once, not at the next start.
void Bench::check_lost_rows() {
  if (lost_rows_due_ < 0) return;
  if (static_cast<long>(packets_.size()) < lost_rows_due_)
    fail("%zu of %ld packets out at the next field start, the rows of the field queued at the SDRAM reset waited for it",
         packets_.size(), lost_rows_due_);
  lost_rows_due_ = -1;
}

bool Bench::run() {
  Verilated::randReset(2);
  dut_->clk_core = 0;
  dut_->clk_sdram = 0;
  core_in_reset_ = true;
  dut_->rst_core_n = 0;
  dut_->rst_sdram_n = 0;
  dut_->lw_en = 0;
  dut_->event_valid = 0;
  dut_->sdram_in_reset = 0;
  dut_->video_in_reset = 0;
  dut_->vector_full = 0;
  dut_->window_cmd_ready = 1;
  dut_->lines_written_gray = 0;
  dut_->estimate_enable = 1;
  dut_->force_single = config_.force_single;
  uint64_t penalties = 0;
  for (int slot = 0; slot < 8; ++slot) penalties |= static_cast<uint64_t>(config_.penalty[slot] & 0xFF) << (8 * slot);
  dut_->penalties = penalties;
  dut_->cut_ctrl = me::cut_ctrl_word(config_.cut);
  dut_->coef_wr_en = 0;
  dut_->coef_commit = 0;
  dut_->active_samples = plan_.front().field.width;
  dut_->active_lines = plan_.front().field.height;
  dut_->generation = plan_.front().field.generation;
  dut_->eval();
  for (int k = 0; k < 4; ++k) step_until_core_edge();
  core_in_reset_ = false;
  dut_->rst_sdram_n = 1;
  needed_last_ = dut_->lowest_needed_gray;

  load_coefficients();

  // CORE RESET AFTER A PROLOGUE
  // The prologue fields take ring slots from 8 - prologue up, above the fields of the plan.
  if (options_.prologue > 0) {
    const int first_slot = 8 - options_.prologue;
    for (int index = 0; index < options_.prologue; ++index) {
      FieldPlan plan;
      plan.field = make_field(options_.width, options_.height, index & 1, 20 + index, 3, 1, options_.seed);
      plan.line_cycles = plan_.front().line_cycles;
      prologue_.push_back(plan);
    }
    reset_command_ = commands_ + options_.prologue;
    for (int index = 0; index < options_.prologue; ++index) {
      const bool last = index == options_.prologue - 1;
      if (!last || options_.reset_row >= 0) {
        capture_field(prologue_[index], first_slot + index);
        continue;
      }
      const me::Field& field = prologue_[index].field;
      ring_[first_slot + index].field = &field;
      ring_[first_slot + index].committed = 0;
      push_event((1u << 29) | (static_cast<uint32_t>(first_slot + index) << 26) |
                 (static_cast<uint32_t>(field.parity) << 25));
    }
    const uint64_t limit = cycle_ + 20000ull * options_.prologue;
    while ((reset_command_ > 0 || core_in_reset_) && cycle_ < limit) step_until_core_edge();
    if (reset_command_ > 0 || core_in_reset_) {
      fail("core reset not reached after %d window commands", commands_);
      return false;
    }
    load_coefficients();
  }

  // MODEL
  me::Estimator model(config_);
  std::vector<std::vector<me::Packet>> expected;
  int dropped_parity = -1;
  for (const FieldPlan& plan : plan_) {
    if (plan.start_in_sdram_reset) {
      expected.emplace_back();
      model_traces_.emplace_back();
      model_seq_.push_back(0);
      dropped_parity = plan.field.parity;
      continue;
    }
    // The model never sees a dropped start, whose parity the core keeps. For
    // a field of the other parity after the reset, skipping the model's
    // parity test gives the same outcome.
    // The field writer drops the lines of a field hit by an SDRAM reset, so
    // the model sees it as not committed, and it gives no scene-cut figure.
    me::Field field = plan.field;
    if (plan.window_loss) field.committed = false;
    if (dropped_parity >= 0) {
      if (field.parity == dropped_parity || !field.clears_before) {
        fail("the field after a dropped start must have the other parity and clears_before");
        return false;
      }
      field.after_video_reset = true;
      dropped_parity = -1;
    }
    expected.push_back(model.push_field(field));
    model_traces_.push_back(model.trace());
    model_seq_.push_back(static_cast<uint32_t>(model.sequence() - 1));
  }
  size_t through = 0;
  for (const auto& field : expected) packets_through_.push_back(through += field.size());

  // CAPTURE TIMELINE
  int slot = 7;
  for (size_t index = 0; index < plan_.size(); ++index) {
    slot = plan_[index].ring_slot >= 0 ? plan_[index].ring_slot : static_cast<int>(index % 8);
    capture_field(plan_[index], slot);
    if (plan_[index].sdram_reset_queued) lost_rows_due_ = static_cast<long>(packets_through_[index]) - 1;
  }

  // The last field is closed by the start of a field that never gets lines.
  for (int k = 0; k < 20; ++k) step_until_core_edge();
  check_lost_rows();
  push_event((1u << 29) | (static_cast<uint32_t>((slot + 1) % 8) << 26));
  const uint64_t limit = cycle_ + 200000 + 20000ull * plan_.size();
  size_t wanted = 0;
  for (const auto& field : expected) wanted += field.size();
  while (packets_.size() < wanted && cycle_ < limit) step_until_core_edge();
  for (int k = 0; k < 200; ++k) step_until_core_edge();
  block_cycles_ = dut_->block_cycles;
  if (packets_.size() < wanted)
    std::printf("  stopped: core status %08x, lines written %u %u %u, lowest needed %u %u %u, refill lines %d %d %d\n",
                dut_->core_status, written_[0], written_[1], written_[2], needed_[0], needed_[1], needed_[2],
                refill_line_[0], refill_line_[1], refill_line_[2]);

  if (row0_checks_ == 0 || release_checks_ == 0) fail("ordering checks never evaluated");
  if (options_.queued_break >= 0 && !queued_break_seen_)
    fail("the break of field %d did not reach the core while it estimated the field before", options_.queued_break);
  if (!options_.stale_done.empty() && !stale_delivered_)
    fail("the done report from before the core reset was never delivered");
  // The refill must have gone on with the old command through the reset.
  if (options_.prologue > 0 && options_.reset_row >= 0 && old_words_ == 0)
    fail("the refill served no word of the command from before the core reset");
  // The SDRAM reset cases must have been reached as planned.
  for (const FieldPlan& plan : plan_) {
    if (plan.sdram_reset_queued && queued_reset_slot_ != 0)
      fail("the SDRAM reset found no field start of ring slot 0 queued behind the field being estimated");
    if (plan.start_in_sdram_reset && starts_in_reset_ == 0)
      fail("no field start reached the core after the first cycle of the SDRAM reset");
  }

  // COMPARE
  // After an SDRAM reset in a field, each row is either as in the model or
  // written invalid, every row after an invalid one is invalid, and the
  // verdict is not valid. The cut words of that verdict are the model's,
  // which saw the field as not committed.
  std::vector<me::Packet> flat;
  std::vector<bool> lossy;
  for (size_t f = 0; f < expected.size(); ++f)
    for (const auto& packet : expected[f]) {
      flat.push_back(packet);
      lossy.push_back(plan_[f].window_loss);
    }
  bool invalid_seen = false;
  for (size_t p = 0; p < std::min(packets_.size(), flat.size()); ++p) {
    if (!lossy[p]) {
      invalid_seen = false;
      continue;
    }
    me::Packet& want = flat[p];
    const bool verdict = ((want.words[0] >> 16) & 0x7F) == 127;
    me::Packet invalid = want;
    invalid.words[0] &= verdict ? ~(1u << 11) : ~(3u << 10);
    if (!verdict)
      for (size_t w = 1; w < invalid.words.size(); ++w) invalid.words[w] = 0;
    if (verdict || invalid_seen || packets_[p] != want.words) {
      want = invalid;
      invalid_seen = true;
    }
  }
  if (packets_.size() != flat.size())
    fail("%zu packets from the core, %zu from the model", packets_.size(), flat.size());
  for (size_t p = 0; p < std::min(packets_.size(), flat.size()); ++p) {
    const auto& got = packets_[p];
    const auto& want = flat[p].words;
    if (got.size() != want.size()) {
      fail("packet %zu: %zu words, model %zu", p, got.size(), want.size());
      continue;
    }
    for (size_t w = 0; w < got.size(); ++w)
      if (got[w] != want[w]) {
        fail("packet %zu word %zu: core %08x model %08x", p, w, got[w], want[w]);
        break;
      }
  }

  // SCENE CUTS
  // In the scene scenarios the fields asked for must be flagged by the model,
  // and no other. The cut registers must show the last verdict.
  std::vector<int> flagged;
  uint32_t last_cut = 0, last_previous = 0, last_base = 0;
  for (size_t f = 0; f < expected.size(); ++f) {
    if (expected[f].empty()) continue;
    const auto& verdict = expected[f].back().words;
    if (verdict.size() != 5) {
      fail("field %zu: model verdict of %zu words", f, verdict.size());
      continue;
    }
    if ((verdict[1] >> 30) & 1) flagged.push_back(static_cast<int>(f));
    if (options_.verbose)
      std::printf("  field %zu: verdict %08x, cut word %08x, previous %08x, base %08x, settings %08x\n", f, verdict[0],
                  verdict[1], verdict[2], verdict[3], verdict[4]);
    last_cut = verdict[1];
    last_previous = verdict[2];
    last_base = verdict[3];
  }
  if (options_.check_cuts && flagged != options_.expect_cuts) {
    std::string text;
    for (int f : flagged) text += " " + std::to_string(f);
    fail("the model flagged fields%s as scene cuts, not the fields asked for", text.empty() ? " none" : text.c_str());
  }
  if (dut_->cut_count != flagged.size())
    fail("CUT_COUNT %u, %zu fields flagged", dut_->cut_count, flagged.size());
  if (dut_->cut_figure != last_cut || dut_->cut_previous != last_previous || dut_->cut_base != last_base)
    fail("CUT_FIGURE %08x, CUT_PREVIOUS %08x and CUT_BASE %08x, last verdict %08x, %08x and %08x", dut_->cut_figure,
         dut_->cut_previous, dut_->cut_base, last_cut, last_previous, last_base);

  if (options_.verbose)
    for (size_t p = 0; p < packets_.size(); ++p)
      std::printf("  packet %zu: header %08x, %zu words, first word %08x\n", p, packets_[p][0], packets_[p].size(),
                  packets_[p].size() > 1 ? packets_[p][1] : 0);

  // TRACE TAPS AGAINST THE MODEL'S BLOCK RECORDS
  // Group 0 in fields with an odd count, group 1 in the others.
  int estimated = -1;
  for (size_t f = 0; f < plan_.size(); ++f) {
    if (plan_[f].start_in_sdram_reset) continue;
    ++estimated;
    if (plan_[f].window_loss) continue;
    const auto& records = model_traces_[f];
    const int columns = plan_[f].field.width / 8;
    int seen[2] = {0, 0};
    for (size_t index = 0; index < records.size(); ++index) {
      const me::BlockTrace& record = records[index];
      const uint32_t place = ((model_seq_[f] & 0xFF) << 16) | ((index / columns) << 8) | (index % columns);
      for (int group = 0; group < 2; ++group) {
        auto found = trace_seen_.find((static_cast<uint32_t>(group) << 24) | place);
        if (found == trace_seen_.end()) continue;
        ++seen[group];
        const auto& tap = found->second;
        auto bits = [&](int low, int width) {
          uint64_t value = 0;
          for (int b = 0; b < width; ++b) value |= ((tap[(low + b) / 32] >> ((low + b) % 32)) & 1ull) << b;
          return value;
        };
        auto value = [&](int low, int width) {
          const int64_t raw = static_cast<int64_t>(bits(low, width));
          return static_cast<int>(raw >= (1ll << (width - 1)) ? raw - (1ll << width) : raw);
        };
        const int counter = static_cast<int>(bits(group == 0 ? 117 : 143, 4));
        if (counter != (record.counter & 15))
          fail("field %zu block %zu group %d: update counter %d model %d", f, index, group, counter,
               record.counter & 15);
        if (group == 0) {
          if (bits(115, 1) != record.valid || bits(175, 1) != record.valid) {
            fail("field %zu block %zu: matched %d, word VALID %d, model %d", f, index,
                 static_cast<int>(bits(115, 1)), static_cast<int>(bits(175, 1)), record.valid);
            continue;
          }
          if (!record.valid) continue;
          if (static_cast<int>(bits(112, 3)) != record.slot || bits(116, 1) != record.single)
            fail("field %zu block %zu: slot %d single %d, model %d %d", f, index, static_cast<int>(bits(112, 3)),
                 static_cast<int>(bits(116, 1)), record.slot, record.single);
          for (int slot = 0; slot < 8; ++slot)
            if (static_cast<int>(bits(14 * slot, 14)) != record.cost[slot]) {
              fail("field %zu block %zu: cost of slot %d is %d, model %d", f, index, slot,
                   static_cast<int>(bits(14 * slot, 14)), record.cost[slot]);
              break;
            }
        } else {
          if (!record.valid) continue;
          if (bits(147, 1) != 1) fail("field %zu block %zu: field n-1 not shown valid", f, index);
          for (int slot = 0; slot < 8; ++slot)
            if (value(15 * slot, 8) != record.candidate[slot].vx || value(15 * slot + 8, 7) != record.candidate[slot].vy) {
              fail("field %zu block %zu: candidate %d is (%d, %d), model (%d, %d)", f, index, slot,
                   value(15 * slot, 8), value(15 * slot + 8, 7), record.candidate[slot].vx, record.candidate[slot].vy);
              break;
            }
        }
      }
    }
    const int group = (estimated & 1) ? 1 : 0;
    if (seen[group] != static_cast<int>(records.size()) || seen[1 - group] != 0)
      fail("field %zu: %d group 0 and %d group 1 samples for %zu blocks", f, seen[0], seen[1], records.size());
  }
  return failures_ == 0;
}

// SCENARIOS
std::vector<FieldPlan> clean_plan(const Options& options, int dx, int dy2) {
  std::vector<FieldPlan> plan(options.fields);
  for (int index = 0; index < options.fields; ++index) {
    plan[index].field = make_field(options.width, options.height, index & 1, index, dx, dy2, options.seed);
    plan[index].line_cycles = std::max(60, options.width / 8 * 40 / 8 + 20);
  }
  return plan;
}

// A new texture from each field in cuts on, so each of them starts a scene.
// The texture moves one frame line a field, which the zero vector plus one
// update reaches, so the field after a cut costs little without its
// temporal candidates and the fall-back test does not flag it.
// A contrast of 1 in n keeps every pixel within 128 / n of mid-grey.
std::vector<FieldPlan> scene_plan(const Options& options, const std::vector<int>& cuts, int contrast = 1) {
  std::vector<FieldPlan> plan = clean_plan(options, 0, 1);
  for (int index = 0; index < options.fields; ++index) {
    const unsigned scene = static_cast<unsigned>(std::count_if(cuts.begin(), cuts.end(), [&](int c) { return c <= index; }));
    plan[index].field = make_field(options.width, options.height, index & 1, index, 0, 1, options.seed + 7919u * scene);
    for (uint8_t& pixel : plan[index].field.luma) pixel = static_cast<uint8_t>(128 + (pixel - 128) / contrast);
  }
  return plan;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int a = 1; a < argc; ++a) {
    std::string arg = argv[a];
    auto value = [&]() { return a + 1 < argc ? std::string(argv[++a]) : std::string(); };
    if (arg == "--scenario") options.scenario = value();
    else if (arg == "--width") options.width = std::stoi(value());
    else if (arg == "--height") options.height = std::stoi(value());
    else if (arg == "--fields") options.fields = std::stoi(value());
    else if (arg == "--stall") options.stall_percent = std::stoi(value());
    else if (arg == "--refill-every") options.refill_every = std::stoi(value());
    else if (arg == "--seed") options.seed = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--budget") options.budget = std::stoi(value());
    else if (arg == "--inject") options.inject = value();
    else if (arg == "--verbose") options.verbose = true;
    else if (arg == "--restart-delay") options.restart_delay = std::stoi(value());
    else if (arg == "--refill-hold") options.refill_hold = std::stoi(value());
    else if (arg == "--queued-break") options.queued_break = std::stoi(value());
    else if (arg == "--done-delay") options.done_delay = std::stoi(value());
    else if (arg == "--prologue") options.prologue = std::stoi(value());
    else if (arg == "--stale-done") options.stale_done = value();
    else if (arg == "--command-block") options.command_block = std::stoi(value());
    else if (arg == "--verdict-reset") options.verdict_reset = std::stoi(value());
    else if (arg == "--floor") options.floor = std::stoi(value());
    else if (arg == "--floor-cut") options.floor_cut = true;
    else if (arg[0] == '+') continue;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }

  me::Config config;
  config.search_lines = CORE_V;
  config.coef = me::generate_coefficients();

  std::vector<FieldPlan> plan = clean_plan(options, 3, 1);
  const std::string& name = options.scenario;
  if (name == "small" || name == "wide" || name == "stall") {
  } else if (name == "vertical") {
    plan = clean_plan(options, -1, 3);
  } else if (name == "single") {
    config.force_single = true;
  } else if (name == "single-taps") {
    // Bank 1 taps on field n-2, which the generated table leaves at zero
    config.force_single = true;
    for (int phase = 0; phase < 8; ++phase)
      for (int tap = 3; tap < 6; ++tap) config.coef[1][phase][tap] = 20 + 5 * phase + 9 * (tap - 3);
  } else if (name == "broken") {
    plan[2].field.first_bad_line = 9;
    plan[2].field.raster_valid = false;
    plan[4].field.raster_valid = false;
  } else if (name == "video-reset") {
    plan[3].video_reset_before = true;
    plan[3].gap_before = 400;
    plan[3].field.after_video_reset = true;
    plan[3].field.clears_before = true;
    plan[3].field.parity = plan[2].field.parity;
    for (size_t k = 4; k < plan.size(); ++k) plan[k].field.parity = plan[k - 1].field.parity ^ 1;
  } else if (name == "sdram-idle") {
    plan[3].sdram_reset_before = true;
    plan[3].gap_before = 600;
    plan[3].field.clears_before = true;
  } else if (name == "generation") {
    for (size_t k = 3; k < plan.size(); ++k) {
      plan[k].field = make_field(options.width - 16, options.height - 8, plan[k].field.parity, static_cast<int>(k),
                                 3, 1, options.seed);
      plan[k].field.generation = 1;
    }
  } else if (name == "event-order") {
    plan[3].field.first_bad_line = 3;
    plan[3].field.raster_valid = false;
    options.queued_break = 3;
  } else if (name == "field-change") {
    options.restart_delay = std::max(options.restart_delay, 40);
    options.refill_hold = std::max(options.refill_hold, 300);
  } else if (name == "core-reset-stale") {
    // Reset while the command of the last prologue field waits for its done
    // report. One prologue field leaves a stale tag of 0, two leave 1.
    options.prologue = std::max(options.prologue, 1);
    options.reset_row = -1;
    // Every done report lags its command by more than the row 0 lines take,
    // so a done report taken for the wrong command shows in the row 0 check.
    options.done_delay = std::max(options.done_delay, 600);
    if (options.stale_done.empty()) options.stale_done = "after-empty";
  } else if (name == "core-reset-flush") {
    // Reset while the third prologue field, with both references, is at row 1.
    options.prologue = std::max(options.prologue, 3);
    options.reset_row = 1;
  } else if (name == "uncommitted") {
    plan[2].field.committed = false;
  } else if (name == "video-loss") {
    plan[3].video_loss_at_line = 10;
    plan[3].field.first_bad_line = 10;
    plan[3].field.raster_valid = false;
    plan[3].field.committed = false;
    plan[4].video_reset_before = false;
    plan[4].gap_before = 300;
    plan[4].field.after_video_reset = true;
    plan[4].field.clears_before = true;
  } else if (name == "sdram-queued" || name == "sdram-event" || name == "sdram-verdict") {
    // Fields 0 to 2 on ring slots 5 to 7 and field 3 on slot 0. After the
    // SDRAM reset the ring restarts at slot 0 with field 4.
    if (options.fields < 6) {
      std::fprintf(stderr, "%s needs 6 fields or more\n", name.c_str());
      return 2;
    }
    for (size_t k = 0; k < plan.size(); ++k)
      plan[k].ring_slot = static_cast<int>(k < 4 ? (5 + k) % 8 : (k - 4) % 8);
    if (name == "sdram-verdict") {
      // The reset comes between two words of field 2's verdict, so the
      // verdict must be written again whole, and field 3 is dropped.
      if (options.verdict_reset < 0) options.verdict_reset = 1;
      plan[3].sdram_reset_queued = true;
      plan[3].field.clears_before = true;
      plan[3].field.committed = false;
      plan[4].gap_before = 3000;
    } else if (name == "sdram-queued") {
      // The reset comes while field 2 is estimated and field 3 is queued. The
      // field start after a gap shows whether field 3 waited for it.
      plan[2].window_loss = true;
      plan[3].sdram_reset_queued = true;
      plan[3].field.clears_before = true;
      plan[3].field.committed = false;
      plan[4].gap_before = 3000;
    } else {
      // Field 2 is done when field 3 sends its start into the reset.
      plan[3].gap_before = 1500;
      plan[3].start_in_sdram_reset = true;
      plan[4].field.clears_before = true;
    }
  } else if (name == "sdram-loss") {
    plan[3].sdram_reset_at_line = 13;
    plan[3].window_loss = true;
    plan[4].field.clears_before = true;
  } else if (name == "scene-cut" || name == "scene-single") {
    // Field 4 starts a new scene and field 5 is matched against it alone
    options.check_cuts = true;
    options.expect_cuts = {4};
    plan = scene_plan(options, options.expect_cuts);
    config.force_single = name == "scene-single";
  } else if (name == "scene-double") {
    // Cuts into fields 4 and 5, the second flagged by the fall-back test
    options.check_cuts = true;
    options.expect_cuts = {4, 5};
    plan = scene_plan(options, options.expect_cuts);
  } else if (name == "scene-base") {
    // FALLBACK 0 passes every field after a cut, so only the base test
    // keeps field 5, which is not RATIO above the base, from being flagged
    options.check_cuts = true;
    options.expect_cuts = {4};
    plan = scene_plan(options, options.expect_cuts);
    config.cut.ratio = 200;
    config.cut.fallback = 0;
  } else if (name == "scene-floor") {
    // A faint cut, whose figure per block lies near FLOOR
    options.check_cuts = true;
    plan = scene_plan(options, {4}, 8);
    config.cut.floor = options.floor;
    if (options.floor_cut) options.expect_cuts = {4};
  } else if (name == "scene-off") {
    // The same cut with the enable clear and other settings: nothing decided
    options.check_cuts = true;
    plan = scene_plan(options, {4});
    config.cut.enable = false;
    config.cut.ratio = 20;
    config.cut.fallback = 200;
    config.cut.floor = 1;
  } else {
    std::fprintf(stderr, "unknown scenario %s\n", name.c_str());
    return 2;
  }

  // A cut asked for in a field of no new scene must fail the cut check
  if (options.inject == "cut-field") options.expect_cuts = {2};

  const char* points[] = {"", "before-empty", "after-empty", "after-empty-done", "after-command"};
  if (std::find(std::begin(points), std::end(points), options.stale_done) == std::end(points)) {
    std::fprintf(stderr, "unknown stale done point %s\n", options.stale_done.c_str());
    return 2;
  }
  if (options.prologue > 0 && options.fields + options.prologue > 7) {
    std::fprintf(stderr, "%d fields and %d prologue fields do not fit the ring\n", options.fields, options.prologue);
    return 2;
  }
  if (options.stale_done == "before-empty" && options.command_block < 20) {
    std::fprintf(stderr, "before-empty needs --command-block of 20 or more\n");
    return 2;
  }

  Bench bench(options, config, plan);
  const bool ok = bench.run();
  const uint32_t cycles = bench.block_cycles();
  const int per_block = static_cast<int>(cycles & 0xFFFF);
  const int per_row = static_cast<int>(cycles >> 16);
  std::printf("%s: %d fields of %dx%d, M=%d V=%d, %llu clk_core cycles, block %d cycles, row %d cycles\n",
              name.c_str(), options.fields, options.width, options.height, CORE_M, CORE_V,
              static_cast<unsigned long long>(bench.core_cycles()), per_block, per_row);
  // One block column gives no block period within a row.
  bool budget_ok = options.width == 8 ? per_block == 0 : per_block > 0 && per_block <= options.budget;
  if (!budget_ok)
    std::printf("  block period %d cycles outside the budget of %d\n", per_block, options.budget);
  std::printf("%s %s\n", (ok && budget_ok) ? "PASS" : "FAIL", name.c_str());
  return (ok && budget_ok) ? 0 : 1;
}
