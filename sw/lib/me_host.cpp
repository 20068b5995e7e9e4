#include "me_host.h"

#include <algorithm>
#include <cstdio>
#include <sstream>

namespace mehost {

std::string hex(uint32_t value, int digits) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%0*X", digits, static_cast<unsigned>(value));
  return text;
}

// STREAM PARSER

void StreamParser::fail(uint64_t at, const std::string& what) {
  failed_ = true;
  std::ostringstream text;
  text << "device stream byte offset " << at << ": " << what;
  message_ = text.str();
}

void StreamParser::push(const uint8_t* data, size_t size) {
  for (size_t i = 0; i < size; ++i) {
    const uint8_t byte = data[i];
    const uint64_t at = offset_++;
    if (failed_) {
      ++dropped_bytes_;
      continue;
    }

    if (state_ == kType) {
      item_.clear();
      item_offset_ = at;
      if (byte == meproto::kTypeResponse) {
        state_ = kResponse;
        expected_ = meproto::kResponseBytes;
      } else if (byte == meproto::kTypeVector || byte == meproto::kTypeTrace) {
        state_ = kHead;
        expected_ = meproto::kPacketHeadBytes;
      } else {
        fail(at, "type byte " + hex(byte, 2) + " is no packet type");
        continue;
      }
    }
    item_.push_back(byte);
    if (item_.size() < expected_)
      continue;

    // ITEM COMPLETE
    if (state_ == kResponse) {
      if (item_[2] > 3) {
        fail(item_offset_ + 2, "response status byte " + hex(item_[2], 2) + " is no status");
        continue;
      }
      if (item_[3] != 0) {
        fail(item_offset_ + 3, "response byte 3 is " + hex(item_[3], 2) + ", not 0x00");
        continue;
      }
      Response response;
      response.tag = item_[1];
      response.status = item_[2];
      response.data = static_cast<uint32_t>(item_[4]) | static_cast<uint32_t>(item_[5]) << 8 |
                      static_cast<uint32_t>(item_[6]) << 16 | static_cast<uint32_t>(item_[7]) << 24;
      response.offset = item_offset_;
      responses.push_back(response);
      state_ = kType;
    } else if (state_ == kHead) {
      const size_t words = item_[2] | static_cast<size_t>(item_[3]) << 8;
      const bool vector = item_[0] == meproto::kTypeVector;
      if (item_[1] != 0) {
        fail(item_offset_ + 1, "packet byte 1 is " + hex(item_[1], 2) + ", not 0x00");
        continue;
      }
      if (vector ? (words < 1 || words > max_vector_words)
                 : (words != meproto::kTraceWords && words != 1)) {
        fail(item_offset_ + 2, std::string(vector ? "vector" : "trace") + " packet word count " +
                                   std::to_string(words) + " out of range");
        continue;
      }
      state_ = kBody;
      expected_ = meproto::packet_bytes(words);
    } else {
      DevicePacket packet;
      packet.type = item_[0];
      packet.offset = item_offset_;
      for (size_t p = meproto::kPacketHeadBytes; p + 3 < item_.size(); p += 4)
        packet.words.push_back(static_cast<uint32_t>(item_[p]) | static_cast<uint32_t>(item_[p + 1]) << 8 |
                               static_cast<uint32_t>(item_[p + 2]) << 16 |
                               static_cast<uint32_t>(item_[p + 3]) << 24);
      packets.push_back(std::move(packet));
      state_ = kType;
    }
  }
}

void StreamParser::resynchronize() {
  if (state_ != kType)
    dropped_bytes_ += item_.size();
  item_.clear();
  state_ = kType;
  failed_ = false;
  message_.clear();
  ++resynchronizations_;
}

std::string status_name(int status) {
  switch (status) {
    case meproto::kDone: return "done";
    case meproto::kInReset: return "in reset";
    case meproto::kNoRegister: return "no register";
    case meproto::kResetInFlight: return "reset in flight";
  }
  return "status " + std::to_string(status);
}

// STATUS DECODING

std::string bit_names(uint32_t value, const std::vector<Bit>& bits) {
  std::string text;
  for (const Bit& bit : bits)
    if ((value >> bit.position) & 1)
      text += (text.empty() ? "" : " ") + std::string(bit.name);
  return text.empty() ? "none" : text;
}

const std::vector<Bit>& reset_status_bits() {
  static const std::vector<Bit> bits = {
      {meproto::kCoreInReset, "core_in_reset"},
      {meproto::kSdramInReset, "sdram_in_reset"},
      {meproto::kVideoInReset, "video_in_reset"},
      {meproto::kMainPllLocked, "main_pll_locked"},
      {meproto::kVideoClockPresent, "video_clock_present"},
      {meproto::kUsbPllLocked, "usb_pll_locked"},
      {meproto::kMainPllUnlockSeen, "main_pll_unlock_seen"},
      {meproto::kVideoClockLossSeen, "video_clock_loss_seen"},
      {meproto::kCoreResetSeen, "core_reset_seen"},
      {meproto::kSdramResetSeen, "sdram_reset_seen"},
      {meproto::kUsbClockLossSeen, "usb_clock_loss_seen"},
  };
  return bits;
}

