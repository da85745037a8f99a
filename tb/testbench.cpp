#include "testbench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "Vtb_top.h"
#include "host_mode.h"
#include "phy_models.h"
#include "usb_session.h"
#include "verilated.h"

namespace tb {
namespace {

constexpr uint32_t kIdValue = 0x48514F53;
constexpr uint32_t kDomainReset = 0x0100;
constexpr uint32_t kDomainStatus = 0x0104;
constexpr uint32_t kSdramReset = 1u << 12;
// an enqueue or dequeue this close to a descriptor access meets it
constexpr uint64_t kMeetingCycles = 4;
constexpr int kFreeCellsIdle = 2044;
constexpr uint32_t kScratchValue = 0x5CA7C4ED;

Time microseconds(double value) { return Time(value * double(kMicrosecond)); }

uint32_t frames_register(int ingress, int offset) { return 0x800 + 32 * ingress + offset; }
uint32_t cells_register(int port, int offset) { return 0x900 + 32 * port + offset; }
uint32_t port_status(int port) { return 0x1004 + 0x100 * port; }
uint32_t sent_count(int port) { return 0x1014 + 0x100 * port; }

// the link receiver stamps a cell later than cell_sent by a crossing delay that can differ by a core cycle
constexpr Time kDepartureSlack = 40 * kNanosecond;

size_t id_offset(const std::vector<uint8_t>& bytes) {
  return bytes.size() > 13 && bytes[12] == 0x81 && bytes[13] == 0x00 ? 18 : 14;
}

// registers that read back exactly what was written and that traffic does not change
bool reads_back(uint16_t address) {
  if (address >= 0x0200 && address < 0x0640) return true;
  if (address < 0x1000) return false;
  uint16_t offset = address & 0xFF;
  if (offset >= 0x40 && offset < 0xC0) return (offset & 0xF) != 0x8;
  return offset == 0x00 || offset == 0x08 || offset == 0x0C || offset == 0x10 || offset == 0x28 ||
         offset == 0x2C;
}

}  // namespace

uint64_t frame_id(const std::vector<uint8_t>& head) {
  size_t offset = id_offset(head);
  uint64_t id = 0;
  if (head.size() >= offset + 8)
    for (int i = 0; i < 8; ++i) id |= uint64_t(head[offset + i]) << (8 * i);
  return id;
}

Testbench::Testbench(const CaseDefinition& case_definition, Vtb_top* design, const HostOptions& host)
    : top(design), definition(case_definition), lockstep(new Lockstep), host_options_(host) {
  for (int p = 0; p < kPorts; ++p) {
    phys_.emplace_back(new RgmiiPhy(*this, p, definition.phy_ppm[p]));
    phys_.back()->set_profile(definition.traffic[p]);
    receivers_.emplace_back(new LinkReceiver(*this, p));
    receivers_.back()->set_skew(definition.skew[p]);
    senders_.emplace_back(new CreditSender(*this, p, definition.credit_ppm[p]));
    transmitters_.emplace_back(new RgmiiTransmitter(*this, p));
  }
  host_.reset(new UsbHost(*this, definition.seed));
  host_->set_stall(definition.usb.stall);
  if (definition.usb.rxf > 0) host_->set_rxf_pulses(1.0 / definition.usb.rxf);
  if (fault("usb_answer_late")) host_->answer_delay_edges = 16;
  bridge_.reset(new BridgeSession(*this));
  silent_core_probe = fault("core_probe_silent");
  silent_scheduler_probe = fault("scheduler_probe_silent");
  mdio_.reset(new MdioBus(*this));
  lockstep->cell_write_started = [this](int port, uint64_t header) { cell_write(port, header); };
  lockstep->flush_seen = [this](int port, bool cut) { transmit_flush(port, cut); };
  lockstep->cell_sent_seen = [this](int port) {
    if (!cell_done_resets_ || port != cell_done_resets_->link || cell_done_resets_->counts.size() < 2) return;
    CellCounts& counts = cell_done_resets_->counts.back();
    if (counts.cell_sent == kNever) counts.cell_sent = now_;
  };
}

Testbench::~Testbench() = default;

Frame* Testbench::new_frame(int ingress) {
  frames_.emplace_back(new Frame);
  Frame* frame = frames_.back().get();
  frame->id = next_frame_id_++;
  frame->ingress = ingress;
  frame_by_id_[frame->id] = frame;
  // the frames that a link destroys, after the last of which the PHY pauses
  if (lose_next_[ingress] > 0) {
    frames_to_lose_.insert(frame->id);
    chosen_frames_.push_back(frame->id);
    if (--lose_next_[ingress] == 0) {
      phys_[ingress]->pause(true);
      schedule(now_ + pause_hold_[ingress], [this, ingress](Time) { phys_[ingress]->pause(false); });
    }
  }
  return frame;
}

void Testbench::fail(const std::string& message) {
  if (failures_.size() < 50) failures_.push_back(message);
}

void Testbench::schedule(Time at, std::function<void(Time)> action) {
  events_.emplace(at, std::move(action));
}

uint32_t Testbench::reg(uint32_t address) const {
  auto found = registers_.find(address);
  return found == registers_.end() ? 0 : found->second;
}

// startup and configuration

void Testbench::poll_ready(Time started) {
  host_->read(0x0000, [this, started](int status, uint32_t data) {
    if (status == 0 && data == kIdValue) {
      // a nonzero SCRATCH also shows later that a core reset cleared it
      host_->write(0x0004, kScratchValue);
      host_->read(0x0004, [this](int read_status, uint32_t value) {
        if (read_status != 0 || value != kScratchValue) fail("SCRATCH reads " + hex(value) + " after a write");
      });
      poll_initialized([this] {
        configure(
            [this] {
              if (definition.trace_capture) trace_prepare([this] { start_traffic(); }, now_);
              else start_traffic();
            },
            true);
      });
      return;
    }
    if (status == 0) fail("ID reads " + hex(data));
    if (now_ - started > 2000 * kMicrosecond) {
      fail("the design did not answer ID within 2 ms of the first request");
      finished_ = true;
      return;
    }
    schedule(now_ + 2 * kMicrosecond, [this, started](Time) { poll_ready(started); });
  });
}

void Testbench::poll_initialized(std::function<void()> then) {
  auto answers = std::make_shared<int>(0);
  auto ready = std::make_shared<int>(0);
  for (int p = 0; p < kPorts; ++p) {
    host_->read(uint16_t(port_status(p)), [this, answers, ready, then](int status, uint32_t data) {
      if (status == 0 && (data >> 3 & 1)) ++*ready;
      if (++*answers < kPorts) return;
      if (*ready == kPorts) then();
      else schedule(now_ + 5 * kMicrosecond, [this, then](Time) { poll_initialized(then); });
    });
  }
}

void Testbench::configure(std::function<void()> then, bool verify) {
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  try {
    writes = configuration_writes(definition);
  } catch (const std::exception& problem) {
    fail(problem.what());
    finished_ = true;
    return;
  }
  if (std::getenv("TB_DEBUG"))
    for (const auto& [port, table] : calendar_tables(definition)) {
      std::printf("  calendar of port %d:", port);
      for (size_t entry = 0; entry < table.size(); ++entry)
        if (table[entry] != 2047) std::printf(" %zu:%u", entry, table[entry]);
      std::printf("\n");
    }
  for (size_t i = 0; i < writes.size(); ++i) {
    uint16_t address = writes[i].first;
    bool final_write = i + 1 == writes.size();
    uint32_t data = writes[i].second;
    host_->write(address, data, [this, address](int status, uint32_t) {
      if (status != 0)
        fail("configuration write to " + hex(address) + " answered with status " + std::to_string(status));
    });
    if (verify && reads_back(address))
      host_->read(address, [this, address, data](int status, uint32_t value) {
        if (status == 0 && value != data)
          fail("configuration register " + hex(address) + " reads " + hex(value) + " after a write of " + hex(data));
      });
    if (final_write)
      host_->read(0x0000, [then](int, uint32_t) { then(); });
  }
  if (writes.empty()) then();
}

void Testbench::start_traffic() {
  traffic_start_ = now_;
  traffic_started_ = true;
  // the host's queue rates are not known here, so the drain waits for missing frames half of the case's drain time
  if (host_mode()) slow_patience_ = microseconds(definition.drain_us / 2);
  else
    for (const auto& entry : queue_bounds(definition)) {
      double cell_time = 64.0 / (double(entry.second.rate_kbps) * 125.0) * 1e15;
      slow_patience_ = std::max(slow_patience_, Time(2 * cell_time) + 52 * kMicrosecond);
    }
  notes_.push_back("traffic started at " + std::to_string(now_ / kMicrosecond) + " us");
  for (auto& phy : phys_) phy->start_traffic(now_);
  bridge_->traffic_started();
  build_events();
  traffic_end_ = traffic_start_ + microseconds(definition.traffic_us);
  schedule(traffic_end_, [this](Time) {
    for (auto& phy : phys_) phy->stop_traffic();
    if (!host_mode()) drain_check();
  });
}

void Testbench::drain_check() {
  // the statistics reads would land inside a checked batch
  if (!bridge_->idle()) {
    schedule(now_ + 10 * kMicrosecond, [this](Time) { drain_check(); });
    return;
  }
  bool timed_out = now_ > traffic_end_ + microseconds(definition.drain_us);
  bool phys_idle = std::all_of(phys_.begin(), phys_.end(), [](const auto& phy) { return phy->idle(); });
  Time last_cell = 0;
  for (const auto& cells : link_cells_)
    if (!cells.empty()) last_cell = std::max(last_cell, cells.back().first);
  // a slow queue sends one cell a round, so missing frames get a longer wait
  Time patience = unresolved_frames() ? slow_patience_ : 30 * kMicrosecond;
  bool quiet = now_ > last_cell + patience && now_ > traffic_end_ + 30 * kMicrosecond;
  if (timed_out || (phys_idle && quiet && reconfigurations_ == 0 && host_->idle() && mdio_->idle())) {
    if (timed_out && !quiet) {
      std::string last;
      for (int link = 0; link < kPorts; ++link)
        last += " " + (link_cells_[link].empty() ? std::string("none")
                                                  : std::to_string(link_cells_[link].back().first / kMicrosecond));
      fail("cells still arrive at the end of the drain, so the counters are read in motion (last cell of each link at" +
           last + " us)");
    }
    read_statistics();
    return;
  }
  schedule(now_ + 10 * kMicrosecond, [this](Time) { drain_check(); });
}

bool Testbench::unresolved_frames() const {
  for (const auto& frame : frames_)
    if (frame->good && !frame->delivered && !frame_excused(*frame)) {
      if (definition.expect.lane_failure && frame->fabric_port == definition.expect.lane_failure_link)
        continue;
      return true;
    }
  return false;
}

void Testbench::read_statistics() {
  notes_.push_back("statistics read from " + std::to_string(now_ / kMicrosecond) + " us");
  std::vector<uint32_t> addresses = {0x0014, 0x0018, 0x001C};
  for (int i = 0; i < kPorts; ++i)
    for (int offset = 0; offset < 20; offset += 4) addresses.push_back(frames_register(i, offset));
  for (int p = 0; p < kPorts; ++p)
    for (int offset = 0; offset <= 20; offset += 4) addresses.push_back(cells_register(p, offset));
  for (int p = 0; p < kPorts; ++p) addresses.push_back(sent_count(p));
  for (int p = 0; p < kPorts; ++p) addresses.push_back(port_status(p));
  for (const auto& expected : definition.expect.registers) addresses.push_back(expected.first);
  for (size_t i = 0; i < addresses.size(); ++i) {
    uint32_t address = addresses[i];
    bool final_read = i + 1 == addresses.size();
    host_->read(uint16_t(address), [this, address, final_read](int status, uint32_t data) {
      if (status != 0) fail("statistics read of " + hex(address) + " answered with status " + std::to_string(status));
      registers_[address] = data;
      if (!final_read) return;
      auto finish = [this] {
        evaluate();
        finished_ = true;
      };
      if (definition.trace_capture) trace_readout(finish);
      else finish();
    });
  }
}

// case events

// A reset placed inside frames reaches every ingress port that sends, or only the
// receive domains that it names. It is requested once each of those ports is at
// least 250 bytes into a frame with 500 left, and must still find the same
// frames, 1 us from their ends, when the write is answered.
bool Testbench::inside_frames(uint32_t bits, size_t done, size_t left) const {
  for (int i = 0; i < kPorts; ++i) {
    if (!phys_[i]->enabled()) continue;
    if ((bits & 0x3C) && !(bits >> (2 + i) & 1)) continue;
    const Frame* frame = phys_[i]->frame();
    if (!frame || phys_[i]->bytes_left() < left || phys_[i]->bytes_sent() < done)
      return false;
  }
  return true;
}

void Testbench::reset_inside_frames(uint32_t bits, Time hold, Time since) {
  if (inside_frames(bits, 250, 500)) {
    domain_reset(bits, hold, true);
    return;
  }
  if (now_ - since > 50 * kMicrosecond) {
    fail("no moment within 50 us of " + std::to_string(since / kNanosecond) +
         " ns found every ingress port inside a frame for a reset");
    return;
  }
  schedule(now_ + 100 * kNanosecond, [this, bits, hold, since](Time) { reset_inside_frames(bits, hold, since); });
}

void Testbench::check_inside_frames(Time requested, uint32_t bits) {
  std::string positions;
  for (int i = 0; i < kPorts; ++i) {
    if (!phys_[i]->enabled()) continue;
    if ((bits & 0x3C) && !(bits >> (2 + i) & 1)) continue;
    const Frame* frame = phys_[i]->frame();
    bool inside = frame && frame->start < requested && phys_[i]->bytes_left() >= 125;
    if (!inside) {
      fail("the reset requested at " + std::to_string(requested / kNanosecond) +
           " ns did not fall inside a frame on ingress " + std::to_string(i));
      continue;
    }
    positions += " " + std::to_string(phys_[i]->bytes_sent()) + " of " +
                 std::to_string(frame->bytes.size());
  }
  if (!positions.empty()) notes_.push_back("the reset held the frames on the ingress ports at bytes" + positions);
}

void Testbench::domain_reset(uint32_t bits, Time hold, bool placed, bool forced) {
  Time start = now_;
  board_reset(bits, 0);
  if (forced)
    forced_requests_ |= bits;
  else
    host_->write(kDomainReset, bits, [this, bits, start, placed](int status, uint32_t) {
      board_reset(bits, 1);
      if (status != 0) fail("DOMAIN_RESET write " + hex(bits) + " answered with status " + std::to_string(status));
      if (placed) check_inside_frames(start, bits);
    });
  if (bits == 1u << 13) {
    // The USB reset clears itself once its answer has left, and the next request
    // waits in the USB FIFO through the reset, so it is the first after it.
    host_->read(kDomainReset, [this](int status, uint32_t value) {
      if (status != 0 || (value >> 13 & 1))
        fail("first request after the USB reset answered with status " + std::to_string(status) +
             " and DOMAIN_RESET " + hex(value) + ", the USB bit cleared expected");
    });
    host_->read(kDomainStatus, [this](int status, uint32_t value) {
      if (status != 0 || (value >> 13 & 1))
        fail("DOMAIN_STATUS reads " + hex(value) + " with status " + std::to_string(status) +
             " after the USB reset, the USB bit cleared expected");
    });
    excuses_.push_back({{start, start + 5 * kMicrosecond}, -1, -1, false, false});
    return;
  }

  Time release = start + hold;
  schedule(release, [this, bits](Time) {
    forced_requests_ &= ~bits;
    board_reset(bits, 2);
    host_->write(kDomainReset, 0, [this, bits](int status, uint32_t) {
      board_reset(bits, 3);
      if (status != 0) fail("DOMAIN_RESET release answered with status " + std::to_string(status));
    });
    if (bits & 1) {
      ++reconfigurations_;
      // back-to-back with the release, so it can land on the first cycle after it
      auto attempts = std::make_shared<int>(0);
      auto probe = std::make_shared<std::function<void()>>();
      *probe = [this, attempts, probe] {
        host_->read(0x0004, [this, attempts, probe](int status, uint32_t data) {
          ++*attempts;
          if (status == 0 && data != 0) fail("SCRATCH reads " + hex(data) + " after a core reset");
          if (status == 0) {
            // the schedulers are still initializing, so a write to one must be refused
            host_->write(0x1008, 16, [this](int write_status, uint32_t) {
              if (write_status != 1)
                fail("CREDIT_DEPTH write during initialization answered with status " + std::to_string(write_status));
            });
            auto configure_again = [this] {
              poll_initialized([this] {
                configure(
                    [this] {
                      --reconfigurations_;
                      notes_.push_back("configured again at " + std::to_string(now_ / kMicrosecond) + " us");
                    },
                    false);
              });
            };
            if (class_reads_after_reset_) {
              waiting_class_read_ = true;
              first_class_read([this, configure_again] { class_level_reads(true, configure_again); }, 0);
            } else {
              configure_again();
            }
          } else if (*attempts < 64) {
            (*probe)();
          } else {
            fail("core registers still answer with an error 64 requests after the core reset");
          }
        });
      };
      (*probe)();
    } else if (bits & kSdramReset) {
      // the registers are back at their reset values and the SDRAM is not yet initialized
      host_->read(0x0384, [this](int status, uint32_t value) {
        if (fault("sdram_status")) value |= 1;
        if (status != 0 || value != 0)
          fail("TRACE_STATUS reads " + hex(value) + " with status " + std::to_string(status) +
               " in the first request after an SDRAM reset, 0 expected");
      });
      if (definition.trace_capture) trace_enable(nullptr);
    } else {
      host_->read(kDomainStatus, [this](int status, uint32_t) {
        if (status != 0) fail("DOMAIN_STATUS read after a reset answered with status " + std::to_string(status));
      });
    }
  });
  reset_windows(bits, start, release);
}

// frames and link faults excused by a reset from its request to 10 us after its release
void Testbench::reset_windows(uint32_t bits, Time start, Time release) {
  if (bits & 1) core_reset_seen_ = true;
  if (bits & 0xC0) word_reset_seen_ = true;
  for (int i = 0; i < kPorts; ++i)
    if (bits >> (2 + i) & 1) rx_reset_seen_[i] = true;
  Time end = release + 10 * kMicrosecond;
  if (std::getenv("TB_DEBUG"))
    std::printf("  domain reset %s from %.3f to %.3f us\n", hex(bits).c_str(), double(start) / kMicrosecond,
                double(release) / kMicrosecond);
  if (bits & 1) {
    excuses_.push_back({{start, end}, -1, -1, true, true});

    // the reset emptied the buffer, so a frame begun on a link before its release never ends
    schedule(end, [this, release](Time) {
      for (auto& frames : partial_)
        for (auto entry = frames.begin(); entry != frames.end();)
          entry = entry->second.started < release ? frames.erase(entry) : std::next(entry);
    });
  }
  for (int i = 0; i < kPorts; ++i)
    if (bits >> (2 + i) & 1) excuses_.push_back({{start - kMicrosecond, end}, i, -1, false, false});
  for (int side = 0; side < 2; ++side)
    if (bits >> (6 + side) & 1)
      for (int link = 2 * side; link < 2 * side + 2; ++link) {
        excuses_.push_back({{start, end}, -1, link, true, true, true});
        last_loss_[link] = std::max(last_loss_[link], release);
      }

  // A word clock reset loses the cells in the transmit FIFO, so the frames in
  // flight on its links can end early or go on without their first cells at
  // any later time, at the rate of their queues.
  if (bits & 0xC0)
    schedule(release, [this, bits](Time) {
      for (int link = 0; link < kPorts; ++link) {
        if (!(bits >> (6 + link / 2) & 1)) continue;
        for (auto& entry : partial_[link]) entry.second.cut = true;
        word_reset_cut_[link] = true;
        flush_unseen_[link] = true;
        framed_since_reset_[link].clear();
      }
    });
}

// A word clock reset forced into DOMAIN_RESET in the first cycle of the cell
// write that the trigger names flushes the transmit FIFO 80 to 100 ns later,
// inside the write of nine core cycles.
void Testbench::reset_at_cell_write(uint32_t bits, Time hold, const CellWriteTrigger& trigger) {
  CellWriteTrigger armed = trigger;
  int link = trigger.link;
  armed.action = [this, bits, hold, link] {
    Time delay = fault("cell_write_late") ? kMicrosecond : 0;
    schedule(now_ + delay, [this, bits, hold, link](Time) {
      notes_.push_back("word clock reset " + hex(bits) + " forced at " + std::to_string(now_ / kNanosecond) +
                       " ns in a cell write into transmit FIFO " + std::to_string(link));
      forced_cuts_.push_back({link, now_});
      domain_reset(bits, hold, false, true);
    });
  };
  cell_write_triggers_.push_back(std::move(armed));
}

void Testbench::cell_write(int link, uint64_t header) {
  if (cell_done_resets_ && link == cell_done_resets_->link) cell_done_resets_->written.push_back(uint16_t(header >> 24));
  bool first = header >> 12 & 1;
  bool last = header >> 13 & 1;
  // the cells of a frame follow one another in its queue, class and destination
  int& index = cell_in_frame_[link][int(header & 0x3FF)];
  index = first ? 0 : index + 1;
  for (auto trigger = cell_write_triggers_.begin(); trigger != cell_write_triggers_.end(); ++trigger) {
    if (trigger->link != link || (trigger->cell >= 0 && trigger->cell != index) || (trigger->last && !last)) continue;
    schedule(now_, [action = std::move(trigger->action)](Time) { action(); });
    cell_write_triggers_.erase(trigger);
    return;
  }
}

// The cells that a link carries last before a PHY pauses are those of the
// frames that the PHY sent last, known by the frame identity in their payload
// whatever the latency through the design.
void Testbench::lose_next_frames(int ingress, int count, Time hold) {
  lose_next_[ingress] = count;
  pause_hold_[ingress] = hold;
}

bool Testbench::chosen_for_loss(const uint8_t* cell) {
  uint64_t header = 0;
  for (int i = 0; i < 8; ++i) header |= uint64_t(cell[i]) << (8 * i);
  if (frames_to_lose_.empty() || !(header >> 12 & 1)) return false;
  int count = int(header >> 14 & 0x3F) + 1;
  return frames_to_lose_.erase(frame_id(std::vector<uint8_t>(cell + 8, cell + 8 + count))) > 0;
}

void Testbench::transmit_flush(int link, bool cut) {
  if (cell_done_resets_ && link == cell_done_resets_->link && cell_done_resets_->counts.size() > 1) {
    CellCounts& counts = cell_done_resets_->counts.back();
    if (counts.flushed == kNever) counts.flushed = now_;
  }
  for (auto forced = forced_cuts_.begin(); forced != forced_cuts_.end(); ++forced) {
    if (forced->first != link) continue;
    std::string what = "the word clock reset forced at " + std::to_string(forced->second / kNanosecond) +
                       " ns flushed transmit FIFO " + std::to_string(link) + " " +
                       std::to_string((now_ - forced->second) / kNanosecond) + " ns later";
    if (cut) notes_.push_back(what + ", inside the cell write");
    else fail(what + ", outside a cell write");
    forced_cuts_.erase(forced);
    return;
  }
}

void Testbench::far_end_restart(int link, Time stop) {
  held_at_restart_.push_back({link, senders_[link]->held()});
  senders_[link]->restart();
  if (!stop) return;
  senders_[link]->stop_clock();
  top->link_credit_clk &= ~(1u << link);
  schedule(now_ + stop, [this, link](Time now) { senders_[link]->start_clock(now); });
  halts_[link].push_back({now_, now_ + stop});
}

// reads a queue bucket through the table port and writes it back with new tokens
void Testbench::bucket_write(int port, uint32_t queue, uint32_t tokens) {
  uint16_t base = uint16_t(0x1000 + 0x100 * port);
  auto check = [this](const char* what) {
    return [this, what](int status, uint32_t) {
      if (status != 0) fail(std::string(what) + " answered with status " + std::to_string(status));
    };
  };
  host_->write(base + 0xC0, queue, check("TABLE_ADDRESS write"));
  host_->write(base + 0xD0, 1, check("bucket read command"));
  host_->write(base + 0xC4, tokens, check("TABLE_DATA0 write"));
  host_->write(base + 0xD0, 2, check("bucket write command"));
}

// reads a queue descriptor through the table port
void Testbench::descriptor_read(int port, uint32_t queue) {
  uint16_t base = uint16_t(0x1000 + 0x100 * port);
  auto check = [this](const char* what) {
    return [this, what](int status, uint32_t) {
      if (status != 0) fail(std::string(what) + " answered with status " + std::to_string(status));
    };
  };
  ++descriptor_reads_issued_;
  host_->write(base + 0xC0, 1u << 12 | queue, check("TABLE_ADDRESS write"));
  host_->write(base + 0xD0, 1, check("descriptor read command"));
  host_->read(base + 0xC4, check("TABLE_DATA0 read"));
  host_->read(base + 0xC8, check("TABLE_DATA1 read"));
  host_->read(base + 0xCC, [this](int status, uint32_t) {
    if (status != 0) fail("TABLE_DATA2 read answered with status " + std::to_string(status));
    else ++descriptor_reads_answered_;
  });
}

// values: cycle, commit_valid, commit queue, response_valid, response_accept, pick_valid,
// pick queue, reg_valid, reg_write, reg_offset, reg_wdata, reg_ack, reg_error
void Testbench::scheduler_cycle(int port, const uint64_t* values) {
  ++scheduler_probe_calls_;
  uint64_t cycle = values[0];
  if (cycle == 0) {
    ++scheduler_epoch_[port];
    commits_waiting_[port].clear();
  }
  uint64_t when = scheduler_epoch_[port] << 40 | cycle;
  // the first commit goes unseen, as a planted fault
  bool commit = values[1];
  if (commit && !commit_dropped_ && fault("commit_unseen")) {
    commit_dropped_ = true;
    commit = false;
  }
  if (commit) commits_waiting_[port].push_back(int(values[2]));
  if (values[3]) {
    if (commits_waiting_[port].empty()) {
      fail("scheduler " + std::to_string(port) + " answered a commit that it never took");
    } else {
      int queue = commits_waiting_[port].front();
      commits_waiting_[port].pop_front();
      if (values[4]) enqueues_[port * 1024 + queue].push_back(when);
    }
  }
  if (values[5]) {
    dequeues_[port * 1024 + int(values[6])].push_back(when);
    ++picks_seen_[port];
    for (size_t i = 0; i < pick_resets_.size(); ++i)
      if (pick_resets_[i].armed && pick_resets_[i].link == port) {
        pick_resets_[i].armed = false;
        schedule(now_ + pick_resets_[i].offset, [this, i](Time) { reset_after_pick(i); });
      }
  }
  if (values[11] && values[8] && !values[12]) {
    if (values[9] == 0xC0) table_address_[port] = uint32_t(values[10]);
    if (values[9] == 0xD0 && values[10] == 1 && (table_address_[port] >> 12 & 3) == 1)
      descriptor_accesses_.push_back({port, int(table_address_[port] & 0x7FF), when - 1});
    // a bucket command is carried out in cycle k and answered in k + 1
    if (values[9] == 0xD0 && (values[10] == 1 || values[10] == 2) && (table_address_[port] >> 12 & 3) == 0)
      bucket_commands_.push_back({port, table_address_[port] & 0x7FF, int(values[10]), when - 1});
  }
  if (waiting_class_read_ && port == 0 && values[11] && !values[8] && !values[12] && values[9] == 0x40) {
    first_class_read_cycle_ = int64_t(cycle);
    waiting_class_read_ = false;
  }
}

void Testbench::descriptor_meetings() {
  const Expectations& expect = definition.expect;
  if (descriptor_reads_issued_ == 0 && expect.descriptor_enqueue_meets == 0 && expect.descriptor_dequeue_meets == 0 &&
      expect.descriptor_bypass_meets == 0)
    return;
  if (scheduler_probe_calls_ == 0) {
    fail("the scheduler probe never sampled a scheduler, so descriptor reads cannot be placed");
    return;
  }
  auto near = [](const std::vector<uint64_t>& cycles, uint64_t at) {
    auto found = std::lower_bound(cycles.begin(), cycles.end(), at >= kMeetingCycles ? at - kMeetingCycles : 0);
    return found != cycles.end() && *found <= at + kMeetingCycles;
  };
  int enqueue_meets = 0;
  int dequeue_meets = 0;
  int both = 0;
  for (const DescriptorAccess& access : descriptor_accesses_) {
    int key = access.port * 1024 + access.queue;
    bool enqueue = near(enqueues_[key], access.cycle);
    bool dequeue = near(dequeues_[key], access.cycle);
    enqueue_meets += enqueue;
    dequeue_meets += dequeue;
    both += enqueue && dequeue;
  }
  char text[240];
  std::snprintf(text, sizeof text,
                "%d descriptor reads issued, %d answered, %zu seen at the schedulers, %d within %d core cycles "
                "of an enqueue and %d of a dequeue of the same queue, %d of both",
                descriptor_reads_issued_, descriptor_reads_answered_, descriptor_accesses_.size(), enqueue_meets,
                int(kMeetingCycles), dequeue_meets, both);
  notes_.push_back(text);
  if (descriptor_reads_answered_ != descriptor_reads_issued_ ||
      int(descriptor_accesses_.size()) != descriptor_reads_issued_)
    fail("of " + std::to_string(descriptor_reads_issued_) + " descriptor reads " +
         std::to_string(descriptor_reads_answered_) + " were answered and " +
         std::to_string(descriptor_accesses_.size()) + " seen at the schedulers");
  // The bypass register must be set in exactly the cycles of the reads that meet
  // a dequeue there, which a bypass held off shows as a difference.
  int bypass = bypass_meetings();
  int bypass_reads = 0;
  for (const auto& [port, cycle] : host_bypasses_)
    bypass_reads += std::any_of(descriptor_accesses_.begin(), descriptor_accesses_.end(), [&](const DescriptorAccess& access) {
      return access.port == port && (access.cycle & ((uint64_t(1) << 40) - 1)) + 1 == cycle;
    });
  notes_.push_back(std::to_string(bypass) + " descriptor reads met a dequeue of their queue in the cycle of the "
                   "host-read bypass, and the bypass was taken in " + std::to_string(host_bypasses_.size()) + " cycles");
  if (bypass_reads != bypass || int(host_bypasses_.size()) != bypass)
    fail("the host-read bypass was taken in " + std::to_string(host_bypasses_.size()) + " cycles, " +
         std::to_string(bypass_reads) + " of them at a descriptor read, and " + std::to_string(bypass) +
         " descriptor reads met a dequeue in its cycle");
  if (bypass < expect.descriptor_bypass_meets)
    fail("only " + std::to_string(bypass) + " descriptor reads met a dequeue of their queue in the bypass cycle, " +
         std::to_string(expect.descriptor_bypass_meets) + " expected");
  if (enqueue_meets < expect.descriptor_enqueue_meets || dequeue_meets < expect.descriptor_dequeue_meets)
    fail("descriptor reads met " + std::to_string(enqueue_meets) + " enqueues and " + std::to_string(dequeue_meets) +
         " dequeues of their queues, at least " + std::to_string(expect.descriptor_enqueue_meets) + " and " +
         std::to_string(expect.descriptor_dequeue_meets) + " expected");
}

void Testbench::build_events() {
  for (const std::vector<std::string>& words : definition.events) {
    double at_us = std::stod(words[1]);
    const std::string& type = words[2];
    std::vector<double> args;
    std::set<std::string> flags;
    for (size_t i = 3; i < words.size(); ++i) {
      char* end = nullptr;
      double value = std::strtod(words[i].c_str(), &end);
      if (end && *end == 0 && end != words[i].c_str()) args.push_back(value);
      else flags.insert(words[i]);
    }
    Time at = traffic_start_ + microseconds(at_us);
    if (type == "pll_unlock") {
      pll_unlock(words, at);
      continue;
    }
    if (board_event(at, words) || committed_event(at, words) || bridge_->event(at, words)) continue;
    std::set<std::string> known;
    if (type == "domain_reset")
      known = {"inside_frames", "first_cycle", "txe_high", "cell_write", "last", "mdio_bit", "cell_done", "pick"};
    if (type == "descriptor_read") known = {"bypass"};
    if (type == "phy_pause") known = {"after_lost_frames"};
    if (type == "far_end_restart") known = {"at_held"};
    auto unknown = std::find_if(flags.begin(), flags.end(), [&](const std::string& flag) { return !known.count(flag); });
    if (unknown != flags.end()) {
      fail("event " + type + " has an unknown setting '" + *unknown + "'");
      continue;
    }
    auto need = [&](size_t count) {
      if (args.size() >= count) return true;
      fail("event " + type + " needs " + std::to_string(count) + " arguments");
      return false;
    };

    if (type == "rxc_stop" && need(2)) {
      int port = int(args[0]);
      Time until = at + microseconds(args[1]);
      schedule(at, [this, port](Time now) { phys_[port]->unplug(now); });
      schedule(until, [this, port](Time now) { phys_[port]->plug(now); });
      rx_reset_seen_[port] = true;
      excuses_.push_back({{at - kMicrosecond, until + 10 * kMicrosecond}, port, -1, false, false});
    } else if (type == "credit_clock_stop" && need(2)) {
      int link = int(args[0]);
      Time until = at + microseconds(args[1]);
      schedule(at, [this, link](Time) {
        senders_[link]->stop_clock();
        top->link_credit_clk &= ~(1u << link);
      });
      schedule(until, [this, link](Time now) { senders_[link]->start_clock(now); });
      halts_[link].push_back({at, until});
    } else if (type == "domain_reset" && need(2)) {
      uint32_t bits = uint32_t(args[0]);
      Time hold = microseconds(args[1]);
      bool inside = flags.count("inside_frames");
      bool first_cycle = flags.count("first_cycle");
      bool txe_high = flags.count("txe_high");
      if (flags.count("cell_write")) {
        CellWriteTrigger trigger;
        trigger.link = args.size() > 2 ? int(args[2]) : -1;
        trigger.cell = args.size() > 3 ? int(args[3]) : -1;
        trigger.last = flags.count("last");
        if (trigger.link < 0 || trigger.link >= kPorts || (bits & ~0xC0u) || !(bits >> (6 + trigger.link / 2) & 1) ||
            (trigger.last && trigger.cell >= 0) || args.size() > 4) {
          fail("a reset at a cell write takes word clock bits, a link of their side and a cell number or last");
          continue;
        }
        schedule(at, [this, bits, hold, trigger](Time) { reset_at_cell_write(bits, hold, trigger); });
        continue;
      }
      if (flags.count("cell_done")) {
        int link = args.size() == 6 ? int(args[2]) : -1;
        if (link < 0 || link >= kPorts || bits != 0x40u << (link / 2) || args[3] < 0 || args[4] < 0 || args[5] < 1 ||
            cell_done_resets_) {
          fail("a reset at cell_done takes the word clock bit of the link's side, the link, a first offset and a "
               "step in ns and a count, once in a case");
          continue;
        }
        cell_done_resets_.reset(new CellDoneResets);
        cell_done_resets_->link = link;
        cell_done_resets_->bits = bits;
        cell_done_resets_->hold = hold;
        cell_done_resets_->first_ns = args[3];
        cell_done_resets_->step_ns = args[4];
        cell_done_resets_->count = int(args[5]);
        cell_done_resets_->counts.emplace_back();
        schedule(at, [this](Time) {
          read_cell_counts(0, [this] {
            cell_done_resets_->written.clear();
            cell_done_resets_->armed = true;
          });
        });
        continue;
      }
      if (flags.count("pick")) {
        int link = args.size() == 5 ? int(args[2]) : -1;
        if (link < 0 || link >= kPorts || bits != 0x40u << (link / 2) || args[3] < 0 || args[4] < 1) {
          fail("a reset at a pick takes the word clock bit of the link's side, the link, an offset in ns and a count");
          continue;
        }
        PickResets resets;
        resets.link = link;
        resets.bits = bits;
        resets.hold = hold;
        resets.offset = Time(args[3] * double(kNanosecond));
        resets.count = int(args[4]);
        size_t index = pick_resets_.size();
        pick_resets_.push_back(resets);
        schedule(at, [this, index](Time) { pick_resets_[index].armed = true; });
        continue;
      }
      if (flags.count("mdio_bit")) {
        int bit = args.size() == 3 ? int(args[2]) : -1;
        if (bits != 1 || bit < 34 || bit > 63) {
          fail("a reset at a management frame bit takes the core bit and a bit from 34 to 63");
          continue;
        }
        schedule(at, [this, bits, hold, bit](Time) {
          mdio_->at_bit(bit, [this, bits, hold] { domain_reset(bits, hold, false); });
        });
        continue;
      }
      schedule(at, [this, bits, hold, inside, first_cycle, txe_high](Time now) {
        if (first_cycle) arm_first_cycle(bits);
        // TXE# high for 5 us, longer than the 64 reference cycles of the former fixed delay
        if (txe_high) host_->hold_space(now + 5 * kMicrosecond);
        if (inside) reset_inside_frames(bits, hold, now);
        else domain_reset(bits, hold, false);
      });
    } else if (type == "ecc_inject" && need(1)) {
      uint32_t kind = uint32_t(args[0]);
      schedule(at, [this, kind](Time) {
        host_->write(0x0010, kind, [this](int status, uint32_t) {
          if (status != 0) fail("ECC_INJECT write answered with status " + std::to_string(status));
        });
      });
    } else if (type == "free_stall" && need(2)) {
      int link = int(args[0]);
      schedule(at, [this, link](Time) { senders_[link]->stall_freeing(true); });
      schedule(at + microseconds(args[1]), [this, link](Time) { senders_[link]->stall_freeing(false); });
    } else if (type == "credit_corrupt" && need(2)) {
      int link = int(args[0]);
      schedule(at, [this, link](Time) { senders_[link]->corrupt_messages(true); });
      schedule(at + microseconds(args[1]), [this, link](Time) { senders_[link]->corrupt_messages(false); });
    } else if (type == "bucket_write" && need(5)) {
      int link = int(args[0]);
      uint32_t queue = uint32_t(args[1]);
      uint32_t tokens = uint32_t(args[2] * 16);
      int count = int(args[3]);
      Time interval = microseconds(args[4]);
      for (int n = 0; n < count; ++n)
        schedule(at + n * interval, [this, link, queue, tokens](Time) { bucket_write(link, queue, tokens); });
    } else if (type == "descriptor_read" && need(4)) {
      int link = int(args[0]);
      uint32_t queue = uint32_t(args[1]);
      int count = int(args[2]);
      Time interval = microseconds(args[3]);
      if (flags.count("bypass"))
        schedule(at, [this, link, queue, count, interval](Time) {
          descriptor_read_until_bypass(link, queue, count, 40 * count, interval);
        });
      else
        for (int n = 0; n < count; ++n)
          schedule(at + n * interval, [this, link, queue](Time) { descriptor_read(link, queue); });
    } else if (type == "far_end_restart" && need(1)) {
      // with a time, the far end's credit clock stops for it, as in a power cycle
      int link = int(args[0]);
      bool at_held = flags.count("at_held");
      if (at_held && (args.size() < 2 || args.size() > 3)) {
        fail("far_end_restart with at_held takes a far end, an optional stop and a number of cells");
        continue;
      }
      Time stop = args.size() > (at_held ? 2 : 1) ? microseconds(args[1]) : 0;
      int held = at_held ? int(args.back()) : 0;
      schedule(at, [this, link, stop, held](Time) {
        if (held == 0) far_end_restart(link, stop);
        else restart_when_held_[link] = {held, stop};
      });
    } else if (type == "cell_loss" && need(3)) {
      int link = int(args[0]);
      int count = int(args[1]);
      int every = int(args[2]);
      schedule(at, [this, link, count, every](Time) { receivers_[link]->lose_cells(count, every); });
    } else if (type == "phy_pause" && flags.count("after_lost_frames") && need(3)) {
      int port = int(args[0]);
      Time hold = microseconds(args[1]);
      int count = int(args[2]);
      schedule(at, [this, port, count, hold](Time) { lose_next_frames(port, count, hold); });
    } else if (type == "phy_pause" && need(2)) {
      int port = int(args[0]);
      schedule(at, [this, port](Time) { phys_[port]->pause(true); });
      schedule(at + microseconds(args[1]), [this, port](Time) { phys_[port]->pause(false); });
    } else {
      fail("unknown or incomplete event '" + type + "'");
    }
  }
}

// end-to-end scoreboard

void Testbench::cell_received(int link, const uint8_t* cell, Time now) {
  uint64_t header = 0;
  for (int i = 0; i < 8; ++i) header |= uint64_t(cell[i]) << (8 * i);
  int dest = header & 0x7F;
  int class_id = header >> 7 & 7;
  int ingress = header >> 10 & 3;
  bool first = header >> 12 & 1;
  bool last = header >> 13 & 1;
  int count = int(header >> 14 & 0x3F) + 1;
  bool error = header >> 20 & 1;
  int fabric_port = header >> 22 & 3;

  if ((header >> 21 & 1) || (header >> 48 & 0xFF))
    fail("link " + std::to_string(link) + " header " + hex(header) + " has reserved bits set");
  if (fabric_port != link)
    fail("link " + std::to_string(link) + " carries a cell for fabric port " + std::to_string(fabric_port));
  CreditSender::Outcome outcome = senders_[link]->receive(cell, now);
  if (cell_done_resets_ && link == cell_done_resets_->link &&
      (outcome == CreditSender::Outcome::kAccepted || outcome == CreditSender::Outcome::kAfterGap)) {
    uint16_t sequence = uint16_t(header >> 24);
    cell_done_resets_->accepted.insert(sequence);
    if (outcome == CreditSender::Outcome::kAfterGap)
      for (uint16_t gap = senders_[link]->last_gap; gap > 0; --gap)
        cell_done_resets_->missing.insert(uint16_t(sequence - gap));
  }
  auto waiting = restart_when_held_.find(link);
  if (waiting != restart_when_held_.end() && senders_[link]->held() >= waiting->second.first) {
    Time stop = waiting->second.second;
    restart_when_held_.erase(waiting);
    schedule(now, [this, link, stop](Time) { far_end_restart(link, stop); });
  }
  if (outcome == CreditSender::Outcome::kOtherEpoch) {
    if (std::getenv("TB_DEBUG"))
      std::printf("  link %d cell %llu of epoch %d dropped at %.3f us\n", link,
                  (unsigned long long)(header >> 24 & 0xFFFF), int(header >> 40 & 0xFF), double(now) / kMicrosecond);
    lose_cell(link, cell);
    return;
  }
  if (outcome == CreditSender::Outcome::kStale) {
    fail("link " + std::to_string(link) + " sent stale sequence number " +
         std::to_string(header >> 24 & 0xFFFF) + " at " + std::to_string(now / kNanosecond) + " ns");
    return;
  }

  // Lost cells can belong to any queue, so every frame in assembly is suspect,
  // unless the gap is made of cells that the testbench destroyed and tracked.
  // A resynchronization after lost cells skips one number, so a gap can be
  // smaller than the cells destroyed before it.
  if (outcome == CreditSender::Outcome::kAfterGap) {
    uint16_t gap = senders_[link]->last_gap;
    if (std::getenv("TB_DEBUG"))
      std::printf("  link %d gap of %u cells at %.3f us\n", link, gap, double(now) / kMicrosecond);
    if (gap > pending_gap_[link]) {
      for (auto& entry : partial_[link]) entry.second.damaged = true;
      // the cells of a word clock reset shown only after the stall timeout
      if (flush_unseen_[link]) {
        for (auto& entry : partial_[link]) {
          if (!entry.second.cut && !entry.second.lost && entry.second.cells > 0) lose_frame(entry.second.bytes);
          entry.second.lost = true;
        }
      } else {
        fragment(link, now, "sequence gap");
      }
    }
    flush_unseen_[link] = false;
  }
  pending_gap_[link] = 0;
  link_cells_[link].push_back({now, count});
  if (error) ++error_cells_seen_;

  int queue = class_id * 128 + dest;
  Reassembly& frame = partial_[link][queue];
  if (first) {
    lost_heads_[link].erase(queue);
    if (frame.cells > 0 && !frame.cut && !frame.lost) fragment(link, now, "frame without its last cell");
    frame = Reassembly();
    frame.ingress = ingress;
    frame.started = now;
    framed_since_reset_[link].insert(queue);
  } else if (frame.cells == 0) {
    if (lost_heads_[link].count(queue)) return;
    if (!word_reset_cut_[link] || framed_since_reset_[link].count(queue))
      fragment(link, now, "cell without the first cell of its frame");
    return;
  } else if (frame.ingress != ingress) {
    fail("link " + std::to_string(link) + " queue " + std::to_string(queue) +
         " interleaves frames of two ingress ports");
  }
  if (!last && count != 64) fail("link " + std::to_string(link) + " sent a middle cell of " + std::to_string(count) + " bytes");
  if (error) frame.error_offsets.push_back(int(frame.bytes.size()));
  frame.bytes.insert(frame.bytes.end(), cell + 8, cell + 8 + count);
  ++frame.cells;
  if (last) complete_frame(link, queue, now);
}

void Testbench::cell_departed(int link, const uint8_t* cell, Time now) {
  int dest = cell[0] & 0x7F;
  int class_id = (cell[0] >> 7 | cell[1] << 1) & 7;
  int count = (cell[1] >> 6 | cell[2] << 2) & 0x3F;
  departures_[link * 1024 + class_id * 128 + dest].push_back({now, count + 1});
}

void Testbench::cell_destroyed(int link, const uint8_t* cell, Time now) {
  ++pending_gap_[link];
  last_loss_[link] = now;
  if (std::getenv("TB_DEBUG")) {
    uint64_t header = 0;
    for (int i = 0; i < 8; ++i) header |= uint64_t(cell[i]) << (8 * i);
    std::printf("  link %d cell %llu of queue %d destroyed at %.3f us\n", link,
                (unsigned long long)(header >> 24 & 0xFFFF), int(header >> 7 & 7) * 128 + int(header & 0x7F),
                double(now) / kMicrosecond);
  }
  lose_cell(link, cell);
}

// the frame that a lost cell belongs to is lost, and its other cells are dropped
void Testbench::lose_cell(int link, const uint8_t* cell) {
  uint64_t header = 0;
  for (int i = 0; i < 8; ++i) header |= uint64_t(cell[i]) << (8 * i);
  int queue = int(header >> 7 & 7) * 128 + int(header & 0x7F);
  bool first = header >> 12 & 1;
  bool last = header >> 13 & 1;
  int count = int(header >> 14 & 0x3F) + 1;

  std::vector<uint8_t> head;
  Reassembly& frame = partial_[link][queue];
  if (first) {
    head.assign(cell + 8, cell + 8 + count);
    frame = Reassembly();
    lost_heads_[link].insert(queue);
  } else {
    head = frame.bytes;
    frame.lost = true;
    frame.damaged = true;
  }
  if (last) partial_[link].erase(queue);
  lose_frame(head);
}

// a frame known by the bytes of its first cell is counted as lost on its link
void Testbench::lose_frame(const std::vector<uint8_t>& head) {
  auto found = frame_by_id_.find(frame_id(head));
  if (found != frame_by_id_.end() && !found->second->lost_on_link) {
    found->second->lost_on_link = true;
    ++lost_frames_[found->second->ingress];
  }
}

void Testbench::fragment(int link, Time now, const std::string& what) {
  if (!link_fault_excused(link, now))
    fail("link " + std::to_string(link) + ": " + what + " at " + std::to_string(now / kNanosecond) + " ns");
}

void Testbench::complete_frame(int link, int queue, Time now) {
  Reassembly received = std::move(partial_[link][queue]);
  partial_[link].erase(queue);
  if (received.damaged) {
    if (!received.cut && !received.lost) fragment(link, now, "frame with lost cells");
    return;
  }
  std::string where = "link " + std::to_string(link) + " queue " + std::to_string(queue);

  size_t offset = id_offset(received.bytes);
  uint64_t id = 0;
  if (received.bytes.size() >= offset + 8)
    for (int i = 0; i < 8; ++i) id |= uint64_t(received.bytes[offset + i]) << (8 * i);
  // only the garbage after a word clock reset may pass the header check, so any
  // other frame that no PHY sent is a fragment taken as a good frame
  auto found = frame_by_id_.find(id);
  if (found == frame_by_id_.end()) {
    if (!link_fault_excused(link, now, true))
      fail("link " + std::to_string(link) + " queue " + std::to_string(queue) + ": frame of " +
           std::to_string(received.bytes.size()) + " bytes that no PHY sent at " + std::to_string(now / kNanosecond) +
           " ns");
    return;
  }
  Frame& frame = *found->second;
  where += " frame " + std::to_string(id) + " from ingress " + std::to_string(frame.ingress);
  if (frame.delivered) {
    fail(where + " delivered twice");
    return;
  }
  if (!frame.good) {
    fail(where + " was bad or cut at the PHY and must have been dropped");
    return;
  }
  if (received.ingress != frame.ingress) fail(where + " carries ingress port " + std::to_string(received.ingress));
  if (queue != frame.class_id * 128 + frame.dest || link != frame.fabric_port)
    fail(where + " expected in queue " + std::to_string(frame.class_id * 128 + frame.dest) + " of link " +
         std::to_string(frame.fabric_port));

  std::vector<uint8_t> expected = frame.bytes;
  for (int error_offset : received.error_offsets)
    if (size_t(error_offset) < expected.size()) expected[size_t(error_offset)] ^= 0x03;
  if (received.bytes != expected) {
    size_t length = std::min(received.bytes.size(), expected.size());
    size_t index = 0;
    while (index < length && received.bytes[index] == expected[index]) ++index;
    fail(where + " payload differs at byte " + std::to_string(index) + " (" +
         std::to_string(received.bytes.size()) + " bytes received, " + std::to_string(expected.size()) + " sent)");
    if (std::getenv("TB_DEBUG"))
      for (size_t i = index; i < length; ++i)
        if (received.bytes[i] != expected[i])
          std::printf("  byte %zu received %02x sent %02x\n", i, received.bytes[i], expected[i]);
  }
  if (!received.error_offsets.empty()) frame.ecc_marked = true;

  auto stream = std::make_pair(frame.ingress, link * 1024 + queue);
  uint64_t& previous = last_delivered_[stream];
  if (id < previous) fail(where + " arrived after frame " + std::to_string(previous) + " of the same queue");
  previous = std::max(previous, id);
  frame.delivered = true;
  frame.delivered_at = now;
}

bool Testbench::frame_excused(const Frame& frame) const {
  if (frame.lost_on_link) return true;
  for (const Excuse& excuse : excuses_) {
    if (excuse.ingress >= 0 && excuse.ingress != frame.ingress) continue;
    if (excuse.link >= 0 && excuse.link != frame.fabric_port) continue;
    if (excuse.in_flight ? frame.start < excuse.window.end
                         : frame.start < excuse.window.end && frame.end > excuse.window.start)
      if (!excuse.in_flight || !frame.delivered || frame.delivered_at > excuse.window.start) return true;
  }
  return false;
}

bool Testbench::link_fault_excused(int link, Time at, bool garbage) const {
  if (definition.expect.lane_failure && definition.expect.lane_failure_link == link) return true;
  for (const Excuse& excuse : excuses_)
    if (excuse.link_faults && (!garbage || excuse.garbage) && (excuse.link < 0 || excuse.link == link) &&
        at >= excuse.window.start && at <= excuse.window.end)
      return true;
  return false;
}

// verdict

// For every queue and every pair of its cells, the bytes from the first to the last
// may not exceed the burst plus the rate times the time between them. The smallest
// margin over all queues of the case is kept as a note.
void Testbench::check_burst_bounds() {
  std::map<int, QueueBound> bounds;
  try {
    bounds = queue_bounds(definition);
  } catch (const std::exception& problem) {
    fail(std::string("burst check without bounds: ") + problem.what());
    return;
  }
  double closest = 1e300;
  std::string closest_text;
  for (const auto& [key, cells] : departures_) {
    int link = key / 1024;
    int queue = key % 1024;
    std::string name = "link " + std::to_string(link) + " queue " + std::to_string(queue);
    if (definition.expect.lane_failure && definition.expect.lane_failure_link == link) continue;
    auto found = bounds.find(key);
    if (found == bounds.end()) {
      bool garbage = std::all_of(cells.begin(), cells.end(),
                                 [&](const auto& cell) { return link_fault_excused(link, cell.first, true); });
      if (!garbage) fail(name + " sent " + std::to_string(cells.size()) + " cells without a configured bucket");
      continue;
    }
    double rate = double(found->second.rate_kbps) * 125.0 / 1e15;
    double burst = double(found->second.burst);
    double sent = 0;
    double lowest = 1e300;
    size_t lowest_index = 0;
    double worst = -1e300;
    size_t worst_first = 0;
    size_t worst_last = 0;
    uint64_t over = 0;
    for (size_t j = 0; j < cells.size(); ++j) {
      double base = sent - rate * (double(cells[j].first) - double(kDepartureSlack));
      if (base < lowest) {
        lowest = base;
        lowest_index = j;
      }
      sent += cells[j].second;
      double excess = sent - rate * double(cells[j].first) - lowest - burst;
      if (excess > 0) ++over;
      if (excess > worst) {
        worst = excess;
        worst_first = lowest_index;
        worst_last = j;
      }
    }
    double bytes = 0;
    for (size_t j = worst_first; j <= worst_last; ++j) bytes += cells[j].second;
    double span = double(cells[worst_last].first - cells[worst_first].first) / double(kMicrosecond);
    char text[320];
    std::snprintf(text, sizeof text,
                  "%s sent %.0f bytes in %.3f us from %.3f us, %.1f bytes %s its burst of %lld bytes plus %.3f Mb/s "
                  "times the time",
                  name.c_str(), bytes, span, double(cells[worst_first].first) / double(kMicrosecond), std::fabs(worst),
                  worst > 0 ? "above" : "below", (long long)found->second.burst,
                  double(found->second.rate_kbps) / 1000.0);
    if (worst > 0) fail(std::string(text) + " (" + std::to_string(over) + " cells end such a window)");
    if (-worst < closest) {
      closest = -worst;
      closest_text = text;
    }
  }
  if (!closest_text.empty()) notes_.push_back("closest to the burst bound: " + closest_text);
}

// After the drain every port must hold its whole credit again, so its sent count
// equals the far end's received and freed counts. Cells lost with no later cell on
// the link leave a shortfall that the specification does not recover.
void Testbench::check_credit_counts() {
  for (int p = 0; p < kPorts; ++p) {
    if (definition.expect.lane_failure && definition.expect.lane_failure_link == p) continue;
    // a skipped sequence number waits for the next cell to be counted
    uint16_t sent = uint16_t(reg(sent_count(p)) - (reg(port_status(p)) >> 4 & 1));
    uint16_t received = senders_[p]->received();
    uint16_t freed = senders_[p]->freed();
    if (sent == received && received == freed) continue;
    char text[240];
    std::snprintf(text, sizeof text,
                  "link %d ends with SENT_COUNT %u, and its far end received %u and freed %u, so %d cells of credit "
                  "are missing",
                  p, sent, received, freed, int(int16_t(uint16_t(sent - freed))));
    Time last_cell = link_cells_[p].empty() ? 0 : link_cells_[p].back().first;
    if (senders_[p]->held() == 0 && last_cell < last_loss_[p] && int16_t(uint16_t(sent - freed)) > 0 &&
        int16_t(uint16_t(sent - freed)) < definition.depth[p])
      notes_.push_back(std::string(text) + " after cells lost with none behind them");
    else
      fail(text);
  }
}

void Testbench::evaluate() {
  const Expectations& expect = definition.expect;

  // lockstep
#ifdef NETLIST
  notes_.push_back("lockstep not run, because the netlist has no shaper_core boundary");
#else
  if (!lockstep->seen()) fail("the core probe never sampled shaper_core");
  if (lockstep->failed()) {
    fail(lockstep->first_mismatch());
    std::string fields;
    for (const auto& entry : lockstep->differences)
      fields += " " + entry.first + " (" + std::to_string(entry.second.second) + " cycles from " +
                std::to_string(entry.second.first) + ")";
    notes_.push_back("fields that differ from the model, later ones possibly as a consequence:" + fields);
  }
#endif

  // link receivers
  for (int link = 0; link < kPorts; ++link) {
    const LinkErrors& errors = receivers_[link]->errors();
    bool expected_failure = expect.lane_failure && expect.lane_failure_link == link;
    if (expected_failure) {
      if (errors.total() == 0)
        fail("link " + std::to_string(link) + " decoded without errors beyond the receiver's deskew range");
      continue;
    }
    if (receivers_[link]->realignment_errors)
      notes_.push_back("link " + std::to_string(link) + " receiver: " +
                       std::to_string(receivers_[link]->realignment_errors) +
                       " errors before its lanes realigned after a word clock reset");
    uint64_t unexcused = 0;
    for (Time at : receivers_[link]->error_times)
      if (!link_fault_excused(link, at)) ++unexcused;
    if (unexcused)
      fail("link " + std::to_string(link) + " receiver: " + std::to_string(errors.code) + " code, " +
           std::to_string(errors.disparity) + " disparity, " + std::to_string(errors.framing) + " framing, " +
           std::to_string(errors.crc) + " header check errors (" + std::to_string(unexcused) + " outside resets)");
    if (receivers_[link]->cells() == 0 && std::any_of(frames_.begin(), frames_.end(), [link](const auto& frame) {
          return frame->good && frame->fabric_port == link;
        }))
      fail("link " + std::to_string(link) + " delivered no cell");
  }

  // frames
  uint64_t missing[kPorts] = {};
  uint64_t bad_sent[kPorts] = {};
  uint64_t delivered[kPorts] = {};
  uint64_t excused = 0;
  for (int i = 0; i < kPorts; ++i) bad_sent[i] = uint64_t(first_cycle_errors_[i]);
  for (const auto& frame : frames_) {
    if (!frame->good) {
      if (frame->sent_whole) ++bad_sent[frame->ingress];
      continue;
    }
    if (expect.lane_failure && frame->fabric_port == expect.lane_failure_link) continue;
    if (frame->delivered) {
      ++delivered[frame->ingress];
    } else if (frame_excused(*frame)) {
      ++excused;
    } else {
      ++missing[frame->ingress];
      if (std::getenv("TB_DEBUG"))
        std::printf("  missing frame %llu from ingress %d to port %d, %zu bytes, sent %.3f to %.3f us\n",
                    (unsigned long long)frame->id, frame->ingress, frame->fabric_port, frame->bytes.size(),
                    double(frame->start) / kMicrosecond, double(frame->end) / kMicrosecond);
    }
  }
  for (int i = 0; i < kPorts; ++i) {
    if (definition.traffic[i].preambles.empty()) continue;
    std::map<int, std::pair<int, int>> by_preamble;
    for (const auto& frame : frames_)
      if (frame->good && frame->ingress == i) {
        ++by_preamble[frame->preamble].second;
        by_preamble[frame->preamble].first += frame->delivered;
      }
    std::string counts;
    for (const auto& [bytes, delivered] : by_preamble)
      counts += (counts.empty() ? " " : ", ") + std::to_string(bytes) + ": " + std::to_string(delivered.first) +
                " of " + std::to_string(delivered.second);
    notes_.push_back("ingress " + std::to_string(i) + ", good frames delivered by preamble bytes ahead of the SFD:" +
                     counts);
  }
  for (int i = 0; i < kPorts; ++i) {
    uint32_t counted = reg(frames_register(i, 8)) + reg(frames_register(i, 12)) + reg(frames_register(i, 16));
    // counters restart at a core reset, which also excuses every frame in flight then
    if (missing[i] && (!expect.counted_drops || missing[i] > counted))
      fail("ingress " + std::to_string(i) + ": " + std::to_string(missing[i]) +
           " good frames never delivered (" + std::to_string(counted) + " counted as dropped)");
    if (core_reset_seen_) continue;
    uint32_t errors = reg(frames_register(i, 4));
    if (rx_reset_seen_[i] ? errors > bad_sent[i] : errors != bad_sent[i])
      fail("FRAMES_ERROR[" + std::to_string(i) + "] reads " + std::to_string(errors) + ", " +
           std::to_string(bad_sent[i]) + " bad frames were sent");
    uint32_t committed = reg(frames_register(i, 0));
    if (!expect.lane_failure && !word_reset_seen_ && committed != delivered[i] + lost_frames_[i])
      fail("FRAMES_COMMITTED[" + std::to_string(i) + "] reads " + std::to_string(committed) + ", " +
           std::to_string(delivered[i]) + " frames were delivered and " + std::to_string(lost_frames_[i]) +
           " lost on a link");
  }
  if (!core_reset_seen_ && !word_reset_seen_) {
    for (int p = 0; p < kPorts; ++p) {
      if (expect.lane_failure && expect.lane_failure_link == p) continue;
      uint64_t sent = reg(cells_register(p, 0)) - reg(cells_register(p, 4)) - reg(cells_register(p, 16));
      if (sent != link_cells_[p].size() + receivers_[p]->destroyed)
        fail("link " + std::to_string(p) + ": CELLS_PICKED less CELLS_LOST and CELLS_RESTART is " +
             std::to_string(sent) + ", " + std::to_string(link_cells_[p].size()) + " cells arrived and " +
             std::to_string(receivers_[p]->destroyed) + " were destroyed on the link");
      if (reg(cells_register(p, 16)) != senders_[p]->other_epoch)
        fail("CELLS_RESTART[" + std::to_string(p) + "] reads " + std::to_string(reg(cells_register(p, 16))) +
             ", the far end dropped " + std::to_string(senders_[p]->other_epoch) + " cells of an earlier epoch");
    }
  }
  if (expect.earlier_epoch_link >= 0 &&
      senders_[size_t(expect.earlier_epoch_link)]->other_epoch < uint64_t(expect.earlier_epoch_cells))
    fail("far end " + std::to_string(expect.earlier_epoch_link) + " dropped " +
         std::to_string(senders_[size_t(expect.earlier_epoch_link)]->other_epoch) +
         " cells of an earlier epoch, at least " + std::to_string(expect.earlier_epoch_cells) + " expected");
  if (!expect.lane_failure && !unresolved_frames() && reg(0x001C) != kFreeCellsIdle)
    fail("FREE_CELLS reads " + std::to_string(reg(0x001C)) + " after the drain, not " +
         std::to_string(kFreeCellsIdle));
  if (int(reg(0x0018)) != expect.ecc_double || error_cells_seen_ != expect.ecc_double)
    fail("ECC_UNCORRECTABLE reads " + std::to_string(reg(0x0018)) + " and " + std::to_string(error_cells_seen_) +
         " cells carried the error flag, " + std::to_string(expect.ecc_double) + " expected");
  for (const auto& expected : expect.registers)
    if (reg(expected.first) != expected.second)
      fail("register " + hex(expected.first) + " reads " + hex(reg(expected.first)) + ", expected " +
           hex(expected.second));

  // halts and resumption
  for (int p = 0; p < kPorts; ++p) {
    for (const Window& halt : halts_[p]) {
      uint64_t late = 0;
      Time first_after = kNever;
      for (const auto& cell : link_cells_[p]) {
        if (cell.first > halt.start + 2 * kMicrosecond && cell.first < halt.end) ++late;
        if (cell.first >= halt.end) first_after = std::min(first_after, cell.first);
      }
      if (late) fail("link " + std::to_string(p) + " sent " + std::to_string(late) + " cells more than 2 us into its halt");
      bool backlog = std::any_of(frames_.begin(), frames_.end(), [&](const auto& frame) {
        return frame->good && frame->fabric_port == p && frame->start < halt.end &&
               (!frame->delivered || frame->delivered_at >= halt.end);
      });
      if (backlog && (first_after == kNever || first_after > halt.end + 10 * kMicrosecond))
        fail("link " + std::to_string(p) + " did not resume within 10 us of its credit clock returning");
    }
  }

  // rates
  for (const Expectations::Rate& rate : expect.rates) {
    Time start = traffic_start_ + microseconds(rate.start_us);
    Time end = traffic_start_ + microseconds(rate.end_us);
    double seconds = double(end - start) / 1e15;
    if (rate.offered) continue;
    if (rate.link_rate) {
      uint64_t cells = 0;
      for (const auto& cell : link_cells_[rate.port])
        if (cell.first >= start && cell.first < end) ++cells;
      double ratio = cells / (seconds * kLinkCellRate);
      char text[160];
      std::snprintf(text, sizeof text, "link %d carried %.4f of its cell rate", rate.port, ratio);
      notes_.push_back(text);
      if (ratio < rate.minimum) fail(text);
      continue;
    }
    // a port that keeps its offered rate keeps its latency, so the shortfall over the
    // window is the growth of the latency from its first frames to its last
    std::vector<const Frame*> window;
    for (const auto& frame : frames_)
      if (frame->good && !frame->lost_on_link && frame->fabric_port == rate.port && frame->start >= start &&
          frame->start < end)
        window.push_back(frame.get());
    size_t fifth = window.size() / 5;
    if (fifth < 3) {
      fail("too few frames for fabric port " + std::to_string(rate.port) + " in the rate window");
      continue;
    }
    auto median_latency = [](std::vector<const Frame*>::const_iterator begin,
                             std::vector<const Frame*>::const_iterator stop, bool& complete) {
      std::vector<double> latencies;
      for (auto frame = begin; frame != stop; ++frame) {
        if (!(*frame)->delivered) complete = false;
        else latencies.push_back(double((*frame)->delivered_at - (*frame)->end));
      }
      if (latencies.empty()) return 0.0;
      std::nth_element(latencies.begin(), latencies.begin() + latencies.size() / 2, latencies.end());
      return latencies[latencies.size() / 2];
    };
    bool complete = true;
    double early = median_latency(window.begin(), window.begin() + fifth, complete);
    double late = median_latency(window.end() - fifth, window.end(), complete);
    double ratio = 1.0 - (late - early) / double(end - start);
    char text[200];
    std::snprintf(text, sizeof text, "fabric port %d kept %.4f of its offered rate (latency %.2f us, then %.2f us)",
                  rate.port, ratio, early / kMicrosecond, late / kMicrosecond);
    notes_.push_back(text);
    if (!complete || ratio < rate.minimum) fail(text);
  }

  if (host_mode()) notes_.push_back("the burst check is off in host mode, where the host's trace check bounds bursts");
  else check_burst_bounds();
  check_committed();
  check_credit_counts();
  check_offered_rates();
  check_lane_alignment();
  check_cell_done_resets();
  check_transmit_fifos();

  // premises of the cases
  if (lockstep->cut_cell_writes)
    notes_.push_back(std::to_string(lockstep->cut_cell_writes) +
                     " transmit FIFO flushes fell inside a cell being written");
#ifdef NETLIST
  if (expect.cut_cell_writes) fail("cut cell writes cannot be counted without the shaper_core boundary");
#else
  if (int(lockstep->cut_cell_writes) < expect.cut_cell_writes)
    fail("only " + std::to_string(lockstep->cut_cell_writes) + " transmit FIFO flushes fell inside a cell write, " +
         std::to_string(expect.cut_cell_writes) + " expected");
#endif
  for (uint64_t id : chosen_frames_)
    if (frame_by_id_.at(id)->bytes.size() > 64)
      fail("frame " + std::to_string(id) + " chosen for loss before a PHY pause has " +
           std::to_string(frame_by_id_.at(id)->bytes.size()) + " bytes, more than one cell");
  if (!frames_to_lose_.empty())
    fail(std::to_string(frames_to_lose_.size()) + " frames chosen for loss before a PHY pause never reached a link");
  for (const auto& [link, waiting] : restart_when_held_)
    fail("far end " + std::to_string(link) + " never held " + std::to_string(waiting.first) + " cells for its restart");
  for (const CellWriteTrigger& trigger : cell_write_triggers_)
    fail("an event that waits for a cell write into transmit FIFO " + std::to_string(trigger.link) + " never ran");
  for (const auto& [link, forced] : forced_cuts_)
    fail("the word clock reset forced at " + std::to_string(forced / kNanosecond) + " ns never flushed transmit FIFO " +
         std::to_string(link));
  for (const auto& [link, held] : held_at_restart_) {
    notes_.push_back("far end " + std::to_string(link) + " held " + std::to_string(held) + " cells when it restarted");
    if (held < expect.held_at_restart)
      fail("far end " + std::to_string(link) + " held " + std::to_string(held) + " cells at its restart, at least " +
           std::to_string(expect.held_at_restart) + " expected");
  }
  std::string most_held;
  for (int p = 0; p < kPorts; ++p) most_held += " " + std::to_string(senders_[p]->most_held);
  notes_.push_back("the far ends held at most" + most_held + " cells");
  for (int p = 0; p < kPorts; ++p)
    if (receivers_[p]->destroyed)
      notes_.push_back("link " + std::to_string(p) + ": " + std::to_string(receivers_[p]->destroyed) +
                       " cells destroyed, " + std::to_string(senders_[p]->gap_cells) +
                       " counted by the far end in sequence gaps");

  uint64_t delivered_total = delivered[0] + delivered[1] + delivered[2] + delivered[3];
  char summary[240];
  std::snprintf(summary, sizeof summary,
                "%zu frames sent, %llu good frames delivered, %llu excused by resets or unplugs, "
                "%llu core cycles compared in lockstep",
                frames_.size(), (unsigned long long)delivered_total, (unsigned long long)excused,
                (unsigned long long)lockstep->compared());
  notes_.push_back(summary);
  uint64_t gaps = 0;
  for (const auto& sender : senders_) gaps += sender->gap_cells;
  if (gaps) notes_.push_back("the far ends counted " + std::to_string(gaps) + " cells lost in sequence gaps");
  uint64_t dropped = 0;
  for (const auto& sender : senders_) dropped += sender->other_epoch;
  if (dropped) notes_.push_back("the far ends dropped " + std::to_string(dropped) + " cells of an earlier epoch");
  if (host_->purged)
    notes_.push_back("the USB host purged " + std::to_string(host_->purged) + " bytes before its first request");
  descriptor_meetings();
  check_first_cycles();
  if (!store_first_access_.empty()) {
    std::string cycles;
    for (const auto& [release, cycle, delay] : store_first_access_) {
      char text[96];
      std::snprintf(text, sizeof text, "%s %s in cycle %llu (%.0f ns)", cycles.empty() ? "" : ",",
                    release == 1 ? "power-on" : ("reset " + std::to_string(release - 1)).c_str(),
                    (unsigned long long)cycle, double(delay) / kNanosecond);
      cycles += text;
    }
    notes_.push_back("first trace store request after each SDRAM reset release:" + cycles);
  }
  if (store_late_answers_)
    fail("the trace store left " + std::to_string(store_late_answers_) + " of " + std::to_string(store_requests_) +
         " register requests unanswered in the cycle after it took them");
  if (!lockstep->first_access_after_reset.empty()) {
    std::string cycles;
    for (int64_t cycle : lockstep->first_access_after_reset) cycles += " " + std::to_string(cycle);
    notes_.push_back("first register request after each core reset in cycle" + cycles);
  }
  mdio_->evaluate();
  for (auto& transmitter : transmitters_) transmitter->evaluate();
  bridge_->evaluate();
}

void Testbench::core_request_cycle(const uint64_t* values) { bridge_->core_request(values); }

int Testbench::run(double timeout_us) {
  VerilatedContext* context = top->contextp();
  top->usb_rxf_n = 1;
  top->usb_txe_n = 0;
  top->edge_stop_ignored = definition.edge_stop_ignored;
  top->usb_pins_on_change = definition.usb_pins_on_change;
  QuarterClock reference;
  reference.configure(25e6, 0, 0);
  Time deadline = microseconds(timeout_us);
  if (host_mode()) open_session();
  else schedule(10 * kMicrosecond, [this](Time now) { poll_ready(now); });

  while (!finished_) {
    // the simulation stands still between the host's requests
    if (serving_ && !active_op_) {
      serve_session();
      continue;
    }
    Time next = reference.next_time();
    if (active_op_) next = std::min(next, active_deadline_);
    for (auto& phy : phys_) next = std::min(next, phy->next_time());
    for (auto& sender : senders_) next = std::min(next, sender->next_time());
    next = std::min(next, host_->next_time());
    next = std::min(next, mdio_->next_time());
    for (auto& transmitter : transmitters_) next = std::min(next, transmitter->next_time());
    if (!events_.empty()) next = std::min(next, events_.begin()->first);
    if (top->eventsPending()) next = std::min(next, Time(top->nextTimeSlot()));
    if (next > deadline) {
      fail("the case did not finish within " + std::to_string(int(timeout_us)) + " us");
      break;
    }
    now_ = next;
    context->time(now_);

    if (reference.next_time() == now_) {
      if (reference.phase() == 0) top->ref_clk = 1;
      if (reference.phase() == 2) top->ref_clk = 0;
      reference.advance();
    }
    for (auto& phy : phys_)
      if (phy->next_time() == now_) phy->fire(now_);
    for (auto& sender : senders_)
      if (sender->next_time() == now_) sender->fire(now_);
    if (host_->next_time() == now_) host_->fire(now_);
    if (mdio_->next_time() == now_) mdio_->fire(now_);
    for (auto& transmitter : transmitters_)
      if (transmitter->next_time() == now_) transmitter->fire(now_);
    while (!events_.empty() && events_.begin()->first <= now_) {
      auto action = std::move(events_.begin()->second);
      events_.erase(events_.begin());
      action(now_);
    }

    top->eval();
    for (int pass = 0; pass < 4 && mdio_->observe(now_); ++pass) top->eval();
    for (auto& transmitter : transmitters_) transmitter->observe(now_);

    unsigned clocks = top->link_clk;
    if (clocks != last_link_clk_) {
      for (int link = 0; link < kPorts; ++link)
        if ((clocks ^ last_link_clk_) >> link & 1) receivers_[link]->on_edge(now_, top->link_lane >> (4 * link) & 0xF);
      last_link_clk_ = clocks;
    }
    if (session_waiting()) finish_request();
  }
  host_notes();

  // a case on a bad input passes when it fails exactly as expected
  const std::vector<std::string>& expected = definition.expect.failures;
  std::vector<std::string> unexpected;
  std::vector<bool> seen(expected.size(), false);
  for (const std::string& failure : failures_) {
    bool matched = false;
    for (size_t i = 0; i < expected.size(); ++i)
      if (failure.find(expected[i]) != std::string::npos) matched = seen[i] = true;
    if (matched) notes_.push_back("expected failure: " + failure);
    else unexpected.push_back(failure);
  }
  for (size_t i = 0; i < expected.size(); ++i)
    if (!seen[i]) unexpected.push_back("the expected failure '" + expected[i] + "' was not seen");

  for (const std::string& note : notes_) std::printf("  note: %s\n", note.c_str());
  for (const std::string& failure : unexpected) std::printf("  FAIL: %s\n", failure.c_str());
  std::printf("  simulated %.1f us\n", double(now_) / double(kMicrosecond));
  return unexpected.empty() ? 0 : 1;
}

}  // namespace tb
