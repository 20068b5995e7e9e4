#include "reference.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace reference {

int floor_div(int numerator, int denominator) {
  int quotient = numerator / denominator;
  if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) --quotient;
  return quotient;
}

int modulo(int value, int divisor) { return value - divisor * floor_div(value, divisor); }

// GEOMETRY

int blocks_per_row(int width) { return width / 8; }

int block_rows(int height) { return (height + 7) / 8; }

int pixel(const me::Field& field, int line, int x) {
  if (x < 0 || x >= field.width) throw std::out_of_range("horizontal read outside the line");
  line = std::clamp(line, 0, field.height - 1);
  return field.luma[static_cast<size_t>(line) * field.width + x];
}

// WORDS

uint32_t vector_word(bool valid, bool single, int vx, int vy, int cost) {
  if (!valid) return 0;
  return (1u << 31) | (single ? 1u << 30 : 0u) | (static_cast<uint32_t>(vx & 0xFF) << 22) |
         (static_cast<uint32_t>(vy & 0xFF) << 14) | static_cast<uint32_t>(std::min(cost, 16383));
}

uint32_t header_word(int seq, int parity, int row, int generation, bool valid, bool single,
                     bool broken, bool noref, int lost) {
  return (static_cast<uint32_t>(seq & 0xFF) << 24) | (static_cast<uint32_t>(parity & 1) << 23) |
         (static_cast<uint32_t>(row & 0x7F) << 16) |
         (static_cast<uint32_t>(generation & 0xF) << 12) | (valid ? 1u << 11 : 0u) |
         (single ? 1u << 10 : 0u) | (broken ? 1u << 9 : 0u) | (noref ? 1u << 8 : 0u) |
         static_cast<uint32_t>(std::min(lost, 255));
}

// COEFFICIENTS

namespace {

// Minimum of sum w^2 (1 + x^2) under sum w = 1, sum w x = 0, sum w x^2 = 0,
// solved through the 3x3 system of the Lagrange multipliers
std::vector<long double> weights(const std::vector<long double>& position) {
  long double system[3][4] = {};
  for (long double x : position) {
    long double power[3] = {1.0L, x, x * x};
    long double scale = 1.0L / (1.0L + x * x);
    for (int i = 0; i < 3; ++i)
      for (int j = 0; j < 3; ++j) system[i][j] += power[i] * power[j] * scale;
  }
  system[0][3] = 1.0L;

  for (int column = 0; column < 3; ++column) {
    int pivot = column;
    for (int row = column + 1; row < 3; ++row)
      if (std::fabs(system[row][column]) > std::fabs(system[pivot][column])) pivot = row;
    for (int k = 0; k < 4; ++k) std::swap(system[column][k], system[pivot][k]);
    for (int row = 0; row < 3; ++row) {
      if (row == column) continue;
      long double factor = system[row][column] / system[column][column];
      for (int k = 0; k < 4; ++k) system[row][k] -= factor * system[column][k];
    }
  }
  long double multiplier[3];
  for (int i = 0; i < 3; ++i) multiplier[i] = system[i][3] / system[i][i];

  std::vector<long double> result;
  for (long double x : position)
    result.push_back((multiplier[0] + multiplier[1] * x + multiplier[2] * x * x) /
                     (1.0L + x * x));
  return result;
}

}  // namespace

me::CoefTable coefficients() {
  me::CoefTable table{};
  for (int bank = 0; bank < 2; ++bank) {
    for (int phase = 0; phase < 8; ++phase) {
      int residual1 = modulo(-phase, 8) - 4;
      int residual2 = 2 * modulo(2 - phase, 4) - 4;
      bool field1_only = bank == 1 || phase == 4;

      std::vector<long double> position;
      for (int t = 0; t < 3; ++t) position.push_back((8.0L * (t - 1) - residual1) / 4.0L);
      if (!field1_only)
        for (int t = 0; t < 3; ++t) position.push_back((8.0L * (t - 1) - residual2) / 4.0L);

      std::vector<long double> weight = weights(position);

      int sum = 0;
      size_t largest = 0;
      for (size_t k = 0; k < weight.size(); ++k) {
        int value = static_cast<int>(std::llround(256.0L * weight[k]));
        table[bank][phase][k] = value;
        sum += value;
        if (std::fabs(weight[k]) > std::fabs(weight[largest]) + 1e-12L) largest = k;
      }
      table[bank][phase][largest] += 256 - sum;
    }
  }
  return table;
}

