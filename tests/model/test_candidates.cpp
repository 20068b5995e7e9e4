#include <algorithm>

#include "suite.h"

namespace {

using reference::Mutation;

struct Outcome {
  std::vector<std::vector<uint32_t>> words;     // vector words of each field
  std::vector<std::vector<long long>> winners;  // winners of each field
};

std::vector<me::Field> black_fields(int width, int height, int count) {
  std::vector<me::Field> fields;
  for (int index = 0; index < count; ++index)
    fields.push_back(reference::flat_field(width, height, index % 2));
  return fields;
}

// Every packet but the verdict, which comes last
std::vector<uint32_t> vector_words(const std::vector<std::vector<uint32_t>>& packets) {
  std::vector<uint32_t> words;
  for (size_t row = 0; row + 1 < packets.size(); ++row)
    words.insert(words.end(), packets[row].begin() + 1, packets[row].end());
  return words;
}

Outcome run_model(const me::Config& config, const std::vector<me::Field>& fields) {
  me::Estimator estimator(config);
  Outcome outcome;
  for (const me::Field& field : fields) {
    std::vector<std::vector<uint32_t>> packets;
    for (const me::Packet& packet : estimator.push_field(field)) packets.push_back(packet.words);
    outcome.words.push_back(vector_words(packets));
    outcome.winners.push_back(winner_values(estimator.winners()));
  }
  return outcome;
}

Outcome run_reference(const me::Config& config, const std::vector<me::Field>& fields,
                      Mutation mutation = Mutation::none) {
  reference::Estimator estimator(config, mutation);
  Outcome outcome;
  for (const me::Field& field : fields) {
    outcome.words.push_back(vector_words(estimator.push_field(field)));
    outcome.winners.push_back(winner_values(estimator.winners()));
  }
  return outcome;
}

me::Config penalties(std::array<int, 8> values) {
  me::Config config;
  config.penalty = values;
  return config;
}

std::vector<long long> first(const std::vector<long long>& values, size_t count) {
  return {values.begin(), values.begin() + std::min(count, values.size())};
}

std::vector<long long> joined(const std::vector<std::vector<long long>>& lists, size_t from) {
  std::vector<long long> result;
  for (size_t i = from; i < lists.size(); ++i)
    result.insert(result.end(), lists[i].begin(), lists[i].end());
  return result;
}

// A scenario must tell the right rule from the mutated one, or it proves nothing
void sensitive(const std::string& name, const me::Config& config,
               const std::vector<me::Field>& fields, Mutation mutation) {
  Outcome right = run_reference(config, fields);
  Outcome wrong = run_reference(config, fields, mutation);
  check::equal(name + " scenario tells the rules apart",
               joined(right.winners, 0) != joined(wrong.winners, 0), 1);
}

// Rebuilds every candidate of the model's trace from the slot table, the
// model's own winners and the counter, and splits the result into edge
// blocks (missing neighbours) and interior blocks
void slot_table(const std::string& name, const me::Config& config,
                const std::vector<me::Field>& fields) {
  me::Estimator estimator(config);
  std::vector<me::Vector> previous;
  std::vector<bool> previous_valid;
  std::vector<long long> edge_actual, edge_expected, inner_actual, inner_expected;
  std::vector<long long> slot_actual, slot_expected, counter_actual, counter_expected;

  for (const me::Field& field : fields) {
    estimator.push_field(field);
    const std::vector<me::Vector>& winners = estimator.winners();
    const std::vector<bool>& valid = estimator.winner_valid();
    const std::vector<me::BlockTrace>& trace = estimator.trace();
    int blocks = field.width / 8;
    int rows = (field.height + 7) / 8;
    size_t count = static_cast<size_t>(blocks) * rows;

    auto read = [&](const std::vector<me::Vector>& bank, const std::vector<bool>& bits, int bx,
                    int by) {
      size_t index = static_cast<size_t>(by) * blocks + bx;
      if (bx < 0 || by < 0 || bx >= blocks || by >= rows || index >= bank.size() ||
          index >= bits.size() || !bits[index])
        return reference::Vec{};
      return reference::Vec{bank[index].vx, bank[index].vy};
    };

    for (int by = 0; by < rows && trace.size() == count && winners.size() == count; ++by) {
      for (int bx = 0; bx < blocks; ++bx) {
        const me::BlockTrace& block = trace[static_cast<size_t>(by) * blocks + bx];
        if (!block.valid) continue;
        int c = by * blocks + bx;

        reference::Vec base[8];
        reference::Vec step[8];
        base[1] = read(previous, previous_valid, bx, by + 1);
        base[2] = read(previous, previous_valid, bx + 1, by);
        base[3] = read(winners, valid, bx + 1, by - 1);
        base[4] = read(winners, valid, bx - 1, by - 1);
        base[5] = base[3];
        base[6] = bx > 0 ? read(winners, valid, bx - 1, by) : read(winners, valid, bx, by - 1);
        base[7] = base[6];
        step[5] = reference::update(c % 16);
        step[7] = reference::update((c + 5) % 16);

        bool edge = bx == 0 || by == 0 || bx == blocks - 1 || by == rows - 1;
        auto& actual = edge ? edge_actual : inner_actual;
        auto& expected = edge ? edge_expected : inner_expected;
        int best = 0;
        for (int slot = 0; slot < 8; ++slot) {
          reference::Vec v = reference::clamp(base[slot].vx + step[slot].vx,
                                              base[slot].vy + step[slot].vy, bx, blocks,
                                              config.search_lines);
          expected.push_back(v.vx);
          expected.push_back(v.vy);
          actual.push_back(block.candidate[slot].vx);
          actual.push_back(block.candidate[slot].vy);
          if (block.cost[slot] < block.cost[best]) best = slot;
        }

        // Winner: lowest cost, lowest slot on a tie, and the candidate of that slot
        const me::Vector& winner = winners[static_cast<size_t>(c)];
        slot_actual.insert(slot_actual.end(), {block.slot, winner.vx, winner.vy});
        slot_expected.insert(slot_expected.end(),
                             {best, block.candidate[best].vx, block.candidate[best].vy});
        counter_actual.push_back(block.counter & 15);
        counter_expected.push_back(c & 15);
      }
    }
    if (trace.size() != count || winners.size() != count)
      check::fail("candidates " + name, "trace or winners do not cover the field");
    previous = winners;
    previous_valid = valid;
  }

  check::equal_values("candidates " + name + " edge blocks read missing neighbours as zero",
                      edge_actual, edge_expected);
  check::equal_values("candidates " + name + " interior blocks follow the slot table",
                      inner_actual, inner_expected);
  check::equal_values("candidates " + name + " winner is the lowest cost, lowest slot",
                      slot_actual, slot_expected);
  check::equal_values("candidates " + name + " counter restarts and advances every block",
                      counter_actual, counter_expected);
}

}  // namespace

