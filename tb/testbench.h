#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "board.h"
#include "line_code.h"

class Vtb_top;

namespace tb {

// simulation time in femtoseconds
using Time = uint64_t;
constexpr Time kPicosecond = 1000;
constexpr Time kNanosecond = 1000 * kPicosecond;
constexpr Time kMicrosecond = 1000 * kNanosecond;
constexpr Time kNever = ~Time(0);

constexpr int kPorts = 4;
constexpr int kLanes = 4;
constexpr double kLinkCellRate = 600e6 / 10 / 19;

class Testbench;

struct Window {
  Time start = 0;
  Time end = 0;
};

// a frame as sent by a PHY, with what the design must do with it
struct Frame {
  uint64_t id = 0;
  int ingress = 0;
  std::vector<uint8_t> bytes;
  bool good = true;
  bool fcs_bad = false;
  int class_id = 0;
  int dest = 0;
  int fabric_port = 0;
  Time start = 0;
  Time end = 0;
  bool sent_whole = true;
  bool delivered = false;
  Time delivered_at = 0;
  bool ecc_marked = false;
  bool lost_on_link = false;
  int preamble = 7;
};

struct TrafficProfile {
  bool enabled = false;
  int min_size = 64;
  int max_size = 64;
  std::vector<int> sizes;
  bool sizes_in_order = false;
  double load = 1.0;
  int fcs_error_every = 0;
  int rx_error_every = 0;
  int runt_every = 0;
  int oversize_every = 0;
  bool tagged = true;
  int pcp_first = 0;
  int pcp_count = 8;
  std::vector<int> dests;
  int train_frames = 0;
  double train_period_us = 0;
  double train_offset_us = 0;
  int forged_every = 0;
  // 0x55 bytes ahead of the SFD, taken in turn frame by frame
  std::vector<int> preambles;
};

// clock with four evenly spaced events per cycle: rise, quarter, fall, three quarters
class QuarterClock {
 public:
  void configure(double frequency, double ppm, Time phase);
  Time next_time() const { return running_ ? next_ : kNever; }
  int phase() const { return int(count_ % 4); }
  void advance();
  void stop() { running_ = false; }
  void restart(Time at);
  bool running() const { return running_; }

 private:
  double quarter_ = 0;
  Time origin_ = 0;
  uint64_t count_ = 0;
  Time next_ = 0;
  bool running_ = false;
};

class RgmiiPhy {
 public:
  RgmiiPhy(Testbench& bench, int port, double ppm);
  Time next_time() const { return clock_.next_time(); }
  void fire(Time now);
  void set_profile(const TrafficProfile& profile) { profile_ = profile; }
  void start_traffic(Time now);
  void stop_traffic() { traffic_ = false; }
  void pause(bool paused) { paused_ = paused; }
  // a PAUSE frame from the MAC holds the next frame start back
  void hold_until(Time until) { hold_until_ = until; }
  void unplug(Time now);
  void plug(Time now);
  bool idle() const { return frame_ == nullptr; }
  bool enabled() const { return profile_.enabled; }
  const Frame* frame() const { return frame_; }
  size_t bytes_left() const { return frame_ ? wire_.size() - position_ : 0; }
  // bytes of the frame on the wire so far, its preamble and SFD included
  size_t bytes_sent() const { return frame_ ? position_ : 0; }

 private:
  void next_byte(Time now);
  void begin_frame(Time now);
  bool train_allows(Time now);

  Testbench& bench_;
  int port_;
  QuarterClock clock_;
  TrafficProfile profile_;
  bool traffic_ = false;
  bool paused_ = false;
  Time hold_until_ = 0;
  Time train_origin_ = 0;
  int64_t train_index_ = -1;
  int train_sent_ = 0;
  std::mt19937_64 random_;
  uint64_t frame_count_ = 0;
  Frame* frame_ = nullptr;
  std::vector<uint8_t> wire_;
  size_t position_ = 0;
  int gap_left_ = 12;
  bool dv_ = false;
  bool receive_error_ = false;
  int error_position_ = -1;
  uint8_t byte_ = 0;
};

class BridgeSession;
class CreditSender;
class MdioBus;
class RgmiiTransmitter;

struct LinkErrors {
  uint64_t code = 0;
  uint64_t disparity = 0;
  uint64_t framing = 0;
  uint64_t crc = 0;
  uint64_t total() const { return code + disparity + framing + crc; }
};

struct ReceivedCell {
  uint8_t bytes[72];
  Time time = 0;
};

class LinkReceiver {
 public:
  LinkReceiver(Testbench& bench, int link);
  void set_skew(const std::array<double, kLanes>& picoseconds) { skew_ = picoseconds; }
  void on_edge(Time now, unsigned lanes);
  const LinkErrors& errors() const { return errors_; }
  uint64_t cells() const { return cells_; }
  std::vector<Time> error_times;
  uint64_t realignment_errors = 0;
  void lose_cells(int count, int every);
  uint64_t destroyed = 0;

