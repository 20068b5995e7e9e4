// Estimator algorithm: prediction, candidates, selection, validity and packets.
#include "me_model.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>
#include <string>

namespace me {

namespace {

const std::array<Vector, 16> kUpdates = {{{0, 1}, {0, -1}, {1, 0}, {-1, 0},
                                          {0, 2}, {0, -2}, {0, 4}, {0, -4},
                                          {2, 0}, {-2, 0}, {0, 8}, {0, -8},
                                          {3, 0}, {-3, 0}, {1, 2}, {-1, -2}}};

int floor_div(int numerator, int denominator) {
  int quotient = numerator / denominator;
  if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) --quotient;
  return quotient;
}

int positive_mod(int value, int modulus) {
  int result = value % modulus;
  return result < 0 ? result + modulus : result;
}

int clamp(int value, int low, int high) { return std::min(std::max(value, low), high); }

// A field given up by the watchdog counts as a raster violation at the first
// line of its first block row not started
bool has_violation(const Field& field) {
  bool bad_line = field.first_bad_line >= 0 && field.first_bad_line < field.height;
  return bad_line || !field.raster_valid || field.abandoned_row >= 0;
}

int first_bad_line(const Field& field) {
  int line = (field.first_bad_line >= 0 && field.first_bad_line < field.height) ? field.first_bad_line : field.height;
  if (field.abandoned_row >= 0)
    line = std::min(line, 8 * field.abandoned_row);
  return line;
}

void check_field(const Field& field) {
  if (field.width < 8 || field.width > kMaxWidth || field.width % 8 != 0)
    throw std::invalid_argument("field width must be a multiple of 8 from 8 to 1920");
  if (field.height < 1 || field.height > kMaxHeight)
    throw std::invalid_argument("field height must be 1 to 540");
  if (field.luma.size() != static_cast<size_t>(field.width) * field.height)
    throw std::invalid_argument("field luma size differs from width * height");
  if (field.parity != 0 && field.parity != 1) throw std::invalid_argument("field parity must be 0 or 1");
  if (field.generation < 0 || field.generation > 15)
    throw std::invalid_argument("settings generation must be 0 to 15");
}

void check_settings(const CutSettings& settings) {
  for (int value : {settings.ratio, settings.fallback, settings.floor})
    if (value < 0 || value > 255) throw std::invalid_argument("cut ratio, fall-back and floor must be 0 to 255");
}

// A reference that is not valid reads as zero, as at the fetch
inline int reference_pixel(const Field& field, int line, int x) {
  if (field.luma.empty()) return 0;
  if (line >= field.height || x < 0 || x >= field.width) return 0;
  return field.luma[static_cast<size_t>(line) * field.width + x];
}

}  // namespace

// WORD PACKING

uint32_t pack_vector_word(bool valid, bool single, const Vector& v, int cost) {
  if (!valid) return 0;
  uint32_t word = 1u << 31;
  if (single) word |= 1u << 30;
  word |= (static_cast<uint32_t>(v.vx) & 0xFF) << 22;
  word |= (static_cast<uint32_t>(v.vy) & 0xFF) << 14;
  word |= static_cast<uint32_t>(clamp(cost, 0, kCostMax));
  return word;
}

uint32_t pack_header(int seq, int parity, int row, int generation, bool valid, bool single,
                     bool broken, bool noref, int lost) {
  uint32_t word = (static_cast<uint32_t>(seq) & 0xFF) << 24;
  word |= (static_cast<uint32_t>(parity) & 1) << 23;
  word |= (static_cast<uint32_t>(row) & 0x7F) << 16;
  word |= (static_cast<uint32_t>(generation) & 0xF) << 12;
  if (valid) word |= 1u << 11;
  if (single) word |= 1u << 10;
  if (broken) word |= 1u << 9;
  if (noref) word |= 1u << 8;
  word |= static_cast<uint32_t>(clamp(lost, 0, 255));
  return word;
}

Packet unmatched_row(const Packet& row) {
  Packet out;
  out.words.assign(row.words.size(), 0);
  if (!row.words.empty()) out.words[0] = row.words[0] & ~((1u << 11) | (1u << 10));
  return out;
}