// UPDATES AND CLAMP

Vec update(int index) {
  static const Vec table[16] = {{0, 1}, {0, -1}, {1, 0},  {-1, 0}, {0, 2}, {0, -2},
                                {0, 4}, {0, -4}, {2, 0},  {-2, 0}, {0, 8}, {0, -8},
                                {3, 0}, {-3, 0}, {1, 2},  {-1, -2}};
  return table[index];
}

Vec clamp(int vx, int vy, int bx, int blocks, int search_lines) {
  Vec result;
  result.vy = std::clamp(vy, -4 * search_lines, 4 * search_lines);
  result.vx = std::clamp(vx, std::max(-64, -4 * (blocks - 1 - bx)), std::min(63, 4 * bx));
  return result;
}

// PREDICTION AND COST

int predict(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
            const me::Field& ref2, int x, int y, int vx, int vy) {
  int phase = modulo(vy, 8);
  int offset1 = cur.parity + floor_div(-vy, 8);
  int offset2 = floor_div(2 - vy, 4);

  long long sum = 0;
  for (int t = 0; t < 3; ++t) {
    sum += static_cast<long long>(coef[bank][phase][t]) * pixel(ref1, y + offset1 + t - 1, x - vx);
    sum += static_cast<long long>(coef[bank][phase][3 + t]) *
           pixel(ref2, y + offset2 + t - 1, x - 2 * vx);
  }

  long long shifted = sum + 128;
  long long value = shifted >= 0 ? shifted / 256 : -((-shifted + 255) / 256);
  return static_cast<int>(std::clamp<long long>(value, 0, 255));
}

Match match(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
            const me::Field& ref2, int bx, int by, int vx, int vy, int penalty) {
  int sad = 0;
  int sum = 0;
  int difference[8][8];
  for (int j = 0; j < 8; ++j) {
    for (int i = 0; i < 8; ++i) {
      int x = 8 * bx + i;
      int y = 8 * by + j;
      difference[j][i] = pixel(cur, y, x) - predict(coef, bank, cur, ref1, ref2, x, y, vx, vy);
      sad += std::abs(difference[j][i]);
      sum += difference[j][i];
    }
  }

  // Offset: the nearest integer to D / 64, a half rounded up
  int offset = 0;
  while (64 * offset - 32 > sum) --offset;
  while (64 * (offset + 1) - 32 <= sum) ++offset;

  int offset_cost = 0;
  for (int j = 0; j < 8; ++j)
    for (int i = 0; i < 8; ++i) offset_cost += std::abs(difference[j][i] - offset);
  return {std::min(sad + penalty, 16383), sum, offset_cost};
}

int activity(const me::Field& cur, int bx, int by) {
  int total = 0;
  for (int j = 0; j < 8; ++j)
    for (int i = 0; i < 7; ++i)
      total += std::abs(pixel(cur, 8 * by + j, 8 * bx + i + 1) - pixel(cur, 8 * by + j, 8 * bx + i));
  return total;
}

long long figure(long long cost_sum, long long activity_sum, long long blocks) {
  if (blocks == 0) return 0;
  return 4096 * cost_sum / (activity_sum + blocks);
}

int cost(const me::CoefTable& coef, int bank, const me::Field& cur, const me::Field& ref1,
         const me::Field& ref2, int bx, int by, int vx, int vy, int penalty) {
  return match(coef, bank, cur, ref1, ref2, bx, by, vx, vy, penalty).cost;
}

// SCENE CUT

