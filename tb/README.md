# Top-level testbench

The testbench runs `fpga_top` in Verilator with behavioural models of the ECP5 primitives and of every device on the board. A C++ harness owns all external clocks and data, so that each PHY, far end and the USB host keeps its own timeline with its own frequency offset. The design's own PLLs, edge clocks and gearboxes run inside the simulation from the 25 MHz reference. Time is kept in femtoseconds, so a 100 ppm offset and a lane delay of a few picoseconds are both exact.

Two scoreboards judge every run. The lockstep scoreboard is bound into `shaper_core` and compares every output of every core cycle with `ShaperModel`. The end-to-end scoreboard follows every frame from its PHY to the far end of its link.

## Building and running

The Makefile writes everything to `BUILD` (default `../build/tb`) and builds the model library from `model/` into `BUILD/model`. The design is verilated once into a library, so a change in the harness only relinks.

| Target | Effect |
|---|---|
| `build` | verilates the design with the models and links `tb_sim` and `selftest` |
| `test-short` | the CI set, about 3 minutes with `JOBS=4` after a build of about 2 minutes |
| `test-full` | the CI set and the long runs of the specification's rates |
| `netlist-smoke` | the smoke case on the Verilog netlist named by `NETLIST` (for example from Yosys `write_verilog`), simulated with the Yosys ECP5 cell models and end to end only |
| `host-selftest` | the host socket with the small client `host_client.py` and no host program, about 1 minute (see Host mode) |
| `host-session` | `host-selftest` and the CI host session of `shaperctl` (`TOP_BUILD/host/shaperctl`, from the top-level `make host`) |
| `host-cases` | `host-selftest` and every host-mode case, `JOBS` at a time |

Each case prints one line, and the last line reads `N passed, M failed`. The target fails if any case fails or cannot run. A case log is kept in `BUILD/logs`. `tb_sim CASE [--seed N] [--timeout-us N]` runs one case, and `tb_sim CASE --host SOCKET_PATH [--model-trace FILE]` runs it against a host program (see Host mode). With `STOP_AT_FAIL=1` the targets start no case after the first failure, as the planted-bug runs use them. With `TB_LOCKSTEP_ALL` set in the environment, the lockstep scoreboard reports its first 40 mismatching cycles instead of stopping at the first, and `TB_DEBUG` prints every byte that the USB host receives.

## Models

| Model | Behaviour |
|---|---|
| `EHXPLLL` | measures the CLKI period and derives each output from the dividers, the feedback path and CPHASE and FPHASE. LOCK rises 64 input cycles after RST falls. A case can hold LOCK of the side PLL whose instance name contains `left` or `right` low for a time (`tb_top.side_lock_lost`), and LOCK rises again 64 input cycles after that, while the outputs keep running. |
| `ECLKSYNCB`, `DCCA` | pass the clock, with STOP or CE taken while the clock is low. A case can have every ECLKSYNCB take STOP as low (`tb_top.edge_stop_ignored`). |
| `CLKDIVF` | divides by 2 (or 4) on the rising edge, cleared by RST, and slips one cycle on ALIGNWD |
| `ODDRX2F` | sends the word captured at the previous SCLK rise, D0 first, on both ECLK edges, starting at an ECLK rise. A release of RST while ECLK is stopped starts the gearing on the rise on which CLKDIVF raises SCLK. A release while ECLK runs (an ECLK rise less than 5 ns before it) reaches each cell after a delay of 0 to 6.5 ns, from an FNV-1a hash of the instance name and the number of the release, and the gearing starts at the first ECLK rise after that. When that rise is not a CLKDIVF rise, the cell sends every word one ECLK cycle (two bits) late until its next reset. `tb_sim CASE +gearing` prints where every cell started. |
| `ODDRX1F`, `IDDRX1F` | one bit per edge, the rising-edge bit first. IDDRX1F presents both bits of a cycle at the next rising edge. |
| I/O buffers, `DELAYG`, `DELAYF` | wires, and a delay of 25 ps per tap |
| RGMII PHY | preamble, SFD, frame and FCS as DDR nibbles centred between RXC edges, gaps of at least 12 bytes, 125 MHz with its own offset. The preamble has seven 0x55 bytes unless the case gives 0 to 7, so RX_DV can rise with the SFD itself, as IEEE 802.3 clause 35 allows. Sizes are drawn at random from the case's list or range, or taken from the list in turn. Its clock can be stopped in mid-frame. |
| Link receiver | samples each lane at the centre of the forwarded clock's bit after the lane's configured delay, aligns on K28.5, decodes 8b/10b with disparity, rebuilds the 72-byte cell from lanes `j mod 4` and checks the header CRC-8. A lane that still holds a finished cell at its next K28.5, because the other lanes lost theirs in a cut, drops it and counts a framing error. It can destroy chosen cells by spoiling their header check, and the far end then discards them as lost. At every K28.5 it notes the bit time in which the comma ends on each lane and the level of the forwarded clock in the comma's first bit. |
| Far end | the rules of the specification's Credit control section (it drops a cell whose header carries an epoch other than its own and counts it as lost), a buffer of `CREDIT_DEPTH` cells freed at a set rate, and credit messages back to back at 75 MHz with its own offset. A case can give it a smaller buffer than the configured depth, or make it ignore sequence gaps, to show that the checks catch it. |
| USB host | an FT232H-style synchronous FIFO at 60 MHz that sends the register byte protocol and trace reads, checks every answer and stalls TXE# for 4 of every 97 cycles, the shortest stall that the bridge passes without reordering an answer. A case can hold TXE# high for longer, and the host gives up an answer that a reset of the bridge has cut. A case can also turn the stall off, hold TXE# low, and draw single-edge pulses of TXE# (high on exactly one rising edge, with a low edge on each side) and of RXF# (high on one edge while the FIFO holds bytes) from a generator seeded by the case. The host can send bytes outside its request queue and keep answer bytes with the number of the edge that took each, instead of checking them as it goes. `tb_top` delays `usb_clk` into the FPGA by 4.1 ns, the FPGA's bridge outputs by 3.25 ns and the host's outputs by 1.7 ns, the typical values of the assumed figures of the USB bridge's I/O budget, because the FPGA's `bridge_clk` runs ahead of `usb_clk` and only these delays put its edges after the host's, as on the board. The FPGA's outputs are delayed by continuous assignments, so a pin that keeps its power-up level through reset reaches the host as well. |
| SDRAM | 4 banks, CAS latency and burst length from the mode register. Read data reaches the FPGA pins from 11.9 ns after the device clock edge and holds until 5.5 ns after the next one, with the inverse of the word in between. |
| Management PHYs | four clause 22 PHYs at addresses 1 to 4, the straps assumed for the board's PHYs of ports 0 to 3, each with 32 registers of 16 bits and clocked by MDC alone. A read answers with 0 in the second turnaround bit and the 16 data bits, each driven `mdio_delay` after the rising edge of MDC (150 ns by default), and the PHY releases MDIO the same delay after bit 63. A write is taken when its turnaround bits are 1, 0. Other addresses leave the line to the board's pull-up. |
| RGMII PHY, transmit side | takes TXD[3:0] and TX_EN in the half cycle after each rising TXC edge and TXD[7:4] and TX_EN xor TX_ER after each falling edge, as a PHY that adds the clock delay does. It drops a frame with a bad FCS, and after a good PAUSE frame with quanta q the PHY's traffic starts no new frame for q x 512 ns from the end of the PAUSE frame. Quanta 0 lets it go on at once. |

The clock models read the conditions that a case imposes (`side_lock_lost` and `edge_stop_ignored`) from inputs of `tb_top` by their hierarchical names, under Verilator only, so the four-state run in Icarus sees none of them. The bound reset hooks of `tb/port_drivers.sv` read `word_hold_forced` the same way.

The pin flops of a synthesized netlist start at the level that their reset then holds (the Yosys model of `TRELLIS_FF` loads its set or reset value at time zero), so WR#, RD# and OE# make no event until the bridge first moves them. A delay written as an always block on a change of the pin therefore leaves the host reading each of them as low, while the RTL, whose flops start at zero, shows no difference. With `usb_pins_on_change` the host sees the pins through such always blocks, and the netlist smoke case then fails on the first byte of every answer (`netlist_usb_pins_fail`, run on the netlist only).

The simulation gives the forwarded SDRAM clock no output delay, so the SDRAM model adds the assumed FPGA clock to output and both board flights of the trace unit's I/O budget to tAC and tOH. Read data that changed at the clock edge itself would be captured one word late by the input flop at 225 degrees.

`mdio` is a top-level inout of `tb_top`, which Verilator splits into `mdio__en` and `mdio__out` (`--pins-inout-enables`). The harness resolves the line from the design's drive, the PHYs and the pull-up after every evaluation and evaluates again when the design's input changes, so it sees which side drives and catches any fight. The station's frame is decoded from what the station drives, and a PHY's from the resolved line.

A PHY needs 32 ones on MDIO before a start. Because only MDC clocks it, a frame cut by a core reset goes on with the idle line once MDC returns, and a PHY cut inside its read data drives the remaining bits then. A write whose turnaround reads 1, 1 because the line went idle is ignored and noted. The MDIO block keeps MDIO released for the rises of MDC that the specification gives after a core reset, so a cut read has ended before the next preamble. The harness counts those rises from the answer of the reset write.

In `mdio_reset_turnaround` the reset is requested at the fall of MDC in bit 46 of a read of PHY 1, so MDC rises once more at the end of that bit, PHY 1 drives the second turnaround bit from 150 ns after that rise, and MDC stops with the core reset. The next read, of PHY 4 register 3, is written at once after the release. PHY 1 drives the 16 data bits that it owes on the MDC periods after the release and then lets the line go, and the read of PHY 4 starts its preamble after the last of the rises.

The link receiver needs the lane stable for the bit time less twice its deskew range of 417 ps around its sampling point. A transition inside that window gives a random bit, so a lane that lies more than 417 ps from the forwarded clock fails.

## Checks

