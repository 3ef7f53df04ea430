Tikopia-DSF specification
=========================

Tikopia-DSF is the whole downstream MAC of a one-port 10G-EPON OLT, built flat
in IHP SG13G2. Frames from the traffic manager are cut into 64-byte cells,
queued per LLID index in one SRAM buffer and sent round-robin. The builder
adds the 10G-EPON preamble, splices in MPCP messages from the DBA engine and
stretches the gaps so that the PCS has room for its FEC parity. Past the
transmit FIFO, the line domain writes the MPCP timestamps, appends the FCS and
drives a 64-bit XGMII towards the PCS.

What is seen at the ports and registers is specified in :doc:`interface`. The
units are described in their own design notes (:doc:`design/queue_manager`,
:doc:`design/builder`, :doc:`design/line` and :doc:`design/registers`), and
the queue protocol is model-checked as described in :doc:`queue_model`. The
review of the plan is kept in :doc:`design_review`, and the chip top's side of
the block in :doc:`integration`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``dsf_enqueue``
     - core
     - traffic manager skid buffer, length and index checks, cell allocation,
       bank write requests, link and descriptor writes, frame commit
   * - ``dsf_free_list``
     - core
     - 256-bit free bitmap in flops, two prefetched free cells
   * - ``dsf_cell_bank`` (4)
     - core
     - two 256x64 SRAMs side by side, read port with priority, write queue
       of two entries (bank 0) or one (banks 1 to 3), output flops at the
       macros
   * - ``dsf_queue_store``
     - core
     - link SRAM (256x16) and descriptor SRAM (256x32), reads first, writes
       queued in one entry each
   * - ``dsf_queue_table``
     - core
     - head, tail and frame count per index in flops, commit and pop of the
       same index in one cycle
   * - ``dsf_scheduler``
     - core
     - round-robin over indices with frames, pipelined
   * - ``dsf_dequeue``
     - core
     - descriptor read, link walk, bank reads in order, cell free, drain of
       disabled indices
   * - ``dsf_mpcp_buffer``
     - core
     - DBA skid buffer, GATE and other queues, two 64x64 SRAMs read as one
       128-bit word
   * - ``dsf_builder``
     - core
     - frame selection, preamble with LLID and CRC-8, byte realignment, FCS
       and timestamp marks, gap and FEC room, FIFO writes
   * - ``dsf_stats``
     - core
     - per-index frame and octet counters, event counters
   * - ``dsf_core_regs``
     - core
     - LLID table, control, W1C status, interrupt enables
   * - ``dsf_tx_fifo``
     - core to line
     - 8 entries of ``dsf_pkg::fifo_entry_t``, Gray pointers
   * - ``dsf_line_tx``
     - line
     - FIFO read, entry unpack, timestamp write, CRC-32, FCS insert, XGMII
       output register
   * - ``dsf_local_time``
     - line
     - 32-bit MPCP time in 16 ns quanta, Gray copy to ``dba_time``, load
       handshake
   * - ``dsf_line_regs``
     - line
     - local-time load, line counters and status
   * - ``dsf_ahb_slave``, ``dsf_reg_bridge``
     - fabric
     - AHB-Lite slave, fabric registers, four-phase bridges to the core and
       line register blocks
   * - wrappers
     - all
     - ``dsf_sram_256x64``, ``dsf_sram_256x16``, ``dsf_sram_256x32``,
       ``dsf_sram_64x64``, ``dsf_clock_gate``, ``dsf_sync``,
       ``dsf_reset_sync``

``dsf_queue_manager`` groups the first seven units.

Data flow and rates
-------------------

The traffic manager port and the bank word are 128 bits wide at 150 MHz,
which is 19.2 Gb/s. The enqueue writes one word per core cycle and the dequeue
reads one, so each side moves 19.2 Gb/s against the 10 Gb/s of the line
(64 bits at 156.25 MHz). The margin lets the buffer take bursts at the traffic
manager's full rate, and it lets the dequeue fill the transmit FIFO faster than
the line drains it.

A minimum frame (``tm_bytes`` = 60) is four bank words, 64 bank bytes. On the
line it takes these bytes:

.. list-table::
   :header-rows: 1

   * - Part
     - Line bytes
   * - /S/ and preamble with LLID and CRC-8
     - 8
   * - frame
     - 60
   * - FCS
     - 4
   * - /T/ and Idle up to the next /S/, deficit idle count only
     - 9 to 15, mean 12
   * - FEC room, in whole words
     - 0, 8 or 16, mean 7.9
   * - total
     - 84 to 100, mean 91.9

The gap and the FEC room are derived in `Gap rules`_. A minimum frame thus
takes at most 100 line bytes, 3.1 FIFO entries, and 2.9 entries on average.
The FIFO takes one entry per core cycle, so the builder can take a bank word in
every cycle even for minimum frames. With 16-byte FIFO entries the same four
bank words would need about six writes (DR-3).

The line drains bank data at 64 × 10 / 91.9 = 7.0 Gb/s with minimum frames
and at 1520 × 10 / 1759 = 8.6 Gb/s with 1514-byte frames (95 bank words, 1759
line bytes on average). Once the FIFO is full, the dequeue waits on
``deq_hold`` and the line sets the pace.

.. list-table::
   :header-rows: 1

   * - Rate
     - Measured by
     - Goal
   * - enqueue from an empty buffer
     - ``FIGURE enqueue_gbps`` of the virus run, over its first 1,000 core
       cycles of traffic, words of frames stored in a queue (DR-10, DR-28)
     - at least 18.98 Gb/s (the share of one word per cycle that 17.4 was
       of 17.6 at 137.5 MHz)
   * - dequeue
     - unit test of the queue manager and builder with a sink that never
       fills, frames of 60, 61, 64, 65 and 1514 bytes (DR-3), and with a
       sink that stalls (DR-33)
     - one word per core cycle

Buffer and queues
-----------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - cell banks
     - 256x64
     - 8
     - bank k is two macros side by side (bits 63:0 and 127:64) and holds
       word k of every cell
   * - links
     - 256x16
     - 1
     - at a frame's first cell, the first cell of the next frame of the index,
       and at cell k of a frame (k of 1 or more), cell k + 1
   * - descriptors
     - 256x32
     - 1
     - byte count, second cell, last word number and LLID index of the frame
       that starts in the cell
   * - MPCP buffer
     - 64x64
     - 2
     - 16 messages of 8 words, read as one 128-bit word

A cell is 64 bytes, four 128-bit words. Word k of a cell lives in bank k at the
cell's index (0 to 255), so the buffer holds 16 KiB. The descriptor of a frame
sits at the index of its first cell, so descriptors need no free list of their
own. The link of a frame's first cell points to the next frame of the same
index, the descriptor holds the frame's second cell, and the links of its
further cells chain them. The next frame is thus one link read away, which a
run of short frames needs because a link read takes three cycles from address
to usable data (:doc:`design/queue_manager`). The queue table keeps, for each
index, the first cell of the oldest frame (head), the first cell of the newest
frame (tail), the frame count and a flag while the head is refreshed after a
pop.

Every macro is single-port, and its read data is registered in flops beside it
because the slow-corner access time of 5.2 ns leaves only 2 ns of the core
period.

Write queues
~~~~~~~~~~~~

Reads have priority at every macro, and writes wait in a queue. The enqueue
and the dequeue each visit banks 0, 1, 2 and 3 in turn and start again at bank
0 with every frame, and every frame has at least four words. The depth of each
bank's queue follows from that order:

- Bank 0 is read in two consecutive cycles when the dequeue ends a frame on
  bank 0 (a frame of 4k+1 words, 61 to 80 bytes for five) and starts the next
  one, never in three. A write meets both reads only when the enqueue also
  crosses a frame boundary on bank 0 in the same two cycles, so two writes can
  wait at once. The cycle after the second read is free of reads, and the next
  write to bank 0 comes at least four cycles after the first, so both drain.
  Bank 0 keeps two entries.
- Banks 1 to 3 are never read in two consecutive cycles. After word 4k+b of a
  frame the dequeue reads bank b+1, or bank 0 at the next frame, or nothing.
  A write that meets a read therefore issues in the next cycle, and the
  enqueue's next write to the same bank comes at least two cycles after the
  first. One entry is enough, and these banks hold one.

