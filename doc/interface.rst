Cell shaper interface specification
===================================

This document lists what is seen at the pins, on the links, at the ports of
the synchronous core and in the registers. Bit 0 is the least significant bit
of every field, and multi-byte fields are sent least significant byte first
unless stated.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - I/O standard
     - Function
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS25
     - 25 MHz reference
   * - ``rgmii<n>_rxc``
     - 1
     - in
     - LVCMOS25
     - receive clock from PHY ``n`` (125 MHz)
   * - ``rgmii<n>_rx_ctl``, ``rgmii<n>_rxd``
     - 1, 4
     - in
     - LVCMOS25
     - receive control and data, both edges
   * - ``rgmii<n>_txc``
     - 1
     - out
     - LVCMOS25
     - transmit clock, 125 MHz, edge-aligned
   * - ``rgmii<n>_tx_ctl``, ``rgmii<n>_txd``
     - 1, 4
     - out
     - LVCMOS25
     - transmit control and data (idle)
   * - ``mdc``, ``mdio``
     - 1, 1
     - out, inout
     - LVCMOS25
     - shared management interface
   * - ``link<n>_clk``
     - 1 pair
     - out
     - LVDS
     - forwarded 300 MHz clock of link ``n``
   * - ``link<n>_lane``
     - 4 pairs
     - out
     - LVDS
     - 8b/10b lanes at 600 Mb/s
   * - ``link<n>_credit_clk``
     - 1 pair
     - in
     - LVDS
     - 75 MHz credit clock from the far end
   * - ``link<n>_credit``
     - 1 pair
     - in
     - LVDS
     - credit lane at 150 Mb/s, both edges
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``
     - 6
     - out
     - LVCMOS33
     - SDRAM clock and command
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - 2, 13, 4
     - out
     - LVCMOS33
     - SDRAM bank, address, byte masks
   * - ``sdram_dq``
     - 32
     - inout
     - LVCMOS33
     - SDRAM data
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - 60 MHz clock from the USB bridge
   * - ``usb_data``
     - 8
     - inout
     - LVCMOS33
     - FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 2
     - in
     - LVCMOS33
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 4
     - out
     - LVCMOS33
     - read strobe, write strobe, output enable, send immediate

The pin and bank plan gives the package pin of each.

Ports of the synchronous core
-----------------------------

Every port of ``shaper_core`` is synchronous to ``clk`` (50 MHz). ``<i>``
and ``<p>`` run over the four ingress and fabric ports, and the core has one
array port for each.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Function
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``in_valid[i]``, ``in_word[i]``, ``in_ready[i]``
     - in, in, out
     - ``ingress_word_t``
     - ingress FIFO read side; a word moves when valid and ready are high
   * - ``in_flush[i]``
     - in
     - 1
     - ingress FIFO in reset
   * - ``rx_tick[i]``
     - in
     - 1
     - synchronized RXC toggle
   * - ``rx_clock_lost[i]``
     - out
     - 1
     - RXC lost, holds receive domain ``i`` in reset
   * - ``tx_valid[p]``, ``tx_word[p]``, ``tx_ready[p]``
     - out, out, in
     - ``tx_word_t``
     - transmit FIFO write side
   * - ``tx_flush[p]``
     - in
     - 1
     - transmit FIFO in reset
   * - ``cell_sent[p]``
     - in
     - 1
     - one-cycle pulse per cell whose last symbol has been sent
   * - ``credit_valid[p]``, ``credit_message[p]``
     - in
     - ``credit_message_t``
     - one-cycle pulse with each valid credit message
   * - ``credit_tick[p]``
     - in
     - 1
     - synchronized credit clock toggle
   * - ``reg_valid``, ``reg_write``, ``reg_address``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - register request, held until ``reg_ack``
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - one-cycle response
   * - ``trace_valid``, ``trace_record``, ``trace_ready``
     - out, out, in
     - ``trace_record_t``
     - scheduling trace, at most one record per cycle

Ingress word
------------

