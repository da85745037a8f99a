Clock and reset plan
====================

The prototype runs in fifteen clock domains. Three PLLs make the core,
Ethernet transmit, SDRAM, edge and word clocks from the 25 MHz reference, and
nine clocks come from outside: four RGMII receive clocks, four credit clocks
and the USB bridge clock, which a fourth PLL passes on with a phase lead.
Each domain has its own reset, asserted
asynchronously and released in its own clock, and every signal that passes
from one domain to another goes through one of the crossings listed below.

``shaper_chip`` is the boundary of the ASIC. It holds ``shaper_core`` and
every crossing of the design, and it takes one clock input per domain together
with that domain's reset. The PLLs, the edge clock cells, the I/O cells, the
edge units, the trace store and the reset controller sit outside it in
``fpga_top``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Constraint
   * - reference
     - 25 MHz
     - oscillator on ``ref_clk`` (B3)
     - primary
     - port ``ref_clk``
   * - core
     - 50 MHz
     - system PLL, CLKOP
     - primary
     - net ``core_clk``
   * - Ethernet transmit
     - 125 MHz
     - system PLL, CLKOS
     - primary
     - net ``eth_clk``
   * - SDRAM
     - 100 MHz
     - system PLL, CLKOS2
     - primary
     - net ``sdram_ctrl_clk``
   * - RGMII receive 0 to 3
     - 125 MHz
     - PHY, on ``rgmii<n>_rxc``
     - primary
     - port ``rgmii<n>_rxc``
   * - edge, left and right
     - 300 MHz
     - side PLL, CLKOP, through ECLKSYNCB
     - edge clock ECLK0 of bank 7 and bank 2
     - nets ``edge_clk_left``, ``edge_clk_right``
   * - word, left and right
     - 150 MHz
     - CLKDIVF, edge clock divided by 2
     - primary
     - nets ``word_clk_left``, ``word_clk_right``
   * - credit 0 to 3
     - 75 MHz
     - far end, on ``link<n>_credit_clk``
     - primary
     - port ``link<n>_credit_clk``
   * - USB
     - 60 MHz
     - USB bridge, on ``usb_clk``, through the USB PLL, CLKOS
     - primary
     - port ``usb_clk``, net ``bridge_clk`` from the PLL

The design uses all 4 PLLs and 15 primary clock networks. The edge clocks
use the edge clock network of their bank only. The left word clock serves
links 0 and 1 and the right word clock links 2 and 3.

PLL settings
------------

Every PLL uses internal feedback from CLKOP (``FEEDBK_PATH = "INT_OP"``), so
the CLKOP frequency is the input frequency times ``CLKFB_DIV`` divided by
``CLKI_DIV``. The VCO runs at the CLKOP frequency times ``CLKOP_DIV``, and
every other output divides the VCO by its own divider. Each output's
``CPHASE`` is its divider minus one and its ``FPHASE`` is zero, which gives
outputs in phase with each other, except CLKOS of the USB PLL. nextpnr checks
that the VCO lies in the legal range of 400 to 800 MHz.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs (divider, frequency)
   * - system
     - EHXPLL_LL
     - 1
     - 2
     - 500 MHz
     - CLKOP 10, 50 MHz; CLKOS 4, 125 MHz; CLKOS2 5, 100 MHz
   * - left
     - EHXPLL_UL
     - 1
     - 12
     - 600 MHz
     - CLKOP 2, 300 MHz
   * - right
     - EHXPLL_UR
     - 1
     - 12
     - 600 MHz
     - CLKOP 2, 300 MHz
   * - USB
     - EHXPLL_LR
     - 1
     - 1
     - 600 MHz
     - CLKOP 10, 60 MHz, feedback only; CLKOS 10, 60 MHz, ``CPHASE`` 16,
       ``FPHASE`` 5

The sites are fixed with ``BEL`` attributes, because nextpnr ignores ``LOC``
on a PLL. The left PLL takes the reference on its dedicated input pin, and the
other two take it from the primary network. The USB PLL takes ``usb_clk``
from its pin (PCLKT3_1) over a dedicated route.

