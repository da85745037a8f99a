#include "sdram_device.h"

#include <cmath>
#include <sstream>

SdramDevice::SdramDevice(const SdramTiming& timing) : timing_(timing), memory_(WORDS, 0xA5A5A5A5u) {}

void SdramDevice::fail(const std::string& message) {
  error_count++;
  if (errors.size() < 20) {
    std::ostringstream text;
    text << "sdram cycle " << cycle_ << ": " << message;
    errors.push_back(text.str());
  }
}

int64_t SdramDevice::clocks(double ns) const {
  return static_cast<int64_t>(std::ceil(ns / timing_.clock_ns - 1e-9));
}

void SdramDevice::edge(const SdramPins& pins, uint32_t& dq, bool& driving) {
  cycle_++;

  // read data for this edge
  driving = false;
  while (!read_queue_.empty() && read_queue_.front().edge < cycle_) read_queue_.pop_front();
  if (!read_queue_.empty() && read_queue_.front().edge == cycle_) {
    driving = true;
    dq = read_queue_.front().data;
    read_queue_.pop_front();
  }
  if (pins.dq_oe) {
    bool next = !read_queue_.empty() && read_queue_.front().edge == cycle_ + 1;
    if (driving || last_drive_ == cycle_ - 1 || next) fail("data bus driven by both controller and device");
  }
  if (driving) last_drive_ = cycle_;

  // clock enable
  // The controller drops CKE only in reset, and the model then demands a full
  // initialization, because an interrupted burst leaves the device undefined.
  if (!pins.cke) {
    if (cke_) {
      for (Bank& bank : banks_) bank = Bank();
      burst_ = Burst();
      read_queue_.clear();
      state_ = State::power_up;
      power_up_start_ = -1;
      init_refresh_count_ = 0;
    }
    cke_ = false;
    return;
  }
  if (!cke_ && power_up_start_ < 0) power_up_start_ = cycle_;
  cke_ = true;

  // open rows
  for (unsigned b = 0; b < BANKS; b++)
    if (banks_[b].active && cycle_ - banks_[b].activated == clocks(timing_.ras_max_ns) + 1)
      fail("row open longer than tRAS max in bank " + std::to_string(b));

  // refresh rate
  if (state_ == State::running) {
    int64_t required = static_cast<int64_t>((cycle_ - running_since_) * timing_.clock_ns / timing_.refresh_ns);
    if (required - static_cast<int64_t>(running_refreshes_) > timing_.refresh_postpone && !refresh_reported_) {
      refresh_reported_ = true;
      fail("refresh behind by more than " + std::to_string(timing_.refresh_postpone) + " commands");
    }
  }

  bool access = !pins.cs_n && pins.ras_n && !pins.cas_n;
  if (!access && burst_.active) burst_step(pins);
  if (!pins.cs_n) command(pins);
}

void SdramDevice::burst_step(const SdramPins& pins) {
  Bank& bank = banks_[burst_.bank];
  if (!bank.active) {
    fail("burst continues into a precharged bank");
    burst_.active = false;
    return;
  }
  uint32_t at = address(burst_.bank, bank.row, burst_.column);
  if (burst_.write) {
    if (!pins.dq_oe) fail("write data not driven");
    uint32_t word = memory_[at];
    for (int lane = 0; lane < 4; lane++)
      if (!(pins.dqm >> lane & 1)) word = (word & ~(0xFFu << 8 * lane)) | (pins.dq_out & 0xFFu << 8 * lane);
    if (pins.dqm != 0) fail("byte mask set during a write burst");
    memory_[at] = word;
    bank.last_write_data = cycle_;
    write_words++;
  } else {
    read_queue_.push_back({cycle_ + cas_latency_, memory_[at]});
    bank.read_end = cycle_;
    read_words++;
  }
  burst_.column = (burst_.column & ~3u) | ((burst_.column + 1) & 3u);
  if (--burst_.left == 0) burst_.active = false;
}

