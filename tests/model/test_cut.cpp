#include <algorithm>

#include "suite.h"

namespace {

using reference::Mutation;

// Settings of the worked cases: enable, RATIO 3, FALLBACK 1/2 and FLOOR 4
constexpr uint32_t kSettings = 0x04083001;

// CUT_CTRL word as model settings, decoded here and not by the model
me::CutSettings settings_of(uint32_t control) {
  const reference::CutSettings fields = reference::cut_settings(control);
  me::CutSettings settings;
  settings.enable = fields.enable;
  settings.ratio = fields.ratio;
  settings.fallback = fields.fallback;
  settings.floor = fields.floor;
  return settings;
}

uint32_t verdict_word(const std::vector<me::Packet>& packets, size_t index) {
  const std::vector<uint32_t>& verdict = packets.back().words;
  return index < verdict.size() ? verdict[index] : 0xDEADBEEFu;
}

// BLOCK COST

me::Config tap_config(int penalty = 0) {
  me::Config config;
  config.coef = single_tap_table(1, 256);
  config.penalty.fill(penalty);
  config.cut = settings_of(kSettings & ~1u);
  return config;
}

me::Field stripes(int width, int height, int parity, int even, int odd) {
  return pattern_field(width, height, parity, [&](int x, int) { return x % 2 ? odd : even; });
}

// Figure of field 2 after two flat fields at the reference level, with the
// enable clear so that field 2 only seeds
long long figure_over_flat(const me::Config& config, const me::Field& field, int level) {
  me::Estimator estimator(config);
  estimator.push_field(reference::flat_field(field.width, field.height, 0, level));
  estimator.push_field(reference::flat_field(field.width, field.height, 1, level));
  const uint32_t cut = verdict_word(estimator.push_field(field), kCutWord);
  return (cut >> 29) & 1 ? static_cast<long long>(cut & 0x0FFFFFFF) : -1;
}

void block_costs() {
  // The centre tap of field n-1 over a flat field predicts that level for
  // every vector, so D, m and the offset cost follow by hand
  const me::Config config = tap_config();
  const me::Field flat50 = reference::flat_field(16, 8, 1, 50);
  const me::Field flat80 = reference::flat_field(16, 8, 1, 80);
  const me::Field flat0 = reference::flat_field(16, 8, 1, 0);
  const me::Field flat255 = reference::flat_field(16, 8, 1, 255);
  const me::Field zero = reference::flat_field(16, 8, 0, 0);
  auto values = [&](const me::Config& with, const me::Field& cur, const me::Field& ref, int penalty,
                    me::Vector v) {
    me::CandidateMatch result = me::match_candidate(with, 0, cur, ref, zero, 1, 0, v, penalty);
    return std::vector<long long>{result.cost, result.sum, result.offset_cost};
  };
  // Differences 50 and -30: D = 640, m = floor(672 / 64) = 10
  const me::Field high_low = stripes(16, 8, 0, 100, 20);
  check::equal_values("cut match stripes over a lower level", values(config, high_low, flat50, 0, {0, 0}),
                      {2560, 640, 32 * 40 + 32 * 40});
  // Differences 20 and -60: D = -1,280, m = floor(-1,248 / 64) = -20
  check::equal_values("cut match stripes over a higher level", values(config, high_low, flat80, 0, {3, -5}),
                      {2560, -1280, 32 * 40 + 32 * 40});
  check::equal_values("cut match offset only", values(config, reference::flat_field(16, 8, 0, 90), flat50, 8, {0, 0}),
                      {2568, 2560, 0});
  check::equal_values("cut match largest sum", values(config, reference::flat_field(16, 8, 0, 255), flat0, 0, {0, 0}),
                      {16320, 16320, 0});
  check::equal_values("cut match smallest sum", values(config, zero, flat255, 0, {0, 0}),
                      {16320, -16320, 0});
  check::equal_values("cut match saturated cost", values(config, reference::flat_field(16, 8, 0, 255), flat0, 255, {0, 0}),
                      {16383, 16320, 0});

  // Lines 0 to 2 of each block off by 4 or -4, the rest at the level:
  // D = 96 gives m = floor(128 / 64) = 2 and D = -96 gives m = -1
  const me::Field lines_up = pattern_field(16, 8, 0, [](int, int y) { return y % 8 < 3 ? 54 : 50; });
  const me::Field lines_down = pattern_field(16, 8, 0, [](int, int y) { return y % 8 < 3 ? 46 : 50; });
  check::equal_values("cut match offset rounded up at a half", values(config, lines_up, flat50, 0, {0, 0}),
                      {96, 96, 24 * 2 + 40 * 2});
  check::equal_values("cut match offset of a negative sum", values(config, lines_down, flat50, 0, {0, 0}),
                      {96, -96, 24 * 3 + 40 * 1});

  // Activity: 7 pairs of 80 on each of 8 lines, flat lines, a ramp of 3
  const me::Field ramp = pattern_field(16, 8, 0, [](int x, int) { return 10 + 3 * (x % 8); });
  check::equal_values("cut activity by hand",
                      {me::block_activity(high_low, 1, 0), me::block_activity(lines_up, 0, 0),
                       me::block_activity(ramp, 1, 0), me::block_activity(flat255, 0, 0)},
                      {8 * 7 * 80, 0, 8 * 7 * 3, 0});

  // Figure of a field: S = floor(4096 E / (A + N)) over its N = 2 blocks
  // E = 2 x 2,560, A = 2 x 4,480: 20,971,520 / 8,962
  check::equal("cut figure stripes over a lower level", figure_over_flat(config, high_low, 50), 2340);
  check::equal("cut figure stripes over a higher level", figure_over_flat(config, high_low, 80), 2340);
  check::equal("cut figure of a fade", figure_over_flat(config, reference::flat_field(16, 8, 0, 90), 50), 0);
  // E = 2 x 128 and A = 0, so the divisor is N alone: 4096 x 256 / 2
  check::equal("cut figure of flat lines", figure_over_flat(config, lines_up, 50), 524288);
  // E = 2 x 112, A = 2 x 168 for the ramp over 10 (differences 0 to 21,
  // D = 672, m = 11, |d - 11| summed over 0, 3, .., 21 is 48 a line)
  check::equal("cut figure of a ramp", figure_over_flat(config, ramp, 10), 4096 * 2 * 384 / (2 * 168 + 2));
  check::equal("cut figure takes no penalty",
               figure_over_flat(tap_config(7), reference::flat_field(24, 16, 0, 90), 50), 0);

  // Per block in the trace: lowest offset cost, activity, D of slots 0 and 7
  me::Estimator estimator(config);
  estimator.push_field(reference::flat_field(16, 8, 0, 80));
  estimator.push_field(reference::flat_field(16, 8, 1, 80));
  estimator.push_field(high_low);
  std::vector<long long> traced;
  for (const me::BlockTrace& block : estimator.trace()) {
    traced.push_back(block.figure_cost);
    traced.push_back(block.activity);
    traced.push_back(block.sum[0]);
    traced.push_back(block.sum[7]);
    traced.push_back(block.offset_cost[5]);
  }
  check::equal_values("cut trace offset cost, activity and sums", traced,
                      {2560, 4480, -1280, -1280, 2560, 2560, 4480, -1280, -1280, 2560});

  // Against the independent implementation on random fields, tables and vectors
  std::mt19937 random(29);
  std::vector<long long> actual;
  std::vector<long long> expected;
  const me::CoefTable generated = reference::coefficients();
  for (int trial = 0; trial < 400; ++trial) {
    int width = 32;
    int height = 17 + static_cast<int>(random() % 16);
    int parity = random() % 2;
    me::Field cur = random_field(width, height, parity, random);
    me::Field ref1 = random_field(width, height, 1 - parity, random);
    me::Field ref2 = random_field(width, height, parity, random);
    me::Config with;
    if (trial % 2 == 0) {
      with.coef = generated;
    } else {
      for (auto& bank : with.coef)
        for (auto& phase : bank)
          for (int& tap : phase) tap = static_cast<int>(random() % 701) - 300;
    }
    int blocks = width / 8;
    int bx = random() % blocks;
    int by = random() % ((height + 7) / 8);
    reference::Vec v = reference::clamp(static_cast<int>(random() % 161) - 80,
                                        static_cast<int>(random() % 73) - 36, bx, blocks, 8);
    int bank = random() % 2;
    int penalty = random() % 256;
    me::CandidateMatch result = me::match_candidate(with, bank, cur, ref1, ref2, bx, by, {v.vx, v.vy}, penalty);
    reference::Match independent = reference::match(with.coef, bank, cur, ref1, ref2, bx, by, v.vx, v.vy, penalty);
    actual.insert(actual.end(), {result.cost, result.sum, result.offset_cost, me::block_activity(cur, bx, by)});
    expected.insert(expected.end(),
                    {independent.cost, independent.sum, independent.offset_cost, reference::activity(cur, bx, by)});
  }
  check::equal_values("cut match random cases against the independent implementation", actual, expected);
}

// DECISION RULE

struct Rule {
  std::string name;
  uint32_t control;
  reference::CutState carried;
  bool figure;
  long long value;
  int blocks;
  uint32_t expected;       // cut word worked out by hand
  long long cost_sum = -1; // E of the floor test, S when not given
};

long long cost_of(const Rule& rule) { return rule.cost_sum < 0 ? rule.value : rule.cost_sum; }

me::CutState model_state(const reference::CutState& state) {
  return model_cut_state(reference::previous_word(state), reference::base_word(state));
}

void decision_rule() {
  // Figure P, whether field n-1 was flagged, base Q. An unflagged field
  // n-1 carries Q = P.
  const reference::CutState none;
  const reference::CutState calm{true, false, 120, true, 120};
  const reference::CutState flagged{true, true, 364, true, 40};
  const reference::CutState high_base{true, true, 364, true, 120};
  const reference::CutState low_base{true, true, 364, true, 7};
  const std::vector<Rule> rules = {
      {"no figure", kSettings, calm, false, 0, 4, 0x00000000},
      {"no figure after a cut", kSettings, flagged, false, 0, 4, 0x00000000},
      {"no carried figure", kSettings, none, true, 5000, 4, 0x20001388},
      {"enable clear", kSettings & ~1u, calm, true, 5000, 4, 0x20001388},
      {"enable clear after a cut", kSettings & ~1u, flagged, true, 5000, 4, 0x20001388},
      {"ratio just met", kSettings, calm, true, 360, 4, 0xA0000168},
      {"ratio passed", kSettings, calm, true, 361, 4, 0xE0000169},
      // After a cut: 8 x 364 = 2,912 and 48 x 40 = 1,920
      {"fall-back just met", kSettings, flagged, true, 182, 4, 0xA00000B6},
      {"fall-back passed", kSettings, flagged, true, 183, 4, 0xE00000B7},
      {"fall-back test after a cut only", kSettings, calm, true, 183, 4, 0xA00000B7},
      // Fall-back passed, base 48 x 120 = 5,760
      {"base just met", kSettings, high_base, true, 360, 4, 0xA0000168},
      {"base passed", kSettings, high_base, true, 361, 4, 0xE0000169},
      {"base and not the carried figure", kSettings, high_base, true, 1000, 4, 0xE00003E8},
      {"base not met, fall-back passed", kSettings, high_base, true, 300, 4, 0xA000012C},
      {"floor just met", kSettings, {true, false, 1, true, 1}, true, 16, 4, 0xA0000010},
      {"floor passed", kSettings, {true, false, 1, true, 1}, true, 17, 4, 0xE0000011},
      {"floor counts every block", kSettings, {true, false, 1, true, 1}, true, 18, 5, 0xA0000012},
      // The floor is on E, not on S
      {"floor on E just met", kSettings, calm, true, 361, 4, 0xA0000169, 16},
      {"floor on E passed", kSettings, calm, true, 361, 4, 0xE0000169, 17},
      {"figure below the floor, E above", kSettings, {true, false, 1, true, 1}, true, 10, 4, 0xE000000A, 17},
      {"floor in the fall-back test", kSettings, {true, true, 2, true, 1}, true, 16, 4, 0xA0000010},
      {"floor in the fall-back test passed", kSettings, {true, true, 2, true, 1}, true, 17, 4, 0xE0000011},
      {"zero carried figure", kSettings, {true, false, 0, true, 0}, true, 17, 4, 0xE0000011},
      {"zero base after a cut", kSettings, {true, true, 2, true, 0}, true, 17, 4, 0xE0000011},
      {"ratio field", 0x0408A001, calm, true, 1200, 4, 0xA00004B0},
      {"ratio field passed", 0x0408A001, calm, true, 1201, 4, 0xE00004B1},
      {"ratio field in the base test", 0x0408A001, high_base, true, 1200, 4, 0xA00004B0},
      {"ratio field in the base test passed", 0x0408A001, high_base, true, 1201, 4, 0xE00004B1},
      {"fall-back field", 0x04013001, low_base, true, 23, 4, 0xE0000017},
      {"fall-back field just met", 0x04013001, low_base, true, 22, 4, 0xA0000016},
      {"floor field", 0xFF081001, {true, false, 1, true, 1}, true, 1020, 4, 0xA00003FC},
      {"floor field passed", 0xFF081001, {true, false, 1, true, 1}, true, 1021, 4, 0xE00003FD},
      // Products beyond 32 bits at full size
      {"largest figures, ratio just met", kSettings, {true, false, 0x5555555, true, 0x5555555}, true, 0x0FFFFFFF, 16320,
       0xAFFFFFFF},
      {"largest figures, ratio passed", kSettings, {true, false, 0x5555554, true, 0x5555554}, true, 0x0FFFFFFF, 16320,
       0xEFFFFFFF},
      {"largest carried figure, ratio 255", 0x0408FF01, {true, false, 0x0FFFFFFF, true, 0x0FFFFFFF}, true,
       0x0FFFFFFF, 16320, 0xAFFFFFFF},
      {"largest base, base just met", kSettings, {true, true, 1, true, 0x5555555}, true, 0x0FFFFFFF, 16320, 0xAFFFFFFF},
      {"largest base, base passed", kSettings, {true, true, 1, true, 0x5555554}, true, 0x0FFFFFFF, 16320, 0xEFFFFFFF},
      {"largest base, ratio 255", 0x0408FF01, {true, true, 1, true, 0x0FFFFFFF}, true, 0x0FFFFFFF, 16320, 0xAFFFFFFF},
      {"largest carried figure, fall-back 255", 0x04FF3001, {true, true, 0x0FFFFFFF, true, 1}, true, 0x0FFFFFFF, 16320,
       0xAFFFFFFF},
      {"floor 255 at full size", 0xFF080101, {true, false, 1, true, 1}, true, 4161600, 16320, 0xA03F8040},
      {"floor 255 at full size passed", 0xFF080101, {true, false, 1, true, 1}, true, 4161601, 16320, 0xE03F8041},
  };

  std::vector<uint32_t> words;
  std::vector<uint32_t> expected;
  std::vector<uint32_t> independent;
  for (const Rule& rule : rules) {
    const uint32_t word = me::decide_cut(settings_of(rule.control), model_state(rule.carried), rule.figure,
                                         static_cast<uint32_t>(rule.value), static_cast<uint64_t>(cost_of(rule)),
                                         rule.blocks);
    check::equal_words("cut rule " + rule.name, {word}, {rule.expected});
    reference::Decision decision = reference::decide(reference::cut_settings(rule.control), rule.carried,
                                                     rule.figure, rule.value, cost_of(rule), rule.blocks);
    independent.push_back(reference::cut_word(decision.decided, decision.flagged, rule.figure, rule.value));
    expected.push_back(rule.expected);
  }
  check::equal_words("cut rule independent decision against the hand values", independent, expected);

  // Each departure must change at least one of these words
  for (auto [mutation, name] : std::vector<std::pair<Mutation, std::string>>{
           {Mutation::cut_inclusive, "strict comparisons"},
           {Mutation::floor_per_field, "floor per block"},
           {Mutation::floor_on_figure, "floor on E"},
           {Mutation::fallback_as_ratio, "fall-back test"},
           {Mutation::fallback_always, "ratio test"},
           {Mutation::base_test_missing, "base test"},
           {Mutation::base_as_previous, "base from the carried figure"},
           {Mutation::products_32_bits, "products beyond 32 bits"}}) {
    std::vector<uint32_t> mutated;
    for (const Rule& rule : rules) {
      reference::Decision decision = reference::decide(reference::cut_settings(rule.control), rule.carried,
                                                       rule.figure, rule.value, cost_of(rule), rule.blocks, mutation);
      mutated.push_back(reference::cut_word(decision.decided, decision.flagged, rule.figure, rule.value));
    }
    check::equal("cut rule cases tell apart the " + name, mutated != expected, 1);
  }

  // Each product beyond 32 bits on its own
  std::vector<std::string> wrapped;
  for (size_t index = 0; index < rules.size(); ++index) {
    const Rule& rule = rules[index];
    reference::Decision decision = reference::decide(reference::cut_settings(rule.control), rule.carried, rule.figure,
                                                     rule.value, cost_of(rule), rule.blocks, Mutation::products_32_bits);
    if (reference::cut_word(decision.decided, decision.flagged, rule.figure, rule.value) != expected[index])
      wrapped.push_back(rule.name);
  }
  check::equal_values("cut rule cases that wrap at 32 bits",
                      {std::count(wrapped.begin(), wrapped.end(), "largest carried figure, ratio 255"),
                       std::count(wrapped.begin(), wrapped.end(), "largest base, ratio 255"),
                       std::count(wrapped.begin(), wrapped.end(), "largest carried figure, fall-back 255")},
                      {1, 1, 1});
}

// HAND-WORKED SEQUENCES
// 16 x 16 fields (B = N = 4) of lines at level d on even field lines and
// 0 on odd ones, with a zero table and no penalty. Every prediction is 0,
// so every slot costs 32d, slot 0 wins at (0, 0), D = 32d and
// m = floor((32d + 32) / 64) lies from 0 to d. Each block's offset cost
// is then 32 (d - m) + 32 m = 32d, and each line is flat, so A = 0. A
// field gives E = 128d and S = floor(4096 x 128d / 4) = 131,072d. The
// comments give 16 S and the products in units of 131,072.
struct Step {
  int level;
  std::string code;                // row outcomes, then the verdict, as in the flags group
  uint32_t cut;                    // cut word worked out by hand
  uint32_t base;                   // base word, the base Q carried into the field
  uint32_t control = kSettings;
  bool reset_before = false;
  int bad_line = -1;
  bool raster_valid = true;
  bool committed = true;
  int abandoned_row = -1;
  bool clears = false;
  int generation = 0;
};

constexpr int kSide = 16;

me::Field step_field(const Step& step, int parity) {
  me::Field field = reference::flat_field(kSide, kSide, parity, 0, step.generation);
  for (int y = 0; y < kSide; y += 2)
    std::fill(field.luma.begin() + y * kSide, field.luma.begin() + (y + 1) * kSide, static_cast<uint8_t>(step.level));
  field.first_bad_line = step.bad_line;
  field.raster_valid = step.raster_valid;
  field.committed = step.committed;
  field.abandoned_row = step.abandoned_row;
  field.clears_before = step.clears;
  return field;
}

// Row codes: F two references, S field n-1 only, N no reference, B row hit
// or given up; verdict V valid, B broken, U not committed
std::vector<uint32_t> step_words(int seq, int parity, const Step& step, uint32_t previous) {
  std::vector<uint32_t> words;
  size_t slash = step.code.find('/');
  bool noref = step.code[0] == 'N';
  for (size_t row = 0; row < slash; ++row) {
    char outcome = step.code[row];
    bool valid = outcome == 'F' || outcome == 'S';
    bool single = outcome == 'S';
    words.push_back(reference::header_word(seq, parity, static_cast<int>(row), step.generation, valid,
                                           single, outcome == 'B', noref, 0));
    for (int block = 0; block < kSide / 8; ++block)
      words.push_back(valid ? reference::vector_word(true, single, 0, 0, 32 * step.level) : 0);
  }
  char verdict = step.code[slash + 1];
  words.push_back(reference::header_word(seq, parity, 127, step.generation, verdict == 'V', false,
                                         verdict == 'B', noref, 0));
  words.insert(words.end(), {step.cut, previous, step.base, step.control});
  return words;
}

struct Outcome {
  std::vector<uint32_t> words;
  std::vector<long long> states;
  std::vector<long long> status;
};

template <typename Engine>
Outcome run_steps(Engine& estimator, const std::vector<Step>& steps, bool force_single,
                  const std::function<void(Engine&, const me::Config&, uint32_t)>& configure,
                  const std::function<std::vector<long long>(const Engine&)>& state) {
  Outcome outcome;
  for (size_t index = 0; index < steps.size(); ++index) {
    const Step& step = steps[index];
    if (step.reset_before) {
      estimator.core_reset();
      std::vector<long long> after_reset = state(estimator);
      outcome.states.insert(outcome.states.end(), after_reset.begin(), after_reset.end());
    }
    me::Config config;
    config.force_single = force_single;
    config.cut = settings_of(step.control);
    configure(estimator, config, step.control);

    for (uint32_t word : words_of(estimator.push_field(step_field(step, index % 2))))
      outcome.words.push_back(word);
    std::vector<long long> after = state(estimator);
    outcome.states.insert(outcome.states.end(), after.begin(), after.end());
    outcome.status.insert(outcome.status.end(), {estimator.reference1_valid(), estimator.reference2_valid()});
  }
  return outcome;
}

Outcome run_model(const std::vector<Step>& steps, bool force_single) {
  me::Estimator estimator{me::Config{}};
  return run_steps<me::Estimator>(
      estimator, steps, force_single,
      [](me::Estimator& engine, const me::Config& config, uint32_t) { engine.set_config(config); },
      [](const me::Estimator& engine) { return cut_state_values(engine.cut_state()); });
}

Outcome run_reference(const std::vector<Step>& steps, bool force_single, Mutation mutation = Mutation::none) {
  reference::Estimator estimator(me::Config{}, mutation);
  return run_steps<reference::Estimator>(
      estimator, steps, force_single,
      [](reference::Estimator& engine, const me::Config& config, uint32_t control) {
        engine.set_config(config);
        engine.set_cut_control(control);
      },
      [](const reference::Estimator& engine) { return cut_state_values(engine.cut_state()); });
}

// Expected words and states of a sequence from its hand values. The
// previous word of a field is the cut word of the field before with bit 31
// clear, and zero after a core reset. The state after a field is its cut
// word with bit 31 clear and the base word that the next field will carry.
Outcome hand_values(const std::vector<Step>& steps) {
  Outcome outcome;
  uint32_t previous = 0;
  int seq = 0;
  for (size_t index = 0; index < steps.size(); ++index) {
    const Step& step = steps[index];
    if (step.reset_before) {
      previous = 0;
      seq = 0;
      outcome.states.insert(outcome.states.end(), {0, 0, 0, 0, 0});
    }
    std::vector<uint32_t> words = step_words(seq++, index % 2, step, previous);
    outcome.words.insert(outcome.words.end(), words.begin(), words.end());
    previous = step.cut & 0x7FFFFFFFu;
    std::vector<long long> state = cut_word_values(previous, next_base_word({0, step.cut, 0, step.base}));
    outcome.states.insert(outcome.states.end(), state.begin(), state.end());
  }
  return outcome;
}

struct Sequence {
  std::string name;
  std::vector<Step> steps;
  bool force_single = false;
};

void check_sequence(const Sequence& sequence) {
  const Outcome expected = hand_values(sequence.steps);
  const Outcome model = run_model(sequence.steps, sequence.force_single);
  const Outcome independent = run_reference(sequence.steps, sequence.force_single);
  const std::string name = "cut " + sequence.name;

  // Field by field, so that a failure names its field
  size_t offset = 0;
  for (size_t index = 0; index < sequence.steps.size(); ++index) {
    size_t count = hand_values({sequence.steps[index]}).words.size();
    auto slice = [&](const std::vector<uint32_t>& words) {
      if (offset >= words.size()) return std::vector<uint32_t>{};
      return std::vector<uint32_t>(words.begin() + offset, words.begin() + std::min(words.size(), offset + count));
    };
    check::equal_words(name + " field " + std::to_string(index), slice(model.words), slice(expected.words));
    offset += count;
  }
  check::equal_values(name + " state after each field", model.states, expected.states);
  check::equal_values(name + " reference status", model.status, independent.status);
  check::equal_words(name + " independent estimator against the hand values", independent.words, expected.words);

  // The hand base words against the carry rule of the interface note
  std::vector<uint32_t> hand;
  std::vector<uint32_t> carried;
  for (size_t index = 0; index < sequence.steps.size(); ++index) {
    const Step& step = sequence.steps[index];
    hand.push_back(step.base);
    const bool fresh = index == 0 || step.reset_before;
    const Step& before = sequence.steps[fresh ? 0 : index - 1];
    carried.push_back(fresh ? 0 : next_base_word({0, before.cut, 0, before.base}));
  }
  check::equal_words(name + " base words by the carry rule", hand, carried);
}

std::vector<Sequence> sequences() {
  std::vector<Sequence> list;

  // Ratio 3, fall-back 1/2, floor 4 x 4 = 16 below every E here
  list.push_back({"ratio, fall-back and base",
                  {{10, "NN/V", 0x00000000, 0x00000000},
                   {10, "SS/V", 0x20140000, 0x00000000},    // seeds P = Q = 10
                   {30, "FF/V", 0xA03C0000, 0x20140000},    // 480 against 48 x 10 = 480
                   {91, "FF/V", 0xE0B60000, 0x203C0000},    // 1,456 > 48 x 30
                   {46, "SS/V", 0xA05C0000, 0x203C0000},    // 736 > 8 x 91, but not 48 x 30
                   {46, "FF/V", 0xA05C0000, 0x205C0000},
                   {140, "FF/V", 0xE1180000, 0x205C0000},   // 2,240 > 48 x 46
                   {139, "SS/V", 0xE1160000, 0x205C0000},   // 2,224 > 8 x 140 and 48 x 46, a second cut
                   {138, "SS/V", 0xA1140000, 0x205C0000},   // 2,208 against 48 x 46
                   {10, "FF/V", 0xA0140000, 0x21140000},
                   {62, "FF/V", 0xE07C0000, 0x20140000},    // 992 > 48 x 10
                   {31, "SS/V", 0xA03E0000, 0x20140000},    // 496 against 8 x 62, base passed
                   {10, "FF/V", 0xA0140000, 0x203E0000},
                   {62, "FF/V", 0xE07C0000, 0x20140000},
                   {32, "SS/V", 0xE0400000, 0x20140000},    // 512 > 496 and 480
                   {10, "SS/V", 0xA0140000, 0x20140000},    // falls back well below
                   {10, "FF/V", 0xA0140000, 0x20140000}}});

  // A false flag within a scene: the field after it passes the fall-back
  // test but not the base test, so the run ends after one field
  list.push_back({"run of flags in one scene",
                  {{10, "NN/V", 0x00000000, 0x00000000},
                   {10, "SS/V", 0x20140000, 0x00000000},
                   {10, "FF/V", 0xA0140000, 0x20140000},
                   {31, "FF/V", 0xE03E0000, 0x20140000},    // 496 > 480
                   {25, "SS/V", 0xA0320000, 0x20140000},    // 400 > 8 x 31, not 48 x 10
                   {25, "FF/V", 0xA0320000, 0x20320000},
                   {25, "FF/V", 0xA0320000, 0x20320000},
                   {25, "FF/V", 0xA0320000, 0x20320000}}});

  // FLOOR 128, so that FLOOR x B = 512 is the E of d = 4
  constexpr uint32_t kFloorSettings = 0x80083001;
  list.push_back({"floor",
                  {{1, "NN/V", 0x00000000, 0x00000000, kFloorSettings},
                   {1, "SS/V", 0x20020000, 0x00000000, kFloorSettings},
                   {4, "FF/V", 0xA0080000, 0x20020000, kFloorSettings},     // ratio passed, E = 512 = FLOOR x B
                   {3, "FF/V", 0xA0060000, 0x20080000, kFloorSettings},
                   {1, "FF/V", 0xA0020000, 0x20060000, kFloorSettings},
                   {5, "FF/V", 0xE00A0000, 0x20020000, kFloorSettings},     // 80 > 48 x 1 and E = 640 > 512
                   {5, "SS/V", 0xE00A0000, 0x20020000, kFloorSettings},     // 80 > 8 x 5 and 48 x 1
                   {4, "SS/V", 0xA0080000, 0x20020000, kFloorSettings},     // fall-back and base passed, E at the floor
                   {2, "FF/V", 0xA0040000, 0x20080000, kFloorSettings}}});

  // Every field without a figure clears the state, so the field after the
  // NOREF field that follows only seeds. Each seed of 40 would be flagged
  // against the 10 before the gap.
  Step broken{10, "FB/B", 0, 0x20140000};
  broken.bad_line = 8;
  broken.raster_valid = false;
  Step late_fault{10, "FF/B", 0, 0x20140000};
  late_fault.raster_valid = false;
  Step uncommitted{10, "FF/U", 0, 0x20140000};
  uncommitted.committed = false;
  Step given_up{10, "FB/B", 0, 0x20140000};
  given_up.abandoned_row = 1;
  Step given_up_late{10, "FF/B", 0, 0x20140000};
  given_up_late.abandoned_row = 2;
  Step cleared{40, "NN/V", 0, 0x20140000};
  cleared.clears = true;
  auto generation = [](Step step) {
    step.generation = 1;
    return step;
  };
  Step reset{40, "NN/V", 0, 0};
  reset.reset_before = true;
  const Step noref{40, "NN/V", 0, 0};
  const Step seed{40, "SS/V", 0x20500000, 0};
  const Step after_seed{10, "FF/V", 0xA0140000, 0x20500000};
  list.push_back({"fields without a figure",
                  {{10, "NN/V", 0, 0}, {10, "SS/V", 0x20140000, 0}, {10, "FF/V", 0xA0140000, 0x20140000},
                   broken,          noref, seed, after_seed,
                   late_fault,      noref, seed, after_seed,
                   uncommitted,     noref, seed, after_seed,
                   given_up,        noref, seed, after_seed,
                   given_up_late,   noref, seed, after_seed,
                   cleared,                seed, after_seed,
                   generation({40, "NN/V", 0, 0x20140000}), generation(seed), generation(after_seed),
                   generation(reset), generation(seed), generation(after_seed)}});

  // A field without a figure after a cut still carries the base of the
  // cut, and clears it for the next field
  Step broken_after_cut{10, "SB/B", 0, 0x20140000};
  broken_after_cut.bad_line = 8;
  broken_after_cut.raster_valid = false;
  list.push_back({"no figure after a cut",
                  {{10, "NN/V", 0, 0}, {10, "SS/V", 0x20140000, 0}, {31, "FF/V", 0xE03E0000, 0x20140000},
                   broken_after_cut, noref, seed, after_seed}});

  // A core reset right after a cut: the state and the mark go with it
  Step reset_after_cut{10, "NN/V", 0, 0};
  reset_after_cut.reset_before = true;
  list.push_back({"core reset after a cut",
                  {{10, "NN/V", 0, 0}, {10, "SS/V", 0x20140000, 0}, {31, "FF/V", 0xE03E0000, 0x20140000},
                   reset_after_cut, {10, "SS/V", 0x20140000, 0}, {10, "FF/V", 0xA0140000, 0x20140000}}});

  // Settings taken at the change into each field
  list.push_back({"settings",
                  {{10, "NN/V", 0, 0},
                   {10, "SS/V", 0x20140000, 0},
                   {100, "FF/V", 0x20C80000, 0x20140000, kSettings & ~1u},   // enable clear: seeds, no mark
                   {10, "FF/V", 0xA0140000, 0x20C80000},
                   {100, "FF/V", 0xA0C80000, 0x20140000, 0x0408A001},     // RATIO 10: 1,600 against 1,600
                   {10, "FF/V", 0xA0140000, 0x20C80000},
                   {100, "FF/V", 0xE0C80000, 0x20140000, 0x04089F01},     // RATIO 159/16: 1,600 > 1,590
                   {40, "SS/V", 0xE0500000, 0x20140000, 0x04013001},      // FALLBACK 1/16: 640 > 100, not 48 x 100
                   {12, "SS/V", 0x20180000, 0x20140000, kSettings & ~1u},    // enable clear after a cut: Q = 12
                   {10, "FF/V", 0xA0140000, 0x20180000},
                   {3, "FF/V", 0xA0060000, 0x20140000, 0x60080401},       // RATIO 1/4 and FLOOR 96: 48 > 4 x 10, E = 384 = 96 x 4
                   {4, "FF/V", 0xE0080000, 0x20060000, 0x60080401},       // 64 > 4 x 3 and E = 512 > 384
                   {4, "SS/V", 0xA0080000, 0x20060000, 0x04101001},       // FALLBACK 1: 64 against 16 x 4
                   {10, "FF/V", 0xA0140000, 0x20080000},
                   {31, "FF/V", 0xE03E0000, 0x20140000},
                   {40, "SS/V", 0xA0500000, 0x20140000, 0x04085001},      // RATIO 5: 640 against 80 x 10
                   {31, "FF/V", 0xA03E0000, 0x20500000}}});

  // Bank 1 forced: every matched field is SINGLE and still decided
  list.push_back({"force single",
                  {{10, "NN/V", 0, 0},
                   {10, "SS/V", 0x20140000, 0},
                   {31, "SS/V", 0xE03E0000, 0x20140000},
                   {16, "SS/V", 0xA0200000, 0x20140000},    // 256 > 8 x 31, not 48 x 10
                   {7, "SS/V", 0xA00E0000, 0x20200000},
                   {7, "SS/V", 0xA00E0000, 0x200E0000},
                   {60, "SS/V", 0xE0780000, 0x200E0000},    // 960 > 48 x 7
                   {60, "SS/V", 0xE0780000, 0x200E0000},    // 960 > 8 x 60 and 48 x 7
                   {7, "SS/V", 0xA00E0000, 0x200E0000}},
                  true});
  return list;
}

void hand_sequences() {
  const std::vector<Sequence> list = sequences();
  for (const Sequence& sequence : list) check_sequence(sequence);

  // The sequences together must tell each rule from its departure
  for (auto [mutation, name] : std::vector<std::pair<Mutation, std::string>>{
           {Mutation::cut_inclusive, "strict comparisons"},
           {Mutation::floor_per_field, "floor per block"},
           {Mutation::floor_on_figure, "floor on E"},
           {Mutation::fallback_as_ratio, "fall-back test"},
           {Mutation::fallback_always, "ratio test"},
           {Mutation::base_test_missing, "base test"},
           {Mutation::base_as_previous, "base from the carried figure"},
           {Mutation::base_on_flagged, "base kept on a flagged field"},
           {Mutation::base_kept_on_seed, "base set by a seed"},
           {Mutation::cut_not_masked, "mark after a cut"},
           {Mutation::state_kept, "state cleared without a figure"}}) {
    bool differs = false;
    for (const Sequence& sequence : list)
      differs |= run_reference(sequence.steps, sequence.force_single, mutation).words !=
                 hand_values(sequence.steps).words;
    check::equal("cut hand sequences tell apart the " + name, differs, 1);
  }

  // The old rule flags every field of the run after the false flag
  std::vector<long long> run_flags;
  const Outcome old_rule = run_reference(list[1].steps, false, Mutation::base_test_missing);
  const size_t field_words = 2 * (1 + kSide / 8) + kVerdictLength;
  for (size_t index = 0; index < list[1].steps.size(); ++index)
    run_flags.push_back((old_rule.words[index * field_words + field_words - kVerdictLength + kCutWord] >> 30) & 1);
  check::equal_values("cut run of flags without the base test", run_flags, {0, 0, 0, 1, 1, 1, 1, 1});

  // Core reset empties the state at once
  me::Estimator estimator{me::Config{}};
  for (int index = 0; index < 3; ++index) {
    Step step{index == 2 ? 100 : 0, "", 0, 0};
    estimator.push_field(step_field(step, index % 2));
  }
  std::vector<long long> states = cut_state_values(estimator.cut_state());
  estimator.core_reset();
  std::vector<long long> after = cut_state_values(estimator.cut_state());
  states.insert(states.end(), after.begin(), after.end());
  check::equal_values("cut core reset empties the state", states, {1, 1, 13107200, 1, 0, 0, 0, 0, 0, 0});
}

// FULL SIZE
// Columns of 255 and 0 over a flat 128 at 1920 x 540 (N = 16,320): every
// candidate has differences of 127 and -128, D = -32, m = 0 and an offset
// cost of 8,160, and every block the largest activity, 8 x 7 x 255 =
// 14,280. E = 16,320 x 8,160 and A + N = 16,320 x 14,281, so
// S = floor(4096 x 8,160 / 14,281) = 2,340. Field 1 seeds S = 0, and
// field 3, matched against field 2, has an offset cost of zero at (0, 0).
void full_size() {
  me::Config config = tap_config(255);
  const std::vector<me::Field> fields = {reference::flat_field(1920, 540, 0, 128),
                                         reference::flat_field(1920, 540, 1, 128), stripes(1920, 540, 0, 255, 0),
                                         stripes(1920, 540, 1, 255, 0)};
  auto run = [&](uint32_t control_at_2, std::vector<long long>& single) {
    me::Estimator estimator(config);
    std::vector<uint32_t> verdicts;
    for (size_t n = 0; n < fields.size(); ++n) {
      config.cut = settings_of(n == 2 ? control_at_2 : kSettings);
      estimator.set_config(config);
      std::vector<me::Packet> packets = estimator.push_field(fields[n]);
      for (size_t index = kCutWord; index < kVerdictLength; ++index) verdicts.push_back(verdict_word(packets, index));
      verdicts.push_back(static_cast<uint32_t>(packets.back().words.size()));
      single.push_back((packets[0].words[0] >> 10) & 1);
    }
    return verdicts;
  };

  std::vector<long long> single;
  check::equal_words("cut full size verdict words", run(kSettings, single),
                     {0x00000000, 0x00000000, 0x00000000, kSettings, 5,
                      0x20000000, 0x00000000, 0x00000000, kSettings, 5,
                      0xE0000924, 0x20000000, 0x20000000, kSettings, 5,
                      0xA0000000, 0x60000924, 0x20000000, kSettings, 5});
  check::equal_values("cut full size SINGLE", single, {0, 1, 0, 1});

  // Field 2 seeds with the enable clear and becomes the base
  single.clear();
  check::equal_words("cut full size base word of a seed", run(kSettings & ~1u, single),
                     {0x00000000, 0x00000000, 0x00000000, kSettings, 5,
                      0x20000000, 0x00000000, 0x00000000, kSettings, 5,
                      0x20000924, 0x20000000, 0x20000000, kSettings & ~1u, 5,
                      0xA0000000, 0x20000924, 0x20000924, kSettings, 5});
  check::equal_values("cut full size SINGLE with the enable clear at field 2", single, {0, 1, 0, 0});
}

// SCENES
// Smooth textures in motion on 48 x 40 fields (B = 30); a cut is a new
// texture
struct Scene {
  std::string name;
  me::Config config;
  std::vector<me::Field> fields;
  std::vector<uint32_t> controls;
  int reset_before = -1;
};

struct SceneBuilder {
  Scene scene;

