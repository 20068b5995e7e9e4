#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "me_model.h"

// Plain second implementation of the algorithm, kept apart from the model so
// that the two can be compared word for word.
namespace reference {

struct Vec {
  int vx = 0;
  int vy = 0;
};

int floor_div(int numerator, int denominator);
int modulo(int value, int divisor);

// GEOMETRY
int blocks_per_row(int width);
int block_rows(int height);
int pixel(const me::Field& field, int line, int x);

// WORDS
uint32_t vector_word(bool valid, bool single, int vx, int vy, int cost);
uint32_t header_word(int seq, int parity, int row, int generation, bool valid, bool single,
                     bool broken, bool noref, int lost);

// ALGORITHM PIECES
me::CoefTable coefficients();
Vec update(int index);
Vec clamp(int vx, int vy, int bx, int blocks, int search_lines);
int predict(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
            const me::Field& ref2, int x, int y, int vx, int vy);
int cost(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
         const me::Field& ref2, int bx, int by, int vx, int vy, int penalty);
// Cost, the sum D of cur - pred and the offset cost over the block
struct Match {
  int cost = 0;
  int sum = 0;
  int offset_cost = 0;    // sum of |cur - pred - m|, m = D / 64 rounded half up
};
Match match(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
            const me::Field& ref2, int bx, int by, int vx, int vy, int penalty);
// Sum of |cur(x + 1) - cur(x)| over the seven pairs of each line of the block
int activity(const me::Field& cur, int bx, int by);
// floor(4096 E / (A + N)), zero when N is zero
long long figure(long long cost_sum, long long activity_sum, long long blocks);

// SCENE CUT
constexpr uint32_t kCutControlReset = 0x040D3001;

struct CutSettings {
  bool enable = false;
  int ratio = 0;       // sixteenths
  int fallback = 0;    // sixteenths
  int floor = 0;       // per block
};
CutSettings cut_settings(uint32_t control);

// State carried into a field: the figure P of the field before, whether it
// was flagged, and the base Q
struct CutState {
  bool figure = false;
  bool flagged = false;
  long long value = 0;
  bool base_figure = false;
  long long base = 0;
};

uint32_t cut_word(bool decided, bool cut, bool figure, long long value);
uint32_t previous_word(const CutState& state);
uint32_t base_word(const CutState& state);

// Deliberate departures, used only to prove that a scenario can tell them apart
enum class Mutation {
  none,
  clamp_before_update,   // clamp the base, then add the update and clamp again
  tie_to_higher_slot,
  row_start_zero,        // slots 6 and 7 read zero at bx = 0
  counter_runs_on,       // update counter not restarted at a field change
  temporal_swapped,      // slot 1 reads (bx+1, by) and slot 2 reads (bx, by+1)
  spatial_swapped,       // slot 3 reads (bx-1, by-1) and slot 4 reads (bx+1, by-1)
  figure_winner,         // E sums the winner's offset cost, not the lowest of the eight
  offset_truncated,      // m = D / 64 rounded toward zero
  divisor_without_blocks,  // S = 4096 E / A, zero when A is zero
  floor_on_figure,       // S > FLOOR x B instead of E > FLOOR x B
  cut_inclusive,         // >= in the ratio, fall-back, base and floor tests
  floor_per_field,       // E > FLOOR instead of E > FLOOR x B
  fallback_as_ratio,     // a flagged field n-1 is followed by the ratio test
  fallback_always,       // the fall-back test whatever field n-1 was
  base_test_missing,     // after a flagged field, the fall-back and floor tests alone
  base_as_previous,      // the base test against P instead of Q
  base_on_flagged,       // a flagged field sets Q = S too
  base_kept_on_seed,     // a seeding field keeps the carried Q
  cut_not_masked,        // stored fields keep their reference status after a cut
  temporal_after_cut,    // slots 1 and 2 of field n+1 read field n's vectors
  state_kept,            // a field without a figure leaves the carried state alone
  products_32_bits,      // 16 S, RATIO x P, RATIO x Q and FLOOR x B wrap at 32 bits
};

// Decision of a field with figure S against the carried state
struct Decision {
  bool decided = false;
  bool flagged = false;
};
Decision decide(const CutSettings& settings, const CutState& carried, bool figure, long long value,
                long long cost_sum, long long blocks, Mutation mutation = Mutation::none);
// State carried into the next field after a field with figure S and its decision
CutState next_state(const CutState& carried, bool figure, long long value, const Decision& decision,
                    Mutation mutation = Mutation::none);

struct BlockTrace {
  bool valid = false;
  bool single = false;
  int slot = 0;
  int counter = 0;
  Vec candidate[8];
  int cost[8] = {};
  int sum[8] = {};
  int offset_cost[8] = {};
  int figure_cost = 0;    // lowest offset cost of the eight, at most 16,383
  int activity = 0;
};

class Estimator {
 public:
  explicit Estimator(const me::Config& config, Mutation mutation = Mutation::none);

  std::vector<std::vector<uint32_t>> push_field(const me::Field& field);
  void core_reset();

  // Register state; takes effect from the next push_field
  void set_config(const me::Config& config) { config_ = config; }
  void set_cut_control(uint32_t control) { cut_control_ = control; }

  const std::vector<Vec>& winners() const { return winners_; }
  const std::vector<bool>& winner_valid() const { return winner_valid_; }
  const std::vector<BlockTrace>& trace() const { return trace_; }
  bool reference1_valid() const { return reference1_valid_; }
  bool reference2_valid() const { return reference2_valid_; }

  // State carried into the next field
  const CutState& cut_state() const { return cut_state_; }
  // Decision of the last field
  bool decided() const { return decided_; }
  bool flagged() const { return flagged_; }

 private:
  struct Stored {
    me::Field field;
    bool parity_ok = true;
    bool cleared = false;
  };

  Vec stored_vector(const std::vector<Vec>& bank, const std::vector<bool>& valid, int blocks,
                    int rows, int bx, int by) const;

  me::Config config_;
  Mutation mutation_;
  std::deque<Stored> history_;
  int sequence_ = 0;
  int last_parity_ = -1;
  int counter_ = 0;
  std::vector<Vec> previous_;
  std::vector<bool> previous_valid_;
  int previous_blocks_ = 0;
  int previous_rows_ = 0;
  std::vector<Vec> winners_;
  std::vector<bool> winner_valid_;
  std::vector<BlockTrace> trace_;
  bool reference1_valid_ = false;
  bool reference2_valid_ = false;
  uint32_t cut_control_ = kCutControlReset;
  CutState cut_state_;
  bool decided_ = false;
  bool flagged_ = false;
};

// FIELDS
me::Field flat_field(int width, int height, int parity, int value = 0, int generation = 0);
bool violated(const me::Field& field);

}  // namespace reference
