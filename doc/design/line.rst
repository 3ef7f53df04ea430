Line side
=========

The line side takes the byte stream that the builder writes into the
transmit FIFO, writes the MPCP timestamps, computes and inserts the FCS, and
drives XGMII at 156.25 MHz. It is made of five units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``dsf_tx_fifo``
     - core to line
     - eight entries, Gray pointers, flush after either reset, start rule
   * - ``dsf_line_tx``
     - line
     - entry read, unpack, framing, timestamp, word delay, FCS insert, output
       register
   * - ``dsf_crc32``
     - line
     - CRC-32 over the covered lanes, FCS value and lane rotation
   * - ``dsf_local_time``
     - line and core
     - local time, its Gray copy to ``dba_time``, load handshake
   * - ``dsf_line_regs``
     - line
     - registers 0x800 to 0x81C and ``line_irq``

The builder writes the whole line stream, idle included: preamble, frame
bytes, an empty FCS slot, /T/ and the gap. The line side changes only the
timestamp field and the FCS slot, and replaces words with Idle or /E/ when a
frame is cut. Words carry the flags of ``dsf_pkg::line_word_t``.

Transmit FIFO
-------------

Depth and rates
~~~~~~~~~~~~~~~

An entry is 32 line bytes, four XGMII words. The line sends one word per
6.4 ns cycle, so it takes an entry every 25.6 ns (10 Gb/s). Within a frame the
builder writes at least one entry every two core cycles (14.55 ns), because it
takes one 16-byte bank word per core cycle. The builder is faster than the
line, so the FIFO fills during a frame and ``fifo_full`` paces the builder.

The FIFO holds eight entries in storage and one in its head register, which
is the entry offered to the line. ``fifo_full`` is computed from the read
pointer after its synchronizer, so it falls three to four core cycles
(22 to 29 ns) after the line has taken an entry. From a line read to the
next write seen by the line takes at most about 61 ns, 2.4 entries at line
rate. A full FIFO holds 205 ns of line traffic, so eight entries keep the line
busy while the builder waits on ``fifo_full``.

Start rule
~~~~~~~~~~

A write reaches the line logic through the two-flop synchronizer of the
write pointer. The delay from the core edge to the first stage varies by up
to three line cycles (19.2 ns):

- up to one line period of wire delay, which the maximum delay on crossings
  allows,
- up to one cycle to the next line edge,
- one more edge when the first stage resolves late.

We count the entries of a frame from its start entry (k = 0). The line takes
entry k at t(k) = t(0) + 25.6k ns. Suppose the line starts the frame once it
sees the first N entries. Entry k (k ≥ N) is written at most
(k − N + 1) × 14.55 ns after entry N − 1, and its synchronizer delay exceeds
that of entry N − 1 by at most 19.2 ns. It arrives in time when

   (k − N + 1) × 14.55 + 19.2 ≤ 25.6k (ns)

- With N = 1 the rule fails for k = 1 (33.75 ns against 25.6 ns). Without
  wire delay it would hold with nothing to spare.
- With N = 2 it holds for every k, with 17.45 ns to spare at k = 2 and more
  for every later entry.

So a start entry is offered to the line only while at least one more entry
stands behind it. No frame fits in one entry (the shortest holds 73 line
bytes from /S/ to /T/), so a FIFO that holds the frame's stop entry always
holds two entries, and the stop flag needs no logic of its own.

Pointers and read interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write and read pointers are four-bit counters with a registered Gray
copy, which is the only signal that crosses. The FIFO is full when the Gray
write pointer equals the synchronized read pointer with its two upper bits
inverted. Storage is written in the core domain and has no reset. The head
register is loaded in the line domain only from an entry below the
synchronized write pointer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (FIFO)
     - Meaning
   * - ``read_ready``
     - in
     - the line side takes the head entry at this edge if it is valid
   * - ``read_valid``
     - out
     - the head entry may be taken (start rule applied), registered
   * - ``read_words[3:0]``
     - out
     - the head entry's four line words, word 0 sent first, registered

``dsf_line_tx`` raises ``read_ready`` in one cycle of every four. An entry
moves at an edge where both are high.

Flush after a reset
~~~~~~~~~~~~~~~~~~~

After a reset of either side both pointers are zero before either side
restarts.

- A core reset clears the core side directly. The line side's pointer logic
  (read pointer, its copy of the write pointer, head valid) is reset through
  its own ``dsf_reset_sync`` fed by the AND of both resets. It is therefore
  cleared when the core reset asserts, and released two line edges after it
  ends. The write pointer of the core jumps to zero while the synchronizer
  that samples it is held in reset, so the jump is never seen. The reset
  reaches the line side within one line period plus its reset tree, and a
  sampled jump would need three line edges to reach ``read_valid``.
- A line reset clears the line side directly. The core side sees it through
  ``line_down`` and clears its write pointer in step with ``clk_core``.
  ``fifo_full`` is high from the cycle after ``line_down`` rises until
  ``line_down`` has fallen and the synchronized read pointer is zero. The
  core needs at most four core cycles (29 ns) to see a line reset, well within
  the minimum reset length of 160 ns.
