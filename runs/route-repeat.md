# Routing repeatability of the full image

Two routes of one placed design of the full image did not repeat in release
1.0: seed 5 reached 50.86 and 54.24 MHz on the core clock from the same
`placed.json` (runs/release-1.0.md). This record finds what the route depends
on, makes the sign-off route repeat and gives the runs behind both. Every run
was made on 2026-12-21 on the shared machine of the release run, with the RTL
of release 1.0 (the worktree at 954da3b), Yosys 0.69, nextpnr-ecp5 0.11.1,
glibc 2.41 and the Makefile's `ROUTE_SETTINGS`, while other place-and-route
runs and testbench builds used most of the other cores.

## Result

A route of one placed design depends on the names of the files and folders
that nextpnr is given, and on nothing that the runs below varied besides
them: not on the thread count, the pinning to one CPU or the load. With the
same names it repeats byte for byte. The cause is heap memory whose content
the routing run has not set when it reads it. With that memory filled by
glibc with a fixed byte (`MALLOC_PERTURB_`), the same placed design routes
very differently from the first router2 iteration on, and with every
allocation cleared it routes alike under any names. What the routing run
allocated before, which follows the names that it is given, decides what
those reads return, so a change of folder changed the route.

`scripts/pnr.sh` now runs the routing inside the seed's folder, with copies
of the constraint file and the three routing scripts under fixed names and
with an empty environment, so every route of one placed design sees the same
names wherever the build folder lies. `make repeat` routes the committed
seed's placed design a second time in a folder of its own and compares the
two configurations, and `make release` runs it after `make seeds`.

## Commands

```
make synth BUILD=build                                   # 4 min 50 s
scripts/pnr.sh build/impl 5                              # pnr.sh of 954da3b, ROUTE_SETTINGS of the Makefile
nextpnr-ecp5 ... --threads 1 --no-route --write DIR/placed.json     # placement alone, pnr.sh's first run
nextpnr-ecp5 ... --threads N --json DIR/route_in.json --no-pack --no-place ...   # pnr.sh's second run
ROUTE_ONLY=1 scripts/pnr.sh DIR 5                        # the new second run on a copied placed.json and place.log
make repeat BUILD=build                                  # place and route, then the second route and the comparison
make repeat BUILD=build SEED=1
make seeds BUILD=build SEEDS=1;  make seeds BUILD=build SEEDS="2 3"
make ci-pack BUILD=...;  make hold-demo BUILD=...
env MALLOC_PERTURB_=N GLIBC_TUNABLES=glibc.malloc.tcache_count=0 nextpnr-ecp5 ...   # the second run, memory filled
valgrind --tool=memcheck --track-origins=yes nextpnr-ecp5 ...                      # the second run of make hold-demo
```

The routing runs outside `pnr.sh` used its second run's options and scripts,
with absolute file names, on copies of the release run's `placed.json` and
`place.log` of seed 5.

## Netlist and placement

The netlist of `make synth` is byte for byte the release run's
(`fpga_top.json`, SHA-256 `43e8d2b5842e310d...`), and so is that of a new
clone of a10cedc. Placed on 4 threads by `pnr.sh` four times (with the
`pnr.sh` of 954da3b, with the new one before its commit, and with that of
a10cedc in this worktree and in the new clone), the placed design is byte
for byte the release run's each time. Placed on 1 thread, it
differs only in the setting `threads` that nextpnr stores in it (2 bytes),
and its log only in the time line, so the placement does not depend on the
thread count.

| Placement of seed 5 | Threads | Placement time (nextpnr) | Run |
|---|---|---|---|
| `pnr.sh`, first run | 4 | 319.42 s | about 9 min 20 s |
| `make repeat`, first run | 4 | 303.96 s | about 10 min 40 s |
| placement alone | 1 | 332.66 s | 11 min 47 s |

## Routes of one placed design

