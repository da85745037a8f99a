#include <fstream>
#include <set>
#include <sstream>

#include "testbench.h"

namespace tb {

std::string hex(uint64_t value) {
  std::ostringstream text;
  text << "0x" << std::hex << value;
  return text.str();
}

namespace {

bool parse_number(const std::string& text, double& value) {
  try {
    size_t used = 0;
    if (text.rfind("0x", 0) == 0) value = double(std::stoull(text, &used, 16));
    else value = std::stod(text, &used);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

bool parse_phy(const std::vector<std::string>& words, TrafficProfile& profile, std::string& error) {
  profile.enabled = true;
  size_t i = 2;
  auto number = [&](double& value) {
    if (i >= words.size() || !parse_number(words[i], value)) {
      error = "missing or bad number after " + words[i - 1];
      return false;
    }
    ++i;
    return true;
  };
  while (i < words.size()) {
    const std::string key = words[i++];
    double a = 0;
    double b = 0;
    if (key == "sizes") {
      profile.sizes.clear();
      while (i < words.size() && parse_number(words[i], a)) {
        profile.sizes.push_back(int(a));
        ++i;
      }
      if (profile.sizes.empty()) {
        error = "sizes needs at least one size";
        return false;
      }
    } else if (key == "in_order") {
      profile.sizes_in_order = true;
    } else if (key == "range") {
      if (!number(a) || !number(b)) return false;
      profile.min_size = int(a);
      profile.max_size = int(b);
    } else if (key == "load") {
      if (!number(a)) return false;
      profile.load = a;
    } else if (key == "fcs_error_every") {
      if (!number(a)) return false;
      profile.fcs_error_every = int(a);
    } else if (key == "rx_error_every") {
      if (!number(a)) return false;
      profile.rx_error_every = int(a);
    } else if (key == "runt_every") {
      if (!number(a)) return false;
      profile.runt_every = int(a);
    } else if (key == "oversize_every") {
      if (!number(a)) return false;
      profile.oversize_every = int(a);
    } else if (key == "untagged") {
      profile.tagged = false;
    } else if (key == "pcp") {
      if (!number(a) || !number(b)) return false;
      profile.pcp_first = int(a);
      profile.pcp_count = int(b);
    } else if (key == "train") {
      if (!number(a) || !number(b)) return false;
      profile.train_frames = int(a);
      profile.train_period_us = b;
      if (i < words.size() && parse_number(words[i], a)) {
        profile.train_offset_us = a;
        ++i;
      }
      if (profile.train_frames < 1 || profile.train_period_us <= 0) {
        error = "a train needs at least one frame and a period";
        return false;
      }
    } else if (key == "preamble") {
      profile.preambles.clear();
      while (i < words.size() && parse_number(words[i], a)) {
        if (a < 0 || a > 7 || a != int(a)) {
          error = "a preamble has 0 to 7 bytes ahead of the SFD";
          return false;
        }
        profile.preambles.push_back(int(a));
        ++i;
      }
      if (profile.preambles.empty()) {
        error = "preamble needs at least one length";
        return false;
      }
    } else if (key == "forged_every") {
      if (!number(a)) return false;
      profile.forged_every = int(a);
    } else if (key == "dests") {
      profile.dests.clear();
      while (i < words.size() && parse_number(words[i], a)) {
        profile.dests.push_back(int(a) & 127);
        ++i;
      }
    } else {
      error = "unknown phy setting " + key;
      return false;
    }
  }
  return true;
}

// committed <p> <class> <Mb/s> <bytes|least> [slots <n> <entry>] [frames <a> <b>] [full]
bool parse_committed(const std::vector<std::string>& words, CaseDefinition& definition, std::string& error) {
  CommittedBucketSetting setting;
  double value = 0;
  setting.port = std::stoi(words[1]);
  setting.class_id = std::stoi(words[2]);
  setting.rate_mbps = std::stod(words[3]);
  if (words[4] == "least") {
    setting.least_burst = true;
  } else if (parse_number(words[4], value) && value >= 1) {
    setting.burst = int64_t(value);
  } else {
    error = "a burst in bytes or 'least' expected";
    return false;
  }
  for (size_t i = 5; i < words.size();) {
    double a = 0;
    double b = 0;
    if (words[i] == "slots" && i + 2 < words.size() && parse_number(words[i + 1], a) && parse_number(words[i + 2], b) &&
        a >= 1 && b >= 0 && b < 2048) {
      setting.slots = int(a);
      setting.first_slot = int(b);
      i += 3;
    } else if (words[i] == "frames" && i + 2 < words.size() && parse_number(words[i + 1], a) &&
               parse_number(words[i + 2], b) && a >= 64 && b >= a && b <= 1522) {
      setting.smallest_frame = int(a);
      setting.largest_frame = int(b);
      i += 3;
    } else if (words[i] == "full") {
      setting.full = true;
      ++i;
    } else {
      error = "unknown or incomplete setting '" + words[i] + "'";
      return false;
    }
  }
  definition.committed.push_back(setting);
  return true;
}

}  // namespace

bool load_case(const std::string& path, CaseDefinition& definition, std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  for (int d = 0; d < 128; ++d) definition.dest_port[d] = d % 4;
  for (int p = 0; p < 8; ++p) definition.pcp_class[p] = p;
  definition.pair_limit.fill(-1);

  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    ++line_number;
    line = line.substr(0, line.find('#'));
    std::istringstream stream(line);
    std::vector<std::string> words;
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.empty()) continue;

    std::vector<double> numbers;
    for (size_t i = 1; i < words.size(); ++i) {
      double value = 0;
      numbers.push_back(parse_number(words[i], value) ? value : -1e300);
    }
    auto need = [&](size_t count) {
      for (size_t i = 0; i < count; ++i)
        if (i >= numbers.size() || numbers[i] == -1e300) return false;
      return true;
    };
    auto index = [&](double value, int limit) { return value >= 0 && value < limit; };

    const std::string& key = words[0];
    bool ok = true;
    if (load_board_line(words, definition.board, ok, error)) {
    } else if (key == "name" && words.size() == 2) {
      definition.name = words[1];
    } else if (key == "seed" && need(1)) {
      definition.seed = uint64_t(numbers[0]);
    } else if (key == "traffic_us" && need(1)) {
      definition.traffic_us = numbers[0];
    } else if (key == "drain_us" && need(1)) {
      definition.drain_us = numbers[0];
    } else if (key == "phy" && need(1) && index(numbers[0], kPorts)) {
      ok = parse_phy(words, definition.traffic[int(numbers[0])], error);
    } else if (key == "phy_ppm" && need(2) && index(numbers[0], kPorts)) {
      definition.phy_ppm[int(numbers[0])] = numbers[1];
    } else if (key == "credit_ppm" && need(2) && index(numbers[0], kPorts)) {
      definition.credit_ppm[int(numbers[0])] = numbers[1];
    } else if (key == "depth" && need(2) && index(numbers[0], kPorts)) {
      definition.depth[int(numbers[0])] = int(numbers[1]);
    } else if (key == "free_rate" && need(2) && index(numbers[0], kPorts)) {
      definition.free_rate[int(numbers[0])] = numbers[1];
    } else if (key == "queue_rate" && need(2) && index(numbers[0], kPorts)) {
      definition.queue_rate[int(numbers[0])] = numbers[1];
    } else if (key == "port_rate" && need(2) && index(numbers[0], kPorts)) {
      definition.port_rate[int(numbers[0])] = numbers[1];
    } else if (key == "pair_limit" && need(3) && index(numbers[0], kPorts) &&
               index(numbers[1], kPorts)) {
      definition.pair_limit[int(numbers[0]) * kPorts + int(numbers[1])] = int(numbers[2]);
    } else if (key == "dest_port" && need(2) && index(numbers[0], 128) && index(numbers[1], kPorts)) {
      definition.dest_port[int(numbers[0])] = int(numbers[1]);
    } else if (key == "pcp_class" && need(2) && index(numbers[0], 8) && index(numbers[1], 8)) {
      definition.pcp_class[int(numbers[0])] = int(numbers[1]);
    } else if (key == "default" && need(3) && index(numbers[0], kPorts) && index(numbers[1], 8) &&
               index(numbers[2], 128)) {
      definition.default_class[int(numbers[0])] = int(numbers[1]);
      definition.default_dest[int(numbers[0])] = int(numbers[2]);
    } else if (key == "skew" && need(5) && index(numbers[0], kPorts)) {
      for (int lane = 0; lane < kLanes; ++lane) {
        if (numbers[lane + 1] < 0 || numbers[lane + 1] > 1600) ok = false;
        definition.skew[int(numbers[0])][lane] = numbers[lane + 1];
      }
      if (!ok) error = "lane skew must lie between 0 and 1,600 ps";
    } else if (key == "queue" && need(5) && index(numbers[0], kPorts) && index(numbers[1], 8) &&
               index(numbers[2], 128)) {
      QueueSetting queue;
      queue.port = int(numbers[0]);
      queue.queue = int(numbers[1]) * 128 + int(numbers[2]);
      queue.rate_mbps = numbers[3];
      queue.burst = int64_t(numbers[4]);
      if (words.size() == 9 && words[6] == "slots" && numbers[6] >= 1 && index(numbers[7], 1280)) {
        queue.slots = int(numbers[6]);
        queue.first_slot = int(numbers[7]);
      } else if (words.size() != 6) {
        ok = false;
        error = "a queue line ends with its burst or with slots <count> <first entry>";
      }
      definition.queues.push_back(queue);
    } else if (key == "committed" && need(3) && index(numbers[0], kPorts) && index(numbers[1], 8) &&
               words.size() >= 5) {
      ok = parse_committed(words, definition, error);
    } else if (key == "calendar" && words.size() == 3 && need(2) && index(numbers[0], kPorts) && numbers[1] >= 2 &&
               numbers[1] <= 2048) {
      definition.calendar_length[size_t(numbers[0])] = int(numbers[1]);
    } else if (key == "fault" && words.size() == 2 && words[1] == "committed_tier") {
      definition.committed_tier_fault = true;
    } else if (key == "queue_limit" && words.size() == 2 && need(1) && numbers[0] >= 1 && numbers[0] <= 2047) {
      definition.queue_limit = int(numbers[0]);
    } else if (key == "edge_stop_ignored" && words.size() == 1) {
      definition.edge_stop_ignored = true;
    } else if (key == "usb_pins_on_change" && words.size() == 1) {
      definition.usb_pins_on_change = true;
    } else if (key == "cap_at_burst" && words.size() == 1) {
      definition.cap_at_burst = true;
    } else if (key == "far_end_depth" && need(2) && index(numbers[0], kPorts) && numbers[1] >= 1) {
      definition.far_end_depth[int(numbers[0])] = int(numbers[1]);
    } else if (key == "far_end_ignores_gaps" && need(1) && index(numbers[0], kPorts)) {
      definition.far_end_counts_gaps[int(numbers[0])] = false;
    } else if (key == "trace" && words.size() == 2 && words[1] == "wrap") {
      definition.trace_wrap = true;
    } else if (key == "trace" && words.size() == 3 && words[1] == "start" && numbers[1] >= 0 &&
               numbers[1] < 4294967296.0) {
      definition.trace_start = int64_t(numbers[1]);
    } else if (key == "trace" && words.size() == 3 && words[1] == "cut" && (words[2] == "usb" || words[2] == "sdram")) {
      definition.trace_cut = words[2];
    } else if (key == "trace" && words.size() >= 2 && words.size() <= 3 && words[1] == "capture") {
      definition.trace_capture = true;
      if (words.size() == 3) {
        if (numbers[1] < 1 || numbers[1] > 65535) {
          ok = false;
          error = "a trace read carries 1 to 65,535 records";
        } else {
          definition.trace_records_per_read = int(numbers[1]);
        }
      }
    } else if (key == "usb" && words.size() == 3 && words[1] == "stall" && (words[2] == "on" || words[2] == "off")) {
      definition.usb.stall = words[2] == "on";
    } else if (key == "usb" && words.size() == 4 && words[1] == "txe_pulse" && numbers[1] >= 0 && numbers[2] >= 0) {
      definition.usb.txe_registers = numbers[1];
      definition.usb.txe_trace = numbers[2];
    } else if (key == "usb" && words.size() == 3 && words[1] == "rxf_pulse" && numbers[1] >= 1) {
      definition.usb.rxf = numbers[1];
    } else if (key == "usb" && words.size() == 3 && words[1] == "checked_trace" && numbers[1] >= 0 &&
               numbers[1] <= 65535) {
      definition.usb.checked_trace = true;
      definition.usb.full_rate_records = int(numbers[1]);
    } else if (key == "usb" && words.size() == 2 && words[1] == "count_requests") {
      definition.usb.count_requests = true;
    } else if (key == "fault" && words.size() >= 2) {
      static const std::set<std::string> with_record = {"drop", "corrupt", "duplicate", "usb_swap", "usb_no_status",
                                                        "usb_marked", "usb_repeat_swap", "cells_picked",
                                                        "transmit_header_twice", "transmit_bit_flip"};
      static const std::set<std::string> alone = {"written", "lost", "refused_requests_valid", "store_answer_late",
                                                  "sdram_status", "core_probe_silent", "scheduler_probe_silent",
                                                  "commit_unseen", "answer_command", "error_status",
                                                  "trace_read_unsent", "sdram_never_ready", "bypass", "first_cycle_late",
                                                  "first_cycle_cut", "cell_write_late", "usb_full_rate_gap",
                                                  "usb_answer_late", "usb_core_write_twice",
                                                  "usb_store_read_unseen"};
      if (with_record.count(words[1]) && words.size() == 3 && numbers[1] >= 0) {
        definition.faults.push_back({words[1], int(numbers[1])});
      } else if (alone.count(words[1]) && words.size() == 2) {
        definition.faults.push_back({words[1], -1});
      } else {
        ok = false;
        error = "unknown fault";
      }
    } else if (key == "host_traffic_us" && words.size() == 2 && need(1) && numbers[0] >= 0) {
      definition.host_traffic_us = numbers[0];
    } else if (key == "host_trace_start" && words.size() == 2 && need(1) && numbers[0] >= 0 &&
               numbers[0] < 4294967296.0) {
      definition.host_trace_start = int64_t(numbers[0]);
    } else if (key == "host_fault" && words.size() == 3 && words[1] == "spoil_answer" && numbers[1] >= 0) {
      definition.host_faults.push_back({words[1], int(numbers[1])});
    } else if (key == "event" && need(1) && words.size() >= 3) {
      definition.events.push_back(words);
    } else if (key == "expect" && words.size() >= 2) {
      Expectations& expect = definition.expect;
      const std::string& what = words[1];
      std::vector<double> values(numbers.begin() + 1, numbers.end());
      auto have = [&](size_t count) {
        for (size_t i = 0; i < count; ++i)
          if (i >= values.size() || values[i] == -1e300) return false;
        return true;
      };
      if (what == "lane_failure" && have(1)) {
        expect.lane_failure = true;
        expect.lane_failure_link = int(values[0]);
      } else if (what == "counted_drops") {
        expect.counted_drops = true;
      } else if ((what == "rate" || what == "link_rate") && have(4)) {
        Expectations::Rate rate;
        rate.port = int(values[0]);
        rate.start_us = values[1];
        rate.end_us = values[2];
        rate.minimum = values[3];
        rate.link_rate = what == "link_rate";
        expect.rates.push_back(rate);
      } else if (what == "offered_rate" && have(4)) {
        Expectations::Rate rate;
        rate.port = int(values[0]);
        rate.start_us = values[1];
        rate.end_us = values[2];
        rate.tolerance = values[3];
        rate.offered = true;
        expect.rates.push_back(rate);
      } else if (what == "register" && have(2)) {
        expect.registers.push_back({uint16_t(values[0]), uint32_t(values[1])});
      } else if (what == "ecc_double_cells" && have(1)) {
        expect.ecc_double = int(values[0]);
      } else if (what == "cut_cell_writes" && have(1)) {
        expect.cut_cell_writes = int(values[0]);
      } else if (what == "staged_flushes" && have(2) && values[0] >= 0 && values[0] < kPorts && words.size() == 4) {
        expect.staged_flushes[int(values[0])] = int(values[1]);
      } else if (what == "earlier_epoch_cells" && have(2) && values[0] >= 0 && values[0] < kPorts) {
        expect.earlier_epoch_link = int(values[0]);
        expect.earlier_epoch_cells = int(values[1]);
      } else if (what == "held_at_restart" && have(1)) {
        expect.held_at_restart = int(values[0]);
      } else if (what == "descriptor_bypass" && have(1)) {
        expect.descriptor_bypass_meets = int(values[0]);
      } else if (what == "aligned_starts" && have(2) && values[0] >= 0 && values[0] < kPorts) {
        expect.aligned_starts[int(values[0])] = int(values[1]);
      } else if (what == "descriptor_meetings" && have(2)) {
        expect.descriptor_enqueue_meets = int(values[0]);
        expect.descriptor_dequeue_meets = int(values[1]);
      } else if ((what == "committed_rate" || what == "class_rate") && have(6) && values[0] >= 0 &&
                 values[0] < kPorts && values[1] >= 0 && values[1] < 8 && words.size() == 8) {
        Expectations::ClassRate rate;
        rate.port = int(values[0]);
        rate.class_id = int(values[1]);
        rate.start_us = values[2];
        rate.end_us = values[3];
        rate.low = values[4];
        rate.high = values[5];
        rate.committed = what == "committed_rate";
        expect.class_rates.push_back(rate);
      } else if (what == "class_backlog" && have(4) && values[0] >= 0 && values[0] < kPorts && values[1] >= 0 &&
                 values[1] < 8 && (words.size() == 6 || (words.size() == 7 && have(5)))) {
        Expectations::ClassBacklog backlog;
        backlog.port = int(values[0]);
        backlog.class_id = int(values[1]);
        backlog.start_us = values[2];
        backlog.end_us = values[3];
        if (words.size() == 7) backlog.queues = int(values[4]);
        expect.class_backlogs.push_back(backlog);
      } else if (what == "committed_picks" && have(3) && values[0] >= 0 && values[0] < kPorts && values[1] >= 0 &&
                 values[1] < 8 && (words.size() == 5 || (words.size() == 6 && have(4)) ||
                                   (words.size() == 8 && have(6)))) {
        Expectations::CommittedPicks picks;
        picks.port = int(values[0]);
        picks.class_id = int(values[1]);
        picks.least = int64_t(values[2]);
        if (words.size() >= 6) picks.most = int64_t(values[3]);
        if (words.size() == 8) {
          picks.start_us = values[4];
          picks.end_us = values[5];
        }
        expect.committed_picks.push_back(picks);
      } else if (what == "usb_txe_hits" && have(1) && words.size() == 3) {
        definition.usb.least_txe_hits = int(values[0]);
      } else if (what == "usb_rxf_hits" && have(1) && words.size() == 3) {
        definition.usb.least_rxf_hits = int(values[0]);
      } else if (what == "usb_trace_records" && have(1) && words.size() == 3) {
        definition.usb.least_checked_records = int(values[0]);
      } else if (what == "committed_meetings" && have(1) && words.size() == 3) {
        expect.committed_write_meetings = int(values[0]);
      } else if (what == "host_cut_requests" && have(1) && words.size() == 3) {
        expect.host_cut_requests = int(values[0]);
      } else if (what == "host_cut_answers" && have(1) && words.size() == 3) {
        expect.host_cut_answers = int(values[0]);
      } else if (what == "failure" && words.size() >= 3) {
        std::string text = words[2];
        for (size_t w = 3; w < words.size(); ++w) text += " " + words[w];
        expect.failures.push_back(text);
      } else {
        ok = false;
        error = "bad expectation";
      }
    } else {
      ok = false;
    }
    if (!ok) {
      error = path + ":" + std::to_string(line_number) + ": cannot read '" + line + "'" +
              (error.empty() ? "" : " (" + error + ")");
      return false;
    }
  }
  if ((definition.trace_wrap || definition.trace_start >= 0 || !definition.trace_cut.empty()) &&
      !definition.trace_capture) {
    error = path + ": trace wrap, start and cut need trace capture";
    return false;
  }
  if (definition.usb.checked_trace && !definition.trace_capture) {
    error = path + ": a checked trace read needs trace capture";
    return false;
  }
  if (definition.name.empty()) {
    error = path + ": no name";
    return false;
  }
  for (const auto& fault : definition.faults)
    if (!definition.trace_capture && fault.first != "store_answer_late" && fault.first != "sdram_status" &&
        fault.first != "scheduler_probe_silent" && fault.first != "commit_unseen" && fault.first != "bypass" &&
        fault.first.rfind("first_cycle_", 0) != 0 && fault.first != "cell_write_late" && fault.first != "cells_picked" &&
        fault.first.rfind("transmit_", 0) != 0 &&
        fault.first.rfind("usb_", 0) != 0) {
      error = path + ": fault " + fault.first + " needs trace capture";
      return false;
    }
  return true;
}

}  // namespace tb
