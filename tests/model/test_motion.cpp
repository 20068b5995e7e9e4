#include "suite.h"

namespace {

// Interior winners of fields 6 to 9 must equal the motion
void motion_case(int vx, int vy) {
  const int width = 64;
  const int height = 64;
  const int blocks = width / 8;
  const int rows = height / 8;
  me::Config config;
  config.coef = me::generate_coefficients();
  // The decision rule flags fields 6 and 7 of the (-3, 4) texture at the
  // reset settings, which zeroes the temporal candidates of each next
  // field; the cut group checks that run, so the motion is looked for with
  // the enable clear
  config.cut.enable = false;
  me::Estimator estimator(config);

  std::vector<long long> actual;
  std::vector<long long> expected;
  for (int index = 0; index < 10; ++index) {
    estimator.push_field(moving_field(width, height, index, vx, vy));
    if (index < 6) continue;
    const std::vector<me::Vector>& winners = estimator.winners();
    for (int by = 1; by < rows - 1; ++by) {
      for (int bx = 1; bx < blocks - 1; ++bx) {
        size_t block = static_cast<size_t>(by) * blocks + bx;
        actual.push_back(block < winners.size() ? winners[block].vx : -999);
        actual.push_back(block < winners.size() ? winners[block].vy : -999);
        expected.push_back(vx);
        expected.push_back(vy);
      }
    }
  }
  check::equal_values("motion (" + std::to_string(vx) + ", " + std::to_string(vy) +
                          ") found in the interior blocks",
                      actual, expected);
}

}  // namespace

void test_motion() {
  motion_case(2, 4);
  motion_case(-3, 4);
  motion_case(1, 8);
  motion_case(-2, -8);
}
