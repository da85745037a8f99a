#pragma once

#include <cstdint>
#include <vector>

#include "config.h"

namespace shaper::traffic {

// time is counted in units of 1/3 ns, so that core cycles (60), byte times (24),
// link symbols (50) and credit clock cycles (40) are all whole numbers
constexpr int64_t kUnitsPerCycle = 60;
constexpr int64_t kUnitsPerByte = 24;
constexpr int64_t kUnitsPerSymbol = 50;
constexpr int64_t kUnitsPerSecond = 3'000'000'000;
constexpr int kPreambleBytes = 8;
constexpr int kOverheadBytes = 20;

struct Frame {
  uint64_t serial = 0;
  int ingress = 0;
  int size = 0;
  int class_id = 0;
  int dest = 0;
  int pcp = 0;
  int64_t start = 0;
};

// frames of one ingress port in arrival order; start is the time of the first preamble byte
class FrameSource {
 public:
  FrameSource(const config::Config& config, const config::Traffic& traffic, bool short_run);

  const Frame& peek() const { return next_; }
  Frame take();

 private:
  void generate();
  uint32_t random();

  config::Traffic traffic_;
  std::vector<int> pcp_of_class_;
  int64_t period_ = 0;
  uint64_t count_ = 0;
  uint64_t burst_index_ = 0;
  int in_burst_ = 0;
  double time_ = 0;
  size_t flow_ = 0;
  int total_weight_ = 0;
  uint64_t random_state_ = 0;
  Frame next_;
};

// every byte of a frame from destination address through FCS; the serial number
// sits in bytes 18 to 25, so a received frame names its own expected content
std::vector<uint8_t> frame_bytes(const Frame& frame);
uint64_t frame_serial(const std::vector<uint8_t>& bytes);

// expected offered payload rate in Mb/s of each (fabric port, queue) pair
std::vector<std::vector<double>> offered_mbps(const config::Config& config, bool short_run);

}  // namespace shaper::traffic
