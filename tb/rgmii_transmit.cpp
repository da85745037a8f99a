#include <algorithm>
#include <cstdio>
#include <cstdlib>

#include "Vtb_top.h"
#include "phy_models.h"

namespace tb {
namespace {

constexpr Time kByte = 8 * kNanosecond;
constexpr Time kQuantum = 512 * kNanosecond;
// RGMII: a clock period of 7.2 to 8.8 ns at a duty cycle of 45 to 55 percent, and
// data within 500 ps of an edge-aligned clock at the transmitter
constexpr Time kLeastHalf = 3600 * kPicosecond;
constexpr Time kMostHalf = 4400 * kPicosecond;
constexpr Time kLeastPeriod = 7200 * kPicosecond;
constexpr Time kMostPeriod = 8800 * kPicosecond;
constexpr Time kMostSkew = 500 * kPicosecond;
constexpr Time kRestartLimit = 2 * kMicrosecond;
constexpr int kPauseBytes = 64;

std::string at_time(Time value) {
  char text[40];
  std::snprintf(text, sizeof text, "%.3f us", double(value) / double(kMicrosecond));
  return text;
}

std::string picoseconds(Time value) { return std::to_string(value / kPicosecond) + " ps"; }

// preamble, SFD and a PAUSE frame of port i, with one fault of the stand-in
std::vector<uint8_t> pause_frame(int port, int quanta, const std::string& fault) {
  std::vector<uint8_t> body = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, uint8_t(port),
                               0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
  body.resize(kPauseBytes - 4 + (fault == "length" ? 1 : 0), 0);
  if (fault == "type") body[13] = 0x09;
  if (fault == "destination") body[5] = 0x02;
  if (fault == "source") body[11] = uint8_t(port + 1);
  if (fault == "opcode") body[15] = 0x02;
  if (fault == "padding") body[30] = 0x01;
  uint32_t fcs = crc32(body.data(), int(body.size()));
  if (fault == "fcs") fcs ^= 0x10;
  for (int i = 0; i < 4; ++i) body.push_back(uint8_t(fcs >> (8 * i)));
  std::vector<uint8_t> wire(fault == "preamble" ? 6 : 7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), body.begin(), body.end());
  return wire;
}

}  // namespace

// The stand-in replaces the MAC of one port at the PHY's pins with a fixed
// sequence of PAUSE frames and the faults of the case.
struct RgmiiTransmitter::StandIn {
  struct Slot {
    bool enable = false;
    uint8_t value = 0;
    bool error = false;
    bool skew = false;
    bool short_high = false;
    bool late_rise = false;
    uint8_t idle = 0;
  };

  RgmiiTransmitter& owner;
  std::vector<Slot> slots;
  // the frames begin 10 us after the start of traffic, which is polled for
  Time origin = 0;
  Time poll = 10 * kMicrosecond;
  size_t edge = 0;
  Time pending = kNever;
  bool pending_control = false;
  unsigned pending_data = 0;
  bool txc = false;
  bool control = false;
  unsigned data = 0;

  StandIn(RgmiiTransmitter& transmitter, const std::vector<StandInFault>& faults, int quanta)
      : owner(transmitter) {
    auto fault_on = [&](const std::string& kind, int frame) {
      for (const StandInFault& fault : faults)
        if (fault.kind == kind && fault.frame == frame) return true;
      return false;
    };
    auto has = [&](const std::string& kind) {
      for (const StandInFault& fault : faults)
        if (fault.kind == kind) return true;
      return false;
    };
    int wire = 7 + 1 + kPauseBytes;
    size_t half = size_t(quanta) * 32;
    std::vector<std::pair<size_t, std::vector<uint8_t>>> frames;
    std::vector<std::pair<size_t, int>> marks;
    size_t start = 250;
    std::vector<size_t> spoiled_by_error;
    for (int n = 0; n < 5; ++n) {
      if (n > 0) start += fault_on("late", n) ? 2 * half + 125 : half;
      frames.push_back({start, pause_frame(owner.port_, fault_on("quanta", n) ? quanta + 1 : quanta, "")});
      marks.push_back({start, n});
      // a spoiled frame goes between two refreshes, 100 bytes apart from the next one
      size_t extra = start + half / 4;
      for (const char* kind : {"fcs", "preamble", "type", "destination", "source", "opcode", "padding", "length",
                               "tx_er"}) {
        if (!fault_on(kind, n)) continue;
        frames.push_back({extra, pause_frame(owner.port_, quanta, kind == std::string("tx_er") ? "" : kind)});
        if (kind == std::string("tx_er")) spoiled_by_error.push_back(extra + 20);
        extra += 100;
      }
      if (fault_on("gap", n)) frames.push_back({start + size_t(wire) + 11, pause_frame(owner.port_, 0, "")});
    }
    if (!has("no_release")) frames.push_back({start + half, pause_frame(owner.port_, 0, "")});
    size_t length = 0;
    for (const auto& [at, bytes] : frames) length = std::max(length, at + bytes.size() + 200);
    slots.assign(length, Slot{});
    for (const auto& [at, bytes] : frames)
      for (size_t i = 0; i < bytes.size(); ++i) {
        slots[at + i].enable = true;
        slots[at + i].value = bytes[i];
      }
    for (const auto& [at, n] : marks) {
      for (int i = 0; i < wire; ++i) slots[at + size_t(i)].skew = fault_on("skew", n);
      if (fault_on("txc", n)) slots[at + 10].short_high = true;
      if (fault_on("txc_late", n)) slots[at + 10].late_rise = true;
      if (fault_on("idle", n)) slots[at + half / 2].idle = 0x1;
    }
    for (size_t at : spoiled_by_error) slots[at].error = true;
  }

