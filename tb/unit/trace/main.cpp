#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtrace_tb.h"
#include "sdram_device.h"
#include "verilated.h"

namespace {

constexpr uint64_t SDRAM_HALF_PS = 5000;
constexpr uint64_t CORE_HALF_PS = 10000;
constexpr uint64_t CORE_OFFSET_PS = 2500;
constexpr uint32_t CAPACITY = 1u << 21;
constexpr double CORE_HZ = 50e6;
constexpr double SDRAM_HZ = 100e6;
constexpr double LINK_RECORD_RATE = 4 * 60e6 / 19;

constexpr uint16_t TRACE_CONTROL = 0x0380;
constexpr uint16_t TRACE_STATUS = 0x0384;
constexpr uint16_t TRACE_WRITTEN = 0x0388;

std::array<uint32_t, 4> record_words(uint32_t id) {
  uint64_t hash = (id + 1) * 0x9E3779B97F4A7C15ull;
  hash ^= hash >> 31;
  hash *= 0xBF58476D1CE4E5B9ull;
  hash ^= hash >> 27;
  uint64_t more = hash * 0x94D049BB133111EBull;
  more ^= more >> 29;
  return {id, static_cast<uint32_t>(hash), static_cast<uint32_t>(hash >> 32),
          static_cast<uint32_t>(more) & 0x7FFFFFFFu};
}

struct Producer {
  enum class Mode { idle, rate, lossless, burst };

  Mode mode = Mode::idle;
  double slot_rate = 0;
  double accumulator[4] = {};
  uint64_t burst_length = 0;
  uint64_t gap_length = 0;
  uint64_t position = 0;
  uint64_t limit = 0;
  uint64_t offered = 0;
  uint64_t refused = 0;
  uint32_t next_id = 0;
  bool valid = false;
  uint32_t id = 0;
  std::vector<uint32_t> accepted;
  uint64_t cycle = 0;

  void start(Mode new_mode, uint64_t count) {
    mode = new_mode;
    limit = offered + count;
    position = 0;
    std::fill(std::begin(accumulator), std::end(accumulator), 0.0);
  }

  bool done() const { return mode == Mode::idle || (offered >= limit && !valid); }

  void observe(bool ready) {
    if (!valid) return;
    if (ready) {
      accepted.push_back(id);
      valid = false;
    } else if (mode != Mode::lossless) {
      refused++;
      valid = false;
    }
  }

  void drive() {
    cycle++;
    if (valid || mode == Mode::idle || offered >= limit) return;
    bool offer = false;
    switch (mode) {
      case Mode::rate: {
        double& slot = accumulator[cycle % 4];
        slot += slot_rate;
        if (slot >= 1.0) {
          slot -= 1.0;
          offer = true;
        }
        break;
      }
      case Mode::lossless:
        offer = true;
        break;
      case Mode::burst:
        offer = position % (burst_length + gap_length) < burst_length;
        position++;
        break;
      default:
        break;
    }
    if (offer) {
      valid = true;
      id = next_id++;
      offered++;
    }
  }
};

class Bench {
 public:
  Bench() : top_(std::make_unique<Vtrace_tb>()) {
    top_->core_clk = 0;
    top_->clk = 0;
    top_->core_rst_n = 0;
    top_->rst_n = 0;
    top_->eval();
  }

  Vtrace_tb& top() { return *top_; }
  SdramDevice sdram;
  Producer producer;
  std::vector<std::string> failures;
  uint64_t sdram_cycles = 0;
  uint64_t core_cycles = 0;
  uint64_t max_backlog = 0;
  uint64_t ready_in_reset = 0;
  uint64_t write_start = 0;
  uint64_t first_write_cycle = 0;
  uint64_t last_write_cycle = 0;

  void fail(const std::string& message) {
    if (failures.size() < 10) failures.push_back(message);
  }

  void sdram_cycle() {
    while (!advance()) {
    }
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) sdram_cycle();
  }

  bool run_until(const std::function<bool()>& condition, uint64_t limit) {
    for (uint64_t i = 0; i < limit; i++) {
      if (condition()) return true;
      sdram_cycle();
    }
    return condition();
  }

