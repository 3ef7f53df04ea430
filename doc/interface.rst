Tikopia-DSF interface
=====================

Tikopia-DSF is the downstream MAC of a one-port 10G-EPON OLT. It takes
scheduled frames from the traffic manager, buffers them per LLID index in a
16 KiB cell buffer, adds the 10G-EPON preamble with LLID and CRC-8, splices in
MPCP messages from the DBA engine, writes MPCP timestamps, appends the FCS and
drives a 64-bit XGMII towards the PCS. Software reaches its registers over
AHB-Lite.

This note gives what is seen at the ports and registers. The internal design
is in the specification (:doc:`spec`). It describes release 1.5, the 150 MHz
speed grade of release 1.4. Release 1.4 added ``STATUS`` bit 7
(``FREE_LIST_EMPTY``), ``IRQ_ENABLE`` bit 7 and the ``ID`` value 0x4453_4602
to release 1.3 as a metal-only ECO, and release 1.5 keeps its registers.
Ports, pins and port budgets are those of release 1.3, with ``clk_core`` at
150 MHz.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Domain
     - Edge of the block
   * - ``clk_core``
     - 150 MHz (6.6667 ns)
     - core: traffic manager, DBA engine, buffer, builder
     - west
   * - ``clk_line``
     - 156.25 MHz (6.4 ns)
     - line: XGMII transmit
     - notch, east-facing
   * - ``clk_fabric``
     - 100 MHz (10 ns)
     - fabric: AHB-Lite
     - south

The three clocks are asynchronous to each other. Each domain has its own
active-low reset (``rst_core_n``, ``rst_line_n``, ``rst_fabric_n``). A reset
is asserted asynchronously. ``rst_core_n`` and ``rst_line_n`` may be released
at any time, and the block releases them internally two clock edges later.
``rst_fabric_n`` must be released synchronously to ``clk_fabric``, because the
AHB-Lite interface flops are reset directly from it (see `AHB-Lite`_).

Every reset must be held low for at least 160 ns (16 fabric cycles), which
covers the slowest peer's synchronizer and every handshake that a reset
clears. The specification derives this length.

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed and the
reset ports drive the flops directly.

Ports
-----

Every output comes straight from a flop. Every input goes straight into a
flop, except the AHB-Lite address-phase decode (``ahb_hsel``,
``ahb_htrans[1]``, ``ahb_hready``), which reaches the ``ahb_hreadyout`` and
``ahb_hresp`` flops through a few gates.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tm_valid``
     - in
     - 1
     - core
     - a word is offered
   * - ``tm_ready``
     - out
     - 1
     - core
     - the block takes the word offered
   * - ``tm_data``
     - in
     - 128
     - core
     - frame bytes, byte 0 in bits 7:0
   * - ``tm_sof``
     - in
     - 1
     - core
     - first word of a frame
   * - ``tm_eof``
     - in
     - 1
     - core
     - last word of a frame
   * - ``tm_llid``
     - in
     - 6
     - core
     - LLID index of the frame, with ``tm_sof``
   * - ``tm_bytes``
     - in
     - 11
     - core
     - frame length in bytes without FCS, with ``tm_sof``
   * - ``dba_valid``
     - in
     - 1
     - core
     - a word is offered
   * - ``dba_ready``
     - out
     - 1
     - core
     - the block takes the word offered
   * - ``dba_data``
     - in
     - 64
     - core
     - MPCPDU bytes, byte 0 in bits 7:0
   * - ``dba_sof``
     - in
     - 1
     - core
     - first word of a message
   * - ``dba_eof``
     - in
     - 1
     - core
     - last word of a message
   * - ``dba_llid``
     - in
     - 16
     - core
     - LLID field for the preamble, with ``dba_sof``
   * - ``dba_time``
     - out
     - 32
     - core
     - local MPCP time in 16 ns time quanta
   * - ``xgmii_txd``
     - out
     - 64
     - line
     - XGMII transmit data, lane 0 in bits 7:0
   * - ``xgmii_txc``
     - out
     - 8
     - line
     - XGMII transmit control, bit k for lane k
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - the previous transfer ends
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - this slave's transfer ends
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - none
     - test mode, static
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - none
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - none
     - scan chain outputs

``test_mode``, ``scan_en`` and ``scan_in`` must be 0 in functional operation.
The top parameter ``LLID_COUNT`` sets the number of LLID indices (16 to 48).

Traffic manager port
--------------------

