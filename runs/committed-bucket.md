# Committed-rate class bucket in the schedulers

The committed buckets were added to the scheduler RTL as the specification
gives them (Scheduler, Committed buckets) and measured against the growth
limits of the specification (Resources, Scheduler growth). The figures below
come from `make synth` and `scripts/unit_report.py --growth` on the full
image, and from `scripts/ooc.sh` on one scheduler, with Yosys 0.69 and
nextpnr-ecp5 0.11.1. The final figures are those of commit 1da2777.

## Result

| Scheduler | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT4 sites | Release 1.0 | Growth | Limit | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 7,618 | 313 | 21 | 8,370 | 7,934 | 364 | 793 | 4,891 | 9 |
| 1 | 7,620 | 313 | 21 | 8,372 | 7,875 | 425 | 787 | 4,891 | 9 |
| 2 | 7,577 | 313 | 21 | 8,329 | 7,888 | 369 | 788 | 4,891 | 9 |
| 3 | 7,556 | 313 | 21 | 8,308 | 7,885 | 351 | 788 | 4,891 | 9 |

The LUT4 sites are LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. The growth leaves out
the 72 sites of the 12 TRELLIS_DPR16X4 of the commit FIFO, which the release
1.0 figures do not count. Every scheduler grows by 9 CCU2C (the committed
debit), 9 TRELLIS_DPR16X4 (the register file) and 181 flip-flops (168
committed tokens, 8 registered class ORs, the class index, the tier and the
tier of the pick). The synthesis of the same checkout without the committed
buckets (6ce8f8b) gives exactly the release 1.0 counts (7,326, 7,267, 7,280
and 7,277 LUT4, 304 CCU2C, 12 TRELLIS_DPR16X4, 4,710 FF and 9 DP16KD each).
Outside the schedulers, `CELLS_COMMITTED` adds a 32-bit counter per port to
the core registers (16 CCU2C and 32 FF each).

Out of context at 66.7 MHz, seed 1, the scheduler reaches 76.25 MHz against
74.59 MHz in the release 1.0 run (`make ooc`). Its critical path is stage 2
of the find-first-set into the descriptor RAM address, as in release 1.0.

```
Info:   clk-to-q  0.40  0.40 Source select.chosen_pointer_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_2.Q
Info:      setup  0.20  13.11 Source descriptor_ram.memory.0.1.ADA6
Info: 3.61 ns logic, 9.51 ns routing
Info: Max frequency for clock 'clk': 76.25 MHz (PASS at 66.70 MHz)
```

## Course of the work

The first netlist had the tier choice written into stage 1 as a second
priority ahead of the first, and tested each committed bucket's cell with
the compare of the class buckets. It grew the schedulers by 508, 866, 917 and
754 LUT4 sites, over the limit on schedulers 1 and 2. Two causes were found.
Abc copied the tier and class choice into each of the 128 bits of the class
multiplexer, which took 337 LUT4 in `scheduler_select` synthesized alone
(1,913 against 1,576). And each compare of 21 token bits against 64 bytes
became a carry chain of 5 CCU2C, 40 CCU2C for the eight committed buckets.
The tier and class choice became the module `scheduler_priority`, which the
synthesis script keeps apart, and the committed buckets test their whole
bytes above 63 bit by bit. Alone, `scheduler_select` then took 1,531 LUT4.
The same boundary around the release 1.0 class choice alone gives 1,516 LUT4,
so the tier itself costs 15 LUT4 there, and the boundary takes 60 LUT4 off
logic that release 1.0 already had, which the growth above includes.

That netlist (dcfb69e) grew the schedulers by 302, 381, 373 and 383 LUT4
sites, but out of context it reached only 64.46 MHz. Its critical path ran
through stage 1 in 16 LUT levels: the 128-input OR of a class's registered
eligibility, the committed tier, the class priority and the pointer
multiplexer.