  explicit SceneBuilder(const std::string& name) {
    scene.name = name;
    scene.config.coef = reference::coefficients();
  }

  void add(int seed, int vx, int vy, int offset, int count, int noise = 3) {
    for (int k = 0; k < count; ++k) {
      int index = static_cast<int>(scene.fields.size());
      scene.fields.push_back(scene_field(48, 40, index, seed, vx, vy, offset, noise));
    }
  }

  Scene done() {
    scene.controls.assign(scene.fields.size(), kSettings);
    return scene;
  }
};

// Cuts at 6, 10 and 11, so 10 and 11 are two cuts in a row, and a field
// broken at 3
Scene scenes() {
  SceneBuilder builder("scenes");
  builder.add(1, 2, 4, 0, 6);
  builder.add(2, -1, 8, 0, 4);
  builder.add(11, 1, 0, 0, 1);
  builder.add(12, -2, 4, 0, 6);
  builder.scene.fields[3].first_bad_line = 12;
  builder.scene.fields[3].raster_valid = false;
  return builder.done();
}

// A fade of 4 codes a field at 4 to 7 and a flash of 40 codes at 9
Scene fade_and_flash() {
  SceneBuilder builder("fade and flash");
  builder.add(12, -2, 4, 0, 4);
  for (int step = 1; step <= 4; ++step) builder.add(12, -2, 4, 4 * step, 1);
  builder.add(12, -2, 4, 16, 1);
  builder.add(12, -2, 4, 56, 1);
  builder.add(12, -2, 4, 16, 3);
  return builder.done();
}

// Noise of up to +-18 in field 6 alone. Field 6 gives 3,399 against 2,217
// and field 7 4,511 against 3,399, so neither is flagged at RATIO 3
Scene noise_burst() {
  SceneBuilder builder("noise burst");
  builder.add(12, -2, 4, 0, 6);
  builder.add(12, -2, 4, 0, 1, 18);
  builder.add(12, -2, 4, 0, 5);
  return builder.done();
}

// The moving texture of the motion group at (-3, 4), with RATIO 22/16 so
// that field 6 is flagged within the scene
constexpr uint32_t kPanSettings = 0x04081601;

Scene pan(uint32_t control = kPanSettings) {
  Scene scene{control == kPanSettings ? "pan" : "pan at the reset settings", me::Config{}, {}, {}};
  scene.config.coef = reference::coefficients();
  for (int index = 0; index < 10; ++index) scene.fields.push_back(moving_field(64, 64, index, -3, 4));
  scene.controls.assign(scene.fields.size(), control);
  return scene;
}

struct SceneResult {
  std::vector<std::vector<me::Packet>> packets;
  std::vector<uint32_t> words;
  std::vector<long long> trace;
  std::vector<long long> status;
  std::vector<long long> states;
  std::vector<me::VectorBank> banks;      // bank before each field
  std::vector<std::vector<me::BlockTrace>> traces;
};

SceneResult run_scene_model(const Scene& scene) {
  me::Estimator estimator(scene.config);
  SceneResult result;
  for (size_t index = 0; index < scene.fields.size(); ++index) {
    if (static_cast<int>(index) == scene.reset_before) estimator.core_reset();
    me::Config config = scene.config;
    config.cut = settings_of(scene.controls[index]);
    estimator.set_config(config);
    result.banks.push_back(estimator.vector_bank());
    std::vector<me::Packet> packets = estimator.push_field(scene.fields[index]);
    for (uint32_t word : words_of(packets)) result.words.push_back(word);
    result.packets.push_back(packets);
    std::vector<long long> trace = trace_values(estimator.trace());
    result.trace.insert(result.trace.end(), trace.begin(), trace.end());
    result.traces.push_back(estimator.trace());
    result.status.insert(result.status.end(), {estimator.reference1_valid(), estimator.reference2_valid()});
    std::vector<long long> state = cut_state_values(estimator.cut_state());
    result.states.insert(result.states.end(), state.begin(), state.end());
  }
  return result;
}

SceneResult run_scene_reference(const Scene& scene, Mutation mutation = Mutation::none) {
  reference::Estimator estimator(scene.config, mutation);
  SceneResult result;
  for (size_t index = 0; index < scene.fields.size(); ++index) {
    if (static_cast<int>(index) == scene.reset_before) estimator.core_reset();
    estimator.set_cut_control(scene.controls[index]);
    for (uint32_t word : words_of(estimator.push_field(scene.fields[index]))) result.words.push_back(word);
    std::vector<long long> trace = trace_values(estimator.trace());
    result.trace.insert(result.trace.end(), trace.begin(), trace.end());
    result.status.insert(result.status.end(), {estimator.reference1_valid(), estimator.reference2_valid()});
    std::vector<long long> state = cut_state_values(estimator.cut_state());
    result.states.insert(result.states.end(), state.begin(), state.end());
  }
  return result;
}

// Fields whose verdict has CUT set, from the words of a whole run
std::vector<long long> flagged_fields(const std::vector<uint32_t>& words, int rows, int columns) {
  std::vector<long long> flagged;
  const size_t field_words = static_cast<size_t>(rows) * (1 + columns) + kVerdictLength;
  for (size_t start = 0, index = 0; start + field_words <= words.size(); start += field_words, ++index)
    if ((words[start + field_words - kVerdictLength + kCutWord] >> 30) & 1) flagged.push_back(static_cast<long long>(index));
  return flagged;
}

void check_scenes() {
  const Scene scene = scenes();
  const SceneResult model = run_scene_model(scene);
  const SceneResult expected = run_scene_reference(scene);
  for (const Scene& other : {scene, fade_and_flash(), noise_burst(), pan(), pan(reference::kCutControlReset)}) {
    const SceneResult actual = other.name == scene.name ? model : run_scene_model(other);
    const SceneResult independent = other.name == scene.name ? expected : run_scene_reference(other);
    const std::string name = "cut " + other.name;
    check::equal_words(name + " packets against the independent estimator", actual.words, independent.words);
    check::equal_values(name + " trace against the independent estimator", actual.trace, independent.trace);
    check::equal_values(name + " reference status", actual.status, independent.status);
    check::equal_values(name + " state after each field", actual.states, independent.states);
  }

  // The run must hold the cases it is built for
  check::equal_values("cut scenes flagged fields", flagged_fields(model.words, 5, 6), {6, 10, 11});
  check::equal_values("cut scenes independent flagged fields", flagged_fields(expected.words, 5, 6), {6, 10, 11});

  check::equal_values("cut fade and flash flagged fields", flagged_fields(run_scene_model(fade_and_flash()).words, 5, 6),
                      {});
  check::equal_values("cut noise burst flagged fields", flagged_fields(run_scene_model(noise_burst()).words, 5, 6),
                      {});

  // On the pan at RATIO 22/16, field 6 costs 1,101 against 774 and is
  // flagged. Each field after it is matched with SINGLE and without
  // temporal candidates and costs 2,316 to 2,536, above 22/16 of the base
  // of field 5 and above half of the flagged field before it, so the base
  // test does not end this run.
  const SceneResult panned = run_scene_model(pan());
  check::equal_values("cut pan fields flagged by the rule", flagged_fields(panned.words, 8, 8), {6, 7, 8, 9});
  std::vector<uint32_t> pan_bases;
  for (size_t n = 6; n < 10; ++n) pan_bases.push_back(verdict_word(panned.packets[n], kBaseWord));
  check::equal_words("cut pan base words of fields 6 to 9", pan_bases,
                     {0x20000306, 0x20000306, 0x20000306, 0x20000306});

  // At the reset value of CUT_CTRL no field of the pan is flagged
  check::equal_values("cut pan at the reset settings flagged fields",
                      flagged_fields(run_scene_model(pan(reference::kCutControlReset)).words, 8, 8), {});

  // Field n+1 after a cut: SINGLE with field n-2 no reference, and the
  // temporal slots zero although field n left vectors that they would read
  std::vector<long long> after_cut;
  std::vector<long long> expected_after_cut;
  for (size_t n : {7, 8, 12, 13}) {
    const uint32_t header = model.packets[n][0].words[0];
    after_cut.insert(after_cut.end(), {static_cast<long long>(n), (header >> 11) & 1, (header >> 10) & 1,
                                       model.status[2 * n], model.status[2 * n + 1]});
  }
  expected_after_cut = {7, 1, 1, 1, 0, 8, 1, 0, 1, 1, 12, 1, 1, 1, 0, 13, 1, 0, 1, 1};
  check::equal_values("cut scenes fields after a cut: VALID, SINGLE and reference status", after_cut,
                      expected_after_cut);

  for (size_t n : {7, 11, 12}) {
    long long temporal = 0;
    for (const me::BlockTrace& block : model.traces[n])
      for (int slot : {1, 2})
        if (block.valid && (block.candidate[slot].vx != 0 || block.candidate[slot].vy != 0)) ++temporal;
    long long readable = 0;
    const me::VectorBank& bank = model.banks[n];
    for (size_t index = 0; index < bank.vectors.size(); ++index)
      if (bank.valid[index] && (bank.vectors[index].vx != 0 || bank.vectors[index].vy != 0)) ++readable;
    check::equal("cut scenes field " + std::to_string(n) + " temporal candidates not zero", temporal, 0);
    check::equal("cut scenes field " + std::to_string(n - 1) + " left non-zero vectors", readable > 0, 1);
  }

  // Field n+2 reads field n+1's vectors again
  long long temporal = 0;
  for (const me::BlockTrace& block : model.traces[8])
    if (block.valid && (block.candidate[1].vx != 0 || block.candidate[1].vy != 0)) ++temporal;
  check::equal("cut scenes field 8 temporal candidates read", temporal > 0, 1);

  // Each departure must show in these runs
  check::equal("cut pan tells apart the base kept on a flagged field",
               run_scene_reference(pan(), Mutation::base_on_flagged).words != run_scene_reference(pan()).words, 1);

  const SceneResult fading = run_scene_reference(fade_and_flash());
  for (auto [mutation, name] : std::vector<std::pair<Mutation, std::string>>{
           {Mutation::figure_winner, "lowest offset cost"}, {Mutation::offset_truncated, "rounded offset"}})
    check::equal("cut fade and flash tell apart the " + name,
                 run_scene_reference(fade_and_flash(), mutation).words != fading.words, 1);
  for (auto [mutation, name] : std::vector<std::pair<Mutation, std::string>>{
           {Mutation::figure_winner, "lowest offset cost"},
           {Mutation::offset_truncated, "rounded offset"},
           {Mutation::divisor_without_blocks, "blocks in the divisor"},
           {Mutation::fallback_as_ratio, "fall-back test"},
           {Mutation::fallback_always, "ratio test"},
           {Mutation::base_on_flagged, "base kept on a flagged field"},
           {Mutation::cut_not_masked, "mark after a cut"},
           {Mutation::temporal_after_cut, "zero temporal candidates"},
           {Mutation::state_kept, "state cleared without a figure"}}) {
    SceneResult mutated = run_scene_reference(scene, mutation);
    check::equal("cut scenes tell apart the " + name,
                 mutated.words != expected.words || mutated.trace != expected.trace, 1);
  }
}

// ONE-FIELD ENTRY POINT
// Field n again from what the host reads back: the luma of fields n, n-1
// and n-2, FIELD_SLOTS, field n-1's packets, the previous word as field
// n-1's cut word with bit 31 clear and the base word by the carry rule
void entry_point() {
  Scene scene = scenes();
  scene.fields.resize(14);
  scene.reset_before = 13;
  scene.controls.assign(scene.fields.size(), kSettings);
  scene.controls[8] = 0x0408A001;
  const SceneResult run = run_scene_model(scene);
  const me::Field empty;

  std::vector<long long> carried_cut;
  for (size_t n = 0; n < scene.fields.size(); ++n) {
    const bool fresh = n == 0 || static_cast<int>(n) == scene.reset_before;
    me::FieldState state;
    state.reference1_valid = run.status[2 * n];
    state.reference2_valid = run.status[2 * n + 1];
    state.sequence = (run.packets[n][0].words[0] >> 24) & 0xFF;
    if (!fresh) {
      state.previous = me::bank_from_packets(run.packets[n - 1]);
      state.cut = model_cut_state(verdict_word(run.packets[n - 1], kCutWord) & 0x7FFFFFFFu,
                                  next_base_word(run.packets[n - 1].back().words));
    }
    carried_cut.push_back(state.cut.cut);
    me::Config config = scene.config;
    config.cut = settings_of(scene.controls[n]);
    std::vector<me::Packet> packets =
        me::estimate_field(config, scene.fields[n], n >= 1 && !fresh ? scene.fields[n - 1] : empty,
                           n >= 2 && !fresh ? scene.fields[n - 2] : empty, state);
    check::equal_words("cut entry point field " + std::to_string(n), words_of(packets), words_of(run.packets[n]));

    // After a cut no previous vector may change field n, and without the
    // carried cut some must
    if (!state.cut.cut) continue;
    int effective = 0;
    int unmasked = 0;
    for (size_t index = 0; index < state.previous.vectors.size(); ++index) {
      me::FieldState flipped = state;
      flipped.previous.vectors[index].vx ^= 1;
      flipped.previous.vectors[index].vy ^= 4;
      if (words_of(me::estimate_field(config, scene.fields[n], scene.fields[n - 1], scene.fields[n - 2], flipped)) !=
          words_of(run.packets[n]))
        ++effective;
      flipped.cut = me::CutState{};
      me::FieldState plain = state;
      plain.cut = me::CutState{};
      if (words_of(me::estimate_field(config, scene.fields[n], scene.fields[n - 1], scene.fields[n - 2], flipped)) !=
          words_of(me::estimate_field(config, scene.fields[n], scene.fields[n - 1], scene.fields[n - 2], plain)))
        ++unmasked;
    }
    check::equal("cut entry point field " + std::to_string(n) + " previous vectors read after a cut", effective, 0);
    check::equal("cut entry point field " + std::to_string(n) + " previous vectors read without the cut",
                 unmasked > 0, 1);
  }
  check::equal_values("cut entry point carried cuts", carried_cut, {0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 1, 0});

  // Field 11, the second of two cuts, decided against another base: at
  // field 10's own figure (12,716) its 14,373 falls below 3 Q and it is
  // not flagged, and with the base of field 9 (3,044) it is flagged as in
  // the run
  const size_t n = 11;
  me::FieldState state;
  state.reference1_valid = run.status[2 * n];
  state.reference2_valid = run.status[2 * n + 1];
  state.sequence = static_cast<int>(n);
  state.previous = me::bank_from_packets(run.packets[n - 1]);
  me::Config config = scene.config;
  config.cut = settings_of(kSettings);
  std::vector<uint32_t> verdicts;
  for (uint32_t base : {0x20000BE4u, 0x200031ACu}) {
    state.cut = model_cut_state(0x600031ACu, base);
    const std::vector<me::Packet> packets =
        me::estimate_field(config, scene.fields[n], scene.fields[n - 1], scene.fields[n - 2], state);
    verdicts.insert(verdicts.end(), packets.back().words.begin() + 1, packets.back().words.end());
  }
  check::equal_words("cut entry point field 11 against two bases", verdicts,
                     {0xE0003825, 0x600031AC, 0x20000BE4, kSettings, 0xA0003825, 0x600031AC, 0x200031AC, kSettings});
}

}  // namespace

void test_cut() {
  block_costs();
  decision_rule();
  hand_sequences();
  full_size();
  check_scenes();
  entry_point();
}