CLKOS of the USB PLL runs 61 eighths of a VCO cycle (12.71 ns) behind
CLKOP, which follows ``usb_clk`` at the PLL, so ``bridge_clk`` reaches the
bridge's I/O cells 3.96 ns earlier than a clock taken from the pin through a
DCCA alone.
The I/O timing budget of the USB bridge sets this lead. ``bridge_clk`` clocks
the whole USB domain, and ``usb_clk`` itself clocks no flop.

Each side PLL drives an ECLKSYNCB, which drives the edge clock of its bank and
a CLKDIVF with ``DIV = "2.0"``. The ODDRX2F cells of the five pairs of a link
take the edge clock as ECLK and the word clock as SCLK and gear four bits per
word clock cycle. All ODDRX2F cells of one side share the edge clock, the word
clock and one reset with CLKDIVF, and the reset controller starts them together
as described in Edge clock start-up.

MDC (2.5 MHz) is not a clock of the FPGA. It is a data output of
``lib_clock_divider`` in the core clock and leaves through an I/O flop on
``core_clk``, as does MDIO, so the management interface adds no clock network
and no crossing besides its register crossing.

The RGMII receive pins are sampled with IDDRX1F on the received clock, and the
credit lanes with IDDRX1F on the credit clock. The RGMII transmit pins use
ODDRX1F on the Ethernet transmit clock, and TXC is made by an ODDRX1F with D0
high and D1 low, so that it is edge-aligned with the data.

Forwarded SDRAM clock
~~~~~~~~~~~~~~~~~~~~~

``sdram_clk`` must reach its pin 6.25 ns (225 degrees) after the edge of
``sdram_ctrl_clk`` that launches a command. An ODDRX1F on ``sdram_ctrl_clk``
with D0 low and D1 high gives 180 degrees, and an output DELAYG of 50 taps
adds the remaining 1.25 ns. Every SDRAM command, address and data output
leaves from the output flop of its I/O cell on the same clock, so the clock
pin and the data pins share one launch path.

A spare output of the system PLL could give the phase exactly (CLKOS3 divider
5, ``CLKOS3_CPHASE`` 7, ``CLKOS3_FPHASE`` 1 on the 500 MHz VCO), but it would
need the sixteenth and last primary clock network and its own clock tree into
bank 4. The delay was chosen instead. Its tap is taken as 25 ps, an assumed
figure to be confirmed from the data sheet. A tap between 20 and 30 ps puts
the clock between 216 and 234 degrees, which leaves at least 0.5 ns of slack
in every path of the budget in I/O timing, section SDRAM.

Library cells
-------------

The core instantiates library cells that the FPGA build maps as follows.

.. list-table::
   :header-rows: 1

   * - Cell
     - FPGA mapping
   * - ``lib_ram_2rw``
     - DP16KD in true dual-port mode. A read that meets a write to its
       address on the other port returns an undefined word.
   * - ``lib_ram_1r1w``
     - DP16KD with separate write and read clocks, in pseudo dual-port mode
       (512 x 36) or with port A writing and port B reading (1,024 x 18)
   * - ``lib_clock_gate``
     - the clock passes through. The logic behind a gate must be idle
       whenever the gate is off, so the result is the same.
   * - ``lib_clock_divider``
     - a counter in the source clock. Logic must use ``rise_phase`` as an
       enable and never clock on ``divided_clk``.
   * - ``lib_sync2``, ``lib_reset_sync``
     - two flip-flops
   * - ``lib_reset_view``
     - a flip-flop that ``rst_n`` clears, and ``lib_sync2`` on its output

In the ASIC ``lib_clock_gate`` is an integrated clock gate. Its latch is open
while ``clk`` is low and takes ``enable`` or ``test_enable``, so ``gated_clk``
passes whole pulses of ``clk`` only.

With ``OUTPUT_REGISTER`` set, either RAM passes its read data through a
register, so they appear one cycle later. The register of ``lib_ram_2rw`` is
loaded in every cycle, and that of ``lib_ram_1r1w`` in cycles with
``output_enable``. A read that meets a write on the other port is still
decided in the address cycle. Yosys maps DP16KD with REGMODE NOREG only, so
the FPGA build makes the register of ``lib_ram_2rw`` of fabric flip-flops (648
for the cell banks). ``lib_ram_1r1w`` in the two shapes above instantiates the
DP16KD with REGMODE OUTREG instead, whose clock to output is 0.74 ns against
4.26 ns without the register in nextpnr's speed grade 8 data. Its other shapes
use a fabric register.

