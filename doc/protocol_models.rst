Protocol models
===============

Two Murphi models check the protocols whose ordering rules the design
depends on: the credit protocol of a fabric link, modelled by messages, and
the scheduler's pick pipeline, modelled cycle by cycle. Both run at the
smallest sizes at which requests collide. They are checked with Rumur by
``make all`` in ``murphi/`` (the ``make model`` target of the project),
outside CI. Each model is translated to C, compiled with ``cc -O2 -mcx16``
and run with a limit of five minutes. A run passes only when the verifier
exits with status 0 and prints ``No error found``. A time-out, a crash or any
other result fails the target. Generated files are written to
``build/murphi/``.

Fields that carry no information in a state (an empty FIFO entry, the head
of an empty queue, a free cell's link entries, pipeline registers between
uses) are undefined with ``undefine``. Reading one is an error in Rumur, so
this also checks that no stale pointer is followed.

Credit protocol model
---------------------

``murphi/credit.m`` holds one link. The transmitter picks cells, numbers
them with its sent count ``S`` and the epoch in use, and keeps them in the
transmit FIFO until ``cell_sent``. The link is a FIFO of cells in flight. The
far end keeps its received count ``R``, freed count ``F``, epoch and buffer,
and applies the epoch, gap and stale rules of the specification (Credit
control). The credit lane
holds one message, a snapshot of the far end's epoch, ``R`` and ``F`` taken
when it was begun. A newer message replaces an undelivered one, and a
message can be lost at any time, so every mix of lost, repeated and delayed
messages that keeps their order is covered. A message is begun only while
the credit clock runs, but one already on the lane can still arrive after
the clock stops, as a message already in the crossing does.

The transmitter follows the rules of the specification (Credit control, and
Clock watchdogs and halt) as ``scheduler_credit`` implements them. Picks
need a credit above zero and no halt or resynchronization. The watchdog
shows the loss some time after the credit clock stops and stops showing it
some time after the clock returns. The port halts when the loss is first
shown, and a resynchronization in progress is abandoned. The halt ends only
when a valid message arrives while the loss is not shown, and a
resynchronization starts then. While the port is neither halted nor
resynchronizing, a resynchronization also starts on a message with a new
epoch and on the stall timeout, and one starts after every core reset. A
message with a new epoch that arrives during a halt or a resynchronization
changes nothing but the latest ``R`` and ``F``. The drain step waits until
no cell is outstanding. The first valid message that arrives after the wait
has elapsed ends the resynchronization, and the epoch in use takes its epoch.
After a core reset or with a new epoch ``S`` takes that message's ``R``.
Otherwise ``S`` is kept when it equals ``R``, and else takes ``R + 1`` with
the skipped number held as one cell of credit until a message with another
``R`` arrives.

Timing is not modelled. The watchdog, the stall timeout and the end of the
resynchronization wait are events that can happen in any order with the
rest. The wait can end only when every cell that was on the link at its
start has landed or been lost and no message begun before that is still on
the lane. This is the condition that ``RESYNC_WAIT`` must meet in the
design. A cell takes 317 ns on the link and a message 467 ns on the credit
lane, and a clock pause shorter than the watchdog's 640 ns delays a message
without halting the port. The default of 128 cycles (2.56 us) therefore
leaves 1.14 us for the far end's delay from a cell's last symbol to the
first message that counts it.

Faults are drawn from a budget of three per run, in any mix: a cell lost on
the link (its comma destroyed), a credit clock loss (the return is not a
fault), a core reset (``S``, the latest counts, the halt, the watchdog and
the transmit FIFO cleared, epoch in use 0), a word clock reset (one or more
of the oldest cells in the transmit FIFO lost) and a far-end restart (new
epoch, counts 0, buffer emptied). A rule ends the faults at any point, and the liveness
properties are checked in the states reached after that.

