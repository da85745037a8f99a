#include <cstdio>
#include <memory>
#include <set>
#include <string>

#include "Vtb_top.h"
#include "testbench.h"

namespace tb {
namespace {

// the reads start this long after the release, when every flush and cell_sent has crossed
constexpr Time kReadDelay = 3 * kMicrosecond;

uint16_t picked_register(int link) { return uint16_t(0x900 + 32 * link); }
uint16_t lost_register(int link) { return uint16_t(0x904 + 32 * link); }
uint16_t restart_register(int link) { return uint16_t(0x910 + 32 * link); }

std::string nanoseconds_after(Time at, Time edge) {
  if (at == kNever) return "none";
  char text[24];
  std::snprintf(text, sizeof text, "%.0f", double(at - edge) / kNanosecond);
  return text;
}

}  // namespace

void Testbench::cell_done(int link) {
  CellDoneResets* resets = cell_done_resets_.get();
  if (!resets || !resets->armed || link != resets->link) return;
  resets->armed = false;
  size_t index = resets->counts.size();
  CellCounts counts;
  counts.offset_ns = resets->first_ns + double(index - 1) * resets->step_ns;
  counts.edge = now_;
  resets->counts.push_back(counts);
  schedule(now_ + Time(counts.offset_ns * double(kNanosecond)), [this, index](Time) { reset_after_cell_done(index); });
}

// The reset controller's hold of the side's word clock domain is forced low at
// this instant, so word_rst_n and the link transmitters' resets are asserted
// as a DOMAIN_RESET bit asserts them, but between reference clock edges. The
// edge clock keeps running.
void Testbench::reset_after_cell_done(size_t index) {
  CellDoneResets& resets = *cell_done_resets_;
  unsigned side = unsigned(resets.link / 2);
  resets.counts[index].written.swap(resets.written);
  top->word_hold_forced |= 1u << side;
  reset_windows(resets.bits, now_, now_ + resets.hold);
  schedule(now_ + resets.hold, [this, side](Time) { top->word_hold_forced &= ~(1u << side); });
  schedule(now_ + resets.hold + kReadDelay, [this, index](Time) {
    read_cell_counts(index, [this, index] {
      if (index < size_t(cell_done_resets_->count)) cell_done_resets_->armed = true;
    });
  });
}

void Testbench::read_cell_counts(size_t index, std::function<void()> then) {
  int link = cell_done_resets_->link;
  uint64_t picks = picks_seen_[link];
  size_t cells = link_cells_[link].size();
  auto answered = std::make_shared<int>(0);
  auto store = [this, index, link, picks, cells, answered, then](uint32_t CellCounts::*field) {
    return [this, index, link, picks, cells, answered, then, field](int status, uint32_t value) {
      CellCounts& counts = cell_done_resets_->counts[index];
      if (status != 0) {
        fail("a cell counter read of link " + std::to_string(link) + " answered with status " + std::to_string(status));
        return;
      }
      // the planted fault sees CELLS_PICKED one high from the reads after that reset on
      int from = 0;
      if (field == &CellCounts::picked && fault("cells_picked", &from) && from >= 1 && index >= size_t(from)) ++value;
      counts.*field = value;
      if (++*answered < 3) return;
      counts.read = true;
      counts.received = link_cells_[link].size();
      counts.moved = picks_seen_[link] != picks || link_cells_[link].size() != cells;
      then();
    };
  };
  host_->read(picked_register(link), store(&CellCounts::picked));
  host_->read(lost_register(link), store(&CellCounts::lost));
  host_->read(restart_register(link), store(&CellCounts::restart));
}

// Each reset is judged on its own. CELLS_LOST must rise by the cells written
// since the reset before that the far end counted in a sequence gap, and the
// counters less the cells received must not drift. A lost cell shows only in
// the gap before the next cell that arrives, so it is placed by its number.
void Testbench::check_cell_done_resets() {
  if (!cell_done_resets_) return;
  const CellDoneResets& resets = *cell_done_resets_;
  const std::vector<CellCounts>& counts = resets.counts;
  auto unaccounted = [](const CellCounts& entry) {
    return int64_t(entry.picked) - entry.lost - entry.restart - int64_t(entry.received);
  };
  int link = resets.link;
  std::string name = std::to_string(link);
  if (!counts[0].read) {
    fail("the cell counters of link " + name + " were never read before the first reset at cell_done");
    return;
  }
  if (counts[0].moved)
    fail("a cell was picked or arrived on link " + name + " while its counters were read before the first reset");
  if (unaccounted(counts[0]) != 0)
    fail("before the first reset at cell_done, CELLS_PICKED[" + name + "] less CELLS_LOST and CELLS_RESTART is " +
         std::to_string(int64_t(counts[0].picked) - counts[0].lost - counts[0].restart) + " against " +
         std::to_string(counts[0].received) + " cells received");
  int ran = int(counts.size()) - 1;
  if (ran < resets.count)
    fail("only " + std::to_string(ran) + " of " + std::to_string(resets.count) +
         " word clock resets at cell_done of link " + name + " ran before the traffic ended");

  std::set<uint16_t> placed;
  std::string failed;
  std::string timing;
  int failures = 0;
  for (size_t i = 1; i < counts.size(); ++i) {
    const CellCounts& check = counts[i];
    const CellCounts& before = counts[i - 1];
    char where[96];
    std::snprintf(where, sizeof where, "link %d, word clock reset %.1f ns after the rise of cell_done", link,
                  check.offset_ns);
    char offset[16];
    std::snprintf(offset, sizeof offset, " %.1f", check.offset_ns);
    bool good = true;
    int64_t gap_cells = 0;
    int64_t unresolved = 0;
    for (uint16_t sequence : check.written) {
      placed.insert(sequence);
      if (resets.missing.count(sequence)) ++gap_cells;
      else if (!resets.accepted.count(sequence)) ++unresolved;
    }
    if (unresolved) {
      fail(std::string(where) + ": " + std::to_string(unresolved) +
           " cells written before it neither reached the far end nor showed in a sequence gap");
      good = false;
    }
    if (!check.read || !before.read) {
      fail(std::string(where) + ": its counters were not read");
      failed += offset;
      ++failures;
      continue;
    }
    if (check.flushed == kNever) {
      fail(std::string(where) + ": transmit FIFO " + name + " was not flushed");
      good = false;
    }
    if (check.moved) {
      fail(std::string(where) + ": a cell was picked or arrived while its counters were read");
      good = false;
    }
    int64_t lost_rise = int64_t(check.lost) - before.lost;
    bool drift = unaccounted(check) != unaccounted(before);
    timing += std::string(timing.empty() ? "" : ",") + offset + " " + std::to_string(lost_rise) + " " +
              std::to_string(gap_cells) + " " + nanoseconds_after(check.flushed, check.edge) + " " +
              nanoseconds_after(check.cell_sent, check.edge);
    if (lost_rise != gap_cells || drift) {
      char text[320];
      std::snprintf(text, sizeof text,
                    "%s: CELLS_LOST[%d] rose by %lld while the far end counted %lld of its cells in sequence gaps, "
                    "and CELLS_PICKED less CELLS_LOST and CELLS_RESTART is %lld against %llu cells received, a "
                    "difference of %lld where it was %lld before",
                    where, link, (long long)lost_rise, (long long)gap_cells,
                    (long long)(int64_t(check.picked) - check.lost - check.restart),
                    (unsigned long long)check.received, (long long)unaccounted(check), (long long)unaccounted(before));
      fail(text);
      good = false;
    }
    if (!good) {
      failed += offset;
      ++failures;
    }
  }
  int64_t unplaced = 0;
  for (uint16_t sequence : resets.missing) unplaced += !placed.count(sequence);
  if (unplaced)
    fail("the far end of link " + name + " counted " + std::to_string(unplaced) +
         " sequence numbers in gaps that no cell written before a reset at cell_done carried");
  notes_.push_back("link " + name + ", for each word clock reset after the rise of cell_done: offset, rise of "
                   "CELLS_LOST, cells in sequence gaps, and flush and cell_sent at the core after the rise (ns):" +
                   timing);
  notes_.push_back("link " + name + ": " + std::to_string(failures) + " of " + std::to_string(ran) +
                   " word clock resets at cell_done failed" + (failed.empty() ? "" : " at" + failed + " ns"));
}

}  // namespace tb
