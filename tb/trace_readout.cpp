#include <algorithm>
#include <cstdio>
#include <memory>

#include "testbench.h"

namespace tb {
namespace {

constexpr uint16_t kTraceControl = 0x0380;
constexpr uint16_t kTraceStatus = 0x0384;
constexpr uint16_t kTraceWritten = 0x0388;
constexpr uint16_t kTraceLost = 0x0020;
constexpr uint32_t kTraceSlots = 2097152;

struct Record {
  uint64_t low = 0;
  uint64_t high = 0;
  bool operator==(const Record& other) const { return low == other.low && high == other.high; }
};

std::string record_text(const Record& record) {
  char text[40];
  std::snprintf(text, sizeof text, "%016llx%016llx", (unsigned long long)record.high,
                (unsigned long long)record.low);
  return text;
}

std::string status_text(int status) { return "status " + std::to_string(status); }

}  // namespace

bool Testbench::fault(const std::string& kind, int* record) const {
  for (const auto& entry : definition.faults)
    if (entry.first == kind) {
      if (record) *record = entry.second;
      return true;
    }
  return false;
}

// capture start

void Testbench::trace_prepare(std::function<void()> then, Time started) {
  host_->read(kTraceStatus, [this, then, started](int status, uint32_t value) {
    if (status != 0) fail("TRACE_STATUS read before capture answered with " + status_text(status));
    if (status == 0 && (value & 1)) {
      // requests that the bridge or the trace store must refuse
      bool valid = fault("refused_requests_valid");
      host_->trace_read(0, valid ? 1 : 0, [this](int answer, std::vector<uint8_t>) {
        if (answer != 1) fail("trace read of zero records answered with " + status_text(answer));
      });
      host_->trace_read(valid ? 0 : kTraceSlots, 1, [this](int answer, std::vector<uint8_t>) {
        if (answer != 1) fail("trace read from record 2,097,152 answered with " + status_text(answer));
      });
      auto while_enabled = [this] {
        host_->trace_read(0, 1, [this](int answer, std::vector<uint8_t>) {
          if (answer != 1) fail("trace read while capture is enabled answered with " + status_text(answer));
        });
      };
      if (valid) while_enabled();
      trace_enable(nullptr);
      if (!valid) while_enabled();
      host_->read(kTraceWritten, [then](int, uint32_t) { then(); });
      return;
    }
    if (now_ - started > 400 * kMicrosecond) {
      fail("TRACE_STATUS shows no initialized SDRAM 400 us after the configuration");
      finished_ = true;
      return;
    }
    schedule(now_ + 10 * kMicrosecond, [this, then, started](Time) { trace_prepare(then, started); });
  });
}

void Testbench::trace_enable(std::function<void()> then) {
  trace_enable_issued_ = now_;
  trace_enable_answered_ = kNever;
  host_->write(kTraceControl, 1, [this, then](int status, uint32_t) {
    if (status != 0) fail("TRACE_CONTROL write that enables capture answered with " + status_text(status));
    trace_enable_answered_ = now_;
    if (then) then();
  });
}

// readout after the drain

void Testbench::trace_readout(std::function<void()> then) {
  if (!lockstep->seen()) fail("the core probe never sampled shaper_core, so the trace read-back has no reference");
  trace_disable_issued_ = now_;
  host_->write(kTraceControl, 0, [this](int status, uint32_t) {
    if (status != 0) fail("TRACE_CONTROL write that disables capture answered with " + status_text(status));
    trace_disable_answered_ = now_;
  });
  auto written = std::make_shared<uint32_t>(0);
  host_->read(kTraceStatus, [this](int status, uint32_t value) {
    if (status != 0) fail("TRACE_STATUS read after capture answered with " + status_text(status));
    notes_.push_back("TRACE_STATUS reads " + hex(value) + " after capture");
  });
  host_->read(kTraceWritten, [this, written](int status, uint32_t value) {
    if (status != 0) fail("TRACE_WRITTEN read answered with " + status_text(status));
    *written = value + fault("written");
  });
  host_->read(kTraceLost, [this, written, then](int status, uint32_t lost) {
    if (status != 0) fail("TRACE_LOST read answered with " + status_text(status));
    lost += fault("lost");
    size_t delivered = 0;
    for (const auto& record : lockstep->trace_delivered)
      if (record.time >= trace_enable_issued_ && record.time < trace_disable_answered_) ++delivered;
    // a spoiled TRACE_WRITTEN must not make the host read two million records
    uint32_t count = std::min<uint64_t>(*written, delivered + 64);
    auto bytes = std::make_shared<std::vector<uint8_t>>();
    Time started = now_;
    trace_read_records(0, count, bytes, [this, bytes, written, lost, then, started, count] {
      char text[120];
      std::snprintf(text, sizeof text, "%u trace records read back in %.1f us", count,
                    double(now_ - started) / kMicrosecond);
      notes_.push_back(text);
      trace_compare(*bytes, *written, lost);
      then();
    });
  });
}

void Testbench::trace_read_records(uint32_t first, uint32_t left, std::shared_ptr<std::vector<uint8_t>> bytes,
                                   std::function<void()> then) {
  if (left == 0) {
    then();
    return;
  }
  uint32_t count = std::min<uint32_t>(left, uint32_t(definition.trace_records_per_read));
  host_->trace_read(first, uint16_t(count), [this, first, left, count, bytes, then](int status, std::vector<uint8_t> data) {
    if (status != 0) {
      fail("trace read of records " + std::to_string(first) + " to " + std::to_string(first + count - 1) +
           " answered with " + status_text(status));
      then();
      return;
    }
    bytes->insert(bytes->end(), data.begin(), data.end());
    trace_read_records(first + count, left - count, bytes, then);
  });
}

// The records that the core delivered while capture was enabled must come back
// in order. A record delivered between the issue and the answer of the enable
// or of the disable may be captured or not, so the read-back may start up to
// that many records late and end up to that many early.
void Testbench::trace_compare(const std::vector<uint8_t>& bytes, uint32_t written, uint32_t lost) {
  std::vector<Record> read_back;
  for (size_t offset = 0; offset + 16 <= bytes.size(); offset += 16) {
    Record record;
    for (int i = 0; i < 8; ++i) {
      record.low |= uint64_t(bytes[offset + i]) << (8 * i);
      record.high |= uint64_t(bytes[offset + 8 + i]) << (8 * i);
    }
    read_back.push_back(record);
  }

  // spoiled on purpose
  int index = 0;
  if (fault("drop", &index) && index < int(read_back.size())) read_back.erase(read_back.begin() + index);
  if (fault("duplicate", &index) && index < int(read_back.size()))
    read_back.insert(read_back.begin() + index, read_back[index]);
  if (fault("corrupt", &index) && index < int(read_back.size())) read_back[index].low ^= uint64_t(1) << 44;

  std::vector<Record> delivered;
  size_t optional_head = 0;
  size_t optional_tail = 0;
  for (const auto& record : lockstep->trace_delivered) {
    if (record.time < trace_enable_issued_ || record.time >= trace_disable_answered_) continue;
    delivered.push_back({record.low, record.high});
    if (record.time < trace_enable_answered_) ++optional_head;
    if (record.time >= trace_disable_issued_) ++optional_tail;
  }
  if (delivered.empty()) fail("the core delivered no trace record while capture was enabled");

  size_t start = 0;
  if (!read_back.empty())
    for (size_t s = 0; s <= optional_head && s < delivered.size(); ++s)
      if (delivered[s] == read_back[0]) {
        start = s;
        break;
      }
  size_t most = delivered.size() - start;
  size_t least = most > optional_tail ? most - optional_tail : 0;

  if (written < least || written > most)
    fail("TRACE_WRITTEN reads " + std::to_string(written) + ", the core delivered " + std::to_string(least) +
         (least == most ? "" : " to " + std::to_string(most)) + " records while capture was enabled");
  if (read_back.size() < least || read_back.size() > most)
    fail("the trace read-back holds " + std::to_string(read_back.size()) + " records, the core delivered " +
         std::to_string(least) + (least == most ? "" : " to " + std::to_string(most)) +
         " while capture was enabled");

  size_t differ = 0;
  size_t marked = 0;
  for (size_t i = 0; i < read_back.size() && start + i < delivered.size(); ++i) {
    if (read_back[i].low >> 63 & 1) ++marked;
    if (read_back[i] == delivered[start + i]) continue;
    if (differ++ == 0)
      fail("trace record " + std::to_string(i) + " read back as " + record_text(read_back[i]) +
           ", the core delivered " + record_text(delivered[start + i]) +
           (read_back[i].high >> 56 == 0xFF ? " (completed by the bridge)" : ""));
  }
  if (differ > 1) fail(std::to_string(differ) + " of the trace records read back differ from the core's");

  uint64_t refused = lockstep->trace_refused_since_reset;
  if (lost != refused)
    fail("TRACE_LOST reads " + std::to_string(lost) + ", " + std::to_string(refused) +
         " trace records met trace_ready low");
  notes_.push_back("trace: " + std::to_string(read_back.size()) + " records read back against " +
                   std::to_string(delivered.size()) + " delivered from record " + std::to_string(start) + ", " +
                   std::to_string(differ) + " differ, " + std::to_string(marked) + " marked lost_before, " +
                   std::to_string(refused) + " met trace_ready low, TRACE_LOST " + std::to_string(lost));
}

// trace store probe

void Testbench::store_cycle(const uint64_t* values) {
  bool reset_n = values[0];
  bool request = values[1];
  bool answer = values[4];
  if (!reset_n) {
    store_in_reset_ = true;
    store_taken_ = false;
    return;
  }
  if (store_in_reset_) {
    store_in_reset_ = false;
    store_cycle_ = 0;
    store_waiting_ = true;
    store_release_ = now_;
    ++store_releases_;
  }
  uint64_t cycle = store_cycle_++;

  // the fault shows the answer one cycle late, as a slower store would give it
  bool seen = answer;
  if (fault("store_answer_late")) {
    seen = store_answer_before_;
    store_answer_before_ = answer;
  }
  if (store_taken_ && !seen) ++store_late_answers_;
  store_taken_ = request && !answer;
  if (!store_taken_) return;
  ++store_requests_;
  if (store_waiting_) {
    store_first_access_.push_back({store_releases_, cycle, now_ - store_release_});
    store_waiting_ = false;
  }
}

}  // namespace tb
