#include "suite.h"

namespace {

struct CostCase {
  std::string name;
  int expected;
  int actual;
};

void run_cases(const std::string& name, const std::vector<CostCase>& cases) {
  for (const CostCase& c : cases) check::equal("cost " + name + " " + c.name, c.actual, c.expected);
}

me::Config config_with(const me::CoefTable& table) {
  me::Config config;
  config.coef = table;
  return config;
}

}  // namespace

void test_cost() {
  const me::Field zero0 = reference::flat_field(16, 16, 0);
  const me::Field zero1 = reference::flat_field(16, 16, 1);
  const me::Field lines = pattern_field(16, 16, 1, [](int, int y) { return 10 * y; });
  const me::Field columns = pattern_field(16, 16, 1, [](int x, int) { return x; });

  // Centre tap of field n-1. Line y holds 10y, so a block reading lines
  // a..a+7 costs 8 x 10 x (sum of the clamped line numbers).
  me::Config centre1 = config_with(single_tap_table(1, 256));
  auto field1 = [&](const me::Field& cur, const me::Field& ref1, int bx, int by, me::Vector v) {
    return me::prediction_cost(centre1, 0, cur, ref1, zero0, bx, by, v, 0);
  };
  run_cases("field n-1 offset",
            {{"vy 0", 2240, field1(zero0, lines, 0, 0, {0, 0})},
             {"vy 1", 1680, field1(zero0, lines, 0, 0, {0, 1})},
             {"vy -1", 2240, field1(zero0, lines, 0, 0, {0, -1})},
             {"vy 8", 1680, field1(zero0, lines, 0, 0, {0, 8})},
             {"vy -8", 2880, field1(zero0, lines, 0, 0, {0, -8})},
             {"vy 9", 1200, field1(zero0, lines, 0, 0, {0, 9})},
             {"parity 1 vy 1", 2240, field1(zero1, lines, 0, 0, {0, 1})},
             {"parity 1 vy -9", 3520, field1(zero1, lines, 0, 0, {0, -9})},
             {"row 1 vy 0", 7360, field1(zero0, lines, 0, 1, {0, 0})}});
  run_cases("field n-1 column",
            {{"bx 1 vx 3", 544, field1(zero0, columns, 1, 0, {3, 0})},
             {"bx 0 vx -3", 416, field1(zero0, columns, 0, 0, {-3, 0})}});

  // Centre tap of field n-2, which moves by 2vx and by 2vy quarter lines
  me::Config centre2 = config_with(single_tap_table(4, 256));
  auto field2 = [&](const me::Field& cur, const me::Field& ref2, int bx, me::Vector v) {
    return me::prediction_cost(centre2, 0, cur, zero1, ref2, bx, 0, v, 0);
  };
  const me::Field lines2 = pattern_field(16, 16, 0, [](int, int y) { return 10 * y; });
  const me::Field columns2 = pattern_field(16, 16, 0, [](int x, int) { return x; });
  run_cases("field n-2 offset",
            {{"vy 0", 2240, field2(zero0, lines2, 0, {0, 0})},
             {"vy 3", 1680, field2(zero0, lines2, 0, {0, 3})},
             {"vy -2", 2880, field2(zero0, lines2, 0, {0, -2})},
             {"vy 7", 1200, field2(zero0, lines2, 0, {0, 7})},
             {"vy -6", 3520, field2(zero0, lines2, 0, {0, -6})},
             {"parity 1 vy 3", 1680, field2(zero1, lines2, 0, {0, 3})}});
  run_cases("field n-2 column",
            {{"bx 1 vx 2", 480, field2(zero0, columns2, 1, {2, 0})},
             {"bx 0 vx -2", 480, field2(zero0, columns2, 0, {-2, 0})}});

  // Outer taps
  run_cases("outer taps",
            {{"tap 0", 1680,
              me::prediction_cost(config_with(single_tap_table(0, 256)), 0, zero0, lines, lines2,
                                  0, 0, {0, 0}, 0)},
             {"tap 2", 2880,
              me::prediction_cost(config_with(single_tap_table(2, 256)), 0, zero0, lines, lines2,
                                  0, 0, {0, 0}, 0)},
             {"tap 3", 1680,
              me::prediction_cost(config_with(single_tap_table(3, 256)), 0, zero0, lines, lines2,
                                  0, 0, {0, 0}, 0)},
             {"tap 5", 2880,
              me::prediction_cost(config_with(single_tap_table(5, 256)), 0, zero0, lines, lines2,
                                  0, 0, {0, 0}, 0)}});

  // Phase and bank selection. Bank 0 phase k predicts k from a flat 8 and
  // bank 1 predicts 7 - k, so the cost is 64 times that.
  me::CoefTable phases{};
  for (int phase = 0; phase < 8; ++phase) {
    phases[0][phase][1] = 32 * phase;
    phases[1][phase][1] = 32 * (7 - phase);
  }
  me::Config phase_config = config_with(phases);
  const me::Field eight = reference::flat_field(16, 16, 1, 8);
  auto phase_cost = [&](int bank, int vy) {
    return me::prediction_cost(phase_config, bank, zero0, eight, zero0, 0, 0, {0, vy}, 0);
  };
  run_cases("phase",
            {{"vy 0", 0, phase_cost(0, 0)},
             {"vy 2", 128, phase_cost(0, 2)},
             {"vy -1", 448, phase_cost(0, -1)},
             {"vy 13", 320, phase_cost(0, 13)},
             {"vy -28", 256, phase_cost(0, -28)},
             {"bank 1 vy -1", 0, phase_cost(1, -1)},
             {"bank 1 vy 13", 128, phase_cost(1, 13)}});

  // Rounding and clipping
  auto flat_cost = [&](int coefficient, int ref_value, int cur_value) {
    me::Field cur = reference::flat_field(16, 16, 0, cur_value);
    me::Field ref = reference::flat_field(16, 16, 1, ref_value);
    return me::prediction_cost(config_with(single_tap_table(1, coefficient)), 0, cur, ref, zero0,
                               0, 0, {0, 0}, 0);
  };
  me::CoefTable average{};
  for (auto& bank : average)
    for (auto& phase : bank) phase[1] = phase[4] = 128;
  run_cases("rounding",
            {{"half rounds up", 64, flat_cost(1, 128, 0)},
             {"below half rounds down", 0, flat_cost(1, 127, 0)},
             {"clip at 255", 16320, flat_cost(384, 200, 0)},
             {"clip at 0", 320, flat_cost(-256, 10, 5)},
             {"two fields", 4864,
              me::prediction_cost(config_with(average), 0, zero0,
                                  reference::flat_field(16, 16, 1, 100),
                                  reference::flat_field(16, 16, 0, 51), 0, 0, {0, 0}, 0)}});

  // Penalty and saturation with a zero table
  me::Config empty;
  const me::Field white = reference::flat_field(16, 16, 0, 255);
  const me::Field one = reference::flat_field(16, 16, 0, 1);
  auto penalty_cost = [&](const me::Field& cur, int penalty) {
    return me::prediction_cost(empty, 0, cur, zero1, zero0, 1, 1, {0, 0}, penalty);
  };
  run_cases("penalty",
            {{"penalty 8", 72, penalty_cost(one, 8)},
             {"no penalty", 16320, penalty_cost(white, 0)},
             {"just below saturation", 16382, penalty_cost(white, 62)},
             {"at saturation", 16383, penalty_cost(white, 63)},
             {"above saturation", 16383, penalty_cost(white, 64)},
             {"far above saturation", 16383, penalty_cost(white, 255)}});

  // Against the independent implementation on random fields, tables and vectors
  std::mt19937 random(11);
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
    me::Config config;
    if (trial % 2 == 0) {
      config.coef = generated;
    } else {
      for (auto& bank : config.coef)
        for (auto& phase : bank)
          for (int& tap : phase) tap = static_cast<int>(random() % 701) - 300;
    }
    int blocks = width / 8;
    int bx = random() % blocks;
    int by = random() % ((height + 7) / 8);
    reference::Vec v = reference::clamp(static_cast<int>(random() % 161) - 80,
                                        static_cast<int>(random() % 73) - 36, bx, blocks,
                                        7 + (trial / 2) % 2);
    int bank = random() % 2;
    int penalty = random() % 256;
    actual.push_back(me::prediction_cost(config, bank, cur, ref1, ref2, bx, by, {v.vx, v.vy},
                                         penalty));
    expected.push_back(reference::cost(config.coef, bank, cur, ref1, ref2, bx, by, v.vx, v.vy,
                                       penalty));
  }
  check::equal_values("cost random cases against the independent implementation", actual,
                      expected);
}