uint32_t pack_cut_word(bool decided, bool cut, bool figure, uint32_t value) {
  if (!figure) return 0;
  uint32_t word = (1u << 29) | (value & kFigureMax);
  if (decided) word |= 1u << 31;
  if (cut) word |= 1u << 30;
  return word;
}

uint32_t pack_previous_word(const CutState& state) {
  return pack_cut_word(false, state.cut, state.figure, state.value);
}

uint32_t pack_base_word(const CutState& state) {
  return pack_cut_word(false, false, state.base_figure, state.base);
}

CutState cut_state_from_word(uint32_t word) {
  CutState state;
  state.figure = (word >> 29) & 1;
  state.cut = state.figure && ((word >> 30) & 1);
  state.value = state.figure ? word & kFigureMax : 0;
  return state;
}

CutState cut_state_from_words(uint32_t previous_word, uint32_t base_word) {
  CutState state = cut_state_from_word(previous_word);
  const CutState base = cut_state_from_word(base_word);
  state.base_figure = base.figure;
  state.base = base.value;
  return state;
}

CutState next_cut_state(uint32_t cut_word, uint32_t base_word) {
  const CutState field = cut_state_from_word(cut_word);
  return cut_state_from_words(cut_word & 0x7FFFFFFFu, field.cut ? base_word : cut_word & 0x3FFFFFFFu);
}

uint32_t cut_ctrl_word(const CutSettings& settings) {
  uint32_t word = settings.enable ? 1u : 0u;
  word |= (static_cast<uint32_t>(settings.ratio) & 0xFF) << 8;
  word |= (static_cast<uint32_t>(settings.fallback) & 0xFF) << 16;
  word |= (static_cast<uint32_t>(settings.floor) & 0xFF) << 24;
  return word;
}

CutSettings cut_settings_from_word(uint32_t word) {
  CutSettings settings;
  settings.enable = word & 1;
  settings.ratio = (word >> 8) & 0xFF;
  settings.fallback = (word >> 16) & 0xFF;
  settings.floor = (word >> 24) & 0xFF;
  return settings;
}

// ALGORITHM PIECES

Vector update_vector(int index) { return kUpdates[positive_mod(index, 16)]; }

Vector clamp_vector(int vx, int vy, int bx, int blocks_per_row, int search_lines) {
  Vector v;
  v.vy = clamp(vy, -4 * search_lines, 4 * search_lines);
  int low = std::max(-64, -4 * (blocks_per_row - 1 - bx));
  int high = std::min(63, 4 * bx);
  v.vx = clamp(vx, low, high);
  return v;
}

int prediction_cost(const Config& config, int bank, const Field& cur, const Field& ref1,
                    const Field& ref2, int bx, int by, const Vector& v, int penalty) {
  return match_candidate(config, bank, cur, ref1, ref2, bx, by, v, penalty).cost;
}

CandidateMatch match_candidate(const Config& config, int bank, const Field& cur, const Field& ref1,
                               const Field& ref2, int bx, int by, const Vector& v, int penalty) {
  const int width = cur.width;
  const int height = cur.height;
  const int phase = positive_mod(v.vy, kPhases);
  const int offset1 = cur.parity + floor_div(-v.vy, 8);
  const int offset2 = floor_div(2 - v.vy, 4);
  const auto& coef = config.coef.at(bank)[phase];

  const int x0 = 8 * bx;
  if (x0 < 0 || x0 + 7 >= width || by < 0 || 8 * by >= height)
    throw std::out_of_range("block outside the field");
  if (x0 - v.vx < 0 || x0 + 7 - v.vx >= width || x0 - 2 * v.vx < 0 || x0 + 7 - 2 * v.vx >= width)
    throw std::out_of_range("candidate reads outside the line; vectors must be clamped first");

  int sad = 0;
  int sum = 0;
  int differences[64];
  for (int j = 0; j < 8; ++j) {
    const int y = 8 * by + j;
    const uint8_t* current = &cur.luma[static_cast<size_t>(clamp(y, 0, height - 1)) * width];
    int lines1[3];
    int lines2[3];
    for (int t = 0; t < 3; ++t) {
      lines1[t] = clamp(y + offset1 + t - 1, 0, height - 1);
      lines2[t] = clamp(y + offset2 + t - 1, 0, height - 1);
    }

    for (int i = 0; i < 8; ++i) {
      const int x = x0 + i;
      int acc = 0;
      for (int t = 0; t < 3; ++t) {
        acc += coef[t] * reference_pixel(ref1, lines1[t], x - v.vx);
        acc += coef[3 + t] * reference_pixel(ref2, lines2[t], x - 2 * v.vx);
      }
      const int pred = clamp(floor_div(acc + 128, 256), 0, 255);
      const int difference = static_cast<int>(current[x]) - pred;
      sad += std::abs(difference);
      sum += difference;
      differences[8 * j + i] = difference;
    }
  }

  // OFFSET COST
  const int offset = block_offset(sum);
  int offset_cost = 0;
  for (int difference : differences) offset_cost += std::abs(difference - offset);

  CandidateMatch match;
  match.cost = std::min(sad + penalty, kCostMax);
  match.sum = sum;
  match.offset_cost = offset_cost;
  return match;
}

