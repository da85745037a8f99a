#pragma once

#include <array>
#include <cstdint>
#include <memory>

namespace shaper {

constexpr int kPorts = 4;

struct IngressWord {
  uint64_t data = 0;
  uint8_t count_m1 = 0;
  bool first = false;
  bool last = false;
  bool error = false;
  bool oversize = false;
};

struct TxWord {
  uint64_t data = 0;
  bool first = false;
};

struct CreditMessage {
  uint8_t epoch = 0;
  uint16_t received = 0;
  uint16_t freed = 0;
};

struct TraceRecord {
  uint32_t timestamp = 0;
  uint8_t port = 0;
  uint16_t queue = 0;
  uint16_t cell_index = 0;
  uint8_t count_m1 = 0;
  bool first = false;
  bool last = false;
  bool lost_before = false;
  uint32_t queue_tokens = 0;
  uint32_t class_tokens = 0;
  uint32_t port_tokens = 0;
  bool committed = false;
};

// inputs of shaper_core in one core cycle
struct CycleInputs {
  std::array<bool, kPorts> in_valid{};
  std::array<IngressWord, kPorts> in_word{};
  std::array<bool, kPorts> in_flush{};
  std::array<bool, kPorts> rx_tick{};
  std::array<bool, kPorts> tx_ready{};
  std::array<bool, kPorts> tx_flush{};
  std::array<bool, kPorts> cell_sent{};
  std::array<bool, kPorts> credit_valid{};
  std::array<CreditMessage, kPorts> credit_message{};
  std::array<bool, kPorts> credit_tick{};
  bool reg_valid = false;
  bool reg_write = false;
  uint16_t reg_address = 0;
  uint32_t reg_wdata = 0;
  bool trace_ready = true;
};

// outputs of shaper_core in the same cycle
struct CycleOutputs {
  std::array<bool, kPorts> in_ready{};
  std::array<bool, kPorts> rx_clock_lost{};
  std::array<bool, kPorts> tx_valid{};
  std::array<TxWord, kPorts> tx_word{};
  bool reg_ack = false;
  uint32_t reg_rdata = 0;
  bool reg_error = false;
  bool trace_valid = false;
  TraceRecord trace_record{};
  std::array<bool, kPorts> pause_request{};
  std::array<uint16_t, kPorts> pause_quanta{};
};

// cycle-exact model of shaper_core; step() takes the inputs of one cycle,
// returns the outputs of that cycle and advances to the next
class ShaperModel {
 public:
  ShaperModel();
  ~ShaperModel();
  void reset();
  CycleOutputs step(const CycleInputs& inputs);
  uint64_t cycle() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace shaper