| Check | Failure |
|---|---|
| Lockstep | the first cycle in which any output of `shaper_core` differs from the model, with the field and both values. Words are compared while their valid bit is set, and a trace record field by field, its tier bit included. |
| Delivery | a good frame that never arrives, arrives twice, arrives out of order within its queue, in the wrong queue or on the wrong link, or with wrong bytes |
| Drops | a bad frame (FCS error, runt, oversize or cut) that arrives, `FRAMES_ERROR` that differs from the bad frames sent, or a good frame lost outside a reset or an unplug window and not counted as dropped |
| Counters | `FRAMES_COMMITTED` against the frames delivered, `CELLS_PICKED` less `CELLS_LOST` and `CELLS_RESTART` against the cells received, `CELLS_RESTART` against the cells that the far end dropped for their epoch, and `FREE_CELLS` of 2,044 after the drain |
| Link | any code, disparity, framing or header check error, a stale sequence number or a sequence gap outside a reset window or a destroyed cell |
| Restart | a symbol other than K28.0 ahead of the first K28.5 of a lane after its forwarded clock restarts, which shows a transmitter that started inside a cell |
| Cells lost at cell_done | for each word clock reset placed after the rise of `cell_done`, a rise of `CELLS_LOST[p]` from the reads before it other than the cells that the far end counted in sequence gaps among those written into the transmit FIFO since the reset before, and a change of `CELLS_PICKED[p]` less `CELLS_LOST[p]` and `CELLS_RESTART[p]` against the cells that the far end received. Also a reset that flushes no transmit FIFO, reads that meet a pick or an arriving cell, a written cell that neither arrives nor falls in a gap, a gap that no written cell explains, and fewer resets than the case gives. |
| Transmit cells | a cell read from a transmit FIFO by its link transmitter (`link_valid` and `link_read` of `shaper_chip`) with `first` on a word other than its first, or with nine words other than those that the core moved into that FIFO for the next cell (`tx_valid` and `tx_ready` with `tx_flush` low), except whole cells that a flush met in the FIFO. Also a word read outside a cell, a written cell that never leaves and that no flush met, a payload other than 64 bytes of the PHY's frame whose identity the frame's first cell carries, and fewer flushes ending with a staged cell's header offered than the case expects. |
| Fragments | a completed frame that no PHY sent, anywhere except in the window after a word clock reset, where garbage can pass the header check |
| Far end | more cells held than its depth |
| Trace | a record read back through the bridge that differs from the one that `shaper_core` delivered at the same position, a read-back or `TRACE_WRITTEN` that holds more or fewer records than were delivered while capture was enabled and the SDRAM could hold, `TRACE_LOST` against the records that met `trace_ready` low, `TRACE_STATUS` after the capture other than initialized, stopped full exactly when the count reached 2,097,152 without the wrap bit, and wrapped exactly when a record was written over an earlier one, and a trace read of zero records, from record 2,097,152, while capture is enabled or while it is stopped full that is not refused |
| Trace read cut | after a reset of the USB domain inside a trace read, an answer that arrives whole, bytes before the cut that differ from the records, and a second read of the same records that differs; after a reset of the SDRAM domain, an answer that does not keep its length with 0xFF bytes, real bytes that differ, and `TRACE_STATUS` or `TRACE_WRITTEN` other than 0 in the requests after it |
| Trace store | a register request not answered in the cycle after the store takes it, and `TRACE_STATUS` other than 0 in the first request after an SDRAM reset |
| Trace readout | a probe that never samples, a commit answer for a commit never taken, a USB request or trace read never answered, an answer with the wrong command or an error status, and `TRACE_STATUS` without an initialized SDRAM 400 us after the configuration |
| Descriptor reads | a read that is not answered or never reaches its scheduler, fewer reads near an enqueue or dequeue of the same queue than the case expects, fewer reads in the cycle of the host-read bypass than the case expects, and a bypass register set in other cycles than those reads |
| First cycle | a transfer driven in the first cycle after a reset release that is not offered in cycle 0 of the domain clock, or is taken or answered in another cycle or with another value than the interface specification gives, and a PAUSE frame after an Ethernet transmit reset that differs from the specification's |
| USB reset | the answer to the write of the USB reset bit lost, and a first request after the reset that does not read the USB bit of `DOMAIN_RESET` and `DOMAIN_STATUS` cleared |
| USB request reads | a request byte taken by the bridge before every earlier request has been answered, and in a case with `usb count_requests` a SCRATCH write whose value reaches the core's register port other than as often as the host issued it, SCRATCH reads there other than issued, and trace reads at the trace store after the start of traffic other than the host issued with a count above zero and a first record below 2,097,152 |
| USB answer order | in a checked batch, answers that differ from the specification's byte for byte (a byte reordered, repeated or lost) while the `BRIDGE_STATUS` read after them shows bit 0 clear or is answered with an error, answers that differ in a batch taken without that read, bit 0 set after a batch sent with TXE# held low, and a repeat that differs. A spoiled `BRIDGE_STATUS` answer is read again up to three times. |
| USB full rate | in an answer sent with TXE# held low, a byte not taken on the rising edge after the byte before, except the status byte and the first record byte of a trace read |
| USB request time-out | after a request cut in mid-request: an ID read not answered `5A 02 00 48 51 4F 53`, `BRIDGE_STATUS` other than 0x2 after the drop and after writes of 0 and of 1, other than 0 after a write of 2, and `PORT_CONTROL[0]` changed by the cut write. After a request resumed before the time-out: an answer other than `5A 01 00`, `BRIDGE_STATUS` other than 0, and `PORT_CONTROL[0]` without the written value. |
| Register expectations | a `read_expect` or `write_expect` event answered with another status, or a read with another value under its mask |
| USB premises | a cut request followed by its next byte within 2^20 cycles of its first byte, a resumed request whose last byte comes outside the 4,096 cycles before the time-out, fewer TXE# pulses that refused an answer byte, fewer RXF# pulses on an edge with RD# low, and fewer records in the longest checked trace read than the case expects |
| Credit | after the drain, a port whose `SENT_COUNT`, less one while `PORT_STATUS` shows a skipped sequence number, differs from its far end's received or freed count |
| Burst | a queue whose cells carry more bytes than its burst plus its rate times the time between the first and the last of them, for any run of its cells on its link |
| ECC | `ECC_UNCORRECTABLE` and the cells with the error flag against the double errors injected. The flag is expected on the cell whose payload bits 0 and 1 were flipped. |
| Halt | a cell that starts more than 2 us into a halt, or a port with waiting cells that sends nothing within 10 us of its credit clock returning |
| Rate | a port whose latency grows by more than 1% of the window while another port is halted, a link below 99% of its cell rate, or a link whose cell rate differs from the rate that its PHYs offer by more than the case's tolerance |
| Committed | in a case without a committed bucket, a trace record that `shaper_core` delivers with the tier bit set or a nonzero `CELLS_COMMITTED`, and otherwise `CELLS_COMMITTED[p]` other than the delivered records of committed picks of port `p` (unless a core reset or a record that met `trace_ready` low leaves the count short), a trace read-back without a committed pick, and a bucket command answered in a cycle other than `k + 1` of a slot |
| Committed rate | a class whose rate in a window lies outside the case's bounds, as a fraction of its committed rate or in Mb/s, a committed rate window shorter than `200 B / r` for the burst and rate that the library computes, a class that has waiting frames in fewer of its queues than the case expects at some moment of a window, and fewer or more committed picks of a class than the case expects |
| Committed slot | fewer committed bucket writes than the case expects that land in a slot whose pick is a committed pick of the same class, and a committed bucket read whose tokens differ from the refills of the slots from its write up to the one before the read |
| Class reads | after a core reset, a class or port bucket register or a committed bucket word other than zero, and a first class register read answered more than 128 cycles after initialization. Before the reset, a class or port increment or cap that reads zero and a committed increment or cap other than the one written. |
| Lane alignment | a K28.5 whose comma does not end in the same bit time on all four lanes of its link, or whose first bit was sent while the forwarded clock was low, outside the window of a word clock reset or a loss of lock, and fewer starts of a link's forwarded clock followed by aligned cells than the case expects |
| MDC | a high or low phase other than 200 ns or a period other than 400 ns (within 1 ns), except a phase that overlaps a core reset from its write to 1 us after the answer of its release. MDC high or MDIO driven between the answer of a core reset write and the release, and MDIO driven by the station after the release before the last of the rises of MDC that the specification gives. In a case with management traffic, MDC that never rises or stops outside a reset. |
| MDIO timing | a change of the station's drive less than 10 ns before or after a rising edge of MDC at which it drives (IEEE 802.3 clause 22 setup and hold). The least setup and hold are printed as a note. |
| Management frame | a start after other than 32 driven ones, start bits other than 0, 1, operation 0 or 3, a bit released that the station must drive, write turnaround bits other than 1, 0, MDIO driven in the turnaround or data of a read or in the period after bit 63, ones driven and released without a start, and the station driving while a PHY drives |
| Management command | a command write or status read with an error, busy clear in the first read after the command, busy still set 80 us after the command's answer or in a read issued 1 us after its frame ended, busy clear before that, read data other than the PHY's register (0xFFFF at an absent address), status data changed by a write, a PHY register other than the value written, `MDIO_COMMAND` not reading back the command, and other than one frame per command with its fields bit for bit, starting within an MDC period of the answer. A command answered after a core reset and before the fall of MDC that follows those rises must start at that fall instead. |
| Management errors | a write of `MDIO_COMMAND` while busy, with operation 0 or 3, or of `MDIO_STATUS` that is not answered with an error, `MDIO_COMMAND` changed by one, busy set after a refused operation, or a frame within 30 us of it. After a core reset that cut a command, `MDIO_STATUS` or `MDIO_COMMAND` other than 0 in the first read issued after the release. |
| TXC | a half period outside 3.6 to 4.4 ns or a period outside 7.2 to 8.8 ns, and TXC that never toggles or stops |
| TXD skew | TXD or TX_CTL changing more than 500 ps from the nearest TXC edge, which the specification places on the edge. The largest skew is printed as a note. |
| RGMII transmit frame | TX_ER, TXD other than zero between frames, fewer than 12 idle bytes between frames, a bad FCS or no SFD outside a transmit reset, a preamble other than seven bytes, other than 64 bytes from destination to FCS, and a destination, source, type, opcode or padding other than the specification's |
| PAUSE | a PAUSE frame with quanta from a port whose enable is off, quanta other than `PAUSE_QUANTA`, a refresh other than 32 q transmit cycles after the start of the previous frame (8 ns early to 200 ns late), a frame that ends after the pause time of the one before it ran out, quanta above zero in the last frame after the drain, and no frame within 2 us of the release of a transmit reset when the last one before it had quanta |