.. list-table:: ``ingress_word_t``, 72 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``data``
     - frame bytes, first byte in bits 7:0
   * - 66:64
     - ``count_m1``
     - number of valid bytes minus one; valid bytes are the low ones
   * - 67
     - ``first``
     - first word of a frame
   * - 68
     - ``last``
     - last word of a frame
   * - 69
     - ``error``
     - on the last word: the frame is bad
   * - 70
     - ``oversize``
     - on the last word: the frame exceeded 1,522 bytes
   * - 71
     - ``spare``
     - zero

Transmit word
-------------

A cell is nine transmit words: the link header, then payload bytes 0 to 63.

.. list-table:: ``tx_word_t``, 72 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``data``
     - header or eight payload bytes, first byte in bits 7:0
   * - 64
     - ``first``
     - set on the header word
   * - 71:65
     - ``spare``
     - zero

Link header
-----------

.. list-table:: ``link_header_t``, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``dest``
     - destination
   * - 9:7
     - ``class_id``
     - class
   * - 11:10
     - ``ingress_port``
     - ingress port
   * - 12
     - ``first``
     - first cell of the frame
   * - 13
     - ``last``
     - last cell of the frame
   * - 19:14
     - ``count_m1``
     - payload bytes in the cell minus one
   * - 20
     - ``error``
     - an uncorrectable error was found in the cell
   * - 21
     - ``reserved``
     - zero
   * - 23:22
     - ``fabric_port``
     - link number
   * - 39:24
     - ``sequence_number``
     - per-link cell sequence number, the sent count at the pick
   * - 55:40
     - ``zero``
     - zero
   * - 63:56
     - ``check``
     - CRC-8 over header bytes 0 to 6

The CRC-8 has polynomial x^8 + x^2 + x + 1 and initial value zero. Bytes are
taken in order 0 to 6 and the bits of each byte least significant first,
each bit XORed into bit 7 of the register before the shift, as in
``shaper_pkg::crc8_byte``.

Lanes
-----

Each link has four lanes and a forwarded clock. A cell is 72 bytes (header
bytes 0 to 7, then payload), and byte ``j`` is sent on lane ``j mod 4`` as
the ``(j div 4)``-th data symbol of that lane. Every lane sends K28.5 before
the 18 data symbols of each cell, so a cell takes 19 symbol times. Between
cells every lane sends K28.0. The four lanes change cells together.

Symbols are standard 8b/10b with running disparity kept per lane and starting
negative after reset. Bit ``a`` of a symbol is sent first. The serializer sends
four bits per word clock cycle, earliest bit on ``D0`` of ODDRX2F. The
forwarded clock sends the pattern 1, 0, 1, 0 through the same gearing.

Credit lane
-----------

The far end sends credit messages back to back on the credit lane, two bits
per credit clock cycle (rising edge first), 8b/10b coded with bit ``a``
first. A message is seven symbols.

.. list-table:: Credit message
   :header-rows: 1

   * - Symbol
     - Content
   * - 0
     - K28.5
   * - 1
     - epoch
   * - 2, 3
     - received count, low byte first
   * - 4, 5
     - freed count, low byte first
   * - 6
     - CRC-8 over symbols 1 to 5, as for the link header

A message with a code error, a disparity error or a bad CRC is discarded.

Trace record
------------

.. list-table:: ``trace_record_t``, 128 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``timestamp``
     - cycle ``k`` of the decision slot
   * - 33:32
     - ``port``
     - fabric port
   * - 43:34
     - ``queue``
     - queue
   * - 54:44
     - ``cell_index``
     - cell index
   * - 60:55
     - ``count_m1``
     - byte count minus one
   * - 61, 62
     - ``first``, ``last``
     - frame position of the cell
   * - 63
     - ``lost_before``
     - one or more records were lost since the last one delivered
   * - 84:64
     - ``queue_tokens``
     - queue tokens after the debit
   * - 105:85
     - ``class_tokens``
     - class tokens after the debit
   * - 126:106
     - ``port_tokens``
     - port tokens after the debit
   * - 127
     - ``reserved``
     - zero

A record is delivered in cycle ``k + 4`` of its slot. If ``trace_ready`` is
low then, the record is lost and counted, and the next delivered record has
``lost_before`` set.

USB byte protocol
-----------------