Resets
------

Power-on reset
~~~~~~~~~~~~~~

The reset controller runs in the reference clock domain. It waits for the
system PLL to lock, counts 256 reference cycles (10.24 us) and then releases
the power-on reset. A loss of lock of the system PLL starts the power-on reset
again. The power-on reset is released in each domain through its own
``lib_reset_sync``, and it alone resets these flip-flops:

* the registers of the reset controller,
* both ends of the register crossings and of the trace read crossing,
* both ends of the credit message and ``cell_sent`` crossings,
* both ends of the PAUSE crossing,
* the clock watchdog toggle flops in the MACs and the credit receivers.

These crossing ends see their own domain's reset only through
``lib_reset_view``, which is low from the second or third edge after the
reset asserts until the third edge after it is released. No flip-flop that a
reset does not clear reads the reset itself. A write that resets a domain is
therefore neither lost nor replayed, and a watchdog toggle runs again as soon
as its clock returns. ``PLL_LOCK_LOST``
and the previous lock levels that it is compared with have no reset, like the
power-on counter, and start from the zero that device configuration loads, so
a loss of the system PLL lock still reads there after the power-on reset that
it starts.

Domain resets
~~~~~~~~~~~~~

Each domain is held in reset while the power-on reset is asserted or while any
of its other sources is active. The request is registered in the reference
clock domain, asserts the domain reset asynchronously and is released through
``lib_reset_sync`` in the domain clock, so a domain whose clock has stopped
stays in reset until the clock returns.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Clock
     - Sources besides the power-on reset
   * - 0
     - core
     - ``core_clk``
     - ``DOMAIN_RESET``
   * - 1
     - Ethernet transmit
     - ``eth_clk``
     - ``DOMAIN_RESET``
   * - 2 to 5
     - RGMII receive 0 to 3
     - ``rgmii<n>_rxc``
     - ``DOMAIN_RESET``, ``rx_clock_lost[n]`` of the core
   * - 6, 7
     - word clock left, right
     - ``word_clk_left``, ``word_clk_right``
     - ``DOMAIN_RESET``, the side PLL not locked
   * - 8 to 11
     - credit 0 to 3
     - ``link<n>_credit_clk``
     - ``DOMAIN_RESET``
   * - 12
     - SDRAM
     - ``sdram_ctrl_clk``
     - ``DOMAIN_RESET``
   * - 13
     - USB
     - ``bridge_clk``
     - ``DOMAIN_RESET``, cleared by hardware, the USB PLL not locked

The bit numbers are those of ``DOMAIN_RESET`` and ``DOMAIN_STATUS`` in the
interface specification, section Reset control. A status bit is the domain's
reset as seen in its own clock and synchronized back into the reference clock
domain, together with the request, so it stays set while a domain waits for a
stopped clock. Writes to ``DOMAIN_STATUS`` are ignored and answered without
error, and the other addresses from 0x0100 to 0x01FF answer with an error.

A write that sets the USB bit is answered in the next reference cycle. The
bridge sends the answer to the host, however long TXE# stays high, then reads
no further byte and raises ``reset_ready``. The reset controller starts the
USB reset once it sees ``reset_ready`` through ``lib_sync2``, and the reset
lasts 16 reference cycles. The bit reads as set from the write until the reset
ends. A request that the host sends after the answer waits in the USB FIFO
through the reset.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The ODDRX2F cells of a bank take their word on SCLK and shift it out on ECLK.
Each cell must start its 4:1 gearing on the same ECLK edge as CLKDIVF, or the
lanes of a link leave on different word boundaries. The reset controller
therefore starts each side's edge clock in this order, in reference clock
cycles, after its PLL locks and after every reset of its word clock domain:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Action
   * - 1
     - while the word clock domain's reset is requested
     - ECLKSYNCB ``STOP`` high, so the edge clock and the word clock stop.
       CLKDIVF ``RST`` and the ``RST`` of every ODDRX2F of the side high.
   * - 2
     - 4 cycles after the request ends
     - CLKDIVF ``RST`` and the ODDRX2F ``RST`` low, with the edge clock
       still stopped
   * - 3
     - 8 cycles after the request ends
     - ``STOP`` low. CLKDIVF and every ODDRX2F start on the same ECLK edge.
   * - 4
     - 12 cycles after the request ends
     - the hold of the word clock domain's ``lib_reset_sync`` released, so
       the domain leaves reset two word clock cycles later