  void reset(bool core, bool sdram_domain, uint64_t cycles) {
    if (core) top_->core_rst_n = 0;
    if (sdram_domain) top_->rst_n = 0;
    top_->eval();
    run(cycles);
    top_->core_rst_n = 1;
    top_->rst_n = 1;
    top_->eval();
  }

  uint32_t access(bool write, uint16_t address, uint32_t data, bool& error) {
    top_->req_valid = 1;
    top_->req_write = write;
    top_->req_address = address;
    top_->req_wdata = data;
    top_->eval();
    sdram_cycle();
    if (!top_->resp_valid) {
      fail("register " + hex(address) + " not answered in cycle t + 1");
      run_until([&] { return top_->resp_valid != 0; }, 300);
    }
    uint32_t rdata = top_->resp_rdata;
    error = top_->resp_error;
    sdram_cycle();
    top_->req_valid = 0;
    top_->eval();
    if (top_->resp_valid) fail("register response longer than one cycle");
    return rdata;
  }

  uint32_t read_register(uint16_t address) {
    bool error = false;
    uint32_t value = access(false, address, 0, error);
    if (error) fail("error response reading " + hex(address));
    return value;
  }

  void write_register(uint16_t address, uint32_t value) {
    bool error = false;
    access(true, address, value, error);
    if (error) fail("error response writing " + hex(address));
  }

  bool wait_initialized() {
    return run_until([&] { return (read_register(TRACE_STATUS) & 1) != 0; }, 30000);
  }

  // starts both domains from reset and waits for the sdram
  void start() {
    producer.mode = Producer::Mode::idle;
    producer.valid = false;
    reset(true, true, 20);
    if (!wait_initialized()) fail("sdram not initialized after reset");
  }

  // drains records, returns false on an error answer
  bool drain(uint32_t first, uint32_t count, double ready_probability, std::vector<uint32_t>& words) {
    words_.clear();
    last_seen_ = false;
    collecting_ = true;
    ready_probability_ = ready_probability;
    top_->read_valid = 1;
    top_->read_first_record = first;
    top_->read_count = count;
    top_->eval();
    sdram_cycle();
    if (!top_->read_ack) {
      fail("trace read not answered in cycle t + 1");
      run_until([&] { return top_->read_ack != 0; }, 300);
    }
    bool error = top_->read_error;
    sdram_cycle();
    top_->read_valid = 0;
    top_->eval();
    if (error) {
      collecting_ = false;
      run(64);
      if (!words_.empty()) fail("words after an error answer");
      return false;
    }
    uint64_t limit = static_cast<uint64_t>(count * 4 / ready_probability) + 100000;
    if (!run_until([&] { return last_seen_; }, limit)) fail("drain did not finish");
    collecting_ = false;
    run(32);
    words = words_;
    if (words.size() != static_cast<size_t>(count) * 4)
      fail("drain gave " + std::to_string(words.size()) + " words for " + std::to_string(count) + " records");
    return true;
  }

  bool slot_holds(uint32_t slot, uint32_t id) const {
    auto expected = record_words(id);
    for (int k = 0; k < 4; k++)
      if (sdram.peek(slot * 4 + k) != expected[k]) return false;
    return true;
  }

  // a record is counted when its write command leaves, and its last word
  // reaches the device 5 cycles later
  void wait_written(uint64_t count, uint64_t limit) {
    if (!run_until([&] { return producer.done() && read_register(TRACE_WRITTEN) == count; }, limit))
      fail("TRACE_WRITTEN stays at " + std::to_string(read_register(TRACE_WRITTEN)) + ", expected " +
           std::to_string(count));
    run(8);
  }

