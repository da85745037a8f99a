I/O timing
==========

Every external interface has a timing budget below, from the FPGA's clock
at its clock buffer to the pins of the device at the other end. The delays
that nextpnr routes come from a routed seed. ``scripts/io_delays.py``, which
``scripts/pnr.sh`` runs after routing, writes the routed arcs from each pad to
its I/O cell and back, from each clock pin to its DCCA or PLL and from each
clock network into each I/O cell, together with the taps of every input or
output delay and the dividers and phases of every PLL. Every interface,
the USB bridge included, has its flops in the I/O cells, so no budget rests
on a path through the fabric. The one pin driven from a fabric flop is the
MDIO tristate (section MDIO). ``scripts/io_budget.py`` reads these from a
seed's folder, adds the assumed figures below and prints every budget with its
margin. It fails when a figure it needs is missing or cannot be read, when a
bridge pin reaches a fabric flop, when the MDIO tristate comes from logic, and
when a budget in use misses.
``make io-budget`` runs it on the committed seed. Its self-test runs it on
the inputs in ``tests/cases/io_budget/routed``, the arc file and the
``Max delay`` lines of the log of the run at commit 0409599, which must meet every
budget, and on spoiled copies of them. It must see the script fail on a
missing clock-pin arc, an unreadable arc, a missing arc file, an input delay
without its routed arc, a PLL without its settings, a bridge pin without its
I/O cell, a fabric path from a bridge pin and an MDIO tristate driven by a
LUT, and must see a clock arc made
1 ns later cost RGMII port 0 its hold margin and a PLL arc made 1.5 ns later
cost the USB bridge its input hold margin.

The release 1.0 run at commit 48a5112 ran ``make io-budget`` on the
committed seed 5 after ``make bit`` and failed on the three misses in bold
below. The run at commit 0409599 met every budget. The current figures are
from release 1.4 at commit bc7078e, where ``make io-budget`` on the committed
seed 1, after ``make bit``, met every budget. Every routed figure further
down is from that seed, which met every clock and reported no hold violation.
``scripts/io_budget.py`` on seeds 2, 3 and 5 of the same run gives the same
margins except the MDIO write (section MDIO). Margins in ns:

.. list-table:: Margins in release 1.0 and release 1.4
   :header-rows: 1

   * - Interface
     - Setup, release 1.0
     - Hold, release 1.0
     - Setup, release 1.4
     - Hold, release 1.4
   * - RGMII receive 0 to 2, PHY clock delay off
     - 1.00
     - 0.40
     - 1.00
     - 0.40
   * - RGMII receive 3, PHY clock delay off
     - 1.68
     - **-0.28**
     - 0.95
     - 0.06
   * - RGMII transmit 0 to 3, TXC to data skew
     - 0.20
     - 0.20
     - 0.20
     - 0.20
   * - LVDS lanes and forwarded clock, skew
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - credit lanes 0 to 3
     - 1.00
     - 3.07
     - 1.00
     - 3.07
   * - SDRAM command and write data, at the SDRAM
     - 4.25
     - 2.45
     - 4.25
     - 2.45
   * - SDRAM read data, at the FPGA
     - 0.90
     - 1.05
     - 0.90
     - 1.05
   * - USB bridge to FPGA
     - 2.53
     - **-1.09**
     - 6.61
     - 1.11
   * - FPGA to USB bridge
     - **-3.89**
     - 6.45
     - 2.93
     - 1.04
   * - MDIO write, at the PHY
     - 189.10
     - 189.10
     - 183.17
     - 183.17
   * - MDIO read, at the FPGA
     - 73.55
     - 23.35
     - 73.55
     - 23.35

Model
-----

