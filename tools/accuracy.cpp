// Vector accuracy of the reference model against the true motion of a synthetic sequence.
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "me_model.h"

namespace {

constexpr int kWarmupFields = 2;

struct Truth {
  double vx = 0;
  double vy = 0;
  int kind = -1;  // 0 undefined, 1 textured, 2 flat, 3 outside the search range
};

std::vector<Truth> read_truth(const std::string& path, const me::Sequence& sequence) {
  std::ifstream input(path);
  if (!input) throw std::runtime_error(path + ": cannot open");

  std::string text;
  std::getline(input, text);
  std::istringstream header(text);
  std::string magic;
  int width, height, fields, first_parity;
  if (!(header >> magic >> width >> height >> fields >> first_parity) || magic != "METRUTH")
    throw std::runtime_error(path + ":1: expected 'METRUTH <width> <height> <fields> <first_parity>'");
  if (width != sequence.width || height != sequence.height || fields != sequence.fields ||
      first_parity != sequence.first_parity)
    throw std::runtime_error(path + ": header does not match the sequence");

  const int columns = width / 8;
  const int rows = (height + 7) / 8;
  std::vector<Truth> truth(static_cast<size_t>(fields) * rows * columns);
  int number = 1;
  size_t entries = 0;
  while (std::getline(input, text)) {
    ++number;
    if (text.empty() || text[0] == '#') continue;
    std::istringstream line(text);
    int n, bx, by;
    Truth entry;
    std::string rest;
    if (!(line >> n >> bx >> by >> entry.vx >> entry.vy >> entry.kind) || (line >> rest))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'field bx by vx vy class'");
    if (n < 0 || n >= fields || bx < 0 || bx >= columns || by < 0 || by >= rows || entry.kind < 0 || entry.kind > 3)
      throw std::runtime_error(path + ":" + std::to_string(number) + ": entry out of range");
    Truth& slot = truth[(static_cast<size_t>(n) * rows + by) * columns + bx];
    if (slot.kind >= 0) throw std::runtime_error(path + ":" + std::to_string(number) + ": block given twice");
    slot = entry;
    ++entries;
  }
  if (entries != truth.size())
    throw std::runtime_error(path + ": " + std::to_string(truth.size() - entries) + " blocks have no truth");
  return truth;
}

struct Statistics {
  std::vector<double> error_x;  // pixels
  std::vector<double> error_y;  // frame lines
  int warmup = 0;
  int invalid = 0;
  int undefined = 0;
  int outside = 0;

  void merge(const Statistics& other) {
    error_x.insert(error_x.end(), other.error_x.begin(), other.error_x.end());
    error_y.insert(error_y.end(), other.error_y.begin(), other.error_y.end());
    warmup += other.warmup;
    invalid += other.invalid;
    undefined += other.undefined;
    outside += other.outside;
  }
};

double mean(const std::vector<double>& values) {
  double sum = 0;
  for (double value : values) sum += value;
  return sum / values.size();
}

// Nearest-rank percentile
double percentile(std::vector<double> values, double share) {
  std::sort(values.begin(), values.end());
  size_t rank = static_cast<size_t>(std::ceil(share * values.size()));
  return values[std::max<size_t>(rank, 1) - 1];
}

double within(const std::vector<double>& values, double limit) {
  size_t count = 0;
  for (double value : values) count += value <= limit;
  return 100.0 * count / values.size();
}

double within_both(const Statistics& s, double limit) {
  size_t count = 0;
  for (size_t i = 0; i < s.error_x.size(); ++i) count += s.error_x[i] <= limit && s.error_y[i] <= limit;
  return 100.0 * count / s.error_x.size();
}

void print_row(const std::string& label, const Statistics& s, bool counts = true) {
  if (counts)
    std::printf("| %-8s | %6zu | %6d | %6d | %6d | %6d |", label.c_str(), s.error_x.size(), s.warmup, s.invalid,
                s.undefined, s.outside);
  else
    std::printf("| %-8s | %6zu | - | - | - | - |", label.c_str(), s.error_x.size());
  if (s.error_x.empty()) {
    std::printf(" - | - | - | - | - | - | - |\n");
    return;
  }
  std::printf(" %6.3f | %6.3f | %6.3f | %6.3f | %5.1f | %5.1f | %5.1f |\n", mean(s.error_x), percentile(s.error_x, 0.95),
              mean(s.error_y), percentile(s.error_y, 0.95), within(s.error_x, 0.5), within(s.error_y, 0.5),
              within_both(s, 0.5));
}

// Errors grouped by the true vy in hundredths of a frame line, for strip sequences
struct ByVy {
  std::map<long, Statistics> group;