.. list-table:: Sizes of the credit model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Counts and sequence numbers
     - modulo 8, a cell up to 3 ahead is a gap
     - modulo 65,536, up to 32,767 ahead
   * - ``CREDIT_DEPTH``
     - 2, and 1 in a second run
     - 16 by default
   * - Outstanding cells
     - 3
     - 3
   * - Cells on the link
     - 3
     - bounded by the credit
   * - Epochs
     - 4, with at most 3 restarts per run
     - 256
   * - Faults per run
     - 3
     - any
   * - Message losses
     - unbounded
     - any

.. list-table:: Properties of the credit model
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - cell dropped as stale
     - assertion
     - the far end never drops a cell of its own epoch as stale, so no cell
       is lost or reordered across a credit clock loss, a halt or a
       resynchronization
   * - cell accepted after a lost cell without a gap
     - assertion
     - once a cell of the far end's epoch is lost, the far end counts a gap
       before it accepts any cell picked after the loss, so a frame that lost
       cells from its middle is never delivered. Cells lost at or after a
       core reset and before its resynchronization, whose frames the reset
       ended, are not tracked.
   * - the received count of a new epoch counts a cell that was not dropped
     - assertion
     - the message that ends a resynchronization with a new epoch counts in
       ``R`` only cells of an earlier epoch, so ``R`` is the number of cells
       lost to the restart
   * - far-end buffer overflows
     - assertion
     - a cell is accepted only with a free place in the far end's buffer
   * - message counts a cell that was never sent
     - assertion
     - after a completed resynchronization, every message of the epoch in
       use has ``R`` at or behind ``S``
   * - message frees a cell that was never received
     - assertion
     - such a message has ``F`` at or behind ``R`` by at most
       ``CREDIT_DEPTH``
   * - more cells on their way than the credit depth
     - invariant
     - cells in the transmit FIFO and on the link never exceed
       ``CREDIT_DEPTH``
   * - the port can pick again once faults end
     - liveness
     - from every state without further faults, a state that can pick is
       reachable
   * - full credit returns once faults end
     - liveness
     - likewise a state with the link and the far end empty and a credit of
       exactly ``CREDIT_DEPTH``

Nine cover properties make the run fail unless the scenarios of the second
design review and of the halt and epoch rules are reached: a gap counted
after a lost cell, a stall timeout after a cell vanished, a resynchronization
that skips a number after lost cells, a far-end restart with cells in the
transmit FIFO, a cell from before the restart dropped, the credit clock
returning to a halted port with cells outstanding, a halt that abandons a
resynchronization, a new epoch seen during a resynchronization, and a
message that arrives while the loss is shown. Both runs, at depths 2 and 1,
reach all nine.

The model leaves out the cell contents and frames, the queues behind the
pick (the backlog never ends), ``tx_ready``, the CRC (a corrupted message is
a lost one), a change of ``CREDIT_DEPTH`` while running, power-up (the model
starts with the link synchronized), and the counters ``CELLS_LOST``,
``CELLS_RESTART``, ``RESYNCS`` and ``HALTS``. The counters are checked by the
testbench counterparts of the directed cases, and ``CELLS_RESTART`` by the
testbench's counter check in every case without a core or word clock reset.

Pick pipeline model
-------------------

``murphi/pick.m`` holds one scheduler with two queues in one class and
steps one core cycle per rule. Cycles ``k`` to ``k + 3`` of slot ``m`` and
cycles ``k + 4`` to ``k + 6`` of slot ``m - 1`` run in the same rule, with
one set of slot registers for each, as in the pipeline table of the
specification (Pipeline of slot m). The bucket RAM, the descriptor RAM and
the link lists return read data in the cycle after the read, and writes take
effect at the clock edge that ends their cycle. A read takes the value
written in the same cycle by the other port only where the table does so:

* RA in cycle ``k`` takes the host write of cycle ``k``,
* RB in cycle ``k + 1`` takes the RA write,
* D in cycle ``k + 2`` takes the RB write,
* the pick read in cycle ``k + 1`` takes the enqueue word of slot ``m - 1``,
  written in the same cycle,