The host sends requests as byte strings, and the bridge answers each in turn.
Bytes outside a request that are not 0xA5 are discarded.

.. list-table::
   :header-rows: 1

   * - Request
     - Host sends
     - Bridge answers
   * - Register write
     - 0xA5, 0x01, address (2 bytes, high first), data (4 bytes, high first)
     - 0x5A, 0x01, status
   * - Register read
     - 0xA5, 0x02, address (2 bytes, high first)
     - 0x5A, 0x02, status, data (4 bytes, high first)

Status 0x00 is success, 0x01 an error response from the register bus, and
0x02 an unknown command. A request to a slave whose domain is in reset, to an
unmapped address, or one that is not answered within 256 cycles of the slave
clock completes with status 0x01.

Register map
------------

Addresses are byte addresses of 32-bit registers. RW registers read back what
was written. Unlisted addresses give an error response.

A request is taken in the first cycle ``t`` in which ``reg_valid`` is high.
Registers outside the schedulers answer in cycle ``t + 1``. Scheduler
registers answer as stated in their section.

Global registers (core)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48514F53
     -
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     -
   * - 0x0008
     - ``CYCLE``
     - RO
     - 0
     - core cycle count
   * - 0x0010
     - ``ECC_INJECT``
     - RW
     - 0
     - 0: single error, 1: double error; cleared when injected
   * - 0x0014
     - ``ECC_CORRECTED``
     - RO
     - 0
     - corrected words
   * - 0x0018
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - uncorrectable words
   * - 0x001C
     - ``FREE_CELLS``
     - RO
     - 2048
     - free-list count
   * - 0x0020
     - ``TRACE_LOST``
     - RO
     - 0
     - trace records lost

