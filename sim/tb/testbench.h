#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "checker.h"
#include "clock.h"
#include "me_model.h"
#include "pattern.h"
#include "scenario.h"
#include "sdram_model.h"
#include "trace_check.h"
#include "usb_host.h"
#include "video_source.h"

class VerilatedContext;
class VerilatedFstC;
class Vtb_harness;

namespace tb {

enum Domain { kUsbDomain, kCoreDomain, kSdramDomain, kVideoDomain };

struct Options {
  std::string scenario;
  std::string coef_file;
  std::string report;
  int corrupt_expected = -1;
  bool corrupt_first_exact = false;
  int corrupt_trace_word = -1;    // self-test: flip this bit of this word of the middle entry of every dump
  int corrupt_trace_bit = 0;
  bool corrupt_recovery = false;  // self-test: clear VALID in the first recovered field that is checked
  static constexpr int kRegisterVerdict = -2;  // the verdict whose cut word CUT_FIGURE read
  int corrupt_verdict_field = -1;  // self-test: flip this bit of this word of the verdict of this source field
  int corrupt_verdict_word = 0;
  int corrupt_verdict_bit = 0;
  uint64_t corrupt_decision = 0;  // self-test: at_decision presents its event this many ps later
  bool verbose = false;
  bool report_to_stderr = false;  // the result lines of a host program own stdout
  int corrupt_host_tag = -1;      // self-test: record this host request (from 0) with the next tag
  std::string dump;               // prefix of packet files: PREFIX.expected and PREFIX.received
  std::string trace;              // FST file, for a build with TRACE=1
  uint64_t trace_from = 0;
  uint64_t trace_to = ~0ull;
};

struct Request {
  int tag = 0;
  bool write = false;
  bool bad_opcode = false;
  uint8_t opcode = 0;
  uint32_t address = 0;
  uint32_t data = 0;
  uint64_t queued = 0;
  uint64_t byte_begin = 0;
  uint64_t byte_end = 0;
  bool answered = false;
  uint64_t answered_at = 0;
  int status = -1;
  uint32_t read_data = 0;
  bool check_data = false;
  uint32_t expect_data = 0;
  uint32_t mask = 0xFFFFFFFFu;
  int expect_status = -1;         // -1: 0, or 0/1/3 near a reset of its domain
  bool strict_status = false;     // expect_status alone, also near a reset
  uint64_t within = 0;            // answer due this long after the last byte was taken, 0 for no limit
  uint64_t taken_at = kNever;     // last byte read by the device
  uint64_t bytes_out_at_take = 0; // device bytes received by then
  bool check_differs = false;     // the masked data must differ from differs_data
  uint32_t differs_data = 0;
  bool check_range = false;       // the masked data must lie in [range_low, range_high]
  uint32_t range_low = 0, range_high = 0xFFFFFFFFu;
  bool may_be_lost = false;
  int burst = -1;
  std::string note;
  std::function<void(const Request&)> on_answer;
};

struct ResetWindow {
  Domain domain = kCoreDomain;
  uint64_t begin = 0;
  uint64_t end = kNever;          // known once the reset request is answered
  std::string what;
  int restart = -1;               // video clock start that ends it
  uint64_t answered = kNever;     // answer to the SOFT_RESET write
};

struct ConfigPoint {
  uint64_t time = 0;
  me::Config config;
};

struct Burst {
  Domain domain = kCoreDomain;
  uint32_t address = 0;
  uint32_t reset_value = 0;
  uint32_t mask = 0xFFFFFFFFu;
  uint32_t before = 0;
  std::vector<int> requests;
  int reset_request = -1;         // the SOFT_RESET write it follows
  bool may_miss = false;          // a miss behind a device packet is noted, not failed
};

class Testbench {
 public:
  explicit Testbench(const Options& options);
  ~Testbench();
  int run();

  // HOST SESSION
  // start() sets the pins, advance() runs the design until until_ps or until stop() holds after an
  // event, and returns true only when stop() held. The scenario's own commands run as before up to
  // host_session, after which the host program drives the link.
  void start();
  bool advance(uint64_t until_ps, const std::function<bool()>& stop);
  bool running() const { return !finished_ && !halted_; }
  bool in_host_session() const { return host_session_; }
  uint64_t now() const { return now_; }

  // Host program bytes toward the device, and device bytes toward the host program, raw and in order
  void host_send(const uint8_t* data, size_t size);
  size_t host_available() const { return usb_.device_bytes.size(); }
  size_t host_take(uint8_t* data, size_t capacity);
  uint64_t last_device_byte() const { return usb_.last_device_byte; }