  void add(double true_vy, double error_x, double error_y) {
    Statistics& s = group[std::lround(25.0 * true_vy)];
    s.error_x.push_back(error_x);
    s.error_y.push_back(error_y);
  }

  void report() const {
    std::printf("\n| True vy (lines) | Blocks | vy mean (lines) | vy within 0.5 (%%) | both (%%) |\n|---|---|---|---|---|\n");
    for (const auto& [key, s] : group)
      std::printf("| %.2f | %zu | %.3f | %.1f | %.1f |\n", key / 100.0, s.error_y.size(), mean(s.error_y),
                  within(s.error_y, 0.5), within_both(s, 0.5));
  }
};

// Blocks of the first and last block rows at +vy and -vy, by parity, over the first fields
struct Reach {
  int vy = 0;
  int fields = 0;
  int count[2][2][2] = {};  // parity, first or last row, +vy or -vy

  void add(int parity, int row, int rows, const me::Vector& v) {
    for (int edge = 0; edge < 2; ++edge) {
      if (row != (edge ? rows - 1 : 0)) continue;
      if (v.vy == vy) ++count[parity][edge][0];
      if (v.vy == -vy) ++count[parity][edge][1];
    }
  }

  bool report(int rows) const {
    bool met = true;
    std::printf("\n| Parity | Row | vy = %+d | vy = %+d |\n|---|---|---|---|\n", vy, -vy);
    for (int parity = 0; parity < 2; ++parity)
      for (int edge = 0; edge < 2; ++edge) {
        std::printf("| %d | %d | %d | %d |\n", parity, edge ? rows - 1 : 0, count[parity][edge][0],
                    count[parity][edge][1]);
        met = met && count[parity][edge][0] > 0 && count[parity][edge][1] > 0;
      }
    return met;
  }
};

// Scene-cut verdicts of every field, with the run before the change beside it
struct CutRecord {
  uint32_t cut_word = 0;
  uint32_t previous_word = 0;
  uint32_t base_word = 0;
  double both = -1;               // share within 0.5 pixel and 0.5 line, -1 without used blocks
  double both_disabled = -1;
  bool same_vectors = true;       // the same winners as before
};

// Vectors of an earlier run, from the --dump file of any version of this tool
struct Baseline {
  std::vector<me::Vector> vectors;  // fields * blocks
  std::vector<bool> valid;
};

Baseline read_baseline(const std::string& path, int fields, int columns, int rows) {
  std::ifstream input(path);
  if (!input) throw std::runtime_error(path + ": cannot open");
  const size_t blocks = static_cast<size_t>(columns) * rows;
  Baseline baseline;
  baseline.vectors.assign(fields * blocks, me::Vector{});
  baseline.valid.assign(fields * blocks, false);
  std::vector<bool> seen(fields * blocks, false);
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    ++number;
    if (text.empty() || text[0] == '#') continue;
    std::istringstream line(text);
    int n, bx, by, valid, vx, vy;
    if (!(line >> n >> bx >> by >> valid >> vx >> vy) || n < 0 || n >= fields || bx < 0 || bx >= columns || by < 0 ||
        by >= rows)
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'field bx by valid vx vy ...' in range");
    const size_t index = n * blocks + static_cast<size_t>(by) * columns + bx;
    baseline.vectors[index] = {vx, vy};
    baseline.valid[index] = valid != 0;
    seen[index] = true;
  }
  if (std::find(seen.begin(), seen.end(), false) != seen.end())
    throw std::runtime_error(path + ": not every block of the sequence is given");
  return baseline;
}

std::vector<int> parse_fields(const std::string& text) {
  std::vector<int> fields;
  if (text == "none") return fields;
  std::istringstream list(text);
  std::string item;
  while (std::getline(list, item, ',')) {
    size_t used = 0;
    int value = -1;
    try {
      value = std::stoi(item, &used);
    } catch (const std::exception&) {
      used = 0;
    }
    if (used == 0 || used != item.size() || value < 0)
      throw std::runtime_error("--cuts takes 'none' or field numbers separated by commas, got '" + text + "'");
    fields.push_back(value);
  }
  std::sort(fields.begin(), fields.end());
  return fields;
}

