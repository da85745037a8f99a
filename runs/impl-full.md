# Full image, first place-and-route attempts

The whole design was synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`,
later with `-abc9`) and placed and routed with nextpnr-ecp5 0.11.1 on the
LFE5U-85F, speed grade 8, CABGA756, with the committed constraints and
`--placer static`. No run reached a routed image, so no timing after routing,
no hold check and no bitstream exist yet. The figures below are nextpnr's
estimates after placement, which the guide's experience puts about a seventh
below the routed figures.

```
make synth BUILD=...                       # scripts/synth.sh, scripts/synth_fpga.tcl
scripts/pnr.sh IMPL SEED                   # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed SEED
PNR_EXTRA="--router router2 --threads 4" scripts/pnr.sh IMPL SEED
python3 scripts/placement_picture.py IMPL/seed1/placed.svg runs/impl-full-placement.png 320
```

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

![Placement of attempt 3, seed 1: shade shows the share of used sites per tile](impl-full-placement.png)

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

## Not checked

No routed timing, no hold analysis and no routed delays between clocks exist
for the full image. The sign-off target `make seeds` has not been run.
