Verification
============

The block is verified at its ports by a self-checking testbench, ``dsf_tb``,
written from :doc:`interface` and :doc:`spec`, not from the RTL. A
Python reference model of the port behaviour gives the bench its expected
results for the directed traffic and MPCP priority cases, and a unit test of
the queue manager and builder measures the dequeue rate. The bench runs in
Verilator as sign-off runs it, and in the project's simulator (see
``tools/``). Our own Verilator build also binds three checkers into units of
the queue manager.

Testbench
---------

The design stands once as ``dut`` and is reached only through its ports. Its
parameters keep their defaults. The bench finds ``LLID_COUNT`` from the reset
values of the ``LLID`` registers, which read i below the count and 0 above it.

``clk_core`` takes its period from ``+period_ns``, ``clk_line`` runs at 6.4 ns
and ``clk_fabric`` at 10 ns, each from a random phase. Every reset is held for
160 ns, the specification's minimum, from the first one on. ``rst_fabric_n`` is
released just after a fabric edge. The bench drives inputs and reads outputs
1 ns after the edge of their clock, so that no check races the design's flops,
and it judges no output before the first reset has acted.

Drivers
~~~~~~~

- The traffic manager driver offers words without looking at ``tm_ready`` and
  holds each word until it moves. It can leave random idle cycles between
  words, and it drives noise on ``tm_llid`` and ``tm_bytes`` where ``tm_sof``
  is low. Frame bytes come from a 32-bit xorshift generator seeded per frame,
  the same generator as the model's.
- The DBA driver sends 60-byte MPCPDUs in 8 words, with random bytes in the
  timestamp field, and can hold new messages back at a message boundary.
- The AHB-Lite master runs transfers back to back. A second slave shares the
  bus and adds wait states, so ``ahb_hready`` is low in some cycles where this
  slave is not selected.

A core reset withdraws the frame and message in flight, because the logic
behind both ports is then in reset. The next ones are offered during the
reset and move in the first cycles after it.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - every frame on the line
     - /S/ on lane 0 or 4, preamble bytes 0x55, 0xD5, 0x55, 0x55, the LLID
       field and its CRC-8, the frame's own bytes, and an FCS equal to the
       CRC-32 of the bytes sent
   * - order
     - the frames of each index, the GATEs and the other MPCP messages each
       leave in the order in which they were accepted
   * - LLID field
     - a data frame carries the ``LLID`` value that its index had when the
       frame was accepted, and never a value written after that
   * - between frames
     - every lane carries Idle with its control bit set, and a frame holds no
       control character other than its /T/ or /E/
   * - gap
     - from /T/ to /S/ a gap of 9 to 15 bytes plus whole Idle words, and a
       deficit idle count that explains every gap of back-to-back frames
   * - FEC room
     - a word holding /S/ comes only while the credit is below 27, with 4
       added for every word with a frame character and 27 taken for every
       all-Idle word
   * - /E/
     - a frame ends with /E/ only in a core reset, and what was sent of it is
       a true beginning of the frame due
   * - timestamps
     - exactly one phase of the local-time pattern explains all timestamps
       between two loads or resets, and after a line reset released just
       after a line edge the timestamps equal local time counted from that
       reset
   * - ``dba_time``
     - steps by one at most, holds in a line reset, is 0 in a core reset,
       moves once at a load, and shows a value that local time held 2 to 6
       core cycles before
   * - reset state
     - ``tm_ready`` and ``dba_ready`` low in a core reset, ``dba_ready`` low
       in a line reset, XGMII Idle in a line reset, ``ahb_hreadyout`` high
       with ``ahb_hresp`` and ``irq`` low in a fabric reset
   * - AHB-Lite
     - every served transfer waits in its first data-phase cycle, IDLE and
       BUSY end at once with OKAY, ERROR takes two cycles, a fabric register
       takes exactly one wait state and a core or line register at most 12
   * - end of run
     - no frame still due, and the counters, ``FREE_CELLS`` and
       ``QUEUE_EMPTY`` read back as the bench expects
   * - idle indices (``queue`` run)
     - an index that holds no frame reads empty in ``QUEUE_EMPTY0`` in every
       sample, while frames of other indices are between pop and
       ``frame_done``

The counters are checked exactly. The bench counts what it saw on the line
and what it caused at the ports, and clears its own counts with the domain
that keeps each register. After a line reset, which may lose frames at the
head of their queues, the bench checks that every lost frame is counted once,
as sent (``TX_FRAMES``, with its octets), as dropped in the builder
(``DROP_LINE_RESET_COUNT``) or as a discarded MPCP message
(``MPCP_DISCARD_COUNT``).

Checkers inside the queue manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/dsf_tb_internal.sv`` binds a checker into each of five units of the
queue manager and one into the queue manager itself. The checkers state rules of the design note
:doc:`design/queue_manager` at the unit's own signals, and they report through
the bench's ``BENCH FAIL`` lines. Sign-off requires a bench that does not
reach inside the design, so ``design.json`` leaves the file out. Only
``make bench``, ``make bench-seeds`` and ``make bench-faults`` build it in.
Sign-off's bench, its mutant run and the project's simulator run without the
checkers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rule
   * - ``dsf_enqueue``
     - The commit or commit-time drop of a frame is decided in the first cycle
       in which it is the oldest pending frame, the decision before it has
       been taken out, and every bank, link and descriptor write pushed up to
       the cycle after its last word has been reported issued. It is decided
       in no other cycle, and the committed frame is the oldest pending one.
   * - ``dsf_queue_store``
     - Every link and descriptor write reaches its macro in queue order, with
       the address and data queued for it. Neither queue takes a write while
       its one entry is held and does not issue.
   * - ``dsf_queue_store``, link port
     - Head refreshes are at least three cycles apart, one chase read is out
       at a time, and link writes are at least two cycles apart, with a gap of
       four or more between two gaps of two. A gap of two comes only between
       the last cell link of one frame and the inbound link of the next, and
       the next write after an inbound link is at least three cycles later.
   * - ``dsf_dequeue``
     - A frame record, waiting or in the reader, holds the descriptor returned
       for its own pop. A returning descriptor never meets a record that lacks
       its own and carries the other tag.
   * - ``dsf_dequeue``, pop and descriptor ports
     - Pops are at least three cycles apart, and each descriptor returns
       exactly three cycles after its read.
   * - ``dsf_cell_bank``
     - A bank of one write-queue entry never takes a write while a read keeps
       its held entry from issuing.
   * - ``dsf_free_list``, virus run
     - The end of the power window that the bench finds at the port is the
       first cycle of traffic in which the free list holds no prefetched
       cell.
   * - ``dsf_queue_manager``
     - A frame committed while no index holds a queued frame, with
       ``deq_hold`` low, no drained frame in the dequeue and fewer than eight
       frames between grant and retire, has its first bank read 5 cycles after
       its commit. It may be read later only if the banks read earlier frames
       in every cycle from then until its own read.
   * - ``dsf_queue_manager``, virus run
     - The first five frames are first read 12 or 13 cycles after their first
       bank write.

