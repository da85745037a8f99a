#include <algorithm>
#include <set>
#include <stdexcept>

#include "config.h"
#include "testbench.h"

namespace tb {
namespace {

namespace config = shaper::config;

// burst with room for a few whole frames above the minimum of two increments and a cell
config::Bucket bucket(int64_t rate_kbps, int visits_per_round) {
  config::Bucket result;
  result.configured = true;
  result.rate_kbps = rate_kbps;
  int64_t increment = rate_kbps * 64 / 10000 / visits_per_round;
  result.burst = 2 * increment + 256 + 3072;
  return result;
}

}  // namespace

// every queue that a PHY can reach gets the case's fraction of the link rate, and
// class and port buckets run at the highest supported rate, so the queues and the
// link set the pace
std::vector<std::pair<uint16_t, uint32_t>> configuration_writes(const CaseDefinition& definition) {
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

  std::vector<std::string> problems = config::validate(settings);
  if (!problems.empty()) throw std::runtime_error("configuration rejected: " + problems.front());
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (const config::RegisterWrite& write : config::register_writes(settings, config::compute(settings)))
    writes.push_back({write.address, write.data});
  return writes;
}

}  // namespace tb
