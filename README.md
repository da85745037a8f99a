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
| doc/bring_up.rst | the first session with a board, step by step, with what each register reads on a pass and on a failure, and the assumed board figures that the I/O budgets rest on |
| model/README.md | the bit-exact model, its configuration format and the conformance tool |
| tb/README.md | the top-level testbench, its models, checks and case format |
| host/README.md | the host library and `shaperctl`: transports, USB byte protocol, commands and their tests |
| host/TRACE.md | the trace file, `trace decode` and the two trace checks |
| verify/README.md | four-state run, line coverage and netlist smoke test |
| runs/ | run records: the release, place and route, coverage and the other full-size runs |

## Building and testing

The test command is `make test`. `.ci/run` installs the Debian packages it
needs and calls it. It starts synthesis of the whole design and then place,
route and pack on the committed seed 1 with timing failures allowed
(`make ci-pack`) in the background, and meanwhile lints the RTL, checks the
documents, the register header, the pin plan and the resets of the ASIC top
level, shows the register header generator, the pin check, the reset check,
the timing summary, the crossing check, the I/O budget script, the I/O path
check, the unit report, the route comparison and
the hold check failing on bad inputs, runs the model's short conformance
cases, the top-level testbench's short set, the MDIO, PAUSE and USB bridge unit
tests, the host software's unit tests and the planted-bug checks, with the host
session of `shaperctl` against the simulated top level beside them, and after
synthesis checks each scheduler's growth against the specification's limit.
The planted-bug checks run every planted row and the checks of the unchanged
design side by side, each in its own copy, and a row's testbench run stops at
its first failing case. Its last line gives the number of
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
| `make host-selftest` | the testbench's host socket with its small client: register requests, a trace drained and compared with the model's records, and a cut request, a spoiled answer and a failing verdict that must each be reported | no |
| `make host-session` | `host-selftest` and the CI host session of `shaperctl` against the simulated top level (tb/README.md, Host mode) | yes |
| `make host-cases` | `host-selftest` and every host-mode case | no |
| `make unit` | the unit tests of the MDIO block, the PAUSE transmitter and the USB bridge, each with its planted faults | yes |
| `make register-header` | the committed register header against one generated from the specification, and a name lookup built from it as C and as C++ with `-Wall -Werror` | yes |
| `make reset-check` | the resets of `shaper_chip` in its flattened Yosys netlist: a flop that another domain's reset can clear feeds nothing outside its own `async_fifo`, and no reset reaches a pin other than an asynchronous clear or set; the report is `build/reset_check/report.txt` | yes |
| `make host`, `make host-test` | the host library and `shaperctl`, and its unit tests against a fake bridge and a fake of libftdi1, each with its planted faults | `host-test` |
| `make ooc` | every unit placed and routed alone, a third above its clock | no |
| `make bit` | the full image on the committed seed, place and route without `--timing-allow-fail`, and ecppack | no |
| `make seeds` | the full image on four seeds side by side, with the timing summary and the crossing check | no |
| `make repeat` | the committed seed's placed design routed a second time in a folder of its own, which must write the same configuration byte for byte | no |
| `make io-budget` | the I/O timing budgets from the routed arcs of the committed seed | no |
| `make io-paths` | every arc between fabric and an I/O cell of the committed seed, which must end at a fabric flop of the I/O cell's clock within its period or be a listed exception | no |
| `make hold-demo` | a small design with a real hold violation, which the timing summary must fail | yes |
| `make fourstate`, `make coverage`, `make netlist-smoke` | four-state run, line coverage, netlist smoke test | no |
| `make release` | every full-size result from a clean checkout, which it refuses to run from a checkout with changes, and a second route of the committed seed's placed design (`make repeat`); its summary is `build/release/summary.txt` | no |

The register header `host/shaper_registers.h` gives every register's address,
access, reset value and fields to C and C++ code. It is generated from the
register map of the interface specification by `scripts/register_header.py`
and committed, and `make register-header` fails when the two differ.

Stages rerun when the content of their inputs changes, not their dates, so a
build folder that outlives its checkout is reused safely. `build/` holds every
generated file and is not committed.

## Status

Release 1.4 is commit bc7078e. Its figures come from one `make release` run
from a new clone of that commit with an empty build folder and an empty
`HOME` (runs/release-1.4.md). Later commits add the run records, the CI
record, the floorplan, the I/O timing and routed crossing figures and this
status. None of them changes a design file. Each run record in `runs/` gives its commands,
report lines and what failed. The mend of this release, with the checks that
failed before it and the layouts tried, is in runs/transmit-flush.md.

