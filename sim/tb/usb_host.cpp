#include "usb_host.h"

#include <cstdio>

#include "me_protocol.h"

namespace tb {

namespace {

constexpr size_t kMaxMessages = 40;

std::string at(uint64_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "t=%.4f us", t / 1e6);
  return text;
}

std::string hex(unsigned value, int digits) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%0*X", digits, value);
  return text;
}

}  // namespace

// STREAM PARSER
void StreamParser::error(uint64_t t, const std::string& text) {
  ++error_count_;
  if (messages_.size() < kMaxMessages)
    messages_.push_back(at(t) + " framing: " + text);
}

void StreamParser::push(uint8_t byte, uint64_t t) {
  ++bytes_;
  switch (state_) {
    case kType:
      type_ = byte;
      item_.clear();
      if (byte == meproto::kTypeResponse) {
        state_ = kResponse;
        expected_ = 7;
      } else if (byte == meproto::kTypeVector || byte == meproto::kTypeTrace) {
        state_ = kPacketHead;
        expected_ = 3;
        packet_ = DevicePacket();
        packet_.type = byte;
        packet_.first_byte = t;
      } else {
        error(t, "byte " + hex(byte, 2) + " where a packet type was due");
      }
      return;

    case kResponse:
      item_.push_back(byte);
      if (item_.size() < expected_)
        return;
      if (item_[2] != 0)
        error(t, "response byte 3 is " + hex(item_[2], 2));
      if (item_[1] > 3)
        error(t, "response status " + std::to_string(item_[1]));
      {
        Response response;
        response.tag = item_[0];
        response.status = item_[1];
        response.data = item_[3] | (item_[4] << 8) | (item_[5] << 16) | (static_cast<uint32_t>(item_[6]) << 24);
        response.time = t;
        responses.push_back(response);
      }
      state_ = kType;
      return;

    case kPacketHead:
      item_.push_back(byte);
      if (item_.size() < expected_)
        return;
      if (item_[0] != 0)
        error(t, "packet byte 1 is " + hex(item_[0], 2));
      expected_ = 4u * (item_[1] | (item_[2] << 8));
      if (expected_ == 0) {
        error(t, "packet of type " + hex(type_, 2) + " with word count 0");
        state_ = kType;
        return;
      }
      item_.clear();
      state_ = kPacketBody;
      return;

    case kPacketBody:
      item_.push_back(byte);
      if (item_.size() % 4 == 0) {
        size_t i = item_.size() - 4;
        packet_.words.push_back(item_[i] | (item_[i + 1] << 8) | (item_[i + 2] << 16) |
                                (static_cast<uint32_t>(item_[i + 3]) << 24));
      }
      if (item_.size() < expected_)
        return;
      packet_.last_byte = t;
      packets.push_back(packet_);
      state_ = kType;
      return;
  }
}

void StreamParser::resynchronize(uint64_t) {
  if (state_ != kType)
    ++dropped_;
  state_ = kType;
}

// HOST MODEL
UsbHost::UsbHost(double hz, uint64_t first_edge) : clock(hz, first_edge) {}

void UsbHost::error(uint64_t t, const std::string& text) {
  ++error_count_;
  if (messages_.size() < kMaxMessages)
    messages_.push_back(at(t) + " USB FIFO: " + text);
}

void UsbHost::rising_edge(uint64_t t, const UsbDevicePins& pins) {
  if (output_delay_ != kNever)
    output_due_ = t + output_delay_;
  if (!pins.reset_n) {
    previous_oe_n_ = pins.oe_n;
    return;
  }

  // host to device
  if (!pins.rd_n && !rxf_n_) {
    if (previous_oe_n_)
      error(t, "usb_rd_n read without usb_oe_n low the cycle before");
    tx_.pop_front();
    ++bytes_taken_;
  }
  if ((!pins.rd_n || !pins.oe_n) && rxf_n_) {
    if (++read_without_data_ == flag_allowance + 1)
      error(t, "usb_rd_n or usb_oe_n asserted " + std::to_string(read_without_data_) +
                   " edges after usb_rxf_n went high");
  } else {
    read_without_data_ = 0;
  }

  // device to host
  if (!pins.wr_n && !txe_n_) {
    if (!pins.oe_n)
      error(t, "usb_wr_n write while usb_oe_n is low");
    parser.push(pins.d, t);
    if (keep_device_bytes) {
      device_bytes.push_back(pins.d);
      last_device_byte = t;
    }
    ++bytes_received_;
    if (stall_every_ > 0 && stall_left_ == 0) {
      random_ = random_ * 1664525u + 1013904223u;
      if ((random_ >> 8) % static_cast<uint32_t>(stall_every_) == 0)
        stall_left_ = 1 + static_cast<int>((random_ >> 20) % static_cast<uint32_t>(stall_cycles_));
    }
  }
  if (!pins.wr_n && txe_n_) {
    if (++write_without_space_ == flag_allowance + 1)
      error(t, "usb_wr_n asserted " + std::to_string(write_without_space_) + " edges after usb_txe_n went high");
  } else {
    write_without_space_ = 0;
  }

  if (!pins.siwu_n)
    error(t, "usb_siwu_n driven low");
  previous_oe_n_ = pins.oe_n;
}

void UsbHost::falling_edge(uint64_t t) {
  if (output_delay_ == kNever)
    update_outputs(t);
}

void UsbHost::output_event(uint64_t t) {
  output_due_ = kNever;
  update_outputs(t);
}

void UsbHost::update_outputs(uint64_t t) {
  rxf_n_ = tx_.empty() || clock.edges() < hold_edges_;
  data_ = rxf_n_ ? 0 : tx_.front();
  bool stalled = false;
  if (stall_left_ > 0) {
    --stall_left_;
    stalled = true;
  }
  txe_n_ = paused(t) || stalled;
}

void UsbHost::check_bus(uint64_t t, bool oe_n, uint8_t resolved) {
  if (!oe_n && resolved != data_)
    error(t, "usb_d driven by the device while usb_oe_n is low");
}

void UsbHost::link_reset(uint64_t t) {
  parser.resynchronize(t);
  // The device lost the request it was reading, so the rest of it is dropped too
  size_t partial = bytes_taken_ % 8;
  for (size_t i = 0; partial != 0 && i < 8 - partial && !tx_.empty(); ++i) {
    tx_.pop_front();
    ++bytes_taken_;
  }
  rxf_n_ = true;
  txe_n_ = true;
  read_without_data_ = 0;
  write_without_space_ = 0;
}

}  // namespace tb