  static std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%04X", value);
    return text;
  }

 private:
  bool advance() {
    if (next_sdram_ < next_core_) {
      next_sdram_ += SDRAM_HALF_PS;
      sdram_high_ = !sdram_high_;
      if (!sdram_high_) {
        top_->clk = 0;
        top_->eval();
        return false;
      }
      sdram_rise();
      return true;
    }
    next_core_ += CORE_HALF_PS;
    core_high_ = !core_high_;
    if (core_high_) {
      core_rise();
    } else {
      top_->core_clk = 0;
      top_->eval();
    }
    return false;
  }

  void sdram_rise() {
    SdramPins pins;
    pins.cke = top_->pin_cke;
    pins.cs_n = top_->pin_cs_n;
    pins.ras_n = top_->pin_ras_n;
    pins.cas_n = top_->pin_cas_n;
    pins.we_n = top_->pin_we_n;
    pins.ba = top_->pin_ba;
    pins.a = top_->pin_a;
    pins.dqm = top_->pin_dqm;
    pins.dq_out = top_->pin_dq_out;
    pins.dq_oe = top_->pin_dq_oe;
    uint64_t writes_before = sdram.write_commands;
    uint32_t dq = 0;
    bool driving = false;
    sdram.edge(pins, dq, driving);
    top_->pin_dq_in = driving ? dq : (pins.dq_oe ? pins.dq_out : 0xFFFFFFFFu);
    if (sdram.write_commands != writes_before) {
      if (sdram.write_commands == 1 + write_start) first_write_cycle = sdram_cycles;
      last_write_cycle = sdram_cycles;
    }

    // drain consumer
    if (top_->word_valid && !collecting_) fail("word offered outside a trace read");
    if (top_->word_valid && top_->word_ready) {
      if (last_seen_) fail("word after the last one");
      words_.push_back(top_->word_data);
      if (top_->word_last) last_seen_ = true;
    }

    top_->clk = 1;
    top_->eval();
    sdram_cycles++;

    random_ = random_ * 1103515245u + 12345u;
    top_->word_ready = collecting_ && ((random_ >> 8) & 0xFFFF) < ready_probability_ * 65536.0;
    top_->eval();
  }

  void core_rise() {
    bool in_reset = !top_->core_rst_n || !top_->rst_n;
    if (in_reset && top_->trace_ready) ready_in_reset++;
    producer.observe(top_->trace_ready);
    top_->core_clk = 1;
    top_->eval();
    core_cycles++;
    producer.drive();
    top_->trace_valid = producer.valid;
    auto words = record_words(producer.id);
    for (int k = 0; k < 4; k++) top_->trace_record[k] = words[k];
    top_->eval();
    uint64_t stored = sdram.write_commands - write_start;
    if (producer.accepted.size() > stored) max_backlog = std::max<uint64_t>(max_backlog, producer.accepted.size() - stored);
  }

  std::unique_ptr<Vtrace_tb> top_;
  uint64_t next_sdram_ = SDRAM_HALF_PS;
  uint64_t next_core_ = CORE_OFFSET_PS;
  bool sdram_high_ = false;
  bool core_high_ = false;
  bool collecting_ = false;
  bool last_seen_ = false;
  double ready_probability_ = 1.0;
  uint32_t random_ = 1;
  std::vector<uint32_t> words_;
};

// capture helpers
void begin_capture(Bench& bench, uint32_t control) {
  bench.producer.accepted.clear();
  bench.producer.refused = 0;
  bench.max_backlog = 0;
  bench.write_start = bench.sdram.write_commands;
  bench.write_register(TRACE_CONTROL, control);
}

void check_slots(Bench& bench, uint32_t first_slot, const std::vector<uint32_t>& ids, size_t from, size_t count) {
  for (size_t i = 0; i < count; i++) {
    uint32_t slot = (first_slot + i) % CAPACITY;
    if (!bench.slot_holds(slot, ids[from + i])) {
      bench.fail("record slot " + std::to_string(slot) + " does not hold record " + std::to_string(ids[from + i]));
      return;
    }
  }
}

void check_words(Bench& bench, uint32_t first, const std::vector<uint32_t>& words) {
  for (size_t i = 0; i < words.size(); i++) {
    uint32_t address = ((first + i / 4) % CAPACITY) * 4 + i % 4;
    if (words[i] != bench.sdram.peek(address)) {
      bench.fail("drained word " + std::to_string(i) + " differs from the sdram");
      return;
    }
  }
}

// tests

