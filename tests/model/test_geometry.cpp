#include "suite.h"

namespace {

std::string size_name(int width, int height) {
  return std::to_string(width) + "x" + std::to_string(height);
}

// PACKET SHAPE

void packet_shape(int width, int height, int fields) {
  me::Config config;
  config.coef = reference::coefficients();
  me::Estimator estimator(config);

  int rows = (height + 7) / 8;
  std::vector<long long> expected_sizes;
  std::vector<long long> expected_rows;
  for (int field = 0; field < fields; ++field) {
    for (int row = 0; row < rows; ++row) {
      expected_sizes.push_back(1 + width / 8);
      expected_rows.push_back(row);
    }
    expected_sizes.push_back(kVerdictLength);
    expected_rows.push_back(127);
  }

  std::vector<long long> sizes;
  std::vector<long long> row_fields;
  for (int field = 0; field < fields; ++field) {
    for (const me::Packet& packet : estimator.push_field(
             reference::flat_field(width, height, field % 2, 16 + field))) {
      sizes.push_back(static_cast<long long>(packet.words.size()));
      row_fields.push_back(packet.words.empty() ? -1 : (packet.words[0] >> 16) & 0x7F);
    }
  }

  std::string name = "geometry " + size_name(width, height);
  check::equal_values(name + " words per packet", sizes, expected_sizes);
  check::equal_values(name + " header rows", row_fields, expected_rows);
  check::equal(name + " winners", static_cast<long long>(estimator.winners().size()),
               (width / 8) * rows);
}

// LINE CLAMP

void line_clamp() {
  me::Config config;
  config.coef = single_tap_table(1, 256);

  // Lines 12 to 15 of the last row repeat line 11: 5 lines x 8 pixels x 10
  me::Field cur = pattern_field(16, 12, 0, [](int, int y) { return y == 11 ? 10 : 0; });
  me::Field zero12 = reference::flat_field(16, 12, 1);
  check::equal("geometry last row padded by line H-1",
               me::prediction_cost(config, 0, cur, zero12, zero12, 0, 1, {0, 0}, 0), 400);
  check::equal("geometry last row padded, second column",
               me::prediction_cost(config, 1, cur, zero12, zero12, 1, 1, {0, 0}, 0), 400);

  // vy = 4 at parity 0 reads field n-1 line y-1, so lines 0 and 1 see line 0
  me::Field zero = reference::flat_field(16, 16, 0);
  me::Field top = pattern_field(16, 16, 1, [](int, int y) { return y == 0 ? 50 : 0; });
  check::equal("geometry field n-1 read above line 0",
               me::prediction_cost(config, 0, zero, top, zero, 0, 0, {0, 4}, 0), 800);

  // At parity 1 the same vector reads line y, so only line 0 sees it
  me::Field zero_odd = reference::flat_field(16, 16, 1);
  check::equal("geometry field n-1 read at parity 1",
               me::prediction_cost(config, 0, zero_odd, top, zero, 0, 0, {0, 4}, 0), 400);

  // vy = -8 reads line y+1, so lines 14 and 15 see line 15
  me::Field bottom = pattern_field(16, 16, 1, [](int, int y) { return y == 15 ? 50 : 0; });
  check::equal("geometry field n-1 read below line H-1",
               me::prediction_cost(config, 0, zero, bottom, zero, 0, 1, {0, -8}, 0), 800);

  // vy = 7 reads field n-2 line y-2, so lines 0 to 2 see line 0
  me::Config config2;
  config2.coef = single_tap_table(4, 256);
  me::Field top2 = pattern_field(16, 16, 0, [](int, int y) { return y == 0 ? 50 : 0; });
  check::equal("geometry field n-2 read above line 0",
               me::prediction_cost(config2, 0, zero, zero, top2, 0, 0, {0, 7}, 0), 1200);

  // vy = -6 reads field n-2 line y+2, so lines 13 to 15 see line 15
  me::Field bottom2 = pattern_field(16, 16, 0, [](int, int y) { return y == 15 ? 50 : 0; });
  check::equal("geometry field n-2 read below line H-1",
               me::prediction_cost(config2, 0, zero, zero, bottom2, 0, 1, {0, -6}, 0), 1200);
}

}  // namespace

void test_geometry() {
  packet_shape(8, 8, 3);
  packet_shape(16, 16, 3);
  packet_shape(64, 20, 3);
  packet_shape(24, 1, 3);
  packet_shape(32, 17, 3);
  packet_shape(1920, 540, 3);
  line_clamp();
}