nextpnr leaves out three parts of every I/O path: the arcs between a pad and
the flip-flops of its I/O cell, the input and output buffers, and the primary
clock network, on which every arc from a DCCA to a register reads 0.000 ns.
Assumed figures stand in for them. The fabric side of an I/O cell is timed,
from and to its flip-flops with nextpnr's own fixed figures (section Paths
between fabric and the I/O cells). The network's
delay decides the input budgets, because a clock from a pin reaches the I/O
flip-flops through the network while the data goes straight from its pad to
its I/O cell. The input buffers of a clock pin and its data pins are of one
standard in one bank and are taken as equal, so they cancel in the input
budgets.

.. list-table:: Routed figures
   :header-rows: 1

   * - Arc
     - Routed delay
   * - pad to its I/O cell (``PADDI``), every input
     - 0.050 ns
   * - through the input delay of an I/O cell (``INDD`` to ``DI``), RGMII
       port 3
     - 0.100 ns
   * - I/O cell to its pad (``IOLDO``), every output
     - 0.100 ns
   * - clock pin to its DCCA, RXC 0 to 2, credit clocks
     - 0.250 ns
   * - clock pin to its DCCA, ``rgmii3_rxc``
     - 1.474 ns
   * - ``usb_clk`` pin to the USB PLL
     - 0.250 ns
   * - PLL output to its DCCA
     - 0.150 ns
   * - DCCA or edge clock buffer to an I/O cell
     - 0.000 ns

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Assumed value
   * - FPGA primary clock network, DCCA or clock divider output to a register clock pin
     - 1.5 to 2.5 ns
   * - FPGA LVCMOS input buffer, pin to pad cell output
     - 0.7 to 1.2 ns
   * - FPGA LVCMOS output buffer, pad cell input to pin
     - 1.5 to 2.5 ns
   * - FPGA flip-flop of an I/O cell, clock to output
     - 0.3 to 0.5 ns
   * - FPGA input flip-flop of an I/O cell, setup
     - 0.1 ns
   * - FPGA input flip-flop of an I/O cell, hold
     - 0.3 ns
   * - FPGA skew between LVCMOS outputs of one bank from I/O cell flip-flops on one clock
     - plus or minus 0.2 ns
   * - FPGA ODDRX2F output, LVDS, from the edge clock
     - plus or minus 0.16 ns
   * - FPGA DELAYG tap of an input, ``USER_DEFINED`` mode
     - 20 to 30 ps
   * - FPGA PLL output edge against its input edge, internal feedback, offset and jitter
     - plus or minus 0.5 ns
   * - RGMII data against its clock at the sender's pins, clock delay off (TskewT)
     - plus or minus 0.5 ns
   * - RGMII data valid before and after the clock, sender's clock delay on (TsetupT, TholdT)
     - 1.2 ns
   * - PHY transmit clock delay, when on
     - 1.5 to 2 ns
   * - Board skew between an RGMII clock and its data
     - plus or minus 0.1 ns
   * - Far end's credit lane against its credit clock at its pins, edge-aligned
     - plus or minus 0.5 ns
   * - Board and connector skew between a credit lane and its clock
     - plus or minus 0.1 ns
   * - Board and connector share of the skew between two lanes
     - 0 to 0.097 ns
   * - ``sdram_clk`` against a command or data pin at the SDRAM, board and output pins
     - plus or minus 0.5 ns
   * - Board flight time, SDRAM, USB bridge and MDIO, each way
     - 0.5 to 1 ns
   * - SDRAM input setup and hold, grade -6
     - 1.5 ns, 0.8 ns
   * - SDRAM access time at CAS latency 3, grade -6
     - 5.4 ns
   * - SDRAM output hold, grade -6
     - 2.5 ns
   * - ``sdram_clk`` after the launching edge, ODDRX1F 180 degrees and 50 DELAYG taps of 25 ps
     - 6.25 ns
   * - USB bridge, clock to data and flags
     - 1 to 7.15 ns
   * - Board skew between ``usb_clk`` and a bridge output at the FPGA
     - plus or minus 0.2 ns
   * - USB bridge input setup and hold
     - 8 ns, 0 ns
   * - PHY MDIO output delay after MDC rises (IEEE 802.3 clause 22)
     - 0 to 300 ns
   * - PHY MDIO setup and hold to MDC (IEEE 802.3 clause 22)
     - 10 ns, 10 ns

