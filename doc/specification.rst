Cell shaper specification
=========================

The cell shaper receives Ethernet frames on four gigabit RGMII ports,
classifies each frame to a queue, cuts it into cells of up to 64 payload
bytes and holds the cells in a shared buffer of 2,048 cells. Each of the four
fabric ports has a scheduler over 1,024 queues (8 classes by 128
destinations), which shapes them with nested token buckets and sends their
cells on a source-synchronous LVDS link of four 8b/10b lanes under credit
control from the far end. The core runs at 50 MHz from one clock. Every
external interface runs at its real rate in its own clock domain and meets the
core through a crossing.

The RTL, the bit-exact model and the testbench are built against this
document. Formats, ports and registers are tabulated in the interface
specification, package pins in the pin and bank plan, and clocks and
crossings in the clock and reset plan. Field names in ``monospace`` are those
of the SystemVerilog package ``shaper_pkg``.

Throughput
----------

A 65-byte frame needs two cells. With 8 bytes of preamble and 12 bytes of
inter-frame gap it occupies 85 byte times, so one port delivers 1.47 million
frames and 2.94 million cells per second, and four ports need 11.76 million
cells per second. This is the worst case over the frame sizes from 64 to
1,518 bytes.

A lane runs at 600 Mb/s, which is 60 million symbols per second. A cell of
72 bytes is striped over four lanes as 18 data symbols per lane, and every
lane sends one K28.5 ahead of them, so a cell takes 19 symbol times
(316.7 ns, or 15.8 core cycles). A link therefore carries 3.158 million cells
per second (202.1 MB/s of payload), and four links carry 12.63 million cells
per second, which is 7.4% above the worst case.

.. list-table:: Capacity of the main paths
   :header-rows: 1

   * - Path
     - Capacity
     - Need
     - Margin
   * - Ingress word read, per port
     - 8 words in 12 cycles, 33 M words/s
     - 15.6 M words/s
     - 2.1
   * - Cell write, shared
     - one cell per cycle, 50 M cells/s
     - 11.76 M cells/s
     - 4.3
   * - Cell read, shared
     - one cell per cycle, 50 M cells/s
     - 12.63 M cells/s
     - 4.0
   * - Picks, per port
     - one per slot of 4 cycles, 12.5 M/s
     - 3.158 M/s
     - 4.0
   * - Picks of one queue
     - one per 8 cycles, 6.25 M/s
     - 3.158 M/s
     - 2.0
   * - Trace to SDRAM
     - 400 MB/s raw, about 380 MB/s after refresh and row changes
     - 12.63 M records of 16 bytes, 202 MB/s
     - 1.9

An ingress port that reads eight words and then waits up to four cycles for
its write phase reads 33 million words per second, against the 15.6 million
that a gigabit port writes. Line rate holds for every frame size whenever the
traffic mapped to each fabric port fits its link and the configured rates
allow it.

Core structure
--------------

The core is split into a synchronous part, ``shaper_core``, and the crossings
around it. Every port of ``shaper_core`` is in the core clock domain, and the
bit-exact model is cycle-exact at those ports. Cycle numbers in this document
count core clock cycles from the first cycle after the core reset is released
(cycle 0). The phase of a cycle is its number modulo 4.

The MDIO block sits beside ``shaper_core`` in the core clock and reset, with
its own register crossing, and is not part of the model.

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
     - register decode, counters, trace merge, PAUSE requests

Every input event of a cycle (a word, a pulse, a message) becomes part of the
state registered at the end of that cycle. A write to a core register outside
the schedulers takes effect at the end of the cycle in which the request is
taken, so the new value acts from the next cycle.

Fixed phases
~~~~~~~~~~~~

Shared memories are time-multiplexed by phase, so the units never arbitrate
and the cycle of every access follows from the inputs alone.

.. list-table:: Phase ownership (unit index ``i`` or ``p`` from 0 to 3)
   :header-rows: 1

   * - Resource
     - Owner in phase ``i``
   * - Cell banks write port, ``link_in`` write port, free-list read (pop)
     - segmenter ``i``
   * - Cell banks read port
     - cell reader ``p = i``
   * - Cell banks read address
     - cell reader ``p = (i + 1) mod 4``, for its read in the next cycle
   * - ``link_in`` and ``link_out`` read ports
     - scheduler ``p = (i + 1) mod 4`` (its slot cycle ``k + 3``)
   * - ``link_out`` write port
     - scheduler ``p = (i + 3) mod 4`` (its slot cycle ``k + 5``)
   * - Free-list write (push)
     - cell reader ``p = (i + 3) mod 4`` when it frees a cell, otherwise a
       segmenter release (lowest index first)

The link list is split into two RAMs because one RAM would need more than two
accesses per cycle. The segmenters write a link for every cell after the first
of a frame (``link_in``, up to one per cycle), the enqueues write a link from
the tail of a queue to an appended frame (``link_out``, up to one per cycle),
and the dequeues read one link per cycle. Each RAM has one write and one read
per cycle.

Ingress
-------

MAC
~~~

The MAC samples RXD and RX_CTL on both edges of RXC with IDDRX1F. In the
FPGA build both halves of each byte pass a stage of plain flops before the
MAC's input register, so a byte reaches the frame logic two RXC cycles after
the IDDRX1F presents it. Only 1000 Mb/s is supported, and the PHY provides the
RGMII clock delay. A frame
starts after the SFD 0xD5, which any number of 0x55 preamble bytes may
precede, none included, and ends when RX_DV falls. A byte other than 0x55 or
0xD5 before the SFD discards the frame. Every byte from the destination address through the FCS is passed to
the core, so a 64-byte frame fills one cell and a 65-byte frame two.

The MAC packs bytes into ingress words, first byte in bits 7:0, and writes one
word to the ingress FIFO per eight bytes or at the end of the frame. The first
word of a frame has ``first`` set and the last has ``last`` set. ``error`` is
set on the last word when the FCS residue is wrong, RX_ER was seen, the frame
is shorter than 64 bytes, or it is longer than 1,522 bytes (then ``oversize``
is also set, and bytes after the 1,522nd are not written).

If a word cannot be written, because the FIFO is full or its write side is in
reset, the MAC writes nothing more of that frame and waits for the next
frame. The reader detects the cut frame by the ``first`` flag of the next
frame.

The transmit side of each MAC sends idle, and sends IEEE 802.3x PAUSE frames
when its ``pause_request`` from the core is set (see PAUSE requests and PAUSE
transmitter).

Segmenter
~~~~~~~~~

The segmenter of ingress port ``i`` reads one word per cycle whenever
``in_valid`` and ``in_ready`` are both high. Words are discarded until one
with ``first`` set. Bytes 12 to 15 of the frame lie in the second word. If
bytes 12 and 13 are 0x81 and 0x00, the frame is tagged. The class is then
``PCP_CLASS[pcp]`` for the priority in bits 7:5 of byte 14, and the
destination is the low 7 bits of the VLAN ID (bits 6:0 of byte 15). An
untagged frame takes the class and destination of ``PORT_DEFAULT[i]``. The
fabric port is ``DEST_PORT[dest]``, and the queue is ``class * 128 + dest``
in the scheduler of that fabric port.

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
written to the banks at the ready index and the pair counter is incremented.
For every cell after the first, ``link_in[previous]`` is written with the new
cell's index, byte count and ``last`` flag.

The last cell of a good frame is written only when the previous frame of this
segmenter has its commit response, no released chain of this segmenter is
still being returned, and the commit FIFO of the target scheduler has room.
The commit record is pushed to the commit FIFO of the
target scheduler in the same cycle. The scheduler decides the commit in
cycle ``k + 4`` of the slot that takes the record and registers its
response, which reaches the segmenter in cycle ``k + 5``. The segmenter can
write its next last cell from the cycle after the response.

A frame is dropped, and its cells released, when its last word has ``error``
set, when it would need a 25th cell, when a word with ``first`` arrives before
its end, when ``in_flush`` is asserted before its last word is read, or when
the scheduler refuses its commit. A frame whose last word has been read is
written and committed as usual, because the flush loses none of its words.
Released cells are pushed back to the free list one per cycle in cycles in
which no cell reader frees a cell, segmenter 0 first, and each release
decrements the pair counter. While its chain is being released, a
segmenter can read and assemble a new frame but does not commit it until the
release is done.

