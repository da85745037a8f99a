Cell shaper interface specification
===================================

This document lists what is seen at the pins, on the links, at the ports of
the synchronous core and of the ASIC boundary, and in the registers. Bit 0 is
the least significant bit of every field, and multi-byte fields are sent least
significant byte first unless stated. Behaviour and timing are defined in the cell shaper
specification.

Top-level ports
---------------

``<n>`` runs from 0 to 3 over the RGMII ports and the links.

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
     - 25 MHz reference, on ULC_GPLL1T_IN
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
     - transmit control and data (idle and PAUSE frames)
   * - ``mdc``, ``mdio``
     - 1, 1
     - out, inout
     - LVCMOS25
     - shared management interface, 2.5 MHz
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
     - SDRAM clock (100 MHz) and command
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
     - read strobe, write strobe, output enable, send immediate (held high)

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
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``in_valid[i]``, ``in_word[i]``, ``in_ready[i]``
     - in, in, out
     - 1, ``ingress_word_t``, 1
     - ingress FIFO read side, a word moves when valid and ready are high
   * - ``in_flush[i]``
     - in
     - 1
     - ingress FIFO in reset, asserted at once by the core reset and in the
       core clock by the receive domain's reset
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
     - 1, ``tx_word_t``, 1
     - transmit FIFO write side
   * - ``tx_flush[p]``
     - in
     - 1
     - transmit FIFO in reset and the three cycles after, asserted at once by
       the core reset and in the core clock by the word clock domain's reset
   * - ``cell_sent[p]``
     - in
     - 1
     - one-cycle pulse per cell whose last symbol has been sent
   * - ``credit_valid[p]``, ``credit_message[p]``
     - in
     - 1, ``credit_message_t``
     - one-cycle pulse with each valid credit message
   * - ``credit_tick[p]``
     - in
     - 1
     - synchronized credit clock toggle
   * - ``reg_valid``, ``reg_write``, ``reg_address``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - register request
   * - ``reg_table_write``
     - in
     - 1
     - the request is a write of 2 to a scheduler's ``TABLE_COMMAND``
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - one-cycle response
   * - ``trace_valid``, ``trace_record``, ``trace_ready``
     - out, out, in
     - 1, ``trace_record_t``, 1
     - scheduling trace, at most one record per cycle
   * - ``pause_request[i]``
     - out
     - 1
     - PAUSE request of ingress port ``i``
   * - ``pause_quanta[i]``
     - out
     - 16
     - ``PAUSE_QUANTA[i]``, the pause time for the MAC of port ``i``

``reg_valid`` is high from the cycle in which a request is taken to the cycle
of its ``reg_ack``, with the other request signals steady, and is low in at
least the cycle after ``reg_ack``. ``reg_table_write`` is the decode of
``reg_write``, ``reg_address`` and ``reg_wdata`` for a table write command,
registered beside them, so that the scheduler's eligibility registers do not
wait for the decode. It must agree with them in every cycle.

Every output of ``shaper_core`` is taken from registers, so no output depends
on an input of the same cycle. ``in_ready`` does not fall with ``in_flush``,
and ``tx_valid`` does not fall with ``tx_flush``. The crossing FIFO holds
``in_valid`` and ``tx_ready`` low while it is flushed, and the core takes no
ingress word and moves no transmit word in a flushed cycle.

Ports of the ASIC boundary
--------------------------