The port rules are the assumptions of the queue manager proofs (see
`Mutants`_), so the bench holds every run to them.

The last two rows hold the latency that the virus needs to load bank 0's
second write-queue entry (DR-34). We measured it in the ``virus`` run of the
current RTL with a probe at the queue manager's unit ports. The first five
frames (65, 60, 60, 65 and 60 bytes, one index each) are committed 7, 6, 6,
8 and 6 cycles after their first bank write and first read 5, 6, 6, 5 and 7
cycles after the commit, which gives 12, 12, 12, 13 and 13 cycles from write
to read. With the scheduler and dequeue idle, the commit-to-read part is
5 cycles: queue table entry, eligible set, grant, pop and the registered read
request. It is longer only while the dequeue is still reading the frame
before. The queue table update and the round-robin pick lie on that part, so
the checker holds it in every run. Note that it does not hold the enqueue's
part by itself. A commit decided later than its writes allow is caught by
the enqueue's commit check, but a longer bank write path moves the commit
with it and is caught only by the opening rule, in the ``virus`` run.

The checker reads these signals of ``dsf_queue_manager``, all of them
connections between its units or its own ports: ``commit``,
``commit_first``, ``queue_nonempty``, ``grant``, ``pop_valid``,
``pop_drain``, ``retire``, ``bank_write``, ``bank_write_addr``,
``bank_read``, ``bank_read_addr``, ``sched_enable``, ``deq_hold`` and
``drop_disabled``, and the bench's ``virus_armed``. A copy of it that printed
every frame it watched found the rule met in all twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Frames watched
     - Read after 5 cycles
     - Longest latency (cycles)
   * - ``virus``
     - 4
     - 2
     - 6
   * - ``virus_valid``
     - 5
     - 5
     - 5
   * - ``mixed``
     - 2
     - 2
     - 5
   * - ``mpcp``
     - 19
     - 17
     - 6
   * - ``resets``
     - 148
     - 140
     - 126
   * - ``disable``
     - 26
     - 23
     - 15
   * - ``timeload``
     - 3
     - 2
     - 7
   * - ``traffic``
     - 7
     - 2
     - 12
   * - ``queue``
     - 105
     - 76
     - 10
   * - ``gatelimit``
     - 8
     - 8
     - 5

The ``registers`` and ``bridge`` runs commit no frame that meets the rule's
condition. The longer latencies were all reached behind reads of earlier
frames, with no idle bank cycle. The ``timeload`` row was measured before
that run took its load with the core held in reset, and was not measured
again. The checker itself holds the rule in the run as it is.

Reference model
---------------

``model/dsf_model.py`` models the block as it is seen at its ports. It takes
traffic manager frames and DBA messages and gives the frames expected on
XGMII:

- the preamble with the LLID field and its CRC-8, the payload and the FCS,
- the acceptance rules of the traffic manager port word by word, with the
  drop counter of the first broken rule,
- round-robin order over the indices, and the order of GATEs, other MPCP
  messages and data frames under the two run bounds,
- the gap and FEC rules as a word stream and as a checker of one,
- local time and the timestamps written into MPCPDUs.

The model has no cycle timing. It cannot say when a frame is committed or
which frame the builder holds at a reset, so the bench checks those outcomes
against rules and counters instead.

``python3 model/dsf_model.py --cases tests/cases`` writes the two case files
that the bench reads (``make cases``). ``dsf_traffic.hex`` holds the mixed
traffic run: a preload of every index and every length with scheduling off,
bad frames each followed by a good one, and traffic while frames leave, with
the fate of every frame, its CRC-8 and FCS, and the register values expected
after each phase. ``dsf_mpcp.hex`` holds six priority cases and their order.
The traffic case is written for ``LLID_COUNT`` 16, and the mixed run fails on
another count until the file is written again with ``--llid-count``. The
model's own tests (``make model-test``) hold it against values worked by hand
and against the worked values of the specification.

Runs
----