A drop is decided in the cycle of the cell write that fails admission, the
cycle in which the word with ``error``, the word that would start a 25th cell
or the early ``first`` word is read, a cycle with ``in_flush`` high, or the
cycle of a refusing response. Release starts in the next cycle. ``in_ready``
is high while a dropped frame's remaining words are discarded. A frame is
counted once, under the reason that dropped it first.

Each segmenter keeps two chain lists of up to 24 indices, one for the frame
being assembled and one for the frame waiting for its commit response.

PAUSE requests
~~~~~~~~~~~~~~

For each ingress port ``i`` the core sums ``PAIR_COUNT[i][f]`` over the fabric
ports ``f`` that are not halted. While ``PAUSE_CONTROL[i]`` is enabled and the
sum is at or above its threshold, ``pause_request[i]`` is set. The MAC sends a
PAUSE frame with ``PAUSE_QUANTA[i]`` when the request rises, repeats it each
time half of that pause time has passed while the request stays set, and sends
one with quanta zero when it falls. PAUSE is off after reset. Cells bound for
a halted fabric port are left out of the sum, so a halted port cannot stop its
ingress ports.

The request is formed in two register stages, because the pair counters and
the halt states of the four schedulers lie far apart. ``pause_request[i]`` in
cycle ``c`` is computed from the values held in cycle ``c - 2``: the
``PAIR_COUNT[i][f]``, the halt state of each scheduler (``PORT_STATUS.halted``)
and ``PAUSE_CONTROL[i]``. A pair count that changes at the end of cycle ``c``
therefore changes the request in cycle ``c + 3``, and so does a halt that
starts or ends at the end of cycle ``c`` or a write of ``PAUSE_CONTROL[i]``
taken in cycle ``c``. ``pause_quanta[i]`` is ``PAUSE_QUANTA[i]`` itself, so a
write taken in cycle ``c`` shows from cycle ``c + 1``. The request is low in
cycles 0 and 1.

PAUSE transmitter
~~~~~~~~~~~~~~~~~

The core drives ``pause_request[i]`` and ``pause_quanta[i]``
(``PAUSE_QUANTA[i]``) from registers. Both reach the Ethernet transmit domain
through a handshake that repeats without pause, so the MAC sees each new value
within a few cycles of either clock, also after a reset of either side. The
MAC of port ``i`` acts on the value that it sees.

The handshake takes the four requests and pause times together every 3 or 4
core cycles. A new value reaches the MAC at most 4 core cycles and 3 transmit
cycles (104 ns) after the start of the first core cycle that shows it, and
at least 36 ns after it. A value that lasts fewer than 4 core cycles can be missed, so a
request that follows a pair count across the threshold and back within 80 ns
may send no frame.

A PAUSE frame is 64 bytes from the destination address through the FCS, sent
after the preamble (seven 0x55 bytes) and the SFD:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 5
     - destination 01-80-C2-00-00-01
   * - 6 to 11
     - source 02-00-00-00-00-0\ ``i``, a locally administered address of port ``i``
   * - 12, 13
     - type 0x8808
   * - 14, 15
     - opcode 0x0001
   * - 16, 17
     - pause time in quanta, most significant byte first
   * - 18 to 59
     - zero
   * - 60 to 63
     - FCS, the CRC-32 of bytes 0 to 59

A frame starts when the request rises, and again each time half of the pause
time has passed since the start of the previous one while the request stays
set. Half of the pause time is ``32 * quanta`` cycles of the 125 MHz transmit
clock, since a quantum is 512 bit times. With quanta zero and the request set,
only the frame at the rise is sent. When the request falls, one frame with
quanta zero is sent. A frame that is due while another is being sent follows
it after the gap. Frames are separated by at least 12 idle bytes.

The start of a frame is the transmit cycle in which its first preamble byte
is at the ODDRX1F inputs, and the cells drive it on the pins from the rising
edge of TXC that ends that cycle. With cycle ``c`` the first in which the MAC
sees the request set, the frame is decided in cycle ``c + 1`` and starts in
cycle ``c + 4`` when no frame or gap is in the way. A fall seen in cycle
``c`` gives the zero frame in the same way. Because a frame takes 72 cycles,
frames start at least 84 cycles apart, and a frame that is due during that
time starts exactly 84 cycles after the one before. A refresh frame starts
``32 * quanta`` cycles after the start of the frame before, where ``quanta``
is the pause time of that frame, so with quanta 1 or 2 the frames follow each
other at 84 cycles.

A frame takes its pause time in the cycle in which it is decided:
``PAUSE_QUANTA[i]`` as the MAC sees it if the request was seen set in the
cycle before, and zero otherwise. A new ``PAUSE_QUANTA[i]`` while the request
stays set therefore goes out with the next refresh, which is still timed by
the frame before. Edges of the request that arrive while a frame is due but
not yet started give that one frame, with the pause time of its decision
cycle. A rise and a fall that both arrive while another frame is being sent
therefore give a single zero frame.

RGMII transmit carries TXD[3:0] on the rising edge of TXC and TXD[7:4] on the
falling edge, and TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER
on the falling edge. TX_ER is never set. TXC and the data leave ODDRX1F cells
clocked by the same 125 MHz clock, so TXC is edge-aligned with the data, and
the PHY is assumed to add the RGMII clock delay on its transmit input. Between
frames TX_CTL is low and TXD is zero.

A reset of the Ethernet transmit domain drops TX_EN at once, which cuts a frame
being sent, and the PHY drops the cut frame by its FCS. TXC keeps running.
After the release, the MAC treats a request that it sees set as a rise. It
waits out a full gap first, so with cycle 0 the first cycle after the release,
the first frame starts in cycle 14 at the earliest. A request that is low at
the release sends nothing, not even a zero frame.

Buffer
------

Cell format
~~~~~~~~~~~

A cell is nine 64-bit words, each stored with 8 SECDED check bits in its own
bank. The stored header (``stored_header_t``) is in bank 0 and payload bytes 0
to 63 in banks 1 to 8. Bytes beyond the cell's byte count are zero. Every
valid frame is at least 64 bytes, so the first cell of a frame is always full.

SECDED
~~~~~~

The code is an extended Hamming (72,64) code. Check bits 6:0 are the Hamming
parities over the data bits placed at codeword positions that are not powers
of two (positions 3, 5, 6, 7, 9, ... 71, data bit 0 at position 3), and check
bit 7 is the parity of the whole 71-bit codeword. Data 0x0000000000000001 is
stored with check byte 0x83.

On a read, the syndrome is the recomputed check bits 6:0 XORed with the stored
ones, and the overall parity is taken over all 72 bits. The words of a cell
read from the banks in cycle ``r`` are counted at the end of cycle ``r + 2``.

.. list-table:: SECDED decoding
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Result
   * - zero
     - even
     - no error
   * - 1 to 71
     - odd
     - single error, corrected if it is in a data bit, counted in
       ``ECC_CORRECTED``
   * - zero
     - odd
     - single error in check bit 7, counted in ``ECC_CORRECTED``
   * - nonzero
     - even
     - uncorrectable, counted in ``ECC_UNCORRECTABLE``
   * - 72 to 127
     - odd
     - uncorrectable, counted in ``ECC_UNCORRECTABLE``

An uncorrectable word is passed on as stored, and the cell is sent with
``error`` set in its link header. Note that this includes the stored header,
so a cell with an uncorrectable header word can carry a wrong destination or
byte count. A write to ``ECC_INJECT`` arms one injection. The next cell
written by any segmenter has data bit 0 (single) or data bits 0 and 1 (double)
of cell word 1 (bank 1, payload bytes 0 to 7) flipped after encoding.

Free list
~~~~~~~~~

After reset every index is free. A pop returns the lowest index that has never
been popped while any remain, and otherwise the index pushed earliest. An index
pushed in a cycle can be popped from the next cycle. This order is part of the
model, because trace records carry the cell index. ``FREE_CELLS`` counts the
indices in the free list, so it reads 2,044 in an idle core because each
segmenter holds one ready index.

Pair counters
~~~~~~~~~~~~~

A pair counter counts the cells of one pair of ingress and fabric port that
are in the buffer or held in a segmenter chain. It is incremented at each cell
write and decremented when the cell is freed by the cell reader or released.
An increment and a decrement in one cycle both apply.

The limits bound what a halted fabric port can hold. A halted port sends
nothing, so its four pairs fill up to their limits and keep those cells until
it resumes. A cell is refused for a full buffer only when a segmenter finds no
index to pop, and that cannot happen while the cells counted by all 16 pairs
stay within the 2,044 indices left when every segmenter holds its ready index.
The reset value of ``PAIR_LIMIT`` is therefore 127 cells (16 x 127 = 2,032).
With it, every pair can reach its own limit whatever the other pairs hold, and
a halted port holds at most 4 x 127 = 508 cells. A limit of 512 cells would
let a halted port that receives from all four ingress ports take all 2,048.