``shaper_chip`` is the ASIC boundary around the core and its crossings. Each
group of its ports belongs to one clock domain, and its ``_rst_n`` and
``_por_n`` inputs are the domain and power-on resets of the clock and reset
plan. ``<n>`` runs over the four RGMII ports and links, and link ``n`` takes
``word_clk[n / 2]``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Type
     - Clock
     - Reset
     - Transfer
   * - ``ref_clk``, ``core_clk``, ``eth_clk``, ``usb_clk``, ``sdram_clk``,
       ``rx_clk[n]``, ``word_clk[2]``, ``credit_clk[n]``
     - in
     - 1 each
     -
     -
     - clock of each domain, ``usb_clk`` being ``bridge_clk``
   * - ``core_rst_n``, ``usb_rst_n``, ``sdram_rst_n``, ``rx_rst_n[n]``,
       ``word_rst_n[2]``
     - in
     - 1 each
     -
     -
     - domain resets
   * - ``ref_por_n``, ``core_por_n``, ``eth_por_n``, ``usb_por_n``,
       ``sdram_por_n``, ``word_por_n[2]``, ``credit_por_n[n]``
     - in
     - 1 each
     -
     -
     - power-on resets
   * - ``req_valid``, ``req_write``, ``req_address``, ``req_wdata``
     - in
     - 1, 1, 16, 32
     - ``usb_clk``
     - ``usb_por_n``
     - register request, held until ``resp_valid`` and low in the cycle
       after it
   * - ``resp_valid``, ``resp_rdata``, ``resp_error``
     - out
     - 1, 32, 1
     - ``usb_clk``
     - ``usb_por_n``
     - one-cycle answer
   * - ``control_valid``, ``control_write``, ``control_address``,
       ``control_wdata``
     - out
     - 1, 1, 16, 32
     - ``ref_clk``
     - ``ref_por_n``
     - request to the reset controller, held until ``control_ack`` and low
       in the cycle after it
   * - ``control_ack``, ``control_rdata``, ``control_error``
     - in
     - 1, 32, 1
     - ``ref_clk``
     - ``ref_por_n``
     - one-cycle answer
   * - ``trace_reg_valid``, ``trace_reg_write``, ``trace_reg_address``,
       ``trace_reg_wdata``
     - out
     - 1, 1, 16, 32
     - ``sdram_clk``
     - ``sdram_por_n``
     - request to the trace store, held until ``trace_reg_ack`` and low in
       the cycle after it
   * - ``trace_reg_ack``, ``trace_reg_rdata``, ``trace_reg_error``
     - in
     - 1, 32, 1
     - ``sdram_clk``
     - ``sdram_por_n``
     - one-cycle answer
   * - ``host_read_valid``, ``host_read_first_record``, ``host_read_count``
     - in
     - 1, 21, 16
     - ``usb_clk``
     - ``usb_por_n``
     - trace read from the bridge, held until ``host_read_ack`` and low in
       the cycle after it
   * - ``host_read_ack``, ``host_read_error``
     - out
     - 1, 1
     - ``usb_clk``
     - ``usb_por_n``
     - one-cycle answer, ahead of any word
   * - ``host_word_valid``, ``host_word_data``
     - out
     - 1, 32
     - ``usb_clk``
     - ``usb_por_n``, and ``host_word_valid`` low from the third or fourth
       cycle of a USB reset
     - record words of the read, a word moves when valid and ready are high
   * - ``host_word_ready``
     - in
     - 1
     - ``usb_clk``
     - ``usb_rst_n``
     - the bridge takes the word offered
   * - ``host_word_cut``
     - out
     - 1
     - ``usb_clk``
     - ``usb_por_n``
     - one-cycle pulse when a reset cuts the read
   * - ``trace_read_valid``, ``trace_read_first_record``,
       ``trace_read_count``
     - out
     - 1, 21, 16
     - ``sdram_clk``
     - ``sdram_por_n``
     - trace read to the trace store, held until ``trace_read_ack`` and low
       in the cycle after it
   * - ``trace_read_ack``, ``trace_read_error``
     - in
     - 1, 1
     - ``sdram_clk``
     - ``sdram_por_n``
     - one-cycle answer, ahead of any word
   * - ``trace_word_valid``, ``trace_word_data``, ``trace_word_last``,
       ``trace_word_ready``
     - in, in, in, out
     - 1, 32, 1, 1
     - ``sdram_clk``
     - ``sdram_rst_n``
     - record words from the trace store, a word moves when valid and ready
       are high, and ``trace_word_last`` marks the final word of the read
   * - ``trace_out_valid``, ``trace_out_record``, ``trace_out_ready``
     - out, out, in
     - 1, ``trace_record_t``, 1
     - ``sdram_clk``
     - ``sdram_rst_n``
     - trace FIFO read side, a record moves when valid and ready are high
   * - ``rx_write[n]``, ``rx_word[n]``, ``rx_ready[n]``
     - in, in, out
     - 1, ``ingress_word_t``, 1
     - ``rx_clk[n]``
     - ``rx_rst_n[n]``
     - ingress FIFO write side, the word is taken in a cycle in which
       ``rx_write`` and ``rx_ready`` are high
   * - ``link_valid[n]``, ``link_word[n]``, ``link_read[n]``
     - out, out, in
     - 1, ``tx_word_t``, 1
     - ``word_clk[n / 2]``
     - ``word_rst_n[n / 2]``
     - first-word-fall-through read of the transmit FIFO, the word moves in
       a cycle in which ``link_valid`` and ``link_read`` are high
   * - ``link_cell_ready[n]``
     - out
     - 1
     - ``word_clk[n / 2]``
     - ``word_rst_n[n / 2]``
     - high while at least nine words, a whole cell, can be read
   * - ``link_cell_done[n]``
     - in
     - 1
     - ``word_clk[n / 2]``
     - ``word_por_n[n / 2]``
     - one-cycle pulse after the last symbol of a cell, in the cycle before the ODDRX2F takes its last bits
   * - ``credit_received[n]``, ``credit_received_message[n]``
     - in
     - 1, ``credit_message_t``
     - ``credit_clk[n]``
     - ``credit_por_n[n]``
     - one-cycle pulse with each valid credit message
   * - ``rx_toggle[n]``, ``credit_toggle[n]``
     - in
     - 1, 1
     - ``rx_clk[n]``, ``credit_clk[n]``
     - power-on only, at the source
     - clock watchdog toggle flops of the MAC and the credit receiver,
       synchronized into ``core_clk``
   * - ``rx_clock_lost[n]``
     - out
     - 1
     - ``core_clk``
     - ``core_rst_n``
     - as in the core's table
   * - ``eth_pause_request[n]``, ``eth_pause_quanta[n]``
     - out
     - 1, 16
     - ``eth_clk``
     - ``eth_por_n``
     - ``pause_request[n]`` and ``pause_quanta[n]`` of the core, carried
       into ``eth_clk`` as one word for all four ports
   * - ``mdc``, ``mdio_out``, ``mdio_enable``, ``mdio_in``
     - out, out, out, in
     - 1 each
     - ``core_clk``
     - ``core_rst_n``
     - management interface, with ``mdc`` at 2.5 MHz and ``mdio_out``
       driven while ``mdio_enable`` is high

