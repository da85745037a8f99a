#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "testbench.h"

namespace tb {

// PHY addresses of the four RGMII PHYs, as the board straps them
constexpr int kFirstPhyAddress = 1;
constexpr uint32_t kMdioCommand = 0x0280;
constexpr uint32_t kMdioStatus = 0x0284;

// a window around one domain reset, from the write that sets its bit to the answer of the release
struct ResetWindow {
  Time set_issued = 0;
  Time set_answered = kNever;
  Time release_issued = kNever;
  Time release_answered = kNever;
};

// the four management PHYs on the shared MDC and MDIO pins, and the checks of the station
class MdioBus {
 public:
  explicit MdioBus(Testbench& bench);
  ~MdioBus();
  Time next_time() const;
  void fire(Time now);
  // after every evaluation: returns true when the line seen by the design changed
  bool observe(Time now);
  bool event(Time at, const std::vector<std::string>& words);
  // step 0 set issued, 1 set answered, 2 release issued, 3 release answered
  void core_reset(int step, Time now);
  // runs once at the fall of MDC in bit `bit` of the next management frame, and
  // the core reset that it requests must stop MDC before the rise that ends the next bit
  void at_bit(int bit, std::function<void()> action);
  void evaluate();
  uint16_t phy_register(int address, int reg) const;
  bool idle() const { return !busy_ && queue_.empty(); }

 private:
  struct ManagementFrame {
    Time start = 0;
    Time end = 0;
    int op = 0;
    int phy = 0;
    int reg = 0;
    uint16_t data = 0;
    bool complete = false;
  };
  struct Command {
    std::string kind;
    int op = 0;
    int phy = 0;
    int reg = 0;
    uint16_t value = 0;
    int number = -1;
  };
  struct StandIn;

  void resolve(Time now);
  void pins(Time now, bool mdc, bool enable, bool out);
  void mdc_rise(Time now, bool line, bool station, bool enable);
  void mdc_fall(Time now);
  void station_bit(Time now, bool line, bool enable);
  void phy_bit(Time now, bool line);
  bool excused(Time from, Time to) const;
  bool in_reset(Time now) const;

  void run_next();
  void start_command(const Command& command);
  void poll(std::shared_ptr<Command> command, Time written, int polls);
  void finish_command(std::shared_ptr<Command> command, Time written, Time answered, uint32_t status, Time cleared);
  void check_frames(const Command& command, Time written, Time answered, Time cleared);
  void done();
  uint32_t command_word(const Command& command) const;

  Testbench& bench_;
  double delay_ns_;
  bool used_ = false;

  // the line
  bool mdc_ = false;
  bool enable_ = false;
  bool out_ = false;
  bool phy_drive_ = false;
  bool phy_value_ = true;
  bool line_ = true;
  Time last_station_change_ = 0;
  bool contention_reported_ = false;
  std::deque<std::tuple<Time, bool, bool>> phy_changes_;

  // clock
  Time last_rise_ = kNever;
  Time last_fall_ = kNever;
  uint64_t rises_ = 0;
  int bit_wanted_ = -1;
  std::vector<Command> waiting_release_;
  std::function<void()> at_bit_;
  uint64_t rises_at_request_ = 0;
  bool placed_reset_ = false;
  int phase_failures_ = 0;
  int timing_failures_ = 0;
  double least_setup_ns_ = 1e9;
  double least_hold_ns_ = 1e9;
  bool hold_pending_ = false;

  // station side of the frame
  int driven_ones_ = 0;
  int station_index_ = -1;
  bool released_part_ = false;
  bool check_release_ = false;
  bool station_turnaround_one_ = false;
  ManagementFrame current_;
  std::vector<ManagementFrame> frames_;
  int frame_failures_ = 0;
  void frame_fail(const std::string& text);