A running pair at line rate holds the frame it is assembling and its frames
that are committed but not yet read. A fabric port whose traffic fits its link,
and whose queue and class rates allow it, drains 3.158 million cells per second, more than the 2.94 million that one
ingress port can write, so a committed frame of 24 cells waits at most behind
the frames that the other three ingress ports committed with it, 72 cells or
22.8 us of the link. In that time the pair receives at most two more frames of
1,518 bytes (12.3 us each). It then holds at most 24 + 24 + 2 x 24 = 96 cells,
which the limit of 127 covers. The queue limit of 2,047 set at initialization
needs no lower reset value, because a queue takes its cells from at most four
pairs (508 cells) at the reset pair limits. A configuration may raise the
limits of some pairs, and it keeps the guarantee only while the 16 limits add
up to at most 2,044.

Scheduler
---------

Each scheduler serves the 1,024 queues of its fabric port in decision slots
of four cycles. Scheduler ``p`` starts slot ``m`` in cycle ``k = 1024 + 4m +
p``. Cycles 0 to 1023 initialize the RAMs. The bucket RAM entry ``j`` is
written in cycle ``j`` with tokens 0, increment 0, cap 0 and limit 2,047, the
descriptor RAM entry ``j`` with zero, and calendar entries ``2j`` and ``2j + 1``
with 2,047 (no bucket). Entry ``c`` of the committed register file is written
with increment 0 and cap 0 in cycle ``c``. During initialization the scheduler
takes no commits and makes no picks, and ``PORT_STATUS.initialized`` is clear.

Slot state
~~~~~~~~~~

The decision of slot ``m`` uses the state ``S(m)`` registered at the end of
cycle ``k - 1``. Every effect of slot ``m`` on buckets, class and port
buckets, credit, outstanding cells and round-robin pointers is part of
``S(m + 1)``. The descriptor effects of slot ``m`` (the dequeue of its pick
and its enqueue) are part of ``S(m + 2)``. The ``nonempty`` bit of the
picked queue is cleared in cycle ``k + 2``, so the queue is not eligible in
slot ``m + 1``. The dequeue writes the bit again in cycle ``k + 4`` and an
accepted commit sets it in cycle ``k + 5``, so it agrees with the descriptor
from ``S(m + 2)`` on.

Eligibility and pick
~~~~~~~~~~~~~~~~~~~~

Queue ``q`` is eligible in slot ``m`` when ``nonempty[q]`` and ``qtok[q]``
are set, ``q`` was not picked in slot ``m - 1``, and no table command writes
the bucket of ``q`` in slot ``m``. ``qtok[q]`` is set when the queue's tokens
are at least 64 bytes. The host write rule keeps the debit on the tokens that
the pick saw. Without it, a write of zero tokens to a queue picked in the same
slot would be debited below zero. The command is taken before cycle ``k``, so
the queue is known when the search starts.

The eligibility of every queue is registered at the end of cycle ``k - 1``,
from ``nonempty`` and from the values that ``qtok`` and the exclusion of a
written bucket take in that cycle. ``nonempty`` is written only in cycles
``k``, ``k + 1`` and ``k + 2`` of a slot (its writes in ``k + 4``, ``k + 5``
and ``k + 2``), never in ``k - 1``, so the register holds the eligibility of
``S(m)``. A simulation assertion compares it with the eligibility of the
bitmaps in every cycle ``k``.

The port may pick when all of these hold in ``S(m)``:

* the port is enabled, not halted, not resynchronizing and initialized,
* its credit is above zero,
* fewer than 3 picked cells are outstanding,
* ``tx_ready`` is high,
* the port bucket holds at least 64 bytes.

Classes are chosen in two tiers. A class takes part in the committed tier
when its committed bucket and its class bucket each hold at least 64 bytes and
it has an eligible queue. It takes part in the excess tier when its class
bucket holds at least 64 bytes and it has an eligible queue. The pick takes the
highest class of the committed tier, and the highest class of the excess tier
only when the committed tier is empty. Both choices and the tier are made in
stage 1 of the find-first-set, and stage 2 is unchanged. Within the class, the
destinations are searched round-robin from the class pointer, which both tiers
share. The
first eligible destination at or after the pointer, cyclically, is picked,
and the pointer moves to the destination after it. The pointers are 0 after
reset.

A pick takes the head cell of the queue. The sent count gives the cell's
sequence number, and the pick record goes to the cell reader in cycle
``k + 3``, where it is also counted in ``CELLS_PICKED``, and a pick of the
committed tier in ``CELLS_COMMITTED`` as well. A disabled port
keeps taking commits, so its queues fill up to their limits.

Pick loop
~~~~~~~~~

One queue alone must be able to fill its link. At 3.158 million cells per
second it needs a pick every 15.8 core cycles. The next pick of one queue is
possible in slot ``m + 2``, 8 cycles after the last, which is within the
bound of 12 cycles that includes the wait for the next slot. A loop of 13
cycles would allow a pick only every 16 cycles and lose 1.3% of the link.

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
     - calendar reads for RA and RB; eligibility registered at the end of
       ``k - 1``
   * - k
     - port B: host write or read, port A: read RA
     -
     - find-first-set, stage 1
   * - k + 1
     - A: read RB, B: write RA
     - A: read ``Q`` (pick)
     - stage 2, pick ``Q``, sent count and outstanding updated, round-robin
       pointer moved
   * - k + 2
     - A: read D (``Q``), B: write RB
     - B: host read, commit FIFO popped
     - ``nonempty[Q]`` cleared
   * - k + 3
     - A: read limit of the commit's queue, B: write D
     - A: read commit queue, link lists read at ``head``
     - class, committed and port debit, pick record to the cell reader
   * - k + 4
     -
     - link list entry arrives and is registered
     - commit accepted or refused, ``nonempty[Q]`` set if cells remain,
       trace record
   * - k + 5
     -
     - B: write commit queue, ``link_out[tail]`` write on append
     - ``nonempty`` of the commit queue set on accept, commit response to
       the segmenter
   * - k + 6
     -
     - A: write ``Q`` (dequeue), unless the write of ``k + 5`` holds it
     -

A read issued in the same cycle as a write to the same address on the other
port takes the written value (bypass). The library RAM returns an undefined
word in that case, so the bypass is built around the RAM. Cycles ``k + 5``
and ``k + 6`` of slot ``m`` are cycles ``k + 1`` and ``k + 2`` of slot
``m + 1``. The descriptor RAM therefore has two bypasses. The pick read of
slot ``m + 1`` takes the enqueue word of slot ``m``, and the host read of
slot ``m + 1`` takes the dequeue word of slot ``m``. No other descriptor
read meets a write. The pick of slot ``m + 1`` never reads ``Q``, because
``nonempty[Q]`` is clear in ``S(m + 1)``.

An enqueue whose queue equals the dequeue of the same slot takes the
dequeue's result, and its write in cycle ``k + 5`` carries the new head, so
the dequeue write of cycle ``k + 6`` is dropped. If that commit is refused,
the dequeue is written in cycle ``k + 6`` as usual. The bucket operations of
a slot therefore act in the order host write, refill RA, refill RB, debit,
and the descriptor operations in the order dequeue, enqueue.

Dequeue and enqueue
~~~~~~~~~~~~~~~~~~~

The descriptor holds the head cell with its byte count and ``last`` flag, the
tail cell and the cell count. A dequeue reads ``link_out[head]`` when the head
is the last cell of its frame and ``link_in[head]`` otherwise, and that entry
gives the new head, its byte count and its flag. The count is decremented.
The picked queue's ``nonempty`` bit, cleared in cycle ``k + 2``, is set again
in cycle ``k + 4`` unless the count reached zero.

The commit FIFO of each scheduler holds 4 records. Each segmenter has at most
one frame waiting for a response, so the FIFO never fills. Records are pushed
at most one per cycle, because a segmenter writes only in its own phase, and
they are taken in the order pushed. A record pushed in cycle ``c`` is popped
in cycle ``k + 2`` of the first slot with ``k + 2 > c``.