The bench has twelve runs, each selected with ``+test``, the most that the
sign-off takes. Release 1.1 added
``+test=gatelimit`` and moved the unlisted-address read of the ``registers``
run from 0x118 to 0x11C, first as a patch on a copy and, from release 1.2, in
``tb/`` itself. Release 1.3 gives the ``virus`` run its error events and keeps
release 1.2's virus unchanged as ``+test=virus_valid``, and appends five
rare paths that no run reached to the end of the ``resets`` run. Every other
run keeps its stimulus and its checks, and no line of ``tb/`` was removed but
the renamed virus task's name and the list of test names.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Findings and rules
     - Time (s)
   * - ``+test=virus +virus_reset_after=985``
     - The power workload, with its line reset placed for 150 MHz (below).
       Back-to-back 60-byte frames with random payload over every index, the
       first round in index order and later ones
       shuffled, MPCP messages at the DBA port's full rate, both interrupt
       enables set, and software rewriting the ``LLID`` table with its own
       values while it reads the statistics. One of each counted event takes
       the place of ordinary words and messages inside the power window
       (specification, Virus power): the four port drops, a malformed
       message, an index disabled and enabled again, a line reset that cuts a
       data frame, and three 65-byte frames that fill bank 0's second
       write-queue entry. Every ``tm_ready`` low is given its cause (the spill
       wait of exactly one cycle, a commit wait, or the buffer out of cells),
       and any other fails. Traffic runs for 6,000 core cycles and then
       drains.
     - DR-10, DR-13, DR-25 to DR-28
     - 0.7
   * - ``+test=virus_valid``
     - Release 1.2's virus, unchanged: valid frames and messages alone.
     - DR-10, DR-13
     - 0.4
   * - ``+test=mixed``
     - The model's traffic case: every index and the lengths 60, 61, 64, 65,
       124, 1514 and 1996, exact round-robin order of the preload, bad frames
       and traffic while frames leave, with every counter checked against the
       model.
     - DR-9, traffic manager port rules
     - 0.6
   * - ``+test=mpcp``
     - The model's priority cases, among them a GATE flood with one REGISTER
       waiting, single messages at random spacing, the four kinds of MPCP
       framing error each followed by a good message, the discard at a load
       and at a line reset with both MPCP queues full, and a line reset while
       the builder holds an MPCP message.
     - DR-4, DR-11, DR-15
     - 0.5
   * - ``+test=registers``
     - Reset values, RW, RO and W1C registers, registers past ``LLID_COUNT``
       and unlisted addresses, refused sizes and alignments, a back-to-back
       burst over the three domains with IDLE, BUSY and another slave, the
       interrupt paths, a W1C write against a hardware set, and ERROR to a
       domain in reset.
     - DR-5
     - 0.5
   * - ``+test=resets``
     - Each reset alone in mid-traffic with an
       access in the first cycle after it ends, a core reset that cuts a long
       frame with /E/, and all three resets together at the minimum length.
       Then the rare paths (release 1.3): a frame with ``tm_sof`` and
       ``tm_eof`` on one word, two ``tm_sof`` words back to back behind an
       open frame (the second lands in the spill register as a first word), a
       line reset in the first words of a 1996-byte frame, a line reset swept
       over the end of one frame cycle by cycle (60 trials over three
       lengths), and ``test_mode`` changed while every domain is in reset,
       with the reset bypass checked by the cycle in which ``tm_ready``
       rises.
     - DR-14, resets of one domain, coverage holes of release 1.2
     - 1.6
   * - ``+test=bridge +bridge_steps=38``
     - Each reset asserted at 38 points spread over a core or line register
       write or read, 0.6 target cycles apart, with the register checked
       afterwards. At 150 MHz a core-register transfer takes 150 ns (12 core
       and 7 fabric cycles), and 36 steps of 0.6 core cycles would span only
       144 ns, so ``design.json`` gives 38 (152 ns).
     - DR-7
     - 1.2
   * - ``+test=disable``
     - The buffer filled on one index, the index disabled in mid-frame and
       given a new LLID once it reads empty, then traffic on another index,
       and an index reassigned while a frame is received. Then a 60-byte frame
       popped behind a 1996-byte frame, its index disabled while the long
       frame is on the line, as below.
     - DR-6, DR-12
     - 0.4
   * - ``+test=timeload``
     - Six loads with many Gray bits changing, the first just after a line
       reset, with ``dba_time`` sampled in every core cycle and MPCP traffic
       running. Then a load written while the core is held in reset, which
       must be done 40 fabric cycles later.
     - DR-8, DR-15
     - 0.4
   * - ``+test=traffic +seed=1``
     - Random lengths and indices with idle cycles at the port, MPCP messages
       at random spacing, and scheduling switched off and on.
     - per-index order, gap and FEC rules
     - 0.4
   * - ``+test=queue``
     - The cases of the queue model (:doc:`queue_model`): inbound link, free
       at the last read, commit on an emptied queue, commit and pop in one
       cycle, five-word frames at five phases, a short disable during
       reception, a disabled index drained, and a missing ``tm_eof``. Then
       frames of two disabled indices queued between frames that are sent,
       long frames drained and sent while nine-word frames arrive, two
       disabled indices of short frames drained while nine-word frames
       arrive, 24 short bursts each waited out, and 65-byte and 60-byte
       frames in turn while 65-byte frames leave, at five phases, with
       ``QUEUE_EMPTY0`` read throughout and every idle index required to read
       empty.
     - DR-6, DR-9
     - 1.2
   * - ``+test=gatelimit`` (release 1.1)
     - GATE floods with other messages waiting, while a 1996-byte frame holds
       the builder, at limits 0, 1, 4 (reset, never written) and 7, with data
       frames waiting in some cases; the limit lowered from 7 to 2 and to 4
       and raised from 4 to 6 in mid-run; ``CTRL`` written 0 and then 1 in
       mid-run; ``MPCP_CTRL`` read after reset, after writes of all ones,
       0xFFFFFFF8 and other values, with 0x114, 0x11C and ``CTRL`` held
       apart from it, and after a core reset. Each run of GATEs and the order
       of every frame are checked against the model's case file
       (``tests/cases/dsf_gatelimit.hex``).
     - DR-17
     - 0.4

