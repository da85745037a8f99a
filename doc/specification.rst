Cell shaper specification
=========================

The cell shaper receives Ethernet frames on four gigabit RGMII ports, cuts
them into fixed cells, holds the cells in a shared buffer of 2,048 cells and
sends them on four fabric links under the control of one scheduler per link.
The core runs at 50 MHz from one clock. Every external interface runs at its
own rate in its own clock domain and meets the core through a crossing.

This document defines the behaviour that the RTL, the bit-exact model and the
testbench share. Formats, ports and registers are tabulated in the interface
specification. Field names in ``monospace`` are those of the SystemVerilog
package ``shaper_pkg``.

Core structure
--------------

The core is split into a synchronous part, ``shaper_core``, and the crossings
around it. Every port of ``shaper_core`` is in the core clock domain, and the
bit-exact model is cycle-exact at those ports. Cycle numbers in this document
count core clock cycles from the first cycle after the core reset is released
(cycle 0). The phase of a cycle is its number modulo 4.

.. list-table:: Units of the synchronous core
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - Segmenter
     - 4, one per ingress port
     - classification, cell assembly, SECDED encoding, admission, frame commit
   * - Buffer manager
     - 1
     - cell banks, link lists, free list, pair counters, SECDED decoding
   * - Scheduler
     - 4, one per fabric port
     - calendar, buckets, descriptors, eligibility, find-first-set, credit
       control, clock watchdog
   * - Cell reader
     - 4, one per fabric port
     - buffer read, link header, transmit words
   * - Register bus and statistics
     - 1
     - register decode, counters, trace merge

Fixed phases
~~~~~~~~~~~~

Shared memories are time-multiplexed by phase, so the units never arbitrate
and the cycle of every access follows from the inputs alone.

.. list-table:: Phase ownership (unit index ``i`` or ``p`` from 0 to 3)
   :header-rows: 1

   * - Resource
     - Owner in phase ``i``
   * - Cell banks, write port; ``link_in`` write port; free-list read (pop)
     - segmenter ``i``
   * - Cell banks, read port
     - cell reader ``p = i``
   * - ``link_in`` and ``link_out`` read port
     - scheduler ``p = (i + 1) mod 4`` (its slot cycle ``k + 3``)
   * - ``link_out`` write port
     - scheduler ``p = (i + 3) mod 4`` (its slot cycle ``k + 5``)
   * - Free-list write (push)
     - cell reader ``p = (i + 3) mod 4`` when it frees a cell, otherwise a
       segmenter release (lowest index first)

Ingress
-------

MAC
~~~

The MAC samples RXD and RX_CTL on both edges of RXC with IDDRX1F. Only
1000 Mb/s is supported, and the PHY provides the RGMII clock delay. A frame
starts after a preamble of 0x55 bytes and the SFD 0xD5, and ends when RX_DV
falls. Every byte from the destination address through the FCS is passed to
the core, so a 64-byte frame fills one cell and a 65-byte frame two.

The MAC packs bytes into ingress words, first byte in bits 7:0, and writes one
word to the ingress FIFO per eight bytes or at the end of the frame. The first
word of a frame has ``first`` set and the last has ``last`` set. ``error`` is
set on the last word when the FCS residue is wrong, RX_ER was seen, the frame
is shorter than 64 bytes, or it is longer than 1,522 bytes (then ``oversize``
is also set, and bytes after the 1,522nd are not written).

If a word cannot be written, because the FIFO is full or its write side is in
reset, the MAC writes nothing more of that frame and waits for the next
preamble. The reader detects the cut frame by the ``first`` flag of the next
frame.

Segmenter
~~~~~~~~~

The segmenter of ingress port ``i`` reads one word per cycle whenever
``in_valid`` and ``in_ready`` are both high. Words are discarded until one
with ``first`` set. Bytes 12 to 15 of the frame lie in the second word. If
bytes 12 and 13 are 0x81 and 0x00, the frame is tagged: the class is
``PCP_CLASS[pcp]`` for the priority in bits 7:5 of byte 14, and the
destination is the low 7 bits of the VLAN ID. An untagged frame takes the
class and destination of ``PORT_DEFAULT[i]``. The fabric port is
``DEST_PORT[dest]``, and the queue is ``class * 128 + dest`` in the scheduler
of that fabric port.