The offered cell rate of a link is summed over the PHYs from their settings. At full load a frame of `s` bytes takes `s + 8 + 12` byte times at 125 MHz with the PHY's offset, and a lower load stretches the gap as the PHY does. Each size has the same weight, a frame carries `ceil(s / 64)` cells, and it goes to the link with the share of the PHY's destinations that map there. The check refuses a PHY with bad, forged or trained frames, and a window that runs past the traffic or meets a pause or unplug of a PHY, and a case in which any port has PAUSE enabled, because the PHY then holds its frames back for the pause time. The measured rate is the slope of a least-squares line through the count of the link's cells against their arrival times in the window, because a count over the window can be off by one frame's cells at each end, which is 2.5% for 1,518-byte frames in 1 ms. Both rates and the count are printed as a note.

A lane symbol starts on bit D0 or D2 of a word, where the forwarded clock is high, and all lanes of a link send K28.5 in the same symbol time. The alignment check therefore expects every comma of a cell to end on the same bit at the receiver and its first bit to lie in a high half of the forwarded clock. A lane skew within the receiver's deskew range does not move the bit on which a lane is sampled. Each start of the forwarded clock (power-on and every restart after a stop) opens a new count of aligned cells, and a start counts as aligned when cells with aligned lanes follow it and none without. The window of a word clock reset or a loss of lock excuses a misaligned cell as it excuses link errors.

A record that `shaper_core` delivers between the issue and the answer of the write that enables or disables capture may or may not be captured, so the read-back may start that many records late and end that many early. After an SDRAM reset in a case with trace capture the host enables capture again at once, and only the records from then on are expected. The readout after the drain reads `TRACE_WRITTEN` records from record 0, in trace reads of the case's size.

A descriptor read is placed at the cycle before the scheduler answers its table command, and it meets an enqueue (an accepted commit response) or a dequeue (a pick) of the same queue that lies within 4 core cycles. It meets the dequeue in the cycle of the host-read bypass when the queue was picked in the slot before, 3 cycles before the read, unless a commit to that queue was accepted in the same slot, because the merged word is then written in k + 5 and there is no dequeue write. Those reads are counted from the picks, and the probe of each scheduler counts the cycles in which its bypass register is set, which must be exactly the cycles after those reads. A `descriptor_read` event with `bypass` repeats its read, each time a little later against the picks, until the given number of reads has met the dequeue there. The counts are printed as a note.

The note on the first request after each reset gives its core cycle, and for the trace store its SDRAM cycle and the time from the release. A request from the USB host cannot reach either slave in cycle 0, because the bridge takes the next request only after it has answered the release write. A `domain_reset` event with `first_cycle` therefore drives the domain's port from a module bound into `fpga_top` (`tb/port_drivers.sv`). It sees the release at the edge where the domain's reset synchronizer releases, drives the transfer from the falling edge that follows, so that no flop can take it before cycle 0, and holds it until it is taken: a read of `SCRATCH` (first core reset) or of `PORT_CONTROL` of scheduler 0 (second) at the core's register port, a read of `TRACE_STATUS` at the trace store, a one-word frame with the error flag at the write side of an ingress FIFO, which the core drops and counts in `FRAMES_ERROR`, and a credit message with the far end's present counts at the credit crossing. After a USB reset the host's next request waits in the USB FIFO through the reset, so RXF# is already low in cycle 0 and nothing is driven. After a word clock reset the cell input of a link transmitter is driven with a cell of nine words, on the side's even link at the first reset and on its odd link at the next. Cycle 0 is the second word clock cycle after the hold of the domain is released at step 4 of the edge clock start-up. Each word is offered from the falling edge after the one before it is read. The transmit FIFO sees none of these reads and the core sees no `cell_sent` for the cell, because the core never picked it. Its header fails the header check, so the far end discards it as it discards the garbage after a word clock reset, and the credit counts stay exact. After an Ethernet transmit reset the PAUSE request of one MAC, ports 0 to 3 in turn, is set with a pause time of the port's own from the first transmit cycle in reset and held through the release, as the crossing from the core holds a request through that reset. The 72 bytes that the MAC then puts on its ODDRX1F inputs are compared with the specification's PAUSE frame. The request is dropped after the frame, and the zero frame that follows is not checked. Before a driver releases its nets it drives them for one cycle from their own sources, so that each keeps its source's value when released.

An offer one cycle late gives the same outcome in both of these domains, because the link transmitter's first symbol decision is in cycle 1 and the MAC waits out a full gap after the release. Only the check of the offered cycle catches it, which `reset_first_cycle_late_fail` shows.

A reset that the host cannot request, such as one inside a trace read, is forced by the harness through the reset controller's hold register of the domain (`domain_hold_n`) for 16 reference cycles, so that it is asserted and released as a `DOMAIN_RESET` bit would be. A word clock reset placed against `cell_done` (`domain_reset ... cell_done`) holds the same register low from an exact instant after the rise of `link_cell_done` at the input of `shaper_chip`, through the input `word_hold_forced` of `tb_top`, so that the reset synchronizers of the domain and of both link transmitters of the side are asserted between reference clock edges. The hold ends at the first reference clock edge after the given time, as the controller's own would, and the edge clock keeps running. `cells_lost_after_cell_done` places its resets a sixth, a half and five sixths of the 6.667 ns word clock period after the rising edges, so that no assertion meets an edge in the same time step. The link's counters are read 3 us after the release. A cell lost to a reset shows only in the gap before the next cell that arrives, so the far end's gaps are placed by their sequence numbers, and each reset owns the cells written into the FIFO since the reset before. The record count of the trace store (`trace_store.written`, read as `TRACE_WRITTEN`) is forced with `trace start` once, in the SDRAM cycle after the host has seen the answer to the enable and before traffic starts, and then released, so that every record of the capture lies behind it and the store's own comparison at the 2,097,152-record boundary decides when to stop or wrap. The host reads `TRACE_WRITTEN` back to confirm the forced count.

The transmit cell check takes the core's side from the core probe and the read side from a probe bound into `shaper_chip`, which samples each link at its word clock. A read cell starts at a word with `first` and takes the next eight words, as the link transmitter frames it. A reset of the core or of the side clears the FIFO, and a cell still being read when that reset ends was cut by the clear. A flush marks the cells written before it that are still in the FIFO, the cell being written included. Once a read cell differs from the oldest of them, every cell that flush marked is lost, because the clear empties the FIFO, and the frames in progress on the link are no longer tied to their PHY's frames until their next first cell. A flush counts as staged when a header was offered with `tx_ready` low in one of its cycles and is still offered in its last. A word clock reset at a pick (`domain_reset ... pick`) holds the side's domain through `word_hold_forced`, as a reset at `cell_done` does, an exact time after the core cycle in which the scheduler probe of the link sees a pick. The pick's slot saw `tx_ready` high, and its header is offered 3 core cycles after the pick, so the flush must start in between. `word_reset_staged_cell` places the reset 10 ns after the pick. In a sweep of the offset with resets at picks of links 0 and 2, offsets of 0 to 15 ns held the picked cell's header through every flush, and 20 ns or more let it move first. The netlist has no `shaper_core` boundary, so the check is not run on it.

The burst check takes every queue's configured rate and burst from the configuration library, and the time of a cell is the end of its last symbol at the link receiver. The specification measures the interval at `cell_sent` in core cycles, and the crossing of `cell_sent` can shift one cell against another by a core cycle, so each interval is stretched by 40 ns (half a byte at 100 Mb/s). The smallest margin of the case is printed as a note. The credit check reports a shortfall only as a note when the cells lost last on a link had no later cell behind them and left the port with credit, because the specification recovers such a loss only at the next cell. A frame with a destroyed cell, or with a cell that the far end dropped for its epoch, is lost and counted apart, and the counter checks allow for it.

Frames that are in flight when a core or word clock reset starts, and frames that overlap a receive reset or an unplug (up to 10 us after the clock returns), may be lost. After a word clock reset, a frame in flight on one of its links can end early or go on without its first cells at any later time, at the rate of its queue, and the link receiver decodes garbage from the release until the next good cell, because the lanes restart on a new symbol boundary and idles carry no comma. The stop of the forwarded clock counts as a link error, which must fall in the reset window, and the errors after it are reported in a note. When the cells lost to a word clock reset took the whole credit, the gap that shows them comes after the stall timeout, outside the reset window. The first gap on the link after the reset is then taken as theirs, and the frames in reassembly at that gap count as lost. Statistics are not compared in a case with a core reset, because the reset clears them.

## Cases

A case file in `tests/cases/tb` holds one setting per line, and `#` starts a comment. Times of events are in microseconds from the start of traffic.