```
Info:   clk-to-q  0.40  0.40 Source select.chosen_vector_LUT4_Z_53_D_LUT4_Z_A_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  15.51 Source select.chosen_pointer_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_1.DI
Info: 3.28 ns logic, 12.24 ns routing
ERROR: Max frequency for clock 'clk': 64.46 MHz (FAIL at 66.70 MHz)
```

The eligibility of every queue was already registered at the end of cycle
`k - 1` from its next value. The OR of each class is now registered there as
well, from the same next values, so stage 1 starts from eight flops and the
OR trees move ahead of the register instead of being copied. A simulation
assertion compares the registered ORs with the registered bits in every
cycle. This gave the 76.25 MHz above for 12 LUT4 sites and 8 flip-flops more.

| Netlist | Growth, schedulers 0 to 3 | Out of context |
|---|---|---|
| Tier as a second priority, compare for the cell (not committed) | 508, 866, 917, 754 | not run |
| Kept class priority, bit test (dcfb69e) | 302, 381, 373, 383 | 64.46 MHz, fail |
| Registered class ORs (1da2777) | 364, 425, 369, 351 | 76.25 MHz |

## Full image

The image of 1da2777 was placed and routed with `make pnr` on seeds 5, 1 and
2, with the Makefile's router2 settings and one thread each. Placement
estimated the core at 42.11, 42.89 and 44.54 MHz, in the range of the
release 1.0 attempts. Routing did not converge on any seed. The overused
wires fell to a least count near iteration 25 and then rose again, and the
runs were stopped.

| Seed | Wires, iteration 1 | Least overused wires | Last iteration | Overused wires there |
|---|---|---|---|---|
| 5 | 1,089,762 | 1,655 at iteration 22 | 68 | 9,973 |
| 1 | 1,090,780 | 2,041 at iteration 26 | 52 | 6,185 |
| 2 | 1,092,096 | 1,892 at iteration 24 | 50 | 6,354 |

As a control, the release 1.0 netlist (synthesized from 6ce8f8b) was placed
and routed the same way on seed 5. It took 1,040,493 wires in the first
iteration, routed in 53 iterations, and the core reached 54.47 MHz after
routing with a placement estimate of 51.27 MHz. The committed buckets
therefore ask about 5% more wires of the router in the first iteration, and
the image does not close with them at this commit.

The placement estimate of the core on seed 5 falls from 51.27 MHz (release
1.0) to 46.76 MHz with the netlist of dcfb69e and to 42.11 MHz with that of
1da2777. nextpnr writes no path report without routing, so the paths behind
these estimates are not known. Out of context the ports are not timed, and
in 1da2777 the registered class ORs lie behind the exclusion of a written
bucket, which the register bus sets in the same cycle, so the register bus
now reaches those flops through the 128-input ORs. No placement region was
tried.

Two probes, synthesized from copies in the build folder and placed on seed 5
without routing, point at the register bus. With the class ORs taken from the
exclusion registered one cycle earlier, which misses a bucket write command
taken in cycle `k - 1` and is therefore not a correct design, the placement
estimate of the core is 53.14 MHz. With the netlist of dcfb69e and the class
priority written as two parallel choices and a final selection, it is 47.27
MHz. An exact design needs the exclusion to enter the class OR after the
128-input OR, for example as a selection between the OR of every queue and
the OR without the queue that the table address names, which takes a second
set of ORs of roughly the same size, or placement regions for the
schedulers.

## Closing the image again

Five netlists were placed and routed after 1da2777, on seeds 5 and 1 unless
the table says otherwise, with `scripts/pnr.sh` and `--timing-allow-fail` so
that every run reports. The first three rows were routed in one nextpnr run
with router2's own settings, because `ROUTE_SETTINGS` was not set when
`pnr.sh` was called directly; the others were placed and routed in two runs
with the Makefile's settings, as `make pnr` does.

A router2 heat map of 350003e (seed 5, iteration 10) was read against the
placement dump. Of 14,085 overused wire counts by tile, 9,810 lay in tiles
held mostly by the schedulers (4,047 in scheduler 3 alone), 1,399 by the
segmenters and 1,082 by the buffer manager.

