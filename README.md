# Cell shaper FPGA prototype

This is the pre-silicon FPGA prototype of the cell shaper of a carrier-Ethernet
fabric interface chip, on an LFE5U-85F (speed grade 8, CABGA756). Four gigabit
RGMII ports bring in frames, which are classified into 8 classes by 128
destinations, cut into cells of 64 payload bytes and an 8-byte header, and held
in a buffer of 2,048 cells with SECDED on every 64-bit word. Four schedulers,
one per fabric port, shape 1,024 queues each with nested queue, class and port
token buckets refilled from a calendar, and send the cells on four
source-synchronous LVDS links of four 8b/10b lanes at 600 Mb/s with a credit
lane coming back. Every scheduling decision can be traced into a 32 MB SDR
SDRAM and drained through the USB FIFO bridge, which also gives the host its
register access. The core is written as the ASIC will have it and runs at
50 MHz behind crossings to every interface's own clock.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | behaviour of every unit, the derived sizes and margins |
| doc/interface.rst | pins, core ports, formats, registers, and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan, every clock-domain crossing |
| doc/trace.rst | trace capture and SDRAM controller |
| doc/io_timing.rst | timing budget of every external interface |
| doc/floorplan.rst | block RAM plan, where each unit lands, utilization by unit |
| doc/protocol_models.rst | Murphi models of the credit protocol and the pick pipeline |
| model/README.md | the bit-exact model, its configuration format and the conformance tool |
| tb/README.md | the top-level testbench, its models, checks and case format |
| verify/README.md | four-state run, line coverage and netlist smoke test |
| runs/ | run records: the release, place and route, coverage and the other full-size runs |

## Building and testing

The test command is `make test`. `.ci/run` installs the Debian packages it
needs and calls it. It starts synthesis of the whole design and then place,
route and pack on the committed seed 5 with timing failures allowed
(`make ci-pack`) in the background, and meanwhile lints the RTL, checks the
documents and the pin plan, shows the pin check, the timing summary, the
crossing check, the I/O budget script, the unit report, the route comparison
and the hold check failing on bad inputs, runs the model's short conformance
cases, the top-level testbench's short set, the MDIO and PAUSE unit tests and
the planted-bug checks, and after synthesis checks each scheduler's growth
against the specification's limit. Its last line gives the number of
passed and failed steps and the total time.
The timing sign-off is `make bit`, which uses the committed seed without
`--timing-allow-fail`, and `make seeds`. Every place-and-route target places
first, writes the placed design and routes it in a second nextpnr run with
the router settings of the Makefile's `ROUTE_SETTINGS` (see
`scripts/pnr.sh`).