| Line | Meaning |
|---|---|
| `name`, `seed`, `traffic_us`, `drain_us` | name, random seed, traffic time and the longest wait for the last frames |
| `phy <i> ...` | enables PHY `i` with `sizes <n>...` (taken in turn with `in_order`) or `range <min> <max>`, `load <fraction>`, `pcp <first> <count>`, `dests <d>...`, `untagged`, `fcs_error_every <n>`, `rx_error_every <n>`, `runt_every <n>`, `oversize_every <n>`, `preamble <n>...` (0x55 bytes ahead of the SFD, 0 to 7, taken in turn frame by frame) |
| `phy_ppm`, `credit_ppm <i> <ppm>` | clock offsets, by default 40, -60, 95, -100 and -30, 70, 0, 100 |
| `default <i> <class> <dest>`, `pcp_class`, `dest_port`, `pair_limit <i> <f> <cells>` | classification and admission |
| `depth`, `free_rate`, `queue_rate <p> <value>` | far-end depth, freeing rate and queue rate, both as fractions of the link's cell rate |
| `skew <link> <ps> <ps> <ps> <ps>` | delay of each lane against the forwarded clock |
| `event <us> rxc_stop <i> <us>` | PHY `i` unplugged for a time |
| `event <us> credit_clock_stop <p> <us>` | credit clock `p` stopped for a time |
| `event <us> domain_reset <bits> <us>` | `DOMAIN_RESET` bits set for a time, then a register request at once, to `SCRATCH` after a core reset, to `TRACE_STATUS` after an SDRAM reset and to `DOMAIN_STATUS` otherwise |
| `event <us> ecc_inject <type>`, `far_end_restart <p>`, `free_stall <p> <us>`, `credit_corrupt <p> <us>` | error injection and far-end events |
| `event <us> bucket_write <p> <queue> <bytes> <count> <us>` | the queue's bucket read through the table port and written back with the given tokens, `count` times at the given interval |
| `event <us> descriptor_read <p> <queue> <count> <us>` | the queue's descriptor read through the table port and its three data registers, `count` times at the given interval |
| `trace capture [<records>]` | capture enabled before traffic and read back after the drain, in trace reads of the given number of records (512 by default) |
| `trace wrap`, `trace start <count>` | capture enabled with the wrap bit, and the store's record count forced to `count` after the enable, so the read-back starts at slot `count mod 2,097,152` |
| `trace cut usb`, `trace cut sdram` | a reset of that domain forced 20 us into the second trace read of the readout |
| `fault <kind> [<record>]` | the harness spoils what it sees: `drop`, `duplicate` or `corrupt` (bit 44) a read-back record, add one to `written` (`TRACE_WRITTEN`) or `lost` (`TRACE_LOST`), send the refused trace reads as valid ones (`refused_requests_valid`), set bit 0 of `TRACE_STATUS` after an SDRAM reset (`sdram_status`), see every trace store answer a cycle late (`store_answer_late`), ignore the core probe or the scheduler probes (`core_probe_silent`, `scheduler_probe_silent`), miss the first commit (`commit_unseen`), see command 0x01 in the answer to the first refused trace read (`answer_command`), see status 0x01 in the readout's register answers (`error_status`), lose the readout's first trace read before the bridge (`trace_read_unsent`), never see the SDRAM initialized (`sdram_never_ready`), hold the host-read bypass register of every scheduler low (`bypass`), offer the word clock and Ethernet transmit transfers of `first_cycle` one cycle late (`first_cycle_late`), offer a cell of eight words and drop the PAUSE request in cycle 5 (`first_cycle_cut`), force a reset of `cell_write` 1 us after its cell write (`cell_write_late`), see `CELLS_PICKED` one high in the reads after the `record`-th reset at `cell_done` and all later ones (`cells_picked`), or see the header of the `record`-th cell read from each transmit FIFO twice (`transmit_header_twice`) or bit 0 of its first payload word flipped (`transmit_bit_flip`) |
| `phy <i> ... train <frames> <us> [<us>]`, `forged_every <n>` | frames sent back to back at the start of every period, from an offset after the start of traffic, and every `n`-th frame with an identity that the scoreboard never issued |
| `queue <p> <class> <dest> <Mb/s> <bytes> [slots <n> <entry>]` | the queue's rate and burst, and `n` evenly spaced calendar slots from the given entry |
| `cap_at_burst` | queue caps at the burst itself instead of the specification's cap |
| `committed <p> <class> <Mb/s> <bytes> [slots <n> <entry>] [frames <a> <b>] [full]` | the class's committed bucket with its rate and burst, or `least` for the least burst that the library allows, `n` slots at `entry + floor(j L / n)` (one slot at a free entry without `slots`), the class's frame sizes from `a` to `b` bytes for its least payload per cell, and tokens at the cap from the configuration on with `full` |
| `calendar <p> <length>` | the port's own table with that length |
| `queue_limit <cells>` | the limit of every queue |
| `port_rate <p> <fraction>` | the port bucket's rate as a fraction of the link's payload rate, up to the highest supported rate, which the default of 1.1 gives |
| `far_end_depth <p> <cells>`, `far_end_ignores_gaps <p>` | a far end whose buffer differs from `CREDIT_DEPTH`, and one that does not raise its counts by a sequence gap |
| `event <us> cell_loss <p> <count> <every>` | every `every`-th cell of link `p` destroyed from then on, `count` times |
| `event <us> phy_pause <i> <us>` | PHY `i` starts no frame for a time |
| `event <us> phy_pause <i> <us> after_lost_frames <n>` | PHY `i` sends `n` more frames, each of one cell, and then starts no frame for a time. The link receivers destroy the cells of those frames, which they know by the frame identity in the payload, so they are the last cells of PHY `i` before the pause at any latency through the design. |
| `event <us> pll_unlock <left\|right> <us>` | LOCK of the side PLL held low for a time. The frames and link errors of the side's links are excused as for a word clock reset until 14 us after LOCK returns. |
| `usb_pins_on_change` | the FPGA's USB outputs passed to the host only when they change, the board model that `netlist_usb_pins_fail` shows failing on the netlist |
| `usb stall on\|off` | the USB host's TXE# stall of 4 edges in 97, on by default |
| `usb txe_pulse <n> <m>` | single-edge TXE# pulses, drawn with a probability of 1/`n` on each edge while a register batch runs and of 1/`m` in the first attempt of a checked trace read |
| `usb rxf_pulse <n>` | single-edge RXF# pulses, drawn with a probability of 1/`n` on each edge while the FIFO holds request bytes, for the whole case |
| `usb checked_trace <records>` | the readout's trace reads run as checked batches, the first after a checked read of up to `records` of its records with TXE# held low |
| `usb count_requests` | SCRATCH requests and trace reads counted where they are carried out |
| `event <us> usb_batches <count> [full_rate]` | checked register batches one after another, each a SCRATCH write of a random value, a read of it, an ID read, a second write and its read, with TXE# held low in every attempt with `full_rate` |
| `event <us> usb_requests <count>` | rounds of a SCRATCH write of a random value, a read of it, an ID read and during capture a trace read of 2 records, which must be refused, all queued at once and checked by the host as they arrive |
| `event <us> usb_cut <bytes> <cycles> [resume]` | `PORT_CONTROL[0]` read, then the first 1 to 7 bytes of a write of it with the enable toggled. `cycles` USB clock edges after the edge that took the first byte the host sends an ID read, or with `resume` the rest of the write, and then the requests of the time-out check. |
| `event <us> read_expect <address> <value> [mask <m>] [status <s>]`, `write_expect <address> <value> [status <s>]` | a register read or write that must be answered with the status (0 by default) and, for a read with status 0, the value under the mask |
| `fault usb_swap <batch>`, `usb_repeat_swap <batch>`, `usb_marked <batch>`, `usb_no_status <batch>` | bytes 3 and 4 of the batch's answers swapped as received, in its first attempt or in its first repeat, bit 0 seen set in the `BRIDGE_STATUS` answer of its first attempt, and a host that reads no `BRIDGE_STATUS` after the batch |
| `fault usb_full_rate_gap`, `usb_answer_late`, `usb_core_write_twice`, `usb_store_read_unseen` | a byte seen one edge late in the first answer of more than 4 bytes sent with TXE# held low, every answer seen complete 16 edges late, the first SCRATCH write counted twice at the core, and the first trace read after the start of traffic missed at the trace store |
| `expect usb_txe_hits <n>`, `usb_rxf_hits <n>`, `usb_trace_records <n>` | premises: TXE# pulses that refused an answer byte, RXF# pulses on an edge with RD# low, and records in the longest checked trace read |
| `edge_stop_ignored` | STOP of both ECLKSYNCB taken as low from power-on, so the edge clocks never stop. The harness sets `tb_top.edge_stop_ignored`, which the ECLKSYNCB model reads, and the reset controller then releases the CLKDIVF and ODDRX2F resets while the edge clock runs. |
| `event <us> far_end_restart <p> [<us>]` | a new epoch with both counts at zero, with the credit clock stopped for the given time |
| `event <us> far_end_restart <p> [<us>] at_held <n>` | the restart at the first cell that the far end receives after the time while it holds at least `n` cells. A far end that never holds them is reported. |
| `event <us> domain_reset <bits> <us> inside_frames` | the reset requested once every ingress port that it reaches is 250 bytes into a frame with 500 left, and still inside those frames when the write is answered |
| `event <us> domain_reset <bits> <us> cell_write <link> [<cell>\|last]` | a word clock reset forced into `DOMAIN_RESET` at the reset controller in the first cycle of the next cell write into the transmit FIFO of `link` after the time, of any cell, of cell `cell` of its frame (from 0) or of the last cell of a frame. A register write has a latency that moves by a reference clock cycle, so the harness forces the bit, and the flush reaches the FIFO 80 to 100 ns later, inside the write. The host's write of zero ends the reset. A flush of that FIFO outside a cell write and a trigger that never comes are reported. |
| `event <us> domain_reset <bits> <us> cell_done <link> <ns> <ns> <count>` | `count` word clock resets of the side of `link`, each held for the given time. Reset `n` (from 0) is asserted the first offset plus `n` steps, in ns, after the rise of `cell_done` of `link` for the first cell after the counters of the reset before have been read. The counters are also read at the event, before the first reset. |
| `event <us> domain_reset <bits> <us> pick <link> <ns> <count>` | `count` word clock resets of the side of `link`, each held for the given time and forced the given time after a pick of the link's scheduler, the first pick after the event and then the first pick 5 us after each release |
| `event <us> domain_reset <bits> <us> first_cycle`, `txe_high` | a transfer driven at the port of each reset domain from the first cycle after its release, and TXE# held high for 5 us from the write |
| `event <us> descriptor_read <p> <queue> <count> <us> bypass` | reads repeated at about the interval until `count` of them meet a dequeue in the bypass cycle, at most 40 per meeting |
| `event <us> register_write <address> <value>` | a register write |
| `event <us> calendar_write <p> <entry> <value>...`, `calendar_length <p> <length>`, `calendar_restore <p>` | calendar entries written and read back, `CAL_LENGTH` written and read back, and the library's entries and length written again at every entry that the case wrote |
| `event <us> committed_write <p> <class> <tokens> <increment> <cap> <count> <us>` | the class's committed bucket written, tokens and increment in bytes, and read back, repeated at about the interval until `count` writes have landed in a slot whose pick is a committed pick of the class, at most 40 per meeting. The library's increment and cap are written back at the end. |
| `event <us> committed_read_refill <p> <class> <refills> <count> <us>` | the class's committed bucket written with no tokens, an increment of 1/16 byte and the largest cap, then read `count` times at the interval. Each read must return 1/16 byte for each of the `refills` refills of every slot from the write's up to the one before the read. |
| `event <us> class_reads_reset <us>` | a core reset alone held for the time. Before it, every committed bucket of every scheduler written and read back and every class and port bucket register read, and after it `CLASS_INCREMENT[0]` of scheduler 0 read back to back until one is taken, then all of them read again before the configuration. |
| `fault committed_tier` | the committed candidates of stage 1 held at zero in every scheduler (`scheduler_priority.committed_part`), so every pick is made in the excess tier |
| `pause <i> <threshold> <quanta>` | `PAUSE_QUANTA[i]` and `PAUSE_CONTROL[i]` with the enable and the threshold in cells, written after the configuration and again after a core reset |
| `mdio_delay <ns>` | the PHYs' output delay after the rising edge of MDC, 0 to 300 ns |
| `event <us> mdio_write <phy> <reg> <value>`, `mdio_read <phy> <reg>` | a management command, polled on `MDIO_STATUS` every 2 us until busy clears. Commands run one at a time in the order of the case. With `after_release` at the end the command waits for the release of the next core reset and is queued 10 ns after it. |
| `event <us> domain_reset 0x1 <us> mdio_bit <n>` | a core reset requested at the fall of MDC in bit `n` (34 to 63) of the next management frame after the time. MDC must rise exactly once more, at the end of bit `n`, before the write is answered, so the reset stops MDC in bit `n` + 1. A trigger that never comes is reported. |
| `event <us> mdio_busy_write <phy> <reg> <value>`, `mdio_bad_op <op> <phy> <reg>` | a write followed at once by a write of `MDIO_COMMAND` for a read of PHY 2 register 3, and a write with operation 0 or 3 followed by a write of `MDIO_STATUS` |
| `event <us> during_pause <i> rxc_stop <us>`, `during_pause <i> domain_reset <bits> <us>` | at the next PAUSE frame with quanta of port `i` after the time, the unplug as soon as its quanta are seen, 26 bytes into the frame, or a receive reset requested then and held for the refresh period (quanta times 256 ns) and the given time, or an Ethernet transmit reset placed again at each refresh until one cuts a frame (at most 15 tries). A receive reset must see a good PAUSE frame start after the probe of its domain saw the reset asserted and end before its release, and is tried again at the next PAUSE frame with quanta, at most 4 times, because a request that falls before the reset holds leaves no frame inside it. |
| `mdio_stand_in [<fault>@<frame>]...`, `rgmii_stand_in <i> [<fault>@<frame>]...` | a stand-in station or transmitter in place of the design at the checks, with the given faults |
| `expect pause_frames <i> <min> <max>`, `pause_cuts <i> <n>`, `pause_quiet <i> <from> <to>`, `mdio_cuts <n>` | PAUSE frames with quanta from port `i`, PAUSE frames cut by a transmit reset, a window after the start of traffic without a PAUSE frame with quanta, and management frames cut by a core reset |
| `fault <kind> [<command>]` | management faults, on the command of that number (from 0 in the order of the case) or on all: bit 0 of the data in `MDIO_STATUS` flipped (`mdio_read_data`) or of `MDIO_COMMAND` as read back (`mdio_command_read`), busy seen set in every read (`mdio_status_busy`) or clear in the first (`mdio_status_idle`), an error answer seen as good (`mdio_error_answer`), a write frame that the PHY does not store (`mdio_phy_write`), a core reset taken as effective from its write (`mdio_reset_early`), and MDC ignored after the last command (`mdc_stuck`) |
| `expect ...` | `lane_failure <link>`, `counted_drops`, `rate <p> <from> <to> <min>`, `link_rate <p> <from> <to> <min>`, `offered_rate <p> <from> <to> <tolerance>` (link `p` against the cell rate offered to it), `aligned_starts <link> <n>` (starts of the forwarded clock followed by aligned lanes), `register <address> <value>`, `ecc_double_cells <n>`, `cut_cell_writes <n>` (transmit FIFO flushes that fall inside a cell being written), `staged_flushes <link> <n>` (flushes of the link's transmit FIFO that end with a staged cell's header offered), `held_at_restart <cells>` (far-end cells at every restart), `earlier_epoch_cells <link> <n>` (at least `n` cells of an earlier epoch dropped by the far end of `link`), `descriptor_meetings <enqueue> <dequeue>` (descriptor reads near an enqueue and near a dequeue of their queue), `descriptor_bypass <reads>` (reads in the cycle of the host-read bypass), `failure <text>` |
| `expect committed_rate <p> <class> <from> <to> <low> <high>`, `class_rate <p> <class> <from> <to> <Mb/s> <Mb/s>` | the class's rate on its link in the window, as a fraction of its committed rate or in Mb/s |
| `expect class_backlog <p> <class> <from> <to> [<queues>]`, `committed_picks <p> <class> <least> [<most> [<from> <to>]]`, `committed_meetings <n>` | premises: waiting frames in at least that many queues of the class (1 by default) throughout the window, committed picks of the class in the run or the window (a most of -1 for no bound), and committed bucket writes that met a committed pick of their class in their slot |

