# Release 1.4

Release 1.4 is commit bc7078e. `make release` ran from a new clone of that
commit with an empty build folder and `HOME` pointing to an empty folder,
from 08:04 to 09:18 UTC on 2026-12-23, with Yosys 0.69, nextpnr-ecp5
0.11.1 and Verilator 5.046, on a machine with 15 cores (AMD EPYC). It placed
and routed seeds 1, 2, 3 and 5 side by side in the background while the
verification ran on the other cores, and then routed the committed seed's
placed design a second time in a folder of its own. The design change since
release 1.3 is the transmit FIFO's write and `tx_ready` held off through the
flush hold (runs/transmit-flush.md). Two seed 1 runs without a layout aid
shared the machine for part of the time.

```
commit bc7078e9cc60e7734b7024146fecb2ad777d4320
started 2026-12-23 08:03:57 UTC
tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0
PASS lint (7 s)
PASS pins (0 s)
PASS reset-check (6 s)
PASS docs (1 s)
PASS model (289 s)
PASS conformance-full (38 s)
PASS tb-full (931 s)
PASS fourstate (41 s)
PASS coverage (997 s)
PASS netlist-smoke (1188 s)
PASS unit (260 s)
PASS register-header (0 s)
PASS host-test (46 s)
PASS host-cases (539 s)
PASS synth
PASS seeds
PASS repeat (the placed design of seed 1 routed twice, same configuration, core 52.61 and 52.61 MHz)
PASS growth (2 s)
PASS bit (3 s)
PASS io-budget (0 s)
PASS io-paths (5 s)
PASS ooc (102 s)
finished 2026-12-23 09:18:12 UTC
```

## Timing

Every seed routed with no overused wire (66 to 102 router2 iterations) and
met every clock, setup and hold, without an allow-fail option. No hold
violation was reported on any seed. The sign-off needs the committed seed and
one other and passed.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|
| core | 50 | 52.61 | 53.40 | 56.43 | 57.92 |
| word clock, left | 150 | 163.61 | 189.07 | 184.91 | 179.02 |
| word clock, right | 150 | 183.15 | 181.75 | 193.61 | 179.05 |
| Ethernet transmit | 125 | 169.26 | 152.00 | 164.02 | 153.66 |
| SDRAM | 100 | 104.30 | 107.10 | 110.90 | 106.52 |
| USB bridge (PLL copy of `usb_clk`) | 60 | 91.08 | 81.63 | 84.94 | 92.82 |
| RGMII receive, 4 | 125 | 160.15 to 191.83 | 164.53 to 181.69 | 160.00 to 192.53 | 171.09 to 188.39 |
| credit receive, 4 | 75 | 105.17 to 119.72 | 111.76 to 124.33 | 105.76 to 127.32 | 112.87 to 126.74 |

```
seeds: every clock met on 4 of 4 seeds ( 1 2 3 5 of 1 2 3 5), committed seed 1
.../impl/seed1: core 52.61 MHz against 50.00 MHz
.../release/repeat/seed1: core 52.61 MHz against 50.00 MHz
PASS: both routes wrote the same configuration (32701172 bytes)
```

The least margins are on seed 1: the SDRAM clock (4.30%) and the core
(5.22%). The core's worst path on seed 1 runs from the eligibility flops of
scheduler 3's selection to its `pick_dest` register, with 2.19 ns of logic
and 16.81 ns of routing. The SDRAM clock, which seeds 2 and 3 missed in
release 1.3, is met on all four seeds. The four routes wrote the same
configurations byte for byte as a `make seeds` of the same netlist from
another worktree and build folder before the release. The crossing check passed on every seed, with the
least margin 1.82 ns (8.18 ns against 10.00 ns) on the pair from the USB
clock to the SDRAM clock on seed 1, which the register requests and trace
reads into the trace store share. It was 3.23 ns in release 1.3.

![Seed 1 of release 1.4, placed: tiles coloured by unit as in the floorplan](release-1.4-placement.png)

## Verification

| Step | Result |
|---|---|
| Testbench full set, lockstep with the model | 152 passed, 0 failed in 931 s on 8 jobs, `word_reset_staged_cell` and `transmit_cell_fail` among them |
| Line rate, 64 to 1,518 bytes and a mix | every link at 1.0000 of its offered cell rate in every full-length case, no frame lost; 2.9409 to 2.9414 M cells/s a link with 65-byte frames |
| Trace at full rate | 111,510 records in 10.06 ms (11.086 M records/s), every one read back through the bridge in 32.42 ms and compared, `TRACE_LOST` 0 |
| Reset check of `shaper_chip` | 2,250 flops, 0 of them cleared by another domain's reset, 0 violations |
| Lint | `shaper_core` and `shaper_chip` with the ASIC library, `fpga_top` with the FPGA library |
| Line coverage | 99.2% of the line points (2,455 of 2,476, target 90%), full set |
| Netlist smoke test | pass: `netlist_smoke` on the synthesized netlist, `netlist_usb_pins_fail` failing as it must, and the restart cases `unplug` and `credit_clock_restart`. The transmit cell check does not run on the netlist. |
| Four-state run | pass |
| Murphi credit and pick models with their planted faults | pass |
| Model conformance, full length | pass |
| MDIO, PAUSE and USB bridge unit tests | pass, every planted fault caught |
| Register header | the committed header equals the one generated from the interface specification |
| Host unit tests | pass |
| Host-mode cases with `shaperctl` | 9 passed, 0 failed; the self-test's stand-ins fail as they must |
| Scheduler growth in the release netlist | 620, 664, 650 and 676 LUT4 sites against 793, 787, 788 and 788, no DP16KD added, 5,049 flip-flops each |
| I/O budgets on seed 1 | every budget has a margin of zero or more; the least are the lane skew (0.00 ns) and RGMII port 3 hold (0.06 ns), whose clock arc is 1.474 ns against 0.574 ns in release 1.3 |
| I/O paths on seed 1 | 490 arcs between fabric and I/O cells, none through logic; least bare-arc margins 3.946 ns setup (link 2) and 0.344 ns hold (SDRAM data input) |
| Units out of context | all ten units meet their targets, with the figures of release 1.3, since no unit changed: scheduler 79.15 MHz against 66.7, trace store 148.61 against 133 (least margin 11.74%) |
| Bitstream | `make bit` packed seed 1 with ecppack |

## Not checked

No image was loaded on hardware, and the FT232H transport of `shaperctl` ran
only against a fake of libftdi1. The crossing check and the I/O budgets rest
on nextpnr's routed delays and on the assumed figures of the I/O timing
document, and `make io-paths` on an assumed 0.3 ns of clock network skew.
Hold is reported by nextpnr only when it finds a violation. No route was made
on another machine.
