#include <algorithm>
#include <string>

#include "Vtb_top.h"
#include "testbench.h"

namespace tb {
namespace {

constexpr int kCellWords = 9;
// detailed reports for each link, the rest are counted
constexpr uint64_t kReportsPerLink = 8;

std::string at_ns(Time at) { return std::to_string(at / kNanosecond) + " ns"; }

}  // namespace

void Testbench::transmit_failure(int link, const std::string& message) {
  TransmitFifo& fifo = transmit_fifos_[link];
  if (++fifo.failed <= kReportsPerLink) fail("transmit FIFO " + std::to_string(link) + ": " + message);
}

// values: as Lockstep::port, of which tx_valid, tx_data, tx_first, tx_ready and tx_flush
void Testbench::transmit_write(int port, const uint64_t* values) {
  TransmitFifo& fifo = transmit_fifos_[port];
  bool valid = values[7];
  uint64_t data = values[8];
  bool first = values[9];
  bool ready = values[10];
  bool flush = values[11];
  ++fifo.core_samples;

  // the clear meets every cell still in the FIFO, a cell being written included
  if (flush && !fifo.flushing) {
    ++fifo.flushes;
    for (WrittenCell& cell : fifo.written)
      if (cell.flush == 0) cell.flush = fifo.flushes;
    fifo.writing = false;
    fifo.header_held = false;
  }

  // a staged cell whose header waits through the flush, offered in its last cycle
  if (!flush && fifo.flushing && fifo.header_held && fifo.header_offered) ++fifo.staged_flushes;

  if (flush && valid && first && !ready) fifo.header_held = true;
  fifo.header_offered = flush && valid && first;
  fifo.flushing = flush;

  if (!valid || !ready || flush) return;
  if (first) {
    if (fifo.writing) transmit_failure(port, "the core moved a header inside a cell at " + at_ns(now_));
    fifo.written.emplace_back();
    fifo.written.back().time = now_;
    fifo.writing = true;
  } else if (!fifo.writing) {
    transmit_failure(port, "the core moved a word without a header at " + at_ns(now_));
    return;
  }
  WrittenCell& cell = fifo.written.back();
  cell.words[size_t(cell.count++)] = data;
  if (cell.count == kCellWords) fifo.writing = false;
}

// A cell that the link transmitter reads is the nine words from one with
// first set. A reset of the core or of the side clears the FIFO, and a cell
// still being read when the reset ends was cut by the clear.
void Testbench::transmit_read(int link, bool cleared, bool moved, uint64_t data, bool first) {
  TransmitFifo& fifo = transmit_fifos_[link];
  ++fifo.read_samples;
  if (cleared) {
    fifo.clearing = true;
  } else if (fifo.clearing) {
    fifo.clearing = false;
    if (!fifo.reading.empty()) {
      ++fifo.cut;
      fifo.reading.clear();
      fifo.frames.clear();
    }
  }
  if (!moved) return;

  // a planted fault that shows the header of one cell of each link twice
  int repeated = -1;
  int copies = 1;
  if (fifo.reading.empty() && first && fault("transmit_header_twice", &repeated) &&
      uint64_t(repeated) == fifo.cells + fifo.cut)
    copies = 2;

  for (int copy = 0; copy < copies; ++copy) {
    if (fifo.reading.empty()) {
      if (!first) {
        if (!fifo.discarding)
          transmit_failure(link, "words without first left the FIFO outside a cell from " + at_ns(now_) +
                                     ", the first " + hex(data) + ", and the link transmitter discards them");
        fifo.discarding = true;
        return;
      }
      fifo.read_started = now_;
      fifo.discarding = false;
    }
    fifo.reading.push_back({data, first});
    if (fifo.reading.size() == size_t(kCellWords)) transmit_cell_left(link);
  }
}

void Testbench::transmit_cell_left(int link) {
  TransmitFifo& fifo = transmit_fifos_[link];
  std::array<uint64_t, kCellWords> words{};
  std::string firsts;
  for (int i = 0; i < kCellWords; ++i) {
    words[size_t(i)] = fifo.reading[size_t(i)].data;
    if (i > 0 && fifo.reading[size_t(i)].first) firsts += " " + std::to_string(i);
  }
  // a planted fault that flips the first payload bit of one cell of each link
  int flipped = -1;
  if (fault("transmit_bit_flip", &flipped) && uint64_t(flipped) == fifo.cells + fifo.cut) words[1] ^= 1;
  fifo.reading.clear();
  ++fifo.cells;
  std::string cell = "the cell that left at " + at_ns(fifo.read_started);
  if (!firsts.empty()) transmit_failure(link, cell + " has first set on word" + firsts + " as well as on word 0");

  // a silent core probe leaves nothing to compare with
  if (fifo.core_samples == 0) {
    transmit_payload(link, words, fifo.read_started);
    return;
  }

  // cells that a flush met and that did not leave before it are lost with it
  auto differs = [&words](const WrittenCell& written) {
    return written.count != kCellWords || !std::equal(words.begin(), words.end(), written.words.begin());
  };
  bool skipped = false;
  while (!fifo.written.empty() && fifo.written.front().flush != 0 && differs(fifo.written.front())) {
    int flush = fifo.written.front().flush;
    while (!fifo.written.empty() && fifo.written.front().flush == flush) {
      fifo.written.pop_front();
      ++fifo.lost;
    }
    skipped = true;
  }
  // the lost cells break the frames that were in progress
  if (skipped) fifo.frames.clear();

  if (fifo.written.empty()) {
    transmit_failure(link, cell + " was never written into it (header " + hex(words[0]) + ")");
  } else {
    const WrittenCell& written = fifo.written.front();
    if (written.count != kCellWords) {
      transmit_failure(link, cell + " had only " + std::to_string(written.count) + " of its words written (header " +
                                 hex(words[0]) + ")");
    } else if (differs(written)) {
      int index = 0;
      while (words[size_t(index)] == written.words[size_t(index)]) ++index;
      transmit_failure(link, cell + " differs from the cell written at " + at_ns(written.time) + " in word " +
                                 std::to_string(index) + ", " + hex(words[size_t(index)]) + " where " +
                                 hex(written.words[size_t(index)]) + " was written");
    }
    fifo.written.pop_front();
  }
  transmit_payload(link, words, fifo.read_started);
}

// The payload of a cell is 64 bytes of its frame, from the identity in the
// first cell on, and the cells of a frame follow one another in its queue.
void Testbench::transmit_payload(int link, const std::array<uint64_t, 9>& words, Time at) {
  TransmitFifo& fifo = transmit_fifos_[link];
  uint64_t header = words[0];
  int queue = int(header >> 7 & 7) * 128 + int(header & 0x7F);
  int ingress = header >> 10 & 3;
  bool first = header >> 12 & 1;
  bool last = header >> 13 & 1;
  size_t count = size_t(header >> 14 & 0x3F) + 1;
  bool error = header >> 20 & 1;
  std::vector<uint8_t> payload(64);
  for (size_t i = 0; i < 64; ++i) payload[i] = uint8_t(words[1 + i / 8] >> (8 * (i % 8)));
  payload.resize(count);

  if (first) {
    fifo.frames.erase(queue);
    auto found = frame_by_id_.find(frame_id(payload));
    if (found != frame_by_id_.end()) fifo.frames[queue] = {found->second, 0};
  }
  auto cursor = fifo.frames.find(queue);
  if (cursor == fifo.frames.end()) return;
  const Frame& frame = *cursor->second.frame;
  size_t offset = cursor->second.offset;
  size_t end = offset + count;
  std::string where = "the cell that left at " + at_ns(at) + " with bytes " + std::to_string(offset) + " to " +
                      std::to_string(end - 1) + " of frame " + std::to_string(frame.id) + " of ingress " +
                      std::to_string(frame.ingress);
  ++fifo.tied;
  cursor->second.offset = end;
  if (last || end >= frame.bytes.size()) fifo.frames.erase(cursor);

  if (ingress != frame.ingress || last != (end == frame.bytes.size()) || end > frame.bytes.size()) {
    transmit_failure(link, where + " has the header " + hex(header) + " of ingress " + std::to_string(ingress) +
                               (last ? " with" : " without") + " last, and the frame has " +
                               std::to_string(frame.bytes.size()) + " bytes");
    return;
  }
  std::vector<uint8_t> expected(frame.bytes.begin() + long(offset), frame.bytes.begin() + long(end));
  if (error) expected[0] ^= 0x03;
  if (payload != expected) {
    size_t index = 0;
    while (payload[index] == expected[index]) ++index;
    transmit_failure(link, where + " differs from the frame at byte " + std::to_string(offset + index));
  }
}

// The hold of the side's word clock domain is forced low between reference
// clock edges, as for a reset at cell_done, and the next reset waits until the
// links have carried cells again.
void Testbench::reset_after_pick(size_t index) {
  PickResets& resets = pick_resets_[index];
  unsigned side = unsigned(resets.link / 2);
  top->word_hold_forced |= 1u << side;
  reset_windows(resets.bits, now_, now_ + resets.hold);
  schedule(now_ + resets.hold, [this, side](Time) { top->word_hold_forced &= ~(1u << side); });
  if (++resets.done < resets.count)
    schedule(now_ + resets.hold + 5 * kMicrosecond, [this, index](Time) { pick_resets_[index].armed = true; });
}

void Testbench::check_transmit_fifos() {
  for (const PickResets& resets : pick_resets_)
    if (resets.done < resets.count)
      fail("only " + std::to_string(resets.done) + " of " + std::to_string(resets.count) +
           " word clock resets at a pick of link " + std::to_string(resets.link) + " ran");
#ifdef NETLIST
  notes_.push_back("the transmit FIFO check is not run, because the netlist has no shaper_core boundary");
  for (int p = 0; p < kPorts; ++p)
    if (definition.expect.staged_flushes[p])
      fail("staged flushes cannot be counted without the shaper_core boundary");
#else
  std::string counts;
  for (int p = 0; p < kPorts; ++p) {
    TransmitFifo& fifo = transmit_fifos_[p];
    std::string name = std::to_string(p);
    uint64_t written = fifo.cells + fifo.lost + fifo.written.size();
    if (written && fifo.read_samples == 0) {
      fail("the probe of transmit FIFO " + name + " never sampled its read side");
      continue;
    }
    if (fifo.cells && fifo.core_samples == 0)
      fail("the core probe never sampled shaper_core, so the cells read from transmit FIFO " + name +
           " have no reference");
    uint64_t never = 0;
    Time oldest = kNever;
    for (const WrittenCell& cell : fifo.written)
      if (cell.flush == 0) {
        ++never;
        oldest = std::min(oldest, cell.time);
      } else {
        ++fifo.lost;
      }
    if (never)
      fail("transmit FIFO " + name + ": " + std::to_string(never) + " cells written into it never left, the first at " +
           at_ns(oldest));
    if (fifo.failed > kReportsPerLink)
      fail("transmit FIFO " + name + ": " + std::to_string(fifo.failed) + " findings, of which the first " +
           std::to_string(kReportsPerLink) + " are reported");
    counts += (counts.empty() ? " " : ", ") + name + ": " + std::to_string(fifo.cells) + " left, " +
              std::to_string(fifo.lost) + " lost to " + std::to_string(fifo.flushes) + " flushes, " +
              std::to_string(fifo.cut) + " cut in the read, " + std::to_string(fifo.tied) + " tied to a frame, " +
              std::to_string(fifo.staged_flushes) + " flushes with a staged header";
    if (fifo.staged_flushes < definition.expect.staged_flushes[p])
      fail("only " + std::to_string(fifo.staged_flushes) + " flushes of transmit FIFO " + name +
           " ended with a staged cell's header offered, " + std::to_string(definition.expect.staged_flushes[p]) +
           " expected");
  }
  notes_.push_back("cells of each transmit FIFO:" + counts);
#endif
}

}  // namespace tb
