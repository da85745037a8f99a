# Conformance of the committed-rate class bucket, full run

The committed buckets were added to the bit-exact model and its configuration library, and the full conformance run was repeated with the committed cases. It was run from the repository root at commit e3c9afc with

```
make conformance-full BUILD=build JOBS=2
```

and took 71 s of wall time on two cores (108 s of processor time). The directed model checks passed, every case passed or was refused as expected, and each of the three fault runs failed its check as it must. The exit status was zero.

## Rerun with the corrected committed wait

The longest committed wait `W_c` of the specification's section on the committed rate now adds the class bucket's refill time to the longer of the port's bound in bytes and the link's bound in cells. The configuration library was changed to match, and the committed cases were rerun at commit 2583ce9 with

```
make conformance BUILD=build JOBS=4
make conformance-full BUILD=build JOBS=4
```

Both exited with status zero. The full run took 33 s of wall time (69 s of processor time). Every larger wait raises the least bursts, so four committed cases were changed. `committed_link_fill` takes the new least bursts, 3,606, 1,237, 643, 405, 286, 218, 175 and 147 bytes for classes 0 to 7, and its short run grows from 1,300,000 to 3,000,000 cycles, because one window of class 0 is now 56.29 ms. `committed_queues` (class 4 at 400 bytes, class 1 at 300) and `committed_uneven` (512 bytes) were refused by the new rule and take their least bursts, 483 and 314 bytes, and 642 bytes. `full/committed_wait` takes the new least burst of 62,103 bytes and runs 31,100,000 cycles for its window of 621.03 ms. `committed_low_class` keeps 512 bytes against a least burst of 511. `committed_reject_wait` is refused as before, now with a wait of 2,999.5 us, a needed cap of 61,078.6 bytes and a least burst of 62,103 bytes. The port's wait in bytes uses its programmed rate of 201.875 MB/s.

| Case | Committed checks | Lowest window | Rate checks | Worst rate | Worst burst excess | Worst class ceiling excess | Result |
|---|---|---|---|---|---|---|---|
| `committed_low_class` | 1 | +0.000% (38 windows of 2.56 ms) | 5 | +0.049% | -29,936.0 B | -8,080.2 B | pass |
| `committed_uneven` | 1 | -0.112% (31 windows of 3.21 ms) | 3 | -0.112% | -29,935.9 B | -8,080.2 B | pass |
| `committed_link_fill` | 8 | -0.115% (class 5, 76 windows of 3.40 ms) | 31 | +0.419% | -8,094.7 B | -8,112.5 B | pass |
| `committed_queues` | 2 | -0.025% (class 1, 19 windows of 5.02 ms, and class 4, 38 windows of 2.58 ms) | 15 | +0.049% | -4,023.4 B | -3,898.0 B | pass |
| `full/committed_wait` | 1 | -0.012% (one window of 621.03 ms) | 1 | -0.012% | -99,935.8 B | -79,690.9 B | pass |
| `committed_reject_wait` | | | | | | | rejected as expected |
| `committed_reject_cells` | | | | | | | rejected as expected |

The cases without committed buckets gave the figures of the table of earlier cases below, and the three fault runs failed their checks with the figures given below. The sections that follow give the run at e3c9afc, before the change of the cap rule.

## Unchanged behaviour

The committed buckets reset to zero and the default table has no committed entry, so a configuration without committed buckets must decide exactly as before. Every output of every cycle (ingress ready, transmit words, register answers, trace records and PAUSE requests) was folded into one hash per case, in a copy of the bench built outside the repository, before and after the change. The hashes of all 13 earlier cases agree in both the short and the full lengths with those of the parent commit 6ce8f8b. Their figures in the table below are therefore those of 6ce8f8b, and the class ceiling column is the only addition.

## Committed cases before the change of the cap rule

| Case | Configuration |
|---|---|
| `committed_low_class` | class 7 without a committed bucket, two queues fed from two ingress ports with 64-byte frames; class 1 commits 320 Mb/s with 16 slots per round and a burst of 512 bytes |
| `committed_link_fill` | all eight classes commit in 65-byte frames, seven at 102.5 Mb/s and class 7 at 103.125 Mb/s, with 64 slots per round each and the least bursts that the library derives (100 to 1,624 bytes); two queues per class |
| `committed_uneven` | as `committed_low_class` in a table of 1,281 entries, so the committed slots of class 1 have gaps of 80 and 81 entries and its cap is `B - 2 I` (255 bytes) |
| `committed_queues` | port at 1,600 Mb/s; class 4 commits its class rate of 300 Mb/s to four 100 Mb/s queues, class 1 commits 100 Mb/s to two 100 Mb/s queues, and class 7 takes the rest with four 400 Mb/s queues |
| `committed_reject_wait` | the example of the specification's section on the committed rate: class 7 at 180 MB/s with a burst of 65,536 bytes and a full bucket, class 0 at 20 MB/s with a burst of 2,112 bytes; must be refused |
| `full/committed_wait` | the same with the least burst that the refusal gives for class 0, 61,691 bytes; the one committed window is 617 ms, so the case runs 31,000,000 cycles and only in the full set |
| `committed_reject_cells` | class 2 at 80 MB/s in 1,518-byte frames and class 1 at 80 MB/s in 65-byte frames; must be refused |

The link-fill case needs 3,156,250 cells/s against the link's 3,157,894.7 (99.948%). With 64 slots per round its increments of 164 and 165 sixteenths of a byte are exact, and the next step of class 7 (0.625 Mb/s) would pass the link. A fill closer to the link is accepted by the validator, but the increments then round down and the cells that they leave go to the excess tier.