| Item | Result | Commit | Record |
|---|---|---|---|
| Full image, timing after routing | every clock met, setup and hold, with no allow-fail option, on all four seeds. Committed seed 1: core 52.61 MHz. Over the four seeds: core 52.61 to 57.92, word clocks 163.61 to 193.61, Ethernet transmit 152.00 to 169.26, SDRAM 104.30 to 110.90, USB bridge 81.63 to 92.82 MHz; least margins 4.30% (SDRAM) and 5.22% (core), both on seed 1 (known issues 1 and 3) | bc7078e (release) | runs/release-1.4.md |
| Full image, repeatability | the committed seed's placed design routed a second time in another folder wrote the same configuration byte for byte (core 52.61 MHz both times), and all four seeds wrote the configurations of a `make seeds` of the same netlist from another worktree | bc7078e (release) | runs/release-1.4.md, runs/route-repeat.md |
| Full image, utilization | 62,349 of 83,640 LUT4 sites (74%), 38,643 FF and 152 flip-flops in I/O cells, 139 of 208 DP16KD, 151 of 365 I/O, 4 of 4 PLLs | bc7078e (release) | doc/floorplan.rst |
| Committed buckets, growth of each scheduler | 620, 664, 650 and 676 LUT4 sites against limits of 793, 787, 788 and 788, no DP16KD added | bc7078e (release) | runs/release-1.4.md |
| Crossings in the routed design | every crossing within its bound on all four seeds, least margin 1.82 ns (register requests and trace reads into the trace store, seed 1) | bc7078e (release) | runs/release-1.4.md, doc/clocks.rst |
| Resets of the ASIC top level | `make reset-check`: no flop that another domain's reset clears feeds logic outside its FIFO, and no reset is read as data (0 violations, 799 at 39262b8); `shaper_chip` and `fpga_top` lint with no SYNCASYNCNET waiver | bc7078e (release) | runs/release-1.4.md, runs/reset-crossings.md |
| Bitstream | `make bit` packs the committed seed 1 with ecppack (not committed, not loaded on hardware) | bc7078e (release) | runs/release-1.4.md |
| I/O timing budgets | a budget for every interface, each with a margin of zero or more with its assumed figures marked; the least are the lane skew (0.00 ns) and RGMII port 3 hold (0.06 ns) (known issue 4) | bc7078e (release) | doc/io_timing.rst |
| Paths between fabric and I/O cells | 490 arcs on seed 1, each between an I/O cell and a fabric flop or a named exception, none through logic; least bare-arc margins 3.946 ns setup and 0.344 ns hold (`make io-paths`) | bc7078e (release) | runs/release-1.4.md, doc/io_timing.rst |
| Units out of context, a third above their clocks | all ten units meet their targets (scheduler 79.15 MHz against 66.7, credit receiver 127.80 against 100, trace store 148.61 against 133) | bc7078e (release) | runs/release-1.4.md |
| Testbench full set (line rate at every size, committed rates, long halts, sweeps, model-derived, trace, MDIO, PAUSE, first-cycle, USB bridge, reset-after-cell-end, preamble and staged-cell reset cases), lockstep with the model on every core cycle, and every cell leaving a transmit FIFO against the words that the core moved | 152 passed, 0 failed | bc7078e (release) | runs/release-1.4.md |
| CELLS_LOST after a word clock reset | at each of 36 offsets from 1.1 to 78.9 ns after a cell's end the rise of `CELLS_LOST` equals the far end's gap count (17 of 36 wrong at 39262b8) | bc7078e (release) | runs/reset-crossings.md |
| Cells after a word clock reset with a staged header | every cell that leaves a transmit FIFO is the nine words that the reader sent (15 cells with repeated headers at the release 1.3 design, and six other CI cases failing on the same fault) | bc7078e (release) | runs/transmit-flush.md |
| Frames with no to seven preamble bytes | every good frame delivered (none without a preamble byte at 39262b8) | bc7078e (release) | runs/reset-crossings.md |
| Host software against the simulated top level | `shaperctl` in 9 host-mode cases (CI session, reload of a running port and its stand-in, cut request and drain, domain reset, wrapped and lossy traces, reset values, calendar rewrite), all pass; unit tests with their planted faults caught | bc7078e (release) | runs/release-1.4.md, host/README.md |
| Register header | generated from the interface specification, checked in CI | bc7078e (release) | host/shaper_registers.h |
| Line coverage by the testbench | 99.2% of the RTL's line points (2,455 of 2,476, target 90%), full set | bc7078e (release) | runs/release-1.4.md |
| Netlist smoke test | pass on the synthesized netlist, with the restart cases, and the old USB pin model fails as it must | bc7078e (release) | runs/release-1.4.md, runs/netlist-smoke.md |
| Four-state run in Icarus | no unknown control output after reset; both bad copies caught | bc7078e (release) | runs/release-1.4.md |
| Murphi credit and pick models | no error; every planted fault caught | bc7078e (release) | runs/release-1.4.md |
| Model conformance, every backlogged queue within 1%, every committed class at least 99% | pass, full length | bc7078e (release) | runs/release-1.4.md, runs/conformance-committed.md |
| MDIO, PAUSE and USB bridge unit tests | all pass, every planted fault caught | bc7078e (release) | runs/release-1.4.md |
| Line rate, all four ports from 64 to 1,518 bytes and a mix, also with committed rates | every link at 1.0000 of its offered cell rate in every full-length case, no frame lost; 2.9409 to 2.9414 M cells/s a link with 65-byte frames | bc7078e (release) | runs/release-1.4.md |
| Trace at full rate | 111,510 records in 10.06 ms (11.086 M records/s), every one read back and compared, `TRACE_LOST` 0 | bc7078e (release) | runs/release-1.4.md |
| Committed guarantee and USB bridge pulses at the top level | every committed and USB bridge case of the full set passes; their ratios and counts were collected for release 1.2 only (0.9976 to 1.0115 of the committed rate, every reordered answer marked and repeated) | bc7078e, 74d6b21 | runs/release-1.4.md, runs/release-1.2.md |
| CI in a fresh clone with an empty HOME | 24 passed, 0 failed in 14 min 28 s at ae87782, on 15 AMD EPYC cores with nothing else running; 19 min 56 s at 5c93a36 on the same kind of machine, and on a machine with slower cores, before the planted-bug step ran its copies side by side, 41 min 36 s (known issue 19) | ae87782 | runs/ci-time.md |