A word moves when ``tm_valid`` and ``tm_ready`` are both high at a rising
edge of ``clk_core``. The traffic manager must not make ``tm_valid`` depend on
``tm_ready``, and must hold a word offered until it moves. ``tm_ready`` is
registered, so a source that watches it may have one more word accepted after
it falls.

A frame is ``ceil(tm_bytes / 16)`` words long. Its first word has ``tm_sof``,
which also carries ``tm_llid`` and ``tm_bytes``, and its last word has
``tm_eof``. Byte k of the frame is in bits ``8*(k%16)+7 : 8*(k%16)`` of word
``k/16``. The unused bytes of the last word are ignored. A frame holds the
Ethernet frame from the first destination address byte to the last payload
byte, without FCS.

The block accepts a frame and queues it at index ``tm_llid`` when all of the
following hold. Otherwise it drops the frame and counts it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Drop counter
   * - ``tm_bytes`` is 60 to 1996
     - ``DROP_LENGTH_COUNT``
   * - ``tm_llid`` is below ``LLID_COUNT``
     - ``DROP_INDEX_COUNT``
   * - the index is enabled at ``tm_sof``, at the commit and in every cycle
       between
     - ``DROP_INDEX_COUNT``
   * - ``tm_eof`` is on word ``ceil(tm_bytes/16)`` and on no earlier word
     - ``DROP_FORMAT_COUNT``
   * - no word after the first has ``tm_sof``
     - ``DROP_FORMAT_COUNT``

A frame that breaks the length or index rule, or whose index is disabled at
``tm_sof``, is dropped and counted at that word, and its other words are
discarded. A word with ``tm_sof`` always starts a new frame. A frame that is
still open when it arrives is dropped. A frame whose ``tm_eof`` is missing on
its last word is dropped there, and the words that follow are discarded up to
the next ``tm_sof``. A frame with an early ``tm_eof`` is dropped at that word.
Words outside a frame are discarded without a count. When a drop has more than
one cause, the first in the table is counted. A dropped frame's cells return
to the free list.

``tm_ready`` is low while the core is in reset and while the free list has
no free cell prefetched, even for words that would still fit in the cell
being written. It may also be low for a few cycles on a frame's last
word while two earlier frames wait for their commit. It is also low for one
cycle for each word with ``tm_sof`` that arrives while another frame is open,
from the first edge after that word is taken, or after the previous such
cycle. That cycle can fall in the next frame.
After a core reset
``tm_ready`` rises within 8 core cycles.

Frames of one index leave in the order in which they were accepted. Indices
are served round-robin, one frame at a time.

DBA engine port
---------------

The handshake is the same as on the traffic manager port, on ``dba_valid`` and
``dba_ready``. Each message is one MPCPDU without FCS, 60 bytes in exactly 8
words. The first word has ``dba_sof`` with the preamble's 16-bit LLID field in
``dba_llid``, and the eighth has ``dba_eof``. Bytes 60 to 63 of the eighth word
are ignored. A message that breaks this framing is discarded and counted in
``MPCP_FORMAT_COUNT``.

Messages whose opcode (bytes 14 and 15, big endian) is 0x0002 are GATEs. The
block keeps up to 8 GATEs and up to 8 other messages. ``dba_ready`` falls when
a message's queue is full, or while the core or line domain is in reset.

At each frame boundary the builder sends, in this order of priority: a GATE,
another MPCP message, a data frame. While another MPCP message waits, at most
``GATE_RUN_LIMIT`` GATEs (``MPCP_CTRL``, 4 after reset) are sent in a row
before it, and data frames sent in between do not restart that count. At a
limit of 0 the waiting message goes at the next frame boundary. A data frame
waits from the arrival of its first word at the builder, and while it waits at
most 4 MPCP messages are sent in a row before it. A frame still on its way
from its queue can see one more go first, and up to 7 after a line reset or
while the dequeue drains a frame of a disabled index. So a GATE flood can
neither hold back other messages nor data. Messages of one queue leave in the order in
which they arrived.

The GATE run count goes up by one for each GATE sent while another message
waits, goes to 0 when another message is sent or a GATE is sent with no other
message waiting, and never passes the limit. A GATE is held back while the
count is at or above the limit. So a write that lowers the limit to the GATEs
already sent in the current run, or below, takes effect at the next frame
boundary: the waiting message goes next. A write that raises it lets the run
continue up to the new limit.

