# Scheduler out-of-context timing

One scheduler (`PORT` 0) was synthesized and placed alone on the LFE5U-85F,
speed grade 8, CABGA756, with `clk` constrained to 66.7 MHz, a third above the
50 MHz core clock. Yosys 0.69 and nextpnr-ecp5 0.11 were used through the
project's out-of-context script, with the file list of the `ooc` target.

```
scripts/ooc.sh build/schedarea/ooc scheduler 66.7 <FPGA_FILES of the Makefile>
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed 2 --freq 66.7 --json build/schedarea/ooc/scheduler/scheduler.json
```

The script places seed 1. Seed 2 was placed by hand from the same netlist.
Every netlist maps its three library RAMs onto 9 DP16KD and its commit FIFO
onto 12 TRELLIS_DPR16X4.

## Starting point

The netlist that the first full-size image used took 8,977 LUT4, so the four
schedulers held about 36,000 of the 83,640 LUT4 in the device. The router
could not clear the congestion of that image, and the placement estimate for
the core clock was 38 MHz. Two blocks made up most of the scheduler. The
eight 128-destination round-robin searches of find-first-set stage 1 took
about 3,200 LUT4, and the `nonempty` and `qtok` bitmaps with their write
decoders and eligibility gates about 3,100.

## Find-first-set in one search

Stage 1 in cycle `k` now forms one 128-input OR per class, gates it with the
class bucket, picks the class by strict priority and registers that class's
128 eligibility bits and round-robin pointer with the class. Stage 2 in
`k + 1` runs a single round-robin search on the registered bits. Every input
of stage 1 is a flop sampled in cycle `k`, so stage 2 works on `S(m)` as
before.

The previous pick used to be dropped in stage 2, where all eight class
candidates were still at hand. With one class left after stage 1, a class
whose only eligible queue is the previous pick would win stage 1 and then
pick nothing. The picked queue's `nonempty` bit is therefore cleared in
`k + 2`, rewritten by the dequeue in `k + 4` and set by an accepted enqueue
in `k + 5`. These fall in three different phases, so the bitmap keeps one
write per cycle. Slot `m + 1` sees the bit cleared and slot `m + 2` sees the
value that the specification gives. No port or register shows the bitmap.

The saving is 1,811 LUT4. The critical path of seed 1 ran from the registered
eligibility bits through the search and the pointer increment into a pointer
flop.

```
Info:   clk-to-q  0.40  0.40 Source pick_dest_LUT4_Z_6_D_LUT4_Z_D_LUT4_Z_1_B_LUT4_Z_1_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  14.13 Source select.chosen_pointer_LUT4_Z_6_D_LUT4_Z_D_LUT4_Z_1_C_LUT4_Z_B_TRELLIS_FF_
Info: 3.35 ns logic, 10.78 ns routing
```

Storing the last destination of each class instead of the next one takes the
increment off that path. It gave 74.69 and 75.63 MHz for stage 1 alone,
but once the descriptor read of the next section hangs off the search it gave
70.87 and 68.70 MHz against 75.34 and 72.35 MHz with the increment, so the
pointer was kept as specified.

## Bitmaps

No cheaper form was found, and the RTL is unchanged in this area. Small
probes gave these counts:

| Probe | LUT4 |
|---|---|
| 1,024-bit bitmap, one write port, decode left to Yosys | 1,049 |
| Same, shared 32-row and 32-column one-hot decode | 1,049 |
| 8 class ORs of 128 bits alone | 344 |
| 128-bit one-hot class multiplexer alone | 640 |
| Class ORs, priority and multiplexer together | 1,333 |

A bitmap costs one LUT4 per bit for its write, whatever form the decode has.
The two bitmaps never write the same queue in the same cycle, so they cannot
share a decode. The eligibility gate is one LUT4 with exactly four inputs
(`nonempty`, `qtok`, host row and host column), and its output feeds both the
class OR and the class multiplexer, so the host exclusion costs no LUT of its
own. Moving it into stage 1 would save no LUT and would need the OR of the
host queue's class without that queue. The previous pick no longer has a
mask of any kind since the change above. The class multiplexer costs about
350 LUT4 more in place than alone, because ABC folds the class choice into
every bit. No way to stop that without vendor cells in the core was found.

## Paths into other units

Out of context the ports are not timed, so two paths into other units were
invisible. The head cell left the descriptor RAM output in `k + 3` as `pick`
and `link_read_cell`, which runs from one block RAM into the link list RAMs of
the buffer manager in the same cycle. The link list data arrived in `k + 4`
and were written into the descriptor RAM in the same cycle.

The pick is now read in `k + 1`, with the address taken straight from the
stage 2 search, and the word is registered at the end of `k + 2`. The link
entry is registered when it arrives in `k + 4`, and the dequeued word is
written in `k + 6` on port A, which the move of the pick read left free. When
the slot's commit goes to the picked queue, the enqueue of `k + 5` already
holds the dequeue and the write in `k + 6` is dropped. The port timing is
unchanged, and the descriptor effects of slot `m` are in the RAM by
`k + 6`, before `S(m + 2)`.