  // A scenario command at the current time, advancing time while it waits
  bool control(const std::string& text, std::string& message);

  // Drains the host program's outstanding requests, then runs every end check; 0 for a pass
  int finish_session(uint64_t drain_limit_ps);
  int finish();

 private:
  struct Pins;
  Pins read_pins() const;
  bool step_once();
  void reset_usb_link(uint64_t t);
  void restart_usb_clock(uint64_t t);
  void host_request(const uint8_t* bytes);
  void set_host_stream(bool on);
  void note_freeze(const Request& request, bool on);
  std::string sdram_window() const;

  // scenario
  std::function<bool(uint64_t)> make_step(const Command& command);
  void step_scenario(uint64_t t);
  void setup(const Command& command);

  // host requests
  int request(bool write, uint32_t address, uint32_t data, const std::string& note = "", int opcode = -1);
  int read_expect(uint32_t address, uint32_t value, uint32_t mask = 0xFFFFFFFFu, const std::string& note = "");
  void process_responses(uint64_t t);
  bool all_answered() const;
  void queue_configuration(bool stream_enable);
  void check_requests();
  bool near_reset(Domain domain, uint64_t from, uint64_t to) const;
  bool resets_seen() const;
  void check_bursts();

  // trace unit
  std::function<bool(uint64_t)> make_trace_step(const Command& command);
  void take_trace_packets(uint64_t t);
  void check_traces(const CheckResult& result);

  // results
  std::vector<FieldPlan> build_plans();
  bool apply_holds(std::vector<FieldPlan>& plans, bool report = false, bool late_start_queued = false);
  void check_memory_map(const std::vector<FieldPlan>& plans);
  void report_latency(const std::vector<FieldPlan>& plans, const CheckResult& result);
  void check_reach(const std::vector<FieldPlan>& plans, const CheckResult& result);
  void check_recovery(const std::vector<FieldPlan>& plans, const CheckResult& result);
  void check_cuts(const std::vector<FieldPlan>& plans, const CheckResult& result);
  uint32_t cut_ctrl_at(uint64_t t) const;
  void track_cut_ctrl(Request& request);
  std::function<bool(uint64_t)> make_decision_step(const Command& command);
  me::Config config_at(uint64_t t) const;
  int generation_at(uint64_t t) const;
  void error(uint64_t t, const std::string& text);
  void note(const std::string& text);

  Options options_;
  Scenario scenario_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_harness> top_;
  VerilatedFstC* trace_ = nullptr;  // owned, only with TRACE=1

  DriftClock oscillator_;
  DriftClock video_clock_;
  UsbHost usb_;
  SdramTiming sdram_timing_;
  std::unique_ptr<SdramModel> sdram_;
  std::unique_ptr<LumaPattern> pattern_;
  std::unique_ptr<VideoSource> source_;

  Raster reference_;
  me::Config config_;             // full configuration the host loads
  me::Config register_config_;    // as the registers hold it now
  bool check_lost_ = false;
  bool check_latency_ = false;
  struct Reach {
    int row;                      // -1 for the last block row
    int vy;
    std::string text;
  };
  std::vector<Reach> reach_;
  std::string recovery_waiver_;   // reason given by recovery_unchecked
  std::vector<uint64_t> configured_at_;  // COEF_COMMIT answers, the end of a reconfiguration
  bool watchdog_check_ = false;
  int watchdog_request_ = -1;
  uint64_t row_latency_ = 0;
  std::vector<std::pair<uint64_t, uint64_t>> pauses_;
  bool check_map_ = false;
  bool expect_matches_ = true;
  int watchdog_expected_ = 0;     // firings the scenario expects, counted over core resets
  std::set<int> watchdog_fields_; // source fields the watchdog may give up
  uint32_t watchdog_before_reset_ = 0;
  uint32_t watchdog_firings_ = 0xFFFFFFFFu;  // read at finish with status 0
  // Fields on the 1080i reset values that held the estimator, from their start
  // to the arrival of their verdict, and the firings that follow from them
  std::vector<std::pair<uint64_t, uint64_t>> holds_;
  int hold_firings_ = 0, hold_firings_open_ = 0;
  uint64_t hold_until() const;
  std::vector<int> expect_full_;  // source fields whose rows must all be VALID without SINGLE

