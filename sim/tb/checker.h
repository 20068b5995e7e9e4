#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "clock.h"
#include "me_model.h"
#include "trace_check.h"
#include "usb_host.h"

namespace tb {

// One captured field as the design should see it, with the freedom that a
// reset near it leaves
struct FieldPlan {
  me::Field field;
  me::Config config;
  int source_index = 0;
  uint64_t start = 0;
  bool core_reset_before = false;

  bool absent = false;            // capture was still in reset or waiting at its field start
  bool may_be_absent = false;     // capture or the field writer may not have started it
  bool start_may_drop = false;    // SDRAM reset: the core may drop its field start after capture saw it
  bool start_may_vanish = false;  // video reset or clock stop just after the F edge: start and end words may be lost
  bool commit_flexible = false;   // SDRAM reset: its lines may or may not all have been committed
  std::vector<int> bad_lines;     // other first_bad_line values the timing allows
  bool clears_flexible = false;   // SDRAM reset around the field start before: clears_before either way
  bool watchdog_ok = false;       // the scenario expects the watchdog to give this field up at any row
  // An SDRAM reset took the field from the field writer before its violation
  // was reported: the rows then carry no BROKEN, and the verdict has it only
  // when a video reset or clock loss came before the next field start
  int unreported = 0;             // 0 reported, 1 either, 2 not reported
  bool orphan_broken = false;
  bool orphan_open = false;       // the loss came while the next field start waited behind the SDRAM reset
  // A field that capture started on the 1080i reset values after a core reset
  // is 1,920 x 540 with generation 0, and holds the estimator for its 68 rows
  int reset_values = 0;           // 0 no, 1 either, 2 yes
  bool held = false;              // stored while such a field held the estimator, its start dropped from the queue
  int given_up_row = -1;          // the watchdog gives it up at this row, its start having waited too long
  bool after_freeze = false;      // the ring was frozen since the source field start before
  uint32_t cut_ctrl = 0x040D3001u;  // CUT_CTRL taken at the field change into this field
  bool cut_ctrl_open = false;     // a CUT_CTRL write came near that field change, so cut_ctrl_before may hold
  uint32_t cut_ctrl_before = 0x040D3001u;

  bool drop_ok = false;           // every packet may be missing or cut short (USB side only)
  bool invalid_ok = false;        // every row may be all-invalid instead of equal
  bool tail = false;              // too late in the run to be complete

  // Block rows then the verdict. Only rows whose timing straddles a reset get any freedom.
  struct RowRule {
    bool drop_ok = false;         // may be missing
    bool invalid_ok = false;      // may be all-invalid
    bool cut_ok = false;          // may be completed with zeros
    bool gone = false;            // must be missing: the field in progress at a core reset
    std::string rule;
  };
  std::vector<RowRule> rows;
  std::vector<uint64_t> row_ready;  // last line of the row complete at the input, kNever if never
};

// CAPTURE RESTART AFTER THE VIDEO CLOCK STARTS
// rst_video is held until the monitor has seen 1,024 toggles of clk_video / 32
// and is then released after the reset synchronizer and 64 clk_video cycles.
// The divider runs free, so the first toggle comes 1 to 16 cycles after the
// clock starts. A field start before ready_early is never captured, one after
// ready_late always is, and one in between may go either way. Capture takes
// a field start only at an EAV whose line before it ended after the reset,
// so ready_late also holds one line of the source raster.
struct VideoRestart {
  static constexpr uint64_t kEarlyRises = 1023 * 16;
  static constexpr uint64_t kLateRises = 1024 * 16 + 3 + 64;
  static constexpr uint64_t kSettingsTime = 3 * kUs;   // clk_core synchronizers and the settings handshake

  uint64_t start = 0;
  uint64_t rises = 0;             // vid_clk rising edges since start
  uint64_t ready_early = kNever;
  uint64_t ready_late = kNever;
  uint64_t line_time = 0;         // a field start needs the EAV of the line before it seen out of reset

  void rising_edge(uint64_t t);
};

enum class Capture { kAbsent, kEither, kPresent };
Capture capture_of(const VideoRestart& restart, uint64_t field_start);

// An SDRAM domain reset empties the vector ring and the readout FIFO, so every
// packet not yet read by the host at that moment may be lost, and the one in
// flight may be completed with zeros.
struct RingReset {
  uint64_t begin = 0;
  uint64_t end = 0;
};

struct CheckOptions {
  bool check_lost = false;
  std::vector<RingReset> ring_resets;
  std::vector<RingReset> readout_resets;  // USB clock stops: the readout FIFO is emptied
  int corrupt_expected = -1;      // self-test: flip a bit of this expected word (flat index)
  bool corrupt_first_exact = false;  // self-test: flip a bit of the first packet that compared equal
  size_t max_combinations = 4096;
  std::string dump_expected;      // packet file of the chosen outcome, for a diff against the received stream
};

struct PacketMatch {
  int plan = 0;
  int row = 0;                    // 127 for the verdict
  int packet = 0;                 // index among the received device packets
  bool exact = false;
  bool cut = false;               // cut short by a reset and completed with zeros
};

struct CheckResult {
  int errors = 0;
  std::vector<PacketMatch> matches;
  std::vector<std::string> messages;
  std::string variant;            // chosen outcome of the flexible fields
  std::string search;             // how the outcomes were searched when not all were tried
  int packets_expected = 0;
  int packets_received = 0;
  int packets_exact = 0;
  std::vector<int> exact;         // expected packets that compared equal
  int packets_invalid_variant = 0;
  int packets_cut = 0;
  int packets_missing_allowed = 0;
  int fields_compared = 0;
  int valid_words = 0;
  int single_words = 0;
  std::vector<ModelField> model_fields;  // per-block records of the chosen outcome, for the trace checks
};

CheckResult check_vectors(const std::vector<FieldPlan>& plans, const std::vector<DevicePacket>& received,
                          const CheckOptions& options);

std::string describe_header(uint32_t header);

}  // namespace tb