The drain ends 30 us after the last cell. While good frames are still missing it waits longer after the last cell, two cell times of the slowest queue plus 52 us, so that a queue that sends one cell a round can finish, and it never waits beyond `drain_us`. It also waits for the last management command to finish.

A case with `expect failure` lines runs the design or the testbench on a bad input. It passes only when every expected text appears in a failure and no other failure is reported.

The configuration is built by the configuration library (`model/config.h`) from the case. Every queue that a PHY can reach gets the case's queue rate with one slot per round and a burst of two increments plus 3,328 bytes, and every class and port bucket the highest supported rate. A `queue` line sets one queue's rate and burst. A port on which a queue is given slots gets a table of 1,280 entries in which that queue has its slots and every class and the port have one slot each. A port with committed buckets or a `calendar` line gets its own table as well, of the given length or 1,280 entries. There the committed slots are placed after the queue slots that the case gives, every other reachable queue takes one slot at a free entry, and every class and the port take one slot each at the highest supported rate, with the increment that the table's length gives. Only the entries that name a bucket are written, because the schedulers clear the calendar while they initialize. A pair limit is written only where the case has a `pair_limit` line, and the others keep their reset value.

| Case | What it shows |
|---|---|
| `selftest` | the 8b/10b tables, the CRC-8 and CRC-32, the interface specification's check values and the idle check after a clock restart, each with an input that must fail |
| `mix_short`, `mix_full` | every size from runts to 1,522 bytes on all ports at line rate, tagged and untagged |
| `fcs_errors` | frames with FCS errors, RX_ER, runts and oversize frames are dropped and counted |
| `credit_stall` | a far end that stops freeing, and one whose messages fail their check until the stall timeout resynchronizes the port |
| `ecc_single`, `ecc_double` | one injected single and double error |
| `reset_core`, `reset_rx`, `reset_word`, `reset_credit`, `reset_misc` | each domain reset alone in mid-traffic, with a request at once after the release |
| `halt_short`, `halt_full` | fabric port 0 halted for 200 us and 2 ms while the other ports keep their rate |
| `halt_reset_admission` | every ingress port feeds fabric port 0 and a running port, with the pair limits at their reset values, and port 0 is halted for 2 ms while ports 1 to 3 keep their offered rates within 1% |
| `unplug` | two PHYs unplugged in mid-frame |
| `credit_clock_restart` | each credit clock stopped and restarted in turn |
| `far_end_restart` | a new epoch from two far ends |
| `bucket_write` | host writes of a busy queue's bucket, which keep the queue out of the slot of each write |
| `lane_skew_pass`, `lane_skew_fail` | 320 + 97 ps of lane skew decode, and 320 + 417 ps must not |
| `full_rate` | one queue at the link rate fed by two ports |
| `netlist_smoke` | a short mix for the synthesized netlist |
| `netlist_usb_pins_fail` | `netlist_smoke` with `usb_pins_on_change`, which must fail on the netlist with every answer starting with 0x00 |
| `cell_loss`, `cell_loss_full` | 24 and 120 cells destroyed on link 0 with a far-end depth of 16, each counted by the far end in a sequence gap, while the port keeps its offered rate within 1% |
| `cell_loss_tail` | link 0 loses 16 cells in a row as its traffic pauses, so no later cell reports them and only the stall timeout restores the credit (`RESYNCS[0]` is 2), and link 1 loses its last 5 cells before a pause, those of the five frames that PHY 1 sends before it (`after_lost_frames`), which the first cell after the pause reports |
| `far_end_restart_busy` | far end 0 restarts four times at a cell that it receives while it holds at least 12 cells (`at_held`), with picked cells in flight, twice with its credit clock stopped for 3 and 20 us. Both ingress ports feed port 0 faster than its far end frees, so their pair limits toward it are raised to 512. |
| `reset_core_frames`, `reset_rx_frames` | a core reset, and each receive reset alone, inside 1,518-byte frames on the ingress ports that they reach |
| `reset_word_cells` | five word clock resets under full load, each forced in a cell write into a transmit FIFO of its side (`cell_write`), so that all five flush a cell being written |
| `cells_lost_after_cell_done` | 36 right word clock resets from 1.1 to 78.9 ns after the rise of `cell_done` of link 3, in steps of a third of a word clock period, each after the only cell on the link (one 64-byte frame to one open queue every 12 us), each followed by the reads of its counters |
| `cells_lost_after_cell_done_fail` | the same resets from 61.1 ns with the cell of the second destroyed by the link receiver, `CELLS_PICKED` seen one high from the fourth and a sixth reset that no cell brings, each of which must be reported |
| `word_reset_staged_cell` | word clock resets of each side, three at a pick of each link, held for 1 to 3 us while every link carries 64-byte frames at line rate, each placed so that the picked cell's header waits through the flush with `tx_ready` low (`staged_flushes` of 3 on every link) |
| `transmit_cell_fail` | the header of one cell of links 0 and 2 seen twice and the first payload bit of another flipped, each of which the transmit cell check must report |
| `rx_preamble_lengths` | frames of 64 to 363 bytes without a preamble byte, whose first byte with RX_DV is the SFD, on ingress ports 0 to 2, and with one to seven preamble bytes on ports 1 to 3, every one delivered with lockstep on |
| `cell_write_fail`, `cell_loss_fail` | a word clock reset forced 1 us after the last cell write of a frame, which flushes outside a cell write and loses fewer cells than `murphi_credit_word_clock_reset` expects, and a reset that waits for a cell write of an idle link, and frames chosen for loss before a PHY pause that are longer than a cell or never reach a link, each of which must be reported |
| `burst_after_halt`, `burst_after_halt_full` | four backlogged 10 Mb/s queues of port 0 with a burst of 704 bytes (cap 448) through a halt of 400 us and 1 ms |
| `burst_phase`, `burst_phase_sweep` | one 100 Mb/s queue per port with trains of two 1,518-byte frames, landing 3.2 us (3 trains) and 1.6 us (32 trains) later against its slots each time. Ports 0 and 1 give it two slots and a burst of 1,522 bytes, ports 2 and 3 one slot and 1,536 bytes, the one-slot minimum. |
| `burst_cap_fail` | the `burst_phase` queues with one slot each and caps at the burst, which the burst check must catch |
| `far_end_depth_fail` | a far end of 15 cells against a configured depth of 16, filled while it stops freeing |
| `credit_count_fail` | a far end that ignores sequence gaps, which the credit check must catch |
| `earlier_epoch_fail` | `far_end_restart` asking for cells of an earlier epoch on a link whose far end never restarts, which the check of `earlier_epoch_cells` must report |
| `fragment_fail` | frames that no PHY sent, which the fragment check must catch |
| `premise_fail` | a reset inside frames that short frames never allow, a far end that restarts empty, no cut cell write, a restart that waits for a far end without traffic to fill and a staged flush expected of an idle link, each of which must be reported |
| `trace_capture` | the trace of all four ports read back in reads of 256 records, while the host reads the descriptors of two busy queues 25 times each |
| `trace_overflow` | an SDRAM reset cuts a capture under full load, and capture is enabled again at once, so about 1,200 records meet a full FIFO during the SDRAM initialization and must be counted in `TRACE_LOST` |
| `trace_readback_fail`, `trace_corrupt_fail` | a read-back record dropped or corrupted, `TRACE_WRITTEN` and `TRACE_LOST` off by one, the refused trace reads sent as valid ones and descriptor reads of an idle queue, which the checks must catch |
| `trace_store_reset_fail` | `TRACE_STATUS` seen as initialized after an SDRAM reset and trace store answers seen a cycle late |
| `trace_premise_fail` | a capture without traffic and a descriptor read of queue 1,500, which the scheduler refuses |
| `trace_full_rate_short`, `trace_full_rate` | all four ingress ports at line rate with 65-byte frames, each to a queue of its own fabric port, with capture enabled for 150 us and 10 ms. The credit clocks of all four ports stop (once for 40 us, four times for 300 us), and the backlogs keep every link at its full cell rate for 90 us and for four windows of 1.45 to 2.15 ms. Every record is read back and compared, and `TRACE_LOST` is 0. |
| `trace_wrap`, `trace_stop_full` | the record count forced to 2,097,152 less 200 with the wrap bit and less 300 without it, so the capture wraps over slot 0 and sets status bit 2, or stops after 300 records with status bit 1 |
| `trace_cut_usb`, `trace_cut_sdram` | a trace read cut by a forced reset of the USB domain, read again afterward, and one cut by a forced reset of the SDRAM domain, completed with 0xFF bytes |
| `trace_probe_fail`, `trace_answer_fail`, `trace_init_fail` | the guards of the trace readout on spoiled inputs: silent probes, an unseen commit, a wrong answer command, error statuses, a lost trace read and an SDRAM that never initializes |
| `descriptor_bypass`, `descriptor_bypass_fail` | five descriptor reads of a queue at the full link rate in the cycle of the host-read bypass, and the same with the bypass held off, which the lockstep scoreboard must catch |
| `reset_usb_answer` | two USB resets, the first with TXE# held high for 5 us after the write, each answered, with the host's next request offered in the first cycle after the release |
| `usb_txe_pulse` | single-edge TXE# pulses with one chance in 8 per edge in 80 register batches during traffic on all four ports at line rate with 65-byte frames, and one chance in 20,000 in the trace read of the whole capture of about 11,700 records, besides the stall, after 4 register batches and a trace read of 2,048 records with TXE# held low |
| `usb_txe_pulse_short` | the same at the size of the CI set, with 20 pulsed register batches and a pulsed trace read of about 1,700 records (one chance in 4,000), after 2 register batches and a trace read of 512 records with TXE# held low |
| `usb_txe_pulse_fail` | a byte one edge late in an answer sent with TXE# held low, bit 0 seen set after a batch sent so, two bytes swapped in a batch and in the repeat of a batch whose bit 0 is seen set, a batch with two bytes swapped taken without a `BRIDGE_STATUS` read, and premises of pulses and of a checked trace read that the case never makes, each of which must be reported |
| `usb_rxf_pulse` | single-edge RXF# pulses with one chance in 5 per edge in every request of the case, the configuration, 40 rounds of `usb_requests` during traffic and a read-back in trace reads of 32 records, with every SCRATCH request and trace read counted where it is carried out |
| `usb_rxf_pulse_fail` | answers seen 16 edges late, a SCRATCH write counted twice at the core, a trace read missed at the trace store, and pulses expected but never drawn, each of which must be reported |
| `usb_request_timeout`, `usb_request_timeout_resume` | the first 4 bytes of a `PORT_CONTROL[0]` write followed by an ID read 2^20 + 4,096 cycles after its first byte, and by the rest of the write 2^20 - 256 cycles after it. Each case simulates about 18 ms. |
| `usb_request_timeout_short_fail`, `usb_request_timeout_late_fail` | the ID read after 6,000 cycles, which completes the cut write, and the rest of the write after 2^20 + 4,096 cycles, which the bridge must drop, each of which the time-out checks and premises must report |
| `usb_status_bits` | `BRIDGE_STATUS` 0 after reset and after writes of 0 and of all ones, error answers at 0x03C4, 0x03E0 and 0x03FC, `DOMAIN_STATUS` bits 16 to 19 set, `PLL_LOCK_LOST` 0 after reset, and after a loss of lock of the left and then the right side PLL bit 17 or 18 of `DOMAIN_STATUS` clear during the loss, bit 1 or 2 of `PLL_LOCK_LOST` set, kept through writes of 0 and of the other bits and cleared by a write of 1 |
| `usb_status_bits_fail` | the register expectations of `usb_status_bits` made wrong, each of which must be reported |
| `reset_first_cycle`, `reset_first_cycle_core` | each receive, credit, SDRAM and USB reset alone and two core resets, each with a transfer at its port from the first cycle after the release |
| `reset_first_cycle_word`, `reset_first_cycle_eth` | each word clock reset twice, with a cell at the cell input of each link transmitter in turn, and four Ethernet transmit resets, with a PAUSE request held through each at the MAC of each port in turn |
| `reset_first_cycle_late_fail`, `reset_first_cycle_cut_fail` | the drivers of those cases offering one cycle late, and offering a cell of eight words and a PAUSE request that falls before the MAC decides, which the first cycle check must catch |
| `line_rate_64` to `line_rate_1518`, `line_rate_mix` | all four ports at line rate with one frame size (64, 65, 66, 127, 128, 129, 256, 512, 1,024 and 1,518 bytes) or with those sizes in turn, each port to its own link over 8 classes and 4 destinations, and each link within 1% of its offered cell rate from 200 to 1,300 us |
| `line_rate_short` | 65-byte frames as in `line_rate_65`, with the rate window from 160 to 420 us |
| `committed_slot` | design review row C3. A two-entry table refills the committed bucket of class 3 in RA and its class bucket in RB in every slot, and host writes of that committed bucket are repeated until five land in a slot with a committed pick of class 3. Then both entries name the committed bucket and five more meet such a pick. Trace capture is on, and `CELLS_COMMITTED` is compared with the records. |
| `committed_tier_fail` | the stage 1 tier held at the excess tier, which the lockstep scoreboard must catch |
| `committed_overload_link` | strict-priority overload of ports 0 and 2, each fed by two ingress ports with 65-byte frames, where class 7 saturates the link in the excess tier and class 0 must hold its committed 325 Mb/s within 1% with the least burst of the library |
| `committed_overload` | the same overload on all four ports, each fed by its own ingress port with 128-byte frames, with the port bucket at 485 Mb/s as the bottleneck and class 0 at a committed 250 Mb/s from eight slots of a 64-entry table |
| `committed_wait`, `committed_wait_cap_fail` | design review row C1 at a scale that a run can measure. Class 7 starts at 300 us with a full committed bucket of 1,024 bytes, class 0 waits up to 12.3 us behind it and must hold its committed 240 Mb/s within 1% from then on with the burst that the library derives. The same configuration with the burst of class 0 at two increments and a cell must be refused by the library. |
| `committed_cell_limit` | design review row C2. Four classes of 204.8 Mb/s each on ports 0 and 2, 99.8% of the link's cell rate in 65-byte frames, each within 1% of its committed rate with the least bursts of the library |
| `committed_reset` | design review row C4. A core reset alone after writes of every committed bucket, then reads of every class and port bucket register and every committed bucket from the first cycles after initialization, all zero, and host reads of a committed bucket that meet two refills of it in their slot |
| `committed_calendar_rewrite` | the four committed slots of class 0 removed from the table of port 0 and four others added 500 us later, while class 7 saturates the link. Class 0 holds its committed rate before and after and gets nothing between. |
| `committed_credit_loss` | committed buckets in use on all four ports, and the credit clock of port 1 stopped for 100 us, while the other ports keep their offered rates and make committed picks, with trace capture |
| `committed_line_rate_65` | the `line_rate_65` traffic with a committed 80 Mb/s for every class of every port, still within 1% of the offered 11.76 million cells per second |
| `own_table_queue_zero` | queue 0 with one slot in its port's own table, whose other entries the schedulers must have cleared while they initialized, so queue 0 gets one refill a round and keeps its burst bound |
| `line_rate_fail` | a queue of 400 Mb/s fed with 1,518-byte frames at line rate, which the offered rate check must catch |
| `edge_start` | word clock resets of the left side, the right side and both, and a loss of lock of each side PLL for 5 and 20 us, after each of which every link must show aligned lanes |
| `edge_start_fail` | STOP held low (`edge_stop_ignored`), so that the ODDRX2F cells start on different ECLK edges, which the alignment check must catch |
| `lane_phase_fail` | all lanes of link 0 and lane 3 of link 1 delayed by 1,600 ps, which the receiver samples cleanly one bit late, and which the alignment check must catch |
| `mdio_stand_in`, `rgmii_stand_in` | the stand-in station's script and the stand-in transmitter's frames pass the checks, and the read data matches the PHYs' registers |
| `mdio_pins_fail`, `mdio_frame_fail` | a short MDC high phase, a long period, a setup and a hold of 5 ns, and bad start bits, a preamble of 31 ones, a write turnaround of 1, 1, operation bits 1, 1, a released address bit, a drive into read data, no release after a write and read data taken late, each caught |
| `rgmii_frame_fail`, `rgmii_timing_fail`, `rgmii_disabled_fail`, `rgmii_restart_fail` | a spoiled frame of every kind, a refresh with quanta 65 against 64, data on the idle line, 700 ps of skew, a TXC high phase of 3 ns, TXC periods of 9 and 7 ns, a late refresh, no release, PAUSE with the enable off and no frame after a transmit reset, each caught |
| `mdio_traffic`, `mdio_traffic_full` | reads and writes of all four PHYs and of absent addresses while all ports run at line rate, with read data 300 ns after MDC, and every register of every PHY with read data at the edge itself |
| `mdio_reset`, `mdio_reset_read`, `mdio_reset_turnaround` | a core reset requested at the fall of MDC in bit 37 of a write (its PHY address), in bit 56 of a read (its data) and in bit 46 of a read (its turnaround), each with the next commands after the release checked bit for bit. In the last two the next command waits for the release and is issued back to back with it, and its frame waits for the MDC rises after the reset (see Management PHYs). |
| `mdio_busy` | a write of `MDIO_COMMAND` while busy, operations 0 and 3 and a write of `MDIO_STATUS` |
| `mdio_read_data_fail` | spoiled read data, which the read check must catch |
| `mdio_bit_fail` | a core reset placed in a bit of a write whose request waits behind 200 register requests, a reset that waits for a management frame in vain and a command that waits in vain for the release of a core reset, each of which must be reported |
| `mdio_command_fail` | each management fault on one or two commands, which the command, error and MDC checks must catch |
| `pause_overload`, `pause_overload_full` | ingress ports at line rate into slow queues, carried by PAUSE below pair limits of 1.3 to 2 times the threshold with no admission drop (`FRAMES_ADMISSION` reads 0) |
| `pause_halt` | the case of row R4 of the design review, with PAUSE on ingress 0 at 100 cells, which sends no PAUSE frame while fabric port 0 is halted and lets port 1 keep its rate |
| `pause_unplug`, `pause_rx_reset`, `pause_tx_reset` | an unplug and a receive reset during a PAUSE frame, which leave the frame whole, and transmit resets until one cuts a PAUSE frame, after each of which the request still set starts a new frame |
| `board_premise_fail` | receive resets that find no PAUSE frame in 4 tries, an event that waits for one in vain, and too few PAUSE frames, a PAUSE frame in a quiet window and no cut by a transmit reset or a core reset, each of which must be reported |

