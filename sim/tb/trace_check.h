#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "me_model.h"
#include "usb_host.h"

namespace tb {

// TRACE ENTRIES AND DUMPS
constexpr int kTraceDataWords = 7;
constexpr int kTraceEntries = 512;
using TraceData = std::array<uint32_t, kTraceDataWords>;

struct TraceEntry {
  int index = 0;
  uint32_t time = 0;
  uint32_t word1 = 0;
  TraceData data{};
  uint64_t arrival = 0;

  uint32_t events() const { return word1 & 0xFFFF; }
  int group() const { return (word1 >> 16) & 0xF; }
  bool trigger() const { return (word1 >> 20) & 1; }
  bool event_only() const { return (word1 >> 21) & 1; }
  uint32_t field(int low, int high) const;
};

struct TraceDump {
  int entries_announced = -1;
  std::vector<TraceEntry> entries;
  std::vector<size_t> packets;    // indices among the received device packets
  bool complete = false;          // ended with a packet whose bit 31 is set
  bool ended_early = false;       // closed by a one-word packet with bits 31 and 30
  bool dropped = false;           // abandoned by a USB reset
  bool cut = false;               // a packet before the closing one ends in zero words
  uint64_t first_byte = 0;
  uint64_t last_byte = 0;

  int trigger_index() const;      // -1 with no trigger entry
};

// Groups the trace packets of the device stream into dumps and checks their framing
class TraceAssembler {
 public:
  void packet(const DevicePacket& packet, size_t index);
  // A USB reset abandons the dump in progress, also one whose first packet was being received
  void link_reset(uint64_t t, bool inside_packet);

  std::vector<TraceDump> dumps;
  bool open() const { return open_; }
  size_t completed() const;
  int errors() const { return static_cast<int>(messages.size()); }
  std::vector<std::string> messages;

 private:
  void error(uint64_t t, const std::string& text);
  bool open_ = false;
};

// ARM SETTINGS
enum TraceMode { kImmediate = 0, kMatch = 1, kEvent = 2, kMatchOrEvent = 3 };

struct TraceArm {
  int group = 0;
  int mode = kImmediate;
  int pre = 0;
  int post = 0;
  int count = 0;
  uint32_t events = 0;
  bool changes = false;
  TraceData mask{};
  TraceData value{};
  uint64_t queued = 0;
  int request = -1;               // TRACE_CTRL write that arms
};

// MODEL RECORD OF ONE ESTIMATED FIELD
struct ModelField {
  int plan = 0;
  int seq = 0;
  int columns = 0;
  int rows = 0;
  bool reference1 = false;
  bool reference2 = false;
  std::vector<me::BlockTrace> blocks;
  std::vector<uint32_t> words;    // vector word of every block as sent
  uint64_t start = 0;
};

// What the host sent and received, for the host bridge group
struct HostHistory {
  std::vector<uint64_t> taken;    // time each request's last byte was read, in request order
  std::vector<uint32_t> address;
  std::vector<int> opcode;
  std::vector<uint64_t> responses;  // arrival time of each response
  uint64_t arm_low = 0, arm_high = 0;  // bounds of the arm's effect
  bool valid = false;
};

struct TraceRaster {
  int samples = 0;
  int active = 0;
  int lines = 0;
  int field_lines[2] = {0, 0};
  int field_blank[2] = {0, 0};
  int generation = -1;            // settings generation in force, -1 unknown
  bool held = false;              // the estimator may hold a field on the 1080i reset values
  bool ring_held = false;         // the ring writer may still hold a row of such a field
};

// Checks of one dump against its arm, the layouts of the specification and
// the model; every failure appends a message
struct TraceCheckInput {
  const TraceDump* dump = nullptr;
  TraceArm arm;
  const std::vector<ModelField>* model = nullptr;
  const HostHistory* host = nullptr;
  TraceRaster raster;
  const std::array<int, me::kSlots>* penalties = nullptr;  // as loaded by the host, for the engine groups
  bool coefficients_committed = false;
  int search_lines = 8;           // V, so candidates lie within 4V quarter frame lines
  double core_hz = 50e6;
};

std::vector<std::string> check_trace_dump(const TraceCheckInput& input);
std::string describe_entry(const TraceEntry& entry);

}  // namespace tb