| Target | Runs | In CI |
|---|---|---|
| `make test` | every CI step | yes |
| `make model` | both Murphi models and their planted faults (needs Debian's rumur) | no |
| `make conformance-full` | the full conformance report of the model | no |
| `make tb-full` | the testbench's full set, including the long rate runs | no |
| `make unit` | the unit tests of the MDIO block and the PAUSE transmitter, each with its planted faults | yes |
| `make ooc` | every unit placed and routed alone, a third above its clock | no |
| `make bit` | the full image on the committed seed, place and route without `--timing-allow-fail`, and ecppack | no |
| `make seeds` | the full image on four seeds side by side, with the timing summary and the crossing check | no |
| `make repeat` | the committed seed's placed design routed a second time in a folder of its own, which must write the same configuration byte for byte | no |
| `make io-budget` | the I/O timing budgets from the routed arcs of the committed seed | no |
| `make hold-demo` | a small design with a real hold violation, which the timing summary must fail | yes |
| `make fourstate`, `make coverage`, `make netlist-smoke` | four-state run, line coverage, netlist smoke test | no |
| `make release` | every full-size result from a clean checkout, which it refuses to run from a checkout with changes, and a second route of the committed seed's placed design (`make repeat`); its summary is `build/release/summary.txt` | no |

Stages rerun when the content of their inputs changes, not their dates, so a
build folder that outlives its checkout is reused safely. `build/` holds every
generated file and is not committed.

## Status

Release 1.0 is commit 48a5112. Its figures come from one `make release` run
from a new clone of that commit with an empty build folder (runs/release-1.0.md).
Later commits changed documents, the crossing check and one testbench case,
as the table says. Each run record in `runs/` gives its commands, report lines
and what failed.

| Item | Result | Commit | Record |
|---|---|---|---|
| Full image, timing after routing | every clock met on seeds 1, 2, 3 and 5, no hold violation reported, no allow-fail option (core 56.26, 53.99, 52.28 and 50.86 MHz; Ethernet transmit 144.34 to 175.93; word clocks 162.52 to 196.16; SDRAM 108.48 to 118.20) | 48a5112 (release) | runs/release-1.0.md |
| Full image, repeatability | a second route of seed 5 from the same placed design reached core 54.24 MHz against 50.86; the netlist and the placement repeat, the routing does not (known issue 1) | 48a5112 (release) | runs/release-1.0.md |
| Full image, utilization | 56,885 of 83,640 LUT4 (68%), 36,952 FF, 139 of 208 DP16KD, 151 of 365 I/O, 3 of 4 PLLs | 48a5112 (release) | doc/floorplan.rst |
| Crossings in the routed design | every crossing within its bound on the four seeds, least margin 3.09 ns (trace read words); `make seeds` failed the release on a reset path that the check then misjudged, corrected in bc7d5c2 and run again on the same reports | 48a5112 (routing), bc7d5c2 (check) | runs/release-1.0.md |
| Bitstream | `make bit` packs the committed seed 5 with ecppack (not committed, not loaded on hardware) | 48a5112 (release) | runs/release-1.0.md |
| I/O timing budgets | a budget for every interface; three miss with the assumed figures: RGMII port 3 receive hold -0.28 ns, USB bridge input hold -1.09 ns and output setup -3.89 ns, and the lane skew has no margin left (known issue 4) | 48a5112 (release) | doc/io_timing.rst |
| Units out of context, a third above their clocks | all ten units meet their targets (scheduler 74.59 MHz against 66.7, credit receiver 127.80 against 100, trace store 149.52 against 133) | 48a5112 (release) | runs/release-1.0.md |
| Testbench full set (line rate at every size, long halts, sweeps, model-derived, trace, MDIO, PAUSE and first-cycle cases), lockstep with the model on every core cycle | 119 passed, 1 failed (`murphi_credit_far_end_restart_stale` on a fixed count of in-flight cells; the case was changed in 8bea290 and passes alone there) | 48a5112 (release) | runs/release-1.0.md |
| Line rate, all four ports from 64 to 1,518 bytes and a mix | every link at 0.9999 to 1.0000 of its offered cell rate, no frame lost; 11.765 M cells/s into the four links with 65-byte frames | 48a5112 (release) | runs/release-1.0.md |
| Trace at full rate | 111,504 records in 10.06 ms (11.085 M records/s), every one read back, `TRACE_LOST` 0 | 48a5112 (release) | runs/release-1.0.md |
| Line coverage by the testbench | 98.7% of the RTL's line points (2,167 of 2,196, target 90%), full set | 48a5112 (release) | runs/release-1.0.md |
| Netlist smoke test | `netlist_smoke` passes on the synthesized netlist, and so do the RXC and credit clock restarts | 48a5112 (release) | runs/release-1.0.md |
| Four-state run in Icarus | no unknown control output after reset; both bad copies caught | 48a5112 (release) | runs/release-1.0.md |
| Murphi credit and pick models | no error; all 23 planted faults caught | 48a5112 (release) | runs/release-1.0.md |
| Model conformance, every backlogged queue within 1% | worst -0.387%; the wrong-cap run exceeds its burst bound as it must | 48a5112 (release) | runs/release-1.0.md |
| Testbench full set after the case change | 121 passed, 0 failed in 14 min 22 s on 12 jobs | 7eef1ee | `make tb-full` |
| Testbench short set | 82 passed, 0 failed (in CI) | e27a6e5 | `.ci/run` |
| CI in a fresh clone with an empty HOME | 13 passed, 0 failed in 20 min 38 s, set by synthesis and the pack step in the background | e27a6e5 | runs/ci-time.md |

Built and under test: the four RGMII receive MACs with their ingress
crossings, the classifiers and segmenters, the buffer manager with SECDED,
link lists, free list and admission, the four schedulers, the cell readers,
the four link transmitters with the edge clock start-up and credit receivers
with the clock watchdogs, the register bus and statistics, the MDIO block,
the PAUSE requests and the four RGMII transmit MACs that send PAUSE frames,
the USB bridge with register access and trace read, the trace capture with
its SDR SDRAM controller, the reset controller, the three PLLs, the edge
clocks and the I/O cells.

## Known issues

1. **Timing margin is thin, and a route does not repeat.** In the release
   every clock is met on all four seeds, but the core has 1.7% to spare on
   the committed seed (50.86 MHz) and 4.6% to 12.5% on the others, and its
   worst paths are long routes between or inside units (inside scheduler 1
   on seed 5, 16.93 of 19.66 ns routing). Two routes of one placed design
   (byte for byte the same `placed.json`) differ from the first router2
   iteration: seed 5 reached 50.86, 53.82 and 54.24 MHz on the core in three
   routes. The netlist and the placement repeat; the cause lies in the router
   and was not isolated further. Attempts 23 to 27 (runs/impl-full.md) took
   the worst paths one by one. The design was neither padded nor cut to reach
   these figures.
2. **Size against the estimates.** A scheduler takes 7,267 to 7,326 LUT4 in
   the release (doc/floorplan.rst) against the 3,500 estimated, mostly its two
   1,024-bit bitmaps and the per-class eligibility logic. The image uses 139
   DP16KD against the requirements' estimate of 128: 9 per scheduler rather
   than 7, two link-list RAMs instead of one, and one more for the trace read
   crossing.
3. **Two checks find their target by line number.** The four-state run drops
   line 112 of `rtl/fpga/usb_bridge.sv` and line 99 of
   `rtl/core/cell_reader.sv`, and planted bug 2 changes line 241 of
   `rtl/core/buffer_manager.sv`. Each compares the line's text first and fails
   when it has moved, so an edit can break them without a design fault.
4. **Three I/O budgets miss** with the assumed figures in the release run
   (doc/io_timing.rst): the USB bridge's input hold (-1.09 ns) and output
   setup (-3.89 ns), because its registers sit in the fabric behind the clock
   network, and RGMII port 3's receive hold (-0.28 ns), because its clock pin
   reaches its DCCA through general routing (0.934 ns). The lane skew budget
   has no margin left. nextpnr times no path into or out of an I/O cell, so
   the budgets rest on the routed arcs and on assumed figures. No fix was
   tried.
5. **The hold check rests on nextpnr.** It prints a hold section only when it
   finds a violation, which `make hold-demo` shows on a small design. The same
   design placed freely is given a clock skew that hides the violation, so a
   hold problem between clocks derived through fabric logic would be missed.
   The image derives no clock that way.
6. **The crossing check bounds direct nets and worst paths only.** It bounds
   every net from a flip-flop straight into a flip-flop of another clock and
   the worst path of each pair of clocks. A synchronized path that passes
   logic before its first flip-flop is bounded only when it is the worst of
   its pair, and on most pairs the worst path is a reset into a FIFO's clear.
   Rows that share a pair show one figure. Paths into cells that nextpnr does
   not time (ECLKSYNCB `STOP`, CLKDIVF `RST`, the MDIO block's I/O arcs) are
   not bounded by a tool. The release's `make seeds` failed on the check's
   earlier rule, which held a reset path to a FIFO's bound, and passed with
   the corrected check on the same reports.
7. **Credit protocol gaps.** Two far-end restarts before one resynchronization
   undercount `CELLS_RESTART`. The loss of a full credit at a depth of 3 or
   more is shown only in the Murphi model. The testbench's allowance for the
   skipped sequence number of a resynchronization has not been seen failing.
8. **Some cases depend on timing windows.** `reset_word_cells` needs its word
   clock resets inside cell writes (moved by 0.2 us after the edge clock
   start-up), `pause_unplug` and `pause_rx_reset` need a PAUSE refresh at the
   time of their event (moved from 150 to 130 us after the core request
   stage), and several credit cases are placed in windows of 0.08 us. A
   change of timing can make them fail, or miss what they test, without a
   design fault.
9. **PAUSE limits.** A request shorter than 4 core cycles can be missed, a
    rise and fall within one frame collapse into one, and no zero-quanta frame
    follows an Ethernet transmit reset if the request fell during it. The
    testbench accepts a refresh from 8 ns early to 200 ns late, checks PAUSE
    under overload through `FRAMES_ADMISSION` only, and the unit tests of the
    PAUSE and MDIO blocks are not in CI.
10. **MDIO limits.** Clause 22 has no abort, so a write cut by a core reset is
    finished by the PHYs with ones (the specification states it). The
    testbench allows the settle window after a core reset only for resets
    written to `DOMAIN_RESET`, measures setup and hold at the FPGA pins
    without flight time, and has not seen these checks fail: TXC stopped, MDC
    never rising, busy held or cleared early, a frame after a refused
    operation, MDIO driven during a reset, and a frame without an SFD.
11. **The USB reset bit stays set** if the USB clock stops before the bridge
    has sent the answer to the write that set it.
12. **First cycle in the word clock and Ethernet transmit domains.** The
    transmit FIFO is empty after a word clock reset, so the testbench forces
    the cell at the transmitter's input, and the `cell_sent` crossing is not
    exercised by it. A late offer in either domain is caught only by the
    check of the offered cycle.
13. **Not loaded on hardware.** No bitstream was loaded on a board.