int block_offset(int sum) { return floor_div(sum + 32, 64); }

int block_activity(const Field& cur, int bx, int by) {
  int activity = 0;
  for (int j = 0; j < 8; ++j) {
    const uint8_t* line = &cur.luma[static_cast<size_t>(clamp(8 * by + j, 0, cur.height - 1)) * cur.width + 8 * bx];
    for (int i = 0; i < 7; ++i) activity += std::abs(static_cast<int>(line[i + 1]) - static_cast<int>(line[i]));
  }
  return activity;
}

uint32_t field_figure(uint64_t cost_sum, uint64_t activity_sum, int counted) {
  const uint64_t divisor = activity_sum + static_cast<uint64_t>(counted);
  if (divisor == 0) return 0;
  return static_cast<uint32_t>(std::min<uint64_t>((cost_sum << 12) / divisor, kFigureMax));
}

uint32_t decide_cut(const CutSettings& settings, const CutState& carried, bool figure, uint32_t value,
                    uint64_t cost_sum, int blocks) {
  if (!figure) return 0;
  if (!carried.figure || !settings.enable) return pack_cut_word(false, false, true, value);
  const uint64_t scaled = 16ull * value;
  const uint64_t limit = static_cast<uint64_t>(carried.cut ? settings.fallback : settings.ratio) * carried.value;
  const uint64_t base_limit = static_cast<uint64_t>(settings.ratio) * carried.base;
  const uint64_t floor = static_cast<uint64_t>(settings.floor) * static_cast<uint64_t>(blocks);
  const bool above_base = !carried.cut || scaled > base_limit;
  return pack_cut_word(true, scaled > limit && above_base && cost_sum > floor, true, value);
}

// ONE FIELD