A cell is complete after eight words or at the word with ``last`` set. The
segmenter stops reading (``in_ready`` low) from the cycle after a cell is
complete until the cell is written. A complete cell is written in the first
phase-``i`` cycle after the cycle in which its last word was read, subject to
the rules below, and the segmenter reads again in the following cycle.

Each written cell occupies one index from the free list. The segmenter keeps
one index ready. It pops the free list in a phase-``i`` cycle when it has no
ready index or when it writes a cell in that cycle, and the popped index is
ready from the next cycle.

At each cell write, admission is checked:

* the segmenter holds a ready index (otherwise the buffer is full),
* the pair counter of ingress ``i`` and the frame's fabric port is below
  ``PAIR_LIMIT[i][f]``.

If either fails, the cell is not written, the frame is dropped and counted,
and the rest of the frame is discarded. Otherwise the cell's nine words are
written to the banks at the ready index, the pair counter is incremented, and,
for every cell after the first, ``link_in[previous]`` is written with the new
cell's index, byte count and ``last`` flag.

The last cell of a good frame is written only when the previous frame of this
segmenter has its commit response and the commit FIFO of the target scheduler
has room. The commit record is pushed in the same cycle.

A frame is dropped, and its cells released, when its last word has ``error``
set, when it would need a 25th cell, when a word with ``first`` arrives before
its end, when ``in_flush`` is asserted during it, or when the scheduler refuses
its commit. Released cells are pushed back to the free list one per cycle in
cycles in which no cell reader frees a cell, segmenter 0 first, and each
release decrements the pair counter. While its chain is being released, a
segmenter can read and assemble a new frame but does not commit it until the
release is done.

A drop is decided in the cycle of the cell write that fails admission, the
cycle in which the word with ``error``, the word that would start a 25th cell
or the early ``first`` word is read, a cycle with ``in_flush`` high, or the
cycle of a refusing response. Release starts in the next cycle. ``in_ready``
is high while a dropped frame's remaining words are discarded.

Each segmenter keeps two chain lists of up to 24 indices: one for the frame
being assembled and one for the frame waiting for its commit response.

Cell format in the buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

A cell is nine 64-bit words, each stored with 8 SECDED check bits in its own
bank: the stored header (``stored_header_t``) in bank 0 and payload bytes 0
to 63 in banks 1 to 8. Bytes beyond the cell's byte count are zero. Every
valid frame is at least 64 bytes, so the first cell of a frame is always full.

SECDED
~~~~~~

The code is an extended Hamming (72,64) code. Check bits 6:0 are the Hamming
parities over the data bits placed at codeword positions that are not powers
of two (positions 3, 5, 6, 7, 9, ... 71, data bit 0 at position 3), and check
bit 7 is the parity of the whole 71-bit codeword. A single-bit error is
corrected and counted in ``ECC_CORRECTED``. A double-bit error is counted in
``ECC_UNCORRECTABLE``, the word is passed on uncorrected, and the cell is sent
with ``error`` set in its link header. Writing ``ECC_INJECT`` flips data bit 0
(single) or data bits 0 and 1 (double) of payload word 1 in the next cell
written by any segmenter.

Free list
~~~~~~~~~

After reset every index is free. A pop returns the lowest index that has never
been popped while any remain, and otherwise the index pushed earliest. This
order is part of the model, because trace records carry the cell index.

Scheduler
---------

Each scheduler serves the 1,024 queues of its fabric port in decision slots
of four cycles. Scheduler ``p`` starts slot ``m`` in cycle ``k = 1024 + 4m +
p``. Cycles 0 to 1023 initialize the bucket RAM, writing entry ``j`` in cycle
``j`` with tokens 0, increment 0, cap 0 and limit 2,047. During
initialization the scheduler takes no commits and makes no picks.

