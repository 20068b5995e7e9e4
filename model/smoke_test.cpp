// Smoke test of the model on a small pan sequence and a recovery scenario.
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>

#include "me_model.h"

namespace {

int failures = 0;

void expect(bool condition, const std::string& what) {
  if (!condition) {
    std::fprintf(stderr, "smoke_test: FAIL %s\n", what.c_str());
    ++failures;
  }
}

struct Header {
  int seq, parity, row, generation;
  bool valid, single, broken, noref;
};

Header unpack(uint32_t word) {
  return {static_cast<int>(word >> 24), static_cast<int>((word >> 23) & 1), static_cast<int>((word >> 16) & 0x7F),
          static_cast<int>((word >> 12) & 0xF), ((word >> 11) & 1) != 0, ((word >> 10) & 1) != 0,
          ((word >> 9) & 1) != 0, ((word >> 8) & 1) != 0};
}

int signed8(uint32_t bits) { return static_cast<int>(static_cast<int8_t>(bits & 0xFF)); }

// PACKET STRUCTURE AND MOTION OF THE PAN
void check_pan(const me::Sequence& sequence, const std::vector<me::Packet>& from_cli, int vx, int vy) {
  me::Config config;
  config.coef = me::generate_coefficients();
  me::Estimator estimator(config);

  const int columns = sequence.width / 8;
  const int rows = (sequence.height + 7) / 8;
  expect(from_cli.size() == static_cast<size_t>(sequence.fields) * (rows + 1), "packet count of me_run");

  size_t next = 0;
  for (int n = 0; n < sequence.fields; ++n) {
    const me::Field field = me::sequence_field(sequence, n);
    const std::vector<me::Packet> packets = estimator.push_field(field);
    const std::string at = "field " + std::to_string(n);
    expect(packets.size() == static_cast<size_t>(rows) + 1, at + ": packets per field");

    int hits = 0, matched = 0;
    for (int row = 0; row <= rows && row < static_cast<int>(packets.size()); ++row) {
      const me::Packet& packet = packets[row];
      if (next < from_cli.size()) expect(packet.words == from_cli[next].words, at + ": me_run packet differs");
      ++next;

      const Header header = unpack(packet.words[0]);
      expect(header.seq == n && header.parity == field.parity, at + ": sequence number or parity");
      if (row == rows) {
        expect(packet.words.size() == me::kVerdictWords && header.row == me::kVerdictRow, at + ": verdict packet");
        expect(header.valid && !header.broken && !header.single, at + ": verdict flags");
        if (packet.words.size() == me::kVerdictWords) {
          // Field 0 gives no figure, field 1 only seeds it, and the pan is never a cut
          const uint32_t cut_word = packet.words[1];
          expect((cut_word >> 29 & 1) == (n > 0) && (cut_word >> 31) == (n > 1) && !(cut_word >> 30 & 1),
                 at + ": cut word " + std::to_string(cut_word));
          expect(packet.words[4] == 0x040D3001u, at + ": settings word is not the CUT_CTRL reset value");
        }
        continue;
      }
      expect(header.row == row && packet.words.size() == static_cast<size_t>(columns) + 1, at + ": row packet");
      expect(header.noref == (n == 0) && header.valid == (n > 0) && header.single == (n == 1),
             at + ": row flags for the start of a sequence");

      for (int bx = 0; bx < columns; ++bx) {
        const uint32_t word = packet.words[bx + 1];
        if (n == 0) {
          expect(word == 0, at + ": invalid word is not zero");
          continue;
        }
        expect((word >> 31) == 1, at + ": matched word without VALID");
        // Blocks far enough from the edges for the clamp to allow the pan
        if (bx < 2 * std::abs(vx) || bx >= columns - 2 * std::abs(vx) || row == 0 || row == rows - 1) continue;
        ++matched;
        hits += signed8(word >> 22) == vx && signed8(word >> 14) == vy;
      }
    }

    if (n >= 3) {
      const double share = matched ? static_cast<double>(hits) / matched : 0.0;
      std::printf("smoke_test: field %d, %d of %d inner blocks at (%d, %d)\n", n, hits, matched, vx, vy);
      expect(share >= 0.9, at + ": fewer than 90% of inner blocks found the pan");
    }
  }
}

// RECOVERY AFTER A CLOCK LOSS AND A BROKEN FIELD
void check_recovery(const me::Sequence& sequence) {
  me::Config config;
  config.coef = me::generate_coefficients();
  me::Estimator estimator(config);
  const int rows = (sequence.height + 7) / 8;
  auto verdict_of = [&](const std::vector<me::Packet>& packets) { return unpack(packets.back().words[0]); };

  for (int n = 0; n < 3; ++n) estimator.push_field(me::sequence_field(sequence, n));

  // Field 3 breaks at line 20, so rows from 2 on are not matched
  me::Field broken = me::sequence_field(sequence, 3);
  broken.first_bad_line = 20;
  broken.raster_valid = false;
  std::vector<me::Packet> packets = estimator.push_field(broken);
  expect(unpack(packets[1].words[0]).valid && !unpack(packets[2].words[0]).valid, "broken field: rows 1 and 2");
  expect(unpack(packets[2].words[0]).broken && unpack(packets[2].words[1]).valid == false, "broken field: row 2");
  expect(!verdict_of(packets).valid && verdict_of(packets).broken, "broken field: verdict");

  // Field g = 4 follows the clock loss, then g+1 single and g+2 full
  me::Field first = me::sequence_field(sequence, 4);
  first.after_video_reset = true;
  first.clears_before = true;
  packets = estimator.push_field(first);
  expect(unpack(packets[0].words[0]).noref && !unpack(packets[0].words[0]).valid, "field g: NOREF");
  packets = estimator.push_field(me::sequence_field(sequence, 5));
  expect(unpack(packets[0].words[0]).valid && unpack(packets[0].words[0]).single, "field g+1: single reference");
  packets = estimator.push_field(me::sequence_field(sequence, 6));
  expect(unpack(packets[rows - 1].words[0]).valid && !unpack(packets[rows - 1].words[0]).single,
         "field g+2: two references");
  expect(unpack(packets[0].words[0]).seq == 6, "sequence number kept through the video reset");

  // A field of another generation is no reference for the next one
  me::Field other = me::sequence_field(sequence, 7);
  other.generation = 1;
  packets = estimator.push_field(other);
  expect(unpack(packets[0].words[0]).noref && unpack(packets[0].words[0]).generation == 1, "new generation");
}

// FIELD ABANDONED BY THE WATCHDOG
void check_abandoned(const me::Sequence& sequence) {
  me::Config config;
  config.coef = me::generate_coefficients();
  me::Estimator estimator(config);
  const int rows = (sequence.height + 7) / 8;
  for (int n = 0; n < 3; ++n) estimator.push_field(me::sequence_field(sequence, n));

  // Field 3 stalls at row 1: row 0 as usual, the rest zero under BROKEN headers
  me::Field stalled = me::sequence_field(sequence, 3);
  stalled.abandoned_row = 1;
  std::vector<me::Packet> packets = estimator.push_field(stalled);
  expect(unpack(packets[0].words[0]).valid && !unpack(packets[0].words[0]).broken, "abandoned field: row 0");
  for (int row = 1; row < rows; ++row) {
    Header header = unpack(packets[row].words[0]);
    bool zero = true;
    for (size_t w = 1; w < packets[row].words.size(); ++w) zero = zero && packets[row].words[w] == 0;
    expect(!header.valid && header.broken && zero, "abandoned field: row " + std::to_string(row));
  }
  expect(!unpack(packets.back().words[0]).valid && unpack(packets.back().words[0]).broken, "abandoned field: verdict");

  // Given up after its last row, only the verdict changes
  me::Estimator late(config);
  me::Estimator normal(config);
  for (int n = 0; n < 3; ++n) {
    late.push_field(me::sequence_field(sequence, n));
    normal.push_field(me::sequence_field(sequence, n));
  }
  me::Field finished = me::sequence_field(sequence, 3);
  finished.abandoned_row = rows;
  std::vector<me::Packet> late_packets = late.push_field(finished);
  std::vector<me::Packet> normal_packets = normal.push_field(me::sequence_field(sequence, 3));
  for (int row = 0; row < rows; ++row)
    expect(late_packets[row].words == normal_packets[row].words, "abandoned after its rows: row " + std::to_string(row));
  expect(unpack(late_packets.back().words[0]).broken, "abandoned after its rows: verdict");

  // The next field has no reference, then single, then two references
  packets = estimator.push_field(me::sequence_field(sequence, 4));
  expect(unpack(packets[0].words[0]).noref, "after the watchdog: NOREF");
  packets = estimator.push_field(me::sequence_field(sequence, 5));
  expect(unpack(packets[0].words[0]).valid && unpack(packets[0].words[0]).single, "after the watchdog: single");
  packets = estimator.push_field(me::sequence_field(sequence, 6));
  expect(unpack(packets[0].words[0]).valid && !unpack(packets[0].words[0]).single, "after the watchdog: two references");
}

// SCENE CUT
// Fields from 4 on are inverted, which no DC offset can explain, so field 4 is a cut
me::Field inverted_field(const me::Sequence& sequence, int index) {
  me::Field field = me::sequence_field(sequence, index);
  if (index >= 4)
    for (uint8_t& value : field.luma) value = static_cast<uint8_t>(255 - value);
  return field;
}

void check_cut(const me::Sequence& sequence, int ratio) {
  me::Config config;
  config.coef = me::generate_coefficients();
  config.cut.ratio = ratio;
  me::Estimator estimator(config);
  const int rows = (sequence.height + 7) / 8;
  std::vector<std::vector<me::Packet>> fields;
  for (int n = 0; n < 8; ++n) fields.push_back(estimator.push_field(inverted_field(sequence, n)));
  auto verdict = [&](int n) { return fields[n].back().words; };
  auto cut_of = [&](int n) { return me::cut_state_from_word(verdict(n)[1]); };

  for (int n = 0; n < 8; ++n) {
    const std::string at = "cut sequence field " + std::to_string(n);
    expect(verdict(n).size() == me::kVerdictWords, at + ": verdict words");
    if (verdict(n).size() != me::kVerdictWords) return;
    expect(cut_of(n).cut == (n == 4), at + ": CUT only on field 4");
    expect((verdict(n)[1] >> 31) == (n >= 2), at + ": DECIDED from field 2 on");
    expect(verdict(n)[2] == (n == 0 ? 0u : verdict(n - 1)[1] & 0x7FFFFFFFu), at + ": previous word");
    const uint32_t base = n == 0 ? 0u : cut_of(n - 1).cut ? verdict(n - 1)[3] : verdict(n - 1)[1] & 0x3FFFFFFFu;
    expect(verdict(n)[3] == base, at + ": base word");
    std::printf("smoke_test: cut sequence field %d, figure %u\n", n, cut_of(n).value);
  }

  // Field 5 against field 4 alone with zero temporal candidates, field 6 with both references
  expect(unpack(fields[5][0].words[0]).single && unpack(fields[5][rows - 1].words[0]).single,
         "field after the cut: SINGLE");
  expect(!unpack(fields[6][0].words[0]).single, "second field after the cut: two references");

  // The one-field entry point applies the carried cut to the raw status itself
  me::FieldState state;
  state.reference1_valid = true;
  state.reference2_valid = true;
  state.previous = me::bank_from_packets(fields[4]);
  state.sequence = 5;
  state.cut = me::next_cut_state(verdict(4)[1], verdict(4)[3]);
  expect(state.cut == me::cut_state_from_words(verdict(5)[2], verdict(5)[3]), "state carried after the cut");
  std::vector<me::Packet> again = me::estimate_field(config, inverted_field(sequence, 5), inverted_field(sequence, 4),
                                                     inverted_field(sequence, 3), state);
  bool same = again.size() == fields[5].size();
  for (size_t k = 0; same && k < again.size(); ++k) same = again[k].words == fields[5][k].words;
  expect(same, "estimate_field after a cut differs from push_field");

  me::Estimator trace_run(config);
  for (int n = 0; n < 6; ++n) trace_run.push_field(inverted_field(sequence, n));
  bool zero = true;
  for (const me::BlockTrace& record : trace_run.trace())
    zero = zero && record.candidate[1] == me::Vector{} && record.candidate[2] == me::Vector{};
  expect(zero, "temporal candidates after the cut are not zero");

  // With the enable clear nothing is decided and field 5 keeps both references
  me::Config off = config;
  off.cut.enable = false;
  me::Estimator disabled(off);
  std::vector<me::Packet> packets;
  for (int n = 0; n < 6; ++n) {
    packets = disabled.push_field(inverted_field(sequence, n));
    expect((packets.back().words[1] >> 30) == 0, "enable clear: field decided or flagged");
  }
  expect(!unpack(packets[0].words[0]).single, "enable clear: field 5 single");
  expect(packets.back().words[4] == (0x040D0000u | static_cast<uint32_t>(ratio) << 8), "enable clear: settings word");

  // A core reset empties the cut state
  estimator.core_reset();
  packets = estimator.push_field(inverted_field(sequence, 0));
  expect(packets.back().words[2] == 0 && packets.back().words[3] == 0 && estimator.cut_state() == me::CutState{},
         "cut state after a core reset");
}

// BASE TEST
// A field after a flagged one is flagged only when it is also RATIO above the base
void check_base() {
  const me::CutSettings settings;
  const int blocks = 16320;
  me::CutState flagged;
  flagged.figure = true;
  flagged.cut = true;
  flagged.value = 300 * blocks;
  flagged.base_figure = true;
  flagged.base = 100 * blocks;
  auto cut = [&](uint32_t value) {
    return me::cut_state_from_word(me::decide_cut(settings, flagged, true, value, 100ull * blocks, blocks)).cut;
  };
  expect(!cut(290 * blocks), "a field at 0.97 of a flagged field and 2.9 of the base is flagged");
  expect(cut(310 * blocks), "a field at 1.03 of a flagged field and 3.1 of the base is not flagged");
  expect(!cut(240 * blocks), "a field at 0.8 of a flagged field is flagged");

  // The base of a flagged field passes on, an unflagged field's figure becomes the base
  const uint32_t base_word = me::pack_base_word(flagged);
  expect(base_word == ((1u << 29) | flagged.base), "base word");
  const me::CutState after_cut = me::next_cut_state((3u << 30) | (1u << 29) | 900u, base_word);
  expect(after_cut.cut && after_cut.value == 900 && after_cut.base == flagged.base, "base after a flagged field");
  const me::CutState after_calm = me::next_cut_state((1u << 31) | (1u << 29) | 900u, base_word);
  expect(!after_calm.cut && after_calm.base_figure && after_calm.base == 900, "base after an unflagged field");
  expect(me::next_cut_state(0, base_word) == me::CutState{}, "base after a field without a figure");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 5 && argc != 6) {
    std::fprintf(stderr, "usage: smoke_test SEQUENCE PACKETS VX VY [CUT_RATIO]\n");
    return 2;
  }
  const int ratio = argc == 6 ? std::atoi(argv[5]) : me::CutSettings{}.ratio;

  try {
    const me::Sequence sequence = me::read_sequence(argv[1]);
    if (sequence.fields < 8) throw std::runtime_error("the smoke sequence needs at least 8 fields");
    check_pan(sequence, me::read_packets(argv[2]), std::atoi(argv[3]), std::atoi(argv[4]));
    check_recovery(sequence);
    check_abandoned(sequence);
    check_cut(sequence, ratio);
    check_base();
  } catch (const std::exception& error) {
    std::fprintf(stderr, "smoke_test: %s\n", error.what());
    return 1;
  }

  if (failures) {
    std::fprintf(stderr, "smoke_test: %d checks failed\n", failures);
    return 1;
  }
  std::printf("smoke_test: all checks passed\n");
  return 0;
}