CutSettings cut_settings(uint32_t control) {
  CutSettings settings;
  settings.enable = control & 1;
  settings.ratio = (control >> 8) & 0xFF;
  settings.fallback = (control >> 16) & 0xFF;
  settings.floor = (control >> 24) & 0xFF;
  return settings;
}

uint32_t cut_word(bool decided, bool cut, bool figure, long long value) {
  return (decided ? 1u << 31 : 0u) | (cut ? 1u << 30 : 0u) | (figure ? 1u << 29 : 0u) |
         (figure ? static_cast<uint32_t>(value) & 0x0FFFFFFFu : 0u);
}

uint32_t previous_word(const CutState& state) {
  return cut_word(false, state.flagged, state.figure, state.value);
}

uint32_t base_word(const CutState& state) { return cut_word(false, false, state.base_figure, state.base); }

Decision decide(const CutSettings& settings, const CutState& carried, bool figure, long long value,
                long long cost_sum, long long blocks, Mutation mutation) {
  Decision decision;
  decision.decided = figure && carried.figure && settings.enable;
  if (!decision.decided) return decision;

  bool fallback = carried.flagged;
  if (mutation == Mutation::fallback_as_ratio) fallback = false;
  if (mutation == Mutation::fallback_always) fallback = true;
  long long threshold = fallback ? settings.fallback : settings.ratio;
  long long base = mutation == Mutation::base_as_previous ? carried.value : carried.base;
  long long floor = mutation == Mutation::floor_per_field ? settings.floor : settings.floor * blocks;
  long long scaled = 16 * value;
  long long limit = threshold * carried.value;
  long long base_limit = settings.ratio * base;
  if (mutation == Mutation::products_32_bits) {
    scaled = static_cast<uint32_t>(scaled);
    limit = static_cast<uint32_t>(limit);
    base_limit = static_cast<uint32_t>(base_limit);
    floor = static_cast<uint32_t>(floor);
  }

  bool inclusive = mutation == Mutation::cut_inclusive;
  auto above = [&](long long left, long long right) { return inclusive ? left >= right : left > right; };
  long long floored = mutation == Mutation::floor_on_figure ? value : cost_sum;
  decision.flagged = above(scaled, limit) && above(floored, floor);
  if (carried.flagged && mutation != Mutation::base_test_missing)
    decision.flagged = decision.flagged && above(scaled, base_limit);
  return decision;
}

CutState next_state(const CutState& carried, bool figure, long long value, const Decision& decision,
                    Mutation mutation) {
  if (!figure) return mutation == Mutation::state_kept ? carried : CutState{};
  CutState next{true, decision.flagged, value, true, value};
  bool keep = decision.flagged && mutation != Mutation::base_on_flagged;
  if (!decision.decided && mutation == Mutation::base_kept_on_seed) keep = true;
  if (keep) {
    next.base_figure = carried.base_figure;
    next.base = carried.base;
  }
  return next;
}

// FIELDS

me::Field flat_field(int width, int height, int parity, int value, int generation) {
  me::Field field;
  field.width = width;
  field.height = height;
  field.parity = parity;
  field.generation = generation;
  field.luma.assign(static_cast<size_t>(width) * height, static_cast<uint8_t>(value));
  return field;
}

bool violated(const me::Field& field) {
  return !field.raster_valid || (field.first_bad_line >= 0 && field.first_bad_line < field.height) ||
         field.abandoned_row >= 0;
}

// ESTIMATOR

Estimator::Estimator(const me::Config& config, Mutation mutation)
    : config_(config), mutation_(mutation) {}

void Estimator::core_reset() {
  history_.clear();
  sequence_ = 0;
  last_parity_ = -1;
  counter_ = 0;
  previous_.clear();
  previous_valid_.clear();
  previous_blocks_ = 0;
  previous_rows_ = 0;
  reference1_valid_ = false;
  reference2_valid_ = false;
  cut_state_ = CutState{};
}