All twelve runs take about 8 s together in Verilator. ``make bench-seeds``
runs each of them again from random start states under eight seeds, which also
change the clock phases and every random choice, and all 96 runs pass
(release 1.3's RTL and bench, 5 minutes). Gate
simulation at sign-off adds its own random and all-ones starts.

The last case of the ``disable`` run covers DR-12 for a frame between its pop
and the FIFO. A 1996-byte frame of index 5 starts on the line, and a 60-byte
frame of index 6 is queued behind it. It is committed and popped within a few
cycles and then waits in the dequeue while the long frame is read at line
pace. Software clears ``ENABLE`` of index 6 40 core cycles after its frame
was accepted, and the bench checks that the long frame is still on the line
then. It checks these outcomes.

- ``QUEUE_EMPTY0`` shows index 6 not empty right after the write.
- Index 6 reads empty only once its frame has been handed to the FIFO, and
  software then writes a new LLID and sets ``ENABLE`` again.
- The popped frame is sent under its old LLID and counted in ``TX_FRAMES``
  and ``TX_OCTETS``, because the enable is sampled at the pop.
  ``DROP_DISABLED_COUNT`` does not move.
- A new frame of index 6 leaves under the new LLID, four frames of index 8
  follow, and ``FREE_CELLS`` reads 256 with every index empty afterwards.

The port cannot show that the frame was popped before the disable. A probe in
a scratch build found it in the dequeue's waiting slot at the write, popped
0.28 us before it, with the long frame in the reader.

The virus run prints these figures at 150 MHz with ``+virus_reset_after=985``
(the sign-off's bench in the release 1.5.1 run), beside release 1.5's run at
the default of 900 and release 1.3's at 137.5 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz, 985
     - 150 MHz, 900
     - 137.5 MHz
   * - ``enqueue_gbps``, first 1,000 core cycles of traffic, words of frames
       stored in a queue
     - 19.05 (992 words; goal at least 18.98)
     - 19.05 (992 words)
     - 17.46 (992 words; goal at least 17.4)
   * - ``virus_start_ns``, first word offered
     - 2,859.6
     - 2,859.6
     - 3,141.6
   * - ``virus_full_ns``, first cycle without a free cell
     - 10,385.5
     - 10,439.0
     - 11,468.0
   * - ``virus_window_cycles``
     - 1,129
     - 1,137
     - 1,145
   * - ``virus_spill_wait_ns``, ``virus_spill_wait_cycles``
     - 4,326.1, 1
     - 4,326.1, 1
     - 4,741.4, 1
   * - ``virus_commit_waits``
     - 0
     - 0
     - 0
   * - frames and MPCP messages accepted
     - 366 and 437
     - 368 and 435
     - 378 and 471
   * - 65-byte frames for bank 0
     - 3
     - 3
     - 3
   * - length, index and format drops, MPCP format errors
     - 1, 1, 2, 1
     - 1, 1, 2, 1
     - 1, 1, 2, 1
   * - frames of the disabled index discarded
     - 2 (index 1)
     - 2 (index 1)
     - 3 (index 3)
   * - line resets, length
     - 1, 160 ns (25 line, 24 core cycles)
     - 1, 160 ns (25 line, 24 core cycles)
     - 1, 160 ns (25 line, 22 core cycles)
   * - ``DROP_LINE_RESET_COUNT``, ``MPCP_DISCARD_COUNT``
     - 1, 9
     - 1, 10
     - 1, 9

At 150 MHz the bench's default line reset (``+virus_reset_after`` 900 core
cycles of traffic) falls at 9,099.5 ns and cuts index 14's frame, and index
15 then counts its first frame only at 14,284.1 ns, after the window, so its
statistics gate stays closed. ``design.json`` therefore gives the virus run
``+virus_reset_after=985``, and the sign-off names that run as its power
workload. ``make virus-probe`` builds the bench with a probe bound in, runs
the virus run as ``design.json`` gives it, and prints where the reset falls
and when each index first counts a frame. The table gives the runs with the
sign-off's simulator seed (``VIRUS_RUN='+verilator+seed+1 +test=virus
+virus_reset_after=N'``):

.. list-table::
   :header-rows: 1

   * - ``+virus_reset_after``
     - Line reset (ns)
     - Frame cut (20 line cycles after its /S/)
     - Index 15's first count (ns)
     - Window (ns)
   * - 900
     - 9,099.5
     - index 14
     - 14,284.1, after the window
     - 2,859.6 to 10,438.8
   * - 940
     - 9,483.5
     - index 15, counted before it reached the line
     - 9,184.6
     - 2,859.6 to 10,412.2
   * - 985, 1,030
     - 9,867.5
     - index 0
     - 9,184.6
     - 2,859.6 to 10,385.5
   * - 1,040
     - 10,251.5
     - index 2
     - 9,184.6
     - 2,859.6 to 10,385.5

The reset waits for the next data frame's /S/ after the given cycle count, so
it moves in steps of one data frame slot (384 ns). 985 lies in the middle of
the range that puts it at 9,483.5 or 9,867.5 ns, and at 1,040 the reset falls
134 ns before the window's end. Enqueue (19.05 Gb/s), commit waits (0) and
line-reset drops (1) are the same at every value, and the first five frames
are read 12 or 13 cycles after their first bank write at each, since the
latency checker passes.

The ``virus_valid`` run gives 19.20 Gb/s at 150 MHz (release 1.2's run gave
17.60 Gb/s, 3,141.6 to 11,308.0 ns, at 137.5 MHz). Sign-off's own bench and its gate-level runs give the
window that the power check uses (see ``runs/power_1_3.rst``).

The virus's counters are checked as the specification's virus section states:
the four port drops, ``MPCP_FORMAT_COUNT`` and ``DROP_DISABLED_COUNT`` with
their exact counts, the frames and messages lost at the line reset against
the sum of ``TX_FRAMES``, ``MPCP_TX_COUNT``, ``DROP_LINE_RESET_COUNT`` and
``MPCP_DISCARD_COUNT``, and both of the last two must move. ``TX_OCTETS`` is
then checked exactly, with the lost frames counted as sent taken to be the
oldest. Each event must fall inside the window, or the run fails.

Dequeue rate
------------

``tb/unit/dsf_rate_tb.sv`` connects ``dsf_queue_manager`` to ``dsf_builder``
with the MPCP inputs idle, and runs each traffic pattern against two sinks for
the builder's transmit FIFO port: one that never fills, and the transmit FIFO
itself read at line rate. Each run fills the buffer with scheduling off,
switches scheduling on and lets the buffer run out. Every byte is checked
twice, at the dequeue (with ``deq_bytes`` and ``deq_index``) and in every
entry that the FIFO port takes. There each frame must show /S/, the preamble
with its LLID field, its bytes in order, four FCS lanes and /T/, so a word of
the builder's input queue that is lost, repeated or overwritten fails the run
even where the RTL's overflow assertion is not simulated. ``make rate`` runs
both sinks in one simulation and passes on ``BENCH PASS``. The plusarg
``+sink=free`` or ``+sink=stall`` runs one sink alone.

With the free sink, the test counts the idle cycles at the dequeue between
its first and last word and fails on any of them, and on ``deq_hold``.

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Frames
     - Words
     - Cycles
     - Words per cycle
   * - 60
     - 250
     - 1000
     - 1000
     - 1.000
   * - 61
     - 250
     - 1000
     - 1000
     - 1.000
   * - 64
     - 250
     - 1000
     - 1000
     - 1.000
   * - 65
     - 125
     - 625
     - 625
     - 1.000
   * - 1514
     - 10
     - 950
     - 950
     - 1.000

The dequeue moves one word per core cycle at every length, so DR-3 is met,
and ``deq_hold`` stays low throughout. An earlier queue manager lost a cycle
about every eight one-cell frames (0.955 words per cycle at 60 bytes), which
this test showed before the number of frames allowed between pop and builder
was raised.

The stalling sink is ``dsf_tx_fifo``, read at one entry every four line
cycles (6.4 ns, asynchronous to the core clock) as the line transmitter reads
it, so ``fifo_full`` comes from the FIFO's own pointer synchronizers. The line
carries 10 Gb/s against the 19.2 Gb/s of one word per core cycle, and the
builder's gaps carry the FEC room, so the FIFO fills at every length and
``deq_hold`` acts. Two runs also withhold read slots: a stall of 1 to 48 slots
starts at about one slot in sixteen, which stops the builder long enough for
its input queue to reach the hold. Here the dequeue's rate is set by the line,
so each stalling run checks instead that:

- the line takes an entry at every read slot from the run's first entry to
  its last, so the hold never lets the FIFO run dry,
- ``deq_hold`` rises,
- the builder's input queue (``queue_count``) never holds more than 20 words.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Words per cycle
     - Entries in read slots
     - Slots withheld
     - ``deq_hold`` cycles
     - Queue peak (words)
     - Longest gap (bytes)
   * - 60 bytes
     - 250
     - 0.374
     - 718 of 718
     - 0
     - 1,693
     - 19
     - 28
   * - 65 bytes
     - 125
     - 0.455
     - 377 of 377
     - 0
     - 763
     - 20
     - 27
   * - 1514 bytes
     - 10
     - 0.469
     - 550 of 550
     - 0
     - 1,076
     - 20
     - 242
   * - 1514 bytes, stalls
     - 10
     - 0.185
     - 550 of 550
     - 946
     - 4,189
     - 20
     - 242
   * - 60 to 1514 bytes
     - 22
     - 0.464
     - 573 of 573
     - 0
     - 1,139
     - 20
     - 213
   * - 60 to 1514 bytes, stalls
     - 22
     - 0.226
     - 573 of 573
     - 760
     - 3,378
     - 20
     - 215

The hold loop lets 6 words follow the cycle in which ``queue_count`` reaches
``HOLD_LEVEL`` (14). ``deq_hold`` is registered one cycle later, and a send
that the hold just misses reaches the queue 5 cycles after it (read request,
macro input, output flop, dequeue output register). The peak is therefore
14 + 6 = 20 of the 22 words, and every stalling run but the 60-byte one
reaches it. The builder's sizing allows 8 words after the hold, so the loop has two
words of margin today. We hold the peak at 20 rather than 22, because a
stage added to the loop must lower ``HOLD_LEVEL`` by one (DR-33), and the
run should fail on a stage that was not paid for before it can overflow the
queue.

``make rate-bad`` raises ``HOLD_LEVEL`` in copies of the RTL, as listed in
``tests/cases/rate_hold_faults.txt``. The free sink must pass each copy, and
the stalling sink must fail with the listed messages. That run goes on past
the RTL's assertions, so the scoreboard is reached too.

.. list-table::
   :header-rows: 1

   * - ``HOLD_LEVEL``
     - Free sink
     - Stalling sink
   * - 15 (one higher)
     - passes
     - fails in five of its six runs on a peak of 21 words
   * - 17 (three higher)
     - passes
     - fails on a peak of 22 words, then on the overflow assertion, and the
       scoreboard finds the overwritten word (frame 344, bytes 0 to 15)

Both copies fail as they must (1 min 16 s with a build of each). While the
peak check was being written, copies at 16 and at 10, 6 and 3 were also run
with the stalling sink. At 16 the queue peaked at exactly 22 words and no
word was lost. At 10, 6 and 3 every read slot was still filled, because the
FIFO's eight entries cover the dequeue's restart. No check of the rate test
bounds ``HOLD_LEVEL`` from below, since the FIFO depth and not the hold level
keeps the line busy.

Planted faults
--------------

Every check of the bench must be seen to fail. Besides the failures that the
bench found while it was brought up, ``make sim-faults`` plants each fault of
``tests/cases/bench_faults.txt`` in a copy of the RTL and runs the run named
with it, which must fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - CRC-8 polynomial 0x05
     - ``mixed``
     - CRC-8 0x69 for LLID 0x1000, expected 0x12
   * - CRC-32 polynomial with its last bit set
     - ``mixed``
     - FCS 0x485DF700, computed 0x6A0A301E
   * - timestamp correction of 3 quanta
     - ``mpcp``
     - timestamp 0x2FD but ``dba_time`` 0x2FA 15.9 ns after its reference word
   * - local time stepping at phases 0 and 3
     - ``mpcp``
     - timestamp off the phase of local time by one
   * - FEC threshold of 28
     - ``virus``
     - /S/ with FEC credit 27
   * - deficit idle count held to 2
     - ``traffic``
     - a 23-byte gap that the deficit idle count does not explain
   * - round-robin pointer moved two places
     - ``mixed``
     - index 2 served where round robin gives 1
   * - ERROR without its second cycle
     - ``registers``
     - ERROR response without its second cycle

A W1C write that wins over a hardware set in the same cycle is not caught by
the bench, for the reason given below. The register proofs catch it (see
`Register proofs`_).

Mutants
-------

The sign-off mutant run draws single-bit faults in the RTL and counts one as
caught when a bench run fails or hangs. Sign-off builds the mutants into a
flattened netlist and runs its own build of the bench, without the checkers
inside the queue manager, so it counts only what the ports show. The run of
RTL freeze left six survivors. We applied each of them by hand to a copy of
the RTL, built the bench with the checkers on that copy, and ran all ten runs.
With the commit-hold case added, the sign-off groups ``bench``, ``coverage``
and ``mutants`` pass. In the release 1.3 run the mutant run catches 29 of the
30 mutants drawn over all modules (bar 26) and 18 of the 20 in control logic
(bar 14). Its survivors are the equivalent one in ``dsf_mpcp_buffer.sv``, the
unreachable one in ``dsf_dequeue.sv`` and the late commit, now at line 505 of
``dsf_enqueue.sv``, which only the commit checker sees. The table gives the
survivors of every run since RTL freeze, with the line numbers of their own
run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Status
   * - ``dsf_dequeue.sv`` line 448, one comparison of the in-flight list stuck
       at 1
     - an index reads not empty while the in-flight list holds a frame of
       another index
     - caught at the ports by the ``queue`` run, which requires every idle
       index to read empty (``QUEUE_EMPTY0 0xffff0000 shows idle indices
       0x0000ff01 as not empty``)
   * - ``dsf_mpcp_buffer.sv`` line 133, bit 2 of the sum inverted in the test
       ``< 8``
     - nothing
     - equivalent, by an exact argument. The sum of a 4-bit count and one bit
       is at most 16 and is below 8 exactly when its bits 4 and 3 are 0, so
       bit 2 never changes the result. The hand-made copy passes every run.
   * - ``dsf_queue_store.sv`` line 94, the load of the second link queue
       entry's data stuck at 0
     - a link written from the second entry would carry stale data
     - unreachable. The entry is loaded only when the link queue goes to two
       writes, and the link queue proof shows that it never does under the
       link port rules. The checker holds every run to those rules and to a
       depth of one, and the hand-made copy passes every run. Release 1.3
       removes the entry, so the mutant can no longer be drawn.
   * - ``dsf_enqueue.sv`` line 512, bit 0 of the bank 0 marker inverted as
       the second pending entry moves to the first
     - the younger of two pending frames waits for one bank 0 write too many,
       or too few
     - caught by the commit checker in the ``queue`` run's commit-hold case
       (``enqueue commit of the frame at cell 2 not taken in the cycle after
       its writes were issued``), and at the ports by the same case, where
       the last frame of a burst never leaves (``commits held by bank reads:
       2 frames still due after 200000 ns``). The mutant acts only when the
       younger frame is armed as the older one commits. That needs the older
       commit held two cycles by bank 0 reads, which no earlier case reached.
   * - ``dsf_enqueue.sv`` line 494, ``link_done`` inverted in the link marker
       of the oldest pending frame
     - the commit counts down in cycles without a link write instead of with
       one, so it comes a cycle late or early
     - caught by the commit checker in seven runs, first in ``mixed``
       (``enqueue commit of the frame at cell 39 not taken in the cycle after
       its writes were issued``). The ports do not show it, because the
       specification leaves the commit cycle open.
   * - ``dsf_dequeue.sv`` line 96, the tag match of a returning descriptor
       stuck at 1 for the waiting frame
     - the waiting frame could take the descriptor of the frame in the reader
     - unreachable. The tag decides only when a descriptor returns while the
       waiting frame lacks its own and carries the other tag, and the
       descriptor proof shows that this never happens while pops are at least
       three cycles apart. The checker holds every run to that spacing, to the
       descriptor latency and to the condition, and the hand-made copy passes
       every run. A frame that took another frame's descriptor would fail the
       checker's comparison with the descriptor returned for its own pop.

Five proofs in ``formal/`` back the unreachable survivors and the branches
that no run covers (``make queue-proofs``). Each takes its unit alone, with the unit's own assertions
removed and every input free apart from the rules below, and ``abc pdr``
proves the property for every reachable state. Each proof has cover
statements that must be reached, and each fails once any one of its rules is
dropped (``tests/cases/queue_proof_faults.txt``), so no rule is idle.

The rule of ``dsf_queue_table_grant`` that bounds an index to 256 frames needs
a case of its own. A frame count is 9 bits wide, so without the rule it wraps
to 0 on the 512th commit to one index, and the scheduler grants that empty
index two cycles later, at step 514 from reset. No shorter failure exists. No
engine that we tried reaches this depth unaided within 10 minutes: ``abc pdr``
got to frame 14, and ``abc bmc3``, smtbmc with Z3 and smtbmc with Yices found
nothing, even when told to check step 514 alone. The k-induction step of
smtbmc fails at depth 20 both with the rule and without it, from states that
cannot be reached, so it says nothing about the rule. The case therefore puts
a narrower rule in its place, under which the scheduler runs only while index
0 holds 511 frames. ``abc pdr`` then finds the wrap and the grant of the empty
index (``a_grant_ready_head``) in about 25 s. A narrower environment adds no
trace, so this is a real failure of the proof without its rule, and with the
rule kept the same proof passes because the scheduler never runs. The case
does not show that the prover would find the failure by itself, and it
exercises only index 0 and only the grant property. ``make queue-proofs`` then
gives 20 passed in 1 min 54 s. The comment at the rule in the frozen
properties file still says that the fault list has no line for it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Rules assumed
     - Property
   * - ``dsf_queue_store_link``
     - head refreshes at least three cycles apart, one chase read out at a
       time, and link writes at least two cycles apart with a gap of four or
       more between two gaps of two
     - the link queue never holds two writes
   * - ``dsf_dequeue_descriptor``
     - pops at least three cycles apart, and each descriptor returned three
       cycles after its read
     - no descriptor returns to a waiting or reader frame that lacks its own
       and carries the other tag
   * - ``dsf_queue_store_desc``
     - descriptor writes at least four cycles apart (one a frame of four
       words or more), and descriptor reads at least three cycles apart
     - the one-entry descriptor queue never takes a write while its entry is
       held and not leaving
   * - ``dsf_dequeue_ahead``
     - one link returned for each chase read, after it
     - a link never arrives while both ahead entries are full, and no chase
       read starts while the last one is out
   * - ``dsf_queue_table_grant``
     - a head refresh returns exactly three cycles after its read, and no
       index commits a frame while it holds 256
     - no grant names an empty index or one whose head refresh is pending,
       and no commit meets a pending head that the same cycle's pop empties

A first version of the link queue proof assumed only that link writes are
two cycles apart. It failed on writes at cycles 1, 3, 6 and 8 with reads in
two of every three cycles, a pattern that the enqueue cannot make, because a
gap of two only leads into an inbound link and the next write after an
inbound link is at least three cycles later. The rule on gaps was added for
that, and the bench checks it in every run.

The bound checkers are themselves seen to fail. ``make bench-faults`` plants
each fault of ``tests/cases/bench_internal_faults.txt`` in a copy of the RTL
and runs the run named with it, which must print every message listed there.
The list holds the two commit mutants and the in-flight mutant above, and a
fault for each other check: a wrong committed frame, link and descriptor queues
that take a write while their one entry is held, wrong link and descriptor data
at the macros, link writes on every word and on every second word, a second
chase read, a scheduler without its next-frame credit (pops one cycle apart,
twice), a descriptor one cycle early, a wrong descriptor field, bank 0 given a
single write-queue entry (caught in the ``virus`` run by the bank's depth
check), and a port that stays ready after the last free cell (caught by the
window's free-list check). All 17 are caught (release 1.3's RTL, 62 minutes
with a build of the bench for each). An 18th fault holds the scheduler's
eligible set back one cycle after an index turns non-empty, which adds a cycle
between commit and first read. ``make bench-latency-bad`` runs it alone (one
build and the ``virus`` run, 5 minutes), and the run fails on both latency
rules: the first frame is read 6 cycles after its commit with idle banks in
the 5th, and the fourth and fifth frames 15 cycles after their first bank
write. At 150 MHz all but one are caught on release 1.5's RTL (the release
commit, four shards side by side). The descriptor queue's depth fault is
missed by its ``mixed`` run, which no longer fills that queue while its entry
is held, and stays in the list as a miss. At 7.2727 ns the same build catches
it in ``mixed``, and at 6.6667 ns eight other runs do, so a 19th entry plants
the same fault for the ``virus`` run, which catches it. Verilator runs
the RTL's own immediate assertions, which stop a run at their first failure,
so these runs go on past them to reach the checkers. Only the check for a
descriptor that returns to a reader frame lacking its own has not been seen
to fail, because none of these faults reached that state.