The block writes the timestamp field (bytes 16 to 19, big endian) of every
message it sends with the local time at which the first destination address
byte leaves ``xgmii_txd`` (see `Local time`_). The other bytes are sent as
received.

A line reset, or a local-time load, discards every message that has been
accepted and whose transmission has not begun, and counts them in
``MPCP_DISCARD_COUNT``. The DBA engine must then issue new ones.

XGMII
-----

The line side drives ``xgmii_txd`` and ``xgmii_txc`` from flops on every
rising edge of ``clk_line``, one 64-bit transfer per cycle, lane 0 first.
Control characters have their ``xgmii_txc`` bit set.

.. list-table::
   :header-rows: 1

   * - Character
     - Value
   * - Idle
     - 0x07
   * - Start (/S/)
     - 0xFB
   * - Terminate (/T/)
     - 0xFD
   * - Error (/E/)
     - 0xFE

Between frames every lane carries Idle. A frame starts with /S/ in lane 0 or
lane 4 and has these bytes in line order (IEEE 802.3, Clause 76.2.6.1):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - /S/
   * - 1
     - 0x55
   * - 2
     - 0xD5 (SLD)
   * - 3, 4
     - 0x55, 0x55
   * - 5, 6
     - LLID field, bits 15:8 then 7:0
   * - 7
     - CRC-8 over bytes 2 to 6
   * - 8 onwards
     - the frame from the traffic manager or the MPCPDU, then its FCS
   * - after the FCS
     - /T/, then Idle

The LLID field of a data frame is the one in its index's ``LLID`` register
when the builder starts the frame. That of an MPCPDU is its ``dba_llid``.
The CRC-8 and the FCS are defined in the specification, with worked values.

The gap from /T/ to the next /S/ averages 12 bytes under the deficit idle
count of IEEE 802.3 Clause 46.3.1.4, so it is 9 to 15 bytes when no other rule
lengthens it. The builder lengthens gaps to leave room for the FEC parity that
the PCS inserts: of every 31 line transfers, at least 4 are all Idle, counted
across frames as the specification states. The line side may add further idle
transfers between frames, never inside one.

A frame that is cut, because the transmit FIFO ran empty or the core domain
was reset, ends with /E/ in the next lane and then Idle, and is counted in
``LINE_ERRORS``.

Local time
----------

Local time is a 32-bit count of 16 ns time quanta in the line domain. It
gains exactly 2 in every 5 line cycles: it steps at the first line edge after
the line domain leaves reset, and then at every edge whose count since that
one is 0 or 2 modulo 5. It is cleared by a line reset and can be loaded by
software (``TIME_LOAD_VALUE`` and ``TIME_CTRL``). A load keeps the phase of
this pattern. An MPCPDU whose reference word leaves within 5 line cycles after
a load takes effect carries a timestamp in the old time base (the old count
plus 2), because the sample is taken 5 cycles ahead.

``dba_time`` shows local time in the core domain, 2 to 6 core cycles late. It
steps by one at a time, except at a load, a line reset and a core reset. While
a load is in progress ``dba_time`` holds the old count, and it then jumps to
the current new count (the loaded value plus the few steps taken since),
never showing a value that local time did not have. While the line domain is
in reset it holds its last value, and after the release it jumps to the
current count of the restarted local time. It is 0 during a core reset and
for up to 10 core cycles after ``rst_core_n`` rises, and then jumps to the
current count.

Registers
---------

Software reads and writes 32-bit registers at word addresses. The address
decides the clock domain that serves the access.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Domain
   * - 0x000 to 0x0FF
     - fabric
   * - 0x100 to 0x7FF
     - core
   * - 0x800 to 0xFFF
     - line

Access kinds: RW is read-write, RO is read-only (writes ignored), W1C bits are
set by hardware and cleared by writing 1, and a hardware set in the same cycle
as a clearing write wins. Counters are 32 bits, start at 0 on their domain's
reset and wrap. Addresses not listed read 0 and ignore writes, with an OKAY
response. Bits that a register's row does not name read 0 and ignore writes.

Fabric registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4453_4602
     - block identifier and version (release 1.3 read 0x4453_4601)
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x008
     - ``DOMAIN_STATUS``
     - RO
     - see text
     - bit 0 core in reset, bit 1 line in reset, bit 2 core interrupt, bit 3
       line interrupt