The worst case for bank 0 is a run of 5-word frames. It then takes words 0
and 4 of every frame, two reads and two writes in five cycles, so it is busy
80% of the cycles. An assertion in every bench run fails if a one-entry bank
takes a write while its entry is held. The pipeline model (`Model checking`_)
holds each write queue to its depth and finds no overflow at any gap between frames
and any phase between the enqueue and the dequeue. At its 4 cells the model
never fills bank 0's second entry either (it also passes with bank 0 held to
one entry), so bank 0's depth rests on the virus run, whose frames of 4k+1
words fill that entry (with bank 0 at one entry the bound assertion fails).

The link SRAM takes per frame the inbound link and one link for each cell
after the second, and reads for the head refresh (one per popped frame) and
the link chase (at most one per three cycles). Pops are at least three
cycles apart, the dequeue has one chase read out at a time, and link writes
come at least two cycles apart (two only between the last cell link of one
frame and the inbound link of the next, with four or more after such a pair).
Under these rules a queued link write issues before the next one arrives. The
descriptor SRAM takes one write per frame end, at least four cycles apart
since every frame has four words, and one read per pop. Both queues therefore
hold one entry. A proof of each queue under its port rules shows that a write never
meets a held entry that does not issue (``make queue-proofs``), and each proof
fails once one of its rules is dropped.

Free list
~~~~~~~~~

The free list is a 256-bit bitmap in flops with two free cells prefetched.
The enqueue takes a new cell every four words. It takes two in consecutive
cycles when a frame ends on the first word of a cell (65 bytes, for example)
and the next frame starts at once, and the next take then comes four cycles
later at the earliest. Two prefetched cells cover the pair, and the search has
four cycles to refill both, so it must deliver one free cell per cycle with at
most three cycles of latency. ``tm_ready`` falls when no cell is prefetched,
and on the last word of a frame while two earlier frames still wait for their
commit.

A cell is freed in the cycle in which its last read is issued. With that read
request registered at edge t, the bitmap holds the cell from t + 1, it can be
prefetched and taken at t + 2, and its first new write reaches the macro at
edge t + 5. The read reached the macro at edge t + 2, so no read can see the
new data.

Commit and drops
~~~~~~~~~~~~~~~~

The enqueue is store-and-forward. A frame is committed, which appends it to its
queue, only after all its words, links and its descriptor have left the write
queues, so the scheduler can never pick a frame whose data is still waiting to
be written. The inbound link, from the previous frame of the index to the new
frame, is decided in the cycle after the new frame's first word. A commit comes
4 to 6 cycles after the frame's last word and the next minimum frame ends 4
cycles after it, so two frames may wait for their commit.

A frame that breaks the length or index rule of :doc:`interface`, or whose
index is disabled at ``tm_sof``, is dropped and counted at that word. Any
other frame is judged at word ceil(``tm_bytes``/16) by the same rules. A
missing or early ``tm_eof``, or an early ``tm_sof``, drops it there, frees its
cells and discards words up to the next ``tm_sof`` (DR-9). No frame can
therefore hold more than ceil(125/4) = 32 cells.

Two rules keep a frame from reaching the wrong ONU when software reassigns an
index (DR-12):

- The enqueue keeps a flag for the frame that it is receiving. The flag is set
  in every cycle in which the index's ``ENABLE`` is low, from the cycle after
  ``tm_sof`` to the commit, and a frame with the flag set is dropped at the
  commit.
- ``index_empty[i]`` is high only when index i has no queued frame, no frame
  being received and no frame between its pop and its ``frame_done``. The
  queue manager counts the popped frames of each index for this, at most eight.

A disabled index that still holds frames is scheduled as usual. The dequeue
walks its cells and frees them without reading the banks, one cell per three
cycles after the second, which leaves the link SRAM free for writes in two of
every three cycles. It counts the frames in ``DROP_DISABLED_COUNT``, so a
disabled index can never strand the buffer (DR-6). The enable is sampled at
the pop for the whole frame.

Model checking
~~~~~~~~~~~~~~

The queue manager's protocol was model-checked before its RTL, in two Murphi
models at 2 indices and 4 cells (:doc:`queue_model`). The first holds the
units as processes that exchange messages, and checks that every cell has
exactly one owner, that every frame leaves in order with its own data, and
that the idle state stays reachable. The second runs one rule per core cycle
with the SRAMs, their write queues, the prefetch and the scheduler, and checks
ownership, order, data, the write-queue depth and deadlock. Both pass, at
10.8 and 5.3 million states (``make model`` on release 1.3).

The models settled these points:

- A commit and a pop of one index in one cycle: the pop acts on the table as
  it was at the start of the cycle, and the commit lands on what the pop
  leaves (count − pop + 1). If the pop leaves the queue empty, the head
  becomes the new frame's first cell.
- A pop that leaves frames behind marks the index's head pending, and the
  scheduler skips the index until the new head is known.
- The commit waits until no write of its frame is left in any write queue.
  After a commit no link of a queued frame is still queued, so no read
  bypasses a write queue.
- A cell is never handed out in the cycle in which it is freed.
- The last cell's link is read even when no frame follows, and its value is
  then discarded.
- The enable of a disabled index is sampled at the pop for the whole frame.

The models check the link scheme in which the next frame's link sits at a
frame's last cell, with one frame waiting for its commit and the inbound link
pushed after the frame's last word. The queue manager's RTL moves that link to
the frame's first cell, keeps the second cell in the descriptor, lets two
frames wait for their commit, writes the inbound link at the frame's start and
drains disabled frames at the chase rate (:doc:`design/queue_manager`, section
Differences from the queue models). The models were then brought to that
scheme and pass on it, with the cuts listed in :doc:`queue_model`. The link
chase and the in-flight limit of eight are outside their reach.

Each counterexample and each decision is a bench case (:doc:`queue_model`,
section Directed tests). The pipeline model leaves out frames longer than
5 words, most bad frames, back-pressure from the builder and resets, as that
note lists.

FIFO depth and frame start
--------------------------

The transmit FIFO holds 8 entries of 32 line bytes. An entry
(``dsf_pkg::fifo_entry_t``, 366 bits) carries four line words with their
control flags, the lanes covered by the FCS, the lanes of the FCS slot and the
timestamp marks. The builder writes the whole byte stream of the line, gaps
included.

.. list-table::
   :header-rows: 1

   * - Event
     - Interval
   * - the line side reads one entry
     - 4 line cycles, 25.6 ns
   * - the builder writes one entry inside a frame (two bank words)
     - 2 core cycles, 13.3 ns
   * - a written entry becomes visible to the line side
     - at most 1 core and 3 line cycles, 25.9 ns
   * - a read entry becomes free to the core side
     - at most 3 core cycles, 20.0 ns

Inside a frame the builder writes 1.92 times as fast as the line reads. The
line keeps up as long as the dequeue delivers at least 0.52 words per core
cycle, and it delivers one.

**Frame start.** The line side offers an entry that holds /S/ only when at
least one more entry is visible behind it, and then sends the frame without a
pause. Counting the start entry as entry 0, the line takes entry k at
25.6·k ns after the start. Entry k is written at most 13.3 ns after entry
k − 1, and the write-pointer synchronizer can delay it by at most 12.8 ns more
than the entry before. With one entry seen in advance, entry 1 can arrive
26.1 ns after the start, too late. With two, entry 2 arrives by 26.1 ns
against the 51.2 ns at which it is needed, and the margin grows by 12.3 ns
with every further entry. The 25.1 ns to spare allow the builder and the queue
manager a pause of up to three core cycles inside a frame. No frame fits in one
entry, so a FIFO that holds a frame's last entry always holds two. While the
line side waits, it sends Idle words before the /S/ word, which only adds to
the gap.

**Depth.** After ``deq_hold`` falls, the first new word reaches the FIFO about
8 core cycles later, and the entry that was read becomes free to the core
3 core cycles after the read. Together that is about 73 ns at 150 MHz, 2.9
read intervals (80 ns and 3.1 intervals at 137.5 MHz), so 4 entries must be
queued when the dequeue restarts. Up to 6 words, 3
entries, follow the edge at which ``deq_hold`` is raised, and we keep one
entry of margin for the pointer synchronizers. That makes 4 + 3 + 1 = 8
entries.

``fifo_full`` is also high while either side is flushed after a reset, and
neither side restarts until both pointers are zero.

Builder
-------

Frame selection
~~~~~~~~~~~~~~~