  // symbol boundaries of the lanes at every K28.5, for each start of the forwarded clock
  struct Alignment {
    std::array<bool, kLanes> comma{};
    std::array<bool, kLanes> clock_high{};
    std::array<int64_t, kLanes> comma_bit{};
    int64_t bit = 0;
    int64_t group = -1;
    std::vector<uint64_t> aligned;
    struct Miss {
      Time time;
      int start;
      std::string detail;
    };
    std::vector<Miss> misses;
  };
  Alignment alignment;

 private:
  void alignment_edge(Time now, bool restart);
  void alignment_group(Time now);
  void comma_seen(int lane);
  struct Lane {
    uint16_t shift = 0;
    int bit_count = 0;
    bool aligned = false;
    Decoder8b10b decoder;
    bool in_cell = false;
    bool complete = false;
    int symbols = 0;
    uint8_t data[18];
    std::array<int, 3> history{};
    bool realigning = false;
    bool collecting = false;
    std::vector<uint8_t> restart_bits;
  };

  void lane_bit(int lane, int bit);
  void lane_symbol(int lane, uint16_t code);
  void error(uint64_t& counter);
  void assemble();

  Testbench& bench_;
  int link_;
  std::array<double, kLanes> skew_{};
  std::array<Lane, kLanes> lanes_;
  int current_lane_ = 0;
  Time last_edge_ = 0;
  bool have_edge_ = false;
  unsigned last_lanes_ = 0;
  uint64_t edges_ = 0;
  LinkErrors errors_;
  uint64_t cells_ = 0;
  uint64_t noise_ = 0x9E3779B97F4A7C15ull;
  int losses_left_ = 0;
  int loss_every_ = 1;
  int loss_count_ = 0;
};

// far end of one link: cell buffer, counts and the credit lane
class CreditSender {
 public:
  CreditSender(Testbench& bench, int link, double ppm);
  Time next_time() const;
  void fire(Time now);
  enum class Outcome { kAccepted, kAfterGap, kStale, kOtherEpoch };
  Outcome receive(const uint8_t* header, Time now);
  void set_depth(int depth) { depth_ = depth; }
  void count_gaps(bool enabled) { count_gaps_ = enabled; }
  void set_free_interval(Time interval) { free_interval_ = interval; }
  void stall_freeing(bool stalled) { freeing_stalled_ = stalled; }
  void corrupt_messages(bool corrupt) { corrupt_ = corrupt; }
  void stop_clock() { clock_.stop(); }
  void start_clock(Time now) { clock_.restart(now); }
  void restart();
  int held() const { return held_; }
  int most_held = 0;
  uint64_t stale = 0;
  uint64_t other_epoch = 0;
  uint64_t gap_cells = 0;
  uint16_t last_gap = 0;
  uint16_t received() const { return received_; }
  uint16_t freed() const { return freed_; }
  uint8_t epoch() const { return epoch_; }

 private:
  void load_message();

  Testbench& bench_;
  int link_;
  QuarterClock clock_;
  Encoder8b10b encoder_;
  std::vector<int> bits_;
  size_t bit_position_ = 0;
  int depth_ = 16;
  int held_ = 0;
  uint16_t expected_ = 0;
  uint16_t received_ = 0;
  uint16_t freed_ = 0;
  uint8_t epoch_ = 1;
  Time free_interval_ = 300 * kNanosecond;
  Time next_free_ = 0;
  bool freeing_stalled_ = false;
  bool corrupt_ = false;
  bool count_gaps_ = true;
};

struct RegisterRequest {
  // order of issue, 0 for an answer expected to bytes sent outside the request queue
  uint64_t serial = 0;
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  std::function<void(int status, uint32_t data)> done;
  Time issued = 0;
  // a trace read of this many records, answered with their bytes
  int trace_records = -1;
  uint32_t first_record = 0;
  std::function<void(int status, std::vector<uint8_t> bytes)> trace_done;
};

class UsbHost {
 public:
  UsbHost(Testbench& bench, uint64_t seed);
  Time next_time() const;
  void fire(Time now);
  void write(uint16_t address, uint32_t data,
             std::function<void(int, uint32_t)> done = nullptr);
  void read(uint16_t address, std::function<void(int, uint32_t)> done);
  void trace_read(uint32_t first, uint16_t count, std::function<void(int, std::vector<uint8_t>)> done);
  bool idle() const { return pending_.empty() && outgoing_.empty() && !capturing_; }
  // drops the answer in progress after a reset of the bridge, and returns its bytes
  std::vector<uint8_t> abandon();
  void hold_space(Time until) { space_held_until_ = until; }
  uint64_t errors = 0;
  uint64_t purged = 0;

  // TXE# and RXF# patterns: the stall of 4 edges in 97, TXE# held low, and
  // single-edge pulses drawn with the given probability per edge
  void set_stall(bool enabled) { stall_ = enabled; }
  void hold_low(bool held) { held_low_ = held; }
  void set_txe_pulses(double probability) { txe_probability_ = probability; }
  void set_rxf_pulses(double probability) { rxf_probability_ = probability; }
  uint64_t edge() const { return cycles_; }
  // an action at the rising edge with this number
  void at_edge(uint64_t edge, std::function<void()> action) { edge_actions_.emplace(edge, std::move(action)); }
  bool sending() const { return !outgoing_.empty(); }
  uint64_t txe_pulses = 0;
  uint64_t txe_hits = 0;
  uint64_t rxf_pulses = 0;
  uint64_t rxf_hits = 0;