std::string percent(double share) {
  if (share < 0) return "-";
  char text[16];
  std::snprintf(text, sizeof text, "%.1f", share);
  return text;
}

// CUT CHECKS
// Every expected cut flagged on its own field and no other; vectors equal to the
// run before the change through the first flagged field; after a cut at n,
// fields n+1 and n+2 within 5 and 2 points of the best field before it
bool report_cuts(const std::vector<CutRecord>& records, bool check_cuts, const std::vector<int>& expected,
                 int recovery) {
  std::printf("\n| Field | Decided | Cut | Figure | G / P | G / Q | both (%%) | both, before (%%) | Same vectors |\n"
              "|---|---|---|---|---|---|---|---|---|\n");
  std::vector<int> flagged;
  for (size_t n = 0; n < records.size(); ++n) {
    const CutRecord& record = records[n];
    const me::CutState state = me::cut_state_from_word(record.cut_word);
    const me::CutState carried = me::cut_state_from_words(record.previous_word, record.base_word);
    const bool decided = record.cut_word >> 31;
    auto quotient = [&](bool given, uint32_t divisor) {
      if (!state.figure || !given || divisor == 0) return std::string("-");
      char text[24];
      std::snprintf(text, sizeof text, "%.2f", static_cast<double>(state.value) / divisor);
      return std::string(text);
    };
    const std::string ratio = quotient(carried.figure, carried.value);
    const std::string base_ratio = quotient(carried.base_figure, carried.base);
    char figure[24] = "-";
    if (state.figure) std::snprintf(figure, sizeof figure, "%u", state.value);
    std::printf("| %zu | %s | %s | %s | %s | %s | %s | %s | %s |\n", n, decided ? "yes" : "no", state.cut ? "CUT" : "-",
                figure, ratio.c_str(), base_ratio.c_str(), percent(record.both).c_str(),
                percent(record.both_disabled).c_str(),
                record.same_vectors ? "yes" : "no");
    if (state.cut) flagged.push_back(static_cast<int>(n));
  }

  bool met = true;
  if (check_cuts && flagged != expected) {
    std::string got, want;
    for (int n : flagged) got += " " + std::to_string(n);
    for (int n : expected) want += " " + std::to_string(n);
    std::fprintf(stderr, "accuracy: fields flagged as cuts:%s, expected:%s\n", got.empty() ? " none" : got.c_str(),
                 want.empty() ? " none" : want.c_str());
    met = false;
  }

  const size_t unchanged = flagged.empty() ? records.size() : static_cast<size_t>(flagged.front()) + 1;
  for (size_t n = 0; n < unchanged; ++n)
    if (!records[n].same_vectors) {
      std::fprintf(stderr, "accuracy: field %zu differs from the run before the change, and no field was flagged before it\n", n);
      met = false;
    }

  if (recovery >= 0) {
    const size_t n = static_cast<size_t>(recovery);
    double best = -1;
    for (size_t k = 0; k < n && k < records.size(); ++k) best = std::max(best, records[k].both);
    if (best < 0 || n + 2 >= records.size()) {
      std::fprintf(stderr, "accuracy: --recovery %d needs used fields before the cut and two fields after it\n", recovery);
      return false;
    }
    std::printf("\n| Field | both (%%) | both, before (%%) |\n|---|---|---|\n");
    for (size_t k = n >= 1 ? n - 1 : 0; k <= n + 3 && k < records.size(); ++k)
      std::printf("| n%+d | %s | %s |\n", static_cast<int>(k) - recovery, percent(records[k].both).c_str(),
                  percent(records[k].both_disabled).c_str());
    std::printf("\nBest field before the cut: %.1f%%\n", best);
    const double limits[2] = {5.0, 2.0};
    for (int k = 1; k <= 2; ++k)
      if (records[n + k].both < best - limits[k - 1]) {
        std::fprintf(stderr, "accuracy: field n+%d after the cut at %d has %.1f%% within 0.5, more than %.0f points below %.1f%%\n",
                     k, recovery, records[n + k].both, limits[k - 1], best);
        met = false;
      }
  }
  return met;
}