A request on ``req_*`` or ``host_read_*`` is taken only while the USB domain
is out of reset. The crossing passes it on only while the slave's domain is
out of reset and withdraws it when the slave enters reset or leaves it
unanswered for 256 cycles, as the USB byte protocol states. The crossings see
each domain reset through ``lib_reset_view``, from the second or third cycle
of the reset until the third cycle after it (Clock and reset plan, section
Transfers in reset). The ``link_cell_done`` pulses of
one link must be at least three core cycles apart, which the 19 symbol times
of a cell always give. A credit message that arrives while the one before is
still crossing is dropped, which only delays credit because every message
carries cumulative counts.

A USB reset abandons the request in flight, and its crossing drops the
answer. Because ``resp_valid`` and ``host_read_ack`` are reset only at
power-on, an answer that completes in the first three cycles of the reset
still pulses while the bridge has no request outstanding, and the bridge,
being in reset, ignores it.

Word formats
------------

Ingress word
~~~~~~~~~~~~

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
     - number of valid bytes minus one, valid bytes being the low ones
   * - 67
     - ``first``
     - first word of a frame
   * - 68
     - ``last``
     - last word of a frame
   * - 69
     - ``error``
     - on the last word, the frame is bad
   * - 70
     - ``oversize``
     - on the last word, the frame exceeded 1,522 bytes
   * - 71
     - ``spare``
     - zero

Transmit word
~~~~~~~~~~~~~

A cell is nine transmit words, the link header and then payload bytes 0 to 63.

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

Stored header and bank word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank word is 72 bits, the data in bits 63:0 and the SECDED check byte in
bits 71:64.

.. list-table:: ``stored_header_t``, 64 bits, bank 0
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
   * - 21:20
     - ``fabric_port``
     - fabric port
   * - 63:22
     - ``spare``
     - zero

Link header
~~~~~~~~~~~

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
   * - 47:40
     - ``epoch``
     - epoch in use at the pick
   * - 55:48
     - ``zero``
     - zero
   * - 63:56
     - ``check``
     - CRC-8 over header bytes 0 to 6

The CRC-8 has polynomial x^8 + x^2 + x + 1 and initial value zero. Bytes are
taken in order 0 to 6 and the bits of each byte least significant first,
each bit XORed into bit 7 of the register before the shift, as in
``shaper_pkg::crc8_byte``. Bytes 0x01 to 0x07 give 0x7E. A header with
destination 5, class 3, ingress port 1, ``first`` set, ``count_m1`` 63,
fabric port 2, sequence number 0x1234 and epoch 0 is 0x8D000012348FD585.

Internal formats
~~~~~~~~~~~~~~~~

These words are seen through the table registers and the trace, and are
shared by the RTL and the model.

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Fields, from bit 0
   * - ``link_entry_t``
     - 18
     - 10:0 ``cell_index``, 16:11 ``count_m1``, 17 ``last``
   * - ``descriptor_t``
     - 40
     - 10:0 ``head``, 16:11 ``head_count_m1``, 17 ``head_last``, 28:18
       ``tail``, 39:29 ``count``
   * - ``bucket_t``
     - 67
     - 20:0 ``tokens``, 38:21 ``increment``, 55:39 ``cap``, 66:56 ``limit``
   * - ``commit_t``
     - 46
     - 0 ``head_last``, 6:1 ``head_count_m1``, 11:7 ``cells``, 22:12
       ``tail``, 33:23 ``head``, 43:34 ``queue``, 45:44 ``ingress_port``
   * - ``pick_t``
     - 45
     - 15:0 ``sequence_number``, 23:16 ``epoch``, 34:24 ``cell_index``,
       44:35 ``queue``
   * - ``credit_message_t``
     - 40
     - 15:0 ``freed``, 31:16 ``received``, 39:32 ``epoch``

