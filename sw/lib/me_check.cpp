#include "me_check.h"

#include <cstdio>
#include <exception>

#include "me_protocol.h"

namespace mehost {

namespace {

constexpr uint32_t kLostBits = 0xFFu;

std::string hex(uint32_t word) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", word);
  return text;
}

std::string size_text(const me::Field& field) {
  return std::to_string(field.width) + " x " + std::to_string(field.height);
}

// Empty when the field's sizes and luma agree
std::string field_problem(const std::string& name, const me::Field& field) {
  if (field.width < 8 || field.width > me::kMaxWidth || field.width % 8 != 0)
    return name + " has width " + std::to_string(field.width);
  if (field.height < 1 || field.height > me::kMaxHeight) return name + " has height " + std::to_string(field.height);
  if (field.luma.size() != static_cast<size_t>(field.width) * field.height)
    return name + " holds " + std::to_string(field.luma.size()) + " luma bytes for " + size_text(field);
  if (field.parity != 0 && field.parity != 1) return name + " has parity " + std::to_string(field.parity);
  if (field.generation < 0 || field.generation > 15)
    return name + " has generation " + std::to_string(field.generation);
  return "";
}

// Empty when the packets are one whole field of the given size and SEQ,
// every row in order and the verdict last
std::string packets_problem(const std::string& name, const std::vector<me::Packet>& packets,
                            const me::Field& field, int sequence) {
  const size_t rows = static_cast<size_t>(field.height + 7) / 8;
  const size_t columns = static_cast<size_t>(field.width) / 8;
  if (packets.size() != rows + 1)
    return name + " has " + std::to_string(packets.size()) + " packets, expected " + std::to_string(rows + 1);

  for (size_t index = 0; index < packets.size(); ++index) {
    const std::vector<uint32_t>& words = packets[index].words;
    const bool verdict = index == rows;
    const size_t expected = verdict ? meproto::kVerdictWords : columns + 1;
    const int row = verdict ? meproto::kVerdictRow : static_cast<int>(index);
    if (words.size() != expected)
      return name + " packet " + std::to_string(index) + " holds " + std::to_string(words.size()) +
             " words, expected " + std::to_string(expected);
    if (meproto::header_row(words[0]) != row)
      return name + " packet " + std::to_string(index) + " carries row " +
             std::to_string(meproto::header_row(words[0])) + ", expected " + std::to_string(row);
    if (meproto::header_seq(words[0]) != (sequence & 0xFF))
      return name + " packet " + std::to_string(index) + " carries SEQ " +
             std::to_string(meproto::header_seq(words[0])) + ", expected " + std::to_string(sequence & 0xFF);
  }
  return "";
}

// Empty when no header of the field is broken and its verdict is valid
std::string broken_problem(const std::string& name, const std::vector<me::Packet>& packets) {
  for (size_t index = 0; index + 1 < packets.size(); ++index)
    if (meproto::header_broken(packets[index].words[0]))
      return name + " row " + std::to_string(index) + " is BROKEN";
  const uint32_t verdict = packets.back().words[0];
  if (meproto::header_broken(verdict) || !meproto::header_valid(verdict))
    return name + " verdict " + hex(verdict) + " is not valid";
  return "";
}

// One word of a field's verdict, when the last packet is a verdict that holds it
const uint32_t* verdict_word(const std::vector<me::Packet>& packets, size_t index) {
  if (packets.empty()) return nullptr;
  const std::vector<uint32_t>& words = packets.back().words;
  if (words.size() <= index || meproto::header_row(words[0]) != meproto::kVerdictRow) return nullptr;
  return &words[index];
}

const char* const kNoCarriedState = "the cut state carried into field n cannot be rebuilt: ";

// Previous and base words of the state carried into field n, and the words they came from
std::string carried_problem(const CheckInputs& inputs, uint32_t& carried, uint32_t& base, std::string& source) {
  const uint32_t* before_cut = verdict_word(inputs.previous_packets, meproto::kCutWord);
  const uint32_t* before_base = verdict_word(inputs.previous_packets, meproto::kBaseWord);
  const uint32_t* previous = verdict_word(inputs.received, meproto::kPreviousWord);
  const uint32_t* own_base = verdict_word(inputs.received, meproto::kBaseWord);
  const bool from_before = before_cut && before_base;
  const bool from_own = previous && own_base;
  if (!from_before && !from_own)
    return std::string(kNoCarriedState) +
           "no verdict of field n-1 was captured and field n's verdict holds no previous and base words";
  if (from_before && from_own) {
    if (meproto::carried_word(*before_cut) != *previous)
      return std::string(kNoCarriedState) + "field n-1's cut word " + hex(*before_cut) + " carries " +
             hex(meproto::carried_word(*before_cut)) + ", but field n's previous word is " + hex(*previous);
    const uint32_t expected = meproto::carried_base(*before_cut, *before_base);
    if (expected != *own_base)
      return std::string(kNoCarriedState) + "field n-1's cut word " + hex(*before_cut) + " and base word " +
             hex(*before_base) + " carry the base " + hex(expected) + ", but field n's base word is " +
             hex(*own_base);
  }
  carried = from_before ? meproto::carried_word(*before_cut) : *previous;
  base = from_before ? meproto::carried_base(*before_cut, *before_base) : *own_base;
  source = from_before ? "field n-1's cut and base words, equal to field n's previous and base words"
                       : "field n's previous and base words alone";
  return "";
}

std::string trust_problem(const CheckInputs& inputs) {
  const me::Field& current = inputs.current;
  std::string problem = field_problem("field n", current);
  if (!problem.empty()) return problem;
  if (!current.raster_valid || !current.committed ||
      (current.first_bad_line >= 0 && current.first_bad_line < current.height))
    return "field n is marked broken or not committed in the inputs";

  // A short verdict of field n is named as a missing state when field n-1 cannot stand in for it
  uint32_t carried = 0;
  uint32_t base = 0;
  std::string source;
  if (inputs.previous_packets.empty() && !inputs.received.empty() &&
      !verdict_word(inputs.received, meproto::kBaseWord)) {
    problem = carried_problem(inputs, carried, base, source);
    if (!problem.empty()) return problem;
  }

  problem = packets_problem("field n", inputs.received, current, inputs.sequence);
  if (!problem.empty()) return problem;
  problem = broken_problem("field n", inputs.received);
  if (!problem.empty()) return problem;

  // Field n matches nothing without field n-1, so there is no estimate to check
  if (!inputs.previous_valid) return "field n-1 is not a valid reference, so field n matched nothing";

  problem = field_problem("field n-1", inputs.previous);
  if (!problem.empty()) return problem;
  if (inputs.previous.width != current.width || inputs.previous.height != current.height)
    return "field n-1 is " + size_text(inputs.previous) + ", field n " + size_text(current);
  if (inputs.before_previous_valid) {
    problem = field_problem("field n-2", inputs.before_previous);
    if (!problem.empty()) return problem;
    if (inputs.before_previous.width != current.width || inputs.before_previous.height != current.height)
      return "field n-2 is " + size_text(inputs.before_previous) + ", field n " + size_text(current);
  }

  // Field n-1's vectors
  if (!inputs.previous_packets.empty()) {
    problem = packets_problem("field n-1", inputs.previous_packets, inputs.previous, inputs.sequence - 1);
    if (!problem.empty()) return problem;
    problem = broken_problem("field n-1", inputs.previous_packets);
    if (!problem.empty()) return problem;
  } else {
    if (inputs.previous_ring.empty()) return "no vectors of field n-1";
    const size_t blocks = static_cast<size_t>(inputs.previous.width / 8) * ((inputs.previous.height + 7) / 8);
    if (inputs.previous_ring.size() != blocks)
      return "field n-1 has " + std::to_string(inputs.previous_ring.size()) + " ring words, expected " +
             std::to_string(blocks);
  }
  return carried_problem(inputs, carried, base, source);
}

}  // namespace