void test_registers(Bench& bench) {
  bench.producer.mode = Producer::Mode::idle;
  bench.reset(true, true, 20);

  if (bench.read_register(TRACE_CONTROL) != 0) bench.fail("TRACE_CONTROL not 0 in the first cycle after reset");
  if (bench.read_register(TRACE_STATUS) != 0) bench.fail("TRACE_STATUS not 0 after reset");
  if (bench.read_register(TRACE_WRITTEN) != 0) bench.fail("TRACE_WRITTEN not 0 after reset");

  for (uint16_t address : {0x037C, 0x038C, 0x0390, 0x0000, 0x0381}) {
    bool error = false;
    bench.access(false, address, 0, error);
    if (!error) bench.fail("no error response for " + Bench::hex(address));
  }
  bool error = false;
  bench.access(true, 0x038C, 1, error);
  if (!error) bench.fail("no error response for a write to 0x038C");

  bench.write_register(TRACE_CONTROL, 0xFFFFFFFEu);
  if (bench.read_register(TRACE_CONTROL) != 2) bench.fail("TRACE_CONTROL does not read back 2");
  bench.write_register(TRACE_CONTROL, 0);
  bench.write_register(TRACE_STATUS, 0xFF);
  bench.write_register(TRACE_WRITTEN, 5);
  if (bench.read_register(TRACE_WRITTEN) != 0) bench.fail("write to TRACE_WRITTEN took effect");

  std::vector<uint32_t> words;
  if (bench.drain(0, 1, 1.0, words)) bench.fail("trace read before initialization answered without error");

  uint64_t start = bench.sdram_cycles;
  if (!bench.wait_initialized()) bench.fail("sdram not initialized");
  uint64_t cycles = bench.sdram_cycles - start;
  std::printf("  initialized after %llu cycles (%.1f us)\n", static_cast<unsigned long long>(cycles), cycles / 100.0);
  if (bench.read_register(TRACE_STATUS) != 1) bench.fail("TRACE_STATUS not 1 after initialization");
  if (bench.sdram.initializations == 0) bench.fail("device saw no initialization");
}

void test_capture_and_drain(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.slot_rate = LINK_RECORD_RATE / CORE_HZ;
  bench.producer.start(Producer::Mode::rate, 5000);
  bench.wait_written(5000, 200000);
  bench.write_register(TRACE_CONTROL, 0);
  if (bench.producer.refused) bench.fail(std::to_string(bench.producer.refused) + " records refused");
  check_slots(bench, 0, bench.producer.accepted, 0, bench.producer.accepted.size());

  std::vector<uint32_t> words;
  if (!bench.drain(0, 5000, 1.0, words)) bench.fail("trace read answered with an error");
  check_words(bench, 0, words);
  for (size_t i = 0; i < words.size() && i < 20000; i++)
    if (words[i] != record_words(bench.producer.accepted[i / 4])[i % 4]) {
      bench.fail("drained record " + std::to_string(i / 4) + " differs from the record sent");
      break;
    }
  if (!bench.drain(1234, 700, 0.3, words)) bench.fail("trace read answered with an error");
  check_words(bench, 1234, words);
  if (!bench.drain(CAPACITY - 3, 7, 0.5, words)) bench.fail("trace read answered with an error");
  check_words(bench, CAPACITY - 3, words);
}

void test_full_rate(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  uint64_t records = 150000;
  bench.producer.slot_rate = LINK_RECORD_RATE / CORE_HZ;
  uint64_t start_cycle = bench.sdram_cycles;
  uint64_t start_words = bench.sdram.write_words;
  uint64_t start_refreshes = bench.sdram.refreshes;
  bench.producer.start(Producer::Mode::rate, records);
  bench.run_until([&] { return bench.producer.done(); }, 100000000);
  uint64_t cycles = bench.sdram_cycles - start_cycle;
  double seconds = cycles / SDRAM_HZ;
  bench.wait_written(records - bench.producer.refused, 100000);
  if (bench.producer.refused) bench.fail(std::to_string(bench.producer.refused) + " records refused at full rate");
  check_slots(bench, 0, bench.producer.accepted, 0, bench.producer.accepted.size());
  double rate = records / seconds;
  std::printf("  offered %.3f M records/s (%.1f MB/s), refused %llu, largest backlog %llu records\n", rate / 1e6,
              rate * 16 / 1e6, static_cast<unsigned long long>(bench.producer.refused),
              static_cast<unsigned long long>(bench.max_backlog));
  std::printf("  data bus busy %.1f%% of %llu cycles, %llu refreshes\n",
              100.0 * (bench.sdram.write_words - start_words) / cycles, static_cast<unsigned long long>(cycles),
              static_cast<unsigned long long>(bench.sdram.refreshes - start_refreshes));
  if (rate < 12.6e6) bench.fail("offered rate below 12.6 M records/s");
}