Built and under test: the four RGMII receive MACs with their ingress
crossings, the classifiers and segmenters, the buffer manager with SECDED,
link lists, free list and admission, the four schedulers with their
committed-rate class buckets, the cell readers,
the four link transmitters with the edge clock start-up and credit receivers
with the clock watchdogs, the register bus and statistics, the MDIO block,
the PAUSE requests and the four RGMII transmit MACs that send PAUSE frames,
the USB bridge with register access, trace read, its own status register
and the request time-out, the trace capture with
its SDR SDRAM controller, the reset controller, the four PLLs, the edge
clocks and the I/O cells. On the host side, the library and `shaperctl`, with
their socket and FT232H transports, and the register header generated from
the interface specification.

## Known issues

1. **The image routes near its limit, and a route rests on memory that
   nextpnr does not set.** The first form of this release's mend, 10 LUT4
   smaller than release 1.3, routed on no seed and a second form on one
   (runs/transmit-flush.md), as the first netlist of release 1.3 routed on
   none (runs/reset-crossings.md). In each the congestion lay between the bank
   rows, where the readers' word enables run, and the form that routed keeps
   those enables as they were. A netlist that differs by a few hundred LUTs
   has moved seeds by up to 10 MHz before, so every change must again be
   judged on all four seeds. In the release the core reaches 52.61 to 57.92
   MHz on the four seeds, with 5.22% of margin on the committed seed 1, and
   seed 1 routes neither without the block RAM plan nor without the route
   settings. nextpnr
   0.11.1 reads heap memory in its routing run that it has not written, and
   what it finds there follows the file and folder names that it is given
   (runs/route-repeat.md). `scripts/pnr.sh` therefore routes under fixed names
   in the seed's folder, and a route of one placed design repeats byte for
   byte on this machine. Another glibc, nextpnr build or machine can still give
   another route of the same placed design.
2. **Size against the estimates.** A scheduler takes about 8,630 LUT4 sites
   against the 3,500 LUT estimated, mostly its two 1,024-bit bitmaps and the
   per-class eligibility logic, and within the specification's growth limit
   for the committed buckets. The image uses 139 DP16KD against the
   requirements' estimate of 128: 9 per scheduler rather than 7, two link-list
   RAMs instead of one, and one more for the trace read crossing.
3. **The SDRAM clock's margin rests on the placement.** Every seed of the
   release meets it, the least being seed 1 at 104.30 MHz against 100 (4.30%).
   In release 1.3 seeds 2 and 3 missed it at 91.77 and 96.41 MHz, on a path
   from the trace store's `word_last` flip-flop through the SDRAM controller's
   request and initialization logic into `issue_access`, with 1.48 ns of logic
   and about 9 ns of routing. That path was not changed, so another placement
   can miss the clock again.