namespace {

struct FieldResult {
  std::vector<Packet> packets;
  std::vector<Vector> winners;
  std::vector<bool> winner_valid;
  std::vector<int> winner_cost;
  std::vector<BlockTrace> trace;
  uint32_t cut_word = 0;
};

FieldResult run_field(const Config& config, const Field& field, const Field& reference1_field,
                      const Field& reference2_field, bool reference1_valid, bool reference2_valid,
                      const VectorBank& previous, int sequence, const CutState& carried) {
  // A cut in field n-1 leaves field n-2 without status and field n-1's vectors
  // matched across the cut, so the temporal slots read zero
  if (carried.cut) reference2_valid = false;
  const bool single = !reference2_valid || config.force_single;
  const int bank = single ? 1 : 0;
  const Field empty;
  const Field& reference1 = reference1_valid ? reference1_field : empty;
  const Field& reference2 = reference2_valid ? reference2_field : empty;

  // FIELD GEOMETRY
  const int width = field.width;
  const int height = field.height;
  const int columns = width / 8;
  const int rows = (height + 7) / 8;
  const int first_bad = first_bad_line(field);
  const int seq = sequence & 0xFF;

  FieldResult result;
  std::vector<Vector>& winners = result.winners;
  std::vector<bool>& winner_valid = result.winner_valid;
  winners.assign(static_cast<size_t>(columns) * rows, Vector{});
  winner_valid.assign(winners.size(), false);
  result.winner_cost.assign(winners.size(), 0);
  result.trace.assign(winners.size(), BlockTrace{});
  int counter = 0;

  auto current_vector = [&](int bx, int by) {
    if (bx < 0 || bx >= columns || by < 0 || by >= rows) return Vector{};
    size_t index = static_cast<size_t>(by) * columns + bx;
    return winner_valid[index] ? winners[index] : Vector{};
  };
  auto previous_vector = [&](int bx, int by) {
    if (bx < 0 || bx >= columns || by < 0 || by >= rows) return Vector{};
    if (bx >= previous.columns || by >= previous.rows || carried.cut) return Vector{};
    size_t index = static_cast<size_t>(by) * previous.columns + bx;
    return previous.valid[index] ? previous.vectors[index] : Vector{};
  };

  std::vector<Packet>& packets = result.packets;
  packets.reserve(rows + 1);
  uint64_t cost_sum = 0;
  uint64_t activity_sum = 0;
  int counted = 0;

  for (int by = 0; by < rows; ++by) {
    // ROW OUTCOME
    const bool hit = std::min(8 * by + 7, height - 1) >= first_bad;
    const bool matched = reference1_valid && !hit;

    Packet packet;
    packet.words.reserve(columns + 1);
    packet.words.push_back(pack_header(seq, field.parity, by, field.generation, matched, matched && single,
                                       hit, !reference1_valid, 0));

    for (int bx = 0; bx < columns; ++bx) {
      const size_t index = static_cast<size_t>(by) * columns + bx;
      BlockTrace& record = result.trace[index];
      record.counter = counter;

      if (matched) {
        // CANDIDATES
        const Vector update1 = update_vector(counter);
        const Vector update2 = update_vector(counter + 5);
        const Vector left = bx > 0 ? current_vector(bx - 1, by) : current_vector(bx, by - 1);
        std::array<Vector, kSlots> base = {Vector{},
                                           previous_vector(bx, by + 1),
                                           previous_vector(bx + 1, by),
                                           current_vector(bx + 1, by - 1),
                                           current_vector(bx - 1, by - 1),
                                           current_vector(bx + 1, by - 1),
                                           left,
                                           left};
        base[5].vx += update1.vx;
        base[5].vy += update1.vy;
        base[7].vx += update2.vx;
        base[7].vy += update2.vy;

        // MATCH AND SELECT
        int best_slot = 0;
        for (int slot = 0; slot < kSlots; ++slot) {
          const Vector candidate = clamp_vector(base[slot].vx, base[slot].vy, bx, columns, config.search_lines);
          record.candidate[slot] = candidate;
          const CandidateMatch match = match_candidate(config, bank, field, reference1, reference2, bx, by,
                                                       candidate, config.penalty[slot]);
          record.cost[slot] = match.cost;
          record.sum[slot] = match.sum;
          record.offset_cost[slot] = match.offset_cost;
          if (record.cost[slot] < record.cost[best_slot]) best_slot = slot;
        }

        record.valid = true;
        record.single = single;
        record.slot = best_slot;
        winners[index] = record.candidate[best_slot];
        winner_valid[index] = true;
        result.winner_cost[index] = record.cost[best_slot];

        // FIGURE
        record.figure_cost = std::min(*std::min_element(record.offset_cost.begin(), record.offset_cost.end()), kCostMax);
        record.activity = block_activity(field, bx, by);
        cost_sum += static_cast<uint64_t>(record.figure_cost);
        activity_sum += static_cast<uint64_t>(record.activity);
        ++counted;
      }

      packet.words.push_back(pack_vector_word(winner_valid[index], single, winners[index],
                                              result.winner_cost[index]));
      ++counter;
    }

    packets.push_back(std::move(packet));
  }

  // VERDICT AND SCENE CUT
  // Only a valid field matched with a reference gives a figure, and such a
  // field has every row matched
  const bool violation = has_violation(field);
  const bool valid = !violation && field.committed;
  const bool gives_figure = valid && reference1_valid;
  const uint32_t figure = gives_figure ? field_figure(cost_sum, activity_sum, counted) : 0;
  result.cut_word = decide_cut(config.cut, carried, gives_figure, figure, gives_figure ? cost_sum : 0, columns * rows);
  Packet verdict;
  verdict.words.push_back(pack_header(seq, field.parity, kVerdictRow, field.generation, valid, false, violation,
                                      !reference1_valid, 0));
  verdict.words.push_back(result.cut_word);
  verdict.words.push_back(pack_previous_word(carried));
  verdict.words.push_back(pack_base_word(carried));
  verdict.words.push_back(cut_ctrl_word(config.cut));
  packets.push_back(std::move(verdict));
  return result;
}

void check_bank(const VectorBank& bank) {
  if (bank.columns < 0 || bank.rows < 0)
    throw std::invalid_argument("vector bank size must not be negative");
  const size_t blocks = static_cast<size_t>(bank.columns) * bank.rows;
  if (bank.vectors.size() != blocks || bank.valid.size() != blocks)
    throw std::invalid_argument("vector bank holds " + std::to_string(bank.vectors.size()) + " vectors and " +
                                std::to_string(bank.valid.size()) + " valid bits, expected " +
                                std::to_string(blocks));
}

// A word with VALID clear stores the zero vector with its valid bit clear,
// whatever its other bits hold
void store_word(VectorBank& bank, uint32_t word) {
  const bool valid = (word >> 31) & 1;
  Vector v;
  if (valid) {
    v.vx = static_cast<int8_t>((word >> 22) & 0xFF);
    v.vy = static_cast<int8_t>((word >> 14) & 0xFF);
  }
  bank.vectors.push_back(v);
  bank.valid.push_back(valid);
}

}  // namespace