* the host read of a descriptor in cycle ``k + 2`` takes the dequeue word of
  slot ``m - 1``, written in the same cycle,
* the enqueue in cycle ``k + 4`` takes the result of the dequeue of its slot,
  and when the commit is accepted its write in cycle ``k + 5`` replaces the
  dequeue write of cycle ``k + 6``.

The limit read in cycle ``k + 3`` meets the D write, but a debit never
changes the limit, so that bypass has no effect and is not modelled. The
commit read in cycle ``k + 3`` meets no descriptor write.

Each slot takes its inputs freely: RA and RB each name queue 0, queue 1 or
another bucket, the host writes tokens of 0 or 96 bytes to either queue's
bucket or nothing, and a frame of one or two cells is committed to either
queue or none, and the host may read either queue's descriptor in cycle
``k + 2``. In cycle ``k + 3`` a picked cell may be sent (its index returns to
the free list and the outstanding count falls) and a credit may return. The
pick is made from the state of cycle ``k - 1``: ``nonempty`` and ``qtok``,
the credit, the outstanding count and the round-robin pointer. The picked
queue's ``nonempty`` bit is cleared in cycle ``k + 2``, written from the
dequeue's count in cycle ``k + 4`` and set by an accepted commit in cycle
``k + 5``. No other rule keeps a picked queue out of the next slot.
``qtok`` follows every bucket write.

A sequential reference in the model state applies each slot at once, in the
order of the specification: host write, RA, RB and debit on the buckets,
then dequeue and enqueue on the queues. The bucket RAM is compared with it
after cycle ``k + 3``, and every descriptor and link-list chain after cycle
``k + 6`` of each slot. ``nonempty`` is compared with the descriptors at the
same point, except for the queue picked in the running slot, whose bit is
clear there by design. Each host read of a descriptor is compared with the
reference, which then holds the dequeue and enqueue of the previous slot.
A host read of a bucket in cycle ``k`` sees the contents of the bucket
comparison and is not modelled apart.

.. list-table:: Sizes of the pick model
   :header-rows: 1

   * - Item
     - Model
   * - Queues
     - 2 in one class
   * - Cells
     - 3, a scalarset, so cell indices are reduced by symmetry
   * - Depth limits
     - 2 cells for queue 0 and 3 for queue 1
   * - Tokens
     - units of 32 bytes: full cell 2, short cell 1, increment 1, cap 3
   * - ``CREDIT_DEPTH``
     - 2
   * - Outstanding cells
     - 3

.. list-table:: Properties of the pick model
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - queue tokens below zero, reference tokens below zero
     - assertion
     - no debit takes a bucket below zero
   * - bucket tokens differ from the reference
     - assertion
     - no refill, debit or host write is lost
   * - descriptor count, head, queue order or tail differs from the
       reference; nonempty differs from the descriptor
     - assertion
     - no dequeue or enqueue is lost, and every queue keeps its cells in
       commit order
   * - host read differs from the reference
     - assertion
     - a host read of a descriptor returns it after the dequeue and enqueue
       of the previous slot
   * - cell held in more or fewer than one place; cell freed twice
     - assertion
     - every cell index is in exactly one of the free list, a queue or the
       cells in flight
   * - dequeue of an empty queue; pick of a queue the reference holds empty;
       picked cell is not the head of the reference
     - assertion
     - the pick sees only cells that are there, in order
   * - commit accepted against the depth limit
     - assertion
     - the limit is applied to the count left by the slot's dequeue
   * - pick without credit; more picked cells outstanding than allowed
     - assertion
     - the credit and outstanding checks hold although their counts change
       in cycle ``k + 1``
   * - every queue can be served until empty once traffic stops
     - liveness
     - no queue is stranded, which also rules out a deadlock