std::string decode_reset_status(uint32_t value) {
  std::ostringstream text;
  text << bit_names(value, reset_status_bits());
  text << " (main PLL " << (((value >> meproto::kMainPllLocked) & 1) ? "locked" : "NOT locked");
  text << ", USB PLL " << (((value >> meproto::kUsbPllLocked) & 1) ? "locked" : "NOT locked") << ")";
  return text.str();
}

std::string decode_stream_status(uint32_t value) {
  std::ostringstream text;
  text << "vector_packets=" << (value & 0xFFFF) << " bad_requests=" << ((value >> 16) & 0xFF)
       << " cut_packets=" << ((value >> 24) & 0xFF);
  return text.str();
}

std::string decode_sdram_phase(uint32_t value) {
  std::ostringstream text;
  text << "applied=" << static_cast<int>(static_cast<int8_t>(value & 0xFF))
       << " target=" << static_cast<int>(static_cast<int8_t>((value >> 8) & 0xFF))
       << " stepping=" << ((value >> 16) & 1);
  return text.str();
}

std::string decode_core_ctrl(uint32_t value) {
  return bit_names(value, {{0, "estimate_enable"}, {1, "force_single"}, {2, "freeze_ring"}});
}

std::string decode_core_status(uint32_t value) {
  std::ostringstream text;
  text << "seq=" << (value & 0xFF) << " parity=" << ((value >> 8) & 1) << " row=" << ((value >> 9) & 0x7F)
       << " gen=" << ((value >> 16) & 0xF) << " busy=" << ((value >> 20) & 1)
       << " ref1_valid=" << ((value >> 21) & 1) << " ref2_valid=" << ((value >> 22) & 1);
  return text.str();
}

std::string decode_block_cycles(uint32_t value) {
  std::ostringstream text;
  text << "block=" << (value & 0xFFFF) << " row=" << (value >> 16);
  return text.str();
}

FieldSlots field_slots(uint32_t value) {
  FieldSlots slots;
  slots.slot[0] = value & 7;
  slots.slot[1] = (value >> 4) & 7;
  slots.slot[2] = (value >> 8) & 7;
  slots.sequence = (value >> 16) & 0xFF;
  slots.previous_valid = (value >> 24) & 1;
  slots.before_previous_valid = (value >> 25) & 1;
  slots.estimated = (value >> 26) & 1;
  return slots;
}

std::string decode_field_slots(uint32_t value) {
  const FieldSlots slots = field_slots(value);
  std::ostringstream text;
  text << "slot_n=" << slots.slot[0] << " slot_n1=" << slots.slot[1] << " slot_n2=" << slots.slot[2]
       << " seq=" << slots.sequence << " n1_valid=" << slots.previous_valid
       << " n2_valid=" << slots.before_previous_valid << " estimated=" << slots.estimated;
  return text.str();
}

std::string decode_trace_status(uint32_t value) {
  std::ostringstream text;
  text << bit_names(value & 0xF, {{0, "armed"}, {1, "triggered"}, {2, "stopped"}, {3, "dump_running"}})
       << " trigger_index=" << ((value >> 4) & 0x1FF) << " entries=" << ((value >> 16) & 0x3FF);
  return text.str();
}

std::string decode_ring_status(uint32_t value) {
  std::ostringstream text;
  text << "rows_lost=" << (value & 0xFF) << " fifo_high_water=" << ((value >> 8) & 0xFF)
       << " late_refreshes=" << (value >> 16);
  return text.str();
}

std::string decode_cut_settings(uint32_t value) {
  std::ostringstream text;
  text << "enable=" << meproto::cut_enable(value) << " ratio=" << meproto::cut_ratio(value)
       << " fallback=" << meproto::cut_fallback(value) << " floor=" << meproto::cut_floor(value);
  return text.str();
}

// Cut, previous or base word; the last two have DECIDED clear
std::string decode_cut_word(uint32_t value) {
  std::ostringstream text;
  text << "decided=" << meproto::cut_decided(value) << " cut=" << meproto::cut_flagged(value)
       << " figure=" << meproto::cut_has_figure(value) << " value=" << meproto::cut_figure(value);
  return text.str();
}

// DEVICE

Device::Device(Transport& transport) : transport_(transport) {}

void Device::check_parser() {
  if (parser_.failed())
    throw Error(parser_.message());
}

void Device::sort_packets() {
  while (!parser_.packets.empty()) {
    DevicePacket& packet = parser_.packets.front();
    if (packet.type == meproto::kTypeVector) {
      vector_bytes_ += meproto::packet_bytes(packet.words.size());
      vectors.push_back(std::move(packet));
    } else {
      traces.push_back(std::move(packet));
    }
    parser_.packets.pop_front();
  }
  if (parser_.responses.size() > pending_.size()) {
    const Response& extra = parser_.responses[pending_.size()];
    throw Error("device stream byte offset " + std::to_string(extra.offset) + ": response with tag " +
                hex(extra.tag, 2) + " and no request outstanding");
  }
}

