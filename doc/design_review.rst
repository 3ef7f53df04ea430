Design review
=============

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Each fault below is shown by its failing case.
DR-1 to DR-11 come from that review. DR-12 to DR-16 come from a second reading
while the plan was turned into the specification (:doc:`spec`), which settles
them. DR-17 to DR-21 come from the review of release 1.1 (spare cells, the ECO
stage and the GATE run limit), DR-22 to DR-24 from the review of release
1.2 (power recovery on all layers), DR-25 to DR-29 from the review of
release 1.3 (a virus that opens every clock gate), DR-30 to DR-32 from the
review of release 1.4 (a metal-only ECO on release 1.3's layout), DR-33
and DR-34 from the review of release 1.5 (the 150 MHz speed grade), and DR-35
to DR-37 from the review of release 1.5.1 (every gate open in the virus, and
spare groups deep enough for an ECO). Later work
that changes the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With the bank read select above the array, all four banks' outputs
       (512 wires), the MPCP read word and the bank addresses had to pass a
       100 um spine of about 416 Metal2 and Metal4 tracks beside the top row.
     - serious
     - The two banks of each channel are merged into one 128-bit bus in the
       channel, channel A's bus folds into channel B's, and the spine is
       150 um wide. It carries 284 wires on 624 tracks.
     - global route of the first placement with no overflow in the spine, and
       its congestion map in runs/ (see First placement in runs/)
   * - DR-2
     - The core was sized with plain flops. Swapping 10,700 of them for scan
       flops adds 0.155 mm2 and puts utilization at 56.9% on the 3.23 mm2 L.
     - serious
     - The core is sized from scan-flop area, a box of 2,080 um with a
       3.548 mm2 L at 51.7%.
     - the floorplan check of utilization over the L, with scan flops,
       against 52%
   * - DR-3
     - With 16-byte FIFO entries the four bank words of a minimum frame make
       six entries, so the dequeue could read only 0.66 words per cycle (0.86
       with 1514-byte frames). Sixteen entries of 145 scan flops
       (147,000 um2) did not fit their 101,500 um2 region.
     - serious
     - Eight entries of 32 line bytes, read every fourth line cycle, in a
       larger region at the notch's inner corner (see DR-16).
     - unit test ``make rate`` (one word per core cycle at 60, 61, 64, 65 and
       1514 bytes with a sink that never fills), and the placed utilization
       of that region
   * - DR-4
     - Local time gains two quanta every five line cycles. A four-cycle delay
       is 1.6 quanta, so any constant correction is one quantum off in two or
       three of every five phases.
     - serious
     - Local time is taken five line cycles before the reference word is in
       the output register, and the correction is exactly two quanta.
     - bench runs ``+test=mpcp`` and ``+test=timeload`` (every MPCPDU's
       timestamp in all five phases), and our own check of the register count
       from timestamp write to output (at most 6)
   * - DR-5
     - On a core register read with registered inputs, the ``ahb_hreadyout``
       flop still sees the previous IDLE at the end of the address phase.
       The first data-phase cycle shows ready, the master takes stale read
       data, and no ERROR response can start.
     - serious
     - The address-phase decode feeds the ``ahb_hreadyout`` and ``ahb_hresp``
       flops through a few gates, the one exception to registered inputs, so
       every access that needs a bridge waits from its first data-phase
       cycle.
     - bench run ``+test=registers``: reads of each register domain with the
       first data-phase cycle checked, back-to-back transfers, IDLE with
       ``ahb_hsel`` high getting a zero-wait OKAY, and ERROR to a domain in
       reset
   * - DR-6
     - Index 3 holds 250 cells and is disabled. The scheduler skips it, a
       1,500-byte frame takes the six free cells and ``tm_ready`` never rises
       again. Enabled again for a new ONU, index 3 would send the old ONU's
       frames under the new LLID.
     - serious
     - A disabled index with frames is still scheduled, and its frames are
       freed without bank reads and counted as dropped. The commit checks the
       enable again, and a status bit shows the queue empty before the LLID
       field may change.
     - bench runs ``+test=disable`` and ``+test=queue``: the buffer filled on
       one index, which is then disabled, and traffic on another
   * - DR-7
     - ``rst_fabric_n`` falls 0.2 ns before the core edge that captures an
       LLID-table write. The held address and data clear within the setup
       window, so the entry takes a mix of bits or the write goes to address
       0. A core reset likewise tears read data that is returned with OKAY.
     - serious
     - The held address, data and read data have no reset. Each reset clears
       only its own side's request or acknowledge, the receiving half
       finishes when the request falls, and a bridge out of reset waits for a
       low acknowledge.
     - bench run ``+test=bridge``: each reset asserted in every cycle of a
       register transfer, and the target register checked afterwards
   * - DR-8
     - A load from 0x0000_0007 to 0x8000_0000 changes three Gray bits at once.
       With up to 6.4 ns of skew, one core edge can see 0xFFFF_FFF8 on
       ``dba_time``.
     - serious
     - The load is a handshake, and the core freezes ``dba_time`` until the
       new value has settled.
     - bench run ``+test=timeload``: a load while ``dba_time`` is sampled in
       every core cycle, which must show only counts that local time had
   * - DR-9
     - A 60-byte frame whose last word lacks ``tm_eof`` runs on into the next
       frame, and both are dropped. If ``tm_eof`` never comes, the open frame
       takes all 256 cells and the port hangs.
     - serious
     - A frame is judged at word ceil(``tm_bytes``/16). A missing or early
       ``tm_eof``, or an early ``tm_sof``, drops it, frees its cells and
       discards words up to the next ``tm_sof``.
     - bench runs ``+test=mixed`` and ``+test=queue``: a missing, early and
       late ``tm_eof`` and an early ``tm_sof``, each followed by a good frame
       that must arrive
   * - DR-10
     - In the 50,000-cycle virus run the buffer fills after about 1,640 core
       cycles and the enqueue then follows the line, so an average over the
       run reads about 7 Gb/s against 17.6.
     - serious
     - ``FIGURE enqueue_gbps`` is taken over the first 1,000 core cycles of
       traffic from an empty buffer. The dequeue rate is measured by the unit
       test of DR-3.
     - bench run ``+test=virus``: the figure against the goal
       ``bench_enqueue_gbps`` of at least 17.4
   * - DR-11
     - GATEs every 58 ns, against 77 ns to send each, keep the GATE queue
       full, and a REGISTER waits as long as the flood lasts.
     - minor
     - At most 4 GATEs are sent while another MPCP message waits, and a data
       frame sent in between does not restart that count.
     - bench run ``+test=mpcp`` (GATE flood with one REGISTER waiting)
   * - DR-12
     - Software disables an index and writes a new LLID while a frame for it
       is still being received, or while a popped frame waits between its pop
       and its preamble. The status bit shows the queue empty, and the frame
       goes out under the new ONU's LLID.
     - serious
     - A frame whose index was disabled in any cycle of its reception is
       dropped at the commit. An index reads empty only when none of its
       frames is queued, being received, or between its pop and the FIFO.
     - bench run ``+test=disable``: an index reassigned during reception,
       and an index disabled while its popped frame waits behind a 1996-byte
       frame on the line, which must read not empty until the frame is in the
       FIFO and then send it under its old LLID
   * - DR-13
     - Once the buffer is full, MPCP messages at their highest rate take four
       of five frame slots and the enqueue follows the line. The virus
       averaged over its run is then lighter than ordinary traffic, and the IR
       drop would be signed off too low.
     - serious
     - The virus activity is taken only from the first traffic until the
       buffer first fills, between ``FIGURE virus_start_ns`` and
       ``FIGURE virus_full_ns``.
     - the window of the power run (``[power]`` in the sign-off
       configuration), printed by ``+test=virus``
   * - DR-14
     - A register write in the first cycle after a fabric reset meets AHB
       flops that are still held by the reset synchronizer. It gets a
       zero-wait OKAY and is lost.
     - serious
     - The AHB-Lite interface flops are reset directly from ``rst_fabric_n``,
       which is released synchronously to ``clk_fabric`` with recovery and
       removal timed, and the slave inserts wait states until it is ready.
     - bench run ``+test=resets``: a transfer in the first cycle after a
       fabric reset, with the master's ``ahb_hready`` high
   * - DR-15
     - GATEs buffered before a line reset or a local-time load are sent after
       it with start times in the old time base, and ONUs transmit at the
       wrong time.
     - serious
     - Every MPCP message that has been accepted and not yet begun is
       discarded at a line reset or a load, and counted in
       ``MPCP_DISCARD_COUNT``.
     - bench runs ``+test=mpcp`` and ``+test=timeload``: a line reset and a
       load with both MPCP queues full
   * - DR-16
     - The FIFO entry is 366 bits, so eight entries are 2,928 scan flops
       (186,000 um2). With the head register and the read select, about
       230,000 um2 of cells would fill the 220,000 um2 region at the notch's
       inner corner.
     - serious
     - The region is 544 by 640 um (348,000 um2, 66% full). The storage keeps
       a write-enable multiplexer on each flop; gating each entry's clock
       would save about 53,000 um2 and is not done yet.
     - the placed utilization of the FIFO region in the floorplan check
   * - DR-17
     - With the GATE run limit in bits 6:4 of ``CTRL``, software of release
       1.0 that enables the scheduler by writing 0x1 sets the limit to 0. With
       GATEs and a REGISTER waiting, 1.0 sends G G G G R and 1.1 would send R
       first, and no GATE leaves while the other queue is never empty.
     - serious
     - The limit has a register of its own, ``MPCP_CTRL`` at 0x118, bits 2:0,
       reset 4. ``CTRL`` is unchanged.
     - bench run ``+test=gatelimit``: floods at limits 0, 1, 4 and 7, a limit
       lowered in mid-run, a whole-word ``CTRL`` write in mid-run, reads of
       ``MPCP_CTRL``; the register proof of ``dsf_core_regs`` (make formal)
   * - DR-18
     - The new bits take their data from the core bridge's held write data at
       the west end of the south band, where fabric-clocked logic and its
       spares lie. A spare flop chosen by distance alone is a fabric flop: two
       unsynchronized crossings, or a core sink moved into the fabric tree and
       chain 7.
     - serious
     - A spare flop is chosen first by the clock and reset sources of the
       register that it implements, then by distance. Spare names carry their
       domain.
     - the sign-off's crossings and structure checks on the ECO layout, and
       the scan shift check with the taken spares
   * - DR-19
     - The nets from the register block to the builder pass the bank array
       (about 820 um, Metal1 to Metal4 blocked). About 1 mm of Metal4 into a
       gate gives an antenna ratio near 800 against 200, and the router's own
       repair adds diode cells, which the frozen base layers forbid.
     - serious
     - Spare groups hold antenna diodes. The ECO stage checks antennas after
       its route and connects the nearest free spare diode to a net that
       fails, then routes again.
     - the sign-off's antenna check on the ECO layout, and the record of the
       new nets' lengths and layers
   * - DR-20
     - If the base is rebuilt from RTL at a later commit, a changed flow
       setting gives other hold buffers or spare places. The ECO is routed on
       that base and the frozen check still passes, since its start came from
       the same build, while the metal no longer fits the base masks.
     - serious
     - The base is built from its own commit out of the repository's history,
       and a committed fingerprint (instances with master, place and
       orientation, and a hash of each layer below Metal1) must equal the
       rebuilt base, else the build stops.
     - the fingerprint comparison in ``make signoff`` (``make base``), seen to
       fail on a base built with one setting changed
       (``make base-fingerprint-bad``)
   * - DR-21
     - Release 1.0 holds +0.023 ns of hold at the fast corner. An incremental
       route moves neighbouring wires, and resizing a cell on a hold path
       changes Activ and GatPoly, which the frozen base layers forbid.
     - serious
     - A metal-only ECO fixes timing with spare buffers and delay cells alone.
       Spare groups hold ``sg13g2_dlygate4sd3_1``. Sizing waits for a new base.
     - the sign-off's frozen check (base layers and placement) and its hold
       slack at the fast corner on the ECO layout
   * - DR-22
     - Release 1.1 holds 2,463,246 um2 of cells and macros over an L of
       4,739,746 um2 (51.97%). Removing the FIFO's 2,920 hold multiplexers
       (about 53,000 um2) leaves 50.85% on the same outline, and the
       floorplan check, which faults more than 0.01 from 0.52, fails.
     - serious
     - The floorplan derives the outline from the new cell area at 52% over
       the L, as at RTL freeze, with the notch at 45% by 40%. The box shrinks
       by about 1% a side, within the die-area goal, and the pins keep their
       edges. The integration notes give the new outline and pin positions.
     - the floorplan check in CI and the die-area goal in the sign-off
   * - DR-23
     - Every SRAM wrapper already drives its chip enable only on a read or a
       write, so gating the SRAMs saves nothing. The FIFO's 17.1 mW include
       the line-side head register, and the listed changes come to about
       18.4 mW against the 19.4 mW that 100 mW needs, before the gates' own
       cost.
     - serious
     - The SRAMs are not a candidate. The netlist of release 1.1 is searched
       for registers that hold through a multiplexer of their own output, and
       each group is budgeted at its enable's duty before the RTL changes
       (about 24 mW identified for the FIFO storage and head, the fetch
       register, and 28.5 mW with the realignment's registers).
     - the budget table in ``runs/power_1_1.rst`` and the sign-off's power
       figure on release 1.2 against its goal of 100 mW
   * - DR-24
     - The virus is defined with every clock gate open, but the eight FIFO
       entry gates can never be open together, since one entry is written at
       a time. Held open they would give back about 15 mW. In release 1.1
       the statistics' error-counter gates never open in the virus at all.
     - serious
     - "Every clock gate open" is read as every gate opened by the traffic as
       often as the function allows at the stated rates, since most gates
       stand in for hold multiplexers and forcing them would change what the
       flops hold. No override is added. A check gives each gate's open
       fraction in the virus window and fails on a gate that never opens
       unless it is listed with its reason as a gap of the virus
       (``tb/virus_gaps.txt``).
     - ``make check-gate-open`` on release 1.1 (``runs/gate_open_1_1.rst``)
       and on release 1.2, seen to fail on a FIFO gate held closed
       (``make check-gate-open-bad``), and the sign-off's IR check at the
       virus power
   * - DR-25
     - Writes go to bank ``word[1:0]`` and reads to bank ``word[1:0]`` or 0,
       so both walk the banks 0 to 3 and start each frame at bank 0. Banks 1
       to 3 are never read in two consecutive cycles, so a queued write there
       issues before the bank's next write, and their second write-queue
       entries (3 x 136 flops) can never load for any frame length.
     - serious
     - The bank takes its write-queue depth as a parameter: two entries for
       bank 0, one for banks 1 to 3, which removes 408 flops and three clock
       gates. An assertion bound into every bank fails if a one-entry bank
       takes a write while its entry is held. The virus adds the fewest
       frames of 4k+1 words that open bank 0's second entry.
     - the bound assertion in every bench run, seen to fail on bank 0 given
       one entry (``make bench-faults``), the pipeline model with each bank
       held to its depth, and the gate-open check on the release run
   * - DR-26
     - A second ``tm_sof`` in an open frame puts the offered word into the
       spill register and holds ``tm_ready`` low for one cycle. The bench
       takes that first wait as the end of the power window, so the window
       would end at the spill event, and the spill gate could never open
       inside it.
     - serious
     - The window ends at the first cycle in which the buffer has no free
       cell, printed as its own figure. The one-cycle wait after the spill is
       printed as a figure of its own.
     - the gate-open check (the spill gate opens in the window) and the
       window's length in the virus run's figures
   * - DR-27
     - In the window the builder finishes about 20 data frames and 84
       messages, so a line reset at an arbitrary cycle cuts a data frame only
       about one time in five. How the reset's losses split between
       ``DROP_LINE_RESET_COUNT``, ``MPCP_DISCARD_COUNT`` and messages already
       in the transmit FIFO is not visible at the ports.
     - serious
     - The bench times the line reset from the frame on the line so that it
       cuts a data frame in the builder. The split counters are checked by
       their sums, as in the reset tests, and the specification says why.
     - the virus run's counter checks and the gate-open check on the
       line-reset drop counter
   * - DR-28
     - At cycle 1,000 each index holds about 15 queued frames. Leaving the
       frames that a disable discards out of the enqueue figure gives about
       942 words in 1,000 cycles, 16.6 Gb/s against the 17.4 Gb/s goal.
     - minor
     - The enqueue figure counts the words of frames stored in a queue,
       whatever happens to them later. Only frames dropped at the port are
       left out.
     - the virus run's enqueue figure against the sign-off's goal
   * - DR-29
     - The ECO base's fingerprint leaves out Metal1 to Metal5 and their vias,
       so a rebuild with other routing or other Metal5 straps still compares
       equal.
     - minor
     - No fix is needed for release 1.3, which is laid out again. A release
       that claims an earlier routed database must compare every layer.
     - none needed in release 1.3, since its layout is new
   * - DR-30
     - ``STATUS`` bit 7 set at every cycle in which ``FREE_CELLS`` is 0 (a
       level) cannot be cleared under a backlog: a freed cell is taken again
       within two cycles, so a clearing write is undone at the next take and,
       with ``IRQ_ENABLE`` bit 7 set, ``irq`` stays high for as long as the
       backlog lasts. A set at every fall to 0 fails the same case, because
       ``FREE_CELLS`` goes 0, 1, 0 once per frame.
     - serious
     - The bit sets when ``FREE_CELLS`` becomes 0 while the event is armed.
       The event is armed again only once ``FREE_CELLS`` is 32 or more, which
       takes one more spare flop.
     - the bench case that clears the bit under a backlog, sees it stay
       clear while ``FREE_CELLS`` stays under 32, then drains the buffer and
       sees the second exhaustion set it; the register proof's armed-state
       properties
   * - DR-31
     - Nothing checks bit 7's set-wins rule on the changed RTL. The bench
       cannot place a clearing write on the set's cycle from the ports, the
       register proofs ran on the frozen sources only, they were seven bits
       wide, and their bad case edits a line that the change rewrites.
     - serious
     - Lint, the register proofs and their bad case run on the patched copy
       in CI and in ``make signoff``. The proofs cover bit 7, and the copy's
       bad case reverses bit 7's priority alone.
     - ``make eco-ci`` (the proofs pass on the copy, and its bad case fails
       on ``a_status_set_wins`` alone)
   * - DR-32
     - A patch that holds documents is read by no check, and the handed-off
       interface note would keep the old ``ID`` and seven ``STATUS`` bits.
       Nothing held the copy's frozen sources equal to the base commit's
       before the patch was applied.
     - serious
     - The patch holds ``rtl/``, ``tb/``, ``formal/`` and ``design.json``
       alone, and ``make eco`` stops on a patch with other files. The copy's
       four paths are compared with the base commit's before patching. The
       documents are changed in the tree for release 1.4.
     - ``make eco-frozen-bad`` (the comparison stops on a copy with one RTL
       file edited), in CI
   * - DR-33
     - A register between the bank and the builder's input queue overflows
       the queue. The bank word lies inside the builder's hold loop (queue
       count, ``deq_hold``, the dequeue's send, the SRAM, its output
       register, the channel and the spine), where two words arrive before
       the hold and six after it, so 14 plus 8 fill the 22 words. One more
       stage makes 14 plus 9, and in the virus the 23rd word overwrites the
       oldest unread row. ``make rate`` could not see it, since its sink never
       filled. The worst path itself starts at the queue's read pointer,
       after the queue.
     - serious
     - Every stage on the hold loop, the FIFO's full signal and the
       enqueue's commit loop must be counted before it is added. At 150 MHz
       no path class was more than 5% of the period short at placement (3
       endpoints of the row select at -0.139 ns before repair, none after),
       so no stage was added and ``HOLD_LEVEL`` stays 14 of 22 words. The
       row select and the SRAM read paths are closed in the layout.
       ``make rate`` gets a sink that stalls, in which the queue peaks at 20
       words (``HOLD_LEVEL`` and the 6 words that follow a hold).
     - the queue's overflow assertion in every bench run; ``make rate`` with
       the free and the stalling sink; ``make rate-bad`` (``HOLD_LEVEL``
       raised by one passes 20 words, raised by three overflows the queue,
       and the stalling sink fails both)
   * - DR-34
     - The locked virus opens bank 0's second write-queue entry only when
       the latency from a frame's commit to the dequeue's first bank read is
       12 or 13 cycles for a frame entering an empty index. A queue table
       or round-robin change that adds a cycle leaves that clock gate
       closed, and the bench that would retune it is locked.
     - serious
     - The queue manager is unchanged in release 1.5. Measured in the virus
       run, the 12 or 13 cycles run from a frame's first bank write to its
       first read, of which 5 lie between its commit and its read when the
       scheduler and dequeue are idle. An unlocked checker of the queue
       manager holds the 5 cycles in every bench run and the 12 or 13 cycles
       for the virus's first five frames.
     - the latency checker in every bench run, and ``make
       bench-latency-bad`` (a copy with one more cycle in the scheduler's
       eligible set fails both rules); the gate-open check on the release
       layout
   * - DR-35
     - A spare share above 0.4% stops the spare stage or fails the reach
       check. With ``spare_share`` at 0.39% the reach groups took what the
       others left (394 um2 at release 1.5), so deeper unit groups would
       leave them too little for one cell each or strip their diodes, while
       a share of about 0.43% fails the reach check, whose band was 0.3 to
       0.4%.
     - serious
     - The deep, overflow, ordinary and register groups are placed first,
       and every reach group keeps its buffer, diode and tie. The stage
       stops when ``spare_share`` leaves less than that. The share is
       derived from the sum in the settings (0.584% of the placed cell area
       at release 1.5's placement), and the settings, the reach check's band
       and the integration notes give 0.3 to 0.6%.
     - the spare stage and ``make check-spare-reach`` on the release layout,
       and ``make check-spare-reach-bad``
   * - DR-36
     - Two gates of each kind cannot hold the larger trial's 12 gates. The
       trial maps to 4 NAND2, 5 NOR2 and one each of A21OI, O21AI and INV,
       and the mapping takes a cell's own type anywhere within 1,200 um
       before a stand-in, so gates leave the unit's group for the next one
       with free gates (361 to 413 um away on release 1.5's base).
     - serious
     - Each unit of the queue manager, the builder and the realignment, the
       transmit FIFO and the line domain's transmit path and local time gets
       a deep group at its densest spot: one more of each type than the
       trial's cone holds, two buffers, a flop, a delay cell and a diode. An
       overflow group of the same kinds, without the flop, stands 40 to 130
       um from it.
     - both trial patches on the new base (``make eco``), the larger one
       timed at 6.6667 ns
   * - DR-37
     - The hand-off's virus note dropped the retuned plusarg. It read the
       power run's plusargs but wrote its repeat command as ``+test=virus``
       with the seed and period, so the chip top would repeat the run with
       the line reset at the default 900 cycles, where index 15's gate stays
       closed, against the window and power of the 985-cycle run.
     - serious
     - The note repeats every plusarg of the power run but the sign-off's
       own, in the run's order. The specification's virus section and the
       integration notes name the run with its plusargs.
     - the views' read-back of the note against the power run's command
       line, and ``make views-readback-bad`` (a note without
       ``+virus_reset_after`` fails)
   * - DR-38
     - The project's own checks and view scripts assumed the L. On a
       rectangle's two-point die the floorplan check reported no L of six
       corners and faulted all 74 east-edge line pins, the abstract's outline
       script stopped ``make views`` at the LEF, the GDS and abstract
       read-backs found no OVERLAP to hold the layout to, and the views took
       the L's first-grid IR maps as the rectangle's maps before the fixes.
     - serious
     - Each script takes the outline kind (``die_shape``) from the level's
       settings. On a rectangle the floorplan check wants a box, the line
       pins on the east edge, no pin on the north edge and taps on the west
       and south edges only. The abstract takes the box as its OVERLAP, the
       density-window check fails every marker, and the rectangle's maps
       before the fixes come from its own first grid.
     - ``make flow-ci-dsf_rect`` in CI (floorplan check), ``make views`` and
       ``make views-readback`` for both levels, and the rectangular bad
       cases of ``make check-floorplan-bad``, ``make
       check-density-windows-bad`` and ``make views-readback-bad``
   * - DR-39
     - Nothing passed the level to the flow. Scripts and make files named
       the L's settings file, so a rectangle run with its own build folder
       laid out the L again, and the sign-off, views, IR and check folders
       defaulted to the L's, so one level's fill bound, gate-open check,
       power summary and views would read the other's reports.
     - serious
     - One make variable, ``LEVEL``, gives the settings file (exported to
       every script as ``DSF_SETTINGS``), the build folder, the sign-off
       configuration and its run folder, and every check, view, map and
       ECO folder (``flow/levels.mk``). The rectangle's settings source the
       L's and override. ``make signoff`` builds and judges both levels in
       turn.
     - the release run of ``make signoff`` with both levels' folders, and
       CI's flow of both levels through global placement
   * - DR-40
     - The ECO base held one level. One fingerprint file named the base
       commit, and the base build laid out the default level, so an ECO of
       the rectangle would have been mapped onto the L.
     - serious
     - Each level has its own fingerprint file (``eco/base_fingerprint.txt``
       for the L, ``eco/base_fingerprint_rect.txt`` for the rectangle) and
       base folder, and ``make base`` and ``make eco`` pass ``LEVEL`` to the
       base's build.
     - ``make base`` for both levels with FINGERPRINT EQUAL, and the larger
       trial patch on the rectangle's base
   * - DR-41
     - Nothing showed that the L was unchanged. The fingerprint skips Metal1
       to Metal5 and their vias, and ``make base`` builds the base commit's
       own tree, so a change to the routing scripts that both levels use
       would have passed. The common settings also invited the rectangle's
       first miss to be fixed in the L's file.
     - serious
     - The rectangle overrides any setting in its own file, and a setting
       that only the rectangle uses is off in the L's. ``make
       layout-unchanged`` compares the L built from this tree with release
       1.5.1's as ``make base`` rebuilds it: fingerprint, final DEF byte for
       byte, and a digest of every GDS layer.
     - ``make layout-unchanged`` in the release run, and ``make
       layout-unchanged-bad`` (a build with one flow setting changed)
   * - DR-42
     - The far corner lost the L's wider straps. The L draws its 20 um
       TopMetal2 straps at 64 um pitch only above the notch's corner, while
       the rectangle's line domain in the north-east corner lies about
       2.4 mm along the grid from the nearest tap.
     - lesser
     - The rectangle's TopMetal2 straps above 60% of the die height take the
       wider width and pitch from the west edge to the east edge, and the
       integration notes give the rectangle's IR share.
     - the rectangle's IR maps before and after, and the sign-off's ``ir``
       check
