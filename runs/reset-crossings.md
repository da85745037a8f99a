# Reset crossings, cells lost to a flush, and frames without a preamble

Three faults of release 1.2 (74d6b21, and 39262b8 after it) were mended
together, and the image was placed and routed again (runs/release-1.3.md).
Each check below was run on 39262b8 first and failed there, and passes on
the mended design.

## Reset assertions read as data

Each `async_fifo` cleared both of its sides from the and of both resets
through a `lib_reset_sync` in each clock, so a receive, word clock or SDRAM
reset cleared the core side's `read_valid`, `write_ready` and flush outputs
at an arbitrary point of the core cycle, and core logic that the reset does
not clear took them as data. The power-on-reset flip-flops of the register,
trace read, message and pulse crossings read the core, SDRAM and USB resets
as data. `make reset-check` (scripts/reset_check.py, on the flattened Yosys
netlist of `shaper_chip`) and the lint of `shaper_chip` were written to show
both.

| Check | 39262b8 | Mended |
|---|---|---|
| `make reset-check` | 2,165 flops, 594 of them cleared by another domain's reset, 799 violations (710 of rule 1 in all ten FIFOs, 89 of rule 2) | 2,246 flops, 0 cleared by another domain's reset, 0 violations |
| `verilator --lint-only -Wall --top-module shaper_chip` | SYNCASYNCNET on `core_rst_n` (async use in `shaper_chip`, sync use in `reg_crossing`) | pass |
| lint of `fpga_top` without the waiver in the FPGA `lib_reset_sync` | SYNCASYNCNET on the core, SDRAM and USB domain resets | pass, waiver removed |

Each FIFO side now clears at once with its own reset and samples a flip-flop
that the other side's reset clears through `lib_sync2` in its own clock. The
crossing ends read their own domain's reset through `lib_reset_view`. The
reset controller's crossing and the PAUSE crossing take a constant instead of
a power-on reset as data. The clock and reset plan gives the argument and the
bounds (sections Transfers in reset and Clock-domain crossings).

## CELLS_LOST after a word clock reset

`cells_lost_after_cell_done` resets the right word clock domain 1.1 to
78.9 ns after the rise of `link_cell_done[3]`, in 36 steps of a third of a
word clock period, and compares the rise of `CELLS_LOST[3]` with the far
end's gaps.

```
39262b8:  link 3: 17 of 36 word clock resets at cell_done failed at 14.4 16.7 18.9 21.1 23.3 25.6 27.8 30.0 32.2 34.4 36.7 38.9 41.1 43.3 45.6 47.8 50.0 ns
          FAIL: link 3, word clock reset 14.4 ns after the rise of cell_done: CELLS_LOST[3] rose by 1 while the far end counted 0 of its cells in sequence gaps
counting at the end of the flush only:
          link 3: 3 of 36 word clock resets at cell_done failed at 1.1 3.3 5.6 ns
mended:   link 3: 0 of 36 word clock resets at cell_done failed
```

At 39262b8 the flush reached the core 23 to 50 ns after the rise and the
cell's `cell_sent` only at 70 to 83 ns, so the reader counted a cell that the
far end had received. Counting at the end of the flush and taking the cell
ends that arrive during it removed those failures, and showed a second
cause: the transmitter raised `cell_done` while the cell's last bits were
still ahead of the ODDRX2F, so a reset in the two cycles after the rise cut
the cell at the far end while the crossing had already taken the pulse.
`cell_done` now rises a cycle later, and the crossing and the ODDRX2F take
the end of the cell at the same edge. In the mended run the cells of the
resets at 1.1 to 5.6 ns are lost and counted, and from 7.8 ns on received and
not counted.

The first form of the count held a flush window of three cycles inside the
cell reader and gated every word move with it. No seed of that image routed
(next section), so the hold moved to `shaper_chip`, beside the crossings
whose latencies it covers: `tx_flush` is the FIFO's clear or the three cycles
after it, and the reader moves words on `tx_flush` as before.

## Frames without a preamble byte

`rx_preamble_lengths` sends frames with no preamble byte on ports 0 to 2 and
with 1 to 7 on ports 1 to 3.

```
39262b8:  ingress 1, good frames delivered by preamble bytes ahead of the SFD: 0: 0 of 5, 1: 5 of 5, ... 7: 5 of 5
          FAIL: ingress 0: 39 good frames never delivered (0 counted as dropped)
mended:   PASS
```

## Routing of the first mended netlist

The first mended netlist (window in the reader) was 161 LUT4 larger than
74d6b21 in the flattened core, and the final one is 71 larger. On all four seeds router2 reached its fewest overused wires
near iteration 40 and then ran away (seed 1: 277 at iteration 42, 8,667 at
iteration 79, where it was stopped). The netlist of 74d6b21, placed and routed
on the same machine, routed seeds 1 and 3 in 73 and 99 iterations. A route of
each placed design with `--router2-heatmap`, read against the placement dump,
put the overuse of the new netlist in the datapath between the bank rows:

| Netlist, seed 1 | Overused tile-wires | Segmenters | Banks | Readers | Schedulers |
|---|---|---|---|---|---|
| 74d6b21, iteration 30 | 256 | 7.7% | 11.3% | 0.8% | 71.1% |
| window in the reader, iteration 42 | 554 | 30.9% | 28.3% | 26.4% | 10.0% |

![The first mended netlist, seed 1: tiles coloured by unit (schedulers red, orange, magenta and violet, segmenters green, cell banks blue, readers light blue, links yellow, trace and bridge grey), black dots on tiles with overused wires at iteration 42](reset-crossings-congestion.png)

The readers' enables were the worst nets of the congested runs before release
1.0 (runs/impl-full.md, attempt 18), and the window had lengthened their
cone. With the hold in `shaper_chip` every seed routed, in 73 to 123
iterations, and seeds 1 and 5 met every clock (`make seeds`, e634187). Seeds
2 and 3 missed the SDRAM clock (91.77 and 96.41 MHz) on a path inside the
SDRAM controller's access decision with 1.48 ns of logic and 9.42 ns of
routing. The release run repeats these routes.

## Not checked

The reset check reads the RTL netlist before technology mapping, so it says
nothing of logic that synthesis might merge across a reset. The argument that
a FIFO side's clear holds its outputs before a pointer that dropped to zero
reaches one rests on the crossing bounds and was not simulated with routed
delays. The sweep forces the reset controller's hold of the word clock
domain; a `DOMAIN_RESET` write, which also stops the edge clock and asserts
only on reference clock edges, was not swept.