At each frame boundary the builder takes a waiting GATE first, then another
MPCP message, then a data frame from the queue manager. While another MPCP
message waits, at most ``GATE_RUN_LIMIT`` GATEs go before it (``MPCP_CTRL``
bits 2:0, reset 4), and data frames sent in between do not restart that count.
A data frame waits from the arrival of its first word at the builder, and
while it waits at most 4 MPCP messages go in a row before it. A frame between
its pop and the builder is not yet waiting, so 5 can go before a frame that
was queued all along, and up to 7 after a line reset or while the dequeue
drains a frame of a disabled index. A GATE flood (one every 58 ns against 77
ns to send each) therefore still leaves every fifth slot to a REGISTER at the
reset limit (DR-11).

The GATE run count saturates at the limit, and a GATE is blocked while the
count is at or above it. An equality test would let the count run past a
limit lowered in mid-run and wrap, so the comparison is "at or above". A
lowered limit therefore takes effect at the next pick. The limit has its own
register at 0x118 rather than a field of ``CTRL``, because software written
for release 1.0 writes ``CTRL`` as a whole word (DR-17). The field and the
builder's selection are both in the core domain, so no crossing is added.

The DBA engine delivers each MPCPDU without FCS, 60 bytes in 8 words. Each
queue of the MPCP buffer holds 8 messages. The two 64x64 SRAMs hold 64
addresses of 128 bits, which is 16 messages of four addresses each. The DBA
port's words are written in pairs, the even word into one macro and the odd
word into the other, both in the cycle in which the odd word arrives. A line
reset or a local-time load discards every message that has been accepted and
whose transmission has not begun (DR-15).

Preamble and CRC-8
~~~~~~~~~~~~~~~~~~

The preamble is /S/, 0x55, the SLD (0xD5), 0x55, 0x55, the LLID field (bits
15:8, then 7:0) and a CRC-8 (IEEE 802.3, Clause 76.2.6.1). The LLID field of a
data frame is read from its index's ``LLID`` register when the builder starts
the frame, and that of an MPCPDU is its ``dba_llid``. The CRC-8 uses the
polynomial x^8 + x^2 + x + 1 of IEEE 802.3, Clause 65.1.3.2.3, over bytes 2 to
6, each byte taken least significant bit first:

.. code-block:: none

   crc = 0
   for each byte in 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0]:
       for i in 0 to 7:
           fb = ((byte >> i) & 1) ^ (crc >> 7)
           crc = (crc << 1) & 0xFF
           if fb: crc = crc ^ 0x07
   byte 7 = crc with its bit order reversed

.. list-table::
   :header-rows: 1

   * - LLID field
     - Register after byte 6
     - Byte 7 as sent
   * - 0x0000
     - 0xE0
     - 0x07
   * - 0x7FFF
     - 0xD1
     - 0x8B
   * - 0x1234
     - 0xD7
     - 0xEB

Realignment and marks
~~~~~~~~~~~~~~~~~~~~~

The shifter between the 128-bit bank word and the 256-bit FIFO word is
pipelined so that no stage holds more than one 16-way byte select. Because
every frame starts on lane 0 or 4, it moves whole four-byte quads
(:doc:`design/builder`). The builder marks in each line word the lanes that the
FCS covers (destination address to the last frame byte) and the four lanes of
the FCS slot that follows, and leaves the slot for the line side. In every
frame it marks the word that holds the first destination address byte
(``reference``), where the FCS starts. In an MPCPDU it also marks the word that
holds the timestamp field, bytes 16 to 19 of the MPCPDU (``timestamp``, with
``ts_high`` when the field is in lanes 4 to 7).

Gap rules
~~~~~~~~~

The gap after a frame follows two rules, and the builder applies both before
it writes the word that holds the next /S/.

**Deficit idle count.** A frame starts on lane 0 or lane 4. The builder keeps
the deficit idle count of IEEE 802.3, Clause 46.3.1.4. Where 12 bytes of gap
(the /T/ counted) would end off a 4-byte boundary, it shortens the gap to the
boundary while the count stays at 3 or less and lengthens it otherwise. Gaps
are then 9 to 15 bytes and average exactly 12.

**FEC room.** The 10G-EPON PCS protects the downstream with RS(255,223) FEC.
Each codeword carries 27 data blocks of 66 bits and 4 parity blocks, and to
keep the line rate the PCS deletes Idle blocks in its transmit path, 4 for
every 27 that it passes (IEEE 802.3, Clause 76.3, the 10G-EPON PCS). We cite
the clause as a whole, because we could not confirm the numbers of the
subclauses that define the FEC encoder and the idle deletion. Each XGMII word
is one 66-bit block, so the builder must leave 4 of every 31 line words all
Idle. It keeps a credit C in 31ths of a block:

- C rises by 4 for every line word that holds any frame character (/S/,
  preamble, frame byte, FCS, /T/ or /E/).
- C falls by 27 for every all-Idle word, and never below 0.
- The word that would hold a frame's /S/ is written only while C < 27.
  Otherwise it is sent all Idle, and the /S/ moves one word later in the same
  lane.
- C is carried across frames and is cleared by a core or a line reset.
- C counts the words that the builder writes. Idle words that the line side
  adds while it waits for the FIFO do not lower it.

C is the PCS's backlog. The PCS sends 27 kept blocks in every 31 line cycles,
so each word that it keeps adds 4/31 of a block to its backlog, and each
all-Idle word that it deletes takes away 27/31 (31/31 less the 4/31 of its own
cycle). Let D be the words with frame characters and I the all-Idle words sent
so far. The floor only raises C, so at every /S/ we have 4D − 27I ≤ C < 27,
that is I > (4D − 27)/27. With N = D + I words, 31I > 4N − 27: the all-Idle
words fall short of 4/31 of all words by less than one word at every frame
start, and in steady state they are exactly 4 of every 31.

The floor keeps Idle words that come while the backlog is under one block from
counting in advance. The PCS can delete a block only while it owes one, so it
passes such a word, and the passed word adds 4/31 to the true backlog. The
true backlog therefore exceeds C/31 by less than one block.

Inside a frame the backlog grows. The longest frame (``tm_bytes`` = 1996)
spans 252 line words, so C reaches at most 26 + 4 × 252 = 1034, and the PCS
must hold 34 blocks (1034/31 = 33.4, plus the block of the floor) until the gap
after the frame pays them back.

A word-by-word model of both rules gives these gaps for back-to-back frames of
one length:

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Line bytes per frame
     - Gap bytes (/T/ to /S/)
     - All-Idle words
   * - 60
     - 84 to 100, mean 91.9
     - 12 to 28
     - 12.9%
   * - 64
     - 88 to 96, mean 91.9
     - 12 to 20
     - 12.9%
   * - 1514
     - 1752 to 1768, mean 1759.0
     - 226 to 242
     - 12.9%
   * - 1996
     - 2308 to 2324, mean 2314.7
     - 300 to 316
     - 12.9%

The rule assumes that the PCS may delete any all-Idle word, the first one after
/T/ included. If the PCS keeps one Idle block in every gap, the first all-Idle
word of each gap must not lower C. This is to be confirmed with the PCS and
FEC encoder (see :doc:`integration`).

FIFO writes
~~~~~~~~~~~

The builder writes a FIFO entry whenever it has 32 line bytes, gap bytes
included, and only while ``fifo_full`` is low. It registers ``deq_hold`` and
raises it early enough to store the up to 6 words that may still follow, so
that no word is lost while ``fifo_full`` is high. It pulses ``frame_done`` when
the last entry of the oldest handed-over frame is written, or when that frame
is dropped. Four frames may be between their pop and their ``frame_done``, and
a run of minimum frames pops one every four cycles, so each credit must return
within 16 cycles of its grant. In the queue manager that leaves ``frame_done``
at most 5 cycles after ``deq_eof`` (:doc:`design/queue_manager`, section
In-flight limit). A later ``frame_done`` costs idle cycles only in runs of
short frames.

Line side
---------

The line side reads a FIFO entry every fourth line cycle and sends its four
words in order. From the FIFO read on, its latency is fixed.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds the word after
   * - fetch
     - FIFO read, every fourth cycle
   * - unpack
     - selection of one of the entry's four words
   * - framing
     - frame tracking, the /E/ of a cut frame and the timestamp write
   * - delay (4)
     - the wait for the FCS unit, which runs the CRC-32 over the covered lanes
       (the only loop, one cycle) and finishes the last partial word
   * - output
     - FCS insert into the slot lanes, ``xgmii_txd`` and ``xgmii_txc``

