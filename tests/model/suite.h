#pragma once

#include <cstdint>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "me_model.h"
#include "reference.h"
#include "runner.h"

struct Options {
  std::string coef_table = "model/coef_table.txt";
  std::string work_folder = "build/modeltest";
};

extern Options options;

// TEST GROUPS
void test_geometry();
void test_coefficients();
void test_packing();
void test_clamp();
void test_cost();
void test_candidates();
void test_flags();
void test_sequence();
void test_random();
void test_motion();
void test_state();
void test_cut();

// FIELDS
me::Field pattern_field(int width, int height, int parity,
                        const std::function<int(int x, int y)>& value);
me::Field random_field(int width, int height, int parity, std::mt19937& random);

// PACKETS
// Every word of every packet in order
std::vector<uint32_t> words_of(const std::vector<me::Packet>& packets);
std::vector<uint32_t> words_of(const std::vector<std::vector<uint32_t>>& packets);

std::vector<long long> winner_values(const std::vector<me::Vector>& winners);
std::vector<long long> winner_values(const std::vector<reference::Vec>& winners);

// CUT STATE
// Verdict packet: header, cut word, previous word, base word, settings word
constexpr size_t kVerdictLength = 5;
constexpr size_t kCutWord = 1;
constexpr size_t kPreviousWord = 2;
constexpr size_t kBaseWord = 3;
constexpr size_t kSettingsWord = 4;

// Base word carried into field n+1 from the verdict of field n
uint32_t next_base_word(const std::vector<uint32_t>& verdict);
// Model state carried into a field from its previous and base words
me::CutState model_cut_state(uint32_t previous, uint32_t base);
// Figure, CUT and P of the previous word, then figure and Q of the base word
std::vector<long long> cut_state_values(const me::CutState& state);
std::vector<long long> cut_state_values(const reference::CutState& state);
std::vector<long long> cut_word_values(uint32_t previous, uint32_t base);

// Coefficient table with one tap set in every phase of both banks
me::CoefTable single_tap_table(int tap, int value);

// Field t of an interlaced sequence over a smooth texture moving by vx
// pixels and vy quarter frame lines per field; vy must be a multiple of 4.
// noise adds pseudo-random noise of up to +-noise, new in every field.
me::Field moving_field(int width, int height, int index, int vx, int vy, int noise = 0);

// Field t of a scene: a smooth texture drawn from its seed, moving by vx
// pixels and vy quarter frame lines per field (vy a multiple of 4), with
// offset added to every pixel and new noise of up to +-noise in every field
me::Field scene_field(int width, int height, int index, int seed, int vx, int vy, int offset = 0,
                      int noise = 0);

// Matched blocks of a trace as numbers: single, slot, counter (low four
// bits), the eight candidates with their costs, signed sums and offset
// costs, the lowest offset cost and the activity; other blocks give a 0
std::vector<long long> trace_values(const std::vector<me::BlockTrace>& trace);
std::vector<long long> trace_values(const std::vector<reference::BlockTrace>& trace);
