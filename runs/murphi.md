# Murphi runs of the credit protocol and the pick pipeline

Both models were run with Rumur v2025.02.02-1 (Debian package `rumur`) and cc 12.4.0 on the 15-core machine, which other jobs shared at a load of about 10. The whole set takes about 7 minutes, of which the pick run and `pick_mutation8` take 4 and compiling the 20 generated verifiers most of the rest.

```
apt-get install -y rumur
make -C murphi all
```

Each run generates C with `rumur --quiet --output build/murphi/NAME.c`, compiles it with `cc -std=c11 -O2 -mcx16 -lpthread` and runs it under `timeout 300`. The log of every run is `build/murphi/NAME.log`.

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| credit | 228,687 | 1,179,983 | 2 s | No error found, all 6 covers hit |
| credit_depth1 | 54,869 | 263,602 | 1 s | No error found, all 5 covers hit |
| pick | 3,462,812 | 8,293,054 | 78 to 103 s over three runs (16 s exploring) | No error found, all 12 covers hit |

Lines from the pick run:

```
	cover "commit to a queue emptied by the dequeue of its slot" hit 31104 times
	cover "ra, rb and debit on one bucket" hit 13632 times
	cover "commit refused at the depth limit" hit 25920 times
Status:
	No error found.
State Space Explored:
	3462812 states, 8293054 rules fired in 103s.
```

## Rules as written

Two rules of the specification fail in the models, and the committed models carry the decisions recorded in the protocol models reference.

| Rule | As written | As decided |
|---|---|---|
| value of S after a resynchronization | `credit_as_written` (5,326 states) fails: cell dropped as stale; message counts a cell that was never sent; more cells on their way than the credit depth. `credit_clock_loss_as_written` (1,801 states, one credit clock loss) fails: cell dropped as stale; message counts a cell that was never sent | `credit` passes |
| host write of a queue bucket in the slot that picks it | `pick_as_written` (29,222 states) fails: queue tokens below zero | `pick` passes |

The second trace of `credit_clock_loss_as_written.log`, with the changed fields picked out:

```
Rule "pick" fired.                       sent:1  fifo[0].sequence:0
Rule "cell sent" fired.                  link[0].sequence:0
Rule "far end sends a message" fired.    lane.received:0
Rule "credit clock lost" fired.
Rule "watchdog halts the port" fired.    halted:true
Rule "credit clock returns" fired.
Rule "message received" fired.           step:DRAINING  halted:false
Rule "no cell outstanding" fired.        step:WAITING
Rule "far end sends a message" fired.    lane.received:0
Rule "cell arrives" fired.               far_received:1
Rule "message received" fired.           heard_in_wait:true
Rule "resync wait elapses" fired.
Rule "resync completes on the latest message" fired.   sent:0
Rule "pick" fired.                       fifo[0].sequence:0
Rule "cell sent" fired.                  link[0].sequence:0
Rule "cell arrives" fired.
	Assertion failed: cell dropped as stale
```

## Planted faults

Every planted fault was caught by a named property. The covers are removed from these runs, which stop at their first trace.

| Run | States | Property that failed |
|---|---|---|
| credit_mutation1 | 170,222 | both liveness properties |
| credit_mutation2 | 41,328 | more cells on their way than the credit depth |
| credit_mutation3 | 5,331 | message frees a cell that was never received |
| credit_mutation4 | 26,603 | message frees a cell that was never received |
| credit_mutation5 | 12,109 | more cells on their way than the credit depth |
| credit_mutation6 | 3,728 | far-end buffer overflows |
| pick_mutation1 | 81 | bucket tokens differ from the reference |
| pick_mutation2 | 75 | bucket tokens differ from the reference |
| pick_mutation3 | 5,213 | bucket tokens differ from the reference |
| pick_mutation4 | 58,748 | commit accepted against the depth limit (descriptor count differs from the reference in an earlier run) |
| pick_mutation5 | 99,431 | dequeue of an empty queue |
| pick_mutation6 | 95,947 | pick without credit |
| pick_mutation7 | 26,534 | cell held in more or fewer than one place |
| pick_mutation8 | 3,216,308 | every queue can be served until empty once traffic stops (127 s) |
| pick_mutation9 | 47,276 | queue order differs from the reference |

## Cuts and fixes along the way

The first pick model had 4 cells, tokens in units of 16 bytes and its slot registers left defined after use. It explored 81 million states in 10 minutes without finishing. Undefining every slot register after its last use, taking 3 cells and tokens in units of 32 bytes brought it to 1.87 million states in 58 s.

In that model, planted faults 8 (no round-robin wrap) and 9 (wrong append link) passed. The liveness property could be met by new frames arriving, and with a depth limit of 2 a two-cell frame could never join a nonempty queue. The liveness property is now checked after host writes and commits stop, and queue 1 has a limit of 3 cells, while queue 0 keeps a limit of 2 so that a commit can still be refused (with a limit of 3 on both, `pick_mutation7` passed because no commit was ever refused). Both faults are now caught, and the model grew to 3.46 million states.

The credit model at depth 1 never reaches the cover for a gap counted after a lost cell, since one lost cell stops the port until the stall timeout, which reuses its number. The depth-1 run omits that cover.

## Not checked

Timing is abstract in the credit model, so the values of `RESYNC_WAIT`, `STALL_TIMEOUT` and the watchdog are not checked, only the ordering conditions that they must guarantee. Loss counts (`CELLS_LOST` and the far end's gap count) are not checked, and the class and port buckets are not in the pick model. The pick run has about 3 minutes of margin to the 5-minute limit on this machine, and `pick_mutation8` (127 s) less. The liveness property takes most of that time. The Makefile was also seen to fail as it should: with `RUMUR=rumur-missing` the install check stops with a message, with `TIME_LIMIT=5` the pick run reports a time-out and fails, and a copy of the credit model with the resynchronization rule as written fails the `credit` target.
