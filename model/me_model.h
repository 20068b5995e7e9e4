// Bit-exact reference model of the dual-field motion estimator.
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace me {

// SIZES
constexpr int kMaxWidth = 1920;
constexpr int kMaxHeight = 540;
constexpr int kSlots = 8;
constexpr int kPhases = 8;
constexpr int kTaps = 6;
constexpr int kVerdictRow = 127;
constexpr int kCostMax = 16383;
constexpr int kVerdictWords = 5;    // header, cut word, previous word, base word, settings word
constexpr uint32_t kFigureMax = 0x0FFFFFFF;

// COEFFICIENT TABLE
// coef[bank][phase][tap], taps 0..2 on field n-1, 3..5 on field n-2
using CoefTable = std::array<std::array<std::array<int, kTaps>, kPhases>, 2>;

struct Vector {
  int vx = 0;
  int vy = 0;
  bool operator==(const Vector& other) const { return vx == other.vx && vy == other.vy; }
};

// CUT_CTRL fields, RATIO and FALLBACK in sixteenths, FLOOR per block
struct CutSettings {
  bool enable = true;
  int ratio = 48;
  int fallback = 13;
  int floor = 4;
};

struct Config {
  int search_lines = 8;                                   // V
  std::array<int, kSlots> penalty = {0, 8, 8, 4, 4, 24, 0, 24};
  bool force_single = false;                              // CORE_CTRL bit 1
  CoefTable coef{};                                       // all zero until loaded
  CutSettings cut;                                        // CUT_CTRL
};

// Cut state carried into a field, as its previous and base words show it
struct CutState {
  bool figure = false;            // field n-1 gave a figure
  bool cut = false;               // field n-1 was flagged
  uint32_t value = 0;             // P, figure of field n-1, 28 bits
  bool base_figure = false;       // a base was carried
  uint32_t base = 0;              // Q, figure of the last field that gave one and was not flagged
  bool operator==(const CutState& other) const {
    return figure == other.figure && cut == other.cut && value == other.value &&
           base_figure == other.base_figure && base == other.base;
  }
};

// One captured field as the estimator sees it
struct Field {
  int parity = 0;                 // F bit
  int width = kMaxWidth;          // active samples, multiple of 8
  int height = kMaxHeight;        // active lines
  int generation = 0;             // settings generation, 4 bits
  std::vector<uint8_t> luma;      // width * height, line after line
  int first_bad_line = -1;        // first active line hit by a violation or clock loss; -1 or >= height for none
  bool raster_valid = true;       // whole raster valid up to the next field start
  bool committed = true;          // every line reached SDRAM
  bool after_video_reset = false; // first field captured after a video reset or clock loss
  bool after_freeze = false;      // first field captured after a ring freeze: parity test skipped, references cleared
  bool clears_before = false;     // clock loss, video, SDRAM or core reset seen since the field change into the previous field
  int abandoned_row = -1;         // watchdog: first block row not started when it fired, -1 if it never fired
};

struct Packet {
  std::vector<uint32_t> words;    // header first
};

// Per-block record behind the trace tap
struct BlockTrace {
  bool valid = false;             // block matched
  bool single = false;
  int slot = 0;                   // winning slot
  int counter = 0;                // update counter value of the block
  std::array<Vector, kSlots> candidate{};
  std::array<int, kSlots> cost{};
  std::array<int, kSlots> sum{};  // signed sum D of cur - pred
  std::array<int, kSlots> offset_cost{};  // sum of |cur - pred - offset|, the offset from D
  int figure_cost = 0;            // lowest offset cost of the candidates, saturated, zero when not matched
  int activity = 0;               // horizontal activity of the block, zero when not matched
};

// WORD PACKING
uint32_t pack_vector_word(bool valid, bool single, const Vector& v, int cost);
uint32_t pack_header(int seq, int parity, int row, int generation, bool valid, bool single,
                     bool broken, bool noref, int lost);
// A block row as written without matching after an SDRAM reset: VALID, SINGLE and
// every vector word clear, BROKEN and NOREF those of the row outcome
Packet unmatched_row(const Packet& row);
uint32_t pack_cut_word(bool decided, bool cut, bool figure, uint32_t value);
uint32_t pack_previous_word(const CutState& state);
uint32_t pack_base_word(const CutState& state);
// Cut or previous word: bit 30 CUT, bit 29 FIGURE, bits 27:0 the figure; no base
CutState cut_state_from_word(uint32_t word);
// State carried into a field from the previous and base words of its own verdict
CutState cut_state_from_words(uint32_t previous_word, uint32_t base_word);
// State carried into field n+1 from the cut and base words of field n's verdict
CutState next_cut_state(uint32_t cut_word, uint32_t base_word);
uint32_t cut_ctrl_word(const CutSettings& settings);
CutSettings cut_settings_from_word(uint32_t word);

// ALGORITHM PIECES
// Predicted block and cost of one candidate; cur, ref1, ref2 are whole fields
struct Candidate {
  Vector v;
  int cost = 0;
};
int prediction_cost(const Config& config, int bank, const Field& cur, const Field& ref1,
                    const Field& ref2, int bx, int by, const Vector& v, int penalty);
// Cost and signed sum D of one candidate
struct CandidateMatch {
  int cost = 0;                   // SAD plus penalty, saturated at kCostMax
  int sum = 0;                    // D, -16,320 to +16,320
  int offset_cost = 0;            // sum of |cur - pred - offset|, 0 to 32,640
};
CandidateMatch match_candidate(const Config& config, int bank, const Field& cur, const Field& ref1,
                               const Field& ref2, int bx, int by, const Vector& v, int penalty);
// Offset of a candidate from its signed sum D: D / 64 rounded, -255 to +255
int block_offset(int sum);
// Sum of |cur(x + 1) - cur(x)| over the 56 horizontal pairs of the block, 0 to 14,280
int block_activity(const Field& cur, int bx, int by);
// Figure of a field from the matched blocks' lowest offset costs E and activities A:
// 4096 E / (A + blocks), 0 when the divisor is 0
uint32_t field_figure(uint64_t cost_sum, uint64_t activity_sum, int counted);
Vector clamp_vector(int vx, int vy, int bx, int blocks_per_row, int search_lines);
Vector update_vector(int index);  // entry of the update table

// Coefficient generator, the same table the host loads
CoefTable generate_coefficients();

// Cut word of a field from its figure, the carried state and the settings taken
// at the change into it; cost_sum is the S and blocks the B of the floor test.
// After a flagged field the figure must also exceed RATIO/16 of the base.
uint32_t decide_cut(const CutSettings& settings, const CutState& carried, bool figure, uint32_t value,
                    uint64_t cost_sum, int blocks);

// STATE CARRIED INTO ONE FIELD
// Vector bank of the estimator field before, as the temporal slots read it
struct VectorBank {
  int columns = 0;                // block columns of that field, 0 for no field
  int rows = 0;
  std::vector<Vector> vectors;    // columns * rows, row order
  std::vector<bool> valid;
};

struct FieldState {
  bool reference1_valid = false;  // status of field n-1 taken at the change into field n
  bool reference2_valid = false;  // status of field n-2
  VectorBank previous;            // winners of field n-1 with their valid bits
  int sequence = 0;               // SEQ of field n, sent modulo 256
  CutState cut;                   // carried into field n, the previous and base words of its verdict
};

// Vector bank from the vector words of a field as sent, one word per block in row order
VectorBank bank_from_words(int width, int height, const std::vector<uint32_t>& words);
// Vector bank from the packets of a field as sent, rows in order, verdict optional
VectorBank bank_from_packets(const std::vector<Packet>& packets);

// Field n's packets from a given state, the same as push_field gives in the full run.
// A reference is read only while its status is valid, so an empty Field may stand for it.
// A carried cut clears the status of field n-2 and zeroes the temporal candidates here,
// so the reference status may be given before or after the scene-cut mask.
std::vector<Packet> estimate_field(const Config& config, const Field& field, const Field& reference1,
                                   const Field& reference2, const FieldState& state);

// ESTIMATOR
class Estimator {
 public:
  explicit Estimator(const Config& config);

  // Estimate the next captured field and return its packets: one per block row, then the verdict
  std::vector<Packet> push_field(const Field& field);

  // Winner and candidates of the last estimated field, for statistics and trace checks
  const std::vector<Vector>& winners() const { return winners_; }
  const std::vector<bool>& winner_valid() const { return winner_valid_; }

  // A field that capture stored but whose start the core dropped from its queue:
  // it becomes a reference like any other, gives no packets and takes no SEQ
  void store_field(const Field& field);

  // Core reset: sequence number, stored vectors and reference status are lost
  void core_reset();

  // Register and coefficient RAM state; takes effect from the next push_field
  void set_config(const Config& config) { config_ = config; }
  const Config& config() const { return config_; }

  // Reference status taken at the last field change
  bool reference1_valid() const { return reference1_valid_; }
  bool reference2_valid() const { return reference2_valid_; }
  const std::vector<BlockTrace>& trace() const { return trace_; }

  int sequence() const { return sequence_; }

  // Bank that the temporal slots of the next field read, unless a cut zeroes them
  const VectorBank& vector_bank() const { return previous_; }

  // Cut state carried into the next field
  const CutState& cut_state() const { return cut_state_; }

 private:
  void remember(const Field& field);

  Config config_;
  std::vector<Field> history_;        // up to two previous fields with their reference status
  std::vector<bool> history_ok_;
  int sequence_ = 0;
  int last_parity_ = -1;
  VectorBank previous_;
  std::vector<Vector> winners_;
  std::vector<bool> winner_valid_;
  std::vector<int> winner_cost_;
  std::vector<BlockTrace> trace_;
  bool reference1_valid_ = false;
  bool reference2_valid_ = false;
  CutState cut_state_;
};

// TEXT FORMATS
// Packet file: one packet per line, words in hex separated by spaces
void write_packets(const std::string& path, const std::vector<Packet>& packets);
std::vector<Packet> read_packets(const std::string& path);
// Coefficient file: 96 lines "bank phase tap value", the generated table format
CoefTable read_coefficients(const std::string& path);

// Sequence file: "MESEQ <width> <height> <fields> <first_parity>" line, then raw luma field by field
struct Sequence {
  int width = 0;
  int height = 0;
  int fields = 0;
  int first_parity = 0;
  std::vector<uint8_t> luma;      // fields * height * width
};
Sequence read_sequence(const std::string& path);
void write_sequence(const std::string& path, const Sequence& sequence);
// Field record of a clean capture: parity alternates from first_parity, generation 0
Field sequence_field(const Sequence& sequence, int index);

}  // namespace me
