#include "suite.h"

namespace {

// One field of a scenario. The code gives each row's outcome, then the
// verdict after a slash:
//   F matched with two references    S matched with field n-1 only
//   N no reference                   n no reference, row hit
//   B reference valid, row hit
//   verdict V valid, B broken and not valid, U not valid (lines not committed)
struct Step {
  int parity;
  std::string code;
  int bad_line = -1;
  bool raster_valid = true;
  bool committed = true;
  bool after_reset = false;
  bool clears = false;
  bool after_freeze = false;
  int generation = 0;
};

constexpr int kWidth = 16;
constexpr int kHeight = 20;

me::Field field_of(const Step& step) {
  me::Field field = reference::flat_field(kWidth, kHeight, step.parity, 0, step.generation);
  field.first_bad_line = step.bad_line;
  field.raster_valid = step.raster_valid;
  field.committed = step.committed;
  field.after_video_reset = step.after_reset;
  field.clears_before = step.clears;
  field.after_freeze = step.after_freeze;
  return field;
}

// Black fields, zero table and default penalties: a matched block wins
// slot 0 at cost 0, so its word is the flags alone. Every figure is zero,
// so no field is flagged, and a field is decided when it and the field
// before gave a figure. The base is then the figure of the field before,
// as the previous word is.
std::vector<uint32_t> expected_words(int seq, const Step& step, bool& carried) {
  std::vector<uint32_t> words;
  size_t slash = step.code.find('/');
  for (size_t row = 0; row < slash; ++row) {
    char outcome = step.code[row];
    bool valid = outcome == 'F' || outcome == 'S';
    bool single = outcome == 'S';
    bool broken = outcome == 'B' || outcome == 'n';
    bool noref = outcome == 'N' || outcome == 'n';
    words.push_back(reference::header_word(seq, step.parity, static_cast<int>(row),
                                           step.generation, valid, single, broken, noref, 0));
    uint32_t word = valid ? reference::vector_word(true, single, 0, 0, 0) : 0;
    for (int block = 0; block < kWidth / 8; ++block) words.push_back(word);
  }
  char verdict = step.code[slash + 1];
  bool noref = step.code[0] == 'N' || step.code[0] == 'n';
  words.push_back(reference::header_word(seq, step.parity, 127, step.generation, verdict == 'V',
                                         false, verdict == 'B', noref, 0));
  bool figure = verdict == 'V' && !noref;
  words.push_back((figure && carried ? 1u << 31 : 0u) | (figure ? 1u << 29 : 0u));
  words.push_back(carried ? 1u << 29 : 0u);
  words.push_back(carried ? 1u << 29 : 0u);
  words.push_back(reference::kCutControlReset);
  carried = figure;
  return words;
}

void scenario(const std::string& name, const std::vector<Step>& steps, bool force_single = false) {
  me::Config config;
  config.force_single = force_single;
  me::Estimator estimator(config);
  reference::Estimator independent(config);
  std::vector<long long> status;
  std::vector<long long> expected_status;
  bool carried = false;
  for (size_t index = 0; index < steps.size(); ++index) {
    std::vector<uint32_t> words = words_of(estimator.push_field(field_of(steps[index])));
    check::equal_words("flags " + name + " field " + std::to_string(index), words,
                       expected_words(static_cast<int>(index), steps[index], carried));

    independent.push_field(field_of(steps[index]));
    status.insert(status.end(), {estimator.reference1_valid(), estimator.reference2_valid()});
    expected_status.insert(expected_status.end(),
                           {independent.reference1_valid(), independent.reference2_valid()});
  }
  check::equal_values("flags " + name + " reference status", status, expected_status);
}

Step broken_at(int parity, int line, const std::string& code) {
  Step step{parity, code};
  step.bad_line = line;
  step.raster_valid = false;
  return step;
}

Step clock_loss(int parity) {
  Step step{parity, "NNN/V"};
  step.after_reset = true;
  step.clears = true;
  return step;
}

Step thawed(int parity) {
  Step step{parity, "NNN/V"};
  step.after_freeze = true;
  return step;
}

}  // namespace