The commit is accepted when the queue's count after the slot's dequeue plus
the frame's cells is at most the queue's ``limit``, and refused otherwise.
Because the limit is at most 2,047, the 11-bit count cannot overflow. An
accepted frame is appended at the tail. If the queue is empty after the
dequeue, the frame's head becomes the queue's head. Otherwise
``link_out[tail]`` is written with the frame's head, its byte count and its
``last`` flag. The limit is checked once per frame at the enqueue, because a
check at each cell allocation would need the queue's count in the segmenter.

Buckets
~~~~~~~

Tokens, increments and caps are fixed-point byte counts with 4 fraction bits
(``TOKEN_BITS`` 21, ``INCREMENT_BITS`` 18). The cap is held in whole bytes
(``CAP_BITS`` 17).

* Refill: ``tokens = min(tokens + increment, cap * 16)``, computed with one
  bit more than ``TOKEN_BITS`` before the minimum.
* Debit: ``tokens = tokens - 16 * bytes``, where ``bytes`` is the head cell's
  byte count, clamped at zero.

The pick needs at least 64 bytes in ``S(m)``, and a queue whose bucket the
host writes in the slot is not picked in it. The clamp therefore acts only
when a refill of the slot cuts the tokens to a cap below 64 bytes, or when a
host write of the slot lowers the tokens of a class, committed or port bucket.
Class, committed and port buckets follow the same rules in registers.

A pick of the committed tier debits the queue, class, committed and port
buckets. A pick of the excess tier debits all but the committed bucket,
because a committed bucket below one cell must keep its fraction of a cell
for its next refill.

.. list-table:: Bucket field ranges
   :header-rows: 1

   * - Field
     - Bits
     - Range
     - Need
   * - tokens
     - 21, 4 fraction
     - 0 to 131,071.94 bytes
     - up to the cap
   * - increment
     - 18, 4 fraction
     - 0 to 16,383.94 bytes per visit
     - 6.4 (1 Mb/s) to 10,348 (link rate) with one slot per 51.2 us
   * - cap
     - 17, whole bytes
     - 0 to 131,071 bytes
     - at least one increment and a cell
   * - limit
     - 11
     - 0 to 2,047 cells
     - up to the buffer

The supported queue rate is 1 Mb/s to the link rate (202.1 MB/s of payload).
At 1 Mb/s and one slot per 51.2 us round the increment is 6.4 bytes, and one
step of 1/16 byte is 0.98% of it, so 4 fraction bits are the fewest that hold
a rate within 1%. The configuration library rounds each increment to the
nearest step, which leaves at most 0.49% at 1 Mb/s. More slots make an
increment smaller and its error larger, so a queue must keep an increment of
at least 6.25 bytes to stay within 0.5%. A queue at link rate needs an
increment of 10,348 bytes with one slot per round, which fits. A table longer
than 2,026 entries has a round above 81.07 us, and a queue at link rate then
needs two slots.

A queue's rate is measured over a window in which it is backlogged
throughout, as the bytes sent divided by the window length. The window must be
at least ``200 B / r`` long for a burst ``B`` and rate ``r``, so that the
burst adds at most 0.5% and the rounding of the increment the other 0.5%.
The rate is held whenever the queue's class and port buckets and the link
have room.

Calendar
~~~~~~~~

Refills come from the calendar. The refill engine visits two entries per slot,
RA and RB, which are consecutive entries of a table of ``CAL_LENGTH`` entries
read cyclically. Each visit reads the entry at a position ``P`` and then sets
``P`` to ``P + 1``, or to 0 when ``P + 1`` is not below the length in use.
``P`` is 0 after reset. A visit that finds ``P`` not below the length in use,
after a shorter length was written or the default table was turned off, reads
entry 0 instead, so no entry outside the table is ever used. An entry below
1,024 names a queue, 1,024 to 1,031 a class, 1,032 the port, 1,040 to
1,047 the committed bucket of class ``entry - 1040``, and any other value
nothing.

With ``CAL_CONTROL.default`` set the table is computed rather than read, and
has 1,280 entries whatever ``CAL_LENGTH`` holds. Entry ``s`` names the port
when ``s mod 10 = 9``, class ``(s div 10) mod 8`` when ``s mod 10 = 4``, and
otherwise queue ``8 (s div 10) + j``, where ``j`` is ``s mod 10`` below 4
and ``s mod 10 - 1`` above it. Every queue has one slot per round, every class
16 slots spaced 80 entries apart, and the port 128 slots spaced 10 apart.

A round takes two cycles per entry, so the default round of 1,280 entries
takes 2,560 cycles (51.2 us), and a table of the maximum 2,048 entries takes
81.92 us. The two refills of a slot become usable together in ``S(m + 1)``.

A configuration load stops the port while it writes a new table. The table of
a running port is rewritten by the host in four steps, which keep every queue,
class, committed and port bucket within the ``B + r t`` of the new
configuration over every interval:

#. Every bucket whose slots, increment, cap or limit change is stopped. A
   queue or committed bucket is written with increment 0 and tokens 0, and a
   class or port bucket gets increment 0 and then tokens 0.
#. The entries that differ are written with their new values. A change
   between the default table and a written one is made by the write of
   ``CAL_CONTROL``, after the entries and ``CAL_LENGTH``.
#. The host waits until the settle time has passed since the answer of the
   last write of step 1.
#. The stopped buckets get their new caps and increments.

The table length must stay the same, and the host refuses a rewrite that
changes it. Let the new table give a bucket ``n`` slots of increment ``I`` in
``L`` entries. Its refills in any run of ``k`` of its slots that spans ``d``
entries exceed the rate by at most ``E`` increments, the largest ``k - n d /
L`` over all such runs. ``E`` is 1 for evenly spaced slots and at most 2 for
the placement that the next section requires. The settle time of the bucket is
``E I / r`` and never exceeds one round of the table. From step 1 to step 4 the
bucket has neither tokens nor refills. Cells picked in an interval that begins
before step 1 therefore carry at most what the old configuration allowed up to
step 1 and the refills of the new table after step 4, and the settle time
covers the new table's ``E I`` with ``r t``. This holds if the old
configuration programmed the bucket at no more than the new rate and capped it
within the new burst. An interval that begins after step 1 sees only the
refills of the new table from empty, which the cap rule of the next section
bounds. A changed bucket gets no service from step 1 to step 4, and a queue or
committed bucket loses its tokens, so the rewrite holds the bursts but not the
rates of the changed buckets while it runs.

Burst bound and the token cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a queue of rate ``r`` and burst ``B``, the bytes of its cells sent on the
link in any interval ``t`` must not exceed ``B + r t``. The interval is
measured at the core boundary in the cycles of ``cell_sent``.

Picks in ``n`` consecutive slots span at least ``4 (n - 1)`` cycles, and
the refills that they can use beyond the tokens of the first slot come from
``2 (n - 1)`` consecutive entries. With evenly spaced slots of increment
``I``, those refills add at most ``r t + I`` in an interval ``t``, so the
cells picked in the interval carry at most the cap plus ``r t + I``. Up to 3
picked cells can wait between the pick and ``cell_sent``, and their bytes were
debited at the pick, so the queue can refill behind them and the link can see
up to 192 bytes more than the bucket allowed in the interval. The cap for a
queue with evenly spaced slots is therefore ``B - I - 192`` bytes, which gives
``B + r t`` on the link.

A backlogged queue loses no tokens to the cap when the cap holds one increment
above a cell, because its tokens fall below 64 bytes before each refill. The
minimum burst is therefore ``2 I + 256`` bytes. For example, a 100 Mb/s queue
with one slot per round has an increment of 640 bytes and a minimum burst of
1,536 bytes, so a burst of 1,522 bytes needs two slots (increment 320 bytes,
cap 1,010 bytes).

Slots that are not evenly spaced must be placed at ``s0 + floor(j L / n)``
for slot ``j`` of ``n`` in a table of length ``L`` and some start ``s0``. The
gaps then differ by at most one entry, and the refills in any run of entries
exceed the rate by at most two increments, so the cap is ``B - 2 I - 192``
and the minimum burst ``3 I + 256``. Gaps that only differ by at most one
entry are not enough. In a 1,280-entry table with 100 slots, 20 gaps of 12 in
a row put 21 refills into 240 entries against 20.75 increments allowed. The
configuration library builds tables this way, checks the placement of every
bucket's slots when a table is built, and computes the caps. Class and port
buckets use ``B - I``, or ``B - 2 I`` when their slots are not evenly spaced.
The hardware does not check a table written by hand.

Committed buckets
~~~~~~~~~~~~~~~~~