Lines and branches that no run covers
-------------------------------------

The sign-off's coverage check on release 1.3's RTL and bench leaves five
branches that no run takes (``build/signoff/dsf/coverage/uncovered.txt`` of
the release run, which counts 99.70% of lines and 99.35% of branches covered).
Release 1.2 left sixteen. Of those, the line reset that
outlasts ``line_down`` in the builder (``dsf_builder.sv`` lines 464, 466 and
658), a first word with both ``tm_sof`` and ``tm_eof`` (``dsf_enqueue.sv``
line 259), a ``tm_sof`` word that lands in the spill register (line 673) and
the reset bypass in test mode (``dsf_reset_sync.sv`` line 23) were reachable
and now have a test at the end of the ``resets`` run. The second entries of the link and
descriptor write queues (``dsf_queue_store.sv`` lines 87, 94, 199 and 206)
could never load and were removed with their 58 flops, as the banks' second
entries were. The five that remain cannot be reached at the ports:

.. list-table::
   :header-rows: 1

   * - Branch
     - Why no run reaches it
     - Shown by
   * - ``dsf_dequeue.sv`` line 296, a pop while the ahead queue holds two
       links and a third arrives
     - A chase read is issued only while the queue and the arriving link
       hold fewer than two, with one read out at a time, and links arrive
       only for chase reads, so a returning link never meets two held ones.
     - the proof ``dsf_dequeue_ahead`` (``make queue-proofs``), which fails
       once its rule (a link returns only for a read that is out) is dropped
   * - ``dsf_queue_table.sv`` line 173, a grant of an index with no frame or
       with its head refresh pending
     - The scheduler's candidates are two cycles old, an index granted in
       the three cycles before is skipped, and the head refresh returns
       exactly three cycles after the grant.
     - the proof ``dsf_queue_table_grant``, with its rule on the refresh
       latency dropped it fails
   * - ``dsf_queue_table.sv`` line 176, a commit onto an index whose head
       refresh is still pending while the same cycle's pop empties it
     - as line 173
     - the proof ``dsf_queue_table_grant``, which fails once either of its
       rules is dropped (the 256-frame rule with a narrower rule in its place,
       because the failure lies 514 cycles deep)
   * - ``dsf_enqueue.sv`` line 274, a word of an open frame held at the skid
       buffer's head
     - Every term of the word's condition holds. A word's bank took no write
       in the cycle before except at a frame start, ``tm_ready`` shows a
       prefetched free cell, the inbound link is pushed in the cycle after
       the frame starts, and a third frame's last word comes at least eight
       cycles after the first's, whose commit is decided at most five cycles
       after its last word. The margin is one cycle, after a frame of 4k+1
       words (k of 2 or more) and two minimum frames.
     - argument only. The hold stays, because the pending frames' order
       rests on it, and the virus counts no commit wait at the port
   * - ``dsf_enqueue.sv`` line 615, a free-bitmap context clocked with
       neither a set nor a clear
     - The context's clock gate opens only on a set, a clear or reset, and
       reset clears the register first.
     - argument only; in scan shift the flops take scan data

