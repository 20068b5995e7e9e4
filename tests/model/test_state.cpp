#include "suite.h"

#include <algorithm>
#include <stdexcept>

namespace {

// One field of the run and what the host reads back after it
struct Record {
  me::Field field;
  std::vector<me::Packet> packets;
  me::FieldState status;          // reference status and SEQ as FIELD_SLOTS shows them, cut state from the verdict before
  std::vector<long long> carried = {0, 0, 0, 0, 0};   // that cut state as the verdict words give it
  me::VectorBank bank;            // the estimator's own bank before the field
  std::vector<long long> cut;     // the estimator's own cut state before the field
  bool reset_before = false;
};

struct Step {
  int parity;
  bool reset_before = false;
  bool force_single = false;
  int bad_line = -1;
  int generation = 0;
};

std::vector<Record> run(const me::Config& config, const std::vector<me::Field>& fields,
                        const std::vector<Step>& steps) {
  me::Estimator estimator(config);
  std::vector<Record> records;
  for (size_t index = 0; index < fields.size(); ++index) {
    const Step& step = steps[index];
    if (step.reset_before) estimator.core_reset();
    me::Config field_config = config;
    field_config.force_single = step.force_single;
    estimator.set_config(field_config);

    Record record;
    record.field = fields[index];
    record.field.parity = step.parity;
    record.field.generation = step.generation;
    record.field.first_bad_line = step.bad_line;
    record.field.raster_valid = step.bad_line < 0;
    record.reset_before = step.reset_before;
    record.bank = estimator.vector_bank();
    record.cut = cut_state_values(estimator.cut_state());
    record.status.sequence = estimator.sequence() & 0xFF;

    // Cut word of the field before with bit 31 clear and the base word by
    // the carry rule, none after a core reset
    if (!records.empty() && !step.reset_before) {
      const std::vector<uint32_t>& verdict = records.back().packets.back().words;
      record.status.cut = model_cut_state(verdict.at(kCutWord) & 0x7FFFFFFFu, next_base_word(verdict));
      record.carried = cut_word_values(verdict.at(kCutWord) & 0x7FFFFFFFu, next_base_word(verdict));
    }
    record.packets = estimator.push_field(record.field);
    record.status.reference1_valid = estimator.reference1_valid();
    record.status.reference2_valid = estimator.reference2_valid();
    records.push_back(std::move(record));
  }
  return records;
}

// Vector words of a field without the headers, as the vector ring holds them
std::vector<uint32_t> ring_words(const std::vector<me::Packet>& packets) {
  std::vector<uint32_t> words;
  for (size_t row = 0; row + 1 < packets.size(); ++row)
    words.insert(words.end(), packets[row].words.begin() + 1, packets[row].words.end());
  return words;
}

std::vector<long long> bank_values(const me::VectorBank& bank) {
  std::vector<long long> values = {bank.columns, bank.rows};
  for (size_t index = 0; index < bank.vectors.size(); ++index) {
    values.push_back(bank.valid[index]);
    values.push_back(bank.vectors[index].vx);
    values.push_back(bank.vectors[index].vy);
  }
  return values;
}

// Field n rebuilt from the read-back state: luma of n, n-1 and n-2, the
// reference status, SEQ and field n-1's packets as sent
std::vector<me::Packet> rebuilt(const me::Config& config, const std::vector<Record>& records, size_t n,
                                const me::VectorBank& previous) {
  const me::Field empty;
  me::FieldState state = records[n].status;
  state.previous = previous;
  me::Config field_config = config;
  field_config.force_single = false;
  return me::estimate_field(field_config, records[n].field, n >= 1 ? records[n - 1].field : empty,
                            n >= 2 ? records[n - 2].field : empty, state);
}

me::VectorBank bank_from_record(const std::vector<Record>& records, size_t n) {
  return n == 0 ? me::VectorBank{} : me::bank_from_packets(records[n - 1].packets);
}

std::string flags_of(const Record& record) {
  const uint32_t header = record.packets[0].words[0];
  std::string flags;
  if ((header >> 8) & 1) flags += " NOREF";
  if ((header >> 10) & 1) flags += " SINGLE";
  if ((header >> 9) & 1) flags += " BROKEN";
  return flags;
}

void check_run(const std::string& name, const me::Config& config, const std::vector<me::Field>& fields,
               const std::vector<Step>& steps) {
  std::vector<Record> records = run(config, fields, steps);
  for (size_t n = 0; n < records.size(); ++n) {
    const Record& record = records[n];
    me::Config field_config = config;
    field_config.force_single = steps[n].force_single;
    const me::Field empty;
    const std::string label = name + " field " + std::to_string(n) + flags_of(record);

    // From field n-1's packets
    me::FieldState state = record.status;
    state.previous = bank_from_record(records, n);
    std::vector<uint32_t> words =
        words_of(me::estimate_field(field_config, record.field, n >= 1 ? records[n - 1].field : empty,
                                    n >= 2 ? records[n - 2].field : empty, state));
    check::equal_words("state " + label + " from packets", words, words_of(record.packets));

    // From the vector ring
    if (n >= 1) {
      state.previous = me::bank_from_words(records[n - 1].field.width, records[n - 1].field.height,
                                           ring_words(records[n - 1].packets));
      words = words_of(me::estimate_field(field_config, record.field, records[n - 1].field,
                                          n >= 2 ? records[n - 2].field : empty, state));
      check::equal_words("state " + label + " from ring words", words, words_of(record.packets));
    }

    // Read-back bank against the estimator's own, except after a core
    // reset, which empties the bank that field n-1's packets describe
    if (n >= 1 && !record.reset_before)
      check::equal_values("state " + label + " bank", bank_values(bank_from_record(records, n)),
                          bank_values(record.bank));
    check::equal_values("state " + label + " cut state", record.cut, record.carried);
  }
}

// A flip of the vector in one word of field n-1 may only change field n
// from the blocks whose temporal slots read it: (bx, by-1) through slot 1
// and (bx-1, by) through slot 2. Every flip is tried.
void check_flips(const std::string& name, const me::Config& config, const std::vector<Record>& records,
                 size_t n) {
  const me::Field& field = records[n].field;
  const int columns = field.width / 8;
  const std::vector<uint32_t> expected = words_of(records[n].packets);
  const me::VectorBank bank = bank_from_record(records, n);

  int effective = 0;
  int outside = 0;
  for (size_t index = 0; index < bank.vectors.size(); ++index) {
    me::VectorBank flipped = bank;
    flipped.vectors[index].vx ^= 1;
    const std::vector<me::Packet> packets = rebuilt(config, records, n, flipped);
    if (words_of(packets) == expected) continue;
    ++effective;

    int first = -1;
    for (size_t row = 0; row + 1 < packets.size() && first < 0; ++row)
      for (size_t word = 1; word < packets[row].words.size(); ++word)
        if (packets[row].words[word] != records[n].packets[row].words[word]) {
          first = static_cast<int>(row) * columns + static_cast<int>(word) - 1;
          break;
        }
    // A flip that changes no vector word may still change the figure,
    // since E takes the lowest offset cost of every candidate, so then
    // only the cut word of the verdict may differ
    if (first < 0) {
      const std::vector<uint32_t>& verdict = packets.back().words;
      const std::vector<uint32_t>& before = records[n].packets.back().words;
      for (size_t word = 0; word < verdict.size(); ++word)
        if (word != kCutWord && (word >= before.size() || verdict[word] != before[word])) ++outside;
      continue;
    }
    const int bx = static_cast<int>(index) % columns;
    const int by = static_cast<int>(index) / columns;
    if (first != (by - 1) * columns + bx && first != by * columns + bx - 1) ++outside;
  }
  check::equal("state " + name + " flipped previous vectors that change field n", effective > 0, 1);
  check::equal("state " + name + " changes first seen outside the reading blocks", outside, 0);

  // Valid bit cleared: the vector then reads as zero
  int cleared = 0;
  for (size_t index = 0; index < bank.vectors.size(); ++index) {
    if (!bank.valid[index] || (bank.vectors[index].vx == 0 && bank.vectors[index].vy == 0)) continue;
    me::VectorBank flipped = bank;
    flipped.valid[index] = false;
    me::VectorBank zeroed = bank;
    zeroed.vectors[index] = me::Vector{};
    if (words_of(rebuilt(config, records, n, flipped)) != words_of(rebuilt(config, records, n, zeroed)))
      ++cleared;
  }
  check::equal("state " + name + " cleared valid bits not read as zero", cleared, 0);
}

}  // namespace