The line rate cases send each port to its own link, because a port spread over several links would offer each a random share, and the mix takes its sizes in turn, so the offered rate is exact. Their PHYs wait 60 us before the first frame, longer than the calendar round of 51.2 us in which every queue gets its first refill, because the queues start without tokens and a queue whose refill came late would otherwise enter the window with a backlog that it drains there. Every reachable queue has the default 0.95 of the link rate and the classes and port the highest supported rate, so the buckets never hold a port below its offered rate. A window of 1,100 us holds 1,630 to 3,240 cells per link, and the largest pattern in it, a train of 24 cells every 12.3 us, moves the least-squares slope by well under 0.1%.

A class's rate is the payload bytes of its cells that reach the link receiver in the window, divided by the window's length, as the specification measures a queue's rate, and its committed rate and burst are those of the library. A class counts as backlogged from the end of a frame at its PHY until the frame's last cell reaches the link, for every delivered frame, so the backlog premise is generous by the time that a frame spends in the ingress path. Committed picks are counted from the trace records that `shaper_core` delivers, whose tier bit the lockstep scoreboard compares with the model.

The slot of a bucket command is taken from the scheduler probe, which sees its answer in cycle `k + 1`, and a committed bucket write meets a pick when a record of the same port carries the timestamp `k`. The refills of a slot cannot be seen outside the scheduler, so `committed_slot` makes them certain. Its table has two entries, read back after they are written, and every slot then refills both. The position that the shorter length leaves is even, so the first visit reads entry 0 and the committed bucket is refilled in RA. A committed bucket read that meets a refill is checked the same way in `committed_reset`, where both entries name the bucket and the class has no traffic, so its tokens count the refills.