size_t Device::poll(double timeout) {
  uint8_t buffer[65536];
  // Only a full buffer is read again at once, because a steady vector stream
  // could otherwise keep the loop from ever returning to its caller
  size_t count = transport_.read(buffer, sizeof buffer, timeout);
  size_t total = count;
  parser_.push(buffer, count);
  check_parser();
  while (count == sizeof buffer) {
    count = transport_.read(buffer, sizeof buffer, 0.0);
    total += count;
    parser_.push(buffer, count);
    check_parser();
  }
  sort_packets();
  return total;
}

// A co-simulation whose testbench has stopped returns no byte at once and its
// clock stands still, so a wait bounded by transport time alone never ends.
// Each poll waits at least 1 ns, which the simulated clock can resolve.
size_t Device::poll_at_least(double timeout, const std::string& what) {
  constexpr int kStillLimit = 3;
  const double before = transport_.now();
  const size_t count = poll(std::max(timeout, 1e-9));
  if (count > 0 || transport_.now() > before) {
    still_polls_ = 0;
    return count;
  }
  if (++still_polls_ >= kStillLimit) {
    char seconds[32];
    std::snprintf(seconds, sizeof seconds, "%.6f", before);
    throw Stalled("transport " + transport_.name() + " no longer advances (its time stays at " + seconds +
                  " s and no byte arrives): no " + what);
  }
  return count;
}

void Device::wait_until(const std::function<bool()>& done, double timeout, const std::string& what,
                        double interval) {
  const double deadline = transport_.now() + timeout;
  while (!done()) {
    const double left = deadline - transport_.now();
    if (left <= 0) {
      char seconds[32];
      std::snprintf(seconds, sizeof seconds, "%g", timeout);
      throw Timeout("no " + what + " within " + seconds + " s");
    }
    poll_at_least(std::min(left, interval), what);
  }
}

void Device::sleep(double seconds) {
  const double deadline = transport_.now() + seconds;
  for (double left = seconds; left > 0; left = deadline - transport_.now())
    poll_at_least(left, "end of a wait of " + std::to_string(seconds) + " s");
}

double Device::round_trip(uint16_t address, uint32_t data, const char* name) {
  const double start = transport_.now();
  write_ok(address, data, name);
  return transport_.now() - start;
}

void Device::resynchronize() {
  pending_.clear();
  parser_.responses.clear();
  parser_.resynchronize();
}

Response Device::receive() {
  const Pending expected = pending_.front();
  std::string what = std::string("response to the ") + (expected.write ? "write of " : "read of ") +
                     hex(expected.address, 4) + " (tag " + hex(expected.tag, 2) + ")";
  wait_until([this] { return !parser_.responses.empty(); }, response_timeout, what);

  Response response = parser_.responses.front();
  parser_.responses.pop_front();
  pending_.pop_front();
  if (response.tag != expected.tag)
    throw Error("device stream byte offset " + std::to_string(response.offset) + ": response tag " +
                hex(response.tag, 2) + " where the " + what + " was due");
  return response;
}

Response Device::read(uint16_t address) {
  return run({{false, address, 0}}).front();
}

int Device::write(uint16_t address, uint32_t data) {
  return run({{true, address, data}}).front().status;
}

uint32_t Device::read_ok(uint16_t address, const char* name) {
  const Response response = read(address);
  if (response.status != meproto::kDone)
    throw RegisterError(std::string(name) + " read answered with status " + std::to_string(response.status) + " (" +
                status_name(response.status) + ")");
  return response.data;
}

void Device::write_ok(uint16_t address, uint32_t data, const char* name) {
  const int status = write(address, data);
  if (status != meproto::kDone)
    throw RegisterError(std::string(name) + " write answered with status " + std::to_string(status) + " (" +
                status_name(status) + ")");
}

std::vector<Response> Device::run(const std::vector<Access>& accesses, size_t window) {
  // Responses still owed by a batch that timed out are taken and dropped,
  // so that every later response meets its own request
  while (!pending_.empty()) {
    try {
      receive();
      ++late_responses_;
    } catch (const Timeout& timeout) {
      throw Error(std::string("link lost: ") + timeout.what());
    }
  }
  window = std::max<size_t>(window, 1);

  // Requests go out in groups so that one transport write carries many
  std::vector<Response> responses;
  responses.reserve(accesses.size());
  size_t sent = 0;
  while (responses.size() < accesses.size()) {
    std::vector<uint8_t> batch;
    while (sent < accesses.size() && pending_.size() < window) {
      const Access& access = accesses[sent++];
      uint8_t request[meproto::kRequestBytes];
      meproto::encode_request(request, access.write, next_tag_, access.address, access.data);
      pending_.push_back({next_tag_, access.write, access.address});
      ++next_tag_;
      batch.insert(batch.end(), request, request + sizeof request);
    }
    if (!batch.empty())
      transport_.write(batch.data(), batch.size());

    const size_t refill = std::max<size_t>(window / 2, 1);
    while (!pending_.empty() && (sent == accesses.size() || pending_.size() > window - refill))
      responses.push_back(receive());
  }
  return responses;
}

}  // namespace mehost
