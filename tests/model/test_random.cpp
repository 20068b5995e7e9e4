#include "suite.h"

namespace {

using reference::Mutation;

struct Scenario {
  std::string name;
  me::Config config;
  std::vector<me::Field> fields;
  int reset_before = -1;  // core reset before this field
};

struct Result {
  std::vector<uint32_t> words;
  std::vector<long long> trace;
  std::vector<long long> status;  // reference status of fields n-1 and n-2
};

template <typename Engine>
Result run(Engine& estimator, const Scenario& scenario) {
  Result result;
  for (size_t index = 0; index < scenario.fields.size(); ++index) {
    if (static_cast<int>(index) == scenario.reset_before) estimator.core_reset();
    for (uint32_t word : words_of(estimator.push_field(scenario.fields[index])))
      result.words.push_back(word);
    std::vector<long long> trace = trace_values(estimator.trace());
    result.trace.insert(result.trace.end(), trace.begin(), trace.end());
    result.status.push_back(estimator.reference1_valid());
    result.status.push_back(estimator.reference2_valid());
  }
  return result;
}

Result run_model(const Scenario& scenario) {
  me::Estimator estimator(scenario.config);
  return run(estimator, scenario);
}

Result run_reference(const Scenario& scenario, Mutation mutation = Mutation::none) {
  reference::Estimator estimator(scenario.config, mutation);
  return run(estimator, scenario);
}

std::vector<me::Field> moving(int width, int height, int count, int vx, int vy, int noise) {
  std::vector<me::Field> fields;
  for (int index = 0; index < count; ++index)
    fields.push_back(moving_field(width, height, index, vx, vy, noise));
  return fields;
}

Scenario texture() {
  Scenario scenario{"moving texture", me::Config{}, moving(64, 40, 6, 5, 8, 6)};
  scenario.config.coef = reference::coefficients();
  return scenario;
}

Scenario noise() {
  std::mt19937 random(23);
  Scenario scenario{"noise with a random table", me::Config{}, {}};
  for (auto& bank : scenario.config.coef)
    for (auto& phase : bank)
      for (int tap = 0; tap < 6; ++tap) phase[tap] = static_cast<int>(random() % 301) - 50;
  for (auto& phase : scenario.config.coef[1])
    for (int tap = 3; tap < 6; ++tap) phase[tap] = 0;
  for (int& penalty : scenario.config.penalty) penalty = random() % 41;
  for (int index = 0; index < 5; ++index)
    scenario.fields.push_back(random_field(48, 29, index % 2, random));
  return scenario;
}

Scenario events() {
  Scenario scenario{"events", me::Config{}, moving(40, 37, 15, -2, 4, 4)};
  scenario.config.coef = reference::coefficients();
  scenario.config.penalty = {2, 6, 6, 3, 3, 12, 0, 12};

  // Broken at line 13, then a clock loss ending on the same parity
  scenario.fields[4].first_bad_line = 13;
  scenario.fields[4].raster_valid = false;
  scenario.fields[7].parity = scenario.fields[6].parity;
  scenario.fields[7].after_video_reset = true;
  scenario.fields[7].clears_before = true;
  scenario.fields[8].parity = 1 - scenario.fields[7].parity;
  scenario.fields[9].parity = scenario.fields[7].parity;

  // Core reset, then a settings generation change
  scenario.reset_before = 10;
  for (int index = 13; index < 15; ++index) scenario.fields[index].generation = 3;
  return scenario;
}

Scenario single() {
  Scenario scenario{"force single", me::Config{}, moving(64, 24, 5, 1, -4, 3)};
  scenario.config.coef = reference::coefficients();
  scenario.config.force_single = true;
  return scenario;
}

Scenario wide() {
  Scenario scenario{"wider window", me::Config{}, moving(64, 48, 6, 2, 12, 2)};
  scenario.config.coef = reference::coefficients();
  scenario.config.search_lines = 8;
  return scenario;
}

// Motion at the release 1.0 limit of 7 frame lines a field, so updates reach past it
Scenario narrow() {
  Scenario scenario{"release 1.0 window", me::Config{}, moving(64, 48, 6, 1, 28, 2)};
  scenario.config.coef = reference::coefficients();
  scenario.config.search_lines = 7;
  return scenario;
}

}  // namespace

void test_random() {
  for (const Scenario& scenario : {texture(), noise(), events(), single(), wide(), narrow()}) {
    Result model = run_model(scenario);
    Result expected = run_reference(scenario);
    check::equal_words("random " + scenario.name + " packets against the independent estimator",
                       model.words, expected.words);
    check::equal_values("random " + scenario.name + " trace against the independent estimator",
                        model.trace, expected.trace);
    check::equal_values("random " + scenario.name + " reference status",
                        model.status, expected.status);
  }

  // The clamp at V = 7 must bind on the release 1.0 scenario
  Scenario deeper = narrow();
  deeper.config.search_lines = 8;
  check::equal("random release 1.0 window differs from V = 8",
               run_reference(narrow()).trace != run_reference(deeper).trace, 1);

  // The texture scenario must tell each of these rules from its mutation
  Scenario scenario = texture();
  std::vector<long long> right = run_reference(scenario).trace;
  for (auto [mutation, name] : std::vector<std::pair<Mutation, std::string>>{
           {Mutation::clamp_before_update, "update before the clamp"},
           {Mutation::row_start_zero, "row start"},
           {Mutation::counter_runs_on, "counter restart"},
           {Mutation::temporal_swapped, "temporal neighbours"},
           {Mutation::spatial_swapped, "spatial neighbours"},
           {Mutation::tie_to_higher_slot, "tie rule"}}) {
    check::equal("random moving texture tells apart the " + name,
                 run_reference(scenario, mutation).trace != right, 1);
  }
}
