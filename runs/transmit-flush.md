# Transmit FIFO writes in the flush hold

Release 1.3 (e634187) held `tx_flush` for three core cycles after the
transmit FIFO's clear, so that the `cell_sent` of a cell that ended before a
word clock reset reaches the core inside the flush. The FIFO's
`write_ready` rises again in the second of those cycles, while the FIFO's
write was still `tx_valid` alone. A cell staged at the reader with its header
offered through the reset was therefore taken by the FIFO in the last two
cycles of the hold, which the reader does not count as moves, and again when
the hold ended. The link sent the header followed by two copies of it and the
first six data words, and dropped the last two data words as words before a
`first`. The far end accepted such a cell whenever its header check passed.
Every check of the testbench excused the damage, because it fell in the
window after a word clock reset.

## The check and the case

The transmit cell check compares every cell that a link transmitter reads from
its FIFO with the nine words that the core moved into it, and its payload with
the PHY's frame (tb/README.md, Checks). `word_reset_staged_cell` resets each
word clock side 10 ns after a pick, so that the picked cell's header waits
through the flush with `tx_ready` low, three times on every link.

| Run | Release 1.3 design (925ffa8) | Mended (bc7078e) |
|---|---|---|
| `word_reset_staged_cell` | fail, 15 bad cells, one for each staged flush | pass |
| CI set of the testbench | 92 of 99 pass: also `reset_word`, `reset_word_cells`, `edge_start`, `reset_first_cycle_word`, `reset_first_cycle_cut_fail` and `usb_status_bits` fail on the repeated header | 99 of 99 pass |

```
FAIL: transmit FIFO 0: the cell that left at 332880 ns has first set on word 1 2 as well as on word 0
FAIL: transmit FIFO 0: the cell that left at 332880 ns differs from the cell written at 332690 ns in word 1, 0x7a000100060ff000 where 0x2000000000002 was written
```

`shaper_chip` now holds the core's `tx_ready` low while `tx_flush` is high,
and the FIFO's write off with `write_hold`, a flop that equals
`flush_tail != 0`. The FIFO's write and the reader's move then take the same
words in every cycle. The ingress FIFOs hold `in_valid` low through their
own flush, which is their whole clear, and the other crossings into and out
of the core have no hold, so no other place was found where the core's view
of a transfer differs from its FIFO's.

## Routing

The mend was placed and routed on seeds 1, 2, 3 and 5 in three forms, each
with `make seeds`, the release's RAM plan and route settings. The columns give
router2's overused wires at iterations 20, 40 and 60, and the fewest it
reached.

| Form | LUT4 | Seed 1 | Seed 2 | Seed 3 | Seed 5 | Result |
|---|---|---|---|---|---|---|
| release 1.3 (e634187) | 62,429 | 627, 42, 15; routed at 97 | 877, 104, 31; 106 | 641, 60, 21; 73 | 596, 70, 34; 123 | every seed routed |
| FIFO write gated with `tx_flush` | 62,419 | 1,144, 555; least 506 at 30 | 841, 322, 651; 272 at 36 | 1,278, 990; 824 at 29 | 1,025, 462; 433 at 37 | no seed routed, stopped |
| the hold in one flop, `tx_flush` from it | 62,288 | 836, 410, 1,721; 380 at 43 | 1,532; 1,444 at 24 | 752, 49, 2; routed at 90 | 859, 111, 47; 32 at 79 | seed 3 only, the others stopped |
| the FIFO's write held by a flop of its own (bc7078e) | 62,349 | 422, 22, 2; routed at 72 | 439, 36, 19; 102 | 373, 41, 5; 66 | 490, 38, 3; 82 | every seed routed and met every clock |

In the first form the FIFO's write enable was the same function of five flops
as the reader's word enables, and router2 diverged on every seed after about
iteration 35. A route of the first form's seed 1 placement with
`--router2-heatmap`, read against the placement dump, put the overuse at
iteration 30 on tiles whose cells are mostly the cell banks (32.4%), the
segmenters (31.1%), the readers (14.6%) and the schedulers (8.7%), the pattern
of the first netlist of the flush count (runs/reset-crossings.md).

![The first form, seed 1: tiles coloured by unit (schedulers red, orange, magenta and violet, segmenters green, cell banks blue, readers light blue, links yellow, trace and bridge grey), black dots on tiles with overused wires at iteration 30](transmit-flush-congestion.png)

The second
form made the reader's enables a function of four flops and the FIFO's
write the same function again. The third leaves the reader's enables as in
release 1.3, and the FIFO's write is a function of three flops that no reader
cell shares.

## Layout aids

Seed 1 of the mended netlist was also placed and routed without each of the
two layout aids that the build applies, to see whether the new layout still
needs them. Both runs were stopped.

| Run | Placement estimate | Routing |
|---|---|---|
| without the block RAM plan (`--pre-place` of an empty script), route settings kept | left word clock 56.68 MHz, right 110.06, Ethernet transmit 103.46, SDRAM 89.66, RGMII receive 0 and 1 101.45 and 120.03, all failing | 9,159 overused wires at iteration 21 |
| without the route settings (one nextpnr run, router2 defaults) | every clock passes | least 11 overused wires at iteration 124, then 4,492 at 274 |

Both aids therefore stay in the build.

## Not checked

The placement of the third form was not compared with the others cell by
cell, so that its routing follows from the separate write enable is an
inference from three netlists. The heat map route was run on the first form
only. The transmit cell check does not run on the synthesized netlist, which
has no `shaper_core` boundary. The claim that `write_hold` equals
`flush_tail != 0` rests on the code and on the transmit cell check, which
would see a FIFO write that the core does not count.