Trace record
~~~~~~~~~~~~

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
     - ``committed``
     - the pick was made in the committed tier

A record is delivered in cycle ``k + 4`` of its slot. If ``trace_ready`` is
low then, the record is lost and counted, and the next delivered record has
``lost_before`` set. In the SDRAM and on the USB bridge a record is 16 bytes,
byte 0 holding bits 7:0.

Links
-----

Symbols
~~~~~~~

Symbols are standard 8b/10b with running disparity kept per lane and starting
negative after reset. Bit ``a`` of a symbol is sent first. At the ports of
``encoder_8b10b`` and ``decoder_8b10b`` a symbol word holds bit ``a`` in
bit 0, and a disparity flag of 1 means a positive running disparity.

.. list-table:: Control symbols
   :header-rows: 1

   * - Symbol
     - Byte
     - Use
   * - K28.5
     - 0xBC
     - start of a cell on every lane, start of a credit message
   * - K28.0
     - 0x1C
     - idle on every lane between cells

No other control symbol is sent. Only K28.5 contains the comma, so a receiver
aligns on the start of a cell or message and keeps that alignment through
idles.

Lanes
~~~~~

Each link has four lanes and a forwarded clock. A cell is 72 bytes (header
bytes 0 to 7, then payload), and byte ``j`` is sent on lane ``j mod 4`` as
the ``(j div 4)``-th data symbol of that lane. Every lane sends K28.5 before
the 18 data symbols of each cell, so a cell takes 19 symbol times. Between
cells every lane sends K28.0. The four lanes change cells together.

The serializer sends four bits per word clock cycle, earliest bit on ``D0`` of
ODDRX2F. The forwarded clock sends the pattern 1, 0, 1, 0 through the same
gearing.

Credit lane
~~~~~~~~~~~

The far end sends credit messages back to back on the credit lane, two bits
per credit clock cycle (rising edge first), 8b/10b coded with bit ``a``
first. A symbol may begin on either edge of the credit clock, because the
receiver aligns on K28.5 at either bit of a cycle. A message is seven symbols
(467 ns).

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
Epoch 3, received count 0x0102 and freed count 0x00FF give the CRC 0x18.

USB byte protocol
-----------------

The host sends requests as byte strings, and the bridge answers each in turn.
Bytes outside a request that are not 0xA5 are discarded. A request is carried
out once all its bytes have arrived. A request whose last byte has not arrived
by the 2^20-th edge of ``usb_clk`` after the edge that delivered its first
byte (17.48 ms) is dropped without an answer, ``BRIDGE_STATUS`` bit 1 is set,
and the bytes that follow are discarded up to the next 0xA5. A host that is killed in mid-request therefore
leaves nothing that the next session's bytes can complete, once that time has
passed. A working host sends each request inside one USB packet, so its bytes
arrive within microseconds of each other.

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
   * - Trace read
     - 0xA5, 0x03, first record (3 bytes, high first), record count (2 bytes,
       high first)
     - 0x5A, 0x03, status, then 16 bytes per record if the status is 0x00

Status 0x00 is success, 0x01 an error response, and 0x02 an unknown command.
After an unknown command byte the bridge answers 0x5A, the command and 0x02,
and then discards bytes up to the next 0xA5. A request to a slave whose domain
is in reset, to an unmapped address, or one that is not answered within 256
cycles of the slave clock completes with status 0x01, and so does a trace read
while capture is enabled, before the SDRAM is initialized, with a record count
of zero, or with a first record above 2,097,151. Records beyond the last one
wrap to record 0.

Trace read
~~~~~~~~~~

A trace read returns the records in order, each as the 16 bytes of its
``trace_record_t`` with byte 0 (bits 7:0) first. A record slot that was not
written since the SDRAM was initialized returns whatever the SDRAM holds. The
bridge checks the first record itself and answers a value above 2,097,151
without passing the request on. Otherwise the request crosses to the SDRAM
domain, and the status byte is sent once the trace store has accepted or
refused it. The record bytes follow as they are read from the SDRAM, and the
host may stall them with TXE# for any time.

The bridge takes exactly the bytes that the bridge chip delivers on edges with
RXF# and RD# low, whatever the pattern of RXF#, and reads no byte beyond the
last one of a request before it has answered.

Answer bytes leave at one byte per edge while TXE# stays low. The bridge
offers them on consecutive edges and learns whether an edge took its byte only
after offering on the three edges that follow it. A refused byte is offered
again together with the bytes after it, and the bridge offers nothing after an
edge on which it saw TXE# high. When the bridge chip raises TXE# for one to
three edges, the bytes offered after the refused one can be taken ahead of
it. The bridge detects every byte that is taken while an earlier byte of the
same answer, refused, has not yet been taken, and sets ``BRIDGE_STATUS``
bit 0. The answer as received then holds bytes out of order or repeated. The
bit is set for no other reason, so an answer during which TXE# rises only for
four edges or more at a time always arrives in order. The host reads ``BRIDGE_STATUS`` after every trace read and
at the end of every batch of register requests. If bit 0 is set, it reads
until the bridge is silent, clears the bit and repeats the read or the batch.