| Netlist | Change | Core estimate after placement | Routing |
|---|---|---|---|
| 350003e | as 1da2777, with the calendar clear | not kept | no timing weights: least 3,405 overused wires (iteration 17), rising after |
| 350003e + keep | the next eligibility kept as nets, so the class ORs take it whole | 40.81, 42.99 MHz | least 783 (seed 1, iteration 20), rising after |
| 220ac06 | the table write command decoded in the request stage (`reg_table_write`) | 49.98, 49.23 MHz | least 813 and 1,033; with the Makefile's settings rising from about 1,100 to over 6,000 |
| 220ac06 + keep | both | 50.15, 47.22 MHz | over 3,000 at iteration 42, rising; seeds 2 and 3 of 220ac06 alone over 4,400 at iteration 48 |
| 220ac06, class ORs in stage 1 | the ORs taken from the registered eligibility again | 43.50, 46.11 MHz | routes (85 and 74 iterations), core 43.94 and 46.26 MHz |
| 5d313f1 | as the row above, with the class of both tiers chosen in one step | 52.71, 51.30 MHz | routes (76 and 53 iterations), core 52.08 and 50.33 MHz, every clock met |

Every netlist that registers the class ORs from the next eligibility failed
to route, whatever fed them, and every one that forms them in stage 1 from
the registered eligibility routed, as the release 1.0 netlist does. Where the
registered ORs take their wires was not found. With the ORs in stage 1, the
critical path of 220ac06 ran through the 128-input OR, the tier, the class
priority and the class multiplexer in 17 LUT4 levels (21.5 ns on seed 1, 5.71
ns of it on the one-hot class select). The priority of 5d313f1 forms each
class's choice from the classes above it in both tiers at once, so the tier
no longer waits in front of the priority, and out of context the scheduler
reaches 66.56 MHz against its target of 66.7 MHz (220ac06 with the ORs in
stage 1: 59.49 MHz; 220ac06 with registered ORs: 70.55 MHz).

```
Info: Max frequency for clock                       '$glbnet$core_clk': 52.08 MHz (PASS at 50.00 MHz)   (5d313f1, seed 5)
Info: Max frequency for clock                       '$glbnet$core_clk': 50.33 MHz (PASS at 50.00 MHz)   (5d313f1, seed 1)
Info:     iter=76 wires=1167128 overused=0 overuse=0 archfail=0                                         (5d313f1, seed 5)
```

No placement region was tried, because the image routed and met every clock
without one.

## Distributed RAM count

Nine TRELLIS_DPR16X4 alone (the library register file of 8 x 35 bits in a
wrapper kept in the build folder) were placed out of context. nextpnr-ecp5
reported 36 RAM LUTs and 18 RAMW LUTs before packing, 9 TRELLIS_RAMW and 55
TRELLIS_COMB, of which one is the constant driver. Each cell takes the four
LUT4 of two slices in RAM mode and blocks the two of the slice that holds its
write port, six LUT4 sites in three slices, which is the count that the
specification gives.

## Verification

| Step | Result |
|---|---|
| `make lint` | pass |
| `make tb JOBS=2`, short set, at dcfb69e | 82 passed, 0 failed in 630 s |
| `make tb JOBS=2`, short set, at 1da2777 | 82 passed, 0 failed in 608 s |
| `make -C verify ram-check` | pass, 49,976 reads of the register file compared; a copy with the write address bits rotated fails |
| `python3 scripts/unit_report.py --self-test` | pass; a copy that counts four sites per TRELLIS_DPR16X4 fails |

The short set runs the default configuration, in which the committed tier is
never entered, the trace bit stays 0 and `CELLS_COMMITTED` stays 0, and it
passes in lockstep with the model. No committed configuration is part of the
testbench set at this commit, so the committed tier, its debit, the refills
of committed buckets and the table access to them are not yet covered by a
committed case. The four-state run, the netlist smoke test, the full
testbench set and the release runs were not run for this change, and the
image was not routed (section Full image).
