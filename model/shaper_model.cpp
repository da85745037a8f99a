#include "shaper_model.h"

#include <algorithm>
#include <deque>
#include <vector>

#include "secded.h"

namespace shaper {
namespace {

constexpr int kClasses = 8;
constexpr int kDests = 128;
constexpr int kQueues = 1024;
constexpr int kCells = 2048;
constexpr int kCellWords = 9;
constexpr int kMaxFrameCells = 24;
constexpr int kOutstandingMax = 3;
constexpr int kWatchdogCycles = 32;
constexpr int kCommitDepth = 4;
constexpr uint64_t kInitCycles = 1024;
constexpr uint32_t kCellTokens = 64 << 4;
constexpr uint16_t kDefaultCalLength = 1280;
constexpr uint16_t kCalEmpty = 2047;
constexpr uint16_t kCommittedBase = 1040;
constexpr uint16_t kPairLimitReset = 127;
constexpr uint32_t kCoreId = 0x48514F53;

constexpr uint32_t kTokenMask = (1u << 21) - 1;
constexpr uint32_t kIncrementMask = (1u << 18) - 1;
constexpr uint32_t kCapMask = (1u << 17) - 1;
constexpr uint32_t kLimitMask = (1u << 11) - 1;

enum Drop { kDropError, kDropAdmission, kDropCut };

struct LinkEntry {
  uint16_t cell = 0;
  uint8_t count_m1 = 0;
  bool last = false;
};

struct Descriptor {
  uint16_t head = 0;
  uint16_t tail = 0;
  uint16_t count = 0;
  uint8_t head_count_m1 = 0;
  bool head_last = false;
  bool head_first = false;
};

struct QueueBucket {
  uint32_t tokens = 0;
  uint32_t increment = 0;
  uint32_t cap = 0;
  uint32_t limit = kLimitMask;
};

struct Commit {
  int ingress = 0;
  uint16_t queue = 0;
  uint16_t head = 0;
  uint16_t tail = 0;
  uint8_t cells = 0;
  uint8_t head_count_m1 = 0;
  bool head_last = false;
};

struct Pick {
  uint16_t queue = 0;
  uint16_t cell = 0;
  uint16_t sequence = 0;
  uint8_t epoch = 0;
};

struct Watchdog {
  bool last = false;
  int unchanged = 0;
  bool lost = false;

  void step(bool tick) {
    if (tick != last) {
      last = tick;
      unchanged = 0;
    } else if (unchanged < kWatchdogCycles) {
      ++unchanged;
    }
    lost = unchanged >= kWatchdogCycles;
  }
};

struct Segmenter {
  bool in_frame = false;
  int frame_words = 0;
  int frame_cells = 0;
  bool classified = false;
  uint8_t class_id = 0;
  uint8_t dest = 0;
  uint8_t fabric_port = 0;

  std::array<uint64_t, 8> cell_data{};
  int cell_words = 0;
  int cell_bytes = 0;
  bool cell_complete = false;
  bool cell_last = false;

  std::vector<uint16_t> chain;
  uint8_t head_count_m1 = 0;
  bool head_last = false;

  bool ready_valid = false;
  uint16_t ready_index = 0;

  bool waiting = false;
  std::vector<uint16_t> pending_chain;
  uint8_t pending_port = 0;

  std::deque<std::pair<uint16_t, uint8_t>> release;

  uint32_t frames_committed = 0;
  uint32_t frames_error = 0;
  uint32_t frames_admission = 0;
  uint32_t frames_queue_limit = 0;
  uint32_t frames_cut = 0;
};

struct Reader {
  std::deque<Pick> queue;
  bool reading = false;
  Pick read_pick;
  std::array<Codeword, kCellWords> read_words{};
  bool staged = false;
  std::array<uint64_t, kCellWords> words{};
  int next = 0;
  int unsent = 0;
  bool flushing = false;
  bool flush = false;
  bool sent_counted = false;
  int lost = 0;
};

enum class Sync { normal, drain, wait, halted };

struct SlotWork {
  uint64_t k = 0;
  bool pick = false;
  bool committed = false;
  uint16_t queue = 0;
  int class_id = 0;
  int dest = 0;
  uint16_t sequence = 0;
  Descriptor head;
  int refill_a = -1;
  int refill_b = -1;
  bool bucket_write = false;
  uint16_t bucket_index = 0;
  QueueBucket bucket_value;
  bool commit_valid = false;
  Commit commit;
};

struct DescriptorWork {
  bool valid = false;
  bool dequeue = false;
  uint16_t queue = 0;
  Descriptor after;
  bool commit_valid = false;
  bool accept = false;
  Commit commit;
};

struct Response {
  uint64_t cycle = ~uint64_t{0};
  int ingress = 0;
  bool accept = false;
};

struct HostWrite {
  bool valid = false;
  uint64_t cycle = 0;
  uint8_t offset = 0;
  uint32_t data = 0;
};

struct TableOp {
  bool valid = false;
  uint64_t cycle = 0;
  bool write = false;
  int table = 0;
  uint16_t index = 0;
};

struct Scheduler {
  bool enable = false;
  uint16_t credit_depth = 16;
  uint16_t resync_wait = 128;
  uint16_t stall_timeout = 1024;
  bool cal_default = true;
  uint16_t cal_length = kDefaultCalLength;
  uint32_t port_increment = 0;
  uint32_t port_cap = 0;
  uint32_t port_tokens = 0;
  std::array<uint32_t, kClasses> class_increment{};
  std::array<uint32_t, kClasses> class_cap{};
  std::array<uint32_t, kClasses> class_tokens{};
  std::array<uint32_t, kClasses> committed_increment{};
  std::array<uint32_t, kClasses> committed_cap{};
  std::array<uint32_t, kClasses> committed_tokens{};
  uint32_t table_address = 0;
  std::array<uint32_t, 3> table_data{};

  uint16_t sent = 0;
  uint16_t received = 0;
  uint16_t freed = 0;
  uint8_t epoch_in_use = 0;
  bool skip = false;
  bool renumber = true;
  Sync sync = Sync::normal;
  bool startup = true;
  uint32_t wait_count = 0;
  uint32_t stall_count = 0;
  Watchdog watchdog;
  int outstanding = 0;
  bool tx_ready_sampled = false;

  std::vector<QueueBucket> buckets = std::vector<QueueBucket>(kQueues);
  std::vector<Descriptor> descriptors = std::vector<Descriptor>(kQueues);
  std::vector<uint16_t> calendar = std::vector<uint16_t>(2048, kCalEmpty);
  std::array<uint64_t, kQueues / 64> nonempty{};
  std::array<uint64_t, kQueues / 64> has_tokens{};
  std::array<uint8_t, kClasses> round_robin{};
  uint16_t cal_pointer = 0;
  std::deque<Commit> commits;

  SlotWork work;
  DescriptorWork descriptor_work;
  bool last_pick_valid = false;
  uint16_t last_pick_queue = 0;
  int picks_in_flight = 0;
  bool pick_applied = false;
  Response response;
  bool trace_pending = false;
  uint64_t trace_cycle = 0;
  TraceRecord trace;

  HostWrite host_write;
  TableOp table_op;