void test_state() {
  me::Config config;
  config.coef = reference::coefficients();

  // Moving texture with noise, so that the winners differ from block to
  // block and the temporal slots win some of them
  std::vector<me::Field> fields;
  for (int index = 0; index < 17; ++index) fields.push_back(moving_field(48, 40, index, 2, 4, 14));

  // 0 no reference, 1 single, 2 and 3 full, core reset before 4 (no
  // reference), 5 single, 6 full, force single at 7 and 8 with a valid
  // field n-2, 9 full, 10 broken at line 12, 11 no reference, 12 single,
  // generation change at 13 (no reference), 14 single, 15 and 16 full
  std::vector<Step> steps;
  for (int index = 0; index < 17; ++index) steps.push_back(Step{index % 2});
  steps[4].reset_before = true;
  steps[7].force_single = steps[8].force_single = true;
  steps[10].bad_line = 12;
  for (int index = 13; index < 17; ++index) steps[index].generation = 1;
  check_run("sequence", config, fields, steps);

  // Coverage of the run itself: each case must occur where intended
  std::vector<Record> records = run(config, fields, steps);
  // Row 0 flags as NOREF * 4 + SINGLE * 2 + BROKEN
  std::vector<long long> flags;
  std::vector<long long> expected_flags = {4, 2, 0, 0, 4, 2, 0, 2, 2, 0, 0, 4, 2, 4, 2, 0, 0};
  std::vector<long long> status;
  std::vector<long long> expected_status = {0, 0, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 1, 1, 1, 1,
                                            1, 1, 1, 1, 0, 0, 1, 0, 0, 0, 1, 0, 1, 1, 1, 1};
  for (const Record& record : records) {
    const uint32_t header = record.packets[0].words[0];
    flags.push_back(((header >> 8) & 1) * 4 + ((header >> 10) & 1) * 2 + ((header >> 9) & 1));
    status.push_back(record.status.reference1_valid);
    status.push_back(record.status.reference2_valid);
  }
  check::equal_values("state sequence row 0 flags", flags, expected_flags);
  check::equal_values("state sequence reference status", status, expected_status);
  check::equal("state sequence SEQ after the core reset", records[4].status.sequence, 0);
  check::equal("state sequence field 10 row 1 broken", (records[10].packets[1].words[0] >> 9) & 1, 1);

  // A wrong previous vector must show, and only where it is read
  check_flips("field 3", config, records, 3);
  check_flips("field 6", config, records, 6);
  check_flips("field 9", config, records, 9);

  // Width change under one settings generation: the bank keeps the
  // block columns of its own field
  std::vector<me::Field> widths;
  for (int index = 0; index < 4; ++index)
    widths.push_back(moving_field(index < 2 ? 48 : 64, 40, index, 2, 4, 14));
  check_run("width change", config, widths, {Step{0}, Step{1}, Step{0}, Step{1}});

  // Word decoding: VALID clear stores the zero vector whatever the other bits
  me::VectorBank bank = me::bank_from_words(16, 8, {0x3FFFFFFFu, 0x80000000u | (0xC0u << 22) | (0xE0u << 14)});
  check::equal_values("state bank from words", bank_values(bank), {2, 1, 0, 0, 0, 1, -64, -32});

  // Malformed read-back
  auto throws = [](const std::function<void()>& action) {
    try {
      action();
    } catch (const std::invalid_argument&) {
      return 1;
    }
    return 0;
  };
  std::vector<me::Packet> reordered = records[2].packets;
  std::swap(reordered[0], reordered[1]);
  std::vector<me::Packet> short_row = records[2].packets;
  short_row[3].words.pop_back();
  me::FieldState uneven;
  uneven.reference1_valid = true;
  uneven.previous.columns = 6;
  uneven.previous.rows = 5;
  uneven.previous.vectors.resize(29);
  uneven.previous.valid.resize(30);
  check::equal_values("state malformed read-back throws",
                      {throws([&] { me::bank_from_packets(reordered); }),
                       throws([&] { me::bank_from_packets(short_row); }),
                       throws([&] { me::bank_from_words(48, 40, std::vector<uint32_t>(29)); }),
                       throws([&] {
                         me::estimate_field(config, records[3].field, records[2].field, records[1].field, uneven);
                       })},
                      {1, 1, 1, 1});
}