Fourteen cover properties make the run fail unless each collision is
reached: host write and RA, RA and RB, RB and the debit, RA, RB and the
debit on one bucket, the pick read and the enqueue write of the slot before
on one queue, a host read and the dequeue write of the slot before on one
queue, a commit to a queue of zero cells, a commit to a queue emptied by
the dequeue of its slot, a commit and a dequeue on a longer queue, a
two-cell frame joining a queue of one cell, a refused commit, a dequeue from
a queue of one cell, a dequeue across a frame boundary, and an eligible
queue held back by the credit or the outstanding count.

The model leaves out the class, committed and port buckets, the tiers and
the strict priority between classes (registers, which cover a cell in every
slot here), the
trace record, the calendar table itself (any pair RA, RB can occur), the
commit FIFO (at most one commit per slot), the segmenter's release timing (a
refused frame's cells return in cycle ``k + 4``), the cell reader (a picked
cell leaves the model when it is sent, and sending and credit returns
happen only in cycle ``k + 3``), writes of the increment, cap and limit,
and enable, halt and resynchronization. The committed buckets were not added,
because the model holds no class-level bucket for them to sit beside. Their
debit in the slot of the pick and the order host write, refill RA, refill RB,
debit are covered by the testbench case ``committed_slot`` in lockstep with
the bit-exact model, and by that model's unit tests.

Results
-------

.. list-table:: Runs of the models
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``credit``
     - 314,202
     - 1,662,446
     - 3 s
     - no error found
   * - ``credit_depth1``
     - 72,031
     - 356,783
     - 1 s
     - no error found
   * - ``pick``
     - 3,776,678
     - 11,372,989
     - 158 s
     - no error found

The times are those of a run on three cores of a 15-core machine shared with
other work (Murphi run record, section Rerun with the skipped number and the
epoch rule). Most of the pick run goes to the liveness property. The pick
model does not depend on the halt and epoch rules.

Each check was also seen to fail. A second set of runs plants one fault at
a time, or restores a rule of the specification as written, and passes only
when a named property fails. Cover properties are removed from these runs,
so that the failure shown is a property of the design.

.. list-table:: Planted faults
   :header-rows: 1

   * - Run
     - Change
     - Property that failed
   * - ``credit_as_written``
     - resynchronization as written, one fault per run
     - cell accepted after a lost cell without a gap; cell dropped as stale;
       far-end buffer overflows; message counts a cell that was never sent;
       more cells on their way than the credit depth
   * - ``credit_clock_loss_as_written``
     - the same with a credit clock loss as the only fault and no stall
       timeout
     - cell dropped as stale; far-end buffer overflows; message counts a
       cell that was never sent
   * - ``credit_mutation1``
     - no stall timeout
     - both liveness properties
   * - ``credit_mutation2``
     - no resynchronization on a new epoch
     - more cells on their way than the credit depth
   * - ``credit_mutation3``
     - a gap raises only ``F``
     - message frees a cell that was never received
   * - ``credit_mutation4``
     - a gap raises only ``R``
     - message frees a cell that was never received
   * - ``credit_mutation5``
     - the resynchronization skips its drain step
     - more cells on their way than the credit depth
   * - ``credit_mutation6``
     - credit taken from ``R`` instead of ``F``
     - far-end buffer overflows
   * - ``credit_mutation7``
     - every resynchronization takes ``S`` from ``R``, with no skipped number
     - cell accepted after a lost cell without a gap
   * - ``credit_mutation8``
     - the far end ignores the epoch of a cell and applies the sequence rules
       to it
     - the received count of a new epoch counts a cell that was not dropped
   * - ``credit_mutation9``
     - the skipped number is kept as credit after ``R`` changes
     - more cells on their way than the credit depth
   * - ``pick_as_written``
     - no host write exclusion
     - queue tokens below zero
   * - ``pick_mutation1``
     - no bypass from the host write into RA
     - bucket tokens differ from the reference
   * - ``pick_mutation2``
     - no bypass from RA into RB
     - bucket tokens differ from the reference
   * - ``pick_mutation3``
     - no bypass from RB into D
     - bucket tokens differ from the reference
   * - ``pick_mutation4``
     - the enqueue ignores the dequeue of its slot
     - descriptor count differs from the reference, or commit accepted
       against the depth limit
   * - ``pick_mutation5``
     - the picked queue's ``nonempty`` bit is not cleared in cycle ``k + 2``,
       so it stays eligible in the next slot
     - pick of a queue the reference holds empty
   * - ``pick_mutation6``
     - sent count and outstanding updated in cycle ``k + 4``
     - pick without credit
   * - ``pick_mutation7``
     - a refused frame keeps its cells
     - cell held in more or fewer than one place
   * - ``pick_mutation8``
     - the round-robin search does not wrap
     - every queue can be served until empty once traffic stops
   * - ``pick_mutation9``
     - an append links the old tail to the frame's last cell
     - queue order differs from the reference
   * - ``pick_mutation10``
     - no bypass from the enqueue write into the pick read
     - host read differs from the reference, or descriptor count differs
       from the reference
   * - ``pick_mutation11``
     - no bypass from the dequeue write into the host read
     - host read differs from the reference