  // PHY side, strictly clause 22 and clocked by MDC alone
  int phy_ones_ = 0;
  int phy_index_ = -1;
  int phy_op_ = 0;
  int phy_address_ = 0;
  int phy_reg_ = 0;
  int phy_turnaround_ = 0;
  uint16_t phy_data_ = 0;
  uint16_t phy_read_value_ = 0;
  bool phy_answers_ = false;
  std::array<std::array<uint16_t, 32>, 4> registers_{};
  std::vector<std::string> phy_notes_;
  std::vector<std::string> cuts_;

  // core resets, and the rises of MDC after the latest one with the fall that ends them
  std::vector<ResetWindow> resets_;
  int settle_rises_ = -1;
  Time settle_fall_ = kNever;
  int settle_failures_ = 0;

  // host commands
  std::deque<Command> queue_;
  bool busy_ = false;
  bool command_cut_ = false;
  uint32_t last_command_ = 0;
  uint16_t last_read_ = 0;
  int commands_done_ = 0;
  int commands_issued_ = 0;

  // planted faults
  bool harness_fault(const std::string& kind, int command) const;
  int seen_status(int status, int command) const;
  bool drop_next_write_ = false;
  Time stuck_from_ = kNever;

  std::unique_ptr<StandIn> stand_in_;
};

// the PHY of one RGMII port as it receives the transmit side of its MAC
class RgmiiTransmitter {
 public:
  RgmiiTransmitter(Testbench& bench, int port);
  ~RgmiiTransmitter();
  Time next_time() const;
  void fire(Time now);
  void observe(Time now);
  void transmit_reset(int step, Time now);
  void evaluate();
  // runs once at the next PAUSE frame with quanta, given its start
  void at_next_pause(std::function<void(Time)> action) { at_next_pause_ = std::move(action); }
  uint64_t cut_frames() const { return cut_frames_; }
  uint64_t frames_started() const { return frames_started_; }
  Time last_start() const { return last_start_; }
  bool in_frame() const { return in_frame_; }
  // start of the first good PAUSE frame that starts and ends within the times, or kNever
  Time frame_within(Time from, Time to) const;
  int quanta() const;
  const std::vector<ResetWindow>& resets() const { return resets_; }

 private:
  struct StandIn;
  void pins(Time now, bool txc, bool control, unsigned data);
  void half_cycle(Time now, bool rising, bool control, unsigned data);
  void byte(Time now, bool enable, uint8_t value);
  void frame_end(Time now);
  bool reset_overlaps(Time from, Time to) const;

  Testbench& bench_;
  int port_;
  bool stand_in_used_ = false;
  std::unique_ptr<StandIn> stand_in_;

  // pins
  bool txc_ = false;
  bool control_ = false;
  unsigned data_ = 0;
  Time last_edge_ = kNever;
  Time last_rise_ = kNever;
  uint64_t edges_ = 0;
  double largest_skew_ps_ = 0;
  int clock_failures_ = 0;
  int skew_failures_ = 0;
  int idle_failures_ = 0;

  // bytes
  bool low_enable_ = false;
  unsigned low_nibble_ = 0;
  bool in_frame_ = false;
  std::vector<uint8_t> bytes_;
  Time frame_start_ = 0;
  int64_t gap_bytes_ = -1;

  // frames
  uint64_t frames_started_ = 0;
  uint64_t pause_frames_ = 0;
  uint64_t zero_frames_ = 0;
  uint64_t cut_frames_ = 0;
  int frame_failures_ = 0;
  void frame_fail(const std::string& text);
  Time last_start_ = 0;
  Time last_good_start_ = kNever;
  Time last_good_end_ = kNever;
  int last_good_quanta_ = -1;
  Time deadline_ = kNever;
  bool short_gap_ = false;
  bool frame_error_ = false;
  uint64_t started_at_release_ = 0;
  std::vector<Time> restart_delays_;
  bool set_before_reset_ = false;
  std::function<void(Time)> at_next_pause_;
  std::vector<ResetWindow> resets_;
  std::vector<Window> good_frames_;
};

}  // namespace tb
