Release 1.5 paths and layout at 150 MHz
=======================================

Release 1.5 moves ``clk_core`` from 7.2727 ns to 6.6667 ns with release 1.4's RTL as the RTL of record and
every other target unchanged. The layout keeps release 1.3's outline, pins and macro places. Each run below is
the layout flow at 8 threads from synthesis. Timing is the flow's own report at the slow corner for
``clk_core`` unless a sign-off run is named: with ideal clocks and placement estimates at global and detailed
placement, with the tree and placement estimates after the clock tree, and with the route's extraction scaled
as the sign-off reads it (slow 1.12, fast 0.88 of the nominal capacitance) after routing.

Paths first
-----------

Before any change the merged RTL was synthesised at 6.6667 ns and placed with scan flops, clock gates, 5% OCV
and 220 ps of uncertainty in (run a1; the tree's column is a2's, whose placement equals a1's). ``make endpoints-STAGE ENDPOINT_SLACK=0.6`` grouped the core clock's
endpoints by unit and path class at each stage, and the last column gives the release layout after the route
repair's second round (``make endpoints-route_hold``). Worst slack of each class, in ns (count of endpoints
under 0 ns in parentheses where any):

.. list-table::
   :header-rows: 1

   * - Class
     - Global placement, before repair
     - Detailed placement, after repair
     - After the clock tree
     - Routed, release layout
   * - row select into the realignment (``u_builder.read_row`` to ``u_realign.in_data``)
     - -0.139 (3)
     - above +0.6
     - +0.431
     - +0.314
   * - SRAM read data to its output register (banks, MPCP buffer)
     - +0.571
     - +0.364
     - +0.187
     - +0.417
   * - queue table and free list update
     - above +0.6
     - above +0.6
     - +0.483
     - above +0.6
   * - bank read data to the realignment and the FIFO
     - above +0.6
     - above +0.6
     - above +0.6
     - above +0.6

The whole core clock read -0.139 ns at global placement, +0.364 ns at detailed placement and +0.209 ns after
the tree, with no failing endpoint after the placement's repair. The 5% rule of the plan is 0.333 ns, and no
class came near it at placement, so release 1.5 changes no RTL: the builder's hold loop, the FIFO's full
signal and the enqueue's commit loop keep their stages, ``HOLD_LEVEL`` stays 14 of 22 words, and the latency
from a frame's commit to its first bank read is unchanged. Every class is closed in the layout.

For comparison, release 1.4's sign-off timing report at 137.5 MHz, with 0.606 ns taken from every core-clock
setup slack, gives 41 endpoints under 0 ns at 150 MHz in these classes (an estimate, since the repair would
have worked to the shorter period):

::

  41 endpoints of clk_core in 8 groups
  u_builder.u_realign  row select into the realignment           9  -0.268
  u_builder.u_realign  builder state into the realignment        7  -0.239
  u_mpcp_buffer        input port (dba_valid)                    1  -0.185
  u_mpcp_buffer        u_mpcp_buffer to u_mpcp_buffer            5  -0.120
  u_queue_manager.u_bank3  SRAM read data to its output register 5  -0.102
  u_queue_manager.u_bank2  SRAM read data to its output register 3  -0.041
  u_mpcp_buffer        SRAM read data to its output register     9  -0.036
  u_queue_manager.u_bank3  enqueue write data to the bank        2  -0.024

SRAM read paths
---------------

Routed, a1 ended its route repair at +0.085 ns on the read data of ``u_bank3``'s high SRAM. The SRAM's clock
to output is 5.45 ns of the 6.67 ns period at the slow corner (5.19 ns in its Liberty table, with the 5% OCV),
so the path has about 0.8 ns for the clock skew, the wire, the register's setup and the uncertainty. The tree
builder had balanced the SRAM's clock pin against the gated output registers, and the SRAM's clock arrived
later than theirs::

  2.533  u_queue_manager.u_bank3.u_sram_high.u_macro/A_CLK    (launch, late)
  5.448  A_DOUT[36]
  0.333  rebuffer31418/X (sg13g2_buf_1)
  2.236  u_queue_manager.u_bank3.read_data[100]/CLK            (capture, early)
  -0.418 library setup time
  0.085  slack

Each of the 12 SRAMs read out with 0.08 to 0.27 ns to spare (0.68 and 0.86 ns for the link and descriptor
SRAMs), while their inputs had 2.0 to 4.7 ns. The clock tree stage now moves each SRAM's clock pin up the
tree a level at a time, with its leaf buffer where that buffer drives the SRAM alone, until it arrives 0.25
ns before the flops' mean and never more than 0.40 ns before it (the clock check allows a macro 0.5 ns). In a2
ten SRAMs moved two or three levels, from 2.43 to 2.61 ns to 2.10 to 2.27 ns against a mean of 2.48 ns. The
high SRAMs of banks 0 and 1 stayed, since their leaf's parent net held 8 loads. The SRAM class went to +0.257
ns after the route repair, and the row select became the worst class again at +0.239 ns.

Attempts
--------

