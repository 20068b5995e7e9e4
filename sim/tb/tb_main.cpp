#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <string>

#include "testbench.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: tb SCENARIO [--coef FILE] [--report FILE] [--corrupt-expected N | --corrupt-first-exact]\n"
               "          [--corrupt-trace WORD BIT]   (flips a bit of the middle entry of every dump)\n"
               "          [--corrupt-recovery]   (clears VALID in the first recovered field checked)\n"
               "          [--corrupt-verdict FIELD|register WORD BIT]   (flips a bit of a verdict before the cut checks)\n"
               "          [--corrupt-decision NS]   (at_decision presents its event NS later than found)\n"
               "          [--verbose]\n"
               "          [--dump PREFIX]   (PREFIX.expected and PREFIX.received packet files)\n"
               "          [--trace FILE FROM_US TO_US]   (build with TRACE=1)\n");
}

}  // namespace

int main(int argc, char** argv) {
  tb::Options options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--coef" && i + 1 < argc)
      options.coef_file = argv[++i];
    else if (arg == "--report" && i + 1 < argc)
      options.report = argv[++i];
    else if (arg == "--corrupt-expected" && i + 1 < argc)
      options.corrupt_expected = std::atoi(argv[++i]);
    else if (arg == "--corrupt-first-exact")
      options.corrupt_first_exact = true;
    else if (arg == "--corrupt-recovery")
      options.corrupt_recovery = true;
    else if (arg == "--corrupt-verdict" && i + 3 < argc) {
      ++i;
      options.corrupt_verdict_field = std::strcmp(argv[i], "register") == 0 ? tb::Options::kRegisterVerdict : std::atoi(argv[i]);
      options.corrupt_verdict_word = std::atoi(argv[++i]);
      options.corrupt_verdict_bit = std::atoi(argv[++i]);
    }
    else if (arg == "--corrupt-decision" && i + 1 < argc)
      options.corrupt_decision = static_cast<uint64_t>(std::atof(argv[++i]) * 1e3);
    else if (arg == "--corrupt-trace" && i + 2 < argc) {
      options.corrupt_trace_word = std::atoi(argv[++i]);
      options.corrupt_trace_bit = std::atoi(argv[++i]);
    }
    else if (arg == "--trace" && i + 3 < argc) {
      options.trace = argv[++i];
      options.trace_from = static_cast<uint64_t>(std::atof(argv[++i]) * 1e6);
      options.trace_to = static_cast<uint64_t>(std::atof(argv[++i]) * 1e6);
    } else if (arg == "--dump" && i + 1 < argc) {
      options.dump = argv[++i];
    } else if (arg == "--verbose") {
      options.verbose = true;
    }
    else if (!arg.empty() && arg[0] != '-' && options.scenario.empty())
      options.scenario = arg;
    else if (arg.rfind("+verilator", 0) == 0)
      continue;
    else {
      usage();
      return 2;
    }
  }
  if (options.scenario.empty()) {
    usage();
    return 2;
  }
  try {
    tb::Testbench bench(options);
    return bench.run();
  } catch (const std::exception& failure) {
    std::printf("FAIL %s: %s\n", options.scenario.c_str(), failure.what());
    return 1;
  }
}