Every route below started from the same placed design of seed 5. "Wires"
is the wire count of router2's first iteration, where every pair of routes
that differs already differs. Configurations A, B and C are three distinct
`fpga_top.config` files.

| Route | Folder and names | Wires, iteration 1 | Iterations | Router2 | Core MHz | Configuration |
|---|---|---|---|---|---|---|
| release, `make seeds` | `build/impl/seed5` of the release clone | 1,040,429 | 44 | 333.01 s | 50.86 | own |
| release, repeat | `build/release/repeat/impl/seed5` | 1,040,492 | 61 | 361.84 s | 54.24 | own |
| `pnr.sh` of 954da3b | `build/impl/seed5` of this worktree | 1,040,391 | 46 | 304.51 s | 53.15 | own |
| `--threads 1`, twice side by side | `exp/t1a`, `exp/t1b` | 1,039,874 | 52 | 334.73 s, 339.25 s | 50.59 | A |
| `--threads 4` | `exp/t4a` | 1,039,874 | 52 | 343.86 s | 50.59 | A |
| `--threads 4`, pinned to one CPU (`taskset`) | `exp/pin1` | 1,039,874 | 52 | 517.00 s | 50.59 | A |
| placed on 1 thread, `--threads 1` | `exp/p1r` | 1,039,874 | 52 | 371.00 s | 50.59 | A |
| one more variable of 1,000 characters in the environment | `exp/envpad` | 1,039,874 | stopped after 5, all equal to A | | | |
| a longer output folder | `exp/a_much_longer_...` | 1,039,944 | stopped after 16 | | | |
| `MALLOC_PERTURB_=165` | `exp/perturb165` | 1,109,012 | stopped after 3 | | | |
| new `pnr.sh`, `ROUTE_ONLY=1` | `exp/ra/seed5` | 1,040,541 | 59 | 358.91 s | 53.87 | B |
| the same, folder name 53 characters longer | `exp/rb_.../seed5` | 1,040,541 | 59 | 412.62 s | 53.87 | B |
| the same, from a second clone as working folder | `exp/rc/seed5` | 1,040,541 | 59 | 404.38 s | 53.87 | B |
| `make repeat`, first route | `build/impl/seed5` | 1,040,541 | 59 | 260.53 s | 53.87 | B |
| `make repeat`, second route | `build/repeat/seed5` | 1,040,541 | 59 | 226.34 s | 53.87 | B |
| `make repeat` at a10cedc, both routes | `build/impl/seed5`, `build/repeat/seed5` | 1,040,541 | 59 | 263.38 s, 240.59 s | 53.87 | B |
| `make repeat` in a new clone of a10cedc, both routes | `exp/final-build/impl/seed5`, `exp/final-build/repeat/seed5` | 1,040,541 | 59 | 250.52 s, 251.35 s | 53.87 | B |
| allocations cleared, twice with folder names of different length | `exp/z1`, `exp/z2_...` | 1,034,697 | 41 | 280.14 s, 284.13 s | 49.24 (misses 50) | C |