Vec Estimator::stored_vector(const std::vector<Vec>& bank, const std::vector<bool>& valid,
                             int blocks, int rows, int bx, int by) const {
  if (bx < 0 || by < 0 || bx >= blocks || by >= rows) return {};
  size_t index = static_cast<size_t>(by) * blocks + bx;
  return valid[index] ? bank[index] : Vec{};
}

std::vector<std::vector<uint32_t>> Estimator::push_field(const me::Field& field) {
  // Reference status at the field change
  if (field.clears_before || field.after_freeze)
    for (Stored& stored : history_) stored.cleared = true;

  bool parity_ok = field.after_video_reset || field.after_freeze || last_parity_ < 0 ||
                   field.parity != last_parity_;
  auto usable = [&](const Stored& stored) {
    return stored.field.committed && !violated(stored.field) &&
           stored.field.generation == field.generation && stored.parity_ok && !stored.cleared;
  };
  size_t count = history_.size();
  bool ref1_ok = count >= 1 && usable(history_[count - 1]);
  bool ref2_ok = count >= 2 && usable(history_[count - 2]);
  reference1_valid_ = ref1_ok;
  reference2_valid_ = ref2_ok;

  bool single = !ref2_ok || config_.force_single;
  int bank = single ? 1 : 0;
  me::Field zero = flat_field(field.width, field.height, 0);
  const me::Field& ref1 = ref1_ok ? history_[count - 1].field : zero;
  const me::Field& ref2 = ref2_ok ? history_[count - 2].field : zero;

  // Rows
  int blocks = blocks_per_row(field.width);
  int rows = block_rows(field.height);
  int bad_line = (field.first_bad_line >= 0 && field.first_bad_line < field.height)
                     ? field.first_bad_line
                     : field.height;
  if (field.abandoned_row >= 0) bad_line = std::min(bad_line, 8 * field.abandoned_row);
  bool after_cut = cut_state_.flagged && mutation_ != Mutation::temporal_after_cut;
  winners_.assign(static_cast<size_t>(blocks) * rows, Vec{});
  winner_valid_.assign(static_cast<size_t>(blocks) * rows, false);
  trace_.assign(static_cast<size_t>(blocks) * rows, BlockTrace{});
  if (mutation_ != Mutation::counter_runs_on) counter_ = 0;

  std::vector<std::vector<uint32_t>> packets;
  for (int by = 0; by < rows; ++by) {
    bool hit = std::min(8 * by + 7, field.height - 1) >= bad_line;
    bool matched = ref1_ok && !hit;
    std::vector<uint32_t> packet{header_word(sequence_, field.parity, by, field.generation,
                                             matched, matched && single, hit, !ref1_ok, 0)};

    for (int bx = 0; bx < blocks; ++bx) {
      int c = counter_++;
      BlockTrace& record = trace_[static_cast<size_t>(by) * blocks + bx];
      record.counter = c;
      if (!matched) {
        packet.push_back(0);
        continue;
      }

      auto current = [&](int x, int y) {
        return stored_vector(winners_, winner_valid_, blocks, rows, x, y);
      };
      auto previous = [&](int x, int y) {
        if (after_cut) return Vec{};
        return stored_vector(previous_, previous_valid_, previous_blocks_, previous_rows_, x, y);
      };

      Vec base[8];
      Vec step[8];
      base[1] = previous(bx, by + 1);
      base[2] = previous(bx + 1, by);
      if (mutation_ == Mutation::temporal_swapped) std::swap(base[1], base[2]);
      base[3] = current(bx + 1, by - 1);
      base[4] = current(bx - 1, by - 1);
      if (mutation_ == Mutation::spatial_swapped) std::swap(base[3], base[4]);
      base[5] = base[3];
      if (bx > 0)
        base[6] = current(bx - 1, by);
      else if (mutation_ != Mutation::row_start_zero)
        base[6] = current(bx, by - 1);
      base[7] = base[6];
      step[5] = update(c % 16);
      step[7] = update((c + 5) % 16);

      Vec best_vector;
      int best_cost = 0;
      for (int slot = 0; slot < 8; ++slot) {
        Vec candidate;
        if (mutation_ == Mutation::clamp_before_update) {
          Vec clamped = clamp(base[slot].vx, base[slot].vy, bx, blocks, config_.search_lines);
          candidate = clamp(clamped.vx + step[slot].vx, clamped.vy + step[slot].vy, bx, blocks,
                            config_.search_lines);
        } else {
          candidate = clamp(base[slot].vx + step[slot].vx, base[slot].vy + step[slot].vy, bx,
                            blocks, config_.search_lines);
        }
        Match result = match(config_.coef, bank, field, ref1, ref2, bx, by, candidate.vx,
                             candidate.vy, config_.penalty[slot]);
        if (mutation_ == Mutation::offset_truncated) {
          int offset = result.sum / 64;
          result.offset_cost = 0;
          for (int j = 0; j < 8; ++j)
            for (int i = 0; i < 8; ++i)
              result.offset_cost += std::abs(pixel(field, 8 * by + j, 8 * bx + i) -
                                             predict(config_.coef, bank, field, ref1, ref2, 8 * bx + i,
                                                     8 * by + j, candidate.vx, candidate.vy) - offset);
        }
        int value = result.cost;
        record.candidate[slot] = candidate;
        record.cost[slot] = value;
        record.sum[slot] = result.sum;
        record.offset_cost[slot] = result.offset_cost;
        bool better = value < best_cost ||
                      (value == best_cost && mutation_ == Mutation::tie_to_higher_slot);
        if (slot == 0 || better) {
          best_vector = candidate;
          best_cost = value;
          record.slot = slot;
        }
      }

      size_t index = static_cast<size_t>(by) * blocks + bx;
      int lowest = record.offset_cost[0];
      for (int slot = 1; slot < 8; ++slot) lowest = std::min(lowest, record.offset_cost[slot]);
      if (mutation_ == Mutation::figure_winner) lowest = record.offset_cost[record.slot];
      record.figure_cost = std::min(lowest, 16383);
      record.activity = activity(field, bx, by);
      winners_[index] = best_vector;
      winner_valid_[index] = true;
      record.valid = true;
      record.single = single;
      packet.push_back(vector_word(true, single, best_vector.vx, best_vector.vy, best_cost));
    }
    packets.push_back(packet);
  }

  // Figure
  bool broken = violated(field);
  bool valid = !broken && field.committed;
  bool figure = valid && ref1_ok;
  long long value = 0;
  long long cost_sum = 0;
  if (figure) {
    long long activity_sum = 0;
    long long counted = 0;
    for (const BlockTrace& record : trace_) {
      if (!record.valid) continue;
      cost_sum += record.figure_cost;
      activity_sum += record.activity;
      ++counted;
    }
    if (mutation_ == Mutation::divisor_without_blocks)
      value = activity_sum == 0 ? 0 : 4096 * cost_sum / activity_sum;
    else
      value = reference::figure(cost_sum, activity_sum, counted);
  }

  // Decision
  CutState carried = cut_state_;
  Decision decision =
      decide(cut_settings(cut_control_), carried, figure, value, cost_sum, blocks * rows, mutation_);
  decided_ = decision.decided;
  flagged_ = decision.flagged;
  cut_state_ = next_state(carried, figure, value, decision, mutation_);

  // Verdict
  packets.push_back({header_word(sequence_, field.parity, 127, field.generation, valid, false,
                                 broken, !ref1_ok, 0),
                     cut_word(decided_, flagged_, figure, value), previous_word(carried),
                     base_word(carried), cut_control_});

  // Field change
  if (broken || (flagged_ && mutation_ != Mutation::cut_not_masked))
    for (Stored& stored : history_) stored.cleared = true;
  history_.push_back({field, parity_ok, broken});
  while (history_.size() > 2) history_.pop_front();
  last_parity_ = field.parity;
  previous_ = winners_;
  previous_valid_ = winner_valid_;
  previous_blocks_ = blocks;
  previous_rows_ = rows;
  ++sequence_;
  return packets;
}

}  // namespace reference
