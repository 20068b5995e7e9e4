// Command code of mectl, shared by the board and co-simulation programs.
#pragma once

#include <functional>
#include <memory>
#include <string>

#include "me_transport.h"

namespace mectl {

// Opens the transport named on the command line: kind "board" (argument: serial number or empty)
// or "cosim" (argument: scenario file). Returns nullptr with a message when it cannot.
using Opener = std::function<std::unique_ptr<mehost::Transport>(const std::string& kind,
                                                                const std::string& argument,
                                                                std::string& message)>;

// Parses the command line, runs the commands in order and returns the exit status (0, 1 or 2)
int run(int argc, char** argv, const Opener& opener);

}  // namespace mectl