CheckReport check_field(const CheckInputs& inputs, int max_differences) {
  CheckReport report;
  report.reason = trust_problem(inputs);
  if (!report.reason.empty()) return report;
  carried_problem(inputs, report.carried, report.carried_base, report.carried_source);

  // MODEL RUN FROM THE READ-BACK STATE
  std::vector<me::Packet> model;
  try {
    me::Config config = inputs.config;
    config.cut = me::cut_settings_from_word(*verdict_word(inputs.received, meproto::kSettingsWord));
    me::FieldState state;
    state.cut = me::cut_state_from_words(report.carried, report.carried_base);
    state.reference1_valid = inputs.previous_valid;
    state.reference2_valid = inputs.before_previous_valid;
    state.sequence = inputs.sequence;
    state.previous = inputs.previous_packets.empty()
                         ? me::bank_from_words(inputs.previous.width, inputs.previous.height, inputs.previous_ring)
                         : me::bank_from_packets(inputs.previous_packets);
    model = me::estimate_field(config, inputs.current, inputs.previous, inputs.before_previous, state);
  } catch (const std::exception& error) {
    report.reason = std::string("model run failed: ") + error.what();
    return report;
  }
  if (model.size() != inputs.received.size()) {
    report.reason = "model gave " + std::to_string(model.size()) + " packets, device " +
                    std::to_string(inputs.received.size());
    return report;
  }
  report.trusted = true;

  // COMPARE
  // LOST counts packets dropped by the vector ring, which the model does not
  // have, so bits 7:0 of every header are left out of the compare.
  for (size_t row = 0; row < model.size(); ++row) {
    const std::vector<uint32_t>& expected = model[row].words;
    const std::vector<uint32_t>& device = inputs.received[row].words;
    const bool verdict = row + 1 == model.size();
    for (size_t index = 0; index < expected.size(); ++index) {
      ++report.words_compared;
      const uint32_t mask = index == 0 ? ~kLostBits : ~0u;
      if (((device[index] ^ expected[index]) & mask) == 0) continue;

      ++report.words_differing;
      if (static_cast<int>(report.differences.size()) >= max_differences) continue;
      static const char* const kVerdictNames[] = {" header", " cut word", " previous word", " base word",
                                                  " settings word"};
      std::string place = verdict ? "verdict" : "row " + std::to_string(row);
      if (verdict)
        place += kVerdictNames[index];
      else
        place += index == 0 ? " header" : " block " + std::to_string(index - 1);
      report.differences.push_back(place + ": device " + hex(device[index]) + " model " + hex(expected[index]));
    }
  }

  report.pass = report.words_differing == 0;
  if (!report.pass)
    report.reason = std::to_string(report.words_differing) + " of " + std::to_string(report.words_compared) +
                    " words differ";
  return report;
}

}  // namespace mehost