Each class has a committed bucket beside its class bucket. The class bucket
stays the class's ceiling, and the committed bucket gives the class a rate that
strict priority among the classes cannot take from it. Committed buckets use
the token format, the refill and debit rules and the cap rule of the class
buckets. Calendar entries 1,040 to 1,047 refill them in the visits RA and RB
through the refill logic of the class buckets, one bucket per visit.

The committed tokens are registers, and a committed pick debits them in cycle
``k + 3`` through a subtractor of their own, beside the class debit of the same
cycle. Both covers-a-cell bits are therefore right in ``S(m + 1)``. The
increments and caps are read one at a time, so they are held in a register
file of 8 words of 35 bits with one write port and one asynchronous read port.
The file has no reset and is cleared in the first 8 cycles of initialization.
Its read port serves the refills in cycles ``k + 1`` and ``k + 2`` and the
host's table command in cycle ``k``, so a host read never meets a refill on
the port. The host reaches a committed bucket as bucket table entry
``1040 + c`` (doc/interface.rst, scheduler registers).

The order within a slot stays host write, refill RA, refill RB, debit. A
host write of a committed bucket in cycle ``k`` replaces tokens, increment and
cap, the slot's refills apply to the written word, and a debit of the slot is
taken from the result and clamped at zero. The pick of the slot was decided on
``S(m)``.

The default table has no committed entries and every committed bucket resets
to zero tokens, increment and cap, so no class ever enters the committed tier
and the scheduler decides exactly as without committed buckets.

Committed rate
~~~~~~~~~~~~~~

A class ``c`` with committed rate ``r_c`` and committed burst ``B_c`` is
refilled by an increment ``I_c`` in each of its calendar slots, as a class
bucket is. Its cap is ``B_c - I_c``, or ``B_c - 2 I_c`` when its slots are not
evenly spaced. A backlogged class that is picked whenever it holds a cell
loses no committed tokens when the cap holds one increment above a cell. A
class can also wait, and its cap must then hold the refills of that wait as
well.

The committed tier serves classes in strict priority, so class ``c`` can wait
while higher classes spend their committed tokens. It can also wait for its
own class bucket and for the port bucket, which the excess tier can empty, and
for cells picked before it. The port bounds the wait in bytes and the link in
cells.

In the worst case every higher class ``h`` starts backlogged with a full
committed bucket of cap ``K_h``. In an interval ``t`` those classes spend at
most ``K_h + I_h + r_h t`` bytes each, and because their cells carry at least
their least payload per cell ``L_h`` on average, at most ``(K_h + I_h + r_h
t) / L_h + 1`` cells each. The port bucket passes ``R_p`` bytes per second
after a gap of at most ``G_p``. The link carries ``C`` = 3.158 million cells
per second, of which up to 3 are cells picked ahead of class ``c``, and the
cells of class ``c`` below 64 bytes can take up to ``63 / L_c`` more cell
times before its tokens fall below a cell. The longest wait of class ``c`` is
therefore

.. math::

   W_c = G_c + \max\left(G_p + \frac{\sum_{h > c} (K_h + I_h)}{R_p - \sum_{h > c} r_h},\;
         \frac{\sum_{h > c} \left(\frac{K_h + I_h}{L_h} + 1\right) + 3 + \frac{63}{L_c}}
              {C - \sum_{h > c} \frac{r_h}{L_h}}\right)

where ``G_p`` is the longest time that the port bucket needs to refill a cell
from empty, ``ceil(64 / I_p)`` times its largest gap between calendar slots
at 40 ns per entry, and ``G_c`` the same for the class bucket of ``c``. A
denominator of zero or less leaves the wait without a bound, and the library
then refuses the committed rate of class ``c``.

Class ``c`` keeps every refill of the wait only if its cap holds them on top
of a cell and one increment. The committed cap must therefore be at least
``r_c W_c + I_c + 64`` bytes, and the minimum committed burst is ``r_c W_c + 2
I_c + 64`` bytes, or ``r_c W_c + 3 I_c + 64`` with uneven slots. Class 7 waits
for no higher class, but still for its class bucket, the port bucket and the
cells ahead of it. The library computes the waits from class 7 downward,
because each wait depends on the caps of the classes above.

For example, take 64-byte frames, the port at the configuration library's
highest rate of 1,616 Mb/s, and the slots of the default table for the class
and port buckets, 16 and 128 per round, so that ``G_c`` is 3.2 us and ``G_p``
0.4 us. Each committed bucket has one slot per round. The port's increment of
1,292 sixteenths of a byte in each of its slots passes 201.875 MB/s, which the
wait takes as ``R_p``. Class 7 at 180 MB/s with a burst of 65,536 bytes
(increment 9,216, cap 56,320) then makes class 0 wait 2,999.5 us. Of this,
3.2 us is for its class bucket and 2,996.3 us for the port, its gap of 0.4 us
and the bytes of class 7, which exceeds the bound of 2,979.2 us in cells on
the link. Class 0 at 20 MB/s (increment 1,024) needs a
cap of 61,079 bytes and a burst of 62,103 bytes. A burst of two increments and
a cell would give it a cap of 1,088 bytes and lose about 60 KB of refills in
each such wait. These are the figures that the configuration library computes
for this configuration.

The least payload per cell of a class is 32.5 bytes, that of a 65-byte frame in
two cells, unless the configuration gives the class's frame sizes. For sizes
from ``a`` to ``b`` bytes it is the least of ``s / ceil(s / 64)`` over the
sizes ``s`` in that range.

The configuration library refuses a configuration that breaks any of these
rules:

* the committed rate of a class is at most its class rate,
* on each port the committed rates, each divided by its class's least payload
  per cell, add up to at most 3.158 million cells per second, and the committed
  rates add up to at most the port rate,
* every committed cap is at least ``r_c W_c + I_c + 64`` bytes.

The second rule counts cells because the link carries cells. Two classes of
80 MB/s, one in 1,518-byte frames (63.25 bytes per cell) and one in 65-byte
frames (32.5 bytes per cell), stay below the port rate in bytes but need 3.726
million cells per second.

A class whose configuration passes these rules is guaranteed its committed
rate within 1% whenever it is backlogged with an eligible queue in every slot,
its class and port buckets hold the rates configured, and the far end frees
cells at the link rate. The rate is measured as a queue's rate is, over windows
of at least ``200 B_c / r_c``, which are long enough for a wait of ``W_c`` to
cost at most 0.5%. No class ever exceeds its class bucket, and no queue its
own.

Credit control
--------------

Transmitter
~~~~~~~~~~~

The scheduler keeps a 16-bit sent count ``S``, and each pick takes ``S`` as
the cell's sequence number and then increments it. The pick also takes the
epoch in use, which the link header carries with the sequence number. The
latest valid credit message carries the far end's received count ``R``, freed
count ``F`` and epoch. The credit is ``F + CREDIT_DEPTH - S + K`` taken as a
signed 16-bit number, and picks need it above zero. ``K`` is 1 while a
skipped sequence number waits to be counted by the far end (see
Resynchronization) and 0 otherwise. ``CREDIT_DEPTH`` is the far end's buffer
in cells, from 1 to 32,766, so that the credit and every sequence gap stay
below 32,768. A lost or repeated message only delays credit, because the
counts are cumulative.

``CREDIT_DEPTH`` must cover the loop from a pick to the return of its credit.
At the link's cell rate the default of 16 cells covers 5.07 us, of which the
transmit path takes about two cell times (0.63 us), the message that carries
the freed count up to two message times (0.93 us), and the rest is left for
the far end to hold the cell.

Three outstanding cells keep the link busy. When a cell's ``cell_sent``
arrives, the next cell is already being sent and the one after it is waiting,
so the new pick has two cell times (31.7 cycles) to reach the transmit FIFO.

Resynchronization
~~~~~~~~~~~~~~~~~

Resynchronization sets ``S`` from ``R``. It starts in cycle 0 after a core
reset and at the end of every halt. While the port is neither halted nor
resynchronizing, it also starts on a message with a new epoch, and when the
credit has been zero or below with no outstanding cells and ``R`` and ``F``
unchanged for ``STALL_TIMEOUT`` cycles. It has two steps, with no picks
meanwhile. The drain step ends at the end of the first cycle that begins with
no picked cell outstanding and makes no pick. The wait step then counts
cycles from zero and ends at the end of the first cycle in which the count has
reached ``RESYNC_WAIT`` and a valid message arrives. The epoch in use takes
that message's epoch, and ``S`` is set from its ``R`` as follows:

