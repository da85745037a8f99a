#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

// assumed data sheet figures of a 166 MHz part (speed grade -6), run at 10 ns
struct SdramTiming {
  double clock_ns = 10.0;
  double rcd_ns = 18.0;
  double rp_ns = 18.0;
  double ras_min_ns = 42.0;
  double ras_max_ns = 100000.0;
  double rc_ns = 60.0;
  double rfc_ns = 60.0;
  double rrd_ns = 12.0;
  int wr_clocks = 2;
  int mrd_clocks = 2;
  double power_up_ns = 200000.0;
  int init_refreshes = 2;
  double refresh_ns = 64.0e6 / 8192;
  int refresh_postpone = 8;
};

struct SdramPins {
  bool cke = false;
  bool cs_n = true;
  bool ras_n = true;
  bool cas_n = true;
  bool we_n = true;
  unsigned ba = 0;
  unsigned a = 0;
  unsigned dqm = 0xF;
  uint32_t dq_out = 0;
  bool dq_oe = false;
};

// 4 banks x 4,096 rows x 512 columns x 32 bits; word address {bank, row, column}
class SdramDevice {
 public:
  static constexpr unsigned BANKS = 4;
  static constexpr unsigned ROWS = 4096;
  static constexpr unsigned COLUMNS = 512;
  static constexpr uint32_t WORDS = BANKS * ROWS * COLUMNS;

  explicit SdramDevice(const SdramTiming& timing = SdramTiming());

  // one rising clock edge with the pins as the device samples them, giving
  // the word that the device drives for this edge
  void edge(const SdramPins& pins, uint32_t& dq, bool& driving);

  uint32_t peek(uint32_t address) const { return memory_[address % WORDS]; }
  bool initialized() const { return state_ == State::running; }
  uint64_t cycle() const { return cycle_; }

  std::vector<std::string> errors;
  uint64_t error_count = 0;
  uint64_t write_commands = 0;
  uint64_t read_commands = 0;
  uint64_t activates = 0;
  uint64_t refreshes = 0;
  uint64_t write_words = 0;
  uint64_t read_words = 0;
  uint64_t initializations = 0;

 private:
  enum class State { power_up, precharged, refreshed, running };

  struct Bank {
    bool active = false;
    unsigned row = 0;
    int64_t activated = -1000000;
    int64_t precharged = -1000000;
    int64_t last_write_data = -1000000;
    int64_t read_end = -1000000;
  };

  struct Burst {
    bool active = false;
    bool write = false;
    unsigned bank = 0;
    unsigned column = 0;
    int left = 0;
  };

  struct ReadWord {
    int64_t edge;
    uint32_t data;
  };

  void fail(const std::string& message);
  int64_t clocks(double ns) const;
  void command(const SdramPins& pins);
  void burst_step(const SdramPins& pins);
  uint32_t address(unsigned bank, unsigned row, unsigned column) const {
    return (bank << 21) | (row << 9) | column;
  }

  SdramTiming timing_;
  std::vector<uint32_t> memory_;
  Bank banks_[BANKS];
  Burst burst_;
  std::deque<ReadWord> read_queue_;
  State state_ = State::power_up;
  int64_t cycle_ = 0;
  int64_t power_up_start_ = -1;
  int64_t last_refresh_ = -1000000;
  int64_t last_mode_ = -1000000;
  int64_t last_activate_ = -1000000;
  int64_t last_drive_ = -10;
  bool refresh_reported_ = false;
  int64_t running_since_ = 0;
  uint64_t running_refreshes_ = 0;
  int init_refresh_count_ = 0;
  int cas_latency_ = 3;
  int burst_length_ = 4;
  bool cke_ = false;
};
