#include "suite.h"

#include <algorithm>
#include <cmath>

Options options;

me::Field pattern_field(int width, int height, int parity,
                        const std::function<int(int x, int y)>& value) {
  me::Field field = reference::flat_field(width, height, parity);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x)
      field.luma[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(value(x, y));
  return field;
}

me::Field random_field(int width, int height, int parity, std::mt19937& random) {
  return pattern_field(width, height, parity, [&](int, int) { return random() % 256; });
}

std::vector<uint32_t> words_of(const std::vector<me::Packet>& packets) {
  std::vector<uint32_t> words;
  for (const me::Packet& packet : packets)
    words.insert(words.end(), packet.words.begin(), packet.words.end());
  return words;
}

std::vector<uint32_t> words_of(const std::vector<std::vector<uint32_t>>& packets) {
  std::vector<uint32_t> words;
  for (const std::vector<uint32_t>& packet : packets)
    words.insert(words.end(), packet.begin(), packet.end());
  return words;
}

uint32_t next_base_word(const std::vector<uint32_t>& verdict) {
  if (verdict.size() <= kBaseWord) return 0xDEADBEEFu;
  const uint32_t cut = verdict[kCutWord];
  return (cut >> 30) & 1 ? verdict[kBaseWord] : cut & 0x3FFFFFFFu;
}

me::CutState model_cut_state(uint32_t previous, uint32_t base) {
  me::CutState state;
  state.figure = (previous >> 29) & 1;
  state.cut = (previous >> 30) & 1;
  state.value = previous & 0x0FFFFFFF;
  state.base_figure = (base >> 29) & 1;
  state.base = base & 0x0FFFFFFF;
  return state;
}

std::vector<long long> cut_state_values(const me::CutState& state) {
  return {state.figure, state.cut, state.value, state.base_figure, state.base};
}

std::vector<long long> cut_word_values(uint32_t previous, uint32_t base) {
  return {(previous >> 29) & 1, (previous >> 30) & 1, previous & 0x0FFFFFFF, (base >> 29) & 1, base & 0x0FFFFFFF};
}

std::vector<long long> cut_state_values(const reference::CutState& state) {
  return {state.figure, state.flagged, state.value, state.base_figure, state.base};
}

std::vector<long long> winner_values(const std::vector<me::Vector>& winners) {
  std::vector<long long> result;
  for (const me::Vector& v : winners) {
    result.push_back(v.vx);
    result.push_back(v.vy);
  }
  return result;
}

std::vector<long long> winner_values(const std::vector<reference::Vec>& winners) {
  std::vector<long long> result;
  for (const reference::Vec& v : winners) {
    result.push_back(v.vx);
    result.push_back(v.vy);
  }
  return result;
}

me::CoefTable single_tap_table(int tap, int value) {
  me::CoefTable table{};
  for (auto& bank : table)
    for (auto& phase : bank) phase[tap] = value;
  return table;
}

me::Field moving_field(int width, int height, int index, int vx, int vy, int noise) {
  const double pi = 3.14159265358979323846;
  int parity = index % 2;
  uint32_t state = 0x9E3779B9u * static_cast<uint32_t>(index + 1);
  return pattern_field(width, height, parity, [&](int x, int y) {
    double column = x - index * vx;
    double line = 2 * y + parity - index * (vy / 4);
    double value = 128 + 45 * std::sin(2 * pi * column / 21 + 0.6 * std::sin(2 * pi * line / 31)) +
                   35 * std::cos(2 * pi * line / 17 + 2 * pi * column / 47) +
                   25 * std::sin(2 * pi * (column + line) / 11);
    if (noise > 0) {
      state = state * 1664525u + 1013904223u;
      value += static_cast<int>((state >> 16) % (2 * noise + 1)) - noise;
    }
    return std::clamp(static_cast<int>(std::lround(value)), 0, 255);
  });
}

me::Field scene_field(int width, int height, int index, int seed, int vx, int vy, int offset,
                      int noise) {
  const double pi = 3.14159265358979323846;
  std::mt19937 draw(static_cast<uint32_t>(seed) * 7919u + 17u);
  auto uniform = [&](double low, double high) {
    return low + (high - low) * static_cast<double>(draw()) / 4294967295.0;
  };
  double period[3];
  double slant[3];
  double phase[3];
  double amplitude[3];
  for (int k = 0; k < 3; ++k) {
    period[k] = uniform(9, 40);
    slant[k] = uniform(-1.5, 1.5);
    phase[k] = uniform(0, 2 * pi);
    amplitude[k] = uniform(10, 30);
  }
  double base = uniform(60, 110);

  int parity = index % 2;
  uint32_t state = 0x85EBCA6Bu * static_cast<uint32_t>(index + 1) + static_cast<uint32_t>(seed);
  return pattern_field(width, height, parity, [&](int x, int y) {
    double column = x - index * vx;
    double line = 2 * y + parity - index * (vy / 4);
    double value = base + offset;
    for (int k = 0; k < 3; ++k)
      value += amplitude[k] * std::sin(2 * pi * (column + slant[k] * line) / period[k] + phase[k]);
    if (noise > 0) {
      state = state * 1664525u + 1013904223u;
      value += static_cast<int>((state >> 16) % (2 * noise + 1)) - noise;
    }
    return std::clamp(static_cast<int>(std::lround(value)), 0, 255);
  });
}

namespace {

template <typename Trace>
std::vector<long long> block_values(const std::vector<Trace>& trace) {
  std::vector<long long> values;
  for (const Trace& block : trace) {
    values.push_back(block.valid);
    if (!block.valid) continue;
    values.push_back(block.single);
    values.push_back(block.slot);
    values.push_back(block.counter & 15);
    for (int slot = 0; slot < 8; ++slot) {
      values.push_back(block.candidate[slot].vx);
      values.push_back(block.candidate[slot].vy);
      values.push_back(block.cost[slot]);
      values.push_back(block.sum[slot]);
      values.push_back(block.offset_cost[slot]);
    }
    values.push_back(block.figure_cost);
    values.push_back(block.activity);
  }
  return values;
}

}  // namespace

std::vector<long long> trace_values(const std::vector<me::BlockTrace>& trace) {
  return block_values(trace);
}

std::vector<long long> trace_values(const std::vector<reference::BlockTrace>& trace) {
  return block_values(trace);
}