Reset control (reference clock domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0100
     - ``DOMAIN_RESET``
     - RW
     - bit 0 core, 1 Ethernet transmit, 2 to 5 receive 0 to 3, 6 word clock
       left, 7 word clock right, 8 to 11 credit 0 to 3, 12 SDRAM, 13 USB
   * - 0x0104
     - ``DOMAIN_STATUS``
     - RO
     - same bits, set while the domain is in reset for any reason

A domain stays in reset while its ``DOMAIN_RESET`` bit is set. The USB bit is
cleared by hardware: the write is answered first, and the reset then lasts 16
reference clock cycles.

Classifier and admission (core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0200 + 4 pcp
     - ``PCP_CLASS[pcp]``
     - RW
     - pcp
     - 2:0 class
   * - 0x0240 + 4 i
     - ``PORT_DEFAULT[i]``
     - RW
     - 0
     - 2:0 class, 14:8 destination
   * - 0x0400 + 4 d
     - ``DEST_PORT[d]``
     - RW
     - d mod 4
     - 1:0 fabric port
   * - 0x0600 + 16 i + 4 f
     - ``PAIR_LIMIT[i][f]``
     - RW
     - 512
     - 11:0 cells
   * - 0x0640 + 16 i + 4 f
     - ``PAIR_COUNT[i][f]``
     - RO
     - 0
     - 11:0 cells

Statistics (core)
~~~~~~~~~~~~~~~~~

Counters are 32 bits, wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
   * - 0x0800 + 32 i + 0
     - ``FRAMES_COMMITTED[i]``
   * - 0x0800 + 32 i + 4
     - ``FRAMES_ERROR[i]`` (error flag, including oversize)
   * - 0x0800 + 32 i + 8
     - ``FRAMES_ADMISSION[i]`` (pair limit or buffer full)
   * - 0x0800 + 32 i + 12
     - ``FRAMES_QUEUE_LIMIT[i]`` (commit refused)
   * - 0x0800 + 32 i + 16
     - ``FRAMES_CUT[i]`` (flush, missing end, 25th cell)
   * - 0x0900 + 32 p + 0
     - ``CELLS_PICKED[p]``
   * - 0x0900 + 32 p + 4
     - ``CELLS_LOST[p]`` (transmit FIFO flush)
   * - 0x0900 + 32 p + 8
     - ``RESYNCS[p]``
   * - 0x0900 + 32 p + 12
     - ``HALTS[p]``

Scheduler ``p`` (core, base ``0x1000 + 0x100 p``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to these registers take effect in cycle ``k`` of the scheduler's first
slot with ``k > t``, and the bus is answered in that cycle. Reads of direct
registers are answered in cycle ``t + 1``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``PORT_CONTROL``
     - RW
     - 0
     - 0 enable
   * - 0x04
     - ``PORT_STATUS``
     - RO
     -
     - 0 halted, 1 resynchronizing, 2 credit clock lost, 3 initialized
   * - 0x08
     - ``CREDIT_DEPTH``
     - RW
     - 16
     - 15:0 far-end depth in cells
   * - 0x0C
     - ``RESYNC_WAIT``
     - RW
     - 128
     - 15:0 cycles
   * - 0x10
     - ``STALL_TIMEOUT``
     - RW
     - 1024
     - 15:0 cycles
   * - 0x14
     - ``SENT_COUNT``
     - RO
     - 0
     - 15:0
   * - 0x18
     - ``CREDIT_COUNTS``
     - RO
     - 0
     - 15:0 received, 31:16 freed
   * - 0x1C
     - ``CREDIT_EPOCH``
     - RO
     - 0
     - 7:0 epoch in use
   * - 0x20
     - ``CAL_CONTROL``
     - RW
     - 1
     - 0 default table
   * - 0x24
     - ``CAL_LENGTH``
     - RW
     - 1280
     - 11:0 entries, 2 to 2,048
   * - 0x28
     - ``PORT_INCREMENT``
     - RW
     - 0
     - 17:0
   * - 0x2C
     - ``PORT_CAP``
     - RW
     - 0
     - 16:0 bytes
   * - 0x30
     - ``PORT_TOKENS``
     - RW
     - 0
     - 20:0
   * - 0x40 + 16 c
     - ``CLASS_INCREMENT[c]``
     - RW
     - 0
     - 17:0
   * - 0x44 + 16 c
     - ``CLASS_CAP[c]``
     - RW
     - 0
     - 16:0 bytes
   * - 0x48 + 16 c
     - ``CLASS_TOKENS[c]``
     - RW
     - 0
     - 20:0
   * - 0xC0
     - ``TABLE_ADDRESS``
     - RW
     - 0
     - 10:0 index, 13:12 table (0 queue bucket, 1 descriptor, 2 calendar)
   * - 0xC4
     - ``TABLE_DATA0``
     - RW
     - 0
     - bucket tokens, descriptor head, calendar entry
   * - 0xC8
     - ``TABLE_DATA1``
     - RW
     - 0
     - bucket increment, descriptor tail
   * - 0xCC
     - ``TABLE_DATA2``
     - RW
     - 0
     - bucket 16:0 cap and 27:17 limit; descriptor 10:0 count, 16:11
       head byte count minus one, 17 head last
   * - 0xD0
     - ``TABLE_COMMAND``
     - WO
     -
     - 1 read, 2 write (descriptors are read-only)

A table command is carried out in the scheduler's next slot: a queue bucket
in cycle ``k`` on port B, a descriptor read in cycle ``k + 2`` on port B, a
calendar entry in cycle ``k + 1`` on port B. The bus is answered in the cycle
after the access, and a read leaves its result in the data registers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Refill and debit on one queue bucket in one slot
     - both apply, refills first; the debit never underflows
   * - Two refills of one bucket in one slot
     - both apply in calendar order, each capped
   * - Host write and refill or debit on one bucket
     - the host word is written first and the slot's refills and debit apply
       to it
   * - Enqueue commit and dequeue on one queue in one slot
     - the dequeue applies first and the enqueue sees its result; a queue
       emptied by the dequeue takes the commit as its new head
   * - Enqueue commit to a queue of zero cells
     - the queue becomes eligible from slot ``m + 2``
   * - Host read of a descriptor while traffic runs
     - returns the descriptor after the dequeue and enqueue of the previous
       slot
   * - Host write of a calendar entry
     - takes effect from the next slot of that scheduler
   * - Full trace FIFO
     - the record is lost and counted; the next delivered one is marked
   * - Request to a slave in reset
     - completes with an error response
