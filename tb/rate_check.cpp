#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "testbench.h"

namespace tb {

// A PHY at full load sends one frame of s bytes every s + 8 + 12 byte times, less
// the preamble bytes that it leaves out, and a lower load stretches the gap as the
// PHY model does. Sizes are taken with equal weight, at random or in turn, and
// destinations at random with equal weight.
double offered_cell_rate(const CaseDefinition& definition, int link) {
  double total = 0;
  for (int i = 0; i < kPorts; ++i) {
    const TrafficProfile& profile = definition.traffic[i];
    if (!profile.enabled) continue;

    double share = 0;
    if (!profile.tagged) {
      share = definition.dest_port[definition.default_dest[i]] == link;
    } else if (profile.dests.empty()) {
      for (int d = 0; d < 128; ++d) share += definition.dest_port[d] == link;
      share /= 128;
    } else {
      for (int d : profile.dests) share += definition.dest_port[d] == link;
      share /= double(profile.dests.size());
    }
    if (share == 0) continue;
    if (profile.fcs_error_every || profile.rx_error_every || profile.runt_every || profile.oversize_every ||
        profile.train_frames || profile.forged_every)
      throw std::runtime_error("the offered rate of PHY " + std::to_string(i) +
                               " is not derived for bad, forged or trained frames");

    std::vector<int> sizes = profile.sizes;
    if (sizes.empty())
      for (int size = profile.min_size; size <= profile.max_size; ++size) sizes.push_back(size);
    double preamble = 7;
    if (!profile.preambles.empty()) {
      preamble = 0;
      for (int bytes : profile.preambles) preamble += bytes;
      preamble /= double(profile.preambles.size());
    }
    double cells = 0;
    double byte_times = 0;
    for (int size : sizes) {
      if (size < 64 || size > 1522) throw std::runtime_error("PHY " + std::to_string(i) + " sends bad frame sizes");
      cells += (size + 63) / 64;
      byte_times += size + preamble + 1 + 12 + std::lround((size + 20) * (1.0 / profile.load - 1.0));
    }
    double byte_rate = 125e6 * (1.0 + definition.phy_ppm[i] * 1e-6);
    total += share * cells * byte_rate / byte_times;
  }
  return total;
}

// The link rate is the slope of a least-squares line through the count of cells
// against their arrival times. A count over the window would be off by up to one
// frame's cells at each end, which is 2.5% for 1,518-byte frames in 1 ms.
void Testbench::check_offered_rates() {
  for (const Expectations::Rate& rate : definition.expect.rates) {
    if (!rate.offered) continue;
    Time start = traffic_start_ + Time(rate.start_us * double(kMicrosecond));
    Time end = traffic_start_ + Time(rate.end_us * double(kMicrosecond));
    double offered = 0;
    try {
      offered = offered_cell_rate(definition, rate.port);
    } catch (const std::exception& problem) {
      fail(std::string("offered rate check: ") + problem.what());
      continue;
    }

    // the offered rate holds only while every PHY sends
    bool interrupted = rate.end_us > definition.traffic_us;
    for (const auto& words : definition.events)
      if ((words[2] == "phy_pause" || words[2] == "rxc_stop") && words.size() >= 5) {
        double from = std::strtod(words[1].c_str(), nullptr);
        double to = from + std::strtod(words[4].c_str(), nullptr);
        if (from < rate.end_us && to > rate.start_us) interrupted = true;
      }
    // a PAUSE frame from the MAC holds its PHY back
    for (const PauseSetting& pause : definition.board.pause) interrupted = interrupted || pause.enabled;
    if (interrupted) {
      fail("offered rate check of link " + std::to_string(rate.port) +
           ": its window runs past the traffic or meets a pause of a PHY, or a port has PAUSE enabled");
      continue;
    }

    double count = 0;
    double sum_time = 0;
    double sum_count = 0;
    double sum_product = 0;
    double sum_square = 0;
    for (const auto& cell : link_cells_[rate.port]) {
      if (cell.first < start || cell.first >= end) continue;
      double seconds = double(cell.first - start) / 1e15;
      count += 1;
      sum_time += seconds;
      sum_count += count;
      sum_product += seconds * count;
      sum_square += seconds * seconds;
    }
    double window = double(end - start) / 1e15;
    if (offered <= 0 || count < 100 || window <= 0) {
      char text[160];
      std::snprintf(text, sizeof text, "link %d: %.0f cells in its rate window against %.3f M cells/s offered",
                    rate.port, count, offered / 1e6);
      fail(text);
      continue;
    }
    double slope = (count * sum_product - sum_time * sum_count) / (count * sum_square - sum_time * sum_time);
    double ratio = slope / offered;
    char text[240];
    std::snprintf(text, sizeof text,
                  "link %d carried %.4f M cells/s against %.4f M cells/s offered (%.4f, %.0f cells in %.0f us, "
                  "%.4f M cells/s by count)",
                  rate.port, slope / 1e6, offered / 1e6, ratio, count, window * 1e6, count / window / 1e6);
    notes_.push_back(text);
    if (std::fabs(ratio - 1.0) > rate.tolerance) fail(text);
  }
}

}  // namespace tb
