# CI time

CI in a fresh clone took 35 min 12 s at 6c99768, 24 minutes of it the pack
step (`make ci-pack`), which placed and routed the full image with the
sign-off settings only after the testbench and the planted bugs had finished.
`scripts/run_ci_tests.sh` now starts synthesis first and the pack step as
soon as synthesis ends, both in the background, and runs every other step
meanwhile with the testbench builds on 6 jobs. Its last line gives the total
time, and each background step its own.

## First run, placement and routing without timing weights

The first measurement placed without timing weights (`--no-tmdriv`) on 8
threads and routed without timing weights. `make test BUILD=...` ran once in
a new build folder of the working checkout (not a fresh clone), on the shared
machine with a load average of 18 to 30 on its 15 cores for most of the run.
It took 2,067 s (34 min 27 s), 12 passed and 0 failed. Placement took 9 min
49 s, and router2 took 738 s for 76 iterations against 487 s for 54
iterations with the sign-off settings on the same seed. Routing without
timing weights on a placement without them took more iterations, not fewer,
and `--parallel-refine` had no effect, because nextpnr uses it with the HeAP
placer only and the log shows the simulated-annealing refinement.

## Second run, timing-driven placement

The pack step now places as the sign-off does (static placer, timing weights)
and routes without timing weights, the pair that took the fewest router2
iterations in attempt 18 of the full-image record (31 against 48). The
`--parallel-refine` option is gone. `scripts/run_ci_tests.sh` ran once with
`BUILD` set to a new build folder of the working checkout on the RTL of
0655a94 with the changes of attempt 23, pinned to 4 of the machine's 15 cores with `taskset`, while other
place-and-route runs used most of the rest (load average 5 to 12).

| Step | First run | Second run |
|---|---|---|
| lint | 9 s | 4 s |
| docs | 1 s | 2 s |
| pins, pins-bad-input, timing-summary-bad-input | 1 s | 0 s |
| crossing-check-bad-input | 1 s | 1 s |
| io-budget-bad-input | | 0 s |
| hold-bad-input | 5 s | 5 s |
| conformance | 22 s | 12 s |
| testbench | 238 s | 282 s, failed |
| planted-bugs | 704 s | 262 s, failed |
| synthesis (background, from the start) | 652 s | 416 s |
| pack (background, after synthesis) | 1,415 s | 990 s |
| total | 2,067 s (34 min 27 s), 12 passed, 0 failed | 1,406 s (23 min 26 s), 11 passed, 2 failed |

Inside the pack step, placement took 10 min 43 s (the simulated-annealing
refinement 335 s of it) and the routing run 5 min 43 s, of which router2 took
293 s for 33 iterations:

```
Info:     iter=33 wires=1131033 overused=0 overuse=0 archfail=0
Info: Router2 time 293.41s
```

The routed image missed the core clock (48.29 MHz against 50), which the
pack step allows and `make seeds` does not. The foreground steps ended after
about 9.5 minutes, so the run was exactly as long as synthesis and the pack
step together, and it missed the twenty minutes by about 3.5 minutes. On
this run synthesis (7 minutes) and placement (11 minutes) alone take 18 of
them.

Two steps failed. The testbench's short set gave 53 passed and 3 failed
(`reset_word_cells` with 164 lane errors before realignment after a word
clock reset, `descriptor_bypass` on its bypass count, and `line_rate_fail`
with 6 good frames of ingress 0 never delivered). The planted-bug step first
runs each check on the unchanged design, and `make lint tb` failed there on
the same three cases, so no planted bug was tried. The pack step, synthesis
and every other step passed.

## Third run, a fresh clone

`.ci/run` ran once in a new clone of commit e27a6e5 with an empty build
folder and an empty `HOME`, on all 15 cores of the machine with nothing else
running. It took 20 min 38 s, and its last line was:

```
13 passed, 0 failed in 1231 s
```

| Step | Time |
|---|---|
| lint, docs, pins and the five bad-input checks | 14 s |
| conformance | 15 s |
| testbench short set (82 cases) | 263 s |
| planted-bugs | 777 s |
| synthesis (background, from the start) | 309 s |
| pack (background, after synthesis) | 922 s |

The foreground steps ended after about 18 minutes, and synthesis and the
pack step together, 1,231 s, set the total. A run on 4 cores or beside
other jobs takes longer, as the second run shows. An idle machine of another
kind was not tried.

## Fourth run, with the committed buckets

`.ci/run` ran once in a new clone of commit 60b7731 with an empty build
folder and an empty `HOME`, on the shared machine, whose load was not
recorded. It took 18 min 11 s,
and its last line was:

```
17 passed, 0 failed in 1090 s
```