Every figure in the last table is assumed, to be confirmed from the data sheet
of its device or, for the board, from the board's layout. The SDRAM clock
phase takes its 50 taps at a single 25 ps, while the input delay of RGMII
port 3 takes the range above.

RGMII receive
-------------

RXC enters on a primary clock pin and reaches the IDDRX1F of its data pins
through a DCCA and the primary network, 1.5 to 2.5 ns after the data's own
path. With the PHY's receive clock delay off, RXD and RX_CTL change within
0.5 ns of RXC at the PHY's pins, and the network puts the sampling edge inside
the half bit (4.0 ns) that follows. With the delay on, the PHY centres RXC in
the half bit, and the network moves the sampling edge past its end. The PHYs
must therefore run with their receive clock delay off.

.. list-table:: RGMII receive, ports 0 to 2 (each port alike)
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - setup, PHY clock delay off
     - clock 1.70 after the pins
     - 0.60 + 0.10
     - 1.00 ns
   * - hold, PHY clock delay off
     - next change 3.40
     - 2.70 + 0.30
     - 0.40 ns
   * - hold, PHY clock delay on (not used)
     - next change 1.10
     - 2.70 + 0.30
     - -1.90 ns

The clock pin of port 3, PCLKT1_1 (E17), has no dedicated route to a DCCA in
the routing that nextpnr uses: a search of its routing graph reaches the
nearest top DCCA from E17 in seven steps, through general routing, against
four from the other three RXC pins. Its arc to the DCCA therefore depends on
the routing: 1.474 ns on all four seeds of release 1.4 and in a run at
79d63c6, 0.574 ns on all four seeds of release 1.3, 0.934 ns in release 1.0
and in the run at 0409599 and 0.779 ns in a CI pack run at 0655a94. Its data
and RX_CTL pins pass an input delay of 39 DELAYG taps (0.78 to 1.17 ns with the assumed tap) in their
I/O cells, which holds the data back by about what the clock pin loses. With
an arc of ``c`` ns the setup margin is
``c - 0.52`` ns and the hold margin ``1.53 - c`` ns, so both stay positive
for any arc from 0.52 to 1.53 ns. The arc of release 1.4 lies 0.06 ns below
the upper bound, and a route of the clock pin longer by more than that would
cost the hold margin. Release 1.3 lay 0.05 ns above the lower bound, so the
margin can move to either end of the range from one netlist to the next.

.. list-table:: RGMII receive, port 3
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - setup, PHY clock delay off
     - clock 1.65 after the pins
     - 0.60 + 0.10
     - 0.95 ns
   * - hold, PHY clock delay off
     - next change 3.40
     - 3.04 + 0.30
     - 0.06 ns
   * - hold, PHY clock delay on (not used)
     - next change 1.10
     - 3.04 + 0.30
     - -2.24 ns

RGMII transmit
--------------

The MAC sends TXC with an ODDRX1F (D0 high, D1 low) beside the ODDRX1F of its
data, so TXC is edge-aligned with TXD and TX_CTL at the pins. The PHY's
transmit clock delay must be on, because the FPGA adds none, and the budget is
the skew that the PHY accepts between TXC and its data (RGMII TskewT). All six
I/O cells of a port reach their pads in 0.100 ns on the same clock arc.

.. list-table:: RGMII transmit, each port
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - skew between TXC and data at the PHY
     - 0.00 + 0.20 + 0.10
     - 0.50
     - 0.20 ns

Fabric links
------------

The receiver deskews a quarter of the 1,667 ps bit time, 417 ps between any
two of a link's five pairs. The ODDRX2F outputs take 320 ps of it (plus or
minus 160 ps from the edge clock) and the board and connector 97 ps. Every
lane and clock I/O cell of a link reaches its pad in 0.100 ns on the same edge
clock arc, so the routing adds nothing and the budget has no margin. The board
must meet its 97 ps by matching the lengths of a link's five pairs.