The runs of the rules as written use one thread and list up to 100 traces,
so their traces come in a fixed order. The other planted faults run on all
cores and stop at the first trace, so when a fault breaks more than one
property the one reported can change from run to run.

Findings and decisions
----------------------

The models found two faults in the rules as written and needed several
choices where the specification is silent. The models follow the decisions
below, which are to be carried into the specification.

Resynchronization message
  As written, ``S`` takes the latest ``R`` once ``RESYNC_WAIT`` has elapsed
  and some message has arrived since the wait began. If that message was
  begun before the last cell landed and every later message in the wait is
  corrupted, ``S`` falls behind ``R``, the next cell reuses a sequence
  number and the far end drops it as stale without counting it. A credit
  clock loss with one cell in flight is enough (see the directed case
  ``credit_clock_loss_resync``). Decision: ``S`` takes ``R`` from the first
  valid message received after the wait has elapsed, and ``RESYNC_WAIT``
  must cover the delays derived above.

Host write in the slot of a pick
  As tabulated, a queue picked in slot ``m`` is chosen on the state of
  cycle ``k - 1``, but a host write of its bucket lands in cycle ``k`` and
  the debit applies to the written tokens. A write of 0 to a queue that is
  picked in the same slot takes its tokens below zero, where the 21-bit
  field wraps to a full bucket. The claim that the debit never underflows
  therefore does not hold. Decision: a queue whose bucket is written by the
  host in slot ``m`` is not eligible in slot ``m``, in the same way as a
  queue picked in slot ``m - 1``. The table command is registered before
  cycle ``k``, so the queue is known in time.

Clearing ``nonempty``
  Decision: the picked queue's bit is cleared in cycle ``k + 2``, written
  from the dequeue's count in cycle ``k + 4`` and set by an accepted commit
  in cycle ``k + 5``. The clear in cycle ``k + 2`` is what keeps a queue
  picked in slot ``m`` out of slot ``m + 1``, whose pick would otherwise
  read the descriptor before the dequeue is written in cycle ``k + 6``, and
  the model fails without it.

``qtok`` updates
  Decision: ``qtok`` is recomputed from the written value on every bucket
  write (host write, RA, RB and debit).

Depth limit with a dequeue in the same slot
  Decision: the limit is tested on the count after the dequeue of the slot,
  consistent with the enqueue taking the dequeue's result.

Lost cells are always seen as gaps
  A cell lost on the link, or in the transmit FIFO at a word clock reset,
  is counted by the far end as a gap when a later cell arrives. When the
  lost cells took the whole credit, the stall timeout resynchronizes the
  port, and a resynchronization that took ``S`` from ``R`` reused their
  sequence numbers, so the far end counted no gap and a frame that lost
  cells from its middle went on without them. Decision: a
  resynchronization in the epoch in use keeps ``S`` when it equals ``R`` and
  otherwise takes ``R + 1``, and the skipped number counts as one cell of
  credit until a message with another ``R`` arrives. The property that no
  cell picked after a loss is accepted without a gap holds at depths 1 and
  2, and ``credit_mutation7`` restores the old rule and fails it.