  uint32_t cells_picked = 0;
  uint32_t cells_lost = 0;
  uint32_t resyncs = 0;
  uint32_t halts = 0;
  uint32_t cells_restart = 0;
  uint32_t cells_committed = 0;
};

struct Bus {
  bool busy = false;
  uint64_t ack_cycle = 0;
  uint32_t rdata = 0;
  bool error = false;
};

struct GlobalWrite {
  bool valid = false;
  uint16_t address = 0;
  uint32_t data = 0;
};

void assign_bit(std::array<uint64_t, 16>& bits, int index, bool value) {
  uint64_t mask = uint64_t{1} << (index & 63);
  if (value) {
    bits[index >> 6] |= mask;
  } else {
    bits[index >> 6] &= ~mask;
  }
}

// lowest set bit at or above start in a 128-bit mask, or -1
int first_set(const uint64_t mask[2], int start) {
  for (int half = start >> 6; half < 2; ++half) {
    uint64_t bits = mask[half];
    if (half == start >> 6) bits &= ~uint64_t{0} << (start & 63);
    if (bits) return 64 * half + __builtin_ctzll(bits);
  }
  return -1;
}

uint32_t refill(uint32_t tokens, uint32_t increment, uint32_t cap) {
  uint64_t sum = uint64_t{tokens} + increment;
  uint64_t limit = uint64_t{cap} << 4;
  return static_cast<uint32_t>(std::min(sum, limit));
}

uint32_t debit(uint32_t tokens, int bytes) {
  uint32_t amount = static_cast<uint32_t>(bytes) << 4;
  return tokens > amount ? tokens - amount : 0;
}

// computed default calendar
uint16_t default_entry(int slot) {
  int column = slot % 10;
  if (column == 9) return 1032;
  if (column == 4) return static_cast<uint16_t>(1024 + (slot / 10) % 8);
  return static_cast<uint16_t>((slot / 10) * 8 + column - (column > 4 ? 1 : 0));
}

uint64_t stored_header(const Segmenter& segmenter, int ingress, bool first, bool last, int count_m1) {
  uint64_t header = segmenter.dest;
  header |= uint64_t{segmenter.class_id} << 7;
  header |= uint64_t(ingress & 3) << 10;
  header |= uint64_t{first} << 12;
  header |= uint64_t{last} << 13;
  header |= uint64_t(count_m1 & 63) << 14;
  header |= uint64_t(segmenter.fabric_port & 3) << 20;
  return header;
}

}  // namespace

struct ShaperModel::State {
  uint64_t cycle = 0;

  std::array<Segmenter, kPorts> segmenters;
  std::array<Reader, kPorts> readers;
  std::array<Scheduler, kPorts> schedulers;
  std::array<Watchdog, kPorts> rx_watchdogs;

  std::vector<std::array<Codeword, kCellWords>> banks =
      std::vector<std::array<Codeword, kCellWords>>(kCells);
  std::vector<LinkEntry> link_in = std::vector<LinkEntry>(kCells);
  std::vector<LinkEntry> link_out = std::vector<LinkEntry>(kCells);

  int fresh = 0;
  std::deque<uint16_t> free_fifo;
  std::vector<uint16_t> free_pushes;

  std::array<std::array<uint16_t, kPorts>, kPorts> pair_count{};
  std::array<std::array<uint16_t, kPorts>, kPorts> pair_limit{};
  std::array<std::array<int, kPorts>, kPorts> pair_delta{};

  std::array<uint8_t, 8> pcp_class{};
  std::array<uint16_t, kPorts> port_default{};
  std::array<uint8_t, kDests> dest_port{};

  uint32_t scratch = 0;
  bool ecc_armed = false;
  uint32_t ecc_inject = 0;
  uint32_t ecc_corrected = 0;
  uint32_t ecc_uncorrectable = 0;
  uint32_t corrected_decoded = 0;
  uint32_t uncorrectable_decoded = 0;
  uint32_t trace_lost = 0;
  bool trace_lost_flag = false;

  // pause settings and the two stages of the requests
  std::array<bool, kPorts> pause_enable{};
  std::array<uint16_t, kPorts> pause_threshold{};
  std::array<uint16_t, kPorts> pause_quanta{};
  std::array<uint16_t, kPorts> pause_sum{};
  std::array<bool, kPorts> pause_armed{};
  std::array<uint16_t, kPorts> pause_level{};
  std::array<bool, kPorts> pause_request{};

  Bus bus;
  GlobalWrite global_write;

  State() {
    for (int pcp = 0; pcp < 8; ++pcp) pcp_class[pcp] = static_cast<uint8_t>(pcp);
    for (int d = 0; d < kDests; ++d) dest_port[d] = static_cast<uint8_t>(d % 4);
    for (auto& row : pair_limit) row.fill(kPairLimitReset);
    pause_quanta.fill(0xFFFF);
  }

  CycleOutputs outputs() const;
  void advance(const CycleInputs& inputs);

  void pause_cycle();
  void bus_request(const CycleInputs& inputs);
  bool global_read(uint16_t address, uint32_t& value) const;
  bool global_writable(uint16_t address) const;
  void global_apply(uint16_t address, uint32_t data);
  bool scheduler_read(const Scheduler& scheduler, uint8_t offset, uint32_t& value) const;
  bool scheduler_writable(uint8_t offset, uint32_t data) const;
  void scheduler_apply(Scheduler& scheduler, uint8_t offset, uint32_t data);
  uint64_t next_slot(int port, uint64_t after) const;

  void reader_cycle(int port, const CycleInputs& inputs);
  void scheduler_cycle(int port, const CycleInputs& inputs);
  void slot_start(int port);
  void slot_pick(int port);
  void slot_read(int port);
  void slot_finish(int port);
  void apply_descriptors(Scheduler& scheduler);
  bool decide(Scheduler& scheduler, SlotWork& work, int excluded) const;
  void refill_register(Scheduler& scheduler, int entry);
  void refill_queue(Scheduler& scheduler, int entry);
  void update_tokens_bit(Scheduler& scheduler, int queue);