FCS
~~~

The FCS is the CRC-32 of IEEE 802.3, Clause 3.2.9, over the frame from the
first destination address byte to the last frame byte, timestamp included, sent
least significant byte first. Its value equals ``zlib.crc32`` over the same
bytes. For a 60-byte frame of the bytes 0x00, 0x01, up to 0x3B, the FCS is
0xB0EC7FEE, sent as 0xEE, 0x7F, 0xEC, 0xB0. The common check value, over the
nine ASCII bytes "123456789", is 0xCBF43926.

Timestamp
~~~~~~~~~

The timestamp of an MPCPDU is the local time at which its first destination
address byte leaves ``xgmii_txd``, that is, the value of local time in the
cycle in which the reference word is in the output register.

Local time gains two 16 ns quanta in every five line cycles (5 × 6.4 ns =
32 ns). A phase counter in the line domain counts line cycles modulo 5 from 0
at the line reset, and local time steps by one at the edges at which the phase
goes from 0 to 1 and from 2 to 3. A load changes the count, not the phase.
Every five consecutive line cycles therefore hold exactly two steps, and the
steps are two and three cycles apart, so a Gray copy changes at most once in
any core cycle.

A correction is a whole number of quanta only for a delay of a multiple of five
line cycles (four cycles are 1.6 quanta, DR-4). The line side therefore takes
the value that local time has in the cycle in which the reference word is in
the framing register, five line cycles before the word is in the output
register, and adds exactly 2. The timestamp word follows the reference word by
two words and takes the corrected value as it enters the framing register.

The written field then passes five more registers, the four delay registers
and the output register, so it is in the output register five line cycles
after it is written. The specification's limit is 6 line cycles.

A local-time load that takes effect within those five cycles leaves the
timestamp in the old time base (the old count plus 2). The MPCP buffer
discards waiting messages at a load, but a message already in the FIFO can
meet this case.

Cut frames and resets
~~~~~~~~~~~~~~~~~~~~~

A frame is cut when the FIFO runs empty inside it or the core domain is reset.
Entries are taken whole, so the last word sent is complete, and the line side
ends the frame with a word of /E/ in lane 0 and Idle in the other lanes. It
then sends Idle up to the next /S/ and counts the frame in ``LINE_ERRORS``. The line reset sends Idle (``xgmii_txc`` all ones, 0x07 in
every lane) from the output register, which resets to that value.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - 6.6667 ns (150 MHz)
     - 220 ps
     - traffic manager, DBA engine, buffer, builder, FIFO storage
   * - ``clk_line``
     - 6.4 ns (156.25 MHz)
     - 190 ps
     - FIFO read side, line pipeline, local time, line registers
   * - ``clk_fabric``
     - 10 ns (100 MHz)
     - 300 ps
     - AHB-Lite slave, fabric halves of the bridges

The clocks are asynchronous to each other. Hold uncertainty is 50 ps on every
clock. In the shift mode (``scan_en`` = 1, ``test_mode`` = 1) all three clocks
run at 40 ns from their own ports.

In the core clock's tree the SRAMs are clocked early. An SRAM's read data
reaches its output register 5.45 ns after the clock at the slow corner, most
of the 6.67 ns period, while its address and data inputs have over 2 ns to
spare. The tree stage therefore hangs each SRAM's clock pin higher in the
tree, a level at a time, until it arrives 0.25 ns before the mean of the
flops at the slow corner on the placement's estimates, and never more than
0.40 ns before it. Routed, the largest offset of an SRAM from the mean is
0.392 ns at the slow corner in release 1.5, against the 0.5 ns that a macro
is allowed.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - core
     - line
     - FIFO entries
     - qualified by the Gray write pointer
   * - core, line
     - line, core
     - FIFO pointers
     - Gray code, two-flop synchronizers
   * - line
     - core
     - local time for ``dba_time``
     - Gray code, steps at least 12.8 ns apart, so at most one in any core
       cycle
   * - line
     - core
     - local-time load
     - handshake: the core freezes ``dba_time`` and acknowledges before the
       line loads, and unfreezes two core cycles after the request falls
       (DR-8); while the line sees the core in reset it loads alone
   * - core
     - line
     - core reset, for the load
     - ``dsf_sync`` in the line domain, with its echo back to the core, which
       keeps ``dba_time`` frozen after its release until the echo falls
   * - fabric
     - core, line
     - register requests
     - four-phase request and acknowledge, address and data held in flops
       without reset
   * - core, line
     - fabric
     - acknowledge, read data, interrupt levels, reset status
     - two-flop synchronizers, read data held in flops without reset
   * - each reset
     - its domain
     - reset state
     - ``dsf_reset_sync``, asserted at once, released after two clock edges

Every crossing and asynchronous input is bounded by a maximum delay of one line
period (6.4 ns), and hold is not timed across clocks.

Resets
~~~~~~

Each domain has its own active-low reset. A reset is asserted asynchronously
and clears its own domain only. ``rst_core_n`` and ``rst_line_n`` may be
released at any time, because each is released inside the block two clock
edges later. ``rst_fabric_n`` must be released synchronously to
``clk_fabric``, because the AHB-Lite interface flops are reset directly from
the port, so that a transfer in the first cycle after the release is taken and
waits until the rest of the slave is ready (DR-14). Its recovery and removal
are timed against the AHB-Lite budget. In test mode the reset synchronizers
are bypassed and the reset ports drive the flops.

In a register bridge each reset clears only its own side's request or
acknowledge. The held address, data and read data have no reset, the receiving
half finishes its handshake when the request falls, and a bridge out of reset
waits for the acknowledge to be low before it raises a new request (DR-7).
Logic that keeps running sees a peer's reset only through a synchronized copy.
The FIFO is flushed on both sides, so neither side restarts until both
pointers are zero. The data frames in the builder when the line resets, up to
three, are dropped, their cells freed and each counted. Queued frames survive
a line or a fabric reset. No port accepts a transfer while the logic behind it
is in reset.

Every reset must be held for at least 160 ns. A two-flop synchronizer passes
a level in at most three cycles of its clock. This is what each reset must
clear before it ends, and the reset length that covers it:

.. list-table::
   :header-rows: 1

   * - Reset
     - Must be cleared before the release
     - Length
   * - core
     - a register request that the fabric cancels (up to 42.8 ns) before the
       core's request synchronizer samples it again, 13.3 ns after the
       release
     - 29.5 ns
   * - core
     - the line side's FIFO pointers, reset at once through the AND of both
       resets
     - one line cycle
   * - core
     - a local-time load in flight: the line sees the reset (3 line cycles)
       and loads alone (2 line cycles)
     - 32 ns
   * - line
     - the core sees the reset (4 core cycles), discards MPCP messages, drops
       the builder's frame and clears its FIFO write pointer
     - 27 ns
   * - line
     - a register request cancelled by the fabric, sampled again 12.8 ns
       after the release
     - 30 ns
   * - line
     - a local-time load in flight: the core sees the request fall, ends the
       freeze and drops its acknowledge (6 core cycles), and the line sees it
       (3 line cycles)
     - 60 ns
   * - fabric
     - a cut register access, finished and acknowledged by its target, before
       a fabric synchronizer edge could show it to a new request
     - 13.7 ns

We take more than the longest of these. The longest handshake that a reset can
meet in flight is a whole register transfer to the core: request to the core
(3 core cycles), access (up to 4), acknowledge flop (1), acknowledge to the
fabric (3 fabric cycles), request falls (1 fabric, 3 core) and acknowledge
falls (1 core, 3 fabric). That is 12 core and 7 fabric cycles, 150 ns at
150 MHz (157 ns at 137.5 MHz), and 147 ns to the line. We round it up to 16
fabric cycles, 160 ns (24 core or 25 line cycles), for all three resets, so that every handshake that was in flight
when a reset began has ended on both sides before any reset is released.

Register access
~~~~~~~~~~~~~~~