* After a core reset, and when the message carries an epoch other than the
  one in use, ``S`` takes ``R``. Every cell numbered before a far-end restart
  has reached the far end by then and been dropped and counted in ``R``, so
  for a new epoch (other than after a core reset) ``R`` is added to
  ``CELLS_RESTART``.
* Otherwise, when ``S`` equals ``R``, ``S`` is kept.
* Otherwise the cells numbered from ``R`` to ``S - 1`` were lost with no later
  cell to show the gap. ``S`` takes ``R + 1``, so that the next cell arrives
  one number ahead, and ``K`` is set. ``K`` is cleared by the next valid
  message whose ``R`` differs from that of the message before it, because the
  far end raises ``F`` by the gap in the same step.

Draining first means that every cell picked before the resynchronization has
been sent or lost before ``R`` is read, so the far end cannot be overfilled by
cells that the new ``S`` does not count. A message that arrived earlier in
the wait is not used. It may have been begun before the last cell landed, and
if every later message were lost, ``S`` would fall behind ``R`` and the far
end would drop the next cell as stale. ``RESYNC_WAIT`` must cover the far
end's latency from the last symbol of a cell to its counts, two message times
(0.93 us) and the credit receiver and its crossing. The default of 128 cycles
(2.56 us) leaves 1.5 us for the far end. A new epoch seen during a
resynchronization does not restart it, because it ends with the epoch of a
message received after its wait.

A cell lost on a link, or in the transmit FIFO at a word clock reset, is
recovered by the far end's gap accounting when a later cell arrives. If no
later cell arrives and the lost credit stops the port, the stall rule
resynchronizes it after ``STALL_TIMEOUT`` cycles. Taking ``R`` as the new
``S`` at that point would give the next cell the number of the first lost
one. The far end would then see no gap, and a frame that lost cells from its
middle would be delivered without them whenever the lost cells took the whole
credit, which a depth of 3 or less allows at every word clock reset and any
depth allows when the far end stops freeing. The skipped number makes the
next cell show a gap of at least one at every depth, and ``K`` keeps the
credit at ``F + CREDIT_DEPTH - R``, the far end's free buffer, until the gap
is counted. The skip is the same after any number of such
resynchronizations, so ``S`` never runs more than ``CREDIT_DEPTH + 1`` ahead
of ``R``.

Far end
~~~~~~~

The far end of a link, and the testbench model of it, must follow these
rules:

* It expects sequence number 0 after a restart, changes its epoch at every
  restart, and starts ``R`` and ``F`` at 0.
* It counts every received cell in ``R`` and every cell that leaves its buffer
  in ``F``. The sequence number it expects next always equals ``R`` modulo
  65,536.
* A cell whose header carries an epoch other than its own was numbered before
  its latest restart. It is dropped, and both counts are raised by one as for
  a lost cell. The sequence number of such a cell is not compared, so the
  rule holds whatever the sent count was at the restart.
* When a cell of its own epoch is ahead of the expected number by ``d``
  (``0 < d < 32768`` modulo 65,536), ``d`` cells were lost, and both counts
  are raised by ``d`` before the cell is counted. Every frame in reassembly
  may have lost cells and is discarded.
* A cell of its own epoch whose number is behind is stale and is dropped
  without counting. The transmitter never sends one.
* A cell with a bad header check, a code error or a K symbol before its 18th
  data symbol is discarded and treated as lost.
* It sends credit messages back to back, each with the counts and epoch taken
  when the message starts.

Cells in the far end's buffer at its restart are lost there, and the far end
accounts for them itself. The cells that reach it after the restart and before
the transmitter has taken the new epoch carry the old epoch and are the cells
lost to the restart that ``CELLS_RESTART`` counts. If the far end restarts
again before a resynchronization has taken ``R``, the cells that it dropped
before the second restart are not counted.

Clock watchdogs and halt
------------------------

Each credit clock and each RXC toggles a flop every 16 of its cycles. The flop
is reset only at power-on, so that it runs again as soon as its clock returns
while its domain is still held in reset. Its synchronized copy reaches the
core as ``credit_tick[p]`` or ``rx_tick[i]``, and changes every 6.4 (RXC) or
10.7 (credit clock) core cycles. When the copy has not changed for 32 cycles
(640 ns), the clock is lost. ``PORT_STATUS`` and ``rx_clock_lost`` show the
loss from the next cycle, and stop showing it in the cycle after the copy
changes again. A clock that stops just after a toggle is detected 32 cycles
after the synchronized toggle, and picks stop at the next slot, within 0.8 us
of the last clock edge.

A lost credit clock halts the port at the end of the first cycle in which
the loss is shown. It makes no more picks, and its queues, outstanding cells
and transmit FIFO are kept, so the cells already picked are still sent. The
halt ends at the end of the first cycle in which the loss is no longer shown
and a valid credit message arrives, and a resynchronization starts in that
cycle, so the port resumes without losing or reordering cells. A halt
abandons a resynchronization in progress, and a full one follows the halt.
The credit domain is not reset by the loss. Its receiver discards the cut
message by its check and realigns on the next K28.5. The other ports are not
affected.

A lost RXC sets ``rx_clock_lost[i]``, which holds receive domain ``i`` in
reset until the clock returns. The ingress FIFO is flushed, and the segmenter
drops its partial frame and counts it in ``FRAMES_CUT``. When the copy changes
again, ``rx_clock_lost[i]`` falls, the domain leaves reset through its
synchronizer, and the MAC resumes at the next frame start.

Cell reader and link
--------------------

The cell reader takes pick records into a queue of three. In a phase-``p``
cycle ``r``, if its staging register is empty and a record is waiting, it
reads all nine banks at the record's cell. The banks register their read
data, so the reader decides the read of cycle ``r`` in cycle ``r - 1`` from its
next state, and the banks take the address at the end of cycle ``r - 1``. A
read is addressed in cycle ``r - 1`` exactly when it takes place in cycle
``r``. In cycle ``r + 1`` the words are
decoded into the staging register, the index is pushed to the free list, the
pair counter is decremented and the link header is built. The header word is
offered (``tx_valid``) from cycle ``r + 2``, and each of the nine words moves
in a cycle in which ``tx_ready`` is high. The staging register is empty from
the cycle after its ninth word moves. Its eight data words shift by one word
towards the output each time a data word moves, so the word offered is either
the header word or the first data word register.

A cell counts as outstanding from its pick until the link transmitter reports
it sent (``cell_sent``). While ``tx_flush`` is asserted no word moves, a cell
partly written to the transmit FIFO is dropped, and the outstanding count is
the number of picked cells not yet started. Cells already in the transmit
FIFO are lost with it, and the far end accounts for them as a sequence gap. A
cell whose last bits left before the reset is not lost. Its ``cell_sent``
reaches the core at most two cycles after the FIFO's clear, and ``tx_flush``
lasts until three cycles after the clear (Clock and reset plan, section
Clock-domain crossings). The reader takes a started cell off its unsent count
when its ``cell_sent`` arrives during the flush, and in the first cycle after
the flush adds the started cells still unsent to ``CELLS_LOST``. A
``cell_sent`` that then finds no started cell unsent is ignored.

The link transmitter discards words until one with ``first`` set. It starts a
cell only when all nine of its words are in the transmit FIFO, and then reads
one word for every two symbols. A clear of the FIFO inside a cell ends the cell
with K28.0 at once, and the far end drops the short cell. It sends K28.0 on
every lane while no complete cell is waiting. ``cell_sent`` pulses once for each cell
after its last symbol. The transmitter raises ``cell_done`` in the cycle after
its output stage takes the last bits, and the crossing takes it at the edge at
which the ODDRX2F takes those bits, so a word clock reset before that edge
loses both the cell and its ``cell_sent``, and a reset after it neither.

The transmit FIFO holds 514 words (57 cells), 512 in its RAM and two in its
read stages, but at most 3 cells are
outstanding, so it never holds more than 27 words.

Trace
-----

Every pick produces one trace record in cycle ``k + 4`` of its slot, with the
tier of the pick in bit 127 (set for the committed tier). The four
schedulers deliver in different phases, so the merge needs no arbitration. A
record that meets a low ``trace_ready`` is lost and counted in
``TRACE_LOST``, and the next delivered record has ``lost_before`` set.

The trace FIFO holds 1,026 records (1,024 in its RAM and two in its read
stages) and crosses to the SDRAM clock. While
capture is enabled, records are written to the SDRAM in page bursts, record
``n`` at byte address ``16 n`` modulo 32 MB. The SDRAM holds 2,097,152
records, which is 0.166 s at the full rate of 12.63 million records per
second. Capture stops when the SDRAM is full, or wraps, as configured. While
capture is disabled or stopped, records are read from the FIFO and discarded
without counting. The host drains the trace through the USB bridge with
capture disabled.