void test_flags() {
  // H = 20 gives rows of lines 0-7, 8-15 and 16-19
  scenario("startup", {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {1, "FFF/V"}});
  scenario("force single", {{0, "NNN/V"}, {1, "SSS/V"}, {0, "SSS/V"}, {1, "SSS/V"}}, true);

  // Field broken at line L: rows with 8k+7 >= L are not matched
  for (auto [line, code] : std::vector<std::pair<int, std::string>>{
           {0, "BBB/B"}, {7, "BBB/B"}, {8, "FBB/B"}, {15, "FBB/B"}, {16, "FFB/B"},
           {19, "FFB/B"}}) {
    scenario("broken at line " + std::to_string(line),
             {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, broken_at(1, line, code),
              {0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}});
  }
  scenario("broken without reference",
           {broken_at(0, 8, "Nnn/B"), {1, "NNN/V"}, {0, "SSS/V"}, {1, "FFF/V"}});

  // Raster fault after the last active line: rows stand, the verdict fails
  scenario("fault after the active lines",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, broken_at(1, -1, "FFF/B"),
            {0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}});
  scenario("fault after the active lines, line H",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, broken_at(1, kHeight, "FFF/B"),
            {0, "NNN/V"}});

  // Clock loss: field g has no reference, g+1 is single, g+2 full
  scenario("clock loss, parity alternates",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {1, "FFF/V"}, clock_loss(0),
            {1, "SSS/V"}, {0, "FFF/V"}});
  scenario("clock loss, parity repeats",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {1, "FFF/V"}, clock_loss(1),
            {0, "SSS/V"}, {1, "FFF/V"}});
  scenario("clock loss in mid-field, parity repeats",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, broken_at(1, 10, "FBB/B"), clock_loss(1),
            {0, "SSS/V"}, {1, "FFF/V"}});
  scenario("clock loss in blanking, parity alternates",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, broken_at(1, -1, "FFF/B"), clock_loss(0),
            {1, "SSS/V"}, {0, "FFF/V"}});

  // Ring freeze: the first field written after it has no reference and
  // skips the parity test, as after a clock loss
  scenario("ring freeze, parity alternates",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {1, "FFF/V"}, thawed(0),
            {1, "SSS/V"}, {0, "FFF/V"}});
  scenario("ring freeze, parity repeats",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {1, "FFF/V"}, thawed(1),
            {0, "SSS/V"}, {1, "FFF/V"}});

  // Reset of another domain between fields, no capture restart
  Step cleared{1, "NNN/V"};
  cleared.clears = true;
  scenario("reset between fields",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, cleared, {0, "SSS/V"}, {1, "FFF/V"}});

  // Settings generation change
  Step next{1, "NNN/V"};
  next.generation = 1;
  Step next_single{0, "SSS/V"};
  next_single.generation = 1;
  Step next_full{1, "FFF/V"};
  next_full.generation = 1;
  scenario("generation change",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, next, next_single, next_full});

  // A field not committed in full is no reference and fails its verdict
  Step partial{0, "FFF/U"};
  partial.committed = false;
  scenario("not committed",
           {{0, "NNN/V"}, {1, "SSS/V"}, partial, {1, "NNN/V"}, {0, "SSS/V"}, {1, "FFF/V"}});

  // Parity repeated without a reset: the repeated field fails its parity
  // test, so it serves neither as field n-1 nor as field n-2
  scenario("parity repeats without a reset",
           {{0, "NNN/V"}, {1, "SSS/V"}, {0, "FFF/V"}, {0, "FFF/V"}, {1, "NNN/V"},
            {0, "SSS/V"}, {1, "FFF/V"}});
}

void test_sequence() {
  me::Estimator estimator{me::Config{}};

  // SEQ of every packet over 260 one-block fields
  std::vector<long long> seq;
  std::vector<long long> expected;
  for (int index = 0; index < 260; ++index) {
    for (const me::Packet& packet :
         estimator.push_field(reference::flat_field(8, 8, index % 2))) {
      seq.push_back(packet.words.empty() ? -1 : packet.words[0] >> 24);
      expected.push_back(index % 256);
    }
  }
  check::equal_values("sequence counts estimated fields modulo 256", seq, expected);

  // Core reset: sequence and reference status start again
  estimator.core_reset();
  std::vector<uint32_t> words;
  for (int index = 0; index < 3; ++index) {
    std::vector<uint32_t> field_words =
        words_of(estimator.push_field(reference::flat_field(8, 8, index % 2)));
    words.insert(words.end(), field_words.begin(), field_words.end());
  }
  // The previous and base words restart at zero
  std::vector<uint32_t> after = {
      reference::header_word(0, 0, 0, 0, false, false, false, true, 0), 0,
      reference::header_word(0, 0, 127, 0, true, false, false, true, 0), 0, 0, 0, 0x040D3001,
      reference::header_word(1, 1, 0, 0, true, true, false, false, 0), 0xC0000000,
      reference::header_word(1, 1, 127, 0, true, false, false, false, 0), 0x20000000, 0, 0, 0x040D3001,
      reference::header_word(2, 0, 0, 0, true, false, false, false, 0), 0x80000000,
      reference::header_word(2, 0, 127, 0, true, false, false, false, 0), 0xA0000000, 0x20000000,
      0x20000000, 0x040D3001};
  check::equal_words("sequence after core reset", words, after);
}