The far end never holds more than 14 of 16 cells while it frees, because the credit loop keeps cells in flight and freed counts in transit. A far end one cell smaller than the configured depth is therefore caught only while it stops freeing.

## Management and PAUSE stand-ins

The stand-in station replaces the design at the management checks from 20 us on. It sends eight frames with 8 idle MDC periods between them: a write of PHY 1 register 4, a read of it, a read of PHY 4 register 2, a read of the absent address 9, a write and a read of PHY 3 register 31, and a write and a read of PHY 2 register 0. It samples read data 20 ns before each rising edge and compares it with the PHY's register. Its faults are `mdc_high_short` and `mdc_period_long` (bit 10 of the frame high for 180 ns, or low for 220 ns), `setup` and `hold` (bit 34 changed 5 ns before, or bit 33 left 5 ns after, a rising edge), `start`, `preamble` (the first preamble bit released), `turnaround`, `operation` (operation bits 1, 1 in a write), `release` (bit 40 of a write released), `drive_read` (bit 50 of a read driven high), `no_release` (a driven one after bit 63) and `sample_late` (read data taken 180 ns after each rising edge, after the PHY has moved on).

The stand-in transmitter replaces the MAC of its port at the PHY's pins from 10 us after the start of traffic. It sends a PAUSE frame with the case's quanta of the port (64 without a `pause` line), four refreshes 32 q transmit cycles apart and a frame with quanta 0 after the same time again. A fault of `fcs`, `preamble`, `type`, `destination`, `source`, `opcode`, `padding`, `length` or `tx_er` adds a spoiled frame a quarter of the way to the next refresh, `gap` adds a frame with quanta 0 after 11 idle bytes, `idle` puts 0x1 on TXD between frames, `skew` delays the data of a refresh by 700 ps, `txc` cuts one TXC high phase to 3 ns, `txc_late` sends one TXC rise 1 ns late, `late` sends a refresh a whole pause time late, `quanta` sends a refresh with one quantum more than the case's, and `no_release` leaves out the last frame. A spoiled frame is reported and ignored, and the refresh after it is not timed.

A PAUSE request cannot be seen at the pins, so the checks take it from the frames. Every frame with quanta must be followed by another frame within its pause time, a refresh while the request stays set or the frame with quanta 0 at its fall, and the drain clears every request, so the last frame of a port must have quanta 0. After a transmit reset a frame must start within 2 us of the release when the last frame before the reset had quanta, which the PAUSE cases ensure by a backlog that lasts through the reset.

## USB bridge cases

A checked batch is sent as raw bytes, its requests followed by a read of `BRIDGE_STATUS`, and the host keeps every byte that comes back until the bridge has been silent for 2 us after the bytes that it expects, or after the batch's patience of 100 us plus 0.5 us per record. The last 7 bytes are taken as the `BRIDGE_STATUS` answer and the rest must equal the specification's answers byte for byte. A trace answer must hold the records that `shaper_core` delivered, from its first slot on, starting at any record that the enable may or may not have captured, as the trace check takes them. A batch whose `BRIDGE_STATUS` shows bit 0 is counted as marked, whether or not its answers differ. The host then writes 1 to `BRIDGE_STATUS`, which must be answered `5A 01 00`, and repeats the batch with TXE# held low, so the repeat must pass unmarked and at full rate. A batch whose answers differ while bit 0 is clear fails. The first five such batches are reported one by one and the rest as a count. The figures of a case are printed as a note: the pulses drawn in batches and those that refused a byte that the bridge offered, the attempts that passed unmarked, the marked attempts and the repeats, and the differing attempts that passed unmarked, split into longer answers (repeated bytes), shorter ones (lost bytes) and those of the right length (reordered bytes). A note for every checked trace read gives its pulses and the bytes received.

