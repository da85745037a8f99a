# Release 1.3

Release 1.3 is commit e634187. `make release` ran from a new clone of that
commit with an empty build folder and `HOME` pointing to an empty folder,
from 03:36 to 05:11 UTC on 2026-12-23, with Yosys 0.69, nextpnr-ecp5
0.11.1 and Verilator 5.046, on a machine with 15 cores (AMD EPYC). It placed
and routed seeds 1, 2, 3 and 5 side by side in the background while the
verification ran on the other cores, and then routed the committed seed's
placed design a second time in a folder of its own. The design changes since
release 1.2 are the reset crossings, the count of cells lost to a transmit
FIFO flush, the end of a cell at the link transmitter and the receive MAC's
preamble (runs/reset-crossings.md).

```
commit e6341871ffda82776f53f01f9404737a2c16d8a9
started 2026-12-23 03:36:46 UTC
tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0
PASS lint (7 s)
PASS pins (1 s)
PASS reset-check (5 s)
PASS docs (1 s)
PASS model (310 s)
PASS conformance-full (42 s)
PASS tb-full (1192 s)
PASS fourstate (58 s)
PASS coverage (1311 s)
PASS netlist-smoke (1506 s)
PASS unit (378 s)
PASS register-header (0 s)
PASS host-test (51 s)
PASS host-cases (663 s)
PASS synth
PASS seeds
PASS repeat (the placed design of seed 1 routed twice, same configuration, core 56.32 and 56.32 MHz)
PASS growth (2 s)
PASS bit (3 s)
PASS io-budget (1 s)
PASS io-paths (2 s)
PASS ooc (119 s)
finished 2026-12-23 05:11:00 UTC
```

## Timing

Every seed routed with no overused wire (73 to 123 router2 iterations). The
committed seed 1 and seed 5 met every clock, setup and hold, without an
allow-fail option, and seeds 2 and 3 missed the SDRAM clock. No hold violation
was reported on any seed. The sign-off needs the committed seed and one other
and passed.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|
| core | 50 | 56.32 | 55.98 | 57.31 | 55.13 |
| word clock, left | 150 | 168.83 | 187.83 | 188.57 | 169.03 |
| word clock, right | 150 | 182.72 | 189.04 | 188.96 | 177.68 |
| Ethernet transmit | 125 | 159.08 | 165.07 | 176.43 | 176.52 |
| SDRAM | 100 | 106.34 | **91.77** | **96.41** | 103.51 |
| USB bridge (PLL copy of `usb_clk`) | 60 | 96.36 | 94.70 | 97.42 | 95.53 |
| RGMII receive, 4 | 125 | 146.91 to 178.92 | 141.80 to 180.05 | 135.43 to 185.15 | 174.92 to 190.29 |
| credit receive, 4 | 75 | 104.85 to 122.94 | 111.48 to 125.50 | 110.23 to 119.13 | 108.55 to 121.46 |

```
seeds: every clock met on 2 of 4 seeds ( 1 5 of 1 2 3 5), committed seed 1
FAIL: .../impl/seed2: clock $glbnet$domain_clk[12] at 91.77 MHz misses 100.00 MHz
FAIL: .../impl/seed3: clock $glbnet$domain_clk[12] at 96.41 MHz misses 100.00 MHz
.../impl/seed1: core 56.32 MHz against 50.00 MHz
.../release/repeat/seed1: core 56.32 MHz against 50.00 MHz
PASS: both routes wrote the same configuration (32792224 bytes)
```

On seeds 2 and 3 the worst SDRAM path runs from the trace store's `word_last`
flip-flop through the controller's request and initialization logic into
`issue_access`, with 1.48 ns of logic and 9.42 ns (seed 2) or 8.90 ns (seed 3)
of routing. The least margins of the seeds that meet every clock are the
SDRAM clock on seed 5 (3.5%) and on seed 1 (6.3%). The four routes are byte
for byte those of a `make seeds` of the same netlist from another worktree
and build folder before the release. `make seeds` runs the crossing check on
the seeds that meet every clock; run on all four afterwards, it passed on
each, the least margin 3.23 ns on the register requests and trace reads into
the trace store (the routed column of the clock and reset plan).

## Verification

| Step | Result |
|---|---|
| Testbench full set, lockstep with the model | 150 passed, 0 failed in 1192 s on 8 jobs, `cells_lost_after_cell_done` and `rx_preamble_lengths` among them |
| Line rate, 64 to 1,518 bytes and a mix | every link at 1.0000 of its offered cell rate in every full-length case, no frame lost; 2.9409 to 2.9414 M cells/s a link with 65-byte frames |
| Trace at full rate | 111,510 records in 10.06 ms (11.086 M records/s), every one read back through the bridge in 32.42 ms and compared, `TRACE_LOST` 0 |
| Reset check of `shaper_chip` | 2,246 flops, 0 of them cleared by another domain's reset, 0 violations |
| Lint | `shaper_core` and `shaper_chip` with the ASIC library, `fpga_top` with the FPGA library, no waiver of SYNCASYNCNET |
| Line coverage | 99.2% of the line points (2,451 of 2,472, target 90%), full set |
| Netlist smoke test | pass: `netlist_smoke` on the synthesized netlist, `netlist_usb_pins_fail` failing as it must, and the restart cases `unplug` and `credit_clock_restart` |
| Four-state run | pass |
| Murphi credit and pick models with their planted faults | pass |
| Model conformance, full length | pass |
| MDIO, PAUSE and USB bridge unit tests | pass, every planted fault caught |
| Register header | the committed header equals the one generated from the interface specification, and the lookup builds as C and C++ |
| Host unit tests | pass |
| Host-mode cases with `shaperctl` | 9 passed, 0 failed: `session`, `reload_running` and its stand-in `reload_running_fail`, `cut_request`, `socket_cut`, `domain_reset`, `trace_wrap_lost`, `reset_values`, `calendar_rewrite`; the self-test's two stand-ins fail as they must |
| Scheduler growth in the release netlist | 620, 664, 650 and 676 LUT4 sites against 793, 787, 788 and 788, no DP16KD added, 5,049 flip-flops each |
| I/O budgets on seed 1 | every budget has a margin of zero or more; the least are the lane skew (0.00 ns) and RGMII port 3 setup (0.05 ns) |
| I/O paths on seed 1 | 490 arcs between fabric and I/O cells, none through logic; least bare-arc margins 4.078 ns setup (link 2) and 0.330 ns hold (SDRAM data input) |
| Units out of context | all ten units meet their targets: scheduler 79.15 MHz against 66.7, segmenter 133.78, buffer manager 109.09, cell reader 250.82 (66.7 each), link transmitter 302.11 against 200, RGMII receive 243.31 and transmit 240.10 against 166.7, credit receiver 127.80 against 100, USB bridge 142.13 against 80, trace store 148.61 against 133 (least margin 11.74%) |
| Bitstream | `make bit` packed seed 1 with ecppack |

The summary's list of units out of context ends with a line made from the
least-margin table (`## every run: 11.74 MHz against .../trace_store MHz`),
which `scripts/release.sh` now leaves out; the figures above are read from the
step logs.

## Not checked

No image was loaded on hardware, and the FT232H transport of `shaperctl` ran
only against a fake of libftdi1. The crossing check and the I/O budgets rest
on nextpnr's routed delays and on the assumed figures of the I/O timing
document, and `make io-paths` on an assumed 0.3 ns of clock network skew.
Hold is reported by nextpnr only when it finds a violation. No route was made
on another machine, and the SDRAM misses of seeds 2 and 3 were not worked on.