Slot state
~~~~~~~~~~

The decision of slot ``m`` uses the state ``S(m)`` registered at the end of
cycle ``k - 1``. Every effect of slot ``m`` on buckets, class and port
buckets, credit, outstanding cells and round-robin pointers is part of
``S(m + 1)``. The descriptor effects of slot ``m`` (the dequeue of its pick
and its enqueue) are part of ``S(m + 2)``. A queue picked in slot ``m`` is
not eligible in slot ``m + 1``, so the next pick of one queue is possible
8 cycles after the last.

Eligibility and pick
~~~~~~~~~~~~~~~~~~~~

Queue ``q`` is eligible in slot ``m`` when ``nonempty[q]`` and ``qtok[q]``
are set and ``q`` was not picked in slot ``m - 1``. ``qtok[q]`` is set when
the queue's tokens are at least 64 bytes. The port may pick when all of these
hold in ``S(m)``:

* the port is enabled, not halted, not resynchronizing and initialized,
* its credit is above zero,
* fewer than 3 picked cells are outstanding,
* ``tx_ready`` is high,
* the port bucket holds at least 64 bytes.

Classes are served in strict priority, class 7 first. A class takes part when
its bucket holds at least 64 bytes and it has an eligible queue. Within the
class, the destinations are searched round-robin from the class pointer: the
first eligible destination at or after the pointer, cyclically, is picked,
and the pointer moves to the destination after it.

Pipeline of slot m
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bucket RAM
     - Descriptor RAM and link lists
     - Other
   * - k - 2, k - 1
     -
     -
     - calendar reads for RA and RB
   * - k
     - port B: host write or read; port A: read RA
     -
     - find-first-set, stage 1
   * - k + 1
     - A: read RB; B: write RA
     -
     - stage 2, pick ``Q``; sent count and outstanding updated; round-robin
       pointer moved
   * - k + 2
     - A: read D (``Q``); B: write RB
     - A: read ``Q`` (dequeue); B: host read; commit FIFO popped
     -
   * - k + 3
     - A: read limit of the commit's queue; B: write D
     - A: read commit queue; link lists read at ``head``
     - class and port debit; pick record to the cell reader
   * - k + 4
     -
     - B: write ``Q`` (dequeue)
     - commit accepted or refused; trace record
   * - k + 5
     -
     - B: write commit queue; ``link_out[tail]`` write on append
     - ``nonempty`` set on accept

A read issued in the same cycle as a write to the same address on the other
port takes the written value (bypass). An enqueue whose queue equals the
dequeue of the same slot takes the dequeue's result. The bucket operations of
a slot therefore act in the order host write, refill RA, refill RB, debit, and
the descriptor operations in the order dequeue, enqueue.

Buckets
~~~~~~~

Tokens, increments and caps are fixed-point byte counts with 4 fraction bits
(``TOKEN_BITS`` 21, ``INCREMENT_BITS`` 18). The cap is held in whole bytes.

* Refill: ``tokens = min(tokens + increment, cap * 16)``.
* Debit: ``tokens = tokens - 16 * bytes``, where ``bytes`` is the head cell's
  byte count. The pick guarantees at least 64 bytes, so tokens never go
  negative.

Class and port buckets follow the same rules in registers. Refills come from
the calendar. The refill engine visits two entries per slot, RA and RB, which
are consecutive entries of a table of ``CAL_LENGTH`` entries read cyclically.
An entry below 1,024 names a queue, 1,024 to 1,031 a class, 1,032 the port,
and any other value nothing. With ``CAL_CONTROL.default`` set the table is
computed rather than read: entry ``s`` names the port when ``s mod 10 = 9``,
class ``(s div 10) mod 8`` when ``s mod 10 = 4``, and otherwise queues in
increasing order, one slot each, over 1,280 entries.