Release 1.4 cases
~~~~~~~~~~~~~~~~~

The patched bench (``eco/free_list_empty.patch``, run on the copy in
``build/eco/source``) checks ``ID`` 0x4453_4602 wherever the bench read it
before, and ``STATUS`` bit 7 in three runs, since the sign-off's twelve runs
are all taken. Every earlier case keeps its stimulus and checks. The bench's
``expected_status()`` models bit 7: a run-out sets it only after
``FREE_CELLS`` has been 32 or more, a clearing write clears it, and a core
reset clears and re-arms it. The exact ``STATUS`` checks after the virus,
``virus_valid`` and ``disable`` runs expect bit 7 from that model, because their
stimulus keeps a backlog.

- ``registers`` (appended): ``IRQ_ENABLE`` written with all ones reads 0xFF,
  and 0xFFFFFF80 reads 0x80. With the bit 7 enable alone, ``irq`` and
  ``DOMAIN_STATUS`` stay low while ``STATUS`` is clear or holds bit 1 alone.
  Writes of 0xFFFFFF00 and all ones to ``STATUS`` leave bits 31:8 at 0.
- ``queue`` (appended, scheduling off so that nothing frees a cell): with one
  free cell bit 7 is clear, taking the last cell sets it, a clear holds for
  six reads while ``FREE_CELLS`` stays 0, a recovery to 24 to 31 cells and a
  second run-out leave it clear, and a recovery to 32 or more and a run-out set
  it. ``STATUS`` after the queue cases is checked exactly (0x8E).