Each run is the flow from synthesis, except a5, which took a4's database from detailed routing. Setup is
``clk_core`` at the slow corner and hold the fast corner, from the flow's reports unless the sign-off is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route, route repair, second round
     - Fast hold
   * - a1
     - release 1.4's RTL and release 1.3's flow at 6.6667 ns
     - +0.209
     - -0.133, +0.085, +0.083 (SRAM read, ``u_bank3``)
     - +0.125
   * - a2
     - SRAM clock pins moved up the tree (a leaf buffer that drives the SRAM alone moves with it)
     - +0.187
     - -1.346, +0.239, +0.239 (row select); sign-off +0.125
     - +0.135; sign-off +0.120
   * - a3
     - a2 with spare groups spread for reach (79 groups)
     - -0.029
     - -0.488, +0.033, +0.033 (SRAM read, ``u_bank1`` high)
     - +0.120
   * - a4
     - a3 with the SRAM move taking the top of a string of single-load buffers
     - +0.168
     - -0.171, +0.136, +0.201 (row select)
     - +0.120
   * - a5
     - a4 with the route repair's setup margin at 0.3 ns and late clock branches upsized from 0.15 ns after
       the mean
     - (a4's)
     - (a4's), +0.215, +0.314 (row select); sign-off +0.288
     - +0.120; sign-off +0.118

In a3 the high SRAM of bank 1 hung at the end of a string of buffers that each drove one load, and the first
form of the move stopped there rather than leave a buffer without a load. It stayed 0.11 ns after the mean,
and its read data set the route repair's result at +0.033 ns. a4 moves the top of the string instead.

Route repair and sign-off
-------------------------

The development sign-off of a2 read the row select 0.114 ns worse than the flow's own report of the same
database (+0.125 against +0.239 ns). Of that, 0.13 ns is the launch clock: the sign-off's extraction gave
``u_builder.read_row``'s clock 2.710 ns where the route gave 2.580, on a branch of four ``sg13g2_buf_8`` with
94 to 259 fF each. Our fill check then bounded the setup slack with fill at -0.096 ns on a scan connection
(``u_queue_store.link_sram_read`` to ``u_dequeue.deq_data[103]/SCD``, 0.251 ns at sign-off), whose 5 ns of
``sg13g2_buf_1`` repeaters lose 0.347 ns to the fill's capacitance. a5 therefore raised the route repair's
setup margin from 0.2 to 0.3 ns and upsized late clock branches from 0.15 ns after the mean in place of 0.22
ns (47 buffers in four rounds).

.. list-table::
   :header-rows: 1

   * - Margin
     - Setting
     - What it covers
     - Read on a5
   * - route repair, setup
     - 0.3 ns
     - the sign-off's extraction and clock arrivals (0.11 ns on a2) and the fill (0.1 ns and more)
     - flow +0.314, sign-off +0.288 ns
   * - route repair, hold
     - 0.08 ns
     - the sign-off's fast extraction
     - flow +0.120, sign-off +0.118 ns
   * - global route, setup and hold
     - 0.55 and 0.15 ns
     - unchanged from release 1.3; the route repair sets the result
     - global route -0.171 ns on a4

The virus at 150 MHz
--------------------

Our gate-open check on a5 found 114 of 115 clock gates open in the virus window: ``u_stats.g_index[15]``'s
gate stays closed. A scratch build of the bench with a probe bound into ``dsf_stats`` printed every counted
frame. In the window (2,853 to 10,459 ns in that build) the first round stores indices 0 to 14, one frame
every 380 to 390 ns, and the line reset, which the virus times 900 core cycles after the first traffic and 20
line cycles after a data frame's /S/, cuts the next frame, index 15's. At 137.5 MHz the 900 cycles ended 0.55 us
later than here against a line that runs at the same rate, so the reset cut a later frame. With
``+virus_reset_after`` at 940, 970, 1,000 or 1,030 the probe saw all 16 indices stored in the window, the
reset inside it, one data frame cut and the run passing. The plan lets ``design.json`` retune that plusarg, but
the locked limits name the power workload ``test=virus``, and a sign-off run of the power check with
``+test=virus +virus_reset_after=940`` stopped on it (``power.workload is plusargs, or one of the bench's
runs``). The virus run therefore keeps its plusargs, and the closed gate stands in ``tb/pending``.

Register places
---------------

The plan asks the placement to keep each class's registers together: the row select and the realignment at
the spine's mouth, the queue table beside the free list. No run here constrained them, and ``make
register-places`` on the release layout (equal to a5) shows that the placer did not gather them::

  registers                                 count   mean x   mean y  spread x  spread y
  row select (builder read pointers)            9   1947.7   1273.0     168.5      64.3
  realignment input registers                 256   1206.9   1450.6    1230.2     136.1
  builder input queue                        2816   1798.7   1037.8    1727.5    1054.6
  queue table                                 450    142.0    886.5     177.6     895.9
  free list                                   338    192.6   1668.9     341.8    1557.4
  row select (builder read pointers) to realignment input registers: 761.9 um between the means
  queue table to free list: 784.1 um between the means

The realignment's input registers run along the top of the banks, and the input queue's 2,816 registers
spread round the bank array with the builder, so the row select gathers its words over long wires (the worst
path has a 217 fF repeater net and an ``and4_2`` on 183 fF). The queue table and the free list both lie in
the west strip, 784 um apart. Both classes close (row select +0.288 ns at sign-off, the queue table and free
list above +0.6 ns after routing), so we left the placement as it is in this release. Fencing the builder's
queue and realignment at the spine's mouth is the next step if the margin is needed.