Management interface
--------------------

The MDIO block drives the shared MDC and MDIO pins as the station management
entity of IEEE 802.3 clause 22. It runs in the core clock and is reset with the
core. MDC is the ``divided_clk`` output of a ``lib_clock_divider`` of 20 in the
core clock, so it runs at 2.5 MHz, high for 10 core cycles and low for 10,
whenever the core is out of reset. The block gets the divider's ``rise_phase``
at its port and counts the core cycles of each MDC period from it. It never
clocks on MDC.

In the FPGA build MDC and the MDIO output leave through the output flops of
their I/O cells, the enable through a fabric flop that drives the tristate of
the MDIO pad, and MDIO enters through an input flop, all in the core clock and
reset. The pins therefore follow the block's ports by one core cycle, and the block takes each read bit from the input flop one cycle after
the flop has sampled the pin. The relations below hold at the pins.

A write of ``MDIO_COMMAND`` with operation 1 (write) or 2 (read) sets ``busy``
and starts a management frame at the next fall of MDC, except that the first
frame after a core reset waits as described below. A frame is 64 MDC periods,
one bit per period:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Write frame
     - Read frame
   * - 0 to 31
     - preamble
     - ones
     - ones
   * - 32, 33
     - start
     - 0, 1
     - 0, 1
   * - 34, 35
     - operation
     - 0, 1
     - 1, 0
   * - 36 to 40
     - PHY address, most significant bit first
     - driven
     - driven
   * - 41 to 45
     - register address, most significant bit first
     - driven
     - driven
   * - 46, 47
     - turnaround
     - 1, 0
     - released
   * - 48 to 63
     - data, most significant bit first
     - driven
     - released, driven by the PHY

The block changes MDIO in the core cycle in which MDC falls, so each bit is
stable for 200 ns before and after the rising edge at which the PHY samples it.
The PHY drives read data from 0 to 300 ns after a rising edge of MDC, and the
block samples MDIO at the core clock edge one cycle before the next rising
edge, 380 ns after the previous one. MDIO is released during the turnaround
and data of a read, and between frames. The board pulls MDIO up, so a read
from an address that no PHY answers returns 0xFFFF.

``busy`` clears at the fall of MDC that ends bit 63, and the 16 data bits of a
read are in ``MDIO_STATUS`` from the same cycle. A frame therefore takes 25.6
us plus up to one MDC period of wait for its first fall. The first frame after
a core reset can wait longer, as given below.

Counted from cycle 0 after a core reset, the cycles are as follows. MDC is high
at the pin in the cycles whose number modulo 20 lies from 2 to 11. MDIO
changes at the start of the cycles that are 12 modulo 20, and a read bit is
sampled at the start of the cycles that are 1 modulo 20. For a write of
``MDIO_COMMAND`` taken in cycle ``t``, let ``c`` be the first cycle after
``t`` whose number is 10 modulo 20 and at least 630. Bit ``b`` of the frame
is on the pin from cycle ``c + 2 + 20 b``, and MDIO is released from cycle
``c + 922`` in a read and from cycle ``c + 1282`` after a write. A read of ``MDIO_STATUS`` taken in
cycle ``c + 1280`` returns ``busy`` set, and one taken from cycle ``c + 1281``
returns it clear, together with the data of a read frame.

A write of ``MDIO_COMMAND`` while ``busy`` is set, or with operation 0 or 3, is answered
with an error and starts nothing. A core reset in the middle of a frame holds
MDC low, releases MDIO and clears ``busy`` and the read data, and the next
command after the release runs in full.

The PHYs are clocked by MDC alone, so a PHY whose frame a core reset cut goes
on with it when MDC returns and takes the idle line's ones for the bits that
were not sent. A PHY that has taken the first start bit, bit 32, needs at most
31 more rises of MDC to reach the end of the frame. A PHY drives the line only
in a read, and a read cut after its register address still owes the turnaround
and the 16 data bits, so the PHY drives MDIO until the rise of MDC in bit 63,
the 18th rise after the cut. After every core reset the block therefore
keeps MDIO released for the first 32 rises of MDC, one more than the longest
remainder of a frame, in cycles 2 to 622. Every PHY has then left its frame,
and the first preamble finds the line idle. A write of ``MDIO_COMMAND`` taken
before cycle 630 is answered as at any other time and sets ``busy``, and its
frame is on the pin from cycle 632, 12.6 us after the release.

Clause 22 gives the station no way to abandon a frame, so a write that a core
reset cut is still finished by the PHYs with ones in place of the bits that
were not sent. A write cut inside its data sets the data bits after the cut
to ones in the addressed register, and a cut inside the PHY or register
address can reach a register that the command never named. The host reads
back the PHY registers that such a write could reach after the reset.

USB bridge
----------