- ``disable`` (appended, DR-30's case): back-to-back 60-byte frames until
  ``FREE_CELLS`` reads 0, with ``STATUS`` read where ``FREE_CELLS`` shows
  that bit 7 must still be clear. At the run-out ``STATUS`` reads 0x80, and
  ``irq`` and ``DOMAIN_STATUS`` bit 2 follow ``IRQ_ENABLE`` bit 7. The bit is
  cleared under the backlog and read 40 more times with ``FREE_CELLS``, which
  falls to 0 again 19 to 25 times and cannot reach 32 between reads (at most
  one freed cell per four cycles). A drain to 32 to 34 cells leaves ``STATUS``
  at 0, and a second backlog sets the bit and raises ``irq``.

The virus run is unchanged up to its window's end, and its figures equal
release 1.3's. On the copy, ``make bench`` passes 12 of 12 runs,
``make bench-seeds`` 96 of 96, and the sign-off's coverage and mutants give
release 1.3's figures (99.70% of lines, 99.35% of branches, mutants 96.7%
with control 90%, the same three survivors). Scratch copies of the RTL with a
level set, a set at every fall to 0, a re-arm at 64 cells, a set while
``FREE_CELLS`` is under 64, bit 7 left off the interrupt, and release 1.3's
RTL each failed the ``disable`` or ``queue`` run. A copy in which the clear
wins at bit 7 passes every run, so that rule rests on the register proof. No
case makes ``tm_ready`` fall in a commit wait with cells free, so the rule
that bit 7 follows ``FREE_CELLS`` alone is not tested by the bench, and in the
virus, ``virus_valid`` and ``disable`` runs the run-out is taken from the
stimulus without a read of ``FREE_CELLS``.

What the bench cannot see
-------------------------

- A hardware set meeting a clearing write in the same core cycle. The cycle in
  which a write reaches the core moves by one with the phase of the clocks,
  so the bench sweeps the event over the write and checks that the outcome
  goes from cleared to set within a few offsets. A design in which the clear
  won would give the same picture one cycle later. The register proofs check
  that exact cycle for every ``STATUS`` and ``LINE_STATUS`` bit and fail on a
  copy of the RTL in which the clear wins (see `Register proofs`_).
- Which index round-robin serves first. The bench takes the first index as
  given and checks every later choice.
- The cycle in which a frame is committed, so no disable is aimed exactly at
  the commit. The commit checker holds that cycle inside the enqueue.
- The ``QUEUE_EMPTY`` bits of indices at or above ``LLID_COUNT`` after reset.
  The interface gives only their reset value of 1, which the bench checks.
- Whether a second write of 1 to ``TIME_CTRL.LOAD`` in a load is ignored. A
  load takes less time than an AHB-Lite write, so the bench cannot place one
  inside another.

Register proofs
---------------

The core and line register blocks are also proved outside the testbench,
against the access rules of Tikopia-DSF interface (section Registers) and the
register-block signals of the specification (section Register blocks).
``formal/dsf_core_regs_props.sv`` and ``formal/dsf_line_regs_props.sv`` each
instantiate the unchanged block, ``dsf_core_regs`` with ``LLID_COUNT`` 16 as
built, and drive its inputs freely within the assumptions below. SBY proves
every assertion by k-induction, so it holds in every reachable state and not
only up to a depth, and it must reach every cover statement. Yosys reads the
SystemVerilog with its built-in ``read_slang`` front end. The latch clock
gates of the LLID table are folded into enables of the flops behind them
(``formalff -declockgate``), so every step of a proof is one clock cycle, and
the run fails if a latch is left over.

.. list-table::
   :header-rows: 1

   * - Rule
     - Core block
     - Line block
   * - Read-write fields take exactly the written bits, hold in every other
       cycle and read back with the reserved bits 0
     - ``CTRL``, ``IRQ_ENABLE``, ``LLID[0]`` to ``LLID[15]`` (LLID field and
       ``ENABLE``)
     - ``TIME_LOAD_VALUE``, ``LINE_IRQ_ENABLE``
   * - A W1C bit is set by a set alone and by a set in the cycle of a
       clearing write, cleared by a 1 alone, left by a 0, and held with
       neither (through reads too)
     - ``STATUS`` bits 0 to 6, set by the strobes of the event counters, and
       bit 7 (``FREE_LIST_EMPTY``, release 1.4), set by the free list event
     - ``LINE_STATUS`` bit 0 (frame cut) and bit 1 (load done)
   * - Read-only registers return the hardware value, and no write changes
       them
     - ``FREE_CELLS``, ``QUEUE_EMPTY0`` and ``QUEUE_EMPTY1`` with every bit
       above index 15 at 1, and reads from 0x400 to 0x7FF passed to the
       statistics block with its data returned
     - ``LOCAL_TIME``, and ``LINE_FRAMES``, ``LINE_MPCP`` and ``LINE_ERRORS``,
       which count their event by one and wrap
   * - ``TIME_CTRL.LOAD``
     -
     - a write of 1 starts a load and the end of the load clears it. A write
       of 0, and a write of 1 during a load, change nothing.
   * - Unlisted addresses and reserved bits
     - read 0, and a write to an address without a writable register changes
       no register
     - the same
   * - Reset values
     - every register at its reset value in reset and in the first cycle
       after it
     - the same, and ``reg_rdata`` kept through a line reset
   * - Interrupt
     - ``core_irq`` is the OR of ``STATUS`` AND ``IRQ_ENABLE``, one cycle later
     - ``line_irq`` is the OR of ``LINE_STATUS`` AND ``LINE_IRQ_ENABLE``,
       registered together with the status bits
   * - Handshake
     - ``reg_done`` two cycles after every ``reg_request``, with the value
       taken in the cycle between, and the block's own one-access assertion
     - ``reg_done`` one cycle after every ``reg_request``, with the value of
       the request cycle. ``reg_rdata`` changes only after a request.