Cells sent across a far-end restart
  Cells numbered before a restart reached the restarted far end with their
  old sequence numbers. Each was accepted, with a gap of up to 32,767
  counted first, when its number was less than 32,768 ahead of 0, and
  dropped as stale and counted nowhere otherwise, so the outcome depended
  on the sent count. Decision: the link header carries the epoch in use at
  the pick, the far end drops every cell of another epoch and raises ``R``
  and ``F`` by one for it, and the resynchronization on the new epoch adds
  the ``R`` that it takes to ``CELLS_RESTART``. The drain and the wait make
  that ``R`` count exactly the dropped cells, which the model checks on the
  message that ends the resynchronization.

Epoch in use and the end of a halt
  The first version of the credit model let a message with a new epoch set
  the epoch in use at once, end a halt and restart a running
  resynchronization. The specification and ``scheduler_credit`` follow
  another rule, which the model now checks. The epoch in use changes only
  when a resynchronization takes ``S``, a new epoch is acted on only while
  the port is neither halted nor resynchronizing, a halt ends only on a
  valid message while the loss is not shown, and a halt abandons a running
  resynchronization. Every property holds under this rule at depths 1 and
  2, and every planted fault is still caught.

Lost cells in the middle of a frame
  With ``CREDIT_DEPTH`` at 3 or less, a word clock reset can take every
  cell that the credit allows out of the transmit FIFO, and any depth
  allows the same when the far end stops freeing. Under the old rule the
  stall resynchronization reused the lost numbers, the far end saw no gap,
  and ``murphi_credit_word_clock_reset_mid_frame`` failed with a payload
  mismatch. With the skipped number the next cell of the frame shows a gap
  of one, the far end discards the frame, and the case passes.

Cells lost to a far-end restart
  In ``murphi_credit_far_end_restart_stale`` the sent count is above 32,767
  at the restart, so under the old rules the cells in flight looked older
  than the new count and were dropped as stale and uncounted. With the
  epoch rule they are dropped for their epoch and counted in
  ``CELLS_RESTART``, and the case passes.

Directed cases
--------------