VectorBank bank_from_words(int width, int height, const std::vector<uint32_t>& words) {
  if (width < 8 || width > kMaxWidth || width % 8 != 0)
    throw std::invalid_argument("field width must be a multiple of 8 from 8 to 1920");
  if (height < 1 || height > kMaxHeight) throw std::invalid_argument("field height must be 1 to 540");
  VectorBank bank;
  bank.columns = width / 8;
  bank.rows = (height + 7) / 8;
  if (words.size() != static_cast<size_t>(bank.columns) * bank.rows)
    throw std::invalid_argument("got " + std::to_string(words.size()) + " vector words, expected " +
                                std::to_string(bank.columns * bank.rows));
  for (uint32_t word : words) store_word(bank, word);
  return bank;
}

VectorBank bank_from_packets(const std::vector<Packet>& packets) {
  VectorBank bank;
  for (size_t index = 0; index < packets.size(); ++index) {
    const std::vector<uint32_t>& words = packets[index].words;
    if (words.empty()) throw std::invalid_argument("packet " + std::to_string(index) + " is empty");
    const int row = (words[0] >> 16) & 0x7F;
    if (row == kVerdictRow) {
      if (index + 1 != packets.size() || words.size() != static_cast<size_t>(kVerdictWords))
        throw std::invalid_argument("verdict packet must be the last packet and hold its header and four cut words");
      break;
    }
    if (row != static_cast<int>(index))
      throw std::invalid_argument("packet " + std::to_string(index) + " carries row " + std::to_string(row));
    if (index == 0) bank.columns = static_cast<int>(words.size()) - 1;
    if (bank.columns < 1 || bank.columns > kMaxWidth / 8 || words.size() != static_cast<size_t>(bank.columns) + 1)
      throw std::invalid_argument("row " + std::to_string(row) + " holds " + std::to_string(words.size() - 1) +
                                  " vector words, row 0 holds " + std::to_string(bank.columns));
    for (size_t word = 1; word < words.size(); ++word) store_word(bank, words[word]);
    ++bank.rows;
  }
  if (bank.rows > (kMaxHeight + 7) / 8) throw std::invalid_argument("more block rows than a field can hold");
  return bank;
}

