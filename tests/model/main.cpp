#include <cstdio>
#include <cstring>
#include <exception>
#include <string>
#include <utility>
#include <vector>

#include "suite.h"

namespace {

void usage() {
  std::printf(
      "usage: model_tests [--break] [--group NAME] [--coef-table PATH] [--work PATH]\n"
      "  --break       corrupt every expected value; every check must then fail\n");
}

}  // namespace

int main(int argc, char** argv) {
  std::string only;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument == "--break") {
      check::set_break(true);
    } else if (argument == "--group" && i + 1 < argc) {
      only = argv[++i];
    } else if (argument == "--coef-table" && i + 1 < argc) {
      options.coef_table = argv[++i];
    } else if (argument == "--work" && i + 1 < argc) {
      options.work_folder = argv[++i];
    } else {
      usage();
      return 2;
    }
  }

  const std::vector<std::pair<std::string, void (*)()>> groups = {
      {"geometry", test_geometry},     {"coefficients", test_coefficients},
      {"packing", test_packing},       {"clamp", test_clamp},
      {"cost", test_cost},             {"candidates", test_candidates},
      {"flags", test_flags},           {"sequence", test_sequence},
      {"random", test_random},         {"motion", test_motion},
      {"state", test_state},           {"cut", test_cut},
  };

  bool found = only.empty();
  for (const auto& [name, run] : groups) {
    if (!only.empty() && name != only) continue;
    found = true;

    // A group that throws counts as one failed check and stops there
    try {
      run();
    } catch (const std::exception& error) {
      check::fail(name, std::string("exception: ") + error.what());
    } catch (...) {
      check::fail(name, "unknown exception");
    }
  }
  if (!found) check::fail(only, "no such group");

  std::printf("%d passed, %d failed\n", check::passed(), check::failed());
  return check::failed() == 0 ? 0 : 1;
}