4. **I/O budgets rest on assumed figures.** Every budget has a margin of zero
   or more (doc/io_timing.rst), but the DELAYG tap is taken as 20 to 30 ps and
   the USB PLL's phase as plus or minus 0.5 ns. RGMII port 3 keeps 0.06 ns of
   hold, because its clock arc is 1.474 ns on every seed of the release against
   0.574 ns in release 1.3, which left 0.05 ns of setup instead. The
   lane skew budget has no margin left. nextpnr times the fabric side of the
   I/O cells with fixed figures of its own and not the pad side, so every I/O
   cell now meets a fabric flop with no logic between, and `make io-paths`
   bounds each bare arc with the Trellis flop figures and an assumed 0.3 ns of
   clock network skew. The least hold margin, 0.344 ns on seed 1 and 0.265 ns on seed
   3, both from SDRAM data input cells, rests on that skew.
5. **The hold check rests on nextpnr.** It prints a hold section only when it
   finds a violation, which `make hold-demo` shows on a small design. The same
   design placed freely is given a clock skew that hides the violation, so a
   hold problem between clocks derived through fabric logic would be missed.
   The image derives no clock that way.
6. **The crossing check bounds direct nets and worst paths only.** It bounds
   every net from a flip-flop straight into a flip-flop of another clock and
   the worst path of each pair of clocks. A synchronized path that passes
   logic before its first flip-flop is bounded only when it is the worst of
   its pair. Rows that share a pair show one figure. Paths into ECLKSYNCB `STOP` and
   CLKDIVF `RST`, which nextpnr does not time, are not bounded by a tool.
7. **Credit protocol gaps.** Two far-end restarts before one resynchronization
   undercount `CELLS_RESTART`. The loss of a full credit at a depth of 3 or
   more is shown only in the Murphi model. The testbench's allowance for the
   skipped sequence number of a resynchronization has not been seen failing.
8. **Some cases still rest on timing.** The cases that needed an event in a
   fixed window now take it from an observed event, but
   `murphi_credit_clock_loss_resync` does not check that its bad messages land
   in the resynchronization wait, `murphi_credit_new_epoch_during_resync` and
   `murphi_credit_halt_during_resync` place their event 4 us after a stall
   timeout, `pause_tx_reset` predicts its refresh, and `unplug` does not check
   that the FIFO pointers are away from zero. Several cases depend on how long
   configuration through the bridge takes (`reset_first_cycle_core` has about
   40 us to spare). The word clock resets of `reset_word_cells` are forced
   into the reset controller's register rather than written over the bus.
9. **PAUSE limits.** A request shorter than 4 core cycles can be missed, a
   rise and fall within one frame collapse into one, and no zero-quanta frame
   follows an Ethernet transmit reset if the request fell during it. The
   testbench accepts a refresh from 8 ns early to 200 ns late and checks PAUSE
   under overload through `FRAMES_ADMISSION` only.
10. **MDIO limits.** Clause 22 has no abort, so a write cut by a core reset is
    finished by the PHYs with ones (the specification states it). The
    testbench allows the settle window after a core reset only for resets
    written to `DOMAIN_RESET`, measures setup and hold at the FPGA pins
    without flight time, and has not seen these checks fail: TXC stopped, MDC
    never rising, busy held or cleared early, a frame after a refused
    operation, MDIO driven during a reset, and a frame without an SFD.
11. **USB bridge limits.** The bridge sees the outcome of an offered byte four
    edges later, so a TXE# high run of one to three edges reorders an answer.
    The bridge marks every such answer in `BRIDGE_STATUS` bit 0 and
    `shaperctl` repeats the batch or trace read, up to 8 times and without
    counting the repeats, so a board that breaks the figure shows only as slow
    commands. The clear of the bit and the resynchronization after a time-out
    are not themselves repeated. The testbench's host stalls TXE# for 4 edges
    in 97, because a stall of 3 now reorders an answer. The USB reset bit
    stays set if the USB clock stops before the bridge has sent the answer to
    the write that set it. Whether the FT232H stops `usb_clk` between
    `shaperctl` commands, which would set `PLL_LOCK_LOST` bit 3 and reset the
    USB domain at every open, was not confirmed.
12. **First cycle in the word clock and Ethernet transmit domains.** The
    transmit FIFO is empty after a word clock reset, so the testbench forces
    the cell at the transmitter's input, and the `cell_sent` crossing is not
    exercised by it (`cells_lost_after_cell_done` exercises it under word
    clock resets). A late offer in either domain is caught only by the check
    of the offered cycle.