- We do not reset the core side asynchronously on a line reset, because the
  builder would then see ``fifo_full`` change between its clock edges.

A core reset can fall while the line takes an entry. ``read_valid`` then falls
at any point of the cycle. ``dsf_line_tx`` samples it into one flop only, and
that flop into one more, before any decision is made, so a late change has
settled first. The head entry that the line samples was loaded at an edge
before the flush began. If the flush began close to that edge, so that the
load may have been torn, ``read_valid`` has been low for a whole cycle by the
time the line samples it. The line side therefore takes a whole entry or none,
and never an entry that was written before the last flush. The frame in
progress is then cut.

Line pipeline
-------------

Stages
~~~~~~

Every word passes the same registers, so the latency from the entry read to
the output register is fixed. Word k (0 to 3) of an entry read at edge E is
in the output register after edge E + 7 + k.

.. list-table::
   :header-rows: 1

   * - Register
     - Stage
     - Work done before the register
   * - ``fetch_words``
     - entry read
     - the head entry is taken in the slot's last cycle
   * - ``unpack_word``
     - unpack
     - word ``slot`` of the entry (256 to 64 bits)
   * - ``word_d``
     - framing and timestamp
     - Idle or /E/ in place of words not sent, timestamp field written
   * - ``word_e``
     - CRC data term
     - 64-to-32 XOR term of the covered lanes
   * - ``word_f``
     - CRC loop
     - state update over whole words
   * - ``word_g``
     - last word, first half
     - four bytes of a partial last word
   * - ``word_h``
     - last word, second half
     - two and one bytes, FCS complemented
   * - ``xgmii_txd``, ``xgmii_txc``
     - FCS insert, output
     - FCS bytes into the slot lanes

The timestamp is written into ``word_d``, which is five registers before the
output register. The word reaches ``xgmii_txd`` five line cycles after the
write, against a limit of six.

Framing
~~~~~~~

A frame starts with /S/ in lane 0 or 4 and ends with /T/. The builder writes
both. The framing stage tracks whether a frame is open.

- A word slot without a valid entry outside a frame becomes Idle.
- A word slot without a valid entry inside a frame becomes /E/ in lane 0 and
  Idle in lanes 1 to 7, and the frame counts as cut. Entries are taken whole,
  so the last word sent is complete and /E/ always lands in lane 0. A cut can
  fall inside the FCS slot or just before /T/.
- After a cut, and after a line reset, every word is replaced by Idle until a
  word with /S/. The builder keeps the lanes in front of /S/ idle, so that
  word is sent as it is.

Three event pulses go to the line registers: a frame ended with /T/, a
timestamp written, and a frame ended with /E/. Each is high in the cycle in
which its word is on ``xgmii_txd``.

Timestamp
~~~~~~~~~

The timestamp of an MPCPDU is the local time in the cycle in which its first
destination address byte is on ``xgmii_txd``. The builder marks that word
(flag ``reference``) and the word two later, which holds message bytes 16 to
19 (flag ``timestamp``, lanes 4 to 7 if ``ts_high`` is set, else 0 to 3).

- Local time gains exactly 2 in any five consecutive line cycles, so it is
  known exactly five cycles ahead.
- The sample is taken while the reference word is in ``word_d``, exactly five
  cycles before it reaches the output register, and 2 is added.
- The timestamp word enters ``word_d`` two cycles later and gets the value,
  most significant byte in the lowest lane.

A local-time load that takes effect in those five cycles makes the timestamp
the old time plus 2. The MPCP buffer discards waiting messages at a load, but
a message already in the FIFO can be affected.

CRC-32 and FCS
~~~~~~~~~~~~~~

The FCS is the CRC-32 of IEEE 802.3 Clause 3.2.9 over the covered lanes, from
the first destination address byte to the last frame byte. It equals
``zlib.crc32`` of those bytes and is sent least significant byte first.

We write the reflected CRC with a 32-bit register s and 64 data bits d as
s' = A(s) xor B(d), where A advances the register over 64 bits and B is the
contribution of the data. Both are constant XOR matrices, computed at
elaboration from the bit-serial definition.

- B(d) is computed in the stage before the loop, so the loop is only
  s' = A(s) xor t with a registered term t. A trial synthesis at the slow
  corner puts the loop at 10 cells and 2.5 ns of the 6.4 ns cycle (estimate,
  without wires).
- The loop takes only whole words. Lane 7 is covered in exactly those words:
  every full word and the first word of a frame that starts in lane 4.
- The first word enters with the register cleared. Its term carries the
  initial value of all ones advanced over 64 bits, or, for a lane-4 start with
  lanes 0 to 3 zeroed, over 32 bits. A cleared register stays clear over the
  leading zeros.
- A last word with n = 1 to 7 covered lanes is finished outside the loop: four
  bytes in the next stage if n is 4 or more, then two and one bytes in the
  stage after.