The bridge carries the USB byte protocol of the interface specification
between the bridge chip's synchronous FIFO and the register and trace read
crossings. It runs on ``bridge_clk`` in the USB domain. Every pin passes a flop
in its I/O cell, and the bridge has a flop of its own on the fabric side of
each, so every path through its logic starts and ends at a fabric flop. The
I/O cell flop of an input takes what the bridge chip presents for its coming
edge (I/O timing, section USB bridge), and an output flop launches what the
chip takes at the edge after. With edge ``n`` of ``usb_clk`` following the
``bridge_clk`` edge that starts cycle ``n``, the stages are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle or edge
   * - strobe or byte decided (RD#, OE#, WR#, data, release of the data pins)
     - cycle ``t``
   * - bridge output flop loaded
     - end of cycle ``t``
   * - pin flop loaded
     - end of cycle ``t + 1``
   * - bridge chip acts on it
     - edge ``t + 3``
   * - RXF#, TXE# and data of that edge in the pin flops, then in the bridge's
       input flops
     - end of cycles ``t + 2`` and ``t + 3``
   * - outcome seen by the bridge's logic
     - cycle ``t + 4``

Each decision waits in a line of four stages for its outcome, so when the
bridge decides in cycle ``t`` it has seen the outcomes of the decisions up to
cycle ``t - 4`` and three are in flight.

Requests
~~~~~~~~

OE# falls one edge after the data pins are released and stays low while the
bridge waits for a request. RD# is low from the edge after OE# falls while the
bytes that the request still certainly holds exceed the reads in flight. A
request holds at least two bytes before its first byte has been seen, one more
after a 0xA5, and from its command byte on the rest of 8, 4 or 7 bytes for a
write, a read or a trace read. A byte is taken exactly on an edge with RD# and
RXF# both low, whatever the pattern of RXF#, and the bridge never reads a byte
beyond the last one of a request before it has answered. When a write request
waits in the FIFO and the last byte of the previous answer left on edge ``a``,
OE# falls on edge ``a + 5``, the start byte and the command byte are read on
edges ``a + 6`` and ``a + 7``, and the other six bytes on edges ``a + 11`` to
``a + 16``, because the command byte must be seen before they are read.

The bridge sees the last byte of a request in cycle ``c``. It answers an
unknown command, a trace read from a first record above 2,097,151 and every
address from 0x03C0 to 0x03FF itself, and offers the first answer byte in
cycle ``c + 1`` if it saw TXE# low on the edge before. Other requests go to
their crossing in cycle ``c + 1``, and the answer starts in the cycle after the
crossing's response.

The request time-out counts the cycles after the one that sees the 0xA5 of a
request. A request whose first byte came on edge ``e`` completes if its last
byte comes on edge ``e + 2^20`` or earlier. Otherwise the cycle that sees edge
``e + 2^20`` drops it and sets ``request_dropped``, and the byte of edge
``e + 2^20 + 1`` is the first outside the request.

Answers
~~~~~~~

The bridge holds up to four answer bytes that the chip is not yet known to
have taken, oldest first. In each cycle after an edge seen with TXE# low it
offers the oldest held byte not yet offered in the current run, or else takes
the next byte from its source and offers that, so while TXE# stays low one
byte leaves on every edge. The bridge drives the data pins from the first
cycle of an answer to the cycle that sees its last byte taken.

When the outcome of an offer of the current run is a refusal, a new run starts
from the refused byte, and the offers still in flight become stale. A stale
offer that the chip takes has passed an earlier byte of the same answer that
it refused, so it sets ``order_error``, and the answer as received holds that
byte early and again in its place. A taken offer of the current run is always
the next byte of the answer. An answer therefore arrives in order exactly when
``order_error`` is not set during it.

After an edge seen with TXE# high the bridge offers nothing in the next cycle.
An offer on edge ``n`` is thus made only when edge ``n - 4`` had TXE# low, and
a stale offer can be taken only when TXE# was high for one to three edges in a
row between them. When TXE# stays high for four edges or more, every stale
offer meets TXE# high, the answer arrives in order, and the high period of
``h`` edges costs ``h + 4`` edges of the answer.

The answer to a write of the USB bit of ``DOMAIN_RESET`` ends with every byte
known to be taken, and the bridge then raises ``reset_ready`` and reads nothing
until the USB reset (Clock and reset plan, section Resets).

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in its clock. A domain is in reset while its
``DOMAIN_RESET`` bit is set, while its PLL has not locked, and for a receive
domain while its RXC is lost. The reference clock domain, which holds the
reset controls, is reset only at power-on. Both pointers of a crossing FIFO
are cleared when either side is reset, and neither side accepts a transfer
while either side is in reset. The reset controls and both ends of each
register handshake sit outside the domains that they reset, so a write that
resets a domain is neither lost nor replayed.

.. list-table:: Effect of one domain's reset
   :header-rows: 1

   * - Domain
     - Effect
   * - Core
     - Buffer, queues, statistics and configuration return to reset values.
       Every ingress and transmit FIFO is cleared. Every port resynchronizes
       its credit before its first pick, and the schedulers initialize for
       1,024 cycles.
   * - Ethernet transmit
     - The MAC transmit sides return to idle, and a PAUSE frame being sent is
       cut. TXC keeps running. After the release a request that is still set
       starts a new PAUSE frame.
   * - RGMII receive ``i``
     - MAC state and ingress FIFO ``i`` are cleared. The segmenter drops its
       partial frame and resumes at the next frame start.
   * - Word clock, left or right
     - The transmit FIFOs of links 0 and 1 (left) or 2 and 3 (right) are
       cleared, and a cell being sent is cut. Cells in them are lost and
       counted, and the far end counts them as a sequence gap.
   * - Credit ``p``
     - The credit receiver realigns. The core sees no messages meanwhile,
       which has no effect unless it lasts long enough to stall the credit.
   * - SDRAM
     - The controller initializes the SDRAM again and capture is disabled.
       The trace FIFO is cleared, and records delivered meanwhile are lost
       and counted.
   * - USB
     - The bridge returns to idle, discards a partly received request and
       clears ``BRIDGE_STATUS``. A
       request already passed to a slave completes there, and its answer is
       dropped, so the host must read back a register that it was writing.

During a core reset the core offers nothing and accepts nothing. During the
1,024 initialization cycles the segmenters read and assemble, and their second
frames wait for the first commit response. A gigabit port fills the 512-word
ingress FIFO in 32.8 us, so the 20.5 us of initialization loses no frame.

.. list-table:: Ports held while the logic behind them is in reset
   :header-rows: 1

   * - Port
     - Not ready while
   * - Ingress FIFO write (MAC)
     - receive domain ``i`` or the core is in reset
   * - ``in_valid[i]``
     - ``in_flush[i]`` is high
   * - ``tx_ready[p]``
     - ``tx_flush[p]`` is high
   * - Transmit FIFO read (link transmitter)
     - its word clock domain or the core is in reset
   * - ``credit_valid[p]``
     - credit domain ``p`` is in reset
   * - ``trace_ready``
     - the SDRAM domain is in reset
   * - Register requests
     - the slave's domain is in reset, and the request completes with an
       error
   * - USB FIFO reads and writes
     - the USB domain is in reset

Until ``PORT_STATUS.initialized`` is set, a request to a scheduler register
other than a read of ``PORT_STATUS`` completes with an error in cycle
``t + 1``. Otherwise such a request would wait for the first slot at cycle
1,024 and time out after 256 cycles while still being carried out.

Resources
---------

Memories
~~~~~~~~

A DP16KD holds 18 Kbit as 1,024 x 18 or 2,048 x 9 with two ports, or 512 x 36
with one write and one read port.

.. list-table:: Block RAM use
   :header-rows: 1

   * - Memory
     - Organization
     - Word
     - EBRs
   * - Cell data
     - 9 banks of 2,048 x 72
     - 64 data and 8 check bits
     - 72
   * - Link lists
     - ``link_in`` and ``link_out``, 2,048 x 18 each
     - ``link_entry_t``, 18 bits
     - 4
   * - Free list
     - FIFO of 2,048 x 11
     - cell index
     - 2
   * - Queue descriptors, per scheduler
     - 1,024 x 40
     - ``descriptor_t``, head, head byte count, last flag, tail, count
     - 3
   * - Queue buckets, per scheduler
     - 1,024 x 67
     - ``bucket_t``, tokens, increment, cap, limit
     - 4
   * - Calendar, per scheduler
     - 2,048 x 11
     - entry
     - 2
   * - Ingress FIFO, per port
     - 512 x 72
     - ``ingress_word_t``
     - 2
   * - Transmit FIFO, per link
     - 512 x 72
     - ``tx_word_t``
     - 2
   * - Trace FIFO
     - 1,024 x 128
     - ``trace_record_t``
     - 8

The buffer manager takes 72 + 4 + 2 = 78 EBRs and each scheduler 3 + 4 + 2 =
9. The total is 78 + 4 x 9 + 4 x 2 + 4 x 2 + 8 = 138 of the 208 in the device
(66%), against the requirements' estimate of 128. The difference is 8 EBRs in
the schedulers, whose 40-bit descriptor, 67-bit bucket word and 11-bit
calendar entry fit no narrower organization, and 2 EBRs for the second link
RAM.

The committed buckets use no block RAM. Their increments and caps take a
register file of 8 x 35 bits per scheduler, which the FPGA maps onto 9
``TRELLIS_DPR16X4`` cells of distributed RAM.

Scheduler growth
~~~~~~~~~~~~~~~~

The committed buckets may grow each scheduler by at most a tenth of its own
size in the synthesized netlist of release 1.0, counting each ``CCU2C`` as two
LUT4 and each ``TRELLIS_DPR16X4`` as the six LUT4 sites of its three slices,
and may add no DP16KD. Flip-flops are reported beside them. nextpnr-ecp5
places a ``TRELLIS_DPR16X4`` in two slices in RAM mode, whose four LUT4 hold
its 64 bits, and in a third slice that takes the write port and whose two LUT4
are blocked for logic. The release 1.0 figures count LUT4 and CCU2C alone, so
the 12 ``TRELLIS_DPR16X4`` of the commit FIFO, which every scheduler had in
release 1.0, are left out on both sides. ``scripts/unit_report.py`` with
``--growth`` checks a synthesized netlist against this table.

.. list-table:: Growth limit per scheduler
   :header-rows: 1

   * - Scheduler
     - Release 1.0, LUT4
     - Limit of growth, LUT4
   * - 0
     - 7,934
     - 793
   * - 1
     - 7,875
     - 787
   * - 2
     - 7,888
     - 788
   * - 3
     - 7,885
     - 788

Each scheduler had 4,710 flip-flops in release 1.0.

Pins and banks
~~~~~~~~~~~~~~

The SDRAM takes 57 pins (6 clock and command, 2 bank, 13 address, 4 byte
masks, 32 data) and the USB bridge 15 (clock, 8 data, 2 status, 4 strobes).
The board places both on the bottom, but in this package the bottom has only
bank 4 with 24 user pins besides the configuration bank, against 72 needed.
They are therefore placed in bank 4 and the adjacent bank 3 on the lower right
edge. Bank 3 has 64 pins, so the two banks hold 88 and leave 16 spare. The RGMII ports take 48 pins, MDIO
2 and the reference clock 1, all in banks 0 and 1 (104 pins). The reference
clock is placed on ULC_GPLL1T_IN (B3, bank 0), a dedicated PLL input. Each of
banks 7 and 2 carries two links, 10 LVDS output pairs and 4 input pairs
(28 of its 48 pins). The pin and bank plan lists every pin.

Lane skew
~~~~~~~~~

The receiver deskews a quarter of the 1,667 ps bit time, 417 ps in all. The
device output skew of edge-aligned ODDRX2F outputs is assumed to be within
plus or minus 160 ps of the clock edge, which is 320 ps between two lanes
(an assumed figure, to be confirmed from the data sheet). That leaves 97 ps
for the board and connector, which the board meets by length matching the
five pairs of each link. Each link's five output pairs share one bank and one
edge clock.