  // bytes sent outside the request queue, with an action at the edge that gives each to the bridge
  void send_raw(const std::vector<uint8_t>& bytes, std::function<void(size_t index, uint64_t edge)> taken = nullptr);
  // an answer to bytes sent raw, checked as the answer to a request
  void expect_answer(RegisterRequest request);
  // answer bytes kept with their edges instead of going to the answer checks
  struct Received {
    uint8_t value = 0;
    uint64_t edge = 0;
  };
  void capture(bool enabled);
  std::vector<Received> captured;
  Time last_byte = 0;

  // request bytes that the bridge took before an earlier request was answered
  uint64_t early_reads = 0;
  // the host sees each answer complete this many edges late, as a planted fault
  int answer_delay_edges = 0;
  // requests to SCRATCH as issued: writes by value, and reads
  std::map<uint32_t, int> scratch_writes;
  int scratch_reads = 0;
  int trace_reads_passed_on = 0;
  // host mode: the bytes come from the socket, and the answer bytes go back to it
  void pass_through(std::function<void(uint8_t, Time issued, int client)> taken,
                    std::function<void(uint8_t)> answered);
  void end_pass_through();
  void send(const uint8_t* bytes, size_t count, int client);
  bool holds_bytes() const { return !outgoing_.empty(); }

 private:
  struct Outgoing {
    uint8_t value = 0;
    uint64_t serial = 0;
    std::function<void(uint64_t)> taken;
    Time issued = 0;
    int client = -1;
  };
  void issue(RegisterRequest request);
  void response_byte(uint8_t value, Time now);
  void byte_taken(Outgoing& byte);
  void deliver(RegisterRequest request, int status, uint32_t data, std::vector<uint8_t> bytes);
  bool stalled(uint64_t edge) const { return stall_ && (edge - 1) % 97 < 4; }

  Testbench& bench_;
  QuarterClock clock_;
  std::mt19937_64 random_;
  std::deque<Outgoing> outgoing_;
  std::deque<RegisterRequest> pending_;
  std::vector<uint8_t> answer_;
  bool started_ = false;
  Time front_since_ = 0;
  uint64_t cycles_ = 0;
  uint64_t next_serial_ = 1;
  uint64_t answered_through_ = 0;
  Time space_held_until_ = 0;
  bool stall_ = true;
  bool held_low_ = false;
  bool capturing_ = false;
  double txe_probability_ = 0;
  double rxf_probability_ = 0;
  // pulses on the edge being presented and on the one before
  bool txe_pulse_ = false;
  bool rxf_pulse_ = false;
  std::multimap<uint64_t, std::function<void()>> edge_actions_;
  std::function<void(uint8_t, Time, int)> taken_;
  std::function<void(uint8_t)> answered_;
};

// compares every cycle of shaper_core with the bit-exact model
class Lockstep {
 public:
  Lockstep();
  ~Lockstep();
  void port(int port, const uint64_t* values);
  void pause(int port, bool request, uint32_t quanta);
  void cycle(const uint64_t* values, Time now);
  bool failed() const { return failed_; }
  const std::string& first_mismatch() const { return mismatch_; }
  uint64_t compared() const { return compared_; }
  bool seen() const { return seen_; }
  std::vector<std::pair<Time, uint64_t>> reset_ends;
  // transmit FIFO flushes that fell inside a cell being written
  uint64_t cut_cell_writes = 0;
  // the first word of every cell written into a transmit FIFO, and every flush
  std::function<void(int port, uint64_t header)> cell_write_started;
  std::function<void(int port, bool cut)> flush_seen;
  std::function<void(int port)> cell_sent_seen;
  std::vector<int64_t> first_access_after_reset;
  // first cycle and number of cycles of every field that differed
  std::map<std::string, std::pair<uint64_t, uint64_t>> differences;