The bridge takes no other request until the last byte of a trace read has
left. A read of 65,535 records is 1,048,560 bytes, which takes about 17.5 ms
at the bridge's 60 MB/s.

A reset of the SDRAM domain while record bytes are still owed cuts the read.
The bridge then sends 0xFF for every byte still owed, so the answer keeps its
length. A stored record ends in 0xFF only when it is a pick of the committed
tier with port tokens of at least 130,048 bytes after its debit, which needs a
port cap of that size. With smaller port caps, a record whose last byte is
0xFF was completed by the bridge. Because the bridge passes one request at a time,
a ``DOMAIN_RESET`` write cannot reach the reset controller during a trace read,
and only a loss of the system PLL lock can cut one. A reset of the USB domain
drops the rest of the answer, and the next trace read waits until the words of
the abandoned one have left the trace store.

Register map
------------

Addresses are byte addresses of 32-bit registers. RW registers read back what
was written, with unused bits reading zero. A W1C register reads its status
bits, and a write of 1 to a bit clears it. Unlisted addresses give an error
response. A write to an RO register is acknowledged and has no effect.

A request is taken in the first cycle ``t`` in which ``reg_valid`` is high.
Registers outside the schedulers answer in cycle ``t + 1``. Scheduler
registers answer as stated in their section. The slave of each group is named
in its heading, and each slave has its own handshake.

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
     - core cycle number ``t`` of the read
   * - 0x0010
     - ``ECC_INJECT``
     - RW
     - 0
     - 0 type (0 single error, 1 double error). A write arms one injection,
       and the register reads 0 once it is made.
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
     - indices in the free list
   * - 0x0020
     - ``TRACE_LOST``
     - RO
     - 0
     - trace records that met ``trace_ready`` low since the last core reset.
       Records cleared from the trace FIFO by a reset are neither written nor
       counted.