| Step | Time |
|---|---|
| lint, docs, pins and the seven bad-input checks | 17 s |
| conformance | 14 s |
| testbench short set (87 cases) | 256 s |
| unit tests of the MDIO block and the PAUSE transmitter | 63 s |
| planted-bugs | 742 s |
| synthesis (background, from the start) | 232 s |
| pack (background, after synthesis; router2 converged in 33 iterations) | 700 s |
| scheduler growth against the specification's limits | 2 s |

The foreground steps (1,088 s) set the total this time, by a few seconds.

## Fifth run, release 1.1

`.ci/run` ran once more in a new clone of e0b3891, which holds the RTL of
release 1.1 and packs the committed seed 1, with an empty build folder and an
empty `HOME`, while nothing else ran on the machine. It took 17 min 9 s:

```
17 passed, 0 failed in 1029 s
```

| Step | Time |
|---|---|
| testbench short set (87 cases) | 239 s |
| unit tests of the MDIO block and the PAUSE transmitter | 61 s |
| planted-bugs | 706 s |
| synthesis (background, from the start) | 192 s |
| pack (background, after synthesis; router2 converged in 64 iterations) | 611 s |

## Sixth run, before release 1.2

`.ci/run` ran in a new clone of 597bea8 with an empty `HOME` while four place
and route runs and testbench runs shared the machine. It passed 22 of 22
steps in 23 min 4 s:

```
22 passed, 0 failed in 1384 s
```

The step times of that run were not kept.

## Seventh run, after release 1.2

`.ci/run` ran in a new clone of 39262b8 with an empty `HOME`, on another
machine of the same kind with slower cores (Intel Xeon at 2.00 GHz, 15 cores),
with nothing else running. It passed every step and took 41 min 36 s, twice
the twenty minutes that CI aims at:

```
22 passed, 0 failed in 2485 s
```

| Step | Time |
|---|---|
| testbench short set (94 cases) | 689 s |
| host software unit tests | 102 s |
| planted-bugs | 1,618 s |
| host session (background) | 306 s |
| MDIO, PAUSE and USB bridge unit tests (background) | 436 s |
| synthesis (background, from the start) | 424 s |
| pack (background, after synthesis) | 1,118 s |

The serial chain of the testbench, the host tests and the planted bugs
(2,409 s) set the total. The planted-bug step ran the unchanged design's
lint and short set and then each row in turn, every row through the whole
short set.

## Eighth run, release 1.3

After the seventh run the planted-bug step runs its rows and the unchanged
design's checks side by side, each in its own copy, and a planted row's
testbench stops at its first failing case. `.ci/run` ran in a new clone of
5c93a36 (the release 1.3 design at e634187 with that change) with an empty
`HOME`, on a machine with 15 AMD EPYC cores and nothing else running. It took
19 min 56 s:

```
24 passed, 0 failed in 1196 s
```

| Step | Time |
|---|---|
| lint, docs, register header, pins, reset check and the bad-input checks | 33 s |
| conformance | 18 s |
| testbench short set (97 cases) | 405 s |
| host software unit tests | 52 s |
| planted-bugs (3 of 3 caught) | 380 s |
| host session (background) | 189 s |
| MDIO, PAUSE and USB bridge unit tests (background) | 268 s |
| synthesis (background, from the start) | 270 s |
| pack (background, after synthesis; router2 converged in 80 iterations) | 923 s |
| scheduler growth against the specification's limits | 3 s |

Synthesis and pack (1,193 s) set the total. The seventh run's machine was not
available again, so the effect of the change there was not measured.

A second fresh clone, of 7bbc1dc, which adds only documents and run records
to 5c93a36, passed 24 of 24 steps in 20 min 1 s on the same machine
(`24 passed, 0 failed in 1201 s`).

## Ninth run, release 1.4

`.ci/run` ran in a new clone of ae87782 (the release 1.4 design at bc7078e
with the transmit cell check and `word_reset_staged_cell` in the short set)
with an empty `HOME`, on a machine with 15 AMD EPYC cores and nothing else
running. It took 14 min 28 s:

```
24 passed, 0 failed in 868 s
```

| Step | Time |
|---|---|
| lint, docs, register header, pins, reset check and the bad-input checks | 24 s |
| conformance | 12 s |
| testbench short set (99 cases) | 313 s |
| host software unit tests | 44 s |
| planted-bugs (3 of 3 caught) | 330 s |
| host session (background) | 166 s |
| MDIO, PAUSE and USB bridge unit tests (background) | 234 s |
| synthesis (background, from the start) | 190 s |
| pack (background, after synthesis; router2 converged in 51 iterations) | 676 s |
| scheduler growth against the specification's limits | 2 s |

Synthesis and pack (866 s) set the total. Against the eighth run, synthesis
took 80 s less and the pack's route 29 fewer iterations on the new netlist.
