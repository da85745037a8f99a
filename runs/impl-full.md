# Full image, place-and-route attempts

The whole design was synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`,
later with `-abc9`) and placed and routed with nextpnr-ecp5 0.11.1 on the
LFE5U-85F, speed grade 8, CABGA756, with the committed constraints and
`--placer static`. No run of the 16 attempts reached a routed image, so no
timing after routing, no hold check and no bitstream exist yet. The
frequencies below are nextpnr's estimates after placement, not routed
figures.

```
make synth BUILD=...                       # scripts/synth.sh, scripts/synth_fpga.tcl
scripts/pnr.sh IMPL SEED                   # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
                                           #   --router router2 --threads 4 --seed SEED
                                           #   --pre-place scripts/place_rams.py --pre-route scripts/dump_placement.py
PNR_EXTRA="--router2-heatmap DIR/h" scripts/pnr.sh IMPL SEED
PNR_EXTRA="--no-tmdriv" scripts/pnr.sh IMPL SEED
ROUTE_SETTINGS="router=router2 timing_driven=00000000000000000000000000000000 \
  router2/bbMargin/x=8 router2/bbMargin/y=8" scripts/pnr.sh IMPL SEED   # place, then route the placed design
python3 scripts/placement_map.py IMPL/seedN/placement.txt runs/impl-full-placement.png DIR/h_congestion_by_coordinate_N.csv
python3 scripts/path_estimate.py IMPL/fpga_top.json core_clk
```

Attempts 1 to 3 ran before `pnr.sh` applied the block RAM plan and wrote
the placement dump, with router1 unless router2 is named.

## Attempts

| Attempt | Netlist | LUT4 (of 83,640) | DP16KD | Core 50 MHz | Word 150 MHz | RXC 125 MHz | SDRAM 100 MHz | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | first full core, `-nowidelut` | 65,184 (77%) | 139 | 38.2 | 79.2, 80.0 | 105.2 to 124.6 | 96.9 | router1: 146,639 overused after 70 min; router2: 12,000 to 14,000 overused from iteration 10 to 18; both stopped |
| 2 | as 1 with `-abc9` | 59,840 (71%) | 139 | 45.7 | 71.5, 74.8 | 64.6 to 86.0 | 101.7 | router2: 7,397 overused at iteration 21; stopped when attempt 3 was ready |
| 3 | scheduler with one round-robin search, `-abc9`, commit 2dedf0f | 52,716 (63%) | 139 | 41.7, 40.9 | 68.5 to 98.6 | 89.7 to 107.2 | 92.0, 107.0 | router2 (seed 1) and router1 (seed 3) still running when recorded |

Each frequency is in MHz. Two figures in a cell are two seeds; a range covers
the clocks of one kind. The credit clocks (75 MHz), the USB clock (60 MHz) and
the reference (25 MHz) passed in every attempt, with at least 97.8, 120.0 and
81.9 MHz. Attempt 1 was made from the working tree of the first integration
and attempt 2 from commit 0a3bcfb.

The utilization of attempt 3 from the nextpnr log:

```
Info:     Total LUT4s:     52716/83640    63%
Info:         logic LUTs:  47904/83640    57%
Info:         carry LUTs:   4476/83640     5%
Info: 	                DCCA:      15/     56    26%
Info: 	              DP16KD:     139/    208    66%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	          TRELLIS_FF:   29011/  83640    34%
Info: 	        TRELLIS_COMB:   53934/  83640    64%
```

## Causes

Attempt 1 filled 79.6% of the logic sites against the static placer's target
density of 70%, and the router could not clear the congestion. The four
schedulers held about 36,000 LUT4, of which the eight 128-destination
round-robin searches and the two 1,024-bit bitmaps of each scheduler were
most. Attempt 3 chooses the class first and searches once (1,803 LUT4 less per
scheduler), and abc9 mapping took a further 5,200 LUT4 from the image.
Congestion fell, but router2 still converges slowly.

The interface domains fail by much more than their units' out-of-context
figures suggest (link transmitter 201.9 MHz, RGMII MAC 220.6 MHz alone). Those
runs did not contain the crossing FIFOs, whose read data come straight from
the DP16KD output (about 4.3 ns clock to output) and are used in the same
cycle. The core clock's paths between units (the link-list RAM into the
schedulers' descriptor RAMs, the scheduler picks into the cell banks) are also
outside every out-of-context run.

## Attempts after the crossing and core changes

The later attempts used the same tools, the committed constraints and router2
with 3 or 4 threads. Each netlist below is the RTL of the named commit (or the
working tree just before it) synthesized with `scripts/synth_fpga.tcl`. The
block RAM plan is the file that `scripts/place_rams.py` applies before
placement: "FIFO" fixes only the transmit FIFOs beside their pads, "rows"
packs the cell banks into the middle of rows 46 and 70 with one scheduler in
each quarter (commit c9ceeb5), "spread" leaves a free site in every three
between the banks, and "band" puts the banks in columns 35 to 89 of rows 46,
70 and 82 with the schedulers on the sides (commit df5ef09). Placement is
`--placer static` unless named, and "timing" means timing-driven placement
(the default) against `--no-tmdriv`. Frequencies are nextpnr's estimates after
placement in MHz. The last column gives the fewest overused wires that router2
reached and its iteration. No run finished routing: router2 reached its
minimum between iterations 13 and 31 and then rose again in every run.
Attempts 8, 10 and 11 ran nextpnr directly with the options of `pnr.sh` and
the plan file named in the table, and attempt 8 with `--placer heap`. The
FIFO and spread plans were never committed.

| Attempt | Netlist | RAM plan | Placement | Wire | Core 50 | Word 150 (left, right) | Overused wires |
|---|---|---|---|---|---|---|---|
| 4 | before ab03605 | FIFO | timing, seed 1 | 400,380 | 42.60 | 119.6, 185.9 | 12,295 (13) |
| 5 | before 35a6fac | rows | timing, seed 1 | 390,546 | 44.04 | 152.3, 187.8 | 3,918 (22) |
| 6 | 35a6fac | rows | timing, seeds 1 and 2 | 386,957 | 43.52, 46.15 | 153.8, 175.5 | 4,022 (22), 4,613 (20) |
| 7 | 9d1fdfd | rows | `--no-tmdriv`, seeds 3 and 4 | 366,237 | 27.08, 27.73 | 151.5, 161.9 | 1,273 (16), 1,338 (17) |
| 8 | 9d1fdfd | rows | heap, timing, seed 1 | 443,495 | 40.60 | 144.1, 161.9 | 5,555 (18) |
| 9 | 9d1fdfd | spread | timing, seed 1; `--no-tmdriv`, seed 4 | 398,136 | 45.32, 30.08 | 146.8, 173.6 | 3,922 (21), 1,708 (16) |
| 10 | 9d1fdfd | band | timing, seeds 1, 2, 3, 5, 6, 7 and 8 | 376,082 to 377,365 | 41.24 to 45.76 | 148.1 to 155.3, 170.7 to 187.8 | 957 (29), 1,167 (31), 1,330 (28), 812 (30), 1,029 (31), 905 (28), 1,125 (27) |
| 11 | 9d1fdfd without `-nowidelut` | rows; band | timing, seed 1 | 397,961; 391,982 | 39.87, 43.51 | 170.0, 187.8; 152.3, 181.7 | 2,480 (22); 3,588 (17) |

In every timing-driven run from attempt 5 on, the RXC domains (151 to 218
MHz against 125), the credit clocks, the USB clock and the reference passed
their targets in the placement estimate. The SDRAM domain passed (104 to 122
MHz against 100) except on seeds 6 and 8 of attempt 10 (98.7 and 96.8 MHz). The right word clock passed in all of them (162 to 188 MHz). The
left one passed in attempts 5, 6 (seed 1), 10 (seeds 2 and 3) and 11 (152
to 170 MHz) and missed by up to 4% in the others (144 to 148 MHz). Placement without timing failed
one RXC domain (94 and 96 MHz). router1 on the netlist of attempt 7
(seed 1, timing-driven placement) still had 204,785 arcs to route after
150,000 of its iterations and was stopped. router2 with
`--router2-alt-weights` (seed 2) stayed above 8,400 overused wires.

### Causes and fixes

The block RAM placement was the first cause. Left to the placer, the 139
DP16KD filled rows 22 and 46 completely and each cell bank was spread across
the die, so one bank's address and data wires spanned it. Fixing the
transmit FIFOs beside their pads raised the right word clock from 97 to 186
MHz (attempt 4). The plan for every RAM, together with the registered bank
read, brought both word clocks to 152 and 188 MHz and cut the overused wires
from about 12,300 to about 3,900 (attempt 5).

A pre-placement estimate of the core, which adds a fixed delay for each cell
and net along every path of the netlist, found long paths between units, which
the out-of-context runs do not contain. They were removed without changing the
core's behaviour at its ports by a cycle, and the testbench's short set with
the lockstep against the model passed after each change.

| Path | Change | Commit |
|---|---|---|
| cell bank output (4.3 ns) through the SECDED decoder into the pair counters, the readers and the transmit FIFO stage | registered bank read, addressed a cycle ahead | ab03605 |
| descriptor count through the commit's total and compare into the segmenters' list states | merge and merged total registered in k + 3, the compare as a subtraction on a carry chain | 35a6fac |
| statistics events into 32-bit counter carry chains | events only enable the counters | 35a6fac |
| search result into the round-robin pointers | pointer written in k + 2 from the registered pick | 9d1fdfd |

The estimate (`scripts/path_estimate.py`) put the worst core path at 21.8 ns
at commit f2f4073 and at 17.9 ns at commit 9d1fdfd, with 598 endpoints above
15 ns. nextpnr's placement estimate of the core stayed between 39.9 and 46.2
MHz in the timing-driven runs. nextpnr reports critical paths only after
routing, so which paths set that figure and how much of it is wire is not
known.

After attempt 10 the congestion lay where the segmenters, the cell banks,
the readers and the transmit FIFOs' write stages meet. A placement map of
attempt 10, seed 5, drawn from the placement dump
(`scripts/placement_map.py`), showed this datapath squeezed between the four
schedulers, which take about 60% of the logic.
Placing the banks in a band through the middle of the die (attempt 10) gave
the datapath more room and the lowest counts, 812 to 1,330 overused wires
on seven seeds with timing-driven placement. Moving the lower schedulers' RAMs from row 70 to
row 82 (seeds 1 and 3) was worse at the same iteration and was stopped.
Placement without timing (attempt 7) spreads the datapath further and
reaches about 1,300 overused wires, but its core estimate falls to 27 MHz. The
heap placer, the spread plan and synthesis with wide LUT multiplexers did not
help.

## Attempts with routing apart from placement

From attempt 12 on, nextpnr placed the design once and wrote it with
`--no-route --write`, and a second run routed that placed design with
`--no-pack --no-place`. nextpnr takes the settings stored in a written design
over its command line, so `scripts/design_settings.py` sets the router's
settings in the design before the second run; `scripts/pnr.sh` does both runs
when `ROUTE_SETTINGS` is given. "Timing" routing is router2 as nextpnr sets
it; "plain" sets `timing_driven` to false, so router2 weighs no arc by its
criticality; "margin 8" widens router2's bounding box around each net from 3
to 8 tiles. All runs used the band RAM plan of df5ef09 and timing-driven
static placement. Attempts 12 to 15 ran the same two nextpnr runs from a
script outside the repository, before `pnr.sh` had `ROUTE_SETTINGS`;
attempt 16 ran `pnr.sh`. With the same seed, the placement and its
estimates came out the same in both of its runs. The last column gives the
fewest overused wires and the iteration; every run rose again after it, as
before, and was stopped.

| Attempt | Netlist | LUT4 (with carry), FF | Seed | Core 50 (placement) | Routing | Overused wires |
|---|---|---|---|---|---|---|
| 12 | 9d1fdfd | 52,970, 31,308 | 5 | 41.56 | timing | 1,246 (32), 2,516 at iteration 42 |
| 12 | 9d1fdfd | | 5 | | plain | 1,094 (21) |
| 12 | 9d1fdfd | | 5 | | timing, margin 8 | 921 (27) |
| 12 | 9d1fdfd | | 5 | | plain, margin 8 | 783 (22) |
| 12 | 9d1fdfd | | 7 | 43.11 | plain | 959 (22) |
| 13 | 9d1fdfd | | 5 | 43.34 (HeAP, density 0.7) | timing | 6,030 (14), stopped |
| 14 | 1554d09 | 48,246 and carry, 35,523 | 5 | 37.94 | timing; plain, margin 8 | 1,165 (26); 779 (25) |
| 14 | 1554d09 | | 7 | 34.53 | timing; plain, margin 8 | 556 (26); 485 (22) |
| 14 | 1554d09 | | 1, 2, 3 | 36.24, 34.77, 35.29 | plain, margin 8 | 691 (22), 588 (21), 609 (18) |
| 15 | between a7de832 and bc075b6 | 48,335 and carry, 35,523 | 7 | 35.21 | timing; plain, margin 8 | 711 (26); 568 (26) |
| 16 | bc075b6 | 53,378, 35,404 | 7 | 41.54 | timing; plain, margin 8 | 1,206 (23); 931 (21) |
| 16 | bc075b6 | | 5 | 40.30 | timing; plain, margin 8 | 1,255 (21); 840 (21) |
| 16 | bc075b6 | | 1, 2, 3 | 40.08, 41.43, 40.79 | plain, margin 8 | 1,075 (19), 1,270 (16), 1,076 (19) |

Attempt 13 also tried region constraints (`ctx.createRectangularRegion` and
`ctx.constrainCellToRegion` in a pre-place script) to keep each scheduler in
a quarter of the die and the datapath in the middle. The static placer did
not finish its strict legalisation within 20 minutes with either of two
plans, and with one region on the scheduler alone (out of context) its
spreading penalty still grew at iteration 1,214, so regions were dropped.
Synthesis with a delay target for abc9 (`abc9 -D 6600` and `-D 20000` in
place of the default) gave 48,692 and 47,650 LUT4 against 47,884 for the
same RTL, so it was not kept. Plain routing with a margin of 16 on the
placement of attempt 14, seed 7, reached 624 overused wires at iteration 21,
more than the 485 with a margin of 8.

### Where the congestion was

The router2 heat map of attempt 12 (seed 5, plain routing, iteration 21) was
read against the placement dump. The tiles around the overused wires held
5.86 LUT4 and 3.88 flip-flops per tile on average, against 6.07 and 3.41
over all occupied tiles, so the congestion came from the wires that meet
there, not from denser packing. The largest single area was the
find-first-set stage 1 of scheduler 1 (519 of 2,191 overuse counted by tile),
then the readers, the transmit FIFOs' write stages, the cell bank decode and
the segmenters. Stage 1 took both 1,024-bit bitmaps and the 64 exclusion
mask bits straight into its class selection and its 128-bit multiplexer.

Commit 1554d09 registers the eligibility of every queue at the end of cycle
`k - 1`. The nonempty bitmap is never written in that cycle, so the register
equals the combinational eligibility in every `k`, and a simulation
assertion checks this. Stage 1 then starts from 1,024 registers. In attempt
14 the schedulers' share of the overuse fell from about 780 to about 60
(seed 7, timing routing, iteration 26), and the lowest counts of all runs
were reached (556 and 485). The rest lay in one area of about 25 by 25 tiles
between the bank rows 46 and 70, where the four readers, their output
multiplexers, the transmit FIFOs' write stages, the bank decode and parts of
the segmenters meet. The nets with most overuse there were the readers'
word-select nets into the transmit FIFOs' stage registers and the four
`read_valid` nets, each the clock enable of a reader's 568 staging
registers.

nextpnr's placement estimate of the core fell to 34.5 to 37.9 MHz with
1554d09. The pre-placement estimate put the register bus through the whole
write check of the scheduler into all 1,024 eligibility registers at 17.9
ns. Commit a7de832 moved the exclusion behind the register instead, which
cost a LUT4 for each queue (51,931 LUT4), so it was not placed. Commit
bc075b6 keeps the exclusion inside, keeps the masks' next values as nets,
and takes only `initialized` as the refusal of a bucket write command, which
is all the write check can refuse it for (a second assertion checks this).
The core estimate came back to 40.1 to 41.5 MHz on five seeds (attempt 16),
but their overuse was higher again: 840 to 1,270 with the routing that did
best, against 485 to 779 for 1554d09 on the same five seeds. The netlist
with the better core estimate routed worse on every seed; why was not found. On those five seeds the left word clock was estimated at 134.5 to
171.8 MHz against 150, the right one at 163.8 to 185.9 MHz and the SDRAM
domain at 96.8 to 105.1 MHz against 100; every other clock passed. Between seeds of the
same netlist the lowest count differed by up to a factor of 1.6 (attempts 14
and 16), so the effect of one change on the routing cannot be told from one
or two seeds. Which paths set the placement estimates is not known, because
nextpnr reports paths only after routing.

![Attempt 14, seed 7: tiles coloured by unit (schedulers red, orange, magenta and violet, segmenters green, cell banks blue, readers light blue, links yellow, trace and bridge grey), black dots where router2 still had overused wires at iteration 26](impl-full-placement.png)

## Not checked

No routed timing, no hold analysis and no routed delays between clocks exist
for the full image, and no bitstream was packed. The sign-off target `make
seeds` has not been run. The core's placement estimates were not broken down
by path, because nextpnr reports critical paths only after routing.