The AHB-Lite slave registers its inputs, except that the address-phase decode
(``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``) reaches the
``ahb_hreadyout`` flop and the pending flag through a few gates, so that every
transfer waits from its first data-phase cycle while the slave decides
(DR-5). A fabric register completes in the second data-phase cycle, and an
ERROR takes the second and third. A core register takes 8 or 9 data-phase
cycles, one more when its address phase comes one cycle after the end of
another core transfer, and two more when it comes in that transfer's last
cycle. A line register takes 7 to 10 alone. So the slave answers within 12
fabric cycles unless a reset intervenes (:doc:`design/registers`).

The slave serves a core or line register only after it has seen the domain out
of reset for 8 fabric cycles in a row. A domain's internal reset ends 1 to 3 of
its own cycles after the port's release, and the fabric sees that 1 to 3 fabric
cycles later. A transfer whose reset ended less than 8 fabric cycles before its
address phase therefore gets ERROR, and one whose reset ended 16 or more fabric
cycles before is served. After a fabric reset the slave makes its first
decision about 5 fabric cycles after ``rst_fabric_n`` rises, and takes a domain
that it then sees out of reset as settled. A transfer taken in the first
cycles after the release is therefore served by such a domain even when that
domain's reset ended less than 8 fabric cycles before its address phase, or
was still asserted at it, and gets ERROR from a domain that the slave sees in
reset.

Unit interfaces
---------------

Every unit has an active-low asynchronous reset ``rst_n``, which is its
domain's reset after the domain's reset synchronizer, and units with clock
gates take ``test_enable``, which is ``scan_en``. Pulses are one cycle long.
``LLID_COUNT`` is passed down from the top.

Cross-domain status signals are made once in ``dsf_top``, each through a
``dsf_sync`` in the receiving domain:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - High while
   * - ``line_down``
     - core
     - the line domain is in reset
   * - ``core_down``
     - line
     - the core domain is in reset
   * - ``core_down_fabric``, ``line_down_fabric``
     - fabric
     - the core or line domain is in reset
   * - ``core_irq_fabric``, ``line_irq_fabric``
     - fabric
     - the core or line interrupt is pending

Queue manager to builder
~~~~~~~~~~~~~~~~~~~~~~~~

``dsf_queue_manager`` groups the enqueue, free list, cell banks, queue store,
queue table, scheduler and dequeue. It hands the builder one 128-bit word per
cycle at most.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (queue manager)
     - Meaning
   * - ``deq_valid``
     - out
     - a word of a data frame
   * - ``deq_data[127:0]``
     - out
     - frame bytes, byte 0 in bits 7:0
   * - ``deq_sof``, ``deq_eof``
     - out
     - first and last word of the frame
   * - ``deq_index[5:0]``, ``deq_bytes[10:0]``
     - out
     - LLID index and length without FCS, with ``deq_sof``
   * - ``deq_hold``
     - in
     - registered in the builder; stop issuing bank reads
   * - ``frame_done``
     - in
     - pulse: the builder has written the oldest handed-over frame whole into
       the FIFO, or dropped it

Words of a frame come in order, and frames are not interleaved. When
``deq_hold`` is high at an edge the dequeue issues no bank read at that edge,
so that at most 6 further words arrive after the first edge at which
``deq_hold`` is high. At most 8 frames are outstanding between their pop and
their ``frame_done``. Frames of a disabled index are drained inside the queue
manager and never reach the builder.

Other queue manager signals: ``tm_*`` (the port), ``index_enable[LLID_COUNT-1:0]``
and ``sched_enable`` from the core registers, ``index_empty[LLID_COUNT-1:0]``
and ``free_cells[8:0]`` to them, and the event pulses ``drop_length``,
``drop_index``, ``drop_format`` and ``drop_disabled``.

MPCP buffer and builder
~~~~~~~~~~~~~~~~~~~~~~~

``dsf_mpcp_buffer`` takes the ``dba_*`` port and feeds the builder. It also
takes ``line_down`` and ``time_load`` (a core-domain pulse from
``dsf_local_time`` when a local-time load begins), on either of which it
discards every message not yet begun. Its events are ``mpcp_discard`` with
``mpcp_discard_count[4:0]`` and ``mpcp_format_error``.

``dsf_builder`` takes the queue manager's stream, the MPCP buffer and the LLID
fields ``index_llid[16*LLID_COUNT-1:0]``, and writes ``dsf_pkg::fifo_entry_t``
entries. Its events are ``tx_frame`` with ``tx_index[5:0]`` and
``tx_octets[11:0]`` (destination address to FCS), ``mpcp_sent`` and
``drop_line_reset``. A frame counts as sent when its last entry is written.

Transmit FIFO
~~~~~~~~~~~~~

``dsf_tx_fifo`` holds 8 entries of ``dsf_pkg::fifo_entry_t``: four line words
of 8 bytes, each with its XGMII control flags, the lanes covered by the FCS,
the lanes of the FCS slot, and the flags that mark the timestamp reference
word and the timestamp field. The entry flags ``start`` and ``stop`` mark an
entry that holds /S/ or /T/. The builder writes with ``fifo_write`` and
``fifo_entry`` only while ``fifo_full`` is low. ``fifo_full`` is also high
while the FIFO is flushed after a reset of either side.

The builder writes the whole byte stream of the line, the idle gaps included.
It leaves the FCS slot for the line side, which computes the CRC-32 over the
covered lanes and writes the FCS into the slot lanes.

Each entry's storage (365 flops) is clocked through its own clock gate,
enabled in the cycle that writes that entry, and holds its value without a
multiplexer. The enable comes from core flops (``fifo_write``, ``fifo_full``
and the write pointer), so the gate's enable path is a whole core cycle. The
line-side head register loads through a gate of its own, enabled by the load
of the next entry. Neither gate changes when an entry is written or read.

Register blocks
~~~~~~~~~~~~~~~

``dsf_reg_bridge`` carries one AHB-Lite access at a time to the core or line
register block, with a four-phase request and acknowledge. On the target side
it gives a register block these signals, in the target's clock:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (register block)
     - Meaning
   * - ``reg_request``
     - in
     - pulse: do one access
   * - ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - the access, stable with ``reg_request``
   * - ``reg_done``
     - out
     - pulse: the access is complete, 1 to 4 cycles after ``reg_request``
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid with ``reg_done``

A write takes effect, and a read's side effects happen, in the cycle of
``reg_request``. ``dsf_core_regs`` serves the core addresses, with the
counters of ``dsf_stats``. ``dsf_line_regs`` serves the line addresses.
``dsf_core_regs`` drives ``index_enable``, ``index_llid``, ``sched_enable`` and
the core interrupt ``core_irq``. ``dsf_line_regs`` drives ``line_irq`` and the
local-time load request to ``dsf_local_time``.