void test_candidates() {
  // Black fields and a zero table make every SAD zero, so the penalties
  // alone pick the winning slot and the winners show its candidate. 4 x 6
  // blocks let the update counter wrap within the field.
  const std::vector<me::Field> fields = black_fields(32, 48, 3);

  // Default penalties: slot 0 wins at cost 0
  Outcome plain = run_model(me::Config{}, fields);
  check::equal_words("candidates default penalties single field", plain.words[1],
                     std::vector<uint32_t>(24, 0xC0000000));
  check::equal_words("candidates default penalties full field", plain.words[2],
                     std::vector<uint32_t>(24, 0x80000000));

  // Equal costs go to the lower slot
  me::Config equal = penalties({5, 5, 5, 5, 5, 5, 5, 5});
  check::equal_words("candidates equal costs pick slot 0", run_model(equal, fields).words[2],
                     std::vector<uint32_t>(24, 0x80000005));
  sensitive("candidates equal costs", equal, fields, Mutation::tie_to_higher_slot);

  // Slot 7 alone: the winner of the block to the left plus U2, and at
  // bx = 0 the block above plus U2. U2 of blocks 0 to 4 is entry 5 to 9.
  me::Config slot7 = penalties({9, 9, 9, 9, 9, 9, 9, 0});
  Outcome chain = run_model(slot7, fields);
  check::equal_values("candidates slot 7 first blocks", first(chain.winners[2], 10),
                      {0, -2, 0, 2, 0, -2, 2, -2, -2, -2});
  check::equal_values("candidates slot 7 against the independent estimator", chain.winners[2],
                      run_reference(slot7, fields).winners[2]);
  sensitive("candidates slot 7 at the row start", slot7, fields, Mutation::row_start_zero);

  // Slot 5 alone: this field's (bx+1, by-1) plus U1, zero outside the field.
  // Row 0 is U1 of entries 0 to 3 with bx = 3 clamped to vx >= 0, and row 1
  // adds entries 4 to 7 to row 0 shifted by one block.
  me::Config slot5 = penalties({9, 9, 9, 9, 9, 0, 9, 9});
  Outcome diagonal = run_model(slot5, fields);
  check::equal_values("candidates slot 5 first rows", first(diagonal.winners[2], 16),
                      {0, 1, 0, -1, 1, 0, 0, 0, 0, 1, 1, -2, 0, 4, 0, -4});
  check::equal_values("candidates slot 5 against the independent estimator",
                      diagonal.winners[2], run_reference(slot5, fields).winners[2]);
  sensitive("candidates slot 5 neighbour", slot5, fields, Mutation::spatial_swapped);

  // Slots 5 and 7 tie, so slot 5 wins everywhere
  me::Config tie = penalties({9, 9, 9, 9, 9, 0, 9, 0});
  check::equal_values("candidates slot 5 beats slot 7 on a tie", run_model(tie, fields).winners[2],
                      diagonal.winners[2]);
  sensitive("candidates slot 5 and 7 tie", tie, fields, Mutation::tie_to_higher_slot);

  // A wide row shows U1 entry by entry; entry 15 (-1, -2) is clamped at the
  // right edge, where vx must be at least 0
  const std::vector<me::Field> wide = black_fields(128, 16, 3);
  check::equal_values("candidates U1 table along a row",
                      first(run_model(slot5, wide).winners[2], 32),
                      {0, 1, 0, -1, 1, 0, -1, 0, 0, 2, 0, -2, 0, 4, 0, -4,
                       2, 0, -2, 0, 0, 8, 0, -8, 3, 0, -3, 0, 1, 2, 0, -2});

  // The counter restarts at every field, so every field repeats the chain
  const std::vector<me::Field> five = black_fields(32, 48, 5);
  Outcome repeated = run_model(slot7, five);
  check::equal_values("candidates counter restarts every field", joined(repeated.winners, 2),
                      joined(run_reference(slot7, five).winners, 2));
  check::equal_values("candidates fields repeat the chain", repeated.winners[4],
                      repeated.winners[2]);
  sensitive("candidates counter restart", slot7, five, Mutation::counter_runs_on);

  // Update added before the clamp. In a 5-block row slot 7 carries a vector
  // to the right edge, where the left limit of vx rises block by block.
  me::Config before = penalties({9, 9, 9, 9, 9, 9, 9, 0});
  const std::vector<me::Field> narrow = black_fields(40, 48, 3);
  check::equal_values("candidates update added before the clamp",
                      run_model(before, narrow).winners[2],
                      run_reference(before, narrow).winners[2]);
  sensitive("candidates update before the clamp", before, narrow, Mutation::clamp_before_update);

  // Trace of equal costs
  me::Estimator traced(equal);
  std::vector<long long> slots;
  for (const me::Field& field : fields) {
    traced.push_field(field);
    for (const me::BlockTrace& block : traced.trace()) slots.push_back(block.slot);
  }
  check::equal_values("candidates equal costs trace slot 0",
                      {slots.begin() + std::min<size_t>(24, slots.size()), slots.end()},
                      std::vector<long long>(48, 0));

  // Slot table on moving textures, with the generated table
  me::Config generated;
  generated.coef = reference::coefficients();
  std::vector<me::Field> texture;
  for (int index = 0; index < 6; ++index) texture.push_back(moving_field(64, 40, index, 5, 8, 6));
  slot_table("moving texture", generated, texture);
  std::vector<me::Field> left;
  for (int index = 0; index < 6; ++index) left.push_back(moving_field(48, 32, index, -5, -12, 4));
  generated.penalty = {3, 1, 1, 2, 2, 6, 0, 6};
  slot_table("texture moving left and up", generated, left);
}