  // records that shaper_core delivered, and those that met trace_ready low
  struct TraceDelivery {
    uint64_t low = 0;
    uint64_t high = 0;
    Time time = 0;
  };
  std::vector<TraceDelivery> trace_delivered;
  std::vector<Time> trace_refused;
  uint64_t trace_refused_since_reset = 0;
  // records that the model delivered, packed as the bridge sends them, with the model's cycle
  struct ModelRecord {
    std::array<uint8_t, 16> bytes{};
    Time time = 0;
  };
  std::vector<ModelRecord> model_trace;
  uint64_t model_refused = 0;
  uint64_t cycle_count() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
  bool failed_ = false;
  bool seen_ = false;
  std::string mismatch_;
  uint64_t compared_ = 0;
  int extra_reports_ = 0;
  std::array<int, kPorts> words_in_cell_{};
  std::array<bool, kPorts> flushed_before_{};
};

struct Expectations {
  bool lane_failure = false;
  int lane_failure_link = -1;
  bool counted_drops = false;
  bool no_lost_frames = true;
  struct Rate {
    int port = 0;
    double start_us = 0;
    double end_us = 0;
    double minimum = 0.99;
    bool link_rate = false;
    // within this fraction of the cell rate that the PHYs offer to the link
    bool offered = false;
    double tolerance = 0.01;
  };
  std::vector<Rate> rates;
  std::vector<std::pair<uint16_t, uint32_t>> registers;
  bool halt_check = false;
  bool resume_check = false;
  int ecc_double = 0;
  int cut_cell_writes = 0;
  // flushes of each transmit FIFO that end with a staged cell's header offered
  std::array<int, kPorts> staged_flushes{};
  int held_at_restart = 0;
  // starts of the forwarded clock after which the lanes were seen word-aligned
  std::array<int, kPorts> aligned_starts{};
  // descriptor reads that met an enqueue and a dequeue of the same queue
  int descriptor_enqueue_meets = 0;
  int descriptor_dequeue_meets = 0;
  // descriptor reads in the cycle in which the host-read bypass takes the dequeue
  int descriptor_bypass_meets = 0;
  // least number of cells of an earlier epoch that the far end of one link drops
  int earlier_epoch_link = -1;
  int earlier_epoch_cells = 0;
  // class rates on a link, as a fraction of the committed rate or in Mb/s
  struct ClassRate {
    int port = 0;
    int class_id = 0;
    double start_us = 0;
    double end_us = 0;
    double low = 0;
    double high = 0;
    bool committed = true;
  };
  std::vector<ClassRate> class_rates;
  // windows in which a class has waiting frames in at least this many queues
  struct ClassBacklog {
    int port = 0;
    int class_id = 0;
    double start_us = 0;
    double end_us = 0;
    int queues = 1;
  };
  std::vector<ClassBacklog> class_backlogs;
  // least committed picks of a class on a port, in the whole run or in a window
  struct CommittedPicks {
    int port = 0;
    int class_id = 0;
    int64_t least = 0;
    int64_t most = -1;
    double start_us = 0;
    double end_us = -1;
  };
  std::vector<CommittedPicks> committed_picks;
  // committed bucket writes that met a committed pick of their class in their slot
  int committed_write_meetings = 0;
  // host mode: requests left incomplete by a client that went away, and
  // clients that connected while answer bytes were still owed
  int host_cut_requests = 0;
  int host_cut_answers = 0;
  // failures that a case on a bad input must produce, and nothing else
  std::vector<std::string> failures;
};

// TXE# and RXF# patterns of the USB host and what the bridge cases expect of them
struct UsbSettings {
  bool stall = true;
  // single-edge pulse probability per edge: TXE# in register batches and in the
  // first attempt of a checked trace read, RXF# whenever the FIFO holds bytes
  double txe_registers = 0;
  double txe_trace = 0;
  double rxf = 0;
  // trace reads of the readout run as checked batches, after a read of this many
  // records with TXE# held low
  bool checked_trace = false;
  int full_rate_records = 0;
  // least figures that show a case's premise
  int least_txe_hits = 0;
  int least_rxf_hits = 0;
  int least_checked_records = 0;
  // every request to SCRATCH and every trace read counted where it is carried out
  bool count_requests = false;
};

struct QueueSetting {
  int port = 0;
  int queue = 0;
  double rate_mbps = 0;
  int64_t burst = 0;
  int slots = 0;
  int first_slot = 0;
};

// the committed bucket of one class, with its slots in the port's own table
struct CommittedBucketSetting {
  int port = 0;
  int class_id = 0;
  double rate_mbps = 0;
  // the least burst that the configuration library allows, when the case gives none
  int64_t burst = 0;
  bool least_burst = false;
  int slots = 1;
  int first_slot = -1;
  int smallest_frame = 64;
  int largest_frame = 1522;
  bool full = false;
};

// configured bucket of one queue, as the burst check uses it
struct QueueBound {
  int64_t rate_kbps = 0;
  int64_t burst = 0;
};

struct CaseDefinition {
  std::string name;
  uint64_t seed = 1;
  double traffic_us = 100;
  double drain_us = 200;
  std::array<double, kPorts> phy_ppm{{40, -60, 95, -100}};
  std::array<double, kPorts> credit_ppm{{-30, 70, 0, 100}};
  std::array<TrafficProfile, kPorts> traffic;
  std::array<std::array<double, kLanes>, kPorts> skew{};
  std::array<int, kPorts> depth{{16, 16, 16, 16}};
  std::array<double, kPorts> free_rate{{1.2, 1.2, 1.2, 1.2}};
  std::array<double, kPorts> queue_rate{{0.95, 0.95, 0.95, 0.95}};
  std::array<double, kPorts> port_rate{{1.1, 1.1, 1.1, 1.1}};
  std::array<int, kPorts * kPorts> pair_limit{};
  std::array<int, 128> dest_port{};
  std::array<int, 8> pcp_class{};
  std::array<int, kPorts> default_class{};
  std::array<int, kPorts> default_dest{};
  std::vector<QueueSetting> queues;
  std::vector<CommittedBucketSetting> committed;
  // length of a port's own table, 0 for the default length
  std::array<int, kPorts> calendar_length{};
  // limit of every queue in cells, 0 for the reset value
  int queue_limit = 0;
  // the tier of stage 1 held at the excess tier, as a planted fault
  bool committed_tier_fault = false;
  bool cap_at_burst = false;
  std::array<int, kPorts> far_end_depth{{-1, -1, -1, -1}};
  std::array<bool, kPorts> far_end_counts_gaps{{true, true, true, true}};
  std::vector<std::vector<std::string>> events;
  bool trace_capture = false;
  int trace_records_per_read = 512;
  // wrap bit of the enable, the record count forced into the store after the
  // enable (-1 for none), and a domain whose reset cuts a trace read of the readout
  bool trace_wrap = false;
  int64_t trace_start = -1;
  std::string trace_cut;
  // STOP of both ECLKSYNCB held low, so the edge clocks start without their sequence
  bool edge_stop_ignored = false;
  // the FPGA's USB outputs reach the host only when they change, the board
  // model that the netlist smoke case must fail with
  bool usb_pins_on_change = false;
  // read-back spoiled on purpose, to show that the trace checks catch it
  std::vector<std::pair<std::string, int>> faults;
  UsbSettings usb;
  BoardSettings board;
  Expectations expect;
  // host mode: traffic start without the host's event, and the record count
  // forced into the trace store after the first capture enable
  double host_traffic_us = -1;
  int64_t host_trace_start = -1;
  // faults of the socket, to show that the host's checks catch them
  std::vector<std::pair<std::string, int>> host_faults;
};

std::string hex(uint64_t value);

// identity of a frame from the bytes of its first cell, 0 when they are too few
uint64_t frame_id(const std::vector<uint8_t>& head);

bool load_case(const std::string& path, CaseDefinition& definition, std::string& error);

// why a case cannot run in host mode, empty when it can
std::string host_case_problem(const CaseDefinition& definition);

// register writes that configure the design for a case
std::vector<std::pair<uint16_t, uint32_t>> configuration_writes(const CaseDefinition& definition);

// configured rate and burst of every queue, keyed by port * 1024 + queue
std::map<int, QueueBound> queue_bounds(const CaseDefinition& definition);

// committed bucket of one class as the library computes it
struct CommittedBound {
  bool configured = false;
  int64_t rate_kbps = 0;
  int64_t burst = 0;
  uint32_t increment = 0;
  uint32_t cap = 0;
  double wait_us = 0;
};

// committed buckets keyed by port * 8 + class, and the calendar of every port that has its own
std::map<int, CommittedBound> committed_bounds(const CaseDefinition& definition);
std::map<int, std::vector<uint16_t>> calendar_tables(const CaseDefinition& definition);

// a period in which frames or link symbols may be lost, and where
struct Excuse {
  Window window;
  int ingress = -1;
  int link = -1;
  bool in_flight = false;
  bool link_faults = false;
  // the lanes restart on a new symbol boundary, so garbage can pass the header check
  bool garbage = false;
};

class HostSession;
class BridgeFollower;
struct FollowedRequest;

struct HostOptions {
  std::string socket_path;
  std::string model_trace_path;
};

class Testbench {
 public:
  Testbench(const CaseDefinition& definition, Vtb_top* top, const HostOptions& host = HostOptions());
  ~Testbench();
  int run(double timeout_us);