  Time edge_time(size_t index) const {
    size_t byte = index / 2;
    Time time = origin + Time(byte) * kByte;
    if (index & 1) time += slots[byte].short_high ? 3 * kNanosecond : 4 * kNanosecond;
    else if (slots[byte].late_rise) time += kNanosecond;
    return time;
  }

  Time next_time() const {
    if (origin == 0) return poll;
    Time next = edge < 2 * slots.size() ? edge_time(edge) : kNever;
    return std::min(next, pending);
  }

  void fire(Time now) {
    if (origin == 0) {
      poll = now + kMicrosecond;
      if (owner.bench_.traffic_start_ != 0) origin = owner.bench_.traffic_start_ + 10 * kMicrosecond;
      return;
    }
    if (pending == now) {
      control = pending_control;
      data = pending_data;
      pending = kNever;
      owner.pins(now, txc, control, data);
    }
    if (edge >= 2 * slots.size() || edge_time(edge) != now) return;
    const Slot& slot = slots[edge / 2];
    bool rising = !(edge & 1);
    txc = rising;
    bool next_control = rising ? slot.enable : slot.enable != slot.error;
    unsigned next_data = slot.enable ? (rising ? slot.value & 0xF : slot.value >> 4) : slot.idle;
    if (slot.skew) {
      pending = now + 700 * kPicosecond;
      pending_control = next_control;
      pending_data = next_data;
    } else {
      control = next_control;
      data = next_data;
    }
    owner.pins(now, txc, control, data);
    ++edge;
  }
};

RgmiiTransmitter::RgmiiTransmitter(Testbench& bench, int port) : bench_(bench), port_(port) {
  const BoardSettings& board = bench.definition.board;
  if (board.rgmii_stand_in[size_t(port)]) {
    stand_in_used_ = true;
    int quanta = board.pause[size_t(port)].enabled ? board.pause[size_t(port)].quanta : 64;
    stand_in_.reset(new StandIn(*this, board.rgmii_faults[size_t(port)], quanta));
  }
}

RgmiiTransmitter::~RgmiiTransmitter() = default;

int RgmiiTransmitter::quanta() const {
  if (last_good_quanta_ > 0) return last_good_quanta_;
  const PauseSetting& pause = bench_.definition.board.pause[size_t(port_)];
  return pause.enabled ? pause.quanta : 64;
}

Time RgmiiTransmitter::next_time() const { return stand_in_ ? stand_in_->next_time() : kNever; }

void RgmiiTransmitter::fire(Time now) {
  if (stand_in_) stand_in_->fire(now);
}

void RgmiiTransmitter::observe(Time now) {
  if (stand_in_used_) return;
  Vtb_top* top = bench_.top;
  bool txc = top->rgmii_txc >> port_ & 1;
  bool control = top->rgmii_tx_ctl >> port_ & 1;
  unsigned data = top->rgmii_txd >> (4 * port_) & 0xF;
  if (txc != txc_ || control != control_ || data != data_) pins(now, txc, control, data);
}