.. list-table:: Lane skew, each link
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - skew between two of the five pairs
     - 0.000 routed + 0.320 + 0.097
     - 0.417
     - 0.00 ns

Credit lanes
------------

The credit clock enters on a primary clock pin and samples the credit lane
with an IDDRX1F through a DCCA and the primary network. The far end must send
the lane edge-aligned with its clock, within 0.5 ns at its pins. The network
delay then puts the sampling edge inside each 6.67 ns bit.

.. list-table:: Credit lane, each link
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - setup
     - clock 1.70 after the pins
     - 0.60 + 0.10
     - 1.00 ns
   * - hold
     - next change 6.07
     - 2.70 + 0.30
     - 3.07 ns

SDRAM
-----

``sdram_clk`` is forwarded with an ODDRX1F whose output must change 6.25 ns
(225 degrees) after the edge of ``sdram_ctrl_clk`` that launches the command.
An ODDRX1F with D0 low and D1 high gives 180 degrees, and an output delay of
50 taps gives the remaining 1.25 ns (Clock and reset plan, section Forwarded
SDRAM clock). The clock, command, address and data pins all leave from
flip-flops in their I/O cells on the same clock, so the network and the output
buffers do not change the phase between them at the SDRAM. The SDRAM samples a
command 6.25 ns after it leaves the FPGA. The read data of a READ is captured
by the input flip-flop at the fourth edge after the one that launched the READ,
and the SDRAM drives it from the second edge that it sees after the READ (CAS
latency 3). The device is the speed grade -6 part of Trace capture and SDRAM
controller, section Device timing.

.. list-table:: SDRAM at 100 MHz and 225 degrees
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - command and write data, setup at the SDRAM
     - clock 6.25 after the data, less 0.50
     - 1.50
     - 4.25 ns
   * - command and write data, hold at the SDRAM
     - next change 3.75 after the clock, less 0.50
     - 0.80
     - 2.45 ns
   * - read data, setup at the FPGA
     - 40.50
     - 41.40
     - 0.90 ns
   * - read data, hold at the FPGA
     - 43.85
     - 42.80
     - 1.05 ns

The read setup adds the clock phase (6.25 ns), the FPGA's network, output
flip-flop, pad arc and output buffer (at most 5.6 ns), the flight to the SDRAM,
two cycles, tAC, the flight back, the input buffer and the pad arc, against the
capture edge at 40 ns plus the least network delay less the setup. The read
hold takes the least of each figure, three cycles and tOH against the capture
edge plus the largest network delay and the hold. The read path has the
narrower window and sets the phase. At 180 degrees, without the output delay,
the read hold margin would be -0.20 ns.

USB bridge
----------

The bridge sends ``usb_clk`` and changes its data and flags 1.0 to 7.15 ns
after each rising edge. It samples the FPGA's strobes and data 8.0 ns before
its next rising edge. Every bridge pin passes a flop in its I/O cell, clocked
by ``bridge_clk``, which the USB PLL makes from ``usb_clk`` 3.96 ns ahead of
the edge that a DCCA and the primary network alone would give (Clock and reset
plan, section PLL settings). With the routed arcs of the pin to the PLL
(0.250 ns) and of the PLL to its DCCA (0.150 ns), the network and the PLL's
offset, ``bridge_clk`` reaches the I/O flops from 2.56 ns before to 0.56 ns
before the edge of ``usb_clk`` reaches the FPGA's pin. The input flops
therefore take the byte and flags that the bridge holds for its coming edge,
and the output flops launch what the bridge takes at the edge after.

.. list-table:: USB bridge at 60 MHz
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - bridge to FPGA, setup
     - 7.40
     - 14.01
     - 6.61 ns
   * - bridge to FPGA, hold
     - 0.85
     - -0.26
     - 1.11 ns
   * - FPGA to bridge, setup
     - 5.74
     - 16.67 - 8.00
     - 2.93 ns
   * - FPGA to bridge, hold
     - 1.04
     - 0.00
     - 1.04 ns