Burst bound and the token cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to 3 picked cells can wait between the pick and the end of their
transmission. Their bytes were debited at the pick, so the queue can refill
behind them. The cap for a queue of burst ``B`` and increment ``I`` with
evenly spaced calendar slots is ``B - I - 192`` bytes. The minimum burst is
``2 I + 256`` bytes, so that the cap holds one increment above a cell. If a
bucket's slots are not evenly spaced, the gaps must differ by at most one
entry and the cap is ``B - 2 I - 192``. The configuration library checks the
spacing and computes the caps. Class and port buckets use ``B - I``.

Credit control
~~~~~~~~~~~~~~

The scheduler keeps a 16-bit sent count ``S``, and each pick takes ``S`` as
the cell's sequence number and then increments it. The latest valid credit
message carries the far end's received count ``R``, freed count ``F`` and
epoch. The credit is ``F + CREDIT_DEPTH - S`` taken as a signed 16-bit
number, and picks need it above zero.

Resynchronization sets ``S`` from ``R``. It runs after a core reset, after a
message with a new epoch, after every halt, and when the credit has been zero
or below with no outstanding cells and ``R`` and ``F`` unchanged for
``STALL_TIMEOUT`` cycles. It has two steps, with no picks meanwhile: wait
until no picked cell is outstanding, then wait ``RESYNC_WAIT`` cycles and for
a message received after the wait began. ``S`` then takes the latest ``R``.

The far end counts every received cell in ``R`` and every cell that leaves its
buffer in ``F``. When a cell's sequence number is ahead of the one expected by
``d`` (``0 < d < 32768`` modulo 65,536), ``d`` cells were lost, and both
counts are raised by ``d``. A cell whose number is behind is stale and is
dropped without counting. After a restart the far end changes its epoch and
expects sequence number 0.

Clock watchdogs and halt
~~~~~~~~~~~~~~~~~~~~~~~~

Each credit clock and each RXC toggles a flop every 16 of its cycles. The flop
is reset only at power-on. Its synchronized copy reaches the core as
``credit_tick[p]`` or ``rx_tick[i]``. When the copy has not changed for
32 cycles, the credit clock or RXC is lost. A lost credit clock halts the
port: it makes no more picks, and its queues, outstanding cells and transmit
FIFO are kept. When the copy changes again and a valid credit message has
arrived since, the halt ends and a resynchronization follows. A lost RXC holds
that receive domain in reset until the clock returns.

Cell reader
-----------

The cell reader takes pick records into a queue of three. In a phase-``p``
cycle, if its staging register is empty and a record is waiting, it reads all
nine banks at the record's cell. In the next cycle the words are decoded, the
cell index is freed, the pair counter is decremented and the link header is
built. The nine transmit words follow, header first, one per cycle whenever
``tx_ready`` is high.

The bank read is in cycle ``r``. In cycle ``r + 1`` the words are decoded
into the staging register, the index is pushed to the free list and the pair
counter is decremented. The header word is offered (``tx_valid``) from cycle
``r + 2``, and each word moves in a cycle in which ``tx_ready`` is high. The
staging register is empty from the cycle after its ninth word moves.

A cell counts as outstanding from its pick until the link transmitter reports
it sent (``cell_sent``). While ``tx_flush`` is asserted, a cell partly written
to the transmit FIFO is lost and counted, and the outstanding count becomes
the number of picked cells not yet started.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in its clock. Both pointers of a crossing FIFO are
cleared when either side is reset, and neither side accepts a transfer while
either side is in reset.

.. list-table:: Effect of one domain's reset
   :header-rows: 1

   * - Domain
     - Effect
   * - Core
     - buffer, queues, statistics and configuration return to reset values,
       every ingress and transmit FIFO is cleared, every port
       resynchronizes its credit
   * - RGMII receive ``i``
     - MAC state and ingress FIFO ``i`` cleared; the segmenter drops its
       partial frame and resumes at the next frame start
   * - Word clock, left or right
     - the transmit FIFOs of two links are cleared; cells in them are lost
       and counted, and the far end counts them as sequence gaps
   * - Credit ``p``
     - the credit receiver realigns; no effect in the core unless it lasts
       long enough to stall the credit
   * - USB
     - the bridge returns to idle; a request in flight completes with error