If the request is absent from reference cycle ``r`` on, the changes of steps
2 to 4 take effect at the start of cycles ``r + 4``, ``r + 8`` and ``r + 12``.
The request is present while the domain's ``DOMAIN_RESET`` bit is set and
while the side PLL's lock is low at the output of its synchronizer, so a loss
of lock runs the sequence again after the relock. ``ALIGNWD`` of CLKDIVF stays
low. ``STOP``, the CLKDIVF reset and the ODDRX2F reset come from registers of
the reference clock domain. They rise together and fall only while the edge
clock is stopped, so they need no synchronizer in the edge clock.

The power-on reset holds the word clock domains in reset but leaves ``STOP``
and both resets low, so the edge and word clocks run while it lasts. The
sequence starts in the first cycle after the power-on reset, which is then
cycle ``r`` if the PLL has locked, and step 1 lasts 3 cycles. The word clocks
run during the power-on reset because a four-state simulation takes a reset
that is low from time zero only at a clock edge, and the power-on flops of the
word clock domains would otherwise start unknown.

Transfers in reset
~~~~~~~~~~~~~~~~~~

No crossing accepts a transfer while the logic behind it is in reset:

* a crossing FIFO clears both pointers when either side is reset, and neither
  side is ready until both sides are out of reset. Each side is cleared at
  once by its own reset and two of its edges after it samples the other
  side's, never at an arbitrary point of its cycle. ``in_flush`` and
  ``tx_flush`` are the core side of that clear.
* a register request to a slave whose domain is in reset completes with an
  error, and so does a request whose slave enters reset while it waits.
* the credit message and ``cell_sent`` crossings deliver nothing into the core
  while the core is in reset.
* the PAUSE crossing goes on carrying the core outputs, which a core reset
  holds at the request low and the reset pause time, and the MAC ignores them
  while its domain is in reset.
* a reset of the USB domain drops the answer of a request in flight. The next
  request is taken once the old one has completed at the slave.
* a trace read to the SDRAM domain in reset completes with an error. A reset of
  the SDRAM domain during a trace read clears the word FIFO, and the bridge
  completes the answer itself. The USB end of the word FIFO is reset only at
  power-on. After a reset of the USB domain the words of the abandoned read
  are dropped there, because each word carries the request toggle of its
  read.

The register crossings are reset only at power-on and see the slave's reset
through ``lib_reset_view``, so a request that reaches the slave end by the
third cycle after the release completes with an error, and a later one leaves
its crossing in the next cycle. The crossing to the core sits by the bridge, so its request
passes one more register in the core clock beside the core and reaches
``shaper_core`` a cycle later. That register drops the request in the cycle
after the core's answer, as the crossing does.

``make reset-check`` checks the resets of the crossings in the flattened
netlist of ``shaper_chip``. A flip-flop that the reset of another domain can
clear, directly or through a reset synchronizer, may feed only pins inside its
own ``async_fifo``, and a reset input may reach no pin but an asynchronous
clear or set. ``scripts/reset_domains.txt`` gives the clock of each reset
input. CI runs it, and its self-test on the designs in
``tests/cases/reset_check``.

Clock-domain crossings
----------------------

Every path that starts in one clock domain and ends in another must have a
routed delay shorter than the period of the faster of the two clocks. For a
Gray pointer this keeps the bits of one pointer value within one period of
either clock at the first synchronizer flop, and for a handshake it makes the
held data arrive before the synchronized toggle that announces it. The bound
column gives the value of that rule for each crossing. A crossing whose paths
run both ways (a FIFO's two pointers and its clear, a handshake's request and
acknowledge) is bounded the same way in both directions. Each side of a FIFO
is cleared at once by its own reset and by the other side's through
``lib_sync2`` in its own clock.