The input setup adds the bridge's output delay, the board skew and the pad
arc, against the next edge of ``bridge_clk`` at the input flop, at its
earliest, less the flop's setup. The input hold takes the earliest change and
the pad arc against the latest edge plus the flop's hold. The input buffers of
``usb_clk`` and the bridge's outputs cancel. The output setup adds the clock's
flight and input buffer, the latest ``bridge_clk`` edge at the I/O cells, the
flop's clock to output, the pad arc, the output buffer and the flight back,
against the period less the bridge's setup, and the output hold takes the
least of each against the bridge's hold. The lead was chosen so that the input
hold and the output hold, the two margins that it trades, come out about
equal.

Each pin flop takes its input from a flop of the bridge in the fabric, or
gives its output to one, with no logic between, so the logic of the bridge
lies between fabric flops that nextpnr times, and only the bare arcs between
those flops and the I/O cells are left outside its timing, within one
``bridge_clk`` cycle. The bridge therefore sees a byte or flag in the cycle
after the bridge chip's edge that carried it, and a strobe that it decides
reaches the chip on the third edge after the decision (cell shaper
specification, section USB bridge). It reads no byte beyond those that the
request being read still certainly owes, counting the reads in flight, so it
never reads into the next request before answering.

The bridge offers answer bytes on consecutive edges before it sees whether
TXE# let the bytes before go, which keeps its 60 MB/s, and no budget rests on
how long TXE# stays high. A byte that the chip takes ahead of an earlier
refused one sets ``BRIDGE_STATUS`` bit 0, and the host repeats the answer
(interface specification, section Trace read). This happens only when TXE# is
high for one to three edges in a row during an answer. Every TXE# pattern
whose high periods last four edges or more gives the answer in order, and a
high period of ``h`` such edges delays the answer by ``h + 4`` edges.

MDIO
----

MDC runs at 2.5 MHz (400 ns) and is a data output of the core clock domain
(Cell shaper specification, section Management interface). MDC and the MDIO
output leave from the output flip-flops of their I/O cells, the release of
MDIO leaves a fabric flip-flop straight to the pad's tristate, and MDIO enters
through an input flip-flop, all clocked by ``core_clk``. The block
changes MDIO on the core clock edge on which MDC falls, so a written bit is
valid 200 ns before and after the rising edge of MDC at the FPGA's pins. It
samples a read bit 380 ns after the rising edge of MDC that made the PHY drive
it, and the PHY drives it from 0 to 300 ns after that edge (IEEE 802.3, clause
22). Because MDC and MDIO start on one clock edge from the same kind of I/O
cell, the clock network and the PHY's path to the FPGA cancel from the write
budget, which loses only the output skew of the two pins, the routed arc of
the release beyond that of MDC and the difference of
their flights.

.. list-table:: MDIO at 2.5 MHz
   :header-rows: 1

   * - Path
     - Arrival or window, ns
     - Required, ns
     - Margin
   * - MDIO write, setup at the PHY
     - MDIO 200 before MDC, less 6.83
     - 10.00
     - 183.17 ns
   * - MDIO write, hold at the PHY
     - MDIO 200 after MDC, less 6.83
     - 10.00
     - 183.17 ns
   * - MDIO read, setup at the FPGA
     - 306.35
     - 380.00 - 0.10
     - 73.55 ns
   * - MDIO read, hold at the FPGA
     - 403.65
     - 380.00 + 0.30
     - 23.35 ns

The read setup adds the output flip-flop, the pad arc and output buffer of
MDC, its flight, the PHY's largest output delay, the flight back, the input
buffer and the pad arc of MDIO, against the sampling edge less the input
setup. The read hold starts one MDC period later with the least of each
figure, because the PHY changes the bit only after the next rising edge.

Before commit 7abde26 the release left a flop in the I/O cell, and the write
lost only 0.90 ns (189.10 ns of margin at commit 0409599). The release now
leaves a fabric flop, and its routed arc of 6.032 ns on seed 1 of release 1.4
counts in the write skew. The arc is 5.936 ns on seed 2, 5.962 ns on seed 3
and 6.311 ns on seed 5, which leaves 183.26, 183.24 and 182.89 ns of write
setup and hold margin.