Release 1.4 adds ``STATUS`` bit 7 ``FREE_LIST_EMPTY`` (see :doc:`interface`).
``dsf_core_regs`` already reads the free list's registered ``free_cells``. A
flop ``empty_armed`` is set in every cycle in which ``free_cells`` is 32 or
more (bits 8:5 not all 0) and cleared by the event itself, which is
``empty_armed`` with ``free_cells`` at 0. The event joins the counters' events
in the ``STATUS`` update, so a set beats a clearing write in the same cycle,
and ``IRQ_ENABLE`` bit 7 puts it on ``core_irq``. ``free_cells`` falls by at
most one a cycle, so the event cannot be skipped. The change is made as a
metal-only ECO on release 1.3's layout. Its three flops (``status[7]``,
``irq_enable[7]`` and ``empty_armed``, each reset to 0) are spare flops of the
register block's group, and its gates are spare gates (:doc:`integration`).
The ``ID`` value 0x4453_4602 changes bits 0 and 1 of the fabric read
multiplexer.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` after the swap), and every
clock gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so every
clock gate is testable. In test mode the reset synchronizers are bypassed, so
the reset ports control the flops.

Clock gates
~~~~~~~~~~~

A clock gate stands in for a hold multiplexer on a register of 8 bits or more
that loads in a minority of cycles. Every gate is a ``dsf_clock_gate``, and
its enable is the register's load condition, so the register holds exactly
what the multiplexer made it hold. The tree gives each gate a sub-tree of its
own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enable
     - Flops each
   * - ``dsf_tx_fifo``, storage
     - 8, one per entry
     - write of that entry
     - 365
   * - ``dsf_tx_fifo``, head register (line)
     - 1
     - load of the next entry
     - 365
   * - ``dsf_line_tx``, fetch register (line)
     - 1
     - ``read_ready``, one line cycle in four
     - 364
   * - ``dsf_realign``, input and output registers
     - 2
     - chunk taken, entry completed
     - 356, 384
   * - ``dsf_enqueue``, spill register of the skid buffer
     - 1
     - word taken behind a held head
     - 147
   * - ``dsf_enqueue``, free bitmap contexts
     - 3
     - context update
     - 262
   * - ``dsf_cell_bank``, bank 0
     - 4: write data, read data, write-queue entries 0 and 1
     - write, read, entry load
     - 128, 128, 136, 136
   * - ``dsf_cell_bank``, banks 1 to 3
     - 3 each: write data, read data, write-queue entry 0
     - write, read, entry load
     - 128, 128, 136
   * - ``dsf_queue_store``
     - 2
     - link and descriptor read data
     - 8, 26
   * - ``dsf_queue_table``
     - 16, one per index
     - commit, pop or refresh of that index
     - 25
   * - ``dsf_dequeue``
     - 1
     - dequeue word
     - 128
   * - ``dsf_mpcp_buffer``
     - 1
     - read data
     - 128
   * - ``dsf_builder``
     - 4 stage and 22 row gates
     - stage load, row write
     - 128
   * - ``dsf_stats``
     - 16 per index, 8 per event counter
     - frame done on that index, event
     - 64, 32
   * - ``dsf_core_regs``
     - 16, one per LLID table entry
     - write of that entry
     - 17

The gate-open check (``make check-gate-open``) gives each gate's open
fraction in the virus window and fails on a gate that the virus never opens
(see Virus power).

There are eight chains, balanced within a domain. No chain crosses a domain or
ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops (estimate)
     - Flops per chain
   * - 0 to 5
     - core
     - 8,700
     - about 1,450
   * - 6
     - line
     - 1,600
     - 1,600
   * - 7
     - fabric
     - 400
     - 400

The line chain is the longest, because the line domain holds two registers of
a whole FIFO entry (the FIFO's head and the line side's fetch register). At
25 MHz it shifts in about 64 us. Flops are swapped for scan
flops right after the floorplan and stitched by location after the first global
placement. A short simulation of the stitched netlist shifts a pattern through
every chain. The scan and test ports are timed at 25% of their clock's period
in both modes.

Floorplan
---------

The first synthesis sets the area. Until then we size the core from the plan's
estimate below, with flops counted as scan flops because they are swapped in
right after the floorplan (DR-2).

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - 10,700 scan flops at 63.5 um2
     - 0.679 mm2
   * - 21,300 other cells
     - 0.230 mm2
   * - 12 SRAM macros
     - 0.924 mm2
   * - total
     - 1.834 mm2
   * - core over the L at 52% starting utilization
     - 3.527 mm2

The L is a near-square box less its north-east corner (45% of the width by 40%
of the height), so its area is 0.82 times the box's. That gives a box side of
2,074 um, which we round to 2,080 um. The notch is then 936 by 832 um (x above
1144, y above 1248), the L holds 3.548 mm2, and the starting utilization is
51.7%. Utilization is measured over the L, not over the box. All coordinates
below are in um from the south-west corner and scale with the first synthesis.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds
     - Area (mm2)
     - Contents
   * - west strip
     - x below 320, y 360 to 1060
     - 0.224
     - traffic manager pins and skid buffer, enqueue, free list
   * - bank array
     - x 320 to 2040, y 360 to 1060
     - 1.204
     - 8 macros of 256x64 in two columns and four rows, two channels, spine
   * - south band
     - y below 340
     - 0.707
     - AHB-Lite slave, bridges, statistics and core registers to the west,
       DBA skid buffer and MPCP buffer logic below the spine's mouth, both
       64x64 macros to the east, south pins
   * - builder band
     - x 320 to 2040, y 1060 to 1248, less the FIFO corner
     - 0.221
     - bank and MPCP read select, realignment, builder
   * - FIFO corner
     - x 600 to 1144, y 1060 to 1700
     - 0.348
     - FIFO storage and its read side
   * - line
     - x 720 to 1144, y 1700 to 2080
     - 0.161
     - line pipeline, local time, line registers, XGMII pins on its east edge
   * - north arm west
     - x below 320 for y 1060 to 1248, x below 600 for y 1248 to 1700, x below
       720 above 1700
     - 0.605
     - queue table, scheduler, dequeue, link and descriptor macros

The FIFO corner is sized from its content. Its 2,928 storage flops take
186,000 um2, and with the line-side head register, the read select and the
pointers the region holds about 230,000 um2 of cells. That would fill the
220,000 um2 first allotted to it (DR-16), and it fills 66% of 348,000 um2. The
storage must be clock-gated per entry (eight gates), because a write-enable
multiplexer on each of the 2,928 flops would add 53,000 um2 here.

Bank array
~~~~~~~~~~

The two columns hold bits 63:0 (west) and bits 127:64 (east). Their four rows
face in pairs across two 100 um channels, and each channel holds the write
queues and output flops of its two banks.

.. list-table::
   :header-rows: 1

   * - Row
     - y
     - Bank
     - Orientation
     - Pins face
   * - 1
     - 360.00 to 478.78
     - 0
     - MX
     - north, channel A
   * - channel A
     - 478.78 to 578.78
     -
     -
     -
   * - 2
     - 578.78 to 697.56
     - 1
     - R0
     - south, channel A
   * - 3
     - 722.44 to 841.22
     - 2
     - MX
     - north, channel B
   * - channel B
     - 841.22 to 941.22
     -
     -
     -
   * - 4
     - 941.22 to 1060.00
     - 3
     - R0
     - south, channel B

The west column spans x 320.00 to 1104.48, the spine 1104.48 to 1254.48, and
the east column 1254.48 to 2038.96. The data pins of a macro run along its
whole bottom edge, least significant bit to the west, and the address and
control pins sit at its middle. Facing rows therefore put the same bit of both
banks of a channel at the same x, and the two banks are merged bit by bit into
one 128-bit bus by AND-OR on the registered bank select. Channel A's bus folds
into channel B's where the spine meets it, and the spine carries the result to
the builder band.

**Spine.** The spine carries one 128-bit bank word, the 128-bit MPCP read word
and the bank addresses and read enables, 284 wires in all. Its 150 um hold 312
Metal2 and 312 Metal4 tracks at 0.48 um, 624 in all, so the spine is 46% full.
Before the merge the four banks' outputs (512 wires) would have had to pass a
100 um spine of 416 tracks (DR-1). No TopMetal1 via stack is dropped into the
spine, so that its tracks stay free.

**South band.** The two 64x64 macros are stacked face to face east of the
spine's mouth (x 1274.48 to 2058.96, lower MX at y 40.00 to 104.36, upper R0 at
y 164.36 to 228.72), so that their 60 um channel opens west towards the mouth.
Stacked below the mouth instead, the upper macro would block the read word,
because the macros block Metal1 to Metal4 and Metal5 runs horizontally.

**North arm.** The link and descriptor macros sit on the north edge at its
west end (x 20.00 to 256.80 and 276.80 to 693.44, y 1941.22 to 2060.00, R0),
with their pins facing south towards the queue table and the dequeue.

Macros keep R0, MX, MY or R180, never a 90 degree turn, with halos of at least
20 um. Channels between macros get soft blockages against filler logic.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - west
     - ``tm_*``, ``clk_core``, ``rst_core_n``
     - 151
     - y 360 to 1060, about 4.6 um apart
   * - south
     - ``dba_*``, ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 223
     - the whole edge, about 9.3 um apart
   * - notch, east-facing (x = 1144)
     - ``xgmii_*``, ``clk_line``, ``rst_line_n``
     - 74
     - y 1700 to 2080, beside the line region

The notch's north-facing edge, the north edge and the east edge carry no
signal pins. Signal pins are on Metal3 on the west and notch edges and on
Metal4 on the south edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - cells and followpin rails
   * - Metal2
     - vertical
     - signals
   * - Metal3
     - horizontal
     - signals, west and notch pins
   * - Metal4
     - vertical
     - signals, south pins, SRAM supply pins
   * - Metal5
     - horizontal
     - signals, grid straps over the macros
   * - TopMetal1
     - vertical
     - grid
   * - TopMetal2
     - horizontal
     - grid and supply taps

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so no signal
crosses the bank array from north to south. The wide buses use the channels
and the spine on Metal2 to Metal4.

Rectangular outline
~~~~~~~~~~~~~~~~~~~

A second chip top places the PCS and FEC encoder against the block's east
edge, so the same netlist is also laid out on a rectangle, the level
``dsf_rect`` (settings ``flow/settings_rect.tcl``, which source the L's and
override what differs). The L stays the first chip top's block.

The core holds the same 2,329,122 um2 of cells with scan flops and macros at
52% starting utilization, 4,479,081 um2. A square core would be 2,116.4 um on
a side. The width must hold the west strip (15.38% of the width) and the bank
array, two 784.48 um columns with the 200 um spine and two 20 um halos, which
gives 1,808.96 / 0.8462 = 2,137.7 um. The two agree to 0.1 um, so the box is
square. Rounded to sites and rows the die is 2,137.92 by 2,139.48 um
(4.574 mm2, against the goal of 4.70 mm2), and the core of 2,117.76 by
2,116.80 um holds the cells and macros at 51.96%.

Data runs west to east as in the L. The line domain moves into the north-east
corner beside its pins, and the FIFO stands between the builder and it.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west strip, x below 329
     - traffic manager pins and skid buffer, enqueue, free list, queue table
       and scheduler, link and descriptor macros at its north end
   * - bank array, x 329 to 2,098, y 370 to 1,173
     - the 8 bank macros, channels and spine as in the L
   * - band above the array
     - dequeue, bank and MPCP read select at the spine's mouth, realignment
       and builder, then the transmit FIFO towards the east
   * - north-east corner
     - line transmitter, CRC-32, local time and line registers, beside the
       XGMII pins
   * - south band
     - AHB slave, bridges, statistics and core registers at the west end,
       DBA skid buffer and both 64x64 macros below the spine's mouth

The bank array keeps the L's height of 802.5 um rather than 33.65% of the
rectangle's, so that the gap between rows 2 and 3 keeps its 127.4 um. Scaled
down it would shrink to 45 um, less than two halos, and leave no rows there
for the logic and spare groups inside the array.

.. list-table::
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
   * - banks 0 to 3, bits 63:0
     - 328.80
     - 370.35, 589.13, 835.31, 1,054.09
     - MX, R0, MX, R0
   * - banks 0 to 3, bits 127:64
     - 1,313.28
     - as bits 63:0
     - as bits 63:0
   * - MPCP, even and odd
     - 1,332.96
     - 40.00, 164.36
     - MX, R0
   * - link, descriptor
     - 19.68, 276.48
     - 2,000.70
     - R0

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - west
     - ``tm_*``, ``clk_core``, ``rst_core_n``
     - 151
     - y 370 to 1,173, beside the array
   * - south
     - as in the L
     - 223
     - the whole edge
   * - east
     - ``xgmii_*``, ``clk_line``, ``rst_line_n``
     - 74
     - y 1,749 to 2,128, beside the line domain

The north edge carries no pins. The east edge's pins are on Metal3, as the
L's notch pins are.

Power and IR
------------

Virus power
~~~~~~~~~~~

The power virus is the bench run ``+test=virus +virus_reset_after=985``:
back-to-back minimum frames with random payload across all indices, enqueue
and dequeue together, MPCP messages at their highest rate, every clock gate
open, under 50,000 core cycles. The plusarg places the line reset (below) for
150 MHz, and the run is signed off and handed over with it. Most clock gates here stand in for a hold multiplexer, so forcing one
open would change what its flops hold. "Every clock gate open" therefore
means that the traffic opens every gate inside the power window, as often as
the function allows at these rates, and no override is added. A per-entry or
per-index gate opens only when its entry or index is written (a FIFO entry
gate in about 3.5% of core cycles).

Some gates open only on an error or a rare event. One of each counted event
therefore takes the place of ordinary words and messages inside the window:

.. list-table::
   :header-rows: 1

   * - Event
     - Opens
   * - a frame of 16 bytes (one word)
     - the length drop counter
   * - a frame on index ``LLID_COUNT``
     - the index drop counter
   * - a frame with ``tm_eof`` on its first word
     - the format drop counter
   * - a frame left open, cut by the next frame's ``tm_sof``
     - the format drop counter and the skid buffer's spill register
   * - a message with ``dba_eof`` on its fourth word
     - the MPCP format error counter
   * - an index that holds queued frames, disabled by software after 150
       cycles of traffic and enabled again once it reads empty
     - the disabled-index drop counter
   * - a line reset of 160 ns (25 line cycles), 20 line cycles after the
       /S/ of the first data frame on XGMII from 985 core cycles of traffic
       on, when the builder holds the next data frame
     - the line-reset drop and MPCP discard counters
   * - three frames of 65 bytes (five words) among the first seven
     - bank 0's second write-queue entry
   * - the first round of indices in index order, index 0 first
     - the frame and octet counters of every index

Bank 0's second entry needs the enqueue and the dequeue to cross a frame
boundary on bank 0 in the same two cycles (`Write queues`_). From an empty
buffer the dequeue reads bank 0 twice in a row 12 cycles after a 65-byte
frame's last write, and 12 words cannot end on another 65-byte frame, so two
such frames never meet. The second one's last write meets the first one's
double read and waits a cycle, which moves its own double read onto the last
two writes of the third. Three is the fewest in this opening. All other frames
are minimum frames.

Only the line reset and the spill stop traffic. The spill holds ``tm_ready``
low for exactly one cycle, which the run prints as ``FIGURE
virus_spill_wait_ns``. Once the buffer is full, the MPCP flood takes four of
every five frame slots and the enqueue follows the line, so the later part of
the run is lighter than ordinary traffic. The virus power is therefore taken
over the window from the first traffic to the first cycle in which the buffer
has no free cell, which the run prints as ``FIGURE virus_start_ns`` and
``FIGURE virus_full_ns`` (DR-13, DR-26). The bench finds that cycle at the
port, as the first low ``tm_ready`` behind the first word of a cell, and a
checker bound into the free list compares it with the cycle in which the free
list first holds no prefetched cell. At 150 MHz, in the sign-off's run
(simulator seed 1), the window is 1,129 core cycles long (2,859.6 to
10,385.5 ns), the same as without the line reset (``+virus_line_reset=0``).

The line reset must fall inside the window but after every index has counted
a frame there, since a cut frame is never counted and index 15's counters see
only one frame in the window. With the bench's default of 900 cycles the
reset falls at 9,099.5 ns and cuts index 14's frame, and index 15's first
count moves to 14,284.1 ns, after the window. From 940 to 1,030 cycles the
reset falls at 9,483.5 or 9,867.5 ns, after index 15's first count at
9,184.6 ns. At 985 it cuts index 0's frame at 9,867.5 ns, 518 ns before the
window ends, with margin to both ends of that range (``make virus-probe``).

``FIGURE enqueue_gbps`` counts, over the first 1,000 core cycles of traffic,
the words of frames that the buffer stores in a queue, whatever happens to
them later. Frames that the disable or the line reset discards count, since
they were stored. Words of frames dropped at the port do not count (DR-28).

The virus checks every counter that its events move. The four port drops, the
MPCP format errors and the disabled-index drops are checked exactly: the
disabled index gets no new frame from 16 cycles before the disable until it is
enabled again, so its count is the frames that it took at the port less those
seen on the line. How a line reset in mid-traffic splits its losses between
``DROP_LINE_RESET_COUNT`` (the data frame that the builder holds),
``MPCP_DISCARD_COUNT`` (the queued messages and the one in flight) and the
items already in the transmit FIFO, which are lost uncounted, is not visible
at the ports. Those counters are therefore checked by their sum against the
frames and messages that never reached the line, as in the reset tests, and
each of the two counters must move (DR-27). Release 1.2's virus of valid
frames and messages alone stays in the bench as ``+test=virus_valid``.

We estimate that power before the first grid is built from the kit's typical
Liberty views (1.20 V, 25 C), the corner of the sign-off power analysis, with
this activity in the window:

- Every flop is clocked in every cycle of its domain (8,700 core, 1,600 line
  and 400 fabric flops), and data flops toggle in 15 to 25% of cycles.
- The enqueue writes one word per core cycle (two bank writes), with a link
  and a descriptor write every four cycles.
- The dequeue reads 0.1 to 1 word per core cycle, the line's share left by the
  MPCP flood at the low end and a full-rate burst at the high end, with links
  and descriptors in proportion.
- The MPCP buffer takes 0.6 word writes and 0.3 word-pair reads per cycle.
- Random payload toggles half of the SRAM data pins.
- The 21,300 other cells toggle in 10 to 20% of cycles, with 12 to 20 um of
  wire (0.2 fF/um) and three gate inputs per net.
- The clock tree has one ``sg13g2_buf_8`` per 8 sinks (the kit's fanout limit),
  8 um of wire per sink and 40 um per buffer.

.. list-table::
   :header-rows: 1

   * - Energy (typical Liberty)
     - Value
   * - 256x64 read, write
     - 49.6 pJ, 63.4 pJ
   * - 256x16 read, write
     - 14.2 pJ, 18.5 pJ
   * - 256x32 read, write
     - 26.0 pJ, 33.5 pJ
   * - 64x64 read, write
     - 39.1 pJ, 50.5 pJ
   * - scan flop, clock per cycle
     - 21.2 fJ
   * - scan flop, Q and D toggle
     - 10.5 fJ, 20.1 fJ
   * - small gate, per output toggle
     - 4.1 fJ
   * - ``sg13g2_buf_8``, per toggle at 50 fF
     - 36.4 fJ

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Low
     - High
   * - SRAM accesses
     - 28
     - 42
   * - SRAM data pins
     - 2
     - 2
   * - flops
     - 40
     - 46
   * - clock tree
     - 32
     - 32
   * - logic
     - 4
     - 8
   * - leakage
     - below 0.1
     - below 0.1
   * - total
     - 105
     - 130

The virus power is thus estimated at 105 to 130 mW, about half of it clocking.
This is an estimate from Liberty views and assumed activity. It is replaced by
the sign-off power of the routed virus run: 119.4 mW for release 1.1 and
94.3 mW for release 1.2, whose target is at most 100 mW, and 91.7 mW for
release 1.3 in the virus that opens every clock gate (the release runs in
``runs/release_1_1.rst``, ``runs/release_1_2.rst`` and ``runs/release_1_3.rst``). The grid below was
designed for 130 mW and is kept.

IR budget
~~~~~~~~~

The specification's limit is 2% static drop per rail at 1.25 times the virus
power. The static drop is linear in current, so the limit is 1.6% at the virus
power itself, 19.2 mV of 1.20 V. We design the grid for the top of the
estimate, 130 mW or 108 mA per rail.

Each rail enters at five TopMetal2 taps on the west and south edges. The notch
edges have none, because the PCS grid owns that boundary. The north arm,
farthest from the south edge, has its own west tap per rail and wider
TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - Centre
     - Width
   * - W1
     - west
     - y 700
     - 16 um
   * - W2
     - west, north arm
     - y 1660
     - 20 um
   * - S1, S2, S3
     - south
     - x 400, 1100, 1800
     - 16 um

A west tap is the end of a strap of its rail. A south tap is a TopMetal2 pin on
the south edge, joined by a short vertical stub to the lowest strap of its
rail, and the other rail's lowest strap is opened around the stub with 5 um
clearance. The two rails' taps sit side by side.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps per rail
     - Width
     - Pitch
     - Gap to the other rail
     - Density
     - Sheet resistance
   * - TopMetal2
     - horizontal
     - 16 um
     - 80 um
     - 24 um
     - 40%
     - 0.0145 ohm/sq
   * - TopMetal2, north arm
     - horizontal
     - 20 um
     - 64 um
     - 12 um
     - 62.5%
     - 0.0145 ohm/sq
   * - TopMetal1, with via stacks
     - vertical
     - 10 um
     - 80 um
     - 10 um
     - 25%
     - 0.021 ohm/sq
   * - TopMetal1, without via stacks
     - vertical
     - 10 um
     - 80 um
     - 10 um
     - 25%
     - 0.021 ohm/sq
   * - Metal5, over the macros only
     - horizontal
     - 4 um
     - 20 um
     - 6 um
     - 40%
     - 0.103 ohm/sq
   * - Metal1 followpins
     - horizontal
     - 0.44 um
     - 7.56 um
     - 3.34 um
     -
     - 0.135 ohm/sq

Sheet resistances, via resistances (TopVia2 2.2 ohm, TopVia1 4 ohm, Via1 to
Via4 20 ohm per cut), the DC current limits (16 mA/um on TopMetal2, 15 mA/um
on TopMetal1) and the density limits (25% to 70% on both top layers) are those
of the kit's technology LEF. The spacing rule is the kit's TM2.bR: a TopMetal2
line wider than 5 um keeps 5 um from a parallel neighbour over 50 um, which
holds for the straps, the taps and the stubs. Straps stay under 30 um wide.

The TopMetal1 straps with via stacks alternate between the rails every 40 um.
One more strap lies midway between each pair of them, of the east one's rail,
so that the rails run in pairs 20 um apart. The added straps join only
TopMetal2. They double the top grid's vertical conductance, which the north
arm's current crosses from the south taps, and take no Metal2 to Metal5
tracks.

Metal5 straps cross every Metal4 supply pin of the macros (``VDD!`` and
``VDDARRAY!`` join VDD, ``VSS!`` joins VSS) and meet the TopMetal1 straps
above. Over the logic, Metal5 is left to signals, and TopMetal1 reaches the
followpins through via stacks 2.4 um wide at the centre of each strap, so that
each stack takes no more than five Metal2 or Metal4 tracks.

We model one rail as the mesh of its TopMetal1 and TopMetal2 straps over the
L, with a TopVia2 array at every crossing, the current drawn evenly over the L
and the taps held at the supply:

.. list-table::
   :header-rows: 1

   * - Grid at 108 mA
     - Worst drop
     - Worst in the north arm
   * - as above, without the added TopMetal1 straps (the first grid)
     - 4.6 mV (0.38%), at the east end below the notch
     - 4.1 mV
   * - TopMetal2 16 um at 80 um in the north arm too
     - 4.8 mV
     - 4.5 mV
   * - as above, both west taps below the notch (y 400 and 1000)
     - 7.0 mV, at the north arm's east end
     - 7.0 mV
   * - 2.2 um straps at 75.6 um on both top layers
     - 34.5 mV (2.9%), at the north arm's east end
     - 34.5 mV

The first grid uses a quarter of the 19.2 mV. The rest covers an estimate
that is twice too low and virus hot spots at twice the mean density. Thinner
straps would save nothing, because both top layers carry nothing else and must
reach 25% density anyway. The busiest tap, W2, carries about 31 mA, far below
the current limit of its strap.

Below TopMetal1 the drop is small. A Metal1 rail between TopMetal1 straps
80 um apart drops 0.02 mV at the mean current density (24 mA/mm2 of logic),
and a via stack with two cuts per level carries about 7 uA for 0.3 mV. Both
stay under 1 mV at three times the mean density. A macro draws about 3 mA,
which its Metal5 straps spread with well under 0.1 mV.

The virus run then gives IR maps before and after the fixes. Hot spots are
cleared with added straps and vias and by spreading clock buffers, and setup
and hold must stay closed in every mode afterwards. The first grid had only
the TopMetal1 straps with via stacks. Its maps showed the worst drop in the
north arm, at a group of 15 ``clk_line`` inverters within 60 um of each other
and at the arm's east end beside the notch, so the added TopMetal1 straps
followed, and every clock buffer keeps 10 free sites on either side
(``runs/ir_fixes.rst``).

The rectangle keeps the taps' shares of the die's edges (W1 and W2 at y 729
and 1,699, S1 to S3 at x 411, 1,130 and 1,850, each pair's centre) and the
L's straps, but has no notch above which to widen them. Its line domain sits
in the north-east corner, about 2.4 mm along the grid from the nearest tap
against 1.8 mm for the L's worst point. Its first grid, 16 um at 80 um
everywhere, dropped 0.369% on VDD and 0.394% on VSS at 93.7 mW, worst in that
corner. The straps above 60% of the die height (1,284 um, snapped to whole
microns) then take the L's arm width and pitch, 20 um at 64 um, from the west
edge to the east edge. The first layout with them dropped 0.339% and 0.363%
at 93.5 mW, and the release layout, whose spare groups moved the logic a
little, 0.332% and 0.389% at 95.7 mW. The worst VSS point is at the XGMII
output buffers on the east edge, the far end of the straps from the west taps
(``runs/layout_1_6.rst``).
