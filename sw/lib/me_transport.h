// Byte transport between the host library and the USB FIFO bridge.
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>

namespace mehost {

class Transport {
 public:
  virtual ~Transport() = default;

  virtual std::string name() const = 0;

  // Queues bytes toward the device and returns once all of them are taken by the transport
  virtual void write(const uint8_t* data, size_t size) = 0;

  // Waits up to timeout seconds for at least one byte and returns the count read, 0 on a time-out.
  // Time is wall time on the board and simulated time in co-simulation, where the design runs
  // only while the host waits here.
  virtual size_t read(uint8_t* data, size_t capacity, double timeout) = 0;

  // Seconds on the transport's own clock since it was opened
  virtual double now() const = 0;

  // Board controls of the co-simulation (testbench scenario commands); the board transport
  // returns false with a message, so a script that needs them fails plainly there
  virtual bool control(const std::string& command, std::string& message) {
    message = "'" + command + "' needs the co-simulation transport";
    return false;
  }
};

}  // namespace mehost