The domain resets are bounded by one reference period instead. They enter
``lib_reset_sync`` at its asynchronous clear, whose two stages resolve a
release that meets the clock edge, so the delay decides only in which domain
cycle the release is seen. The reset controller steps its sequences in
reference cycles, and a delay under one reference period keeps every step in
its order in each domain.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Paths
     - Synchronizer
     - Bound
     - Routed
   * - ingress FIFO ``i``, 512 x 72
     - RGMII receive ``i``
     - core
     - both ways
     - ``async_fifo``, Gray pointers and the other side's reset through
       ``lib_sync2``
     - 8.0 ns
     - 1.78 ns, margin 6.22 ns
   * - transmit FIFO ``p``, 512 x 72
     - core
     - word clock left, word clock right
     - both ways
     - ``async_fifo``, Gray pointers and the other side's reset through
       ``lib_sync2``
     - 6.67 ns
     - 2.01 ns, margin 4.66 ns
   * - trace FIFO, 1,024 x 128
     - core
     - SDRAM
     - both ways
     - ``async_fifo``, Gray pointers and the other side's reset through
       ``lib_sync2``
     - 10.0 ns
     - 1.72 ns, margin 8.28 ns
   * - trace read words, 512 x 34
     - SDRAM
     - USB
     - both ways
     - ``async_fifo`` in ``trace_read_crossing``, Gray pointers and the
       other side's reset through ``lib_sync2``
     - 10.0 ns
     - 8.18 ns, margin 1.82 ns
   * - ``cell_sent[p]``
     - word clock left, word clock right
     - core
     - one way
     - ``pulse_crossing``, toggle through ``lib_sync2``
     - 6.67 ns
     - 1.73 ns, margin 4.94 ns
   * - credit message ``p``, 40 bits
     - credit ``p``
     - core
     - both ways
     - ``message_crossing``, toggle handshake with a held word
     - 13.3 ns
     - 3.14 ns, margin 10.16 ns
   * - PAUSE requests and pause times, 4 x 17 bits
     - core
     - Ethernet transmit
     - both ways
     - ``message_crossing`` with its valid input held high, toggle handshake
       with a held word, started again as each one completes
     - 8.0 ns
     - 2.71 ns, margin 5.29 ns
   * - ``credit_tick[p]``
     - credit ``p``
     - core
     - one way
     - ``lib_sync2`` on the watchdog toggle
     - 13.3 ns
     - 3.54 ns, margin 9.76 ns
   * - ``rx_tick[i]``
     - RGMII receive ``i``
     - core
     - one way
     - ``lib_sync2`` on the watchdog toggle
     - 8.0 ns
     - 2.06 ns, margin 5.94 ns
   * - register requests to the core
     - USB
     - core
     - both ways
     - ``reg_crossing``, toggle handshake with held request and answer
     - 16.7 ns
     - 2.16 ns, margin 14.54 ns
   * - register requests to the MDIO block
     - USB
     - core
     - both ways
     - ``reg_crossing``, toggle handshake with held request and answer
     - 16.7 ns
     - 2.56 ns, margin 14.14 ns
   * - register requests to the reset controller
     - USB
     - reference
     - both ways
     - ``reg_crossing``, toggle handshake with held request and answer
     - 16.7 ns
     - 2.37 ns, margin 14.33 ns
   * - register requests to the trace store
     - USB
     - SDRAM
     - both ways
     - ``reg_crossing``, toggle handshake with held request and answer
     - 10.0 ns
     - 8.18 ns, margin 1.82 ns
   * - trace read request
     - USB
     - SDRAM
     - both ways
     - ``trace_read_crossing``, toggle handshake with held request and answer
     - 10.0 ns
     - 8.18 ns, margin 1.82 ns
   * - domain resets and power-on reset
     - reference
     - each domain
     - one way
     - ``lib_reset_sync`` in the domain clock
     - 40.0 ns
     - 5.46 ns, margin 34.54 ns
   * - domain reset into the crossing ends that it does not clear
     - each domain
     - the same domain
     - one way
     - ``lib_reset_view`` in the domain clock
     - none, one clock
     -
   * - ``STOP``, CLKDIVF and ODDRX2F reset of each side
     - reference
     - edge and word clock of the side
     - one way
     - none, each falls only while the edge clock is stopped
     - none
     - 3.00 ns, not bounded
   * - ``DOMAIN_STATUS``
     - each domain
     - reference
     - one way
     - ``lib_sync2``, quasi-static
     - period of the faster clock
     - 2.53 ns, margin 5.29 ns
   * - ``rx_clock_lost[i]``
     - core
     - reference
     - one way
     - ``lib_sync2``, quasi-static
     - 20.0 ns
     - 2.53 ns, margin 17.47 ns
   * - ``reset_ready`` of the bridge
     - USB
     - reference
     - one way
     - ``lib_sync2``, held until the USB reset
     - 16.7 ns
     - 1.98 ns, margin 14.72 ns
   * - PLL lock
     - PLL
     - reference
     - one way
     - ``lib_sync2``, quasi-static
     - none, the lock output is asynchronous
     -

