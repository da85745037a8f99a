#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "Vtb_top.h"
#include "testbench.h"

namespace tb {
namespace {

template <typename T>
void set_bit(T& word, int bit, bool value) {
  word = T((word & ~(T(1) << bit)) | (T(value) << bit));
}

template <typename T>
void set_nibble(T& word, int index, unsigned value) {
  word = T((word & ~(T(0xF) << (4 * index))) | (T(value & 0xF) << (4 * index)));
}

}  // namespace

// clocks

void QuarterClock::configure(double frequency, double ppm, Time phase) {
  quarter_ = 1e15 / (frequency * (1.0 + ppm * 1e-6)) / 4.0;
  restart(phase);
}

void QuarterClock::advance() {
  ++count_;
  next_ = origin_ + Time(std::llround(double(count_) * quarter_));
}

// a restart begins at the data change ahead of a rising edge
void QuarterClock::restart(Time at) {
  count_ = 3;
  origin_ = at - Time(std::llround(3 * quarter_));
  next_ = at;
  running_ = true;
}

// RGMII PHY

RgmiiPhy::RgmiiPhy(Testbench& bench, int port, double ppm)
    : bench_(bench), port_(port), random_(bench.definition.seed * 7919 + port) {
  clock_.configure(125e6, ppm, Time(port + 1) * 1700 * kPicosecond);
}

void RgmiiPhy::fire(Time now) {
  Vtb_top* top = bench_.top;
  switch (clock_.phase()) {
    case 0:
      set_bit(top->rgmii_rxc, port_, true);
      break;
    case 1:
      set_nibble(top->rgmii_rxd, port_, byte_ >> 4);
      set_bit(top->rgmii_rx_ctl, port_, dv_ != receive_error_);
      break;
    case 2:
      set_bit(top->rgmii_rxc, port_, false);
      break;
    default:
      next_byte(now);
      set_nibble(top->rgmii_rxd, port_, byte_ & 0xF);
      set_bit(top->rgmii_rx_ctl, port_, dv_);
      break;
  }
  clock_.advance();
}

void RgmiiPhy::start_traffic(Time now) {
  traffic_ = profile_.enabled;
  train_origin_ = now + Time(profile_.train_offset_us * double(kMicrosecond));
}

// a train is a number of frames sent back to back at the start of every period
bool RgmiiPhy::train_allows(Time now) {
  if (profile_.train_frames == 0) return true;
  if (now < train_origin_) return false;
  auto index = int64_t(double(now - train_origin_) / (profile_.train_period_us * double(kMicrosecond)));
  if (index != train_index_) {
    train_index_ = index;
    train_sent_ = 0;
  }
  return train_sent_ < profile_.train_frames;
}

void RgmiiPhy::next_byte(Time now) {
  if (!frame_ && gap_left_ > 0) --gap_left_;
  else if (!frame_ && traffic_ && !paused_ && now >= hold_until_ && train_allows(now)) begin_frame(now);
  if (!frame_) {
    dv_ = false;
    receive_error_ = false;
    byte_ = 0;
    return;
  }
  dv_ = true;
  receive_error_ = int(position_) == error_position_;
  byte_ = wire_[position_++];
  if (position_ == wire_.size()) {
    frame_->end = now + 8 * kNanosecond;
    int size = int(frame_->bytes.size());
    frame_ = nullptr;
    gap_left_ = 12 + int(std::lround((size + 20) * (1.0 / profile_.load - 1.0)));
  }
}

void RgmiiPhy::begin_frame(Time now) {
  ++frame_count_;
  ++train_sent_;
  int size;
  if (!profile_.sizes.empty()) {
    uint64_t pick = profile_.sizes_in_order ? frame_count_ - 1 : random_();
    size = profile_.sizes[pick % profile_.sizes.size()];
  } else {
    size = profile_.min_size + int(random_() % uint64_t(profile_.max_size - profile_.min_size + 1));
  }
  bool runt = profile_.runt_every && frame_count_ % profile_.runt_every == 0;
  bool oversize = profile_.oversize_every && frame_count_ % profile_.oversize_every == 0;
  bool fcs_bad = profile_.fcs_error_every && frame_count_ % profile_.fcs_error_every == 0;
  bool receive_error = profile_.rx_error_every && frame_count_ % profile_.rx_error_every == 0;
  if (runt) size = 40 + int(random_() % 24);
  if (oversize) size = 1523 + int(random_() % 40);

  Frame* frame = bench_.new_frame(port_);
  const CaseDefinition& definition = bench_.definition;
  int pcp = profile_.pcp_first + int(random_() % profile_.pcp_count);
  int dest = profile_.dests.empty() ? int(random_() % 128)
                                    : profile_.dests[random_() % profile_.dests.size()];
  std::vector<uint8_t>& bytes = frame->bytes;
  bytes.assign(size_t(size), 0);
  const uint8_t header[12] = {0x02, 0, 0, 0, uint8_t(dest), uint8_t(port_),
                              0x02, 0, 0, 1, uint8_t(port_), uint8_t(frame_count_)};
  std::copy(header, header + 12, bytes.begin());
  size_t offset = 12;
  if (profile_.tagged) {
    int vid = dest | int(random_() % 32) << 7;
    uint16_t tci = uint16_t(pcp << 13 | vid);
    bytes[12] = 0x81;
    bytes[13] = 0x00;
    bytes[14] = uint8_t(tci >> 8);
    bytes[15] = uint8_t(tci);
    offset = 16;
    frame->class_id = definition.pcp_class[pcp];
    frame->dest = dest;
  } else {
    frame->class_id = definition.default_class[port_];
    frame->dest = definition.default_dest[port_];
  }
  frame->fabric_port = definition.dest_port[frame->dest];
  bytes[offset] = 0x88;
  bytes[offset + 1] = 0xB5;
  for (size_t i = offset + 2; i + 4 < bytes.size(); ++i) bytes[i] = uint8_t(random_());
  // a forged frame carries an identity that the scoreboard never issued
  bool forged = profile_.forged_every && frame_count_ % profile_.forged_every == 0;
  uint64_t identity = forged ? ~frame->id : frame->id;
  for (int i = 0; i < 8 && offset + 2 + i + 4 < bytes.size(); ++i)
    bytes[offset + 2 + i] = uint8_t(identity >> (8 * i));
  uint32_t fcs = crc32(bytes.data(), size - 4);
  if (fcs_bad) fcs ^= 1u << (random_() % 32);
  for (int i = 0; i < 4; ++i) bytes[size - 4 + i] = uint8_t(fcs >> (8 * i));

  frame->fcs_bad = fcs_bad;
  frame->good = !fcs_bad && !receive_error && size >= 64 && size <= 1522;
  frame->start = now;
  if (!profile_.preambles.empty())
    frame->preamble = profile_.preambles[(frame_count_ - 1) % profile_.preambles.size()];
  wire_.assign(size_t(frame->preamble), 0x55);
  wire_.push_back(0xD5);
  wire_.insert(wire_.end(), bytes.begin(), bytes.end());
  position_ = 0;
  error_position_ = receive_error ? 8 + int(random_() % uint64_t(size)) : -1;
  frame_ = frame;
}

void RgmiiPhy::unplug(Time now) {
  clock_.stop();
  Vtb_top* top = bench_.top;
  set_bit(top->rgmii_rxc, port_, false);
  set_bit(top->rgmii_rx_ctl, port_, false);
  set_nibble(top->rgmii_rxd, port_, 0);
  if (frame_) {
    frame_->sent_whole = false;
    frame_->good = false;
    frame_->end = now;
    frame_ = nullptr;
  }
  dv_ = false;
  byte_ = 0;
  gap_left_ = 12;
}

void RgmiiPhy::plug(Time now) { clock_.restart(now); }

// link receiver

LinkReceiver::LinkReceiver(Testbench& bench, int link) : bench_(bench), link_(link) {}

void LinkReceiver::lose_cells(int count, int every) {
  losses_left_ = count;
  loss_every_ = std::max(every, 1);
  loss_count_ = 0;
}

constexpr Time kClockStop = 10 * 1667 * kPicosecond;

// the receiver samples every lane at the centre of the forwarded clock's bit and
// needs the lane stable for the bit time less twice its deskew range of 417 ps
// around that point, so a transition inside that aperture gives a random bit
void LinkReceiver::on_edge(Time now, unsigned lanes) {
  alignment_edge(now, !have_edge_ || now - last_edge_ > kClockStop);

  // A transmitter held in reset stops its forwarded clock and restarts with a
  // new symbol boundary and disparity. Idles carry no comma, and garbage can
  // mimic one, so the lanes decode garbage until the next good cell. The stop
  // itself is an error, and the errors after it until that cell are counted apart.
  if (have_edge_ && now - last_edge_ > kClockStop) {
    ++errors_.framing;
    error_times.push_back(now);
    for (Lane& state : lanes_) {
      state.realigning = true;
      state.collecting = true;
      state.restart_bits.clear();
      state.shift = 0;
    }
    have_edge_ = false;
    edges_ = 0;
  }
  if (have_edge_) {
    double period = double(now - last_edge_);
    double aperture = period / 2.0 - 417.0 * kPicosecond;
    for (int lane = 0; lane < kLanes; ++lane) {
      Lane& state = lanes_[lane];
      int current = last_lanes_ >> lane & 1;
      int next = lanes >> lane & 1;
      int bits[4] = {state.history[1], state.history[2], current, next};
      double delay = skew_[lane] * kPicosecond;
      int index = delay * 2 <= period ? 2 : 1;
      double before = period / 2.0 - delay + (2 - index) * period;
      double after = period - before;
      bool unstable = (bits[index - 1] != bits[index] && before < aperture) ||
                      (bits[index] != bits[index + 1] && after < aperture);
      int sample = bits[index];
      if (unstable) {
        noise_ ^= noise_ << 13;
        noise_ ^= noise_ >> 7;
        noise_ ^= noise_ << 17;
        sample = int(noise_ & 1);
      }
      state.history[0] = state.history[1];
      state.history[1] = state.history[2];
      state.history[2] = current;
      if (edges_ >= 4) lane_bit(lane, sample);
    }
  }
  ++edges_;
  have_edge_ = true;
  last_edge_ = now;
  last_lanes_ = lanes;
}

void LinkReceiver::lane_bit(int lane, int bit) {
  Lane& state = lanes_[lane];
  current_lane_ = lane;
  state.shift = uint16_t((state.shift << 1 | bit) & 0x3FF);
  ++state.bit_count;
  if (state.collecting) state.restart_bits.push_back(uint8_t(bit));
  if (is_comma(state.shift)) comma_seen(lane);

  // after a restart of the forwarded clock the lane must carry only idles up to
  // its first comma, or the transmitter started inside a cell
  if (state.collecting && is_comma(state.shift) && std::getenv("TB_DEBUG"))
    std::printf("  link %d lane %d comma %zu bits after its clock restarted, at %.3f us\n", link_, lane,
                state.restart_bits.size(), double(bench_.now()) / double(kMicrosecond));
  if (state.collecting && is_comma(state.shift) && state.restart_bits.size() >= 10) {
    state.collecting = false;
    long position = first_non_idle(state.restart_bits, state.restart_bits.size() - 10);
    if (position >= 0)
      bench_.fail("link " + std::to_string(link_) + " lane " + std::to_string(lane) + " sent a symbol other than " +
                  "K28.0 " + std::to_string((state.restart_bits.size() - 10 - size_t(position)) / 10) +
                  " symbols ahead of its first comma after its clock restarted, at " +
                  std::to_string(bench_.now() / kNanosecond) + " ns");
    state.restart_bits.clear();
  }
  if (is_comma(state.shift) && (!state.aligned || state.realigning || state.bit_count != 10)) {
    if (state.aligned && state.bit_count != 10) error(errors_.framing);
    if (!state.aligned || state.realigning) state.decoder.set(state.shift == 0b0011111010 ? -1 : 1);
    state.aligned = true;
    state.bit_count = 0;
    lane_symbol(lane, state.shift);
    return;
  }
  if (state.aligned && state.bit_count == 10) {
    state.bit_count = 0;
    lane_symbol(lane, state.shift);
  }
}

void LinkReceiver::error(uint64_t& counter) {
  ++counter;
  if (lanes_[current_lane_].realigning) {
    ++realignment_errors;
    return;
  }
  error_times.push_back(bench_.now());
}

void LinkReceiver::lane_symbol(int lane, uint16_t code) {
  Lane& state = lanes_[lane];
  Symbol symbol;
  DecodeStatus status = state.decoder.decode(code, symbol);
  if (status != DecodeStatus::kOk) {
    error(status == DecodeStatus::kCodeError ? errors_.code : errors_.disparity);
    state.in_cell = false;
    return;
  }
  if (symbol.control) {
    if (symbol.value == kK28_5) {
      if (state.in_cell) error(errors_.framing);

      // A cell cut on the lanes can leave this lane's last symbol decoded while
      // another lane's was not. Drop the flag here, or the next cell would be
      // assembled with this lane's stale last symbol.
      if (state.complete) {
        error(errors_.framing);
        state.complete = false;
      }
      state.in_cell = true;
      state.symbols = 0;
    } else if (symbol.value == kK28_0) {
      if (state.in_cell) error(errors_.framing);
      state.in_cell = false;
    } else {
      error(errors_.framing);
      state.in_cell = false;
    }
    return;
  }
  if (!state.in_cell) {
    error(errors_.framing);
    return;
  }
  state.data[state.symbols++] = symbol.value;
  if (state.symbols < 18) return;
  state.in_cell = false;
  if (state.complete) {
    error(errors_.framing);
    for (Lane& other : lanes_) other.complete = false;
  }
  state.complete = true;
  assemble();
}

void LinkReceiver::assemble() {
  for (const Lane& state : lanes_)
    if (!state.complete) return;
  uint8_t cell[72];
  for (int j = 0; j < 72; ++j) cell[j] = lanes_[j % 4].data[j / 4];
  for (Lane& state : lanes_) state.complete = false;
  if (crc8(cell, 7) != cell[7]) {
    error(errors_.crc);
    return;
  }
  for (Lane& state : lanes_) state.realigning = false;
  bench_.cell_departed(link_, cell, bench_.now());

  // a destroyed cell reaches the far end with a bad header check, which discards it as lost
  bool counted = losses_left_ > 0 && ++loss_count_ >= loss_every_;
  if (counted) {
    loss_count_ = 0;
    --losses_left_;
  }
  if (counted || bench_.chosen_for_loss(cell)) {
    ++destroyed;
    bench_.cell_destroyed(link_, cell, bench_.now());
    return;
  }
  ++cells_;
  bench_.cell_received(link_, cell, bench_.now());
}

// far-end credit sender

CreditSender::CreditSender(Testbench& bench, int link, double ppm)
    : bench_(bench), link_(link) {
  clock_.configure(75e6, ppm, Time(link + 1) * 2300 * kPicosecond);
  free_interval_ = Time(1e15 / (bench.definition.free_rate[link] * kLinkCellRate));
  depth_ = bench.definition.depth[link];
  if (bench.definition.far_end_depth[link] >= 0) depth_ = bench.definition.far_end_depth[link];
  count_gaps_ = bench.definition.far_end_counts_gaps[link];
}

Time CreditSender::next_time() const { return clock_.next_time(); }

void CreditSender::load_message() {
  uint8_t body[5] = {epoch_, uint8_t(received_), uint8_t(received_ >> 8), uint8_t(freed_),
                     uint8_t(freed_ >> 8)};
  uint8_t check = crc8(body, 5);
  if (corrupt_) check ^= 0x5A;
  bits_.clear();
  bit_position_ = 0;
  auto push = [this](uint16_t code) {
    for (int bit = 9; bit >= 0; --bit) bits_.push_back(code >> bit & 1);
  };
  push(encoder_.encode(kK28_5, true));
  for (uint8_t value : body) push(encoder_.encode(value, false));
  push(encoder_.encode(check, false));
}

void CreditSender::fire(Time now) {
  Vtb_top* top = bench_.top;
  switch (clock_.phase()) {
    case 0:
      set_bit(top->link_credit_clk, link_, true);
      if (!freeing_stalled_ && held_ > 0 && now >= next_free_) {
        --held_;
        ++freed_;
        next_free_ = now + free_interval_;
      }
      break;
    case 2:
      set_bit(top->link_credit_clk, link_, false);
      break;
    default:
      if (bit_position_ >= bits_.size()) load_message();
      set_bit(top->link_credit, link_, bits_[bit_position_++]);
      break;
  }
  clock_.advance();
}

CreditSender::Outcome CreditSender::receive(const uint8_t* header, Time now) {
  uint16_t sequence = uint16_t(header[3] | header[4] << 8);
  uint16_t distance = uint16_t(sequence - expected_);
  // a cell numbered before the restart is dropped and counted as a lost one
  if (header[5] != epoch_) {
    ++other_epoch;
    ++received_;
    ++freed_;
    ++expected_;
    return Outcome::kOtherEpoch;
  }
  if (distance >= 32768) {
    ++stale;
    return Outcome::kStale;
  }
  last_gap = distance;
  if (distance > 0 && count_gaps_) {
    received_ = uint16_t(received_ + distance);
    freed_ = uint16_t(freed_ + distance);
    gap_cells += distance;
  }
  ++received_;
  if (held_ == 0) next_free_ = now + free_interval_;
  ++held_;
  most_held = std::max(most_held, held_);
  expected_ = uint16_t(sequence + 1);
  if (held_ > depth_) {
    bench_.fail("far end of link " + std::to_string(link_) + " holds " +
                std::to_string(held_) + " cells, more than its depth");
  }
  return distance > 0 ? Outcome::kAfterGap : Outcome::kAccepted;
}

void CreditSender::restart() {
  ++epoch_;
  received_ = 0;
  freed_ = 0;
  held_ = 0;
  expected_ = 0;
}

// USB host behind an FT232H-style synchronous FIFO

UsbHost::UsbHost(Testbench& bench, uint64_t seed) : bench_(bench), random_(seed ^ 0x55B0B5EEDull) {
  clock_.configure(60e6, 25, 900 * kPicosecond);
}

Time UsbHost::next_time() const { return clock_.next_time(); }

void UsbHost::fire(Time now) {
  Vtb_top* top = bench_.top;
  auto chance = [this](double probability) {
    return std::uniform_real_distribution<double>(0, 1)(random_) < probability;
  };
  switch (clock_.phase()) {
    case 0: {
      bool available = !top->usb_rxf_n;
      bool space = !top->usb_txe_n;
      ++cycles_;
      if (!top->usb_rd_n) {
        if (rxf_pulse_) ++rxf_hits;
        if (available && !outgoing_.empty()) {
          Outgoing byte = std::move(outgoing_.front());
          outgoing_.pop_front();
          byte_taken(byte);
        }
      }
      if (!top->usb_wr_n) {
        if (space) response_byte(top->usb_data_seen, now);
        else if (txe_pulse_) ++txe_hits;
      }
      top->usb_clk = 1;
      while (!edge_actions_.empty() && edge_actions_.begin()->first <= cycles_) {
        auto action = std::move(edge_actions_.begin()->second);
        edge_actions_.erase(edge_actions_.begin());
        action();
      }
      // a trace read answers with 16 bytes per record, at most one byte per cycle
      Time patience = 300 * kMicrosecond;
      if (!pending_.empty() && pending_.front().trace_records > 0)
        patience += Time(pending_.front().trace_records) * 500 * kNanosecond;
      if (!pending_.empty() && now - std::max(front_since_, pending_.front().issued) > patience) {
        ++errors;
        RegisterRequest request = std::move(pending_.front());
        bench_.fail(request.trace_records >= 0
                        ? "USB trace read of " + std::to_string(request.trace_records) + " records never answered"
                        : "USB request to " + hex(request.address) + " never answered");
        pending_.pop_front();
        answer_.clear();
        front_since_ = now;
        if (request.serial) answered_through_ = std::max(answered_through_, request.serial);
        // the requester learns of it, so that a chain of requests can end
        if (request.trace_done) request.trace_done(-1, {});
        else if (request.done) request.done(-1, 0);
      }
      break;
    }
    case 1: {
      // FIFO outputs change a quarter cycle after the rising edge, for the edge numbered next
      uint64_t next = cycles_ + 1;
      bool empty = outgoing_.empty();
      bool read_pulse = !empty && !rxf_pulse_ && rxf_probability_ > 0 && chance(rxf_probability_);
      rxf_pulse_ = read_pulse;
      rxf_pulses += read_pulse;
      top->usb_rxf_n = empty || read_pulse;
      top->usb_host_data = empty ? 0 : outgoing_.front().value;

      // a pulse keeps one low edge on each side, so it never joins a stall
      bool held = now < space_held_until_;
      bool stall = !held_low_ && stalled(next);
      bool write_pulse = !held_low_ && !held && !stall && !stalled(next - 1) && !stalled(next + 1) && !txe_pulse_ &&
                         txe_probability_ > 0 && chance(txe_probability_);
      txe_pulse_ = write_pulse;
      txe_pulses += write_pulse;
      top->usb_txe_n = held || stall || write_pulse;
      break;
    }
    case 2:
      top->usb_clk = 0;
      break;
    default:
      break;
  }
  clock_.advance();
}

std::vector<uint8_t> UsbHost::abandon() {
  std::vector<uint8_t> bytes;
  if (pending_.empty()) return bytes;
  if (answer_.size() > 3) bytes.assign(answer_.begin() + 3, answer_.end());
  answer_.clear();
  if (pending_.front().serial) answered_through_ = std::max(answered_through_, pending_.front().serial);
  pending_.pop_front();
  front_since_ = bench_.now();
  return bytes;
}

// The bridge reads no byte beyond the last one of a request before it has
// answered, so every request before the one that a byte belongs to must be answered.
void UsbHost::byte_taken(Outgoing& byte) {
  if (taken_) taken_(byte.value, byte.issued, byte.client);
  if (byte.taken) byte.taken(cycles_);
  if (!byte.serial || byte.serial <= answered_through_ + 1) return;
  if (early_reads++ == 0)
    bench_.fail("the bridge took a byte of USB request " + std::to_string(byte.serial) + " at edge " +
                std::to_string(cycles_) + " before the answer to request " + std::to_string(answered_through_ + 1) +
                " had arrived");
}

void UsbHost::send_raw(const std::vector<uint8_t>& bytes, std::function<void(size_t, uint64_t)> taken) {
  started_ = true;
  for (size_t i = 0; i < bytes.size(); ++i) {
    Outgoing byte;
    byte.value = bytes[i];
    if (taken) byte.taken = [taken, i](uint64_t edge) { taken(i, edge); };
    outgoing_.push_back(std::move(byte));
  }
}

void UsbHost::expect_answer(RegisterRequest request) {
  request.serial = 0;
  request.issued = bench_.now();
  pending_.push_back(std::move(request));
}

void UsbHost::capture(bool enabled) {
  capturing_ = enabled;
  captured.clear();
  answer_.clear();
}

void UsbHost::pass_through(std::function<void(uint8_t, Time, int)> taken, std::function<void(uint8_t)> answered) {
  taken_ = std::move(taken);
  answered_ = std::move(answered);
}

void UsbHost::end_pass_through() {
  taken_ = nullptr;
  answered_ = nullptr;
  outgoing_.clear();
}

void UsbHost::send(const uint8_t* bytes, size_t count, int client) {
  for (size_t i = 0; i < count; ++i) {
    Outgoing byte;
    byte.value = bytes[i];
    byte.issued = bench_.now();
    byte.client = client;
    outgoing_.push_back(std::move(byte));
  }
}

void UsbHost::issue(RegisterRequest request) {
  started_ = true;
  request.issued = bench_.now();
  // a trace read lost on its way to the bridge, as a planted fault
  if (request.trace_records > 0 && bench_.lose_trace_read()) {
    pending_.push_back(std::move(request));
    return;
  }
  request.serial = next_serial_++;
  std::vector<uint8_t> bytes = {0xA5};
  if (request.trace_records >= 0) {
    bytes.push_back(0x03);
    for (int shift = 16; shift >= 0; shift -= 8) bytes.push_back(uint8_t(request.first_record >> shift));
    bytes.push_back(uint8_t(request.trace_records >> 8));
    bytes.push_back(uint8_t(request.trace_records));
    if (request.trace_records > 0 && request.first_record < (1u << 21)) ++trace_reads_passed_on;
  } else {
    bytes.push_back(request.write ? 0x01 : 0x02);
    bytes.push_back(uint8_t(request.address >> 8));
    bytes.push_back(uint8_t(request.address));
    if (request.write)
      for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(uint8_t(request.data >> shift));
    if (request.address == 0x0004) {
      if (request.write) ++scratch_writes[request.data];
      else ++scratch_reads;
    }
  }
  for (uint8_t value : bytes) outgoing_.push_back({value, request.serial, nullptr});
  pending_.push_back(std::move(request));
}

void UsbHost::write(uint16_t address, uint32_t data, std::function<void(int, uint32_t)> done) {
  RegisterRequest request;
  request.write = true;
  request.address = address;
  request.data = data;
  request.done = std::move(done);
  issue(std::move(request));
}

void UsbHost::read(uint16_t address, std::function<void(int, uint32_t)> done) {
  RegisterRequest request;
  request.address = address;
  request.done = std::move(done);
  issue(std::move(request));
}

void UsbHost::trace_read(uint32_t first, uint16_t count, std::function<void(int, std::vector<uint8_t>)> done) {
  RegisterRequest request;
  request.trace_records = count;
  request.first_record = first;
  request.trace_done = std::move(done);
  issue(std::move(request));
}

void UsbHost::response_byte(uint8_t value, Time now) {
  if (std::getenv("TB_DEBUG")) std::printf("  usb %.3f us answer byte %02x\n", double(now) / kMicrosecond, value);
  if (answered_) {
    answered_(value);
    return;
  }

  // the host purges the FIFO before its first request, as a driver does when it opens the device
  if (!started_) {
    ++purged;
    return;
  }
  if (capturing_) {
    captured.push_back({value, cycles_});
    last_byte = now;
    return;
  }
  if (answer_.empty() && value != 0x5A) {
    ++errors;
    bench_.fail("USB answer starts with " + hex(value) + " instead of 0x5A");
    return;
  }
  answer_.push_back(value);
  if (answer_.size() < 3) return;
  if (answer_.size() == 3 && answer_[1] == 0x03 && answer_[2] != 0 && bench_.spoil_answer_command()) answer_[1] = 0x01;
  if (pending_.empty()) {
    ++errors;
    bench_.fail("USB answer without a request");
    answer_.clear();
    return;
  }
  bool trace_answer = answer_[1] == 0x03;
  bool trace_request = pending_.front().trace_records >= 0;
  if (trace_answer != trace_request) {
    ++errors;
    bench_.fail(std::string("USB answer to a ") + (trace_request ? "trace read" : "register request") +
                " carries command " + hex(answer_[1]));
    if (pending_.front().serial) answered_through_ = std::max(answered_through_, pending_.front().serial);
    pending_.pop_front();
    answer_.clear();
    return;
  }
  size_t length = answer_[1] == 0x02 ? 7 : 3;
  if (trace_answer && answer_[2] == 0) length += 16 * size_t(pending_.front().trace_records);
  if (answer_.size() < length) return;
  RegisterRequest request = std::move(pending_.front());
  pending_.pop_front();
  front_since_ = now;
  int status = answer_[2];
  uint32_t data = 0;
  if (length == 7) data = uint32_t(answer_[3]) << 24 | answer_[4] << 16 | answer_[5] << 8 | answer_[6];
  std::vector<uint8_t> bytes;
  if (trace_answer) bytes.assign(answer_.begin() + 3, answer_.end());
  answer_.clear();
  bool read_answer = length == 7;
  if (!trace_answer && read_answer == request.write) {
    ++errors;
    bench_.fail("USB answer to a " + std::string(request.write ? "write" : "read") + " carries the other command");
    if (request.serial) answered_through_ = std::max(answered_through_, request.serial);
    return;
  }

  // the planted fault sees the answer complete later than it arrived
  if (answer_delay_edges > 0) {
    auto shared = std::make_shared<RegisterRequest>(std::move(request));
    at_edge(cycles_ + uint64_t(answer_delay_edges),
            [this, shared, status, data, bytes] { deliver(std::move(*shared), status, data, bytes); });
    return;
  }
  deliver(std::move(request), status, data, std::move(bytes));
}

void UsbHost::deliver(RegisterRequest request, int status, uint32_t data, std::vector<uint8_t> bytes) {
  if (request.serial) answered_through_ = std::max(answered_through_, request.serial);
  if (request.trace_records >= 0) {
    if (request.trace_done) request.trace_done(status, std::move(bytes));
    return;
  }
  if (request.done) request.done(status, data);
}

}  // namespace tb
