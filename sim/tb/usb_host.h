#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "clock.h"

namespace tb {

// DEVICE STREAM
struct Response {
  int tag = 0;
  int status = 0;
  uint32_t data = 0;
  uint64_t time = 0;
};

struct DevicePacket {
  int type = 0;                   // 0xD2 vector, 0xD3 trace
  std::vector<uint32_t> words;
  uint64_t first_byte = 0;
  uint64_t last_byte = 0;
};

class StreamParser {
 public:
  void push(uint8_t byte, uint64_t t);

  // Drops a partly received item, after the link itself was reset
  void resynchronize(uint64_t t);
  bool idle() const { return state_ == kType; }
  bool inside_packet(size_t bytes) const { return state_ == kPacketBody && item_.size() >= bytes; }
  bool inside_packet(int type, size_t bytes) const { return inside_packet(bytes) && type_ == type; }
  bool inside_item(int type) const { return state_ != kType && type_ == type; }

  std::vector<Response> responses;
  std::vector<DevicePacket> packets;
  int errors() const { return error_count_; }
  const std::vector<std::string>& messages() const { return messages_; }
  uint64_t bytes() const { return bytes_; }
  int dropped_items() const { return dropped_; }

 private:
  enum State { kType, kResponse, kPacketHead, kPacketBody };
  void error(uint64_t t, const std::string& text);

  State state_ = kType;
  int type_ = 0;
  std::vector<uint8_t> item_;
  size_t expected_ = 0;
  DevicePacket packet_;
  uint64_t bytes_ = 0;
  int error_count_ = 0;
  int dropped_ = 0;
  std::vector<std::string> messages_;
};

// FT232H-STYLE 245 SYNCHRONOUS FIFO, CHIP SIDE
struct UsbDevicePins {
  bool rd_n = true;
  bool wr_n = true;
  bool oe_n = true;
  bool siwu_n = true;
  bool reset_n = true;
  uint8_t d = 0;                  // resolved bus
};

class UsbHost {
 public:
  explicit UsbHost(double hz = 60e6, uint64_t first_edge = 3000);

  DriftClock clock;

  // Clock edges; rising_edge gets the device pins as they were before the edge
  void rising_edge(uint64_t t, const UsbDevicePins& pins);
  void falling_edge(uint64_t t);

  // Outputs change on the falling edge by default, or this long after the rising edge once set
  void set_output_delay(uint64_t ps) { output_delay_ = ps; }
  uint64_t next_output() const { return output_due_; }
  void output_event(uint64_t t);

  // Host outputs
  bool rxf_n() const { return rxf_n_; }
  bool txe_n() const { return txe_n_; }
  uint8_t data() const { return data_; }

  void send(const std::vector<uint8_t>& bytes) { tx_.insert(tx_.end(), bytes.begin(), bytes.end()); }
  // usb_rxf_n stays high until the clock has made this many edges, counted as clock.edges() counts them
  void hold_requests(uint64_t edges) { hold_edges_ = edges; }
  size_t pending_bytes() const { return tx_.size(); }
  uint64_t bytes_taken() const { return bytes_taken_; }

  void pause_receive(uint64_t until) { pause_until_ = until; }
  bool paused(uint64_t t) const { return t < pause_until_; }
  // Short random stalls of usb_txe_n, as from a bridge whose buffer drains by USB packets
  void set_stalls(int every_bytes, int cycles) { stall_every_ = every_bytes; stall_cycles_ = cycles; }

  // Resolved bus while the host drives; a difference means the device drives too
  void check_bus(uint64_t t, bool oe_n, uint8_t resolved);

  // The link lost its clock: forget bytes in flight, both ways
  void link_reset(uint64_t t);

  StreamParser parser;

  // Every device byte in order, for the host program of a host session
  bool keep_device_bytes = false;
  std::deque<uint8_t> device_bytes;
  uint64_t last_device_byte = 0;
  int errors() const { return error_count_ + parser.errors(); }
  const std::vector<std::string>& messages() const { return messages_; }

  // Edges a request line may stay asserted after its flag went high (registered I/O)
  int flag_allowance = 3;

 private:
  void error(uint64_t t, const std::string& text);
  void update_outputs(uint64_t t);

  std::deque<uint8_t> tx_;
  uint64_t output_delay_ = kNever;
  uint64_t output_due_ = kNever;
  bool rxf_n_ = true;
  bool txe_n_ = true;
  uint8_t data_ = 0;
  bool previous_oe_n_ = true;
  int read_without_data_ = 0;
  int write_without_space_ = 0;
  uint64_t pause_until_ = 0;
  uint64_t hold_edges_ = 0;
  int stall_every_ = 0;
  int stall_cycles_ = 0;
  int stall_left_ = 0;
  uint64_t bytes_received_ = 0;
  uint64_t bytes_taken_ = 0;
  uint32_t random_ = 0x12345678u;
  int error_count_ = 0;
  std::vector<std::string> messages_;
};

}  // namespace tb