int usage() {
  std::fprintf(stderr,
               "usage: accuracy [--coef TABLE] [--force-single] [--search-lines V] [--reach VY FIELDS] "
               "[--by-vy] [--dump FILE] [--cut-ctrl WORD] [--cuts none|N,N,...] [--recovery N] [--baseline DUMP] "
               "SEQUENCE TRUTH\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  std::string coef_path;
  std::string dump_path;
  bool force_single = false;
  int search_lines = me::Config{}.search_lines;
  Reach reach;
  bool by_vy = false;
  me::CutSettings cut_settings;
  bool check_cuts = false;
  std::vector<int> expected_cuts;
  int recovery = -1;
  std::string baseline_path;
  std::vector<std::string> positional;
  for (int i = 1; i < argc; ++i) {
    const std::string argument = argv[i];
    if (argument == "--coef" && i + 1 < argc) coef_path = argv[++i];
    else if (argument == "--dump" && i + 1 < argc) dump_path = argv[++i];
    else if (argument == "--force-single") force_single = true;
    else if (argument == "--by-vy") by_vy = true;
    else if (argument == "--cut-ctrl" && i + 1 < argc)
      cut_settings = me::cut_settings_from_word(static_cast<uint32_t>(std::strtoul(argv[++i], nullptr, 0)));
    else if (argument == "--cuts" && i + 1 < argc) {
      check_cuts = true;
      try {
        expected_cuts = parse_fields(argv[++i]);
      } catch (const std::exception& error) {
        std::fprintf(stderr, "accuracy: %s\n", error.what());
        return 2;
      }
    }
    else if (argument == "--recovery" && i + 1 < argc) recovery = std::atoi(argv[++i]);
    else if (argument == "--baseline" && i + 1 < argc) baseline_path = argv[++i];
    else if (argument == "--search-lines" && i + 1 < argc) search_lines = std::atoi(argv[++i]);
    else if (argument == "--reach" && i + 2 < argc) {
      reach.vy = std::atoi(argv[++i]);
      reach.fields = std::atoi(argv[++i]);
    }
    else if (!argument.empty() && argument[0] == '-') return usage();
    else positional.push_back(argument);
  }
  if (positional.size() != 2) return usage();
  if (search_lines < 1 || search_lines > 31) {
    std::fprintf(stderr, "accuracy: --search-lines must be 1 to 31\n");
    return 2;
  }
  const bool check_reach = reach.vy != 0 || reach.fields != 0;
  if (check_reach && (reach.vy < 1 || reach.vy > 124 || reach.fields < 1)) {
    std::fprintf(stderr, "accuracy: --reach needs a vy of 1 to 124 and at least one field\n");
    return 2;
  }

  try {
    const me::Sequence sequence = me::read_sequence(positional[0]);
    const std::vector<Truth> truth = read_truth(positional[1], sequence);

    me::Config config;
    config.coef = coef_path.empty() ? me::generate_coefficients() : me::read_coefficients(coef_path);
    config.force_single = force_single;
    config.search_lines = search_lines;
    config.cut = cut_settings;
    me::Estimator estimator(config);
    me::Config disabled_config = config;
    disabled_config.cut.enable = false;
    me::Estimator disabled(disabled_config);
    std::vector<CutRecord> cut_records;
    Baseline baseline;
    if (check_reach && reach.fields > sequence.fields)
      throw std::runtime_error("--reach asks for " + std::to_string(reach.fields) + " fields, the sequence has " +
                               std::to_string(sequence.fields));

    const int columns = sequence.width / 8;
    const int rows = (sequence.height + 7) / 8;
    const size_t blocks = static_cast<size_t>(columns) * rows;
    if (!baseline_path.empty()) baseline = read_baseline(baseline_path, sequence.fields, columns, rows);

    std::printf("| Field | Used | Warm-up | Invalid | Undefined | Outside | vx mean (px) | vx p95 (px) | "
                "vy mean (lines) | vy p95 (lines) | vx within 0.5 (%%) | vy within 0.5 (%%) | both (%%) |\n");
    std::printf("|---|---|---|---|---|---|---|---|---|---|---|---|---|\n");

    std::FILE* dump = nullptr;
    if (!dump_path.empty()) {
      dump = std::fopen(dump_path.c_str(), "w");
      if (!dump) throw std::runtime_error(dump_path + ": cannot open for writing");
      std::fprintf(dump, "# field bx by valid vx vy true_vx true_vy class\n");
    }

    Statistics overall, textured;
    ByVy groups;
    double seconds = 0;
    for (int n = 0; n < sequence.fields; ++n) {
      const auto start = std::chrono::steady_clock::now();
      const std::vector<me::Packet> packets = estimator.push_field(me::sequence_field(sequence, n));
      seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      // The run before the change: the model with the enable clear, or a dump of an earlier run
      disabled.push_field(me::sequence_field(sequence, n));
      std::vector<me::Vector> before_vectors = disabled.winners();
      std::vector<bool> before_valid = disabled.winner_valid();
      if (!baseline_path.empty()) {
        before_vectors.assign(baseline.vectors.begin() + n * blocks, baseline.vectors.begin() + (n + 1) * blocks);
        before_valid.assign(baseline.valid.begin() + n * blocks, baseline.valid.begin() + (n + 1) * blocks);
      }
      CutRecord record;
      record.cut_word = packets.back().words.at(1);
      record.previous_word = packets.back().words.at(2);
      record.base_word = packets.back().words.at(3);
      record.same_vectors = estimator.winner_valid() == before_valid;
      for (size_t i = 0; i < blocks && record.same_vectors; ++i)
        record.same_vectors = !before_valid[i] || estimator.winners()[i] == before_vectors[i];
      Statistics field_disabled;

      Statistics field;
      for (size_t i = 0; i < blocks; ++i) {
        const Truth& expected = truth[n * blocks + i];
        if (dump)
          std::fprintf(dump, "%d %zu %zu %d %d %d %.4f %.4f %d\n", n, i % columns, i / columns,
                       static_cast<int>(estimator.winner_valid()[i]), estimator.winners()[i].vx,
                       estimator.winners()[i].vy, expected.vx, expected.vy, expected.kind);
        if (check_reach && n < reach.fields && estimator.winner_valid()[i])
          reach.add(sequence.first_parity ^ (n & 1), static_cast<int>(i / columns), rows,
                    estimator.winners()[i]);
        if (n < kWarmupFields) ++field.warmup;
        else if (!estimator.winner_valid()[i]) ++field.invalid;
        else if (expected.kind == 0) ++field.undefined;
        else if (expected.kind == 3) ++field.outside;
        else {
          if (before_valid[i]) {
            const me::Vector& before = before_vectors[i];
            field_disabled.error_x.push_back(std::fabs(before.vx - expected.vx));
            field_disabled.error_y.push_back(std::fabs(before.vy - expected.vy) / 4.0);
          }
          const me::Vector& found = estimator.winners()[i];
          field.error_x.push_back(std::fabs(found.vx - expected.vx));
          field.error_y.push_back(std::fabs(found.vy - expected.vy) / 4.0);
          groups.add(expected.vy, field.error_x.back(), field.error_y.back());
          if (expected.kind == 1) {
            textured.error_x.push_back(field.error_x.back());
            textured.error_y.push_back(field.error_y.back());
          }
        }
      }
      print_row(std::to_string(n), field);
      overall.merge(field);
      if (!field.error_x.empty()) record.both = within_both(field, 0.5);
      if (!field_disabled.error_x.empty()) record.both_disabled = within_both(field_disabled, 0.5);
      cut_records.push_back(record);
    }

    if (dump && std::fclose(dump) != 0) throw std::runtime_error(dump_path + ": write failed");

    print_row("all", overall);
    print_row("textured", textured, false);
    if (by_vy) groups.report();
    const bool cuts_met = report_cuts(cut_records, check_cuts, expected_cuts, recovery);
    std::fprintf(stderr, "accuracy: %d fields of %dx%d at V = %d, model time %.2f s\n", sequence.fields,
                 sequence.width, sequence.height, search_lines, seconds);

    if (overall.error_x.empty()) {
      std::fprintf(stderr, "accuracy: no block could be compared with the truth\n");
      return 1;
    }
    if (!cuts_met) return 1;
    if (check_reach && !reach.report(rows)) {
      std::fprintf(stderr, "accuracy: vy = %+d and %+d do not both occur on the first and last block rows of each parity in fields 0 to %d\n",
                   reach.vy, -reach.vy, reach.fields - 1);
      return 1;
    }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "accuracy: %s\n", error.what());
    return 1;
  }
  return 0;
}