| Cycle | Descriptor port A | Descriptor port B |
|---|---|---|
| `k + 1` | read the pick `Q` | write the enqueue of slot `m - 1` |
| `k + 2` | write the dequeue of slot `m - 1` | host read |
| `k + 3` | read the commit queue | |
| `k + 4` | | |

Two reads meet a write to the same queue on the other port, and each takes
the registered written word. The pick read in `k + 1` can meet the enqueue of
slot `m - 1` when the previous commit went to a queue that was already
eligible. A host read in `k + 2` can meet the dequeue of slot `m - 1`, and
then returns the descriptor after that dequeue, as the interface
specification requires under Requests that meet.

The search now ends at the descriptor RAM address, which is the critical
path of seed 2. Seed 1 is limited by the class bucket refill.

```
Info:   clk-to-q  0.40  0.40 Source pick_dest_LUT4_Z_6_D_LUT4_Z_1_D_LUT4_Z_2_D_LUT4_Z_1_B_LUT4_Z_1_A_LUT4_B_Z_
Info:      setup  0.20  13.82 Source descriptor_ram.memory.0.2.ADA5
Info: 3.68 ns logic, 10.14 ns routing
Info: Max frequency for clock 'clk': 72.35 MHz (PASS at 66.70 MHz)
```

## Result

| Netlist | LUT4 | CCU2C | FF | DP16KD | Seed 1 | Seed 2 | Routing, seed 1 and 2 |
|---|---|---|---|---|---|---|---|
| Before | 8,977 | 322 | 3,454 | 9 | 75.44 | 77.38 | 174 s, 78 s |
| One search in stage 2 | 7,166 | 266 | 3,520 | 9 | 70.77 | 71.19 | 127 s, 2,209 s |
| Same, pointer holds the last destination | 7,131 | 262 | 3,520 | 9 | 74.69 | 75.63 | 507 s, 310 s |
| Bitmaps | 7,166 | 266 | 3,520 | 9 | no change | no change | |
| Registered pick and link entry, final | 7,174 | 266 | 3,636 | 9 | 75.34 | 72.35 | 1,456 s, 180 s |
| Same, pointer holds the last destination | 7,253 | 254 | 3,636 | 9 | 70.87 | 68.70 | 363 s, 271 s |
| Registered eligibility (bc075b6), `make ooc` | 7,262 | 280 | 4,673 | 9 | 73.49 | not run | |

Frequencies are in MHz after routing, and every run meets 66.7 MHz. In the
run at bc075b6, where the eligibility of every queue is a register loaded at
the end of `k - 1`, stage 2 into the descriptor RAM address is the critical
path (3.80 ns logic, 9.81 ns routing); stage 1 no longer sets it. The final
netlist is 1,803 LUT4 smaller than before, about 7,200 LUT4 over four
schedulers, and has 182 more flops, mostly the registered class vector and
the descriptor words held for the dequeue.

The top-level testbench passed the short set (31 cases) with the final files,
and passed the directed pick cases (`murphi_pick_*`, `burst_phase`,
`burst_phase_sweep`). Four faults were planted by hand in copies of the
scheduler: no pick bypass, no host read bypass, the dequeue written even when
the enqueue holds it, and the merged head fields left out. The committed
cases caught three. The missing host read bypass was caught only by a local
case that reads the descriptor of a queue picked every other slot, because the
testbench has no event for a descriptor read. That case passed on the
unplanted descriptor logic.

## Full device

The image of this checkout was synthesized and placed with the final
scheduler on seeds 1 and 2, routed with router2
(`PNR_EXTRA="--router router2" scripts/pnr.sh build/schedarea/impl_r2 1`). It
takes 52,716 of the 83,640 LUT4 (63%), against 65,184 (77%) for the first
full-size image. That image was built from an earlier checkout, so the
difference is not due to the scheduler alone. The placement estimate for the
core clock rose from 38 MHz to 41.71 MHz, and the overused wires after 9
router2 iterations fell from about 13,000 to 10,095 (seed 1) and 11,624
(seed 2).

```
Info: Max frequency for clock                       '$glbnet$core_clk': 41.71 MHz (FAIL at 50.00 MHz)
Info:     iter=9 wires=1052198 overused=10095 overuse=10192 archfail=NA
```

The default router stalled on seed 1 with about 189,000 of its 240,041 arcs
still unrouted after 14 minutes, and was stopped. Router2 was still running
when this record was written, with 5,736 overused wires after 19 iterations
on seed 1 and 7,386 after 18 on seed 2, falling by 1% to 5% per iteration.
The full device is therefore not yet known to route or to meet 50 MHz.

## Not covered

Some runs spent most of their time on the last few hundred arcs, with batches
of 1,000 arcs taking several minutes each, and two took more than 20 minutes
to route. An earlier netlist showed the same on seed 1. The cause was not
analysed. One more form of the last-destination pointer, whose search masks
were built with a subtraction, was stopped after 23 minutes of routing on
seed 2 and is not listed.

The response to a commit still leaves combinationally in `k + 4`. The queue's
limit is read from the bucket RAM in `k + 3`, and the bucket RAM ports are
busy in every cycle of the slot, so the read cannot move earlier.

The pick pipeline model in Murphi was not run against the new descriptor
schedule and its two bypasses. Hold time was not reported separately.
