#include <cstdio>
#include <cstring>
#include <exception>
#include <string>
#include <vector>

#include "me_check.h"
#include "me_protocol.h"

namespace {

bool break_mode = false;
int passed = 0;
int failed = 0;

// Under --break every expectation is corrupted, so every check must fail
void expect(const std::string& name, long long actual, long long expected) {
  if (break_mode) expected ^= 0x2A5;
  if (actual == expected) {
    ++passed;
    return;
  }
  ++failed;
  std::printf("FAIL %s: got %lld expected %lld\n", name.c_str(), actual, expected);
}

void expect_text(const std::string& name, const std::string& actual, std::string expected) {
  if (break_mode) expected += " (broken)";
  if (actual == expected) {
    ++passed;
    return;
  }
  ++failed;
  std::printf("FAIL %s: got \"%s\" expected \"%s\"\n", name.c_str(), actual.c_str(), expected.c_str());
}

void expect_contains(const std::string& name, const std::string& actual, std::string part) {
  if (break_mode) part += " (broken)";
  if (actual.find(part) != std::string::npos) {
    ++passed;
    return;
  }
  ++failed;
  std::printf("FAIL %s: \"%s\" does not contain \"%s\"\n", name.c_str(), actual.c_str(), part.c_str());
}

// Model run standing in for the device
struct Run {
  me::Config config;
  std::vector<me::Field> fields;
  std::vector<std::vector<me::Packet>> packets;
  std::vector<bool> reference1_valid;  // FIELD_SLOTS bits 24 and 25 of each field
  std::vector<bool> reference2_valid;
  std::vector<int> sequence;           // FIELD_SLOTS SEQ
};

Run run(const me::Sequence& sequence, const me::Config& config, int bad_field = -1) {
  Run result;
  result.config = config;
  me::Estimator estimator(config);
  for (int n = 0; n < sequence.fields; ++n) {
    me::Field field = me::sequence_field(sequence, n);
    if (n == bad_field) {
      field.first_bad_line = 20;
      field.raster_valid = false;
    }
    result.sequence.push_back(estimator.sequence() & 0xFF);
    result.packets.push_back(estimator.push_field(field));
    result.fields.push_back(field);
    result.reference1_valid.push_back(estimator.reference1_valid());
    result.reference2_valid.push_back(estimator.reference2_valid());
  }
  return result;
}

// What the host reads back after field n, as a clean capture
mehost::CheckInputs inputs_for(const Run& run, int n) {
  mehost::CheckInputs inputs;
  inputs.config = run.config;
  inputs.current = run.fields[n];
  inputs.current.first_bad_line = -1;
  inputs.current.raster_valid = true;
  if (n >= 1) inputs.previous = run.fields[n - 1];
  if (n >= 2) inputs.before_previous = run.fields[n - 2];
  inputs.previous_valid = run.reference1_valid[n];
  inputs.before_previous_valid = run.reference2_valid[n];
  if (n >= 1) inputs.previous_packets = run.packets[n - 1];
  inputs.received = run.packets[n];
  inputs.sequence = run.sequence[n];
  return inputs;
}

std::vector<uint32_t> ring_words(const std::vector<me::Packet>& packets) {
  std::vector<uint32_t> words;
  for (size_t row = 0; row + 1 < packets.size(); ++row)
    words.insert(words.end(), packets[row].words.begin() + 1, packets[row].words.end());
  return words;
}

std::string first_place(const mehost::CheckReport& report) {
  if (report.differences.empty()) return "";
  return report.differences[0].substr(0, report.differences[0].find(':'));
}

int first_row(const mehost::CheckReport& report) {
  int row = -1;
  if (!report.differences.empty()) std::sscanf(report.differences[0].c_str(), "row %d", &row);
  return row;
}

void expect_pass(const std::string& name, const mehost::CheckReport& report, int words) {
  expect(name + " trusted", report.trusted, 1);
  expect(name + " pass", report.pass, 1);
  expect(name + " words compared", report.words_compared, words);
  expect(name + " words differing", report.words_differing, 0);
}

void expect_fail(const std::string& name, const mehost::CheckReport& report) {
  expect(name + " trusted", report.trusted, 1);
  expect(name + " pass", report.pass, 0);
  expect(name + " differences listed", !report.differences.empty(), 1);
}

void expect_untrusted(const std::string& name, const mehost::CheckReport& report, const std::string& reason) {
  expect(name + " trusted", report.trusted, 0);
  expect(name + " pass", report.pass, 0);
  expect(name + " words compared", report.words_compared, 0);
  expect_contains(name + " reason", report.reason, reason);
}

// Block row k reads lines 8k-V-1 to 8k+8+V of each reference field
void expect_reading_row(const std::string& name, const mehost::CheckReport& report, int line, int search_lines) {
  const int row = first_row(report);
  expect(name + " first difference in a row that reads line " + std::to_string(line),
         row >= 0 && 8 * row - search_lines - 1 <= line && line <= 8 * row + 8 + search_lines, 1);
}

void run_checks(const me::Sequence& sequence, const me::Config& config) {
  const Run good = run(sequence, config);
  const int n = 4;
  const int columns = sequence.width / 8;
  const int rows = (sequence.height + 7) / 8;
  const int words = rows * (columns + 1) + static_cast<int>(meproto::kVerdictWords);

  // TRUE STATE
  expect("field n has two references", good.reference1_valid[n] && good.reference2_valid[n], 1);
  expect_pass("true state from packets", mehost::check_field(inputs_for(good, n)), words);

  mehost::CheckInputs ring = inputs_for(good, n);
  ring.previous_ring = ring_words(ring.previous_packets);
  ring.previous_packets.clear();
  expect_pass("true state from ring words", mehost::check_field(ring), words);

  // Packets dropped by the ring before field n leave the field whole
  mehost::CheckInputs lost = inputs_for(good, n);
  lost.received[0].words[0] |= 3;
  expect_pass("LOST set in row 0", mehost::check_field(lost), words);

  expect("field 1 has field n-1 only", good.reference1_valid[1] && !good.reference2_valid[1], 1);
  expect_pass("single reference", mehost::check_field(inputs_for(good, 1)), words);

  // FLIPPED VECTOR WORD OF FIELD N-1
  // VX bit 0 of block 14 in row 2. Block 14 of row 1 reads it through slot 1
  // and is the first block whose result changes.
  mehost::CheckInputs vector_flip = inputs_for(good, n);
  vector_flip.previous_packets[2].words[1 + 14] ^= 1u << 22;
  mehost::CheckReport report = mehost::check_field(vector_flip);
  expect_fail("flipped vector word", report);
  expect_text("flipped vector word first difference", first_place(report), "row 1 block 14");

  mehost::CheckInputs ring_flip = ring;
  ring_flip.previous_ring[2 * columns + 14] ^= 1u << 22;
  report = mehost::check_field(ring_flip);
  expect_fail("flipped ring word", report);
  expect_text("flipped ring word first difference", first_place(report), "row 1 block 14");

  // FLIPPED LUMA BYTES
  // Inverting a byte changes |cur - pred| of every candidate of its block,
  // because 255 - c - p = p - c has no integer solution.
  const int x = 44;
  const int y = 20;
  const size_t offset = static_cast<size_t>(y) * sequence.width + x;
  mehost::CheckInputs luma = inputs_for(good, n);
  luma.current.luma[offset] ^= 0xFF;
  report = mehost::check_field(luma);
  expect_fail("flipped byte of field n", report);
  expect_text("flipped byte of field n first difference", first_place(report), "row 2 block 5");

  luma = inputs_for(good, n);
  luma.previous.luma[offset] ^= 0xFF;
  report = mehost::check_field(luma);
  expect_fail("flipped byte of field n-1", report);
  expect_reading_row("flipped byte of field n-1", report, y, config.search_lines);

  // Field n-2 only counts with two references and a winner off phase 4,
  // where bank 0 gives its taps zero weight; the pan here has vy = 2.
  luma = inputs_for(good, n);
  luma.before_previous.luma[offset] ^= 0xFF;
  report = mehost::check_field(luma);
  expect_fail("flipped byte of field n-2", report);
  expect_reading_row("flipped byte of field n-2", report, y, config.search_lines);

  // Bounded list
  report = mehost::check_field(vector_flip, 2);
  expect("difference list bounded", report.differences.size() == 2 && report.words_differing > 2, 1);

  // UNTRUSTED INPUTS
  const Run broken = run(sequence, config, n);
  expect_untrusted("broken field n", mehost::check_field(inputs_for(broken, n)), "field n row 2 is BROKEN");
  expect_untrusted("broken field n-1", mehost::check_field(inputs_for(broken, n + 1)),
                   "field n-1 is not a valid reference");
  mehost::CheckInputs claimed = inputs_for(broken, n + 1);
  claimed.previous_valid = true;
  expect_untrusted("broken field n-1 claimed valid", mehost::check_field(claimed), "field n-1 row 2 is BROKEN");

  mehost::CheckInputs cut = inputs_for(good, n);
  cut.received[3].words.pop_back();
  expect_untrusted("received row cut short", mehost::check_field(cut), "field n packet 3 holds");

  cut = inputs_for(good, n);
  cut.received.pop_back();
  expect_untrusted("received verdict missing", mehost::check_field(cut), "field n has 6 packets, expected 7");

  mehost::CheckInputs missing = inputs_for(good, n);
  missing.previous_packets.clear();
  expect_untrusted("previous vectors missing", mehost::check_field(missing), "no vectors of field n-1");

  mehost::CheckInputs stale = inputs_for(good, n);
  stale.previous_packets = good.packets[n - 2];
  expect_untrusted("previous packets of another field", mehost::check_field(stale), "carries SEQ 2, expected 3");

  mehost::CheckInputs short_ring = ring;
  short_ring.previous_ring.pop_back();
  expect_untrusted("ring words missing", mehost::check_field(short_ring), "ring words, expected");

  mehost::CheckInputs short_luma = inputs_for(good, n);
  short_luma.before_previous.luma.resize(100);
  expect_untrusted("field n-2 luma short", mehost::check_field(short_luma), "field n-2 holds 100 luma bytes");

  mehost::CheckInputs other_seq = inputs_for(good, n);
  other_seq.sequence = 9;
  expect_untrusted("SEQ of another field", mehost::check_field(other_seq), "carries SEQ 4, expected 9");
}

uint32_t& verdict_word(std::vector<me::Packet>& packets, size_t index) { return packets.back().words[index]; }

// A cut in field 4, flagged; field 5 is matched against field 4 alone
void run_cut_checks(const me::Sequence& sequence, const me::Config& config) {
  const Run good = run(sequence, config);
  const int cut = 4;
  const int after = cut + 1;
  const int columns = sequence.width / 8;
  const int rows = (sequence.height + 7) / 8;
  const int words = rows * (columns + 1) + static_cast<int>(meproto::kVerdictWords);
  const uint32_t cut_word = good.packets[cut].back().words[meproto::kCutWord];
  const uint32_t after_word = good.packets[after].back().words[meproto::kCutWord];

  // THE SEQUENCE
  expect("cut field flagged", meproto::cut_flagged(cut_word), 1);
  expect("field after the cut decided and not flagged",
         meproto::cut_decided(after_word) && !meproto::cut_flagged(after_word), 1);
  expect("field after the cut matched against the cut field alone",
         good.reference1_valid[after] && !good.reference2_valid[after], 1);
  expect("field after the cut SINGLE", meproto::header_single(good.packets[after][0].words[0]), 1);

  // STATE FROM THE CAPTURED VERDICTS
  mehost::CheckReport report = mehost::check_field(inputs_for(good, after));
  expect_pass("field after the cut", report, words);
  expect("field after the cut carried state", report.carried, meproto::carried_word(cut_word));
  expect("field after the cut carried base", report.carried_base,
         good.packets[cut].back().words[meproto::kBaseWord]);
  expect_text("field after the cut carried source", report.carried_source,
              "field n-1's cut and base words, equal to field n's previous and base words");
  expect_pass("cut field", mehost::check_field(inputs_for(good, cut)), words);
  expect_pass("second field after the cut", mehost::check_field(inputs_for(good, after + 1)), words);

  mehost::CheckInputs ring = inputs_for(good, after);
  ring.previous_ring = ring_words(ring.previous_packets);
  ring.previous_packets.clear();
  report = mehost::check_field(ring);
  expect_pass("field after the cut from ring words", report, words);
  expect_text("field after the cut from ring words carried source", report.carried_source,
              "field n's previous and base words alone");

  // The register view of CUT_CTRL is not used, only the settings word of field n
  mehost::CheckInputs settings = inputs_for(good, after);
  settings.config.cut.enable = false;
  settings.config.cut.fallback = 200;
  expect_pass("settings from the settings word", mehost::check_field(settings), words);

  // FLIPPED CUT BIT
  mehost::CheckInputs flipped = inputs_for(good, after);
  verdict_word(flipped.previous_packets, meproto::kCutWord) ^= 1u << 30;
  expect_untrusted("CUT flipped in field n-1's cut word", mehost::check_field(flipped),
                   ", but field n's previous word is 0x");

  // Flipped in both words, field n-1 then carries its own figure as the base
  verdict_word(flipped.received, meproto::kPreviousWord) ^= 1u << 30;
  expect_untrusted("CUT flipped in both words", mehost::check_field(flipped), ", but field n's base word is 0x");

  // With the base word of field n following, the model starts without the
  // cut, so field n-1's vectors reach the temporal slots
  verdict_word(flipped.received, meproto::kBaseWord) = verdict_word(flipped.received, meproto::kPreviousWord);
  report = mehost::check_field(flipped);
  expect_fail("carried state without the cut", report);
  expect("carried state without the cut first difference in a block row", first_place(report).rfind("row ", 0), 0);

  flipped = inputs_for(good, after);
  verdict_word(flipped.received, meproto::kCutWord) ^= 1u << 30;
  report = mehost::check_field(flipped);
  expect_fail("CUT flipped in field n's cut word", report);
  expect_text("CUT flipped in field n's cut word difference", first_place(report), "verdict cut word");
  expect("CUT flipped in field n's cut word differing", report.words_differing, 1);

  // CHANGED FIGURES
  mehost::CheckInputs figure = inputs_for(good, after);
  verdict_word(figure.received, meproto::kCutWord) ^= 1;
  report = mehost::check_field(figure);
  expect_fail("S of field n changed", report);
  expect_text("S of field n changed difference", first_place(report), "verdict cut word");

  figure = inputs_for(good, after);
  verdict_word(figure.received, meproto::kPreviousWord) ^= 1;
  expect_untrusted("P in field n's previous word changed", mehost::check_field(figure),
                   ", but field n's previous word is 0x");

  // CHANGED BASE
  mehost::CheckInputs base = inputs_for(good, after);
  verdict_word(base.received, meproto::kBaseWord) ^= 1;
  expect_untrusted("Q in field n's base word changed", mehost::check_field(base), ", but field n's base word is 0x");
  base = inputs_for(good, after);
  verdict_word(base.previous_packets, meproto::kBaseWord) ^= 1;
  expect_untrusted("Q in field n-1's base word changed", mehost::check_field(base),
                   ", but field n's base word is 0x");

  // A quarter of the cut field's figure in both words passes the fall-back
  // test, and S is above RATIO times the base, so the model flags field n as a second cut
  figure = inputs_for(good, after);
  const uint32_t quarter = meproto::cut_figure(cut_word) / 4;
  for (uint32_t* word : {&verdict_word(figure.previous_packets, meproto::kCutWord),
                         &verdict_word(figure.received, meproto::kPreviousWord)})
    *word = (*word & ~0x0FFFFFFFu) | quarter;
  report = mehost::check_field(figure);
  expect_fail("carried figure lowered in both words", report);
  expect_text("carried figure lowered in both words difference", first_place(report), "verdict cut word");

  // Enable cleared in the settings word: field n is not decided
  settings = inputs_for(good, after);
  verdict_word(settings.received, meproto::kSettingsWord) &= ~1u;
  report = mehost::check_field(settings);
  expect_fail("enable cleared in the settings word", report);
  expect_text("enable cleared in the settings word difference", first_place(report), "verdict cut word");

  // NO CARRIED STATE
  mehost::CheckInputs none = ring;
  none.received.back().words.resize(1);
  expect_untrusted("no verdict of field n-1 and no previous word", mehost::check_field(none),
                   "the cut state carried into field n cannot be rebuilt: no verdict of field n-1 was captured "
                   "and field n's verdict holds no previous and base words");

  mehost::CheckInputs short_verdict = inputs_for(good, after);
  short_verdict.received.back().words.resize(1);
  expect_untrusted("verdict of field n without its words", mehost::check_field(short_verdict),
                   "field n packet 6 holds 1 words, expected 5");
  short_verdict = inputs_for(good, after);
  short_verdict.previous_packets.back().words.resize(4);
  expect_untrusted("verdict of field n-1 short", mehost::check_field(short_verdict),
                   "field n-1 packet 6 holds 4 words, expected 5");
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> positional;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--break") == 0)
      break_mode = true;
    else
      positional.push_back(argv[i]);
  }
  if (positional.size() != 3) {
    std::fprintf(stderr, "usage: test_check [--break] SEQUENCE COEFFICIENTS CUT_SEQUENCE\n");
    return 2;
  }

  try {
    const me::Sequence sequence = me::read_sequence(positional[0]);
    me::Config config;
    config.coef = me::read_coefficients(positional[1]);
    run_checks(sequence, config);
    run_cut_checks(me::read_sequence(positional[2]), config);
  } catch (const std::exception& error) {
    ++failed;
    std::printf("FAIL exception: %s\n", error.what());
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