13. **Committed-rate limits.** The guarantee holds for configurations that the
    configuration library accepts, and the library takes the port's programmed
    rate as the rate of the port bucket. A calendar written by hand is not
    checked against the cap rule. The testbench scales design review C1 down
    (a wait of 12.3 us against about 3 ms), because the window of the full
    case is 0.6 s, and reaches the cell limit of C2 on two ports only, because
    four ingress ports cannot load four links with 65-byte frames. The two
    refills in the slot of C3 are not observed directly. A stored trace record
    ends in 0xFF, the mark of a trace read cut by the bridge, if it is a
    committed pick with port tokens of 130,048 bytes or more; this is not
    tested. The planted tier fault forces a net by its name. The Murphi pick
    model holds no class-level bucket, so the committed buckets are not in it.
14. **The per-unit counts of flattened units are approximate.** Only the
    modules kept through synthesis, the schedulers among them, are counted
    exactly by `scripts/unit_report.py`.
15. **Host software limits.** The FT232H transport is built and tested only
    against a fake of the libftdi1 calls that it uses, never on a device.
    `shaperctl check-reset` skips `FREE_CELLS`, whose reset value of 2048 in
    the interface specification differs from the 2,044 that an idle core reads
    with a cell held ready by each segmenter, and `CYCLE`, `TRACE_STATUS`,
    `RESYNCS` and the credit counts, whose values after reset depend on time
    and traffic. The configuration check of a trace assumes that the
    configuration was in place before the capture and unchanged during it,
    bounds the committed bucket only loosely while a class is picked in the
    committed tier alone, treats every record that ends in 0xFF as lost,
    accepts records up to 1 ms before the `CYCLE` read at the enable, and
    refuses a capture of 2^31 cycles (42.9 s) or more. The register header
    takes its index ranges from the generator rather than from the
    specification's text. In the testbench's host mode a wrapped drain of
    2,097,152 records was not run, a capture across a core or SDRAM reset
    cannot be compared with the model, and every session notes one answer byte
    outside an answer, whose cause was not found.
16. **Simulation models.** The `DELAYG` and `DELAYF` models pass only changes
    after time zero, as the USB pin delays did before the netlist smoke test
    found it (runs/netlist-smoke.md). Their inputs toggle in every case, so no
    result depends on it. RTL simulation starts every flop at zero rather than
    at its reset value, so before the resets take hold the RTL sends two bytes
    to the USB host that the netlist does not.
17. **Not loaded on hardware.** No bitstream was loaded on a board.
18. **Reset crossings rest on bounds and reasoning.** `make reset-check` reads
    the netlist before technology mapping. That each FIFO side's clear holds
    its outputs before a pointer that dropped to zero reaches one, and that a
    `cell_sent` reaches the core within the three cycles that `tx_flush` is
    held after the clear, rest on the crossing bounds and were not simulated
    with routed delays. `cells_lost_after_cell_done` forces the reset
    controller's hold of the word clock domain; a `DOMAIN_RESET` write, which
    also stops the edge clock and asserts only on reference clock edges, was
    not swept. The crossing ends that the power-on reset alone clears still
    read signals of their own domain that its reset clears at once (the
    bridge's `req_valid`, for example). The bridge cannot offer a new request
    at a USB reset, so this was left, by reasoning and without a test. The
    testbench's end-of-run counter check skips every case with a word clock
    reset, which is why the `CELLS_LOST` fault went unseen before the sweep.
    The transmit FIFO's write is held by `write_hold`, a flop that equals
    `flush_tail != 0`. No assertion compares the two, and a difference in a
    cycle with a write would show only through the transmit cell check.
19. **CI time depends on the machine.** In a fresh clone CI took 14 min 28 s on
    the release 1.4 machine, set by synthesis and the pack step in the
    background (866 s), and 19 min 56 s at release 1.3, whose pack took 29 more
    router2 iterations. Synthesis and pack took 1,542 s alone on the slower
    machine of the seventh run in runs/ci-time.md, so CI cannot reach twenty
    minutes there while it packs the full image.
20. **Limits of the transmit cell check.** It takes the cells that a flush
    met in the FIFO as lost without telling a correct clear from a FIFO that
    drops such a cell, as long as no later cell of that flush arrives. After a
    lost or cut cell the rest of its frame is not compared with the PHY's
    frame until the next first cell, forged frames are never compared, and of
    the header only the ingress port, `last` and the byte count are checked
    there. A cell cut in the read is recognized only through a core or side
    reset seen at a word clock edge. The core side is taken from `tx_ready`
    at `shaper_core`, so a FIFO write that the core does not count shows only
    as wrong words at the read side. `word_reset_staged_cell` places its
    resets 10 ns after a pick and relies on the three cycles from a pick to
    its header, and the check does not run on the netlist.
