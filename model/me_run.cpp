// Command-line run of the model: sequence and coefficients in, packet file out.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>

#include "me_model.h"

namespace {

struct Event {
  int field;
  std::string key;
  long long value;
};

std::vector<Event> read_events(const std::string& path) {
  std::ifstream input(path);
  if (!input) throw std::runtime_error(path + ": cannot open");
  std::vector<Event> events;
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    ++number;
    const size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream fields(text);
    Event event;
    std::string rest;
    if (!(fields >> event.field)) {
      if (text.find_first_not_of(" \t\r") == std::string::npos) continue;
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected '<field> <key> <value>'");
    }
    std::string value;
    if (!(fields >> event.key >> value) || (fields >> rest))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected '<field> <key> <value>'");
    // Decimal or 0x hex, so that a register word can be given as written
    size_t used = 0;
    try {
      event.value = std::stoll(value, &used, 0);
    } catch (const std::exception&) {
      used = 0;
    }
    if (used != value.size())
      throw std::runtime_error(path + ":" + std::to_string(number) + ": not a number: " + value);
    events.push_back(event);
  }
  return events;
}

void apply_event(const Event& event, me::Field& field, me::Estimator& estimator) {
  const int value = static_cast<int>(event.value);
  if (event.key == "parity") field.parity = value;
  else if (event.key == "generation") field.generation = value;
  else if (event.key == "first_bad_line") field.first_bad_line = value;
  else if (event.key == "raster_valid") field.raster_valid = event.value != 0;
  else if (event.key == "abandoned_row") field.abandoned_row = value;
  else if (event.key == "committed") field.committed = event.value != 0;
  else if (event.key == "after_video_reset") field.after_video_reset = event.value != 0;
  else if (event.key == "clears_before") field.clears_before = event.value != 0;
  else if (event.key == "force_single") {
    me::Config config = estimator.config();
    config.force_single = event.value != 0;
    estimator.set_config(config);
  } else if (event.key == "cut_ctrl") {
    if (event.value < 0 || event.value > 0xFFFFFFFFll) throw std::runtime_error("cut_ctrl must be a 32-bit word");
    me::Config config = estimator.config();
    config.cut = me::cut_settings_from_word(static_cast<uint32_t>(event.value));
    estimator.set_config(config);
  } else if (event.key == "core_reset") {
    if (event.value) estimator.core_reset();
  } else {
    throw std::runtime_error("unknown event key: " + event.key);
  }
}

int usage() {
  std::fprintf(stderr,
               "usage: me_run [--events FILE] [--force-single] [--fields N] [--search-lines V] SEQUENCE COEFFICIENTS "
               "PACKETS\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  std::string events_path;
  bool force_single = false;
  int field_limit = -1;
  int search_lines = me::Config{}.search_lines;
  std::vector<std::string> positional;

  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument == "--events" && i + 1 < argc) events_path = argv[++i];
    else if (argument == "--force-single") force_single = true;
    else if (argument == "--fields" && i + 1 < argc) field_limit = std::atoi(argv[++i]);
    else if (argument == "--search-lines" && i + 1 < argc) search_lines = std::atoi(argv[++i]);
    else if (!argument.empty() && argument[0] == '-') return usage();
    else positional.push_back(argument);
  }
  if (positional.size() != 3 || search_lines < 1 || search_lines > 31) return usage();

  try {
    const me::Sequence sequence = me::read_sequence(positional[0]);
    me::Config config;
    config.coef = me::read_coefficients(positional[1]);
    config.force_single = force_single;
    config.search_lines = search_lines;
    me::Estimator estimator(config);

    std::vector<Event> events;
    if (!events_path.empty()) events = read_events(events_path);

    const int fields = field_limit >= 0 ? std::min(field_limit, sequence.fields) : sequence.fields;
    for (const Event& event : events)
      if (event.field < 0 || event.field >= fields)
        throw std::runtime_error("event for field " + std::to_string(event.field) + " outside the run");
    std::vector<me::Packet> packets;
    for (int n = 0; n < fields; ++n) {
      me::Field field = me::sequence_field(sequence, n);
      for (const Event& event : events)
        if (event.field == n) apply_event(event, field, estimator);
      for (me::Packet& packet : estimator.push_field(field)) packets.push_back(std::move(packet));
    }

    me::write_packets(positional[2], packets);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "me_run: %s\n", error.what());
    return 1;
  }
  return 0;
}