void test_write_capacity(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  uint64_t records = 200000;
  bench.producer.start(Producer::Mode::lossless, records);
  bench.wait_written(records, 10000000);
  uint64_t span = bench.last_write_cycle - bench.first_write_cycle;
  double rate = (records - 1) * SDRAM_HZ / span;
  std::printf("  %llu records in %llu cycles: %.2f M records/s, %.1f MB/s of 400 MB/s raw, largest backlog %llu\n",
              static_cast<unsigned long long>(records), static_cast<unsigned long long>(span), rate / 1e6,
              rate * 16 / 1e6, static_cast<unsigned long long>(bench.max_backlog));
  if (rate * 16 < 380e6) bench.fail("write capacity below 380 MB/s");
  check_slots(bench, 0, bench.producer.accepted, 0, records);
}

void test_bursts(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.burst_length = 1600;
  bench.producer.gap_length = 4800;
  bench.producer.start(Producer::Mode::burst, 1600 * 20);
  bench.run_until([&] { return bench.producer.done(); }, 10000000);
  bench.wait_written(bench.producer.accepted.size(), 100000);
  std::printf("  20 bursts of 1,600 records, one per core cycle, 4,800 idle cycles between: refused %llu, "
              "largest backlog %llu\n",
              static_cast<unsigned long long>(bench.producer.refused),
              static_cast<unsigned long long>(bench.max_backlog));
  if (bench.producer.refused) bench.fail("records refused in bursts averaging one per 4 cycles");
  check_slots(bench, 0, bench.producer.accepted, 0, bench.producer.accepted.size());

  // longest burst from an empty FIFO
  uint64_t longest = 0;
  for (uint64_t length = 1600; length <= 4000; length += 50) {
    bench.producer.refused = 0;
    bench.producer.burst_length = length;
    bench.producer.gap_length = 100000;
    bench.producer.start(Producer::Mode::burst, length);
    bench.run_until([&] { return bench.producer.done(); }, 1000000);
    bench.run(20000);
    if (bench.producer.refused) break;
    longest = length;
  }
  std::printf("  longest burst absorbed at one record per core cycle: %llu records\n",
              static_cast<unsigned long long>(longest));
  if (longest < 1800) bench.fail("a burst of 1,800 records is not absorbed");
}

void test_overflow(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.burst_length = 6000;
  bench.producer.gap_length = 0;
  bench.producer.start(Producer::Mode::burst, 6000);
  bench.run_until([&] { return bench.producer.done(); }, 1000000);
  bench.wait_written(bench.producer.accepted.size(), 100000);
  std::printf("  burst of 6,000 records: %llu accepted, %llu refused\n",
              static_cast<unsigned long long>(bench.producer.accepted.size()),
              static_cast<unsigned long long>(bench.producer.refused));
  if (bench.producer.refused == 0) bench.fail("a burst of 6,000 records was absorbed, trace_ready never fell");
  check_slots(bench, 0, bench.producer.accepted, 0, bench.producer.accepted.size());
}