``irq`` is high while bit 2 or bit 3 of ``DOMAIN_STATUS`` is set. The bits
are synchronized copies, so they follow their domain within 4 fabric cycles.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Content
   * - 0x100
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``SCHED_ENABLE``: data frames are scheduled. MPCP messages are
       sent either way. Clearing it stops new pops; frames already popped, at
       most 8 besides those in the transmit FIFO, are still sent.
   * - 0x104
     - ``STATUS``
     - W1C
     - 0
     - one bit per event counter: bit 0 length drop, 1 index drop, 2 format
       drop, 3 disabled-queue drop, 4 line-reset drop, 5 MPCP discard, 6 MPCP
       format error. A bit is set in the cycle its counter counts. Bit 7
       ``FREE_LIST_EMPTY`` (release 1.4), see below. Bits 31:8 read 0.
   * - 0x108
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit k (0 to 7) enables ``STATUS`` bit k onto the core interrupt. Bits
       31:8 read 0 and ignore writes.
   * - 0x10C
     - ``FREE_CELLS``
     - RO
     - 256
     - cells that hold no frame, bits 8:0
   * - 0x110
     - ``QUEUE_EMPTY0``
     - RO
     - all ones
     - bit i: index i (0 to 31) is empty
   * - 0x114
     - ``QUEUE_EMPTY1``
     - RO
     - all ones
     - bit i: index 32 + i (up to 47) is empty
   * - 0x118
     - ``MPCP_CTRL``
     - RW
     - 0x4
     - bits 2:0 ``GATE_RUN_LIMIT``: GATEs sent in a row while another MPCP
       message waits (see `DBA engine port`_). Bits 31:3 are reserved, read 0
       and ignore writes.
   * - 0x200 + 4i
     - ``LLID[i]``
     - RW
     - i
     - bits 15:0 LLID field, bit 16 ``ENABLE`` (reset 0)
   * - 0x400 + 8i
     - ``TX_FRAMES[i]``
     - RO
     - 0
     - data frames of index i sent
   * - 0x404 + 8i
     - ``TX_OCTETS[i]``
     - RO
     - 0
     - their bytes from destination address to FCS
   * - 0x600
     - ``DROP_LENGTH_COUNT``
     - RO
     - 0
     - frames dropped for length
   * - 0x604
     - ``DROP_INDEX_COUNT``
     - RO
     - 0
     - frames dropped for their index
   * - 0x608
     - ``DROP_FORMAT_COUNT``
     - RO
     - 0
     - frames dropped for framing
   * - 0x60C
     - ``DROP_DISABLED_COUNT``
     - RO
     - 0
     - queued frames of a disabled index discarded
   * - 0x610
     - ``DROP_LINE_RESET_COUNT``
     - RO
     - 0
     - frames cut in the builder by a line reset
   * - 0x614
     - ``MPCP_DISCARD_COUNT``
     - RO
     - 0
     - MPCP messages discarded at a line reset or time load
   * - 0x618
     - ``MPCP_FORMAT_COUNT``
     - RO
     - 0
     - MPCP messages discarded for framing
   * - 0x61C
     - ``MPCP_TX_COUNT``
     - RO
     - 0
     - MPCP messages sent

``STATUS`` bit 7 ``FREE_LIST_EMPTY`` sets in the core cycle in which
``FREE_CELLS`` becomes 0 while the event is armed. The event is armed in every
cycle in which ``FREE_CELLS`` is 32 or more, and its own set disarms it. The
bit therefore sets once each time the buffer runs out after it has recovered
to an eighth of its cells. Under a backlog, ``FREE_CELLS`` goes 0, 1, 0 once
per frame on the line, because a freed cell is taken again within two cycles.
A cleared bit stays clear through that, until the buffer drains to 32 free
cells and runs out again. The bit follows ``FREE_CELLS`` alone, not
``tm_ready``, which also falls while a commit waits with cells free. As for
bits 0 to 6, a set and a clearing write in the same cycle leave the bit set.
Software that polls ``FREE_CELLS`` can miss a short exhaustion, which this bit
holds. The event is armed after reset, since ``FREE_CELLS`` is then 256.

Registers of indices at or above ``LLID_COUNT`` read 0 and ignore writes,
except their ``QUEUE_EMPTY`` bits, which read 1.

An index is empty when it has no queued frame, no frame being received and no
frame between the queue and the transmit FIFO. A frame dropped at its first
word is not being received. Software must see its index
empty, with ``ENABLE`` clear, before it changes an ``LLID`` field, so that no
frame is sent under the wrong LLID. A disabled index that still holds frames
is served as usual, but its frames are discarded instead of sent, and counted
in ``DROP_DISABLED_COUNT``. A frame being received for an index that is
disabled at any time before its commit is dropped.

