# Out-of-context timing of the edge units with their crossings

The edge units were timed alone in the out-of-context runs of the edge units, but without the crossing FIFOs that they read or write. In the full image the word clocks, the RGMII receive clocks and the SDRAM clock then fell short of their targets. Each unit was therefore placed again together with its crossing, wired exactly as `shaper_chip` and `fpga_top` connect them, and timed at about a third above its clock.

| Wrapper | Contents | Clock | Target |
|---|---|---|---|
| `edge_link` | transmit FIFO (`async_fifo`, 512 x 72), the nine-word flag, `link_tx` | word clock, 150 MHz | 200 MHz |
| `edge_rgmii` | `rgmii_rx`, ingress FIFO (`async_fifo`, 512 x 72) | RXC, 125 MHz | 166.7 MHz |
| `edge_trace` | trace FIFO (`async_fifo`, 1,024 x 128), `trace_store` with `sdram_controller`, the SDRAM I/O flops of `fpga_top` as plain flops | SDRAM, 100 MHz | 133 MHz |

The wrappers are not part of the repository. Each was run with `scripts/ooc.sh` on the FPGA source list of the Makefile plus the wrapper, and judged with `scripts/timing_summary.py`. The script gives one `--freq` to every clock, so the core side of each FIFO was timed at the same target, well above its 50 MHz. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used, seed 1 unless stated.

## Paths before the change

The transmit FIFO presented its head word straight from the DP16KD output, and `link_tx` decoded that word to drive `fifo_read` in the same cycle. The word clock path ran from the RAM through the read decision into the level register of the FIFO.

```
clk-to-q   4.26   4.26 transmit_fifo.storage.memory.0.1.DOB10
routing    0.76   5.02 link_word[64]
logic      0.18   5.20 transmit_fifo.read_fetch_LUT4_Z_B_LUT4_Z.F
...        (level subtract, carry chain)
setup      0.00   7.07 transmit_fifo ... TRELLIS_FF_Q.DI
Info: 5.49 ns logic, 1.57 ns routing
```

In the trace wrapper the worst SDRAM clock path ran from the read state of the trace FIFO through the staging register and the command choice of the controller back into the read pointer of the FIFO (6.57 ns, 5.10 ns of it routing). In the RGMII wrapper the worst path ran from the input byte through the SFD compare, the frame state and the refused-word term into the clock enable of the 64 word flops (5.79 ns). The ingress FIFO was not on the worst RXC path out of context, but its full flag was a compare of the synchronized read pointer that `rgmii_rx` used in the same cycle, and its RAM write port took the write enable, address and data straight from the MAC.

## Changes

`async_fifo` serves all ten crossing FIFOs, so every one of them changed in the same way.

* A written word waits one write cycle in a stage register before the RAM write, and the write pointer is passed to the read side in the cycle of the RAM write.
* `write_ready` is a register. It is computed from the level after the current write against the synchronized read pointer of the cycle before.
* The RAM output register and a new `read_data` register form two read stages. The RAM is read on registered state alone, so `read_ready` moves only `read_data`, and no reader decision reaches a pointer or the RAM.
* `read_level` is computed from a count of words taken at the output, with both outcomes of the current read formed from registers.

In `link_tx`, the encoder forms both disparity versions of each symbol and the running disparity selects one. In `rgmii_rx`, the preamble and SFD compares are registered with the input byte, and two flags follow the byte count against the 1,522-byte limit, so neither compare sits in the clock enable of the frame state.

`sdram_controller` registers `request_accept`, which now comes in the cycle after the READ or WRITE command instead of in the same cycle. No command can follow an access in the next cycle, because the burst count and the precharge count both block it, so the unchanged request of that cycle is never issued again. `trace_store` pairs the accept with the request type of the access cycle. This takes the record pointers, the staging register and the drain counters of `trace_store` out of the command choice.

No port of any unit changed. The behaviour at the ports changed as follows.

| Port | Before | After |
|---|---|---|
| `write_ready` | combinational from the pointers | registered, high one write cycle later after a reset and after a read frees space |
| `read_valid`, `read_data` | head word from the RAM output register | head word from `read_data`, one read cycle later |
| words per read cycle, reader always ready | one | two in three |
| capacity | the RAM depth | the RAM depth plus two |
| `read_level` | words after the current read | unchanged |
| `request_accept` of `sdram_controller` | in the cycle of the command | in the cycle after the command |

## Results

| Wrapper | Clock | Target | Before | After, seed 1 | After, seeds 2 to 4 |
|---|---|---|---|---|---|
| `edge_link` | `word_clk` | 200 MHz | 141.52 MHz (fail) | 186.08 MHz (fail) | 187.27, 189.47, 191.35 MHz |
| `edge_rgmii` | `rx_clk` | 166.7 MHz | 172.71 MHz | 214.32 MHz | 217.01, 202.72, 201.41 MHz |
| `edge_trace` | `clk` | 133 MHz | 152.14 MHz | 145.45 MHz | 151.88, 148.48, 152.84 MHz |

