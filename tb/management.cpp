#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <set>

#include "Vtb_top.h"
#include "phy_models.h"

namespace tb {
namespace {

constexpr Time kMdcHalf = 200 * kNanosecond;
constexpr Time kPhaseTolerance = kNanosecond;
constexpr Time kLeastSetup = 10 * kNanosecond;
constexpr Time kLeastHold = 10 * kNanosecond;
constexpr Time kPollInterval = 2 * kMicrosecond;
constexpr Time kStandInStep = 5 * kNanosecond;
constexpr int kRiseStep = 40;
// the specification's rises of MDC with MDIO released before the first frame after a core reset
constexpr int kSettleRises = 32;
// receive resets placed at PAUSE frames until one spans the next frame
constexpr int kReceiveResetTries = 4;

std::string nanoseconds(Time value) { return std::to_string(value / kNanosecond) + " ns"; }

std::string at_time(Time value) {
  char text[40];
  std::snprintf(text, sizeof text, "%.3f us", double(value) / double(kMicrosecond));
  return text;
}

bool parse_integer(const std::string& text, long& value) {
  try {
    size_t used = 0;
    value = std::stol(text, &used, 0);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

bool parse_fault(const std::string& word, const std::set<std::string>& kinds, StandInFault& fault) {
  size_t at = word.find('@');
  fault.kind = word.substr(0, at);
  long frame = 0;
  if (at != std::string::npos && !parse_integer(word.substr(at + 1), frame)) return false;
  fault.frame = int(frame);
  return kinds.count(fault.kind) > 0;
}

const std::set<std::string> kMdioFaults = {"mdc_high_short", "mdc_period_long", "setup", "hold", "start",
                                           "preamble", "turnaround", "drive_read", "no_release", "sample_late",
                                           "operation", "release"};
const std::set<std::string> kRgmiiFaults = {"fcs", "preamble", "type", "destination", "source", "opcode",
                                            "padding", "length", "gap", "late", "no_release", "skew",
                                            "tx_er", "idle", "txc", "txc_late", "quanta"};

const std::set<std::string> kHarnessFaults = {"mdio_read_data", "mdio_status_busy", "mdio_status_idle",
                                              "mdio_command_read", "mdio_error_answer", "mdio_phy_write",
                                              "mdio_reset_early", "mdc_stuck"};

bool present(int address) { return address >= kFirstPhyAddress && address < kFirstPhyAddress + 4; }

}  // namespace

bool load_board_line(const std::vector<std::string>& words, BoardSettings& board, bool& ok, std::string& error) {
  const std::string& key = words[0];
  std::vector<long> numbers;
  for (size_t i = 1; i < words.size(); ++i) {
    long value = 0;
    numbers.push_back(parse_integer(words[i], value) ? value : -1);
  }
  auto port = [&](size_t i) { return i < numbers.size() && numbers[i] >= 0 && numbers[i] < kPorts; };

  if (key == "pause") {
    ok = words.size() == 4 && port(0) && numbers[1] >= 0 && numbers[1] < 4096 && numbers[2] >= 0 &&
         numbers[2] <= 0xFFFF;
    if (!ok) {
      error = "a pause line gives the port, a threshold of 0 to 4,095 cells and the quanta";
      return true;
    }
    PauseSetting& pause = board.pause[size_t(numbers[0])];
    pause.enabled = true;
    pause.threshold = int(numbers[1]);
    pause.quanta = int(numbers[2]);
  } else if (key == "mdio_delay") {
    ok = words.size() == 2 && numbers[0] >= 0 && numbers[0] <= 300;
    if (!ok) error = "the PHY output delay lies between 0 and 300 ns";
    else board.mdio_delay_ns = double(numbers[0]);
  } else if (key == "mdio_stand_in") {
    board.mdio_stand_in = true;
    for (size_t i = 1; i < words.size() && ok; ++i) {
      StandInFault fault;
      ok = parse_fault(words[i], kMdioFaults, fault);
      if (ok) board.mdio_faults.push_back(fault);
      else error = "unknown stand-in station fault " + words[i];
    }
  } else if (key == "rgmii_stand_in") {
    ok = port(0);
    if (!ok) error = "rgmii_stand_in needs a port";
    for (size_t i = 2; i < words.size() && ok; ++i) {
      StandInFault fault;
      ok = parse_fault(words[i], kRgmiiFaults, fault);
      if (ok) board.rgmii_faults[size_t(numbers[0])].push_back(fault);
      else error = "unknown stand-in transmitter fault " + words[i];
    }
    if (ok) board.rgmii_stand_in[size_t(numbers[0])] = true;
  } else if (key == "expect" && words.size() >= 2 && words[1] == "pause_frames") {
    ok = words.size() == 5 && port(1) && numbers[2] >= 0 && numbers[3] >= numbers[2];
    if (!ok) error = "expect pause_frames <port> <min> <max>";
    else {
      board.pause_frames_min[size_t(numbers[1])] = int(numbers[2]);
      board.pause_frames_max[size_t(numbers[1])] = int(numbers[3]);
    }
  } else if (key == "expect" && words.size() >= 2 && words[1] == "pause_cuts") {
    ok = words.size() == 4 && port(1) && numbers[2] >= 1;
    if (!ok) error = "expect pause_cuts <port> <count>";
    else board.pause_cuts[size_t(numbers[1])] = int(numbers[2]);
  } else if (key == "expect" && words.size() >= 2 && words[1] == "mdio_cuts") {
    ok = words.size() == 3 && numbers[1] >= 1;
    if (!ok) error = "expect mdio_cuts <count>";
    else board.mdio_cuts = int(numbers[1]);
  } else if (key == "expect" && words.size() >= 2 && words[1] == "pause_quiet") {
    double from = 0;
    double to = 0;
    ok = words.size() == 5 && port(1);
    try {
      if (ok) from = std::stod(words[3]), to = std::stod(words[4]);
    } catch (...) {
      ok = false;
    }
    ok = ok && to > from;
    if (!ok) error = "expect pause_quiet <port> <from us> <to us>";
    else board.pause_quiet.push_back({int(numbers[1]), from, to});
  } else if (key == "fault" && words.size() >= 2 && kHarnessFaults.count(words[1])) {
    long command = -1;
    ok = words.size() == 2 || (words.size() == 3 && parse_integer(words[2], command) && command >= 0);
    if (!ok) error = "fault " + words[1] + " takes the number of a management command";
    else board.faults.push_back({words[1], int(command)});
  } else {
    return false;
  }
  return true;
}

// stand-in station

// The stand-in replaces the design at the MDIO checks and runs a fixed script of
// frames with the faults of the case, so that each check is seen to fail.
struct MdioBus::StandIn {
  struct Period {
    bool enable = false;
    bool value = true;
    int frame = -1;
    int bit = -1;
    int rise = kRiseStep;
    int early_fall = -1;
    int change = 0;
    // a change to the next period's bit inside this one
    int next_change = -1;
  };

  MdioBus& bus;
  std::vector<Command> script;
  std::vector<Period> periods;
  std::set<int> spoiled;
  std::set<int> late;
  size_t period = 0;
  int step = 0;
  Time next = 20 * kMicrosecond;
  bool mdc = false;
  bool enable = false;
  bool out = true;
  uint16_t captured = 0;
  int frames_read = 0;

  explicit StandIn(MdioBus& owner) : bus(owner) {
    script = {{"write", 1, 1, 4, 0x1234}, {"read", 2, 1, 4, 0},     {"read", 2, 4, 2, 0},
              {"read", 2, 9, 1, 0},       {"write", 1, 3, 31, 0xBEEF}, {"read", 2, 3, 31, 0},
              {"write", 1, 2, 0, 0x8000}, {"read", 2, 2, 0, 0}};
    for (size_t f = 0; f < script.size(); ++f) {
      for (int idle = 0; idle < 8; ++idle) periods.push_back({});
      uint64_t bits = ~uint64_t(0) << 32;
      uint64_t fields = uint64_t(1) << 30 | uint64_t(script[f].op) << 28 | uint64_t(script[f].phy) << 23 |
                        uint64_t(script[f].reg) << 18 | (script[f].op == 1 ? uint64_t(2) << 16 | script[f].value : 0);
      bits = (bits | fields) & ~(uint64_t(1) << 31);
      for (int bit = 0; bit < 64; ++bit) {
        Period entry;
        entry.frame = int(f);
        entry.bit = bit;
        entry.enable = !(script[f].op == 2 && bit >= 46);
        entry.value = entry.enable ? (bits >> (63 - bit) & 1) : true;
        periods.push_back(entry);
      }
    }
    for (int idle = 0; idle < 8; ++idle) periods.push_back({});
    for (const StandInFault& fault : bus.bench_.definition.board.mdio_faults) place(fault);
  }

  size_t index(int frame, int bit) const { return size_t(frame) * 72 + 8 + size_t(bit); }

  void place(const StandInFault& fault) {
    if (fault.frame < 0 || size_t(fault.frame) >= script.size()) {
      bus.bench_.fail("stand-in station fault " + fault.kind + " on frame " + std::to_string(fault.frame) +
                      ", which the script does not have");
      return;
    }
    Period& bit10 = periods[index(fault.frame, 10)];
    if (fault.kind == "mdc_high_short") {
      bit10.early_fall = kRiseStep + 36;
    } else if (fault.kind == "mdc_period_long") {
      bit10.rise = kRiseStep + 4;
    } else if (fault.kind == "setup") {
      periods[index(fault.frame, 34)].change = kRiseStep - 1;
    } else if (fault.kind == "hold") {
      periods[index(fault.frame, 33)].next_change = kRiseStep + 1;
    } else if (fault.kind == "start") {
      periods[index(fault.frame, 33)].value = false;
      spoiled.insert(fault.frame);
    } else if (fault.kind == "preamble") {
      periods[index(fault.frame, 0)].enable = false;
    } else if (fault.kind == "turnaround") {
      periods[index(fault.frame, 47)].value = true;
    } else if (fault.kind == "operation") {
      periods[index(fault.frame, 34)].value = true;
      periods[index(fault.frame, 35)].value = true;
    } else if (fault.kind == "release") {
      periods[index(fault.frame, 40)].enable = false;
    } else if (fault.kind == "drive_read") {
      Period& entry = periods[index(fault.frame, 50)];
      entry.enable = true;
      entry.value = true;
      spoiled.insert(fault.frame);
    } else if (fault.kind == "sample_late") {
      late.insert(fault.frame);
    } else if (fault.kind == "no_release") {
      Period& entry = periods[index(fault.frame, 63) + 1];
      entry.enable = true;
      entry.value = true;
    }
    if ((fault.kind == "setup" || fault.kind == "hold" || fault.kind == "turnaround" || fault.kind == "no_release" ||
         fault.kind == "operation" || fault.kind == "release") &&
        script[size_t(fault.frame)].op != 1)
      bus.bench_.fail("stand-in station fault " + fault.kind + " needs a write frame");
  }

  bool finished() const { return period >= periods.size(); }

  void fire(Time now) {
    const Period& current = periods[period];
    int length = current.rise + kRiseStep;
    if (step == 0) mdc = false;
    if (step == current.change) {
      enable = current.enable;
      out = current.value;
    }
    if (step == current.next_change && period + 1 < periods.size()) {
      enable = periods[period + 1].enable;
      out = periods[period + 1].value;
    }
    // the station samples one core cycle before the rising edge, or 180 ns after it to spoil a read
    int sample_step = late.count(current.frame) ? current.rise + 36 : current.rise - 4;
    if (step == sample_step) sample();
    if (step == current.rise) mdc = true;
    if (step == current.early_fall) mdc = false;
    bus.pins(now, mdc, enable, out);
    bus.resolve(now);
    if (++step >= length) {
      step = 0;
      ++period;
    }
    next = finished() ? kNever : now + kStandInStep;
  }

  // read data as the station takes it, against the PHY's register file
  void sample() {
    const Period& current = periods[period];
    if (current.frame < 0) return;
    const Command& command = script[size_t(current.frame)];
    if (command.op != 2 || current.bit < 48) return;
    captured = uint16_t(captured << 1 | (bus.line_ ? 1 : 0));
    if (current.bit != 63) return;
    ++frames_read;
    if (spoiled.count(current.frame)) return;
    uint16_t expected = present(command.phy) ? bus.phy_register(command.phy, command.reg) : 0xFFFF;
    if (captured != expected)
      bus.bench_.fail("the stand-in station read " + hex(captured) + " from PHY " + std::to_string(command.phy) +
                      " register " + std::to_string(command.reg) + ", the PHY holds " + hex(expected));
  }
};

// the bus

MdioBus::MdioBus(Testbench& bench) : bench_(bench), delay_ns_(bench.definition.board.mdio_delay_ns) {
  for (int a = 0; a < 4; ++a)
    for (int r = 0; r < 32; ++r) registers_[size_t(a)][size_t(r)] = uint16_t(0x1111 * (a + 1) ^ (0x0103 * r));
  registers_[0][2] = 0x0141;
  for (const auto& words : bench.definition.events)
    if (words.size() > 2 && words[2].rfind("mdio_", 0) == 0) used_ = true;
  if (bench.definition.board.mdio_stand_in) {
    stand_in_.reset(new StandIn(*this));
    used_ = true;
  }
}

MdioBus::~MdioBus() = default;

bool MdioBus::harness_fault(const std::string& kind, int command) const {
  for (const StandInFault& fault : bench_.definition.board.faults)
    if (fault.kind == kind && (fault.frame < 0 || fault.frame == command)) return true;
  return false;
}

// an error answer seen as a good one
int MdioBus::seen_status(int status, int command) const {
  return harness_fault("mdio_error_answer", command) && status == 1 ? 0 : status;
}

uint16_t MdioBus::phy_register(int address, int reg) const {
  return registers_[size_t(address - kFirstPhyAddress)][size_t(reg)];
}

Time MdioBus::next_time() const {
  Time next = phy_changes_.empty() ? kNever : std::get<0>(phy_changes_.front());
  if (stand_in_) next = std::min(next, stand_in_->next);
  return next;
}

void MdioBus::fire(Time now) {
  while (!phy_changes_.empty() && std::get<0>(phy_changes_.front()) <= now) {
    bool drive = std::get<1>(phy_changes_.front());
    if (drive != phy_drive_ && std::getenv("TB_DEBUG"))
      std::printf("  mdio PHY %s the line at %s\n", drive ? "drives" : "releases", at_time(now).c_str());
    phy_drive_ = drive;
    phy_value_ = std::get<2>(phy_changes_.front());
    phy_changes_.pop_front();
  }
  if (stand_in_ && stand_in_->next == now) stand_in_->fire(now);
  resolve(now);
}

// the board pulls the line up, and a fight is resolved to zero
void MdioBus::resolve(Time now) {
  bool value = enable_ ? out_ : (phy_drive_ ? phy_value_ : true);
  if (enable_ && phy_drive_) {
    value = out_ && phy_value_;
    if (!contention_reported_)
      bench_.fail("the station drives MDIO against the PHY at " + at_time(now) + " (station " +
                  std::to_string(out_) + ", PHY " + std::to_string(phy_value_) + ")");
    contention_reported_ = true;
  }
  line_ = value;
  bench_.top->mdio = value;
}

bool MdioBus::observe(Time now) {
  if (stand_in_) return false;
  Vtb_top* top = bench_.top;
  bool mdc = top->mdc & 1;
  bool enable = top->mdio__en & 1;
  bool out = top->mdio__out & 1;
  if (mdc != mdc_ || enable != enable_ || (enable && out != out_)) pins(now, mdc, enable, out);
  bool before = top->mdio & 1;
  resolve(now);
  return before != line_;
}

bool MdioBus::excused(Time from, Time to) const {
  for (const ResetWindow& window : resets_) {
    Time end = window.release_answered == kNever ? kNever : window.release_answered + kMicrosecond;
    if (from <= end && to >= window.set_issued) return true;
  }
  return false;
}

bool MdioBus::in_reset(Time now) const {
  for (const ResetWindow& window : resets_)
    if (now >= window.set_answered && now <= window.release_issued) return true;
  return false;
}

void MdioBus::frame_fail(const std::string& text) {
  Time now = bench_.now();
  if (excused(now - 2 * kMdcHalf, now)) return;
  if (++frame_failures_ <= 16) bench_.fail(text + " at " + at_time(now));
}

void MdioBus::pins(Time now, bool mdc, bool enable, bool out) {
  bool line = line_;
  bool driving = enable_;
  // the station's frame is decoded from what it drives, so a fight shows only as the fight
  bool station = driving ? out_ : line_;
  if (now >= stuck_from_) mdc = mdc_;
  if (mdc != mdc_) {
    mdc_ = mdc;
    if (mdc) mdc_rise(now, line, station, driving);
    else mdc_fall(now);
  }
  if (enable != enable_ || (enable && out != out_)) {
    if (hold_pending_) {
      Time hold = now - last_rise_;
      least_hold_ns_ = std::min(least_hold_ns_, double(hold) / kNanosecond);
      if (hold < kLeastHold && ++timing_failures_ <= 4)
        bench_.fail("MDIO changed " + nanoseconds(hold) + " after the rise of MDC at " + at_time(last_rise_) +
                    ", a hold of at least 10 ns expected");
      hold_pending_ = false;
    }
    if (enable && !enable_ && settle_rises_ >= 0 && settle_rises_ < kSettleRises && !in_reset(now) &&
        ++settle_failures_ <= 4)
      bench_.fail("the station drives MDIO at " + at_time(now) + " after " + std::to_string(settle_rises_) +
                  " rises of MDC since a core reset, " + std::to_string(kSettleRises) + " expected first");
    last_station_change_ = now;
    enable_ = enable;
    out_ = out;
    if (!enable) contention_reported_ = false;
  }
  if (released_part_ && enable_) {
    frame_fail("the station drives MDIO in the turnaround or data of a read");
    released_part_ = false;
  }
  if (in_reset(now) && (mdc_ || enable_) && ++phase_failures_ <= 4)
    bench_.fail(std::string(mdc_ ? "MDC is high" : "MDIO is driven") + " during a core reset at " + at_time(now));
}

void MdioBus::mdc_rise(Time now, bool line, bool station, bool driving) {
  auto phase = [&](Time length, Time expected, Time since, const char* what) {
    Time difference = length > expected ? length - expected : expected - length;
    if (difference > kPhaseTolerance && !excused(since, now) && ++phase_failures_ <= 4)
      bench_.fail(std::string(what) + nanoseconds(length) + " at " + at_time(now) + ", " + nanoseconds(expected) +
                  " expected");
  };
  if (last_fall_ != kNever && last_rise_ != kNever) phase(now - last_fall_, kMdcHalf, last_fall_, "MDC low for ");
  if (last_rise_ != kNever) phase(now - last_rise_, 2 * kMdcHalf, last_rise_, "MDC period of ");
  if (driving) {
    Time setup = now - last_station_change_;
    least_setup_ns_ = std::min(least_setup_ns_, double(setup) / kNanosecond);
    if (setup < kLeastSetup && ++timing_failures_ <= 4)
      bench_.fail("MDIO changed " + nanoseconds(setup) + " before the rise of MDC at " + at_time(now) +
                  ", a setup of at least 10 ns expected");
  }
  hold_pending_ = driving;
  last_rise_ = now;
  ++rises_;
  if (settle_rises_ >= 0 && settle_rises_ < kSettleRises) ++settle_rises_;
  station_bit(now, station, driving);
  phy_bit(now, line);
}

void MdioBus::mdc_fall(Time now) {
  if (last_rise_ != kNever) {
    Time high = now - last_rise_;
    Time difference = high > kMdcHalf ? high - kMdcHalf : kMdcHalf - high;
    if (difference > kPhaseTolerance && !excused(last_rise_, now) && ++phase_failures_ <= 4)
      bench_.fail("MDC high for " + nanoseconds(high) + " at " + at_time(now) + ", 200 ns expected");
  }
  last_fall_ = now;
  if (settle_rises_ == kSettleRises && settle_fall_ == kNever) settle_fall_ = now;
  if (station_index_ == 46 && current_.op == 2) released_part_ = true;
  if (station_index_ < 0) released_part_ = false;
  if (at_bit_ && station_index_ == bit_wanted_ && current_.start != kNever) {
    bench_.schedule(now, [action = std::move(at_bit_)](Time) { action(); });
    at_bit_ = nullptr;
    placed_reset_ = true;
  }
}

void MdioBus::at_bit(int bit, std::function<void()> action) {
  bit_wanted_ = bit;
  at_bit_ = std::move(action);
}

// the frame as the station sends it
void MdioBus::station_bit(Time now, bool line, bool driving) {
  if (check_release_) {
    check_release_ = false;
    if (driving) frame_fail("the station still drives MDIO in the period after bit 63 of a frame");
  }
  if (station_index_ < 0) {
    if (!driving) {
      if (driven_ones_ > 0)
        frame_fail("the station drove " + std::to_string(driven_ones_) + " ones and released MDIO without a start");
      driven_ones_ = 0;
      return;
    }
    if (driven_ones_ == 0) current_ = ManagementFrame{last_fall_};
    if (line) {
      ++driven_ones_;
      return;
    }
    if (driven_ones_ != 32) frame_fail("a preamble of " + std::to_string(driven_ones_) + " driven ones, 32 expected");
    driven_ones_ = 0;
    station_index_ = 33;
    if (excused(current_.start, now)) current_.start = kNever;
    return;
  }

  int k = station_index_;
  bool released = current_.op == 2 && k >= 46;
  if (!released && !driving) frame_fail("the station released MDIO in bit " + std::to_string(k) + " of a frame");
  if (released && driving) frame_fail("the station drives MDIO in bit " + std::to_string(k) + " of a read");
  int bit = line ? 1 : 0;
  if (k == 33 && !bit) frame_fail("start bits 0, 0, 0 and 1 expected");
  if (k == 34 || k == 35) current_.op = current_.op << 1 | bit;
  if (k == 35 && current_.op != 1 && current_.op != 2)
    frame_fail("operation bits " + std::to_string(current_.op >> 1) + ", " + std::to_string(current_.op & 1));
  if (k >= 36 && k <= 40) current_.phy = current_.phy << 1 | bit;
  if (k >= 41 && k <= 45) current_.reg = current_.reg << 1 | bit;
  if (k == 47 && current_.op == 1 && (line || !station_turnaround_one_))
    frame_fail("write turnaround bits " + std::to_string(station_turnaround_one_) + ", " + std::to_string(bit) +
               ", 1 and 0 expected");
  if (k == 46) station_turnaround_one_ = line;
  if (k >= 48) current_.data = uint16_t(current_.data << 1 | bit);
  if (k == 63) {
    current_.end = now + kMdcHalf;
    current_.complete = current_.start != kNever;
    frames_.push_back(current_);
    if (std::getenv("TB_DEBUG"))
      std::printf("  mdio frame from %s to %s: operation %d, PHY %d, register %d, data %04x%s\n",
                  current_.start == kNever ? "-" : at_time(current_.start).c_str(), at_time(current_.end).c_str(),
                  current_.op, current_.phy, current_.reg, current_.data, current_.complete ? "" : ", excused");
    station_index_ = -1;
    check_release_ = true;
    return;
  }
  ++station_index_;
}

// the PHYs see only MDC and MDIO, so a frame cut by a reset goes on with the idle line
void MdioBus::phy_bit(Time now, bool line) {
  int bit = line ? 1 : 0;
  Time delay = Time(delay_ns_ * double(kNanosecond));
  if (phy_index_ < 0) {
    if (bit) {
      ++phy_ones_;
      return;
    }
    if (phy_ones_ >= 32) {
      phy_index_ = 33;
      phy_op_ = phy_address_ = phy_reg_ = phy_turnaround_ = 0;
      phy_data_ = 0;
      phy_answers_ = false;
    }
    phy_ones_ = 0;
    return;
  }
  int k = phy_index_;
  if (k == 33 && !bit) {
    phy_index_ = -1;
    phy_ones_ = 0;
    return;
  }
  if (k == 34 || k == 35) phy_op_ = phy_op_ << 1 | bit;
  if (k >= 36 && k <= 40) phy_address_ = phy_address_ << 1 | bit;
  if (k >= 41 && k <= 45) phy_reg_ = phy_reg_ << 1 | bit;
  if (k == 45) {
    phy_answers_ = phy_op_ == 2 && present(phy_address_);
    if (phy_answers_) phy_read_value_ = phy_register(phy_address_, phy_reg_);
  }
  if (k == 46 || k == 47) phy_turnaround_ = phy_turnaround_ << 1 | bit;
  if (k >= 48) phy_data_ = uint16_t(phy_data_ << 1 | bit);
  if (phy_answers_ && k == 46) phy_changes_.push_back({now + delay, true, false});
  if (phy_answers_ && k >= 47 && k <= 62) phy_changes_.push_back({now + delay, true, (phy_read_value_ >> (62 - k)) & 1});
  if (phy_answers_ && k == 63) phy_changes_.push_back({now + delay, false, true});
  if (k < 63) {
    ++phy_index_;
    return;
  }
  if (phy_op_ == 1 && present(phy_address_)) {
    if (phy_turnaround_ == 2) {
      if (!drop_next_write_) registers_[size_t(phy_address_ - kFirstPhyAddress)][size_t(phy_reg_)] = phy_data_;
      drop_next_write_ = false;
    } else if (phy_notes_.size() < 8) {
      phy_notes_.push_back("PHY " + std::to_string(phy_address_) + " ignored a write of register " +
                           std::to_string(phy_reg_) + " with turnaround bits " + std::to_string(phy_turnaround_ >> 1) +
                           ", " + std::to_string(phy_turnaround_ & 1) + " at " + at_time(now));
    }
  }
  phy_index_ = -1;
  phy_ones_ = 0;
}

// core resets

// The reset takes effect between the issue and the answer of its write, so a frame
// is abandoned at both, and whatever the station sent in between is not decoded.
void MdioBus::core_reset(int step, Time now) {
  if (step <= 1) {
    if (step == 0 && station_index_ >= 0 && current_.start != kNever)
      cuts_.push_back("a core reset requested in bit " + std::to_string(station_index_) + " of a " +
                      (current_.op == 2 ? "read" : current_.op == 1 ? "write" : "management") + " frame at " +
                      at_time(now));
    // what the station sends between the two steps is not decoded
    if (station_index_ >= 0 && step == 0) frames_.push_back(current_);
    station_index_ = -1;
    driven_ones_ = 0;
    released_part_ = false;
    check_release_ = false;
  }
  if (step == 0) {
    rises_at_request_ = rises_;
    resets_.push_back({now});
    if (harness_fault("mdio_reset_early", -1)) resets_.back().set_answered = now;
    if (busy_) command_cut_ = true;
    return;
  }
  if (resets_.empty()) return;
  ResetWindow& window = resets_.back();
  if (step == 1) {
    window.set_answered = now;
    if (placed_reset_ && rises_ - rises_at_request_ != 1)
      bench_.fail("the core reset requested at the fall of MDC in bit " + std::to_string(bit_wanted_) + " let MDC rise " +
                  std::to_string(rises_ - rises_at_request_) + " times before its write was answered, once expected");
    placed_reset_ = false;
    settle_rises_ = 0;
    settle_fall_ = kNever;
    last_command_ = 0;
    last_read_ = 0;
    if (!stand_in_ && (mdc_ || enable_))
      bench_.fail(std::string(mdc_ ? "MDC is high" : "MDIO is driven") + " when the core reset write is answered at " +
                  at_time(now));
  } else if (step == 2) {
    window.release_issued = now;
    // commands that wait for the release are issued back to back with it
    for (const Command& command : waiting_release_)
      bench_.schedule(now + 10 * kNanosecond, [this, command](Time) {
        queue_.push_back(command);
        if (!busy_) run_next();
      });
    waiting_release_.clear();
  } else {
    window.release_answered = now;
  }
}

// host commands

uint32_t MdioBus::command_word(const Command& command) const {
  return uint32_t(command.op & 3) << 26 | uint32_t(command.phy & 31) << 21 | uint32_t(command.reg & 31) << 16 |
         command.value;
}

bool MdioBus::event(Time at, const std::vector<std::string>& words) {
  const std::string& type = words[2];
  if (type != "mdio_write" && type != "mdio_read" && type != "mdio_busy_write" && type != "mdio_bad_op") return false;
  bool after_release = words.back() == "after_release";
  std::vector<long> args;
  for (size_t i = 3; i < words.size() - (after_release ? 1 : 0); ++i) {
    long value = 0;
    if (!parse_integer(words[i], value)) {
      bench_.fail("event " + type + " has a bad number '" + words[i] + "'");
      return true;
    }
    args.push_back(value);
  }
  bool writes = type == "mdio_write" || type == "mdio_busy_write";
  size_t count = type == "mdio_read" ? 2 : 3;
  if (args.size() != count) {
    bench_.fail("event " + type + " needs " + std::to_string(count) + " arguments");
    return true;
  }
  Command command;
  command.kind = type.substr(5);
  if (type == "mdio_bad_op") {
    command.op = int(args[0]);
    command.phy = int(args[1]);
    command.reg = int(args[2]);
    if (command.op != 0 && command.op != 3) bench_.fail("mdio_bad_op takes operation 0 or 3");
  } else {
    command.op = writes ? 1 : 2;
    command.phy = int(args[0]);
    command.reg = int(args[1]);
    command.value = writes ? uint16_t(args[2]) : 0;
  }
  if (command.phy < 0 || command.phy > 31 || command.reg < 0 || command.reg > 31)
    bench_.fail("event " + type + " names PHY " + std::to_string(command.phy) + " register " +
                std::to_string(command.reg));
  bench_.schedule(at, [this, command, after_release](Time) {
    if (after_release) {
      waiting_release_.push_back(command);
      return;
    }
    queue_.push_back(command);
    if (!busy_) run_next();
  });
  return true;
}

void MdioBus::run_next() {
  if (queue_.empty() || busy_) return;
  Command command = queue_.front();
  queue_.pop_front();
  start_command(command);
}

void MdioBus::done() {
  busy_ = false;
  command_cut_ = false;
  ++commands_done_;
  run_next();
  if (!busy_ && harness_fault("mdc_stuck", -1)) stuck_from_ = bench_.now();
}

void MdioBus::start_command(const Command& start) {
  busy_ = true;
  command_cut_ = false;
  auto command = std::make_shared<Command>(start);
  command->number = commands_issued_++;
  drop_next_write_ = command->op == 1 && harness_fault("mdio_phy_write", command->number);
  Time written = bench_.now();
  UsbHost& host = *bench_.host_;
  uint32_t word = command_word(*command);
  std::string name = command->kind + " of PHY " + std::to_string(command->phy) + " register " +
                     std::to_string(command->reg);

  if (command->kind == "bad_op") {
    uint32_t kept = last_command_;
    host.write(uint16_t(kMdioCommand), word, [this, command](int answer, uint32_t) {
      int status = seen_status(answer, command->number);
      if (status != 1)
        bench_.fail("MDIO_COMMAND write with operation " + std::to_string(command->op) + " answered with status " +
                    std::to_string(status) + ", an error expected");
    });
    host.read(uint16_t(kMdioCommand), [this, kept, command](int status, uint32_t value) {
      if (harness_fault("mdio_command_read", command->number)) value ^= 1;
      if (status != 0 || value != kept)
        bench_.fail("MDIO_COMMAND reads " + hex(value) + " with status " + std::to_string(status) +
                    " after a write with a bad operation, " + hex(kept) + " expected");
    });
    host.write(uint16_t(kMdioStatus), 0x1FFFF, [this, command](int answer, uint32_t) {
      int status = seen_status(answer, command->number);
      if (status != 1)
        bench_.fail("MDIO_STATUS write answered with status " + std::to_string(status) + ", an error expected");
    });
    host.read(uint16_t(kMdioStatus), [this, command](int status, uint32_t value) {
      if (harness_fault("mdio_status_busy", command->number)) value |= 1 << 16;
      if (status != 0 || (value >> 16 & 1))
        bench_.fail("MDIO_STATUS reads " + hex(value) + " with status " + std::to_string(status) +
                    " after a write with a bad operation, busy clear expected");
    });
    bench_.schedule(written + 30 * kMicrosecond, [this, written, command](Time) {
      for (const ManagementFrame& frame : frames_)
        if (frame.start >= written && frame.start != kNever)
          bench_.fail("a management frame started at " + at_time(frame.start) + " after a write with operation " +
                      std::to_string(command->op));
      done();
    });
    return;
  }

  auto answered = std::make_shared<Time>(kNever);
  host.write(uint16_t(kMdioCommand), word, [this, answered, name](int status, uint32_t) {
    *answered = bench_.now();
    if (status != 0) bench_.fail("MDIO_COMMAND write for the " + name + " answered with status " + std::to_string(status));
  });
  if (command->kind == "busy_write") {
    Command second{"read", 2, 2, 3, 0};
    host.write(uint16_t(kMdioCommand), command_word(second), [this, command](int answer, uint32_t) {
      int status = seen_status(answer, command->number);
      if (status != 1)
        bench_.fail("MDIO_COMMAND write while busy answered with status " + std::to_string(status) +
                    ", an error expected");
    });
    host.read(uint16_t(kMdioCommand), [this, word, command](int status, uint32_t value) {
      if (harness_fault("mdio_command_read", command->number)) value ^= 1;
      if (status != 0 || value != word)
        bench_.fail("MDIO_COMMAND reads " + hex(value) + " after a write while busy, the running command " +
                    hex(word) + " expected");
    });
  }
  last_command_ = word;
  auto polls = std::make_shared<int>(0);
  auto poll_once = std::make_shared<std::function<void()>>();
  *poll_once = [this, command, written, answered, polls, poll_once, name] {
    Time issued = bench_.now();
    bench_.host_->read(uint16_t(kMdioStatus), [this, command, written, answered, polls, poll_once, issued,
                                               name](int status, uint32_t value) {
      int poll = (*polls)++;
      if (std::getenv("TB_DEBUG"))
        std::printf("  mdio status %s issued at %s, answered %d at %s\n", hex(value).c_str(), at_time(issued).c_str(),
                    status, at_time(bench_.now()).c_str());
      if (command_cut_) {
        // a read issued before the release may have been taken before the reset
        if (status != 0 || resets_.empty() || issued < resets_.back().release_issued) {
          bench_.schedule(bench_.now() + kPollInterval, [poll_once](Time) { (*poll_once)(); });
          return;
        }
        if (value != 0)
          bench_.fail("MDIO_STATUS reads " + hex(value) + " in the first read after a core reset cut the " + name +
                      ", 0 expected");
        bench_.host_->read(uint16_t(kMdioCommand), [this](int command_status, uint32_t command_value) {
          if (command_status != 0 || command_value != 0)
            bench_.fail("MDIO_COMMAND reads " + hex(command_value) + " after a core reset, 0 expected");
          bench_.notes_.push_back("a core reset cut an MDIO command, and busy and the read data read 0 after it");
          done();
        });
        return;
      }
      if (status != 0) {
        bench_.fail("MDIO_STATUS read answered with status " + std::to_string(status) + " during the " + name);
        done();
        return;
      }
      bool busy = (value >> 16 & 1) || harness_fault("mdio_status_busy", command->number);
      if (poll == 0 && (!busy || harness_fault("mdio_status_idle", command->number)))
        bench_.fail("busy is clear in the first read of MDIO_STATUS after the " + name);
      if (busy) {
        for (const ManagementFrame& frame : frames_)
          if (frame.start >= written && frame.complete && issued > frame.end + kMicrosecond) {
            bench_.fail("busy still set in a read issued " + nanoseconds(issued - frame.end) + " after the " + name +
                        " ended");
            done();
            return;
          }
        // the command may wait behind other host requests, so the time counts from its answer
        if (*answered != kNever && bench_.now() - *answered > 80 * kMicrosecond) {
          bench_.fail("busy still set 80 us after the command of the " + name + " was answered");
          done();
          return;
        }
        bench_.schedule(bench_.now() + kPollInterval, [poll_once](Time) { (*poll_once)(); });
        return;
      }
      finish_command(command, written, *answered, value, bench_.now());
    });
  };
  (*poll_once)();
}

void MdioBus::finish_command(std::shared_ptr<Command> command, Time written, Time answered, uint32_t status,
                             Time cleared) {
  bool spoil = harness_fault("mdio_read_data", command->number);
  uint16_t data = uint16_t(status) ^ (spoil ? 1 : 0);
  std::string name = "PHY " + std::to_string(command->phy) + " register " + std::to_string(command->reg);
  if (command->op == 2) {
    uint16_t expected = present(command->phy) ? phy_register(command->phy, command->reg) : 0xFFFF;
    if (data != expected)
      bench_.fail("the MDIO read of " + name + " returned " + hex(data) + ", the PHY holds " + hex(expected));
    last_read_ = uint16_t(status);
  } else {
    if (data != last_read_)
      bench_.fail("MDIO_STATUS data reads " + hex(data) + " after a write, the last read data " + hex(last_read_) +
                  " expected");
    if (present(command->phy) && phy_register(command->phy, command->reg) != command->value)
      bench_.fail(name + " holds " + hex(phy_register(command->phy, command->reg)) + " after an MDIO write of " +
                  hex(command->value));
  }
  check_frames(*command, written, answered, cleared);
  uint32_t word = command_word(*command);
  int number = command->number;
  bench_.host_->read(uint16_t(kMdioCommand), [this, word, number](int read_status, uint32_t value) {
    if (harness_fault("mdio_command_read", number)) value ^= 1;
    if (read_status != 0 || value != word)
      bench_.fail("MDIO_COMMAND reads " + hex(value) + " after its frame, " + hex(word) + " expected");
    done();
  });
}

// exactly one frame follows a command, with its fields bit for bit
void MdioBus::check_frames(const Command& command, Time written, Time answered, Time cleared) {
  std::vector<const ManagementFrame*> found;
  for (const ManagementFrame& frame : frames_)
    if (frame.start != kNever && frame.start + kMdcHalf * 2 >= written) found.push_back(&frame);
  std::string name = (command.op == 1 ? "write of PHY " : "read of PHY ") + std::to_string(command.phy) +
                     " register " + std::to_string(command.reg);
  if (found.size() != 1) {
    bench_.fail(std::to_string(found.size()) + " management frames seen for the " + name + ", one expected");
    return;
  }
  const ManagementFrame& frame = *found[0];
  uint16_t expected = command.op == 1 ? command.value
                                      : (present(command.phy) ? phy_register(command.phy, command.reg) : 0xFFFF);
  if (!frame.complete || frame.op != command.op || frame.phy != command.phy || frame.reg != command.reg ||
      frame.data != expected) {
    char text[200];
    std::snprintf(text, sizeof text, "the frame of the %s carried operation %d, PHY %d, register %d, data 0x%04x%s",
                  name.c_str(), frame.op, frame.phy, frame.reg, frame.data, frame.complete ? "" : " and was cut");
    bench_.fail(text);
  }
  // a command answered after a core reset and before the fall after the last settling rise starts at that fall
  bool settling = answered != kNever && !resets_.empty() && answered > resets_.back().release_issued &&
                  settle_fall_ != kNever && answered <= settle_fall_;
  if (settling && frame.start > settle_fall_ + kPhaseTolerance)
    bench_.fail("the frame of the " + name + " started at " + at_time(frame.start) + ", the fall of MDC at " +
                at_time(settle_fall_) + " after " + std::to_string(kSettleRises) +
                " rises since the core reset expected");
  if (!settling && answered != kNever && frame.start > answered + 2 * kMdcHalf + kPhaseTolerance)
    bench_.fail("the frame of the " + name + " started " + nanoseconds(frame.start - answered) +
                " after its command was answered, the next fall of MDC expected");
  if (frame.end > cleared) bench_.fail("busy cleared before the end of the frame of the " + name);
}

void MdioBus::evaluate() {
  for (const std::string& note : cuts_) bench_.notes_.push_back(note);
  if (at_bit_) bench_.fail("an event that waits for bit " + std::to_string(bit_wanted_) + " of a management frame never ran");
  if (!waiting_release_.empty())
    bench_.fail(std::to_string(waiting_release_.size()) + " MDIO commands waited for the release of a core reset in vain");
  if (int(cuts_.size()) < bench_.definition.board.mdio_cuts)
    bench_.fail(std::to_string(cuts_.size()) + " management frames cut by a core reset, at least " +
                std::to_string(bench_.definition.board.mdio_cuts) + " expected");
  if (!used_) return;
  Time now = bench_.now();
  if (rises_ == 0) {
    bench_.fail("MDC never rose");
  } else {
    Time last = std::max(last_rise_, last_fall_ == kNever ? 0 : last_fall_);
    if (now - last > kMicrosecond && !in_reset(now) && !stand_in_)
      bench_.fail("MDC stopped at " + at_time(last));
  }
  if (!queue_.empty() || commands_done_ != commands_issued_)
    bench_.fail(std::to_string(commands_done_) + " of " + std::to_string(commands_issued_ + int(queue_.size())) +
                " MDIO commands finished");
  if (stand_in_ && !stand_in_->finished())
    bench_.fail("the stand-in station did not finish its script by the end of the case");
  char text[240];
  int complete = 0;
  for (const ManagementFrame& frame : frames_) complete += frame.complete;
  std::snprintf(text, sizeof text, "%s: %d complete and %d cut management frames, PHY output delay %.0f ns",
                stand_in_ ? "stand-in station" : "MDIO", complete, int(frames_.size()) - complete, delay_ns_);
  std::string timing = text;
  if (least_setup_ns_ < 1e8 && least_hold_ns_ < 1e8) {
    std::snprintf(text, sizeof text, ", least setup %.0f ns and hold %.0f ns at the PHY", least_setup_ns_,
                  least_hold_ns_);
    timing += text;
  }
  bench_.notes_.push_back(timing);
  for (const std::string& note : phy_notes_) bench_.notes_.push_back(note);
}

// board events

bool Testbench::board_event(Time at, const std::vector<std::string>& words) {
  if (mdio_->event(at, words)) return true;
  if (words[2] != "during_pause") return false;
  std::vector<double> args;
  for (size_t i = 3; i < words.size(); ++i)
    if (i != 4) args.push_back(std::atof(words[i].c_str()));
  if (words.size() < 6 || args[0] < 0 || args[0] >= kPorts) {
    fail("during_pause needs a port, an event and its arguments");
    return true;
  }
  int port = int(args[0]);
  const std::string inner = words[4];
  if (inner == "rxc_stop") {
    Time hold = Time(args[1] * double(kMicrosecond));
    schedule(at, [this, port, hold](Time) {
      // the quanta are seen 26 bytes into the frame, so the unplug falls inside it
      transmitters_[size_t(port)]->at_next_pause([this, port, hold](Time) {
        schedule(now_, [this, port, hold](Time now) {
          phys_[size_t(port)]->unplug(now);
          rx_reset_seen_[port] = true;
          excuses_.push_back({{now - kMicrosecond, now + hold + 10 * kMicrosecond}, port, -1, false, false});
          notes_.push_back("PHY " + std::to_string(port) + " unplugged at " + std::to_string(now / kNanosecond) +
                           " ns, " + std::to_string((now - transmitters_[size_t(port)]->last_start()) / kNanosecond) +
                           " ns into a PAUSE frame");
          schedule(now + hold, [this, port](Time later) { phys_[size_t(port)]->plug(later); });
        });
      });
    });
    return true;
  }
  if (inner != "domain_reset" || args.size() < 3) {
    fail("during_pause takes rxc_stop or domain_reset");
    return true;
  }
  uint32_t bits = uint32_t(args[1]);
  Time hold = Time(args[2] * double(kMicrosecond));
  if (bits & 2) {
    // The write reaches the reset controller some way into its USB transfer, so
    // each try places it at another fraction of the time to its answer until one
    // cuts a PAUSE frame.
    auto tries = std::make_shared<int>(0);
    auto latency = std::make_shared<Time>(kMicrosecond);
    auto attempt = std::make_shared<std::function<void()>>();
    static const double fractions[] = {0.5, 0.3, 0.7, 0.2, 0.8, 0.4, 0.6, 0.1, 0.9, 1.0, 0.0, 0.45, 0.55, 0.35, 0.65};
    *attempt = [this, port, bits, hold, tries, latency, attempt] {
      transmitters_[size_t(port)]->at_next_pause([this, port, bits, hold, tries, latency, attempt](Time start) {
        Time period = Time(transmitters_[size_t(port)]->quanta()) * 256 * kNanosecond;
        Time middle = start + period + 288 * kNanosecond;
        Time lead = Time(double(*latency) * fractions[*tries % 15]);
        Time issue = middle > lead ? middle - lead : middle;
        uint64_t cuts = transmitters_[size_t(port)]->cut_frames();
        schedule(issue, [this, port, bits, hold, tries, latency, attempt, cuts](Time issued) {
          domain_reset(bits, hold, false);
          schedule(issued + hold + 5 * kMicrosecond, [this, port, tries, latency, attempt, cuts](Time) {
            const ResetWindow& window = transmitters_[size_t(port)]->resets().back();
            if (window.set_answered != kNever) *latency = window.set_answered - window.set_issued;
            if (transmitters_[size_t(port)]->cut_frames() > cuts) {
              notes_.push_back("a transmit reset cut a PAUSE frame of port " + std::to_string(port) + " at try " +
                               std::to_string(*tries + 1));
              return;
            }
            if (++*tries >= 15) {
              fail("no transmit reset of 15 cut a PAUSE frame of port " + std::to_string(port));
              return;
            }
            (*attempt)();
          });
        });
      });
    };
    schedule(at, [attempt](Time) { (*attempt)(); });
    return true;
  }
  // A receive reset is requested once the quanta of a PAUSE frame are seen and
  // held for the refresh period and the hold, so that the refresh, or the frame
  // with quanta 0 if the request falls, starts and ends inside it. A request
  // that falls before the reset is in effect leaves no frame inside, and the
  // next PAUSE frame with quanta starts another try.
  auto tries = std::make_shared<int>(0);
  auto attempt = std::make_shared<std::function<void()>>();
  *attempt = [this, port, bits, hold, tries, attempt] {
    transmitters_[size_t(port)]->at_next_pause([this, port, bits, hold, tries, attempt](Time) {
      schedule(now_, [this, port, bits, hold, tries, attempt](Time start) {
        Time period = Time(transmitters_[size_t(port)]->quanta()) * 256 * kNanosecond;
        Time release = start + period + hold;
        domain_reset(bits, period + hold, false);
        schedule(release + 2 * kMicrosecond, [this, port, start, release, tries, attempt](Time) {
          // from the first assertion of the receive reset that the probe of its domain saw
          const std::vector<Time>& asserted = reset_asserted_[2 + port];
          auto first = std::lower_bound(asserted.begin(), asserted.end(), start);
          Time set = first == asserted.end() ? kNever : *first;
          Time frame = set == kNever ? kNever : transmitters_[size_t(port)]->frame_within(set, release);
          std::string from = set == kNever ? std::string("a request never seen asserted") : nanoseconds(set);
          std::string span = "the receive reset from " + from + " to " + nanoseconds(release);
          if (frame != kNever) {
            notes_.push_back(span + " spans the PAUSE frame of port " + std::to_string(port) + " from " +
                             std::to_string(frame / kNanosecond) + " ns at try " + std::to_string(*tries + 1));
            return;
          }
          notes_.push_back("port " + std::to_string(port) + " sent no PAUSE frame inside " + span);
          if (++*tries >= kReceiveResetTries) {
            fail("no receive reset of " + std::to_string(kReceiveResetTries) + " spanned a PAUSE frame of port " +
                 std::to_string(port));
            return;
          }
          (*attempt)();
        });
      });
    });
  };
  schedule(at, [attempt](Time) { (*attempt)(); });
  return true;
}

void Testbench::board_reset(uint32_t bits, int step) {
  if (bits & 1) mdio_->core_reset(step, now_);
  if (bits & 2)
    for (auto& transmitter : transmitters_) transmitter->transmit_reset(step, now_);
}

}  // namespace tb
