#include <algorithm>
#include <cmath>
#include <map>
#include <set>
#include <stdexcept>

#include "config.h"
#include "testbench.h"

namespace tb {
namespace {

namespace config = shaper::config;

// burst with room for a few whole frames above the minimum of two increments and a cell
config::Bucket bucket(int64_t rate_kbps, int visits_per_round, int length = config::kDefaultCalLength) {
  config::Bucket result;
  result.configured = true;
  result.rate_kbps = rate_kbps;
  int64_t increment = rate_kbps * 64 * length / config::kDefaultCalLength / 10000 / visits_per_round;
  result.burst = 2 * increment + 256 + 3072;
  return result;
}

int free_entry(const std::vector<uint16_t>& entries, int wanted) {
  int length = int(entries.size());
  for (int step = 0; step < length; ++step) {
    int entry = (wanted + step) % length;
    if (entries[entry] == config::kCalEmpty) return entry;
  }
  throw std::runtime_error("the calendar has no free entry");
}

// n slots at first + floor(j L / n), which the library takes as evenly placed
void place(std::vector<uint16_t>& entries, uint16_t code, int slots, int first, const std::string& what) {
  int length = int(entries.size());
  for (int j = 0; j < slots; ++j) {
    int entry = int((first + int64_t(j) * length / slots) % length);
    if (entries[size_t(entry)] != config::kCalEmpty)
      throw std::runtime_error("calendar entry " + std::to_string(entry) + " for " + what + " is given twice");
    entries[size_t(entry)] = code;
  }
}

// A port whose case places queue or committed slots, or gives a table length,
// gets its own table. Every class and the port take one slot each, which holds
// the highest supported rate. Queues take the slots that the case gives them,
// and on a port with committed buckets or a length of its own every other
// reachable queue takes one slot at a free entry.
void place_slots(const CaseDefinition& definition, int p, config::PortConfig& port) {
  std::map<int, const QueueSetting*> placed;
  for (const QueueSetting& setting : definition.queues)
    if (setting.port == p && setting.slots > 0) placed[setting.queue] = &setting;
  bool committed = std::any_of(definition.committed.begin(), definition.committed.end(),
                               [p](const CommittedBucketSetting& setting) { return setting.port == p; });
  bool own_length = definition.calendar_length[size_t(p)] > 0;
  if (placed.empty() && !committed && !own_length) return;

  config::Calendar& calendar = port.calendar;
  calendar.use_default = false;
  calendar.length = own_length ? definition.calendar_length[size_t(p)] : config::kDefaultCalLength;
  calendar.entries.assign(size_t(calendar.length), config::kCalEmpty);
  int length = calendar.length;
  for (const auto& [queue, setting] : placed)
    place(calendar.entries, uint16_t(queue), setting->slots, setting->first_slot, "queue " + std::to_string(queue));
  for (const CommittedBucketSetting& setting : definition.committed) {
    if (setting.port != p) continue;
    int first = setting.first_slot >= 0 ? setting.first_slot : free_entry(calendar.entries, 200 * length / 1280);
    place(calendar.entries, uint16_t(config::kCalCommittedBase + setting.class_id), setting.slots, first,
          "committed bucket " + std::to_string(setting.class_id));
  }
  if (placed.empty() || committed || own_length)
    for (const auto& entry : port.queues)
      if (!placed.count(entry.first)) calendar.entries[size_t(free_entry(calendar.entries, 0))] = uint16_t(entry.first);
  for (const auto& entry : port.queues)
    if (!placed.count(entry.first) && std::find(calendar.entries.begin(), calendar.entries.end(), entry.first) ==
                                          calendar.entries.end())
      throw std::runtime_error("queue " + config::queue_name(p, entry.first) +
                               " has no slot in the calendar of its port");

  port.port = bucket(config::kMaxRateKbps, 1, length);
  calendar.entries[size_t(free_entry(calendar.entries, 40 * length / 1280))] = config::kCalPort;
  for (int c = 0; c < config::kClasses; ++c) {
    port.classes[size_t(c)] = bucket(config::kMaxRateKbps, 1, length);
    calendar.entries[size_t(free_entry(calendar.entries, (120 + 160 * c) * length / 1280))] =
        uint16_t(config::kCalClassBase + c);
  }
}

// every queue that a PHY can reach gets the case's fraction of the link rate, and
// class and port buckets run at the highest supported rate, so the queues and the
// link set the pace
config::Config case_config(const CaseDefinition& definition) {
  config::Config settings;
  settings.name = definition.name;
  settings.pcp_class = definition.pcp_class;
  settings.default_class = definition.default_class;
  settings.default_dest = definition.default_dest;
  for (int d = 0; d < 128; ++d) settings.dest_port[d] = definition.dest_port[d];
  for (int i = 0; i < kPorts; ++i)
    for (int f = 0; f < kPorts; ++f) settings.pair_limit[i][f] = definition.pair_limit[i * kPorts + f];

  std::set<int> queues[kPorts];
  for (int i = 0; i < kPorts; ++i) {
    const TrafficProfile& profile = definition.traffic[i];
    if (!profile.enabled) continue;
    if (!profile.tagged) {
      int dest = definition.default_dest[i];
      queues[definition.dest_port[dest]].insert(definition.default_class[i] * 128 + dest);
      continue;
    }
    std::vector<int> dests = profile.dests;
    if (dests.empty())
      for (int d = 0; d < 128; ++d) dests.push_back(d);
    for (int pcp = profile.pcp_first; pcp < profile.pcp_first + profile.pcp_count; ++pcp)
      for (int dest : dests) queues[definition.dest_port[dest]].insert(definition.pcp_class[pcp & 7] * 128 + dest);
  }

  for (int p = 0; p < kPorts; ++p) {
    config::PortConfig& port = settings.ports[p];
    port.enable = true;
    port.credit_depth = definition.depth[p];
    port.port = bucket(config::kMaxRateKbps, 128);
    for (config::Bucket& class_bucket : port.classes) class_bucket = bucket(config::kMaxRateKbps, 16);
    int64_t rate = std::min<int64_t>(config::kMaxRateKbps,
                                     int64_t(definition.queue_rate[p] * kLinkCellRate * 64 * 8 / 1000));
    for (int queue : queues[p]) port.queues[queue] = bucket(rate, 1);
  }

  if (definition.queue_limit > 0)
    for (config::PortConfig& port : settings.ports)
      for (auto& entry : port.queues) entry.second.limit = definition.queue_limit;
  for (const QueueSetting& setting : definition.queues) {
    config::Bucket& queue = settings.ports[setting.port].queues[setting.queue];
    queue.configured = true;
    queue.rate_kbps = std::llround(setting.rate_mbps * 1000);
    queue.burst = setting.burst;
  }
  for (int p = 0; p < kPorts; ++p) place_slots(definition, p, settings.ports[p]);

  // a port rate below the highest supported one, as a fraction of the link's payload rate
  for (int p = 0; p < kPorts; ++p) {
    config::PortConfig& port = settings.ports[p];
    int64_t rate = int64_t(definition.port_rate[p] * kLinkCellRate * 64 * 8 / 1000);
    if (rate < config::kMaxRateKbps)
      port.port = bucket(rate, port.calendar.use_default ? 128 : 1, port.calendar.length);
  }
  for (const CommittedBucketSetting& setting : definition.committed) {
    config::CommittedBucket& committed = settings.ports[setting.port].committed[size_t(setting.class_id)];
    committed.configured = true;
    committed.rate_kbps = std::llround(setting.rate_mbps * 1000);
    committed.burst = setting.burst;
    committed.smallest_frame = setting.smallest_frame;
    committed.largest_frame = setting.largest_frame;
    committed.full = setting.full;
  }

  // The least burst of a class depends on the caps of the classes above it only,
  // so the library's figure is taken from class 7 downward.
  for (int c = config::kClasses - 1; c >= 0; --c)
    for (const CommittedBucketSetting& setting : definition.committed) {
      if (setting.class_id != c || !setting.least_burst) continue;
      config::CommittedBucket& committed = settings.ports[setting.port].committed[size_t(c)];
      committed.burst = 1;
      config::Settings computed = config::compute(settings);
      committed.burst = std::max<int64_t>(1, computed.ports[setting.port].committed[size_t(c)].least_burst);
    }
  return settings;
}

}  // namespace

std::vector<std::pair<uint16_t, uint32_t>> configuration_writes(const CaseDefinition& definition) {
  config::Config settings = case_config(definition);
  std::vector<std::string> problems = config::validate(settings);
  if (!problems.empty()) throw std::runtime_error("configuration rejected: " + problems.front());

  // a cap at the burst itself is the fault that the burst bound must catch
  config::CapRule rule = definition.cap_at_burst ? config::CapRule::burst : config::CapRule::specification;
  config::Settings computed = config::compute(settings, rule);

  // The schedulers clear every calendar entry while they initialize, so only the
  // entries that name a bucket are written. A whole table would take thousands of
  // requests through the USB bridge.
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  bool in_calendar_write = false;
  for (const config::RegisterWrite& write : config::register_writes(settings, computed)) {
    int offset = write.address >= 0x1000 ? write.address & 0xFF : -1;
    if (offset == 0xC0 && (write.data >> 12 & 3) == 2) in_calendar_write = true;
    if (in_calendar_write) {
      if (offset == 0xD0) in_calendar_write = false;
      continue;
    }
    if (offset == 0x24) {
      int p = (write.address - 0x1000) >> 8;
      const std::vector<uint16_t>& table = computed.ports[p].table;
      for (size_t entry = 0; entry < table.size(); ++entry) {
        if (table[entry] == config::kCalEmpty) continue;
        writes.push_back({uint16_t(write.address - 0x24 + 0xC0), uint32_t(2u << 12 | entry)});
        writes.push_back({uint16_t(write.address - 0x24 + 0xC4), table[entry]});
        writes.push_back({uint16_t(write.address - 0x24 + 0xD0), 2});
      }
    }
    writes.push_back({write.address, write.data});
  }
  for (int i = 0; i < kPorts; ++i) {
    const PauseSetting& pause = definition.board.pause[i];
    // a stand-in transmitter replaces the MAC of its port
    if (!pause.enabled || definition.board.rgmii_stand_in[size_t(i)]) continue;
    writes.push_back({uint16_t(0x0304 + 16 * i), uint32_t(pause.quanta)});
    writes.push_back({uint16_t(0x0300 + 16 * i), uint32_t(pause.threshold) << 16 | 1});
  }
  return writes;
}

std::map<int, CommittedBound> committed_bounds(const CaseDefinition& definition) {
  config::Config settings = case_config(definition);
  config::Settings computed = config::compute(settings);
  std::map<int, CommittedBound> bounds;
  for (int p = 0; p < kPorts; ++p)
    for (int c = 0; c < config::kClasses; ++c) {
      const config::CommittedBucket& bucket = settings.ports[p].committed[size_t(c)];
      if (!bucket.configured) continue;
      const config::CommittedSetting& setting = computed.ports[p].committed[size_t(c)];
      CommittedBound bound;
      bound.configured = true;
      bound.rate_kbps = bucket.rate_kbps;
      bound.burst = bucket.burst;
      bound.increment = setting.increment;
      bound.cap = setting.cap;
      bound.wait_us = setting.wait_seconds * 1e6;
      bounds[p * 8 + c] = bound;
    }
  return bounds;
}

std::map<int, std::vector<uint16_t>> calendar_tables(const CaseDefinition& definition) {
  config::Config settings = case_config(definition);
  config::Settings computed = config::compute(settings);
  std::map<int, std::vector<uint16_t>> tables;
  for (int p = 0; p < kPorts; ++p)
    if (!settings.ports[p].calendar.use_default) tables[p] = computed.ports[p].table;
  return tables;
}

std::map<int, QueueBound> queue_bounds(const CaseDefinition& definition) {
  config::Config settings = case_config(definition);
  std::map<int, QueueBound> bounds;
  for (int p = 0; p < kPorts; ++p)
    for (const auto& [queue, bucket] : settings.ports[p].queues)
      bounds[p * 1024 + queue] = QueueBound{bucket.rate_kbps, bucket.burst};
  return bounds;
}

}  // namespace tb
