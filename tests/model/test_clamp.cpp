#include "suite.h"

void test_clamp() {
  struct Case {
    int vx, vy, bx, blocks, search_lines;
    int expected_vx, expected_vy;
  };

  // Limits worked out from max(-64, -4 (W/8 - 1 - bx)) and min(63, 4 bx)
  const std::vector<Case> cases = {
      {100, 40, 0, 240, 7, 0, 28},     {-100, -40, 0, 240, 7, -64, -28},
      {-100, 0, 239, 240, 7, 0, 0},    {100, 0, 239, 240, 7, 63, 0},
      {100, 0, 10, 240, 7, 40, 0},     {-100, 0, 230, 240, 7, -36, 0},
      {5, 29, 1, 4, 7, 4, 28},         {-9, -29, 1, 4, 7, -8, -28},
      {0, 40, 5, 240, 8, 0, 32},       {0, -33, 5, 240, 8, 0, -32},
      {17, -3, 5, 240, 7, 17, -3},     {3, 3, 0, 1, 7, 0, 3},
      {-3, 3, 0, 1, 7, 0, 3},          {63, 0, 16, 240, 7, 63, 0},
      {-64, 0, 223, 240, 7, -64, 0},   {-64, 0, 224, 240, 7, -60, 0},
  };
  std::vector<long long> actual;
  std::vector<long long> expected;
  for (const Case& c : cases) {
    me::Vector v = me::clamp_vector(c.vx, c.vy, c.bx, c.blocks, c.search_lines);
    actual.push_back(v.vx);
    actual.push_back(v.vy);
    expected.push_back(c.expected_vx);
    expected.push_back(c.expected_vy);
  }
  check::equal_values("clamp worked cases", actual, expected);

  // Sweep against the formula
  for (int blocks : {1, 4, 240}) {
    actual.clear();
    expected.clear();
    for (int bx = 0; bx < blocks; bx += (blocks > 8 ? 7 : 1)) {
      for (int vx = -80; vx <= 80; vx += 3) {
        for (int vy = -40; vy <= 40; vy += 5) {
          for (int search_lines : {7, 8}) {
            me::Vector v = me::clamp_vector(vx, vy, bx, blocks, search_lines);
            reference::Vec r = reference::clamp(vx, vy, bx, blocks, search_lines);
            actual.push_back(v.vx);
            actual.push_back(v.vy);
            expected.push_back(r.vx);
            expected.push_back(r.vy);
          }
        }
      }
    }
    check::equal_values("clamp sweep over " + std::to_string(blocks) + " blocks per row", actual,
                        expected);
  }

  check::equal("clamp default search range", me::Config{}.search_lines, 8);

  // Update table
  std::vector<long long> table;
  for (int index = 0; index < 16; ++index) {
    me::Vector v = me::update_vector(index);
    table.push_back(v.vx);
    table.push_back(v.vy);
  }
  check::equal_values("clamp update table", table,
                      {0, 1, 0, -1, 1, 0, -1, 0, 0, 2, 0, -2, 0, 4, 0, -4,
                       2, 0, -2, 0, 0, 8, 0, -8, 3, 0, -3, 0, 1, 2, -1, -2});
}