Reset control (reference clock domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``DOMAIN_RESET``
     - RW
     - 0
     - bit 0 core, 1 Ethernet transmit, 2 to 5 receive 0 to 3, 6 word clock
       left, 7 word clock right, 8 to 11 credit 0 to 3, 12 SDRAM, 13 USB
   * - 0x0104
     - ``DOMAIN_STATUS``
     - RO
     -
     - same bits, set while the domain is in reset for any reason, and 16
       system PLL locked, 17 left edge PLL locked, 18 right edge PLL locked,
       19 USB PLL locked
   * - 0x0108
     - ``PLL_LOCK_LOST``
     - W1C
     - 0
     - 0 system PLL, 1 left edge PLL, 2 right edge PLL, 3 USB PLL. A bit is
       set when the lock of its PLL falls, and a write of 1 clears it.

A domain stays in reset while its ``DOMAIN_RESET`` bit is set. The USB bit is
cleared by hardware. The write is answered first, and the reset starts once the
answer has left the bridge, however long TXE# is high, and lasts 16 reference
clock cycles. The bridge reads no byte of a later request before the reset, so
the first request after it finds the USB bit of ``DOMAIN_RESET`` and
``DOMAIN_STATUS`` clear. These registers are reset only at power-on.
``PLL_LOCK_LOST`` starts at zero from device configuration and has no other
reset, so a loss of the system PLL lock, which starts the power-on reset
again, still reads there.

USB bridge (USB domain)
~~~~~~~~~~~~~~~~~~~~~~~

The bridge answers every address from 0x03C0 to 0x03FF itself, in the cycle
after it sees the last byte of the request, and the request reaches no other
slave. Addresses other than 0x03C0 in that range answer with an error
response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x03C0
     - ``BRIDGE_STATUS``
     - W1C
     - 0
     - 0 order error (a byte of an answer was taken while an earlier byte of
       the same answer, refused, had not yet been taken), 1 request dropped
       by the request time-out. A write of 1 clears a bit before the write is
       answered.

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
     - 127
     - 11:0 cells
   * - 0x0640 + 16 i + 4 f
     - ``PAIR_COUNT[i][f]``
     - RO
     - 0
     - 11:0 cells

Management and PAUSE (core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MDIO_COMMAND`` and ``MDIO_STATUS`` belong to the MDIO block, which sits
beside the synchronous core in the core clock and is reset with it. Requests
from 0x0280 to 0x0287 go to the block through its own crossing and never reach
``shaper_core``, and other addresses in that range answer with an error. The
PAUSE registers are core registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0280
     - ``MDIO_COMMAND``
     - RW
     - 0
     - 15:0 write data, 20:16 register, 25:21 PHY address, 27:26 operation
       (1 write, 2 read). A write starts a management frame. A read returns
       the last value written.
   * - 0x0284
     - ``MDIO_STATUS``
     - RO
     - 0
     - 15:0 read data of the last read, 16 busy. A write is answered with
       an error.
   * - 0x0300 + 16 i
     - ``PAUSE_CONTROL[i]``
     - RW
     - 0
     - 0 enable, 27:16 threshold in cells
   * - 0x0304 + 16 i
     - ``PAUSE_QUANTA[i]``
     - RW
     - 0xFFFF
     - 15:0 pause time in quanta of 512 bit times

A management frame is 64 MDC cycles (25.6 us) with a preamble of 32 ones.
``busy`` is set from the write of ``MDIO_COMMAND`` until the frame ends. After
a core reset the first frame waits until any PHY whose frame the reset cut has
finished it, with MDC running and MDIO released. The specification gives the
frame, the edges on which MDIO changes and is sampled, the outcome of a core
reset during a frame and the length of that wait, in section Management
interface.

Statistics (core)
~~~~~~~~~~~~~~~~~

Counters are 32 bits, read-only, wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x0800 + 32 i + 0
     - ``FRAMES_COMMITTED[i]``
     - frames accepted by a scheduler
   * - 0x0800 + 32 i + 4
     - ``FRAMES_ERROR[i]``
     - frames with the error flag, including oversize
   * - 0x0800 + 32 i + 8
     - ``FRAMES_ADMISSION[i]``
     - frames dropped at a pair limit or with the buffer full
   * - 0x0800 + 32 i + 12
     - ``FRAMES_QUEUE_LIMIT[i]``
     - frames whose commit was refused
   * - 0x0800 + 32 i + 16
     - ``FRAMES_CUT[i]``
     - frames cut by a flush, a missing end or a 25th cell
   * - 0x0900 + 32 p + 0
     - ``CELLS_PICKED[p]``
     - picks
   * - 0x0900 + 32 p + 4
     - ``CELLS_LOST[p]``
     - cells lost to a transmit FIFO flush
   * - 0x0900 + 32 p + 8
     - ``RESYNCS[p]``
     - resynchronizations started, including the one in cycle 0 after a
       core reset
   * - 0x0900 + 32 p + 12
     - ``HALTS[p]``
     - halts
   * - 0x0900 + 32 p + 16
     - ``CELLS_RESTART[p]``
     - cells numbered before a far-end restart that the far end dropped,
       taken from the received count of the new epoch
   * - 0x0900 + 32 p + 20
     - ``CELLS_COMMITTED[p]``
     - picks of the committed tier, also counted in ``CELLS_PICKED[p]``

Trace capture (SDRAM domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses 0x0380 to 0x03BF belong to the trace store. The three below answer
in cycle ``t + 1`` of the SDRAM clock, and the others in the range answer with
an error response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0380
     - ``TRACE_CONTROL``
     - RW
     - 0
     - 0 capture enable, 1 wrap when full
   * - 0x0384
     - ``TRACE_STATUS``
     - RO
     - 0
     - 0 SDRAM initialized, 1 stopped full, 2 wrapped
   * - 0x0388
     - ``TRACE_WRITTEN``
     - RO
     - 0
     - records written since capture was enabled

Setting the enable restarts capture at record 0 and clears ``TRACE_WRITTEN``
and the status bits 1 and 2. The newest record is at ``(TRACE_WRITTEN - 1)
mod 2,097,152``.

Scheduler ``p`` (core, base ``0x1000 + 0x100 p``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to these registers take effect in cycle ``k`` of the scheduler's first
slot with ``k > t``, and the bus is answered in that cycle. This holds for a
write to a read-only register as well, which has no effect. Reads of direct
registers are answered in cycle ``t + 1``, and a read of ``TABLE_COMMAND``
returns zero. Until ``PORT_STATUS.initialized`` is set, every request other
than a read of ``PORT_STATUS`` is answered with an error in cycle ``t + 1``.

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
     - 0 halted, 1 resynchronizing, 2 credit clock lost, 3 initialized,
       4 skipped sequence number not yet counted by the far end
   * - 0x08
     - ``CREDIT_DEPTH``
     - RW
     - 16
     - 15:0 far-end depth in cells, written as given, with the credit
       rules holding from 1 to 32,766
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
     - 15:0 received, 31:16 freed, from the latest message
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
     - 10:0 index, 13:12 table (0 bucket, 1 descriptor, 2 calendar)
   * - 0xC4
     - ``TABLE_DATA0``
     - RW
     - 0
     - 20:0 bucket tokens, descriptor head, calendar entry
   * - 0xC8
     - ``TABLE_DATA1``
     - RW
     - 0
     - 17:0 bucket increment, descriptor tail
   * - 0xCC
     - ``TABLE_DATA2``
     - RW
     - 0
     - bucket 16:0 cap and 27:17 limit (zero for a committed bucket),
       descriptor 10:0 count, 16:11 head byte count minus one, 17 head last
   * - 0xD0
     - ``TABLE_COMMAND``
     - WO
     -
     - 1 read, 2 write (descriptors are read-only)

Bucket table entries 0 to 1,023 are the queue buckets, and entries 1,040 to
1,047 the committed buckets of classes 0 to 7, as the calendar names them. A
committed bucket has tokens, increment and cap in the layout of a queue bucket
and no limit. A written limit is ignored, and a read returns it as zero.

A table command is carried out in the scheduler's next slot, a bucket in cycle
``k`` (a queue bucket on port B of its RAM, a committed bucket in its
registers and register file), a descriptor read in cycle ``k + 2`` on port B
and a calendar entry in cycle ``k + 1`` on port B. The bus is answered in the
cycle after the access, so a bucket command is answered in cycle ``k + 1``,
and a read leaves its result in the data registers. A command with table 3, a
bucket index other than 0 to 1,023 and 1,040 to 1,047, a descriptor index
above 1,023, a descriptor write or a command word other than 1 and 2 is
answered with an error in cycle ``t + 1`` and has no effect. So is a write of
``CAL_LENGTH`` with a word outside 2 to 2,048, which leaves the length
unchanged. Both checks compare the whole 32-bit word and not the field, so a
write of 0x1005 to ``CAL_LENGTH`` is refused.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Refill and debit on one queue bucket in one slot
     - Both apply, refills first.
   * - Two refills of one bucket in one slot
     - Both apply in calendar order, each capped.
   * - Host write and refill on one queue bucket
     - The host word is written first and the slot's refills apply to it.
   * - Host write of a queue bucket and a pick of that queue
     - Cannot meet, because the queue is not eligible in the slot in which
       its bucket is written. It can be picked from the next slot.
   * - Host read of a queue bucket while traffic runs
     - Returns the bucket in ``S(m)``, before the slot's refills and debit.
   * - Host write of a committed bucket, refills and a debit of it in one
       slot
     - The host word is written in cycle ``k``, the slot's refills apply to
       it with the written increment and cap, and the debit of a committed
       pick of the slot is taken from the result and clamped at zero.
   * - Host read of a committed bucket while traffic runs
     - Returns the bucket in ``S(m)``, before the slot's refills and debit.
       The refills use the register file's read port in cycles ``k + 1`` and
       ``k + 2``, so the read in cycle ``k`` never waits for them.
   * - Committed pick of a class and a refill of its class or committed bucket
       in one slot
     - Both apply, refills first. The pick was decided on ``S(m)``.
   * - Excess pick of a class with committed tokens below a cell
     - The committed tokens are not debited.
   * - Host write of a class or port bucket register, or of a scheduler
       control register, and a pick
     - The pick of the slot in which the write takes effect uses the old
       value. The write is part of ``S(m + 1)``.
   * - Enqueue commit and dequeue on one queue in one slot
     - The dequeue applies first and the enqueue sees its result. A queue
       emptied by the dequeue takes the commit as its new head.
   * - Enqueue commit and its limit check against a dequeue in one slot
     - The check uses the count after the dequeue.
   * - Host write of a queue's limit and a commit to that queue in one slot
     - The commit is checked against the new limit.
   * - Enqueue commit to a queue of zero cells
     - The queue becomes eligible from slot ``m + 2``.
   * - Commits of several segmenters to one scheduler
     - They never meet in one cycle, because each segmenter commits in its
       own phase. They are taken in the order pushed.
   * - Host read of a descriptor while traffic runs
     - Returns the descriptor after the dequeue and enqueue of the previous
       slot.
   * - Host write of a calendar entry
     - Takes effect from the next slot of that scheduler.
   * - Host write of ``CAL_LENGTH`` below the calendar position
     - The next visit reads entry 0 and the table continues from there.
   * - Host write of ``CAL_CONTROL`` or ``CAL_LENGTH`` while the default
       table is on
     - The written table and length are used from the slot after the
       default is turned off.
   * - Credit message, ``cell_sent`` or ``tx_flush`` in the cycles of a
       slot
     - The slot's decision uses ``S(m)``. An event in cycle ``k - 1`` or
       earlier is part of it, a later one is part of ``S(m + 1)``.
   * - A pick and a ``cell_sent`` in one cycle
     - Both apply, and the outstanding count is unchanged.
   * - New epoch during a resynchronization
     - The resynchronization goes on and ends with the epoch of the message
       it takes.
   * - Far-end restart with picked cells in flight
     - The far end drops every cell that carries the old epoch and counts
       it in its received and freed counts. The resynchronization on the new
       epoch adds the received count it takes to ``CELLS_RESTART``.
   * - Credit message with a changed received count in the cycle that ends
       a resynchronization
     - The resynchronization takes the message, and a skipped sequence
       number set by it stays set until a later message changes the count.
   * - Credit clock loss during a resynchronization
     - The port halts, and a full resynchronization follows the halt.
   * - Free-list push and pop in one cycle
     - Both apply. The pushed index is not available to that pop.
   * - Cell reader free and segmenter releases in one cycle
     - The cell reader pushes, and the releases wait. Among releases the
       lowest segmenter index goes first.
   * - Increment and decrement of one pair counter in one cycle
     - Both apply. Admission in that cycle uses the count from the start of
       the cycle.
   * - Cell write and cell read on one index
     - Cannot happen, because a written index comes from the free list and a
       read index belongs to a queue. This also holds for the read address,
       which reaches the banks one cycle before the read, because the index
       belongs to its queue until it is pushed to the free list in cycle
       ``r + 1``.
   * - Host write of ``ECC_INJECT`` in the cycle of an injection
     - The injection uses the earlier value, and the new write arms the next
       cell.
   * - Host read of a counter in the cycle of an increment
     - Returns the count from before the increment.
   * - Write of ``MDIO_COMMAND`` while ``busy`` is set
     - Answered with an error, and the running frame is not disturbed. The
       register keeps the command of the running frame.
   * - Write of ``MDIO_COMMAND`` with operation 0 or 3
     - Answered with an error. No frame starts and the register is unchanged.
   * - Write of ``MDIO_COMMAND`` after a core reset, before the first frame
       may start
     - Taken and answered as at any other time, and sets ``busy``. The
       register reads back the command, and its frame starts at the end of the
       wait that the specification gives.
   * - Write of ``PAUSE_CONTROL[i]`` and a change of a pair count or a halt
       in one cycle
     - Both reach the request of the same cycle, three cycles later.
   * - Write of ``PAUSE_QUANTA[i]`` while the request is set
     - The frame being sent keeps its pause time. The next refresh carries
       the new one and is timed by the pause time of the frame before it.
   * - Rise or fall of a PAUSE request while a PAUSE frame is sent or due
     - The frame in progress completes. One frame follows after the gap, with
       the pause time that holds when it is decided, however many edges
       arrived.
   * - Trace records of several schedulers
     - They never meet in one cycle, because each scheduler delivers in its
       own phase.
   * - Full trace FIFO
     - The record is lost and counted. The next delivered one is marked.
   * - Trace read while capture is enabled
     - Answered with status 0x01 and no data.
   * - Two host requests
     - Cannot meet, because the bridge passes one request at a time.
   * - Request to a slave in reset
     - Completes with an error response.
   * - Write of ``DOMAIN_RESET`` that resets the core during a core request
     - Cannot meet, because the bridge passes one request at a time. The
       reset write completes before any later request is passed.
   * - Request in the first cycle after a core reset ends
     - Taken in cycle 0. A request through the register crossing that
       reaches its slave end by the third cycle after the release completes
       with an error instead. Registers outside the schedulers answer in
       cycle 1, and scheduler registers answer with an error until
       initialized. From
       then on every class and committed bucket reads as zero, because the
       registers reset and the register file is cleared during
       initialization.
   * - PAUSE request held through an Ethernet transmit reset
     - Seen as a rise in cycle 0. After a full gap the frame is decided in
       cycle 11, with the pause time that the MAC sees then, and starts in
       cycle 14.
   * - Request to the trace store in the first cycle after an SDRAM reset
       ends
     - Taken in cycle 0 and answered in cycle 1. A request through the
       register crossing that reaches its slave end by the third cycle after
       the release completes with an error instead. ``TRACE_STATUS`` reads 0
       until the SDRAM is initialized again.
   * - Ingress FIFO write offered in the first cycle after a receive reset
       ends
     - Not ready until the FIFO's clear is released in the receive clock,
       and taken in cycle 3.
   * - Credit message offered in the first cycle after a credit reset ends
     - Taken by the crossing in cycle 0 and delivered to the core.
   * - Cell offered at the link transmitter's input in the first cycle after
       a word clock reset ends
     - The transmitter decides to start it in cycle 1, its first symbol
       decision, reads the header word in cycle 4 and each later word 5
       cycles after the one before, the ninth in cycle 44, and pulses
       ``cell_done`` in cycle 54. The reset empties the transmit FIFO, so in
       operation no cell waits there in cycle 0.
   * - Request byte waiting in the USB FIFO in the first cycle after a USB
       reset ends
     - OE# falls in cycle 2 and RD# in cycle 3, and the byte is read in
       cycle 3.
   * - Trace register request or ``DOMAIN_RESET`` write during a trace read
     - Cannot meet, because the bridge takes the next request only after the
       last byte of the trace read.