void SdramDevice::command(const SdramPins& pins) {
  unsigned code = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
  if (code == 7) return;

  bool all = pins.a >> 10 & 1;
  int64_t last_precharge = -1000000;
  bool any_active = false;
  for (const Bank& bank : banks_) {
    last_precharge = std::max(last_precharge, bank.precharged);
    any_active = any_active || bank.active;
  }

  // initialization
  if (state_ != State::running) {
    switch (code) {
      case 2:
        if (cycle_ - power_up_start_ < clocks(timing_.power_up_ns)) fail("precharge before the power-up wait ended");
        if (!all) fail("initialization needs a precharge of all banks");
        for (Bank& bank : banks_) bank.precharged = cycle_;
        if (state_ == State::power_up) state_ = State::precharged;
        return;
      case 1:
        if (state_ == State::power_up) fail("refresh before the first precharge");
        if (cycle_ - last_precharge < clocks(timing_.rp_ns)) fail("tRP before refresh");
        if (cycle_ - last_refresh_ < clocks(timing_.rfc_ns)) fail("tRFC between refreshes");
        last_refresh_ = cycle_;
        if (++init_refresh_count_ >= timing_.init_refreshes) state_ = State::refreshed;
        return;
      case 0:
        if (state_ != State::refreshed) fail("mode register set before the initial refreshes");
        if (cycle_ - last_refresh_ < clocks(timing_.rfc_ns)) fail("tRFC before mode register set");
        break;
      default:
        fail("command " + std::to_string(code) + " before initialization");
        return;
    }
  }

  switch (code) {
    case 3: {
      Bank& bank = banks_[pins.ba];
      if (bank.active) fail("activate of an open bank");
      if (cycle_ - bank.precharged < clocks(timing_.rp_ns)) fail("tRP before activate");
      if (cycle_ - bank.activated < clocks(timing_.rc_ns)) fail("tRC between activates");
      if (cycle_ - last_activate_ < clocks(timing_.rrd_ns)) fail("tRRD between activates");
      if (cycle_ - last_refresh_ < clocks(timing_.rfc_ns)) fail("tRFC before activate");
      if (cycle_ - last_mode_ < timing_.mrd_clocks) fail("tMRD before activate");
      if (pins.a >= ROWS) fail("row address out of range");
      bank.active = true;
      bank.row = pins.a % ROWS;
      bank.activated = cycle_;
      last_activate_ = cycle_;
      activates++;
      break;
    }
    case 5:
    case 4: {
      Bank& bank = banks_[pins.ba];
      bool write = code == 4;
      if (!bank.active) {
        fail(std::string(write ? "write" : "read") + " to a precharged bank");
        return;
      }
      if (cycle_ - bank.activated < clocks(timing_.rcd_ns)) fail("tRCD before read or write");
      if (pins.a >> 10 & 1) fail("auto precharge is not expected");
      if (burst_.active) fail("burst interrupted by a new read or write");
      burst_ = {true, write, pins.ba, pins.a & (COLUMNS - 1), burst_length_};
      (write ? write_commands : read_commands)++;
      burst_step(pins);
      break;
    }
    case 2:
      for (unsigned b = 0; b < BANKS; b++) {
        if (!all && b != pins.ba) continue;
        Bank& bank = banks_[b];
        if (bank.active) {
          if (cycle_ - bank.activated < clocks(timing_.ras_min_ns)) fail("tRAS before precharge");
          if (cycle_ - bank.last_write_data < timing_.wr_clocks) fail("tWR before precharge");
          if (burst_.active && burst_.bank == b) fail("precharge cuts a burst");
        }
        bank.active = false;
        bank.precharged = cycle_;
      }
      break;
    case 1:
      if (any_active) fail("refresh with an open bank");
      if (cycle_ - last_precharge < clocks(timing_.rp_ns)) fail("tRP before refresh");
      if (cycle_ - last_refresh_ < clocks(timing_.rfc_ns)) fail("tRFC between refreshes");
      if (cycle_ - last_activate_ < clocks(timing_.rc_ns)) fail("tRC before refresh");
      last_refresh_ = cycle_;
      refreshes++;
      running_refreshes_++;
      break;
    case 0: {
      if (any_active) fail("mode register set with an open bank");
      if (cycle_ - last_precharge < clocks(timing_.rp_ns)) fail("tRP before mode register set");
      unsigned a = pins.a;
      if ((a & 7) != 2) fail("burst length other than 4");
      if (a >> 3 & 1) fail("interleaved burst");
      unsigned latency = a >> 4 & 7;
      if (latency != 2 && latency != 3) fail("CAS latency other than 2 or 3");
      if (a >> 7 & 3) fail("reserved operating mode");
      if (a >> 9 & 1) fail("single-location write bursts");
      cas_latency_ = latency;
      burst_length_ = 4;
      last_mode_ = cycle_;
      if (state_ != State::running) {
        state_ = State::running;
        running_since_ = cycle_;
        running_refreshes_ = 0;
        refresh_reported_ = false;
        initializations++;
      }
      break;
    }
    case 6:
      fail("burst terminate is not expected");
      burst_.active = false;
      break;
    default:
      break;
  }
}