The request time-out is measured in rising edges of the host's `usb_clk`, which the USB PLL follows, from the edge that gave the cut request's first byte to the bridge to the edge that gave the next byte. The bridge's input flops add the same delay to both, so the premise checks the pause itself against 2^20 cycles. The time-out cases have no traffic, and in the run of `runs/usb-bridge-cases.md` each took about 5 min 25 s of wall time and `usb_txe_pulse` 100 s, with 4 jobs. A bridge that marks batches repeats them and the trace read of about 11,700 records, which lengthens `usb_txe_pulse` by about 3.2 ms of simulated time.

## Host mode

In host mode the USB host model takes its bytes from a host program through a Unix stream socket instead of from the harness, and hands the bridge's answer bytes back to it. The harness writes no configuration. The case file gives the PHYs and far ends as in every case, and the host loads its configuration through the bridge. The traffic starts when the host sends the event `traffic`, or at `host_traffic_us` of simulated time from power-on, and lasts `traffic_us`. `tb/run_host_case.sh BUILD CASE` runs a case of `tests/cases/host`: it starts `tb_sim` with the socket `BUILD/host-cases/CASE/socket` and the model trace `model.trace` beside it, lets the simulation run 300 us (`HOST_SETTLE_US`) so that the PLLs, the SDRAM and the schedulers are ready as on a powered board, runs `CASE.sh` in that folder, and sends the event `end`. The case passes only if the script exits with 0 and `tb_sim` passes, and fails if either crashes or runs past `CASE_TIMEOUT` seconds (1,800 by default).

| Variable | Given to the script |
|---|---|
| `SHAPERCTL` | the host program, `BUILD/host/shaperctl` unless set |
| `SHAPERCTL_SOCKET` | the socket |
| `SHAPERCTL_MODEL_TRACE` | the model trace file |
| `HOST_CLIENT` | `tb/host_client.py`, for events, waits and raw requests |
| `CASE_DIR`, `TB_BUILD` | `tests/cases/host` and the folder of `tb_sim` |

The socket serves one client at a time and takes the next one when a client closes, until the event `end`. The simulation advances only while a request is served, so the time between requests is not simulated, and every wait of the host is a request. Integers are little-endian. A request is an op byte, a 32-bit length and the payload. The reply is the op in lower case, the simulated time in picoseconds (64 bits), a 32-bit length and the payload.

| Op | Payload | Reply |
|---|---|---|
| `W` | bytes for the bridge, appended to the FT232H model's receive FIFO (RXF# low while it holds bytes) | `w`, none |
| `R` | maximum count (32 bits), time-out in picoseconds (64 bits) | `r` with the answer bytes, once the maximum has arrived or the time-out has passed since the request |
| `T` | time in picoseconds (64 bits) | `t` after that much simulated time |
| `E` | `traffic`, `txe_pulses <period>`, `rxf_pulses <period>` or `end` | `e` with `ok` or an error |

`txe_pulses` and `rxf_pulses` draw single-edge pulses of TXE# or RXF# with a probability of 1/`period` on each edge of `usb_clk`, as the case line `usb txe_pulse` does (0 turns them off). A client that closes inside a `W` request leaves the bytes that arrived in the FIFO, as a killed host does, and answer bytes that no client has read wait for the next one. After `end` the harness stops the traffic and the pulses, waits until the FIFO is empty, the bridge has sent nothing for 20 us and any request left incomplete has passed the bridge's time-out, and then drains, reads the counters through the USB host model and gives its verdict.

The harness follows the bridge's side of the byte protocol, time-out included, from the bytes that the bridge takes and the answer bytes it sends. A `DOMAIN_RESET` write excuses frames and link faults as a reset of the harness's own does, from the issue of the write that sets a bit to 10 us after the answer of the write that clears it. A write of `TRACE_CONTROL` with bit 0 set marks the issue and the answer of the capture enable, and the answer of a later write with bit 0 clear ends the capture. The model trace is then written at once, replacing that of an earlier capture, so the host can compare it before the session ends. The record count of the trace store is forced to `host_trace_start` after the first enable is answered, as `trace start` does.

| Check | Failure |
|---|---|
| Host requests | a request that the bridge carries out with bytes from two clients, an answer whose command differs from the oldest request waiting or that has no request waiting (only noted while TXE# pulses are on, because the bridge may then reorder an answer and report it in `BRIDGE_STATUS`), a request of the socket that the protocol does not allow, fewer requests cut by a client that went away than `expect host_cut_requests` and fewer clients that connected while an answer was owed than `expect host_cut_answers`, and `DOMAIN_RESET` bits still set at the end |

Lockstep, delivery, drops, counters, link, credit, lane alignment, ECC and the management and RGMII transmit checks run as in every case. The burst, rate and committed-rate checks of the harness are off, because the host's own trace checks bound the bursts and measure the rates against the configuration that it loaded, and the count of committed picks is compared with `CELLS_COMMITTED` whatever the configuration. The USB host model checks no answer, and the host program checks the framing of every byte. `tb_sim` refuses a host-mode case with events, trace capture, harness faults, stand-in sources, a configuration (queues, committed buckets, calendars, queue limits, PAUSE) or rate expectations. The classifier lines of a case must agree with the host's configuration, because the delivery check places every frame by them. While frames are missing, the drain ends once no cell has arrived for half of `drain_us`, and at `drain_us` at the latest, because the harness does not know the host's queue rates.

| Line | Meaning |
|---|---|
| `host_traffic_us <us>` | traffic started at this simulated time without the host's event |
| `host_trace_start <count>` | the store's record count forced to `count` after the first capture enable |
| `host_fault spoil_answer <n>` | bit 0 of the `n`-th byte (from 0) of the bridge's answers flipped on the way to the socket, to show that the host's checks catch it |
| `expect host_cut_requests <n>`, `expect host_cut_answers <n>` | the premises of a case with killed hosts |

The model trace file has the trace file format of the host program with kind 1. It holds every record that the model delivered (`trace_valid` with `trace_ready` high) from the issue of the enable write to the answer of the disable write, packed as the bridge sends them, with the records delivered between the issue and the answer of the enable as the leading optional count and those between the issue and the answer of the disable as the trailing optional count. The `CYCLE` fields hold the model's core cycle at the answers of the enable and the disable, `TRACE_WRITTEN` the record count, `TRACE_LOST` the records that met `trace_ready` low in the same span, and `ID`, `TRACE_STATUS` and the flags zero. The issue of a write is the time at which its first byte entered the FIFO. A core or SDRAM reset inside a capture clears the records in the trace FIFO, which the model trace still holds, so such a capture is not compared with it.

`host-selftest` runs the first five cases below, which need no host program, and `host-cases` runs the others.

| Case | Session |
|---|---|
| `socket_selftest` | the small client reads `ID`, writes and reads back `SCRATCH` and sends events, a client leaves the answer of a 1,000-record trace read owed, and the next one reads until the bridge is silent and does the same requests again |
| `socket_trace` | the small client writes the register writes of `session.cfg` (listed by `config_writes`), captures 150 us of traffic on all four ports, drains the trace and compares it with the model's records, and the comparison must fail with one model record spoiled |
| `socket_cut_fail` | a client leaves after four bytes of a write of `SCRATCH`, and the next client's read completes it, which the harness must report |
| `socket_spoiled`, `socket_verdict_fail` | a spoiled answer byte that the client must report, and a failing verdict of `tb_sim` after a passing script, each of which must fail `run_host_case.sh` |
| `socket_cut` | the cut write of `socket_cut_fail` with the next client 17.6 ms later, after the bridge's request time-out |
| `session` | the CI session of `shaperctl`: `info`, `load` of `session.cfg` (64-entry tables, committed class 6), 100 us of traffic on all four ports inside a capture, `trace drain`, `decode` and both checks, the model check failing on a spoiled record, and `stats` |
| `reload_running`, `reload_running_fail` | queue 0:4 of port 0 reloaded from four slots of a 1,280-entry table to one while traffic runs, checked against the new configuration's bounds, and the same with `load --running`, whose burst check must fail (design review row H1) |
| `cut_request` | a drain killed after 1,000 answer bytes and a write of `PORT_CONTROL[0]` killed after its first four bytes, each followed by a session that reads `ID` and finds `SCRATCH` (and `PORT_CONTROL[0]`) unchanged, the second after the board's quiet time of 20 ms (`HOST_QUIET_US=20000`), longer than the bridge's request time-out, and with `BRIDGE_STATUS` bit 1 set (design review row H3) |
| `domain_reset` | a core reset and a new load inside a capture, whose trace the check against the configuration must refuse, a second capture after it checked against the model and the configuration, and a receive reset written as a register |
| `trace_wrap_lost` | a capture with the wrap bit from a forced count 200 short of 2,097,152, checked in `TRACE_STATUS` and `TRACE_WRITTEN`, and a capture enabled during the SDRAM's initialization after its reset, which loses records and is drained and checked |
| `reset_values` | `shaperctl check-reset` before any write, and again after a write of `SCRATCH`, when it must fail |
| `calendar_rewrite` | port 0's calendar rewritten by `shaperctl calendar` while its queues are backlogged, the trace checked against both configurations |

Every invocation of `shaperctl` first reads until the bridge is silent for its quiet time, which costs simulated time (about 15 to 20 s of wall time for each millisecond), so `common.sh` gives every invocation `--quiet-us` from `HOST_QUIET_US` (20 by default, against the board's 20,000) and `--timeout-ms` from `HOST_TIMEOUT_MS` (1 by default). The drain of a wrapped trace reads 2,097,152 records, 0.56 s of the bridge, which the simulation cannot afford, so `trace_wrap_lost` checks the wrap in the registers and drains only the capture with lost records. Its second capture is enabled by the small client in one batch with the SDRAM reset and its release, because it must start during the SDRAM's initialization, and `shaperctl trace start` refuses while `TRACE_STATUS` bit 0 is clear. `socket_cut` and the second half of `cut_request` need the bridge's request time-out.