void RgmiiTransmitter::frame_fail(const std::string& text) {
  if (++frame_failures_ <= 16) bench_.fail("port " + std::to_string(port_) + " transmit: " + text);
}

bool RgmiiTransmitter::reset_overlaps(Time from, Time to) const {
  for (const ResetWindow& window : resets_) {
    Time end = window.release_answered == kNever ? kNever : window.release_answered + kMicrosecond;
    if (from <= end && to >= window.set_issued) return true;
  }
  return false;
}

void RgmiiTransmitter::pins(Time now, bool txc, bool control, unsigned data) {
  if (txc != txc_) {
    if (last_edge_ != kNever && edges_ > 16) {
      Time half = now - last_edge_;
      if ((half < kLeastHalf || half > kMostHalf) && ++clock_failures_ <= 8)
        bench_.fail("port " + std::to_string(port_) + " TXC " + (txc ? "low" : "high") + " for " + picoseconds(half) +
                    " at " + at_time(now) + ", 3600 to 4400 ps expected");
      if (txc && last_rise_ != kNever) {
        Time period = now - last_rise_;
        if ((period < kLeastPeriod || period > kMostPeriod) && ++clock_failures_ <= 8)
          bench_.fail("port " + std::to_string(port_) + " TXC period of " + picoseconds(period) + " at " +
                      at_time(now));
      }
    }
    // the half cycle that ends carries the data launched at its first edge
    if (edges_ > 0) half_cycle(now, txc, control_, data_);
    txc_ = txc;
    last_edge_ = now;
    if (txc) last_rise_ = now;
    ++edges_;
  }
  if (control != control_ || data != data_) {
    if (last_edge_ != kNever && edges_ > 16) {
      Time since = now - last_edge_;
      Time skew = since < 2 * kNanosecond ? since : 4 * kNanosecond - std::min(since, 4 * kNanosecond);
      largest_skew_ps_ = std::max(largest_skew_ps_, double(skew) / kPicosecond);
      if (skew > kMostSkew && ++skew_failures_ <= 4)
        bench_.fail("port " + std::to_string(port_) + " TXD or TX_CTL changed " + picoseconds(skew) +
                    " from the nearest TXC edge at " + at_time(now) + ", at most 500 ps expected");
    }
    control_ = control;
    data_ = data;
  }
}

void RgmiiTransmitter::half_cycle(Time now, bool rising, bool control, unsigned data) {
  if (!rising) {
    low_enable_ = control;
    low_nibble_ = data;
    return;
  }
  bool enable = low_enable_;
  uint8_t value = uint8_t(low_nibble_ | data << 4);
  if (control != enable) {
    if (++idle_failures_ <= 4)
      bench_.fail("port " + std::to_string(port_) + " TX_ER set at " + at_time(now) + ", never expected");
    if (enable) frame_error_ = true;
  }
  if (!enable && value != 0 && ++idle_failures_ <= 4)
    bench_.fail("port " + std::to_string(port_) + " TXD reads " + hex(value) + " between frames at " + at_time(now));
  byte(now, enable, value);
}

void RgmiiTransmitter::byte(Time now, bool enable, uint8_t value) {
  if (!enable) {
    if (in_frame_) {
      in_frame_ = false;
      frame_end(now - kByte);
      gap_bytes_ = 0;
    }
    if (gap_bytes_ >= 0) ++gap_bytes_;
    return;
  }
  if (!in_frame_) {
    in_frame_ = true;
    bytes_.clear();
    frame_start_ = now - kByte;
    last_start_ = frame_start_;
    ++frames_started_;
    short_gap_ = gap_bytes_ >= 0 && gap_bytes_ < 12;
    if (short_gap_ && !reset_overlaps(frame_start_ - 12 * kByte, frame_start_))
      frame_fail("a gap of " + std::to_string(gap_bytes_) + " bytes before the frame at " + at_time(frame_start_) +
                 ", at least 12 expected");
  }
  bytes_.push_back(value);
  if (bytes_.size() == 26 && at_next_pause_ && bytes_[7] == 0xD5 && (bytes_[24] || bytes_[25])) {
    auto action = std::move(at_next_pause_);
    at_next_pause_ = nullptr;
    action(frame_start_);
  }
}