A ``pulse_crossing`` needs its source pulses at least three target cycles
apart. Cells end at least 19 symbol times (316.7 ns) apart, against 60 ns for
three core cycles. A ``message_crossing`` drops a message that arrives while
the previous one is still crossing. A credit message takes 35 credit clock
cycles (467 ns) and the handshake about 100 ns, so none is dropped in normal
operation, and a dropped message would only delay credit because every message
carries cumulative counts.

The PAUSE crossing has no valid strobe. Its source end takes the core outputs
whenever the last handshake has completed, and the target end holds the last
word received. The delay that results is given in the cell shaper
specification, section PAUSE transmitter. Neither end sees a domain reset, so
after a reset of the Ethernet transmit domain the MAC sees the current value
at once.

Each side of a FIFO samples the other side's reset from a flip-flop that the
reset clears ahead of that side's pointers, and a pointer sample reaches no
output flip-flop before the third edge after it. A clear whose route stays
within the FIFO's bound is therefore sampled at most one edge after the
pointer, and it holds every output before a pointer that dropped to zero
reaches one.

The end of a cell sent just before a word clock reset reaches the core through
its ``pulse_crossing`` at most two cycles after the transmit FIFO's clear,
while both routes stay within their bounds. ``tx_flush`` therefore lasts
until three cycles after the clear, and the cell reader counts ``CELLS_LOST``
when it falls (cell shaper specification, section Cell reader and link). The
FIFO is ready again within those three cycles, so ``shaper_chip`` holds both
the FIFO's write and the core's ``tx_ready`` off until ``tx_flush`` falls.

Each ``async_fifo`` keeps its RAM ports away from the logic around it. A
written word waits one write cycle in a stage register ahead of the RAM, and
the write pointer is passed to the read side in the cycle of the RAM write.
``write_ready`` is a register, computed from the pointer after the current
write and the synchronized read pointer of the cycle before. On the read side
the RAM read and the RAM output register, which holds ``read_data``, form two
stages, and the RAM is read on registered state alone, so ``read_ready`` moves
only ``read_data`` and no pointer. The read decision is itself a register,
computed from the state of the next cycle, so the RAM clock enable comes
straight from a flip-flop. A reader that takes a word in every cycle gets at most two words in
three cycles. The stages add one write cycle and one read cycle to the latency
of a word, and a FIFO holds up to two words more than its RAM.

The transmit FIFO gives ``link_tx`` a flag that is set when at least nine words
can be read. The level behind it never counts a word that has just been read
and can lag new writes, so a cell that is started is always complete in the
FIFO. Within a cell ``link_tx`` reads a word every fifth word clock cycle,
and the two read stages refill the head word in time for each read. Each
symbol is encoded in two register stages in the two cycles after its load,
and the load reads the word when the symbol needs one. Whether a load reads
is registered in the cycle before, so ``read_ready`` is formed from registers
alone.

The register crossing counts slave cycles from the first cycle of its request.
A request that the slave has not answered by the 256th cycle completes with an
error.
The trace read crossing counts in the same way from the cycle in which it
passes the request to the trace store. A request that arrives while the words
of an abandoned read are still leaving the trace store waits for them without
counting, which can take up to 4.4 ms for a read of 65,535 records.

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

