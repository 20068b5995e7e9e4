// Device stream parser and register access over a transport.
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "me_protocol.h"
#include "me_transport.h"

namespace mehost {

// Link or protocol failure; the message names what went wrong and where
class Error : public std::runtime_error {
 public:
  explicit Error(const std::string& message) : std::runtime_error(message) {}
};

// A wait ran out of time; the message names what did not arrive
class Timeout : public Error {
 public:
  explicit Timeout(const std::string& message) : Error(message) {}
};

// The transport can no longer advance (its clock stands still and no byte
// comes), so no wait can end; the message names what did not arrive
class Stalled : public Error {
 public:
  explicit Stalled(const std::string& message) : Error(message) {}
};

// DEVICE STREAM
struct Response {
  int tag = 0;
  int status = 0;
  uint32_t data = 0;
  uint64_t offset = 0;            // stream offset of the type byte
};

struct DevicePacket {
  int type = 0;                   // meproto::kTypeVector or kTypeTrace
  std::vector<uint32_t> words;
  uint64_t offset = 0;            // stream offset of the type byte
};

// Splits the byte stream from the device into responses and packets. The
// first malformed byte stops the parser: failed() is then true and message()
// names the byte and its offset until resynchronize() is called.
class StreamParser {
 public:
  void push(const uint8_t* data, size_t size);

  // After a link reset: drops a partly received item and starts at the next byte
  void resynchronize();

  bool failed() const { return failed_; }
  const std::string& message() const { return message_; }
  bool idle() const { return state_ == kType; }
  uint64_t offset() const { return offset_; }
  int resynchronizations() const { return resynchronizations_; }
  uint64_t dropped_bytes() const { return dropped_bytes_; }

  // Largest word count accepted in a vector packet (header and 240 blocks)
  size_t max_vector_words = 1 + 1920 / 8;

  std::deque<Response> responses;
  std::deque<DevicePacket> packets;

 private:
  enum State { kType, kResponse, kHead, kBody };
  void fail(uint64_t at, const std::string& what);

  State state_ = kType;
  std::vector<uint8_t> item_;
  size_t expected_ = 0;
  uint64_t item_offset_ = 0;
  uint64_t offset_ = 0;
  bool failed_ = false;
  std::string message_;
  int resynchronizations_ = 0;
  uint64_t dropped_bytes_ = 0;
};

std::string status_name(int status);

// STATUS DECODING
struct Bit {
  int position;
  const char* name;
};
// Names of the set bits, separated by spaces, "none" when none is set
std::string bit_names(uint32_t value, const std::vector<Bit>& bits);
const std::vector<Bit>& reset_status_bits();
std::string decode_reset_status(uint32_t value);
std::string decode_stream_status(uint32_t value);
std::string decode_sdram_phase(uint32_t value);
std::string decode_core_ctrl(uint32_t value);
std::string decode_core_status(uint32_t value);
std::string decode_block_cycles(uint32_t value);
std::string decode_field_slots(uint32_t value);
std::string decode_trace_status(uint32_t value);
std::string decode_ring_status(uint32_t value);
std::string decode_cut_settings(uint32_t value);
std::string decode_cut_word(uint32_t value);

// FIELD SLOTS
struct FieldSlots {
  int slot[3] = {0, 0, 0};        // ring slots of fields n, n-1, n-2
  int sequence = 0;               // SEQ of field n
  bool previous_valid = false;    // n-1 a valid reference
  bool before_previous_valid = false;
  bool estimated = false;         // a field was estimated since reset
};
FieldSlots field_slots(uint32_t value);

// SDRAM ADDRESS MAP
// Word address {bank, row, column} with 2, 12 and 9 bits
constexpr uint32_t sdram_address(int bank, int row, int column) {
  return (static_cast<uint32_t>(bank) << 21) | (static_cast<uint32_t>(row) << 9) | static_cast<uint32_t>(column);
}
// First word of line L of field ring slot f
constexpr uint32_t field_line_address(int slot, int line) {
  return sdram_address(line % 4, 135 * slot + line / 4, 0);
}
// Column 0 (header) of packet p of vector ring slot f; the word count is in column 511
constexpr uint32_t ring_packet_address(int slot, int packet) {
  return sdram_address(packet % 4, 1080 + 18 * slot + packet / 4, 0);
}
constexpr int kRingCountColumn = 511;

// A register answered with a status other than 0 where 0 was required
class RegisterError : public std::runtime_error {
 public:
  explicit RegisterError(const std::string& message) : std::runtime_error(message) {}
};

// REGISTER ACCESS
struct Access {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
};

class Device {
 public:
  explicit Device(Transport& transport);

  // Seconds a register response may take once its request is sent
  double response_timeout = 0.05;

  // Single accesses; a status other than 0 is returned, not thrown
  Response read(uint16_t address);
  int write(uint16_t address, uint32_t data);

  // Accesses that must answer with status 0, else RegisterError
  uint32_t read_ok(uint16_t address, const char* name);
  void write_ok(uint16_t address, uint32_t data, const char* name);

  // Pipelined accesses, responses returned in request order. At most window
  // requests are outstanding, and 120 (960 bytes) keeps them within the
  // bridge's 1 kB receive buffer, so a write never waits on a device that is
  // itself waiting for the host to read.
  std::vector<Response> run(const std::vector<Access>& accesses, size_t window = 120);

  // Moves whatever has arrived into the queues, waiting at most timeout for
  // the first byte, and returns the count of bytes taken
  size_t poll(double timeout);

  // Waits until done() is true, polling the link at most interval seconds
  // between two calls of done(); a time-out names what did not arrive. Both
  // waits throw Stalled once several polls in a row neither return a byte
  // nor see the transport's clock move.
  void wait_until(const std::function<bool()>& done, double timeout, const std::string& what,
                  double interval = 0.01);

  // Transport time passes while packets are collected
  void sleep(double seconds);

  // Transport time of one register write and its response, measured by the
  // last call; waits add a multiple of it so that a slow link is not taken
  // for a device that does not answer
  double round_trip(uint16_t address, uint32_t data, const char* name);

  // After a link reset: forget outstanding requests and resynchronize the parser
  void resynchronize();

  double now() const { return transport_.now(); }
  Transport& transport() { return transport_; }

  std::deque<DevicePacket> vectors;
  std::deque<DevicePacket> traces;
  uint64_t vector_bytes() const { return vector_bytes_; }
  int late_responses() const { return late_responses_; }
  uint64_t dropped_bytes() const { return parser_.dropped_bytes(); }

 private:
  struct Pending {
    uint8_t tag;
    bool write;
    uint16_t address;
  };
  Response receive();
  void check_parser();
  void sort_packets();
  size_t poll_at_least(double timeout, const std::string& what);

  Transport& transport_;
  StreamParser parser_;
  uint8_t next_tag_ = 0;
  std::deque<Pending> pending_;
  uint64_t vector_bytes_ = 0;
  int late_responses_ = 0;
  int still_polls_ = 0;           // polls in a row with no byte and no transport time passing
};

std::string hex(uint32_t value, int digits = 8);

}  // namespace mehost
