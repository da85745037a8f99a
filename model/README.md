# Bit-exact model

`ShaperModel` is a cycle-exact model of `shaper_core` at its ports. Each call of `step()` takes the inputs of one core cycle, returns the outputs that the RTL drives in that cycle before the clock edge, and then advances one cycle. Every output is a function of registered state only, so an output never depends on an input of the same cycle. When `tx_valid`, `trace_valid` or `reg_ack` is low, the words that go with it are zero. The testbench compares every output of every cycle with the model.

The configuration library (`config.h`) reads a case file, checks it, computes the bucket increments and caps, and lists the register writes that set up the core. It knows nothing of the model's internals, so the testbench uses it to configure the RTL over the register path. The traffic generator (`traffic.h`) turns the traffic lines of a case into frames with arrival times and is shared in the same way.

## Building and running

The Makefile writes everything to `BUILD` (default `../build/model`).

| Target | Effect |
|---|---|
| `all` | builds `libshaper_model.a`, the `conformance` tool and `model_test` |
| `test-short` | runs `model_test`, every case of `tests/cases/conformance` in its short length, and the three fault runs described below; about 5 s with `JOBS=2` |
| `test-full` | the same with the full lengths, and the cases of `tests/cases/conformance/full` |

`JOBS` sets the number of cases run in parallel, and all cores are used when it is not given. A case in `full` runs only in the full set, because one window of its committed check is longer than a short run.

`conformance [--short] [--wrong-cap] [--wrong-class-cap] [--unchecked] [--expect-burst-violation] [--expect-ceiling-violation] [--expect-rate-miss] [--verbose] [--jobs=N] case...` runs the named cases in parallel and exits nonzero if any fails. The fault options plant a known fault, and the matching `--expect` option inverts the verdict so that a run passes only when its check fails.

| Fault run | Case | Check that must fail |
|---|---|---|
| `--wrong-cap`, every queue cap programmed as the burst itself | `sweep_100m` | burst bound of the queue, wrong by one increment plus the outstanding-cell reserve |
| `--wrong-class-cap`, every class cap programmed as the burst itself | `all_queues` | class ceiling, wrong by one increment |
| `--unchecked`, the case run although the validator refuses it | `committed_reject_wait` | committed rate of class 0, whose cap loses its refills while class 7 spends its committed burst |

## Readings of the specification

The model takes the following readings where the specification leaves a choice.

Scheduler:

- `tx_ready` in `S(m)` is the value sampled in cycle `k - 1`.
- Refills run from slot 0 whatever the state of the port. Class, committed and port buckets change at `k` (host write), `k + 1` (RA), `k + 2` (RB) and `k + 3` (debit). Register reads can see every step of the class and port buckets, and a table read of a committed bucket, taken in cycle `k`, sees it in `S(m)`.
- The calendar pointer starts at entry 0 in slot 0 and moves by two entries per slot, modulo 1,280 with the default table and modulo `CAL_LENGTH` otherwise. It restarts at 0 if it lies beyond a shortened table. The calendar RAM holds 2,047 (no refill) after reset. The entries of slot `m` are taken with `CAL_CONTROL` and `CAL_LENGTH` as they are in `S(m)`, so writes to them act from slot `m + 1`.
- A commit is accepted when the queue's cell count after the dequeue of the same slot, plus the frame's cells, is at most the queue's limit. The commit FIFO holds four records and is never full, because each segmenter waits for its response.
- The trace bit `first` comes from one flag per queue that marks a head cell as the first of its frame. It is set when a commit enters an empty queue and otherwise copied from the `last` bit of the cell just dequeued. `descriptor_t` has no such bit.
- The stall counter runs in cycles in which the port is neither halted nor resynchronizing, the credit is zero or below, no cell is outstanding, and no message changes `R` or `F`.
- While `tx_flush` is high no word moves, a staged cell that has sent a word is dropped, the outstanding count is the number of picks not yet started, and a `cell_sent` takes a started cell off the unsent count without lowering the outstanding count. In the first cycle after `tx_flush` falls `CELLS_LOST` grows by the started cells still unsent, and a `cell_sent` that finds no unsent cell is ignored.

Segmenters and buffer:

- The class, destination and fabric port are taken from the registers in the cycle in which the second word is read. A frame that ends in its first word is treated as untagged.
- A commit response in cycle `k + 5` frees the segmenter to write its next last cell from `k + 6`. A last cell also waits while the segmenter's release list was not empty at the start of the cycle.
- Released cells leave in chain order and chains in the order in which they were dropped. The model does not limit a segmenter to two chain lists, because a frame can be dropped while another waits for its response and a third is assembled.
- In a cycle with `in_flush` high the word offered is ignored.
- The word that would start a 25th cell is discarded with the rest of its frame.
- `ECC_INJECT` bit 0 selects a double error. A double error counts as one uncorrectable word.
- `FREE_CELLS` does not count the index that each segmenter holds ready, so an idle core reads 2,044.