  // used by the components
  Vtb_top* top;
  const CaseDefinition& definition;
  Frame* new_frame(int ingress);
  void cell_received(int link, const uint8_t* cell, Time now);
  void cell_departed(int link, const uint8_t* cell, Time now);
  void cell_destroyed(int link, const uint8_t* cell, Time now);
  // a cell of a frame that a cell_loss event chose by its identity
  bool chosen_for_loss(const uint8_t* cell);
  void lose_cell(int link, const uint8_t* cell);
  void lose_frame(const std::vector<uint8_t>& head);
  void fail(const std::string& message);
  Time now() const { return now_; }
  std::unique_ptr<Lockstep> lockstep;
  void scheduler_cycle(int port, const uint64_t* values);
  void store_cycle(const uint64_t* values);
  void core_request_cycle(const uint64_t* values);

  // testbench hooks polled by the bound modules of port_drivers.sv
  int64_t store_preset();
  uint32_t forced_resets() const { return forced_resets_; }
  uint32_t forced_requests() const { return forced_requests_; }
  void host_bypass_cycle(int port, uint64_t cycle);
  void controller_command(bool active, bool refresh);
  bool silent_core_probe = false;
  bool silent_scheduler_probe = false;
  bool spoil_answer_command();
  bool lose_trace_read();
  bool case_fault(const std::string& kind) const {
    return fault(kind) || (kind == "committed_tier" && definition.committed_tier_fault);
  }
  // a port driven from the release of its domain reset until its transfer is taken
  int first_cycle_drive(int domain, const uint64_t* values, uint64_t* data);
  // the rise of cell_done of a link transmitter, at the input of shaper_chip
  void cell_done(int link);
  // words moved into each transmit FIFO by the core, and read from it by the link transmitter
  void transmit_write(int port, const uint64_t* values);
  void transmit_read(int link, bool cleared, bool moved, uint64_t data, bool first);

 private:
  friend class MdioBus;
  friend class RgmiiTransmitter;
  friend class BridgeSession;
  std::unique_ptr<BridgeSession> bridge_;
  bool board_event(Time at, const std::vector<std::string>& words);
  void board_reset(uint32_t bits, int step);
  std::unique_ptr<MdioBus> mdio_;
  std::vector<std::unique_ptr<RgmiiTransmitter>> transmitters_;

