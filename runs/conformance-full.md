# Conformance of the bit-exact model, full run

The full run drives the bit-exact model with every case in `tests/cases/conformance` at full length, and then repeats the 100 Mb/s sweep with a deliberately wrong queue cap. It was run from the repository root with

```
make -C model test-full
```

and took 51 s of wall time on 15 cores (123 s of processor time). The figures below are from the run at commit 50799ee, after the model was brought into cycle agreement with the RTL. The wrong-cap run exceeded the bound by 219.2 bytes, so the check fails as it must. The directed model checks passed first, and every case passed. The exit status was zero.

## Cases

Every case starts from reset, writes its configuration over the register port, and then offers traffic at 1 Gb/s per ingress port for the stated number of core cycles (one cycle is 20 ns). Unless stated, classes and ports run at 1,616 Mb/s and do not bind, and the default calendar of 1,280 entries is used.

| Case | Configuration |
|---|---|
| `sweep_100m` | one queue at 100 Mb/s with a burst of 1,522 bytes and 2 evenly spaced slots in 1,280 entries; bursts of 40 frames of 64 bytes every 15,361 cycles, so each burst starts one cycle later against the slot, over all 1,280 phases |
| `sweep_uneven` | as `sweep_100m` with 1,281 entries, so the queue's gaps are 640 and 641 entries and its cap keeps two increments in reserve |
| `reject_uneven` | the default table extended to 1,290 entries with an extra slot for the queue at entry 1,285; must be refused |
| `rate_lowest` | one queue at 1 Mb/s with one slot, offered 1.5 Mb/s |
| `rate_highest` | one queue at 1,616 Mb/s with one slot, fed with 1,472-byte frames (23 full cells) from two ingress ports |
| `full_link` | one queue at 1,616 Mb/s with four slots, fed with 64-byte frames from four ingress ports; the link must carry 3,157,895 cells/s |
| `all_queues` | all 1,024 queues of fabric port 0 at 1 Mb/s with a limit of one cell, fed with 64-byte frames from two ingress ports (1.49 Mb/s per queue) |
| `caps_bind` | fabric port 1 at 500 Mb/s, class 7 at 300 Mb/s and class 3 at 800 Mb/s, four queues of 200 Mb/s in each class, fed with 1,518-byte frames from two ingress ports; class 7 is held by its own bucket (75 Mb/s per queue) and class 3 by the port (50 Mb/s per queue) |
| `frames_64`, `frames_65`, `frames_1518` | four ingress ports at line rate, each to one queue of its own fabric port at 1,000 Mb/s; every frame must arrive |
| `frames_mix` | four ingress ports at line rate with sizes 64, 65, 576 and 1,518 in the ratio 7:2:4:1, over three classes and 16 destinations spread over all four fabric ports; every frame must arrive |

## Results

| Case | Cycles | Frames | Delivered | Dropped | Rate checks | Worst rate | Burst checks | Worst excess | Result |
|---|---|---|---|---|---|---|---|---|---|
| `all_queues` | 10,000,000 | 595,240 | 397,906 | 196,798 | 1,024 | -0.387% | 1,024 | -1,936.0 B | pass |
| `caps_bind` | 5,000,000 | 16,256 | 4,114 | 12,100 | 11 | +0.003% | 8 | -2,966.4 B | pass |
| `frames_1518` | 5,000,000 | 32,512 | 32,504 | 0 | 0 | | 4 | -27,510.3 B | pass |
| `frames_64` | 5,000,000 | 595,240 | 595,240 | 0 | 0 | | 4 | -27,518.8 B | pass |
| `frames_65` | 5,000,000 | 588,236 | 588,236 | 0 | 0 | | 4 | -29,936.0 B | pass |
| `frames_mix` | 5,000,000 | 149,164 | 149,157 | 0 | 0 | | 48 | -13,191.5 B | pass |
| `full_link` | 5,000,000 | 595,240 | 315,631 | 279,353 | 2 | -0.051% | 1 | -5,344.0 B | pass |
| `rate_highest` | 5,000,000 | 16,758 | 13,714 | 3,031 | 2 | -0.070% | 1 | -23,912.5 B | pass |
| `rate_lowest` | 10,000,000 | 5,953 | 389 | 5,500 | 1 | -0.385% | 1 | -236.0 B | pass |
| `reject_uneven` | | | | | | | | | rejected as expected |
| `sweep_100m` | 19,700,000 | 51,320 | 51,320 | 0 | 0 | | 1 | -292.8 B | pass |
| `sweep_uneven` | 19,700,000 | 51,280 | 51,275 | 0 | 0 | | 1 | -612.8 B | pass |

Frames that were offered but neither delivered nor dropped were still queued when the run ended. Drops in the overloaded cases are commits refused at the queue limit or cells refused at the pair limit, as those cases intend. The worst rate error is the largest deviation over the checked queues, classes, ports and links, and a negative excess is the margin left under the burst bound in the worst window.

Some lines of the verbose report:

```
queue 1/7:1: 75.001 Mb/s against 75.000 Mb/s (+0.001%)
queue 1/3:13: 50.002 Mb/s against 50.000 Mb/s (+0.003%)
class 1/7: 299.999 Mb/s against 300.000 Mb/s (-0.000%)
port 1: 500.001 Mb/s against 500.000 Mb/s (+0.000%)
link 0: 3156292 cells/s against 3157895 (-0.051%)
queue 0/0:0: 0.996 Mb/s against 1.000 Mb/s (-0.385%)
rejected: queue 0/0:0: calendar gaps from 5 to 1285 entries differ by more than one
```

The 0.39% shortfall at 1 Mb/s is the increment, which is rounded down to 102/16 bytes per visit so that the programmed rate never exceeds the configured one.

## Wrong bucket

The same sweep was run with every queue cap programmed as the burst itself instead of the burst minus one increment minus 192 bytes. The check catches it, and `test-full` passes only because that run fails the burst check.

| Queue cap of `sweep_100m` | Cap | Worst window excess | Result |
|---|---|---|---|
| burst minus increment minus 192 bytes | 1,010 B | -292.8 B | pass |
| the burst itself | 1,522 B | +219.2 B | burst check fails, as expected |

## Failures on the way

A first case with a 100 Mb/s queue measured over 4 ms read 101.1 Mb/s, 1.1% high. Each refill of 640 bytes leaves as a cluster of ten cells, and a window that starts and ends on departures counts one cluster more than its length pays for. The estimate is now bounded by one cluster over the window, and every case runs long enough to keep that below 0.3%.

`frames_mix` first failed with three frames still queued 200 µs before the end, because its queues ran at 100 Mb/s against an average offered load of 78 Mb/s with bursts of 1,518-byte frames. The queues now run at 400 Mb/s, so that the case tests line rate and not shaping.

## Not checked

The bench uses abstract ports with assumed latencies (2 cycles into the ingress FIFO, 3 cycles from the ninth transmit word to the link, 2 cycles for a credit message) and has `tx_ready` and `trace_ready` always high. No case covers error frames, frames cut by `in_flush` or a missing end, frames of 25 cells, `tx_flush`, a far-end restart with a new epoch, the stall timeout or a far end that frees slowly. The directed model checks cover register timing, ECC injection, trace loss, and one halt with its resume, but not these. Nothing here has been compared with the RTL.