void test_full_and_wrap(Bench& bench) {
  bench.start();

  // stop when full
  begin_capture(bench, 1);
  bench.producer.start(Producer::Mode::lossless, CAPACITY + 1000);
  bench.run_until([&] { return bench.producer.done(); }, 50000000);
  bench.run(2000);
  uint32_t written = bench.read_register(TRACE_WRITTEN);
  uint32_t status = bench.read_register(TRACE_STATUS);
  std::printf("  stop: TRACE_WRITTEN %u, TRACE_STATUS 0x%X\n", written, status);
  if (written != CAPACITY) bench.fail("TRACE_WRITTEN not 2,097,152 after a full capture");
  if (status != 3) bench.fail("TRACE_STATUS not 0x3 after a full capture");
  check_slots(bench, 0, bench.producer.accepted, 0, CAPACITY);

  bench.write_register(TRACE_CONTROL, 0);
  std::vector<uint32_t> words;
  if (!bench.drain(CAPACITY - 2, 4, 1.0, words)) bench.fail("trace read answered with an error");
  for (uint32_t i = 0; i < 4 && words.size() == 16; i++) {
    uint32_t index = (CAPACITY - 2 + i) % CAPACITY;
    for (int k = 0; k < 4; k++)
      if (words[i * 4 + k] != record_words(bench.producer.accepted[index])[k]) {
        bench.fail("record " + std::to_string(index) + " read across the end differs");
        break;
      }
  }

  // wrap, after a restart that clears the count and status
  begin_capture(bench, 3);
  if (bench.read_register(TRACE_WRITTEN) != 0) bench.fail("enable did not clear TRACE_WRITTEN");
  if (bench.read_register(TRACE_STATUS) != 1) bench.fail("enable did not clear the stopped status");
  bench.producer.start(Producer::Mode::lossless, CAPACITY + 5000);
  bench.wait_written(CAPACITY + 5000, 50000000);
  written = bench.read_register(TRACE_WRITTEN);
  status = bench.read_register(TRACE_STATUS);
  std::printf("  wrap: TRACE_WRITTEN %u, TRACE_STATUS 0x%X, newest record at %u\n", written, status,
              (written - 1) % CAPACITY);
  if (status != 5) bench.fail("TRACE_STATUS not 0x5 after wrapping");
  check_slots(bench, 0, bench.producer.accepted, CAPACITY, 5000);
  check_slots(bench, 5000, bench.producer.accepted, 5000, CAPACITY - 5000);
  bench.write_register(TRACE_CONTROL, 0);
}

void test_read_errors(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  std::vector<uint32_t> words;
  if (bench.drain(0, 4, 1.0, words)) bench.fail("trace read while capture is enabled answered without error");
  bench.write_register(TRACE_CONTROL, 0);
  if (bench.drain(0, 0, 1.0, words)) bench.fail("trace read of zero records answered without error");
  if (!bench.drain(5, 1, 1.0, words)) bench.fail("trace read of one record answered with an error");
  check_words(bench, 5, words);
}

void test_slow_drain(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.slot_rate = 0.2;
  bench.producer.start(Producer::Mode::rate, 4000);
  bench.wait_written(4000, 1000000);
  bench.write_register(TRACE_CONTROL, 0);
  uint64_t refreshes = bench.sdram.refreshes;
  uint64_t start = bench.sdram_cycles;
  std::vector<uint32_t> words;
  if (!bench.drain(0, 4000, 0.05, words)) bench.fail("trace read answered with an error");
  check_words(bench, 0, words);
  check_slots(bench, 0, bench.producer.accepted, 0, 4000);
  std::printf("  4,000 records drained at 5%% word_ready in %llu cycles with %llu refreshes\n",
              static_cast<unsigned long long>(bench.sdram_cycles - start),
              static_cast<unsigned long long>(bench.sdram.refreshes - refreshes));
}

// stored records must be a run of the accepted ones, in order and without repeats
bool stored_run(Bench& bench, uint32_t written, size_t& first_index) {
  const auto& ids = bench.producer.accepted;
  if (written == 0 || written > ids.size()) return false;
  first_index = ids.size() - written;
  for (uint32_t slot = 0; slot < written; slot++)
    if (!bench.slot_holds(slot, ids[first_index + slot])) return false;
  return true;
}

void test_sdram_reset(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.slot_rate = LINK_RECORD_RATE / CORE_HZ;
  bench.producer.start(Producer::Mode::rate, 40000);
  bench.run(20000);
  uint64_t initializations = bench.sdram.initializations;
  bench.ready_in_reset = 0;
  uint64_t refused = bench.producer.refused;
  bench.reset(false, true, 50);
  refused = bench.producer.refused - refused;
  if (bench.read_register(TRACE_CONTROL) != 0) bench.fail("capture still enabled after an sdram reset");
  if (bench.read_register(TRACE_WRITTEN) != 0) bench.fail("TRACE_WRITTEN not cleared by an sdram reset");
  if (bench.read_register(TRACE_STATUS) & 1) bench.fail("still initialized after an sdram reset");
  if (!bench.wait_initialized()) bench.fail("not initialized again");
  if (bench.sdram.initializations != initializations + 1) bench.fail("device did not see a second initialization");
  if (bench.ready_in_reset) bench.fail("trace_ready high during an sdram reset");
  if (refused == 0) bench.fail("no record was offered during the sdram reset");

  bench.write_register(TRACE_CONTROL, 1);
  bench.run_until([&] { return bench.producer.done(); }, 10000000);
  bench.run(2000);
  uint32_t written = bench.read_register(TRACE_WRITTEN);
  size_t first = 0;
  if (!stored_run(bench, written, first)) bench.fail("records after the sdram reset are not a complete run");
  std::printf("  %llu records refused during the reset, %u captured after re-enabling\n",
              static_cast<unsigned long long>(refused), written);
  bench.write_register(TRACE_CONTROL, 0);
}