Committed buckets:

- The committed check needs the class backlogged, so its offered rate must be at least 2% above its committed rate. It checks the guarantee, which is a floor, so the class must get at least 99% of its committed rate and may get more from the excess tier. A case that expects no excess service for the class adds a `check class` line.
- The windows of the committed check are consecutive windows of exactly `200 B_c / r_c` from the end of the warm-up, and every whole window is checked. A run shorter than one window fails the check.
- No class may exceed its class bucket. The check takes the picks from the trace records, because a class cap keeps no room for the picked cells that wait for the link, so the bound `B + r t` holds at the pick and not at link departure.
- The longest wait `W_c` uses the configured committed rates of the higher classes with their programmed increments and caps. `R_p` is the rate that the port bucket's increments program, which can lie below its configured rate, because that is what the port passes. `G_p` and `G_c` take the largest gap between the bucket's slots in the table in use, and each higher class counts its cells in its own least payload per cell.
- When a denominator of `W_c` is zero or less, or the class or port bucket has no slot or no increment, the wait of class `c` has no bound, and the library refuses the committed bucket of class `c`. The rules on the sums of the committed rates leave a denominator of zero or less only when the port is programmed below its configured rate by more than the committed rate of class `c`. For example, a port of 1,001 Mb/s with 128 slots is programmed at 1,000 Mb/s, which leaves no bound for class 0 at 1 Mb/s below class 7 at 1,000 Mb/s.
- The library has no separate minimum committed burst. Every class waits at least `G_c` plus the longer of `G_p` and `(3 + 63 / L_c) / C`, so the cap rule always asks for more than `2 I_c + 64` bytes, or `3 I_c + 64` with uneven slots.
- A table command that writes a committed bucket excludes no queue from the pick of its slot.

Register bus:

- A read returns the value held in the cycle of the request.
- The reset-control addresses 0x01xx are not in the core and are answered with an error in cycle `t + 1`.
- Read-write registers keep only their fields, and the other bits read as zero.
- A bucket read fills `TABLE_DATA0` to `TABLE_DATA2` in the write layout, a descriptor read fills head, tail and the third word of the interface table, and a calendar read fills `TABLE_DATA0` only.

## Configuration library

A case file holds one setting per line, and `#` starts a comment. Rates are in Mb/s with at most three decimals, and bursts are in bytes. A class, destination, ingress or fabric port can be a number, a range such as `0-7`, or `all` where the table allows it.

| Line | Meaning |
|---|---|
| `port <p> enable` | enables the port last, after all other writes |
| `port <p> credit_depth <n> resync_wait <n> stall_timeout <n>` | any of the three scheduler settings |
| `port <p> rate <r> burst <b>` | port bucket |
| `class <p> <c> rate <r> burst <b>` | class buckets |
| `committed <p> <c> rate <r> burst <b> [frames <smallest> <largest>] [full]` | committed buckets; `frames` gives the class's frame sizes for its least payload per cell (64 to 1,522 bytes unless given), and `full` starts the bucket with tokens at its cap |
| `queue <p> <c>:<d> rate <r> burst <b> [limit <cells>]` | queue buckets, limit 2,047 unless given |
| `calendar <p> default` | computed default table (the reset state) |
| `calendar <p> length <n> [base default]` | explicit table of `n` empty entries, or entries from the default pattern |
| `slot <p> port\|class <c>\|committed <c>\|queue <c>:<d> at <s>...` or `from <s> step <n>` | calendar entries of one bucket. An entry can be named by one slot line only, and a second is refused. |
| `pcp <pcp> class <c>`, `untagged <i> class <c> dest <d>`, `dest <d> port <f>` | classifier maps |
| `pair_limit <i> <f> <cells>` | admission limits, written only where given, so the others keep their reset value of 127 |
| `traffic <i> [load <percent>] sizes <size>[*<weight>],... flows <c>:<d>,... [burst <frames> period <cycles> [short_period <cycles>]] [start <cycles>]` | one traffic source per ingress port |
| `far_end <p> [free_rate <cells/s>] [epoch <n>]` | far end that frees at a rate instead of at once |
| `run <cycles> [short <cycles>] [warmup <cycles>]` | lengths of the full and short runs |
| `check queue <p> <c>:<d> rate <r>`, `check class <p> <c> rate <r>`, `check port <p> rate <r>` | expected rate where another bucket binds |
| `check link <p> cells <per second>`, `check delivered all` | link cell rate, and no frame lost |
| `check committed <p> <c>` | the class gets at least 99% of its committed rate in every window of `200 B_c / r_c` |
| `expect reject` | the validator must refuse the case |

Frames are tagged with the priority that maps to the flow's class and a VLAN ID equal to the destination. Sizes are drawn at random by weight, and flows are taken in turn.