nextpnr reports the largest routed delay of every pair of clocks, as a
``Max delay`` line in its log and as a cross-domain path in its JSON report,
and with ``--detailed-timing-report`` the delay of every net to each of its
endpoints. ``scripts/crossing_check.py`` reads these for each routed seed and
checks two things.

* The worst path of each pair must agree between log and report and lie
  within the smallest bound of the rows that list the pair. A path that ends
  at the asynchronous clear of a ``lib_reset_sync`` flip-flop or of an ODDRX2F
  takes the bound of the reset rows, and any other path the bound of the
  synchronized rows.
* Every net from a flip-flop straight into a flip-flop of another clock (the
  Gray pointer bits, the toggles and the held words of the handshakes) must
  lie, with a clock to output of 0.40 ns, within the smallest bound of the
  synchronized rows that list its pair of clocks.

A pair or a net between clocks that no row lists fails, and so do a missing
report, missing ``Max delay`` lines, a report without net timings and a line
that cannot be parsed. ``make seeds`` runs it after the frequency summary,
and CI runs its self-test on the inputs in ``tests/cases/crossing``, cut from
seed 5 of the release run by ``tests/cases/crossing/cut_report.py``.

A synchronized path that passes logic before its first flip-flop is bounded
only when it is the worst of its pair. The routed column gives for each row
the largest figure of its pairs and the least margin against the row's bound,
over seeds 1, 2, 3 and 5 of the release 1.4 run at commit bc7078e, all four of
which met every clock and passed the check. Rows that share a pair of clocks
can show the same figure. The least margin, 1.82 ns on seed 1, is on such a
path, in which the record count held by ``trace_read_crossing`` passes five
LUT4 of the trace store before it reaches a flip-flop of the SDRAM clock. It
takes 6.90 to 8.18 ns on the four seeds.

Paths that start or end at a pad, or at a cell that nextpnr does not time,
appear as ``<async>`` in the reports. They are not crossings, and the script
lists them apart. The pads are covered by the I/O timing budgets. The only
other such pair runs from the reference clock to the untimed edge clock cells,
``STOP`` of an ECLKSYNCB or ``RST`` of a CLKDIVF, at 2.20 to 3.00 ns on the
four seeds of the release 1.4 run, which the start-up sequence leaves
unbounded. The core clock's path to ``<async>`` (6.33 to 6.71 ns) is the MDIO
release into its pad's tristate, which the MDIO write budget covers.

Hold check
~~~~~~~~~~

nextpnr checks hold on every path within a clock and between related clocks
after routing, and it lists hold paths only when at least one of them
violates. ``scripts/timing_summary.py`` reads that list from each seed's log,
prints the worst hold slack of each capture clock in it and fails the run on
any negative slack, on a count of violations without a parsed path, and on a
hold path that it cannot read. A seed without the list has no reported
violation, and its summary says "none reported" rather than giving a slack.

``make hold-demo`` shows the check failing. It synthesizes the design in
``tests/cases/hold``, whose capture flip-flop is clocked through four LUT4 that
the design's pre-place script puts at the far corner of the die, places and
routes it through ``scripts/pnr.sh`` with the sign-off router settings, and
passes only when ``timing_summary.py`` fails the run on the hold slack of the
delayed clock. CI runs it.

The same design placed freely, with the LUT4 beside the flip-flops, still
delays its capture clock by the four LUT4 but is reported without a hold
violation, so nextpnr's hold check is not trusted for a clock made in fabric
logic. The image has no such clock, because every clock comes from a pin, a
PLL, an ECLKSYNCB or a CLKDIVF.

Open points
-----------

* The margins of RGMII port 3 in I/O timing, section RGMII receive, rest on
  the input delay of its RXD and RX_CTL pins, with the DELAYG tap assumed at
  20 to 30 ps, and on the routed arc from its clock pin to the DCCA, which
  varies between routes.
* nextpnr times the fabric side of the I/O cells with fixed figures of its
  own and leaves out the arcs between a pad and its I/O cell, so no timing
  report checks the budgets in I/O timing. They rest on the routed arcs, the
  forwarded clock phase and the assumed figures, and the arcs between fabric
  and the I/O cells on the check of I/O timing, section Paths between fabric
  and the I/O cells.
