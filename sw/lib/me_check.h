// On-board check: field n as the device sent it against the model run from the read-back state.
#pragma once

#include <string>
#include <vector>

#include "me_model.h"

namespace mehost {

struct CheckInputs {
  me::Config config;                      // coefficients, penalties, force single, V as loaded; the cut
                                          // settings come from field n's settings word instead
  me::Field current;                      // field n, luma read back from its ring slot
  me::Field previous;                     // field n-1
  me::Field before_previous;              // field n-2
  bool previous_valid = false;            // reference status taken at the change into field n
  bool before_previous_valid = false;
  std::vector<me::Packet> previous_packets;  // field n-1 as captured (rows and verdict), empty if not captured
  std::vector<uint32_t> previous_ring;    // or field n-1's words from the vector ring, one per block, row order
  std::vector<me::Packet> received;       // field n as captured, rows and verdict
  int sequence = 0;                       // SEQ of field n
};

struct CheckReport {
  bool pass = false;
  bool trusted = false;                   // false: the inputs could not be trusted, nothing compared
  std::string reason;                     // why it failed or could not be trusted
  int words_compared = 0;
  int words_differing = 0;
  std::vector<std::string> differences;   // first differing blocks, "row R block B: device X model Y"
  uint32_t carried = 0;                   // previous word of the cut state the model started from
  uint32_t carried_base = 0;              // and its base word
  std::string carried_source;             // the words they were rebuilt from
};

// Runs the model for field n from the given state and compares every word of field n. The
// cut state carried into field n comes from the captured verdicts alone: from field n-1's
// cut and base words, which must give field n's previous and base words, or from those two
// words when field n-1's verdict was not captured.
CheckReport check_field(const CheckInputs& inputs, int max_differences = 8);

}  // namespace mehost