Line registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Content
   * - 0x800
     - ``TIME_LOAD_VALUE``
     - RW
     - 0
     - value for the next local-time load
   * - 0x804
     - ``TIME_CTRL``
     - see text
     - 0
     - bit 0 ``LOAD``: writing 1 starts a load of ``TIME_LOAD_VALUE``; it
       reads 1 until the load is done. Writing 0 has no effect.
   * - 0x808
     - ``LOCAL_TIME``
     - RO
     - 0
     - local time
   * - 0x80C
     - ``LINE_STATUS``
     - W1C
     - 0
     - bit 0 a frame was cut, bit 1 a time load is done
   * - 0x810
     - ``LINE_IRQ_ENABLE``
     - RW
     - 0
     - bit k enables ``LINE_STATUS`` bit k onto the line interrupt
   * - 0x814
     - ``LINE_FRAMES``
     - RO
     - 0
     - frames ended with /T/
   * - 0x818
     - ``LINE_MPCP``
     - RO
     - 0
     - MPCPDUs timestamped
   * - 0x81C
     - ``LINE_ERRORS``
     - RO
     - 0
     - frames ended with /E/

A load takes effect within 40 core and line cycles of the write, and takes
``TIME_LOAD_VALUE`` as it is at that moment, also while the core is in reset.
``LOAD`` clears, and ``LINE_STATUS`` bit 1 sets, when the load is complete. A
write of 1 to ``LOAD`` while a load is in progress is ignored. ``LINE_MPCP``
counts every timestamp written, also in a frame that is cut later.

AHB-Lite
--------

The slave follows AMBA AHB-Lite. A transfer starts in an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY
transfers get a zero-wait OKAY. Only word transfers (``ahb_hsize`` = 2) at
word-aligned addresses are served. Any other transfer gets an ERROR response
and has no effect.

Every served transfer has at least one wait state: ``ahb_hreadyout`` is low in
the first cycle of its data phase. A fabric register completes in the second
cycle. A core or line register completes when the domain's register block has
done the access, normally within 12 fabric cycles. Read data is valid on
``ahb_hrdata`` in the cycle in which ``ahb_hreadyout`` is high and the
response is OKAY.

An ERROR response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout``
low, then both high. A transfer gets ERROR, and has no effect, when its
address maps to a domain whose reset is asserted, or whose reset ended less
than 8 fabric cycles before the address phase. A transfer whose address phase
comes 16 or more fabric cycles after the domain's reset ended is served. A domain that enters reset
while a transfer to it waits ends that transfer with ERROR, and the write may
or may not have taken effect. Note that both outcomes occur near the edges of
a reset, because the fabric sees the other domains' resets through
synchronizers.

During a fabric reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and
``irq`` is low. A transfer whose address phase falls in the first cycles after
the release is taken and waits until the slave is ready. The slave makes its
first decision about 5 fabric cycles after ``rst_fabric_n`` rises, and takes a
core or line domain that it then sees out of reset as settled. Such a transfer
is therefore served by that domain even when the domain's reset ended less
than 8 fabric cycles before its address phase, or was still asserted at it,
and gets ERROR from a domain that the slave sees in reset. A fabric reset
leaves the core and line registers, and all traffic, as they are. A register
transfer to the core or line that the reset interrupts either takes effect
whole or not at all.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - core
     - every queued frame and message, the free list (all 256 cells free),
       the core registers and counters; ``tm_ready`` and ``dba_ready`` go low
     - the line side sends the words of a frame in progress that are already
       in its pipeline, ends the frame with /E/ within 11 line cycles of the
       reset's assertion, and sends Idle until the core is running again; core
       register transfers get ERROR; line registers are served, and a
       local-time load completes without the core
   * - line
     - the line side, local time and the line registers; XGMII sends Idle
     - the builder drops the data frames it holds, up to three, counts each
       in ``DROP_LINE_RESET_COUNT`` and frees their cells; every MPCP message
       not yet begun is discarded; queued data frames stay; line register
       transfers get ERROR
   * - fabric
     - the AHB-Lite slave, the bridges' fabric halves and the fabric
       registers; ``irq`` goes low
     - nothing: traffic and the core and line registers are kept

After a core or line reset the transmit FIFO is empty on both sides before
either side restarts.