The FCS slot is the four lanes after the last covered lane, so it starts in
lane n (n = 8 is lane 0 of the next word) and can run into the next word. The
byte for slot lane i is FCS byte (i - n) mod 4, and the FCS register holds its
value and n mod 4 until the next frame's last word.

Local time
----------

Count and Gray copy
~~~~~~~~~~~~~~~~~~~

Local time counts 16 ns quanta, 2.5 line cycles each. A phase counter runs
0 to 4 from the line reset release, and local time steps at phases 0 and 2,
so two steps are at least two line cycles apart. The first step is at the
first edge after the release. A load replaces the count and leaves the phase
as it is.

The Gray copy is registered together with the count. It crosses through a
32-bit ``dsf_sync``, then two delay registers, and is converted to binary into
``dba_time``. The delay registers exist for the line reset, which makes the
Gray copy jump to zero. ``line_down`` is synchronized in parallel from the
same reset, but its input can arrive up to a line period later than the Gray
copy's, and its first stage can resolve one edge late. Two delay registers
let it hold ``dba_time`` before a value sampled during the jump can arrive.
``dba_time`` follows local time 4 to 6 core cycles late.

Load handshake
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Side
     - Action
   * - 1
     - line
     - a write of 1 to ``LOAD`` raises the load request
   * - 2
     - line
     - the request to the core rises
   * - 3
     - core
     - on the synchronized request: ``dba_time`` freezes, ``time_load``
       pulses, the acknowledge rises
   * - 4
     - line
     - on the synchronized acknowledge: local time and its Gray copy take
       ``TIME_LOAD_VALUE``, the request falls
   * - 5
     - core
     - on the fall: the acknowledge falls, and ``dba_time`` stays frozen for
       three more cycles
   * - 6
     - line
     - on the fall of the acknowledge: ``LOAD`` clears and ``LINE_STATUS``
       bit 1 is set

The new count leaves the line at the same edge as the fall of the request.
With a line period of wire delay and a late first stage, it can reach the
first stage two core edges after the request, and it then passes the two
delay registers. Three cycles of freeze after the fall is seen cover this.
A load freezes ``dba_time`` for about nine core cycles, and ``dba_time`` then
goes from the old count straight to a count that local time had after the
load.

- A line reset clears the request. The core then ends the freeze, while
  ``line_down`` holds ``dba_time``.
- A core reset clears the acknowledge, and ``dba_time`` is 0. The core's
  reset is synchronized into the line domain (``core_down_line``), and while
  it shows the core down the request alone loads local time at step 4, so a
  load never waits for the core. A request that the core sees after its
  release is acknowledged as usual. If the line has loaded already, the late
  acknowledge only delays the next request until it falls.
- After its release the core keeps ``dba_time`` frozen at 0 until the echo of
  ``core_down_line`` (``core_down_echo``) falls, and for three more cycles.
  The line may load alone up to the edge at which ``core_down_line`` falls,
  and that fall is seen in the core like the fall of a request, so a count
  that the line loads with a late view of the release never reaches
  ``dba_time`` torn. ``dba_time`` stays 0 for 6 to 8 core cycles after the
  release of the core's reset synchronizer.

Line registers
--------------

The registers are those of *Tikopia-DSF interface*, section Line registers. A
write takes effect at the end of the ``reg_request`` cycle, and ``reg_done``
and ``reg_rdata`` follow one cycle later. Read data has no reset, so that a
line reset cannot change it while the bridge takes it.

- ``LINE_STATUS`` bit 0 is set with every frame ended with /E/, and bit 1
  when a load completes. A set wins over a clearing write in the same cycle.
- ``LINE_MPCP`` counts timestamps written, also in a frame cut afterwards.
- ``TIME_LOAD_VALUE`` is read when the load takes effect (step 4).
- ``line_irq`` is a flop. It changes at the same edge as the status bits, and
  one cycle after a write to ``LINE_IRQ_ENABLE``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - core
     - line
     - FIFO write pointer (``write_gray``)
     - Gray code, ``dsf_sync`` in the line domain
   * - line
     - core
     - FIFO read pointer (``read_gray``)
     - Gray code, ``dsf_sync`` in the core domain
   * - core
     - line
     - FIFO storage into the head register
     - qualified by the synchronized write pointer
   * - core, line
     - line
     - both resets, ANDed, for the FIFO's line side
     - ``dsf_reset_sync``
   * - line
     - core
     - local time Gray copy (``time_gray``)
     - Gray code, ``dsf_sync``, ``dba_time`` frozen across a load
   * - line
     - core
     - load request (``handshake_request``)
     - ``dsf_sync``
   * - core
     - line
     - load acknowledge (``acknowledge_core``)
     - ``dsf_sync``
   * - core
     - line
     - core reset, for the load (``core_down_line``)
     - ``dsf_sync``
   * - line
     - core
     - its echo (``core_down_echo``)
     - ``dsf_sync``

``line_down`` comes from ``dsf_top`` already synchronized to ``clk_core``. It
must be synchronized from the line reset itself, so that its input changes
with the jump of the Gray copy that the reset causes, at most a line period
of wire delay apart.