With the FIFO change alone, before the accept of the controller was registered, the trace wrapper gave 139.53 MHz, and 144.74, 147.10 and 136.44 MHz on seeds 2 to 4. The core side of each FIFO passed its target in every run, between 186 and 238 MHz. The largest cross-domain delay was 1.26 ns, all of it on the Gray pointer bits into their first synchronizer flop.

| Wrapper | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| `edge_link` | 393 | 440 | 287 | 447 |
| `edge_rgmii` | 240 | 243 | 310 | 469 |
| `edge_trace` | 564 | 589 | 739 | 1,011 |

## Full image

The full image was synthesized from the changed sources, before the accept of the SDRAM controller was registered, and placed with seed 1. It used 54,223 of 83,640 LUT4 sites (64%), 30,721 flip-flops and 139 DP16KD. The figures below are nextpnr's estimates after placement, against the estimates of the earlier full image.

| Clock | Target | Earlier image | This image |
|---|---|---|---|
| word clock left (`domain_clk[6]`) | 150 MHz | 71 to 80 MHz | 113.68 MHz (fail) |
| word clock right (`domain_clk[7]`) | 150 MHz | 71 to 80 MHz | 96.59 MHz (fail) |
| RXC 0 to 3 | 125 MHz | 64 to 124 MHz | 179.66, 173.85, 153.75, 145.45 MHz |
| SDRAM (`domain_clk[12]`) | 100 MHz | 97 to 102 MHz | 125.33 MHz |

Routing did not finish within the session. Router1 still had 232,000 of 243,000 arcs left after 5 minutes, and router2 still had 14,592 overused wires after 11 iterations, so there is no routed critical path for this image. The core clock was estimated at 42.05 MHz against 50 MHz, which these changes do not address.

To find the word clock paths without a route, a script run before routing listed the placed arcs of the transmit FIFOs and the link transmitters by Manhattan distance. The two DP16KD of each transmit FIFO were placed far from the I/O of their link, and for link 3 on the wrong side of the die.

| Link | Lane I/O column | DP16KD columns | `link_tx` flops seen in columns |
|---|---|---|---|
| 0 | 0 | 41 and 73 | about 31 |
| 1 | 0 | 4 and 31 | about 5 |
| 2 | 126 | 62 and 102 | not listed |
| 3 | 126 | 26 and 28 | 84 to 91 |

```
59 g_link[3].transmitter.lane_bits_TRELLIS_FF_Q (87,21) -> link3_lane[3]$tr_io$IOL IOLOGIC.TXDATA3 (126,41)
55 chip.g_link[3].transmit_fifo.advance_LUT4_Z (69,20) -> chip.g_link[3].transmit_fifo.read_data_TRELLIS_FF_Q_8.CE (19,25)
51 chip.g_link[3].transmit_fifo.read_binary_TRELLIS_FF_Q (72,17) -> chip.g_link[3].transmit_fifo.storage.memory.0.1 DP16KD.ADB13 (26,22)
```

A word clock domain of one link therefore spans up to the width of the die, and the hops that carry logic (the read decision into `read_data`, the fetch into the RAM clock enable) cannot be short. The write stage works as intended on the core side, where the stage flops sit near the core and their one hop to the DP16KD has a 20 ns period.

## What is still failing

The word clocks miss 150 MHz in the full image by the placement estimate, for the reason above. Two further steps follow from it. The DP16KD of each transmit FIFO can be held on its link's side of the die by a placement constraint, and the lane bits can pass one or two more plain registers before the ODDRX2F, with `cell_done` delayed to match. Neither was tried.

Out of context the word clock misses 200 MHz in every seed. In seeds 1 to 3 the worst path is now a single route from the DP16KD output into `read_data`.

```
clk-to-q   4.26   4.26 transmit_fifo.storage.memory.0.0.DOB4
routing    1.11   5.37 transmit_fifo.fetched_data[22]
Info: 4.26 ns logic, 1.11 ns routing
```

The 4.26 ns is the clock-to-output of a DP16KD without its output register (`REGMODE` `NOREG`) in the speed grade 8 timing data, so no logic in the FIFO can bring this path under 5.0 ns. With `REGMODE` `OUTREG` the same data gives 0.72 ns. Yosys does not fold a fabric register into the DP16KD, so that needs an FPGA mapping of `lib_ram_1r1w` that instantiates the block with its output register and a read latency of two. At the real 150 MHz the path leaves 1.3 ns of slack. In seed 4 the worst word clock path was the level computation (5.23 ns, six LUT levels), which is also below 6.67 ns but above 5.0 ns.

The worst SDRAM clock path of the trace wrapper is the command choice of `sdram_controller` itself, from the request type through the row compare to the clock enable of the command flops (6.88 ns, 5.40 ns of it routing). It is the path that the out-of-context run of the trace capture unit already reported, and it was left as it is.

## Not checked

Out of context, the SDRAM I/O flops are not placed in their I/O cells, so the routes from the controller to the pins of banks 3 and 4 are not represented, and the I/O budget is not checked. Paths that start or end at wrapper ports are not timed, among them the lane bits of `link_tx` into the ODDRX2F cells and the IDDRX1F outputs into `rgmii_rx`. nextpnr reported no hold analysis for these runs.
