#include "traffic.h"

#include <algorithm>

namespace shaper::traffic {

FrameSource::FrameSource(const config::Config& config, const config::Traffic& traffic, bool short_run)
    : traffic_(traffic), pcp_of_class_(config::kClasses, 0) {
  for (int c = 0; c < config::kClasses; ++c) {
    auto found = std::find(config.pcp_class.begin(), config.pcp_class.end(), c);
    pcp_of_class_[c] = found == config.pcp_class.end() ? 0 : static_cast<int>(found - config.pcp_class.begin());
  }
  period_ = (short_run ? traffic.short_period : traffic.period) * kUnitsPerCycle;
  for (const auto& size : traffic.sizes) total_weight_ += size.weight;
  random_state_ = 0x9E3779B97F4A7C15ull ^ (uint64_t{config.seed} << 8) ^ static_cast<uint64_t>(traffic.ingress);
  time_ = static_cast<double>(traffic.start * kUnitsPerCycle);
  generate();
}

uint32_t FrameSource::random() {
  random_state_ ^= random_state_ << 13;
  random_state_ ^= random_state_ >> 7;
  random_state_ ^= random_state_ << 17;
  return static_cast<uint32_t>(random_state_ >> 11);
}

void FrameSource::generate() {
  Frame frame;
  frame.ingress = traffic_.ingress;
  frame.serial = (static_cast<uint64_t>(traffic_.ingress) << 40) | count_;

  int pick = total_weight_ > 1 ? static_cast<int>(random() % static_cast<uint32_t>(total_weight_)) : 0;
  for (const auto& size : traffic_.sizes) {
    if (pick < size.weight) {
      frame.size = size.size;
      break;
    }
    pick -= size.weight;
  }
  const config::Flow& flow = traffic_.flows[flow_];
  flow_ = (flow_ + 1) % traffic_.flows.size();
  frame.class_id = flow.class_id;
  frame.dest = flow.dest;
  frame.pcp = pcp_of_class_[flow.class_id];

  if (traffic_.burst_frames > 0 && in_burst_ == traffic_.burst_frames) {
    ++burst_index_;
    in_burst_ = 0;
    time_ = static_cast<double>(traffic_.start * kUnitsPerCycle + static_cast<int64_t>(burst_index_) * period_);
  }
  frame.start = static_cast<int64_t>(time_);
  double wire = static_cast<double>((frame.size + kOverheadBytes) * kUnitsPerByte);
  time_ += traffic_.burst_frames > 0 ? wire : wire / traffic_.load;
  ++in_burst_;
  next_ = frame;
}

Frame FrameSource::take() {
  Frame frame = next_;
  ++count_;
  generate();
  return frame;
}

std::vector<uint8_t> frame_bytes(const Frame& frame) {
  std::vector<uint8_t> bytes(static_cast<size_t>(frame.size));
  uint8_t header[18] = {0x02, 0, 0, 0, 0, static_cast<uint8_t>(frame.dest),
                        0x02, 0, 0, 0, 1, static_cast<uint8_t>(frame.ingress),
                        0x81, 0x00,
                        static_cast<uint8_t>((frame.pcp << 5) | ((frame.dest >> 8) & 0x0F)),
                        static_cast<uint8_t>(frame.dest),
                        0x88, 0xB5};
  std::copy(header, header + 18, bytes.begin());
  for (int b = 0; b < 8; ++b) bytes[18 + b] = static_cast<uint8_t>(frame.serial >> (8 * b));
  uint64_t state = frame.serial * 0x2545F4914F6CDD1Dull + 1;
  for (size_t b = 26; b < bytes.size(); ++b) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    bytes[b] = static_cast<uint8_t>(state >> 24);
  }
  return bytes;
}

uint64_t frame_serial(const std::vector<uint8_t>& bytes) {
  uint64_t serial = 0;
  if (bytes.size() < 26) return ~uint64_t{0};
  for (int b = 0; b < 8; ++b) serial |= uint64_t{bytes[18 + b]} << (8 * b);
  return serial;
}

std::vector<std::vector<double>> offered_mbps(const config::Config& config, bool short_run) {
  std::vector<std::vector<double>> offered(config::kPorts, std::vector<double>(config::kQueues, 0.0));
  for (const auto& traffic : config.traffic) {
    double weight = 0;
    double mean = 0;
    for (const auto& size : traffic.sizes) {
      weight += size.weight;
      mean += size.weight * size.size;
    }
    mean /= weight;
    double frames_per_second = 0;
    if (traffic.burst_frames > 0) {
      int64_t period = short_run ? traffic.short_period : traffic.period;
      frames_per_second = traffic.burst_frames / (static_cast<double>(period) * 20e-9);
    } else {
      frames_per_second = traffic.load * 125e6 / (mean + kOverheadBytes);
    }
    double per_flow = frames_per_second * mean * 8 / 1e6 / static_cast<double>(traffic.flows.size());
    for (const auto& flow : traffic.flows) {
      offered[config.dest_port[flow.dest]][flow.class_id * config::kDests + flow.dest] += per_flow;
    }
  }
  return offered;
}

}  // namespace shaper::traffic