Every counterexample became a directed case in ``tests/cases/murphi/``.
Each file gives the setup, the sequence of events and the expected outcome,
and the common settings are in ``credit_setup.txt`` and ``pick_setup.txt``.
Where the testbench can express a case, ``tests/cases/tb/`` holds a
counterpart named ``murphi_`` and the case name. These runs fix the events
and the link settings but not the cycle of each step, so most of them check
the outcome through ``RESYNCS``, ``HALTS`` and ``CELLS_LOST``, the sequence
numbers, the lockstep comparison with the bit-exact model and the delivery
of every frame. The counters are read at the end of the run, and
``RESYNCS`` there includes the resynchronization after reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Run that found it
     - Testbench counterpart
     - Result
   * - ``credit_clock_loss_resync``
     - ``credit_clock_loss_as_written``, ``credit_as_written``
     - ``murphi_credit_clock_loss_resync``, partial, and
       ``murphi_credit_clock_loss_resync_stall``
     - pass, pass
   * - ``credit_word_clock_reset``
     - ``credit_mutation1``
     - ``murphi_credit_word_clock_reset``,
       ``murphi_credit_word_clock_reset_mid_frame`` and its run at depth 1
       (``murphi_credit_word_clock_reset_mid_frame_depth1``)
     - pass, pass, pass
   * - ``credit_link_cell_lost``
     - ``credit`` (covers)
     - ``murphi_credit_link_cell_lost``,
       ``murphi_credit_link_cell_lost_depth1``
     - pass, pass
   * - ``credit_far_end_restart``
     - ``credit`` (covers), ``credit_mutation2``
     - ``murphi_credit_far_end_restart``, partial, and
       ``murphi_credit_far_end_restart_stale``
     - pass, pass
   * - ``credit_halt_with_outstanding``
     - ``credit_mutation5``, ``credit`` (cover)
     - ``murphi_credit_halt_with_outstanding``, partial
     - pass
   * - ``credit_far_end_full``
     - ``credit_mutation6``
     - ``murphi_credit_far_end_full``
     - pass
   * - ``credit_new_epoch_during_resync``
     - ``credit`` (cover)
     - ``murphi_credit_new_epoch_during_resync``
     - pass
   * - ``credit_halt_during_resync``
     - ``credit`` (covers)
     - ``murphi_credit_halt_during_resync``
     - pass
   * - ``pick_host_write_during_pick``
     - ``pick_as_written``
     - ``murphi_pick_host_write_during_pick``, partial
     - pass
   * - ``pick_host_write_and_refill``
     - ``pick_mutation1``
     - none
     -
   * - ``pick_two_refills``
     - ``pick_mutation2``
     - none
     -
   * - ``pick_refill_and_debit``
     - ``pick_mutation3``
     - none
     -
   * - ``pick_commit_and_dequeue``
     - ``pick_mutation4``
     - ``murphi_pick_commit_and_dequeue``, partial
     - pass
   * - ``pick_back_to_back``
     - ``pick_mutation5``
     - ``murphi_pick_back_to_back``
     - pass
   * - ``pick_one_credit``
     - ``pick_mutation6``
     - ``murphi_pick_one_credit``
     - pass
   * - ``pick_commit_refused``
     - ``pick_mutation7``
     - none
     -
   * - ``pick_round_robin_wrap``
     - ``pick_mutation8``
     - ``murphi_pick_round_robin_wrap``, partial
     - pass
   * - ``pick_two_cell_append``
     - ``pick_mutation9``
     - ``murphi_pick_two_cell_append``, partial
     - pass
   * - ``pick_enqueue_meets_pick``
     - ``pick_mutation10``
     - none
     -
   * - ``pick_host_read_meets_dequeue``
     - ``pick_mutation11``
     - none
     -

A counterpart is partial when the testbench cannot force the case's key
step and the run only makes it likely. The testbench cannot hold
``tx_ready`` low, so in ``murphi_credit_halt_with_outstanding`` the
outstanding cells leave during the halt, and in
``murphi_credit_far_end_restart`` the cells in the transmit FIFO at the
restart are whatever the traffic leaves there. In
``murphi_credit_clock_loss_resync`` the cell in flight at the clock stop
and the message begun before it lands are not forced, and the bursts of
corrupted messages only aim at the wait of each resynchronization. The pick counterparts run traffic
in which the collision of the case is frequent but not placed on a slot.

Six cases have no counterpart. A case cannot set a queue's depth limit
(``pick_commit_refused``). The three bucket cases need the calendar entries
of a slot, a host write or read placed on a given slot, and the trace
records, none of which a case can give. The two descriptor bypass cases
need a commit, a pick or a host read placed on a given slot. The configuration library also
gives every queue one slot per round, so two refills of one queue never
meet in a slot.

Two counterparts depend on timing. ``murphi_credit_word_clock_reset`` and
its mid-frame runs force the word clock reset in the write of a chosen cell
of the frame into the transmit FIFO, the last cell or cell 17 (cell 8 at
depth 1), and the flush follows 80 ns after the write starts. The last two
cells are both lost only while the cell before the last is still being
sent, which on this RTL ends between 80 and 120 ns after the write of the
last cell starts. A change of the pipeline timing that sends it sooner makes
the register checks fail rather than pass on another scenario.
``murphi_credit_far_end_restart_stale`` runs 12.4 ms of traffic at the link
rate and takes 2.5 to 4 minutes, so it is not suited to CI.

The gap and stale rules at the far end (``credit_mutation3`` and
``credit_mutation4``) belong to the far end, which in the testbench is the
far-end model, and are exercised by every case with a far-end restart or a
word clock reset.