The `exp` folders lie in `build/`. A routing run took 5 to 7 minutes of
wall time beside two others, 9 min 23 s pinned to one CPU. `make repeat`
took 20 min 10 s in all before the commit, 16 min 21 s at a10cedc, and
20 min 44 s in the new clone, with synthesis. Runs A used 2.5 GB of memory at most. "Allocations
cleared" ran nextpnr as `env MALLOC_PERTURB_=255
GLIBC_TUNABLES=glibc.malloc.tcache_count=0 nextpnr-ecp5 ...`, with which
glibc fills every block that it hands out with zeros.

`make repeat` in the new clone of a10cedc printed (the folder shortened to
`.../final-build`):

```
.../final-build/impl/seed5: core 53.87 MHz against 50.00 MHz
.../final-build/repeat/seed5: core 53.87 MHz against 50.00 MHz
core spread over the two routes: 0.00 MHz
PASS: both routes wrote the same configuration (30822505 bytes)
```

All nine routes B wrote the same configuration, and the `report.json` and
`io_delays.txt` files of the first two are equal as well.

Valgrind's memcheck (3.24.0, `--track-origins=yes`) ran the routing run of
`make hold-demo`'s small placed design, with its options and
`route_clocks.py`, and reported
822 errors from 12 contexts, each a conditional jump on an uninitialised
value whose origin is one heap allocation (`operator new`). The nextpnr
binary holds no symbols, so the functions were not named.

## Threads in the router

nextpnr's `--threads` sets the threads of the placer. In the router2 source
read (YosysHQ/nextpnr, `common/route/router2.cc`), the router takes no thread
count: each iteration routes the nets inside each quarter of the die on four
threads, the nets of each half on two threads twice, then the rest on one
thread, with a random generator of its own per thread seeded in a fixed order.
The routes A above agree on 1 and 4 threads and pinned to one CPU, so the
router's threads are not the cause. The source read is not the 0.11.1 release
itself, whose log lines show the same loop.

## The check on a bad input

`scripts/route_repeat.py` passes only when both runs finished with status 0,
both wrote a configuration, both logs give the core clock and the two
configurations are equal. With the configuration of the second route above
copied and one routing arc (line 10) deleted, it fails:

```
build/impl/seed5: core 53.87 MHz against 50.00 MHz
build/exp/doctored/seed5: core 53.87 MHz against 50.00 MHz
core spread over the two routes: 0.00 MHz
FAIL: the configurations differ from byte 207 on
```

and exits with 1, which fails `make repeat` and the release's repeat step.
`python3 scripts/route_repeat.py --self-test` also feeds it a changed byte, a
longer configuration, a missing configuration, a failed run, a log without
the core clock and equal configurations with different core figures, and
each of those fails. `make hold-demo` still fails the hold violation through
the new `pnr.sh`.

## Margin

The six distinct routes of seed 5's placed design in this record, and the
route of attempt 27 (53.82 MHz, runs/release-1.0.md), reached 49.24 to 54.24
MHz on the core, and which of them the flow gets is set by the memory that
nextpnr reads unwritten, not by the design. The route that the fixed names
give (53.87 MHz, routes B) is one of them. With the allocations cleared, the
same placed design misses the core target (49.24 MHz), so the committed
seed's pass in release 1.0 and here rests on that memory.

## Other runs of the new `pnr.sh`

`make repeat BUILD=build SEED=1` routed the placed design of seed 1 a second
time, and both routes wrote the same configuration (core 56.10 MHz twice).
The four seeds of `make seeds`, placed and routed with the new `pnr.sh`,
met every clock, and the crossing check passed on all four. Core clock in
MHz, with release 1.0 for comparison:

| Seed | New `pnr.sh` | Router2 iterations | Release 1.0 |
|---|---|---|---|
| 1 | 56.10 | 62 | 56.26 |
| 2 | 52.68 | 43 | 53.99 |
| 3 | 53.71 | 54 | 52.28 |
| 5 (committed) | 53.87 | 59 | 50.86 |

`make seeds` took 693 s for seed 1 and 735 s for seeds 2 and 3 side by
side. `make ci-pack` on a copy of the netlist placed on 8 threads, routed without timing
weights in 28 iterations (190.33 s of router2) and packed the image in 610 s
in all, with the core at 45.77 MHz and the SDRAM clock at 99.69 MHz, which
its allowed failure passes on as before.

## Not checked

Which value nextpnr reads unwritten was not found: the router2 and timing
sources were read, not the 0.11.1 release, and memcheck ran on the small
hold design only, on a binary without symbols. Routes B were made on this
machine only. Another machine's glibc, Python or nextpnr build can lay out
memory differently and give another route under the same names, and so can
another core count, which was not tried. A change in the constraint file or
in one of the three routing scripts changes what the routing run allocates
and can change the route, as any change of its inputs does. No release run
was made with the new `release.sh`; its repeat step was run as `make repeat`
alone.