void RgmiiTransmitter::frame_end(Time end) {
  bool frame_error = frame_error_;
  frame_error_ = false;
  size_t sfd = 0;
  while (sfd < bytes_.size() && bytes_[sfd] == 0x55) ++sfd;
  bool framed = sfd < bytes_.size() && bytes_[sfd] == 0xD5;
  std::vector<uint8_t> body;
  if (framed) body.assign(bytes_.begin() + long(sfd) + 1, bytes_.end());
  bool fcs_good = false;
  if (body.size() >= 8) {
    size_t n = body.size();
    uint32_t fcs = uint32_t(body[n - 4]) | uint32_t(body[n - 3]) << 8 | uint32_t(body[n - 2]) << 16 |
                   uint32_t(body[n - 1]) << 24;
    fcs_good = crc32(body.data(), int(n - 4)) == fcs;
  }

  // the PHY drops a frame by its FCS, and one cut by a transmit reset is expected
  if (!framed || !fcs_good) {
    last_good_start_ = kNever;
    if (reset_overlaps(frame_start_, end)) {
      ++cut_frames_;
      bench_.notes_.push_back("port " + std::to_string(port_) + ": a frame of " + std::to_string(bytes_.size()) +
                              " bytes from " + at_time(frame_start_) + " cut by the transmit reset and dropped by "
                              "its FCS at the PHY");
      return;
    }
    frame_fail(std::string(framed ? "a frame with a bad FCS" : "a frame without preamble and SFD") + " from " +
               at_time(frame_start_) + " (" + std::to_string(bytes_.size()) + " bytes)");
    return;
  }

  bool faulty = short_gap_ || frame_error;
  auto field = [&](bool good, const std::string& text) {
    if (good) return;
    faulty = true;
    frame_fail(text + " in the frame from " + at_time(frame_start_));
  };
  field(sfd == 7, "a preamble of " + std::to_string(sfd) + " bytes, 7 expected,");
  field(body.size() == kPauseBytes, std::to_string(body.size()) + " bytes from destination to FCS, 64 expected,");
  static const uint8_t destination[6] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
  const uint8_t source[6] = {0x02, 0x00, 0x00, 0x00, 0x00, uint8_t(port_)};
  if (body.size() >= 18) {
    field(std::equal(destination, destination + 6, body.begin()), "a destination other than 01-80-C2-00-00-01");
    field(std::equal(source, source + 6, body.begin() + 6), "a source other than 02-00-00-00-00-0" + std::to_string(port_));
    field(body[12] == 0x88 && body[13] == 0x08, "type " + hex(body[12] << 8 | body[13]) + ", 0x8808 expected,");
    field(body[14] == 0x00 && body[15] == 0x01, "opcode " + hex(body[14] << 8 | body[15]) + ", 0x1 expected,");
    field(std::all_of(body.begin() + 18, body.end() - 4, [](uint8_t value) { return value == 0; }),
          "padding other than zero");
  }
  if (faulty) {
    last_good_start_ = kNever;
    return;
  }

  int quanta = body[16] << 8 | body[17];
  const PauseSetting& setting = bench_.definition.board.pause[size_t(port_)];
  if (quanta > 0) {
    ++pause_frames_;
    for (const BoardSettings::Quiet& quiet : bench_.definition.board.pause_quiet) {
      Time from = bench_.traffic_start_ + Time(quiet.from_us * double(kMicrosecond));
      Time to = bench_.traffic_start_ + Time(quiet.to_us * double(kMicrosecond));
      if (quiet.port == port_ && frame_start_ >= from && frame_start_ < to)
        frame_fail("a PAUSE frame with quanta " + std::to_string(quanta) + " at " + at_time(frame_start_) +
                   ", none expected from " + at_time(from) + " to " + at_time(to));
    }
    bool forced = quanta == bench_.forced_pause_quanta_[port_];
    if (!forced && !setting.enabled)
      frame_fail("a PAUSE frame with quanta " + std::to_string(quanta) + " at " + at_time(frame_start_) +
                 " while its PAUSE enable is off");
    else if (!forced && quanta != setting.quanta)
      frame_fail("quanta " + std::to_string(quanta) + " at " + at_time(frame_start_) + ", PAUSE_QUANTA is " +
                 std::to_string(setting.quanta));
    if (last_good_start_ != kNever && last_good_quanta_ == quanta) {
      Time due = Time(quanta) * kQuantum / 2;
      Time since = frame_start_ - last_good_start_;
      if (since + kByte < due || since > due + 200 * kNanosecond)
        frame_fail("a refresh " + std::to_string(since / kNanosecond) + " ns after the start of the previous frame, " +
                   std::to_string(due / kNanosecond) + " ns expected,");
    }
  } else {
    ++zero_frames_;
  }
  if (deadline_ != kNever && end > deadline_)
    frame_fail("the pause time ran out at " + at_time(deadline_) + " before the next PAUSE frame ended at " +
               at_time(end));
  Time until = end + Time(quanta) * kQuantum;
  deadline_ = quanta > 0 ? until : kNever;
  bench_.phys_[size_t(port_)]->hold_until(until);
  last_good_start_ = frame_start_;
  last_good_end_ = end;
  last_good_quanta_ = quanta;
  good_frames_.push_back({frame_start_, end});
}