The hold property of each register is conditioned only on a write to its own
address, so it is also the aliasing check. A write to any other address,
mapped, reserved or unlisted, must leave the register as it was. One more
property checks all registers together after a write to an address without a
writable register. The proofs also settle two points that the bench cannot
reach (see `What the bench cannot see`_). A second write of 1 to
``TIME_CTRL.LOAD`` in a load is ignored, and the ``QUEUE_EMPTY`` bits of
indices at or above ``LLID_COUNT`` read 1 at all times.

Bit 7 is set by a model of the free list event in the properties file,
written from ``free_cells`` alone. The model is armed by a count of 32 or
more (bits 8:5 not all 0) and disarmed by its own set, which is a count of 0
while armed. ``free_cells`` takes any value in any cycle, so the count may
jump by any amount, and no rule holds it. The block's armed flop cannot be
seen at the ports, so one assertion holds it equal to the model. Without it
the induction would start from states in which the two disagree while the
count stays between 1 and 31. That assertion is not what catches a wrong
event. With it removed, a bounded run of 12 cycles still failed on
``a_status_set``, ``a_status_sticky`` or ``a_status_clear`` for copies of
the block with the threshold at 31 or 64, with the event armed at every
count above 0, without the disarm, and with a level set. Covers reach a
first set, a set that meets a clearing write, a fall to 0 that finds the
event disarmed after a clear, a second set after a re-arm, and ``core_irq``
from bit 7 alone.

Every other input is free in every cycle, including the counter strobes,
``frame_cut``, ``load_done``, ``local_time``, ``index_empty``,
``free_cells``, ``stats_rdata`` and the write data. ``load_done`` may even
come without a load. The environment is held only to what the bridge and the
slave guarantee:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - ``test_enable`` is 0
     - it is ``scan_en``, which must be 0 in functional operation
   * - the reset is asserted in the first cycle, may be asserted in any
       cycle, and is released at a cycle boundary
     - the reset synchronizer releases it just after a clock edge
   * - no ``reg_request`` while the reset is asserted
     - the bridge's target half shares the reset, and its request
       synchronizer holds 0 in it
   * - core block only: no ``reg_request`` from one request until its
       ``reg_done``
     - the bridge stays busy until it sees ``reg_done``, and then waits for
       its acknowledge to fall
   * - ``reg_addr`` is word-aligned, 0x100 to 0x7FC for the core block and
       0x800 to 0xFFC for the line block
     - the slave serves only word transfers at word addresses and passes each
       domain's range to its own bridge

The line block answers in the cycle after every request, so its proof needs
no spacing of requests.

.. list-table::
   :header-rows: 1

   * - Block
     - Engine
     - Induction depth
     - Assertions
     - Covers
     - Result
   * - ``dsf_core_regs``
     - smtbmc, Yices
     - 6 cycles
     - 77
     - 73, all reached within 10 cycles
     - PASS
   * - ``dsf_line_regs``
     - smtbmc, Z3
     - 4 cycles
     - 28
     - 24, all reached within 10 cycles
     - PASS

The line proof runs on Z3 because its counter properties are sums, and the
installed Yices can pass a false property over a wide sum. The core proof
holds no sum. Both blocks are also proved by ``abc pdr`` (20 s and 5 s) when
the engine is swapped by hand, which we did once as a check of the engine.

Release 1.4's register proofs are those of the patched copy. ``make eco-ci``
runs its lint, ``make formal`` and ``make formal-bad`` in ``build/eco/source``,
in CI and in ``make signoff``. The tree's own ``make formal`` and ``make
formal-bad`` still prove release 1.3's frozen sources, whose bad case is
``tests/cases/regs_clear_wins.patch``. The bench reaches only the ports and
cannot place a clearing write in the cycle of bit 7's set, so the rule that the
set wins rests on the proof alone. What follows is the copy's run.

``make formal`` runs both proofs with their covers in about 13 s wall time
on three processes, and fails on any result but PASS. ``make formal-bad``
takes 5 s. It copies ``rtl/``, ``formal/`` and ``tb/models/`` to
``build/formal/clear_wins``, applies
``tests/cases/regs_free_list_clear_wins.patch``, and runs the same proofs
there. The patch lets a clearing write win over the set of ``STATUS`` bit 7
in the core block, leaving bits 0 to 6 as they are, and over both
``LINE_STATUS`` bits in the line block. The run passes only when each proof
fails with ``a_status_set_wins`` as its one failed assertion and the proof
without that assertion still passes on the patched copy. The line proof fails
at step 2, where a set and a clear met in the first cycle out of reset. The
core proof fails at step 3, because the event must be armed one cycle before
it can set:

.. code-block:: text

   [core_prove] summary:   failed assertion dsf_core_regs_props.a_status_set_wins at dsf_core_regs_props.sv:356.7-356.77 step 3
   [core_prove] DONE (FAIL, rc=2)
   [core_without_set_wins] DONE (PASS, rc=0)
   [line_prove] summary:   failed assertion dsf_line_regs_props.a_status_set_wins at dsf_line_regs_props.sv:286.7-286.77 step 2
   [line_prove] DONE (FAIL, rc=2)
   [line_without_set_wins] DONE (PASS, rc=0)

``FORMAL_BAD_PATCH`` names another patch for the same run. A patch that
reverses bits 0 to 6 of ``STATUS`` instead, with bit 7 as built, also fails
the core proof on ``a_status_set_wins`` alone, at step 2.

Each block is proved alone. The bridge, the statistics block, the local-time
unit and the queue manager are free inputs here, so the counts of
``TX_FRAMES`` and the event counters, the reset values of ``FREE_CELLS`` and
``QUEUE_EMPTY``, and the time-load handshake are left to the bench. The clock
gates are taken as ideal enables, and their timing is left to sign-off.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make bench``
     - builds the bench in Verilator with the checkers inside the queue
       manager and runs every run of ``design.json``
   * - ``make bench-seeds``
     - every run from random start states under eight seeds
   * - ``make bench-faults``
     - the planted faults of the checkers inside the queue manager
   * - ``make bench-latency-bad``
     - the planted fault of the commit-to-read latency alone
   * - ``make queue-proofs``
     - the link queue and descriptor proofs, their covers, and each proof
       without one of its rules
   * - ``make formal``, ``make formal-bad``
     - the register proofs, and the same proofs on a copy of the RTL in which
       a clearing write beats a hardware set, which must fail
   * - ``make rate``
     - the dequeue rate unit test, with the free and the stalling sink
   * - ``make rate-bad``
     - the stalling sink on copies of the RTL with ``HOLD_LEVEL`` raised,
       which must fail while the free sink passes
   * - ``make model-test``
     - the model's own tests
   * - ``make cases``
     - writes the case files again from the model
   * - ``make sim-bench``, ``make sim-verilate``, ``make sim-rate``
     - the same runs in the project's simulator, four-state and two-state
   * - ``make sim-faults``
     - the planted faults
