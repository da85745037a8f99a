#include <algorithm>
#include <cstdio>

#include "testbench.h"

namespace tb {
namespace {

constexpr int kCore = 0;
constexpr int kEthernet = 1;
constexpr int kReceiveFirst = 2;
constexpr int kWordFirst = 6;
constexpr int kCreditFirst = 8;
constexpr int kSdram = 12;
constexpr int kUsb = 13;
constexpr uint16_t kScratch = 0x0004;
constexpr uint16_t kPortControl = 0x1000;
constexpr uint16_t kTraceStatus = 0x0384;
constexpr uint64_t kDriveLimit = 200;
constexpr int kCellWords = 9;
constexpr uint16_t kPauseQuanta[kPorts] = {0x1234, 0x2345, 0x3456, 0x4567};

bool word_domain(int domain) { return domain == kWordFirst || domain == kWordFirst + 1; }

// cycle of the domain clock in which each port takes the transfer offered in cycle 0
struct PortOutcome {
  const char* port;
  int64_t taken;
};

PortOutcome outcome_of(int domain) {
  if (domain == kCore) return {"register request at the core", 0};
  if (domain == kSdram) return {"register request at the trace store", 0};
  if (domain == kUsb) return {"request byte at the USB FIFO", 3};
  if (domain == kEthernet) return {"PAUSE request at MAC", 14};
  if (word_domain(domain)) return {"cell at link transmitter", 4};
  if (domain >= kCreditFirst && domain < kCreditFirst + kPorts) return {"credit message at its crossing", 0};
  return {"frame word at the ingress FIFO", 3};
}

std::string domain_name(int domain) {
  if (domain == kCore) return "core";
  if (domain == kSdram) return "SDRAM";
  if (domain == kUsb) return "USB";
  if (domain == kEthernet) return "Ethernet transmit";
  if (word_domain(domain)) return domain == kWordFirst ? "left word clock" : "right word clock";
  if (domain >= kCreditFirst && domain < kCreditFirst + kPorts) return "credit " + std::to_string(domain - kCreditFirst);
  return "receive " + std::to_string(domain - kReceiveFirst);
}

// The header word fails its check, so that the far end discards the cell as it
// discards the garbage after a word clock reset and its credit counts stay right.
uint64_t cell_word(int link, size_t index) {
  if (index > 0) return 0x5EED000000000000ull | uint64_t(link) << 8 | index;
  uint8_t header[8] = {0x5E, 0xED, uint8_t(link), 0, 0, 0, 0, 0};
  header[7] = uint8_t(crc8(header, 7) ^ 0xFF);
  uint64_t word = 0;
  for (int i = 0; i < 8; ++i) word |= uint64_t(header[i]) << (8 * i);
  return word;
}

// preamble, SFD and the 64 bytes of the specification's PAUSE frame
std::vector<uint8_t> pause_frame(int port, uint16_t quanta) {
  std::vector<uint8_t> frame(7, 0x55);
  frame.push_back(0xD5);
  std::vector<uint8_t> body = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, uint8_t(port),
                               0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
  body.resize(60, 0);
  uint32_t fcs = crc32(body.data(), 60);
  for (int i = 0; i < 4; ++i) body.push_back(uint8_t(fcs >> (8 * i)));
  frame.insert(frame.end(), body.begin(), body.end());
  return frame;
}

}  // namespace

void Testbench::arm_first_cycle(uint32_t bits) {
  for (int domain = 0; domain < 14; ++domain) {
    if (!(bits >> domain & 1)) continue;
    bool supported = domain == kCore || domain == kEthernet || domain == kSdram || domain == kUsb || word_domain(domain) ||
                     (domain >= kReceiveFirst && domain < kReceiveFirst + kPorts) ||
                     (domain >= kCreditFirst && domain < kCreditFirst + kPorts);
    if (!supported) {
      fail("no port of domain " + std::to_string(domain) + " can be driven in the first cycle after its reset");
      continue;
    }
    FirstCycle& entry = first_cycle_[domain * 64 + int(std::count_if(first_cycle_.begin(), first_cycle_.end(),
                                                                       [domain](const auto& item) {
                                                                         return item.second.domain == domain;
                                                                       }))];
    entry.domain = domain;
    entry.armed = true;
  }
}

// values: rst_n, release at this edge, offered, taken (or answered), error (or
// cell_done, or the MAC's decision), answer (or the byte at the ODDRX1F inputs)
int Testbench::first_cycle_drive(int domain, const uint64_t* values, uint64_t* data) {
  bool low = !values[0];
  if (domain >= 0 && domain < kDomains) {
    if (low && !reset_low_[domain]) reset_asserted_[domain].push_back(now_);
    reset_low_[domain] = low;
  }
  FirstCycle* entry = nullptr;
  for (auto& item : first_cycle_)
    if (item.second.domain == domain && item.second.armed && !item.second.done) {
      entry = &item.second;
      break;
    }
  if (!entry) return 0;
  bool reset_n = values[0];
  bool releasing = !reset_n && values[1];
  auto earlier = [this, domain, entry] {
    int count = 0;
    for (const auto& item : first_cycle_)
      if (item.second.domain == domain && &item.second != entry && (item.second.offered || item.second.held)) ++count;
    return count;
  };

  // The PAUSE request is set from the first transmit cycle in reset and held
  // through the release. As a planted fault it is set one cycle after the release.
  bool late = fault("first_cycle_late");
  if (domain == kEthernet && !entry->held) {
    if (reset_n) return 0;
    entry->held = true;
    entry->port = earlier() % kPorts;
    *data = uint64_t(entry->port) << 16 | kPauseQuanta[entry->port];
    forced_pause_quanta_[entry->port] = kPauseQuanta[entry->port];
    return late ? 0 : 1;
  }

  if (!entry->offered) {
    if (!releasing) return 0;
    entry->offered = true;
    entry->cycle = 0;
    entry->release = now_;
    if (domain == kUsb || domain == kEthernet) return 0;
    if (word_domain(domain)) {
      entry->port = 2 * (domain - kWordFirst) + earlier() % 2;
      *data = cell_word(entry->port, 0);
      return late ? 0 : 1;
    }
    if (domain == kCore) {
      entry->address = earlier() % 2 ? kPortControl : kScratch;
      *data = entry->address;
    } else if (domain == kSdram) {
      entry->address = kTraceStatus;
      *data = kTraceStatus;
    } else if (domain >= kCreditFirst && domain < kCreditFirst + kPorts) {
      const CreditSender& sender = *senders_[domain - kCreditFirst];
      *data = uint64_t(sender.epoch()) << 32 | uint64_t(sender.received()) << 16 | sender.freed();
    } else {
      *data = 0x5EED000000000000ull | uint64_t(domain);
      ++first_cycle_errors_[domain - kReceiveFirst];
    }
    return 1;
  }

  if (entry->idle) {
    entry->done = true;
    return 3;
  }

  // this edge ends cycle entry->cycle of the domain clock
  uint64_t cycle = entry->cycle++;
  bool offered = values[2];
  bool taken = values[3];
  if (cycle == 0) entry->offered_cycle = reset_n && offered ? 0 : -1;

  // As planted faults, the transfer is offered from cycle 1, the cell has eight
  // words and the PAUSE request falls before the MAC decides.
  bool cut = fault("first_cycle_cut");
  if (late && cycle == 0 && (word_domain(domain) || domain == kEthernet)) {
    *data = word_domain(domain) ? cell_word(entry->port, 0)
                                : uint64_t(entry->port) << 16 | kPauseQuanta[entry->port];
    return 1;
  }

  // each word read, then the next offered, until cell_done
  if (word_domain(domain)) {
    if (taken) entry->reads.push_back(int64_t(cycle));
    if (values[4] || cycle >= kDriveLimit) {
      if (values[4]) entry->end_cycle = int64_t(cycle);
      entry->idle = true;
      return 2;
    }
    if (!taken) return 0;
    if (entry->reads.size() < size_t(cut ? kCellWords - 1 : kCellWords)) {
      *data = cell_word(entry->port, entry->reads.size());
      return 1;
    }
    return 4;
  }

  // the decision of the MAC (start), then the frame at the ODDRX1F inputs
  if (domain == kEthernet) {
    if (values[4] && entry->end_cycle < 0) entry->end_cycle = int64_t(cycle);
    if (taken) {
      if (entry->taken_cycle < 0) entry->taken_cycle = int64_t(cycle);
      entry->frame.push_back(uint8_t(values[5]));
    }
    if ((!taken && entry->taken_cycle >= 0) || cycle >= kDriveLimit) {
      entry->idle = true;
      return 2;
    }
    return cut && cycle == 5 ? 4 : 0;
  }
  if (taken && entry->taken_cycle < 0) {
    entry->taken_cycle = int64_t(cycle);
    entry->error = values[4];
    entry->answer = uint32_t(values[5]);
    if (domain == kUsb) {
      entry->done = true;
      return 0;
    }
    entry->idle = true;
    return 2;
  }
  if (cycle >= kDriveLimit) {
    if (domain == kUsb) {
      entry->done = true;
      return 0;
    }
    entry->idle = true;
    return 2;
  }
  return 0;
}

void Testbench::check_first_cycles() {
  for (const auto& item : first_cycle_) {
    const FirstCycle& entry = item.second;
    PortOutcome outcome = outcome_of(entry.domain);
    bool word = word_domain(entry.domain);
    bool pause = entry.domain == kEthernet;
    std::string port = outcome.port;
    if (word || pause) port += " " + std::to_string(entry.port);
    std::string where = port + " after the " + domain_name(entry.domain) + " reset";
    if (!entry.offered) {
      fail(where + ": no release of the domain reset was seen");
      continue;
    }
    if (entry.offered_cycle != 0) fail(where + ": not offered in the first cycle after the release");
    int64_t first_read = entry.reads.empty() ? -1 : entry.reads[0];
    const char* offered = entry.offered_cycle == 0 ? "offered" : "not offered";
    char text[240];
    if (word || pause)
      std::snprintf(text, sizeof text, "%s, released at %.3f us: %s in cycle 0, %s in cycle %lld, %s in cycle %lld",
                    where.c_str(), double(entry.release) / kMicrosecond, offered, pause ? "decided" : "first word read",
                    (long long)(pause ? entry.end_cycle : first_read), pause ? "started" : "cell_done",
                    (long long)(pause ? entry.taken_cycle : entry.end_cycle));
    else
      std::snprintf(text, sizeof text, "%s, released at %.3f us: %s in cycle 0, %s in cycle %lld",
                    where.c_str(), double(entry.release) / kMicrosecond, offered,
                    entry.domain == kCore || entry.domain == kSdram ? "answered" : "taken",
                    (long long)entry.taken_cycle);
    notes_.push_back(text);

    // a word read every 5 cycles from cycle 4, and cell_done 10 cycles after the last
    if (word) {
      std::string reads;
      bool right = entry.reads.size() == size_t(kCellWords);
      for (size_t k = 0; k < entry.reads.size(); ++k) {
        reads += (k ? " " : "") + std::to_string(entry.reads[k]);
        right = right && entry.reads[k] == outcome.taken + 5 * int64_t(k);
      }
      if (!right)
        fail(where + ": words read in cycles " + (reads.empty() ? "none" : reads) + ", expected in cycles " +
             std::to_string(outcome.taken) + " to " + std::to_string(outcome.taken + 5 * (kCellWords - 1)) +
             " every 5 cycles");
      int64_t done = outcome.taken + 5 * (kCellWords - 1) + 10;
      if (entry.end_cycle != done)
        fail(where + ": cell_done in cycle " + std::to_string(entry.end_cycle) + ", expected in cycle " +
             std::to_string(done));
      continue;
    }

    // decided in cycle 11 after a full gap, and the frame at the ODDRX1F inputs from cycle 14
    if (pause) {
      if (entry.end_cycle != outcome.taken - 3 || entry.taken_cycle != outcome.taken)
        fail(where + ": decided in cycle " + std::to_string(entry.end_cycle) + " and started in cycle " +
             std::to_string(entry.taken_cycle) + ", expected in cycles " + std::to_string(outcome.taken - 3) +
             " and " + std::to_string(outcome.taken));
      std::vector<uint8_t> expected = pause_frame(entry.port, kPauseQuanta[entry.port]);
      if (entry.frame != expected) {
        size_t index = 0;
        while (index < entry.frame.size() && index < expected.size() && entry.frame[index] == expected[index]) ++index;
        fail(where + ": PAUSE frame of " + std::to_string(entry.frame.size()) + " bytes differs from the one of quanta " +
             hex(kPauseQuanta[entry.port]) + " at byte " + std::to_string(index));
      }
      continue;
    }

    if (entry.domain == kCore || entry.domain == kSdram) {
      // taken in cycle 0 and answered in cycle 1
      bool scheduler = entry.address >= 0x1000;
      bool right = entry.taken_cycle == 1 && (scheduler ? entry.error : !entry.error && entry.answer == 0);
      if (!right)
        fail(where + ": the request to " + hex(entry.address) + " taken in cycle 0 was answered in cycle " +
             std::to_string(entry.taken_cycle) + " with " + (entry.error ? "an error" : "data " + hex(entry.answer)) +
             ", expected in cycle 1 with " + (scheduler ? "an error" : "data 0"));
      continue;
    }
    if (entry.taken_cycle != outcome.taken)
      fail(where + ": offered in cycle 0 and taken in cycle " + std::to_string(entry.taken_cycle) + ", expected in cycle " +
           std::to_string(outcome.taken));
  }
}

// domain resets that the host cannot request at that moment
void Testbench::force_reset(int domain, Time hold) {
  forced_resets_ |= 1u << domain;
  schedule(now_ + hold, [this, domain](Time) { forced_resets_ &= ~(1u << domain); });
}

// host reads of a descriptor in the cycle of the host-read bypass

void Testbench::host_bypass_cycle(int port, uint64_t cycle) { host_bypasses_.push_back({port, cycle}); }

// The dequeue of a pick is written in cycle k + 6 of its slot, which is cycle
// k + 2 of the next slot, where a host read takes port B of the descriptor RAM.
// A commit to the picked queue accepted in the same slot writes the merged word
// in k + 5 instead, the cycle of its response, and then there is no dequeue
// write for the read to meet.
int Testbench::bypass_meetings() const {
  int meetings = 0;
  for (const DescriptorAccess& access : descriptor_accesses_) {
    int key = access.port * 1024 + access.queue;
    auto picks = dequeues_.find(key);
    if (picks == dequeues_.end() || access.cycle < 3) continue;
    if (!std::binary_search(picks->second.begin(), picks->second.end(), access.cycle - 3)) continue;
    auto merged = enqueues_.find(key);
    meetings += merged == enqueues_.end() ||
                !std::binary_search(merged->second.begin(), merged->second.end(), access.cycle - 1);
  }
  return meetings;
}

// Reads are repeated, each a little later against the picks, until enough of
// them have met a dequeue of their queue in the bypass cycle.
void Testbench::descriptor_read_until_bypass(int port, uint32_t queue, int left, int attempts, Time interval) {
  if (left <= 0) return;
  if (attempts <= 0) {
    fail("descriptor reads of queue " + std::to_string(queue) + " of port " + std::to_string(port) +
         " did not meet a dequeue in the bypass cycle often enough");
    return;
  }
  int before = bypass_meetings();
  descriptor_read(port, queue);
  host_->read(0x0000, [this, port, queue, left, attempts, interval, before](int, uint32_t) {
    int met = bypass_meetings() - before;
    Time shift = Time(attempts % 4) * 20 * kNanosecond;
    schedule(now_ + interval + shift, [this, port, queue, left, attempts, interval, met](Time) {
      descriptor_read_until_bypass(port, queue, left - met, attempts - 1, interval);
    });
  });
}

void Testbench::controller_command(bool active, bool refresh) {
  controller_actives_ += active;
  controller_refreshes_ += refresh;
}

}  // namespace tb