With a table of `L` entries, one entry is visited every 2 cycles, so a round lasts `40 L` ns. A bucket with `n` slots gets an increment of `floor(rate x 40 L ns / n)` in sixteenths of a byte, rounded down so that the programmed rate never exceeds the configured one. At 1 Mb/s with one slot in 1,280 entries this is 102/16 bytes, which is 0.39% below the configured rate. The cap is computed as the specification's section on the burst bound states and is rounded down to whole bytes.

The validator refuses a configuration when any of these fail:

| Rule | Limit |
|---|---|
| rate of every bucket | 1 Mb/s to 1,616 Mb/s, the payload rate of a link that carries full cells |
| calendar gaps of one bucket | equal, or differing by one entry |
| burst of a bucket with equal gaps, and of every class and port bucket | at least `2 I + 256` bytes |
| burst of a queue bucket with gaps that differ by one | at least `3 I + 256` bytes, so that the cap `B - 2 I - 192` still holds one increment above a cell |
| increment | 1 to 2^18 - 1 sixteenths of a byte |
| cap | below 2^17 bytes |
| every queue | has a slot, a class bucket and a port bucket |
| every traffic flow | reaches an enabled port and a configured queue through a mapped priority |
| committed rate of a class | at most its class rate |
| committed rates of a port | each divided by its class's least payload per cell, at most 60 million / 19 (3,157,894.7) cells/s, and in bytes at most the port rate |
| committed cap | at least `r_c W_c + I_c + 64` bytes, with `W_c` derived from class 7 downward |

A committed bucket needs an explicit calendar, a class bucket and a port bucket. Its cap is `B - I`, or `B - 2 I` when its slots are not evenly spaced. A committed cap that is too small is refused with the least burst that would pass, so a case can take that figure. The committed buckets are written through the bucket table at entries 1,040 to 1,047 (`TABLE_ADDRESS`, `TABLE_DATA0` to `TABLE_DATA2`, `TABLE_COMMAND` 2), with tokens 0, or the cap when `full` is given. `compute()` returns each committed bucket's increment, cap, least payload, the refill times `G_c` and `G_p`, the port's bound on the wait in bytes and the link's in cells, the longest wait, the cap that the wait needs and the least burst in `CommittedSetting`. The refusal gives the wait and both bounds.

## Conformance bench

The bench runs the model with its own abstract ports, in time units of 1/3 ns so that every rate below is exact. It configures the core from cycle 1,024, because the schedulers refuse requests while they initialize. The ports, the register requests and the far ends are in `bench.h` and are built into `libshaper_model.a`, so the host's trace tests run the model behind the same ports. The checks below are those of `conformance.cpp`.

| Port | Model |
|---|---|
| ingress | 1 Gb/s, one byte per 8 ns, with 8 bytes of preamble and 12 of gap per frame; a word enters a 512-word FIFO 2 cycles after its last byte arrives |
| transmit | `tx_ready` always high; a cell can start on the link 3 cycles after its ninth word |
| link | a cell occupies 19 symbol times of 50/3 ns, back to back; `cell_sent` is asserted one cycle after the cycle in which the last symbol leaves |
| far end | depth `CREDIT_DEPTH`, frees at once unless a free rate is given, counts sequence gaps as the specification states, and sends a message every 1,400/3 ns that reaches the core 2 cycles after it ends |
| clock ticks | `credit_tick` toggles every 16 cycles of 75 MHz and `rx_tick` every 16 cycles of 125 MHz |

A queue has backlog when its offered rate, computed from the traffic lines, is at least 2% above its expected rate. Its achieved rate is measured at link departure after the warm-up, over the cells that follow the first one, and must lie within 1% of the configured rate or of the rate given by a `check` line. The estimate can be high by at most one cluster of cells released by one refill, divided by the window, so every case runs long enough for that to stay below 0.3%.

For every configured queue the bench takes the departure time of each cell (its last symbol) and the cell's payload bytes, and finds the largest value over all windows of bytes sent minus the burst minus the configured rate times the window length. It must not be above zero. The same bound is checked for every configured class bucket over the picks of the class, timed by the cycle `k` of their trace records. The bench also checks that every frame arrives whole, in order per ingress port and queue, with a correct header CRC, and that every trace record matches the next cell on its link. No far-end gap or overflow, ECC count, lost trace record, lost cell, halt, cut frame or error frame is allowed, and every port resynchronizes exactly once.

| Column | Meaning |
|---|---|
| `frames`, `delivered`, `dropped` | frames offered, frames that left whole, frames refused by admission or the queue limit |
| `rates`, `worst rate` | rate checks made, committed checks included, and the largest deviation |
| `bursts`, `worst excess` | queues checked against the burst bound and the largest window excess (negative is margin) |
| `ceilings`, `worst excess` | classes checked against their class bucket at the pick and the largest window excess |

For a port with committed buckets the report lists every queue's rate and window excess, every class's ceiling excess, and for every committed class its wait, cap, least burst and the lowest and highest rate over its windows, also when no check names the class.
