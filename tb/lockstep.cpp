#include <cstdio>
#include <cstdlib>
#include <sstream>

#include "shaper_model.h"
#include "testbench.h"

namespace tb {

struct Lockstep::State {
  shaper::ShaperModel model;
  shaper::CycleInputs inputs;
  shaper::CycleOutputs design;
  bool in_reset = true;
  uint64_t cycle = 0;
  bool waiting_access = false;
};

Lockstep::Lockstep() : state_(new State) {}
Lockstep::~Lockstep() = default;

// values: in_valid, in_data, in_flags, in_ready, in_flush, rx_tick, rx_clock_lost,
// tx_valid, tx_data, tx_first, tx_ready, tx_flush, cell_sent, credit_valid,
// epoch, received, freed, credit_tick
void Lockstep::port(int port, const uint64_t* values) {
  shaper::CycleInputs& in = state_->inputs;
  shaper::CycleOutputs& out = state_->design;
  in.in_valid[port] = values[0];
  in.in_word[port].data = values[1];
  in.in_word[port].count_m1 = values[2] & 7;
  in.in_word[port].first = values[2] >> 4 & 1;
  in.in_word[port].last = values[2] >> 5 & 1;
  in.in_word[port].error = values[2] >> 6 & 1;
  in.in_word[port].oversize = values[2] >> 7 & 1;
  out.in_ready[port] = values[3];
  in.in_flush[port] = values[4];
  in.rx_tick[port] = values[5];
  out.rx_clock_lost[port] = values[6];
  out.tx_valid[port] = values[7];
  out.tx_word[port].data = values[8];
  out.tx_word[port].first = values[9];
  in.tx_ready[port] = values[10];
  in.tx_flush[port] = values[11];
  in.cell_sent[port] = values[12];
  in.credit_valid[port] = values[13];
  in.credit_message[port].epoch = uint8_t(values[14]);
  in.credit_message[port].received = uint16_t(values[15]);
  in.credit_message[port].freed = uint16_t(values[16]);
  in.credit_tick[port] = values[17];

  bool flush = values[11];
  if (flush && !flushed_before_[port] && !state_->in_reset) {
    bool cut = words_in_cell_[port] > 0;
    if (cut) ++cut_cell_writes;
    if (flush_seen) flush_seen(port, cut);
  }
  if (values[12] && cell_sent_seen) cell_sent_seen(port);
  if (flush) words_in_cell_[port] = 0;
  if (values[7] && values[10] && !flush) words_in_cell_[port] = values[9] ? 1 : (words_in_cell_[port] + 1) % 9;
  // the first word of a cell is its header
  if (values[7] && values[10] && !flush && values[9] && cell_write_started) cell_write_started(port, values[8]);
  flushed_before_[port] = flush;
}

void Lockstep::pause(int port, bool request, uint32_t quanta) {
  state_->design.pause_request[port] = request;
  state_->design.pause_quanta[port] = uint16_t(quanta);
}

namespace {

shaper::TraceRecord unpack_trace(uint64_t low, uint64_t high) {
  shaper::TraceRecord record;
  record.timestamp = uint32_t(low);
  record.port = low >> 32 & 3;
  record.queue = low >> 34 & 0x3FF;
  record.cell_index = low >> 44 & 0x7FF;
  record.count_m1 = low >> 55 & 0x3F;
  record.first = low >> 61 & 1;
  record.last = low >> 62 & 1;
  record.lost_before = low >> 63 & 1;
  record.queue_tokens = high & 0x1FFFFF;
  record.class_tokens = high >> 21 & 0x1FFFFF;
  record.port_tokens = high >> 42 & 0x1FFFFF;
  record.committed = high >> 63 & 1;
  return record;
}

std::array<uint8_t, 16> pack_trace(const shaper::TraceRecord& record) {
  uint64_t low = uint64_t(record.timestamp) | uint64_t(record.port & 3) << 32 | uint64_t(record.queue & 0x3FF) << 34 |
                 uint64_t(record.cell_index & 0x7FF) << 44 | uint64_t(record.count_m1 & 0x3F) << 55 |
                 uint64_t(record.first) << 61 | uint64_t(record.last) << 62 | uint64_t(record.lost_before) << 63;
  uint64_t high = uint64_t(record.queue_tokens & 0x1FFFFF) | uint64_t(record.class_tokens & 0x1FFFFF) << 21 |
                  uint64_t(record.port_tokens & 0x1FFFFF) << 42 | uint64_t(record.committed) << 63;
  std::array<uint8_t, 16> bytes{};
  for (int i = 0; i < 8; ++i) {
    bytes[size_t(i)] = uint8_t(low >> (8 * i));
    bytes[size_t(8 + i)] = uint8_t(high >> (8 * i));
  }
  return bytes;
}

}  // namespace

uint64_t Lockstep::cycle_count() const { return state_->cycle; }

// values: rst_n, reg_valid, reg_write, reg_address, reg_wdata, reg_ack, reg_rdata,
// reg_error, trace_valid, trace_low, trace_high, trace_ready
void Lockstep::cycle(const uint64_t* values, Time now) {
  State& s = *state_;
  seen_ = true;
  shaper::CycleInputs& in = s.inputs;
  shaper::CycleOutputs& out = s.design;
  in.reg_valid = values[1];
  in.reg_write = values[2];
  in.reg_address = uint16_t(values[3]);
  in.reg_wdata = uint32_t(values[4]);
  out.reg_ack = values[5];
  out.reg_rdata = uint32_t(values[6]);
  out.reg_error = values[7];
  out.trace_valid = values[8];
  out.trace_record = unpack_trace(values[9], values[10]);
  in.trace_ready = values[11];

  if (!values[0]) {
    if (!s.in_reset) s.model.reset();
    s.in_reset = true;
    trace_refused_since_reset = 0;
    return;
  }
  if (s.in_reset) {
    s.in_reset = false;
    s.cycle = 0;
    s.waiting_access = true;
    reset_ends.push_back({now, 0});
  }
  if (s.waiting_access && in.reg_valid) {
    first_access_after_reset.push_back(int64_t(s.cycle));
    s.waiting_access = false;
  }

  if (out.trace_valid && in.trace_ready) trace_delivered.push_back({values[9], values[10], now});
  if (out.trace_valid && !in.trace_ready) {
    trace_refused.push_back(now);
    ++trace_refused_since_reset;
  }

  shaper::CycleOutputs model = s.model.step(in);
  if (model.trace_valid && in.trace_ready) model_trace.push_back({pack_trace(model.trace_record), now});
  if (model.trace_valid && !in.trace_ready) ++model_refused;
  ++compared_;
  uint64_t cycle = s.cycle++;
  static const bool report_all = std::getenv("TB_LOCKSTEP_ALL") != nullptr;

  std::ostringstream field;
  auto check = [&](const char* name, int index, uint64_t design, uint64_t expected) {
    if (design == expected) return;
    std::string label = index >= 0 ? std::string(name) + "[" + std::to_string(index) + "]" : name;
    auto entry = differences.emplace(label, std::make_pair(cycle, uint64_t(0))).first;
    ++entry->second.second;
    if (!field.str().empty()) return;
    field << label << " design 0x" << std::hex << design << " model 0x" << expected << std::dec;
  };
  for (int p = 0; p < kPorts; ++p) {
    check("in_ready", p, out.in_ready[p], model.in_ready[p]);
    check("rx_clock_lost", p, out.rx_clock_lost[p], model.rx_clock_lost[p]);
    check("tx_valid", p, out.tx_valid[p], model.tx_valid[p]);
    if (model.tx_valid[p]) {
      check("tx_word.data", p, out.tx_word[p].data, model.tx_word[p].data);
      check("tx_word.first", p, out.tx_word[p].first, model.tx_word[p].first);
    }
    check("pause_request", p, out.pause_request[p], model.pause_request[p]);
    check("pause_quanta", p, out.pause_quanta[p], model.pause_quanta[p]);
  }
  check("reg_ack", -1, out.reg_ack, model.reg_ack);
  if (model.reg_ack) {
    check("reg_rdata", -1, out.reg_rdata, model.reg_rdata);
    check("reg_error", -1, out.reg_error, model.reg_error);
  }
  check("trace_valid", -1, out.trace_valid, model.trace_valid);
  if (model.trace_valid) {
    const shaper::TraceRecord& a = out.trace_record;
    const shaper::TraceRecord& b = model.trace_record;
    check("trace.timestamp", -1, a.timestamp, b.timestamp);
    check("trace.port", -1, a.port, b.port);
    check("trace.queue", -1, a.queue, b.queue);
    check("trace.cell_index", -1, a.cell_index, b.cell_index);
    check("trace.count_m1", -1, a.count_m1, b.count_m1);
    check("trace.first", -1, a.first, b.first);
    check("trace.last", -1, a.last, b.last);
    check("trace.lost_before", -1, a.lost_before, b.lost_before);
    check("trace.queue_tokens", -1, a.queue_tokens, b.queue_tokens);
    check("trace.class_tokens", -1, a.class_tokens, b.class_tokens);
    check("trace.port_tokens", -1, a.port_tokens, b.port_tokens);
    check("trace.committed", -1, a.committed, b.committed);
  }
  if (!field.str().empty() && report_all && ++extra_reports_ <= 40)
    std::printf("  lockstep cycle %llu: %s\n", (unsigned long long)cycle, field.str().c_str());
  if (!field.str().empty() && !failed_) {
    failed_ = true;
    std::ostringstream message;
    message << "lockstep mismatch at core cycle " << cycle << " (" << now / kNanosecond
            << " ns): " << field.str();
    mismatch_ = message.str();
  }
}

}  // namespace tb