Time RgmiiTransmitter::frame_within(Time from, Time to) const {
  for (const Window& frame : good_frames_)
    if (frame.start >= from && frame.end <= to) return frame.start;
  return kNever;
}

void RgmiiTransmitter::transmit_reset(int step, Time now) {
  if (step == 0) {
    resets_.push_back({now});
    deadline_ = kNever;
    last_good_start_ = kNever;
    return;
  }
  if (resets_.empty()) return;
  ResetWindow& window = resets_.back();
  if (step == 1) {
    window.set_answered = now;
  } else if (step == 2) {
    window.release_issued = now;
    started_at_release_ = frames_started_;
    set_before_reset_ = last_good_quanta_ > 0;
  } else {
    window.release_answered = now;
    if (!set_before_reset_) return;
    Time released = window.release_issued;
    bench_.schedule(now + kRestartLimit, [this, released](Time) {
      if (frames_started_ == started_at_release_) {
        frame_fail("no PAUSE frame within 2 us of the transmit reset release at " + at_time(released) +
                   ", while the request was set");
        return;
      }
      restart_delays_.push_back(last_start_ - released);
    });
  }
}

void RgmiiTransmitter::evaluate() {
  const BoardSettings& board = bench_.definition.board;
  Time now = bench_.now();
  std::string name = "port " + std::to_string(port_);
  if (edges_ == 0 && !stand_in_used_) bench_.fail(name + " TXC never toggled");
  else if (!stand_in_used_ && now - last_edge_ > 100 * kNanosecond) bench_.fail(name + " TXC stopped at " + at_time(last_edge_));
  if (stand_in_ && stand_in_->edge < 2 * stand_in_->slots.size())
    bench_.fail(name + " stand-in transmitter did not finish its frames by the end of the case");
  if (at_next_pause_) bench_.fail(name + ": an event that waits for a PAUSE frame with quanta never ran");
  if (last_good_quanta_ > 0)
    frame_fail("the last PAUSE frame carried quanta " + std::to_string(last_good_quanta_) +
               ", so no frame with quanta 0 followed the fall of the request after the drain");
  int least = board.pause_frames_min[size_t(port_)];
  int most = board.pause_frames_max[size_t(port_)];
  if (least >= 0 && (int(pause_frames_) < least || int(pause_frames_) > most))
    bench_.fail(name + " sent " + std::to_string(pause_frames_) + " PAUSE frames with quanta above zero, " +
                std::to_string(least) + " to " + std::to_string(most) + " expected");
  if (int(cut_frames_) < board.pause_cuts[size_t(port_)])
    bench_.fail(name + ": " + std::to_string(cut_frames_) + " PAUSE frames cut by a transmit reset, at least " +
                std::to_string(board.pause_cuts[size_t(port_)]) + " expected");
  if (!restart_delays_.empty()) {
    std::string delays;
    for (Time delay : restart_delays_) delays += " " + std::to_string(delay / kNanosecond);
    bench_.notes_.push_back(name + ": a PAUSE frame started after each transmit reset release, in ns from the release "
                                   "write:" + delays);
  }
  if (pause_frames_ || zero_frames_ || cut_frames_ || stand_in_used_) {
    char text[200];
    std::snprintf(text, sizeof text,
                  "%s%s: %llu PAUSE frames with quanta, %llu with quanta 0, %llu cut, largest data skew %.0f ps "
                  "from TXC",
                  name.c_str(), stand_in_used_ ? " stand-in" : "", (unsigned long long)pause_frames_,
                  (unsigned long long)zero_frames_, (unsigned long long)cut_frames_, largest_skew_ps_);
    bench_.notes_.push_back(text);
  }
}

}  // namespace tb
