Queue manager models
====================

Two Murphi models in ``model/murphi`` check the queue manager's protocol as
the RTL implements it (Queue manager, in the design notes). Both use 2 indices
and 4 cells, which is the smallest size at which frames of both indices, a pop
and a commit, two frames waiting for their commits and a freed and reused cell
can meet. Frames are 1 or 2 cells long.

The first version of the models checked the specification's scheme before the
RTL was written. In that scheme the link to the next frame sits at a frame's
last cell, the dequeue returns the new head, and one frame waits for its
commit. That version found that the depth of two in the write queues holds
only through the cycle timing, that a commit can land on a queue which a pop
has just emptied while the popped frame is still being read, and that the
link of a frame's last cell is read with no frame behind it. These results
are kept as rules of the specification and as directed cases. The RTL then
moved the link and commit protocol to sustain one word per cycle, and the
models were brought to the RTL's scheme. This note describes them as they are
now.

``make -f model/model.mk model`` builds the models with rumur, compiles the
checkers with ``gcc -O2 -mcx16`` and runs each under a 300 s limit on two
threads. A run passes only when the checker reports no error. An error, a
deadlock, a time-out or a missing rumur fails it. The target runs outside CI.

Cell ownership model
--------------------

``cell_ownership.m`` holds the free list, the enqueue, the link memory with
its write queue, the queue table with the scheduler, and the dequeue as
separate units that exchange messages, with no timing between them. Cells and
indices are scalarsets, so the checker can use symmetry. It contains:

- the free bitmap and two prefetched cells
- the open frame, dropped at any cell (missing or early ``tm_eof``, early
  ``tm_sof``), and two frames waiting for their commits
- the inbound link, decided after the frame's first cell, aimed at the newest
  pending frame of the index with no disable seen, else at the queue table's
  tail, and written through the link write queue
- the commit, which waits until every link write queued before the frame's
  last word has landed, and which drops a frame that saw a disable
- the queue table with head, tail (first cell of the newest frame), count and
  a head refresh, which reads the link of the popped frame's first cell
- a dequeue with a popped-frame slot and a reader that frees each cell after
  its read, or without a read for a disabled index

A message that its receiver does not expect is an error: a release of a free
or prefetched cell, a pop while the dequeue holds a popped frame, a commit to
an empty queue whose head refresh is still on its way, a refresh or descriptor
read of a link or descriptor that was never written. The scheduler pops an
index only when its refresh has landed and the dequeue has returned its
credit.

The ownership invariant counts, for every cell, each place that holds it (the
bitmap, the prefetch slots, the open and pending frames, the popped frames,
and the queues walked from the head or from the refresh on its way through
descriptors and links) and requires exactly one. Freed cells hold no data, so
a read of a freed cell is an error. Every pop compares the descriptor's tag
(index and sequence number) with the oldest committed frame of the index, and
every bank read compares the cell's tag with the frame's.

The deadlock check is an invariant. Every internal step moves a frame or a
write forward and none undoes another, so every state that holds work must
have an internal step enabled. Work is a pending frame, a queued write, a
queued or popped frame, or an open frame that waits for a cell.

Pipeline model
--------------

``queue_pipeline.m`` is one rule per core cycle. Every unit computes from the
registers as they stood at the start of the cycle, as in the RTL. It contains:

- the free list with its bitmap, two prefetch slots, the lowest-cell search
  and the group summary registered one cycle earlier
- the enqueue word stage with its stalls, the registered bank, link and
  descriptor writes, the two pending frames with the outstanding-write
  counters and markers, the commit register and the three context bitmaps
  that free a dropped frame's cells one cycle after the drop
- four banks, the link memory and the descriptor memory, each single-port
  with a write queue (two entries for bank 0, one for the others), the bypass
  into the macro input flops, and reads that win the port
- the queue table with its head refresh (read in the grant cycle, landing
  three cycles later), the pop register, and the two-stage scheduler with the
  three-cycle skip, the in-flight credit and the next-frame credit
- the dequeue with its popped-frame slot and reader, the descriptor read at
  the pop with its bypass into the reader, the release register, the drain of
  a disabled index, and the in-flight list
- a builder that holds the dequeue (``deq_hold``) from reset until it
  releases it once, and then gives ``frame_done`` in the cycle after each
  frame's last read

The model has exactly the stalls and bypasses listed under Stalls and
bypasses in the queue manager's design note, apart from the link chase, which
frames of 2 cells do not use. A write queue that would take a third entry is
an error, because the RTL has no stall for it. Ownership is held in a checker
array that every transfer updates only from the expected owner, and it must
agree with the bitmap, the prefetch slots and the context bitmaps. The bank,
link and descriptor contents are held by the checker and updated when a read
or write is issued to the macro input flops, because reads and writes reach
the macro in that order. Every read must find its cell queued, no write to its
address may be waiting, and the data must carry the tag of the expected frame.
The RTL's assertions on grants, refreshes and commits are errors in the model.