  void schedule(Time at, std::function<void(Time)> action);
  void poll_ready(Time started);
  void poll_initialized(std::function<void()> then);
  void configure(std::function<void()> then, bool verify);
  void start_traffic();
  void build_events();
  void bucket_write(int port, uint32_t queue, uint32_t tokens);
  void domain_reset(uint32_t bits, Time hold, bool placed, bool forced = false);
  void check_inside_frames(Time requested, uint32_t bits);
  bool inside_frames(uint32_t bits, size_t done, size_t left) const;
  void reset_inside_frames(uint32_t bits, Time hold, Time since);
  void drain_check();
  void read_statistics();
  void evaluate();
  void check_burst_bounds();
  void check_credit_counts();
  void reset_windows(uint32_t bits, Time start, Time release);
  void check_offered_rates();
  void check_lane_alignment();
  void pll_unlock(const std::vector<std::string>& words, Time at);
  void complete_frame(int link, int queue, Time now);
  void fragment(int link, Time now, const std::string& what);
  bool frame_excused(const Frame& frame) const;
  bool link_fault_excused(int link, Time at, bool garbage = false) const;
  bool unresolved_frames() const;
  uint32_t reg(uint32_t address) const;

  // trace capture and readout
  void trace_prepare(std::function<void()> then, Time started);
  void trace_enable(std::function<void()> then);
  void trace_readout(std::function<void()> then);
  void trace_read_records(uint32_t first, uint32_t left, std::shared_ptr<std::vector<uint8_t>> bytes,
                          std::function<void()> then);
  void trace_compare(const std::vector<uint8_t>& bytes, uint32_t written, uint32_t lost);
  void trace_sdram_cut(const std::vector<uint8_t>& data, std::shared_ptr<std::vector<uint8_t>> bytes,
                       std::function<void()> then);
  bool fault(const std::string& kind, int* record = nullptr) const;
  Time trace_enable_issued_ = kNever;
  Time trace_enable_answered_ = kNever;
  Time trace_disable_issued_ = kNever;
  Time trace_disable_answered_ = kNever;

  // descriptor reads through the table registers, against the enqueues and dequeues of their queues
  void descriptor_read(int port, uint32_t queue);
  void descriptor_meetings();
  struct DescriptorAccess {
    int port = 0;
    int queue = 0;
    uint64_t cycle = 0;
  };
  std::vector<DescriptorAccess> descriptor_accesses_;
  std::map<int, std::vector<uint64_t>> enqueues_;
  std::map<int, std::vector<uint64_t>> dequeues_;
  std::deque<int> commits_waiting_[kPorts];
  uint32_t table_address_[kPorts] = {};
  uint64_t scheduler_epoch_[kPorts] = {};
  int descriptor_reads_issued_ = 0;
  int descriptor_reads_answered_ = 0;
  uint64_t scheduler_probe_calls_ = 0;

  // first request at the trace store after each SDRAM reset
  bool store_in_reset_ = true;
  bool store_waiting_ = false;
  bool store_taken_ = false;
  bool store_answer_before_ = false;
  uint64_t store_cycle_ = 0;
  Time store_release_ = 0;
  int store_releases_ = 0;
  // release number, cycle and time after the release of the first request
  std::vector<std::tuple<int, uint64_t, Time>> store_first_access_;
  uint64_t store_late_answers_ = 0;
  uint64_t store_requests_ = 0;

  // trace capture near the end of the SDRAM, trace read cuts and the record rate
  void trace_rate_note();
  void force_reset(int domain, Time hold);
  int64_t store_preset_pending_ = -1;
  int64_t trace_base_ = 0;
  // records of the read-back before a cut, and the bytes of the cut read that were real
  int64_t trace_cut_index_ = -1;
  std::vector<uint8_t> trace_cut_partial_;
  bool trace_started_ = false;
  bool trace_readout_started_ = false;
  uint32_t trace_status_after_ = 0;
  bool trace_status_read_ = false;
  bool command_spoiled_ = false;
  bool trace_read_lost_ = false;
  uint32_t forced_resets_ = 0;
  uint32_t forced_requests_ = 0;

  // times at which the reset of each domain was seen asserted at its probe
  static constexpr int kDomains = 14;
  bool reset_low_[kDomains] = {};
  std::vector<Time> reset_asserted_[kDomains];