  // Scene cuts: CUT_CTRL as loaded and written, and what the scenario expects of the verdicts
  struct CutExpectation {
    int line = 0;
    std::string key;              // cut, no_cut or decided
    int first = 0, last = -1;     // source fields, last -1 for every later one
    bool value = true;
    int following = 2;            // expect_cut: fields after it whose rows are checked
  };
  std::vector<CutExpectation> cut_expectations_;
  bool probe_child_ = false;      // a copy forked by at_decision, which exits without a report
  bool cut_checks_ = false;       // verdicts must carry the cut words, and the cut registers are read at finish
  bool cut_ctrl_set_ = false;     // configure writes cut_ctrl_
  uint32_t cut_ctrl_ = 0x040D3001u;
  std::vector<std::pair<uint64_t, uint32_t>> cut_writes_;  // answers of CUT_CTRL writes
  int cut_count_expected_ = -1;
  int cut_count_request_ = -1, cut_figure_request_ = -1, cut_previous_request_ = -1, cut_base_request_ = -1;
  uint64_t time_limit_ = 5000 * kUs;
  uint64_t now_ = 0;
  bool finished_ = false;
  bool halted_ = false;           // stopped by an error of the run itself
  bool started_ = false;
  bool checked_ = false;
  int verdict_ = 1;
  uint64_t button_low_since_ = 0;
  bool usb_reset_reported_ = false;
  uint64_t last_progress_ = 0;

  // host session
  bool host_session_ = false;
  int host_requests_ = 0;
  uint64_t stream_off_since_ = kNever;
  // Ring freeze by CORE_CTRL bit 2: each bound runs from the write's request to its answer
  struct Freeze {
    uint64_t on_sent = 0, on_answered = 0;
    uint64_t off_sent = kNever, off_answered = kNever;
  };
  std::vector<Freeze> freezes_;
  bool freeze_requested_ = false;
  uint64_t session_end_ = kNever;   // last host activity, before the run goes on alone
  int trailing_pause_ = -1;         // stream left off by the host to the end of the run
  std::vector<uint8_t> host_partial_;
  std::function<bool(uint64_t)> control_step_;
  struct HostShadow {
    uint32_t samples = 2200 | 1920 << 16;
    uint32_t lines = 540;
    uint32_t field0 = 563 | 20 << 16;
    uint32_t field1 = 562 | 20 << 16;
    me::Config config;            // penalties, force_single and the committed table
    me::CoefTable coef{};         // table being written
    int coef_address = 0;
    TraceArm arm;
  } shadow_;
  uint64_t sdram_lag_ = 0;        // sdram_clk rising edge after the last command pin change
  uint64_t last_command_change_ = kNever;
  bool button_ = false;
  uint64_t button_release_ = kNever;
  uint64_t usb_restart_ = kNever;
  uint64_t usb_link_reset_at_ = kNever;

  struct SdramCell {
    int bank, row, column;
    uint32_t value;
  };
  std::vector<SdramCell> sdram_expect_;

  size_t pc_ = 0;
  std::function<bool(uint64_t)> step_;
  std::string step_text_;

  std::vector<Request> requests_;
  size_t next_answer_ = 0;
  size_t responses_seen_ = 0;
  int next_tag_ = 1;
  uint64_t bytes_queued_ = 0;
  int bad_requests_ = 0;
  std::vector<ResetWindow> windows_;
  std::vector<ConfigPoint> configs_;
  std::vector<std::pair<uint64_t, int>> generations_;
  int generation_ = 0;
  std::vector<uint64_t> core_resets_;
  std::vector<uint64_t> video_starts_;
  std::vector<VideoRestart> video_restarts_;
  std::vector<Burst> bursts_;
  bool link_reset_seen_ = false;
  uint64_t last_status_packets_ = 0;
  bool status_carry_ = false;     // a vector packet was in flight at the last STREAM_STATUS read
  std::vector<std::pair<std::string, uint32_t>> statistics_;

  // trace dumps and what each scenario expects of them
  struct TraceExpectation {
    int dump = -1;
    int line = 0;
    std::vector<std::string> words;
  };
  TraceAssembler dumps_;
  size_t packets_seen_ = 0;
  size_t requests_taken_ = 0;
  TraceArm staged_arm_;
  std::vector<TraceArm> arms_;
  std::vector<TraceExpectation> trace_expectations_;
  std::vector<uint64_t> link_resets_;
  size_t dumps_at_request_ = 0;
  long trace_mark_ = -1;          // dumps seen at trace_mark, checked by the next trace_none
  bool stream_enable_ = false;

  int errors_ = 0;
  std::vector<std::string> messages_;
  std::vector<std::string> notes_;
};

}  // namespace tb