| Case | Committed checks | Lowest window | Rate checks | Worst rate | Worst burst excess | Worst class ceiling excess | Result |
|---|---|---|---|---|---|---|---|
| `committed_low_class` | 1 | +0.000% (38 windows of 2.56 ms) | 5 | +0.049% | -29,936.0 B | -8,080.2 B | pass |
| `committed_uneven` | 1 | -0.125% (38 windows of 2.56 ms) | 3 | -0.125% | -29,935.9 B | -8,080.2 B | pass |
| `committed_link_fill` | 8 | -0.311% (class 5, 139 windows of 1.86 ms) | 31 | +0.459% | -8,094.7 B | -8,112.5 B | pass |
| `committed_queues` | 2 | -0.080% (class 4, 46 windows of 2.13 ms) | 15 | -0.080% | -4,023.4 B | -3,898.0 B | pass |
| `full/committed_wait` | 1 | -0.008% (one window of 617 ms) | 1 | -0.008% | -99,935.8 B | -79,690.9 B | pass |
| `committed_reject_wait` | | | | | | | rejected as expected |
| `committed_reject_cells` | | | | | | | rejected as expected |

Some lines of the report:

```
class 0/0 committed 160.000 Mb/s: wait 2978.9 us, cap 60667 bytes, least burst 61691 bytes, burst 61691 bytes
class 0/0 committed 160.000 Mb/s: 1 windows of 616.91 ms, from 159.987 to 159.987 Mb/s (lowest -0.008%)
class 0/7 committed 103.125 Mb/s: 167 windows of 1.55 ms, from 102.898 to 104.228 Mb/s (lowest -0.220%)
queue 0/7:0: 51.799 Mb/s against 51.562 Mb/s (+0.459%)
rejected: port 0 committed 0: cap 1088 bytes is below r W + I + 64 = 60666.182 bytes for its longest wait of 2978.909 us behind the higher classes; the least burst that passes is 61691 bytes
rejected: port 0: committed rates need 3726361 cells/s in their least payload per cell, above the 3157895 cells/s of the link
```

The wait of class 0 is 65,536 bytes over 22.0 MB/s, because the port bucket of 1,616 Mb/s (202.0 MB/s) is below the link's 202.1 MB/s of 64-byte cells. The specification's example uses 202.1 MB/s and gives 60,398 bytes. Class 7 of the link-fill case takes the 0.05% of the link that the committed rates leave, which puts its two queues 0.46% above their committed share.

## Earlier cases

| Case | Worst rate | Worst burst excess | Worst class ceiling excess | Result |
|---|---|---|---|---|
| `all_queues` | -0.387% | -1,936.0 B | -30.0 B | pass |
| `caps_bind` | -0.002% | -2,966.4 B | -623.0 B | pass |
| `frames_1518`, `frames_64`, `frames_65`, `frames_mix` | | -13,191.5 B at worst | -8,032.3 B at worst | pass |
| `full_link` | -0.051% | -5,345.3 B | -23,295.2 B | pass |
| `rate_highest` | -0.069% | -23,912.5 B | -23,862.4 B | pass |
| `rate_lowest` | -0.385% | -236.0 B | -8,128.0 B | pass |
| `sweep_100m` | | -292.8 B | -3,968.6 B | pass |
| `sweep_uneven` | | -612.8 B | -3,968.6 B | pass |
| `reject_clustered`, `reject_uneven` | | | | rejected as expected |

## Fault runs

| Fault | Case | Figure | Result |
|---|---|---|---|
| every queue cap at the burst | `sweep_100m` | burst excess +219.2 B | burst check fails, as expected |
| every class cap at the burst | `all_queues` | class ceiling excess +58.0 B | ceiling check fails, as expected |
| the refused committed cap of class 0, run without the validator | `committed_reject_wait` | class 0 at 143.345 Mb/s in its first window of 21.1 ms (-10.4%) | committed check fails, as expected |

## Failures on the way

The first link-fill case gave each class one queue and left admission to the pair limits of 127 cells. Its classes swung by up to 22% between windows of a few milliseconds. The pair limits are shared by all queues of an ingress port, so a queue ran empty at times, and a class without an eligible queue cannot use its committed tokens, which its small cap then loses. With queue limits of 100 cells and pair limits of 511 every queue stays backlogged, and the same configuration passes with one queue per class as well as with two.

The first low-class case gave class 7 one queue. A queue is not eligible in the slot after its own pick, so class 7 could not take two picks in a row, class 1 took the other in the excess tier and reached 380 Mb/s in some windows against its committed 320. The short run had passed. Class 7 now has two queues. The C1 cases likewise give class 7 two queues and three ingress ports, because one queue and two ports (190.5 MB/s of 64-byte frames) leave class 0 about 11.6 MB/s during the committed burst and never start the wait that the case is about.

The committed check was first two-sided. Class 7 of the link-fill case gets the cells that the committed rates leave and read +1.07% in one window of 1.55 ms, although the guarantee is only a floor. The check now asks for at least 99% of the committed rate in every window, and the cases that expect no excess service for a class add a `check class` line for it.

## Not checked

Only fabric port 0 has committed buckets in these cases. No case writes a committed bucket while traffic runs or resets the core after committed writes. The model tests cover the host write, two refills and the debit of one committed bucket in one slot, the table errors, the reset values, the trace bit and the counter, but nothing here has been compared with the RTL. The 1% tolerance of the committed check rests on windows of `200 B_c / r_c`, which for `full/committed_wait` gives a single window.