void test_core_reset(Bench& bench) {
  bench.start();
  begin_capture(bench, 1);
  bench.producer.burst_length = 800;
  bench.producer.gap_length = 3200;
  bench.producer.start(Producer::Mode::burst, 8000);
  bench.run(3000);
  size_t before_reset = bench.producer.accepted.size();
  bench.ready_in_reset = 0;
  bench.reset(true, false, 5);
  size_t after_reset = bench.producer.accepted.size();
  uint64_t cycle = bench.core_cycles;
  bench.run_until([&] { return bench.top().trace_ready != 0; }, 100);
  std::printf("  trace_ready returns %llu core cycles after the reset ends\n",
              static_cast<unsigned long long>(bench.core_cycles - cycle));
  bench.run_until([&] { return bench.producer.done(); }, 10000000);
  bench.run(2000);
  if (bench.ready_in_reset) bench.fail("trace_ready high during a core reset");
  if (after_reset != before_reset) bench.fail("records accepted during a core reset");

  // records accepted before the reset may be lost from the FIFO, every later one is kept
  const auto& ids = bench.producer.accepted;
  uint32_t written = bench.read_register(TRACE_WRITTEN);
  size_t slot = 0;
  size_t index = 0;
  while (slot < written && index < before_reset && bench.slot_holds(slot, ids[index])) {
    slot++;
    index++;
  }
  size_t lost = 0;
  while (index < before_reset && !(slot < written && bench.slot_holds(slot, ids[index]))) {
    index++;
    lost++;
  }
  for (; index < ids.size(); index++, slot++)
    if (slot >= written || !bench.slot_holds(slot, ids[index])) {
      bench.fail("record " + std::to_string(ids[index]) + " missing or out of order after a core reset");
      break;
    }
  if (slot != written) bench.fail("records stored beyond those accepted");
  std::printf("  %zu records cleared with the FIFO, %u stored\n", lost, written);
  bench.write_register(TRACE_CONTROL, 0);
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"registers", test_registers},
    {"capture_and_drain", test_capture_and_drain},
    {"read_errors", test_read_errors},
    {"full_rate", test_full_rate},
    {"write_capacity", test_write_capacity},
    {"bursts", test_bursts},
    {"overflow", test_overflow},
    {"slow_drain", test_slow_drain},
    {"sdram_reset", test_sdram_reset},
    {"core_reset", test_core_reset},
    {"full_and_wrap", test_full_and_wrap},
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::string> names;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+') names.push_back(argv[i]);

  Bench bench;
  int passed = 0;
  int failed = 0;
  for (const Test& test : TESTS) {
    if (!names.empty() && std::find(names.begin(), names.end(), test.name) == names.end()) continue;
    std::printf("%s\n", test.name);
    std::fflush(stdout);
    bench.failures.clear();
    size_t device_errors = bench.sdram.error_count;
    size_t shown = bench.sdram.errors.size();
    test.run(bench);
    if (bench.sdram.error_count != device_errors) {
      bench.failures.push_back(std::to_string(bench.sdram.error_count - device_errors) + " sdram protocol errors");
      for (size_t i = shown; i < bench.sdram.errors.size(); i++) bench.failures.push_back(bench.sdram.errors[i]);
    }
    if (bench.failures.empty()) {
      passed++;
      std::printf("PASS %s\n", test.name);
    } else {
      failed++;
      std::printf("FAIL %s\n", test.name);
      for (const auto& failure : bench.failures) std::printf("  %s\n", failure.c_str());
    }
    std::fflush(stdout);
  }
  if (passed + failed == 0) {
    std::printf("no test matched\n");
    return 2;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