  void release_cycle(const std::array<bool, kPorts>& reader_frees);
  void segmenter_cycle(int ingress, const CycleInputs& inputs, bool releasing);
  void start_frame(Segmenter& segmenter);
  void drop_frame(Segmenter& segmenter, Drop reason);
  void classify(Segmenter& segmenter, int ingress, uint64_t second_word, bool tagged_possible);
  void write_cell(Segmenter& segmenter, int ingress);
  bool pop_free(uint16_t& index);
};

CycleOutputs ShaperModel::State::outputs() const {
  CycleOutputs out;
  for (int i = 0; i < kPorts; ++i) {
    out.in_ready[i] = !segmenters[i].cell_complete;
    out.rx_clock_lost[i] = rx_watchdogs[i].lost;
    out.pause_request[i] = pause_request[i];
    out.pause_quanta[i] = pause_quanta[i];
  }

  for (int p = 0; p < kPorts; ++p) {
    const Reader& reader = readers[p];
    out.tx_valid[p] = reader.staged;
    if (reader.staged) {
      out.tx_word[p].data = reader.words[reader.next];
      out.tx_word[p].first = reader.next == 0;
    }
  }

  if (bus.busy && bus.ack_cycle == cycle) {
    out.reg_ack = true;
    out.reg_rdata = bus.rdata;
    out.reg_error = bus.error;
  }

  for (int p = 0; p < kPorts; ++p) {
    const Scheduler& scheduler = schedulers[p];
    if (scheduler.trace_pending && scheduler.trace_cycle == cycle) {
      out.trace_valid = true;
      out.trace_record = scheduler.trace;
      out.trace_record.lost_before = trace_lost_flag;
    }
  }
  return out;
}

void ShaperModel::State::advance(const CycleInputs& inputs) {
  std::array<bool, kPorts> reader_frees{};
  std::array<bool, kPorts> releasing{};
  uint32_t corrected_late = corrected_decoded;
  uint32_t uncorrectable_late = uncorrectable_decoded;
  corrected_decoded = 0;
  uncorrectable_decoded = 0;
  for (int p = 0; p < kPorts; ++p) reader_frees[p] = readers[p].reading;
  for (int i = 0; i < kPorts; ++i) releasing[i] = !segmenters[i].release.empty();

  pause_cycle();
  bus_request(inputs);

  for (int i = 0; i < kPorts; ++i) rx_watchdogs[i].step(inputs.rx_tick[i]);

  for (int p = 0; p < kPorts; ++p) reader_cycle(p, inputs);
  for (int p = 0; p < kPorts; ++p) scheduler_cycle(p, inputs);

  // trace delivery
  for (auto& scheduler : schedulers) {
    if (scheduler.trace_pending && scheduler.trace_cycle == cycle) {
      scheduler.trace_pending = false;
      if (inputs.trace_ready) {
        trace_lost_flag = false;
      } else {
        ++trace_lost;
        trace_lost_flag = true;
      }
    }
  }

  release_cycle(reader_frees);
  for (int i = 0; i < kPorts; ++i) segmenter_cycle(i, inputs, releasing[i]);

  // deferred writes of this cycle
  for (uint16_t index : free_pushes) free_fifo.push_back(index);
  free_pushes.clear();
  for (int i = 0; i < kPorts; ++i) {
    for (int f = 0; f < kPorts; ++f) {
      pair_count[i][f] = static_cast<uint16_t>((pair_count[i][f] + pair_delta[i][f]) & 0xFFF);
      pair_delta[i][f] = 0;
    }
  }
  if (global_write.valid) {
    global_apply(global_write.address, global_write.data);
    global_write.valid = false;
  }
  if (bus.busy && bus.ack_cycle == cycle) bus.busy = false;

  // error counts lag the decode by one cycle
  ecc_corrected += corrected_late;
  ecc_uncorrectable += uncorrectable_late;

  ++cycle;
}

// pause requests, from the pair counts, halt states and settings at the start of the cycle

void ShaperModel::State::pause_cycle() {
  for (int i = 0; i < kPorts; ++i) {
    pause_request[i] = pause_armed[i] && pause_sum[i] >= pause_level[i];
    int sum = 0;
    for (int f = 0; f < kPorts; ++f) {
      if (schedulers[f].sync != Sync::halted) sum += pair_count[i][f];
    }
    pause_sum[i] = static_cast<uint16_t>(sum);
    pause_armed[i] = pause_enable[i];
    pause_level[i] = pause_threshold[i];
  }
}

// register bus

uint64_t ShaperModel::State::next_slot(int port, uint64_t after) const {
  uint64_t first = kInitCycles + static_cast<uint64_t>(port);
  if (after < first) return first;
  uint64_t m = (after - first) / 4 + 1;
  return first + 4 * m;
}

void ShaperModel::State::bus_request(const CycleInputs& inputs) {
  if (!inputs.reg_valid || bus.busy) return;
  uint16_t address = inputs.reg_address;
  bus.busy = true;
  bus.ack_cycle = cycle + 1;
  bus.rdata = 0;
  bus.error = false;

  if (address >= 0x1000 && address < 0x1400) {
    int port = (address >> 8) & 3;
    uint8_t offset = address & 0xFF;
    Scheduler& scheduler = schedulers[port];
    if (cycle < kInitCycles && (inputs.reg_write || offset != 0x04)) {
      bus.error = true;
      return;
    }
    if (!inputs.reg_write) {
      bus.error = !scheduler_read(scheduler, offset, bus.rdata);
      if (bus.error) bus.rdata = 0;
      return;
    }
    if (offset == 0xD0) {
      uint32_t command = inputs.reg_wdata;
      int table = (scheduler.table_address >> 12) & 3;
      uint16_t index = static_cast<uint16_t>(scheduler.table_address & 0x7FF);
      bool valid = (command == 1 && table <= 2) || (command == 2 && (table == 0 || table == 2));
      bool committed = table == 0 && index >= kCommittedBase && index < kCommittedBase + kClasses;
      if (table <= 1 && index >= kQueues && !committed) valid = false;
      if (!valid) {
        bus.error = true;
        return;
      }
      uint64_t k = next_slot(port, cycle);
      scheduler.table_op = TableOp{true, k, command == 2, table, index};
      bus.ack_cycle = k + (table == 0 ? 1 : table == 2 ? 2 : 3);
      return;
    }
    if (!scheduler_writable(offset, inputs.reg_wdata)) {
      bus.error = true;
      return;
    }
    uint64_t k = next_slot(port, cycle);
    scheduler.host_write = HostWrite{true, k, offset, inputs.reg_wdata};
    bus.ack_cycle = k;
    return;
  }

  if (!inputs.reg_write) {
    bus.error = !global_read(address, bus.rdata);
    if (bus.error) bus.rdata = 0;
    return;
  }
  uint32_t unused = 0;
  if (!global_read(address, unused)) {
    bus.error = true;
    return;
  }
  if (global_writable(address)) global_write = GlobalWrite{true, address, inputs.reg_wdata};
}

bool ShaperModel::State::global_read(uint16_t address, uint32_t& value) const {
  if (address & 3) return false;
  switch (address) {
    case 0x0000: value = kCoreId; return true;
    case 0x0004: value = scratch; return true;
    case 0x0008: value = static_cast<uint32_t>(cycle); return true;
    case 0x0010: value = ecc_inject; return true;
    case 0x0014: value = ecc_corrected; return true;
    case 0x0018: value = ecc_uncorrectable; return true;
    case 0x001C: value = static_cast<uint32_t>(kCells - fresh + free_fifo.size()); return true;
    case 0x0020: value = trace_lost; return true;
    default: break;
  }
  if (address >= 0x0200 && address < 0x0220) {
    value = pcp_class[(address - 0x0200) / 4];
    return true;
  }
  if (address >= 0x0240 && address < 0x0250) {
    value = port_default[(address - 0x0240) / 4];
    return true;
  }
  if (address >= 0x0400 && address < 0x0600) {
    value = dest_port[(address - 0x0400) / 4];
    return true;
  }
  if (address >= 0x0600 && address < 0x0640) {
    int index = (address - 0x0600) / 4;
    value = pair_limit[index / 4][index % 4];
    return true;
  }
  if (address >= 0x0640 && address < 0x0680) {
    int index = (address - 0x0640) / 4;
    value = pair_count[index / 4][index % 4];
    return true;
  }
  if (address >= 0x0300 && address < 0x0340) {
    int i = (address - 0x0300) / 16;
    switch ((address - 0x0300) % 16) {
      case 0: value = (pause_enable[i] ? 1u : 0u) | uint32_t{pause_threshold[i]} << 16; return true;
      case 4: value = pause_quanta[i]; return true;
      default: return false;
    }
  }
  if (address >= 0x0800 && address < 0x0880) {
    const Segmenter& segmenter = segmenters[(address - 0x0800) / 32];
    switch ((address - 0x0800) % 32) {
      case 0: value = segmenter.frames_committed; return true;
      case 4: value = segmenter.frames_error; return true;
      case 8: value = segmenter.frames_admission; return true;
      case 12: value = segmenter.frames_queue_limit; return true;
      case 16: value = segmenter.frames_cut; return true;
      default: return false;
    }
  }
  if (address >= 0x0900 && address < 0x0980) {
    const Scheduler& scheduler = schedulers[(address - 0x0900) / 32];
    switch ((address - 0x0900) % 32) {
      case 0: value = scheduler.cells_picked; return true;
      case 4: value = scheduler.cells_lost; return true;
      case 8: value = scheduler.resyncs; return true;
      case 12: value = scheduler.halts; return true;
      case 16: value = scheduler.cells_restart; return true;
      case 20: value = scheduler.cells_committed; return true;
      default: return false;
    }
  }
  return false;
}

bool ShaperModel::State::global_writable(uint16_t address) const {
  if (address & 3) return false;
  if (address == 0x0004 || address == 0x0010) return true;
  if (address >= 0x0200 && address < 0x0220) return true;
  if (address >= 0x0240 && address < 0x0250) return true;
  if (address >= 0x0400 && address < 0x0600) return true;
  if (address >= 0x0600 && address < 0x0640) return true;
  if (address >= 0x0300 && address < 0x0340 && (address & 0xF) <= 4) return true;
  return false;
}

void ShaperModel::State::global_apply(uint16_t address, uint32_t data) {
  if (address == 0x0004) {
    scratch = data;
  } else if (address == 0x0010) {
    ecc_inject = data & 1;
    ecc_armed = true;
  } else if (address >= 0x0200 && address < 0x0220) {
    pcp_class[(address - 0x0200) / 4] = data & 7;
  } else if (address >= 0x0240 && address < 0x0250) {
    port_default[(address - 0x0240) / 4] = static_cast<uint16_t>(data & 0x7F07);
  } else if (address >= 0x0400 && address < 0x0600) {
    dest_port[(address - 0x0400) / 4] = data & 3;
  } else if (address >= 0x0600 && address < 0x0640) {
    int index = (address - 0x0600) / 4;
    pair_limit[index / 4][index % 4] = static_cast<uint16_t>(data & 0xFFF);
  } else if (address >= 0x0300 && address < 0x0340) {
    int i = (address - 0x0300) / 16;
    if ((address & 0xF) == 0) {
      pause_enable[i] = data & 1;
      pause_threshold[i] = static_cast<uint16_t>(data >> 16 & 0xFFF);
    } else {
      pause_quanta[i] = static_cast<uint16_t>(data & 0xFFFF);
    }
  }
}

bool ShaperModel::State::scheduler_read(const Scheduler& scheduler, uint8_t offset, uint32_t& value) const {
  if (offset >= 0x40 && offset < 0xC0) {
    int c = (offset - 0x40) / 16;
    switch ((offset - 0x40) % 16) {
      case 0: value = scheduler.class_increment[c]; return true;
      case 4: value = scheduler.class_cap[c]; return true;
      case 8: value = scheduler.class_tokens[c]; return true;
      default: return false;
    }
  }
  switch (offset) {
    case 0x00: value = scheduler.enable; return true;
    case 0x04: {
      bool resync = scheduler.sync == Sync::drain || scheduler.sync == Sync::wait;
      value = (scheduler.sync == Sync::halted ? 1u : 0u) | (resync ? 2u : 0u) | (scheduler.watchdog.lost ? 4u : 0u) |
              (cycle >= kInitCycles ? 8u : 0u) | (scheduler.skip ? 16u : 0u);
      return true;
    }
    case 0x08: value = scheduler.credit_depth; return true;
    case 0x0C: value = scheduler.resync_wait; return true;
    case 0x10: value = scheduler.stall_timeout; return true;
    case 0x14: value = scheduler.sent; return true;
    case 0x18: value = scheduler.received | (uint32_t{scheduler.freed} << 16); return true;
    case 0x1C: value = scheduler.epoch_in_use; return true;
    case 0x20: value = scheduler.cal_default; return true;
    case 0x24: value = scheduler.cal_length; return true;
    case 0x28: value = scheduler.port_increment; return true;
    case 0x2C: value = scheduler.port_cap; return true;
    case 0x30: value = scheduler.port_tokens; return true;
    case 0xC0: value = scheduler.table_address; return true;
    case 0xC4: value = scheduler.table_data[0]; return true;
    case 0xC8: value = scheduler.table_data[1]; return true;
    case 0xCC: value = scheduler.table_data[2]; return true;
    case 0xD0: value = 0; return true;
    default: return false;
  }
}

bool ShaperModel::State::scheduler_writable(uint8_t offset, uint32_t data) const {
  if (offset >= 0x40 && offset < 0xC0) return (offset - 0x40) % 16 < 12;
  switch (offset) {
    case 0x00: case 0x04: case 0x08: case 0x0C: case 0x10: case 0x14: case 0x18: case 0x1C:
    case 0x20: case 0x28: case 0x2C: case 0x30:
    case 0xC0: case 0xC4: case 0xC8: case 0xCC:
      return true;
    case 0x24:
      return data >= 2 && data <= 2048;
    default:
      return false;
  }
}

void ShaperModel::State::scheduler_apply(Scheduler& scheduler, uint8_t offset, uint32_t data) {
  if (offset >= 0x40 && offset < 0xC0) {
    int c = (offset - 0x40) / 16;
    switch ((offset - 0x40) % 16) {
      case 0: scheduler.class_increment[c] = data & kIncrementMask; break;
      case 4: scheduler.class_cap[c] = data & kCapMask; break;
      case 8: scheduler.class_tokens[c] = data & kTokenMask; break;
      default: break;
    }
    return;
  }
  switch (offset) {
    case 0x00: scheduler.enable = data & 1; break;
    case 0x08: scheduler.credit_depth = static_cast<uint16_t>(data); break;
    case 0x0C: scheduler.resync_wait = static_cast<uint16_t>(data); break;
    case 0x10: scheduler.stall_timeout = static_cast<uint16_t>(data); break;
    case 0x20: scheduler.cal_default = data & 1; break;
    case 0x24: scheduler.cal_length = static_cast<uint16_t>(data & 0xFFF); break;
    case 0x28: scheduler.port_increment = data & kIncrementMask; break;
    case 0x2C: scheduler.port_cap = data & kCapMask; break;
    case 0x30: scheduler.port_tokens = data & kTokenMask; break;
    case 0xC0: scheduler.table_address = data & 0x37FF; break;
    case 0xC4: scheduler.table_data[0] = data & kTokenMask; break;
    case 0xC8: scheduler.table_data[1] = data & kIncrementMask; break;
    case 0xCC: scheduler.table_data[2] = data & 0xFFFFFFF; break;
    default: break;
  }
}

// cell reader

void ShaperModel::State::reader_cycle(int port, const CycleInputs& inputs) {
  Reader& reader = readers[port];
  bool staged_at_start = reader.staged;
  bool reading_at_start = reader.reading;

  // started cells not yet sent, counted as lost when a flush ends
  bool flush = inputs.tx_flush[port];
  bool flush_end = reader.flushing && !flush;
  bool sent = inputs.cell_sent[port] && reader.unsent > 0;
  bool start = !flush && reader.staged && inputs.tx_ready[port] && reader.next == 0;
  reader.flush = flush;
  reader.sent_counted = sent && !reader.flushing && !flush;
  reader.lost = flush_end ? reader.unsent : 0;
  if (flush) {
    reader.unsent -= sent ? 1 : 0;
  } else if (flush_end) {
    reader.unsent = start ? 1 : 0;
  } else {
    reader.unsent += (start ? 1 : 0) - (sent ? 1 : 0);
  }
  reader.flushing = flush;

  // transmit words
  if (flush) {
    if (reader.staged && reader.next > 0) reader.staged = false;
  } else if (reader.staged && inputs.tx_ready[port]) {
    if (++reader.next == kCellWords) reader.staged = false;
  }

  // decode, free and build the link header
  if (reader.reading) {
    reader.reading = false;
    bool error = false;
    for (int w = 0; w < kCellWords; ++w) {
      EccResult result = secded_decode(reader.read_words[w], reader.words[w]);
      if (result == EccResult::corrected) ++corrected_decoded;
      if (result == EccResult::uncorrectable) {
        ++uncorrectable_decoded;
        error = true;
      }
    }
    uint64_t stored = reader.words[0];
    int ingress = (stored >> 10) & 3;
    int fabric = (stored >> 20) & 3;
    uint64_t header = stored & 0xFFFFF;
    header |= uint64_t{error} << 20;
    header |= uint64_t(fabric) << 22;
    header |= uint64_t{reader.read_pick.sequence} << 24;
    header |= uint64_t{reader.read_pick.epoch} << 40;
    uint8_t crc = 0;
    for (int b = 0; b < 7; ++b) crc = crc8_byte(crc, static_cast<uint8_t>(header >> (8 * b)));
    header |= uint64_t{crc} << 56;
    reader.words[0] = header;
    reader.staged = true;
    reader.next = 0;

    free_pushes.push_back(reader.read_pick.cell);
    --pair_delta[ingress][fabric];
  }

  // bank read
  if (static_cast<int>(cycle % 4) == port && !staged_at_start && !reading_at_start && !reader.queue.empty()) {
    reader.read_pick = reader.queue.front();
    reader.queue.pop_front();
    reader.read_words = banks[reader.read_pick.cell];
    reader.reading = true;
  }
}

// scheduler

bool ShaperModel::State::decide(Scheduler& scheduler, SlotWork& work, int excluded) const {
  if (!scheduler.enable || scheduler.sync != Sync::normal) return false;
  int16_t credit = static_cast<int16_t>(
      static_cast<uint16_t>(scheduler.freed + scheduler.credit_depth - scheduler.sent + scheduler.skip));
  if (credit <= 0) return false;
  if (scheduler.outstanding >= kOutstandingMax) return false;
  if (!scheduler.tx_ready_sampled) return false;
  if (scheduler.port_tokens < kCellTokens) return false;

  // highest class with class tokens and an eligible queue in each tier
  bool committed_possible = false;
  for (uint32_t tokens : scheduler.committed_tokens) committed_possible |= tokens >= kCellTokens;
  std::array<std::array<uint64_t, 2>, kClasses> eligible{};
  int excess_class = -1;
  int committed_class = -1;
  for (int c = kClasses - 1; c >= 0; --c) {
    if (scheduler.class_tokens[c] < kCellTokens) continue;
    uint64_t* bits = eligible[c].data();
    for (int half = 0; half < 2; ++half) {
      int index = 2 * c + half;
      bits[half] = scheduler.nonempty[index] & scheduler.has_tokens[index];
    }
    if (scheduler.last_pick_valid && scheduler.last_pick_queue / kDests == c) {
      int d = scheduler.last_pick_queue % kDests;
      bits[d >> 6] &= ~(uint64_t{1} << (d & 63));
    }
    if (excluded >= 0 && excluded / kDests == c) {
      int d = excluded % kDests;
      bits[d >> 6] &= ~(uint64_t{1} << (d & 63));
    }
    if (bits[0] == 0 && bits[1] == 0) continue;
    if (excess_class < 0) excess_class = c;
    if (scheduler.committed_tokens[c] >= kCellTokens) {
      committed_class = c;
      break;
    }
    if (!committed_possible) break;
  }
  int c = committed_class >= 0 ? committed_class : excess_class;
  if (c < 0) return false;

  // round-robin from the class pointer, which both tiers share
  int start = scheduler.round_robin[c];
  int found = first_set(eligible[c].data(), start);
  if (found < 0) found = first_set(eligible[c].data(), 0);
  work.pick = true;
  work.committed = committed_class >= 0;
  work.class_id = c;
  work.dest = found;
  work.queue = static_cast<uint16_t>(c * kDests + found);
  return true;
}

void ShaperModel::State::update_tokens_bit(Scheduler& scheduler, int queue) {
  assign_bit(scheduler.has_tokens, queue, scheduler.buckets[queue].tokens >= kCellTokens);
}

void ShaperModel::State::refill_register(Scheduler& scheduler, int entry) {
  if (entry >= 1024 && entry < 1032) {
    int c = entry - 1024;
    scheduler.class_tokens[c] = refill(scheduler.class_tokens[c], scheduler.class_increment[c], scheduler.class_cap[c]);
  } else if (entry == 1032) {
    scheduler.port_tokens = refill(scheduler.port_tokens, scheduler.port_increment, scheduler.port_cap);
  } else if (entry >= kCommittedBase && entry < kCommittedBase + kClasses) {
    int c = entry - kCommittedBase;
    scheduler.committed_tokens[c] =
        refill(scheduler.committed_tokens[c], scheduler.committed_increment[c], scheduler.committed_cap[c]);
  }
}

void ShaperModel::State::refill_queue(Scheduler& scheduler, int entry) {
  if (entry < 0 || entry >= kQueues) return;
  QueueBucket& bucket = scheduler.buckets[entry];
  bucket.tokens = refill(bucket.tokens, bucket.increment, bucket.cap);
  update_tokens_bit(scheduler, entry);
}

void ShaperModel::State::slot_start(int port) {
  Scheduler& scheduler = schedulers[port];
  SlotWork work;
  work.k = cycle;

  // a queue whose bucket the host writes in this slot sits the slot out
  const TableOp& op = scheduler.table_op;
  bool bucket_written = op.valid && op.cycle == cycle && op.table == 0 && op.write && op.index < kQueues;
  decide(scheduler, work, bucket_written ? op.index : -1);

  // calendar entries read ahead of the slot
  uint16_t length = scheduler.cal_default ? kDefaultCalLength : scheduler.cal_length;
  if (scheduler.cal_pointer >= length) scheduler.cal_pointer = 0;
  uint16_t a = scheduler.cal_pointer;
  uint16_t b = static_cast<uint16_t>((a + 1) % length);
  work.refill_a = scheduler.cal_default ? default_entry(a) : scheduler.calendar[a];
  work.refill_b = scheduler.cal_default ? default_entry(b) : scheduler.calendar[b];
  scheduler.cal_pointer = static_cast<uint16_t>((a + 2) % length);

  if (scheduler.descriptor_work.valid) apply_descriptors(scheduler);

  if (scheduler.host_write.valid && scheduler.host_write.cycle == cycle) {
    scheduler_apply(scheduler, scheduler.host_write.offset, scheduler.host_write.data);
    scheduler.host_write.valid = false;
  }

  // a committed bucket is written and read in its registers in cycle k
  if (op.valid && op.cycle == cycle && op.table == 0 && op.index >= kCommittedBase) {
    int c = op.index - kCommittedBase;
    if (op.write) {
      scheduler.committed_tokens[c] = scheduler.table_data[0] & kTokenMask;
      scheduler.committed_increment[c] = scheduler.table_data[1] & kIncrementMask;
      scheduler.committed_cap[c] = scheduler.table_data[2] & kCapMask;
    } else {
      scheduler.table_data[0] = scheduler.committed_tokens[c];
      scheduler.table_data[1] = scheduler.committed_increment[c];
      scheduler.table_data[2] = scheduler.committed_cap[c];
    }
    scheduler.table_op.valid = false;
  }

  if (scheduler.table_op.valid && scheduler.table_op.cycle == cycle && scheduler.table_op.table == 0) {
    uint16_t index = scheduler.table_op.index & (kQueues - 1);
    if (scheduler.table_op.write) {
      work.bucket_write = true;
      work.bucket_index = index;
      work.bucket_value.tokens = scheduler.table_data[0] & kTokenMask;
      work.bucket_value.increment = scheduler.table_data[1] & kIncrementMask;
      work.bucket_value.cap = scheduler.table_data[2] & kCapMask;
      work.bucket_value.limit = (scheduler.table_data[2] >> 17) & kLimitMask;
    } else {
      const QueueBucket& bucket = scheduler.buckets[index];
      scheduler.table_data[0] = bucket.tokens;
      scheduler.table_data[1] = bucket.increment;
      scheduler.table_data[2] = bucket.cap | (bucket.limit << 17);
    }
    scheduler.table_op.valid = false;
  }

  scheduler.work = work;
}

void ShaperModel::State::slot_pick(int port) {
  Scheduler& scheduler = schedulers[port];
  SlotWork& work = scheduler.work;
  if (work.pick) {
    work.sequence = scheduler.sent;
    ++scheduler.sent;
    scheduler.round_robin[work.class_id] = static_cast<uint8_t>((work.dest + 1) % kDests);
    ++scheduler.picks_in_flight;
    scheduler.pick_applied = true;
  }
  scheduler.last_pick_valid = work.pick;
  scheduler.last_pick_queue = work.queue;

  refill_register(scheduler, work.refill_a);

  if (scheduler.table_op.valid && scheduler.table_op.cycle + 1 == cycle && scheduler.table_op.table == 2) {
    uint16_t index = scheduler.table_op.index & 0x7FF;
    if (scheduler.table_op.write) {
      scheduler.calendar[index] = static_cast<uint16_t>(scheduler.table_data[0] & 0x7FF);
    } else {
      scheduler.table_data[0] = scheduler.calendar[index];
    }
    scheduler.table_op.valid = false;
  }
}

void ShaperModel::State::slot_read(int port) {
  Scheduler& scheduler = schedulers[port];
  SlotWork& work = scheduler.work;
  refill_register(scheduler, work.refill_b);
  if (work.pick) work.head = scheduler.descriptors[work.queue];

  if (!scheduler.commits.empty()) {
    work.commit_valid = true;
    work.commit = scheduler.commits.front();
    scheduler.commits.pop_front();
  }

  if (scheduler.table_op.valid && scheduler.table_op.cycle + 2 == cycle && scheduler.table_op.table == 1) {
    const Descriptor& d = scheduler.descriptors[scheduler.table_op.index & (kQueues - 1)];
    scheduler.table_data[0] = d.head;
    scheduler.table_data[1] = d.tail;
    scheduler.table_data[2] = d.count | (uint32_t{d.head_count_m1} << 11) | (uint32_t{d.head_last} << 17);
    scheduler.table_op.valid = false;
  }
}

void ShaperModel::State::slot_finish(int port) {
  Scheduler& scheduler = schedulers[port];
  SlotWork& work = scheduler.work;

  // queue buckets: host write, refill A, refill B, debit
  if (work.bucket_write) {
    scheduler.buckets[work.bucket_index] = work.bucket_value;
    update_tokens_bit(scheduler, work.bucket_index);
  }
  refill_queue(scheduler, work.refill_a);
  refill_queue(scheduler, work.refill_b);

  DescriptorWork next;
  next.valid = true;
  if (work.pick) {
    int bytes = work.head.head_count_m1 + 1;
    QueueBucket& bucket = scheduler.buckets[work.queue];
    bucket.tokens = debit(bucket.tokens, bytes);
    update_tokens_bit(scheduler, work.queue);
    scheduler.class_tokens[work.class_id] = debit(scheduler.class_tokens[work.class_id], bytes);
    scheduler.port_tokens = debit(scheduler.port_tokens, bytes);
    if (work.committed) {
      scheduler.committed_tokens[work.class_id] = debit(scheduler.committed_tokens[work.class_id], bytes);
      ++scheduler.cells_committed;
    }

    readers[port].queue.push_back(Pick{work.queue, work.head.head, work.sequence, scheduler.epoch_in_use});
    --scheduler.picks_in_flight;
    ++scheduler.cells_picked;

    TraceRecord& record = scheduler.trace;
    record = TraceRecord{};
    record.timestamp = static_cast<uint32_t>(work.k);
    record.port = static_cast<uint8_t>(port);
    record.queue = work.queue;
    record.cell_index = work.head.head;
    record.count_m1 = work.head.head_count_m1;
    record.first = work.head.head_first;
    record.last = work.head.head_last;
    record.queue_tokens = bucket.tokens;
    record.class_tokens = scheduler.class_tokens[work.class_id];
    record.port_tokens = scheduler.port_tokens;
    record.committed = work.committed;
    scheduler.trace_pending = true;
    scheduler.trace_cycle = cycle + 1;

    // dequeue
    Descriptor after = work.head;
    after.count = static_cast<uint16_t>(after.count - 1);
    bool dequeued_last = after.head_last;
    if (after.count > 0) {
      const LinkEntry& entry = dequeued_last ? link_out[after.head] : link_in[after.head];
      after.head = entry.cell;
      after.head_count_m1 = entry.count_m1;
      after.head_last = entry.last;
    }
    after.head_first = dequeued_last;
    next.dequeue = true;
    next.queue = work.queue;
    next.after = after;
  }

  // commit admission against the queue limit
  if (work.commit_valid) {
    const Commit& commit = work.commit;
    const Descriptor& current =
        (next.dequeue && next.queue == commit.queue) ? next.after : scheduler.descriptors[commit.queue];
    next.commit_valid = true;
    next.commit = commit;
    next.accept = current.count + commit.cells <= static_cast<int>(scheduler.buckets[commit.queue].limit);
    scheduler.response = Response{cycle + 2, commit.ingress, next.accept};
  }
  scheduler.descriptor_work = next;
}

void ShaperModel::State::apply_descriptors(Scheduler& scheduler) {
  DescriptorWork& work = scheduler.descriptor_work;
  if (work.dequeue) {
    scheduler.descriptors[work.queue] = work.after;
    if (work.after.count == 0) assign_bit(scheduler.nonempty, work.queue, false);
  }
  if (work.commit_valid && work.accept) {
    const Commit& commit = work.commit;
    Descriptor& d = scheduler.descriptors[commit.queue];
    if (d.count == 0) {
      d.head = commit.head;
      d.head_count_m1 = commit.head_count_m1;
      d.head_last = commit.head_last;
      d.head_first = true;
      d.tail = commit.tail;
      d.count = commit.cells;
    } else {
      link_out[d.tail] = LinkEntry{commit.head, commit.head_count_m1, commit.head_last};
      d.tail = commit.tail;
      d.count = static_cast<uint16_t>(d.count + commit.cells);
    }
    assign_bit(scheduler.nonempty, commit.queue, true);
  }
  work = DescriptorWork{};
}

void ShaperModel::State::scheduler_cycle(int port, const CycleInputs& inputs) {
  Scheduler& scheduler = schedulers[port];
  int16_t credit_at_start = static_cast<int16_t>(
      static_cast<uint16_t>(scheduler.freed + scheduler.credit_depth - scheduler.sent + scheduler.skip));
  int outstanding_at_start = scheduler.outstanding;
  bool lost_at_start = scheduler.watchdog.lost;
  scheduler.pick_applied = false;

  uint64_t first_slot = kInitCycles + static_cast<uint64_t>(port);
  if (cycle >= first_slot) {
    switch ((cycle - first_slot) % 4) {
      case 0: slot_start(port); break;
      case 1: slot_pick(port); break;
      case 2: slot_read(port); break;
      default: slot_finish(port); break;
    }
  }
  bool pick_applied = scheduler.pick_applied;

  // credit messages
  scheduler.watchdog.step(inputs.credit_tick[port]);
  bool message = inputs.credit_valid[port];
  const CreditMessage& m = inputs.credit_message[port];
  bool received_changed = message && m.received != scheduler.received;
  bool changed = received_changed || (message && m.freed != scheduler.freed);
  bool new_epoch = message && m.epoch != scheduler.epoch_in_use;
  if (message) {
    scheduler.received = m.received;
    scheduler.freed = m.freed;
  }

  // outstanding cells
  const Reader& reader = readers[port];
  int outstanding = scheduler.outstanding + (pick_applied ? 1 : 0) - (reader.sent_counted ? 1 : 0);
  if (outstanding < 0) outstanding = 0;
  if (reader.flush) {
    outstanding = scheduler.picks_in_flight + static_cast<int>(reader.queue.size()) + (reader.reading ? 1 : 0) +
                  (reader.staged && reader.next == 0 ? 1 : 0);
  }
  scheduler.outstanding = outstanding;
  scheduler.cells_lost += static_cast<uint32_t>(reader.lost);

  // halt, stall and resynchronization, all decided on the state at the start of the cycle
  bool halted = scheduler.sync == Sync::halted;
  bool start_halt = lost_at_start && !halted;
  bool end_halt = halted && !lost_at_start && message;
  bool stall = !halted && scheduler.sync == Sync::normal && credit_at_start <= 0 && outstanding_at_start == 0;
  bool stall_expired = stall && !changed && scheduler.stall_count + 1 >= scheduler.stall_timeout;
  if (!stall || changed || stall_expired) {
    scheduler.stall_count = 0;
  } else {
    ++scheduler.stall_count;
  }
  bool begin = !start_halt && (end_halt || (scheduler.sync == Sync::normal &&
                                            (scheduler.startup || new_epoch || stall_expired)));
  bool done = scheduler.sync == Sync::wait && !lost_at_start && message &&
              scheduler.wait_count >= scheduler.resync_wait;
  scheduler.startup = false;

  if (start_halt) {
    scheduler.sync = Sync::halted;
    ++scheduler.halts;
  } else if (begin) {
    scheduler.sync = Sync::drain;
    ++scheduler.resyncs;
  } else if (scheduler.sync == Sync::drain) {
    if (outstanding_at_start == 0 && !pick_applied) {
      scheduler.sync = Sync::wait;
      scheduler.wait_count = 0;
    }
  } else if (scheduler.sync == Sync::wait) {
    if (done) scheduler.sync = Sync::normal;
    if (scheduler.wait_count < 0xFFFF) ++scheduler.wait_count;
  }
  // a core reset or a new epoch numbers from R, and otherwise cells lost with
  // no gap shown make the numbering skip one
  if (done) {
    bool same_epoch = !scheduler.renumber && m.epoch == scheduler.epoch_in_use;
    if (!same_epoch) {
      if (!scheduler.renumber) scheduler.cells_restart += m.received;
      scheduler.sent = m.received;
      scheduler.skip = false;
    } else if (scheduler.sent != m.received) {
      scheduler.sent = static_cast<uint16_t>(m.received + 1);
      scheduler.skip = true;
    } else {
      scheduler.skip = false;
    }
    scheduler.renumber = false;
    scheduler.epoch_in_use = m.epoch;
  } else if (received_changed) {
    scheduler.skip = false;
  }

  scheduler.tx_ready_sampled = inputs.tx_ready[port];
}

// segmenters and buffer

bool ShaperModel::State::pop_free(uint16_t& index) {
  if (fresh < kCells) {
    index = static_cast<uint16_t>(fresh++);
    return true;
  }
  if (free_fifo.empty()) return false;
  index = free_fifo.front();
  free_fifo.pop_front();
  return true;
}

void ShaperModel::State::release_cycle(const std::array<bool, kPorts>& reader_frees) {
  for (bool frees : reader_frees) {
    if (frees) return;
  }
  for (int i = 0; i < kPorts; ++i) {
    Segmenter& segmenter = segmenters[i];
    if (segmenter.release.empty()) continue;
    auto [index, fabric] = segmenter.release.front();
    segmenter.release.pop_front();
    free_pushes.push_back(index);
    --pair_delta[i][fabric];
    return;
  }
}

void ShaperModel::State::start_frame(Segmenter& segmenter) {
  segmenter.in_frame = true;
  segmenter.frame_words = 0;
  segmenter.frame_cells = 0;
  segmenter.classified = false;
  segmenter.cell_words = 0;
  segmenter.cell_bytes = 0;
  segmenter.cell_data.fill(0);
  segmenter.chain.clear();
}

void ShaperModel::State::drop_frame(Segmenter& segmenter, Drop reason) {
  for (uint16_t index : segmenter.chain) segmenter.release.emplace_back(index, segmenter.fabric_port);
  segmenter.chain.clear();
  segmenter.in_frame = false;
  segmenter.cell_complete = false;
  segmenter.cell_words = 0;
  segmenter.cell_bytes = 0;
  segmenter.cell_data.fill(0);
  switch (reason) {
    case kDropError: ++segmenter.frames_error; break;
    case kDropAdmission: ++segmenter.frames_admission; break;
    case kDropCut: ++segmenter.frames_cut; break;
  }
}

void ShaperModel::State::classify(Segmenter& segmenter, int ingress, uint64_t second_word, bool tagged_possible) {
  uint8_t byte12 = static_cast<uint8_t>(second_word >> 32);
  uint8_t byte13 = static_cast<uint8_t>(second_word >> 40);
  uint8_t byte14 = static_cast<uint8_t>(second_word >> 48);
  uint8_t byte15 = static_cast<uint8_t>(second_word >> 56);
  if (tagged_possible && byte12 == 0x81 && byte13 == 0x00) {
    segmenter.class_id = pcp_class[byte14 >> 5];
    segmenter.dest = byte15 & 0x7F;
  } else {
    segmenter.class_id = port_default[ingress] & 7;
    segmenter.dest = (port_default[ingress] >> 8) & 0x7F;
  }
  segmenter.fabric_port = dest_port[segmenter.dest];
  segmenter.classified = true;
}

void ShaperModel::State::write_cell(Segmenter& segmenter, int ingress) {
  uint16_t index = segmenter.ready_index;
  segmenter.ready_valid = false;
  bool first = segmenter.chain.empty();
  bool last = segmenter.cell_last;
  int count_m1 = segmenter.cell_bytes - 1;

  auto& cell = banks[index];
  cell[0] = secded_encode(stored_header(segmenter, ingress, first, last, count_m1));
  for (int w = 0; w < 8; ++w) cell[1 + w] = secded_encode(segmenter.cell_data[w]);
  if (ecc_armed) {
    cell[1].data ^= ecc_inject ? 3 : 1;
    ecc_armed = false;
    ecc_inject = 0;
  }

  ++pair_delta[ingress][segmenter.fabric_port];
  if (first) {
    segmenter.head_count_m1 = static_cast<uint8_t>(count_m1);
    segmenter.head_last = last;
  } else {
    link_in[segmenter.chain.back()] = LinkEntry{index, static_cast<uint8_t>(count_m1), last};
  }
  segmenter.chain.push_back(index);

  if (last) {
    Commit commit;
    commit.ingress = ingress;
    commit.queue = static_cast<uint16_t>(segmenter.class_id * kDests + segmenter.dest);
    commit.head = segmenter.chain.front();
    commit.tail = index;
    commit.cells = static_cast<uint8_t>(segmenter.chain.size());
    commit.head_count_m1 = segmenter.head_count_m1;
    commit.head_last = segmenter.head_last;
    schedulers[segmenter.fabric_port].commits.push_back(commit);
    segmenter.waiting = true;
    segmenter.pending_chain = std::move(segmenter.chain);
    segmenter.chain.clear();
    segmenter.pending_port = segmenter.fabric_port;
    }

  segmenter.cell_complete = false;
  segmenter.cell_words = 0;
  segmenter.cell_bytes = 0;
  segmenter.cell_data.fill(0);
}

void ShaperModel::State::segmenter_cycle(int ingress, const CycleInputs& inputs, bool releasing) {
  Segmenter& segmenter = segmenters[ingress];
  bool ready_at_start = !segmenter.cell_complete;
  bool flush = inputs.in_flush[ingress];

  if (flush && segmenter.in_frame) drop_frame(segmenter, kDropCut);

  // cell write and free-list pop in the own phase
  if (static_cast<int>(cycle % 4) == ingress) {
    bool had_index = segmenter.ready_valid;
    bool wrote = false;
    if (segmenter.cell_complete) {
      bool blocked = segmenter.cell_last && (segmenter.waiting || releasing ||
                                     schedulers[segmenter.fabric_port].commits.size() >= kCommitDepth);
      if (!blocked) {
        if (!segmenter.ready_valid || pair_count[ingress][segmenter.fabric_port] >= pair_limit[ingress][segmenter.fabric_port]) {
          drop_frame(segmenter, kDropAdmission);
        } else {
          write_cell(segmenter, ingress);
          wrote = true;
        }
      }
    }
    if (!had_index || wrote) {
      uint16_t index = 0;
      if (pop_free(index)) {
        segmenter.ready_valid = true;
        segmenter.ready_index = index;
      }
    }
  }

  // ingress word
  if (!flush && inputs.in_valid[ingress] && ready_at_start) {
    const IngressWord& word = inputs.in_word[ingress];
    bool take = true;
    if (!segmenter.in_frame) {
      if (word.first) {
        start_frame(segmenter);
      } else {
        take = false;
      }
    } else if (word.first) {
      drop_frame(segmenter, kDropCut);
      start_frame(segmenter);
    }
    if (take && segmenter.cell_words == 0 && segmenter.frame_cells == kMaxFrameCells) {
      drop_frame(segmenter, kDropCut);
      take = false;
    }
    if (take) {
      int bytes = (word.count_m1 & 7) + 1;
      uint64_t data = bytes == 8 ? word.data : word.data & ((uint64_t{1} << (8 * bytes)) - 1);
      segmenter.cell_data[segmenter.cell_words++] = data;
      segmenter.cell_bytes += bytes;
      ++segmenter.frame_words;
      if (segmenter.frame_words == 2) classify(segmenter, ingress, data, true);
      if (word.last) {
        if (word.error) {
          drop_frame(segmenter, kDropError);
        } else {
          if (!segmenter.classified) classify(segmenter, ingress, 0, false);
          segmenter.in_frame = false;
          segmenter.cell_complete = true;
          segmenter.cell_last = true;
          ++segmenter.frame_cells;
        }
      } else if (segmenter.cell_words == 8) {
        segmenter.cell_complete = true;
        segmenter.cell_last = false;
        ++segmenter.frame_cells;
      }
    }
  }

  // commit response
  const Response& response = schedulers[segmenter.pending_port].response;
  if (segmenter.waiting && response.cycle == cycle && response.ingress == ingress) {
    segmenter.waiting = false;
    if (response.accept) {
      ++segmenter.frames_committed;
    } else {
      ++segmenter.frames_queue_limit;
      for (uint16_t index : segmenter.pending_chain) segmenter.release.emplace_back(index, segmenter.pending_port);
    }
    segmenter.pending_chain.clear();
  }
}

ShaperModel::ShaperModel() : state_(std::make_unique<State>()) {}

ShaperModel::~ShaperModel() = default;

void ShaperModel::reset() { state_ = std::make_unique<State>(); }

CycleOutputs ShaperModel::step(const CycleInputs& inputs) {
  CycleOutputs out = state_->outputs();
  state_->advance(inputs);
  return out;
}

uint64_t ShaperModel::cycle() const { return state_->cycle; }

}  // namespace shaper