Once the dequeue is released, a cycle that holds work and leaves every
register as it was is a deadlock, because the traffic manager then only
repeats the word that was not taken.

The make target checks the pipeline model twice. The disable run has one
disable and one enable of index 1 at any cycles. The drop run
(``queue_pipeline_drops``, made from the same file with ``BAD_FRAMES`` set)
has bad frames on index 0 in place of the disable.

Decisions
---------

These were decided while the models were written. Each is either a rule of
the RTL that the models confirm or an abstraction that the runs rely on.

- The head refresh reads the link memory in the grant cycle, where it wins the
  port, so the message model reads the link at the pop. The popped frame's
  first cell is freed at least four cycles later, so its link is never read
  after its release.
- The scheduler's skip of three cycles after a grant is exactly the refresh
  latency. The message model lets the scheduler wait for the refresh, and
  the pipeline model checks that no grant meets a pending refresh.
- A disable is seen in its cycle by the open frame and both pending frames of
  the index, except a frame already in the commit register, whose decision is
  made. The inbound choice reads the pending frames' registered disable
  flags, so a choice made in the cycle of a disable can name a frame that
  will be dropped. The new frame is open in that cycle and is dropped too.
- A link written to a popped tail is harmless. The queue is then empty, so
  the commit sets the head, and the cell's next owner writes that link again
  behind the stale one in the same write queue.
- A stale write that lands on a free or prefetched cell is dropped by the
  checker, because the cell's next owner writes the word before any read. A
  stale write that lands on a reused cell is kept and would show as wrong
  data.
- The commit waits for the writes counted when the frame became pending. The
  message model counts only the link writes queued at the frame's last word,
  which is the same rule for a first-in first-out queue.
- The dequeue reads as fast as the enqueue writes, so without back-pressure
  no queue holds two frames and no head refresh happens. A first run of the
  pipeline model showed exactly that. The builder therefore holds the dequeue
  from reset until one release, which lets queues of every depth up to the
  buffer's meet the dequeue at every phase.
- The builder gives ``frame_done`` at the earliest cycle. A later
  ``frame_done`` only delays the in-flight credit, so the pipeline model does
  not reach the credit of 8.

Results
-------

Both models pass. The runs below were made with ``make -f model/model.mk
model`` on 2 threads, with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - cell ownership
     - 10,755,590
     - 48,548,568
     - 236 s
     - no error
   * - pipeline, disable run
     - 5,265,569
     - 13,791,266
     - 248 s
     - no error
   * - pipeline, drop run
     - 3,426,471
     - 7,977,257
     - 138 s
     - no error

No write queue took a third entry, no read met a queued write to its own
address, and no grant met a pending head refresh. The models found no error
in the protocol of the RTL. The disable run is the closest to the time limit,
so a loaded machine can push it over. It is then cut down further, not given
more time.

We also ran each check once with a broken rule, in copies of the models that
are not kept.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Result
   * - inbound link to the oldest pending frame of the index instead of the
       newest
     - cell ownership
     - ownership invariant fails after 4,175 states
   * - inbound link to a pending frame that saw a disable
     - cell ownership
     - ownership invariant fails after 131,754 states
   * - commit before the inbound link has landed
     - cell ownership
     - ownership invariant fails after 2,793 states
   * - inbound link always to the queue table's tail
     - pipeline, disable run
     - "head refresh reads a link that was never written" after 11,953
       states
   * - cell freed at its third word instead of its last read
     - pipeline, disable run
     - "bank read of a cell that is not queued" after 1,966 states
   * - scheduler skips an index for two cycles instead of three
     - pipeline, disable run
     - "grant of an index with no frame or with its head refresh pending"
       after 456,981 states, at the grant that follows a drained frame
   * - commit without waiting for the write queues
     - pipeline, both runs
     - no error in 1,319,704 and 1,387,283 states

Two of these results say more than that the check works.

- The scheduler's skip matters only for drained frames. For a sent frame the
  next-frame credit returns when the reader issues word 1, which already keeps
  two grants four cycles apart. A drained frame returns the credit when the
  reader takes it, and then only the skip keeps the next grant of its index
  behind the head refresh.
- The commit's wait for the write queues costs no cycles at this size, as it
  did in the first version. After a commit, the table update, the scheduler's
  two stages and the pop take long enough that every write of the frame has
  left its queue before the first read. We keep the rule, because it does not
  depend on those latencies.