  // word clock resets forced in a cell write into a transmit FIFO, and the
  // flush of each, which must cut that write
  struct CellWriteTrigger {
    int link = 0;
    int cell = -1;
    bool last = false;
    std::function<void()> action;
  };
  std::vector<CellWriteTrigger> cell_write_triggers_;
  std::map<int, int> cell_in_frame_[kPorts];
  std::vector<std::pair<int, Time>> forced_cuts_;
  void cell_write(int link, uint64_t header);
  void transmit_flush(int link, bool cut);
  void reset_at_cell_write(uint32_t bits, Time hold, const CellWriteTrigger& trigger);
  // Word clock resets placed an exact time after the rise of cell_done of one
  // link, each followed by reads of the link's cell counters. The first entry
  // holds the reads before the first reset. Each reset owns the sequence
  // numbers of the cells written into the transmit FIFO since the reset before.
  struct CellCounts {
    double offset_ns = 0;
    Time edge = 0;
    Time flushed = kNever;
    Time cell_sent = kNever;
    bool read = false;
    bool moved = false;
    uint32_t picked = 0;
    uint32_t lost = 0;
    uint32_t restart = 0;
    uint64_t received = 0;
    std::vector<uint16_t> written;
  };
  struct CellDoneResets {
    int link = 0;
    uint32_t bits = 0;
    Time hold = 0;
    double first_ns = 0;
    double step_ns = 0;
    int count = 0;
    bool armed = false;
    std::vector<CellCounts> counts;
    std::vector<uint16_t> written;
    // sequence numbers that the far end accepted, and those that it counted in gaps
    std::set<uint16_t> accepted;
    std::set<uint16_t> missing;
  };
  std::unique_ptr<CellDoneResets> cell_done_resets_;
  uint64_t picks_seen_[kPorts] = {};
  void reset_after_cell_done(size_t index);
  void read_cell_counts(size_t index, std::function<void()> then);
  void check_cell_done_resets();
  // Every cell that leaves a transmit FIFO against the cells written into it.
  // A flush numbers the cells that it meets in the FIFO, so that a cell that
  // does not arrive can be excused as lost to that flush.
  struct WrittenCell {
    std::array<uint64_t, 9> words{};
    int count = 0;
    int flush = 0;
    Time time = 0;
  };
  struct PayloadCursor {
    const Frame* frame = nullptr;
    size_t offset = 0;
  };
  struct TransmitFifo {
    std::deque<WrittenCell> written;
    bool writing = false;
    bool flushing = false;
    int flushes = 0;
    bool header_held = false;
    bool header_offered = false;
    int staged_flushes = 0;
    struct ReadWord {
      uint64_t data = 0;
      bool first = false;
    };
    std::vector<ReadWord> reading;
    Time read_started = 0;
    bool discarding = false;
    bool clearing = false;
    uint64_t core_samples = 0;
    uint64_t read_samples = 0;
    uint64_t cells = 0;
    uint64_t lost = 0;
    uint64_t cut = 0;
    uint64_t failed = 0;
    uint64_t tied = 0;
    std::map<int, PayloadCursor> frames;
  };
  TransmitFifo transmit_fifos_[kPorts];
  // word clock resets forced through the hold of the side an exact time after a pick of one link
  struct PickResets {
    int link = 0;
    uint32_t bits = 0;
    Time hold = 0;
    Time offset = 0;
    int count = 0;
    int done = 0;
    bool armed = false;
  };
  std::vector<PickResets> pick_resets_;
  void reset_after_pick(size_t index);
  void transmit_cell_left(int link);
  void transmit_payload(int link, const std::array<uint64_t, 9>& words, Time at);
  void transmit_failure(int link, const std::string& message);
  void check_transmit_fifos();
  // frames whose cells a link destroys, chosen as a PHY sends them before it pauses
  std::set<uint64_t> frames_to_lose_;
  std::vector<uint64_t> chosen_frames_;
  int lose_next_[kPorts] = {};
  Time pause_hold_[kPorts] = {};
  void lose_next_frames(int ingress, int count, Time hold);
  // far-end restarts that wait until the far end holds a number of cells, with their clock stop
  std::map<int, std::pair<int, Time>> restart_when_held_;
  void far_end_restart(int link, Time stop);
  int trace_reads_done_ = 0;
  uint64_t controller_actives_ = 0;
  uint64_t controller_refreshes_ = 0;
  bool commit_dropped_ = false;

  // host reads of a descriptor in the cycle of the bypass, counted from the picks
  // and from the bypass register itself
  std::vector<std::pair<int, uint64_t>> host_bypasses_;
  void descriptor_read_until_bypass(int port, uint32_t queue, int left, int attempts, Time interval);
  int bypass_meetings() const;

  // committed buckets, calendar rewrites and class rates
  struct BucketCommand {
    int port = 0;
    uint32_t index = 0;
    int command = 0;
    uint64_t k = 0;
  };
  std::vector<BucketCommand> bucket_commands_;
  bool committed_event(Time at, const std::vector<std::string>& words);
  void register_write(uint16_t address, uint32_t data);
  void table_access(int port, uint32_t address, int command, const std::array<uint32_t, 3>* data);
  void calendar_write(int port, int position, uint16_t entry);
  void calendar_restore(int port);
  std::set<int> calendar_written_[kPorts];
  const BucketCommand* last_bucket_command(int port, uint32_t index, int command) const;
  struct CommittedWrites {
    int port = 0;
    int class_id = 0;
    std::array<uint32_t, 3> word{};
    int wanted = 0;
    Time interval = 0;
    Time start = 0;
    int writes = 0;
    int met = 0;
  };
  void committed_write_until_pick(std::shared_ptr<CommittedWrites> series);
  int committed_meetings() const;
  void committed_read_refill(int port, int class_id, int refills, int count, Time interval);
  void class_level_reads(bool after_reset, std::function<void()> then);
  void first_class_read(std::function<void()> then, int attempts);
  bool committed_case() const;
  double class_rate_mbps(int link, int class_id, Time start, Time end, uint64_t& cells) const;
  int least_backlogged_queues(int port, int class_id, Time start, Time end) const;
  void check_committed();
  bool class_reads_after_reset_ = false;
  bool waiting_class_read_ = false;
  int64_t first_class_read_cycle_ = -1;
  uint64_t committed_read_back_ = 0;
  int committed_refill_reads_expected_ = 0;
  int committed_refill_reads_checked_ = 0;
  uint64_t trace_read_back_ = 0;