Paths between fabric and the I/O cells
--------------------------------------

nextpnr times the fabric side of every flip-flop in an I/O cell. It takes each
data port of an IOLOGIC or SIOLOGIC cell as a register port on the cell's
``CLK``, with 0.5 ns from clock to output, 0.1 ns of setup and no hold, so a
path from a fabric flop into an I/O cell, or from an I/O cell into a fabric
flop, is part of its clock's report. In the release 1.1 run the critical path
of ``bridge_clk`` on seed 1 ends at the tristate input of a USB data pin.
These figures are nextpnr's own, not the device's, and nextpnr counts no skew
between the primary network at an I/O cell and at a fabric flop. Every arc
between fabric and an I/O cell must therefore run between the I/O cell and a
fabric flip-flop of the same clock, with no logic between them. The logic in
front of or behind that flop is then timed between fabric flops, and only the
bare arc rests on the figures below.

``scripts/io_paths.py`` reads a seed's arc file, its placed design
(``placed.json``, every packed cell with its type, settings and connections)
and the clock targets of its routing log. It takes every arc between a fabric
cell and an I/O cell (the pad, or the IOLOGIC or SIOLOGIC cell with its DDR,
register and delay functions) and leaves out the arcs of clock cells. It fails
on an arc whose fabric end is not a flip-flop, on a fabric flop of another
clock than the I/O cell or on its falling edge, on a pad driven from a fabric
flop that no budget covers, on a bare arc outside the bounds below, and on a
missing or unreadable input, unless the arc is one of the exceptions below.
``make io-paths`` runs it on the committed seed. Its self-test runs it on the
made-up design in ``tests/cases/io_paths/routed``, which must pass, and must
see it fail on a LUT after the input flop of an I/O cell, a LUT before an
output flop, a fabric flop of another clock, a falling-edge flop, an arc too
long for setup, an arc too short for hold, a reset through a LUT of two
inputs, a pad driven from logic, a pad that no budget covers, a port of no
interface, a missing placed design, a log without clock targets and an
unreadable arc.

For a clock period ``T`` the margins of a bare arc are the following, with
the largest clock to output and the assumed skew for setup, and the least
clock to output and the skew for hold:

.. list-table::
   :header-rows: 1

   * - Arc
     - Setup margin
     - Hold margin
   * - fabric flop to I/O cell
     - T - (tCO fabric + arc + tSU I/O + skew)
     - tCO fabric + arc - tH I/O - skew
   * - I/O cell to fabric flop
     - T - (tCO I/O + arc + tSU fabric + skew)
     - tCO I/O + arc - tH fabric - skew

.. list-table:: Figures of the bare arcs
   :header-rows: 1

   * - Figure
     - Value
   * - fabric flip-flop, clock to output
     - 0.329 to 0.395 ns
   * - fabric flip-flop, setup and hold of ``M`` and ``DI``
     - 0 ns, 0.232 ns
   * - fabric flip-flop, setup and hold of ``CE``
     - 0 ns, 0.116 ns
   * - I/O cell flip-flop, clock to output (IDDRX1F, input register)
     - 0.281 to 0.364 ns
   * - I/O cell data input, setup and hold
     - 0.155 ns, 0 ns
   * - primary network skew between an I/O cell and a fabric flop of one
       clock (assumed)
     - 0.3 ns