What the models leave out
-------------------------

Both models leave out the link chase, because frames have at most 2 cells and
the second cell comes from the descriptor. The chase, the two chased cells
ahead of the reader and the drain at one cell per three cycles after the
second are therefore unchecked. So is the in-flight list at its limit of 8.

The cell ownership model was cut down to finish within the time limit:

- one link write in flight, where the RTL queues two
- frames of 1 or 2 cells
- bank and descriptor writes land at once
- one disable and one enable in a run
- the popped frame's first cell is read in the step that takes the frame
- no in-flight list and no builder

The pipeline model was cut down as follows:

- frames of 4 or 5 words (60 to 80 bytes), and 5-word frames only on the
  index that is disabled or sends bad frames
- bad frames only as a missing ``tm_eof`` at the judged word, and never in
  the same run as a disable
- one disable and one enable of index 1 in the disable run
- idle cycles only between frames, no skid buffer (``tm_ready`` acts in its
  cycle), and no resets
- ``deq_hold`` only from reset to its one release, and ``frame_done`` always
  at the earliest cycle

The pipeline model's deadlock check finds a state that cannot move, but not a
loop of states that moves without finishing. The one-bit frame tag of the
pipeline model and the sequence numbers modulo 2 of the cell ownership model
would not show a mix-up between frames two apart.

Directed tests
--------------

Each counterexample and each decision becomes a bench case, listed in the same
order in ``tests/cases/queue_model_cases.txt``. Frame lengths are given in
bytes without FCS.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - inbound link
     - index 1 empty; two 60-byte frames on index 1 back to back, while
       frames of index 0 are dequeued
     - both frames leave in order with their own payloads
   * - free at last read
     - buffer filled to one free cell with index 0 frames while the builder
       is held, then released, with 60-byte frames of index 1 waiting at the
       traffic manager port
     - every frame leaves with its own payload, and no cell is written before
       its fourth word has been read
   * - commit on a queue emptied by a pop
     - index 0 holds one frame; a 60-byte frame of index 0 ends as the
       scheduler pops the first
     - both frames leave in order with their own payloads, and the index
       reads as empty afterwards
   * - commit and pop in one cycle
     - the commit of a frame of index 0 in the cycle of a pop of index 0, with
       one and with two frames queued
     - every frame leaves once, in order, and the frame count ends at zero
   * - 5-word frames at every phase
     - 65-byte frames back to back on two indices, with the start of the
       dequeue shifted by 0 to 4 cycles against the enqueue
     - no frame lost or corrupted, no write queue overflow, one word per
       cycle at both sides
   * - two pending frames of one index
     - index 0 empty; three 60-byte frames on index 0 back to back, so that
       the third starts while the first two wait for their commits
     - the three frames leave in order with their own payloads
   * - link behind a disabled pending frame
     - index 1 holds one frame; a 60-byte frame of index 1 ends, index 1 is
       disabled for one cycle while that frame waits for its commit, then a
       60-byte frame of index 1 starts
     - the waiting frame is dropped and counted, and the queued frame and the
       last frame leave in order with their own payloads
   * - link to a popped tail
     - index 0 holds one frame; a 65-byte frame of index 0 starts in the cycle
       after that frame is granted
     - both frames leave in order, and the second becomes the head at its
       commit
   * - head refresh back to back
     - index 0 holds eight 60-byte frames, no other index has frames, and
       ``frame_done`` comes at once
     - a grant every fourth cycle, one word per cycle at the dequeue, every
       frame in order with its own payload
   * - drain behind a head refresh
     - index 1 holds three 60-byte frames and is disabled, with no other index
       holding frames
     - the drained frames are granted at least four cycles apart, each grant
       after the head refresh of the one before, and all three are counted as
       dropped
   * - stale inbound link
     - index 1 holds one frame; a 60-byte frame of index 1 without
       ``tm_eof`` on its fourth word, then a good one, while frames of index 0
       reuse the dropped cells
     - the dropped frame is counted, and the other two leave in order with
       their own payloads
   * - disable during reception
     - index 1 disabled for one cycle between ``tm_sof`` and the commit of a
       frame, then enabled again
     - the frame is dropped and counted, and the next frame of index 1 arrives
   * - disabled index with frames queued
     - index 1 holds four frames, two of 65 bytes and two of 60, and is
       disabled
     - the frames are drained without bank reads and counted as dropped, their
       cells are reused, and ``index_empty`` rises when the last is freed
   * - missing ``tm_eof``
     - 60-byte frame on index 0 without ``tm_eof`` on its fourth word, then a
       good frame
     - the first is dropped and counted, its cells are reused, the second
       arrives