  // transfers offered in the first cycle after a reset release
  struct FirstCycle {
    int domain = 0;
    bool armed = false;
    bool offered = false;
    bool done = false;
    uint64_t cycle = 0;
    bool idle = false;
    int64_t offered_cycle = -1;
    int64_t taken_cycle = -1;
    uint16_t address = 0;
    bool error = false;
    uint32_t answer = 0;
    Time release = 0;
    // link or MAC driven, word reads, end of cell or decision, and the PAUSE frame on the pins
    int port = 0;
    bool held = false;
    std::vector<int64_t> reads;
    int64_t end_cycle = -1;
    std::vector<uint8_t> frame;
  };
  std::map<int, FirstCycle> first_cycle_;
  void arm_first_cycle(uint32_t bits);
  void check_first_cycles();
  int first_cycle_errors_[kPorts] = {};
  // pause time of a request forced at a MAC, whose frames the transmit checks take as driven
  uint16_t forced_pause_quanta_[kPorts] = {};

  // host mode
  HostOptions host_options_;
  bool host_mode() const { return !host_options_.socket_path.empty(); }
  std::unique_ptr<HostSession> session_;
  std::unique_ptr<BridgeFollower> follower_;
  bool serving_ = false;
  bool traffic_started_ = false;
  std::vector<uint8_t> host_received_;
  size_t host_received_offset_ = 0;
  uint64_t host_answer_bytes_ = 0;
  uint64_t framed_answer_bytes_ = 0;
  Time last_answer_byte_ = 0;
  char active_op_ = 0;
  uint32_t active_max_ = 0;
  Time active_deadline_ = kNever;
  uint64_t host_bytes_sent_ = 0;
  int cut_answers_ = 0;
  uint32_t host_reset_bits_ = 0;
  Time host_reset_start_[32] = {};
  std::deque<std::pair<uint32_t, uint32_t>> host_reset_pending_;
  bool capture_enabled_ = false;
  bool host_preset_done_ = false;
  int model_traces_written_ = 0;
  uint64_t enable_cycle_ = 0;
  uint64_t disable_cycle_ = 0;
  void open_session();
  void serve_session();
  bool session_waiting() const;
  void finish_request();
  void host_event(const std::string& text, std::string& answer);
  void host_start_traffic();
  void host_end();
  void wait_bridge_quiet(Time since);
  void host_answer_byte(uint8_t value);
  void answer_mismatch(int answer, int request);
  bool txe_pulses_seen_ = false;
  int pulse_mismatches_ = 0;
  void followed_request(const FollowedRequest& request);
  void followed_answer(const FollowedRequest& request, int status);
  void write_model_trace();
  void host_notes();

  Time now_ = 0;
  Time traffic_start_ = 0;
  Time traffic_end_ = kNever;
  Time slow_patience_ = 30 * kMicrosecond;
  std::vector<std::unique_ptr<RgmiiPhy>> phys_;
  std::vector<std::unique_ptr<LinkReceiver>> receivers_;
  std::vector<std::unique_ptr<CreditSender>> senders_;
  std::unique_ptr<UsbHost> host_;
  std::multimap<Time, std::function<void(Time)>> events_;
  std::deque<std::unique_ptr<Frame>> frames_;
  std::map<uint64_t, Frame*> frame_by_id_;
  std::vector<Excuse> excuses_;
  std::vector<Window> halts_[kPorts];
  struct Reassembly {
    std::vector<uint8_t> bytes;
    std::vector<int> error_offsets;
    int cells = 0;
    int ingress = -1;
    bool damaged = false;
    bool cut = false;
    bool lost = false;
    Time started = 0;
  };
  std::map<int, Reassembly> partial_[kPorts];
  bool word_reset_cut_[kPorts] = {};
  std::set<int> framed_since_reset_[kPorts];
  std::map<std::pair<int, int>, uint64_t> last_delivered_;
  std::vector<std::pair<Time, int>> link_cells_[kPorts];
  std::map<int, std::vector<std::pair<Time, int>>> departures_;
  uint64_t pending_gap_[kPorts] = {};
  bool flush_unseen_[kPorts] = {};
  Time last_loss_[kPorts] = {};
  std::set<int> lost_heads_[kPorts];
  uint64_t lost_frames_[kPorts] = {};
  std::vector<std::pair<int, int>> held_at_restart_;
  std::vector<std::string> failures_;
  std::vector<std::string> notes_;
  std::map<uint32_t, uint32_t> registers_;
  bool finished_ = false;
  bool core_reset_seen_ = false;
  int reconfigurations_ = 0;
  bool word_reset_seen_ = false;
  bool rx_reset_seen_[kPorts] = {};
  int error_cells_seen_ = 0;
  unsigned last_link_clk_ = 0;
  uint64_t next_frame_id_ = 1;
};

}  // namespace tb