std::vector<Packet> estimate_field(const Config& config, const Field& field, const Field& reference1,
                                   const Field& reference2, const FieldState& state) {
  check_field(field);
  if (state.reference1_valid) check_field(reference1);
  if (state.reference2_valid) check_field(reference2);
  check_bank(state.previous);
  check_settings(config.cut);
  if (state.cut.value > kFigureMax || (!state.cut.figure && (state.cut.cut || state.cut.value != 0)))
    throw std::invalid_argument("carried cut state must be a figure of 28 bits, or no figure and no cut");
  // Only these bases occur: none after no figure, P after an unflagged field, any after a flagged one
  const bool base_ok = state.cut.base <= kFigureMax && (state.cut.base_figure || state.cut.base == 0) &&
                       (state.cut.figure ? state.cut.base_figure && (state.cut.cut || state.cut.base == state.cut.value)
                                         : !state.cut.base_figure);
  if (!base_ok)
    throw std::invalid_argument("carried base must be none without a figure, the figure after an unflagged field, "
                                "or a figure of 28 bits after a flagged one");
  return run_field(config, field, reference1, reference2, state.reference1_valid, state.reference2_valid,
                   state.previous, state.sequence, state.cut).packets;
}

// ESTIMATOR

Estimator::Estimator(const Config& config) : config_(config) {}

void Estimator::core_reset() {
  history_.clear();
  history_ok_.clear();
  sequence_ = 0;
  last_parity_ = -1;
  previous_ = VectorBank{};
  winners_.clear();
  winner_valid_.clear();
  winner_cost_.clear();
  trace_.clear();
  reference1_valid_ = false;
  reference2_valid_ = false;
  cut_state_ = CutState{};
}

std::vector<Packet> Estimator::push_field(const Field& field) {
  check_field(field);
  check_settings(config_.cut);

  // REFERENCE STATUS AT THE FIELD CHANGE
  if (field.clears_before || field.after_video_reset || field.after_freeze)
    std::fill(history_ok_.begin(), history_ok_.end(), false);

  const size_t stored = history_.size();
  const Field* ref1 = stored >= 1 ? &history_[stored - 1] : nullptr;
  const Field* ref2 = stored >= 2 ? &history_[stored - 2] : nullptr;
  reference1_valid_ = ref1 && history_ok_[stored - 1] && ref1->generation == field.generation;
  reference2_valid_ = ref2 && history_ok_[stored - 2] && ref2->generation == field.generation;
  reference2_valid_ = reference2_valid_ && !cut_state_.cut;

  const Field empty;
  FieldResult result = run_field(config_, field, ref1 ? *ref1 : empty, ref2 ? *ref2 : empty, reference1_valid_,
                                 reference2_valid_, previous_, sequence_, cut_state_);
  winners_ = std::move(result.winners);
  winner_valid_ = std::move(result.winner_valid);
  winner_cost_ = std::move(result.winner_cost);
  trace_ = std::move(result.trace);

  // STATE FOR THE NEXT FIELD
  previous_.columns = field.width / 8;
  previous_.rows = (field.height + 7) / 8;
  previous_.vectors = winners_;
  previous_.valid = winner_valid_;

  remember(field);

  // Per-slot mark of a cut: every field captured before field n loses its status
  cut_state_ = next_cut_state(result.cut_word, pack_base_word(cut_state_));
  if (cut_state_.cut) std::fill(history_ok_.begin(), history_ok_.end() - 1, false);

  ++sequence_;
  return std::move(result.packets);
}

void Estimator::store_field(const Field& field) {
  check_field(field);
  if (field.clears_before || field.after_video_reset || field.after_freeze)
    std::fill(history_ok_.begin(), history_ok_.end(), false);
  remember(field);
}

void Estimator::remember(const Field& field) {
  const bool violation = has_violation(field);
  if (violation) std::fill(history_ok_.begin(), history_ok_.end(), false);
  const bool parity_ok =
      field.after_video_reset || field.after_freeze || last_parity_ < 0 || field.parity != last_parity_;
  history_.push_back(field);
  history_ok_.push_back(!violation && field.committed && parity_ok);
  if (history_.size() > 2) {
    history_.erase(history_.begin());
    history_ok_.erase(history_ok_.begin());
  }

  last_parity_ = field.parity;
}

}  // namespace me