The flop figures are those of speed grade 8 in the Trellis timing database,
which holds the vendor's. The database gives no data setup for ODDRX1F, so
every data input of an I/O cell takes the largest that it gives (0.155 ns, of
the tristate register). The skew is to be confirmed from the data sheet.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Arcs
     - Reason
   * - constant
     - 87
     - A LUT without inputs (``$PACKER_GND``, ``$PACKER_VCC``) ties the
       delay controls of the DELAYG cells, the resets of the DDR cells, the
       fixed bits of TXC and ``sdram_clk`` and USB SIWU#. A constant has no
       timing.
   * - reset
     - 91
     - The asynchronous reset (``LSR``) of I/O flops, from the reset
       synchronizer of the domain through one LUT of a single input, or the
       gearing reset of the ODDRX2F cells from its flop. The check accepts
       only these two shapes. A domain reset is released in the I/O cell's own
       clock, and nextpnr times that release into ``LSR``. The gearing reset
       changes only while the edge clock is stopped (Clock and reset plan,
       section Edge clock start-up).
   * - pad
     - 1
     - The MDIO release leaves a fabric flop straight to the pad's tristate
       (section MDIO), and its arc is in the MDIO write budget.

The release 1.1 run had 135 arcs through logic on seed 1: 11 arcs of each
RGMII receive port from its IDDRX1F cells into the MAC's compares, the
inverter of ``sdram_dq_oe`` into the 32 tristate flops of the SDRAM data pins,
the inverter of the MDIO enable into the tristate flop of MDIO, and 58 arcs of
the USB bridge. RGMII receive now passes a stage of plain flops first (Cell
shaper specification, section MAC), the SDRAM controller drives
``sdram_dq_release`` from a flop of the tristate's polarity (Trace capture and
SDRAM controller, section Ports), and the MDIO release stays in a
fabric flop. The USB bridge has since lost its arcs through logic as well
(section USB bridge). In release 1.4 at commit bc7078e, ``make io-paths`` on
the committed seed 1 and ``scripts/io_paths.py`` on seeds 2, 3 and 5 find
490 arcs on each seed and none through logic. The least margins of the bare
arcs, in ns for seeds 1, 2, 3 and 5 in that order, all of which met every
clock:

.. list-table:: Arcs through logic and least margins of the bare arcs
   :header-rows: 1

   * - Interface
     - Period, ns
     - Arcs through logic, release 1.1
     - Arcs through logic, release 1.4
     - Least setup margin
     - Least hold margin
   * - RGMII receive 0 to 3
     - 8.00
     - 44
     - 0
     - 5.405, 5.565, 5.515, 5.515
     - 0.682, 0.690, 0.689, 0.795
   * - RGMII transmit 0 to 3
     - 8.00
     - 0
     - 0
     - 5.572, 5.705, 5.533, 5.551
     - 0.663, 0.642, 0.644, 0.719
   * - links 0 to 3, lanes and clock
     - 6.67
     - 0
     - 0
     - 3.946, 4.166, 4.198, 4.136
     - 0.542, 0.706, 0.651, 0.594
   * - credit lanes 0 to 3
     - 13.33
     - 0
     - 0
     - 11.099, 10.865, 11.055, 10.993
     - 0.813, 0.795, 0.734, 0.880
   * - SDRAM
     - 10.00
     - 32
     - 0
     - 5.957, 5.988, 5.930, 4.387
     - 0.344, 0.385, 0.265, 0.344
   * - MDIO
     - 20.00
     - 1
     - 0
     - 13.054, 12.336, 12.684, 12.494
     - 2.560, 2.572, 2.667, 2.400
   * - USB bridge
     - 16.67
     - 58
     - 0
     - 13.835, 13.942, 14.056, 14.062
     - 0.809, 0.948, 0.877, 0.907

The least hold margin on seed 1, 0.344 ns, is the arc of 0.595 ns from the
input flop of ``sdram_dq[22]`` to a flop of the controller's read word, and
the same kind of arc gives the least of the four seeds, 0.265 ns on seed 3.
The least setup margin on seed 1, 3.946 ns, is the arc of 1.870 ns from a
lane flop of the link 2 transmitter to its ODDRX2F, and an arc of a link 2
lane has the least setup margin on every seed. The USB bridge's margins now
cover all of its 29 arcs between flops. In the run at commit 7abde26 they
covered only its 16 arcs from input flops, because its other 58 arcs then
passed logic.
